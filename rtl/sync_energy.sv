// Sync array window energy: the sum of |I| + |Q| over the window of a batch's first output,
// kept by quarter of the reference

module sync_energy (
  input  logic             clk,
  input  logic             reset,
  input  logic             step_valid,
  input  logic             step_first,
  input  logic             step_short,
  input  logic [63:0]      samples,
  output logic [3:0][11:0] quarters
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // |I| + |Q| of one packed sample, 0 to 16
  function automatic logic [4:0] sample_magnitude(input logic [7:0] sample);
    logic [3:0] magnitude_i;
    logic [3:0] magnitude_q;
    magnitude_i = sample[3] ? 4'(-sample[3:0]) : sample[3:0];
    magnitude_q = sample[7] ? 4'(-sample[7:4]) : sample[7:4];
    return 5'(magnitude_i) + 5'(magnitude_q);
  endfunction

  // Steps of the running reference. A quarter is 16 steps of a 512-tap reference and 8 of a
  // 256-tap one.
  logic [5:0]  step_count_q;
  logic [5:0]  step_number;
  logic        quarter_first;
  logic        quarter_last;
  logic [7:0]  step_energy;

  assign step_number = step_first ? 6'd0 : step_count_q;
  assign quarter_first = step_short ? step_number[2:0] == 3'd0 : step_number[3:0] == 4'd0;
  assign quarter_last = step_short ? step_number[2:0] == 3'd7 : step_number[3:0] == 4'd15;

  always_comb begin
    step_energy = '0;
    for (int i = 0; i < 8; i++) begin
      step_energy = step_energy + 8'(sample_magnitude(samples[8*i +: 8]));
    end
  end

  // Take the energy of a step in the same stage as the lanes' sums
  logic        add_valid_q;
  logic        add_quarter_first_q;
  logic        add_quarter_last_q;
  logic [7:0]  add_energy_q;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      step_count_q <= '0;
      add_valid_q <= 1'b0;
      add_quarter_first_q <= 1'b0;
      add_quarter_last_q <= 1'b0;
      add_energy_q <= '0;
    end else begin
      if (step_valid) begin
        step_count_q <= step_number + 6'd1;
      end
      add_valid_q <= step_valid;
      add_quarter_first_q <= quarter_first;
      add_quarter_last_q <= quarter_last;
      add_energy_q <= step_energy;
    end
  end

  // Add it in the lanes' accumulate stage. The quarters of a reference are complete, the last
  // one straight from the adder, in the cycle that loads the lanes' drain set.
  logic [11:0]      quarter_sum_q;
  logic [11:0]      quarter_total;
  logic [3:0][11:0] quarters_q;

  assign quarter_total = (add_quarter_first_q ? 12'd0 : quarter_sum_q) + 12'(add_energy_q);

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      quarter_sum_q <= '0;
      quarters_q <= '0;
    end else if (add_valid_q) begin
      quarter_sum_q <= quarter_total;
      if (add_quarter_last_q) begin
        quarters_q <= {quarter_total, quarters_q[3:1]};
      end
    end
  end

  assign quarters = {quarter_total, quarters_q[3:1]};

endmodule
