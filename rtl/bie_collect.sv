// ============================================================================
// bie_collect.sv    Response collector and entry counts
// ============================================================================

module bie_collect
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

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

  // Allocation
  input  logic                 alloc_valid,
  input  logic [ENTRY_W-1:0]   alloc_entry,
  input  logic [6:0]           alloc_count,

  // Lookup resolve
  input  logic                 hit_event,
  input  logic [ENTRY_W-1:0]   hit_entry,
  input  logic                 resolve_match,
  input  logic [ENTRY_W-1:0]   resolve_entry,

  // Arms
  input  logic [ENTRIES-1:0]   hit_arm_set,
  input  logic [ENTRIES-1:0]   hit_arm_row,
  input  logic                 hit_arm_count,
  output logic [1:0]           fill_arm_valid,
  output logic [2*ENTRY_W-1:0] fill_arm_entry,
  output logic [2*CORE_W-1:0]  fill_arm_core,
  output logic [2*ENTRIES-1:0] fill_arm_row,
  output logic [2*ENTRIES-1:0] fill_arm_set,
  output logic [2*CORES-1:0]   fill_arm_column,
  input  logic [1:0]           fill_arm_count,

  // Dirty write
  output logic                 dw_request,
  output logic [ENTRY_W-1:0]   dw_entry,
  output logic [LINE_W-1:0]    dw_data,
  input  logic                 dw_grant,

  // Memory write
  output logic                 mr_request,
  output logic [ENTRY_W-1:0]   mr_entry,
  input  logic                 mr_grant,
  input  logic                 mw_done_valid,
  input  logic [ENTRY_W-1:0]   mw_done_entry,

  // Entry state
  output logic                 free_valid,
  output logic [ENTRY_W-1:0]   free_entry,
  output logic [ENTRIES-1:0]   entry_final,
  output logic [ENTRIES-1:0]   entry_freeing,
  output logic                 all_free,
  input  logic                 bist_idle,
  output logic [1:0]           rsp_drop
);

  localparam int SLOTS    = RSP_DEPTH;
  localparam int BANKS    = LINE_W / 64;
  localparam int START_W  = $clog2(CREDIT_START_DELAY);
  localparam int OWED_W   = $clog2(RSP_DEPTH + 2);

  // Lowest set bit of an entry vector, as a one-hot vector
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

  function automatic logic [CORES-1:0] decode_core(input logic [CORE_W-1:0] index);
    logic [CORES-1:0] onehot;
    for (int c = 0; c < CORES; c++) begin
      onehot[c] = index == CORE_W'(c);
    end
    return onehot;
  endfunction

  // ==========================================================================
  // Port bundles
  // ==========================================================================

  logic [1:0]         port_valid;
  logic [ENTRY_W-1:0] port_entry [2];
  logic [CORE_W-1:0]  port_core  [2];
  logic [1:0]         port_kind  [2];
  logic [LINE_W-1:0]  port_data  [2];

  assign port_valid    = {rsp1_valid, rsp0_valid};
  assign port_entry[0] = rsp0_entry;
  assign port_entry[1] = rsp1_entry;
  assign port_core[0]  = rsp0_core;
  assign port_core[1]  = rsp1_core;
  assign port_kind[0]  = rsp0_kind;
  assign port_kind[1]  = rsp1_kind;
  assign port_data[0]  = rsp0_data;
  assign port_data[1]  = rsp1_data;

  // ==========================================================================
  // Response buffers
  // ==========================================================================

  // Each slot captures a response straight from the port. The data banks of
  // a slot open while it is the empty slot that the next response takes,
  // which registers give, so no port reaches a gate enable. They then load
  // whatever the port carries, and the data are read only behind a DIRTY
  // response in the slot.
  logic [SLOTS-1:0]   slot_valid [2];
  logic [ENTRY_W-1:0] slot_entry [2][SLOTS];
  logic [CORE_W-1:0]  slot_core  [2][SLOTS];
  logic [1:0]         slot_kind  [2][SLOTS];
  logic [LINE_W-1:0]  slot_data  [2][SLOTS];
  logic [SLOTS-1:0]   write_slot [2];
  logic [SLOTS-1:0]   read_slot  [2];
  logic [1:0]         pop;

  for (genvar k = 0; k < 2; k++) begin : g_channel
    logic [SLOTS-1:0] capture;
    logic [SLOTS-1:0] open;
    logic [SLOTS-1:0] release_slot;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign capture[s]      = port_valid[k] && write_slot[k][s];
      assign open[s]         = write_slot[k][s] && !slot_valid[k][s];
      assign release_slot[s] = pop[k] && read_slot[k][s];

      always_ff @(posedge clk) begin
        if (capture[s]) begin
          slot_entry[k][s] <= port_entry[k];
          slot_core[k][s]  <= port_core[k];
          slot_kind[k][s]  <= port_kind[k];
        end
      end

      for (genvar w = 0; w < BANKS; w++) begin : g_bank
        logic        bank_clk;
        logic [63:0] word;

        bie_clock_gate u_bank_gate (
          .clk         (clk),
          .enable      (open[s]),
          .test_enable (test_enable),
          .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
          word <= port_data[k][64*w +: 64];
        end

        assign slot_data[k][s][64*w +: 64] = word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[k] <= '0;
        write_slot[k] <= SLOTS'(1);
        read_slot[k]  <= SLOTS'(1);
      end else begin
        slot_valid[k] <= (slot_valid[k] & ~release_slot) | capture;
        if (port_valid[k]) begin
          write_slot[k] <= {write_slot[k][SLOTS-2:0], write_slot[k][SLOTS-1]};
        end
        if (pop[k]) begin
          read_slot[k] <= {read_slot[k][SLOTS-2:0], read_slot[k][SLOTS-1]};
        end
      end
    end

    // The bank gates open for every capture
    always @(posedge clk) begin
      if (rst_n) begin
        assert ((capture & ~open) == '0);
      end
    end
  end

  // ==========================================================================
  // Buffer heads
  // ==========================================================================

  logic [1:0]         head_valid;
  logic [ENTRY_W-1:0] head_entry  [2];
  logic [CORE_W-1:0]  head_core   [2];
  logic [1:0]         head_dirty;
  logic [1:0]         head_fill;
  logic [1:0]         head_clean;
  logic [ENTRIES-1:0] head_select [2];
  logic [ENTRIES-1:0] arm_select  [2];
  logic [CORES-1:0]   head_column [2];
  logic [1:0]         head_open;
  logic [1:0]         head_final;
  logic [1:0]         head_wait;
  logic               second_one;

  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] now_zero;
  logic [ENTRIES-1:0] now_one;
  logic [ENTRIES-1:0] open_entry;
  logic [ENTRIES-1:0] open_live;
  logic [ENTRIES-1:0] wait_live;
  logic [ENTRIES-1:0] hit_now;

  // The head of each buffer is held decoded in its own register, with the
  // entry and the core as one-hot vectors, so the count and P updates start
  // from flops. It loads the next slot at a pop, or the arriving response
  // when the buffer runs empty. The slot stays occupied until the pop, so
  // the credits are unchanged. Kind 3 is reserved and taken as CLEAN.
  // The one-hot entry is held twice to keep the reductions over all
  // entries off the snoop issuer's buffer tree, where they missed setup by
  // 128.7 ps after placement. arm_select drives the issuer's row lookups
  // and gates, and head_select only the logic here. arm_select is cleared
  // with the head, which keeps synthesis from merging the two.
  for (genvar k = 0; k < 2; k++) begin : g_head
    logic [SLOTS-1:0]   next_slot;
    logic               next_valid;
    logic [ENTRY_W-1:0] next_entry;
    logic [CORE_W-1:0]  next_core;
    logic [1:0]         next_kind;
    logic               load;
    logic               from_port;
    logic [ENTRY_W-1:0] load_entry;
    logic [CORE_W-1:0]  load_core;
    logic [1:0]         load_kind;
    logic               load_valid;

    assign next_slot  = {read_slot[k][SLOTS-2:0], read_slot[k][SLOTS-1]};
    assign next_valid = |(slot_valid[k] & next_slot);

    always_comb begin
      next_entry = '0;
      next_core  = '0;
      next_kind  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        next_entry = next_entry | (slot_entry[k][s] & {ENTRY_W{next_slot[s]}});
        next_core  = next_core | (slot_core[k][s] & {CORE_W{next_slot[s]}});
        next_kind  = next_kind | (slot_kind[k][s] & {2{next_slot[s]}});
      end
    end

    // A response written into the slot that becomes the head loads directly
    assign load       = pop[k] || !head_valid[k];
    assign from_port  = pop[k] ? !next_valid : 1'b1;
    assign load_entry = from_port ? port_entry[k] : next_entry;
    assign load_core  = from_port ? port_core[k] : next_core;
    assign load_kind  = from_port ? port_kind[k] : next_kind;
    assign load_valid = from_port ? port_valid[k] : 1'b1;

    // The kind is held qualified by the valid bit, so the flags reach the
    // per-entry counts straight from flops.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[k] <= 1'b0;
        head_dirty[k] <= 1'b0;
        head_fill[k]  <= 1'b0;
        head_clean[k] <= 1'b0;
      end else if (load) begin
        head_valid[k] <= load_valid;
        head_dirty[k] <= load_valid && load_kind == KIND_DIRTY;
        head_fill[k]  <= load_valid && load_kind == KIND_FILLPEND;
        head_clean[k] <= load_valid && load_kind != KIND_DIRTY && load_kind != KIND_FILLPEND;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        head_entry[k]  <= load_entry;
        head_core[k]   <= load_core;
        head_select[k] <= decode_entry(load_entry);
        arm_select[k]  <= decode_entry(load_entry) & {ENTRIES{load_valid}};
        head_column[k] <= decode_core(load_core);
      end
    end

    // bist_idle joins after the reductions, which then do not wait for
    // its buffer tree.
    assign head_open[k]  = bist_idle && |(head_select[k] & open_live);
    assign head_final[k] = |(head_select[k] & dirty & ~hit_now);
    assign head_wait[k]  = bist_idle && head_valid[k] && |(head_select[k] & wait_live);
  end

  assign second_one = |(head_select[1] & now_one);

  // ==========================================================================
  // Response application
  // ==========================================================================

  // Channel 0 is applied first. A channel 1 response that finds its count
  // taken to zero by a CLEAN or FILLPEND response on channel 0 in the same
  // cycle is a stray, like one that names a free entry or an entry already
  // at zero. Behind a channel 0 DIRTY response it waits instead, so that the
  // late write grant never reaches the arms; it is a stray in the next cycle.
  logic [1:0] base_stray;
  logic [1:0] head_held;
  logic [1:0] dirty_candidate;
  logic       same_entry;
  logic       clean_apply;
  logic       last_taken;
  logic       behind_dirty;
  logic [1:0] held_back;
  logic       select_one;
  logic       dirty_turn;
  logic [1:0] dirty_write;
  logic [1:0] applied;
  logic [1:0] stray;

  assign same_entry = head_entry[0] == head_entry[1];

  assign clean_apply  = head_valid[0] && !head_dirty[0] && head_open[0];
  assign last_taken   = same_entry && second_one && clean_apply;
  assign behind_dirty = same_entry && second_one && head_dirty[0] && head_open[0];
  assign held_back[0] = head_wait[0];
  assign held_back[1] = head_wait[1] || behind_dirty;

  for (genvar k = 0; k < 2; k++) begin : g_stray
    assign base_stray[k]      = !head_open[k] && !head_wait[k];
    assign head_held[k]       = resolve_match && resolve_entry == head_entry[k] && head_final[k];
    assign dirty_candidate[k] = head_dirty[k] && head_open[k] && !head_held[k] && !held_back[k];
  end

  // Dirty write select, round robin between the channels. A DIRTY response
  // waits while the lookup in resolve matches its entry with D set, which
  // makes that lookup a HIT that reads the row. A stray DIRTY response, at
  // a head whose entry is not open, is no candidate, so it does not request
  // the write port or take its turn from the other channel.
  assign select_one = dirty_candidate[1] && (!dirty_candidate[0] || dirty_turn);

  assign dw_request = select_one ? head_open[1] && !(same_entry && second_one && clean_apply)
                                 : dirty_candidate[0] && head_open[0];
  assign dw_entry   = select_one ? head_entry[1] : head_entry[0];

  always_comb begin
    dw_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      dw_data = dw_data
              | (slot_data[0][s] & {LINE_W{!select_one && read_slot[0][s]}})
              | (slot_data[1][s] & {LINE_W{select_one && read_slot[1][s]}});
    end
  end

  assign dirty_write[0] = dw_grant && !select_one;
  assign dirty_write[1] = dw_grant && select_one;

  assign applied[0]       = head_valid[0] && !base_stray[0] && !held_back[0]
                         && (!head_dirty[0] || dirty_write[0]);
  assign applied[1]       = head_valid[1] && !base_stray[1] && !held_back[1] && !last_taken
                         && (!head_dirty[1] || dirty_write[1]);
  assign stray[0]         = head_valid[0] && base_stray[0];
  assign stray[1]         = head_valid[1] && (base_stray[1] || last_taken);
  assign pop              = applied | stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_turn <= 1'b0;
    end else if (dw_grant) begin
      dirty_turn <= !select_one;
    end
  end

  // FILLPEND arms
  assign fill_arm_valid[0] = head_fill[0] && head_open[0] && !held_back[0];
  assign fill_arm_valid[1] = head_fill[1] && head_open[1] && !held_back[1] && !last_taken;
  assign fill_arm_entry    = {head_entry[1], head_entry[0]};
  assign fill_arm_core     = {head_core[1], head_core[0]};
  assign fill_arm_row      = {arm_select[1], arm_select[0]};
  assign fill_arm_column   = {head_column[1], head_column[0]};

  // FILLPEND arms by row for the P-vector rows, each from its own entry's
  // flags, because the reduction that forms fill_arm_valid missed setup
  // into the rows by 193.2 ps. A row equals fill_arm_valid masked by the
  // one-hot head: an open entry never waits, and channel 1 yields to
  // channel 0 on the same entry at N = 1.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_arm_set
    assign fill_arm_set[e]           = head_fill[0] && head_select[0][e] && open_entry[e];
    assign fill_arm_set[ENTRIES + e] = head_fill[1] && head_select[1][e] && open_entry[e]
                                    && !(head_valid[0] && head_select[0][e] && now_one[e]);
  end

  // ==========================================================================
  // Entry counts and flags
  // ==========================================================================

  // The arms of a cycle settle late, so their counts are registered per
  // entry and added in the next cycle. count holds N after the last cycle's
  // decrements, and N now is count plus those arms. The flags of N now come
  // from the registered flags of count and the arms in a few gates.
  logic [6:0]         count       [ENTRIES];
  logic [6:0]         count_now   [ENTRIES];
  logic [ENTRIES-1:0] count_zero;
  logic [ENTRIES-1:0] count_one;
  logic [ENTRIES-1:0] count_two;
  logic [ENTRIES-1:0] write_needed;
  logic [2:0]         outstanding [ENTRIES];

  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0] done_select;
  logic [ENTRIES-1:0] free_ready;
  logic [ENTRIES-1:0] dirty_event;

  assign alloc_select = decode_entry(alloc_entry) & {ENTRIES{alloc_valid}};
  assign hit_now      = hit_arm_set;
  assign read_select  = decode_entry(mr_entry);
  assign done_select  = decode_entry(mw_done_entry);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0] added;
    logic       now_two;
    logic       now_three;
    logic       now_four;
    logic [1:0] base_take;
    logic [1:0] dirty_here;
    logic [1:0] with_take;
    logic [1:0] clean_take;
    logic [1:0] base_decrement;
    logic [1:0] with_decrement;
    logic [9:0] base_left;
    logic [9:0] with_left;
    logic [6:0] count_next;
    logic       left_zero;
    logic       left_one;
    logic       left_two;
    logic       clean_zero;
    logic       armed;
    logic       hit_pending;
    logic       reached;
    logic       read_issued;
    logic       write_done;
    logic       freeing;

    // N now
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        added <= '0;
      end else begin
        added <= 2'(hit_arm_count && hit_arm_row[e]) + 2'(fill_arm_count[0] && head_select[0][e])
               + 2'(fill_arm_count[1] && head_select[1][e]);
      end
    end

    assign count_now[e] = count[e] + 7'(added);
    assign now_zero[e]  = count_zero[e] && added == 2'd0;
    assign now_one[e]   = (count_one[e] && added == 2'd0) || (count_zero[e] && added == 2'd1);
    assign now_two      = (count_two[e] && added == 2'd0) || (count_one[e] && added == 2'd1)
                       || (count_zero[e] && added == 2'd2);
    assign now_three    = (count[e] == 7'd3 && added == 2'd0) || (count_two[e] && added == 2'd1)
                       || (count_one[e] && added == 2'd2) || (count_zero[e] && added == 2'd3);
    assign now_four     = (count[e] == 7'd4 && added == 2'd0) || (count[e] == 7'd3 && added == 2'd1)
                       || (count_two[e] && added == 2'd2) || (count_one[e] && added == 2'd3);

    // Decrements of this cycle, from the entry's own flags. The head entry
    // is one-hot, so this matches the channel stray logic without its mux,
    // and two answers to an entry at one take a single count. The flags and
    // the count are formed both without and with the DIRTY write of this
    // cycle, and dw_grant, which settles late, only selects between them.
    assign open_live[e]   = live[e] && !now_zero[e];
    assign wait_live[e]   = live[e] && now_zero[e] && hit_pending;
    assign open_entry[e]  = open_live[e] && bist_idle;
    assign base_take[0]   = open_entry[e] && (head_clean[0] || head_fill[0]) && head_select[0][e];
    assign base_take[1]   = open_entry[e] && (head_clean[1] || head_fill[1]) && head_select[1][e];
    assign dirty_here[0]  = open_entry[e] && head_dirty[0] && head_select[0][e] && !select_one;
    assign dirty_here[1]  = open_entry[e] && head_dirty[1] && head_select[1][e] && select_one;
    assign with_take      = base_take | dirty_here;
    assign clean_take[0]  = open_entry[e] && head_clean[0] && head_select[0][e];
    assign clean_take[1]  = open_entry[e] && head_clean[1] && head_select[1][e];
    assign base_decrement = base_take == 2'b11 ? (now_one[e] ? 2'd1 : 2'd2) : 2'(|base_take);
    assign with_decrement = with_take == 2'b11 ? (now_one[e] ? 2'd1 : 2'd2) : 2'(|with_take);
    assign dirty_event[e] = dw_grant && |dirty_here;

    always_comb begin
      case (base_decrement)
        2'd1:    base_left = {now_one[e], now_two, now_three, count_now[e] - 7'd1};
        2'd2:    base_left = {now_two, now_three, now_four, count_now[e] - 7'd2};
        default: base_left = {now_zero[e], now_one[e], now_two, count_now[e]};
      endcase
      case (with_decrement)
        2'd1:    with_left = {now_one[e], now_two, now_three, count_now[e] - 7'd1};
        2'd2:    with_left = {now_two, now_three, now_four, count_now[e] - 7'd2};
        default: with_left = {now_zero[e], now_one[e], now_two, count_now[e]};
      endcase
    end

    assign {left_zero, left_one, left_two, count_next} = dirty_event[e] ? with_left : base_left;

    // Final for the resolve: D as registered, or N at 0 after this cycle's
    // CLEAN responses. A FILLPEND or DIRTY response of the entry in this
    // cycle keeps its own count, so it leaves the entry not final.
    // The HIT arm of a lookup resolved in the last cycle is applied in this
    // one, and D is cleared with it. Until the arm is counted the entry is
    // neither final nor freeing, and a response that finds N at 0 waits a
    // cycle for the arm.
    assign hit_pending = hit_now[e];

    assign clean_zero     = now_zero[e] || (now_one[e] && (clean_take[0] || clean_take[1]))
                         || (now_two && clean_take == 2'b11);
    assign entry_final[e] = (clean_zero || dirty[e]) && !hit_pending;

    // W is set only when N stays at 0 after the arms of this cycle.
    assign armed   = (hit_arm_count && hit_arm_row[e])
                  || (fill_arm_count[0] && head_select[0][e])
                  || (fill_arm_count[1] && head_select[1][e]);
    assign reached = !now_zero[e] && left_zero && !armed;

    // Write and free
    assign read_issued      = mr_grant && read_select[e];
    assign write_done       = mw_done_valid && done_select[e];
    assign free_ready[e]    = live[e] && now_zero[e] && !write_needed[e] && outstanding[e] == 3'd1
                           && !hit_pending;
    assign freeing          = write_done && free_ready[e];
    assign entry_freeing[e] = freeing;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live[e] <= 1'b0;
      end else if (alloc_select[e]) begin
        live[e] <= 1'b1;
      end else if (freeing) begin
        live[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[e]        <= '0;
        count_zero[e]   <= 1'b1;
        count_one[e]    <= 1'b0;
        count_two[e]    <= 1'b0;
        dirty[e]        <= 1'b0;
        write_needed[e] <= 1'b0;
        outstanding[e]  <= '0;
      end else if (alloc_select[e]) begin
        count[e]        <= alloc_count;
        count_zero[e]   <= alloc_count == 7'd0;
        count_one[e]    <= alloc_count == 7'd1;
        count_two[e]    <= alloc_count == 7'd2;
        dirty[e]        <= 1'b0;
        write_needed[e] <= alloc_count == 7'd0;
        outstanding[e]  <= '0;
      end else begin
        count[e]        <= count_next;
        count_zero[e]   <= left_zero;
        count_one[e]    <= left_one;
        count_two[e]    <= left_two;
        dirty[e]        <= (dirty[e] && !hit_pending) || dirty_event[e];
        // A read issued in the cycle the count reaches zero already sees the final line.
        write_needed[e] <= !read_issued && (write_needed[e] || reached || dirty_event[e]);
        outstanding[e]  <= outstanding[e] + 3'(read_issued) - 3'(write_done);
      end
    end
  end

  // ==========================================================================
  // Freeing
  // ==========================================================================

  // An entry can only reach N = 0, W = 0 with no write outstanding when the
  // acceptance of its last write is reported, so at most one entry frees in
  // a cycle.
  assign free_valid = mw_done_valid && |(done_select & free_ready);
  assign free_entry = mw_done_entry;
  assign all_free   = !(|live);

  // ==========================================================================
  // Memory-write read order
  // ==========================================================================

  logic               read_valid;
  logic [ENTRY_W-1:0] read_entry;
  logic [ENTRIES-1:0] read_candidates;
  logic [ENTRIES-1:0] read_upper;
  logic [ENTRIES-1:0] read_pick;

  // Round robin over W, from the entry after the current request. The pick
  // assumes the current request is granted, which is when it is used.
  always_comb begin
    read_candidates = write_needed & ~(read_select & {ENTRIES{read_valid}});
    for (int e = 0; e < ENTRIES; e++) begin
      read_upper[e] = read_candidates[e] && ENTRY_W'(e) > read_entry;
    end
    read_pick = lowest_entry(|read_upper ? read_upper : read_candidates);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_entry <= '0;
    end else if (!read_valid || mr_grant) begin
      read_valid <= |read_candidates;
      if (|read_candidates) begin
        read_entry <= encode_entry(read_pick);
      end
    end
  end

  assign mr_request = read_valid;
  assign mr_entry   = read_entry;

  // ==========================================================================
  // Response credits
  // ==========================================================================

  logic [START_W-1:0] start_count;
  logic               started;
  logic [1:0]         credit;

  assign started = start_count == START_W'(CREDIT_START_DELAY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else if (!started) begin
      start_count <= start_count + 1'b1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_credit
    logic [OWED_W-1:0] owed;
    logic [OWED_W-1:0] pending;
    logic              grant;

    assign pending = owed + OWED_W'(pop[k]);
    assign grant   = started && pending != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed      <= OWED_W'(RSP_DEPTH);
        credit[k] <= 1'b0;
      end else begin
        owed      <= pending - OWED_W'(grant);
        credit[k] <= grant;
      end
    end
  end

  assign rsp0_credit = credit[0];
  assign rsp1_credit = credit[1];

  // ==========================================================================
  // Drop count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_drop <= '0;
    end else begin
      rsp_drop <= 2'(stray[0]) + 2'(stray[1]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        assert (!(port_valid[k] && (slot_valid[k] & write_slot[k]) != '0));
        assert (head_valid[k] == |(slot_valid[k] & read_slot[k]));
        for (int s = 0; s < SLOTS; s++) begin
          assert (!(head_valid[k] && read_slot[k][s] && slot_entry[k][s] != head_entry[k]));
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        assert (count_zero[e] == (count[e] == 7'd0));
        assert (count_one[e] == (count[e] == 7'd1));
        assert (count_two[e] == (count[e] == 7'd2));
        assert (!(now_zero[e] && (applied[0] && head_select[0][e] || applied[1] && head_select[1][e])));
        assert (dirty_event[e] == (dirty_write[0] && head_select[0][e] || dirty_write[1] && head_select[1][e]));
        assert (!(live[e] && now_zero[e] && !write_needed[e] && outstanding[e] == 3'd0));
        assert (!(mw_done_valid && done_select[e] && outstanding[e] == 3'd0));
        assert (!(mr_grant && read_select[e] && dirty_event[e]));
      end
      for (int k = 0; k < 2; k++) begin
        assert (fill_arm_set[ENTRIES*k +: ENTRIES] == (arm_select[k] & {ENTRIES{fill_arm_valid[k]}}));
        assert (!head_valid[k] || arm_select[k] == head_select[k]);
      end
      assert (!(hit_event && dw_grant && dw_entry == hit_entry));
      assert (!(mr_request && !(|(read_select & write_needed))));
    end
  end

endmodule
