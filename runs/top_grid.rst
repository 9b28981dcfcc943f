=================================================
Both levels: supply grid built before placement
=================================================

Until top_release2 the top's grid was finished on the routed database. The
final stage drew an M9 strap of each rail halfway between the grid's own and
stacked it down to the partitions' M6 pins wherever routed M7 left room, so
each partition was fed where the signal routing happened to leave a gap.
Sign-off's IR check loaded each partition at the centres of its supply pins,
which were full-length M6 straps, so all of a partition's current entered
the grid on its vertical centre line and the check read 4.89% on VDD and
8.30% on VSS (open as the tool's). The partition's own 0.43% was computed
with its pins fed along their whole length, which the top never did.

Grid and pins
=============

The grid stage now builds the whole top grid before placement
(``flow/pecan_tlu/grid.tcl``): M9 every 5.4 um a rail, the rails 2.7 um
apart, at an offset that crosses the MY and R0 copies at the same partition
x, and M8 every 10.8 um as before. The partition's supply pins are cut to
1.6 um sites on its M6 straps under those M9 straps
(``flow/tlu_quadrant/supply_pins.tcl``, after the partition's grid), 432
``VDD`` and 448 ``VSS`` sites a copy. The top's grid stage puts one stack on
each site with the via arrays that the DRC deck accepts, and
``flow/pecan_tlu/partition_stacks.tcl`` stops the layout if a site has none::

    partition stacks: u_quadrant0 MY VDD has stacks on 432 of 432 pins
    partition stacks: u_quadrant0 MY VSS has stacks on 448 of 448 pins
    ...
    partition stacks: u_quadrant3 R0 VSS has stacks on 448 of 448 pins

With one V7 cut of a ``VSS`` stack over ``u_quadrant3`` removed in a scratch
session, the check stopped::

    partition stacks: u_quadrant3 R0 VSS has stacks on 447 of 448 pins
    Error: partition stacks: 1 partition supply pins have no stack

The specification derives the site pitch from the partition's current and
the drop allowed a stack (*Pecan-TLU specification*, IR drop). The final
stage no longer edits the grid. It also no longer swaps a clock buffer; its
hook only gives M8 and M9 their resistance.

The partition was rebuilt with the sites (run quad_r6). Its placement and
routes are new, because the pins changed. Fed at the sites, its own drop is
0.497% against its 0.5% share, at ``g_bank[0]`` and ``g_bank[4]``, whose
straps carry the banks' current to the nearest site. That leaves 0.02 mV,
and the partition's grid was not strengthened.

Layout runs
===========

Each change below was judged at global route and in flat timing. The runs
named exp were scratch builds of the top on the partition of quad_r6. Flat
timing counted the top's port budgets from the mean of all registers up to
the first exp5 row, and from the top's own registers after it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 26

   * - Run and change
     - Overflow (tracks)
     - Flat setup SS (ps)
     - Flat hold FF (ps)
     - Skew SS (ps)
     - Worst partition pin
   * - top_g1: the new grid alone
     - 32
     - +48.7
     - +5.6
     - 95.8
     - -38.3, ``u_quadrant1/read_data[242]``
   * - exp1: the four copies delayed together, signal wires priced as M5,
       no LVT swap
     - 34
     - +26.7
     - +5.1
     - 70.5
     - +9.2
   * - exp2: as exp1, station fences 40 um long
     - 116
     - not run
     - not run
     - not run
     - not run
   * - exp3: as exp1, station fences from 6 um in
     - 6
     - -21.5
     - -3.7
     - 93.6
     - -13.3
   * - exp4: as exp3, late copies trimmed by threshold voltage
     - 5
     - -13.7
     - +6.0
     - 79.7
     - -3.3, ``u_quadrant1/read_data_valid``
   * - exp5: as exp4, partition outputs bounded by their budgets in the
       flow
     - 7
     - -17.3
     - +1.6
     - 77.9
     - +6.7
   * - exp5, flat timing against the top's own registers
     - 7
     - +11.6
     - +8.3
     - 77.9
     - +6.7
   * - exp6: as exp5, the slices' stacks three cut rows high
     - 4
     - +2.8
     - +6.3
     - 72.5
     - -0.1, ``u_quadrant2/read_req_quad[0]`` (FF, early side)
   * - exp7: as exp5, late port registers' clock leaves sped up
       (top_release4)
     - 5
     - +12.6
     - +8.3
     - 76.6
     - +7.7

The causes, read from the reports:

* In top_g1 the upper east partition's read data ran from its pins at x =
  355 um out to the east side strip and back to its station, through
  buffers that slew repair had put halfway along the wire. The placement
  estimate priced signal wires at the platform's 32 ohm/um, about M3, while
  the read wires run on M7 at 12.5 ohm/um, and the only legal places halfway
  along a wire over a lower partition are the side strips. Priced as M5 (19
  ohm/um), each bit got one buffer in the channel under its pin and a
  straight 98 um wire to its station.
* The copies' clocks: delayed one copy at a time against a 12 ps step,
  ``u_quadrant1`` took a second buffer and its registers came 24 ps after
  the others'. All four now get the same count, and a copy that still
  arrives over 4 ps late has its last buffer swapped to the LVT and then the
  SLVT twin (in exp4 the upper copies went from 15 ps late to 3 ps).
* 15 of exp1's 34 overflow tracks stood in two gcell columns where the west
  station's fence overlapped the upper west partition's read pins. Starting
  the fence 6 um in, it ends 0.7 um short of the first pin.
* exp3 and exp4 missed output budgets of the upper copies by 13.3 and 3.3
  ps on paths that met setup on the partition's timing view. The flow's
  repairs now see each partition output's budget as a maximum delay from
  the pin (``flow/pecan_tlu/partition_budgets.tcl``).
* The remaining setup and hold misses of exp3 to exp5 were ports of the top
  (``axi_arready`` into the AR clock gate, ``read3_data`` out). Flat timing
  counted the top's port budgets from the mean of all 40,829 registers,
  10 ps later than sign-off's mean over the top's own 8,801. Flat timing now
  takes the top's registers alone, as sign-off does.
* exp6 cut the slices' stacks to three cut rows, because over a slice only
  M6 crosses and six rows closed four gcells of it under an M8 strap.
  Overflow fell to 4, but its tree came out 90 ps deeper and one input
  missed its early budget by 0.1 ps at FF. It was not kept.

exp5's layout went to sign-off as top_release3 (below), which put the AXI
master's ``skid_valid_q`` 46.9 ps after the top's mean clock arrival at SS,
0.3 ps inside the port-skew limit. In exp7 the driver of each clock leaf
that puts a port register over 40 ps after the mean is swapped to its LVT
and then its SLVT twin. Two leaves took one step, and sign-off then put the
worst port register 37.7 ps from the mean. Moving those registers to the
nearest earlier leaf instead had taken them 57 ps earlier, and hold repair
then put a buffer on ``axi_arready``, which took the AR clock gate's enable
7.4 ps past its setup in flat timing.

exp7's scripts are the committed ones, and ``make place-top final-top``
rebuilds its layout byte for byte (six threads; the partition's layout is
the same at six and eight). It keeps 5 tracks of overflow before detailed
routing, against 36 in top_release2, each one track over the derated
capacity of one gcell edge with free tracks left: three in one gcell
column of the west write-back station, one over reorder slice 6 and one
beside the upper west partition's fill pins. The detailed router ends with no marker. No attempt
brought the count to zero without missing another target, so the figure
stands as a weakness.

Sign-off
========

``signoff run --record`` wrote both levels' rows of ``runs/signoff.csv``:
quad_r6 on the partition, then top_release4 on exp7's layout (commit
c09fa6a, documents edited). An earlier run on exp5's layout, top_release3,
started while quad_r6 was still running. Its levels check failed ("no run
of its own has judged this GDS", passed alone once quad_r6 had ended), and
its power left out the partitions (108.7 mW), so its rows were written
again by top_release4. The last line of quad_r6's report::

    SIGNOFF PASS tlu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Lines of top_release4's report::

    PASS  ir           2 of 2 items passed, 620 s
            drop/VDD 1.8939 % (at most 2.5), 13.3 mV at _31718_ (159.03, 83.97)
            drop/VSS 1.9761 % (at most 2.5), 13.8 mV at u_loader_core.u_reorder_buffer.g_slice[5].u_slice.u_macro (192.64, 78.72)
    PASS  clocks       16 of 16 items passed, 814 s
            port_skew/func/SS/core_clk: 0.037657 ns (at most 0.04715), u_loader_core.u_axi_master.skid_valid_q$_SDFFE_PP0P_/CLK at 0.4834, mean 0.4458
    PASS  drc          3 of 3 items passed, 1298 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
    SIGNOFF PASS pecan_tlu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top_release2 and quad_r5
     - top_release4 and quad_r6
   * - Top verdict
     - SIGNOFF OPEN (ir)
     - SIGNOFF PASS
   * - Top IR drop, sign-off
     - 4.89% VDD, 8.30% VSS
     - 1.89% VDD, 1.98% VSS
   * - Partition IR drop, sign-off
     - 0.43%, fed along its pins
     - 0.497%, fed at its sites
   * - Top setup at SS / hold at FF, partition views
     - +28.5 / +7.5 ps
     - +13.7 / +8.5 ps
   * - Port registers about the mean, SS
     - 46.7 ps (west write-back station)
     - 37.7 ps (AXI master)
   * - Flat setup SS / hold FF / skew SS
     - +17.6 / +3.9 / 91.2 ps
     - +12.6 / +8.3 / 76.6 ps
   * - Worst partition pin margin, flat
     - 12.7 ps
     - 7.7 ps
   * - Global route overflow before detailed routing
     - 36 tracks
     - 5 tracks
   * - Top cells after layout
     - 36,723
     - 37,873
   * - Power, partitions included
     - 335.7 mW
     - 336.0 mW

Flat timing of the final layouts (``make flat-timing``) passes at SS and FF
in both modes, and every top port meets its budget (*Flat timing of both
levels*).

.. image:: pictures/tlu_quadrant_routed.png
   :width: 500
   :alt: Routed partition

*Routed partition of quad_r6.*
