# ----------------------------------------------------------------------------
# gemv_partition.limits.toml
# Partition sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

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

# outline at 53% starting utilization, set at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 10300
