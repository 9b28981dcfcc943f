# Quadrant partition constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(LAYOUT_SDC_MODE)]} {
    set mode $::env(LAYOUT_SDC_MODE)
}
if {$mode ni {func shift layout}} {
    error "tlu_quadrant.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Hold scan_en and test_mode at their mode's value, so that functional paths are timed in func and shift paths in shift.
# The layout mode leaves them free, so that the layout flow repairs hold on shift paths together with functional paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# The tile buffer banks have only a typical view, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set budgets {
    core_rst_n            input   400
    fill_valid            input   400
    fill_buffer           input   400
    fill_block            input   400
    fill_pair             input   400
    fill_last             input   400
    fill_count            input   400
    fill_pointer          input   400
    fill_color            input   400
    fill_ready            output  750
    read_req_valid        input   450
    read_req_buffer       input   450
    read_req_quad         input   450
    read_req_pair         input   450
    read_release_valid    input   450
    read_release_buffer   input   450
    read_ready            output  450
    read_data_valid       output  450
    read_data             output  450
    read_full             output  450
    read_older            output  450
}

# Let inputs change up to 25 ps before the mean
# The top's share of skew lets its registers lead the partition's mean by up to 50 ps, of which at least 25 ps
# come back as clock to output and wire at FF.
set earliest_input -25

# Give the scan ports the top's shift budget in shift mode
# In shift the top allows 40% of the 10 ns period outside its own scan pins, so a chain's first and last links
# through the top take that much and its wire too.
set shift_scan_budget 4500
if {$mode eq "shift"} {
    lappend budgets scan_in input $shift_scan_budget scan_out output $shift_scan_budget
} else {
    lappend budgets scan_in input 400 scan_out output 400
}

foreach {pattern direction delay} $budgets {
    set ports [get_ports $pattern]
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $delay $ports
        set_input_delay {*}$outside -min $earliest_input $ports
    } else {
        set_output_delay {*}$outside -max $delay $ports
        set_output_delay {*}$outside -min 0 $ports
    }
}
