// Sync correlator lane

module sync_lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,
  input  logic               clock_enable,
  input  logic [15:0]        taps,
  input  logic [63:0]        samples,
  input  logic [4:0]         negated_real,
  input  logic [4:0]         negated_imag,
  input  logic               step_first,
  input  logic               step_last,
  input  logic               step_short,
  input  logic signed [14:0] drain_in_real,
  input  logic signed [14:0] drain_in_imag,
  output logic signed [14:0] drain_real,
  output logic signed [14:0] drain_imag
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Add three vectors in full adders, returning the carry vector shifted
  function automatic logic [17:0] compress(input logic [8:0] first, input logic [8:0] second, input logic [8:0] third);
    logic [8:0] sum_bits;
    logic [7:0] carry_bits;
    sum_bits = first ^ second ^ third;
    carry_bits = (first[7:0] & second[7:0]) | (first[7:0] & third[7:0]) | (second[7:0] & third[7:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  // Reduce 16 terms and the count of negated terms to a carry-save pair in six levels
  function automatic logic [17:0] tree_sum(input logic [15:0][8:0] terms, input logic [8:0] negated);
    logic [11:0][8:0] level1;
    logic [7:0][8:0]  level2;
    logic [5:0][8:0]  level3;
    logic [3:0][8:0]  level4;
    logic [2:0][8:0]  level5;
    logic [1:0][8:0]  level6;
    for (int i = 0; i < 5; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(terms[3*i], terms[3*i+1], terms[3*i+2]);
    end
    level1[10] = terms[15];
    level1[11] = negated;
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    return {level6[1], level6[0]};
  endfunction

  // Negate by inversion and offset by 8, so every term is unsigned (0 to 15)
  function automatic logic [8:0] offset_term(input logic [3:0] value, input logic negate);
    return {5'd0, value ^ {!negate, {3{negate}}}};
  endfunction

  // Add the carry-save pair to the base
  function automatic logic [14:0] accumulate(input logic [14:0] base, input logic [17:0] pair);
    logic [14:0] sum_part;
    logic [14:0] carry_part;
    logic [14:0] sum_bits;
    logic [14:0] carry_bits;
    sum_part = {6'd0, pair[8:0]};
    carry_part = {6'd0, pair[17:9]};
    sum_bits = base ^ sum_part ^ carry_part;
    carry_bits = {(base[13:0] & sum_part[13:0]) | (base[13:0] & carry_part[13:0]) | (sum_part[13:0] & carry_part[13:0]), 1'b0};
    return sum_bits + carry_bits;
  endfunction

  // Start each reference at -128 per step to take out the offset of its terms
  localparam logic [14:0] START_LONG  = 15'(-8192);
  localparam logic [14:0] START_SHORT = 15'(-4096);

  logic        lane_clk;
  logic        accumulate_first_q;
  logic        accumulate_last_q;
  logic        accumulate_short_q;
  logic [14:0] start_value;
  logic [15:0] taps_q;
  logic [17:0] sum_real_q;
  logic [17:0] sum_imag_q;
  logic [14:0] accumulator_real_q;
  logic [14:0] accumulator_imag_q;
  logic [15:0][8:0] terms_real;
  logic [15:0][8:0] terms_imag;
  logic [14:0] total_real;
  logic [14:0] total_imag;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset_local_q | clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (lane_clk)
  );

  // Capture the taps of this step
  always_ff @(posedge lane_clk) begin
    if (reset_local_q) begin
      taps_q <= '0;
    end else begin
      taps_q <= taps;
    end
  end

  // Apply the reference signs
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      terms_real[2*i]   = offset_term(samples[8*i +: 4], taps_q[2*i]);
      terms_real[2*i+1] = offset_term(samples[8*i+4 +: 4], taps_q[2*i+1]);
      terms_imag[2*i]   = offset_term(samples[8*i+4 +: 4], taps_q[2*i]);
      terms_imag[2*i+1] = offset_term(samples[8*i +: 4], !taps_q[2*i+1]);
    end
  end

  // Sum the step, and keep local copies of the step controls to avoid a wide fan-out
  always_ff @(posedge lane_clk) begin
    if (reset_local_q) begin
      sum_real_q <= '0;
      sum_imag_q <= '0;
      accumulate_first_q <= 1'b0;
      accumulate_last_q <= 1'b0;
      accumulate_short_q <= 1'b0;
    end else begin
      sum_real_q <= tree_sum(terms_real, {4'd0, negated_real});
      sum_imag_q <= tree_sum(terms_imag, {4'd0, negated_imag});
      accumulate_first_q <= step_first;
      accumulate_last_q <= step_last;
      accumulate_short_q <= step_short;
    end
  end

  // Accumulate, and hand the result of the last step to the drain set
  assign start_value = accumulate_short_q ? START_SHORT : START_LONG;
  assign total_real = accumulate(accumulate_first_q ? start_value : accumulator_real_q, sum_real_q);
  assign total_imag = accumulate(accumulate_first_q ? start_value : accumulator_imag_q, sum_imag_q);

  always_ff @(posedge lane_clk) begin
    if (reset_local_q) begin
      accumulator_real_q <= '0;
      accumulator_imag_q <= '0;
      drain_real <= '0;
      drain_imag <= '0;
    end else begin
      accumulator_real_q <= total_real;
      accumulator_imag_q <= total_imag;
      drain_real <= accumulate_last_q ? total_real : drain_in_real;
      drain_imag <= accumulate_last_q ? total_imag : drain_in_imag;
    end
  end

endmodule
