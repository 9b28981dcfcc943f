# Routed top: hold and setup repair on extracted wires

# Repair the routed top against its extracted parasitics, routing each round again
# Global-route estimates left hold misses of up to 5 ps at FF inside the spine in flat timing. Each round is
# extracted, repaired at both corners, routed and extracted again, and a round that loses is undone.
define_process_corner -ext_model_index 0 X
# Pins are not swapped and no logic is rebuilt, as in the flow's own repairs.
repair_routed_timing -rounds 3 -hold_margin 3.0 -setup_margin 0.0 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -repair_args [list -skip_pin_swap]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
