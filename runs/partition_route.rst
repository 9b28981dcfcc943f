=======================================
Quadrant partition: first pass to GDS
=======================================

The partition was taken from placement through the clock tree, global and
detailed route, fill and GDS, with the RTL of commit cf4dd1b at
WRITE_QUEUE_DEPTH 6 (14,739 synthesized cells), and its LEF and three timing
views were written for the top. Targets: ``make final-quadrant`` and the
stage targets in ``flow/tlu_quadrant/targets.mk``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS
     - Hold (ps)
     - Notes
   * - Placement
     - +113.9
     - 0
     - -6.7 (ideal clocks)
     -
   * - Clock tree, before repair
     - +68.5
     - 0
     - -69.1
     - latency 259 to 275 ps, skew 16 ps
   * - Clock tree, after repair
     - +136.6
     - 0
     - +7.2
     - 1,444 hold buffers, utilization 55.6%
   * - Global route
     - +146.5
     - 0
     - +8.6
     - 654 more hold buffers; 22 gcell edges over by one track
   * - Detailed route
     - +149.6
     - 0
     - +7.2
     - 0 router markers, 182 mm of wire

The routed partition has 19,066 cells with taps and fill aside: 8,007
flops, 2,098 hold buffers, 453 clock buffers and 18 SLVT cells (0.1%).

Causes and fixes
================

The bank clock pins were taken off the clock before the tree was built and
each bank was given a buffer beside its pin, fed from the register tree
three levels above the nearest leaf, because the tree builder otherwise puts
SRAMs on a macro tree of their own that arrives far from the registers. The
clock wires are estimated on M5.

The first layout run through sign-off's layout checks failed routing with
four M4 spacing markers, where an upper bank's lowest pin stood 48 nm above
the bank below, and electrical on six scan outputs without a buffer. The
bank rows now sit one 2.16 um pin grid apart and back-to-back columns keep
0.236 um, and each scan output gets its own buffer.

The first whole run read a static drop of 0.653% against the partition's
0.5%: the M5 straps stopped at the bank keep-outs and left rails 5 um from
the next strap. With the strap pitch halved to 2.7 um it reads 0.43%.

The same run failed gatesim from the all-ones start, on an assertion in the
distributor's fill queue that judged state before the first reset, and on a
bench counter that counted the first power-up edge twice. Both are fixed in
commit c61cb83, and the power-up reset now lasts six ring cycles.

Open
====

Hold inside the partition has 6.3 ps at FF on a scan path. Flat timing at the
top was seen elsewhere to cost 4 to 6 ps, so little is left. Hold buffers are
11% of the cells, mostly on scan paths; ordering the chains for hold has not
been tried.
