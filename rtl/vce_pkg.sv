// ============================================================================
// vce_pkg.sv: sizes and codes shared by the unit
// ============================================================================

package vce_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int LANES        = 8;
  localparam int LANE_BYTES   = 16;
  localparam int ROW_BYTES    = LANES * LANE_BYTES;
  localparam int ROWS_MAX     = 16;
  localparam int STAGE_DEPTH  = 2;
  localparam int MASK_DEPTH   = 4;
  localparam int SOURCE_DEPTH = 18;

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------
  localparam logic MODE_COMPRESS = 1'b0;
  localparam logic MODE_EXPAND   = 1'b1;

  localparam logic [1:0] SEW_8  = 2'd0;
  localparam logic [1:0] SEW_16 = 2'd1;
  localparam logic [1:0] SEW_32 = 2'd2;
  localparam logic [1:0] SEW_64 = 2'd3;

endpackage
