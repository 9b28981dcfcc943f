====================
Release 1.1 baseline
====================

Release 1.2 lays out both levels again to recover cells and margin, and each
of its targets is judged against release 1.1 measured by the same make
targets. This record gives release 1.1's figures. ``make measure-baseline``
ran every measurement of ``flow/measure.mk`` on release 1.1's layouts and
wrote them under ``build/measure/release_1_1`` in 17 s, and ``make
measure-baseline-faults`` showed each check failing on a bad input in 5 s.
The same targets measure the current build when you leave the ``MEASURE_*``
folders at their defaults and set ``MEASURE_LABEL``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Figures
   * - ``make measure-cells-quadrant``, ``make measure-cells-top``
     - cells by unit and kind after layout, hold repair cells by the stage
       that added them, inverters driven by a flop
   * - ``make measure-power-quadrant``, ``make measure-power-top``
     - power by group, the SRAMs' share and the static IR drop, from
       sign-off's own runs
   * - ``make measure-overflow-quadrant``, ``make measure-overflow-top``
     - global-route overflow before detailed routing
   * - ``make measure-hold-top``
     - hold at FF after the clock tree and in routed flat timing, by kind
       of path
   * - ``make measure-faults``
     - each measurement above that judges its input, on a bad input

Layouts
=======

Release 1.1 (commit 4d42af7) was rebuilt from its commit in a clone of its
own, ``build/release_1_1``, whose logs show ``make synth-quadrant
place-quadrant final-quadrant synth-top place-top final-top`` and ``make
eco``. Its final DEF files equal the recorded ones (*Release sign-off*,
Rerun on a replacement machine) byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File
     - SHA-256, first 16 digits
   * - ``tlu_quadrant`` 6_final.def
     - 1b08f86015c46197
   * - ``pecan_tlu`` 6_final.def (release 1.0, the ECO's start)
     - dc3245c753dd3ca9
   * - ``pecan_tlu`` 6_final.def (release 1.1, the ECO)
     - 99a17f931861993d

The released top is the ECO on release 1.0's routed top, which edited the
routed database in place and ran no clock tree or global route of its own.
The top's figures after the clock tree and at global route are therefore
release 1.0's, from ``4_cts`` and ``5_1_grt`` in release 1.0's top folder
(``MEASURE_TOP_START``), and its figures after layout and in flat timing are
the ECO's. The partition is release 1.0's in both releases.

Sign-off runs
=============

Power and IR drop are sign-off's own. These runs were made in the clone's
root, the partition first:

.. code-block:: text

   signoff run signoff/tlu_quadrant.toml --only power,ir,lvs --out build/signoff_baseline/tlu_quadrant -j 4
   signoff run signoff/pecan_tlu_read_limit.toml --only power,ir --out build/signoff_baseline/pecan_tlu_read_limit -j 4

Both ended ``SIGNOFF PARTIAL`` with every group that ran passing (the
partition in 4.7 minutes, the top in 5.5). Only the groups named ran: the
lock and all other groups were left out, so neither run signs anything off.

The partition's run includes lvs because the top counts each partition copy
at the power of the partition's own run only where that run read the
partition's GDS, and of these groups only lvs does. A first top run beside a
partition run of power and ir alone counted the copies at 0 mW (108.82 mW in
all, 1.87% and 1.97% of IR drop). It is kept as
``build/signoff_baseline/pecan_tlu_read_limit_no_partition``, and ``make
measure-power-top`` refuses it (with ``MEASURE_LABEL=release_1_1_no_partition``
and the two sign-off folders set)::

    power: FAIL, the macro group's 81.22 mW leaves -146.10 mW for the SRAMs, less than their 53.22 mW from Liberty; the partitions' power did not reach this run (the partition's run must lie beside it or in build/signoff and include the lvs or drc check)

With lvs in the partition's run the top's note reads ``each tlu_quadrant
counts with the 56.83 mW of its own run``, and both totals equal the
recorded ones: 56.83 mW for the partition and 336.13 mW for the top.

Cells
=====

Both levels are counted by the same script with the rules of the
specification (*Pecan-TLU specification*, Top-level cells). The
partition's units are the instances of ``tlu_quadrant``. Its write queues and
banks are the eight ``g_bank`` copies, and the pointer expansion has no
registers, so its logic counts with the write queues that it feeds. The
partition's repair rebuilt five cells of logic, which count as added by
layout. The ECO's copied cone cells (``eco_cell_<N>`` and the gate on
``issue_ready``) count like synthesis's unnamed cells. Taps, fill, decap,
SRAMs and partitions are left out.

.. list-table:: Partition cells after layout (``make measure-cells-quadrant``)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Logic
     - Buffers
     - Hold cells
     - Ties
     - Total
   * - Fill input
     - 579
     - 0
     - 901
     - 0
     - 0
     - 0
     - 1,480
   * - Pointer expansion
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Write queues
     - 7,152
     - 48
     - 4,542
     - 0
     - 0
     - 0
     - 11,742
   * - Banks
     - 0
     - 0
     - 639
     - 0
     - 0
     - 0
     - 639
   * - Buffer state
     - 5
     - 0
     - 20
     - 0
     - 0
     - 0
     - 25
   * - Read port
     - 271
     - 1
     - 523
     - 0
     - 0
     - 0
     - 795
   * - Partition glue
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Added by layout
     - 0
     - 0
     - 5
     - 2,428
     - 4,416
     - 0
     - 6,849
   * - Total
     - 8,007
     - 49
     - 6,630
     - 2,428
     - 4,416
     - 0
     - 21,530

.. list-table:: Top-level cells after the ECO (``make measure-cells-top``)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Logic
     - Buffers
     - Hold cells
     - Ties
     - Total
   * - Ring node, registers and crossing
     - 336
     - 0
     - 788
     - 0
     - 0
     - 0
     - 1,124
   * - Tile control
     - 108
     - 0
     - 465
     - 0
     - 0
     - 0
     - 573
   * - AXI read master
     - 1,541
     - 17
     - 3,451
     - 0
     - 0
     - 0
     - 5,009
   * - Metadata buffer
     - 8
     - 0
     - 587
     - 0
     - 0
     - 0
     - 595
   * - Fetch scheduler
     - 429
     - 0
     - 1,814
     - 0
     - 0
     - 0
     - 2,243
   * - Reorder buffer
     - 64
     - 0
     - 296
     - 0
     - 0
     - 1
     - 361
   * - Distributor
     - 4,882
     - 28
     - 9,945
     - 0
     - 0
     - 1
     - 14,856
   * - Read stations
     - 1,096
     - 4
     - 1,154
     - 0
     - 0
     - 0
     - 2,254
   * - Write-back stations
     - 578
     - 2
     - 578
     - 0
     - 0
     - 0
     - 1,158
   * - Reset synchronizers and wrappers
     - 5
     - 0
     - 8
     - 0
     - 0
     - 0
     - 13
   * - Added by layout
     - 0
     - 0
     - 0
     - 3,813
     - 5,573
     - 528
     - 9,914
   * - Total
     - 9,047
     - 51
     - 19,086
     - 3,813
     - 5,573
     - 530
     - 38,100

Hold cells and inverters behind flops
-------------------------------------

Hold repair names every cell that it adds ``hold<N>``, whether a buffer or
an HB delay cell. The column Hold cells above counts every HB delay cell
under any name and the buffers named ``hold<N>``. Repair also sized port and
repair buffers to HB cells, so at the top the column is larger than the hold
repair. An inverter behind a flop is one whose input net is driven by a
flop's QN, whether synthesis or layout put it there. The stage counts come
from the same count on the level's ``4_cts`` and ``5_1_grt`` databases,
matched by name.

.. list-table:: Hold repair cells and inverters behind flops
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top, release 1.0
     - Top, release 1.1
   * - Cells after layout
     - 21,530
     - 37,873
     - 38,100
   * - Hold repair cells (``hold<N>``)
     - 4,416 (all buffers)
     - 4,542 (all HB)
     - 4,546 (all HB)
   * - of which there after the clock tree
     - 3,368
     - 2,406
     - 2,406
   * - of which added at global route
     - 1,048
     - 288
     - 288
   * - of which added after detailed routing
     - 0
     - 1,848
     - 1,848
   * - of which added by the ECO
     -
     -
     - 4
   * - Column Hold cells
     - 4,416
     - 5,555
     - 5,573
   * - HB delay cells under port and repair names
     - 0
     - 1,013 (941 port, 72 repair)
     - 1,027 (941 port, 86 repair)
   * - Inverters behind flops
     - 1,499
     - 6,213
     - 6,239
   * - of which from synthesis
     - 1,409
     - 6,206
     - 6,232

The recorded figures differ from these in three places, each for a reason
found in the databases:

* The partition's 4,452 hold cells are those of layout quad_r5 (21,565
  cells), as *Quadrant partition: read pins, budgets and hold* gives them.
  The released partition is quad_r6, with 21,530 cells and 4,416 hold
  buffers, as the specification gives it (*Pecan-TLU specification*,
  Measured figures). Both have 3,370
  after the clock tree. In quad_r6 two of those were removed at global
  route, which added 1,048.
* The top's 5,555 of 37,873 is release 1.0's column Hold cells. Of these,
  4,542 are hold repair cells and 1,013 are port and repair buffers that
  repair sized to HB cells. The 1,848 added after detailed routing is a
  count of hold repair cells (2,694 before, 4,542 after). The column grew by
  2,674 there (2,881 to 5,555), since the same repair sized 826 port
  buffers to HB cells. It also sized the 76 hold buffers that the clock
  tree's hook had placed (21 to HB1, 55 to HB2), so the release holds no
  buffer named ``hold<N>``.
* The top's 6,206 counts the inverters of synthesis alone, on release 1.0.
  Seven inverters that layout added are also driven by a flop's QN, which
  gives 6,213. The ECO's cones brought 26 more inverters behind flops
  (6,239). Its repair added
  four hold cells, and 14 of its repair buffers are HB cells, so the
  released top has 38,100 cells and 5,573 in the column Hold cells.

Power
=====

Power is sign-off's, at TT on ``+test=workload`` in mode ``func``, with its
groups: registers (``sequential``), logic (``combinational``), clock tree
(``clock``) and macros. The partition's run has no window and counts the
whole workload run of release 1.0's bench (6,202.6 ns). The top's counts 0
to 6,184 ns of 10,322.5 ns, the workload's unlimited phase, and each of its
four partition copies at the partition's 56.83 mW. Its SRAMs are the macro
group less the partitions, their Liberty power and the specification's
estimates, which sign-off adds to each SRAM.

.. list-table:: Power in mW (``make measure-power-quadrant``, ``make measure-power-top``)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Partition
     - Top
   * - Registers
     - 4.24
     - 12.53
   * - Logic
     - 3.07
     - 9.95
   * - Clock tree
     - 1.47
     - 5.12
   * - Other than SRAMs
     - 8.78
     - 27.60
   * - SRAMs
     - 48.05 (84.6%)
     - 81.22 (24.2%)
   * - Partitions, 4 copies
     -
     - 227.31
   * - Total
     - 56.83
     - 336.13

The SRAMs' Liberty power is 24.05 mW in the partition's eight banks and
53.22 mW in the top's ten SRAMs.

IR drop and overflow
====================

The static drop comes from the ir check of the same runs. Overflow is the
router's own count after the last global route before detailed routing, in
gcell edges and tracks over the adjusted capacity. The measurement also
reads that route's congestion report, which lists each gcell over capacity,
and stops unless its tracks add up to the router's count. The top's is
release 1.0's global route.

.. list-table:: IR drop and overflow (``make measure-power-*``, ``make measure-overflow-*``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - IR drop, VDD
     - 0.497% (3.48 mV) of 0.5%
     - 1.9031% (13.3 mV) of 2.5%
   * - IR drop, VSS
     - 0.49314% (3.45 mV) of 0.5%
     - 1.9766% (13.8 mV) of 2.5%
   * - Overflow, gcell edges (gcells)
     - 9 (9)
     - 5 (5)
   * - Overflow, tracks (horizontal, vertical)
     - 9 (5, 4)
     - 5 (4, 1)

The top's flow settings still speak of 37 tracks on 36 edges, a figure of an
earlier layout. Release 1.0's route ends with these lines::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

Hold from the clock tree to routed timing
=========================================

Hold slack at FF is taken at each endpoint of the top twice. After the clock
tree it is read from release 1.0's ``4_cts.odb`` with placement-estimated
parasitics, both repair corners loaded and ``4_cts.sdc``, the constraints
that the tree's hook left, whose port budgets keep the reference pins chosen
before the hook's clock edits. That session gives the hook's last worst
slacks exactly (setup -86.6 ps and hold -50.5 ps over both corners). In
routed timing the ECO's netlist and parasitics are read with the partition's
in each copy, as flat timing reads them, and the worst hold over both levels
is +7.2 ps, as flat timing recorded. A partition pin takes the worst path
through it in routed timing. Each endpoint keeps the kind that it has after
the clock tree:

* scan hops: a scan flop's SI, or a partition's scan input;
* partition pins: the other partition inputs;
* write-back stations: the registers of ``u_writeback_west`` and
  ``u_writeback_east``;
* port registers: the rest of what the top's input ports reach;
* internal: everything else, the output ports among them.

.. list-table:: Hold shift at FF, routed less the clock tree (``make measure-hold-top``)
   :header-rows: 1

   * - Kind of path
     - Endpoints
     - Mean (ps)
     - 5th percentile (ps)
     - Worst (ps)
     - Under 5 ps after the tree
     - Under 5 ps routed
   * - Scan hops
     - 9,049
     - +2.8
     - -1.6
     - -47.4
     - 0
     - 0
   * - Partition pins
     - 1,192
     - -3.8
     - -12.1
     - -94.4
     - 0
     - 0
   * - Write-back stations
     - 580
     - +25.5
     - -1.3
     - -9.1
     - 1
     - 0
   * - Port registers
     - 788
     - +15.0
     - -1.0
     - -30.4
     - 1
     - 0
   * - Internal
     - 9,219
     - +1.7
     - -16.8
     - -154.6
     - 0
     - 0

The two endpoints under 5 ps after the tree are ``u_writeback_west.valid``
at -32.3 ps from ``wb_in[288]`` (the hook takes it off the hold cells of its
gate's enable) and +51.0 ps when routed, and
``u_ring_node.ring_out_data[16]`` at +4.7 ps and +15.1 ps when routed. The
worst shifts belong to endpoints whose worst path changed.
``u_read_station3.shader_data_valid`` has only its reset path (+203.2 ps)
after the tree and the path from ``u_quadrant3``'s ``read_data_valid``
(+48.6 ps) when routed, and ``u_quadrant1/core_rst_n`` falls from the view's
+211.3 ps to +116.9 ps through the partition's own logic.

In the hook's constraints the partition output budgets are maximum delays
from the partitions' output pins, and the timer then gives the paths from
those pins no hold check. The 1,028 endpoints whose routed worst path
starts at a partition's ``read_data`` or ``read_data_valid`` are therefore
timed for hold only when routed. They are left out of the table, with 60
endpoints that the ECO added or rewired (30 scan hops, 14 port registers and
16 internal). No endpoint timed after the tree was missing when routed.

Checks on bad inputs
====================

``make measure-baseline-faults`` plants one fault for each measurement that
judges its input, and passes only if the measurement fails for that fault:

.. code-block:: text

   counts: cannot classify u_read_port.stray_latch (DHLx1_ASAP7_75t_R, CORE)
   counts: cannot classify u_spare.stray_buffer (BUFx2_ASAP7_75t_R, CORE)
   counts: both stray cells stopped the partition's count, PASS
   power: FAIL, the macro group's 81.22 mW leaves -146.10 mW for the SRAMs, less than their 53.22 mW from Liberty; the partitions' power did not reach this run (...)
   power: the run without the partitions was refused, PASS
   overflow: FAIL, the report's 4 gcells and 4 tracks do not match the router's 5 edges and 5 tracks
   overflow: the short report was refused, PASS
   hold placed: FAIL, the session does not reproduce the hook's timing (setup -373.4 against -86.6 ps, hold -474.3 against -50.5 ps)
   hold shift: FAIL, no write-back stations endpoint is timed in both sessions
   hold: both faults were refused, PASS
   measure: faults PASS

The power fault is a copy of the top's run with the partitions taken out of
its macro group. The overflow fault drops the first entry of the congestion
report. The hold faults read the constraints from before the clock tree and
a table without the stations. The top's own count keeps its fault target,
``make cell-counts-top-fault``, which passed on release 1.0's synthesized
top with the extended script.

Not checked
===========

* Power comes from activity without cell delays, so glitches are left out,
  and the SRAMs' power is their Liberty power with the specification's
  estimates (sign-off's notes). The partition's copies count at the power
  of the partition's own workload run, not of the top's window.
* The IR drops are static, with ideal supplies at the feed points that
  sign-off's notes give: the partition's supply pins on M6, and the top's
  assumed bump pads.
* The top's figures after the clock tree are release 1.0's, since the ECO
  has none of its own, and the 60 endpoints that the ECO added or rewired
  are not in the hold shift.
* Routed hold is read at FF in mode ``func`` only, and after the clock tree
  only at FF among the two corners that the hook repaired. Shift mode was
  not measured.
* The kinds of path follow the endpoint, not the path: a register that both
  a port and another register reach counts as a port register, and its
  shift may come from either path.
* The units' rows follow the wires, as the specification says, so a row can
  move by shared logic between releases while the totals and kinds cannot.
