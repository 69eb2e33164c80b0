// ============================================================================
// bie_tb_pkg.sv    Testbench constants and codes
// ============================================================================

package bie_tb_pkg;

  // ==========================================================================
  // Interface constants
  // ==========================================================================

  localparam int ENTRIES            = 32;
  localparam int CORES              = 64;
  localparam int RSP_DEPTH          = 4;
  localparam int SNP_CREDITS        = 8;
  localparam int CREDIT_START_DELAY = 16;

  localparam logic [1:0] MISS  = 2'd0;
  localparam logic [1:0] STALL = 2'd1;
  localparam logic [1:0] HIT   = 2'd2;
  localparam logic [1:0] ANY   = 2'd3;

  localparam logic [1:0] CLEAN    = 2'd0;
  localparam logic [1:0] DIRTY    = 2'd1;
  localparam logic [1:0] FILLPEND = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4249_0001;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_BIST_CTRL   = 8'h0C;
  localparam logic [7:0] REG_BIST_RESULT = 8'h10;
  localparam logic [7:0] REG_ECC_CE      = 8'h14;
  localparam logic [7:0] REG_ECC_UE      = 8'h18;
  localparam logic [7:0] REG_RSP_DROP    = 8'h1C;

  // Core copy of a line, as the mesh model keeps it
  localparam byte CORE_INV       = 0;
  localparam byte CORE_SHR       = 1;
  localparam byte CORE_MOD       = 2;
  localparam byte CORE_FILL      = 3;    // fill of a HIT or of the LLC in flight
  localparam byte CORE_REQUEST   = 4;    // lookup sent, no answer yet

  // Directed sequence operations (model/bie_system.py)
  localparam int OP_CORE   = 1;
  localparam int OP_VIC    = 2;
  localparam int OP_LKP    = 3;
  localparam int OP_HOLD   = 4;
  localparam int OP_MWRDY  = 5;
  localparam int OP_SCRED  = 6;
  localparam int OP_KIND   = 7;
  localparam int OP_MODIFY = 8;
  localparam int OP_END    = 15;

  // Used by the bench alone, not by the model
  localparam int OP_SPLIT  = 9;

  localparam int NONE = 32'h7FFF_FFFF;

endpackage
