name,figure,value
prase_che,bench_lanes,2
prase_che,bench_latency_cycles,7839
prase_che,bench_window_cycles,8866
prase_che,cell_area_um2,844228
prase_che,core_area_um2,3.11035e+06
prase_che,die_area_um2,3.25712e+06
prase_che,excepted_endpoints,13094
prase_che,exceptions,9
prase_che,hold_slack_ns,0.046064
prase_che,latency_ratio,0.91236
prase_che,max_delays_ns,156.666
prase_che,period_ns,8.333
prase_che,power_mw,54.494
prase_che,setup_slack_ns,0.944513
prase_che,synth_cells,43520
prase_che,throughput_ratio,0.974714
prase_che,timed_endpoints,40440
prase_che,wire_length_um,2.77767e+06
prase_che_eco,bench_lanes,2
prase_che_eco,bench_latency_cycles,7839
prase_che_eco,bench_window_cycles,8866
prase_che_eco,cell_area_um2,845986
prase_che_eco,core_area_um2,3.11035e+06
prase_che_eco,die_area_um2,3.25712e+06
prase_che_eco,eco_cells_changed,38
prase_che_eco,excepted_endpoints,13094
prase_che_eco,exceptions,9
prase_che_eco,hold_slack_ns,0.070479
prase_che_eco,latency_ratio,0.91236
prase_che_eco,max_delays_ns,156.666
prase_che_eco,period_ns,8.333
prase_che_eco,power_mw,54.4968
prase_che_eco,setup_slack_ns,1.11033
prase_che_eco,synth_cells,43520
prase_che_eco,throughput_ratio,0.974714
prase_che_eco,timed_endpoints,40440
prase_che_eco,wire_length_um,2.73008e+06
prase_che_l4,bench_lanes,4
prase_che_l4,bench_latency_cycles,4254
prase_che_l4,bench_window_cycles,4770
prase_che_l4,cell_area_um2,1.15526e+06
prase_che_l4,core_area_um2,3.61694e+06
prase_che_l4,die_area_um2,3.77507e+06
prase_che_l4,excepted_endpoints,17114
prase_che_l4,exceptions,9
prase_che_l4,hold_slack_ns,0.070495
prase_che_l4,latency_ratio,0.946174
prase_che_l4,max_delays_ns,156.666
prase_che_l4,period_ns,8.333
prase_che_l4,power_mw,77.7397
prase_che_l4,setup_slack_ns,0.74817
prase_che_l4,synth_cells,60186
prase_che_l4,throughput_ratio,0.954
prase_che_l4,timed_endpoints,52486
prase_che_l4,wire_length_um,3.71982e+06
prase_che_l4_compact,bench_lanes,4
prase_che_l4_compact,bench_latency_cycles,4254
prase_che_l4_compact,bench_window_cycles,4770
prase_che_l4_compact,cell_area_um2,1.16723e+06
prase_che_l4_compact,core_area_um2,3.13218e+06
prase_che_l4_compact,die_area_um2,3.27949e+06
prase_che_l4_compact,excepted_endpoints,17114
prase_che_l4_compact,exceptions,9
prase_che_l4_compact,hold_slack_ns,0.072852
prase_che_l4_compact,latency_ratio,0.946174
prase_che_l4_compact,max_delays_ns,156.666
prase_che_l4_compact,period_ns,8.333
prase_che_l4_compact,power_mw,80.2497
prase_che_l4_compact,setup_slack_ns,0.790092
prase_che_l4_compact,synth_cells,60214
prase_che_l4_compact,throughput_ratio,0.954
prase_che_l4_compact,timed_endpoints,52486
prase_che_l4_compact,wire_length_um,3.71127e+06
prase_che_l4_eco,bench_lanes,4
prase_che_l4_eco,bench_latency_cycles,4254
prase_che_l4_eco,bench_window_cycles,4770
prase_che_l4_eco,cell_area_um2,1.15526e+06
prase_che_l4_eco,core_area_um2,3.61694e+06
prase_che_l4_eco,die_area_um2,3.77507e+06
prase_che_l4_eco,eco_cells_changed,0
prase_che_l4_eco,excepted_endpoints,17114
prase_che_l4_eco,exceptions,9
prase_che_l4_eco,hold_slack_ns,0.070529
prase_che_l4_eco,latency_ratio,0.946174
prase_che_l4_eco,max_delays_ns,156.666
prase_che_l4_eco,period_ns,8.333
prase_che_l4_eco,power_mw,77.6397
prase_che_l4_eco,setup_slack_ns,0.748172
prase_che_l4_eco,synth_cells,60214
prase_che_l4_eco,throughput_ratio,0.954
prase_che_l4_eco,timed_endpoints,52486
prase_che_l4_eco,wire_length_um,3.72408e+06
prase_che_l6,bench_lanes,6
prase_che_l6,bench_latency_cycles,3065
prase_che_l6,bench_window_cycles,3581
prase_che_l6,cell_area_um2,1.64789e+06
prase_che_l6,core_area_um2,5.28846e+06
prase_che_l6,die_area_um2,5.47932e+06
prase_che_l6,excepted_endpoints,23578
prase_che_l6,exceptions,9
prase_che_l6,hold_slack_ns,0.108258
prase_che_l6,latency_ratio,0.979025
prase_che_l6,max_delays_ns,156.666
prase_che_l6,period_ns,8.333
prase_che_l6,power_mw,77.5417
prase_che_l6,setup_slack_ns,0.785064
prase_che_l6,synth_cells,84853
prase_che_l6,throughput_ratio,0.985235
prase_che_l6,timed_endpoints,72288
prase_che_l6,wire_length_um,5.71652e+06
