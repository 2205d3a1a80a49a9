# ============================================================================
# hold_recovery.tcl
# Hold cells that the extracted wires no longer need
# ============================================================================

proc hold_cell {inst} {
    set leaf [lindex [split [$inst getName] /] end]
    return [expr {[string match hold* $leaf] || [string match HB* [[$inst getMaster] getName]]}]
}

# Removes, from the head of each series chain of hold cells, as many cells
# as leave the chain's hold slack above margin (ps). Slack and delays come
# from one timing. Returns the number of cells removed.
proc hold_recovery {margin} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd min
    set heads {}
    foreach inst [$block getInsts] {
        if {![hold_cell $inst]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [hold_cell [$driver getInst]]} continue
        lappend heads $inst
    }
    set remove {}
    foreach head $heads {
        set chain [list $head]
        set cell $head
        while 1 {
            set loads {}
            foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1 || ![hold_cell [[lindex $loads 0] getInst]]} break
            set cell [[lindex $loads 0] getInst]
            lappend chain $cell
        }
        set slack [expr {[get_property [sta::find_pin [$head getName]/Y] slack_min] * 1e12}]
        set used 0.0
        foreach cell $chain {
            set input  [get_property [sta::find_pin [$cell getName]/A] arrival_min_rise]
            set output [get_property [sta::find_pin [$cell getName]/Y] arrival_min_rise]
            set delay  [expr {($output - $input) * 1e12}]
            if {$used + $delay > $slack - $margin} break
            set used [expr {$used + $delay}]
            lappend remove $cell
        }
    }
    foreach cell $remove {
        set input  [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        foreach net [list $output $input] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        odb::dbNet_destroy $output
    }
    puts "hold_recovery: [llength $remove] of the hold cells in [llength $heads] chains removed"
    return [llength $remove]
}
