# Clock plan of the top

set start_time [clock milliseconds]
set kind $::env(PLAN_KIND)
set corner $::env(PLAN_CORNER)
set output $::env(PLAN_OUTPUT)
file mkdir $output
set summary [open $output/summary.txt w]

proc progress {message} {
    set seconds [expr {([clock milliseconds] - $::start_time) / 1000.0}]
    puts [format "clock plan: %s (%.1f s)" $message $seconds]
}

proc note {message} {
    puts "clock plan: $message"
    puts $::summary "clock plan: $message"
}

proc fail {message} {
    puts "clock plan: FAIL, $message"
    puts $::summary "clock plan: FAIL, $message"
    close $::summary
    exit 1
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# Return a timing property as a number, or "" where the pin has no timed path
proc timed_value {object property} {
    set value [get_property $object $property]
    if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Read the cell libraries
foreach file [concat $::env(PLAN_LIBERTY) $::env(PLAN_SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach liberty $::env(PLAN_LIBERTY) {
    read_liberty $liberty
}

# Give the constraints a mean that leaves the partitions' registers out
# Sign-off reads each partition as one macro, so the top's port budgets count from its own registers alone. A
# database reads the partitions as macros, which the procedures skip already, and a flat netlist needs the filter.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set input [open $::env(PLAN_SDC)]
set constraints [read $input]
close $input
set hook "source /opt/signoff/sdc.tcl"
if {[string first $hook $constraints] < 0} {
    fail "$::env(PLAN_SDC) does not source the port budget procedures"
}
set top_only {
rename ::clock_arrival::sinks ::clock_arrival::all_sinks
proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::all_sinks $clock] {
        dict for {pin time} $pins {
            if {![string match {u_quadrant[0-3]/*} [get_full_name $pin]]} {
                dict set found $corner $pin $time
            }
        }
    }
    return $found
}
}
set constraints_copy $output/constraints.sdc
set channel [open $constraints_copy w]
puts $channel [string map [list $hook "$hook\n$top_only"] $constraints]
close $channel

switch -- $kind {
    placed {
        # Read the database and estimate its wires before the constraints, so that the mean is taken on them
        set parasitics $::env(PLAN_PARASITICS)
        if {$parasitics ni {placement global_routing}} {
            fail "unknown parasitics $parasitics"
        }
        if {![file readable $::env(PLAN_DB)]} {
            fail "cannot read $::env(PLAN_DB)"
        }
        read_db $::env(PLAN_DB)
        source $::env(PLAN_RC)
        estimate_parasitics -$parasitics
        source $constraints_copy
        set_propagated_clock [all_clocks]
        if {[info exists ::env(PLAN_FLAT_STEM)] && $::env(PLAN_FLAT_STEM) ne ""} {
            estimate_parasitics -$parasitics -spef_file $::env(PLAN_FLAT_STEM).spef
            write_verilog $::env(PLAN_FLAT_STEM).v
            progress "wrote $::env(PLAN_FLAT_STEM).v and .spef for a flat session"
        } else {
            estimate_parasitics -$parasitics
        }
        note "$corner, [file tail $::env(PLAN_DB)] with $parasitics estimates, partitions as their timing views"
    }
    flat {
        # Read both netlists as one design, with the top's wires and each partition copy's own
        foreach file {PLAN_TOP_NETLIST PLAN_TOP_SPEF PLAN_PARTITION_NETLIST PLAN_PARTITION_SPEF} {
            if {![file readable $::env($file)]} {
                fail "cannot read $::env($file)"
            }
        }
        read_verilog $::env(PLAN_PARTITION_NETLIST)
        read_verilog $::env(PLAN_TOP_NETLIST)
        link_design pecan_tlu
        read_spef $::env(PLAN_TOP_SPEF)
        set copies [lmap inst [get_cells -filter "ref_name == tlu_quadrant" *] {get_full_name $inst}]
        if {[llength $copies] != 4} {
            fail "found [llength $copies] partition copies, expected 4"
        }
        foreach copy $copies {
            read_spef -path $copy $::env(PLAN_PARTITION_SPEF)
        }
        source $constraints_copy
        set_propagated_clock [all_clocks]
        note "$corner, flat: [file tail $::env(PLAN_TOP_NETLIST)] and [file tail $::env(PLAN_TOP_SPEF)] with\
              [file tail $::env(PLAN_PARTITION_NETLIST)] and [file tail $::env(PLAN_PARTITION_SPEF)] in [join $copies {, }]"
    }
    default {
        fail "unknown kind $kind"
    }
}
set period [get_property [get_clocks core_clk] period]
progress [format "read the design, core_clk period %.1f ps" $period]

# Check for timed paths and a built tree
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
    fail "no timed path"
}
note [format "worst setup slack %.1f ps, from %s to %s" [get_property [lindex $worst 0] slack] \
    [plain [get_property [lindex $worst 0] startpoint]] [plain [get_property [lindex $worst 0] endpoint]]]
if {![llength [info procs ::clock_arrival::sinks]]} {
    fail "the port budget procedures leave no ::clock_arrival::sinks"
}
set found [::clock_arrival::sinks core_clk]
if {[dict size $found] != 1} {
    fail "the tree's sinks come at [dict size $found] corners, expected 1"
}
set latency [dict create]
set sink_pin [dict create]
dict for {pin time} [lindex $found 1] {
    dict set latency [plain $pin] $time
    dict set sink_pin [plain $pin] $pin
}
if {![dict size $latency]} {
    fail "core_clk reaches no register of the top"
}
set straight 0
foreach pin [dict values $sink_pin] {
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
        incr straight
    }
}
if {$straight} {
    fail "$straight of [dict size $latency] registers are clocked straight from a port, so the database has no clock tree"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
set bar [expr {0.05 * $period}]
note [format "reference: mean clock arrival %.1f ps at %d rising-edge core_clk registers of the top" $mean [dict size $latency]]

# Find the registers on port paths
# Input paths count where a register's check ends them, outside any delay limit; output ports count where a
# delay is timed to them, with every register in their fan-in. The timer times scan_in to the chain heads' scan
# inputs in the functional mode too, so those heads are kept apart from the registers that a data port reaches.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ring_clk}} {
        lappend data_inputs $port
    }
}
set port_registers [dict create]
set apart 0
set ends [find_timing_paths -from $data_inputs -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
foreach end $ends {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
        continue
    }
    set name [plain [[$end target_clk_path] pin]]
    if {![dict exists $latency $name]} {
        incr apart
        continue
    }
    set scan_only [expr {[string match */SI [plain [get_property $end endpoint]]]
                         && [string match scan_in* [plain [get_property $end startpoint]]]}]
    if {!$scan_only} {
        dict set port_registers $name input
    } elseif {![dict exists $port_registers $name]} {
        dict set port_registers $name scan
    }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_output_delay]} {
        lappend outputs [get_property $end endpoint]
    }
}
if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        set name [plain $pin]
        if {[dict exists $latency $name]} {
            if {![dict exists $port_registers $name] || [dict get $port_registers $name] eq "scan"} {
                dict set port_registers $name output
            } elseif {[dict get $port_registers $name] eq "input"} {
                dict set port_registers $name both
            }
        }
    }
}
if {![dict size $port_registers]} {
    fail "no register on a port path ([llength $ends] ends of input paths, [llength $outputs] timed outputs)"
}
progress "[dict size $port_registers] port registers from [llength $ends] ends of input paths and\
          [llength $outputs] timed outputs; $apart input path ends are no sink of the tree"

# Sort the port registers into groups and find each group's earliest and latest
set groups {
    rdata     {^u_loader_core\.u_axi_master\.g_rdata}
    ar        {^u_loader_core\.u_axi_master\.(ar|skid)_}
    writeback {^u_writeback_(west|east)\.}
    read      {^u_read_station[0-3]\.}
    other     {}
    scan      -
}
foreach {group pattern} $groups {
    set stats($group) [list 0 1e9 "" -1e9 "" 0]
}
set rows [open $output/port_registers.tsv w]
puts $rows "register\tgroup\tside\tlatency_ps\tafter_mean_ps"
set worst_off 0.0
set worst_name ""
foreach name [lsort -dictionary [dict keys $port_registers]] {
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    foreach {group pattern} $groups {
        if {$pattern eq "" || [regexp $pattern $instance]} {
            break
        }
    }
    if {[dict get $port_registers $name] eq "scan"} {
        set group scan
    }
    set off [expr {[dict get $latency $name] - $mean}]
    puts $rows [format "%s\t%s\t%s\t%.2f\t%.2f" $instance $group [dict get $port_registers $name] [dict get $latency $name] $off]
    lassign $stats($group) count low low_name high high_name over
    incr count
    if {$off < $low} {
        set low $off
        set low_name $instance
    }
    if {$off > $high} {
        set high $off
        set high_name $instance
    }
    if {abs($off) > $bar} {
        incr over
    }
    set stats($group) [list $count $low $low_name $high $high_name $over]
    if {abs($off) > abs($worst_off)} {
        set worst_off $off
        set worst_name $instance
    }
}
close $rows
foreach {group pattern} $groups {
    lassign $stats($group) count low low_name high high_name over
    if {$count == 0} {
        note "port group $group: no register"
        continue
    }
    note [format "port group %s: %d registers from %+.1f to %+.1f ps against the mean, %d over %.2f ps; earliest %s,\
                  latest %s" $group $count $low $high $over $bar $low_name $high_name]
}
note [format "port registers: %d, farthest from the mean %s at %+.1f ps" [dict size $port_registers] $worst_name $worst_off]

# Find the spread of core_clk at register clock pins, over both levels where the partitions are flat
set earliest 1e9
set latest -1e9
set top_earliest 1e9
set top_latest -1e9
set count 0
set top_count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne "core_clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_name [plain $pin]
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_name [plain $pin]
    }
    incr count
    if {![string match {u_quadrant[0-3]/*} [get_full_name $pin]]} {
        set top_earliest [expr {min($top_earliest, $arrival)}]
        set top_latest [expr {max($top_latest, $arrival)}]
        incr top_count
    }
}
if {$top_count == 0} {
    fail "no core_clk register clock pin found"
}
note [format "top's own core_clk registers %d, late arrival from %.1f to %.1f ps, spread %.1f ps" $top_count \
    $top_earliest $top_latest [expr {$top_latest - $top_earliest}]]
if {$kind eq "flat"} {
    note [format "skew at flops: core_clk at %d registers of both levels from %.1f to %.1f ps, skew %.1f ps" $count \
        $earliest $latest [expr {$latest - $earliest}]]
    note "skew at flops: earliest $earliest_name, latest $latest_name"
}

# Count the hold cells at the top and the worst setup slack through each
# Hold repair names its buffers hold<N> and the delay cells come only from repairs, since synthesis and the tree
# builder may not use them. Spares are left out.
set hold_cells {}
foreach cell [get_cells *] {
    set name [plain $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^hold[0-9]+$} $name] || ([string match HB* $master] && ![string match spare_* $name])} {
        lappend hold_cells $cell
    }
}
if {![llength $hold_cells]} {
    fail "no hold cell at the top"
}

# Trace each hold cell back through buffers to the port or cell that feeds its chain
# A chain that a register starts is named by the register's unit, the first two levels of its name. Behind a
# logic cell, whose flat name tells no unit, the chain is named by the start of the worst hold path through it.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return top
    }
    join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}

proc start_of {pin} {
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {![llength $ends]} {
        return "logic, no hold path"
    }
    set start [[lindex $ends 0] startpoint]
    set name [plain $start]
    if {[llength [get_ports -quiet $name]]} {
        return "logic after [regsub {\[[0-9]+\]$} $name {}]"
    }
    if {[regexp {^(u_quadrant[0-9]+)/} $name]} {
        return "logic after partition"
    }
    return "logic after register [unit_of $name]"
}

proc chain_origin {cell} {
    set first $cell
    for {set step 0} {$step < 64} {incr step} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} {
            return [start_of [get_pins -of_objects $first -filter "direction == output"]]
        }
        set net [get_nets -of_objects $input]
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} {
            return [regsub {\[[0-9]+\]$} [plain [lindex $port 0]] {}]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return undriven
        }
        set cell [get_cells -of_objects [lindex $driver 0]]
        set master [get_property $cell ref_name]
        if {$master eq "tlu_quadrant"} {
            return partition
        }
        if {[regexp {^(SDF|DFF)} $master]} {
            return "register [unit_of [plain $cell]]"
        }
        if {![regexp {^(HB|BUF)} $master]} {
            return [start_of [get_pins -of_objects $first -filter "direction == output"]]
        }
    }
    return [start_of [get_pins -of_objects $first -filter "direction == output"]]
}

# Bin the hold cells by their setup slack and list each one
set limit $::env(PLAN_HOLD_SETUP_PS)
set tight 0
set untimed 0
set bins [dict create negative 0 under_15 0 under_limit 0 above 0]
set origins [dict create]
set rows [open $output/hold_cells.tsv w]
puts $rows "cell\tmaster\tworst_setup_slack_ps\torigin"
foreach cell $hold_cells {
    set name [plain $cell]
    set slack [timed_value [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    set origin [chain_origin $cell]
    puts $rows [format "%s\t%s\t%s\t%s" $name [get_property $cell ref_name] [expr {$slack eq "" ? "-" : [format %.2f $slack]}] $origin]
    if {$slack eq ""} {
        incr untimed
        continue
    }
    if {$slack < 0} {
        dict incr bins negative
    } elseif {$slack < 15} {
        dict incr bins under_15
    } elseif {$slack < $limit} {
        dict incr bins under_limit
    } else {
        dict incr bins above
    }
    if {$slack < $limit} {
        incr tight
        dict incr origins $origin
    }
}
close $rows
if {$untimed == [llength $hold_cells]} {
    fail "no hold cell lies on a timed path"
}
note "hold cells at the top: [llength $hold_cells], $untimed on no timed path"
note [format "hold cells under %s ps of setup slack at %s: %d (%d negative, %d from 0 to 15 ps, %d from 15 to %s ps)" \
    $limit $corner $tight [dict get $bins negative] [dict get $bins under_15] [dict get $bins under_limit] $limit]
set by_origin {}
foreach origin [lsort [dict keys $origins]] {
    lappend by_origin "$origin [dict get $origins $origin]"
}
note "hold cells under $limit ps by the start of their chain: [join $by_origin {, }]"
close $summary
progress "wrote $output"
puts "clock plan: done, $kind $corner"
