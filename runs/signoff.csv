name,figure,value
irl_pipe,bench_cycles,18580
irl_pipe,bench_pipe_throughput,1
irl_pipe,bench_verdict_latency_cycles,13
irl_pipe,cell_area_um2,4631.99
irl_pipe,core_area_um2,11430.7
irl_pipe,die_area_um2,11430.7
irl_pipe,excepted_endpoints,0
irl_pipe,exceptions,2
irl_pipe,hold_slack_ns,0.013409
irl_pipe,period_ns,0.833
irl_pipe,power_mw,83.002
irl_pipe,setup_slack_ns,0.01732
irl_pipe,synth_cells,26770
irl_pipe,timed_endpoints,53580
irl_pipe,wire_length_um,160006
irl_pipe-eco,bench_cycles,18580
irl_pipe-eco,bench_pipe_throughput,1
irl_pipe-eco,bench_verdict_latency_cycles,13
irl_pipe-eco,cell_area_um2,4631.99
irl_pipe-eco,core_area_um2,11430.7
irl_pipe-eco,die_area_um2,11430.7
irl_pipe-eco,excepted_endpoints,0
irl_pipe-eco,exceptions,2
irl_pipe-eco,hold_slack_ns,0.013409
irl_pipe-eco,period_ns,0.833
irl_pipe-eco,power_mw,83.0032
irl_pipe-eco,setup_slack_ns,0.017318
irl_pipe-eco,synth_cells,26557
irl_pipe-eco,timed_endpoints,53588
irl_pipe-eco,wire_length_um,160548
irl_top,bench_cycles,18580
irl_top,bench_pipe_throughput,1
irl_top,bench_verdict_latency_cycles,13
irl_top,cell_area_um2,2162.75
irl_top,core_area_um2,109800
irl_top,die_area_um2,111315
irl_top,excepted_endpoints,2208
irl_top,exceptions,13
irl_top,hold_slack_ns,0.010175
irl_top,max_delays_ns,0.833
irl_top,period_ns,0.833
irl_top,power_mw,671.954
irl_top,setup_slack_ns,0
irl_top,synth_cells,8314
irl_top,timed_endpoints,25308
irl_top,wire_length_um,203678
irl_top-eco,bench_cycles,18580
irl_top-eco,bench_pipe_throughput,1
irl_top-eco,bench_verdict_latency_cycles,13
irl_top-eco,cell_area_um2,2162.75
irl_top-eco,core_area_um2,109800
irl_top-eco,die_area_um2,111315
irl_top-eco,excepted_endpoints,2208
irl_top-eco,exceptions,13
irl_top-eco,hold_slack_ns,0.010175
irl_top-eco,max_delays_ns,0.833
irl_top-eco,period_ns,0.833
irl_top-eco,power_mw,671.954
irl_top-eco,setup_slack_ns,0
irl_top-eco,synth_cells,8314
irl_top-eco,timed_endpoints,25308
irl_top-eco,wire_length_um,203679
