name,figure,value
brc_band,bench_cycles,26013
brc_band,bench_loop_latency_cycles,553
brc_band,bench_samples_per_cycle,8
brc_band,bench_updates_per_block,1
brc_band,cell_area_um2,5176.63
brc_band,core_area_um2,12725.2
brc_band,die_area_um2,13219.9
brc_band,excepted_endpoints,0
brc_band,exceptions,2
brc_band,hold_slack_ns,0.01155
brc_band,period_ns,0.8889
brc_band,power_mw,32.6491
brc_band,setup_slack_ns,0.008145
brc_band,synth_cells,31330
brc_band,timed_endpoints,17398
brc_band,wire_length_um,173047
brc_top,bench_cycles,26013
brc_top,bench_loop_latency_cycles,553
brc_top,bench_samples_per_cycle,8
brc_top,bench_updates_per_block,1
brc_top,cell_area_um2,3827.95
brc_top,core_area_um2,60636.5
brc_top,die_area_um2,61770.9
brc_top,excepted_endpoints,4
brc_top,exceptions,6
brc_top,hold_slack_ns,0.012557
brc_top,max_delays_ns,0.8889
brc_top,period_ns,0.8889
brc_top,power_mw,138.516
brc_top,setup_slack_ns,0.014922
brc_top,synth_cells,19522
brc_top,timed_endpoints,17210
brc_top,wire_length_um,232244
