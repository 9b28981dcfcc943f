========================================================
Top level: global-route overflow at the west end, 833 ps
========================================================

The write-back bus enters the top on the west edge. Its 289 ``wb_in`` pins
stand on M4 at x = 0.12 um from y = 86.65 to 114.30 um, 112 of them within
the height of the channel, and each bit runs through an input buffer and its
hold cells into the west station, which is fenced in the channel from x =
12.5 to 42.5 um (*Pecan-TLU specification*, Floorplan). This record traces
the top's global-route overflow at that end of the channel to its nets in
four runs at 833 ps. The region traced is x = 1.08 to 60 um, y = 86.4 to
114.48 um. It covers the channel (y = 95.04 to 105.84 um, 19 gcell rows of
0.57 um) and the strip west of the partitions (x below 6.5 um). Overflow is
counted on the route after the last repair before detailed routing, against
the router's derated capacity (M2 and M3 by 25%, M4 to M7 by 15%).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Sources and flow
     - What was traced
   * - r14_base
     - Commit 4513846. Rail stacks (M2 to M5 vias) at every M5 strap of the
       channel, hold repair at every stage
     - Its global route
   * - r14_t1
     - The RTL changes for timing (*Pecan-TLU specification*, RTL changes for
       timing), the channel's stacks kept at every fourth column west of
       60 um (``flow/pecan_tlu/channel_stacks.tcl``), hold repair as before
     - The DEF, route guides, congestion report and route log kept from its
       global route
   * - r14_t2
     - As r14_t1 with the westmost column's stacks kept, and the repair at
       global route asked for setup only, against the constraints read
       again on the global route's wires
       (``flow/pecan_tlu/global_route_hooks.tcl``)
     - Copies of its global route taken when the stage ended
   * - r14_t2_stacks
     - r14_t2's sources with every stack kept (``POST_PDN_TCL`` set back to
       ``partition_stacks.tcl``), laid out from the synthesis of both levels
       to the global route
     - Its global route

Each run was traced with ``overflow-nets-top`` and measured with ``make
measure-overflow-top``. The trace's total of the congestion report equals
the router's count in every run. For r14_t2 the measurement reads::

    overflow: PASS, 790 gcell edges over the adjusted capacity by 883 tracks, in 576 gcells

Overflow figures
================

Edges short of tracks are gcell edges with more wires than free tracks
before derating. After the last repair the router found none in any run.
In the region the trace counts gcells from the congestion report, and from
the route guides the edges where the wires on one layer outnumber that
layer's derated tracks before blockages.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 12 12 14

   * - Run
     - Die, edges
     - Die, tracks
     - Die, edges short of tracks
     - Region, gcells
     - Region, tracks
     - Region, edges over the layer's tracks (M2, M4, M6)
   * - r14_base
     - 1,007
     - 1,256
     - 0
     - 551
     - 1,162
     - 51, 41, 258
   * - r14_t1
     - 661
     - 685
     - 0
     - 311
     - 470
     - 30, 46, 119
   * - r14_t2
     - 790
     - 883
     - 0
     - 396
     - 643
     - 42, 10, 148
   * - r14_t2_stacks
     - 1,275
     - 1,538
     - 0
     - 532
     - 1,049
     - 55, 60, 174

The region's overflow is horizontal, apart from 5 to 9 vertical tracks in
r14_t1, r14_t2 and r14_t2_stacks. It lies in the channel's rows, apart from
9 tracks in r14_base and 5 in r14_t2_stacks just below them. In
r14_t2_stacks the full route and the update after the design repair still
ended with edges short of tracks (17 and 9), and the update after the timing
repair cleared them.

By column the overflow peaks at x = 16 to 21 um in every run, and within
that column at x = 17 to 18 um (195, 93, 97 and 187 tracks in the four runs
in the order of the table):

.. list-table:: Overflow in tracks by 5 um column of the region
   :header-rows: 1

   * - x (um)
     - r14_base
     - r14_t1
     - r14_t2
     - r14_t2_stacks
   * - 1.1 to 6.1
     - 0
     - 1
     - 2
     - 4
   * - 6.1 to 11.1
     - 94
     - 72
     - 37
     - 72
   * - 11.1 to 16.1
     - 179
     - 25
     - 43
     - 82
   * - 16.1 to 21.1
     - 496
     - 229
     - 315
     - 357
   * - 21.1 to 26.1
     - 134
     - 28
     - 48
     - 118
   * - 26.1 to 31.1
     - 60
     - 42
     - 56
     - 121
   * - 31.1 to 36.1
     - 58
     - 14
     - 33
     - 105
   * - 36.1 to 41.1
     - 75
     - 50
     - 91
     - 126
   * - 41.1 to 46.1
     - 59
     - 9
     - 18
     - 36
   * - 46.1 to 56.1
     - 7
     - 0
     - 0
     - 28

Nets
====

The wires through the region's overflowing gcell edges, by the trace's
kinds:

.. list-table:: Wires through the overflowing edges, share in brackets
   :header-rows: 1

   * - Kind
     - r14_base
     - r14_t1
     - r14_t2
     - r14_t2_stacks
   * - ``wb_in`` to the west station
     - 3,951 (31.1%)
     - 2,163 (30.0%)
     - 2,492 (27.6%)
     - 2,989 (24.4%)
   * - Links of the hold chains of ``wb_in``
     - 1,119 (8.8%)
     - 1,427 (19.8%)
     - 1,945 (21.5%)
     - 2,306 (18.9%)
   * - West station to east station
     - 3,418 (26.9%)
     - 1,441 (20.0%)
     - 2,227 (24.7%)
     - 3,542 (29.0%)
   * - Scan chain links
     - 991 (7.8%)
     - 1,037 (14.4%)
     - 1,001 (11.1%)
     - 1,552 (12.7%)
   * - Clock nets
     - 130 (1.0%)
     - 106 (1.5%)
     - 119 (1.3%)
     - 133 (1.1%)
   * - Scan enable, resets, read ports, other hold cells
     - 792 (6.2%)
     - 214 (3.0%)
     - 290 (3.2%)
     - 314 (2.6%)
   * - The rest
     - 2,317 (18.2%)
     - 821 (11.4%)
     - 958 (10.6%)
     - 1,397 (11.4%)
   * - All
     - 12,718
     - 7,209
     - 9,032
     - 12,233

No kind alone makes the overflow. In r14_t2, whose report gives 522 tracks
of usage over capacity in the region, taking out the wires of one kind
leaves 29 tracks without ``wb_in``, 83 without the hold links, 136 without
the bus between the stations, 124 without the scan links and 210 without the
rest. The channel is short by a few tracks a gcell over a long stretch,
so each large kind is enough to tip it.

The next table counts the wires that cross each gcell column of the channel,
as the mean over the column's 5 um, from the route guides. Like the trace it
counts guide boxes longer than 1.5 gcells, so short local nets are left out.
The write-back bus is ``wb_in``, its hold links and the bus between the
stations. The last four columns split the cut of r14_t2.

.. list-table:: Wires across the channel by column
   :header-rows: 1

   * - x (um)
     - r14_base
     - r14_t1
     - r14_t2
     - r14_t2_stacks
     - r14_t2, write-back bus
     - r14_t2, scan links
     - r14_t2, the rest
     - r14_t2, other kinds
   * - 1.1 to 6.1
     - 303
     - 275
     - 275
     - 273
     - 195
     - 39
     - 30
     - 10
   * - 6.1 to 11.1
     - 396
     - 398
     - 388
     - 392
     - 261
     - 62
     - 53
     - 12
   * - 11.1 to 16.1
     - 474
     - 446
     - 452
     - 461
     - 335
     - 50
     - 46
     - 21
   * - 16.1 to 21.1
     - 455
     - 442
     - 444
     - 441
     - 331
     - 48
     - 44
     - 21
   * - 21.1 to 26.1
     - 432
     - 437
     - 433
     - 432
     - 323
     - 49
     - 44
     - 17
   * - 26.1 to 31.1
     - 424
     - 437
     - 435
     - 435
     - 325
     - 49
     - 44
     - 17
   * - 31.1 to 36.1
     - 385
     - 388
     - 387
     - 387
     - 288
     - 44
     - 39
     - 15
   * - 36.1 to 41.1
     - 440
     - 438
     - 440
     - 439
     - 328
     - 50
     - 45
     - 17
   * - 41.1 to 46.1
     - 440
     - 433
     - 421
     - 434
     - 303
     - 41
     - 62
     - 16
   * - 46.1 to 51.1
     - 425
     - 430
     - 425
     - 431
     - 290
     - 17
     - 103
     - 15

For scale, the channel holds 225 M4 tracks and 168 M6 tracks (*Pecan-TLU
specification*, Routing and pins), 334 after derating, and about 208
derated M2 tracks. The overflowing gcells of r14_t2 in the channel have 22.3
tracks of capacity on average where no stack stands and 20.8 where one does,
against 28.6 derated tracks a gcell on M2, M4 and M6 before blockages.

A few lines of the trace of r14_t2::

    overflow nets: 396 overflowing gcells in the region, 643 tracks over capacity (635 horizontal, 8 vertical)
    overflow nets: 192 buffers on wb_in paths: 126 west strip, 47 channel ahead of the fence, 19 channel past the fence
    overflow nets: 582 hold and delay cells on wb_in paths: 459 fence, 72 channel ahead of the fence, 51 west strip
      _06756_: 27 edges, scan chain links, 4 pins
        from u_loader_core.u_scheduler.color_base_q[1][2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) at (3.3, 96.4)
        to   load_slew18683/A (BUFx12f_ASAP7_75t_R) at (46.1, 97.2)
      wb_in[95]: 25 edges, write-back bus, wb_in to the west station, 2 pins
        from port wb_in[95]
        to   input895/A (BUFx2_ASAP7_75t_SL) at (42.6, 104.2)

Cells in the region
===================

Cells are counted where their centre lies in the region. The west strip is x
below 6.5 um, "ahead of the fence" is the channel from x = 6.5 to 12.5 um, and
"east of it" runs to x = 60 um. Flops of the three units are counted by name, and
the unnamed logic is the synthesized gates of no recorded unit.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells
     - r14_base
     - r14_t1
     - r14_t2
     - r14_t2_stacks
   * - Hold and delay cells on ``wb_in`` paths, all (in the fence)
     - 502 (237)
     - 420 (336)
     - 582 (459)
     - 446 (372)
   * - Hold and delay cells on ``wb_in`` paths added at global route
     - 179
     - not counted
     - 94
     - 34
   * - ``wb_in`` input buffers in the west strip, ahead of the fence, east
       of it
     - 139, 149, 1
     - 157, 116, 16
     - 152, 118, 19
     - 147, 124, 18
   * - ``u_config_crossing`` flops, west strip
     - 44
     - 48
     - 47
     - 48
   * - ``u_scheduler`` flops, west strip and ahead of the fence
     - 15, 28
     - 27, 26
     - 27, 24
     - 30, 21
   * - ``u_tile_control`` flops, west strip and ahead of the fence
     - 29, 0
     - 18, 12
     - 19, 10
     - 18, 11
   * - Unnamed logic, west strip and ahead of the fence
     - 266, 55
     - 231, 64
     - 223, 75
     - 218, 67
   * - Repair buffers, west strip, ahead of the fence, in it, east of it
     - 51, 85, 56, 130
     - 27, 22, 239, 134
     - 34, 25, 241, 121
     - 23, 24, 245, 138

Across the die, 211 of the 216 flops of ``u_config_crossing`` and 94 of the
110 of ``u_tile_control`` stand in the west strip in r14_t2.

Cause
=====

The overflow is made by the write-back bus where it crosses the cells of its
own station. From x = 11 um to the end of the fence, each cut of the channel
carries 290 to 335 wires of the bus in r14_t2. The ``wb_in`` bits run to their
flops, and the bus between the stations grows as they end, so the sum stays
level. The scan links and other nets of logic in the west strip add about 90
more, and the cut comes to 385 to 475 wires in all four runs. East of the
fence the same cut of about 420 wires overflows by 18 tracks from x = 41 to
46 um and not at all from 46 to 60 um in r14_t2. The wires alone therefore
do not overfill the channel. They overflow where they pass over the station's
289 flops, the hold cells and the buffers ahead of it, whose pins and short
nets take the M2 tracks that the bus would need, and at the stack columns.

Three groups of nets add to the bus at the west end.

* The hold cells of ``wb_in``, about two a bit, pile up at the fence's west
  edge. In r14_t2, 345 of them stand in the channel rows from x = 12 to
  16 um, and their links cross the cut there 241 times (212 in r14_t1, 115
  in r14_base, where more of the hold cells stood ahead of the fence). The
  station's flops begin at about x = 15 um. At x = 16 to 18 um nearly
  all 289 bits are still on their way, the bus between the stations has
  begun, and a stack column stands at x = 17.58 um (``VSS``). That column is
  the peak of every run.
* 19 bits of r14_t2 (``wb_in[80]`` to ``wb_in[229]``, pins at y = 92.3 to
  106.6 um) have their input buffer just east of the fence at x = 42.6 to
  42.9 um and a hold cell at its west edge (x = 12.5 to 15.8 um). Each of
  them crosses the fence three times on its way to a flop at x = 29 to
  41 um. That adds two wires to each cut from x = 16 to 41 um for each bit,
  about 38 in all. The nets of all 289 bits run 9,355 um along x, against
  8,084 um from the pins straight to their flops. r14_base had one such bit,
  r14_t1 16 and r14_t2_stacks 18.
* The spine's logic that stands in the west strip and ahead of the fence
  sends its nets east through the channel. The soft blockages keep that
  logic out of the channel east of the west fence and out of the north
  strips, but not out of the west strip or the channel ahead of the fence.
  The scan links and the rest, 21.7% of the wires through the overflowing
  edges of r14_t2, are mostly the nets of ``u_scheduler`` and
  ``u_config_crossing`` registers in the west strip with loads or repair
  buffers further east (x = 43 to 160 um).

r14_t2 overflows more than r14_t1 (643 against 470 tracks in the region).
Its global-route repair was asked for setup only, but the stage's log shows
three hold passes that added 105, 3 and 104 hold buffers, the first starting
from the worst end ``u_writeback_west.payload[274]``. The same repair added
62 hold buffers in r14_t2_stacks. Why it padded hold was not found.
r14_t2 holds 162 more hold cells on ``wb_in`` than r14_t1 and 123 more in the
fence. The two runs were also placed differently (their global routes started
from 42,209 and 41,851 instances), so the hold cells are not their only
difference.

Rail stacks
===========

r14_t2_stacks differs from r14_t2 in its sources by the stacks alone. It
keeps all 1,107 stack vias of the channel west of 60 um where r14_t2 keeps
312. The stacks are laid before placement, so the placement and the clock
tree came out differently too, with 2,986 hold and delay cells after the
tree against 3,439 in r14_t2 and 446 on ``wb_in`` against 582. The wires
across the channel hardly changed (441 against 444 at x = 16 to 21 um), while
the region's overflow rose from 643 to 1,049 tracks.

.. list-table:: Region overflow by gcell column and stack, in tracks
   :header-rows: 1

   * - Gcell columns of the region
     - Count
     - r14_base
     - r14_t1
     - r14_t2
     - r14_t2_stacks
   * - Holding a stack column kept in r14_t2
     - 6
     - 282
     - 157
     - 178
     - 280
   * - Holding a stack column taken out in r14_t2
     - 10
     - 234
     - 45
     - 64
     - 214
   * - Holding no stack column
     - 89
     - 646
     - 268
     - 401
     - 555

The 16 gcell columns that hold stacks rose by 15.8 tracks each, the other 89
by 1.7 each. Outside the region, where the stacks are the same in both
runs, the overflow also rose, from 240 to 489 tracks, so part of the rise is
the spread between two placements. The stacks account for between about 250
tracks (the rise in the gcells that hold them) and 406 tracks (the whole rise
in the region) of r14_t2_stacks' 1,049. Thinning them removes that share,
and the 643 tracks of r14_t2 are left by the wires and cells above.

The stacks that r14_t1 and r14_t2 keep in the channel west of 60 um are all
``VSS``, as their DEFs show. The script's list of
columns holds the x of both rails (``VSS`` at 1.38 um and ``VDD`` at 1.668 um,
plus multiples of 5.4 um), so taking every fourth column and the first keeps
``VSS`` at 1.38, 6.78, 17.58, 28.38, 39.18 and 49.98 um and no ``VDD``
column west of 61.07 um (r14_t1 lacks the one at 1.38 um). Both builds went
on through detailed routing, which ended with no violation, and stopped in the final report's supply check,
which found 184 pieces of ``VDD`` cut off from the grid, the largest on the
short rails at x = 1.08 to 5.45 um beside the channel. Keeping the westmost
column in r14_t2 did not mend this, because that column is ``VSS``.

What was run and what was not
=============================

* ``overflow-nets-top`` with ``OVERFLOW_REGION='1.08 86.4 60 114.48'`` and
  ``make measure-overflow-top`` on all four runs, each with its own
  ``OVERFLOW_WORK``. The Makefile did not include
  ``flow/pecan_tlu/overflow.mk`` then, so the trace was run with that file
  given to make beside the Makefile; it is included now. r14_t1 was traced from its kept DEF, route
  guides and congestion report. ``overflow-nets-bad`` was run once on
  r14_t2 and stopped on the renamed net, as it should.
* r14_t2_stacks was built with ``make synth-quadrant place-quadrant
  final-quadrant synth-top place-top cts-top grt-top`` at four threads.
* The wires by column, the cells by unit and zone, the per-bit paths, the
  hold cells added at global route and the counts by stack column come from
  a one-off script that reads the trace's own classification and the DEFs
  of the clock tree and the global route. It is not in the repository, so
  these figures cannot be made again with a make target. The stack columns
  were read from the DEFs' special nets.
* The hold cells added at global route were not counted for r14_t1, because
  its clock tree database was not kept. The clock tree log kept with r14_t1
  is byte for byte the one of r14_t2 and was not used.
* r14_t2_stacks was not routed in detail. No picture was made. Sign-off,
  flat timing and the IR drop of the thinned grid were not run. Each setting
  has one placement, and no seeds were compared.

Release layout
==============

The thinning of r14_t1 and r14_t2 took every ``VDD`` stack out of the
region, because the columns of both nets were counted together, and the
final report found rails cut off from the grid. The grid now counts each
net's columns apart from its westmost strap, and the M3 patches of the
stacks taken out go with them. With every fourth strap of each net, 21.6 um
apart, sign-off's static IR drop at 1.2 GHz read 3.06% of ``VDD`` at
x = 32 um in the west station in run r14_t6, over the top's 2.5%. The
release layout keeps every second strap of each net, 10.8 um apart
(run r14_top):

.. list-table::
   :header-rows: 1

   * - Run
     - Stacks in the region
     - Die edges / tracks
     - West end tracks
     - IR drop at 1.2 GHz
   * - r14_t2_stacks
     - every strap
     - 1,275 / 1,538
     - 1,049
     - not run
   * - r14_t2
     - half the ``VSS`` straps, no ``VDD`` strap
     - 790 / 883
     - 643
     - not run (the final report failed on ``VDD``)
   * - r14_top
     - every second strap of each net
     - 1,247 / 1,285
     - 788
     - 2.10% ``VDD``, 2.27% ``VSS`` (neither in the west end)

The west end's figure of r14_top comes from ``make congestion-top``, the die's
from ``make measure-overflow-top``. 485 of r14_top's tracks lie in the
channel from x = 60 um to the spine. No edge is short of tracks, and detailed
routing ends with no marker. The figures of the two layouts are one
placement each and move by tens of percent between layouts that differ
only in the grid.

Open
====

* The overflow is not removed. r14_top keeps 1,247 edges (1,285 tracks)
  over the die, 788 tracks of them at the west end; the grid keeps half the
  stacks there for the IR drop.
* Changes that follow from the trace and were not tried: keep the input
  buffers of ``wb_in`` west of the fence, spread the hold cells of ``wb_in``
  along their bits rather than at the fence's west edge or need fewer of
  them, and keep the spine's logic out of the west strip and the channel
  ahead of the fence as the other soft blockages do.
* The hold padding of r14_t2's setup-only repair at global route is not
  explained (the repair pads hold as part of its setup repair).
