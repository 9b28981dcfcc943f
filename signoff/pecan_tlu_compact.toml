include = ["signoff/pecan_tlu_compact.limits.toml", "signoff/pecan_tlu_compact.bumps.toml"]
design = "designs/pecan_tlu_compact.json"

[files]
synth = "build/flow/pecan_tlu/synth/pecan_tlu.v"
def = "build/flow/pecan_tlu_compact/results/asap7/pecan_tlu_compact/base/6_final.def"
gds = "build/flow/pecan_tlu_compact/results/asap7/pecan_tlu_compact/base/6_final.gds"

# Power from the workload's unlimited phase; the walk at a limit of 16 that follows it in the same run would
# dilute the activity
[power]
to_ns = "workload_unlimited_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/pecan_tlu.sdc"]
vars = { SPEED_GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/pecan_tlu.sdc"]
vars = { SPEED_GRADE = "1060" }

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
lef = "build/flow/tlu_quadrant_compact/results/asap7/tlu_quadrant_compact/base/tlu_quadrant.lef"
gds = "build/flow/tlu_quadrant_compact/results/asap7/tlu_quadrant_compact/base/6_final.gds"
lib = { slow = "build/flow/tlu_quadrant_compact/views/tlu_quadrant_slow.lib", typical = "build/flow/tlu_quadrant_compact/views/tlu_quadrant_typical.lib", fast = "build/flow/tlu_quadrant_compact/views/tlu_quadrant_fast.lib" }
report = "build/signoff/tlu_quadrant_compact/report.json"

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

# AXI4 pin that single-beat reads never need
[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "every read is a single beat (integration ties the burst length to 0), so each R beat is the last one and the master has no use for RLAST; the pin stays because the port is AXI4"

# Clock-domain crossings between core_clk and ring_clk, as the specification describes them (Clocks, resets and modes)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset pin is asserted asynchronously and reaches only its two-stage synchronizer while test_mode is 0"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "the ring reset pin is asserted asynchronously and reaches only its two-stage synchronizer while test_mode is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.start_request", "u_config_crossing.status_request", "u_config_crossing.status_acknowledge", "u_config_crossing.ring_reset_level"]
reason = "the request and acknowledge of the configuration and status handshakes, and the ring reset's level, each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.pending_meta_base", "u_config_crossing.pending_color_base", "u_config_crossing.pending_tile_count", "u_config_crossing.pending_read_limit", "u_config_crossing.pending_isolate"]
to = ["u_config_crossing.start_meta_base", "u_config_crossing.start_color_base", "u_config_crossing.start_tile_count", "u_config_crossing.start_read_limit", "u_config_crossing.start_isolate"]
reason = "the pending configuration, DEBUG among it, is held while its request is raised, and the core copies it only under the synchronized request before acknowledging"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.status_snapshot"]
to = ["u_config_crossing.status_tiles_done", "u_config_crossing.status_stray_beat", "u_config_crossing.status_axi_error", "u_config_crossing.status_pointer_error", "u_config_crossing.status_loaded", "u_config_crossing.status_busy"]
reason = "the snapshot is held from its request until the synchronized acknowledge returns, and the ring captures it only under the synchronized request"

# Planted faults of the isolated walk's tile hold, each with one term left out of its condition
[[fault]]
name = "isolate_no_reads_idle"
patch = "tests/faults/isolate_no_reads_idle.patch"
fails = "bench"

[[fault]]
name = "isolate_no_colors_idle"
patch = "tests/faults/isolate_no_colors_idle.patch"
command = "make walks"
says = "walks: slot_wait FAIL"

# Planted faults of the gap bench, each failing the case aimed at it
[[fault]]
name = "walks_isolate_any_start"
patch = "tests/faults/walks_isolate_any_start.patch"
command = "make walks"
says = "walks: start_dropped FAIL"

[[fault]]
name = "walks_old_beats_owned"
patch = "tests/faults/walks_old_beats_owned.patch"
command = "make walks"
says = "walks: same_surface FAIL"

[[fault]]
name = "walks_ring_reset_late"
patch = "tests/faults/walks_ring_reset_late.patch"
command = "make walks"
says = "walks: ring_reset_early FAIL"
