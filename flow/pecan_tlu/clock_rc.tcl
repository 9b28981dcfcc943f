# Wire values of the upper layers

source $::env(PLATFORM_DIR)/setRC.tcl

# Price clock wires as M5, where the tree is routed
# The platform's clock value (51 ohm/um) is about M3 and makes the tree too deep; M5 has 19.
set_wire_rc -clock -layer M5

# Price signal wires as M5
# The platform's signal value (32 ohm/um) is about M3, while the top's long nets run on M4 to M7 at 12 to 20 ohm/um:
# the write-back bus and the fill ports in the channel, and the upper partitions' read data over the lower ones on
# M7. Priced as M3, the read data's slew called for a buffer halfway along, which could only stand in a side strip,
# so bits ran out to the die's edge and back and one missed its partition budget by 38 ps in flat timing.
set_wire_rc -signal -layer M5
