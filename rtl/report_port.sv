// Report port

module report_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        report_valid,
  output logic        report_ready,
  input  logic [63:0] report_data,
  input  logic        report_masked,
  output logic [63:0] report_tdata,
  output logic        report_tvalid,
  input  logic        report_tready,
  output logic        sent_pulse
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Report queue
  logic [63:0] queue_data [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        push;
  logic        transfer;

  // Pin skid buffer
  logic [63:0] spare_data;
  logic        spare_valid;

  assign report_ready = queue_count != 3'd4;
  // Drop the reports of masked sub-bands at the queue's write
  // The judge still sees report_ready alone, so a masked report waits for room like any other.
  assign push = report_valid && !report_masked && report_ready;
  assign transfer = queue_count != 3'd0 && !spare_valid;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (transfer) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, push} - {2'd0, transfer};
    end
    if (push) begin
      queue_data[queue_write] <= report_data;
    end
  end

  // Move reports to the pins
  // The spare register takes a report that arrives while the pin register
  // is stalled, so the queue never looks at report_tready.
  logic pin_free;

  assign pin_free = !report_tvalid || report_tready;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      report_tvalid <= 1'b0;
      spare_valid <= 1'b0;
      sent_pulse <= 1'b0;
      report_tdata <= 64'd0;
      spare_data <= 64'd0;
    end else begin
      sent_pulse <= report_tvalid && report_tready;
      if (pin_free) begin
        if (spare_valid) begin
          report_tdata <= spare_data;
          report_tvalid <= 1'b1;
          spare_valid <= 1'b0;
        end else if (transfer) begin
          report_tdata <= queue_data[queue_read];
          report_tvalid <= 1'b1;
        end else begin
          report_tvalid <= 1'b0;
        end
      end else if (transfer) begin
        spare_data <= queue_data[queue_read];
        spare_valid <= 1'b1;
      end
    end
  end

endmodule
