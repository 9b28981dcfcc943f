====================================
Global-route overflow of release 1.2
====================================

Overflow here is the router's count after the last repair before detailed
routing, in gcell edges over the adjusted capacity and in tracks, at release
1.1's derating, which release 1.2 keeps. ``make measure-overflow-quadrant``
and ``make measure-overflow-top`` read the same count. Release 1.1 ended with
9 edges in the partition and 5 at the top (*Release 1.1 baseline*, IR drop
and overflow). Every layout in the tables below ended with no marker from the
detailed router.

Partition
=========

The partition's gcells over capacity stand at the banks' pin edges: x = 83.22
to 83.79 um, at the pin edge of the R0 column (83.744 um), and x = 116.28 to
116.85 um, inside the MY column by its pin edge at 117.40 um. There the
horizontal capacity is 6 tracks and the usage 7. Of the 57 nets through
those gcells, 43 connect to bank pins and 5 are scan hops. c1's partition
(0 ps inputs, scan order, wider bank straps) has its 9 edges in the same two
columns.

Two changes give those pins more room: the banks' halo on their pin sides
grows from 1.0 to 2.5 um (``MACRO_PLACE_HALO`` and ``MACRO_ROWS_HALO_X``), and
the placement density falls from 0.62 to 0.56.

.. list-table:: Partition overflow
   :header-rows: 1
   :widths: 15 55 30

   * - Trial
     - Change against c1's partition
     - Overflow, edges / tracks
   * - c1
     - none
     - 9 / 9
   * - qd
     - ``PLACE_DENSITY`` 0.56
     - 4 / 4
   * - qh
     - bank halo 2.5 um on the pin sides
     - 3 / 3
   * - c7
     - both, and inputs at -10 ps
     - 1 / 1

qd and qh kept the 0 ps inputs of c1, and c7 also moved them to -10 ps
(*Partition inputs: minimum delay and the top*). The last global route of
c7's partition::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

Top
===

On release 1.1's flow the read-limit sources gave 21 edges (trial start), and
27 with the scan order (s1). Every top on a partition that asks less of its
inputs gathered hundreds of edges in the 8.64 um strip above
``u_quadrant0``, between x = 100 and 160 um: s2 334, c1 403 and c3 574. In
c3, 166 gcells over capacity lie in x = 120 to 140 um, y = 180 to 200 um. The
nets there are the AXI master's ID tables (84 driven by ``owned_q`` and 44 by
``in_flight_q``), whose read-out wires run along the strip to the spine. The
strip held the same 226 to 240 AXI master cells in s1 and c7, so the wires,
not the cells, changed.

Trial c9 kept the spine's logic out of both north strips during global
placement, with soft blockages that are lifted after it, as the channel's
are (``flow/pecan_tlu/blockages.tcl``). The north strip cleared, and the
overflow moved to the west end of the channel: 608 edges, with 568 hold cells
and 78 spine cells there against 291 hold cells in s1.

The table counts the gcells over capacity in each congestion report by
place: the north strips (y above 192 um, all of them within x = 100 to 160
um) and the channel west of x = 60 um (y = 92 to 108 um).

.. list-table:: Top overflow and where it stands
   :header-rows: 1
   :widths: 12 36 16 18 18

   * - Trial
     - Top
     - Edges / tracks
     - Gcells in the north strips
     - Gcells at the channel's west end
   * - s1
     - release 1.1's flow and partition, scan order
     - 27 / 29
     - 11
     - 0
   * - m0
     - release 1.1's flow, partition at 0 ps
     - 322 / 371
     - 203
     - 0
   * - s2
     - release 1.1's flow, c1's partition
     - 334 / 358
     - 211
     - 0
   * - c1
     - c1's partition, input minimums held at the top
     - 403 / 451
     - 246
     - 0
   * - c3
     - as c1, one buffer under each read-data gate
     - 574 / 616
     - 240
     - 0
   * - c7
     - -10 ps partition, relaxed minimums
     - 880 / 1,147
     - 509
     - 7
   * - c8
     - c7 with the inverter change
     - 342 / 427
     - 192
     - 1
   * - c9
     - c7 with the north-strip blockage
     - 608 / 657
     - 0
     - 204
   * - c10
     - c9 with the inverter change
     - 364 / 380
     - 0
     - 111
   * - c11
     - c9, ``wb_in`` at its budget, routed repair at 8 ps
     - 443 / 477
     - 0
     - 221
   * - c12
     - c11 without the blockage
     - 761 / 975
     - 480
     - 0
   * - c13
     - c11 with the inverter change
     - 358 / 372
     - 0
     - 134

Lines of the last global route of s1, c3 and c9::

    [INFO GRT-9010] 27 gcell edges exceed the adjusted capacity by 29 tracks; all have free tracks.
    [INFO GRT-9010] 574 gcell edges exceed the adjusted capacity by 616 tracks; all have free tracks.
    [INFO GRT-9010] 608 gcell edges exceed the adjusted capacity by 657 tracks; all have free tracks.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Fewest in the trials
   * - Partition overflow
     - 9 edges
     - 1 edge (c7)
   * - Top overflow
     - 5 edges
     - 342 edges (c8), 358 (c13)

What failed on the way
======================

Every top on a release 1.2 partition overflowed by hundreds of edges, and
none of the trials brought the top back near release 1.1's 5 edges. The
blockage of c9 moved the overflow rather than removing it, from the north
strip to the west end of the channel, where 568 of its hold cells stand.

Not checked
===========

* The top's overflow was not traced to single nets at the channel's west
  end. The nets of the north strip were read on c3 only.
* Overflow counts come from one run per setting. Hold repair after routing
  varies between runs (*Scan chains ordered by clock arrival*), and the
  repair at global route may too.
* The places in the table are fixed boxes. A gcell just outside them counts
  as elsewhere.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Trial
     - Change
     - Outcome
   * - qd, qh, c7 (partition)
     - density 0.56, bank halo 2.5 um, both
     - 4, 3 and 1 edges, both kept
   * - start, s1, s2
     - release 1.1's top flow
     - 21, 27 and 334 edges
   * - c1, c3
     - release 1.2 partition
     - 403 and 574 edges, north strip
   * - c9
     - north-strip blockage
     - north strip clear, 608 edges at the channel's west end

Release layout
==============

``make measure-overflow-quadrant`` and ``make measure-overflow-top`` on the
release layouts (commit 1f84154) read 2 edges (3 tracks) in the partition,
with the final bank grid of half-pitch straps, and 513 edges (541 tracks) at
the top, almost all horizontal at the west end of the channel (297 gcells,
493 tracks), where the write-back bus meets the hold cells of ``wb_in``
(picture ``runs/pictures/pecan_tlu_r12_congestion.png``). Detailed routing
of both levels ends with no marker. Both items stand in ``tb/pending``.
