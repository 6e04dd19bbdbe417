name,figure,value
mlse_chan,bench_symbols_per_cycle,26.67
mlse_chan,bench_workload_end_ns,8954.3
mlse_chan,bench_workload_start_ns,1756.3
mlse_chan,cell_area_um2,7107.59
mlse_chan,core_area_um2,15262.1
mlse_chan,die_area_um2,15848.1
mlse_chan,excepted_endpoints,0
mlse_chan,exceptions,2
mlse_chan,hold_slack_ns,0.006126
mlse_chan,period_ns,1
mlse_chan,power_mw,29.3925
mlse_chan,setup_slack_ns,0.070692
mlse_chan,synth_cells,48356
mlse_chan,timed_endpoints,28664
mlse_chan,wire_length_um,257846
