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

# Return a timing property as a number, or "" where the pin or port has no timed path
proc timed_value {object property} {
    set value [get_property $object $property]
    if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc format_value {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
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

# Take each copy's orientation from the top's DEF beside its netlist
set def_file [file rootname $::env(FLAT_TOP_NETLIST)].def
set input [open $def_file]
set def_text [read $input]
close $input
set orientations [dict create]
foreach copy $copies {
    if {![regexp "\\n\\s*- $copy tlu_quadrant \\+ (?:PLACED|FIXED) \\( -?\[0-9\]+ -?\[0-9\]+ \\) (\\w+)" $def_text -> orient]} {
        error "flat: no placement of $copy in $def_file"
    }
    dict set orientations $copy [dict get {N R0 FN MY S R180 FS MX E R90 W R270 FE MX90 FW MY90} $orient]
}
unset def_text
note $summary "flat: corner $corner, mode $mode, partition copies [join [lmap copy $copies {format "%s (%s)" $copy [dict get $orientations $copy]}] {, }]"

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
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    source $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
if {![info exists ::budgets]} {
    error "flat: $::env(FLAT_SDC) leaves no budget list"
}
set top_budgets $::budgets

# Stop on loaded nets left without parasitics
# A driver whose net has no load has no wire to annotate, so it is counted apart and passes.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set input [open $reports/annotation.rpt]
set counts [dict create]
set drivers {}
set section ""
foreach line [split [read $input] "\n"] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        dict set counts $kind $count
    } elseif {[regexp {^\s+(\S+)$} $line -> driver] && $section ne ""} {
        lappend drivers $section $driver
    } elseif {[string trim $line] ne ""} {
        error "flat: unexpected line in $reports/annotation.rpt: $line"
    }
}
close $input
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    error "flat: no count of unannotated drivers in $reports/annotation.rpt"
}
set unannotated 0
set loadless 0
foreach {kind driver} $drivers {
    set object [get_pins -quiet $driver]
    if {$object eq ""} {
        set object [get_ports -quiet $driver]
    }
    set net [get_nets -quiet -of_objects $object]
    set loads 0
    if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0 && $kind eq "unannotated"} {
        incr loadless
    } else {
        incr unannotated
        puts "flat: $driver drives $loads loads without parasitics"
    }
}
if {[llength $drivers] / 2 != [dict get $counts unannotated] + [dict get $counts "partially unannotated"]} {
    error "flat: $reports/annotation.rpt lists [expr {[llength $drivers] / 2}] drivers against its counts $counts"
}
note $summary "flat: $unannotated loaded nets without full parasitics, $loadless drivers without a load and without parasitics"

# Report the worst paths of each check
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
note $summary [format "flat: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "flat: no $check path found"
    }
    note $summary [format "flat: worst %s path from %s to %s, slack %.1f ps" $check \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
}

# Report the worst setup slack of each listed group of paths
# Each line of FLAT_FIX_PATHS names a group, whether it runs from or to the pins, and the pins; a group that
# matches no pin or has no timed path stops the run.
if {[info exists ::env(FLAT_FIX_PATHS)] && $::env(FLAT_FIX_PATHS) ne ""} {
    set input [open $::env(FLAT_FIX_PATHS)]
    set listing [open $reports/fix_paths.txt w]
    foreach line [split [read $input] \n] {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
            continue
        }
        set patterns [lassign $line name direction]
        set pins {}
        foreach pattern $patterns {
            set found [get_ports -quiet $pattern]
            if {![llength $found]} {
                set found [get_pins -quiet $pattern]
            }
            if {![llength $found]} {
                error "flat: paths $name: nothing matches $pattern"
            }
            lappend pins {*}$found
        }
        set path [lindex [find_timing_paths -$direction $pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "flat: paths $name: no timed path $direction $patterns"
        }
        set text [format "%-14s %7.1f ps  %s to %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $listing $text
        puts "flat: paths $text"
    }
    close $input
    close $listing
}

# Hold the top's ports to their own budgets
# A budget counts from the mean clock arrival, so a port meets it when its paths have slack. The time inside the
# outline is the period less the budget and the slack, the setup uncertainty included.
set clock_of {core core_clk ring ring_clk}
set port_budgets [dict create]
foreach {pattern domain direction delay} $top_budgets {
    foreach port [get_ports $pattern] {
        dict set port_budgets [get_full_name $port] [list [dict get $clock_of $domain] $delay]
    }
}
set rows [open $reports/top_ports.txt w]
puts $rows [format "%-24s %-9s %-9s %8s %8s %8s %8s  %s" port direction clock budget inside setup hold status]
set port_counts [dict create met 0 missed 0 no_path 0 no_budget 0]
set worst_port ""
set worst_port_slack 1e9
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    if {![dict exists $port_budgets $port]} {
        puts $rows [format "%-24s %-9s %-9s %8s %8s %8s %8s  %s" $port $direction - - - - - no_budget]
        dict incr port_counts no_budget
        continue
    }
    lassign [dict get $port_budgets $port] clock budget
    set period [get_property [get_clocks $clock] period]
    set late [timed_value [get_ports $port] slack_max]
    set early [timed_value [get_ports $port] slack_min]
    if {$late eq "" || $early eq ""} {
        set status no_path
        set inside ""
    } else {
        set inside [expr {$period - $budget - $late}]
        set status [expr {$late < 0 || $early < 0 ? "missed" : "met"}]
        if {$late < $worst_port_slack} {
            set worst_port_slack $late
            set worst_port $port
        }
    }
    dict incr port_counts $status
    puts $rows [format "%-24s %-9s %-9s %8.1f %8s %8s %8s  %s" $port $direction $clock $budget \
        [format_value $inside] [format_value $late] [format_value $early] $status]
}
close $rows
if {[dict get $port_counts met] + [dict get $port_counts missed] == 0} {
    error "flat: no top port was timed against its budget"
}
note $summary [format "flat: top ports %d met, %d missed, %d without a timed path, %d without a budget, worst %s at %.1f ps" \
    [dict get $port_counts met] [dict get $port_counts missed] [dict get $port_counts no_path] \
    [dict get $port_counts no_budget] $worst_port $worst_port_slack]

# Read the partition's port budgets from the table that its constraints read
set budget_table [expr {[info exists ::env(BUDGET_TABLE)] ? $::env(BUDGET_TABLE) : "tlu_quadrant_budgets.txt"}]
set budget_file [file join [file dirname $::env(FLAT_PARTITION_SDC)] $budget_table]
set input [open $budget_file]
set partition_budgets {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "flat: $budget_file has a line of [llength $line] columns: $line"
    }
    lappend partition_budgets {*}$line
}
close $input
if {![llength $partition_budgets]} {
    error "flat: no budget in $budget_file"
}

# Find each copy's mean clock arrival at its registers, and the spread over every core-clock register
set latest -1e9
set earliest 1e9
set register_count 0
set spreads [dict create]
foreach level [concat $copies top] {
    dict set spreads $level [list 0.0 0 1e9 -1e9]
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
    set level top
    set name [get_full_name $pin]
    foreach copy $copies {
        if {[string match "$copy/*" $name]} {
            set level $copy
        }
    }
    lassign [dict get $spreads $level] total count low high
    dict set spreads $level [list [expr {$total + $arrival}] [expr {$count + 1}] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
}
if {$register_count == 0} {
    error "flat: no core_clk register found"
}
set skew [expr {$latest - $earliest}]
note $summary [format "flat: core_clk at %d registers of both levels from %.1f to %.1f ps, skew %.1f ps" \
    $register_count $earliest $latest $skew]
lassign [dict get $spreads top] total count low high
note $summary [format "flat: top's own core_clk registers %d, from %.1f to %.1f ps" $count $low $high]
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
set rows [open $reports/partition_pins.txt w]
set groups [open $reports/partition_groups.txt w]
set row_format "%-12s %-6s %-24s %-9s %8s %8s %8s %8s %8s %8s  %s"
puts $rows [format $row_format copy orient pin direction budget outside early margin setup hold status]
puts $groups [format "%-12s %-6s %-20s %-9s %8s %6s %8s  %s" copy orient group direction budget pins margin "worst pin"]
foreach copy $copies {
    set orient [dict get $orientations $copy]
    lassign [dict get $spreads $copy] total count low high
    if {$count == 0} {
        error "flat: no registers found in $copy"
    }
    set mean [expr {$total / $count}]
    note $summary [format "flat: %s (%s) registers at a mean of %.1f ps, from %.1f to %.1f ps" $copy $orient $mean $low $high]
    set copy_worst 1e9
    set copy_worst_pin ""
    set judged [dict create]
    foreach {pattern direction func shift minimum} $partition_budgets {
        set budget [expr {$mode eq "shift" ? $shift : $func}]
        set group_worst 1e9
        set group_worst_pin ""
        set group_pins 0
        foreach pin [lsort -dictionary [lmap pin [get_pins $copy/$pattern] {get_full_name $pin}]] {
            dict set judged $pin 1
            set name [string range $pin [string length $copy/] end]

            # Judge the scan ports in shift only
            # In the functional mode scan_en holds every scan flop on its data input, so a chain link carries nothing.
            if {$mode ne "shift" && [string match scan_* $pattern]} {
                puts $rows [format $row_format $copy $orient $name $direction $budget - - - - - shift_only]
                continue
            }

            # List pins that no register reaches, such as pins held by case analysis
            set values {}
            foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
                lappend values [timed_value [get_pins $pin] $property]
            }
            lassign $values late_rise late_fall early_rise early_fall pin_slack hold_slack
            if {"" in [lrange $values 0 4]} {
                puts $rows [format $row_format $copy $orient $name $direction $budget - - - - - no_path]
                continue
            }
            set late_arrival [expr {max($late_rise, $late_fall)}]
            set late_required [expr {$late_arrival + $pin_slack}]
            set early [expr {min($early_rise, $early_fall) - $mean}]
            incr checked
            incr group_pins
            if {$direction eq "input"} {
                set outside [expr {$late_arrival - $mean}]
                set margin [expr {min($budget - $outside, $early - $minimum)}]
            } else {
                set outside [expr {$period + $mean - $uncertainty - $late_required}]
                set margin [expr {$budget - $outside}]
            }
            set worst_margin [expr {min($worst_margin, $margin)}]
            if {$margin < $group_worst} {
                set group_worst $margin
                set group_worst_pin $name
            }
            if {$margin < $copy_worst} {
                set copy_worst $margin
                set copy_worst_pin $name
            }
            set status met
            if {$margin < 0} {
                incr misses
                set status missed
            }
            puts $rows [format $row_format $copy $orient $name $direction $budget [format %.1f $outside] \
                [format %.1f $early] [format %.1f $margin] [format %.1f $pin_slack] [format_value $hold_slack] $status]
        }
        if {$group_pins} {
            puts $groups [format "%-12s %-6s %-20s %-9s %8d %6d %8.1f  %s" $copy $orient $pattern $direction $budget \
                $group_pins $group_worst $group_worst_pin]
        }
    }

    # List the pins that no budget names
    foreach pin [lsort -dictionary [lmap pin [get_pins $copy/*] {get_full_name $pin}]] {
        if {![dict exists $judged $pin]} {
            set name [string range $pin [string length $copy/] end]
            puts $rows [format $row_format $copy $orient $name [get_property [get_pins $pin] direction] - - - - - - no_budget]
        }
    }
    if {$copy_worst_pin ne ""} {
        note $summary [format "flat: %s (%s) worst pin %s, margin %.1f ps" $copy $orient $copy_worst_pin $copy_worst]
    }
}
close $rows
close $groups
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
