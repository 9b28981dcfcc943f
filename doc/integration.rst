==============================
Pecan-TLU integration notes
==============================

Pecan-TLU is delivered as one hardened block, ``pecan_tlu``, 401.76 x 200.88
um, with four placements of the hardened partition ``tlu_quadrant`` inside
it. These notes give what you need to place the block in the shader core and
to feed, clock and test it. The design behind the figures is in *Pecan-TLU
specification*, and the ports and registers are in *Pecan-TLU interface*.

Hand-off views
==============

``make`` writes every view from a clean checkout into ``build/``. Nothing
below is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Where ``make`` writes it
   * - GDS, with the partitions merged
     - ``build/flow/pecan_tlu/results/asap7/pecan_tlu/base/6_final.gds``
   * - Netlist and DEF of the top
     - ``6_final.v`` and ``6_final.def`` beside it
   * - Extracted parasitics of the top
     - ``6_final.spef`` beside it, with the partitions as cells
   * - Constraints
     - ``constraints/pecan_tlu.sdc`` (committed), with ``SIGNOFF_MODE`` set
       to ``func`` or ``shift``
   * - Partition abstract
     - ``build/flow/tlu_quadrant/results/asap7/tlu_quadrant/base/tlu_quadrant.lef``
   * - Partition timing views
     - ``build/flow/tlu_quadrant/views/tlu_quadrant_slow.lib``,
       ``_typical.lib`` and ``_fast.lib``, each written in a session of its
       own from the partition's constraints without their input drivers
   * - Partition netlist and parasitics
     - ``6_final.v`` and ``6_final.spef`` beside the abstract
   * - Flat timing of both levels
     - ``make flat-timing`` writes ``build/flow/pecan_tlu/flat/CORNER_MODE/``

The top reaches its layout through ``make synth-top place-top final-top``
once the partition is built (``make synth-quadrant place-quadrant
final-quadrant``). ``make signoff`` runs both levels and every check.

Placement in the core
=====================

The outline is a 2:1 rectangle, and the block may be placed at R0 or
mirrored as a whole. The pins stand on the die edge on M4 (west and east) and
M5 (north and south), on the ASAP7 routing tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Pins
     - Edge
     - Place
   * - ``axi_``, ``core_clk``
     - North
     - Over the spine, from about x = 160 to 242 um, clock at x = 200.9 um
   * - ``read0_``, ``read2_``
     - South
     - Under the west partitions, about x = 42 to 122 um, interleaved
   * - ``read1_``, ``read3_``
     - South
     - Under the east partitions, about x = 280 to 360 um, interleaved
   * - ``wb_in``
     - West
     - About 28 um centred on y = 100.4 um, every other track
   * - ``wb_out``
     - East
     - The same height as ``wb_in``, bit for bit
   * - ``ring_``, resets, ``scan_``, ``test_mode``
     - West
     - From the north-west corner down

The block routes M2 to M7. M8 and M9 carry its supply mesh and are closed to
the core's signal routing over the block.

Timing at the boundary
======================

Each port's budget is counted from the mean clock arrival at the registers
behind it. The block is timed at SS (0.63 V, 100 C) for setup with 5% OCV
and at SS and FF for hold, with 30 ps of setup uncertainty on ``core_clk``,
150 ps on ``ring_clk`` and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Delay outside the block
     - Note
   * - ``axi_``
     - 500 ps input and output
     - AXI4 read master, single-beat reads
   * - ``read0_`` to ``read3_``
     - 350 ps input and output
     - Request to data in exactly five cycles at the pins
   * - ``wb_in``, ``wb_out``
     - 493 ps, so 450 ps inside the outline
     - Exactly two stations inside the block
   * - ``ring_in_``, ``ring_out_``
     - 2.0 ns input and output
     - On ``ring_clk``
   * - ``scan_``
     - 40% of the period in each mode
     - Shift at 100 MHz on both clocks

Resets
======

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two-stage synchronizers, so each port's reset ends two or three cycles
after its pin rises. The ring controller must send nothing in those cycles,
because a ring word that arrives earlier is dropped. ``axi_aresetn`` clears the
table of reads in flight and must be asserted only while ``core_rst_n`` is low
and only when the L2 holds no read of this block, as at power-up. The
write-back stations have no reset, so the bus passes every beat through a
core reset.

Supply and bumps
================

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V. Its grid has
followpin rails on M1 and M2, 0.216 um straps on M5 in the spine, and a mesh
of 1.6 um straps over the whole block: on M8 one of each rail every 10.8 um,
on M9 one of each rail every 5.4 um where the other rail's straps leave
room. Each partition's M6 supply pins are joined to the M9 straps above them
by via stacks, except where a routed M7 wire passes.

The IR drop of the top is judged with the chip's bumps as the only feeds.
The sign-off configuration assumes the following bump map, and
``flow/pecan_tlu/bumps.py`` writes the feed points from the routed top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumed
   * - Pads
     - 16 x 16 um, each a footprint on the M9 straps of its rail under it
   * - Rows
     - Every 50 um from 25 um in from the south edge
   * - Pads in a row
     - Every 25 um from 12.5 um in from the west edge, ``VDD`` and ``VSS``
       in turn, so each rail's pads are 50 um apart
   * - First pad
     - ``VDD`` in the first and third rows, ``VSS`` in the second and fourth
   * - Feed points
     - On each M9 strap under a pad, 1 um apart along the strap

If the chip's bumps land elsewhere, change the map in the script and run
``make bumps-top``, the top's sign-off and ``make ir-top`` again. The 3%
static drop limit per rail is shared out as 0.5% inside a partition and 2.5%
for the top, because the drops of the two levels add.

Sign-off's IR check loads each partition at the points where its supply pins
cross its centre line, so its figure at the partitions is far above what the
grid gives, and the item stays open in sign-off. ``make ir-top`` stands in
for it: it spreads each partition's power over its pins and feeds the same
pads.

Scan
====

There are nine chains. Chains 0 to 7 are on ``core_clk``: each runs through
the top's own flops and then through ``u_quadrant0``, ``u_quadrant2``,
``u_quadrant3`` and ``u_quadrant1`` in that order. Chain 8 runs through the
ring domain on ``ring_clk``. ``scan_en`` and ``test_mode`` are both 1 in shift
mode. The ASAP7 scan flop has an inverted output only, so each flop of a
chain inverts the bit that it passes on. ``make scan-top`` shifts patterns
through every chain of the routed netlist.
