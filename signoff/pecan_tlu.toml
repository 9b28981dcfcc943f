include = ["signoff/pecan_tlu.limits.toml", "signoff/pecan_tlu.bumps.toml"]
design = "designs/pecan_tlu.json"

[files]
synth = "build/flow/pecan_tlu/synth/pecan_tlu.v"
def = "build/flow/pecan_tlu/results/asap7/pecan_tlu/base/6_final.def"
gds = "build/flow/pecan_tlu/results/asap7/pecan_tlu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pecan_tlu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pecan_tlu.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram_models/fakeram7_128x64.sv"]

[[macro]]
name = "tlu_quadrant"
lef = "build/flow/tlu_quadrant/results/asap7/tlu_quadrant/base/tlu_quadrant.lef"
gds = "build/flow/tlu_quadrant/results/asap7/tlu_quadrant/base/6_final.gds"
lib = { slow = "build/flow/tlu_quadrant/views/tlu_quadrant_slow.lib", typical = "build/flow/tlu_quadrant/views/tlu_quadrant_typical.lib", fast = "build/flow/tlu_quadrant/views/tlu_quadrant_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_quadrant*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement, so each chain reaches the first partition's scan input through the top's flops"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan ports: 40% of each clock's period in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional budgets kept in shift mode
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "read*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.493]
output_ns = [0.0, 0.493]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
