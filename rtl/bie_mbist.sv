// ============================================================================
// bie_mbist.sv    March C- memory BIST of the nine macros
// ============================================================================

module bie_mbist
  import bie_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Request from the register port
  input  logic                 bist_request,
  output logic                 bist_acknowledge,
  output logic [MACROS-1:0]    bist_fail,

  // Start conditions
  input  logic                 intake_idle,
  input  logic                 all_free,
  output logic                 intake_hold,
  output logic                 bist_active,
  output logic                 bist_idle,

  // Macro ports
  output logic                 bist_write,
  output logic [5:0]           bist_write_row,
  output logic [63:0]          bist_write_data,
  output logic                 bist_read,
  output logic [5:0]           bist_read_row,
  input  logic [MACROS*64-1:0] bist_read_data
);

  // ==========================================================================
  // March C- elements
  // ==========================================================================

  // 0: up (w0)   1: up (r0, w1)   2: up (r1, w0)
  // 3: down (r0, w1)   4: down (r1, w0)   5: up (r0)
  localparam int LAST_ELEMENT = 5;

  function automatic logic element_down(input logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  // Data expected by each read, and written after it
  function automatic logic element_read_value(input logic [2:0] element);
    return element == 3'd2 || element == 3'd4;
  endfunction

  function automatic logic element_write_value(input logic [2:0] element);
    return element == 3'd1 || element == 3'd3;
  endfunction

  // ==========================================================================
  // Controller
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLOSE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  state_t     state;
  logic       settled;
  logic       start_seen;
  logic       start_ready;
  logic [2:0] element;
  logic [5:0] row;
  logic       bubble;
  logic       last_row;
  logic       element_write;
  logic       trail_write;
  logic       trail_value;
  logic       read_expect;
  logic       write_value;
  logic       check_1;
  logic       check_2;
  logic       expect_1;
  logic       expect_2;

  // Allocation may show in all_free a cycle late, so the start conditions
  // must hold in two successive cycles after intake has closed.
  assign start_ready   = intake_idle && all_free;
  assign last_row      = element_down(element) ? row == 6'd0 : row == 6'(ROWS - 1);
  assign element_write = state == STATE_RUN && !bubble && element == 3'd0;

  // bist_idle is an inverted copy of bist_active for the collector alone.
  // Behind the buffer tree of the run flag, which also selects the 576 bits
  // of the macro write data, the collector's dirty write request missed
  // setup into the macro read enables by 310.9 ps.
  // A finished run stays in STATE_DONE over a core reset while its request
  // is up, so that the acknowledge and bist_fail, which the register side
  // takes once it sees the acknowledge, do not change under a core reset of
  // any length. The request falls once the register side has taken the
  // result or has seen the core domain in reset.
  logic keep_done;

  assign keep_done = state == STATE_DONE && bist_request;

  always_ff @(posedge clk) begin
    if (!rst_n && !keep_done) begin
      state            <= STATE_IDLE;
      intake_hold      <= 1'b0;
      bist_active      <= 1'b0;
      bist_idle        <= 1'b1;
      bist_acknowledge <= 1'b0;
      settled          <= 1'b0;
      start_seen       <= 1'b0;
    end else begin
      case (state)
        STATE_CLOSE: begin
          settled    <= 1'b1;
          start_seen <= settled && start_ready;
          if (!bist_request) begin
            state       <= STATE_IDLE;
            intake_hold <= 1'b0;
          end else if (start_seen && start_ready) begin
            state       <= STATE_RUN;
            bist_active <= 1'b1;
            bist_idle   <= 1'b0;
          end
        end

        STATE_RUN: begin
          if (!bist_request) begin
            state       <= STATE_IDLE;
            intake_hold <= 1'b0;
            bist_active <= 1'b0;
            bist_idle   <= 1'b1;
          end else if (!bubble && last_row && element == 3'(LAST_ELEMENT)) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (!bist_request) begin
            state       <= STATE_IDLE;
            intake_hold <= 1'b0;
            bist_active <= 1'b0;
            bist_idle   <= 1'b1;
          end else if (!bist_read && !bist_write && !check_1 && !check_2) begin
            state            <= STATE_DONE;
            bist_active      <= 1'b0;
            bist_idle        <= 1'b1;
            bist_acknowledge <= 1'b1;
          end
        end

        STATE_DONE: begin
          if (!bist_request) begin
            state            <= STATE_IDLE;
            intake_hold      <= 1'b0;
            bist_acknowledge <= 1'b0;
          end
        end

        // Idle, and the unused codes
        default: begin
          settled    <= 1'b0;
          start_seen <= 1'b0;
          if (bist_request) begin
            state       <= STATE_CLOSE;
            intake_hold <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Address sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == STATE_CLOSE) begin
      element <= 3'd0;
      row     <= 6'd0;
      bubble  <= 1'b0;
    end else if (state == STATE_RUN) begin
      if (bubble) begin
        bubble <= 1'b0;
      end else if (last_row) begin
        element <= element + 3'd1;
        row     <= element_down(element + 3'd1) ? 6'(ROWS - 1) : 6'd0;
        bubble  <= 1'b1;
      end else if (element_down(element)) begin
        row <= row - 6'd1;
      end else begin
        row <= row + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Macro operations
  // ==========================================================================

  // Each read is followed by its element's write of the same row in the next
  // cycle, while the read port moves on to the next row. One idle cycle
  // between elements lets the last write land before a read of that row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read  <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_read  <= state == STATE_RUN && bist_request && !bubble && element != 3'd0;
      bist_write <= element_write || (bist_read && trail_write);
    end
  end

  always_ff @(posedge clk) begin
    bist_read_row  <= row;
    read_expect    <= element_read_value(element);
    trail_write    <= element != 3'(LAST_ELEMENT);
    trail_value    <= element_write_value(element);
    bist_write_row <= element_write ? row : bist_read_row;
    write_value    <= element_write ? 1'b0 : trail_value;
  end

  assign bist_write_data = {64{write_value}};

  // ==========================================================================
  // Comparators
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
    end else begin
      check_1 <= bist_read;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= read_expect;
    expect_2 <= expect_1;
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_compare
    logic [63:0] word;
    logic        mismatch;

    assign word     = bist_read_data[64*k +: 64];
    assign mismatch = expect_2 ? !(&word) : |word;

    always_ff @(posedge clk) begin
      if (state == STATE_CLOSE) begin
        bist_fail[k] <= 1'b0;
      end else if (check_2 && mismatch) begin
        bist_fail[k] <= 1'b1;
      end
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

  always @(posedge clk) begin
    if (rst_n && reset_past && reset_seen) begin
      assert (!(bist_read && bist_write && bist_read_row == bist_write_row));
    end
  end

  // From a cycle after the first reset in which the request is low, the
  // acknowledge falls only after the request has fallen, and bist_fail does
  // not change while it is up, also over a core reset of any length, so the
  // register side takes a stable result once it sees the acknowledge.
  logic              request_seen_low;
  logic              check_ready;
  logic              ack_last;
  logic              request_last;
  logic [MACROS-1:0] fail_last;

  initial begin
    request_seen_low = 1'b0;
    check_ready      = 1'b0;
  end

  always @(posedge clk) begin
    if (check_ready) begin
      assert (!(ack_last && request_last && !bist_acknowledge));
      assert (!(ack_last && bist_fail != fail_last));
    end
    request_seen_low <= request_seen_low || (reset_seen && !bist_request);
    check_ready      <= request_seen_low;
    ack_last         <= bist_acknowledge;
    request_last     <= bist_request;
    fail_last        <= bist_fail;
  end

endmodule
