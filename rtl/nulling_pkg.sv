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
  localparam int DELTA_W      = 18;
  localparam int FORGET_W     = 16;
  localparam int WEIGHT_W     = 16;
  localparam int ROT_W        = C_W + 2 * S_W;

  // Pipeline depths in cycles
  localparam int LAT_INTERNAL = 5;
  localparam int LAT_DIAG     = 5;
  localparam int LAT_BOUNDARY = 16;
  localparam int LAT_CAPTURE  = 4;

endpackage
