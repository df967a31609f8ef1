# CLOCKS
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
# The flow's hold repair sets hold_repair_margin and reads these constraints again, so that the
# repair aims that far past the uncertainty with a margin of its own below zero.
set hold_uncertainty 8
if {[info exists ::hold_repair_margin]} {
  set hold_uncertainty [expr {$hold_uncertainty + $::hold_repair_margin}]
}
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The flow sets clock_tree_built once the tree exists and then reads this file again, so that
# the port budgets below pick up a reference register on the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan enable and test mode are held by the tester for the whole mode, so they are constants here.
set_case_analysis $scan_enable [get_ports scan_en]
set_case_analysis $test_enable [get_ports test_mode]

# DRIVERS AND LOADS
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_* tdo tdo_en}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tck]

# Descriptor and verdict
set_input_delay {*}$core -max 375 [get_ports desc_*]
set_input_delay {*}$core -min 0 [get_ports desc_*]
set_output_delay {*}$core -max 330 [get_ports verdict_*]
set_output_delay {*}$core -min 0 [get_ports verdict_*]

# Register ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_node_id*}]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# TAP
set_input_delay {*}$tap -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
# TDO and its enable change on the falling edge of tck, so their budget counts from that edge.
set_output_delay {*}$tap -clock_fall -max 20000 [get_ports {tdo tdo_en}]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports {tdo tdo_en}]

# Scan
# Scan ports are timed in every mode, so the tester's budget is a share of the period.
set scan_budget [expr {0.2 * $clock_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Each partition gates its chain ends with scan_en, which its timing view cannot show, so with
# scan_en low no data leaves it on scan_out. The four-state reset check asserts that on both
# netlists. Hold stays checked.
if {!$scan_enable} {
  set_false_path -setup -through [get_pins u_pipe*/scan_out*]
}

# With scan_en low every scan input reaches only scan inputs of scan flops, directly or through a
# lockup latch, and each of those flops selects its D pin, so no data from scan_in is captured in
# this mode. make scan-input-cone proves that on the flat netlist. Hold stays checked.
if {!$scan_enable} {
  set_false_path -setup -from [get_ports scan_in*]
}

# RESETS
# The core and ring resets are released through their own synchronisers, and trst_n clears the TAP
# directly while TMS is held high. Only the wire needs a bound, and hold against an unclocked pin means nothing.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# CROSSINGS
# Every crossing between clk, ring_clk and tck is a two-flop synchroniser or a word held stable
# under a synchronised handshake. The bound keeps each bit within one core cycle of the others,
# and a hold check between unrelated clocks means nothing.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
