# Top-level block and SRAM placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-60s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

proc find_by_master {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Set the partition grid: two rows around a channel, strips at the die edges
set quadrants [find_by_master $block tlu_quadrant]
if {[llength $quadrants] != 4} {
    error "macros: found [llength $quadrants] partitions, expected 4"
}
set quadrant_master [[lindex $quadrants 0] getMaster]
set quadrant_width [ord::dbu_to_microns [$quadrant_master getWidth]]
set quadrant_height [ord::dbu_to_microns [$quadrant_master getHeight]]
set edge_strip 8.64
set channel 10.8
set lower_row 6.48
set upper_row [expr {$lower_row + $quadrant_height + $channel}]
set east_column [expr {floor(($die_width - $edge_strip - $quadrant_width) / 0.048) * 0.048}]

# Place quadrant q: 0 north-west, 1 north-east, 2 south-west, 3 south-east
# A mirrored copy sits 24 nm off the 48 nm grid, so that its mirrored M5 pins land on the top's tracks.
foreach inst $quadrants index {0 1 2 3} {
    set y [expr {$index < 2 ? $upper_row : $lower_row}]
    if {$index % 2 == 0} {
        place_at $inst [expr {$edge_strip + 0.024}] $y MY
    } else {
        place_at $inst $east_column $y R0
    }
}
set spine_left [expr {$edge_strip + $quadrant_width}]
set spine_right $east_column
set spine_middle [expr {($spine_left + $spine_right) / 2}]

# Place the metadata macros at the north end of the spine, pins facing a logic channel between them
set metadata [find_by_master $block fakeram7_64x256]
if {[llength $metadata] != 2} {
    error "macros: found [llength $metadata] metadata macros, expected 2"
}
set metadata_width 33.25
set metadata_height 46.8
set metadata_gap 16.0
set metadata_y [expr {floor(($die_height - $edge_strip - $metadata_height) / 2.16) * 2.16}]
set left_x [expr {floor(($spine_middle - $metadata_gap / 2 - $metadata_width) / 0.108) * 0.108}]
set right_x [expr {ceil(($spine_middle + $metadata_gap / 2) / 0.108) * 0.108}]
place_at [lindex $metadata 0] $left_x $metadata_y MY
place_at [lindex $metadata 1] $right_x $metadata_y R0

# Place the reorder buffer in two groups of four, above and below the band that the write-back bus crosses
# Each pair of slices faces one logic channel, and the band stays free of macros over the channel's height.
set slices [find_by_master $block fakeregfile_64x64]
if {[llength $slices] != 8} {
    error "macros: found [llength $slices] reorder slices, expected 8"
}
set slice_width 8.36
set slice_height 28.0
set slice_gap 8.0
set band_bottom [expr {$lower_row + $quadrant_height}]
set band_top $upper_row
set group_width [expr {4 * $slice_width + 2 * $slice_gap}]
set group_left [expr {floor(($spine_middle - $group_width / 2) / 0.108) * 0.108}]
set above_y [expr {ceil(($band_top + 1.08) / 2.16) * 2.16}]
set below_y [expr {floor(($band_bottom - 1.08 - $slice_height) / 2.16) * 2.16}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set position [expr {$index % 4}]
    set y [expr {$index < 4 ? $above_y : $below_y}]
    set x [expr {$group_left + $position * $slice_width + ($position / 2 + $position % 2) * $slice_gap}]
    set x [expr {round($x / 0.108) * 0.108}]
    place_at $inst $x $y [expr {$position % 2 == 0 ? "MY" : "R0"}]
}
