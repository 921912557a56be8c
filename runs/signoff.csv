name,figure,value
mrg_partition,bench_latency_cycles,8
mrg_partition,bench_words_per_cycle,16
mrg_partition,cell_area_um2,2893.58
mrg_partition,core_area_um2,11434.8
mrg_partition,die_area_um2,12433.5
mrg_partition,excepted_endpoints,0
mrg_partition,exceptions,1
mrg_partition,hold_slack_ns,0.007314
mrg_partition,period_ns,0.943
mrg_partition,power_mw,25.4998
mrg_partition,setup_slack_ns,0.08112
mrg_partition,synth_cells,14036
mrg_partition,timed_endpoints,20561
mrg_partition,wire_length_um,184934
