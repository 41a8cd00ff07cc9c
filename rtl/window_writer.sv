// Sync window write buffer

module window_writer #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             sync_valid,
  input  logic [2:0]       sync_subband,
  input  logic [23:0]      sync_index,
  input  logic [7:0]       sync_sample,
  input  logic [3:0]       memory_busy,
  input  logic             run_valid,
  input  logic [2:0]       run_subband,
  input  logic [23:0]      run_first,
  input  logic [23:0]      next_first,
  input  logic [2:0]       next_position,
  output logic [3:0]       write_request,
  output logic [3:0][7:0]  write_address,
  output logic [3:0][63:0] write_data,
  output logic [7:0][23:0] written_last,
  output logic             drop_pulse
);

  localparam logic [23:0] RING_SAMPLES = 24'd1024;

  logic             sample_valid_q;
  logic [2:0]       sample_subband_q;
  logic [23:0]      sample_index_q;
  logic [7:0]       sample_q;

  logic [7:0][63:0] assembly_q;
  logic [7:0]       assembly_dirty_q;
  logic [7:0][63:0] pending_q;
  logic [7:0]       pending_valid_q;
  logic [7:0][23:0] last_index_q;

  logic [7:0]       arrive;
  logic             arrive_complete;
  logic [7:0]       grant_pending;
  logic [7:0]       grant_assembly;
  logic [7:0][20:0] pending_word;

  logic             check_valid_q;
  logic             check_lost_q;
  logic [23:0]      check_index_q;
  logic [23:0]      check_first_q;
  logic [23:0]      oldest_first;
  logic [2:0]       sample_position;
  logic             lost;
  logic [23:0]      check_distance;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Register the incoming sample
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      sample_valid_q <= 1'b0;
      sample_subband_q <= '0;
      sample_index_q <= '0;
      sample_q <= '0;
    end else begin
      sample_valid_q <= sync_valid;
      sample_subband_q <= sync_subband;
      sample_index_q <= sync_index;
      sample_q <= sync_sample;
    end
  end

  assign arrive_complete = sample_index_q[2:0] == 3'd7;

  // Place the pending word one word behind the assembly once the assembly holds a sample
  always_comb begin
    for (int sb = 0; sb < 8; sb++) begin
      arrive[sb] = sample_valid_q && sample_subband_q == 3'(sb);
      pending_word[sb] = last_index_q[sb][23:3] - {20'd0, assembly_dirty_q[sb]};
    end
  end

  // Pick one write per memory, complete words first
  always_comb begin
    grant_pending = '0;
    grant_assembly = '0;
    for (int w = 0; w < 4; w++) begin
      write_request[w] = 1'b0;
      write_address[w] = '0;
      write_data[w] = '0;
      if (!memory_busy[w]) begin
        if (pending_valid_q[2*w]) begin
          grant_pending[2*w] = 1'b1;
        end else if (pending_valid_q[2*w+1]) begin
          grant_pending[2*w+1] = 1'b1;
        end else if (assembly_dirty_q[2*w]) begin
          grant_assembly[2*w] = 1'b1;
        end else if (assembly_dirty_q[2*w+1]) begin
          grant_assembly[2*w+1] = 1'b1;
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (grant_pending[2*w+half]) begin
          write_request[w] = 1'b1;
          write_address[w] = {1'(half), pending_word[2*w+half][6:0]};
          write_data[w] = pending_q[2*w+half];
        end
        if (grant_assembly[2*w+half]) begin
          write_request[w] = 1'b1;
          write_address[w] = {1'(half), last_index_q[2*w+half][9:3]};
          write_data[w] = assembly_q[2*w+half];
        end
      end
    end
  end

  // Assemble words per sub-band and track the newest sample in memory
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      assembly_q <= '0;
      assembly_dirty_q <= '0;
      pending_q <= '0;
      pending_valid_q <= '0;
      last_index_q <= {8{24'hFFFFFF}};
      written_last <= {8{24'hFFFFFF}};
    end else begin
      for (int sb = 0; sb < 8; sb++) begin
        if (grant_pending[sb]) begin
          pending_valid_q[sb] <= 1'b0;
          written_last[sb] <= {pending_word[sb], 3'b111};
        end
        if (grant_assembly[sb]) begin
          assembly_dirty_q[sb] <= 1'b0;
          written_last[sb] <= last_index_q[sb];
        end
        if (arrive[sb]) begin
          // Decode the byte rather than write at a variable offset. Yosys emits such a write as a
          // part-select with a negative base, and Verilator simulates that netlist wrongly.
          for (int slot = 0; slot < 8; slot++) begin
            if (sample_index_q[2:0] == 3'(slot)) begin
              assembly_q[sb][8*slot +: 8] <= sample_q;
            end
          end
          last_index_q[sb] <= sample_index_q;
          if (arrive_complete) begin
            pending_q[sb] <= assembly_q[sb];
            pending_q[sb][63:56] <= sample_q;
            pending_valid_q[sb] <= 1'b1;
            assembly_dirty_q[sb] <= 1'b0;
          end else begin
            assembly_dirty_q[sb] <= 1'b1;
          end
        end
      end
    end
  end

  // Find the oldest batch of the sample's sub-band that is not yet read in full
  assign sample_position = {sample_subband_q[0], sample_subband_q[2:1]};

  always_comb begin
    if (run_valid && run_subband == sample_subband_q) begin
      oldest_first = run_first;
    end else if (sample_position < next_position) begin
      oldest_first = next_first + 24'(LANES);
    end else begin
      oldest_first = next_first;
    end
  end

  // Catch a complete word that the next one replaces before its write
  assign lost = arrive_complete && pending_valid_q[sample_subband_q] && !grant_pending[sample_subband_q];

  // Count a sample that overwrites one of an unfinished batch
  assign check_distance = check_index_q - check_first_q;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      check_valid_q <= 1'b0;
      check_lost_q <= 1'b0;
      check_index_q <= '0;
      check_first_q <= '0;
      drop_pulse <= 1'b0;
    end else begin
      check_valid_q <= sample_valid_q;
      check_lost_q <= sample_valid_q && lost;
      check_index_q <= sample_index_q;
      check_first_q <= oldest_first;
      drop_pulse <= check_valid_q && (check_lost_q || (!check_distance[23] && check_distance >= RING_SAMPLES));
    end
  end

endmodule
