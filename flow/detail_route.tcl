# ============================================================================
# detail_route.tcl
# Detailed route on the global route's guides
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(SETTINGS)
source $::env(CLOSURE)
set_thread_count $::env(THREADS)

read_db $::env(INPUT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer-$max_routing_layer

file mkdir $::env(REPORTS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -output_maze $::env(REPORTS)/maze.log \
    -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $::env(REPORTS)/antennas.rpt

write_db $::env(OUTPUT)
