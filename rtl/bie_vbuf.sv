// ============================================================================
// bie_vbuf.sv    Victim buffer, port arbiters and read correction
// ============================================================================

module bie_vbuf
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Intake write
  input  logic                 iw_request,
  input  logic                 head_conflict,
  input  logic [ENTRY_W-1:0]   iw_entry,
  input  logic [LINE_W-1:0]    iw_line,
  output logic                 iw_grant,

  // Dirty write
  input  logic                 dw_request,
  input  logic [ENTRY_W-1:0]   dw_entry,
  input  logic [LINE_W-1:0]    dw_data,
  output logic                 dw_grant,

  // Hit read
  input  logic                 hit_event,
  input  logic [ENTRY_W-1:0]   hit_entry,

  // Memory-write read
  input  logic                 mr_request,
  input  logic [ENTRY_W-1:0]   mr_entry,
  output logic                 mr_grant,
  input  logic                 mw_slot_ok,

  // Corrected data
  input  logic                 cfg_correct_enable,
  output logic                 hit_valid,
  output logic [DATA_W-1:0]    hit_data,
  output logic                 mr_data_valid,
  output logic [ENTRY_W-1:0]   mr_data_entry,
  output logic [DATA_W-1:0]    mr_data,
  output logic                 ecc_correctable,
  output logic                 ecc_uncorrectable,

  // Memory BIST
  input  logic                 bist_active,
  input  logic                 bist_write,
  input  logic [5:0]           bist_write_row,
  input  logic [63:0]          bist_write_data,
  input  logic                 bist_read,
  input  logic [5:0]           bist_read_row,
  output logic [MACROS*64-1:0] bist_read_data
);

  // ==========================================================================
  // Write arbiter
  // ==========================================================================

  // The mission sources are selected by dw_request, and BIST takes the port
  // at the last mux level, so the run flag does not wait in front of it.
  // Row and line are the intake head's unless a DIRTY response requests
  // the port or head_conflict holds the head, which differs from the grant
  // only in cycles without a write.
  logic              function_write;
  logic              dirty_source;
  logic [5:0]        function_row;
  logic [LINE_W-1:0] function_line;
  logic              write_enable;
  logic [5:0]        write_row;
  logic [LINE_W-1:0] write_line;

  assign dw_grant = dw_request && !bist_active;
  assign iw_grant = iw_request && !dw_request && !bist_active;

  assign function_write = dw_request || iw_request;
  assign dirty_source   = dw_request || head_conflict;
  assign function_row   = dirty_source ? dw_entry : iw_entry;
  assign function_line  = dirty_source ? dw_data : iw_line;

  assign write_enable = bist_active ? bist_write : function_write;
  assign write_row    = bist_active ? bist_write_row : function_row;
  assign write_line   = bist_active ? {MACROS{bist_write_data}} : function_line;

  // ==========================================================================
  // Read arbiter
  // ==========================================================================

  // A memory-write read waits for a write of its entry in the same cycle.
  // Both compares are formed ahead of dw_request, which picks one of them,
  // so the read enables do not wait behind the buffer tree of the 576
  // write selects (38.9 ps short of setup without wires).
  logic       dw_same;
  logic       iw_same;
  logic       write_conflict;
  logic       mr_eligible;
  logic       read_enable;
  logic [5:0] read_row;

  assign dw_same        = dw_entry == mr_entry;
  assign iw_same        = iw_request && iw_entry == mr_entry;
  assign write_conflict = dw_request ? dw_same : iw_same;
  assign mr_eligible    = mr_request && mw_slot_ok && !write_conflict && !bist_active;
  assign mr_grant       = mr_eligible && !hit_event;

  // hit_event arrives late in the cycle, so it drives the last mux level only.
  assign read_enable = hit_event || (bist_active ? bist_read : mr_eligible);
  assign read_row    = hit_event ? hit_entry : (bist_active ? bist_read_row : mr_entry);

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [LINE_W-1:0] macro_data;

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    bie_sram u_sram (
      .clk          (clk),
      .write_enable (write_enable),
      .write_row    (write_row),
      .write_data   (write_line[64*k +: 64]),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (macro_data[64*k +: 64])
    );
  end

  // ==========================================================================
  // Read pipeline control
  // ==========================================================================

  logic               read_bist_1;
  logic               read_hit_1;
  logic               read_hit_2;
  logic               read_hit_3;
  logic               read_mw_1;
  logic               read_mw_2;
  logic               read_mw_3;
  logic [ENTRY_W-1:0] read_entry_1;
  logic [ENTRY_W-1:0] read_entry_2;
  logic [ENTRY_W-1:0] read_entry_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hit_1  <= 1'b0;
      read_hit_2  <= 1'b0;
      read_hit_3  <= 1'b0;
      read_mw_1   <= 1'b0;
      read_mw_2   <= 1'b0;
      read_mw_3   <= 1'b0;
      read_bist_1 <= 1'b0;
    end else begin
      read_hit_1  <= hit_event;
      read_hit_2  <= read_hit_1;
      read_hit_3  <= read_hit_2;
      read_mw_1   <= mr_grant;
      read_mw_2   <= read_mw_1;
      read_mw_3   <= read_mw_2;
      read_bist_1 <= bist_active && bist_read;
    end
  end

  always_ff @(posedge clk) begin
    read_entry_1 <= mr_entry;
    read_entry_2 <= read_entry_1;
    read_entry_3 <= read_entry_2;
  end

  // ==========================================================================
  // Raw read register
  // ==========================================================================

  // The raw registers load after every read. The sources are registered
  // one by one, because a register of read_enable itself sat behind the
  // load of the nine read enable pins and missed setup by 5.3 ps.
  logic [LINE_W-1:0] raw_line;
  logic              raw_load;

  assign raw_load = read_hit_1 || read_mw_1 || read_bist_1;

  for (genvar k = 0; k < MACROS; k++) begin : g_raw
    logic        raw_clk;
    logic [63:0] raw_word;

    bie_clock_gate u_raw_gate (
      .clk         (clk),
      .enable      (raw_load),
      .test_enable (test_enable),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_word <= macro_data[64*k +: 64];
    end

    assign raw_line[64*k +: 64] = raw_word;
  end

  // BIST compares the registered macro outputs, two cycles after its read.
  assign bist_read_data = raw_line;

  // ==========================================================================
  // Correctors
  // ==========================================================================

  logic              check_load;
  logic [DATA_W-1:0] corrected;
  logic [WORDS-1:0]  word_correctable;
  logic [WORDS-1:0]  word_uncorrectable;

  assign check_load = read_hit_2 || read_mw_2;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    bie_secded u_secded (
      .clk            (clk),
      .test_enable    (test_enable),
      .load           (check_load),
      .raw_data       (raw_line[64*w +: 64]),
      .raw_check      (raw_line[DATA_W + (CHECK_W/WORDS)*w +: CHECK_W/WORDS]),
      .correct_enable (cfg_correct_enable),
      .data           (corrected[64*w +: 64]),
      .correctable    (word_correctable[w]),
      .uncorrectable  (word_uncorrectable[w])
    );
  end

  // ==========================================================================
  // Hit return and memory-write data
  // ==========================================================================

  for (genvar w = 0; w < WORDS; w++) begin : g_hit
    logic        hit_clk;
    logic [63:0] hit_word;

    bie_clock_gate u_hit_gate (
      .clk         (clk),
      .enable      (read_hit_3),
      .test_enable (test_enable),
      .gated_clk   (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      hit_word <= corrected[64*w +: 64];
    end

    assign hit_data[64*w +: 64] = hit_word;
  end

  assign mr_data_valid = read_mw_3;
  assign mr_data_entry = read_entry_3;
  assign mr_data       = corrected;

  // ==========================================================================
  // Hit valid and ECC events
  // ==========================================================================

  logic any_correctable;
  logic any_uncorrectable;

  assign any_correctable   = |word_correctable;
  assign any_uncorrectable = |word_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid         <= 1'b0;
      ecc_correctable   <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      hit_valid         <= read_hit_3;
      ecc_correctable   <= (read_hit_3 || read_mw_3) && any_correctable && !any_uncorrectable;
      ecc_uncorrectable <= (read_hit_3 || read_mw_3) && any_uncorrectable;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The state is random until the first reset has acted, and the checks
  // skip each reset and the cycle after it.
  logic reset_seen;
  logic reset_past;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_past <= rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The macros give no defined result for a read and a write of one row in
  // one cycle, so every source of the ports must keep them apart.
  always @(posedge clk) begin
    if (rst_n && reset_past && reset_seen) begin
      assert (!(write_enable && read_enable && write_row == read_row));
      assert (!(hit_event && bist_active));
      assert (!(dw_grant && int'(dw_entry) >= ENTRIES));
      assert (!(iw_grant && int'(iw_entry) >= ENTRIES));
      assert (!(hit_event && int'(hit_entry) >= ENTRIES));
      assert (!(mr_grant && int'(mr_entry) >= ENTRIES));
    end
  end

endmodule
