# ============================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# ============================================================================

set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
    read_db $::env(INPUT)
}
set block  [ord::get_db_block]
set db     [ord::get_db]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The partition owns chains 0 to 4 on its own ports and ends each on a lockup
# latch. The tile owns chains 20 to 23. Its chains 0 to 19 run through the
# partitions and are only written to the chain file.

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

if {$design eq "gemv_partition"} {
    set first_chain 0
    set exit_lockup 1
} else {
    set first_chain 20
    set exit_lockup 0
}
set first_chain      [setting SCAN_FIRST_CHAIN $first_chain]
set chain_count      [setting SCAN_CHAIN_COUNT [expr {$design eq "gemv_partition" ? 5 : 4}]]
set exit_lockup      [setting SCAN_EXIT_LOCKUP $exit_lockup]
set scan_clocks      [setting SCAN_CLOCKS {core_clk fabric_clk}]
set sync_pattern     [setting SCAN_SYNC_PATTERN {*first_stage$*}]
set partition_chains [setting SCAN_PARTITION_CHAINS ""]
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
} else {
    set chain_file [file join [file dirname $::env(OUTPUT)] scan_chains.txt]
}

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Port, inversion parity and driving net of a clock pin, through buffers,
# inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set input [single_input $inst]
        if {$input eq ""} { return {} }
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Net that a port drives, past a port buffer if there is one
proc port_input_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set output [output_of $inst]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "" && [$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return $net
}

# Input ports that reach a pin back through buffers
proc ports_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [$net getBTerms] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set input [single_input [$driver getInst]]
        if {$input eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [$input getNet]
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is already stitched"
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign $source clock inverted
    if {![llength $source] || $clock ni $scan_clocks || $inverted} {
        error "scan_stitch: scan flop [$inst getName] is not on a rising scan clock ($source)"
    }
    dict set flops $inst $clock
}
puts "scan_stitch: [dict size $flops] scan flops in $design"

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# The first stage of a synchronizer shifts straight into its own second stage,
# so that it never ends a chain or feeds a lockup latch. Its output then
# reaches nothing but the second stage, as the crossing check requires.

set second_of {}
dict for {inst clock} $flops {
    if {![string match $sync_pattern [$inst getName]]} continue
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[dict exists $flops $next] && [[$load getMTerm] getName] eq "D"} {
                lappend found $next
            } elseif {[regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
                lappend nets [[output_of $next] getNet]
            }
        }
    }
    if {[llength $found] != 1 || [dict get $flops [lindex $found 0]] ne $clock} {
        error "scan_stitch: synchronizer stage [$inst getName] has no single second stage"
    }
    dict set second_of $inst [lindex $found 0]
}
set seconds [dict values $second_of]

# Units: one flop, or a synchronizer pair placed at its first stage
set units {}
dict for {inst clock} $flops {
    if {$inst in $seconds} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lappend units [list {*}[centre $inst] $clock $members]
}
puts "scan_stitch: [dict size $second_of] synchronizer pairs kept together"

# ----------------------------------------------------------------------------
# Port edge
# ----------------------------------------------------------------------------
# Chains are slices along the edge that holds the scan ports. Each runs away
# from the edge in the slice's near half and back in its far half, so both of
# its ends lie close to the ports.

set die [$block getDieArea]
set sum_x 0.0
set sum_y 0.0
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
}
set port_x [expr {$sum_x / $chain_count}]
set port_y [expr {$sum_y / $chain_count}]
set edge_distance [dict create \
    south [expr {$port_y - [$die yMin]}] north [expr {[$die yMax] - $port_y}] \
    west  [expr {$port_x - [$die xMin]}] east  [expr {[$die xMax] - $port_x}]]
set edge [lindex [lsort -real -stride 2 -index 1 $edge_distance] 0]

# slice coordinate, depth coordinate, depth sign
switch $edge {
    north { set axes {0 1 -1} }
    south { set axes {0 1 1} }
    west  { set axes {1 0 1} }
    east  { set axes {1 0 -1} }
}
lassign $axes slice_axis depth_axis depth_sign
puts "scan_stitch: ports on the $edge edge"

# ----------------------------------------------------------------------------
# Balanced slices
# ----------------------------------------------------------------------------
# The largest clock domain is sorted along the edge. Every other domain stays
# whole, slotted in at its centroid and moved clear of a cut between chains,
# so that it costs one lockup latch and not one in each chain it touches.

proc weight_of {units} {
    return [llength [concat {*}[lmap unit $units {lindex $unit 3}]]]
}

set total [weight_of $units]
set cuts {}
for {set index 1} {$index < $chain_count} {incr index} {
    lappend cuts [expr {round($index * double($total) / $chain_count)}]
}

set by_domain {}
foreach unit $units {
    dict lappend by_domain [lindex $unit 2] $unit
}
set sizes [lmap domain [dict keys $by_domain] {list $domain [weight_of [dict get $by_domain $domain]]}]
set domains [lmap item [lsort -integer -decreasing -index 1 $sizes] {lindex $item 0}]

set order [lsort -real -index $slice_axis [dict get $by_domain [lindex $domains 0]]]
foreach domain [lrange $domains 1 end] {
    set group  [lsort -real -index $slice_axis [dict get $by_domain $domain]]
    set size   [weight_of $group]
    set middle 0.0
    foreach unit $group {
        set middle [expr {$middle + [lindex $unit $slice_axis] / [llength $group]}]
    }
    set position 0
    set before 0
    while {$position < [llength $order] && [lindex $order $position $slice_axis] < $middle} {
        incr before [llength [lindex $order $position 3]]
        incr position
    }
    foreach cut $cuts {
        if {$size > $total / $chain_count || $before >= $cut || $before + $size <= $cut} continue
        if {$cut - $before > $size / 2} {
            while {$position > 0 && $before + $size > $cut} {
                incr position -1
                incr before -[llength [lindex $order $position 3]]
            }
        } else {
            while {$position < [llength $order] && $before < $cut} {
                incr before [llength [lindex $order $position 3]]
                incr position
            }
        }
    }
    set order [linsert $order $position {*}$group]
}

set slices {}
set slice {}
set weight 0
set index 0
foreach unit $order {
    set target [expr {round(($index + 1) * double($total) / $chain_count)}]
    lappend slice $unit
    incr weight [llength [lindex $unit 3]]
    if {$weight >= $target && $index < $chain_count - 1} {
        lappend slices $slice
        set slice {}
        incr index
    }
}
lappend slices $slice

# ----------------------------------------------------------------------------
# Serpentine order inside a slice
# ----------------------------------------------------------------------------
# Band height follows from the flop density, about sqrt(3 * area / count),
# which keeps the in-band and between-band steps alike.

proc serpentine {units slice_axis depth_axis depth_sign outward} {
    if {![llength $units]} { return {} }
    set slices [lmap unit $units {lindex $unit $slice_axis}]
    set depths [lmap unit $units {expr {$depth_sign * [lindex $unit $depth_axis]}}]
    set width  [expr {max([tcl::mathfunc::max {*}$slices] - [tcl::mathfunc::min {*}$slices], 1.0)}]
    set span   [expr {max([tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths], 1.0)}]
    set band   [expr {max(sqrt(3.0 * $width * $span / [llength $units]), 540.0)}]
    set low    [tcl::mathfunc::min {*}$depths]

    set keyed {}
    foreach unit $units depth $depths {
        set row [expr {int(($depth - $low) / $band)}]
        set along [lindex $unit $slice_axis]
        if {$row % 2} { set along [expr {-$along}] }
        lappend keyed [list $row $along $unit]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set order [lmap item $keyed {lindex $item 2}]
    return [expr {$outward ? $order : [lreverse $order]}]
}

set chains {}
foreach slice $slices {
    set slice [lsort -real -index $slice_axis $slice]
    set half  [expr {[llength $slice] / 2}]
    set near [lrange $slice 0 [expr {$half - 1}]]
    set far  [lrange $slice $half end]
    set path [concat \
        [serpentine $near $slice_axis $depth_axis $depth_sign 1] \
        [serpentine $far  $slice_axis $depth_axis $depth_sign 0]]

    # One run per clock domain, the largest first, so that a chain that
    # holds a small domain always ends in it and the sign-off entry for its
    # scan output always matches
    set domains {}
    foreach unit $path {
        dict lappend domains [lindex $unit 2] $unit
    }
    set runs [lmap domain [dict keys $domains] {list [weight_of [dict get $domains $domain]] [dict get $domains $domain]}]
    lappend chains [concat {*}[lmap run [lsort -integer -decreasing -index 0 $runs] {lindex $run 1}]]
}

# ----------------------------------------------------------------------------
# Lockup latch
# ----------------------------------------------------------------------------
# A low-transparent latch on the launching flop's clock net holds its bit for
# the high phase, so the capturing side gets half a period of hold margin.
# The latch is marked dont_touch, because repair would otherwise upsize it on
# its half-period path to the scan output, and it must stay a DLLx1.

proc add_lockup {chain number flop input_net} {
    set block [ord::get_db_block]
    regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
    set name   "scan_lockup_${chain}_$number"
    set latch  [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt] $name]
    set output [odb::dbNet_create $block "${name}_output"]
    [$latch findITerm D]   connect $input_net
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm Q]   connect $output
    foreach supply [$flop getITerms] {
        if {[$supply getSigType] in {POWER GROUND} && [$supply getNet] ne "NULL"} {
            [$latch findITerm [[$supply getMTerm] getName]] connect [$supply getNet]
        }
    }
    $latch setDoNotTouch 1
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    if {[$flop getPlacementStatus] ni {NONE UNPLACED}} { $latch setPlacementStatus PLACED }
    return $latch
}

# ----------------------------------------------------------------------------
# Scan output
# ----------------------------------------------------------------------------
# The RTL ties every scan output low. The tie cell is found behind any
# buffers and its load is moved to the chain.

proc drive_scan_out {name source_net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net   [$bterm getNet]
    set sink  ""
    set tie   ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            set tie $inst
            break
        }
        set input [single_input $inst]
        if {$input eq "" || ![regexp {^(BUF|HB)} $master]} {
            error "scan_stitch: $name is driven by [$inst getName] ($master)"
        }
        set sink $input
        set net  [$input getNet]
    }

    if {$sink ne ""} {
        $sink disconnect
        $sink connect $source_net
    } else {
        set old [$bterm getNet]
        $bterm connect $source_net
        if {[llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
    }

    # tie cell removed once it drives nothing
    if {$tie ne ""} {
        set tie_net [[output_of $tie] getNet]
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbNet_destroy $tie_net
        }
        if {[[output_of $tie] getNet] eq "NULL"} { odb::dbInst_destroy $tie }
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc element {kind clock inst} {
    return [list $kind $clock [[$inst getMaster] getName] [$inst getName]]
}

set definitions {}
set wires {}
set index 0
foreach chain_units $chains {
    set chain [expr {$first_chain + $index}]
    set net   [port_input_net "scan_in\[$chain\]"]
    set elements {}
    set previous ""
    set lockups 0
    set wire 0.0
    foreach unit $chain_units {
        lassign $unit x y clock members
        foreach flop $members {
            if {$previous ne "" && [dict get $flops $previous] ne $clock} {
                set latch [add_lockup $chain [incr lockups] $previous $net]
                set net [[$latch findITerm Q] getNet]
                lappend elements [element lockup [dict get $flops $previous] $latch]
            }
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "scan_chain${chain}_[llength $elements]"]
            }
            set net [$output getNet]
            lappend elements [element flop $clock $flop]
            if {$previous ne ""} {
                lassign [centre $previous] x0 y0
                lassign [centre $flop] x1 y1
                set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $flop
        }
    }
    if {$exit_lockup} {
        set latch [add_lockup $chain [incr lockups] $previous $net]
        set net [[$latch findITerm Q] getNet]
        lappend elements [element lockup [dict get $flops $previous] $latch]
    }
    drive_scan_out "scan_out\[$chain\]" $net
    dict set definitions $chain $elements
    dict set wires $chain [expr {$wire / $dbu}]
    incr index
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
# Every scan flop has only QN, so a bit is stored inverted at every second
# flop (polarity column) and leaves a chain of odd length inverted.

proc length_of {elements} {
    return [llength [lsearch -all -index 0 $elements flop]]
}

proc write_chain {file chain elements prefix} {
    set length  [length_of $elements]
    set lockups [expr {[llength $elements] - $length}]
    puts $file [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d lockups %d output %s" \
        $chain $chain $chain $length $lockups [expr {$length % 2 ? "inverted" : "true"}]]
    set position 0
    foreach element $elements {
        lassign $element kind clock master name
        if {$kind eq "flop"} {
            incr position
            set number   $position
            set polarity [expr {$position % 2 ? "+" : "-"}]
        } else {
            set number   -
            set polarity .
        }
        puts $file [format "  %4s %-6s %-10s %s %-20s %s%s" $number $kind $clock $polarity $master $prefix $name]
    }
    puts $file "end"
}

# Tile chains 0 to 19, copied from the partition's chain file onto the
# instance that each port reaches
set through {}
if {$design ne "gemv_partition"} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> local]} continue
            set ports [ports_behind $iterm]
            foreach bterm $ports {
                if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                    dict set through $chain [list [$inst getName] $local]
                }
            }
        }
    }
}

set partition_elements {}
if {$partition_chains ne ""} {
    set file [open $partition_chains]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) } $line -> local]} {
            set current $local
        } elseif {[regexp {^\s+\S+\s+(flop|lockup)\s+(\S+)\s+\S\s+(\S+)\s+(\S+)$} $line -> kind clock master name]} {
            dict lappend partition_elements $current [list $kind $clock $master $name]
        }
    }
    close $file
}

file mkdir [file dirname $chain_file]
set file [open $chain_file w]
puts $file "design $design"
puts $file "# position kind clock polarity cell instance"
foreach chain [lsort -integer [dict keys $through]] {
    lassign [dict get $through $chain] inst local
    if {[dict exists $partition_elements $local]} {
        write_chain $file $chain [dict get $partition_elements $local] "$inst/"
    } else {
        puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] through $inst/scan_in\[$local\]"
        puts $file "end"
    }
}
dict for {chain elements} $definitions {
    write_chain $file $chain $elements ""
}
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

dict for {chain elements} $definitions {
    set length  [length_of $elements]
    set clocks  [lsort -unique [lmap item $elements {lindex $item 1}]]
    puts [format "scan_stitch: chain %2d  %4d flops  %d lockups  %6.0f um  %s" $chain $length \
        [expr {[llength $elements] - $length}] [dict get $wires $chain] [join $clocks ", "]]
}
if {[dict size $through]} {
    puts "scan_stitch: chains [join [lsort -integer [dict keys $through]] { }] pass through the partitions"
}
puts "scan_stitch: chains written to $chain_file"

if {$standalone} {
    if {[llength [$block getRows]]} { detailed_placement }
    write_db $::env(OUTPUT)
}
