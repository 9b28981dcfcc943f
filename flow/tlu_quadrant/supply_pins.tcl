# Partition supply pins

# Cut the M6 supply pins down to the sites that the top stacks onto
# The top joins each strap only where one of its M9 straps crosses it, so the pins stand at those crossings.
# Fed there alone, the partition's own drop analysis sees the feed that it gets in the loader. The sites
# follow the top's M9 pitch, and their offsets put them under the same straps in the R0 and MY copies.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SUPPLY_SITE_PITCH) * $units)}]
set half_length [expr {round($::env(SUPPLY_SITE_LENGTH) * $units / 2)}]
set m6 [[ord::get_db_tech] findLayer M6]

foreach rail {VDD VSS} {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
        error "supply pins: no $rail pin after the grid"
    }

    # Take the straps from the grid's full-length pins
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }

    # Put one pin on each strap at every site
    set first [expr {round($::env(SUPPLY_SITE_[string toupper $rail]) * $units)}]
    set sites 0
    foreach strap [lsort -integer -index 1 $straps] {
        lassign $strap x1 y1 x2 y2
        for {set x $first} {$x + $half_length <= $x2} {incr x $pitch} {
            if {$x - $half_length < $x1} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m6 [expr {$x - $half_length}] $y1 [expr {$x + $half_length}] $y2
            $bpin setPlacementStatus FIRM
            incr sites
        }
    }
    if {$sites == 0} {
        error "supply pins: no site fits on the $rail straps"
    }
    puts [format "supply pins: %s has %d sites on %d M6 straps, every %.2f um from x = %.3f um" \
        $rail $sites [llength $straps] $::env(SUPPLY_SITE_PITCH) $::env(SUPPLY_SITE_[string toupper $rail])]
}
