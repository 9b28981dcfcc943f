# Wire values with the clock on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree is routed
# The platform's clock value (51 ohm/um) is about M3 and makes the tree too deep; M5 has 19.
set_wire_rc -clock -layer M5
