name,figure,value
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
