# Synthesis of one level

set top       $::env(SYNTH_TOP)
set results   $::env(SYNTH_RESULTS)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set libraries $::env(SYNTH_LIBERTY)
set macros    $::env(SYNTH_MACRO_LIBERTY)
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $results
puts "synth: $top into $results"

# Read the cells, slow corner first so that it sets the units, macros last
set_thread_count $threads
read_liberty {*}$libraries
read_liberty {*}$macros

# Bar cells without a scan twin, scan and gate cells that layout places, and the platform's sizes for congestion
# A level may name its own list in SYNTH_DONT_USE, such as one that frees the inverting gates of the smaller sizes.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set dont_use $::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use
puts "synth: dont_use $dont_use"
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the design
set rtl_options [list -top $top]
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend rtl_options -parameter $parameter
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Keep every register of the text, each in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build register arrays of any size, since the write queues are registers
set_memory_limit 1000000

# Constrain in the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

# Keep the reset bypass cells as instantiated
# Mapped anew, the bypass gained a redundant term that left the raw reset pin a path to every register.
set bypass [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R || ref_name =~ INVx1_ASAP7_75t_R"]
if {[llength $bypass]} {
    set_dont_touch $bypass
}
puts "synth: [llength $bypass] instantiated reset bypass cells kept"

synthesize -effort medium
write_netlist $results/$top.v
report_results > $results/results.rpt
report_cell_usage > $results/cells.rpt
report_checks -path_count 20 > $results/paths.rpt

puts "synth: done"
