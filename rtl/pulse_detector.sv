// Pulse detector

module pulse_detector (
  input  logic        clk,
  input  logic        reset,
  input  logic        envelope_valid,
  input  logic [2:0]  envelope_subband,
  input  logic [23:0] envelope_index,
  input  logic [23:0] envelope_value,
  input  logic [7:0]  k_on,
  input  logic [7:0]  k_off,
  input  logic [23:0] min_level,
  output logic        descriptor_valid,
  output logic [63:0] descriptor_data
);

  localparam logic [11:0] WIDTH_LIMIT = 12'd4095;
  localparam logic [4:0]  END_RUN = 5'd12;
  localparam logic [5:0]  TRAINING_LAST = 6'd63;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Per-sub-band state
  // The state is read at stages 1 and 3 and written at stage 5, so two samples
  // of one sub-band must be at least five cycles apart. The front end gives
  // sixteen at the least.
  logic [31:0] noise_floor [8];
  logic [23:0] pulse_start [8];
  logic [23:0] pulse_peak [8];
  logic [7:0]  coincidence [8];
  logic [4:0]  below_run [8];
  logic [1:0]  index_low [8];
  logic [7:0]  in_pulse;
  logic [7:0]  previous_strong;
  logic [7:0]  trained;

  // Stage 0: input register
  logic [7:0]  k_on_q;
  logic [7:0]  k_off_q;
  logic [23:0] min_level_q;
  logic        valid_s0;
  logic [2:0]  subband_s0;
  logic [23:0] index_s0;
  logic [23:0] value_s0;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_s0 <= 1'b0;
    end else begin
      valid_s0 <= envelope_valid;
    end
    subband_s0 <= envelope_subband;
    index_s0 <= envelope_index;
    value_s0 <= envelope_value;
    k_on_q <= k_on;
    k_off_q <= k_off;
    min_level_q <= min_level;
  end

  // Stage 1: floor read
  logic        valid_s1;
  logic [2:0]  subband_s1;
  logic [23:0] index_s1;
  logic [23:0] value_s1;
  logic [31:0] floor_s1;
  logic        active_s1;
  logic        above_min_s1;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= valid_s0;
    end
    subband_s1 <= subband_s0;
    index_s1 <= index_s0;
    value_s1 <= value_s0;
    floor_s1 <= noise_floor[subband_s0];
    active_s1 <= in_pulse[subband_s0];
    above_min_s1 <= value_s0 > min_level_q;
  end

  // Stage 2: carry-save threshold products and floor error
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    carry_save = {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Sum the eight shifted copies of the floor level down to two vectors
  function automatic logic [63:0] scaled_level(input logic [23:0] level, input logic [7:0] k);
    logic [31:0] term [8];
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] fourth;
    logic [63:0] fifth;
    for (int i = 0; i < 8; i++) begin
      term[i] = k[i] ? {8'd0, level} << i : 32'd0;
    end
    first = carry_save(term[0], term[1], term[2]);
    second = carry_save(term[3], term[4], term[5]);
    third = carry_save(first[31:0], first[63:32], second[31:0]);
    fourth = carry_save(second[63:32], term[6], term[7]);
    fifth = carry_save(third[31:0], third[63:32], fourth[31:0]);
    scaled_level = carry_save(fifth[31:0], fifth[63:32], fourth[63:32]);
  endfunction

  logic        valid_s2;
  logic [2:0]  subband_s2;
  logic [23:0] index_s2;
  logic [23:0] value_s2;
  logic [31:0] floor_s2;
  logic        active_s2;
  logic        above_min_s2;
  logic [63:0] on_vectors_s2;
  logic [63:0] off_vectors_s2;
  logic [32:0] error_s2;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
    subband_s2 <= subband_s1;
    index_s2 <= index_s1;
    value_s2 <= value_s1;
    floor_s2 <= floor_s1;
    active_s2 <= active_s1;
    above_min_s2 <= above_min_s1;
    on_vectors_s2 <= scaled_level(floor_s1[31:8], k_on_q);
    off_vectors_s2 <= scaled_level(floor_s1[31:8], k_off_q);
    error_s2 <= {1'b0, value_s1, 8'd0} - {1'b0, floor_s1};
  end

  // Stage 3: threshold products and floor update
  logic        valid_s3;
  logic [2:0]  subband_s3;
  logic [23:0] index_s3;
  logic [23:0] value_s3;
  logic        active_s3;
  logic        above_min_s3;
  logic [31:0] next_floor_s3;
  logic [31:0] training_floor_s3;
  logic [31:0] on_product_s3;
  logic [31:0] off_product_s3;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
    subband_s3 <= subband_s2;
    index_s3 <= index_s2;
    value_s3 <= value_s2;
    active_s3 <= active_s2;
    above_min_s3 <= above_min_s2;
    next_floor_s3 <= floor_s2 + {{6{error_s2[32]}}, error_s2[31:6]};
    training_floor_s3 <= floor_s2 + {6'd0, value_s2, 2'd0};
    on_product_s3 <= on_vectors_s2[31:0] + on_vectors_s2[63:32];
    off_product_s3 <= off_vectors_s2[31:0] + off_vectors_s2[63:32];
  end

  // Stage 4: threshold compares and pulse state read
  logic        valid_s4;
  logic [2:0]  subband_s4;
  logic [23:0] index_s4;
  logic [23:0] value_s4;
  logic        active_s4;
  logic [23:0] start_s4;
  logic [23:0] peak_s4;
  logic [7:0]  coincidence_s4;
  logic [11:0] width_s4;
  logic [4:0]  run_s4;
  logic        above_min_s4;
  logic [31:0] next_floor_s4;
  logic [31:0] training_floor_s4;
  logic        above_on_s4;
  logic        below_off_s4;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= valid_s3;
    end
    subband_s4 <= subband_s3;
    index_s4 <= index_s3;
    value_s4 <= value_s3;
    active_s4 <= active_s3;
    start_s4 <= pulse_start[subband_s3];
    peak_s4 <= pulse_peak[subband_s3];
    coincidence_s4 <= coincidence[subband_s3];
    width_s4 <= index_s3[11:0] - pulse_start[subband_s3][11:0];
    run_s4 <= below_run[subband_s3];
    above_min_s4 <= above_min_s3;
    next_floor_s4 <= next_floor_s3;
    training_floor_s4 <= training_floor_s3;
    above_on_s4 <= (on_product_s3[31:27] == 5'd0) && (value_s3 > on_product_s3[26:3]);
    below_off_s4 <= (off_product_s3[31:27] != 5'd0) || (value_s3 <= off_product_s3[26:3]);
  end

  // Stage 5: decision
  // The other sub-bands are read here, not at stage 1, so that a sample of
  // another sub-band that entered one cycle earlier has already updated them.
  // Each sub-band must have reached index n - 1 and not yet n + 1 when a
  // sample n arrives, which holds while the two groups' beats interleave.
  // Sample n adds the activity at n - 1, and only a strong sample (the start
  // or one above the off threshold) counts on either side.
  logic [7:0] activity;
  logic [7:0] final_mask;
  logic       strong_before;
  logic       ends;
  logic       starts;
  logic       tracking;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (index_low[i] == index_s4[1:0]) begin
        activity[i] = previous_strong[i];
      end else begin
        activity[i] = in_pulse[i] && below_run[i] == 5'd0;
      end
    end
  end

  assign strong_before = active_s4 && run_s4 == 5'd0;
  assign final_mask = strong_before ? coincidence_s4 | activity : coincidence_s4;
  assign ends = active_s4 && ((below_off_s4 && run_s4 == END_RUN - 5'd1) || width_s4 == WIDTH_LIMIT);
  assign starts = !active_s4 && above_on_s4 && above_min_s4 && trained[subband_s4];
  assign tracking = width_s4[11:10] != 2'd0;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      for (int i = 0; i < 8; i++) begin
        noise_floor[i] <= 32'd0;
        pulse_start[i] <= 24'd0;
        pulse_peak[i] <= 24'd0;
        coincidence[i] <= 8'd0;
        below_run[i] <= 5'd0;
        index_low[i] <= 2'd3;
      end
      in_pulse <= 8'd0;
      previous_strong <= 8'd0;
      trained <= 8'd0;
    end else if (valid_s4) begin
      index_low[subband_s4] <= index_s4[1:0];
      previous_strong[subband_s4] <= strong_before;
      if (index_s4[5:0] == TRAINING_LAST) begin
        trained[subband_s4] <= 1'b1;
      end
      if (active_s4) begin
        in_pulse[subband_s4] <= !ends;
        coincidence[subband_s4] <= final_mask;

        // Follow the envelope in a pulse that has outlasted any radar pulse
        if (tracking) begin
          noise_floor[subband_s4] <= next_floor_s4;
        end

        // Count the run below the off threshold, which closes the pulse
        if (below_off_s4) begin
          below_run[subband_s4] <= run_s4 + 5'd1;
        end else begin
          below_run[subband_s4] <= 5'd0;
          if (value_s4 > peak_s4) begin
            pulse_peak[subband_s4] <= value_s4;
          end
        end
      end else if (starts) begin
        in_pulse[subband_s4] <= 1'b1;
        pulse_start[subband_s4] <= index_s4;
        pulse_peak[subband_s4] <= value_s4;
        coincidence[subband_s4] <= 8'd0;
        below_run[subband_s4] <= 5'd0;
      end else if (trained[subband_s4]) begin
        noise_floor[subband_s4] <= next_floor_s4;
      end else begin
        // Average the first 64 samples after reset into the floor
        noise_floor[subband_s4] <= training_floor_s4;
      end
    end
  end

  // Descriptor output
  // The width leaves out the run below the off threshold before the closing sample.
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= valid_s4 && ends;
    end
    if (valid_s4 && ends) begin
      descriptor_data <= {subband_s4, start_s4, width_s4 - 12'(run_s4), peak_s4[23:8], final_mask, 1'b0};
    end
  end

endmodule
