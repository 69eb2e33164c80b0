// ============================================================================
// bie_match.sv    Address tags and lookup pipeline
// ============================================================================

module bie_match
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Lookup port
  input  logic                      lkp_valid,
  input  logic [ADDR_W-1:0]         lkp_addr,
  input  logic [CORE_W-1:0]         lkp_core,
  output logic                      lkp_ready,
  output logic                      lkp_ans_valid,
  output logic [1:0]                lkp_ans,

  // Intake queue
  input  logic [ADDR_W-1:0]         vic_addr,
  input  logic [1:0]                queue_valid,
  input  logic [2*ADDR_W-1:0]       queue_addr,
  input  logic                      head_valid,
  input  logic                      head_slot,
  output logic                      head_conflict,

  // Allocation and free
  input  logic                      alloc_valid,
  input  logic [ENTRY_W-1:0]        alloc_entry,
  input  logic [ADDR_W-1:0]         alloc_addr,
  input  logic                      free_valid,
  input  logic [ENTRY_W-1:0]        free_entry,

  // Entry state
  input  logic [ENTRIES-1:0]        entry_final,
  input  logic [ENTRIES-1:0]        entry_freeing,
  input  logic                      bist_active,

  // Resolve
  output logic                      resolve_match,
  output logic [ENTRY_W-1:0]        resolve_entry,
  output logic                      hit_event,
  output logic [ENTRY_W-1:0]        hit_entry,
  output logic                      hit_arm_valid,
  output logic [ENTRY_W-1:0]        hit_arm_entry,
  output logic [CORE_W-1:0]         hit_arm_core,
  output logic [ENTRIES-1:0]        hit_arm_row,
  output logic [ENTRIES-1:0]        hit_arm_set,
  output logic [CORES-1:0]          hit_arm_column,

  // Tags
  output logic [ENTRIES*ADDR_W-1:0] tags
);

  // ==========================================================================
  // Tags and live bits
  // ==========================================================================

  logic [ADDR_W-1:0]  tag  [ENTRIES];
  logic [ENTRIES-1:0] live;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_tag
    logic              offered;
    logic              allocated;
    logic              tag_clk;
    logic [ADDR_W-1:0] address;

    // alloc_entry is the registered lowest free entry, while alloc_valid
    // settles late. The tag register takes the head address whenever its
    // entry is offered and not live. The tag of an entry that is not live is
    // read nowhere: the compares here are qualified by live, and the snoop
    // and memory-write stages read only entries that are live.
    assign offered   = alloc_entry == ENTRY_W'(e) && !live[e];
    assign allocated = alloc_valid && alloc_entry == ENTRY_W'(e);

    bie_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (offered),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      address <= alloc_addr;
    end

    assign tag[e] = address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[e] <= 1'b0;
      end else if (allocated) begin
        live[e] <= 1'b1;
      end else if (entry_freeing[e]) begin
        live[e] <= 1'b0;
      end
    end

    assign tags[ADDR_W*e +: ADDR_W] = tag[e];

    // An allocation never names a live entry, so the gate covers it.
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(allocated && live[e]));
      end
    end
  end

  // ==========================================================================
  // Intake head check
  // ==========================================================================

  // Each slot holds the live entries that matched its address when it was
  // captured, compared straight from vic_addr, so the head's check needs no
  // compare of its own. An entry leaves the list when it frees, before it
  // can be written again. The only entry that can go live while a victim is
  // queued is the one allocated by the head in front of it, whose address
  // is still in the slot just left, so it is compared on its own in the
  // next cycle and then added to the list.
  logic [ENTRIES-1:0] capture_match;
  logic [ENTRIES-1:0] slot_match [2];
  logic [ENTRIES-1:0] head_match;
  logic               recent_valid;
  logic [ENTRY_W-1:0] recent_entry;
  logic               recent_same;
  logic [ENTRIES-1:0] recent_row;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      capture_match[e] = live[e] && !entry_freeing[e] && tag[e] == vic_addr;
      recent_row[e]    = recent_entry == ENTRY_W'(e);
    end
  end

  assign recent_same = recent_valid && queue_addr[0 +: ADDR_W] == queue_addr[ADDR_W +: ADDR_W];

  for (genvar s = 0; s < 2; s++) begin : g_slot_match
    always_ff @(posedge clk) begin
      if (!queue_valid[s]) begin
        slot_match[s] <= capture_match;
      end else begin
        slot_match[s] <= (slot_match[s] & ~entry_freeing) | (recent_row & {ENTRIES{recent_same}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_entry <= alloc_entry;
  end

  assign head_match    = head_slot ? slot_match[1] : slot_match[0];
  assign head_conflict = head_valid && (|head_match || recent_same);

  // ==========================================================================
  // Cycle 0: capture
  // ==========================================================================

  logic              valid_1;
  logic [ADDR_W-1:0] addr_1;
  logic [CORE_W-1:0] core_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ready <= 1'b0;
      valid_1   <= 1'b0;
    end else begin
      lkp_ready <= 1'b1;
      valid_1   <= lkp_valid && lkp_ready;
    end
  end

  always_ff @(posedge clk) begin
    addr_1 <= lkp_addr;
    core_1 <= lkp_core;
  end

  // ==========================================================================
  // Cycle 1: compare
  // ==========================================================================

  logic [ENTRIES-1:0] tag_match;
  logic [ENTRY_W-1:0] match_index;
  logic               queue_match;

  always_comb begin
    match_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      tag_match[e] = live[e] && tag[e] == addr_1;
      match_index  = match_index | (ENTRY_W'(e) & {ENTRY_W{tag_match[e]}});
    end
  end

  assign queue_match = (queue_valid[0] && queue_addr[0 +: ADDR_W] == addr_1)
                    || (queue_valid[1] && queue_addr[ADDR_W +: ADDR_W] == addr_1);

  logic               valid_2;
  logic               queued_2;
  logic               matched_2;
  logic [ENTRIES-1:0] match_2;
  logic [ENTRY_W-1:0] entry_2;
  logic [CORE_W-1:0]  core_2;
  logic [CORES-1:0]   column_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    queued_2  <= queue_match;
    matched_2 <= |tag_match;
    match_2   <= tag_match;
    entry_2   <= match_index;
    core_2    <= core_1;
    for (int c = 0; c < CORES; c++) begin
      column_2[c] <= core_1 == CORE_W'(c);
    end
  end

  // ==========================================================================
  // Cycle 2: resolve
  // ==========================================================================

  // An entry freed at the end of cycle 1 has dropped its live bit, and one
  // freeing in this cycle answers MISS.
  logic [ENTRIES-1:0] match_live;
  logic               live_hit;
  logic               freeing_match;
  logic               answer_hit;
  logic [1:0]         answer;

  assign match_live    = match_2 & live;
  assign live_hit      = |(match_live & entry_final);
  assign freeing_match = free_valid && free_entry == entry_2;
  assign answer_hit    = !bist_active && !queued_2 && live_hit;
  assign hit_event     = valid_2 && answer_hit && !freeing_match;

  always_comb begin
    if (bist_active) begin
      answer = ANS_MISS;
    end else if (queued_2) begin
      answer = ANS_STALL;
    end else if (!(|match_live) || freeing_match) begin
      answer = ANS_MISS;
    end else if (live_hit) begin
      answer = ANS_HIT;
    end else begin
      answer = ANS_STALL;
    end
  end

  assign resolve_match = valid_2 && matched_2 && !queued_2;
  assign resolve_entry = entry_2;
  assign hit_entry     = entry_2;

  // ==========================================================================
  // Cycle 3: HIT arm
  // ==========================================================================

  // The arm of a HIT is applied one cycle after the resolve, from registers,
  // to keep the resolve out of the count and P updates. The collector holds
  // the entry not final and not freeing in that cycle. hit_arm_set is the
  // row qualified by the HIT in a register of its own, for that hold alone.
  // Formed from hit_arm_valid, whose fanout spans the issuer and the read
  // pipeline, the hold missed setup into the macro read enables by 43.2 ps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_arm_valid <= 1'b0;
      hit_arm_set   <= '0;
    end else begin
      hit_arm_valid <= hit_event;
      hit_arm_set   <= match_2 & {ENTRIES{hit_event}};
    end
  end

  always_ff @(posedge clk) begin
    hit_arm_entry  <= entry_2;
    hit_arm_core   <= core_2;
    hit_arm_row    <= match_2;
    hit_arm_column <= column_2;
  end

  // ==========================================================================
  // Cycle 3: answer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_ans_valid <= 1'b0;
      lkp_ans       <= ANS_MISS;
    end else begin
      lkp_ans_valid <= valid_2;
      lkp_ans       <= valid_2 ? answer : ANS_MISS;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(valid_2 && (match_2 & (match_2 - 1'b1)) != '0));
      assert (!(alloc_valid && head_conflict));
    end
  end

  // The kept lists answer as a compare of the head with every live tag would.
  always @(posedge clk) begin : head_check
    logic [ADDR_W-1:0] address;
    logic              direct;
    address = head_slot ? queue_addr[ADDR_W +: ADDR_W] : queue_addr[0 +: ADDR_W];
    direct  = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      direct = direct || (live[e] && tag[e] == address);
    end
    if (rst_n) begin
      assert (head_conflict == (head_valid && direct));
    end
  end

endmodule
