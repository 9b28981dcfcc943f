============================
Flat timing of both levels
============================

``pecan_tlu`` was timed with the routed ``tlu_quadrant`` flat in each of its
four copies. The partition is the layout of ``make final-quadrant`` that
sign-off run quad_r6 judges. The top was placed and routed on it from the
scripts of commit c09fa6a with six threads (``make place-top final-top``),
which gave the layout that sign-off run top_release4 judges. ``make
flat-timing`` then timed both levels together at SS and FF, each in ``func``
and ``shift``. Each level carries the router's extracted parasitics
(``6_final.spef``), read once for the top and once per copy. ASAP7 has one
set of RC rules, which serves both corners.

The four copies share one abstract, one set of timing views and one
constraint set. ``u_quadrant0`` and ``u_quadrant2`` stand at MY, and
``u_quadrant1`` and ``u_quadrant3`` at R0. The pins of each copy are held to
the partition's budget table, counted from that copy's mean clock arrival.

The top's port budgets are counted from the mean clock arrival at the top's
registers alone, as sign-off counts them, since sign-off reads each partition
as one cell. Flat timing was changed to take the mean the same way. Before
the change it counted all 40,829 core-clock registers of both levels, which
put the reference 10 ps later.

This record supersedes the one for commit 3eb8821. Its figures (setup
+17.6 ps at SS, hold +3.9 ps at FF, skew 91.2 ps at SS) came from the
earlier layouts and no longer describe the block.

Results
=======

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Skew (ps)
     - Partition pins timed
     - Worst pin margin (ps)
     - Top ports missed
     - Verdict
   * - SS, func
     - +12.6
     - +24.1
     - 76.6
     - 2,236
     - +9.1
     - 0
     - PASS
   * - SS, shift
     - +5,395.6
     - +24.1
     - 76.6
     - 2,296
     - +9.1
     - 0
     - PASS
   * - FF, func
     - +196.0
     - +8.3
     - 55.0
     - 2,236
     - +7.7
     - 0
     - PASS
   * - FF, shift
     - +5,667.6
     - +8.3
     - 55.0
     - 2,296
     - +7.7
     - 0
     - PASS

A run fails on a loaded net without parasitics, on negative setup or hold
slack, on a partition pin outside its budget or on skew at flops over the
100 ps limit. A top port that misses its budget shows as negative setup or
hold slack and fails the run through that check.

Lines of ``slow_func/summary.txt`` and ``fast_func/summary.txt``::

    flat: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS 24.1 ps
    flat: worst setup path from axi_arready to u_loader_core.u_axi_master.u_ar_gate.u_cell/ENA, slack 12.6 ps
    flat: core_clk at 40829 registers of both levels from 450.1 to 526.7 ps, skew 76.6 ps
    flat: top's own core_clk registers 8801, from 450.1 to 525.2 ps
    flat: worst hold path from u_quadrant1/g_bank[6].u_queue.g_entry[4].stored[15]$_DFF_P_/QN to u_quadrant1/g_bank[4].u_queue.g_entry[5].stored[34]$_DFF_P_/SI, slack 8.3 ps
    flat: core_clk at 40829 registers of both levels from 244.6 to 299.6 ps, skew 55.0 ps

In ``func`` the worst setup path runs from the ``axi_arready`` port to the
enable of the AR channel's clock gate. Both worst hold paths end at a scan
input, in the top's AXI master at SS and inside ``u_quadrant1`` at FF. In
``shift`` the worst setup path ends at ``scan_out[5]``, and the worst hold
paths are those of ``func``. The skew at flops stays under the 100 ps limit
at both corners.

``skew.rpt`` is the timer's own skew report, which also counts clock gates
and adds the uncertainty. Its ``core_clk`` figure at SS (277.5 ps setup
skew, to the clock pin of the AR clock gate) is therefore not the skew at
flops.

Worst pin of each copy
----------------------

A pin's margin is taken against its budget from the copy's mean clock
arrival, as ``partition_pins.txt`` lists it. The worst pins are the same in
both modes. All but one are inputs whose margin is set by their earliest
arrival against the -25 ps minimum delay. The exception is
``read_data_valid`` of ``u_quadrant1`` at SS, an output whose path outside
the partition takes 440.9 ps of its 450 ps budget.

.. list-table::
   :header-rows: 1

   * - Copy
     - Mean clock arrival at SS (ps)
     - Worst pin at SS (ps)
     - Mean clock arrival at FF (ps)
     - Worst pin at FF (ps)
   * - ``u_quadrant0`` (MY)
     - 512.5
     - ``read_req_valid``, +27.9
     - 287.1
     - ``read_req_valid``, +7.7
   * - ``u_quadrant1`` (R0)
     - 512.6
     - ``read_data_valid``, +9.1
     - 287.2
     - ``read_release_valid``, +12.8
   * - ``u_quadrant2`` (MY)
     - 508.1
     - ``read_req_quad[0]``, +10.5
     - 278.0
     - ``read_req_quad[0]``, +8.3
   * - ``u_quadrant3`` (R0)
     - 507.2
     - ``fill_valid``, +10.8
     - 277.5
     - ``read_req_buffer``, +15.1

Boundary ports
--------------

The time inside the outline is the period less the port's budget and its
setup slack, so it includes the setup uncertainty and the capturing
register's offset from the mean arrival. Setup is read at SS in ``func``
(the scan ports in ``shift``), and hold at FF. ``top_ports.txt`` lists every
port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside (ps)
     - Inside, allowed (ps)
     - Inside, worst at SS (ps)
     - Hold, worst at FF (ps)
   * - ``axi_`` inputs
     - 500
     - 443
     - 430.4 (``axi_arready``)
     - +17.7
   * - ``axi_`` outputs
     - 500
     - 443
     - 304.6 (``axi_araddr[26]``)
     - +24.9
   * - ``read0_`` to ``read3_`` inputs
     - 350
     - 593
     - 434.8 (``read0_release_buffer``)
     - +19.5
   * - ``read0_`` to ``read3_`` outputs
     - 350
     - 593
     - 307.0 (``read2_data[254]``)
     - +19.8
   * - ``wb_in``
     - 493
     - 450
     - 362.0 (``wb_in[209]``)
     - +27.3
   * - ``wb_out``
     - 493
     - 450
     - 300.7 (``wb_out[168]``)
     - +31.9
   * - ``ring_in_``
     - 2,000
     - 3,000
     - 761.8 (``ring_in_valid``)
     - +8.8
   * - ``ring_out_``
     - 2,000
     - 3,000
     - 362.0 (``ring_out_data[10]``)
     - +49.4
   * - ``scan_in``, ``shift``
     - 4,000
     - 6,000
     - 394.6 (``scan_in[7]``)
     - +12.6
   * - ``scan_out``, ``shift``
     - 4,000
     - 6,000
     - 604.4 (``scan_out[5]``)
     - +62.4

``scan_in`` is held to 40% of the period in ``func`` as well (377.2 ps on
``core_clk``, 2,000 ps on ``ring_clk``) and meets it at both corners. The
ports below have no timed path or no budget.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Status
     - Reason
   * - ``axi_rlast``
     - No timed path in either mode
     - Every read is a single beat, and the master does not read it.
   * - ``scan_out[0]`` to ``scan_out[8]``
     - No timed path in ``func``
     - The constraints make them a false path in ``func``, because the chain
       ends are observed in ``shift`` only, where they are judged.
   * - ``core_clk``, ``ring_clk``
     - No budget
     - They are the clocks.
   * - ``core_rst_n``, ``ring_rst_n``
     - No budget
     - Each enters only its own two-stage synchronizer. Its path is bounded
       to one period of its clock with no hold check, and the setup check
       above judges that bound.
   * - ``scan_en``, ``test_mode``
     - No budget
     - Case analysis holds them at their mode's value.

Parasitics
==========

Every loaded net has its parasitics (``0 loaded nets without full
parasitics`` in every run). ``annotation.rpt`` is the same in all four runs
and lists 46 drivers without parasitics, none of which drives a load:

* 32 SRAM outputs, ``rd_out[240]`` to ``rd_out[255]`` of both metadata
  halves
* four full-adder carry outputs
* eight port buffers (``input604`` to ``input611``)
* one hold buffer (``hold20078``)
* one clock leaf buffer (``clkbuf_leaf_5_core_clk``)

Why the layout keeps the hold buffer and the clock leaf buffer, which serve
nothing, was not traced.

Not judged
==========

* ``read_ready`` of every copy has no timed path, because the top leaves the
  partitions' ready unused. Its 450 ps budget is therefore not measured.
* ``core_rst_n`` of every copy has no register-launched path in ``shift``,
  where the test bypass of the reset synchronizer drives it from the port.
  That path is held by the port's maximum delay in the setup check.
* The partitions' scan ports are judged in ``shift`` only, because
  ``scan_en`` holds every chain in ``func``. ``core_clk``, ``scan_en`` and
  ``test_mode`` of each copy have no budget.
* The top's ports in the last table above are not judged against a
  budget, in the modes given there.
* The extraction is the router's, not sign-off's. Sign-off's own figures
  for quad_r6 and top_release4 and the flow's final figures of the two
  layouts (instances, wire length, router markers) are not in the flat
  timing outputs and are not given here.
* No bad input was given to the check in this run, so its failure cases
  were not exercised on these layouts.

To repeat the run, build both levels and run ``make flat-timing``. Each
folder ``build/flow/pecan_tlu/flat/CORNER_MODE/`` then holds
``summary.txt``, ``partition_pins.txt`` (every pin of every copy with its
orientation, budget, outside time, margin, setup and hold slack and status),
``partition_groups.txt`` (the worst pin of each budget row in each copy),
``top_ports.txt`` and the path and skew reports.
