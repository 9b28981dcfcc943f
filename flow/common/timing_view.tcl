# Timing view of a finished level: the partition, or the top for its hand-off

set view_lib $::env(VIEW_LIB)
set library $::env(VIEW_LIBRARY)

# Load one corner and the finished layout
# A session holds one corner only, since with several loaded every view gets the slow clock-to-output.
foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(VIEW_DB)

# Read the constraints without their input drivers
# The timing model would count the driver into every arc, and the top drives the pins with its own cells.
set input [open $::env(VIEW_SDC)]
set lines [split [read $input] "\n"]
close $input
set view_sdc [file rootname $view_lib].sdc
set output [open $view_sdc w]
set dropped 0
foreach line $lines {
    if {[string match "set_driving_cell *" [string trimleft $line]]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $output
if {!$dropped} {
    error "view: no set_driving_cell line found in $::env(VIEW_SDC)"
}
puts "view: $dropped set_driving_cell lines dropped into $view_sdc"

# Name the committed constraints, whose folder holds the files that the filtered copy reads
set ::env(SDC_FILE) $::env(VIEW_SDC)

# Time the built tree with extracted wires
# The partition's constraints leave both test controls free in their layout mode. The top's constraints know only
# func and shift, so VIEW_MODE names the mode for them.
set ::clock_tree_built 1
set ::env(LAYOUT_SDC_MODE) layout
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
    set ::SIGNOFF_MODE $::env(VIEW_MODE)
    puts "view: constraints in mode $::SIGNOFF_MODE"
}
read_spef $::env(VIEW_SPEF)
source $view_sdc
set_propagated_clock [all_clocks]

# Report the corner's slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view without source latency, which the top adds itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $library -cell_name [[ord::get_db_block] getName] $view_lib
puts "view: wrote $view_lib"

# Write the abstract once
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "view: wrote $::env(VIEW_LEF)"
}
