=======================
Mutants at both levels
=======================

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage``
ran at both levels, first on an unchanged copy of commit de5ff0e (runs
su_quad_before and su_top_before), then on the RTL and testbench with the
assertions and the new test (runs su_quad and su_top). Each ended with
``SIGNOFF PARTIAL``, every check that ran passed, and the lock check had
nothing to compare. The draws were the same in both runs of each level,
mutant for mutant.

Survivors and what was added
============================

The partition had no survivor before or after. Its mutant 95, the push term
of a write-queue entry's clock gate stuck at 1 (bank 5, entry 2), which
earlier records list as a survivor, is now set aside by the sign-off
command's rule for memory pins. The top had three survivors before.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Mutant
     - Added
     - After
   * - Partition 95: ``g_bank[5].u_queue.push`` stuck at 1 in
       ``push & write_slot[i]``
     - ``a_gate_closed_without_push``, and the argument that it changes
       only the bank's write data while the bank does not write
     - Set aside, not caught
   * - Top 1: ``u_scheduler.block_valid[80]`` stuck at 1
     - ``a_issue_after_line``, and the argument that bit 80 is 1 whenever
       it is read
     - Survives
   * - Top 8: bit 1 of the constant in ``full_next == 2'b11`` in
       ``u_quadrant1.u_buffer_state``
     - ``a_full_one_at_a_time``, and the argument that both buffers never
       become full in one cycle at the top
     - Survives
   * - Top 25: ``u_ring_reset_sync.u_bypass.functional`` stuck at 1 at
       ``B1`` of the bypass cell
     - A ring reset pin low over one ring edge with ``test_mode`` at 1 in
       ``+test=ring_registers``, after which every register must read as
       reset
     - Caught by ``test=ring_registers``

*Pecan-TLU specification*, section Verification, gives the three arguments.
The mutant of the older flag's compare, planted in a copy of the buffer
state, fails the partition testbench's ``+test=older``. The bypass mutant,
planted by hand in a copy with the select tied to 1, failed
``+test=ring_registers`` with five errors such as ``ring: ring_out c3c33800,
expected 00000000``.

The fill queue's check that planes 2 and 3 never land in the third place
(``a_high_not_third``) is back, and waits for the first edge in reset, which
is why it was taken out. ``make assertions`` plants a fault for each of the
four assertions and passed all four (*Assertions and planted faults*).

Report lines
============

The items of the mutants and coverage checks, with the report paths at
their ends cut. Before, top::

    pass lines: 99.724 % (at least 90), 722 of 724 covered; not rtl/tlu_buffer_state.sv:56, rtl/tlu_buffer_state.sv:57
    pass branches: 99.387 % (at least 90), 324 of 326 covered; not rtl/pecan_tlu.sv:175 (cond_then), rtl/tlu_buffer_state.sv:56 (if)
    pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 1 (all): rtl/tlu_fetch_scheduler.sv:160: u_loader_core.u_scheduler.block_valid[80] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 5 of 22)
    note: survivor 8 (all): rtl/tlu_buffer_state.sv:56: bit 1 of a constant inverted in 'full_next == 2'b11', in the logic of u_quadrant1.u_buffer_state.older (Yosys's $eq, pin B, bit 1 of 2)
    note: survivor 25 (all): rtl/tlu_reset_bypass.sv:19: u_ring_reset_sync.u_bypass.functional stuck at 1 at pin B1 of u_ring_reset_sync.u_bypass.u_cell

After, top::

    pass lines: 99.733 % (at least 90), 748 of 750 covered; not rtl/tlu_buffer_state.sv:56, rtl/tlu_buffer_state.sv:57
    pass branches: 99.708 % (at least 90), 341 of 342 covered; not rtl/tlu_buffer_state.sv:56 (if)
    pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 1 (all): rtl/tlu_fetch_scheduler.sv:160: u_loader_core.u_scheduler.block_valid[80] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 5 of 22)
    note: survivor 8 (all): rtl/tlu_buffer_state.sv:56: bit 1 of a constant inverted in 'full_next == 2'b11', in the logic of u_quadrant1.u_buffer_state.older (Yosys's $eq, pin B, bit 1 of 2)

Before, partition::

    pass lines: 100 % (at least 90), 93 of 93 covered
    pass branches: 100 % (at least 90), 43 of 43 covered
    pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 3 set aside)
    note: control: set aside by rule, without proof, and redrawn: 95, 96, 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

After, partition::

    pass lines: 100 % (at least 90), 99 of 99 covered
    pass branches: 100 % (at least 90), 47 of 47 covered
    pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 3 set aside)
    note: control: set aside by rule, without proof, and redrawn: 95, 96, 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

.. list-table::
   :header-rows: 1

   * - Figure
     - Top before
     - Top after
     - Partition before
     - Partition after
   * - Mutants, all / control
     - 90% / 100%
     - 93.3% / 100%
     - 100% / 100%
     - 100% / 100%
   * - All, by the design's own bench alone
     - 90%
     - 93.3%
     - 86.7%
     - 86.7%
   * - Lines / branches covered
     - 99.7% / 99.4%
     - 99.7% / 99.7%
     - 100% / 100%
     - 100% / 100%
   * - Tile rate, ``+test=workload``
     - 152.1
     - 152.1
     - 152.1
     - 152.1

The new lines are the assertions' own, which the runs cover. The test in
test mode covers the bypass of the ``axi_aresetn`` register, the branch that
the top's coverage missed before.

What else was run, and what was not
===================================

Synthesis of both levels from the changed RTL wrote netlists identical byte
for byte to those from commit de5ff0e, and so did the reference of the
partition's equivalence check. The assertions' logic is therefore in no
netlist. Mutation testing reads the RTL with assertions left out, and its
elaborated design was the same as before but for source line numbers.

The twelve top-level runs passed on the RTL from zero, from all ones and
from three random starts, and again with ``test_mode`` held at 0 by a copy
of the testbench, in which the test-mode pulse reaches the ring domain
through the synchronizer two edges later. The four partition runs passed
from zero, all ones and one random start. ``make fourstate`` passed.

The gate-level runs of sign-off (gatesim) were not run, nor equivalence or
any other check that needs the netlists or the layout, because the netlists
are built elsewhere. They have to pass there from every start, with the
changed testbench, before a release. In them the assertions of the level
that stays RTL run too, and they depend on the flag that waits for the first
edge in reset. The new test switches ``test_mode`` while both clocks run.
Synthesis warns that a change of ``test_mode`` can reach the partitions'
reset pins by two paths and make a pulse in cells with delays. The
simulations have no delays, and the reset pins are high on both paths when
the test switches.

Weaknesses
==========

* Two mutants of the top stay survivors. Both are equivalent from the top's
  ports, by argument and not by proof. The assertions only check in
  simulation the rules on which the arguments rest.
* An assertion cannot catch a mutant of the sign-off command, whose mutants
  are made without assertions. ``a_gate_closed_without_push`` holds by
  construction in the RTL as written and catches only an edit of the enable.
* ``a_full_one_at_a_time`` checks for both buffers full in one cycle only. A
  fault that made them full two cycles apart was caught by the testbench
  but not by the assertion.
* The bypass test covers the ring reset only. The same mutant of the core
  reset bypass was not drawn, and no run pulses the core reset in test
  mode.
