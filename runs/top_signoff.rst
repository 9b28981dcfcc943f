=====================
Top level: sign-off
=====================

``signoff run signoff/pecan_tlu.toml`` ran whole three times on routed tops,
each time on the partition of the same commit. The first two runs found the
classes of misses below; the third, top_release1, is the record (``--record``
wrote the top's rows of ``runs/signoff.csv``).

Misses found and what followed
==============================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Found (run)
     - Fix
   * - equiv, gatesim
     - Three registers whose next state differed from the synthesized
       netlist; every gate-level run saw a stray beat in STATUS (an
       ``--only`` run before top_full1)
     - No pin swaps and no rebuilt cones in the top's repairs; the tie net
       that shared the name of ``scan_out[8]`` renamed (commit 4ee23b5)
   * - structure
     - ``axi_rlast`` unread (top_full1)
     - Listed under ``[[allow]]``: reads are single beats
   * - crossings
     - 1,128 crossings without an entry, most from the raw reset pins
       through the synthesized test bypass (top_full1)
     - The bypass built from kit cells, and the crossings of the
       configuration and status handshakes listed (commit 16de2a2)
   * - electrical
     - Four pins of a 90 um net in the west side strip at up to 415 ps
       against the 320 ps slew limit (top_full1)
     - Electrical repair with 20% in hand (commit 151ea6e)
   * - drc
     - 525 M6 width, 100 M7 width and 36,435 V6 spacing markers in the
       supply via stacks (top_full1)
     - Stacks of at most six rows or two columns, cuts 0.08 um apart
       (commit 44c0f9d)
   * - ir
     - VDD 2.63% and VSS 10.1% (top_full1), with the ``VSS`` pads in rows of
       their own; VDD 2.61% and VSS 5.16% with the pads sharing rows and
       wider spine straps (top_full2)
     - SRAM straps 0.312 um wide (commit 44c0f9d)

top_release1
============

``signoff run signoff/pecan_tlu.toml --record`` on the layout of commit
44c0f9d (make ``place-top final-top`` on the partition of commit f0fc1a5,
whose own run is quad_r5) ended with ``SIGNOFF FAIL pecan_tlu (not signed
off): 27 passed; failed: drc; open: ir``. Lines of the report::

    PASS  slack        36 of 36 items passed, 147 s
            note: timed by the project's Liberty views as given, not flat: tlu_quadrant
    PASS  lvs          7 of 7 items passed, 643 s
    OPEN  ir           0 of 2 items passed, 672 s
            fail drop/VDD: 2.5857 % (at most 2.5), 18.1 mV at u_quadrant2 (82.101, 51.117)
            fail drop/VSS: 10.189 % (at most 2.5), 71.3 mV at u_quadrant2 (82.104, 50.733)
    FAIL  drc          3 of 5 items passed, 1501 s
            fail rule/M7.W.3: 803 of 'M7 horizontal width may not be an even integer multiple of its minimum width' ...
            fail rule/V6.S.1-2-3: 330 of 'Min. spacing between V6 : 45nm' at (70.48, 91.66) ...
    PASS  levels       1 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - top_release1
     - Limit
   * - Setup, SS / TT / FF (func)
     - +28.1 / +152.0 / +211.3 ps
     - 0
   * - Hold, SS / TT / FF (func)
     - +28.0 / +15.2 / +7.6 ps
     - 0
   * - Clock skew at the top's own registers, SS
     - 77 ps
     - 100 ps across both levels
   * - Clock latency, SS
     - 484 ps
     -
   * - Power at TT on ``+test=workload``
     - 335.7 mW, of which 308.5 mW in the partitions and SRAMs
     -
   * - Coverage, lines / branches
     - 99.7% / 99.4%
     - 90%
   * - Mutants, all / control
     - 90% / 100%
     - 26 of 30, 14 of 20
   * - Placed cells, taps and fill aside
     - 36,723
     -
   * - Router markers
     - 0
     - 0

Slack here comes from the partition's Liberty views. Flat timing of the
same layout (``make flat-timing``) reads setup +12.3 ps at SS and hold +1.0
ps at FF, every partition pin inside its budget, and skew at the
core-clock registers of both levels of 104.0 ps at SS (65.3 ps at FF), over
the 100 ps limit by 4 ps.

The IR check was read here as loading each partition's 56.8 mW at one node
at its middle, from the one terminal per partition in
``ir/VSS.voltage.csv``. Its current file, traced later, shows 16 load points
where the partition's supply pins cross its centre line (*Top level:
final-stage edits and IR*). The drop with the partition's current spread
over its pins was not computed in this run. The two DRC rules come from the
supply via stacks of that commit, which the final stage now builds anew.

Mutant survivors: ``block_valid`` stuck at 1 in the scheduler (masked by
in-order issue) and the older flag's compare in ``u_quadrant1``'s buffer
state (the top cannot reach it; the partition's bench catches it).

make signoff
============

``make signoff`` on a clean clone of commit 6d544ae, with the pending rows
for the DRC and the IR drop in place, rebuilt both levels and repeated the
figures above to the picosecond (the record check passed 16 of 16 items)::

    SIGNOFF PASS tlu_quadrant: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN pecan_tlu (not signed off): 27 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: FAIL: flat-timing

The lock check had nothing to compare in that clone. Flat timing failed on
the skew of 104.0 ps alone.
