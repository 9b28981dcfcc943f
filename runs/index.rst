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
   * - Scan order on one placement, 3 ps window (partition)
     - tlu_quadrant
     - sign-off slack group
     - +38.8
     - -
     - +5.4 (FF)
     - -
     - -
     - 12,555
     - -
     - scan_order.rst
   * - Scan order on one placement (top, release 1.1's partition)
     - pecan_tlu
     - sign-off slack group, flat timing
     - +26.3; +21.8 (flat)
     - -
     - +5.5; +5.3 (flat FF)
     - -
     - -
     - 79,409
     - -
     - scan_order.rst
   * - s1, scan order on release 1.1's top flow
     - pecan_tlu
     - GDS, flat timing
     - +26.1 (flat)
     - 0
     - +7.5 (flat FF)
     - 27 edges, 29 tracks
     - 0 router markers
     - 79,409
     - 37,525
     - scan_order.rst
   * - m0, partition inputs at 0 ps
     - tlu_quadrant
     - GDS
     - +21.31 (flow)
     - 0
     - +7.78 (flow FF)
     - 9 edges, 9 tracks
     - 0 router markers
     - 12,555
     - 20,775
     - partition_inputs.rst
   * - p10, partition inputs at +10 ps
     - tlu_quadrant
     - GDS
     - +17.83 (flow)
     - 0
     - +6.95 (flow FF)
     - 5 edges, 5 tracks
     - 0 router markers
     - 12,555
     - 20,527
     - partition_inputs.rst
   * - p20, partition inputs at +20 ps
     - tlu_quadrant
     - GDS
     - +22.48 (flow)
     - 0
     - +6.52 (flow FF)
     - 7 edges, 7 tracks
     - 0 router markers
     - 12,555
     - 19,973
     - partition_inputs.rst
   * - m0, release 1.1's top on the 0 ps partition
     - pecan_tlu
     - GDS, flat timing FAIL (394 pins at FF)
     - +43.4 (flat)
     - 0
     - +7.6 (flat FF)
     - 322 edges, 371 tracks
     - 0 router markers
     - 79,409
     - 39,020
     - partition_inputs.rst
   * - s2, release 1.1's top on c1's partition
     - pecan_tlu
     - GDS, flat timing FAIL (506 pins at FF)
     - +23.0 (flat)
     - 0
     - +9.8 (flat FF)
     - 334 edges, 358 tracks
     - 0 router markers
     - 79,409
     - 39,485
     - partition_inputs.rst
   * - g1, bank straps 0.216 um, kept
     - tlu_quadrant
     - GDS, sign-off power and ir (0.381%)
     - +23.10 (flow)
     - 0
     - +7.63 (flow FF)
     - 6 edges, 6 tracks
     - 0 router markers
     - 12,555
     - 20,489
     - partition_grid.rst
   * - g3, bank straps at 1.35 um
     - tlu_quadrant
     - GDS, sign-off power and ir (0.349%)
     - +23.97 (flow)
     - 0
     - +7.08 (flow FF)
     - 11 edges, 11 tracks
     - 0 router markers
     - 12,555
     - 20,476
     - partition_grid.rst
   * - c1, partition with the release 1.2 changes at 0 ps
     - tlu_quadrant
     - GDS, sign-off power, ir and lvs (0.381%)
     - +33.99 (flow)
     - 0
     - +10.76 (flow FF)
     - 9 edges, 9 tracks
     - 0 router markers
     - 12,555
     - 18,398
     - partition_grid.rst
   * - c1, top
     - pecan_tlu
     - GDS, flat timing FAIL (14 pins at FF)
     - +7.5 (flat)
     - 0
     - +10.3 (flat FF)
     - 403 edges, 451 tracks
     - 0 router markers
     - 79,409
     - 38,070
     - top_overflow_r12.rst
   * - qd, partition density 0.56
     - tlu_quadrant
     - GDS
     - +39.42 (flow)
     - 0
     - +9.65 (flow FF)
     - 4 edges, 4 tracks
     - 0 router markers
     - 12,555
     - 18,195
     - top_overflow_r12.rst
   * - qh, bank halo 2.5 um
     - tlu_quadrant
     - GDS
     - +34.44 (flow)
     - 0
     - +11.98 (flow FF)
     - 3 edges, 3 tracks
     - 0 router markers
     - 12,555
     - 18,191
     - top_overflow_r12.rst
   * - c7, partition at -10 ps with density and halo
     - tlu_quadrant
     - GDS
     - +44.42 (flow)
     - 0
     - +10.88 (flow FF)
     - 1 edge, 1 track
     - 0 router markers
     - 12,555
     - 18,030
     - partition_inputs.rst, top_overflow_r12.rst
   * - inv, first pass (synthesis list C)
     - pecan_tlu
     - routed
     - -
     - -
     - -
     - 902 edges, 1,116 tracks
     - -
     - 79,409
     - -
     - inverters.rst
   * - inv, second pass (synthesis list D)
     - pecan_tlu
     - GDS
     - -
     - -
     - -
     - 117 edges, 127 tracks
     - 0 router markers
     - 79,409
     - 36,257
     - inverters.rst
   * - c3, no relaxed minimums
     - pecan_tlu
     - GDS, flat timing FAIL (9 pins at FF)
     - +12.2 (flat)
     - 0
     - +10.3 (flat FF)
     - 574 edges, 616 tracks
     - 0 router markers
     - 79,409
     - 38,288
     - top_hold.rst
   * - c4, list D on the release 1.2 partition
     - pecan_tlu
     - GDS, flat timing FAIL (setup, pins, skew 107.8 ps)
     - -18.1 (flat)
     - -488.5
     - +7.4 (flat FF)
     - 268 edges, 333 tracks
     - 0 router markers
     - 79,409
     - 37,821
     - inverters.rst
   * - c5, every port relaxed, partition inputs +8 ps
     - pecan_tlu
     - GDS, flat timing FAIL (skew 101.6 ps, pins)
     - +31.0 (flat)
     - 0
     - +10.3 (flat FF)
     - 510 edges, 544 tracks
     - 0 router markers
     - 79,409
     - 37,659
     - top_hold.rst
   * - c6, read-data gates fed from three levels up
     - pecan_tlu
     - GDS, flat timing FAIL (skew 162.7 ps, pins)
     - +8.2 (flat)
     - 0
     - +9.0 (flat FF)
     - 656 edges, 693 tracks
     - 0 router markers
     - 79,409
     - 37,893
     - top_hold.rst
   * - c7, top
     - pecan_tlu
     - GDS, flat timing PASS
     - +1.8 (flat)
     - 0
     - +2.3 (flat FF)
     - 880 edges, 1,147 tracks
     - 0 router markers
     - 79,409
     - 37,335
     - top_hold.rst
   * - c8, list D on c7's flow
     - pecan_tlu
     - GDS, flat timing PASS
     - +9.6 (flat)
     - 0
     - +3.3 (flat FF)
     - 342 edges, 427 tracks
     - 0 router markers
     - 79,409
     - 34,671
     - inverters.rst
   * - c9, north-strip blockage
     - pecan_tlu
     - GDS, flat timing PASS
     - +64.7 (flat)
     - 0
     - +7.6 (flat FF)
     - 608 edges, 657 tracks
     - 0 router markers
     - 79,409
     - 36,786
     - top_hold.rst, top_overflow_r12.rst
   * - c10, list D with the blockage
     - pecan_tlu
     - GDS, flat timing PASS
     - +58.2 (flat)
     - 0
     - +5.8 (flat FF)
     - 364 edges, 380 tracks
     - 0 router markers
     - 79,409
     - 35,594
     - inverters.rst
   * - c11, wb_in at its budget, routed repair at 8 ps
     - pecan_tlu
     - GDS, flat timing PASS
     - +33.1 (flat)
     - 0
     - +8.0 (flat FF)
     - 443 edges, 477 tracks
     - 0 router markers
     - 79,409
     - 38,271
     - top_hold.rst
   * - c12, c11 without the blockage
     - pecan_tlu
     - GDS, flat timing FAIL (2 pins at SS)
     - +4.4 (flat)
     - 0
     - +1.8 (flat FF)
     - 761 edges, 975 tracks
     - 0 router markers
     - 79,409
     - 37,650
     - top_hold.rst
   * - c13, c11 with list D
     - pecan_tlu
     - GDS, flat timing PASS
     - +33.1 (flat)
     - 0
     - +6.0 (flat FF)
     - 358 edges, 372 tracks
     - 0 router markers
     - 79,409
     - 37,080
     - top_hold.rst
   * - r12_quadrant (release 1.2, commit 1f84154)
     - tlu_quadrant
     - sign-off, SIGNOFF PASS
     - +48.3
     - 0
     - +10.6
     - 2 edges, 3 tracks
     - 0 router markers
     - 12,555
     - 18,136
     - release.rst
   * - r12_top (release 1.2, commit 1f84154)
     - pecan_tlu
     - sign-off, SIGNOFF PASS
     - +45.6
     - 0
     - +9.6
     - 513 edges, 541 tracks
     - 0 router markers
     - 79,409
     - 36,361
     - release.rst
   * - r13 first top, spare lattice on the die centre
     - pecan_tlu
     - GDS, flat timing FAIL (setup, skew 103.8 ps)
     - -5.2 (flat)
     - -7.1 (flat)
     - +8.9 (flat FF)
     - 741 edges, 931 tracks
     - 0 router markers
     - 79,409
     - 37,189
     - spares.rst
   * - v2, lattice shifted, islands in fences
     - pecan_tlu
     - GDS, flat timing FAIL (1 pin budget)
     - +23.2 (flat)
     - 0
     - +10.6 (flat FF)
     - 379 edges, 393 tracks
     - 0 router markers
     - 79,409
     - -
     - spares.rst
   * - r13 (release 1.3 base with spares)
     - tlu_quadrant
     - GDS, views
     - +27.3 (flow)
     - 0
     - +10.6 (flow)
     - 2 edges, 2 tracks
     - 0 router markers
     - 12,555
     - 18,562
     - spares.rst
   * - r13 (release 1.3 base with spares)
     - pecan_tlu
     - GDS, flat timing PASS
     - +31.8 (flat)
     - 0
     - +10.6 (flat FF)
     - 590 edges, 637 tracks
     - 0 router markers
     - 79,409
     - 37,493
     - spares.rst
   * - r13_quadrant (release 1.3 base, working build)
     - tlu_quadrant
     - sign-off, SIGNOFF PASS
     - +60.7
     - 0
     - +10.1
     - 2 edges, 2 tracks
     - 0 router markers
     - 12,555
     - 18,562
     - release.rst
   * - r13_top (release 1.3 base, working build)
     - pecan_tlu
     - sign-off, SIGNOFF PASS
     - +38.3
     - 0
     - +9.3
     - 590 edges, 637 tracks
     - 0 router markers
     - 79,409
     - 37,493
     - release.rst
   * - ISOLATE first complete layout on r13
     - pecan_tlu_isolate
     - GDS, flow report
     - -30.1 (flow)
     - -30.1
     - -
     - -
     - 0 router markers after one more round
     - 79,409
     - 37,493
     - eco_isolate.rst
   * - ISOLATE with the router held to M5
     - pecan_tlu_isolate
     - detailed route, stopped
     - -
     - -
     - -
     - -
     - 75,330 router markers
     - 79,409
     - 37,493
     - eco_isolate.rst
   * - r14_base (commit 4513846), 833 ps
     - tlu_quadrant
     - placement
     - -31.8
     - -31.8
     - -
     - -
     - -
     - 12,555
     - 17,090
     - first_833_paths.rst
   * - r14_base (commit 4513846), 833 ps
     - pecan_tlu
     - global route
     - -279.3
     - -8,579.7
     - -
     - 1,007 edges, 1,256 tracks
     - -
     - 79,409
     - 37,065
     - first_833_paths.rst
   * - r14_q1, the partition's port clock step, first form
     - tlu_quadrant
     - clock tree, one gate moved past the mean
     - -
     - -
     - -
     - -
     - -
     - 12,555
     - -
     - release.rst
   * - r14_quadrant (release 1.4)
     - tlu_quadrant
     - sign-off, SIGNOFF PASS at 833 and 943 ps
     - +38.0 (833 ps)
     - 0
     - +8.6
     - 2 edges, 2 tracks
     - 0 router markers
     - 12,555
     - 18,711
     - release.rst
   * - r14_t1, RTL changes for timing
     - pecan_tlu
     - routed, final report stopped (VDD cut off), flat timing FAIL
     - -17.1 (flat)
     - -1,856.9
     - +10.5 (flat FF)
     - 661 edges, 685 tracks
     - -
     - 79,409
     - -
     - west_end_overflow.rst
   * - r14_t2, constraints read again, setup-only global route
     - pecan_tlu
     - routed, final report stopped (VDD cut off)
     - +13.9 (flat)
     - 0
     - -
     - 790 edges, 883 tracks
     - -
     - 79,409
     - -
     - west_end_overflow.rst
   * - r14_t2_stacks, every rail stack kept
     - pecan_tlu
     - global route
     - -
     - -
     - -
     - 1,275 edges, 1,538 tracks
     - -
     - 79,409
     - -
     - west_end_overflow.rst
   * - r14_t3, VDD stacks kept
     - pecan_tlu
     - routed, final report stopped (floating M3 patches)
     - +13.1 (flat)
     - 0
     - -
     - -
     - -
     - 79,409
     - -
     - clock_plan_833.rst
   * - r14_t4, patches taken out
     - pecan_tlu
     - GDS, flat timing FAIL (setup, skew 114.2 ps)
     - -3.9 (flat)
     - -9.1
     - +9.1 (flat FF)
     - -
     - -
     - 79,409
     - -
     - clock_plan_833.rst
   * - r14_t5, late branches fed from higher
     - pecan_tlu
     - GDS, flat timing FAIL (setup, skew 135.5 ps)
     - -11.7 (flat)
     - -74.4
     - +8.4 (flat SS)
     - -
     - -
     - 79,409
     - -
     - clock_plan_833.rst
   * - r14_t6, late branches sped up, stacks at every fourth strap
     - pecan_tlu
     - sign-off FAIL (IR 3.06%, faults), spare coverage FAIL (25.3 um)
     - +2.2 (flat)
     - 0
     - +5.4 (flat FF)
     - -
     - -
     - 79,409
     - -
     - west_end_overflow.rst
   * - r14_t7, r14_t6 with a shorter spare keepout
     - pecan_tlu
     - GDS, the same layout as r14_t6
     - +2.2 (flat)
     - 0
     - +5.4 (flat FF)
     - -
     - -
     - 79,409
     - -
     - release.rst
   * - r14_top (trial r14_t8, release 1.4)
     - pecan_tlu
     - sign-off at 833 and 943 ps
     - +12.6 (833 ps)
     - 0
     - +3.2
     - 1,247 edges, 1,285 tracks
     - 0 router markers
     - 79,409
     - 38,431
     - release.rst

   * - compact_q3 (tlu_quadrant_compact)
     - tlu_quadrant
     - sign-off at 943 ps
     - +77.6
     - 0
     - +10.0
     - 1 edge, 1 track
     - 0 router markers
     - 12,555
     - 16,983 placed
     - compact_first.rst
   * - compact_t1
     - pecan_tlu
     - global route
     - -318.4 (tree)
     - -1,327.1
     - -226.7
     - 121,042 tracks
     - -
     - 78,173
     - 46,541
     - compact_first.rst
   * - compact_t2
     - pecan_tlu
     - detailed route, 1,340 violations
     - -96.7 (tree)
     - -186.8
     - +4.0
     - 10,234 edges, 13,210 tracks
     - 1,340 router violations
     - 78,173
     - 32,571 placed
     - compact_first.rst
   * - compact_t3
     - pecan_tlu
     - global route
     - -3.4 (tree)
     - -
     - +1.1
     - 13,836 edges, 17,788 tracks
     - -
     - 78,173
     - -
     - compact_first.rst
   * - compact_t4
     - pecan_tlu
     - global route
     - -111.5 (tree)
     - -327.1
     - +0.8
     - 13,313 edges, 17,358 tracks
     - -
     - 78,173
     - -
     - compact_first.rst
   * - compact_t5
     - pecan_tlu
     - global route
     - -112.3 (tree)
     - -
     - +0.8
     - 8,883 gcells, 22,157 tracks
     - -
     - 78,173
     - -
     - compact_first.rst
   * - compact_t6
     - pecan_tlu
     - global route
     - -99.1 (tree)
     - -
     - +0.2
     - 10,693 gcells, 23,025 tracks
     - -
     - 78,173
     - -
     - compact_first.rst
   * - compact_t7
     - pecan_tlu
     - sign-off, not recorded
     - +66.6 (sign-off)
     - -
     - +3.0 (sign-off)
     - 3,488 gcells, 6,838 tracks
     - 0 router violations
     - 78,871
     - -
     - compact_first.rst
   * - compact_t8
     - pecan_tlu
     - global route
     - -47.2 (tree)
     - -
     - -3.4
     - 10,199 gcells, 46,163 tracks
     - -
     - 78,871
     - -
     - compact_first.rst
   * - compact_t9
     - pecan_tlu
     - global route
     - -60.5 (tree)
     - -
     - +7.0
     - 3,591 gcells, 6,660 tracks
     - -
     - 78,871
     - -
     - compact_first.rst
   * - compact_t10
     - pecan_tlu
     - sign-off, not recorded, electrical failed
     - +44.9 (flat)
     - -
     - +4.7 (flat FF)
     - 2,980 gcells, 5,535 tracks
     - 0 router violations
     - 78,871
     - -
     - compact_first.rst
   * - compact_top
     - pecan_tlu
     - sign-off, SIGNOFF PASS
     - +45.0 (flat)
     - -
     - +6.2 (flat FF)
     - 2,980 gcells, 5,535 tracks
     - 0 router violations, sign-off drc passed
     - 78,871
     - 36,981 after layout
     - compact_first.rst
   * - resets_top, before its ECO
     - pecan_tlu
     - routed, flat timing
     - -5.5 (flat, 833 ps)
     - -38.5
     - +19.6 (flat SS)
     - 877 edges, 944 tracks
     - 0 router violations
     - 79,409
     - -
     - reset_layouts.rst
   * - resets_top
     - pecan_tlu
     - sign-off at 833 and 943 ps
     - +5.6 (833 ps)
     - 0
     - +5.4
     - 877 edges, 944 tracks
     - 0 router violations
     - 79,409
     - 37,675
     - reset_layouts.rst
   * - Compact top, mended RTL, scripts unchanged
     - pecan_tlu
     - detailed route, stopped
     - -
     - -
     - -
     - 3,414 gcells, 6,839 tracks
     - 773 router violations
     - 78,871
     - -
     - reset_layouts.rst
   * - Compact top, channel V capped at 15%
     - pecan_tlu
     - global route, stopped
     - -
     - -
     - -
     - 6,058 gcells, 22,074 tracks
     - -
     - 78,871
     - -
     - reset_layouts.rst
   * - Compact top, fence of the read master and beat steering
     - pecan_tlu
     - placement, stopped
     - -
     - -
     - -
     - -
     - -
     - 78,871
     - -
     - reset_layouts.rst
   * - Compact top, mouth of channel V capped
     - pecan_tlu
     - detailed route, stopped
     - -
     - -
     - -
     - 11,800 tracks (router's total)
     - 3,091 router violations
     - 78,871
     - -
     - reset_layouts.rst
   * - cv_upper
     - pecan_tlu
     - routed, flat timing
     - +79.3 (flat)
     - 0
     - +3.4 (flat FF)
     - 5,839 tracks (router's total)
     - 0 router violations
     - 78,871
     - -
     - reset_layouts.rst
   * - resets_compact
     - pecan_tlu
     - sign-off, SIGNOFF OPEN (placement, tool)
     - +85.1
     - 0
     - +5.1
     - 3,301 gcells, 6,088 tracks
     - 0 router violations
     - 78,871
     - 36,258
     - reset_layouts.rst
   * - resets_compact, rows back
     - pecan_tlu
     - sign-off, SIGNOFF PASS
     - +85.1
     - 0
     - +5.1
     - 3,301 gcells, 6,088 tracks
     - 0 router violations
     - 78,871
     - 36,258
     - compact_rows.rst

Cells are placed cells with taps and fill aside. The top's area is its core
inside the 401.76 x 200.88 um die (the compact rows: inside the 325.296 x
244.08 um die to compact_t6, 325.296 x 246.24 um from compact_t7 on); its
cells are its own, the partitions aside.

Setup and hold of the sign-off rows are sign-off's figures (setup_slack_ns,
hold_slack_ns), which time the top on the partition's views; flat rows are
``make flat-timing``. Top cells from commit cfbceb3 on are counted after
layout.

Other records: ``throughput.rst`` (tile rate and the bench's L2 model),
``ci_gate.rst`` (the CI flow and its checks), ``top_floorplan_check.rst``
(the top's floorplan and SLVT check), ``views.rst`` (the hand-off views and
their port check), ``mutants.rst`` (the mutants and the assertions' planted
faults), ``release.rst`` (``make signoff`` of the releases), ``baseline.rst``
(release 1.1 measured for release 1.2), ``spares.rst`` (the spare cells of
release 1.3), ``first_833_paths.rst``, ``clock_plan_833.rst``,
``west_end_overflow.rst`` and ``measure_r14.rst`` (the 1.2 GHz grade of
release 1.4),
``eco_read_limit.rst`` (release 1.1's ECO), ``compact_first.rst`` (the
compact derivative's first layouts), ``reset_layouts.rst`` (both tops laid
out again from the RTL with the reset and handshake mends), ``compact_rows.rst``
(the compact top's rows put back under its blockages).
