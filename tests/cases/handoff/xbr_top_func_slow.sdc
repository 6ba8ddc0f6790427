create_clock -name link_clk -period 8.5100 
set_clock_uncertainty -setup 0.2500 link_clk
set_clock_uncertainty -hold 0.0500 link_clk
set_clock_latency -source -early 4.8450 [get_clocks {link_clk}]
set_clock_latency -source -late 5.3550 [get_clocks {link_clk}]
