# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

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
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. No clock group is declared because it would also remove the
# bound below. Every crossing is a two-flop synchronizer or a register held while its request
# is open, and one core cycle keeps the held data ahead of the synchronized request.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, since the edges take every phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets are asserted asynchronously and reach only their synchronizers, so they are bounded
# to one cycle of their own clock and have no hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# LINK PORTS
# Budgets counted from our own mean arrival cannot show a hold miss against the link blocks' clock.
# Flat timing therefore sets LINK_LATENCY_NS, their insertion at its corner, and times the link ports
# against that clock with 5% on either side.
if {[info exists ::env(LINK_LATENCY_NS)]} {
  # the link blocks' clock, from our root pin
  create_clock -name link_clk -period 8.51
  set_clock_latency -source -early [expr {0.95 * $::env(LINK_LATENCY_NS)}] [get_clocks link_clk]
  set_clock_latency -source -late [expr {1.05 * $::env(LINK_LATENCY_NS)}] [get_clocks link_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks link_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks link_clk]
  set link_outside [list -clock link_clk]
} else {
  set link_outside $core_outside
}
set link_inputs [get_ports {link*_rx_valid link*_rx_data[*] link*_tx_credit link*_tx_credit_chan[*]}]
set link_outputs [get_ports {link*_rx_credit link*_ready link*_tx_valid link*_tx_data[*]}]
set_input_delay {*}$link_outside -max 3.0 $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max 3.0 $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# The link blocks' tree may land later than ours, up to half of the slow insertion at the fast
# corner (2.55 ns), against the 2.17 ns that our own tree scales to. A budget from our own mean
# arrival shows none of that, so the flow alone asks for more hold at the link outputs, and its
# repair puts the delay between the tile pins and the ports. Flat timing judges the result against
# the link clock and gives the range of link insertion over which every link port passes.
if {[info exists ::env(TEST_PINS_FREE)] && [info exists ::env(LINK_OUTPUT_HOLD_NS)]} {
  set_output_delay {*}$link_outside -min [expr {-$::env(LINK_OUTPUT_HOLD_NS)}] $link_outputs
}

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

# TEST PORTS
# Chains 0 to 9 shift on clk and chain 10 on pclk. In this mode the chain ends carry no function
# and get the link budget.
set core_scan_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 3.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
# The chip may take the chain ends on the link blocks' clock, as the integration notes' chip
# constraints do, where they missed hold by 0.071 ns at fast in release 1.0. The flow asks them the
# same extra hold as the link outputs.
if {[info exists ::env(TEST_PINS_FREE)] && [info exists ::env(LINK_OUTPUT_HOLD_NS)]} {
  set_output_delay {*}$core_outside -min [expr {-$::env(LINK_OUTPUT_HOLD_NS)}] $core_scan_outputs
}
set_input_delay {*}$apb_outside -max 3.0 [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[10]}]
# The scan inputs and the APB inputs reach registers through long port nets, whose hold the flow
# repairs at global route. In the release 1.1 layout scan_in[8] passed that repair and its 0.1 ns
# margin, then missed hold at the fast corner by 0.010 ns in the flow's final report and 0.020 ns at
# sign-off; the chip's constraints read apb_addr[4] at -0.001 ns. The flow alone asks these inputs
# for PORT_INPUT_HOLD_NS more, which their setup slack (3.9 ns and more at slow) pays for. The scan
# enable and test mode are left out, since they reach every register.
if {[info exists ::env(TEST_PINS_FREE)] && [info exists ::env(PORT_INPUT_HOLD_NS)]} {
  set port_input_hold [expr {-$::env(PORT_INPUT_HOLD_NS)}]
  set_input_delay {*}$core_outside -min $port_input_hold [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
  set_input_delay {*}$apb_outside -min $port_input_hold [get_ports {scan_in[10]}]
  set_input_delay {*}$apb_outside -min $port_input_hold $apb_inputs
}
set_output_delay {*}$apb_outside -max 3.0 [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[10]}]

# ELECTRICAL
# The tiles' timing models carry no fanout limit, so a tile output could drive any number of spine
# gates unrepaired (a buf_1 on cfg_ack drove 17 in flat timing of release 1.0). The cells' own
# limit of 8 is set on the design, so that repair and sign-off hold those nets to it too.
set_max_fanout 8 [current_design]
