name,figure,value
irl_pipe,bench_cycles,18580
irl_pipe,bench_pipe_throughput,1
irl_pipe,bench_verdict_latency_cycles,13
irl_pipe,cell_area_um2,4738.59
irl_pipe,core_area_um2,11430.7
irl_pipe,die_area_um2,11430.7
irl_pipe,excepted_endpoints,0
irl_pipe,exceptions,2
irl_pipe,hold_slack_ns,0.016254
irl_pipe,period_ns,0.833
irl_pipe,power_mw,79.1994
irl_pipe,setup_slack_ns,0.033651
irl_pipe,synth_cells,26340
irl_pipe,timed_endpoints,53960
irl_pipe,wire_length_um,162661
irl_top,bench_cycles,18580
irl_top,bench_pipe_throughput,1
irl_top,bench_verdict_latency_cycles,13
irl_top,cell_area_um2,2081.27
irl_top,core_area_um2,109800
irl_top,die_area_um2,111315
irl_top,excepted_endpoints,2412
irl_top,exceptions,14
irl_top,hold_slack_ns,0.013017
irl_top,max_delays_ns,0.833
irl_top,period_ns,0.833
irl_top,power_mw,639.574
irl_top,setup_slack_ns,0.080793
irl_top,synth_cells,8379
irl_top,timed_endpoints,25104
irl_top,wire_length_um,206273
