==============
Hand-off views
==============

``make views CORES=4 THREADS=4`` ran twice at commit 416b7bc. In a fresh
clone it built both levels from the RTL, wrote every view and ended
``views-check: PASS`` after 209 s. In a checkout of the same commit whose
``build/flow`` held a finished build of both levels, and whose only
uncommitted changes were to documents, it wrote the views only, in 35 s, and
passed the same way. The two runs wrote the same files byte for byte, except
the two GDS files, which differ only in the dates of their library and
structure records. The views are listed in *Pecan-TLU integration notes*,
Hand-off views.

The manifest of the clone's run, with the SHA-256 sums cut to 16 digits:

.. code-block:: text

   commit: 416b7bc8e7e0ee7ef2d8e8022374dcc39bc0e015
   tree: clean
   tlu_quadrant layout: built in this run
   pecan_tlu layout: built in this run
   tlu_quadrant SPEF: the corners' files are alike, one extraction with the platform's single rule set
   pecan_tlu SPEF: the corners' files are alike, one extraction with the platform's single rule set
   files (bytes, sha256):
     pecan_tlu/pecan_tlu.gds                 97602020  ac830d0659f820d3
     pecan_tlu/pecan_tlu.lef                   367660  70f70dc98d8487ef
     pecan_tlu/pecan_tlu.v                    4882596  6efa87742ca42e5a
     pecan_tlu/pecan_tlu_fast.lib             6111713  3dd0d737def75d7a
     pecan_tlu/pecan_tlu_fast.spef           72744708  082d9e2598621a02
     pecan_tlu/pecan_tlu_func.sdc             1204032  e7e34e3f7136b0e7
     pecan_tlu/pecan_tlu_shift.sdc            1203666  70a54a1b1ed79901
     pecan_tlu/pecan_tlu_slow.lib             6138024  f2c3459922ff8f1a
     pecan_tlu/pecan_tlu_slow.spef           72744708  082d9e2598621a02
     pecan_tlu/pecan_tlu_typical.lib          6041603  f8a3178879a13154
     pecan_tlu/pecan_tlu_typical.spef        72744708  082d9e2598621a02
     tlu_quadrant/tlu_quadrant.gds           33521802  8a226bb543881f20
     tlu_quadrant/tlu_quadrant.lef              90334  20640e1fbe51f710
     tlu_quadrant/tlu_quadrant.v              2992393  4350aaf36f0c9d8b
     tlu_quadrant/tlu_quadrant_fast.lib       1582613  97641f72ea6613df
     tlu_quadrant/tlu_quadrant_fast.spef     29066510  d051c32ea6af91c1
     tlu_quadrant/tlu_quadrant_func.sdc        286433  4d36c26766e3ee96
     tlu_quadrant/tlu_quadrant_shift.sdc       286451  a648f423b0747838
     tlu_quadrant/tlu_quadrant_slow.lib       1525714  21155de0ba77f77f
     tlu_quadrant/tlu_quadrant_slow.spef     29066510  d051c32ea6af91c1
     tlu_quadrant/tlu_quadrant_typical.lib     1537925  e5fb2986ae85867d
     tlu_quadrant/tlu_quadrant_typical.spef    29066510  d051c32ea6af91c1
   check: 4 of 4 views of tlu_quadrant pass
   check: 4 of 4 views of pecan_tlu pass

The top's abstract took 74 M9 shapes for each supply net from the routed
grid::

    abstract: VDD pin of 74 shapes on M9, 22294.1 um2
    abstract: VSS pin of 74 shapes on M9, 23049.6 um2
    abstract: obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9 open for the supply pins

Slack in the sessions
=====================

Each session reports the slack of what it loaded. The timing views are
written without input drivers, so their sessions see ideal slews at the
ports.

.. list-table::
   :header-rows: 1

   * - Session
     - Corners
     - Setup (ps)
     - Hold (ps)
   * - ``pecan_tlu_slow.lib``
     - SS
     - +30.8
     - +10.9
   * - ``pecan_tlu_typical.lib``
     - TT
     - +157.0
     - +2.8
   * - ``pecan_tlu_fast.lib``
     - FF
     - +215.3
     - -2.1
   * - ``pecan_tlu_func.sdc``
     - SS and FF
     - +30.8
     - +7.7
   * - ``pecan_tlu_shift.sdc``
     - SS and FF
     - +5,371.6
     - +7.7
   * - ``tlu_quadrant_func.sdc``
     - SS and FF
     - +21.0
     - +7.2
   * - ``tlu_quadrant_shift.sdc``
     - SS and FF
     - +5,158.5
     - +7.2

The -2.1 ps at FF is the hold check from ``scan_in[0]`` to the scan input of
``u_loader_core.u_tile_control.color_address_q[24]``, with the port's slew
at 0 because the session has no driver. With the committed constraints,
drivers included, the same layout at FF holds +7.7 ps, and the view carries
the check as a table over the input slew. The constraint files were read
back once in a separate session of the router with the netlist, the SS and
FF SPEF files and the partition's timing views, and gave the same slack in
both modes at both levels. That read-back is not part of ``make views``.

Port check
==========

On the views of the clone's run (paths shortened)::

    view_ports: tlu_quadrant in rtl/tlu_quadrant.sv: 26 ports, 579 bits (19 inputs, 7 outputs, 0 inouts)
    view_ports: reading build/views/tlu_quadrant/tlu_quadrant.lef
    view_ports:   579 signal pins, supply VDD 16 shapes on M6; VSS 16 shapes on M6; obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, RVTN, RVTP, SLVTN, SLVTP
    view_ports: PASS build/views/tlu_quadrant/tlu_quadrant.lef
    view_ports: reading build/views/tlu_quadrant/tlu_quadrant_slow.lib
    view_ports:   26 ports (10 buses), pg_pin VDD, VSS
    view_ports: PASS build/views/tlu_quadrant/tlu_quadrant_slow.lib
    ...
    view_ports: 4 of 4 views of tlu_quadrant pass
    view_ports: pecan_tlu in rtl/pecan_tlu.sv: 69 ports, 2330 bits (41 inputs, 28 outputs, 0 inouts)
    view_ports: reading build/views/pecan_tlu/pecan_tlu.lef
    view_ports:   2330 signal pins, supply VDD 74 shapes on M9; VSS 74 shapes on M9; obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, RVTN, RVTP, SLVTN, SLVTP
    view_ports: PASS build/views/pecan_tlu/pecan_tlu.lef
    view_ports: reading build/views/pecan_tlu/pecan_tlu_slow.lib
    view_ports:   69 ports (23 buses), pg_pin none
    view_ports: PASS build/views/pecan_tlu/pecan_tlu_slow.lib
    ...
    view_ports: 4 of 4 views of pecan_tlu pass
    views-check: PASS

``make views-check-bad`` edits three copies and passes only if the check
fails on each, with the expected line. It passed in 1 s:

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - Check's lines
   * - ``pecan_tlu.lef``
     - ``PIN wb_in[288]`` removed
     - ``wb_in [288:0]: 1 bits missing, wb_in[288]``, then ``FAIL ... 1
       mismatches, 0 lines not understood``
   * - ``tlu_quadrant_fast.lib``
     - ``read_older`` made an input
     - ``read_older: direction input, RTL output``, then ``FAIL ... 1
       mismatches, 0 lines not understood``
   * - ``pecan_tlu_slow.lib``
     - ``direction input;`` added under ``axi_arready``
     - ``line 28548: not understood: direction input;``, then ``FAIL ... 0
       mismatches, 1 lines not understood``

The check exited 1 each time.

Not checked
===========

* The GDS files against the abstracts and the netlists, and the abstracts'
  pin shapes against the layout. Sign-off's DRC and LVS ran on the same
  layouts, not on these files.
* The timing views' arcs against flat timing. Only their ports are checked.
* The constraint files against the committed constraints beyond their clocks'
  periods and case analysis, which the sessions print and check.
* The SPEF of a corner other than by its name, because there is only one
  extraction.

The read-back found 50 drivers in the top's SPEF without parasitics: four
tie cells, eight input buffers, a clock leaf buffer, a hold buffer, 32 SRAM
read outputs and the partitions' ``read_ready`` outputs. None of them drives
a load or a port, so no wire is missing. Flat timing's own
``annotation.rpt`` of the same layouts lists 46 drivers without parasitics,
yet its summary says ``0 nets without parasitics``, because
``flat_timing.tcl`` looks for a line that the report does not print. That
count is open.
