// ============================================================================
// four_state_tb.sv : unknown values on control outputs after reset
// ============================================================================

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run length and register addresses
  // ==========================================================================

  localparam int          RESET_EDGES    = 3;
  localparam int          RUN_EDGES      = 400;
  localparam int          RESPONSE_LIMIT = 40;
  localparam int          STREAM_WORDS   = 32;
  localparam logic [7:0]  ADDR_EST_BEAM  = 8'h04;
  localparam logic [7:0]  ADDR_STATUS    = 8'h08;
  localparam logic [1:0]  COMMAND_WRITE  = 2'd1;
  localparam logic [1:0]  COMMAND_READ   = 2'd2;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         pilot_valid    = 1'b0;
  logic [4:0]   pilot_subband  = '0;
  logic [255:0] pilot_data     = '0;
  logic         weight_valid;
  logic [2:0]   weight_beam;
  logic [4:0]   weight_subband;
  logic [223:0] weight_data;
  logic         cfg_in_valid   = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data    = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready  = 1'b0;
  logic [31:0]  cfg_out_data;
  logic         beam_strobe    = 1'b0;
  logic [2:0]   beam_index     = '0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  nulling_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pilot_valid    (pilot_valid),
    .pilot_subband  (pilot_subband),
    .pilot_data     (pilot_data),
    .weight_valid   (weight_valid),
    .weight_beam    (weight_beam),
    .weight_subband (weight_subband),
    .weight_data    (weight_data),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .beam_strobe    (beam_strobe),
    .beam_index     (beam_index),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clock and edge count
  // ==========================================================================

  int unsigned edge_count = 0;

  always #0.4545 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // Outputs are sampled a quarter period after each rising edge. Checking
  // starts after edge F+3, which clears the port registers.
  int unsigned first_reset_edge = 0;
  bit          checking         = 1'b0;
  int          unknowns         = 0;
  int          samples          = 0;
  int          stream_words     = 0;
  int          response_words   = 0;

  function automatic void report_unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("unknown %s = %s after edge F+%0d", name, value, edge_count - first_reset_edge);
    end
  endfunction

  always @(posedge clk) begin
    #0.227;
    if (checking) begin
      samples++;
      if ($isunknown(cfg_in_ready)) report_unknown("cfg_in_ready", $sformatf("%b", cfg_in_ready));
      if ($isunknown(cfg_out_valid)) report_unknown("cfg_out_valid", $sformatf("%b", cfg_out_valid));
      if ($isunknown(weight_valid)) report_unknown("weight_valid", $sformatf("%b", weight_valid));
      if (weight_valid === 1'b1) begin
        stream_words++;
        if ($isunknown(weight_beam)) report_unknown("weight_beam", $sformatf("%b", weight_beam));
        if ($isunknown(weight_subband)) report_unknown("weight_subband", $sformatf("%b", weight_subband));
        if ($isunknown(weight_data)) report_unknown("weight_data", $sformatf("%h", weight_data));
      end
      if (cfg_out_valid === 1'b1) begin
        if ($isunknown(cfg_out_data)) report_unknown("cfg_out_data", $sformatf("%b", cfg_out_data));
      end
    end
  end

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  // Every task starts and ends at a falling edge, where the handshake
  // signals are stable.
  task automatic send_word(input logic [31:0] word);
    cfg_in_valid = 1'b1;
    cfg_in_data  = word;
    while (cfg_in_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data  = '0;
  endtask

  // The return link is held off for a few cycles first, so the response
  // registers must hold their word under back-pressure.
  task automatic receive_word(input int stall_edges);
    int waited;
    cfg_out_ready = 1'b0;
    repeat (stall_edges) @(negedge clk);
    cfg_out_ready = 1'b1;
    waited = 0;
    while (cfg_out_valid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_out_valid === 1'b1) begin
      response_words++;
    end
    @(negedge clk);
    cfg_out_ready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Reset for the shortest length that the interface allows
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    first_reset_edge = edge_count + 1;
    repeat (RESET_EDGES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (edge_count >= first_reset_edge + 3);
    checking = 1'b1;

    // Register read with a stalled response
    repeat (4) @(negedge clk);
    send_word({COMMAND_READ, 14'd0, 8'h5A, ADDR_STATUS});
    receive_word(3);
    receive_word(2);

    // Register write
    send_word({COMMAND_WRITE, 14'd0, 8'h21, ADDR_EST_BEAM});
    send_word(32'd3);
    receive_word(0);

    // Beam strobe, which restores beam 5 on the east port
    @(negedge clk);
    beam_strobe = 1'b1;
    beam_index  = 3'd5;
    @(negedge clk);
    beam_strobe = 1'b0;
    beam_index  = '0;

    // A few pilots to move the capture state
    for (int snapshot = 0; snapshot < 8; snapshot++) begin
      @(negedge clk);
      pilot_valid   = 1'b1;
      pilot_subband = 5'(snapshot);
      pilot_data    = {8{32'h0100_0F00 + 32'(snapshot)}};
    end
    @(negedge clk);
    pilot_valid = 1'b0;

    // Second read while the stream may still run
    send_word({COMMAND_READ, 14'd0, 8'h33, ADDR_STATUS});
    receive_word(1);
    receive_word(0);

    wait (edge_count >= RUN_EDGES);
    @(negedge clk);

    $display("FOUR-STATE samples %0d, stream words %0d, response words %0d, unknown %0d",
             samples, stream_words, response_words, unknowns);
    if (response_words != 5) begin
      $error("FOUR-STATE FAIL expected 5 response words, saw %0d", response_words);
    end
    if (stream_words < STREAM_WORDS) begin
      $error("FOUR-STATE FAIL the strobe gave %0d weight words, expected %0d", stream_words, STREAM_WORDS);
    end
    if (unknowns > 0) begin
      $error("FOUR-STATE FAIL %0d unknown samples on control outputs", unknowns);
    end else if (response_words == 5 && stream_words >= STREAM_WORDS) begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
