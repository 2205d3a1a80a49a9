# ============================================================================
# scan_chains.tcl
# Scan chain table traced through the final databases
# ============================================================================

read_db $::env(INPUT)
set block  [ord::get_db_block]
set design [$block getName]
set output $::env(OUTPUT)

# Chains that pass through a hardened partition are traced on through the
# partition's own database, read beside the level's
set sources [list [file join [pwd] $::env(INPUT)]]
set partition_block ""
if {[info exists ::env(PARTITION_INPUT)] && $::env(PARTITION_INPUT) ne ""} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $::env(PARTITION_INPUT)
    set partition_block [[$partition_db getChip] getBlock]
    lappend sources [file join [pwd] $::env(PARTITION_INPUT)]
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc pins_of {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[llength [pins_of $inst in]] != 1 || [llength [pins_of $inst out]] != 1} { return "" }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    if {[regexp {^(BUF|HB|CKBUF)} $master]} { return buffer }
    return ""
}

# Port and edge of a clock pin, back through repeaters and clock gates
proc clock_of {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return "?" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set kind [repeater_kind $inst]
        if {$kind eq ""} { return "?" }
        if {$kind eq "inverter"} { set inverted [expr {!$inverted}] }
        set net [[lindex [pins_of $inst in] 0] getNet]
    }
    return "?"
}

# Scan loads of a net, through repeater trees: SI of a scan flop, D of a
# lockup latch, a scan input of a hardened block or a scan output port
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
                lappend loads [list lockup $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend loads [list block $iterm]
            } elseif {[repeater_kind $inst] ne ""} {
                lappend pending [[lindex [pins_of $inst out] 0] getNet]
            }
        }
    }
    return $loads
}

# Elements of the chain from scan_in[chain] as {kind name clock}, with the
# port that it ends on or the reason it stops
proc trace_chain {block chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        return [dict create elements {} end "" error "no port scan_in\[$chain\]"]
    }
    set net      [$bterm getNet]
    set elements {}
    set seen     {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set after [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$chain\]"}]
            return [dict create elements $elements end "" error "[llength $loads] scan loads after $after"]
        }
        lassign [lindex $loads 0] kind object
        switch $kind {
            port {
                return [dict create elements $elements end [$object getName] error ""]
            }
            block {
                set inst [$object getInst]
                set pin  [[$object getMTerm] getName]
                regexp {\[(\d+)\]} $pin -> index
                lappend elements [list block [$inst getName] $index $inst]
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
            default {
                if {[dict exists $seen $object]} {
                    return [dict create elements $elements end "" error "[$object getName] reached twice"]
                }
                dict set seen $object 1
                lappend elements [list $kind [$object getName] [clock_of [$object findITerm CLK]]]
                set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
            }
        }
    }
}

# Clock of a partition port seen from the level: the port traced back from
# the instance's pin, an inversion inside the block kept
proc through_block {inst clock} {
    set inverted [string match ~* $clock]
    set outside [clock_of [$inst findITerm [string trimleft $clock ~]]]
    if {$outside eq "?"} { return "?" }
    if {$inverted} {
        return [expr {[string match ~* $outside] ? [string range $outside 1 end] : "~$outside"}]
    }
    return $outside
}

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

set partition_chains {}
if {$partition_block ne ""} {
    for {set chain 0} {[$partition_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        dict set partition_chains $chain [trace_chain $partition_block $chain]
    }
}

# ----------------------------------------------------------------------------
# Chains of the level
# ----------------------------------------------------------------------------
# Every chain must run from scan_in[i] to scan_out[i], and every chain of a
# partition that it passes through must do the same inside.

set rows {}
set broken {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set trace [trace_chain $block $chain]
    set problem {}
    if {[dict get $trace error] ne ""} {
        lappend problem [dict get $trace error]
    } elseif {[dict get $trace end] ne "scan_out\[$chain\]"} {
        lappend problem "ends on [dict get $trace end]"
    }
    set length  0
    set clocks  {}
    set lockups {}
    foreach element [dict get $trace elements] {
        lassign $element kind name detail inst
        switch $kind {
            flop {
                incr length
                lappend clocks $detail
            }
            lockup {
                lappend lockups $name
            }
            block {
                if {![dict exists $partition_chains $detail]} {
                    lappend problem "no traced chain $detail inside $name"
                    continue
                }
                set inside [dict get $partition_chains $detail]
                if {[dict get $inside error] ne "" || [dict get $inside end] ne "scan_out\[$detail\]"} {
                    lappend problem "chain $detail inside $name: [dict get $inside error][dict get $inside end]"
                    continue
                }
                foreach element [dict get $inside elements] {
                    lassign $element inner_kind inner_name inner_clock
                    switch $inner_kind {
                        flop {
                            incr length
                            lappend clocks [through_block $inst $inner_clock]
                        }
                        lockup {
                            lappend lockups $name/$inner_name
                        }
                        block {
                            lappend problem "nested block $inner_name inside $name"
                        }
                    }
                }
            }
        }
    }
    set clocks [lsort -unique $clocks]
    if {"?" in $clocks} { lappend problem "a flop's clock reaches no port" }
    if {$length == 0} { lappend problem "no flops" }
    if {[llength $problem]} {
        lappend broken "chain $chain: [join $problem {; }]"
    }
    lappend rows [list $chain "scan_in\[$chain\]" [dict get $trace end] $length $clocks $lockups]
}
if {![llength $rows]} {
    lappend broken "no port scan_in\[0\]"
}

if {[llength $broken]} {
    foreach line $broken { puts "FAIL $line" }
    puts "scan_chains: [llength $broken] chains not traced end to end"
    exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc literal {text} {
    return [expr {$text eq "" ? "none" : "``$text``"}]
}

# Sources inside the project are named from its root, without following
# a build folder that is a link
set project [file dirname [file normalize [file dirname [info script]]]]
set names [lmap path $sources {
    expr {[string first $project/ $path] == 0 ? [string range $path [string length $project/] end] : $path}
}]

set file [open $output w]
puts $file ".. Generated by scripts/scan_chains.tcl from [join $names { and }]"
puts $file ""
set title "Scan chains of $design"
puts $file $title
puts $file [string repeat = [string length $title]]
puts $file ""
set through [expr {[llength $sources] > 1 ? ", and inside each hardened partition through the partition's database" : ""}]
puts $file "The [llength $rows] chains below were traced through the final database$through.\
    Lengths count scan flops and leave out lockup latches."
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
puts $file "   * - Chain"
foreach heading {"Scan in" "Scan out" Flops Clocks "Lockup latches"} {
    puts $file "     - $heading"
}
foreach row $rows {
    lassign $row chain scan_in scan_out length clocks lockups
    puts $file "   * - $chain"
    puts $file "     - [literal $scan_in]"
    puts $file "     - [literal $scan_out]"
    puts $file "     - $length"
    puts $file "     - [join [lmap clock $clocks {literal $clock}] {, }]"
    puts $file "     - [expr {[llength $lockups] ? [join [lmap latch $lockups {literal $latch}] {, }] : "none"}]"
}
close $file
puts "scan_chains: [llength $rows] chains traced end to end, written to $output"
