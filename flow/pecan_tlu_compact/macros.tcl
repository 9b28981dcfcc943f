# Compact top-level block and SRAM placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-60s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

proc find_by_master {block master count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "macros: found [llength $found] instances of $master, expected $count"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc off_grid {value grid} {
    set steps [expr {$value / $grid}]
    expr {abs($steps - round($steps)) > 1e-6}
}

# Set the partition grid: two rows around channel H, two columns around channel V, the band above
# Channel V makes the distance between the columns -0.024 um modulo the 5.4 um M9 pitch, so that the partition's
# supply sites lie under the same straps in both orientations.
set quadrants [find_by_master $block tlu_quadrant 4]
set quadrant_master [[lindex $quadrants 0] getMaster]
set quadrant_width [ord::dbu_to_microns [$quadrant_master getWidth]]
set quadrant_height [ord::dbu_to_microns [$quadrant_master getHeight]]
set south_strip 8.64
set channel_h 10.8
set west_strip 6.024
set channel_v 10.776
set lower_row $south_strip
set upper_row [expr {$lower_row + $quadrant_height + $channel_h}]
set band_bottom [expr {$upper_row + $quadrant_height}]
set west_column $west_strip
set east_column [expr {$west_column + $quadrant_width + $channel_v}]
set east_strip [expr {$die_width - $east_column - $quadrant_width}]
set channel_middle [expr {$west_column + $quadrant_width + $channel_v / 2}]
puts [format "macros: die %.3f x %.3f, partitions %.2f x %.2f, strips %.3f (west), %.3f (east), %.2f (south), channels %.3f (H) and %.3f (V), band from %.2f" \
    $die_width $die_height $quadrant_width $quadrant_height $west_strip $east_strip $south_strip $channel_h $channel_v $band_bottom]

# Stop where the outline does not hold the plan
if {$east_strip < 6.0} {
    error [format "macros: east strip of %.3f um, under the 6 um that the port buffers and taps need" $east_strip]
}
if {[off_grid [expr {$west_column - 0.024}] 0.048] || [off_grid $east_column 0.048]} {
    error [format "macros: columns at %.3f and %.3f um put the partitions' M5 pins off the top's tracks" $west_column $east_column]
}
if {[off_grid [expr {$east_column - $west_column + 0.024}] 5.4]} {
    error [format "macros: columns %.3f um apart put the partitions' supply sites under different M9 straps" \
        [expr {$east_column - $west_column}]]
}
if {[off_grid $lower_row 2.16] || [off_grid $upper_row 2.16]} {
    error [format "macros: partition rows at %.2f and %.2f um, off the 2.16 um grid" $lower_row $upper_row]
}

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

# Place the metadata macros by the band's ends, pins facing the middle
# In the middle of the band, beside channel V with the slices outside them, the fill buses and the colors that
# cross between the halves could pass the macros only on M6, and the first global route ran 73,533 tracks over
# capacity there. By the ends only the write-back bus crosses them. The scheduler never reads the macros, so the
# fetch loop stays by the pins. Each end keeps 20 um for its write-back station and the ring corner.
set metadata [find_by_master $block fakeram7_64x256 2]
set metadata_master [[lindex $metadata 0] getMaster]
set metadata_width [ord::dbu_to_microns [$metadata_master getWidth]]
set metadata_height [ord::dbu_to_microns [$metadata_master getHeight]]
set end_room 20.0
set metadata_y [expr {$band_bottom + 2.16}]
set left_x [snap_up [expr {[ord::dbu_to_microns [$core xMin]] + $end_room}] 0.108]
set right_x [snap_down [expr {$core_right - $end_room - $metadata_width}] 0.108]
if {$metadata_y + $metadata_height + 1.0 > $core_top} {
    error [format "macros: the band from %.2f um is too low for the metadata macros" $band_bottom]
}
# The low half of each beat lies west, under the low half of the AXI read data pins.
foreach inst $metadata {
    if {[string match *u_low* [$inst getName]]} {
        place_at $inst $left_x $metadata_y MY
    } elseif {[string match *u_high* [$inst getName]]} {
        place_at $inst $right_x $metadata_y R0
    } else {
        error "macros: [$inst getName] is neither half of the metadata buffer"
    }
}

# Spread the reorder slices in four pairs over the middle of the band, at its top
# Each pair faces one 8 um logic channel. With the eight slices in one row 8 um apart, the first layout of this
# floorplan ran 13,207 tracks over capacity around them, where only M6 crosses a slice; equal gaps between the
# pairs and beside the macros give the distributor's buses M2 and M4 between them.
set slices [find_by_master $block fakeregfile_64x64 8]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set pair_channel 8.0
set pair_width [expr {2 * $slice_width + $pair_channel}]
set middle_left [expr {$left_x + $metadata_width}]
set middle_right $right_x
set pair_gap [expr {($middle_right - $middle_left - 4 * $pair_width) / 5}]
if {$pair_gap < 8.0} {
    error [format "macros: the middle of the band leaves %.2f um between slice pairs" $pair_gap]
}
set slice_y [snap_down [expr {$core_top - 1.08 - $slice_height}] 2.16]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set pair [expr {$index / 2}]
    set x [expr {$middle_left + $pair_gap + $pair * ($pair_width + $pair_gap) + ($index % 2) * ($slice_width + $pair_channel)}]
    set x [expr {round($x / 0.108) * 0.108}]
    place_at $inst $x $slice_y [expr {$index % 2 == 0 ? "MY" : "R0"}]
}
puts [format "macros: metadata macros at x = %.3f and %.3f um, slice pairs %.2f um apart at y = %.2f um" \
    $left_x $right_x $pair_gap $slice_y]

# Check that no two blocks overlap
set placed [concat $quadrants $metadata $slices]
foreach first $placed {
    foreach second [lrange $placed [expr {[lsearch $placed $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "macros: [$first getName] overlaps [$second getName]"
        }
    }
    set box [$first getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$first getName] reaches beyond the core"
    }
}
puts "macros: [llength $placed] blocks placed without overlap"
