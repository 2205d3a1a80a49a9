# ============================================================================
# netlist.tcl
# Patched cones placed and repaired in the released tile
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
source $::env(CLOSURE)
source $::env(ECO_SETTINGS)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_timing_views [dict create slow $::env(MACRO_LIBS_SLOW) fast $::env(MACRO_LIBS_FAST)]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)
set log [open $::env(REPORTS)/changes.txt w]

# ----------------------------------------------------------------------------
# Release state
# ----------------------------------------------------------------------------
# Each net's pins are recorded, so that every net whose pins change can be
# found and rerouted, and each cell's place, so that none of them moves.

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set release_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set release_pins [$net getName] [net_pins $net] }
}
set release_cells [dict create]
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

proc register_name {inst} {
    return [regsub {\$_[A-Za-z0-9_]*$} [$inst getName] ""]
}

set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
        dict set registers [register_name $inst] $inst
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The release's extracted parasitics hold for every net that the change
# leaves alone. The incremental global route follows every edit below, so
# that changed nets get parasitics of their own.

if {$::env(SPEF) ne ""} {
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
}

set ::sdc_mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts "eco: release"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch description
# ----------------------------------------------------------------------------

set new_registers {}
set endpoints     {}
set cells         [dict create]
set file [open $::env(CONES)]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        register { lappend new_registers [lrange $line 1 end] }
        endpoint { lappend endpoints [lrange $line 1 end] }
        cell     { dict set cells [lindex $line 1] [lrange $line 2 end] }
    }
}
close $file

# Synthesis buffers are left out: repair buffers the new nets for their
# placed loads instead
set aliases [dict create]
dict for {name cell} $cells {
    lassign $cell master pins
    if {[regexp {^(BUF|HB)} $master]} {
        dict set aliases [dict get $pins Y] [dict get $pins A]
        dict unset cells $name
    }
}

proc resolve {key} {
    global aliases
    while {[dict exists $aliases $key]} { set key [dict get $aliases $key] }
    return $key
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------

set cell_count 0
set net_count  0
set new_cells  {}

proc new_cell {master_name {name ""}} {
    global block db cell_count eco_cell_prefix new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {$name eq ""} { set name $eco_cell_prefix[incr cell_count] }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    return $inst
}

proc new_net {} {
    global block net_count eco_net_prefix
    return [odb::dbNet_create $block $eco_net_prefix[incr net_count]]
}

# Input ports are read behind their port buffer, or the hold cell that
# stands in its place. A port with neither gets a buffer of its own, because
# no port may meet logic directly.
proc port_net {name} {
    global block eco_port_buffer log
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    foreach load [$net getITerms] {
        if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
            foreach iterm [[$load getInst] getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    set buffer [new_cell $eco_port_buffer]
    set output [new_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts $log "port buffer [$buffer getName] on $name"
    return $output
}

set key_nets [dict create]

proc key_net {key} {
    global key_nets registers block
    set key [resolve $key]
    if {[dict exists $key_nets $key]} { return [dict get $key_nets $key] }
    switch [lindex $key 0] {
        port {
            set net [port_net [lindex $key 1]]
        }
        register {
            lassign $key - register pin
            if {![dict exists $registers $register]} { error "eco: no register $register in the release" }
            set iterm [[dict get $registers $register] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $iterm connect $net
            }
        }
        net {
            set net [new_net]
        }
        default { error "eco: unknown key $key" }
    }
    dict set key_nets $key $net
    return $net
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each is built as its scan twin beside a register of its own clock, on that
# register's clock net and scan enable, and joins that register's chain
# right behind it. An unscanned one takes its synthesized cell and the
# clock net alone.

set chain_insertions {}
foreach entry $new_registers {
    lassign $entry register name master pins
    set neighbour_name [dict get $eco_register_neighbours $register]
    set neighbour [dict get $registers $neighbour_name]
    if {$register in $eco_unscanned_registers} {
        set inst [new_cell $master $name]
        dict set registers $register $inst
        [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
        key_net [list register $register QN]
        puts $log "register $name ($master) unscanned beside [$neighbour getName] on [[[$neighbour findITerm CLK] getNet] getName]"
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} { error "eco: no scan twin for $master" }
    set inst [new_cell SDFHx${drive}_ASAP7_75t_$vt $name]
    dict set registers $register $inst

    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set output [key_net [list register $register QN]]

    set chain_net [[$neighbour findITerm QN] getNet]
    set successor ""
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" || [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
            set successor $iterm
        }
    }
    foreach bterm [$chain_net getBTerms] {
        set successor $bterm
    }
    if {$successor eq ""} { error "eco: no chain successor behind $neighbour_name" }
    [$inst findITerm SI] connect $chain_net
    if {[string match *dbITerm* $successor]} {
        $successor disconnect
        $successor connect $output
    } else {
        error "eco: $neighbour_name ends a chain on a port"
    }
    lappend chain_insertions [list [$neighbour getName] $name [[$inst getMaster] getName]]
    puts $log "register $name ([[$inst getMaster] getName]) behind [$neighbour getName] on [[[$neighbour findITerm CLK] getNet] getName]"
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------

dict for {name cell} $cells {
    lassign $cell master pins
    set inst [new_cell $master]
    dict for {pin key} $pins {
        [$inst findITerm $pin] connect [key_net $key]
    }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Each changed register input and output port moves to its new cone. The
# cone it leaves is swept below.

set orphans {}
foreach entry $endpoints {
    lassign $entry endpoint key
    set net [key_net $key]
    if {[lindex $endpoint 0] eq "port"} {
        set bterm [$block findBTerm [lindex $endpoint 1]]
        set port_net [$bterm getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            lappend orphans [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            if {$driver ne "NULL"} {
                lappend orphans $port_net
                $driver disconnect
            }
            set buffer [new_cell $eco_port_buffer]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        }
    } else {
        lassign $endpoint register pin
        set iterm [[dict get $registers $register] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { lappend orphans [$iterm getNet] }
        $iterm disconnect
        $iterm connect $net
    }
    puts $log "endpoint $endpoint"
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# Cells of the released cones that now drive nothing are removed, back to
# the registers and ports. Registers, macros and the clock tree stay.

# A net can be listed more than once (the sender's reset pins shared one),
# and a destroyed net's handle must not be read again.
set removed {}
set destroyed [dict create]
while {[llength $orphans]} {
    set orphans [lassign $orphans net]
    if {[dict exists $destroyed $net]} continue
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        dict set destroyed $net 1
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $registers [register_name $inst]] || [$inst isBlock]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    lappend orphans {*}$inputs
}
foreach cell $removed {
    puts $log "removed [lindex $cell 0] [lindex $cell 1]"
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed by the sweep"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# New cells start at the mean of the pins they connect to, over a few passes
# since they connect to each other, and are legalized with every release cell
# locked. Fillers are taken out first and put back where no new cell landed.

proc pin_centre {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return "" }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set start_x [expr {([$core xMin] + [$core xMax]) / 2}]
set start_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach pass {1 2 3 4} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set centre [pin_centre $other]
                if {$centre ne ""} {
                    lappend xs [lindex $centre 0]
                    lappend ys [lindex $centre 1]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        } else {
            lassign [list $start_x $start_y] x y
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Fillers are taken out around each new cell, so that legalization finds
# free sites there and nowhere else
set fillers [dict create]
set window [expr {round($eco_filler_window * $dbu)}]

proc clear_fillers {insts} {
    global block fillers window
    set boxes {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
    }
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                dict set fillers [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
}

clear_fillers $new_cells

proc legalize_new {} {
    global block release_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize_new

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Release cells are not resized, so repair works by buffers and by the new
# cells alone.

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DLLx2* DLLx3* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL}
set repair_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap}
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin {*}$repair_moves
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 {*}$repair_moves
}

# Release cells keep their size, because a wider cell would not fit in place
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_cells $name]} continue
    set master_name [lindex [dict get $release_cells $name] 0]
    if {[[$inst getMaster] getName] ne $master_name} {
        $inst swapMaster [$db findMaster $master_name]
        incr reverted
    }
}
puts "eco: $reverted release cells resized by repair and set back"
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]] && $inst ni $new_cells} { lappend repair_cells $inst }
}
lappend new_cells {*}$repair_cells
clear_fillers $repair_cells
legalize_new

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Fillers go back under their own names where no new cell sits. Where a new
# cell covers part of one, its free sites get one-site fillers of the same
# Vt.

set occupied {}
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc covered {x0 y0 x1 y1} {
    global occupied
    foreach box $occupied {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set restored 0
set dropped {}
set gap_fill 0
dict for {name filler} $fillers {
    lassign $filler master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    if {![covered $x $y $x_max $y_max]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
        continue
    }
    lappend dropped $name
    set one_site [$db findMaster [regsub {^FILLER(xp5)?_} $master_name FILLERxp5_]]
    for {set site $x} {$site < $x_max} {incr site $site_width} {
        if {[covered $site $y [expr {$site + $site_width}] $y_max]} continue
        set inst [odb::dbInst_create $block $one_site ${eco_cell_prefix}fill_[incr gap_fill]]
        $inst setOrient $orient
        $inst setLocation $site $y
        $inst setPlacementStatus PLACED
    }
}

# The sites of swept cells get one-site fillers of the swept cell's Vt
foreach cell $removed {
    lassign $cell name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set one_site [$db findMaster [regsub {^.*_ASAP7_75t_} $master_name FILLERxp5_ASAP7_75t_]]
    for {set site $x} {$site < $x_max} {incr site $site_width} {
        if {[covered $site $y [expr {$site + $site_width}] $y_max]} continue
        set inst [odb::dbInst_create $block $one_site ${eco_cell_prefix}fill_[incr gap_fill]]
        $inst setOrient $orient
        $inst setLocation $site $y
        $inst setPlacementStatus PLACED
    }
}
foreach name $dropped {
    puts $log "removed $name filler"
}
puts "eco: [llength $dropped] fillers removed under new cells, $restored restored, $gap_fill one-site fillers added"
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to reroute
# ----------------------------------------------------------------------------
# New nets and every net whose pins changed lose their wires. The router
# then routes only these, with every other wire held.

set reroute {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $release_pins $name] && [dict get $release_pins $name] eq [net_pins $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend reroute $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $::env(REPORTS)/nets_to_route.txt w]
puts $file [join $reroute \n]
close $file
set file [open $::env(REPORTS)/new_cells.txt w]
foreach inst $new_cells {
    puts $file [$inst getName]
}
close $file

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release_cells $name]} continue
    lassign [dict get $release_cells $name] master x y
    if {[list $x $y] ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
        incr moved
        puts $log "moved $name"
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $release_cells] + [llength $removed] + [llength $dropped]}] cells added, [expr {[llength $removed] + [llength $dropped]}] removed, $moved release cells moved or resized, [llength $reroute] nets to reroute"
close $log

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
# Each new register follows its neighbour in the chain. Flops invert, so
# every element behind it and the chain's output change polarity.

set file [open $::env(CHAINS_IN)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set out {}
set chain_index -1
foreach line $lines {
    lappend out $line
}
foreach insertion $chain_insertions {
    lassign $insertion neighbour name master
    set result {}
    set in_chain 0
    set flip 0
    set header_index -1
    foreach line $out {
        if {[regexp {^chain } $line]} {
            set in_chain 1
            set flip 0
            set header_index [llength $result]
            lappend result $line
            continue
        }
        if {$line eq "end"} {
            set in_chain 0
            lappend result $line
            continue
        }
        if {$in_chain && [regexp {^\s*(\d+)\s+(\S+)\s+(\S+)\s+([+-])\s+(\S+)\s+(.*)$} $line -> position kind clock polarity cell instance]} {
            if {$flip} {
                set polarity [expr {$polarity eq "+" ? "-" : "+"}]
                incr position
                set line [format "  %4s %-6s %-10s %s %-20s %s" $position $kind $clock $polarity $cell $instance]
            }
            lappend result $line
            if {$instance eq $neighbour} {
                set new_polarity [expr {$polarity eq "+" ? "-" : "+"}]
                lappend result [format "  %4s %-6s %-10s %s %-20s %s" [expr {$position + 1}] flop $clock $new_polarity $master $name]
                set flip 1
                set header [lindex $result $header_index]
                regexp {length (\d+)} $header -> length
                regsub {length \d+} $header "length [expr {$length + 1}]" header
                if {[regexp {output inverted} $header]} {
                    regsub {output inverted} $header {output true} header
                } else {
                    regsub {output \S+} $header {output inverted} header
                }
                lset result $header_index $header
            }
            continue
        }
        lappend result $line
    }
    set out $result
}
set file [open $::env(CHAINS_OUT) w]
puts $file [join $out \n]
close $file

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
