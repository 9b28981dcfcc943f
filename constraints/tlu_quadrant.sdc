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

# Select the speed grade
# One layout serves both grades. It is built at the 1.2 GHz grade, and sign-off times it at each.
set speed_grade 1200
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
}
if {$speed_grade ni {1200 1060}} {
    error "tlu_quadrant.sdc: unknown speed grade $speed_grade"
}

# Core clock
if {$mode eq "shift"} {
    set core_period 10000
} elseif {$speed_grade eq "1200"} {
    set core_period 833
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

# Select the budget table of the product
# The compact derivative's partition has a table of its own, for the longer fill wires of its lower pair.
set budget_table tlu_quadrant_budgets.txt
if {[info exists ::BUDGET_TABLE]} {
    set budget_table $::BUDGET_TABLE
} elseif {[info exists ::env(BUDGET_TABLE)]} {
    set budget_table $::env(BUDGET_TABLE)
}
if {$budget_table ni {tlu_quadrant_budgets.txt tlu_quadrant_compact_budgets.txt}} {
    error "tlu_quadrant.sdc: unknown budget table $budget_table"
}

# Read the budget table beside these constraints
# The layout flow and the timing views read copies of this file from their own folders. Where a copy has no
# table beside it, the table is read from beside the committed file, which SDC_FILE names.
set budget_file [file join [file dirname [file normalize [info script]]] $budget_table]
if {![file exists $budget_file] && [info exists ::env(SDC_FILE)]} {
    set budget_file [file join [file dirname $::env(SDC_FILE)] $budget_table]
}
set budget_channel [open $budget_file]
set budget_lines [split [read $budget_channel] "\n"]
close $budget_channel

# Give each port group its delays for the mode, the layout mode taking the functional ones
# The fill and read inputs may change up to 10 ps before the partition's mean clock arrival, which the top's
# layout holds them to. The chain links may lead it by 25 ps, because a link comes from any register of the top
# or of the neighbouring partition. The scan ports take the top's shift budget in shift, where the top allows 40%
# of the 10 ns period outside its own scan pins.
set budget_count 0
foreach line $budget_lines {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5} {
        error "tlu_quadrant.sdc: $budget_file has a line of [llength $line] columns: $line"
    }
    lassign $line pattern direction func shift minimum
    set delay [expr {$mode eq "shift" ? $shift : $func}]
    set ports [get_ports $pattern]
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $delay $ports
        set_input_delay {*}$outside -min $minimum $ports
    } else {
        set_output_delay {*}$outside -max $delay $ports
        set_output_delay {*}$outside -min $minimum $ports
    }
    incr budget_count
}
if {$budget_count == 0} {
    error "tlu_quadrant.sdc: no budget in $budget_file"
}
