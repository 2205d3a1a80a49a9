{
  "top": "gemv_tile",
  "files": [
    "rtl/common/gemv_package.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "build/gemv_tile_revb/source/rtl/common/async_reset_sync.sv",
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
    "rtl/partition/gemv_partition.sv",
    "build/gemv_tile_revb/source/rtl/tile/handshake_sender.sv",
    "rtl/tile/handshake_receiver.sv",
    "build/gemv_tile_revb/source/rtl/tile/ahb_registers.sv",
    "build/gemv_tile_revb/source/rtl/tile/jtag_tap.sv",
    "build/gemv_tile_revb/source/rtl/tile/command_control.sv",
    "build/gemv_tile_revb/source/rtl/tile/vector_loader.sv",
    "rtl/tile/vector_broadcast.sv",
    "rtl/tile/row_sequencer.sv",
    "rtl/tile/result_collector.sv",
    "rtl/tile/result_streamer.sv",
    "rtl/tile/bist_controller.sv",
    "build/gemv_tile_revb/source/rtl/tile/gemv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gemv_tile_tb",
    "files": [
      "tb/gemv_data_package.sv",
      "tb/sram_fault_package.sv",
      "tb/fakeram_256x64.sv",
      "tb/fakeram7_256x256.sv",
      "tb/dram_bank_model.sv",
      "tb/activation_source.sv",
      "tb/result_sink.sv",
      "build/gemv_tile_revb/source/tb/ahb_master.sv",
      "tb/jtag_driver.sv",
      "build/gemv_tile_revb/source/tb/gemv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 55,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=refresh",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=tap_reset,tap_core_reset",
      "+test=bist_tap",
      "+test=bist_stuck64",
      "+test=bist_stuck256,bist_first_beats",
      "+test=specials",
      "+test=errors,ahb_errors",
      "+test=register_map"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "gemv_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemv_tile/config.mk",
    "sdc": [
      "constraints/gemv_tile.sdc"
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
