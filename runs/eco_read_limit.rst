===============
Read limit ECO
===============

Release 1.1 adds READ_LIMIT as an ECO on release 1.0's routed top
(*Pecan-TLU specification*, Read limit). ``make eco`` runs the
stage ``eco/read_limit/stage.tcl`` on ``build/flow/pecan_tlu/results/.../base/6_final.odb``
and the flow's final report and stream on its result. Eight layouts were
made on the way to the one that went to sign-off. Each took about two
minutes, and each was judged by the flow's final report, by timing of the
extracted layout and by sign-off runs of the checks it touched.

What the ECO changed
====================

The figures are sign-off's ``frozen`` figures and the stage's log for the
final layout, eco8 (run rl_l8 below).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Note
   * - Cells added
     - 257
     - 30 registers, 177 cone cells, the flag's gate and 49 repair cells
   * - Cells removed
     - 30
     - the old ring read cone of ``ring_out_data`` bits 6 to 0 (28) and
       the old input of ``meta_gap_q[0]`` (2)
   * - Cells resized
     - 0
     -
   * - Cells moved
     - 0
     - every start cell is locked for the whole stage
   * - Nets rerouted
     - 480
     - nets with a new or removed pin, and the nets that the incremental
       global route moved around them
   * - Filler cells
     - 69,911 removed, 69,872 placed again
     - not counted by sign-off

The cone edits (``build/eco/read_limit/cone_edits.tcl``, written by
``eco/read_limit/cones.py``) found 30 new registers and eight changed ones:
``ring_out_data`` bits 0 to 6, whose read cone now takes READ_LIMIT at index 8
and VERSION's new bit 0, and ``meta_gap_q[0]``, which reads the AR buffer's
free flag straight for ``issue_ready``. Of the reference cones' cells, 177
were copied, and every other input was found on a net that the routed design
already had, among them the ID table's look-up for ``retire_q``. The gate on
``issue_ready`` (net ``_13003_``, three loads) stands as planned.

Timing before and after
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run
   * - Sign-off setup, SS
     - +13.7 ps
     - +12.3 ps
     - top_release4, rl_l8
   * - Sign-off hold, FF
     - +8.5 ps
     - +6.8 ps
     - top_release4, rl_l8
   * - Flat setup, SS func
     - +12.6 ps
     - +10.6 ps
     - flat timing
   * - Flat hold, FF func
     - +8.3 ps
     - +7.2 ps
     - flat timing
   * - Flat skew at flops, SS and FF
     - 76.6 and 55.0 ps
     - 76.4 and 54.9 ps
     - flat timing
   * - Worst partition pin margin
     - 7.7 ps
     - 7.7 ps
     - flat timing
   * - ``axi_arready`` to the AR clock gate, flat SS
     - +12.6 ps
     - +10.6 ps
     - flat timing

The path from ``axi_arready`` runs through the same three cells with the
same delays to 0.1 ps (``input2``, ``_32484_``, ``_32487_``). It lost 2.0 ps
because its input delay counts from the mean clock arrival at the top's own
registers, as the specification's port budgets do, and the 30 new registers
moved that mean 1.8 ps later::

    release 1.0:  500.0  974.3 ^ input external delay ... 12.6 slack (MET)
    release 1.1:  500.0  976.1 ^ input external delay ... 10.6 slack (MET)

Flat timing of the ECO'd top passes in all four corner and mode pairs:
every top port and all 2,236 partition pins inside their budgets, hold at
FF at least 5 ps, skew under 100 ps.

What failed on the way
======================

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Layout
     - What was seen
     - What followed
   * - eco1
     - New cells placed at the middle of all the pins on their nets, no
       repair. The flow's report read -2,446 ps: ``start_read_limit``,
       placed midway between the ring side and the read master, drove the
       adder across the spine with 734 ps slews. Equivalence and the frozen
       items passed (178 cells added, 44 removed, 0 moved).
     - Repair of the new logic by sizing and buffering, with start cells
       and their nets marked as not to be touched.
   * - eco2
     - Hold at -194 ps on ``pending_read_limit`` to ``start_read_limit``,
       which the constraints exempt from hold: the exceptions name
       ``u_config_crossing.pending_*`` and had been read before those
       registers existed. The repair also took out cells of the cones, and
       the sweep removed 14 cells that had no loads in release 1.0 (spare
       input buffers of ``scan_in``, an empty clock leaf).
     - The constraints are read again after the edits, and the sweep
       leaves cells that had no loads at the start.
   * - eco4
     - The flow's report read -45.6 ps at ``outstanding_q[6]``: the ID
       table's look-up, an AND and a ripple of six full adders in one
       cycle, launched 78 ps late by the table's clock leaf.
     - RTL: the count falls a cycle after the table clears its bit
       (``retire_q``), and the late issue only selects between two
       compares for the flag.
   * - eco5
     - ``outstanding_q`` met (+28.4 ps), but the flag missed by 115.6 ps:
       the cells spread out between the ring side and the spine, and the
       repair strung 14 buffers along the path.
     - Cells are placed next to their loads, ring-clocked registers next to
       their drivers. The flow's report then read -7.0 ps on release 1.0's
       own worst path, which sign-off passes.
   * - eco6
     - Sign-off's frozen figures showed 96 start cells moved by one or two
       sites: the repair's own legalization had moved them.
     - Every start cell is locked for the whole stage, not only around the
       legalization.
   * - eco7
     - Sign-off's parasitics check failed: 63 nets with partial
       parasitics, all on pins of new registers. The new registers' names
       had unescaped brackets, unlike synthesis's, and sign-off's
       extraction left their pins out.
     - The cone edits escape the brackets. Run rl_l8 passed the check.

Sign-off
========

Run rl_l8 (``signoff run signoff/pecan_tlu_read_limit.toml --only
logic,timing,layout,decks``, eco8) passed every check it ran::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  crossings    7 of 7 items passed, 86 s
    PASS  frozen       4 of 4 items passed, 88 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  corners      11 of 11 items passed, 100 s
    PASS  macros       15 of 15 items passed, 157 s
    PASS  power        4 of 4 items passed, 256 s
    PASS  ir           2 of 2 items passed, 374 s
    PASS  routing      6 of 6 items passed, 383 s
    PASS  lvs          7 of 7 items passed, 453 s
    PASS  rtl          6 of 6 items passed, 458 s
    PASS  exceptions   3 of 3 items passed, 658 s
    PASS  clocks       16 of 16 items passed, 658 s
    PASS  constrained  19 of 19 items passed, 658 s
    PASS  sdc          21 of 21 items passed, 660 s
    PASS  drc          3 of 3 items passed, 1144 s
    figures: synth_cells=28279 die_area_um2=80706 core_area_um2=79409 cell_area_um2=5968.3 wire_length_um=5.6684e+05 power_mw=336.08 period_ns=0.943 setup_slack_ns=0.01227 hold_slack_ns=0.006752 timed_endpoints=43847 exceptions=21 excepted_endpoints=2793 max_delays_ns=15.943
    SIGNOFF PARTIAL pecan_tlu_read_limit (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The whole run of the configuration on the same layout, rl_release1
(``signoff run signoff/pecan_tlu_read_limit.toml --record``), added the
testbench, gate-level simulation, coverage, mutants, the lock, the levels
and the goals, and wrote the record's figures::

    PASS  bench        16 of 16 items passed, 369 s
    PASS  gatesim      24 of 24 items passed, 426 s
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  drc          3 of 3 items passed, 1251 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pecan_tlu_read_limit: 30 passed; not applicable: antenna, rebuilt, faults, record

Coverage was 99.7% of lines and branches, and 28 of 30 mutants and 20 of 20
in control were caught.

The record's figures, which stood in the sign-off record table until the
read-limit configuration was retired with release 1.2, were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_tile_cycles``
     - 152.1
   * - ``bench_tile_cycles_limit_16``
     - 410.4
   * - ``bench_workload_unlimited_end_ns``
     - 6184
   * - ``cell_area_um2``
     - 5968.29
   * - ``core_area_um2``
     - 79408.5
   * - ``die_area_um2``
     - 80705.5
   * - ``excepted_endpoints``
     - 2793
   * - ``exceptions``
     - 21
   * - ``hold_slack_ns``
     - 0.006752
   * - ``max_delays_ns``
     - 15.943
   * - ``period_ns``
     - 0.943
   * - ``power_mw``
     - 336.132
   * - ``setup_slack_ns``
     - 0.01227
   * - ``synth_cells``
     - 28279
   * - ``timed_endpoints``
     - 43847
   * - ``wire_length_um``
     - 566838

The layout of the record run is eco9, made at six threads, whose DEF is
equal to eco8's.

Pictures
========

.. image:: pictures/pecan_tlu_read_limit.png
   :width: 600
   :alt: ECO'd top with the added cells circled

*Release 1.1's top (eco8) with the 257 added cells circled: the count, the
flag and the core copy at the west edge of the spine below the metadata
macro, the ring register and the pending copy in the north-west corner and
along the north strip, and repair buffers along the channel.*

.. image:: pictures/pecan_tlu_read_limit_eco.png
   :width: 600
   :alt: Close view of the added cells in the spine

*Close view of the spine's cluster (eco8).*

Not checked
===========

The cone edits rest on a random comparison of the two netlists (32,768
vectors). It cannot miss a change on a register that reads a new register,
which it adds by its structure, and the equivalence check proves the whole
result. The layout was not tried with the new logic clocked from a later
clock leaf, which would have given the count more time.
