# After detailed routing: the routed repair, then the compact top's ECO from eco_pins.txt

source $::env(COMPACT_ROUTED_REPAIR_TCL)

set block [ord::get_db_block]
set eco_list [file join [file dirname [info script]] eco_pins.txt]
set channel [open $eco_list]
set entries {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 4} {
        error "eco: $eco_list has a line of [llength $line] fields: $line"
    }
    lassign $line kind cell location pins
    if {$kind ni {slew hold}} {
        error "eco: $eco_list names the kind $kind, neither slew nor hold"
    }
    lappend entries $kind $cell $location [split $pins ,]
}
close $channel
if {![llength $entries]} {
    error "eco: no entry in $eco_list"
}

# Put each cell in front of its pins, the touched nets' wires taken away for the router
# The cells already placed are locked while the new ones are legalized, so that only the new ones move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
set added 0
foreach {kind cell location pins} $entries {
    set load_pins {}
    foreach name $pins {
        regsub -all {([][])} $name {\\\1} escaped
        set pin [get_pins -quiet $escaped]
        if {[llength $pin] != 1} {
            error "eco: no pin $name in the routed top"
        }
        lappend load_pins $pin
    }
    set arguments [list -buffer_cell $cell -load_pins $load_pins -buffer_name eco_$kind -net_name eco_$kind]
    if {$location ne "-"} {
        lappend arguments -location [split $location ,]
    }
    set buffer [insert_buffer {*}$arguments]
    if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
    }
    set buffer [$block findInst $buffer_name]
    if {$buffer eq "NULL"} {
        error "eco: the cell inserted in front of [join $pins {, }] is not in the database"
    }
    incr added
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $kind [$buffer getName] ($cell) in front of [join $pins {, }]"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
puts "eco: $added cells added and routed"
