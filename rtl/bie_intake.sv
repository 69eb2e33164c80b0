// ============================================================================
// bie_intake.sv    Victim intake queue and free list
// ============================================================================

module bie_intake
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Victim port
  input  logic                 vic_valid,
  output logic                 vic_ready,
  input  logic [ADDR_W-1:0]    vic_addr,
  input  logic [CORES-1:0]     vic_cv,
  input  logic [LINE_W-1:0]    vic_line,

  // Control
  input  logic                 cfg_intake_enable,
  input  logic                 intake_hold,

  // Queue to the address match
  output logic [1:0]           queue_valid,
  output logic [2*ADDR_W-1:0]  queue_addr,
  output logic                 head_valid,
  output logic [ADDR_W-1:0]    head_addr,
  input  logic                 head_conflict,

  // Write port
  output logic                 iw_request,
  output logic [ENTRY_W-1:0]   iw_entry,
  output logic [LINE_W-1:0]    iw_line,
  input  logic                 iw_grant,

  // Allocation
  output logic                 alloc_valid,
  output logic [ENTRY_W-1:0]   alloc_entry,
  output logic [ADDR_W-1:0]    alloc_addr,
  output logic [CORES-1:0]     alloc_cv,
  output logic [6:0]           alloc_count,

  // Free
  input  logic                 free_valid,
  input  logic [ENTRY_W-1:0]   free_entry,
  output logic                 intake_idle
);

  localparam int BANKS = LINE_W / 64;

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector;
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      below = below | (below << d);
    end
    return vector & ~(below << 1);
  endfunction

  function automatic logic [ENTRY_W-1:0] encode_entry(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index = index | (ENTRY_W'(e) & {ENTRY_W{onehot[e]}});
    end
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] decode_entry(input logic [ENTRY_W-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = index == ENTRY_W'(e);
    end
    return onehot;
  endfunction

  // Adder tree, so the count stays a few adders deep
  function automatic logic [6:0] population(input logic [CORES-1:0] bits);
    logic [6:0] sum [CORES];
    for (int i = 0; i < CORES; i++) begin
      sum[i] = 7'(bits[i]);
    end
    for (int width = CORES / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum[i] = sum[2*i] + sum[2*i+1];
      end
    end
    return sum[0];
  endfunction

  // ==========================================================================
  // Queue slots
  // ==========================================================================

  // Slot 0 is the head. Both slots capture from the port, and slot 1 moves
  // to slot 0 when the head is written. The head loads from the port only
  // while slot 1 is empty, so slot 1's valid bit selects its input and the
  // late write grant only enables the clock.
  logic [1:0]        slot_valid;
  logic [ADDR_W-1:0] slot_addr [2];
  logic [CORES-1:0]  slot_cv   [2];
  logic [LINE_W-1:0] slot_line [2];

  logic accept;
  logic pop;
  logic shift;
  logic port_to_head;
  logic port_to_tail;

  assign accept       = vic_valid && vic_ready;
  assign pop          = iw_grant;
  assign shift        = pop && slot_valid[1];
  assign port_to_head = accept && (!slot_valid[0] || (pop && !slot_valid[1]));
  assign port_to_tail = accept && slot_valid[0] && (!pop || slot_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid[0] <= (slot_valid[0] && !pop) || shift || port_to_head;
      slot_valid[1] <= (slot_valid[1] && !pop) || port_to_tail;
    end
  end

  // Head slot
  logic              head_clk;
  logic [ADDR_W-1:0] head_slot_addr;
  logic [CORES-1:0]  head_slot_cv;

  bie_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (shift || port_to_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_slot_addr <= slot_valid[1] ? slot_addr[1] : vic_addr;
    head_slot_cv   <= slot_valid[1] ? slot_cv[1] : vic_cv;
  end

  assign slot_addr[0] = head_slot_addr;
  assign slot_cv[0]   = head_slot_cv;

  for (genvar w = 0; w < BANKS; w++) begin : g_head_bank
    logic        bank_clk;
    logic [63:0] word;

    bie_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (shift || port_to_head),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= slot_valid[1] ? slot_line[1][64*w +: 64] : vic_line[64*w +: 64];
    end

    assign slot_line[0][64*w +: 64] = word;
  end

  // Tail slot
  logic              tail_clk;
  logic [ADDR_W-1:0] tail_slot_addr;
  logic [CORES-1:0]  tail_slot_cv;

  bie_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (port_to_tail),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_slot_addr <= vic_addr;
    tail_slot_cv   <= vic_cv;
  end

  assign slot_addr[1] = tail_slot_addr;
  assign slot_cv[1]   = tail_slot_cv;

  for (genvar w = 0; w < BANKS; w++) begin : g_tail_bank
    logic        bank_clk;
    logic [63:0] word;

    bie_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (port_to_tail),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      word <= vic_line[64*w +: 64];
    end

    assign slot_line[1][64*w +: 64] = word;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The handover only selects between two values computed from the slots.
  logic intake_open;
  logic ready_after_accept;
  logic ready_after_idle;

  assign intake_open        = cfg_intake_enable && !intake_hold;
  assign ready_after_accept = !slot_valid[0] || (pop && !slot_valid[1]);
  assign ready_after_idle   = !slot_valid[1] || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_ready <= 1'b0;
    end else begin
      vic_ready <= intake_open && (accept ? ready_after_accept : ready_after_idle);
    end
  end

  assign intake_idle = !slot_valid[0] && !slot_valid[1] && !vic_ready;

  // ==========================================================================
  // Free list
  // ==========================================================================

  // The pick register always holds the lowest free entry. The next one is
  // the second lowest when the head is written, unless the entry freed in
  // this cycle is lower still.
  logic [ENTRIES-1:0] free;
  logic               pick_valid;
  logic [ENTRY_W-1:0] pick_entry;
  logic [ENTRIES-1:0] pick_select;
  logic [ENTRIES-1:0] rest;
  logic               second_valid;
  logic [ENTRY_W-1:0] second_entry;
  logic               below_pick;
  logic               below_second;
  logic               free_lower;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] returned;

  assign pick_select  = decode_entry(pick_entry) & {ENTRIES{pick_valid}};
  assign rest         = free & ~pick_select;
  assign second_valid = |rest;
  assign second_entry = encode_entry(lowest_entry(rest));
  assign below_pick   = !pick_valid || free_entry < pick_entry;
  assign below_second = !second_valid || free_entry < second_entry;
  assign free_lower   = free_valid && (pop ? below_second : below_pick);
  assign taken        = pick_select & {ENTRIES{pop}};
  assign returned     = decode_entry(free_entry) & {ENTRIES{free_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free       <= '1;
      pick_valid <= 1'b1;
      pick_entry <= '0;
    end else begin
      free       <= (free & ~taken) | returned;
      pick_valid <= (pop ? second_valid : pick_valid) || free_valid;
      if (free_lower) begin
        pick_entry <= free_entry;
      end else if (pop) begin
        pick_entry <= second_entry;
      end
    end
  end

  // ==========================================================================
  // Head write and allocation
  // ==========================================================================

  assign iw_request  = slot_valid[0] && !head_conflict && pick_valid;
  assign iw_entry    = pick_entry;
  assign iw_line     = slot_line[0];

  assign alloc_valid = iw_grant;
  assign alloc_entry = pick_entry;
  assign alloc_addr  = slot_addr[0];
  assign alloc_cv    = slot_cv[0];
  assign alloc_count = population(slot_cv[0]);

  assign queue_valid = slot_valid;
  assign queue_addr  = {slot_addr[1], slot_addr[0]};
  assign head_valid  = slot_valid[0];
  assign head_addr   = slot_addr[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(iw_grant && !iw_request));
      assert (!(vic_ready && slot_valid[1]));
      assert (!(free_valid && (free & decode_entry(free_entry)) != '0));
      assert (!(pick_valid && (free & pick_select) == '0));
      assert (!(pick_valid && (free & (pick_select - 1'b1)) != '0));
    end
  end

endmodule
