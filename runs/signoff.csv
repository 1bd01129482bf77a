name,figure,value
acq_accum,bench_bist_end_ns,4576
acq_accum,bench_bist_start_ns,3294
acq_accum,bench_cycles,30940
acq_accum,cell_area_um2,6315.21
acq_accum,core_area_um2,12615.7
acq_accum,die_area_um2,13271.4
acq_accum,excepted_endpoints,2297
acq_accum,exceptions,7
acq_accum,hold_slack_ns,0.008701
acq_accum,max_delays_ns,16.5
acq_accum,period_ns,1
acq_accum,power_mw,47.6335
acq_accum,setup_slack_ns,0.028887
acq_accum,synth_cells,28842
acq_accum,timed_endpoints,75594
acq_accum,wire_length_um,260493
acq_top,bench_bist_end_ns,8883
acq_top,bench_bist_start_ns,7603
acq_top,bench_block_cycles,256
acq_top,bench_workload_end_ns,14772
acq_top,bench_workload_start_ns,7603
acq_top,cell_area_um2,6330.13
acq_top,core_area_um2,69138.4
acq_top,die_area_um2,70540.8
acq_top,excepted_endpoints,1678
acq_top,exceptions,9
acq_top,hold_slack_ns,0.008047
acq_top,max_delays_ns,6
acq_top,period_ns,1
acq_top,power_mw,230.008
acq_top,setup_slack_ns,0.04133
acq_top,synth_cells,30463
acq_top,timed_endpoints,45667
acq_top,wire_length_um,276263
