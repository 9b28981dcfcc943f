======================================
Release 1.4 measurements at 1.2 GHz
======================================

This record measures release 1.4's layouts of both levels at the 1.2 GHz
grade (833 ps) against release 1.3 at 1.06 GHz (943 ps). Most figures come
from ``make measure`` under the label r14_1200 and the sign-off runs that it
reads, and each table names its runs. You can repeat the measurement with::

    make measure MEASURE_LABEL=r14_1200 \
        MEASURE_QUADRANT_SIGNOFF=/work/main/build/signoff/tlu_quadrant_1200 \
        MEASURE_TOP_SIGNOFF=/work/main/build/signoff/pecan_tlu_1200

All seven parts passed::

    measure: r14_1200 PASS, figures under /work/main/build/measure/r14_1200

``make measure-faults`` also passed on the same inputs. The cell count
refused stray cells in the partition, the top's power a run without the
partitions' power, the overflow count a short congestion report and a log
without counts at both levels, and the hold measurement the constraints from
before the tree and a table without the write-back stations.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What it is
     - Read here
   * - r14_quadrant
     - Release 1.4's partition layout (``6_final.def`` SHA-256
       a874ce7f976b3fec)
     - Cells, overflow, SLVT share
   * - r14_top
     - Release 1.4's top layout, laid out as trial r14_t8 (``6_final.def``
       SHA-256 adca6b3f5ab13708)
     - Cells, hold cells, overflow, SLVT share, routed hold
   * - tlu_quadrant_1200
     - Sign-off of r14_quadrant at 833 ps, SIGNOFF PASS (27 checks)
     - Power and energy of the partition at 1.2 GHz
   * - tlu_quadrant
     - Sign-off of r14_quadrant at 943 ps, SIGNOFF PASS (27 checks)
     - Power and energy of the partition at 1.06 GHz
       (``make measure-power-quadrant`` under the label r14_943)
   * - pecan_tlu_1200
     - Sign-off of r14_top at 833 ps, with each partition copy at
       tlu_quadrant_1200's power. SIGNOFF FAIL on the faults check alone
       (below), its power and ir checks passed
     - Power and energy of the top at 1.2 GHz
   * - r13_quadrant, r13_top
     - Release 1.3's base sign-off runs at 943 ps
     - Quoted from the records named in each table

Both sign-off runs of the partition read the same layout as r14_quadrant,
and pecan_tlu_1200 read the same layout as r14_top (by the SHA-256 of the
DEF in each run's inputs). The top's run at 943 ps is not measured here.

Power and energy per tile
=========================

Power is sign-off's, at TT on ``+test=workload`` in mode ``func``, split by
``make measure-power-quadrant`` and ``-top``. The partition's runs count the
whole workload run, which holds three walks (40 tiles unlimited, 10 at a
read limit of 16 and 8 at ISOLATE 1). The top's run counts 0 to 5,499 ns of
11,045.2 ns, the unlimited walk, and each of its four partition copies at
the 61.96 mW of tlu_quadrant_1200. The SRAMs take the macro group less the
partitions. The spares' leakage is the sum of the ``spare_`` rows of each
run's ``power/instances.tsv``, because the target does not print it.

.. list-table:: Power in mW
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - r13_quadrant, 943 ps
     - tlu_quadrant, 943 ps
     - tlu_quadrant_1200
     - r13_top, 943 ps
     - pecan_tlu_1200
     - Top, r13_top to pecan_tlu_1200
   * - Registers
     - 3.57
     - 3.52
     - 3.97
     - 12.51
     - 14.24
     - +13.8%
   * - Logic
     - 2.03
     - 2.01
     - 2.26
     - 9.24
     - 11.13
     - +20.4%
   * - Clock tree
     - 1.36
     - 1.32
     - 1.49
     - 5.32
     - 5.79
     - +8.9%
   * - SRAMs
     - 48.01
     - 48.00
     - 54.23
     - 81.19
     - 92.03
     - +13.3%
   * - Partitions, four copies
     - -
     - -
     - -
     - 219.89
     - 247.83
     - +12.7%
   * - Total
     - 54.97
     - 54.85
     - 61.96
     - 328.15
     - 371.01
     - +13.1%
   * - Spares' leakage
     - 39.7 nW
     - 41.6 nW
     - 41.6 nW
     - 71.0 nW
     - 67.8 nW
     -
   * - Worst static IR drop (sign-off's limit)
     - 0.349%
     - 0.349% (0.5%)
     - 0.395% (0.5%)
     - 2.00%
     - 2.27% (2.5%)
     -

Release 1.3's groups and spares' leakage are the Release 1.3 table of
*Pecan-TLU releases*, its totals the rows of ``signoff.csv`` that
r13_quadrant and r13_top wrote (commits 45d4e75 and 66ec3ea, 54.9722 and
328.151 mW). The working tree's ``tlu_quadrant`` rows now hold the 943 ps
run of r14_quadrant. Release 1.3's SRAMs and partitions are derived: the
partitions are four times 54.97 mW, and the SRAMs are the total less the
other groups. Its IR drops are from *Spare cells in the base layouts*, Cost
against release 1.2.

Energy per tile is the run's mean power over its window times the time of
one tile in the sustained workload::

    E_tile = (workload_energy_nj / workload_ns) x bench_tile_cycles x period_ns

``workload_energy_nj / workload_ns`` equals ``power_mw`` in every run.
Release 1.3 recorded no energy, so its energy per tile is its ``power_mw``
times the same tile time, from its rows of ``signoff.csv``.

.. list-table:: Energy per tile
   :header-rows: 1
   :widths: 22 30 14 16 18

   * - Run
     - Window
     - Mean power (mW)
     - Tile (cycles, ns)
     - Energy per tile (nJ)
   * - r13_quadrant, 943 ps
     - Whole run of release 1.3's bench, which had no isolated walk
     - 54.97
     - 152.1, 143.43
     - 7.885
   * - tlu_quadrant, 943 ps
     - Whole run, 681.63 nJ in 12,427.3 ns
     - 54.85
     - 152.1, 143.43
     - 7.867
   * - tlu_quadrant_1200
     - Whole run, 684.32 nJ in 11,045.2 ns
     - 61.96
     - 152.3, 126.87
     - 7.860
   * - r13_top, 943 ps
     - Unlimited walk of release 1.3's bench
     - 328.15
     - 152.1, 143.43
     - 47.067
   * - pecan_tlu_1200
     - 0 to 5,499 ns, 2,040.17 nJ
     - 371.01
     - 152.3, 126.87
     - 47.068

Energy per tile holds level across the grade. The partition's two runs
differ only in the clock, on one layout and one bench, and its 7.860 nJ at
1.2 GHz is 0.1% under its 7.867 nJ at 943 ps and 0.3% under release 1.3's
7.885 nJ. The top's 47.068 nJ equals release 1.3's 47.067 nJ to 0.01%. Of
it, the top's own registers, logic and clock tree take 3.953 nJ (release
1.3: 3.883 nJ), its SRAMs 11.675 nJ (11.645 nJ) and the partition copies
31.441 nJ (31.539 nJ). The top's own power rose 15.1% while the tile became
11.5% shorter, so its own energy per tile rose 1.8%, most of it in logic
(+20.4% power).

Divided by the tiles in the window instead, the energy comes out larger.
The top's window also holds the reset and the first tile's latency (walk 1
starts at 153.7 ns and its first tile is complete at 475.6 ns), and
pecan_tlu_1200 gives 2,040.17 nJ for 40 tiles, 51.00 nJ each. The
partition's whole run also holds the slower walks at a read limit of 16
(409.3 cycles a tile) and at ISOLATE 1 (234.3), and tlu_quadrant gives
11.75 nJ and tlu_quadrant_1200 11.80 nJ for its 58 tiles.

Cells by unit and kind
======================

The counts are ``make measure-cells-quadrant`` and ``-top`` on the final
databases, taps, fill and decap aside.

.. list-table:: r14_quadrant cells after layout
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Logic
     - Buffers and repeaters
     - Hold cells
     - Tie cells
     - Total
   * - Fill input
     - 579
     - 0
     - 910
     - 0
     - 0
     - 0
     - 1,489
   * - Pointer expansion
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Write queues
     - 7,152
     - 48
     - 4,502
     - 0
     - 0
     - 0
     - 11,702
   * - Banks
     - 0
     - 0
     - 639
     - 0
     - 0
     - 0
     - 639
   * - Buffer state
     - 5
     - 0
     - 21
     - 0
     - 0
     - 0
     - 26
   * - Read port
     - 271
     - 1
     - 522
     - 0
     - 0
     - 0
     - 794
   * - Partition glue
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Spare cells
     - 44
     - 0
     - 220
     - 44
     - 0
     - 22
     - 330
   * - Added by layout
     - 0
     - 0
     - 35
     - 2,438
     - 1,258
     - 0
     - 3,731
   * - Total
     - 8,051
     - 49
     - 6,849
     - 2,482
     - 1,258
     - 22
     - 18,711

.. list-table:: r14_top cells after layout
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Logic
     - Buffers and repeaters
     - Hold cells
     - Tie cells
     - Total
   * - Ring node, registers and crossing
     - 339
     - 0
     - 752
     - 0
     - 0
     - 0
     - 1,091
   * - Tile control
     - 110
     - 0
     - 434
     - 0
     - 0
     - 0
     - 544
   * - AXI read master
     - 1,541
     - 16
     - 3,055
     - 0
     - 0
     - 0
     - 4,612
   * - Metadata buffer
     - 8
     - 0
     - 536
     - 0
     - 0
     - 0
     - 544
   * - Fetch scheduler
     - 433
     - 0
     - 1,656
     - 0
     - 0
     - 0
     - 2,089
   * - Reorder buffer
     - 64
     - 0
     - 366
     - 0
     - 0
     - 1
     - 431
   * - Distributor
     - 4,882
     - 28
     - 9,158
     - 0
     - 0
     - 1
     - 14,069
   * - Read stations
     - 1,096
     - 4
     - 1,153
     - 0
     - 0
     - 0
     - 2,253
   * - Write-back stations
     - 578
     - 0
     - 578
     - 0
     - 0
     - 0
     - 1,156
   * - Reset synchronizers and wrappers
     - 5
     - 0
     - 8
     - 0
     - 0
     - 0
     - 13
   * - Spare cells
     - 86
     - 0
     - 430
     - 86
     - 0
     - 38
     - 640
   * - Added by layout
     - 0
     - 0
     - 0
     - 3,508
     - 6,953
     - 528
     - 10,989
   * - Total
     - 9,142
     - 48
     - 18,126
     - 3,594
     - 6,953
     - 568
     - 38,431

Release 1.3's records give each level's total, its spares and ties and its
hold cells (*Spare cells in the base layouts*, Cost against release 1.2),
but no table by unit, so the comparison stops at those figures:

.. list-table:: Cells against release 1.3
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r13
     - r14
     - Change
   * - Partition cells
     - 18,562
     - 18,711
     - +149 (+0.8%)
   * - of which spares and ties
     - 315 (21 islands)
     - 330 (22 islands)
     - +15
   * - of which hold cells
     - 1,190
     - 1,258
     - +68
   * - of which the rest
     - 17,057
     - 17,123
     - +66
   * - Top cells
     - 37,493
     - 38,431
     - +938 (+2.5%)
   * - of which spares and ties
     - 669 (39 islands)
     - 640 (38 islands)
     - -29
   * - of which hold cells
     - 5,576
     - 6,953
     - +1,377
   * - of which the rest
     - 31,248
     - 30,838
     - -410
   * - Synthesized cells, partition and top (``synth_cells``)
     - 14,731 and 26,933
     - 14,724 and 26,803
     - -7 and -130

Neither level rises by over 10%. At the top the hold cells account for more
than the whole rise, and the rest of the top shrank. The RTL changes for
timing left synthesis with 130 fewer cells at the top. Part of the rise in
hold cells is a move between columns: the count takes an HB delay cell as a
hold cell under any name, and the final top holds 2,285 HB cells under the
names of port buffers (1,975) and repair buffers (310), against 578 at global
route. The column Buffers and repeaters fell from 5,255 at global route to
3,594 in the final top for the same reason.

Hold cells and global-route overflow
====================================

The count dates each hold repair cell (``hold<N>``) by the first stage
whose database holds it. HB cells under other names are not dated, so the
table gives how many each stage's database holds.

.. list-table:: r14_top hold cells by stage
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - ``hold<N>`` first seen
     - HB cells under other names
     - Column Hold cells in the stage's database
   * - Clock tree (``4_cts``)
     - 2,828 (2,829 there, one gone since)
     - 147
     - 2,976
   * - Global route (``5_1_grt``)
     - 189
     - 578
     - 3,595
   * - Routed repair (after global route)
     - 1,651
     - 2,285
     - 6,953
   * - Total
     - 4,668 (87 BUF, 4,581 HB)
     -
     - 6,953

Release 1.3's top had 5,576 hold cells (*Pecan-TLU releases*, Release 1.3),
with no split by stage in its records. In r14_top the routed repair added
1,651 of the named cells and left 1,707 more HB cells under other names. Its
log reads a worst routed hold of -3.4 ps with 46 endpoints to repair, and
+5.2 ps after a round that inserted 1,607 hold buffers and resized 1,784
cells. A second round inserted 44 more. The repair at global route, which
repairs setup alone, still added 189. The partition's 1,258 are all buffers,
699 from the clock tree and 559 from global route. ``make measure-hold-top``
reads the routed top's worst hold at FF as +5.4 ps over both levels.

Overflow is the router's count of gcell edges and tracks over the derated
capacity, from the last route of the global-route stage that printed one.
The congestion report of that route agrees with it in both levels.

.. list-table:: Global-route overflow, edges / tracks
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - r13
     - r14
     - Change
   * - Partition (r14_quadrant)
     - 2 / 2
     - 2 / 2
     - none
   * - Top (r14_top)
     - 590 / 637
     - 1,247 / 1,285
     - +657 / +648

Release 1.3's figures are the Release 1.3 table of *Pecan-TLU releases* and
*Spare cells in the base layouts*, Overflow by place. The measurement
reads::

    overflow: PASS, 2 gcell edges over the adjusted capacity by 2 tracks, in 2 gcells, after route 2 of 4
    overflow: PASS, 1247 gcell edges over the adjusted capacity by 1285 tracks, in 755 gcells

The partition's count is that of its route after the design repair,
because the router printed none after the two later routes, as in release
1.3. The top's 1,285 tracks are horizontal but for 2. Through the top's
global route the count went from 851 edges (858 tracks) after the full
route to 783 (786) after the design repair, 1,261 (1,291) after the setup
repair and 1,247 (1,285) after power recovery. The setup repair, which
inserted 1,166 buffers and the 189 hold cells, therefore added 478 of the
edges. The top's hold cells and the overflow of both levels still miss the
README's targets (at most 2,777 hold cells at the top, no overflow).

SLVT share
==========

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Level
     - SLVT cells
     - Source
   * - r14_top
     - 3,469 of 38,431 (9.03%)
     - ``make check-top-floorplan-final``: ``top floorplan: SLVT 3469 of
       38431 standard cells, 9.03%``, SLVT share PASS
   * - r14_quadrant
     - 36 of 18,711 (0.19%)
     - Count of the final DEF's components

The partition's own floorplan check does not count thresholds, so its
share was counted from ``6_final.def`` with the top check's rule (masters
ending in ``_SL``, taps, fill, decap and macros aside). The same count gives
3,469 of 38,431 on the top's DEF, which is the check's figure. The rest are
LVT 343 and RVT 18,332 in the partition, LVT 2,041 and RVT 32,921 at the top.
Both stand far under the limit of 32%. Release 1.3's records give no SLVT
share.

Failed or not checked
=====================

* pecan_tlu_1200 ended ``SIGNOFF FAIL pecan_tlu_1200 (not signed off): 29
  passed; failed: faults``. The planted fault ``isolate_no_colors_idle``
  failed no item of ``+test=four_fragments``. Its power and ir checks passed,
  which the power target requires, so the top's power and energy come from
  a run that is not signed off.
* The top's partition copies count at the partition's power over its whole
  run, which holds the limited and isolated walks, and not over the top's
  window of the unlimited walk. Release 1.3's top counted them the same way
  over a bench without the isolated walk, so the top's energy per tile
  compares windows that are not the same. The partition copies are 67% of
  the top's power.
* Release 1.3 recorded no workload energy, so its energy per tile is its
  recorded power times its tile time.
* The top at 943 ps was not measured (its sign-off run follows).
* Power comes from activity without cell delays, so glitches are left out,
  and the SRAMs' power is their Liberty power with the specification's
  estimates (sign-off's notes).
* Release 1.3's cells have no table by unit in the records, and its hold
  cells no split by stage, so neither was compared.
* The partition's SLVT share is a count of the DEF outside the project's
  checks, and has no check of its own.
