// ============================================================================
// reset_sync.sv : reset synchroniser with port and core resets
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_port,
  output logic reset_core
);

  logic sync_first;
  logic sync_second;
  logic reset_request;

  // Synchroniser stages
  always_ff @(posedge clk) begin
    sync_first  <= rst_n;
    sync_second <= sync_first;
  end

  assign reset_request = !sync_second;

  // The port reset asserts one cycle before the core reset and releases one
  // cycle after it, so a port never accepts a transfer that the logic loses.
  always_ff @(posedge clk) begin
    reset_port <= reset_request | reset_core;
    reset_core <= reset_request & reset_port;
  end

endmodule
