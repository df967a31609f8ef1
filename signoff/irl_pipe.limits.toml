kind = "block"
kit = "asap7"
cells = 52000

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

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_64x28 = 1.0

[[goal]]
figure = "bench_pipe_throughput"
min = 1.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 17

[[goal]]
figure = "die_area_um2"
min = 11425
max = 11436
