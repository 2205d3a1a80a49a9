# ============================================================================
# check_clock_flat.tcl
# Flat core_clk insertion delay and skew of the tile
# ============================================================================
# Run with sta -no_init -exit. TILE_NETLIST and PARTITION_NETLIST name each
# level's netlist; TILE_PARASITICS and PARTITION_PARASITICS, when given, name
# folders holding slow.spef and fast.spef (or SS.spef and FF.spef). REPORTS
# receives a log a corner. Exits 1 when a limit is missed and 2 when the
# check cannot run.

set insertion_limit 600.0
set skew_limit      100.0
set corners         {slow fast}
set partitions      {u_partition0 u_partition1 u_partition2 u_partition3}
set project_dir     [file normalize [file join [file dirname [info script]] ..]]

proc give_up {message} {
    puts "FAIL clock_flat  cannot run: $message"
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

# ============================================================================
# One corner (CORNER set)
# ============================================================================
# Each corner is timed in a session of its own, as sign-off does.

if {[setting CORNER] ne ""} {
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

    # Functional mode, clocks propagated
    set ::SIGNOFF_MODE func
    read_sdc $project_dir/constraints/gemv_tile.sdc
    set_propagated_clock [all_clocks]

    # Latency at every flop
    # The arrival counts from the tile pin through the SDC's driving cell,
    # and skew is the spread of the late arrivals at one corner.
    # The SRAMs' Liberty makes them registers too, but they are no flops and
    # are clocked early on purpose. ASAP7's falling-edge flops are the DFFL
    # and SDFL cells.
    set count 0
    set macros 0
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
        set master [get_name [[$pin instance] cell]]
        if {![string match *_ASAP7_75t_* $master]} {
            incr macros
            continue
        }
        set edge [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
        set latency [get_property $pin arrival_max_$edge]
        set name [get_full_name $pin]
        if {![string is double -strict $latency] || abs($latency) > 1e6} { give_up "$name has no clock arrival" }
        set group [lindex [split $name /] 0]
        if {$group ni $partitions} { set group tile }
        if {![dict exists $groups $group]} { dict set groups $group [list 0 1e9 "" -1e9 ""] }
        lassign [dict get $groups $group] flops low low_pin high high_pin
        incr flops
        if {$latency < $low} { set low $latency; set low_pin $name }
        if {$latency > $high} { set high $latency; set high_pin $name }
        dict set groups $group [list $flops $low $low_pin $high $high_pin]
        incr count
    }
    if {$count == 0} { give_up "no flop on core_clk" }
    foreach group [concat tile $partitions] {
        if {![dict exists $groups $group]} { give_up "no core_clk flop in $group" }
    }

    # Figures for the driver
    set low 1e9
    set high -1e9
    puts [format "%-14s %7s %9s %9s" group flops min_ps max_ps]
    dict for {group figures} $groups {
        lassign $figures flops group_low low_pin group_high high_pin
        puts [format "%-14s %7d %9.1f %9.1f" $group $flops $group_low $group_high]
        if {$group_low < $low} { set low $group_low; set first $low_pin }
        if {$group_high > $high} { set high $group_high; set last $high_pin }
    }
    puts "SRAM clock pins left out: $macros"
    puts [format "FIGURE %s flops %d" $corner $count]
    puts [format "FIGURE %s insertion %.1f %s" $corner $high $last]
    puts [format "FIGURE %s earliest %.1f %s" $corner $low $first]
    puts [format "FIGURE %s skew %.1f" $corner [expr {$high - $low}]]
    exit 0
}

# ============================================================================
# Driver: one session a corner, in parallel
# ============================================================================

set reports [setting REPORTS [file join /tmp check_clock_flat.[pid]]]
file mkdir $reports
set sta [setting STA [info nameofexecutable]]
set threads [expr {min([setting THREADS 2], 4)}]

set running {}
foreach corner $corners {
    set ::env(CORNER) $corner
    set log [file join $reports $corner.log]
    dict set running $corner [open "|[list $sta -no_init -exit [info script] >& $log]" w]
    if {[dict size $running] >= $threads} {
        dict for {done channel} $running { catch {close $channel}; dict unset running $done; break }
    }
}
dict for {done channel} $running { catch {close $channel} }
unset ::env(CORNER)

# Results
proc read_log {path} {
    if {![file readable $path]} { return "" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

foreach corner $corners {
    set log [file join $reports $corner.log]
    set text [read_log $log]
    if {[regexp -line {^FAIL clock_flat  cannot run: (.*)$} $text -> reason]} { give_up "$corner: $reason" }
    if {[regexp -line {^Error.*$} $text error]} { give_up "$corner: $error ($log)" }
    foreach figure {flops insertion earliest skew} {
        if {![regexp -line "^FIGURE $corner $figure (\\S+)(?: (\\S+))?" $text -> value pin]} {
            give_up "$corner: no $figure figure in $log"
        }
        dict set result $corner $figure $value
        if {$pin ne ""} { dict set result $corner $figure.pin $pin }
    }
}

# Verdict
if {[dict size $parasitics]} {
    puts "parasitics: read for both levels"
} else {
    puts "parasitics: none read, so wires count as nothing and only pin loads delay the tree"
}
puts [format "%-6s %7s %12s %12s %9s" corner flops insertion_ps earliest_ps skew_ps]
set insertion 0.0
set skew 0.0
foreach corner $corners {
    set figures [dict get $result $corner]
    puts [format "%-6s %7d %12.1f %12.1f %9.1f" $corner [dict get $figures flops] [dict get $figures insertion] \
        [dict get $figures earliest] [dict get $figures skew]]
    set insertion [expr {max($insertion, [dict get $figures insertion])}]
    set skew [expr {max($skew, [dict get $figures skew])}]
}
puts "latest flop (slow):   [dict get $result slow insertion.pin]"
puts "earliest flop (slow): [dict get $result slow earliest.pin]"

set insertion_ok [expr {$insertion <= $insertion_limit}]
set skew_ok [expr {$skew <= $skew_limit}]
puts [format "%s clock_insertion  %.1f ps (limit %.0f ps)" [expr {$insertion_ok ? "PASS" : "FAIL"}] $insertion $insertion_limit]
puts [format "%s clock_skew  %.1f ps (limit %.0f ps)" [expr {$skew_ok ? "PASS" : "FAIL"}] $skew $skew_limit]
exit [expr {$insertion_ok && $skew_ok ? 0 : 1}]
