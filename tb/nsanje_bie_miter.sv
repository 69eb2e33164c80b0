// ============================================================================
// nsanje_bie_miter.sv    Frozen and present RTL side by side
// ============================================================================

// The frozen RTL is read with its modules renamed to gold_*. Both copies
// share every input and the read data of each macro, whose inputs must then
// agree. Relations between registers that one copy holds in another form
// are asserted here, so that induction can close over them.
module nsanje_bie_miter
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  // Ports of the block
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic vic_valid,
  input  logic [ADDR_W-1:0] vic_addr,
  input  logic [CORES-1:0] vic_cv,
  input  logic [LINE_W-1:0] vic_line,
  input  logic lkp_valid,
  input  logic [ADDR_W-1:0] lkp_addr,
  input  logic [CORE_W-1:0] lkp_core,
  input  logic snp0_credit,
  input  logic snp1_credit,
  input  logic rsp0_valid,
  input  logic [ENTRY_W-1:0] rsp0_entry,
  input  logic [CORE_W-1:0] rsp0_core,
  input  logic [1:0] rsp0_kind,
  input  logic [LINE_W-1:0] rsp0_data,
  input  logic rsp1_valid,
  input  logic [ENTRY_W-1:0] rsp1_entry,
  input  logic [CORE_W-1:0] rsp1_core,
  input  logic [1:0] rsp1_kind,
  input  logic [LINE_W-1:0] rsp1_data,
  input  logic mw_ready,
  input  logic reg_req,
  input  logic reg_wr,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic scan_en,
  input  logic [15:0] scan_in,

  // Read data of the macros, shared by both copies
  input  logic [MACROS*64-1:0] macro_data
);

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic gold_vic_ready;
  logic gold_lkp_ready;
  logic gold_lkp_ans_valid;
  logic [1:0] gold_lkp_ans;
  logic gold_hit_valid;
  logic [DATA_W-1:0] gold_hit_data;
  logic gold_snp0_valid;
  logic [ADDR_W-1:0] gold_snp0_addr;
  logic [CORE_W-1:0] gold_snp0_core;
  logic [ENTRY_W-1:0] gold_snp0_entry;
  logic gold_snp1_valid;
  logic [ADDR_W-1:0] gold_snp1_addr;
  logic [CORE_W-1:0] gold_snp1_core;
  logic [ENTRY_W-1:0] gold_snp1_entry;
  logic gold_rsp0_credit;
  logic gold_rsp1_credit;
  logic gold_mw_valid;
  logic [ADDR_W-1:0] gold_mw_addr;
  logic [DATA_W-1:0] gold_mw_data;
  logic gold_reg_ack;
  logic [31:0] gold_reg_rdata;
  logic [15:0] gold_scan_out;

  logic gate_vic_ready;
  logic gate_lkp_ready;
  logic gate_lkp_ans_valid;
  logic [1:0] gate_lkp_ans;
  logic gate_hit_valid;
  logic [DATA_W-1:0] gate_hit_data;
  logic gate_snp0_valid;
  logic [ADDR_W-1:0] gate_snp0_addr;
  logic [CORE_W-1:0] gate_snp0_core;
  logic [ENTRY_W-1:0] gate_snp0_entry;
  logic gate_snp1_valid;
  logic [ADDR_W-1:0] gate_snp1_addr;
  logic [CORE_W-1:0] gate_snp1_core;
  logic [ENTRY_W-1:0] gate_snp1_entry;
  logic gate_rsp0_credit;
  logic gate_rsp1_credit;
  logic gate_mw_valid;
  logic [ADDR_W-1:0] gate_mw_addr;
  logic [DATA_W-1:0] gate_mw_data;
  logic gate_reg_ack;
  logic [31:0] gate_reg_rdata;
  logic [15:0] gate_scan_out;

  gold_nsanje_bie #(.ENTRIES(ENTRIES)) gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .vic_valid     (vic_valid),
    .vic_addr      (vic_addr),
    .vic_cv        (vic_cv),
    .vic_line      (vic_line),
    .lkp_valid     (lkp_valid),
    .lkp_addr      (lkp_addr),
    .lkp_core      (lkp_core),
    .snp0_credit   (snp0_credit),
    .snp1_credit   (snp1_credit),
    .rsp0_valid    (rsp0_valid),
    .rsp0_entry    (rsp0_entry),
    .rsp0_core     (rsp0_core),
    .rsp0_kind     (rsp0_kind),
    .rsp0_data     (rsp0_data),
    .rsp1_valid    (rsp1_valid),
    .rsp1_entry    (rsp1_entry),
    .rsp1_core     (rsp1_core),
    .rsp1_kind     (rsp1_kind),
    .rsp1_data     (rsp1_data),
    .mw_ready      (mw_ready),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .vic_ready     (gold_vic_ready),
    .lkp_ready     (gold_lkp_ready),
    .lkp_ans_valid (gold_lkp_ans_valid),
    .lkp_ans       (gold_lkp_ans),
    .hit_valid     (gold_hit_valid),
    .hit_data      (gold_hit_data),
    .snp0_valid    (gold_snp0_valid),
    .snp0_addr     (gold_snp0_addr),
    .snp0_core     (gold_snp0_core),
    .snp0_entry    (gold_snp0_entry),
    .snp1_valid    (gold_snp1_valid),
    .snp1_addr     (gold_snp1_addr),
    .snp1_core     (gold_snp1_core),
    .snp1_entry    (gold_snp1_entry),
    .rsp0_credit   (gold_rsp0_credit),
    .rsp1_credit   (gold_rsp1_credit),
    .mw_valid      (gold_mw_valid),
    .mw_addr       (gold_mw_addr),
    .mw_data       (gold_mw_data),
    .reg_ack       (gold_reg_ack),
    .reg_rdata     (gold_reg_rdata),
    .scan_out      (gold_scan_out)
  );

  nsanje_bie #(.ENTRIES(ENTRIES)) gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .vic_valid     (vic_valid),
    .vic_addr      (vic_addr),
    .vic_cv        (vic_cv),
    .vic_line      (vic_line),
    .lkp_valid     (lkp_valid),
    .lkp_addr      (lkp_addr),
    .lkp_core      (lkp_core),
    .snp0_credit   (snp0_credit),
    .snp1_credit   (snp1_credit),
    .rsp0_valid    (rsp0_valid),
    .rsp0_entry    (rsp0_entry),
    .rsp0_core     (rsp0_core),
    .rsp0_kind     (rsp0_kind),
    .rsp0_data     (rsp0_data),
    .rsp1_valid    (rsp1_valid),
    .rsp1_entry    (rsp1_entry),
    .rsp1_core     (rsp1_core),
    .rsp1_kind     (rsp1_kind),
    .rsp1_data     (rsp1_data),
    .mw_ready      (mw_ready),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .vic_ready     (gate_vic_ready),
    .lkp_ready     (gate_lkp_ready),
    .lkp_ans_valid (gate_lkp_ans_valid),
    .lkp_ans       (gate_lkp_ans),
    .hit_valid     (gate_hit_valid),
    .hit_data      (gate_hit_data),
    .snp0_valid    (gate_snp0_valid),
    .snp0_addr     (gate_snp0_addr),
    .snp0_core     (gate_snp0_core),
    .snp0_entry    (gate_snp0_entry),
    .snp1_valid    (gate_snp1_valid),
    .snp1_addr     (gate_snp1_addr),
    .snp1_core     (gate_snp1_core),
    .snp1_entry    (gate_snp1_entry),
    .rsp0_credit   (gate_rsp0_credit),
    .rsp1_credit   (gate_rsp1_credit),
    .mw_valid      (gate_mw_valid),
    .mw_addr       (gate_mw_addr),
    .mw_data       (gate_mw_data),
    .reg_ack       (gate_reg_ack),
    .reg_rdata     (gate_reg_rdata),
    .scan_out      (gate_scan_out)
  );

  // The macros are empty cells here, and their read data is driven from the
  // shared input.
  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    assign gold.u_vbuf.g_macro[k].u_sram.u_macro.rdata_out = macro_data[64*k +: 64];
    assign gate.u_vbuf.g_macro[k].u_sram.u_macro.rdata_out = macro_data[64*k +: 64];
  end

  // ==========================================================================
  // Outputs and macro inputs
  // ==========================================================================

  always @(posedge clk) begin
    assert (gold_vic_ready == gate_vic_ready);
    assert (gold_lkp_ready == gate_lkp_ready);
    assert (gold_lkp_ans_valid == gate_lkp_ans_valid);
    assert (gold_lkp_ans == gate_lkp_ans);
    assert (gold_hit_valid == gate_hit_valid);
    assert (gold_hit_data == gate_hit_data);
    assert (gold_snp0_valid == gate_snp0_valid);
    assert (gold_snp0_addr == gate_snp0_addr);
    assert (gold_snp0_core == gate_snp0_core);
    assert (gold_snp0_entry == gate_snp0_entry);
    assert (gold_snp1_valid == gate_snp1_valid);
    assert (gold_snp1_addr == gate_snp1_addr);
    assert (gold_snp1_core == gate_snp1_core);
    assert (gold_snp1_entry == gate_snp1_entry);
    assert (gold_rsp0_credit == gate_rsp0_credit);
    assert (gold_rsp1_credit == gate_rsp1_credit);
    assert (gold_mw_valid == gate_mw_valid);
    assert (gold_mw_addr == gate_mw_addr);
    assert (gold_mw_data == gate_mw_data);
    assert (gold_reg_ack == gate_reg_ack);
    assert (gold_reg_rdata == gate_reg_rdata);
    assert (gold_scan_out == gate_scan_out);
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_macro_inputs
    logic        gold_write;
    logic        gate_write;
    logic        gold_read;
    logic        gate_read;

    assign gold_write = gold.u_vbuf.g_macro[k].u_sram.u_macro.wen_in;
    assign gate_write = gate.u_vbuf.g_macro[k].u_sram.u_macro.wen_in;
    assign gold_read  = gold.u_vbuf.g_macro[k].u_sram.u_macro.ren_in;
    assign gate_read  = gate.u_vbuf.g_macro[k].u_sram.u_macro.ren_in;

    always @(posedge clk) begin
      assert (gold_write == gate_write);
      assert (gold_read == gate_read);
      if (gold_write) begin
        assert (gold.u_vbuf.g_macro[k].u_sram.u_macro.waddr_in == gate.u_vbuf.g_macro[k].u_sram.u_macro.waddr_in);
        assert (gold.u_vbuf.g_macro[k].u_sram.u_macro.wdata_in == gate.u_vbuf.g_macro[k].u_sram.u_macro.wdata_in);
        assert (gold.u_vbuf.g_macro[k].u_sram.u_macro.wmask_in == gate.u_vbuf.g_macro[k].u_sram.u_macro.wmask_in);
      end
      if (gold_read) begin
        assert (gold.u_vbuf.g_macro[k].u_sram.u_macro.raddr_in == gate.u_vbuf.g_macro[k].u_sram.u_macro.raddr_in);
      end
    end
  end

  // ==========================================================================
  // Relations of the changed registers
  // ==========================================================================

  // The relations hold in the first state, as the pairs of registers of one
  // name do, and must then hold in every cycle. A reset sets them up.
  localparam int RELATIONS = 11;

  logic                 first;
  logic [RELATIONS-1:0] relation;

  initial first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  // Idle copy of the BIST run flag
  assign relation[0] = gate.u_mbist.bist_idle == !gate.u_mbist.bist_active;

  // Head kind held with its valid bit
  for (genvar k = 0; k < 2; k++) begin : g_head
    assign relation[1+3*k] = gate.u_collect.head_dirty[k] == gold.u_collect.head_dirty[k];
    assign relation[2+3*k] = gate.u_collect.head_fill[k] == gold.u_collect.head_fill[k];
    assign relation[3+3*k] = gate.u_collect.head_clean[k] == gold.u_collect.head_clean[k];
    assign relation[7+k]   = !(gold.u_collect.head_dirty[k] && gold.u_collect.head_fill[k]);
  end

  // HIT row qualified by its valid bit
  assign relation[9] = gate.u_match.hit_arm_set == (gate.u_match.hit_arm_row & {ENTRIES{gate.u_match.hit_arm_valid}});

  // Raw register load from the registered read sources
  assign relation[10] = gold.u_vbuf.read_any_1 == (gate.u_vbuf.read_hit_1 || gate.u_vbuf.read_mw_1 || gate.u_vbuf.read_bist_1);

  always_comb begin
    if (first) begin
      assume (&relation);
    end
    for (int r = 0; r < RELATIONS; r++) begin
      assert (relation[r]);
    end
  end

endmodule
