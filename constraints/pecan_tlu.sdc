# Loader top-level constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "pecan_tlu.sdc: unknown mode $mode"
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
    error "pecan_tlu.sdc: unknown speed grade $speed_grade"
}

# Clock periods
if {$mode eq "func"} {
    set core_period [expr {$speed_grade eq "1200" ? 833 : 943}]
    set ring_period 5000
} else {
    set core_period 10000
    set ring_period 10000
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Hold scan_en and test_mode at their mode's value, so that functional paths are timed in func and shift paths in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM views
# Every SRAM of the loader has only a typical view, so each carries twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Clock domain crossings
# Configuration crosses from the ring registers to the core as held data under a request and acknowledge
# handshake, and status returns the same way. Each crossing below is bounded to one core period, well under the
# two destination cycles that a request spends in its synchronizer, and has no hold check.

# Bound the start request into its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_crossing.start_request*] -to [get_cells u_config_crossing.u_start_request_sync.stage1*]
set_false_path -hold -from [get_cells u_config_crossing.start_request*] -to [get_cells u_config_crossing.u_start_request_sync.stage1*]

# Bound the held configuration into the core's copy, which loads only once the request has been synchronized
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_crossing.pending_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_config_crossing.pending_*] -to [get_clocks core_clk]

# Bound the ring reset flag into its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_crossing.ring_reset_level*] -to [get_cells u_config_crossing.u_ring_reset_sync.stage1*]
set_false_path -hold -from [get_cells u_config_crossing.ring_reset_level*] -to [get_cells u_config_crossing.u_ring_reset_sync.stage1*]

# Bound the status acknowledge into its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_crossing.status_acknowledge*] -to [get_cells u_config_crossing.u_status_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells u_config_crossing.status_acknowledge*] -to [get_cells u_config_crossing.u_status_acknowledge_sync.stage1*]

# Bound the status request into its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_crossing.status_request*] -to [get_cells u_config_crossing.u_status_request_sync.stage1*]
set_false_path -hold -from [get_cells u_config_crossing.status_request*] -to [get_cells u_config_crossing.u_status_request_sync.stage1*]

# Bound the held status snapshot into the ring's status registers, which capture it only under the synchronized request
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_config_crossing.status_snapshot*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_config_crossing.status_snapshot*] -to [get_clocks ring_clk]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_scan [expr {0.4 * $core_period}]
set ring_scan [expr {0.4 * $ring_period}]

set budgets {
    axi_aresetn           core  input   500
    axi_arready           core  input   500
    axi_rvalid            core  input   500
    axi_rid               core  input   500
    axi_rdata             core  input   500
    axi_rresp             core  input   500
    axi_rlast             core  input   500
    axi_arvalid           core  output  500
    axi_arid              core  output  500
    axi_araddr            core  output  500
    axi_rready            core  output  500
    wb_in                 core  input   493
    wb_out                core  output  493
    ring_in_valid         ring  input   2000
    ring_in_data          ring  input   2000
    ring_out_valid        ring  output  2000
    ring_out_data         ring  output  2000
}
foreach port {0 1 2 3} {
    lappend budgets \
        read${port}_req_valid       core  input   350 \
        read${port}_req_buffer      core  input   350 \
        read${port}_req_quad        core  input   350 \
        read${port}_req_pair        core  input   350 \
        read${port}_release_valid   core  input   350 \
        read${port}_release_buffer  core  input   350 \
        read${port}_ready           core  output  350 \
        read${port}_data_valid      core  output  350 \
        read${port}_data            core  output  350 \
        read${port}_full            core  output  350 \
        read${port}_older           core  output  350
}
lappend budgets \
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}         core  input   $core_scan \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} core  output  $core_scan \
    {scan_in[8]}                                                                                        ring  input   $ring_scan \
    {scan_out[8]}                                                                                       ring  output  $ring_scan

foreach {pattern domain direction delay} $budgets {
    set ports [get_ports $pattern]
    set outside [set ${domain}_outside]
    if {$direction eq "input"} {
        set_input_delay {*}$outside -max $delay $ports
        set_input_delay {*}$outside -min 0 $ports
    } else {
        set_output_delay {*}$outside -max $delay $ports
        set_output_delay {*}$outside -min 0 $ports
    }
}

# Reset pins
# Each reset pin enters only its own two-stage synchronizer, so its path is bounded to one period of its clock and has no hold check.
# The pins are asynchronous, so their input delay counts from the clock source and not from the tree's mean arrival,
# which the maximum delay would otherwise take off the bound a second time.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan outputs in functional mode
# The chain ends are observed only in shift mode, so in func mode they are not timed against the core period.
if {$mode eq "func"} {
    set_false_path -to [get_ports scan_out*]
}
