============================
Flat timing of both levels
============================

Both levels were built again in a scratch build folder from the scripts of
commit 3eb8821, which place the pins from the pin order files and read the
partition's budgets from their table (``make synth-quadrant place-quadrant
final-quadrant``, then ``make synth-top place-top final-top``, four threads).
``make flat-timing`` then timed the top with the routed partition in each of
its four copies, at SS and FF in both modes. Each level carries the router's
extracted parasitics (``6_final.spef``), read once for the top and once per
copy. ASAP7 has one set of RC rules, which serves both corners.

The four copies share one abstract, one set of timing views and one
constraint set. ``u_quadrant0`` and ``u_quadrant2`` stand at MY, and
``u_quadrant1`` and ``u_quadrant3`` at R0.

Same layouts
============

The build before the change (commit de5ff0e) and the build of commit 3eb8821
were compared file by file. Synthesis wrote the same netlists. The DEF
``PINS`` sections of ``2_floorplan`` and ``3_place`` were equal at both levels
(581 pins on the partition, 2,330 on the top), and so were the whole DEF
files. The final DEF, netlist, parasitics and written constraints of both
levels, the partition's abstract and its three timing views were equal byte
for byte. The GDS files differed only in their time stamps, and a layout
comparison found them equal. The flow's final figures therefore repeat:

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - tlu_quadrant
     - pecan_tlu
   * - Setup WNS
     - +19.0 ps
     - +30.8 ps
   * - Hold WNS
     - +7.2 ps
     - +7.7 ps
   * - Instances
     - 54,742
     - 113,587
   * - Routed wire length
     - 185,960 um
     - 564,698 um
   * - Router markers
     - 0
     - 0

The partition's constraints written by the router in ``func``, ``shift``
and the layout mode, before and after the clock tree, were equal before and
after the budget table. Sign-off's timing check on the routed partition
(``signoff run signoff/tlu_quadrant.toml --only timing``) passed both times
with ``setup_slack_ns=0.044934 hold_slack_ns=0.007064``, and its effective
constraints and slack reports for every mode and corner were equal.

Both floorplan checks passed their new pin order check on the rebuilt
layouts. On copies of the pin order files with two neighbouring pins
swapped, ``make ci-floorplan-swapped`` and ``make
check-top-floorplan-swapped`` saw the check fail, for that reason alone::

    floorplan:   west edge: pin 17 from the north is scan_en, the pin order has test_mode
    top floorplan:   north edge: pin 308 from the west is axi_rready, the pin order has axi_rvalid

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
     - +17.6
     - +27.1
     - 91.2
     - 2,236
     - +25.0
     - 0
     - PASS
   * - SS, shift
     - +5,384.0
     - +27.1
     - 91.2
     - 2,296
     - +25.0
     - 0
     - PASS
   * - FF, func
     - +198.5
     - +3.9
     - 61.7
     - 2,236
     - +12.7
     - 0
     - PASS
   * - FF, shift
     - +5,672.5
     - +3.9
     - 61.7
     - 2,296
     - +12.7
     - 0
     - PASS

Lines of ``slow_func/summary.txt`` and ``fast_func/summary.txt``::

    flat: worst setup path from axi_rresp[0] to u_loader_core.u_axi_master.rresp_q[0]$_DFF_P_/D, slack 17.6 ps
    flat: core_clk at 40829 registers of both levels from 464.9 to 556.2 ps, skew 91.2 ps
    flat: top's own core_clk registers 8801, from 464.9 to 555.1 ps
    flat: worst hold path from u_loader_core.u_axi_master.ar_address_q[4]$_SDFF_PP0_/QN to axi_araddr[4], slack 3.9 ps
    flat: core_clk at 40829 registers of both levels from 254.1 to 315.8 ps, skew 61.7 ps

The skew at flops across both levels stays under the 100 ps limit, with the
top's own registers spanning 90.2 ps at SS and each copy's 28.6 ps.

Worst pin of each copy
----------------------

A pin's margin is taken against its budget from the copy's mean clock
arrival, as ``partition_pins.txt`` lists it. For inputs the earliest arrival
at FF sets the margin.

.. list-table::
   :header-rows: 1

   * - Copy
     - Worst pin at SS (ps)
     - Worst pin at FF (ps)
   * - ``u_quadrant0`` (MY)
     - ``read_req_valid``, +45.3
     - ``fill_color[25]``, +21.1
   * - ``u_quadrant1`` (R0)
     - ``read_release_buffer``, +42.6
     - ``read_release_buffer``, +20.0
   * - ``u_quadrant2`` (MY)
     - ``fill_color[145]``, +30.2
     - ``fill_color[145]``, +15.8
   * - ``u_quadrant3`` (R0)
     - ``read_req_quad[4]``, +25.0
     - ``fill_color[124]``, +12.7

Boundary ports
--------------

The time inside the outline is the period less the port's budget and its
setup slack, so it includes the setup uncertainty and the capturing
register's offset from the mean arrival. Setup is at SS in ``func`` (the scan
ports in ``shift``), hold at FF.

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
     - 425.4 (``axi_rresp[0]``)
     - +25.7
   * - ``axi_`` outputs
     - 500
     - 443
     - 363.3 (``axi_rready``)
     - +3.9
   * - ``read0_`` to ``read3_`` inputs
     - 350
     - 593
     - 532.7 (``read0_release_buffer``)
     - +36.9
   * - ``read0_`` to ``read3_`` outputs
     - 350
     - 593
     - 291.6 (``read0_data[209]``)
     - +4.7
   * - ``wb_in``
     - 493
     - 450
     - 424.5 (``wb_in[227]``)
     - +29.6
   * - ``wb_out``
     - 493
     - 450
     - 314.6 (``wb_out[257]``)
     - +8.0
   * - ``ring_in_``
     - 2,000
     - 3,000
     - 776.9 (``ring_in_valid``)
     - +8.8
   * - ``ring_out_``
     - 2,000
     - 3,000
     - 376.5 (``ring_out_data[8]``)
     - +49.8
   * - ``scan_in``, ``shift``
     - 4,000
     - 6,000
     - 420.5 (``scan_in[2]``)
     - +12.1
   * - ``scan_out``, ``shift``
     - 4,000
     - 6,000
     - 616.0 (``scan_out[3]``)
     - +56.3

Changes to the check
====================

The annotation check looked for a count that the timer's report never
prints, so it read zero on every layout. It now reads the report, which
lists 46 drivers without parasitics, and fails on any whose net has a load.
None has one: they are 32 SRAM outputs (``rd_out[240]`` to ``[255]`` of both
metadata halves), four full-adder carry outputs, eight port buffers
(``input604`` to ``input611``), one hold buffer (``hold21714``) and one clock
leaf buffer (``clkbuf_leaf_10_core_clk``), all driving nets without a load.
Why the layout keeps the hold buffer and the clock leaf buffer, which serve
nothing, was not traced. The worst
paths, the top's ports and the tables are new. The pass and fail rules are
the earlier ones.

Each new failure was seen once on a bad input, outside ``make``. With one
loaded net (``net1210``) taken out of a copy of the top's parasitics, the SS
``func`` run ended ``flat: slow func FAIL (unannotated nets)``. With
``fill_ready`` set back to its first budget of 600 ps in a copy of the
budget table, the same run found ``fill_ready`` of ``u_quadrant0`` and
``u_quadrant2`` outside it (-9.9 and -12.3 ps) and ended ``FAIL (budgets)``.
A table line with a column missing stops both the constraints and flat
timing with an error.

Not judged
==========

* ``read_ready`` of every copy has no timed path, because the top leaves the
  partitions' ready unused. Its 450 ps budget is therefore not measured.
* ``core_rst_n`` of every copy has no register-launched path in ``shift``,
  where the test bypass of the reset synchronizer drives it from the port.
  That path is held by the port's maximum delay in the setup check.
* ``axi_rlast`` has no timed path, because every read is a single beat and
  the master does not read it.
* ``scan_out`` of the top has no timed path in ``func``, where the
  constraints make it a false path, and the partitions' scan ports are
  judged in ``shift`` only.
* The extraction is the router's, not sign-off's, which differs by a few
  picoseconds.

To repeat the run, build both levels and run ``make flat-timing``. Each
folder ``build/flow/pecan_tlu/flat/CORNER_MODE/`` then holds
``summary.txt``, ``partition_pins.txt`` (every pin of every copy with its
orientation, budget, outside time, margin, setup and hold slack and status),
``partition_groups.txt`` (the worst pin of each budget row in each copy),
``top_ports.txt`` and the path and skew reports.
