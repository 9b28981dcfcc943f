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

What was not run
================

compact_t3 and compact_t4 were stopped at global route. compact_t1 used a
stand-in partition abstract and release 1.4's partition views, because the
compact partition's abstract was not yet written.
