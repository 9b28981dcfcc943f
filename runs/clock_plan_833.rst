=====================
Clock plan at 833 ps
=====================

The port budgets of the top count from the mean clock arrival of its own
rising-edge ``core_clk`` registers, with the partitions' registers left out,
and sign-off holds every register on a port path within 5% of the period of
that mean, 41.65 ps at 833 ps. For the 1.2 GHz grade the clock-tree hook of
each level runs one shared step after the tree is built. It feeds the clock
gates of port registers from higher in the tree, one buffer level at a time,
while their registers arrive over 15 ps after the mean. It then swaps the
leaf drivers of port registers that are still over 15 ps late to their LVT
and then SLVT twins. This record measures the top before and after that
change, so that you can see where the port registers, the skew at flops and
the hold cells stand at each stage.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Sources
     - Layouts measured
   * - r14_base
     - Commit 4513846, before any change for the grade
     - The top after the tree (``4_cts.odb``) and at global route
       (``5_1_grt.odb``), with the routed partition for the flat sessions.
       This run was never routed.
   * - r14_t3
     - The working tree on commit b2c1140, with the clock plan
     - The top after the tree, at global route and routed (``6_final``),
       with the routed partition
   * - r14_t4
     - The working tree on commit b2c1140, in the next build of the top
     - The same stages as r14_t3, as a later layout

Run r14_t3 stopped in the flow's final report stage, on a supply
connectivity check, after it had written the final database, netlist and
parasitics. Later builds replaced the flow's results, so copies of the
layouts of r14_t3 and r14_t4 were measured from
``build/clock_plan/r14_t3_layout`` and ``build/clock_plan/r14_t4_layout``.
The SHA-1 sums of every input stand in ``placed_inputs.sha1`` and
``routed_inputs.sha1`` beside the results of each run.

Method
======

``make clock-plan-top`` measures one layout at SS and FF in the functional
mode of the 833 ps grade, one session at a time, and writes a
``summary.txt``, ``port_registers.tsv`` and ``hold_cells.tsv`` for each
session under ``build/clock_plan/<label>/``. ``make clock-plan-top-placed``
measures only the stages before routing. The variables below select the
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Meaning
   * - ``CLOCK_PLAN_LABEL``
     - Folder of the results under ``build/clock_plan/``
   * - ``CLOCK_PLAN_TOP``
     - Results of the top, with ``4_cts.odb``, ``5_1_grt.odb`` and
       ``6_final.{v,spef}``
   * - ``CLOCK_PLAN_QUADRANT``
     - Results of the partition, with ``6_final.{v,spef}``
   * - ``CLOCK_PLAN_VIEWS``
     - Timing views of the partition, for the sessions that read the top's
       database
   * - ``CLOCK_PLAN_HOLD_SETUP_PS``
     - Setup slack below which a hold cell counts as tight, 50 ps

The database after the tree is timed on placement estimates, and the
database of the global route on its routes. The top's constraints are read
after the wires are estimated, so the mean is taken on those wires. A flat
session then reads the netlist and wire estimates written by the session of
the same stage, with the routed netlist and parasitics of the partition in
each copy, which gives the skew across both levels before routing. The
routed layout is timed flat, as flat timing reads it.

The mean is that of the port budget procedures. The latency of a register
is the midpoint of its early and late arrival, which at SS lies about 34 ps
below the late arrival that the clock-tree hook prints (438.5 ps against
472.7 ps at the end of the hook in r14_t3). A port register is the capture
register of a timed input path outside any delay limit, or a register in
the fan-in of a timed output. The first stages of the reset synchronizers,
whose pins are bounded by a maximum delay, are therefore left out. In the
functional mode the timer still times ``scan_in`` to the scan input of the
first flop of each chain, so those chain heads are port registers too, and
they are listed apart. Hold cells are the cells named ``hold<N>`` and the
HB delay cells at the top. On the five databases of r14_base and r14_t3,
and on the routed database of r14_t4, this count equals the column Hold
cells of the top's cell count. The setup slack of a hold cell is the worst
setup slack through its output at SS.

Results
=======

Offsets are the earliest and latest port register of each group against
the mean, in ps. The groups are the AXI read data registers
(``u_axi_master.g_rdata*``, 512), the AR registers (``ar_*`` and ``skid_*``,
50), the write-back stations (578), the read stations (1,096), the chain
heads (8 in r14_base and 7 in r14_t3) and the others (13). Skew is taken on
late arrivals at every ``core_clk`` register of both levels.

.. list-table:: Clock plan before and after, 833 ps
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - r14_base, tree
     - r14_t3, tree
     - r14_base, global route
     - r14_t3, global route
     - r14_t3, routed
   * - Mean, SS / FF (ps)
     - 474.8 / 271.6
     - 438.5 / 245.4
     - 505.7 / 295.2
     - 478.1 / 271.1
     - 427.2 / 238.0
   * - AXI read data, SS
     - -4.8 / -0.8
     - -13.2 / -7.0
     - +2.6 / +8.7
     - -14.3 / -7.2
     - -10.0 / -3.1
   * - AXI read data, FF
     - -0.8 / +3.0
     - -3.5 / +0.6
     - +5.9 / +10.6
     - -5.1 / +1.8
     - -1.2 / +3.2
   * - AR registers, SS
     - -6.3 / +2.0
     - +10.0 / +10.6
     - +3.5 / +18.1
     - +10.7 / +12.1
     - +12.4 / +14.0
   * - AR registers, FF
     - -4.1 / +7.3
     - +0.3 / +1.0
     - +1.5 / +16.8
     - -0.6 / +1.0
     - +1.4 / +3.0
   * - Write-back stations, SS
     - -16.5 / +5.1
     - -17.8 / -1.9
     - -32.8 / -3.7
     - -7.6 / +28.9
     - -23.2 / -7.5
   * - Write-back stations, FF
     - -18.9 / +5.8
     - -9.9 / +1.3
     - -26.1 / -8.3
     - -6.1 / +27.3
     - -10.0 / -2.0
   * - Read stations, SS
     - -5.3 / +3.9
     - -14.6 / +6.8
     - -33.0 / -16.3
     - -32.6 / +14.0
     - -31.2 / -4.9
   * - Read stations, FF
     - -9.2 / +2.7
     - -8.9 / +8.5
     - -31.1 / -11.2
     - -20.1 / +13.8
     - -16.4 / -0.0
   * - Chain heads, SS
     - -3.5 / +10.0
     - +4.1 / +43.3
     - -17.6 / +21.3
     - +14.8 / +51.0
     - -20.8 / +45.4
   * - Chain heads, FF
     - +0.9 / +8.9
     - +7.1 / +19.4
     - -6.0 / +16.8
     - +9.3 / +38.2
     - +1.6 / +17.7
   * - Others, SS
     - +0.1 / +12.4
     - +2.5 / +15.9
     - +11.9 / +26.1
     - -0.3 / +15.5
     - +2.6 / +19.5
   * - Others, FF
     - +0.9 / +8.8
     - -1.1 / +4.1
     - +8.4 / +19.5
     - -3.5 / +3.1
     - -0.7 / +6.3
   * - Skew at flops, both levels, SS / FF (ps)
     - 50.8 / 40.8
     - 68.3 / 43.0
     - 84.1 / 55.1
     - 92.4 / 80.1
     - 85.5 / 43.3
   * - Hold cells at the top
     - 2,820
     - 2,238
     - 3,905
     - 2,679
     - 5,386
   * - Hold cells under 50 ps of setup slack, SS (below 0 ps)
     - 1,334 (40)
     - 699 (12)
     - 2,069 (622)
     - 649 (4)
     - 2,073 (0)

Lines of the routed session of r14_t3 at SS::

    clock plan: port group scan: 7 registers from -20.8 to +45.4 ps against the mean, 2 over 41.65 ps; earliest u_loader_core.u_axi_master.owned_q[84]$_SDFFE_PP0P_, latest u_loader_core.u_distributor.stage1_side_q[16]$_DFF_P_
    clock plan: skew at flops: core_clk at 40852 registers of both levels from 424.9 to 510.3 ps, skew 85.5 ps
    clock plan: hold cells under 50 ps by the start of their chain: axi_aresetn 1, axi_arready 1, axi_rdata 1614, axi_rid 1, axi_rresp 2, logic 23, wb_in 431

What the plan did
=================

Neither run has gated port registers far behind the mean. In r14_base every
group already stood within 17 ps of the mean after the tree at SS, and
within 33 ps at global route. In r14_t3 the gate step moved no gate,
because the port registers of every gate arrived before the mean. The leaf
step found 56 port registers over 15 ps late, among them the AR stage,
``rresp_q``, ``rready_q`` and the first stage of the core reset
synchronizer, and swapped six leaf drivers twice. From the log of the hook
in r14_t3::

    cts: u_loader_core.u_axi_master.g_rdata\[0\].u_gate.u_cell clocks 64 port registers -9.1 ps after the mean, -9.1 ps after 0 levels up
    cts: u_core_reset_sync.stage1$_DFF_P_ 41.5 ps after the mean
    cts: clkbuf_leaf_35_core_clk now BUFx16f_ASAP7_75t_SL

The AR registers still end 10 to 14 ps after the mean at SS, later than in
r14_base.

After the plan the registers farthest from the mean are the chain heads, at
+43.3 ps after the tree, +51.0 ps at global route and +45.4 ps routed, all
at SS and over 41.65 ps. The hook orders each chain from its latest leaf to
its earliest after the plan has run, so a head stands on one of the latest
leaves and the plan never sees it as a port register. In r14_base, whose top
spread only 31.7 ps after the tree, the heads stayed within +21.3 ps.

Skew at flops grew with the plan, from 50.8 ps to 68.3 ps after the tree
and from 84.1 ps to 92.4 ps at global route, and r14_t3 ends at 85.5 ps
routed. Before routing the latest registers of both runs lie in the
distributor and the scheduler (``stage1_side_q``, ``stage2_side_q`` and
``color_base_q``), off the paths of the data ports, where the plan does not
act. Routed, r14_t3 spreads from a read station register at 424.9 ps to a
partition register at 510.3 ps. The placement estimates also hide part of
the spread. The registers of the top in r14_t3 spread 68.3 ps on them,
89.3 ps on the global routes and 84.6 ps routed, while the plan judges its
15 ps thresholds on placement estimates.

At the same stage r14_t3 has fewer hold cells than r14_base (2,238 against
2,820 after the tree, 2,679 against 3,905 at global route), and far fewer of
them on paths under 50 ps of setup slack (649 against 2,069 at global route,
4 against 622 below zero). After routing the count rose by 2,707, to 5,386.
Of the 2,073 routed hold cells under 50 ps, 2,069 keep at least 15 ps of
setup slack and none is below zero. Their chains start at ``axi_rdata``
(1,614) and ``wb_in`` (431), although the AXI read data registers stand 3
to 10 ps before the mean at SS and within 3.2 ps of it at FF. Those cells
are therefore not explained by a late clock.

The later layout r14_t4 measures 114.2 ps of skew at SS and 43.0 ps at FF
routed, the same figures that flat timing reports for that layout, with
4,746 hold cells (2,586 under 50 ps of setup slack, 14 below zero) and a
chain head 59.8 ps after the mean at SS.

For comparison, release 1.3 at 943 ps (run r13_top) had 5,576 hold cells at
the top and 87.3 ps of skew at SS in flat timing (*Pecan-TLU*, Release 1.3).
In the trials of *Top hold repair* (What failed on the way), which ran on
release 1.2's partition, the AXI read data registers were clocked about
70 ps after the reference register of the port budgets at SS.

Release layout
==============

The release layout r14_top (trial r14_t8) adds the late-branch step to the
top's tree: the gates and clock buffers whose registers arrive over 20 ps
after the mean are swapped to their LVT and then SLVT twins. In r14_top it
swapped two branches in its first round and none in its second, and the
hook's own count of the top's registers went from 496.3 to 560.1 ps before
the step to 496.3 to 524.0 ps after it, on placement estimates (in r14_t6, 14
and 9 branches, from 452.0 to 529.7 ps to 446.5 to 485.9 ps). ``make clock-plan-top
CLOCK_PLAN_LABEL=r14_top`` measured it at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14_base, tree
     - r14_base, global route
     - r14_top, tree
     - r14_top, global route
     - r14_top, routed
   * - AXI read data (ps)
     - -4.8 / -0.8
     - +2.6 / +8.7
     - -4.5 / -1.1
     - -6.0 / -2.6
     - -2.0 / +1.3
   * - AR registers (ps)
     - -6.3 / +2.0
     - +3.5 / +18.1
     - -4.2 / +13.7
     - -5.1 / +29.1
     - -5.1 / +11.8
   * - Write-back stations (ps)
     - -16.5 / +5.1
     - -32.8 / -3.7
     - -6.2 / +14.2
     - -14.7 / +35.4
     - -11.3 / +12.4
   * - Read stations (ps)
     - -5.3 / +3.9
     - -33.0 / -16.3
     - -4.5 / +4.3
     - -23.1 / +14.4
     - -22.8 / -9.4
   * - Chain heads (ps)
     - -3.5 / +10.0
     - -17.6 / +21.3
     - -2.7 / +19.1
     - -8.3 / +18.9
     - -1.8 / +21.7
   * - Skew at flops, both levels (ps)
     - 50.8
     - 84.1
     - 71.2
     - 80.0
     - 92.2 (46.0 at FF)
   * - Hold cells at the top
     - 2,820
     - 3,905
     - 2,976
     - 3,595
     - 6,953
   * - Hold cells under 50 ps of setup slack (below 0)
     - 1,334 (40)
     - 2,069 (622)
     - 1,104 (2)
     - 1,456 (241)
     - 2,232 (0)

Routed, every port register of r14_top lies within 22.8 ps of the mean at
SS and 18.2 ps at FF, and sign-off's clock check of ``pecan_tlu_1200``
passes, with its port registers within 23.9 ps of the mean at every corner.
Of the 2,232 routed hold cells under 50 ps of setup slack, 1,578 sit on
``axi_rdata`` and 593 on ``wb_in``, and 2,229 keep at least 15 ps. The routed
repair added most of the routed top's hold cells: 3,595 stood at global
route and 6,953 after routing, once the repair read the constraints again on
the extracted wires and held 5 ps of hold at FF. The hold cells stay open
(``tb/pending``), and skew stays above the aim of 80 ps. The latest registers
routed are partition registers (``u_quadrant1/u_buffer_state``) at 560.8 ps
and the earliest a read station register at 468.6 ps.

Failed or not checked
=====================

* ``make clock-plan-top-bad`` runs a session on the placed database of the
  layout (``3_place.odb``), which has no tree, and passes only if the
  session stops for that reason. On r14_base it stopped with
  ``clock plan: FAIL, 2318 of 8829 registers are clocked straight from a port, so the database has no clock tree``.
  The other stops (no port register, no hold cell, no timed path) were not
  provoked.
* Sign-off was not run on r14_base, r14_t3 or r14_t4. On r14_top its clock
  check passes (see Release layout); whether its timer times ``scan_in`` to
  the chain heads in the functional mode was not checked.
* r14_t3 has no GDS, and neither sign-off nor ``make flat-timing`` was run
  on it. Its skew comes from this measurement, which gives the figures of flat
  timing on r14_t4.
* r14_base was never routed, so there is no routed figure before the plan.
  The routed figures of release 1.3 are at 943 ps.
* The sources of r14_t3 and r14_t4 are working trees, not commits.
* r14_t3 also differs from r14_base in its RTL and in the setup margin of
  its repairs, so the fall in hold cells is not the clock plan's alone.
* The port registers of the partition were not measured.
* A hold chain is traced back through buffers and delay cells only. A chain
  that starts at any other cell counts as ``logic``, ``register`` or
  ``partition``. One routed hold cell of r14_t3 lies on no timed path and
  was not examined.
* Each layout was measured once, and the skew of r14_base before routing
  pairs its estimated top with the routed parasitics of the partition.
