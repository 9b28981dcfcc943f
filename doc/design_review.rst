=========================
Pecan-TLU design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding came with
a failing case worked through the plan, and the plan was then fixed. The
fixes are part of *Pecan-TLU specification* and *Pecan-TLU interface*.

The tests are runs of the top-level testbench, named by their plusargs. None
of the tests or runs below has been run yet, so each result reads "not yet
run" until it has.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 22 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - A core reset in mid-tile leaves 30 to 45 reads at the L2, which is
       not reset with the loader. The next walk reissues ID 64 at once and
       takes the old tile's line 0 as its own, and reused color IDs meet old
       beats.
     - high
     - The IDs in flight survive a core reset. Beats of IDs that no current
       request owns are discarded, and no ID is issued again before its old
       beat has returned.
     - ``+test=core_reset``, with 30 or more reads in flight, an L2 model
       that keeps returning them after the reset, and every later tile
       checked
     - not yet run
   * - R2
     - With the reorder buffer on the spine level with the channel, its
       register files block M1 to M4, and the 289-bit write-back bus has
       only the 187 M6 tracks of the 12 um band, shared with the slices'
       read data.
     - high
     - A band across the spine at the height of the channel is kept free of
       macros, and the reorder buffer lies in two groups of four slices
       above and below it.
     - The floorplan check in CI (band clear), and a global route of the
       top with no overflow in the band
     - not yet run
   * - R3
     - A ring reset clears the registers while the core still builds
       addresses from them, and a core reset clears copies loaded on write
       pulses, so the next walk fetches from address 0 and a ring write
       during a core reset is lost.
     - medium
     - The core keeps its own copy of the configuration, loaded at a start
       through a handshake. A ring reset leaves that copy, and the core ends
       the walk after its started tiles. A core reset clears it, and the
       loader waits for the next start.
     - ``+test=core_reset`` and ``+test=ring_reset``, each in mid-traffic,
       with a start and a register access in the first cycle after the
       reset ends
     - not yet run
   * - R4
     - A core reset of 16 cycles clears the write-back stations and loses
       18 beats of the blend unit's bus. A ring word sent in the cycle after
       ``ring_rst_n`` rises reaches a node that is still in reset.
     - medium
     - The write-back stations have no reset. A port's reset ends a stated
       number of cycles after its pin rises, ready outputs stay low until
       then, and the ring controller sends nothing in those cycles. Case 6
       below corrects the number.
     - ``+test=writeback``, beat for beat through a core reset, and
       ``+test=ring_reset``, with ring words at the last dropped and the
       first accepted cycle
     - not yet run
   * - R5
     - A walk of five tiles fills buffers 0, 1, 0, 1, 0, and the next walk
       starts at buffer 0 again. A late shader with both buffers full then
       reads the tiles out of order.
     - medium
     - Each quadrant fills its buffers strictly in turn from a toggle that
       only a core reset clears, and the read port shows which full buffer
       is older.
     - ``+test=slow_shader``, with two walks of odd length back to back and
       the tile order checked at each read port
     - not yet run
   * - R6
     - 22 metadata beats back to back hold the metadata-buffer port while
       the scheduler needs 4 line reads and the distributor 11 block reads.
       The loser stalls AR or R, and a tile takes about 166 cycles.
     - medium
     - Plane counts are decoded as metadata is written, so the scheduler
       never reads the macros. Writes win the port, metadata requests are
       at most one in four issues, and the distributor holds the records of
       two groups of four blocks.
     - ``+test=workload``, with metadata beats at times back to back and at
       most 160 cycles per tile
     - not yet run
   * - R7
     - At the start of a walk the metadata of tiles 0 and 1 are both in
       flight under IDs 64 to 85, and a late line of tile 0 lands in tile
       1's half of the buffer.
     - medium
     - Metadata line i of buffer half h uses ID 64 + 32h + i.
     - ``+test=l2_errors``, with the first two tiles' metadata returns
       interleaved and reordered
     - not yet run
   * - R8
     - The SRAMs alone draw 124 mW over about 0.08 mm2 (1.55 W/mm2). The
       review put a point-fed grid at that density at about 2.7% drop,
       above the top's former share of 2.0%, while a partition's own drop is
       near 0.2% against its former 1.0%.
     - medium
     - The 3% is shared out as 0.5% in a partition and 2.5% in the top, and
       each bump is modelled as its pad footprint on the M9 straps.
     - The IR check of the sign-off run at both levels, with the routed
       grid of the first full pass
     - not yet run
   * - R9
     - If reads won at a bank, a shader that reads a loading buffer once in
       four cycles would stretch that quadrant's load to 171 cycles, and
       one read a cycle would stop it. Its blocks hold their slots, so all
       four quadrants stall.
     - low
     - The write wins, and a read of a buffer that is not full returns
       undefined data with the usual latency.
     - ``+test=slow_shader``, with reads of a loading buffer in every cycle,
       the tile rate and each full tile checked
     - not yet run
   * - R10
     - Twelve 40-bit records packed from bit 0 put record 6 in bits 279 to
       240, across the two metadata macros, so macro 1 holds only five whole
       records.
     - low
     - Records 0 to 5 lie in bits 239 to 0 and records 6 to 11 in bits 495
       to 256 of a metadata line.
     - ``+test=random_tiles``, with every record position, checked against
       the reference model, which uses the same layout
     - not yet run
   * - R11
     - Each step of WRITE_QUEUE_DEPTH adds about 1,070 flops and 1,600
       cells, and depth 4 already holds the tile rate, so raising it to
       reach 21,000 cells could be logic added for size. The estimate is a
       placed count, while the first count comes from synthesis, and hold
       buffers on the SRAM inputs alone can add about 2,900 cells.
     - medium
     - No change to the rule, because the requirements accept depths 4 to 6
       and a deeper queue gives the write path more slack. The count that
       is compared with 21,000 is the placed one, taps and fill aside.
     - The depth record in runs/, with synthesized and placed counts at
       each depth tried and the reason for the chosen depth
     - not yet run


Second review
=============

A second reading of the plan against the requirements gave six more cases.
Nothing was run for it. Each case held for the plan as it then stood, in the
section named below, and the fix is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 14 26 17 8

   * - Case
     - Failing case
     - Where it held
     - Fix
     - Covered by
     - Result
   * - 1
     - With ``axi_arready`` held low by the L2, a core reset drops
       ``axi_arvalid`` before the handshake, which AXI forbids. Either ID 64
       never returns and its half of the buffer hangs, or a captured request
       returns a beat that the table does not know.
     - Clocks, resets and modes, and the AXI read master
     - The AR register is reset only by ``axi_aresetn`` and holds its
       request until the L2 accepts it. The ID is then recorded as in
       flight, and its beat is discarded.
     - ``+test=core_reset``, with ``axi_arready`` low across the reset
     - not yet run
   * - 2
     - A start during a walk fetches the rest of the current tile from the
       new surface. If the acknowledge waited for the walk's end instead,
       ring writes in that time would be lost, because the ring cannot make
       a write wait.
     - Configuration copy
     - A start copies the registers into a pending set that later writes do
       not touch. The core loads it only between walks, and a start while
       one is pending is dropped with a STATUS bit.
     - ``+test=ring_access``, with a start during a walk, a start while one
       is pending and writes during the handshake
     - not yet run
   * - 3
     - With reset asserted asynchronously into synchronous resets,
       ``axi_rready`` can miss the edge at which the ID logic enters reset.
       A beat is then taken but its table entry stays set, so the ID
       is not issued again and the loader hangs.
     - Clocks, resets and modes
     - Assertion is synchronized as well as release, so the internal reset
       changes only on clock edges and is timed to every flop, the
       partitions' included.
     - Setup and hold of the internal reset nets in the sign-off timing
       run, and ``+test=core_reset``
     - not yet run
   * - 4
     - After a release the pins show the buffer full and older for about
       four cycles. A shader that picks its next tile from the flags reads
       the buffer again during its refill, and a second release reaches a
       loading buffer.
     - Partition units and the read stations
     - The output station clears the released buffer's full flag and points
       the older flag at the other buffer from the cycle after the release.
       A release of a buffer that is not shown full is ignored.
     - ``+test=slow_shader``, with the flags checked in the cycle after
       each release, and releases of buffers that are not full
     - not yet run
   * - 5
     - A core reset inside a ring reset, with 40 color reads in flight,
       clears the ID table as at power-up. An old beat for ID 5 is then
       taken as the new walk's data.
     - Clocks, resets and modes
     - Only ``axi_aresetn``, asserted with the L2's own reset, clears the
       table. No combination of core and ring resets does.
     - ``+test=ring_reset``, with a core reset inside the ring reset and
       reads in flight
     - not yet run
   * - 6
     - When the first synchronizer stage resolves late, the ring node
       leaves reset a cycle later than promised, and a word sent in the
       third cycle after ``ring_rst_n`` rises is lost without notice.
     - Clocks, resets and modes
     - A port's reset ends two or three cycles after its pin rises, and the
       ring controller sends nothing for three cycles.
     - ``+test=ring_reset``, with both outcomes of the first stage, the late
       one forced on the synchronizer
     - not yet run
