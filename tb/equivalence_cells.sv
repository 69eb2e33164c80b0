// ============================================================================
// equivalence_cells.sv    Empty macro and clock gate for the equivalence
// ============================================================================

// The read data is driven by the miter, so both copies see the same data.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);
endmodule

// Kept as a cell. The equivalence script turns each gated register into a
// register with an enable of ENA or SE on the ungated clock.
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
