# Input paths to clock gate enables

set top $::env(ENABLES_TOP)
set netlist $::env(ENABLES_NETLIST)
set sdc $::env(ENABLES_SDC)
set work $::env(ENABLES_WORK)
set boxes [expr {[info exists ::env(ENABLES_BOXES)] ? $::env(ENABLES_BOXES) : {}}]

proc plural {number thing} {
    return "$number $thing[expr {$number == 1 ? {} : {s}}]"
}

proc stop {message} {
    puts "gate enables: FAIL, $message"
    exit 1
}

# Write an abstract with the ports of each partition netlist, so that the partition links as a box
# The ports come from the module's header alone. A box has no timing arcs unless its Liberty view is read too.
file mkdir $work
set box_lefs {}
foreach box_netlist $boxes {
    if {[catch {open $box_netlist} channel]} {
        stop "cannot read $box_netlist: $channel"
    }
    set module ""
    set pins {}
    while {[gets $channel line] >= 0} {
        if {$module eq "" && [regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp {^\s*(wire|reg|assign|endmodule)\b} $line] || [regexp {^\s*[A-Za-z_][A-Za-z0-9_$]*\s+\\?\S+\s*\(} $line]} {
            break
        }
        if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction high low names]} {
            continue
        }
        foreach name [split [string map {" " ""} $names] ","] {
            if {$high eq ""} {
                lappend pins $name $direction
                continue
            }
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend pins "$name\[$bit\]" $direction
            }
        }
    }
    close $channel
    if {$module eq "" || [llength $pins] == 0} {
        stop "no module header with ports in $box_netlist"
    }
    set box_lef [file join $work ${module}_box.lef]
    set lef [open $box_lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO $module\n  CLASS BLOCK ;\n  SIZE 1 BY 1 ;"
    foreach {pin direction} $pins {
        puts $lef "  PIN $pin\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n  END $pin"
    }
    puts $lef "END $module\nEND LIBRARY"
    close $lef
    lappend box_lefs $box_lef
    puts "gate enables: $module from the header of $box_netlist, [expr {[llength $pins] / 2}] port bits"
}

# Load the cells and the netlist
foreach lef [concat $::env(ENABLES_LEFS) $box_lefs] {
    read_lef $lef
}
foreach library $::env(ENABLES_LIBERTY) {
    read_liberty $library
}
read_verilog $netlist
if {[catch {link_design $top} message]} {
    stop "cannot link $top from $netlist: $message"
}
puts "gate enables: read $netlist ($top)"

# Name each box and whether its Liberty view was read
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr masters $master
    }
}
dict for {master copies} $masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        puts "gate enables: $master ($copies copies) is a black box, so no path runs through it"
    } else {
        puts "gate enables: $master ($copies copies) from its Liberty view"
    }
}

# Read the constraints in the functional mode
set ::env(SIGNOFF_MODE) func
if {[catch {read_sdc $sdc} message]} {
    stop "cannot read $sdc: $message"
}
puts "gate enables: read $sdc in the func mode"

# Find the clock gates and their enable pins
# The kit's ICG cells name ENA as clock_gate_enable_pin; SE is the test enable and is left out.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
    stop "no clock gate (ICG cell) in $top"
}
set enables {}
foreach gate $gates {
    set pin [get_pins -quiet [get_full_name $gate]/ENA]
    if {[llength $pin] != 1} {
        stop "clock gate [get_full_name $gate] ([get_property $gate ref_name]) has no pin ENA"
    }
    lappend enables $pin
}

# Take every input port but the clocks
set inputs {}
foreach port [all_inputs -no_clocks] {
    dict set inputs [get_full_name $port] 1
}
if {[dict size $inputs] == 0} {
    stop "no data input port in $top"
}
set clock_ports {}
foreach port [all_inputs] {
    if {![dict exists $inputs [get_full_name $port]]} {
        lappend clock_ports [get_full_name $port]
    }
}
puts "gate enables: [llength $gates] clock gates, [dict size $inputs] data input ports, clocks [join $clock_ports {, }] left out"

# Follow each enable back to the input ports that reach it, then time each pair
# The fan-in follows the timing graph, so a port that the case analysis holds constant drops out. A pair that
# the timer still finds no path for is listed apart and does not fail the check.
set found {}
set blocked {}
foreach pin $enables {
    set endpoint [get_full_name $pin]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set port [get_full_name $start]
        if {![get_property $start is_port] || ![dict exists $inputs $port]} {
            continue
        }
        set paths [find_timing_paths -from [get_ports $port] -to $pin -path_delay max -unconstrained]
        if {[llength $paths] == 0} {
            lappend blocked [list $port $endpoint]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend found [list $port $endpoint $slack $arrival]
    }
}

# List the paths, by port and gate
set listing [open [file join $work paths.tsv] w]
puts $listing "port\tenable\tslack_ps\tdelay_ps"
foreach path [lsort -index 1 [lsort -index 0 $found]] {
    lassign $path port endpoint slack arrival
    if {[string is double -strict $slack] && abs($slack) < 1e29} {
        set figure [format "slack %.1f ps" $slack]
    } else {
        set figure [format "unconstrained, delay %.1f ps" $arrival]
    }
    puts "gate enables: path $port -> $endpoint, $figure"
    puts $listing [format "%s\t%s\t%s\t%.1f" $port $endpoint \
        [expr {[string is double -strict $slack] && abs($slack) < 1e29 ? [format %.1f $slack] : "-"}] $arrival]
}
close $listing
foreach pair $blocked {
    puts "gate enables: connected but not timed [lindex $pair 0] -> [lindex $pair 1]"
}

# Fail on any path
if {[llength $found] > 0} {
    set ports [llength [lsort -unique [lmap path $found {lindex $path 0}]]]
    set pins [llength [lsort -unique [lmap path $found {lindex $path 1}]]]
    stop "[plural [llength $found] path] from [plural $ports {input port}] to [plural $pins {clock gate enable}]"
}
puts "gate enables: PASS, no input port reaches the enable of any of the [llength $gates] clock gates"
