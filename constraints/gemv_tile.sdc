# ============================================================================
# gemv_tile.sdc
# Tile constraints, every mode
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
    error "gemv_tile.sdc: unknown mode $::sdc_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period   [expr {$::sdc_mode eq "shift" ? 10000.0 : 1176.0}]
set fabric_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 2500.0}]
set tck_period    20000.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

# tck
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 75 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks tck]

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

# The tile's BIST engine drives the three SRAMs' input multiplexers from its
# select register. It is held active in bist mode and idle in func mode, so
# each mode times only its own SRAM input paths. The partitions hold their own
# engines.
set bist_select_register [get_cells -quiet {u_bist_controller/u_memory_bist/bist_select*}]
if {$::sdc_mode in {func bist}} {
    if {[llength $bist_select_register] != 1} {
        error "gemv_tile.sdc: no single BIST select register"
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

set_load 4 [all_outputs]

# Timing views are written without drivers, because write_timing_model adds
# the clock port's driver to every arc.
if {![info exists ::sdc_abstract] || !$::sdc_abstract} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has one Liberty view for every corner, so it gets 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival   [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]
set tck_arrival    [at_mean_arrival tck]

# bank interface
set bank_inputs [get_ports {bank_data[*] bank_valid[*]}]
set_input_delay  {*}$core_arrival -max 470 $bank_inputs
set_input_delay  {*}$core_arrival -min 0   $bank_inputs

# activation, result and command streams
set stream_inputs  [get_ports {act_data[*] act_first act_last act_valid result_ready cmd_ready}]
set stream_outputs [get_ports {act_ready result_data[*] result_last result_valid cmd_valid cmd_round[*] cmd_row_b cmd_beat[*]}]
set_input_delay  {*}$core_arrival -max 590 $stream_inputs
set_input_delay  {*}$core_arrival -min 0   $stream_inputs
set_output_delay {*}$core_arrival -max 590 $stream_outputs
set_output_delay {*}$core_arrival -min 0   $stream_outputs

# AHB-Lite, with HRESETn timed as a fabric input
set ahb_inputs  [get_ports {fabric_rst_n hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$fabric_arrival -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0    $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1250 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0    $ahb_outputs

# JTAG, with tdo launched on the falling edge and sampled on the rising one
set jtag_inputs [get_ports {tms tdi}]
set_input_delay  {*}$tck_arrival -max 8000 $jtag_inputs
set_input_delay  {*}$tck_arrival -min 0    $jtag_inputs
set_output_delay {*}$tck_arrival -max 8000 [get_ports tdo]
set_output_delay {*}$tck_arrival -min 0    [get_ports tdo]

# scan, half the shift period and a quarter of the core period at speed,
# because the partitions' chains cross the tile unregistered. Outputs keep a
# quarter of the period, since the partitions' chains leave on a lockup
# latch that opens at the falling edge.
set scan_inputs     [get_ports {scan_in[*] scan_enable test_mode}]
set scan_outputs    [get_ports {scan_out[*]}]
set scan_budget     [expr {($::sdc_mode eq "shift" ? 0.5 : 0.25) * $core_period}]
set scan_out_budget [expr {0.25 * $core_period}]
set_input_delay  {*}$core_arrival -max $scan_budget     $scan_inputs
set_input_delay  {*}$core_arrival -min 0                $scan_inputs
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

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and enters through reset_sync (directly in test
# mode), so its delay to the first stage is bounded by one core period
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# no hold relation to any clock at the asynchronous core reset
set_false_path -hold -from [get_ports core_rst_n]

# trst_n clears the TAP asynchronously, bounded by half a tck period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.5 * $tck_period}]
# no hold relation to any clock at the asynchronous JTAG reset
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Commands cross by four-phase handshakes whose data is held while the
# request is high, and status returns through two-flop synchronizers. Each
# crossing is bounded by the shorter of its two periods, which keeps the skew
# between the bits of one field under one destination cycle.

set fabric_core_bound [expr {min($fabric_period, $core_period)}]
set tck_core_bound    [expr {min($tck_period, $core_period)}]

# fabric_clk to core_clk: command request and fields, fabric reset
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $fabric_core_bound
# no hold relation between the asynchronous fabric and core clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# core_clk to fabric_clk: acknowledge, status, errors and BIST result
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $fabric_core_bound
# no hold relation between the asynchronous core and fabric clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# tck to core_clk: the TAP's BIST command request
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $tck_core_bound
# no hold relation between the asynchronous JTAG and core clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# core_clk to tck: acknowledge and BIST status for the TAP
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $tck_core_bound
# no hold relation between the asynchronous core and JTAG clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
