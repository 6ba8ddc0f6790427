# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
set_propagated_clock [get_clocks {clk pclk}]
# link_clk, the link blocks' clock, is read ahead of this file from the hand-off SDC of the corner.

# TEST CONTROLS
# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# RESETS
# Asserted asynchronously and released through the core's own synchronizers, so one cycle of
# their own clock bounds the wire and there is no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# LINK PORTS
set link_inputs [get_ports {link*_rx_valid link*_rx_data[*] link*_tx_credit link*_tx_credit_chan[*]}]
set link_outputs [get_ports {link*_rx_credit link*_ready link*_tx_valid link*_tx_data[*]}]
set_input_delay -clock link_clk -max 3.0 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs
set_output_delay -clock link_clk -max 3.0 $link_outputs
set_output_delay -clock link_clk -min 0.0 $link_outputs

# CLOCK STOP
# Taken by chip logic on the link blocks' clock
set_output_delay -clock link_clk -max 3.8 [get_ports {clkstop[*]}]
set_output_delay -clock link_clk -min 0.0 [get_ports {clkstop[*]}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay -clock pclk -max 11.0 $apb_inputs
set_input_delay -clock pclk -min 0.0 $apb_inputs
set_output_delay -clock pclk -max 11.0 $apb_outputs
set_output_delay -clock pclk -min 0.0 $apb_outputs

# SCAN CHAIN ENDS
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay -clock link_clk -max 3.0 $core_scan_inputs
set_input_delay -clock link_clk -min 0.0 $core_scan_inputs
set_output_delay -clock link_clk -max 3.0 $core_scan_outputs
set_output_delay -clock link_clk -min 0.0 $core_scan_outputs
set_input_delay -clock pclk -max 3.0 [get_ports {scan_in[10]}]
set_input_delay -clock pclk -min 0.0 [get_ports {scan_in[10]}]
set_output_delay -clock pclk -max 3.0 [get_ports {scan_out[10]}]
set_output_delay -clock pclk -min 0.0 [get_ports {scan_out[10]}]
