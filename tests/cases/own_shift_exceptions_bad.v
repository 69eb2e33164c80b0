// ============================================================================
// own_shift_exceptions_bad.v    Scan flops with SE off the scan_en tree
// ============================================================================

module nsanje_bie (clk, rst_n, reg_rst_n, scan_en, d, si, q);
  input clk;
  input rst_n;
  input reg_rst_n;
  input scan_en;
  input [4:0] d;
  input si;
  output [4:0] q;

  wire enable_buffered;
  wire enable_low;
  wire enable_high;
  wire enable_gated;

  // Scan enable tree
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable_buffered));
  INVx1_ASAP7_75t_L enable_invert (.A(enable_buffered), .Y(enable_low));
  INVx1_ASAP7_75t_L enable_restore (.A(enable_low), .Y(enable_high));
  AND2x2_ASAP7_75t_L enable_gate (.A(scan_en), .B(rst_n), .Y(enable_gated));

  // Buffered and twice inverted, as the exception needs
  SDFHx1_ASAP7_75t_L buffered_flop (.CLK(clk), .D(d[0]), .SE(enable_buffered), .SI(si), .QN(q[0]));
  SDFHx1_ASAP7_75t_L restored_flop (.CLK(clk), .D(d[1]), .SE(enable_high), .SI(si), .QN(q[1]));

  // Inverted once, so the flop takes D in shift
  SDFHx1_ASAP7_75t_L inverted_flop (.CLK(clk), .D(d[2]), .SE(enable_low), .SI(si), .QN(q[2]));

  // Through a gate, and from another port
  SDFHx1_ASAP7_75t_L gated_flop (.CLK(clk), .D(d[3]), .SE(enable_gated), .SI(si), .QN(q[3]));
  SDFHx1_ASAP7_75t_L reset_flop (.CLK(clk), .D(d[4]), .SE(reg_rst_n), .SI(si), .QN(q[4]));
endmodule
