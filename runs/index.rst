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

Cells are placed cells with taps and fill aside. The top's area is its core
inside the 401.76 x 200.88 um die; its cells are its own, the partitions
aside.

Other records: ``throughput.rst`` (tile rate and the bench's L2 model),
``ci_gate.rst`` (the CI flow and its checks), ``top_floorplan_check.rst``
(the top's floorplan and SLVT check).
