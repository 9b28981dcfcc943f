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

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# Set the partition grid: two rows around a channel, two columns around the spine
# Rows sit on 2.16 um, the common multiple of the 0.27 um rows and the 0.048 um M4 tracks.
set quadrants [find_by_master $block tlu_quadrant]
if {[llength $quadrants] != 4} {
    error "macros: found [llength $quadrants] partitions, expected 4"
}
set quadrant_master [[lindex $quadrants 0] getMaster]
set quadrant_width [ord::dbu_to_microns [$quadrant_master getWidth]]
set quadrant_height [ord::dbu_to_microns [$quadrant_master getHeight]]
set side_strip 6.48
set channel 10.8
set lower_row [snap_down [expr {($die_height - 2 * $quadrant_height - $channel) / 2}] 2.16]
set upper_row [expr {$lower_row + $quadrant_height + $channel}]
set top_strip [expr {$die_height - $upper_row - $quadrant_height}]
if {abs($top_strip - $lower_row) > 0.001} {
    error "macros: strips of $lower_row and $top_strip um, so the partition clock pins would not be symmetric"
}
set west_column [expr {$side_strip + 0.024}]
set east_column [expr {$die_width - $side_strip - $quadrant_width}]
set spine_left [expr {$side_strip + $quadrant_width}]
set spine_right $east_column
set spine_middle [expr {($spine_left + $spine_right) / 2}]
puts [format "macros: die %.2f x %.2f, partitions %.2f x %.2f, strips %.2f (sides) and %.2f (north and south), channel %.2f, spine %.2f" \
    $die_width $die_height $quadrant_width $quadrant_height $side_strip $lower_row $channel [expr {$spine_right - $spine_left}]]

# Place quadrant q: 0 north-west, 1 north-east, 2 south-west, 3 south-east
# A mirrored copy sits 24 nm off the 48 nm grid, so that its mirrored M5 pins land on the top's tracks.
foreach inst $quadrants index {0 1 2 3} {
    set y [expr {$index < 2 ? $upper_row : $lower_row}]
    if {$index % 2 == 0} {
        place_at $inst $west_column $y MY
    } else {
        place_at $inst $east_column $y R0
    }
}

# Place the metadata macros at the north end of the spine against its sides, pins facing the logic between them
set metadata [find_by_master $block fakeram7_64x256]
if {[llength $metadata] != 2} {
    error "macros: found [llength $metadata] metadata macros, expected 2"
}
set metadata_master [[lindex $metadata 0] getMaster]
set metadata_width [ord::dbu_to_microns [$metadata_master getWidth]]
set metadata_height [ord::dbu_to_microns [$metadata_master getHeight]]
set metadata_y [snap_down [expr {$die_height - $top_strip - $metadata_height}] 2.16]
set left_x [snap_up [expr {$spine_left + 1.08}] 0.108]
set right_x [snap_down [expr {$spine_right - 1.08 - $metadata_width}] 0.108]
# The low half of each beat lies west, under the low half of the AXI read data pins.
foreach inst $metadata {
    if {[string match *u_low* [$inst getName]]} {
        place_at $inst $left_x $metadata_y MY
    } else {
        place_at $inst $right_x $metadata_y R0
    }
}
puts [format "macros: metadata logic channel %.2f um wide" [expr {$right_x - $left_x - $metadata_width}]]

# Place the reorder buffer in two groups of four, above and below the band that the write-back bus crosses
# Each pair of slices faces one logic channel, and the band stays free of macros over the channel's height.
# The two pairs stand apart too: over a slice only M6 runs across, and two abutting slices left 2 to 6 tracks
# a row for the colors that the distributor sends from one side of the spine to the other.
set slices [find_by_master $block fakeregfile_64x64]
if {[llength $slices] != 8} {
    error "macros: found [llength $slices] reorder slices, expected 8"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slice_gap 8.0
set band_bottom [expr {$lower_row + $quadrant_height}]
set band_top $upper_row
set group_width [expr {4 * $slice_width + 3 * $slice_gap}]
set group_left [snap_down [expr {$spine_middle - $group_width / 2}] 0.108]
set above_y [snap_up [expr {$band_top + 1.08}] 2.16]
set below_y [snap_down [expr {$band_bottom - 1.08 - $slice_height}] 2.16]
if {$above_y + $slice_height + 1.08 > $metadata_y} {
    error "macros: the upper reorder group overlaps the metadata macros"
}
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set position [expr {$index % 4}]
    set y [expr {$index < 4 ? $above_y : $below_y}]
    set x [expr {$group_left + $position * ($slice_width + $slice_gap)}]
    set x [expr {round($x / 0.108) * 0.108}]
    place_at $inst $x $y [expr {$position % 2 == 0 ? "MY" : "R0"}]
}
puts [format "macros: band free of macros from %.2f to %.2f um, channel from %.2f to %.2f um" \
    [expr {$below_y + $slice_height}] $above_y $band_bottom $band_top]
