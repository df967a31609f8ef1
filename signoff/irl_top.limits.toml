kind = "block"
kit = "asap7"
cells = 24000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["desc_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["verdict_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ring_in_*", "ring_node_id*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift", "capture", "mbist"]
output_pct = [0.0, 50.0]
load_ff = 10.0

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tdo", "tdo_en"]
modes = ["func", "shift", "capture", "mbist"]
output_pct = [0.0, 50.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_pipe_throughput"
min = 1.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 17

[[goal]]
figure = "die_area_um2"
min = 111250
max = 111380
