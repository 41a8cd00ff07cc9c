// Two-flop level synchronizer

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [1:0][WIDTH-1:0] sync_stage_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_stage_q <= '0;
    end else begin
      sync_stage_q <= {sync_stage_q[0], async_in};
    end
  end

  assign sync_out = sync_stage_q[1];

endmodule
