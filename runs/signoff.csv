name,figure,value
gemv_partition,bench_cycles,2619
gemv_partition,bench_lanes,16
gemv_partition,bench_macs_per_cycle,61.88
gemv_partition,cell_area_um2,3826.46
gemv_partition,core_area_um2,9872.41
gemv_partition,die_area_um2,10088.2
gemv_partition,excepted_endpoints,15
gemv_partition,exceptions,5
gemv_partition,hold_slack_ns,0.001509
gemv_partition,period_ns,1.176
gemv_partition,power_mw,32.8929
gemv_partition,setup_slack_ns,0.030022
gemv_partition,synth_cells,24512
gemv_partition,timed_endpoints,35183
gemv_partition,wire_length_um,121982
gemv_tile,bench_cycles,2619
gemv_tile,bench_lanes,16
gemv_tile,bench_macs_per_cycle,61.88
gemv_tile,cell_area_um2,2286.54
gemv_tile,core_area_um2,101655
gemv_tile,die_area_um2,102387
gemv_tile,excepted_endpoints,2550
gemv_tile,exceptions,17
gemv_tile,hold_slack_ns,0.00802
gemv_tile,mac_utilization,0.966875
gemv_tile,max_delays_ns,11.176
gemv_tile,period_ns,1.176
gemv_tile,power_mw,162.601
gemv_tile,setup_slack_ns,0.068004
gemv_tile,synth_cells,11158
gemv_tile,timed_endpoints,38355
gemv_tile,wire_length_um,402748
gemv_tile-revb,bench_cycles,2619
gemv_tile-revb,bench_lanes,16
gemv_tile-revb,bench_macs_per_cycle,61.88
gemv_tile-revb,cell_area_um2,2305.07
gemv_tile-revb,core_area_um2,101655
gemv_tile-revb,die_area_um2,102387
gemv_tile-revb,excepted_endpoints,2548
gemv_tile-revb,exceptions,17
gemv_tile-revb,hold_slack_ns,0.00801
gemv_tile-revb,mac_utilization,0.966875
gemv_tile-revb,max_delays_ns,11.176
gemv_tile-revb,period_ns,1.176
gemv_tile-revb,power_mw,162.606
gemv_tile-revb,setup_slack_ns,0.05523
gemv_tile-revb,synth_cells,11261
gemv_tile-revb,timed_endpoints,38393
gemv_tile-revb,wire_length_um,405393
