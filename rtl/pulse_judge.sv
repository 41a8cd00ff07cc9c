// Pulse judge

module pulse_judge (
  input  logic        clk,
  input  logic        reset,
  input  logic        envelope_valid,
  input  logic [2:0]  envelope_subband,
  input  logic [23:0] envelope_index,
  input  logic        prefix_judged_valid,
  input  logic [2:0]  prefix_judged_subband,
  input  logic [23:0] prefix_judged_index,
  input  logic        sync_judged_valid,
  input  logic [2:0]  sync_judged_subband,
  input  logic [23:0] sync_judged_index,
  input  logic        sync_skip_valid,
  input  logic [2:0]  sync_skip_subband,
  input  logic [8:0]  queue_count,
  output logic        head_request,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [7:0]  head_address,
  output logic        pop,
  output logic        query_valid,
  output logic [2:0]  query_subband,
  output logic [6:0]  query_first,
  output logic [6:0]  query_last,
  input  logic        query_done,
  input  logic        query_marked,
  output logic        walk_start,
  output logic [2:0]  walk_subband,
  output logic [7:0]  walk_address,
  output logic [11:0] walk_width,
  output logic [15:0] walk_interval,
  output logic [3:0]  walk_band,
  output logic [15:0] walk_peak,
  output logic        walk_not_judged,
  output logic [20:0] walk_start_index,
  input  logic        walk_done,
  output logic        drop_valid,
  output logic [2:0]  drop_subband,
  output logic [7:0]  drop_address,
  output logic        stale_pulse
);

  localparam logic signed [23:0] PREFIX_DELAY = 24'sd692;
  localparam logic signed [23:0] SYNC_DELAY = 24'sd31;
  localparam logic signed [23:0] STALE_DELAY = 24'sd896;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Progress of each sub-band
  logic [23:0] prefix_judged [8];
  logic [23:0] sync_judged [8];
  logic [23:0] envelope_seen [8];
  logic [23:0] previous_start [8];
  logic [7:0]  previous_known;

  // Delay the judged reports so that the mark map has taken every mark that
  // arrived with or before them. The sync array's reports wait four cycles to
  // stay behind its skipped ranges as well.
  logic        prefix_judged_valid_q;
  logic [2:0]  prefix_judged_subband_q;
  logic [23:0] prefix_judged_index_q;
  logic [3:0]  sync_judged_valid_q;
  logic [2:0]  sync_judged_subband_q [4];
  logic [23:0] sync_judged_index_q [4];

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      prefix_judged_valid_q <= 1'b0;
      sync_judged_valid_q <= 4'd0;
    end else begin
      prefix_judged_valid_q <= prefix_judged_valid;
      sync_judged_valid_q <= {sync_judged_valid_q[2:0], sync_judged_valid};
    end
    prefix_judged_subband_q <= prefix_judged_subband;
    prefix_judged_index_q <= prefix_judged_index;
    sync_judged_subband_q[0] <= sync_judged_subband;
    sync_judged_index_q[0] <= sync_judged_index;
    for (int i = 1; i < 4; i++) begin
      sync_judged_subband_q[i] <= sync_judged_subband_q[i - 1];
      sync_judged_index_q[i] <= sync_judged_index_q[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      for (int i = 0; i < 8; i++) begin
        prefix_judged[i] <= 24'hFFFFFF;
        sync_judged[i] <= 24'hFFFFFF;
        envelope_seen[i] <= 24'hFFFFFF;
      end
    end else begin
      if (prefix_judged_valid_q) begin
        prefix_judged[prefix_judged_subband_q] <= prefix_judged_index_q;
      end
      if (sync_judged_valid_q[3]) begin
        sync_judged[sync_judged_subband_q[3]] <= sync_judged_index_q[3];
      end
      if (envelope_valid) begin
        envelope_seen[envelope_subband] <= envelope_index;
      end
    end
  end

  // Sequence
  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PREPARE,
    WAIT,
    SCAN,
    WALK
  } state_t;

  state_t      state;
  logic [1:0]  prepare_count;
  logic [2:0]  subband;
  logic [7:0]  address;
  logic [23:0] start_index;
  logic [11:0] width;
  logic [15:0] peak;
  logic [7:0]  mask;
  logic [23:0] end_index;
  logic [6:0]  low_slot;
  logic [6:0]  last_slot;
  logic [3:0]  band;

  // Selected progress, registered every cycle
  logic [23:0] prefix_judged_s;
  logic [23:0] sync_judged_s;
  logic [23:0] envelope_seen_s;
  logic [23:0] previous_start_s;
  logic        previous_known_s;
  logic        selected_valid;

  // Compare results, registered every cycle
  logic        ready;
  logic        stale;
  logic [15:0] interval;
  logic [23:0] interval_difference;
  logic        interval_known;
  logic        compare_valid;

  // Compare distances from the pulse rather than shifted indices, so that
  // every constant meets a difference and no constant adder is needed.
  logic signed [23:0] prefix_distance;
  logic signed [23:0] sync_distance;
  logic signed [23:0] envelope_distance;
  logic [23:0]        start_difference;
  logic signed [23:0] prefix_distance_q;
  logic signed [23:0] sync_distance_q;
  logic signed [23:0] envelope_distance_q;
  logic               distance_valid;

  assign prefix_distance = prefix_judged_s - end_index;
  assign sync_distance = sync_judged_s - end_index;
  assign envelope_distance = envelope_seen_s - end_index;
  assign start_difference = start_index - previous_start_s;

  always_ff @(posedge clk) begin
    prefix_judged_s <= prefix_judged[subband];
    sync_judged_s <= sync_judged[subband];
    envelope_seen_s <= envelope_seen[subband];
    previous_start_s <= previous_start[subband];
    previous_known_s <= previous_known[subband];
    prefix_distance_q <= prefix_distance;
    sync_distance_q <= sync_distance;
    envelope_distance_q <= envelope_distance;
    ready <= prefix_distance_q >= PREFIX_DELAY && sync_distance_q >= SYNC_DELAY;
    stale <= envelope_distance_q > STALE_DELAY;
    interval_difference <= start_difference;
    interval_known <= previous_known_s;
  end

  always_comb begin
    if (!interval_known) begin
      interval = 16'd0;
    end else if (interval_difference[23:16] != 8'd0) begin
      interval = 16'hFFFF;
    end else begin
      interval = interval_difference[15:0];
    end
  end

  // Run of coincident sub-bands around the own one
  logic [3:0] band_at [8];

  always_comb begin
    for (int own = 0; own < 8; own++) begin
      logic run;
      band_at[own] = 4'd1;
      run = 1'b1;
      for (int i = own + 1; i < 8; i++) begin
        run = run && mask[i];
        band_at[own] = band_at[own] + {3'd0, run};
      end
      run = 1'b1;
      for (int i = own - 1; i >= 0; i--) begin
        run = run && mask[i];
        band_at[own] = band_at[own] + {3'd0, run};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      state <= IDLE;
      prepare_count <= 2'd0;
      selected_valid <= 1'b0;
      distance_valid <= 1'b0;
      compare_valid <= 1'b0;
      head_request <= 1'b0;
      pop <= 1'b0;
      query_valid <= 1'b0;
      walk_start <= 1'b0;
      drop_valid <= 1'b0;
      stale_pulse <= 1'b0;
      previous_known <= 8'd0;
      for (int i = 0; i < 8; i++) begin
        previous_start[i] <= 24'd0;
      end
    end else begin
      head_request <= 1'b0;
      pop <= 1'b0;
      query_valid <= 1'b0;
      walk_start <= 1'b0;
      drop_valid <= 1'b0;
      stale_pulse <= 1'b0;
      selected_valid <= 1'b0;
      distance_valid <= 1'b0;
      compare_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_count != 9'd0 && !pop) begin
            head_request <= 1'b1;
            state <= FETCH;
          end
        end

        FETCH: begin
          if (head_valid) begin
            prepare_count <= 2'd0;
            state <= PREPARE;
          end
        end

        PREPARE: begin
          prepare_count <= prepare_count + 2'd1;
          if (prepare_count == 2'd1) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          // Let the selected progress and its compares settle for the new sub-band
          selected_valid <= 1'b1;
          distance_valid <= selected_valid;
          compare_valid <= distance_valid;
          if (compare_valid && (ready || stale)) begin
            query_valid <= 1'b1;
            state <= SCAN;
          end
        end

        SCAN: begin
          if (query_done) begin
            if (stale || query_marked) begin
              drop_valid <= 1'b1;
              stale_pulse <= stale;
              pop <= 1'b1;
              state <= IDLE;
            end else begin
              previous_known[subband] <= 1'b1;
              previous_start[subband] <= start_index;
              walk_start <= 1'b1;
              state <= WALK;
            end
          end
        end

        WALK: begin
          if (walk_done) begin
            pop <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Descriptor fields and derived indices
  always_ff @(posedge clk) begin
    if (state == FETCH && head_valid) begin
      subband <= head_data[63:61];
      start_index <= head_data[60:37];
      width <= head_data[36:25];
      peak <= head_data[24:9];
      mask <= head_data[8:1];
      address <= head_address;
    end
    if (state == PREPARE && prepare_count == 2'd0) begin
      end_index <= start_index + {12'd0, width};
      band <= band_at[subband];
    end
    // Take the slots of max(s, e - 1024) and e - 1 from the low eleven bits
    if (state == PREPARE && prepare_count == 2'd1) begin
      last_slot <= 7'((end_index[10:0] - 11'd1) >> 4);
      if (width > 12'd1024) begin
        low_slot <= {~end_index[10], end_index[9:4]};
      end else begin
        low_slot <= start_index[10:4];
      end
    end
  end

  // Skipped batches of outputs s - 511 to e - 1
  logic [23:0] skip_first_index;
  logic [23:0] skip_last_index;
  logic        query_skipped;

  always_ff @(posedge clk) begin
    if (state == PREPARE && prepare_count == 2'd1) begin
      skip_first_index <= start_index - 24'd511;
      skip_last_index <= end_index - 24'd1;
    end
  end

  skip_map u_skip_map (
    .clk            (clk),
    .reset          (reset),
    .skip_valid     (sync_skip_valid),
    .skip_subband   (sync_skip_subband),
    .judged_valid   (sync_judged_valid),
    .judged_subband (sync_judged_subband),
    .judged_index   (sync_judged_index),
    .query_subband  (subband),
    .query_first    (skip_first_index),
    .query_last     (skip_last_index),
    .query_skipped  (query_skipped)
  );

  // Outputs to the map, the walker and the capture
  assign query_subband = subband;
  assign query_first = low_slot;
  assign query_last = last_slot;

  always_ff @(posedge clk) begin
    if (state == SCAN && query_done) begin
      walk_subband <= subband;
      walk_address <= address;
      walk_width <= width;
      walk_interval <= interval;
      walk_band <= band;
      walk_peak <= peak;
      walk_not_judged <= query_skipped;
      walk_start_index <= start_index[20:0];
      drop_subband <= subband;
      drop_address <= address;
    end
  end

endmodule
