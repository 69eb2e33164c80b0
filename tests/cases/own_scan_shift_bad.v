// ============================================================================
// own_scan_shift_bad.v    Two flops a chain, one with SE held low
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

  wire low;
  wire chain_0_middle;
  wire chain_1_middle;
  wire chain_2_middle;
  wire chain_3_middle;
  wire chain_4_middle;
  wire chain_5_middle;
  wire chain_6_middle;
  wire chain_7_middle;
  wire chain_8_middle;
  wire chain_9_middle;
  wire chain_10_middle;
  wire chain_11_middle;
  wire chain_12_middle;
  wire chain_13_middle;
  wire chain_14_middle;
  wire chain_15_middle;

  TIELOx1_ASAP7_75t_L low_tie (.L(low));

  SDFHx1_ASAP7_75t_L chain_0_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_middle));
  SDFHx1_ASAP7_75t_L chain_0_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_0_middle), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain_1_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_middle));
  SDFHx1_ASAP7_75t_L chain_1_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_1_middle), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain_2_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_middle));
  SDFHx1_ASAP7_75t_L chain_2_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_2_middle), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L chain_3_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3_middle));
  SDFHx1_ASAP7_75t_L chain_3_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_3_middle), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L chain_4_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[4]), .QN(chain_4_middle));
  SDFHx1_ASAP7_75t_L chain_4_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_4_middle), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain_5_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[5]), .QN(chain_5_middle));
  SDFHx1_ASAP7_75t_L chain_5_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_5_middle), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain_6_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[6]), .QN(chain_6_middle));
  SDFHx1_ASAP7_75t_L chain_6_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_6_middle), .QN(scan_out[6]));
  // Fault: the second flop of chain 7 loads D in shift
  SDFHx1_ASAP7_75t_L chain_7_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[7]), .QN(chain_7_middle));
  SDFHx1_ASAP7_75t_L chain_7_second (.CLK(clk), .D(vic_valid), .SE(low), .SI(chain_7_middle), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L chain_8_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[8]), .QN(chain_8_middle));
  SDFHx1_ASAP7_75t_L chain_8_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_8_middle), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L chain_9_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[9]), .QN(chain_9_middle));
  SDFHx1_ASAP7_75t_L chain_9_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_9_middle), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L chain_10_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[10]), .QN(chain_10_middle));
  SDFHx1_ASAP7_75t_L chain_10_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_10_middle), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L chain_11_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[11]), .QN(chain_11_middle));
  SDFHx1_ASAP7_75t_L chain_11_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_11_middle), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L chain_12_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[12]), .QN(chain_12_middle));
  SDFHx1_ASAP7_75t_L chain_12_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_12_middle), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L chain_13_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[13]), .QN(chain_13_middle));
  SDFHx1_ASAP7_75t_L chain_13_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_13_middle), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L chain_14_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[14]), .QN(chain_14_middle));
  SDFHx1_ASAP7_75t_L chain_14_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_14_middle), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L chain_15_first (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(scan_in[15]), .QN(chain_15_middle));
  SDFHx1_ASAP7_75t_L chain_15_second (.CLK(clk), .D(vic_valid), .SE(scan_en), .SI(chain_15_middle), .QN(scan_out[15]));
endmodule
