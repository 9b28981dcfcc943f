==================
Pecan-TLU releases
==================

Releases 1.0 to 1.4 of Pecan-TLU are described here, each with its changes,
its figures against its targets and what it left open, followed by the status
of each release, the changes since the RTL freeze and how to rebuild them.

Release 1.4
===========

Release 1.4 is the next full implementation of both levels, with a second
speed grade: a GPU part that runs its shader cores at 1.2 GHz in the same
loader slot, beside the same neighbours and L2. ISOLATE, which release 1.3
added to its routed top as a metal-only ECO, is now part of the RTL (DEBUG
at index 9, VERSION 32'h0001_0002), and the ECO stage, its patches and its
configuration are gone. One layout of each level is signed off in four
configurations: ``tlu_quadrant_1200`` and ``pecan_tlu_1200`` at 833 ps, with
the neighbours' delays kept on every port, the write-back bus at 493 ps
outside each edge and the SRAMs' power scaled by 1.2/1.06, and
``tlu_quadrant`` and ``pecan_tlu`` at 943 ps, whose limits do not change.
Each top configuration names its own grade's partition run. The constraints
take the grade from ``SPEED_GRADE`` (1200 by default, 1060 for the 943 ps
configurations). The changes, each at its cause (records under runs/):

* The first layout at 833 ps, from the sources as they stood, missed by
  186.7 ps at placement and 279.3 ps at global route, and its paths are
  grouped by cause in *First paths at 833 ps* (run r14_base). Seven RTL
  changes answer them, each behind the ports: ``axi_arready`` selects the AR
  register's fields through a multiplexer instead of enabling its clock
  gate, the R beat register's gates and the beat write register's gates
  take registered enables, the write-back stations register the bus in
  every cycle, tile control keeps its started-tiles compare in a register,
  the scheduler looks up both candidate blocks into registers ahead of the
  issue, and the read limit compares the count for each stage occupancy in
  parallel. The locked bench passes 16 of 16. Each path's
  slack before and after is in the specification (RTL changes for timing).
  No input port reaches a clock gate enable at either level (``make
  check-gate-enables-quadrant``, ``-top``; ``-bad`` shows the check failing).
* ``fill_ready`` leaves the partition within 660 ps of the edge instead of
  750 ps, because the partition missed 750 ps by 44.5 ps at 833 ps.
* Clock plan at both levels (*Clock plan at 833 ps*): gates of port
  registers are fed from higher in the tree and late leaves of port
  registers are sped up, in the partition too, whose gated write-queue
  entries reached their clock over the 41.65 ps that sign-off allows; the
  top's tree also speeds up the gates and buffers whose registers arrive
  over 20 ps late.
* Repairs at global route and after routing read the constraints again on
  their own wires, so the port budgets count from the register at the
  registers' mean, and the global route repairs setup alone. The earlier
  stages' reference register stood 20 ps before the mean once extracted, and
  flat timing missed 341 input ports by up to 17.1 ps (runs r14_t1 to r14_t3).
* The channel's west end keeps the rail stacks of every second M5 strap of
  each net (*Top level: global-route overflow at the west end, 833 ps*).
  With every fourth strap, IR drop at 1.2 GHz read 3.06%.
* Spare islands cover a logic cell that global placement leaves over a
  station fence at the fence's nearer end, where it is placed.
* Own checks: ``check-spares-bad`` takes out the island whose loss leaves
  the largest distance, found from the layout, at both levels;
  ``measure-overflow-quadrant`` and ``-top`` read the router's count from
  the last route that printed one and fail plainly when none did; a gap
  bench beside the locked testbench (``make walks``, tests/walks/) runs
  release 1.3's untested cases, each seen to fail on a planted fault aimed
  at it; every simulation-only assertion of the RTL has a planted fault
  (``make assertions``, eight of them).

Release 1.4's figures come from sign-off runs r14_quadrant (the partition,
configurations ``tlu_quadrant_1200`` and ``tlu_quadrant``) and r14_top (the
top, laid out as trial r14_t8, configurations ``pecan_tlu_1200`` and
``pecan_tlu``) of the working build at commit 580ce50, and from
flat timing, ``make measure`` and ``make clock-plan-top`` on the same
layouts. ``make signoff`` on a clean clone of commit 8781074 rebuilt both layouts
byte for byte (their DEFs equal the working build's) and ended ``signoff:
PASS``, with ``SIGNOFF PASS`` for all four configurations, the lock, levels,
goals, faults and record checks included, and every own check passing, in
77.5 minutes (*Release sign-off*, Release 1.4). ``make ci`` passes its ten
steps in 15.7 minutes on a clean clone of commit f64ecdc (19.8 minutes on an
earlier commit beside sign-off runs).

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Target
     - 1.2 GHz (833 ps)
     - 1.06 GHz (943 ps)
     - Run or target
   * - Sign-off with the lock, partition
     - SIGNOFF PASS (27 checks): setup +38.0 ps, hold +8.6 ps
     - SIGNOFF PASS (27 checks): setup +148.0 ps, hold +8.6 ps
     - r14_quadrant: ``tlu_quadrant_1200``, ``tlu_quadrant``
   * - Sign-off with the lock, top
     - SIGNOFF PASS (31 checks): setup +12.6 ps, hold +3.2 ps
     - SIGNOFF PASS (30 checks): setup +122.6 ps, hold +3.2 ps
     - r14_top: ``pecan_tlu_1200``, ``pecan_tlu``
   * - Flat timing, all four corner and mode pairs: setup at least 0 at SS,
       hold at least 5 ps at FF
     - pass: setup +14.9 ps SS, hold +5.4 ps FF
     - pass: setup +124.9 ps SS, hold +5.4 ps FF
     - ``make flat-timing`` (r14_top)
   * - Skew at flops at most 100 ps across both levels (aim 80 ps)
     - 92.2 ps SS, 46.0 ps FF
     - the same layout and tree
     - ``make flat-timing``
   * - Partition pins and top ports inside their budgets, flat
     - all 2,236 pins, worst margin 17.0 ps (FF); no top port missed
     - all 2,236 pins, worst margin 17.0 ps (FF); no top port missed
     - ``make flat-timing``
   * - Registers on port paths within 5% of the period of the mean
     - partition 35.5 ps, top 23.9 ps, against 41.65 ps
     - the same, against 47.15 ps
     - sign-off's clock check
   * - Static IR drop: partition at most 0.45%, top at most 2.5%
     - 0.395%, 2.27%
     - 0.349%, 2.00%
     - r14_quadrant, r14_top
   * - SLVT share at most 32% of cells
     - top 9.0% (3,469 of 38,431), partition 0.2% (36 of 18,711)
     - the same cells
     - ``make check-top-floorplan-final``
   * - One tile per 160 cycles at ISOLATE 0; the isolated rate printed
     - 152.3 cycles; 234.3 at ISOLATE 1
     - 152.1 cycles; 235.9 at ISOLATE 1
     - ``+test=workload`` in the sign-off runs
   * - Spare coverage within 25 um, each logic kind and each clock's flops
     - worst 19.1 um (top), worst 19.0 um (partition)
     - the same layouts
     - ``make check-spares-top``, ``-quadrant``, ``-bad``
   * - Scan shift through every chain; four-state runs at ISOLATE 0 and 1,
       READ_LIMIT 0 and 4
     - pass, 9 chains at the top; pass
     - the same netlists
     - ``make scan-top``, ``scan-quadrant``, ``fourstate``,
       ``fourstate-netlist``
   * - Top's ports, pins, pin order, outline and partition placements as
       release 1.1; partition pins as their list
     - equal; no partition pin moved
     - the same layouts
     - ``make check-frozen``
   * - Power by group at 1.2 GHz (mW): registers, logic, clock tree, SRAMs
     - partition 3.97, 2.26, 1.49, 54.23 (61.96 in all); top 14.24, 11.13, 5.79, 92.03 and the four partitions 247.83 (371.01 in all)
     - partition 54.85 in all, top 328.23 in all
     - r14_quadrant, r14_top; ``make measure``
   * - Energy per tile against release 1.3
     - partition 7.860 nJ (release 1.3: 7.885 nJ at 943 ps), top 47.068 nJ (47.067 nJ)
     - partition 7.867 nJ
     - ``make measure`` (*Release 1.4 measurements*)
   * - Placed cells against release 1.3 (18,562 and 37,493)
     - partition 18,711 (+0.8%), top 38,431 (+2.5%)
     - the same layouts
     - sign-off's size check
   * - Hand-off views of the 1.2 GHz grade with the spares and the port
       check
     - written from the clean clone of 8781074 (tree clean), spares of both levels listed with their coverage verdicts, port check PASS on every abstract and timing view
     - -
     - ``make views``
   * - Release 1.3's open items, measured again (pending)
     - top hold cells 6,953; overflow partition 2 edges (2 tracks), top 1,247
       edges (1,285 tracks)
     - the same layouts
     - ``make measure``, ``make clock-plan-top``

Open after release 1.4: the top's hold cells (6,953 against at most 2,777)
and the global-route overflow of both levels (partition 2 edges, top 1,247
edges) miss their targets and stay in ``tb/pending`` with release 1.4's
figures and attempts. The rail stacks that the west end keeps for the IR
drop, the write-back bus with the hold cells of ``wb_in``, and logic placed
from the spine make most of the top's overflow (*Top level: global-route
overflow at the west end, 833 ps*). Skew at flops is 92.2 ps at SS, within
the 100 ps limit but over the 80 ps aim. Weaknesses found on the way:

* The top keeps little margin at 833 ps: 14.9 ps of setup at SS on
  ``wb_in`` and 5.4 ps of hold at FF in flat timing, 12.6 ps and 3.2 ps in
  sign-off's own view. Layouts that differed only in the grid read 85 to
  114 ps of skew (r14_t3, r14_t4), so any change before routing is judged
  again in flat timing and sign-off.
* The routed repair added about 3,350 of the top's hold cells once the port
  budgets counted from the registers' true mean; 2,232 of all hold cells
  sit on paths under 50 ps of setup slack, 1,578 of them on ``axi_rdata``.
* The gate enable check passes a test enable joined to a gate's ENA.
* ``a_reached`` checks only the read limit's result without an issue; the
  result with an issue is caught by ``a_read_limit`` and the L2 model.
* The gap bench models no late first stage of a synchronizer, its ISOLATE 0
  check relies on tiles overlapping, and ``slot_wait`` relies on the locked
  shader's draws, which its seed does not change (tests/walks).
* Three mutants of the sign-off command's draw survive, and each was shown,
  by reading the RTL and by simulation but not by a proof, to leave every
  port unchanged: the scheduler's ``block_valid[80]`` stuck at 1 (its line
  is valid whenever it is read), a constant of ``u_quadrant1``'s buffer
  state (the top never fills both buffers in one cycle), and one write-queue
  entry's ``push`` stuck at 1 in the partition, on which
  ``a_gate_closed_without_push`` fires, though sign-off builds its mutants
  without assertions (tests/walks, Surviving mutants).
* The top's power counts each partition copy at its own run's whole-workload
  power, over a window other than the top's (*Release 1.4 measurements*).
* Release 1.3 was checked beside the new lock for its lock check only.

Release 1.3
===========

Release 1.3 lays out both levels again from release 1.2's RTL and flow with
islands of spare cells in the base layers, and then adds ISOLATE to the
routed top as a metal-only ECO on those spares, so that this fix, and later
ones, change metal masks alone. It is one release with three sign-off
configurations: ``tlu_quadrant`` and ``pecan_tlu`` (the base, release 1.2's
function, VERSION 32'h0001_0001) and ``pecan_tlu_isolate`` (the ECO'd top,
VERSION 32'h0001_0002). The changes (records under runs/):

* Spare islands on a lattice whose pitch follows from a 25 um coverage
  radius: 21 islands in the partition (294 spares and 21 tie cells, 1.70% of
  its cells) and 39 at the top (630 and 39, 1.78%), the ring corner's five
  carrying the mix twice. The mix is the kit's NAND2, NOR2, AND2, inverter,
  buffers, AOI22 (AO22 in the partition), OAI22, XOR2 and SDFH flops in the
  sizes each level already uses. Inputs and flop clocks are tied low, and the
  spares are kept from repair and the chains (*Spare cells*). ``make
  check-spares-quadrant``, ``check-spares-top`` and ``check-spares-bad``
  measure coverage and see it fail with one island taken out.
* DEBUG at index 9 with bit 0 ISOLATE: a start copies it, and an isolated
  walk offers the next tile only when the read master's ``requests_ahead``
  and the scheduler's colors to issue are both 0 (*Pecan-TLU interface*,
  Isolated tiles). The RTL and testbench changes stand as patches in
  ``eco/isolate/``, which ``make eco-source`` applies to a copy.
* The ECO stage ``make eco`` takes 49 spare gates and 4 spare flops from a
  table, finds its hooks in the routed netlist by function, routes only the
  nets that it touched, and adds, removes, moves and resizes no cell
  (*ISOLATE in metal*). The tile offer is folded into the tile take, net
  ``_23467_``, which takes one spare AND2.

Release 1.3's figures come from sign-off runs r13_quadrant, r13_top and
r13_isolate of the working build (layouts of commit 419a30b, records of
c34f2e5) and from flat timing and ``make measure`` on the same layouts.
``make signoff`` on a clean clone of commit 0d2fbda rebuilt all three layouts
byte for byte and ended ``signoff: PASS``, with ``SIGNOFF PASS`` for all
three configurations, the lock, [frozen], goals, faults and record checks
included, in 50.9 minutes (runs/release.rst). An earlier clean clone, of
c34f2e5, gave the same three verdicts but failed the ECO table's own
bad-input check, whose edit no longer matched the table; 0d2fbda mends it.

.. list-table::
   :header-rows: 1
   :widths: 32 26 26 16

   * - Target
     - Release 1.2
     - Release 1.3
     - Run or target
   * - Base, both levels: sign-off with the lock
     - SIGNOFF PASS, both levels
     - SIGNOFF PASS, both levels (27 and 29 checks)
     - r13_quadrant, r13_top
   * - Flat timing of the base, all four corner and mode pairs
     - pass: setup +38.1 ps SS, hold +11.1 ps FF, skew 63.0 ps
     - pass: setup +31.8 ps SS, hold +10.6 ps FF, skew 87.3 ps SS
     - ``make flat-timing``
   * - Partition pins and top ports inside their budgets, flat
     - worst pin 18.5 ps
     - worst pin 6.5 ps (FF)
     - ``make flat-timing``
   * - Static IR drop: partition at most 0.45%, top at most 2.5%
     - 0.349%, 1.99%
     - 0.349%, 2.00%
     - r13_quadrant, r13_top
   * - Spare coverage within 25 um, each logic kind and each clock's flops
     - no spares
     - worst 21.2 um (partition), 21.7 um (top)
     - ``make check-spares-quadrant``, ``-top``
   * - Power other than the SRAMs: registers, logic, clock tree (mW), with
       the spares' own leakage
     - partition 3.57, 2.02, 1.34; top 12.47, 9.14, 4.96
     - partition 3.57, 2.03, 1.36; top 12.51, 9.24, 5.32; spares 39.7 nW a
       partition, 71.0 nW at the top
     - r13_quadrant, r13_top
   * - Release 1.2's open items, measured again (pending)
     - top hold cells 4,940; overflow partition 2 edges, top 513
     - top hold cells 5,576; overflow partition 2 edges, top 590
     - ``make measure``
   * - ECO: sign-off with the lock, [frozen] and goals
     - -
     - SIGNOFF PASS (31 checks; 32 with the record in the clean clone)
     - r13_isolate
   * - ECO: cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
     - r13_isolate (frozen)
   * - ECO: flat timing with the base's partition, all four pairs
     - -
     - pass: setup +5.4 ps SS, hold +10.6 ps FF, skew 87.0 ps SS
     - ``make eco-flat-timing``
   * - ECO: scan shift through every chain; four-state runs at ISOLATE 0
       and 1
     - -
     - pass, 9 chains; pass at READ_LIMIT 0 and 4 in both
     - ``make eco-scan``, ``eco-fourstate``
   * - Masks: metal and via layers that the ECO changed, none above M7
     - -
     - M1 to M7 and V1 to V6 changed; M8, M9, V7 and V8 unchanged
     - r13_isolate (frozen)
   * - One tile per 160 cycles at ISOLATE 0; the isolated rate printed
     - 152.1 cycles
     - 152.1 cycles; 235.9 at ISOLATE 1
     - ``+test=workload`` in r13_isolate
   * - Pins, pin order, outline and partition placements as release 1.1
     - equal
     - equal
     - ``make check-frozen``

Release 1.3 is not signed off, because release 1.2's three targets (the top's
hold cells and global-route overflow at both levels) stay open in
``tb/pending`` with their new figures. The plan's aim of no mask above M5
changed by the ECO was not met: the router took the touched nets, three
clock leaves and the long wires from the ring corner among them, up to M7.

Release 1.2
===========

Release 1.2 lays out both levels again with release 1.1's function, to
recover the cells, power and margins that the earlier layouts spent where
no function needs them. The read limit is now part of the RTL and the
testbench, so the ECO stage, its patches and its sign-off configuration are
gone, and VERSION still reads 32'h0001_0001. The changes, each at its cause
(records under runs/):

* The scan chains are still stitched by location after global placement,
  and a step after the clock tree orders each chain again leaf by leaf, from
  the latest clock arrival at FF to the earliest, so that a scan hop rarely
  goes to a leaf that the clock reaches later (*Scan chains ordered by clock
  arrival*).
* The partition's fill and read inputs take a minimum input delay of -10 ps
  instead of -25 ps, from the top's clock plan, and the top's repairs hold
  every such pin of every copy to it (*Partition inputs: minimum delay and
  the top*).
* The top's repair after the clock tree takes the core ports' minimum
  delays 10 ps later and asks 5 ps more of the partition inputs, after the
  baseline's hold shift by kind of path (*Top hold repair*).
* Synthesis of the top may use the smaller inverting gates, so the gates
  that read a register take the inversion of its QN (*Inverters behind
  flops*).
* The partition's M5 straps over the banks stand at half the core's pitch
  (*Partition grid over the banks*), and its banks keep 2.5 um of their pin
  sides clear at a lower placement density (*Global-route overflow of
  release 1.2*).
* A check in the main build holds both levels' pins, pin order, outline and
  partition placements to release 1.1's layouts (``make check-frozen``).

The baseline is release 1.1 rebuilt from its commit and measured with the
same make targets (``make measure-baseline``, *Release 1.1 baseline*).
Release 1.2's figures come from sign-off runs r12_quadrant and r12_top of
the working build at commit 1f84154, and from ``make measure`` on the same
layouts. ``make signoff`` on a clean clone of commit d7edf7c (records added)
rebuilt both layouts byte for byte and ended ``signoff: PASS``, with
``SIGNOFF PASS`` for both levels, the lock and record checks included, in
26.3 minutes (runs/release.rst).

.. list-table::
   :header-rows: 1
   :widths: 32 22 22 24

   * - Target
     - Release 1.1
     - Release 1.2
     - Run or target
   * - Hold cells in a partition, at most 2,226
     - 4,416
     - 986
     - ``make measure-cells-quadrant``
   * - Hold cells in the top, at most 2,777
     - 5,573
     - 4,940, missed (pending)
     - ``make measure-cells-top``
   * - Static IR drop in a partition, at most 0.45%
     - 0.497%
     - 0.349%
     - r12_quadrant
   * - Global-route overflow before detailed routing, none
     - partition 9 edges, top 5
     - partition 2 edges (3 tracks), top 513 (541 tracks), missed
       (pending)
     - ``make measure-overflow-quadrant``, ``-top``
   * - Power other than the SRAMs, lower by group: registers, logic, clock
       tree (mW)
     - partition 4.24, 3.07, 1.47; top 12.53, 9.95, 5.12
     - partition 3.57, 2.02, 1.34; top 12.47, 9.14, 4.96
     - r12_quadrant, r12_top (workload of ``+test=workload``, unlimited phase)
   * - Placed cells, four partitions and the top, against about 100,000
     - 4 x 21,530 + 38,100 = 124,220
     - 4 x 18,136 + 36,361 = 108,905
     - ``make measure-cells-quadrant``, ``-top``
   * - Inverters driven straight by a flop (no target)
     - partition 1,499, top 6,239
     - partition 1,524, top 3,955
     - ``make measure-cells-quadrant``, ``-top``
   * - Setup at SS, 5% OCV
     - partition +41.6 ps, top +12.3 ps, flat +10.6 ps
     - partition +48.3 ps, top +45.6 ps, flat +38.1 ps
     - r12_quadrant, r12_top, ``make flat-timing``
   * - Hold at FF, at least 5 ps in flat timing
     - flat +7.2 ps
     - partition +10.6 ps, top +9.6 ps, flat +11.1 ps
     - r12_quadrant, r12_top, ``make flat-timing``
   * - Skew at flops across both levels, at most 100 ps
     - 76.4 ps SS, 54.9 ps FF
     - 63.0 ps SS, 37.0 ps FF
     - ``make flat-timing``
   * - Partition pins and top ports inside their budgets, flat
     - worst pin 7.7 ps
     - all inside, worst pin 18.5 ps
     - ``make flat-timing``
   * - Port registers about the mean clock arrival, SS
     - 37.5 ps against 47.15
     - 24.1 ps against 47.15
     - r12_top
   * - Static IR drop at the top, at most 2.5%
     - 1.98%
     - 1.99% (VSS), 1.86% (VDD)
     - r12_top
   * - SLVT at most 32% of cells
     - 3.2%
     - top 1.4%
     - ``make check-top-floorplan-final``
   * - One tile per 160 cycles
     - 152.1 cycles
     - 152.1 cycles; 410.4 at READ_LIMIT 16
     - ``+test=workload`` in r12_top
   * - Pins, pin order, outline and partition placements as release 1.1
     - -
     - equal
     - ``make check-frozen``

The top's hold cells and the overflow of both levels miss their targets after
three well-founded attempts each, and stand in ``tb/pending`` with their best
figures and causes: most of the top's hold cells sit on the AXI read data,
the write-back bus and the read ports, whose zero minimum delays meet
registers clocked after the top's mean behind their clock gates, and the
top's overflow gathers at the west end of the channel, where the write-back
bus meets the hold cells of ``wb_in``. Detailed routing of both levels ends
with no marker. The sign-off command passes both levels, but with these
three targets open release 1.2 is not signed off.

Release 1.1
===========

Release 1.1 adds READ_LIMIT, a ring register at index 8 with which software
caps the reads that one loader keeps in flight on the L2, which the GPU's ten
loaders share (up to 108 each without a cap). A start copies it with the rest
of the walk's configuration, L = 0 keeps release 1.0's behaviour cycle for
cycle, and VERSION reads 32'h0001_0001 (*Pecan-TLU interface*, Read limit).
Release 1.1 was made as an ECO on release 1.0's routed top, as a block is
changed after sign-off:

* Its RTL and testbench changes were kept as patches, which the build
  applied to a copy of release 1.0's sources, and synthesis of that copy
  gave the reference netlist.
* Only the new and changed registers' cones were copied from the reference
  netlist into release 1.0's routed top database, and one gate was put on
  the ``issue_ready`` net to hold issues back (*Pecan-TLU specification*,
  How release 1.1 was made). It added 257 cells (30 registers, 177 cone
  cells, the gate and 49 repair and hold cells), removed 30 and moved none
  (run record *Read limit ECO*).
* The partition, the ports, pins, pin order, outline and grid are release
  1.0's, and the partition was not rebuilt.
* The specification now says exactly what a core reset does with the
  request in the buffer behind the AR register (presented, unowned, when the
  AR register is free at that edge, dropped when it is stalled). Release
  1.0's text said that it is always dropped, and release 1.0's RTL behaves as
  the new text says.

Release 1.1 is commit 4d42af7. ``make signoff`` on a clean clone of it
rebuilt release 1.0 and the ECO in 64.7 minutes on six threads and ended
``signoff: PASS``, with ``SIGNOFF PASS`` for ``tlu_quadrant``,
``pecan_tlu`` and ``pecan_tlu_read_limit`` and the project's own checks of
both tops (runs/release.rst). It rebuilt every layout byte for byte, so the
figures below, from sign-off run rl_release1 and flat timing of the ECO'd
layout (runs/eco_read_limit.rst), are the release's. A second clean-clone
run, of commit d8094ee (which changes documents only) on a newly installed
machine with the locked limits compared, gave the same three verdicts and
the same figures in 77.3 minutes. No item is pending.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Result
     - Run
   * - Setup at SS, 0.63 V, 100 C, 5% OCV
     - top +12.3 ps on the partition's views; flat +10.6 ps
     - rl_release1; flat timing
   * - Hold at SS and FF
     - top +6.8 ps (FF, partition views); flat +7.2 ps (FF)
     - rl_release1; flat timing
   * - Skew at flops at most 100 ps across both levels
     - 76.4 ps at SS and 54.9 ps at FF
     - flat timing
   * - Port registers about the mean clock arrival
     - 37.5 ps at SS, against 47.15 ps
     - rl_release1
   * - Static IR drop at most 3% (0.5% partition, 2.5% top)
     - top 1.98% at the assumed bump pads; the partition is release 1.0's
       (0.497%)
     - rl_release1; quad_r6
   * - SLVT at most 32% of cells
     - top 3.2% (1,202 of 38,100 cells)
     - floorplan check of the ECO'd top at 4d42af7
   * - One tile per 160 cycles, sustained
     - 152.1 cycles at READ_LIMIT 0, as in release 1.0; 410.4 cycles at 16
       (``FIGURE tile_cycles_limit_16``)
     - ``+test=workload`` in rl_release1
   * - No read first presented with L or more outstanding
     - every limited walk of the bench (L from 1 to 72), the RTL's
       assertion and the pipeline model
     - rl_release1; ``make model``
   * - ECO: cells moved 0, added at most 460 (twice the estimate)
     - 0 moved, 257 added, 30 removed
     - rl_release1
   * - ECO: ports, pins, pin order and outline kept; netlist equal to the
       reference
     - kept; equivalent
     - rl_release1
   * - Partition pins and top ports against their budgets, flat
     - all inside, worst partition pin margin 7.7 ps
     - flat timing

Release 1.0
===========

Release 1.0 is commit d1d52e7. ``make signoff`` on a clean clone of it
rebuilt both levels from RTL to GDS in 39.5 minutes on six threads and ended ``signoff: PASS``, with ``SIGNOFF PASS tlu_quadrant`` and
``SIGNOFF PASS pecan_tlu`` (runs/release.rst). The design is signed off, and
no item is pending. The run rebuilt the layouts of the sign-off runs quad_r6
and top_release4 byte for byte, so the figures below, which name those runs
and flat timing of the same layouts, are the release's. Release 1.1 left
release 1.0's RTL, top-level testbench and layout scripts as they were, and its
clean-clone run rebuilt the same layouts byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Result
     - Run
   * - Setup at SS, 0.63 V, 100 C, 5% OCV
     - partition +41.6 ps; top +13.7 ps on the partition's views; flat
       +12.6 ps
     - quad_r6; top_release4; flat timing
   * - Hold at SS and FF
     - partition +7.7 ps (FF); top +8.5 ps (FF, partition views); flat
       +8.3 ps (FF)
     - quad_r6; top_release4; flat timing
   * - Uncertainty 30 ps core, 150 ps ring, 8 ps hold
     - in the constraints of both levels; the sdc check passes
     - quad_r6, top_release4
   * - SLVT at most 32% of cells
     - top 3.0% (1,141 of 37,873 cells)
     - ``make check-top-floorplan-final``
   * - Partition utilization 54% at freeze
     - 53.9% at global placement, 57.5% after layout
     - ``make ci-flow``; quad_r6
   * - Channels between partitions at most 12 um
     - 10.8 um
     - ``make check-top-floorplan-final``
   * - Skew at flops at most 100 ps across both levels
     - 76.6 ps at SS and 55.0 ps at FF; the partition alone 25 ps
     - flat timing; quad_r6
   * - Port registers about the mean clock arrival
     - 37.7 ps at SS (AXI master), against 47.15 ps
     - top_release4
   * - Static IR drop at most 3% (0.5% partition, 2.5% top)
     - partition 0.497%, fed at its supply pin sites; top 1.89% on VDD
       and 1.98% on VSS at the assumed bump pads
     - quad_r6; top_release4
   * - One tile per 160 cycles, sustained
     - 152.1 cycles (``FIGURE tile_cycles``)
     - ``+test=workload`` in quad_r6 and top_release4
   * - About 21,000 cells per partition
     - 21,530 after layout, taps and fill aside
     - quad_r6
   * - About 16,000 cells at the top
     - 37,873 after layout, taps and fill aside (28,009 at synthesis)
     - top_release4; *Pecan-TLU specification*, Top-level cells
   * - Read request to data at most 5 cycles
     - exactly 5 cycles at the pins
     - every bench run checks it
   * - Write-back bus exactly two stations
     - exactly 2 cycles, beat for beat, through core resets
     - every bench run checks it
   * - Partition pins against their budgets, every copy, flat
     - all 2,236 inside, worst margin 7.7 ps
     - flat timing

Flat timing is ``make flat-timing`` on the same layouts
(runs/flat_timing.rst). Figures that rest on the SRAMs' typical-only views
(power, IR drop and paths through the SRAMs) are estimates.

Earlier releases
================

Release 1.0 is commit d1d52e7, release 1.1 is commit 4d42af7, release
1.2 is commit d7edf7c (its layouts are those of 1f84154) and release 1.3 is
commit 0d2fbda. To build any of them, clone the repository at its commit or
add a worktree there, and run ``make signoff`` in that tree::

    git worktree add ../pecan_tlu_1_3 0d2fbda
    cd ../pecan_tlu_1_3 && make signoff

Release 1.3's ``tb/`` is release 1.2's testbench, because release 1.3 kept
its ISOLATE testbench change as a patch, and it has no configuration of the
1.2 GHz grade. Beside the current locked limits and testbench its lock check
therefore fails: in a checkout of 0d2fbda, ``signoff run
signoff/pecan_tlu.toml --only lock`` lists four changed files of ``tb/``
(``pecan_tlu_tb.sv``, ``tlu_tb_l2.sv``, ``tlu_tb_pkg.sv``,
``tlu_tb_ring.sv``) and the two missing 1.2 GHz limits files, and passes its
pending and limits items. No other check of such a rebuild was run in
release 1.4. Figures taken from such a rebuild come from ``signoff run
--only`` groups that leave the lock out.

Release 1.2's ``tb/`` and limits equal the current lock, so its rebuild
passes the lock check as well, at ``CORES=4`` as its Makefile pins.

Release 1.1's ``make signoff`` builds release 1.0 first and then the ECO on
its routed top, and signs off all three of its configurations. At the
default of six threads (``SIGNOFF_CORES``) both commits rebuild their
recorded layouts byte for byte.

The ``tb/`` of both commits is release 1.0's testbench, because release 1.1
kept its testbench change as a patch. A rebuild of either that stands beside
the project's current locked limits and testbench therefore fails the lock
check's comparison of ``tb/``, and nothing else. Figures taken from such a
rebuild come from ``signoff run --only`` groups that leave the lock out.

Status
======

* Release 1.4 (sign-off runs of the working build, and the clean-clone run
  in *Release sign-off*): ``SIGNOFF PASS`` for ``tlu_quadrant_1200``, ``pecan_tlu_1200``, ``tlu_quadrant`` and ``pecan_tlu`` in whole runs with the lock, in the working build and in the clean clone of 8781074. Flat timing passes in all four
  corner and mode pairs at 833 ps and at 943 ps; spare coverage passes at
  both levels and fails with the worst island taken out; no input reaches a
  clock gate enable; the scan shift simulation passes through every chain;
  the four-state runs pass at ISOLATE 0 and 1 and READ_LIMIT 0 and 4; the
  frozen pin check passes; the gap bench passes and each of its planted
  faults fails its own case. Open, in ``tb/pending``: the top's hold cells
  and the overflow of both levels, so release 1.4 is not signed off as a
  whole although every configuration passes the sign-off command.
* Release 1.3 (sign-off runs of the working build, and the clean-clone run
  of 0d2fbda in runs/release.rst): ``SIGNOFF PASS`` for
  ``tlu_quadrant``, ``pecan_tlu`` and ``pecan_tlu_isolate`` in whole runs
  with the lock; flat timing of the base and of the ECO'd top passes in all
  four corner and mode pairs; spare coverage passes at both levels and fails
  with one island taken out; the scan shift simulation passes through every
  chain of both tops and the partition; the four-state runs pass, the ECO'd
  top's at ISOLATE 0 and 1; the frozen pin check passes. CI adds the ISOLATE
  bench, mutants, coverage and planted faults. Open, in ``tb/pending``: the
  top's hold cells (5,576 against 2,777) and global-route overflow at both
  levels (partition 2 edges, top 590), so release 1.3 is not signed off.
  Weaknesses found on the way:

  - The ECO changed M6 and M7 as well as M1 to M5, against the plan's aim
    of nothing above M5. Holding the router to M5 left 75,330 markers.
  - Overflow rose around the three islands in the channel west of the spine
    (79 to 95 edges there), which the channel's logic needs for coverage.
  - The ECO's hooks are found by random simulation. The search took the
    start command for the start accept until the ring index was biased;
    sign-off's equivalence found it, and is the only proof.
  - The ISOLATE testbench passed that faulty ECO at gate level: no test
    drops a start while one is pending with DEBUG changed between them.
    The planted fault without ``colors_idle`` is caught by one run
    (``+test=four_fragments``), the early-release case of a ring reset while
    a tile waits was not seen, and walks are told apart by surface, so old
    reads of the same surface after a core reset are not exercised.
  - The constraints and the crossing entries name the spares that the stage
    takes (``spare_24_flop2``, ``spare_23_flop2``); the stage stops when
    they differ, and a new base needs both edited.
  - ``make check-spares-bad`` takes out ``spare_12``, which fits this layout
    only; ``make measure-overflow-quadrant`` fails on r13, because the router
    printed no count after its last incremental routes (the figure above is
    the route's before them).
  - The pipeline model leaves out ring resets and mid-walk DEBUG writes, and
    takes about 212 s of its 300 s limit.
  - After the change, the spares left no longer reach every logic cell
    within 25 um for NAND2 (46.2 um), NOR2 (29.5), AND2 (80.8) and AOI22
    (50.3), by the ring corner and in the channel; the ECO'd top's manifest
    lists them.
  - ``make ci`` took 25.8 minutes beside a sign-off run, over its 20-minute
    aim; the two tops' function runs take most of it.

* Release 1.2 (commit 1f84154 for the layouts): ``SIGNOFF PASS`` for
  ``tlu_quadrant`` (27 checks) and ``pecan_tlu`` (29 checks) in whole runs
  with the lock, testbench included; flat timing passes in all four corner
  and mode pairs; the scan shift simulation passes through all eight chains
  of the partition and all nine of the top; the four-state runs of the RTL
  and of the routed netlists pass; the frozen pin check passes, and fails on
  a copy with one pin moved. CI adds the top's equivalence after synthesis.
  Open, in ``tb/pending``: the top's hold cells (4,940 against 2,777) and
  global-route overflow at both levels (partition 2 edges, top 513), so
  release 1.2 is not signed off. Weaknesses found on the way:

  - The top's DRC found 1,265 M4.W.3 markers inside the partitions from a
    grid trial whose partition sign-off had passed, because each run draws
    only some of the die's windows (173 of 861 at the top). The trial grid
    was dropped; other windows were not searched.
  - The top's layout moves by tens of picoseconds and hundreds of hold cells
    with small changes before routing, so each trial was judged on its own
    run, and the release layouts are pinned at four threads, where they
    repeat exactly.
  - The partition's hold cells went from 4,416 to 986, but 1,524 inverters
    remain behind its flops, since the freed cell sizes gave more there.
  - The top's flow checks no hold on paths from the partitions' outputs
    before routing, because their output budgets are set as maximum delays;
    the routed repair and flat timing cover them.

* Closed, release 1.0: both levels reach ``SIGNOFF PASS`` in whole sign-off
  runs (quad_r6 and top_release4), with DRC, LVS, routing, IR drop, slack,
  clocks, electrical, equivalence, gate-level simulation from every start,
  coverage, mutants, crossings and power among the checks. Flat timing of
  both levels passes setup, hold, every partition pin's budget, every top
  port's budget and the 100 ps skew limit at SS and FF in both modes. The
  scan shift simulation passes through all nine chains of the routed
  netlists, the four-state run passes, and every assertion of the RTL fires
  on its planted fault. No item is pending.
* Closed, release 1.1: ``pecan_tlu_read_limit`` reaches ``SIGNOFF PASS`` in a
  whole sign-off run (rl_release1, 30 checks), with the frozen items (ports,
  pins, pin order, outline), the goals on cells moved and added,
  equivalence with the reference netlist of the patched RTL, the twelve
  bench runs with their limited walks, gate-level simulation, coverage
  (99.7% of lines and branches), mutants (28 of 30, 20 of 20 in control),
  DRC, LVS, IR drop and timing. Flat timing of the ECO'd top with the
  unchanged partition passes in all four corner and mode pairs, the scan
  shift simulation passes through all nine chains, the four-state run of
  the ECO'd netlist passes, and both of release 1.1's assertions fire on
  their planted faults. ``make model`` checks the count, the flag and the AR
  stage. No item is pending.
* The top's supply grid is built whole before placement: M9 every 5.4 um a
  rail, and a via stack on every supply pin site of every partition, the
  sites cut into the partition's abstract under the M9 straps of all four
  placements (runs/top_grid.rst). The final stage edits nothing.
* Open weaknesses of releases 1.0 and 1.1, each written up in its record
  (release 1.2's stand above):

  - Global route leaves 5 gcell edges one track over the derated capacity
    before detailed routing, which routes with no marker. Three of the
    changes that removed more of it missed another target and were not
    kept (runs/top_grid.rst).
  - The partition's own IR drop is 0.497% against its 0.5% share, at the
    banks.
  - Sign-off's DRC runs on 173 of the die's 861 windows.
  - The top's layout moves by tens of picoseconds with any change before
    routing; each change was judged in flat timing and sign-off.
  - Two mutants of the top survive: ``block_valid`` stuck at 1 in the
    scheduler and the older-flag compare of a partition's buffer state,
    which the top cannot reach. The specification gives the argument for
    each (Verification); neither is proved (runs/mutants.rst). Release
    1.1's draw leaves the same two.
  - The cell counts are over the first estimates: the partition by 2.5%,
    the top by 2.4 times (Top-level cells). Nothing was padded or cut.
  - Release 1.1: the cone edits are chosen by a random comparison of the
    netlists, which only the equivalence check makes safe. The count falls
    three edges after a beat returns, so a limited walk can present a read
    up to four cycles later than the rule first allows (410.4 cycles a tile
    at L = 16). The bench's resets all take effect at the synchronizer's
    edge 3, so the edge 4 outcome of the buffered AR request is not run.
    The four-state run of the ECO'd netlist does not judge ``scan_out``,
    whose chains end on registers without reset. Hold at FF on the
    partition's views fell from +8.5 ps to +6.8 ps, on a path from the
    ring's input ports, because the port budgets count from the mean clock
    arrival of the top's registers, which the new registers moved.

Changes since the RTL freeze
============================

The RTL freeze is commit e12d39b. Since then the partition's logic has not
changed, and the top's has changed only by release 1.1's read limit. The
changes are:

* RTL: the read limit (READ_LIMIT, the count of outstanding reads and the
  flag that holds issues back) with its two assertions, which release 1.1
  kept as a patch and the sources now hold. Four simulation-only assertions
  (the fill queue's third place, the write queue's clock gates, the
  scheduler's issue after its metadata line, a quadrant's buffers filling
  one at a time), each with a planted fault that makes it fire; a testbench
  phase that holds the ring reset through the reset bypass in test mode.
* Layout: the top routed to GDS; the whole supply grid built before
  placement, with the partition's supply pins at the stack sites; the
  partition clocks delayed together and trimmed, and late port registers'
  clock leaves sped up; the write-back station fences moved off the upper
  partition's read pins; partition outputs bounded by their budgets in the
  top's repairs; signal wires priced as M5 in the top's estimates.
* Hand-off: ``make views`` with a port check of every view, pin order files
  read by the pin scripts and held by the floorplan checks, one budget
  table for the partition's constraints, the top's repairs and flat
  timing, and flat timing of the top's ports against the top's own
  registers, as sign-off times them.
* Records: the top's cell count by unit and kind, and a record for each run
  that decided something (runs/index.rst).

Rebuilding release 1.4
======================

Release 1.4's records are complete at commit c3e930e. To build it, add a
worktree at that commit and run ``make signoff`` in it::

    git worktree add ../pecan_tlu_1_4 c3e930e
    cd ../pecan_tlu_1_4 && make signoff

Release 1.4's checkout lacks the two limits files of the compact derivative
(``signoff/tlu_quadrant_compact.limits.toml`` and
``signoff/pecan_tlu_compact.limits.toml``), so beside the current locked
limits its lock check fails on those two files. The lock check's result of
such a rebuild is recorded in *Release sign-off* (Release 1.4 beside the
compact limits).
