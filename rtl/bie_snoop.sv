// ============================================================================
// bie_snoop.sv    Pending snoop vectors and snoop issue
// ============================================================================

module bie_snoop
  import bie_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Allocation
  input  logic                      alloc_valid,
  input  logic [ENTRY_W-1:0]        alloc_entry,
  input  logic [CORES-1:0]          alloc_cv,

  // Arms
  input  logic                      hit_arm_valid,
  input  logic [ENTRY_W-1:0]        hit_arm_entry,
  input  logic [CORE_W-1:0]         hit_arm_core,
  input  logic [ENTRIES-1:0]        hit_arm_row,
  input  logic [CORES-1:0]          hit_arm_column,
  output logic                      hit_arm_count,
  input  logic [1:0]                fill_arm_valid,
  input  logic [2*ENTRY_W-1:0]      fill_arm_entry,
  input  logic [2*CORE_W-1:0]       fill_arm_core,
  input  logic [2*ENTRIES-1:0]      fill_arm_row,
  input  logic [2*ENTRIES-1:0]      fill_arm_set,
  input  logic [2*CORES-1:0]        fill_arm_column,
  output logic [1:0]                fill_arm_count,

  // Tags
  input  logic [ENTRIES*ADDR_W-1:0] tags,

  // Snoop channels
  output logic                      snp0_valid,
  output logic [ADDR_W-1:0]         snp0_addr,
  output logic [CORE_W-1:0]         snp0_core,
  output logic [ENTRY_W-1:0]        snp0_entry,
  input  logic                      snp0_credit,
  output logic                      snp1_valid,
  output logic [ADDR_W-1:0]         snp1_addr,
  output logic [CORE_W-1:0]         snp1_core,
  output logic [ENTRY_W-1:0]        snp1_entry,
  input  logic                      snp1_credit
);

  // Channel k serves the pairs whose entry and core parities differ by k,
  // so each channel sees one half of every row.
  localparam int HALF   = CORES / 2;
  localparam int HALF_W = $clog2(HALF);
  localparam int CREDIT_W = $clog2(SNP_CREDITS + 1);

  function automatic logic [ENTRIES-1:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector;
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      below = below | (below << d);
    end
    return vector & ~(below << 1);
  endfunction

  function automatic logic [HALF-1:0] lowest_core(input logic [HALF-1:0] vector);
    logic [HALF-1:0] below;
    below = vector;
    for (int d = 1; d < HALF; d = d * 2) begin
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

  function automatic logic [HALF_W-1:0] encode_core(input logic [HALF-1:0] onehot);
    logic [HALF_W-1:0] index;
    index = '0;
    for (int i = 0; i < HALF; i++) begin
      index = index | (HALF_W'(i) & {HALF_W{onehot[i]}});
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

  // ==========================================================================
  // Arms
  // ==========================================================================

  // Arm 0 is the HIT, arms 1 and 2 the FILLPEND responses of channels 0
  // and 1. Rows and columns arrive as registered one-hot vectors, and
  // arm_set gives each arm's row already qualified by its valid.
  logic [2:0]         arm_valid;
  logic [ENTRY_W-1:0] arm_entry   [3];
  logic [CORE_W-1:0]  arm_core    [3];
  logic [ENTRIES-1:0] arm_row     [3];
  logic [ENTRIES-1:0] arm_set     [3];
  logic [CORES-1:0]   arm_column  [3];
  logic [2:0]         arm_new;

  assign arm_valid     = {fill_arm_valid, hit_arm_valid};
  assign arm_set[0]    = hit_arm_row & {ENTRIES{hit_arm_valid}};
  assign arm_set[1]    = fill_arm_set[0 +: ENTRIES];
  assign arm_set[2]    = fill_arm_set[ENTRIES +: ENTRIES];
  assign arm_entry[0]  = hit_arm_entry;
  assign arm_core[0]   = hit_arm_core;
  assign arm_row[0]    = hit_arm_row;
  assign arm_column[0] = hit_arm_column;
  assign arm_entry[1]  = fill_arm_entry[0 +: ENTRY_W];
  assign arm_core[1]   = fill_arm_core[0 +: CORE_W];
  assign arm_row[1]    = fill_arm_row[0 +: ENTRIES];
  assign arm_column[1] = fill_arm_column[0 +: CORES];
  assign arm_entry[2]  = fill_arm_entry[ENTRY_W +: ENTRY_W];
  assign arm_core[2]   = fill_arm_core[CORE_W +: CORE_W];
  assign arm_row[2]    = fill_arm_row[ENTRIES +: ENTRIES];
  assign arm_column[2] = fill_arm_column[CORES +: CORES];

  // ==========================================================================
  // Pending vectors
  // ==========================================================================

  // P is data behind the allocated bits, which only reset clears. A freed
  // entry always leaves an empty row, because its count reached zero. The
  // entry stage moves a half row out of P into its channel, so a pending
  // pair is in P, in a channel's next or current row, or nowhere. An arm
  // sets a clear bit of P unless its pair is held in a channel, which is
  // read from the stage registers alone. A held pair that leaves in the
  // cycle of its arm stays in its stage instead. A bit already set is left
  // to the move, so the set needs no lookup of P.
  logic [CORES-1:0]   pending [ENTRIES];
  logic [ENTRIES-1:0] allocated;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] alloc_row;
  logic [ENTRIES-1:0] take [2];
  logic [ENTRIES-1:0] may_take [2];
  logic [1:0]         next_valid;
  logic [ENTRY_W-1:0] next_entry  [2];
  logic [ENTRIES-1:0] next_select [2];
  logic [HALF-1:0]    next_bits   [2];
  logic [1:0]         row_busy;
  logic [ENTRY_W-1:0] row_entry   [2];
  logic [ENTRIES-1:0] row_select  [2];
  logic [HALF-1:0]    row_bits    [2];

  assign alloc_row    = decode_entry(alloc_entry);
  assign alloc_select = alloc_row & {ENTRIES{alloc_valid}};

  // Held test of each arm, from registers only. The arm's entry is compared
  // with each stage's entry and the stage bits are masked into the arm's
  // one-hot column, beside the row select, because a select of the stage
  // bits by the arm's core in front of the rows missed setup by 184.5 ps.
  // A stage of channel k holds the cores of parity k ^ (entry parity).
  logic [CORES-1:0] arm_free [3];

  for (genvar a = 0; a < 3; a++) begin : g_held
    logic [1:0]       in_next;
    logic [1:0]       in_row;
    logic [CORES-1:0] held;

    for (genvar k = 0; k < 2; k++) begin : g_channel
      assign in_next[k] = next_valid[k] && next_entry[k] == arm_entry[a];
      assign in_row[k]  = row_busy[k] && row_entry[k] == arm_entry[a];
    end

    for (genvar c = 0; c < CORES; c++) begin : g_bit
      logic channel;

      assign channel = arm_entry[a][0] ^ 1'(c % 2);
      assign held[c] = channel ? (in_next[1] && next_bits[1][c/2]) || (in_row[1] && row_bits[1][c/2])
                               : (in_next[0] && next_bits[0][c/2]) || (in_row[0] && row_bits[0][c/2]);
    end

    assign arm_free[a] = arm_column[a] & ~held;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_row
    logic [CORES-1:0] set;
    logic [CORES-1:0] keep;
    logic             touched;
    logic             row_clk;
    logic [CORES-1:0] row;

    for (genvar c = 0; c < CORES; c++) begin : g_bit
      assign set[c]  = (arm_set[0][e] && arm_free[0][c])
                    || (arm_set[1][e] && arm_free[1][c])
                    || (arm_set[2][e] && arm_free[2][c]);
      assign keep[c] = !take[(e % 2) ^ (c % 2)][e];
    end

    // The gate opens on a superset of the row's changes, taken from
    // registered state only: the entry on offer for allocation, the rows
    // named by the three arms, and the rows that either entry stage may take.
    // A row that the gate opens without a change keeps its value, since set
    // is empty and keep is all ones, so the superset changes no state.
    assign touched = alloc_row[e] || arm_row[0][e] || arm_row[1][e] || arm_row[2][e]
                  || may_take[0][e] || may_take[1][e];

    bie_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (touched),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    // An arm of a clear bit wins over the move of its half row
    always_ff @(posedge row_clk) begin
      if (alloc_select[e]) begin
        row <= alloc_cv;
      end else begin
        row <= (set & ~row) | (row & keep);
      end
    end

    assign pending[e] = row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated[e] <= 1'b0;
      end else if (alloc_select[e]) begin
        allocated[e] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Snoop channels
  // ==========================================================================

  logic [1:0]         credit_port;
  logic               cv_any      [2];
  logic [1:0]         issue;
  logic [ENTRY_W-1:0] work_entry  [2];
  logic [HALF-1:0]    work_low    [2];
  logic [HALF-1:0]    work_armed  [2];
  logic [ADDR_W-1:0]  snoop_addr  [2];
  logic [CORE_W-1:0]  snoop_core  [2];
  logic [ENTRY_W-1:0] snoop_entry [2];
  logic [1:0]         snoop_valid;

  assign credit_port = {snp1_credit, snp0_credit};

  always_comb begin
    cv_any[0] = 1'b0;
    cv_any[1] = 1'b0;
    for (int i = 0; i < HALF; i++) begin
      cv_any[0] = cv_any[0] || alloc_cv[2*i];
      cv_any[1] = cv_any[1] || alloc_cv[2*i+1];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_channel
    logic                credit_seen;
    logic [CREDIT_W-1:0] credits;
    logic                has_credit;
    logic [ENTRIES-1:0]  nonempty;

    // ------------------------------------------------------------------------
    // Half row of each entry for this channel
    // ------------------------------------------------------------------------

    logic [HALF-1:0] half [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_half
      localparam int PARITY = k ^ (e % 2);

      for (genvar i = 0; i < HALF; i++) begin : g_bit
        assign half[e][i] = pending[e][2*i+PARITY];
      end
    end

    // Registered, one cycle old. Only the entry moved at the last edge can
    // have emptied since, and it is in the next row, which the pick skips.
    // Reset clears it with the allocated bits it is formed from, since a
    // reset of one cycle would otherwise leave it holding the entries
    // allocated before the reset.
    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!rst_n) begin
          nonempty[e] <= 1'b0;
        end else if (alloc_select[e]) begin
          nonempty[e] <= cv_any[k ^ (e % 2)];
        end else begin
          nonempty[e] <= allocated[e] && |half[e];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Issue stage: one pair from the current row, else from the next row
    // ------------------------------------------------------------------------

    logic               from_next;
    logic               work_valid;
    logic [ENTRIES-1:0] work_select;
    logic [HALF-1:0]    work_bits;
    logic [HALF-1:0]    rest_bits;
    logic [ADDR_W-1:0]  work_addr;

    assign from_next     = !row_busy[k];
    assign work_valid    = from_next ? next_valid[k] : 1'b1;
    assign work_entry[k] = from_next ? next_entry[k] : row_entry[k];
    assign work_select   = from_next ? next_select[k] : row_select[k];
    assign work_bits     = from_next ? next_bits[k] : row_bits[k];
    assign work_low[k]   = lowest_core(work_bits);
    assign rest_bits     = (work_bits & ~work_low[k]) | work_armed[k];
    assign has_credit    = credits != '0 || credit_seen;
    assign issue[k]      = has_credit && work_valid && |work_bits;

    always_comb begin
      work_addr = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        work_addr = work_addr | (tags[ADDR_W*e +: ADDR_W] & {ADDR_W{work_select[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_busy[k] <= 1'b0;
      end else if (issue[k]) begin
        row_busy[k] <= |rest_bits;
      end
    end

    always_ff @(posedge clk) begin
      if (issue[k]) begin
        row_entry[k]  <= work_entry[k];
        row_select[k] <= work_select;
        row_bits[k]   <= rest_bits;
      end
    end

    // ------------------------------------------------------------------------
    // Entry stage: round robin over entries with pending pairs
    // ------------------------------------------------------------------------

    logic               load;
    logic [ENTRIES-1:0] eligible;
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] choice;
    logic [HALF-1:0]    choice_bits;
    logic [ENTRY_W-1:0] pointer;

    assign load     = !next_valid[k] || (issue[k] && from_next);
    assign eligible = nonempty & ~(next_select[k] & {ENTRIES{next_valid[k]}});
    assign take[k]  = choice & {ENTRIES{load}};

    // choice is one bit of eligible, so take is a subset of eligible.
    assign may_take[k] = eligible;

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        upper[e] = eligible[e] && ENTRY_W'(e) > pointer;
      end
      choice      = lowest_entry(|upper ? upper : eligible);
      choice_bits = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        choice_bits = choice_bits | (half[e] & {HALF{choice[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid[k] <= 1'b0;
        pointer       <= '0;
      end else if (load) begin
        next_valid[k] <= |eligible;
        if (|eligible) begin
          pointer <= encode_entry(choice);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        next_entry[k]  <= encode_entry(choice);
        next_select[k] <= choice;
        next_bits[k]   <= choice_bits;
      end
    end

    // ------------------------------------------------------------------------
    // Credits and snoop register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_seen    <= 1'b0;
        credits        <= '0;
        snoop_valid[k] <= 1'b0;
      end else begin
        credit_seen    <= credit_port[k];
        credits        <= credits + CREDIT_W'(credit_seen) - CREDIT_W'(issue[k]);
        snoop_valid[k] <= issue[k];
      end
    end

    always_ff @(posedge clk) begin
      if (issue[k]) begin
        snoop_entry[k] <= work_entry[k];
        snoop_core[k]  <= {encode_core(work_low[k]), 1'(k) ^ work_entry[k][0]};
        snoop_addr[k]  <= work_addr;
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(credit_seen && credits == CREDIT_W'(SNP_CREDITS)));
        assert (!(issue[k] && !(|(work_select & allocated))));
        for (int e = 0; e < ENTRIES; e++) begin
          assert (!(next_valid[k] && next_select[k][e] && (next_bits[k] & half[e]) != '0));
          assert (!(row_busy[k] && row_select[k][e] && (row_bits[k] & half[e]) != '0));
        end
      end
    end
  end

  assign snp0_valid = snoop_valid[0];
  assign snp0_addr  = snoop_addr[0];
  assign snp0_core  = snoop_core[0];
  assign snp0_entry = snoop_entry[0];
  assign snp1_valid = snoop_valid[1];
  assign snp1_addr  = snoop_addr[1];
  assign snp1_core  = snoop_core[1];
  assign snp1_entry = snoop_entry[1];

  // ==========================================================================
  // Arm counts
  // ==========================================================================

  // A pair is pending when its bit is in P or when a channel holds it and
  // does not issue it in this cycle. The row of P is selected by the one-hot
  // entry before the core bit, so no single mux spans all of P. An arm of a
  // pair that is not pending adds one to N.
  logic [2:0]        arm_pending;
  logic [2:0]        arm_waiting;
  logic [2:0]        arm_issuing;
  logic [2:0]        arm_channel;
  logic [HALF_W-1:0] arm_index [3];

  for (genvar a = 0; a < 3; a++) begin : g_lookup
    logic [CORES-1:0]  row;
    logic              channel;
    logic [HALF_W-1:0] index;
    logic              in_next;
    logic              in_row;
    logic              issuing;

    always_comb begin
      row = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        row = row | (pending[e] & {CORES{arm_row[a][e]}});
      end
    end

    assign channel        = arm_entry[a][0] ^ arm_core[a][0];
    assign index          = arm_core[a][CORE_W-1:1];
    assign in_next        = next_valid[channel] && next_entry[channel] == arm_entry[a]
                         && next_bits[channel][index];
    assign in_row         = row_busy[channel] && row_entry[channel] == arm_entry[a]
                         && row_bits[channel][index];
    assign issuing        = issue[channel] && work_entry[channel] == arm_entry[a] && work_low[channel][index];
    assign arm_waiting[a] = (in_next || in_row) && !issuing;
    assign arm_pending[a] = |(row & arm_column[a]) || arm_waiting[a];
    assign arm_issuing[a] = arm_valid[a] && issuing;
    assign arm_channel[a] = channel;
    assign arm_index[a]   = index;
  end

  assign arm_new = arm_valid & ~arm_pending;

  // An armed pair that leaves in this cycle stays in its stage, where it
  // counts as set in P, so its bit of P is never set from the late issue.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      work_armed[k] = '0;
      for (int a = 0; a < 3; a++) begin
        for (int i = 0; i < HALF; i++) begin
          work_armed[k][i] = work_armed[k][i]
                          || (arm_issuing[a] && arm_channel[a] == 1'(k) && arm_index[a] == HALF_W'(i));
        end
      end
    end
  end

  // Several arms of one pair count once, the FILLPEND arms first
  logic same_fill;
  logic same_hit [2];

  assign same_fill   = arm_entry[1] == arm_entry[2] && arm_core[1] == arm_core[2];
  assign same_hit[0] = arm_entry[0] == arm_entry[1] && arm_core[0] == arm_core[1];
  assign same_hit[1] = arm_entry[0] == arm_entry[2] && arm_core[0] == arm_core[2];

  assign fill_arm_count[0] = arm_new[1];
  assign fill_arm_count[1] = arm_new[2] && !(arm_valid[1] && same_fill);
  assign hit_arm_count     = arm_new[0]
                          && !(arm_valid[1] && same_hit[0])
                          && !(arm_valid[2] && same_hit[1]);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The row gates' enables cover every change of a row.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        assert ((take[k] & ~may_take[k]) == '0);
      end
      assert ((alloc_select & ~alloc_row) == '0);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int a = 0; a < 3; a++) begin
        assert (!(arm_valid[a] && !(|(arm_row[a] & allocated))));
      end
    end
  end

endmodule
