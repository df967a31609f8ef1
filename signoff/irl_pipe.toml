include = "signoff/irl_pipe.limits.toml"
design = "designs/irl_pipe.json"

# A mutant's equivalence proof that runs out of time counts as a survivor, and no replacement is
# drawn. On a loaded machine the proof of a collar's lost reset (control mutant 106) took over the
# minute and the control draw lost a caught replacement, so the time-outs are doubled.
patience = 2

# The build folder can be moved with -D build=FOLDER, for a layout built beside the main one.
[vars]
build = "build"

[files]
synth = "$build/irl_pipe/synth/irl_pipe.v"
def = "$build/irl_pipe/final/irl_pipe.def"
gds = "$build/irl_pipe/final/irl_pipe.gds"

# The drop keeps a margin of 10% on the partition's 0.4% share of the chip's budget. The limits table
# can't carry the tighter bar (sign-off refuses a second value of a locked limit), so a goal on the
# run's own figure holds it.
[[goal]]
figure = "ir_drop_pct"
max = 0.36

# Power at the flood. Release 2.0 drew 83.49 mW over the window, 17.20 mW of it in standard cells and
# 66.29 mW in the SRAMs. The cells must come at least 12% lower, to 15.13 mW.
[[goal]]
figure = "power_mw"
max = 81.42

# The chip's floorplan rests on release 1.1's partition: its outline and every pin stay as they were.
# The SRAM places are compared by make floorplan-check, since no item here judges a macro's place
# without every other cell's.
[frozen]
start = "$build/release_1.1/src/build/irl_pipe/final/irl_pipe.def"
keep = ["pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["sdc/irl_pipe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/irl_pipe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/irl_pipe/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/irl_pipe/mbist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# PORT BUDGETS
# The top's descriptor and verdict budgets plus 60 ps for its port buffer and edge strip.
[[timing.port]]
name = ["desc_*"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = ["verdict_*"]
output_ns = [0.0, 0.390]

# The wire to and from the aggregate in the centre channel, the per-class count and its setup take 500 ps.
[[timing.port]]
name = ["agg_req_*"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["agg_grant"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["cfg_*", "mbist_*", "rst_n"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The top gives the scan ports 20% of the clock period at the die edge, the partition 30%.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# POWER
[power]
mode = "func"
workload = "test=workload"
# The flood's window: every pipe's descriptor valid is high from 7,244.7 to 10,575.9 ns of test=workload
# (4,000 edges), and every verdict valid from 7,256.4 ns, once the pipeline has filled. The window starts
# after that and ends before the last sending edge; make flood-window proves it from the workload's
# simulation. Power and drop over the whole run, four fifths of it without traffic, are the power at rest.
from_ns = 7260.0
to_ns = 10570.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "every partition chain ends on a lockup latch, open while the clock is low, so that the next chain segment at the top takes its data on a later edge"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no asynchronous reset or clock mux for test mode to bypass; the port stands so that the partition's and the top's test ports agree"
