# ============================================================================
# check_timing_flat.tcl
# Flat setup and hold of the tile, every mode and corner
# ============================================================================
# Run with sta -no_init -exit. TILE_NETLIST and PARTITION_NETLIST name each
# level's netlist; TILE_PARASITICS and PARTITION_PARASITICS, when given, name
# folders holding slow.spef and fast.spef (or SS.spef and FF.spef). REPORTS
# receives a log and a path report for each mode and corner, THREADS (at
# most 4) sessions at a time. IDEAL_CLOCKS=1 times a netlist that has no
# clock tree yet. Exits 1 on a negative slack and 2 when the check cannot run.

set modes      {func shift capture bist}
set corners    {slow fast}
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set project_dir [file normalize [file join [file dirname [info script]] ..]]

proc give_up {message} {
    puts "FAIL timing_flat  cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {TILE_NETLIST PARTITION_NETLIST} {
    set path [setting $name]
    if {$path eq ""} { give_up "$name is not set" }
    if {![file readable $path]} { give_up "no netlist $path" }
}
set parasitics {}
foreach name {TILE_PARASITICS PARTITION_PARASITICS} {
    set folder [setting $name]
    if {$folder eq ""} continue
    foreach {corner kit_name} {slow SS fast FF} {
        set spef [file join $folder $corner.spef]
        if {![file readable $spef]} { set spef [file join $folder $kit_name.spef] }
        if {![file readable $spef]} { give_up "no parasitics $corner.spef or $kit_name.spef in $folder" }
        dict set parasitics $name $corner $spef
    }
}
if {[dict size $parasitics] == 1} { give_up "parasitics for one level only" }
set lib_dir [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
if {![file isdirectory $lib_dir]} { give_up "no ASAP7 Liberty in $lib_dir" }
set ideal [expr {[setting IDEAL_CLOCKS 0] eq "1"}]
set reports [setting REPORTS [file join /tmp check_timing_flat.[pid]]]
file mkdir $reports

# ============================================================================
# One mode and corner (MODE and CORNER set)
# ============================================================================

if {[setting MODE] ne ""} {
    set mode [setting MODE]
    set corner [setting CORNER]
    set pvt [dict get {slow SS fast FF} $corner]

    # Libraries
    foreach flavor {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${pvt}_nldm_${date}.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${pvt}_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x256.lib

    # Flat netlist
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TILE_NETLIST)
    link_design gemv_tile
    foreach instance $partitions {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
            give_up "$instance is not linked to the partition netlist"
        }
    }
    # Taps, fill and decap have no Liberty and may stand in a final netlist
    set unbound {}
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set instance [$iterator next]
        if {[$instance liberty_cell] ne "NULL"} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$instance cell]]]} continue
        lappend unbound [get_full_name $instance]
    }
    $iterator finish
    if {[llength $unbound]} { give_up "[llength $unbound] cells without Liberty, first [lindex $unbound 0]" }

    # Parasitics
    if {[dict size $parasitics]} {
        read_spef [dict get $parasitics TILE_PARASITICS $corner]
        foreach instance $partitions {
            read_spef -path $instance [dict get $parasitics PARTITION_PARASITICS $corner]
        }
    }

    # Tile constraints
    # With clock_tree_built set, the SDC propagates the clocks and counts its
    # port budgets from the mean arrival at every flop, partitions' included.
    set ::clock_tree_built [expr {!$ideal}]
    set ::SIGNOFF_MODE $mode
    read_sdc $project_dir/constraints/gemv_tile.sdc
    if {!$ideal} { set_propagated_clock [all_clocks] }

    # Partition constraints
    # The tile SDC leaves out what the partition SDC sets inside the block:
    # the derate of its one-view SRAM and the mode of its BIST select
    # register. Both are repeated here on every copy.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
    if {$mode in {func bist}} {
        foreach instance $partitions {
            set register [get_cells -quiet $instance/u_memory_bist/bist_select*]
            if {[llength $register] != 1} { give_up "no single BIST select register in $instance" }
            foreach pin [get_pins -of_objects $register -filter "direction == output"] {
                set inverted [string match *QN [get_full_name $pin]]
                set_case_analysis [expr {($mode eq "bist") ^ $inverted}] $pin
            }
        }
    }

    # Worst slack and failing endpoints
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set failing 0
        foreach end $ends {
            if {[get_property $end slack] < 0} { incr failing }
        }
        set worst ""
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $end endpoint]]
            }
        }
        if {$worst eq ""} { give_up "no constrained $check path in $mode at $corner" }
        puts [format "FIGURE %s %.1f %d %s" $check $worst $failing $endpoint]
        report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 > [file join $reports $mode.$corner.$check.rpt]
    }
    exit 0
}

# ============================================================================
# Driver: one session a mode and corner, THREADS at a time
# ============================================================================

proc read_log {path} {
    if {![file readable $path]} { return "" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

set sta [setting STA [info nameofexecutable]]
set threads [expr {max(1, min([setting THREADS 4], 4))}]

set jobs {}
foreach mode $modes {
    foreach corner $corners { lappend jobs [list $mode $corner] }
}
set running {}
foreach job $jobs {
    lassign $job ::env(MODE) ::env(CORNER)
    set log [file join $reports [join $job .].log]
    dict set running $job [open "|[list $sta -no_init -exit [info script] >& $log]" w]
    if {[dict size $running] >= $threads} {
        set first [lindex [dict keys $running] 0]
        catch {close [dict get $running $first]}
        dict unset running $first
    }
}
dict for {job channel} $running { catch {close $channel} }
unset ::env(MODE) ::env(CORNER)

# Results
foreach job $jobs {
    set log [file join $reports [join $job .].log]
    set text [read_log $log]
    if {[regexp -line {^FAIL timing_flat  cannot run: (.*)$} $text -> reason]} { give_up "$job: $reason" }
    if {[regexp -line {^Error.*$} $text error]} { give_up "$job: $error ($log)" }
    foreach check {setup hold} {
        if {![regexp -line "^FIGURE $check (\\S+) (\\d+) (\\S+)" $text -> slack failing endpoint]} {
            give_up "$job: no $check figure in $log"
        }
        dict set result $job $check [list $slack $failing $endpoint]
    }
}

# Verdict
puts [expr {[dict size $parasitics] ? "parasitics: read for both levels" : "parasitics: none read, so wires count as nothing"}]
puts [expr {$ideal ? "clocks: ideal" : "clocks: propagated"}]
puts [format "%-8s %-6s %10s %8s %10s %8s" mode corner setup_ps failing hold_ps failing]
set worst {setup {1e9 "" ""} hold {1e9 "" ""}}
dict for {job checks} $result {
    lassign [dict get $checks setup] setup setup_failing
    lassign [dict get $checks hold] hold hold_failing
    puts [format "%-8s %-6s %10.1f %8d %10.1f %8d" {*}$job $setup $setup_failing $hold $hold_failing]
    foreach check {setup hold} {
        lassign [dict get $checks $check] slack failing endpoint
        if {$slack < [lindex [dict get $worst $check] 0]} { dict set worst $check [list $slack $job $endpoint] }
    }
}
set failed 0
foreach check {setup hold} {
    lassign [dict get $worst $check] slack job endpoint
    set ok [expr {$slack >= 0}]
    if {!$ok} { incr failed }
    puts [format "%s timing_flat_%s  worst %.1f ps in %s at %s (%s)" [expr {$ok ? "PASS" : "FAIL"}] $check $slack {*}$job $endpoint]
}
puts "reports: $reports"
exit [expr {$failed ? 1 : 0}]
