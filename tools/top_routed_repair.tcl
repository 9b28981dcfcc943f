# Routed top: hold and setup repair on extracted wires

define_process_corner -ext_model_index 0 X

# Read the constraints again on the extracted wires
# The constraints of the earlier stages count the port budgets from the register that stood at the registers'
# mean on placement estimates, which extraction put 20 ps before the mean in the first layout at 833 ps.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair the routed top against its extracted parasitics, routing each round again
# Global-route estimates left hold misses of up to 5 ps at FF inside the spine in flat timing, and a margin of
# 3 ps here still left -0.1 ps in flat timing, so the repair aims for 5 ps, and setup for 10 ps. Each round is
# extracted, repaired at both corners, routed and extracted again, and a round that loses is undone. Pins are not
# swapped and no logic is rebuilt, as in the flow's own repairs, and electrical repair keeps the same 20% margin.
repair_routed_timing -rounds 3 -hold_margin 5.0 -setup_margin 10.0 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -repair_args [list -skip_pin_swap] \
    -design_args [list -slew_margin 20 -cap_margin 20]

# Report the result
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
