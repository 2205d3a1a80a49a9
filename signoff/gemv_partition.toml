# ----------------------------------------------------------------------------
# gemv_partition.toml
# Partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/gemv_partition.limits.toml"
design  = "designs/gemv_partition.json"

[files]
synth = "build/gemv_partition/synth/gemv_partition.v"
odb   = "build/gemv_partition/final/gemv_partition.odb"
gds   = "build/gemv_partition/final/gemv_partition.gds"

# port budgets at the partition boundary, as derived in its SDC
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "bank_*"
modes    = ["func", "capture", "bist"]
input_ns = [0.0, 0.52]

[[timing.port]]
name      = ["vector_*", "sequence_*", "psum_*", "bist_*"]
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

# modes, one SDC whose mode follows SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/gemv_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gemv_partition.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gemv_partition.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/gemv_partition.sdc"]

# memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/sram_fault_package.sv", "tb/fakeram_256x64.sv"]

# scan, added after placement; the RTL ties the scan outputs low
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at the scan chain exits"

# structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or test multiplexer of its own, and test_mode stays on its port list so that both levels have the same test ports"
