// ============================================================================
// nsanje_bie_tb.sv    Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module nsanje_bie_tb;
  import bie_tb_pkg::*;

  // ==========================================================================
  // Scoreboard sizes
  // ==========================================================================

  localparam int MAXL         = 12288;   // lifetimes of victims
  localparam int MAXV         = 24576;   // line versions
  localparam int MAXA         = 12288;   // line addresses
  localparam int MAXECC       = 256;
  localparam int MAXSCRIPT    = 1024;
  localparam int REG_TIMEOUT  = 200;     // reg_clk cycles

  localparam byte A_FREE   = 0;
  localparam byte A_LLC    = 1;
  localparam byte A_VICTIM = 2;
  localparam byte A_OPEN   = 3;
  localparam byte A_LOST   = 4;

  localparam byte L_OPEN   = 0;
  localparam byte L_CLOSED = 1;
  localparam byte L_LOST   = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  string test_name;
  real   period_ns;
  real   reg_half_ns;
  logic  clk;
  logic  reg_clk;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock runs 0.3% off 10 ns in the reset runs so that its
  // phase against clk drifts; elsewhere it is exact with a fixed offset.
  initial begin
    reg_clk = 1'b0;
    reg_half_ns = 5.0;
    if (test_name == "core_reset" || test_name == "reg_reset") reg_half_ns = 5.015;
    #0.37;
    forever #(reg_half_ns) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic               rst_n;
  logic               reg_rst_n;
  logic               vic_valid;
  logic               vic_ready;
  logic [39:0]        vic_addr;
  logic [63:0]        vic_cv;
  logic [575:0]       vic_line;
  logic               lkp_valid;
  logic [39:0]        lkp_addr;
  logic [5:0]         lkp_core;
  logic               lkp_ready;
  logic               lkp_ans_valid;
  logic [1:0]         lkp_ans;
  logic               hit_valid;
  logic [511:0]       hit_data;
  logic [1:0]         snp_valid;
  logic [39:0]        snp_addr [2];
  logic [5:0]         snp_core [2];
  logic [5:0]         snp_entry [2];
  logic [1:0]         snp_credit;
  logic [1:0]         rsp_valid;
  logic [5:0]         rsp_entry [2];
  logic [5:0]         rsp_core [2];
  logic [1:0]         rsp_kind [2];
  logic [575:0]       rsp_data [2];
  logic [1:0]         rsp_credit;
  logic               mw_valid;
  logic               mw_ready;
  logic [39:0]        mw_addr;
  logic [511:0]       mw_data;
  logic               reg_req;
  logic               reg_ack;
  logic               reg_wr;
  logic [7:0]         reg_addr;
  logic [31:0]        reg_wdata;
  logic [31:0]        reg_rdata;
  logic               scan_en;
  logic [15:0]        scan_in;
  logic [15:0]        scan_out;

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
    .snp0_valid    (snp_valid[0]),
    .snp0_addr     (snp_addr[0]),
    .snp0_core     (snp_core[0]),
    .snp0_entry    (snp_entry[0]),
    .snp0_credit   (snp_credit[0]),
    .snp1_valid    (snp_valid[1]),
    .snp1_addr     (snp_addr[1]),
    .snp1_core     (snp_core[1]),
    .snp1_entry    (snp_entry[1]),
    .snp1_credit   (snp_credit[1]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_entry    (rsp_entry[0]),
    .rsp0_core     (rsp_core[0]),
    .rsp0_kind     (rsp_kind[0]),
    .rsp0_data     (rsp_data[0]),
    .rsp0_credit   (rsp_credit[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_entry    (rsp_entry[1]),
    .rsp1_core     (rsp_core[1]),
    .rsp1_kind     (rsp_kind[1]),
    .rsp1_data     (rsp_data[1]),
    .rsp1_credit   (rsp_credit[1]),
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
  // Failures and progress
  // ==========================================================================

  int cyc = -1;
  int reg_ack_clk_cycle = NONE;
  bit watch_intake_close = 0;
  int last_ready_cycle = -1;
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  // Loop bounds kept in variables, so that the simulator does not unroll them
  int n_cores       = CORES;
  int n_entries_max = 64;
  int n_tries       = 6;
  int n_script      = MAXSCRIPT;
  int n_script_addr = 256;
  int n_kinds       = 16;
  int errors = 0;
  int last_progress = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, message);
    if (errors >= 25) begin
      $display("BENCH FAIL too many failures, run stopped");
      $finish;
    end
  endfunction

  // ==========================================================================
  // SEC-DED (72,64) line code and data patterns
  // ==========================================================================

  int n_bits  = 64;
  int n_words = 8;
  int data_position [64];

  // Data bit i sits at the i-th position in 3..71 that is not a power of two
  initial begin
    int position;
    position = 3;
    for (int i = 0; i < 64; i++) begin
      while ((position & (position - 1)) == 0) position++;
      data_position[i] = position;
      position++;
    end
  end

  // Check bits 0..6 are the XOR of the positions of the set data bits, and
  // check bit 7 makes the parity of all 72 bits even.
  function automatic logic [7:0] check_byte(input logic [63:0] data);
    logic [6:0] hamming;
    hamming = '0;
    for (int i = 0; i < n_bits; i++) begin
      if (data[i]) hamming ^= data_position[i][6:0];
    end
    return {^data ^ ^hamming, hamming};
  endfunction

  function automatic logic [575:0] encode_line(input logic [511:0] data);
    logic [575:0] line;
    line[511:0] = data;
    for (int k = 0; k < n_words; k++) begin
      line[512 + 8 * k +: 8] = check_byte(data[64 * k +: 64]);
    end
    return line;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value >> 31);
    x = x * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    return x ^ (x >> 32);
  endfunction

  // Every version gets its own data; alternating versions toggle nearly
  // every bit, for the power run.
  function automatic logic [511:0] version_data(input int version, input bit alternate_data);
    logic [511:0] data;
    for (int k = 0; k < n_words; k++) begin
      if (alternate_data) begin
        data[64 * k +: 64] = (version[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555)
                             ^ {32'h0, version[31:0]} ^ (64'(k) << 40);
      end else begin
        data[64 * k +: 64] = mix64({32'(version), 32'(k)} ^ 64'h5BD1_E995_0000_0000);
      end
    end
    return data;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ==========================================================================
  // Run settings, changed by the test sequences between cycles
  // ==========================================================================

  int  vic_period       = 0;      // one new victim every vic_period cycles, 0 for none
  int  vic_backlog      = 4;      // victims waiting at the LLC at most
  int  vic_cv_min       = 1;
  int  vic_cv_max       = 3;
  int  vic_dirty_every  = 0;      // every Nth victim has a modified core
  int  vic_dirty_pct    = 0;
  int  vic_fill_pct     = 0;      // a cv core with the LLC's fill in flight
  int  vic_inv_pct      = 0;      // a cv core that dropped its copy
  int  vic_zero_pct     = 0;      // empty core-valid vector
  int  vic_reuse_pct    = 0;      // reuse an address the LLC installed again
  int  lkp_pct          = 0;
  int  lkp_live_pct     = 60;
  int  lkp_queued_pct   = 20;
  int  lkp_per_life     = 1000;
  int  lkp_final_pct    = 0;      // lookups of recent lines with every response in
  int  focus_every      = 0;      // follow every Nth victim with a lookup each cycle
  int  focus_after      = 10;
  int  lat_min          = 3;
  int  lat_max          = 3;
  int  credit_delay_min = 3;
  int  credit_delay_max = 3;
  int  fill_delay       = 2;
  int  script_fill      = 2;      // hit data to fill in the directed sequences
  int  modify_pct       = 0;
  int  reserved_pct     = 0;
  int  install_pct      = 50;
  int  same_channel_pct = 50;
  bit  hold_all         = 0;
  int  burst_hold       = 0;      // responses held for this many cycles, then released as long
  int  burst_release    = 0;
  int  mw_mode          = 0;      // 0 high, 1 random, 2 bursts, 3 set by the sequence
  int  mw_high_pct      = 100;
  int  mw_low_min       = 0;
  int  mw_low_max       = 0;
  int  mw_high_min      = 0;
  int  mw_high_max      = 0;
  bit  mw_level         = 1;
  bit  alternate        = 0;
  bit  correct_en       = 1;
  bit  intake_open      = 1;
  bit  directed_mesh    = 0;      // fixed latencies of the directed sequences
  int  mesh_offset      = 0;      // mesh stop's reset release against the block's

  // ==========================================================================
  // Addresses, cores, lifetimes and versions
  // ==========================================================================

  logic [39:0] a_addr   [MAXA];
  byte         a_state  [MAXA];
  int          a_life   [MAXA];
  int          a_lookups[MAXA];
  logic [63:0] a_request[MAXA];
  int          addr_index [logic [39:0]];
  int          n_addr = 0;
  int          llc_pool [$];

  byte         c_state   [MAXA * CORES];
  int          c_version [MAXA * CORES];
  bit          c_modify  [MAXA * CORES];

  int          l_addr      [MAXL];
  int          l_handover  [MAXL];
  int          l_entry     [MAXL];
  byte         l_status    [MAXL];
  int          l_newest    [MAXL];
  int          l_beats     [MAXL];
  int          l_bound     [MAXL];
  int          l_last_beat [MAXL];
  int          l_hit_last  [MAXL];
  int          l_last_write[MAXL];
  logic [63:0] l_cores     [MAXL];
  int          l_prev      [MAXL];     // older open victim of the same address, or -1
  int          l_next      [MAXL];
  int          l_first_snoop [MAXL];
  int          n_life = 0;

  int           v_source    [MAXV];     // ECC case, or -1 for a data pattern
  bit           v_alternate [MAXV];
  bit           v_ce        [MAXV];
  bit           v_ue        [MAXV];
  bit           v_dirty     [MAXV];
  int           v_prev      [MAXV];
  int           v_send      [MAXV];
  int           v_accept    [MAXV];
  int           v_order     [MAXV];
  int           n_version = 0;

  int           entry_owner [64];

  // flags(ue,ce) raw[511:0] corrected[511:0] line[575:0], from the model
  logic [1607:0] ecc_mem [MAXECC];

  // One record per (lifetime, core) that was ever armed on it
  typedef struct packed {
    logic [31:0]      arms;
    logic [31:0]      snoops;
    logic [31:0]      resps;
    logic [2:0][31:0] recent_r;      // send cycles of the last three responses
    logic [2:0][1:0]  recent_kind;
    logic [31:0]      hit_t0;
    logic [31:0]      hit_cover;
    logic [31:0]      fill_r;
    logic [31:0]      fill_cover;
    logic [31:0]      hit_snoops;
    logic [7:0][31:0] unanswered;
    logic [3:0]       head;
    logic [3:0]       pending;
    logic             cv;
  } holder_t;

  holder_t holders [int];

  function automatic int new_address(input byte state);
    int index;
    logic [39:0] value;
    index = n_addr++;
    if (index >= MAXA) begin
      fail("bench address table full");
      $finish;
    end
    if (alternate) value = (index[0] ? 40'hAA_AAAA_AAAA : 40'h55_5555_5555) ^ 40'(index);
    else           value = 40'h12_3456_7000 ^ (40'(index) * 40'h00_0009_E377);
    a_addr[index]    = value;
    a_state[index]   = state;
    a_life[index]    = -1;
    a_lookups[index] = 0;
    a_request[index] = '0;
    addr_index[value] = index;
    for (int c = 0; c < n_cores; c++) begin
      c_state[index * CORES + c]  = CORE_INV;
      c_modify[index * CORES + c] = 1'b0;
    end
    return index;
  endfunction

  // Data of a version is made when it is needed, from its number or from
  // the ECC case it was given, to keep wide copies out of the scoreboard.
  function automatic int add_version(input int source);
    int v;
    v = n_version++;
    if (v >= MAXV) begin
      fail("bench version table full");
      $finish;
    end
    v_source[v]    = source;
    v_alternate[v] = alternate;
    v_ce[v]        = source >= 0 ? ecc_mem[source][1600] : 1'b0;
    v_ue[v]        = source >= 0 ? ecc_mem[source][1601] : 1'b0;
    v_dirty[v]     = 1'b0;
    v_prev[v]      = -1;
    v_send[v]      = NONE;
    v_accept[v]    = NONE;
    v_order[v]     = 0;
    return v;
  endfunction

  function automatic int clean_version();
    return add_version(-1);
  endfunction

  function automatic logic [575:0] version_line(input int v);
    if (v_source[v] >= 0) return ecc_mem[v_source[v]][575:0];
    return encode_line(version_data(v, v_alternate[v]));
  endfunction

  function automatic logic [511:0] expected_data(input int v);
    if (v_source[v] < 0) return version_data(v, v_alternate[v]);
    return correct_en ? ecc_mem[v_source[v]][1087:576] : ecc_mem[v_source[v]][1599:1088];
  endfunction

  function automatic holder_t get_holder(input int life, input int core);
    holder_t h;
    if (holders.exists(life * 64 + core)) return holders[life * 64 + core];
    h = '0;
    h.hit_t0     = NONE;
    h.hit_cover  = NONE;
    h.fill_r     = NONE;
    h.fill_cover = NONE;
    return h;
  endfunction

  function automatic void put_holder(input int life, input int core, input holder_t h);
    holders[life * 64 + core] = h;
    l_cores[life][core] = 1'b1;
  endfunction

  // ==========================================================================
  // Counts for the register checks and reports
  // ==========================================================================

  int expect_ce = 0;
  int expect_ue = 0;
  int expect_drop = 0;
  int handovers = 0;
  int answers_seen = 0;
  int hits_seen = 0;
  int stalls_seen = 0;
  int misses_seen = 0;
  int beats_seen = 0;
  int snoops_seen = 0;
  int responses_sent [4];
  int channel_responses [2];
  int fillpend_sent = 0;
  int twin_fillpend = 0;
  int max_answer_latency = 0;
  int max_hit_latency = 0;
  int longest_stay = 0;
  longint stay_total = 0;
  int stay_count = 0;
  int r13_hits = 0;
  int r13_extra = 0;
  int last_handover = -1;
  int extra_writes = 0;
  int arm_issue_meets = 0;
  int course_changes = 0;

  // ==========================================================================
  // Lookup records, hit data and the mesh stop's snoops
  // ==========================================================================

  typedef struct packed {
    logic [31:0] q;
    logic [31:0] aidx;
    logic [5:0]  core;
    logic [1:0]  expect_answer;
    logic [31:0] tag;
  } lookup_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] version;
    logic [31:0] q;
  } hit_t;

  typedef struct packed {
    logic [31:0] life;
    logic [31:0] aidx;
    logic [5:0]  core;
    logic [5:0]  entry;
    logic [31:0] seen;
    logic [31:0] ready;
    logic        channel;
  } snoop_t;

  typedef struct packed {
    logic [31:0] at;
    logic [31:0] slot;
  } fill_t;

  typedef struct packed {
    logic [31:0] at;
    logic        channel;
    logic [5:0]  entry;
    logic [5:0]  core;
    logic [1:0]  kind;
  } stray_t;

  typedef struct packed {
    logic [31:0] at;          // earliest cycle, or the exact one when exact is set
    logic        exact;
    logic [31:0] aidx;
    logic [5:0]  core;
    logic [1:0]  expect_answer;
    logic [31:0] tag;
  } request_t;

  typedef struct packed {
    logic [31:0] aidx;
    logic [31:0] version;
    logic [63:0] cv;
  } victim_t;

  lookup_t  lookups [$];
  hit_t     hits_due [$];
  snoop_t   mesh [$];
  fill_t    fills [$];
  stray_t   strays [$];
  request_t requests [$];
  victim_t  victims [$];
  int       credit_due [$];       // cycle * 2 + channel
  int       hold_until [int];     // address index * 64 + core
  int       reply_channel [int];
  int       split_channel [int];  // reply channel of a pair's next snoop, alternating
  int       kind_expect [int];    // (address index * 64 + core) * 16 + response number
  int       kind_count [int];
  int       lookup_result [int];  // tag -> answer
  int       next_tag = 1;

  int       owed [2];
  int       dut_credits [2];
  int       credit_history [2][4];   // pulses of the last cycles, for the c+2 rule
  int       rsp_credits [2];
  int       snoop_grant_at;
  bit       credit_enable [2];
  int       credit_force [2];

  // ==========================================================================
  // Lifetimes: certain outstanding snoops, finality and freeing
  // ==========================================================================

  // Responses of one holder that can have been applied by the end of cycle t.
  // CLEAN and FILLPEND apply at E(r+1) at the earliest; a DIRTY response is
  // written at E(r+1) at the earliest but never counts toward the answer in
  // its write cycle.
  function automatic int applied_by(input holder_t h, input int t);
    int count;
    count = h.resps;
    for (int i = 0; i < 3; i++) begin
      if (i < int'(h.resps)) begin
        if (h.recent_kind[i] == DIRTY) begin
          if (int'(h.recent_r[i]) > t - 2) count--;
        end else begin
          if (int'(h.recent_r[i]) > t - 1) count--;
        end
      end
    end
    return count;
  endfunction

  // A core with a snoop certainly counted in N in cycle t, or -1. A snoop is
  // covered by a response only when it left after the arm it answers.
  function automatic int certain_unit(input int life, input int t);
    holder_t h;
    int      done;
    for (int c = 0; c < n_cores; c++) begin
      if (!l_cores[life][c]) continue;
      h = get_holder(life, c);
      done = applied_by(h, t);
      if (int'(h.snoops) > done) return c;
      if (h.cv && done == 0) return c;
      if (h.hit_t0 != NONE && int'(h.hit_t0) <= t - 1 && !(h.hit_cover != NONE && int'(h.hit_cover) <= t - 1))
        return c;
      if (h.fill_r != NONE && !(h.fill_cover != NONE && int'(h.fill_cover) <= t - 1)) return c;
    end
    return -1;
  endfunction

  // Newest version of a lifetime as the block can hold it at the end of cycle t
  function automatic int newest_at(input int life, input int t);
    int v;
    v = l_newest[life];
    while (v_dirty[v] && int'(v_send[v]) > t - 2 && v_prev[v] >= 0) v = v_prev[v];
    return v;
  endfunction

  // D can be set in cycle t: a DIRTY response written after the last HIT
  function automatic bit dirty_possible(input int life, input int t);
    int v;
    v = l_newest[life];
    while (v >= 0 && v_dirty[v]) begin
      if (int'(v_send[v]) <= t - 2) begin
        return l_hit_last[life] == NONE || v_send[v] + 2 >= l_hit_last[life];
      end
      v = v_prev[v];
    end
    return 1'b0;
  endfunction

  function automatic bit can_be_free(input int life, input int t);
    int v;
    if (certain_unit(life, t) >= 0) return 1'b0;
    v = newest_at(life, t);
    return v_accept[v] != NONE && int'(v_accept[v]) <= t;
  endfunction

  int open_lives = 0;
  bit guard_handover = 0;     // the LLC hands over a victim whose address is held

  function automatic int oldest_life(input int life);
    while (life >= 0 && l_prev[life] >= 0) life = l_prev[life];
    return life;
  endfunction

  function automatic bit later_holder(input int life, input int core);
    for (int later = l_next[life]; later >= 0; later = l_next[later]) begin
      if (l_status[later] == L_OPEN && l_cores[later][core]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit owes_snoop(input int life, input int core);
    holder_t h;
    h = get_holder(life, core);
    return h.arms > h.snoops;
  endfunction

  function automatic bit holds_data(input int life, input logic [511:0] data);
    int v;
    v = l_newest[life];
    while (v >= 0) begin
      if (expected_data(v) == data) return 1'b1;
      v = v_prev[v];
    end
    return 1'b0;
  endfunction

  function automatic void close_one(input int life, input int t, input string how);
    int      aidx;
    holder_t h;
    aidx = l_addr[life];
    if (!can_be_free(life, t)) begin
      fail($sformatf("line %0h freed (%s, cycle %0d) with a snoop outstanding or its final data unwritten (core %0d, newest version %0d accepted %0d)",
                     a_addr[aidx], how, t, certain_unit(life, t), newest_at(life, t), v_accept[newest_at(life, t)]));
    end
    for (int c = 0; c < n_cores; c++) begin
      if (l_cores[life][c]) begin
        h = get_holder(life, c);
        if (h.snoops != h.resps) fail($sformatf("line %0h freed with %0d snoops of core %0d unanswered", a_addr[aidx], h.snoops - h.resps, c));
        if (h.hit_t0 != NONE) begin
          r13_hits++;
          if (int'(h.snoops - h.hit_snoops) > 1) r13_extra += int'(h.snoops - h.hit_snoops) - 1;
        end
      end
      // a copy of a later victim of the address belongs to that victim
      if (later_holder(life, c)) continue;
      if (c_state[aidx * CORES + c] != CORE_INV && c_state[aidx * CORES + c] != CORE_REQUEST)
        fail($sformatf("line %0h freed while core %0d still holds it (state %0d)", a_addr[aidx], c, c_state[aidx * CORES + c]));
    end
    // W is set once per return of N to 0 (1 + HITs) and once per DIRTY write
    if (l_beats[life] > l_bound[life]) begin
      extra_writes++;
      if (extra_writes <= 3)
        fail($sformatf("line %0h written %0d times, at most %0d allowed (1 + %0d HIT + DIRTY)", a_addr[aidx], l_beats[life], l_bound[life], l_bound[life] - 1));
    end
    l_status[life]    = L_CLOSED;
    open_lives--;
    if (l_entry[life] >= 0 && entry_owner[l_entry[life]] == life) entry_owner[l_entry[life]] = -1;
    if (l_next[life] >= 0) l_prev[l_next[life]] = -1;
    if (a_life[aidx] == life) begin
      a_life[aidx]  = -1;
      a_state[aidx] = A_FREE;
    end
    if (l_last_write[life] != NONE) begin
      stay_total += longint'(l_last_write[life] - l_handover[life]);
      stay_count++;
      if (l_last_write[life] - l_handover[life] > longest_stay) longest_stay = l_last_write[life] - l_handover[life];
    end
  endfunction

  // An older victim of the address frees before a later one
  function automatic void close_life(input int life, input int t, input string how);
    int older;
    older = oldest_life(life);
    while (older >= 0 && older != life) begin
      if (l_status[older] == L_OPEN) close_one(older, t, {how, ", before a later victim of its address"});
      older = l_next[older];
    end
    close_one(life, t, how);
  endfunction

  function automatic int open_life(input victim_t v, input int h);
    int life;
    int aidx;
    holder_t holder;
    life = n_life++;
    if (life >= MAXL) begin
      fail("bench lifetime table full");
      $finish;
    end
    aidx = v.aidx;
    l_prev[life]        = -1;
    l_next[life]        = -1;
    l_first_snoop[life] = NONE;
    if (a_life[aidx] >= 0) begin
      if (!guard_handover) fail($sformatf("bench: victim %0h handed over while live", a_addr[aidx]));
      l_prev[life]         = a_life[aidx];
      l_next[a_life[aidx]] = life;
    end
    l_addr[life]       = aidx;
    l_handover[life]   = h;
    l_entry[life]      = -1;
    l_status[life]     = L_OPEN;
    open_lives++;
    l_newest[life]     = v.version;
    l_beats[life]      = 0;
    l_bound[life]      = 1;
    l_last_beat[life]  = -1;
    l_hit_last[life]   = NONE;
    l_last_write[life] = NONE;
    l_cores[life]      = '0;
    v_send[v.version]  = h;
    a_life[aidx]       = life;
    a_state[aidx]      = A_OPEN;
    a_lookups[aidx]    = 0;
    for (int c = 0; c < n_cores; c++) begin
      if (v.cv[c]) begin
        holder = get_holder(life, c);
        holder.cv = 1'b1;
        holder.arms = 1;
        put_holder(life, c, holder);
      end
    end
    return life;
  endfunction

  // ==========================================================================
  // Victims at the LLC
  // ==========================================================================

  int victims_made = 0;

  function automatic void set_core(input int aidx, input int core, input byte state, input int fill_at);
    fill_t f;
    c_state[aidx * CORES + core] = state;
    if (state == CORE_MOD) c_version[aidx * CORES + core] = clean_version();
    if (state == CORE_FILL) begin
      f.at   = fill_at;
      f.slot = aidx * CORES + core;
      fills.push_back(f);
    end
  endfunction

  function automatic void make_victim(input int aidx, input logic [63:0] cv, input int version);
    victim_t v;
    v.aidx    = aidx;
    v.version = version;
    v.cv      = cv;
    a_state[aidx] = A_VICTIM;
    victims.push_back(v);
    victims_made++;
  endfunction

  function automatic void random_victim();
    int          aidx;
    int          count;
    int          modified;
    int          first;
    logic [63:0] cv;
    if (vic_reuse_pct > 0 && llc_pool.size() > 0 && chance(vic_reuse_pct)) begin
      int n;
      n = pick(0, llc_pool.size() - 1);
      aidx = llc_pool[n];
      llc_pool.delete(n);
    end else begin
      aidx = new_address(A_LLC);
    end
    first = clean_version();
    cv = '0;
    count = chance(vic_zero_pct) ? 0 : pick(vic_cv_min, vic_cv_max);
    while ($countones(cv) < count) cv[pick(0, CORES - 1)] = 1'b1;
    modified = -1;
    if (count > 0 && ((vic_dirty_every > 0 && victims_made % vic_dirty_every == 0) || chance(vic_dirty_pct))) begin
      modified = pick(0, count - 1);
    end
    count = 0;
    for (int c = 0; c < n_cores; c++) begin
      if (!cv[c]) continue;
      if (count == modified) set_core(aidx, c, CORE_MOD, 0);
      else if (chance(vic_fill_pct)) set_core(aidx, c, CORE_FILL, cyc + pick(2, 40));
      else if (chance(vic_inv_pct)) set_core(aidx, c, CORE_INV, 0);
      else set_core(aidx, c, CORE_SHR, 0);
      count++;
    end
    make_victim(aidx, cv, first);
  endfunction

  // ==========================================================================
  // Directed sequences
  // ==========================================================================

  logic [63:0] script_mem [MAXSCRIPT];
  int          script_pc = 0;
  int          script_base = 0;
  int          script_addr_base = 0;
  bit          script_active = 0;
  logic [63:0] script_cv [256];

  function automatic int script_time(input logic [63:0] r);    return int'(r[63:48]); endfunction
  function automatic int script_op(input logic [63:0] r);      return int'(r[47:44]); endfunction
  function automatic int script_aidx(input logic [63:0] r);    return script_addr_base + int'(r[43:36]); endfunction
  function automatic int script_core(input logic [63:0] r);    return int'(r[35:28]); endfunction
  function automatic int script_arg(input logic [63:0] r);     return int'(r[27:12]); endfunction
  function automatic int script_expect(input logic [63:0] r);  return int'(r[11:8]); endfunction

  // Operations due in cycle y
  function automatic void script_step(input int y);
    logic [63:0] r;
    int          aidx;
    int          core;
    int          slot;
    request_t    q;
    while (script_active && script_pc < MAXSCRIPT) begin
      r = script_mem[script_pc];
      if (script_op(r) == OP_KIND) begin
        kind_expect[(script_aidx(r) * CORES + script_core(r)) * 16 + script_arg(r)] = script_expect(r);
        script_pc++;
        continue;
      end
      if (script_base + script_time(r) > y) break;
      aidx = script_aidx(r);
      core = script_core(r);
      slot = aidx * CORES + core;
      case (script_op(r))
        OP_CORE: begin
          script_cv[r[43:36]][core] = 1'b1;
          case (script_expect(r))
            1:       set_core(aidx, core, CORE_SHR, 0);
            2:       set_core(aidx, core, CORE_MOD, 0);
            3:       set_core(aidx, core, CORE_FILL, script_base + script_arg(r));
            default: set_core(aidx, core, CORE_INV, 0);
          endcase
        end
        OP_VIC: begin
          make_victim(aidx, script_cv[r[43:36]], clean_version());
          script_cv[r[43:36]] = '0;
        end
        OP_LKP: begin
          q.at            = y;
          q.exact         = 1'b1;
          q.aidx          = aidx;
          q.core          = 6'(core);
          q.expect_answer = 2'(script_expect(r));
          q.tag           = 0;
          requests.push_back(q);
        end
        OP_HOLD: begin
          hold_until[slot] = script_base + script_arg(r);
          if (script_expect(r) != 0) reply_channel[slot] = script_expect(r) - 1;
        end
        OP_MWRDY: mw_level = script_arg(r) != 0;
        OP_SCRED: begin
          if (script_arg(r) == 2) credit_force[core & 1]++;
          else credit_enable[core & 1] = script_arg(r) != 0;
        end
        OP_MODIFY: begin
          if (c_state[slot] == CORE_FILL || c_state[slot] == CORE_REQUEST) c_modify[slot] = 1'b1;
          else if (c_state[slot] == CORE_SHR) set_core(aidx, core, CORE_MOD, 0);
          else fail($sformatf("directed sequence: core %0d of line %0h holds nothing to modify", core, a_addr[aidx]));
        end
        OP_SPLIT: split_channel[slot] = 0;
        OP_END: script_active = 0;
        default: fail($sformatf("directed sequence: unknown operation in record %0d", script_pc));
      endcase
      script_pc++;
    end
  endfunction

  // ==========================================================================
  // Checks at the ports
  // ==========================================================================

  function automatic string answer_name(input logic [1:0] a);
    case (a)
      MISS:    return "MISS";
      STALL:   return "STALL";
      HIT:     return "HIT";
      default: return "code 3";
    endcase
  endfunction

  function automatic void check_answer(input lookup_t l, input logic [1:0] answer);
    int      t;
    int      life;
    int      aidx;
    int      unit;
    int      v;
    bit      stall_ok;
    bit      hit_ok;
    bit      miss_ok;
    holder_t h;
    hit_t    due;
    int      slot;

    t    = int'(l.q) + 2;
    aidx = int'(l.aidx);
    slot = aidx * CORES + int'(l.core);
    life = a_life[aidx];
    while (life >= 0 && l_handover[life] > int'(l.q)) life = l_prev[life];

    if (life < 0) begin
      stall_ok = 1'b0;
      hit_ok   = 1'b0;
      miss_ok  = 1'b1;
    end else begin
      unit      = certain_unit(life, t);
      v         = newest_at(life, t);
      stall_ok  = 1'b1;
      hit_ok    = int'(l.q) != l_handover[life] && (unit < 0 || dirty_possible(life, t));
      miss_ok   = int'(l.q) != l_handover[life] && unit < 0 && v_accept[v] != NONE && int'(v_accept[v]) <= t;

      // Still queued behind a live entry of its address: the head writes two
      // cycles after the older entry's last accepted write at the earliest.
      if (l_prev[life] >= 0) begin
        int older_write;
        older_write = l_last_write[l_prev[life]];
        if (older_write == NONE || older_write >= int'(l.q) - 1 || certain_unit(l_prev[life], t) >= 0) begin
          hit_ok  = 1'b0;
          miss_ok = 1'b0;
        end
      end
    end

    if (answer == ANY || (answer == MISS && !miss_ok) || (answer == STALL && !stall_ok) || (answer == HIT && !hit_ok)) begin
      fail($sformatf("lookup of %0h by core %0d in cycle %0d answered %s; allowed:%s%s%s (victim handed over %0d, core %0d outstanding)",
                     a_addr[aidx], l.core, l.q, answer_name(answer), miss_ok ? " MISS" : "", stall_ok ? " STALL" : "",
                     hit_ok ? " HIT" : "", life >= 0 ? l_handover[life] : -1, life >= 0 ? certain_unit(life, t) : -1));
    end
    if (l.expect_answer != ANY && answer != l.expect_answer) begin
      fail($sformatf("directed lookup of %0h by core %0d in cycle %0d answered %s, the model gives %s",
                     a_addr[aidx], l.core, l.q, answer_name(answer), answer_name(l.expect_answer)));
    end
    if (l.tag != 0) lookup_result[int'(l.tag)] = answer;
    a_request[aidx][l.core] = 1'b0;

    case (answer)
      HIT: begin
        hits_seen++;
        if (life >= 0) begin
          h = get_holder(life, l.core);
          h.arms++;
          h.hit_t0     = t;
          h.hit_cover  = NONE;
          h.hit_snoops = h.snoops;
          put_holder(life, l.core, h);
          l_hit_last[life] = t;
          l_bound[life]++;
          v = newest_at(life, t);
          due.cycle   = l.q + 6;
          due.version = v;
          due.q       = l.q;
          hits_due.push_back(due);
          c_state[slot]   = CORE_FILL;
          c_version[slot] = v;
          begin
            fill_t f;
            f.at   = l.q + 6 + (directed_mesh ? script_fill : fill_delay);
            f.slot = slot;
            fills.push_back(f);
          end
        end
      end
      STALL: begin
        stalls_seen++;
        if (c_state[slot] == CORE_REQUEST) c_state[slot] = CORE_INV;
      end
      default: begin
        misses_seen++;
        if (c_state[slot] == CORE_REQUEST) c_state[slot] = CORE_INV;
        if (life >= 0) close_life(life, t, "MISS");
        if (a_state[aidx] == A_FREE && chance(install_pct)) begin
          a_state[aidx] = A_LLC;
          llc_pool.push_back(aidx);
        end
      end
    endcase
  endfunction

  function automatic void check_beat(input int x);
    int aidx;
    int life;
    int v;
    if (!addr_index.exists(mw_addr)) begin
      fail($sformatf("memory write to address %0h that no victim had", mw_addr));
      return;
    end
    aidx = addr_index[mw_addr];
    life = oldest_life(a_life[aidx]);

    // A later victim's write leaves only after the older entry has freed:
    // written at a+2, read at a+4 and on the port at a+9 at the earliest.
    while (life >= 0 && l_next[life] >= 0 && !holds_data(life, mw_data)) begin
      int newer;
      if (l_last_write[life] == NONE || x < l_last_write[life] + 9) begin
        fail($sformatf("memory write of %0h in cycle %0d for the victim handed over in cycle %0d while the entry of the one before it was live (last memory write accepted in cycle %0d)",
                       mw_addr, x, l_handover[l_next[life]], l_last_write[life] == NONE ? -1 : l_last_write[life]));
      end
      newer = l_next[life];
      close_life(life, x - 8, "next victim of its address written to memory");
      life = newer;
    end
    if (life < 0 || l_handover[life] >= x) begin
      fail($sformatf("memory write to %0h with no live victim of that address (state %0d)", mw_addr, a_state[aidx]));
      return;
    end
    v = l_newest[life];
    while (v >= 0 && mw_data != expected_data(v)) v = v_prev[v];
    if (v < 0) begin
      fail($sformatf("memory write to %0h carries data of no version of the line (newest %0d: word 0 %0h, got %0h)",
                     mw_addr, l_newest[life], expected_data(l_newest[life]) [63:0], mw_data[63:0]));
      return;
    end
    if (l_last_beat[life] >= 0 && v_order[v] < v_order[l_last_beat[life]])
      fail($sformatf("memory write to %0h is older than the one before it", mw_addr));
    if (v_send[v] == NONE || int'(v_send[v]) >= x)
      fail($sformatf("memory write to %0h carries a version before it reached the block", mw_addr));
    if (trace) $display("TRACE %0d beat %0h version %0d order %0d", x, mw_addr, v, v_order[v]);
    l_last_beat[life] = v;
    l_beats[life]++;
    l_last_write[life] = x;
    if (v_accept[v] == NONE) v_accept[v] = x;
    expect_ce += v_ce[v];
    expect_ue += v_ue[v];
    beats_seen++;
  endfunction

  function automatic void check_hit_data(input int x);
    hit_t due;
    if (hits_due.size() == 0 || int'(hits_due[0].cycle) != x) begin
      fail("hit_valid without a HIT answered three cycles before");
      return;
    end
    due = hits_due.pop_front();
    if (hit_data != expected_data(due.version)) begin
      fail($sformatf("hit data of the lookup in cycle %0d is not the final line (version %0d, word 0 %0h, got %0h)",
                     due.q, due.version, expected_data(due.version) [63:0], hit_data[63:0]));
    end
    expect_ce += v_ce[due.version];
    expect_ue += v_ue[due.version];
    if (x - int'(due.q) > max_hit_latency) max_hit_latency = x - int'(due.q);
  endfunction

  function automatic void take_snoop(input int k, input int x);
    int      aidx;
    int      life;
    int      e;
    int      other;
    int      credits_two_back;
    holder_t h;
    snoop_t  s;
    int      slot;
    int      due;

    snoops_seen++;
    if (trace) $display("TRACE %0d snoop ch%0d %0h core %0d entry %0d", x, k, snp_addr[k], snp_core[k], snp_entry[k]);

    // a pulse in cycle c pays for a snoop on the port in c+2 at the earliest
    credits_two_back = dut_credits[k] - credit_history[k][0];
    if (credits_two_back <= 0) begin
      fail($sformatf("snoop on channel %0d without a credit received two cycles before", k));
    end
    dut_credits[k]--;

    // Every entry is free after a core reset and each victim takes the
    // lowest free one, so entry e holds a victim only after e + 1 handovers.
    if (int'(snp_entry[k]) >= handovers_since_reset)
      fail($sformatf("snoop on channel %0d names entry %0d core %0d, but only %0d victims were handed over since the core reset released in cycle %0d",
                     k, snp_entry[k], snp_core[k], handovers_since_reset, release_cycle));

    if (!addr_index.exists(snp_addr[k])) begin
      fail($sformatf("snoop of address %0h that no victim had", snp_addr[k]));
      return;
    end
    aidx = addr_index[snp_addr[k]];
    life = oldest_life(a_life[aidx]);

    // A later victim of the address is written, and snooped, only after the
    // older entry has freed, at E(a+1) at the earliest after its last write
    // was accepted in cycle a, so its first snoop comes in a+5 or later.
    while (life >= 0 && l_next[life] >= 0
           && !(owes_snoop(life, snp_core[k]) && (l_entry[life] < 0 || l_entry[life] == snp_entry[k]))) begin
      if (l_last_write[life] == NONE || x < l_last_write[life] + 5) begin
        fail($sformatf("snoop of %0h core %0d entry %0d for the victim handed over in cycle %0d while the entry of the one before it was live (last memory write accepted in cycle %0d)",
                       snp_addr[k], snp_core[k], snp_entry[k], l_handover[l_next[life]], l_last_write[life] == NONE ? -1 : l_last_write[life]));
      end
      other = l_next[life];
      close_life(life, x - 4, "next victim of its address written");
      life = other;
    end
    if (life < 0 || l_handover[life] + 3 > x) begin
      fail($sformatf("snoop of %0h core %0d entry %0d with no live victim of that address", snp_addr[k], snp_core[k], snp_entry[k]));
      return;
    end
    if (l_first_snoop[life] == NONE) l_first_snoop[life] = x;
    e = snp_entry[k];
    if (e >= ENTRIES) fail($sformatf("snoop names entry %0d, beyond the %0d entries", e, ENTRIES));
    if (l_entry[life] < 0) begin
      other = entry_owner[e];
      if (other >= 0 && other != life) begin
        close_life(other, x - 3, "entry reused");
      end
      entry_owner[e] = life;
      l_entry[life]  = e;
    end else if (l_entry[life] != e) begin
      fail($sformatf("snoop of %0h names entry %0d, its other snoops entry %0d", snp_addr[k], e, l_entry[life]));
    end

    h = get_holder(life, snp_core[k]);
    if (h.hit_t0 != NONE && int'(h.hit_t0) + 1 == x) arm_issue_meets++;
    h.snoops++;
    if (h.snoops > h.arms) begin
      fail($sformatf("snoop %0d of %0h core %0d with only %0d arms (cv, HIT or FILLPEND)", h.snoops, snp_addr[k], snp_core[k], h.arms));
    end
    if (h.pending == 8) fail("bench: more than eight snoops of one core unanswered");
    h.unanswered[(h.head + h.pending) % 8] = x;
    h.pending++;
    put_holder(life, snp_core[k], h);

    slot = aidx * CORES + snp_core[k];
    s.life    = life;
    s.aidx    = aidx;
    s.core    = snp_core[k];
    s.entry   = 6'(e);
    s.seen    = x;
    s.ready   = x + (directed_mesh ? 3 : pick(lat_min, lat_max));
    if (split_channel.exists(slot)) begin
      s.channel = split_channel[slot][0];
      split_channel[slot] = 1 - split_channel[slot];
    end else if (reply_channel.exists(slot)) s.channel = reply_channel[slot][0];
    else if (directed_mesh || chance(same_channel_pct)) s.channel = k[0];
    else s.channel = $urandom % 2;
    mesh.push_back(s);

    due = x + (directed_mesh ? 3 : pick(credit_delay_min, credit_delay_max));
    credit_due.push_back(due * 2 + k);
    last_progress = x;
  endfunction

  // ==========================================================================
  // Mesh stop: responses and credits
  // ==========================================================================

  logic [1:0]   nx_rsp_valid;
  logic [5:0]   nx_rsp_entry [2];
  logic [5:0]   nx_rsp_core [2];
  logic [1:0]   nx_rsp_kind [2];
  logic [575:0] nx_rsp_data [2];
  logic [1:0]   nx_snp_credit;
  int           rsp_toggle = 0;
  int           burst_phase = 0;
  bit           burst_holding = 0;
  bit           stray_fill = 0;     // strays beyond ENTRIES in response slots left idle

  function automatic logic [575:0] filler_line();
    rsp_toggle++;
    return rsp_toggle[0] ? {9{64'hAAAA_AAAA_AAAA_AAAA}} : {9{64'h5555_5555_5555_5555}};
  endfunction

  function automatic void send_response(input int k, input int index, input int y);
    snoop_t  s;
    holder_t h;
    int      slot;
    int      v;
    int      answered;
    logic [1:0] kind;
    logic [575:0] data;
    s    = mesh[index];
    mesh.delete(index);
    slot = int'(s.aidx) * CORES + int'(s.core);
    data = filler_line();
    case (c_state[slot])
      CORE_FILL, CORE_REQUEST: kind = FILLPEND;
      CORE_MOD: begin
        kind = DIRTY;
        v = c_version[slot];
        data = version_line(v);
        c_state[slot] = CORE_INV;
      end
      default: begin
        kind = (!directed_mesh && chance(reserved_pct)) ? RESERVED : CLEAN;
        c_state[slot] = CORE_INV;
      end
    endcase

    h = get_holder(int'(s.life), int'(s.core));
    answered = h.unanswered[h.head];
    h.head = (h.head + 1) % 8;
    h.pending--;
    h.recent_r[2]    = h.recent_r[1];
    h.recent_r[1]    = h.recent_r[0];
    h.recent_r[0]    = y;
    h.recent_kind[2] = h.recent_kind[1];
    h.recent_kind[1] = h.recent_kind[0];
    h.recent_kind[0] = (kind == RESERVED) ? CLEAN : kind;
    h.resps++;
    if (h.hit_t0 != NONE && h.hit_cover == NONE && answered >= int'(h.hit_t0) + 2) h.hit_cover = y;
    if (kind == FILLPEND) begin
      h.arms++;
      h.fill_r     = y;
      h.fill_cover = NONE;
      fillpend_sent++;
    end else if (h.fill_r != NONE && h.fill_cover == NONE && answered >= int'(h.fill_r) + 3) begin
      h.fill_cover = y;
    end
    put_holder(int'(s.life), int'(s.core), h);

    if (kind == DIRTY) begin
      v_dirty[v] = 1'b1;
      v_prev[v]  = l_newest[s.life];
      v_order[v] = v_order[l_newest[s.life]] + 1;
      v_send[v]  = y;
      l_newest[s.life] = v;
      l_bound[s.life]++;
    end

    if (trace && credit_force[0] + credit_force[1] > 0) $display("TRACE %0d credits forced", y);
    if (kind_count.exists(slot)) kind_count[slot]++;
    else kind_count[slot] = 1;
    if (kind_expect.exists(slot * 16 + kind_count[slot] - 1)) begin
      // snoop timing is free, so another course is reported, not failed
      if (kind_expect[slot * 16 + kind_count[slot] - 1] != int'(kind)) begin
        course_changes++;
        $display("REPORT cycle %0d: directed sequence took another course: response %0d of core %0d for %0h is kind %0d, the model gives %0d",
                 y, kind_count[slot] - 1, s.core, a_addr[s.aidx], kind, kind_expect[slot * 16 + kind_count[slot] - 1]);
      end
    end

    if (trace) $display("TRACE %0d response ch%0d %0h core %0d entry %0d kind %0d", y, k, a_addr[s.aidx], s.core, s.entry, kind);
    responses_sent[kind]++;
    channel_responses[k]++;
    nx_rsp_valid[k] = 1'b1;
    nx_rsp_entry[k] = s.entry;
    nx_rsp_core[k]  = s.core;
    nx_rsp_kind[k]  = kind;
    nx_rsp_data[k]  = data;
    rsp_credits[k]--;
  endfunction

  function automatic void mesh_step(input int y);
    int      slot;
    bit      blocked;
    bit      answered_pair [int];
    stray_t  st;

    nx_rsp_valid = '0;
    for (int k = 0; k < 2; k++) begin
      nx_rsp_data[k] = alternate ? filler_line() : nx_rsp_data[k];
    end

    // burst mode: hold everything for a while, then let it go
    if (burst_hold > 0) begin
      burst_phase++;
      if (burst_holding && burst_phase >= burst_hold) begin
        burst_holding = 0;
        burst_phase = 0;
      end else if (!burst_holding && burst_phase >= burst_release) begin
        burst_holding = 1;
        burst_phase = 0;
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (rsp_credits[k] == 0) continue;

      // strays of the directed tests go first
      if (strays.size() > 0 && int'(strays[0].at) <= y && strays[0].channel == k[0]) begin
        st = strays.pop_front();
        nx_rsp_valid[k] = 1'b1;
        nx_rsp_entry[k] = st.entry;
        nx_rsp_core[k]  = st.core;
        nx_rsp_kind[k]  = st.kind;
        nx_rsp_data[k]  = filler_line();
        rsp_credits[k]--;
        continue;
      end
      if (hold_all || burst_holding) continue;

      for (int i = 0; i < mesh.size(); i++) begin
        if (mesh[i].channel != k[0] || int'(mesh[i].ready) > y) continue;
        slot = int'(mesh[i].aidx) * CORES + int'(mesh[i].core);
        if (hold_until.exists(slot) && hold_until[slot] > y) continue;
        if (answered_pair.exists(slot) && !split_channel.exists(slot)) continue;
        blocked = 1'b0;
        for (int j = 0; j < i; j++) begin
          if (mesh[j].aidx == mesh[i].aidx && mesh[j].core == mesh[i].core) blocked = 1'b1;
        end
        if (blocked) continue;
        answered_pair[slot] = 1'b1;
        send_response(k, i, y);
        break;
      end
    end
    if (nx_rsp_valid == 2'b11 && nx_rsp_kind[0] == FILLPEND && nx_rsp_kind[1] == FILLPEND
        && nx_rsp_entry[0] == nx_rsp_entry[1] && nx_rsp_core[0] == nx_rsp_core[1]) twin_fillpend++;

    // filler strays beyond ENTRIES
    for (int k = 0; k < 2; k++) begin
      if (!stray_fill || nx_rsp_valid[k] || rsp_credits[k] == 0) continue;
      nx_rsp_valid[k] = 1'b1;
      nx_rsp_entry[k] = 6'(pick(ENTRIES, 63));
      nx_rsp_core[k]  = 6'(pick(0, CORES - 1));
      nx_rsp_kind[k]  = 2'(pick(0, 3));
      nx_rsp_data[k]  = filler_line();
      rsp_credits[k]--;
      expect_drop++;
    end

    // snoop credits back to the block, one pulse a cycle per channel
    nx_snp_credit = '0;
    for (int i = credit_due.size() - 1; i >= 0; i--) begin
      if (credit_due[i] / 2 <= y) begin
        owed[credit_due[i] % 2]++;
        credit_due.delete(i);
      end
    end
    if (y == snoop_grant_at) begin
      owed[0] += SNP_CREDITS;
      owed[1] += SNP_CREDITS;
    end
    for (int k = 0; k < 2; k++) begin
      if (y >= snoop_grant_at && owed[k] > 0 && (credit_enable[k] || credit_force[k] > 0)) begin
        owed[k]--;
        if (!credit_enable[k]) credit_force[k]--;
        nx_snp_credit[k] = 1'b1;
        if (trace) $display("TRACE %0d snoop credit ch%0d", y, k);
      end
    end
  endfunction

  // ==========================================================================
  // LLC: victims and lookups
  // ==========================================================================

  logic         nx_vic_valid = 1'b0;
  logic [39:0]  nx_vic_addr;
  logic [63:0]  nx_vic_cv;
  logic [575:0] nx_vic_line;
  logic         nx_lkp_valid;
  logic [39:0]  nx_lkp_addr;
  logic [5:0]   nx_lkp_core;
  lookup_t      lkp_driven;
  bit           lkp_driven_valid = 0;
  bit           lkp_driven_request = 0;
  bit           lkp_driven_exact = 0;
  int           vic_timer = 0;
  int           focus_aidx = -1;
  int           focus_left = 0;
  int           focus_count = 0;
  int           victims_offered = 0;
  bit           lkp_hold_until_ready = 0;

  function automatic int inv_core(input int aidx);
    int core;
    for (int tries = 0; tries < n_tries; tries++) begin
      core = pick(0, CORES - 1);
      if (c_state[aidx * CORES + core] == CORE_INV && !a_request[aidx][core]) return core;
    end
    return -1;
  endfunction

  function automatic void drive_lookup(input int aidx, input int core, input logic [1:0] expect_answer, input int tag);
    nx_lkp_valid = 1'b1;
    nx_lkp_addr  = a_addr[aidx];
    nx_lkp_core  = 6'(core);
    lkp_driven.aidx          = aidx;
    lkp_driven.core          = 6'(core);
    lkp_driven.expect_answer = expect_answer;
    lkp_driven.tag           = tag;
    lkp_driven_valid         = 1'b1;
    if (c_state[aidx * CORES + core] == CORE_INV) c_state[aidx * CORES + core] = CORE_REQUEST;
    a_request[aidx][core] = 1'b1;
    a_lookups[aidx]++;
  endfunction

  function automatic void llc_step(input int y, input bit ready_now);
    int aidx;
    int core;
    int life;
    int n;
    request_t q;

    // victim offer, held until taken
    if (!nx_vic_valid || vic_accepted) begin
      if (victims.size() > 0) begin
        victim_t v;
        v = victims[0];
        if (focus_every > 0 && focus_left <= 0 && (victims_offered % focus_every) == 0) begin
          focus_aidx = v.aidx;
          focus_left = focus_after;
          focus_count++;
        end
        victims_offered++;
        nx_vic_valid = 1'b1;
        nx_vic_addr  = a_addr[v.aidx];
        nx_vic_cv    = v.cv;
        nx_vic_line  = version_line(v.version);
      end else begin
        nx_vic_valid = 1'b0;
        if (alternate) nx_vic_line = ~nx_vic_line;
      end
    end
    if (vic_period > 0) begin
      vic_timer++;
      if (vic_timer >= vic_period) begin
        vic_timer = 0;
        if (victims.size() < vic_backlog) random_victim();
      end
    end

    // lookup: directed first, then the focus line, then random ones
    nx_lkp_valid       = 1'b0;
    lkp_driven_valid   = 1'b0;
    lkp_driven_request = 1'b0;
    lkp_driven_exact   = 1'b0;
    lkp_driven.q       = y;
    if (requests.size() > 0 && int'(requests[0].at) <= y && (ready_now || lkp_hold_until_ready)) begin
      q = requests[0];
      if (q.exact && int'(q.at) != y) fail("bench: directed lookup missed its cycle");
      if (c_state[q.aidx * CORES + q.core] != CORE_INV || a_request[q.aidx][q.core]) begin
        if (q.exact) fail($sformatf("directed sequence: core %0d of line %0h is not free to look it up", q.core, a_addr[q.aidx]));
        core = inv_core(q.aidx);
        if (core < 0) return;
        requests[0].core = 6'(core);
        q.core = 6'(core);
      end
      drive_lookup(q.aidx, q.core, q.expect_answer, q.tag);
      lkp_driven_request = 1'b1;
      lkp_driven_exact   = q.exact;
      return;
    end
    if (!ready_now) return;

    // the focus line: every cycle from its offer until focus_after cycles past its handover
    if (focus_aidx >= 0 && focus_left > 0) begin
      core = inv_core(focus_aidx);
      if (core >= 0) begin
        drive_lookup(focus_aidx, core, ANY, 0);
        if (a_state[focus_aidx] != A_VICTIM) focus_left--;
        return;
      end
    end
    if (lkp_pct == 0 || !chance(lkp_pct)) return;
    if (lkp_final_pct > 0 && chance(lkp_final_pct)) begin
      for (int back = 1; back <= 24 && back <= n_life; back++) begin
        life = n_life - back;
        aidx = l_addr[life];
        if (l_status[life] != L_OPEN || a_lookups[aidx] >= lkp_per_life) continue;
        if (certain_unit(life, y + 2) >= 0) continue;
        core = inv_core(aidx);
        if (core < 0) continue;
        drive_lookup(aidx, core, ANY, 0);
        return;
      end
    end
    n = int'($urandom % 100);
    if (n < lkp_live_pct + lkp_queued_pct && n_life > 0) begin
      // a recent lifetime, or one further back
      if (n < lkp_queued_pct) life = n_life - 1 - pick(0, 1);
      else life = n_life - 1 - pick(0, 60);
      if (life < 0) life = 0;
      aidx = l_addr[life];
      if (a_state[aidx] == A_LLC || a_state[aidx] == A_VICTIM || a_state[aidx] == A_LOST) return;
      if (a_lookups[aidx] >= lkp_per_life) return;
    end else begin
      if (n_addr == 0) return;
      aidx = pick(0, n_addr - 1);
      if (a_state[aidx] == A_LLC || a_state[aidx] == A_VICTIM || a_state[aidx] == A_LOST) return;
      if (a_state[aidx] == A_OPEN && a_lookups[aidx] >= lkp_per_life) return;
    end
    core = inv_core(aidx);
    if (core < 0) return;
    drive_lookup(aidx, core, ANY, 0);
  endfunction

  // ==========================================================================
  // Memory
  // ==========================================================================

  logic nx_mw_ready;
  int   mw_left = 0;
  bit   mw_burst_level = 1;

  function automatic void memory_step();
    case (mw_mode)
      0: nx_mw_ready = 1'b1;
      1: nx_mw_ready = chance(mw_high_pct);
      2: begin
        if (mw_left <= 0) begin
          mw_burst_level = ~mw_burst_level;
          mw_left = mw_burst_level ? pick(mw_high_min, mw_high_max) : pick(mw_low_min, mw_low_max);
        end
        mw_left--;
        nx_mw_ready = mw_burst_level;
      end
      default: nx_mw_ready = mw_level;
    endcase
  endfunction

  // ==========================================================================
  // Core clock: sample, check, decide
  // ==========================================================================

  bit  port_log = 0;               // cycles of response credits and responses, for directed cases
  int  port_credit_at [2][$];
  int  port_response_at [2][$];
  bit  in_reset = 1;
  int  reset_low_since = 0;
  int  reset_low_last = -3;
  bit  reset_high_seen = 0;
  int  handovers_since_reset = 0;
  int  release_cycle = NONE;      // R, first cycle in which the core logic runs
  bit  vic_accepted = 0;
  int  quiet_since = 0;

  // --------------------------------------------------------------------------
  // Intake queue model for the vic_ready rule
  // --------------------------------------------------------------------------

  // The head write is known from the ports only while no DIRTY response can
  // be waiting for the write port and a free entry certainly exists. Outside
  // such cycles the model loses the queue count, and it takes it up again
  // after two such cycles without a handover, which empty the queue.
  bit ready_model_on = 0;
  bit ready_known    = 0;
  int ready_settled  = 0;
  int ready_expect   = -1;
  int ready_queue [$];
  int ready_checked  = 0;
  int ready_pairs    = 0;
  int rsp_port_count [2];
  int rsp_pulses [2];
  int dirty_index [2];

  function automatic void ready_model_reset();
    ready_known   = 0;
    ready_settled = 0;
    ready_expect  = -1;
    ready_queue.delete();
    for (int k = 0; k < 2; k++) begin
      rsp_port_count[k] = 0;
      rsp_pulses[k]     = 0;
      dirty_index[k]    = -1;
    end
  endfunction

  function automatic bit head_write_certain(input int x);
    int queued;
    if (!ready_model_on || !intake_open || x < release_cycle + 3) return 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (dirty_index[k] >= 0 && dirty_index[k] >= rsp_pulses[k] - RSP_DEPTH) return 1'b0;
    end
    queued = ready_known ? ready_queue.size() : 0;
    return open_lives - queued < ENTRIES;
  endfunction

  function automatic void ready_step(input int x, input bit accepted);
    bit certain;
    int queued;
    bit head_write;
    if (ready_expect >= 0) begin
      ready_checked++;
      if (vic_ready !== ready_expect[0])
        fail($sformatf("vic_ready is %0b, the intake rule gives %0d", vic_ready, ready_expect));
    end
    ready_expect = -1;
    certain = head_write_certain(x);
    if (!certain) begin
      ready_known = 0;
      ready_settled = 0;
    end else begin
      if (!ready_known && ready_settled >= 2) begin
        ready_known = 1;
        ready_queue.delete();
      end
      if (ready_known) begin
        queued = ready_queue.size();
        head_write = queued > 0;
        ready_expect = (queued + int'(accepted) - int'(head_write) < 2) ? 1 : 0;
        if (queued == 1 && accepted && head_write) ready_pairs++;
        if (head_write) void'(ready_queue.pop_front());
      end
      if (accepted) ready_settled = 0;
      else ready_settled++;
    end
    if (accepted && ready_known) ready_queue.push_back(x);

    // responses of this cycle can reach the write port from the next one
    for (int k = 0; k < 2; k++) begin
      if (rsp_valid[k]) begin
        if (rsp_kind[k] == DIRTY) dirty_index[k] = rsp_port_count[k];
        rsp_port_count[k]++;
      end
    end
  endfunction

  function automatic void models_reset();
    for (int life = 0; life < n_life; life++) begin
      if (l_status[life] == L_OPEN) begin
        l_status[life] = L_LOST;
        a_state[l_addr[life]] = A_LOST;
        a_life[l_addr[life]] = -1;
      end
    end
    foreach (victims[i]) a_state[victims[i].aidx] = A_LOST;
    for (int i = 0; i < n_addr; i++) begin
      if (a_state[i] == A_FREE || a_state[i] == A_LLC) begin
        for (int c = 0; c < n_cores; c++) begin
          if (c_state[i * CORES + c] == CORE_REQUEST) c_state[i * CORES + c] = CORE_INV;
        end
        a_request[i] = '0;
      end
    end
    open_lives = 0;
    ready_model_reset();
    llc_pool.delete();
    victims.delete();
    lookups.delete();
    hits_due.delete();
    mesh.delete();
    fills.delete();
    strays.delete();
    requests.delete();
    credit_due.delete();
    hold_until.delete();
    split_channel.delete();
    for (int e = 0; e < n_entries_max; e++) entry_owner[e] = -1;
    owed[0] = 0;
    owed[1] = 0;
    dut_credits[0] = 0;
    dut_credits[1] = 0;
    rsp_credits[0] = 0;
    rsp_credits[1] = 0;
    for (int k = 0; k < 2; k++) for (int i = 0; i < 4; i++) credit_history[k][i] = 0;
    credit_force[0] = 0;
    credit_force[1] = 0;
    expect_ce = 0;
    expect_ue = 0;
    expect_drop = 0;
    nx_vic_valid = 1'b0;
    lkp_driven_valid = 1'b0;
    focus_aidx = -1;
    burst_holding = 0;
    burst_phase = 0;
    stray_fill = 0;
    script_active = 0;
  endfunction

  always @(posedge clk) begin
    int x;
    int k;
    lookup_t l;

    cyc++;
    x = cyc;
    register_watch(x);

    // ------------------------------------------------------------------------
    // Core reset: the LLC, the mesh stop and the memory share rst_n
    // ------------------------------------------------------------------------

    // A reset as short as one cycle loses the transfers of cycles a to a+2,
    // so the ports are left alone until a+2 even when rst_n is already high.
    if (!rst_n || x <= reset_low_last + 2) begin
      if (!rst_n) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_low_since = x;
          handovers_since_reset = 0;
          models_reset();
        end
        reset_low_last = x;
        reset_high_seen = 0;
      end else if (!reset_high_seen) begin
        reset_high_seen = 1;
        release_cycle = x + 2;
      end
      if (!rst_n && x >= reset_low_since + 3 && release_cycle != NONE) begin
        if (vic_ready || lkp_ready || lkp_ans_valid || hit_valid || snp_valid != 0 || rsp_credit != 0 || mw_valid)
          fail("an output of the core domain is high three cycles into a core reset");
      end
      nx_vic_valid  = 1'b0;
      nx_lkp_valid  = 1'b0;
      nx_rsp_valid  = '0;
      nx_snp_credit = '0;
      nx_mw_ready   = 1'b0;
      vic_valid     <= 1'b0;
      lkp_valid     <= 1'b0;
      rsp_valid     <= '0;
      snp_credit    <= '0;
      mw_ready      <= 1'b0;
      if (!rst_n) release_cycle = x + 2;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        // rst_n was first sampled high at the edge ending x, so R = x + 2
        if (!reset_high_seen) release_cycle = x + 2;
        reset_high_seen = 0;
        snoop_grant_at = release_cycle + CREDIT_START_DELAY + mesh_offset;
        last_progress = x;
      end

      // ----------------------------------------------------------------------
      // Outputs of cycle x
      // ----------------------------------------------------------------------

      if (x < release_cycle + 1) begin
        if (vic_ready || lkp_ready) fail("ready high before the core logic runs");
      end
      if (x == release_cycle + 1 && !lkp_ready) fail("lkp_ready not high in the cycle after the core logic starts");
      if (x > release_cycle + 1 && !lkp_ready) fail("lkp_ready low outside reset");
      if (x >= release_cycle && $isunknown({vic_ready, lkp_ready, lkp_ans_valid, hit_valid, snp_valid, rsp_credit, mw_valid, reg_ack}))
        fail("unknown value on a valid, ready or credit output");

      // response credits: four pulses at R+16..R+19 first
      for (k = 0; k < 2; k++) begin
        if (x < release_cycle + CREDIT_START_DELAY && rsp_credit[k]) fail($sformatf("response credit on channel %0d before R+16", k));
        if (x >= release_cycle + CREDIT_START_DELAY && x < release_cycle + CREDIT_START_DELAY + RSP_DEPTH && !rsp_credit[k])
          fail($sformatf("response credit on channel %0d missing in cycle R+%0d", k, x - release_cycle));
        if (port_log && rsp_credit[k]) port_credit_at[k].push_back(x);
        if (port_log && rsp_valid[k]) port_response_at[k].push_back(x);
        if (rsp_credit[k]) begin
          rsp_pulses[k]++;
          rsp_credits[k]++;
          if (rsp_credits[k] > RSP_DEPTH) fail($sformatf("more than %0d response credits granted on channel %0d", RSP_DEPTH, k));
        end
      end

      // handover and lookup acceptance in cycle x
      vic_accepted = vic_valid && vic_ready;
      ready_step(x, vic_accepted);
      if (vic_valid && vic_ready) begin
        victim_t v;
        if (victims.size() == 0) fail("bench: victim taken with none offered");
        else begin
          v = victims.pop_front();
          void'(open_life(v, x));
          if (trace) $display("TRACE %0d handover %0h cv %0h version %0d", x, a_addr[v.aidx], v.cv, v.version);
          handovers++;
          handovers_since_reset++;
          last_handover = x;
          last_progress = x;
        end
      end
      if (lkp_valid && lkp_driven_valid) begin
        if (lkp_driven_request && (lkp_ready || lkp_driven_exact)) void'(requests.pop_front());
        if (lkp_ready) begin
          l = lkp_driven;
          l.q = x;
          lookups.push_back(l);
        end else begin
          // lkp_valid while lkp_ready is low is ignored
          a_request[lkp_driven.aidx][lkp_driven.core] = 1'b0;
          if (c_state[lkp_driven.aidx * CORES + lkp_driven.core] == CORE_REQUEST)
            c_state[lkp_driven.aidx * CORES + lkp_driven.core] = CORE_INV;
          if (lkp_driven_exact) fail("directed lookup not taken: lkp_ready low");
        end
      end

      // answers and hit data
      if (lookups.size() > 0 && int'(lookups[0].q) + 3 < x) begin
        fail($sformatf("no answer in cycle 3 for the lookup of cycle %0d", lookups[0].q));
        void'(lookups.pop_front());
      end
      if (lkp_ans_valid) begin
        answers_seen++;
        last_progress = x;
        if (lookups.size() == 0 || int'(lookups[0].q) + 3 != x) begin
          fail("lkp_ans_valid with no lookup accepted three cycles before");
        end else begin
          l = lookups.pop_front();
          if (trace) $display("TRACE %0d answer %0d for %0h core %0d (lookup %0d)", x, lkp_ans, a_addr[l.aidx], l.core, l.q);
          if (x - int'(l.q) > max_answer_latency) max_answer_latency = x - int'(l.q);
          check_answer(l, lkp_ans);
        end
      end
      if (hits_due.size() > 0 && int'(hits_due[0].cycle) < x) begin
        fail($sformatf("no hit data in cycle 6 for the HIT of the lookup in cycle %0d", hits_due[0].q));
        void'(hits_due.pop_front());
      end
      if (hit_valid) check_hit_data(x);

      // memory writes
      if (mw_valid && mw_ready) begin
        check_beat(x);
        last_progress = x;
      end

      // snoops, checked against the credits of two cycles before
      for (k = 0; k < 2; k++) begin
        if (snp_valid[k]) take_snoop(k, x);
      end
      for (k = 0; k < 2; k++) begin
        if (snp_credit[k]) dut_credits[k]++;
        credit_history[k][1] = credit_history[k][0];
        credit_history[k][0] = snp_credit[k];
      end

      // fills reach their cores
      for (int i = fills.size() - 1; i >= 0; i--) begin
        if (int'(fills[i].at) <= x) begin
          int slot;
          slot = fills[i].slot;
          fills.delete(i);
          if (c_state[slot] == CORE_FILL) begin
            c_state[slot] = CORE_SHR;
            if (c_modify[slot]) begin
              c_modify[slot] = 1'b0;
              set_core(slot / CORES, slot % CORES, CORE_MOD, 0);
            end else if (!directed_mesh && chance(modify_pct)) begin
              bit alone;
              alone = 1'b1;
              for (int c = 0; c < n_cores; c++) begin
                if (c != slot % CORES && c_state[(slot / CORES) * CORES + c] != CORE_INV
                    && c_state[(slot / CORES) * CORES + c] != CORE_REQUEST) alone = 1'b0;
              end
              if (alone) set_core(slot / CORES, slot % CORES, CORE_MOD, 0);
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Inputs of cycle x+1
      // ----------------------------------------------------------------------

      script_step(x + 1);
      memory_step();
      mesh_step(x + 1);
      llc_step(x + 1, lkp_ready);

      vic_valid  <= nx_vic_valid;
      vic_addr   <= nx_vic_addr;
      vic_cv     <= nx_vic_cv;
      vic_line   <= nx_vic_line;
      lkp_valid  <= nx_lkp_valid;
      lkp_addr   <= nx_lkp_addr;
      lkp_core   <= nx_lkp_core;
      mw_ready   <= nx_mw_ready;
      snp_credit <= nx_snp_credit;
      rsp_valid  <= nx_rsp_valid;
      for (k = 0; k < 2; k++) begin
        rsp_entry[k] <= nx_rsp_entry[k];
        rsp_core[k]  <= nx_rsp_core[k];
        rsp_kind[k]  <= nx_rsp_kind[k];
        rsp_data[k]  <= nx_rsp_data[k];
      end

      // progress watchdog
      if (snp_valid != 0 || lkp_ans_valid || (mw_valid && mw_ready) || vic_accepted) quiet_since = x;
      if (!(victims.size() > 0 && intake_open) && mesh.size() == 0 && lookups.size() == 0) last_progress = x;
      if (x - last_progress > 3000) begin
        fail("no progress for 3000 cycles with work outstanding");
        $finish;
      end
    end
  end

  // ==========================================================================
  // Interface assertions
  // ==========================================================================

  // Credit and handshake rules also have procedural checks above, which do
  // not depend on assertions being enabled in the simulator.

  // Rules that span the cycles a to a+3 of a reset first sampled at Ea skip
  // the six edges after rst_n is last sampled low, since a reset of one
  // cycle leaves the outputs running until a+2 and drops them in a+3.
  logic [5:0] rst_history = '0;
  logic       ports_live;

  always @(posedge clk) rst_history <= {rst_history[4:0], rst_n};

  assign ports_live = rst_n && &rst_history;

  property snoop_only_with_credit;
    @(posedge clk) disable iff (!ports_live) snp_valid[0] |-> dut_credits[0] > 0;
  endproperty

  assert property (snoop_only_with_credit) else $error("snoop on channel 0 beyond its credits");

  assert property (@(posedge clk) disable iff (!ports_live) snp_valid[1] |-> dut_credits[1] > 0)
    else $error("snoop on channel 1 beyond its credits");

  assert property (@(posedge clk) disable iff (!rst_n) rsp_credits[0] <= RSP_DEPTH && rsp_credits[1] <= RSP_DEPTH)
    else $error("response credits beyond RSP_DEPTH");

  assert property (@(posedge clk) disable iff (!rst_n) lkp_ans_valid |-> $past(lkp_valid && lkp_ready, 3))
    else $error("lkp_ans_valid not three cycles after an accepted lookup");

  assert property (@(posedge clk) disable iff (!ports_live) $past(lkp_valid && lkp_ready, 3) && !$past(in_reset, 3) |-> lkp_ans_valid)
    else $error("accepted lookup without an answer in cycle 3");

  assert property (@(posedge clk) disable iff (!rst_n) hit_valid |-> $past(lkp_ans_valid && lkp_ans == HIT, 3))
    else $error("hit_valid not three cycles after a HIT answer");

  assert property (@(posedge clk) disable iff (!rst_n) lkp_ans_valid |-> lkp_ans != 2'd3)
    else $error("lookup answer code 3");

  assert property (@(posedge clk) disable iff (!ports_live) mw_valid && !mw_ready |=> mw_valid && $stable(mw_addr) && $stable(mw_data))
    else $error("memory-write beat changed or withdrawn before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n) !$isunknown({vic_ready, lkp_ready, lkp_ans_valid, hit_valid, snp_valid, rsp_credit, mw_valid}))
    else $error("unknown value on a core-domain valid, ready or credit output");

  // ==========================================================================
  // Register port
  // ==========================================================================


  logic [31:0] last_rdata;
  bit last_ack = 0;
  int reg_reset_cycles = 0;

  // Protocol of the block's side, seen at reg_clk edges
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_cycles++;
      if (reg_reset_cycles > 3 && reg_ack) fail("reg_ack high during a register reset");
    end else begin
      reg_reset_cycles = 0;
      if (reg_ack && !last_ack && !reg_req) fail("reg_ack rose with no request");
      if (reg_ack && last_ack && reg_rdata != last_rdata && !reg_wr) fail("reg_rdata changed while reg_ack was high");
    end
    last_ack   = reg_ack;
    last_rdata = reg_rdata;
  end

  // reg_ack as the core clock sees it, for the CTRL timing check. The write
  // takes effect at or before the reg_clk edge that raises reg_ack, so one
  // cycle is added for sampling reg_ack in the clk domain.

  function automatic void register_watch(input int x);
    if (reg_ack && reg_ack_clk_cycle == NONE) reg_ack_clk_cycle = x;
    if (vic_ready) last_ready_cycle = x;
    if (watch_intake_close && reg_ack_clk_cycle != NONE && x > reg_ack_clk_cycle + 4 && vic_ready)
      fail("vic_ready high more than three cycles after CTRL.INTAKE_EN was cleared");
  endfunction

  // Accesses go through one driver process, so that the handshake exists
  // once in the simulation model however many accesses the runs make.
  bit          reg_cmd_valid = 0;
  bit          reg_cmd_write;
  bit          reg_cmd_immediate;
  logic [7:0]  reg_cmd_address;
  logic [31:0] reg_cmd_data;
  logic [31:0] reg_cmd_value;
  int          reg_cmd_done = 0;
  bit          reg_abort = 0;

  initial begin
    int waited;
    forever begin
      wait (reg_cmd_valid);
      if (!reg_cmd_immediate) @(negedge reg_clk);
      reg_wr    = reg_cmd_write;
      reg_addr  = reg_cmd_address;
      reg_wdata = reg_cmd_data;
      reg_req   = 1'b1;
      reg_ack_clk_cycle = NONE;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (!reg_ack && waited < REG_TIMEOUT && !reg_abort);
      reg_cmd_value = reg_rdata;
      if (reg_abort) begin
        // the master is reset with the port and starts the access again
        reg_req = 1'b0;
        reg_cmd_value = 32'hDEAD_0000;
      end else begin
        if (!reg_ack) fail($sformatf("register %s of %02h not acknowledged", reg_cmd_write ? "write" : "read", reg_cmd_address));
        @(negedge reg_clk);
        reg_req = 1'b0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack && waited < REG_TIMEOUT);
        if (reg_ack) fail($sformatf("reg_ack of %02h did not fall", reg_cmd_address));
      end
      reg_cmd_valid = 0;
      reg_cmd_done++;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, input bit immediate = 0);
    int done;
    done = reg_cmd_done;
    reg_cmd_write     = write;
    reg_cmd_address   = address;
    reg_cmd_data      = data;
    reg_cmd_immediate = immediate;
    reg_cmd_valid     = 1;
    wait (reg_cmd_done != done);
    value = reg_cmd_value;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
    if (address == REG_CTRL) intake_open = data[0];
  endtask

  // Reads carry changing write data, with bit 0 set on every other read, to
  // show that only writes act on it.
  logic [31:0] read_noise = 32'h2545_F491;
  bit          read_odd   = 0;

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    read_noise = {read_noise[30:0], read_noise[31] ^ read_noise[21] ^ read_noise[1] ^ read_noise[0]};
    read_odd   = !read_odd;
    reg_access(1'b0, address, {read_noise[31:1], read_odd}, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("register %02h (%s) reads %08h, expected %08h", address, what, value, expected));
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic stop_traffic();
    vic_period  = 0;
    lkp_pct     = 0;
    focus_every = 0;
    focus_aidx  = -1;
    hold_all    = 0;
    burst_hold  = 0;
    burst_holding = 0;
    hold_until.delete();
    mw_mode     = 0;
  endtask

  // Waits until the LLC, the mesh stop and the memory have nothing left and
  // the ports have been quiet for 40 cycles.
  task automatic wait_quiet(input int limit, input string what);
    int start;
    start = cyc;
    while (cyc - start < limit) begin
      @(negedge clk);
      if (victims.size() == 0 && !vic_valid && mesh.size() == 0 && lookups.size() == 0 && requests.size() == 0
          && hits_due.size() == 0 && strays.size() == 0 && !script_active && cyc - quiet_since > 40) return;
    end
    fail($sformatf("%s: traffic did not drain in %0d cycles (victims %0d, snoops unanswered %0d, lookups %0d)",
                   what, limit, victims.size(), mesh.size(), lookups.size()));
  endtask

  // A lookup of the line through the LLC, with the answer returned
  task automatic lookup_and_wait(input int aidx, output int answer);
    request_t q;
    int tag;
    int start;
    tag = next_tag++;
    q.at = cyc + 1;
    q.exact = 1'b0;
    q.aidx = aidx;
    q.core = 6'(pick(0, CORES - 1));
    for (int c = 0; c < n_cores; c++) begin
      if (c_state[aidx * CORES + ((q.core + c) % CORES)] == CORE_INV && !a_request[aidx][(q.core + c) % CORES]) begin
        q.core = 6'((q.core + c) % CORES);
        break;
      end
    end
    q.expect_answer = ANY;
    q.tag = tag;
    requests.push_back(q);
    start = cyc;
    while (!lookup_result.exists(tag) && cyc - start < 200) @(negedge clk);
    if (!lookup_result.exists(tag)) begin
      fail($sformatf("lookup of %0h never answered", a_addr[aidx]));
      answer = -1;
    end else begin
      answer = lookup_result[tag];
      lookup_result.delete(tag);
    end
  endtask

  // Every held line must free once traffic stops: look each one up until MISS
  task automatic drain_and_close(input string what);
    int answer;
    int tries;
    stop_traffic();
    wait_quiet(6000, what);
    for (int life = 0; life < n_life; life++) begin
      if (l_status[life] != L_OPEN) continue;
      tries = 0;
      do begin
        lookup_and_wait(l_addr[life], answer);
        tries++;
        if (answer != MISS) begin
          cycles(30);
          wait_quiet(2000, what);
        end
      end while (answer != MISS && tries < 6);
      if (answer != MISS) fail($sformatf("%s: line %0h never freed (last answer %0d)", what, a_addr[l_addr[life]], answer));
    end
    wait_quiet(2000, what);
  endtask

  task automatic run_script(input string file);
    for (int i = 0; i < n_script; i++) script_mem[i] = {16'h0, 4'(OP_END), 44'h0};
    $readmemh(file, script_mem);
    play_script(file);
  endtask

  function automatic logic [63:0] script_record(input int t, input int op, input int addr, input int core,
                                                input int arg, input int expect_value);
    return {16'(t), 4'(op), 8'(addr), 8'(core), 16'(arg), 4'(expect_value), 8'h0};
  endfunction

  task automatic play_script(input string file);
    @(negedge clk);
    kind_expect.delete();
    kind_count.delete();
    script_addr_base = n_addr;
    for (int i = 0; i < n_script_addr; i++) begin
      void'(new_address(A_LLC));
      script_cv[i] = '0;
    end
    script_pc = 0;
    script_base = cyc + 2;
    directed_mesh = 1;
    mw_mode = 3;
    mw_level = 1;
    credit_enable[0] = 1;
    credit_enable[1] = 1;
    script_active = 1;
    while (script_active) @(negedge clk);
    wait_quiet(3000, file);
    for (int slot = script_addr_base * CORES; slot < (script_addr_base + 256) * CORES; slot++) begin
      for (int n = 0; n < n_kinds; n++) begin
        if (kind_expect.exists(slot * 16 + n) && !(kind_count.exists(slot) && kind_count[slot] > n)) begin
          course_changes++;
          $display("REPORT %s: response %0d of core %0d for %0h that the model gives never came", file, n, slot % CORES, a_addr[slot / CORES]);
        end
      end
    end
    kind_expect.delete();
    directed_mesh = 0;
    mw_mode = 0;
    reply_channel.delete();
    split_channel.delete();
    hold_until.delete();
    $display("REPORT %s done at cycle %0d", file, cyc);
  endtask

  task automatic send_stray(input int channel, input int entry, input int core);
    stray_t s;
    s.at = cyc + 1;
    s.channel = channel[0];
    s.entry = 6'(entry);
    s.core = 6'(core);
    s.kind = CLEAN;
    strays.push_back(s);
    expect_drop++;
  endtask

  task automatic check_counters(input string what);
    reg_expect(REG_ECC_CE, expect_ce > 32'hFFFF ? 32'hFFFF : expect_ce, {what, ": ECC_CE"});
    reg_expect(REG_ECC_UE, expect_ue > 32'hFFFF ? 32'hFFFF : expect_ue, {what, ": ECC_UE"});
    reg_expect(REG_RSP_DROP, expect_drop > 32'hFFFF ? 32'hFFFF : expect_drop, {what, ": RSP_DROP"});
  endtask

  task automatic final_checks();
    drain_and_close("end of run");
    for (int k = 0; k < 2; k++) begin
      if (rsp_credits[k] != RSP_DEPTH) fail($sformatf("mesh stop holds %0d response credits on channel %0d at rest, not %0d", rsp_credits[k], k, RSP_DEPTH));
      if (dut_credits[k] + owed[k] != SNP_CREDITS) fail($sformatf("block holds %0d snoop credits on channel %0d at rest, not %0d", dut_credits[k], k, SNP_CREDITS));
    end
    if (intake_open && !vic_ready) fail("vic_ready low at rest");
    check_counters("end of run");
    $display("REPORT handovers %0d lookups %0d (HIT %0d STALL %0d MISS %0d) snoops %0d responses CLEAN %0d DIRTY %0d FILLPEND %0d reserved %0d beats %0d",
             handovers, answers_seen, hits_seen, stalls_seen, misses_seen, snoops_seen, responses_sent[0], responses_sent[1],
             responses_sent[2], responses_sent[3], beats_seen);
    if (ready_model_on)
      $display("REPORT vic_ready checked against the intake rule in %0d cycles, %0d with a handover and a head write at one queued victim",
               ready_checked, ready_pairs);
    $display("FIGURE cycles %0d", cyc);
  endtask

  task automatic start_run(input int seed);
    void'($urandom(seed));
    ready_model_on = 0;
    read_noise = 32'h2545_F491 ^ 32'(seed);
    read_odd   = 0;

    // gate-level runs start every variable at random, so set them all here
    models_reset();
    for (int i = 0; i < 4; i++) responses_sent[i] = 0;
    channel_responses[0] = 0;
    channel_responses[1] = 0;
    credit_enable[0] = 1;
    credit_enable[1] = 1;
    mesh_offset = 0;

    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_wr    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    cycles(40);
    reg_rst_n = 1'b1;
    rst_n     = 1'b1;
    cycles(60);
    if (!vic_ready || !lkp_ready) fail("ready outputs low 60 cycles after reset");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ==========================================================================
  // Runs
  // ==========================================================================

  int max_cycles = 60000;

  always @(posedge clk) begin
    if (cyc > max_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      $finish;
    end
  end

  // ECC lines from the reference model
  logic [31:0]   ecc_counts [4];
  int            ecc_cases = 0;

  task automatic load_ecc();
    logic [511:0] data;
    $readmemh("tests/cases/ecc_lines.hex", ecc_mem);
    $readmemh("tests/cases/ecc_counts.hex", ecc_counts);
    ecc_cases = int'(ecc_counts[2]);
    if (ecc_cases <= 0 || ecc_cases > MAXECC) begin
      fail("tests/cases/ecc_lines.hex could not be read");
      ecc_cases = 0;
    end
    for (int i = 0; i < ecc_cases; i++) begin
      // the testbench's own encoder agrees with the model on clean lines
      if (ecc_mem[i][1601:1600] == 2'b00 && ecc_mem[i][1087:576] == ecc_mem[i][1599:1088]) begin
        data = ecc_mem[i][1087:576];
        if (encode_line(data) != ecc_mem[i][575:0]) fail($sformatf("bench encoder differs from the model on ECC case %0d", i));
      end
    end
  endtask

  function automatic int ecc_line_version(input int i);
    return add_version(i);
  endfunction

  task automatic random_traffic_settings();
    vic_period      = 3;
    vic_backlog     = 4;
    vic_cv_min      = 1;
    vic_cv_max      = 3;
    vic_dirty_pct   = 40;
    vic_fill_pct    = 10;
    vic_inv_pct     = 10;
    vic_zero_pct    = 5;
    vic_reuse_pct   = 20;
    lkp_pct         = 40;
    lkp_live_pct    = 60;
    lkp_queued_pct  = 15;
    lkp_per_life    = 4;
    lat_min         = 2;
    lat_max         = 10;
    credit_delay_min = 3;
    credit_delay_max = 6;
    modify_pct      = 30;
    mw_mode         = 1;
    mw_high_pct     = 85;
  endtask

  // --------------------------------------------------------------------------
  // test=workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int start;
    max_cycles = 12000;
    start_run(101);
    ready_model_on = 1;
    vic_period       = 2;
    vic_backlog      = 8;
    vic_cv_min       = 1;
    vic_cv_max       = 3;
    vic_dirty_every  = 2;
    lat_min          = 4;
    lat_max          = 12;
    credit_delay_min = 3;
    credit_delay_max = 8;
    mw_mode          = 0;
    cycles(800);
    start = handovers;
    cycles(4000);
    $display("FIGURE victims_per_kcycle %0d", (handovers - start) * 1000 / 4000);
    vic_dirty_every = 0;
  endtask

  // --------------------------------------------------------------------------
  // test=virus
  // --------------------------------------------------------------------------

  task automatic run_virus();
    max_cycles = 10000;
    start_run(102);
    ready_model_on = 1;
    alternate        = 1;
    vic_period       = 1;
    vic_backlog      = 3;
    vic_cv_min       = 2;
    vic_cv_max       = 4;
    vic_dirty_pct    = 100;
    vic_reuse_pct    = 30;
    lat_min          = 2;
    lat_max          = 4;
    credit_delay_min = 3;
    credit_delay_max = 4;
    lkp_pct          = 100;
    lkp_live_pct     = 65;
    lkp_queued_pct   = 10;
    lkp_per_life     = 3;
    lkp_final_pct    = 70;
    modify_pct       = 50;
    mw_mode          = 0;
    cycles(600);
    begin
      int c0, w0, r0;
      c0 = cyc;
      w0 = handovers + responses_sent[1];
      r0 = beats_seen + hits_seen;
      cycles(2000);
      $display("REPORT virus window of %0d cycles: %0d writes (victims and DIRTY) and %0d reads (memory writes and HITs) seen at the ports",
               cyc - c0, handovers + responses_sent[1] - w0, beats_seen + hits_seen - r0);
    end
    cycles(400);
  endtask

  // --------------------------------------------------------------------------
  // test=latency
  // --------------------------------------------------------------------------

  task automatic directed_lookup(input int aidx, input logic [1:0] expect_answer);
    int answer;
    request_t q;
    int tag;
    int start;
    tag = next_tag++;
    q.at = cyc + 1;
    q.exact = 1'b0;
    q.aidx = aidx;
    q.core = 6'(inv_core(aidx) < 0 ? 0 : inv_core(aidx));
    q.expect_answer = expect_answer;
    q.tag = tag;
    requests.push_back(q);
    start = cyc;
    while (!lookup_result.exists(tag) && cyc - start < 100) @(negedge clk);
    if (!lookup_result.exists(tag)) fail("directed lookup never answered");
    else lookup_result.delete(tag);
  endtask

  task automatic run_latency();
    int lines [12];
    int held [4];
    int fresh;
    max_cycles = 6000;
    start_run(103);
    lat_min = 3;
    lat_max = 3;
    mw_mode = 3;
    mw_level = 0;
    for (int i = 0; i < 12; i++) begin
      lines[i] = new_address(A_LLC);
      set_core(lines[i], 3 + i, CORE_SHR, 0);
      make_victim(lines[i], 64'(1) << (3 + i), clean_version());
    end
    for (int i = 0; i < 4; i++) begin
      held[i] = new_address(A_LLC);
      set_core(held[i], 40 + i, CORE_SHR, 0);
      hold_until[held[i] * CORES + 40 + i] = 1 << 30;
      make_victim(held[i], 64'(1) << (40 + i), clean_version());
    end
    cycles(80);
    for (int i = 0; i < 12; i++) begin
      // final line (N at 0, its write held by mw_ready): HIT, then STALL
      directed_lookup(lines[i], HIT);
      cycles(2);
      directed_lookup(lines[i], STALL);
      cycles(5);
      fresh = new_address(A_FREE);
      directed_lookup(fresh, MISS);
      cycles(3);
      directed_lookup(held[i % 4], STALL);
      cycles(7);
    end
    hold_until.delete();
    mw_level = 1;
    cycles(100);
    $display("FIGURE lookup_answer_cycles %0d", max_answer_latency);
    $display("FIGURE hit_data_cycles %0d", max_hit_latency);
  endtask

  // --------------------------------------------------------------------------
  // test=fill_race
  // --------------------------------------------------------------------------

  // Core 9 holds a stale core-valid bit and gets a HIT once core 1's DIRTY
  // answer is in. Both its snoops are then answered FILLPEND in one cycle, one
  // on each response channel, and the two arms must count once for the entry
  // to free.
  task automatic twin_fillpend_phase();
    int n;
    int seen;
    n = 0;
    for (int i = 0; i < n_script; i++) script_mem[i] = {16'h0, 4'(OP_END), 44'h0};
    script_mem[n++] = script_record(0, OP_KIND, 0, 1, 0, DIRTY);
    script_mem[n++] = script_record(0, OP_KIND, 0, 9, 0, FILLPEND);
    script_mem[n++] = script_record(0, OP_KIND, 0, 9, 1, FILLPEND);
    script_mem[n++] = script_record(0, OP_KIND, 0, 9, 2, CLEAN);
    script_mem[n++] = script_record(0, OP_CORE, 0, 1, 0, CORE_MOD);
    script_mem[n++] = script_record(0, OP_CORE, 0, 9, 0, CORE_INV);
    script_mem[n++] = script_record(0, OP_HOLD, 0, 9, 34, 0);
    script_mem[n++] = script_record(0, OP_SPLIT, 0, 9, 0, 0);
    script_mem[n++] = script_record(0, OP_VIC, 0, 0, 0, 0);
    script_mem[n++] = script_record(20, OP_LKP, 0, 9, 0, HIT);
    script_mem[n++] = script_record(35, OP_HOLD, 0, 9, 60, 0);
    script_mem[n++] = script_record(45, OP_LKP, 0, 21, 0, STALL);
    script_mem[n++] = script_record(90, OP_LKP, 0, 22, 0, MISS);
    script_mem[n++] = script_record(100, OP_END, 0, 0, 0, 0);
    seen = twin_fillpend;
    script_fill = 30;
    play_script("twin FILLPEND");
    script_fill = 2;
    if (twin_fillpend == seen) fail("fill_race: no cycle with FILLPEND answers of one pair on both response channels");
  endtask

  // A FILLPEND answer onto a pair that waits for a credit. The block first
  // spends every snoop credit of both channels on one line of sixteen cores,
  // and no credit comes back until the end of the round. The seeker, a core
  // with a stale bit, then gets a HIT, so its second pair is pending and
  // cannot leave, and the answer to its first snoop is released onto that
  // pair as FILLPEND. The two arms count once: the seeker must be snooped
  // exactly twice, the second time after its fill has landed, so that it
  // answers CLEAN. Every core is the seeker once, with its answer on the
  // response channel whose number differs from the core's parity, so that
  // under the present sharing its pair waits on the other snoop channel.
  int held_fill_rounds      = 0;
  int held_fill_as_planned  = 0;

  task automatic held_fill_round(input int seeker, input int reply, input int delay, input string what);
    int          line;
    int          life;
    int          owner;
    int          slot;
    int          start;
    bit          ready;
    bit          planned;
    logic [63:0] cv;
    holder_t     h;

    drain_and_close({what, ": start"});
    owner = (seeker + 1) % CORES;
    line  = new_address(A_LLC);
    cv    = '0;
    for (int i = 0; i < 16; i++) begin
      cv[(seeker + i) % CORES] = 1'b1;
      set_core(line, (seeker + i) % CORES, CORE_SHR, 0);
    end
    set_core(line, owner, CORE_MOD, 0);
    set_core(line, seeker, CORE_INV, 0);
    slot = line * CORES + seeker;
    hold_until[slot]    = 1 << 30;
    reply_channel[slot] = reply;

    // every credit in the block, then none returned
    start = cyc;
    while (!(dut_credits[0] == SNP_CREDITS && dut_credits[1] == SNP_CREDITS && owed[0] == 0 && owed[1] == 0
             && credits_due(0) == 0 && credits_due(1) == 0) && cyc - start < 500) @(negedge clk);
    credit_enable[0] = 0;
    credit_enable[1] = 0;
    make_victim(line, cv, clean_version());

    // sixteen snoops out, every answer but the seeker's in
    ready = 0;
    start = cyc;
    while (!ready && cyc - start < 400) begin
      @(negedge clk);
      life = a_life[line];
      if (life >= 0 && dut_credits[0] == 0 && dut_credits[1] == 0 && mesh.size() == 1
          && c_state[line * CORES + owner] == CORE_INV) ready = 1;
    end
    if (!ready) begin
      fail($sformatf("%s: snoops of the line not sent or not answered", what));
      credit_enable[0] = 1;
      credit_enable[1] = 1;
      return;
    end
    cycles(6);
    planned = l_entry[life] == 0 && get_holder(life, seeker).snoops == 1;

    // HIT of the seeker, then its held answer
    lookup_by(line, seeker, HIT, what);
    cycles(delay);
    hold_until[slot] = cyc + 1;
    start = cyc;
    while (get_holder(life, seeker).resps == 0 && cyc - start < 100) @(negedge clk);
    h = get_holder(life, seeker);
    if (h.resps == 0 || h.recent_kind[0] != FILLPEND) fail($sformatf("%s: the seeker's first answer was not FILLPEND", what));

    // credits back once the fill has landed
    start = cyc;
    while (c_state[slot] == CORE_FILL && cyc - start < 200) @(negedge clk);
    cycles(4);
    if (get_holder(life, seeker).snoops != 1) planned = 0;
    credit_enable[0] = 1;
    credit_enable[1] = 1;
    wait_quiet(2000, what);

    h = get_holder(life, seeker);
    if (h.snoops != 2 || h.resps != 2 || h.recent_kind[0] != CLEAN)
      fail($sformatf("%s: core %0d of line %0h snooped %0d times with %0d answers, last kind %0d; its HIT and FILLPEND arms on one waiting pair give exactly two snoops, the second answered CLEAN",
                     what, seeker, a_addr[line], h.snoops, h.resps, h.recent_kind[0]));
    held_fill_rounds++;
    if (planned) held_fill_as_planned++;
    hold_until.delete(slot);
    reply_channel.delete(slot);
  endtask

  task automatic held_fill_phase();
    int saved_fill_delay;
    int delays [4] = '{0, 1, 3, 8};
    stop_traffic();
    saved_fill_delay = fill_delay;
    fill_delay       = 30;
    lat_min          = 3;
    lat_max          = 3;
    credit_delay_min = 3;
    credit_delay_max = 3;
    for (int seeker = 0; seeker < CORES; seeker++) begin
      held_fill_round(seeker, 1 - seeker % 2, delays[(seeker / 2) % 4],
                      $sformatf("held FILLPEND arm, core %0d, %0d cycles after the HIT", seeker, delays[(seeker / 2) % 4]));
    end
    drain_and_close("held FILLPEND arm: end");
    fill_delay = saved_fill_delay;
    $display("REPORT held FILLPEND arm: %0d rounds, %0d as planned (entry 0, first snoop only until the credits return)",
             held_fill_rounds, held_fill_as_planned);
    if (held_fill_as_planned < held_fill_rounds) fail("held FILLPEND arm: a round did not reach its planned state");
  endtask

  // Arms on pairs that the snoop issuer holds in its stages. Each round hands
  // over two victims, of entries e and e + 1, while channel k gets no
  // credits. The eight lowest pairs of entry e on channel k (the burners)
  // spend the block's credits, so the rest of that row waits in the issue
  // stage and the pairs of entry e + 1 wait in the entry stage. A modified
  // core on the other channel makes each line final for one HIT. Entry e + 1
  // is then looked up by a core whose pair waits there, or by one beside
  // it. Entry e is looked up by a core of its waiting row, or, in even
  // rounds, by a burner whose answer is held: four more credits then bring
  // entry e back into the entry stage with that burner's new pair, and the
  // held answer arrives as FILLPEND onto it. A burner with a fill in flight
  // answers FILLPEND beside the waiting row.
  int stage_hits_held         = 0;
  int stage_hits_beside       = 0;
  int stage_fills_held        = 0;
  int stage_rounds_as_planned = 0;

  function automatic int core_of(input int index, input int parity);
    return 2 * (index % (CORES / 2)) + parity;
  endfunction

  function automatic int credits_due(input int k);
    int count;
    count = 0;
    foreach (credit_due[i]) if (credit_due[i] % 2 == k) count++;
    return count;
  endfunction

  task automatic lookup_by(input int aidx, input int core, input logic [1:0] expect_answer, input string what);
    request_t q;
    int       tag;
    int       start;
    if (c_state[aidx * CORES + core] != CORE_INV || a_request[aidx][core]) begin
      fail($sformatf("%s: core %0d is not free to look up %0h", what, core, a_addr[aidx]));
      return;
    end
    tag = next_tag++;
    q.at            = cyc + 1;
    q.exact         = 1'b0;
    q.aidx          = aidx;
    q.core          = 6'(core);
    q.expect_answer = expect_answer;
    q.tag           = tag;
    requests.push_back(q);
    start = cyc;
    while (!lookup_result.exists(tag) && cyc - start < 200) @(negedge clk);
    if (!lookup_result.exists(tag)) fail($sformatf("%s: lookup of %0h never answered", what, a_addr[aidx]));
    else lookup_result.delete(tag);
  endtask

  task automatic stage_arm_round(input int sweep, input int j, input string what);
    int          k;
    int          e;
    int          parity_a;
    int          parity_b;
    int          base;
    int          span;
    int          burners [8];
    int          row_cores [3];
    int          next_cores [3];
    int          held_core;
    int          fill_core;
    int          owner_a;
    int          owner_b;
    int          seeker;
    int          reply;
    bit          refill;
    bit          seeker_waits;
    int          line_a;
    int          line_b;
    logic [63:0] cv_a;
    logic [63:0] cv_b;
    int          life_a;
    int          life_b;
    int          start;
    bit          ready;
    bit          planned;

    k            = ((j >> 1) + sweep) & 1;
    e            = 2 * j;
    parity_a     = k ^ (e % 2);
    parity_b     = k ^ ((e + 1) % 2);
    reply        = ((j >> 2) + 1 + sweep) & 1;
    refill       = (j % 2) == 0;
    seeker_waits = (j % 2) == 1;

    // cores: burners lowest on channel k, the waiting row above them
    base = (j * 3 + sweep * 5) % 17;
    span = 24 - base;
    for (int i = 0; i < 8; i++) burners[i] = core_of(base + i, parity_a);
    for (int i = 0; i < 3; i++) row_cores[i] = core_of(base + 8 + (j + 3 * i) % span, parity_a);
    held_core = burners[(j + sweep) % 8];
    fill_core = burners[(j + sweep + 3) % 8];
    owner_a   = core_of(j * 7 + sweep * 3, 1 - parity_a);
    seeker    = core_of(2 * j + sweep + 1, parity_b);
    for (int i = 0; i < 3; i++) next_cores[i] = core_of(2 * j + sweep + 1 + i + (seeker_waits ? 0 : 1), parity_b);
    owner_b   = core_of(j * 11 + sweep * 7 + 5, 1 - parity_b);

    line_a = new_address(A_LLC);
    line_b = new_address(A_LLC);
    cv_a = '0;
    cv_b = '0;
    foreach (burners[i]) cv_a[burners[i]] = 1'b1;
    foreach (row_cores[i]) cv_a[row_cores[i]] = 1'b1;
    cv_a[owner_a] = 1'b1;
    foreach (next_cores[i]) cv_b[next_cores[i]] = 1'b1;
    cv_b[owner_b] = 1'b1;
    set_core(line_a, owner_a, CORE_MOD, 0);
    set_core(line_b, owner_b, CORE_MOD, 0);
    set_core(line_a, fill_core, CORE_FILL, cyc + 150);
    hold_until[line_a * CORES + held_core]    = 1 << 30;
    reply_channel[line_a * CORES + held_core] = reply;
    reply_channel[line_a * CORES + fill_core] = 1 - reply;

    // channel k starts with all its credits in the block and then gets none
    start = cyc;
    while (!(dut_credits[k] == SNP_CREDITS && owed[k] == 0 && credits_due(k) == 0) && cyc - start < 500) @(negedge clk);
    credit_enable[k] = 0;
    make_victim(line_a, cv_a, clean_version());
    make_victim(line_b, cv_b, clean_version());

    // burners out, both modified lines written
    ready = 0;
    start = cyc;
    while (!ready && cyc - start < 400) begin
      @(negedge clk);
      life_a = a_life[line_a];
      life_b = a_life[line_b];
      if (life_a >= 0 && life_b >= 0 && dut_credits[k] == 0 && mesh.size() <= 1
          && c_state[line_a * CORES + owner_a] == CORE_INV && c_state[line_b * CORES + owner_b] == CORE_INV) ready = 1;
    end
    if (!ready) begin
      fail($sformatf("%s: burners or modified cores not answered", what));
      credit_enable[k] = 1;
      return;
    end
    cycles(6);
    if (l_entry[life_a] != e || l_entry[life_b] != e + 1)
      fail($sformatf("%s: victims took entries %0d and %0d, the lowest free were %0d and %0d", what, l_entry[life_a], l_entry[life_b], e, e + 1));
    planned = 1;
    foreach (burners[i]) if (get_holder(life_a, burners[i]).snoops != 1) planned = 0;
    foreach (row_cores[i]) if (get_holder(life_a, row_cores[i]).snoops != 0) planned = 0;
    foreach (next_cores[i]) if (get_holder(life_b, next_cores[i]).snoops != 0) planned = 0;

    // entry e + 1 in the entry stage
    lookup_by(line_b, seeker, HIT, what);
    if (seeker_waits) stage_hits_held++;
    else stage_hits_beside++;
    cycles(3);

    if (refill) begin
      // entry e in the issue stage, the held burner beside its row
      lookup_by(line_a, held_core, HIT, what);
      stage_hits_beside++;
      cycles(3);
      credit_force[k] += 4;
      start = cyc;
      while (!(credit_force[k] == 0 && dut_credits[k] == 0) && cyc - start < 200) @(negedge clk);
      cycles(4);
      foreach (row_cores[i]) if (get_holder(life_a, row_cores[i]).snoops != 1) planned = 0;
      if (get_holder(life_a, held_core).snoops != 1) planned = 0;

      // the held answer meets the burner's new pair in the entry stage
      hold_until[line_a * CORES + held_core] = cyc + 1;
      start = cyc;
      while (get_holder(life_a, held_core).resps == 0 && cyc - start < 100) @(negedge clk);
      if (get_holder(life_a, held_core).recent_kind[0] != FILLPEND) planned = 0;
      else stage_fills_held++;
      cycles(4);
    end else begin
      // a pair of the waiting row of entry e
      lookup_by(line_a, row_cores[j % 3], HIT, what);
      stage_hits_held++;
      cycles(3);
      hold_until.delete(line_a * CORES + held_core);
    end
    if (planned) stage_rounds_as_planned++;

    credit_enable[k] = 1;
    hold_until.delete(line_a * CORES + held_core);
    wait_quiet(2000, what);
    reply_channel.delete(line_a * CORES + held_core);
    reply_channel.delete(line_a * CORES + fill_core);
  endtask

  task automatic stage_arm_sweep();
    int saved_fill_delay;
    stop_traffic();
    saved_fill_delay = fill_delay;
    fill_delay       = 60;
    lat_min          = 3;
    lat_max          = 3;
    credit_delay_min = 3;
    credit_delay_max = 3;
    for (int sweep = 0; sweep < 2; sweep++) begin
      drain_and_close($sformatf("stage arms, sweep %0d: start", sweep));
      mw_mode  = 3;
      mw_level = 0;
      for (int j = 0; j < ENTRIES / 2; j++) stage_arm_round(sweep, j, $sformatf("stage arms, sweep %0d, entries %0d and %0d", sweep, 2 * j, 2 * j + 1));
      mw_level = 1;
      drain_and_close($sformatf("stage arms, sweep %0d: end", sweep));
    end
    mw_mode    = 0;
    fill_delay = saved_fill_delay;
    check_counters("stage arms");
    $display("REPORT stage arms: %0d rounds, %0d as planned; HIT arms on waiting pairs %0d, beside them %0d; FILLPEND arms on a waiting pair %0d",
             ENTRIES, stage_rounds_as_planned, stage_hits_held, stage_hits_beside, stage_fills_held);
    if (stage_rounds_as_planned < ENTRIES / 2) fail("stage arms: fewer than half of the rounds reached the planned stage contents");
  endtask

  task automatic run_fill_race();
    max_cycles = 36000;
    start_run(104);
    ready_model_on = 1;
    run_script("tests/cases/seq_r6.hex");
    run_script("tests/cases/seq_three.hex");
    twin_fillpend_phase();
    held_fill_phase();
    stage_arm_sweep();
    random_traffic_settings();
    vic_cv_max    = 5;
    vic_fill_pct  = 35;
    vic_inv_pct   = 20;
    lkp_pct       = 60;
    lkp_live_pct  = 75;
    lat_min       = 1;
    lat_max       = 12;
    reserved_pct  = 10;
    fill_delay    = 1;
    cycles(3000);
    $display("REPORT fill_race FILLPEND responses %0d", fillpend_sent);
    if (fillpend_sent < 50) fail("fill_race: fewer than 50 FILLPEND responses");
  endtask

  // --------------------------------------------------------------------------
  // test=dirty_burst
  // --------------------------------------------------------------------------

  task automatic run_dirty_burst();
    int earlier [2];
    max_cycles = 12000;
    start_run(105);
    ready_model_on = 1;
    vic_period       = 2;
    vic_backlog      = 6;
    vic_cv_min       = 2;
    vic_cv_max       = 4;
    vic_dirty_pct    = 100;
    lat_min          = 1;
    lat_max          = 3;
    credit_delay_min = 3;
    credit_delay_max = 5;
    burst_hold       = 40;
    burst_release    = 60;
    mw_mode          = 2;
    mw_low_min       = 30;
    mw_low_max       = 120;
    mw_high_min      = 10;
    mw_high_max      = 60;
    lkp_pct          = 20;
    lkp_live_pct     = 80;
    lkp_per_life     = 2;
    for (int round = 0; round < 4; round++) begin
      earlier[0] = channel_responses[0];
      earlier[1] = channel_responses[1];
      cycles(1000);
      if (channel_responses[0] == earlier[0] || channel_responses[1] == earlier[1])
        fail($sformatf("dirty_burst: a response channel made no progress in round %0d", round));
    end
    $display("REPORT dirty_burst DIRTY %0d on channels %0d and %0d", responses_sent[1], channel_responses[0], channel_responses[1]);

    max_cycles += 8000;
    pending_sweep(0, 1, "dirty_burst pending sweep");
  endtask

  // --------------------------------------------------------------------------
  // test=buffer_full
  // --------------------------------------------------------------------------

  // Every entry takes a victim with all cores in its core-valid vector while
  // one snoop channel gets no credits, so that channel's pending bits stay in
  // P while the other channel takes its half rows. The one modified core of
  // each line answers on the open channel, and a lookup by a core whose snoop
  // still waits then HITs and arms a pending pair. Where a core of the held
  // channel was snooped before its credits ran out, its answer is held, the
  // lookup comes from that core instead, and the answer then arrives as a
  // FILLPEND on response channel reply while the HIT's arm is still in P.
  task automatic pending_sweep(input int held, input int reply, input string what);
    int       saved_fill_delay;
    int       lines [ENTRIES];
    int       modified [ENTRIES];
    int       life;
    int       core;
    int       tag;
    int       start;
    int       hits_before;
    int       fills_before;
    request_t q;
    holder_t  h;

    drain_and_close({what, ": start"});
    saved_fill_delay = fill_delay;
    fill_delay = 400;
    credit_enable[held] = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      lines[e]    = new_address(A_LLC);
      modified[e] = 2 * pick(0, CORES / 2 - 1) + ((e % 2) ^ (1 - held));
      for (int c = 0; c < n_cores; c++) begin
        set_core(lines[e], c, c == modified[e] ? CORE_MOD : CORE_INV, 0);
        if ((c % 2) == ((e % 2) ^ held)) begin
          hold_until[lines[e] * CORES + c] = 1 << 30;
          reply_channel[lines[e] * CORES + c] = reply;
        end
      end
      make_victim(lines[e], '1, clean_version());
    end

    hits_before = hits_seen;
    fills_before = fillpend_sent;
    for (int e = 0; e < ENTRIES; e++) begin
      start = cyc;
      while (!(a_life[lines[e]] >= 0 && c_state[lines[e] * CORES + modified[e]] == CORE_INV) && cyc - start < 3000)
        @(negedge clk);
      if (a_life[lines[e]] < 0 || c_state[lines[e] * CORES + modified[e]] != CORE_INV) begin
        fail($sformatf("%s: modified core of line %0d never answered", what, e));
        continue;
      end
      cycles(4);

      // a core of the held channel with its answer held, else one not snooped yet
      life = a_life[lines[e]];
      core = -1;
      for (int i = 0; i < CORES / 2 && core < 0; i++) begin
        int c;
        c = 2 * ((e + i) % (CORES / 2)) + ((e % 2) ^ held);
        h = get_holder(life, c);
        if (h.snoops == 1 && h.resps == 0 && c_state[lines[e] * CORES + c] == CORE_INV && !a_request[lines[e]][c]) core = c;
      end
      for (int i = 0; i < CORES / 2 && core < 0; i++) begin
        int c;
        c = 2 * ((e + i) % (CORES / 2)) + ((e % 2) ^ held);
        h = get_holder(life, c);
        if (h.snoops == 0 && c_state[lines[e] * CORES + c] == CORE_INV && !a_request[lines[e]][c]) core = c;
      end
      if (core < 0) continue;
      tag = next_tag++;
      q.at            = cyc + 1;
      q.exact         = 1'b0;
      q.aidx          = lines[e];
      q.core          = 6'(core);
      q.expect_answer = ANY;
      q.tag           = tag;
      requests.push_back(q);
      start = cyc;
      while (!lookup_result.exists(tag) && cyc - start < 200) @(negedge clk);
      if (!lookup_result.exists(tag)) fail($sformatf("%s: lookup of line %0d never answered", what, e));
      else lookup_result.delete(tag);
      if (get_holder(life, core).snoops == 1) hold_until.delete(lines[e] * CORES + core);
    end
    $display("REPORT %s: %0d HITs armed cores with snoops held", what, hits_seen - hits_before);
    if (hits_seen - hits_before < ENTRIES / 2) fail($sformatf("%s: only %0d HITs on lines with snoops held", what, hits_seen - hits_before));

    cycles(60);
    $display("REPORT %s: %0d FILLPEND answers with the arm of their HIT pending", what, fillpend_sent - fills_before);
    if (fillpend_sent == fills_before) fail($sformatf("%s: no FILLPEND answer with a HIT arm pending", what));
    hold_until.delete();
    credit_enable[held] = 1;
    drain_and_close({what, ": end"});
    reply_channel.delete();
    fill_delay = saved_fill_delay;
  endtask

  task automatic wait_intake_blocked(input string what, output int taken);
    int start;
    int last;
    start = handovers;
    last = cyc;
    while (cyc - last < 300 && cyc < max_cycles - 100) begin
      @(negedge clk);
      if (vic_accepted) last = cyc;
    end
    taken = handovers - start;
    if (vic_ready) fail($sformatf("%s: vic_ready high with every entry taken", what));
  endtask

  task automatic run_buffer_full();
    int taken;
    int answer;
    max_cycles = 12000;
    start_run(106);
    ready_model_on = 1;
    mw_mode        = 3;
    mw_level       = 0;
    vic_period     = 1;
    vic_backlog    = 4;
    vic_cv_min     = 1;
    vic_cv_max     = 2;
    lat_min        = 3;
    lat_max        = 6;
    lkp_pct        = 50;
    lkp_live_pct   = 80;
    lkp_queued_pct = 10;
    lkp_per_life   = 2;
    wait_intake_blocked("mw_ready low", taken);
    if (taken != ENTRIES + 2) fail($sformatf("buffer_full: %0d victims taken with memory writes held, expected %0d", taken, ENTRIES + 2));
    $display("REPORT buffer_full %0d victims taken before vic_ready stayed low", taken);
    vic_period = 0;
    lkp_pct = 0;
    cycles(20);
    for (int life = n_life - 1; life >= 0 && life >= n_life - ENTRIES - 2; life--) begin
      if (l_status[life] == L_OPEN) directed_lookup(l_addr[life], ANY);
    end
    mw_level = 1;
    vic_period = 1;
    lkp_pct = 30;
    cycles(1500);

    // the same with responses held and memory writes free
    hold_all = 1;
    mw_mode = 0;
    wait_intake_blocked("responses held", taken);
    $display("REPORT buffer_full %0d more victims taken with responses held", taken);
    hold_all = 0;
    cycles(1500);

    max_cycles += 8000;
    pending_sweep(1, 0, "buffer_full pending sweep");
  endtask

  // --------------------------------------------------------------------------
  // test=ecc
  // --------------------------------------------------------------------------

  task automatic ecc_pass(input string what);
    int aidx;
    logic [31:0] ce;
    logic [31:0] ue;
    for (int i = 0; i < ecc_cases; i++) begin
      aidx = new_address(A_LLC);
      make_victim(aidx, '0, ecc_line_version(i));
      // +ecc_each reads the counters after every line, to find the line at fault
      if ($test$plusargs("ecc_each")) begin
        wait_quiet(400, what);
        reg_read(REG_ECC_CE, ce);
        reg_read(REG_ECC_UE, ue);
        if (ce != expect_ce || ue != expect_ue)
          $display("REPORT %s: after ECC case %0d the counters read %0d %0d, expected %0d %0d", what, i, ce, ue, expect_ce, expect_ue);
      end
    end
    wait_quiet(4000, what);
  endtask

  task automatic run_ecc();
    int aidx;
    int lines [$];
    int core;
    int v;
    int start;
    max_cycles = 200000;
    start_run(107);
    load_ecc();

    // each line read once by its memory write
    ecc_pass("ECC lines");
    if (expect_ce != int'(ecc_counts[0]) || expect_ue != int'(ecc_counts[1]))
      fail($sformatf("bench counted %0d CE and %0d UE reads, the model %0d and %0d", expect_ce, expect_ue, ecc_counts[0], ecc_counts[1]));
    check_counters("ECC lines, correction on");
    reg_write(REG_ECC_CE, 32'h1234);
    reg_write(REG_ECC_UE, 32'h0);
    expect_ce = 0;
    expect_ue = 0;
    check_counters("after clearing");

    // correction off: data passes unchanged, errors still counted
    reg_write(REG_CTRL, 32'h1);
    cycles(5);
    correct_en = 0;
    ecc_pass("ECC lines, correction off");
    check_counters("ECC lines, correction off");
    reg_write(REG_CTRL, 32'h3);
    cycles(5);
    correct_en = 1;

    // HIT reads of errored lines, and errored DIRTY data
    mw_mode = 3;
    mw_level = 0;
    for (int i = 0; i < 12; i++) begin
      aidx = new_address(A_LLC);
      core = 1 + i;
      if (i % 2 == 0) begin
        set_core(aidx, core, CORE_SHR, 0);
        make_victim(aidx, 64'(1) << core, ecc_line_version((i * 7 + 5) % ecc_cases));
      end else begin
        c_state[aidx * CORES + core] = CORE_MOD;
        c_version[aidx * CORES + core] = ecc_line_version((i * 11 + 3) % ecc_cases);
        make_victim(aidx, 64'(1) << core, clean_version());
      end
      lines.push_back(aidx);
    end
    cycles(100);
    foreach (lines[i]) directed_lookup(lines[i], HIT);
    cycles(40);
    mw_level = 1;
    wait_quiet(3000, "ECC HIT reads");
    check_counters("ECC HIT reads");

    // both counters to saturation: HIT reads of held lines, again and again
    if (!$test$plusargs("no_saturation")) begin
      lines.delete();
      mw_level = 0;
      lat_min = 1;
      lat_max = 1;
      for (int i = 0; i < ENTRIES; i++) begin
        aidx = new_address(A_LLC);
        // alternate a correctable and an uncorrectable line
        v = -1;
        for (int n = (i * 13) % ecc_cases, m = 0; m < ecc_cases; m++, n = (n + 1) % ecc_cases) begin
          if (ecc_mem[n][1600 + (i % 2)]) begin
            v = ecc_line_version(n);
            break;
          end
        end
        make_victim(aidx, '0, v);
        lines.push_back(aidx);
      end
      cycles(120);
      start = cyc;
      while ((expect_ce < 32'h10005 || expect_ue < 32'h10005) && cyc - start < 160000) begin
        request_t q;
        aidx = lines[cyc % lines.size()];
        core = inv_core(aidx);
        if (core >= 0) begin
          q.at = cyc + 1;
          q.exact = 1'b0;
          q.aidx = aidx;
          q.core = 6'(core);
          q.expect_answer = ANY;
          q.tag = 0;
          requests.push_back(q);
        end
        @(negedge clk);
      end
      mw_level = 1;
      wait_quiet(3000, "ECC saturation");
      $display("REPORT ecc reads with CE %0d and UE %0d against 16-bit counters", expect_ce, expect_ue);
      if (expect_ce <= 32'hFFFF || expect_ue <= 32'hFFFF) fail("ecc: the counters were not driven to saturation");
      check_counters("ECC saturation");

      // RSP_DROP to saturation: strays of every kind in every free response slot
      start = cyc;
      stray_fill = 1;
      while (expect_drop < 32'h10005 && cyc - start < 60000) @(negedge clk);
      stray_fill = 0;
      wait_quiet(1000, "RSP_DROP saturation");
      $display("REPORT ecc strays %0d against the 16-bit RSP_DROP counter in %0d cycles", expect_drop, cyc - start);
      if (expect_drop <= 32'hFFFF) fail("ecc: RSP_DROP was not driven to saturation");
      check_counters("RSP_DROP saturation");

      reg_write(REG_ECC_CE, 32'h0);
      reg_write(REG_ECC_UE, 32'h0);
      reg_write(REG_RSP_DROP, 32'h0);
      expect_ce = 0;
      expect_ue = 0;
      expect_drop = 0;
      check_counters("after clearing saturated counters");
    end else begin
      $display("REPORT ecc saturation skipped by +no_saturation");
    end
  endtask

  // --------------------------------------------------------------------------
  // test=core_reset
  // --------------------------------------------------------------------------

  // A victim and a lookup that the LLC offers from the first cycle in which
  // their ready is high
  function automatic int queue_first_accesses();
    int aidx;
    request_t q;
    aidx = new_address(A_LLC);
    set_core(aidx, 5, CORE_SHR, 0);
    make_victim(aidx, 64'(1) << 5, clean_version());
    q.at = 0;
    q.exact = 1'b0;
    q.aidx = new_address(A_FREE);
    q.core = 6'd9;
    q.expect_answer = MISS;
    q.tag = next_tag++;
    requests.push_front(q);
    lkp_hold_until_ready = 1;
    return int'(q.tag);
  endfunction

  task automatic wait_first_lookup(input int tag, input string what);
    int start;
    start = cyc;
    while (!lookup_result.exists(tag) && cyc - start < 200) @(negedge clk);
    if (!lookup_result.exists(tag)) fail($sformatf("%s: first lookup after reset not answered", what));
    lkp_hold_until_ready = 0;
    $display("REPORT %s: released with rst_n first high at E%0d, first lookup answered", what, release_cycle - 2);
  endtask

  task automatic first_after_reset(input string what);
    int tag;
    // queued now, offered from the first cycle after the reset ends
    tag = queue_first_accesses();
    @(negedge clk);
    rst_n = 1'b1;
    wait_first_lookup(tag, what);
  endtask

  // The accesses are queued once the low level has been sampled, because
  // the bench's own reset of its models would drop them before that.
  task automatic short_reset(input int length, input string what);
    int tag;
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    tag = queue_first_accesses();
    wait_first_lookup(tag, what);
  endtask

  // One edge of rst_n low must clear every entry. Eight victims of eight
  // cores each, among cores 0 to 55, wait with most of their snoops
  // pending, because the mesh stop grants its first credits and returns
  // none. A reset of length cycles follows settle cycles after the victims
  // are queued, and fresh victims naming core 60 alone are offered from the
  // first cycle after it. Every snoop after the reset must be core 60 of
  // one of them.
  task automatic stale_snoop_case(input int settle, input int length, input int fresh, input string what);
    int          aidx;
    int          first_life;
    int          snoops_before;
    logic [63:0] cv;
    logic [63:0] entries;
    holder_t     h;
    stop_traffic();
    wait_quiet(3000, {what, ": start"});
    mesh_offset = 0;

    credit_enable[0] = 0;
    credit_enable[1] = 0;
    hold_all = 1;
    for (int i = 0; i < 8; i++) begin
      aidx = new_address(A_LLC);
      cv = '0;
      for (int j = 0; j < 8; j++) begin
        cv[(i + 7 * j) % 56] = 1'b1;
        set_core(aidx, (i + 7 * j) % 56, CORE_SHR, 0);
      end
      make_victim(aidx, cv, clean_version());
    end
    cycles(settle);

    // the mesh stop is reset with the block and grants its credits again
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    credit_enable[0] = 1;
    credit_enable[1] = 1;
    hold_all = 0;
    first_life = n_life;
    snoops_before = snoops_seen;
    for (int i = 0; i < fresh; i++) begin
      aidx = new_address(A_LLC);
      set_core(aidx, 60, CORE_SHR, 0);
      make_victim(aidx, 64'(1) << 60, clean_version());
    end
    wait_quiet(2000, what);

    if (n_life - first_life != fresh) fail($sformatf("%s: %0d victims taken after the reset, %0d offered", what, n_life - first_life, fresh));
    if (snoops_seen - snoops_before != fresh)
      fail($sformatf("%s: %0d snoops after the reset, expected %0d (core 60 of each new victim)", what, snoops_seen - snoops_before, fresh));
    entries = '0;
    for (int life = first_life; life < n_life; life++) begin
      h = get_holder(life, 60);
      if (h.snoops != 1) fail($sformatf("%s: new victim %0h snooped %0d times on core 60", what, a_addr[l_addr[life]], h.snoops));
      if (l_entry[life] < 0 || l_entry[life] >= fresh || entries[l_entry[life]])
        fail($sformatf("%s: new victim %0h in entry %0d, expected one of entries 0 to %0d", what, a_addr[l_addr[life]], l_entry[life], fresh - 1));
      else entries[l_entry[life]] = 1'b1;
    end
    $display("REPORT %s: rst_n low for %0d cycle(s) %0d cycles after eight victims were queued, %0d snoops after the release in cycle %0d",
             what, length, settle, snoops_seen - snoops_before, release_cycle);
  endtask

  // Counter reads across short core resets. A nonzero count is made first
  // (a line with a correctable or an uncorrectable error, read by its memory
  // write, or two strays), then rst_n falls offset cycles after reg_req
  // rises and stays low for length cycles. Every read must be acknowledged
  // and return 0, the count before the reset or the count after it.
  int ce_case = -1;
  int ue_case = -1;

  function automatic int counter_expect(input int index);
    int count;
    case (index)
      0:       count = expect_ce;
      1:       count = expect_ue;
      default: count = expect_drop;
    endcase
    return count > 32'hFFFF ? 32'hFFFF : count;
  endfunction

  task automatic counter_reset_read(input int index, input int offset, input int length, input string what);
    logic [7:0]  address;
    logic [31:0] value;
    int          count_before;
    int          count_after;
    int          aidx;
    int          beats;
    int          start;
    case (index)
      0:       address = REG_ECC_CE;
      1:       address = REG_ECC_UE;
      default: address = REG_RSP_DROP;
    endcase

    // a settled nonzero count
    start = cyc;
    if (index == 2) begin
      send_stray(0, ENTRIES + offset % 32, 1);
      send_stray(1, ENTRIES + length, 2);
      while (strays.size() > 0 && cyc - start < 100) @(negedge clk);
      cycles(6);
    end else begin
      beats = beats_seen;
      aidx = new_address(A_LLC);
      make_victim(aidx, '0, ecc_line_version(index == 0 ? ce_case : ue_case));
      while (beats_seen == beats && cyc - start < 100) @(negedge clk);
      cycles(2);
    end
    count_before = counter_expect(index);
    if (count_before == 0) fail($sformatf("%s: bench made no count before the read", what));

    fork
      reg_read(address, value);
      begin
        wait (reg_req === 1'b1);
        @(negedge clk);
        cycles(offset);
        rst_n = 1'b0;
        cycles(length);
        rst_n = 1'b1;
      end
    join
    count_after = counter_expect(index);
    if (trace) $display("TRACE %0d counter read %02h, reset %0d cycles after reg_req for %0d: %0d (before %0d)",
                        cyc, address, offset, length, value, count_before);
    if (value != 0 && value != count_before && value != count_after)
      fail($sformatf("%s: register %02h read %0d across a core reset %0d cycles after reg_req for %0d cycles; allowed 0, %0d before the reset or %0d after it",
                     what, address, value, offset, length, count_before, count_after));

    // running again, with the response credits granted
    start = cyc;
    while ((in_reset || cyc < release_cycle + CREDIT_START_DELAY + RSP_DEPTH) && cyc - start < 300) @(negedge clk);
    if (in_reset) fail($sformatf("%s: core logic not running again after the reset", what));
  endtask

  task automatic counter_reset_sweep();
    int points;
    load_ecc();
    for (int i = 0; i < ecc_cases; i++) begin
      if (ce_case < 0 && ecc_mem[i][1601:1600] == 2'b01) ce_case = i;
      if (ue_case < 0 && ecc_mem[i][1601:1600] == 2'b10) ue_case = i;
    end
    if (ce_case < 0 || ue_case < 0) begin
      fail("counter reset sweep: no ECC case with a correctable and one with an uncorrectable error");
      return;
    end
    stop_traffic();
    wait_quiet(3000, "counter reset sweep: start");
    mesh_offset = 0;
    points = 0;
    for (int pass = 0; pass < 4; pass++) begin
      for (int offset = 0; offset < 72; offset++) begin
        counter_reset_read((offset + pass) % 3, offset, 1 + (7 * offset + 13 * pass) % 20,
                           $sformatf("counter read, reset at %0d", offset));
        points++;
      end
    end
    $display("REPORT counter reads across a core reset: %0d reads, resets of 1 to 20 cycles from 0 to 71 cycles after reg_req", points);
  endtask

  // A BIST run ends next to a short core reset. The held line's memory write
  // waits on mw_ready, so the run starts a fixed number of cycles after
  // mw_ready rises, and rst_n falls offset cycles after that rise. Intake
  // reopens once the request and the acknowledge are down, and BIST_RESULT
  // must then show no DONE, or DONE with no FAIL bit. A length of 0 gives no
  // reset.
  task automatic bist_reset_point(input int offset, input int length, input string what, output int reopen);
    int          aidx;
    int          rise;
    int          high;
    logic [31:0] value;
    hold_line(aidx);
    intake_open = 0;
    reg_write(REG_BIST_CTRL, 32'h1);
    cycles(40);
    @(negedge clk);
    rise = cyc;
    mw_level = 1;
    if (length > 0) begin
      cycles(offset);
      rst_n = 1'b0;
      cycles(length);
      rst_n = 1'b1;
    end

    // vic_ready can rise for a cycle as the core logic starts again with the
    // request still up, so intake counts as open after four cycles high
    high = 0;
    while (high < 4 && cyc - rise < 3000) begin
      @(negedge clk);
      high = (vic_ready && !in_reset) ? high + 1 : 0;
    end
    reopen = cyc - rise - 4;
    if (high < 4) fail($sformatf("%s: intake did not reopen after BIST", what));
    reg_read(REG_BIST_RESULT, value);
    if (trace) $display("TRACE %0d BIST reset %0d cycles after mw_ready for %0d, intake reopened after %0d, BIST_RESULT %08h",
                        cyc, offset, length, reopen, value);
    if (value != 32'h0 && value != 32'h0001_0000)
      fail($sformatf("%s: BIST_RESULT %08h after a core reset %0d cycles into the run for %0d cycles, expected no DONE or DONE with no FAIL bit",
                     what, value, offset, length));
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START after the run"});
    intake_open = 1;
  endtask

  task automatic bist_reset_sweep();
    int reopen;
    int ignored;
    stop_traffic();
    wait_quiet(3000, "BIST reset sweep: start");
    mesh_offset = 0;
    bist_reset_point(0, 0, "BIST without reset", reopen);
    for (int i = 0; i < 44; i++) begin
      bist_reset_point(reopen - 42 + i, 1 + (7 * i) % 20, $sformatf("BIST end, reset at %0d", reopen - 42 + i), ignored);
    end
    mw_mode  = 0;
    mw_level = 1;
    $display("REPORT BIST end across a core reset: intake reopened %0d cycles after mw_ready rose without reset, resets from %0d to %0d cycles",
             reopen, reopen - 42, reopen + 1);
  endtask

  // BIST runs cut by a core reset
  int bist_span = 0;

  // Intake counts as open after four cycles high, as in bist_reset_point,
  // and opened is the first of them.
  task automatic wait_intake_open(input int limit, input string what, output int opened);
    int start;
    int high;
    start = cyc;
    high  = 0;
    while (high < 4 && cyc - start < limit) begin
      @(negedge clk);
      high = (vic_ready && !in_reset) ? high + 1 : 0;
    end
    opened = cyc - 3;
    if (high < 4) fail($sformatf("%s: intake did not reopen within %0d cycles", what, limit));
  endtask

  // START on an idle block, with closed the first cycle of vic_ready low
  task automatic bist_request_idle(input string what, output int closed);
    int start;
    intake_open = 0;
    reg_write(REG_BIST_CTRL, 32'h1);
    start = cyc;
    while (vic_ready && cyc - start < 100) @(negedge clk);
    if (vic_ready) fail($sformatf("%s: intake did not close after the START write", what));
    closed = last_ready_cycle + 1;
  endtask

  task automatic bist_full_run(input string what, output int span);
    int closed;
    int opened;
    bist_request_idle(what, closed);
    wait_intake_open(3000, what, opened);
    span = opened - closed;
    reg_expect(REG_BIST_RESULT, 32'h0001_0000, {what, ": BIST_RESULT"});
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START after the run"});
    intake_open = 1;
  endtask

  // The spread of two measured spans is two reg_clk cycles at most, from the
  // crossings of the acknowledge and of the falling request. A reset that
  // the register side sees drops the request within five reg_clk cycles
  // (three for STATUS.CORE_UP, one each for START and the request) and two
  // clk cycles.
  localparam int SPAN_SLACK  = 20;
  localparam int SEEN_REOPEN = 52;

  // rst_n falls just after a reg_clk edge, so that a reset of a few cycles
  // normally ends before the register side samples it, or with across set
  // seven cycles later, so that the reset spans the next edge and may be
  // seen. Unseen, the request stays up and the run starts again from its
  // beginning, so intake reopens a full run after the release, with DONE and
  // no FAIL bit. Seen, START is cleared, BIST_RESULT shows no DONE and no run
  // follows.
  task automatic bist_cut_point(input int offset, input int length, input bit across, input string what, output bit restarted);
    int          closed;
    int          placed;
    int          opened;
    int          start;
    int          after;
    logic [31:0] value;
    bist_request_idle(what, closed);
    cycles(offset);
    @(posedge reg_clk);
    @(negedge clk);
    if (across) cycles(7);
    placed = cyc - closed;
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    wait_intake_open(3000, what, opened);
    after = opened - release_cycle;
    reg_read(REG_BIST_RESULT, value);
    restarted = value[16];
    if (trace) $display("TRACE %0d BIST cut %0d cycles after the close for %0d, intake reopened %0d cycles after R, BIST_RESULT %08h",
                        cyc, placed, length, after, value);

    if (restarted) begin
      if (value != 32'h0001_0000)
        fail($sformatf("%s: BIST_RESULT %08h after a core reset of %0d cycles, %0d cycles into the run, expected DONE with no FAIL bit",
                       what, value, length, placed));
      if (after < bist_span - SPAN_SLACK)
        fail($sformatf("%s: DONE %0d cycles after a core reset of %0d cycles, %0d cycles into the run, earlier than a full run (%0d cycles)",
                       what, after, length, placed, bist_span));
      if (after > bist_span + SPAN_SLACK)
        fail($sformatf("%s: DONE %0d cycles after a core reset of %0d cycles, %0d cycles into the run, later than a full run (%0d cycles)",
                       what, after, length, placed, bist_span));
    end else if (value == 32'h0) begin
      if (after > SEEN_REOPEN)
        fail($sformatf("%s: intake reopened %0d cycles after a core reset that cleared START", what, after));
      start = cyc;
      while (cyc - start < bist_span + 40) begin
        @(negedge clk);
        if (!vic_ready) begin
          fail($sformatf("%s: intake closed again without a START write", what));
          break;
        end
      end
      reg_expect(REG_BIST_RESULT, 32'h0, {what, ": BIST_RESULT after a seen reset"});
    end else begin
      fail($sformatf("%s: BIST_RESULT %08h after a core reset of %0d cycles, %0d cycles into the run, expected DONE with no FAIL bit or no DONE",
                     what, value, length, placed));
    end
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START after the run"});
    intake_open = 1;
  endtask

  // A reset long enough to show in STATUS.CORE_UP, during a run or on an
  // idle block, with a write of 1 to START while it lasts. START stays 0,
  // BIST_RESULT keeps result, and intake stays open over a full run after
  // the release.
  task automatic bist_long_cut(input bit running, input logic [31:0] result, input string what);
    int closed;
    int start;
    if (running) begin
      bist_request_idle(what, closed);
      cycles(150);
    end
    @(negedge clk);
    rst_n = 1'b0;
    cycles(40);
    reg_expect(REG_STATUS, 32'h0, {what, ": STATUS in the reset"});
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START in the reset"});
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START after a write of 1 in the reset"});
    reg_expect(REG_BIST_RESULT, result, {what, ": BIST_RESULT in the reset"});
    @(negedge clk);
    rst_n = 1'b1;

    // no run without a new START write
    start = cyc;
    while ((in_reset || cyc < release_cycle + 1) && cyc - start < 100) @(negedge clk);
    start = cyc;
    while (cyc - start < bist_span + 40) begin
      if (!vic_ready) begin
        fail($sformatf("%s: vic_ready low in cycle R+%0d after a core reset that cleared START", what, cyc - release_cycle));
        break;
      end
      @(negedge clk);
    end
    reg_expect(REG_BIST_RESULT, result, {what, ": BIST_RESULT after the reset"});
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START after the reset"});
    reg_expect(REG_STATUS, 32'h1, {what, ": STATUS after the reset"});
    intake_open = 1;
  endtask

  task automatic bist_cut_sweep();
    int span;
    int restarts_after;
    int restarts_across;
    bit restarted;
    stop_traffic();
    wait_quiet(3000, "BIST cut sweep: start");
    mesh_offset = 0;
    bist_full_run("BIST before the cuts", bist_span);

    // short resets over the march, every other one across a reg_clk edge
    restarts_after = 0;
    restarts_across = 0;
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0) begin
        bist_cut_point(30 + 26 * i, 1 + (i / 2) % 4, 1'b0, $sformatf("BIST cut %0d", i), restarted);
        if (restarted) restarts_after++;
      end else begin
        bist_cut_point(30 + 26 * i, 2 + (i / 2) % 3, 1'b1, $sformatf("BIST cut %0d", i), restarted);
        if (restarted) restarts_across++;
      end
    end
    if (restarts_after < 3) fail($sformatf("BIST cut sweep: only %0d of 6 resets after a reg_clk edge left the request up", restarts_after));

    bist_long_cut(1'b1, 32'h0, "BIST cut by a long reset");
    bist_full_run("BIST after the long reset", span);
    if (span < bist_span - SPAN_SLACK || span > bist_span + SPAN_SLACK)
      fail($sformatf("BIST after the long reset: intake reopened %0d cycles after it closed, %0d before", span, bist_span));
    bist_long_cut(1'b0, 32'h0001_0000, "long reset after a run");
    $display("REPORT BIST cut by a core reset: full run %0d cycles from close to reopening, run started again by %0d of 6 short resets after a reg_clk edge and %0d of 6 across one",
             bist_span, restarts_after, restarts_across);
  endtask

  int stale_settle [4] = '{14, 18, 24, 40};

  task automatic run_core_reset();
    logic [31:0] value;
    int answer;
    max_cycles = 150000;
    start_run(108);
    random_traffic_settings();
    cycles(800);

    // long reset, mesh stop released 15 cycles before the block
    mesh_offset = -15;
    @(negedge clk);
    rst_n = 1'b0;
    cycles(40);
    reg_expect(REG_ID, ID_VALUE, "ID in core reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS in core reset");
    reg_expect(REG_ECC_CE, 32'h0, "ECC_CE in core reset");
    reg_expect(REG_RSP_DROP, 32'h0, "RSP_DROP in core reset");
    reg_write(REG_RSP_DROP, 32'h0);
    reg_expect(REG_CTRL, 32'h3, "CTRL in core reset");
    first_after_reset("core reset 1");
    cycles(800);

    // short reset, mesh stop released 15 cycles after the block
    mesh_offset = 15;
    @(negedge clk);
    rst_n = 1'b0;
    cycles(3);
    first_after_reset("core reset 2");
    cycles(800);

    // reset with a counter read under way: it reads 0 or the count
    mesh_offset = 0;
    fork
      begin
        reg_read(REG_RSP_DROP, value);
        if (value != 0 && value != expect_drop) fail($sformatf("RSP_DROP read across a core reset gives %0d", value));
      end
      begin
        cycles(12);
        rst_n = 1'b0;
      end
    join
    cycles(20);
    first_after_reset("core reset 3");
    reg_expect(REG_STATUS, 32'h1, "STATUS after core reset");
    cycles(800);

    // one cycle of rst_n with snoops pending: none of them may leave after it
    stale_snoop_case(60, 1, 8, "one-cycle reset, eight new victims");
    stale_snoop_case(60, 1, 2, "one-cycle reset, two new victims");
    stale_snoop_case(60, 2, 8, "two-cycle reset, eight new victims");
    for (int settle = 0; settle < 12; settle++)
      stale_snoop_case(settle, 1, 8, $sformatf("one-cycle reset while victims are taken, %0d", settle));
    foreach (stale_settle[i]) stale_snoop_case(stale_settle[i], 1, 8, $sformatf("one-cycle reset, %0d", stale_settle[i]));

    // one-cycle resets under traffic with snoops left pending
    random_traffic_settings();
    vic_cv_max       = 8;
    credit_delay_min = 10;
    credit_delay_max = 30;
    for (int i = 0; i < 8; i++) begin
      cycles(pick(150, 300));
      short_reset(1 + i / 4, $sformatf("core reset of %0d cycle(s) under traffic, %0d", 1 + i / 4, i));
    end
    cycles(300);

    counter_reset_sweep();
    bist_reset_sweep();
    bist_cut_sweep();
    random_traffic_settings();
    cycles(300);
  endtask

  // --------------------------------------------------------------------------
  // test=reg_reset
  // --------------------------------------------------------------------------

  task automatic reg_reset_pulse();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    int start;
    max_cycles = 20000;
    start_run(109);
    random_traffic_settings();
    mw_mode = 0;
    cycles(300);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1, "CTRL written");
    send_stray(0, 50, 1);
    send_stray(1, 63, 2);
    send_stray(0, ENTRIES, 3);
    cycles(200);

    // register reset while a counter read is under way: dropped, no acknowledge
    begin
      int done;
      done = reg_cmd_done;
      reg_cmd_write     = 1'b0;
      reg_cmd_address   = REG_RSP_DROP;
      reg_cmd_data      = 32'h0;
      reg_cmd_immediate = 1'b0;
      reg_cmd_valid     = 1;
      repeat (3) @(posedge reg_clk);
      if (reg_ack) fail("bench: counter read acknowledged too soon for the reset case");
      reg_abort = 1;
      wait (reg_cmd_done != done);
      reg_abort = 0;
      reg_reset_pulse();
      reg_expect(REG_RSP_DROP, expect_drop, "counter read again after a register reset dropped it");
    end
    cycles(100);

    // register reset alone under traffic, access in its first cycle after
    reg_reset_pulse();
    reg_access(1'b0, REG_CTRL, 32'h0, value, 1'b1);
    if (value != 32'h3) fail($sformatf("first access after register reset: CTRL reads %08h, expected 00000003", value));
    reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL after register reset");
    reg_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after register reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after register reset");
    reg_expect(REG_RSP_DROP, expect_drop, "RSP_DROP kept across register reset");
    cycles(600);

    // register reset during a BIST run
    drain_and_close("before BIST");
    intake_open = 0;
    begin
      int written;
      int reset_at;
      int reopened;
      reg_write(REG_BIST_CTRL, 32'h1);
      written = cyc;
      cycles(150);
      if (vic_ready) fail("vic_ready high during a BIST run");
      reset_at = cyc;
      fork
        begin
          reg_reset_pulse();
          reg_access(1'b0, REG_BIST_RESULT, 32'h0, value, 1'b1);
          if (value != 32'h0) fail($sformatf("BIST_RESULT reads %08h after a register reset aborted the run", value));
          reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL after abort");
        end
        begin
          while (!vic_ready && cyc - reset_at < 300) @(negedge clk);
          reopened = cyc;
        end
      join
      // a full run takes about 540 cycles (test=regs_bist), so an early reopen is an abort
      if (!vic_ready) fail("intake did not reopen after a register reset aborted BIST");
      else if (reopened - written > 400) fail($sformatf("intake reopened %0d cycles after START, as late as a full run", reopened - written));
      $display("REPORT reg_reset intake reopened %0d cycles after the aborting reset, %0d after START", reopened - reset_at, reopened - written);
    end
    intake_open = 1;
    random_traffic_settings();
    cycles(800);
  endtask

  // --------------------------------------------------------------------------
  // test=regs_bist
  // --------------------------------------------------------------------------

  logic [7:0] unmapped [12] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h13, 8'h20, 8'h24, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFF};

  // Register map from the model: address, reset value, writable bits, flags
  logic [79:0] register_map [8];

  task automatic expect_map(input string what);
    logic [7:0]  address;
    logic [31:0] reset_value;
    $readmemh("tests/cases/registers.hex", register_map);
    for (int i = 0; i < 8; i++) begin
      address     = register_map[i][79:72];
      reset_value = register_map[i][71:40];
      if (register_map[i][1]) begin
        // counters of the core domain hold what the testbench counted
        if (address == REG_ECC_CE) reset_value = expect_ce;
        if (address == REG_ECC_UE) reset_value = expect_ue;
        if (address == REG_RSP_DROP) reset_value = expect_drop;
      end
      reg_expect(address, reset_value, what);
    end
  endtask

  // Each register but BIST_CTRL (whose START bit runs BIST) takes a write of
  // all ones: writable bits follow it, counters clear, the rest holds.
  task automatic write_map();
    logic [7:0]  address;
    logic [31:0] reset_value;
    logic [31:0] writable;
    for (int i = 0; i < 8; i++) begin
      address     = register_map[i][79:72];
      reset_value = register_map[i][71:40];
      writable    = register_map[i][39:8];
      if (address == REG_BIST_CTRL) continue;
      reg_write(address, 32'hFFFF_FFFF);
      if (register_map[i][0]) begin
        reg_expect(address, 32'h0, "counter after a write");
        if (address == REG_ECC_CE) expect_ce = 0;
        if (address == REG_ECC_UE) expect_ue = 0;
        if (address == REG_RSP_DROP) expect_drop = 0;
      end else begin
        reg_expect(address, (reset_value & ~writable) | writable, "register after writing all ones");
        reg_write(address, reset_value);
      end
    end
  endtask

  task automatic bist_run(input string what, input bit under_traffic);
    logic [31:0] value;
    int start;
    int done_at;
    bit busy_seen;
    int reopen;
    int closing_ready;
    int closing_handover;
    closing_ready = -1;
    closing_handover = -1;
    start = cyc;
    intake_open = 0;
    reg_write(REG_BIST_CTRL, 32'h1);
    busy_seen = 0;
    done_at = -1;
    while (cyc - start < 30000) begin
      if (!vic_ready && closing_ready < 0) begin
        closing_ready = last_ready_cycle;
        closing_handover = last_handover;
      end
      reg_read(REG_STATUS, value);
      if (value[1]) busy_seen = 1;
      if (!under_traffic && !vic_ready) begin
        // the run is active: lookups answer MISS, responses are dropped
        request_t q;
        q.at = cyc + 1;
        q.exact = 1'b0;
        q.aidx = new_address(A_FREE);
        q.core = 6'(pick(0, 63));
        q.expect_answer = MISS;
        q.tag = 0;
        requests.push_back(q);
        send_stray(0, pick(0, ENTRIES - 1), 1);
      end
      reg_read(REG_BIST_RESULT, value);
      if (value[16]) begin
        done_at = cyc;
        break;
      end
    end
    intake_open = 1;
    if (done_at < 0) fail($sformatf("%s: BIST DONE not seen", what));
    if (value != 32'h0001_0000) fail($sformatf("%s: BIST_RESULT %08h, expected DONE and no FAIL bit", what, value));
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START back to 0"});
    reopen = cyc;
    while (!vic_ready && cyc - reopen < 400) @(negedge clk);
    if (!vic_ready) fail($sformatf("%s: intake did not reopen after BIST", what));
    if (under_traffic) begin
      if (!busy_seen) fail($sformatf("%s: STATUS.BIST_BUSY never seen while the block drained", what));
      if (closing_ready != closing_handover)
        fail($sformatf("%s: no victim handed over in the closing cycle %0d (last handover %0d)", what, closing_ready, closing_handover));
      $display("REPORT %s: closing cycle %0d carried a victim, handed over and then written before the run", what, closing_ready);
    end
    $display("REPORT %s: DONE seen %0d cycles after the START write (register polling resolution)", what, done_at - start);
  endtask

  // A line of an empty core-valid vector whose memory write waits on a low
  // mw_ready keeps one entry live, so a BIST request waits in its closing.
  task automatic hold_line(output int aidx);
    int start;

    // earlier beats leave first
    mw_mode  = 3;
    mw_level = 1;
    start = cyc;
    while ((cyc - start < 20 || mw_valid) && cyc - start < 500) @(negedge clk);
    if (mw_valid) fail("held line: earlier memory writes did not leave");

    mw_level = 0;
    aidx = new_address(A_LLC);
    make_victim(aidx, '0, clean_version());
    start = cyc;
    while (!(mw_valid && mw_addr == a_addr[aidx]) && cyc - start < 200) @(negedge clk);
    if (!(mw_valid && mw_addr == a_addr[aidx])) fail("held line: no memory write offered");
  endtask

  task automatic bist_withdrawn(input string what);
    int aidx;
    int start;
    hold_line(aidx);
    intake_open = 0;
    reg_write(REG_BIST_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h3, {what, ": STATUS with the request up"});
    if (vic_ready) fail($sformatf("%s: vic_ready high with the BIST request up", what));

    // lookups go on while the block drains
    directed_lookup(aidx, ANY);
    cycles(10);
    directed_lookup(aidx, ANY);

    reg_write(REG_BIST_CTRL, 32'h0);
    reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START after the withdrawal"});
    reg_expect(REG_BIST_RESULT, 32'h0, {what, ": BIST_RESULT after the withdrawal"});
    reg_expect(REG_STATUS, 32'h1, {what, ": STATUS after the withdrawal"});
    start = cyc;
    while (!vic_ready && cyc - start < 200) @(negedge clk);
    if (!vic_ready) fail($sformatf("%s: intake did not reopen", what));
    intake_open = 1;
    mw_level = 1;
    cycles(50);
    wait_quiet(1000, what);
    $display("REPORT %s: request withdrawn with line %0h held, intake reopened", what, a_addr[aidx]);
  endtask

  // The held line's write is taken in a chosen cycle, which lets the run
  // start at one-cycle resolution, and the write of 0 to START follows it by
  // a given count of cycles. Each count must give either an aborted run (no
  // DONE) or a complete one (DONE, no FAIL), and counts beyond the first
  // complete run must stay complete.
  task automatic bist_end_sweep(input string what, input int first, input int last);
    int          aidx;
    int          wait_cycles;
    int          reg_edges;
    int          start;
    int          last_aborted;
    int          first_done;
    logic [31:0] value;
    last_aborted = NONE;
    first_done   = NONE;
    for (int d = first; d <= last; d++) begin
      hold_line(aidx);
      intake_open = 0;
      reg_write(REG_BIST_CTRL, 32'h1);
      cycles(40);

      // mw_ready rises d cycles before the request of the write of 0
      wait_cycles = (10 - d % 10) % 10;
      reg_edges   = (d + wait_cycles) / 10;
      @(negedge reg_clk);
      cycles(wait_cycles);
      mw_level = 1;
      repeat (reg_edges) @(negedge reg_clk);
      reg_access(1'b1, REG_BIST_CTRL, 32'h0, value, 1'b1);

      reg_read(REG_BIST_RESULT, value);
      if (value == 32'h0) begin
        last_aborted = d;
        if (first_done != NONE) fail($sformatf("%s: run aborted by a later withdrawal (%0d cycles) than one that completed (%0d)", what, d, first_done));
      end else if (value == 32'h0001_0000) begin
        if (first_done == NONE) first_done = d;
      end else begin
        fail($sformatf("%s: BIST_RESULT %08h after a withdrawal %0d cycles into the run", what, value, d));
      end
      reg_expect(REG_BIST_CTRL, 32'h0, {what, ": START after the withdrawal"});
      start = cyc;
      while (!vic_ready && cyc - start < 200) @(negedge clk);
      if (!vic_ready) fail($sformatf("%s: intake did not reopen", what));
      intake_open = 1;
      mw_level = 0;
    end
    mw_level = 1;
    wait_quiet(1000, what);
    $display("REPORT %s: withdrawn %0d to %0d cycles after the start condition, last abort at %0d, first DONE at %0d",
             what, first, last, last_aborted, first_done);
  endtask

  task automatic run_regs_bist();
    logic [31:0] value;
    int start;
    int taken;
    max_cycles = 60000;
    start_run(110);
    expect_map("reset values");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, "unmapped");
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped after a write");
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    reg_write(REG_BIST_CTRL, 32'h0);
    write_map();
    expect_map("after writes to every register but START and to unmapped addresses");

    // reads of BIST_CTRL with START in the write data
    for (int i = 0; i < 4; i++) begin
      reg_access(1'b0, REG_BIST_CTRL, 32'hFFFF_FFFF, value);
      if (value !== 32'h0) fail($sformatf("BIST_CTRL reads %08h during reads with write data", value));
    end
    cycles(60);
    if (!vic_ready) fail("intake closed after reads of BIST_CTRL");
    reg_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL after reads with write data");
    reg_expect(REG_STATUS, 32'h1, "STATUS after reads of BIST_CTRL");
    reg_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after reads of BIST_CTRL");
    expect_map("after reads with write data");

    // CTRL: intake closes within three cycles, opens again
    vic_period = 2;
    vic_cv_min = 1;
    vic_cv_max = 2;
    lat_min = 2;
    lat_max = 6;
    cycles(100);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL cleared");
    start = handovers;
    cycles(200);
    if (handovers != start) fail("victims taken with CTRL.INTAKE_EN clear");
    if (vic_ready) fail("vic_ready high with CTRL.INTAKE_EN clear");
    reg_write(REG_CTRL, 32'hFFFF_FFFC);
    reg_expect(REG_CTRL, 32'h0, "CTRL bits 31:2");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h3, "CTRL set");
    cycles(200);
    if (handovers == start) fail("intake did not reopen with CTRL.INTAKE_EN set");

    // INTAKE_EN timing: vic_ready low within three cycles of the write
    cycles(50);
    reg_ack_clk_cycle = NONE;
    watch_intake_close = 1;
    reg_write(REG_CTRL, 32'h2);
    if (reg_ack_clk_cycle == NONE) fail("bench: acknowledge of the CTRL write not seen");
    cycles(50);
    watch_intake_close = 0;
    reg_write(REG_CTRL, 32'h3);

    // counters clear on a write
    send_stray(0, 55, 4);
    send_stray(1, 60, 5);
    cycles(40);
    check_counters("strays to entries beyond ENTRIES");
    reg_write(REG_RSP_DROP, 32'h5A5A);
    expect_drop = 0;
    check_counters("RSP_DROP cleared");
    drain_and_close("before BIST");

    // a full run on an idle block
    bist_run("BIST idle", 0);
    wait_quiet(500, "after BIST");
    check_counters("after BIST");

    // requests withdrawn while the block drains and around the end of the run
    bist_withdrawn("BIST withdrawn in the closing");

    // March C- makes six passes over 64 rows, and a write of 0 reaches the
    // core side two to three reg_clk cycles after its request, so these
    // counts span the last cycles of the march and the first after it.
    bist_end_sweep("BIST withdrawn at the end", 362, 377);
    drain_and_close("after the withdrawn runs");
    check_counters("after the withdrawn runs");

    // a request under traffic, with a victim taken in the closing cycle
    random_traffic_settings();
    vic_period = 1;
    vic_backlog = 3;
    mw_mode = 0;
    cycles(400);
    bist_run("BIST under traffic", 1);
    cycles(600);
  endtask


  // --------------------------------------------------------------------------
  // Intake against a held address
  // --------------------------------------------------------------------------

  // The LLC never hands over a victim whose address is live or queued, so
  // these handovers break its integration rule on purpose, to show the guard.
  int guard_cases   = 0;
  int guard_blocked = 0;
  int guard_edge    = 0;
  int guard_legal   = 0;

  function automatic void single_core_victim(input int aidx, input int core);
    set_core(aidx, core, CORE_SHR, 0);
    make_victim(aidx, 64'(1) << core, clean_version());
  endfunction

  // Checks the first snoop of a victim against the earliest write its head
  // position allows.
  task automatic check_first_snoop(input int life, input int earliest_write, input string what);
    if (l_first_snoop[life] == NONE) fail($sformatf("%s: victim %0h never snooped", what, a_addr[l_addr[life]]));
    else if (l_first_snoop[life] < earliest_write + 3)
      fail($sformatf("%s: first snoop of %0h in cycle %0d, its write can come in cycle %0d at the earliest",
                     what, a_addr[l_addr[life]], l_first_snoop[life], earliest_write));
  endtask

  // An older victim of address X waits with its line final for mw_ready,
  // which rises offset cycles after the handover of the next victim of X,
  // so the older entry frees at the edge that ends cycle h + offset + 1.
  // Variant 1 puts two other victims behind the waiting head, variant 2
  // hands X over twice more, variant 3 looks X up in the two cycles before
  // the handover, and variant 4 has no older entry, so the second of two
  // back-to-back victims of X waits for the entry of the first. Variant 5
  // is the legal form: X is looked up four cycles before the handover,
  // after the older entry has freed, and the answer must be MISS.
  task automatic guard_case(input int offset, input int variant, input string what);
    int x_addr;
    int y_addr;
    int z_addr;
    int older;
    int newer;
    int third;
    int behind;
    int last;
    int h;
    int a;
    int earliest;
    int start;
    int first_step;
    request_t q;

    x_addr = new_address(A_LLC);
    y_addr = -1;
    mw_level = 0;
    older = -1;
    if (variant != 4) begin
      single_core_victim(x_addr, 3);
      start = cyc;
      while (!(mw_valid && mw_addr == a_addr[x_addr]) && cyc - start < 300) @(negedge clk);
      if (!(mw_valid && mw_addr == a_addr[x_addr])) begin
        fail($sformatf("%s: older victim's memory write never offered", what));
        return;
      end
      older = a_life[x_addr];
    end
    guard_handover = 1;

    // step j is the negative edge two cycles before cycle h + j
    first_step = offset < 0 ? offset : 0;
    if (variant == 3 && first_step > -2) first_step = -2;
    if (variant == 5 && first_step > -4) first_step = -4;
    for (int j = first_step; j <= 6; j++) begin
      if (j == offset) mw_level = 1;
      if (variant == 3 && (j == -2 || j == -1)) begin
        q.at = cyc + 1;
        q.exact = 1'b0;
        q.aidx = x_addr;
        q.core = 6'(40 + j + 2);
        q.expect_answer = ANY;
        q.tag = 0;
        requests.push_back(q);
      end
      if (variant == 5 && j == -4) begin
        q.at = cyc + 1;
        q.exact = 1'b0;
        q.aidx = x_addr;
        q.core = 6'd44;
        q.expect_answer = MISS;
        q.tag = 0;
        requests.push_back(q);
      end
      // after a MISS the core gets its copy once the answer is in
      if (j == 0 && variant == 5) make_victim(x_addr, 64'(1) << 5, clean_version());
      if (j == 1 && variant == 5) set_core(x_addr, 5, CORE_SHR, 0);
      if (j == 0 && variant != 5) begin
        single_core_victim(x_addr, 5);
        if (variant == 1) begin
          y_addr = new_address(A_LLC);
          single_core_victim(y_addr, 7);
          z_addr = new_address(A_LLC);
          single_core_victim(z_addr, 9);
        end
        if (variant == 2) begin
          single_core_victim(x_addr, 11);
          single_core_victim(x_addr, 13);
        end
        if (variant == 4) single_core_victim(x_addr, 11);
      end
      if (j >= 0 && j <= 4) begin
        q.at = cyc + 1;
        q.exact = 1'b0;
        q.aidx = x_addr;
        q.core = 6'(50 + j);
        q.expect_answer = ANY;
        q.tag = 0;
        requests.push_back(q);
      end
      @(negedge clk);
    end
    mw_level = 1;
    wait_quiet(2000, what);
    guard_handover = 0;
    guard_cases++;
    if (variant == 5) guard_legal++;

    // the victims in handover order
    newer = -1;
    third = -1;
    behind = -1;
    last = -1;
    for (int life = n_life - 1; life >= 0 && life >= n_life - 4; life--) begin
      if (l_addr[life] == x_addr && life != older) begin
        third = newer;
        newer = life;
      end
      if (y_addr >= 0 && l_addr[life] == y_addr) behind = life;
      if (variant == 1 && l_addr[life] == z_addr) last = life;
    end
    if (variant == 2) begin
      // three victims of X after the older one: newer, third and one more
      for (int life = n_life - 1; life >= 0 && life >= n_life - 4; life--) begin
        if (l_addr[life] == x_addr && life != older && life != newer && life != third) last = life;
      end
    end
    if (newer < 0) begin
      fail($sformatf("%s: the victim was not taken", what));
      return;
    end
    h = l_handover[newer];

    // the head writes after the older entry frees, the victim behind it after the head
    if (older >= 0) begin
      a = l_last_write[older];
      if (a == NONE) begin
        fail($sformatf("%s: older victim never written to memory", what));
        return;
      end
      earliest = (a + 2 > h + 1) ? a + 2 : h + 1;
      if (a + 1 >= h) guard_blocked++;
      if (a + 1 == h) guard_edge++;
      check_first_snoop(newer, earliest, what);
      if (l_beats[newer] == 0) fail($sformatf("%s: victim never written to memory", what));
      if (trace) $display("TRACE guard %s handover %0d older write accepted %0d first snoop %0d", what, h, a, l_first_snoop[newer]);
    end else begin
      earliest = h + 1;
      check_first_snoop(newer, earliest, what);
    end
    if (behind >= 0) begin
      check_first_snoop(behind, (l_handover[behind] + 1 > earliest + 1) ? l_handover[behind] + 1 : earliest + 1, what);
      if (last >= 0 && l_handover[last] < earliest + 1)
        fail($sformatf("%s: third victim taken in cycle %0d while the head waited to write (cycle %0d at the earliest)", what, l_handover[last], earliest));
    end
    if (variant == 4 || variant == 2) begin
      // each later victim of X after the entry of the one before it
      if (third < 0) fail($sformatf("%s: second victim of the address not taken", what));
      else if (l_last_write[newer] == NONE) fail($sformatf("%s: first victim of the address never written to memory", what));
      else check_first_snoop(third, l_last_write[newer] + 2, what);
    end
    if (variant == 2 && last >= 0 && third >= 0 && l_last_write[third] != NONE)
      check_first_snoop(last, l_last_write[third] + 2, what);
  endtask

  task automatic intake_guard_phase();
    stop_traffic();
    wait_quiet(2000, "intake guard: start");
    mw_mode = 3;
    for (int round = 0; round < 2; round++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        for (int variant = 0; variant <= 3; variant++) begin
          guard_case(offset, variant, $sformatf("intake guard, offset %0d, variant %0d", offset, variant));
        end
      end
    end
    for (int offset = -2; offset <= 8; offset++) guard_case(offset, 4, $sformatf("intake guard, back-to-back, offset %0d", offset));
    for (int offset = -6; offset <= -3; offset++) guard_case(offset, 5, $sformatf("intake guard, handover after MISS, offset %0d", offset));
    drain_and_close("intake guard");
    mw_mode = 0;
    $display("REPORT intake guard: %0d cases, %0d with the head waiting for the older entry, %0d with that entry freeing at the handover edge, %0d handed over in the cycle after a MISS",
             guard_cases, guard_blocked, guard_edge, guard_legal);
    if (guard_blocked == 0 || guard_edge == 0) fail("intake guard: no head waited for a live entry, or none freed at the handover edge");
  endtask

  // --------------------------------------------------------------------------
  // test=review
  // --------------------------------------------------------------------------

  // A DIRTY stray at one buffer head beside a DIRTY answer at the other
  // takes no turn of the write port. Lines X and Z wait for one DIRTY answer
  // each. In cycle q the stray (entry 40) arrives on the stray channel and
  // X's answer on the other, and Z's answer follows on the stray channel in
  // q+1. X is written in q+1 and Z in q+2, so X's credit returns in q+2 and
  // the stray channel's two credits in q+2 and q+3. The turn of the write
  // port is not visible at the ports, so the case runs once with the stray
  // on each channel.
  task automatic stray_dirty_case(input int stray_channel, input string what);
    int      x_addr;
    int      z_addr;
    int      x_life;
    int      z_life;
    int      x_slot;
    int      z_slot;
    int      other;
    int      q;
    int      start;
    stray_t  s;
    other = 1 - stray_channel;
    wait_quiet(2000, {what, ": start"});
    mw_mode  = 3;
    mw_level = 1;
    x_addr = new_address(A_LLC);
    z_addr = new_address(A_LLC);
    set_core(x_addr, 21, CORE_MOD, 0);
    set_core(z_addr, 22, CORE_MOD, 0);
    x_slot = x_addr * CORES + 21;
    z_slot = z_addr * CORES + 22;
    reply_channel[x_slot] = other;
    reply_channel[z_slot] = stray_channel;
    hold_until[x_slot] = cyc + 1000;
    hold_until[z_slot] = cyc + 1000;
    make_victim(x_addr, 64'(1) << 21, clean_version());
    make_victim(z_addr, 64'(1) << 22, clean_version());

    // both snoops out, buffers empty, nothing else in flight
    start = cyc;
    while (cyc - start < 100 && !(a_life[x_addr] >= 0 && a_life[z_addr] >= 0
                                  && get_holder(a_life[x_addr], 21).snoops == 1 && get_holder(a_life[z_addr], 22).snoops == 1))
      @(negedge clk);
    x_life = a_life[x_addr];
    z_life = a_life[z_addr];
    if (x_life < 0 || z_life < 0 || get_holder(x_life, 21).snoops != 1 || get_holder(z_life, 22).snoops != 1) begin
      fail($sformatf("%s: the snoops of X and Z were not seen", what));
      hold_until.delete(x_slot);
      hold_until.delete(z_slot);
      return;
    end
    cycles(20);

    q = cyc + 3;
    hold_until[x_slot] = q;
    hold_until[z_slot] = q + 1;
    s.at      = q;
    s.channel = stray_channel[0];
    s.entry   = 6'd40;
    s.core    = 6'd23;
    s.kind    = DIRTY;
    strays.push_back(s);
    expect_drop++;
    for (int k = 0; k < 2; k++) begin
      port_credit_at[k].delete();
      port_response_at[k].delete();
    end
    port_log = 1;
    cycles(16);
    port_log = 0;

    if (port_response_at[stray_channel].size() != 2 || port_response_at[stray_channel][0] != q
        || port_response_at[stray_channel][1] != q + 1 || port_response_at[other].size() != 1 || port_response_at[other][0] != q)
      fail($sformatf("%s: bench did not send the stray and X's answer in cycle %0d and Z's answer in %0d", what, q, q + 1));
    if (port_credit_at[other].size() != 1 || port_credit_at[other][0] != q + 2)
      fail($sformatf("%s: credit of X's DIRTY answer (channel %0d, cycle %0d) in cycle %0d, expected %0d: the stray DIRTY head on channel %0d took the write port",
                     what, other, q, port_credit_at[other].size() > 0 ? port_credit_at[other][0] : -1, q + 2, stray_channel));
    if (port_credit_at[stray_channel].size() != 2 || port_credit_at[stray_channel][0] != q + 2 || port_credit_at[stray_channel][1] != q + 3)
      fail($sformatf("%s: credits of the stray and of Z's answer on channel %0d in cycles %0d and %0d, expected %0d and %0d",
                     what, stray_channel, port_credit_at[stray_channel].size() > 0 ? port_credit_at[stray_channel][0] : -1,
                     port_credit_at[stray_channel].size() > 1 ? port_credit_at[stray_channel][1] : -1, q + 2, q + 3));

    wait_quiet(2000, what);
    hold_until.delete(x_slot);
    hold_until.delete(z_slot);
    reply_channel.delete(x_slot);
    reply_channel.delete(z_slot);

    // written in q+1 and q+2, so read and sent to memory in that order
    if (l_last_write[x_life] == NONE || l_last_write[z_life] == NONE)
      fail($sformatf("%s: X or Z never written to memory", what));
    else if (l_last_write[x_life] >= l_last_write[z_life])
      fail($sformatf("%s: memory write of Z (cycle %0d) not after that of X (cycle %0d)", what, l_last_write[z_life], l_last_write[x_life]));
    $display("REPORT %s: entries %0d and %0d, responses in cycle %0d, credits on channel %0d in %0d, memory writes in %0d and %0d",
             what, l_entry[x_life], l_entry[z_life], q, other, port_credit_at[other].size() > 0 ? port_credit_at[other][0] : -1,
             l_last_write[x_life], l_last_write[z_life]);
  endtask

  task automatic run_review();
    int aidx;
    int life;
    int e;
    int slot;
    max_cycles = 20000;
    start_run(111);
    run_script("tests/cases/seq_r4.hex");
    run_script("tests/cases/seq_r5.hex");
    run_script("tests/cases/seq_case1.hex");
    run_script("tests/cases/seq_s3.hex");
    run_script("tests/cases/seq_accept.hex");
    $display("REPORT S3: %0d HIT arms met the issue of their own snoop in the resolve cycle", arm_issue_meets);

    // strays: a free entry, entries beyond ENTRIES
    send_stray(0, 5, 1);
    send_stray(1, ENTRIES, 2);
    send_stray(0, 63, 3);
    cycles(30);
    check_counters("strays to free entries");

    // a stray to a live entry with N at 0, then strays around its free
    mw_mode = 3;
    mw_level = 0;
    aidx = new_address(A_LLC);
    set_core(aidx, 7, CORE_SHR, 0);
    make_victim(aidx, 64'(1) << 7, clean_version());
    cycles(40);
    life = a_life[aidx];
    e = l_entry[life];
    if (e < 0) fail("review: no snoop seen for the stray case");
    else begin
      send_stray(1, e, 8);
      cycles(20);
      check_counters("stray to a live entry with N at 0");
      for (int i = 0; i < 5; i++) begin
        stray_t s;
        s.at = cyc + 1 + i;
        s.channel = i[0];
        s.entry = 6'(e);
        s.core = 6'(9 + i);
        s.kind = CLEAN;
        strays.push_back(s);
        expect_drop++;
      end
      cycles(2);
      mw_level = 1;
      cycles(40);
      check_counters("strays around the free of their entry");
    end

    // two responses to one entry in one cycle, N at 1: channel 1 is the stray
    aidx = new_address(A_LLC);
    set_core(aidx, 11, CORE_SHR, 0);
    slot = aidx * CORES + 11;
    reply_channel[slot] = 0;
    hold_until[slot] = cyc + 30;
    make_victim(aidx, 64'(1) << 11, clean_version());
    cycles(20);
    life = a_life[aidx];
    e = l_entry[life];
    if (e < 0) fail("review: no snoop seen for the double response case");
    else begin
      stray_t s;
      s.at = hold_until[slot];
      s.channel = 1'b1;
      s.entry = 6'(e);
      s.core = 6'd11;
      s.kind = CLEAN;
      strays.push_back(s);
      expect_drop++;
    end
    cycles(60);
    reply_channel.delete();
    hold_until.delete();
    check_counters("two responses to one entry in one cycle");

    // Channel 1 yields at N at 1: a FILLPEND of another core on channel 1
    // beside the only answer on channel 0 (CLEAN, DIRTY or FILLPEND) is a
    // stray, so its core is never armed or snooped
    for (int kind = 0; kind < 3; kind++) begin
      int stray_at;
      stray_at = NONE;
      aidx = new_address(A_LLC);
      slot = aidx * CORES + 13;
      case (kind)
        0:       set_core(aidx, 13, CORE_SHR, 0);
        1:       set_core(aidx, 13, CORE_MOD, 0);
        default: set_core(aidx, 13, CORE_FILL, cyc + 32);
      endcase
      reply_channel[slot] = 0;
      hold_until[slot] = cyc + 30;
      make_victim(aidx, 64'(1) << 13, clean_version());
      cycles(20);
      life = a_life[aidx];
      e = l_entry[life];
      if (e < 0) fail("review: no snoop seen for the channel 1 FILLPEND stray");
      else begin
        stray_t s;
        s.at = hold_until[slot];
        s.channel = 1'b1;
        s.entry = 6'(e);
        s.core = 6'd14;
        s.kind = FILLPEND;
        strays.push_back(s);
        stray_at = s.at;
        expect_drop++;
      end
      cycles(20);
      hold_until.delete(slot);
      wait_quiet(2000, "channel 1 FILLPEND stray at N at 1");
      if (life >= 0 && (get_holder(life, 13).resps > 3
                        || int'(get_holder(life, 13).recent_r[get_holder(life, 13).resps - 1]) != stray_at))
        fail($sformatf("review: the first answer of core 13 for line %0h did not share the cycle of the channel 1 stray", a_addr[aidx]));
      if (life >= 0 && get_holder(life, 14).snoops != 0)
        fail($sformatf("review: core 14 of line %0h snooped after a FILLPEND stray on channel 1 beside the last answer (kind %0d) on channel 0",
                       a_addr[aidx], kind));
      reply_channel.delete(slot);
    end
    check_counters("FILLPEND strays on channel 1 at N at 1");

    // a DIRTY stray beside a DIRTY answer, with the stray on each channel
    stray_dirty_case(0, "DIRTY stray on channel 0 beside a DIRTY answer");
    stray_dirty_case(1, "DIRTY stray on channel 1 beside a DIRTY answer");
    check_counters("DIRTY strays beside DIRTY answers");

    intake_guard_phase();
    check_counters("intake guard");

    // HITs under traffic, with the extra snoops they cost
    random_traffic_settings();
    lkp_pct = 60;
    lkp_live_pct = 80;
    cycles(1500);
  endtask

  // --------------------------------------------------------------------------
  // test=lookup_sweep
  // --------------------------------------------------------------------------

  task automatic run_lookup_sweep();
    max_cycles = 20000;
    start_run(112);
    ready_model_on = 1;
    vic_period       = 2;
    vic_backlog      = 6;
    vic_cv_min       = 0;
    vic_cv_max       = 3;
    vic_zero_pct     = 10;
    vic_dirty_every  = 2;
    vic_fill_pct     = 10;
    vic_reuse_pct    = 25;
    lat_min          = 3;
    lat_max          = 20;
    credit_delay_min = 3;
    credit_delay_max = 8;
    modify_pct       = 30;
    mw_mode          = 1;
    mw_high_pct      = 90;
    focus_every      = 3;
    focus_after      = 10;
    lkp_pct          = 100;
    lkp_live_pct     = 70;
    lkp_queued_pct   = 15;
    lkp_per_life     = 6;
    cycles(5000);
    $display("REPORT lookup_sweep %0d victims followed from their offer", focus_count);
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  bit run_done = 0;

  initial begin
    #0;
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "virus") begin
      run_virus();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "latency") begin
      run_latency();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "fill_race") begin
      run_fill_race();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "dirty_burst") begin
      run_dirty_burst();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "buffer_full") begin
      run_buffer_full();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "ecc") begin
      run_ecc();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "reg_reset") begin
      run_reg_reset();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "regs_bist") begin
      run_regs_bist();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "review") begin
      run_review();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (test_name == "lookup_sweep") begin
      run_lookup_sweep();
      run_done = 1;
    end
  end

  initial begin
    #0;
    if (!(test_name inside {"workload", "virus", "latency", "fill_race", "dirty_burst", "buffer_full", "ecc",
                            "core_reset", "reg_reset", "regs_bist", "review", "lookup_sweep"})) begin
      fail($sformatf("unknown run %s", test_name));
      $finish;
    end
    wait (run_done);
    final_checks();
    if (stay_count > 0)
      $display("REPORT stay from handover to last memory write: longest %0d, mean %0d cycles (2 x ENTRIES = %0d)",
               longest_stay, int'(stay_total / stay_count), 2 * ENTRIES);
    if (r13_hits > 0)
      $display("REPORT R13 HITs %0d cost %0d extra snoops; %0d HIT arms met the issue of their own snoop", r13_hits, r13_extra, arm_issue_meets);
    if (course_changes > 0)
      $display("REPORT %0d responses of the directed sequences differed from the model's course", course_changes);
    if (extra_writes > 0) fail($sformatf("%0d lines written to memory more often than W allows", extra_writes));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
