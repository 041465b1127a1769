// ============================================================================
// capture_buffer_tb.sv : unit test of the capture buffer
// ============================================================================

`timescale 1ns/1ps

module capture_buffer_tb;

  import nulling_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reset_port;
  logic         reset_core;

  logic         pilot_valid = 1'b0;
  logic [4:0]   pilot_subband = '0;
  logic [255:0] pilot_data = '0;
  logic [15:0]  burst_gap = 16'd0;
  logic         capture_enable = 1'b1;
  logic         clear_surplus = 1'b0;
  logic         clear_early = 1'b0;
  logic         clear_disabled = 1'b0;
  logic         clear_discarded = 1'b0;
  logic [15:0]  dropped_pilots;
  logic [15:0]  early_pilots;
  logic [15:0]  disabled_pilots;
  logic         burst_open;
  logic         capture_quiet;
  logic         burst_discarded;
  logic         burst_close;
  logic [31:0]  burst_full;
  logic         capture_release = 1'b0;
  logic         read_request = 1'b0;
  logic [4:0]   read_subband = '0;
  logic [3:0]   read_index = '0;
  logic         read_valid;
  logic [255:0] read_data;

  always #0.5 clk = !clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_port (reset_port),
    .reset_core (reset_core)
  );

  capture_buffer dut (
    .clk             (clk),
    .reset_port      (reset_port),
    .reset_core      (reset_core),
    .test_enable     (1'b0),
    .pilot_valid     (pilot_valid),
    .pilot_subband   (pilot_subband),
    .pilot_data      (pilot_data),
    .burst_gap       (burst_gap),
    .capture_enable  (capture_enable),
    .clear_surplus   (clear_surplus),
    .clear_early     (clear_early),
    .clear_disabled  (clear_disabled),
    .clear_discarded (clear_discarded),
    .dropped_pilots  (dropped_pilots),
    .early_pilots    (early_pilots),
    .disabled_pilots (disabled_pilots),
    .burst_open      (burst_open),
    .capture_quiet   (capture_quiet),
    .burst_discarded (burst_discarded),
    .burst_close     (burst_close),
    .burst_full      (burst_full),
    .capture_release (capture_release),
    .read_request    (read_request),
    .read_subband    (read_subband),
    .read_index      (read_index),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  // ==========================================================================
  // Edge count, checks and monitors
  // ==========================================================================

  int edge_count = 0;
  int failures = 0;
  int expect_latency = LAT_CAPTURE;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL at edge %0d: %s", edge_count, message);
  endtask

  task automatic expect_equal(input string name, input longint actual, input longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is %0d, expected %0d", name, actual, expected));
    end
  endtask

  // Edge after which each burst_close was presented
  int          close_edge [$];
  logic [31:0] close_mask [$];

  always @(posedge clk) begin
    if (reset_core === 1'b0 && burst_close === 1'b1) begin
      close_edge.push_back(edge_count - 1);
      close_mask.push_back(burst_full);
    end
  end

  // Read responses, tagged with the edge that samples them
  int           response_edge [$];
  logic [255:0] response_data [$];

  always @(posedge clk) begin
    if (reset_core === 1'b0 && read_valid === 1'b1) begin
      response_edge.push_back(edge_count);
      response_data.push_back(read_data);
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  logic [255:0] stored [32][16];

  function automatic logic [255:0] pattern(input int subband, input int index, input int burst);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = 32'(burst * 32'h9E3779B9 + subband * 32'h00010003 + index * 32'h01000100 + i * 32'h10101010);
    end
    return word;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Drives one pilot and returns the edge that samples it
  task automatic send_pilot(input int subband, input logic [255:0] data, output int sample_edge);
    @(negedge clk);
    pilot_valid   = 1'b1;
    pilot_subband = 5'(subband);
    pilot_data    = data;
    sample_edge   = edge_count;
    @(negedge clk);
    pilot_valid   = 1'b0;
    pilot_data    = '0;
  endtask

  // Snapshot counts per subband, sent interleaved on consecutive edges
  task automatic send_burst(input int counts [32], input int burst, output int last_edge);
    int sent [32];
    int more;
    for (int s = 0; s < 32; s++) begin
      sent[s] = 0;
    end
    do begin
      more = 0;
      for (int s = 0; s < 32; s++) begin
        if (sent[s] < counts[s]) begin
          @(negedge clk);
          pilot_valid   = 1'b1;
          pilot_subband = 5'(s);
          pilot_data    = pattern(s, sent[s], burst);
          last_edge     = edge_count;
          if (sent[s] < 16) begin
            stored[s][sent[s]] = pilot_data;
          end
          sent[s]++;
          more = 1;
        end
      end
    end while (more);
    @(negedge clk);
    pilot_valid = 1'b0;
  endtask

  task automatic release_capture();
    @(negedge clk);
    capture_release = 1'b1;
    @(negedge clk);
    capture_release = 1'b0;
  endtask

  // Reads the given slots back-to-back and checks data and latency
  task automatic read_slots(input int subbands [$], input int indices [$], input string name);
    int request_edge [$];
    response_edge.delete();
    response_data.delete();
    for (int n = 0; n < subbands.size(); n++) begin
      @(negedge clk);
      read_request = 1'b1;
      read_subband = 5'(subbands[n]);
      read_index   = 4'(indices[n]);
      request_edge.push_back(edge_count);
    end
    @(negedge clk);
    read_request = 1'b0;
    wait_cycles(LAT_CAPTURE + 3);
    if (response_edge.size() != subbands.size()) begin
      fail($sformatf("%s: %0d responses for %0d requests", name, response_edge.size(), subbands.size()));
      return;
    end
    for (int n = 0; n < subbands.size(); n++) begin
      if (response_edge[n] - request_edge[n] != expect_latency) begin
        fail($sformatf("%s: latency %0d", name, response_edge[n] - request_edge[n]));
      end
      if (response_data[n] !== stored[subbands[n]][indices[n]]) begin
        fail($sformatf("%s: data of subband %0d index %0d", name, subbands[n], indices[n]));
      end
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  int counts [32];
  int last_edge;
  int edge_a;
  int edge_b;
  int subbands [$];
  int indices [$];

  initial begin
    void'($value$plusargs("expect_latency=%d", expect_latency));
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(6);

    // Full burst, then one surplus and two early pilots
    burst_gap = 16'd0;
    for (int s = 0; s < 32; s++) counts[s] = 16;
    counts[31] = 15;
    send_burst(counts, 1, last_edge);
    @(negedge clk);
    pilot_valid   = 1'b1;
    pilot_subband = 5'd31;
    pilot_data    = pattern(31, 15, 1);
    stored[31][15] = pilot_data;
    last_edge     = edge_count;
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      pilot_subband = 5'(5 + n);
      pilot_data    = pattern(5 + n, 16, 1);
    end
    @(negedge clk);
    pilot_valid = 1'b0;
    wait_cycles(2);
    if (close_edge.size() != 1) begin
      fail($sformatf("%0d burst closes for a full burst", close_edge.size()));
    end else begin
      expect_equal("full close edge - last pilot edge", close_edge[0] - last_edge, 2);
      expect_equal("full burst mask", close_mask[0], 32'hFFFF_FFFF);
    end
    expect_equal("quiet after full burst", capture_quiet, 1);
    expect_equal("surplus pilot after the completing one", dropped_pilots, 1);
    expect_equal("early pilots after the close", early_pilots, 2);

    // Scheduler reads every slot in a scattered order
    for (int n = 0; n < 512; n++) begin
      subbands.push_back((n * 7) % 32);
      indices.push_back((n * 13 + n / 32) % 16);
    end
    read_slots(subbands, indices, "full burst read");

    // The early counter stops at 65,535
    @(negedge clk);
    pilot_valid   = 1'b1;
    pilot_subband = 5'd1;
    repeat (65540) @(negedge clk);
    pilot_valid = 1'b0;
    wait_cycles(2);
    expect_equal("early counter at its limit", early_pilots, 16'hFFFF);

    // Release, then a burst with one subband over-full and a gap close
    release_capture();
    expect_equal("quiet after release", capture_quiet, 0);
    @(negedge clk);
    clear_surplus = 1'b1;
    clear_early   = 1'b1;
    @(negedge clk);
    clear_surplus = 1'b0;
    clear_early   = 1'b0;
    @(negedge clk);
    expect_equal("surplus after clear", dropped_pilots, 0);
    expect_equal("early after clear", early_pilots, 0);

    burst_gap = 16'd20;
    close_edge.delete();
    close_mask.delete();
    for (int s = 0; s < 32; s++) counts[s] = (s < 10) ? 16 : 5;
    counts[3] = 18;
    send_burst(counts, 2, last_edge);
    wait_cycles(30);
    expect_equal("surplus pilots", dropped_pilots, 2);
    if (close_edge.size() != 1) begin
      fail($sformatf("%0d burst closes for a gap close", close_edge.size()));
    end else begin
      expect_equal("gap close edge - last pilot edge", close_edge[0] - last_edge, 21);
      expect_equal("gap close mask", close_mask[0], 32'h0000_03FF);
    end
    subbands.delete();
    indices.delete();
    for (int n = 0; n < 16; n++) begin
      subbands.push_back(n % 10);
      indices.push_back(n);
    end
    subbands.push_back(20);
    indices.push_back(4);
    read_slots(subbands, indices, "partial burst read");

    // A pilot at the last edge of the gap keeps the burst open
    release_capture();
    close_edge.delete();
    close_mask.delete();
    for (int s = 0; s < 32; s++) counts[s] = (s == 0) ? 16 : 0;
    send_burst(counts, 3, last_edge);
    wait_cycles(20 - 2);
    send_pilot(1, pattern(1, 0, 3), edge_a);
    expect_equal("gap pilot edge", edge_a - last_edge, 20);
    wait_cycles(30);
    if (close_edge.size() != 1) begin
      fail("gap close with a pilot at its last edge");
    end else begin
      expect_equal("gap restart close edge", close_edge[0] - edge_a, 21);
    end

    // A pilot at the first edge after the gap is early
    expect_equal("early before the gap pilot", early_pilots, 0);
    release_capture();
    close_edge.delete();
    close_mask.delete();
    send_burst(counts, 4, last_edge);
    wait_cycles(20 - 1);
    send_pilot(2, pattern(2, 0, 4), edge_b);
    expect_equal("late pilot edge", edge_b - last_edge, 21);
    wait_cycles(3);
    expect_equal("early pilot after the gap", early_pilots, 1);

    // A gap close with no full subband discards the burst
    release_capture();
    close_edge.delete();
    close_mask.delete();
    for (int s = 0; s < 32; s++) counts[s] = 3;
    send_burst(counts, 5, last_edge);
    wait_cycles(30);
    expect_equal("closes of a discarded burst", close_edge.size(), 0);
    expect_equal("discarded", burst_discarded, 1);
    expect_equal("quiet after a discard", capture_quiet, 0);
    expect_equal("open after a discard", burst_open, 0);
    @(negedge clk);
    clear_discarded = 1'b1;
    @(negedge clk);
    clear_discarded = 1'b0;
    @(negedge clk);
    expect_equal("discarded after clear", burst_discarded, 0);

    // Lowering BURST_GAP below the idle time closes the burst at once
    burst_gap = 16'd0;
    close_edge.delete();
    close_mask.delete();
    for (int s = 0; s < 32; s++) counts[s] = (s == 7) ? 16 : 2;
    send_burst(counts, 9, last_edge);
    wait_cycles(60);
    expect_equal("closes with the gap close off", close_edge.size(), 0);
    @(negedge clk);
    burst_gap = 16'd10;
    edge_a = edge_count;
    wait_cycles(5);
    if (close_edge.size() != 1) begin
      fail("no close after lowering BURST_GAP");
    end else begin
      expect_equal("close mask after lowering BURST_GAP", close_mask[0], 32'h0000_0080);
      if (close_edge[0] - edge_a > 3) begin
        fail($sformatf("close %0d edges after lowering BURST_GAP", close_edge[0] - edge_a));
      end
    end
    release_capture();

    // Disabled capture counts a pilot for a full subband as disabled only
    burst_gap = 16'd0;
    for (int s = 0; s < 32; s++) counts[s] = (s == 9) ? 16 : 0;
    send_burst(counts, 10, last_edge);
    wait_cycles(2);
    capture_enable = 1'b0;
    edge_a = dropped_pilots;
    send_pilot(9, pattern(9, 16, 10), edge_b);
    wait_cycles(2);
    expect_equal("surplus while disabled", dropped_pilots, edge_a);
    expect_equal("disabled with a full subband", disabled_pilots, 1);
    capture_enable = 1'b1;
    @(negedge clk);
    clear_disabled = 1'b1;
    @(negedge clk);
    clear_disabled = 1'b0;

    // The surplus counter stops at 65,535
    @(negedge clk);
    pilot_valid   = 1'b1;
    pilot_subband = 5'd9;
    repeat (65540) @(negedge clk);
    pilot_valid = 1'b0;
    wait_cycles(2);
    expect_equal("surplus counter at its limit", dropped_pilots, 16'hFFFF);
    burst_gap = 16'd5;
    wait_cycles(10);
    expect_equal("quiet after closing the over-full burst", capture_quiet, 1);
    release_capture();

    // Capture disabled
    capture_enable = 1'b0;
    for (int s = 0; s < 32; s++) counts[s] = 1;
    send_burst(counts, 6, last_edge);
    wait_cycles(2);
    expect_equal("disabled pilots", disabled_pilots, 32);
    expect_equal("open while disabled", burst_open, 0);
    capture_enable = 1'b1;
    @(negedge clk);
    clear_disabled = 1'b1;
    @(negedge clk);
    clear_disabled = 1'b0;
    @(negedge clk);
    expect_equal("disabled after clear", disabled_pilots, 0);

    // Reset in mid-burst discards the counts
    burst_gap = 16'd0;
    close_edge.delete();
    close_mask.delete();
    for (int s = 0; s < 32; s++) counts[s] = 8;
    send_burst(counts, 7, last_edge);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(4);
    expect_equal("open after reset", burst_open, 0);
    for (int s = 0; s < 32; s++) counts[s] = 16;
    send_burst(counts, 8, last_edge);
    wait_cycles(4);
    if (close_edge.size() != 1) begin
      fail("full burst after a reset in mid-burst");
    end else begin
      expect_equal("close after reset", close_edge[0] - last_edge, 2);
    end
    subbands.delete();
    indices.delete();
    for (int n = 0; n < 32; n++) begin
      subbands.push_back(n);
      indices.push_back(15 - n % 16);
    end
    read_slots(subbands, indices, "read after reset");

    if (failures == 0) begin
      $display("PASS capture_buffer_tb");
    end else begin
      $display("FAIL capture_buffer_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL capture_buffer_tb: watchdog");
    $finish;
  end

endmodule
