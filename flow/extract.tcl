# ============================================================================
# extract.tcl
# Parasitics of a routed database, in a session of their own
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
