// ============================================================================
// internal_pe.sv : internal cell of the triangular array
// ============================================================================

module internal_pe
  import nulling_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic                  in_update,
  input  logic                  in_init,
  input  logic signed [X_W-1:0] in_xr_re,
  input  logic signed [X_W-1:0] in_xr_im,
  input  logic signed [X_W-1:0] in_xj_re,
  input  logic signed [X_W-1:0] in_xj_im,
  input  logic signed [R_W-1:0] in_r_re,
  input  logic signed [R_W-1:0] in_r_im,
  input  logic [ROT_W-1:0]      in_rot,
  output logic                  out_valid,
  output logic                  out_update,
  output logic signed [X_W-1:0] out_xj_re,
  output logic signed [X_W-1:0] out_xj_im,
  output logic signed [R_W-1:0] out_r_re,
  output logic signed [R_W-1:0] out_r_im,
  output logic                  out_overflow
);

  localparam int XR_W     = X_W + R_W + 1;
  localparam int SX_W     = S_W + X_W + 1;
  localparam int CR_W     = C_W + R_W + 1;
  localparam int XFULL_W  = XR_W + 1;
  localparam int ALIGN_W  = C_FRAC + R_W + 3;
  localparam int SUM_W    = ALIGN_W + 1;
  localparam int SHIFT_W  = SX_W + ALIGN_W;

  // ==========================================================================
  // Job flags
  // ==========================================================================

  logic [LAT_INTERNAL-1:0] valid_stage;
  logic [LAT_INTERNAL-1:0] update_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAT_INTERNAL-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    update_stage <= {update_stage[LAT_INTERNAL-2:0], in_update};
  end

  assign out_valid  = valid_stage[LAT_INTERNAL-1];
  assign out_update = update_stage[LAT_INTERNAL-1];

  // ==========================================================================
  // Stage 1: operand registers
  // ==========================================================================

  logic signed [X_W-1:0] xr_re_1;
  logic signed [X_W-1:0] xr_im_1;
  logic signed [X_W-1:0] xj_re_1;
  logic signed [X_W-1:0] xj_im_1;
  logic signed [R_W-1:0] r_re_1;
  logic signed [R_W-1:0] r_im_1;
  logic                  init_1;
  logic [ROT_W-1:0]      rot_1;

  always_ff @(posedge clk) begin
    xr_re_1 <= in_xr_re;
    xr_im_1 <= in_xr_im;
    xj_re_1 <= in_xj_re;
    xj_im_1 <= in_xj_im;
    r_re_1  <= in_r_re;
    r_im_1  <= in_r_im;
    init_1  <= in_init;
    rot_1   <= in_rot;
  end

  // Rotation bundle: {exponent, s_im, s_re, c}
  logic [C_W-1:0]            c_1;
  logic signed [S_W-1:0]     s_re_1;
  logic signed [S_W-1:0]     s_im_1;
  logic signed [S_EXP_W-1:0] exponent_1;

  assign c_1        = rot_1[C_W-1:0];
  assign s_re_1     = rot_1[C_W+S_W-1:C_W];
  assign s_im_1     = rot_1[C_W+2*S_W-1:C_W+S_W];
  assign exponent_1 = rot_1[ROT_W-1:C_W+2*S_W];

  // First update job of a subband starts from R = 0
  logic signed [R_W-1:0] r_used_re_1;
  logic signed [R_W-1:0] r_used_im_1;

  assign r_used_re_1 = init_1 ? '0 : r_re_1;
  assign r_used_im_1 = init_1 ? '0 : r_im_1;

  // Each product is formed in two halves and the halves are summed in the
  // next stage, because a full 24 x 20 product does not fit one stage.
  localparam int R_LOW   = R_W / 2;
  localparam int X_LOW   = X_W / 2;
  localparam int XR_PART = X_W + R_LOW;
  localparam int CR_PART = C_W + R_LOW - 1;
  localparam int SX_PART = S_W + X_LOW;

  function automatic logic signed [R_LOW:0] low_r(input logic signed [R_W-1:0] value);
    return {1'b0, value[R_LOW-1:0]};
  endfunction

  function automatic logic signed [R_W-R_LOW-1:0] high_r(input logic signed [R_W-1:0] value);
    return value[R_W-1:R_LOW];
  endfunction

  function automatic logic signed [X_LOW:0] low_x(input logic signed [X_W-1:0] value);
    return {1'b0, value[X_LOW-1:0]};
  endfunction

  function automatic logic signed [X_W-X_LOW-1:0] high_x(input logic signed [X_W-1:0] value);
    return value[X_W-1:X_LOW];
  endfunction

  // ==========================================================================
  // Stage 2: half products (index 0 low half, 1 high half)
  // ==========================================================================

  logic signed [C_W:0] c_signed_1;

  assign c_signed_1 = {1'b0, c_1};

  logic signed [XR_PART-1:0] xr_re_r_re_2 [2];
  logic signed [XR_PART-1:0] xr_im_r_im_2 [2];
  logic signed [XR_PART-1:0] xr_re_r_im_2 [2];
  logic signed [XR_PART-1:0] xr_im_r_re_2 [2];
  logic [CR_PART-1:0]        c_r_re_low_2;
  logic [CR_PART-1:0]        c_r_im_low_2;
  logic signed [CR_PART-1:0] c_r_re_high_2;
  logic signed [CR_PART-1:0] c_r_im_high_2;
  logic signed [SX_PART-1:0] s_re_xj_re_2 [2];
  logic signed [SX_PART-1:0] s_im_xj_im_2 [2];
  logic signed [SX_PART-1:0] s_re_xj_im_2 [2];
  logic signed [SX_PART-1:0] s_im_xj_re_2 [2];
  logic signed [X_W-1:0]     xj_re_2;
  logic signed [X_W-1:0]     xj_im_2;
  logic signed [S_EXP_W-1:0] exponent_2;

  always_ff @(posedge clk) begin
    xr_re_r_re_2[0] <= xr_re_1 * low_r(r_used_re_1);
    xr_re_r_re_2[1] <= xr_re_1 * high_r(r_used_re_1);
    xr_im_r_im_2[0] <= xr_im_1 * low_r(r_used_im_1);
    xr_im_r_im_2[1] <= xr_im_1 * high_r(r_used_im_1);
    xr_re_r_im_2[0] <= xr_re_1 * low_r(r_used_im_1);
    xr_re_r_im_2[1] <= xr_re_1 * high_r(r_used_im_1);
    xr_im_r_re_2[0] <= xr_im_1 * low_r(r_used_re_1);
    xr_im_r_re_2[1] <= xr_im_1 * high_r(r_used_re_1);
    c_r_re_low_2    <= c_1 * r_used_re_1[R_LOW-1:0];
    c_r_re_high_2   <= c_signed_1 * high_r(r_used_re_1);
    c_r_im_low_2    <= c_1 * r_used_im_1[R_LOW-1:0];
    c_r_im_high_2   <= c_signed_1 * high_r(r_used_im_1);
    s_re_xj_re_2[0] <= s_re_1 * low_x(xj_re_1);
    s_re_xj_re_2[1] <= s_re_1 * high_x(xj_re_1);
    s_im_xj_im_2[0] <= s_im_1 * low_x(xj_im_1);
    s_im_xj_im_2[1] <= s_im_1 * high_x(xj_im_1);
    s_re_xj_im_2[0] <= s_re_1 * low_x(xj_im_1);
    s_re_xj_im_2[1] <= s_re_1 * high_x(xj_im_1);
    s_im_xj_re_2[0] <= s_im_1 * low_x(xj_re_1);
    s_im_xj_re_2[1] <= s_im_1 * high_x(xj_re_1);
    xj_re_2         <= xj_re_1;
    xj_im_2         <= xj_im_1;
    exponent_2      <= exponent_1;
  end

  // ==========================================================================
  // Stage 3: complex sums
  // ==========================================================================

  localparam logic signed [XFULL_W-1:0] X_HALF = XFULL_W'(1) <<< (R_FRAC - 1);

  function automatic logic signed [XFULL_W-1:0] join_xr(input logic signed [XR_PART-1:0] halves [2]);
    return (XFULL_W'(halves[1]) <<< R_LOW) + XFULL_W'(halves[0]);
  endfunction

  function automatic logic signed [SX_W-1:0] join_sx(input logic signed [SX_PART-1:0] halves [2]);
    return (SX_W'(halves[1]) <<< X_LOW) + SX_W'(halves[0]);
  endfunction

  function automatic logic signed [CR_W-1:0] join_cr(input logic signed [CR_PART-1:0] high,
                                                     input logic [CR_PART-1:0] low);
    return (CR_W'(high) <<< R_LOW) + CR_W'({1'b0, low});
  endfunction

  logic signed [XFULL_W-1:0] x_full_re_3;
  logic signed [XFULL_W-1:0] x_full_im_3;
  logic signed [SX_W-1:0]    s_xj_re_3;
  logic signed [SX_W-1:0]    s_xj_im_3;
  logic signed [CR_W-1:0]    c_r_re_3;
  logic signed [CR_W-1:0]    c_r_im_3;
  logic signed [S_EXP_W-1:0] exponent_3;

  always_ff @(posedge clk) begin
    x_full_re_3 <= (XFULL_W'(xj_re_2) <<< R_FRAC) + X_HALF - join_xr(xr_re_r_re_2) + join_xr(xr_im_r_im_2);
    x_full_im_3 <= (XFULL_W'(xj_im_2) <<< R_FRAC) + X_HALF - join_xr(xr_re_r_im_2) - join_xr(xr_im_r_re_2);
    s_xj_re_3   <= join_sx(s_re_xj_re_2) - join_sx(s_im_xj_im_2);
    s_xj_im_3   <= join_sx(s_re_xj_im_2) + join_sx(s_im_xj_re_2);
    c_r_re_3    <= join_cr(c_r_re_high_2, c_r_re_low_2);
    c_r_im_3    <= join_cr(c_r_im_high_2, c_r_im_low_2);
    exponent_3  <= exponent_2;
  end

  // ==========================================================================
  // Stage 4: x_out saturation and alignment of s x(j)
  // ==========================================================================

  localparam logic signed [ALIGN_W-1:0] ALIGN_MAX = {2'b00, {(ALIGN_W-2){1'b1}}};
  localparam logic signed [ALIGN_W-1:0] ALIGN_MIN = {2'b11, {(ALIGN_W-2){1'b0}}};

  localparam int XROUND_W = XFULL_W - R_FRAC;
  localparam logic signed [XROUND_W-1:0] X_MAX = XROUND_W'({1'b0, {(X_W-1){1'b1}}});
  localparam logic signed [XROUND_W-1:0] X_MIN = -X_MAX - 1;

  function automatic logic signed [X_W-1:0] saturate_x(input logic signed [XROUND_W-1:0] value);
    if (value > X_MAX) begin
      return X_MAX[X_W-1:0];
    end else if (value < X_MIN) begin
      return X_MIN[X_W-1:0];
    end
    return value[X_W-1:0];
  endfunction

  // Shifts s x(j) onto the fraction of c R. Results beyond the range clamp
  // to +-2^(ALIGN_W-2), which still saturates R' with the right sign.
  function automatic logic signed [ALIGN_W-1:0] align(input logic signed [SX_W-1:0] value,
                                                       input logic signed [S_EXP_W-1:0] exponent);
    logic signed [SHIFT_W-1:0] shifted;
    logic                      too_large;
    logic [S_EXP_W:0]          right;
    right = -{exponent[S_EXP_W-1], exponent};
    if (exponent < 0) begin
      shifted = SHIFT_W'(value) >>> right;
    end else begin
      shifted = SHIFT_W'(value) <<< exponent;
    end
    too_large = (exponent >= S_EXP_W'(ALIGN_W - 2)) ? (value != 0)
              : (shifted > SHIFT_W'(ALIGN_MAX)) || (shifted < SHIFT_W'(ALIGN_MIN));
    if (too_large) begin
      return value < 0 ? ALIGN_MIN : ALIGN_MAX;
    end
    return shifted[ALIGN_W-1:0];
  endfunction

  logic signed [XROUND_W-1:0] x_round_re_3;
  logic signed [XROUND_W-1:0] x_round_im_3;

  assign x_round_re_3 = x_full_re_3[XFULL_W-1:R_FRAC];
  assign x_round_im_3 = x_full_im_3[XFULL_W-1:R_FRAC];

  logic signed [X_W-1:0]     x_out_re_4;
  logic signed [X_W-1:0]     x_out_im_4;
  logic                      overflow_4;
  logic signed [ALIGN_W-1:0] s_xj_re_4;
  logic signed [ALIGN_W-1:0] s_xj_im_4;
  logic signed [CR_W-1:0]    c_r_re_4;
  logic signed [CR_W-1:0]    c_r_im_4;

  always_ff @(posedge clk) begin
    x_out_re_4 <= saturate_x(x_round_re_3);
    x_out_im_4 <= saturate_x(x_round_im_3);
    overflow_4 <= (x_round_re_3 > X_MAX) || (x_round_re_3 < X_MIN) || (x_round_im_3 > X_MAX) || (x_round_im_3 < X_MIN);
    s_xj_re_4  <= align(s_xj_re_3, exponent_3);
    s_xj_im_4  <= align(s_xj_im_3, exponent_3);
    c_r_re_4   <= c_r_re_3;
    c_r_im_4   <= c_r_im_3;
  end

  // ==========================================================================
  // Stage 5: R' = c R + s x(j), rounded and saturated
  // ==========================================================================

  localparam logic signed [SUM_W-1:0] R_HALF = SUM_W'(1) <<< (C_FRAC - 1);

  localparam int RROUND_W = SUM_W - C_FRAC;
  localparam logic signed [RROUND_W-1:0] R_MAX = RROUND_W'({1'b0, {(R_W-1){1'b1}}});
  localparam logic signed [RROUND_W-1:0] R_MIN = -R_MAX - 1;

  function automatic logic signed [R_W-1:0] saturate_r(input logic signed [RROUND_W-1:0] value);
    if (value > R_MAX) begin
      return R_MAX[R_W-1:0];
    end else if (value < R_MIN) begin
      return R_MIN[R_W-1:0];
    end
    return value[R_W-1:0];
  endfunction

  logic signed [SUM_W-1:0] r_sum_re_4;
  logic signed [SUM_W-1:0] r_sum_im_4;

  assign r_sum_re_4 = SUM_W'(c_r_re_4) + SUM_W'(s_xj_re_4) + R_HALF;
  assign r_sum_im_4 = SUM_W'(c_r_im_4) + SUM_W'(s_xj_im_4) + R_HALF;

  always_ff @(posedge clk) begin
    out_xj_re    <= x_out_re_4;
    out_xj_im    <= x_out_im_4;
    out_overflow <= overflow_4;
    out_r_re     <= saturate_r(r_sum_re_4[SUM_W-1:C_FRAC]);
    out_r_im     <= saturate_r(r_sum_im_4[SUM_W-1:C_FRAC]);
  end

endmodule
