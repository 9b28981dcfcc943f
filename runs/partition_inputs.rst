===========================================
Partition inputs: minimum delay and the top
===========================================

Each partition input carries a minimum input delay in the partition's
constraints, and the partition pads every input path that would otherwise
break hold against it. In release 1.1 every input but the chain links had
-25 ps, because the top's registers may lead the copy's mean clock arrival
by up to their 50 ps share of the skew, and 25 ps of that come back as clock
to output and wire (*Pecan-TLU specification*, Partition port budgets). With
-25 ps the partition padded nearly every input register. Of its 4,416 hold
cells, 1,756 stood on input paths: 597 from ``fill_color`` to the write
queues' AO32 muxes, 1,026 between those muxes and the registers, and the
rest on the read requests and the other fill pins.

Where the top's registers actually launch
=========================================

Flat timing of trial start (release 1.1's flow on the read-limit sources)
gives the earliest arrival of each input group at FF, less the copy's mean
clock arrival:

.. list-table:: Earliest arrival against the copy's mean, FF, trial start
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Earliest (ps)
   * - ``read_req_buffer``
     - -11.8
   * - ``read_req_quad``
     - -11.5
   * - ``read_req_valid``
     - -11.1
   * - ``read_req_pair``
     - -11.0
   * - ``read_release_valid``
     - -10.5
   * - ``read_release_buffer``
     - -8.7
   * - ``fill_color``
     - -7.9 (5th percentile -5.2, median +3.2)
   * - ``fill_block``
     - +5.4
   * - ``fill_buffer``
     - +7.2
   * - ``fill_pointer``
     - +9.0
   * - ``fill_count``
     - +12.0
   * - ``fill_valid``
     - +12.5
   * - ``fill_pair``
     - +15.6
   * - ``fill_last``
     - +26.4
   * - ``core_rst_n``
     - +47.8
   * - ``scan_in`` (shift)
     - +3.3

At SS ``fill_color`` reads -9.5 ps. No group leads the mean by more than
11.8 ps, against the 25 ps that the partition padded for.

Partition side
==============

Trials m0, p10 and p20 rebuilt the partition with release 1.1's flow and
only the minimum of the fill and read inputs changed:

.. list-table:: Partition hold cells by minimum input delay
   :header-rows: 1
   :widths: 25 25 25 25

   * - Minimum (ps)
     - Trial
     - Hold cells on input paths
     - Hold cells in all
   * - -25
     - release 1.1
     - 1,756
     - 4,416
   * - 0
     - m0
     - 1,057
     - 3,675
   * - +10
     - p10
     - 805
     - 3,429
   * - +20
     - p20
     - 322
     - 2,878

The padding does not vanish, it moves. The top builds its repair against the
partition's timing view, and a view closed for a later minimum asks the top
for less on each input than the flat design needs. Trial m0's top (release
1.1's top flow on m0's partition) failed flat timing at FF on 394 partition
pins::

    flat: u_quadrant0 (MY) worst pin read_req_quad[0], margin -14.6 ps
    flat: u_quadrant2 (MY) worst pin read_req_buffer, margin -12.9 ps
    flat: 2236 partition pins timed, 394 outside their budget, worst margin -14.6 ps
    flat: fast func FAIL (budgets)

Trial s2 ran release 1.1's top flow on a partition built for 0 ps (the
partition of trial c1, which also has the scan order and the widened bank
straps). The top took 5,672 hold cells against 3,911 in s1 on release 1.1's
partition, and global-route overflow rose from 27 edges to 334. Moving the
padding from the partition to the top crowded the top.

Holding the minimum at the top
==============================

``flow/pecan_tlu/partition_budgets.tcl`` now gives each fill and read pin of
each copy a minimum delay that raises that pin's own hold check at FF to the
budget. The pin's hold requirement at FF (its arrival less its hold slack) is
taken once per session, before any limit is set. The copy's mean at FF is
the late arrival at its ``core_clk`` pin plus the partition's mean insertion
delay, 147 ps at FF and 154 ps with the 5% late derate, read from the
partition's own final netlist. The limit is the budget's time less the pin's
requirement, and a pin that already meets the budget keeps a limit of
zero. The chain
links keep -25 ps. Lines of trial c9's top::

    budgets: u_quadrant0 inputs held to their minimum and 0.0 ps from a register mean of 290.6 ps at FF, most raised 83.3 ps
    budgets: u_quadrant1 inputs held to their minimum and 0.0 ps from a register mean of 288.9 ps at FF, most raised 83.6 ps
    budgets: u_quadrant2 inputs held to their minimum and 0.0 ps from a register mean of 279.6 ps at FF, most raised 74.5 ps
    budgets: u_quadrant3 inputs held to their minimum and 0.0 ps from a register mean of 279.5 ps at FF, most raised 74.8 ps
    budgets: 1192 of 1192 partition input pins raised to their minimum

The fill and read inputs now have -10 ps. The top's registers meet that for
all but a few read request pins (trial start's arrivals above), and the
partition at -10 ps with the other changes of release 1.2 took 1,005 hold
cells (trial c7).

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - c7 (-10 ps, top enforcing)
   * - Minimum of fill and read inputs
     - -25 ps
     - -10 ps
   * - Partition hold cells
     - 4,416
     - 1,005
   * - Partition pins outside their budget, flat FF
     - 0
     - 0
   * - Worst partition pin margin, flat FF / SS
     - 7.7 ps (flat timing)
     - 8.3 / 12.2 ps

The partition of c7 also has the scan order, the widened bank straps and the
placement changes of release 1.2, so its hold cells are not due to the
minimum alone. Trial c9 on the same partition also passed flat timing with
no pin outside its budget, with a worst margin of 9.0 ps at FF and 10.5 ps at
SS. Release 1.1's margin is the one that *Read limit ECO* records for the
released top.

What failed on the way
======================

1. Trial c1 first gave the limit as an absolute time, about 300 ps. On a
   checked pin OpenSTA adds the capture clock's latency, the uncertainty and
   the view's hold time to a minimum delay, so every pin was padded by about
   150 ps. Lines of its report::

       302.3 min_delay ... 148.8 clock to u_quadrant1/core_clk ...
       8.0 clock uncertainty, -8.8 clock reconvergence pessimism, 108.6 library hold time

   That top took 14,068 hold cells, setup at SS fell to -72.5 ps and 1,192
   pins were outside their budget at SS.
2. The next version took the requirement as arrival plus slack. Hold slack is
   arrival less requirement, so nothing was raised.
3. Sourcing the script a second time, to read a margin, read the
   requirement back through its own earlier limits and raised some pins by
   up to 84 ps. The requirement is now taken once per session.
4. A zero minimum delay from the partitions' output pins, meant to give them
   back a hold check beside their output budgets, is counted from the pin
   with no launch clock. The repair padded 15,052 to 18,955 cells (first
   passes of trials c12 and c13).

The folder of c1 now holds a later pass of the script, which takes the
requirement as arrival less slack but again at each sourcing. That top has
4,667 hold cells and 403 overflow edges, and flat timing failed 14 pins at FF
by up to 2.6 ps. The folders of c12 and c13 hold later passes as well
(*Top hold repair*), so the figures of failures 1 and 4 were not read again
from them.

Not checked
===========

* The split of c7's hold cells between input paths and the rest was not
  counted.
* The 147 ps mean insertion delay is read from one partition netlist. A
  rebuilt partition whose tree changes needs the figure read again.
* The arrivals of the table come from trial start's top. The tops built
  since were not tabulated by group, and their margins are judged pin by pin
  in flat timing only.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Trial
     - Change
     - Outcome
   * - start
     - release 1.1's flow on the read-limit sources
     - arrivals of the table
   * - m0, p10, p20
     - partition at 0, +10 and +20 ps, release 1.1's flow
     - 3,675, 3,429 and 2,878 hold cells
   * - m0 (top)
     - release 1.1's top on m0's partition
     - 394 pins outside at FF
   * - s2
     - release 1.1's top on c1's partition (0 ps)
     - 5,672 top hold cells, 334 overflow edges
   * - c1
     - limit as an absolute time
     - 14,068 top hold cells, rejected
   * - c12, c13 (first passes)
     - zero minimum from the output pins
     - 15,052 to 18,955 hold cells, rejected
   * - c7, c9
     - partition at -10 ps, the top enforcing it
     - flat timing PASS, no pin outside

Release layout
==============

In the release layouts (commit 1f84154) the partition has 986 hold cells,
and flat timing holds all 2,236 partition pins (2,296 in ``shift``) inside
their budgets, the worst by 18.5 ps at FF, with setup +38.1 ps at SS and
hold +11.1 ps at FF (``make flat-timing``). Sign-off run r12_quadrant times
the partition against the -10 ps minimum (setup +48.3 ps, hold +10.6 ps).
