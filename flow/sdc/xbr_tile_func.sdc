# CLOCK
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The flow sets TEST_PINS_FREE so that scan shift paths also get hold repair there. Sign-off and
# flat timing hold both controls at their functional value.
if {![info exists ::env(TEST_PINS_FREE)]} {
  # functional mode, reset bypass off
  set_case_analysis 0 [get_ports test_mode]
  # functional mode, scan muxes select D
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LINK PORTS
# The top adds its port buffer and strip wire (0.5 ns) to the 3.0 ns budget at the die edge.
set link_inputs [get_ports {link*_rx_valid link*_rx_data[*] link*_tx_credit link*_tx_credit_chan[*]}]
set link_outputs [get_ports {link*_rx_credit link*_ready link*_tx_valid link*_tx_data[*]}]
set_input_delay {*}$outside -max 3.5 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 3.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs
# The link blocks' tree may land up to half of the slow insertion late at the fast corner, so the
# flow asks the link outputs for extra hold and repair puts the delay inside the tile, where the top
# would have needed about twice its hold buffers (12% of its cells) for it. Flat timing judges it.
if {[info exists ::env(TEST_PINS_FREE)] && [info exists ::env(LINK_OUTPUT_HOLD_NS)]} {
  set_output_delay {*}$outside -min [expr {-$::env(LINK_OUTPUT_HOLD_NS)}] $link_outputs
}

# SPINE PORTS
# Tile logic gets 2.5 ns of the cycle on a boundary path, so the spine side gets 8.51 - 0.25 - 2.5.
set spine_inputs [get_ports {core_rst_n book* go* eg_valid* eg_last* eg_data*[*] ing_threshold[*] eg_threshold[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set spine_outputs [get_ports {xb_valid* xb_last* xb_dest*[*] xb_data*[*] req*[*] end_valid* end_left*[*] eg_stop* ing_stop* voq_busy*[*] eg_above* cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 5.76 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max 5.76 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# TEST PORTS
# The chain ends carry no function in this mode. They get the spine budget, since the top wires
# them through the spine.
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5.76 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.76 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
