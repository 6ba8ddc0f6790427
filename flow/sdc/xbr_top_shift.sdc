# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# scan shift, reset stages bypassed
set_case_analysis 1 [get_ports test_mode]
# scan shift, every register on its chain
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# CLOCK CROSSINGS
# The tester may drive clk and pclk from separate sources, so they stay asynchronous in shift.
# Every chain runs on one clock, and the functional crossings keep their bound.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, since the edges take every phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# With the synchronizers bypassed each reset reaches every register of its domain directly. The
# tester holds it steady while shifting, so half a shift cycle bounds it and there is no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# TEST PORTS
# The tester gets 10 ns at the die edge on both sides. Chains 0 to 9 shift on clk and chain 10 on pclk.
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[10]}]

# LINK PORTS
# Functional budgets are kept, since they lie far inside the shift period.
set link_inputs [get_ports {link*_rx_valid link*_rx_data[*] link*_tx_credit link*_tx_credit_chan[*]}]
set link_outputs [get_ports {link*_rx_credit link*_ready link*_tx_valid link*_tx_data[*]}]
set_input_delay {*}$core_outside -max 3.0 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 3.0 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# CLOCK STOP
set_output_delay {*}$core_outside -max 3.8 [get_ports {clkstop[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {clkstop[*]}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ELECTRICAL
# The tiles' timing models carry no fanout limit, so a tile output could drive any number of spine
# gates unrepaired (a buf_1 on cfg_ack drove 17 in flat timing of release 1.0). The cells' own
# limit of 8 is set on the design, so that repair and sign-off hold those nets to it too.
set_max_fanout 8 [current_design]
