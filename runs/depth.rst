=====================
Write-queue depth
=====================

The quadrant partition was built at each accepted WRITE_QUEUE_DEPTH with the
layout flow as it stands: synthesis, floorplan with scan flops swapped in,
global placement with the chains stitched, repair and detailed placement, all
in the present outline (129.6 x 86.4 um, core 10,735.5 um2). Depths 4 and 5,
and depth 6 for comparison, were built with a depth override on the command
line (``make place-quadrant timing-quadrant QUADRANT_DEPTH=N BUILD=...``)
before that override was removed. Depth 6 was then built again as the RTL
default with ``make place-quadrant timing-quadrant`` and gave the same
figures.

The placed count is every instance in ``3_place.odb`` less the 1,746 tap
cells. No fill is inserted before routing. Utilization is the placed
instance area, macros and taps included, over the core area. Setup WNS is
from placed timing at SS with estimated parasitics.

Counts
======

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Registers
     - Placed cells
     - Below 21,000
     - Utilization
     - Setup WNS (ps)
   * - 4
     - 11,892
     - 5,825
     - 13,395
     - 7,605 (36%)
     - 54.3%
     - +165.5
   * - 5
     - 13,529
     - 6,913
     - 15,180
     - 5,820 (28%)
     - 58.8%
     - +113.2
   * - 6
     - 14,659
     - 8,001
     - 16,461
     - 4,539 (22%)
     - 63.0%
     - +136.1

Each step of depth adds 1,088 registers. Placement adds 1,500 to 1,800 cells
to the synthesized count. At depth 6 the 1,802 added cells are, net, 1,346
buffers and 456 inverters from repair.

Choice
======

Depth 6 comes nearest 21,000 placed cells and is now the default of
``tlu_quadrant``. The top instantiates the partition without a parameter, and
the Makefile no longer overrides it.

The design is off the estimate at every accepted depth. At depth 6 the
partition has 16,461 placed cells, 4,539 (22%) below about 21,000. No logic was
added or removed to close the gap.

Open issue
==========

The outline was sized for depth 4, where it gives 54.3%. At depth 6 the same
outline is 63.0% full, so the floorplan check fails on utilization. At 54% the
depth-6 partition needs a core of about 12,500 um2, which at the present
height is a die about 151 um wide. The first estimate in *Pecan-TLU
specification*, section Die, was 12,400 um2. The outline is not changed in
this run.
