// Chip around the corridor abstract, with two inputs and one output on its west edge.
module xbr_chip (
  input  clk, link0_rx_valid, link1_rx_valid,
  output link0_tx_valid, link0_ready
);

  xbr_top u_core (.clk(clk), .link0_rx_valid(link0_rx_valid), .link1_rx_valid(link1_rx_valid),
                  .link0_tx_valid(link0_tx_valid), .link0_ready(link0_ready));
endmodule
