# ============================================================================
# closure.tcl
# Clock tree, routing and finishing targets of gemv_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Times in ps. The tile's own registers get the tree builder's tree, built
# of SLVT buffers as in the partition. The partitions get the designed trunk
# from the northeast clock pin, with BUFx16f stages at most trunk_step um
# apart, on a line trunk_offset um above their north edge. Of the stage sizes
# and spacings tried on the tile's placement (BUFx12 at 80 um, BUFx16f at
# 120 um, BUFx24 at 160 um), BUFx16f at 120 um brought the partitions' clock
# pins earliest, at 272 ps against 329 and 299 (slow corner, estimated wires).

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

set clock_trunk            1
set block_master           gemv_partition
set block_clock_pin        core_clk
set trunk_master           BUFx16f_ASAP7_75t_SL
set trunk_delay_master     BUFx4_ASAP7_75t_SL
set trunk_step             120.0
set trunk_offset           3.0

# Balance on extracted wires: stages of trunk_pad_master (about
# trunk_pad_delay ps each at SS) where a block pin or the own registers'
# mean is early, and where own registers arrive more than the skew goal
# before the blocks' latest
set trunk_pad_master         BUFx4_ASAP7_75t_SL
set trunk_pad_delay          18.0
set trunk_skew_goal          70.0

# Slack that a chain of hold cells must keep when the ECO removes some of
# them (ps)
set hold_recovery_margin     15.0

# Next size of a clock buffer whose registers arrive after the blocks' latest
set trunk_upsize             [dict create \
    BUFx4_ASAP7_75t_SL  BUFx8_ASAP7_75t_SL \
    BUFx8_ASAP7_75t_SL  BUFx12_ASAP7_75t_SL \
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The tile's logic is sparse outside the band's west half, so the lower
# layers get the partition's reductions and M7 a light one.

set layer_adjustments      {M2 0.45 M3 0.30 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set fill_cells             {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
