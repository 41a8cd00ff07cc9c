// Sync array batch scheduler

module sync_scheduler #(
  parameter int  LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             array_disable,
  input  logic [7:0][23:0] written_last,
  input  logic             array_quiet,
  output logic             run_valid,
  output logic [2:0]       run_subband,
  output logic [23:0]      run_first,
  output logic [3:0]       run_reference,
  output logic [5:0]       run_step,
  output logic             run_first_step,
  output logic             run_last_step,
  output logic             run_end,
  output logic             run_skip,
  output logic [23:0]      next_first,
  output logic [2:0]       next_position,
  output logic             prefetch_valid,
  output logic [2:0]       prefetch_subband,
  output logic [2:0]       prefetch_word,
  output logic [6:0]       prefetch_address,
  output logic             inject_skip,
  output logic [2:0]       inject_subband,
  output logic [23:LANE_BITS] inject_batch,
  output logic             batch_done,
  output logic [15:0]      batch_idle_cycles
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Last sample of a batch, relative to its first output
  localparam logic [23:0] BATCH_REACH = 24'(LANES + 510);
  localparam logic [23:0] BATCH_STEP  = 24'(LANES);
  localparam int          HEAD_WORDS  = (LANES + 8) / 8;

  typedef enum logic [1:0] {
    HEAD_EMPTY   = 2'd0,
    HEAD_LOADING = 2'd1,
    HEAD_FULL    = 2'd2
  } head_state_t;

  logic        disable_q;
  logic [2:0]  run_position_q;
  logic [23:0] next_target_q;
  logic        next_ready_q;
  logic        advance_q;
  logic        quiet_q;
  head_state_t head_state_q;
  logic [2:0]  head_count_q;
  logic        period_valid_q;
  logic [15:0] idle_count_q;

  logic [2:0]  next_subband;
  logic        next_reached;
  logic [5:0]  step_limit;
  logic        start;
  logic        skip;
  logic        advance;
  logic        batch_first_token;

  // Sub-band order 0, 2, 4, 6, 1, 3, 5, 7
  assign next_subband = {next_position[1:0], next_position[2]};

  assign step_limit = (run_reference >= 4'd6) ? 6'd31 : 6'd63;
  assign run_first_step = run_step == 6'd0;
  assign run_last_step = run_step == step_limit;
  assign run_end = run_valid && run_last_step && (run_reference == 4'd8 || disable_q);
  assign run_skip = disable_q && run_reference != 4'd8;

  assign start = head_state_q == HEAD_FULL && !disable_q && (!run_valid || run_end);
  assign skip = disable_q && !run_valid && head_state_q != HEAD_LOADING && next_ready_q && quiet_q;
  assign advance = start || skip;

  // Indices wrap, so the target counts as reached when it lies less than half the range behind
  assign next_reached = (written_last[next_subband] - next_target_q) < 24'h800000;

  assign batch_first_token = run_valid && run_position_q == 3'd0 && run_reference == 4'd0 && run_first_step;

  // Register the control bit and the pipeline state. A pipeline that is quiet without a step stays quiet in the next cycle.
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      disable_q <= 1'b0;
      quiet_q <= 1'b0;
    end else begin
      disable_q <= array_disable;
      quiet_q <= array_quiet && !run_valid;
    end
  end

  // Step through the references of the running sub-band
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      run_valid <= 1'b0;
      run_subband <= '0;
      run_first <= '0;
      run_position_q <= '0;
      run_reference <= '0;
      run_step <= '0;
    end else if (start) begin
      run_valid <= 1'b1;
      run_subband <= next_subband;
      run_first <= next_first;
      run_position_q <= next_position;
      run_reference <= '0;
      run_step <= '0;
    end else if (run_valid) begin
      if (run_end) begin
        run_valid <= 1'b0;
      end else if (run_last_step) begin
        run_reference <= run_reference + 1'b1;
        run_step <= '0;
      end else begin
        run_step <= run_step + 1'b1;
      end
    end
  end

  // Move to the next sub-band of the order, and to the next batch after sub-band 7
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      next_position <= '0;
      next_first <= '0;
    end else if (advance) begin
      next_position <= next_position + 1'b1;
      if (next_position == 3'd7) begin
        next_first <= next_first + BATCH_STEP;
      end
    end
  end

  // Check the samples of the next sub-band. The target lags an advance by a cycle, so readiness waits two.
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      next_target_q <= BATCH_REACH;
      next_ready_q <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      next_target_q <= next_first + BATCH_REACH;
      next_ready_q <= !advance && !advance_q && next_reached;
      advance_q <= advance;
    end
  end

  // Read the head of the next sub-band during the last reference, or at once when idle
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      head_state_q <= HEAD_EMPTY;
      head_count_q <= '0;
    end else if (advance) begin
      head_state_q <= HEAD_EMPTY;
    end else begin
      case (head_state_q)
        HEAD_EMPTY: begin
          if (next_ready_q && !disable_q && (!run_valid || run_reference == 4'd8)) begin
            head_state_q <= HEAD_LOADING;
            head_count_q <= '0;
          end
        end
        HEAD_LOADING: begin
          head_count_q <= head_count_q + 1'b1;
          if (head_count_q == 3'(HEAD_WORDS - 1)) begin
            head_state_q <= HEAD_FULL;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign prefetch_valid = head_state_q == HEAD_LOADING;
  assign prefetch_subband = next_subband;
  assign prefetch_word = head_count_q;
  assign prefetch_address = next_first[9:3] + {4'd0, head_count_q};

  // Skip batches while the array is disabled
  assign inject_skip = skip;
  assign inject_subband = next_subband;
  assign inject_batch = next_first[23:LANE_BITS];

  // Count idle cycles from one batch start to the next
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      batch_done <= 1'b0;
      batch_idle_cycles <= '0;
      period_valid_q <= 1'b0;
      idle_count_q <= '0;
    end else begin
      batch_done <= batch_first_token && period_valid_q;
      if (batch_first_token) begin
        batch_idle_cycles <= idle_count_q;
        idle_count_q <= '0;
        period_valid_q <= 1'b1;
      end else if (!run_valid && idle_count_q != 16'hFFFF) begin
        idle_count_q <= idle_count_q + 1'b1;
      end
      if (skip || (run_end && run_skip)) begin
        period_valid_q <= 1'b0;
      end
    end
  end

endmodule
