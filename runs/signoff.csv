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
