// ============================================================================
// nulling_engine_tb.sv : self-checking top-level testbench
// ============================================================================

module nulling_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================

  localparam int SUBBANDS          = 32;
  localparam int BEAMS             = 8;
  localparam int SNAPSHOTS         = 16;
  localparam int ROWS              = 7;
  localparam int CELLS             = 28;
  localparam int BURST_WORDS       = 1056;
  localparam int CASE_SLOTS        = 4;
  localparam int MAX_FAILURES      = 20;

  localparam int REESTIMATE_LIMIT  = 24000;
  localparam int RMW_LIMIT         = 10;
  localparam int RESTORE_LIMIT     = 5;
  localparam int RESTORE_DELAY     = 3;
  localparam int REGISTER_RESPONSE = 2;
  localparam int FACTOR_RESPONSE   = 12;
  localparam int LINK_TIMEOUT      = 30000;

  localparam logic [7:0] ADDR_CONTROL           = 8'h00;
  localparam logic [7:0] ADDR_FORGET            = 8'h01;
  localparam logic [7:0] ADDR_DIAG_INIT_LOW     = 8'h02;
  localparam logic [7:0] ADDR_DIAG_INIT_HIGH    = 8'h03;
  localparam logic [7:0] ADDR_EST_BEAM          = 8'h04;
  localparam logic [7:0] ADDR_BURST_GAP         = 8'h05;
  localparam logic [7:0] ADDR_STATUS            = 8'h08;
  localparam logic [7:0] ADDR_OVERFLOW_MASK     = 8'h09;
  localparam logic [7:0] ADDR_ESTIMATED_MASK    = 8'h0A;
  localparam logic [7:0] ADDR_REESTIMATE_CYCLES = 8'h0B;
  localparam logic [7:0] ADDR_SURPLUS_DROPS     = 8'h0C;
  localparam logic [7:0] ADDR_EARLY_DROPS       = 8'h0D;
  localparam logic [7:0] ADDR_DISABLED_DROPS    = 8'h0E;
  localparam logic [7:0] ADDR_HISTORY_SELECT    = 8'h10;
  localparam logic [7:0] ADDR_HISTORY_DATA      = 8'h11;
  localparam logic [7:0] ADDR_FACTOR_SELECT     = 8'h12;
  localparam logic [7:0] ADDR_FACTOR_DATA       = 8'h13;

  localparam int COMMAND_WRITE     = 1;
  localparam int COMMAND_READ      = 2;
  localparam int RESPONSE_WRITTEN  = 1;
  localparam int RESPONSE_DATA     = 2;
  localparam int RESPONSE_ERROR    = 3;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_QUIET      = 1;

  localparam logic [31:0] CONTROL_CAPTURE_ENABLE  = 32'h0000_0001;
  localparam logic [31:0] CONTROL_CLEAR_SURPLUS   = 32'h0000_0100;
  localparam logic [31:0] CONTROL_CLEAR_EARLY     = 32'h0000_0200;
  localparam logic [31:0] CONTROL_CLEAR_DISABLED  = 32'h0000_0400;
  localparam logic [31:0] CONTROL_CLEAR_DISCARDED = 32'h0000_0800;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         sample        = 1'b0;
  logic         rst_n         = 1'b1;
  logic         pilot_valid   = 1'b0;
  logic [4:0]   pilot_subband = '0;
  logic [255:0] pilot_data    = '0;
  logic         weight_valid;
  logic [2:0]   weight_beam;
  logic [4:0]   weight_subband;
  logic [223:0] weight_data;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [31:0]  cfg_out_data;
  logic         beam_strobe = 1'b0;
  logic [2:0]   beam_index  = '0;
  logic         scan_en     = 1'b0;
  logic [7:0]   scan_in     = '0;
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
  // Clock, edge count and watchdog
  // ==========================================================================

  // Inputs change at the falling edge. The monitor looks a quarter period
  // after the rising edge (sample), so it never races the drivers or the
  // registers of a netlist.
  real         period_ns;
  int unsigned period_ps;
  int unsigned edge_count     = 0;
  int unsigned earlier_edges  = 0;
  int unsigned watchdog_edges = 200000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #(real'(period_ps / 4) / 1000.0);
      sample = 1'b1;
      #(real'(period_ps / 2 - period_ps / 4) / 1000.0);
      clk    = 1'b0;
      sample = 1'b0;
    end
  end

  // restart_bench() sets the count back to zero, so that a second run in
  // one simulation keeps its watchdog and its edge numbers.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (edge_count > watchdog_edges) begin
      $display("BENCH FAIL watchdog: run still going at edge %0d", edge_count);
      $finish;
    end
  end

  // ==========================================================================
  // Failures and random numbers
  // ==========================================================================

  int          failures     = 0;
  int unsigned random_state = 32'h2545_F491;
  int unsigned random_start = 32'h2545_F491;

  function automatic void fail(input string message);
    failures++;
    if (failures > MAX_FAILURES) begin
      return;
    end
    $display("BENCH FAIL edge %0d: %s", edge_count, message);
    if (failures == MAX_FAILURES) begin
      $display("BENCH FAIL stopped after %0d failed checks", failures);
      $finish;
    end
  endfunction

  // xorshift32, so the stimulus does not depend on the simulator's $urandom
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32*part +: 32] = random_word();
    end
    return value;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  localparam int MAX_PILOTS = BURST_WORDS - 33;

  logic [263:0] burst_file          [0:BURST_WORDS-1];
  string        case_folder = "tests/cases";
  string        case_name           [CASE_SLOTS];
  logic [15:0]  case_forget         [CASE_SLOTS];
  logic [39:0]  case_diag_init      [CASE_SLOTS];
  int           case_pilots         [CASE_SLOTS];
  logic [223:0] case_weight         [CASE_SLOTS][SUBBANDS];
  bit           case_not_estimated  [CASE_SLOTS][SUBBANDS];
  bit           case_overflow       [CASE_SLOTS][SUBBANDS];
  logic [255:0] case_pilot_data     [CASE_SLOTS][MAX_PILOTS];
  logic [4:0]   case_pilot_subband  [CASE_SLOTS][MAX_PILOTS];

  function automatic void load_burst_work(input int slot, input string name, input int burst);
    string path;
    path = $sformatf("%s/%s/burst%0d.hex", case_folder, name, burst);
    for (int index = 0; index < BURST_WORDS; index++) begin
      burst_file[index] = '1;
    end
    $readmemh(path, burst_file);
    case_name[slot]      = $sformatf("%s/burst%0d", name, burst);
    case_forget[slot]    = burst_file[0][15:0];
    case_diag_init[slot] = burst_file[0][55:16];
    case_pilots[slot]    = int'(burst_file[0][79:64]);
    if (burst_file[0] === '1 || case_pilots[slot] == 0 || case_pilots[slot] > MAX_PILOTS) begin
      fail($sformatf("case file %s missing or unreadable", path));
      case_pilots[slot] = 0;
    end
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      case_weight[slot][subband]        = burst_file[1 + subband][223:0];
      case_not_estimated[slot][subband] = burst_file[1 + subband][224];
      case_overflow[slot][subband]      = burst_file[1 + subband][225];
    end
    for (int index = 0; index < case_pilots[slot]; index++) begin
      case_pilot_data[slot][index]    = burst_file[33 + index][255:0];
      case_pilot_subband[slot][index] = burst_file[33 + index][260:256];
    end
  endfunction

  // ==========================================================================
  // Expected history and streams
  // ==========================================================================

  // Word that the port must show for each beam and subband, zero while
  // its valid bit is clear
  logic [223:0] history_word   [BEAMS][SUBBANDS];

  // Re-estimate between burst close and the point where the bench knows
  // that its last history write is done
  bit           estimate_pending   = '0;
  bit           estimate_unchecked = '0;
  int           estimate_beam      = '0;
  logic [223:0] estimate_word  [SUBBANDS];
  bit           estimate_write [SUBBANDS];
  int unsigned  estimate_last_pilot_edge = '0;
  int           estimates_done           = '0;

  // East port state
  int           active_beam            = '0;
  bit           restore_running        = '0;
  int           restore_beam           = '0;
  int unsigned  restore_strobe_edge    = '0;
  int           restore_next           = '0;
  bit           restore_first_seen     = '0;
  int           restore_new_words      = '0;
  int           restore_old_words      = '0;
  int unsigned  last_strobe_edge       = '0;
  bit           strobe_seen            = '0;
  bit           update_allowed         = '0;
  bit           update_running         = '0;
  int           update_next            = '0;
  int unsigned  update_previous_edge   = '0;
  int           update_beam            = '0;
  bit           update_full            = '0;
  int unsigned  update_last_pilot_edge = '0;
  bit           stream_full            = '0;
  int unsigned  stream_last_pilot_edge = '0;
  int           update_streams         = '0;
  int           restores_done          = '0;
  logic [223:0] delivered_word [SUBBANDS];
  int           delivered_beam [SUBBANDS];
  int           words_seen = '0;

  // Figures
  int unsigned  reestimate_figure   = '0;
  bit           reestimate_measured = '0;
  int unsigned  restore_figure      = '0;
  bit           restore_measured    = '0;
  int unsigned  update_start_cycles = '0;
  int unsigned  update_start_edge   = '0;
  int unsigned  response_edge       = '0;

  // Strobe handed from the driver to the monitor
  bit           strobe_request      = '0;
  int unsigned  strobe_request_edge = '0;
  int           strobe_request_beam = '0;

  // During a re-estimate a word of its beam may already hold the new value.
  function automatic bit word_allowed(input int beam, input int subband, input logic [223:0] data);
    if (data === history_word[beam][subband]) begin
      return 1'b1;
    end
    return estimate_pending && beam == estimate_beam && estimate_write[subband] && data === estimate_word[subband];
  endfunction

  function automatic void clear_history();
    for (int beam = 0; beam < BEAMS; beam++) begin
      for (int subband = 0; subband < SUBBANDS; subband++) begin
        history_word[beam][subband] = '0;
      end
    end
  endfunction

  function automatic void commit_estimate();
    if (!estimate_pending) begin
      return;
    end
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      if (estimate_write[subband]) begin
        history_word[estimate_beam][subband] = estimate_word[subband];
      end
    end
    estimate_pending = 1'b0;
    estimates_done++;
  endfunction

  function automatic void clear_streams();
    active_beam     = 0;
    restore_running = 1'b0;
    update_allowed  = 1'b0;
    update_running  = 1'b0;
    strobe_request  = 1'b0;
    strobe_seen     = 1'b0;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      delivered_beam[subband] = -1;
      delivered_word[subband] = '0;
    end
  endfunction

  // ==========================================================================
  // Reset window
  // ==========================================================================

  // F is the first edge that samples rst_n low and R the first that samples
  // it high again. The ports are quiet from F+3 to R+3.
  bit          judging         = '0;
  bit          reset_low       = '0;
  int unsigned reset_fall_edge = '0;
  int unsigned reset_rise_edge = '0;
  int          resets_applied  = '0;

  function automatic bit in_reset_window(input int unsigned edge_number);
    if (resets_applied == 0 || edge_number < reset_fall_edge + 3) begin
      return 1'b0;
    end
    return reset_low || edge_number <= reset_rise_edge + 3;
  endfunction

  task automatic apply_reset(input int low_edges);
    @(negedge clk);
    rst_n           = 1'b0;
    reset_low       = 1'b1;
    reset_fall_edge = edge_count + 1;
    resets_applied++;
    repeat (low_edges) @(negedge clk);
    rst_n           = 1'b1;
    reset_rise_edge = edge_count + 1;
    reset_low       = 1'b0;
  endtask

  // Returns at the falling edge before R+4, the first edge that samples
  // pilot_valid and beam_strobe again.
  task automatic wait_reset_done();
    while (reset_low || edge_count + 1 < reset_rise_edge + 4) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // East port and link monitor
  // ==========================================================================

  logic [2:0]   previous_weight_beam    = '0;
  logic [4:0]   previous_weight_subband = '0;
  logic [223:0] previous_weight_data    = '0;
  logic         previous_cfg_in_ready   = '0;
  logic         previous_cfg_out_valid  = '0;
  logic [31:0]  previous_cfg_out_data   = '0;
  bit           cfg_expecting           = '0;
  bit           previous_in_window      = '0;

  function automatic void start_restore(input int beam, input int unsigned strobe_edge);
    restore_new_words   = 0;
    restore_old_words   = 0;
    restore_running     = 1'b1;
    restore_beam        = beam;
    restore_strobe_edge = strobe_edge;
    restore_next        = 0;
    restore_first_seen  = 1'b0;
    last_strobe_edge    = strobe_edge;
    strobe_seen         = 1'b1;
    active_beam         = beam;
    update_running      = 1'b0;
    update_allowed      = estimate_pending && beam == estimate_beam;
  endfunction

  function automatic void record_word(input int subband);
    delivered_word[subband] = weight_data;
    delivered_beam[subband] = int'(weight_beam);
    words_seen++;
  endfunction

  function automatic void check_restore_word(input int unsigned edge_number);
    int subband;
    subband = int'(edge_number - restore_strobe_edge) - RESTORE_DELAY;
    if (!restore_first_seen) begin
      restore_first_seen = 1'b1;
      if (!restore_measured || edge_number - restore_strobe_edge > restore_figure) begin
        restore_figure = edge_number - restore_strobe_edge;
      end
      restore_measured = 1'b1;
      if (edge_number - restore_strobe_edge > RESTORE_LIMIT) begin
        fail($sformatf("restore of beam %0d began %0d edges after the strobe, limit %0d", restore_beam,
                       edge_number - restore_strobe_edge, RESTORE_LIMIT));
      end
    end
    if (subband != restore_next || int'(weight_subband) != restore_next || int'(weight_beam) != restore_beam) begin
      fail($sformatf("restore word beam %0d subband %0d after edge %0d, expected beam %0d subband %0d after edge %0d",
                     weight_beam, weight_subband, edge_number, restore_beam, restore_next,
                     restore_strobe_edge + RESTORE_DELAY + restore_next));
      restore_running = 1'b0;
      return;
    end
    if (!word_allowed(restore_beam, restore_next, weight_data)) begin
      fail($sformatf("restore beam %0d subband %0d: data %h, expected %h", restore_beam, restore_next,
                     weight_data, history_word[restore_beam][restore_next]));
    end else if (estimate_pending && restore_beam == estimate_beam && estimate_write[restore_next] &&
                 estimate_word[restore_next] !== history_word[restore_beam][restore_next]) begin
      if (weight_data === estimate_word[restore_next]) begin
        restore_new_words++;
      end else begin
        restore_old_words++;
      end
    end
    record_word(restore_next);
    restore_next++;
    if (restore_next == SUBBANDS) begin
      restore_running = 1'b0;
      restores_done++;
    end
  endfunction

  function automatic void check_update_word(input int unsigned edge_number);
    if (!update_running) begin
      if (!update_allowed || weight_beam != 3'(active_beam) || weight_subband != 0) begin
        fail($sformatf("unexpected word beam %0d subband %0d (active beam %0d, update stream %s)", weight_beam,
                       weight_subband, active_beam, update_allowed ? "allowed" : "not expected"));
        return;
      end
      update_running         = 1'b1;
      update_next            = 0;
      update_beam            = active_beam;
      update_full            = stream_full;
      update_last_pilot_edge = stream_last_pilot_edge;
      update_start_edge      = edge_number;
      if (update_full) begin
        update_start_cycles = edge_number - update_last_pilot_edge;
      end
      commit_estimate();
    end else if (edge_number - update_previous_edge > 2) begin
      fail($sformatf("update stream paused %0d cycles before subband %0d", edge_number - update_previous_edge - 1,
                     update_next));
    end
    if (int'(weight_subband) != update_next || int'(weight_beam) != update_beam) begin
      fail($sformatf("update word beam %0d subband %0d, expected beam %0d subband %0d", weight_beam, weight_subband,
                     update_beam, update_next));
      update_running = 1'b0;
      update_allowed = 1'b0;
      return;
    end
    if (weight_data !== history_word[update_beam][update_next]) begin
      fail($sformatf("update beam %0d subband %0d: data %h, expected %h", update_beam, update_next, weight_data,
                     history_word[update_beam][update_next]));
    end
    record_word(update_next);
    update_previous_edge = edge_number;
    update_next++;
    if (update_next == SUBBANDS) begin
      update_running = 1'b0;
      update_allowed = 1'b0;
      update_streams++;
      if (update_full) begin
        if (!reestimate_measured || edge_number - update_last_pilot_edge > reestimate_figure) begin
          reestimate_figure = edge_number - update_last_pilot_edge;
        end
        reestimate_measured = 1'b1;
        if (edge_number - update_last_pilot_edge > REESTIMATE_LIMIT) begin
          fail($sformatf("re-estimate took %0d cycles, limit %0d", edge_number - update_last_pilot_edge,
                         REESTIMATE_LIMIT));
        end
      end
      update_full = 1'b0;
    end
  endfunction

  always @(posedge sample) begin
    int unsigned edge_number;
    bit          in_window;
    edge_number = edge_count;
    in_window   = in_reset_window(edge_number);

    if (resets_applied > 0 && edge_number == reset_fall_edge + 3) begin
      judging = 1'b1;
      clear_streams();
      clear_history();
      estimate_pending   = 1'b0;
      estimate_unchecked = 1'b0;
    end

    if (judging && in_window) begin
      if (cfg_in_ready !== 1'b0 || weight_valid !== 1'b0 || cfg_out_valid !== 1'b0) begin
        fail($sformatf("port active in reset: cfg_in_ready %b weight_valid %b cfg_out_valid %b", cfg_in_ready,
                       weight_valid, cfg_out_valid));
      end
      if (weight_beam !== '0 || weight_subband !== '0 || cfg_out_data !== '0) begin
        fail("weight_beam, weight_subband or cfg_out_data not cleared by reset");
      end
    end else if (judging) begin
      if ($isunknown({weight_valid, cfg_in_ready, cfg_out_valid})) begin
        fail($sformatf("control output unknown: weight_valid %b cfg_in_ready %b cfg_out_valid %b", weight_valid,
                       cfg_in_ready, cfg_out_valid));
      end
      if (previous_in_window && cfg_in_ready !== 1'b1) begin
        fail("cfg_in_ready did not rise at edge R+4");
      end

      // Weight port
      if (weight_valid === 1'b1) begin
        if (restore_running && edge_number >= restore_strobe_edge + RESTORE_DELAY) begin
          check_restore_word(edge_number);
        end else if (strobe_seen && edge_number > last_strobe_edge &&
                     edge_number < last_strobe_edge + RESTORE_DELAY) begin
          fail($sformatf("word presented %0d edges after a strobe", edge_number - last_strobe_edge));
        end else begin
          check_update_word(edge_number);
        end
      end else if (weight_valid === 1'b0) begin
        if (restore_running && edge_number >= restore_strobe_edge + RESTORE_DELAY) begin
          fail($sformatf("restore word for subband %0d missing after edge %0d", restore_next, edge_number));
          restore_running = 1'b0;
        end
        if (!previous_in_window && (weight_beam !== previous_weight_beam || weight_subband !== previous_weight_subband ||
                                    weight_data !== previous_weight_data)) begin
          fail("weight port changed while weight_valid is low");
        end
      end

      // Configuration link
      if (previous_cfg_in_ready === 1'b1 && cfg_in_valid === 1'b1 && cfg_in_ready !== 1'b0) begin
        fail("cfg_in_ready stayed high after a transfer");
      end
      if (cfg_out_valid === 1'b1 && !cfg_expecting) begin
        fail($sformatf("response word %h without a packet", cfg_out_data));
      end
      if (previous_cfg_out_valid === 1'b1 && cfg_out_ready === 1'b0 &&
          (cfg_out_valid !== 1'b1 || cfg_out_data !== previous_cfg_out_data)) begin
        fail("response word changed before it was taken");
      end
    end

    // Strobe sampled at this edge
    if (strobe_request && strobe_request_edge == edge_number) begin
      strobe_request = 1'b0;
      if (judging && !in_window) begin
        start_restore(strobe_request_beam, edge_number);
      end
    end

    // Edge after which a response header is presented
    if (cfg_out_valid === 1'b1 && previous_cfg_out_valid !== 1'b1) begin
      response_edge = edge_number;
    end

    previous_weight_beam    = weight_beam;
    previous_weight_subband = weight_subband;
    previous_weight_data    = weight_data;
    previous_cfg_in_ready   = cfg_in_ready;
    previous_cfg_out_valid  = cfg_out_valid;
    previous_cfg_out_data   = cfg_out_data;
    previous_in_window      = in_window;
  end

  // ==========================================================================
  // History writes
  // ==========================================================================

  // Every write of banks H0 to H3 is taken at its edge. While flush_watch is
  // set, each must be a word of the running re-estimate, at (EST_BEAM copy,
  // subband) in H(subband mod 4) with the model's value, written once. With
  // FLUSH_RECORD its edge counted from the close is kept as the undisturbed
  // place of that subband's write. With FLUSH_COMPARE the write may come at
  // most FLUSH_WAIT_LIMIT edges after that place (interface datasheet,
  // section 8), or one edge under strobes on alternate edges, since only a
  // restore read goes before it.
  localparam int FLUSH_OFF        = 0;
  localparam int FLUSH_RECORD     = 1;
  localparam int FLUSH_COMPARE    = 2;
  localparam int FLUSH_WAIT_LIMIT = 2;

  int          flush_watch = FLUSH_OFF;
  int unsigned flush_place   [SUBBANDS];
  int          flush_limit   [SUBBANDS];
  bit          flush_written [SUBBANDS];
  int          flush_writes   = 0;
  int          flush_wait_max = 0;

  function automatic void start_flush_watch(input int mode);
    flush_watch = mode;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      flush_written[subband] = 1'b0;
      flush_limit[subband]   = FLUSH_WAIT_LIMIT;
    end
  endfunction

  function automatic void check_history_write(input bench_probe_pkg::history_write_t write,
                                              input int unsigned edge_number);
    int beam;
    int subband;
    int offset;
    int waited;
    beam    = int'(write.address[5:3]);
    subband = 4 * int'(write.address[2:0]) + int'(write.bank);
    if (!estimate_pending || beam != estimate_beam || !estimate_write[subband] || flush_written[subband]) begin
      fail($sformatf("history write of beam %0d subband %0d to H%0d not expected (re-estimate for beam %0d%s)", beam,
                     subband, write.bank, estimate_beam, flush_written[subband] ? ", word already written" : ""));
      return;
    end
    flush_written[subband] = 1'b1;
    flush_writes++;
    if (write.data[223:0] !== estimate_word[subband] || write.data[255:224] !== '0) begin
      fail($sformatf("history write of beam %0d subband %0d: data %h, model %h", beam, subband, write.data,
                     estimate_word[subband]));
    end
    offset = int'(edge_number - estimate_last_pilot_edge);
    if (flush_watch == FLUSH_RECORD) begin
      flush_place[subband] = offset;
    end else begin
      waited = offset - int'(flush_place[subband]);
      if (waited > flush_wait_max) begin
        flush_wait_max = waited;
      end
      if (waited < 0 || waited > flush_limit[subband]) begin
        fail($sformatf("flush write of beam %0d subband %0d to H%0d at edge %0d, %0d edges after its undisturbed place, limit %0d",
                       beam, subband, write.bank, edge_number, waited, flush_limit[subband]));
      end
    end
  endfunction

  always @(posedge sample) begin
    while (bench_probe_pkg::history_writes.size() > 0) begin
      if (flush_watch != FLUSH_OFF && judging && !in_reset_window(edge_count)) begin
        check_history_write(bench_probe_pkg::history_writes[0], edge_count);
      end
      void'(bench_probe_pkg::history_writes.pop_front());
    end
  end

  // Every word that the re-estimate should write was written.
  function automatic void check_flush_complete(input string when);
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      if (estimate_write[subband] && !flush_written[subband]) begin
        fail($sformatf("%s: no history write for beam %0d subband %0d", when, estimate_beam, subband));
      end
    end
  endfunction

  // ==========================================================================
  // Configuration link
  // ==========================================================================

  bit          link_busy         = '0;
  bit          link_backpressure = '0;
  int unsigned link_tag          = '0;

  // Latest edge after L that presents the header of a HISTORY_DATA read
  // (interface datasheet, section 6.4), set by +history_response=N
  int          history_response  = 11;

  task automatic link_acquire();
    while (link_busy) begin
      @(negedge clk);
    end
    link_busy = 1'b1;
  endtask

  task automatic link_send(input logic [31:0] word, output int unsigned transfer_edge);
    int unsigned waited;
    waited = 0;
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data  = word;
    while (cfg_in_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > LINK_TIMEOUT) begin
        fail($sformatf("cfg_in_ready low for %0d cycles with word %h waiting", waited, word));
        break;
      end
    end
    transfer_edge = edge_count + 1;
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data  = random_word();
  endtask

  // Takes one response word. Starts and ends at a falling edge.
  task automatic link_receive(input int unsigned deadline, input bit timed, output logic [31:0] word);
    int unsigned waited;
    bit          seen;
    waited = 0;
    seen   = 1'b0;
    word   = 'x;
    forever begin
      if (cfg_in_ready !== 1'b0) begin
        fail("cfg_in_ready high before the response was taken");
      end
      cfg_out_ready = (link_backpressure && random_word() % 4 == 0) ? 1'b0 : 1'b1;
      if (cfg_out_valid === 1'b1) begin
        if (!seen && timed && !link_backpressure && edge_count > deadline) begin
          fail($sformatf("response presented after edge %0d, due by edge %0d", edge_count, deadline));
        end
        seen = 1'b1;
        if (cfg_out_ready) begin
          word = cfg_out_data;
          @(negedge clk);
          cfg_out_ready = 1'b1;
          return;
        end
      end
      @(negedge clk);
      waited++;
      if (waited > LINK_TIMEOUT) begin
        fail("no response on the return link");
        cfg_out_ready = 1'b1;
        return;
      end
    end
  endtask

  // One process carries every packet, so the packet code exists once.
  bit          link_go         = '0;
  int          link_go_command = '0;
  logic [7:0]  link_go_address = '0;
  logic [31:0] link_go_data    = '0;
  int          link_go_words   = '0;
  bit          link_go_timed   = '0;
  logic [31:0] link_got_header = '0;
  logic [31:0] link_got_value  = '0;

  task automatic link_serve();
    logic [31:0] request;
    int unsigned last_edge;
    int unsigned deadline;
    link_tag      = (link_tag + 1) % 256;
    request       = {2'(link_go_command), 14'(random_word()), 8'(link_tag), link_go_address};
    cfg_expecting = 1'b1;
    link_send(request, last_edge);
    if (link_go_words == 2) begin
      link_send(link_go_data, last_edge);
    end
    deadline = last_edge + REGISTER_RESPONSE;
    if (link_go_command == COMMAND_READ && link_go_address == ADDR_HISTORY_DATA) begin
      deadline = last_edge + history_response;
    end else if (link_go_command == COMMAND_READ && link_go_address == ADDR_FACTOR_DATA) begin
      deadline = last_edge + FACTOR_RESPONSE;
    end
    link_receive(deadline, link_go_timed, link_got_header);
    if (link_got_header[15:8] !== 8'(link_tag) || link_got_header[7:0] !== link_go_address ||
        link_got_header[29:20] !== '0) begin
      fail($sformatf("response header %h does not match packet %h", link_got_header, request));
    end
    link_got_value = 'x;
    if (link_got_header[31:30] == 2'(RESPONSE_DATA)) begin
      link_receive(0, 1'b0, link_got_value);
    end
    cfg_expecting = 1'b0;
  endtask

  initial begin
    forever begin
      wait (link_go);
      link_serve();
      link_go = 1'b0;
    end
  end

  // Sends one packet of 1 or 2 words and takes its response
  task automatic link_packet(input int command, input logic [7:0] address, input logic [31:0] data, input int words,
                             input bit timed, output logic [31:0] header, output logic [31:0] value);
    link_acquire();
    link_go_command = command;
    link_go_address = address;
    link_go_data    = data;
    link_go_words   = words;
    link_go_timed   = timed;
    link_go         = 1'b1;
    wait (!link_go);
    header    = link_got_header;
    value     = link_got_value;
    link_busy = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] header;
    logic [31:0] unused;
    link_packet(COMMAND_WRITE, address, value, 2, 1'b1, header, unused);
    if (header[31:30] !== 2'(RESPONSE_WRITTEN) || header[19:16] !== '0) begin
      fail($sformatf("write of %h to register %h answered %h", value, address, header));
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] header;
    link_packet(COMMAND_READ, address, '0, 1,
                !(address == ADDR_FACTOR_DATA), header, value);
    if (header[31:30] !== 2'(RESPONSE_DATA) || header[19:16] !== '0) begin
      fail($sformatf("read of register %h answered %h", address, header));
    end
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
    end
  endtask

  task automatic expect_error(input int command, input logic [7:0] address, input int words, input int cause);
    logic [31:0] header;
    logic [31:0] unused;
    link_packet(command, address, random_word(), words, 1'b1, header, unused);
    if (header[31:30] !== 2'(RESPONSE_ERROR) || header[19:16] !== 4'(cause)) begin
      fail($sformatf("packet command %0d address %h answered %h, expected error cause %0d", command, address, header,
                     cause));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(ADDR_STATUS, status);
    if (status[31:6] !== '0) begin
      fail($sformatf("STATUS reserved bits set: %h", status));
    end
  endtask

  task automatic check_history_window(input int beam, input int subband, input int part);
    logic [31:0]  value;
    logic [223:0] new_word;
    logic [31:0]  old_part;
    logic [31:0]  new_part;
    register_write(ADDR_HISTORY_SELECT, {13'b0, 3'(beam), 3'b0, 5'(subband), 5'b0, 3'(part)});
    register_read(ADDR_HISTORY_DATA, value);
    old_part = part == 7 ? 32'b0 : history_word[beam][subband][32*(part % 7) +: 32];
    new_word = estimate_word[subband];
    new_part = part == 7 ? 32'b0 : new_word[32*(part % 7) +: 32];
    if (value !== old_part &&
        !(estimate_pending && beam == estimate_beam && estimate_write[subband] && value === new_part)) begin
      fail($sformatf("HISTORY_DATA beam %0d subband %0d part %0d reads %h, expected %h", beam, subband, part, value,
                     old_part));
    end
  endtask

  task automatic read_factor(input int bank, input int address, input int part, output logic [31:0] value,
                             output bit answered);
    logic [31:0] header;
    register_write(ADDR_FACTOR_SELECT, {12'b0, 4'(bank), 1'b0, 7'(address), 7'b0, 1'(part)});
    link_packet(COMMAND_READ, ADDR_FACTOR_DATA, '0, 1, 1'b1, header, value);
    answered = header[31:30] === 2'(RESPONSE_DATA) && header[19:16] === '0;
    if (!answered) begin
      fail($sformatf("FACTOR_DATA bank %0d address %0d answered %h", bank, address, header));
    end
  endtask

  // Entries of R banks are sign-extended from 20 bits, d is zero-extended
  // from 40 bits. Only the format is checked, since the bench has no model
  // of the factors.
  task automatic check_factor_window(input int bank, input int address, input int part);
    logic [31:0] value;
    bit          answered;
    read_factor(bank, address, part, value, answered);
    if (answered && bank < 7 && value[31:20] !== {12{value[19]}}) begin
      fail($sformatf("FACTOR_DATA bank %0d address %0d part %0d reads %h, not a 20-bit entry", bank, address, part,
                     value));
    end else if (answered && bank >= 7 && part == 1 && value[31:8] !== '0) begin
      fail($sformatf("FACTOR_DATA bank %0d address %0d reads %h above bit 39 of d", bank, address, value));
    end
  endtask

  // Both parts of every R(r, j) and d(r) of one subband, placed as in the
  // bank mapping of the specification
  localparam int FACTOR_PARTS = 2 * (CELLS + ROWS);
  localparam int SWEEP_KEEP   = 0;
  localparam int SWEEP_KEPT   = 1;
  localparam int SWEEP_MODEL  = 2;

  logic [31:0] factor_kept [SUBBANDS][FACTOR_PARTS];

  // Factor words of the model after a case's update jobs: 28 R entries by
  // operation, then d(1) to d(7), for each subband
  logic [63:0] factor_model [SUBBANDS*(CELLS+ROWS)];
  string       factor_model_name = "";

  function automatic void load_factors_work(input string name, input int burst);
    string path;
    path = $sformatf("%s/%s/factors%0d.hex", case_folder, name, burst);
    for (int index = 0; index < SUBBANDS * (CELLS + ROWS); index++) begin
      factor_model[index] = 'x;
    end
    $readmemh(path, factor_model);
    factor_model_name = $sformatf("%s/factors%0d", name, burst);
    if ($isunknown(factor_model[0]) || $isunknown(factor_model[SUBBANDS * (CELLS + ROWS) - 1])) begin
      fail($sformatf("factor file %s missing or short", path));
    end
  endfunction

  task automatic sweep_factors(input logic [31:0] mask, input int mode);
    int          row;
    int          bank;
    int          address;
    int          index;
    logic [31:0] value;
    logic [31:0] expected;
    bit          answered;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      for (int entry = 0; entry < CELLS + ROWS && mask[subband]; entry++) begin
        if (entry < CELLS) begin
          bank    = entry % 7;
          address = 4 * subband + entry / 7;
        end else begin
          row     = entry - CELLS + 1;
          bank    = 7 + row % 2;
          address = 4 * subband + row / 2;
        end
        for (int part = 0; part < 2; part++) begin
          index = 2 * entry + part;
          read_factor(bank, address, part, value, answered);
          expected = mode == SWEEP_MODEL ? factor_model[(CELLS + ROWS) * subband + entry][32*part +: 32]
                                         : factor_kept[subband][index];
          if (mode == SWEEP_KEEP) begin
            factor_kept[subband][index] = value;
          end else if (answered && value !== expected) begin
            fail($sformatf("FACTOR_DATA bank %0d address %0d part %0d (subband %0d, %s %0d) reads %h, %s %h", bank,
                           address, part, subband, entry < CELLS ? "operation" : "d of row",
                           entry < CELLS ? entry : row, value,
                           mode == SWEEP_MODEL ? {"model ", factor_model_name} : "held before", expected));
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Pilot port and strobe
  // ==========================================================================

  int          sent_count [SUBBANDS];
  int unsigned last_pilot_edge   = '0;
  int unsigned full_edge         = '0;
  bit          burst_full        = '0;
  int          surplus_sent      = '0;
  int          subbands_complete = '0;

  task automatic drive_pilot(input int subband, input logic [255:0] data, output int unsigned sample_edge);
    @(negedge clk);
    pilot_valid   = 1'b1;
    pilot_subband = 5'(subband);
    pilot_data    = data;
    sample_edge   = edge_count + 1;
  endtask

  // Pilot data and subband change while pilot_valid is low, so that a design
  // which samples them without pilot_valid fails.
  task automatic pilot_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pilot_valid   = 1'b0;
      pilot_subband = 5'(random_word());
      pilot_data    = random_wide();
    end
  endtask

  task automatic drive_strobe(input int beam);
    @(negedge clk);
    beam_strobe         = 1'b1;
    beam_index          = 3'(beam);
    strobe_request      = 1'b1;
    strobe_request_edge = edge_count + 1;
    strobe_request_beam = beam;
    @(negedge clk);
    beam_strobe = 1'b0;
    beam_index  = 3'(random_word());
  endtask

  task automatic wait_restore();
    int unsigned waited;
    waited = 0;
    while (strobe_request || restore_running) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("restore stream did not end");
        break;
      end
    end
  endtask

  // Sends the pilots of a case in its order, one per cycle unless max_gap
  // asks for idle cycles. first and count select part of the list, and
  // skip_subband drops the first pilot of one subband (-1 for none).
  task automatic send_pilots(input int slot, input int first, input int count, input int skip_subband,
                             input int max_gap);
    bit           skipped;
    int           subband;
    int unsigned  sample_edge;
    skipped = 1'b0;
    for (int index = first; index < first + count && index < case_pilots[slot]; index++) begin
      subband = int'(case_pilot_subband[slot][index]);
      if (subband == skip_subband && !skipped) begin
        skipped = 1'b1;
        continue;
      end
      if (max_gap > 0) begin
        pilot_idle(random_range(0, max_gap));
      end
      drive_pilot(subband, case_pilot_data[slot][index], sample_edge);
      last_pilot_edge = sample_edge;
      if (sent_count[subband] < SNAPSHOTS) begin
        sent_count[subband]++;
        if (sent_count[subband] == SNAPSHOTS) begin
          subbands_complete++;
        end
        if (subbands_complete == SUBBANDS && !burst_full) begin
          burst_full = 1'b1;
          full_edge  = sample_edge;
        end
      end else begin
        surplus_sent++;
      end
    end
  endtask

  task automatic new_burst();
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      sent_count[subband] = 0;
    end
    burst_full        = 1'b0;
    surplus_sent      = 0;
    subbands_complete = 0;
  endtask

  task automatic send_burst(input int slot, input int skip_subband, input int max_gap);
    new_burst();
    send_pilots(slot, 0, case_pilots[slot], skip_subband, max_gap);
    pilot_idle(1);
  endtask

  // First 16 pilots of each subband in the mask, in the case's order and
  // without gaps
  task automatic send_subbands(input int slot, input logic [31:0] mask);
    int          subband;
    int unsigned sample_edge;
    new_burst();
    for (int index = 0; index < case_pilots[slot]; index++) begin
      subband = int'(case_pilot_subband[slot][index]);
      if (mask[subband] && sent_count[subband] < SNAPSHOTS) begin
        drive_pilot(subband, case_pilot_data[slot][index], sample_edge);
        last_pilot_edge = sample_edge;
        sent_count[subband]++;
      end
    end
    pilot_idle(1);
  endtask

  // ==========================================================================
  // Re-estimates
  // ==========================================================================

  logic [31:0] estimated_mask    = '0;
  logic [31:0] overflow_mask     = '0;
  logic [31:0] est_beam_register = '0;

  // Called once the burst's pilots are sent. A gap close follows later,
  // which the expectations allow for.
  function automatic void close_burst_work(input int slot, input int beam, input bit modified);
    if (estimate_pending || estimate_unchecked) begin
      fail("a burst closed before the previous re-estimate was checked");
      commit_estimate();
    end
    estimated_mask = '0;
    overflow_mask  = '0;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      estimated_mask[subband] = sent_count[subband] == SNAPSHOTS;
      overflow_mask[subband]  = estimated_mask[subband] && case_overflow[slot][subband];
      estimate_word[subband]  = case_weight[slot][subband];
      estimate_write[subband] = estimated_mask[subband] && !overflow_mask[subband];
      if (!modified && case_not_estimated[slot][subband] == estimated_mask[subband]) begin
        fail($sformatf("case %s: subband %0d flag disagrees with its pilot count", case_name[slot], subband));
      end
    end
    if (estimated_mask == '0) begin
      return;
    end
    estimate_beam            = beam;
    estimate_last_pilot_edge = burst_full ? full_edge : last_pilot_edge;
    stream_full              = burst_full;
    stream_last_pilot_edge   = estimate_last_pilot_edge;
    estimate_pending         = 1'b1;
    estimate_unchecked       = 1'b1;
    update_allowed           = beam == active_beam;
  endfunction

  task automatic configure_burst(input int slot, input int beam);
    register_write(ADDR_FORGET, 32'(case_forget[slot]));
    register_write(ADDR_DIAG_INIT_LOW, case_diag_init[slot][31:0]);
    register_write(ADDR_DIAG_INIT_HIGH, 32'(case_diag_init[slot][39:32]));
    register_write(ADDR_EST_BEAM, 32'(beam));
    est_beam_register = 32'(beam);
  endtask

  task automatic wait_quiet_end();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 20000) begin
        fail("STATUS.QUIET never cleared");
        break;
      end
    end while (status[STATUS_QUIET]);
  endtask

  // Waits for the end of the pending re-estimate, through its update stream
  // or through STATUS.BUSY, then checks the result registers.
  task automatic finish_estimate(input bit expect_stream);
    logic [31:0] status;
    logic [31:0] cycles;
    int          streams_before;
    int unsigned deadline;
    if (!estimate_unchecked) begin
      fail("no re-estimate is waiting for its result check");
      return;
    end
    estimate_unchecked = 1'b0;
    deadline = estimate_last_pilot_edge + REESTIMATE_LIMIT + 4096;
    if (expect_stream) begin
      streams_before = update_streams;
      while (update_streams == streams_before && edge_count < deadline) begin
        @(negedge clk);
      end
      if (update_streams == streams_before) begin
        fail($sformatf("no update stream for beam %0d", estimate_beam));
        commit_estimate();
      end
    end
    do begin
      read_status(status);
      if (status[STATUS_BUSY]) begin
        repeat (64) @(negedge clk);
      end
    end while (status[STATUS_BUSY] && edge_count < deadline);
    if (status[STATUS_BUSY]) begin
      fail("STATUS.BUSY still set after the re-estimate limit");
    end
    commit_estimate();
    register_expect(ADDR_ESTIMATED_MASK, estimated_mask, '1, "ESTIMATED_MASK");
    register_expect(ADDR_OVERFLOW_MASK, overflow_mask, '1, "OVERFLOW_MASK");
    register_expect(ADDR_STATUS, {26'b0, 1'b0, estimated_mask != '1, overflow_mask != '0, 3'b0},
                    32'h0000_0019, "STATUS");
    register_read(ADDR_REESTIMATE_CYCLES, cycles);
    if (cycles[31:16] !== '0 || cycles == 0 || cycles >= REESTIMATE_LIMIT) begin
      fail($sformatf("REESTIMATE_CYCLES reads %h", cycles));
    end else if (expect_stream && stream_full && (cycles > update_start_cycles || cycles + 64 < update_start_cycles)) begin
      fail($sformatf("REESTIMATE_CYCLES %0d does not fit an update stream %0d cycles after the last pilot", cycles,
                     update_start_cycles));
    end
  endtask

  // The last word delivered for every subband is the active beam's.
  function automatic void check_precoder_work(input string when);
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      if (delivered_beam[subband] != active_beam ||
          delivered_word[subband] !== history_word[active_beam][subband]) begin
        fail($sformatf("%s: precoder holds beam %0d word %h for subband %0d, expected beam %0d word %h", when,
                       delivered_beam[subband], delivered_word[subband], subband, active_beam,
                       history_word[active_beam][subband]));
      end
    end
  endfunction

  // ==========================================================================
  // Bookkeeping process
  // ==========================================================================

  // Case loads, burst closes and precoder checks run in this one process,
  // so that their loops are not copied into every caller.
  localparam int SERVICE_LOAD     = 1;
  localparam int SERVICE_CLOSE    = 2;
  localparam int SERVICE_PRECODER = 3;
  localparam int SERVICE_FACTORS  = 4;

  int    service_request = '0;
  int    service_slot    = '0;
  int    service_number  = '0;
  bit    service_flag    = '0;
  string service_text;

  initial begin
    forever begin
      wait (service_request != 0);
      case (service_request)
        SERVICE_LOAD:    load_burst_work(service_slot, service_text, service_number);
        SERVICE_CLOSE:   close_burst_work(service_slot, service_number, service_flag);
        SERVICE_FACTORS: load_factors_work(service_text, service_number);
        default:         check_precoder_work(service_text);
      endcase
      service_request = 0;
    end
  end

  task automatic service(input int request, input int slot, input int number, input bit flag, input string text);
    while (service_request != 0) begin
      @(negedge clk);
    end
    service_slot    = slot;
    service_number  = number;
    service_flag    = flag;
    service_text    = text;
    service_request = request;
    wait (service_request == 0);
  endtask

  task automatic load_burst(input int slot, input string name, input int burst);
    service(SERVICE_LOAD, slot, burst, 1'b0, name);
  endtask

  task automatic load_factors(input string name, input int burst);
    service(SERVICE_FACTORS, 0, burst, 1'b0, name);
  endtask

  task automatic close_burst(input int slot, input int beam, input bit modified);
    service(SERVICE_CLOSE, slot, beam, modified, "");
  endtask

  task automatic check_precoder(input string when);
    service(SERVICE_PRECODER, 0, 0, 1'b0, when);
  endtask

  task automatic strobe_and_check(input int beam);
    drive_strobe(beam);
    wait_restore();
    check_precoder($sformatf("restore of beam %0d", beam));
  endtask

  task automatic start_up();
    pilot_idle(1);
    apply_reset(4);
    wait_reset_done();
  endtask

  // ==========================================================================
  // Background configuration traffic
  // ==========================================================================

  bit          traffic_stop = '0;

  task automatic background_traffic();
    logic [31:0] value;
    while (!traffic_stop) begin
      repeat (random_range(30, 300)) @(negedge clk);
      if (traffic_stop) begin
        break;
      end
      case (random_range(0, 8))
        0, 1: read_status(value);
        2: check_history_window(random_range(0, BEAMS - 1), random_range(0, SUBBANDS - 1), random_range(0, 7));
        3: register_expect(ADDR_SURPLUS_DROPS, '0, '1, "SURPLUS_DROPS");
        4: register_expect(ADDR_EARLY_DROPS, '0, '1, "EARLY_DROPS");
        5: register_expect(ADDR_EST_BEAM, est_beam_register, '1, "EST_BEAM");
        6: begin
          register_write(ADDR_BURST_GAP, 32'h0000_1000);
          register_expect(ADDR_BURST_GAP, 32'h0000_1000, '1, "BURST_GAP");
        end
        7: register_expect(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE, '1, "CONTROL");
        default: begin
          case (random_range(0, 2))
            0: expect_error(COMMAND_READ, 8'(random_range(8'h14, 8'hFF)), 1, 2);
            1: expect_error(COMMAND_WRITE, ADDR_STATUS, 2, 3);
            default: expect_error(random_range(0, 1) * 3, 8'(random_word()), 1, 1);
          endcase
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  localparam int COUNTER_TOP = 65535;

  // Drops on every edge, one subband or random ones (subband -1)
  task automatic drive_drops(input int count, input int subband);
    int unsigned sample_edge;
    for (int pilot = 0; pilot < count; pilot++) begin
      drive_pilot(subband < 0 ? random_range(0, SUBBANDS - 1) : subband, random_wide(), sample_edge);
      last_pilot_edge = sample_edge;
    end
    pilot_idle(1);
  endtask

  // Write whose data word is transferred at edge L, known one half cycle
  // ahead, with a pilot sampled at edge L + pilot_offset (none if negative).
  // Returns L and the edge W after which the response is presented.
  task automatic timed_write(input logic [7:0] address, input logic [31:0] value, input int pilot_offset,
                             input int subband, output int unsigned data_edge, output int unsigned written_edge);
    logic [31:0] header;
    int unsigned header_edge;
    int unsigned waited;
    link_acquire();
    link_tag      = (link_tag + 1) % 256;
    cfg_expecting = 1'b1;
    link_send({2'(COMMAND_WRITE), 14'(random_word()), 8'(link_tag), address}, header_edge);
    waited = 0;
    while (cfg_in_ready !== 1'b1 && waited < LINK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    // The response is held until the pilot is placed. Its edge is timed by
    // the monitor.
    response_edge = 0;
    cfg_out_ready = 1'b0;
    cfg_in_valid  = 1'b1;
    cfg_in_data   = value;
    data_edge     = edge_count + 1;
    for (int unsigned next = data_edge; next == data_edge || int'(next - data_edge) <= pilot_offset; next++) begin
      pilot_valid   = pilot_offset >= 0 && next == data_edge + pilot_offset;
      pilot_subband = 5'(pilot_valid ? subband : random_word());
      pilot_data    = random_wide();
      @(negedge clk);
      cfg_in_valid = 1'b0;
      cfg_in_data  = random_word();
    end
    pilot_valid = 1'b0;
    link_receive(0, 1'b0, header);
    cfg_expecting = 1'b0;
    link_busy     = 1'b0;
    written_edge  = response_edge;
    if (header[31:30] !== 2'(RESPONSE_WRITTEN) || header[15:0] !== {8'(link_tag), address}) begin
      fail($sformatf("timed write of %h to register %h answered %h", value, address, header));
    end
  endtask

  // Response delay of a write, from the edge L that transfers its data word
  // to the edge W after which its response is presented, measured once by
  // a write of the given value so that later writes can be placed at W
  int unsigned write_delay = 0;

  task automatic measure_write_delay(input logic [7:0] address, input logic [31:0] value);
    int unsigned data_edge;
    int unsigned written_edge;
    timed_write(address, value, -1, 0, data_edge, written_edge);
    write_delay = written_edge - data_edge;
    if (written_edge == 0 || write_delay < 1 || write_delay > REGISTER_RESPONSE) begin
      fail($sformatf("write to register %h answered after edge L+%0d", address, int'(written_edge - data_edge)));
      write_delay = 0;
    end
  endtask

  // Write whose data word is transferred at edge W minus the measured delay,
  // so that its response is presented after edge W
  task automatic write_at(input logic [7:0] address, input logic [31:0] value, input int unsigned write_edge);
    logic [31:0] header;
    int unsigned header_edge;
    int unsigned data_edge;
    link_acquire();
    while (edge_count + 24 < write_edge - write_delay) begin
      @(negedge clk);
    end
    link_tag      = (link_tag + 1) % 256;
    cfg_expecting = 1'b1;
    link_send({2'(COMMAND_WRITE), 14'(random_word()), 8'(link_tag), address}, header_edge);
    while (cfg_in_ready !== 1'b1 || edge_count + 1 < write_edge - write_delay) begin
      @(negedge clk);
    end
    if (edge_count + 1 != write_edge - write_delay) begin
      fail($sformatf("data word of register %h for edge %0d came %0d edges late", address, write_edge - write_delay,
                     edge_count + 1 - (write_edge - write_delay)));
    end
    response_edge = 0;
    cfg_in_valid  = 1'b1;
    cfg_in_data   = value;
    data_edge     = edge_count + 1;
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data  = random_word();
    link_receive(data_edge + REGISTER_RESPONSE, 1'b1, header);
    cfg_expecting = 1'b0;
    link_busy     = 1'b0;
    if (header[31:30] !== 2'(RESPONSE_WRITTEN) || header[19:0] !== {4'b0, 8'(link_tag), address}) begin
      fail($sformatf("write of %h to register %h answered %h", value, address, header));
    end
    if (response_edge != write_edge) begin
      fail($sformatf("write of %h to register %h answered after edge %0d, planned %0d", value, address,
                     response_edge, write_edge));
    end
  endtask

  function automatic string edge_name(input int offset);
    if (offset == 0) begin
      return "W";
    end
    return $sformatf("W%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // The clear of a CONTROL write applies at the edge W that presents the
  // response. A drop sampled at W-1 is cleared and one sampled at W+1
  // counts. The drop sampled at W meets the clear, which clear_collision
  // checks (interface datasheet, section 8).
  task automatic check_clear_meets_drop(input logic [7:0] counter, input logic [31:0] control, input logic [31:0] clear,
                                        input int subband, input string name);
    int unsigned data_edge;
    int unsigned written_edge;
    int          delay;
    int unsigned sample_edge;
    timed_write(ADDR_CONTROL, control, -1, subband, data_edge, written_edge);
    delay = int'(written_edge - data_edge);
    if (written_edge == 0 || delay < 1 || delay > REGISTER_RESPONSE) begin
      fail($sformatf("CONTROL write answered after edge L+%0d", delay));
      return;
    end
    $display("clear of %s: response after edge L+%0d, drops sampled at W-1 and W+1", name, delay);
    for (int offset = -1; offset <= 1; offset += 2) begin
      drive_pilot(subband, random_wide(), sample_edge);
      pilot_idle(2);
      timed_write(ADDR_CONTROL, control | clear, delay + offset, subband, data_edge, written_edge);
      if (written_edge != data_edge + delay) begin
        fail($sformatf("CONTROL write answered after edge L+%0d, L+%0d before", written_edge - data_edge, delay));
      end
      pilot_idle(2);
      register_expect(counter, offset > 0 ? 32'd1 : 32'd0, '1,
                      $sformatf("%s after a clear at W with a drop sampled at %s", name, edge_name(offset)));
    end
  endtask

  // Counts from start up to the top, where the counter must stop, then a
  // clear and one more drop
  task automatic check_saturation(input logic [7:0] counter, input int start, input logic [31:0] control,
                                  input logic [31:0] clear, input int subband, input string name);
    drive_drops(COUNTER_TOP - 1 - start, subband);
    register_expect(counter, COUNTER_TOP - 1, '1, $sformatf("%s one below the top", name));
    drive_drops(1, subband);
    register_expect(counter, COUNTER_TOP, '1, $sformatf("%s at the top", name));
    drive_drops(3, subband);
    register_expect(counter, COUNTER_TOP, '1, $sformatf("%s after three drops at the top", name));
    register_write(ADDR_CONTROL, control | clear);
    register_expect(counter, '0, '1, $sformatf("%s cleared at the top", name));
    drive_drops(1, subband);
    register_expect(counter, 32'd1, '1, $sformatf("%s after a clear at the top", name));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic wait_update_word(input int subband);
    int unsigned waited;
    waited = 0;
    while (!(update_running && update_next >= subband)) begin
      @(negedge clk);
      waited++;
      if (waited > REESTIMATE_LIMIT + 4096) begin
        fail("update stream did not start");
        break;
      end
    end
  endtask

  // Sustained bursts at the least spacing, beam switches and link traffic
  task automatic run_workload();
    watchdog_edges = 130000;
    start_up();
    load_burst(0, "random_b2_099", 0);
    load_burst(1, "two_beams", 0);
    load_burst(2, "two_beams", 1);
    load_burst(3, "full_scale", 0);
    link_backpressure = 1'b1;
    fork
      background_traffic();
      begin
        // Active beam 0, with restores of beams 6 and 0 during the re-estimate
        configure_burst(0, 0);
        send_burst(0, -1, 0);
        close_burst(0, 0, 1'b0);
        repeat (2000) @(negedge clk);
        strobe_and_check(6);
        repeat (2000) @(negedge clk);
        strobe_and_check(0);

        // Two bursts of different EST_BEAM, each configured during the
        // previous re-estimate
        configure_burst(1, 2);
        wait_quiet_end();
        fork
          send_burst(1, -1, 0);
          begin
            finish_estimate(1'b1);
            strobe_and_check(2);
          end
        join
        close_burst(1, 2, 1'b0);

        configure_burst(2, 5);
        wait_quiet_end();
        fork
          send_burst(2, -1, 0);
          finish_estimate(1'b1);
        join
        close_burst(2, 5, 1'b0);

        // Full-scale burst for beam 2, whose update stream a strobe cuts
        configure_burst(3, 2);
        wait_quiet_end();
        fork
          send_burst(3, -1, 0);
          begin
            finish_estimate(1'b0);
            strobe_and_check(5);
            strobe_and_check(2);
          end
        join
        close_burst(3, 2, 1'b0);
        wait_update_word(12);
        strobe_and_check(5);
        finish_estimate(1'b0);
        strobe_and_check(2);
        for (int check = 0; check < 8; check++) begin
          check_history_window(random_range(0, BEAMS - 1), random_range(0, SUBBANDS - 1), random_range(0, 7));
        end
        traffic_stop = 1'b1;
      end
    join
    if (!reestimate_measured || !restore_measured) begin
      fail("workload measured no re-estimate or restore figure");
    end
  endtask

  // Reset in mid-packet, mid-burst and mid-restore, then in a re-estimate
  // with a response held on the return link, then in the update jobs of a
  // short burst with the factors of other subbands read before and after
  task automatic run_reset();
    logic [31:0]  header;
    logic [31:0]  value;
    int unsigned  transfer_edge;
    int unsigned  sample_edge;
    logic [31:0]  kept_mask;
    watchdog_edges = 80000;
    start_up();
    load_burst(0, "random_b2_099", 0);
    load_burst(1, "two_beams", 0);

    register_expect(ADDR_CONTROL, 32'h0000_0001, '1, "CONTROL after reset");
    register_expect(ADDR_FORGET, 32'h0000_FFFF, '1, "FORGET after reset");
    register_expect(ADDR_DIAG_INIT_LOW, 32'h0001_0000, '1, "DIAG_INIT_LOW after reset");
    register_expect(ADDR_DIAG_INIT_HIGH, '0, '1, "DIAG_INIT_HIGH after reset");
    register_expect(ADDR_EST_BEAM, '0, '1, "EST_BEAM after reset");
    register_expect(ADDR_BURST_GAP, 32'h0000_1000, '1, "BURST_GAP after reset");
    register_expect(ADDR_STATUS, 32'h0000_0010, '1, "STATUS after reset");
    register_expect(ADDR_OVERFLOW_MASK, '0, '1, "OVERFLOW_MASK after reset");
    register_expect(ADDR_ESTIMATED_MASK, '0, '1, "ESTIMATED_MASK after reset");
    register_expect(ADDR_REESTIMATE_CYCLES, '0, '1, "REESTIMATE_CYCLES after reset");
    register_expect(ADDR_SURPLUS_DROPS, '0, '1, "SURPLUS_DROPS after reset");
    register_expect(ADDR_EARLY_DROPS, '0, '1, "EARLY_DROPS after reset");
    register_expect(ADDR_DISABLED_DROPS, '0, '1, "DISABLED_DROPS after reset");
    register_expect(ADDR_HISTORY_SELECT, '0, '1, "HISTORY_SELECT after reset");
    register_expect(ADDR_FACTOR_SELECT, '0, '1, "FACTOR_SELECT after reset");

    // Half a burst of other pilots, a restore and the header of a write
    // packet, then rst_n falls with all three in flight.
    new_burst();
    fork
      send_pilots(1, 0, 200, -1, 0);
      begin
        repeat (195) @(negedge clk);
        drive_strobe(0);
      end
      begin
        link_acquire();
        cfg_expecting = 1'b1;
        link_send({2'(COMMAND_WRITE), 14'b0, 8'h55, ADDR_BURST_GAP}, transfer_edge);
      end
    join
    fork
      apply_reset(12);
      for (int index = 200; index < 210; index++) begin
        drive_pilot(int'(case_pilot_subband[1][index]), case_pilot_data[1][index], sample_edge);
      end
      begin
        // The next packet's header waits from F+4 on, when cfg_in_ready is
        // already low.
        repeat (5) @(negedge clk);
        cfg_in_valid = 1'b1;
        cfg_in_data  = {2'(COMMAND_READ), 14'b0, 8'h66, ADDR_BURST_GAP};
      end
    join

    // Pilots and strobes are driven through R+3 and must all be ignored.
    do begin
      drive_pilot(int'(case_pilot_subband[1][edge_count % 512]), case_pilot_data[1][edge_count % 512], sample_edge);
      beam_strobe = 1'b1;
      beam_index  = 3'(edge_count);
    end while (sample_edge < reset_rise_edge + 3);

    // First cycle after the reset on every port: pilot and strobe sampled
    // at R+4, configuration header transferred at R+5
    fork
      send_burst(0, -1, 0);
      drive_strobe(0);
      begin
        @(negedge clk);
        @(negedge clk);
        if (cfg_in_ready !== 1'b1) begin
          fail("cfg_in_ready low after edge R+4");
        end
        transfer_edge = edge_count + 1;
        @(negedge clk);
        cfg_in_valid = 1'b0;
        if (transfer_edge != reset_rise_edge + 5) begin
          fail($sformatf("first configuration word transferred at edge R+%0d", transfer_edge - reset_rise_edge));
        end
        link_receive(transfer_edge + REGISTER_RESPONSE, 1'b1, header);
        link_receive(0, 1'b0, value);
        cfg_expecting = 1'b0;
        link_busy     = 1'b0;
        if (header !== {2'(RESPONSE_DATA), 14'b0, 8'h66, ADDR_BURST_GAP} || value !== 32'h0000_1000) begin
          fail($sformatf("read after reset answered %h %h, expected BURST_GAP 00001000", header, value));
        end

        // The reset restored FORGET and DIAG_INIT, so the burst is
        // configured again before it closes.
        configure_burst(0, 0);
      end
    join
    if (restores_done == 0) begin
      fail("no restore after the strobe at R+4");
    end
    check_precoder("restore at R+4");
    register_expect(ADDR_SURPLUS_DROPS, '0, '1, "SURPLUS_DROPS");
    register_expect(ADDR_EARLY_DROPS, '0, '1, "EARLY_DROPS");
    close_burst(0, 0, 1'b0);
    finish_estimate(1'b1);
    check_precoder("update stream after reset");

    // Second reset in the middle of a re-estimate, with a read response
    // held back on the return link. No history write may follow it.
    configure_burst(1, 0);
    send_burst(1, -1, 0);
    close_burst(1, 0, 1'b0);
    repeat (8000) @(negedge clk);
    link_acquire();
    cfg_expecting = 1'b1;
    link_send({2'(COMMAND_READ), 14'b0, 8'h77, ADDR_STATUS}, transfer_edge);
    cfg_out_ready = 1'b0;
    repeat (6) @(negedge clk);
    if (cfg_out_valid !== 1'b1) begin
      fail("held response not presented");
    end
    apply_reset(3);
    wait_reset_done();
    cfg_out_ready = 1'b1;
    cfg_expecting = 1'b0;
    link_busy     = 1'b0;
    register_expect(ADDR_STATUS, 32'h0000_0010, '1, "STATUS after reset in a re-estimate");
    repeat (REESTIMATE_LIMIT - 6000) @(negedge clk);
    register_expect(ADDR_STATUS, 32'h0000_0010, '1, "STATUS after the abandoned re-estimate");
    strobe_and_check(0);
    for (int check = 0; check < 4; check++) begin
      check_history_window(0, random_range(0, SUBBANDS - 1), random_range(0, 6));
    end

    // Burst of subbands 6 and 25 and a read of their factors, then a third
    // reset in the update jobs of a burst of subbands 13 and 18. A pair runs
    // 32 update jobs of one 28-cycle beat each, so the reset 400 cycles after
    // the gap close lands in them. The factors of 6 and 25 must read as
    // before, because SRAM contents survive a reset.
    kept_mask = (32'd1 << 6) | (32'd1 << 25);
    register_write(ADDR_BURST_GAP, 32'd64);
    configure_burst(0, 0);
    send_subbands(0, kept_mask);
    close_burst(0, 0, 1'b1);
    finish_estimate(1'b1);
    check_precoder("burst of subbands 6 and 25");
    sweep_factors(kept_mask, SWEEP_KEEP);

    configure_burst(1, 0);
    send_subbands(1, (32'd1 << 13) | (32'd1 << 18));
    close_burst(1, 0, 1'b1);
    while (edge_count < last_pilot_edge + 64 + 300) begin
      @(negedge clk);
    end
    register_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS.BUSY before the third reset");
    while (edge_count < last_pilot_edge + 64 + 400) begin
      @(negedge clk);
    end
    apply_reset(3);
    wait_reset_done();
    sweep_factors(kept_mask, SWEEP_KEPT);
  endtask

  // DR7 and the register file: every beam empty after reset, restores cut by
  // strobes, capture disable and the counter clears
  task automatic run_empty_history();
    logic [31:0] header;
    logic [31:0] value;
    int          order [BEAMS];
    int unsigned sample_edge;
    watchdog_edges = 20000;
    start_up();
    for (int beam = 0; beam < BEAMS; beam++) begin
      order[beam] = beam;
    end
    for (int beam = BEAMS - 1; beam > 0; beam--) begin
      int other;
      int swap;
      other        = random_range(0, beam);
      swap         = order[beam];
      order[beam]  = order[other];
      order[other] = swap;
    end
    for (int beam = 0; beam < BEAMS; beam++) begin
      strobe_and_check(order[beam]);
      check_history_window(order[beam], random_range(0, SUBBANDS - 1), random_range(0, 7));
    end
    for (int cut = 0; cut < 12; cut++) begin
      drive_strobe(random_range(0, BEAMS - 1));
      repeat (random_range(0, 36)) @(negedge clk);
    end
    wait_restore();
    check_precoder("restores cut by strobes");

    // Register read-back
    register_write(ADDR_FORGET, 32'h0000_A5C3);
    register_expect(ADDR_FORGET, 32'h0000_A5C3, 32'h0000_FFFF, "FORGET");
    register_write(ADDR_DIAG_INIT_LOW, 32'h89AB_CDEF);
    register_expect(ADDR_DIAG_INIT_LOW, 32'h89AB_CDEF, '1, "DIAG_INIT_LOW");
    register_write(ADDR_DIAG_INIT_HIGH, 32'hFFFF_FF5A);
    register_expect(ADDR_DIAG_INIT_HIGH, 32'h0000_005A, '1, "DIAG_INIT_HIGH");
    register_write(ADDR_EST_BEAM, 32'hFFFF_FFFE);
    register_expect(ADDR_EST_BEAM, 32'h0000_0006, '1, "EST_BEAM");
    register_write(ADDR_BURST_GAP, 32'hFFFF_1234);
    register_expect(ADDR_BURST_GAP, 32'h0000_1234, '1, "BURST_GAP");
    register_write(ADDR_HISTORY_SELECT, '1);
    register_expect(ADDR_HISTORY_SELECT, 32'h0007_1F07, '1, "HISTORY_SELECT");
    register_write(ADDR_FACTOR_SELECT, '1);
    register_expect(ADDR_FACTOR_SELECT, 32'h000F_7F01, '1, "FACTOR_SELECT");
    expect_error(COMMAND_READ, ADDR_FACTOR_DATA, 1, 4);
    register_write(ADDR_FACTOR_SELECT, 32'h0008_7F01);
    link_packet(COMMAND_READ, ADDR_FACTOR_DATA, '0, 1, 1'b1, header, value);
    if (header[31:30] !== 2'(RESPONSE_DATA)) begin
      fail($sformatf("FACTOR_DATA read while idle answered %h", header));
    end
    expect_error(COMMAND_READ, 8'h06, 1, 2);
    expect_error(COMMAND_READ, 8'h07, 1, 2);
    expect_error(COMMAND_WRITE, 8'h14, 2, 2);
    expect_error(COMMAND_WRITE, ADDR_STATUS, 2, 3);
    expect_error(COMMAND_WRITE, ADDR_HISTORY_DATA, 2, 3);
    expect_error(COMMAND_WRITE, ADDR_EARLY_DROPS, 2, 3);
    expect_error(0, ADDR_CONTROL, 1, 1);
    expect_error(3, ADDR_STATUS, 1, 1);
    register_expect(ADDR_BURST_GAP, 32'h0000_1234, '1, "BURST_GAP after errors");

    // Capture disabled: pilots counted in DISABLED_DROPS, no burst opens
    register_write(ADDR_CONTROL, 32'h0000_0000);
    register_expect(ADDR_CONTROL, 32'h0000_0000, '1, "CONTROL");
    for (int pilot = 0; pilot < 5; pilot++) begin
      drive_pilot(random_range(0, SUBBANDS - 1), random_wide(), sample_edge);
    end
    pilot_idle(1);
    register_expect(ADDR_DISABLED_DROPS, 32'd5, '1, "DISABLED_DROPS");
    register_expect(ADDR_STATUS, 32'h0000_0010, '1, "STATUS with capture disabled");
    register_write(ADDR_CONTROL, CONTROL_CLEAR_DISABLED | CONTROL_CLEAR_SURPLUS | CONTROL_CLEAR_EARLY);
    register_expect(ADDR_DISABLED_DROPS, '0, '1, "DISABLED_DROPS after clear");
    register_expect(ADDR_CONTROL, 32'h0000_0000, '1, "CONTROL after clear");

    // Enabled again: three pilots open a burst that the gap close discards
    register_write(ADDR_BURST_GAP, 32'd40);
    register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE);
    for (int pilot = 0; pilot < 3; pilot++) begin
      drive_pilot(pilot, random_wide(), sample_edge);
    end
    pilot_idle(1);
    register_expect(ADDR_STATUS, 32'h0000_0014, '1, "STATUS with a burst open");
    repeat (60) @(negedge clk);
    register_expect(ADDR_STATUS, 32'h0000_0030, '1, "STATUS after a discarded burst");
    register_expect(ADDR_DISABLED_DROPS, '0, '1, "DISABLED_DROPS");
    register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE | CONTROL_CLEAR_DISCARDED);
    register_expect(ADDR_STATUS, 32'h0000_0010, '1, "STATUS after CLEAR_DISCARDED");
    check_precoder("after register traffic");
  endtask

  // DR2 and the incomplete first burst: a subband one pilot short, a surplus
  // pilot, a later burst one pilot short, and the gap close switched off
  task automatic run_partial_burst();
    int unsigned sample_edge;
    watchdog_edges = 60000;
    start_up();
    load_burst(0, "partial_burst", 0);
    load_burst(1, "random_b2_099", 0);
    register_write(ADDR_BURST_GAP, 32'd64);
    configure_burst(0, 1);
    strobe_and_check(1);

    // Subbands never written must arrive as zero words
    send_burst(0, -1, 0);
    close_burst(0, 1, 1'b0);
    if (estimated_mask == '1 || surplus_sent == 0) begin
      fail($sformatf("case %s is not a partial burst with a surplus pilot", case_name[0]));
    end
    finish_estimate(1'b1);
    check_precoder("incomplete first burst");
    register_expect(ADDR_SURPLUS_DROPS, 32'(surplus_sent), '1, "SURPLUS_DROPS");
    register_expect(ADDR_EARLY_DROPS, '0, '1, "EARLY_DROPS");

    // Subband 20 one pilot short keeps the word of the first burst
    configure_burst(1, 1);
    send_burst(1, 20, 0);
    close_burst(1, 1, 1'b1);
    finish_estimate(1'b1);
    check_precoder("burst one pilot short");
    check_history_window(1, 20, random_range(0, 6));
    for (int check = 0; check < 8; check++) begin
      check_factor_window(random_range(0, 8), 4 * random_range(0, 19) + random_range(0, 3), random_range(0, 1));
    end

    // With BURST_GAP at 0 a burst stays open. Setting it again applies to
    // the running gap count, which has long passed 64.
    register_write(ADDR_BURST_GAP, 32'd0);
    for (int pilot = 0; pilot < 10; pilot++) begin
      drive_pilot(pilot % 3, random_wide(), sample_edge);
    end
    pilot_idle(1);
    repeat (400) @(negedge clk);
    register_expect(ADDR_STATUS, 32'h0000_0014, '1, "STATUS with the gap close off");
    register_write(ADDR_BURST_GAP, 32'd64);
    repeat (8) @(negedge clk);
    register_expect(ADDR_STATUS, 32'h0000_0030, '1, "STATUS after the gap close");
    register_expect(ADDR_ESTIMATED_MASK, estimated_mask, '1, "ESTIMATED_MASK after a discarded burst");
    register_expect(ADDR_SURPLUS_DROPS, 32'(surplus_sent + 1), '1, "SURPLUS_DROPS");
    repeat (100) @(negedge clk);
    check_precoder("after a discarded burst");
  endtask

  // DR2 and the least spacing: surplus and early pilots at the close, probes
  // through the quiet time, and a full burst sent right after it
  task automatic run_quiet_time();
    logic [31:0] value;
    int unsigned surplus_edge;
    int unsigned early_edge;
    int unsigned inside_edge;
    int unsigned outside_edge;
    int unsigned close_edge;
    int          early;
    int          probes;
    watchdog_edges = 60000;
    start_up();
    load_burst(0, "random_b2_099", 0);
    load_burst(1, "two_beams", 0);
    configure_burst(0, 0);

    // A pilot at e+1 after the completing one is surplus, at e+2 early
    new_burst();
    send_pilots(0, 0, case_pilots[0], -1, 0);
    drive_pilot(3, random_wide(), surplus_edge);
    drive_pilot(17, random_wide(), early_edge);
    pilot_idle(1);
    if (!burst_full || surplus_edge != full_edge + 1 || early_edge != full_edge + 2) begin
      fail("bench did not place the surplus and early pilots at e+1 and e+2");
    end
    close_edge = full_edge;
    close_burst(0, 0, 1'b0);
    register_expect(ADDR_SURPLUS_DROPS, 32'd1, '1, "SURPLUS_DROPS after a pilot at e+1");
    register_expect(ADDR_EARLY_DROPS, 32'd1, '1, "EARLY_DROPS after a pilot at e+2");
    register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0007, "STATUS in the quiet time");
    configure_burst(1, 2);

    // Probe with the next burst's first pilot until one is accepted
    early       = 1;
    probes      = 0;
    inside_edge = 0;
    forever begin
      new_burst();
      send_pilots(1, 0, 1, -1, 0);
      pilot_idle(4);
      register_read(ADDR_EARLY_DROPS, value);
      probes++;
      if (value == 32'(early + 1)) begin
        early++;
        inside_edge = last_pilot_edge;
      end else if (value == 32'(early)) begin
        outside_edge = last_pilot_edge;
        break;
      end else begin
        fail($sformatf("EARLY_DROPS reads %0d after probe %0d, expected %0d or %0d", value, probes, early, early + 1));
        outside_edge = last_pilot_edge;
        break;
      end
      if (probes > 5000) begin
        fail("quiet time did not end");
        break;
      end
    end
    $display("quiet time: last pilot dropped %0d and first accepted %0d edges after the close, %0d probes",
             inside_edge - close_edge, outside_edge - close_edge, probes);
    if (inside_edge == 0 || outside_edge - inside_edge > 24) begin
      fail("probes do not bracket the end of the quiet time");
    end

    // Rest of the burst at once, beside the first burst's update stream
    fork
      begin
        send_pilots(1, 1, case_pilots[1] - 1, -1, 0);
        pilot_idle(1);
      end
      begin
        finish_estimate(1'b1);
        if (outside_edge - close_edge > update_start_cycles || outside_edge - close_edge + 1000 < update_start_cycles) begin
          fail($sformatf("quiet time of %0d cycles does not end with the flush jobs (update stream %0d cycles after close)",
                         outside_edge - close_edge, update_start_cycles));
        end
        strobe_and_check(2);
      end
    join
    close_burst(1, 2, 1'b0);
    finish_estimate(1'b1);
    check_precoder("burst at the least spacing");
    register_expect(ADDR_EARLY_DROPS, 32'(early), '1, "EARLY_DROPS after the probes");
    register_expect(ADDR_SURPLUS_DROPS, 32'd1, '1, "SURPLUS_DROPS after the probes");
  endtask

  // Two cases back to back at the least spacing, the second configured
  // during the first one's re-estimate. The first configuration is written
  // again during the second re-estimate, which must keep its copies.
  task automatic run_pair(input string first, input string second, input int first_beam, input int second_beam);
    watchdog_edges = 60000;
    start_up();
    load_burst(0, first, 0);
    load_burst(1, second, 0);
    configure_burst(0, first_beam);
    strobe_and_check(first_beam);
    send_burst(0, -1, 0);
    close_burst(0, first_beam, 1'b0);
    repeat (100) @(negedge clk);
    configure_burst(1, second_beam);
    register_expect(ADDR_EST_BEAM, 32'(second_beam), '1, "EST_BEAM written during a re-estimate");
    wait_quiet_end();
    fork
      send_burst(1, -1, 0);
      begin
        finish_estimate(1'b1);
        check_precoder($sformatf("%s for beam %0d", first, first_beam));
        strobe_and_check(second_beam);
      end
    join
    close_burst(1, second_beam, 1'b0);
    repeat (100) @(negedge clk);
    configure_burst(0, first_beam == second_beam ? (first_beam + 1) % BEAMS : first_beam);
    finish_estimate(1'b1);
    check_precoder($sformatf("%s for beam %0d", second, second_beam));
    if (first_beam != second_beam) begin
      strobe_and_check(first_beam);
    end
    for (int check = 0; check < 4; check++) begin
      check_history_window(second_beam, random_range(0, SUBBANDS - 1), random_range(0, 6));
    end
  endtask

  task automatic strobe_at(input int unsigned sample_edge, input int beam);
    while (edge_count + 1 < sample_edge) begin
      @(negedge clk);
    end
    if (edge_count + 1 > sample_edge) begin
      fail($sformatf("strobe for edge %0d came too late", sample_edge));
    end
    beam_strobe         = 1'b1;
    beam_index          = 3'(beam);
    strobe_request      = 1'b1;
    strobe_request_edge = edge_count + 1;
    strobe_request_beam = beam;
    @(negedge clk);
    beam_strobe = 1'b0;
  endtask

  // DR9 and strobes against update streams: a strobe to the beam being
  // estimated while its last words are flushed, one whose restore spans the
  // last history write, and one that cancels a waiting update stream
  task automatic run_strobe_race();
    int unsigned stream_delay;
    watchdog_edges = 100000;
    start_up();
    load_burst(0, "random_b2_099", 0);
    load_burst(1, "two_beams", 0);
    load_burst(2, "silent_beam", 0);
    load_burst(3, "two_beams", 1);

    // Undisturbed re-estimate: time from the last pilot to the update stream
    configure_burst(0, 0);
    send_burst(0, -1, 0);
    close_burst(0, 0, 1'b0);
    configure_burst(1, 2);
    wait_quiet_end();
    fork
      send_burst(1, -1, 0);
      finish_estimate(1'b1);
    join
    stream_delay = update_start_cycles;

    // Strobe 80 cycles before the update stream would start, so that the
    // restore reads subbands 30 and 31 before their flush writes.
    close_burst(1, 2, 1'b0);
    strobe_at(estimate_last_pilot_edge + stream_delay - 80, 2);
    finish_estimate(1'b1);
    check_precoder("strobe before the last flush writes");
    $display("restore during the flush writes: %0d old and %0d new words", restore_old_words, restore_new_words);
    if (restore_old_words == 0) begin
      fail("restore did not meet the last flush writes");
    end

    // Strobe about 30 cycles before the last history write, so that the
    // restore spans it: the update stream waits and then sends all 32 words.
    configure_burst(2, 3);
    send_burst(2, -1, 0);
    close_burst(2, 3, 1'b0);
    strobe_at(estimate_last_pilot_edge + stream_delay - 34, 3);
    finish_estimate(1'b1);
    check_precoder("update stream after a restore");

    // Same, but a strobe to beam 0 cancels the waiting update stream.
    configure_burst(3, 5);
    send_burst(3, -1, 0);
    close_burst(3, 5, 1'b0);
    strobe_at(estimate_last_pilot_edge + stream_delay - 25, 5);
    strobe_at(estimate_last_pilot_edge + stream_delay + 5, 0);
    wait_restore();
    finish_estimate(1'b0);
    repeat (200) @(negedge clk);
    check_precoder("waiting update stream cancelled");
    strobe_and_check(5);
  endtask

  // Drop counters: a clear against a drop one edge before and one edge after
  // it for each counter, and EARLY_DROPS counted up to its top through the
  // quiet times of four bursts
  task automatic run_counters();
    logic [31:0] subband_nine;
    int          early;
    int          early_now;
    watchdog_edges = 120000;
    start_up();
    load_burst(0, "random_b2_099", 0);
    load_burst(1, "two_beams", 0);
    load_burst(2, "two_beams", 1);
    load_burst(3, "forget_max", 0);

    // Surplus drops for subband 9 while its burst stays open
    subband_nine = 32'd1 << 9;
    register_write(ADDR_BURST_GAP, 32'd0);
    configure_burst(0, 0);
    send_subbands(0, subband_nine);
    check_clear_meets_drop(ADDR_SURPLUS_DROPS, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_SURPLUS, 9, "SURPLUS_DROPS");
    register_expect(ADDR_STATUS, 32'h0000_0014, '1, "STATUS with subband 9 full");
    register_write(ADDR_BURST_GAP, 32'd64);
    close_burst(0, 0, 1'b1);
    finish_estimate(1'b1);
    check_precoder("burst of subband 9");

    // Drops while capture is disabled
    register_write(ADDR_CONTROL, '0);
    check_clear_meets_drop(ADDR_DISABLED_DROPS, '0, CONTROL_CLEAR_DISABLED, 17, "DISABLED_DROPS");
    register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE | CONTROL_CLEAR_DISABLED);
    register_write(ADDR_BURST_GAP, 32'h0000_1000);

    // Early drops through three full bursts, from edge e+2 of each close, and
    // stopped well before the quiet time of about 20,600 cycles ends
    early = 0;
    for (int slot = 1; slot <= 3; slot++) begin
      configure_burst(slot, 0);
      send_burst(slot, -1, 0);
      close_burst(slot, 0, 1'b0);
      if (slot == 1) begin
        check_clear_meets_drop(ADDR_EARLY_DROPS, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_EARLY, 22, "EARLY_DROPS");
        register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE | CONTROL_CLEAR_EARLY);
      end
      early_now = slot == 1 ? 19000 : 20000;
      fork
        drive_drops(early_now, -1);
        finish_estimate(1'b1);
      join
      early += early_now;
      register_expect(ADDR_EARLY_DROPS, 32'(early), '1, $sformatf("EARLY_DROPS after burst %0d", slot));
    end

    // Fourth burst of 14 subbands closed by the gap: its quiet time of about
    // 9,000 cycles takes the rest up to the top, from edge e+BURST_GAP+1.
    register_write(ADDR_BURST_GAP, 32'd64);
    configure_burst(0, 0);
    send_subbands(0, 32'h0000_3FFF);
    close_burst(0, 0, 1'b1);
    pilot_idle(63);
    check_saturation(ADDR_EARLY_DROPS, early, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_EARLY, -1, "EARLY_DROPS");
    register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS in the fourth quiet time");
    finish_estimate(1'b1);
    check_precoder("burst of 14 subbands");
    register_expect(ADDR_SURPLUS_DROPS, 32'd1, '1, "SURPLUS_DROPS at the end");
    register_expect(ADDR_DISABLED_DROPS, '0, '1, "DISABLED_DROPS at the end");
  endtask

  // The factor window against the model, after two bursts that close between
  // the two DIAG_INIT packets, with SURPLUS_DROPS counted up to its top while
  // the first burst is open
  localparam logic [39:0] DIAG_OLD = 40'h00_0001_0000;
  localparam logic [39:0] DIAG_NEW = 40'h02_0000_0100;

  task automatic wait_close();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_QUIET] !== 1'b1 && polls < 100);
    if (status[STATUS_QUIET] !== 1'b1) begin
      fail("burst did not close at its gap");
    end
  endtask

  task automatic run_factor_window();
    logic [31:0] first_mask;
    logic [31:0] second_mask;
    logic [31:0] header;
    logic [31:0] value;
    bit          answered;
    watchdog_edges = 90000;
    start_up();
    load_burst(0, "diag_init_split", 0);
    load_burst(1, "diag_init_split", 1);
    if (case_diag_init[0] !== {DIAG_OLD[39:32], DIAG_NEW[31:0]} ||
        case_diag_init[1] !== {DIAG_NEW[39:32], DIAG_OLD[31:0]}) begin
      fail("diag_init_split cases do not hold the split values");
    end

    // Low half written while the burst is open, high half after its close
    first_mask = (32'd1 << 3) | (32'd1 << 30);
    register_write(ADDR_BURST_GAP, 32'd200);
    register_write(ADDR_FORGET, 32'(case_forget[0]));
    register_write(ADDR_DIAG_INIT_LOW, DIAG_OLD[31:0]);
    register_write(ADDR_DIAG_INIT_HIGH, 32'(DIAG_OLD[39:32]));
    register_write(ADDR_EST_BEAM, '0);
    send_subbands(0, first_mask);
    check_saturation(ADDR_SURPLUS_DROPS, 0, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_SURPLUS, 30, "SURPLUS_DROPS");
    register_write(ADDR_DIAG_INIT_LOW, DIAG_NEW[31:0]);
    register_expect(ADDR_STATUS, 32'h0000_0014, '1, "STATUS after the low half");
    wait_close();
    register_write(ADDR_DIAG_INIT_HIGH, 32'(DIAG_NEW[39:32]));
    close_burst(0, 0, 1'b1);
    finish_estimate(1'b1);
    check_precoder("burst closed after the low half");
    load_factors("diag_init_split", 0);
    sweep_factors(first_mask, SWEEP_MODEL);
    register_expect(ADDR_DIAG_INIT_LOW, DIAG_NEW[31:0], '1, "DIAG_INIT_LOW");
    register_expect(ADDR_DIAG_INIT_HIGH, 32'(DIAG_NEW[39:32]), '1, "DIAG_INIT_HIGH");

    // High half first, and a factor read during the re-estimate, which
    // waits for its end and returns d(7) of subband 21 as the model has it
    second_mask = (32'd1 << 12) | (32'd1 << 21);
    register_write(ADDR_BURST_GAP, 32'd64);
    register_write(ADDR_DIAG_INIT_LOW, DIAG_OLD[31:0]);
    register_write(ADDR_DIAG_INIT_HIGH, 32'(DIAG_OLD[39:32]));
    send_subbands(1, second_mask);
    register_write(ADDR_DIAG_INIT_HIGH, 32'(DIAG_NEW[39:32]));
    register_expect(ADDR_STATUS, 32'h0000_0014, '1, "STATUS after the high half");
    wait_close();
    register_write(ADDR_DIAG_INIT_LOW, DIAG_NEW[31:0]);
    close_burst(1, 0, 1'b1);
    load_factors("diag_init_split", 1);
    register_write(ADDR_FACTOR_SELECT, {12'b0, 4'd8, 1'b0, 7'(4 * 21 + 3), 8'b0});
    link_packet(COMMAND_READ, ADDR_FACTOR_DATA, '0, 1, 1'b0, header, value);
    answered = header[31:30] === 2'(RESPONSE_DATA) && header[19:16] === '0;
    if (!answered) begin
      fail($sformatf("FACTOR_DATA read in a re-estimate answered %h", header));
    end
    register_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_0001, "STATUS.BUSY after a factor read in a re-estimate");
    if (answered && value !== factor_model[(CELLS + ROWS) * 21 + CELLS + 6][31:0]) begin
      fail($sformatf("FACTOR_DATA read in the re-estimate returned %h, model %h", value,
                     factor_model[(CELLS + ROWS) * 21 + CELLS + 6][31:0]));
    end
    finish_estimate(1'b1);
    check_precoder("burst closed after the high half");
    sweep_factors(second_mask, SWEEP_MODEL);
  endtask

  // A burst that opens right after the quiet time and closes at its gap
  // while the last flush jobs drain. It waits with the settings of its
  // close, and REESTIMATE_CYCLES counts from that close. DISABLED_DROPS is
  // counted up to its top first.
  task automatic run_close_after_quiet();
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] first_mask;
    logic [31:0] second_mask;
    int unsigned close_edge;
    int unsigned settled_edge;
    int unsigned first_stream_edge;
    int          streams_before;
    int          polls;
    watchdog_edges = 90000;
    start_up();
    load_burst(0, "random_b2_099", 0);
    load_burst(1, "two_beams", 0);

    register_write(ADDR_CONTROL, '0);
    check_saturation(ADDR_DISABLED_DROPS, 0, '0, CONTROL_CLEAR_DISABLED, -1, "DISABLED_DROPS");
    register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE);

    // First burst, eight subbands, and the second burst's settings written
    // during its re-estimate
    first_mask  = 32'h8421_8421;
    second_mask = (32'd1 << 6) | (32'd1 << 27);
    register_write(ADDR_BURST_GAP, 32'd32);
    configure_burst(0, 0);
    send_subbands(0, first_mask);
    close_burst(0, 0, 1'b1);
    configure_burst(1, 0);
    streams_before = update_streams;

    // Second burst right after the quiet time
    wait_close();
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_QUIET] === 1'b1 && polls < 2000);
    send_subbands(1, second_mask);
    close_edge = last_pilot_edge + 32;

    // Settings written after the close must wait for the next burst
    while (edge_count < close_edge) begin
      @(negedge clk);
    end
    register_write(ADDR_FORGET, 32'h0000_8000);
    register_write(ADDR_DIAG_INIT_HIGH, 32'h0000_0003);
    register_write(ADDR_EST_BEAM, 32'd6);
    est_beam_register = 32'd6;
    settled_edge = edge_count;

    // First burst's update stream, and its result registers before the
    // second re-estimate ends
    while (update_streams == streams_before && edge_count < close_edge + 4000) begin
      @(negedge clk);
    end
    first_stream_edge = update_start_edge;
    $display("close after the quiet time: close %0d edges before and settings %0d edges before the first update stream",
             first_stream_edge - close_edge, first_stream_edge - settled_edge);
    if (update_streams == streams_before || first_stream_edge <= settled_edge) begin
      fail("second burst did not close and take its settings while the first re-estimate drained");
    end
    register_expect(ADDR_ESTIMATED_MASK, first_mask, '1, "ESTIMATED_MASK of the first burst");
    register_expect(ADDR_OVERFLOW_MASK, '0, '1, "OVERFLOW_MASK of the first burst");
    register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS while the second burst runs");
    estimate_unchecked = 1'b0;

    close_burst(1, 0, 1'b1);
    finish_estimate(1'b1);
    check_precoder("burst closed in the drain");
    register_read(ADDR_REESTIMATE_CYCLES, cycles);
    $display("close after the quiet time: REESTIMATE_CYCLES %0d, update stream %0d edges after the close", cycles,
             update_start_edge - close_edge);
    if (cycles > update_start_edge - close_edge || cycles + 16 < update_start_edge - close_edge) begin
      fail($sformatf("REESTIMATE_CYCLES %0d does not count from the close, %0d edges before the update stream",
                     cycles, update_start_edge - close_edge));
    end
  endtask

  // ==========================================================================
  // Gap count past 65,536 idle cycles
  // ==========================================================================

  // A burst left idle with the gap close off (BURST_GAP = 0) for longer than
  // a 16-bit count holds, then BURST_GAP written. Interface datasheet,
  // section 8: BURST_GAP written during a burst applies to the running gap
  // count, and a burst that has been idle for BURST_GAP cycles or more then
  // closes at once (section 4.1 for the close and the discard).
  //
  // Edges. The last snapshot of the burst is sampled at edge e, and the
  // write applies at edge W = e + N, the edge after which its response is
  // presented (section 7.1), so BURST_GAP holds the new value G from edge W
  // on and the gap close first judges with it at edge W+1. No snapshot is
  // sampled at edges e+1 to W+1, which is N+1 >= G edges, so the close fires
  // at edge W+1, the next edge, as it fires at edge e+BURST_GAP in section
  // 4.1. The probe, a snapshot sampled at edge W+2 (e+BURST_GAP+1 there), is
  // then early after a close, or opens a new burst after a discard. The
  // bench keeps edge W+1 idle, since a snapshot there would restart the gap
  // count. (Were the new value already judged at edge W, the close would
  // fire at W and the probe would meet the same outcome.)

  // Write of BURST_GAP that applies at edge W, and the probe of the given
  // subband sampled at edge W + probe_offset
  task automatic gap_write_at(input logic [31:0] gap, input int unsigned write_edge, input int probe_offset,
                              input int probe_subband);
    int unsigned probe_edge;
    probe_edge = 0;
    fork
      write_at(ADDR_BURST_GAP, gap, write_edge);
      begin
        // drive_pilot waits for the next falling edge itself
        while (edge_count + 2 < write_edge + probe_offset) begin
          @(negedge clk);
        end
        drive_pilot(probe_subband, random_wide(), probe_edge);
        pilot_idle(1);
      end
    join
    last_pilot_edge = probe_edge;
    if (probe_edge != write_edge + probe_offset) begin
      fail($sformatf("probe sampled at edge %0d, planned %0d", probe_edge, write_edge + probe_offset));
    end
  endtask

  // One scenario from a fresh burst: idle_edges edges without a snapshot
  // after its last one (N above), then BURST_GAP = gap written at edge W and
  // the probe at W+2. With full_subband >= 0 the burst holds the 16
  // snapshots of that subband from case slot 0 and is estimated for beam,
  // and the probe goes to the same subband (surplus, were the burst still
  // open). Otherwise it holds three snapshots of subbands 25, 11 and 25 and
  // is discarded, and the probe goes to subband 7.
  task automatic gap_wrap_scenario(input int idle_edges, input logic [31:0] gap, input int full_subband,
                                   input int beam);
    int unsigned last_edge;
    int unsigned write_edge;
    int unsigned close_edge;
    int unsigned sample_edge;
    logic [31:0] cycles;
    string       name;
    name = $sformatf("a burst idle %0d edges and BURST_GAP %0d", idle_edges, gap);
    register_write(ADDR_BURST_GAP, '0);
    register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE | CONTROL_CLEAR_SURPLUS | CONTROL_CLEAR_EARLY |
                                 CONTROL_CLEAR_DISCARDED);
    if (full_subband >= 0) begin
      configure_burst(0, beam);
      send_subbands(0, 32'd1 << full_subband);
      last_edge = last_pilot_edge;
    end else begin
      new_burst();
      for (int pilot = 0; pilot < 3; pilot++) begin
        drive_pilot(pilot == 1 ? 11 : 25, random_wide(), sample_edge);
      end
      pilot_idle(1);
      last_edge       = sample_edge;
      last_pilot_edge = sample_edge;
    end
    write_edge = last_edge + idle_edges;
    close_edge = write_edge + 1;
    $display("gap_wrap: %s: last snapshot at edge %0d, write at W = %0d, close expected at W+1, probe at W+2", name,
             last_edge, write_edge);

    // Still open with the gap close off, shortly before the write
    pilot_idle(int'(write_edge - 80 - edge_count));
    register_expect(ADDR_STATUS, 32'h0000_0014, '1, $sformatf("STATUS before the write after %s", name));
    gap_write_at(gap, write_edge, 2, full_subband >= 0 ? full_subband : 7);

    if (full_subband >= 0) begin
      // Closed at W+1: re-estimate and quiet time running, no burst open,
      // and the probe at W+2 early
      close_burst(0, beam, 1'b1);
      register_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0027, $sformatf("STATUS after %s", name));
      register_expect(ADDR_EARLY_DROPS, 32'd1, '1, $sformatf("EARLY_DROPS after a probe at W+2 after %s", name));
      register_expect(ADDR_SURPLUS_DROPS, '0, '1, $sformatf("SURPLUS_DROPS after a probe at W+2 after %s", name));
      finish_estimate(1'b1);
      check_precoder(name);
      check_history_window(beam, full_subband, random_range(0, 6));
      register_read(ADDR_REESTIMATE_CYCLES, cycles);
      $display("gap_wrap: %s: REESTIMATE_CYCLES %0d, update stream %0d edges after W+1", name, cycles,
               update_start_edge - close_edge);
      if (cycles > update_start_edge - close_edge || cycles + 16 < update_start_edge - close_edge) begin
        fail($sformatf("REESTIMATE_CYCLES %0d after %s does not count from a close at W+1, %0d edges before the update stream",
                       cycles, name, update_start_edge - close_edge));
      end
    end else begin
      // Discarded at W+1 with no re-estimate, and the probe at W+2 opens a
      // new burst
      register_expect(ADDR_STATUS, 32'h0000_0034, '1, $sformatf("STATUS after %s", name));
      register_expect(ADDR_ESTIMATED_MASK, estimated_mask, '1, $sformatf("ESTIMATED_MASK after %s", name));
      register_expect(ADDR_EARLY_DROPS, '0, '1, $sformatf("EARLY_DROPS after %s", name));
      register_expect(ADDR_SURPLUS_DROPS, '0, '1, $sformatf("SURPLUS_DROPS after %s", name));
      // The probe's burst, idle for more than one cycle, is discarded at once
      register_write(ADDR_BURST_GAP, 32'd1);
      register_expect(ADDR_STATUS, 32'h0000_0030, '1, $sformatf("STATUS after BURST_GAP 1 following %s", name));
    end
  endtask

  // Scenarios, N = idle edges from the last snapshot to the write:
  //
  //   N       N mod 65,536  BURST_GAP  burst               release 1.0
  //   65,535  65,535        65,535     discarded           closes at once
  //   65,536  0             100        subband 17 full     held open
  //   65,556  20            100        discarded           held open
  //   65,637  101           100        subband 2 full      closes at once
  //
  // Every scenario checks STATUS before the write (burst open, gap close
  // off) and after it, the write's edge and the probe. The two discards check
  // STATUS.DISCARDED, that the probe opens a new burst, and that
  // ESTIMATED_MASK is unchanged. The two full subbands check the early probe,
  // and after the re-estimate ESTIMATED_MASK, OVERFLOW_MASK, STATUS, the
  // weights on the update stream (beam 0, then beam 3 after a restore) and
  // through HISTORY_DATA against the model's case random_b2_099, and that
  // REESTIMATE_CYCLES counts from a close at W+1. A gap count that wraps at
  // 65,536 holds the second and third bursts open: the probe restarts their
  // count and they close BURST_GAP edges after it.
  task automatic run_gap_wrap();
    watchdog_edges = 275000;
    start_up();
    load_burst(0, "random_b2_099", 0);

    // Response delay of a write, used to place the four writes
    measure_write_delay(ADDR_BURST_GAP, '0);
    if (write_delay == 0) begin
      return;
    end

    gap_wrap_scenario(65535, 32'd65535, -1, 0);
    gap_wrap_scenario(65536, 32'd100, 17, 0);
    gap_wrap_scenario(65556, 32'd100, -1, 0);
    strobe_and_check(3);
    gap_wrap_scenario(65637, 32'd100, 2, 3);
  endtask

  // ==========================================================================
  // Held and alternating strobes
  // ==========================================================================

  // A strobe is taken at an edge that samples beam_strobe high after one
  // that sampled it low, with the beam_index of that edge (interface
  // datasheet, section 5.1). Sets the strobe high for the given count of
  // sampling edges from first_edge, with a different beam_index on every
  // edge after the first, which the engine must ignore.
  task automatic hold_strobe(input int unsigned first_edge, input int edges, input int beam);
    strobe_at_start(first_edge, beam);
    for (int held = 1; held < edges; held++) begin
      @(negedge clk);
      beam_index = 3'(beam + random_range(1, BEAMS - 1));
    end
    @(negedge clk);
    beam_strobe = 1'b0;
    beam_index  = 3'(random_word());
  endtask

  task automatic strobe_at_start(input int unsigned sample_edge, input int beam);
    while (edge_count + 1 < sample_edge) begin
      @(negedge clk);
    end
    if (edge_count + 1 > sample_edge) begin
      fail($sformatf("strobe for edge %0d came too late", sample_edge));
    end
    beam_strobe         = 1'b1;
    beam_index          = 3'(beam);
    strobe_request      = 1'b1;
    strobe_request_edge = edge_count + 1;
    strobe_request_beam = beam;
  endtask

  // Strobes sampled high on alternate edges from first_edge, each to a
  // random beam from 3 to 7, which hold no words
  task automatic alternate_strobes(input int unsigned first_edge, input int count);
    for (int strobe = 0; strobe < count; strobe++) begin
      strobe_at(first_edge + 2 * strobe, random_range(3, BEAMS - 1));
    end
  endtask

  // Strobe lengths in edges. A weight word leaves the flush about every
  // seven flush jobs of one 28-cycle beat (196 cycles) at one internal PE.
  // The long hold starts 10 edges before the H0 write of subband 20 and
  // lasts 440 edges, so at least two more words complete behind it. The run
  // counts them from the undisturbed places and fails below two.
  localparam int HOLD_SHORT       = 40;
  localparam int HOLD_LONG        = 440;
  localparam int ALTERNATE_COUNT  = 12;
  localparam int SHORT_SUBBAND    = 4;
  localparam int ALTERNATE_SUBBAND = 12;
  localparam int LONG_SUBBAND     = 20;

  // One undisturbed re-estimate of random_b2_099 for beam 1 gives the place
  // of every flush write. The same burst is then estimated for beam 2 with
  // three strobe patterns over flush writes to H0: a strobe held for
  // HOLD_SHORT edges across subband 4, strobes on alternate edges across
  // subband 12, and a strobe to beam 2 held for HOLD_LONG edges across
  // subbands 20 to 22. Every flush write is checked at the bank pins against
  // its undisturbed place and the model's word, the update stream and
  // REESTIMATE_CYCLES as in every run, and beams 1 and 2 are read back at
  // the east port by restores.
  task automatic run_held_strobe();
    int unsigned close_edge;
    int unsigned short_start;
    int unsigned alternate_start;
    int unsigned long_start;
    int          covered;
    watchdog_edges = 60000;
    start_up();
    load_burst(0, "random_b2_099", 0);

    // Undisturbed re-estimate, no restore during its flush
    configure_burst(0, 1);
    send_burst(0, -1, 0);
    start_flush_watch(FLUSH_RECORD);
    close_burst(0, 1, 1'b0);
    finish_estimate(1'b0);
    check_flush_complete("undisturbed re-estimate");
    strobe_and_check(1);
    $display("held_strobe: undisturbed H0 writes of subbands %0d, %0d and %0d at %0d, %0d and %0d edges after the close",
             SHORT_SUBBAND, ALTERNATE_SUBBAND, LONG_SUBBAND, flush_place[SHORT_SUBBAND], flush_place[ALTERNATE_SUBBAND],
             flush_place[LONG_SUBBAND]);
    covered = 0;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      if (flush_place[subband] > flush_place[LONG_SUBBAND] && flush_place[subband] < flush_place[LONG_SUBBAND] + HOLD_LONG - 10) begin
        covered++;
      end
    end
    $display("held_strobe: long hold of %0d edges, %0d more flush writes complete behind it", HOLD_LONG, covered);
    if (covered < 2) begin
      fail($sformatf("long hold of %0d edges covers %0d flush writes after the H0 write, at least 2 planned", HOLD_LONG,
                     covered));
    end
    if (flush_place[ALTERNATE_SUBBAND] < flush_place[SHORT_SUBBAND] + HOLD_SHORT + 100 ||
        flush_place[LONG_SUBBAND] < flush_place[ALTERNATE_SUBBAND] + 2 * ALTERNATE_COUNT + 100) begin
      fail("flush writes of the three strobe patterns are too close together");
    end

    // Same burst for beam 2 under the three patterns
    configure_burst(0, 2);
    send_burst(0, -1, 0);
    start_flush_watch(FLUSH_COMPARE);
    close_burst(0, 2, 1'b0);
    close_edge      = estimate_last_pilot_edge;
    short_start     = close_edge + flush_place[SHORT_SUBBAND] - 5;
    alternate_start = close_edge + flush_place[ALTERNATE_SUBBAND] - 12;
    long_start      = close_edge + flush_place[LONG_SUBBAND] - 10;
    hold_strobe(short_start, HOLD_SHORT, 3);
    wait_restore();
    check_precoder("strobe held for 40 edges");
    flush_limit[ALTERNATE_SUBBAND] = 1;
    alternate_strobes(alternate_start, ALTERNATE_COUNT);
    wait_restore();
    check_precoder("strobes on alternate edges");
    hold_strobe(long_start, HOLD_LONG, 2);
    finish_estimate(1'b1);
    check_flush_complete("re-estimate under held strobes");
    check_precoder("update stream after a held strobe");
    $display("held_strobe: %0d flush writes checked, longest wait %0d cycles", flush_writes, flush_wait_max);
    start_flush_watch(FLUSH_OFF);

    // Both beams read back at the east port
    strobe_and_check(0);
    strobe_and_check(2);
    strobe_and_check(1);
  endtask

  // Strobes at a reset release (interface datasheet, section 3.1): held high
  // from before the reset to past R+4, raised at R+3 and held, high at R+3
  // alone, and high at R+4 alone. The first, second and fourth are taken at
  // R+4 with that edge's beam_index, and the third is ignored.
  task automatic run_strobe_reset();
    int restores_before;
    int words_before;
    watchdog_edges = 4000;
    start_up();

    // Held across the reset
    strobe_at_start(edge_count + 4, 5);
    fork
      apply_reset(6);
      repeat (7) begin
        @(negedge clk);
        beam_index = 3'(random_word());
      end
    join
    while (edge_count + 1 < reset_rise_edge + 4) begin
      @(negedge clk);
      beam_index = 3'(random_word());
    end
    restores_before = restores_done;
    hold_strobe(reset_rise_edge + 4, 40, 3);
    wait_restore();
    expect_reset_restore(restores_before, 3, "strobe held across a reset");

    // Raised at R+3
    apply_reset(4);
    while (edge_count + 1 < reset_rise_edge + 3) begin
      @(negedge clk);
    end
    beam_strobe = 1'b1;
    beam_index  = 3'd1;
    restores_before = restores_done;
    hold_strobe(reset_rise_edge + 4, 12, 6);
    wait_restore();
    expect_reset_restore(restores_before, 6, "strobe raised at R+3");

    // High at R+3 alone
    apply_reset(4);
    while (edge_count + 1 < reset_rise_edge + 3) begin
      @(negedge clk);
    end
    beam_strobe  = 1'b1;
    beam_index   = 3'd4;
    words_before = words_seen;
    @(negedge clk);
    beam_strobe = 1'b0;
    repeat (60) @(negedge clk);
    if (words_seen != words_before) begin
      fail($sformatf("strobe high at R+3 alone: %0d words sent, none expected", words_seen - words_before));
    end

    // High at R+4 alone
    apply_reset(4);
    wait_reset_done();
    restores_before = restores_done;
    strobe_at(reset_rise_edge + 4, 7);
    wait_restore();
    expect_reset_restore(restores_before, 7, "strobe high at R+4 alone");
  endtask

  // One restore since the reset, taken at R+4 for the beam
  task automatic expect_reset_restore(input int restores_before, input int beam, input string name);
    if (restores_done != restores_before + 1 || last_strobe_edge != reset_rise_edge + 4 || active_beam != beam) begin
      fail($sformatf("%s: %0d restores, last strobe at R+%0d for beam %0d, expected one at R+4 for beam %0d", name,
                     restores_done - restores_before, int'(last_strobe_edge - reset_rise_edge), active_beam, beam));
    end
    check_precoder(name);
  endtask

  // ==========================================================================
  // Clears meeting their events
  // ==========================================================================

  // A CONTROL write whose response is presented after edge W clears what
  // was counted before it. A drop sampled at edge W, or a discard whose gap
  // close has W as its last idle edge, meets the clear and is kept
  // (interface datasheet, sections 7.2 and 8).
  localparam int DISCARD_GAP = 32;

  // Pilots of one subband (random ones for -1) sampled at every edge from
  // first_edge to last_edge
  task automatic pilots_at(input int unsigned first_edge, input int unsigned last_edge, input int subband);
    int unsigned sample_edge;
    while (edge_count + 2 < first_edge) begin
      @(negedge clk);
    end
    if (edge_count + 2 > first_edge) begin
      fail($sformatf("pilots for edge %0d came too late", first_edge));
    end
    for (int unsigned next = first_edge; next <= last_edge; next++) begin
      drive_pilot(subband < 0 ? random_range(0, SUBBANDS - 1) : subband, random_wide(), sample_edge);
      last_pilot_edge = sample_edge;
    end
    pilot_idle(1);
  endtask

  // Two drops well before the clear, so that it has a count to clear, then
  // the clear at W with drops sampled at every edge from W+first to W+last.
  // The count afterwards is that of the drops sampled at W or later.
  task automatic clear_meets_drops(input logic [7:0] counter, input logic [31:0] control, input logic [31:0] clear,
                                   input int subband, input int first, input int last, input string name);
    int unsigned write_edge;
    int          expected;
    string       edges;
    drive_drops(2, subband);
    write_edge = edge_count + 40;
    fork
      write_at(ADDR_CONTROL, control | clear, write_edge);
      pilots_at(write_edge + first, write_edge + last, subband);
    join
    pilot_idle(2);
    expected = 0;
    for (int offset = first; offset <= last; offset++) begin
      expected += offset >= 0;
    end
    edges = first == last ? edge_name(first) : $sformatf("%s to %s", edge_name(first), edge_name(last));
    $display("clear_collision: %s cleared at W = %0d, drops sampled at %s", name, write_edge, edges);
    register_expect(counter, 32'(expected), '1, $sformatf("%s after a clear at W with drops sampled at %s", name,
                                                          edges));
  endtask

  // Three snapshots, none of them completing a subband, end at edge
  // D - DISCARD_GAP, so that the gap close discards the burst with D =
  // W + offset as its last idle edge. The snapshot at D+1 opens the next
  // burst. STATUS is read before that burst is discarded in turn.
  task automatic clear_meets_discard(input int offset);
    int unsigned write_edge;
    int unsigned idle_edge;
    string       name;
    write_edge = edge_count + DISCARD_GAP + 40;
    idle_edge  = write_edge + offset;
    name       = $sformatf("CLEAR_DISCARDED at W and a discard with last idle edge %s", edge_name(offset));
    fork
      write_at(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE | CONTROL_CLEAR_DISCARDED, write_edge);
      begin
        pilots_at(idle_edge - DISCARD_GAP - 2, idle_edge - DISCARD_GAP, -1);
        pilots_at(idle_edge + 1, idle_edge + 1, -1);
      end
    join
    $display("clear_collision: %s, W = %0d", name, write_edge);
    register_expect(ADDR_STATUS, offset >= 0 ? 32'h0000_0034 : 32'h0000_0014, '1,
                    $sformatf("STATUS after %s", name));
    pilot_idle(DISCARD_GAP + 8);
    register_expect(ADDR_STATUS, 32'h0000_0030, '1, $sformatf("STATUS after the next burst's discard (%s)", name));
  endtask

  // Each of the four clears meets its event at one edge: DISCARDED with
  // discards one edge before, at and after W, and each drop counter with a
  // drop at W alone and with drops on every edge from W-2 to W+2, in an
  // open burst, in the quiet time of its re-estimate and with capture
  // disabled. Every result is read back through the configuration link.
  task automatic run_clear_collision();
    logic [31:0] full_mask;
    watchdog_edges = 20000;
    start_up();
    load_burst(0, "random_b2_099", 0);
    measure_write_delay(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE);
    if (write_delay == 0) begin
      return;
    end

    // STATUS.DISCARDED
    register_write(ADDR_BURST_GAP, 32'(DISCARD_GAP));
    for (int offset = -1; offset <= 1; offset++) begin
      clear_meets_discard(offset);
    end
    register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE | CONTROL_CLEAR_DISCARDED);
    register_expect(ADDR_STATUS, 32'h0000_0010, '1, "STATUS after CLEAR_DISCARDED");

    // SURPLUS_DROPS with subbands 9 and 20 full and the burst held open
    full_mask = (32'd1 << 9) | (32'd1 << 20);
    register_write(ADDR_BURST_GAP, '0);
    configure_burst(0, 0);
    send_subbands(0, full_mask);
    clear_meets_drops(ADDR_SURPLUS_DROPS, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_SURPLUS, 9, 0, 0, "SURPLUS_DROPS");
    clear_meets_drops(ADDR_SURPLUS_DROPS, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_SURPLUS, 20, -2, 2, "SURPLUS_DROPS");
    register_expect(ADDR_STATUS, 32'h0000_0014, '1, "STATUS with subbands 9 and 20 full");

    // EARLY_DROPS in the quiet time of that burst's re-estimate
    register_write(ADDR_BURST_GAP, 32'd64);
    close_burst(0, 0, 1'b1);
    wait_close();
    clear_meets_drops(ADDR_EARLY_DROPS, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_EARLY, -1, 0, 0, "EARLY_DROPS");
    clear_meets_drops(ADDR_EARLY_DROPS, CONTROL_CAPTURE_ENABLE, CONTROL_CLEAR_EARLY, -1, -2, 2, "EARLY_DROPS");
    register_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS.QUIET after the early drops");
    finish_estimate(1'b1);
    check_precoder("burst of subbands 9 and 20");

    // DISABLED_DROPS
    register_write(ADDR_CONTROL, '0);
    clear_meets_drops(ADDR_DISABLED_DROPS, '0, CONTROL_CLEAR_DISABLED, 17, 0, 0, "DISABLED_DROPS");
    clear_meets_drops(ADDR_DISABLED_DROPS, '0, CONTROL_CLEAR_DISABLED, -1, -2, 2, "DISABLED_DROPS");
    register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE);
    register_expect(ADDR_STATUS, 32'h0000_0010, '1, "STATUS at the end");
  endtask

  // ==========================================================================
  // History read against restores and a flush write
  // ==========================================================================

  // A HISTORY_DATA read of a word in H0 whose header is transferred at edge
  // L, while strobes taken at L-1, L+4 and L+6 restore beam 1 and a flush
  // write to H0 falls due. The read goes last on its bank (interface
  // datasheet, section 8), and its header must still be presented by edge
  // L + history_response (section 6.4).
  int history_delay_max = 0;

  task automatic history_read_at(input int beam, input int subband, input int part, input int unsigned read_edge,
                                 output int delay);
    logic [31:0] request;
    logic [31:0] header;
    logic [31:0] value;
    logic [31:0] expected;
    link_acquire();
    while (edge_count + 1 < read_edge) begin
      @(negedge clk);
    end
    if (edge_count + 1 > read_edge || cfg_in_ready !== 1'b1) begin
      fail($sformatf("HISTORY_DATA read header for edge %0d not sent in time", read_edge));
    end
    link_tag      = (link_tag + 1) % 256;
    request       = {2'(COMMAND_READ), 14'(random_word()), 8'(link_tag), ADDR_HISTORY_DATA};
    cfg_expecting = 1'b1;
    response_edge = 0;
    cfg_in_valid  = 1'b1;
    cfg_in_data   = request;
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data  = random_word();
    link_receive(0, 1'b0, header);
    link_receive(0, 1'b0, value);
    cfg_expecting = 1'b0;
    link_busy     = 1'b0;
    delay    = int'(response_edge - read_edge);
    expected = part == 7 ? 32'b0 : history_word[beam][subband][32*part +: 32];
    if (header !== {2'(RESPONSE_DATA), 14'b0, 8'(link_tag), ADDR_HISTORY_DATA}) begin
      fail($sformatf("HISTORY_DATA read answered %h", header));
    end else if (value !== expected) begin
      fail($sformatf("HISTORY_DATA beam %0d subband %0d part %0d reads %h, expected %h", beam, subband, part, value,
                     expected));
    end
  endtask

  // One read whose header is transferred at edge read_edge, lead edges
  // before the undisturbed bank write of the flush word of subband
  task automatic history_deadline_trial(input int subband, input int lead);
    int unsigned read_edge;
    int          read_subband;
    int          part;
    int          delay;
    read_edge    = estimate_last_pilot_edge + flush_place[subband] - lead;
    read_subband = 4 * random_range(0, SUBBANDS / 4 - 1);
    part         = random_range(0, 7);
    if (edge_count + 40 > read_edge) begin
      fail($sformatf("history_deadline: no time to place the read before the flush write of subband %0d", subband));
      return;
    end
    register_write(ADDR_HISTORY_SELECT, {13'b0, 3'd1, 3'b0, 5'(read_subband), 5'b0, 3'(part)});
    fork
      begin
        strobe_at(read_edge - 1, 1);
        strobe_at(read_edge + 4, 1);
        strobe_at(read_edge + 6, 1);
      end
      history_read_at(1, read_subband, part, read_edge, delay);
    join
    wait_restore();
    $display("history_deadline: H0 read of subband %0d at L = %0d, flush write of subband %0d due at L+%0d: response after edge L+%0d, bound L+%0d",
             read_subband, read_edge, subband, lead, delay, history_response);
    if (delay > history_delay_max) begin
      history_delay_max = delay;
    end
    if (delay < 1 || delay > history_response) begin
      fail($sformatf("HISTORY_DATA read of H0 beside restores and a flush write: response after edge L+%0d, bound L+%0d",
                     delay, history_response));
    end
  endtask

  // An undisturbed re-estimate of random_b2_099 for beam 1 gives the place
  // of every flush write. The same burst is then estimated for beam 2 with
  // one read per H0 word of the flush, each placed so that the flush write
  // falls due 2 to 9 edges after the read's header. Every flush write is
  // held to its undisturbed place, and beams 1 and 2 are read back.
  task automatic run_history_deadline();
    watchdog_edges = 60000;
    start_up();
    load_burst(0, "random_b2_099", 0);

    configure_burst(0, 1);
    send_burst(0, -1, 0);
    start_flush_watch(FLUSH_RECORD);
    close_burst(0, 1, 1'b0);
    finish_estimate(1'b0);
    check_flush_complete("undisturbed re-estimate");
    strobe_and_check(1);

    configure_burst(0, 2);
    send_burst(0, -1, 0);
    start_flush_watch(FLUSH_COMPARE);
    close_burst(0, 2, 1'b0);
    for (int trial = 0; trial < SUBBANDS / 4; trial++) begin
      history_deadline_trial(4 * trial, 2 + trial);
    end
    finish_estimate(1'b0);
    check_flush_complete("re-estimate beside history reads");
    start_flush_watch(FLUSH_OFF);
    $display("history_deadline: longest response after edge L+%0d, flush writes waited up to %0d cycles",
             history_delay_max, flush_wait_max);
    if (flush_wait_max == 0) begin
      fail("history_deadline: no flush write met a restore");
    end
    strobe_and_check(2);
    strobe_and_check(1);
  endtask

  // ==========================================================================
  // Clear bits written alone
  // ==========================================================================

  // A CONTROL write sets CAPTURE_ENABLE from bit 0 of its data (interface
  // datasheet, section 7.2). For each clear bit: the bit written alone stops
  // capture, so the next pilots are disabled drops, and a read-modify-write
  // of CONTROL with the bit added keeps capture on, so the next pilot opens
  // or joins a burst.
  task automatic run_control_clear();
    logic [31:0] clears [4];
    logic [31:0] value;
    logic [31:0] open_status;
    int unsigned sample_edge;
    int          disabled;
    string       name;
    watchdog_edges = 10000;
    start_up();
    clears      = '{CONTROL_CLEAR_SURPLUS, CONTROL_CLEAR_EARLY, CONTROL_CLEAR_DISABLED, CONTROL_CLEAR_DISCARDED};
    disabled    = 0;
    open_status = 32'h0000_0010;
    for (int index = 0; index < 4; index++) begin
      name = $sformatf("a write of %h alone", clears[index]);
      register_write(ADDR_CONTROL, clears[index]);
      register_expect(ADDR_CONTROL, '0, '1, $sformatf("CONTROL after %s", name));
      if (clears[index] == CONTROL_CLEAR_DISABLED) begin
        disabled = 0;
      end
      for (int pilot = 0; pilot < 2; pilot++) begin
        drive_pilot(random_range(0, SUBBANDS - 1), random_wide(), sample_edge);
      end
      pilot_idle(1);
      disabled += 2;
      register_expect(ADDR_DISABLED_DROPS, 32'(disabled), '1, $sformatf("DISABLED_DROPS after pilots following %s", name));
      register_expect(ADDR_STATUS, open_status, '1, $sformatf("STATUS after pilots following %s", name));

      register_write(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE);
      name = $sformatf("a read-modify-write adding %h", clears[index]);
      register_read(ADDR_CONTROL, value);
      register_write(ADDR_CONTROL, value | clears[index]);
      register_expect(ADDR_CONTROL, CONTROL_CAPTURE_ENABLE, '1, $sformatf("CONTROL after %s", name));
      if (clears[index] == CONTROL_CLEAR_DISABLED) begin
        disabled = 0;
      end
      drive_pilot(index, random_wide(), sample_edge);
      pilot_idle(1);
      open_status = 32'h0000_0014;
      register_expect(ADDR_STATUS, open_status, '1, $sformatf("STATUS after a pilot following %s", name));
      register_expect(ADDR_DISABLED_DROPS, 32'(disabled), '1, $sformatf("DISABLED_DROPS after a pilot following %s",
                                                                         name));
    end

    // The burst of four pilots is discarded at a short gap.
    register_write(ADDR_BURST_GAP, 32'd16);
    repeat (40) @(negedge clk);
    register_expect(ADDR_STATUS, 32'h0000_0030, '1, "STATUS after the gap close");
    register_expect(ADDR_SURPLUS_DROPS, '0, '1, "SURPLUS_DROPS");
    register_expect(ADDR_EARLY_DROPS, '0, '1, "EARLY_DROPS");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic end_run();
    repeat (200) @(negedge clk);
    if (estimates_done > 0) begin
      if (bench_probe_pkg::rmw_writes == 0) begin
        fail("factor bank model recorded no read-modify-write");
      end else begin
        $display("FIGURE rmw_cycles %0d", bench_probe_pkg::rmw_cycles_max);
        if (bench_probe_pkg::rmw_cycles_max > RMW_LIMIT) begin
          fail($sformatf("factor read-modify-write took %0d cycles, limit %0d", bench_probe_pkg::rmw_cycles_max,
                         RMW_LIMIT));
        end
      end
    end
    if (reestimate_measured) begin
      $display("FIGURE reestimate_cycles %0d", reestimate_figure);
    end
    if (restore_measured) begin
      $display("FIGURE restore_cycles %0d", restore_figure);
    end
    $display("run: %0d edges, %0d re-estimates, %0d update streams, %0d restores, %0d words checked",
             earlier_edges + edge_count, estimates_done, update_streams, restores_done, words_seen);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  endtask

  // Bench state as at time zero, for the second run of one simulation. The
  // random stream starts again, so that the run drives the stimulus that it
  // drives alone. Failures, counts and figures are kept, so that either run
  // fails the pair and each figure is the larger of the two.
  task automatic restart_bench();
    judging           = 1'b0;
    resets_applied    = 0;
    earlier_edges     = earlier_edges + edge_count;
    edge_count        = 0;
    watchdog_edges    = 200000;
    random_state      = random_start;
    clear_streams();
    clear_history();
    estimate_pending   = 1'b0;
    estimate_unchecked = 1'b0;
    flush_watch        = FLUSH_OFF;

    // Link, pilot and strobe drivers
    link_tag          = 0;
    link_backpressure = 1'b0;
    cfg_expecting     = 1'b0;
    cfg_in_valid      = 1'b0;
    cfg_in_data       = '0;
    cfg_out_ready     = 1'b1;
    pilot_valid       = 1'b0;
    pilot_subband     = '0;
    pilot_data        = '0;
    beam_strobe       = 1'b0;
    beam_index        = '0;

    // Bursts, registers and timed writes
    new_burst();
    last_pilot_edge     = 0;
    full_edge           = 0;
    estimated_mask      = '0;
    overflow_mask       = '0;
    est_beam_register   = '0;
    traffic_stop        = 1'b0;
    write_delay         = 0;
    flush_writes        = 0;
    flush_wait_max      = 0;
    history_delay_max   = 0;
    response_edge       = 0;
    update_start_cycles = 0;
    update_start_edge   = 0;
  endtask

  task automatic run_test(input string test);
    case (test)
      "workload":          run_workload();
      "reset":             run_reset();
      "empty_history":     run_empty_history();
      "partial_burst":     run_partial_burst();
      "quiet_time":        run_quiet_time();
      "zero_and_silent":   run_pair("zero_subband", "silent_beam", 7, 3);
      "forget_extremes":   run_pair("forget_min", "forget_max", 4, 6);
      "flush":             run_pair("flush_chain", "flush_overflow", 7, 7);
      "strobe_race":       run_strobe_race();
      "counters":          run_counters();
      "factor_window":     run_factor_window();
      "close_after_quiet": run_close_after_quiet();
      "gap_wrap":          run_gap_wrap();
      "held_strobe":       run_held_strobe();
      "strobe_reset":      run_strobe_reset();
      "clear_collision":   run_clear_collision();
      "history_deadline":  run_history_deadline();
      "control_clear":     run_control_clear();
      default:             fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // +then=NAME runs a second test after the first, from a reset of its own.
  // The first run keeps the 200 judged edges that end_run gives it.
  initial begin
    string       test;
    string       then_test;
    int unsigned seed;
    clear_streams();
    clear_history();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    random_start = random_state;
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("history_response=%d", history_response));
    run_test(test);
    if ($value$plusargs("then=%s", then_test)) begin
      repeat (200) @(negedge clk);
      $display("run %s: %0d edges, %0d failed checks; %s follows", test, edge_count, failures, then_test);
      restart_bench();
      run_test(then_test);
    end
    end_run();
  end

endmodule
