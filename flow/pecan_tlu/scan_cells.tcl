# Top-level scan flop replacement

# Swap the flops for their scan twins
source [file join [file dirname [info script]] .. common scan_cells.tcl]

# Read the constraints again
# The swap destroys and recreates every flop, which drops the crossing exceptions that name the flops.
read_sdc $::env(TOP_SDC_FILE)
