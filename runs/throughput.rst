===================================
Tile rate in the sustained workload
===================================

The specification asks for one tile per 160 cycles with at most two
fragments per pixel, at an L2 latency of 32 to 48 cycles. The bench reports
the mean in ``FIGURE tile_cycles`` from ``+test=workload`` and checks the same
bound in ``+test=two_planes`` (every block with two planes) and in the
sustained phase of ``+test=four_fragments``.

First figures
=============

The first workload run gave 159.4 cycles per tile, and a stream in which every
block had two planes gave 161.6 to 162.7, above the bound. Counters on the
loader showed where the request channel stood idle, in 783 of 6,463 busy
cycles: 518 with all 64 reorder slots held, 203 with metadata waiting out its
spacing and no color request ready, and 62 with no tile to issue from. A slot
was held about 74 cycles on average, against the 75 that 64 slots allow at 128
color beats in 150 cycles.

Cause
=====

The bench's L2 model returned one beat a cycle, chosen at random among all
beats whose drawn latency had passed. With the R channel near saturation some
beats waited far beyond their drawn latency, one for 83 cycles. Because groups
of four blocks are sent in order, such a beat held its group and every later
slot, the 64 slots filled, and issue stopped for about 20 cycles. The model
then did not give the 32 to 48 cycles that the specification states for the
workload.

Two loader changes were made on the way. Registering the scheduler's lookups
and starting a group from the arrival flags of its own slots moved the
workload from 159.4 to 158.2 cycles per tile. Releasing a metadata half at its
last read was tried and reverted, because it starved the distributor's record
reads.

Fix
===

The L2 model now serves the due beats oldest first, with a random choice
among beats due in the same cycle, so that each beat keeps near its drawn
latency while the order across IDs still varies. The random choice among all
due beats is kept in ``+test=l2_stress``, which checks data and IDs but not
the rate.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (random choice)
     - After (oldest due first)
   * - ``+test=workload``
     - 158.2
     - 152.5
   * - ``+test=two_planes``, metadata bunched
     - 159.5 to 160.4
     - 153.3
   * - ``+test=two_planes``
     - 161.6
     - 152.9
   * - ``+test=four_fragments``, sustained phase
     - 153.5
     - 151.5

Figures from the bench built with the simulator at 943 ps, on the RTL of the
commit that carries this record.

Open
====

An L2 that returns beats well beyond 48 cycles while R is saturated, as the
random choice did, still holds the 64 slots and brings a stream of two-plane
tiles above 160 cycles. Starting a later group while an earlier one waits for
a late beat would remove this, but it changes the distributor's order and has
not been done.
