# Compact top: final database

# Give M8 and M9 their resistance as at release 1.4's top
source [file join [file dirname [info script]] .. pecan_tlu final_rc.tcl]

# Put the rows back under the hard placement blockages
# post_tapcell.tcl takes them out so that no end cell stands under a blockage during placement. The finished
# database gets them back, empty, so that every band of the die has rows and a later placement of spares or
# ECO cells finds the blockages over them. Each new row copies the x extent of the row of the same column just
# outside the blockage, and the row grid's orientation.
set block [ord::get_db_block]
set grid_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < [[$grid_row getBBox] yMin]} {
        set grid_row $row
    }
}
set site [$grid_row getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set grid_y [[$grid_row getBBox] yMin]
set grid_orient [$grid_row getOrient]
set other_orient [expr {$grid_orient eq "R0" ? "MX" : "R0"}]
set added 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]

    # Find the rows of the blockage's column just below or above it
    set template ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMin] || [$row_box xMax] > [$box xMax]} {
            continue
        }
        if {[$row_box yMax] == [$box yMin] || [$row_box yMin] == [$box yMax]} {
            set template $row_box
            break
        }
    }
    if {$template eq ""} {
        error "final: no row of the same column borders the blockage at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    set sites [expr {([$template xMax] - [$template xMin]) / $site_width}]

    # Add a row at every grid position inside the blockage that has none in this column
    set taken [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$template xMin] && [$row_box xMin] < [$template xMax]} {
            dict set taken [$row_box yMin] 1
        }
    }
    for {set y [$box yMin]} {$y + $row_height <= [$box yMax]} {incr y $row_height} {
        if {($y - $grid_y) % $row_height != 0} {
            error "final: blockage edge at $y is off the row grid"
        }
        if {[dict exists $taken $y]} {
            continue
        }
        set index [expr {($y - $grid_y) / $row_height}]
        set orient [expr {$index % 2 ? $other_orient : $grid_orient}]
        odb::dbRow_create $block ROW_BLOCKED_$added $site [$template xMin] $y $orient HORIZONTAL $sites $site_width
        incr added
    }
}
if {$added == 0} {
    error "final: no row put back under a hard blockage"
}
puts "final: $added empty rows put back under the hard placement blockages"
