# Constraints of one mode

set mode $::env(MODE_NAME)
set sdc $::env(MODE_SDC)

# Load the slow and fast corners and the finished layout
# With both corners loaded, the budgets count from the register nearest the mean clock arrival at both, as in
# the flow's own final constraints.
define_corners slow fast
foreach liberty $::env(MODE_SLOW_LIBERTY) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(MODE_FAST_LIBERTY) {
    read_liberty -corner fast $liberty
}
read_db $::env(MODE_DB)
read_spef $::env(MODE_SPEF)

# Read the constraints in the mode against the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $::env(MODE_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    puts [format "sdc: %s clock %s, period %.1f ps" $mode [get_name $clock] [get_property $clock period]]
}

# Report the mode's slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the constraints
write_sdc $sdc

# Check that the file holds the mode's case analysis
set input [open $sdc]
set text [read $input]
close $input
foreach {port value} $::env(MODE_CASE) {
    set pattern [format {set_case_analysis %s \[get_ports \{%s\}\]} $value $port]
    if {![regexp -line "^$pattern\$" $text]} {
        error "sdc: $sdc lacks set_case_analysis $value on $port for mode $mode"
    }
    puts "sdc: $mode holds $port at $value"
}
puts "sdc: wrote $sdc ([llength [split $text "\n"]] lines)"
