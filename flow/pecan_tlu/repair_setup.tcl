# Setup repair after placement

# Repair setup once, on legal places and behind the electrical repair
# The placer's own repairs are not kept, because each of its passes buffered nets at provisional places and the
# next pass added buffers beside them rather than moving them. A repair ahead of legalization lost about 90 ps
# on the write-back bus when its buffers moved.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup

# Legalize the new and resized cells
detailed_placement
check_placement
estimate_parasitics -placement
