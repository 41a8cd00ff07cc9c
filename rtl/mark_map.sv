// Cellular mark map

module mark_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        envelope_valid,
  input  logic [2:0]  envelope_subband,
  input  logic [23:0] envelope_index,
  input  logic        prefix_mark_valid,
  input  logic [2:0]  prefix_mark_subband,
  input  logic [23:0] prefix_mark_first,
  input  logic [23:0] prefix_mark_last,
  input  logic        sync_mark_valid,
  input  logic [2:0]  sync_mark_subband,
  input  logic [23:0] sync_mark_first,
  input  logic [23:0] sync_mark_last,
  input  logic        query_valid,
  input  logic [2:0]  query_subband,
  input  logic [6:0]  query_first,
  input  logic [6:0]  query_last,
  output logic        query_done,
  output logic        query_marked
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  function automatic logic [127:0] slot_range(input logic [6:0] first, input logic [6:0] last);
    for (int k = 0; k < 128; k++) begin
      if (first <= last) begin
        slot_range[k] = (7'(k) >= first) && (7'(k) <= last);
      end else begin
        slot_range[k] = (7'(k) >= first) || (7'(k) <= last);
      end
    end
  endfunction

  logic [127:0] slots [8];

  // Register the mark and clear requests
  logic       prefix_valid_q;
  logic [2:0] prefix_subband_q;
  logic [6:0] prefix_first_q;
  logic [6:0] prefix_last_q;
  logic       sync_valid_q;
  logic [2:0] sync_subband_q;
  logic [6:0] sync_first_q;
  logic [6:0] sync_last_q;
  logic       clear_valid_q;
  logic [2:0] clear_subband_q;
  logic [6:0] clear_slot_q;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      prefix_valid_q <= 1'b0;
      sync_valid_q <= 1'b0;
      clear_valid_q <= 1'b0;
    end else begin
      prefix_valid_q <= prefix_mark_valid;
      sync_valid_q <= sync_mark_valid;
      clear_valid_q <= envelope_valid && envelope_index[3:0] == 4'd0;
    end
    prefix_subband_q <= prefix_mark_subband;
    prefix_first_q <= prefix_mark_first[10:4];
    prefix_last_q <= prefix_mark_last[10:4];
    sync_subband_q <= sync_mark_subband;
    sync_first_q <= sync_mark_first[10:4];
    sync_last_q <= sync_mark_last[10:4];
    clear_subband_q <= envelope_subband;
    clear_slot_q <= envelope_index[10:4] + 7'd8;
  end

  // Set marked slots and clear the slot eight ahead of the envelope
  // A clear wins over a mark of the same slot, because a mark never reaches
  // that far ahead of the envelope.
  logic [127:0] prefix_range;
  logic [127:0] sync_range;
  logic [127:0] clear_slot;

  assign prefix_range = slot_range(prefix_first_q, prefix_last_q);
  assign sync_range = slot_range(sync_first_q, sync_last_q);
  assign clear_slot = 128'd1 << clear_slot_q;

  always_ff @(posedge clk) begin
    for (int sb = 0; sb < 8; sb++) begin
      if (reset_local_q) begin
        slots[sb] <= 128'd0;
      end else begin
        slots[sb] <= (slots[sb]
                      | ({128{prefix_valid_q && prefix_subband_q == 3'(sb)}} & prefix_range)
                      | ({128{sync_valid_q && sync_subband_q == 3'(sb)}} & sync_range))
                     & ~({128{clear_valid_q && clear_subband_q == 3'(sb)}} & clear_slot);
      end
    end
  end

  // Test a slot range in two stages
  logic [127:0] selected;
  logic [15:0]  partial;
  logic         partial_valid;

  assign selected = slots[query_subband] & slot_range(query_first, query_last);

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      partial_valid <= 1'b0;
      query_done <= 1'b0;
      query_marked <= 1'b0;
    end else begin
      partial_valid <= query_valid;
      query_done <= partial_valid;
      query_marked <= |partial;
    end
    for (int g = 0; g < 16; g++) begin
      partial[g] <= |selected[8 * g +: 8];
    end
  end

endmodule
