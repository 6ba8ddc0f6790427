Own checks on the signed-off levels
===================================

``make own-checks`` ran on the netlists, SPEF and reports of the whole
sign-off runs of commit 9fcad93 (``build/signoff/xbr_tile`` and
``build/signoff/xbr_top``, ``signoff.rst``), in 9 minutes 21 seconds. Every
target passed. The flat sessions load both levels, 107,587 instances, with the
link blocks' clock at 5.100 ns at slow and 2.166 ns at fast (our mean
insertion scaled by the fast corner's). The verdict lines, as printed::

   PASS setup func slow: worst slack 0.027 ns
   PASS hold func slow: worst slack 0.156 ns
   PASS register_hold func slow: worst slack 0.156 ns
   PASS link_output_hold func slow: worst slack 0.376 ns
   PASS link_input_hold func slow: worst slack 0.654 ns
   PASS port_hold func slow: worst slack 0.192 ns
   PASS setup func fast: worst slack 3.751 ns
   PASS hold func fast: worst slack 0.042 ns
   PASS register_hold func fast: worst slack 0.042 ns
   PASS link_output_hold func fast: worst slack 0.121 ns
   PASS link_input_hold func fast: worst slack 0.218 ns
   PASS port_hold func fast: worst slack 0.064 ns
   PASS setup shift slow: worst slack 4.199 ns
   PASS hold shift slow: worst slack 0.192 ns
   PASS register_hold shift slow: worst slack 0.290 ns
   PASS port_hold shift slow: worst slack 0.192 ns
   PASS setup shift fast: worst slack 6.897 ns
   PASS hold shift fast: worst slack 0.064 ns
   PASS register_hold shift fast: worst slack 0.083 ns
   PASS port_hold shift fast: worst slack 0.064 ns
   PASS insertion max slow: 5.039 ns at u_matcher.out_next[5]$_DFF_PN0_/CLK, limit 5.1
   PASS insertion min slow: 4.650 ns at u_crossbar.out_data[9]$_DFF_P_/CLK, limit 4.6
   PASS skew slow: 0.555 ns (late 5.291, early 4.417), limit 0.8
   PASS insertion max fast: 2.137 ns at u_tile1/u_table.g_entry[11].stored[6]$_DFF_PN0_/CLK, limit 5.1
   PASS skew fast: 0.264 ns (late 2.244, early 1.844), limit 0.8
   PASS tap spread slow: 2.5 ps over 4 tiles, 2 loads each, limit 60 ps
   PASS tap spread fast: 1.7 ps over 4 tiles, 2 loads each, limit 60 ps
   PASS hold buffers xbr_tile: 545 cells, 8900 of 443701 um2, 2.01%, limit under 10% (10 delay cells in the clock tree left out)
   PASS hold buffers xbr_top: 728 cells, 11888 of 205276 um2, 5.79%, limit under 10% (6 delay cells in the clock tree left out)
   PASS hold buffers flat: 2908 cells, 47486 of 1980078 um2, 2.40%, limit under 10% (46 delay cells in the clock tree left out)
   PASS top floorplan targets
   PASS ir drop tile and top: 0.12%, limit 3.0%
   PASS four-state: 317 samples after reset, no control output at x or z
   PASS scan shift: 11 chains of xbr_top shift 0011 through 17986 flops

Worst flat paths at slow in mode ``func``::

   worst paths          slack  startpoint -> endpoint
   setup                0.027  u_tile1/u_ingress1.end_valid$_DFF_PN0_/Q (clk) -> u_matcher.book[2]$_DFF_PN0_/D (clk)
   setup                0.166  u_tile3/u_ingress1.u_buffer.u_low.u_macro/B_DOUT[7] (clk) -> u_tile3/u_ingress1.dout_data[7]$_DFF_P_/D (clk)
   setup                0.181  u_tile1/u_ingress0.end_valid$_DFF_PN0_/Q (clk) -> u_matcher.book_voq[10]$_DFF_PN0_/D (clk)
   hold                 0.156  u_tile0/u_ingress1.dec_data[22]$_DFF_P_/Q (clk) -> u_tile0/u_ingress1.u_buffer.u_low.u_macro/A_DIN[22] (clk)
   hold                 0.167  u_tile0/u_ingress1.dec_data[42]$_DFF_P_/Q (clk) -> u_tile0/u_ingress1.u_buffer.u_high.u_macro/A_DIN[10] (clk)
   hold                 0.169  u_tile0/u_ingress0.dec_data[54]$_DFF_P_/Q (clk) -> u_tile0/u_ingress0.u_buffer.u_high.u_macro/A_DIN[22] (clk)
   register_hold        0.156  u_tile0/u_ingress1.dec_data[22]$_DFF_P_/Q (clk) -> u_tile0/u_ingress1.u_buffer.u_low.u_macro/A_DIN[22] (clk)
   register_hold        0.167  u_tile0/u_ingress1.dec_data[42]$_DFF_P_/Q (clk) -> u_tile0/u_ingress1.u_buffer.u_high.u_macro/A_DIN[10] (clk)
   register_hold        0.169  u_tile0/u_ingress0.dec_data[54]$_DFF_P_/Q (clk) -> u_tile0/u_ingress0.u_buffer.u_high.u_macro/A_DIN[22] (clk)
   link_output_hold     0.376  u_tile3/u_egress1.tx_data[56]$_DFFE_PP_/Q (clk) -> link7_tx_data[56] (link_clk)

Slew, capacitance and pulse width are not judged in the flat design, since
each level's sign-off judges them. The scan simulation only shifts 0011
through every chain, so capture and the timing of the shift path are not
covered by it.
