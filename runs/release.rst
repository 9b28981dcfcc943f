==================
Release sign-off
==================

Compact top's rows put back
===========================

The same chains ran on a clean clone of commit 852ee01, whose compact top
puts the rows under its hard blockages back in the final database, with the
stand-in placement check gone from ``make signoff`` (*Compact top: rows back
under the blockages*). They took 71 minutes. Every layout was rebuilt byte for
byte against the working build's (final DEFs ``a874ce7f976b3fec``,
``48e6ebd47b2b0549``, ``726a4b396628d0d9``, ``83336beb940109f7``), all 42
steps passed, and all six configurations gave ``SIGNOFF PASS``::

    SIGNOFF PASS tlu_quadrant_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlu_quadrant_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pecan_tlu_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pecan_tlu_compact: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pecan_tlu: 31 passed; not applicable: frozen, antenna, rebuilt

The two targets in ``tb/pending`` (the top's hold cells and global-route
overflow) stay missed, so the design is not signed off as a whole.

Reset and handshake mends
=========================

The steps of ``make signoff`` ran on a clean clone of commit 6b09e04 (the
RTL of commit 9caf63c, the layout scripts of commit d397268 and the recorded
rows of ``pecan_tlu_1200`` and ``pecan_tlu``), in an empty build folder beside
the locked limits, with the layouts on four threads. They ran in chains side
by side rather than one after another: both syntheses, then each level's
layouts, the three partition configurations (three threads each) beside the
two tops' layouts and their own checks, then the tops' configurations (five
threads each). The run took 63 minutes::

    SIGNOFF PASS tlu_quadrant_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlu_quadrant_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pecan_tlu_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pecan_tlu: 31 passed; not applicable: frozen, antenna, rebuilt

Every project check of ``make signoff`` that the commit held passed (36
steps, both products' floorplan, frozen, spare, gate-enable, scan, four-state,
flat timing and gap-bench checks among them). The final DEFs of all four
layouts equal the working build's (SHA-256 ``a874ce7f976b3fec``,
``48e6ebd47b2b0549``, ``726a4b396628d0d9``, ``06e6276aa82c9f15``).
``signoff-top-compact`` was left out there, because the commit held neither
its recorded row nor its ``tool:`` row. In the working build, on the same
compact layout, it gave ``SIGNOFF OPEN pecan_tlu_compact``, 29 passed, with
the placement check open (*Top resets and handshakes: new layouts*), and the
placement legality check that stands in for it was added to ``make signoff``
after this clone's commit. ``make ci`` passed 11 of 11 steps in 24 minutes
on a clean clone of commit 7f0e760 with an empty HOME.

The compact pair's steps then ran on a clean clone of commit 1234545, which
holds the recorded row, the ``tool:`` row and the stand-in check, in 31
minutes: both layouts were rebuilt byte for byte, ``make
check-placement-compact`` and its bad-input check passed, and::

    SIGNOFF PASS tlu_quadrant_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN pecan_tlu_compact (not signed off): 30 passed; open: placement; not applicable: frozen, antenna, rebuilt

Release 1.5
===========

Both compact layouts pass the sign-off command in the working build:
``signoff run signoff/tlu_quadrant_compact.toml`` (whole, with the lock and
``--record``): ``SIGNOFF PASS tlu_quadrant_compact``, 27 passed (run
compact_q3), and ``signoff run signoff/pecan_tlu_compact.toml`` (whole, with
the lock and ``--record``): ``SIGNOFF PASS pecan_tlu_compact``, 30 passed
(run compact_top, layout scripts of commit 75f07ea)::

    SIGNOFF PASS pecan_tlu_compact: 30 passed; not applicable: frozen, antenna, rebuilt, record

Clean clone of 00c1106
----------------------

``make signoff`` ran on a clean clone of commit 00c1106 (layout sources as
in commit 75f07ea, with the compact top's frozen list and the recorded
sign-off row), in an empty build folder beside the locked limits, with the
layouts on four threads and the sign-off command on eight, while ``make ci``
ran on another clone. It built every level of both products, signed off all
six configurations with the lock and ran the project's own checks, in 148.2
minutes::

    SIGNOFF PASS tlu_quadrant_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pecan_tlu_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pecan_tlu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tlu_quadrant_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pecan_tlu_compact: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: PASS

The record check compared the compact top's recorded row there. The final
DEFs equal the working build's byte for byte: release 1.4's partition and
top (SHA-256 ``a874ce7f976b3fec``, ``adca6b3f5ab13708``), the compact
partition (``48e6ebd47b2b0549``) and the compact top after its ECO
(``70b662a2faf386f0``), first 16 digits. ``make check-spares-bad-compact``
and ``make views-compact`` were added or run after the clone's commit, on the
working build only. ``make ci`` on a clean clone of 00c1106 with an empty
HOME passed, 11 of 11, in 22.6 minutes.

Clean clone of e65fb7f
----------------------

``make signoff`` ran on a clean clone of commit e65fb7f (the compact top's
first band, before it routed), beside the locked limits, with the layouts on
four threads and the sign-off command on six, in 123.3 minutes. It ended
``signoff: FAIL`` on the compact top's steps alone::

    SIGNOFF PASS tlu_quadrant_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pecan_tlu_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS pecan_tlu: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tlu_quadrant_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    signoff: FAIL: place-top-compact final-top-compact check-top-compact-floorplan-final check-frozen-compact check-spares-top-compact flat-timing-compact scan-top-compact fourstate-netlist-compact bumps-top-compact signoff-top-compact

The compact top's placement stopped in the spare step (``spares: 2 logic
cells beyond reach of every lattice point, one at (5.02, 149.99) um``): the
hard side-strip blockages of commit db9fdd6 held no cell out of the strips'
rows at global placement, and the CI flow, which stops before the spares,
had not shown it. Commit 7a591eb removes those rows instead. Every project
check of the other levels passed in the same run, and release 1.4's final
DEFs equal the working build's byte for byte (SHA-256 ``a874ce7f976b3fec``
and ``adca6b3f5ab13708``), as does the compact partition's
(``48e6ebd47b2b0549``).

Release 1.4 beside the compact limits
=====================================

Release 1.5 adds the locked limits of the compact derivative
(``signoff/tlu_quadrant_compact.limits.toml`` and
``signoff/pecan_tlu_compact.limits.toml``), which release 1.4's checkout
lacks. In a worktree of commit c3e930e beside the current locked limits,
``signoff run signoff/NAME.toml --only lock`` was run for all four of
release 1.4's configurations. Each ended the same way, with the lock's other
two items passing and no other check run::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 17 locked files are missing or changed: signoff/pecan_tlu_compact.limits.toml, signoff/tlu_quadrant_compact.limits.toml

A rebuild of release 1.4 from its commit therefore fails the lock check on
those two files and nothing else that the lock check compares. Figures taken
from such a rebuild come from ``signoff run --only`` groups that leave the
lock out.

Release 1.4
===========

Release 1.4 signs off one layout of each level in four configurations:
``tlu_quadrant_1200`` and ``pecan_tlu_1200`` at 833 ps, ``tlu_quadrant`` and
``pecan_tlu`` at 943 ps. Its layouts are runs r14_quadrant and r14_top of the
working build. The partition was laid out once more after its first layout
at 833 ps, and the top eight times. Each trial changed what the one before it
showed, and every figure below is from flat timing at 833 ps SS (hold at FF)
or from the sign-off command:

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Run
     - Change
     - Result
   * - r14_q1
     - The partition's tree brings its port registers' clock to the mean
     - A write-queue gate clocking 134 port registers moved two levels up,
       from 54.1 ps after the mean to 58.2 ps before it; a move that
       overshoots is now undone
   * - r14_quadrant
     - The same, with the undo
     - The gate ends 26.8 ps after the mean; ``SIGNOFF PASS`` at 833 ps
       (setup +38.0 ps, port registers within 35.5 ps) and at 943 ps
   * - r14_t1
     - The RTL changes for timing, the repairs' 15 ps setup margin, the west
       end's rail stacks thinned
     - Setup -17.1 ps on 341 input ports (AXI read data, ``wb_in``), skew
       95.9 ps; the final report found ``VDD`` rails cut off
   * - r14_t2
     - The repairs at global route and after routing read the constraints
       again on their own wires; global route repairs setup alone
     - Setup +13.9 ps, no port missed; ``VDD`` still cut off, because the
       thinning kept ``VSS`` stacks only
   * - r14_t3
     - Stacks counted for each net apart
     - Setup +13.1 ps, skew 85.5 ps; the final report failed on the M3
       patches left by the removed stacks
   * - r14_t4
     - The patches go with their stacks
     - Skew 114.2 ps and setup -3.9 ps on a layout that differed only in the
       grid: the distributor's gated branches came 25 to 57 ps late
   * - r14_t5
     - Late branches fed from one level higher in the tree
     - Skew 135.5 ps: the moves loaded the nets above; taken back
   * - r14_t6
     - Late branches sped up to their LVT and SLVT twins
     - Flat timing passes (setup +2.2 ps, hold +5.4 ps, skew 94.9 ps);
       sign-off at 833 ps fails IR drop (3.06% on ``VDD`` in the west
       station), and spare coverage fails (a scheduler register 25.3 um
       from the nearest island)
   * - r14_t7
     - The spare keepout at the west end shortened from 60 to 48 um
     - The same layout as r14_t6, because no lattice point falls between
       48 and 60 um there; taken back
   * - r14_t8 (r14_top)
     - Stacks at every second strap of each net; a cell over a fence it does
       not belong to counted at the fence's nearer end for the islands
     - Flat timing passes at both grades (setup +14.9 ps, hold +5.4 ps,
       skew 92.2 ps); spare coverage 19.1 um; IR 2.27%

``make signoff`` ran on a clean clone of commit 8781074 (sources of the
layouts as in commit 580ce50, with the sign-off record of the four
configurations), in an empty build folder beside the locked limits, with the
layouts on four threads and the sign-off command on eight
(``SIGNOFF_CORES=8``). It built both levels, rebuilt both layouts byte for
byte (the DEFs of the partition and of the top equal the working build's),
ran the sign-off command on all four configurations with the lock, and ran
the project's own checks, in 77.5 minutes::

    SIGNOFF PASS tlu_quadrant_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    scan: tlu_quadrant PASS in 4 s
    frozen: tlu_quadrant PASS
    frozen: pecan_tlu PASS
    check-spares-bad: pecan_tlu without spare_35 caught by the coverage check PASS
    check-spares-bad: tlu_quadrant without spare_22 caught by the coverage check PASS
    gate enables: PASS, no input port reaches the enable of any of the 49 clock gates
    gate enables: PASS, no input port reaches the enable of any of the 48 clock gates
    flat: PASS
    scan: pecan_tlu PASS in 24 s
    fourstate-netlist: PASS (ISOLATE 0 1, READ_LIMIT 0 4) after 17 s
    walks: start_dropped at 0.833 ns PASS (done: 0 errors, 7 walks, 8543 write-back beats, 160 ring words)
    ...
    PASS  faults       5 of 5 items passed, 125 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pecan_tlu_1200: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  faults       5 of 5 items passed, 120 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pecan_tlu: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: PASS

``make views`` in the same clone then wrote the hand-off views of the
1.2 GHz grade in 42 s, with the spares of both levels in the manifest
(``tree: clean``) and the port check passing on every view. In the working
build, the last run of ``pecan_tlu_1200`` before commit f9c11e9 failed its
faults check alone: the locked bench no longer reaches the state that the
planted fault ``isolate_no_colors_idle`` needs at 833 ps, and the gap bench's
``slot_wait`` case, which that commit adds, catches it. The two targets in
``tb/pending`` (the top's hold cells and the overflow of both levels) stay
open, so the release is not signed off as a whole.

Release 1.3
===========

Release 1.3's layouts and sign-off records are those of commit c34f2e5.
``make signoff`` ran on a clean clone of c34f2e5, in an empty build folder
beside the locked limits, with the layouts on four threads and the sign-off
command on ten (``SIGNOFF_CORES=10``). It built both levels of the base, then
the ISOLATE change on the base's routed top, and ran the sign-off command on
all three configurations with the lock, and the project's own checks, in 53.8
minutes::

    signoff: synth-quadrant passed
    ...
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    scan: tlu_quadrant PASS in 3 s
    ...
    frozen: tlu_quadrant PASS
    frozen: pecan_tlu PASS
    spare coverage: PASS, every logic cell within 25.0 um of a spare of each kind
    spare coverage: PASS, every logic cell within 25.0 um of a spare of each kind
    check-spares-bad: the layout without spare_12 caught by the coverage check PASS
    flat: PASS
    scan: pecan_tlu PASS in 14 s
    ...
    SIGNOFF PASS pecan_tlu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    hooks: compared 10466 registers and outputs, 0 differ; cells AND2 8, AOI22 2, BUFX4 1, FLOP 4, INV 11, NAND2 14, NOR2 10, OAI22 3
    signoff: eco-hooks-bad FAILED
    eco: wrote .../isolate/6_1_fill.odb with 53 spares used
    flat: PASS
    scan: pecan_tlu PASS in 14 s
    fourstate: ISOLATE 1, at most 25 AXI reads outstanding
    fourstate: ISOLATE 1, at most 4 AXI reads outstanding
    fourstate-netlist: PASS (READ_LIMIT 0 4) after 10 s
    ...
    PASS  frozen       11 of 11 items passed, 159 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 97 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pecan_tlu_isolate: 32 passed; not applicable: antenna, rebuilt
    signoff: FAIL: eco-hooks-bad

All three configurations passed, and every own check but one. ``make
eco-hooks-bad`` edits a copy of the ECO table so that the offer gate reads
``start_isolate`` and expects the table's check to fail. The offer gate's
row had gained its ``near=`` field after the target was written, so the edit
matched nothing, the copy equalled the table, and the target stopped on its
own guard before running the check. Commit 0d2fbda mends the edit; the
mended target fails the check on the wrong gate as it must. A second clean
clone, of 0d2fbda, ran ``make signoff`` again in the same way, and every
step passed in 50.9 minutes::

    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS pecan_tlu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    eco-hooks-bad: PASS (the table check failed on the wrong offer gate)
    SIGNOFF PASS pecan_tlu_isolate: 32 passed; not applicable: antenna, rebuilt
    signoff: PASS

In both runs the record checks compared every figure with the ones that
the working build's runs r13_quadrant, r13_top and r13_isolate wrote into
``signoff.csv``, and the clones' final DEFs and netlists equal the working
build's byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - tlu_quadrant 6_final.def
     - a0533272aa810110
   * - tlu_quadrant 6_final.v
     - 35b9c0805d792e42
   * - pecan_tlu 6_final.def (base)
     - f14e405ca45c9849
   * - pecan_tlu 6_final.v (base)
     - aac9967dac5ec9bf
   * - pecan_tlu 6_final.def (ISOLATE)
     - 04680c60fa2b2cb9
   * - pecan_tlu 6_final.v (ISOLATE)
     - c3cd3b36919e7561

The ISOLATE configuration's [frozen] figures are cells added, removed,
resized and moved 0, and 175 nets rerouted. Its held layers are V7, M8, V8,
M9 and V9; M1 to M7 and V1 to V6 changed.

``make ci`` on a clean clone of 7295cc1 passed, 10 of 10, in 25.8 minutes
with ``CI_CORES`` at 4, beside the working build's sign-off run of the
ISOLATE configuration on twelve threads. The two function runs of the tops
took 531 s (base) and 570 s (ISOLATE, with its two planted faults).

The sign-off command passes all three configurations, but release 1.2's
three open targets stand in ``tb/pending`` with their figures on the new
layouts (the top's hold cells 5,576 against 2,777, and global-route overflow
before detailed routing of 2 edges in the partition and 590 at the top), so
release 1.3 is not signed off.

Release 1.2
===========

Release 1.2's layouts are those of commit 1f84154, and commit d7edf7c adds
their records. ``make signoff`` ran on a clean clone of d7edf7c, in an empty
build folder beside the locked limits, with the layouts on four threads and
the sign-off command on eleven (``SIGNOFF_CORES=11``). Every step passed in
26.3 minutes::

    signoff: synth-quadrant passed
    ...
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    scan: tlu_quadrant PASS in 4 s
    ...
    top floorplan: PASS
    frozen: tlu_quadrant PASS
    frozen: pecan_tlu PASS
    flat: PASS
    scan: pecan_tlu PASS in 13 s
    fourstate-netlist: PASS (READ_LIMIT 0 4) after 9 s
    ...
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pecan_tlu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: PASS

The lock check compared the limits and the testbench, and the record checks
compared every figure with the ones that the working build's runs
r12_quadrant and r12_top wrote into ``signoff.csv``. The clone's final DEFs
and netlists equal the working build's byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - tlu_quadrant 6_final.def
     - 82cdcc7afde1b605
   * - tlu_quadrant 6_final.v
     - 76547e53ba05878b
   * - pecan_tlu 6_final.def
     - 642daefaa34f8846
   * - pecan_tlu 6_final.v
     - 57170cdba49171a4

``make ci`` on a clean clone of d7edf7c passed, 9 of 9, in 12.7 minutes with
``CI_CORES`` at 4 beside the sign-off run.

The sign-off command passes both levels, but three of release 1.2's targets
stand open in ``tb/pending`` after three attempts each: the top's hold cells
(4,940 against 2,777) and global-route overflow before detailed routing at
both levels (partition 2 edges, top 513). Release 1.2 is therefore not
signed off; *Pecan-TLU releases*, Release 1.2, gives the targets beside
release 1.1's figures.

The working build's first release layouts failed the top's sign-off on two
checks, both mended before commit 1f84154: DRC found 1,265 M4.W.3 markers
from the partition's 0.216 um bank straps (*Partition grid over the banks*),
and the crossing check found a chain segment ending on a synchronizer's
first stage (*Scan chains ordered by clock arrival*).

Release 1.1
===========

Release 1.1 is commit 4d42af7. ``make signoff`` ran on a clean clone of that
commit, in an empty build folder, on six threads. It rebuilt release 1.0 as
below, then patched the copy of the RTL and testbench, synthesized the
reference netlist, ran the ECO stage on the routed top and its final report
and stream, and ran the ECO's floorplan check, flat timing, scan shift
simulation, four-state run of the netlist and sign-off. Every step passed::

    signoff: synth-quadrant passed
    ...
    SIGNOFF PASS tlu_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    ...
    SIGNOFF PASS pecan_tlu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: eco ...
    cones: 30 new registers, 8 rebuilt, 177 cells copied, 207 nets made
    eco: added 257 cells in all, listed in eco_cells.txt
    ...
    top floorplan: PASS
    flat: PASS
    scan: pecan_tlu PASS in 12 s
    fourstate-netlist: PASS (READ_LIMIT 0 4) after 11 s
    ...
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pecan_tlu_read_limit: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: PASS

The run took 64.7 minutes. The final DEFs of both levels of release 1.0 and
the ECO's final DEF and netlist are equal, byte for byte, to those of the
working build, so the figures of sign-off runs quad_r6, top_release4 and
rl_release1, and of flat timing of the ECO'd top, are the release's. Each
record check passed against ``runs/signoff.csv``. As for release 1.0, the
lock check is not applicable in a clone outside the project's working
folder, and in the working checkout it passes (rl_release1). ``make ci``
passed on a clean clone of the same commit in 10.9 minutes (9 passed, 0
failed), with release 1.1's bench, coverage and mutants and its planted
faults.

Rerun on a replacement machine
------------------------------

``make signoff`` ran again on a clean clone of commit d8094ee, which
changes only documents from 4d42af7, on a newly installed machine. The
clone stood beside the project's locked limits, so this time the lock check
compared them (it was not applicable in the first runs of both releases,
whose clones had no copy of the limits beside them). It ran on six threads
while ``make ci`` ran on eight on another clone, and took 77.3 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS tlu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS pecan_tlu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    cones: 30 new registers, 8 rebuilt, 177 cells copied, 207 nets made
    eco: added 257 cells in all, listed in eco_cells.txt
    flat: PASS
    fourstate-netlist: PASS (READ_LIMIT 0 4) after 20 s
    PASS  lock         1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pecan_tlu_read_limit: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: PASS

Every figure that the three record checks compare equals the recorded one
(setup +12.3 ps and hold +6.8 ps for the ECO'd top, +13.7 ps and +8.5 ps
for release 1.0's), and flat timing of the ECO'd top gave the same lines as
before (setup +10.6 ps at SS, hold +7.2 ps at FF, skew 76.4 ps and
54.9 ps). The earlier machine's build was gone, so the layouts could not be
compared byte for byte. Their SHA-256 sums from this run are kept here for
the next comparison:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File
     - SHA-256, first 16 digits
   * - tlu_quadrant 6_final.def
     - 1b08f86015c46197
   * - pecan_tlu 6_final.def (release 1.0)
     - dc3245c753dd3ca9
   * - pecan_tlu 6_final.def (release 1.1, ECO)
     - 99a17f931861993d
   * - pecan_tlu 6_final.v (release 1.1, ECO)
     - 0c93a980273a281b

The ECO's DEF was first recorded here as 99a17f9318619930, but a rebuild
from commit 4d42af7 gave 99a17f931861993d, which agrees in the first fifteen
digits, so the last digit had been mistyped.

``make ci`` on a clean clone of d8094ee passed (9 passed, 0 failed) in
14.1 minutes with ``make signoff`` running beside it.

Release 1.0
===========

Release 1.0 is commit d1d52e7. ``make signoff`` ran on a clean clone of
that commit, in an empty build folder, on six threads (``SIGNOFF_CORES``,
the default). It synthesized both levels, laid them out to GDS, ran the
sign-off command on the partition and then on the top, and ran the
project's own checks: the top's floorplan check, flat timing of both levels,
the scan shift simulation of both levels and the four-state run. Every step
passed::

    signoff: synth-quadrant passed
    ...
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tlu_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    signoff: scan-quadrant passed
    ...
    top floorplan: PASS
    flat: PASS
    signoff: scan-top passed
    signoff: fourstate passed
    signoff: bumps-top passed
    ...
    PASS  drc          3 of 3 items passed
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pecan_tlu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: PASS

The run took 39.5 minutes. It rebuilt the layouts of the sign-off
runs quad_r6 and top_release4 byte for byte (the final DEF and netlist of
both levels are equal to those of the working build), so the figures of
those runs and of *Flat timing of both levels* are the release's figures.
The record check of each level compared the run's main figures with
``runs/signoff.csv`` and passed (15 of 15 and 16 of 16).

The lock check is not applicable in a clone that stands outside the project's
working folder, because the locked limits are compared there; in the working
checkout it passes (``LOCK PASS``, 2 of 2 locked files equal). ``make ci``
passed on a clean clone of the same commit in 7.5 minutes (8 passed, 0
failed).

What the run does not cover is listed in *Pecan-TLU releases* (Status):
global route leaves 5 tracks of overflow before detailed routing, the
partition's own IR drop is 0.497% of its 0.5%, sign-off's DRC samples 173 of
the die's 861 windows, and two mutants of the top survive on the argument of
the specification.
