# ============================================================================
# handoff_check.tcl
# Hand-off views read back in a fresh session
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set design $::env(DESIGN)
set views  $::env(VIEWS)
set failed 0

proc check {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failed }
}

# Runs a read and returns the warnings and errors that it logged
proc logged_problems {script} {
    utl::teeStringBegin
    set code [catch {uplevel 1 $script} message]
    set text [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $text]
    if {$code} { lappend problems $message }
    return $problems
}

proc sample {items} {
    return "[join [lrange $items 0 2] {; }][expr {[llength $items] > 3 ? "; ..." : ""}]"
}

proc finish {} {
    puts ""
    if {$::failed} {
        puts "handoff_check: $::failed checks failed"
        exit 1
    }
    puts "handoff_check: all checks passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------------
# The LEF macro and the cell of every corner's Liberty must carry the same
# pins, power included.

if {$::env(CHECK) eq "abstract"} {
    set problems [logged_problems { read_physical_views [list {*}$::env(MACRO_LEFS) $views/$design.lef] }]
    set master [[ord::get_db] findMaster $design]
    set lef_pins {}
    if {$master ne "NULL"} {
        set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    }
    check lef [expr {![llength $problems] && $master ne "NULL" && [$master isBlock]}] \
        [expr {[llength $problems] ? [sample $problems] : "$design.lef: block $design, [llength $lef_pins] pins"}]

    foreach corner {slow typical fast} {
        set problems [logged_problems { read_liberty $views/${design}_$corner.lib }]
        set cell [get_lib_cells -quiet ${design}_$corner/$design]
        set lib_pins {}
        if {[llength $cell]} {
            set ports [$cell liberty_port_iterator]
            while {[$ports has_next]} {
                set port [$ports next]
                if {![$port is_bus]} {
                    lappend lib_pins [get_name $port]
                    continue
                }
                set bits [$port member_iterator]
                while {[$bits has_next]} { lappend lib_pins [get_name [$bits next]] }
                $bits finish
            }
            $ports finish
        }
        set lib_pins [lsort $lib_pins]
        set ok [expr {![llength $problems] && [llength $cell] && $lib_pins eq $lef_pins}]
        if {[llength $problems]} {
            set detail [sample $problems]
        } elseif {![llength $cell]} {
            set detail "no cell $design in library ${design}_$corner"
        } elseif {$lib_pins ne $lef_pins} {
            set detail "[llength $lib_pins] pins, LEF has [llength $lef_pins]"
        } else {
            set detail "${design}_$corner.lib: cell $design, pins as in the LEF"
        }
        check liberty_$corner $ok $detail
    }
    finish
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and one mode's constraints
# ----------------------------------------------------------------------------

set mode $::env(MODE)
set problems [logged_problems {
    read_physical_views $::env(MACRO_LEFS)
    read_timing_views [dict create slow $::env(MACRO_LIBS)]
}]
check libraries [expr {![llength $problems]}] [expr {[llength $problems] ? [sample $problems] : "slow corner"}]

set problems [logged_problems {
    read_verilog $views/$design.v
    link_design $design
}]
set linked [expr {![llength $problems]}]
check netlist $linked [expr {$linked ? "$design.v: [llength [get_cells *]] instances linked" : [sample $problems]}]
if {!$linked} finish

# A driver without a load (an unused input port) has no extracted net, so
# only drivers of loaded nets count as unannotated.
set problems [logged_problems { read_spef $views/$design.spef }]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded {}
set block [ord::get_db_block]
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [$block findBTerm $name]
    if {$driver eq "NULL"} { set driver [$block findITerm $name] }
    if {$driver eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set loads 0
    if {[$driver getNet] ne "NULL"} {
        set net [$driver getNet]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
    }
    if {$loads} { lappend unannotated $name } else { lappend unloaded $name }
}
set partial -1
regexp {Found (\d+) partially unannotated} $annotation -> partial
set ok [expr {![llength $problems] && ![llength $unannotated] && $partial == 0}]
if {[llength $problems]} {
    set detail [sample $problems]
} elseif {!$ok} {
    set detail "[llength $unannotated] unannotated drivers ([sample $unannotated]), $partial partially"
} else {
    set detail "$design.spef: every loaded net annotated[expr {[llength $unloaded] ? ", unloaded: [join $unloaded {, }]" : ""}]"
}
check parasitics $ok $detail

set problems [logged_problems { read_sdc $views/${design}_$mode.sdc }]
check constraints [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [sample $problems] : "${design}_$mode.sdc: [llength [all_clocks]] clocks"}]

# Unconstrained endpoints, unclocked registers, loops and missing port
# delays. The asynchronous resets are timed by set_max_delay alone, with no
# input delay and no hold check, which check_setup reports as a missing input
# delay and an unconstrained endpoint. Such an item is accepted when a path
# delay times it.
set issues {}
set accepted {}
foreach item [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $item 0]
    puts $message
    foreach name [lrange $item 1 end] {
        puts "  $name"
        set timed 0
        if {[string match "*missing set_input_delay*" $message]} {
            set timed [llength [find_timing_paths -from [get_ports $name] -path_delay max]]
        } elseif {[string match "*unconstrained endpoints*" $message]} {
            set timed [llength [find_timing_paths -to [get_pins $name] -path_delay max]]
        }
        if {$timed} { lappend accepted $name } else { lappend issues "$message $name" }
    }
}
check check_setup [expr {![llength $issues]}] [expr {[llength $issues] ? [sample $issues] : \
    "nothing untimed[expr {[llength $accepted] ? ", timed by set_max_delay only: [join $accepted {, }]" : ""}]"}]

set problems [logged_problems {
    report_checks -path_delay max -format end
    report_checks -path_delay min -format end
    set setup_slack [sta::worst_slack_cmd max]
    set hold_slack  [sta::worst_slack_cmd min]
}]
set timed [expr {![llength $problems] && [string is double -strict $setup_slack] && abs($setup_slack) < 1e-6 && \
    [string is double -strict $hold_slack] && abs($hold_slack) < 1e-6}]
if {[llength $problems]} {
    set detail [sample $problems]
} else {
    set detail [format "worst setup slack %.1f ps, hold %.1f ps (slow)" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
}
check timing $timed $detail

finish
