# ============================================================================
# report.tcl
# Area, utilization and timing of a placed level
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_timing_views [dict create slow $::env(MACRO_LIBS_SLOW) fast $::env(MACRO_LIBS_FAST)]
set ::sdc_mode flow
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set ::clock_tree_built [expr {$parasitics ne "placement" || [info exists ::env(CLOCK_TREE)]}]
source $platform_dir/setRC.tcl
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
}

# Parasitics come before the SDC, whose port budgets count from the
# registers' mean clock arrival
switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        read_spef -corner slow $parasitics
        read_spef -corner fast $parasitics
    }
}
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The unit of a pin is its instance's hierarchy, without generate indices, so
# the sixteen lanes of a partition count as one unit.
proc unit_of {pin_name} {
    set parts [split $pin_name /]
    if {[llength $parts] == 1} { return "(port)" }
    if {[llength $parts] == 2} { return "(top)" }
    set unit [join [lrange $parts 0 end-2] /]
    regsub -all {\\?\[[0-9]+\\?\]} $unit {[*]} unit
    return $unit
}

proc slack_of_scene {scene side} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc tns_of_scene {scene side} {
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    return $total
}

proc write_placement_reports {folder} {
    file mkdir $folder
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set um2   [expr {double($dbu) * $dbu}]

    # ------------------------------------------------------------------------
    # Area and utilization
    # ------------------------------------------------------------------------

    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    set keepout 0.0
    set vt_count {L 0 R 0 SL 0}
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set halo [expr {round($::macro_halo * $dbu)}]
            set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
            set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
            set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
            set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
            set macro_area [expr {$macro_area + $area}]
            set keepout [expr {$keepout + ($x1 - $x0) * ($y1 - $y0) / $um2}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} { dict incr vt_count $tag }
    }
    set core_area [expr {[$core dx] * [$core dy] / $um2}]
    set free_area [expr {$core_area - $keepout}]
    set utilization [expr {$cell_area / $free_area}]
    set with_scan [expr {$cell_area * (1 + $::scan_growth) / $free_area}]

    # ------------------------------------------------------------------------
    # Timing, slow corner for setup, fast corner for hold
    # ------------------------------------------------------------------------

    # ------------------------------------------------------------------------
    # Clock tree: register latencies at the slow corner, hold buffers
    # ------------------------------------------------------------------------

    set latencies {}
    if {$::clock_tree_built} {
        dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
            dict for {pin corners} $pins {
                if {[dict exists $corners slow]} { lappend latencies [expr {[dict get $corners slow] * 1e12}] }
            }
        }
    }
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        if {![string match hold* [lindex [split [$inst getName] /] end]]} continue
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / $um2}]
        incr hold_count
    }

    set wns      [slack_of_scene slow max]
    set tns      [tns_of_scene slow max]
    set hold     [slack_of_scene fast min]
    set hold_tns [tns_of_scene fast min]

    set summary [open $folder/summary.txt w]
    puts $summary [format "%-24s %s" design [$block getName]]
    puts $summary [format "%-24s %d" cells $cells]
    puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
    puts $summary [format "%-24s %.1f" tap_area_um2 $tap_area]
    puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
    puts $summary [format "%-24s %.2f x %.2f" core_um [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    set die [$block getDieArea]
    puts $summary [format "%-24s %.2f x %.2f" die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $summary [format "%-24s %.1f" free_area_um2 $free_area]
    puts $summary [format "%-24s %.3f" utilization $utilization]
    puts $summary [format "%-24s %.3f" utilization_with_scan $with_scan]
    dict for {tag count} $vt_count {
        puts $summary [format "%-24s %d (%.1f%%)" vt_$tag $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    if {[llength $latencies]} {
        set insertion_max [tcl::mathfunc::max {*}$latencies]
        set insertion_min [tcl::mathfunc::min {*}$latencies]
        set insertion_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts $summary [format "%-24s %.1f" insertion_max_ps $insertion_max]
        puts $summary [format "%-24s %.1f" insertion_mean_ps $insertion_mean]
        puts $summary [format "%-24s %.1f" skew_ps [expr {$insertion_max - $insertion_min}]]
    }
    puts $summary [format "%-24s %d" hold_buffers $hold_count]
    puts $summary [format "%-24s %.1f (%.1f%%)" hold_buffer_area_um2 $hold_area [expr {100.0 * $hold_area / max($cell_area, 1.0)}]]
    puts $summary [format "%-24s %.1f" setup_wns_ps $wns]
    puts $summary [format "%-24s %.1f" setup_tns_ps $tns]
    puts $summary [format "%-24s %.1f" hold_wns_ps $hold]
    puts $summary [format "%-24s %.1f" hold_tns_ps $hold_tns]
    close $summary

    # ------------------------------------------------------------------------
    # Worst endpoints by unit
    # ------------------------------------------------------------------------
    # The 5,000 worst setup endpoints at the slow corner, grouped by the units
    # of their start and end points.

    set units {}
    set near [expr {0.05 * [get_property [lindex [all_clocks] 0] period]}]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set from  [unit_of [get_full_name [get_property $path_end startpoint]]]
        set to    [unit_of [get_full_name [get_property $path_end endpoint]]]
        set key   "$from -> $to"
        if {![dict exists $units $key]} { dict set units $key [list 0 0 1e9] }
        lassign [dict get $units $key] failing close worst
        if {$slack < 0} { incr failing }
        if {$slack < $near} { incr close }
        dict set units $key [list $failing $close [expr {min($worst, $slack)}]]
    }
    set by_unit [open $folder/units.txt w]
    puts $by_unit [format "%-9s %-9s %-10s %s" failing "< 5%" worst_ps "start unit -> end unit"]
    foreach {key value} [lsort -stride 2 -index {1 2} -real $units] {
        lassign $value failing close worst
        puts $by_unit [format "%-9d %-9d %-10.1f %s" $failing $close $worst $key]
    }
    close $by_unit

    # ------------------------------------------------------------------------
    # Paths
    # ------------------------------------------------------------------------

    report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $folder/setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1 > $folder/hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
    if {$::clock_tree_built} {
        report_clock_skew > $folder/clock_skew.rpt
        report_clock_skew -hold > $folder/clock_skew_hold.rpt
    }

    puts "reports: [$block getName] cells $cells, utilization [format %.3f $utilization], setup WNS [format %.1f $wns] ps TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"
}

write_placement_reports $::env(REPORTS)
