// ============================================================================
// config_port_tb.sv : unit test of the configuration port
// ============================================================================

`timescale 1ns/1ps

module config_port_tb;

  import nulling_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reset_port;
  logic         reset_core;

  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [31:0]  cfg_out_data;

  logic         capture_enable;
  logic [15:0]  burst_gap;
  logic         clear_surplus;
  logic         clear_early;
  logic         clear_disabled;
  logic         clear_discarded;
  logic [15:0]  dropped_pilots = 16'h1111;
  logic [15:0]  early_pilots = 16'h2222;
  logic [15:0]  disabled_pilots = 16'h3333;
  logic         burst_open = 1'b0;
  logic         capture_quiet = 1'b0;
  logic         burst_discarded = 1'b0;

  logic [FORGET_W-1:0] forget;
  logic [D_W-1:0]      diag_init;
  logic [2:0]          est_beam;
  logic                busy = 1'b0;
  logic [15:0]         last_reestimate_cycles = 16'd20817;
  logic [31:0]         overflow_mask = 32'd0;
  logic [31:0]         estimated_mask = 32'hFFFF_FFFF;

  logic         history_read_request;
  logic [2:0]   history_read_beam;
  logic [4:0]   history_read_subband;
  logic [2:0]   history_read_word;
  logic         history_read_valid;
  logic [31:0]  history_read_data;

  logic         factor_read_request;
  logic [3:0]   factor_read_bank;
  logic [6:0]   factor_read_address;
  logic         factor_read_valid = 1'b0;
  logic [63:0]  factor_read_data = '0;

  logic         history_write_valid = 1'b0;
  logic [2:0]   history_write_beam = '0;
  logic [4:0]   history_write_subband = '0;
  logic [223:0] history_write_data = '0;
  logic         history_write_ready;

  always #0.5 clk = !clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_port (reset_port),
    .reset_core (reset_core)
  );

  config_port dut (
    .clk                    (clk),
    .reset_port             (reset_port),
    .reset_core             (reset_core),
    .test_enable            (1'b0),
    .cfg_in_valid           (cfg_in_valid),
    .cfg_in_ready           (cfg_in_ready),
    .cfg_in_data            (cfg_in_data),
    .cfg_out_valid          (cfg_out_valid),
    .cfg_out_ready          (cfg_out_ready),
    .cfg_out_data           (cfg_out_data),
    .capture_enable         (capture_enable),
    .burst_gap              (burst_gap),
    .clear_surplus          (clear_surplus),
    .clear_early            (clear_early),
    .clear_disabled         (clear_disabled),
    .clear_discarded        (clear_discarded),
    .dropped_pilots         (dropped_pilots),
    .early_pilots           (early_pilots),
    .disabled_pilots        (disabled_pilots),
    .burst_open             (burst_open),
    .capture_quiet          (capture_quiet),
    .burst_discarded        (burst_discarded),
    .forget                 (forget),
    .diag_init              (diag_init),
    .est_beam               (est_beam),
    .busy                   (busy),
    .last_reestimate_cycles (last_reestimate_cycles),
    .overflow_mask          (overflow_mask),
    .estimated_mask         (estimated_mask),
    .history_read_request   (history_read_request),
    .history_read_beam      (history_read_beam),
    .history_read_subband   (history_read_subband),
    .history_read_word      (history_read_word),
    .history_read_valid     (history_read_valid),
    .history_read_data      (history_read_data),
    .factor_read_request    (factor_read_request),
    .factor_read_bank       (factor_read_bank),
    .factor_read_address    (factor_read_address),
    .factor_read_valid      (factor_read_valid),
    .factor_read_data       (factor_read_data)
  );

  // The real history answers the history window
  weight_history u_weight_history (
    .clk                   (clk),
    .reset_port            (reset_port),
    .reset_core            (reset_core),
    .test_enable           (1'b0),
    .beam_strobe           (1'b0),
    .beam_index            (3'd0),
    .weight_valid          (),
    .weight_beam           (),
    .weight_subband        (),
    .weight_data           (),
    .history_write_valid   (history_write_valid),
    .history_write_beam    (history_write_beam),
    .history_write_subband (history_write_subband),
    .history_write_data    (history_write_data),
    .history_write_ready   (history_write_ready),
    .estimate_done         (1'b0),
    .estimate_beam         (3'd0),
    .history_read_request  (history_read_request),
    .history_read_beam     (history_read_beam),
    .history_read_subband  (history_read_subband),
    .history_read_word     (history_read_word),
    .history_read_valid    (history_read_valid),
    .history_read_data     (history_read_data)
  );

  // ==========================================================================
  // Factor window stand-in: answers 4 cycles after the request, not while busy
  // ==========================================================================

  function automatic logic [63:0] factor_value(input logic [3:0] bank, input logic [6:0] address);
    return {8'hFA, 4'(bank), 13'(address), 7'h55, 32'h0BAD_0000 | {bank, 9'd0, address}};
  endfunction

  int factor_requests = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (factor_read_request === 1'b1) begin
        logic [3:0] bank;
        logic [6:0] address;
        bank    = factor_read_bank;
        address = factor_read_address;
        factor_requests++;
        while (busy) @(posedge clk);
        repeat (3) @(posedge clk);
        factor_read_valid <= 1'b1;
        factor_read_data  <= factor_value(bank, address);
        @(posedge clk);
        factor_read_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Edge count and checks
  // ==========================================================================

  int edge_count = 0;
  int failures = 0;
  int expect_forget = 32'hFFFF;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL at edge %0d: %s", edge_count, message);
  endtask

  task automatic expect_equal(input string name, input longint actual, input longint expected);
    if (actual != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", name, actual, expected));
    end
  endtask

  // Edge after which cfg_in_ready first rises
  int ready_rise = 0;

  always @(posedge clk) begin
    if (ready_rise < 0 && cfg_in_ready === 1'b1) begin
      ready_rise = edge_count - 1;
    end
  end

  // Ready must drop after every transfer
  logic last_transfer = 1'b0;

  always @(posedge clk) begin
    if (last_transfer && cfg_in_ready) begin
      fail("cfg_in_ready high in the cycle after a transfer");
    end
    last_transfer = cfg_in_valid & cfg_in_ready & !reset_port;
  end

  // Response words, with the edge that takes them
  logic [31:0] response_word [$];
  int          response_edge [$];
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  int          ready_pattern = 0;

  always @(posedge clk) begin
    if (reset_port === 1'b0 && cfg_out_valid === 1'b1) begin
      if (held_valid && cfg_out_data !== held_data) begin
        fail("cfg_out_data changed while waiting for ready");
      end
      if (cfg_out_ready) begin
        response_word.push_back(cfg_out_data);
        response_edge.push_back(edge_count);
        held_valid = 1'b0;
      end else begin
        held_valid = 1'b1;
        held_data  = cfg_out_data;
      end
    end else begin
      held_valid = 1'b0;
    end
  end

  // Back-pressure on the return link when ready_pattern is set
  always @(negedge clk) begin
    if (ready_pattern != 0) begin
      cfg_out_ready = ($urandom_range(0, 99) >= ready_pattern);
    end
  end

  // ==========================================================================
  // Sender
  // ==========================================================================

  int input_gaps = 0;
  int last_word_edge;

  task automatic send_word(input logic [31:0] word);
    @(negedge clk);
    if (input_gaps != 0) begin
      repeat ($urandom_range(0, input_gaps)) @(negedge clk);
    end
    cfg_in_valid = 1'b1;
    cfg_in_data  = word;
    while (cfg_in_ready !== 1'b1) begin
      @(negedge clk);
    end
    last_word_edge = edge_count;
    @(posedge clk);
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data  = 32'hDEAD_BEEF;
  endtask

  function automatic logic [31:0] header(input logic [1:0] command, input logic [7:0] tag, input logic [7:0] address);
    return {command, 14'h2A5A, tag, address};
  endfunction

  // Sends a packet and waits for its response of one or two words
  task automatic transact(input logic [1:0] command, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] response, output logic [31:0] value, output int latency);
    logic [7:0] tag = 8'($urandom);
    int words;
    response_word.delete();
    response_edge.delete();
    send_word(header(command, tag, address));
    if (command == 2'd1) begin
      send_word(data);
    end
    words = 1;
    while (response_word.size() < words) begin
      @(negedge clk);
      if (response_word.size() == 1 && response_word[0][31:30] == 2'd2) begin
        words = 2;
      end
      if (edge_count - last_word_edge > 30000) begin
        fail("no response");
        break;
      end
    end
    response = response_word.size() > 0 ? response_word[0] : 32'hFFFF_FFFF;
    value    = response_word.size() > 1 ? response_word[1] : 32'hFFFF_FFFF;
    latency  = response_edge.size() > 0 ? response_edge[0] - 1 - last_word_edge : -1;
    if (response[15:8] !== tag || response[7:0] !== address) begin
      fail($sformatf("tag or address not echoed: 0x%08h", response));
    end
    if (response[29:20] !== 10'd0) begin
      fail("reserved response bits set");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] response;
    logic [31:0] value;
    int latency;
    transact(2'd1, address, data, response, value, latency);
    expect_equal($sformatf("write status of 0x%02h", address), response[31:16], 16'h4000);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value, output int latency);
    logic [31:0] response;
    transact(2'd2, address, 32'd0, response, value, latency);
    expect_equal($sformatf("read status of 0x%02h", address), response[31:16], 16'h8000);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int latency;
    read_register(address, value, latency);
    expect_equal($sformatf("register 0x%02h", address), value, expected);
  endtask

  task automatic expect_error(input logic [1:0] command, input logic [7:0] address, input logic [3:0] cause);
    logic [31:0] response;
    logic [31:0] value;
    int latency;
    transact(command, address, 32'h1234_5678, response, value, latency);
    expect_equal($sformatf("error response to command %0d at 0x%02h", command, address),
                 {response[31:30], response[19:16]}, {2'd3, cause});
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  logic [31:0] value;
  logic [31:0] response;
  int latency;
  int clear_pulses;
  int start_edge;

  always @(posedge clk) begin
    clear_pulses += int'(clear_surplus) + int'(clear_early) + int'(clear_disabled) + int'(clear_discarded);
  end

  initial begin
    clear_pulses = 0;
    void'($value$plusargs("expect_forget=%h", expect_forget));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Reset values
    expect_register(8'h00, 32'h0000_0001);
    expect_register(8'h01, 32'(expect_forget));
    expect_register(8'h02, 32'h0001_0000);
    expect_register(8'h03, 32'h0000_0000);
    expect_register(8'h04, 32'h0000_0000);
    expect_register(8'h05, 32'h0000_1000);
    expect_register(8'h10, 32'h0000_0000);
    expect_register(8'h12, 32'h0000_0000);
    expect_equal("forget output", forget, 16'hFFFF);
    expect_equal("diag_init output", diag_init, 40'h00_0001_0000);
    expect_equal("capture_enable output", capture_enable, 1);

    // Register access latency
    read_register(8'h04, value, latency);
    expect_equal("register read response edge - last word edge", latency, 2);

    // Writes and read-back, reserved bits dropped
    write_register(8'h00, 32'hFFFF_F0FE);
    expect_equal("capture_enable after write", capture_enable, 0);
    expect_register(8'h00, 32'h0000_0000);
    write_register(8'h00, 32'h0000_0001);
    write_register(8'h01, 32'hABCD_1234);
    expect_register(8'h01, 32'h0000_1234);
    write_register(8'h02, 32'h8765_4321);
    write_register(8'h03, 32'hFFFF_FF9A);
    expect_register(8'h02, 32'h8765_4321);
    expect_register(8'h03, 32'h0000_009A);
    expect_equal("diag_init output", diag_init, 40'h9A_8765_4321);
    write_register(8'h04, 32'hFFFF_FFFD);
    expect_register(8'h04, 32'h0000_0005);
    expect_equal("est_beam output", est_beam, 5);
    write_register(8'h05, 32'h0003_0014);
    expect_register(8'h05, 32'h0000_0014);
    expect_equal("burst_gap output", burst_gap, 16'h0014);
    expect_equal("forget output", forget, 16'h1234);
    write_register(8'h10, 32'hFFFF_FFFF);
    expect_register(8'h10, 32'h0007_1F07);
    write_register(8'h12, 32'hFFFF_FFFF);
    expect_register(8'h12, 32'h000F_7F01);

    // Clear bits give one pulse each and read back as zero
    clear_pulses = 0;
    write_register(8'h00, 32'h0000_0F01);
    repeat (3) @(negedge clk);
    expect_equal("clear pulses", clear_pulses, 4);
    expect_register(8'h00, 32'h0000_0001);

    // Read-only values and STATUS bits
    expect_register(8'h0B, 32'd20817);
    expect_register(8'h0C, 32'h1111);
    expect_register(8'h0D, 32'h2222);
    expect_register(8'h0E, 32'h3333);
    expect_register(8'h08, 32'h0000_0000);
    busy = 1'b1;
    expect_register(8'h08, 32'h0000_0001);
    busy = 1'b0;
    capture_quiet = 1'b1;
    expect_register(8'h08, 32'h0000_0002);
    capture_quiet = 1'b0;
    burst_open = 1'b1;
    expect_register(8'h08, 32'h0000_0004);
    burst_open = 1'b0;
    overflow_mask = 32'h0000_0100;
    expect_register(8'h08, 32'h0000_0008);
    expect_register(8'h09, 32'h0000_0100);
    overflow_mask = 32'd0;
    estimated_mask = 32'h7FFF_FFFF;
    expect_register(8'h08, 32'h0000_0010);
    expect_register(8'h0A, 32'h7FFF_FFFF);
    estimated_mask = 32'hFFFF_FFFF;
    burst_discarded = 1'b1;
    expect_register(8'h08, 32'h0000_0020);
    burst_discarded = 1'b0;

    // Errors
    expect_error(2'd1, 8'h08, 4'd3);
    expect_error(2'd1, 8'h11, 4'd3);
    expect_error(2'd2, 8'h06, 4'd2);
    expect_error(2'd1, 8'h14, 4'd2);
    expect_error(2'd2, 8'hFF, 4'd2);
    expect_error(2'd0, 8'h00, 4'd1);
    expect_error(2'd3, 8'h01, 4'd1);
    expect_register(8'h01, 32'h0000_1234);
    write_register(8'h12, 32'h0009_0000);
    expect_error(2'd2, 8'h13, 4'd4);

    // History window through the real history
    for (int s = 0; s < 4; s++) begin
      @(negedge clk);
      history_write_valid   = 1'b1;
      history_write_beam    = 3'd6;
      history_write_subband = 5'(s + 20);
      for (int i = 0; i < 7; i++) begin
        history_write_data[32*i +: 32] = 32'h6000_0000 | 32'(s * 16 + i);
      end
      while (!history_write_ready) @(negedge clk);
      @(negedge clk);
      history_write_valid = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 8; p++) begin
        write_register(8'h10, {13'd0, 3'd6, 3'd0, 5'(s + 20), 5'd0, 3'(p)});
        read_register(8'h11, value, latency);
        expect_equal("history window", value, p == 7 ? 32'd0 : 32'h6000_0000 | 32'(s * 16 + p));
        if (latency > 10) begin
          fail($sformatf("history window answered after edge L+%0d", latency));
        end
      end
    end
    $display("history window response after edge L+%0d", latency);
    write_register(8'h10, {13'd0, 3'd5, 3'd0, 5'd20, 5'd0, 3'd0});
    expect_register(8'h11, 32'd0);

    // Factor window, idle and while busy
    write_register(8'h12, {12'd0, 4'd8, 1'd0, 7'd99, 7'd0, 1'b1});
    expect_register(8'h13, factor_value(4'd8, 7'd99)[63:32]);
    write_register(8'h12, {12'd0, 4'd2, 1'd0, 7'd5, 7'd0, 1'b0});
    read_register(8'h13, value, latency);
    expect_equal("factor window low part", value, factor_value(4'd2, 7'd5)[31:0]);
    $display("factor window response after edge L+%0d", latency);
    busy = 1'b1;
    fork
      begin
        read_register(8'h13, value, latency);
      end
      begin
        repeat (200) @(negedge clk);
        if (response_word.size() != 0) begin
          fail("factor window answered while busy");
        end
        busy = 1'b0;
      end
    join
    if (latency < 200) begin
      fail("factor window did not wait for the re-estimate");
    end

    // Back-pressure on both links
    input_gaps    = 3;
    ready_pattern = 70;
    for (int n = 0; n < 40; n++) begin
      automatic logic [31:0] data = $urandom;
      write_register(8'h02, data);
      expect_register(8'h02, data);
    end
    input_gaps    = 0;
    ready_pattern = 0;
    cfg_out_ready = 1'b1;

    // Reset in mid-packet, then a packet in the first cycle after reset
    send_word(header(2'd1, 8'h33, 8'h01));
    @(negedge clk);
    rst_n = 1'b0;
    start_edge = edge_count;
    repeat (6) @(negedge clk);
    if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
      fail("port not idle during reset");
    end
    rst_n = 1'b1;
    start_edge = edge_count;
    ready_rise = -1;
    read_register(8'h01, value, latency);
    expect_equal("cfg_in_ready rise edge - R", ready_rise - start_edge, 4);
    expect_equal("FORGET after reset", value, 32'h0000_FFFF);
    expect_equal("first transfer edge - R", last_word_edge - start_edge, 5);

    if (failures == 0) begin
      $display("PASS config_port_tb");
    end else begin
      $display("FAIL config_port_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL config_port_tb: watchdog");
    $finish;
  end

endmodule
