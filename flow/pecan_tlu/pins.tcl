# Top-level pin placement

set here [file dirname [info script]]
source $here/../common/pin_order.tcl

# Share the pin grid with the procedure, since the flow sources this file inside a procedure
global track_offset track_pitch
set block [ord::get_db_block]
set die [$block getDieArea]
set outline_width [ord::dbu_to_microns [$die dx]]
set outline_height [ord::dbu_to_microns [$die dy]]
set track_offset 0.012
set track_pitch 0.048

proc track_of {position} {
    global track_offset track_pitch
    expr {int(round(($position - $track_offset) / $track_pitch))}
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

# Find the anchors of the pin order: the spine's middle, the channel's middle and 2.0 um below the north edge
set anchors [dict create \
    north [dict create spine [track_of $spine_middle]] \
    west [dict create channel [track_of $channel_middle] corner [track_of [expr {$outline_height - 2.0}]]] \
    east [dict create channel [track_of $channel_middle]]]

# Place the pins of the pin order file on their tracks
# A read port stands under its partition's pin of the same name, so that no wire runs along the south strip.
set pin_order $here/pin_order.txt
set placed 0
set axi_tracks {}
foreach pin [pin_order_tracks [read_pin_order $pin_order] $anchors] {
    lassign $pin name edge layer track instance offset
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $pin_order lists $name, which is no port"
    }
    if {$track eq "under"} {
        set quadrant [$block findInst $instance]
        if {$quadrant eq "NULL"} {
            error "pins: $pin_order places $name under $instance, which is no instance"
        }
        regsub {^read[0-9]+_} $name read_ inner
        set iterm [$quadrant findITerm $inner]
        if {$iterm eq "NULL"} {
            error "pins: $instance has no pin $inner for $name"
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set track [expr {[track_of $x] + $offset}]
    }
    set position [expr {$track_offset + $track_pitch * $track}]
    switch $edge {
        north { place_pin -pin_name $name -layer $layer -location [list $position $outline_height] -pin_size {0.024 0.24} -force_to_die_boundary }
        south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary }
        west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer $layer -location [list $outline_width $position] -pin_size {0.24 0.024} -force_to_die_boundary }
    }
    if {[string match axi_* $name]} {
        lappend axi_tracks $track
    }
    incr placed
}
puts "pins: $placed pins placed from $pin_order"

# Check that the AXI port stays over the spine
set west_edge [expr {$track_offset + $track_pitch * [tcl::mathfunc::min {*}$axi_tracks]}]
set east_edge [expr {$track_offset + $track_pitch * [tcl::mathfunc::max {*}$axi_tracks]}]
if {$west_edge < $spine_left || $east_edge > $spine_right} {
    error [format "pins: AXI port spans %.2f to %.2f um, beyond the spine from %.2f to %.2f um" $west_edge $east_edge $spine_left $spine_right]
}
puts [format "pins: AXI port from %.2f to %.2f um, clock at %.3f um" $west_edge $east_edge \
    [expr {$track_offset + $track_pitch * [dict get $anchors north spine]}]]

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
