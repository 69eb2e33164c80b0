// ============================================================================
// bie_mwrite.sv    Memory-write queue and output stage
// ============================================================================

module bie_mwrite
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Reads and their data
  input  logic                      mr_grant,
  input  logic                      mr_data_valid,
  input  logic [ENTRY_W-1:0]        mr_data_entry,
  input  logic [DATA_W-1:0]         mr_data,
  output logic                      mw_slot_ok,

  // Entry tags
  input  logic [ENTRIES*ADDR_W-1:0] tags,

  // Memory write port
  output logic                      mw_valid,
  input  logic                      mw_ready,
  output logic [ADDR_W-1:0]         mw_addr,
  output logic [DATA_W-1:0]         mw_data,

  // Acceptance
  output logic                      mw_done_valid,
  output logic [ENTRY_W-1:0]        mw_done_entry
);

  localparam int POINTER_W = $clog2(MW_DEPTH);
  localparam int COUNT_W   = $clog2(MW_DEPTH + 1);

  // ==========================================================================
  // Queue control
  // ==========================================================================

  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   queue_count;
  logic [COUNT_W-1:0]   occupancy;
  logic                 push;
  logic                 pop;
  logic                 load;

  // mw_ready enters here without a capture flop, so it reaches only the
  // load term, the queue counts, the clock-gate enables of the output stage
  // and the acceptance and pop flops.
  assign push = mr_data_valid;
  assign load = !mw_valid || mw_ready;
  assign pop  = load && queue_count != '0;

  // Occupancy counts queued beats and reads issued but not yet queued.
  assign mw_slot_ok = occupancy != COUNT_W'(MW_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      queue_count   <= '0;
      occupancy     <= '0;
      mw_valid      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(pop);
      occupancy   <= occupancy + COUNT_W'(mr_grant) - COUNT_W'(pop);
      if (load) begin
        mw_valid <= queue_count != '0;
      end
    end
  end

  // ==========================================================================
  // Queue storage
  // ==========================================================================

  logic [DATA_W-1:0]  queue_data  [MW_DEPTH];
  logic [ENTRY_W-1:0] queue_entry [MW_DEPTH];

  for (genvar s = 0; s < MW_DEPTH; s++) begin : g_slot
    logic slot_write;

    assign slot_write = push && write_pointer == POINTER_W'(s);

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        slot_clk;
      logic [63:0] slot_word;

      bie_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= mr_data[64*w +: 64];
      end

      assign queue_data[s][64*w +: 64] = slot_word;
    end

    always_ff @(posedge clk) begin
      if (slot_write) begin
        queue_entry[s] <= mr_data_entry;
      end
    end
  end

  // ==========================================================================
  // Queue head
  // ==========================================================================

  // The head slot is held one-hot, once for each output word and once for
  // the entry, so that each copy can sit beside the bits it selects. Each
  // copy holds the head of the last cycle, and a registered pop moves it on,
  // so that mw_ready loads one flop here instead of every copy.
  logic                popped;
  logic [MW_DEPTH-1:0] last_word [WORDS];
  logic [MW_DEPTH-1:0] last_slot;
  logic [MW_DEPTH-1:0] head_word [WORDS];
  logic [MW_DEPTH-1:0] head_slot;
  logic [DATA_W-1:0]   head_data;
  logic [ENTRY_W-1:0]  head_entry;
  logic [ADDR_W-1:0]   head_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped    <= 1'b0;
      last_slot <= MW_DEPTH'(1);
    end else begin
      popped    <= pop;
      last_slot <= head_slot;
    end
  end

  assign head_slot = popped ? {last_slot[MW_DEPTH-2:0], last_slot[MW_DEPTH-1]} : last_slot;

  for (genvar w = 0; w < WORDS; w++) begin : g_head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_word[w] <= MW_DEPTH'(1);
      end else begin
        last_word[w] <= head_word[w];
      end
    end

    assign head_word[w] = popped ? {last_word[w][MW_DEPTH-2:0], last_word[w][MW_DEPTH-1]} : last_word[w];

    always_comb begin
      head_data[64*w +: 64] = '0;
      for (int s = 0; s < MW_DEPTH; s++) begin
        head_data[64*w +: 64] = head_data[64*w +: 64] | (queue_data[s][64*w +: 64] & {64{head_word[w][s]}});
      end
    end
  end

  always_comb begin
    head_entry = '0;
    for (int s = 0; s < MW_DEPTH; s++) begin
      head_entry = head_entry | (queue_entry[s] & {ENTRY_W{head_slot[s]}});
    end
  end

  // The entry cannot free before its write is accepted, so its tag holds.
  always_comb begin
    head_addr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_addr = head_addr | (tags[ADDR_W*e +: ADDR_W] & {ADDR_W{head_entry == ENTRY_W'(e)}});
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic [ENTRY_W-1:0] output_entry;

  for (genvar w = 0; w < WORDS; w++) begin : g_output
    logic        output_clk;
    logic [63:0] output_word;

    bie_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (pop),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_word <= head_data[64*w +: 64];
    end

    assign mw_data[64*w +: 64] = output_word;
  end

  logic address_clk;

  bie_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    mw_addr      <= head_addr;
    output_entry <= head_entry;
  end

  // ==========================================================================
  // Acceptance report
  // ==========================================================================

  // Acceptance is reported a cycle late, to keep mw_ready off the path into
  // the lookup resolve. The entry frees at the earliest a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mw_done_valid <= 1'b0;
    end else begin
      mw_done_valid <= mw_valid && mw_ready;
    end
  end

  always_ff @(posedge clk) begin
    mw_done_entry <= output_entry;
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

  always @(posedge clk) begin
    if (rst_n && reset_past && reset_seen) begin
      assert (!(push && queue_count == COUNT_W'(MW_DEPTH)));
      assert (!(mr_grant && occupancy == COUNT_W'(MW_DEPTH)));
      assert (queue_count <= occupancy);
      for (int w = 0; w < WORDS; w++) begin
        assert (head_word[w] == head_slot);
      end
      assert (head_slot != '0 && (head_slot & (head_slot - 1'b1)) == '0);
    end
  end

endmodule
