// Capture buffer

module capture_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         capture_valid,
  input  logic [2:0]   capture_subband,
  input  logic [15:0]  capture_sample,
  input  logic         trigger,
  input  logic         written_valid,
  input  logic [2:0]   written_subband,
  input  logic [7:0]   written_address,
  input  logic         label_valid,
  input  logic [2:0]   label_subband,
  input  logic [7:0]   label_address,
  input  logic         label_keep,
  output logic [127:0] capture_tdata,
  output logic [2:0]   capture_tuser,
  output logic         capture_tvalid,
  input  logic         capture_tready,
  output logic         capture_tlast,
  output logic [7:0]   frozen
);

  typedef enum logic [1:0] {
    RECORDING,
    PENDING,
    KEPT,
    READOUT
  } capture_state_t;

  capture_state_t state [8];
  logic [7:0]     owner [8];
  logic [7:0]     holdoff;
  logic [6:0]     holdoff_words [8];

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Writer
  logic [7:0]   recording;
  logic [7:0]   freeze_finish;
  logic [7:0]   freeze_now;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic [6:0]   write_pointer [8];

  capture_writer u_writer (
    .clk             (clk),
    .reset           (reset),
    .capture_valid   (capture_valid),
    .capture_subband (capture_subband),
    .capture_sample  (capture_sample),
    .recording       (recording),
    .freeze_finish   (freeze_finish),
    .freeze_now      (freeze_now),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_pointer   (write_pointer)
  );

  // Readout
  logic         start;
  logic [2:0]   start_subband;
  logic         readout_idle;
  logic         readout_done;
  logic         read_issue;
  logic [1:0]   read_bank;
  logic [7:0]   read_address;
  logic [127:0] read_data [4];

  capture_readout u_readout (
    .clk            (clk),
    .reset          (reset),
    .start          (start),
    .start_subband  (start_subband),
    .start_pointer  (write_pointer[start_subband]),
    .idle           (readout_idle),
    .done           (readout_done),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .read_issue     (read_issue),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .capture_tdata  (capture_tdata),
    .capture_tuser  (capture_tuser),
    .capture_tvalid (capture_tvalid),
    .capture_tready (capture_tready),
    .capture_tlast  (capture_tlast)
  );

  // Capture memories
  for (genvar c = 0; c < 4; c++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && write_bank == 2'(c);
    assign bank_read = read_issue && read_bank == 2'(c);

    sram_256x128 u_capture_ram (
      .clk         (clk),
      .test_enable (scan_enable),
      .enable      (bank_write || bank_read),
      .write       (bank_write),
      .address     (bank_write ? write_address : read_address),
      .write_data  (write_data),
      .read_data   (read_data[c])
    );
  end

  // Pick the lowest kept sub-band for readout
  logic [7:0] kept;

  always_comb begin
    start_subband = 3'd0;
    for (int sb = 7; sb >= 0; sb--) begin
      kept[sb] = state[sb] == KEPT;
      if (kept[sb]) begin
        start_subband = 3'(sb);
      end
    end
  end

  assign start = readout_idle && |kept;

  // Freeze states
  // A descriptor or trigger that meets a sub-band in its hold-off freezes
  // nothing, and a later label of that descriptor finds another owner.
  logic [7:0] armed;

  always_comb begin
    for (int sb = 0; sb < 8; sb++) begin
      logic labeled;
      logic written;
      labeled = label_valid && label_subband == 3'(sb) && owner[sb] == label_address;
      written = written_valid && written_subband == 3'(sb);
      armed[sb] = !holdoff[sb];
      recording[sb] = state[sb] == RECORDING;
      frozen[sb] = state[sb] != RECORDING;
      freeze_now[sb] = 1'b0;
      freeze_finish[sb] = 1'b0;
      case (state[sb])
        RECORDING: begin
          freeze_now[sb] = armed[sb] && trigger;
          freeze_finish[sb] = armed[sb] && !trigger && written;
        end
        PENDING: begin
          freeze_now[sb] = trigger || (labeled && label_keep);
        end
        default: begin
        end
      endcase
    end
  end

  // Count the words written since the release
  logic [7:0] word_written;

  always_comb begin
    for (int sb = 0; sb < 8; sb++) begin
      word_written[sb] = write_valid && {write_bank, write_address[7]} == 3'(sb);
    end
  end

  always_ff @(posedge clk) begin
    for (int sb = 0; sb < 8; sb++) begin
      if (reset_local_q) begin
        state[sb] <= RECORDING;
        owner[sb] <= 8'd0;
        holdoff[sb] <= 1'b0;
        holdoff_words[sb] <= 7'd0;
      end else begin
        if (holdoff[sb] && word_written[sb]) begin
          holdoff_words[sb] <= holdoff_words[sb] + 7'd1;
          if (holdoff_words[sb] == 7'd127) begin
            holdoff[sb] <= 1'b0;
          end
        end

        case (state[sb])
          RECORDING: begin
            if (armed[sb] && trigger) begin
              state[sb] <= KEPT;
            end else if (armed[sb] && written_valid && written_subband == 3'(sb)) begin
              state[sb] <= PENDING;
              owner[sb] <= written_address;
            end
          end

          PENDING: begin
            if (trigger) begin
              state[sb] <= KEPT;
            end else if (label_valid && label_subband == 3'(sb) && owner[sb] == label_address) begin
              if (label_keep) begin
                state[sb] <= KEPT;
              end else begin
                state[sb] <= RECORDING;
                holdoff[sb] <= 1'b1;
                holdoff_words[sb] <= 7'd0;
              end
            end
          end

          KEPT: begin
            if (start && start_subband == 3'(sb)) begin
              state[sb] <= READOUT;
            end
          end

          default: begin
            if (readout_done) begin
              state[sb] <= RECORDING;
              holdoff[sb] <= 1'b1;
              holdoff_words[sb] <= 7'd0;
            end
          end
        endcase
      end
    end
  end

endmodule
