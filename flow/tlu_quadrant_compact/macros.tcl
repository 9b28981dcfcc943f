# Compact tile buffer bank placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the eight banks, in bank order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend banks [list [$inst getName] $inst]
    }
}
if {[llength $banks] != 8} {
    error "macros: found [llength $banks] banks, expected 8"
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]

# Set the geometry of release 1.4's block
# Each buffer's four banks face one logic channel, the left column mirrored so that its pins face right. Rows stand
# one pin grid apart and back-to-back columns two sites apart, for the reasons given in release 1.4's placement.
set bank_width 16.72
set bank_height 21.6
set channel 16.0
set pin_grid 2.16
set site 0.108
set back_gap [expr {2 * $site}]
set block_width [expr {4 * $bank_width + 2 * $channel + $back_gap}]
set block_height [expr {2 * $bank_height + $pin_grid}]

# Centre the block in the core, with the fill input and write queues north of it and the read port south of it
# Of the two rows of the pin grid nearest the middle, the lower is taken, because the write queues north of the
# block hold most of the partition's registers.
set middle_y [expr {($core_bottom + $core_top) / 2}]
set bottom_row [expr {floor(($middle_y - $block_height / 2) / $pin_grid) * $pin_grid}]
set rows [list $bottom_row [expr {$bottom_row + $bank_height + $pin_grid}]]
set middle_x [expr {($core_left + $core_right) / 2}]
set right_edge [expr {floor(($middle_x + $block_width / 2) / $site) * $site}]
set columns {}
set x [expr {$right_edge - $bank_width}]
foreach orient {R0 MY R0 MY} gap [list $channel $back_gap $channel $back_gap] {
    set x [expr {floor($x / $site + 1e-6) * $site}]
    set columns [linsert $columns 0 [list $x $orient]]
    set x [expr {$x - $gap - $bank_width}]
}

# Place bank {y0, x0} of buffer b in row y0 and column 2b + x0
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set buffer [expr {$index / 4}]
    set row [expr {($index >> 1) & 1}]
    set column [expr {2 * $buffer + ($index & 1)}]
    lassign [lindex $columns $column] x orient
    set y [lindex $rows $row]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s bank %d at (%.3f, %.3f) %s" [$inst getName] $index $x $y $orient]
}
