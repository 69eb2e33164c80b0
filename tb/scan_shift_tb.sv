// ============================================================================
// scan_shift_tb.sv    Pattern shifted through all sixteen scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 16;
  localparam int COMPARED = 64;
  localparam int MAX_SHIFT = 4096;

  // ==========================================================================
  // Chains
  // ==========================================================================

  // Length and inversion of each chain, as traced in the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    int flops;
    int flag;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), flops)) begin
        $display("SCAN FAIL no +length%0d given", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), flag)) begin
        $display("SCAN FAIL no +invert%0d given", k);
        $finish;
      end
      length[k] = flops;
      invert[k] = flag[0];
      if (length[k] > longest) longest = length[k];
    end
    if (longest + COMPARED > MAX_SHIFT) begin
      $display("SCAN FAIL chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Shift runs both clocks at 100 MHz, in phase.
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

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
  // Inputs in shift
  // ==========================================================================

  // The functional inputs stay unknown, so that nothing but SI reaches a
  // flop while scan_en is high.
  initial begin
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    vic_valid   = 1'bx;
    vic_addr    = 'x;
    vic_cv      = 'x;
    vic_line    = 'x;
    lkp_valid   = 1'bx;
    lkp_addr    = 'x;
    lkp_core    = 'x;
    snp0_credit = 1'bx;
    snp1_credit = 1'bx;
    rsp0_valid  = 1'bx;
    rsp0_entry  = 'x;
    rsp0_core   = 'x;
    rsp0_kind   = 'x;
    rsp0_data   = 'x;
    rsp1_valid  = 1'bx;
    rsp1_entry  = 'x;
    rsp1_core   = 'x;
    rsp1_kind   = 'x;
    rsp1_data   = 'x;
    mw_ready    = 1'bx;
    reg_req     = 1'bx;
    reg_wr      = 1'bx;
    reg_addr    = 'x;
    reg_wdata   = 'x;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One 32-bit xorshift sequence a chain, so no two chains carry the same bits
  logic [MAX_SHIFT-1:0] pattern [CHAINS];

  initial begin
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (32'(k) * 32'h0101_0101 + 32'd1);
      for (int t = 0; t < MAX_SHIFT; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][t] = state[0];
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Bit t enters at the edge ending cycle t and leaves the chain of L flops
  // after L edges, so it is seen in cycle t + L.
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int compared   [CHAINS];

  initial begin
    int cycles;
    int failed;
    logic expected;
    #1;
    cycles = longest + COMPARED;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      unknown[k] = 0;
      compared[k] = 0;
    end

    for (int t = 0; t <= cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] && t < length[k] + COMPARED) begin
          expected = pattern[k][t - length[k]] ^ invert[k];
          compared[k]++;
          if ($isunknown(scan_out[k])) unknown[k]++;
          else if (scan_out[k] !== expected) mismatches[k]++;
        end
      end
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0 || unknown[k] != 0 || compared[k] != COMPARED) failed++;
      $display("SCAN chain %0d length %0d inverted %0d: %0d bits compared, %0d wrong, %0d unknown",
               k, length[k], invert[k], compared[k], mismatches[k], unknown[k]);
    end
    $display("SCAN %0d chains, %0d shift cycles, %0d failed", CHAINS, cycles, failed);
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
