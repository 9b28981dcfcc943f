========================
Pecan-TLU specification
========================

Pecan-TLU is the 4x MSAA compressed-color tile loader of a shader core. It
reads a tile of 32x32 pixels at four samples from the L2, expands it to
samples, and holds it in four quadrant buffers that the shader core reads
through four quad read ports. Each of the GPU's ten shader cores carries one
loader.

The design is built in ASAP7 at 1.06 GHz (943 ps). The top level,
``pecan_tlu``, holds the AXI read master, the metadata and reorder buffers,
the scheduler and the distributor, and places one hardened partition,
``tlu_quadrant``, four times. Each partition owns one quadrant of the tile
(16x16 pixels) and its read port. Software controls the loader over a
32-bit register ring on its own 200 MHz clock.

The ports, the register map and the outcomes that you can observe at them
are given in *Pecan-TLU interface*. This document gives the design behind
them, the floorplan and clocking, and the derivation of the sizes and
budgets.


Data flow
=========

A tile moves from the north edge of the die to the south edge. The AXI read
master fetches the tile's metadata into the metadata buffer. While each
metadata beat is written, the fetch scheduler decodes how many fragment planes
each 4x4-pixel block needs, allocates one reorder-buffer slot for each plane
and issues a single-beat read for it. Color beats return in any order and are
written into the reorder buffer at the slot that their ID names.

The distributor sends each quadrant two pixels per cycle with all four
fragment colors, the four sample pointers and the fragment count of each
pixel. The partition expands the pointers into four sample colors, queues
them per bank and writes them into one of its two tile buffers. The shader
core reads the finished tile through the quad read port and then releases
the buffer.

Software programs a walk (a base address for metadata, a base address for
color and a tile count) over the ring and starts it. The loader then fetches
tiles 0 to TILE_COUNT-1 of the walk in order. Each quadrant fills its two
buffers strictly in turn, from a toggle that only a core reset clears, so a
new walk continues the alternation of the one before it.


Surface format
==============

The surface format is the project's own. It is laid out so that requests in
address order feed the four quadrants in turn.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Layout
   * - Quad record
     - 40 bits. Pixel p of the quad (p = 2y[0] + x[0]) lies in bits 10p+9
       to 10p, with the fragment count less one in bits 10p+1 to 10p and
       sample pointer s in bits 10p+2s+3 to 10p+2s+2.
   * - Block
     - 4x4 pixels, four quads in raster order, pixels in raster order within
       a quad.
   * - Block order
     - Block k of a tile (0 to 63) is block k/4 of quadrant k mod 4, and the
       blocks of a quadrant are numbered in raster order (4 by 4).
   * - Metadata
     - 22 lines of 64 bytes per tile. Line i holds the twelve quad records
       of blocks 3i to 3i+2. Records 0 to 5 lie in bits 239 to 0 and records
       6 to 11 in bits 495 to 256, 40 bits each from the low end. Bits 255
       to 240 and 511 to 496 are zero. Records 4 to 11 of line 21 belong to
       no block and are ignored.
   * - Color plane k
     - 64 lines of 64 bytes per tile. Line b holds the 16 pixels of block b,
       32 bits each, pixel 4q+p in bits 32(4q+p)+31 to 32(4q+p) for pixel p
       of quad q.
   * - Addresses
     - Metadata line i of tile t at META_BASE + 2048t + 64i. Plane k of
       block b of tile t at COLOR_BASE + 16384t + 4096k + 64b.

A pixel has one to four fragments. Plane k of a block is fetched when some
pixel of the block has more than k fragments, so plane 0 is always fetched.
A sample pointer that names a fragment that the pixel does not have selects
fragment 0 and sets a sticky error bit.


Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Ring node
     - Receives, forwards and answers ring words, and holds the register
       file, all in the ring domain.
   * - Configuration crossing
     - Holds the pending set of a start command and passes it to the core
       domain under a request and acknowledge handshake. Returns status the
       same way.
   * - Tile control
     - Walks the tiles from the core domain's own copy of the configuration,
       and keeps the walk's status and the per-quadrant buffer toggle.
   * - AXI read master
     - Arbitrates metadata and color requests onto AR, steers R beats by ID
       and keeps the table of IDs in flight.
   * - Metadata buffer
     - Two fakeram7_64x256. A 512-bit beat writes its low half to macro 0
       and its high half to macro 1 at one address, so a tile uses 22
       addresses of each. Tiles alternate between half 0 (addresses 0 to 31)
       and half 1 (32 to 63), and line i of half h lies at 32h + i. Writes
       always win the port, because R is never stalled.
   * - Fetch scheduler
     - Takes each block's plane count from a small table that is filled as
       metadata beats are written, so it never reads the metadata macros.
       Allocates slots from a 64-entry free list and issues the planes of one
       block after another, at most one metadata request in every four
       issues while color requests wait.
   * - Reorder buffer
     - Eight fakeregfile_64x64 slices of 64 bits, one beat per address, so
       slot n is address n of all eight slices. The 64-bit part c of a plane-k
       beat (pixel pair c) is written to slice (c + k) mod 8, so the colors
       of one pixel pair from different planes lie in different slices.
   * - Distributor
     - Reads each slice at its own address, assembles two pixels for each
       quadrant per cycle and frees a block's slots once the block is sent.
       It reads the pointers from the metadata buffer and holds the records
       of the current and the next group of four blocks, so a burst of
       metadata writes does not starve it. A tile's half of the metadata
       buffer is held until its last block is sent. Its outputs to the
       partitions are registers.
   * - Read stations
     - One register stage each way for each read port, by the south edge.
       The output stage masks the full flag of a buffer that is being
       released, as *Pecan-TLU interface* describes.
   * - Write-back stations
     - The two 289-bit pipeline stations of the west-to-east bus. They have
       no reset, and the bus keeps its beats through a core reset.
   * - Wrappers
     - SRAMs, clock gates, reset synchronizers and the ring-to-core
       synchronizers.

With at most two planes, quadrant q reads pixel pair (t + 2q) mod 8 of its
block in cycle t, which uses slices (t + 2q) and (t + 2q + 1) mod 8. The four
quadrants then use all eight slices and do not collide. A block with three or
four planes takes extra cycles.

The metadata IDs name the buffer half (line i of half h uses ID 64 + 32h + i),
so ID - 64 is the metadata-buffer address of the beat. Color IDs 0 to 63 are
the reorder-buffer slots.


Partition units
===============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Fill input
     - Register and skid stage on the ``fill_`` port. Its ready output comes
       from a register.
   * - Pointer expansion
     - Sample s of a pixel takes the color of the fragment that pointer s
       names. A pointer at or above the pixel's count selects fragment 0
       (the distributor sets the error bit).
   * - Write queues
     - Eight queues, one per bank, each of WRITE_QUEUE_DEPTH pixels. An entry
       holds four samples, the quad index and the buffer.
   * - Tile buffers
     - Eight fakeram7_128x64 banks, two buffers of four. Pixel (x, y) of the
       quadrant goes to bank {y[0], x[0]} of its buffer (bank 4b + 2y[0] +
       x[0] for buffer b), word {quad index, sample pair} with quad index
       {y[3:1], x[3:1]}. Bits 31 to 0 of a word hold sample 2p and bits 63
       to 32 sample 2p+1.
   * - Buffer state
     - Each buffer is empty, loading or full. It becomes loading when its
       first pair is accepted and full when every word of the tile has been
       written. A release by the shader empties it.
   * - Read port
     - A request reads one word of the four banks of one buffer and returns
       samples 2p and 2p+1 of the quad's four pixels, 256 bits. The port
       shows the two full flags and which full buffer holds the older tile.

Reads and writes meet at a bank only when the shader reads a buffer that is
loading. The write then wins and the read returns undefined data with the
usual latency, so a wrong read cannot stall a load.

A pair for a full buffer waits at the fill input, with ``fill_ready`` low,
until the shader releases that buffer.

WRITE_QUEUE_DEPTH is planned at 4 and accepted from 4 to 6. Each depth in
that range holds the tile rate. The chosen value is given under Measured
figures.


Pipeline and cycle budgets
==========================

Read path
---------

A read takes five cycles from the request at the pins to the data at the
pins. Each stage is one register:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Where
   * - 1
     - Input station
     - Top, south strip
   * - 2
     - Request register
     - Partition, at its read pins
   * - 3
     - Bank (address and enable registered in the macro)
     - Partition
   * - 4
     - Output register
     - Partition
   * - 5
     - Output station
     - Top, south strip

The shader pipeline fixes the bound of five cycles, so no stage can be added
on this path. The bank's clock-to-output time (240 ps with derate) and the
buffer select come between edges 3 and 4.

Tile rate
---------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Quantity
     - Budget
     - Basis
   * - Tile period
     - 160 cycles
     - Sustained, at most two fragments per pixel
   * - R channel
     - 150 of 160 cycles (94%)
     - 22 metadata beats and up to 128 color beats per tile. This binds the
       tile rate.
   * - Distribution
     - 128 cycles per tile
     - 1,024 pixels at eight pixels per cycle. The reorder buffer delivers
       16 colors per cycle, and 2,048 are needed with two planes.
   * - Partition writes
     - 128 cycles per tile
     - 512 words per quadrant over four banks of the buffer
   * - Metadata-buffer port
     - 22 write cycles and about 32 read cycles per tile
     - The spacing of metadata requests keeps write bursts short
   * - Slot life
     - about 80 cycles
     - 64 slots at 0.8 color beats per cycle
   * - L2 round trip
     - under about 56 cycles
     - Slot life less about 24 cycles outside the L2
   * - Write-back bus
     - 2 cycles
     - Two stations, no back pressure

A slot is held from its request until its block is sent. Of the 80 cycles of
slot life, about 24 are spent outside the L2 (the request and return
registers, the wait for the block's other plane and for its turn at the
quadrant, and the eight cycles in which the block is sent). The L2 round trip
must therefore stay under about 56 cycles at full rate. The sustained
workload's L2 model returns reads after 32 to 48 cycles, reordered across
IDs, one beat per cycle, so it leaves at least eight cycles of margin.

The scheduler issues the planes of a block together and the blocks in order,
because a block whose planes were requested far apart would hold its first
slot for longer than the free list allows.


Clocks, resets and modes
========================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Setup uncertainty
   * - ``core_clk``
     - North edge, over the spine
     - 943 ps
     - 10 ns
     - 30 ps
   * - ``ring_clk``
     - West corner
     - 5.0 ns
     - 10 ns
     - 150 ps

Hold uncertainty is 8 ps on both clocks. The constraints name each clock
after its port in every mode. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz in both domains

Resets
------

The design has three reset inputs. ``core_rst_n`` and ``ring_rst_n`` each go
through a two-stage synchronizer in their own domain for both assertion and
release, so the internal reset changes only on clock edges and is timed to
every flop like data, the partitions' flops included. ``axi_aresetn`` is
synchronous to ``core_clk`` and is registered once. Every other flop has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. In
``shift`` mode (``test_mode`` = 1) the synchronizers are bypassed and the
internal reset follows the pin.

Because the first synchronizer stage can resolve a cycle late, the logic
behind a port leaves reset two or three cycles after the pin rises. Ready
outputs rise one cycle after that. The exact cycles and the rules for each
port are in *Pecan-TLU interface*, section Resets.

The L2 serves ten shader cores and is not reset with this loader, so reads in
flight still return after a core or ring reset. Only ``axi_aresetn``, which
is asserted with the L2's own reset, clears the state that tracks them.

.. list-table:: State cleared by each reset
   :header-rows: 1
   :widths: 40 20 20 20

   * - State
     - ``core_rst_n``
     - ``ring_rst_n``
     - ``axi_aresetn``
   * - Tile walk, configuration copy, tiles completed, core STATUS bits
     - cleared
     - kept
     - kept
   * - Scheduler, free list, reorder-buffer and distributor state
     - cleared
     - kept
     - kept
   * - Buffer toggles, partition buffer states, write queues, read pipeline
     - cleared
     - kept
     - kept
   * - Ownership of the IDs in flight
     - cleared
     - kept
     - cleared
   * - IDs in flight and the AR output register
     - kept
     - kept
     - cleared
   * - Ring registers, pending start, ring STATUS bit
     - kept
     - cleared
     - kept
   * - Write-back stations
     - kept (no reset)
     - kept
     - kept

A core reset alone leaves the loader idle until the next start. A request
that waits on AR when the reset begins stays valid until the L2 accepts it,
because AXI forbids withdrawing it. After the reset, each beat whose ID is in
flight but no longer owned is discarded, and no ID is issued again until its
old beat has returned. A start that was pending when the core reset began is
loaded once the reset ends.

A ring reset alone clears the ring registers and withdraws a pending start,
but leaves the core's copy alone. The core sees the ring reset through a
synchronizer, requests no new tile and ends the walk once the tiles already
started have been sent, even if the ring reset is over by then. A tile is
started once its first metadata request has been issued.

Overlapping core and ring resets do no more than the two alone, and neither
clears the IDs in flight.

Configuration copy
------------------

The core domain does not read the ring registers directly. A start command
(CONTROL bit 0) copies META_BASE, COLOR_BASE and TILE_COUNT into a pending
set of held data and raises a request level toward the core through a
two-flop synchronizer. Later ring writes leave the pending set alone and are
not blocked. The core loads its own copy from the pending set only between
walks, and returns an acknowledge through a two-flop synchronizer, after
which the ring side drops the request. A start while one is pending is
dropped and sets a sticky STATUS bit.

The held data of the pending set is not cleared by a ring reset. The reset
withdraws the request only, because the core may be sampling the held data at
that moment. A start pending at a ring reset is thus either taken whole or
not at all.

Status (busy, sticky error bits and the tile count) returns to the ring domain
as held data under its own request and acknowledge handshake, refreshed
continuously.

Scan and clock gating
---------------------

Scan is full. There are eight core-domain chains, each through the top's
flops and then the four partitions in turn, and one ring-domain chain. A
lockup latch is placed where a chain changes clock, and no chain ends on a
synchronizer's first stage. Clock gates are the ASAP7 integrated clock gate
behind a wrapper, with the test enable driven by ``scan_en``, on the write
queues, the stations and the output registers. The write-back stations load
their payload only with a valid beat.


Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Power (mW each)
     - Where
   * - fakeram7_128x64
     - 32
     - 16.72 x 21.60
     - 3
     - Eight in each partition
   * - fakeram7_64x256
     - 2
     - 33.25 x 46.80
     - 6
     - Metadata buffer
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.00
     - 2
     - Reorder buffer

All 42 macros have typical views only (0.7 V, 25 C). Their timing is derated by
10% at the slow corner, so the read data arrives 240 ps after the clock
(218 ps in the view) and an input needs about 55 ps of setup. Every figure
that rests on these views, including all SRAM paths and the static IR drop,
is an estimate. SRAM inputs and outputs are registered, and read data passes
through at most a few gates before a register. The kit has no usable
behavioral model for them, so the project's own models are written from the
Liberty views. A write returns the old word, and a register-file read of the
word being written returns the old word.


Floorplan
=========

::

                 north: axi_ pins over the spine
   +------------------------------------------------------------+
   | ring pins              north strip                         |
   |   +------------------+ +----------+ +------------------+   |
   |   | u_quadrant0  MY  | | AXI      | | u_quadrant1  R0  |   |
   |   |       fill pins >| | metadata | |< fill pins       |   |
   |   +---- read pins ---+ | scheduler| +---- read pins ---+   |
   | W      channel, wb bus   ROB | band |   channel, wb bus  E |
   |   +------------------+ | distrib. | +------------------+   |
   |   | u_quadrant2  MY  | | ROB      | | u_quadrant3  R0  |   |
   |   +---- read pins ---+ +----------+ +---- read pins ---+   |
   |                 south strip, read stations                 |
   +------------------------------------------------------------+
        south: read0_ and read2_ west, read1_ and read3_ east

The top logic lies in a vertical spine in the middle of the die, with two
quadrants on each side. Quadrant q holds tile quadrant q (0 north-west, 1
north-east, 2 south-west, 3 south-east) and is served by ``u_quadrant<q>``
and the port ``read<q>_``. The east quadrants are placed at R0 and the west
quadrants mirrored (MY), so every partition's ``fill_`` pins face the spine.
MY keeps the partition's rows and its north and south edges, so the rails
keep their order and the read pins stay on the south edge.

The metadata macros and the scheduler sit at the north end of the spine by
the AXI pins, where the dependent fetch loop (metadata write, count decode,
plane request) wants them. The distributor sits at the middle of the die, at
the same distance from all four partitions. The reorder buffer lies in two
groups of four slices just above and just below a band across the spine at
the height of the channel. The band is kept free of macros, because the
write-back bus must cross the spine there on M4 and M6.

The write-back bus enters on the west edge at the channel and crosses the die
in the channel between the partition rows. Its first station is by the west
edge and its second by the east edge. The read pins are on each partition's
south edge. The upper quadrants' read wires cross the lower partitions on
M7, which the partitions leave free, to the stations in the south strip.
Inside a partition the banks are placed toward the south edge by the read
pins, and the write queues between them and the fill pins.

.. list-table:: Pin sides
   :header-rows: 1

   * - Pins
     - Side
   * - ``axi_``, ``core_clk``, ``core_rst_n``, ``axi_aresetn``
     - North, over the spine
   * - ``read0_``, ``read2_``
     - South, west half
   * - ``read1_``, ``read3_``
     - South, east half
   * - ``wb_in``
     - West, at the channel
   * - ``wb_out``
     - East, at the channel
   * - ``ring_in_``, ``ring_out_``, ``ring_clk``, ``ring_rst_n``
     - West, at the north-west corner
   * - ``scan_``, ``test_mode``
     - West
   * - Partition ``fill_`` and ``core_clk``
     - Spine-facing edge, clock pin at its middle
   * - Partition ``read_``
     - South edge
   * - Partition ``core_rst_n``, ``scan_``, ``test_mode``
     - Spine-facing edge

Partitions route M2 to M6, with M1 left to the cells' pins and rails, and
have their supply pins on M6. The top routes to M7, and M8 and M9 carry its
power grid. The top is fed where the chip's bumps land, and each bump is
modelled as its pad footprint on the M9 straps, not along their whole length.


Clocking
========

``core_clk`` enters on the north edge over the spine. The top's tree runs
down the spine to the middle of the die and branches from there to the four
partition clock pins. Each pin lies at the middle of its partition's
spine-facing edge, so the four pins are symmetric about the centre of the die
and the branches to them are of equal length. The top balances its flops
to the partitions' insertion delay, so skew at flops stays within 100 ps
across both levels.

``ring_clk`` enters at the west corner and drives the ring node, the register
file and the ring side of the crossings, which sit in the north strip by that
corner.

Only held data, the request and acknowledge bits and the ring-reset level
cross between the domains, each request, acknowledge and level through a
two-flop synchronizer. The crossing paths are constrained by a maximum delay
of one ``core_clk`` period and carry no hold check, because the receiving
side reads the held data no earlier than two cycles of its clock after
the synchronized request changes.


Sizes and margins
=================

The figures in this section are estimates for planning. The wire and cell
delays are computed from the SS Liberty tables of the kit's LVT cells and the
platform's layer resistance and capacitance, not from a run. They are to be
replaced by measured figures at RTL freeze.

Die
---

A partition holds eight banks of 361 um2 each (2,890 um2) and about 21,000
cells. At an assumed mean of 0.18 um2 per placed cell, which holds if about a
third of the cells are scan flops (0.36 um2) and the rest average 0.09 um2,
the cells take 3,780 um2. At 54% utilization the partition needs 6,670 /
0.54, about 12,400 um2.

The top's 16,000 cells take about 2,900 um2, of which about 600 um2 are
the stations in the strips and the channel. The spine then holds about
2,300 um2 of cells and 4,985 um2 of macros (two 64x256 and eight register
files), which at 54% need 13,500 um2. Over the 183 um of height between the
strips that is a spine about 74 um wide. It is widened to 90 um so that the
two metadata macros (66.5 um side by side) keep their halos, the AXI pins fit
over it and the fill fanout and the macro-free band have room. The spine's
utilization is then about 44%.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Partition
     - 145
     - 85.5
   * - Spine
     - 90
     - 183
   * - Channel between partition rows
     - 290 (both sides)
     - 12
   * - West and east strips
     - 10
     - 200
   * - North and south strips
     - 400
     - 8.5
   * - Die
     - 2 x 145 + 90 + 2 x 10 = 400
     - 2 x 85.5 + 12 + 2 x 8.5 = 200

The die is then 400 x 200 um (0.080 mm2), the 2:1 rectangle that the
requirements ask for. The partitions take 62% of it.

Routing and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Crossing
     - Need
     - Capacity
   * - Write-back bus in the channel
     - 289 wires
     - 250 tracks on M4 and 187 on M6 in 12 um
   * - Write-back bus over the spine
     - 289 wires
     - The same, because the band is free of macros. Over a register file,
       which blocks M1 to M4, only the 187 tracks of M6 would remain.
   * - Pins on a partition's spine-facing edge
     - 307 (``fill_``, clock, reset and scan)
     - About 17 um of edge with a pin on every other M4 and M6 track
   * - ``read_`` pins of a partition
     - 272 pins on its south edge
     - About 26 um of edge on every other M5 track
   * - Upper read wires over a lower partition
     - 272 wires
     - About 17 um of M7
   * - ``axi_`` pins
     - 573 pins on the north edge
     - About 32 um over the 90 um spine on M5 and M7

IR drop
-------

The SRAMs alone draw 124 mW (32 x 3, 2 x 6 and 8 x 2 mW), about 1.55 W/mm2
over the die. The top's grid carries all of it from the bumps to the
partitions' M6 pins, while a partition's grid spans less than 150 um. The
3% static limit per rail is therefore shared out as 0.5% inside a partition
and 2.5% for the top.

Top boundary
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the outline
     - Left inside, less uncertainty
   * - ``axi_``
     - 500 ps input and output
     - 413 ps
   * - ``read0_`` to ``read3_``
     - 350 ps input and output
     - 563 ps
   * - ``wb_in``, ``wb_out``
     - 493 ps
     - 420 ps of the 450 ps inside the outline
   * - ``ring_in_``, ``ring_out_``
     - 2.0 ns input and output
     - 2.85 ns

Partition port budgets
----------------------

The partition's port budgets follow from the 943 ps period, the 30 ps setup
uncertainty and what the top spends on each boundary path. The planning
figures at SS, with the 5% derate, are:

* about 70 ps from clock to output of a flop and 15 ps of setup,
* about 75 ps per 100 um of buffered wire on M4 to M7.

Delays are measured from the clock edge at the flops on both sides, which the
balanced tree makes the same edge. The input and output delays below are
maxima. The minimum input and output delays are zero, because the top's
share of a path cannot be negative, and the 8 ps hold uncertainty is added by
the constraints.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 8 8 8 8

   * - Group
     - Other end in the top
     - Top's share (estimate)
     - Budget
     - Budget (ps)
     - Left to the partition (ps)
     - Top's margin (ps)
   * - ``fill_valid``, ``fill_buffer``, ``fill_block``, ``fill_pair``,
       ``fill_last``, ``fill_count``, ``fill_pointer``, ``fill_color``
       (input)
     - Distributor output register at the middle of the spine, up to 115 um
     - 70 clock to output, 86 wire, 156 in all
     - 0.30 T
     - 283
     - 630
     - 127
   * - ``fill_ready`` (output)
     - Distributor handshake and slice-read logic, up to 115 um
     - 86 wire, about 300 logic, 15 setup, about 400 in all
     - 0.60 T
     - 566
     - 347
     - 166
   * - ``read_req_valid``, ``read_req_buffer``, ``read_req_quad``,
       ``read_req_pair``, ``read_release_valid``, ``read_release_buffer``
       (input)
     - South input station, up to 105 um for an upper quadrant
     - 70 clock to output, 79 wire, 149 in all
     - 0.30 T
     - 283
     - 630
     - 134
   * - ``read_ready``, ``read_data_valid``, ``read_data``, ``read_full``,
       ``read_older`` (output)
     - South output station, up to 105 um for an upper quadrant
     - 79 wire, 30 flag mask, 15 setup, 124 in all
     - 0.30 T
     - 283
     - 630
     - 159
   * - ``core_rst_n`` (input)
     - The top's reset synchronizer and its tree to four partitions
     - 70 clock to output, about 150 tree, 220 in all
     - 0.35 T
     - 330
     - 583
     - 110
   * - ``scan_in`` (input), ``scan_out`` (output), ``shift`` only
     - Previous or next chain segment, up to 200 um (quadrant 1 to 2)
     - 70 clock to output, 150 wire, 220 in all
     - 0.30 of 10 ns
     - 3,000
     - 6,970
     - 2,780
   * - ``scan_en``, ``test_mode``
     - Constant in each mode
     - none
     - none
     - none
     - none
     - none

T is the 943 ps period. What is left to the partition is the period less the
uncertainty and the budget. The ``fill_`` inputs and the read requests land
on the partition's first register, so they need far less than 630 ps, and
their margin lies inside the partition.

One constraint set holds in every orientation. Each group's budget is taken
from its worst placement (an upper quadrant for the read groups, and the
mid-edge pin position for ``fill_``). MY mirrors the partition about its
vertical axis only, so each pin keeps its edge and its distance from the
spine and from the south edge. The order of the read pins along the south
edge is reversed in the west quadrants, and the top's south pins of
``read0_`` and ``read2_`` follow that order.


Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV
   * - Hold
     - SS and FF
   * - Uncertainty
     - Setup 30 ps on ``core_clk`` and 150 ps on ``ring_clk``, hold 8 ps
   * - SLVT share
     - At most 32% of cells
   * - Partition utilization
     - 54% at RTL freeze
   * - Channels between partitions
     - At most 12 um
   * - Skew at flops
     - At most 100 ps across both levels
   * - Static IR drop
     - 0.5% in a partition and 2.5% in the top, 3% per rail in all
   * - Tile rate
     - At most 160 cycles per tile in the sustained workload

The testbench prints ``FIGURE tile_cycles N`` in its workload run, where N is
the mean number of cycles per tile over the sustained run.


Measured figures
================

The following places are filled from runs. None of them has been measured
yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Synthesized
     - Placed
   * - ``tlu_quadrant`` cells
     - about 21,000
     - not yet measured
     - not yet measured
   * - ``pecan_tlu`` own cells
     - about 16,000
     - not yet measured
     - not yet measured
   * - WRITE_QUEUE_DEPTH
     - 4 (4 to 6 accepted)
     - not yet chosen
     - not yet chosen
   * - Partition area at 54% (um2)
     - about 12,400
     - not yet measured
     - not yet measured
   * - Tile rate (cycles per tile)
     - 160 or less
     - not yet measured
     - not yet measured

The cell count that is compared with 21,000 is the placed one, taps and fill
aside. WRITE_QUEUE_DEPTH is set within 4 to 6, once cells are counted, to
bring the partition nearest 21,000 cells, and the counts at each depth tried
are kept with the runs. The outline is fixed at RTL freeze from the measured
partition area at 54% and the top's share, and it never grows.

The protocol models of the AXI ID and slot rules have not been run yet. Their
findings, the decisions they called for and what they leave out are added
here once they have.
