// ============================================================================
// nsanje_bie.sv    Back-invalidation eviction engine, top level
// ============================================================================

module nsanje_bie
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  // Clocks and resets
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,

  // Victim intake
  input  logic                 vic_valid,
  output logic                 vic_ready,
  input  logic [ADDR_W-1:0]    vic_addr,
  input  logic [CORES-1:0]     vic_cv,
  input  logic [LINE_W-1:0]    vic_line,

  // Lookup
  input  logic                 lkp_valid,
  input  logic [ADDR_W-1:0]    lkp_addr,
  input  logic [CORE_W-1:0]    lkp_core,
  output logic                 lkp_ready,
  output logic                 lkp_ans_valid,
  output logic [1:0]           lkp_ans,

  // Hit return
  output logic                 hit_valid,
  output logic [DATA_W-1:0]    hit_data,

  // Snoop channels
  output logic                 snp0_valid,
  output logic [ADDR_W-1:0]    snp0_addr,
  output logic [CORE_W-1:0]    snp0_core,
  output logic [ENTRY_W-1:0]   snp0_entry,
  input  logic                 snp0_credit,
  output logic                 snp1_valid,
  output logic [ADDR_W-1:0]    snp1_addr,
  output logic [CORE_W-1:0]    snp1_core,
  output logic [ENTRY_W-1:0]   snp1_entry,
  input  logic                 snp1_credit,

  // Response channels
  input  logic                 rsp0_valid,
  input  logic [ENTRY_W-1:0]   rsp0_entry,
  input  logic [CORE_W-1:0]    rsp0_core,
  input  logic [1:0]           rsp0_kind,
  input  logic [LINE_W-1:0]    rsp0_data,
  output logic                 rsp0_credit,
  input  logic                 rsp1_valid,
  input  logic [ENTRY_W-1:0]   rsp1_entry,
  input  logic [CORE_W-1:0]    rsp1_core,
  input  logic [1:0]           rsp1_kind,
  input  logic [LINE_W-1:0]    rsp1_data,
  output logic                 rsp1_credit,

  // Memory write
  output logic                 mw_valid,
  input  logic                 mw_ready,
  output logic [ADDR_W-1:0]    mw_addr,
  output logic [DATA_W-1:0]    mw_data,

  // Register port
  input  logic                 reg_req,
  output logic                 reg_ack,
  input  logic                 reg_wr,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic [31:0]          reg_rdata,

  // Scan
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;

  bie_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  // Chains are stitched in the layout, so the RTL only reserves the ports.
  assign scan_out = '0;

  // ==========================================================================
  // Inter-unit signals
  // ==========================================================================

  // Intake queue and allocation
  logic [1:0]                 queue_valid;
  logic [2*ADDR_W-1:0]        queue_addr;
  logic                       head_valid;
  logic                       head_slot;
  logic                       head_conflict;
  logic                       alloc_valid;
  logic [ENTRY_W-1:0]         alloc_entry;
  logic [ADDR_W-1:0]          alloc_addr;
  logic [CORES-1:0]           alloc_cv;
  logic [6:0]                 alloc_count;
  logic                       intake_idle;

  // Entry state
  logic [ENTRIES*ADDR_W-1:0]  tags;
  logic [ENTRIES-1:0]         entry_final;
  logic [ENTRIES-1:0]         entry_freeing;
  logic                       free_valid;
  logic [ENTRY_W-1:0]         free_entry;
  logic                       all_free;

  // Lookup resolve
  logic                       resolve_match;
  logic [ENTRY_W-1:0]         resolve_entry;
  logic                       hit_event;
  logic [ENTRY_W-1:0]         hit_entry;

  // Arms
  logic                       hit_arm_valid;
  logic [ENTRY_W-1:0]         hit_arm_entry;
  logic [CORE_W-1:0]          hit_arm_core;
  logic [ENTRIES-1:0]         hit_arm_row;
  logic [ENTRIES-1:0]         hit_arm_set;
  logic [CORES-1:0]           hit_arm_column;
  logic                       hit_arm_count;
  logic [1:0]                 fill_arm_valid;
  logic [2*ENTRY_W-1:0]       fill_arm_entry;
  logic [2*CORE_W-1:0]        fill_arm_core;
  logic [2*ENTRIES-1:0]       fill_arm_row;
  logic [2*ENTRIES-1:0]       fill_arm_set;
  logic [2*CORES-1:0]         fill_arm_column;
  logic [1:0]                 fill_arm_count;

  // Write port
  logic                       iw_request;
  logic [ENTRY_W-1:0]         iw_entry;
  logic [LINE_W-1:0]          iw_line;
  logic                       iw_grant;
  logic                       dw_request;
  logic [ENTRY_W-1:0]         dw_entry;
  logic [LINE_W-1:0]          dw_data;
  logic                       dw_grant;

  // Memory-write read and queue
  logic                       mr_request;
  logic [ENTRY_W-1:0]         mr_entry;
  logic                       mr_grant;
  logic                       mw_slot_ok;
  logic                       mr_data_valid;
  logic [ENTRY_W-1:0]         mr_data_entry;
  logic [DATA_W-1:0]          mr_data;
  logic                       mw_done_valid;
  logic [ENTRY_W-1:0]         mw_done_entry;

  // Registers and BIST
  logic                       cfg_intake_enable;
  logic                       cfg_correct_enable;
  logic                       ecc_correctable;
  logic                       ecc_uncorrectable;
  logic [1:0]                 rsp_drop;
  logic                       bist_request;
  logic                       bist_acknowledge;
  logic [MACROS-1:0]          bist_fail;
  logic                       intake_hold;
  logic                       bist_active;
  logic                       bist_idle;
  logic                       bist_write;
  logic [5:0]                 bist_write_row;
  logic [63:0]                bist_write_data;
  logic                       bist_read;
  logic [5:0]                 bist_read_row;
  logic [MACROS*64-1:0]       bist_read_data;

  // ==========================================================================
  // Units
  // ==========================================================================

  bie_intake #(
    .ENTRIES (ENTRIES)
  ) u_intake (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .vic_valid         (vic_valid),
    .vic_ready         (vic_ready),
    .vic_addr          (vic_addr),
    .vic_cv            (vic_cv),
    .vic_line          (vic_line),
    .cfg_intake_enable (cfg_intake_enable),
    .intake_hold       (intake_hold),
    .queue_valid       (queue_valid),
    .queue_addr        (queue_addr),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_conflict     (head_conflict),
    .iw_request        (iw_request),
    .iw_entry          (iw_entry),
    .iw_line           (iw_line),
    .iw_grant          (iw_grant),
    .alloc_valid       (alloc_valid),
    .alloc_entry       (alloc_entry),
    .alloc_addr        (alloc_addr),
    .alloc_cv          (alloc_cv),
    .alloc_count       (alloc_count),
    .free_valid        (free_valid),
    .free_entry        (free_entry),
    .intake_idle       (intake_idle)
  );

  bie_match #(
    .ENTRIES (ENTRIES)
  ) u_match (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .lkp_valid      (lkp_valid),
    .lkp_addr       (lkp_addr),
    .lkp_core       (lkp_core),
    .lkp_ready      (lkp_ready),
    .lkp_ans_valid  (lkp_ans_valid),
    .lkp_ans        (lkp_ans),
    .vic_addr       (vic_addr),
    .queue_valid    (queue_valid),
    .queue_addr     (queue_addr),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_conflict  (head_conflict),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_addr     (alloc_addr),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .entry_final    (entry_final),
    .entry_freeing  (entry_freeing),
    .bist_active    (bist_active),
    .resolve_match  (resolve_match),
    .resolve_entry  (resolve_entry),
    .hit_event      (hit_event),
    .hit_entry      (hit_entry),
    .hit_arm_valid  (hit_arm_valid),
    .hit_arm_entry  (hit_arm_entry),
    .hit_arm_core   (hit_arm_core),
    .hit_arm_row    (hit_arm_row),
    .hit_arm_set    (hit_arm_set),
    .hit_arm_column (hit_arm_column),
    .tags           (tags)
  );

  bie_snoop #(
    .ENTRIES (ENTRIES)
  ) u_snoop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_cv       (alloc_cv),
    .hit_arm_valid   (hit_arm_valid),
    .hit_arm_entry   (hit_arm_entry),
    .hit_arm_core    (hit_arm_core),
    .hit_arm_row     (hit_arm_row),
    .hit_arm_column  (hit_arm_column),
    .hit_arm_count   (hit_arm_count),
    .fill_arm_valid  (fill_arm_valid),
    .fill_arm_entry  (fill_arm_entry),
    .fill_arm_core   (fill_arm_core),
    .fill_arm_row    (fill_arm_row),
    .fill_arm_set    (fill_arm_set),
    .fill_arm_column (fill_arm_column),
    .fill_arm_count  (fill_arm_count),
    .tags           (tags),
    .snp0_valid     (snp0_valid),
    .snp0_addr      (snp0_addr),
    .snp0_core      (snp0_core),
    .snp0_entry     (snp0_entry),
    .snp0_credit    (snp0_credit),
    .snp1_valid     (snp1_valid),
    .snp1_addr      (snp1_addr),
    .snp1_core      (snp1_core),
    .snp1_entry     (snp1_entry),
    .snp1_credit    (snp1_credit)
  );

  bie_collect #(
    .ENTRIES (ENTRIES)
  ) u_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .rsp0_valid     (rsp0_valid),
    .rsp0_entry     (rsp0_entry),
    .rsp0_core      (rsp0_core),
    .rsp0_kind      (rsp0_kind),
    .rsp0_data      (rsp0_data),
    .rsp0_credit    (rsp0_credit),
    .rsp1_valid     (rsp1_valid),
    .rsp1_entry     (rsp1_entry),
    .rsp1_core      (rsp1_core),
    .rsp1_kind      (rsp1_kind),
    .rsp1_data      (rsp1_data),
    .rsp1_credit    (rsp1_credit),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_count    (alloc_count),
    .hit_event       (hit_event),
    .hit_entry       (hit_entry),
    .hit_arm_set     (hit_arm_set),
    .hit_arm_row     (hit_arm_row),
    .hit_arm_count   (hit_arm_count),
    .fill_arm_valid  (fill_arm_valid),
    .fill_arm_entry  (fill_arm_entry),
    .fill_arm_core   (fill_arm_core),
    .fill_arm_row    (fill_arm_row),
    .fill_arm_set    (fill_arm_set),
    .fill_arm_column (fill_arm_column),
    .fill_arm_count  (fill_arm_count),
    .resolve_match  (resolve_match),
    .resolve_entry  (resolve_entry),
    .dw_request     (dw_request),
    .dw_entry       (dw_entry),
    .dw_data        (dw_data),
    .dw_grant       (dw_grant),
    .mr_request     (mr_request),
    .mr_entry       (mr_entry),
    .mr_grant       (mr_grant),
    .mw_done_valid  (mw_done_valid),
    .mw_done_entry  (mw_done_entry),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .entry_final    (entry_final),
    .entry_freeing  (entry_freeing),
    .all_free       (all_free),
    .bist_idle      (bist_idle),
    .rsp_drop       (rsp_drop)
  );

  bie_vbuf #(
    .ENTRIES (ENTRIES)
  ) u_vbuf (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .iw_request         (iw_request),
    .head_conflict      (head_conflict),
    .iw_entry           (iw_entry),
    .iw_line            (iw_line),
    .iw_grant           (iw_grant),
    .dw_request         (dw_request),
    .dw_entry           (dw_entry),
    .dw_data            (dw_data),
    .dw_grant           (dw_grant),
    .hit_event          (hit_event),
    .hit_entry          (hit_entry),
    .mr_request         (mr_request),
    .mr_entry           (mr_entry),
    .mr_grant           (mr_grant),
    .mw_slot_ok         (mw_slot_ok),
    .cfg_correct_enable (cfg_correct_enable),
    .hit_valid          (hit_valid),
    .hit_data           (hit_data),
    .mr_data_valid      (mr_data_valid),
    .mr_data_entry      (mr_data_entry),
    .mr_data            (mr_data),
    .ecc_correctable    (ecc_correctable),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_write_row     (bist_write_row),
    .bist_write_data    (bist_write_data),
    .bist_read          (bist_read),
    .bist_read_row      (bist_read_row),
    .bist_read_data     (bist_read_data)
  );

  bie_mwrite #(
    .ENTRIES (ENTRIES)
  ) u_mwrite (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .mr_grant      (mr_grant),
    .mr_data_valid (mr_data_valid),
    .mr_data_entry (mr_data_entry),
    .mr_data       (mr_data),
    .mw_slot_ok    (mw_slot_ok),
    .tags          (tags),
    .mw_valid      (mw_valid),
    .mw_ready      (mw_ready),
    .mw_addr       (mw_addr),
    .mw_data       (mw_data),
    .mw_done_valid (mw_done_valid),
    .mw_done_entry (mw_done_entry)
  );

  bie_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_request     (bist_request),
    .bist_acknowledge (bist_acknowledge),
    .bist_fail        (bist_fail),
    .intake_idle      (intake_idle),
    .all_free         (all_free),
    .intake_hold      (intake_hold),
    .bist_active      (bist_active),
    .bist_idle        (bist_idle),
    .bist_write       (bist_write),
    .bist_write_row   (bist_write_row),
    .bist_write_data  (bist_write_data),
    .bist_read        (bist_read),
    .bist_read_row    (bist_read_row),
    .bist_read_data   (bist_read_data)
  );

  bie_regs u_regs (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_wr             (reg_wr),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .cfg_intake_enable  (cfg_intake_enable),
    .cfg_correct_enable (cfg_correct_enable),
    .bist_request       (bist_request),
    .bist_acknowledge   (bist_acknowledge),
    .bist_fail          (bist_fail),
    .ecc_correctable    (ecc_correctable),
    .ecc_uncorrectable  (ecc_uncorrectable),
    .rsp_drop           (rsp_drop)
  );

endmodule
