// ============================================================================
// nulling_pkg.sv : formats, sizes and pipeline depths
// ============================================================================

package nulling_pkg;

  // Array size
  localparam int SUBBANDS     = 32;
  localparam int ROWS         = 7;
  localparam int COLUMNS      = 8;
  localparam int CELLS        = 28;
  localparam int SNAPSHOTS    = 16;
  localparam int BEAMS        = 8;

  // Number formats (bits per real component)
  localparam int PILOT_W      = 16;
  localparam int X_W          = 24;
  localparam int R_W          = 20;
  localparam int D_W          = 40;
  localparam int C_W          = 18;
  localparam int S_W          = 18;
  localparam int S_EXP_W      = 7;
  localparam int DELTA_MANT_W = 18;
  localparam int DELTA_EXP_W  = 6;
  localparam int DELTA_W      = DELTA_MANT_W + DELTA_EXP_W;
  localparam int FORGET_W     = 16;
  localparam int WEIGHT_W     = 16;
  localparam int ROT_W        = C_W + 2 * S_W + S_EXP_W;

  // Fraction bits
  localparam int PILOT_FRAC   = 15;
  localparam int X_FRAC       = 16;
  localparam int R_FRAC       = 13;
  localparam int D_FRAC       = 32;
  localparam int C_FRAC       = 17;
  localparam int S_FRAC       = 17;
  localparam int DELTA_FRAC   = 17;
  localparam int WEIGHT_FRAC  = 12;

  // Exact unit codes
  localparam logic [X_W-1:0]     X_ONE     = 24'h010000;
  localparam logic [DELTA_W-1:0] DELTA_ONE = 24'h020000;
  localparam logic [C_W-1:0]     C_ONE     = 18'h20000;

  // Pipeline depths in cycles
  localparam int LAT_INTERNAL = 5;
  localparam int LAT_DIAG     = 5;
  localparam int LAT_BOUNDARY = 14;
  localparam int LAT_CAPTURE  = 4;

endpackage
