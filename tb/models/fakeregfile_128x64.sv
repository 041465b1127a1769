// ============================================================================
// fakeregfile_128x64.sv : behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0]   memory [128];

  // ==========================================================================
  // Edge counts for the read-modify-write figure
  // ==========================================================================

  // Both pins see the same clock, so each keeps its own count of edges and
  // the two counts stay equal.
  int unsigned   read_edges;
  int unsigned   write_edges;
  int unsigned   read_edge_of   [128];
  bit            read_seen      [128];

  initial begin
    read_edges  = 0;
    write_edges = 0;
    for (int address = 0; address < 128; address++) begin
      read_seen[address] = 1'b0;
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  always @(posedge rclk) begin
    read_edges <= read_edges + 1;
    if (ren_in === 1'b1) begin
      // A read of the word being written in the same edge returns unknown data.
      if (wen_in === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= 'x;
        bench_probe_pkg::bank_collisions = bench_probe_pkg::bank_collisions + 1;
      end else begin
        rdata_out <= memory[raddr_in];
      end
      read_edge_of[raddr_in] <= read_edges;
      read_seen[raddr_in]    <= 1'b1;
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  always @(posedge wclk) begin
    write_edges <= write_edges + 1;
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_seen[waddr_in]) begin
        if (write_edges - read_edge_of[waddr_in] > bench_probe_pkg::rmw_cycles_max) begin
          bench_probe_pkg::rmw_cycles_max = write_edges - read_edge_of[waddr_in];
        end
        bench_probe_pkg::rmw_writes = bench_probe_pkg::rmw_writes + 1;
      end
    end else if (wen_in !== 1'b0) begin
      for (int address = 0; address < 128; address++) begin
        memory[address] <= 'x;
      end
    end
  end

endmodule
