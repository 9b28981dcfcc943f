# Quadrant partition of the compact derivative: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned size of about 21,000 cells
cells = 42000

# The partition's share of the 3% static drop; the top keeps 2.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimate of the specification
[power]
macro_mw = { fakeram7_128x64 = 3.0 }

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
