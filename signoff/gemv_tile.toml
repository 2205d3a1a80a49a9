# ----------------------------------------------------------------------------
# gemv_tile.toml
# Tile sign-off configuration
# ----------------------------------------------------------------------------

include  = "signoff/gemv_tile.limits.toml"
design   = "designs/gemv_tile.json"
patience = 4

[files]
synth = "build/gemv_tile/synth/gemv_tile.v"
odb   = "build/gemv_tile/final/gemv_tile.odb"
gds   = "build/gemv_tile/final/gemv_tile.gds"

# memories
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv", "tb/sram_fault_package.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv", "tb/sram_fault_package.sv"]
