// ============================================================================
// weight_history_tb.sv : unit test of the weight history
// ============================================================================

`timescale 1ns/1ps

module weight_history_tb;

  logic         clk = 1'b0;
  logic         reset_port;
  logic         reset_core;
  logic         rst_n = 1'b0;

  logic         beam_strobe = 1'b0;
  logic [2:0]   beam_index = '0;
  logic         weight_valid;
  logic [2:0]   weight_beam;
  logic [4:0]   weight_subband;
  logic [223:0] weight_data;

  logic         history_write_valid = 1'b0;
  logic [2:0]   history_write_beam = '0;
  logic [4:0]   history_write_subband = '0;
  logic [223:0] history_write_data = '0;
  logic         history_write_ready;
  logic         estimate_done = 1'b0;
  logic [2:0]   estimate_beam = '0;

  logic         history_read_request = 1'b0;
  logic [2:0]   history_read_beam = '0;
  logic [4:0]   history_read_subband = '0;
  logic [2:0]   history_read_word = '0;
  logic         history_read_valid;
  logic [31:0]  history_read_data;

  always #0.5 clk = !clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_port (reset_port),
    .reset_core (reset_core)
  );

  weight_history dut (
    .clk                   (clk),
    .reset_port            (reset_port),
    .reset_core            (reset_core),
    .test_enable           (1'b0),
    .beam_strobe           (beam_strobe),
    .beam_index            (beam_index),
    .weight_valid          (weight_valid),
    .weight_beam           (weight_beam),
    .weight_subband        (weight_subband),
    .weight_data           (weight_data),
    .history_write_valid   (history_write_valid),
    .history_write_beam    (history_write_beam),
    .history_write_subband (history_write_subband),
    .history_write_data    (history_write_data),
    .history_write_ready   (history_write_ready),
    .estimate_done         (estimate_done),
    .estimate_beam         (estimate_beam),
    .history_read_request  (history_read_request),
    .history_read_beam     (history_read_beam),
    .history_read_subband  (history_read_subband),
    .history_read_word     (history_read_word),
    .history_read_valid    (history_read_valid),
    .history_read_data     (history_read_data)
  );

  // ==========================================================================
  // Edge count and checks
  // ==========================================================================

  int edge_count = 0;
  int failures = 0;
  int expect_restore = 3;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL at edge %0d: %s", edge_count, message);
  endtask

  // ==========================================================================
  // Reference contents
  // ==========================================================================

  logic [223:0] model_word [8][32];
  logic [223:0] written [8][32][$];
  logic         model_valid [8][32];

  function automatic logic [223:0] expected_word(input int beam, input int subband);
    return model_valid[beam][subband] ? model_word[beam][subband] : '0;
  endfunction

  function automatic logic [223:0] pattern(input int beam, input int subband, input int seed);
    logic [223:0] word;
    for (int i = 0; i < 7; i++) begin
      word[32*i +: 32] = 32'(seed * 32'h01000193 + beam * 32'h00100001 + subband * 32'h00000101 + i * 32'h11110000);
    end
    return word;
  endfunction

  // ==========================================================================
  // Weight port monitor
  // ==========================================================================

  // One entry per word: presented after edge, beam, subband, data
  int           port_edge [$];
  int           port_beam [$];
  int           port_subband [$];
  logic [223:0] port_data [$];

  // Last word delivered for each beam and subband
  logic [223:0] delivered [8][32];

  always @(posedge clk) begin
    if (reset_port === 1'b0 && weight_valid === 1'b1) begin
      port_edge.push_back(edge_count - 1);
      port_beam.push_back(int'(weight_beam));
      port_subband.push_back(int'(weight_subband));
      port_data.push_back(weight_data);
      delivered[weight_beam][weight_subband] = weight_data;
    end
  end

  // A flush write must be accepted within two cycles
  int write_wait = 0;

  always @(posedge clk) begin
    if (history_write_valid && !history_write_ready) begin
      write_wait++;
      if (write_wait > 2) begin
        fail($sformatf("flush write waited %0d cycles", write_wait));
      end
    end else begin
      write_wait = 0;
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns the edge that samples the strobe
  task automatic strobe(input int beam, output int sample_edge);
    @(negedge clk);
    beam_strobe = 1'b1;
    beam_index  = 3'(beam);
    sample_edge = edge_count;
    @(negedge clk);
    beam_strobe = 1'b0;
  endtask

  // The model takes the word at the handshake
  task automatic flush_write(input int beam, input int subband, input logic [223:0] word);
    @(negedge clk);
    history_write_valid   = 1'b1;
    history_write_beam    = 3'(beam);
    history_write_subband = 5'(subband);
    history_write_data    = word;
    while (history_write_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
    model_word[beam][subband]  = word;
    model_valid[beam][subband] = 1'b1;
    written[beam][subband].push_back(word);
    @(negedge clk);
    history_write_valid = 1'b0;
  endtask

  // True when the word is zero or was written to that place since reset
  function automatic bit known_word(input int beam, input int subband, input logic [223:0] word);
    if (word === '0) begin
      return 1'b1;
    end
    foreach (written[beam][subband][n]) begin
      if (written[beam][subband][n] === word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic finish_estimate(input int beam);
    @(negedge clk);
    estimate_done = 1'b1;
    estimate_beam = 3'(beam);
    @(negedge clk);
    estimate_done = 1'b0;
  endtask

  task automatic config_read(input int beam, input int subband, input int part,
                             output logic [31:0] data, output int latency);
    int start;
    @(negedge clk);
    history_read_request = 1'b1;
    history_read_beam    = 3'(beam);
    history_read_subband = 5'(subband);
    history_read_word    = 3'(part);
    start = edge_count;
    @(negedge clk);
    history_read_request = 1'b0;
    while (history_read_valid !== 1'b1) begin
      @(negedge clk);
      if (edge_count - start > 40) begin
        fail("configuration read never answered");
        break;
      end
    end
    data    = history_read_data;
    latency = edge_count - start;
  endtask

  task automatic clear_port_log();
    port_edge.delete();
    port_beam.delete();
    port_subband.delete();
    port_data.delete();
  endtask

  // Checks a complete stream of one beam in the log, starting at entry first
  task automatic check_stream(input int first, input int beam, input int start_edge, input string name);
    if (port_edge.size() < first + 32) begin
      fail($sformatf("%s: only %0d words", name, port_edge.size() - first));
      return;
    end
    for (int s = 0; s < 32; s++) begin
      int n = first + s;
      if (port_beam[n] != beam || port_subband[n] != s) begin
        fail($sformatf("%s: word %0d is beam %0d subband %0d", name, s, port_beam[n], port_subband[n]));
      end
      if (port_data[n] !== expected_word(beam, s)) begin
        fail($sformatf("%s: data of beam %0d subband %0d", name, beam, s));
      end
      if (start_edge >= 0 && port_edge[n] != start_edge + s) begin
        fail($sformatf("%s: subband %0d presented after edge %0d, expected %0d", name, s, port_edge[n], start_edge + s));
      end
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int sample_edge;
  int second_edge;
  int restore_cycles;
  int first;
  int latency;
  int latency_max;
  logic [31:0] read_value;
  logic [223:0] old_word [32];

  task automatic reset_engine();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 32; s++) begin
        model_valid[b][s] = 1'b0;
      end
    end
  endtask

  initial begin
    if ($value$plusargs("expect_restore=%d", expect_restore)) begin
      $display("expecting a restore latency of %0d", expect_restore);
    end
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 32; s++) begin
        model_valid[b][s] = 1'b0;
        model_word[b][s]  = '0;
      end
    end
    reset_engine();

    // Restore of every beam before any estimate gives zero words
    for (int b = 0; b < 8; b++) begin
      clear_port_log();
      strobe(b, sample_edge);
      wait_cycles(40);
      check_stream(0, b, sample_edge + expect_restore, $sformatf("restore of empty beam %0d", b));
      if (port_edge.size() != 32) begin
        fail($sformatf("restore of beam %0d sent %0d words", b, port_edge.size()));
      end
    end
    restore_cycles = port_edge[0] - sample_edge;
    $display("restore_cycles %0d", restore_cycles);

    // Re-estimate of another beam sends no stream
    clear_port_log();
    for (int s = 0; s < 32; s++) begin
      flush_write(5, s, pattern(5, s, 1));
    end
    finish_estimate(5);
    wait_cycles(50);
    if (port_edge.size() != 0) begin
      fail("update stream for a beam that is not active");
    end

    // Restore of the written beam
    clear_port_log();
    strobe(5, sample_edge);
    wait_cycles(40);
    check_stream(0, 5, sample_edge + expect_restore, "restore of beam 5");

    // Partial re-estimate of the active beam: update stream of all 32 words
    clear_port_log();
    for (int s = 0; s < 16; s++) begin
      flush_write(5, s, pattern(5, s, 2));
    end
    finish_estimate(5);
    wait_cycles(45);
    check_stream(0, 5, -1, "update stream of beam 5");
    if (port_edge.size() == 32 && port_edge[31] - port_edge[0] != 31) begin
      fail("update stream is not contiguous");
    end
    if (port_edge.size() > 0) begin
      $display("update stream starts %0d edges after estimate_done", port_edge[0] - (edge_count - 45));
    end

    // Beam 6 with subband 3 never written keeps a clear valid bit
    for (int s = 0; s < 32; s++) begin
      if (s != 3) begin
        flush_write(6, s, pattern(6, s, 3));
      end
    end
    finish_estimate(6);
    clear_port_log();
    strobe(6, sample_edge);
    wait_cycles(40);
    check_stream(0, 6, sample_edge + expect_restore, "restore of beam 6 without subband 3");

    // Strobe during a restore abandons it
    clear_port_log();
    strobe(5, sample_edge);
    wait_cycles(8);
    strobe(6, second_edge);
    wait_cycles(45);
    first = 0;
    while (first < port_edge.size() && port_beam[first] == 5) begin
      if (port_edge[first] > second_edge) begin
        fail("word of the abandoned restore after the strobe");
      end
      first++;
    end
    if (first == 32) begin
      fail("abandoned restore sent all its words");
    end
    check_stream(first, 6, second_edge + expect_restore, "restore after an abandoned restore");
    if (port_edge.size() != first + 32) begin
      fail("extra words after the second restore");
    end

    // Strobe cancels a running update stream
    clear_port_log();
    for (int s = 0; s < 32; s++) begin
      flush_write(6, s, pattern(6, s, 4));
    end
    finish_estimate(6);
    wait_cycles(12);
    strobe(2, second_edge);
    wait_cycles(50);
    first = 0;
    while (first < port_edge.size() && port_beam[first] == 6) begin
      first++;
    end
    if (first == 0 || first >= 32) begin
      fail($sformatf("running update stream not cut by the strobe (%0d words)", first));
    end
    check_stream(first, 2, second_edge + expect_restore, "restore after a cancelled update stream");
    if (port_edge.size() != first + 32) begin
      fail("cancelled update stream resumed");
    end

    // Strobe cancels a waiting update stream
    clear_port_log();
    strobe(6, sample_edge);
    wait_cycles(4);
    for (int s = 0; s < 4; s++) begin
      flush_write(6, s, pattern(6, s, 5));
    end
    finish_estimate(6);
    wait_cycles(2);
    strobe(3, second_edge);
    wait_cycles(80);
    if (port_edge.size() == 0 || port_beam[port_edge.size() - 1] != 3) begin
      fail("waiting update stream not cancelled");
    end
    first = 0;
    for (int n = 0; n < port_edge.size(); n++) begin
      if (port_edge[n] > second_edge) begin
        first++;
        if (port_beam[n] == 6) begin
          fail("word of beam 6 after the strobe to beam 3");
          break;
        end
      end
    end
    if (first != 32) begin
      fail($sformatf("%0d words after the strobe that cancels a waiting update stream", first));
    end

    // Update stream waits for a running restore
    clear_port_log();
    strobe(4, sample_edge);
    for (int s = 28; s < 32; s++) begin
      flush_write(4, s, pattern(4, s, 6));
    end
    finish_estimate(4);
    wait_cycles(80);
    check_stream(0, 4, -1, "restore before the update stream");
    if (port_edge.size() != 64) begin
      fail($sformatf("restore and update stream gave %0d words", port_edge.size()));
    end else begin
      check_stream(32, 4, -1, "update stream after the restore");
      if (port_edge[32] <= port_edge[31]) begin
        fail("update stream overlapped the restore");
      end
    end
    for (int s = 0; s < 32; s++) begin
      if (delivered[4][s] !== expected_word(4, s)) begin
        fail($sformatf("last word delivered for beam 4 subband %0d is stale", s));
      end
    end

    // Flush writes during a restore of the same beam: every restored word is
    // the old or the new one, and the update stream ends with the new ones
    for (int s = 0; s < 32; s++) begin
      old_word[s] = expected_word(4, s);
    end
    clear_port_log();
    strobe(4, sample_edge);
    for (int s = 0; s < 32; s++) begin
      flush_write(4, s, pattern(4, s, 7));
    end
    finish_estimate(4);
    wait_cycles(80);
    check_stream(32, 4, -1, "update stream after writes during a restore");
    for (int n = 0; n < 32 && n < port_edge.size(); n++) begin
      if (port_data[n] !== old_word[n] && port_data[n] !== expected_word(4, n)) begin
        fail($sformatf("restored word of subband %0d is neither old nor new", n));
      end
    end
    for (int s = 0; s < 32; s++) begin
      if (delivered[4][s] !== expected_word(4, s)) begin
        fail($sformatf("beam 4 subband %0d stale after writes during a restore", s));
      end
    end

    // The last flush write is still waiting for its bank when the re-estimate
    // ends and a strobe to the same beam follows. The new word must still
    // reach the port.
    wait_cycles(40);
    clear_port_log();
    @(negedge clk);
    beam_strobe = 1'b1;
    beam_index  = 3'd4;
    sample_edge = edge_count;
    @(negedge clk);
    beam_strobe = 1'b0;
    while (edge_count < sample_edge + 8) @(negedge clk);
    history_write_valid   = 1'b1;
    history_write_beam    = 3'd4;
    history_write_subband = 5'd0;
    history_write_data    = pattern(4, 0, 11);
    @(negedge clk);
    if (history_write_ready !== 1'b0) begin
      fail("flush write not accepted");
    end
    history_write_valid = 1'b0;
    model_word[4][0]  = pattern(4, 0, 11);
    model_valid[4][0] = 1'b1;
    written[4][0].push_back(pattern(4, 0, 11));
    estimate_done = 1'b1;
    estimate_beam = 3'd4;
    beam_strobe   = 1'b1;
    beam_index    = 3'd4;
    @(negedge clk);
    estimate_done = 1'b0;
    beam_strobe   = 1'b0;
    wait_cycles(80);
    if (delivered[4][0] !== expected_word(4, 0)) begin
      fail("word written while the re-estimate ended never reached the port");
    end

    // Strobe and end of a re-estimate in one cycle. The strobe acts one edge
    // after its pin, so estimate_done follows the pin by one cycle here.
    clear_port_log();
    flush_write(1, 9, pattern(1, 9, 8));
    wait_cycles(3);
    @(negedge clk);
    beam_strobe   = 1'b1;
    beam_index    = 3'd1;
    @(negedge clk);
    beam_strobe   = 1'b0;
    estimate_done = 1'b1;
    estimate_beam = 3'd1;
    @(negedge clk);
    estimate_done = 1'b0;
    wait_cycles(80);
    if (port_edge.size() != 64) begin
      fail($sformatf("strobe to the estimated beam gave %0d words, expected 64", port_edge.size()));
    end
    clear_port_log();
    flush_write(1, 10, pattern(1, 10, 8));
    wait_cycles(3);
    @(negedge clk);
    beam_strobe   = 1'b1;
    beam_index    = 3'd2;
    @(negedge clk);
    beam_strobe   = 1'b0;
    estimate_done = 1'b1;
    estimate_beam = 3'd1;
    @(negedge clk);
    estimate_done = 1'b0;
    wait_cycles(80);
    if (port_edge.size() != 32) begin
      fail($sformatf("strobe to another beam gave %0d words, expected 32", port_edge.size()));
    end

    // Configuration reads, idle and during a restore
    latency_max = 0;
    for (int n = 0; n < 24; n++) begin
      automatic int b = (n * 5) % 8;
      automatic int s = (n * 11) % 32;
      automatic int p = n % 8;
      if (n == 12) begin
        strobe(6, sample_edge);
      end
      config_read(b, s, p, read_value, latency);
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (p == 7 && read_value !== 32'd0) begin
        fail("part 7 not zero");
      end
      if (p < 7 && read_value !== expected_word(b, s)[32*p +: 32]) begin
        fail($sformatf("configuration read of beam %0d subband %0d part %0d", b, s, p));
      end
    end
    $display("configuration read latency at most %0d edges", latency_max);

    // Configuration read against flush writes on every bank
    fork
      begin
        for (int s = 0; s < 32; s++) begin
          flush_write(7, s, pattern(7, s, 9));
        end
      end
      begin
        wait_cycles(3);
        for (int n = 0; n < 8; n++) begin
          config_read(3, n, 0, read_value, latency);
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
      end
    join
    $display("configuration read latency with writes at most %0d edges", latency_max);
    if (latency_max > 8) begin
      fail("configuration read took longer than 8 edges");
    end

    // Random strobes, flush writes, ends of re-estimates and reads. Every word
    // seen at the port or the window must be one that its place has held.
    clear_port_log();
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          wait_cycles($urandom_range(5, 50));
          strobe($urandom_range(0, 7), sample_edge);
        end
      end
      begin
        for (int n = 0; n < 600; n++) begin
          automatic int b = $urandom_range(0, 7);
          automatic int s = $urandom_range(0, 31);
          wait_cycles($urandom_range(0, 2));
          flush_write(b, s, pattern(b, s, 100 + n));
          if ($urandom_range(0, 19) == 0) begin
            finish_estimate($urandom_range(0, 3) == 0 ? $urandom_range(0, 7) : int'(dut.active_beam_q));
          end
        end
      end
      begin
        for (int n = 0; n < 300; n++) begin
          automatic int b = $urandom_range(0, 7);
          automatic int s = $urandom_range(0, 31);
          automatic int p = $urandom_range(0, 6);
          wait_cycles($urandom_range(0, 3));
          config_read(b, s, p, read_value, latency);
          if (read_value !== 32'd0) begin
            automatic bit found = 1'b0;
            foreach (written[b][s][k]) begin
              if (written[b][s][k][32*p +: 32] === read_value) found = 1'b1;
            end
            if (!found) begin
              fail($sformatf("window read of beam %0d subband %0d part %0d gave an unknown value", b, s, p));
            end
          end
        end
      end
    join
    wait_cycles(80);
    for (int n = 0; n < port_edge.size(); n++) begin
      if (!known_word(port_beam[n], port_subband[n], port_data[n])) begin
        fail($sformatf("port word of beam %0d subband %0d after edge %0d was never written there",
                       port_beam[n], port_subband[n], port_edge[n]));
      end
    end
    $display("random traffic: %0d port words checked", port_edge.size());

    // Reset in mid-stream clears the valid bits and the port
    strobe(7, sample_edge);
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b0;
    sample_edge = edge_count;
    wait_cycles(4);
    if (weight_valid !== 1'b0) begin
      fail("weight_valid high during reset");
    end
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(5);
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 32; s++) begin
        model_valid[b][s] = 1'b0;
      end
    end
    clear_port_log();
    strobe(7, sample_edge);
    wait_cycles(40);
    check_stream(0, 7, sample_edge + expect_restore, "restore after reset");

    if (failures == 0) begin
      $display("PASS weight_history_tb");
    end else begin
      $display("FAIL weight_history_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL weight_history_tb: watchdog");
    $finish;
  end

endmodule
