# Partition output budgets for the top's repairs

# Hold each partition output to its budget from the pin on
# The partitions' timing views give the top the time that their own logic leaves, so a read wire that detours
# still meets setup while it takes more than the 450 ps that the partition was closed against. Flat timing judges
# each pin by its budget from the copy's mean register arrival, and these limits put the same bound in front of
# the repairs: the path from the pin to its register, with setup, may take the budget plus the capture clock's
# lead or lag against that mean. The limits stand in the layout's constraints only; sign-off and flat timing read
# the partition's real paths.
set channel [open $::env(PARTITION_SDC_FILE)]
set text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> uncertainty]} {
    error "budgets: no setup uncertainty in $::env(PARTITION_SDC_FILE)"
}
set table_name [expr {[info exists ::env(BUDGET_TABLE)] ? $::env(BUDGET_TABLE) : "tlu_quadrant_budgets.txt"}]
set table [file join [file dirname $::env(PARTITION_SDC_FILE)] $table_name]
set channel [open $table]
set partition_budgets {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "budgets: $table has a line of [llength $line] columns: $line"
    }
    lassign $line pattern direction func shift minimum
    lappend partition_budgets $pattern $direction $func $minimum
}
close $channel
if {![llength $partition_budgets]} {
    error "budgets: no budget in $table"
}

set limits 0
foreach quadrant {0 1 2 3} {
    set mean [expr {[get_property [get_pins u_quadrant$quadrant/core_clk] arrival_max_rise] + $::partition_latency}]
    foreach {pattern direction budget minimum} $partition_budgets {
        if {$direction ne "output" || [string match scan* $pattern]} {
            continue
        }
        set pins [get_pins u_quadrant$quadrant/$pattern]
        set_max_delay [expr {$budget + $uncertainty - $mean}] -from $pins
        incr limits [llength $pins]
    }
    puts [format "budgets: u_quadrant%d outputs held to their budgets from a register mean of %.1f ps" $quadrant $mean]
}
puts "budgets: $limits partition output pins limited"

# Hold each fill and read input to its minimum delay at FF
# The partition is closed against inputs that change no earlier than its mean clock arrival, so that it needs no
# hold cells for the lead of the top's registers, and its views ask less of the top where its own paths allow.
# Where a pin's own hold check at FF asks for less than the budget, a minimum delay raises it to the budget: the
# limit moves the check's clock edge, so it is the budget's time less the time that the check requires now. The
# copy's mean at FF is its clock pin's late arrival there plus the partition's own mean insertion delay.
proc late_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r \S+:(-?[0-9.]+)} $text -> late]} {
        error "budgets: no arrival of core_clk at [get_full_name $pin] at $scene"
    }
    return $late
}
proc timed {value} {
    expr {[regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $value] && abs($value) < 1e6}
}
set margin [expr {[info exists ::partition_input_margin] ? $::partition_input_margin : 0.0}]

# Take each pin's own hold requirement at FF once, before any limit of this script moves its clock edge
if {![info exists ::partition_input_required]} {
    set ::partition_input_required [dict create]
    foreach quadrant {0 1 2 3} {
        foreach {pattern direction budget minimum} $partition_budgets {
            if {$direction ne "input" || [string match scan* $pattern]} {
                continue
            }
            foreach pin [get_pins u_quadrant$quadrant/$pattern] {
                set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
                set slack [get_property $pin slack_min]
                if {[timed $arrival] && [timed $slack]} {
                    dict set ::partition_input_required [get_full_name $pin] [expr {$arrival - $slack}]
                }
            }
        }
    }
}
if {[dict size $::partition_input_required] == 0} {
    error "budgets: no timed partition input pin"
}

# Raise each pin's check to the budget and the margin, or give it back its own
set raised 0
foreach quadrant {0 1 2 3} {
    set mean [expr {[late_arrival [get_pins u_quadrant$quadrant/core_clk] fast] + $::partition_latency_fast}]
    set most 0.0
    foreach {pattern direction budget minimum} $partition_budgets {
        if {$direction ne "input" || [string match scan* $pattern]} {
            continue
        }
        foreach pin [get_pins u_quadrant$quadrant/$pattern] {
            set name [get_full_name $pin]
            if {![dict exists $::partition_input_required $name]} {
                continue
            }
            set shortfall [expr {max(0.0, $mean + $minimum + $margin - [dict get $::partition_input_required $name])}]
            set_min_delay $shortfall -to $pin
            set most [expr {max($most, $shortfall)}]
            if {$shortfall > 0} {
                incr raised
            }
        }
    }
    puts [format "budgets: u_quadrant%d inputs held to their minimum and %.1f ps from a register mean of %.1f ps at FF, most raised %.1f ps" \
        $quadrant $margin $mean $most]
}
puts "budgets: $raised of [dict size $::partition_input_required] partition input pins raised to their minimum"
