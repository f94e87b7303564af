name,figure,value
zrop,bench_hit_latency_cycles,14
zrop,bench_load_end_ns,5720.27
zrop,bench_load_start_ns,2990.15
zrop,bench_samples_per_cycle,16
zrop,cell_area_um2,9103.59
zrop,core_area_um2,140558
zrop,die_area_um2,142227
zrop,excepted_endpoints,280
zrop,exceptions,10
zrop,hold_slack_ns,0.011573
zrop,max_delays_ns,10.889
zrop,period_ns,0.889
zrop,power_mw,137.255
zrop,setup_slack_ns,0.004219
zrop,synth_cells,36384
zrop,timed_endpoints,64514
zrop,wire_length_um,1.30778e+06
zrop_eco,bench_hit_latency_cycles,14
zrop_eco,bench_load_end_ns,5720.27
zrop_eco,bench_load_start_ns,2990.15
zrop_eco,bench_samples_per_cycle,16
zrop_eco,cell_area_um2,9059.92
zrop_eco,core_area_um2,140558
zrop_eco,die_area_um2,142227
zrop_eco,excepted_endpoints,280
zrop_eco,exceptions,10
zrop_eco,hold_slack_ns,0.011969
zrop_eco,max_delays_ns,10.889
zrop_eco,period_ns,0.889
zrop_eco,power_mw,138.565
zrop_eco,setup_slack_ns,0.006929
zrop_eco,synth_cells,36349
zrop_eco,timed_endpoints,64504
zrop_eco,wire_length_um,1.3118e+06
zrop_tile,bench_hit_latency_cycles,14
zrop_tile,bench_load_end_ns,5720.27
zrop_tile,bench_load_start_ns,2990.15
zrop_tile,bench_samples_per_cycle,16
zrop_tile,cell_area_um2,3517.31
zrop_tile,core_area_um2,6118.93
zrop_tile,die_area_um2,6466.52
zrop_tile,excepted_endpoints,0
zrop_tile,exceptions,2
zrop_tile,hold_slack_ns,0.008381
zrop_tile,period_ns,0.889
zrop_tile,power_mw,7.52832
zrop_tile,setup_slack_ns,0.026935
zrop_tile,synth_cells,22982
zrop_tile,timed_endpoints,12472
zrop_tile,wire_length_um,116640
