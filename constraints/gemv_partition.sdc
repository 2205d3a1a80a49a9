# ============================================================================
# gemv_partition.sdc
# Partition constraints, every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# ::sdc_mode picks the mode: func, shift, capture, bist, or flow for
# implementation, where scan_enable and test_mode stay free so that shift and
# capture paths are repaired as well. Sign-off passes SIGNOFF_MODE instead.

if {![info exists ::sdc_mode]} {
    if {[info exists ::SIGNOFF_MODE]} {
        set ::sdc_mode $::SIGNOFF_MODE
    } elseif {[info exists ::env(SIGNOFF_MODE)]} {
        set ::sdc_mode $::env(SIGNOFF_MODE)
    } else {
        set ::sdc_mode flow
    }
}
if {$::sdc_mode ni {func shift capture bist flow}} {
    error "gemv_partition.sdc: unknown mode $::sdc_mode"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set core_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 1176.0}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test and BIST state
# ----------------------------------------------------------------------------

# test_mode is static in every sign-off mode: 1 for scan, 0 otherwise
switch $::sdc_mode {
    func    -
    bist    { set_case_analysis 0 [get_ports test_mode] }
    shift   -
    capture { set_case_analysis 1 [get_ports test_mode] }
}

# scan_enable is held low outside shift, where it switches with a budget
if {$::sdc_mode in {func capture bist}} {
    set_case_analysis 0 [get_ports scan_enable]
}

# The BIST engine's select register drives every SRAM input multiplexer. It is
# held active in bist mode and idle in func mode, so each mode times only its
# own SRAM input paths. Its output may be Q or QN depending on the mapped flop.
set bist_select_register [get_cells -quiet {u_memory_bist/bist_select*}]
if {$::sdc_mode in {func bist}} {
    if {[llength $bist_select_register] != 1} {
        error "gemv_partition.sdc: no single BIST select register"
    }
    set bist_active [expr {$::sdc_mode eq "bist"}]
    foreach pin [get_pins -of_objects $bist_select_register -filter "direction == output"] {
        set inverted [string match *QN [get_full_name $pin]]
        # BIST select held by mode, on the select register's output
        set_case_analysis [expr {$bist_active ^ $inverted}] $pin
    }
}

# In flow mode test_mode switches nowhere, since every sign-off mode holds it,
# and scan_enable switches only in shift, whose period is 8.5 core periods.
# Their paths are cut or relaxed there so that repair follows the real ones.
if {$::sdc_mode eq "flow"} {
    # test_mode is static in every mode of operation
    set_false_path -from [get_ports test_mode]
    # scan_enable settles within a 10 ns shift cycle
    set_multicycle_path -setup 8 -from [get_ports scan_enable]
    # hold of the relaxed scan_enable paths stays at the launching edge
    set_multicycle_path -hold 7 -from [get_ports scan_enable]
}

# ----------------------------------------------------------------------------
# Loads, drivers and derates
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

# Abstract views are written without drivers, because write_timing_model
# adds the clock port's driver to every arc.
if {![info exists ::sdc_abstract] || !$::sdc_abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has one Liberty view for every corner, so it gets 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every boundary path runs from a register at one level to a register at the
# other, so its period (less 35 ps of uncertainty) is split between the tile
# and the partition. The tile's share is the budget below.
#
#   bank_*    The tile's bank port budget (470 ps) plus 50 ps for the tile's
#             port buffer, the short stub up to the partition's south pin and
#             the spread between the two levels' mean clock arrival.
#             Inside: 1141 - 520 = 621 ps for pin to input register.
#   others    Tile register clock-to-output, buffered route from the tile band
#             to the partition's north edge (up to 250 um) and the arrival
#             spread. 650 ps (55% of the period) is given, so the partition
#             keeps 491 ps for pin to register or register to pin.
#   scan_in   Tile scan port budget (half the shift period, a quarter of the
#             core period at speed) plus 600 ps for the tile's port buffer and
#             up to 450 um of route from the west edge, since the chains pass
#             through the tile unregistered.
#   scan_out  Leaves the exit lockup latch, which opens at the falling edge,
#             so only the second half of the shift period is left. The tile
#             keeps a quarter of the shift period at its port, plus the same
#             600 ps, which leaves the partition 1.9 ns after the falling edge.
#             Only shift mode moves data through scan_out.
#
# The placed tile (slow corner, ideal clocks) has these shares, worst of the
# four partitions:
#
#   into bank_*               500 ps     (budget 520)
#   into vector_*             410 ps     (budget 650)
#   into sequence_*           400 ps     (budget 650)
#   into bist_start           430 ps     (budget 650)
#   into core_rst_n           485 ps     (budget 650)
#   into scan_in              510 ps     (allowance 600)
#   from psum_* and status    380 ps     (budget 650)
#
# Minimum delays are 0, as at the tile's ports.

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set bank_inputs  [get_ports {bank_data[*] bank_valid[*]}]
set tile_inputs  [get_ports {core_rst_n vector_valid vector_address[*] vector_data[*] sequence_valid sequence_row_b sequence_beat[*] bist_start}]
set tile_outputs [get_ports {sequence_unexpected sequence_missing psum_valid psum_a[*] psum_b[*] bist_busy bist_fail[*]}]
set scan_inputs  [get_ports {scan_in[*] scan_enable test_mode}]
set scan_outputs [get_ports {scan_out[*]}]

set bank_budget 520
set tile_budget 650
set scan_budget [expr {($::sdc_mode eq "shift" ? 0.5 : 0.25) * $core_period + 600}]
set scan_out_budget [expr {0.25 * $core_period + 600}]

# bank interface
set_input_delay  {*}$core_arrival -max $bank_budget $bank_inputs
set_input_delay  {*}$core_arrival -min 0            $bank_inputs

# tile interface
set_input_delay  {*}$core_arrival -max $tile_budget $tile_inputs
set_input_delay  {*}$core_arrival -min 0            $tile_inputs
set_output_delay {*}$core_arrival -max $tile_budget $tile_outputs
set_output_delay {*}$core_arrival -min 0            $tile_outputs

# scan interface
set_input_delay  {*}$core_arrival -max $scan_budget $scan_inputs
set_input_delay  {*}$core_arrival -min 0            $scan_inputs
set_output_delay {*}$core_arrival -max $scan_out_budget $scan_outputs
set_output_delay {*}$core_arrival -min 0                $scan_outputs

switch $::sdc_mode {
    func    -
    capture -
    bist    {
        # scan_out carries chain data only while shifting, never in this mode
        set_false_path -to $scan_outputs
    }
    flow    {
        # scan_out is read by the tester within a 10 ns shift cycle
        set_multicycle_path -setup 8 -to $scan_outputs
        # hold of the relaxed scan_out paths stays at the launching edge
        set_multicycle_path -hold 7 -to $scan_outputs
    }
}
