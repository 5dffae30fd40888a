name,figure,value
rf_partition,bench_cycles,1789
rf_partition,bench_reads_per_cycle,6
rf_partition,bench_window_end_ns,2018.1
rf_partition,bench_window_start_ns,842.1
rf_partition,bench_writes_per_cycle,3
rf_partition,cell_area_um2,4270.47
rf_partition,core_area_um2,10165.2
rf_partition,die_area_um2,10791.5
rf_partition,excepted_endpoints,0
rf_partition,exceptions,1
rf_partition,hold_slack_ns,0.005611
rf_partition,period_ns,1.176
rf_partition,power_mw,25.3049
rf_partition,setup_slack_ns,0.013044
rf_partition,synth_cells,24181
rf_partition,timed_endpoints,24314
rf_partition,wire_length_um,285717
rf_partition_eco,bench_cycles,1797
rf_partition_eco,bench_reads_per_cycle,6
rf_partition_eco,bench_window_end_ns,2027.5
rf_partition_eco,bench_window_start_ns,851.5
rf_partition_eco,bench_writes_per_cycle,3
rf_partition_eco,cell_area_um2,4274.61
rf_partition_eco,core_area_um2,10165.2
rf_partition_eco,die_area_um2,10791.5
rf_partition_eco,eco_cells,199
rf_partition_eco,excepted_endpoints,0
rf_partition_eco,exceptions,1
rf_partition_eco,hold_slack_ns,0.005608
rf_partition_eco,period_ns,1.176
rf_partition_eco,power_mw,25.3448
rf_partition_eco,setup_slack_ns,0.000214
rf_partition_eco,synth_cells,24328
rf_partition_eco,timed_endpoints,24334
rf_partition_eco,wire_length_um,290054
rf_top,bench_cycles,1789
rf_top,bench_reads_per_cycle,6
rf_top,bench_window_end_ns,2018.1
rf_top,bench_window_start_ns,842.1
rf_top,bench_writes_per_cycle,3
rf_top,cell_area_um2,2250.64
rf_top,core_area_um2,79788.1
rf_top,die_area_um2,79825.4
rf_top,excepted_endpoints,7194
rf_top,exceptions,14
rf_top,hold_slack_ns,0.005267
rf_top,max_delays_ns,11.176
rf_top,period_ns,1.176
rf_top,power_mw,161.4
rf_top,setup_slack_ns,0.001687
rf_top,synth_cells,9230
rf_top,timed_endpoints,13221
rf_top,wire_length_um,399949
rf_top_eco,bench_cycles,1797
rf_top_eco,bench_reads_per_cycle,6
rf_top_eco,bench_window_end_ns,2027.5
rf_top_eco,bench_window_start_ns,851.5
rf_top_eco,bench_writes_per_cycle,3
rf_top_eco,cell_area_um2,2250.64
rf_top_eco,core_area_um2,79788.1
rf_top_eco,die_area_um2,79825.4
rf_top_eco,excepted_endpoints,7194
rf_top_eco,exceptions,14
rf_top_eco,hold_slack_ns,0.004061
rf_top_eco,max_delays_ns,11.176
rf_top_eco,period_ns,1.176
rf_top_eco,power_mw,161.624
rf_top_eco,setup_slack_ns,0.003349
rf_top_eco,synth_cells,9230
rf_top_eco,timed_endpoints,13221
rf_top_eco,wire_length_um,399949
