# Setup repair after placement

# Repair setup once, on legal places and behind the electrical repair
# The placer's own repairs are not kept, because each of its passes buffered nets at provisional places and the
# next pass added buffers beside them rather than moving them. A repair ahead of legalization lost about 90 ps
# on the write-back bus when its buffers moved.
# Sizing alone met setup here by 46 ps, yet the buffering pass that followed still put 1,879 buffers in, 503 of
# them on the upper partitions' read data, which stood in the channel beside the write-back bus. Buffering is
# left to the repairs after the clock tree and after global routing.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -sequence size,swap,vt_swap

# Legalize the new and resized cells
detailed_placement
check_placement
estimate_parasitics -placement
