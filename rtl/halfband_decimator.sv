// Two halfband stages, decimation by four

module halfband_decimator (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic [2:0]  sample_subband,
  input  logic [1:0]  sample_phase,
  input  logic [31:0] sample,
  output logic        decimated_valid,
  output logic [2:0]  decimated_subband,
  output logic [31:0] decimated
);

  localparam int FIRST_TAPS = 6;
  localparam int SECOND_TAPS = 10;

  typedef logic signed [15:0] sample_t;
  typedef sample_t [1:0] complex_t;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Each group's histories turn by one slot in every cycle. Lane k of a beat
  // always reaches a stage at the same cycle modulo 4, so the head slot
  // belongs to the sub-band that the stage is working on, and only the
  // slot written back needs a select.
  complex_t [FIRST_TAPS-1:0]  first_history_q [2][4];
  complex_t [SECOND_TAPS-1:0] second_history_q [2][4];
  logic [2:0] first_count_q [2];
  logic [3:0] second_count_q [2];
  logic h1_valid_q;
  logic h2_valid_q;
  logic h3_valid_q;
  logic h4_valid_q;
  logic g1_valid_q;
  logic g2_valid_q;
  logic g3_valid_q;
  logic g4_valid_q;

  // Taps older than the first sample read as zero
  function automatic sample_t tap(input sample_t value, input logic present);
    return present ? value : '0;
  endfunction

  function automatic sample_t saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // First stage input
  logic                         input_group;
  complex_t                     input_sample;
  complex_t [FIRST_TAPS-1:0]    first_head;
  logic [2:0]                   first_count;

  assign input_group = sample_subband[2];
  assign input_sample = {sample[31:16], sample[15:0]};
  assign first_head = first_history_q[input_group][0];

  assign first_count = first_count_q[input_group];

  // Rotate the first-stage histories
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int slot = 0; slot < 3; slot++) begin
        first_history_q[g][slot] <= first_history_q[g][slot+1];
      end
      if (sample_valid && input_group == 1'(g)) begin
        first_history_q[g][3] <= {first_head[FIRST_TAPS-2:0], input_sample};
      end else begin
        first_history_q[g][3] <= first_history_q[g][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      first_count_q[0] <= '0;
      first_count_q[1] <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (sample_valid && input_group == 1'(g) && sample_subband[1:0] == 2'd3 && first_count_q[g] != 3'd7) begin
          first_count_q[g] <= first_count_q[g] + 3'd1;
        end
      end
    end
  end

  // First stage taps
  logic [2:0]              h1_subband_q;
  logic [1:0]              h1_phase_q;
  complex_t [4:0]          h1_taps_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      h1_taps_q[0][c] <= input_sample[c];
      h1_taps_q[1][c] <= tap(first_head[1][c], first_count >= 3'd2);
      h1_taps_q[2][c] <= tap(first_head[2][c], first_count >= 3'd3);
      h1_taps_q[3][c] <= tap(first_head[3][c], first_count >= 3'd4);
      h1_taps_q[4][c] <= tap(first_head[5][c], first_count >= 3'd6);
    end
    h1_subband_q <= sample_subband;
    h1_phase_q <= sample_phase;
  end

  // First stage terms (-1, 9, 16, 9, -1 and rounding) in carry-save form
  logic [2:0]              h2_subband_q;
  logic [1:0]              h2_phase_q;
  logic [22:0]             h2_sum_row_q [2];
  logic [22:0]             h2_carry_row_q [2];
  logic [8*23-1:0]         first_terms [2];
  logic [22:0]             first_sum_row [2];
  logic [22:0]             first_carry_row [2];

  for (genvar c = 0; c < 2; c++) begin : g_first_terms
    // Negation as complement; the two missing ones are folded into the constant
    assign first_terms[c][0*23 +: 23] = 23'(h1_taps_q[1][c]) <<< 3;
    assign first_terms[c][1*23 +: 23] = 23'(h1_taps_q[1][c]);
    assign first_terms[c][2*23 +: 23] = 23'(h1_taps_q[3][c]) <<< 3;
    assign first_terms[c][3*23 +: 23] = 23'(h1_taps_q[3][c]);
    assign first_terms[c][4*23 +: 23] = 23'(h1_taps_q[2][c]) <<< 4;
    assign first_terms[c][5*23 +: 23] = ~23'(h1_taps_q[0][c]);
    assign first_terms[c][6*23 +: 23] = ~23'(h1_taps_q[4][c]);
    assign first_terms[c][7*23 +: 23] = 23'd18;

    carry_save_tree #(.ROWS(8), .WIDTH(23)) u_first_tree (
      .rows(first_terms[c]),
      .sum_row(first_sum_row[c]),
      .carry_row(first_carry_row[c])
    );
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      h2_sum_row_q[c] <= first_sum_row[c];
      h2_carry_row_q[c] <= first_carry_row[c];
    end
    h2_subband_q <= h1_subband_q;
    h2_phase_q <= h1_phase_q;
  end

  // First stage sum and shift
  logic [2:0]              h3_subband_q;
  logic [1:0]              h3_phase_q;
  logic signed [17:0]      h3_shifted_q [2];
  logic signed [22:0]      h2_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      h2_sum[c] = $signed(h2_sum_row_q[c] + h2_carry_row_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      h3_shifted_q[c] <= 18'(h2_sum[c] >>> 5);
    end
    h3_subband_q <= h2_subband_q;
    h3_phase_q <= h2_phase_q;
  end

  // First stage saturation
  logic [2:0]              h4_subband_q;
  logic [1:0]              h4_phase_q;
  complex_t                h4_output_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      h4_output_q[c] <= saturate(h3_shifted_q[c]);
    end
    h4_subband_q <= h3_subband_q;
    h4_phase_q <= h3_phase_q;
  end

  // Second stage input; an output of the first stage exists for odd phases only
  logic                        second_group;
  logic                        second_write;
  complex_t [SECOND_TAPS-1:0]  second_head;
  logic [3:0]                  second_count;

  assign second_group = h4_subband_q[2];
  assign second_write = h4_phase_q[0];
  assign second_head = second_history_q[second_group][0];

  assign second_count = second_count_q[second_group];

  // Rotate the second-stage histories
  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int slot = 0; slot < 3; slot++) begin
        second_history_q[g][slot] <= second_history_q[g][slot+1];
      end
      if (h4_valid_q && second_write && second_group == 1'(g)) begin
        second_history_q[g][3] <= {second_head[SECOND_TAPS-2:0], h4_output_q};
      end else begin
        second_history_q[g][3] <= second_history_q[g][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      second_count_q[0] <= '0;
      second_count_q[1] <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        if (h4_valid_q && second_write && second_group == 1'(g) && h4_subband_q[1:0] == 2'd3 && second_count_q[g] != 4'd15) begin
          second_count_q[g] <= second_count_q[g] + 4'd1;
        end
      end
    end
  end

  // Second stage taps
  logic [2:0]              g1_subband_q;
  complex_t [6:0]          g1_taps_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      g1_taps_q[0][c] <= h4_output_q[c];
      g1_taps_q[1][c] <= tap(second_head[1][c], second_count >= 4'd2);
      g1_taps_q[2][c] <= tap(second_head[3][c], second_count >= 4'd4);
      g1_taps_q[3][c] <= tap(second_head[4][c], second_count >= 4'd5);
      g1_taps_q[4][c] <= tap(second_head[5][c], second_count >= 4'd6);
      g1_taps_q[5][c] <= tap(second_head[7][c], second_count >= 4'd8);
      g1_taps_q[6][c] <= tap(second_head[9][c], second_count >= 4'd10);
    end
    g1_subband_q <= h4_subband_q;
  end

  // Second stage, symmetric pairs
  logic [2:0]              g2_subband_q;
  logic signed [16:0]      g2_outer_q [2];
  logic signed [16:0]      g2_second_q [2];
  logic signed [16:0]      g2_inner_q [2];
  logic signed [15:0]      g2_centre_q [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      g2_outer_q[c] <= 17'(g1_taps_q[0][c]) + 17'(g1_taps_q[6][c]);
      g2_second_q[c] <= 17'(g1_taps_q[1][c]) + 17'(g1_taps_q[5][c]);
      g2_inner_q[c] <= 17'(g1_taps_q[2][c]) + 17'(g1_taps_q[4][c]);
      g2_centre_q[c] <= g1_taps_q[3][c];
    end
    g2_subband_q <= g1_subband_q;
  end

  // Second stage terms (3, -25, 150, 256 and rounding) in carry-save form
  logic [2:0]              g3_subband_q;
  logic [26:0]             g3_sum_row_q [2];
  logic [26:0]             g3_carry_row_q [2];
  logic [11*27-1:0]        second_terms [2];
  logic [26:0]             second_sum_row [2];
  logic [26:0]             second_carry_row [2];

  for (genvar c = 0; c < 2; c++) begin : g_second_terms
    // Negation as complement; the three missing ones are folded into the constant
    assign second_terms[c][0*27 +: 27] = 27'(g2_outer_q[c]) <<< 1;
    assign second_terms[c][1*27 +: 27] = 27'(g2_outer_q[c]);
    assign second_terms[c][2*27 +: 27] = ~(27'(g2_second_q[c]) <<< 4);
    assign second_terms[c][3*27 +: 27] = ~(27'(g2_second_q[c]) <<< 3);
    assign second_terms[c][4*27 +: 27] = ~27'(g2_second_q[c]);
    assign second_terms[c][5*27 +: 27] = 27'(g2_inner_q[c]) <<< 7;
    assign second_terms[c][6*27 +: 27] = 27'(g2_inner_q[c]) <<< 4;
    assign second_terms[c][7*27 +: 27] = 27'(g2_inner_q[c]) <<< 2;
    assign second_terms[c][8*27 +: 27] = 27'(g2_inner_q[c]) <<< 1;
    assign second_terms[c][9*27 +: 27] = 27'(g2_centre_q[c]) <<< 8;
    assign second_terms[c][10*27 +: 27] = 27'd259;

    carry_save_tree #(.ROWS(11), .WIDTH(27)) u_second_tree (
      .rows(second_terms[c]),
      .sum_row(second_sum_row[c]),
      .carry_row(second_carry_row[c])
    );
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      g3_sum_row_q[c] <= second_sum_row[c];
      g3_carry_row_q[c] <= second_carry_row[c];
    end
    g3_subband_q <= g2_subband_q;
  end

  // Second stage sum and shift
  logic [2:0]              g4_subband_q;
  logic signed [17:0]      g4_shifted_q [2];
  logic signed [26:0]      g3_sum [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      g3_sum[c] = $signed(g3_sum_row_q[c] + g3_carry_row_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      g4_shifted_q[c] <= 18'(g3_sum[c] >>> 9);
    end
    g4_subband_q <= g3_subband_q;
  end

  // Second stage saturation
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      decimated[16*c +: 16] <= saturate(g4_shifted_q[c]);
    end
    decimated_subband <= g4_subband_q;
  end

  // Valid flags; only phase 3 gives a second-stage output
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      h1_valid_q <= 1'b0;
      h2_valid_q <= 1'b0;
      h3_valid_q <= 1'b0;
      h4_valid_q <= 1'b0;
      g1_valid_q <= 1'b0;
      g2_valid_q <= 1'b0;
      g3_valid_q <= 1'b0;
      g4_valid_q <= 1'b0;
      decimated_valid <= 1'b0;
    end else begin
      h1_valid_q <= sample_valid;
      h2_valid_q <= h1_valid_q;
      h3_valid_q <= h2_valid_q;
      h4_valid_q <= h3_valid_q;
      g1_valid_q <= h4_valid_q && h4_phase_q == 2'd3;
      g2_valid_q <= g1_valid_q;
      g3_valid_q <= g2_valid_q;
      g4_valid_q <= g3_valid_q;
      decimated_valid <= g4_valid_q;
    end
  end

endmodule
