include = "signoff/tlu_quadrant_compact.limits.toml"
design = "designs/tlu_quadrant_compact.json"

[files]
synth = "build/flow/tlu_quadrant/synth/tlu_quadrant.v"
def = "build/flow/tlu_quadrant_compact/results/asap7/tlu_quadrant_compact/base/6_final.def"
gds = "build/flow/tlu_quadrant_compact/results/asap7/tlu_quadrant_compact/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlu_quadrant.sdc"]
vars = { SPEED_GRADE = "1060", BUDGET_TABLE = "tlu_quadrant_compact_budgets.txt" }

[[mode]]
name = "shift"
sdc = ["constraints/tlu_quadrant.sdc"]
vars = { SPEED_GRADE = "1060", BUDGET_TABLE = "tlu_quadrant_compact_budgets.txt" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram_models/fakeram7_128x64.sv"]

# The top's macros, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# Port budgets of the compact partition, derived in the specification (Compact budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fill_ready"
output_ns = [0.0, 0.680]

[[timing.port]]
name = "fill_*"
input_ns = [-0.010, 0.400]

[[timing.port]]
name = "read_*"
input_ns = [-0.010, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
input_ns = [-0.025, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "core_rst_n"
input_ns = [-0.010, 0.400]

# Partition bench, for fill and read cases that the top cannot reach
[[extra_bench]]
top = "tlu_quadrant_tb"
files = ["tb/tlu_quadrant_tb.sv"]
plusargs = ["+test=queues +seed=1", "+test=older +seed=2", "+test=complete +seed=3", "+test=misuse +seed=4"]
timescale = "1ns/1ps"

# Test control without a use inside the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes already synchronized from the top, whose synchronizer bypass is the only user of test_mode; the pin stays so that every placement carries the same test controls as the top"
