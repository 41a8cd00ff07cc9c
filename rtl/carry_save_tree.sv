// Carry-save reduction of many rows to two

module carry_save_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 24
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row
);

  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Compress three rows into two at every level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int OUT_ROWS = rows_after(ROWS, level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    logic [IN_ROWS*WIDTH-1:0]  rows_in;
    logic [OUT_ROWS*WIDTH-1:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar i = 0; i < GROUPS; i++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      assign first = rows_in[3*i*WIDTH +: WIDTH];
      assign second = rows_in[(3*i+1)*WIDTH +: WIDTH];
      assign third = rows_in[(3*i+2)*WIDTH +: WIDTH];
      assign rows_out[2*i*WIDTH +: WIDTH] = first ^ second ^ third;
      assign rows_out[(2*i+1)*WIDTH +: WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar i = 0; i < IN_ROWS % 3; i++) begin : g_pass
      assign rows_out[(2*GROUPS+i)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+i)*WIDTH +: WIDTH];
    end
  end

  if (LEVELS == 0) begin : g_direct
    assign sum_row = rows[WIDTH-1:0];
    assign carry_row = rows[ROWS*WIDTH-1 -: WIDTH];
  end else begin : g_reduced
    assign sum_row = g_level[LEVELS-1].rows_out[WIDTH-1:0];
    assign carry_row = g_level[LEVELS-1].rows_out[2*WIDTH-1:WIDTH];
  end

endmodule
