// Capture readout

module capture_readout (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [2:0]   start_subband,
  input  logic [6:0]   start_pointer,
  output logic         idle,
  output logic         done,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  output logic         read_issue,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data [4],
  output logic [127:0] capture_tdata,
  output logic [2:0]   capture_tuser,
  output logic         capture_tvalid,
  input  logic         capture_tready,
  output logic         capture_tlast
);

  logic       active;
  logic [2:0] subband;
  logic [6:0] pointer;
  logic [7:0] issued;
  logic [1:0] credit;
  logic       accept;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  assign idle = !active;
  assign accept = capture_tvalid && capture_tready;
  assign done = accept && capture_tlast;

  // Issue reads while the pin buffer has room
  // A write to the same memory in this cycle wins, and the read follows later.
  assign read_bank = subband[2:1];
  assign read_address = {subband[0], pointer};
  assign read_issue = active && !issued[7] && credit != 2'd0
                      && !(write_valid && write_bank == read_bank);

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      active <= 1'b0;
      subband <= 3'd0;
      pointer <= 7'd0;
      issued <= 8'd0;
      credit <= 2'd2;
    end else begin
      if (start) begin
        active <= 1'b1;
        subband <= start_subband;
        pointer <= start_pointer;
        issued <= 8'd0;
      end else begin
        if (read_issue) begin
          pointer <= pointer + 7'd1;
          issued <= issued + 8'd1;
        end
        if (done) begin
          active <= 1'b0;
        end
      end
      credit <= credit - {1'b0, read_issue} + {1'b0, accept};
    end
  end

  // Return path pipeline
  logic         issued_valid;
  logic         issued_last;
  logic [1:0]   issued_bank;
  logic [2:0]   issued_subband;
  logic         data_valid;
  logic         data_last;
  logic [2:0]   data_subband;
  logic [127:0] data_word;
  logic         carry_valid;
  logic         carry_last;
  logic [2:0]   carry_subband;
  logic [127:0] carry_word;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
      carry_valid <= 1'b0;
    end else begin
      issued_valid <= read_issue;
      data_valid <= issued_valid;
      carry_valid <= data_valid;
    end
    issued_last <= issued == 8'd127;
    issued_bank <= read_bank;
    issued_subband <= subband;
    if (issued_valid) begin
      data_last <= issued_last;
      data_subband <= issued_subband;
      data_word <= read_data[issued_bank];
    end
    if (data_valid) begin
      carry_last <= data_last;
      carry_subband <= data_subband;
      carry_word <= data_word;
    end
  end

  // Pin skid buffer
  logic         spare_valid;
  logic         spare_last;
  logic [2:0]   spare_subband;
  logic [127:0] spare_word;
  logic         pin_free;

  assign pin_free = !capture_tvalid || capture_tready;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      capture_tvalid <= 1'b0;
      capture_tlast <= 1'b0;
      capture_tuser <= 3'd0;
      capture_tdata <= 128'd0;
      spare_valid <= 1'b0;
    end else if (pin_free) begin
      if (spare_valid) begin
        capture_tvalid <= 1'b1;
        capture_tlast <= spare_last;
        capture_tuser <= spare_subband;
        capture_tdata <= spare_word;
        spare_valid <= carry_valid;
      end else if (carry_valid) begin
        capture_tvalid <= 1'b1;
        capture_tlast <= carry_last;
        capture_tuser <= carry_subband;
        capture_tdata <= carry_word;
      end else begin
        capture_tvalid <= 1'b0;
      end
    end else if (carry_valid) begin
      spare_valid <= 1'b1;
    end
    if (carry_valid && (spare_valid || !pin_free)) begin
      spare_last <= carry_last;
      spare_subband <= carry_subband;
      spare_word <= carry_word;
    end
  end

endmodule
