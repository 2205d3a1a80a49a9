# ============================================================================
# floorplan.tcl
# Die, rows, macros, pins and taps of one level
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_physical_views $::env(MACRO_LEFS)
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Grid helpers
# ----------------------------------------------------------------------------

proc snap {value pitch {offset 0.0}} {
    return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Walks forward from a port or an instance pin through the netlist and returns
# the macro instances that are reached within depth cells.
proc macros_reached {start_net depth} {
    set reached {}
    set nets [list $start_net]
    set seen {}
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    if {$inst ni $reached} { lappend reached $inst }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return $reached
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    return [$bterm getNet]
}

# Pins on a horizontal edge use a vertical layer and the reverse.
proc place_edge_pins {names edge layer x0 x1 die_w die_h length} {
    set count [llength $names]
    if {!$count} return
    set pitch [expr {($x1 - $x0) / $count}]
    set track  0.048
    set offset 0.012
    set index 0
    foreach name $names {
        set along [snap [expr {$x0 + ($index + 0.5) * $pitch}] $track $offset]
        switch $edge {
            south { place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size [list 0.024 $length] -force_to_die_boundary -placed_status }
            north { place_pin -pin_name $name -layer $layer -location [list $along $die_h] -pin_size [list 0.024 $length] -force_to_die_boundary -placed_status }
            west  { place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size [list $length 0.024] -force_to_die_boundary -placed_status }
            east  { place_pin -pin_name $name -layer $layer -location [list $die_w $along] -pin_size [list $length 0.024] -force_to_die_boundary -placed_status }
        }
        incr index
    }
}

proc bus {name width {low 0}} {
    set bits {}
    for {set i $low} {$i < $low + $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

set site_w 0.054
set row_h  0.27

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d instances, cell area %.1f um2" [llength [$block getInsts]] $cell_area]

# ============================================================================
# Partition
# ============================================================================

if {$design eq "gemv_partition"} {

    # ------------------------------------------------------------------------
    # Size from cell area, SRAMs and halos
    # ------------------------------------------------------------------------

    set srams    [macros_of $sram_master]
    set master   [[lindex $srams 0] getMaster]
    set sram_w   [expr {[$master getWidth] / double($dbu)}]
    set sram_h   [expr {[$master getHeight] / double($dbu)}]
    set keepout  [expr {[llength $srams] * ($sram_w + 2 * $macro_halo) * ($sram_h + $macro_halo)}]
    set core_min [expr {sqrt($cell_area / $utilization + $keepout)}]
    set row_min  [expr {4 * $sram_w + 2 * $sram_channel + $middle_gap_min}]
    set core_w   [snap [expr {max($core_min, $row_min)}] 2.16]
    set core_h   $core_w
    set die_w    [expr {$core_w + 2 * $core_margin}]
    set die_h    [expr {$core_h + 2 * $core_margin}]
    puts [format "floorplan: core %.2f x %.2f um (area %.1f, row %.1f)" $core_w $core_h $core_min $row_min]

    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_w $die_h] \
        -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
    source $platform_dir/openRoad/make_tracks.tcl

    # ------------------------------------------------------------------------
    # SRAMs by bank, traced from each vector_data slice
    # ------------------------------------------------------------------------

    set sram_of_bank {}
    for {set bank 0} {$bank < 4} {incr bank} {
        set votes {}
        foreach bit {0 17 42 63} {
            foreach inst [macros_reached [port_net "vector_data\[[expr {64 * $bank + $bit}]\]"] 8] {
                dict incr votes [$inst getName]
            }
        }
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
        if {![llength $ranked]} { error "floorplan: vector_data of bank $bank reaches no SRAM" }
        dict set sram_of_bank $bank [$block findInst [lindex $ranked 0]]
        puts "floorplan: bank $bank SRAM [lindex $ranked 0]"
    }

    set core_x0 $core_margin
    set core_x1 [expr {$core_margin + $core_w}]
    # The SRAM's M4 pins lie 0.06 um above its origin, so the origin goes on
    # the M4 track pitch: the router cannot reach a pin between two tracks.
    set sram_y  [snap_down [expr {$core_margin + [snap_down [expr {$core_h - $sram_h}] $row_h]}] 0.048]
    set west_x [snap_up $core_x0 0.048]
    set east_x [snap_down [expr {$core_x1 - $sram_w}] 0.048]
    set sram_x [dict create \
        0 $west_x \
        1 [snap_up [expr {$west_x + $sram_w + $sram_channel}] 0.048] \
        2 [snap_down [expr {$east_x - $sram_w - $sram_channel}] 0.048] \
        3 $east_x]
    set sram_orient {0 MY 1 R0 2 MY 3 R0}
    dict for {bank inst} $sram_of_bank {
        set x [dict get $sram_x $bank]
        place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation [dict get $sram_orient $bank] -exact
        $inst setPlacementStatus FIRM
        set sram_left($bank) $x
    }

    # ------------------------------------------------------------------------
    # South pins, bank b's lanes under lane group b
    # ------------------------------------------------------------------------

    set south {}
    for {set bank 0} {$bank < 4} {incr bank} {
        for {set lane 0} {$lane < 4} {incr lane} {
            set base [expr {64 * $bank + 16 * $lane}]
            lappend south {*}[bus bank_data 16 $base]
            if {$lane == 1} { lappend south "bank_valid\[$bank\]" }
        }
    }
    place_edge_pins $south south $pin_layer $core_x0 $core_x1 $die_w $die_h $pin_length

    # ------------------------------------------------------------------------
    # North pins, vector slices over their SRAMs, the rest in the middle
    # ------------------------------------------------------------------------

    set middle [concat \
        vector_valid [bus vector_address 8] sequence_valid sequence_row_b [bus sequence_beat 8] \
        core_rst_n bist_start test_mode scan_enable [bus scan_in 5] \
        core_clk \
        [bus scan_out 5] bist_busy [bus bist_fail 4] sequence_unexpected sequence_missing \
        psum_valid [bus psum_a 32] [bus psum_b 32]]
    set left_end  [expr {$sram_left(1) + $sram_w}]
    set right_end $sram_left(2)
    for {set bank 0} {$bank < 4} {incr bank} {
        place_edge_pins [bus vector_data 64 [expr {64 * $bank}]] north $pin_layer \
            $sram_left($bank) [expr {$sram_left($bank) + $sram_w}] $die_w $die_h $pin_length
    }
    set middle_span [expr {max($right_end - $left_end, 0.192 * [llength $middle])}]
    set middle_x0   [expr {($die_w - $middle_span) / 2}]
    place_edge_pins $middle north $pin_layer $middle_x0 [expr {$middle_x0 + $middle_span}] $die_w $die_h $pin_length

# ============================================================================
# Tile
# ============================================================================

} else {

    # ------------------------------------------------------------------------
    # Size from the partition row and the SRAM band
    # ------------------------------------------------------------------------

    set partitions [macros_of $partition_master]
    set master     [[lindex $partitions 0] getMaster]
    set part_w     [expr {[$master getWidth] / double($dbu)}]
    set part_h     [expr {[$master getHeight] / double($dbu)}]
    set srams      [macros_of $sram_master]
    set sram_w     [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
    set sram_h     [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

    set die_w  [snap [expr {4 * $part_w + 3 * $partition_channel + 2 * ($side_margin + $core_margin)}] 2.16]
    set die_h  [snap [expr {$die_w / $die_aspect}] 2.16]
    set need_h [expr {2 * $core_margin + $bank_strip + $part_h + $band_height_min}]
    if {$die_h < $need_h} { set die_h [snap [expr {$need_h + 1.08}] 2.16] }
    puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um" $die_w $die_h $part_w $part_h]

    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_w $die_h] \
        -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
    source $platform_dir/openRoad/make_tracks.tcl

    # ------------------------------------------------------------------------
    # Partitions in a row along the south edge, west to east
    # ------------------------------------------------------------------------

    set part_y [expr {$core_margin + $bank_strip}]
    set index 0
    foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "floorplan: no instance $name" }
        set x [snap_down [expr {$core_margin + $side_margin + $index * ($part_w + $partition_channel)}] 0.432]
        place_macro -macro_name $name -location [list $x $part_y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        incr index
    }

    # ------------------------------------------------------------------------
    # SRAMs, the one that act_data reaches holds the next vector
    # ------------------------------------------------------------------------

    set next_vector [lindex [macros_reached [port_net "act_data\[0\]"] 8] 0]
    if {$next_vector eq "" || [[$next_vector getMaster] getName] ne $sram_master} {
        error "floorplan: act_data reaches no $sram_master"
    }
    set results {}
    foreach inst $srams {
        if {$inst ne $next_vector} { lappend results $inst }
    }
    puts "floorplan: next-vector SRAM [$next_vector getName], result SRAMs [lmap r $results {$r getName}]"

    # On the M4 track pitch, as in the partition, so that the router reaches
    # every pin
    set sram_y [snap_down [expr {$core_margin + [snap_down [expr {$die_h - 2 * $core_margin - $sram_h}] $row_h]}] 0.048]
    set x [expr {$core_margin + $result_offset}]
    foreach inst $results {
        place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.048] $sram_y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $result_pitch}]
    }
    set x [snap_down [expr {$die_w / 2 - $sram_w / 2}] 0.048]
    place_macro -macro_name [$next_vector getName] -location [list $x $sram_y] -orientation R0 -exact
    $next_vector setPlacementStatus FIRM

    # ------------------------------------------------------------------------
    # Bank pins under the partition pins they feed
    # ------------------------------------------------------------------------

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match bank_* $name]} continue
        set target ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition_master} { set target $iterm }
        }
        if {$target eq ""} { error "floorplan: $name feeds no partition" }
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0] \
            -pin_size [list 0.024 $pin_length] -force_to_die_boundary -placed_status
    }

    # ------------------------------------------------------------------------
    # core_clk at the northeast corner, everything else on the west edge
    # ------------------------------------------------------------------------

    place_pin -pin_name core_clk -layer $pin_layer_clock -location [list [snap [expr {$die_w - 2.0}] 0.048 0.012] $die_h] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary -placed_status

    set west [concat \
        fabric_clk fabric_rst_n hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] \
        hready hreadyout hresp [bus hwdata 32] [bus hrdata 32] \
        tck trst_n tms tdi tdo \
        result_valid result_ready result_last [bus result_data 128] \
        act_valid act_ready act_first act_last [bus act_data 256] \
        cmd_valid cmd_ready cmd_row_b [bus cmd_beat 8] [bus cmd_round 9] \
        core_rst_n test_mode scan_enable [bus scan_in 24] [bus scan_out 24]]
    place_edge_pins [lreverse $west] west $pin_layer_west $core_margin [expr {$die_h - $core_margin}] $die_w $die_h $pin_length
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# ----------------------------------------------------------------------------
# Taps, with rows cut around the macros
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

if {$scan_insertion} {
    source $::env(FLOW_DIR)/scan_replace.tcl
}

write_db $::env(OUTPUT)
