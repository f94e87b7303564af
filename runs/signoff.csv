name,figure,value
zrop_tile,bench_hit_latency_cycles,14
zrop_tile,bench_load_end_ns,5720.27
zrop_tile,bench_load_start_ns,2990.15
zrop_tile,bench_samples_per_cycle,16
zrop_tile,cell_area_um2,3565.26
zrop_tile,core_area_um2,6118.93
zrop_tile,die_area_um2,6466.52
zrop_tile,excepted_endpoints,0
zrop_tile,exceptions,2
zrop_tile,hold_slack_ns,0.009509
zrop_tile,period_ns,0.889
zrop_tile,power_mw,4.06012
zrop_tile,setup_slack_ns,0.028842
zrop_tile,synth_cells,23405
zrop_tile,timed_endpoints,13172
zrop_tile,wire_length_um,119636
