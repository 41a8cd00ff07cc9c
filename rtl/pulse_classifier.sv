// Pulse classifier

module pulse_classifier (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        envelope_valid,
  input  logic [2:0]  envelope_subband,
  input  logic [23:0] envelope_index,
  input  logic [23:0] envelope_value,
  input  logic [7:0]  k_on,
  input  logic [7:0]  k_off,
  input  logic [23:0] min_level,
  input  logic        tree_hold,
  input  logic        prefix_mark_valid,
  input  logic [2:0]  prefix_mark_subband,
  input  logic [23:0] prefix_mark_first,
  input  logic [23:0] prefix_mark_last,
  input  logic        prefix_judged_valid,
  input  logic [2:0]  prefix_judged_subband,
  input  logic [23:0] prefix_judged_index,
  input  logic        sync_mark_valid,
  input  logic [2:0]  sync_mark_subband,
  input  logic [23:0] sync_mark_first,
  input  logic [23:0] sync_mark_last,
  input  logic        sync_judged_valid,
  input  logic [2:0]  sync_judged_subband,
  input  logic [23:0] sync_judged_index,
  input  logic        sync_skip_valid,
  input  logic [2:0]  sync_skip_subband,
  input  logic        tree_request,
  input  logic        tree_write,
  input  logic [5:0]  tree_address,
  input  logic [27:0] tree_write_data,
  output logic        tree_done,
  output logic [27:0] tree_read_data,
  input  logic        descriptor_request,
  input  logic [7:0]  descriptor_address,
  output logic        descriptor_done,
  output logic [63:0] descriptor_read_data,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data,
  input  logic [7:0]  report_mask,
  output logic        report_masked,
  output logic        written_valid,
  output logic [2:0]  written_subband,
  output logic [7:0]  written_address,
  output logic        label_valid,
  output logic [2:0]  label_subband,
  output logic [7:0]  label_address,
  output logic        label_keep,
  output logic        descriptor_drop_pulse,
  output logic [8:0]  queue_count
);

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Pulse detection
  logic        new_valid;
  logic [63:0] new_descriptor;

  pulse_detector u_detector (
    .clk              (clk),
    .reset            (reset),
    .envelope_valid   (envelope_valid),
    .envelope_subband (envelope_subband),
    .envelope_index   (envelope_index),
    .envelope_value   (envelope_value),
    .k_on             (k_on),
    .k_off            (k_off),
    .min_level        (min_level),
    .descriptor_valid (new_valid),
    .descriptor_data  (new_descriptor)
  );

  // Descriptor queue
  logic        head_request;
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_address;
  logic        pop;
  logic        full_drop;

  descriptor_store u_store (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .write_valid          (new_valid),
    .write_data           (new_descriptor),
    .head_request         (head_request),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_address         (head_address),
    .pop                  (pop),
    .descriptor_request   (descriptor_request),
    .descriptor_address   (descriptor_address),
    .descriptor_done      (descriptor_done),
    .descriptor_read_data (descriptor_read_data),
    .written_valid        (written_valid),
    .written_subband      (written_subband),
    .written_address      (written_address),
    .drop_pulse           (full_drop),
    .queue_count          (queue_count)
  );

  // Cellular marks
  logic       query_valid;
  logic [2:0] query_subband;
  logic [6:0] query_first;
  logic [6:0] query_last;
  logic       query_done;
  logic       query_marked;

  mark_map u_map (
    .clk                 (clk),
    .reset               (reset),
    .envelope_valid      (envelope_valid),
    .envelope_subband    (envelope_subband),
    .envelope_index      (envelope_index),
    .prefix_mark_valid   (prefix_mark_valid),
    .prefix_mark_subband (prefix_mark_subband),
    .prefix_mark_first   (prefix_mark_first),
    .prefix_mark_last    (prefix_mark_last),
    .sync_mark_valid     (sync_mark_valid),
    .sync_mark_subband   (sync_mark_subband),
    .sync_mark_first     (sync_mark_first),
    .sync_mark_last      (sync_mark_last),
    .query_valid         (query_valid),
    .query_subband       (query_subband),
    .query_first         (query_first),
    .query_last          (query_last),
    .query_done          (query_done),
    .query_marked        (query_marked)
  );

  // Judge
  logic        walk_start;
  logic [2:0]  walk_subband;
  logic [7:0]  walk_address;
  logic [11:0] walk_width;
  logic [15:0] walk_interval;
  logic [3:0]  walk_band;
  logic [15:0] walk_peak;
  logic        walk_not_judged;
  logic [20:0] walk_start_index;
  logic        walk_done;
  logic        drop_valid;
  logic [2:0]  drop_subband;
  logic [7:0]  drop_address;
  logic        stale_pulse;

  pulse_judge u_judge (
    .clk                   (clk),
    .reset                 (reset),
    .envelope_valid        (envelope_valid),
    .envelope_subband      (envelope_subband),
    .envelope_index        (envelope_index),
    .prefix_judged_valid   (prefix_judged_valid),
    .prefix_judged_subband (prefix_judged_subband),
    .prefix_judged_index   (prefix_judged_index),
    .sync_judged_valid     (sync_judged_valid),
    .sync_judged_subband   (sync_judged_subband),
    .sync_judged_index     (sync_judged_index),
    .sync_skip_valid       (sync_skip_valid),
    .sync_skip_subband     (sync_skip_subband),
    .queue_count           (queue_count),
    .head_request          (head_request),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .head_address          (head_address),
    .pop                   (pop),
    .query_valid           (query_valid),
    .query_subband         (query_subband),
    .query_first           (query_first),
    .query_last            (query_last),
    .query_done            (query_done),
    .query_marked          (query_marked),
    .walk_start            (walk_start),
    .walk_subband          (walk_subband),
    .walk_address          (walk_address),
    .walk_width            (walk_width),
    .walk_interval         (walk_interval),
    .walk_band             (walk_band),
    .walk_peak             (walk_peak),
    .walk_not_judged       (walk_not_judged),
    .walk_start_index      (walk_start_index),
    .walk_done             (walk_done),
    .drop_valid            (drop_valid),
    .drop_subband          (drop_subband),
    .drop_address          (drop_address),
    .stale_pulse           (stale_pulse)
  );

  // Decision tree
  logic       tree_label_valid;
  logic [2:0] tree_label_subband;
  logic [7:0] tree_label_address;
  logic       tree_label_keep;

  tree_walker u_walker (
    .clk              (clk),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .tree_hold        (tree_hold),
    .walk_start       (walk_start),
    .walk_subband     (walk_subband),
    .walk_address     (walk_address),
    .walk_width       (walk_width),
    .walk_interval    (walk_interval),
    .walk_band        (walk_band),
    .walk_peak        (walk_peak),
    .walk_not_judged  (walk_not_judged),
    .walk_start_index (walk_start_index),
    .walk_done        (walk_done),
    .tree_request     (tree_request),
    .tree_write       (tree_write),
    .tree_address     (tree_address),
    .tree_write_data  (tree_write_data),
    .tree_done        (tree_done),
    .tree_read_data   (tree_read_data),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .report_data      (report_data),
    .report_mask      (report_mask),
    .report_masked    (report_masked),
    .label_valid      (tree_label_valid),
    .label_subband    (tree_label_subband),
    .label_address    (tree_label_address),
    .label_keep       (tree_label_keep)
  );

  // Merge labels of dropped and walked pulses
  // The judge handles one descriptor at a time, so the two never coincide.
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      label_valid <= 1'b0;
      label_subband <= 3'd0;
      label_address <= 8'd0;
      label_keep <= 1'b0;
    end else begin
      label_valid <= drop_valid || tree_label_valid;
      if (drop_valid) begin
        label_subband <= drop_subband;
        label_address <= drop_address;
        label_keep <= 1'b0;
      end else if (tree_label_valid) begin
        label_subband <= tree_label_subband;
        label_address <= tree_label_address;
        label_keep <= tree_label_keep;
      end
    end
  end

  // Count stale drops in a cycle without a full-queue drop
  logic [2:0] stale_waiting;

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      stale_waiting <= 3'd0;
      descriptor_drop_pulse <= 1'b0;
    end else begin
      descriptor_drop_pulse <= full_drop || stale_pulse || stale_waiting != 3'd0;
      if (full_drop && stale_pulse) begin
        stale_waiting <= stale_waiting + 3'd1;
      end else if (!full_drop && !stale_pulse && stale_waiting != 3'd0) begin
        stale_waiting <= stale_waiting - 3'd1;
      end
    end
  end

endmodule
