current_design irl_pipe
create_clock -name clk -period 833.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
source /opt/signoff/sdc.tcl
set_input_delay 435.0000 {*}$core -max -add_delay [get_ports {desc_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {desc_valid}]
set_driving_cell -library /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -lib_cell BUFx4_ASAP7_75t_R -pin {Y} [get_ports {desc_valid}]
set_load -pin_load 5.0000 [get_ports {verdict_valid}]
