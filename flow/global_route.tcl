# ============================================================================
# global_route.tcl
# Global route, repair on routed parasitics, antennas
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
source $::env(CLOSURE)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_timing_views [dict create slow $::env(MACRO_LIBS_SLOW) fast $::env(MACRO_LIBS_FAST)]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DLLx2* DLLx3* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# Lockup latches stay DLLx1 by the bar above while repair may buffer their
# pins, so their dont_touch is lifted for this stage
set lockups {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match DLL* [[$inst getMaster] getName]]} {
        lappend lockups $inst
        $inst setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

file mkdir $::env(REPORTS)
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS)/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS)/congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The technology LEF of the kit states no antenna rules, so this finds
# nothing unless a macro's LEF gives gate areas.

check_antennas -report_file $::env(REPORTS)/antennas.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

foreach inst $lockups {
    $inst setDoNotTouch 1
}
write_db $::env(OUTPUT)
