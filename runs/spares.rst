================================
Spare cells in the base layouts
================================

Release 1.3 lays out both levels from release 1.2's RTL and flow with islands
of spare cells, so that a later fix costs metal only. The mix, the grid and
the places left out are derived in *Pecan-TLU specification*, Spare cells.
This record gives the layouts that were made, what they cost against release
1.2 and how global route fared where the islands stand.

Run r13 is the layout of both levels in the working build, ``build/flow``,
made by ``make place-quadrant final-quadrant`` and ``make place-top
final-top`` at four threads with the settings as they stand in this tree. The
synthesized netlists equal release 1.2's byte for byte. Release 1.2's figures
come from its layouts (commit 1f84154), measured with the same targets, and
from *Release sign-off* and *Global-route overflow of release 1.2*.

Pictures
========

.. image:: pictures/pecan_tlu_r13_spares.png
   :width: 600
   :alt: Routed top with every island of spares circled

*The routed top of r13 with its 39 islands circled: three over the north end
of the spine, six in the west strip by the ring, the spine, three in the
channel west of the spine and six in the south strip.*

.. image:: pictures/tlu_quadrant_r13_spares.png
   :width: 600
   :alt: Routed partition with every island of spares circled

*The routed partition of r13 with its 21 islands circled, the banks at the
north-east.*

.. image:: pictures/pecan_tlu_r13_congestion.png
   :width: 600
   :alt: Top's global-route overflow with the islands marked

*Gcells over capacity in the top's last global route of r13, from yellow to
red, with the islands in blue.*

``make picture-spares`` draws the first two and ``make congestion-top
CONGESTION_SPARES=build/flow/spares/pecan_tlu.tsv`` the third. They are
committed shrunk to 800 pixels and 64 colours (``magick ... -colors 64``).

Coverage
========

``make check-spares-quadrant`` and ``make check-spares-top`` on r13::

    spare coverage: islands: 21 (0 with the mix twice); spares: 294 and 21 tie cells, 1.70% of the level's 18,562 cells (taps, fill and decap aside); 40.1 um2, 0.99% of their 4,057 um2
    spare coverage: and    AND2x2_ASAP7_75t_R                               21      21.2  _21025_ at (2.35, 22.28)  PASS
    spare coverage: domain core_clk: 13,751 logic cells, worst 20.7 um to a spare flop, _21025_ at (2.35, 22.28)  PASS
    spare coverage: PASS, every logic cell within 25.0 um of a spare of each kind

    spare coverage: islands: 39 (6 with the mix twice); spares: 630 and 39 tie cells, 1.78% of the level's 37,493 cells (taps, fill and decap aside); 77.2 um2, 1.34% of their 5,764 um2
    spare coverage: and    AND2x2_ASAP7_75t_R                               45      21.7  _41316_ at (83.54, 96.53)  PASS
    spare coverage: domain core_clk: 22,132 logic cells, worst 21.3 um to a spare flop, _41316_ at (83.54, 96.53)  PASS
    spare coverage: domain ring_clk: 857 logic cells, worst 17.0 um to a spare flop, _41561_ at (3.11, 55.75)  PASS
    spare coverage: PASS, every logic cell within 25.0 um of a spare of each kind

.. list-table:: Worst distance of a logic cell to a spare (um)
   :header-rows: 1

   * - Kind
     - Partition
     - Top
   * - ``flop``
     - 20.7
     - 21.3
   * - ``nand``, ``nor``
     - 20.5, 20.5
     - 21.2, 20.9
   * - ``and``, ``inv``
     - 21.2, 21.2
     - 21.7, 21.1
   * - ``buf``
     - 19.9
     - 20.6
   * - ``ao`` (partition), ``aoi`` (top), ``oai``
     - 20.8, 20.1
     - 21.1, 21.2
   * - ``xor``
     - 21.0
     - 20.7

The six islands with the mix twice stand in the west strip. Five of them lie
in the ring corner (x under 7 um, y 50 to 195 um): ``spare_04``, ``_08``,
``_13``, ``_23`` and ``_24``, with 20 flops and 120 gates against the 4 flops
and 50 gates that twice the ring-side change needs. The spare flops nearest
the ``ring_clk`` logic lie at most 21.2 um from a ``ring_clk`` leaf driver,
and those nearest the ``core_clk`` logic at most 38.0 um from a ``core_clk``
one.

``make check-spares-bad`` takes ``spare_12`` out of a copy of the top's
layout, and the check fails on every kind::

    spare coverage: flop   SDFHx1_ASAP7_75t_R                               88      34.3  _29105_ at (242.27, 143.50)  FAIL, beyond the radius
    spare coverage: FAIL, flop, nand, nor, and, inv, buf, aoi, oai, xor, domain core_clk beyond 25.0 um
    check-spares-bad: the layout without spare_12 caught by the coverage check PASS

The island first chosen for this check, ``spare_06``, stands in the spine,
where islands hold both corners and centres of the lattice: without it the
worst distance was 21.7 um and the check passed, so the bad copy was not
caught. The target now names ``spare_12``, whose removal leaves cells up to
34.6 um from the nearest spare of one kind.

Cost against release 1.2
========================

Cells are ``make measure-cells-quadrant`` and ``-top``, taps, fill and decap
aside. Power is sign-off's power group at TT on ``+test=workload``, in runs
of only the power, ir and lvs groups of r13 (``signoff run ... --only``), and
the spares' own power is the sum of their rows in its ``instances.tsv``. Flat
timing is ``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - r13
   * - Partition cells (spares and ties)
     - 18,136
     - 18,562 (315)
   * - Partition hold cells
     - 986
     - 1,190
   * - Top cells (spares and ties)
     - 36,361
     - 37,493 (669)
   * - Top hold cells
     - 4,940
     - 5,576
   * - Partition power: registers, logic, clock tree (mW); total
     - 3.57, 2.02, 1.34; 54.94
     - 3.57, 2.03, 1.36; 54.97
   * - Top power: registers, logic, clock tree (mW); total
     - 12.47, 9.14, 4.96; 327.5
     - 12.51, 9.24, 5.32; 328.15
   * - Spares' own power, all leakage
     - -
     - 39.7 nW a partition, 71.0 nW at the top, 230 nW in all
   * - Static IR drop, partition (VSS)
     - 0.349%
     - 0.349%
   * - Static IR drop, top (VSS, VDD)
     - 1.99%, 1.86%
     - 2.00%, 1.85%
   * - Flat setup at SS / hold at FF
     - +38.1 ps / +11.1 ps
     - +31.8 ps / +10.6 ps
   * - Flat skew at flops, SS / FF
     - 63.0 ps / 37.0 ps
     - 87.3 ps / 52.5 ps
   * - Worst partition pin margin, flat
     - 18.5 ps
     - 6.5 ps (FF, ``u_quadrant0`` ``fill_color[104]``)

The spares add 1.7% of the cells and about 1% of the cell area at each
level, and their leakage is a few millionths of the power. The rest of the
rise in cells is hold repair: the islands move the placement, and the top's
layout moves by hundreds of hold cells with any change before routing, as
release 1.2's trials found. No cell count has a target in this release.

Overflow by place
=================

Overflow is the router's last count before detailed routing, and by place
the gcells over capacity in the last congestion report
(``make congestion-top``, which now also sums the north strips, the west and
south strips, the spine and the channel's west end). Islands stand in the
north strips (``spare_01`` to ``_03``, above the spine), the west strip, the
spine, the south strip and the channel between x = 60 um and the spine; none
stands at the channel's ends.

.. list-table:: Top, gcells / tracks over capacity
   :header-rows: 1
   :widths: 40 20 20 20

   * - Place
     - Release 1.2
     - r13
     - Islands in r13
   * - North strips (y above 192.24 um)
     - 0 / 0
     - 0 / 0
     - 3
   * - West strip (ring corner and below)
     - 0 / 0
     - 0 / 0
     - 6
   * - Spine, the north strip above it included
     - 20 / 21
     - 6 / 6
     - 21 and the north strip's 3
   * - South strip
     - 0 / 0
     - 0 / 0
     - 6
   * - Channel from x = 60 um to the spine
     - 79 / 105
     - 95 / 118
     - 3
   * - Channel's west end, x under 60 um
     - 218 / 388
     - 265 / 513
     - 0
   * - Whole top, edges / tracks
     - 513 / 541
     - 590 / 637
     -

The partition's route ends with the same two gcells over capacity as release
1.2's, just south of the banks in the west bank channel (x = 80.9 to 83.8 um,
y = 38.2 um), 2 tracks over against 3. The nearest island, ``spare_12``,
stands about 8 um from them.

In the channel from x = 60 um to the spine, overflow within 10 um of the
three islands there rose against release 1.2 in every layout with islands at
those places: around the island at x = 62 um from none to 16 to 32 gcells in
four layouts, and around the one at x = 104 um from none to 3 to 8 in three. The channel's
own logic needs them: scheduler and tile control registers and their
OAI22s, which legalization puts into the channel at x = 43 to 157 um, lie
over 25 um from any place outside it. Moving these islands out of the
channel would leave that logic uncovered, so they stay, and the rise stands
open (below). The north strips and the partition's bank channels, where
global route overflowed before, are no worse.

Choosing the top's lattice
==========================

The first top put the lattice's centre on the die centre and let islands
stand in the fences. Its coverage passed, but flat timing failed at SS
(setup -5.2 ps on ``axi_rvalid``, skew 103.8 ps), and its global route ended
741 edges over. Four more tops, in ``build/h3``, changed only the lattice's
origin and the fence rule:

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Top
     - Lattice origin (um), fences
     - Flat timing
     - Overflow, edges / tracks
   * - first
     - 200.88, 100.44; islands in fences
     - FAIL: setup -5.2 ps, skew 103.8 ps
     - 741 / 931
   * - v1
     - 209.736, 109.35; islands in fences
     - FAIL: setup -9.4 ps (``wb_in[58]``)
     - 453 / 477
   * - v2
     - 192.024, 91.53; islands in fences
     - FAIL: ``core_rst_n`` of ``u_quadrant0`` 10.1 ps outside its budget
     - 379 / 393
   * - v3
     - 200.88, 100.44; no island in a fence
     - FAIL: skew 112.0 ps
     - 543 / 563
   * - v4, kept as r13
     - 192.024, 91.53; no island in a fence
     - PASS: setup +31.8 ps, hold +10.6 ps, skew 87.3 ps
     - 590 / 637

v2 had an island in the core reset synchronizer's fence, so islands now stay
out of every fence. r13's top in ``build/flow`` equals v4 byte for byte
(``6_final.def``).

Checks on r13
=============

Every check below passed on r13 unless it says otherwise:

* ``make check-quadrant-floorplan-final`` (8,007 scan flops and 42 spare
  flops off the chains, each with every input tied low), ``make
  check-top-floorplan-final`` and ``make check-frozen``.
* ``make scan-quadrant`` and ``make scan-top``: all chains flush, 42 and 90
  spare flops off them.
* ``make fourstate-netlist`` (READ_LIMIT 0 and 4) and ``make flat-timing``
  in all four corner and mode pairs.
* The partition's equivalence job of CI on r13's placed partition: equivalent.
* ``signoff run signoff/tlu_quadrant.toml`` with ``--only`` the logic group
  (size, structure, equiv, crossings, rtl), then clocks, electrical and
  placement, then power, ir and lvs, then sdc, constrained, exceptions and
  slack: every group passed, with the spare flops' clock pins tied and no
  entry for the spares. Setup at SS is +60.7 ps and hold +10.1 ps (release
  1.2: +48.3 ps and +10.6 ps). The tree builder took
  the same 8,821 ``core_clk`` sinks as in release 1.2. The repairs warned
  that they left each island's tie cell, with its many loads, as it is.
* ``make views`` into ``build/h3/views``: the port check passes, and the
  manifest lists all 984 spares and ties.
* CI's placement gate, floorplan check and sign-off's early run on r13's
  placed partition. The gate's constraint check first failed on the 42 spare
  flops' clock pins, which the timer reports as unclocked. It now leaves out
  clock pins of spare flops by name, and still fails on a copy with one
  functional register's clock pin cut (43 unclocked pins, that register
  listed). Sign-off's early run (constrained, sdc, exceptions, placement)
  passed without an entry for the spares.

What failed or went unchecked
=============================

* The top's overflow is 590 edges against release 1.2's 513, and in the
  channel from x = 60 um to the spine it rose around the three islands that
  cover the channel's logic (above). That place was not one where the plan
  expected islands.
* ``make measure-overflow-quadrant`` fails on r13: after its last two
  incremental routes the router printed no overflow count, only that the
  first of them left an overflow of 1 and rerouted around it. The count above
  is that of the route before them (2 edges, 2 tracks).
* The top's lattice was chosen among five layouts by their flat timing,
  which moves by tens of picoseconds with any change before routing. The
  skew figures that the specification quotes come from single runs.
* Hold cells rose by 204 in the partition and 636 at the top.
* The top's flow report after routing reads -39.1 ps on a zero-length path
  at ``u_quadrant0``'s ``read_ready``, a partition output that drives no
  timed path, from the budget bound that the top's repairs set on partition
  outputs. Flat timing finds no path there and every pin inside its budget.
  Release 1.2's report read +28.0 ps as its worst.
* Whole sign-off runs of r13 came after this record: r13_quadrant and
  r13_top in the release record (*Release sign-off*), and both pass.
