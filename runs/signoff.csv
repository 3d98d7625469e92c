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
prase_che,power_mw,50.595
prase_che,setup_slack_ns,0.944513
prase_che,synth_cells,43520
prase_che,throughput_ratio,0.974714
prase_che,timed_endpoints,40440
prase_che,wire_length_um,2.77767e+06
