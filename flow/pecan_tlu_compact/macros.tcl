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
# Channel H and the south strip are as narrow as their rows allow, so that the band gains their height: every
# horizontal bus of the top crosses the band beside the SRAMs, which block M1 to M4.
set south_strip 6.48
set channel_h 8.64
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

# Place the reorder slices in one row at the top of the middle of the band, under the AXI pins
# The distributor reads all eight slices for every quadrant, so the slices, the distributor below them and the read
# data's pins share the middle of the band, and the fill buses fan out from there to both columns. Each pair of
# slices faces one 8 um logic channel, and the pairs stand 8 um apart. Of the layouts tried this one overflowed
# least at global route (13,210 tracks), against 17,788 with the pairs spread over the band's middle and 17,358
# with 12 um pair channels 10 um apart (Compact derivative: first layouts).
set slices [find_by_master $block fakeregfile_64x64 8]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slice_gap 8.0
set row_width [expr {8 * $slice_width + 7 * $slice_gap}]
set slice_y [snap_down [expr {$core_top - 1.08 - $slice_height}] 2.16]
set row_left [snap_down [expr {$channel_middle - $row_width / 2}] 0.108]
if {$slice_y < $band_bottom + 2.16} {
    error [format "macros: reorder slices at %.2f um reach the upper partitions" $slice_y]
}
foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set x [expr {round(($row_left + $index * ($slice_width + $slice_gap)) / 0.108) * 0.108}]
    place_at $inst $x $slice_y [expr {$index % 2 == 0 ? "MY" : "R0"}]
}
set row_right [expr {$row_left + $row_width}]

# Place the metadata macros west and east of the slices, pins facing them across 20 um logic channels
# In the middle of the band, beside channel V with the slices outside them, the fill buses and the colors that
# cross between the halves could pass the macros only on M6, and the first global route ran 73,533 tracks over
# capacity there. Outside the slices only the write-back bus crosses them. The scheduler never reads the macros,
# so the fetch loop stays by the pins.
set metadata [find_by_master $block fakeram7_64x256 2]
set metadata_master [[lindex $metadata 0] getMaster]
set metadata_width [ord::dbu_to_microns [$metadata_master getWidth]]
set metadata_height [ord::dbu_to_microns [$metadata_master getHeight]]
set logic_channel 20.0
set metadata_y [expr {$band_bottom + 2.16}]
set left_x [snap_down [expr {$row_left - $logic_channel - $metadata_width}] 0.108]
set right_x [snap_up [expr {$row_right + $logic_channel}] 0.108]
if {$metadata_y + $metadata_height + 1.0 > $core_top} {
    error [format "macros: the band from %.2f um is too low for the metadata macros" $band_bottom]
}
if {$left_x < [ord::dbu_to_microns [$core xMin]] + 30.0 || $right_x + $metadata_width > $core_right - 30.0} {
    error [format "macros: metadata macros from %.3f to %.3f um leave no room for the stations and the ring corner" \
        $left_x [expr {$right_x + $metadata_width}]]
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
puts [format "macros: reorder slices from %.3f to %.3f um at y = %.2f um, metadata macros at x = %.3f and %.3f um" \
    $row_left $row_right $slice_y $left_x $right_x]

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
