================
ISOLATE in metal
================

Release 1.3 adds DEBUG.ISOLATE (*Pecan-TLU specification*, Isolated tiles)
as a metal-only ECO on the base's routed top (layout r13, *Spare cells*).
``make eco`` runs the stage ``eco/isolate/stage.tcl`` on
``build/flow/pecan_tlu/results/.../base/6_final.odb`` with the table
``eco/isolate/patch.txt`` and the hooks that ``make eco-hooks`` finds, and
then the flow's final report and stream. Each layout took under two minutes
at four threads, and each was judged by the flow's final report and by flat
timing with the base's partition. Ten layouts were made on the way to the
one in sign-off run r13_isolate, and the failures on the way are listed
below.

Hooks and spares
================

Synthesis folded ``tile_valid`` into the tile take, so the routed base has
no net that carries the offer alone. The search for
``walk_active_q & ~walk_stopping_q & ~ring_in_reset & (tiles_started_q !=
tile_count_q)`` found none, and the take (the same with ``tile_ready``) has
one root, net ``_23467_`` of AND2x4 ``_41316_``, whose four loads are the
take's readers in tile control and the scheduler. The offer gate is one
spare AND2 on that net. The search compares nets over random register
values, and the two counts are made equal in half of the vectors, because a
compare of two 16-bit counts is otherwise always true and matched 733 nets.
For the same reason the ring's index is held at 0, 1, 8 or 9 in three
vectors of four (below, the start accept).
The ring's write strobe, the start accept and the load enable exist only as
their complements (``_23789_``, ``_24487_``, ``_24427_``), which the table
reads as they are. The table's check against the reference netlist passed
on 10,466 registers and outputs, and ``make eco-hooks-bad`` sees it fail
when the offer gate reads ``start_isolate`` in place of the flag.

.. list-table:: Spares used, by place
   :header-rows: 1
   :widths: 34 22 22 22

   * - Place
     - Used
     - Held there
     - For
   * - Ring corner (west strip, five doubled islands)
     - 37 gates, 3 flops
     - 120 gates, 20 flops
     - DEBUG, pending copy, decode, read-back (31 gates, 2 flops); core's
       copy of ISOLATE (6 gates, 1 flop)
   * - Channel and spine by tile control
     - 12 gates, 1 flop
     - 
     - the flag and its fan-in, the offer gate

The spares taken lie a median of 8.9 um and at most 45.7 um from the middle
of what they connect. The stage routed 106 nets again: the nets with a new
or removed pin, the spares' tie nets, two chain nets, three clock leaves and
the nets of the base whose loads moved.

Layers
======

A comparison of the base's and the ECO'd DEF, shape by shape, finds M8, M9,
V7 and V8 unchanged, and every layer from M1 to M7 and V1 to V6 changed
(on M6 67 shapes removed and 193 added, on M7 19 and 53, with 23 and 87 V6
vias), so the plan's aim of nothing changed above M5 was not met. The
touched nets include three clock leaves and the long wires from the ring
corner to tile control, which the router takes up to M7. A trial that held
the router to M2 to M5 for the touched nets (``ECO_TOP_LAYER=M5``) ended its
detailed route with 75,330 markers, because every existing wire on M6 and
M7 then counts as a fault, and took 16 minutes, so the stage routes up to M7
as the base does. The sign-off configuration's [frozen] table holds M8, M9
and V7 to V9.

Timing before and after
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat timing, base partition
     - Base r13
     - ECO'd top
   * - Setup at SS, func
     - +31.8 ps
     - +5.4 ps (``ring_in_reset`` to ``meta_address_q[12]``, through the
       offer gate)
   * - Hold at FF
     - +10.6 ps
     - +10.6 ps
   * - Skew at flops, SS
     - 87.3 ps
     - 87.0 ps
   * - Partition pins and top ports
     - all inside
     - all inside, worst pin 6.5 ps at FF

What failed on the way
======================

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Failure
     - Cause
     - Fix
   * - ODB-0370 at the first rewire
     - The spares and their tie nets are dont_touch in the base
     - The stage lifts it on the spares that it takes and gives it back
   * - Extraction refused the layout (RCX-0577, four shorts)
     - Five router markers at the channel's west end after the first
       detailed route
     - Nets of any marker are routed again from scratch, up to three rounds
   * - -30 ps into ``start_isolate``
     - The load enable crossed 90 um of the channel on spare inverters
       (slews of 270 to 320 ps), because the stage placed the copy midway
       between the crossing and tile control
     - Cells on that path are held by the load enable's driver, a pass
       pulls the rest together, and a spare BUFx4 drives ``start_isolate``
       to the flag
   * - -16 ps into the flag
     - Four gates in a row from ``color_todo_q`` across three islands
     - The colors' term joins last, through an AOI22 that also takes
       ISOLATE
   * - -7.3 ps on ``limit_reached_q``
     - The flag's new load on ``ar_valid_q``'s QN, the read limit's slowest
       path
     - The flag reads copies of the AR flags with the fewest loads
   * - Two partition reset pins 49 ps outside their budget in flat timing
     - The core reset's root was routed again for one new load
     - Both resets are read from leaf copies
   * - -32 ps and -167 ps on the pending copy into the core's copy
     - The constraints named a spare taken in an earlier run
     - The stage stops when the constraints and its choice differ
   * - Sign-off's equivalence (run r13_isolate_first): 162 registers differ,
       and three of the four new registers have no partner
     - The search had taken the start command (``_24486_``) for the start
       accept (``_24487_``, the command without a pending start), because
       a start command came up in 2 of 16,384 uniform vectors and the two
       nets looked alike. The pending copy then loaded at a start that is
       dropped, and every register behind it failed to pair
     - The ring's index is biased to 0, 1, 8 and 9 in the search and the
       check; the search now finds ``_24487_``. A copy of that layout with
       the four spares renamed to the reference's registers showed the
       pending copy alone differing

Pictures
========

.. image:: pictures/pecan_tlu_r13_isolate.png
   :width: 600
   :alt: ECO'd top with the spares that the change took circled

*The ECO'd top, with the 53 spares that the change took circled: the ring
corner in the west strip, and the channel west of the spine, where
placement put tile control and the scheduler's flags.*
