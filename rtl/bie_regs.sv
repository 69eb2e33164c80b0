// ============================================================================
// bie_regs.sv    Register port, crossings and event counters
// ============================================================================

module bie_regs
  import bie_pkg::*;
(
  // Register port
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              reg_req,
  output logic              reg_ack,
  input  logic              reg_wr,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,

  // Core domain
  input  logic              clk,
  input  logic              core_rst_n,
  output logic              cfg_intake_enable,
  output logic              cfg_correct_enable,
  output logic              bist_request,
  input  logic              bist_acknowledge,
  input  logic [MACROS-1:0] bist_fail,
  input  logic              ecc_correctable,
  input  logic              ecc_uncorrectable,
  input  logic [1:0]        rsp_drop
);

  localparam logic [31:0] ID_VALUE = 32'h4249_0001;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h0C;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h10;
  localparam logic [7:0] ADDR_ECC_CE      = 8'h14;
  localparam logic [7:0] ADDR_ECC_UE      = 8'h18;
  localparam logic [7:0] ADDR_RSP_DROP    = 8'h1C;

  localparam logic [1:0] COUNT_ECC_CE   = 2'd0;
  localparam logic [1:0] COUNT_ECC_UE   = 2'd1;
  localparam logic [1:0] COUNT_RSP_DROP = 2'd2;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic       reg_reset_n;
  logic       core_up;
  logic       counter_ack_sync;
  logic       bist_ack_sync;
  logic [1:0] control;
  logic       bist_request_reg;
  logic       counter_request;
  logic       counter_request_sync;
  logic       counter_ack;

  bie_sync u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_n)
  );

  bie_sync u_core_up_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  bie_sync u_counter_ack_sync (
    .clk (reg_clk),
    .d   (counter_ack),
    .q   (counter_ack_sync)
  );

  bie_sync u_bist_ack_sync (
    .clk (reg_clk),
    .d   (bist_acknowledge),
    .q   (bist_ack_sync)
  );

  bie_sync u_intake_enable_sync (
    .clk (clk),
    .d   (control[0]),
    .q   (cfg_intake_enable)
  );

  bie_sync u_correct_enable_sync (
    .clk (clk),
    .d   (control[1]),
    .q   (cfg_correct_enable)
  );

  bie_sync u_bist_request_sync (
    .clk (clk),
    .d   (bist_request_reg),
    .q   (bist_request)
  );

  bie_sync u_counter_request_sync (
    .clk (clk),
    .d   (counter_request),
    .q   (counter_request_sync)
  );

  // ==========================================================================
  // Port capture
  // ==========================================================================

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [1:0]  wdata_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_q   <= reg_wr;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata[1:0];
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        access;
  logic        counter_address;
  logic [1:0]  counter_index;
  logic        local_access;
  logic        counter_start;
  logic        counter_refused;
  logic        counter_complete;
  logic        counter_abandon;
  logic        bist_start;
  logic        bist_write;
  logic        bist_set;
  logic        bist_seen;
  logic        result_done;
  logic [8:0]  result_fail;
  logic [31:0] read_value;
  logic [1:0]  counter_select;
  logic        counter_write;
  logic [15:0] counter_data;

  assign access          = request_q && !reg_ack && !counter_request;
  assign counter_address = address_q == ADDR_ECC_CE || address_q == ADDR_ECC_UE || address_q == ADDR_RSP_DROP;
  assign local_access    = access && !counter_address;

  // A new counter request waits until the previous acknowledge has fallen.
  assign counter_start    = access && counter_address && core_up && !counter_ack_sync;
  assign counter_refused  = access && counter_address && !core_up;
  assign counter_abandon  = counter_request && !core_up;
  assign counter_complete = counter_request && core_up && counter_ack_sync;

  always_comb begin
    case (address_q)
      ADDR_ECC_CE: counter_index = COUNT_ECC_CE;
      ADDR_ECC_UE: counter_index = COUNT_ECC_UE;
      default:     counter_index = COUNT_RSP_DROP;
    endcase
  end

  always_comb begin
    case (address_q)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {30'd0, control};
      ADDR_STATUS:      read_value = {30'd0, bist_start, core_up};
      ADDR_BIST_CTRL:   read_value = {31'd0, bist_start};
      ADDR_BIST_RESULT: read_value = {15'd0, result_done, 7'd0, result_fail};
      default:          read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Register file and acknowledge
  // ==========================================================================

  // A write of 1 while START is set changes nothing, and no run is started
  // while the core domain is in reset.
  assign bist_write = local_access && write_q && address_q == ADDR_BIST_CTRL;
  assign bist_set   = bist_write && wdata_q[0] && !bist_start && core_up;
  assign bist_seen  = bist_start && bist_request_reg && bist_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_ack          <= 1'b0;
      control          <= 2'b11;
      bist_start       <= 1'b0;
      bist_request_reg <= 1'b0;
      result_done      <= 1'b0;
      result_fail      <= '0;
      counter_request  <= 1'b0;
    end else begin
      if (reg_ack && !request_q) begin
        reg_ack <= 1'b0;
      end else if (local_access || counter_refused || counter_complete || counter_abandon) begin
        reg_ack <= 1'b1;
      end

      if (local_access && write_q && address_q == ADDR_CTRL) begin
        control <= wdata_q[1:0];
      end

      // A core reset drops the request, so BIST also returns to idle.
      if (!core_up || bist_seen || (bist_write && !wdata_q[0])) begin
        bist_start <= 1'b0;
      end else if (bist_set) begin
        bist_start <= 1'b1;
      end

      // The request rises only once the previous acknowledge has fallen.
      bist_request_reg <= bist_start && !bist_seen && (bist_request_reg || !bist_ack_sync);

      // bist_seen is taken from the synchronized acknowledge, so DONE needs
      // no sample of the core domain. FAIL is held there while the
      // acknowledge is up, also over a core reset.
      if (bist_set) begin
        result_done <= 1'b0;
        result_fail <= '0;
      end else if (bist_seen) begin
        result_done <= 1'b1;
        result_fail <= bist_fail;
      end

      if (counter_start) begin
        counter_request <= 1'b1;
      end else if (counter_complete || counter_abandon) begin
        counter_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (counter_start) begin
      counter_select <= counter_index;
      counter_write  <= write_q;
    end
  end

  // Writes and abandoned or refused counter reads return zero.
  always_ff @(posedge reg_clk) begin
    if (local_access) begin
      reg_rdata <= write_q ? 32'd0 : read_value;
    end else if (counter_complete) begin
      reg_rdata <= counter_write ? 32'd0 : {16'd0, counter_data};
    end else if (counter_refused || counter_abandon) begin
      reg_rdata <= 32'd0;
    end
  end

  // ==========================================================================
  // Core-domain counters
  // ==========================================================================

  logic [1:0]  core_select;
  logic        core_clear;
  logic        counter_taken;
  logic [1:0]  drop_q;
  logic [15:0] ecc_ce_count;
  logic [15:0] ecc_ue_count;
  logic [15:0] rsp_drop_count;
  logic [16:0] ecc_ce_sum;
  logic [16:0] ecc_ue_sum;
  logic [16:0] rsp_drop_sum;
  logic        clear_ce;
  logic        clear_ue;
  logic        clear_drop;

  assign ecc_ce_sum   = {1'b0, ecc_ce_count} + 17'(ecc_correctable);
  assign ecc_ue_sum   = {1'b0, ecc_ue_count} + 17'(ecc_uncorrectable);
  assign rsp_drop_sum = {1'b0, rsp_drop_count} + 17'(drop_q);

  // A clear keeps the events of its own cycle, so no event is lost.
  assign clear_ce   = counter_taken && core_clear && core_select == COUNT_ECC_CE;
  assign clear_ue   = counter_taken && core_clear && core_select == COUNT_ECC_UE;
  assign clear_drop = counter_taken && core_clear && core_select == COUNT_RSP_DROP;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drop_q         <= 2'd0;
      ecc_ce_count   <= 16'd0;
      ecc_ue_count   <= 16'd0;
      rsp_drop_count <= 16'd0;
    end else begin
      drop_q <= rsp_drop;

      if (clear_ce) begin
        ecc_ce_count <= 16'(ecc_correctable);
      end else if (ecc_ce_sum[16]) begin
        ecc_ce_count <= 16'hFFFF;
      end else begin
        ecc_ce_count <= ecc_ce_sum[15:0];
      end

      if (clear_ue) begin
        ecc_ue_count <= 16'(ecc_uncorrectable);
      end else if (ecc_ue_sum[16]) begin
        ecc_ue_count <= 16'hFFFF;
      end else begin
        ecc_ue_count <= ecc_ue_sum[15:0];
      end

      if (clear_drop) begin
        rsp_drop_count <= 16'(drop_q);
      end else if (rsp_drop_sum[16]) begin
        rsp_drop_count <= 16'hFFFF;
      end else begin
        rsp_drop_count <= rsp_drop_sum[15:0];
      end
    end
  end

  // ==========================================================================
  // Core side of the counter crossing
  // ==========================================================================

  // The select and clear are held while the request is up, and captured one
  // cycle before use. The data is held while the acknowledge is up. The
  // acknowledge has no core reset: it rises with the load of counter_data
  // and falls only when the request falls, which the register reset
  // ensures. A request from before a core reset that is still up is
  // therefore not taken again, and counter_data does not change while the
  // register side may take it, whatever the length of the core reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      counter_taken <= 1'b0;
    end else begin
      counter_taken <= counter_request_sync && !counter_taken && !counter_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_taken) begin
      counter_ack <= 1'b1;
    end else if (!counter_request_sync) begin
      counter_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_request_sync && !counter_taken && !counter_ack) begin
      core_select <= counter_select;
      core_clear  <= counter_write;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_taken) begin
      case (core_select)
        COUNT_ECC_CE: counter_data <= ecc_ce_count;
        COUNT_ECC_UE: counter_data <= ecc_ue_count;
        default:      counter_data <= rsp_drop_count;
      endcase
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The acknowledge is defined one cycle after the request has first been
  // seen low. From then on it falls only after the request has fallen, and
  // counter_data changes only while it is low, so the register side, which
  // acts on the acknowledge while its request is up, takes a stable count
  // whatever core resets come between.
  logic        request_seen_low;
  logic        check_ready;
  logic        ack_last;
  logic        request_last;
  logic [15:0] data_last;

  initial begin
    request_seen_low = 1'b0;
    check_ready      = 1'b0;
  end

  always @(posedge clk) begin
    if (check_ready) begin
      assert (!(ack_last && request_last && !counter_ack));
      assert (!(ack_last && counter_data != data_last));
    end
    request_seen_low <= request_seen_low || !counter_request_sync;
    check_ready      <= request_seen_low;
    ack_last         <= counter_ack;
    request_last     <= counter_request_sync;
    data_last        <= counter_data;
  end

endmodule
