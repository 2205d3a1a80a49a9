# ============================================================================
# settings.tcl
# Floorplan and placement targets of gemv_partition
# ============================================================================

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
# The core is square and sized from the synthesized cell area. Scan flops and
# the clock tree come later and are expected to add about 12% of cell area.

set utilization        0.53
set utilization_margin 0.03
set scan_growth        0.12
set legal_limit        0.65
set core_margin        0.54

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Two mirrored pairs along the north edge, bank b's SRAM over its lanes. The
# pins of each pair face a shared channel.

set sram_master        fakeram_256x64
set sram_channel       10.0
set macro_halo         2.0
set middle_gap_min     10.0

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set pin_layer          M5
set pin_length         0.2
set min_routing_layer  M2
set max_routing_layer  M6
set supply_pin_layer   M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25
set place_density      0.60
set repair_iterations  3
set routability_driven 1
set slvt_limit         0.25
set slvt_thresholds    {300 200 120 80 50}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_insertion     1
