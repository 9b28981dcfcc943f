# Placed timing report

set platform $::env(PLATFORM_DIR)
set database $::env(TIMING_DB)
set sdc $::env(TIMING_SDC)
set reports $::env(TIMING_REPORTS)
file mkdir $reports

# Load the slow corner and the placed design
foreach library $::env(TIMING_LIBERTY) {
    read_liberty $library
}
read_db $database

# Time a database with its clock tree against the propagated clocks, with port budgets from the built tree
# The constraints are read once the wires are estimated, so that the budgets count from the register that stands at
# the registers' mean on those wires.
source $platform/setRC.tcl
if {[info exists ::env(TIMING_GLOBAL_ROUTE)] && $::env(TIMING_GLOBAL_ROUTE)} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set propagated [expr {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Report setup at the slow corner
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_paths.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
check_setup -verbose > $reports/check_setup.rpt

# Count cells by threshold, taps and fill aside
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
        dict incr counts $threshold
    }
}
puts [format "timing: %d placed cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
