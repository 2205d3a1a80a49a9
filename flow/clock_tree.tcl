# ============================================================================
# clock_tree.tcl
# Clock tree, SRAM clock taps and timing repair
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
source $::env(CLOSURE)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_timing_views [dict create slow $::env(MACRO_LIBS_SLOW) fast $::env(MACRO_LIBS_FAST)]
set ::sdc_mode flow
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is M2's, the tree runs on M5
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DLLx2* DLLx3* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. They are taken off and hung on the register
# tree once it stands.

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}
puts "clock_tree: [dict size $sram_clocks] SRAM clock pins taken off"

# Hardened blocks get the designed trunk instead of the tree builder's macro
# tree
if {$clock_trunk} {
    source $::env(FLOW_DIR)/clock_trunk.tcl
    trunk_take_off_blocks
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The lockup latches are dont_touch, which would stop the tree builder and
# repair at their pins. It is lifted for this stage, and the other latch
# sizes are barred instead, so that they stay DLLx1.
set lockups {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match DLL* [[$inst getMaster] getName]]} {
        lappend lockups $inst
        $inst setDoNotTouch 0
    }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# repair keeps to LVT and RVT, as after placement
set_dont_use {*_ASAP7_75t_SL}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$clock_trunk} {
    trunk_build core_clk
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer at its clock pin, fed from the net of the tree below
# its old clock net that brings the pin nearest to sram_lead ahead of the
# registers that drive its inputs. The SRAM input hold (50 ps) then needs few
# buffers, and the read path loses little. The pin's 25 fF would slow a leaf
# net, hence the buffer. The best few nets by estimate are tried in turn.

proc arrival_ps {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set worst ""
    dict for {clock corners} $times {
        if {[dict exists $corners slow]} { set worst [expr {[dict get $corners slow] * 1e12}] }
    }
    return $worst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# buffer-driven nets below a net, down to the clock gates and sinks
proc tree_below {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet]
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set index 0
dict for {sram old_net} $sram_clocks {
    set name [$sram getName]
    set clock_iterm [$sram findITerm $sram_clock_pin]

    # registers that drive the SRAM inputs
    set inputs {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $clock_iterm} {
            lappend inputs [sta::find_pin $name/[[$iterm getMTerm] getName]]
        }
    }
    set launch {}
    foreach inst [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        set register [sta::sta_to_db_inst $inst]
        if {[$register findITerm CLK] eq "NULL"} continue
        set time [arrival_ps [$register getName]/CLK]
        if {$time ne ""} { lappend launch $time }
    }
    if {![llength $launch]} {
        $clock_iterm connect $old_net
        puts "clock_tree: $name has no clocked driver, back on [$old_net getName]"
        continue
    }
    set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set target [expr {$launch_mean - $sram_lead}]

    # tap buffer at the pin
    set box [$clock_iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
    set tap_net [odb::dbNet_create $block "sram_clock_tap_${index}_clock"]
    $tap_net setSigType CLOCK
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $tap_net
    $clock_iterm connect $tap_net
    incr index

    # candidates by estimate: driver arrival, buffer and 0.3 ps/um of wire
    set ranked {}
    foreach net [tree_below $old_net] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set time [arrival_ps [pin_name $driver]]
        if {$time eq ""} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
        set estimate [expr {$time + $sram_tap_delay + 0.3 * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net $distance]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_trials - 1}]]

    set best ""
    foreach candidate $ranked {
        lassign $candidate score net distance
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set time [arrival_ps $name/$sram_clock_pin]
        puts [format "clock_tree: %s tried on %s (%.0f um), %.0f ps against %.0f" $name [$net getName] $distance $time $target]
        if {$best eq "" || abs($time - $target) < abs($best_time - $target)} {
            set best $net
            set best_time $time
        }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    puts [format "clock_tree: %s on %s, %.0f ps, %d driving registers at %.0f ps" \
        $name [$best getName] $best_time [llength $launch] $launch_mean]
}

global_connect
estimate_parasitics -placement
write_db [file rootname $::env(OUTPUT)]_tree.odb

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded

# ----------------------------------------------------------------------------
# Timing repair, both corners
# ----------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
    detailed_placement
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

foreach inst $lockups {
    $inst setDoNotTouch 1
}
write_db $::env(OUTPUT)
