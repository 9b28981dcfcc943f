======================
First paths at 833 ps
======================

Run r14_base is the first layout of the 1.2 GHz grade. Both levels were
synthesized and placed from the sources of commit 4513846 at 833 ps (the
default ``SPEED_GRADE``), with scan flops, clock gates, the OCV derates and
the specification's uncertainty. No source had been changed for the grade
yet. This record groups the failing paths of that run by cause, so that you
can see which unit each miss lies in and how it moved from stage to stage.
Slacks are setup at SS unless a hold corner is named. Every figure below
comes from run r14_base.

Stages
======

The timing runs (``make timing-quadrant``, ``make timing-top`` and
``make timing-top-cts``) list the 400 worst ends of ``core_clk`` and the
worst paths of the level. The top's timing on the global-route wires was run
later with the same script on the stage's database (see Not read or not
checked). At placement and after the tree the slacks of the listed failing
ends add up to the reported TNS within 0.5 ps, so the counts of ends below
are complete for those stages. At global route all 400 listed ends fail, and
their slacks add up to -8,523.9 ps, 55.8 ps short of the TNS. More ends
therefore fail than are listed, and none of the others fails by more than
2.2 ps, the slack of the last listed end. The other rows come from the
flow's own stage reports and from the closing lines of the clock-tree
scripts.

.. list-table:: Setup and hold by level and stage, run r14_base
   :header-rows: 1
   :widths: 13 17 22 11 12 10 15

   * - Level
     - Stage
     - Source
     - WNS (ps)
     - TNS (ps)
     - Failing ends
     - Worst hold (ps)
   * - tlu_quadrant
     - Placement, ideal clocks
     - ``make timing-quadrant``
     - -31.8
     - -31.8
     - 1
     - -25.2 (SS)
   * - tlu_quadrant
     - Clock tree
     - Closing lines of ``flow/tlu_quadrant/cts_repair.tcl``
     - -49.0
     - -49.0
     - 1
     - +10.0 (both corners)
   * - tlu_quadrant
     - Global route
     - Flow report of the stage
     - -45.58
     - -45.58
     - 1
     - +6.84 (FF)
   * - tlu_quadrant
     - Routed
     - Flow report of the finish stage
     - -44.53
     - -44.53
     - 1
     - +7.66 (FF)
   * - pecan_tlu
     - Placement, ideal clocks
     - ``make timing-top``
     - -186.7
     - -447.2
     - 5
     - -8.2 (SS)
   * - pecan_tlu
     - Clock tree, propagated clocks
     - ``make timing-top-cts``
     - -264.6
     - -4,845.3
     - 134
     - -48.8 (SS)
   * - pecan_tlu
     - Clock tree, propagated clocks
     - Closing lines of ``flow/pecan_tlu/cts_repair.tcl``
     - -199.2
     - -4,106.5
     - not printed
     - -46.9 (both corners)
   * - pecan_tlu
     - Global route
     - Flow report of the stage
     - -219.59
     - -2,155.95
     - 42
     - -0.43 (FF), 16 ends
   * - pecan_tlu
     - Global route, propagated clocks
     - ``flow/common/placed_timing.tcl``, run later on the stage's database
     - -279.3
     - -8,579.7
     - more than 400
     - -5.2 (SS), 2 ends

The two clock-tree rows of the top come from different sessions on the same
database and differ by 65.4 ps in WNS. The cause of that difference was not
looked into.

The two global-route rows of the top also time one database, and they differ
by 59.7 ps on the same worst path (``wb_in[166]``). Of that, 27.8 ps comes
from the register that the port delays refer to. The stage reads the
constraints that the clock-tree stage wrote, which refer them to
``u_read_station3.shader_data[37]``, clocked at 526.55 ps. The timing run
reads the top's constraints again, and they refer the ports to
``u_loader_core.u_distributor.u_records.g_entry[0].record_q[102]``, clocked
at 554.3 ps (508.2 ps after the tree). The same 27.8 ps therefore falls on
every input port path of ``core_clk``, and 346 of the 400 listed ends fail
by less than that.
Whether they would pass against the stage's reference was not checked. A
further 22.5 ps of the difference lies in the hold cell ``hold23734``, which
drives 22.1 fF in the timing run and 19.83 fF in the stage's report, and the
register's setup time grows by 5.8 ps with the slower slew. The wire
estimates differ between the two sessions on paths between registers as
well. ``block_planes_q[1]`` fails by 40.6 ps in the timing run and by
25.95 ps in the stage's report, and 11.6 ps of that lies in the two buffers
after ``color_todo_q[1]``. Why the estimates differ was not looked into.

Causes
======

Each cause below is one mechanism in the RTL or the flow. A dash means that
the cause did not fail at that stage, and "not read" means that no report of
the stage shows it. "Not listed" means that none of its ends is among the 400
listed ends at global route, so each has a slack of -2.2 ps or better and may
still fail by up to that much. The global-route column of the top comes from
the timing run, and its rows add up to the 400 listed ends.

.. list-table:: Failing ends by cause, worst slack and ends per stage, run r14_base
   :header-rows: 1
   :widths: 20 16 22 14 14 14

   * - Cause
     - Unit
     - Worst path
     - Placement
     - Clock tree
     - Global route
   * - An input port reaches a clock gate enable
     - ``tlu_axi_read_master``, ``tlu_writeback_station``
     - ``axi_arready`` to ``u_ar_gate`` enable
     - \- (+94.4)
     - -204.3 (10 ends)
     - -105.2 (2 ends)
   * - A 16-bit compare in the offer path
     - ``tlu_tile_control``, ``tlu_fetch_scheduler``
     - ``tile_count_q[3]`` to ``color_todo_q[1]``
     - -186.7 (1 end)
     - -189.8 (1 end, other start)
     - not listed
   * - A look-up whose index comes from the issue decision
     - ``tlu_fetch_scheduler``
     - ``color_todo_q[1]`` to ``block_planes_q[0]``
     - -91.0 (2 ends)
     - -121.4 (2 ends)
     - -40.6 (2 ends)
   * - A sum ahead of a compare
     - ``tlu_axi_read_master``
     - ``ar_valid_q`` to ``limit_reached_q``
     - -71.1 (1 end)
     - -83.7 (1 end)
     - not listed
   * - The ID table look-up ahead of the beat write gates
     - ``tlu_axi_read_master``, ``tlu_beat_steer``, ``tlu_reorder_buffer``
     - ``in_flight_q[31]`` to the ``u_beat_steer`` gate enables
     - \- (+34.7)
     - -82.8 (38 ends)
     - not listed
   * - Address increments
     - ``tlu_tile_control``
     - ``meta_address_q[0]`` to ``meta_address_q[28]``
     - -16.1 (1 end)
     - -25.9 (3 ends)
     - not listed
   * - Scan links not yet repaired
     - Hops between top units and into ``u_quadrant0``
     - ``u_read_station0.shader_data[236]`` to ``u_quadrant0/scan_in[7]``
     - \-
     - -264.6 (16 ends)
     - not listed
   * - Hold cells on the ``wb_in`` path
     - ``tlu_writeback_station``
     - ``wb_in[166]`` to ``u_writeback_west.payload[166]``
     - \-
     - -52.7 (36 ends)
     - -279.3 (127 ends)
   * - Hold cells on the ``axi_rdata`` path
     - ``tlu_axi_read_master``
     - ``axi_rdata[173]`` to ``g_rdata[2].group_q[45]``
     - \-
     - \- (+16.6)
     - -32.9 (251 ends)
   * - The ``fill_ready`` budget of the partition
     - ``tlu_fill_input``
     - ``u_fill_input.fill_ready`` to ``fill_ready``
     - -31.8 (1 end)
     - -49.0 (1 end)
     - -45.58 (1 end), -44.53 routed
   * - Other ends
     - several
     - see the tables at the end of this section
     - \-
     - -65.3 (27 ends)
     - -57.4 (18 ends)

An input port reaches a clock gate enable
-----------------------------------------

``axi_arready`` has 333 ps inside the period, and it reaches the enable of the
AR register's clock gate through four gates. After the tree the gate is
clocked 202 ps earlier than the register that the port delays refer to, and
the gate needs 87.5 ps of setup. The enable must therefore settle long before
the registers that the gate clocks. With ideal clocks at placement the same
end passed with +94.4 ps. After the tree::

                          500.0 1008.2 ^ input external delay
         1   13.6  110.3   42.1 1050.3 ^ axi_arready (in)
         2    1.2   16.8   46.0 1096.3 ^ input2/Y (BUFx2_ASAP7_75t_SL)
         3    2.7   25.7   24.5 1120.8 ^ _31432_/Y (OR2x2_ASAP7_75t_SL)
         3    1.6   23.4   12.0 1132.8 v _31433_/Y (NAND2x1_ASAP7_75t_SL)
         1    7.4  173.6   88.0 1220.8 ^ _31438_/Y (NAND2xp5_ASAP7_75t_R)
                   174.0    5.4 1226.2 ^ u_loader_core.u_axi_master.u_ar_gate.u_cell/ENA (ICGx2_ASAP7_75t_R)
                     9.9    0.2 1139.4 ^ u_loader_core.u_axi_master.u_ar_gate.u_cell/CLK (ICGx2_ASAP7_75t_R)
                          -87.5 1021.8   library setup time
                                -204.3   slack (VIOLATED)

The other nine ends of the group are the eight clock gates of the R beat
register (-12.4 to -8.2 ps, worst ``g_rdata[0]``), whose enable is
``axi_rvalid`` and the registered ready, and the west write-back station's
payload gate (-2.5 ps), whose enable is bit 288 of ``wb_in``. Their paths are
not in the path report, so the enables named here are read from the RTL.

At global route the setup repair ended with the AR gate's enable as its worst
end at -73.5 ps and 13 ends short, as the stage's log gives it. On the final
global-route wires the timing run gives -105.2 ps. Since the tree's timing
run the input buffer and the three gates have been sized up and a BUFx6f put
ahead of them, so the enable settles 121.5 ps after the port's delay instead
of 218.0 ps. The gate
is clocked at 340.4 ps and the port's reference register at 554.3 ps, and
the uncertainty and 72.8 ps of setup leave the enable only 16.3 ps after the
port::

                34.9    2.6  554.3 ^ u_loader_core.u_distributor.u_records.g_entry[0].record_q[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      500.0 1054.3 ^ input external delay
     1    1.4   16.6    5.4 1059.7 ^ axi_arready (in)
     1   15.9   33.8   24.7 1084.4 ^ rebuffer25528/Y (BUFx6f_ASAP7_75t_SL)
     2    1.9   10.5   29.1 1113.5 ^ input2/Y (BUFx6f_ASAP7_75t_SL)
     3    3.6   15.2   21.1 1134.6 ^ _31432_/Y (OR2x6_ASAP7_75t_SL)
     3    3.2   21.0   11.3 1145.9 v _31433_/Y (NAND2x2_ASAP7_75t_SL)
     1    7.0   53.0   27.3 1173.3 ^ _31438_/Y (NAND2x2_ASAP7_75t_SL)
                53.4    2.6 1175.8 ^ u_loader_core.u_axi_master.u_ar_gate.u_cell/ENA (ICGx2_ASAP7_75t_R)
                 9.9    0.1 1173.4 ^ u_loader_core.u_axi_master.u_ar_gate.u_cell/CLK (ICGx2_ASAP7_75t_R)
                      -72.8 1070.6   library setup time
                            -105.2   slack (VIOLATED)

The west station's payload gate fails by 56.1 ps at global route. Its enable
``wb_in[288]`` passes a single BUFx3 in 38.3 ps, but the gate is clocked at
300.8 ps, 253.5 ps before the port's reference register, and it needs
74.3 ps of setup. The end would fail by 17.8 ps with no delay at all after
the port. The eight gates of the R beat register are not among the listed
ends.

Later change: *Pecan-TLU specification*, RTL changes for timing (AR stage, R
beat register, write-back stations).

A 16-bit compare in the offer path
----------------------------------

The tile offer ``tile_valid`` contains the compare of ``tiles_started_q``
with ``tile_count_q``, and the scheduler's take ``tile_fire`` loads
``color_todo_q`` from it in the same cycle. At placement this was the worst
path of the level::

         4   15.1  240.0  174.9  174.9 ^ u_loader_core.u_tile_control.tile_count_q[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         1    0.6   71.5   66.6  241.5 v _30868_/Y (AOI221xp5_ASAP7_75t_R)
         1    1.1   38.6   30.6  272.1 ^ _30869_/Y (NAND2xp5_ASAP7_75t_L)
         2   14.4   83.5   50.4  322.5 ^ _30887_/Y (OR5x2_ASAP7_75t_SL)
         8   19.2  209.8  136.6  459.0 ^ _30888_/Y (AND4x1_ASAP7_75t_SL)
        11   11.3   69.4   51.9  510.9 ^ _41825_/Y (AND2x2_ASAP7_75t_SL)
         1    0.8   23.3   10.9  521.9 v _41826_/Y (INVx1_ASAP7_75t_SL)
        29   30.1   54.5   47.6  569.5 v load_slew22097/Y (BUFx5_ASAP7_75t_SL)
         1   12.1  563.4  287.6  857.1 ^ _45043_/Y (AOI322xp5_ASAP7_75t_R)
                         -118.1  684.9   library setup time
                                -186.7   slack (VIOLATED)

The compare takes four levels and 284 ps after the register. The take and a
buffer with 29 loads follow, and the last gate, an AOI322xp5, drives 12.1 fF
at a slew of 563 ps. That gate alone takes 287.6 ps and raises the register's
setup time to 118.1 ps. Only this end fails. From the same start,
``color_base_q[1][20]`` passes with +30.3 ps and ``tiles_started_q[1]`` with
+41.1 ps.

After the tree the end fails by 189.8 ps, but its worst path then starts at
the AR stage's ``ar_valid_q`` and runs through the issue decision (cells
``_41781_`` and ``_41785_``, shared with the block look-up below) into the
same AOI322xp5, which takes 338.2 ps there. The report does not give the
compare's own path after the tree. At global route ``color_todo_q[1]`` is
not among the listed ends.

Later change: *Pecan-TLU specification*, RTL changes for timing (Tile offer).

A look-up whose index comes from the issue decision
---------------------------------------------------

``block_planes_q`` loads the plane count of the next block when a color
request issues on the last plane of its block, and of the current block
otherwise. The issue decision therefore selects the index of the read from
the 128-entry plane table. Both bits fail at placement (-91.0 and -82.3 ps)
and after the tree (-121.4 and -112.1 ps). At global route they fail by
40.6 and 37.6 ps in the timing run, and ``block_planes_q[1]`` is the worst
register-to-register path of the flow's report at -25.95 ps. At placement::

         1   13.3  214.6  162.3  162.3 ^ u_loader_core.u_scheduler.color_todo_q[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         6   42.5   69.6   65.2  227.5 ^ load_slew21090/Y (BUFx6f_ASAP7_75t_SL)
         9   14.0   35.9   16.0  421.9 v _41785_/Y (INVx5_ASAP7_75t_SL)
        32   20.9   72.9   92.0  514.0 v _43553_/Y (AND3x4_ASAP7_75t_R)
         2    3.1   42.8   85.7  599.6 v _43608_/Y (AO32x1_ASAP7_75t_R)
         1    0.7   33.5   26.9  626.5 ^ _43610_/Y (AOI22xp5_ASAP7_75t_L)
         1    1.1   50.2   36.4  662.9 v _43611_/Y (OAI221xp5_ASAP7_75t_R)
         1    0.5   14.9   40.0  703.0 v _43657_/Y (OR3x1_ASAP7_75t_L)
         1    0.7   21.5   45.4  748.3 v _43678_/Y (OR5x1_ASAP7_75t_L)
         1    2.5   37.3   58.5  806.8 v _43854_/Y (OR5x1_ASAP7_75t_L)
         1    0.6   19.8   54.3  861.1 v _43855_/Y (OR5x1_ASAP7_75t_L)
                                 -91.0   slack (VIOLATED)

Four cells between the buffer and ``_41785_`` are left out above. The
decision is complete six cells after the register, at 421.9 ps. The select
then drives 32 loads, and the table's read takes seven more levels and
347 ps.

At global route the decision is complete at ``_41782_``, 461.8 ps after the
register's clock. The select then passes ``rebuffer26541`` (31 loads), and
the read after the decision takes 329.0 ps.

Later change: *Pecan-TLU specification*, RTL changes for timing (Block
look-up).

A sum ahead of a compare
------------------------

The read limit adds the outstanding count and the three flags of the AR
stage, and ``limit_reached_q`` takes the compare of that sum with the limit.
The one end fails by 71.1 ps at placement and 83.7 ps after the tree. The sum
is a ripple of six full-adder cells, 628 ps from the register to the last sum
bit, and the compare adds three levels and 90 ps. At placement::

         5   16.3  180.3  115.5  115.5 ^ u_loader_core.u_axi_master.ar_valid_q$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
         3    1.7   94.1  156.5  272.0 v _45151_/SN (FAx1_ASAP7_75t_R)
         3    3.0  158.7   83.3  481.4 ^ _45165_/Y (OAI221xp5_ASAP7_75t_R)
         1    1.8   73.8   67.5  548.9 v _45169_/CON (FAx1_ASAP7_75t_R)
         1    1.7  120.6   62.6  611.5 ^ _45170_/CON (FAx1_ASAP7_75t_R)
         1    1.5   62.6   44.7  656.2 v _45177_/CON (FAx1_ASAP7_75t_L)
         2    1.2   91.0   53.7  709.9 ^ _45178_/CON (FAx1_ASAP7_75t_R)
         1    0.6   59.4   33.7  743.6 v _45178_/SN (FAx1_ASAP7_75t_R)
         2    1.1   19.4   42.1  785.7 v _45180_/Y (OR3x1_ASAP7_75t_L)
         1    0.4   16.9   16.8  802.4 ^ _45195_/Y (NAND2xp5_ASAP7_75t_R)
         1    0.9   15.1   30.8  833.3 ^ _45199_/Y (OA211x2_ASAP7_75t_L)
                                 -71.1   slack (VIOLATED)

At global route ``limit_reached_q`` is not among the listed ends.

Later change: *Pecan-TLU specification*, RTL changes for timing (Read limit).

The ID table look-up ahead of the beat write gates
--------------------------------------------------

``beat_valid`` reads the in-flight bit of the captured beat ID from the
128-entry table, and it enables the clock gates of the beat write register in
``tlu_beat_steer`` and the arrival flags of the reorder buffer. After the
tree 38 ends fail: the eight gate enables (-82.8 to -82.6 ps) and 30 bits of
``arrived_q`` (-60.0 to -3.1 ps). At placement none of them fails. The
worst arrival flag there passes with +34.7 ps, and the gate enables are not
among the 400 worst ends (all above +104.1 ps). After the tree::

         5   39.7  464.8  270.7  782.6 v u_loader_core.u_axi_master.in_flight_q[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1    0.5  108.8   77.9  860.4 ^ _31007_/Y (OAI22xp5_ASAP7_75t_L)
         1    0.5   46.8   38.8  899.2 v _31008_/Y (AOI221xp5_ASAP7_75t_R)
         1    0.8   32.6   30.9  930.1 ^ _31014_/Y (NAND2xp5_ASAP7_75t_R)
         1    0.6   24.8   22.8  952.9 v _31016_/Y (OAI21xp5_ASAP7_75t_R)
         1    0.7   14.1   24.1  977.0 v _31036_/Y (OA21x2_ASAP7_75t_L)
         2    1.9   21.7   38.4 1015.4 v _31037_/Y (OA211x2_ASAP7_75t_SL)
         3    1.8   80.8   25.1 1040.5 ^ _31085_/Y (OAI22xp5_ASAP7_75t_SL)
        15   26.4  158.6   91.9 1132.4 ^ _31212_/Y (AND4x2_ASAP7_75t_SL)
                   202.0   45.1 1177.5 ^ u_loader_core.u_beat_steer.g_data[2].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_R)
                          -96.4 1094.7   library setup time
                                 -82.8   slack (VIOLATED)

The table's read takes six levels, and the AND4x2 that forms ``beat_valid``
drives 15 loads. The gates are clocked at 351.8 ps after the edge and need
96.4 ps of setup. The table bit drives 39.7 fF at a slew of 464.8 ps, so its
clock to output takes 270.7 ps. The report does not show what makes that
load. At global route none of the 38 ends is among the listed ends.

Later change: *Pecan-TLU specification*, RTL changes for timing (Beat write
register).

Address increments
------------------

Tile control steps the 29-bit metadata address and the 26-bit color address
by one at each tile. Synthesis built the carry as a ripple, 28 cells deep on
the metadata address. At placement one end fails (``meta_address_q[28]``,
-16.1 ps). After the tree three fail (``color_address_q[25]`` -25.9 ps,
``meta_address_q[28]`` -11.3 ps and ``meta_address_q[26]`` -3.2 ps), and
their paths are not in the report. At placement::

         4   13.8  137.6  118.0  118.0 v u_loader_core.u_tile_control.meta_address_q[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
         4    2.3   59.3   37.5  155.5 ^ _30816_/Y (INVx1_ASAP7_75t_SL)
         2    1.1   14.3   21.8  177.4 ^ _30817_/Y (AND2x2_ASAP7_75t_SL)
         3    1.6   31.9   18.2  195.6 v _30819_/Y (NAND2xp5_ASAP7_75t_L)
         3    1.6   22.6   32.5  701.3 v _41937_/Y (OR3x1_ASAP7_75t_SL)
         1    0.5   46.4   18.8  720.1 ^ _41941_/Y (NAND2xp5_ASAP7_75t_R)
         1    0.6   59.9   14.0  734.1 v _41942_/Y (OAI211xp5_ASAP7_75t_SL)
         1    0.6   72.6   28.0  762.1 ^ _41943_/Y (OAI221xp5_ASAP7_75t_L)
                                 -16.1   slack (VIOLATED)

Twenty-one cells of 12 to 43 ps each stand between ``_30819_`` and
``_41937_``. At global route none of the address registers is among the
listed ends. The section RTL changes for timing of the *Pecan-TLU
specification* lists no change for this cause.

Scan links not yet repaired
---------------------------

The clock-tree script orders the top's scan chains by clock arrival after the
tree is built. Its log gives::

    scan order: 9 segments of 9051 flops in 9 chains
    scan order: 59 buffers and inverters left on old hops removed

The setup repair that follows in the same script resized and inserted no
cell for setup, so the new hops leave the stage as bare wires. After the tree
12 scan ends fail: pins ``scan_in[2]`` to ``scan_in[7]`` of ``u_quadrant0``
(-264.6 to -162.1 ps) and six SI pins of top registers (-190.1 to -6.7 ps).
The register that starts a hop drives the wire together with its own loads,
so four functional ends
behind such registers fail as well: ``wb_out[136]`` (-165.4 ps),
``read0_data[236]`` (-155.5 ps), ``wb_out[286]`` (-145.6 ps) and
``ar_address_q[33]`` (-52.0 ps, from ``color_base_q[1][19]``, which starts the
hop to ``scan_in[6]``). The group holds 16 ends with a TNS of -2,194.9 ps.
The hops shown in the path report start in ``tlu_read_station``,
``tlu_fetch_scheduler``, ``tlu_writeback_station``, ``tlu_tile_control`` and
at the top port ``scan_in[7]``, and they end in ``u_quadrant0``,
``tlu_distributor`` and ``tlu_writeback_station``. The worst::

                    32.0    2.3  512.5 ^ u_read_station0.shader_data[236]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2   58.0  913.9  378.3  890.8 ^ u_read_station0.shader_data[236]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                  1200.4  276.9 1167.7 ^ u_quadrant0/scan_in[7] (tlu_quadrant)
                         -155.3  903.1   library setup time
                                -264.6   slack (VIOLATED)

At placement the chains are still in their synthesized order, and no scan
end fails. At global route no scan end and none of the four functional ends
is among the listed ends of the timing run, but three SI pins remain above
the 320 ps slew limit in the stage's report (``u_writeback_west.valid`` at
551.7 ps, ``color_address_q[17]`` at 500.0 ps and ``meta_address_q[23]`` at
436.4 ps). The section RTL changes for timing lists no change for this
cause.

Hold cells on the wb_in path
----------------------------

``wb_in`` has 340 ps inside the period, and its hold cells sit between the
port and the west station's payload registers. The clock-tree script moved
them into the west side strip::

    cts: 344 hold cells of wb_in moved into the west side strip

After the tree 36 payload bits of the west station fail, by 52.7 ps at worst,
where a single HB3xp67 takes 133.0 ps::

                          493.0 1001.2 ^ input external delay
         1    8.1   67.1   27.3 1028.4 ^ wb_in[157] (in)
         1    5.8   50.1   67.8 1096.2 ^ input675/Y (BUFx2_ASAP7_75t_R)
         1    5.6  135.8  133.0 1229.2 ^ hold23873/Y (HB3xp67_ASAP7_75t_R)
                   136.0    3.1 1232.3 ^ u_writeback_west.payload[157]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                 -52.7   slack (VIOLATED)

At global route this is the worst cause of the level. The stage's hold
repair inserted 313 and then 441 hold buffers across the level, and 127
payload bits of the west station are among the listed ends, from -279.3 to
-2.2 ps, with a TNS of -4,086.1 ps. The report gives the paths of 23 of
them, and each has one or two hold cells after the port. In the five worst a
hold cell drives 22.1 to 28.3 fF and takes 199 to 303 ps. In the next eleven
a BUFx2 drives 27.9 to 32.5 fF, before or after the hold cells. In the worst
path the input buffer is itself a hold cell::

                34.9    2.6  554.3 ^ u_loader_core.u_distributor.u_records.g_entry[0].record_q[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      493.0 1047.3 ^ input external delay
     1    2.9   26.9   11.0 1058.2 ^ wb_in[166] (in)
     1    2.5   43.5   35.2 1093.5 ^ input685/Y (HB1xp67_ASAP7_75t_SL)
     1   22.1  517.1  303.2 1396.7 ^ hold23734/Y (HB4xp67_ASAP7_75t_R)
               522.2   30.2 1426.9 ^ u_writeback_west.payload[166]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                35.2    3.2 1276.8 ^ u_writeback_west.payload[166]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -99.2 1147.6   library setup time
                            -279.3   slack (VIOLATED)

The stage's own report gives -219.59 ps for the same path, where the
HB4xp67 drives 19.83 fF at a slew of 465 ps and takes 280.67 ps. Five
payload D pins of the west station are among the 19 slew violations of that
report (322 to 512 ps against 320 ps).

Later change: *Pecan-TLU specification*, RTL changes for timing (Write-back
stations).

Hold cells on the axi_rdata path
--------------------------------

``axi_rdata`` has 333 ps inside the period. After the tree the R beat
register's data bits passed, the worst (``g_rdata[0].group_q[61]``) with
+16.6 ps. The hold repair at global route ended on these bits at FF (see
Hold), and at SS 251 of the 512 bits, in all eight 64-bit groups, are among
the listed ends, from -32.9 to -2.2 ps, with a TNS of -3,796.0 ps. The two
worst paths are in the report. Each passes the input buffer and three hold
cells, which take 202.3 ps on the worst::

                34.9    2.6  554.3 ^ u_loader_core.u_distributor.u_records.g_entry[0].record_q[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      500.0 1054.3 v input external delay
     1    0.9   12.3    3.1 1057.4 v axi_rdata[173] (in)
     1    1.2   13.8   31.0 1088.5 v input84/Y (BUFx2_ASAP7_75t_R)
     1    0.9   31.8   81.5 1169.9 v hold22841/Y (HB3xp67_ASAP7_75t_R)
     1    0.9   26.6   63.6 1233.6 v hold27737/Y (HB2xp67_ASAP7_75t_R)
     1    0.5   20.6   57.2 1290.8 v hold22842/Y (HB2xp67_ASAP7_75t_R)
                20.6    0.0 1290.8 v u_loader_core.u_axi_master.g_rdata[2].group_q[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                31.8    1.5 1307.4 ^ u_loader_core.u_axi_master.g_rdata[2].group_q[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      -19.5 1257.9   library setup time
                             -32.9   slack (VIOLATED)

The register of group 2 is clocked at 474.4 ps, 79.9 ps before the port's
reference register. The other 249 ends are assigned to this cause by their
name.

Later change: *Pecan-TLU specification*, Clocking.

The fill_ready budget of the partition
--------------------------------------

The partition's ``fill_ready`` has 750 ps outside, which leaves 53 ps after
the uncertainty. Its register, an inverter and the output buffer take
84.8 ps with ideal clocks::

         2    2.3   36.3   54.1   54.1 ^ u_fill_input.fill_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
         2    2.0   17.1   10.4   64.5 v _15228_/Y (INVx2_ASAP7_75t_SL)
         1    4.4   11.7   19.9   84.4 v output304/Y (BUFx6f_ASAP7_75t_SL)
                    11.8    0.4   84.8 v fill_ready (out)
                         -750.0   53.0   output external delay
                                 -31.8   slack (VIOLATED)

After routing the register is clocked at 212.4 ps, 22.7 ps after the read
port register that the port delay refers to, and the end fails by 44.53 ps.
It is the only failing end of the partition at every stage. The section RTL
changes for timing lists no change for this cause.

Other ends
----------

Twenty-seven ends after the tree fit none of the causes above. Most of their
paths are not in the path report, so they are grouped by their name and unit
only.

.. list-table:: Other failing ends after the tree, run r14_base
   :header-rows: 1
   :widths: 34 12 20 34

   * - End
     - Slack (ps)
     - Unit
     - What the reports show
   * - ``axi_araddr[20]``
     - -65.3
     - ``tlu_axi_read_master``
     - The AR register behind ``u_ar_gate`` is clocked at 508.5 ps, and an
       INVx2 and a BUFx2 each drive about 16 fF to the port.
   * - ``u_quadrant1/fill_color[19]``
     - -47.5
     - ``tlu_fill_queue``
     - The queue register drives 37.3 fF at a slew of 590 ps, and an INVx2
       drives 14.6 fF to the pin.
   * - ``skid_address_q[33]``
     - -37.0
     - ``tlu_axi_read_master``
     - Path not in the report.
   * - ``u_writeback_east.payload[123]`` and ``[217]``, D pins
     - -35.6, -31.8
     - ``tlu_writeback_station``
     - Path not in the report.
   * - ``read3_data[244]``
     - -31.2
     - ``tlu_read_station``
     - Path not in the report.
   * - ``rid_q[4]``
     - -28.0
     - ``tlu_axi_read_master``
     - Path not in the report.
   * - 18 start registers of ``u_config_crossing``
     - -8.4 to -0.1
     - ``tlu_config_crossing``
     - Paths not in the report. At placement the worst path from
       ``start_acknowledge`` into them passed with +32.7 ps.
   * - ``axi_error_q``
     - -5.8
     - ``tlu_tile_control``
     - Path not in the report.
   * - ``wb_out[288]``
     - -3.9
     - ``tlu_writeback_station``
     - Path not in the report.

Of these ends only ``rid_q[4]`` is listed at global route (-17.3 ps). At
global route 18 listed ends fit none of the causes above, with a TNS of
-402.3 ps. Only ``ar_address_q[35]`` has its path in the report. Sixteen of
the others take an input port in the RTL, directly or through a few gates,
and may lie behind the hold cells of the two port causes above. That was not
checked.

.. list-table:: Other failing ends at global route, run r14_base
   :header-rows: 1
   :widths: 34 12 20 34

   * - End
     - Slack (ps)
     - Unit
     - What the reports show
   * - ``ar_address_q[35]``
     - -57.4
     - ``tlu_axi_read_master``
     - The path starts at ``color_base_q[0][21]``. Four repair cells take
       501.5 ps of its 807.9 ps, where an INVx2 (``rebuffer26335``) drives
       33.1 fF and the INVx1 after it takes 219.7 ps. The register is
       clocked through ``u_ar_gate`` at 473.1 ps, 49.1 ps before the start
       register. The report does not show what the INVx2 drives.
   * - ``rid_q[0]`` to ``rid_q[6]``
     - -32.0 to -14.9
     - ``tlu_axi_read_master``
     - Paths not in the report. They capture ``axi_rid`` directly.
   * - ``skid_address_q[35]``
     - -30.8
     - ``tlu_axi_read_master``
     - Path not in the report.
   * - ``ar_valid_q``, ``handshake_valid_q``, ``ar_owned_q`` and
       ``skid_valid_q``
     - -25.8, -24.9, -20.1, -14.1
     - ``tlu_axi_read_master``
     - Paths not in the report. Each takes ``axi_arready``.
   * - ``rresp_q[0]`` and ``[1]``
     - -20.1, -17.5
     - ``tlu_axi_read_master``
     - Paths not in the report. They capture ``axi_rresp`` directly.
   * - ``u_writeback_west.valid``, D pin
     - -18.2
     - ``tlu_writeback_station``
     - Path not in the report. It captures ``wb_in[288]`` directly.
   * - ``axi_reset_registered``
     - -17.7
     - ``pecan_tlu``
     - Path not in the report. It captures ``axi_aresetn`` directly.
   * - ``rvalid_q``
     - -12.0
     - ``tlu_axi_read_master``
     - Path not in the report. It takes ``axi_rvalid`` through ``r_fire``.

Hold
====

The timing runs read the SS libraries alone, so their hold figures are at
SS with the 8 ps hold uncertainty. The flow's reports give hold at FF. The
global-route column at SS covers the top alone. Its run lists the 20 worst
hold ends of each clock, and only two of them fail, so that count is
complete.

.. list-table:: Failing hold ends by cause, run r14_base
   :header-rows: 1
   :widths: 20 15 25 12 10 9 9

   * - Cause
     - Unit
     - Worst path
     - Placement (SS)
     - Clock tree (SS)
     - Global route (SS)
     - Global route (FF)
   * - Scan inputs before hold repair
     - ``tlu_write_queue``, ``tlu_fill_input``, ``tlu_ring_node``
     - Partition ``scan_in[0]`` to ``g_bank[4].u_queue.g_entry[5].stored[8]``
       SI
     - -25.2 (5 ends in the partition), -8.2 (1 end at the top)
     - \-
     - \-
     - \-
   * - A port register taken off the hold cells of its port
     - ``tlu_writeback_station``
     - ``wb_in[288]`` to ``u_writeback_west.valid``
     - \-
     - -48.8 (1 end)
     - \-
     - not read
   * - A port register clocked late behind its gate
     - ``tlu_axi_read_master``
     - ``axi_rdata[343]`` to ``g_rdata[5].group_q[23]``
     - \-
     - \-
     - \-
     - -0.43 (16 ends in the stage)
   * - A partition output into registers clocked much later
     - ``tlu_fill_queue``
     - ``u_quadrant2/fill_ready`` to
       ``g_queue[2].u_queue.complete_q[0]``
     - \-
     - \-
     - -5.2 (2 ends)
     - not read

The scan inputs of the partition have a minimum input delay of -25 ps, and
at placement no hold cell has been placed yet. The routed partition has no
hold end below zero (+7.66 ps at FF).

After the tree ``wb_in[288]`` reaches ``u_writeback_west.valid`` through one
BUFx2, while the register is clocked 64.5 ps after the port's reference. The
clock-tree script logged both the miss before its repair and the removal
that left it::

    cts: u_writeback_west's gate delayed by 0 buffers, wb_in hold -50.2 ps before repair
    cts: u_writeback_west.valid$_DFF_P_ taken off the hold cells of wb_in[288]

At global route the R beat register of group 5 is clocked at 326.7 ps at FF,
63.4 ps after the port's reference register, and three hold cells on
``axi_rdata[343]`` still leave it 0.43 ps short. At SS the timing run lists
neither this end nor ``u_writeback_west.valid`` among its failing hold ends.

The two ends that fail hold at SS on the global-route wires lie in the fill
queue of ``u_quadrant2``. The copy's ``fill_ready`` leaves it 249.1 ps after
its clock pin, which the tree reaches at 245.3 ps, and the queue registers
are clocked at 555.7 ps::

     245.3  245.3   clock network delay (propagated)
       0.0  245.3 ^ u_quadrant2/core_clk (tlu_quadrant)
     249.1  494.4 ^ u_quadrant2/fill_ready (tlu_quadrant)
      18.1  512.5 v _38309_/Y (AOI211xp5_ASAP7_75t_R)
      34.5  546.9 v _38311_/Y (OA21x2_ASAP7_75t_R)
       0.0  547.0 v u_loader_core.u_distributor.g_queue[2].u_queue.complete_q[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

     555.7  555.7   clock network delay (propagated)
       8.0  563.7   clock uncertainty
     -20.7  542.9   clock reconvergence pessimism
       9.3  552.2   library hold time
              -5.2   slack (VIOLATED)

The other end is ``occupied_q[0]`` of the same queue (-3.7 ps). The same end
of ``u_quadrant3``'s queue passes with +12.6 ps. The flow's report at FF
names only its worst hold path, so these ends were not read at FF.

Not read or not checked
=======================

* The build did not time the top on the global-route wires. ``make
  timing-top-grt`` has no rule at commit 4513846, and the make that built the
  clock tree and global route ended with ``No rule to make target
  'timing-top-grt'`` and exit 2. That timing was run afterwards, on the same
  database. In the clone of commit 4513846, ``make grt-top`` was run again,
  and then ``flow/common/placed_timing.tcl`` as changed in commit 5a69a1e,
  with the arguments of that commit's ``timing-top-grt`` rule, on
  ``5_1_grt.odb`` with propagated clocks and the top's constraints. The
  script differs from the one at 4513846 only in estimating parasitics from
  the global route when ``TIMING_GLOBAL_ROUTE=1``. It printed ``timing: setup
  WNS -279.3 ps, TNS -8579.7 ps`` and wrote its reports to
  ``build/flow/pecan_tlu/timing_grt``.
* The second ``make grt-top`` rebuilt ``5_1_grt.odb`` before it was timed.
  Both runs of the stage logged the same database checksum
  (``def303d8be6a289544b9``, which the timed file's SHA-1 begins with) and the
  same SHA-256 for the stage report and the route guide, and their logs
  differ only in run times and memory. The stage's figures quoted here
  (-219.59 ps, -2,155.95 ps, 42 setup and 16 hold ends, -73.5 ps at the end
  of the repair) therefore belong to the database that was timed.
* At global route the list of 400 ends stops at -2.2 ps while ends still
  fail. The failing ends beyond it, 55.8 ps of the TNS, are neither counted
  nor assigned to a cause.
* The timing run and the stage's report differ by 59.7 ps on the same path.
  The 27.8 ps of the port reference is explained above, but why the two
  sessions estimate different wires on the same global route was not looked
  into. The timing run checks no slew or capacitance, so the slew figures at
  global route come from the stage's report alone.
* The top was not routed in this build, and flat timing and sign-off were
  not run on r14_base.
* Ends whose path is not in the path report are assigned to a cause by their
  name and the RTL, not by a path read. This holds for 104 of the 134 ends
  after the tree and for 370 of the 400 listed ends at global route.
* The flow's own placement and clock-tree reports of the top were not used.
  The placement report was written before the placement repair (it shows
  -435.15 ps and 860 ends). The clock-tree report times ``axi_araddr[21]``
  against a capture edge with no clock network delay (-471.67 ps), unlike
  the timing runs, which refer the port to a register's clock. The same
  holds for the partition's clock-tree report (-264.63 ps on ``fill_ready``),
  so the partition's clock-tree row comes from the script's closing lines.
* The global-route report of the top has a ``path delay`` group whose worst
  entry is ``u_quadrant3/read_ready`` at -61.54 ps with no delay behind it.
  The layout constraints hold the read outputs of each copy to a maximum
  delay of -56.4 to -61.5 ps from the pin (a 450 ps budget plus 30 ps of
  uncertainty, less the copy's register mean of 536.4 to 541.5 ps). For a pin
  whose path ends without a capture clock that limit is below zero at the pin
  itself. Whether the stage's TNS counts these entries was not checked. The
  timing run reads the top's constraints, which set no such limit, and its
  ``path delay`` group has no failing end (worst +303.3 ps).
* The AOI322xp5 ahead of ``color_todo_q[1]`` drives 12.1 fF at a slew of
  563 ps at placement and after the tree, above the 320 ps limit that the
  global-route report applies. The repairs of those stages left it.
