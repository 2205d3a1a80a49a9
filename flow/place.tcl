# ============================================================================
# place.tcl
# Global and detailed placement with repair, one level
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
set design  $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
read_timing_views [dict create slow $::env(MACRO_LIBS_SLOW) fast $::env(MACRO_LIBS_FAST)]
set ::sdc_mode flow
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
set placement_options [list -density $place_density -timing_driven -pad_left 1 -pad_right 1]
if {$routability_driven} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {$scan_insertion} {
    source $::env(FLOW_DIR)/scan_stitch.tcl
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Synthesis maps for delay and leaves more SLVT cells than the leakage budget
# allows. Those with the most slack go to LVT, in rounds with falling slack
# thresholds and a fresh timing update between rounds. Repair after this
# uses LVT and RVT only.

proc slvt_cells {} {
    set found {}
    set total 0
    set iter [sta::leaf_instance_iterator]
    while {[$iter has_next]} {
        set inst [$iter next]
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        incr total
        if {![string match *_SL [get_name $cell]]} continue
        set worst 1e9
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_driver]} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        $pins finish
        lappend found [list $worst $inst [get_name $cell]]
    }
    $iter finish
    return [list $total [lsort -real -decreasing -index 0 $found]]
}

foreach threshold $slvt_thresholds {
    lassign [slvt_cells] total candidates
    set excess [expr {[llength $candidates] - int($slvt_limit * $total)}]
    puts [format "slvt: %d of %d cells (%.1f%%), threshold %s ps" [llength $candidates] $total \
        [expr {100.0 * [llength $candidates] / $total}] $threshold]
    if {$excess <= 0} break
    foreach candidate $candidates {
        lassign $candidate slack inst cell_name
        if {$excess <= 0 || $slack < $threshold} break
        set lvt [lindex [get_lib_cells -quiet */[string range $cell_name 0 end-2]L] 0]
        if {$lvt eq ""} continue
        replace_cell $inst $lvt
        incr excess -1
    }
    estimate_parasitics -placement
}
set_dont_use {*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

for {set pass 0} {$pass < $repair_iterations} {incr pass} {
    if {[sta::worst_slack_cmd max] >= 0} break
    repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_pin_swap
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $::env(OUTPUT)
