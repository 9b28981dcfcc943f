# Before global route

source [file join [file dirname [info script]] route_layers.tcl]

# Repair setup alone on the global route, against constraints read again on its wires
# The stage loads the constraints that the clock tree stage wrote, whose port budgets count from the register that
# stood at the registers' mean on placement estimates (u_read_station1.shader_data[227] in the first layout at
# 833 ps). On the global route's estimates that register arrived 23 ps before the mean, and 20 ps before it once
# extracted, so every later repair timed the ports 20 ps off. Read again here, the budgets count from the
# register at the mean on the global route's wires. Hold is left to the clock tree stage and to the routed
# repair: the global route's estimates put the west write-back station's clock 24 ps after the mean, where
# placement estimates and extraction both put it 11 to 12 ps before, so hold cells padded there against the
# global route on wb_in cost its setup once extracted.
rename repair_timing_helper repair_timing_on_old_reference
proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    source $::env(TOP_SDC_FILE)
    set_propagated_clock [all_clocks]
    repair_timing_on_old_reference -setup {*}$args
}
