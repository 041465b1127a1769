// ============================================================================
// scheduler.sv : job stream, beat sequencing and row buffers
// ============================================================================

module scheduler
  import nulling_pkg::*;
#(
  parameter int INTERNAL_PES = 1
) (
  input  logic                                   clk,
  input  logic                                   reset_core,
  input  logic                                   test_enable,

  // Capture buffer
  input  logic                                   burst_close,
  input  logic [31:0]                            burst_full,
  output logic                                   capture_release,
  output logic                                   read_request,
  output logic [4:0]                             read_subband,
  output logic [3:0]                             read_index,
  input  logic                                   read_valid,
  input  logic [255:0]                           read_data,

  // Configuration port
  input  logic [FORGET_W-1:0]                    forget,
  input  logic [D_W-1:0]                         diag_init,
  input  logic [2:0]                             est_beam,
  output logic                                   busy,
  output logic [15:0]                            last_reestimate_cycles,
  output logic [31:0]                            overflow_mask,
  output logic [31:0]                            estimated_mask,

  // Factor store requests
  output logic [INTERNAL_PES-1:0]                r_read_valid,
  output logic [INTERNAL_PES-1:0][2:0]           r_read_bank,
  output logic [INTERNAL_PES-1:0][6:0]           r_read_address,
  output logic                                   d_read_valid,
  output logic                                   d_read_bank,
  output logic [6:0]                             d_read_address,

  // Boundary PE
  output logic                                   boundary_valid,
  output logic                                   boundary_update,
  output logic                                   boundary_init,
  output logic signed [X_W-1:0]                  boundary_xr_re,
  output logic signed [X_W-1:0]                  boundary_xr_im,
  output logic [DELTA_W-1:0]                     boundary_delta,
  output logic [FORGET_W-1:0]                    job_forget,
  output logic [D_W-1:0]                         job_diag_init,
  input  logic [ROT_W-1:0]                       rot,
  input  logic [DELTA_W-1:0]                     delta_out,

  // Internal PEs
  output logic [INTERNAL_PES-1:0]                internal_valid,
  output logic [INTERNAL_PES-1:0]                internal_update,
  output logic [INTERNAL_PES-1:0]                internal_init,
  output logic [INTERNAL_PES-1:0][X_W-1:0]       internal_xr_re,
  output logic [INTERNAL_PES-1:0][X_W-1:0]       internal_xr_im,
  output logic [INTERNAL_PES-1:0][X_W-1:0]       internal_xj_re,
  output logic [INTERNAL_PES-1:0][X_W-1:0]       internal_xj_im,
  output logic [INTERNAL_PES-1:0][ROT_W-1:0]     internal_rot,
  input  logic [INTERNAL_PES-1:0][X_W-1:0]       result_xj_re,
  input  logic [INTERNAL_PES-1:0][X_W-1:0]       result_xj_im,

  // Flush unit
  output logic                                   flush_clear,
  output logic [2:0]                             job_beam,
  output logic [INTERNAL_PES-1:0][4:0]           tag_subband,
  output logic [INTERNAL_PES-1:0]                tag_side,
  output logic [INTERNAL_PES-1:0]                tag_residual,
  output logic [INTERNAL_PES-1:0]                tag_last,
  output logic [INTERNAL_PES-1:0]                tag_final,
  input  logic [31:0]                            flush_overflow,
  input  logic                                   estimate_done
);

  localparam int LANES       = INTERNAL_PES;
  localparam int BEAT        = CELLS / LANES;
  localparam int DEPTH       = LANES * ROWS;
  localparam int ENTRIES     = CELLS - 1;
  localparam int COPIES      = LANES;

  // Copy and lane fields are constant zero at one PE
  localparam logic COPY_MASK = COPIES > 1;
  localparam logic LANE_MASK = LANES > 1;

  // ==========================================================================
  // Beat plan
  // ==========================================================================

  // Operation n of a beat runs on lane n mod LANES in slot n div LANES. Row 1
  // comes first and row 7 last, and inside a row the column next to the
  // diagonal leads, so its x_out reaches the boundary PE early.
  function automatic int row_first(int row);
    int first;
    first = 0;
    for (int above = 1; above < row; above++) begin
      first += COLUMNS - above;
    end
    return first;
  endfunction

  function automatic int op_row(int n);
    int row;
    row = ROWS;
    for (int candidate = ROWS; candidate >= 1; candidate--) begin
      if (n < row_first(candidate) + COLUMNS - candidate) begin
        row = candidate;
      end
    end
    return row;
  endfunction

  function automatic int op_column(int n);
    return op_row(n) + 1 + n - row_first(op_row(n));
  endfunction

  // Buffer entry that holds x(column) for the given row, numbered by the
  // operation of the row above that wrote it
  function automatic int entry_of(int row, int column);
    return row_first(row - 1) + column - row;
  endfunction

  // Slots, counted from the factor read request of an operation. The
  // operation reaches the PE four cycles later (request, bank station, bank
  // read, read station).
  localparam int ISSUE        = 4;
  localparam int RESULT       = ISSUE + LAT_INTERNAL;

  // The boundary operation of row r+1 is requested so that its operand stage
  // meets the x_out of column r+1 coming straight from the internal PE.
  localparam int BOUNDARY_LAG = RESULT - ISSUE + 1;

  // Row 1 boundary slot, clear of the slots of rows 2 to 7 at one and at two
  // PEs, late enough for the snapshot load and early enough that its rot is
  // held before row 1 starts in the next beat.
  localparam int ROW1_SLOT    = 8;
  localparam int SNAP_LOAD    = ROW1_SLOT + 1;
  localparam int SNAP_REQUEST = SNAP_LOAD - LAT_CAPTURE - 1;

  // ==========================================================================
  // Schedule check at elaboration
  // ==========================================================================

  // Times are in cycles from the start of the beat in which the job occupies
  // the row above. Every value held between rows must be loaded before its
  // first read and must outlive the last read of the job before it.
  function automatic int first_slot(int row);
    return row_first(row) / LANES;
  endfunction

  function automatic int last_slot(int row);
    return (row_first(row) + COLUMNS - row - 1) / LANES;
  endfunction

  function automatic int boundary_slot(int row);
    return row == 1 ? ROW1_SLOT : first_slot(row - 1) + BOUNDARY_LAG;
  endfunction

  function automatic int schedule_faults();
    int faults;
    int held_at;
    int step;
    faults = 0;
    step   = LANES * BEAT;
    if (SNAP_REQUEST < 0 || SNAP_LOAD < last_slot(1) + ISSUE - 1
        || ROW1_SLOT + ISSUE - 1 <= SNAP_LOAD) begin
      faults++;
    end
    for (int row = 1; row <= ROWS; row++) begin
      held_at = boundary_slot(row) + ISSUE + LAT_BOUNDARY + 1;
      if (held_at > step + first_slot(row) + ISSUE - 1) begin
        faults++;
      end
      if (step - BEAT + last_slot(row) + ISSUE - 1 > held_at - 1) begin
        faults++;
      end
      if (row == 1 && COPIES == 1 && held_at - 1 > BEAT + SNAP_LOAD) begin
        faults++;
      end
      if (row > 1 && row < ROWS
          && step + boundary_slot(row + 1) + ISSUE - 1 > COPIES * BEAT + held_at - 1) begin
        faults++;
      end
      for (int other = row + 1; other <= ROWS; other++) begin
        if (boundary_slot(row) % BEAT == boundary_slot(other) % BEAT) begin
          faults++;
        end
      end
    end
    for (int row = 1; row < ROWS; row++) begin
      for (int column = row + 1; column <= COLUMNS; column++) begin
        int written;
        int read;
        written = (row_first(row) + column - row - 1) / LANES + RESULT + 2;
        read    = column == row + 1
                ? boundary_slot(row + 1) + ISSUE + LAT_BOUNDARY
                : step + (row_first(row + 1) + column - row - 2) / LANES + ISSUE - 1;
        if (read > COPIES * BEAT + written - 1) begin
          faults++;
        end
      end
    end
    return faults;
  endfunction

  if (schedule_faults() != 0) begin : g_schedule_fault
    $error("scheduler: beat plan violates a row hold or buffer lifetime");
  end

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [4:0] subband;
    logic       flush;
    logic [3:0] index;
    logic       side;
    logic       parity;
    logic       last;
    logic       final_job;
  } job_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] op;
    logic [2:0] row;
    logic [3:0] column;
    logic [4:0] subband;
    logic       flush;
    logic       init;
    logic       copy;
    logic       side;
    logic       last;
    logic       final_job;
  } operation_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] row;
    logic [4:0] subband;
    logic       flush;
    logic       init;
    logic       copy;
    logic       lane;
  } boundary_t;

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN
  } state_t;

  state_t              state;
  logic [1:0]          start_wait;
  logic [4:0]          slot;
  logic                beat_end;
  logic [15:0]         run_cycles;

  logic [31:0]         job_mask;
  logic                close_pending;
  logic [31:0]         pending_mask;
  logic [FORGET_W-1:0] pending_forget;
  logic [D_W-1:0]      pending_diag_init;
  logic [2:0]          pending_beam;
  logic [15:0]         pending_age;
  logic                start_now;

  logic                take_first;
  logic                empty_burst;

  assign beat_end    = state == RUN && slot == 5'(BEAT - 1);
  assign start_now   = state == IDLE && (burst_close || close_pending);
  assign empty_burst = state == START && job_mask == '0;
  assign take_first  = state == START && start_wait == 2'd2 && !empty_burst;

  // A burst can close while the previous re-estimate drains, because capture
  // is released once the last flush job has been issued. That close waits
  // here with its own copies of the settings.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      close_pending <= 1'b0;
    end else if (burst_close && state != IDLE) begin
      close_pending <= 1'b1;
    end else if (start_now) begin
      close_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_close) begin
      pending_mask      <= burst_full;
      pending_forget    <= forget;
      pending_diag_init <= diag_init;
      pending_beam      <= est_beam;
      pending_age       <= '0;
    end else if (pending_age != '1) begin
      pending_age       <= pending_age + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      job_mask      <= close_pending ? pending_mask      : burst_full;
      job_forget    <= close_pending ? pending_forget    : forget;
      job_diag_init <= close_pending ? pending_diag_init : diag_init;
      job_beam      <= close_pending ? pending_beam      : est_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      state                  <= IDLE;
      start_wait             <= '0;
      slot                   <= '0;
      busy                   <= 1'b0;
      run_cycles             <= '0;
      last_reestimate_cycles <= '0;
      overflow_mask          <= '0;
      estimated_mask         <= '0;
    end else begin
      if (run_cycles != '1) begin
        run_cycles <= run_cycles + 16'd1;
      end
      case (state)
        IDLE: begin
          if (start_now) begin
            state      <= START;
            start_wait <= '0;
            busy       <= 1'b1;
            run_cycles <= close_pending ? pending_age + 16'd2 : 16'd1;
          end
        end
        START: begin
          start_wait <= start_wait + 2'd1;
          if (empty_burst) begin
            state                  <= IDLE;
            busy                   <= 1'b0;
            last_reestimate_cycles <= run_cycles;
            overflow_mask          <= '0;
            estimated_mask         <= '0;
          end else if (take_first) begin
            state <= RUN;
            slot  <= 5'(BEAT - 1);
          end
        end
        RUN: begin
          slot <= beat_end ? '0 : slot + 5'd1;
          if (estimate_done) begin
            state                  <= IDLE;
            busy                   <= 1'b0;
            last_reestimate_cycles <= run_cycles;
            overflow_mask          <= flush_overflow & job_mask;
            estimated_mask         <= job_mask;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      flush_clear <= 1'b0;
    end else begin
      flush_clear <= start_now;
    end
  end

  // ==========================================================================
  // Job generator
  // ==========================================================================

  function automatic logic [4:0] lowest(logic [31:0] mask);
    logic [4:0] index;
    index = '0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (mask[bit_index]) begin
        index = 5'(bit_index);
      end
    end
    return index;
  endfunction

  // Subband pool and a two-stage lookahead of its next pair
  logic [31:0] pool;
  logic [4:0]  ahead_a;
  logic [31:0] ahead_pool;
  logic [4:0]  pair_ahead_a;
  logic [4:0]  pair_ahead_b;
  logic        pair_ahead_has_b;
  logic [31:0] pair_ahead_rest;

  always_ff @(posedge clk) begin
    ahead_a          <= lowest(pool);
    ahead_pool       <= pool & ~(32'd1 << lowest(pool));
    pair_ahead_a     <= ahead_a;
    pair_ahead_b     <= lowest(ahead_pool);
    pair_ahead_has_b <= ahead_pool != '0;
    pair_ahead_rest  <= ahead_pool & ~(32'd1 << lowest(ahead_pool));
  end

  // First pair, kept for the start of the flush phase
  logic [4:0]  first_a;
  logic [4:0]  first_b;
  logic        first_has_b;
  logic [31:0] first_rest;

  logic        generator_active;
  logic        generator_flush;
  logic [4:0]  pair_a;
  logic [4:0]  pair_b;
  logic        pair_has_b;
  logic [3:0]  step;
  logic        side;
  logic        parity;
  job_t        next_job;

  always_comb begin
    next_job.valid     = generator_active;
    next_job.subband   = side ? pair_b : pair_a;
    next_job.flush     = generator_flush;
    next_job.index     = step;
    next_job.side      = side;
    next_job.parity    = parity;
    next_job.last      = generator_flush && step == 4'(ROWS - 1);
    next_job.final_job = generator_flush && step == 4'(ROWS - 1)
                      && (side || !pair_has_b) && pool == '0;
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      generator_active <= 1'b0;
    end else if (take_first) begin
      generator_active <= 1'b1;
    end else if (beat_end && generator_active && next_job.final_job) begin
      generator_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      pool <= close_pending ? pending_mask : burst_full;
    end else if (take_first) begin
      pair_a          <= pair_ahead_a;
      pair_b          <= pair_ahead_b;
      pair_has_b      <= pair_ahead_has_b;
      pool            <= pair_ahead_rest;
      first_a         <= pair_ahead_a;
      first_b         <= pair_ahead_b;
      first_has_b     <= pair_ahead_has_b;
      first_rest      <= pair_ahead_rest;
      generator_flush <= 1'b0;
      step            <= '0;
      side            <= 1'b0;
      parity          <= 1'b0;
    end else if (beat_end && generator_active) begin
      parity <= !parity;
      if (pair_has_b && !side) begin
        side <= 1'b1;
      end else begin
        side <= 1'b0;
        if (step != (generator_flush ? 4'(ROWS - 1) : 4'(SNAPSHOTS - 1))) begin
          step <= step + 4'd1;
        end else begin
          step <= '0;
          if (pool != '0) begin
            pair_a     <= pair_ahead_a;
            pair_b     <= pair_ahead_b;
            pair_has_b <= pair_ahead_has_b;
            pool       <= pair_ahead_rest;
          end else if (!generator_flush) begin
            generator_flush <= 1'b1;
            pair_a          <= first_a;
            pair_b          <= first_b;
            pair_has_b      <= first_has_b;
            pool            <= first_rest;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Job pipeline
  // ==========================================================================

  // Entry LANES*r holds the job in row r, entry 0 the job whose row 1
  // boundary operation runs in this beat.
  job_t jobs [DEPTH+1];

  always_ff @(posedge clk) begin
    if (reset_core || state == IDLE) begin
      for (int index = 0; index <= DEPTH; index++) begin
        jobs[index].valid <= 1'b0;
      end
    end else if (beat_end) begin
      jobs[0] <= next_job;
      for (int index = 1; index <= DEPTH; index++) begin
        jobs[index] <= jobs[index-1];
      end
    end
  end

  // ==========================================================================
  // Internal operation requests
  // ==========================================================================

  operation_t request   [LANES];
  operation_t operation [LANES][1:RESULT+1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = '0;
      for (int n = lane; n < CELLS; n += LANES) begin
        if (slot == 5'(n / LANES)) begin
          request[lane].valid     = jobs[LANES * op_row(n)].valid;
          request[lane].op        = 5'(n);
          request[lane].row       = 3'(op_row(n));
          request[lane].column    = 4'(op_column(n));
          request[lane].subband   = jobs[LANES * op_row(n)].subband;
          request[lane].flush     = jobs[LANES * op_row(n)].flush;
          request[lane].init      = !jobs[LANES * op_row(n)].flush
                                      && jobs[LANES * op_row(n)].index == '0;
          request[lane].copy      = LANES > 1 && jobs[LANES * op_row(n)].parity;
          request[lane].side      = jobs[LANES * op_row(n)].side;
          request[lane].last      = jobs[LANES * op_row(n)].last;
          request[lane].final_job = jobs[LANES * op_row(n)].final_job;
        end
      end
      if (state != RUN) begin
        request[lane].valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_core) begin
        operation[lane][1].valid <= 1'b0;
      end else begin
        operation[lane][1] <= request[lane];
      end
      for (int age = 2; age <= RESULT + 1; age++) begin
        if (reset_core) begin
          operation[lane][age].valid <= 1'b0;
        end else begin
          operation[lane][age] <= operation[lane][age-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      r_read_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        r_read_valid[lane] <= request[lane].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      r_read_bank[lane]    <= 3'(request[lane].op % 7);
      r_read_address[lane] <= {request[lane].subband, 2'(request[lane].op / 7)};
    end
  end

  // ==========================================================================
  // Snapshot register
  // ==========================================================================

  logic [255:0] snapshot       [COPIES];
  logic         snapshot_flush [COPIES];
  logic [2:0]   snapshot_unit  [COPIES];

  always_ff @(posedge clk) begin
    if (reset_core) begin
      read_request <= 1'b0;
    end else begin
      read_request <= state == RUN && slot == 5'(SNAP_REQUEST)
                   && jobs[0].valid && !jobs[0].flush;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 5'(SNAP_REQUEST)) begin
      read_subband <= jobs[0].subband;
      read_index   <= jobs[0].index;
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_snapshot

    logic load;
    logic snapshot_clock;

    assign load = read_valid && (COPIES == 1 || jobs[0].parity == 1'(copy));

    clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (snapshot_clock)
    );

    logic [255:0] pilot;
    logic         flush;
    logic [2:0]   unit;

    always_ff @(posedge snapshot_clock) begin
      pilot <= read_data;
    end

    always_ff @(posedge clk) begin
      if (state == RUN && slot == 5'(SNAP_LOAD) && jobs[0].valid
          && (COPIES == 1 || jobs[0].parity == 1'(copy))) begin
        flush <= jobs[0].flush;
        unit  <= jobs[0].index[2:0];
      end
    end

    assign snapshot[copy]       = pilot;
    assign snapshot_flush[copy] = flush;
    assign snapshot_unit[copy]  = unit;

  end

  // Row 1 input: column j takes pilot element j and column 8 takes element 0.
  // A flush job e_i has exactly one nonzero column, holding 1.0.
  function automatic logic [2*X_W-1:0] row1_x(logic [255:0] pilot, logic flush,
                                               logic [2:0] unit, int column);
    logic [PILOT_W-1:0] pilot_re;
    logic [PILOT_W-1:0] pilot_im;
    int                 element;
    element  = column % COLUMNS;
    pilot_re = pilot[32*element +: PILOT_W];
    pilot_im = pilot[32*element + 16 +: PILOT_W];
    if (flush) begin
      return {X_W'(0), (column == int'(unit) + 1) ? X_ONE : X_W'(0)};
    end
    return {{(X_W-PILOT_W-1){pilot_im[PILOT_W-1]}}, pilot_im, 1'b0,
            {(X_W-PILOT_W-1){pilot_re[PILOT_W-1]}}, pilot_re, 1'b0};
  endfunction

  // ==========================================================================
  // Row buffers
  // ==========================================================================

  // x_out of every operation in rows 1 to 6 goes through one return station
  // into the entry numbered by that operation.
  logic [LANES-1:0]             return_write;
  logic [LANES-1:0][4:0]        return_entry;
  logic [LANES-1:0]             return_copy;
  logic [LANES-1:0][X_W-1:0]    return_re;
  logic [LANES-1:0][X_W-1:0]    return_im;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      return_write <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        return_write[lane] <= operation[lane][RESULT].valid
                           && operation[lane][RESULT].row != 3'(ROWS);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      return_entry[lane] <= operation[lane][RESULT].op;
      return_copy[lane]  <= operation[lane][RESULT].copy;
      return_re[lane]    <= result_xj_re[lane];
      return_im[lane]    <= result_xj_im[lane];
    end
  end

  logic [X_W-1:0] entry_re [COPIES][ENTRIES];
  logic [X_W-1:0] entry_im [COPIES][ENTRIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

      localparam int SOURCE = entry % LANES;

      logic load;
      logic entry_clock;

      assign load = return_write[SOURCE] && return_entry[SOURCE] == 5'(entry)
                 && (COPIES == 1 || return_copy[SOURCE] == 1'(copy));

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      logic [X_W-1:0] value_re;
      logic [X_W-1:0] value_im;

      always_ff @(posedge entry_clock) begin
        value_re <= return_re[SOURCE];
        value_im <= return_im[SOURCE];
      end

      assign entry_re[copy][entry] = value_re;
      assign entry_im[copy][entry] = value_im;

    end
  end

  // ==========================================================================
  // Boundary operation requests
  // ==========================================================================

  boundary_t boundary_request;
  boundary_t boundary [1:ISSUE+LAT_BOUNDARY];

  always_comb begin
    boundary_request = '0;
    if (state == RUN && slot == 5'(ROW1_SLOT)) begin
      boundary_request.valid   = jobs[0].valid;
      boundary_request.row     = 3'd1;
      boundary_request.subband = jobs[0].subband;
      boundary_request.flush   = jobs[0].flush;
      boundary_request.init    = !jobs[0].flush && jobs[0].index == '0;
      boundary_request.copy    = LANES > 1 && jobs[0].parity;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (operation[lane][BOUNDARY_LAG].valid
          && operation[lane][BOUNDARY_LAG].row != 3'(ROWS)
          && operation[lane][BOUNDARY_LAG].column == 4'(operation[lane][BOUNDARY_LAG].row) + 4'd1) begin
        boundary_request.valid   = 1'b1;
        boundary_request.row     = operation[lane][BOUNDARY_LAG].row + 3'd1;
        boundary_request.subband = operation[lane][BOUNDARY_LAG].subband;
        boundary_request.flush   = operation[lane][BOUNDARY_LAG].flush;
        boundary_request.init    = operation[lane][BOUNDARY_LAG].init;
        boundary_request.copy    = operation[lane][BOUNDARY_LAG].copy;
        boundary_request.lane    = 1'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      boundary[1].valid <= 1'b0;
    end else begin
      boundary[1] <= boundary_request;
    end
    for (int age = 2; age <= ISSUE + LAT_BOUNDARY; age++) begin
      if (reset_core) begin
        boundary[age].valid <= 1'b0;
      end else begin
        boundary[age] <= boundary[age-1];
      end
    end
  end

  // Flush jobs skip the diagonal read and the boundary PE. Their x(r) still
  // moves into the row's hold register when the slot comes round.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      d_read_valid <= 1'b0;
    end else begin
      d_read_valid <= boundary_request.valid && !boundary_request.flush;
    end
  end

  always_ff @(posedge clk) begin
    d_read_bank    <= boundary_request.row[0];
    d_read_address <= {boundary_request.subband, boundary_request.row[2:1]};
  end

  // ==========================================================================
  // Row hold registers
  // ==========================================================================

  logic [ROT_W-1:0]   rot_hold   [1:ROWS];
  logic [X_W-1:0]     xr_hold_re [1:ROWS];
  logic [X_W-1:0]     xr_hold_im [1:ROWS];
  logic [DELTA_W-1:0] delta_hold [1:ROWS-1][COPIES];

  boundary_t held;

  assign held = boundary[ISSUE + LAT_BOUNDARY];

  for (genvar row = 1; row <= ROWS; row++) begin : g_row

    logic             load;
    logic             hold_clock;
    logic [2*X_W-1:0] x_diagonal;
    logic [ROT_W-1:0] rot_value;
    logic [X_W-1:0]   xr_value_re;
    logic [X_W-1:0]   xr_value_im;

    assign load = held.valid && held.row == 3'(row);

    if (row == 1) begin : g_first
      assign x_diagonal = row1_x(snapshot[held.copy & COPY_MASK], snapshot_flush[held.copy & COPY_MASK],
                                 snapshot_unit[held.copy & COPY_MASK], 1);
    end else begin : g_lower
      assign x_diagonal = {entry_im[held.copy & COPY_MASK][entry_of(row, row)],
                           entry_re[held.copy & COPY_MASK][entry_of(row, row)]};
    end

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      rot_value   <= rot;
      xr_value_re <= x_diagonal[X_W-1:0];
      xr_value_im <= x_diagonal[2*X_W-1:X_W];
    end

    assign rot_hold[row]   = rot_value;
    assign xr_hold_re[row] = xr_value_re;
    assign xr_hold_im[row] = xr_value_im;

    // At two PEs the next job's delta of this row arrives before the row
    // below has read the current one, so delta is held once per copy.
    for (genvar copy = 0; copy < COPIES && row < ROWS; copy++) begin : g_delta

      logic               delta_clock;
      logic [DELTA_W-1:0] delta_value;

      clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (load && (COPIES == 1 || held.copy == 1'(copy))),
        .test_enable (test_enable),
        .gated_clk   (delta_clock)
      );

      always_ff @(posedge delta_clock) begin
        delta_value <= delta_out;
      end

      assign delta_hold[row][copy] = delta_value;

    end

  end

  // ==========================================================================
  // Boundary operands
  // ==========================================================================

  boundary_t          boundary_stage;
  logic [2*X_W-1:0]   boundary_x;
  logic [DELTA_W-1:0] delta_above;

  assign boundary_stage = boundary[ISSUE-1];

  always_comb begin
    if (boundary_stage.row == 3'd1) begin
      boundary_x = row1_x(snapshot[boundary_stage.copy & COPY_MASK], snapshot_flush[boundary_stage.copy & COPY_MASK],
                          snapshot_unit[boundary_stage.copy & COPY_MASK], 1);
    end else begin
      boundary_x = {result_xj_im[boundary_stage.lane & LANE_MASK], result_xj_re[boundary_stage.lane & LANE_MASK]};
    end
  end

  always_comb begin
    delta_above = DELTA_ONE;
    for (int row = 1; row < ROWS; row++) begin
      if (boundary_stage.row == 3'(row + 1)) begin
        delta_above = delta_hold[row][boundary_stage.copy & COPY_MASK];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= boundary_stage.valid && !boundary_stage.flush;
    end
  end

  always_ff @(posedge clk) begin
    boundary_update <= !boundary_stage.flush;
    boundary_init   <= boundary_stage.init;
    boundary_xr_re  <= boundary_x[X_W-1:0];
    boundary_xr_im  <= boundary_x[2*X_W-1:X_W];
    boundary_delta  <= delta_above;
  end

  // ==========================================================================
  // Internal operands
  // ==========================================================================

  // Entry selects are decoded one stage ahead of the operand multiplexer
  logic [LANES-1:0][ENTRIES-1:0] entry_select;
  logic [LANES-1:0][COLUMNS:1]   row1_select;
  logic [LANES-1:0][ROWS:1]      row_select;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_select[lane][entry] <= 1'b0;
      end
      for (int column = 1; column <= COLUMNS; column++) begin
        row1_select[lane][column] <= operation[lane][ISSUE-2].row == 3'd1
                                  && operation[lane][ISSUE-2].column == 4'(column);
      end
      for (int row = 1; row <= ROWS; row++) begin
        row_select[lane][row] <= operation[lane][ISSUE-2].row == 3'(row);
      end
      for (int n = lane; n < CELLS; n += LANES) begin
        if (op_row(n) > 1 && operation[lane][ISSUE-2].op == 5'(n)) begin
          entry_select[lane][entry_of(op_row(n), op_column(n))] <= 1'b1;
        end
      end
    end
  end

  logic [LANES-1:0][2*X_W-1:0]   xj_next;
  logic [LANES-1:0][2*X_W-1:0]   xr_next;
  logic [LANES-1:0][ROT_W-1:0]   rot_next;
  operation_t                    stage;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage          = operation[lane][ISSUE-1];
      xj_next[lane]  = '0;
      xr_next[lane]  = '0;
      rot_next[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        xj_next[lane] |= {entry_im[stage.copy & COPY_MASK][entry], entry_re[stage.copy & COPY_MASK][entry]}
                       & {2*X_W{entry_select[lane][entry]}};
      end
      for (int column = 2; column <= COLUMNS; column++) begin
        xj_next[lane] |= row1_x(snapshot[stage.copy & COPY_MASK], snapshot_flush[stage.copy & COPY_MASK],
                                snapshot_unit[stage.copy & COPY_MASK], column)
                       & {2*X_W{row1_select[lane][column]}};
      end
      for (int row = 1; row <= ROWS; row++) begin
        xr_next[lane]  |= {xr_hold_im[row], xr_hold_re[row]} & {2*X_W{row_select[lane][row]}};
        rot_next[lane] |= rot_hold[row] & {ROT_W{row_select[lane][row]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      internal_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        internal_valid[lane] <= operation[lane][ISSUE-1].valid;
      end
    end
  end

  logic [LANES-1:0] operand_load;
  logic             operand_clock;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_load[lane] = operation[lane][ISSUE-1].valid;
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (|operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      internal_update[lane] <= !operation[lane][ISSUE-1].flush;
      internal_init[lane]   <= operation[lane][ISSUE-1].init;
      internal_xj_re[lane]  <= xj_next[lane][X_W-1:0];
      internal_xj_im[lane]  <= xj_next[lane][2*X_W-1:X_W];
      internal_xr_re[lane]  <= xr_next[lane][X_W-1:0];
      internal_xr_im[lane]  <= xr_next[lane][2*X_W-1:X_W];
      internal_rot[lane]    <= rot_next[lane];
      tag_subband[lane]     <= operation[lane][ISSUE-1].subband;
      tag_side[lane]        <= operation[lane][ISSUE-1].side;
      tag_residual[lane]    <= operation[lane][ISSUE-1].row == 3'(ROWS);
      tag_last[lane]        <= operation[lane][ISSUE-1].last;
      tag_final[lane]       <= operation[lane][ISSUE-1].final_job;
    end
  end

  // ==========================================================================
  // Capture release
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset_core) begin
      capture_release <= 1'b0;
    end else begin
      capture_release <= empty_burst
                      || (operation[0][ISSUE].valid && operation[0][ISSUE].final_job
                          && operation[0][ISSUE].op == '0);
    end
  end

endmodule
