# ============================================================================
# abstract.tcl
# LEF and one corner's Liberty of the placed partition
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner a session, because with several loaded every view gets the
# slow corner's clock-to-output
read_db $::env(INPUT)
read_timing_views [dict create $corner $::env(MACRO_LIBS)]
set ::sdc_mode     flow
set ::sdc_abstract 1
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
source $platform_dir/setRC.tcl

# A routed partition is modelled on its extracted parasitics and built tree
if {$routed} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(SDC)
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT_LIB)

# A placed partition has no clock tree, and its clock gates drive whole
# banks of registers unbuffered, so the model's clock tree path (over a
# nanosecond) would only move every output of the block earlier at the tile.
# It is set to 0 there, so that the tile sees the partition's registers with
# ideal clocks as it sees its own. The routed views keep the built tree.
if {!$routed} {
    set file [open $::env(OUTPUT_LIB)]
    set model [read $file]
    close $file
    regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+} $model {\10.00000} model
    regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} $model {\10.00000} model
    set file [open $::env(OUTPUT_LIB) w]
    puts -nonewline $file $model
    close $file
}

if {[info exists ::env(OUTPUT_LEF)] && $::env(OUTPUT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
