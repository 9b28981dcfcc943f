==================================
Top level: floorplan and placement
==================================

The top was floorplanned for the 151.2 x 86.4 um partition and placed with
the partition as an abstract. Targets: ``make place-top timing-top-placed``.

Floorplan
=========

The die is 401.76 x 200.88 um. The partitions sit at R0 in the east and MY in
the west, so that every ``fill_`` pin faces the spine, and their clock pins
lie symmetrically about the centre of the die to within 24 nm. The spine is
86.4 um wide, the channel between the partition rows 10.8 um. The metadata
macros sit at the north end of the spine by the AXI pins, and the reorder
slices in two groups of four just above and below a macro-free band from
y = 92.8 to 108.0 um that covers the channel, where the write-back bus
crosses.

Buffers added by placement
==========================

The first top placement had 41,254 cells, about 9,500 of them buffers added
by timing-driven placement. The causes read from the database:

* repairs made during the overflow passes were kept, and later passes put new
  buffers beside old ones (one write-back bit had ten);
* the read stations were placed by the channel, with 1,021 buffers between
  them and their south pins;
* the station fences pushed the port buffers away from their pins;
* the scan chains were stitched west to east in eight bands (43.5 mm of
  scan wire).

Placement now keeps no repairs from its overflow passes and repairs setup
once after legalization, the read stations are fenced in the south strip
under their pins, the side strips are left open for port buffers, and the
chains snake through 10-row strips (21.8 mm).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesized cells (macros included)
     - 28,826
     - 28,674
   * - Placed cells, taps aside
     - 41,254
     - 39,456
   * - Setup WNS / TNS at SS, ideal clocks (ps)
     - +40.4 / 0
     - +90.3 / 0
   * - SLVT share of placed cells
     - 1.5%
     - 2.1%

The write-back bus still takes 2,056 buffers over its 370 um and the upper
quadrants' read data 912. The 512 TIEHI cells on the reorder slices' mask
pins, and 528 buffers behind them, are not addressed yet.

Two flow faults were found on the way. The scan swap recreated every flop and
lost the exceptions that named flops, so the crossing paths showed as
violations; the swap now reads the SDC again. The repair hook ignored the
barred cells at detailed placement; it now sets them.

Open
====

Hold, the clock tree and routing of the top were not run in this pass. Run to
run, moving one pin by a track moved WNS by about 40 ps.
