==============================
Partition grid over the banks
==============================

The partition's core grid has M1 and M2 rails, M5 straps 0.12 um wide at a
2.7 um pitch and M6 straps 0.288 um wide at 5.4 um. Its supply pins are 880
sites on the M6 straps under the top's M9 straps. Each of the eight banks has
a grid of its own, M5 straps 0.12 um wide at 2.7 um over the bank, which
carries the bank's current from its M4 pins up to the M6 straps.

In release 1.1 sign-off's static drop was 0.497% (3.48 mV at ``g_bank[0]``,
VDD) and 0.493% on VSS (``g_bank[4]``), against the partition's 0.5% share
(*Pecan-TLU specification*, IR drop). The eight banks draw 48.05 of the
partition's 56.83 mW, and every bank reads 3.3 to 3.5 mV, so the drop lies in
the path from the banks' M4 pins up the bank's M5 straps to the M6 straps and
the pin sites, not in the core grid.

Fix
===

The bank grid's M5 straps are 0.216 um wide at the same 2.7 um pitch
(``flow/tlu_quadrant/grid.tcl``). The top's stacks and the partition's pin
sites are unchanged, because no M6 strap or site was added.

Trials
======

Each trial ran the partition flow of release 1.1 with only the bank grid
changed, then sign-off's power and ir groups. Overflow is the router's count
after the last global route before detailed routing, at release 1.1's
derating.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - Trial
     - Bank grid
     - Static drop (sign-off)
     - Overflow
   * - release 1.1
     - M5 0.12 um at 2.7 um
     - 0.497% (3.48 mV)
     - 9 edges
   * - g3
     - M5 0.12 um at 1.35 um
     - 0.349% (2.45 mV, VSS at ``g_bank[1]``), VDD 0.333% at ``g_bank[5]``
     - 11 edges
   * - g1
     - M5 0.216 um at 2.7 um
     - 0.381% (2.67 mV, VDD at ``g_bank[0]``), VSS 0.368% at ``g_bank[1]``
     - 6 edges
   * - g2
     - M6 straps added between the core's
     - not run, the flow stopped at its final report
     - 6 edges

g1 was kept. It is 0.07 points under 0.45% and takes less M5 than g3: 0.504
um of every 2.7 um of the bank against 0.624 um.
Release 1.1's partition rebuilt in the same flow also had 9 overflow edges.
Lines of g1's sign-off run::

    PASS  ir           2 of 2 items passed, 322 s
            note: static, with ideal supplies: VDD over its 432 pin shapes on M6; VSS over its 448 pin shapes on M6
    figures: power_mw=55.138

Its report's two ir items::

    drop/VDD  0.38114 % (at most 0.5), 2.67 mV at g_bank[0].u_bank.u_macro (59.336, 49.68)
    drop/VSS  0.36757 % (at most 0.5), 2.57 mV at g_bank[1].u_bank.u_macro (92.06, 49.296)

With the other changes of the partition (trial c1) the drop stays at
0.381%.

.. list-table:: Before and after, sign-off's power and ir groups
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - c1
   * - Static drop, worst supply
     - 0.497% (3.48 mV)
     - 0.381% (2.67 mV)
   * - Power in all
     - 56.83 mW
     - 55.06 mW
   * - Registers
     - 4.24 mW
     - 3.58 mW
   * - Logic
     - 3.07 mW
     - 2.12 mW
   * - Clock tree
     - 1.47 mW
     - 1.35 mW
   * - SRAMs
     - 48.05 mW
     - 48.01 mW

g1 and g3, with release 1.1's flow and only the bank grid changed, read
55.14 mW in all. Where the 1.7 mW against release 1.1 comes from was not
traced.

What failed on the way
======================

* The first g1, with 0.24 um straps, stopped in the grid step on PDN-0114:
  the M5 widths that the kit allows are 0.024, 0.120, 0.216, 0.312 um and so
  on.
* g2 placed M6 straps in the bank grid between the core's. The flow's final
  report stopped on PSM-0069 (connectivity of VDD) and the trial was not
  pursued::

      [ERROR PSM-0069] Check connectivity failed on VDD.

Not checked
===========

* The drops are static, with the supplies ideal at the pin sites on M6, as
  sign-off's notes say. Dynamic drop was not run.
* The top was not laid out again for the grid alone, since its stacks and
  the partition's sites did not change. The top's drop was not measured on
  the new partition in these trials.

Release layout
==============

g1 was first taken into the release build. Its partition passed its own
sign-off, but the top's DRC found 1,265 markers of M4.W.3 (M4 vertical
width an even multiple of the minimum) inside the partitions, at the
banks' pins, where the vias under the 0.216 um straps widen the M4 landing.
The partition's own run had drawn none of those windows. The release grid is
therefore g3's, M5 bank straps of 0.12 um at 1.35 um pitch (commit 1f84154).
Sign-off run r12_quadrant reads::

    drop/VDD 0.33286 % (at most 0.5), 2.33 mV at g_bank[5].u_bank.u_macro (141.74, 49.68)
    drop/VSS 0.34943 % (at most 0.5), 2.45 mV at g_bank[1].u_bank.u_macro (92.06, 49.296)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (r12_quadrant)
   * - Static drop, worst rail
     - 0.497%
     - 0.349%
   * - Power: registers, logic, clock tree, SRAMs (mW)
     - 4.24, 3.07, 1.47, 48.05
     - 3.57, 2.02, 1.34, 48.01
   * - Global-route overflow before detailed routing
     - 9 edges
     - 2 edges, 3 tracks
