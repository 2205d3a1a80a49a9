# ----------------------------------------------------------------------------
# gemv_tile.toml
# Tile sign-off configuration
# ----------------------------------------------------------------------------

include  = ["signoff/gemv_tile.limits.toml", "signoff/gemv_tile_bumps.toml"]
design   = "designs/gemv_tile.json"
patience = 4

# partition views: final (routed) for sign-off, abstract (placed) for the
# early checks of a tile placed before the partition is routed
[vars]
partition_views = "final"

[files]
synth = "build/gemv_tile/synth/gemv_tile.v"
odb   = "build/gemv_tile/final/gemv_tile.odb"
gds   = "build/gemv_tile/final/gemv_tile.gds"

# ports that the specification gives no budget: the AHB-Lite reset, scan,
# and every port in shift mode
[[timing.port]]
name     = "fabric_rst_n"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 1.25]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# modes, one SDC whose mode follows SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/gemv_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemv_tile.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gemv_tile.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/gemv_tile.sdc"]

# memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram_fault_package.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/sram_fault_package.sv", "tb/fakeram7_256x256.sv"]

# hardened partition, placed four times
[[macro]]
name = "gemv_partition"
lef  = "build/gemv_partition/$partition_views/gemv_partition.lef"
gds  = "build/gemv_partition/final/gemv_partition.gds"
lib  = { slow = "build/gemv_partition/$partition_views/gemv_partition_slow.lib", typical = "build/gemv_partition/$partition_views/gemv_partition_typical.lib", fast = "build/gemv_partition/$partition_views/gemv_partition_fast.lib" }

# scan, added after placement; the RTL ties the scan outputs low
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after global placement"

# coverage exclusions
[[coverage.exclude]]
module = "handshake_receiver"
text   = ["default: state_next = SETTLE;"]
reason = "unreachable: reset loads SETTLE and every other arm assigns one of the five named states, so the three unused codes of the 3-bit state are never held"
