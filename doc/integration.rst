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

``make views`` writes every view of both levels into ``build/views``, the
top's in ``pecan_tlu/`` and the partition's in ``tlu_quadrant/``. From a
clean checkout it builds both layouts first, which took about three and a
half minutes on four threads, and with a built tree it only writes the
views, in about half a minute (run record *Hand-off views*). Nothing in
``build/`` is committed. ``build/views/MANIFEST`` lists every file with its
size and SHA-256, the commit that the views were written from, any
uncommitted changes in the tree at the time, and whether each layout was
built in the run or taken from ``build/flow``. The last step of ``make
views`` is the port check (see below), and its verdict ends the manifest.

.. list-table:: Views of ``pecan_tlu``, in ``build/views/pecan_tlu/``
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - File
     - Built and timed with
   * - Layout
     - ``pecan_tlu.gds``
     - The flow's merged stream, with the four partitions' layouts and the
       SRAMs' empty views
   * - Abstract
     - ``pecan_tlu.lef``
     - Signal pins on M4 and M5. ``VDD`` and ``VSS`` pins are the supply
       nets' M9 straps, where the chip's bumps connect, made in the session
       that writes the abstract, because the layout database holds no supply
       pins. M1 to M8 and the threshold implant layers are blocked over the
       whole outline, and M9 carries only the supply pins
   * - Timing views
     - ``pecan_tlu_slow.lib``, ``pecan_tlu_typical.lib``,
       ``pecan_tlu_fast.lib``
     - One corner a session: the SS, TT or FF cell libraries, the SRAMs'
       typical views and the partition's view of the same corner, the top's
       extracted parasitics, propagated clocks and the top's constraints in
       ``func`` mode without their input drivers. Source latency is 0
   * - Netlist
     - ``pecan_tlu.v``
     - The routed netlist, with the partitions and SRAMs as cells
   * - Parasitics
     - ``pecan_tlu_slow.spef``, ``pecan_tlu_typical.spef``,
       ``pecan_tlu_fast.spef``
     - The flow's one extraction of the routed top, the partitions as cells
   * - Constraints
     - ``pecan_tlu_func.sdc``, ``pecan_tlu_shift.sdc``
     - ``constraints/pecan_tlu.sdc`` read with the mode set, on the routed
       top at SS and FF with its parasitics, then written out. Each file
       holds the mode's clocks, case analysis on ``scan_en`` and
       ``test_mode``, drivers, loads, derates and budgets

.. list-table:: Views of ``tlu_quadrant``, in ``build/views/tlu_quadrant/``
   :header-rows: 1
   :widths: 16 28 56

   * - View
     - File
     - Built and timed with
   * - Layout
     - ``tlu_quadrant.gds``
     - The flow's stream, with the banks' empty views
   * - Abstract
     - ``tlu_quadrant.lef``
     - The abstract that the top is built on: signal pins on M4 and M5,
       ``VDD`` and ``VSS`` pins on M6 as 1.6 um sites where the top stacks
       onto the partition, and M1 to M6 blocked over the outline
   * - Timing views
     - ``tlu_quadrant_slow.lib``, ``tlu_quadrant_typical.lib``,
       ``tlu_quadrant_fast.lib``
     - The views that the top is built and timed on. One corner a session:
       the SS, TT or FF cell libraries and the banks' typical view, the
       partition's extracted parasitics, propagated clocks and the
       partition's constraints in their layout mode, which leaves
       ``scan_en`` and ``test_mode`` free, without their input drivers
   * - Netlist
     - ``tlu_quadrant.v``
     - The routed netlist, with the banks as cells
   * - Parasitics
     - ``tlu_quadrant_slow.spef``, ``tlu_quadrant_typical.spef``,
       ``tlu_quadrant_fast.spef``
     - The flow's one extraction of the routed partition
   * - Constraints
     - ``tlu_quadrant_func.sdc``, ``tlu_quadrant_shift.sdc``
     - ``constraints/tlu_quadrant.sdc`` read with the mode set, on the routed
       partition at SS and FF with its parasitics, then written out

The platform has one set of extraction rules, so each level has one
extraction, and its three SPEF files are the same file under each corner's
name. The manifest says so on every run, and ``make views`` stops if the
rules file ever holds more than one model, because each corner would then
need its own extraction.

M9 is left unblocked in the top's abstract so that the bumps can reach its
supply pins. Keep the core's signal routing off M8 and M9 over the block, as
*Placement in the core* says.

The constraint files are written from the mode's own session, so each holds
the mode's case analysis: ``scan_en`` and ``test_mode`` are 0 in ``func``
and 1 in ``shift``. The port budgets count from the clock pin of the
register nearest the mean clock arrival at SS and FF, which the files name as
a reference pin, so they apply only to the netlist beside them.

Use the top's timing views in both modes. Their arcs were timed in ``func``
mode, in which ``scan_en`` and ``test_mode`` are held, so those two ports
carry no arcs, and the scan ports keep theirs. The timing views leave out
path exceptions given with ``-to`` or ``-through``, which can only make them
tighter. At the top's ports the exception that this touches is the
``func`` mode's false path to ``scan_out``, so those ports keep their arcs.
The ``area`` of each timing view is its cells' area, not
its outline, which is the ``SIZE`` of the abstract.

The top's timing views see each partition through its own timing view, as
the top's layout and sign-off do, so the paths across a partition pin use
the partition's arcs. Paths inside a partition never appear in the top's
view. In the layouts at 833 ps, setup at SS keeps 4.5 ps in flat timing of
the top with its partitions (run resets_top).

The top reaches its layout through ``make synth-top place-top final-top``
once the partition is built (``make synth-quadrant place-quadrant
final-quadrant``). ``make signoff`` runs both levels and every check, and
``make flat-timing`` times the top with every partition copy flat, in
``build/flow/pecan_tlu/flat/CORNER_MODE/``.

Port check
----------

``flow/common/view_ports.py`` reads the port lists of ``rtl/pecan_tlu.sv``
and ``rtl/tlu_quadrant.sv`` and compares each level's abstract and its three
timing views with them. Every port must be there with its direction and, for
a bus, its bits, and no other signal port may be. An abstract must also hold
``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) on the supply layer (M9
at the top, M6 in the partition), block every routing layer of its level and,
at the top, leave M9 open. A timing view may name the supplies only as
``pg_pin`` groups. Any line that the check cannot parse fails its view. It
prints one ``PASS`` or ``FAIL`` line a view and exits non-zero on any
failure. ``make views-check`` runs it on ``build/views``, and ``make
views-check-bad`` runs it on three edited copies, each of which must fail.

The check does not compare the GDS or the netlists with the abstracts, the
arcs of the timing views with flat timing, or the constraint files with the
committed constraints beyond the case analysis.

Placement in the core
=====================

The outline is a 2:1 rectangle, and the block may be placed at R0 or
mirrored as a whole. The pins stand on the die edge on M4 (west and east) and
M5 (north and south), on the ASAP7 routing tracks (0.048 um). The table gives
them in the order in which they stand: the north and south edges from west to
east, the west and east edges from north to south. A bus runs in the order of
the bits given.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins in order
     - Place and pitch
   * - North
     - ``axi_rdata[0:255]``, ``axi_aresetn``, ``axi_arready``,
       ``axi_arvalid``, ``axi_arid[6:0]``, ``axi_araddr[39:0]``,
       ``core_clk``, ``axi_rready``, ``axi_rvalid``, ``axi_rlast``,
       ``axi_rid[0:6]``, ``axi_rresp[0:1]``, ``axi_rdata[256:511]``
     - Over the spine, x = 159.2 to 238.9 um, clock at x = 200.9 um.
       Controls and clock every other track, read data every third
   * - South, west half
     - ``read0_`` and ``read2_`` in turn, bit by bit: ``data[255:128]``,
       ``older``, ``full[1:0]``, ``data_valid``, ``release_buffer``,
       ``release_valid``, ``req_pair``, ``req_quad[5:0]``, ``req_buffer``,
       ``req_valid``, ``ready``, ``data[127:0]``
     - Under the read pins of ``u_quadrant0`` and ``u_quadrant2``, x =
       43.2 to 121.4 um, six tracks a port, each ``read2_`` pin two tracks
       east of its partition pin
   * - South, east half
     - ``read1_`` and ``read3_`` in turn, bit by bit: ``data[0:127]``,
       ``ready``, ``req_valid``, ``req_buffer``, ``req_quad[0:5]``,
       ``req_pair``, ``release_valid``, ``release_buffer``, ``data_valid``,
       ``full[0:1]``, ``older``, ``data[128:255]``
     - Under the read pins of ``u_quadrant1`` and ``u_quadrant3``, x =
       280.5 to 358.7 um, six tracks a port, each ``read3_`` pin two tracks
       east of its partition pin
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0:31]``, ``ring_out_valid``, ``ring_out_data[0:31]``,
       ``scan_en``, ``test_mode``, ``scan_in[0:8]``, ``scan_out[0:8]``
     - Every fourth track from y = 198.9 um (2.0 um below the north-west
       corner) down to y = 182.0 um
   * - West
     - ``wb_in[0:288]``
     - Every other track from y = 114.3 um down to 86.7 um, centred on the
       channel between the partition rows
   * - East
     - ``wb_out[0:288]``
     - The same tracks as ``wb_in``, bit for bit

``flow/pecan_tlu/pin_order.txt`` holds this order, and the partition's own
is in ``flow/tlu_quadrant/pin_order.txt``. The pin scripts place the pins
from these files, and the floorplan checks (``make ci-floorplan`` and ``make
check-top-floorplan``) fail when a placed pin's edge, layer or place in the
order differs from them.

The block routes M2 to M7. M8 and M9 carry its supply mesh and are closed to
the core's signal routing over the block.

Timing at the boundary
======================

Each port's budget is counted from the mean clock arrival at the registers
behind it. The block is built with ``core_clk`` at 833 ps (1.2 GHz) and is
also signed off at 943 ps (1.06 GHz). It is timed at SS (0.63 V, 100 C) for
setup with 5% OCV and at SS and FF for hold, with 30 ps of setup uncertainty
on ``core_clk``, 150 ps on ``ring_clk`` and 8 ps for hold. The delays
outside the block below are the same in both grades.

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
     - 493 ps at each edge, so 340 ps inside the outline at 833 ps (450 ps
       at 943 ps)
     - Exactly two stations inside the block
   * - ``ring_in_``, ``ring_out_``
     - 2.0 ns input and output
     - On ``ring_clk``
   * - ``scan_``
     - 40% of the period in each mode
     - Shift at 100 MHz on both clocks

Partition budgets
=================

The four copies of ``tlu_quadrant`` (``u_quadrant0`` and ``u_quadrant2`` at
MY, ``u_quadrant1`` and ``u_quadrant3`` at R0) share one abstract, one set of
timing views and one constraint set. Each port group's budget is the time
that the top may spend outside the partition's pins, counted from the mean
clock arrival at the partition's registers, so the insertion delay of the
clock tree is part of no budget. The partition keeps the rest of the
period, less the 30 ps setup uncertainty, which is 833 - 30 - budget at
1.2 GHz. The budgets stand in one table,
``constraints/tlu_quadrant_budgets.txt``. The partition's constraints read
it in every mode and in both grades, and flat timing holds each copy's pins
to the same rows. Because both grades share the table, the 943 ps grade has
110 ps more on every partition path than the figures below.

The top's share is the estimated outside path. It takes a repeated M4 to M7
wire at SS as 1.5 ps/um, a register's clock to output at SS as 60 ps and the
top's share of clock skew as 50 ps, half of the 100 ps allowed at the flops
across both levels. The wire runs from the partition pin to its far end in
the top, as *Pecan-TLU specification* (Partition port budgets) measures it.

.. list-table::
   :header-rows: 1
   :widths: 26 9 13 22 16 14

   * - Ports
     - Direction
     - Budget, minimum (ps)
     - Top's share (ps)
     - Wire in the top
     - Partition keeps at 833 ps (ps)
   * - ``core_rst_n``, ``fill_valid``, ``fill_buffer``, ``fill_block``,
       ``fill_pair``, ``fill_last``, ``fill_count``, ``fill_pointer``,
       ``fill_color``
     - input
     - 400, -10
     - 298: clock to output 60, wire 188, skew 50
     - 125 um to the distributor and reset synchronizer in the spine
     - 403
   * - ``fill_ready``
     - output
     - 660, 0
     - 623: wire 188, the distributor's issue logic about 350, skew 50,
       setup 35
     - 125 um
     - 143
   * - ``read_req_valid``, ``read_req_buffer``, ``read_req_quad``,
       ``read_req_pair``, ``read_release_valid``, ``read_release_buffer``
     - input
     - 450, -10
     - 256: clock to output 60, wire 146, skew 50
     - 97 um to the read stations in the south strip, on M7 over the
       lower partition
     - 353
   * - ``read_ready``, ``read_data_valid``, ``read_data``, ``read_full``,
       ``read_older``
     - output
     - 450, 0
     - 231: wire 146, skew 50, station setup 35
     - 97 um
     - 353
   * - ``scan_in``
     - input
     - 400, -25; 4,500 in ``shift``
     - A chain link to the neighbouring partition or the top
     - Up to a partition width
     - 403; 5,470 in ``shift``
   * - ``scan_out``
     - output
     - 400, 0; 4,500 in ``shift``
     - A chain link, as ``scan_in``
     - Up to a partition width
     - 403; 5,470 in ``shift``

The budget of ``fill_ready`` is 660 ps. It was 750 ps up to release 1.3,
but at 833 ps that leaves the partition 53 ps, less than its own path from
the ``fill_ready`` register through an inverter and the port buffer takes,
because that register is clocked after the partition's mean. At 660 ps the
partition keeps 143 ps, and the top's estimated 623 ps still fits.
*Pecan-TLU specification* (Partition port budgets) gives the misses that
were measured.

The minimum input delay of the fill and read inputs comes from the clock
plan of the top. The top's flow brings the partitions' registers to the
mean of its own (delay buffers on the four clock pins), and the registers
that drive these pins stay within the top's share of skew. With the tree
built that way, the earliest arrivals in release 1.1's flat timing at FF
were 11.8 ps before a copy's mean (read requests) and 7.9 ps (fill data).
The plan is therefore -10 ps, and the top's layout holds every fill and read
pin of every copy to it: its repairs before routing give each pin a minimum
delay that raises the pin's own hold check to the budget, and flat timing
judges each pin against the same row. Release 1.1 had -25 ps,
which let the top's registers lead by the whole 50 ps of its skew share, and
the partition padded nearly every input register for it (1,756 of its 4,416
hold cells). The chain links keep -25 ps, because a link comes from any
register of the top or of the neighbouring partition. The 8 ps hold
uncertainty is added by the constraints. The scan ports get 4.5 ns in ``shift``, since the
top allows 40% of the 10 ns period (4.0 ns) outside its own scan pins. In the
functional mode ``scan_en`` holds every chain, so flat timing judges the
scan ports in ``shift`` only. ``scan_en`` and ``test_mode`` are held at
their mode's value and have no budget.

The margins below come from flat timing (``make flat-timing``) at 833 ps on
the layouts of run resets_top, by port group and copy, and ``make
port-margins-top`` writes the table from its reports. Each is the least
margin of any pin of the group in that copy over SS and FF in both modes.
An input's margin is the smaller of the budget less its outside time and its
earliest arrival less the minimum delay. An output's margin is the budget
less its outside time.

.. list-table:: Least margin of each port group by copy at 833 ps, SS and FF, both modes (ps), run resets_top
   :header-rows: 1

   * - Group
     - Budget (ps)
     - ``u_quadrant0``
     - ``u_quadrant1``
     - ``u_quadrant2``
     - ``u_quadrant3``
   * - ``core_rst_n`` (input)
     - 400
     - 101.7
     - 91.0
     - 79.5
     - 82.7
   * - ``fill_valid`` (input)
     - 400
     - 41.6
     - 23.1
     - 31.6
     - 39.9
   * - ``fill_buffer`` (input)
     - 400
     - 56.4
     - 41.5
     - 34.8
     - 31.0
   * - ``fill_block`` (input)
     - 400
     - 32.4
     - 21.6
     - 35.7
     - 34.7
   * - ``fill_pair`` (input)
     - 400
     - 33.5
     - 25.2
     - 34.8
     - 36.8
   * - ``fill_last`` (input)
     - 400
     - 61.4
     - 43.4
     - 51.1
     - 45.1
   * - ``fill_count`` (input)
     - 400
     - 31.3
     - 34.3
     - 29.4
     - 35.3
   * - ``fill_pointer`` (input)
     - 400
     - 29.5
     - 25.4
     - 27.8
     - 34.1
   * - ``fill_color`` (input)
     - 400
     - 23.5
     - 23.3
     - 24.6
     - 25.9
   * - ``fill_ready`` (output)
     - 660
     - 95.5
     - 83.2
     - 100.9
     - 90.8
   * - ``read_req_valid`` (input)
     - 450
     - 41.3
     - 46.3
     - 36.4
     - 29.1
   * - ``read_req_buffer`` (input)
     - 450
     - 13.9
     - 23.8
     - 35.0
     - 31.1
   * - ``read_req_quad`` (input)
     - 450
     - 15.8
     - 22.8
     - 26.0
     - 31.2
   * - ``read_req_pair`` (input)
     - 450
     - 32.3
     - 24.5
     - 28.1
     - 39.0
   * - ``read_release_valid`` (input)
     - 450
     - 45.0
     - 23.2
     - 27.5
     - 38.0
   * - ``read_release_buffer`` (input)
     - 450
     - 28.9
     - 39.8
     - 31.5
     - 37.9
   * - ``read_data_valid`` (output)
     - 450
     - 129.4
     - 52.1
     - 212.2
     - 196.8
   * - ``read_data`` (output)
     - 450
     - 202.5
     - 180.0
     - 303.7
     - 295.2
   * - ``read_full`` (output)
     - 450
     - 157.5
     - 178.1
     - 230.3
     - 250.6
   * - ``read_older`` (output)
     - 450
     - 207.3
     - 203.0
     - 261.6
     - 280.4
   * - ``scan_in`` (input)
     - 4500
     - 52.2
     - 77.1
     - 83.9
     - 76.9
   * - ``scan_out`` (output)
     - 4500
     - 4042.7
     - 250.3
     - 4093.1
     - 4071.4

``read_ready`` has no timed path in any copy, because the top leaves the
partitions' ready unused, and ``core_rst_n`` has none in ``shift``, where the
test bypass of the top's reset synchronizer drives it from the port.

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
followpin rails on M1 and M2, 0.216 um straps on M5 in the spine and the
channel, and a mesh of 1.6 um straps over the whole block: on M8 one of each
rail every 10.8 um, on M9 one of each rail every 5.4 um, the rails 2.7 um
apart. In the west end of the channel, where ``wb_in`` enters, only every
second M5 strap of each rail is joined down to the rails, to leave M2 and M4
tracks for the bus. The whole grid is built before placement. Each
partition's supply pins are 1.6 um sites on its M6 straps, every 5.4 um under
the M9 straps of their rail, and each site is joined to its strap by one via
stack. The partition's own IR drop is computed fed at the same sites.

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
``make bumps-top`` and the top's sign-off again. The 3%
static drop limit per rail is shared out as 0.5% inside a partition and 2.5%
for the top, because the drops of the two levels add.

Sign-off's IR check loads each partition at the centres of its supply pins,
which are the stack sites, so its figure at the top describes the grid as
it feeds the partitions.

Scan
====

There are nine chains. Chains 0 to 7 are on ``core_clk``: each runs through
the top's own flops and then through ``u_quadrant0``, ``u_quadrant2``,
``u_quadrant3`` and ``u_quadrant1`` in that order. Chain 8 runs through the
ring domain on ``ring_clk``. ``scan_en`` and ``test_mode`` are both 1 in shift
mode. The ASAP7 scan flop has an inverted output only, so each flop of a
chain inverts the bit that it passes on. ``make scan-top`` shifts patterns
through every chain of the routed netlist.

In a simulation of the routed netlists in the functional mode, ``scan_out``
bits 1 to 7 stay unknown after the reset until the last flops of their
chains, data registers without a reset, first load (*Four-state output
check*, section Routed netlists). Leave ``scan_out`` unread outside shift
mode.

Compact derivative
==================

The compact derivative is a second product: the same RTL in a 4:3 slot of
325.296 x 246.24 um at 1.06 GHz, with the top's logic in a band along the
north edge and the four partitions in two rows under it (*Pecan-TLU
specification*, Compact derivative). Its hand-off views have the same names
and kinds as release 1.4's and are written by ``make views-compact`` into ``build/views_compact``, by the steps of ``make
views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Compact derivative
   * - Outline
     - 325.296 x 246.24 um, aspect 1.3211, 80,101 um2
   * - Partition placements
     - ``u_quadrant0`` MY at (6.024, 101.52), ``u_quadrant1`` R0 at
       (168.000, 101.52), ``u_quadrant2`` MY at (6.024, 6.48),
       ``u_quadrant3`` R0 at (168.000, 6.48) um
   * - Partition pins
     - ``fill_``, ``core_clk``, ``core_rst_n``, ``scan_`` and ``test_mode``
       on the north edge, ``read_`` on the south edge, all on M5
   * - Top pins
     - ``axi_`` and ``core_clk`` north, ring, reset, scan, test and
       ``wb_in`` west at the band's height, ``wb_out`` east, read ports
       south
   * - M9 straps
     - ``VSS`` centres at 3.312 um and ``VDD`` at 6.012 um plus multiples
       of 5.4 um

The compact partition's constraints read their own budget table,
``constraints/tlu_quadrant_compact_budgets.txt``, when ``BUDGET_TABLE``
names it, as the compact configurations and layouts do. It equals release
1.4's table but for ``fill_ready``, 680 ps instead of 660 ps. The lower
pair's ``fill_`` wires reach about 150 um from the distributor's registers in
the band to the farthest north pin, against about 125 um in release 1.4, so
the top's share of ``fill_ready`` comes to 225 ps of wire, about 350 ps of
the distributor's issue logic, 50 ps of skew and 35 ps of setup, 660 ps in
all. At 680 ps the partition keeps 233 ps at 943 ps, where its own path took
202.3 ps in its first placement. The inputs keep 400 ps,
against an estimated 335 ps for the far pair.
