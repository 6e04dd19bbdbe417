name,figure,value
amakihi_top,bench_symbols_per_cycle,26.67
amakihi_top,bench_workload_end_ns,8954.3
amakihi_top,bench_workload_start_ns,1756.3
amakihi_top,cell_area_um2,4437.5
amakihi_top,core_area_um2,111881
amakihi_top,die_area_um2,114970
amakihi_top,excepted_endpoints,304
amakihi_top,exceptions,8
amakihi_top,hold_slack_ns,0.005852
amakihi_top,max_delays_ns,2
amakihi_top,period_ns,1
amakihi_top,power_mw,154.753
amakihi_top,setup_slack_ns,0.010107
amakihi_top,synth_cells,25770
amakihi_top,timed_endpoints,25976
amakihi_top,wire_length_um,427452
mlse_chan,bench_symbols_per_cycle,26.67
mlse_chan,bench_workload_end_ns,8954.3
mlse_chan,bench_workload_start_ns,1756.3
mlse_chan,cell_area_um2,6509.97
mlse_chan,core_area_um2,14044.4
mlse_chan,die_area_um2,14616.4
mlse_chan,excepted_endpoints,0
mlse_chan,exceptions,2
mlse_chan,hold_slack_ns,0.004757
mlse_chan,period_ns,1
mlse_chan,power_mw,25.91
mlse_chan,setup_slack_ns,0.010205
mlse_chan,synth_cells,40303
mlse_chan,timed_endpoints,28698
mlse_chan,wire_length_um,244381
