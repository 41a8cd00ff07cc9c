// Radar sensing detector

module radar_detector (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] ingress_tdata,
  input  logic         ingress_tuser,
  input  logic         ingress_tvalid,

  output logic [63:0]  report_tdata,
  output logic         report_tvalid,
  input  logic         report_tready,

  output logic [127:0] capture_tdata,
  output logic [2:0]   capture_tuser,
  output logic         capture_tvalid,
  input  logic         capture_tready,
  output logic         capture_tlast,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic       core_reset_sync;
  logic [1:0] core_reset_pipeline;
  logic       reset;
  logic       reg_side_clk;
  logic       reg_reset_sync;
  logic [1:0] reg_reset_pipeline;
  logic       reg_reset;

  // Ingress to front end
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_group;
  logic         beat_ready;
  logic         ingress_drop_pulse;

  // Front-end streams
  logic        sync_valid;
  logic [2:0]  sync_subband;
  logic [23:0] sync_index;
  logic [7:0]  sync_sample;
  logic        prefix_valid;
  logic [2:0]  prefix_subband;
  logic [23:0] prefix_index;
  logic [7:0]  prefix_sample;
  logic        envelope_valid;
  logic [2:0]  envelope_subband;
  logic [23:0] envelope_index;
  logic [23:0] envelope_value;
  logic        capture_valid;
  logic [2:0]  capture_subband;
  logic [15:0] capture_sample;

  // Prefix correlator results
  logic        prefix_mark_valid;
  logic [2:0]  prefix_mark_subband;
  logic [23:0] prefix_mark_first;
  logic [23:0] prefix_mark_last;
  logic        prefix_judged_valid;
  logic [2:0]  prefix_judged_subband;
  logic [23:0] prefix_judged_index;
  logic        prefix_detect_pulse;
  logic        prefix_drop_pulse;

  // Sync array results
  logic        sync_mark_valid;
  logic [2:0]  sync_mark_subband;
  logic [23:0] sync_mark_first;
  logic [23:0] sync_mark_last;
  logic        sync_judged_valid;
  logic [2:0]  sync_judged_subband;
  logic [23:0] sync_judged_index;
  logic        sync_skip_valid;
  logic [2:0]  sync_skip_subband;
  logic        batch_done;
  logic [15:0] batch_idle_cycles;
  logic        sync_detect_pulse;
  logic        array_drop_pulse;
  logic        array_busy;

  // Classifier to report port and capture
  logic        report_valid;
  logic        report_ready;
  logic [63:0] report_data;
  logic        report_sent_pulse;
  logic [7:0]  report_mask;
  logic        report_masked;
  logic        written_valid;
  logic [2:0]  written_subband;
  logic [7:0]  written_address;
  logic        label_valid;
  logic [2:0]  label_subband;
  logic [7:0]  label_address;
  logic        label_keep;
  logic        descriptor_drop_pulse;
  logic [8:0]  queue_count;
  logic [7:0]  capture_frozen;

  // Register port crossing
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  // Configuration
  logic        array_disable;
  logic        tree_hold;
  logic        capture_trigger;
  logic [31:0] quant_shift;
  logic [31:0] prefix_shift;
  logic [31:0] capture_shift;
  logic [7:0]  k_on;
  logic [7:0]  k_off;
  logic [23:0] min_level;
  logic [7:0]  prefix_threshold;
  logic [15:0] threshold_lte;
  logic [15:0] threshold_nr15;
  logic [15:0] threshold_nr30;

  // Register access to the reference, tree and descriptor memories
  logic        reference_request;
  logic        reference_write;
  logic [7:0]  reference_address;
  logic [31:0] reference_write_data;
  logic        reference_done;
  logic [31:0] reference_read_data;
  logic        tree_request;
  logic        tree_write;
  logic [5:0]  tree_address;
  logic [27:0] tree_write_data;
  logic        tree_done;
  logic [27:0] tree_read_data;
  logic        descriptor_request;
  logic [7:0]  descriptor_address;
  logic        descriptor_done;
  logic [63:0] descriptor_read_data;

  // Synchronize the core reset
  reset_synchronizer u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset         (core_reset_sync)
  );

  // Pipeline the core reset
  always_ff @(posedge clk) begin
    core_reset_pipeline <= {core_reset_pipeline[0], core_reset_sync};
  end

  assign reset = core_reset_pipeline[1];

  // Select the register-side clock
  // The register-side flip-flops move onto clk in scan mode, so the chains need no lockup latch.
  scan_clock_mux u_reg_clock_mux (
    .functional_clk (reg_clk),
    .scan_clk       (clk),
    .scan_mode      (scan_mode),
    .clk_out        (reg_side_clk)
  );

  // Synchronize the register-side reset
  reset_synchronizer u_reg_reset_sync (
    .clk           (reg_side_clk),
    .async_reset_n (reg_rst_n),
    .reset         (reg_reset_sync)
  );

  // Pipeline the register-side reset
  always_ff @(posedge reg_side_clk) begin
    reg_reset_pipeline <= {reg_reset_pipeline[0], reg_reset_sync};
  end

  assign reg_reset = reg_reset_pipeline[1];

  // Ingress
  ingress_port u_ingress (
    .clk            (clk),
    .reset          (reset),
    .ingress_tdata  (ingress_tdata),
    .ingress_tuser  (ingress_tuser),
    .ingress_tvalid (ingress_tvalid),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_group     (beat_group),
    .beat_ready     (beat_ready),
    .drop_pulse     (ingress_drop_pulse)
  );

  // Front end
  front_end u_front_end (
    .clk              (clk),
    .reset            (reset),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_group       (beat_group),
    .beat_ready       (beat_ready),
    .quant_shift      (quant_shift),
    .prefix_shift     (prefix_shift),
    .capture_shift    (capture_shift),
    .sync_valid       (sync_valid),
    .sync_subband     (sync_subband),
    .sync_index       (sync_index),
    .sync_sample      (sync_sample),
    .prefix_valid     (prefix_valid),
    .prefix_subband   (prefix_subband),
    .prefix_index     (prefix_index),
    .prefix_sample    (prefix_sample),
    .envelope_valid   (envelope_valid),
    .envelope_subband (envelope_subband),
    .envelope_index   (envelope_index),
    .envelope_value   (envelope_value),
    .capture_valid    (capture_valid),
    .capture_subband  (capture_subband),
    .capture_sample   (capture_sample)
  );

  // Cyclic-prefix correlator
  prefix_correlator u_prefix (
    .clk            (clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .prefix_valid   (prefix_valid),
    .prefix_subband (prefix_subband),
    .prefix_index   (prefix_index),
    .prefix_sample  (prefix_sample),
    .threshold      (prefix_threshold),
    .mark_valid     (prefix_mark_valid),
    .mark_subband   (prefix_mark_subband),
    .mark_first     (prefix_mark_first),
    .mark_last      (prefix_mark_last),
    .judged_valid   (prefix_judged_valid),
    .judged_subband (prefix_judged_subband),
    .judged_index   (prefix_judged_index),
    .detect_pulse   (prefix_detect_pulse),
    .drop_pulse     (prefix_drop_pulse)
  );

  // Sync correlator array
  sync_array u_array (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .sync_valid           (sync_valid),
    .sync_subband         (sync_subband),
    .sync_index           (sync_index),
    .sync_sample          (sync_sample),
    .array_disable        (array_disable),
    .threshold_lte        (threshold_lte),
    .threshold_nr15       (threshold_nr15),
    .threshold_nr30       (threshold_nr30),
    .reference_request    (reference_request),
    .reference_write      (reference_write),
    .reference_address    (reference_address),
    .reference_write_data (reference_write_data),
    .reference_done       (reference_done),
    .reference_read_data  (reference_read_data),
    .mark_valid           (sync_mark_valid),
    .mark_subband         (sync_mark_subband),
    .mark_first           (sync_mark_first),
    .mark_last            (sync_mark_last),
    .judged_valid         (sync_judged_valid),
    .judged_subband       (sync_judged_subband),
    .judged_index         (sync_judged_index),
    .skip_valid           (sync_skip_valid),
    .skip_subband         (sync_skip_subband),
    .batch_done           (batch_done),
    .batch_idle_cycles    (batch_idle_cycles),
    .detect_pulse         (sync_detect_pulse),
    .drop_pulse           (array_drop_pulse),
    .busy                 (array_busy)
  );

  // Pulse classifier
  pulse_classifier u_classifier (
    .clk                   (clk),
    .reset                 (reset),
    .scan_enable           (scan_enable),
    .envelope_valid        (envelope_valid),
    .envelope_subband      (envelope_subband),
    .envelope_index        (envelope_index),
    .envelope_value        (envelope_value),
    .k_on                  (k_on),
    .k_off                 (k_off),
    .min_level             (min_level),
    .tree_hold             (tree_hold),
    .prefix_mark_valid     (prefix_mark_valid),
    .prefix_mark_subband   (prefix_mark_subband),
    .prefix_mark_first     (prefix_mark_first),
    .prefix_mark_last      (prefix_mark_last),
    .prefix_judged_valid   (prefix_judged_valid),
    .prefix_judged_subband (prefix_judged_subband),
    .prefix_judged_index   (prefix_judged_index),
    .sync_mark_valid       (sync_mark_valid),
    .sync_mark_subband     (sync_mark_subband),
    .sync_mark_first       (sync_mark_first),
    .sync_mark_last        (sync_mark_last),
    .sync_judged_valid     (sync_judged_valid),
    .sync_judged_subband   (sync_judged_subband),
    .sync_judged_index     (sync_judged_index),
    .sync_skip_valid       (sync_skip_valid),
    .sync_skip_subband     (sync_skip_subband),
    .tree_request          (tree_request),
    .tree_write            (tree_write),
    .tree_address          (tree_address),
    .tree_write_data       (tree_write_data),
    .tree_done             (tree_done),
    .tree_read_data        (tree_read_data),
    .descriptor_request    (descriptor_request),
    .descriptor_address    (descriptor_address),
    .descriptor_done       (descriptor_done),
    .descriptor_read_data  (descriptor_read_data),
    .report_valid          (report_valid),
    .report_ready          (report_ready),
    .report_data           (report_data),
    .report_mask           (report_mask),
    .report_masked         (report_masked),
    .written_valid         (written_valid),
    .written_subband       (written_subband),
    .written_address       (written_address),
    .label_valid           (label_valid),
    .label_subband         (label_subband),
    .label_address         (label_address),
    .label_keep            (label_keep),
    .descriptor_drop_pulse (descriptor_drop_pulse),
    .queue_count           (queue_count)
  );

  // Report stream
  report_port u_report (
    .clk           (clk),
    .reset         (reset),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_data   (report_data),
    .report_masked (report_masked),
    .report_tdata  (report_tdata),
    .report_tvalid (report_tvalid),
    .report_tready (report_tready),
    .sent_pulse    (report_sent_pulse)
  );

  // Capture memories and readout
  capture_buffer u_capture (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .capture_valid   (capture_valid),
    .capture_subband (capture_subband),
    .capture_sample  (capture_sample),
    .trigger         (capture_trigger),
    .written_valid   (written_valid),
    .written_subband (written_subband),
    .written_address (written_address),
    .label_valid     (label_valid),
    .label_subband   (label_subband),
    .label_address   (label_address),
    .label_keep      (label_keep),
    .capture_tdata   (capture_tdata),
    .capture_tuser   (capture_tuser),
    .capture_tvalid  (capture_tvalid),
    .capture_tready  (capture_tready),
    .capture_tlast   (capture_tlast),
    .frozen          (capture_frozen)
  );

  // Register port, reg_clk side
  reg_port u_reg_port (
    .clk              (reg_side_clk),
    .reset            (reg_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  // Register bank, core side
  reg_bank u_reg_bank (
    .clk                   (clk),
    .reset                 (reset),
    .core_request          (core_request),
    .core_write            (core_write),
    .core_address          (core_address),
    .core_write_data       (core_write_data),
    .core_acknowledge      (core_acknowledge),
    .core_read_data        (core_read_data),
    .array_disable         (array_disable),
    .tree_hold             (tree_hold),
    .capture_trigger       (capture_trigger),
    .quant_shift           (quant_shift),
    .prefix_shift          (prefix_shift),
    .capture_shift         (capture_shift),
    .k_on                  (k_on),
    .k_off                 (k_off),
    .min_level             (min_level),
    .prefix_threshold      (prefix_threshold),
    .threshold_lte         (threshold_lte),
    .threshold_nr15        (threshold_nr15),
    .threshold_nr30        (threshold_nr30),
    .report_mask           (report_mask),
    .reference_request     (reference_request),
    .reference_write       (reference_write),
    .reference_address     (reference_address),
    .reference_write_data  (reference_write_data),
    .reference_done        (reference_done),
    .reference_read_data   (reference_read_data),
    .tree_request          (tree_request),
    .tree_write            (tree_write),
    .tree_address          (tree_address),
    .tree_write_data       (tree_write_data),
    .tree_done             (tree_done),
    .tree_read_data        (tree_read_data),
    .descriptor_request    (descriptor_request),
    .descriptor_address    (descriptor_address),
    .descriptor_done       (descriptor_done),
    .descriptor_read_data  (descriptor_read_data),
    .ingress_drop_pulse    (ingress_drop_pulse),
    .prefix_drop_pulse     (prefix_drop_pulse),
    .array_drop_pulse      (array_drop_pulse),
    .descriptor_drop_pulse (descriptor_drop_pulse),
    .report_sent_pulse     (report_sent_pulse),
    .sync_detect_pulse     (sync_detect_pulse),
    .prefix_detect_pulse   (prefix_detect_pulse),
    .batch_done            (batch_done),
    .batch_idle_cycles     (batch_idle_cycles),
    .capture_frozen        (capture_frozen),
    .queue_count           (queue_count),
    .array_busy            (array_busy)
  );

  // Tie off the chain outputs, which are stitched in the layout
  assign scan_out = '0;

endmodule
