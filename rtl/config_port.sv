// ============================================================================
// config_port.sv : configuration packets, registers and responses
// ============================================================================

module config_port
  import nulling_pkg::*;
(
  input  logic                clk,
  input  logic                reset_port,
  input  logic                reset_core,
  input  logic                test_enable,

  // Configuration link
  input  logic                cfg_in_valid,
  output logic                cfg_in_ready,
  input  logic [31:0]         cfg_in_data,
  output logic                cfg_out_valid,
  input  logic                cfg_out_ready,
  output logic [31:0]         cfg_out_data,

  // Capture buffer
  output logic                capture_enable,
  output logic [15:0]         burst_gap,
  output logic                clear_surplus,
  output logic                clear_early,
  output logic                clear_disabled,
  output logic                clear_discarded,
  input  logic [15:0]         dropped_pilots,
  input  logic [15:0]         early_pilots,
  input  logic [15:0]         disabled_pilots,
  input  logic                burst_open,
  input  logic                capture_quiet,
  input  logic                burst_discarded,

  // Scheduler
  output logic [FORGET_W-1:0] forget,
  output logic [D_W-1:0]      diag_init,
  output logic [2:0]          est_beam,
  input  logic                busy,
  input  logic [15:0]         last_reestimate_cycles,
  input  logic [31:0]         overflow_mask,
  input  logic [31:0]         estimated_mask,

  // Weight history window
  output logic                history_read_request,
  output logic [2:0]          history_read_beam,
  output logic [4:0]          history_read_subband,
  output logic [2:0]          history_read_word,
  input  logic                history_read_valid,
  input  logic [31:0]         history_read_data,

  // Factor store window
  output logic                factor_read_request,
  output logic [3:0]          factor_read_bank,
  output logic [6:0]          factor_read_address,
  input  logic                factor_read_valid,
  input  logic [63:0]         factor_read_data
);

  // ==========================================================================
  // Packet format and register map
  // ==========================================================================

  localparam logic [1:0] COMMAND_WRITE     = 2'd1;
  localparam logic [1:0] COMMAND_READ      = 2'd2;

  localparam logic [1:0] STATUS_WRITTEN    = 2'd1;
  localparam logic [1:0] STATUS_READ       = 2'd2;
  localparam logic [1:0] STATUS_ERROR      = 2'd3;

  localparam logic [3:0] CAUSE_COMMAND     = 4'd1;
  localparam logic [3:0] CAUSE_ADDRESS     = 4'd2;
  localparam logic [3:0] CAUSE_READ_ONLY   = 4'd3;
  localparam logic [3:0] CAUSE_BANK        = 4'd4;

  localparam logic [7:0] CONTROL           = 8'h00;
  localparam logic [7:0] FORGET            = 8'h01;
  localparam logic [7:0] DIAG_INIT_LOW     = 8'h02;
  localparam logic [7:0] DIAG_INIT_HIGH    = 8'h03;
  localparam logic [7:0] EST_BEAM          = 8'h04;
  localparam logic [7:0] BURST_GAP         = 8'h05;
  localparam logic [7:0] STATUS            = 8'h08;
  localparam logic [7:0] OVERFLOW_MASK     = 8'h09;
  localparam logic [7:0] ESTIMATED_MASK    = 8'h0A;
  localparam logic [7:0] REESTIMATE_CYCLES = 8'h0B;
  localparam logic [7:0] SURPLUS_DROPS     = 8'h0C;
  localparam logic [7:0] EARLY_DROPS       = 8'h0D;
  localparam logic [7:0] DISABLED_DROPS    = 8'h0E;
  localparam logic [7:0] HISTORY_SELECT    = 8'h10;
  localparam logic [7:0] HISTORY_DATA      = 8'h11;
  localparam logic [7:0] FACTOR_SELECT     = 8'h12;
  localparam logic [7:0] FACTOR_DATA       = 8'h13;

  // b2 = 1.0, and DIAG_INIT = 2^-16 in the Q8.32 format of d
  localparam logic [FORGET_W-1:0] FORGET_RESET    = 16'hFFFF;
  localparam logic [D_W-1:0]      DIAG_INIT_RESET = 40'h00_0001_0000;
  localparam logic [15:0]         BURST_GAP_RESET = 16'h1000;

  typedef enum logic [2:0] {
    WAIT_HEADER,
    WAIT_DATA,
    EXECUTE,
    WAIT_WINDOW,
    RESPOND
  } state_t;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  state_t      state;
  state_t      state_next;
  logic        in_transfer;
  logic        word_valid_q;
  logic [31:0] word_q;

  assign in_transfer = cfg_in_valid & cfg_in_ready;

  // Ready drops after every word and rises only when the decoder can take one
  always_ff @(posedge clk) begin
    if (reset_port) begin
      cfg_in_ready <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      cfg_in_ready <= !in_transfer & (state_next == WAIT_HEADER || state_next == WAIT_DATA);
      word_valid_q <= in_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (in_transfer) begin
      word_q <= cfg_in_data;
    end
  end

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic [1:0]  command_q;
  logic [7:0]  tag_q;
  logic [7:0]  address_q;
  logic [31:0] write_value_q;
  logic        response_taken;
  logic        second_word;
  logic        window_valid;

  logic        address_known;
  logic        address_writable;
  logic        factor_bank_bad;
  logic        window_read;
  logic        execute_write;
  logic        execute_window;
  logic        execute_respond;
  logic [1:0]  response_status;
  logic [3:0]  response_cause;
  logic [31:0] register_value;
  logic [31:0] window_value;

  always_comb begin
    address_known    = 1'b1;
    address_writable = 1'b0;
    case (address_q)
      CONTROL, FORGET, DIAG_INIT_LOW, DIAG_INIT_HIGH, EST_BEAM, BURST_GAP, HISTORY_SELECT, FACTOR_SELECT:
        address_writable = 1'b1;
      STATUS, OVERFLOW_MASK, ESTIMATED_MASK, REESTIMATE_CYCLES, SURPLUS_DROPS, EARLY_DROPS, DISABLED_DROPS,
      HISTORY_DATA, FACTOR_DATA:
        address_writable = 1'b0;
      default:
        address_known = 1'b0;
    endcase
  end

  assign factor_bank_bad = factor_read_bank > 4'd8;
  assign window_read     = (address_q == HISTORY_DATA) | (address_q == FACTOR_DATA);

  // Outcome of the packet in EXECUTE
  always_comb begin
    response_status = STATUS_ERROR;
    response_cause  = 4'd0;
    execute_write   = 1'b0;
    execute_window  = 1'b0;
    if (command_q == COMMAND_WRITE) begin
      if (!address_known) begin
        response_cause = CAUSE_ADDRESS;
      end else if (!address_writable) begin
        response_cause = CAUSE_READ_ONLY;
      end else begin
        response_status = STATUS_WRITTEN;
        execute_write   = 1'b1;
      end
    end else if (command_q == COMMAND_READ) begin
      if (!address_known) begin
        response_cause = CAUSE_ADDRESS;
      end else if (address_q == FACTOR_DATA && factor_bank_bad) begin
        response_cause = CAUSE_BANK;
      end else begin
        response_status = STATUS_READ;
        execute_window  = window_read;
      end
    end else begin
      response_cause = CAUSE_COMMAND;
    end
  end

  assign execute_respond = (state == EXECUTE) & !execute_window;
  assign response_taken  = cfg_out_valid & cfg_out_ready;
  assign window_valid    = (address_q == HISTORY_DATA) ? history_read_valid : factor_read_valid;

  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (word_valid_q) begin
          state_next = (word_q[31:30] == COMMAND_WRITE) ? WAIT_DATA : EXECUTE;
        end
      end
      WAIT_DATA: begin
        if (word_valid_q) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        state_next = execute_window ? WAIT_WINDOW : RESPOND;
      end
      WAIT_WINDOW: begin
        if (window_valid) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (response_taken && !second_word) begin
          state_next = WAIT_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      state <= WAIT_HEADER;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_HEADER && word_valid_q) begin
      command_q <= word_q[31:30];
      tag_q     <= word_q[15:8];
      address_q <= word_q[7:0];
    end
    if (state == WAIT_DATA && word_valid_q) begin
      write_value_q <= word_q;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        register_write;
  logic        register_clk;
  logic [31:0] diag_init_low;
  logic [D_W-33:0] diag_init_high;
  logic [2:0]  history_part;
  logic [4:0]  history_subband;
  logic [2:0]  history_beam;
  logic        factor_part;

  assign register_write = (state == EXECUTE) & execute_write;

  // The gate also opens in reset so that the reset values load
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write | reset_core),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (reset_core) begin
      capture_enable       <= 1'b1;
      forget               <= FORGET_RESET;
      diag_init_low        <= DIAG_INIT_RESET[31:0];
      diag_init_high       <= DIAG_INIT_RESET[D_W-1:32];
      est_beam             <= '0;
      burst_gap            <= BURST_GAP_RESET;
      history_part         <= '0;
      history_subband      <= '0;
      history_beam         <= '0;
      factor_part          <= 1'b0;
      factor_read_address  <= '0;
      factor_read_bank     <= '0;
    end else begin
      case (address_q)
        CONTROL:        capture_enable  <= write_value_q[0];
        FORGET:         forget          <= write_value_q[FORGET_W-1:0];
        DIAG_INIT_LOW:  diag_init_low   <= write_value_q;
        DIAG_INIT_HIGH: diag_init_high  <= write_value_q[D_W-33:0];
        EST_BEAM:       est_beam        <= write_value_q[2:0];
        BURST_GAP:      burst_gap       <= write_value_q[15:0];
        HISTORY_SELECT: begin
          history_part    <= write_value_q[2:0];
          history_subband <= write_value_q[12:8];
          history_beam    <= write_value_q[18:16];
        end
        FACTOR_SELECT: begin
          factor_part         <= write_value_q[0];
          factor_read_address <= write_value_q[14:8];
          factor_read_bank    <= write_value_q[19:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign diag_init = {diag_init_high, diag_init_low};

  // Counter clears, one cycle long
  always_ff @(posedge clk) begin
    if (reset_core) begin
      clear_surplus   <= 1'b0;
      clear_early     <= 1'b0;
      clear_disabled  <= 1'b0;
      clear_discarded <= 1'b0;
    end else begin
      clear_surplus   <= register_write & (address_q == CONTROL) & write_value_q[8];
      clear_early     <= register_write & (address_q == CONTROL) & write_value_q[9];
      clear_disabled  <= register_write & (address_q == CONTROL) & write_value_q[10];
      clear_discarded <= register_write & (address_q == CONTROL) & write_value_q[11];
    end
  end

  // ==========================================================================
  // Read values
  // ==========================================================================

  always_comb begin
    register_value = '0;
    case (address_q)
      CONTROL:           register_value[0]          = capture_enable;
      FORGET:            register_value[15:0]       = forget;
      DIAG_INIT_LOW:     register_value             = diag_init_low;
      DIAG_INIT_HIGH:    register_value[D_W-33:0]   = diag_init_high;
      EST_BEAM:          register_value[2:0]        = est_beam;
      BURST_GAP:         register_value[15:0]       = burst_gap;
      STATUS:            register_value[5:0]        = {burst_discarded,
                                                       estimated_mask != 32'hFFFF_FFFF,
                                                       overflow_mask != 32'd0,
                                                       burst_open,
                                                       capture_quiet,
                                                       busy};
      OVERFLOW_MASK:     register_value             = overflow_mask;
      ESTIMATED_MASK:    register_value             = estimated_mask;
      REESTIMATE_CYCLES: register_value[15:0]       = last_reestimate_cycles;
      SURPLUS_DROPS:     register_value[15:0]       = dropped_pilots;
      EARLY_DROPS:       register_value[15:0]       = early_pilots;
      DISABLED_DROPS:    register_value[15:0]       = disabled_pilots;
      HISTORY_SELECT:    register_value[18:0]       = {history_beam, 3'd0, history_subband, 5'd0, history_part};
      FACTOR_SELECT:     register_value[19:0]       = {factor_read_bank, 1'b0, factor_read_address, 7'd0, factor_part};
      default: begin
      end
    endcase
  end

  assign window_value = (address_q == HISTORY_DATA) ? history_read_data
                      : factor_part ? factor_read_data[63:32] : factor_read_data[31:0];

  // ==========================================================================
  // Window requests
  // ==========================================================================

  // One request per read, held in the window until it answers
  always_ff @(posedge clk) begin
    if (reset_core) begin
      history_read_request <= 1'b0;
      factor_read_request  <= 1'b0;
    end else begin
      history_read_request <= (state == EXECUTE) & execute_window & (address_q == HISTORY_DATA);
      factor_read_request  <= (state == EXECUTE) & execute_window & (address_q == FACTOR_DATA);
    end
  end

  assign history_read_beam    = history_beam;
  assign history_read_subband = history_subband;
  assign history_read_word    = history_part;

  // ==========================================================================
  // Response registers
  // ==========================================================================

  logic [31:0] response_header;
  logic [31:0] second_value_q;
  logic        window_respond;

  assign response_header = {response_status, 10'd0, response_cause, tag_q, address_q};
  assign window_respond  = (state == WAIT_WINDOW) & window_valid;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      second_word <= 1'b0;
    end else if (execute_respond || window_respond) begin
      second_word <= (response_status == STATUS_READ);
    end else if (response_taken) begin
      second_word <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_respond) begin
      second_value_q <= register_value;
    end else if (window_respond) begin
      second_value_q <= window_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_port) begin
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
    end else if (execute_respond || window_respond) begin
      cfg_out_valid <= 1'b1;
      cfg_out_data  <= response_header;
    end else if (response_taken) begin
      cfg_out_valid <= second_word;
      if (second_word) begin
        cfg_out_data <= second_value_q;
      end
    end
  end

endmodule
