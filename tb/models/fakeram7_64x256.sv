// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // A write replaces the whole word, and rd_out shows the word as it was
  // before the edge.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // ==========================================================================
  // History bank probe
  // ==========================================================================

  // The weight history's banks are found by their instance path, which the
  // netlists keep (u_weight_history.g_bank[k]). Capture banks report nothing.
  // The pattern is a variable, not a string parameter, because the
  // sign-off's mutant check reads the model's parameters with a Verilog-2005
  // parser.
  int history_bank = -1;

  initial begin
    string path;
    string pattern;
    path    = $sformatf("%m");
    pattern = "u_weight_history.g_bank[";
    for (int start = 0; start + pattern.len() < path.len(); start++) begin
      if (path.substr(start, start + pattern.len() - 1) == pattern) begin
        history_bank = int'(path[start + pattern.len()]) - int'("0");
      end
    end
  end

  always @(posedge clk) begin
    if (history_bank >= 0 && ce_in === 1'b1 && we_in === 1'b1) begin
      bench_probe_pkg::history_writes.push_back({2'(history_bank), addr_in, wd_in});
    end
  end

endmodule
