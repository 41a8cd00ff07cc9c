// Sync array threshold compare

module sync_threshold #(
  parameter int  LANES = 32,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [15:0]        threshold_lte,
  input  logic [15:0]        threshold_nr15,
  input  logic [15:0]        threshold_nr30,
  input  logic               drain_load,
  input  logic [2:0]         load_subband,
  input  logic [23:LANE_BITS]        load_batch,
  input  logic [3:0]         load_reference,
  input  logic               load_end,
  input  logic               load_skip,
  input  logic signed [14:0] drain_real,
  input  logic signed [14:0] drain_imag,
  input  logic [3:0][11:0]   load_quarters,
  input  logic               inject_skip,
  input  logic [2:0]         inject_subband,
  input  logic [23:LANE_BITS]        inject_batch,
  output logic               drain_active,
  output logic               mark_valid,
  output logic [2:0]         mark_subband,
  output logic [23:0]        mark_first,
  output logic [23:0]        mark_last,
  output logic               judged_valid,
  output logic [2:0]         judged_subband,
  output logic [23:0]        judged_index,
  output logic               skip_valid,
  output logic [2:0]         skip_subband,
  output logic               detect_pulse
);

  typedef enum logic [1:0] {
    FAMILY_LTE  = 2'd0,
    FAMILY_NR15 = 2'd1,
    FAMILY_NR30 = 2'd2
  } family_t;

  logic [15:0] threshold_q [3];

  logic [LANE_BITS-1:0] drain_lane_q;
  logic [2:0]           drain_subband_q;
  logic [23:LANE_BITS]          drain_batch_q;
  family_t              drain_family_q;
  logic                 drain_end_q;
  logic                 drain_skip_q;
  logic [3:0][11:0]     drain_quarters_q;
  family_t              load_family;

  logic        magnitude_mark_q;
  logic        magnitude_end_q;
  logic        magnitude_skip_q;
  logic [2:0]  magnitude_subband_q;
  logic [23:0] magnitude_index_q;
  family_t     magnitude_family_q;
  logic [14:0] magnitude_real_q;
  logic [14:0] magnitude_imag_q;
  logic [13:0] magnitude_energy_q;
  logic        magnitude_spread_q;
  logic [13:0] drain_energy;
  logic        drain_spread;

  logic        metric_mark_q;
  logic        metric_end_q;
  logic        metric_skip_q;
  logic [2:0]  metric_subband_q;
  logic [23:0] metric_index_q;
  family_t     metric_family_q;
  logic [14:0] metric_q;
  logic [16:0] metric_energy_q;
  logic        metric_spread_q;

  typedef struct packed {
    logic        pass;
    logic        end_of_batch;
    logic        skip;
    logic        short_reference;
    logic        left_peak;
    logic [2:0]  subband;
    logic [23:0] index;
    logic [14:0] metric;
  } delay_entry_t;

  delay_entry_t [7:0] delay_q;
  delay_entry_t       delay_in;
  delay_entry_t       decide;
  logic               neighbour_valid;
  logic [17:0]        metric_five;
  logic [17:0]        decide_five;

  logic        judged_pending_q;
  logic [2:0]  judged_pending_subband_q;
  logic [23:0] judged_pending_index_q;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Hold the thresholds next to the compare
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      threshold_q[FAMILY_LTE]  <= '0;
      threshold_q[FAMILY_NR15] <= '0;
      threshold_q[FAMILY_NR30] <= '0;
    end else begin
      threshold_q[FAMILY_LTE]  <= threshold_lte;
      threshold_q[FAMILY_NR15] <= threshold_nr15;
      threshold_q[FAMILY_NR30] <= threshold_nr30;
    end
  end

  always_comb begin
    if (load_reference < 4'd3) begin
      load_family = FAMILY_LTE;
    end else if (load_reference < 4'd6) begin
      load_family = FAMILY_NR15;
    end else begin
      load_family = FAMILY_NR30;
    end
  end

  // Count the lanes out of the drain set
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      drain_active <= 1'b0;
      drain_lane_q <= '0;
      drain_subband_q <= '0;
      drain_batch_q <= '0;
      drain_family_q <= FAMILY_LTE;
      drain_end_q <= 1'b0;
      drain_skip_q <= 1'b0;
      drain_quarters_q <= '0;
    end else begin
      if (drain_load) begin
        drain_active <= 1'b1;
        drain_lane_q <= '0;
        drain_subband_q <= load_subband;
        drain_batch_q <= load_batch;
        drain_family_q <= load_family;
        drain_end_q <= load_end;
        drain_skip_q <= load_skip;
        drain_quarters_q <= load_quarters;
      end else if (drain_active) begin
        drain_lane_q <= drain_lane_q + 1'b1;
        if (drain_lane_q == LANE_BITS'(LANES - 1)) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  // Energy E of the window of the batch's first output, and whether each quarter of that window
  // holds at least E / 8. A tone shorter than about three quarters of the reference leaves a
  // quarter without it.
  always_comb begin
    drain_energy = 14'(drain_quarters_q[0]) + 14'(drain_quarters_q[1])
                 + 14'(drain_quarters_q[2]) + 14'(drain_quarters_q[3]);
    drain_spread = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if ({drain_quarters_q[k], 3'b000} < 15'(drain_energy)) begin
        drain_spread = 1'b0;
      end
    end
  end

  // Take the magnitudes. A skipped batch enters here while the drain is idle.
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      magnitude_mark_q <= 1'b0;
      magnitude_end_q <= 1'b0;
      magnitude_skip_q <= 1'b0;
      magnitude_subband_q <= '0;
      magnitude_index_q <= '0;
      magnitude_family_q <= FAMILY_LTE;
      magnitude_real_q <= '0;
      magnitude_imag_q <= '0;
      magnitude_energy_q <= '0;
      magnitude_spread_q <= 1'b0;
    end else if (inject_skip) begin
      magnitude_mark_q <= 1'b0;
      magnitude_end_q <= 1'b1;
      magnitude_skip_q <= 1'b1;
      magnitude_subband_q <= inject_subband;
      magnitude_index_q <= {inject_batch, LANE_BITS'(LANES - 1)};
    end else begin
      magnitude_mark_q <= drain_active;
      magnitude_end_q <= drain_active && drain_end_q && drain_lane_q == LANE_BITS'(LANES - 1);
      magnitude_skip_q <= drain_skip_q;
      magnitude_subband_q <= drain_subband_q;
      magnitude_index_q <= {drain_batch_q, drain_lane_q};
      magnitude_family_q <= drain_family_q;
      magnitude_real_q <= drain_real[14] ? 15'(-drain_real) : drain_real;
      magnitude_imag_q <= drain_imag[14] ? 15'(-drain_imag) : drain_imag;
      magnitude_energy_q <= drain_energy;
      magnitude_spread_q <= drain_spread;
    end
  end

  // Add the magnitudes
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      metric_mark_q <= 1'b0;
      metric_end_q <= 1'b0;
      metric_skip_q <= 1'b0;
      metric_subband_q <= '0;
      metric_index_q <= '0;
      metric_family_q <= FAMILY_LTE;
      metric_q <= '0;
      metric_energy_q <= '0;
      metric_spread_q <= 1'b0;
    end else begin
      metric_mark_q <= magnitude_mark_q;
      metric_end_q <= magnitude_end_q;
      metric_skip_q <= magnitude_skip_q;
      metric_subband_q <= magnitude_subband_q;
      metric_index_q <= magnitude_index_q;
      metric_family_q <= magnitude_family_q;
      metric_q <= magnitude_real_q + magnitude_imag_q;
      metric_energy_q <= {magnitude_energy_q, 3'b000} - 17'(magnitude_energy_q);
      metric_spread_q <= magnitude_spread_q;
    end
  end

  // Compare with the threshold and with E. The metric passes when it reaches the family's
  // threshold and 7/16 of E, and E is spread over the window.
  always_comb begin
    delay_in.pass = metric_mark_q && {1'b0, metric_q} >= threshold_q[metric_family_q]
                    && metric_spread_q && {metric_q, 4'b0000} >= 19'(metric_energy_q);
    delay_in.end_of_batch = metric_end_q;
    delay_in.skip = metric_skip_q;
    delay_in.short_reference = metric_family_q == FAMILY_NR30;
    delay_in.subband = metric_subband_q;
    delay_in.index = metric_index_q;
    delay_in.metric = metric_q;
    delay_in.left_peak = neighbour_valid && {3'b000, metric_q} >= decide_five;
  end

  // Compare outputs eight lanes apart. The drain is contiguous, so the output that leaves the
  // delay line belongs to the same drain whenever the lane entering it is 8 or more.
  assign decide = delay_q[7];
  assign neighbour_valid = metric_mark_q && metric_index_q[LANE_BITS-1:3] != '0;
  assign metric_five = {3'b000, metric_q} + {1'b0, metric_q, 2'b00};
  assign decide_five = {3'b000, decide.metric} + {1'b0, decide.metric, 2'b00};

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      delay_q <= '0;
    end else begin
      delay_q <= {delay_q[6:0], delay_in};
    end
  end

  // Report a detection when its metric stands five times above the output eight lanes before or
  // after it. Judged follows one cycle after the last mark of the batch.
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      mark_valid <= 1'b0;
      mark_subband <= '0;
      mark_first <= '0;
      mark_last <= '0;
      skip_valid <= 1'b0;
      skip_subband <= '0;
      judged_pending_q <= 1'b0;
      judged_pending_subband_q <= '0;
      judged_pending_index_q <= '0;
      judged_valid <= 1'b0;
      judged_subband <= '0;
      judged_index <= '0;
    end else begin
      mark_valid <= decide.pass
                    && (decide.left_peak || (neighbour_valid && {3'b000, decide.metric} >= metric_five));
      mark_subband <= decide.subband;
      mark_first <= decide.index;
      mark_last <= decide.index + (decide.short_reference ? 24'd255 : 24'd511);
      skip_valid <= decide.end_of_batch && decide.skip;
      skip_subband <= decide.subband;
      judged_pending_q <= decide.end_of_batch;
      judged_pending_subband_q <= decide.subband;
      judged_pending_index_q <= decide.index;
      judged_valid <= judged_pending_q;
      judged_subband <= judged_pending_subband_q;
      judged_index <= judged_pending_index_q;
    end
  end

  assign detect_pulse = mark_valid;

endmodule
