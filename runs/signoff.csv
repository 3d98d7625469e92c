name,figure,value
prase_che,bench_lanes,2
prase_che,bench_latency_cycles,7839
prase_che,bench_window_cycles,8866
prase_che,cell_area_um2,841276
prase_che,core_area_um2,3.11035e+06
prase_che,die_area_um2,3.25712e+06
prase_che,excepted_endpoints,13096
prase_che,exceptions,11
prase_che,hold_slack_ns,0.065093
prase_che,latency_ratio,0.91236
prase_che,max_delays_ns,200.416
prase_che,period_ns,8.333
prase_che,power_mw,52.006
prase_che,setup_slack_ns,1.16099
prase_che,synth_cells,43842
prase_che,throughput_ratio,0.974714
prase_che,timed_endpoints,40442
prase_che,wire_length_um,2.7254e+06
prase_che_eco,bench_lanes,2
prase_che_eco,bench_latency_cycles,7839
prase_che_eco,bench_window_cycles,8866
prase_che_eco,cell_area_um2,841689
prase_che_eco,core_area_um2,3.11035e+06
prase_che_eco,die_area_um2,3.25712e+06
prase_che_eco,eco_cells_changed,63
prase_che_eco,excepted_endpoints,13096
prase_che_eco,exceptions,11
prase_che_eco,hold_slack_ns,0.059052
prase_che_eco,latency_ratio,0.91236
prase_che_eco,max_delays_ns,200.416
prase_che_eco,period_ns,8.333
prase_che_eco,power_mw,52.0085
prase_che_eco,setup_slack_ns,1.16099
prase_che_eco,synth_cells,43842
prase_che_eco,throughput_ratio,0.974714
prase_che_eco,timed_endpoints,40442
prase_che_eco,wire_length_um,2.7258e+06
prase_che_l4,bench_lanes,4
prase_che_l4,bench_latency_cycles,4254
prase_che_l4,bench_window_cycles,4770
prase_che_l4,cell_area_um2,1.15309e+06
prase_che_l4,core_area_um2,3.61694e+06
prase_che_l4,die_area_um2,3.77507e+06
prase_che_l4,excepted_endpoints,17116
prase_che_l4,exceptions,11
prase_che_l4,hold_slack_ns,0.068835
prase_che_l4,latency_ratio,0.946174
prase_che_l4,max_delays_ns,200.416
prase_che_l4,period_ns,8.333
prase_che_l4,power_mw,77.9853
prase_che_l4,setup_slack_ns,0.850036
prase_che_l4,synth_cells,60609
prase_che_l4,throughput_ratio,0.954
prase_che_l4,timed_endpoints,52488
prase_che_l4,wire_length_um,3.68045e+06
prase_che_l4_compact,bench_lanes,4
prase_che_l4_compact,bench_latency_cycles,4254
prase_che_l4_compact,bench_window_cycles,4770
prase_che_l4_compact,cell_area_um2,1.17081e+06
prase_che_l4_compact,core_area_um2,3.13218e+06
prase_che_l4_compact,die_area_um2,3.27949e+06
prase_che_l4_compact,excepted_endpoints,17116
prase_che_l4_compact,exceptions,11
prase_che_l4_compact,hold_slack_ns,0.062665
prase_che_l4_compact,latency_ratio,0.946174
prase_che_l4_compact,max_delays_ns,200.416
prase_che_l4_compact,period_ns,8.333
prase_che_l4_compact,power_mw,82.2496
prase_che_l4_compact,setup_slack_ns,0.778225
prase_che_l4_compact,synth_cells,60544
prase_che_l4_compact,throughput_ratio,0.954
prase_che_l4_compact,timed_endpoints,52488
prase_che_l4_compact,wire_length_um,3.65296e+06
prase_che_l4_eco,bench_lanes,4
prase_che_l4_eco,bench_latency_cycles,4254
prase_che_l4_eco,bench_window_cycles,4770
prase_che_l4_eco,cell_area_um2,1.15309e+06
prase_che_l4_eco,core_area_um2,3.61694e+06
prase_che_l4_eco,die_area_um2,3.77507e+06
prase_che_l4_eco,eco_cells_changed,0
prase_che_l4_eco,excepted_endpoints,17116
prase_che_l4_eco,exceptions,11
prase_che_l4_eco,hold_slack_ns,0.068835
prase_che_l4_eco,latency_ratio,0.946174
prase_che_l4_eco,max_delays_ns,200.416
prase_che_l4_eco,period_ns,8.333
prase_che_l4_eco,power_mw,77.8788
prase_che_l4_eco,setup_slack_ns,0.850036
prase_che_l4_eco,synth_cells,60544
prase_che_l4_eco,throughput_ratio,0.954
prase_che_l4_eco,timed_endpoints,52488
prase_che_l4_eco,wire_length_um,3.68437e+06
prase_che_l6,bench_lanes,6
prase_che_l6,bench_latency_cycles,3065
prase_che_l6,bench_window_cycles,3581
prase_che_l6,cell_area_um2,1.65396e+06
prase_che_l6,core_area_um2,5.28846e+06
prase_che_l6,die_area_um2,5.47932e+06
prase_che_l6,excepted_endpoints,23580
prase_che_l6,exceptions,11
prase_che_l6,hold_slack_ns,0.078234
prase_che_l6,latency_ratio,0.979025
prase_che_l6,max_delays_ns,200.416
prase_che_l6,period_ns,8.333
prase_che_l6,power_mw,76.1182
prase_che_l6,setup_slack_ns,0.712905
prase_che_l6,synth_cells,84939
prase_che_l6,throughput_ratio,0.985235
prase_che_l6,timed_endpoints,72290
prase_che_l6,wire_length_um,5.67051e+06
