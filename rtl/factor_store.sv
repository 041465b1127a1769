// ============================================================================
// factor_store.sv : factor banks R0..R6 and D0..D1 with crossbar
// ============================================================================

module factor_store
  import nulling_pkg::*;
#(
  parameter int INTERNAL_PES = 1
) (
  input  logic                                   clk,
  input  logic                                   reset_core,
  input  logic                                   test_enable,
  input  logic                                   busy,

  // Internal PE lanes
  input  logic [INTERNAL_PES-1:0]                r_read_valid,
  input  logic [INTERNAL_PES-1:0][2:0]           r_read_bank,
  input  logic [INTERNAL_PES-1:0][6:0]           r_read_address,
  output logic [INTERNAL_PES-1:0][R_W-1:0]       r_operand_re,
  output logic [INTERNAL_PES-1:0][R_W-1:0]       r_operand_im,
  input  logic [INTERNAL_PES-1:0]                r_result_valid,
  input  logic [INTERNAL_PES-1:0]                r_result_update,
  input  logic [INTERNAL_PES-1:0][R_W-1:0]       r_result_re,
  input  logic [INTERNAL_PES-1:0][R_W-1:0]       r_result_im,

  // Boundary PE
  input  logic                                   d_read_valid,
  input  logic                                   d_read_bank,
  input  logic [6:0]                             d_read_address,
  output logic [D_W-1:0]                         d_operand,
  input  logic                                   d_result_valid,
  input  logic [D_W-1:0]                         d_result,

  // Configuration read window
  input  logic                                   factor_read_request,
  input  logic [3:0]                             factor_bank,
  input  logic [6:0]                             factor_address,
  output logic                                   factor_read_valid,
  output logic [63:0]                            factor_read_data
);

  localparam int LANES      = INTERNAL_PES;
  localparam int R_BANKS    = 7;
  localparam int D_BANKS    = 2;

  // Cycles from the request at the ports to the result at the write station
  localparam int WRITE_AGE  = 3 + LAT_INTERNAL;
  localparam int D_AGE      = 3 + LAT_DIAG;

  // ==========================================================================
  // Configuration window request
  // ==========================================================================

  logic        window_pending;
  logic [3:0]  window_bank;
  logic [6:0]  window_address;
  logic        window_issue;

  assign window_issue = window_pending && !busy;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      window_pending <= 1'b0;
    end else if (factor_read_request) begin
      window_pending <= 1'b1;
    end else if (window_issue) begin
      window_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_read_request) begin
      window_bank    <= factor_bank;
      window_address <= factor_address;
    end
  end

  // ==========================================================================
  // Request stations, one per bank
  // ==========================================================================

  logic [R_BANKS-1:0]      r_request_enable;
  logic [R_BANKS-1:0][6:0] r_request_address;
  logic [D_BANKS-1:0]      d_request_enable;
  logic [D_BANKS-1:0][6:0] d_request_address;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      r_request_enable <= '0;
      d_request_enable <= '0;
    end else begin
      for (int bank = 0; bank < R_BANKS; bank++) begin
        r_request_enable[bank] <= window_issue && window_bank == 4'(bank);
        for (int lane = 0; lane < LANES; lane++) begin
          if (r_read_valid[lane] && r_read_bank[lane] == 3'(bank)) begin
            r_request_enable[bank] <= 1'b1;
          end
        end
      end
      for (int bank = 0; bank < D_BANKS; bank++) begin
        d_request_enable[bank] <= (window_issue && window_bank == 4'(R_BANKS + bank))
                               || (d_read_valid && d_read_bank == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < R_BANKS; bank++) begin
      r_request_address[bank] <= window_address;
      for (int lane = 0; lane < LANES; lane++) begin
        if (r_read_valid[lane] && r_read_bank[lane] == 3'(bank)) begin
          r_request_address[bank] <= r_read_address[lane];
        end
      end
    end
    for (int bank = 0; bank < D_BANKS; bank++) begin
      d_request_address[bank] <= d_read_valid ? d_read_address : window_address;
    end
  end

  // ==========================================================================
  // Lane bookkeeping
  // ==========================================================================

  // Bank selects for the operand crossbar, one-hot, aligned with the read
  // stations two cycles after the request station
  logic [LANES-1:0][R_BANKS-1:0] r_select_q1;
  logic [LANES-1:0][R_BANKS-1:0] r_select_q2;
  logic [LANES-1:0][R_BANKS-1:0] r_select_q3;
  logic [D_BANKS-1:0]            d_select_q1;
  logic [D_BANKS-1:0]            d_select_q2;
  logic [D_BANKS-1:0]            d_select_q3;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < R_BANKS; bank++) begin
        r_select_q1[lane][bank] <= r_read_bank[lane] == 3'(bank);
      end
    end
    for (int bank = 0; bank < D_BANKS; bank++) begin
      d_select_q1[bank] <= d_read_bank == 1'(bank);
    end
    r_select_q2 <= r_select_q1;
    r_select_q3 <= r_select_q2;
    d_select_q2 <= d_select_q1;
    d_select_q3 <= d_select_q2;
  end

  // Bank and address of every read, held until its result comes back
  logic [WRITE_AGE-1:0][LANES-1:0][2:0] r_age_bank;
  logic [WRITE_AGE-1:0][LANES-1:0][6:0] r_age_address;
  logic [D_AGE-1:0]                     d_age_bank;
  logic [D_AGE-1:0][6:0]                d_age_address;

  always_ff @(posedge clk) begin
    r_age_bank[0]    <= r_read_bank;
    r_age_address[0] <= r_read_address;
    d_age_bank[0]    <= d_read_bank;
    d_age_address[0] <= d_read_address;
    for (int age = 1; age < WRITE_AGE; age++) begin
      r_age_bank[age]    <= r_age_bank[age-1];
      r_age_address[age] <= r_age_address[age-1];
    end
    for (int age = 1; age < D_AGE; age++) begin
      d_age_bank[age]    <= d_age_bank[age-1];
      d_age_address[age] <= d_age_address[age-1];
    end
  end

  // ==========================================================================
  // Banks with their read and write stations
  // ==========================================================================

  logic [R_BANKS-1:0]      r_station_load;
  logic [R_BANKS-1:0]      r_write_load;
  logic [R_BANKS-1:0]      r_write_enable;
  logic [R_BANKS-1:0][6:0] r_write_address;
  logic [R_BANKS-1:0][R_W-1:0] r_station_re;
  logic [R_BANKS-1:0][R_W-1:0] r_station_im;
  logic [R_BANKS-1:0][R_W-1:0] r_write_re;
  logic [R_BANKS-1:0][R_W-1:0] r_write_im;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      r_station_load <= '0;
    end else begin
      r_station_load <= r_request_enable;
    end
  end

  always_comb begin
    for (int bank = 0; bank < R_BANKS; bank++) begin
      r_write_load[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (r_result_valid[lane] && r_result_update[lane]
            && r_age_bank[WRITE_AGE-1][lane] == 3'(bank)) begin
          r_write_load[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      r_write_enable <= '0;
    end else begin
      r_write_enable <= r_write_load;
    end
  end

  for (genvar bank = 0; bank < R_BANKS; bank++) begin : g_rbank

    logic [63:0] read_word;
    logic        read_clock;
    logic        write_clock;

    regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (r_request_enable[bank]),
      .read_address  (r_request_address[bank]),
      .read_data     (read_word),
      .write_enable  (r_write_enable[bank]),
      .write_address (r_write_address[bank]),
      .write_data    ({{(32-R_W){r_write_im[bank][R_W-1]}}, r_write_im[bank],
                       {(32-R_W){r_write_re[bank][R_W-1]}}, r_write_re[bank]})
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (r_station_load[bank]),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
    );

    logic [R_W-1:0] station_re;
    logic [R_W-1:0] station_im;

    always_ff @(posedge read_clock) begin
      station_re <= read_word[R_W-1:0];
      station_im <= read_word[32+R_W-1:32];
    end

    assign r_station_re[bank] = station_re;
    assign r_station_im[bank] = station_im;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (r_write_load[bank]),
      .test_enable (test_enable),
      .gated_clk   (write_clock)
    );

    logic [6:0]     write_address;
    logic [R_W-1:0] write_re;
    logic [R_W-1:0] write_im;

    always_ff @(posedge write_clock) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (r_age_bank[WRITE_AGE-1][lane] == 3'(bank)) begin
          write_address <= r_age_address[WRITE_AGE-1][lane];
          write_re      <= r_result_re[lane];
          write_im      <= r_result_im[lane];
        end
      end
    end

    assign r_write_address[bank] = write_address;
    assign r_write_re[bank]      = write_re;
    assign r_write_im[bank]      = write_im;

  end

  logic [D_BANKS-1:0]          d_station_load;
  logic [D_BANKS-1:0]          d_write_load;
  logic [D_BANKS-1:0]          d_write_enable;
  logic [D_BANKS-1:0][6:0]     d_write_address;
  logic [D_BANKS-1:0][D_W-1:0] d_station;
  logic [D_BANKS-1:0][D_W-1:0] d_write_value;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      d_station_load <= '0;
      d_write_enable <= '0;
    end else begin
      d_station_load <= d_request_enable;
      d_write_enable <= d_write_load;
    end
  end

  for (genvar bank = 0; bank < D_BANKS; bank++) begin : g_dbank

    logic [63:0] read_word;
    logic        read_clock;
    logic        write_clock;

    assign d_write_load[bank] = d_result_valid && d_age_bank[D_AGE-1] == 1'(bank);

    regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (d_request_enable[bank]),
      .read_address  (d_request_address[bank]),
      .read_data     (read_word),
      .write_enable  (d_write_enable[bank]),
      .write_address (d_write_address[bank]),
      .write_data    ({{(64-D_W){1'b0}}, d_write_value[bank]})
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (d_station_load[bank]),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
    );

    logic [D_W-1:0] station;

    always_ff @(posedge read_clock) begin
      station <= read_word[D_W-1:0];
    end

    assign d_station[bank] = station;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (d_write_load[bank]),
      .test_enable (test_enable),
      .gated_clk   (write_clock)
    );

    logic [6:0]     write_address;
    logic [D_W-1:0] write_value;

    always_ff @(posedge write_clock) begin
      write_address <= d_age_address[D_AGE-1];
      write_value   <= d_result;
    end

    assign d_write_address[bank] = write_address;
    assign d_write_value[bank]   = write_value;

  end

  // ==========================================================================
  // Operand crossbar
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      r_operand_re[lane] = '0;
      r_operand_im[lane] = '0;
      for (int bank = 0; bank < R_BANKS; bank++) begin
        r_operand_re[lane] |= r_station_re[bank] & {R_W{r_select_q3[lane][bank]}};
        r_operand_im[lane] |= r_station_im[bank] & {R_W{r_select_q3[lane][bank]}};
      end
    end
    d_operand = '0;
    for (int bank = 0; bank < D_BANKS; bank++) begin
      d_operand |= d_station[bank] & {D_W{d_select_q3[bank]}};
    end
  end

  // ==========================================================================
  // Configuration window response
  // ==========================================================================

  logic [2:0]  window_stage;
  logic [3:0]  window_bank_q;
  logic        window_data_clock;
  logic [63:0] window_word;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      window_stage      <= '0;
      factor_read_valid <= 1'b0;
    end else begin
      window_stage      <= {window_stage[1:0], window_issue};
      factor_read_valid <= window_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (window_issue) begin
      window_bank_q <= window_bank;
    end
  end

  always_comb begin
    window_word = '0;
    for (int bank = 0; bank < R_BANKS; bank++) begin
      if (window_bank_q == 4'(bank)) begin
        window_word = {{(32-R_W){r_station_im[bank][R_W-1]}}, r_station_im[bank],
                       {(32-R_W){r_station_re[bank][R_W-1]}}, r_station_re[bank]};
      end
    end
    for (int bank = 0; bank < D_BANKS; bank++) begin
      if (window_bank_q == 4'(R_BANKS + bank)) begin
        window_word = {{(64-D_W){1'b0}}, d_station[bank]};
      end
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_stage[2]),
    .test_enable (test_enable),
    .gated_clk   (window_data_clock)
  );

  always_ff @(posedge window_data_clock) begin
    factor_read_data <= window_word;
  end

endmodule
