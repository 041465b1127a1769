// ============================================================================
// boundary_pe_tb.sv : boundary PE against the model's vectors
// ============================================================================

module boundary_pe_tb;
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
  logic [D_W-1:0]        in_d;
  logic signed [X_W-1:0] in_xr_re;
  logic signed [X_W-1:0] in_xr_im;
  logic [DELTA_W-1:0]    in_delta;
  logic [FORGET_W-1:0]   forget;
  logic [D_W-1:0]        diag_init;
  logic                  d_valid;
  logic [D_W-1:0]        d_new;
  logic                  rot_valid;
  logic                  rot_update;
  logic [ROT_W-1:0]      rot;
  logic [DELTA_W-1:0]    delta_out;

  boundary_pe u_boundary_pe (.*);

  // ==========================================================================
  // Vectors: stimulus in [169:0], expected outputs from bit 192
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
  int          diagonal_checked;
  int          rotation_checked;
  int          errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 4) begin
      reset <= 1'b0;
    end
    in_valid <= 1'b0;
    if (!reset && sent < count && ($urandom_range(0, 7) != 0)) begin
      {diag_init, forget, in_delta, in_xr_im, in_xr_re, in_d, in_update, in_init} <= vectors[sent][169:0];
      in_valid          <= 1'b1;
      issue_cycle[sent] <= cycle;
      sent              <= sent + 1;
    end
  end

  // ==========================================================================
  // Check d' at LAT_DIAG and the rotation at LAT_BOUNDARY
  // ==========================================================================

  logic [ROT_W+DELTA_W-1:0] expected_rotation;
  logic                     expected_update;

  assign expected_rotation = vectors[rotation_checked][192 + D_W +: ROT_W + DELTA_W];
  assign expected_update   = vectors[rotation_checked][1];

  // Flush jobs give no d_valid, so skip them on the diagonal side
  int diagonal_next;
  int diagonal_count;

  always_comb begin
    diagonal_next = diagonal_checked;
    while (diagonal_next < count && !vectors[diagonal_next][1]) begin
      diagonal_next++;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      if (cycle - issue_cycle[diagonal_next] != LAT_DIAG + 1) begin
        $display("BENCH FAIL d of vector %0d came after %0d cycles", diagonal_next,
                 cycle - issue_cycle[diagonal_next] - 1);
        errors <= errors + 1;
      end else if (d_new !== vectors[diagonal_next][192 +: D_W]) begin
        if (errors < 10) begin
          $display("BENCH FAIL d of vector %0d: got %h, model %h", diagonal_next, d_new,
                   vectors[diagonal_next][192 +: D_W]);
        end
        errors <= errors + 1;
      end
      diagonal_checked <= diagonal_next + 1;
      diagonal_count   <= diagonal_count + 1;
    end

    if (rot_valid) begin
      if (cycle - issue_cycle[rotation_checked] != LAT_BOUNDARY + 1) begin
        $display("BENCH FAIL rotation of vector %0d came after %0d cycles", rotation_checked,
                 cycle - issue_cycle[rotation_checked] - 1);
        errors <= errors + 1;
      end else if ({delta_out, rot} !== expected_rotation || rot_update !== expected_update) begin
        if (errors < 10) begin
          $display("BENCH FAIL rotation of vector %0d: got %h, model %h", rotation_checked, {delta_out, rot},
                   expected_rotation);
        end
        errors <= errors + 1;
      end
      rotation_checked <= rotation_checked + 1;
    end

    if (rotation_checked == count && sent == count) begin
      if (errors == 0) begin
        $display("boundary_pe: %0d rotations and %0d diagonal values match the model", rotation_checked,
                 diagonal_count);
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d of %0d vectors differ", errors, rotation_checked);
      end
      $finish;
    end
    if (cycle > 4 * count + 100) begin
      $display("BENCH FAIL watchdog, %0d of %0d vectors checked", rotation_checked, count);
      $finish;
    end
  end

endmodule
