====================
Pecan-TLU interface
====================

This document gives everything that you can see at the ports of
``pecan_tlu`` and ``tlu_quadrant`` and at the ring registers. The design
behind them is described in *Pecan-TLU specification*.

Every port other than the clocks is synchronous to ``core_clk``, except the
ring ports, which are synchronous to ``ring_clk``. Signals are active high
unless the name ends in ``_n`` or is ``axi_aresetn``. Cycle c of a clock is
the period that ends with the rising edge at which a signal is sampled. A
transfer on a valid and ready pair takes place in each cycle in which both
are high.


Top-level ports
===============

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 833 ps in the 1.2 GHz grade and 943 ps in the 1.06 GHz
       grade
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous at the pin, synchronized in the core domain
       for assertion and release
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, asynchronous at the pin, synchronized in the ring domain
       for assertion and release
   * - ``axi_aresetn``
     - in
     - 1
     - L2 interface reset, synchronous to ``core_clk``. Assert it only with
       the L2's own reset and only while ``core_rst_n`` is low, as at
       power-up.

AXI read master (north)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``axi_arvalid``
     - out
     - 1
     - Read request valid
   * - ``axi_arready``
     - in
     - 1
     - Read request ready
   * - ``axi_arid``
     - out
     - 7
     - 0 to 63 for a color slot, 64 + 32h + i for metadata line i (0 to 21)
       of buffer half h
   * - ``axi_araddr``
     - out
     - 40
     - Byte address, 64-byte aligned
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - High whenever the core domain is out of reset (see Resets)
   * - ``axi_rid``
     - in
     - 7
     - ID of the beat
   * - ``axi_rdata``
     - in
     - 512
     - One 64-byte line
   * - ``axi_rresp``
     - in
     - 2
     - Response. Anything but OKAY sets a sticky STATUS bit.
   * - ``axi_rlast``
     - in
     - 1
     - Ignored, because reads are single beats

Each read is one 64-byte beat. Integration ties the burst length to 0, the
size to 64 bytes and the burst type to INCR, because they are not ports.

Quad read ports (south)
-----------------------

N is 0 to 3, and port N serves tile quadrant N.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``readN_ready``
     - out
     - 1
     - The port accepts requests and releases while high
   * - ``readN_req_valid``
     - in
     - 1
     - Read request
   * - ``readN_req_buffer``
     - in
     - 1
     - Tile buffer 0 or 1
   * - ``readN_req_quad``
     - in
     - 6
     - Quad index {y[3:1], x[3:1]} within the quadrant
   * - ``readN_req_pair``
     - in
     - 1
     - Sample pair p, which returns samples 2p and 2p+1
   * - ``readN_release_valid``
     - in
     - 1
     - Release a full buffer
   * - ``readN_release_buffer``
     - in
     - 1
     - Buffer to release
   * - ``readN_data_valid``
     - out
     - 1
     - Read data valid
   * - ``readN_data``
     - out
     - 256
     - Bits 64pix+32s+31 to 64pix+32s hold sample 2p+s of pixel pix of the
       quad (pix = 2y[0] + x[0]). Holds the last word read while
       ``readN_data_valid`` is low.
   * - ``readN_full``
     - out
     - 2
     - Bit b is high while buffer b is full
   * - ``readN_older``
     - out
     - 1
     - The buffer that holds the older full tile

Write-back bus (west to east)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``wb_in``
     - in
     - 289
     - Bit 288 valid, bits 287 to 0 payload
   * - ``wb_out``
     - out
     - 289
     - ``wb_in`` delayed by two cycles

Control ring (west corner)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``ring_in_valid``
     - in
     - 1
     - A ring word is present
   * - ``ring_in_data``
     - in
     - 32
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - A ring word is present
   * - ``ring_out_data``
     - out
     - 32
     - Ring word. Holds the last word sent while ``ring_out_valid`` is
       low, and is 0 from a ring reset until the first word after it.

Scan and test (west)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 1 in mode ``shift``
   * - ``test_mode``
     - in
     - 1
     - 1 in mode ``shift``. The reset synchronizers are bypassed, so the
       internal reset follows the pin.
   * - ``scan_in``
     - in
     - 9
     - Chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - Driven 0 by the RTL. The chains are stitched after placement.


Partition ports
===============

``u_quadrant<q>`` is the partition of tile quadrant q. Its ``fill_`` inputs
come from the distributor, and its ``read_`` ports connect to the station
pair of ``read<q>_``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top's synchronizer, used as a plain
       synchronous reset
   * - ``scan_en``
     - in
     - 1
     - As at the top
   * - ``test_mode``
     - in
     - 1
     - Not read inside the partition, whose reset comes already
       synchronized from the top. The pin is kept so that every placement
       carries the same test controls as the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Core-domain chains. ``scan_out`` is driven 0 by the RTL.
   * - ``fill_valid``
     - in
     - 1
     - A pixel pair is present
   * - ``fill_ready``
     - out
     - 1
     - From a register (skid stage)
   * - ``fill_buffer``
     - in
     - 1
     - Buffer to write
   * - ``fill_block``
     - in
     - 4
     - Block within the quadrant, raster order of 4x4 blocks
   * - ``fill_pair``
     - in
     - 3
     - Pixel pair j, which is pixels 2j and 2j+1 of the block
   * - ``fill_last``
     - in
     - 1
     - Last pair of this tile for this quadrant
   * - ``fill_count``
     - in
     - 4
     - Bits 2e+1 to 2e hold the fragment count less one of pixel e of the
       pair
   * - ``fill_pointer``
     - in
     - 16
     - Bits 8e+2s+1 to 8e+2s hold sample pointer s of pixel e
   * - ``fill_color``
     - in
     - 256
     - Bits 128e+32k+31 to 128e+32k hold fragment k of pixel e. Fragments
       at or above the count are don't-care.
   * - ``read_ready``
     - out
     - 1
     - As ``readN_ready``
   * - ``read_req_valid``, ``read_req_buffer``, ``read_req_quad``,
       ``read_req_pair``
     - in
     - 1, 1, 6, 1
     - As at the top
   * - ``read_release_valid``, ``read_release_buffer``
     - in
     - 1, 1
     - As at the top
   * - ``read_data_valid``
     - out
     - 1
     - Read data valid
   * - ``read_data``
     - out
     - 256
     - As ``readN_data``
   * - ``read_full``
     - out
     - 2
     - From the buffer state registers
   * - ``read_older``
     - out
     - 1
     - From a register

In a pair, pixel e is pixel i = 2j + e of the block, which is pixel i mod 4
(raster) of quad i/4 (raster) of the block. Its quadrant coordinates are
x = 4(block mod 4) + 2(quad mod 2) + (pixel mod 2) and
y = 4(block / 4) + 2(quad / 2) + (pixel / 2).

At the partition, a read request made in cycle c returns its data in cycle
c+3, and ``read_full`` bit b falls two cycles after an accepted release of b.
A release of a buffer that is full empties it, whether or not the shader has
seen it full yet, so the shader must release only a buffer that it has seen
full. A release of a buffer that is not full is ignored.

A pair is accepted only while its buffer is empty or loading and the queues
have room. Once the pair with ``fill_last`` has been accepted, the buffer
takes no pair until it has become full and been released. The order of the
pairs within a tile is free, as long as the last pair sent carries
``fill_last``. ``read_full`` bit b rises once every word of the tile has been
written.


Quad reads
==========

The pixel at (X, Y) of the tile, with X to the east and Y to the south, lies
in quadrant 2(Y/16) + X/16 at quadrant coordinates x = X mod 16 and
y = Y mod 16.

A read request made in cycle c returns its data with ``readN_data_valid``
high in cycle c+5. The latency is exactly five cycles in all cases, and a
port can take a request in each cycle. A request, a release or both can be
made in one cycle. ``readN_ready`` is low only around a core reset (see
Resets).

The n-th tile that the loader sends after a core reset (n = 0, 1, ...) goes
into buffer n mod 2 of every quadrant, across walks. ``readN_full`` bit b
rises when all words of the tile in buffer b are written. While both buffers
are full, ``readN_older`` names the one that became full first. While one is
full, it names that one. While neither is full, it has no meaning, but it is
never unknown after a reset. If both became full in one cycle, it would name
buffer 0, which cannot happen with tiles of 128 pairs per quadrant.

A release of buffer b made in cycle c, while ``readN_full`` shows b full in
cycle c, empties it. Buffer b then reads as not full from cycle c+1, and
``readN_older`` names the other buffer from cycle c+1. A tile that finds its
buffer full waits until the shader releases it, so the tile rate then
follows the shader.

The station passes on only a release of a buffer that ``readN_full`` shows
full in that cycle. Any other release is dropped at the station, also one
made in the few cycles before a filling buffer is shown full, so an early
release can never empty a tile that the shader has not seen.


Write-back bus
==============

``wb_out`` bit 288 in cycle c+2 equals ``wb_in`` bit 288 in cycle c, exactly
two cycles, in every cycle. Bits 287 to 0 of ``wb_out`` equal those of
``wb_in`` two cycles earlier whenever ``wb_out`` bit 288 is 1, and are
undefined otherwise. The bus has no reset and no back pressure, so it passes
every beat unchanged through core and ring resets. ``wb_out`` is defined from
the second ``core_clk`` edge after ``wb_in`` is.


AXI read master
===============

The master follows AXI4. A request stays on AR with its ID and address
unchanged until ``axi_arready`` is high. Every beat is one line. R is never
stalled, so ``axi_rready`` is high in every cycle in which the core domain is
out of reset. The order of requests on AR is free, within these rules:

* An ID is in flight from the cycle in which its request enters the
  master's AR stage until its beat is accepted on R, through every core and
  ring reset. An ID is issued only when it is not in flight, so at most one
  beat per ID is ever outstanding.
* IDs 86 to 95 and 118 to 127 are never issued.
* Metadata line i of tile t is read from META_BASE + 2048t + 64i under ID
  64 + 32h + i, where h is the buffer half of the tile. Tiles alternate
  between the halves.
* Plane k of block b of tile t is read from COLOR_BASE + 16384t + 4096k + 64b
  under a color ID.

Addresses wrap at 2^40.

The outcome of stray and error beats is given under Requests that meet.


Control ring
============

Ring words
----------

Every word on ``ring_in_data`` is qualified by ``ring_in_valid``, one word
per ``ring_clk`` cycle. A request is two words, a header and then a data
word. The data word is the next valid word after the header, and cycles
without a valid word can come between them. The node forwards each word one
cycle later on ``ring_out_data`` with ``ring_out_valid``, so a word sampled
at edge k is sampled downstream at edge k+1. Words can arrive back to back.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 30
     - Kind: 00 idle, 01 write request, 10 read request, 11 response
   * - 29 to 24
     - Hop count
   * - 23 to 8
     - Zero
   * - 7 to 0
     - Register index

.. list-table:: Node actions
   :header-rows: 1
   :widths: 25 75

   * - Header
     - Words sent on
   * - Kind 01 or 10, hop count not 0
     - The header with the hop count less one, then the data word unchanged
   * - Kind 01, hop count 0
     - The register is written with the data word. The node sends the
       header with its kind changed to 11 and then the data word as
       received.
   * - Kind 10, hop count 0
     - The header with its kind changed to 11, and then the register's value
       in place of the data word
   * - Kind 11
     - The header and its data word unchanged, with no change to the hop
       count
   * - Kind 00
     - The header unchanged, bits 29 to 0 included. No data word follows.

A read returns the value after all writes whose data word arrived earlier.
The index is compared in all 8 bits. A write to a read-only or unused index
is ignored, and the response still echoes the data word.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 14 50

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - VERSION
     - RO
     - 32'h0001_0002
     - Constant, as in release 1.3's ECO'd top. Releases 1.1 and 1.2 and
       release 1.3's base layout, which have no DEBUG, read 32'h0001_0001.
       Release 1.0, which has no READ_LIMIT, reads 32'h0001_0000.
   * - 1
     - CONTROL
     - WO
     - 0
     - Writing bit 0 as 1 is a start command. Reads return 0.
   * - 2
     - META_BASE_LO
     - RW
     - 0
     - Bits 31 to 11 hold address bits 31 to 11. Bits 10 to 0 read 0.
   * - 3
     - META_BASE_HI
     - RW
     - 0
     - Bits 7 to 0 hold address bits 39 to 32. Other bits read 0.
   * - 4
     - COLOR_BASE_LO
     - RW
     - 0
     - Bits 31 to 14 hold address bits 31 to 14. Bits 13 to 0 read 0.
   * - 5
     - COLOR_BASE_HI
     - RW
     - 0
     - Bits 7 to 0 hold address bits 39 to 32. Other bits read 0.
   * - 6
     - TILE_COUNT
     - RW
     - 0
     - Bits 15 to 0 hold the number of tiles in a walk. Other bits read 0.
   * - 7
     - STATUS
     - RO
     - 0
     - See below
   * - 8
     - READ_LIMIT
     - RW
     - 0
     - Bits 6 to 0 hold the read limit L (see Read limit). Other bits read 0.
       Release 1.0 reads 0 here and ignores writes.
   * - 9
     - DEBUG
     - RW
     - 0
     - Bit 0 is ISOLATE (see Isolated tiles). Other bits read 0. Releases
       1.0 to 1.2 and release 1.3's base layout read 0 here and ignore
       writes.
   * - 10 to 255
     - none
     - none
     - 0
     - Read 0, writes ignored

All registers are cleared by a ring reset, and by nothing else.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bits
     - Name
     - Domain
     - Set and cleared
   * - 0
     - Busy
     - core
     - Set when the core loads a walk of one or more tiles. Cleared when all
       four quadrants have taken the last pair of the walk's last tile, or
       of its last started tile after a ring reset, and by a core reset.
       Also reads 1 from the core's load of a start until the ring side has
       seen it, so that a start never reads as neither pending nor busy.
   * - 1
     - Start pending
     - ring
     - Set when a start is taken into the pending set. Cleared once the
       returned status shows that the core has loaded it, and by a ring
       reset. From a start that is taken until the end of its walk, bit 0 or
       bit 1 reads 1 in each read.
   * - 2
     - Pointer error
     - core
     - Sticky. Set when a pixel pair with a sample pointer at or above its
       pixel's count is read from the reorder buffer. Cleared when the core
       loads a walk, and by a core reset.
   * - 3
     - AXI error
     - core
     - Sticky. Set by a beat that is used and has a response other than
       OKAY. Discarded and stray beats never set it. Cleared as bit 2.
   * - 4
     - Start dropped
     - ring
     - Sticky. Set when a start finds another one pending. Cleared when a
       later start is taken into the pending set, and by a ring reset.
   * - 5
     - Stray beat
     - core
     - Sticky. Set by a beat whose ID is not in flight. Cleared as bit 2.
   * - 15 to 6
     - none
     - none
     - Read 0
   * - 31 to 16
     - Tiles completed
     - core
     - Tiles of the current or last walk whose last pair all four quadrants
       have taken. Cleared when the core loads a walk, and by a core reset.

The core-domain bits of STATUS come from a snapshot that is refreshed about
every seven ``ring_clk`` cycles, so they are at most eight cycles old when
they are read. After a ring reset they read 0 until the first snapshot
arrives. During a core reset they show the loader's reset values, except
that bit 0 also reads 1 until the ring side has seen a load made before the
reset.

A start command copies META_BASE, COLOR_BASE, TILE_COUNT, READ_LIMIT and
DEBUG into the pending set. The core takes the pending set as its walk once
it is idle, within eight ``ring_clk`` cycles of the start's data word if no
walk is running and the core is out of reset. A start with TILE_COUNT of 0
is taken like any other (bit 4 is cleared), loads the configuration and
clears the core STATUS bits, but fetches nothing. Bit 0 then reads 1 only
until the ring side has seen the load.

Read limit
----------

A walk runs at the limit L that READ_LIMIT held when its start was taken into
the pending set, so a write in mid-walk acts from the next start. With L = 0
there is no limit, and the loader behaves cycle for cycle as release 1.0,
which has no read limit. With L from 1 to 127 the rule is:

* A read is outstanding from the cycle in which ``axi_arvalid`` first
  presents it until its beat is accepted on R (``axi_rvalid`` and
  ``axi_rready`` both high), whether the beat is used or discarded.
* A read is first presented on AR only while fewer than L reads are
  outstanding. The read being presented is not counted. A read that waits on
  AR (``axi_arvalid`` high and ``axi_arready`` low) stays presented, as AXI
  requires, even when a core reset and a start with a lower L come while it
  waits.
* A beat whose ID is not in flight ends no read.
* Reads in flight from before a core reset stay outstanding until their
  beats return, because the L2 still holds them. After a core reset and a
  start with a lower L, more than L reads can be outstanding, and the
  loader then presents nothing until fewer than L are.

The loader may present a read up to four cycles after the rule first allows
it, because its count of outstanding reads falls three edges after a beat is
accepted, and a metadata read up to seven, because metadata reads are kept
four issue cycles apart. It never presents one that the rule forbids. The loader can keep up to
108 reads in flight (64 color slots and 44 metadata lines), so a limit of 108
or more has no effect.


Isolated tiles
--------------

A walk runs with the ISOLATE bit that DEBUG held when its start was taken
into the pending set, so a write in mid-walk acts from the next start. With
ISOLATE at 0 the loader behaves cycle for cycle as release 1.2. With
ISOLATE at 1 the reads of one tile are seen on the L2 apart from those of any
other tile:

* A read is outstanding as under Read limit, from its first presentation on
  AR until its beat is accepted on R.
* No read of a tile is presented while a read of an earlier tile of the walk,
  or a read presented before the walk's start, is outstanding. Reads that
  were in flight at a core reset count as earlier reads for the next walk.
* Every read of a tile is presented before any read of a later tile of the
  walk, so tiles never interleave at the ports, even at a READ_LIMIT of 1.
* A tile whose reads wait is not started, so it is not among the tiles
  that the walk may still start after a ring reset (see Resets).

READ_LIMIT applies within a tile as before. The loader starts the next tile
six cycles after the last beat of the tile before it is accepted, or later
while the tile two before it is still being sent to the quadrants, and each
tile then waits for its own metadata before its colors, so an isolated walk
runs at well under one tile per 160 cycles. ISOLATE serves debug, not
sustained traffic.


Resets
======

Timing at the pins
------------------

Edge n is the n-th rising edge of the domain's clock after the reset pin
changes. Each reset pin must stay low for at least four cycles of its clock.
At power-up, ``core_rst_n``, ``ring_rst_n`` and ``axi_aresetn`` must be low
together for at least six ``ring_clk`` cycles before any of them rises.
Because assertion is synchronized too, no flop takes its reset value before
its synchronizer has seen the pin low, and a shorter power-up reset can let
the core take a start from ring-domain flops that still hold their power-up
state.
The first synchronizer stage can take the new value at edge 1 or, when it
resolves late, at edge 2, so each figure below has two values. Both can
occur in silicon, and a test must pass with either.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - After the pin falls
     - After the pin rises
   * - Internal reset changes
     - after edge 2 or 3
     - after edge 2 or 3
   * - State is cleared, or runs again
     - at edge 3 or 4
     - from edge 3 or 4
   * - ``readN_ready`` and ``axi_rready``
     - low from the cycle after edge 3 or 4
     - high from the cycle after edge 3 or 4
   * - Ring words
     - dropped from edge 3 or 4
     - dropped up to edge 2 or 3, accepted from edge 3 or 4

The ring has no ready signal, so the ring controller must send nothing in the
three ``ring_clk`` cycles after ``ring_rst_n`` rises. The first word that it
sends is sampled at edge 4 or later, and is always accepted. ``ring_out_valid``
and ``ring_out_data`` are 0 from edge 3 or 4 after ``ring_rst_n`` falls until
the first accepted word leaves the node.

``axi_aresetn`` is sampled by a register (bypassed when ``test_mode`` is 1),
so the ID table and the AR register's fields are cleared at the second edge
after it falls. The register's valid bit is also cleared from the pin, so
``axi_arvalid`` is low from the first edge that samples ``axi_aresetn`` low,
and rises no earlier than the second edge after it rises. Integration must assert ``axi_aresetn`` only while ``core_rst_n`` is
low, and hold ``core_rst_n`` low for as long as ``axi_aresetn`` is low. The
L2 drops all reads in flight with its own reset, and ``axi_aresetn`` alone in
mid-walk would clear the table under reads that the loader still waits for,
so the loader would hang until a core reset.

No transfer during reset
------------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Ports
     - While the logic behind them is in reset
   * - ``readN_``
     - ``readN_ready`` is low, and requests and releases are ignored.
       ``readN_data_valid`` and both ``readN_full`` bits are low.
   * - ``axi_`` R
     - ``axi_rready`` is low in a core reset. The L2 keeps its beats until
       the reset ends. The R capture register is not in a core reset, so a
       beat taken in the last cycle before ``axi_rready`` falls is retired
       and discarded.
   * - ``axi_`` AR
     - The AR output register is not in a core or ring reset. A request that
       waits there when a core reset begins stays until the L2 accepts it,
       and no new request is made until the reset ends. A second request can
       wait in the buffer behind the AR register. If the AR register is free
       (``axi_arvalid`` low, or ``axi_arready`` high) at the edge at which
       the core reset takes effect, that request moves into it and is
       presented, and its beat is discarded when it returns. If the AR
       register is stalled at that edge, the request is dropped and never
       presented.
   * - ``ring_in_``
     - Words are dropped in a ring reset. ``ring_out_valid`` is low.
   * - ``wb_in``
     - The stations have no reset, and all beats pass.

A read accepted in the five cycles before ``readN_ready`` falls may lose its
data. Its ``readN_data_valid`` pulse appears in the usual cycle or not at
all. Releases accepted in those cycles have no effect beyond the reset,
which empties both buffers.

Core reset alone
----------------

The walk ends, and the loader stays idle until the next start. Both buffers
of all quadrants are empty, the buffer toggles start again at buffer 0, and
the core STATUS bits and the tile count read 0. The ring registers keep their
values, and the ring works through the reset. A start made during the reset,
or pending when it began, is loaded once the reset ends. A start that the
core had already loaded is lost with its walk and is not loaded again. Reads
in flight on AXI still return
after the reset and are discarded, and no ID is issued again before its old
beat has returned. A walk started after the reset therefore fetches only
fresh data. The core's copy of READ_LIMIT is cleared with the rest of the
configuration, and reads in flight stay outstanding for the read limit until
their beats return.

Ring reset alone
----------------

All ring registers and STATUS bit 4 are cleared, and a pending start is
withdrawn. A pending start is either taken whole by the core or not at all,
and which one happens is free. The core keeps its copy of the configuration,
requests no new tile, and ends the walk once the tiles already started have
been sent, even when the ring reset is over by then. A tile is started when
its first metadata request is issued, and no tile is started later than 30
``core_clk`` cycles after ``ring_rst_n`` falls. The quadrants keep
their buffers, and the read ports work through the reset. A request whose
header or data word is dropped by the reset is lost, with no response.

Overlapping resets
------------------

When both resets overlap, each domain behaves as in its own reset. The ring
registers are at 0 once both end, and the loader is idle unless it has taken a
pending start whole, as under Ring reset alone. No combination of
core and ring resets clears the IDs in flight, so reads that were in flight
are still discarded when they return. Only ``axi_aresetn`` clears them.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read of a buffer that is loading (a read and a write at one bank)
     - The write wins. The read returns undefined data with
       ``readN_data_valid`` in the usual cycle, and the load is not delayed.
   * - Read of an empty buffer
     - Undefined data in the usual cycle
   * - Read in the same cycle as the release of its buffer, or in one of
       the two cycles after it
     - The read goes first and returns the released tile's data
   * - Read three or more cycles after the release of its buffer
     - Undefined data in the usual cycle
   * - Release of a buffer that ``readN_full`` does not show full in that
       cycle, including a second release of one buffer and one made just
       before a filling buffer is shown full
     - Dropped at the station. The buffer keeps its state.
   * - Beat whose ID is not in flight
     - Discarded. STATUS bit 5 is set.
   * - Beat with a response other than OKAY
     - The data is used as it is. STATUS bit 3 is set.
   * - Beat for a request made before a core reset, or accepted on AR after
       the reset began
     - Discarded. No STATUS bit is set.
   * - Sample pointer at or above the pixel's fragment count
     - The sample takes fragment 0. STATUS bit 2 is set.
   * - Start while no walk runs and none is pending
     - The core takes it at once.
   * - Start while a walk runs
     - It waits in the pending set (STATUS bit 1). The running walk keeps
       its own configuration to its end, and the new walk starts after the
       running walk's last tile has been sent.
   * - Start while another start is pending
     - Dropped. STATUS bit 4 is set, and the pending start keeps its
       configuration.
   * - Register write while a start is pending or a walk runs
     - The register takes the value. Neither the pending start nor the
       running walk changes. This holds for READ_LIMIT too.
   * - Start at a READ_LIMIT of L while L or more reads are still
       outstanding from before a core reset
     - The walk is loaded, and nothing is presented on AR until fewer than L
       reads are outstanding.
   * - Ring access during a ring reset
     - Dropped, with no response
   * - Ring access during a core reset
     - Served as usual. STATUS shows the core bits cleared, and a start is
       loaded once the core reset ends.
   * - Write-back beat during any reset
     - Passed unchanged two cycles later
