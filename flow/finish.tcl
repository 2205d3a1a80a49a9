# ============================================================================
# finish.tcl
# Fill, final database, DEF, netlist and parasitics
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
source $::env(CLOSURE)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set final $::env(FINAL)
file mkdir [file dirname $final]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers only, because decap added after routing can break spacing to the
# wires. Every Vt has its own implant, so each gap takes its neighbours'
# flavour of the fillers named in the settings.

set fillers {}
foreach cell $fill_cells {
    foreach tag $vt_tags {
        lappend fillers [regsub {_[A-Z]+$} $cell _$tag]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views of the layout
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.

write_db  $final.odb
write_def $final.def
write_verilog -remove_cells [list {*}$fillers $tap_master] $final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
