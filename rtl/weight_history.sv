// ============================================================================
// weight_history.sv : weight history, restore and update streams
// ============================================================================

module weight_history
  import nulling_pkg::*;
(
  input  logic         clk,
  input  logic         reset_port,
  input  logic         reset_core,
  input  logic         test_enable,

  // Beam strobe
  input  logic         beam_strobe,
  input  logic [2:0]   beam_index,

  // Weight port
  output logic         weight_valid,
  output logic [2:0]   weight_beam,
  output logic [4:0]   weight_subband,
  output logic [223:0] weight_data,

  // Flush writes
  input  logic         history_write_valid,
  input  logic [2:0]   history_write_beam,
  input  logic [4:0]   history_write_subband,
  input  logic [223:0] history_write_data,
  output logic         history_write_ready,
  input  logic         estimate_done,
  input  logic [2:0]   estimate_beam,

  // Configuration read window
  input  logic         history_read_request,
  input  logic [2:0]   history_read_beam,
  input  logic [4:0]   history_read_subband,
  input  logic [2:0]   history_read_word,
  output logic         history_read_valid,
  output logic [31:0]  history_read_data
);

  localparam int BANKS = 4;

  // ==========================================================================
  // Beam strobe input registers
  // ==========================================================================

  logic       strobe_q;
  logic       strobe_last_q;
  logic [2:0] strobe_beam_q;

  // A strobe held high for several edges is one beam switch, so strobe_q is
  // set only by a sample that follows a low one. The last level reads low
  // from reset, so a strobe that is high at the first sampling edge after
  // reset is taken there, even when it was held high across the reset.
  always_ff @(posedge clk) begin
    if (reset_port) begin
      strobe_q      <= 1'b0;
      strobe_last_q <= 1'b0;
    end else begin
      strobe_q      <= beam_strobe & !strobe_last_q;
      strobe_last_q <= beam_strobe;
    end
  end

  always_ff @(posedge clk) begin
    strobe_beam_q <= beam_index;
  end

  // ==========================================================================
  // Flush write station
  // ==========================================================================

  logic         write_pending;
  logic [2:0]   write_beam;
  logic [4:0]   write_subband;
  logic [223:0] write_data_q;
  logic         write_accept;
  logic         write_clk;

  assign history_write_ready = !write_pending;
  assign write_accept        = history_write_valid & !write_pending;

  always_ff @(posedge clk) begin
    if (write_accept) begin
      write_beam    <= history_write_beam;
      write_subband <= history_write_subband;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // The macro samples this register one edge after the grant. A new word can
  // load at that same edge at the earliest, so the data is held long enough.
  always_ff @(posedge write_clk) begin
    write_data_q <= history_write_data;
  end

  // ==========================================================================
  // Configuration read request
  // ==========================================================================

  logic       config_pending;
  logic [2:0] config_beam;
  logic [4:0] config_subband;
  logic [2:0] config_part;

  always_ff @(posedge clk) begin
    if (history_read_request) begin
      config_beam    <= history_read_beam;
      config_subband <= history_read_subband;
      config_part    <= history_read_word;
    end
  end

  // ==========================================================================
  // Stream issue and bank arbitration
  // ==========================================================================

  logic                      stream_active;
  logic                      stream_restore;
  logic [2:0]                stream_beam;
  logic [4:0]                stream_subband;
  logic [BEAMS*SUBBANDS-1:0] word_valid;

  logic       restore_issue;
  logic       update_blocked;
  logic       issue;
  logic [2:0] issue_beam;
  logic [4:0] issue_subband;
  logic [1:0] issue_bank;
  logic [1:0] write_bank;
  logic [1:0] config_bank;
  logic       write_grant;
  logic       config_grant;

  assign write_bank  = write_subband[1:0];
  assign config_bank = config_subband[1:0];

  // A strobe issues subband 0 of its beam in the cycle it is seen
  assign issue_beam    = strobe_q ? strobe_beam_q : stream_beam;
  assign issue_subband = strobe_q ? 5'd0 : stream_subband;
  assign issue_bank    = issue_subband[1:0];

  // Priority on a bank: restore, flush write, update stream, configuration
  assign restore_issue  = strobe_q | (stream_active & stream_restore);
  assign update_blocked = write_pending & (write_bank == stream_subband[1:0]);
  assign issue          = restore_issue | (stream_active & !update_blocked);
  assign write_grant    = write_pending & !(restore_issue & (issue_bank == write_bank));
  assign config_grant   = config_pending
                        & !(issue & (issue_bank == config_bank))
                        & !(write_grant & (write_bank == config_bank));

  always_ff @(posedge clk) begin
    if (reset_core) begin
      write_pending  <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pending <= 1'b1;
      end else if (write_grant) begin
        write_pending <= 1'b0;
      end

      if (history_read_request) begin
        config_pending <= 1'b1;
      end else if (config_grant) begin
        config_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  // Set at the grant, so a read granted in the same or a later cycle sees the
  // bit that matches the word the macro returns.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      word_valid <= '0;
    end else if (write_grant) begin
      word_valid[{write_beam, write_subband}] <= 1'b1;
    end
  end

  // ==========================================================================
  // History SRAMs H0 to H3
  // ==========================================================================

  logic [BANKS-1:0] bank_enable_q;
  logic [BANKS-1:0] bank_write_q;
  logic [5:0]       bank_address_q [BANKS];
  logic [255:0]     bank_read_data [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic stream_here;
    logic write_here;
    logic config_here;

    assign stream_here = issue & (issue_bank == 2'(k));
    assign write_here  = write_grant & (write_bank == 2'(k));
    assign config_here = config_grant & (config_bank == 2'(k));

    always_ff @(posedge clk) begin
      if (reset_core) begin
        bank_enable_q[k] <= 1'b0;
        bank_write_q[k]  <= 1'b0;
      end else begin
        bank_enable_q[k] <= stream_here | write_here | config_here;
        bank_write_q[k]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        bank_address_q[k] <= {write_beam, write_subband[4:2]};
      end else if (stream_here) begin
        bank_address_q[k] <= {issue_beam, issue_subband[4:2]};
      end else if (config_here) begin
        bank_address_q[k] <= {config_beam, config_subband[4:2]};
      end
    end

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (bank_enable_q[k]),
      .write      (bank_write_q[k]),
      .address    (bank_address_q[k]),
      .write_data ({32'd0, write_data_q}),
      .read_data  (bank_read_data[k])
    );
  end

  // ==========================================================================
  // Stream control
  // ==========================================================================

  logic [2:0] active_beam_q;
  logic [2:0] next_active_beam;
  logic       done_waiting;
  logic [2:0] done_beam;
  logic [2:0] finished_beam;
  logic       history_done;
  logic       update_pending;
  logic       update_start;

  assign next_active_beam = strobe_q ? strobe_beam_q : active_beam_q;
  assign finished_beam    = estimate_done ? estimate_beam : done_beam;

  // The re-estimate counts as finished once its last word has left the
  // write station, so a restore issued after that reads the new word.
  assign history_done = (estimate_done | done_waiting)
                      & !write_pending
                      & !(history_write_valid & history_write_ready);
  assign update_start = !strobe_q & !stream_active & update_pending;

  always_ff @(posedge clk) begin
    if (estimate_done) begin
      done_beam <= estimate_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      active_beam_q  <= '0;
      done_waiting   <= 1'b0;
      update_pending <= 1'b0;
      stream_active  <= 1'b0;
      stream_restore <= 1'b0;
      stream_beam    <= '0;
      stream_subband <= '0;
    end else begin
      active_beam_q <= next_active_beam;
      done_waiting  <= (estimate_done | done_waiting) & !history_done;

      if (history_done && finished_beam == next_active_beam) begin
        update_pending <= 1'b1;
      end else if (strobe_q || update_start) begin
        update_pending <= 1'b0;
      end

      if (strobe_q) begin
        stream_active  <= 1'b1;
        stream_restore <= 1'b1;
        stream_beam    <= strobe_beam_q;
        stream_subband <= 5'd1;
      end else if (stream_active) begin
        if (issue) begin
          stream_subband <= stream_subband + 5'd1;
          if (stream_subband == 5'd31) begin
            stream_active <= 1'b0;
          end
        end
      end else if (update_pending) begin
        stream_active  <= 1'b1;
        stream_restore <= 1'b0;
        stream_beam    <= active_beam_q;
        stream_subband <= 5'd0;
      end
    end
  end

  // ==========================================================================
  // Stream read pipeline and weight port registers
  // ==========================================================================

  logic       issue_valid_q;
  logic [1:0] issue_bank_q;
  logic [2:0] issue_beam_q;
  logic [4:0] issue_subband_q;
  logic       issue_word_valid_q;
  logic       macro_valid_q;
  logic [1:0] macro_bank_q;
  logic [2:0] macro_beam_q;
  logic [4:0] macro_subband_q;
  logic       macro_word_valid_q;
  logic       output_load;
  logic       output_clk;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      issue_valid_q <= 1'b0;
      macro_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      macro_valid_q <= issue_valid_q & !strobe_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_bank_q       <= issue_bank;
      issue_beam_q       <= issue_beam;
      issue_subband_q    <= issue_subband;
      issue_word_valid_q <= word_valid[{issue_beam, issue_subband}];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid_q) begin
      macro_bank_q       <= issue_bank_q;
      macro_beam_q       <= issue_beam_q;
      macro_subband_q    <= issue_subband_q;
      macro_word_valid_q <= issue_word_valid_q;
    end
  end

  // Words of an abandoned stream still in the pipeline are not sent
  assign output_load = macro_valid_q & !strobe_q;

  always_ff @(posedge clk) begin
    if (reset_port) begin
      weight_valid   <= 1'b0;
      weight_beam    <= '0;
      weight_subband <= '0;
    end else begin
      weight_valid <= output_load;
      if (output_load) begin
        weight_beam    <= macro_beam_q;
        weight_subband <= macro_subband_q;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    weight_data <= macro_word_valid_q ? bank_read_data[macro_bank_q][223:0] : '0;
  end

  // ==========================================================================
  // Configuration read pipeline
  // ==========================================================================

  logic         config_valid_q;
  logic [1:0]   config_bank_q;
  logic [2:0]   config_part_q;
  logic         config_word_valid_q;
  logic         config_macro_valid_q;
  logic [1:0]   config_macro_bank_q;
  logic [2:0]   config_macro_part_q;
  logic         config_macro_word_valid_q;
  logic [255:0] config_word;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      config_valid_q       <= 1'b0;
      config_macro_valid_q <= 1'b0;
      history_read_valid   <= 1'b0;
    end else begin
      config_valid_q       <= config_grant;
      config_macro_valid_q <= config_valid_q;
      history_read_valid   <= config_macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (config_grant) begin
      config_bank_q       <= config_bank;
      config_part_q       <= config_part;
      config_word_valid_q <= word_valid[{config_beam, config_subband}];
    end
    if (config_valid_q) begin
      config_macro_bank_q       <= config_bank_q;
      config_macro_part_q       <= config_part_q;
      config_macro_word_valid_q <= config_word_valid_q;
    end
  end

  assign config_word = bank_read_data[config_macro_bank_q];

  always_ff @(posedge clk) begin
    if (config_macro_valid_q) begin
      history_read_data <= config_macro_word_valid_q ? config_word[32*config_macro_part_q +: 32] : '0;
    end
  end

endmodule
