==========================================
Top level: clock tree and global route
==========================================

The top was synthesized again from the RTL of commit 810bf84, placed on the
partition's routed abstract and slow view, and taken through its clock tree
and global route. Detailed routing was not started, because global route
still overflowed and setup was not met. Targets: ``make place-top cts-top
grt-top congestion-top`` (``flow/pecan_tlu/targets.mk``). Slack is from the
flow's own timing, one corner a session with the SDC read again against the
built tree, not from sign-off.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold SS / FF (ps)
     - Cells, taps and fill aside
   * - Synthesis (ideal clocks)
     - -54.4 / -2,208
     - -
     - 28,563 (9,017 registers)
   * - Placement
     - +81.7 / 0
     - +10.2 (ideal clocks)
     - 34,785 (SLVT 1.0%)
   * - Clock tree
     - -98.0 / -9,480
     - +26.5 / +7.1
     - 38,495 (2,633 hold buffers)
   * - Global route
     - -146.5 / -51,746
     - +25.8 / +7.2
     - 39,793 (1,211 more hold buffers)

Clock tree
==========

The top's registers arrive at 492 to 511 ps after the tree (540 to 582 ps on
global-route wires). The tree builder balanced the partitions by their view's
largest insertion delay, derate included, and clocked them about 55 ps
early, so two buffers now stand in front of each partition clock pin. With
the partition's own 269 ps its registers then land within 0 to +7 ps of the
top's mean at the tree, and 19 to 36 ps early on global-route wires. These
are estimates from the pin arrival and the partition's latency: flat timing
across both levels has not been run, so skew across both levels is not
measured. The SRAMs were taken off the clock before the tree and hung on the
register tree afterwards.

Setup misses and their causes
=============================

All 426 failing endpoints after the tree, and 892 at global route, were reset
paths from ``core_rst_n`` and ``ring_rst_n``. Their input delay counted from
the tree's mean arrival, and ``-ignore_clock_latency`` on their maximum delay
did not take that 500 to 560 ps off again, so the one-period bound shrank to
about 400 ps. The pins are asynchronous, so their input delay now counts
from the clock source; on a copy of the constraints that did so, the reset
paths had +411 ps and global-route setup became -123.3 ps (TNS -355 ps). The
committed constraints carry that change.

Run again with it (``make place-top cts-top grt-top`` at commit ae5727c, six
threads, about ten minutes from synthesis), the flow's own timing after its
repair at global route, on estimated wires at both corners, reads setup WNS
+5.2 ps with TNS 0 and hold +7.2 ps, with 45,942 standard cells taps
included. Its repair found two setup endpoints left, a write-back bit into
the east station and the enable of the AR register's clock gate. Overflow
after repair stays at 479 tracks on 429 gcell edges, all with free tracks, so
detailed routing was still not started. These are the flow's figures, not
sign-off's.

What is left: eleven bits of the write-back bus into the east station
(-123.3 ps worst) and the enable of the AR register's clock gate (-60.3 ps).

Overflow
========

.. image:: pictures/pecan_tlu_congestion.png
   :width: 600
   :alt: Global-route overflow of the top

Overflow after the repairs on global routes, in tracks over the router's
derated capacity (blue boxes: the band across the spine and the two channel
segments):

.. list-table::
   :header-rows: 1

   * - Run
     - Whole die
     - Band across the spine
     - West channel
     - East channel
   * - First
     - 5,789
     - 237
     - 4,887
     - 472
   * - Final
     - 525
     - 22 (worst gcell 109%)
     - 297 (worst 144%)
     - 92

Changes that brought it down, each kept only when it helped: the router's
noise cures, which no sign-off limit asks for, turned off (they had added
14,025 buffers after global route); the HB delay cells allowed for hold
repair instead of chains of plain buffers (about 6,400 on ``wb_in`` and
``axi_rdata``); the write-back station fences made inclusive, so their clock
buffers and hold cells stay inside; soft blockages over the channel during
global placement only; and a hold margin of -0.5 ps instead of 5 ps, which
had padded paths that already met hold with about 4,000 cells. A 60 um west
fence, fences reaching into the side strips, and reading the SDC again
before global route made it worse or changed nothing, and were reverted.

Sign-off layout checks on this database
=======================================

``signoff run signoff/pecan_tlu.toml --only
slack,clocks,electrical,placement,macros,grid,routing`` on the DEF from
global route ended with SIGNOFF FAIL: slack, clocks and electrical could not
run ("extraction found no routed net"), routing found opens on every signal
net, and grid found ``fed/VDD`` and ``fed/VSS`` without a feed, since the
bump footprints are not yet given as supply sources. Placement (43,647
cells, utilization 80.2%, taps within 12.4 um) and macros (15 of 15) passed.

Open
====

The overflow left is at the west write-back station, whose ``wb_in`` inputs
carry most of the hold cells, and at the inner end of the east station. Hold
padding on input ports is about 3,800 cells, from the 0 ps minimum input
delays against a 500 to 560 ps tree at FF. The partition's 269 ps latency is
typed into the tree script and must follow the partition. Detailed routing,
fill, the final database, flat timing and the top's sign-off have not been
run.
