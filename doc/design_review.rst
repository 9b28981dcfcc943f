=========================
Pecan-TLU design review
=========================

This table keeps the findings of the plan's review (R1 to R11), the cases
of its second review, the findings of release 1.1's review (E1 to E5) and
those of release 1.2's review (P1 to P5), release 1.3's (S1 to S5) and
release 1.4's (T1 to T4) and release 1.5's (C1 to C4), each with its failing case, severity, fix and the
test or run that covers it. The fixes are part of *Pecan-TLU specification*
and *Pecan-TLU interface*.

Most findings are covered by runs of the top-level testbench, which are
named by their ``+test`` plusarg, and a few by runs of the partition
testbench or by cases of the gap bench. All twelve top-level runs and
all four partition runs pass in the sign-off run quad_r6 of the partition
(``signoff run signoff/tlu_quadrant.toml``, every check), which runs the
top-level testbench around the partition, and the twelve top-level runs pass
in the top's sign-off run top_release4. The workload run prints
``FIGURE tile_cycles 152.1`` in both. The same runs passed the twelve
top-level runs at gate level, after synthesis and after layout, from zero,
all-ones and two random power-up states. The ring reset pulse in test mode
of ``+test=ring_registers`` was added after those runs and has run on the
RTL only (*Mutants at both levels*).


Top-level testbench
===================

Every run checks the following throughout:

* every tile at every read port, word for word against the reference model,
  with read data exactly five cycles after each request,
* the full and older flags, the alternation of the buffers and the order of
  the tiles at each port,
* that a released buffer is not shown full again for 64 cycles, and that a
  buffer is shown empty only in the cycle after a release of it,
* every write-back beat, two cycles after it entered,
* every ring word that leaves the node, against a model of the node,
* at the L2 model, that no ID is issued again while its beat is outstanding,
  that a waiting AR request stays unchanged until ``axi_arready``, that each
  metadata line uses the ID of its line and half, that no plane is read that
  no pixel needs, that no color line is requested before the metadata line
  with its block's plane count has returned, and that no request is made
  during a core reset,
* ``readN_ready`` and ``axi_rready`` against the reset timing, and the
  STATUS register after each walk.

The L2 model returns one beat per cycle. It serves the beats that are due
oldest first and picks at random among beats due in the same cycle, except
in ``+test=l2_stress``, which picks at random among all due beats. Unless a
run states otherwise, reads return after 32 to 48 cycles. Every run starts
with all three resets low together for six ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it adds
   * - ``+test=workload``
     - 40 tiles, seven in eight with up to two fragments per pixel,
       metadata beats returned at times back to back. The mean tile period
       from tile 0 to tile 39, complete at every port, must be at most 160
       cycles, and the number of L2 reads must be exact.
   * - ``+test=random``
     - Tiles of one to four fragments, with invalid sample pointers in one
       walk and none in the next. The run fails unless every record position,
       pixel, fragment count and invalid pointer occurs and some block has
       four planes. L2 latency 16 to 96 cycles with AR stalls, a shader that
       reads in shuffled order.
   * - ``+test=l2_stress``
     - L2 latency 4 to 160 cycles with a random choice among due beats, AR
       stalls, error responses and stray beats. Tile 0's later metadata lines
       are held until tile 1's metadata has been requested, so the two tiles'
       returns interleave. Checks the STATUS error and stray bits, then a
       clean walk.
   * - ``+test=shader_order``
     - A slow shader over walks of three and five tiles back to back, then
       one of one tile. Requires releases and choices with both buffers full,
       and releases of buffers that are not full.
   * - ``+test=snoop``
     - 16 tiles of the workload with reads of buffers that are not full in
       every free cycle, and a release of the filling buffer in every cycle
       until it shows full. Every tile is read from its last-written words on
       in the first cycle that it shows full. The tile period from tile 2 to
       tile 15 must stay at most 160 cycles, and at least 56 of the dropped
       releases must fall in the cycle just before the buffer shows full.
   * - ``+test=core_reset``
     - Three core resets with L2 latency 40 to 56 cycles. In the first, with
       30 or more reads in flight, a request waits on AR with
       ``axi_arready`` held low across the reset, and the next walk is
       started while the core is in reset. In the second the pin is released
       just after a clock edge and the walk is started in the first cycles
       after the reset. In the third, metadata ID 64 is held on AR across the
       reset, accepted after it, and its old beat is returned one cycle
       later. Every old read must return.
   * - ``+test=ring_reset``
     - Two ring resets in mid-walk. No metadata of a new tile may be
       requested later than 30 core cycles after the pin falls. After each
       reset a word is sent in the last dropped and the first accepted ring
       cycle, with the pin released just before and just after an edge, and
       a new walk follows.
   * - ``+test=ring_registers``
     - Every register and unused indices, read-only and masked bits,
       forwarding of requests, responses and idle words, a gap between a
       header and its data word, words around two ring resets, a ring reset
       pin low over a single ring edge with ``test_mode`` at 1 (and
       ``scan_en`` at 0), after which every register must read as reset, a
       start of no tiles, then a short walk.
   * - ``+test=reset_overlap``
     - Core and ring resets overlapping in both orders, with 30 or more
       reads in flight, each followed by a checked walk.
   * - ``+test=start_pending``
     - A start during a walk, a second start while one is pending, a start
       of no tiles, and the registers rewritten straight after a start.
   * - ``+test=four_fragments``
     - Four tiles with four fragments in every pixel (256 color reads
       against 64 slots), which must take at least 278 cycles each and use
       exactly the expected number of L2 reads. Then a walk with metadata
       line 5 returned 150 cycles late in every tile, four-fragment tiles
       that wait for a slow shader, and 24 tiles of the workload whose tile
       period from tile 16 to tile 37 must stay at most 160 cycles.
   * - ``+test=two_planes``
     - Two walks of 20 tiles in which every block has two planes, the first
       with the workload's bunched metadata returns and the second without.
       Each must stay at most 160 cycles per tile.

No run forces the late outcome of a synchronizer's first stage, because the
simulator resolves every flop at once. Releasing the pin just before or just
after a clock edge gives the early outcome in both cases.


Partition testbench
===================

The partition testbench drives the ``fill_`` and ``read_`` ports of
``tlu_quadrant`` directly, for cases that the loader never makes: full write
queues, both buffers full in one cycle, and reads in the first cycle that a
buffer shows full. A shader process reads every full buffer and releases it
alongside each run. Every run checks throughout:

* ``fill_ready``, ``read_ready``, ``read_data_valid`` and ``read_full``
  against the reset, and that no output is unknown and ``scan_out`` is 0,
* that a buffer shows full only once the last pair of its tile has been
  sent, and falls from full exactly two cycles after an accepted release,
* the older flag against the order in which the buffers became full,
* every read of a full buffer against a model of the buffers, with data
  exactly three cycles after the request, and ``read_data`` held while
  ``read_data_valid`` is low,
* that ``fill_ready`` falls only after a transfer, and that no bank pair
  takes more pairs than its write queues can hold.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it adds
   * - ``+test=queues``
     - 16 tiles, each sent into one bank row, half of them as bursts without
       gaps from idle queues. A burst must be taken for at least
       WRITE_QUEUE_DEPTH + 2 pairs before the first stall, and must drain at
       one word per cycle in each bank of the row.
   * - ``+test=older``
     - 48 trials of two short tiles back to back, most after a lone tile in
       buffer 1. The run fails unless both buffers become full in one cycle
       with the older flag at 1 before, and in adjacent cycles in both
       orders.
   * - ``+test=complete``
     - 24 tiles whose last pair goes to one bank row while the queues of
       the other row are full. Every tile must be read from its last-written
       words on in the first cycle that it shows full.
   * - ``+test=misuse``
     - Reads of loading buffers and releases of buffers that are not full,
       then four core resets in mid-tile with one buffer full, reads in
       flight and a pair held on the port, each followed by a whole tile
       sent from the first cycle after the reset.

With both testbenches, the RTL of ``tlu_quadrant`` has every line and branch
covered in quad_r5 (97.8% of lines and 97.7% of branches with the
top-level testbench alone). All 30 drawn mutants and 19 of 20 control
mutants are caught. The survivor is the push term of a write-queue entry's
clock-gate enable stuck at 1 (bank 5, entry 2). It loads only an entry that
is free, no run tells it apart, and it stays listed. Later runs set it aside
by the sign-off command's rule for memory pins, and *Pecan-TLU
specification*, section Verification, gives the reason that no test can
catch it.


Gap bench
=========

The gap bench stands beside the locked testbench and drives the top from its
pins in three cases that the locked runs do not reach. *Pecan-TLU
specification* (Verification, Gap bench) describes the bench, and *Dropped
starts and resets* gives its rules, its planted faults and its weaknesses.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - What it adds
   * - ``start_dropped``
     - A start dropped while another is pending, with DEBUG and READ_LIMIT
       written between them, in two rounds and once in a core reset. The
       waiting walk must run at its own ISOLATE and limit, and the walk
       after it at those of the registers.
   * - ``ring_reset_early``
     - Three isolated walks in which a ring reset falls while a tile waits,
       with the last parked beat of the tile before it accepted 1 to 6, 10
       to 16 or 26 edges after ``ring_rst_n`` falls. No tile may start after
       edge 30, and each started tile is sent whole.
   * - ``same_surface``
     - Walks of one surface on both sides of a core reset, with old reads
       outstanding while the new walk reads their addresses under other
       IDs.


Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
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
     - ``+test=core_reset`` and ``+test=reset_overlap``, with old beats
       returning after the reset and every later tile checked
     - pass
   * - R2
     - With the reorder buffer on the spine level with the channel, its
       register files block M1 to M4, and the 289-bit write-back bus has
       only the M6 tracks of the band, shared with the slices' read data.
     - high
     - A band across the spine at the height of the channel is kept free of
       macros, and the reorder buffer lies in two groups of four slices
       above and below it.
     - The floorplan check of the top (band clear), and a global route of
       the top with no overflow in the band
     - Band free of macros from y = 92.8 to 108.0 um; the top's floorplan
       check passes on the routed top. Global route of the kept layout has
       no overflow in the band (5 tracks in all, 3 of them at the west
       station), and the top routes with no router marker
       (*Both levels: supply grid built before placement*)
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
     - ``+test=core_reset`` (start during and just after the reset, register
       read after it) and ``+test=ring_reset`` (walk stopped at its started
       tiles, write in the first accepted cycle, then a start)
     - pass
   * - R4
     - A core reset of 16 cycles clears the write-back stations and loses
       18 beats of the blend unit's bus. A ring word sent in the cycle after
       ``ring_rst_n`` rises reaches a node that is still in reset.
     - medium
     - The write-back stations have no reset. A port's reset ends a stated
       number of cycles after its pin rises, ready outputs stay low until
       then, and the ring controller sends nothing in those cycles. Case 6
       below corrects the number.
     - Write-back beats checked in every run, through the resets of
       ``+test=core_reset``. Ring words at the last dropped and the first
       accepted cycle in ``+test=ring_reset`` and ``+test=ring_registers``,
       early synchronizer outcome only
     - pass
   * - R5
     - A walk of five tiles fills buffers 0, 1, 0, 1, 0, and the next walk
       starts at buffer 0 again. A late shader with both buffers full then
       reads the tiles out of order.
     - medium
     - Each quadrant fills its buffers strictly in turn from a toggle that
       only a core reset clears, and the read port shows which full buffer
       is older.
     - ``+test=shader_order``, walks of three and five tiles back to back
       with a slow shader, buffer order and tile order checked at each port
     - pass
   * - R6
     - 22 metadata beats back to back hold the metadata-buffer port while
       the scheduler needs 4 line reads and the distributor 11 block reads.
       The loser stalls AR or R, and a tile takes about 166 cycles.
     - medium
     - Plane counts are decoded as metadata is written, so the scheduler
       never reads the macros. Writes win the port, metadata requests are at
       least four issue cycles apart, and the distributor holds the records
       of two groups of four blocks.
     - ``+test=workload``, with metadata beats at times back to back and at
       most 160 cycles per tile
     - pass, 152.1 cycles per tile in quad_r5 and top_release1 (152.5 in *Tile rate
       in the sustained workload*)
   * - R7
     - At the start of a walk the metadata of tiles 0 and 1 are both in
       flight under IDs 64 to 85, and a late line of tile 0 lands in tile
       1's half of the buffer.
     - medium
     - Metadata line i of buffer half h uses ID 64 + 32h + i.
     - ``+test=l2_stress``, with tile 0's later metadata returned after
       tile 1's
     - pass
   * - R8
     - The SRAMs alone draw 124 mW over about 0.08 mm2 (1.55 W/mm2). The
       review put a point-fed grid at that density at about 2.7% drop,
       above the top's former share of 2.0%, while a partition's own drop is
       near 0.2% against its former 1.0%.
     - medium
     - The 3% is shared out as 0.5% in a partition and 2.5% in the top, and
       each bump is modelled as its pad footprint on the M9 straps.
     - The IR check of the sign-off run at both levels, with each
       partition's supply pins at the sites where the top stacks onto them
     - Partition 0.497% of its 0.5%, fed at its supply pin sites (sign-off
       run quad_r6). Top 1.89% on VDD and 1.98% on VSS of its 2.5%, fed at
       the assumed bump pads of *Pecan-TLU integration notes* (top_release4,
       *Both levels: supply grid built before placement*)
   * - R9
     - If reads won at a bank, a shader that reads a loading buffer once in
       four cycles would stretch that quadrant's load to 171 cycles, and
       one read a cycle would stop it. Its blocks hold their slots, so all
       four quadrants stall.
     - low
     - The write wins, and a read of a buffer that is not full returns
       undefined data with the usual latency.
     - ``+test=snoop``, with reads of buffers that are not full in every
       free cycle, the tile rate and every full tile checked
     - pass
   * - R10
     - Twelve 40-bit records packed from bit 0 put record 6 in bits 279 to
       240, across the two metadata macros, so macro 1 holds only five whole
       records.
     - low
     - Records 0 to 5 lie in bits 239 to 0 and records 6 to 11 in bits 495
       to 256 of a metadata line.
     - ``+test=random``, with every record position, against the reference
       model, which uses the same layout
     - pass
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
     - The run record *Write-queue depth*, with synthesized and placed
       counts at each depth and the reason for the chosen depth, and
       *Quadrant partition: first pass to GDS* for the routed count
     - Depth 6 chosen. 13,395, 15,180 and 16,461 cells at placement for
       depths 4, 5 and 6, all below 21,000. The routed partition has 19,066,
       of which 2,098 are hold buffers, mostly on scan paths. The outline was
       widened to 151.2 um, where the floorplan check passes at 53.9%


Second review
=============

A second reading of the plan against the requirements gave six more cases.
Nothing was run for the reading itself. Each case held for the plan as it
then stood, in the section named below, and the fix is now part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 13 24 21 10

   * - Case
     - Failing case
     - Where it held
     - Fix
     - Test or run
     - Result
   * - 1
     - With ``axi_arready`` held low by the L2, a core reset drops
       ``axi_arvalid`` before the handshake, which AXI forbids. Either ID 64
       never returns and its half of the buffer hangs, or a captured request
       returns a beat that the table does not know.
     - Clocks, resets and modes, and the AXI read master
     - The AR register is reset only by ``axi_aresetn`` and holds its
       request until the L2 accepts it. The ID stays in flight, and its beat
       is discarded.
     - ``+test=core_reset``, with ``axi_arready`` low across the reset and
       the request checked unchanged until it is accepted
     - pass
   * - 2
     - A start during a walk fetches the rest of the current tile from the
       new surface. If the acknowledge waited for the walk's end instead,
       ring writes in that time would be lost, because the ring cannot make
       a write wait.
     - Configuration copy
     - A start copies the registers into a pending set that later writes do
       not touch. The core loads it only between walks, and a start while
       one is pending is dropped with a STATUS bit.
     - ``+test=start_pending``
     - pass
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
       run. ``+test=core_reset`` asserts the pin between edges, which the
       simulator cannot show failing.
     - Partition timing passes at every corner (sign-off run quad_r6), top
       timing in top_release4, and flat timing of both levels passes setup
       and hold at SS and FF (``make flat-timing``). Run passes
   * - 4
     - After a release the pins show the buffer full and older for about
       four cycles. A shader that picks its next tile from the flags reads
       the buffer again during its refill, and a second release reaches a
       loading buffer.
     - Partition units and the read stations
     - The output station clears the released buffer's full flag and points
       the older flag at the other buffer from the cycle after the release.
       A release of a buffer that is not full is ignored.
     - ``+test=shader_order``, with the flags checked after each release
       and releases of buffers that are not full, and ``+test=snoop``, with
       a release of the filling buffer in every cycle until it shows full
     - pass
   * - 5
     - A core reset inside a ring reset, with 40 color reads in flight,
       clears the ID table as at power-up. An old beat for ID 5 is then
       taken as the new walk's data.
     - Clocks, resets and modes
     - Only ``axi_aresetn``, asserted with the L2's own reset, clears the
       table. No combination of core and ring resets does.
     - ``+test=reset_overlap``, both orders, 30 or more reads in flight
     - pass
   * - 6
     - When the first synchronizer stage resolves late, the ring node
       leaves reset a cycle later than promised, and a word sent in the
       third cycle after ``ring_rst_n`` rises is lost without notice.
     - Clocks, resets and modes
     - A port's reset ends two or three cycles after its pin rises, and the
       ring controller sends nothing for three cycles.
     - ``+test=ring_reset`` and ``+test=ring_registers``, early outcome
       only. The late outcome is not forced in any run.
     - pass, late outcome untested


Release 1.1 review
==================

The read limit of release 1.1 (*Pecan-TLU specification*, Read limit) was
reviewed once as a plan, with release 1.0's documents and RTL, before its
RTL was written. Its five findings are below. E5 concerns the ECO through
which release 1.1 was made, and its run is release 1.1's sign-off.

The testbench covers the read limit with limited walks added to existing
runs, so it keeps twelve runs. In every run the L2 model counts each read
from its first presentation on AR until its beat is accepted, lets no stray
beat end a read, and fails any presentation made while the walk's limit L or
more reads are outstanding. Every limited walk must also reach exactly L
outstanding reads. The walks run at limits of 1 (``+test=l2_stress``, and
after each core reset of ``+test=core_reset``), 2, 5 and 16
(``+test=start_pending``, which also runs a walk at 1), 3
(``+test=ring_registers``), 4 (``+test=ring_reset``), 16
(``+test=workload``, after its unlimited 40 tiles) and 48 and 72
(``+test=two_planes``), and at 0 everywhere else. The twelve runs with these
walks passed in release 1.1's sign-off run rl_release1.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - E1
     - L = 1, AR stage empty, ``axi_arready`` high. A flag registered from
       the present count lets A issue in cycle 1 and B in cycle 2, because
       at edge 2 it was still computed from the count of cycle 1. Two reads
       are outstanding against L = 1, and likewise at every L.
     - high
     - The flag's next state adds to the count the AR stage's flops and the
       request issued in the same cycle.
     - The L2 model's check in every limited walk. ``make assertions``
       loads the flag from the count alone in a copy of the RTL, and
       ``a_read_limit`` must fire. The pipeline model's fault variant 5
       (flag from the count) must fail.
     - pass
   * - E2
     - In release 1.0's RTL a core reset clears the buffer behind the AR
       register, but the AR register loads the buffered request at the same
       edge when ``axi_arready`` frees it, and presents it unowned. A count
       that drops by one for the cleared buffer reads one low and later
       wraps from 0 to 127. The release 1.0 specification said the reset
       always clears the buffer.
     - high
     - The count moves only with the registered handshake and the returned
       beat, and the flag reads the AR stage's flops, so nothing is counted
       at a reset. The specification and the interface state both outcomes.
     - ``+test=core_reset``: a core reset in mid-walk with the AR register
       stalled at the reset edge (nothing presented in the reset) and one
       with it free (the buffered request presented once, unowned), each
       followed by a start at L = 1 and a checked tile. The L2 model allows
       that one presentation only in the cycle after the reset's edge, and
       only when the AR register was free there. Both resets take effect at
       edge 3 in the bench, so the edge 4 outcome is not run.
     - pass
   * - E3
     - L = 4 with nothing outstanding between walks. A stray beat lowers a
       count that falls with every captured beat from 0 to 127, and every
       later limited walk hangs.
     - medium
     - The count falls only with a beat whose ID is in flight, the ID
       table's own clear condition.
     - ``+test=l2_stress``: four stray beats between walks, a walk at L = 2
       with six stray beats, then a walk at L = 1 that must complete.
       ``a_outstanding_count`` holds the count to the ID table, and fires in
       this run when a copy of the RTL counts stray beats down
       (``make assertions``). The pipeline model's fault variant 6 must
       fail.
     - pass
   * - E4
     - A walk at L = 0 with about 40 reads in flight meets a core reset, and
       a start at L = 1 follows. About 40 reads stay outstanding against
       L = 1 for some 40 cycles, although the loader issues nothing, so a
       rule of never more than L outstanding fails.
     - medium
     - The rule is stated at presentation: a read is presented only while
       fewer than L are outstanding.
     - ``+test=core_reset``: both starts at L = 1 are loaded with 33 or
       more old reads outstanding, present nothing until fewer than one
       remains, and complete.
     - pass
   * - E5
     - A difference of the reference and routed netlists removes about
       9,900 hold, port, repair and clock-tree cells and the scan chains,
       and adds back 18,938 logic cells under new numbers. Patching the
       registers through ``issue_fire`` alone would also replace the
       repaired enable cone of the AR clock gate.
     - high
     - The ECO copies only the new and changed registers with their cones,
       adds one gate on ``issue_ready``, sweeps dead cells and is proved by
       the equivalence check against the reference netlist.
     - The ECO's sign-off rl_release1 (cells moved 0, 257 added, 30 removed,
       equivalence against the reference netlist) and flat timing of the
       path from ``axi_arready`` before and after (+12.6 ps and +10.6 ps,
       through the same three cells; *Read limit ECO* run record).
     - pass


Release 1.2 review
==================

The plan of release 1.2 (power and area recovery at both levels, with release
1.1's function) was read once against the requirements and the project's
records before its layout work began. Its five findings are below. None eases
a requirement or a target. The case IDs P1 to P5 belong to this review; the
protocol models' counterexamples further down keep their own IDs.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - P1
     - The top's repair after routing took hold at FF from -4.5 to +7.0 ps
       with a 5 ps aim, and a flat 5 ps margin after the clock tree had
       padded paths that already met hold with about 4,000 cells. One hold
       repair after the tree, on estimates tuned to the routed layout,
       cannot reach the top's target, and tuning the wire estimates for hold
       brings back a read-data setup miss of 38 ps.
     - high
     - Measure the hold shift by kind of path from the tree to routed flat
       timing, give margin after the tree only to the kinds that move, keep
       the M5 pricing, keep a routed repair for the rest, and judge budgets
       on routed layouts of both levels.
     - Release 1.1 baseline record (shift by kind: ports +15.0 ps, stations
       +25.5 ps, partition pins -3.8 ps, scan hops +2.8 ps) and the *Top hold
       repair* record: the tree's repair takes the core ports' minimum
       delays 10 ps later and asks 5 ps more of the partition inputs. The
       top keeps 4,940 hold cells against at most 2,777.
     - target missed, listed
   * - P2
     - Every crossing of the partition's M6 straps with the top's M9 straps
       already has a supply pin site, so new sites need new straps, and the
       banks leave only M5 and M6 for signals over them, with about 8 gcell
       edges already one track over.
     - high
     - Share M5 and M6 over the bank columns by plan and judge every grid
       change at the partition's global route, with the overflow in the
       baseline.
     - *Partition grid over the banks* record: M5 bank straps at half the
       core's pitch take the drop from 0.497% to 0.349% in sign-off run
       r12_quadrant, with no new M6 strap or supply site; straps of 0.216 um
       broke M4.W.3 at the bank pins. The partition's overflow fell from 9
       edges to 2 by its placement.
     - pass; 2 edges listed
   * - P3
     - A change of the layer derating once moved the top's overflow from 171
       to 39 tracks, so a setting alone can read "none", and the only check
       on pin shapes was the read-limit configuration's frozen table, which
       leaves with the ECO.
     - medium
     - Measure overflow at release 1.1's derating and reduce it through cell
       density, and hold both levels' pins, pin order and outline to release
       1.1's layouts in the main build from a committed, generated list.
     - ``make check-frozen`` passes on both release 1.2 layouts and
       ``make check-frozen-moved`` fails on a copy with one pin moved one
       track; ``make measure-overflow-quadrant`` and
       ``make measure-overflow-top`` read the router's count at the
       unchanged derating (*Global-route overflow of release 1.2* record).
     - pass; overflow listed
   * - P4
     - If the chains are stitched after the clock tree, CI's scan check on
       the placed partition finds no chains, and building the tree in CI
       costs most of its time.
     - high
     - Keep the stitch by location after global placement and order the
       chains again after the tree in a step of its own, held by the same
       scan check on the finished database.
     - CI's floorplan and scan check on the placed partition;
       ``make check-quadrant-floorplan-final`` on the finished one;
       ``make scan-quadrant`` and ``make scan-top`` through every chain of
       both routed netlists (*Scan chains ordered by clock arrival* record).
     - pass
   * - P5
     - At d1d52e7 and 4d42af7 ``tb/`` is release 1.0's testbench, so a
       rebuild of either beside the new testbench lock fails its lock check
       where the records show a pass.
     - medium
     - The earlier releases' lock was the two limits files alone, which are
       unchanged. Baseline figures come from runs that leave the lock out,
       and the recipe in *Pecan-TLU releases* names each release's commit.
     - *Release 1.1 baseline* record, whose sign-off runs ran the power,
       IR and LVS groups of the partition and the power and IR groups of the
       top, without the lock; *Pecan-TLU releases*, Earlier releases.
     - pass


Release 1.3 review
==================

The plan of release 1.3 (spare cells at both levels, and ISOLATE as a
metal-only ECO on the routed top) was read once against the requirements,
the plan and the project's sources and records before its work began. Its
five findings are below. None eases a requirement or a target.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - S1
     - With ISOLATE at 1 the scheduler takes tile 4 while tile 3's reads are
       out, and a hold on its first metadata read keeps it for over 100
       cycles. A ring reset in that window stops further offers, but tile 4
       has started, and its read goes out long after the reset.
     - high
     - The hold acts on tile control's offer, so a tile that waits is never
       taken.
     - ``+test=ring_reset`` of the ISOLATE testbench change: a ring reset
       while a tile waits, twice (beats released long after the reset, and
       two cycles after the pin falls), with the 30-cycle rule checked.
       Pipeline model fault I1. The early-release case, in which the waiting
       tile may legally start within the 30 cycles, did not occur there.
       The gap bench's ``ring_reset_early`` runs it, and its planted fault
       ``walks_ring_reset_late`` fails that case.
     - pass
   * - S2
     - A core reset cuts an isolated walk with 40 color reads at the L2. It
       clears the scheduler but not the count of outstanding reads, so a
       condition from the scheduler alone lets the next walk's first read
       go out among them.
     - high
     - The flag reads ``requests_ahead`` at 0, term by term, with no color
       request left to issue. The count and the AR stage are reset by
       ``axi_aresetn`` alone.
     - ``+test=core_reset`` of the ISOLATE testbench change, with AR stalled
       and with AR free at the reset edge, then an isolated walk; the L2
       model checks the rule at the ports. Planted fault
       ``isolate_no_reads_idle`` fails the bench.
     - pass
   * - S3
     - Synthesis may fold the scheduler's metadata candidate into the pick,
       as release 1.0 had no net for ``issue_valid``, and a gate after the
       pick blocks colors. Either way the ECO rebuilds the pick on the top's
       worst path, where release 1.1 missed by 115.6 ps before placement.
     - high
     - Gate the tile offer, off that path, from a flag registered in a spare
       flop. The hook is named from the routed base's netlist, and folded
       gates are rebuilt from spares.
     - *ISOLATE in metal* record: the offer is folded into the tile take,
       net ``_23467_`` (four loads), which gets one spare AND2. Flat timing
       of the ECO'd top passes in all four corner and mode pairs.
     - pass
   * - S4
     - Release 1.2's top overflows at the channel's west end and its trials
       overflowed in the north strip over ``u_quadrant0``, and the partition
       overflows at the banks' pin edges. Islands there add pin demand
       where tracks are short.
     - medium
     - No island in the write-back stations' fences, which the coverage
       check leaves out, and islands in the north strips and bank channels
       kept only where a global route of the base with spares shows no more
       overflow there than release 1.2 had, by place.
     - *Spare cells* record: north strips 0 to 0 edges, partition bank
       channel 3 to 2 tracks, spine 20 to 6 edges. Three islands in the
       channel between x = 60 um and the spine, which coverage needs, stand
       where overflow rose from 79 to 95 edges.
     - pass; channel rise listed
   * - S5
     - The kit has no mux cell and no scan flop with reset, and its scan
       flops have only QN, so a register with reset costs a flop, a gate and
       an inverter. The ring side of this change alone needs two ring
       registers and about 20 gates, and islands sized by kind run out in
       the ring corner.
     - medium
     - The mix is drawn from the kit's cells, with AOI22 or OAI22 and an
       inverter as the mux, and the ring corner's islands carry the mix
       twice.
     - Spare list in the views, and the *ISOLATE in metal* record: the ring
       side took 31 gates and 2 flops of the ring corner's 120 gates and 20
       flops.
     - pass


Release 1.4 review
==================

The plan of release 1.4 (the 1.2 GHz grade at 833 ps, with ISOLATE in the
RTL and the same layouts signed off at 943 ps) gave the four findings below.
None eases a limit of either grade.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - T1
     - At 1.2 GHz the write-back bus misses by 110 ps between the loader and
       its neighbours, because the neighbours' 493 ps outside each edge and
       the loader's 450 ps inside fill a 943 ps period.
     - high
     - The neighbours keep 493 ps outside each edge and the loader has
       340 ps inside. ``wb_in`` joins the inputs that may not reach a clock
       gate enable, and the stations register the whole bus in every
       cycle.
     - ``make check-gate-enables-top`` (no input reaches a gate enable),
       flat timing of the ``wb_`` ports at 833 ps, and sign-off of
       ``pecan_tlu_1200``
     - pass: ``make check-gate-enables-top`` finds no input at a gate enable and ``-bad`` fails on its joined copy; flat timing at 833 ps keeps ``wb_in`` at +14.9 ps at SS with every ``wb_`` port inside its budget (r14_top); ``pecan_tlu_1200`` SIGNOFF PASS in the clean-clone run of release 1.4
   * - T2
     - The top's IR drop at 1.2 GHz could read the partition's power at
       1.06 GHz.
     - medium
     - Each top configuration names its own grade's partition run in the
       partition's macro entry (``report``), and the IR record names the
       run that it read.
     - Sign-off runs of ``pecan_tlu_1200`` and ``pecan_tlu`` with their
       ``report`` entries
     - pass: ``pecan_tlu_1200`` reads ``tlu_quadrant_1200`` (IR 2.27% at 1.2 GHz) and ``pecan_tlu`` reads ``tlu_quadrant``; the IR record names each run
   * - T3
     - One partition pin moved for timing would make "pins equal release
       1.1's" impossible to meet, or would hide the move.
     - low
     - The top's ports, pins, pin order, outline and partition placements
       equal release 1.1's, and the partition's pins equal a regenerated
       list with each move recorded.
     - ``make check-frozen``
     - pass: equal, and no partition pin moved, so the partition's list is release 1.1's
   * - T4
     - Release 1.3 rebuilt beside the new lock fails the lock's comparison
       of ``tb/``, because its ``tb/`` is release 1.2's testbench.
     - low
     - The recipe in *Pecan-TLU releases* names release 1.3's commit
       (0d2fbda) and says that beside the new lock its ``tb/`` comparison
       fails and nothing else does, and that figures from such a rebuild
       come from runs that leave the lock out.
     - *Pecan-TLU releases*, Earlier releases
     - run on a checkout of 0d2fbda beside the new lock: the lock's file item lists the four changed ``tb/`` files and the two 1.2 GHz limits files that release 1.3 lacks; its pending and limits items pass. The rest of a rebuild was not run


Release 1.5 review
==================

The plan of release 1.5 (the compact derivative: release 1.4's RTL in a 4:3
slot at 943 ps, with the top's logic in a band along the north edge) and its
locked limits gave the four findings below. None eases a limit or a target.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - C1
     - The requirements fix a 2:1 outline that never grows, and the largest
       4:3 rectangle of 80,706 um2 (about 328.0 x 246.0 um) has a ratio of
       1.333, so by the plan's own rule the derivative's floorplan was
       invalid.
     - high
     - The derivative is a second product with its own slot. The 2:1
       outline holds for release 1.4's layouts and the 4:3 slot of at most
       80,706 um2 for the derivative's, and every other target holds in
       both.
     - The outline goals of ``pecan_tlu_compact`` and of release 1.4's
       ``pecan_tlu``, and the top floorplan check of each
     - run: sign-off's goals check passed on ``pecan_tlu_compact`` (run compact_top, outline 325.296 x 246.24 um, aspect 1.3211, 80,101 um2), and release 1.4's four configurations passed theirs; the compact top floorplan check passes on the routed compact top and fails on a copy whose aspect goal names the 2:1 outline
   * - C2
     - A 2:1 layout of 80,706 um2 passed the compact configuration's only
       outline goal, the area. One frozen pin list for both pairs fails by
       construction, since the compact partition has its ``fill_`` pins on
       its north edge.
     - medium
     - The locked compact limits bound width over height from 1.320 to
       1.346 beside the area. The frozen pin check keeps release 1.1's
       lists for release 1.4's pair and a list from the first accepted
       compact layouts for the compact pair.
     - The ``die_aspect`` goal of ``pecan_tlu_compact``, ``make
       check-frozen`` and ``make check-frozen-compact``
     - run: ``make check-frozen-compact`` passes on both compact lists, each from its level's first accepted layout (compact_q3, compact_top), and fails with ``core_clk`` moved one track at either level; the ``die_aspect`` goal passed in sign-off of compact_top
   * - C3
     - A fill stage for the lower pair in the channel would add about 574
       flops, and its registers would drive the lower pins from about 6 um
       and the upper ones from up to 157 um, so one constraint set would
       take the shortest of one and the longest of the other.
     - medium
     - Both channels stay plain, and the extra length is budgeted in the
       partition's budgets (*Pecan-TLU specification*, Compact budgets).
       A register is added only where a path report calls for it.
     - Flat timing of the compact pair (every partition pin of the four
       copies inside its budget)
     - run: flat timing of compact_top with compact_q3 in all four corner and mode pairs puts all 2,236 partition pins of the four copies inside their budgets (worst margin 12.6 ps at FF, 20.6 ps at SS) with no stage in the channels
   * - C4
     - Release 1.4 rebuilt beside the new lock fails its lock check, because
       its checkout lacks the two compact limits files.
     - low
     - The recipe in *Pecan-TLU releases* (Rebuilding release 1.4) names
       the commit, and the record gives the lock check's result.
     - ``signoff run --only lock`` on a worktree of c3e930e, all four
       configurations (*Release sign-off*, Release 1.4 beside the compact
       limits)
     - fails as stated: 2 of 3 lock items pass, and the file item lists
       exactly the two compact limits files. Nothing else of a rebuild was
       run


Protocol models
===============

The two protocol models found three counterexamples that became rules of the
specification. Their other counterexamples come from fault variants that
restate findings R1 and cases 1 and 5, whose rows above name their runs.

.. list-table::
   :header-rows: 1
   :widths: 5 29 25 31 10

   * - Case
     - Counterexample
     - Rule
     - Test or run
     - Result
   * - P3
     - With the ID marked at the handshake, ID 64 waits in the AR register
       across a core reset. The new walk sees it free and issues it again,
       and the old beat is taken as the new tile's metadata.
     - An ID is in flight from the cycle its request enters the AR stage.
     - ``+test=core_reset``, with a request held on AR across the reset
       and the next walk started during the reset, and with metadata ID 64
       held on AR across a reset and its old beat returned straight after
       it is accepted. The L2 model fails any ID issued while its beat is
       outstanding.
     - pass
   * - M4
     - ``axi_aresetn`` asserted alone in mid-walk loses the metadata read
       that the walk waits for, and the loader hangs.
     - ``axi_aresetn`` is asserted only while the core is in reset.
     - No run asserts ``axi_aresetn`` with reads in flight. Every run
       asserts it only at power-up, together with both resets.
     - not tested
   * - P4
     - With slots freed when the whole tile is sent, a tile that needs more
       color reads than there are slots waits for a slot that only its own
       end would free.
     - Slots are freed per block.
     - Every run, because a tile of two fragments needs up to 128 color
       reads against 64 slots. ``+test=random`` adds blocks of four planes,
       and ``+test=four_fragments`` tiles with four fragments in every pixel
       (256 color reads).
     - pass
