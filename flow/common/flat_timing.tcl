# Flat timing across the top and its partitions

set reports $::env(FLAT_REPORTS)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
file mkdir $reports
set summary [open $reports/summary.txt w]

proc note {channel text} {
    puts $text
    puts $channel $text
}

# Load one corner, both final netlists and the top as one design
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pecan_tlu

# Annotate the top's wires and each partition copy's own
read_spef $::env(FLAT_TOP_SPEF)
set copies {}
foreach inst [get_cells -filter "ref_name == tlu_quadrant" *] {
    set name [get_full_name $inst]
    read_spef -path $name $::env(FLAT_PARTITION_SPEF)
    lappend copies $name
}
if {[llength $copies] != 4} {
    error "flat: found [llength $copies] partition copies, expected 4"
}
note $summary "flat: corner $corner, mode $mode, partition copies [join $copies {, }]"

# Read the top's constraints for the mode against the built trees
# The top's port budgets count from the mean clock arrival at its registers. Sign-off reads each partition as one
# macro, so that mean leaves the partitions' registers out, and it is taken the same way here: read flat, the
# partitions' 32,000 registers moved the mean 10 ps later than sign-off's, which cost the top's inputs 10 ps of
# setup and its outputs 10 ps of hold.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set input [open $::env(FLAT_SDC)]
set constraints [read $input]
close $input
set hook "source /opt/signoff/sdc.tcl"
if {[string first $hook $constraints] < 0} {
    error "flat: $::env(FLAT_SDC) does not source the port budget procedures"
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
set output [open $reports/constraints.sdc w]
puts $output [string map [list $hook "$hook\n$top_only"] $constraints]
close $output
source $reports/constraints.sdc
set_propagated_clock [all_clocks]

# Stop on wires left without parasitics
# The annotation report lists each driver whose net has no parasitics. Drivers of nets with no load, such as the
# metadata macros' unused read bits, carry no timing and pass; any other fails the run.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set input [open $reports/annotation.rpt]
set lines [split [read $input] "\n"]
close $input
set listed -1
set partial -1
set drivers {}
foreach line $lines {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
        set listed $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
        set partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        lappend drivers $name
    }
}
if {$listed < 0 || $partial < 0} {
    error "flat: no annotation counts in $reports/annotation.rpt"
}
set unannotated $partial
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
        error "flat: annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr unannotated
    }
}
note $summary "flat: $unannotated loaded nets without parasitics ($listed drivers without, [expr {$listed - ($unannotated - $partial)}] of them with no load)"

# Report the worst paths of each check
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
note $summary [format "flat: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]

# Read the partition's port budgets from the table that its constraints read
set budget_file [file join [file dirname $::env(FLAT_PARTITION_SDC)] tlu_quadrant_budgets.txt]
set input [open $budget_file]
set budgets {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "flat: $budget_file has a line of [llength $line] columns: $line"
    }
    lappend budgets {*}$line
}
close $input
if {![llength $budgets]} {
    error "flat: no budget in $budget_file"
}

# Find each copy's mean clock arrival at its registers, and the spread over every core-clock register
set latest -1e9
set earliest 1e9
set register_count 0
set means [dict create]
foreach copy $copies {
    dict set means $copy [list 0.0 0]
}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne "core_clk"} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr register_count
    set name [get_full_name $pin]
    foreach copy $copies {
        if {[string match "$copy/*" $name]} {
            lassign [dict get $means $copy] total count
            dict set means $copy [list [expr {$total + $arrival}] [expr {$count + 1}]]
        }
    }
}
if {$register_count == 0} {
    error "flat: no core_clk register found"
}
set skew [expr {$latest - $earliest}]
note $summary [format "flat: core_clk at %d registers of both levels from %.1f to %.1f ps, skew %.1f ps" \
    $register_count $earliest $latest $skew]
report_clock_skew -setup -digits 1 > $reports/skew.rpt
report_clock_skew -hold -digits 1 >> $reports/skew.rpt

# Hold each partition pin to its budget, counted from its copy's mean clock arrival
# Only paths that a register launches count, since the reset's assertion runs from its port under a maximum
# delay of its own, which the setup check above has already judged. An input's outside path ends by the budget
# after that mean and no earlier than the minimum input delay. An output's outside path takes at most the budget
# before the next edge, less the setup uncertainty, as the partition was timed.
set period [get_property [get_clocks core_clk] period]
set input [open $::env(FLAT_PARTITION_SDC)]
set text [read $input]
close $input
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> uncertainty]} {
    error "flat: no setup uncertainty in $::env(FLAT_PARTITION_SDC)"
}

# Take the top's data inputs out of the timing graph, so that every arrival at a partition pin comes from a register
set data_inputs {}
foreach port [all_inputs] {
    if {[llength [get_property $port clocks]] == 0 && [get_full_name $port] ni {core_clk ring_clk}} {
        lappend data_inputs $port
    }
}
set_disable_timing $data_inputs

set misses 0
set checked 0
set worst_margin 1e9
set rows [open $reports/budgets.txt w]
puts $rows [format "%-36s %-7s %8s %8s %8s %8s" pin direction budget outside early margin]
foreach copy $copies {
    lassign [dict get $means $copy] total count
    if {$count == 0} {
        error "flat: no registers found in $copy"
    }
    set mean [expr {$total / $count}]
    note $summary [format "flat: %s registers at a mean of %.1f ps" $copy $mean]
    foreach {pattern direction func shift minimum} $budgets {
        set budget [expr {$mode eq "shift" ? $shift : $func}]

        # Judge the scan ports in shift only
        # In the functional mode scan_en holds every scan flop on its data input, so a chain link carries nothing.
        if {$mode ne "shift" && [string match scan_* $pattern]} {
            continue
        }
        foreach pin [get_pins $copy/$pattern] {
            set name [get_full_name $pin]

            # Pass by pins that no register reaches, such as pins held by case analysis
            set values {}
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max} {
                lappend values [get_property $pin $property]
            }
            if {[llength [lsearch -all -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}]] != 5} {
                continue
            }
            lassign $values late_rise late_fall early_rise early_fall pin_slack
            if {max(abs($late_rise), abs($late_fall), abs($early_rise), abs($early_fall), abs($pin_slack)) > 1e6} {
                continue
            }
            set late_arrival [expr {max($late_rise, $late_fall)}]
            set late_required [expr {$late_arrival + $pin_slack}]
            set early [expr {min($early_rise, $early_fall) - $mean}]
            incr checked
            if {$direction eq "input"} {
                set outside [expr {$late_arrival - $mean}]
                set margin [expr {min($budget - $outside, $early - $minimum)}]
            } else {
                set outside [expr {$period + $mean - $uncertainty - $late_required}]
                set margin [expr {$budget - $outside}]
            }
            set worst_margin [expr {min($worst_margin, $margin)}]
            if {$margin < 0} {
                incr misses
            }
            puts $rows [format "%-36s %-7s %8.1f %8.1f %8.1f %8.1f" $name $direction $budget $outside $early $margin]
        }
    }
}
close $rows
if {$checked == 0} {
    error "flat: no partition pin was timed"
}
note $summary [format "flat: %d partition pins timed, %d outside their budget, worst margin %.1f ps" $checked $misses $worst_margin]

# Give the verdict
set failed {}
if {$unannotated > 0} {
    lappend failed "unannotated nets"
}
if {$setup < 0} {
    lappend failed "setup"
}
if {$hold < 0} {
    lappend failed "hold"
}
if {$misses > 0} {
    lappend failed "budgets"
}
if {$skew > $::env(FLAT_SKEW_LIMIT)} {
    lappend failed "skew"
}
if {[llength $failed]} {
    note $summary "flat: $corner $mode FAIL ([join $failed {, }])"
} else {
    note $summary "flat: $corner $mode PASS"
}
close $summary
