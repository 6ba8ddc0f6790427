create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.5 [get_ports d]
set_input_delay {*}$outside -min 0.0 [get_ports d]
set_output_delay {*}$outside -max 3.5 [get_ports q]
set_output_delay {*}$outside -min 0.0 [get_ports q]
set_max_fanout 8 [current_design]
