// ============================================================================
// bie_secded.sv    SEC-DED check and correction of one word
// ============================================================================

module bie_secded (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic [63:0] raw_data,
  input  logic [7:0]  raw_check,
  input  logic        correct_enable,
  output logic [63:0] data,
  output logic        correctable,
  output logic        uncorrectable
);

  // ==========================================================================
  // Code positions
  // ==========================================================================

  // Data bit i sits at the i-th position of 3..71 that is not a power of two.
  function automatic logic [6:0] data_position(input int index);
    int found;
    found = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          return 7'(position);
        end
        found++;
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [63:0] check_mask(input logic [2:0] check);
    logic [63:0] mask;
    logic [6:0]  position;
    for (int index = 0; index < 64; index++) begin
      position    = data_position(index);
      mask[index] = position[check];
    end
    return mask;
  endfunction

  // ==========================================================================
  // Syndrome
  // ==========================================================================

  logic [6:0] syndrome;
  logic       parity;

  for (genvar j = 0; j < 7; j++) begin : g_syndrome
    localparam logic [63:0] MASK = check_mask(3'(j));
    assign syndrome[j] = raw_check[j] ^ (^(raw_data & MASK));
  end

  assign parity = ^{raw_data, raw_check};

  // ==========================================================================
  // Stage register
  // ==========================================================================

  logic        stage_clk;
  logic [63:0] data_q;
  logic [6:0]  syndrome_q;
  logic        parity_q;

  bie_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    data_q     <= raw_data;
    syndrome_q <= syndrome;
    parity_q   <= parity;
  end

  // ==========================================================================
  // Correction
  // ==========================================================================

  logic [63:0] flip;
  logic        outside;

  for (genvar i = 0; i < 64; i++) begin : g_flip
    localparam logic [6:0] POSITION = data_position(i);
    assign flip[i] = syndrome_q == POSITION;
  end

  // An odd error count with the syndrome on a check bit leaves the data as
  // read. A syndrome beyond position 71 names no bit, so three or more bits
  // are in error and the word counts as uncorrectable.
  assign outside       = syndrome_q > 7'd71;
  assign data          = data_q ^ (flip & {64{parity_q & correct_enable}});
  assign correctable   = parity_q && !outside;
  assign uncorrectable = parity_q ? outside : syndrome_q != 7'd0;

endmodule
