// Ingress pin register and beat buffer

module ingress_port (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] ingress_tdata,
  input  logic         ingress_tuser,
  input  logic         ingress_tvalid,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_group,
  input  logic         beat_ready,
  output logic         drop_pulse
);

  localparam int DEPTH = 4;

  logic         pin_valid_q;
  logic [127:0] pin_data_q;
  logic         pin_group_q;

  logic [DEPTH-1:0][127:0] entry_data_q;
  logic [DEPTH-1:0]        entry_group_q;
  logic [1:0]              write_pointer_q;
  logic [1:0]              read_pointer_q;
  logic [2:0]              count_q;

  logic full;
  logic push;
  logic pop;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Register the pins
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= ingress_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= ingress_tdata;
    pin_group_q <= ingress_tuser;
  end

  // A pop in the same cycle makes room, so five beats in a row always fit
  // while the front end waits up to three cycles for its next beat slot
  assign pop = beat_valid && beat_ready;
  assign full = (count_q == 3'(DEPTH)) && !pop;
  assign push = pin_valid_q && !full;

  // Write the buffer
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data_q[write_pointer_q] <= pin_data_q;
      entry_group_q[write_pointer_q] <= pin_group_q;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  assign beat_valid = (count_q != 3'd0);
  assign beat_data = entry_data_q[read_pointer_q];
  assign beat_group = entry_group_q[read_pointer_q];

  // Count lost beats
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= pin_valid_q && full;
    end
  end

endmodule
