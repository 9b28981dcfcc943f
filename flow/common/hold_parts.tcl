# Hold requirement of an input port group, part by part

set output $::env(PARTS_OUTPUT)
file mkdir [file dirname $output]

proc fail {message} {
    puts "hold parts: FAIL, $message"
    exit 1
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Load the fast corner, the finished top, its wires and its constraints
foreach liberty $::env(PARTS_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(PARTS_DB)
read_spef $::env(PARTS_SPEF)
set ::clock_tree_built 1
source $::env(PARTS_SDC)
set_propagated_clock [all_clocks]

# Find the derates of the clock paths and the reference pin of the budgets
# Every clock path cell and net carries the same early and late derate, so a nominal arrival is the derated one
# divided by its factor.
set early_derate 0.95
set late_derate 1.05
set reference [at_mean_arrival core_clk]
set at [lsearch $reference -reference_pin]
if {$at < 0} {
    fail "the budgets have no reference pin, so the clock tree is not seen as built"
}
set reference_pin [lindex $reference [expr {$at + 1}]]
set reference_name [get_full_name $reference_pin]
with_output_to_variable text {report_arrival -digits 6 $reference_pin}
if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> reference_early reference_late]} {
    fail "no rising arrival of core_clk at $reference_name"
}
set reference_nominal [expr {$reference_early / $early_derate}]
puts [format "hold parts: budgets counted from %s, core_clk there at %.1f ps early, %.1f ps nominal" \
    $reference_name $reference_early $reference_nominal]

# Break each port's shortest path into its parts
# The constraints loop over port patterns of their own, so the group's pattern is read after them
set port_pattern $::env(PARTS_PORTS)
set ports [get_ports $port_pattern]
if {![llength $ports]} {
    fail "no port matches $port_pattern"
}
set rows [open $output w]
puts $rows "port\tendpoint\tslack\tuncertainty\thold_time\tclock_ocv\tcapture_offset\tpath\tpath_hold_cells\thold_cells"
set totals [dict create]
set count 0
set hold_cells [dict create]
foreach port $ports {
    set name [get_full_name $port]
    set ends [find_timing_paths -path_delay min -through $port -group_path_count 1]
    if {![llength $ends]} {
        fail "no hold path from $name"
    }
    set path_end [lindex $ends 0]
    set endpoint [get_full_name [$path_end pin]]
    set capture_late [ps [$path_end target_clk_arrival]]
    set capture_nominal [expr {$capture_late / $late_derate}]
    set hold_time [ps [$path_end margin]]
    set crpr [ps [$path_end check_crpr]]
    set uncertainty [expr {[ps [$path_end data_required_time]] - $capture_late - $hold_time + $crpr}]
    set clock_ocv [expr {($capture_late - $capture_nominal) + ($reference_nominal - $reference_early) - $crpr}]
    set offset [expr {$capture_nominal - $reference_nominal}]

    # Split the path from the reference clock into its hold and delay cells and the rest
    # A port buffer that a repair resized to a delay cell counts with the hold cells.
    set points [$path_end points]
    set path [expr {[ps [$path_end data_arrival_time]] - $reference_early}]
    set padded 0.0
    set cells 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [ps [$point arrival]]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[string match HB* [get_property $cell ref_name]] || [regexp {^hold[0-9]+$} $cell_name]} {
                set padded [expr {$padded + $arrival - $previous}]
                incr cells
                dict set hold_cells $cell_name 1
            }
        }
        set previous $arrival
    }
    set slack [ps [$path_end slack]]
    set check [expr {$path - $uncertainty - $hold_time - $clock_ocv - $offset}]
    if {abs($check - $slack) > 0.05} {
        fail [format "the parts of %s add up to %.2f ps, its slack is %.2f ps" $name $check $slack]
    }
    puts $rows [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d" $name $endpoint $slack $uncertainty \
        $hold_time $clock_ocv $offset $path $padded $cells]
    foreach {key value} [list slack $slack uncertainty $uncertainty hold_time $hold_time clock_ocv $clock_ocv \
            offset $offset path $path padded $padded bare [expr {$path - $padded}]] {
        dict lappend totals $key $value
    }
    incr count
}
close $rows

# Summarize the parts over the group
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set summary [open [file rootname $output].txt w]
proc note {channel text} {
    puts $text
    puts $channel $text
}
note $summary "hold parts: $count ports of $port_pattern at the fast corner, budgets counted from $reference_name"
foreach {key label} {uncertainty "hold uncertainty" clock_ocv "OCV on the clock paths" \
        offset "capture register's clock after the budgets' reference" hold_time "capture register's hold time" \
        bare "shortest path without delay cells, from the reference clock" padded "hold and delay cells on the path" \
        slack "slack"} {
    set values [dict get $totals $key]
    note $summary [format "hold parts: %-58s mean %6.1f ps, from %6.1f to %6.1f ps" $label [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set needed [expr {[mean [dict get $totals uncertainty]] + [mean [dict get $totals clock_ocv]] + \
    [mean [dict get $totals offset]] + [mean [dict get $totals hold_time]] - [mean [dict get $totals bare]]}]
note $summary [format "hold parts: the mean bit needs %.1f ps beyond its bare path, and %d hold and delay cells stand on the group's shortest paths" \
    $needed [dict size $hold_cells]]
close $summary
puts "hold parts: wrote $output"
