// ============================================================================
// reset_sync_tb.sv : unit test of the reset sequence
// ============================================================================

`timescale 1ns/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_port;
  logic reset_core;

  always #0.5 clk = !clk;

  reset_sync dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_port (reset_port),
    .reset_core (reset_core)
  );

  int edge_count = 0;
  int failures = 0;
  int port_on = -1;
  int core_on = -1;
  int port_off = -1;
  int core_off = -1;
  int low_edge;
  int high_edge;
  int expect_port_on = 2;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Edge after which each reset changes
  always @(negedge clk) begin
    if (reset_port === 1'b1 && port_on < 0) port_on = edge_count - 1;
    if (reset_core === 1'b1 && core_on < 0) core_on = edge_count - 1;
    if (reset_port === 1'b0 && port_on >= 0 && port_off < 0 && high_edge > 0) port_off = edge_count - 1;
    if (reset_core === 1'b0 && core_on >= 0 && core_off < 0 && high_edge > 0) core_off = edge_count - 1;
  end

  task automatic check(input string name, input int actual, input int expected);
    if (actual != expected) begin
      failures++;
      $display("FAIL %s after edge %0d, expected %0d", name, actual, expected);
    end else begin
      $display("%s after edge %0d", name, actual);
    end
  endtask

  initial begin
    void'($value$plusargs("expect_port_on=%d", expect_port_on));
    high_edge = 0;

    // Power-up with rst_n low, then a normal release and a second reset
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    high_edge = edge_count;
    repeat (6) @(negedge clk);
    if (reset_port !== 1'b0 || reset_core !== 1'b0) begin
      failures++;
      $display("FAIL resets still asserted after release");
    end

    port_on = -1;
    core_on = -1;
    port_off = -1;
    core_off = -1;
    high_edge = 0;
    rst_n = 1'b0;
    low_edge = edge_count;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    high_edge = edge_count;
    repeat (6) @(negedge clk);

    check("reset_port asserted F+", port_on - low_edge, expect_port_on);
    check("reset_core asserted F+", core_on - low_edge, 3);
    check("reset_core released R+", core_off - high_edge, 2);
    check("reset_port released R+", port_off - high_edge, 3);

    if (failures == 0) begin
      $display("PASS reset_sync_tb");
    end else begin
      $display("FAIL reset_sync_tb: %0d failures", failures);
    end
    $finish;
  end

endmodule
