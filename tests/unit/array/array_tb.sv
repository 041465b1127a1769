// ============================================================================
// array_tb.sv : unit bench of the array against the model's cases
// ============================================================================

`timescale 1ns / 1ps

module array_tb;

  import nulling_pkg::*;

  parameter int INTERNAL_PES = 1;

  localparam int LANES         = INTERNAL_PES;
  localparam int WATCHDOG      = 40000;
  localparam int WINDOW_WAIT   = 5;

  logic clk = 1'b0;
  logic reset_core;
  logic test_enable = 1'b0;

  always #0.5 clk = !clk;

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Array, wired as in the top level
  // ==========================================================================

  logic                           burst_close;
  logic [31:0]                    burst_full;
  logic                           capture_release;
  logic                           read_request;
  logic [4:0]                     read_subband;
  logic [3:0]                     read_index;
  logic                           read_valid;
  logic [255:0]                   read_data;

  logic [FORGET_W-1:0]            forget;
  logic [D_W-1:0]                 diag_init;
  logic [2:0]                     est_beam;
  logic                           busy;
  logic [15:0]                    last_reestimate_cycles;
  logic [31:0]                    overflow_mask;
  logic [31:0]                    estimated_mask;

  logic                           factor_read_request;
  logic [3:0]                     factor_bank;
  logic [6:0]                     factor_address;
  logic                           factor_read_valid;
  logic [63:0]                    factor_read_data;

  logic                           history_write_valid;
  logic [2:0]                     history_write_beam;
  logic [4:0]                     history_write_subband;
  logic [223:0]                   history_write_data;
  logic                           history_write_ready;
  logic                           estimate_done;
  logic [2:0]                     estimate_beam;

  logic [LANES-1:0]               r_read_valid;
  logic [LANES-1:0][2:0]          r_read_bank;
  logic [LANES-1:0][6:0]          r_read_address;
  logic                           d_read_valid;
  logic                           d_read_bank;
  logic [6:0]                     d_read_address;

  logic                           boundary_valid;
  logic                           boundary_update;
  logic                           boundary_init;
  logic signed [X_W-1:0]          boundary_xr_re;
  logic signed [X_W-1:0]          boundary_xr_im;
  logic [DELTA_W-1:0]             boundary_delta;
  logic [FORGET_W-1:0]            job_forget;
  logic [D_W-1:0]                 job_diag_init;
  logic [D_W-1:0]                 d_operand;
  logic                           d_valid;
  logic [D_W-1:0]                 d_new;
  logic                           rot_valid;
  logic                           rot_update;
  logic [ROT_W-1:0]               rot;
  logic [DELTA_W-1:0]             delta_out;

  logic [LANES-1:0]               internal_valid;
  logic [LANES-1:0]               internal_update;
  logic [LANES-1:0]               internal_init;
  logic [LANES-1:0][X_W-1:0]      internal_xr_re;
  logic [LANES-1:0][X_W-1:0]      internal_xr_im;
  logic [LANES-1:0][X_W-1:0]      internal_xj_re;
  logic [LANES-1:0][X_W-1:0]      internal_xj_im;
  logic [LANES-1:0][ROT_W-1:0]    internal_rot;
  logic [LANES-1:0][R_W-1:0]      r_operand_re;
  logic [LANES-1:0][R_W-1:0]      r_operand_im;
  logic [LANES-1:0]               result_valid;
  logic [LANES-1:0]               result_update;
  logic [LANES-1:0][X_W-1:0]      result_xj_re;
  logic [LANES-1:0][X_W-1:0]      result_xj_im;
  logic [LANES-1:0][R_W-1:0]      result_r_re;
  logic [LANES-1:0][R_W-1:0]      result_r_im;
  logic [LANES-1:0]               result_overflow;

  logic                           flush_clear;
  logic [2:0]                     job_beam;
  logic [LANES-1:0][4:0]          tag_subband;
  logic [LANES-1:0]               tag_side;
  logic [LANES-1:0]               tag_residual;
  logic [LANES-1:0]               tag_last;
  logic [LANES-1:0]               tag_final;
  logic [31:0]                    flush_overflow;

  scheduler #(
    .INTERNAL_PES (INTERNAL_PES)
  ) u_scheduler (
    .clk                    (clk),
    .reset_core             (reset_core),
    .test_enable            (test_enable),
    .burst_close            (burst_close),
    .burst_full             (burst_full),
    .capture_release        (capture_release),
    .read_request           (read_request),
    .read_subband           (read_subband),
    .read_index             (read_index),
    .read_valid             (read_valid),
    .read_data              (read_data),
    .forget                 (forget),
    .diag_init              (diag_init),
    .est_beam               (est_beam),
    .busy                   (busy),
    .last_reestimate_cycles (last_reestimate_cycles),
    .overflow_mask          (overflow_mask),
    .estimated_mask         (estimated_mask),
    .r_read_valid           (r_read_valid),
    .r_read_bank            (r_read_bank),
    .r_read_address         (r_read_address),
    .d_read_valid           (d_read_valid),
    .d_read_bank            (d_read_bank),
    .d_read_address         (d_read_address),
    .boundary_valid         (boundary_valid),
    .boundary_update        (boundary_update),
    .boundary_init          (boundary_init),
    .boundary_xr_re         (boundary_xr_re),
    .boundary_xr_im         (boundary_xr_im),
    .boundary_delta         (boundary_delta),
    .job_forget             (job_forget),
    .job_diag_init          (job_diag_init),
    .rot                    (rot),
    .delta_out              (delta_out),
    .internal_valid         (internal_valid),
    .internal_update        (internal_update),
    .internal_init          (internal_init),
    .internal_xr_re         (internal_xr_re),
    .internal_xr_im         (internal_xr_im),
    .internal_xj_re         (internal_xj_re),
    .internal_xj_im         (internal_xj_im),
    .internal_rot           (internal_rot),
    .result_xj_re           (result_xj_re),
    .result_xj_im           (result_xj_im),
    .flush_clear            (flush_clear),
    .job_beam               (job_beam),
    .tag_subband            (tag_subband),
    .tag_side               (tag_side),
    .tag_residual           (tag_residual),
    .tag_last               (tag_last),
    .tag_final              (tag_final),
    .flush_overflow         (flush_overflow),
    .estimate_done          (estimate_done)
  );

  boundary_pe u_boundary_pe (
    .clk        (clk),
    .reset      (reset_core),
    .in_valid   (boundary_valid),
    .in_update  (boundary_update),
    .in_init    (boundary_init),
    .in_d       (d_operand),
    .in_xr_re   (boundary_xr_re),
    .in_xr_im   (boundary_xr_im),
    .in_delta   (boundary_delta),
    .forget     (job_forget),
    .diag_init  (job_diag_init),
    .d_valid    (d_valid),
    .d_new      (d_new),
    .rot_valid  (rot_valid),
    .rot_update (rot_update),
    .rot        (rot),
    .delta_out  (delta_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pe
    internal_pe u_internal_pe (
      .clk          (clk),
      .reset        (reset_core),
      .in_valid     (internal_valid[lane]),
      .in_update    (internal_update[lane]),
      .in_init      (internal_init[lane]),
      .in_xr_re     (internal_xr_re[lane]),
      .in_xr_im     (internal_xr_im[lane]),
      .in_xj_re     (internal_xj_re[lane]),
      .in_xj_im     (internal_xj_im[lane]),
      .in_r_re      (r_operand_re[lane]),
      .in_r_im      (r_operand_im[lane]),
      .in_rot       (internal_rot[lane]),
      .out_valid    (result_valid[lane]),
      .out_update   (result_update[lane]),
      .out_xj_re    (result_xj_re[lane]),
      .out_xj_im    (result_xj_im[lane]),
      .out_r_re     (result_r_re[lane]),
      .out_r_im     (result_r_im[lane]),
      .out_overflow (result_overflow[lane])
    );
  end

  factor_store #(
    .INTERNAL_PES (INTERNAL_PES)
  ) u_factor_store (
    .clk                 (clk),
    .reset_core          (reset_core),
    .test_enable         (test_enable),
    .busy                (busy),
    .r_read_valid        (r_read_valid),
    .r_read_bank         (r_read_bank),
    .r_read_address      (r_read_address),
    .r_operand_re        (r_operand_re),
    .r_operand_im        (r_operand_im),
    .r_result_valid      (result_valid),
    .r_result_update     (result_update),
    .r_result_re         (result_r_re),
    .r_result_im         (result_r_im),
    .d_read_valid        (d_read_valid),
    .d_read_bank         (d_read_bank),
    .d_read_address      (d_read_address),
    .d_operand           (d_operand),
    .d_result_valid      (d_valid),
    .d_result            (d_new),
    .factor_read_request (factor_read_request),
    .factor_bank         (factor_bank),
    .factor_address      (factor_address),
    .factor_read_valid   (factor_read_valid),
    .factor_read_data    (factor_read_data)
  );

  flush_unit #(
    .INTERNAL_PES (INTERNAL_PES)
  ) u_flush_unit (
    .clk                   (clk),
    .reset_core            (reset_core),
    .test_enable           (test_enable),
    .flush_clear           (flush_clear),
    .job_beam              (job_beam),
    .tag_subband           (tag_subband),
    .tag_side              (tag_side),
    .tag_residual          (tag_residual),
    .tag_last              (tag_last),
    .tag_final             (tag_final),
    .flush_overflow        (flush_overflow),
    .result_valid          (result_valid),
    .result_update         (result_update),
    .result_xj_re          (result_xj_re),
    .result_xj_im          (result_xj_im),
    .result_overflow       (result_overflow),
    .history_write_valid   (history_write_valid),
    .history_write_beam    (history_write_beam),
    .history_write_subband (history_write_subband),
    .history_write_data    (history_write_data),
    .history_write_ready   (history_write_ready),
    .estimate_done         (estimate_done),
    .estimate_beam         (estimate_beam)
  );

  // ==========================================================================
  // Bursts under test
  // ==========================================================================

  // Two bursts can be in flight when a close waits behind a running estimate
  logic [FORGET_W-1:0] burst_forget    [2];
  logic [D_W-1:0]      burst_diag_init [2];
  logic [2:0]          burst_beam      [2];
  logic [31:0]         burst_mask      [2];
  logic [31:0]         burst_overflow  [2];
  logic [223:0]        burst_expected  [2][32];
  logic [255:0]        burst_pilot     [2][32][16];
  int unsigned         burst_start     [2];
  int unsigned         burst_passes    [2];

  int unsigned         errors = 0;
  int unsigned         worst_cycles = 0;
  logic [263:0]        words [0:1055];

  task automatic fail(string message);
    $display("UNIT FAIL %s", message);
    errors++;
  endtask

  // ==========================================================================
  // Capture buffer stand-in
  // ==========================================================================

  logic [255:0]         stored        [32][16];
  logic [LAT_CAPTURE:1] capture_valid;
  logic [255:0]         capture_data  [1:LAT_CAPTURE];
  int unsigned          reads_of      [32][16];
  logic [31:0]          reading_mask;
  bit                   released;

  always_ff @(posedge clk) begin
    capture_valid   <= {capture_valid[LAT_CAPTURE-1:1], read_request};
    capture_data[1] <= stored[read_subband][read_index];
    for (int stage = 2; stage <= LAT_CAPTURE; stage++) begin
      capture_data[stage] <= capture_data[stage-1];
    end
  end

  assign read_valid = capture_valid[LAT_CAPTURE];
  assign read_data  = capture_data[LAT_CAPTURE];

  // Every snapshot of a full subband is read exactly once before the release
  always @(posedge clk) begin
    if (read_request) begin
      if (released || !reading_mask[read_subband]) begin
        fail($sformatf("snapshot (%0d, %0d) read outside the burst or after the release",
                       read_subband, read_index));
      end
      reads_of[read_subband][read_index]++;
    end
    if (capture_release) begin
      if (released) begin
        fail("second capture_release of one burst");
      end
      released = 1'b1;
      for (int subband = 0; subband < 32; subband++) begin
        for (int index = 0; index < 16; index++) begin
          if (reads_of[subband][index] != (reading_mask[subband] ? 1 : 0)) begin
            fail($sformatf("snapshot (%0d, %0d) read %0d times", subband, index,
                           reads_of[subband][index]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Weight history stand-in
  // ==========================================================================

  logic [223:0] written   [8][32];
  int unsigned  writes_of [8][32];
  int unsigned  ready_delay;
  int unsigned  ready_count;

  assign history_write_ready = history_write_valid && ready_count >= ready_delay;

  always_ff @(posedge clk) begin
    if (history_write_valid && !history_write_ready) begin
      ready_count <= ready_count + 1;
    end else begin
      ready_count <= 0;
      ready_delay <= $urandom_range(2);
    end
  end

  always @(posedge clk) begin
    if (history_write_valid && history_write_ready) begin
      written[history_write_beam][history_write_subband] = history_write_data;
      writes_of[history_write_beam][history_write_subband]++;
    end
  end

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================

  task automatic load_burst(string path, int slot);
    int unsigned pilots;
    int unsigned count [32];

    $readmemh(path, words);
    burst_forget[slot]    = words[0][15:0];
    burst_diag_init[slot] = words[0][55:16];
    burst_beam[slot]      = words[0][58:56];
    pilots                = words[0][79:64];
    burst_passes[slot]    = words[0][95:80];
    for (int subband = 0; subband < 32; subband++) begin
      count[subband] = 0;
    end
    for (int pilot = 0; pilot < int'(pilots); pilot++) begin
      int subband;
      subband = int'(words[33 + pilot][260:256]);
      if (count[subband] < 16) begin
        burst_pilot[slot][subband][count[subband]] = words[33 + pilot][255:0];
        count[subband]++;
      end
    end
    for (int subband = 0; subband < 32; subband++) begin
      burst_mask[slot][subband]     = count[subband] == 16;
      burst_overflow[slot][subband] = words[1 + subband][225];
      burst_expected[slot][subband] = words[1 + subband][223:0];
      if (burst_mask[slot][subband] == words[1 + subband][224]) begin
        fail($sformatf("%s: case marks subband %0d against its pilot count", path, subband));
      end
    end
  endtask

  // Close a burst; the settings are scrambled afterwards because the array
  // must run on its own copies
  task automatic close_burst(int slot);
    @(negedge clk);
    for (int subband = 0; subband < 32; subband++) begin
      for (int index = 0; index < 16; index++) begin
        stored[subband][index]   = burst_pilot[slot][subband][index];
        reads_of[subband][index] = 0;
      end
    end
    for (int subband = 0; subband < 32; subband++) begin
      writes_of[burst_beam[slot]][subband] = 0;
    end
    reading_mask      = burst_mask[slot];
    released          = 1'b0;
    forget            = burst_forget[slot];
    diag_init         = burst_diag_init[slot];
    est_beam          = burst_beam[slot];
    burst_close       = 1'b1;
    burst_full        = burst_mask[slot];
    burst_start[slot] = cycle;
    @(negedge clk);
    burst_close = 1'b0;
    forget      = ~burst_forget[slot];
    diag_init   = ~burst_diag_init[slot];
    est_beam    = ~burst_beam[slot];
  endtask

  task automatic window_read(input logic [3:0] bank, input logic [6:0] address,
                             output int unsigned wait_cycles, output logic [63:0] data);
    @(negedge clk);
    factor_read_request = 1'b1;
    factor_bank         = bank;
    factor_address      = address;
    @(negedge clk);
    factor_read_request = 1'b0;
    wait_cycles = 1;
    while (!factor_read_valid && wait_cycles < WATCHDOG) begin
      @(negedge clk);
      wait_cycles++;
    end
    data = factor_read_data;
  endtask

  task automatic finish_burst(string name, int slot, bit report);
    int unsigned cycles;
    logic [2:0]  beam;

    beam = burst_beam[slot];
    @(posedge clk);
    while (!estimate_done && cycle - burst_start[slot] < WATCHDOG) begin
      @(posedge clk);
    end
    cycles = cycle - burst_start[slot];
    if (!estimate_done) begin
      fail($sformatf("%s: no estimate_done within %0d cycles", name, WATCHDOG));
      return;
    end
    if (estimate_beam != beam) begin
      fail($sformatf("%s: estimate_beam %0d, expected %0d", name, estimate_beam, beam));
    end
    @(negedge clk);

    for (int subband = 0; subband < 32; subband++) begin
      int unsigned expected_writes;
      expected_writes = (burst_mask[slot][subband] && !burst_overflow[slot][subband]) ? 1 : 0;
      if (writes_of[beam][subband] != expected_writes) begin
        fail($sformatf("%s: subband %0d written %0d times, expected %0d", name, subband,
                       writes_of[beam][subband], expected_writes));
      end else if (expected_writes == 1 && written[beam][subband] != burst_expected[slot][subband]) begin
        fail($sformatf("%s: subband %0d word %h, expected %h", name, subband,
                       written[beam][subband], burst_expected[slot][subband]));
      end
    end
    if (estimated_mask != burst_mask[slot]) begin
      fail($sformatf("%s: estimated_mask %h, expected %h", name, estimated_mask, burst_mask[slot]));
    end
    if (overflow_mask != (burst_overflow[slot] & burst_mask[slot])) begin
      fail($sformatf("%s: overflow_mask %h, expected %h", name, overflow_mask,
                     burst_overflow[slot] & burst_mask[slot]));
    end
    if (32'(last_reestimate_cycles) != cycles) begin
      fail($sformatf("%s: last_reestimate_cycles %0d, bench counted %0d", name,
                     last_reestimate_cycles, cycles));
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    if (report) begin
      $display("UNIT %s: %0d subbands, %0d cycles burst close to estimate done, rmw %0d",
               name, $countones(burst_mask[slot]), cycles, bench_probe_pkg::rmw_cycles_max);
    end
  endtask

  // One burst alone, with a window request that must wait for the idle array
  task automatic run_burst(string name);
    int unsigned window_wait;
    logic [63:0] window_data;
    bit          window_done;

    close_burst(0);
    window_done = 1'b0;
    fork
      begin
        repeat (20) @(negedge clk);
        window_read(4'd7, 7'd1, window_wait, window_data);
        window_done = 1'b1;
      end
      begin
        while (!window_done) begin
          @(posedge clk);
          if (factor_read_valid && busy) begin
            fail($sformatf("%s: factor window served while busy", name));
          end
        end
      end
    join_none
    finish_burst(name, 0, 1'b1);
    wait (window_done);
    if (window_data[39:0] !== u_factor_store.g_dbank[0].u_regfile.u_macro.memory[1][39:0]) begin
      fail($sformatf("%s: factor window returned %h", name, window_data));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string       name;
    string       folder;
    string       path;
    int          file;
    int          bursts;
    bit          overlap;
    int unsigned window_wait;
    logic [63:0] window_data;

    if (!$value$plusargs("case=%s", name)) begin
      name = "random_b2_099";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    overlap = $test$plusargs("overlap");

    reset_core          = 1'b1;
    burst_close         = 1'b0;
    burst_full          = '0;
    factor_read_request = 1'b0;
    factor_bank         = '0;
    factor_address      = '0;
    forget              = '0;
    diag_init           = '0;
    est_beam            = '0;
    capture_valid       = '0;
    reading_mask        = '0;
    released            = 1'b1;
    repeat (4) @(negedge clk);
    reset_core = 1'b0;
    repeat (4) @(negedge clk);

    window_read(4'd0, 7'd0, window_wait, window_data);
    if (window_wait != WINDOW_WAIT) begin
      fail($sformatf("idle factor window took %0d cycles, expected %0d", window_wait, WINDOW_WAIT));
    end

    bursts = 0;
    forever begin
      path = $sformatf("%s/%s/burst%0d.hex", folder, name, bursts);
      file = $fopen(path, "r");
      if (file == 0) begin
        break;
      end
      $fclose(file);
      bursts++;
    end
    if (bursts == 0) begin
      fail($sformatf("no case files under %s/%s", folder, name));
    end

    if (overlap) begin
      // The second burst closes one cycle after the first releases capture,
      // so its close waits behind the first estimate's drain.
      load_burst($sformatf("%s/%s/burst0.hex", folder, name), 0);
      load_burst($sformatf("%s/%s/burst1.hex", folder, name), 1);
      if (bursts < 2 || burst_beam[0] == burst_beam[1]) begin
        fail($sformatf("%s: overlap needs two bursts for different beams", name));
      end
      close_burst(0);
      @(posedge clk);
      while (!released) begin
        @(posedge clk);
      end
      close_burst(1);
      if (!busy) begin
        fail($sformatf("%s: second close did not meet a busy array", name));
      end
      finish_burst($sformatf("%s burst 0", name), 0, 1'b1);
      finish_burst($sformatf("%s burst 1 closed during drain", name), 1, 1'b1);
    end else begin
      for (int burst = 0; burst < bursts; burst++) begin
        load_burst($sformatf("%s/%s/burst%0d.hex", folder, name, burst), 0);
        for (int pass = 0; pass < int'(burst_passes[0]); pass++) begin
          if (pass == 0) begin
            run_burst($sformatf("%s burst %0d", name, burst));
          end else begin
            close_burst(0);
            finish_burst($sformatf("%s burst %0d pass %0d", name, burst, pass), 0, 1'b0);
          end
          repeat ($urandom_range(30)) @(negedge clk);
        end
      end
    end

    $display("UNIT %s: worst %0d cycles, rmw_cycles_max %0d over %0d writes, %0d bank collisions",
             name, worst_cycles, bench_probe_pkg::rmw_cycles_max, bench_probe_pkg::rmw_writes,
             bench_probe_pkg::bank_collisions);
    if (bench_probe_pkg::rmw_cycles_max > 10 || bench_probe_pkg::rmw_writes == 0) begin
      fail("read-modify-write figure out of range");
    end
    if (bench_probe_pkg::bank_collisions != 0) begin
      fail("read and write of one bank word at the same edge");
    end
    if (errors == 0) begin
      $display("UNIT PASS %s", overlap ? {name, " overlap"} : name);
    end else begin
      $display("UNIT FAIL %s: %0d errors", name, errors);
    end
    $finish;
  end

endmodule
