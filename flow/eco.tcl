# ============================================================================
# eco.tcl
# Slew and hold repair on the routed level's extracted parasitics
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer

set block [ord::get_db_block]
file mkdir $::env(REPORTS)

# ----------------------------------------------------------------------------
# Parasitics of the routed wires, read for each corner
# ----------------------------------------------------------------------------
# Global routing's estimate put the trunk's long wires early against their
# extracted delay, which left hold misses at the partitions' bank pins once
# the wires were routed. Repair here sees the extracted wires. They come from
# a session of their own, because extraction drops the router's patches.

read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded first, so that the nets of new, resized and moved
# cells can be found and rerouted.

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set lockups {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match DLL* [[$inst getMaster] getName]]} {
        lappend lockups $inst
        $inst setDoNotTouch 0
    }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DLLx2* DLLx3* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}

# Margins that leave room for the detailed route's changes: with 5 ps and
# 10% the routed result kept one hold path 2 ps short and 15 pins over the
# slew limit
set slew_margin 25
set eco_hold_margin 8

global_route -start_incremental

# Clock balance on the extracted wires, ahead of repair
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "first"}]
if {$clock_trunk} {
    source $::env(FLOW_DIR)/clock_trunk.tcl
    trunk_balance core_clk eco_$eco_round
}

# The stages before repaired hold on estimated wires and clocks. In the
# first round, hold cells whose chain keeps hold_recovery_margin ps of slack
# without them go, and the repair below puts back what the new wires need.
if {$eco_round eq "first"} {
    source $::env(FLOW_DIR)/hold_recovery.tcl
    hold_recovery $hold_recovery_margin
}

repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# The HB delay cells give hold repair more delay for their area than buffers.
# They are freed only now, because slew repair would take them as wire
# buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0

# Only new and changed cells move in legalization
set fixed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Nets of every cell that is new, resized or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to reroute"

global_route -end_incremental -allow_congestion
global_connect

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS)/antennas.rpt

foreach inst $lockups {
    $inst setDoNotTouch 1
}

write_db $::env(OUTPUT)
