// ============================================================================
// bie_pkg.sv    Shared widths and codes
// ============================================================================

package bie_pkg;

  // Widths
  localparam int ADDR_W   = 40;
  localparam int CORES    = 64;
  localparam int CORE_W   = 6;
  localparam int ENTRY_W  = 6;
  localparam int WORDS    = 8;
  localparam int DATA_W   = 512;
  localparam int CHECK_W  = 64;
  localparam int LINE_W   = 576;
  localparam int ROWS     = 64;
  localparam int MACROS   = 9;

  // Lookup answers
  localparam logic [1:0] ANS_MISS  = 2'd0;
  localparam logic [1:0] ANS_STALL = 2'd1;
  localparam logic [1:0] ANS_HIT   = 2'd2;

  // Response kinds
  localparam logic [1:0] KIND_CLEAN    = 2'd0;
  localparam logic [1:0] KIND_DIRTY    = 2'd1;
  localparam logic [1:0] KIND_FILLPEND = 2'd2;

  // Credits
  localparam int RSP_DEPTH          = 4;
  localparam int SNP_CREDITS        = 8;
  localparam int CREDIT_START_DELAY = 16;

  // Memory-write queue
  localparam int MW_DEPTH = 4;

endpackage
