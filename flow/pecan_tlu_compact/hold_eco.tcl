# After detailed routing: the routed repair, then delay cells in front of the register inputs still short of hold

source $::env(TOP_ROUTED_REPAIR_TCL)

# Aim for 10 ps of hold at FF on extracted wires, where the repair aims for 5 ps
# The repair left the read station's inputs from the lower east partition at 3.6 ps of hold at FF on its views
# (3.4 ps in flat timing) while it read 12 ps for its own ends, against the 5 ps that the release holds flat
# timing to. Sign-off's extraction of release 1.4's outline read 7 ps less hold than flat timing on a wb_in input.
# An HB1xp67 adds about 12 ps at FF and 35 ps at SS.
set hold_target 10.0
set setup_floor 45.0
source [file join [file dirname [info script]] .. common hold_cells.tcl]
