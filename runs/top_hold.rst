===============
Top hold repair
===============

The top repairs hold three times: in the clock-tree hook on
placement-estimated wires, at global route, and after detailed routing on
extracted wires, where the repair aims for 5 ps. Release 1.1's top has 4,546
hold cells named ``hold<N>``: 2,406 from the clock tree, 288 from global
route and 1,848 from the routed repair (*Release 1.1 baseline*, Hold repair
cells and inverters behind flops). The routed repair adds so many because
hold at FF moves between the tree and routed timing, by kind of path:

.. list-table:: Hold shift at FF, routed less the clock tree, release 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind of path
     - Mean (ps)
     - 5th percentile (ps)
     - Worst (ps)
   * - Scan hops
     - +2.8
     - -1.6
     - -47.4
   * - Partition pins
     - -3.8
     - -12.1
     - -94.4
   * - Write-back stations
     - +25.5
     - -1.3
     - -9.1
   * - Port registers
     - +15.0
     - -1.0
     - -30.4
   * - Internal
     - +1.7
     - -16.8
     - -154.6

Paths into the ports and stations gain 15 to 25 ps on average once routed, so
the tree's repair pads them more than the routed design needs. Partition
pins lose 3.8 ps on average, so their padding at the tree falls short.

Trial start (release 1.1's flow on the read-limit sources) had 5,787 hold
cells, by kind:

.. list-table:: Hold cells by kind, trial start
   :header-rows: 1
   :widths: 60 40

   * - Kind
     - Hold cells
   * - Internal
     - 2,071
   * - of which read station outputs to ``read0_data`` .. ``read3_data``
     - 1,344
   * - Scan hops
     - 2,049
   * - ``axi_rdata`` ports
     - 863
   * - ``wb_in`` ports
     - 290
   * - SRAM pins
     - 41
   * - Read request ports
     - 48

The 1,344 on the read data ports stand between the read stations' output
inverters and the ports. Those ports have a zero minimum output delay and
8 ps of hold uncertainty, and the station registers are clocked ahead of the
top's mean. The scan hops are treated in *Scan chains ordered by clock
arrival*.

Fix
===

The clock-tree hook (``flow/pecan_tlu/cts_repair.tcl``) sets every core
port's minimum delay, inputs and outputs, 10 ps later than its budget for its
own repair. ``wb_in`` keeps its budget there, because the hook moves its hold
cells into the west side strip. The partition inputs are held 5 ps above
their budget. After that repair every minimum returns to its budget, and the
repairs at global route and after routing judge against the budgets alone.

The routed repair now aims for 8 ps instead of 5
(``tools/top_routed_repair.tcl``). With 5 ps, flat timing read 2.3 ps in
trial c7 and 3.3 ps in trial c8 (the first line is c7's)::

    flat: worst hold path from u_quadrant2/u_read_port.read_data[162]$_DFF_P_/QN to u_read_station2.shader_data[162]$_DFF_P_/D, slack 2.3 ps
    flat: worst hold path from u_read_station3.shader_data_valid$_SDFF_PP0_/QN to read3_data_valid, slack 3.3 ps

Flat timing's verdict fails hold only below zero, so both passed.

Trials
======

Each trial ran the top on a release 1.2 partition. Hold cells are
``hold<N>`` cells after layout. Flat figures are ``make flat-timing``, setup
and skew at SS func, hold at FF func.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - Trial
     - Hold cells
     - Flat setup SS (ps)
     - Flat hold FF (ps)
     - Skew SS (ps)
     - Pins outside (FF / SS)
     - Overflow (edges)
   * - start
     - 5,787
     - -
     - -
     - -
     - -
     - 21
   * - c3
     - 4,534
     - +12.2
     - +10.3
     - 95.4
     - 9 / 0
     - 574
   * - c5
     - 3,902
     - +31.0
     - +10.3
     - 101.6
     - 17 / 1
     - 510
   * - c7
     - 3,523
     - +1.8
     - +2.3
     - 61.3
     - 0 / 0
     - 880
   * - c9
     - 2,908
     - +64.7
     - +7.6
     - 72.3
     - 0 / 0
     - 608
   * - c11
     - 4,458
     - +33.1
     - +8.0
     - 73.4
     - 0 / 0
     - 443
   * - c12
     - 3,451
     - +4.4
     - +1.8
     - 62.1
     - 0 / 2
     - 761
   * - c13
     - 4,649
     - +33.1
     - +6.0
     - 58.3
     - 0 / 0
     - 358

* c3 had the release 1.2 partition and the scan order but no relaxed
  minimums. Of its 4,534 hold cells, 1,238 were on ``axi_rdata``, 254 on
  ``wb_in``, 512 on the read data of ``read1`` and ``read3`` and 115 on scan
  hops. Flat timing failed 9 partition pins at FF by up to 2.2 ps.
* c5 relaxed every port, ``wb_in`` among them, and held the partition
  inputs 8 ps above their budget. Hold cells fell to 3,902 (``axi_rdata``
  1,134, ``read1`` and ``read3`` data 512, ``read0`` and ``read2`` none), but
  the skew at SS reached 101.6 ps against the limit of 100, and flat timing
  failed.
* c7 relaxed every port with the partition inputs 5 ps above their budget,
  on the -10 ps partition (*Partition inputs: minimum delay and the top*).
  Flat timing passed with 2.3 ps of hold at FF.
* c9 is c7 with the spine's logic kept out of both north strips during
  global placement. Flat timing passed with 7.6 ps of hold at FF, 2,908 hold
  cells and a skew of 72.3 ps at SS. The west end of the channel took 568
  hold cells and 78 spine cells (291 hold cells in s1) and 608 overflow
  edges (*Global-route overflow of release 1.2*).
* c11, c12 and c13 have the fix as described above, with ``wb_in`` at its
  budget in the hook and the routed repair aiming for 8 ps. c11 has c9's
  blockage. c12 has none and failed flat timing at SS on two partition pins
  (worst -10.7 ps), and its worst hold at FF was again
  ``u_quadrant2`` read data into ``u_read_station2``, at 1.8 ps. c13 is c11
  with the inverter change (*Inverters behind flops*).

Lines of c12's flat timing::

    flat: worst hold path from u_quadrant2/u_read_port.read_data[162]$_DFF_P_/QN to u_read_station2.shader_data[162]$_DFF_P_/D, slack 1.8 ps
    flat: 2236 partition pins timed, 2 outside their budget, worst margin -10.7 ps
    flat: slow func FAIL (budgets)

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - start
     - c9
     - c11
   * - Hold cells at the top
     - 5,787
     - 2,908
     - 4,458
   * - Flat hold at FF
     - -
     - +7.6 ps
     - +8.0 ps
   * - Global-route overflow
     - 21 edges
     - 608 edges
     - 443 edges

What failed on the way
======================

The AXI read-data registers (512 flops behind eight clock gates, each gate
with one or two buffer levels under it) are clocked about 70 ps after the
reference register of the port budgets at SS. That is why ``axi_rdata``
takes two or three hold cells a bit. A minimum path of c3's top at SS::

     0.8  464.0 ^ u_loader_core.u_axi_master.ar_address_q[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     0.0  464.0 v input external delay
    16.4  480.4 v axi_rdata[5] (in)
    52.8  533.2 v input470/Y (BUFx2_ASAP7_75t_R)
   103.3  636.4 v hold21905/Y (HB4xp67_ASAP7_75t_R)
    ...
    33.9  480.9 ^ u_loader_core.u_axi_master.g_rdata[0].u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
    47.8  528.7 ^ rdata_clock_buffer_0/Y (BUFx16f_ASAP7_75t_R)
     7.6  536.3 ^ u_loader_core.u_axi_master.g_rdata[0].group_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

c3 replaced each gate's sub-tree by one BUFx16f, 47.8 ps at SS on 64 loads,
and gained nothing (1,238 hold cells on ``axi_rdata``). c6 fed each gate from
three levels above its leaf instead. Its skew at SS reached 162.7 ps and its
overflow 656 edges, and it was reverted.

Not checked
===========

* The kinds of c9's, c11's and c13's hold cells were not counted.
* c12's worst hold at FF, 1.8 ps, is under the 8 ps aimed for and below
  c7's 2.3 ps on the same path, so the larger margin alone did not hold that
  path. The repair after routing varies from run to run (*Scan chains ordered
  by clock arrival*), and a single run per setting does not show how much of
  the difference is the blockage.
* The overflow of the trials with the blockage stands at the west end of the
  channel and was not cleared in these trials.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Trial
     - Change
     - Outcome
   * - start
     - release 1.1's flow on the read-limit sources
     - 5,787 hold cells
   * - c3
     - release 1.2 partition, scan order, no relaxed minimums, BUFx16f
       under the read-data gates
     - 4,534 hold cells, 9 pins outside at FF
   * - c5
     - every port relaxed, partition inputs +8 ps
     - 3,902 hold cells, skew 101.6 ps
   * - c6
     - read-data gates fed three levels above their leaf
     - skew 162.7 ps, reverted
   * - c7
     - every port relaxed, partition inputs +5 ps, -10 ps partition
     - flat PASS, hold 2.3 ps at FF
   * - c9
     - c7 with the north-strip blockage
     - flat PASS, 2,908 hold cells
   * - c11
     - c9 with ``wb_in`` at its budget and the routed repair at 8 ps
     - flat PASS, hold 8.0 ps at FF
   * - c12
     - c11 without the blockage
     - flat FAIL at SS, hold 1.8 ps at FF
   * - c13
     - c11 with the inverter change
     - flat PASS, hold 6.0 ps at FF

Release layout
==============

The release top (commit 1f84154; trial c10's settings on the release
partition) keeps the relaxed port repair with ``wb_in`` included and the
5 ps aim of the routed repair, which trial c11's 8 ps aim and ``wb_in`` at
its budget did not improve on. ``make measure-cells-top`` counts 4,940 hold
cells: 3,885 HB delay cells from hold repair and 1,055 among port and repair
buffers. Flat timing reads hold +11.1 ps at FF and sign-off run r12_top
+9.6 ps. ``make measure-hold-top`` on the release layouts gives the shift by
kind: scan hops +0.6 ps, partition pins +58.4 ps, write-back stations
+49.6 ps, port registers +13.1 ps and internal paths +3.3 ps (means).

The target of 2,777 is missed after three attempts (scan order, repair by
kind of path, the read-data clock), and the item stands in ``tb/pending``.
The read data, write-back and read ports keep most of the cells.
