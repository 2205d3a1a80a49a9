# ============================================================================
# settings.tcl
# Floorplan and placement targets of gemv_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
# The die is twice as wide as tall. Its width follows from four partitions in
# a row with channels between them, and its height must hold the partitions,
# a strip for the bank port buffers and the SRAM band above them.

set die_aspect         2.0
set partition_master   gemv_partition
set partition_channel  10.0
set partition_halo     1.0
set side_margin        9.0
set bank_strip         4.05
set band_height_min    105.0
set core_margin        0.54

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Upright along the north edge, pins on their west side facing the logic
# between them. The next-vector SRAM sits at the middle, the result SRAMs
# toward the west.

set sram_master        fakeram7_256x256
set macro_halo         2.0
set result_offset      40.0
set result_pitch       80.0

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set pin_layer_south    M5
set pin_layer_west     M4
set pin_layer_clock    M5
set pin_length         0.2
set min_routing_layer  M2
set max_routing_layer  M7
set partition_supply   M6

# ----------------------------------------------------------------------------
# Power mesh and bumps
# ----------------------------------------------------------------------------
# Bumps sit on a 50 um pitch with VDD offset by 25 um from VSS in both
# directions. Each bump row and column has a bundle of its net's straps on M8
# and M9, and M7 runs dense enough to carry the partitions' current.

set bump_pitch         50.0
set bump_offset        12.5
set bump_pad           15.0
set mesh_straps        7
set mesh_strap_width   2.0
set mesh_strap_spacing 1.5
set mesh_cut_pitch     0.456
set m7_strap_width     0.544
set m7_strap_spacing   0.806
set m7_strap_pitch     2.7
set m7_strap_offset    2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25
set place_density      0.50
set repair_iterations  3
set slvt_limit         0.25
set slvt_thresholds    {300 200 120 80 50}

# The tile's own cells fill a few percent of its core, so the routability
# loop only chases the congestion that the partitions' full-layer
# obstructions report over them
set routability_driven 0

# Utilization is no tile target, only the room that scan needs
set utilization        0.0
set utilization_margin 1.0
set scan_growth        0.12
set legal_limit        0.65

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_insertion     1
