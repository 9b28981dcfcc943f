# Pecan-TLU top level in the compact derivative's 4:3 outline: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the top's own planned size of about 16,000 cells
cells = 32000

# The top's share of the 3% static drop; each partition keeps 0.5%
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates of the specification
[power]
macro_mw = { fakeram7_64x256 = 6.0, fakeregfile_64x64 = 2.0 }

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift at 100 MHz in both domains
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# AXI4 read master to the L2, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Quad read ports to the shader core, south edge
[[timing.port]]
name = "read*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

# Write-back bus: 450 ps inside the outline at each edge leaves 493 ps outside
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.493]
output_ns = [0.0, 0.493]

# Control ring, west corner
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Outline: the compact slot, a 4:3 rectangle within 1%, no larger than the 2:1 outline of 401.76 x 200.88 um
[[goal]]
figure = "die_area_um2"
max = 80706

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.320
max = 1.346

# One tile per 160 cycles in the sustained workload (FIGURE tile_cycles)
[[goal]]
figure = "bench_tile_cycles"
max = 160
