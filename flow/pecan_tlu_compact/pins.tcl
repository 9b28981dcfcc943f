# Compact top-level pin placement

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

# Find the band from the placed partitions and the metadata macros from their master
set quadrant_boxes [dict create]
set metadata_boxes {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        tlu_quadrant { dict set quadrant_boxes [$inst getName] [$inst getBBox] }
        fakeram7_64x256 { lappend metadata_boxes [$inst getBBox] }
    }
}
if {[dict size $quadrant_boxes] != 4 || [llength $metadata_boxes] != 2} {
    error "pins: place the partitions and the metadata macros first"
}
set band_bottom [ord::dbu_to_microns [[dict get $quadrant_boxes u_quadrant0] yMax]]
set metadata_left [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $metadata_boxes {$box xMin}]]]
set metadata_right [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $metadata_boxes {$box xMax}]]]

# Find the anchors of the pin order: the north edge's middle, 2.0 um below the north edge and the band's bottom
set anchors [dict create \
    north [dict create middle [track_of [expr {$outline_width / 2}]]] \
    west [dict create corner [track_of [expr {$outline_height - 2.0}]] band [track_of $band_bottom]] \
    east [dict create band [track_of $band_bottom]]]

# Place the pins of the pin order file on their tracks
# A read port stands under its partition's pin of the same name, so that no wire runs along the south strip.
set pin_order $here/pin_order.txt
set placed 0
set axi_tracks {}
set writeback_tracks {}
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
    if {[string match wb_* $name]} {
        lappend writeback_tracks $track
    }
    incr placed
}
puts "pins: $placed pins placed from $pin_order"

# Check that the AXI port stays over the metadata macros and the write-back bus inside the band
set west_end [expr {$track_offset + $track_pitch * [tcl::mathfunc::min {*}$axi_tracks]}]
set east_end [expr {$track_offset + $track_pitch * [tcl::mathfunc::max {*}$axi_tracks]}]
if {$west_end < $metadata_left || $east_end > $metadata_right} {
    error [format "pins: AXI port spans %.2f to %.2f um, beyond the metadata macros from %.2f to %.2f um" \
        $west_end $east_end $metadata_left $metadata_right]
}
set lowest [expr {$track_offset + $track_pitch * [tcl::mathfunc::min {*}$writeback_tracks]}]
set highest [expr {$track_offset + $track_pitch * [tcl::mathfunc::max {*}$writeback_tracks]}]
if {$lowest < $band_bottom + 1.0} {
    error [format "pins: write-back pins reach down to %.2f um, below the band from %.2f um" $lowest $band_bottom]
}
puts [format "pins: AXI port from %.2f to %.2f um, clock at %.3f um, write-back pins from %.2f to %.2f um" \
    $west_end $east_end [expr {$track_offset + $track_pitch * [dict get $anchors north middle]}] $lowest $highest]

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
