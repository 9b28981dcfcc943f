# Top-level pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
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

# Place a row of pins centred on a point of an edge; west and east rows run north to south
proc place_centred {names edge centre {step 4}} {
    upvar track_offset offset track_pitch pitch die_width width die_height height
    set count [llength $names]
    set first [expr {int(round(($centre - $offset) / $pitch)) - ($count / 2) * $step}]
    set track $first
    foreach name $names {
        set position [expr {$offset + $pitch * $track}]
        switch $edge {
            north { place_pin -pin_name $name -layer M5 -location [list $position $height] -pin_size {0.024 0.24} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer M4 -location [list 0 [expr {$height - $position}]] -pin_size {0.24 0.024} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer M4 -location [list $width [expr {$height - $position}]] -pin_size {0.24 0.024} -force_to_die_boundary }
        }
        incr track $step
    }
}

# Find the spine and the partition columns from the placed partitions
set west_column {}
set east_column {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tlu_quadrant"} {
        continue
    }
    set box [$inst getBBox]
    set span [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    lappend rows [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MY"} {
        set west_column $span
    } else {
        set east_column $span
    }
}
if {$west_column eq "" || $east_column eq ""} {
    error "pins: place the partitions first"
}
set spine_middle [expr {([lindex $west_column 1] + [lindex $east_column 0]) / 2}]
set west_middle [expr {([lindex $west_column 0] + [lindex $west_column 1]) / 2}]
set east_middle [expr {([lindex $east_column 0] + [lindex $east_column 1]) / 2}]

# Place the clock, resets and AXI port on the north edge over the spine
set north [concat [port_bits $block axi_ar*] core_rst_n core_clk axi_aresetn [port_bits $block axi_r*]]
place_centred $north north $spine_middle

# Place the read ports on the south edge, 0 and 2 under the west partitions, 1 and 3 under the east ones
foreach port {0 2} offset {-0.25 0.25} {
    place_centred [port_bits $block read${port}_*] south [expr {$west_middle + $offset * ([lindex $west_column 1] - [lindex $west_column 0])}]
}
foreach port {1 3} offset {-0.25 0.25} {
    place_centred [port_bits $block read${port}_*] south [expr {$east_middle + $offset * ([lindex $east_column 1] - [lindex $east_column 0])}]
}

# Place the write-back bus at the height of the channel between the partition rows, packed closely so that
# it leaves the edge within reach of its station
set rows [lsort -real -unique $rows]
set channel_middle [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
place_centred [bus wb_in 289] west [expr {$die_height - $channel_middle}] 2
place_centred [bus wb_out 289] east [expr {$die_height - $channel_middle}] 2

# Place the ring and the test controls at the west corner, north of the partitions
set corner [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32] \
    scan_en test_mode [bus scan_in 9] [bus scan_out 9]]
place_centred $corner west 30.0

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
