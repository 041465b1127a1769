// ============================================================================
// capture_buffer.sv : pilot capture, burst close and snapshot reads
// ============================================================================

module capture_buffer
  import nulling_pkg::*;
(
  input  logic                clk,
  input  logic                reset_port,
  input  logic                reset_core,
  input  logic                test_enable,

  // Pilot port
  input  logic                pilot_valid,
  input  logic [4:0]          pilot_subband,
  input  logic [255:0]        pilot_data,

  // Configuration
  input  logic [15:0]         burst_gap,
  input  logic                capture_enable,
  input  logic                clear_surplus,
  input  logic                clear_early,
  input  logic                clear_disabled,
  input  logic                clear_discarded,
  output logic [15:0]         dropped_pilots,
  output logic [15:0]         early_pilots,
  output logic [15:0]         disabled_pilots,
  output logic                burst_open,
  output logic                capture_quiet,
  output logic                burst_discarded,

  // Scheduler
  output logic                burst_close,
  output logic [SUBBANDS-1:0] burst_full,
  input  logic                capture_release,
  input  logic                read_request,
  input  logic [4:0]          read_subband,
  input  logic [3:0]          read_index,
  output logic                read_valid,
  output logic [255:0]        read_data
);

  localparam int BANKS         = 8;
  localparam int READ_STATIONS = LAT_CAPTURE - 3;

  // ==========================================================================
  // Pilot input registers
  // ==========================================================================

  logic         pilot_valid_q;
  logic [4:0]   pilot_subband_q;
  logic [255:0] pilot_data_q;
  logic         pilot_clk;

  always_ff @(posedge clk) begin
    if (reset_port) begin
      pilot_valid_q <= 1'b0;
    end else begin
      pilot_valid_q <= pilot_valid;
    end
  end

  clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (pilot_valid),
    .test_enable (test_enable),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_subband_q <= pilot_subband;
    pilot_data_q    <= pilot_data;
  end

  // ==========================================================================
  // Snapshot counts and pilot decision
  // ==========================================================================

  logic [4:0]          snapshot_count [SUBBANDS];
  logic [SUBBANDS-1:0] subband_full;
  logic [4:0]          count_now;
  logic                quiet;
  logic                open;
  logic [15:0]         gap_count;
  logic [15:0]         gap_limit;
  logic                gap_enabled;

  logic pilot_disabled;
  logic pilot_early;
  logic pilot_surplus;
  logic pilot_accept;
  logic gap_expired;
  logic close_now;
  logic discard_now;

  always_comb begin
    for (int s = 0; s < SUBBANDS; s++) begin
      subband_full[s] = snapshot_count[s][4];
    end
  end

  assign count_now = snapshot_count[pilot_subband_q];

  assign pilot_disabled = pilot_valid_q & !capture_enable;
  assign pilot_early    = pilot_valid_q & capture_enable & quiet;
  assign pilot_surplus  = pilot_valid_q & capture_enable & !quiet & count_now[4];
  assign pilot_accept   = pilot_valid_q & capture_enable & !quiet & !count_now[4];

  // Gap close after burst_gap pin edges without a pilot. The limit minus one
  // is registered to keep the adder off the path into the snapshot counts.
  always_ff @(posedge clk) begin
    gap_limit   <= burst_gap - 16'd1;
    gap_enabled <= burst_gap != 16'd0;
  end

  assign gap_expired = open & gap_enabled & !pilot_valid_q & (gap_count >= gap_limit);
  assign close_now   = open & ((&subband_full) | (gap_expired & (|subband_full)));
  assign discard_now = gap_expired & !(|subband_full);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SUBBANDS; s++) begin
      if (reset_core || close_now || discard_now) begin
        snapshot_count[s] <= '0;
      end else if (pilot_accept && pilot_subband_q == 5'(s)) begin
        snapshot_count[s] <= snapshot_count[s] + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Burst state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_core) begin
      quiet       <= 1'b0;
      open        <= 1'b0;
      gap_count   <= '0;
      burst_close <= 1'b0;
    end else begin
      burst_close <= close_now;

      if (close_now) begin
        quiet <= 1'b1;
      end else if (capture_release) begin
        quiet <= 1'b0;
      end

      if (close_now || discard_now) begin
        open <= 1'b0;
      end else if (pilot_accept) begin
        open <= 1'b1;
      end

      // The count stops at its top, so that a limit written after a long
      // idle time still closes the burst at once. The carry-in is dropped
      // there instead of the register being held, so that synthesis infers
      // no clock gate for it.
      if (pilot_valid_q || !open) begin
        gap_count <= '0;
      end else begin
        gap_count <= gap_count + 16'(!(&gap_count));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      burst_full <= subband_full;
    end
  end

  assign burst_open    = open;
  assign capture_quiet = quiet;

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_core) begin
      dropped_pilots <= '0;
    end else if (clear_surplus) begin
      dropped_pilots <= 16'(pilot_surplus);
    end else if (pilot_surplus && dropped_pilots != 16'hFFFF) begin
      dropped_pilots <= dropped_pilots + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      early_pilots <= '0;
    end else if (clear_early) begin
      early_pilots <= 16'(pilot_early);
    end else if (pilot_early && early_pilots != 16'hFFFF) begin
      early_pilots <= early_pilots + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      disabled_pilots <= '0;
    end else if (clear_disabled) begin
      disabled_pilots <= 16'(pilot_disabled);
    end else if (pilot_disabled && disabled_pilots != 16'hFFFF) begin
      disabled_pilots <= disabled_pilots + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      burst_discarded <= 1'b0;
    end else if (clear_discarded) begin
      burst_discarded <= discard_now;
    end else if (discard_now) begin
      burst_discarded <= 1'b1;
    end
  end

  // ==========================================================================
  // Write station
  // ==========================================================================

  logic         write_valid_q;
  logic [2:0]   write_bank_q;
  logic [5:0]   write_address_q;
  logic [255:0] write_data_q;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= pilot_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_accept) begin
      write_bank_q    <= pilot_subband_q[2:0];
      write_address_q <= {pilot_subband_q[4:3], count_now[3:0]};
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pilot_accept),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= pilot_data_q;
  end

  // ==========================================================================
  // Read request station
  // ==========================================================================

  logic       request_valid_q;
  logic [2:0] request_bank_q;
  logic [5:0] request_address_q;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      request_bank_q    <= read_subband[2:0];
      request_address_q <= {read_subband[4:3], read_index};
    end
  end

  // ==========================================================================
  // Capture SRAMs C0 to C7
  // ==========================================================================

  logic [255:0] bank_read_data [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic bank_write;
    logic bank_read;

    // The scheduler reads only in the quiet time, when nothing is written
    assign bank_write = write_valid_q & (write_bank_q == 3'(k));
    assign bank_read  = request_valid_q & (request_bank_q == 3'(k));

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_write ? write_address_q : request_address_q),
      .write_data (write_data_q),
      .read_data  (bank_read_data[k])
    );
  end

  // ==========================================================================
  // Read data path
  // ==========================================================================

  logic         macro_valid_q;
  logic [2:0]   macro_bank_q;
  logic         select_valid_q;
  logic [255:0] select_data_q;
  logic         select_clk;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      macro_valid_q  <= 1'b0;
      select_valid_q <= 1'b0;
    end else begin
      macro_valid_q  <= request_valid_q;
      select_valid_q <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_q) begin
      macro_bank_q <= request_bank_q;
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (macro_valid_q),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data_q <= bank_read_data[macro_bank_q];
  end

  // Stations toward the scheduler
  logic [READ_STATIONS:0] station_valid;
  logic [255:0]           station_data [READ_STATIONS+1];

  assign station_valid[0] = select_valid_q;
  assign station_data[0]  = select_data_q;

  for (genvar n = 0; n < READ_STATIONS; n++) begin : g_station
    logic station_clk;

    always_ff @(posedge clk) begin
      if (reset_core) begin
        station_valid[n+1] <= 1'b0;
      end else begin
        station_valid[n+1] <= station_valid[n];
      end
    end

    clock_gate u_station_gate (
      .clk         (clk),
      .enable      (station_valid[n]),
      .test_enable (test_enable),
      .gated_clk   (station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_data[n+1] <= station_data[n];
    end
  end

  assign read_valid = station_valid[READ_STATIONS];
  assign read_data  = station_data[READ_STATIONS];

endmodule
