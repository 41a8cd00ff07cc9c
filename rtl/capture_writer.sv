// Capture writer

module capture_writer (
  input  logic         clk,
  input  logic         reset,
  input  logic         capture_valid,
  input  logic [2:0]  capture_subband,
  input  logic [15:0]  capture_sample,
  input  logic [7:0]   recording,
  input  logic [7:0]   freeze_finish,
  input  logic [7:0]   freeze_now,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic [6:0]   write_pointer [8]
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Carry the samples across the die
  logic        valid_q1;
  logic [2:0]  subband_q1;
  logic [15:0] sample_q1;
  logic        valid_q2;
  logic [2:0]  subband_q2;
  logic [15:0] sample_q2;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      valid_q1 <= 1'b0;
      valid_q2 <= 1'b0;
    end else begin
      valid_q1 <= capture_valid;
      valid_q2 <= valid_q1;
    end
    subband_q1 <= capture_subband;
    sample_q1 <= capture_sample;
    subband_q2 <= subband_q1;
    sample_q2 <= sample_q1;
  end

  // Assemble words of eight samples
  logic [111:0] partial_word [8];
  logic [2:0]   sample_count [8];
  logic [7:0]   closing;
  logic [7:0]   take;
  logic [7:0]   word_complete;
  logic [7:0]   arriving;

  always_comb begin
    for (int sb = 0; sb < 8; sb++) begin
      take[sb] = valid_q2 && subband_q2 == 3'(sb) && (recording[sb] || closing[sb]);
      word_complete[sb] = take[sb] && sample_count[sb] == 3'd7;
      arriving[sb] = (valid_q1 && subband_q1 == 3'(sb)) || (capture_valid && capture_subband == 3'(sb));
    end
  end

  always_ff @(posedge clk) begin
    for (int sb = 0; sb < 8; sb++) begin
      if (reset_local_q) begin
        sample_count[sb] <= 3'd0;
        write_pointer[sb] <= 7'd0;
        closing[sb] <= 1'b0;
      end else begin
        if (freeze_now[sb]) begin
          sample_count[sb] <= 3'd0;
        end else if (take[sb]) begin
          sample_count[sb] <= sample_count[sb] + 3'd1;
        end
        if (word_complete[sb]) begin
          write_pointer[sb] <= write_pointer[sb] + 7'd1;
        end
        // Finish the word in progress before a descriptor freeze
        // Samples still in the input registers count as in progress, so that
        // the capture always reaches the sample that ended the pulse.
        if (freeze_now[sb]) begin
          closing[sb] <= 1'b0;
        end else if (freeze_finish[sb]) begin
          closing[sb] <= arriving[sb] || (take[sb] ? !word_complete[sb] : sample_count[sb] != 3'd0);
        end else if (word_complete[sb]) begin
          closing[sb] <= 1'b0;
        end
      end
      // Decode the slot rather than write at a variable offset, which Verilator misreads in the Yosys netlist
      if (take[sb] && !word_complete[sb]) begin
        for (int slot = 0; slot < 7; slot++) begin
          if (sample_count[sb] == 3'(slot)) begin
            partial_word[sb][16*slot +: 16] <= sample_q2;
          end
        end
      end
    end
  end

  // Register the memory write
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |word_complete;
    end
    if (|word_complete) begin
      write_bank <= subband_q2[2:1];
      write_address <= {subband_q2[0], write_pointer[subband_q2]};
      write_data <= {sample_q2, partial_word[subband_q2]};
    end
  end

endmodule
