==========================================
Top resets and handshakes: new layouts
==========================================

Four faults of the top's resets and handshakes were mended in the RTL
together: a start loaded a second time when ``axi_aresetn`` came in a core
reset, STATUS showing core bits from before a ring reset, a tile started
long after a ring reset, and ``axi_arvalid`` high in the first cycle of the
L2's reset. The partition is untouched. Both top layouts, release 1.4's
outline (``pecan_tlu`` and ``pecan_tlu_1200``) and the compact derivative
(``pecan_tlu_compact``), were laid out again from the mended RTL by new runs
at four threads, each with an ECO stage on its routed database. This record
keeps the runs that decided something, the failed ones too.

Faults and tests
================

Each fault has a case in the gap bench (*Dropped starts and resets*). On
the RTL before the mend every case failed at 833 and 943 ps, and on the
mended RTL all sixteen runs of ``make walks`` passed. The locked testbench
passed 16 of 16 at both grades before the layouts (tile 152.1 cycles at
943 ps, 152.3 at 833 ps, as before), and ``pecan_tlu_1200``'s coverage,
mutants and planted faults passed on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Case
     - First error before the mend (seed 1)
     - Cause and mend
   * - ``start_not_reloaded``
     - ``l2: ID 64 (address cc07a96000) presented 6 cycles after core_rst_n
       rose, with no start since the resets``
     - The registered ``axi_aresetn`` cleared the core side of both
       handshakes while the ring's request stood. That side is now cleared
       only while the synchronized ring-reset level is asserted too.
   * - ``status_after_ring_reset``
     - ``00020001 read 27.5 ns after the ring reset pin rose shows busy 1
       with 2 tiles completed``
     - A ring reset left an old status request up. It now sets the ring's
       acknowledge and the request's synchronizer, so the core takes a
       fresh snapshot.
   * - ``late_tile_after_ring_reset``
     - ``walk 1 tile 1 started at edge 394 after the ring reset pin fell,
       later than edge 30``
     - Only the tile offer was gated. A taken tile whose first metadata
       request has not issued is now dropped when the core sees the reset.
   * - ``arvalid_in_reset``
     - ``axi_arvalid 1 (ID 68) after edge 1 of the L2 reset``
     - The AR valid bit now also clears from the pin.

The gap bench's planted faults were run against all eight cases.
``walks_old_beats_owned`` also failed ``status_after_ring_reset``, and the
other three failed only their own case.

Top at release 1.4's outline (run resets_top)
=============================================

Synthesis of the mended RTL gave 26,875 cells against 26,817 before. The
partition was rebuilt from its unchanged sources, and its final DEF equals
release 1.4's (SHA-256 ``a874ce7f976b3fec``). The top's flow ran unchanged
to GDS. Its routed repair ended at its own figures, but flat timing at
833 ps, SS, found 35 inputs short of their budgets:

::

    flat: setup WNS -5.5 ps, TNS -38.5 ps, hold WNS 19.6 ps
    flat: worst setup path from wb_in[24] to u_writeback_west.payload[24]$_DFF_P_/D, slack -5.5 ps
    flat: top ports 2279 met, 35 missed, 10 without a timed path, 6 without a budget, worst wb_in[24] at -5.5 ps

Every missed path ran through delay cells from the hold repair (an HB4xp67
of 105 to 125 ps on most ``axi_rdata`` and ``wb_in`` bits), and the same
paths kept 27 to 48 ps of hold at FF. A new ECO stage after the routed
repair (``flow/pecan_tlu/post_route.tcl``) takes every input-port path under
3 ps of setup on freshly extracted wires, steps its slowest delay cell of
size 2 to 4 down one size or swaps an HB1xp67 to its SLVT twin, and routes
the touched nets again. Its versions, each rerun from the detailed route:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - ECO stage
     - Flat timing at 833 ps, SS (or sign-off)
   * - A fixed list of 122 ports, done once, an HB1xp67 on a path of HB1xp67
       cells alone becoming a BUFx2
     - 16 inputs missed, worst wb_in[115] at -12.3 ps: the reroute moved
       neighbours' wires at the crowded west end
   * - Rounds, three at most
     - wb_in[258] at -21.0 ps, a port no round had taken
   * - Up to six rounds (159, 28, 5, 25 and 8 cells)
     - setup +0.8 ps, but hold -21.5 ps at FF on wb_in[180], whose
       HB1xp67 had become a BUFx2
   * - HB1xp67 to its SLVT twin instead, same rounds
     - all eight pairs pass: setup +3.9 ps, hold +9.5 ps FF. Sign-off's
       electrical check then failed on net23532, a 102 um branch along
       channel H, 0.3735 ns of slew against 0.32 ns
   * - The routed repair once more after the rounds
     - all pass: setup +7.4 ps, hold +6.0 ps FF. Sign-off at both grades
       then failed hold at FF on wb_in[222] by 0.9 fs, where flat timing
       read +6.0 ps and the repair +6.7 ps
   * - Rounds on extracted parasitics (159, 27 and 3 cells), the routed
       repair, then delay cells in front of register inputs under 10 ps of
       hold (``flow/common/hold_cells.tcl``, none needed)
     - all eight pairs pass: setup +4.5 ps at 833 ps, +114.5 ps at 943 ps,
       hold +10.3 ps FF. Taken as run resets_top

Up to the fifth version the rounds timed the estimates of the wires, not
their extraction: ``extract_parasitics`` hands its result to the timer only
with ``-for_timing`` or through a SPEF. The port ECO now uses
``-for_timing``, and wb_in[58] is left with no delay cell to swap, at
+4.5 ps in flat timing.

Compact top
===========

The compact top's first run from the mended RTL (its layout scripts
unchanged, without the ECO of ``eco_pins.txt``, whose cells and pins belong
to the layout before) stopped in detailed routing:

::

    [WARNING DRT-9910] 773 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (3410 to 1477 in 16 passes).
      38 at ( 158.47 187.23 ) - ( 159.50 188.45 ): more nets than tracks

Global route had left 6,051 tracks over capacity against 5,535 in the
layout before (compact_t10), with a new hot spot at the mouth of channel V
(``make congestion-top-compact``). Global placement had let the beat
steering spill down the channel. A rebuild of the layout before, from the
sources of commit 5ee4d6d, showed the difference by 20 um of channel V
height:

.. list-table:: Cell area in channel V after global route (um2 per 20 um)
   :header-rows: 1

   * - Run
     - y 86 to 106
     - 106 to 126
     - 126 to 146
     - 146 to 166
     - 166 to 186
   * - The layout before (commit 5ee4d6d)
     - 3.0
     - 4.2
     - 6.4
     - 24.7
     - 81.0
   * - First run, mended RTL
     - 10.0
     - 22.5
     - 30.4
     - 113.0
     - 75.5
   * - cv_upper (taken)
     - 0
     - 0
     - 0
     - 1.7
     - 78.7

Four fixes were laid out from placement, each in its own build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - 15% density cap on channel V below its last 21.6 um
     - The channel emptied and its spare islands left it; global route
       18,941 tracks over, 14,662 of them in the south strip. Stopped.
   * - Fence holding the read master and the beat steering in the band
     - Overlapping the write-back and reset fences, detailed placement
       failed on 778 cells. Round them, the fence pushed the record store,
       the scheduler's tables and the fill queues into channel V (1,300 um2
       of cells). Stopped after placement.
   * - 40% cap on the channel's mouth and 50% on the band's foot above it
     - 11,800 tracks over, 3,091 routing violations. Stopped.
   * - 20% cap from channel H's level to 21.6 um below the band (cv_upper)
     - 5,839 tracks over, detailed routing ended with no violation. Taken.
   * - The same cap with the channel's rows kept
     - 7,186 tracks over, 293 violations after nine rounds. Stopped.
   * - A full blockage inset 1.512 um from the rows' ends, rows kept
     - 6,777 tracks over, about 350 violations after nine rounds. Stopped.

cv_upper's blockage is not soft, so ``post_tapcell.tcl`` took channel V's
rows out from under it, as under the blockages of the side strips: the
stretch held no row and no cell, and the 20% figure only weighed in global
placement. The two runs with the rows kept were made once sign-off's
placement check had stopped without a verdict on the resulting die (below),
and neither routed. The blockage stays as in cv_upper, and its comment says
what it does.

cv_upper's flat timing passed all four corner and mode pairs, with hold at
FF of 3.4 ps on ``u_quadrant3/u_read_port.read_data[214]`` into
``u_read_station3``, under the 5 ps that the release holds flat timing to.
The top's own timing on the partition's fast view read 3.6 ps on that path,
while the routed repair reported 5.0 ps for its ends, and 12.0 ps once its
margin was raised to 12 ps, with the path unchanged. The layout's routed
repair is followed by a delay-cell step (``flow/pecan_tlu_compact/hold_eco.tcl``,
sourcing ``flow/common/hold_cells.tcl``). Its first version found none of
those inputs, for two reasons. The layout's constraints bound each partition
output by a maximum delay from the pin, which cuts the clocked path through
the partition there for hold as well: with them the timer reported ``No paths
found`` to ``u_read_station3.shader_data[214]``. And the step timed the wires'
estimates (above), by which the input kept 63.1 ps. The step now takes those
maximum delays off and reads its extraction back from a SPEF, as the final
report does. It put 230 and then 2 HB1xp67 cells in (76 on the station's
inputs, 77 on ``axi_rdata`` registers, 40 at ``u_quadrant2``'s ``fill_color``
pins), and flat timing then read +9.9 ps of hold at FF. This is run
resets_compact.

Results
=======

Flat timing passes all eight grade, corner and mode pairs on
resets_top and all four pairs on resets_compact. Before are release 1.4's
r14_top and release 1.5's compact_top (the RTL before the mends).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - r14_top
     - resets_top
     - compact_top
     - resets_compact
   * - Setup, flat, SS at 833 ps
     - +14.9 ps
     - +4.5 ps
     - -
     - -
   * - Setup, flat, SS at 943 ps
     - +124.9 ps
     - +114.5 ps
     - +45.0 ps
     - +78.0 ps
   * - Hold, flat, FF
     - +5.4 ps
     - +10.3 ps
     - +6.2 ps
     - +9.9 ps
   * - Skew at flops, SS / FF
     - 92.2 / 46.0 ps
     - 97.3 / 47.4 ps
     - 61.9 / 31.7 ps
     - 61.6 / 31.7 ps
   * - Worst partition pin margin, flat
     - 17.0 ps
     - 13.9 ps
     - 12.6 ps
     - 17.6 ps
   * - Top cells after layout
     - 38,431
     - 37,675
     - 36,981
     - 36,258
   * - Hold repair cells at the top
     - 6,953
     - 4,087
     - -
     - 2,531
   * - Global-route overflow at the top
     - 1,247 edges, 1,285 tracks
     - 877 edges, 944 tracks
     - 2,980 gcells, 5,535 tracks
     - 3,301 gcells, 6,088 tracks
   * - SLVT share at the top
     - 9.0%
     - 7.9%
     - 7.3%
     - 4.1%
   * - Spare coverage, top
     - 19.1 um
     - 19.9 um
     - 19.4 um
     - 20.8 um
   * - Sign-off
     - SIGNOFF PASS at both grades
     - SIGNOFF PASS at both grades (31 checks)
     - SIGNOFF PASS
     - SIGNOFF OPEN: placement (tool)

The partitions' sign-off runs on this build gave ``SIGNOFF PASS`` with 28
checks each (``tlu_quadrant_1200``, ``tlu_quadrant``,
``tlu_quadrant_compact``). The project's own checks passed on both layouts:
floorplan checks, both frozen pin lists, spare coverage and its bad-input
checks, the gate-enable checks, scan shift through every chain, the
four-state runs of the RTL and of the routed netlists, and the gap bench.


The routed layouts are pictured in ``runs/pictures/pecan_tlu_resets.png``
(run resets_top) and ``runs/pictures/pecan_tlu_compact_resets.png`` (run
resets_compact), and the compact top's congestion at global route in
``runs/pictures/pecan_tlu_compact_resets_congestion.png``.

Sign-off
========

The first whole runs of ``pecan_tlu_1200`` and ``pecan_tlu`` on resets_top
passed 30 checks and failed only the record, whose excepted endpoints had
moved from 2,887 to 2,883. ``signoff run --only exceptions,slack --record``
renewed both configurations' rows: setup +5.6 ps at 833 ps and +115.6 ps at
943 ps, hold +5.4 ps at FF, IR drop 2.25% and 1.98%. The steps of ``make
signoff`` then ran on a clean clone of commit 6b09e04 (*Release sign-off*),
rebuilt all four layouts byte for byte (final DEFs ``a874ce7f976b3fec``,
``48e6ebd47b2b0549``, ``726a4b396628d0d9``, ``06e6276aa82c9f15``) and gave
``SIGNOFF PASS`` with 31 checks for both tops.

``pecan_tlu_compact`` ran whole with ``--record`` in the working build, on
the same layout (setup +85.1 ps, hold +5.1 ps at FF, IR drop 1.99%)::

    OPEN  placement    3 of 4 items passed, 21 s
            error legal: check_placement gave no verdict
    SIGNOFF OPEN pecan_tlu_compact (not signed off): 29 passed; open: placement; not applicable: frozen, antenna, rebuilt, record

OpenROAD's ``check_placement`` stops with ``vector::_M_range_check: __n
(which is 740) >= this->size() (which is 666)`` on this die, which has no row
at all from y = 101.52 to 166.32 um, and it ran without a fault on the
placement of the trial that kept channel V's rows. The layout flow's own
``check_placement`` passes on the final database (``make
check-placement-compact``: 103,561 cells on 1,956 rows) and fails with one
spare moved onto another (``make check-placement-compact-bad``, DPL-0033).
The item stands in ``tb/pending`` as a ``tool:`` row.

Not run or open
===============

* Two targets stay missed at release 1.4's outline, as in release 1.4: the
  top's hold cells (4,087 against at most 2,777) and global-route overflow
  of both levels. The compact top's overflow rose from 5,535 to 6,088
  tracks. All stand in ``tb/pending``.
* Skew at flops is 97.3 ps at SS on release 1.4's outline, within 100 ps but
  over the 80 ps aim.
* The port ECO's rounds move neighbouring wires at the west end, and the
  stage stops when extraction finds no input path under 3 ps. A path that the
  last round moved is judged only by flat timing and sign-off.
* The delay-cell step reads the partitions through their views. Flat timing
  of resets_compact agreed with it to within 0.2 ps on the station's inputs,
  and no other level of agreement was measured.
* The layouts before (r14_top and compact_top) were not compared with these
  by sign-off's own extraction, which read wb_in[222] 6.9 ps less kindly than
  flat timing on an earlier version of resets_top.
* The gap bench's new cases were not run in Verilator.
* The compact top was not signed off here: sign-off's placement check gave
  no verdict on it (above). The rows were later put back in the final
  database, and it passed (*Compact top: rows back under the blockages*).
* ``pecan_tlu_compact`` ran in a second clean clone (commit 1234545), apart
  from the first: ``SIGNOFF OPEN``, 30 passed, the placement check open.
