# Placement gate

set database $::env(GATE_DB)
set sdc $::env(GATE_SDC)
set failed {}

proc verdict {check problems} {
    global failed
    if {[llength $problems] == 0} {
        puts "gate: $check PASS"
        return
    }
    puts "gate: $check FAIL"
    foreach problem [lrange $problems 0 19] {
        puts "gate:   $problem"
    }
    if {[llength $problems] > 20} {
        puts "gate:   and [expr {[llength $problems] - 20}] more"
    }
    lappend failed $check
}

# Load the cells and the placed design
foreach library $::env(GATE_LIBERTY) {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
puts "gate: checking $database against $sdc"

# Read the constraints in the functional mode, with every object query strict
# A query that matches nothing is only a warning in the timer, so it is raised to an error while the file is read.
set queries {get_ports get_cells get_pins get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::loose_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
set ::env(SIGNOFF_MODE) func
set problems {}
if {[catch {read_sdc $sdc} message]} {
    lappend problems $message
}
foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
}
verdict "constraints match" $problems
set constraints_read [expr {[llength $problems] == 0}]

# Check for unconstrained endpoints and other gaps in the constraints
# check_setup prints nothing on a clean design, so any line it prints is a problem.
set problems {}
if {!$constraints_read} {
    lappend problems "not run, because the constraints were not read"
} else {
    with_output_to_variable report {check_setup -verbose}
    set lines {}
    set spare_clocks 0
    foreach line [split [string trim $report] "\n"] {
        set line [string trim $line]
        if {[regexp {^spare_[0-9]+_flop[0-9]+/CLK$} $line]} {
            incr spare_clocks
        } elseif {$line ne ""} {
            lappend lines $line
        }
    }

    # Leave out the spare flops' clock pins, which are tied low until a fix clocks them
    # The unclocked pins' count goes too when the spares are all it counted.
    foreach line $lines {
        if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} {
            continue
        }
        lappend problems $line
    }
    if {$spare_clocks} {
        puts "gate: $spare_clocks spare flops' clock pins, tied low, left out of the unclocked pins"
    }
}
verdict "constrained endpoints" $problems

# Check the macros: fixed, inside the core, on the row and site grid, apart
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] grid_x grid_y
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
        lappend problems "$name is $status, not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems [format "%s at (%.3f %.3f %.3f %.3f) lies outside the core" $name \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    if {([$box xMin] - $grid_x) % $site_width != 0 || ([$box yMin] - $grid_y) % $row_height != 0} {
        lappend problems [format "%s at (%.3f %.3f) is off the site grid" $name \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
if {[llength $macros] == 0} {
    lappend problems "no macro found"
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "gate: [llength $macros] macros"
verdict "macros legal" $problems

# Check that every supply pin of every instance is on a supply net
set problems {}
set instances 0
foreach inst [$block getInsts] {
    incr instances
    set kinds {}
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        } else {
            lappend kinds $kind
        }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
        lappend problems "[$inst getName] ([[$inst getMaster] getName]) lacks a connected power or ground pin"
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend problems "supply net $name has no grid"
    }
}
puts "gate: $instances instances"
verdict "supplies connected" $problems

# Report the verdict
if {[llength $failed]} {
    puts "gate: FAIL ([join $failed {, }])"
    exit 1
}
puts "gate: PASS"
