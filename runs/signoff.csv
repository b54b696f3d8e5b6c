name,figure,value
dmw_tile,bench_batch_cycles,31.9
dmw_tile,bench_cycles,1951
dmw_tile,bench_mean_steps_per_cycle,6.3
dmw_tile,bench_steps_per_cycle,16
dmw_tile,bench_tiles,16
dmw_tile,cell_area_um2,2086.11
dmw_tile,core_area_um2,3079.3
dmw_tile,die_area_um2,3191.27
dmw_tile,excepted_endpoints,0
dmw_tile,exceptions,2
dmw_tile,hold_slack_ns,0.002881
dmw_tile,period_ns,1.176
dmw_tile,power_mw,1.55261
dmw_tile,setup_slack_ns,0.163967
dmw_tile,synth_cells,12990
dmw_tile,timed_endpoints,7924
dmw_tile,wire_length_um,75584.7
