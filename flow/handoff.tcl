# ============================================================================
# handoff.tcl
# Hand-off views of a final database, one corner or mode
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set design $::env(DESIGN)
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)
file mkdir $output

read_db $::env(INPUT)

# ----------------------------------------------------------------------------
# Timing model of one corner, abstract and netlist
# ----------------------------------------------------------------------------
# One corner a session, because with several loaded every view gets the slow
# corner's delays. The SDCs leave out their input drivers for a view.

if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
    read_timing_views [dict create $corner $::env(MACRO_LIBS)]
    read_spef $::env(SPEF)

    set ::sdc_mode         flow
    set ::sdc_abstract     1
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $output/$design.lef
        write_verilog -remove_cells {FILLER* TAPCELL*} $output/$design.v
    }
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival at
# every corner, so all three are loaded with their parasitics before the SDC.

set mode $::env(MODE)
read_timing_views [dict create slow $::env(MACRO_LIBS_SLOW) typical $::env(MACRO_LIBS_TYPICAL) \
    fast $::env(MACRO_LIBS_FAST)]
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(SPEF)
}

set ::sdc_mode         $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output/${design}_$mode.sdc
