======================
Inverters behind flops
======================

ASAP7's scan flop SDFHx1 has only a QN output, and synthesis keeps every
register in its source polarity, so a register whose true value is read
needs an inverter behind it. Release 1.1's top had 6,239 inverters driven by
a flop's QN, 6,232 of them from synthesis, and the partition 1,499
(*Release 1.1 baseline*, Hold repair cells and inverters behind flops).

In the top's synthesized netlist of the release 1.1 RTL, 6,608 inverters
stand behind flops. Of these, 3,078 drive a port or a partition pin, 3,039
drive logic, 413 drive flops and 35 drive macros. An inverter that drives
logic can be absorbed into an inverting gate that reads the flop's QN. The synthesis script bars every ``*xp*`` cell, the platform's list
for congestion, and that list holds all the smaller inverting gates that
could take the inversion (AOI and OAI in the xp33 and xp5 sizes, NAND2xp5 and
others). Dropping the same-polarity rule alone changed nothing (6,608).

Fix
===

At the top, synthesis now frees the inverting gates of the xp5 and xp67
sizes. The xp33, xp25 and xp2 sizes, every ``INVxp*`` cell and the HB delay
cells stay barred (list D below). The partition keeps the platform's list,
where the freed sizes gave more inverters behind flops, not fewer: 2,032
against 1,473, with 16,273 cells against 14,739.

Synthesis
=========

.. list-table:: Top's synthesized netlist
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Platform's list
     - C
     - D (kept)
   * - Inverters behind flops
     - 6,608
     - 4,169
     - 4,230
   * - of which into logic
     - 3,039
     - 638
     - 703
   * - Cells
     - 28,293
     - 26,814
     - 26,947
   * - Area (um2)
     - 9,230.6
     - 8,926.8
     - 8,943.6
   * - Clock met by synthesis's estimate
     - by 0 ps
     - by 4 ps
     - by 1 ps

C freed every xp cell but the xp33 sizes and the HB delay cells. D bars in
addition every ``INVxp*`` cell and the xp25 and xp2 sizes. D's cells, area and
estimate are those of the synthesis logs of trials inv and c8.

Layout
======

Cells are counted as in *Release 1.1 baseline*, taps, fill, SRAMs and
partitions aside. Overflow is at release 1.1's derating, after the last
global route before detailed routing.

.. list-table:: Top after layout
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Release 1.1
     - inv, C
     - inv, D
     - c8 (D)
   * - Inverters behind flops
     - 6,239
     - 3,829
     - 3,926
     - 3,913
   * - Cells
     - 38,100
     - see below
     - 36,257
     - 34,671
   * - Hold cells (``hold<N>``)
     - 4,546
     - 4,516
     - 3,842
     - 2,722
   * - Overflow, edges / tracks
     - 5 / 5
     - 902 / 1,116
     - 117 / 127
     - 342 / 427
   * - Flat timing
     - PASS
     - not run
     - not run
     - PASS, hold 3.3 ps at FF

The inv trials ran release 1.1's flow on release 1.1's partition. The same
flow without the change (trial start) had 21 overflow edges, so C's 902
edges are its own. C placed 13,054 xp cells, among them 5,049 INVxp67 and
4,793 OAI22xp5, and was dropped. Its layout was counted at 36,967 cells with
the ten SRAMs and four partitions included, unlike the table. D's overflow
stands mostly in the north strip above ``u_quadrant0``: 71 of its 85 gcells
over capacity lie there (*Global-route overflow of release 1.2*).

Trial c8 ran D on c7's flow and partition. Flat timing passed, but its worst
hold at FF was 3.3 ps, under the 5 ps that the layout's hold repair aims
for::

    flat: worst hold path from u_read_station3.shader_data_valid$_SDFF_PP0_/QN to read3_data_valid, slack 3.3 ps
    flat: 2236 partition pins timed, 0 outside their budget, worst margin 10.4 ps
    flat: fast func PASS

Trial c10 ran D with the north-strip blockage of c9. Flat timing passed with
5.8 ps of hold at FF, 3,928 inverters behind flops, 35,594 cells, 3,233 hold
cells and 364 overflow edges.

Equivalence
===========

``make ci-equivalence-top`` was run in the folder of trial c8, which holds
D's synthesis script. It synthesized the top again with list D (26,947
cells) and proved the netlist equal to the RTL, with scan held off and the
partitions and SRAMs compared at their pins::

    equivalence: pecan_tlu after synthesis against its RTL PASS

C was not proved. Neither list was proved after layout in these trials.

What failed on the way
======================

Trial c4 put D on release 1.2's partition with the top's flow of the time.
Flat timing failed at SS::

    flat: setup WNS -18.1 ps, TNS -488.5 ps, hold WNS 22.9 ps
    flat: top ports 2251 met, 63 missed, 10 without a timed path, 6 without a budget, worst axi_rdata[110] at -18.1 ps
    flat: core_clk at 40845 registers of both levels from 492.6 to 600.4 ps, skew 107.8 ps
    flat: 2236 partition pins timed, 118 outside their budget, worst margin -20.1 ps
    flat: slow func FAIL (setup, budgets, skew)

D was carried on to c7's flow (c8) and to the flow with the north-strip
blockage (c10), both of which passed.

Not checked
===========

* Flat timing was not run on the inv layouts, which were judged by their
  inverters, hold cells and overflow alone.
* c8's 3.3 ps of hold at FF is under the 5 ps aimed for. Flat timing's verdict
  fails hold only below zero, so its PASS does not show that margin.
* The inverters that drive ports and partition pins (3,078 in the
  synthesized top) cannot be counted by cell type in the netlist script,
  because the partition pins sit in concatenations. Their count comes from
  the synthesized netlist only.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Trial
     - Change
     - Outcome
   * - inv, first pass
     - list C, release 1.1's flow and partition
     - 902 overflow edges, dropped
   * - inv, second pass
     - list D, release 1.1's flow and partition
     - 3,926 inverters behind flops, 117 overflow edges
   * - c4
     - list D on release 1.2's partition
     - flat setup -18.1 ps, skew 107.8 ps
   * - c8
     - list D on c7's flow and partition
     - flat PASS, hold 3.3 ps at FF, 2,722 hold cells
   * - c10
     - list D with the north-strip blockage
     - flat PASS, hold 5.8 ps at FF, 3,233 hold cells

Release layout
==============

The release keeps list D at the top. ``make measure-cells-top`` counts 3,955
inverters driven straight by a flop (6,239 in release 1.1), and 1,524 in the
partition (1,499), whose list is the platform's. Sign-off run r12_top proves
the routed top equal to its RTL (equiv and rtl checks).
