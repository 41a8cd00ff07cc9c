// Descriptor queue

module descriptor_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        head_request,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_address,
  input  logic        pop,
  input  logic        descriptor_request,
  input  logic [7:0]  descriptor_address,
  output logic        descriptor_done,
  output logic [63:0] descriptor_read_data,
  output logic        written_valid,
  output logic [2:0]  written_subband,
  output logic [7:0]  written_address,
  output logic        drop_pulse,
  output logic [8:0]  queue_count
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        full;
  logic        write_accept;
  logic        head_pending;
  logic        register_pending;
  logic [7:0]  register_address;
  logic        request_previous;
  logic        head_issue;
  logic        register_issue;
  logic        head_issued;
  logic        register_issued;
  logic        memory_enable;
  logic [7:0]  memory_address;
  logic [63:0] memory_read_data;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  assign full = queue_count[8];
  assign write_accept = write_valid && !full;
  assign head_address = read_pointer;

  // Arbitrate the single port: pulse writes, then the judge, then registers
  assign head_issue = head_pending && !write_valid;
  assign register_issue = register_pending && !write_valid && !head_pending;
  assign memory_enable = write_accept || head_issue || register_issue;

  always_comb begin
    if (write_valid) begin
      memory_address = write_pointer;
    end else if (head_pending) begin
      memory_address = read_pointer;
    end else begin
      memory_address = register_address;
    end
  end

  sram_256x64 u_descriptor_ram (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (memory_enable),
    .write       (write_accept),
    .address     (memory_address),
    .write_data  (write_data),
    .read_data   (memory_read_data)
  );

  // Track queue pointers
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      queue_count <= 9'd0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 8'd1;
      end
      queue_count <= queue_count + {8'd0, write_accept} - {8'd0, pop};
    end
  end

  // Hold requests until the port is free
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      head_pending <= 1'b0;
      register_pending <= 1'b0;
      request_previous <= 1'b0;
      head_issued <= 1'b0;
      register_issued <= 1'b0;
    end else begin
      request_previous <= descriptor_request;
      if (head_request) begin
        head_pending <= 1'b1;
      end else if (head_issue) begin
        head_pending <= 1'b0;
      end
      if (descriptor_request && !request_previous) begin
        register_pending <= 1'b1;
      end else if (register_issue) begin
        register_pending <= 1'b0;
      end
      head_issued <= head_issue;
      register_issued <= register_issue;
    end
    if (descriptor_request && !request_previous) begin
      register_address <= descriptor_address;
    end
  end

  // Return read data
  assign head_valid = head_issued;
  assign head_data = memory_read_data;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      descriptor_done <= 1'b0;
    end else begin
      descriptor_done <= register_issued;
    end
    if (register_issued) begin
      descriptor_read_data <= memory_read_data;
    end
  end

  // Report writes and drops
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      written_valid <= 1'b0;
      drop_pulse <= 1'b0;
      written_subband <= 3'd0;
      written_address <= 8'd0;
    end else begin
      written_valid <= write_accept;
      drop_pulse <= write_valid && full;
      if (write_accept) begin
        written_subband <= write_data[63:61];
        written_address <= write_pointer;
      end
    end
  end

endmodule
