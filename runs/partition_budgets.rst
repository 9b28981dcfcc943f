==================================================
Quadrant partition: read pins, budgets and hold
==================================================

The partition was laid out again three times for the top's sake, each from
its synthesized netlist to GDS and timing views (``make synth-quadrant
place-quadrant final-quadrant``, eight threads), and signed off after each.
Its RTL did not change. The kept layout is that of commit f0fc1a5, signed off
in the run quad_r5 (``signoff run signoff/tlu_quadrant.toml --record``), which
wrote ``runs/signoff.csv``.

Changes and causes
==================

* **Read pins six M5 tracks apart** (commit 45a229e). The top carries each
  upper partition's 273 read wires across the lower partition on M7. The top's
  supply vias from the partitions' M6 pins to the M9 straps leave two or three
  M7 tracks in some 0.57 um columns, and pins four tracks apart put three
  wires in a column. Global route of the top showed 25 to 79 tracks of
  vertical overflow over the lower partitions; at six tracks it showed none.
* **Hold margin 10 ps** in the layout's repair instead of 5 ps, because flat
  timing can take a few picoseconds from a partition's own hold.
* **Minimum input delay -25 ps** (commit 45a229e). Flat timing of the first
  routed top found fill data reaching an east partition 8 ps before that
  partition's mean clock arrival at FF, against a minimum input delay of 0.
* **fill_ready budget 700 ps, then 750 ps** (commits 45a229e and f0fc1a5).
  Flat timing found the top's share of the path at 650 ps on the first
  routed top, and 642 to 711 ps on later ones.
* **Scan ports 4.5 ns in shift** (commit 45a229e), since the top allows
  4.0 ns outside its own scan pins.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Cells, taps and fill aside
     - Cell area (um2)
     - Verdict
   * - quad_release1 (before)
     - +154.1
     - +6.3
     - 19,066
     - 4,088
     - SIGNOFF PASS
   * - quad_r4 (pins, margin, minimum delay, fill_ready 700)
     - +93.5
     - +5.0
     - 20,755
     - 4,215
     - SIGNOFF PASS
   * - quad_r5 (fill_ready 750), kept
     - +44.9
     - +7.1
     - 21,565
     - 4,284
     - SIGNOFF PASS

Lines of quad_r5::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  routing      6 of 6 items passed, 307 s
    SIGNOFF PASS tlu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=4283.5 ... power_mw=56.83 period_ns=0.943 setup_slack_ns=0.044934 hold_slack_ns=0.007064 ...

The worst setup path at SS runs from the ``fill_valid`` pin into the fill
input register, as before. Hold repair added 4,452 buffers in quad_r5
(3,370 after the clock tree, 1,082 at global route), against 3,802 in quad_r4
and 2,098 in quad_release1. The fall in setup slack from +154 ps to +45 ps
comes with the minimum input delay and the wider fill_ready budget; which
buffers lengthen the worst path was not traced.
The partition now has 21,565 cells, 3% above the estimate of about 21,000,
and 58% of its core is used after routing.

Not checked
===========

The partition's own figures do not show how it fares in the top; flat timing
does (*Top level: detailed route, flat timing and skew*). The quad_r4 run
was made while the top was being rebuilt; its figures stand only for that
layout.
