# ----------------------------------------------------------------------------
# gemv_tile.limits.toml
# Tile sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 6.0

# core clock
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# fabric clock
[[timing.clock]]
name           = "fabric_clk"
modes          = ["func", "capture", "bist"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "fabric_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# JTAG clock
[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "capture", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.075]

# bank weight ports
[[timing.port]]
name     = "bank_*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]

# streams and column command
[[timing.port]]
name      = ["act_*", "result_*", "cmd_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# AHB-Lite
[[timing.port]]
name      = "h*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# JTAG
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func", "shift", "capture", "bist"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# sustained GEMV throughput, 64 MAC/cycle at 16 lanes
[[goal]]
figure = "bench_macs_per_cycle"
min    = 30.4

[[goal]]
figure = "mac_utilization"
value  = "bench_macs_per_cycle / (4.0 * bench_lanes)"
min    = 0.95

[[goal]]
figure = "bench_lanes"
min    = 8
max    = 16

# 2:1 outline over four partitions and channels of at most 12 um, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 104500
