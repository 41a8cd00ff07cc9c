// Unsigned product as two carry-save rows

module product_rows #(
  parameter int A_WIDTH = 13,
  parameter int B_WIDTH = 13
) (
  input  logic [A_WIDTH-1:0]         multiplicand,
  input  logic [B_WIDTH-1:0]         multiplier,
  output logic [A_WIDTH+B_WIDTH-1:0] sum_row,
  output logic [A_WIDTH+B_WIDTH-1:0] carry_row
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [B_WIDTH*WIDTH-1:0] partial;

  // Form the partial products
  for (genvar i = 0; i < B_WIDTH; i++) begin : g_partial
    assign partial[i*WIDTH +: WIDTH] = multiplier[i] ? (WIDTH'(multiplicand) << i) : '0;
  end

  carry_save_tree #(.ROWS(B_WIDTH), .WIDTH(WIDTH)) u_tree (
    .rows(partial),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

endmodule
