// Skipped batch map

module skip_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        skip_valid,
  input  logic [2:0]  skip_subband,
  input  logic        judged_valid,
  input  logic [2:0]  judged_subband,
  input  logic [23:0] judged_index,
  input  logic [2:0]  query_subband,
  input  logic [23:0] query_first,
  input  logic [23:0] query_last,
  output logic        query_skipped
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Per sub-band: the last 16 batches, one bit each, and the latest skipped batch before them
  // A judged pulse's outputs end at most 13 batches before the array's latest batch, so the
  // ring and the latest older skip together answer every query exactly.
  logic [15:0] recent [8];
  logic [18:0] latest [8];
  logic [18:0] older [8];
  logic [7:0]  older_known;

  // Take the skip with the batch's judged report, which follows it by one cycle
  logic       skip_valid_q;
  logic [2:0] skip_subband_q;
  logic       skipped;
  logic [18:0] batch;
  logic [3:0]  slot;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      skip_valid_q <= 1'b0;
    end else begin
      skip_valid_q <= skip_valid;
    end
    skip_subband_q <= skip_subband;
  end

  assign skipped = skip_valid_q && skip_subband_q == judged_subband;
  assign batch = judged_index[23:5];
  assign slot = batch[3:0];

  // Shift each batch into the ring, and keep the skipped batch that leaves it
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      for (int sb = 0; sb < 8; sb++) begin
        recent[sb] <= 16'd0;
        latest[sb] <= '1;
        older[sb] <= '0;
      end
      older_known <= 8'd0;
    end else if (judged_valid) begin
      recent[judged_subband][slot] <= skipped;
      latest[judged_subband] <= batch;
      if (recent[judged_subband][slot]) begin
        older[judged_subband] <= batch - 19'd16;
        older_known[judged_subband] <= 1'b1;
      end
    end
  end

  // Select the sub-band and measure the query against its latest batch
  logic [18:0] first_batch;
  logic [18:0] last_batch;
  logic [18:0] selected_latest;
  logic [18:0] selected_older;
  logic [18:0] near_distance;
  logic [18:0] far_distance;
  logic [18:0] older_distance;
  logic [15:0] recent_q;
  logic [3:0]  latest_slot_q;
  logic [4:0]  near_q;
  logic [3:0]  far_q;
  logic        older_hit_q;

  assign first_batch = query_first[23:5];
  assign last_batch = query_last[23:5];
  assign selected_latest = latest[query_subband];
  assign selected_older = older[query_subband];
  assign near_distance = selected_latest - last_batch;
  assign far_distance = selected_latest - first_batch;
  assign older_distance = selected_older - first_batch;

  always_ff @(posedge clk) begin
    recent_q <= recent[query_subband];
    latest_slot_q <= selected_latest[3:0];
    near_q <= near_distance[18:4] == '0 ? {1'b0, near_distance[3:0]} : 5'd16;
    far_q <= far_distance[18:4] == '0 ? far_distance[3:0] : 4'd15;
    older_hit_q <= older_known[query_subband] && !older_distance[18];
  end

  // Test the ring slots whose batches lie between the query's first and last
  logic [15:0] in_range;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [3:0] age;
      age = latest_slot_q - 4'(k);
      in_range[k] = {1'b0, age} >= near_q && age <= far_q;
    end
  end

  always_ff @(posedge clk) begin
    query_skipped <= |(recent_q & in_range) || older_hit_q;
  end

endmodule
