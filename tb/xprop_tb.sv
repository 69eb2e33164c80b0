// ============================================================================
// xprop_tb.sv    Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_REG_CYCLES = 20;
  localparam int IDLE_CYCLES      = 300;
  localparam int CHECK_FROM       = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #5 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         reg_rst_n;
  logic         vic_valid;
  logic         vic_ready;
  logic [39:0]  vic_addr;
  logic [63:0]  vic_cv;
  logic [575:0] vic_line;
  logic         lkp_valid;
  logic [39:0]  lkp_addr;
  logic [5:0]   lkp_core;
  logic         lkp_ready;
  logic         lkp_ans_valid;
  logic [1:0]   lkp_ans;
  logic         hit_valid;
  logic [511:0] hit_data;
  logic         snp0_valid;
  logic [39:0]  snp0_addr;
  logic [5:0]   snp0_core;
  logic [5:0]   snp0_entry;
  logic         snp0_credit;
  logic         snp1_valid;
  logic [39:0]  snp1_addr;
  logic [5:0]   snp1_core;
  logic [5:0]   snp1_entry;
  logic         snp1_credit;
  logic         rsp0_valid;
  logic [5:0]   rsp0_entry;
  logic [5:0]   rsp0_core;
  logic [1:0]   rsp0_kind;
  logic [575:0] rsp0_data;
  logic         rsp0_credit;
  logic         rsp1_valid;
  logic [5:0]   rsp1_entry;
  logic [5:0]   rsp1_core;
  logic [1:0]   rsp1_kind;
  logic [575:0] rsp1_data;
  logic         rsp1_credit;
  logic         mw_valid;
  logic         mw_ready;
  logic [39:0]  mw_addr;
  logic [511:0] mw_data;
  logic         reg_req;
  logic         reg_wr;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  nsanje_bie dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .vic_valid     (vic_valid),
    .vic_ready     (vic_ready),
    .vic_addr      (vic_addr),
    .vic_cv        (vic_cv),
    .vic_line      (vic_line),
    .lkp_valid     (lkp_valid),
    .lkp_addr      (lkp_addr),
    .lkp_core      (lkp_core),
    .lkp_ready     (lkp_ready),
    .lkp_ans_valid (lkp_ans_valid),
    .lkp_ans       (lkp_ans),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .snp0_valid    (snp0_valid),
    .snp0_addr     (snp0_addr),
    .snp0_core     (snp0_core),
    .snp0_entry    (snp0_entry),
    .snp0_credit   (snp0_credit),
    .snp1_valid    (snp1_valid),
    .snp1_addr     (snp1_addr),
    .snp1_core     (snp1_core),
    .snp1_entry    (snp1_entry),
    .snp1_credit   (snp1_credit),
    .rsp0_valid    (rsp0_valid),
    .rsp0_entry    (rsp0_entry),
    .rsp0_core     (rsp0_core),
    .rsp0_kind     (rsp0_kind),
    .rsp0_data     (rsp0_data),
    .rsp0_credit   (rsp0_credit),
    .rsp1_valid    (rsp1_valid),
    .rsp1_entry    (rsp1_entry),
    .rsp1_core     (rsp1_core),
    .rsp1_kind     (rsp1_kind),
    .rsp1_data     (rsp1_data),
    .rsp1_credit   (rsp1_credit),
    .mw_valid      (mw_valid),
    .mw_ready      (mw_ready),
    .mw_addr       (mw_addr),
    .mw_data       (mw_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // Valids, credits, requests and scan_en are held low and mw_ready high.
  // Every field that is defined only with its valid or request stays unknown,
  // so that an X reaching a control output through them shows here.
  initial begin
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    vic_valid   = 1'b0;
    lkp_valid   = 1'b0;
    snp0_credit = 1'b0;
    snp1_credit = 1'b0;
    rsp0_valid  = 1'b0;
    rsp1_valid  = 1'b0;
    mw_ready    = 1'b1;
    reg_req     = 1'b0;
    scan_en     = 1'b0;

    vic_addr   = 'x;
    vic_cv     = 'x;
    vic_line   = 'x;
    lkp_addr   = 'x;
    lkp_core   = 'x;
    rsp0_entry = 'x;
    rsp0_core  = 'x;
    rsp0_kind  = 'x;
    rsp0_data  = 'x;
    rsp1_entry = 'x;
    rsp1_core  = 'x;
    rsp1_kind  = 'x;
    rsp1_data  = 'x;
    reg_wr     = 1'bx;
    reg_addr   = 'x;
    reg_wdata  = 'x;
    scan_in    = 'x;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int clk_cycle = 0;
  int reg_cycle = 0;
  int unknown   = 0;
  int samples   = 0;
  bit [11:0] reported = '0;

  task automatic check(input int index, input string name, input logic value, input int cycle);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XPROP FAIL %s is %b in cycle %0d of its clock", name, value, cycle);
      end
    end
  endtask

  // Both resets reach the outputs within three cycles of their own clock.
  always @(negedge clk) begin
    clk_cycle++;
    if (clk_cycle >= CHECK_FROM) begin
      check(0,  "vic_ready",     vic_ready,     clk_cycle);
      check(1,  "lkp_ready",     lkp_ready,     clk_cycle);
      check(2,  "lkp_ans_valid", lkp_ans_valid, clk_cycle);
      check(3,  "lkp_ans[0]",    lkp_ans[0],    clk_cycle);
      check(4,  "lkp_ans[1]",    lkp_ans[1],    clk_cycle);
      check(5,  "hit_valid",     hit_valid,     clk_cycle);
      check(6,  "snp0_valid",    snp0_valid,    clk_cycle);
      check(7,  "snp1_valid",    snp1_valid,    clk_cycle);
      check(8,  "rsp0_credit",   rsp0_credit,   clk_cycle);
      check(9,  "rsp1_credit",   rsp1_credit,   clk_cycle);
      check(10, "mw_valid",      mw_valid,      clk_cycle);
    end
  end

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (reg_cycle >= CHECK_FROM) begin
      check(11, "reg_ack", reg_ack, reg_cycle);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    $display("XPROP resets released in clk cycle %0d", clk_cycle);

    repeat (IDLE_CYCLES) @(negedge clk);

    // An idle block that left reset takes lookups.
    if (lkp_ready !== 1'b1) begin
      unknown++;
      $display("XPROP FAIL lkp_ready is %b %0d cycles after reset", lkp_ready, IDLE_CYCLES);
    end
    $display("XPROP %0d samples of 12 control outputs over %0d clk and %0d reg_clk cycles, %0d unknown",
             samples, clk_cycle, reg_cycle, unknown);
    if (unknown == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
