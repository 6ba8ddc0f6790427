module xbr_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  sg13g2_dfrbpq_1 first (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(n1));
  sg13g2_antennanp diode (.A(n1));
  sg13g2_inv_1 invert (.A(n1), .Y(n2));
  sg13g2_dfrbpq_1 second (.CLK(clk), .D(n2), .RESET_B(1'b1), .Q(q));
endmodule
