=========
Flow CI
=========

``make ci-flow`` builds the quadrant partition from its RTL to global
placement and holds the result to the placement gate, the floorplan and scan
check and the equivalence check. It runs in ``build/ci``, writes one log for
each step there, prints each step and each check as it finishes, and ends
with ``ci-flow: PASS after N s`` or ``ci-flow: FAIL (steps) after N s``. It
exits non-zero on any failure. Synthesis and placement stop the run when they
fail, and the three checks always all run.

.. list-table::
   :header-rows: 1

   * - Step
     - Make target and script
     - Time (s)
   * - Synthesis
     - ``ci-synth``
     - 1
   * - Floorplan and global placement
     - ``ci-place``, up to ``3_3_place_gp.odb``
     - 21
   * - Placement gate
     - ``ci-gate``, ``flow/common/placement_gate.tcl``
     - 1
   * - Floorplan and scan check
     - ``ci-floorplan``, ``flow/common/floorplan_check.tcl``
     - 0
   * - Equivalence with the RTL
     - ``ci-equivalence``, the equivalence checker through ``tools/``
     - 12
   * - Total
     -
     - 35

The times are from ``make ci-flow`` at WRITE_QUEUE_DEPTH 6 on 8 threads. The
scan chains are stitched at the end of global placement, so every check sees
them. Repair and detailed placement are not run.

Result
======

The first run at depth 6 ended ``ci-flow: FAIL (floorplan and scan check)
after 35 s``, on utilization alone::

    floorplan: utilization 63.0% of 10735.5 um2
    floorplan: utilization FAIL
    floorplan:   utilization 63.0% lies outside 52% to 56%

The outline had been sized for depth 4 (see the write-queue depth record), so
the partition was widened from 129.6 to 151.2 um. The run at commit 810bf84
then ended ``ci-flow: PASS after 47 s``, with
``floorplan: utilization 53.9% of 12555.1 um2``.

Placement gate
==============

The gate reads the placed database and ``constraints/tlu_quadrant.sdc`` in
the functional mode and runs four checks.

======================  ====================================================
Check                   Fails when
======================  ====================================================
constraints match       a ``get_ports``, ``get_cells``, ``get_pins``,
                        ``get_nets``, ``get_clocks`` or ``get_lib_cells`` in
                        the SDC matches nothing
constrained endpoints   ``check_setup -verbose`` prints anything, such as an
                        unconstrained endpoint or a port without a delay; not
                        run, and failed, when the SDC was not read
macros legal            a macro is not fixed, leaves the core, is off the
                        site and row grid or overlaps another, or no macro
                        is found
supplies connected      a power or ground pin of an instance is on no net or
                        on a net of the other kind, an instance lacks either,
                        or VDD or VSS has no grid
======================  ====================================================

Each check was seen to fail on a bad input made from the CI database or the
SDC. The SDC copies were made with ``sed``, the databases with the odb
script below, run in the router with ``BASE_DB`` and ``MUTATION`` set.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the gate printed
   * - SDC with ``fill_color`` misspelt ``fill_colour``
     - ``constraints match FAIL``, ``get_ports fill_colour matches nothing``,
       and ``constrained endpoints FAIL``, not run
   * - SDC without the ``read_older`` budget
     - ``constrained endpoints FAIL``, ``There is 1 unconstrained endpoint.
       read_older``
   * - Bank 7 moved 5.4 um east
     - ``macros legal FAIL``, ``g_bank[7] ... at (117.180 62.640 133.900
       84.240) lies outside the core``
   * - Bank 7 set to PLACED
     - ``macros legal FAIL``, ``is PLACED, not fixed``
   * - VDD of one inverter disconnected
     - ``supplies connected FAIL``, ``_14994_/VDD is unconnected``

An earlier run of the same script also moved bank 7 by 10 nm (``is off the
site grid``) and onto bank 6 (``g_bank[6] ... overlaps g_bank[7]``).

::

    read_db $::env(BASE_DB)
    set block [ord::get_db_block]
    set bank [$block findInst {g_bank[7].u_bank.u_macro}]
    set flop [$block findInst {g_bank[0].u_queue.count[0]$_SDFF_PP0_}]
    lassign [$bank getLocation] x y
    switch $::env(MUTATION) {
        off_core   { $bank setPlacementStatus PLACED; $bank setLocation [expr {$x + 5400}] $y; $bank setPlacementStatus FIRM }
        unfixed    { $bank setPlacementStatus PLACED }
        no_vdd     { [[lindex [$block getInsts] 100] findITerm VDD] disconnect }
        halo       { $bank setPlacementStatus PLACED; $bank setLocation [expr {$x - 108}] $y; $bank setPlacementStatus FIRM }
        bank_my    { $bank setPlacementStatus PLACED; $bank setOrient MY; $bank setLocation $x $y; $bank setPlacementStatus FIRM }
        chain_cut  { [$flop findITerm SI] disconnect }
        pin_north  { set bterm [$block findBTerm {fill_color[3]}]
                     foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
                     set bpin [odb::dbBPin_create $bterm]
                     odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 60000 86160 60024 86400
                     $bpin setPlacementStatus FIRM }
        plain_flop { set name [$flop getName]
                     set nets [lmap pin {CLK D QN} {[$flop findITerm $pin] getNet}]
                     lassign [$flop getLocation] fx fy
                     odb::dbInst_destroy $flop
                     set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
                     foreach pin {CLK D QN} net $nets { [$flop findITerm $pin] connect $net }
                     $flop setLocation $fx $fy }
    }
    write_db $::env(MUTATION).odb

Floorplan and scan check
========================

The check reads the placed database and ``flow/tlu_quadrant/config.mk``.

=================  ==========================================================
Check              Target
=================  ==========================================================
utilization        placed instance area, macros and taps included, within
                   52% to 56% of the core (54% with room for the outline's
                   width steps and for repair)
bank keep-outs     no row within ``MACRO_ROWS_HALO_X`` and
                   ``MACRO_ROWS_HALO_Y`` (1.0 um) of a bank
bank orientation   eight banks, columns MY, R0, MY, R0 from west to east,
                   and the pins of every bank facing at least 16 um of
                   channel
pin sides          ``read_`` ports on the south edge, every other signal
                   port on the west edge, ``core_clk`` within one M4 track
                   (0.048 um) of the middle of the west edge
scan flops         no DFF, DHL or DLL cell left, and every scan flop's SE
                   driven from ``scan_en`` through buffers and an even
                   number of inverters
scan chains        eight chains, each from ``scan_in[k]`` through SI and QN
                   to ``scan_out[k]``, together holding every scan flop once,
                   lengths within one flop
routing layers     ``MIN_ROUTING_LAYER`` M2 and ``MAX_ROUTING_LAYER`` M6 in
                   the settings and the database, supply pins on M6, no pin
                   or grid shape above M6
=================  ==========================================================

On the CI database at depth 6 the chains hold 1,000, 1,000, 1,000, 1,000,
1,000, 1,000, 1,000 and 1,001 flops. Utilization failed there (63.0%) in the
first outline, and every check passes in the present one. On the depth-4 database from the depth record every check
passes (54.3%, chains of 728 and 729). Each other check was seen to fail on a
bad input made from the depth-6 CI database with the script above, where
utilization fails as well.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - Bank 7 moved 0.108 um west
     - ``bank keep-outs FAIL``, ``ROW_224_7 reaches into the keep-out of
       g_bank[7]`` and 87 more, and ``pins of g_bank[6] face g_bank[7] across
       15.896 um``
   * - Bank 7 turned to MY
     - ``bank orientation FAIL``, ``g_bank[7] ... in column 3 is MY, expected
       R0``
   * - ``fill_color[3]`` moved to the north edge
     - ``pin sides FAIL``, ``fill_color[3] lies north, expected west``
   * - One flop turned back into a DFFHQNx1
     - ``scan flops FAIL``, ``is a DFFHQNx1_ASAP7_75t_R, not a scan flop``, and
       ``scan chains FAIL``
   * - SI of one flop disconnected
     - ``scan chains FAIL``, ``chain 5 after 191 flops reaches 0 scan inputs
       or ports, not one`` and ``chains hold 7192 of 8001 scan flops``
   * - Settings with ``MAX_ROUTING_LAYER = M7``
     - ``routing layers FAIL``, ``MAX_ROUTING_LAYER is M7, expected M6``

Equivalence
===========

The netlist after global placement, with its scan flops and stitched chains,
is written from the database without taps and without the eight
``scan_out`` ports (``flow/common/functional_netlist.tcl``). The reference is
the RTL of ``tlu_quadrant`` at its default depth, also without ``scan_out``.
``scan_en`` is held at 0, so the scan flops are compared in functional mode.
``core_clk`` is the only clock, and the eight banks are compared at their
pins.

The check proved the two equal in 10 s of checking (12 s with the netlist and
the reference). Registers are compared free, not paired by name, with each
power-up state of the netlist matched by one of the RTL. The placed database
after repair and detailed placement (``build/flow``) was also proved equal, in
10 s, with the same job. With one AND2x2 of the netlist changed to an OR2x2
the check ended not equivalent (exit 1) after 30 s.

Not checked
===========

* The SDC is read in the functional mode only. The shift mode's branch of the
  file is not read with strict queries or checked for unconstrained
  endpoints.
* The gate checks macros against the site and row grid, not against the
  floorplan's own 0.108 um and 2.16 um grid.
* The 16 um channel in the orientation check repeats the figure of the bank
  placement script rather than reading it.
* Shift mode and the chains' shift behavior are not compared for
  equivalence. The chains are checked for connection only.
* Registers are compared free, so a proof does not show that each RTL
  register kept its own flop. Pairing by name ended with no answer.

Top equivalence after synthesis
===============================

Release 1.2 moved the read limit into the RTL, so CI now also proves the
top's synthesized netlist equal to its RTL (``make ci-equivalence-top``),
with the partitions, SRAMs and clock gates as boxes compared at their pins,
both clocks and ``scan_en`` held at 0. On the read-limit RTL it passed in
4 s. On a copy of the netlist with one ``INVx1`` (``_29116_``) made a
``BUFx2`` it failed, as it must: the equivalence checker found the two not
equivalent and exited 1, and the target reported a failure of the top after
synthesis against its RTL.

``make ci`` on a clean clone of commit d7edf7c passed, 9 of 9, in 12.7
minutes with ``CI_CORES`` at 4 and a ``make signoff`` running beside it.

The ISOLATE change
==================

Release 1.3 adds ``make ci-function-eco``: the sign-off command's lock,
design, bench, mutant, coverage and fault groups on the ISOLATE configuration,
whose copy of the RTL and testbench ``make eco-source`` patches. Its two
planted faults, the hold flag without ``reads_idle`` and without
``colors_idle``, each fail the bench (the second only in
``+test=four_fragments``), and the mutant draw leaves the same two survivors
as the base's.

``make ci`` on a clean clone of commit 7295cc1 passed, 10 of 10, in 25.8
minutes with ``CI_CORES`` at 4, beside a sign-off run of the ISOLATE
configuration on twelve threads. That is over the 20 minutes that CI aims
at: the base's and the ISOLATE configuration's function runs took 531 s and
570 s of it, and were not timed on a quiet machine.
