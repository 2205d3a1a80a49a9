# ============================================================================
# check_hold_buffers.tcl
# Hold buffer area as a share of cell area
# ============================================================================
# Run with openroad -no_init -exit; INPUT names the level's .odb. Exits 1 when
# the share is over the limit and 2 when the count cannot be made.

set limit_pct 10.0

proc give_up {message} {
    puts "FAIL hold_buffers  cannot run: $message"
    exit 2
}

if {![info exists ::env(INPUT)]} { give_up "INPUT is not set" }
set input $::env(INPUT)
if {![file readable $input]} { give_up "no database $input" }
if {[catch {read_db $input} message]} { give_up "read_db $input: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "$input holds no block" }
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# Hold buffers
# repair_timing -hold names each buffer it inserts hold<N> in the module of
# its load (u_control/hold12), and nothing else in the flow uses that name.
# The HB delay cells are barred from synthesis and other repair by the
# flow's *xp* dont-use, so every HB cell was put in for hold, whatever its
# name. A hold<N> instance that is no buffer is left out.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    set leaf [lindex [split [$inst getName] /] end]
    set delay_cell [string match HB* $name]
    set repair_buffer [expr {[regexp {^hold[0-9]+$} $leaf] && [regexp {^(BUF|HB)} $name]}]
    if {!$delay_cell && !$repair_buffer} continue
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master $name
}
if {$cell_area <= 0} { give_up "no standard cells in [$block getName]" }

# Report
puts [format "level   %s (%s)" [$block getName] $input]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    puts [format "%-24s %6d" $name $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set ok [expr {$share <= $limit_pct}]
puts [format "%s hold_buffers  %.2f%% of cell area (%d buffers, %.1f of %.1f um2, limit %.0f%%)" \
    [expr {$ok ? "PASS" : "FAIL"}] $share $hold_count $hold_area $cell_area $limit_pct]
exit [expr {$ok ? 0 : 1}]
