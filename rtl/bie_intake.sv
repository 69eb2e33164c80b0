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
  output logic                 head_slot,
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

  // The two slots keep a victim where it was captured, and the head pointer
  // names the older one. The capture pointer names the slot that takes the
  // next victim, which is empty whenever vic_ready is high, so its gates can
  // open on vic_ready alone and a cycle without a handover changes nothing
  // that is read.
  logic [1:0]        slot_valid;
  logic [ADDR_W-1:0] slot_addr [2];
  logic [CORES-1:0]  slot_cv   [2];
  logic [LINE_W-1:0] slot_line [2];
  logic [6:0]        slot_count [2];
  logic              head_pointer;
  logic              line_pointer;
  logic              capture_pointer;
  logic              accept;
  logic              pop;
  logic              queue_empty;
  logic              queue_full;

  assign accept      = vic_valid && vic_ready;
  assign pop         = iw_grant;
  assign queue_empty = !slot_valid[head_pointer];
  assign queue_full  = slot_valid[0] && slot_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid      <= '0;
      head_pointer    <= 1'b0;
      line_pointer    <= 1'b0;
      capture_pointer <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        slot_valid[s] <= (slot_valid[s] && !(pop && head_pointer == 1'(s)))
                      || (accept && capture_pointer == 1'(s));
      end
      if (pop) begin
        head_pointer <= !head_pointer;
        line_pointer <= !line_pointer;
      end
      if (accept) begin
        capture_pointer <= !capture_pointer;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic              open;
    logic              slot_clk;
    logic [ADDR_W-1:0] address;
    logic [CORES-1:0]  cores;

    assign open = vic_ready && capture_pointer == 1'(s);

    bie_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (open),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      address <= vic_addr;
      cores   <= vic_cv;
    end

    assign slot_addr[s]  = address;
    assign slot_cv[s]    = cores;
    assign slot_count[s] = population(cores);

    for (genvar w = 0; w < BANKS; w++) begin : g_bank
      logic        bank_clk;
      logic [63:0] word;

      bie_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (open),
        .test_enable (test_enable),
        .gated_clk   (bank_clk)
      );

      always_ff @(posedge bank_clk) begin
        word <= vic_line[64*w +: 64];
      end

      assign slot_line[s][64*w +: 64] = word;
    end
  end

  // Head. The line has a pointer of its own, so the select of the 576 line
  // bits does not load the pointer of the address, the cores and the count.
  logic [ADDR_W-1:0] head_slot_addr;
  logic [CORES-1:0]  head_slot_cv;
  logic [6:0]        head_slot_count;
  logic [LINE_W-1:0] head_slot_line;

  assign head_slot_addr  = head_pointer ? slot_addr[1] : slot_addr[0];
  assign head_slot_cv    = head_pointer ? slot_cv[1] : slot_cv[0];
  assign head_slot_count = head_pointer ? slot_count[1] : slot_count[0];
  assign head_slot_line  = line_pointer ? slot_line[1] : slot_line[0];

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The handover only selects between two values computed from the slots.
  logic intake_open;
  logic ready_after_accept;
  logic ready_after_idle;

  assign intake_open        = cfg_intake_enable && !intake_hold;
  assign ready_after_accept = queue_empty || (pop && !queue_full);
  assign ready_after_idle   = !queue_full || pop;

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

  assign iw_request  = !queue_empty && !head_conflict && pick_valid;
  assign iw_entry    = pick_entry;
  assign iw_line     = head_slot_line;

  assign alloc_valid = iw_grant;
  assign alloc_entry = pick_entry;
  assign alloc_addr  = head_slot_addr;
  assign alloc_cv    = head_slot_cv;
  assign alloc_count = head_slot_count;

  assign queue_valid = slot_valid;
  assign queue_addr  = {slot_addr[1], slot_addr[0]};
  assign head_valid  = !queue_empty;
  assign head_slot   = head_pointer;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(iw_grant && !iw_request));
      assert (!(vic_ready && slot_valid[capture_pointer]));
      assert (!(queue_full && head_pointer != capture_pointer));
      assert (!(queue_empty && slot_valid != '0));
      assert (line_pointer == head_pointer);
      assert (!(free_valid && (free & decode_entry(free_entry)) != '0));
      assert (!(pick_valid && (free & pick_select) == '0));
      assert (!(pick_valid && (free & (pick_select - 1'b1)) != '0));
    end
  end

endmodule
