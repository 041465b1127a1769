// ============================================================================
// boundary_pe.sv : diagonal update, reciprocal and rotation
// ============================================================================

module boundary_pe
  import nulling_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic                  in_update,
  input  logic                  in_init,
  input  logic [D_W-1:0]        in_d,
  input  logic signed [X_W-1:0] in_xr_re,
  input  logic signed [X_W-1:0] in_xr_im,
  input  logic [DELTA_W-1:0]    in_delta,
  input  logic [FORGET_W-1:0]   forget,
  input  logic [D_W-1:0]        diag_init,
  output logic                  d_valid,
  output logic [D_W-1:0]        d_new,
  output logic                  rot_valid,
  output logic                  rot_update,
  output logic [ROT_W-1:0]      rot,
  output logic [DELTA_W-1:0]    delta_out
);

  localparam int HALF_D       = D_W / 2;
  localparam int SQUARE_W     = 2 * X_W;
  localparam int HALF_SQUARE  = SQUARE_W / 2;
  localparam int DX_W         = 22;
  localparam int INVERSE_W    = 20;
  localparam int SEED_W       = 12;
  localparam int SEED_BITS    = 9;
  localparam int WIDE_S_W     = DX_W + INVERSE_W;
  localparam int EXP_SUM_W    = 9;
  localparam int DELTA_STAGES = LAT_BOUNDARY - 1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [5:0] leading_zeros(input logic [D_W-1:0] value);
    for (int bit_index = D_W - 1; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        return 6'(D_W - 1 - bit_index);
      end
    end
    return 6'(D_W);
  endfunction

  function automatic logic [4:0] sign_bits_x(input logic [X_W-1:0] value);
    for (int bit_index = X_W - 2; bit_index >= 0; bit_index--) begin
      if (value[bit_index] != value[X_W-1]) begin
        return 5'(X_W - 2 - bit_index);
      end
    end
    return 5'(X_W - 1);
  endfunction

  // Only the top six bits are examined, because the mantissa is at most three places low
  function automatic logic [2:0] sign_bits_s(input logic [WIDE_S_W-1:0] value);
    for (int bit_index = WIDE_S_W - 2; bit_index >= WIDE_S_W - 6; bit_index--) begin
      if (value[bit_index] != value[WIDE_S_W-1]) begin
        return 3'(WIDE_S_W - 2 - bit_index);
      end
    end
    return 3'd5;
  endfunction

  function automatic logic [SQUARE_W-3:0] drop_bit_one(input logic [SQUARE_W-2:0] square);
    return {square[SQUARE_W-2:2], square[0]};
  endfunction

  function automatic logic [SQUARE_W-1:0] restore_bit_one(input logic [SQUARE_W-3:0] stored);
    return {1'b0, stored[SQUARE_W-3:1], 1'b0, stored[0]};
  endfunction

  // Reciprocal seed for [1 + i/512, 1 + (i+1)/512): 2/(a+b) rounded to 12 bits
  typedef logic [SEED_W-1:0] seed_table_t [1 << SEED_BITS];

  function automatic seed_table_t make_seed_table();
    seed_table_t table_value;
    for (int index = 0; index < (1 << SEED_BITS); index++) begin
      table_value[index] = SEED_W'((((1 << 23) / (1025 + 2 * index)) + 1) >> 1);
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED_TABLE = make_seed_table();

  // ==========================================================================
  // Job flags and values carried along the pipeline
  // ==========================================================================

  logic [LAT_BOUNDARY-1:0] valid_stage;
  logic [LAT_BOUNDARY-1:0] update_stage;
  // Index k of zero_stage and delta_stage holds the value of stage k + 1
  logic [12:1]             zero_stage;
  logic [DELTA_W-1:0]      delta_stage [DELTA_STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAT_BOUNDARY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    update_stage   <= {update_stage[LAT_BOUNDARY-2:0], in_update};
    delta_stage[0] <= in_delta;
    for (int stage = 1; stage < DELTA_STAGES; stage++) begin
      delta_stage[stage] <= delta_stage[stage-1];
    end
  end

  assign d_valid    = valid_stage[LAT_DIAG-1] & update_stage[LAT_DIAG-1];
  assign rot_valid  = valid_stage[LAT_BOUNDARY-1];
  assign rot_update = update_stage[LAT_BOUNDARY-1];

  // ==========================================================================
  // Stage 1: operand registers
  // ==========================================================================

  logic [D_W-1:0]        d_1;
  logic [D_W-1:0]        diag_init_1;
  logic [FORGET_W-1:0]   forget_1;
  logic                  init_1;
  logic signed [X_W-1:0] xr_re_1;
  logic signed [X_W-1:0] xr_im_1;

  always_ff @(posedge clk) begin
    d_1         <= in_d;
    diag_init_1 <= diag_init;
    forget_1    <= forget;
    init_1      <= in_init;
    xr_re_1     <= in_xr_re;
    xr_im_1     <= in_xr_im;
  end

  logic [DELTA_MANT_W-1:0] mantissa_1;
  logic [D_W-1:0]          d_used_1;
  logic [4:0]              x_shift_1;

  assign mantissa_1 = delta_stage[0][DELTA_MANT_W-1:0];
  assign d_used_1   = init_1 ? diag_init_1 : d_1;
  assign x_shift_1  = (sign_bits_x(xr_re_1) < sign_bits_x(xr_im_1)) ? sign_bits_x(xr_re_1) : sign_bits_x(xr_im_1);

  // ==========================================================================
  // Stage 2: b2 d and |x|^2 products, x normalized
  // ==========================================================================

  logic [HALF_D+FORGET_W-1:0] b2d_low_2;
  logic [HALF_D+FORGET_W-1:0] b2d_high_2;
  logic [D_W-1:0]             d_used_2;
  // Bit 1 of a square is always zero and is not stored
  logic [SQUARE_W-3:0]        square_re_2;
  logic [SQUARE_W-3:0]        square_im_2;
  logic signed [X_W-1:0]      x_norm_re_2;
  logic signed [X_W-1:0]      x_norm_im_2;
  logic [4:0]                 x_shift_2;

  always_ff @(posedge clk) begin
    b2d_low_2     <= d_used_1[HALF_D-1:0] * forget_1;
    b2d_high_2    <= d_used_1[D_W-1:HALF_D] * forget_1;
    d_used_2      <= d_used_1;
    square_re_2   <= drop_bit_one(xr_re_1 * xr_re_1);
    square_im_2   <= drop_bit_one(xr_im_1 * xr_im_1);
    x_norm_re_2   <= xr_re_1 <<< x_shift_1;
    x_norm_im_2   <= xr_im_1 <<< x_shift_1;
    x_shift_2     <= x_shift_1;
    zero_stage[1] <= (mantissa_1 == '0) || (xr_re_1 == '0 && xr_im_1 == '0);
  end

  // ==========================================================================
  // Stage 3: b2 d, |x|^2 scaled by the delta exponent, delta x in halves
  // ==========================================================================

  localparam int X_LOW     = X_W / 2;
  localparam int DX_PART_W = DELTA_MANT_W + X_LOW;

  localparam int B2D_SUM_W = D_W + FORGET_W + 2;

  logic [DELTA_MANT_W-1:0] mantissa_2;
  logic [DELTA_EXP_W-1:0]  delta_exp_2;
  logic [B2D_SUM_W-1:0]    b2d_sum_2;
  logic [SQUARE_W-1:0]     power_2;

  assign mantissa_2  = delta_stage[1][DELTA_MANT_W-1:0];
  assign delta_exp_2 = delta_stage[1][DELTA_W-1:DELTA_MANT_W];
  assign b2d_sum_2   = (B2D_SUM_W'(b2d_high_2) << HALF_D) + B2D_SUM_W'(b2d_low_2) + B2D_SUM_W'(d_used_2)
                     + B2D_SUM_W'(1 << 15);
  assign power_2     = (restore_bit_one(square_re_2) + restore_bit_one(square_im_2)) >> delta_exp_2;

  logic [D_W-1:0]                    b2d_3;
  logic [SQUARE_W-1:0]               power_3;
  logic [DX_PART_W-1:0]              dx_low_re_3;
  logic [DX_PART_W-1:0]              dx_low_im_3;
  logic signed [DX_PART_W-1:0]       dx_high_re_3;
  logic signed [DX_PART_W-1:0]       dx_high_im_3;
  logic [4:0]                        x_shift_3;

  always_ff @(posedge clk) begin
    b2d_3           <= b2d_sum_2[D_W+15:16];
    power_3         <= power_2;
    dx_low_re_3     <= mantissa_2 * x_norm_re_2[X_LOW-1:0];
    dx_high_re_3    <= $signed({1'b0, mantissa_2}) * $signed(x_norm_re_2[X_W-1:X_LOW]);
    dx_low_im_3     <= mantissa_2 * x_norm_im_2[X_LOW-1:0];
    dx_high_im_3    <= $signed({1'b0, mantissa_2}) * $signed(x_norm_im_2[X_W-1:X_LOW]);
    x_shift_3       <= x_shift_2;
    zero_stage[2]   <= zero_stage[1];
  end

  // ==========================================================================
  // Stage 4: delta |x|^2 products, delta conj(x) rounded
  // ==========================================================================

  localparam int DX_PRODUCT_W = DELTA_MANT_W + X_W + 1;

  logic [DELTA_MANT_W-1:0] mantissa_3;
  logic [DX_PRODUCT_W-1:0] dx_sum_re_3;
  logic [DX_PRODUCT_W-1:0] dx_sum_im_3;

  assign mantissa_3  = delta_stage[2][DELTA_MANT_W-1:0];
  // The conjugate is rounded as -floor(p / 2^21 + 1/2), which is (2^20 - 1 - p) / 2^21
  assign dx_sum_re_3 = (DX_PRODUCT_W'(dx_high_re_3) << X_LOW) + DX_PRODUCT_W'(dx_low_re_3)
                     + DX_PRODUCT_W'(1 << 20);
  assign dx_sum_im_3 = DX_PRODUCT_W'((1 << 20) - 1) - (DX_PRODUCT_W'(dx_high_im_3) << X_LOW)
                     - DX_PRODUCT_W'(dx_low_im_3);

  logic [DELTA_MANT_W+HALF_SQUARE-1:0] gain_low_4;
  logic [DELTA_MANT_W+HALF_SQUARE-1:0] gain_high_4;
  logic [D_W-1:0]                      b2d_4;
  logic signed [DX_W-1:0]              dx_re_4;
  logic signed [DX_W-1:0]              dx_im_4;
  logic [4:0]                          x_shift_4;

  always_ff @(posedge clk) begin
    gain_low_4    <= mantissa_3 * power_3[HALF_SQUARE-1:0];
    gain_high_4   <= mantissa_3 * power_3[SQUARE_W-1:HALF_SQUARE];
    b2d_4         <= b2d_3;
    dx_re_4       <= dx_sum_re_3[DX_W+20:21];
    dx_im_4       <= dx_sum_im_3[DX_W+20:21];
    x_shift_4     <= x_shift_3;
    zero_stage[3] <= zero_stage[2];
  end

  // ==========================================================================
  // Stage 5: d' = b2 d + delta |x|^2, floored at one LSB and saturated
  // ==========================================================================

  localparam int D_SUM_W = DELTA_MANT_W + SQUARE_W + 2;

  logic [D_SUM_W-1:0]    d_sum_4;
  logic [D_SUM_W-18:0]   d_whole_4;

  assign d_sum_4   = (D_SUM_W'(b2d_4) << 17) + (D_SUM_W'(gain_high_4) << HALF_SQUARE) + D_SUM_W'(gain_low_4)
                   + D_SUM_W'(1 << 16);
  assign d_whole_4 = d_sum_4[D_SUM_W-1:17];

  logic [D_W-1:0]         d_new_5;
  logic [D_W-1:0]         b2d_5;
  logic signed [DX_W-1:0] dx_re_5;
  logic signed [DX_W-1:0] dx_im_5;
  logic [4:0]             x_shift_5;

  always_ff @(posedge clk) begin
    if (d_whole_4 == '0) begin
      d_new_5 <= D_W'(1);
    end else if (d_whole_4 > (D_SUM_W-17)'({D_W{1'b1}})) begin
      d_new_5 <= '1;
    end else begin
      d_new_5 <= d_whole_4[D_W-1:0];
    end
    b2d_5         <= b2d_4;
    dx_re_5       <= dx_re_4;
    dx_im_5       <= dx_im_4;
    x_shift_5     <= x_shift_4;
    zero_stage[4] <= zero_stage[3];
  end

  assign d_new = d_new_5;

  // ==========================================================================
  // Stage 6: d' and b2 d normalized
  // ==========================================================================

  logic [5:0]     d_shift_5;
  logic [5:0]     b_shift_5;
  logic [D_W-1:0] b_norm_5;

  assign d_shift_5 = leading_zeros(d_new_5);
  assign b_shift_5 = leading_zeros(b2d_5);
  assign b_norm_5  = b2d_5 << b_shift_5;

  // The normalized d' and every seed have their top bit set, so it is implied
  logic [22:0]            d_top_6;
  logic [INVERSE_W-1:0]   b_top_6;
  logic                   b_zero_6;
  logic [5:0]             d_shift_6;
  logic [5:0]             b_shift_6;
  logic signed [DX_W-1:0] dx_re_6;
  logic signed [DX_W-1:0] dx_im_6;
  logic [4:0]             x_shift_6;

  always_ff @(posedge clk) begin
    d_top_6       <= 23'((d_new_5 << d_shift_5) >> (D_W - 24));
    b_top_6       <= b_norm_5[D_W-1:D_W-INVERSE_W];
    b_zero_6      <= (b2d_5 == '0);
    d_shift_6     <= d_shift_5;
    b_shift_6     <= b_shift_5;
    dx_re_6       <= dx_re_5;
    dx_im_6       <= dx_im_5;
    x_shift_6     <= x_shift_5;
    zero_stage[5] <= zero_stage[4];
  end

  // ==========================================================================
  // Stage 7: reciprocal seed, exponent sums
  // ==========================================================================

  logic [DELTA_EXP_W-1:0] delta_exp_6;

  assign delta_exp_6 = delta_stage[5][DELTA_W-1:DELTA_MANT_W];

  logic [SEED_W-2:0]             seed_7;
  logic [22:0]                   d_top_7;
  logic [INVERSE_W-1:0]          b_top_7;
  logic                          b_zero_7;
  logic [5:0]                    ratio_shift_7;
  logic signed [EXP_SUM_W-1:0]   s_exponent_7;
  logic signed [EXP_SUM_W-1:0]   out_exponent_7;
  logic signed [DX_W-1:0]        dx_re_7;
  logic signed [DX_W-1:0]        dx_im_7;

  always_ff @(posedge clk) begin
    seed_7         <= SEED_TABLE[d_top_6[22:23-SEED_BITS]][SEED_W-2:0];
    d_top_7        <= d_top_6;
    b_top_7        <= b_top_6;
    b_zero_7       <= b_zero_6;
    ratio_shift_7  <= b_shift_6 - d_shift_6;
    s_exponent_7   <= EXP_SUM_W'(d_shift_6) - EXP_SUM_W'(delta_exp_6) - EXP_SUM_W'(x_shift_6)
                    + EXP_SUM_W'(R_FRAC - 15);
    out_exponent_7 <= EXP_SUM_W'(delta_exp_6) + EXP_SUM_W'(b_shift_6) - EXP_SUM_W'(d_shift_6) + EXP_SUM_W'(1);
    dx_re_7        <= dx_re_6;
    dx_im_7        <= dx_im_6;
    zero_stage[6]  <= zero_stage[5];
  end

  // ==========================================================================
  // Stages 8 and 9: one Newton-Raphson step, y1 = y0 (2 - d y0)
  // ==========================================================================

  logic [35:0] product_7;

  assign product_7 = {1'b1, d_top_7} * {1'b1, seed_7};

  logic [23:0]                 product_8;
  logic [SEED_W-2:0]           seed_8;
  logic [INVERSE_W-1:0]        b_top_8;
  logic                        b_zero_8;
  logic [5:0]                  ratio_shift_8;
  logic signed [EXP_SUM_W-1:0] s_exponent_8;
  logic signed [EXP_SUM_W-1:0] out_exponent_8;
  logic signed [DX_W-1:0]      dx_re_8;
  logic signed [DX_W-1:0]      dx_im_8;

  always_ff @(posedge clk) begin
    product_8      <= product_7[35:12];
    seed_8         <= seed_7;
    b_top_8        <= b_top_7;
    b_zero_8       <= b_zero_7;
    ratio_shift_8  <= ratio_shift_7;
    s_exponent_8   <= s_exponent_7;
    out_exponent_8 <= out_exponent_7;
    dx_re_8        <= dx_re_7;
    dx_im_8        <= dx_im_7;
    zero_stage[7]  <= zero_stage[6];
  end

  // Ones' complement stands in for 2 - d y0, one LSB low
  logic [23:0] correction_8;
  logic [35:0] refined_8;

  assign correction_8 = ~product_8;
  assign refined_8    = {1'b1, seed_8} * correction_8;

  logic [INVERSE_W-1:0]        inverse_9;
  logic [INVERSE_W-1:0]        b_top_9;
  logic                        b_zero_9;
  logic [5:0]                  ratio_shift_9;
  logic signed [EXP_SUM_W-1:0] s_exponent_9;
  logic signed [EXP_SUM_W-1:0] out_exponent_9;
  logic signed [DX_W-1:0]      dx_re_9;
  logic signed [DX_W-1:0]      dx_im_9;

  always_ff @(posedge clk) begin
    inverse_9      <= refined_8[35:16];
    b_top_9        <= b_top_8;
    b_zero_9       <= b_zero_8;
    ratio_shift_9  <= ratio_shift_8;
    s_exponent_9   <= s_exponent_8;
    out_exponent_9 <= out_exponent_8;
    dx_re_9        <= dx_re_8;
    dx_im_9        <= dx_im_8;
    zero_stage[8]  <= zero_stage[7];
  end

  // ==========================================================================
  // Stage 10: b2 d / d' and delta conj(x) / d' in halves of the inverse
  // ==========================================================================

  localparam int INVERSE_LOW = INVERSE_W / 2;
  localparam int RATIO_PART  = INVERSE_W + INVERSE_LOW;
  localparam int S_PART      = DX_W + INVERSE_LOW;

  logic [RATIO_PART-1:0]       ratio_10     [2];
  logic signed [S_PART-1:0]    s_wide_re_10 [2];
  logic signed [S_PART-1:0]    s_wide_im_10 [2];
  logic                        b_zero_10;
  logic [5:0]                  ratio_shift_10;
  logic signed [EXP_SUM_W-1:0] s_exponent_10;
  logic signed [EXP_SUM_W-1:0] out_exponent_10;

  always_ff @(posedge clk) begin
    ratio_10[0]     <= b_top_9 * inverse_9[INVERSE_LOW-1:0];
    ratio_10[1]     <= b_top_9 * inverse_9[INVERSE_W-1:INVERSE_LOW];
    s_wide_re_10[0] <= dx_re_9 * $signed({1'b0, inverse_9[INVERSE_LOW-1:0]});
    s_wide_re_10[1] <= dx_re_9 * $signed({1'b0, inverse_9[INVERSE_W-1:INVERSE_LOW]});
    s_wide_im_10[0] <= dx_im_9 * $signed({1'b0, inverse_9[INVERSE_LOW-1:0]});
    s_wide_im_10[1] <= dx_im_9 * $signed({1'b0, inverse_9[INVERSE_W-1:INVERSE_LOW]});
    b_zero_10       <= b_zero_9;
    ratio_shift_10  <= ratio_shift_9;
    s_exponent_10   <= s_exponent_9;
    out_exponent_10 <= out_exponent_9;
    zero_stage[9]   <= zero_stage[8];
  end

  // ==========================================================================
  // Stage 11: halves joined
  // ==========================================================================

  logic [2*INVERSE_W-1:0]      ratio_11;
  logic signed [WIDE_S_W-1:0]  s_wide_re_11;
  logic signed [WIDE_S_W-1:0]  s_wide_im_11;
  logic                        b_zero_11;
  logic [5:0]                  ratio_shift_11;
  logic signed [EXP_SUM_W-1:0] s_exponent_11;
  logic signed [EXP_SUM_W-1:0] out_exponent_11;

  always_ff @(posedge clk) begin
    ratio_11        <= ((2*INVERSE_W)'(ratio_10[1]) << INVERSE_LOW) + (2*INVERSE_W)'(ratio_10[0]);
    s_wide_re_11    <= (WIDE_S_W'(s_wide_re_10[1]) <<< INVERSE_LOW) + WIDE_S_W'(s_wide_re_10[0]);
    s_wide_im_11    <= (WIDE_S_W'(s_wide_im_10[1]) <<< INVERSE_LOW) + WIDE_S_W'(s_wide_im_10[0]);
    b_zero_11       <= b_zero_10;
    ratio_shift_11  <= ratio_shift_10;
    s_exponent_11   <= s_exponent_10;
    out_exponent_11 <= out_exponent_10;
    zero_stage[10]  <= zero_stage[9];
  end

  // ==========================================================================
  // Stage 12: c rounded, s normalized, ratio normalized for delta_out
  // ==========================================================================

  localparam int S_ROUND_W = WIDE_S_W + 3;
  localparam logic signed [S_ROUND_W-23:0] S_MAX = (S_ROUND_W-22)'((1 << (S_W - 1)) - 1);
  localparam logic signed [S_ROUND_W-23:0] S_MIN = -S_MAX - 1;

  function automatic logic signed [S_W-1:0] round_s(input logic signed [WIDE_S_W-1:0] value,
                                                    input logic [1:0] shift);
    logic signed [S_ROUND_W-1:0] scaled;
    logic signed [S_ROUND_W-1:0] rounded;
    scaled  = S_ROUND_W'(value) <<< shift;
    rounded = scaled + S_ROUND_W'(1 << 21);
    if ($signed(rounded[S_ROUND_W-1:22]) > S_MAX) begin
      return S_MAX[S_W-1:0];
    end else if ($signed(rounded[S_ROUND_W-1:22]) < S_MIN) begin
      return S_MIN[S_W-1:0];
    end
    return rounded[S_W+21:22];
  endfunction

  logic [2*INVERSE_W-1:0] ratio_shifted_11;
  logic [2*INVERSE_W-1:0] c_sum_11;
  logic [2:0]             s_sign_bits_11;
  logic [1:0]             s_shift_11;
  logic                   ratio_high_11;

  assign ratio_shifted_11 = ratio_11 >> ratio_shift_11;
  assign c_sum_11         = ratio_shifted_11 + (2*INVERSE_W)'(1 << 20);
  assign s_sign_bits_11   = (sign_bits_s(s_wide_re_11) < sign_bits_s(s_wide_im_11))
                          ? sign_bits_s(s_wide_re_11) : sign_bits_s(s_wide_im_11);
  assign s_shift_11       = (s_sign_bits_11 > 3'd2) ? 2'(s_sign_bits_11 - 3'd2) : 2'd0;
  assign ratio_high_11    = ratio_11[38];

  logic [C_W-1:0]              c_12;
  logic signed [S_W-1:0]       s_re_12;
  logic signed [S_W-1:0]       s_im_12;
  logic signed [EXP_SUM_W-1:0] s_exponent_12;
  logic [DELTA_MANT_W-1:0]     ratio_top_12;
  logic                        b_zero_12;
  logic signed [EXP_SUM_W-1:0] out_exponent_12;

  always_ff @(posedge clk) begin
    c_12            <= c_sum_11[C_W+20:21];
    s_re_12         <= round_s(s_wide_re_11, s_shift_11);
    s_im_12         <= round_s(s_wide_im_11, s_shift_11);
    s_exponent_12   <= s_exponent_11 - EXP_SUM_W'(s_shift_11);
    ratio_top_12    <= ratio_high_11 ? ratio_11[38:21] : ratio_11[37:20];
    b_zero_12       <= b_zero_11;
    out_exponent_12 <= out_exponent_11 - EXP_SUM_W'(ratio_high_11);
    zero_stage[11]  <= zero_stage[10];
  end

  // ==========================================================================
  // Stage 13: c delta
  // ==========================================================================

  logic [DELTA_MANT_W-1:0] mantissa_12;

  assign mantissa_12 = delta_stage[11][DELTA_MANT_W-1:0];

  logic [2*DELTA_MANT_W-1:0]   delta_product_13;
  logic [C_W-1:0]              c_13;
  logic signed [S_W-1:0]       s_re_13;
  logic signed [S_W-1:0]       s_im_13;
  logic signed [S_EXP_W-1:0]   s_exponent_13;
  logic                        b_zero_13;
  logic signed [EXP_SUM_W-1:0] out_exponent_13;

  always_ff @(posedge clk) begin
    delta_product_13 <= ratio_top_12 * mantissa_12;
    c_13             <= c_12;
    s_re_13          <= s_re_12;
    s_im_13          <= s_im_12;
    s_exponent_13    <= (s_exponent_12 < -EXP_SUM_W'(1 << (S_EXP_W - 1)))
                      ? S_EXP_W'(-(1 << (S_EXP_W - 1))) : s_exponent_12[S_EXP_W-1:0];
    b_zero_13        <= b_zero_12;
    out_exponent_13  <= out_exponent_12;
    zero_stage[12]   <= zero_stage[11];
  end

  // ==========================================================================
  // Stage 14: delta_out normalized, zero-input rule
  // ==========================================================================

  logic                        product_high_13;
  logic [DELTA_MANT_W-1:0]     out_mantissa_13;
  logic signed [EXP_SUM_W-1:0] out_exponent_sum_13;
  logic                        underflow_13;

  assign product_high_13     = delta_product_13[2*DELTA_MANT_W-1];
  assign out_mantissa_13     = product_high_13 ? delta_product_13[35:18] : delta_product_13[34:17];
  assign out_exponent_sum_13 = out_exponent_13 - EXP_SUM_W'(product_high_13);
  assign underflow_13        = b_zero_13 || (out_exponent_sum_13 >= EXP_SUM_W'(1 << DELTA_EXP_W));

  always_ff @(posedge clk) begin
    if (zero_stage[12]) begin
      rot       <= {S_EXP_W'(0), S_W'(0), S_W'(0), C_ONE};
      delta_out <= delta_stage[12];
    end else begin
      rot       <= {s_exponent_13, s_im_13, s_re_13, c_13};
      delta_out <= underflow_13 ? '0 : {out_exponent_sum_13[DELTA_EXP_W-1:0], out_mantissa_13};
    end
  end

endmodule
