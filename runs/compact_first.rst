=====================================
Compact derivative: first layouts
=====================================

The compact derivative's partition and top were laid out for the first time
at 943 ps (``SPEED_GRADE`` 1060) from release 1.4's synthesized netlists, at
four threads. This record keeps every run that decided something, the failed
ones too. Timing is at SS with the specification's derates and uncertainty.

Partition
=========

The first placement (``make place-quadrant-compact``) read the compact
budget table with ``fill_ready`` at 700 ps. Its worst path was that port:

::

    Startpoint: u_fill_input.fill_ready$_SDFF_PP0_
    Endpoint: fill_ready (output port clocked by core_clk)
      113.1  113.1 ^ u_fill_input.fill_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
       42.1  155.2 v _15228_/Y (INVx1_ASAP7_75t_R)
       46.6  201.8 v output300/Y (BUFx3_ASAP7_75t_R)
     -700.0  213.0   output external delay
               10.7   slack (MET)

The register drives 10.8 fF, and after the clock tree the path kept 1.3 ps.
The budget was set to 680 ps, which leaves the partition 233 ps, and the
partition was laid out again. A second layout was run while another flow
session wrote into the same folder, so its figures were discarded, and the
partition was laid out once more from placement on its own (run
compact_q3). That run and a fourth from the same sources gave the same
figures.

.. list-table::
   :header-rows: 1

   * - Run
     - fill_ready budget
     - Setup after the tree
     - Hold after the tree
     - Global route
     - Detailed route
   * - compact_q1
     - 700 ps
     - +1.3 ps
     - +10.0 ps
     - not run on this budget
     - not run
   * - compact_q3
     - 680 ps
     - +57.9 ps
     - +10.1 ps
     - 1 track over on 1 gcell edge
     - 0 violations, 0 antenna violations

The floorplan check passes on the placed partition (utilization 54.2%, chain
ends within 8.97 um of the north edge) and fails for the pin order alone on a
copy with ``scan_en`` and ``test_mode`` swapped. Spare coverage is 19.6 um at
worst with 21 islands.

Top level
=========

Four floorplans of the band were laid out. Each was judged at global route
from the congestion report by region (``make congestion-top-compact``) and
its picture.

.. list-table::
   :header-rows: 1
   :widths: 8 38 13 13 28

   * - Run
     - Band
     - Setup after the tree
     - Global route overflow
     - Where
   * - compact_t1
     - Metadata macros in the middle over channel V, slices in two groups of
       four outside them (early partition abstract from the tree stage,
       release 1.4's partition views)
     - -318.4 ps
     - 121,042 tracks
     - 73,533 in the band over the metadata macros, mostly M6, M2 and M4
   * - compact_t2
     - Slices in one row in the middle, 8 um apart; metadata macros outside
       them across 20 um channels
     - -96.7 ps
     - 13,210 tracks on 10,234 edges
     - 13,207 around the slices, 2,350 in channel V (vertical), 2,530 over
       the partitions by channel V
   * - compact_t3
     - Metadata macros by the band's ends, slice pairs spread over the middle
       23.5 um apart
     - -3.4 ps
     - 17,788 tracks on 13,836 edges
     - 13,857 in the pairs' channels and over the slices, 3,847 over the
       partitions by channel V
   * - compact_t4
     - As t3 but the pairs 10 um apart with 12 um pair channels
     - -111.5 ps
     - 17,358 tracks on 13,313 edges
     - As t3

In compact_t1, 1,669 band nets crossed the east metadata macro, mostly of
the metadata buffer (448), the reorder buffer (292) and the AXI master (71).
The distributor reads all eight slices for every quadrant, so the colors
cross between the halves of the band, and beside the macros they could pass
only on M6. The gcells along the M8 strap rows over the macros showed no
capacity at all. Moving the slices to the middle under the AXI pins, with
the macros outside them (compact_t2), cut the overflow by nine tenths, and
it then lay in the slices' pair channels, where each pair's 400 pins leave
on vertical layers through 8 um, and at the top of channel V, where the
lower partitions' ``fill_`` wires go south. Spreading the pairs
(compact_t3, compact_t4) made it worse, because the distributor's buses then
crossed every pair. compact_t2 was routed: detailed routing left 1,340
violations after its seventh round, against none in release 1.4's top.

The band is about 52 um high, and every horizontal bus of the top (the four
``fill_`` buses fanning out from the distributor, the colors between the
halves, the metadata buffer's read and write data and the 289-bit write-back
bus) crosses it beside macros that block M1 to M4 over 28 to 47 um of that
height. Release 1.4's spine carried the same buses over its 86 um width and
its length. No layout of the band tried here routes, so the compact top's
global-route overflow and routing stay open.

Top level: the band made taller
===============================

The detailed router's 1,340 violations in compact_t2 lay in one column of
the band, from x = 150 to 180 um over its whole height: over the two middle
slices, where the buses that cross between the band's halves have M6 alone,
and at the mouth of channel V below them. A count of the global route's
guides across vertical cuts of the band read 2,300 to 2,900 horizontal wires
between x = 95 and 240 um, against some 2,700 tracks where no macro stands
and some 1,600 over the slices (M6 over 28 um and M2, M4 and M6 over the
20 um under them). Six more layouts of the band were judged at global route,
each from the congestion report by region and its picture:

.. list-table::
   :header-rows: 1
   :widths: 9 41 13 16 21

   * - Run
     - Change against compact_t2
     - Worst slack after the tree (flow)
     - Global route overflow
     - Result
   * - compact_t5
     - Metadata macros at the band's ends beside the write-back stations,
       slices with 9 um pair channels, 6 um gaps and a 20 um middle gap,
       channel V kept clear of cells
     - -112.3 ps
     - 22,157 tracks on 8,883 gcells
     - Worse: the metadata macros' 1,024 data wires then cross the fill
       spans and the middle
   * - compact_t6
     - Slices as compact_t5, metadata macros as compact_t2, channel V kept
       clear
     - -99.1 ps
     - 23,025 tracks on 10,693 gcells
     - Worse: the fill queues that the placer had put in channel V move
       into the band, and the overflow stands over the middle slices
   * - compact_t7
     - Outline 325.296 x 246.24 um: south strip 6.48 um and channel H
       8.64 um, so that the band is 58.32 um high; macros as compact_t2
     - -106.5 ps
     - 6,838 tracks on 3,488 gcells
     - Routed without a violation; sign-off passed every check but its own
       record (not a recorded run); spares 26.5 um from one cell
   * - compact_t8
     - As compact_t7 with channel V kept clear
     - -47.2 ps
     - 46,163 tracks on 10,199 gcells
     - Worse, as compact_t6
   * - compact_t9
     - As compact_t7 with a 20 um middle gap between the slice pairs
     - -60.5 ps
     - 6,660 tracks on 3,591 gcells
     - Stopped at global route: no better than compact_t7
   * - compact_t10
     - As compact_t7 with channel V's rows covered in full by the spare
       islands
     - -46.2 ps
     - 5,535 tracks on 2,980 gcells
     - Routed without a violation; taken as the compact top

The flow's worst slack after the tree counts the layout's own limits on the
partition output pins, which sign-off and flat timing do not read.

compact_t7's spare check found an inverter 26.5 um from the nearest spare
flop: the global route's repair had moved it 113 um, from channel H at
(70.7, 96.4) um into channel V at (163.8, 140.9) um, after the islands had
been chosen on the placement. compact_t10 lets the islands cover channel V's
rows in full (``SPARE_COVER_BOXES``), and its spare check passes at 19.4 um.

compact_t10's sign-off failed one check, electrical, on one net: net24412, a
246 um branch of the test-mode tree from ``load_slew24411`` at (99.1, 215.5)
um to the core reset synchronizer's bypass at (157.6, 198.7) um and on to
``load_slew24412`` at (242.4, 198.2) um, reached 0.408 ns at
``load_slew24412/A`` and 0.341 ns at the bypass's select against the
0.32 ns limit at SS, where the flow's own extraction had kept it under its
20% margin. Its flat timing held 4.7 ps at FF on ``axi_rdata[183]``, with
fourteen ``axi_rdata`` inputs from 4.7 to 5.0 ps against the specification's
5 ps. Both were fixed by an ECO on the routed database, a scripted step after
the routed repair (``flow/pecan_tlu_compact/post_route.tcl`` reading
``eco_pins.txt``): a buffer at the synchronizer that drives its two pins and
the branch east, and a delay cell in front of each of the fourteen registers.
The ECO added 15 cells (one BUFx4f, fourteen HB1xp67 delay cells); with the
layout's cells locked, the detailed placer moved only those, the most by
4.6 um, and the router closed from 78 markers to none. The layout after the
ECO is run compact_top.

Compact top: the signed-off layout
==================================

Run compact_top is compact_t10 with its ECO (layout scripts of commit
75f07ea), measured on the working build:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - compact_top
   * - Sign-off
     - ``SIGNOFF PASS pecan_tlu_compact``: 30 passed with the lock, against the compact partition's run compact_q3; setup +46.3 ps, hold +3.8 ps (sign-off's figures, on the partition's views)
   * - Flat timing, four corner and mode pairs (``make flat-timing-compact``)
     - Setup +45.0 ps at SS (``axi_rdata[152]``), hold +6.2 ps at FF
       (``axi_rdata[254]``), skew 61.9 ps at SS and 31.7 ps at FF; all
       2,236 partition pins (2,296 in shift mode) inside their budgets,
       worst margin 12.6 ps at FF; no top port missed (10 without a timed
       path in the functional mode, 6 without a budget)
   * - Before the ECO (compact_t10)
     - Setup +44.9 ps, hold +4.7 ps at FF
   * - Global route overflow
     - 5,535 tracks on 2,980 gcells; 5,302 in the band between the
       metadata macros, 1,218 of 1,864 wires over capacity on M6, in the
       columns x = 146 to 176 um over the two middle slices (``make
       overflow-nets-top-compact``); detailed routing left no violation
   * - Spares (``make check-spares-top-compact``)
     - 52 islands; worst logic cell 19.4 um from a spare flop; the check
       fails on a copy without spare_21 (41.1 um), and on a copy of the
       compact partition without spare_15 (32.3 um) (``make
       check-spares-bad-compact``)
   * - SLVT (the top's floorplan check)
     - 2,693 of 36,981 cells, 7.28%
   * - Scan shift, four-state run of the routed netlists
     - all nine chains shift; ``make fourstate-netlist-compact`` passes
   * - Frozen pins
     - list generated from this layout; the check passes and fails with
       ``core_clk`` moved one track
   * - IR drop
     - 1.98% static drop (13.9 mV) at the top with the assumed bump map, reading the partition of run compact_q3 (its own 0.342%)
   * - Hand-off views (``make views-compact``)
     - GDS, LEF, Liberty and SPEF of each corner, netlist and both modes'
       constraints of both levels, both pin order files and the partition's
       budget table in ``build/views_compact``, spares with their coverage
       verdict in the manifest; the port check passes all eight LEF and
       Liberty views and fails on each of three edited copies (``make
       views-check-bad`` on ``build/views_compact``)
   * - Power, energy per tile
     - 330.1 mW over the unlimited walk (release 1.4's pecan_tlu at 943 ps: 328.2 mW): partitions and SRAMs 301.0, the top's registers 12.9, logic 11.0, clock tree 5.2, leakage 1.3; 47.35 nJ per tile (330.1 mW x 152.1 cycles x 0.943 ns; release 1.4: 47.08 nJ)

Hold cells at the top by the start of their chain (``make
hold-chains-top-compact``; the tool's period setting reads 833 ps, which no
hold figure uses): 3,373 in all, of which ``axi_rdata`` 1,023, logic after
the distributor's registers 1,094, ``wb_in`` 600, logic after the beat
steer's registers 283, every other start under 100 (release 1.4's r14_top:
6,953; ``axi_rdata`` 1,578, distributor 1,081, ``wb_in`` 646, beat steer
613, read stations 240 to 576 each). The distributor's chains lead to the
partitions' ``fill_`` pins, whose inputs the layout holds to the partition's
minimum budget at FF from the copy's mean clock arrival (*Pecan-TLU
specification*, Compact budgets), as in release 1.4; ``wb_in``'s lead from
the port to the west station, whose input budget asks the same hold. The
read stations' chains of release 1.4 are nearly absent here (2 to 6 cells
each); the cause was not traced.

The ``axi_rdata`` hold requirement at FF, in parts over its 512 ports
(``make hold-parts-top-compact``): uncertainty 8.0 ps, OCV on the clock paths
26.2 ps, the capture register's clock 20.5 ps after the budgets' reference,
its hold time 6.1 ps, against a bare path of 17.3 ps: the mean bit needs
43.4 ps of delay cells (release 1.4: 51.9 ps), and 1,023 cells stand on the
group's shortest paths.

Cells by unit and kind after layout (``make cell-counts-compact``), against
release 1.4's layouts at 943 ps; units whose counts differ by over 10% are
named, every other unit is within 1%:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Level, kind
     - Release 1.4
     - Compact
     - Cause
   * - Top, spare cells
     - 640 (40 islands)
     - 822 (52 islands)
     - The islands cover channel V's rows in full and the new outline's
       lattice
   * - Top, buffers and repeaters
     - 3,594
     - 5,573
     - Port buffers: 1,975 of release 1.4's were resized to delay cells
       (counted as hold cells), 104 here; repair buffers 2,882 against
       3,132 for the longer crossings of the band and the lower pair's
       95 um wires
   * - Top, hold cells
     - 6,953
     - 3,373
     - As above: 2,956 hold repair cells against 4,668, and 431 delay
       cells under other names against 2,285
   * - Top, total
     - 38,431
     - 36,981
     - -3.8%
   * - Partition, hold cells
     - 1,258
     - 1,642
     - Chains from the ``fill_`` pins 119 against 242 (the near pair's
       shortest ``fill_`` delay), from ``scan_in`` 17 against 39 (the
       chains end by the north edge), after unnamed logic 497 against 723
       (not traced further)
   * - Partition, total
     - 18,711
     - 19,016
     - +1.6%


What was not run
================

compact_t3, compact_t4, compact_t5, compact_t6, compact_t8 and compact_t9
were stopped at global route. compact_t7 and compact_t10 were signed off
without recording (compact_t7 failed its own record check alone, compact_t10
also electrical), from worktrees of their own. compact_t1 used a
stand-in partition abstract and release 1.4's partition views, because the
compact partition's abstract was not yet written.
