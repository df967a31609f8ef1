name,figure,value
irl_pipe,bench_cycles,18580
irl_pipe,bench_pipe_throughput,1
irl_pipe,bench_verdict_latency_cycles,13
irl_pipe,cell_area_um2,4670.59
irl_pipe,core_area_um2,11430.7
irl_pipe,die_area_um2,11430.7
irl_pipe,excepted_endpoints,0
irl_pipe,exceptions,2
irl_pipe,hold_slack_ns,0.014175
irl_pipe,period_ns,0.833
irl_pipe,power_mw,83.5011
irl_pipe,setup_slack_ns,0.023026
irl_pipe,synth_cells,26557
irl_pipe,timed_endpoints,53588
irl_pipe,wire_length_um,160988
irl_top,bench_cycles,18580
irl_top,bench_pipe_throughput,1
irl_top,bench_verdict_latency_cycles,13
irl_top,cell_area_um2,2193.9
irl_top,core_area_um2,109800
irl_top,die_area_um2,111315
irl_top,excepted_endpoints,2208
irl_top,exceptions,13
irl_top,hold_slack_ns,0.009657
irl_top,max_delays_ns,0.833
irl_top,period_ns,0.833
irl_top,power_mw,674.371
irl_top,setup_slack_ns,0
irl_top,synth_cells,8892
irl_top,timed_endpoints,25308
irl_top,wire_length_um,199312
