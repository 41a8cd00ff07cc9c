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
  output logic               result_pass,
  output logic               result_strong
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

  // Take the magnitudes, the window sum and the power floor
  // A window whose quantized power averages below 4 holds noise, and a few in-phase samples
  // there correlate fully with any pulse, so the main lag needs that much in both windows. The
  // strong test of the control lag takes the same floor.
  logic [12:0] real_magnitude_q;
  logic [12:0] imag_magnitude_q;
  logic [13:0] power_sum_q;
  logic        powered_q;
  logic        control_q;
  logic [12:0] power_floor;

  always_comb begin
    case (request_tag[1:0])
      2'd0: power_floor = 13'd36;
      2'd1: power_floor = 13'd72;
      default: power_floor = 13'd144;
    endcase
  end

  always_ff @(posedge clk) begin
    real_magnitude_q <= 13'(request_real[13] ? -request_real : request_real);
    imag_magnitude_q <= 13'(request_imag[13] ? -request_imag : request_imag);
    power_sum_q <= {1'b0, request_power} + {1'b0, request_lag_power};
    powered_q <= request_power >= power_floor && request_lag_power >= power_floor;
    control_q <= !request_tag[2];
  end

  // Reduce the squares to carry-save rows
  logic [25:0] real_sum;
  logic [25:0] real_carry;
  logic [25:0] imag_sum;
  logic [25:0] imag_carry;
  logic [27:0] power_sum;
  logic [27:0] power_carry;
  logic [25:0] real_sum_q;
  logic [25:0] real_carry_q;
  logic [25:0] imag_sum_q;
  logic [25:0] imag_carry_q;
  logic [27:0] power_square_sum_q;
  logic [27:0] power_square_carry_q;
  logic        powered_b_q;
  logic        control_b_q;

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

  product_rows #(.A_WIDTH(14), .B_WIDTH(14)) u_power_square (
    .multiplicand(power_sum_q),
    .multiplier(power_sum_q),
    .sum_row(power_sum),
    .carry_row(power_carry)
  );

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    power_square_sum_q <= power_sum;
    power_square_carry_q <= power_carry;
    powered_b_q <= powered_q;
    control_b_q <= control_q;
  end

  // Merge the square rows and add the window sum's square
  logic [4*26-1:0] square_rows;
  logic [25:0] square_sum;
  logic [25:0] square_carry;
  logic [25:0] square_sum_q;
  logic [25:0] square_carry_q;
  logic [27:0] power_square_q;
  logic        powered_c_q;
  logic        control_c_q;

  assign square_rows = {imag_carry_q, imag_sum_q, real_carry_q, real_sum_q};

  carry_save_tree #(.ROWS(4), .WIDTH(26)) u_square_tree (
    .rows(square_rows),
    .sum_row(square_sum),
    .carry_row(square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    power_square_q <= 28'(power_square_sum_q + power_square_carry_q);
    powered_c_q <= powered_b_q;
    control_c_q <= control_b_q;
  end

  // Scale the window sum's square by the threshold and add the square rows
  logic [35:0] scaled_sum;
  logic [35:0] scaled_carry;
  logic [35:0] scaled_sum_q;
  logic [35:0] scaled_carry_q;
  logic [25:0] magnitude_delay_q;
  logic        powered_d_q;
  logic        control_d_q;

  product_rows #(.A_WIDTH(28), .B_WIDTH(8)) u_threshold_product (
    .multiplicand(power_square_q),
    .multiplier(threshold),
    .sum_row(scaled_sum),
    .carry_row(scaled_carry)
  );

  always_ff @(posedge clk) begin
    scaled_sum_q <= scaled_sum;
    scaled_carry_q <= scaled_carry;
    magnitude_delay_q <= square_sum_q + square_carry_q;
    powered_d_q <= powered_c_q;
    control_d_q <= control_c_q;
  end

  // Test 1024 |C|^2 > T (P + Q)^2 and 4096 |C|^2 > T (P + Q)^2 side by side, by the sign of
  // each difference less one. The main lag passes the first with the power floor, the control
  // lag passes the second, and the control lag is strong where it passes the main lag's test.
  logic [4*39-1:0] main_rows;
  logic [38:0] main_sum;
  logic [38:0] main_carry;
  logic [38:0] main_difference;
  logic [4*39-1:0] control_rows;
  logic [38:0] control_sum;
  logic [38:0] control_carry;
  logic [38:0] control_difference;
  logic        main_above;
  logic        control_above;

  assign main_rows = {39'd1, ~{3'b000, scaled_carry_q}, ~{3'b000, scaled_sum_q}, {3'b000, magnitude_delay_q, 10'd0}};
  assign control_rows = {39'd1, ~{3'b000, scaled_carry_q}, ~{3'b000, scaled_sum_q}, {1'b0, magnitude_delay_q, 12'd0}};

  carry_save_tree #(.ROWS(4), .WIDTH(39)) u_main_tree (
    .rows(main_rows),
    .sum_row(main_sum),
    .carry_row(main_carry)
  );

  carry_save_tree #(.ROWS(4), .WIDTH(39)) u_control_tree (
    .rows(control_rows),
    .sum_row(control_sum),
    .carry_row(control_carry)
  );

  assign main_difference = main_sum + main_carry;
  assign control_difference = control_sum + control_carry;
  assign main_above = powered_d_q && !main_difference[38];
  assign control_above = !control_difference[38];

  always_ff @(posedge clk) begin
    result_pass <= control_d_q ? control_above : main_above;
    result_strong <= control_d_q && main_above;
  end

endmodule
