# ============================================================================
# closure.tcl
# Clock tree, routing and finishing targets of gemv_partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Times in ps. The tree is built of SLVT buffers, which take about 35 ps
# off the insertion delay of LVT ones for under 1% of the cells. The SRAMs
# are clocked sram_lead ahead of the registers that drive them, which covers
# most of their 50 ps input hold.

set clock_layer            M5
set clock_root_buffer      BUFx12_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size     20
set clock_cluster_diameter 40
set sram_clock_pin         clk
set sram_lead              50
set sram_tap_buffer        BUFx4_ASAP7_75t_SL
set sram_tap_delay         25
set sram_tap_trials        4
set setup_margin           10
set hold_margin            10
set clock_trunk            0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Lower layers carry most pin access and the M2 rails, so they are reduced
# most for global routing.

set layer_adjustments      {M2 0.45 M3 0.30 M4 0.15 M5 0.15 M6 0.15}
set fill_cells             {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
