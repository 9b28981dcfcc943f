# Loader top-level constraints added by the ISOLATE change

# These follow the top's own constraints, whose clocks and periods they use.

# Spare flops that hold the new registers
# The metal-only change uses spare scan flops in place of new cells, so the registers keep the spares' names.
# The ISOLATE bit's pending copy is held data of the configuration crossing like the rest of the pending set.
set isolate_pending_copy spare_24_flop2

# Bound the pending ISOLATE bit into the core's copy as the rest of the pending set is bounded
set_max_delay $core_period -ignore_clock_latency -from [get_cells $isolate_pending_copy] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells $isolate_pending_copy] -to [get_clocks core_clk]
