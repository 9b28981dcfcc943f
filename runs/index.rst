====
Runs
====

Each row is one run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% derates, 10% on the typical-only SRAM views and the specification's
uncertainty; placed figures use ideal clocks and estimated wires. Area is the
level's core area. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - Depth 4, first outline
     - tlu_quadrant
     - placement
     - +165.5
     - 0
     - -
     - -
     - -
     - 10,736
     - 13,395
     - depth.rst
   * - Depth 5, first outline
     - tlu_quadrant
     - placement
     - +113.2
     - 0
     - -
     - -
     - -
     - 10,736
     - 15,180
     - depth.rst
   * - Depth 6, first outline
     - tlu_quadrant
     - placement
     - +136.1
     - 0
     - -
     - -
     - -
     - 10,736
     - 16,461
     - depth.rst
   * - First top placement
     - pecan_tlu
     - placement
     - +40.4
     - 0
     - -
     - -
     - -
     - -
     - 41,254
     - top_placement.rst
   * - Top for the 151.2 um partition
     - pecan_tlu
     - placement
     - +90.3
     - 0
     - -
     - -
     - -
     - 79,409
     - 39,456
     - top_placement.rst
   * - Partition first pass
     - tlu_quadrant
     - GDS
     - +149.6
     - 0
     - +7.2
     - 22 edges, 1 track each
     - 0
     - 12,555
     - 19,066
     - partition_route.rst
   * - Partition sign-off (quad_release1)
     - tlu_quadrant
     - SIGNOFF PASS
     - +154.1
     - 0
     - +6.3 (FF)
     - -
     - 0
     - 12,555
     - 19,066
     - partition_signoff.rst
   * - Top re-placed (commit 810bf84)
     - pecan_tlu
     - placement
     - +81.7
     - 0
     - +10.2 (ideal clocks)
     - -
     - -
     - 79,409
     - 34,785
     - top_global_route.rst
   * - Top clock tree
     - pecan_tlu
     - clock tree
     - -98.0
     - -9,480
     - +7.1 (FF)
     - -
     - -
     - 79,409
     - 38,495
     - top_global_route.rst
   * - Top global route
     - pecan_tlu
     - global route
     - -146.5
     - -51,746
     - +7.2 (FF)
     - 525 tracks
     - -
     - 79,409
     - 39,793
     - top_global_route.rst
   * - Top rerun, reset pins from the clock source
     - pecan_tlu
     - global route
     - +5.2
     - 0
     - +7.2
     - 479 tracks
     - -
     - 79,409
     - 45,942 with taps
     - top_global_route.rst
   * - Top, west station clocked from the trunk
     - pecan_tlu
     - global route
     - +18.7
     - 0
     - +3.5
     - 387 tracks
     - -
     - 79,409
     - 45,450 with taps
     - top_overflow.rst
   * - Partition, read pins six tracks apart (quad_r4)
     - tlu_quadrant
     - SIGNOFF PASS
     - +93.5
     - 0
     - +5.0 (FF)
     - 8 edges, 1 track each
     - 0
     - 12,555
     - 20,755
     - partition_budgets.rst
   * - Partition, fill_ready 750 ps (quad_r5), kept
     - tlu_quadrant
     - SIGNOFF PASS
     - +44.9
     - 0
     - +7.1 (FF)
     - 8 edges, 1 track each
     - 0
     - 12,555
     - 21,565
     - partition_budgets.rst
   * - First routed top (commit cfbceb3)
     - pecan_tlu
     - GDS, flat timing
     - +4.8 (flat)
     - 0
     - +5.7 (flat FF)
     - 37 tracks
     - 0 router markers
     - 79,409
     - 40,257
     - top_route.rst
   * - Top sign-off top_full1
     - pecan_tlu
     - SIGNOFF FAIL
     - +27.7
     - 0
     - +9.5
     - 124 tracks
     - 37,060 markers in 3 rules
     - 79,409
     - 39,406
     - top_signoff.rst
   * - Top sign-off top_full2
     - pecan_tlu
     - SIGNOFF FAIL
     - +15.5
     - 0
     - +5.2
     - 146 tracks
     - markers in 6 rules, and the partition's cell
     - 79,409
     - 39,227
     - top_signoff.rst
   * - Top kept layout (commit 44c0f9d), flat timing
     - pecan_tlu
     - GDS, flat timing
     - +12.3 (flat)
     - 0
     - +1.0 (flat FF)
     - 36 tracks
     - 0 router markers
     - 79,409
     - 36,723
     - top_route.rst
   * - Top sign-off top_eco1 (commit d8471d9), stacks rebuilt and clock buffer swapped
     - pecan_tlu
     - SIGNOFF FAIL
     - +17.4 (flat)
     - 0
     - +3.5 (flat FF)
     - 36 tracks
     - 80 router markers (M7 spacing), DRC clean
     - 79,409
     - 36,723
     - top_eco.rst
   * - Top sign-off top_eco2 (commit a978792), M8 and M9 halfway straps
     - pecan_tlu
     - SIGNOFF FAIL
     - +13.3 (flat)
     - 0
     - +4.3 (flat FF)
     - 36 tracks
     - 776 V8 markers, port skew 48.1 ps
     - 79,409
     - 36,723
     - top_eco.rst
   * - Top sign-off top_release2 (commit b000a55)
     - pecan_tlu
     - SIGNOFF OPEN (ir)
     - +17.6 (flat)
     - 0
     - +3.9 (flat FF)
     - 36 tracks
     - 0 router markers, DRC clean
     - 79,409
     - 36,723
     - top_eco.rst
   * - Both levels rebuilt from the pin order files and budget table (commit 3eb8821), flat timing
     - pecan_tlu
     - GDS, flat timing
     - +17.6 (flat)
     - 0
     - +3.9 (flat FF)
     - 36 tracks
     - 0 router markers
     - 79,409
     - 36,723
     - flat_timing.rst
   * - Mutants and coverage before and after the new test and assertions
       (su_top, su_quad)
     - both
     - SIGNOFF PARTIAL (design, bench, coverage, mutants); mutants of the
       top 90% to 93.3%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - Partition sign-off quad_r6, supply pins at the stack sites (commit 40a8481)
     - tlu_quadrant
     - SIGNOFF PASS
     - +41.6
     - 0
     - +7.7
     - -
     - 0 router markers, DRC clean
     - 12,555
     - 21,530
     - top_grid.rst
   * - Top with the grid built before placement, alone (top_g1)
     - pecan_tlu
     - GDS, flat timing
     - +48.7 (flat)
     - 0
     - +5.6 (flat FF)
     - 32 tracks
     - 0 router markers
     - 79,409
     - -
     - top_grid.rst
   * - Top sign-off on the grid's first layout (exp1)
     - pecan_tlu
     - SIGNOFF PASS (ir 1.89% and 1.97%)
     - +26.7 (flat)
     - 0
     - +5.1 (flat FF)
     - 34 tracks
     - 0 router markers, DRC clean
     - 79,409
     - -
     - top_grid.rst
   * - Top sign-off top_release3 (exp5, commit 40a8481)
     - pecan_tlu
     - SIGNOFF FAIL (levels, started before quad_r6 ended)
     - +11.6 (flat)
     - 0
     - +8.3 (flat FF)
     - 7 tracks
     - 0 router markers, DRC clean, port skew 46.9 ps
     - 79,409
     - 37,802
     - top_grid.rst
   * - Top sign-off top_release4 (exp7, commit c09fa6a)
     - pecan_tlu
     - SIGNOFF PASS
     - +12.6 (flat)
     - 0
     - +8.3 (flat FF)
     - 5 tracks
     - 0 router markers, DRC clean, port skew 37.7 ps
     - 79,409
     - 37,873
     - top_grid.rst, flat_timing.rst
   * - Read limit ECO eco1 (pin middles, no repair)
     - pecan_tlu_read_limit
     - routed (ECO)
     - -2,446 (flow)
     - -
     - -
     - -
     - -
     - 79,409
     - 38,007
     - eco_read_limit.rst
   * - Read limit ECO eco4 (repair, constraints read again)
     - pecan_tlu_read_limit
     - routed (ECO)
     - -45.6 (flow)
     - -
     - -
     - -
     - -
     - 79,409
     - -
     - eco_read_limit.rst
   * - Read limit ECO eco5 (late decrement in the RTL)
     - pecan_tlu_read_limit
     - routed (ECO)
     - -115.6 (flow)
     - -
     - -
     - -
     - -
     - 79,409
     - -
     - eco_read_limit.rst
   * - Read limit ECO sign-off rl_l8 (eco8)
     - pecan_tlu_read_limit
     - 22 checks pass (function not run)
     - +12.3; +10.6 (flat)
     - 0
     - +6.8; +7.2 (flat FF)
     - -
     - 0 router markers, DRC clean, port skew 37.5 ps
     - 79,409
     - 38,100
     - eco_read_limit.rst
   * - Read limit sign-off rl_release1 (eco9)
     - pecan_tlu_read_limit
     - SIGNOFF PASS
     - +12.3; +10.6 (flat)
     - 0
     - +6.8; +7.2 (flat FF)
     - -
     - 0 router markers, DRC clean, port skew 37.5 ps
     - 79,409
     - 38,100
     - eco_read_limit.rst

Cells are placed cells with taps and fill aside. The top's area is its core
inside the 401.76 x 200.88 um die; its cells are its own, the partitions
aside.

Setup and hold of the sign-off rows are sign-off's figures (setup_slack_ns,
hold_slack_ns), which time the top on the partition's views; flat rows are
``make flat-timing``. Top cells from commit cfbceb3 on are counted after
layout.

Other records: ``throughput.rst`` (tile rate and the bench's L2 model),
``ci_gate.rst`` (the CI flow and its checks), ``top_floorplan_check.rst``
(the top's floorplan and SLVT check), ``views.rst`` (the hand-off views and
their port check), ``mutants.rst`` (the mutants and the assertions' planted
faults), ``release.rst`` (``make signoff`` of the releases),
``eco_read_limit.rst`` (release 1.1's ECO).
