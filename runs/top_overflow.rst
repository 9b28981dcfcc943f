======================================================
Top level: global-route overflow at the write-back bus
======================================================

The write-back bus crosses the top in the 10.8 um channel between the
partition rows: 289 bits from the ``wb_in`` pins on the west edge into the
west station, 370 um east to the east station, and out to ``wb_out``. This
run took the top from the placement of the run in "Top level: clock tree and
global route" through its clock tree and global route again, with changes to
the clock tree hook only (``flow/pecan_tlu/cts_repair.tcl``). Targets: ``make
cts-top grt-top congestion-top``. A second run from the synthesized netlist
(``make place-top cts-top grt-top congestion-top``, eight threads) gave the
same overflow to the track. Slack is the flow's own at
global route, both corners on estimated wires, not sign-off's.

Cause
=====

The overflow is horizontal, in gcell columns of the channel where the bus
already fills most of the tracks. At x = 108.9 um, away from both stations,
18 of the 19 gcells of the column are over capacity (354 tracks of derated
capacity, 381 used), and 66 of the nets there are ``read_data`` outputs of
``u_quadrant0`` on their way along the channel. At the stations, local wiring
came on top of the bus.

The west station was clocked late. Its payload registers hang under their
clock gate, and the tree reached the gate over a branch that ran from the
channel at x = 85 um down to the south edge (``clkbuf_3_0__f_core_clk`` at
y = 3 um) and back up. At FF, on placement estimates, the payload registers
saw the clock at 285 ps against 234 ps at the reference register of the port
budgets::

    u_writeback_west.payload[100]$_DFF_P_/CLK   285.2
    clock uncertainty                            8.0
    library hold time                            7.5
    input613 (BUFx4) hold24050 (HB3) hold24051 (HB2) hold25216 (HB1)

With the 0 ps minimum input delay of ``wb_in``, hold repair put two or three
HB cells on each bit: 703 of them stood in the 30 x 10.8 um station fence.

The station's gated clock buffers were outside its fence. The fence kept out
the 12 buffers that the tree builder added under each station's gate, and the
legalizer stacked them on the fence's inner edge at x = 36.5 um, so leaves
whose registers centred at x = 16 to 33 um ran their clock wires back along
the channel. The east station's buffers stood at both ends of its fence in
the same way.

Fix
===

Three steps were added to the clock tree hook, before its repair:

* the west station's clock gate is fed by a buffer of its own from the
  highest trunk net whose driver lies within 150 um of it
  (``clknet_2_0_0_core_clk``, 68.5 um away), placed beside that driver so
  that the trunk does not carry the wire to the station;
* delay buffers are then added in front of the gate while ``wb_in`` still
  meets hold into the payload registers by 5 ps before repair (one buffer,
  +14.3 ps left);
* the buffers under both stations' gates join the station fence and are
  placed at the middle of their sinks, leaves first, before legalization.

The east station keeps its branch, because an earlier clock there would come
off the setup of the bus between the stations. The port budgets and the hold
margin are unchanged.

Results
=======

Overflow of the global route after its repairs, in tracks over the router's
derated capacity, with the worst gcell in each region:

.. list-table::
   :header-rows: 1

   * - Run
     - Whole die
     - Band across the spine
     - West channel
     - East channel
   * - Before
     - 479
     - 19 (113%)
     - 322 (156%)
     - 84 (117%)
   * - After
     - 387
     - 26 (114%)
     - 181 (129%)
     - 87 (122%)

The router's own count after the change: ``383 gcell edges exceed the
adjusted capacity by 387 tracks; all have free tracks``.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Before
     - After
   * - Setup WNS / TNS (ps)
     - +5.2 / 0
     - +18.7 / 0
   * - Hold WNS (ps)
     - +7.2
     - +3.5
   * - Standard cells, taps included
     - 45,942
     - 45,450
   * - Standard-cell area (um2)
     - 6,162
     - 6,077
   * - Hold buffers added at the tree / at global route
     - 2,625 / 1,065
     - 2,048 / 1,076
   * - HB cells in the west station fence
     - 703
     - 124

Of the 124 HB cells left in the fence, 96 are ``wb_in`` port buffers and 24
slew buffers that repair sized to HB cells, and four are hold cells.

Tried and not kept
==================

.. list-table::
   :header-rows: 1

   * - Change
     - Whole die
     - West channel
     - Setup WNS (ps)
     - Outcome
   * - Gate fed from the trunk, buffer beside the gate, no delay
     - 356
     - 194
     - -3.5
     - The registers came 123 ps ahead of the mean at SS, which failed the
       setup of ``wb_in[288]`` into the gate's enable. About 500 more HB
       cells stood by the read stations in the south strip, likely from the
       wire that the buffer hung on the trunk (not measured).
   * - Gate fed from beside the trunk driver, with the delay loop
     - 408
     - 248
     - +14.6
     - Kept, and built on.
   * - As kept, with the station's clock buffers placed root first
     - 349
     - 173
     - +7.5
     - Same buffers as kept in another order. The 38 tracks between this
       and the kept run mark the spread between runs that differ only in
       detail.
   * - As kept, with the scan inputs of 155 west registers moved ahead of
       the bus's first output buffer
     - 377
     - 194
     - +10.0
     - No gain beyond the spread, reverted.
   * - Each station fence cut into three slices of 96 bits (placement run
       again)
     - 596
     - 254
     - not read
     - The east channel rose to 183 tracks. The new tree had no early trunk
       net within the 80 um reach used then, so ``wb_in`` missed hold by
       50 ps before repair. Reverted.
   * - Both station fences 45 um long instead of 30 (placement run again)
     - 1,109
     - 276
     - +27.2
     - The east channel rose to 725 tracks. Reverted.

Open
====

Overflow is not zero, so detailed routing, the final database and sign-off
were not started. Every gcell over capacity still has free tracks before
derating.

The channel is short of horizontal tracks even away from the stations: the
bus and ``u_quadrant0``'s read data alone fill the west channel's derated
capacity. Fixes at the stations cannot bring it to zero. Ways not tried here
are a taller channel, the eighth metal layer for the bus, and a read-data path
for the upper west partition that leaves the channel. The spread of the
``wb_in`` and ``wb_out`` pins was not changed, since the overflow near the
edges is small (below 20 tracks in each 10 um column).

A probe with a smaller derating of M4 and M6 in the channel only, through a
region adjustment before global route, raised the overflow to 1,581 tracks.
How the router combines the region and layer adjustments was not found out,
so the probe decides nothing.

The choice of the trunk net depends on the tree: the rule takes the highest
one within 150 um of the gate, and stops the flow if there is none. The
partition clocks were not changed. The timing is the flow's at global route
and was not checked with flat timing or sign-off.
