# Hold slack at FF of the top's endpoints

set start_time [clock milliseconds]
set stage $::env(HOLD_STAGE)
set output $::env(HOLD_OUTPUT)

proc progress {message} {
    set seconds [expr {([clock milliseconds] - $::start_time) / 1000.0}]
    puts [format "hold %s: %s (%.1f s)" $::stage $message $seconds]
}

proc fail {message} {
    puts "hold $::stage: FAIL, $message"
    exit 1
}

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

if {![file readable $::env(HOLD_SDC)]} {
    fail "cannot read $::env(HOLD_SDC)"
}

switch -- $stage {
    placed {
        # Load both repair corners, the database after the clock tree and the constraints that its hook left
        # 4_cts.sdc holds the reference pins that the port budgets took when the hook read the constraints, before
        # its clock edits; sourcing the constraints again would pick other pins.
        define_corners slow fast
        foreach corner {slow fast} variable {HOLD_SLOW_LIBERTY HOLD_FAST_LIBERTY} {
            foreach liberty $::env($variable) {
                read_liberty -corner $corner $liberty
            }
        }
        read_db $::env(HOLD_DB)
        source $::env(HOLD_RC)
        set ::clock_tree_built 1
        estimate_parasitics -placement
        read_sdc $::env(HOLD_SDC)
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set scene_args {-corner fast}
        progress "read $::env(HOLD_DB) with placement-estimated parasitics and [file tail $::env(HOLD_SDC)]"

        # Compare the worst slacks with the last ones that the hook reported
        set input [open $::env(HOLD_LOG)]
        set text [read $input]
        close $input
        set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        set hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        set logged_setup [lindex [regexp -all -inline -line {^worst slack max (-?[0-9.]+)$} $text] end]
        set logged_hold [lindex [regexp -all -inline -line {^worst slack min (-?[0-9.]+)$} $text] end]
        if {$logged_setup eq "" || $logged_hold eq ""} {
            fail "no worst slack lines in $::env(HOLD_LOG)"
        }
        progress "worst setup $setup ps and hold $hold ps at both corners, the hook's log $logged_setup ps and $logged_hold ps"
        if {$setup != $logged_setup || $hold != $logged_hold} {
            fail "the session does not reproduce the hook's timing (setup $setup against $logged_setup ps, hold $hold against $logged_hold ps)"
        }
    }
    routed {
        # Load the fast corner, both routed netlists and each partition copy's own parasitics, as flat timing does
        foreach liberty $::env(HOLD_LIBERTY) {
            read_liberty $liberty
        }
        read_verilog $::env(HOLD_PARTITION_NETLIST)
        read_verilog $::env(HOLD_TOP_NETLIST)
        link_design pecan_tlu
        read_spef $::env(HOLD_TOP_SPEF)
        set copies [lmap inst [get_cells -filter "ref_name == tlu_quadrant" *] {get_full_name $inst}]
        if {[llength $copies] != 4} {
            fail "found [llength $copies] partition copies, expected 4"
        }
        foreach copy $copies {
            read_spef -path $copy $::env(HOLD_PARTITION_SPEF)
        }

        # Take the port budgets from the mean clock arrival at the top's own registers, as sign-off and flat timing do
        set ::SIGNOFF_MODE func
        set ::clock_tree_built 1
        set input [open $::env(HOLD_SDC)]
        set constraints [read $input]
        close $input
        set hook "source /opt/signoff/sdc.tcl"
        if {[string first $hook $constraints] < 0} {
            fail "$::env(HOLD_SDC) does not source the port budget procedures"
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
        set copy_sdc [file rootname $output]_constraints.sdc
        set channel [open $copy_sdc w]
        puts $channel [string map [list $hook "$hook\n$top_only"] $constraints]
        close $channel
        source $copy_sdc
        set_propagated_clock [all_clocks]
        set scene_args {}
        progress "read [file tail $::env(HOLD_TOP_NETLIST)] with [join $copies {, }] and their parasitics"
        progress [format "worst hold %.1f ps over both levels" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    default {
        fail "unknown stage $stage"
    }
}

# Find the endpoints that the top's input ports reach
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ring_clk}} {
        lappend data_inputs $port
    }
}
set port_fed [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    dict set port_fed [plain $pin] 1
}
progress "[dict size $port_fed] endpoints behind the top's input ports"

# Sort an endpoint into its kind of path
# A partition's scan input ends a scan hop, like a flop's SI.
proc kind_of {name master} {
    if {[regexp {^u_quadrant[0-3]/([^/]+)$} $name -> pin]} {
        return [expr {[string match scan_in* $pin] ? "scan" : "partition"}]
    }
    if {[string match */SI $name] && [string match SDF* $master]} {
        return scan
    }
    if {[regexp {^u_writeback_(west|east)\.} $name]} {
        return writeback
    }
    if {[dict exists $::port_fed $name]} {
        return port
    }
    return internal
}

# Write the worst hold path's slack at each endpoint of the top
set ends [find_timing_paths -path_delay min {*}$scene_args -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
    fail "no hold path found"
}
set rows [dict create]
foreach end $ends {
    set pin [get_property $end endpoint]
    set name [plain $pin]
    if {[string match {u_quadrant[0-3]/*/*} $name]} {
        continue
    }
    set master ""
    if {[string match */SI $name]} {
        set master [get_property [get_property $pin instance] ref_name]
    }
    dict set rows $name [list [kind_of $name $master] [get_property $end slack] [plain [get_property $end startpoint]]]
}

# Add each partition pin's worst path through it, since flat timing ends no path there
if {$stage eq "routed"} {
    foreach copy $copies {
        foreach pin [get_pins $copy/*] {
            set name [plain $pin]
            if {[get_property $pin direction] ne "input" || [dict exists $rows $name] || [string match */core_clk $name]} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {[regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $slack] && abs($slack) < 1e6} {
                dict set rows $name [list [kind_of $name ""] $slack -]
            }
        }
    }
}

set channel [open $output w]
puts $channel "endpoint\tkind\tslack_ps\tstartpoint"
set tally [dict create]
dict for {name row} $rows {
    lassign $row kind slack startpoint
    puts $channel [format "%s\t%s\t%.3f\t%s" $name $kind $slack $startpoint]
    dict incr tally $kind
}
close $channel
progress "[dict size $rows] endpoints of the top written to $output"
dict for {kind count} $tally {
    progress "  $kind: $count"
}
puts "hold $stage: PASS, [dict size $rows] endpoints"
