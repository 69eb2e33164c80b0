// ============================================================================
// own_xprop_bad.v    Netlist whose vic_ready flop loads a data field
// ============================================================================

module nsanje_bie (clk, rst_n, reg_clk, reg_rst_n,
  vic_valid, vic_ready, vic_addr, vic_cv, vic_line,
  lkp_valid, lkp_addr, lkp_core, lkp_ready, lkp_ans_valid, lkp_ans,
  hit_valid, hit_data,
  snp0_valid, snp0_addr, snp0_core, snp0_entry, snp0_credit,
  snp1_valid, snp1_addr, snp1_core, snp1_entry, snp1_credit,
  rsp0_valid, rsp0_entry, rsp0_core, rsp0_kind, rsp0_data, rsp0_credit,
  rsp1_valid, rsp1_entry, rsp1_core, rsp1_kind, rsp1_data, rsp1_credit,
  mw_valid, mw_ready, mw_addr, mw_data,
  reg_req, reg_ack, reg_wr, reg_addr, reg_wdata, reg_rdata,
  scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input vic_valid;
  output vic_ready;
  input [39:0] vic_addr;
  input [63:0] vic_cv;
  input [575:0] vic_line;
  input lkp_valid;
  input [39:0] lkp_addr;
  input [5:0] lkp_core;
  output lkp_ready;
  output lkp_ans_valid;
  output [1:0] lkp_ans;
  output hit_valid;
  output [511:0] hit_data;
  output snp0_valid;
  output [39:0] snp0_addr;
  output [5:0] snp0_core;
  output [5:0] snp0_entry;
  input snp0_credit;
  output snp1_valid;
  output [39:0] snp1_addr;
  output [5:0] snp1_core;
  output [5:0] snp1_entry;
  input snp1_credit;
  input rsp0_valid;
  input [5:0] rsp0_entry;
  input [5:0] rsp0_core;
  input [1:0] rsp0_kind;
  input [575:0] rsp0_data;
  output rsp0_credit;
  input rsp1_valid;
  input [5:0] rsp1_entry;
  input [5:0] rsp1_core;
  input [1:0] rsp1_kind;
  input [575:0] rsp1_data;
  output rsp1_credit;
  output mw_valid;
  input mw_ready;
  output [39:0] mw_addr;
  output [511:0] mw_data;
  input reg_req;
  output reg_ack;
  input reg_wr;
  input [7:0] reg_addr;
  input [31:0] reg_wdata;
  output [31:0] reg_rdata;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire ready_next;
  wire zero;

  // Fault: the ready flop takes the first address bit, which is unknown while vic_valid is low
  INVx1_ASAP7_75t_R ready_invert (.A(vic_addr[0]), .Y(ready_next));
  DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(clk), .D(ready_next), .QN(vic_ready));

  TIEHIx1_ASAP7_75t_L lookup_ready_tie (.H(lkp_ready));
  TIELOx1_ASAP7_75t_L zero_tie (.L(zero));
  assign lkp_ans_valid = zero;
  assign lkp_ans = {zero, zero};
  assign hit_valid = zero;
  assign snp0_valid = zero;
  assign snp1_valid = zero;
  assign rsp0_credit = zero;
  assign rsp1_credit = zero;
  assign mw_valid = zero;
  assign reg_ack = zero;
endmodule
