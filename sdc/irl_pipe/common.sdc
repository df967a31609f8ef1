# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow sets clock_tree_built once the tree exists and then reads this file again, so that
# the port budgets below pick up a reference register on the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so their own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x28]

# MODE
# Scan enable and test mode are held by the tester for the whole mode, so they are constants here.
# Timing views for the top leave them free: held, they would make the gated scan outputs constant
# and the view would carry no arc to scan_out; the top sets the mode at its own ports.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_case_analysis $scan_enable [get_ports scan_en]
  set_case_analysis $test_enable [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views for the top are written with timing_views set, because a driving cell on the
# clock port would be counted into every arc of the view.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Descriptor and verdict
set_input_delay {*}$core -max 435 [get_ports desc_*]
set_input_delay {*}$core -min 0 [get_ports desc_*]
set_output_delay {*}$core -max 390 [get_ports verdict_*]
set_output_delay {*}$core -min 0 [get_ports verdict_*]

# Aggregate request and grant
set_output_delay {*}$core -max 500 [get_ports agg_req_*]
set_output_delay {*}$core -min 0 [get_ports agg_req_*]
set_input_delay {*}$core -max 500 [get_ports agg_grant]
set_input_delay {*}$core -min 0 [get_ports agg_grant]

# Configuration, MBIST and reset
set control_inputs [get_ports {cfg_req_* mbist_active mbist_clear mbist_op_* mbist_addr* mbist_data rst_n}]
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 500 [get_ports {cfg_rsp_* mbist_fail*}]
set_output_delay {*}$core -min 0 [get_ports {cfg_rsp_* mbist_fail*}]

# Scan
# The top gives its scan ports 20% of the period at the die edge, and the wire to the partition 10% more.
set scan_budget [expr {0.3 * $clock_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
