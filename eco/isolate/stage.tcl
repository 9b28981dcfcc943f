# ISOLATE ECO on the routed top, from spare cells

# Load both corners, the base's routed top and its constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ECO_HOOKS)

# Find a net by its netlist name, whose brackets the database may hold escaped
proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    format %.1f [ord::dbu_to_microns $value]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Note every start cell's master, place and status, so that the stage can show it changed none
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] cells at the start"

# List the free spares by master
# A spare is free while every input is on its island's tie net and its output has no load.
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
        continue
    }
    dict lappend free [[$inst getMaster] getName] $inst
}
dict for {master insts} $free {
    puts "eco: [llength $insts] free spares of $master"
}

# Read the patch table
set rows {}
set table [open $::env(ECO_TABLE)]
while {[gets $table line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq "" || [lindex $line 0] eq "hook"} {
        continue
    }
    lappend rows $line
}
close $table

# Resolve a table reference to a net of the base or a name of a new net
proc resolve {text} {
    lassign [split $text :] kind name
    set name [join [lrange [split $text :] 1 end] :]
    set block [ord::get_db_block]
    switch $kind {
        net {
            return [list new eco_$name]
        }
        flop {
            return [list new eco_${name}_qn]
        }
        hook {
            return [list old [find_net [dict get $::eco_hook $name]]]
        }
        qn {
            set inst [$block findInst [dict get $::eco_register $name]]
            return [list old [[$inst findITerm QN] getNet]]
        }
        pin {
            set parts [split $name /]
            set inst [$block findInst [join [lrange $parts 0 end-1] /]]
            return [list old [[$inst findITerm [lindex $parts end]] getNet]]
        }
    }
    error "eco: unknown reference $text"
}

# Find where each new cell wants to stand: the middle of the base's pins that it reads and drives
# Each pass moves a cell to the mean of its anchors and of the new cells it talks to, until the places settle.
set kinds {NAND2 NAND2 NOR2 NOR2 AND2 AND2 INV INV BUF BUFx2 BUFX4 BUFx4 AOI22 AOI22 OAI22 OAI22 XOR2 XOR2 FLOP SDFH}
set cells {}
foreach row $rows {
    set operation [lindex $row 0]
    if {$operation eq "gate"} {
        set name [lindex $row 2]
        set pins {}
        set near ""
        foreach assignment [lrange $row 3 end] {
            lassign [split $assignment =] pin text
            if {$pin eq "near"} {
                set near $text
            } else {
                dict set pins $pin $text
            }
        }
        dict set cells $name [dict create kind [lindex $row 1] pins $pins output eco_$name near $near]
    } elseif {$operation eq "flop"} {
        lassign $row - name domain data - near
        set near [expr {[string match near=* $near] ? [string range $near 5 end] : ""}]
        dict set cells $name [dict create kind FLOP domain $domain pins [dict create D $data] output eco_${name}_qn near $near]
    }
}
set anchors {}
foreach row $rows {
    lassign $row operation first second third
    if {$operation eq "move"} {
        lassign [resolve $first] - net
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lassign [$pin getAvgXY] - x y
                dict lappend anchors $third [list $x $y]
            }
        }
    } elseif {$operation eq "drive"} {
        set parts [split $first /]
        set inst [$block findInst [join [lrange $parts 0 end-1] /]]
        lassign [resolve $second] - net
        set target [string range $second [string first : $second]+1 end]
        dict lappend anchors $target [centre $inst]
    }
}
dict for {name cell} $cells {
    dict for {pin text} [dict get $cell pins] {
        lassign [resolve $text] age net
        if {$age eq "old"} {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                dict lappend anchors $name [centre [$driver getInst]]
            } else {
                foreach port [$net getBTerms] {
                    lassign [$port getFirstPinLocation] - x y
                    dict lappend anchors $name [list $x $y]
                }
            }
        }
    }
}

# Link each new cell to the new cells that it reads and that read it
set links {}
dict for {name cell} $cells {
    dict for {pin text} [dict get $cell pins] {
        if {[regexp {^(net|flop):(.*)$} $text - - source]} {
            dict lappend links $name $source
            dict lappend links $source $name
        }
    }
}
set places {}
dict for {name cell} $cells {
    if {[dict exists $anchors $name]} {
        set xs [lmap point [dict get $anchors $name] {lindex $point 0}]
        set ys [lmap point [dict get $anchors $name] {lindex $point 1}]
        dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
# Hold a cell that the table places near a net of the base at that net's driver
set pinned {}
dict for {name cell} $cells {
    if {[dict get $cell near] ne ""} {
        lassign [resolve [dict get $cell near]] - net
        dict set pinned $name [centre [[$net getFirstOutput] getInst]]
        dict set places $name [dict get $pinned $name]
    }
}
for {set pass 0} {$pass < 50} {incr pass} {
    dict for {name cell} $cells {
        if {[dict exists $pinned $name]} {
            continue
        }
        set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
        if {[dict exists $links $name]} {
            foreach other [dict get $links $name] {
                if {[dict exists $places $other]} {
                    lappend points [dict get $places $other]
                }
            }
        }
        if {[llength $points]} {
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Take the nearest free spare of each cell's kind, cells with more anchors first
proc nearest_free {kind place} {
    set best ""
    set best_distance Inf
    dict for {master insts} $::free {
        if {![string match "[dict get $::kinds $kind]*" $master]} {
            continue
        }
        foreach inst $insts {
            set gap [distance $place [centre $inst]]
            if {$gap < $best_distance} {
                set best $inst
                set best_distance $gap
            }
        }
    }
    return $best
}

proc take {name inst} {
    set master [[$inst getMaster] getName]
    dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $inst]
    dict set ::chosen $name $inst
    dict set ::places $name [centre $inst]
}

proc give_back {name} {
    set inst [dict get $::chosen $name]
    dict lappend ::free [[$inst getMaster] getName] $inst
    dict unset ::chosen $name
}

set ::free $free
set ::kinds $kinds
set ::places $places
set ::chosen {}
set order [lsort -integer -decreasing -index 1 [lmap name [dict keys $cells] {
    list $name [expr {[dict exists $anchors $name] ? [llength [dict get $anchors $name]] : 0}]
}]]
foreach entry $order {
    set name [lindex $entry 0]
    set kind [dict get $cells $name kind]
    if {![dict exists $::places $name]} {
        error "eco: no place for $name"
    }
    set best [nearest_free $kind [dict get $::places $name]]
    if {$best eq ""} {
        error "eco: no free spare of kind $kind for $name"
    }
    take $name $best
}

# Pull the chosen spares together
# Each pass moves a cell to the free spare of its kind nearest the middle of its anchors and of the spares that
# its new neighbours took, when that is nearer than its own; spread-out choices gave long wires on weak spares.
proc target {name} {
    if {[dict exists $::pinned $name]} {
        return [dict get $::pinned $name]
    }
    set points [expr {[dict exists $::anchors $name] ? [dict get $::anchors $name] : {}}]
    if {[dict exists $::links $name]} {
        foreach other [dict get $::links $name] {
            lappend points [dict get $::places $other]
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set ::anchors $anchors
set ::links $links
set ::pinned $pinned
for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach name [dict keys $cells] {
        set place [target $name]
        set current [dict get $::chosen $name]
        set best [nearest_free [dict get $cells $name kind] $place]
        if {$best ne "" && [distance $place [centre $best]] + 200 < [distance $place [centre $current]]} {
            give_back $name
            take $name $best
            incr moved
        }
    }
    puts "eco: pass $pass moved $moved cells to nearer spares"
    if {!$moved} {
        break
    }
}
set free $::free
set chosen $::chosen
set places $::places
dict for {name inst} $chosen {
    puts "eco: $name ([dict get $cells $name kind]) takes [$inst getName] [[$inst getMaster] getName],\
        [microns [distance [target $name] [centre $inst]]] um from the middle of its connections"
}

# Free the chosen spares' inputs from their tie nets
# Spares and their tie nets are kept from the flow's repairs by dont_touch, which also bars rewiring, so it is
# lifted here and given back to the used spares once they are connected.
set ::touched {}
dict for {name inst} $chosen {
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
}
dict for {name inst} $chosen {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] 1
            $pin disconnect
        }
    }
}

# Make the new nets
proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    dict set ::touched $name 1
    return $net
}

# Connect each new cell
set output_pins {Y Y QN QN}
dict for {name cell} $cells {
    set inst [dict get $chosen $name]
    set output_pin [expr {[dict get $cell kind] eq "FLOP" ? "QN" : "Y"}]
    [$inst findITerm $output_pin] connect [new_net [dict get $cell output]]
    dict for {pin text} [dict get $cell pins] {
        lassign [resolve $text] age net
        if {$age eq "new"} {
            set net [new_net $net]
        }
        dict set ::touched [$net getName] 1
        [$inst findITerm $pin] connect $net
    }
}

# Move loads and drive pins as the table says
foreach row $rows {
    lassign $row operation first second third
    if {$operation eq "move"} {
        lassign [resolve $first] - from
        set to [new_net [lindex [resolve $second] 1]]
        set gate [dict get $chosen $third]
        set moved 0
        foreach pin [$from getITerms] {
            if {[$pin isInputSignal] && [$pin getInst] ne $gate} {
                $pin disconnect
                $pin connect $to
                incr moved
            }
        }
        dict set ::touched [$from getName] 1
        puts "eco: moved $moved loads of [$from getName] ($first) behind [$gate getName]"
    } elseif {$operation eq "drive"} {
        set parts [split $first /]
        set inst [$block findInst [join [lrange $parts 0 end-1] /]]
        set pin [$inst findITerm [lindex $parts end]]
        set old [$pin getNet]
        $pin disconnect
        set net [new_net [lindex [resolve $second] 1]]
        $pin connect $net
        dict set ::touched [$old getName] 1
        puts "eco: [$inst getName]/[lindex $parts end] moved from [$old getName] to [$net getName]"
    }
}

# Clock each new register from the nearest leaf of its own clock's tree
proc clock_leaves {port} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        set registers 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set master [[[$pin getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master kind]} {
                foreach output [[$pin getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inverted ^ ($kind ne "BUF")}]]
                    }
                }
            } elseif {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "CLK"} {
                set registers 1
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

set ring_registers {}
foreach register [all_registers -cells -clock ring_clk] {
    dict set ring_registers [[sta::sta_to_db_inst $register] getName] 1
}
dict for {name cell} $cells {
    if {[dict get $cell kind] ne "FLOP"} {
        continue
    }
    set inst [dict get $chosen $name]
    set here [centre $inst]
    set domain [dict get $cell domain]
    set best ""
    set best_distance Inf
    foreach net [clock_leaves $domain] {
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
                set gap [distance $here [centre [$pin getInst]]]
                if {$gap < $best_distance} {
                    set best $net
                    set best_distance $gap
                }
            }
        }
    }
    [$inst findITerm CLK] connect $best
    dict set ::touched [$best getName] 1
    puts "eco: clocked $name from $domain leaf [$best getName], whose nearest register is [microns $best_distance] um away"

    # Stitch it into the chain ahead of the nearest register of its own clock
    set target ""
    set best_distance Inf
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || [string match spare_* [$other getName]]} {
            continue
        }
        if {[dict exists $ring_registers [$other getName]] != ($domain eq "ring_clk")} {
            continue
        }
        if {[[$other findITerm SI] getNet] eq "NULL"} {
            continue
        }
        set gap [distance $here [centre $other]]
        if {$gap < $best_distance} {
            set target $other
            set best_distance $gap
        }
    }
    set chain [[$target findITerm SI] getNet]
    set scan_enable [[$target findITerm SE] getNet]
    [$target findITerm SI] disconnect
    [$inst findITerm SI] connect $chain
    [$target findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect $scan_enable
    dict set ::touched [$chain getName] 1
    dict set ::touched [$scan_enable getName] 1
    puts "eco: stitched $name into the chain ahead of [$target getName], [microns $best_distance] um away"
}

# Keep the used spares from later repairs, as the free ones are
dict for {name inst} $chosen {
    $inst setDoNotTouch 1
}

# Check that no start cell changed master, place or status
set changed 0
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]] ne $start} {
        puts "eco: ERROR $name changed"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco: $changed start cells changed, or cells were added or removed"
}

# Read the constraints again, so that exceptions by name take in the new registers
# They name the spare that holds the pending copy, as the sign-off configuration's crossing entries do, so both
# must follow a change of the spares taken.
source $::env(TOP_SDC_FILE)
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
if {$isolate_pending_copy ne [[dict get $chosen pending_isolate] getName]} {
    error "eco: the constraints name $isolate_pending_copy for the pending ISOLATE copy, the stage took\
        [[dict get $chosen pending_isolate] getName]; name it in the constraints and the sign-off configuration"
}

# Route the touched nets again, every other wire as it stands
set rerouted {}
dict for {name -} $::touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted $net
    }
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M7"}]
set_routing_layers -signal M2-$top_layer
global_route -start_incremental -allow_congestion
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
puts "eco: [llength $rerouted] nets routed again: [lsort [lmap net $rerouted {$net getName}]]"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

# Route the nets of any marker again from scratch
# The router can leave a few markers where a touched net passes crowded neighbours (two shorts and three end-of-line
# faults at the west end of the channel in the first trial), and extraction refuses a layout with a short.
for {set round 1} {$round <= 3} {incr round} {
    set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set marked {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
        dict set marked $name 1
    }
    close $report
    if {![dict size $marked]} {
        break
    }
    puts "eco: round $round routes again the nets of the markers: [dict keys $marked]"
    global_route -start_incremental -allow_congestion
    dict for {name -} $marked {
        set net [find_net $name]
        lappend rerouted $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}

# Report the new paths
estimate_parasitics -global_routing
set new_pins {}
foreach name [dict keys $chosen] {
    set inst [dict get $chosen $name]
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend new_pins [$inst getName]/[[$pin getMTerm] getName]
        }
    }
}
report_checks -through [get_pins $new_pins] -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -through [get_pins $new_pins] -path_delay min -group_path_count 5 -digits 1 -format end

# List the spares that the ECO used, for the views and the record
set listing [open $::env(RESULTS_DIR)/eco_spares.txt w]
dict for {name inst} $chosen {
    lassign [centre $inst] x y
    puts $listing [join [list [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient] $name] \t]
}
close $listing

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb with [dict size $chosen] spares used"
