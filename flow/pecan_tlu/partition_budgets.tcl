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
set table [file join [file dirname $::env(PARTITION_SDC_FILE)] tlu_quadrant_budgets.txt]
set channel [open $table]
set budgets {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "budgets: $table has a line of [llength $line] columns: $line"
    }
    lassign $line pattern direction func
    lappend budgets $pattern $direction $func
}
close $channel
if {![llength $budgets]} {
    error "budgets: no budget in $table"
}

set limits 0
foreach quadrant {0 1 2 3} {
    set mean [expr {[get_property [get_pins u_quadrant$quadrant/core_clk] arrival_max_rise] + $::partition_latency}]
    foreach {pattern direction budget} $budgets {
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
