# ============================================================================
# check_vt_share.tcl
# SLVT share of the standard cells of one level
# ============================================================================
# Run with openroad -no_init -exit; INPUT names the level's .odb. Exits 1 when
# the share is over the limit and 2 when the count cannot be made.

set limit_pct 28.0

proc give_up {message} {
    puts "FAIL slvt_share  cannot run: $message"
    exit 2
}

if {![info exists ::env(INPUT)]} { give_up "INPUT is not set" }
set input $::env(INPUT)
if {![file readable $input]} { give_up "no database $input" }
if {[catch {read_db $input} message]} { give_up "read_db $input: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$input holds no block" }

# Count by threshold flavor
# Taps, fill, decap and macros are no logic cells, and ties count as logic.
set count {SL 0 L 0 R 0}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict incr count $flavor
    } else {
        dict incr others [$master getName]
    }
}
set total [expr {[tcl::mathop::+ {*}[dict values $count]] + [tcl::mathop::+ 0 {*}[dict values $others]]}]
if {$total == 0} { give_up "no standard cells in [$block getName]" }
if {[dict size $others]} { give_up "cells of no known flavor: [dict keys $others]" }

# Report
set share {}
dict for {flavor cells} $count {
    dict set share $flavor [expr {100.0 * $cells / $total}]
}
puts [format "level   %s (%s)" [$block getName] $input]
foreach {flavor label} {SL SLVT L LVT R RVT} {
    puts [format "%-7s %6d cells  %5.1f%%" $label [dict get $count $flavor] [dict get $share $flavor]]
}

set slvt [dict get $share SL]
set ok [expr {$slvt <= $limit_pct}]
puts [format "%s slvt_share  %.1f%% of %d cells (limit %.0f%%)" [expr {$ok ? "PASS" : "FAIL"}] $slvt $total $limit_pct]
exit [expr {$ok ? 0 : 1}]
