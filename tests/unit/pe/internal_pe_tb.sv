// ============================================================================
// internal_pe_tb.sv : internal PE against the model's vectors
// ============================================================================

module internal_pe_tb;
  import nulling_pkg::*;

  localparam int MAX_VECTORS = 65536;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  in_valid;
  logic                  in_update;
  logic                  in_init;
  logic signed [X_W-1:0] in_xr_re;
  logic signed [X_W-1:0] in_xr_im;
  logic signed [X_W-1:0] in_xj_re;
  logic signed [X_W-1:0] in_xj_im;
  logic signed [R_W-1:0] in_r_re;
  logic signed [R_W-1:0] in_r_im;
  logic [ROT_W-1:0]      in_rot;
  logic                  out_valid;
  logic                  out_update;
  logic signed [X_W-1:0] out_xj_re;
  logic signed [X_W-1:0] out_xj_im;
  logic signed [R_W-1:0] out_r_re;
  logic signed [R_W-1:0] out_r_im;
  logic                  out_overflow;

  internal_pe u_internal_pe (.*);

  // ==========================================================================
  // Vectors: stimulus in [199:0], expected outputs from bit 224
  // ==========================================================================

  logic [319:0] vectors [MAX_VECTORS];
  int           count;
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
      $fatal(1, "BENCH FAIL missing +vectors or +count");
    end
    if (count > MAX_VECTORS) begin
      $fatal(1, "BENCH FAIL %0d vectors, bench holds %0d", count, MAX_VECTORS);
    end
    $readmemh(path, vectors, 0, count - 1);
  end

  // ==========================================================================
  // Drive one vector a cycle, with random idle cycles
  // ==========================================================================

  int unsigned cycle;
  int unsigned issue_cycle [MAX_VECTORS];
  int          sent;
  int          checked;
  int          errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      reset <= 1'b0;
    end
    in_valid <= 1'b0;
    if (!reset && sent < count && ($urandom_range(0, 7) != 0)) begin
      {in_rot, in_r_im, in_r_re, in_xj_im, in_xj_re, in_xr_im, in_xr_re, in_update, in_init} <= vectors[sent][199:0];
      in_valid           <= 1'b1;
      issue_cycle[sent]  <= cycle;
      sent               <= sent + 1;
    end
  end

  // ==========================================================================
  // Check every result and its latency
  // ==========================================================================

  logic [88:0] expected;
  logic [88:0] actual;

  assign expected = vectors[checked][312:224];
  assign actual   = {out_overflow, out_r_im, out_r_re, out_xj_im, out_xj_re};

  always_ff @(posedge clk) begin
    if (out_valid) begin
      if (cycle - issue_cycle[checked] != LAT_INTERNAL + 1) begin
        $error("BENCH FAIL vector %0d came after %0d cycles", checked, cycle - issue_cycle[checked] - 1);
        errors <= errors + 1;
      end else if (actual !== expected || out_update !== vectors[checked][1]) begin
        if (errors < 10) begin
          $display("BENCH FAIL vector %0d: got %h, model %h", checked, actual, expected);
        end
        errors <= errors + 1;
      end
      checked <= checked + 1;
    end
    if (checked == count && sent == count) begin
      if (errors == 0) begin
        $display("internal_pe: %0d vectors match the model", checked);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d of %0d vectors differ", errors, checked);
      end
      $finish;
    end
    if (cycle > 4 * count + 100) begin
      $display("BENCH FAIL watchdog, %0d of %0d vectors checked", checked, count);
      $finish;
    end
  end

endmodule
