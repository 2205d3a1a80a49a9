# ============================================================================
# check_chains.tcl
# Scan chains traced through a level's database
# ============================================================================

read_db $::env(INPUT)
set block  [ord::get_db_block]
set design [$block getName]
set failed 0

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc check {name ok detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failed }
}

proc sample {names} {
    set shown [lrange $names 0 2]
    return "[join $shown {, }][expr {[llength $names] > 3 ? ", ..." : ""}]"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The partition owns chains 0 to 4, each ending on a lockup latch. The tile
# owns chains 20 to 23, and chain 5p+k runs through port k of partition p.

set partition_level [expr {$design eq "gemv_partition"}]
set chain_total     [setting SCAN_CHAIN_TOTAL [expr {$partition_level ? 5 : 24}]]
set own_first       [setting SCAN_FIRST_CHAIN [expr {$partition_level ? 0 : 20}]]
set exit_lockup     [setting SCAN_EXIT_LOCKUP $partition_level]
set partition_ports [setting SCAN_PARTITION_PORTS 5]
set max_length      [setting SCAN_MAX_LENGTH 1200]
set max_spread      [setting SCAN_MAX_SPREAD 0.05]
set scan_clocks     [setting SCAN_CLOCKS {core_clk fabric_clk}]
set scan_enable     [setting SCAN_ENABLE scan_enable]
set sync_pattern    [setting SCAN_SYNC_PATTERN {*first_stage$*}]
set chain_file      [setting SCAN_CHAIN_FILE ""]
set partition_file  [setting SCAN_PARTITION_CHAINS ""]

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

# Port that reaches a pin back through repeaters
proc port_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "" || [repeater_kind [$driver getInst]] ne "buffer"} { return "" }
        set net [[lindex [pins_of [$driver getInst] in] 0] getNet]
    }
    return ""
}

# Scan loads of a net, through repeater trees: SI of a scan flop, D of a
# lockup latch, a scan input of a hardened block or a scan output port. Each
# comes with the inversions on its way.
proc scan_loads {net} {
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend loads [list flop $inst $parity]
            } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
                lappend loads [list lockup $inst $parity]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend loads [list block $iterm $parity]
            } else {
                set kind [repeater_kind $inst]
                if {$kind ne ""} {
                    lappend pending [list [[lindex [pins_of $inst out] 0] getNet] \
                        [expr {$kind eq "inverter" ? !$parity : $parity}]]
                }
            }
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Partition chain file
# ----------------------------------------------------------------------------

proc read_chain_file {path} {
    set chains {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) .*length (\d+) lockups (\d+) output (\w+)} $line -> chain length lockups output]} {
            set current $chain
            dict set chains $chain [dict create length $length lockups $lockups output $output elements {}]
        } elseif {[regexp {^\s+\S+\s+(flop|lockup)\s+\S+\s+\S\s+\S+\s+(\S+)$} $line -> kind name]} {
            dict with chains $current { lappend elements [list $kind $name] }
        }
    }
    close $file
    return $chains
}

set partition_chains {}
if {$partition_file ne ""} {
    set partition_chains [read_chain_file $partition_file]
}

# ----------------------------------------------------------------------------
# Trace every chain from its scan input
# ----------------------------------------------------------------------------

set on_chain {}
set traces {}
for {set chain 0} {$chain < $chain_total} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        dict set traces $chain [dict create elements {} end "" parity 0 error "no port scan_in\[$chain\]"]
        continue
    }
    set net      [$bterm getNet]
    set parity   0
    set elements {}
    set end      ""
    set problem  ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set after [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$chain\]"}]
            set problem "[llength $loads] scan loads after $after"
            break
        }
        lassign [lindex $loads 0] kind object step
        set parity [expr {$parity ^ $step}]
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "block"} {
            set inst  [$object getInst]
            set local [[$object getMTerm] getName]
            regexp {\[(\d+)\]} $local -> port_index
            lappend elements [list block "[$inst getName]/$local" "" $inst $port_index]
            if {[dict exists $partition_chains $port_index]} {
                set parity [expr {$parity ^ ([dict get $partition_chains $port_index length] % 2)}]
            }
            set net [[$inst findITerm "scan_out\[$port_index\]"] getNet]
            continue
        }
        if {[dict exists $on_chain $object]} {
            set problem "[$object getName] reached twice"
            break
        }
        dict set on_chain $object $chain
        set clock [clock_of [$object findITerm CLK]]
        lappend elements [list $kind [$object getName] $clock $object]
        if {$kind eq "flop"} {
            set net [[$object findITerm QN] getNet]
            set parity [expr {!$parity}]
        } else {
            set net [[$object findITerm Q] getNet]
        }
    }
    dict set traces $chain [dict create elements $elements end $end parity $parity error $problem]
}

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

proc flops_of {elements} {
    return [lsearch -all -inline -index 0 $elements flop]
}

set lengths {}
puts [format "%-6s %-14s %-14s %7s %8s  %-8s %s" chain from to flops lockups output clocks]
dict for {chain trace} $traces {
    set elements [dict get $trace elements]
    set blocks   [lsearch -all -inline -index 0 $elements block]
    set length   [llength [flops_of $elements]]
    if {[llength $blocks] == 1} {
        set port_index [lindex $blocks 0 4]
        set length [expr {[dict exists $partition_chains $port_index] ? [dict get $partition_chains $port_index length] : "-"}]
    }
    dict set lengths $chain $length
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    set clocks  [lsort -unique [lmap element [flops_of $elements] {lindex $element 2}]]
    if {[llength $blocks]} {
        set clocks [list "through [join [lmap element $blocks {lindex $element 1}] {, }]"]
        if {[dict exists $partition_chains $port_index]} { set lockups [dict get $partition_chains $port_index lockups] }
    }
    puts [format "%-6s %-14s %-14s %7s %8d  %-8s %s" $chain "scan_in\[$chain\]" [dict get $trace end] $length $lockups \
        [expr {[dict get $trace parity] ? "inverted" : "true"}] [join $clocks ", "]]
}
puts ""

# ----------------------------------------------------------------------------
# Count, ends and passage through the partitions
# ----------------------------------------------------------------------------

set broken {}
dict for {chain trace} $traces {
    if {[dict get $trace error] ne "" || [dict get $trace end] ne "scan_out\[$chain\]"} {
        lappend broken "$chain: [expr {[dict get $trace error] ne "" ? [dict get $trace error] : "ends on [dict get $trace end]"}]"
    }
}
check chain_count [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? [join $broken "; "] : "$chain_total chains, each from scan_in\[i\] to scan_out\[i\]"}]

if {$own_first > 0} {
    set wrong {}
    for {set chain 0} {$chain < $own_first} {incr chain} {
        set elements [dict get $traces $chain elements]
        set partition [expr {$chain / $partition_ports}]
        set expected  "u_partition$partition/scan_in\[[expr {$chain % $partition_ports}]\]"
        if {[llength $elements] != 1 || [lindex $elements 0 1] ne $expected} {
            lappend wrong "$chain: [join [lmap element [lrange $elements 0 2] {lindex $element 1}] { }]"
        }
    }
    check partition_chains [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [sample $wrong] : "chains 0 to [expr {$own_first - 1}] run through u_partition<p>/scan_in\[k\], p = i / $partition_ports"}]
}

# ----------------------------------------------------------------------------
# Length and balance
# ----------------------------------------------------------------------------

set known [lmap length [dict values $lengths] {expr {[string is integer -strict $length] ? $length : [continue]}}]
set longest [expr {[llength $known] ? [tcl::mathfunc::max {*}$known] : 0}]
set unknown [expr {[dict size $lengths] - [llength $known]}]
check max_length [expr {$longest <= $max_length && $longest > 0}] \
    "longest $longest flops, limit $max_length[expr {$unknown ? ", $unknown chains without a partition chain file" : ""}]"

set own {}
for {set chain $own_first} {$chain < $chain_total} {incr chain} {
    lappend own [dict get $lengths $chain]
}
set shortest [tcl::mathfunc::min {*}$own]
set largest  [tcl::mathfunc::max {*}$own]
set spread   [expr {$largest > 0 ? ($largest - $shortest) / double($largest) : 1.0}]
check balance [expr {$spread <= $max_spread && $shortest > 0}] \
    [format "chains %d to %d hold %d to %d flops, spread %.2f%% (limit %.0f%%)" $own_first [expr {$chain_total - 1}] \
        $shortest $largest [expr {100 * $spread}] [expr {100 * $max_spread}]]

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
# Between flops of two clocks there must be a DLL latch on the first one's
# clock, and a partition chain must leave through one on its last clock.

set missing {}
set wrong_latch {}
set lockup_count 0
dict for {chain trace} $traces {
    set last_clock ""
    set latch_clock ""
    foreach element [dict get $trace elements] {
        lassign $element kind name clock
        switch $kind {
            lockup {
                incr lockup_count
                if {![string match DLLx1_* [[[lindex $element 3] getMaster] getName]]} {
                    lappend wrong_latch "$name is [[[lindex $element 3] getMaster] getName]"
                }
                if {$last_clock ne "" && $clock ne $last_clock} {
                    lappend wrong_latch "$name on $clock after a $last_clock flop"
                }
                set latch_clock $clock
            }
            flop {
                if {$last_clock ne "" && $clock ne $last_clock && $latch_clock ne $last_clock} {
                    lappend missing "chain $chain at $name ($last_clock to $clock)"
                }
                set last_clock $clock
                set latch_clock ""
            }
        }
    }
    if {$exit_lockup && [dict get $trace end] ne "" && [lindex [dict get $trace elements] end 0] ne "lockup"} {
        lappend missing "chain $chain exit"
    }
}
set problems {}
if {[llength $missing]} { lappend problems "missing at [sample $missing]" }
if {[llength $wrong_latch]} { lappend problems "wrong: [sample $wrong_latch]" }
check lockups [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
    "$lockup_count DLLx1 latches, one at every [expr {$exit_lockup ? "chain exit and " : ""}]clock change"}]

# ----------------------------------------------------------------------------
# Scan flops: each on one chain, on a scan clock, enabled by the port
# ----------------------------------------------------------------------------

set off_chain {}
set wrong_clock {}
set wrong_enable {}
set outside {}
set excluded {}
set scan_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        if {[port_behind [$inst findITerm SE]] ne $scan_enable} { lappend wrong_enable [$inst getName] }
        continue
    }
    if {![regexp {^(DFF|SDF)} $master]} continue
    set clock [clock_of [$inst findITerm CLK]]
    if {![string match SDFH* $master]} {
        if {$clock in $scan_clocks && [string match DFFHQN* $master]} {
            lappend outside [$inst getName]
        } else {
            dict incr excluded [expr {[string match ~* $clock] ? "falling edge of [string range $clock 1 end]" : "$clock, $master"}]
        }
        continue
    }
    incr scan_count
    if {![dict exists $on_chain $inst]} { lappend off_chain [$inst getName] }
    if {$clock ni $scan_clocks} { lappend wrong_clock "[$inst getName] on $clock" }
    if {[port_behind [$inst findITerm SE]] ne $scan_enable} { lappend wrong_enable [$inst getName] }
}

check on_one_chain [expr {![llength $off_chain]}] \
    [expr {[llength $off_chain] ? "[llength $off_chain] of $scan_count scan flops on no chain ([sample $off_chain])" : \
        "$scan_count scan flops, each on exactly one chain"}]
check scan_clocks [expr {![llength $wrong_clock]}] \
    [expr {[llength $wrong_clock] ? [sample $wrong_clock] : "every chained flop on the rising edge of [join $scan_clocks { or }]"}]
check full_scan [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "[llength $outside] flops on scan clocks left plain ([sample $outside])" : \
        "left out: [expr {[dict size $excluded] ? [join [lmap {reason count} $excluded {string cat "$count ($reason)"}] {, }] : "none"}]"}]
check scan_enable [expr {![llength $wrong_enable]}] \
    [expr {[llength $wrong_enable] ? "SE not from $scan_enable: [sample $wrong_enable]" : "every SE pin driven from $scan_enable"}]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# The first stage of a synchronizer must shift into its own second stage, the
# flop that its output reaches through D. It then never ends a chain or
# feeds a lockup latch.

proc functional_next {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [regexp {^(DFF|SDF)} [[$load getMaster] getName]]} {
                lappend found $load
            } elseif {[repeater_kind $load] ne ""} {
                lappend nets [[lindex [pins_of $load out] 0] getNet]
            }
        }
    }
    return $found
}

set sync_bad {}
set sync_count 0
dict for {chain trace} $traces {
    set elements [dict get $trace elements]
    for {set i 0} {$i < [llength $elements]} {incr i} {
        lassign [lindex $elements $i] kind name clock inst
        if {$kind ne "flop" || ![string match $sync_pattern $name]} continue
        incr sync_count
        set next [lindex $elements [expr {$i + 1}]]
        set second [functional_next $inst]
        if {![llength $next]} {
            lappend sync_bad "$name ends chain $chain"
        } elseif {[lindex $next 0] ne "flop" || [llength $second] != 1 || [lindex $next 3] ne [lindex $second 0]} {
            lappend sync_bad "$name shifts into [lindex $next 1]"
        }
    }
}
check synchronizers [expr {![llength $sync_bad]}] \
    [expr {[llength $sync_bad] ? [sample $sync_bad] : "$sync_count first stages, each followed by its own second stage"}]

# ----------------------------------------------------------------------------
# Chain file against the database
# ----------------------------------------------------------------------------

if {$chain_file ne ""} {
    set written [read_chain_file $chain_file]
    set differ {}
    dict for {chain trace} $traces {
        if {![dict exists $written $chain]} {
            lappend differ "chain $chain not written"
            continue
        }
        set entry [dict get $written $chain]
        if {[dict get $entry length] ne [dict get $lengths $chain]} {
            lappend differ "chain $chain length [dict get $entry length], traced [dict get $lengths $chain]"
        }
        if {[dict get $entry output] ne [expr {[dict get $trace parity] ? "inverted" : "true"}]} {
            lappend differ "chain $chain output [dict get $entry output]"
        }
        set traced [lmap element [dict get $trace elements] {
            expr {[lindex $element 0] eq "block" ? [continue] : [list [lindex $element 0] [lindex $element 1]]}
        }]
        if {[llength $traced] && $traced ne [dict get $entry elements]} {
            lappend differ "chain $chain order"
        }
    }
    check chain_file [expr {![llength $differ]}] \
        [expr {[llength $differ] ? [sample $differ] : "[dict size $written] chains in [file tail $chain_file] match the database"}]
}

puts ""
if {$failed} {
    puts "check_chains: $failed checks failed"
    exit 1
}
puts "check_chains: all checks passed"
