name,figure,value
dmw_tile,bench_batch_cycles,31.9
dmw_tile,bench_cycles,1951
dmw_tile,bench_mean_steps_per_cycle,6.3
dmw_tile,bench_steps_per_cycle,16
dmw_tile,bench_tiles,16
dmw_tile,cell_area_um2,2081.32
dmw_tile,core_area_um2,3079.3
dmw_tile,die_area_um2,3191.27
dmw_tile,excepted_endpoints,0
dmw_tile,exceptions,2
dmw_tile,hold_slack_ns,0.003932
dmw_tile,period_ns,1.176
dmw_tile,power_mw,1.57558
dmw_tile,setup_slack_ns,0.182108
dmw_tile,synth_cells,13094
dmw_tile,timed_endpoints,7924
dmw_tile,wire_length_um,74427.6
dmw_top,bench_batch_cycles,31.9
dmw_top,bench_cycles,1951
dmw_top,bench_mean_steps_per_cycle,6.3
dmw_top,bench_steps_per_cycle,16
dmw_top,bench_tiles,16
dmw_top,cell_area_um2,13574
dmw_top,core_area_um2,93019.9
dmw_top,die_area_um2,93019.9
dmw_top,excepted_endpoints,924
dmw_top,exceptions,14
dmw_top,hold_slack_ns,-0.005656
dmw_top,max_delays_ns,11.176
dmw_top,period_ns,1.176
dmw_top,power_mw,88.1807
dmw_top,setup_slack_ns,-0.02685
dmw_top,step_rate_shortfall,0
dmw_top,synth_cells,62844
dmw_top,timed_endpoints,84253
dmw_top,wire_length_um,1.58826e+06
