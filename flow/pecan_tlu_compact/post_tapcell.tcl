# After the taps: take the rows out from under the hard placement blockages

# The blockages beside the partitions (blockages.tcl) hold no cells, but the tap step cuts the rows at the
# partitions' halos and ends each cut row with end cells, which the detailed placer then finds under a blockage.
# Rows that lie wholly under a hard blockage go, with the tap and end cells on them, until the final database
# (final.tcl).
set block [ord::get_db_block]
set boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend boxes [$blockage getBBox]
    }
}
if {[llength $boxes] == 0} {
    error "post_tapcell: no hard placement blockage found"
}
proc inside {box outer} {
    expr {[$box xMin] >= [$outer xMin] && [$box xMax] <= [$outer xMax] &&
          [$box yMin] >= [$outer yMin] && [$box yMax] <= [$outer yMax]}
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach outer $boxes {
        if {[inside $box $outer]} {
            odb::dbRow_destroy $row
            incr rows
            break
        }
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach outer $boxes {
        if {[$box xMin] < [$outer xMax] && [$box xMax] > [$outer xMin] && [$box yMin] < [$outer yMax] && [$box yMax] > [$outer yMin]} {
            odb::dbInst_destroy $inst
            incr cells
            break
        }
    }
}
if {$rows == 0} {
    error "post_tapcell: no row lies under the [llength $boxes] hard blockages"
}
puts "post_tapcell: $rows rows and $cells tap and end cells taken out from under [llength $boxes] hard blockages"
