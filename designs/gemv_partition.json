{
  "top": "gemv_partition",
  "files": [
    "rtl/common/gemv_package.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/common/memory_bist.sv",
    "rtl/partition/bank_input.sv",
    "rtl/partition/vector_store.sv",
    "rtl/partition/bf16_multiplier.sv",
    "rtl/partition/product_align.sv",
    "rtl/partition/adder_tree.sv",
    "rtl/partition/fp32_accumulator.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/gemv_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/gemv_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_partition/config.mk",
    "sdc": [
      "constraints/gemv_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 5.5GHz 0.84TOPS/mm2 Neural Network Engine with Stream Architecture and Resonant Clock Mesh, section III"
    ]
  }
}