==========================================
Compact top: rows back under the blockages
==========================================

Sign-off's placement check stopped without a verdict on the compact top of
run resets_compact, which was therefore not signed off::

    OPEN  placement    3 of 4 items passed, 11 s
            error legal: check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 740) >= this->size() (which is 666)

The check was run again with sign-off 1.6d on the unchanged database and
stopped in the same way.

Cause
=====

The die had no row at all from y = 101.52 to 166.32 um. The partitions span
that band, and ``post_tapcell.tcl`` takes out every row that lies wholly
under a hard placement blockage, so that the detailed placer finds no end
cell under one. That took out the rows of channel V below the band's foot
(240 rows) and those of the four side strips beside the partitions (1,280
rows). OpenROAD's ``check_placement`` stops with the range error above on
the database that sign-off reads back from this DEF, and gives a verdict once
the band has rows again (below). On the flow's own final database it had
passed, and the difference between the two was not traced.

Fix
===

The final stage of the compact top (``flow/pecan_tlu_compact/final.tcl``, its
``PRE_FINAL_REPORT_TCL``) puts each of those rows back, empty, under its
blockage. Each new row takes the x extent of the row of the same column just
outside the blockage and the orientation of the row grid. Nothing before the
final stage changed, so only ``make finish-top-compact gds-top-compact`` ran
again. The final DEF gained 1,520 ROW lines and no other change, and
klayout's layout comparison found the GDS equal to the one before. The
stand-in check (``make check-placement-compact``) was taken out of ``make
signoff`` with its ``tool:`` row.

.. list-table::
   :header-rows: 1

   * - Figure
     - resets_compact
     - resets_compact, rows back
   * - Rows in the final DEF
     - 1,956
     - 3,476
   * - Final DEF, SHA-256
     - ``06e6276aa82c9f15``
     - ``83336beb940109f7``
   * - Placement check
     - 3 of 4 items, no verdict
     - 4 of 4 items passed
   * - ``pecan_tlu_compact``
     - ``SIGNOFF OPEN``, 30 passed
     - ``SIGNOFF PASS``, 30 passed

``signoff run signoff/pecan_tlu_compact.toml --record`` then ran whole in the
working build on the new database (setup +85.1 ps and hold +5.1 ps at FF, as
before; the recorded figures did not change)::

    PASS  placement    4 of 4 items passed, 24 s
            note: nothing fails under the pending row pecan_tlu_compact:placement:legal in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 1446 s
    SIGNOFF PASS pecan_tlu_compact: 30 passed; not applicable: frozen, antenna, rebuilt, record

``make views-compact`` then wrote the compact pair's hand-off views from the
new database in the working build, and their port check passed on all four
views of each level.

Not run or checked
==================

* The rows put back carry no tap cells and no followpin rails. Any cell
  placed in them later, for example by an ECO, needs its own supply, and the
  blockages over them are there to keep placers out.
* The fault of the placement check on a die with a band of no row is not
  mended in sign-off 1.6d. This layout no longer has such a band, so it is no
  longer listed.
