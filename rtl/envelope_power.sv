// Envelope power over four ingress samples

module envelope_power (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic [2:0]  sample_subband,
  input  logic [1:0]  sample_phase,
  input  logic [31:0] sample,
  output logic        envelope_valid,
  output logic [2:0]  envelope_subband,
  output logic [23:0] envelope_value
);

  logic [3:0] valid_q;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Take the magnitudes of the upper 12 bits
  logic [2:0]         m_subband_q;
  logic [1:0]         m_phase_q;
  logic [1:0][11:0]   m_magnitude_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      m_magnitude_q[c] <= sample[16*c+15] ? 12'(-sample[16*c+4 +: 12]) : sample[16*c+4 +: 12];
    end
    m_subband_q <= sample_subband;
    m_phase_q <= sample_phase;
  end

  // Reduce both squares to carry-save rows
  logic [2:0]         r_subband_q;
  logic [1:0]         r_phase_q;
  logic [1:0][23:0]   r_sum_q;
  logic [1:0][23:0]   r_carry_q;
  logic [1:0][23:0]   square_sum;
  logic [1:0][23:0]   square_carry;

  for (genvar c = 0; c < 2; c++) begin : g_square
    product_rows #(.A_WIDTH(12), .B_WIDTH(12)) u_square (
      .multiplicand(m_magnitude_q[c]),
      .multiplier(m_magnitude_q[c]),
      .sum_row(square_sum[c]),
      .carry_row(square_carry[c])
    );
  end

  always_ff @(posedge clk) begin
    r_sum_q <= square_sum;
    r_carry_q <= square_carry;
    r_subband_q <= m_subband_q;
    r_phase_q <= m_phase_q;
  end

  // Merge the rows, then add them
  logic [2:0]         c_subband_q;
  logic [1:0]         c_phase_q;
  logic [23:0]        c_sum_q;
  logic [23:0]        c_carry_q;
  logic [2:0]         p_subband_q;
  logic [1:0]         p_phase_q;
  logic [23:0]        p_power_q;

  logic [4*24-1:0] power_rows;
  logic [23:0] power_sum_row;
  logic [23:0] power_carry_row;

  assign power_rows = {r_carry_q[1], r_sum_q[1], r_carry_q[0], r_sum_q[0]};

  carry_save_tree #(.ROWS(4), .WIDTH(24)) u_power_tree (
    .rows(power_rows),
    .sum_row(power_sum_row),
    .carry_row(power_carry_row)
  );

  always_ff @(posedge clk) begin
    c_sum_q <= power_sum_row;
    c_carry_q <= power_carry_row;
    c_subband_q <= r_subband_q;
    c_phase_q <= r_phase_q;
  end

  // The rings turn in every cycle, so the slot after the head is the head of
  // the next cycle; fetch it a cycle early
  logic [25:0]           accumulator_q [2][4];
  logic                  group;
  logic                  fetch_group;
  logic [25:0]           head_q;
  logic [25:0]           total;

  assign group = p_subband_q[2];
  assign fetch_group = c_subband_q[2];

  always_ff @(posedge clk) begin
    p_power_q <= c_sum_q + c_carry_q;
    p_subband_q <= c_subband_q;
    p_phase_q <= c_phase_q;
    if (c_phase_q == 2'd0) begin
      head_q <= '0;
    end else begin
      head_q <= accumulator_q[fetch_group][1];
    end
  end

  // Accumulate per sub-band; each ring holds the four sub-bands of a group
  assign total = head_q + 26'(p_power_q);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int slot = 0; slot < 3; slot++) begin
        accumulator_q[g][slot] <= accumulator_q[g][slot+1];
      end
      if (valid_q[3] && group == 1'(g)) begin
        accumulator_q[g][3] <= total;
      end else begin
        accumulator_q[g][3] <= accumulator_q[g][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    envelope_value <= total[25:2];
    envelope_subband <= p_subband_q;
  end

  // Track the valid flags
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_q <= '0;
      envelope_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[2:0], sample_valid};
      envelope_valid <= valid_q[3] && p_phase_q == 2'd3;
    end
  end

endmodule
