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

# memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv", "tb/sram_fault_package.sv"]
