name,figure,value
mrg_partition,cell_area_um2,2613.33
mrg_partition,core_area_um2,11516.6
mrg_partition,die_area_um2,12518.8
mrg_partition,excepted_endpoints,0
mrg_partition,exceptions,1
mrg_partition,hold_slack_ns,0.005153
mrg_partition,period_ns,0.943
mrg_partition,power_mw,23.744
mrg_partition,setup_slack_ns,0.175363
mrg_partition,synth_cells,12812
mrg_partition,timed_endpoints,20561
mrg_partition,wire_length_um,169612
mrg_top,bench_latency_cycles,8
mrg_top,bench_words_per_cycle,16
mrg_top,cell_area_um2,3124.1
mrg_top,core_area_um2,150105
mrg_top,die_area_um2,152045
mrg_top,excepted_endpoints,4
mrg_top,exceptions,5
mrg_top,hold_slack_ns,0.000831
mrg_top,max_delays_ns,10.943
mrg_top,period_ns,0.943
mrg_top,power_mw,186.461
mrg_top,setup_slack_ns,0.120696
mrg_top,synth_cells,7435
mrg_top,timed_endpoints,27580
mrg_top,wire_length_um,738306
