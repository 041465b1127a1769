// ============================================================================
// flush_unit.sv : weight words from flush residuals
// ============================================================================

module flush_unit
  import nulling_pkg::*;
#(
  parameter int INTERNAL_PES = 1
) (
  input  logic                             clk,
  input  logic                             reset_core,
  input  logic                             test_enable,

  // Scheduler
  input  logic                             flush_clear,
  input  logic [2:0]                       job_beam,
  input  logic [INTERNAL_PES-1:0][4:0]     tag_subband,
  input  logic [INTERNAL_PES-1:0]          tag_side,
  input  logic [INTERNAL_PES-1:0]          tag_residual,
  input  logic [INTERNAL_PES-1:0]          tag_last,
  input  logic [INTERNAL_PES-1:0]          tag_final,
  output logic [31:0]                      flush_overflow,

  // Internal PE results
  input  logic [INTERNAL_PES-1:0]          result_valid,
  input  logic [INTERNAL_PES-1:0]          result_update,
  input  logic [INTERNAL_PES-1:0][X_W-1:0] result_xj_re,
  input  logic [INTERNAL_PES-1:0][X_W-1:0] result_xj_im,
  input  logic [INTERNAL_PES-1:0]          result_overflow,

  // Weight history
  output logic                             history_write_valid,
  output logic [2:0]                       history_write_beam,
  output logic [4:0]                       history_write_subband,
  output logic [223:0]                     history_write_data,
  input  logic                             history_write_ready,
  output logic                             estimate_done,
  output logic [2:0]                       estimate_beam
);

  localparam int LANES          = INTERNAL_PES;

  // The residual comes from operation (7, 8), the last of the beat
  localparam int RESIDUAL_LANE  = (CELLS - 1) % LANES;

  localparam int WIDE_W         = X_W + 2;
  localparam int WEIGHT_SHIFT   = X_FRAC - WEIGHT_FRAC;

  // ==========================================================================
  // Tags, delayed to meet the PE results
  // ==========================================================================

  typedef struct packed {
    logic [4:0] subband;
    logic       side;
    logic       residual;
    logic       last;
    logic       final_job;
  } tag_t;

  tag_t tag_delay [LANES][1:LAT_INTERNAL];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tag_delay[lane][1] <= {tag_subband[lane], tag_side[lane], tag_residual[lane],
                             tag_last[lane], tag_final[lane]};
      for (int age = 2; age <= LAT_INTERNAL; age++) begin
        tag_delay[lane][age] <= tag_delay[lane][age-1];
      end
    end
  end

  // ==========================================================================
  // Flush results
  // ==========================================================================

  logic [LANES-1:0]      flush_op;
  logic [LANES-1:0]      flush_overflowed;
  logic [LANES-1:0][4:0] flush_subband;
  logic                  residual_valid;
  tag_t                  residual_tag;
  logic [X_W-1:0]        residual_re;
  logic [X_W-1:0]        residual_im;
  tag_t                  result_tag;

  assign result_tag = tag_delay[RESIDUAL_LANE][LAT_INTERNAL];

  always_ff @(posedge clk) begin
    if (reset_core) begin
      flush_op       <= '0;
      residual_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        flush_op[lane] <= result_valid[lane] && !result_update[lane];
      end
      residual_valid <= result_valid[RESIDUAL_LANE] && !result_update[RESIDUAL_LANE]
                     && result_tag.residual;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      flush_overflowed[lane] <= result_overflow[lane];
      flush_subband[lane]    <= tag_delay[lane][LAT_INTERNAL].subband;
    end
  end

  logic residual_clock;

  clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (result_tag.residual),
    .test_enable (test_enable),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual_tag <= result_tag;
    residual_re  <= result_xj_re[RESIDUAL_LANE];
    residual_im  <= result_xj_im[RESIDUAL_LANE];
  end

  // Overflow of every operation of a subband's flush jobs. The update jobs of
  // later subbands still run in the lower rows, so flags are kept per subband.
  always_ff @(posedge clk) begin
    if (reset_core || flush_clear) begin
      flush_overflow <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (flush_op[lane] && flush_overflowed[lane]) begin
          flush_overflow[flush_subband[lane]] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Weight conversion
  // ==========================================================================

  // The weight is the negated conjugate of the residual, rounded half up to
  // the weight format and saturated. Saturation here is not an overflow.
  function automatic logic [WEIGHT_W-1:0] to_weight(logic signed [WIDE_W-1:0] value);
    logic signed [WIDE_W-1:0] shifted;
    shifted = (value + WIDE_W'(1 << (WEIGHT_SHIFT - 1))) >>> WEIGHT_SHIFT;
    if (shifted > WIDE_W'(2 ** (WEIGHT_W - 1) - 1)) begin
      return {1'b0, {(WEIGHT_W-1){1'b1}}};
    end else if (shifted < -WIDE_W'(2 ** (WEIGHT_W - 1))) begin
      return {1'b1, {(WEIGHT_W-1){1'b0}}};
    end
    return shifted[WEIGHT_W-1:0];
  endfunction

  logic                     weight_valid;
  tag_t                     weight_tag;
  logic [2*WEIGHT_W-1:0]    weight;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= residual_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (residual_valid) begin
      weight_tag <= residual_tag;
      weight     <= {to_weight(WIDE_W'($signed(residual_im))),
                     to_weight(-WIDE_W'($signed(residual_re)))};
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // Two words are open at a time, one for each subband of the pair. Residuals
  // arrive for e1 to e7 in turn and shift in from the top, so weight 1 ends
  // in the lowest 32 bits.
  logic [223:0] word [2];

  for (genvar side = 0; side < 2; side++) begin : g_word

    logic word_clock;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (weight_valid && weight_tag.side == 1'(side)),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    logic [223:0] value;

    always_ff @(posedge word_clock) begin
      value <= {weight, value[223:2*WEIGHT_W]};
    end

    assign word[side] = value;

  end

  logic        complete;
  tag_t        complete_tag;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      complete <= 1'b0;
    end else begin
      complete <= weight_valid && weight_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      complete_tag <= weight_tag;
    end
  end

  // ==========================================================================
  // History write
  // ==========================================================================

  logic write_load;
  logic output_clock;
  logic done_pending;

  assign write_load = complete && !flush_overflow[complete_tag.subband];

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    history_write_data    <= word[complete_tag.side];
    history_write_subband <= complete_tag.subband;
    history_write_beam    <= job_beam;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      history_write_valid <= 1'b0;
      done_pending        <= 1'b0;
      estimate_done       <= 1'b0;
    end else begin
      if (write_load) begin
        history_write_valid <= 1'b1;
      end else if (history_write_ready) begin
        history_write_valid <= 1'b0;
      end
      if (complete && complete_tag.final_job) begin
        done_pending <= 1'b1;
      end else if (done_pending && !history_write_valid) begin
        done_pending <= 1'b0;
      end
      estimate_done <= done_pending && !history_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && complete_tag.final_job) begin
      estimate_beam <= job_beam;
    end
  end

endmodule
