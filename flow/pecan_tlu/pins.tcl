# Top-level pin placement

# Share the pin grid with the procedures, since the flow sources this file inside a procedure
global track_offset track_pitch outline_width outline_height
set block [ord::get_db_block]
set die [$block getDieArea]
set outline_width [ord::dbu_to_microns [$die dx]]
set outline_height [ord::dbu_to_microns [$die dy]]
set track_offset 0.012
set track_pitch 0.048

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc port_bits {block prefix} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $prefix [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc track_of {position} {
    global track_offset track_pitch
    expr {int(round(($position - $track_offset) / $track_pitch))}
}

# Place one pin on a track of an edge; west and east tracks count from the south
proc place_on_track {name edge track} {
    global track_offset track_pitch outline_width outline_height
    set position [expr {$track_offset + $track_pitch * $track}]
    set width $outline_width
    set height $outline_height
    switch $edge {
        north { place_pin -pin_name $name -layer M5 -location [list $position $height] -pin_size {0.024 0.24} -force_to_die_boundary }
        south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary }
        west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer M4 -location [list $width $position] -pin_size {0.24 0.024} -force_to_die_boundary }
    }
}

# Place a row of pins from a first track, stepping by a signed number of tracks; return the next free track
proc place_row {names edge first step} {
    set track $first
    foreach name $names {
        place_on_track $name $edge $track
        incr track $step
    }
    return $track
}

# Find the spine, the partition columns and the channel from the placed partitions
set quadrant_boxes [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tlu_quadrant"} {
        dict set quadrant_boxes [$inst getName] [$inst getBBox]
    }
}
if {[dict size $quadrant_boxes] != 4} {
    error "pins: place the partitions first"
}
set spine_left [ord::dbu_to_microns [[dict get $quadrant_boxes u_quadrant0] xMax]]
set spine_right [ord::dbu_to_microns [[dict get $quadrant_boxes u_quadrant1] xMin]]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set channel_bottom [ord::dbu_to_microns [[dict get $quadrant_boxes u_quadrant2] yMax]]
set channel_top [ord::dbu_to_microns [[dict get $quadrant_boxes u_quadrant0] yMin]]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

# Place the core clock at the middle of the north edge, and the AXI port over the spine on either side of it
# Each metadata macro takes its half of the read data, so the low half lies west and the high half east.
# Controls lie next to the clock at a pitch of two tracks and data outside them at three, which keeps the whole port over the spine.
set clock_track [track_of $spine_middle]
place_on_track core_clk north $clock_track
set data [port_bits $block axi_rdata*]
set west_controls [concat [port_bits $block axi_araddr*] [port_bits $block axi_arid*] axi_arvalid axi_arready axi_aresetn]
set east_controls [concat axi_rready axi_rvalid axi_rlast [port_bits $block axi_rid*] [port_bits $block axi_rresp*]]
set next [place_row $west_controls north [expr {$clock_track - 2}] -2]
set west_end [place_row [lreverse [lrange $data 0 255]] north [expr {$next - 1}] -3]
set next [place_row $east_controls north [expr {$clock_track + 2}] 2]
set east_end [place_row [lrange $data 256 511] north [expr {$next + 1}] 3]
set west_edge [expr {$track_offset + $track_pitch * ($west_end + 3)}]
set east_edge [expr {$track_offset + $track_pitch * ($east_end - 3)}]
if {$west_edge < $spine_left || $east_edge > $spine_right} {
    error [format "pins: AXI port spans %.2f to %.2f um, beyond the spine from %.2f to %.2f um" $west_edge $east_edge $spine_left $spine_right]
}
puts [format "pins: AXI port from %.2f to %.2f um, clock at %.3f um" $west_edge $east_edge [expr {$track_offset + $track_pitch * $clock_track}]]

# Place each read port straight under its partition's read pins, so that no wire runs along the south strip
# The two ports of a column interleave: the upper quadrant's pins on the partition pins' tracks, the lower one's two tracks east.
foreach port {0 1 2 3} {
    set quadrant [$block findInst u_quadrant$port]
    set shift [expr {$port < 2 ? 0 : 2}]
    foreach name [port_bits $block read${port}_*] {
        set inner [string map [list read${port}_ read_] $name]
        set iterm [$quadrant findITerm $inner]
        if {$iterm eq "NULL"} {
            error "pins: u_quadrant$port has no pin $inner for $name"
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_on_track $name south [expr {[track_of $x] + $shift}]
    }
}

# Place the write-back bus at the height of the channel between the partition rows, two tracks apart
set wb_tracks [expr {289 * 2}]
set wb_first [expr {[track_of $channel_middle] + $wb_tracks / 2}]
place_row [bus wb_in 289] west $wb_first -2
place_row [bus wb_out 289] east $wb_first -2

# Place the ring, resets and test controls on the west edge, from the north-west corner down
set corner [concat ring_clk ring_rst_n core_rst_n ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32] \
    scan_en test_mode [bus scan_in 9] [bus scan_out 9]]
place_row $corner west [expr {[track_of [expr {$outline_height - 2.0}]]}] -4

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
