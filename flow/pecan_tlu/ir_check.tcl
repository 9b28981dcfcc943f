# Top-level static IR drop at the bump pads

set reports $::env(IR_REPORTS)
file mkdir $reports

# Load the typical corner and the final layout
foreach liberty $::env(IR_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(IR_DB)

# Give M8 and M9 the extraction rules' resistance, as the final stage does
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the workload's instance powers and the top's share of the drop
# Each partition's power is spread over the grid nodes of its M6 supply pins.
source $::env(IR_POWERS)
if {![info exists drop_limit_pct] || ![info exists workload_mw]} {
    error "ir: $::env(IR_POWERS) sets no limit or workload power"
}
puts "ir: workload $workload_mw mW, limit $drop_limit_pct% a rail"

# Feed each rail at its bump pads and find its worst drop
set supply_volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set summary [open $reports/summary.txt w]
set failed {}
foreach rail {VDD VSS} {
    set pads $::env(IR_PADS)/$rail.vsrc
    if {![file exists $pads]} {
        error "ir: no pad file $pads"
    }
    set voltages $reports/$rail.voltage.csv
    file delete $voltages
    analyze_power_grid -net $rail -vsrc $pads -voltage_file $voltages

    # Read every pin's voltage; a line that does not parse stops the check
    set reference [expr {$rail eq "VDD" ? $supply_volts : 0.0}]
    set input [open $voltages]
    gets $input header
    set worst -1.0
    set where ""
    set count 0
    while {[gets $input line] >= 0} {
        set fields [split $line ","]
        set volts [lindex $fields end]
        if {[llength $fields] < 6 || ![string is double -strict $volts]} {
            error "ir: unparsed line in $voltages: $line"
        }
        set drop [expr {abs($volts - $reference)}]
        incr count
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0] ([lindex $fields end-2], [lindex $fields end-1])"
        }
    }
    close $input
    if {$count == 0} {
        error "ir: no pin voltages in $voltages"
    }
    set percent [expr {100.0 * $worst / $supply_volts}]
    set verdict [expr {$percent <= $drop_limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        lappend failed $rail
    }
    set text [format "ir: %s worst drop %.2f mV (%.2f%%) at %s over %d pins, %s" $rail [expr {1000.0 * $worst}] $percent $where $count $verdict]
    puts $text
    puts $summary $text
}

# Give the verdict
if {[llength $failed]} {
    set text "ir: FAIL ([join $failed {, }] over $drop_limit_pct%)"
} else {
    set text "ir: PASS"
}
puts $text
puts $summary $text
close $summary
