# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REQUESTS FROM THE PARTITIONS
# A partition's request register and about 100 ps of repeated wire to the centre of the die.
set_input_delay -clock clk 210 [get_ports {req_valid* req_class*}]

# CONFIGURATION AND RESET
set_input_delay -clock clk 150 [get_ports {bucket* refill_shift* rst_n}]

# GRANTS AND LEVELS
set_output_delay -clock clk 150 [get_ports grant*]
set_output_delay -clock clk 100 [get_ports level*]
set_load 2 [all_outputs]
