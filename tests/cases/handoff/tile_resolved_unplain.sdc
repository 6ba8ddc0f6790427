create_clock -name clk -period 8.5100 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {d}]
set_input_delay [expr {3.0 + 0.5}] -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {d}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {q}]
set_output_delay 3.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {first/CLK}] [get_ports {q}]
set_load -pin_load 0.0100 [get_ports {q}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {d}]
