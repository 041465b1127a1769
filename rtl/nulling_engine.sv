// ============================================================================
// nulling_engine.sv : self-interference nulling engine, top level
// ============================================================================

module nulling_engine
  import nulling_pkg::*;
#(
  parameter int INTERNAL_PES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // Pilot port, west edge
  input  logic         pilot_valid,
  input  logic [4:0]   pilot_subband,
  input  logic [255:0] pilot_data,

  // Weight port, east edge
  output logic         weight_valid,
  output logic [2:0]   weight_beam,
  output logic [4:0]   weight_subband,
  output logic [223:0] weight_data,

  // Configuration link, south edge
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,

  // Beam switch, south edge below the history
  input  logic         beam_strobe,
  input  logic [2:0]   beam_index,

  // Scan, north edge
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_port;
  logic reset_core;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_port (reset_port),
    .reset_core (reset_core)
  );

  // Chains are stitched in the layout, where each scan_out gets its last flop
  assign scan_out = '0;

  // ==========================================================================
  // Nets between the units
  // ==========================================================================

  // Configuration
  logic                                 capture_enable;
  logic [15:0]                          burst_gap;
  logic                                 clear_surplus;
  logic                                 clear_early;
  logic                                 clear_disabled;
  logic                                 clear_discarded;
  logic [FORGET_W-1:0]                  forget;
  logic [D_W-1:0]                       diag_init;
  logic [2:0]                           est_beam;

  // Capture status
  logic [15:0]                          dropped_pilots;
  logic [15:0]                          early_pilots;
  logic [15:0]                          disabled_pilots;
  logic                                 burst_open;
  logic                                 capture_quiet;
  logic                                 burst_discarded;

  // Capture to scheduler
  logic                                 burst_close;
  logic [SUBBANDS-1:0]                  burst_full;
  logic                                 capture_release;
  logic                                 read_request;
  logic [4:0]                           read_subband;
  logic [3:0]                           read_index;
  logic                                 read_valid;
  logic [255:0]                         read_data;

  // Scheduler status
  logic                                 busy;
  logic [15:0]                          last_reestimate_cycles;
  logic [31:0]                          overflow_mask;
  logic [31:0]                          estimated_mask;

  // Factor store requests and operands
  logic [INTERNAL_PES-1:0]              r_read_valid;
  logic [INTERNAL_PES-1:0][2:0]         r_read_bank;
  logic [INTERNAL_PES-1:0][6:0]         r_read_address;
  logic [INTERNAL_PES-1:0][R_W-1:0]     r_operand_re;
  logic [INTERNAL_PES-1:0][R_W-1:0]     r_operand_im;
  logic                                 d_read_valid;
  logic                                 d_read_bank;
  logic [6:0]                           d_read_address;
  logic [D_W-1:0]                       d_operand;

  // Boundary PE
  logic                                 boundary_valid;
  logic                                 boundary_update;
  logic                                 boundary_init;
  logic signed [X_W-1:0]                boundary_xr_re;
  logic signed [X_W-1:0]                boundary_xr_im;
  logic [DELTA_W-1:0]                   boundary_delta;
  logic [FORGET_W-1:0]                  job_forget;
  logic [D_W-1:0]                       job_diag_init;
  logic                                 d_valid;
  logic [D_W-1:0]                       d_new;
  logic                                 rot_valid;
  logic                                 rot_update;
  logic [ROT_W-1:0]                     rot;
  logic [DELTA_W-1:0]                   delta_out;

  // Internal PEs
  logic [INTERNAL_PES-1:0]              internal_valid;
  logic [INTERNAL_PES-1:0]              internal_update;
  logic [INTERNAL_PES-1:0]              internal_init;
  logic [INTERNAL_PES-1:0][X_W-1:0]     internal_xr_re;
  logic [INTERNAL_PES-1:0][X_W-1:0]     internal_xr_im;
  logic [INTERNAL_PES-1:0][X_W-1:0]     internal_xj_re;
  logic [INTERNAL_PES-1:0][X_W-1:0]     internal_xj_im;
  logic [INTERNAL_PES-1:0][ROT_W-1:0]   internal_rot;
  logic [INTERNAL_PES-1:0]              result_valid;
  logic [INTERNAL_PES-1:0]              result_update;
  logic [INTERNAL_PES-1:0][X_W-1:0]     result_xj_re;
  logic [INTERNAL_PES-1:0][X_W-1:0]     result_xj_im;
  logic [INTERNAL_PES-1:0][R_W-1:0]     result_r_re;
  logic [INTERNAL_PES-1:0][R_W-1:0]     result_r_im;
  logic [INTERNAL_PES-1:0]              result_overflow;

  // Flush
  logic                                 flush_clear;
  logic [2:0]                           job_beam;
  logic [INTERNAL_PES-1:0][4:0]         tag_subband;
  logic [INTERNAL_PES-1:0]              tag_side;
  logic [INTERNAL_PES-1:0]              tag_residual;
  logic [INTERNAL_PES-1:0]              tag_last;
  logic [INTERNAL_PES-1:0]              tag_final;
  logic [31:0]                          flush_overflow;

  // History
  logic                                 history_write_valid;
  logic [2:0]                           history_write_beam;
  logic [4:0]                           history_write_subband;
  logic [223:0]                         history_write_data;
  logic                                 history_write_ready;
  logic                                 estimate_done;
  logic [2:0]                           estimate_beam;

  // Read windows
  logic                                 history_read_request;
  logic [2:0]                           history_read_beam;
  logic [4:0]                           history_read_subband;
  logic [2:0]                           history_read_word;
  logic                                 history_read_valid;
  logic [31:0]                          history_read_data;
  logic                                 factor_read_request;
  logic [3:0]                           factor_read_bank;
  logic [6:0]                           factor_read_address;
  logic                                 factor_read_valid;
  logic [63:0]                          factor_read_data;

  // ==========================================================================
  // Capture buffer, west
  // ==========================================================================

  capture_buffer u_capture_buffer (
    .clk             (clk),
    .reset_port      (reset_port),
    .reset_core      (reset_core),
    .test_enable     (scan_en),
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
  // Scheduler
  // ==========================================================================

  scheduler #(
    .INTERNAL_PES (INTERNAL_PES)
  ) u_scheduler (
    .clk                    (clk),
    .reset_core             (reset_core),
    .test_enable            (scan_en),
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

  // ==========================================================================
  // Processing elements
  // ==========================================================================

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

  for (genvar lane = 0; lane < INTERNAL_PES; lane++) begin : g_pe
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

  // ==========================================================================
  // Factor store
  // ==========================================================================

  factor_store #(
    .INTERNAL_PES (INTERNAL_PES)
  ) u_factor_store (
    .clk                 (clk),
    .reset_core          (reset_core),
    .test_enable         (scan_en),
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
    .factor_bank         (factor_read_bank),
    .factor_address      (factor_read_address),
    .factor_read_valid   (factor_read_valid),
    .factor_read_data    (factor_read_data)
  );

  // ==========================================================================
  // Flush unit
  // ==========================================================================

  flush_unit #(
    .INTERNAL_PES (INTERNAL_PES)
  ) u_flush_unit (
    .clk                   (clk),
    .reset_core            (reset_core),
    .test_enable           (scan_en),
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
  // Weight history and east port
  // ==========================================================================

  weight_history u_weight_history (
    .clk                   (clk),
    .reset_port            (reset_port),
    .reset_core            (reset_core),
    .test_enable           (scan_en),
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
  // Configuration port, south
  // ==========================================================================

  config_port u_config_port (
    .clk                    (clk),
    .reset_port             (reset_port),
    .reset_core             (reset_core),
    .test_enable            (scan_en),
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

endmodule
