// Front end: decimation, quantizers, envelope and capture samples

module front_end (
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_group,
  output logic         beat_ready,
  input  logic [31:0]  quant_shift,
  input  logic [31:0]  prefix_shift,
  input  logic [31:0]  capture_shift,
  output logic         sync_valid,
  output logic [2:0]   sync_subband,
  output logic [23:0]  sync_index,
  output logic [7:0]   sync_sample,
  output logic         prefix_valid,
  output logic [2:0]   prefix_subband,
  output logic [23:0]  prefix_index,
  output logic [7:0]   prefix_sample,
  output logic         envelope_valid,
  output logic [2:0]   envelope_subband,
  output logic [23:0]  envelope_index,
  output logic [23:0]  envelope_value,
  output logic         capture_valid,
  output logic [2:0]   capture_subband,
  output logic [15:0]  capture_sample
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Beats start on a four-cycle grid, so lane k of every beat is processed
  // at the same cycle modulo 4; the history rings rely on that
  logic         busy_q;
  logic [1:0]   lane_q;
  logic         group_q;
  logic [1:0]   beat_phase_q;
  logic [127:0] beat_q;
  logic [1:0][1:0] phase_q;
  logic         pop;

  assign beat_ready = (lane_q == 2'd3);
  assign pop = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      busy_q <= 1'b0;
      lane_q <= '0;
      phase_q <= '0;
    end else begin
      lane_q <= lane_q + 2'd1;
      if (lane_q == 2'd3) begin
        busy_q <= pop;
      end
      if (pop) begin
        phase_q[beat_group] <= phase_q[beat_group] + 2'd1;
      end
    end
  end

  // Shift the beat down by one sample per cycle
  always_ff @(posedge clk) begin
    if (pop) begin
      beat_q <= beat_data;
      group_q <= beat_group;
      beat_phase_q <= phase_q[beat_group];
    end else begin
      beat_q <= {32'd0, beat_q[127:32]};
    end
  end

  logic        sample_valid;
  logic [2:0]  sample_subband;
  logic [31:0] sample;

  assign sample_valid = busy_q;
  assign sample_subband = {group_q, lane_q};
  assign sample = beat_q[31:0];

  // Sync samples
  logic        decimated_valid;
  logic [2:0]  decimated_subband;
  logic [31:0] decimated;
  logic [3:0]  quant_select;
  logic [2:0]  sync_valid_q;
  logic [2:0][2:0] sync_subband_q;
  logic [1:0][23:0] sync_count_q;

  halfband_decimator u_halfband (
    .clk(clk),
    .reset(reset),
    .sample_valid(sample_valid),
    .sample_subband(sample_subband),
    .sample_phase(beat_phase_q),
    .sample(sample),
    .decimated_valid(decimated_valid),
    .decimated_subband(decimated_subband),
    .decimated(decimated)
  );

  assign quant_select = quant_shift[4*decimated_subband +: 4];

  quantizer u_sync_real (
    .clk(clk),
    .value(decimated[15:0]),
    .shift(quant_select),
    .result(sync_sample[3:0])
  );

  quantizer u_sync_imag (
    .clk(clk),
    .value(decimated[31:16]),
    .shift(quant_select),
    .result(sync_sample[7:4])
  );

  always_ff @(posedge clk) begin
    sync_subband_q <= {sync_subband_q[1:0], decimated_subband};
    if (sync_valid_q[1]) begin
      sync_index <= sync_count_q[sync_subband_q[1][2]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      sync_valid_q <= '0;
      sync_count_q <= '0;
    end else begin
      sync_valid_q <= {sync_valid_q[1:0], decimated_valid};
      for (int g = 0; g < 2; g++) begin
        if (sync_valid_q[1] && sync_subband_q[1] == {1'(g), 2'd3}) begin
          sync_count_q[g] <= sync_count_q[g] + 24'd1;
        end
      end
    end
  end

  assign sync_valid = sync_valid_q[2];
  assign sync_subband = sync_subband_q[2];

  // Prefix samples from every fourth ingress sample
  logic [3:0]  prefix_select;
  logic [2:0]  prefix_valid_q;
  logic [2:0][2:0] prefix_subband_q;
  logic [1:0][23:0] prefix_count_q;

  assign prefix_select = prefix_shift[4*sample_subband +: 4];

  quantizer u_prefix_real (
    .clk(clk),
    .value(sample[15:0]),
    .shift(prefix_select),
    .result(prefix_sample[3:0])
  );

  quantizer u_prefix_imag (
    .clk(clk),
    .value(sample[31:16]),
    .shift(prefix_select),
    .result(prefix_sample[7:4])
  );

  always_ff @(posedge clk) begin
    prefix_subband_q <= {prefix_subband_q[1:0], sample_subband};
    if (prefix_valid_q[1]) begin
      prefix_index <= prefix_count_q[prefix_subband_q[1][2]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      prefix_valid_q <= '0;
      prefix_count_q <= '0;
    end else begin
      prefix_valid_q <= {prefix_valid_q[1:0], sample_valid && beat_phase_q == 2'd3};
      for (int g = 0; g < 2; g++) begin
        if (prefix_valid_q[1] && prefix_subband_q[1] == {1'(g), 2'd3}) begin
          prefix_count_q[g] <= prefix_count_q[g] + 24'd1;
        end
      end
    end
  end

  assign prefix_valid = prefix_valid_q[2];
  assign prefix_subband = prefix_subband_q[2];

  // Envelope
  logic        power_valid;
  logic [2:0]  power_subband;
  logic [23:0] power_value;
  logic [1:0][23:0] envelope_count_q;

  envelope_power u_envelope (
    .clk(clk),
    .reset(reset),
    .sample_valid(sample_valid),
    .sample_subband(sample_subband),
    .sample_phase(beat_phase_q),
    .sample(sample),
    .envelope_valid(power_valid),
    .envelope_subband(power_subband),
    .envelope_value(power_value)
  );

  always_ff @(posedge clk) begin
    envelope_subband <= power_subband;
    envelope_value <= power_value;
    if (power_valid) begin
      envelope_index <= envelope_count_q[power_subband[2]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      envelope_valid <= 1'b0;
      envelope_count_q <= '0;
    end else begin
      envelope_valid <= power_valid;
      for (int g = 0; g < 2; g++) begin
        if (power_valid && power_subband == {1'(g), 2'd3}) begin
          envelope_count_q[g] <= envelope_count_q[g] + 24'd1;
        end
      end
    end
  end

  // Capture samples, shifted and clamped to eight bits
  logic [3:0]         capture_select;
  logic signed [15:0] capture_shifted [2];

  assign capture_select = capture_shift[4*sample_subband +: 4];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      capture_shifted[c] = $signed(sample[16*c +: 16]) >>> capture_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (capture_shifted[c] > 16'sd127) begin
        capture_sample[8*c +: 8] <= 8'sd127;
      end else if (capture_shifted[c] < -16'sd128) begin
        capture_sample[8*c +: 8] <= -8'sd128;
      end else begin
        capture_sample[8*c +: 8] <= capture_shifted[c][7:0];
      end
    end
    capture_subband <= sample_subband;
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= sample_valid;
    end
  end

endmodule
