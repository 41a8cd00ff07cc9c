// Skipped batch map

module skip_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        skip_valid,
  input  logic [2:0]  skip_subband,
  input  logic [23:0] skip_first,
  input  logic        judged_valid,
  input  logic [2:0]  judged_subband,
  input  logic [23:0] judged_index,
  input  logic [2:0]  query_subband,
  input  logic [7:0]  query_first,
  input  logic [7:0]  query_last,
  output logic        query_skipped
);

  localparam logic [7:0] CLEAR_AHEAD = 8'd64;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  function automatic logic [255:0] slot_range(input logic [7:0] first, input logic [7:0] last);
    for (int k = 0; k < 256; k++) begin
      if (first <= last) begin
        slot_range[k] = (8'(k) >= first) && (8'(k) <= last);
      end else begin
        slot_range[k] = (8'(k) >= first) || (8'(k) <= last);
      end
    end
  endfunction

  logic [255:0] slots [8];

  // Register the skip and clear requests
  logic       skip_valid_q;
  logic [2:0] skip_subband_q;
  logic [7:0] skip_slot_q;
  logic       clear_valid_q;
  logic [2:0] clear_subband_q;
  logic [7:0] clear_slot_q;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      skip_valid_q <= 1'b0;
      clear_valid_q <= 1'b0;
    end else begin
      skip_valid_q <= skip_valid;
      clear_valid_q <= judged_valid;
    end
    skip_subband_q <= skip_subband;
    skip_slot_q <= skip_first[12:5];
    clear_subband_q <= judged_subband;
    clear_slot_q <= judged_index[12:5] + CLEAR_AHEAD;
  end

  // Set the slot of a skipped batch and clear the slot 64 batches ahead of a judged one
  // Every batch is reported as judged in order, so the ring always holds the last 192 batches,
  // which covers the longest pulse and the judge's longest wait.
  logic [255:0] skip_slot;
  logic [255:0] clear_slot;

  assign skip_slot = 256'd1 << skip_slot_q;
  assign clear_slot = 256'd1 << clear_slot_q;

  always_ff @(posedge clk) begin
    for (int sb = 0; sb < 8; sb++) begin
      if (reset_local_q) begin
        slots[sb] <= 256'd0;
      end else begin
        slots[sb] <= (slots[sb] | ({256{skip_valid_q && skip_subband_q == 3'(sb)}} & skip_slot))
                     & ~({256{clear_valid_q && clear_subband_q == 3'(sb)}} & clear_slot);
      end
    end
  end

  // Test a slot range in two stages
  // The answer comes with the mark map's, two cycles after the query.
  logic [255:0] selected;
  logic [15:0]  partial;

  assign selected = slots[query_subband] & slot_range(query_first, query_last);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      partial[g] <= |selected[16 * g +: 16];
    end
    query_skipped <= |partial;
  end

endmodule
