// ============================================================================
// nsanje_bie.v    Netlist of three ports for the views check
// ============================================================================

module nsanje_bie (clk, a, y);
  input clk;
  input [1:0] a;
  output y;

  DFFHQNx1_ASAP7_75t_L u_q (.CLK(clk), .D(a[0]), .QN(y));
endmodule
