// Rounding quantizer to four bits

module quantizer (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic [3:0]  shift,
  output logic [3:0]  result
);

  logic signed [15:0] value_q;
  logic [3:0]         shift_q;
  logic signed [16:0] rounding_q;
  logic signed [16:0] rounded_q;
  logic [3:0]         rounded_shift_q;
  logic signed [16:0] shifted;

  // Register the operands and form half of the step
  always_ff @(posedge clk) begin
    value_q <= value;
    shift_q <= shift;
    rounding_q <= (shift == 4'd0) ? 17'sd0 : (17'sd1 <<< (shift - 4'd1));
  end

  // Add half of the step
  always_ff @(posedge clk) begin
    rounded_q <= 17'(value_q) + rounding_q;
    rounded_shift_q <= shift_q;
  end

  // Shift and clamp to [-8, 7]
  assign shifted = rounded_q >>> rounded_shift_q;

  always_ff @(posedge clk) begin
    if (shifted > 17'sd7) begin
      result <= 4'sd7;
    end else if (shifted < -17'sd8) begin
      result <= -4'sd8;
    end else begin
      result <= shifted[3:0];
    end
  end

endmodule
