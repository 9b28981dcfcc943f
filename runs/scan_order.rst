====================================
Scan chains ordered by clock arrival
====================================

Both levels stitch their scan chains by location after the first global
placement, and the floorplan and scan check of CI reads them on the placed
partition. A chain stitched by location runs back and forth across clock
leaves, so many hops launch from a flop on an early leaf and capture on a
later one. At FF such a hop has almost no data delay to spend against the
skew between the two leaves, and hold repair pads it. Stitched by location,
one placement of the partition took 2,560 hold cells on flop-to-flop scan
hops and one of the top took 1,054 (tables below).

Fix
===

``flow/common/scan_order.tcl`` runs in each level's clock-tree hook, after
the tree is built and before repair. It traces each chain and reads, for
every flop, its leaf (the net on its CLK pin) and the late rise arrival of the
clock there at FF. The leaves are then walked from the latest arrival to the
earliest. Among the leaves whose arrival is within 3 ps of the latest one
left, the nearest is taken first, and inside a leaf the flops are walked by
location. A hop therefore launches from a flop on the same or a later leaf
than the one that captures it, and the hold check gains the skew instead of
losing it.

Every chain keeps its own flops, its ``scan_in`` net and its end (a port
buffer or a partition pin). Buffers and inverters that are left driving
nothing on the old hops are removed: 1 in the partition and 42 to 48 at the
top. The step stops on a chain that holds flops of more than one clock. Where
a chain that leaves by a port would end on the first stage of a synchronizer,
the last flop that may end it is moved to the end.

The finished partition is also given its floorplan and scan check now
(``make check-quadrant-floorplan-final``), and ``make signoff`` runs it. On
the finished database the check reports utilization and does not judge it,
because the later repairs' cells are placed there too. Fill is left out of
that figure.

Results on one placement
========================

Each level was laid out twice from the same placement, with the step off and
on. The partition was also tried with a 1 ps and a 6 ps window. Hold cells
are cells named ``hold<N>`` by the repair. A hop to a later leaf is one
whose capturing flop is clocked later than its launching flop.

.. list-table:: Partition, one placement
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Off
     - On, 3 ps (kept)
     - On, 1 ps
     - On, 6 ps
   * - Hold cells on flop-to-flop scan hops
     - 2,560
     - 375
     - 291
     - 430
   * - Hold cells on port hops
     - 44
     - 44
     - 41
     - 48
   * - Hold cells in all
     - 4,416
     - 2,421
     - 2,039
     - 2,351
   * - Hops to a later leaf
     - 3,228
     - 435
     - 399
     - 448
   * - Worst / total arrival rise at FF (ps)
     - 17.5 / 7,464
     - 5.0 / 1,327
     - 5.2 / 1,103
     - 6.1 / 1,559
   * - Scan hop length (um)
     - 17,428
     - 22,959
     - 25,158
     - 21,883
   * - Routed wire in all (um)
     - 185,912
     - 190,293
     - 189,395
     - 186,254
   * - Sign-off setup, SS func (ps)
     - +41.6
     - +38.8
     - +31.8
     - +36.2
   * - Sign-off hold, FF (ps)
     - +7.7
     - +5.4
     - +9.5
     - +10.0

The arrival rise is the rise in late clock arrival at FF from the launching
to the capturing flop, worst and summed over the hops to a later leaf.
``make scan-quadrant`` passed 8 of 8 chains with the step off and on.

The 3 ps window was kept. Against it, the 1 ps window had 382 fewer hold
cells, 7.0 ps less setup and 2,199 um more scan wire, and the 6 ps window
had 55 more hold cells on scan hops. Hold cell counts move by about 300
between runs of the same flow. At 3 ps the worst hold is the port hop
from ``scan_in[7]`` to its first flop, because a chain now starts on its
latest leaf.

.. list-table:: Top, one placement, release 1.1's partition in both columns
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Off
     - On
   * - Hold cells on flop-to-flop scan hops
     - 1,054
     - 43
   * - Hold cells on port and partition hops
     - 10
     - 3
   * - Hold cells after the clock tree / global route / layout
     - 2,924 / 4,508 / 4,516
     - 2,255 / 3,666 / 3,666
   * - Hops to a later leaf
     - 2,214
     - 198
   * - Worst / total arrival rise at FF (ps)
     - 35.6 / 6,485
     - 3.7 / 764
   * - Scan hop length (um)
     - 24,674
     - 24,914
   * - Routed wire in all (um)
     - 568,650
     - 562,817
   * - Sign-off setup SS / hold FF (ps)
     - +15.4 / +3.5
     - +26.3 / +5.5
   * - Flat setup SS / hold FF / skew SS (ps)
     - 15.9 / 5.1 / 62.3, PASS
     - 21.8 / 5.3 / 62.9, PASS

``make scan-top`` passed 9 of 9 chains in both.

On release 1.1's top flow
=========================

Trial s1 added the step alone to release 1.1's top flow, on release 1.1's
partition. Trial start had run the same flow without the step on the same
sources. The top's hold cells fell from 5,787 in start to 3,911 in s1, of
which 110 stand on scan hops. Flat timing of s1 passes in all four corner
and mode pairs. Lines of its flat timing and of its last global route::

    flat: setup WNS 26.1 ps, TNS 0.0 ps, hold WNS 27.1 ps
    flat: core_clk at 40845 registers of both levels from 473.6 to 559.8 ps, skew 86.2 ps
    flat: 2236 partition pins timed, 0 outside their budget, worst margin 11.8 ps
    flat: slow func PASS
    flat: setup WNS 229.0 ps, TNS 0.0 ps, hold WNS 7.5 ps
    flat: 2236 partition pins timed, 0 outside their budget, worst margin 10.0 ps
    flat: fast func PASS
    [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 29 tracks; all have free tracks.

Overflow before detailed routing was 27 edges in s1. The detailed router
ended with no marker.

What failed on the way
======================

The first version measured each hop from centre to centre and walked each
leaf once. Its top failed sign-off setup by 9.3 ps on ``axi_arready`` into
the enable of the AR clock gate, where the repair at global route had put a
hold cell (``hold23026``) on that path. Flat timing read -15.0 ps there and a
skew of 91.8 ps. On one placement that top had 4,654 hold cells, because the
repair after routing padded about 900 functional paths (the AXI read data,
``group_q``).

The repair after routing varies from run to run without regard to the step.
Across five top runs it added 8, 907, 0, 908 and 1,374 cells. Compare hold
cells at the top after the clock tree and at global route, where they move
less.

The first check of the finished partition judged utilization and failed
(95.6% with fill counted, 57.5% and 56.3% without), because its band is
meant for the placed database. It now reports the figure only.

Not checked
===========

* Equivalence of the reordered netlists was not run in these trials. The
  equiv and rtl checks of sign-off run on the release's layouts.
* The lockup latch path and the rule on a synchronizer's first stage were
  tried only in a separate session on release 1.1's databases, not in a
  layout run.
* The counts per hop kind were read on one placement of each level. Run to
  run noise of about 300 hold cells in the partition is larger than the
  difference between the 1 ps and 3 ps windows.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Trial
     - Change
     - Outcome
   * - One placement, partition
     - step off, on at 3 ps, 1 ps and 6 ps
     - 3 ps kept
   * - One placement, top
     - step off and on, release 1.1's partition
     - 43 hold cells on scan hops against 1,054
   * - start
     - release 1.1's top flow on the read-limit sources
     - 5,787 hold cells at the top
   * - s1
     - start with the step
     - 3,911 hold cells, flat timing PASS, 27 overflow edges

Release layout
==============

The top's sign-off on the first release layout failed its crossing check:
a chain segment ended on ``u_config_crossing.u_start_request_sync.stage1``,
whose output then fed ``u_quadrant0``'s ``scan_in[5]`` beside its second
stage. The step now keeps a synchronizer's first stage off the end of every
chain segment, not only off ports, and run r12_top passes crossings. In the
release layouts (commit 1f84154) ``make scan-quadrant`` passes 8 of 8 chains
and ``make scan-top`` 9 of 9, and ``make check-quadrant-floorplan-final``
holds the reordered chains of the finished partition.
