# Compact quadrant pin placement

set here [file dirname [info script]]
source $here/../common/pin_order.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set track_offset 0.012
set track_pitch 0.048

# Find the middle track of the north and south edges
set middle_column [expr {int(round(($die_width / 2 - $track_offset) / $track_pitch))}]
set anchors [dict create north [dict create middle $middle_column] south [dict create middle $middle_column]]

# Place the pins of the pin order file on their M5 tracks
set pin_order $here/pin_order.txt
set placed 0
foreach pin [pin_order_tracks [read_pin_order $pin_order] $anchors] {
    lassign $pin name edge layer track
    if {![string is integer -strict $track]} {
        error "pins: $pin_order places $name under [lindex $pin 4], which the partition does not hold"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $pin_order lists $name, which is no port"
    }
    set position [expr {$track_offset + $track_pitch * $track}]
    if {$position < 0 || $position > $die_width} {
        error "pins: $pin_order puts $name at x = $position um, off the $edge edge"
    }
    switch $edge {
        north {
            place_pin -pin_name $name -layer $layer -location [list $position $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
        }
        south {
            place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary
        }
        default {
            error "pins: $pin_order puts $name on the $edge edge, which holds no pins"
        }
    }
    incr placed
}
puts "pins: $placed pins placed from $pin_order"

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
