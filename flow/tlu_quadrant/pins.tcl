# Quadrant pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set track_offset 0.012
set track_pitch 0.048
set pin_step 4

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_row {names layer edge first step} {
    upvar track_offset offset track_pitch pitch die_width width
    set track $first
    foreach name $names {
        set position [expr {$offset + $pitch * $track}]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary
            incr track -$step
        } else {
            place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary
            incr track $step
        }
    }
}

# Find the middle tracks of the west and south edges
set middle_row [expr {int(round(($die_height / 2 - $track_offset) / $track_pitch))}]
set middle_column [expr {int(round(($die_width / 2 - $track_offset) / $track_pitch))}]

# Place the clock at the middle of the spine-facing edge
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$track_offset + $track_pitch * $middle_row}]] \
    -pin_size {0.24 0.024} -force_to_die_boundary

# Place the test and fill ports above it, north to south
# Vertical order is kept by the mirrored placements, so every copy shows the spine the same sequence.
set upper [concat [bus scan_in 8] [bus scan_out 8] scan_en test_mode core_rst_n \
    fill_valid fill_ready fill_buffer [bus fill_block 4] [bus fill_pair 3] fill_last \
    [bus fill_count 4] [bus fill_pointer 16] [lrange [bus fill_color 256] 0 127]]
place_row $upper M4 west [expr {$middle_row + 2 * $pin_step + ([llength $upper] - 1) * $pin_step}] $pin_step

# Place the second pixel's colors below it
set lower [lrange [bus fill_color 256] 128 255]
place_row $lower M4 west [expr {$middle_row - 2 * $pin_step}] $pin_step

# Place the read port on the south edge, centred, controls in the middle
# Mirroring reverses this row, so it is centred to cover the same span in every placement. The pins stand six
# tracks (0.288 um) apart, because the top carries an upper partition's read port across the lower one on M7,
# where its supply vias leave two or three tracks in some 0.57 um columns.
set read_step 6
set read_controls [concat read_ready read_req_valid read_req_buffer [bus read_req_quad 6] read_req_pair \
    read_release_valid read_release_buffer read_data_valid [bus read_full 2] read_older]
set south [concat [lrange [bus read_data 256] 0 127] $read_controls [lrange [bus read_data 256] 128 255]]
place_row $south M5 south [expr {$middle_column - ([llength $south] / 2) * $read_step}] $read_step

# Check that every port has a place
set open 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        puts "pins: [$bterm getName] has no pin"
        incr open
    }
}
if {$open} {
    error "pins: $open ports left without a pin"
}
puts "pins: [llength [$block getBTerms]] ports placed"
