name,figure,value
acq_accum,bench_bist_end_ns,4576
acq_accum,bench_bist_start_ns,3294
acq_accum,bench_cycles,30940
acq_accum,cell_area_um2,6624.99
acq_accum,core_area_um2,12628.6
acq_accum,die_area_um2,13299.5
acq_accum,excepted_endpoints,2315
acq_accum,exceptions,6
acq_accum,hold_slack_ns,0.007883
acq_accum,max_delays_ns,16.5
acq_accum,period_ns,1
acq_accum,power_mw,48.5335
acq_accum,setup_slack_ns,0.010875
acq_accum,synth_cells,29026
acq_accum,timed_endpoints,76040
acq_accum,wire_length_um,284900
acq_accum_eco,bench_bist_end_ns,4576
acq_accum_eco,bench_bist_start_ns,3294
acq_accum_eco,bench_cycles,30940
acq_accum_eco,cell_area_um2,6432.07
acq_accum_eco,core_area_um2,12628.6
acq_accum_eco,die_area_um2,13299.5
acq_accum_eco,excepted_endpoints,2303
acq_accum_eco,exceptions,6
acq_accum_eco,hold_slack_ns,0.00884
acq_accum_eco,max_delays_ns,16.5
acq_accum_eco,period_ns,1
acq_accum_eco,power_mw,47.8137
acq_accum_eco,setup_slack_ns,0.003121
acq_accum_eco,synth_cells,28856
acq_accum_eco,timed_endpoints,75618
acq_accum_eco,wire_length_um,277028
acq_top,bench_block_cycles,256
acq_top,bench_workload_end_ns,14772
acq_top,bench_workload_start_ns,7603
acq_top,cell_area_um2,6395.94
acq_top,core_area_um2,69755.9
acq_top,die_area_um2,71188.7
acq_top,excepted_endpoints,1752
acq_top,exceptions,9
acq_top,hold_slack_ns,0.008849
acq_top,max_delays_ns,16.5
acq_top,period_ns,1
acq_top,power_mw,233.632
acq_top,setup_slack_ns,0.05753
acq_top,synth_cells,31149
acq_top,timed_endpoints,45982
acq_top,wire_length_um,291616
acq_top_eco,bench_block_cycles,256
acq_top_eco,bench_workload_end_ns,14772
acq_top_eco,bench_workload_start_ns,7603
acq_top_eco,cell_area_um2,6353.45
acq_top_eco,core_area_um2,69755.9
acq_top_eco,die_area_um2,71188.7
acq_top_eco,excepted_endpoints,1752
acq_top_eco,exceptions,9
acq_top_eco,hold_slack_ns,0.006305
acq_top_eco,max_delays_ns,16.5
acq_top_eco,period_ns,1
acq_top_eco,power_mw,234.159
acq_top_eco,setup_slack_ns,0.067966
acq_top_eco,synth_cells,30416
acq_top_eco,timed_endpoints,45982
acq_top_eco,wire_length_um,286025
