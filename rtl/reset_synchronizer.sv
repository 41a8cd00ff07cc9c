// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset
);

  logic [1:0] sync_stage_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      sync_stage_q <= 2'b11;
    end else begin
      sync_stage_q <= {sync_stage_q[0], 1'b0};
    end
  end

  assign reset = sync_stage_q[1];

endmodule
