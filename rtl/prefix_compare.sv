// Normalised correlation test shared by both prefix engines

module prefix_compare (
  input  logic               clk,
  input  logic               reset,
  input  logic               request_valid,
  input  logic               request_engine,
  input  logic [2:0]         request_tag,
  input  logic signed [13:0] request_real,
  input  logic signed [13:0] request_imag,
  input  logic [12:0]        request_power,
  input  logic [12:0]        request_lag_power,
  input  logic [7:0]         threshold,
  output logic               result_valid,
  output logic               result_engine,
  output logic [2:0]         result_tag,
  output logic               result_pass
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Tags follow the four arithmetic stages
  logic [3:0]      valid_q;
  logic [3:0]      engine_q;
  logic [3:0][2:0] tag_q;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_q <= '0;
      result_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[2:0], request_valid};
      result_valid <= valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    engine_q <= {engine_q[2:0], request_engine};
    tag_q <= {tag_q[2:0], request_tag};
    result_engine <= engine_q[3];
    result_tag <= tag_q[3];
  end

  // Take the magnitudes of the correlation
  logic [12:0] real_magnitude_q;
  logic [12:0] imag_magnitude_q;
  logic [12:0] power_q;
  logic [12:0] lag_power_q;

  always_ff @(posedge clk) begin
    real_magnitude_q <= 13'(request_real[13] ? -request_real : request_real);
    imag_magnitude_q <= 13'(request_imag[13] ? -request_imag : request_imag);
    power_q <= request_power;
    lag_power_q <= request_lag_power;
  end

  // Reduce the squares and the power product to carry-save rows
  logic [25:0] real_sum;
  logic [25:0] real_carry;
  logic [25:0] imag_sum;
  logic [25:0] imag_carry;
  logic [25:0] power_sum;
  logic [25:0] power_carry;
  logic [25:0] real_sum_q;
  logic [25:0] real_carry_q;
  logic [25:0] imag_sum_q;
  logic [25:0] imag_carry_q;
  logic [25:0] power_sum_q;
  logic [25:0] power_carry_q;

  product_rows #(.A_WIDTH(13), .B_WIDTH(13)) u_real_square (
    .multiplicand(real_magnitude_q),
    .multiplier(real_magnitude_q),
    .sum_row(real_sum),
    .carry_row(real_carry)
  );

  product_rows #(.A_WIDTH(13), .B_WIDTH(13)) u_imag_square (
    .multiplicand(imag_magnitude_q),
    .multiplier(imag_magnitude_q),
    .sum_row(imag_sum),
    .carry_row(imag_carry)
  );

  product_rows #(.A_WIDTH(13), .B_WIDTH(13)) u_power_product (
    .multiplicand(power_q),
    .multiplier(lag_power_q),
    .sum_row(power_sum),
    .carry_row(power_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    power_sum_q <= power_sum;
    power_carry_q <= power_carry;
  end

  // Merge the square rows and add the power product
  logic [4*26-1:0] square_rows;
  logic [25:0] square_sum;
  logic [25:0] square_carry;
  logic [25:0] square_sum_q;
  logic [25:0] square_carry_q;
  logic [24:0] power_product_q;

  assign square_rows = {imag_carry_q, imag_sum_q, real_carry_q, real_sum_q};

  carry_save_tree #(.ROWS(4), .WIDTH(26)) u_square_tree (
    .rows(square_rows),
    .sum_row(square_sum),
    .carry_row(square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    power_product_q <= 25'(power_sum_q + power_carry_q);
  end

  // Scale the power product by the threshold and add the square rows
  logic [32:0] scaled_sum;
  logic [32:0] scaled_carry;
  logic [32:0] scaled_sum_q;
  logic [32:0] scaled_carry_q;
  logic [25:0] magnitude_delay_q;

  product_rows #(.A_WIDTH(25), .B_WIDTH(8)) u_threshold_product (
    .multiplicand(power_product_q),
    .multiplier(threshold),
    .sum_row(scaled_sum),
    .carry_row(scaled_carry)
  );

  always_ff @(posedge clk) begin
    scaled_sum_q <= scaled_sum;
    scaled_carry_q <= scaled_carry;
    magnitude_delay_q <= square_sum_q + square_carry_q;
  end

  // Test 256 |C|^2 > T P Q as the sign of 256 |C|^2 - T P Q - 1
  logic [4*35-1:0] difference_rows;
  logic [34:0] difference_sum;
  logic [34:0] difference_carry;
  logic [34:0] difference;

  assign difference_rows = {35'd1, ~{2'b00, scaled_carry_q}, ~{2'b00, scaled_sum_q}, {1'b0, magnitude_delay_q, 8'd0}};

  carry_save_tree #(.ROWS(4), .WIDTH(35)) u_difference_tree (
    .rows(difference_rows),
    .sum_row(difference_sum),
    .carry_row(difference_carry)
  );

  assign difference = difference_sum + difference_carry;

  always_ff @(posedge clk) begin
    result_pass <= !difference[34];
  end

endmodule
