========================
Pecan-TLU specification
========================

Pecan-TLU is the 4x MSAA compressed-color tile loader of a shader core. It
reads a tile of 32x32 pixels at four samples from the L2, expands it to
samples, and holds it in four quadrant buffers that the shader core reads
through four quad read ports. Each of the GPU's ten shader cores carries one
loader.

The design is built in ASAP7 at 1.2 GHz (833 ps) and is also signed off at
1.06 GHz (943 ps), so one layout serves both speed grades. The top level,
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
       6 to 11 in bits 495 to 256, 40 bits each from the low end. Record
       4j + q holds quad q of block 3i + j. Bits 255 to 240 and 511 to 496
       are zero. Records 4 to 11 of line 21 belong to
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
       file, all in the ring domain. Its output data register loads only
       with a word, so it holds the last word sent and is 0 after a ring
       reset.
   * - Configuration crossing
     - Holds the pending set of a start command and passes it to the core
       domain under a request and acknowledge handshake. Returns status the
       same way, and the core's acknowledge of a start travels back inside
       that status.
   * - Tile control
     - Walks the tiles from the core domain's own copy of the configuration,
       and keeps the walk's status and the per-quadrant buffer toggle.
   * - AXI read master
     - Holds each request in the AR output register, with a one-entry buffer
       behind it, until the L2 accepts it. Steers R beats by ID through a
       capture register, keeps the table of IDs in flight and counts the
       reads outstanding for the read limit.
   * - Metadata buffer
     - Two fakeram7_64x256. A 512-bit beat writes its low half to macro 0
       and its high half to macro 1 at one address, so a tile uses 22
       addresses of each. Tiles alternate between half 0 (addresses 0 to 31)
       and half 1 (32 to 63), and line i of half h lies at 32h + i. Writes
       always win the port, because R is never stalled.
   * - Fetch scheduler
     - Takes each block's plane count from a small table that is filled as
       metadata beats are written, so it never reads the metadata macros.
       Allocates color slots in ring order and issues the planes of one
       block after another. Metadata requests are spaced as described
       below.
   * - Reorder buffer
     - Eight fakeregfile_64x64 slices of 64 bits, one beat per address, so
       slot n is address n of all eight slices. The 64-bit part c of a
       plane-k beat (pixel pair c) is written to slice (c + k) mod 8, so the
       colors of one pixel pair from different planes lie in different
       slices. An arrival flag for each slot shows that its beat has come.
   * - Distributor
     - Starts a group of four blocks once the arrival flags of all its
       slots are set, reads each slice at its own address, assembles two
       pixels for each quadrant per cycle and frees the group's slots once
       it has read the group. It reads the pointers from the metadata buffer
       and holds the records of the current and the next group, so a burst
       of metadata writes does not starve it. Its outputs to the partitions
       are registers, fed from a queue of three entries per quadrant.
   * - Read stations
     - One register stage each way for each read port, in the south strip.
       The input stage passes on only a release of a buffer that the pins
       show full, and the output stage masks the full flag of a buffer that
       is being released, as *Pecan-TLU interface* describes.
   * - Write-back stations
     - The two 289-bit pipeline stations of the west-to-east bus. Each
       registers all 289 bits in every cycle. They have no reset, and the
       bus keeps its beats through a core reset.
   * - Wrappers
     - SRAMs, clock gates, reset synchronizers and the ring-to-core
       synchronizers.

The metadata IDs name the buffer half (line i of half h uses ID 64 + 32h + i),
so ID - 64 is the metadata-buffer address of the beat. Color IDs 0 to 63 are
the reorder-buffer slots.

Read master and IDs
-------------------

The table of IDs in flight has 128 entries, each with an in-flight bit and an
owned bit. An ID counts as in flight, and as owned, from the cycle in which
its request is loaded into the AR stage. The table sets its bits at the
handshake, and the check that an ID is free also looks at the AR output
register, the buffer behind it and the registered handshake, so an ID that
waits in the AR stage is never issued a second time. The in-flight bit is
cleared when the beat with that ID is accepted on R. A core reset clears
every owned bit, also that of a request still waiting in the AR register. A
beat whose ID is in flight but not owned is discarded, and a beat whose ID is
not in flight is a stray, discarded with a STATUS bit.

The AR output register holds its request until ``axi_arready``, through a core
reset, because AXI forbids withdrawing a request and the L2 is not reset with
the loader. Only ``axi_aresetn`` clears it. A core reset clears the buffer
behind it, but the AR register loads from that buffer at the same edge
whenever it is free there (``axi_arvalid`` low or ``axi_arready`` high). The
buffered request is then presented, unowned, and its beat is discarded when
it returns. Only when the AR register is stalled at that edge is the buffered
request dropped without reaching the L2. Release 1.0's text said that a core
reset always clears the buffer, which held only in the stalled case.

``axi_rready`` follows the internal core reset one cycle late. The R capture
register and the ID table are reset by ``axi_aresetn`` alone, so a beat taken
in the cycle in which ``axi_rready`` is still high is retired in the table and
discarded. ``axi_aresetn`` may only be asserted while the core is in reset, as
at power-up. Asserted alone in mid-walk it would clear the table under reads
that the loader still waits for, and the loader would hang until a core reset.

Scheduling
----------

The free list is a ring of the 64 slots from head to tail, because the
distributor frees slots in the order in which they were allocated. After a
core reset the scheduler waits at the head while that slot's ID is still in
flight, until the old beat has returned, and does not skip it.

The scheduler holds the plane count and ready flag of the current and the
next block, and the in-flight check of the head slot and the slot after it,
in registers, so the issue decision contains no table lookup. A metadata
line written in one cycle is seen by the scheduler in the next. The
registered in-flight flag can be a cycle late to clear but never late to
set, because an ID becomes busy only when the scheduler itself issues it.

Metadata requests are issued at least four issue cycles apart at all times,
and one is issued first whenever the spacing allows it. A run of metadata
requests back to back would fill the metadata-buffer port with writes for up
to 22 cycles and starve the distributor's record reads. A tile's metadata
requests therefore span at least 85 issue cycles, which the 160-cycle tile
period leaves room for.

Distribution
------------

With at most two planes, quadrant q reads pixel pair (t + 2q) mod 8 of its
block in cycle t, which uses slices (t + 2q) and (t + 2q + 1) mod 8. The four
quadrants then use all eight slices and do not collide. When any block of a
group of four (one block for each quadrant) has three or four planes, the
whole group takes two cycles per pixel pair: planes 0 and 1 in the first, and
planes 2 and 3 from the slices two further on in the second.

A slot's arrival flag is set when its beat is registered, a cycle ahead of
the reorder-buffer write. The earliest read of the slot is registered two
cycles after the flag is set, so the distributor never reads a slot before
its write and no bypass is needed. A group starts as soon as the flags of all
of its own slots are set, whatever the state of the slots before it.

Slots are freed per group of four blocks. The four blocks release their slots
together after the group's last read, which also clears their arrival flags,
and the free list takes them in one cycle. Freeing per tile instead would
hang the loader, because a tile can need more color reads than there are
slots (up to 128 with two planes, 256 with four).

A tile's half of the metadata buffer is released once the distributor has
sent the tile's last group and the scheduler has issued every color request
of the tile. A release at the last record read was tried and taken out,
because it starved the distributor's record reads. ``fill_ready`` from each
partition enters the distributor's issue logic directly, which sets the
budget of that port.


Partition units
===============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Fill input
     - Register and skid stage on the ``fill_`` port. Its ready output comes
       from a register. The target queue pair is decoded ahead of the
       register, and the room of each queue is worked out for both outcomes
       of its push, so the accept decision stays short.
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
     - Each buffer is empty, loading, draining or full. It becomes loading
       when its first pair is accepted and draining when its last pair is
       accepted. It becomes full once the four queues of the buffer are
       empty, so every word of the tile has been written. A release by the
       shader empties a full buffer.
   * - Read port
     - A request reads one word of the four banks of one buffer and returns
       samples 2p and 2p+1 of the quad's four pixels, 256 bits. The port
       shows the two full flags and which full buffer holds the older tile.

Reads and writes meet at a bank only when the shader reads a buffer that is
not full. The write then wins and the read returns undefined data with the
usual latency, so a wrong read cannot stall a load.

A pair is accepted only for a buffer that is empty or loading. A pair for a
draining or full buffer waits at the fill input, with ``fill_ready`` low,
until that buffer has been filled and released.

WRITE_QUEUE_DEPTH is 6. The plan set it at 4 and accepts 4 to 6, and each
depth in that range holds the tile rate. Depth 6 brings the placed partition
nearest the first estimate of its cell count, as Measured figures shows.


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
     - Metadata requests are at least four issue cycles apart
   * - Slot life
     - about 80 cycles
     - 64 slots at 0.8 color beats per cycle
   * - L2 round trip
     - under about 56 cycles
     - Slot life less about 24 cycles outside the L2
   * - Write-back bus
     - 2 cycles
     - Two stations, no back pressure

A slot is held from its request until its block has been read. Of the 80
cycles of slot life, about 24 are spent outside the L2 (the request and
return registers, the wait for the block's other plane and for its turn at
the quadrant, and the eight cycles in which the block is read). The L2 round
trip must therefore stay under about 56 cycles at full rate. The sustained
workload's L2 model returns reads after 32 to 48 cycles, one beat per cycle.
It serves the beats that are due oldest first and picks at random among beats
due in the same cycle, so the order still varies across IDs and each beat
keeps near its drawn latency. This leaves at least eight cycles of margin.
Its shader reads the 128 words of each full buffer once, one a cycle, and
releases the buffer two cycles after its last word returns.

The scheduler issues the planes of a block together and the blocks in order,
because a block whose planes were requested far apart would hold its first
slot for longer than the free list allows.

Tiles with three or four fragments in some pixels are slower and carry no
rate target. A tile with four fragments in every pixel needs 22 + 256 beats
on R, so it takes at least 278 cycles, and its groups take 16 cycles each to
distribute. The testbench run ``+test=four_fragments`` fails if such tiles
take fewer than 278 cycles each, and its measured rate is given under
Measured figures.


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
     - 833 ps (943 ps in the 1.06 GHz grade)
     - 10 ns
     - 30 ps
   * - ``ring_clk``
     - West corner
     - 5.0 ns
     - 10 ns
     - 150 ps

Hold uncertainty is 8 ps on both clocks. The constraints name each clock
after its port in every mode. The two clocks are asynchronous. The
constraints take the core clock's period from ``SPEED_GRADE``: 1200, the
default and the grade that the layout is built at, or 1060.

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
``shift`` mode (``test_mode`` = 1) the synchronizers and the ``axi_aresetn``
register are bypassed and each internal reset follows its pin.

Because the first synchronizer stage can resolve a cycle late, the logic
behind a port leaves reset two or three cycles after the pin rises. Ready
outputs rise one cycle after that. The exact cycles and the rules for each
port are in *Pecan-TLU interface*, section Resets.

At power-up, ``core_rst_n``, ``ring_rst_n`` and ``axi_aresetn`` must be held
low together for at least six ``ring_clk`` cycles, as the interface states.
No flop takes its reset value before its synchronizer has seen the pin low,
and a shorter reset can let the core take a start from ring-domain flops that
still hold their power-up state.

The L2 serves ten shader cores and is not reset with this loader, so reads in
flight still return after a core or ring reset. Only ``axi_aresetn``, which
is asserted with the L2's own reset and only while the core is in reset,
clears the state that tracks them.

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
   * - Scheduler, free list, reorder-buffer and distributor state, the
       buffer behind the AR register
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
   * - IDs in flight, the count of outstanding reads, the AR output
       register, the R capture register
     - kept
     - kept
     - cleared
   * - Core side of the start and status handshakes
     - kept
     - kept
     - cleared while ``ring_rst_n`` is low too
   * - Ring registers, pending-start flag and its request, ring STATUS bit,
       ring output register
     - kept
     - cleared
     - kept
   * - Status acknowledge and the status request's synchronizer, ring side
     - kept
     - set to 1
     - kept
   * - Data of the pending set
     - kept
     - kept (no reset)
     - kept
   * - Write-back stations
     - kept (no reset)
     - kept
     - kept

A core reset alone leaves the loader idle until the next start. A request
that waits on AR when the reset begins stays valid until the L2 accepts it,
because AXI forbids withdrawing it. After the reset, each beat whose ID is in
flight but no longer owned is discarded, and no ID is issued again until its
old beat has returned. The core side of the start handshake is not in the
core reset, so a start that the core had loaded before the reset is not
loaded again, and a start that was still pending when the reset began is
loaded once it ends.

A ring reset alone clears the ring registers and withdraws a pending start,
but leaves the core's copy alone. A ring-domain flop of the internal ring
reset is synchronized into the core domain, which sees the reset about one
ring cycle and two core cycles after the internal ring reset asserts. The
core latches it, requests no new tile and ends the walk once the tiles
already started have been sent, even if the ring reset is over by then. A
tile is started once its first metadata request has been issued. A tile that
the scheduler has taken but whose first metadata request has not issued when
the core sees the ring reset is dropped, with its buffer half, and is not
counted as started.

The core side of the two handshakes is cleared only while ``axi_aresetn``
and the synchronized ring-reset level are both asserted, as at power-up. The
ring side's status acknowledge and the status request's synchronizer are set
by a ring reset, so the core withdraws a request that may be older than the
reset and takes a fresh snapshot once the acknowledge falls. After any reset
the ring therefore captures only a snapshot taken after that reset, and the
snapshot is held whenever the ring can capture it.

Overlapping core and ring resets do no more than the two alone, and neither
clears the IDs in flight.

Configuration copy
------------------

The core domain does not read the ring registers directly. A start command
(CONTROL bit 0) copies META_BASE, COLOR_BASE, TILE_COUNT and READ_LIMIT into a
pending set of held data. A start is taken whenever none is pending. Later
ring writes leave the pending set alone and are not blocked, and a start while
one is pending is dropped and sets a sticky STATUS bit.

The ring side raises its request toward the core through a two-flop
synchronizer once the returned status shows the acknowledge of the previous
start withdrawn. The core loads its own copy from the pending set only
between walks and out of core reset, and its start pulse follows one cycle
after the copy's registers load. The core's acknowledge travels back inside
the status snapshot, with no synchronizer of its own, and the ring side drops
its request when the status shows the load. Busy in STATUS reads as busy or
acknowledge, so software never sees a start as neither pending nor busy.

The held data of the pending set has no reset. A ring reset withdraws the
request and the pending flag only, because the core may be sampling the held
data at that moment. A start pending at a ring reset is thus either taken
whole or not at all.

Status (busy, the acknowledge, the sticky error bits and the tile count)
returns to the ring domain as a snapshot of held data under its own request
and acknowledge handshake, refreshed about every seven ring cycles.


Scan and clock gating
---------------------

Scan is full. There are eight core-domain chains, each through the top's
flops and then the partitions in the order 0, 2, 3, 1, so that the chains
end in a partition whose scan pins face the north strip, and one ring-domain
chain. A
lockup latch is placed where a chain changes clock, and no chain ends on a
synchronizer's first stage. Clock gates are the ASAP7 integrated clock gate
behind a wrapper, with the test enable driven by ``scan_en``. In the
partition they gate the write queues and the read port's output register.
At the top they gate the read stations' data, the R beat register, the beat
write register ahead of the reorder buffer, and the distributor's fill
queues and record store. No input port reaches an enable (see Inputs with
less than half the period), and the write-back stations have no clock gate.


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
plane request) wants them. The low half of each beat goes to the west macro,
under the low half of the read data pins. The distributor sits at the middle
of the die, at the same distance from all four partitions. The reorder buffer
lies in two groups of four slices, with their lower edges at y = 108.0 um
and y = 64.8 um. Between them a band from y = 92.8 to 108.0 um,
which covers the channel (95.04 to 105.84 um), is kept free of macros,
because the write-back bus must cross the spine there on M4 and M6. In each
group the slices stand 8 um apart: each pair faces one logic channel with its
pins, and the channel between the pairs has no pins, so the colors that cross
the spine pass there rather than over a slice, where only M6 runs across.

The write-back bus enters on the west edge at the channel and crosses the die
in the channel between the partition rows. Its two stations are fenced in 30
um of the channel each, starting 6 um in from the side strips, which leaves
room by the pins for the port buffers. The west fence ends just short of the
upper west partition's first read pin, because the read data's vias and the
station's wires together overfill the channel where they meet. The read pins are on each partition's
south edge. The upper quadrants' read wires cross the lower partitions on
M7, which the partitions leave free, to the stations in the south strip. The
read stations of each column are fenced in the south strip under the read
pins of its two partitions, and each ``read<q>_`` port lies straight under
the read pins of ``u_quadrant<q>``, the lower quadrant's pins two tracks east
of the upper one's.

Inside a partition the eight banks stand in the two northmost rows, in four
columns on the side away from the fill pins. Each buffer's four banks face
one 16 um logic channel. The fill input, the write queues and the read port
lie in the rows south of the banks and toward the fill pins, above the read
pins in the middle of the south edge.

.. list-table:: Pin sides
   :header-rows: 1

   * - Pins
     - Side
   * - ``axi_``, ``core_clk``
     - North, over the spine, with the clock at its middle
   * - ``read0_``, ``read2_``
     - South, under the west partitions' read pins
   * - ``read1_``, ``read3_``
     - South, under the east partitions' read pins
   * - ``wb_in``
     - West, at the channel
   * - ``wb_out``
     - East, at the channel
   * - ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ``ring_in_``,
       ``ring_out_``
     - West, from the north-west corner down
   * - ``scan_``, ``test_mode``
     - West, below the ring pins
   * - Partition ``fill_`` and ``core_clk``
     - Spine-facing edge, clock pin at its middle
   * - Partition ``read_``
     - South edge
   * - Partition ``core_rst_n``, ``scan_``, ``test_mode``
     - Spine-facing edge

Partitions route M2 to M6, with M1 left to the cells' pins and rails, and
have their supply pins on M6, at the sites where the top stacks onto them. The top routes to M7, and M8 and M9 carry its
power grid. The top is fed where the chip's bumps land, and each bump is
modelled as its pad footprint on the M9 straps, not along their whole length.


Clocking
========

``core_clk`` enters on the north edge over the spine. The top's tree runs
down the spine to the middle of the die and branches from there to the four
partition clock pins. Each pin lies at the middle of its partition's
spine-facing edge, so the four pins are symmetric about the centre of the die
(to within 24 nm as placed) and the branches to them are of equal length. The
top balances its flops to the partitions' insertion delay, so that skew at
flops stays within 100 ps across both levels. After the tree is built, the
four partition clock pins get the same number of delay buffers, until the
partitions' registers lie near the top's mean. The tree builder reaches the
two partition rows over branches that differ by 10 to 15 ps, less than one
buffer, so the last buffer of a copy that arrives over 4 ps after the
earliest one is swapped to its LVT and then its SLVT twin. The repairs after
the tree also bound each partition output by its budget from the pin on,
counted from its copy's register mean, which flat timing checks (see
Partition port budgets).

The port budgets of each level count from the mean clock arrival at that
level's registers, so a port register that its clock reaches late loses
setup on an output and needs hold cells on an input. Once its tree is built,
each level runs the same step on the registers behind its ports, against its
own mean:

* A clock gate that clocks port registers is fed from one buffer level
  higher, at most three levels up, while its port registers arrive more than
  15 ps after the registers' mean and the upper buffer stands within 150 um
  of the gate. A move that puts the registers further before the mean than
  they were after it is undone, and the gate goes back to the lower buffer.
* The driver of a leaf that clocks a port register more than 15 ps after the
  mean is swapped to its LVT and then its SLVT twin.

In the partition the step follows the banks' own clock buffers. At the top it
follows the delay buffers of the partition clock pins, and the top's tree
also treats its registers as follows:

* The write-back stations' registers hang on the tree directly, with no
  clock gate.
* Every clock gate and clock buffer whose registers arrive at a mean more
  than 20 ps after the top's mean is swapped to its LVT and then its SLVT
  twin. The twins keep the cell's pins and load, and the nets above the
  branch are left as they were.
* The repairs of the tree stage and of global route keep 15 ps of setup in
  hand, and the routed repair 10 ps, so hold repair pads only the paths that
  can spare the delay.

The hold cells that remain on ``wb_in`` are moved into the west side strip,
level with their pins, so that only one wire a bit runs on into the channel.
The 1.2 GHz speed grade (Clock plan and skew) gives the reasons for these
steps.

``ring_clk`` enters at the west corner and drives the ring node, the register
file and the ring side of the crossings, which sit in the north strip by that
corner.

Only held data, the start request, the status request and acknowledge, and
the ring-reset level cross between the domains. The held data are the
pending set and the status snapshot, which also carries the core's
acknowledge of a start. Each request, acknowledge and level passes a two-flop
synchronizer. The crossing paths are constrained by a maximum delay
of one ``core_clk`` period and carry no hold check, because the receiving
side reads the held data no earlier than two cycles of its clock after
the synchronized request changes.


Sizes and margins
=================

The planning figures in this section are estimates, apart from the outline
and floorplan sizes, which are those of the layout settings. The wire and
cell delays are computed from the SS Liberty tables of the kit's LVT cells
and the platform's layer resistance and capacitance, not from a run.

Die
---

A partition holds eight banks of 361 um2 each (2,890 um2). The plan's first
estimate was about 21,000 cells. At an assumed mean of 0.18 um2 per placed
cell, which holds if about a third of the cells are scan flops (0.36 um2) and
the rest average 0.09 um2, the cells take 3,780 um2, and at 54% utilization
the partition needs 6,670 / 0.54, about 12,400 um2.

The outline is sized from the placed partition instead. At WRITE_QUEUE_DEPTH
6 the placed partition, banks and tap cells included, takes about 6,760 um2
(63.0% of the 10,735.5 um2 core of the earlier outline, 129.6 um wide, in
*Write-queue depth*). At 54% that needs a core of about 12,500 um2. The
height stays at 86.4 um, 40 steps of the 2.16 um pin grid, and the width is
151.2 um on the 0.432 um grid of sites and M5 tracks. The core lies 1.08 um
inside each edge and is 149.04 x 84.24 um (12,555.1 um2).

The partitions are placed in two rows around the channel, and the spine takes
the width between them.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Partition
     - 151.2
     - 86.4
   * - Spine
     - 86.4
     - 183.6
   * - Channel between partition rows
     - 302.4 (151.2 each side)
     - 10.8
   * - West and east strips
     - 6.48
     - 200.88
   * - North and south strips
     - 401.76
     - 8.64
   * - Die
     - 6.48 + 2 x 151.2 + 86.4 + 6.48 = 401.76
     - 8.64 + 2 x 86.4 + 10.8 + 8.64 = 200.88

The die is 401.76 x 200.88 um (0.0807 mm2), exactly the 2:1 rectangle that
the requirements ask for, and the partitions take 64.7% of it. The west
partitions sit 24 nm east of the strip edge, so that their mirrored M5 pins
land on the top's tracks. The spine's 15,860 um2 hold 4,985 um2 of macros (two
64x256 and eight register files), 31% of it. The metadata macros stand
against the two sides of the spine at its north end, with a 17.7 um logic
channel between them. Each group of reorder slices is 57.4 um wide and
centred on the spine, each pair of slices faces one 8 um logic channel, and
an 8 um channel without pins separates the pairs.

The plan estimated the top's own logic at about 16,000 cells and 2,900 um2.
Synthesis and layout give many more, as Top-level cells shows.

Top-level cells
---------------

The plan's estimate of about 16,000 cells is one figure for the top's own
logic, the read and write-back stations included. Synthesis gives 28,009
cells and the layout 37,873. Both counts leave out the four partitions and
the ten SRAMs, and the layout's count also leaves out taps, fill and decap.
The two tables below break them down by unit and by cell kind. They were
counted on release 1.0's layout (commit d1d52e7), which sign-off run
top_release4 signed off, in ``1_synth.odb`` for synthesis and
``6_final.odb`` after layout. Run top_release3 timed the same layout but
failed its levels check, because it ran beside the partition's sign-off. ``make cell-counts-top`` writes both tables under
``build/flow/pecan_tlu/counts``, and ``make cell-counts-doc`` copies them
into this document after a new layout. The tables and the paragraph under
each come from the count itself, while the explanation after them quotes
their figures and must be brought up to date by hand.

Cells are given to units as follows:

* Flops, clock gates and the cells that the RTL instantiates keep their
  hierarchical names, and the prefix of the name gives the unit (for
  example ``u_loader_core.u_distributor.`` for the distributor). The beat
  steering (``u_beat_steer``) counts with the AXI read master, and the ring
  node, the ring registers and the configuration crossing share one row.
* Synthesis names the rest of the logic by number only. Such a cell counts
  with the unit that receives the largest share of its output. Every load
  pin weighs the same, and an unnamed load, or a buffer added by layout,
  passes on its own shares. Scan pins are left out, and a tie goes to the
  unit listed first.
* Where the output of an unnamed cell reaches only ports and partition
  pins, the cell takes the shares of its drivers instead. This places the
  inverters in front of the output ports and the ``fill_`` pins with the
  registers that drive them. A cell that reaches no unit either way counts
  with the wrappers, and the paragraph under each table gives how many did.
* The cells that the layout flow inserts are recognised by the names that it
  gives them (``hold``, ``load_slew``, ``input``, ``output``, ``rebuffer``,
  ``clkbuf_`` and the names of the project's own clock and scan edits), and
  form the row Added by layout. So do the tie cells that the flow copies for
  each load, which are named after that load.
* Hold cells are the HB delay cells wherever they sit, and the buffers that
  hold repair inserted. An inverter that the layout adds counts as a
  repeater, and an inverter from synthesis as logic.

The count stops with an error on any cell whose master or name fits none of
these rules. ``make cell-counts-top-fault`` adds a latch and a buffer of no
unit to the synthesized database and passes only if the count stops on both.

.. include:: counts/synthesis.rst

.. include:: counts/layout.rst

At synthesis the top is 12,009 cells over the estimate. The distributor
alone has 14,856 cells, more than half of the top, and 4,882 flops, most of
them in its four fill queues and its group records. The AXI read master follows with 4,764
cells and the fetch scheduler with 2,352, and the read and write-back
stations take 3,412. By kind, the 9,017 flops and 51 clock gates come with
18,938 logic cells, and 6,562 of these are inverters right behind a flop.
The flops that synthesis may use have only an inverted output, because the
library's one flop with a true output has no scan twin and is barred, and
synthesis keeps every register in its own polarity. Most register outputs
that are read therefore pass through an inverter: 1,668 of the stations'
1,732 logic cells are such inverters, and 3,025 of the distributor's.
Another 5,953 logic cells drive a flop's data pin, where a register's load
enable is built, because these flops have no enable.

After layout the units' rows differ from synthesis by at most five cells,
because repair resized cells and rewired a few loads, which moves unnamed
cells between units, but added no cells under the units' names. The 9,865
cells of the row Added by layout make up the whole rise from 28,009 to
37,873: 4,542 cells of hold repair, 2,323 port buffers, 1,908 repair
buffers, 563 clock-tree cells, 528 tie copies (511 of them on the reorder
slices' mask pins) and one scan buffer. By kind, 5,555 of them are hold
cells, counting the delay cells among the port and repair buffers. The
repair after detailed routing added 1,848 of the hold cells.

The attribution follows the wires, not the module borders of the RTL. Logic
that one module computes for another module's registers or macros counts
with the unit that receives it. Of the metadata buffer's 587 logic cells,
for example, 512 are the inverters between the AXI read master's beat
registers and the macros' write-data pins. A unit's row can move by the
logic that it shares with its neighbours, while the totals and the kinds do
not depend on the attribution. Because the estimate is one figure, the rows
can only be compared with it as a whole.

Outline at RTL freeze
---------------------

The RTL is frozen, and the outline below is fixed and never grows. After
freeze, an RTL change needs a reason from a report, a review or a failing
test. The outline follows from the measured areas:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Measured
     - Area (um2)
   * - Partition's cells, banks and taps after global placement
     - 53.9% of its 12,555.1 um2 core (``make ci-flow``)
     - 6,767
   * - Partition outline at 54%
     - 151.2 x 86.4 um
     - 13,063.7
   * - Four partitions
     -
     - 52,254.7
   * - Top's standard cells after layout, taps and fill aside
     - 36,723 cells (*Top level: detailed route, flat timing and skew*)
     - 5,843
   * - Top's SRAMs
     - two 64x256 and eight 64x64 register files
     - 4,985
   * - Top's share: spine 86.4 um wide, channel 10.8 um, strips of 6.48 and
       8.64 um
     - 38.1% used
     - 28,450.4
   * - Die, 2:1
     - 401.76 x 200.88 um
     - 80,705.1

The width is 2 x 151.2 + 86.4 + 2 x 6.48 = 401.76 um and the height
2 x 86.4 + 10.8 + 2 x 8.64 = 200.88 um, exactly half the width. The spine
is as narrow as the AXI pins over it allow (80 um of the 86.4 um), and the
channel as high as the 2.16 um grid of partition rows allows below the
12 um limit.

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
     - 225 tracks on M4 and 168 on M6 in 10.8 um
   * - Write-back bus over the spine
     - 289 wires
     - The same, because the band is free of macros. Over a register file,
       which blocks M1 to M4, only the 168 tracks of M6 would remain.
   * - ``wb_in`` and ``wb_out`` pins
     - 289 pins on each side edge
     - About 28 um of edge centred on the channel, on every other M4 track
   * - Pins on a partition's spine-facing edge
     - 307 (``fill_``, clock, reset and scan)
     - About 59 um of the 86.4 um edge, centred, on every fourth M4 track
   * - ``read_`` pins of a partition
     - 273 pins on its south edge
     - About 79 um of edge, centred, on every sixth M5 track
   * - Upper read wires over a lower partition
     - 273 wires
     - About 440 M7 tracks under the 79 um of read pins, in the 1.1 um
       columns between the supply stacks (see IR drop)
   * - ``axi_`` pins and ``core_clk``
     - 575 pins on the north edge
     - About 80 um of the 86.4 um spine on M5, controls on every other
       track next to the clock and read data on every third

Overflow is judged on the global route before detailed routing, against the
router's derated capacity. ``make measure-overflow-quadrant`` and ``make
measure-overflow-top`` read the router's count from the last route of the
global-route stage that printed one, check the congestion report against
it, and fail when no route printed a count.


IR drop
-------

The SRAMs alone draw 124 mW (32 x 3, 2 x 6 and 8 x 2 mW), about 1.55 W/mm2
over the die. The top's grid carries all of it from the bumps to the
partitions' M6 pins, while a partition's grid spans less than 150 um. The
3% static limit per rail is therefore shared out as 0.5% inside a partition
and 2.5% for the top.

M8 and M9 have 0.35 ohm a square, so the top's drop lies mostly in its mesh
between the bump pads and in the stacks into the partitions. The grid stage
builds the whole grid before placement: 1.6 um M8 straps every 10.8 um and
1.6 um M9 straps every 5.4 um for each rail, the two rails' M9 straps 2.7 um
apart. M8 stays at 10.8 um, because denser M8 put a via stack through the
channel's and the spine's M6 and M7 every 5.4 um.

The M5 straps reach the M1 and M2 rails through via stacks. In the west end
of the channel (west of x = 60 um) only every second M5 strap of each net
keeps its M2 to M5 stacks, 10.8 um apart, counted from the net's westmost
strap. The short M3 patches of the stacks that are taken out go with them.
The count starts at the westmost strap because it is the only one that the
short rails of the rows beside the partitions' halos reach. The write-back
bus enters the channel there, and the bus, its west station and the hold
cells of ``wb_in`` need the horizontal M2 and M4 tracks that a stack at
every strap and rail blocks. In the first layouts at 833 ps, the global route
of that end was 1,049 tracks over the derated capacity with every stack kept
(run r14_t2_stacks), against 643 with a quarter of them (run r14_t2). With
the stacks of every fourth strap, 21.6 um apart, sign-off's static IR drop
at 1.2 GHz read 3.06% of ``VDD`` at x = 32 um in the west station (run
r14_t6), over the top's 2.5%. On the release layout
the west end is 788 tracks over the derated
capacity, and the top's static IR drop at 1.2 GHz reads
2.10% on ``VDD`` and 2.27% on ``VSS``.

Each partition is fed through stacks from the M9 straps down to its M6
straps. The partition's supply pins are 1.6 um sites on its M6 straps, each
under an M9 strap, and the grid stage puts one stack on every site (the
layout stops if a site has none). The M9 offset puts the straps over the
same partition x in the MY and R0 copies. The straps' centres lie at 3.792
um (``VSS``) and 6.492 um (``VDD``) plus multiples of 5.4 um, and twice each
centre equals, modulo 5.4 um, the sum of the west copies' right edge and the
east copies' left edge (157.704 + 244.080 um). In partition coordinates the
``VDD`` sites lie at 0.012 um and the ``VSS`` sites at 2.712 um plus
multiples of 5.4 um, which gives 432 ``VDD`` and 448 ``VSS`` sites on the 16
straps of each rail.

The site pitch comes from the partition's current and the drop that a stack
may take. A partition draws 56.8 mW, 81.2 mA a rail. A stack has four V6
bars, four V7 cuts and three V8 cuts, about 6 ohm with the extraction rules'
via resistances. At 0.25% of the supply (1.75 mV) a stack may carry 0.28 mA,
so a partition needs at least 290 stacks a rail, 18 on each of its 16
straps, which is a pitch of 8.4 um at most along 151 um of strap. The M9
pitch of 5.4 um gives 27 or 28 stacks a strap at 0.19 mA each (1.2 mV). At
10.8 um the stacks would carry 0.38 mA (2.3 mV, 0.33%).

The stacks' M7 pads are 1.6 um wide, so over a partition M7 is free in
columns 1.1 um wide between the stack columns, one column every 2.7 um. The
upper partitions' read wires cross the lower partitions in these columns,
about 15 tracks each, 440 tracks under the 79 um of read pins for 273 wires.
The partition is closed with its own drop computed fed at the same sites.

Top boundary
------------

The neighbours keep the same delays outside the outline in both grades, so
at 833 ps every inside share is the full 110 ps shorter than at 943 ps. The
setup uncertainty comes off each inside share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the outline
     - Left inside at 833 ps, less uncertainty
     - Left inside at 943 ps, less uncertainty
   * - ``axi_``
     - 500 ps input and output
     - 303 ps of 333 ps
     - 413 ps of 443 ps
   * - ``read0_`` to ``read3_``
     - 350 ps input and output
     - 453 ps of 483 ps
     - 563 ps of 593 ps
   * - ``wb_in``, ``wb_out``
     - 493 ps at each edge
     - 310 ps of 340 ps
     - 420 ps of 450 ps
   * - ``ring_in_``, ``ring_out_``
     - 2.0 ns input and output
     - 2.85 ns
     - 2.85 ns

Partition port budgets
----------------------

The partition is timed against one constraint set in all four placements.
Its port delays are counted from the mean clock arrival at the partition's
registers, so the insertion delay of the clock tree is part of no budget.
Each budget is the share of the period that the top may spend outside the
partition's pins. The partition keeps the rest, less the 30 ps setup
uncertainty. Both grades use the same budgets, so every partition path has
110 ps more at 943 ps than at 833 ps.

The ``fill_`` pins and the clock pin are on the spine-facing edge (west in R0,
east in MY), and the ``read_`` pins are centred on the south edge. Mirroring
about the vertical axis keeps every pin's distance to the spine and to the
south edge, so the worst distance is the same in every placement and one
budget serves all four copies.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Interface
     - Far end in the top
     - Worst distance
   * - ``fill_``, ``core_rst_n``, ``scan_``
     - Distributor and reset synchronizer, middle of the spine
     - About 43 um across half the spine and up to about 83 um along it,
       to the northmost pin of an upper partition's edge, so about 125 um
   * - ``read_``
     - Read stations in the south strip
     - One partition height and the channel (97 um) from an upper
       partition's south edge, on M7 over the lower partition

Each budget is derived from these distances in *Pecan-TLU integration notes*
(Partition budgets), which also gives the minimum delays and the margin that
flat timing measured in each placement. The budgets stand in one table,
``constraints/tlu_quadrant_budgets.txt``, which the partition's constraints
and flat timing both read.

Every input is registered at the partition's pins and every output comes from
a register, so the partition needs under 150 ps of its share on each port
path. The spare time lies with the top, which must also buffer 300 ``fill_``
and 260 ``read_`` bits across the spine and the lower partitions.

Flat timing of the first routed top (*Top level: detailed route, flat timing
and skew*) found ``fill_ready``'s outside path at 650 ps, over its first
budget of 600 ps, while the partition drove the pin 152 ps after its mean.
Later layouts of the top put it between 642 and 711 ps, because the ready
fans out through the distributor's shifting output queue to every entry's
load. The budget was then raised to 750 ps, which left the partition 163 ps
at 943 ps. Its register and port buffer drove the pin about 110 ps after the
mean into the 4 fF load of its own constraints (sign-off run quad_r4), and
152 ps in the top. The same run found fill data reaching a partition 8 ps
before its mean at FF, which set the minimum input delay of release 1.0
(-25 ps). Release 1.2 plans it at -10 ps for the fill and read inputs, and
the top's layout holds every such pin of every copy to it (*Pecan-TLU
integration notes*, Partition budgets).

At 833 ps a budget of 750 ps leaves the partition only 53 ps. In the
partition's first layouts at 833 ps (before commit 5a69a1e) its path from the
``fill_ready`` register through an inverter and the output buffer missed a
750 ps budget by 44.5 ps and a 680 ps budget by 0.8 ps, because that
register is clocked about 38 ps after the partition's mean. The budget is
now 660 ps, so the partition keeps 143 ps at 833 ps (253 ps at 943 ps). The
top's side of the path is estimated at 623 ps (*Pecan-TLU integration
notes*, Partition budgets), and it took 587 to 630 ps in the flat timing of
release 1.0's layouts (sign-off runs quad_r6 and top_release4).


Protocol models
===============

The AXI ID, slot and reset rules were model-checked in two Murphi models
before the RTL was written. ``make model`` runs both outside CI, and
``make model-faults`` runs their fault variants, each of which must fail.
The document *Protocol models*, kept with the models, gives their contents,
their counterexamples and how to run them.

The message model treats every unit as a set of atomic message handlers and
lets resets, ``axi_aresetn`` and the L2 act at any moment. The pipeline model
steps the scheduler, reorder buffer and distributor one core cycle at a time,
with all of their tables and only the stalls and bypasses given in this
specification. Both check:

* that no ID is issued while a read with that ID is still at the L2,
* that every accepted beat lands in the half or slot that expects exactly its
  tile, block and plane, and that every discarded beat is stale,
* that each quadrant's tiles reach the shader in walk order across walks, and
  that the older flag always names a full buffer,
* that the loader can always return to idle once resets stop, and never
  reaches a state with no move.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Model
     - Size
     - States
     - Result (``make model``, 4 threads)
   * - Messages
     - Two color slots, two metadata halves of one line each (four IDs), two
       blocks per tile, two quadrants, one or two planes per block, walks of
       three tiles, at most one read per ID at the L2
     - 2,478,000
     - No error found, 65 s
   * - Pipeline
     - The same, with walks of two tiles, the AR stage, the read count, the
       read-limit flag at L = 0 or 2 and the isolate flag at ISOLATE 0 or 1
     - 2,877,646
     - No error found, 212 s

The models leave out more than two planes, more than one metadata line per
tile, pixel pairs and the slice schedule (the pipeline model sends one fill
per block), the partitions' write queues and read port, data other than the
labels of each read, the STATUS bits and ``axi_rresp``. The message model
takes the start handshake as one step and has no cycle timing. The pipeline
model has no ring reset and no start handshake (a walk starts whenever the
loader is idle), and asserts ``axi_aresetn`` only during a core reset. For
the read limit it checks that no read is first presented while L or more are
outstanding and that the count equals the in-flight bits plus ``retire_q``,
from every interleaving of core resets, ``axi_aresetn``, returns and stray
beats that it has. Its fault variant with the flag loaded from the count
alone (finding E1) fails that check, as does the one whose count falls with
stray beats (E3). *Protocol models* lists what it leaves out, among it every
L but 0 and 2. Its checks of isolated tiles are given under Isolated tiles.
Its check of progress finds a hang but not a livelock.

The pipeline model spaces metadata requests only while the oldest tile with
color requests left has its plane counts. The RTL spaces them at all times
(see Scheduling), which the model does not check, and it has not been run
with that rule.

The rules that the models settled are stated in the sections above. Three of
them came from counterexamples: an ID is in flight from the AR register (see
Read master and IDs), ``axi_aresetn`` is asserted only with a core reset
(same section), and slots are freed per block (see Distribution). The others
confirm rules of the plan: the ID table survives every core and ring reset,
the AR register is never withdrawn, a beat must be owned to be used, and a
slot's written flag is set with its write. The testbench run that covers each
case is named in *Pecan-TLU design review*.


Verification
============

The RTL is checked by the top-level testbench (twelve runs), by the
partition testbench (four runs, which drive the partition's ports
directly), by the gap bench (three cases), by the four-state run of the top,
and by the sign-off command's coverage and mutants at both levels. Seven of
the twelve top-level runs include walks at a read limit. *Pecan-TLU design
review* names the run that covers each case and the limits that each run
uses.

Assertions
----------

Eight immediate assertions check rules that no port shows directly. Each
stands under ``ifndef SYNTHESIS``, with a flag that starts at 0 and is set at
the first clock edge at which its reset is low (``axi_aresetn`` for the three
in the AXI read master). Synthesis and the reference of the equivalence check
define ``SYNTHESIS`` and so build the same logic as without them, and no check
runs before a reset has acted on the registers that it reads.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Assertion
     - Module
     - Rule
   * - ``a_high_not_third``
     - ``tlu_fill_queue``
     - Planes 2 and 3 of a fill never land in the third place of the queue.
   * - ``a_gate_closed_without_push``
     - ``tlu_write_queue``
     - No entry's clock gate is enabled in a cycle without a push, so a free
       entry keeps its old word.
   * - ``a_issue_after_line``
     - ``tlu_fetch_scheduler``
     - A color request issues only for a block whose metadata line is
       valid.
   * - ``a_full_one_at_a_time``
     - ``pecan_tlu``
     - No quadrant's two buffers become full in the same cycle.
   * - ``a_outstanding_count``
     - ``tlu_axi_read_master``
     - The count equals the in-flight bits of the ID table plus
       ``retire_q``.
   * - ``a_read_limit``
     - ``tlu_axi_read_master``
     - At each new presentation on AR with L other than 0, the count plus
       the registered handshake is below L.
   * - ``a_reached``
     - ``tlu_axi_read_master``
     - The compare that the AR stage's flags select, without the issue,
       equals ``requests_ahead >= L``.
   * - ``a_tiles_left``
     - ``tlu_tile_control``
     - ``tiles_left_q`` equals the compare of the started tiles with the
       tile count.

``a_full_one_at_a_time`` holds at the top only. The partition testbench makes
both buffers full in one cycle on purpose and does not contain the top.
``make assertions`` plants a fault for each of the eight assertions in a
copy of the RTL and passes only when that assertion fires. Among the faults
are a count that falls with stray beats (``+test=l2_stress``), a flag loaded
from the count alone (``+test=start_pending``, finding E1), a stage count
that leaves out the registered handshake (``a_reached``,
``+test=start_pending``) and ``tiles_left_q`` loaded from the started tiles
before the increment (``a_tiles_left``, ``+test=four_fragments``). A target
also fails when its edit plants nothing or when the run passes with the
fault. The faults and their runs are in *Assertions and planted faults*.
``a_reached`` checks only the compare selected without the issue, so a
fault in the compare that the issue selects (``reached_with_issue``) is
caught by ``a_read_limit`` and the L2 model, not by ``a_reached``. The
sign-off command's mutants are made from the RTL without assertions, so an
assertion never catches a mutant there.

Gap bench
---------

The gap bench drives the top from its pins in three cases that the locked
testbench does not reach: a start dropped while another is pending with
DEBUG and READ_LIMIT changed between them (``start_dropped``), a ring reset
at ISOLATE 1 while a tile waits, in the early-release case with the 30-cycle
rule (``ring_reset_early``), and walks of one surface before and after a
core reset (``same_surface``). It uses the locked testbench's ring, shader
and write-back models and its reference package unchanged, with an L2 model
of its own that ties each read to a walk by its ID and by the core reset in
which it was presented, never by its address.

``make walks`` runs each case at 833 ps and at 943 ps and ends with
``walks: PASS``, or with ``walks: FAIL`` and the runs that failed. CI and
``make signoff`` run it. *Pecan-TLU design review* (Gap bench) describes the
cases, and *Dropped starts and resets* gives the bench's rules and its
weaknesses.

Planted faults
--------------

Both top configurations, ``pecan_tlu_1200`` and ``pecan_tlu``, hold the
planted faults below as fault entries. Each is a patch of one RTL file, and
the entry passes only when the run aimed at it fails.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Fault
     - Change
     - Run aimed at
   * - ``isolate_no_reads_idle``
     - The tile hold leaves out ``reads_idle``.
     - The top-level testbench
   * - ``isolate_no_colors_idle``
     - The tile hold leaves out ``colors_idle``.
     - ``slot_wait`` of the gap bench
   * - ``walks_isolate_any_start``
     - Every start loads the pending copy of ISOLATE, also a start that is
       dropped.
     - ``start_dropped`` of the gap bench
   * - ``walks_old_beats_owned``
     - A beat whose ID is in flight is used whether the ID is owned or not.
     - ``same_surface`` of the gap bench
   * - ``walks_ring_reset_late``
     - The ring reset's flag passes three more ``ring_clk`` flops ahead of
       its synchronizer into the core.
     - ``ring_reset_early`` of the gap bench

With each of the gap bench's patches, ``make walks`` failed in the case
aimed at it and passed the other two, at both periods and at seeds 1 to 12
(*Dropped starts and resets*, Planted faults).

Mutants that survive
--------------------

No run catches the three mutants below, and no test can, because each is
equivalent from every port that its testbench drives, for the reason given.
The sign-off command did not prove them equivalent, because its proofs start
from a state of zeros and stop after about a minute. It sets the first aside
by its rule for memory pins. The other two survive in the top's run.

**Push term of a write-queue entry's clock gate, stuck at 1** (partition,
``g_bank[5].u_queue``, entry 2). The entry is then loaded in every cycle in
which it is the write slot, pushed or not. The write slot holds a pixel only
while the queue is full. A queue becomes full only by a push in a cycle
without a pop, that is while the head is on its first word, so the next cycle
reads the head's second word and pops it. The register of the bank's write
data takes that word at the same edge that reloads the entry, and the entry
is free from that edge on. A free entry is read only while the queue is
empty, and then only into the write-data register while the bank's write
enable is low, which the bank ignores. The next push loads the entry with the
same word as the design does. The mutant therefore changes only the bank's
write-data pins while it does not write.

**Bit 80 of the scheduler's block-ready table, stuck at 1** (top). Bit 80 is
block 16 of half 1, the middle block of metadata line 5, and reads that
line's valid bit. It is read only while the walk stands at block 16 of half
1 or steps onto it from block 15. The walk leaves block 15 only by issuing
block 15's last plane, which needs block 15's ready flag, read a cycle
earlier from the same valid bit. A half's valid bits are cleared only when
the half is released, and that needs the half's color requests all issued,
which happens with block 63's last plane. Bit 80 is therefore 1 in every
cycle in which it is read, and the mutant changes nothing. The same holds
for the second and third block of every line. Only the first block of a
line can be reached before its line is written.
``a_issue_after_line`` checks the rule on which this rests.

**Compare of the older flag with both buffers full** (top,
``u_quadrant1.u_buffer_state``). Bit 1 of the constant in
``full_next == 2'b11`` is inverted. The branch before it already takes
``full_next == 2'b01``, so the mutant removes the branch that sets ``older``
to 0 when both buffers become full in one cycle, and it shows only then, with
``older`` at 1. At the top this never happens. A quadrant takes whole tiles
of 128 pairs into its two buffers in turn, at most one pair a cycle, so the
last pairs of its two buffers are at least 128 cycles apart. A buffer becomes
full at most 14 cycles after its last pair, because each of its queues holds
at most six pixels of two words. In the twelve runs of the top's testbench,
measured on a copy of the buffer state that prints both figures, the last
pairs were at least 128 cycles apart and every buffer showed full 4 cycles
after its last pair. A core reset empties both buffers, and
after a ring reset the tiles that had started finish whole. The top's
testbench cannot reach the case, and its coverage shows the branch as never
taken, so the mutant survives at the top. The partition testbench reaches it in ``+test=older``, which fails on the same
change planted in a copy of the buffer state ("older is 1 with buffer 0 full
from cycle 1187 and buffer 1 from cycle 1187"). ``a_full_one_at_a_time``
checks the rule on which this rests.

A third survivor of the top's earlier runs, the functional select of the
ring reset bypass stuck at 1 (``u_ring_reset_sync.u_bypass``), differs only
while ``test_mode`` is 1. The ring reset pulse in test mode of
``+test=ring_registers`` now catches it (see *Pecan-TLU design review*).


Read limit
==========

The L2 is shared by the GPU's ten loaders, and one loader can keep up to 108
reads in flight (64 color slots and 44 metadata lines). The ring register
READ_LIMIT, added in release 1.1, lets software cap that number for each
loader. *Pecan-TLU interface* (Read limit) states the rule at the ports. The
read limit lies wholly in the top's logic, and the partition, the ports and
the floorplan are those of release 1.0.

Registers and logic
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 14 32

   * - Register
     - Bits
     - Clock
     - Reset
     - Function
   * - ``u_ring_registers.read_limit``
     - 7
     - ring
     - ring reset
     - READ_LIMIT, written at index 8 and read back through the ring node
   * - ``u_config_crossing.pending_read_limit``
     - 7
     - ring
     - none
     - Copy taken at an accepted start, like the other ``pending_`` fields
   * - ``u_config_crossing.start_read_limit``
     - 7
     - core
     - core reset
     - The core's copy, loaded with the rest of the walk's configuration
   * - ``u_loader_core.u_axi_master.outstanding_q``
     - 7
     - core
     - ``axi_aresetn``
     - Reads accepted on AR and not yet returned
   * - ``u_loader_core.u_axi_master.retire_q``
     - 1
     - core
     - ``axi_aresetn``
     - A beat whose ID was in flight was captured in the last cycle
   * - ``u_loader_core.u_axi_master.limit_reached_q``
     - 1
     - core
     - none
     - No request may issue in this cycle

The count sits beside the ID table in the AXI read master and is reset with
it, by ``axi_aresetn`` alone, so reads in flight across a core reset stay
counted. It rises with the registered handshake (``handshake_valid_q``),
which is the event that sets an in-flight bit, and it falls with
``retire_q``, which is set by a captured beat whose ID is in flight. That is
the table's own clear condition, so a stray beat never lowers the count, and
the count always equals the number of in-flight bits plus ``retire_q``. The
decrement comes a cycle after the table clears its bit because the table
look-up and the count's adder together missed setup by 46 ps in an early
layout of release 1.1 (*Read limit ECO* run record). The count
then overstates the outstanding reads by one for one cycle after each
return, which can only hold a request back.

The flag ``limit_reached_q`` is registered from::

    requests_ahead = outstanding_q + handshake_valid_q + ar_valid_q + skid_valid_q

so that it counts every request at every place in the AR stage (the counted
ones, the registered handshake, the AR register and the buffer behind it),
and from the request issued in the same cycle (``issue_fire``)::

    limit_reached_q <= (L != 0) & (requests_ahead + issue_fire >= L)

L is ``start_read_limit``. The RTL does not add the four terms ahead of one
compare. It compares ``outstanding_q`` plus k with L for each k from 0 to 4
in parallel, and the number of the AR stage's flags that are set, plus the
late ``issue_fire``, selects among the five results (``reached_at``). The
assertion ``a_reached`` checks the selection without the issue against the
sum. The flag therefore rises at the edge at which
the last allowed request issues, and no request issues while it is high.
While L is not 0 and no reads are left from before a core reset,
``requests_ahead`` never exceeds L. It changes only when a request moves
between the places that it counts, when a beat returns, and when a request
issues, and a request issues only while the flag is low, that is while the
last cycle's ``requests_ahead`` and issue stayed below L. A read that is
newly presented on AR is itself counted in ``ar_valid_q``, so the reads that
were outstanding before it are fewer than L. A flag registered from the count
alone (finding E1) lets one request issue in the cycle after the flag was
computed and another in the cycle after that, so it exceeds L at every L.

Nothing is counted or uncounted at a core reset. The flag reads the AR
stage's flops directly, so whatever the reset does with the buffered
request, the next flag sees it. When the AR register is free at the reset's
edge, the buffered request moves into it and is presented, unowned, and it is
counted in ``ar_valid_q`` and then in the count. When the AR register is
stalled, the buffered request is dropped and leaves every flop (finding E2).
A core reset clears ``start_read_limit``, so L is 0 until the next start, and
the loader issues nothing before that start. The first issue comes at least
two cycles after the start's copy is loaded, so the flag has been computed
from the new L by then. The flag has no reset, because it is loaded in every
cycle. It reads 0 from the second edge at which the internal core reset is
low, once ``start_read_limit`` has been cleared.

The flag gates the handshake between the scheduler and the read master
(``issue_allowed``, the inverse of ``limit_reached_q``). It is one AND gate
on ``issue_valid`` into the master and one on ``issue_ready`` into the
scheduler, in ``tlu_loader_core``, so that neither side sees a transfer while
the flag is high. The flag and its gates act only on the issue input of the
AR stage's load, and nothing of the limit lies on the path of
``axi_arready``, which only selects the last multiplexer ahead of each field
of the AR register.

Cell estimate
-------------

The read limit's logic was estimated for release 1.1 from the RTL, one ASAP7
cell for a simple gate and an inverter behind most flops, because a flop here
has only an inverted output.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Cells
   * - 30 scan flops
     - 30
   * - READ_LIMIT write enable and decode
     - 9
   * - Pending copy and core copy, with the core copy's reset
     - 21
   * - Ring read path for bits 6 to 0 and VERSION bit 0
     - 22
   * - Count, a 7-bit add of +1 and -1
     - 25
   * - ``requests_ahead``, two compares with L and the select
     - 48
   * - Flag gate and ``meta_gap_q`` input
     - 6
   * - Inverters behind the new flops
     - 24
   * - Logic subtotal
     - 185
   * - Repair buffers and hold cells, about a quarter
     - 45
   * - Estimate
     - 230

In release 1.1 the logic came out at 208 cells against the 185 estimated,
because synthesis builds the two compares and the count with full adders and
an inverter behind most of them. With 49 repair and hold cells, 257 cells
were added in all (*Read limit ECO* run record).

How release 1.1 was made
------------------------

Release 1.1 was made as a functional ECO on release 1.0's routed top. Its RTL
and testbench changes were kept as patches, which the build applied to a copy
of release 1.0's sources, and synthesis of the patched copy gave a reference
netlist. The ECO
stage copied into release 1.0's routed database only the fan-in cones of the
new and changed registers, and put one AND gate on the net that carried
``issue_ready``, because release 1.0's netlist had no net for
``issue_valid``. Every existing cell stayed locked, only the new logic was
placed, repaired and routed, and the equivalence check proved the result
against the reference netlist. The ECO added 257 cells, removed 30 and moved
none, and the partition was not rebuilt. The run record *Read limit ECO*
gives the stage, its layouts and its sign-off.

The same RTL change now stands in the sources, and the top is synthesized and
laid out from them as a whole.

Isolated tiles
==============

The GPU's debug flow must be able to see the L2 reads of one tile at a time.
The ring register DEBUG serves this (index 9, bit 0 ISOLATE). With ISOLATE
at 1, no read of a tile is presented on AR while a read of an earlier tile of
the walk, or a read presented before the walk's start, is outstanding.
*Pecan-TLU interface* (Isolated tiles) states the rule at the ports, and
VERSION reads 32'h0001_0002. With ISOLATE at 0 the loader runs cycle for
cycle as release 1.2. The function lies wholly in the top's logic, and both
levels are synthesized and laid out with it from the sources.

ISOLATE is built from four parts:

* the register DEBUG in the ring registers, cleared by a ring reset,
* a pending copy, which a start takes with the rest of the pending set, and
  the core's copy, loaded with the walk's configuration,
* a hold flag in tile control, registered in every cycle, which keeps the
  next tile from being offered while any earlier read is left to issue or
  to return,
* the two conditions that the flag reads: ``reads_idle`` from the AXI read
  master, which also sees the reads that outlive a core reset, and
  ``colors_idle`` from the fetch scheduler.

Release 1.3 made the same function as a metal-only ECO on spare cells (How
release 1.3 made it, below).

Registers and signals
---------------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 14 32

   * - Register
     - Bits
     - Clock
     - Reset
     - Function
   * - ``u_ring_registers.debug_isolate``
     - 1
     - ring
     - ring reset
     - ISOLATE, written at index 9 and read back there as bit 0
   * - ``u_config_crossing.pending_isolate``
     - 1
     - ring
     - none
     - Copy taken at an accepted start, like ``pending_read_limit``
   * - ``u_config_crossing.start_isolate``
     - 1
     - core
     - core reset
     - The core's copy, loaded with the rest of the walk's configuration
   * - ``u_loader_core.u_tile_control.isolate_hold_q``
     - 1
     - core
     - none
     - The next tile may not be offered in this cycle

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Port
     - Direction and unit
     - Function
   * - ``reads_idle``
     - output of ``tlu_axi_read_master``
     - ``requests_ahead`` is 0
   * - ``colors_idle``
     - output of ``tlu_fetch_scheduler``
     - ``color_todo_q`` is 0 in both halves
   * - ``isolate``
     - input of ``tlu_tile_control``
     - ``start_isolate``, through ``tlu_loader_core``

The flag is registered in tile control in every cycle, and it gates the tile
offer::

    reads_idle      = (outstanding_q == 0) & ~handshake_valid_q & ~ar_valid_q & ~skid_valid_q
    colors_idle     = (color_todo_q == 2'b00)
    isolate_hold_q <= start_isolate & ~(reads_idle & colors_idle)
    tile_valid      = walk_active_q & tiles_left_q & ~ring_in_reset
                      & ~walk_stopping_q & ~isolate_hold_q

``reads_idle`` is ``requests_ahead == 0`` of the read limit, written term by
term, because a sum of 0 needs every term at 0. It covers the reads that are
counted (``outstanding_q``, which also holds ``retire_q``'s read until the
count falls), the registered handshake, the AR register and the buffer behind
it. The count, the registered handshake and the AR register are reset by
``axi_aresetn`` alone, so reads that outlive a core reset are seen.
``colors_idle`` is 1 when no tile has a color request left to issue.
``tiles_left_q`` holds the compare of the started tiles with the tile count
(see The 1.2 GHz speed grade).

Why every earlier read is seen
------------------------------

Whenever ``meta_active_q`` is 1, ``color_todo_q`` is not 0. Both are set at
the edge that takes a tile. The half's ``color_todo_q`` bit falls at the last
plane of block 63, which waits for metadata line 21, and line 21 is the
tile's last metadata request, whose issue clears ``meta_active_q``. A color
request needs its half's bit and a metadata request needs ``meta_active_q``,
so no request is issued in a cycle in which ``colors_idle`` is 1. In the
cycle after the flag was computed, the AR stage holds only requests that it
held then, so a flag computed from ``reads_idle`` and ``colors_idle`` at 1
means that every request of the earlier tiles has been presented and has
returned, and that none is waiting.

The flag is a cycle old, which can't let a second tile start. A tile taken
in cycle t sets ``meta_active_q``, so the scheduler's ``tile_ready`` is low in
cycle t+1. From cycle t+1 ``color_todo_q`` holds the tile's half, so the flag
is 1 from cycle t+2 until the tile's last color request has issued. That
request is in the AR stage from the next cycle, so ``reads_idle`` is already
0 in the cycle in which ``colors_idle`` rises, and the flag stays 1 until the
tile's last beat has been retired from the count.

The first offer of a walk sees the walk's own ISOLATE. The core loads
``start_isolate`` with the rest of its copy at the edge that raises the start
pulse, and ``walk_active_q`` rises at the next edge, so the flag for the first
offer is computed while ``start_isolate`` already holds the new value. The
flag therefore reads ``start_isolate`` itself, and the pending set enters the
core domain at the copy's registers alone.

The flag has no reset, because it is loaded in every cycle and
``walk_active_q`` is 0 while it may be unknown. A core reset clears
``start_isolate``, and the flag reads 0 from the second edge at which the
internal core reset is low. With ISOLATE at 0 the flag is 0 from the cycle
after the start pulse, the first in which the walk can offer a tile, so every
offer of the walk is release 1.2's.

The flag leaves the read limit alone. It acts on the tile offer and the limit
acts on the issue handshake, so READ_LIMIT holds within an isolated walk as
before.

The count falls three edges after the last beat of a tile is accepted on R,
and the flag one edge later. The next tile can then be taken at once, its
first metadata request issued in the next cycle and presented on AR in the
cycle after that, so the next tile's first read comes at the earliest six
cycles after the last beat of the tile before it.

Resets and register writes
--------------------------

A core reset clears ``start_isolate``, ``color_todo_q`` and
``meta_active_q``, and leaves the AR stage and the count, so the reads that
were in flight before it hold the first tile of the next isolated walk until
they have returned. A request that the reset moves from the buffer into a
free AR register is counted in ``ar_valid_q``.

A ring reset clears DEBUG, withdraws a pending start and leaves the core's
copy. The flag acts only on ``tile_valid``, so a tile that it holds back is
never started, and the walk ends once the tiles already started have been
sent. No tile is started later than 30 ``core_clk`` cycles after
``ring_rst_n`` falls, as *Pecan-TLU interface* (Ring reset alone) requires. A
hold placed after the tile is taken would let a held tile outlive the ring
reset.

A write of DEBUG takes effect at once in the register, which reads back the
new value. A running walk keeps the ISOLATE of its start, and a pending start
keeps the value copied when it was taken. The next accepted start copies the
new value.

Timing
------

The flag's fan-in starts at flops (``start_isolate``, ``outstanding_q``,
``handshake_valid_q``, ``ar_valid_q``, ``skid_valid_q`` and ``color_todo_q``)
and ends at ``isolate_hold_q``. The gate on the offer is one AND on
``tile_valid`` fed by that flop. ``tile_valid`` reaches only the tile take
(``tile_fire``) in tile control and the scheduler, and it is off the issue
decision and the AR stage.

Verification
------------

The pipeline model (*Protocol models*, Isolated tiles) steps the flag, the
core's copy of ISOLATE and the scheduler's tile take as the RTL does, and
checks that no read of a tile is presented while a read of another tile is at
the L2, and that the flag never holds a walk at ISOLATE 0. Three planted
faults make it fail: the flag from the scheduler alone, the flag from the
ISOLATE of the cycle before, and the flag without its ISOLATE term. The model
leaves out ring resets and writes of DEBUG in mid-walk, for which the
argument above and the testbench stand.

The testbench tests isolated walks in its twelve top-level runs: DEBUG and
VERSION in ``+test=ring_registers``, mid-walk writes of DEBUG in
``+test=start_pending``, READ_LIMIT 1 and 16 in ``+test=two_planes``, the
ring reset while a tile waits in ``+test=ring_reset``, the core reset with
reads outstanding in ``+test=core_reset``, stray beats in
``+test=l2_stress``, and an isolated walk after the limited one in
``+test=workload``. The L2 model fails a read of an isolated walk that is
presented while a read of another tile, another walk or a time before a core
reset is outstanding, or after a read of a later tile. The workload prints
the isolated walk's rate as its own figure (see The 1.2 GHz speed grade,
Verification). The gap bench adds a start dropped with DEBUG changed while
another is pending, and the early-release case of a ring reset while a tile
waits (Verification, Gap bench).

Two planted faults, the flag without ``reads_idle``
(``tests/faults/isolate_no_reads_idle.patch``) and the flag without
``colors_idle`` (``tests/faults/isolate_no_colors_idle.patch``), are fault
entries of both top configurations, ``pecan_tlu_1200`` and ``pecan_tlu``
(Verification, Planted faults).

How release 1.3 made it
-----------------------

Release 1.3 kept ISOLATE out of the sources. Its base layout was built from
release 1.2's RTL with spare cells at both levels, read VERSION
32'h0001_0001 and had no DEBUG. ISOLATE was then added to the routed top as
a metal-only ECO on those spares, in the sign-off configuration
``pecan_tlu_isolate``. The RTL and testbench changes stood as patches, which
``make eco-source`` applied to a copy of the sources, and ``make eco-synth``
synthesized the copy into the reference netlist for the ECO and for its
equivalence check. The ECO stage (``make eco``) took its gates from a table,
found its hooks in the routed netlist by their function, routed only the
nets that it touched, and added, removed, moved and resized no cell.
Synthesis had folded ``tile_valid`` into the tile take, so the offer gate
was one spare AND2 on the take's only root, net ``_23467_``. The change took
53 spares (4 SDFH flops, 14 NAND2, 10 NOR2, 8 AND2, 11 inverters, 3 OAI22,
2 AOI22 and one BUFx4), of which the ring side took 31 gates and 2 flops in
the ring corner's islands. It changed M1 to M7 and V1 to V6 and left M8, M9,
V7 and V8 as they were. The run record *ISOLATE in metal* gives the hooks
and the spares taken (Hooks and spares), the layers (Layers), flat timing
before and after (Timing before and after) and the failures on the way
(What failed on the way). Release 1.4 builds ISOLATE from the sources, and
the ECO stage, its patches and the ``pecan_tlu_isolate`` configuration have
left the build.

Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Core clock
     - 833 ps (1.2 GHz), and 943 ps (1.06 GHz) on the same layouts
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
the mean number of cycles per tile from the cycle in which tile 0 is complete
at every port to the cycle in which tile 39 is.


Measured figures
================

Loader
------

.. list-table::
   :header-rows: 1
   :widths: 26 18 26 30

   * - Figure
     - Estimate or limit
     - Measured
     - Run
   * - Tile rate, ``+test=workload`` (cycles per tile)
     - 160 or less
     - 152.1
     - Sign-off run quad_release1 (``signoff run signoff/tlu_quadrant.toml``,
       every check), at commit 810bf84. The record *Tile rate in the
       sustained workload* gives 152.5 at its own commit.
   * - Tile rate, ``+test=two_planes`` (every block with two planes)
     - 160 or less
     - 153.4, and 153.5 with bunched metadata
     - quad_release1. The same record gives 152.9 and 153.3.
   * - Tile rate, sustained phase of ``+test=four_fragments``
     - 160 or less
     - 152.6
     - quad_release1
   * - Tile rate, four fragments in every pixel
     - 278 or more (R channel)
     - 336.7
     - quad_release1
   * - WRITE_QUEUE_DEPTH
     - 4 (4 to 6 accepted)
     - 6
     - *Write-queue depth*
   * - ``tlu_quadrant`` cells at placement, taps aside, at depths 4, 5 and 6
     - about 21,000
     - 13,395, 15,180 and 16,461
     - *Write-queue depth*, in the earlier 129.6 um outline
   * - ``tlu_quadrant`` cells after layout, taps and fill aside
     - about 21,000
     - 21,530, of which 4,416 are hold buffers
     - quad_r6 and *Both levels: supply grid built before placement*
   * - ``tlu_quadrant`` utilization
     - 54% at RTL freeze, 52% to 56% in the floorplan check
     - 53.9% after global placement, 57.5% after layout
     - ``make ci-flow`` at commit 810bf84, and quad_r6
   * - ``pecan_tlu`` own cells
     - about 16,000
     - 28,009 synthesized, and 37,873 after layout, taps and fill aside, of
       which 5,555 are hold cells
     - top_release4; by unit and kind in Top-level cells

The tile rates of the two commits differ by up to 1.1 cycles per tile.
Between them the testbench's power-up reset was lengthened and an assertion
was taken out of the distributor's fill queue, and the loader's logic did not
change.

The cell count that is compared with 21,000 is the placed one, taps and fill
aside. WRITE_QUEUE_DEPTH is set within 4 to 6 to bring the partition nearest
21,000 cells, which is depth 6. At placement it stays 4,539 cells (22%)
below the estimate, and no logic was added to close the gap. The routed
partition has 21,565 cells, of which 4,452 are hold buffers added after the
clock tree and at global route, on scan paths and on the inputs, which may
change 25 ps before the mean.

The outline was first sized at depth 4, where it was 54.3% full, and then
widened to 151.2 um for depth 6. That is the outline frozen at RTL freeze
(see Outline at RTL freeze).

Partition sign-off
------------------

The figures below are from the sign-off run quad_r6 of ``tlu_quadrant``
(``signoff run signoff/tlu_quadrant.toml --record``, every check, on the
layout of *Both levels: supply grid built before placement*), which passed
all 27 of its checks. Paths that touch the banks rest on their typical-only
views and are estimates, and so are the power and the IR drop.

.. list-table:: Slack, ``func`` mode (ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock latency
   * - SS
     - +41.6
     - +32.9
     - 273
   * - TT
     - +88.4
     - +18.7
     - 194
   * - FF
     - +104.4
     - +7.7
     - 150

The worst setup path at SS runs from the ``fill_valid`` pin into the fill
input register. In ``shift`` mode the hold slacks are the same and setup has
over 5.1 ns. The latency is the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Clock skew at the registers, SS
     - 25 ps
     - 100 ps across both levels
   * - Skew of the port registers about the mean, SS
     - 12 ps
     - 47 ps
   * - Clock slew, TT
     - 29 ps
     - 60 ps
   * - Static IR drop, fed at the supply pin sites
     - 0.497% (3.48 mV), at the banks
     - 0.5%
   * - Power at TT on ``+test=workload``
     - 56.8 mW, of which the banks take 48.1 mW
     - none
   * - Cells after layout, taps and fill aside
     - 21,530
     -
   * - Wire
     - 186 mm on M2 to M6, no router markers
     -
   * - DRC
     - 0 violations; 22,946 markers in rules that the stock blocks also
       break are not judged
     - 0
   * - Coverage and mutants
     - 100% of lines and branches with the partition's own bench; mutants
       100% of all and 100% of control
     - 90%; 26 of 30 and 14 of 20

The kit has no LVS deck, so LVS traced the layout's metal and vias to the
cells' pins and extracted no devices, and the banks were taken as their LEF
pins. The same run passed the testbench runs at gate level from zero,
all-ones and two random power-up states, after synthesis and after layout.
The IR limit is shared out as 0.5% in a partition and 2.5% in the top (see
IR drop).

Top level
---------

The top's figures come from its sign-off run top_release4 (*Both levels:
supply grid built before placement*) and from flat timing of both levels on
the same layout. Sign-off times the top on the partition's Liberty views;
flat timing links both netlists and reads each partition copy's own
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Setup at SS, sign-off / flat
     - +13.7 ps / +12.6 ps
     - 0
   * - Hold at FF, sign-off / flat
     - +8.5 ps / +8.3 ps
     - 0
   * - Partition pins against their budgets, flat
     - all 2,236 inside, worst margin 7.7 ps
     - the budgets of *Pecan-TLU integration notes* (Partition budgets)
   * - Skew at the core-clock registers of both levels, flat
     - 76.6 ps at SS, 55.0 ps at FF
     - 100 ps
   * - Port registers about the mean clock arrival, SS
     - 37.7 ps (the AXI master's ``skid_valid_q``)
     - 47.15 ps
   * - Static IR drop at the assumed bump pads
     - 1.89% on VDD, 1.98% on VSS
     - 2.5% for the top
   * - DRC
     - 0 markers outside the classes that stock blocks also break
     - none
   * - Global route before detailed routing
     - 5 tracks over the derated capacity at 5 gcell edges
     - none, by the project's rule
   * - Power at TT on ``+test=workload``, partitions included
     - 336.0 mW
     - none
   * - Standard cells after layout, taps and fill aside
     - 37,873
     - about 16,000 estimated

Sign-off loads each partition at the centres of its supply pins, which are
the stack sites, so its IR figure describes the grid as it feeds the
partitions. The worst ``VDD`` node lies in the spine by the lower west
partition, the worst ``VSS`` node at reorder slice 5.

Release 1.2: power and area recovery
====================================

Release 1.2 keeps release 1.1's function and register interface and lays out
both levels again. Its changes are in the layout scripts, the partition's
budget table and the top's synthesis settings, and each is measured against
release 1.1 rebuilt from its commit (*Release 1.1 baseline* run record).

Partition inputs
----------------

The fill and read inputs take a minimum input delay of -10 ps, counted from
the copy's mean clock arrival. The top brings the partitions' registers to
the mean of its own, and the registers that drive these pins stay within its
share of skew, which left the earliest arrivals of release 1.1 at 11.8 ps
(read requests) and 7.9 ps (fill data) before a copy's mean at FF. At
-25 ps the partition padded nearly every input register. The top's repairs
before routing raise each fill and read pin's own hold check at FF to the
budget, and flat timing judges each pin against it in every corner and mode
(*Pecan-TLU integration notes*, Partition budgets).

Hold repair at the top
----------------------

From the clock tree to routed flat timing, hold moved by a mean of +15 ps on
port paths, +25 ps at the write-back stations, -3.8 ps on partition inputs
and +2 to +3 ps on scan hops and other paths. The repair after the clock tree
therefore takes the core ports' minimum delays 10 ps later than their
budgets (``wb_in`` aside, whose hold cells are moved into the side strip)
and asks 5 ps more of the partition inputs. The routed repair judges every
path against its budget alone. Since release 1.4 the repair at global route
repairs setup only (The 1.2 GHz speed grade, Repairs after the tree).

Scan chains
-----------

The chains are stitched by location after global placement, as before, and
ordered again after the clock tree. Each chain keeps its flops and its ends
and walks its leaves from the latest clock arrival at FF to the earliest,
the nearest first among leaves within 3 ps, so that a scan hop goes to a leaf
that the clock reaches no later. No chain segment ends on a synchronizer's
first stage.

Measured sizes
--------------

The counts below are those of release 1.2's layouts (``make
measure-cells-quadrant`` and ``make measure-cells-top``), with taps, fill,
decap, SRAMs and partitions aside. The tables by unit and kind follow.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Release 1.1
     - Release 1.2
   * - Partition
     - about 21,000
     - 21,530 (4,416 hold cells)
     - 18,136 (986 hold cells)
   * - Top
     - about 16,000
     - 38,100 (5,573 hold cells)
     - 36,361 (4,940 hold cells)
   * - Four partitions and the top
     - about 100,000
     - 124,220
     - 108,905

The total is 8,905 cells over the plan: the top is 20,361 cells over its
estimate and the four partitions are 11,456 under theirs (2,864 each). The
top's synthesis gives 26,947 cells, and its layout adds port buffers
(2,323), repair buffers (2,127), hold repair cells (3,885), clock-tree cells
(568) and tie copies (528). The estimate of about 16,000 was one figure for
logic that synthesis builds with an inverter behind most read registers
(*Top-level cells*) and that the layout pads for hold at the ports. Nothing
was padded or cut.

.. include:: counts/release_1_2_partition.rst

.. include:: counts/release_1_2_top.rst

Spare cells
===========

Release 1.3 lays out both levels again from release 1.2's RTL and flow, with
islands of spare cells in the base layers, and release 1.4's layouts keep
them. A later fix then costs metal only:
you connect spares that already stand near the logic to change, and no cell
is added or moved. The spares change no function. Every input is tied low,
every output is open, and the scan chains, equivalence, gate-level runs and
four-state runs see them as constant cells that drive nothing.

Mix
---

Each island holds the same mix of the kit's own cells, in the sizes and
thresholds that the level's netlist already uses, and one tie cell whose
output holds every spare input of the island low.

.. list-table:: Mix of one island
   :header-rows: 1
   :widths: 16 30 30 10

   * - Kind
     - Partition
     - Top
     - Count
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - SDFHx1_ASAP7_75t_R
     - 2
   * - ``nand``
     - NAND2x1_ASAP7_75t_R
     - NAND2xp5_ASAP7_75t_R
     - 2
   * - ``nor``
     - NOR2x1_ASAP7_75t_R
     - NOR2xp67_ASAP7_75t_R
     - 2
   * - ``and``
     - AND2x2_ASAP7_75t_R
     - AND2x2_ASAP7_75t_R
     - 1
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - INVx1_ASAP7_75t_R
     - 2
   * - ``buf``
     - BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
     - BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
     - 1 each
   * - ``ao`` (partition), ``aoi`` (top)
     - AO22x1_ASAP7_75t_R
     - AOI22xp5_ASAP7_75t_R
     - 1
   * - ``oai``
     - OAI22x1_ASAP7_75t_R
     - OAI22xp5_ASAP7_75t_R
     - 1
   * - ``xor``
     - XOR2x2_ASAP7_75t_R
     - XOR2xp5_ASAP7_75t_R
     - 1
   * - tie
     - TIELOx1_ASAP7_75t_R
     - TIELOx1_ASAP7_75t_R
     - 1

The top uses the xp5 and xp67 sizes that its synthesis may use, and the
partition the x1 and x2 sizes of the platform's list. The partition's netlist
has no AOI22, so its AND-OR spare is the AO22x1 that it does use. The kit has
no mux cell: an AO22 or an AOI22 with an inverter on the select is the 2:1
mux.

A spare is named ``spare_<island>_<kind><n>`` with a two-digit island number,
counted from the north-west row by row, and the island's tie cell
``spare_<island>_tie``, which drives the net ``spare_<island>_tie_low``.

What a change costs
-------------------

The kit's scan flop has only an inverted output and no reset, and a spare
flop stays a scan flop, with SI and SE tied low. A new register therefore
takes an inverter for its true output, and a reset takes a gate in front of
its data pin.

.. list-table:: Spares taken by one new piece of logic
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Spares
   * - Register without reset
     - 1 flop, 1 inverter
   * - Register with a synchronous reset
     - 1 flop, 1 gate (the data ANDed with the reset), 1 inverter
   * - Load enable on a register
     - 1 AO22 or AOI22, 1 inverter (the mux)
   * - One gate of logic
     - 1 spare of its kind, and 1 inverter where the kind has the other
       polarity (an AND from a NAND)
   * - A repeater on a long new wire
     - 1 buffer

One island thus takes two new registers with reset (2 flops, 2 gates and 2
inverters) and leaves 6 gates and both buffers for their logic. A change that
needs more uses the neighbouring islands, which stand at most one lattice
pitch away.

Islands whose area holds ``ring_clk`` registers, that is every island with
such a register within the coverage radius below, carry the mix twice (4
flops and 24 gates). Release 1.3's change on the ring side needs two ``ring_clk``
registers and about 20 gates (the decode of index 9, DEBUG's read-back,
VERSION and the copy of the pending set), counted as 2 flops and 25 gates.
The ring corner must hold at least twice that, 4 flops and 50 gates. Its five
doubled islands hold 20 flops and 120 gates, and the change as built took 2
flops and 31 gates of them on the ring side (Isolated tiles, How release
1.3 made it).

Grid
----

Every logic cell must have a spare of each kind within the coverage radius
R = 25 um. The islands stand on a square lattice of pitch P. Every point of a
lattice square lies within P/sqrt(2) of its nearest corner, so P = R sqrt(2)
= 35.36 um. On the row and site grid this is 35.37 um (131 rows of 0.27 um,
655 sites of 0.054 um), whose half-diagonal of 25.01 um the margin below
covers. An island may also stand at the centre of a square. Every point then
lies within P/2 = 17.7 um of a corner or a centre, which leaves 7.3 um of the
radius for the spread of an island and for cells that move after the islands
are placed.

The islands are chosen after global placement, among the corners and centres,
until every logic cell lies within R - 5 um = 20 um of one. Each step takes
the candidate that reaches the most cells not yet reached. The 5 um cover the
island's own spread (its cells legalize within 3.3 um of its place) and
the cells that move after global placement: in release 1.2's layouts 287 of
the partition's 15,041 logic cells and 130 of the top's 26,876 moved more
than 5 um from global placement to the final layout. A cell that no candidate reaches within
20 um is taken at 25 um. A candidate that falls in a macro, a partition, a
fence or a place kept free moves to the nearest spot on a row outside it,
2 um from the row's ends.

Each logic cell is taken at its global-placement point, moved onto the
nearest row as legalization will move it. A point that then falls in a
write-back station's fence, which the cell does not belong to, is taken at
the fence's nearer end instead. The fences span the channel's height, and
legalization keeps such a cell out of them: a scheduler register that global
placement left over a partition beside the west station's fence was
legalized 11 um east of the fence, and the islands chosen without this rule
left it 25.3 um from the nearest spare (run r14_t6).

The partition's lattice has a column in the middle of the west bank channel
(x = 75.708 um) and a row at y = 8.64 um. The top's lattice lies a quarter pitch
south-west of the die centre, so that no island stands where the clock trunk
branches to the four partitions. On two layouts with the lattice centred on
the die, flat timing at SS read 104 and 112 ps of skew at flops, over the
100 ps limit, and on three shifted ones 77 to 87 ps.

For coverage, a logic cell is every standard cell that is not physical (tap,
fill, decap, tie), not a buffer or delay cell, not an inverter that layout
added as a repeater, not a clock-tree cell or clock gate, not a spare, and not
in an excluded fence or behind one (below).

Places left out
---------------

The write-back stations' fences hold the two pipeline registers of a bus that
passes through, and nothing that a fix would change. Their end of the channel
is the top's most crowded place. The coverage check therefore leaves out the
cells in these two fences and the cells whose every input comes from their
registers through buffers (the inverters in front of ``wb_out`` and along the
bus).

The read stations hold logic that a fix could change: the input stage passes
on only the release of a buffer that the pins show full, and the output stage
masks the full flag of a buffer being released. Their cells are counted and
covered.

No island stands in any fence. The read stations are covered from the band of
rows under their fences, and the core reset synchronizer from around its
fence: with an island at that fence, flat timing at SS left ``u_quadrant0``'s
``core_rst_n`` 10.1 ps outside its budget. Nor does an island stand at either
end of the channel by the write-back pins, from the west edge to x = 60 um,
where release 1.2's global route overflowed, and from the east fence to the
east edge. Logic cells there are counted and covered from outside.

Spare flops' clock pins
-----------------------

A spare flop's clock pin is tied low in the base, as are D, SI and SE. The fix
chooses the domain, cuts the clock pin off the tie net and connects it to the
nearest leaf net of that domain's tree, in metal only. A tied flop loads no
tree, burns no clock power and stays out of the tree builder, which refuses a
flop kept from repair on a clock net. Joined to a leaf in the base, a spare
flop would also tie the ECO to that leaf's domain. The spare flops nearest
each domain's logic lie at most 38.0 um from a ``core_clk`` leaf driver and at
most 21.2 um from a ``ring_clk`` one (run r13, below). A spare flop far from
the ring corner can still take ``ring_clk`` in metal, over a longer wire.

Keeping the spares whole
------------------------

The islands are set down in the hook after global placement, once the scan
chains are stitched, so no chain reaches a spare. Every spare and its tie net
are kept from repair, sizing and buffer removal. The later steps that walk
flops or cells know the spares by name: the scan order after the clock tree
walks only the chains, the clock-tree repairs time registers on a clock, the
floorplan and scan checks and the scan shift simulation count spare flops
apart and require their inputs tied, the placement gate leaves their tied
clock pins out of the unclocked pins, and the cell counts give them a row of
their own.

``make check-spares-quadrant`` and ``make check-spares-top`` measure the
final layout: every logic cell's distance to the nearest spare of each kind,
and for each clock's logic the distance to the nearest spare flop. They also
check each island's mix, its tie and that no spare drives a net, and fail
when any distance exceeds R. ``make check-spares-bad`` works on a copy of
each level's layout. It measures the layout, takes out the island whose loss
leaves the largest distance from a logic cell to its nearest spare of a
kind, and passes only if the layout as it is passes and the copy fails on
distance alone, with that distance and cell in the row of that kind.
``make signoff`` runs all three beside ``check-frozen``, and the hand-off
manifest lists every spare with its master, place and island.

Measured
--------

The figures are those of run r13, the release 1.3 layouts of both levels in
the working build (*Spare cells in the base layouts*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Islands (with the mix twice)
     - 21 (0)
     - 39 (6)
   * - Spares and tie cells
     - 294 and 21
     - 630 and 39
   * - Share of the level's cells (taps, fill and decap aside)
     - 1.70% of 18,562
     - 1.78% of 37,493
   * - Spare area
     - 40.1 um2, 0.99% of the cells' 4,057 um2
     - 77.2 um2, 1.34% of 5,764 um2
   * - Worst distance of a logic cell to a spare of one kind
     - 21.2 um (``and``, ``inv``)
     - 21.7 um (``and``)
   * - Worst distance to a spare flop, ``core_clk`` / ``ring_clk`` logic
     - 20.7 um / -
     - 21.3 um / 17.0 um
   * - Ring corner (x under 7 um, y 50 to 195 um)
     - -
     - 5 islands, 20 flops and 120 gates
   * - Spares' own power at TT, all leakage
     - 39.7 nW a copy
     - 71.0 nW

The 1.2 GHz speed grade
=======================

A second GPU part runs its shader cores at 1.2 GHz (833 ps), with the same
loader slot, the same neighbours and the same L2. Release 1.4 builds both
levels at 833 ps with ISOLATE in the RTL and signs off the same layouts at
943 ps too, so one implementation serves both grades. What you see at the
ports does not change: a read takes five cycles from request to data, the
write-back bus has two stations, and the ring's rules and the register
interface are those of *Pecan-TLU interface*.

Configurations
--------------

The constraints of both levels take the core clock's period from
``SPEED_GRADE`` (Clocks and modes). Each grade has a sign-off configuration
for each level.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 16 32

   * - Configuration
     - Level
     - Period
     - ``SPEED_GRADE``
     - Partition run that the top reads
   * - ``tlu_quadrant_1200``
     - partition
     - 833 ps
     - 1200
     - -
   * - ``pecan_tlu_1200``
     - top
     - 833 ps
     - 1200
     - ``tlu_quadrant_1200``
   * - ``tlu_quadrant``
     - partition
     - 943 ps
     - 1060
     - -
   * - ``pecan_tlu``
     - top
     - 943 ps
     - 1060
     - ``tlu_quadrant``

Each top configuration names its own grade's partition run in the
partition's macro entry (``report``), so the top's power and IR drop count
the partitions at that grade's power. The SRAMs' power estimates scale with
the clock to 3.4 mW (fakeram7_128x64), 6.8 mW (fakeram7_64x256) and 2.3 mW
(fakeregfile_64x64) at 1.2 GHz, so the SRAMs draw about 141 mW where they
drew 124 mW. The IR drop limits stay at 0.5% in a partition and 2.5% at the
top.

Port budgets
------------

The neighbours keep their delays on every port, so each of the loader's
inside shares shrinks by the full 110 ps, as Top boundary gives them. The
ring keeps 2.0 ns outside against its own 5 ns clock as before, and the scan
ports take 40% of the period outside in ``func``.

Inputs with less than half the period
-------------------------------------

Half the period is 416.5 ps, and the AXI inputs and ``wb_in`` have less than
that inside. Such an input may reach only the D inputs of flops, through a
few gate levels, and never the enable of a clock gate. The enable must settle
before the clock reaches the gate, which is earlier than the gate's
registers by the gate and its branch of the tree, so a path into it loses
that time as well. In the first layout at 833 ps, both ``axi_arready`` into
the AR register's clock gate and ``wb_in`` bit 288 into the west station's
gate missed by far (see RTL changes for timing).

``make check-gate-enables-quadrant`` and ``make check-gate-enables-top`` list
every path from a data input port to a clock gate's enable (the test enable
aside) in the level's synthesized netlist, read with the ``func`` mode's
constraints, and fail on any one. They therefore hold every input, not only
the short ones. At the top each partition is a box with its ports, and the
partition is checked on its own. ``make check-gate-enables-bad`` joins
``read_req_valid`` to the enable of the partition's read port output gate in
a copy of the partition's netlist, and passes only when the check fails on
the copy and the one path that it lists beyond the netlist's own is that
one. ``make signoff`` runs all three. The checks do not count gate levels,
which timing judges. A port and an enable that are connected but have no
timed path between them are printed apart and do not fail the check.

The checks follow the timing graph, and the ``func`` mode's case analysis
holds ``scan_en`` and ``test_mode`` constant, so a path from either port
drops out. A netlist in which the test enable is joined to an ENA pin
therefore passes the check, which is a known weakness of it.

Partition budgets
-----------------

The budget table keeps its values in both grades, apart from
``fill_ready``, whose budget falls from 750 ps to 660 ps (Partition port
budgets). At 833 ps the partition therefore keeps 403 ps from its fill
inputs (513 ps at 943 ps), 353 ps from its read requests and to its read
outputs (463 ps), and 143 ps for ``fill_ready``. *Pecan-TLU integration
notes* (Partition budgets) gives the table.

Clock plan and skew
-------------------

Skew at flops must stay within 100 ps across both levels, and the top's tree
aims at 80 ps. The budgets still give the top 50 ps of skew, half the limit.
Sign-off holds the registers on port paths of each level within 5% of the
period of that level's mean clock arrival, 41.65 ps at 833 ps.

In release 1.3's top (run r13_top) the AXI read data and the read stations'
data reached their clock about 70 ps after the registers' mean, behind clock
gates deep in the tree, and hold repair padded those ports' input paths. At
833 ps these paths cannot spare the delay, so the tree now feeds port
registers early and the repairs keep setup in hand (Clocking). The
figures of the plan come from runs r14_base (commit 4513846, after the tree and at global route, never routed) and r14_top (the release layout), measured by ``make clock-plan-top`` (*Clock plan at 833 ps*).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before the plan
     - After
   * - Latest port register against the registers' mean, SS
     - +12.4 ps after the tree, +26.1 ps at global route (r14_base)
     - +19.1 ps after the tree, +21.7 ps routed (r14_top)
   * - Skew at flops across both levels, SS
     - 50.8 ps after the tree, 84.1 ps at global route (r14_base)
     - 71.2 ps after the tree, 92.2 ps routed (r14_top)
   * - Hold cells at the top
     - 2,820 after the tree, 3,905 at global route (r14_base); 5,576 routed in release 1.3 (r13)
     - 2,976 after the tree, 3,595 at global route, 6,953 routed, 2,232 of them on paths under 50 ps of setup slack (r14_top)

The partition runs the same step on its own port registers. In its first
layouts at 833 ps the gated write-queue entries on the fill paths reached
their clock up to 54 ps after the partition's mean (run
r14_q1), over the 41.65 ps of sign-off's clock check.
In the release layout the partition's port registers lie within 35.5 ps of
its mean at every corner (sign-off's clock check, run r14_quadrant).

The step on port registers leaves the rest of the top's tree as the tree
builder made it. The builder balances a clock gate's pin, and the gate and
the buffers below it come on top. In the first layouts at 833 ps about 1,500
of the top's 8,824 registers, behind the distributor's queue gates and on
leaves around them, reached their clock 25 to 57 ps after the mean at
placement estimates, and routed flat timing read 86 to 114 ps of skew at
flops between layouts that differed only in the grid (runs
r14_t3 and r14_t4). The top's tree therefore swaps the gates and clock
buffers of branches over 20 ps late to faster twins (Clocking). Feeding such
branches from higher in the tree instead was tried. It loaded the nets
above, made other branches later and read 136 ps of skew (run r14_t5).

Repairs after the tree
----------------------

Each port budget counts from the clock pin of the register nearest the
registers' mean, which the constraints find when they are read. The tree
stage reads them on placement estimates. In the first layout at 833 ps
(run r14_t1) the register found there
(``u_read_station1.shader_data[227]``) stood 23 ps before the mean on the
global route's wires and 20 ps before it once extracted, so every later
repair would have timed the ports about 20 ps off. The repair at global
route therefore reads the top's constraints again on the global route's
wires, and the routed repair reads them again on its extracted wires before
it repairs.

The repair at global route repairs setup only, and hold is left mainly to
the tree stage and the routed repair. The global route's estimates put the
west write-back station's clock 24 ps after the mean, where placement
estimates and extraction both put it 11 to 12 ps before, so hold cells
placed against those estimates on ``wb_in`` cost setup once the top is
extracted.

SRAM paths
----------

The SRAMs take 218 ps from clock to output in their views (240 ps with the
10% derate), need 50 ps of setup and have a minimum period of 157 ps, so
they run at 833 ps with room to spare. A bank read leaves 833 - 240 - 30 =
563 ps for the buffer select and the output register's setup between edges 3
and 4 of the read path (Pipeline and cycle budgets).

RTL changes for timing
----------------------

The first layout at 833 ps was synthesized and placed from the sources of
commit 4513846, with scan, clock gates, OCV and the uncertainty. Its path
reports called for the changes below, each of which stays behind the ports.
Slacks are at SS. "Placement" means ideal clocks after placement, "post-CTS"
propagated clocks after the tree, and "global route" the timing after the
flow's repairs at global route.

In the functional mode ``make flat-timing`` reports the worst setup slack of
each group of paths that a change addressed, from the groups listed in
``flow/pecan_tlu/timing_fix_paths.txt``, and stops when a group matches no
pin or has no timed path. The slack after each change is that report at SS
and 833 ps on the release layouts (run r14_top).

.. list-table::
   :header-rows: 1
   :widths: 34 16 34 16

   * - Change
     - Unit
     - Path report and slack before
     - Slack after
   * - AR stage: the fields load through a multiplexer that
       ``axi_arready`` selects, and the AR register's clock gate
       (``u_ar_gate``) is gone
     - ``tlu_axi_read_master``
     - ``axi_arready`` into the enable of ``u_ar_gate``: -204.3 ps
       post-CTS, -73.5 ps at global route as the flow reported it
     - +17.5 ps, ``axi_arready`` into the AR registers' D inputs
   * - R beat register: its eight 64-bit clock gates take
       ``~reads_idle``, a function of registers, in place of ``r_fire``
     - ``tlu_axi_read_master``
     - ``axi_rvalid & rready`` into the gates' enables: -12.4 ps post-CTS
     - +203.9 ps into the gates' enables
   * - Write-back stations: all 289 bits are registered in every cycle,
       with no payload clock gate
     - ``tlu_writeback_station``
     - ``wb_in`` bit 288 into the west station's gate enable: -56.1 ps at
       global route. Hold cells on ``wb_in`` cost the payload -279.3 ps in
       a timing report of the global route
     - +14.9 ps, ``wb_in`` into the west station's D inputs
   * - Tile offer: the compare of the started tiles with the tile count is
       kept in a register (``tiles_left_q``)
     - ``tlu_tile_control``
     - The 16-bit compare on the offer into the scheduler's take: -186.7 ps
       at placement
     - +164.5 ps into ``color_todo_q``
   * - Block look-up: the look-ups of the current and the next block are
       both registered in every cycle, and the next cycle selects between
       the registers
     - ``tlu_fetch_scheduler``
     - The issue decision choosing the index of the 128-entry plane table's
       look-up: -91.0 ps at placement
     - +117.1 ps into the look-up registers
   * - Read limit: the count is compared with the limit for each of the
       five possible additions in parallel, and the AR stage's flags and
       the issue select among the results
     - ``tlu_axi_read_master``
     - The sum of the count and the stage's three flags ahead of the
       compare: -71.1 ps at placement
     - +104.7 ps into ``limit_reached_q``
   * - Beat write register: its clock gates take the registered beat flag
       ``rvalid_q`` (``beat_arriving``) in place of ``beat_valid``
     - ``tlu_beat_steer``
     - ``beat_valid``, through the 128-entry ID table's look-up, into the
       gates' enables: -82.8 ps post-CTS
     - +322.0 ps into the gates' enables

The gates and registers that now load more often hold nothing that is read
outside the old cases:

* ``~reads_idle`` is 1 in every cycle in which a beat can arrive, because a
  beat returns only for a read that ``requests_ahead`` counts, and the R
  beat register is used only under ``rvalid_q``.
* The beat write register is read only in the cycle after an accepted beat,
  under ``slice_write_enable``.
* The interface leaves the write-back payload undefined while bit 288 is 0,
  so the stations need no load enable.

``tiles_left_q`` is loaded at a start from the start's tile count and at each
tile take from the compare that the next count will give, both from
registers. The assertion ``a_tiles_left`` checks it against the counts, and
``a_reached`` checks the read limit's selection against the sum (see
Assertions). The first form of the block look-up change selected between two
look-ups after them, and synthesis folded the select back into the table's
decode, so that path still missed by 67.6 ps at global route. The R beat
register and the stations' payload now clock in cycles without a beat. The
clock power that this adds lies within the sign-off runs' power figures and
was not measured apart.

Verification
------------

On the sources of commit 5a69a1e the locked testbench passes all 16 of its
runs. In the bench run of configuration ``pecan_tlu_1200`` on those
sources, the workload gives 152.3 cycles a tile at ISOLATE 0 and 234.3
cycles for the isolated walk. Release 1.3's records give 152.1 and 235.9
cycles at 943 ps (run r13_isolate). The bench's L2 model counts its latency
in ns, so the cycle figures move a little with the period.

On the same RTL ``make assertions`` passes all eight of its targets
(*Assertions and planted faults*, Run record). On the clean sources the gap
bench passed all 72 runs of its three cases at seeds 1 to 12 and both
periods (*Dropped starts and resets*, Planted faults).


Compact derivative
==================

A smaller GPU places the loader in a squarer slot. The L2 still lies along
the loader's north edge, the shader core along its south edge, the blend
unit to the west and the L2's write-back port to the east, but the slot is a
4:3 rectangle (width over height 1.320 to 1.346) of at most 80,706 um2, the
area of release 1.4's outline. The compact derivative implements the same
RTL as release 1.4's layouts in that slot at 1.06 GHz (943 ps) as a second
pair of layouts. The 2:1 outline of Outline at RTL freeze holds for release 1.4's
layouts, and the 4:3 slot holds for the derivative's. Every other target of
the loader holds in both: port budgets, clocks, modes, corners, OCV and
uncertainty, five cycles from read request to data at the pins, exactly two
write-back stations, partition utilization of 54%, plain channels of at most
12 um, skew at flops of at most 100 ps, SLVT at most 32% of cells, static IR
drop of 0.5% in a partition and 2.5% at the top, and one tile per 160 cycles.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Configuration
     - Level
     - Layout
   * - ``tlu_quadrant_compact``
     - partition
     - ``flow/tlu_quadrant_compact``: release 1.4's partition outline, with
       its ``fill_`` port on the north edge
   * - ``pecan_tlu_compact``
     - top
     - ``flow/pecan_tlu_compact``: the 4:3 outline, with the top's logic in
       a band along the north edge

Both are laid out at ``SPEED_GRADE`` 1060 from release 1.4's synthesized
netlists, which the two products share. The module names stay
``tlu_quadrant`` and ``pecan_tlu``. The top configuration names the compact
partition's sign-off run in its macro entry.

Compact floorplan
-----------------

::

          north: axi_ pins and core_clk over the middle of the band
   +--------------------------------------------------------------+
   | ring   | metadata |  eight reorder slices   | metadata |      |
   | corner | low  MY  |  distributor below them | high R0  |      |
   |W wb_in     north band, write-back bus on M4 and M6     wb_out E|
   |   +--fill pins----------+     +----------fill pins--+        |
   |   | u_quadrant0  MY     |     | u_quadrant1  R0     |        |
   |   +-read pins--+ +-read-+  V  +-read-+ +--read pins-+        |
   |            H: horizontal channel, plain                      |
   |   +--fill pins----------+  V  +----------fill pins--+        |
   |   | u_quadrant2  MY     |     | u_quadrant3  R0     |        |
   |   +-read pins--+ +-read-+     +-read-+ +--read pins-+        |
   |               south strip, read stations                     |
   +--------------------------------------------------------------+
          south: read0_ and read2_ west, read1_ and read3_ east

The top's logic and its ten SRAMs lie in a band along the north edge, and the
four partitions sit under it in two rows around a vertical channel. Quadrant q
keeps tile quadrant q, and the west partitions are mirrored (MY), as in
release 1.4. The outline follows from the partition, the band and the 4:3
slot:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Size (um)
     - Derivation
   * - Height
     - 246.24
     - South strip 6.48, two partitions of 86.4, channel H of 8.64 and the
       band of 58.32 (114 x 2.16 um). The strip and the channel are as
       narrow as their rows and pins allow, and the outline is as tall as
       the locked aspect and area allow at this width, so that the band
       gains their height (see below)
   * - Width
     - 325.296
     - The least width on the 0.432 um grid that holds two partitions,
       channel V and 6 um strips (753 x 0.432 um)
   * - Aspect, area
     - 1.3211, 80,101 um2
     - Locked goals 1.320 to 1.346 and at most 80,706 um2; a wider outline
       at this height would break the area goal before it neared 4/3
   * - Channel H
     - 8.64, from y = 92.88 to 101.52
     - Carries no horizontal bus: the upper partitions' read wires cross it
       on M7 and the lower partitions' ``fill_`` wires drop to their pins
       in it
   * - Channel V
     - 10.776, from x = 157.224 to 168.000
     - See below; under the 12 um limit
   * - West and east strips
     - 6.024 and 6.096
     - The rest of the width, with the copies on their track grids
   * - South strip
     - 6.48
     - The read stations' fences and eight rows for the port buffers
   * - Band
     - y = 187.92 to 246.24
     - Metadata macros at y = 190.08, 2.16 um above the upper partitions;
       reorder slices at y = 216.0, 1.08 um under the core's top

The first outline (325.296 x 244.08 um, aspect 1.3327, 79,398 um2) had a
band of 51.84 um over release 1.4's channel of 10.8 um and strip of
8.64 um. Its best layout left 1,340 detailed-route violations in the middle
of the band, where the buses that cross between the band's halves pass the
reorder slices on M6 alone and the logic rows under them (*Compact
derivative: first layouts*). The taller band adds 6.48 um of rows under the
slices, where M2 and M4 are free, and the same layout then routed without a
violation.

The partitions stand at (6.024, 101.52) MY for ``u_quadrant0``,
(168.000, 101.52) R0 for ``u_quadrant1``, (6.024, 6.48) MY for
``u_quadrant2`` and (168.000, 6.48) R0 for ``u_quadrant3``. Two grids fix
the columns. A partition's M5 pins lie on the top's 0.048 um tracks (offset
0.012 um) in both orientations when a MY copy's left edge is 0.024 um and an
R0 copy's is 0 modulo 0.048 um. The partition's M6 supply sites lie at
partition x 0.012 um (``VDD``) and 2.712 um (``VSS``) plus multiples of
5.4 um, and they fall under the same M9 straps in a MY and an R0 copy when
the distance between the copies' left edges, 151.2 um plus channel V, is
-0.024 um modulo 5.4 um. Channel V is therefore 10.776 um. The top's M9
straps then have their ``VSS`` centres at 3.312 um and their ``VDD`` centres
at 6.012 um plus multiples of 5.4 um (release 1.4: 3.792 and 6.492 um).

The reorder buffer's eight slices stand in one row at the top of the middle
of the band, under the AXI pins, each pair of slices facing an 8 um logic
channel. The distributor reads all eight slices for every quadrant, so it
lies under the slices in the middle of the band, and its output registers
drive the upper pair directly below the band and the lower pair about 95 um
further south, over the upper partitions on M7. The metadata macros stand
toward the band's ends, west and east of the slices across 20 um logic
channels, with their pins facing the slices. The scheduler takes its plane
counts as the beats are written and never reads the macros, so the fetch
loop stays by the AXI pins. In the first placement the metadata macros stood
in the middle of the band beside channel V with the slices outside them, and
the fill buses and the colors that cross between the halves could pass the
macros only on M6: the global route there ran 73,533 tracks over capacity
(*Compact derivative: first layouts*). The write-back bus enters on the west
edge at the height of the band and crosses it on its horizontal layers, M4
beside the macros and M6 over them (the macros block M1 to M4 only). Its
stations are fenced by the west and east edges inside the band. The read
stations are fenced in the south strip under the read pins, as in release
1.4, and the core reset synchronizer is fenced at the foot of the band just
above channel V. Both channels are plain: no stage is added for the lower
pair, and no station or synchronizer is fenced in them. The fill queues of
the lower pair gather in the last 21.6 um of channel V under the band. Below
that, down to channel H's level, the channel holds no cell, so that the
band's logic does not spill down the wires of the lower pair's fill buses
(*Top resets and handshakes: new layouts*). Its rows, and those of the side
strips beside the partitions, are taken out during placement, so that no end
cell stands under a blockage, and are back, empty and under their
blockages, in the final database.

Compact pins
------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 12 36

   * - Edge
     - Pins
     - Layer
     - Count
     - Span against the edge
   * - Top, north
     - ``axi_``, ``core_clk`` at the middle
     - M5
     - 575
     - 79.8 um of 325.3 um, over the metadata macros
   * - Top, west
     - ring, reset, scan and test pins from the north-west corner, then
       ``wb_in``
     - M4
     - 89 and 289
     - 17.1 um at 4 tracks and 27.7 um at 2 tracks, inside the band's
       57.2 um
   * - Top, east
     - ``wb_out``
     - M4
     - 289
     - 27.7 um at ``wb_in``'s height
   * - Top, south
     - ``read0_`` to ``read3_``
     - M5
     - 1,088
     - Under the partitions' read pins, the upper partition's on its pins'
       tracks and the lower one's two tracks east
   * - Partition, north
     - ``fill_``, ``core_clk`` at the middle, ``core_rst_n``, ``scan_``,
       ``test_mode``
     - M5
     - 307
     - About 59 um of 151.2 um at 4 tracks (0.192 um), centred
   * - Partition, south
     - ``read_``
     - M5
     - 272
     - About 78 um at 6 tracks (0.288 um), in a low half at the west end
       and a high half at the east end

An upper partition's read wires leave its south edge into channel H and
continue south over the lower partition on M7, while the lower partition's
``fill_`` wires come south over the upper partition on M7 and drop to its
north pins in channel H. A wire that rises from M5 to M7 and one that drops
from M7 to M5 cannot share a track column in the channel, so the ``fill_``
span and the two read spans take disjoint x ranges of the partition.

Inside the partition the eight banks stand in release 1.4's block of two
rows and four columns, each buffer's four banks facing one 16 um logic
channel, but in the middle of the partition. Data enters from the north
edge, so the fill input, the pointer expansion and the write queues lie
between the north edge and the banks, and the read port's registers lie
between the banks and the south edge. The scan chains end by the scan pins
on the north edge.

Compact clock tree
------------------

``core_clk`` enters at the middle of the north edge. The tree reaches the
band's registers and the four partition clock pins, each at the middle of its
partition's north edge: (81.624, 187.92) and (243.600, 187.92) um for the
upper pair, and the same x 95.04 um further south for the lower pair. The
branches to the lower pair run down channel V and are about 95 um longer, so
the delay buffers of the partition clock pins (Clocking) balance the pairs,
with fewer buffers on the lower pair. The tree is balanced at the
partitions' own insertion delay, and the port clock step runs at both levels
as in release 1.4.

Compact grid
------------

The grid is release 1.4's: 1.6 um M8 straps every 10.8 um, 1.6 um M9 straps
every 5.4 um for each rail at the offset above, one stack from M9 to every
partition supply site (432 ``VDD`` and 448 ``VSS`` a copy), and the SRAMs
strapped on M5. The band's SRAMs draw 28 mW (2 x 6 and 8 x 2 mW), the same as
release 1.4's spine, but along the north edge and under one row of the
assumed bump map (rows 50 um apart from 25 um in from the south edge, five
rows in the 246 um height). The IR drop shares stay 0.5% inside a partition
and 2.5% at the top. Release 1.4's reduced rail stacks at the west end of
its channel are not used, because the write-back bus no longer shares a
channel with the rest of the top.

Compact budgets
---------------

The partition keeps one constraint set in all four placements. Its ``fill_``
budget must cover the far pair's longest delay and the near pair's shortest,
with both channels plain. With *Pecan-TLU integration notes*' figures (a
repeated wire at 1.5 ps/um at SS, a register's clock to output of 60 ps and
a skew share of 50 ps):

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Ports
     - Worst case
     - Estimate
     - Budget
   * - ``fill_`` inputs, ``core_rst_n``
     - Lower pair: from the band's registers about 150 um to the farthest
       north pin
     - 60 + 225 + 50 = 335 ps
     - 400 ps (release 1.4's), minimum -10 ps
   * - ``fill_`` inputs
     - Upper pair: a register in the band a few um above its pin
     - held to -10 ps by the top's hold repair, as in release 1.4
     - -10 ps
   * - ``fill_ready``
     - Lower pair: about 150 um back to the distributor's issue logic
     - 225 + 350 + 50 + 35 = 660 ps
     - 680 ps
   * - ``read_``
     - Upper pair: about 95 um to the read stations, as release 1.4
     - as release 1.4
     - 450 ps

Release 1.4's worst distance was about 125 um (Partition port budgets), so
the far pair's worst wire grows by about 25 um, some 35 ps. In release 1.4's
flat timing at 943 ps (run r14_top, SS, func) the ``fill_`` inputs took at
most 311.0 ps outside the pins, ``fill_ready`` 528.1 to 585.6 ps and
``core_rst_n`` 193.9 to 283.9 ps, so the same paths 35 ps longer still fit
the inputs' 400 ps. The estimate for ``fill_ready`` equals release 1.4's
budget of 660 ps, so the compact partition's budget table (``constraints/tlu_quadrant_compact_budgets.txt``,
which its constraints read when ``BUDGET_TABLE`` names it) raises that one
row to 680 ps. The partition then keeps 943 - 30 - 680 = 233 ps on the
path. In the compact partition's first placement its register, inverter and
port buffer took 202.3 ps, because the register drives 10.8 fF, so a budget
of 700 ps left it 10.7 ps before the tree and 1.3 ps after it. At 680 ps the
top keeps 20 ps over the estimate and about 60 ps over release 1.4's
measured paths grown by 35 ps. Every other row equals release 1.4's table.
