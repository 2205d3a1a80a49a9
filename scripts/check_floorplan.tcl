# ============================================================================
# check_floorplan.tcl
# Placed level against its floorplan and scan targets
# ============================================================================
# Run with openroad -exit; DESIGN, INPUT (placed .odb), SETTINGS and CONFIG
# come from the environment. Exits 1 if any check fails.

source $::env(SETTINGS)
set design $::env(DESIGN)
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failed 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc check {name ok detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failed }
}

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}

proc edge_of {box} {
    set die $::die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc centre_x {box} {
    return [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}

# Side of a macro that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set sum [expr {$sum + [centre_x [$iterm getBBox]]}]
        incr count
    }
    if {!$count} { return none }
    set mean [expr {$sum / $count}]
    return [expr {$mean < [centre_x $box] ? "west" : "east"}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set config {}
set file [open $::env(CONFIG)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set config $key $value }
}
close $file

proc setting {key} {
    return [expr {[dict exists $::config $key] ? [dict get $::config $key] : "(unset)"}]
}

check synth_corner        [expr {[setting CORNER] eq "WC"}] "CORNER [setting CORNER]"
check synth_hierarchical  [expr {[setting SYNTH_HIERARCHICAL] eq "1"}] "SYNTH_HIERARCHICAL [setting SYNTH_HIERARCHICAL]"
check synth_adder_map     [expr {[setting ADDER_MAP_FILE] eq ""}] "ADDER_MAP_FILE '[setting ADDER_MAP_FILE]'"
check synth_noabc         [expr {[setting SYNTH_ARGS] eq "-noabc"}] "SYNTH_ARGS [setting SYNTH_ARGS]"
check synth_vt            [expr {[lindex [setting ASAP7_USE_VT] 0] eq "LVT"}] "ASAP7_USE_VT [setting ASAP7_USE_VT]"
check max_routing_layer   [expr {$max_routing_layer eq ($design eq "gemv_partition" ? "M6" : "M7")}] "settings $max_routing_layer"

# ----------------------------------------------------------------------------
# Placement, taps, Vt mix and utilization
# ----------------------------------------------------------------------------

set macros {}
set cells {}
set taps 0
set unplaced 0
set slvt 0
set scan_flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        incr taps
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        if {[string match SDFH* [$master getName]]} { incr scan_flops }
    }
}
check placed [expr {$unplaced == 0}] "$unplaced unplaced instances"
check taps   [expr {$taps > 0}] "$taps tap and end cells"
set slvt_share [expr {double($slvt) / max([llength $cells], 1)}]
check slvt_share [expr {$slvt_share < 0.28}] [format "%.1f%% SLVT of %d cells (limit 28%%)" [expr {100 * $slvt_share}] [llength $cells]]

# keep-out of each macro, clipped to the core
set keepout 0.0
set halo_of {}
foreach inst $macros {
    set halo [expr {[string match gemv_* [[$inst getMaster] getName]] ? $partition_halo : $macro_halo}]
    set box [$inst getBBox]
    set x0 [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}]
    set y0 [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}]
    set x1 [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}]
    set y1 [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]
    set keepout [expr {$keepout + ($x1 - $x0) * ($y1 - $y0)}]
    dict set halo_of [$inst getName] [list $x0 $y0 $x1 $y1]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout}]
# scan growth is only added while no scan flop is in
set measured  [expr {$cell_area / $free}]
set growth    [expr {$scan_flops ? 0.0 : $scan_growth}]
set with_scan [expr {$measured * (1 + $growth)}]
if {$design eq "gemv_partition"} {
    check utilization [expr {abs($measured - $utilization) <= $utilization_margin}] \
        [format "%.3f of the free core (target %.2f, within %.2f)" $measured $utilization $utilization_margin]
}
set scan_note [expr {$scan_flops ? "$scan_flops scan flops in" : [format "%.0f%% for scan" [expr {100 * $scan_growth}]]}]
check utilization_with_scan [expr {$with_scan <= $legal_limit}] [format "%.3f with %s (limit %.2f)" $with_scan $scan_note $legal_limit]

# no cell inside a keep-out
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    dict for {name area} $halo_of {
        lassign $area x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001 && [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001} {
            incr intruders
            break
        }
    }
}
check keepouts [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# macros inside the core, apart from each other
set outside 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
}
check macros_in_core [expr {$outside == 0}] "$outside macros outside the core"

# ----------------------------------------------------------------------------
# Layers: signal pins and supply
# ----------------------------------------------------------------------------

set top_level [layer_number $max_routing_layer]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni $supply_layers} { lappend supply_layers $layer }
            } elseif {[layer_number $layer] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check signal_pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $max_routing_layer"

set strap_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $strap_layers} { lappend strap_layers $layer }
        }
    }
}
set strap_layers [lsort $strap_layers]
if {$design eq "gemv_partition"} {
    check supply_pins [expr {$supply_layers eq [list $supply_pin_layer]}] "supply pins on [join $supply_layers ,], wanted $supply_pin_layer"
    check supply_top [expr {[lindex $strap_layers end] eq $supply_pin_layer}] "straps on [join $strap_layers ,]"
} else {
    check supply_mesh [expr {"M8" in $strap_layers && "M9" in $strap_layers}] "straps on [join $strap_layers ,]"
}

# ============================================================================
# Partition
# ============================================================================

if {$design eq "gemv_partition"} {

    # SRAMs: four along the north edge, pairs facing a shared channel
    set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
    check sram_count [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
    set north 0
    foreach inst $srams {
        if {abs([um [[$inst getBBox] yMax]] - [um [$core yMax]]) < 0.3} { incr north }
    }
    check sram_north_edge [expr {$north == [llength $srams]}] "$north of [llength $srams] on the north edge"
    foreach {left right} $srams {
        set facing [expr {[pin_side $left] eq "east" && [pin_side $right] eq "west"}]
        set channel [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
        set orient "[$left getOrient]/[$right getOrient]"
        check sram_pair_facing $facing "[$left getName] pins [pin_side $left], [$right getName] pins [pin_side $right] ($orient)"
        check sram_pair_channel [expr {abs($channel - $sram_channel) < 0.2}] [format "%.2f um (planned %.1f)" $channel $sram_channel]
    }

    # pins: bank ports south under their lane group, the rest north
    set width [um [$die dx]]
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [pin_box $bterm]
        set edge [edge_of $box]
        if {[regexp {^bank_(data|valid)\[(\d+)\]$} $name -> kind bit]} {
            set bank [expr {$kind eq "data" ? $bit / 64 : $bit}]
            set x [centre_x $box]
            if {$edge ne "south" || $x < $bank * $width / 4 - 0.5 || $x > ($bank + 1) * $width / 4 + 0.5} { lappend misplaced $name }
        } elseif {$edge ne "north"} {
            lappend misplaced $name
        }
    }
    check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
    set clock_x [centre_x [pin_box [$block findBTerm core_clk]]]
    check clock_pin [expr {abs($clock_x - $width / 2) < 0.1 * $width}] [format "core_clk at x %.1f of %.1f um" $clock_x $width]
    check square [expr {abs([$die dx] - [$die dy]) < $dbu}] [format "%.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# ============================================================================
# Tile
# ============================================================================

} else {

    set width  [um [$die dx]]
    set height [um [$die dy]]
    check die_aspect [expr {abs($width / $height - $die_aspect) < 0.03 * $die_aspect}] [format "%.2f x %.2f um" $width $height]

    # partitions in a row along the south edge, channels of at most 12 um
    set partitions {}
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst } else { lappend srams $inst }
    }
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    check partition_order [expr {[lmap p $partitions {$p getName}] eq {u_partition0 u_partition1 u_partition2 u_partition3}}] \
        "west to east: [lmap p $partitions {$p getName}]"
    set rows {}
    foreach inst $partitions {
        lappend rows [format %.2f [um [[$inst getBBox] yMin]]]
    }
    check partition_row [expr {[llength [lsort -unique $rows]] == 1 && [lindex $rows 0] - [um [$core yMin]] <= $bank_strip + 0.3}] "bottoms at [lsort -unique $rows] um"
    set channels {}
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        lappend channels [format %.2f [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]]
    }
    check partition_channels [expr {[tcl::mathfunc::max {*}$channels] <= 12.0}] "channels $channels um (at most 12)"
    set band [expr {[um [$core yMax]] - [um [[[lindex $partitions 0] getBBox] yMax]]}]
    check top_band [expr {$band >= $band_height_min}] [format "%.1f um above the partitions (at least %.0f)" $band $band_height_min]
    foreach inst $partitions {
        check partition_orient [expr {[$inst getOrient] eq "R0"}] "[$inst getName] [$inst getOrient]"
    }

    # SRAMs upright along the north edge, next-vector at the middle
    set upright 0
    set north 0
    foreach inst $srams {
        if {[$inst getOrient] in {R0 MY MX R180}} { incr upright }
        if {abs([um [[$inst getBBox] yMax]] - [um [$core yMax]]) < 0.3} { incr north }
    }
    check sram_upright [expr {$upright == 3 && [llength $srams] == 3}] "$upright of [llength $srams] upright"
    check sram_north_edge [expr {$north == 3}] "$north of 3 on the north edge"
    set middle ""
    foreach inst $srams {
        set offset [expr {abs([centre_x [$inst getBBox]] - $width / 2)}]
        if {$middle eq "" || $offset < $middle_offset} {
            set middle $inst
            set middle_offset $offset
        }
    }
    set middle_x [centre_x [$middle getBBox]]
    check sram_middle [expr {abs($middle_x - $width / 2) < 0.1 * $width}] [format "%s at x %.1f of %.1f um" [$middle getName] $middle_x $width]
    set west_ok 1
    foreach inst $srams {
        if {$inst ne $middle && [centre_x [$inst getBBox]] > $middle_x} { set west_ok 0 }
    }
    check sram_results_west $west_ok "result SRAMs west of [$middle getName]"

    # pins: bank ports south under their partition, core_clk northeast, the rest west
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set box [pin_box $bterm]
        set edge [edge_of $box]
        if {[regexp {^bank_(data|valid)\[(\d+)\]$} $name -> kind bit]} {
            set part [lindex $partitions [expr {$kind eq "data" ? $bit / 256 : $bit / 4}]]
            set x [centre_x $box]
            if {$edge ne "south" || $x < [um [[$part getBBox] xMin]] || $x > [um [[$part getBBox] xMax]]} { lappend misplaced $name }
        } elseif {$name eq "core_clk"} {
            set distance [expr {hypot([um [$die xMax]] - [centre_x $box], [um [$die yMax]] - [um [$box yMax]])}]
            check clock_pin [expr {$distance < 10.0}] [format "core_clk %.1f um from the northeast corner" $distance]
        } elseif {$edge ne "west"} {
            lappend misplaced $name
        }
    }
    check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
}

puts "check_floorplan: $design, $failed failed"
exit [expr {$failed ? 1 : 0}]
