// Sync correlator array

module sync_array (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        sync_valid,
  input  logic [2:0]  sync_subband,
  input  logic [23:0] sync_index,
  input  logic [7:0]  sync_sample,
  input  logic        array_disable,
  input  logic [15:0] threshold_lte,
  input  logic [15:0] threshold_nr15,
  input  logic [15:0] threshold_nr30,
  input  logic        reference_request,
  input  logic        reference_write,
  input  logic [7:0]  reference_address,
  input  logic [31:0] reference_write_data,
  output logic        reference_done,
  output logic [31:0] reference_read_data,
  output logic        mark_valid,
  output logic [2:0]  mark_subband,
  output logic [23:0] mark_first,
  output logic [23:0] mark_last,
  output logic        judged_valid,
  output logic [2:0]  judged_subband,
  output logic [23:0] judged_index,
  output logic        skip_valid,
  output logic [2:0]  skip_subband,
  output logic        batch_done,
  output logic [15:0] batch_idle_cycles,
  output logic        detect_pulse,
  output logic        drop_pulse,
  output logic        busy
);

  localparam int LANES = 32;

  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic                  valid;
    logic [2:0]            subband;
    logic [23:LANE_BITS]   batch;
    logic [3:0]            reference_number;
    logic                  first_step;
    logic                  last_step;
    logic                  subband_end;
    logic                  skip;
  } token_t;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            subband;
    logic [23:LANE_BITS]   batch;
    logic [3:0]            reference_number;
    logic                  last_step;
    logic                  subband_end;
    logic                  skip;
  } drain_token_t;

  logic reset_local_q;

  // Register the local reset
  always_ff @(posedge clk) begin
    reset_local_q <= reset;
  end

  // Scheduler
  logic             run_valid;
  logic [2:0]       run_subband;
  logic [23:0]      run_first;
  logic [3:0]       run_reference;
  logic [5:0]       run_step;
  logic             run_first_step;
  logic             run_last_step;
  logic             run_end;
  logic             run_skip;
  logic [23:0]      next_first;
  logic [2:0]       next_position;
  logic             prefetch_valid;
  logic [2:0]       prefetch_subband;
  logic [2:0]       prefetch_word;
  logic [6:0]       prefetch_address;
  logic             inject_skip;
  logic [2:0]       inject_subband;
  logic [23:LANE_BITS] inject_batch;
  logic             array_quiet;

  // Window memories
  logic [3:0]       window_enable;
  logic [3:0]       window_write;
  logic [3:0][7:0]  window_address;
  logic [3:0][63:0] window_read_data;
  logic [3:0]       array_read;
  logic [3:0]       prefetch_read;
  logic [3:0]       memory_busy;
  logic [7:0]       array_address;
  logic [3:0]       write_request;
  logic [3:0][7:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [7:0][23:0] written_last;

  // Reference memory
  logic             reference_enable;
  logic             reference_write_enable;
  logic [7:0]       reference_ram_address;
  logic [31:0]      reference_ram_read_data;
  logic [7:0]       reference_base;
  logic             request_q;
  logic             access_pending_q;
  logic             access_write_q;
  logic [7:0]       access_address_q;
  logic [31:0]      access_data_q;
  logic             access_issue;
  logic             access_read_q;
  logic             access_done_q;

  // Datapath
  token_t           token_issue;
  token_t           token_read_q;
  logic             read_half_q;
  token_t           token_sum_q;
  drain_token_t     token_accumulate_q;
  logic             prefetch_valid_q;
  logic [1:0]       prefetch_memory_q;
  logic [2:0]       prefetch_word_q;
  logic [15:0]      taps;
  logic [4:0]       negated_real;
  logic [4:0]       negated_imag;
  logic [4:0]       negated_real_q;
  logic [4:0]       negated_imag_q;
  logic [8*(LANES+7)-1:0] window;
  logic             lane_enable;
  logic             drain_active;
  logic signed [14:0] drain_real [LANES+1];
  logic signed [14:0] drain_imag [LANES+1];
  logic [3:0][11:0] energy_quarters;

  sync_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk               (clk),
    .reset             (reset),
    .array_disable     (array_disable),
    .written_last      (written_last),
    .array_quiet       (array_quiet),
    .run_valid         (run_valid),
    .run_subband       (run_subband),
    .run_first         (run_first),
    .run_reference     (run_reference),
    .run_step          (run_step),
    .run_first_step    (run_first_step),
    .run_last_step     (run_last_step),
    .run_end           (run_end),
    .run_skip          (run_skip),
    .next_first        (next_first),
    .next_position     (next_position),
    .prefetch_valid    (prefetch_valid),
    .prefetch_subband  (prefetch_subband),
    .prefetch_word     (prefetch_word),
    .prefetch_address  (prefetch_address),
    .inject_skip       (inject_skip),
    .inject_subband    (inject_subband),
    .inject_batch      (inject_batch),
    .batch_done        (batch_done),
    .batch_idle_cycles (batch_idle_cycles)
  );

  window_writer #(
    .LANES (LANES)
  ) u_writer (
    .clk           (clk),
    .reset         (reset),
    .sync_valid    (sync_valid),
    .sync_subband  (sync_subband),
    .sync_index    (sync_index),
    .sync_sample   (sync_sample),
    .memory_busy   (memory_busy),
    .run_valid     (run_valid),
    .run_subband   (run_subband),
    .run_first     (run_first),
    .next_first    (next_first),
    .next_position (next_position),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .written_last  (written_last),
    .drop_pulse    (drop_pulse)
  );

  // Give window reads to the running sub-band, then to the head of the next one
  assign array_address = {run_subband[0], run_first[9:3] + 7'd4 + {1'b0, run_step}};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      array_read[w] = run_valid && !run_first_step && run_subband[2:1] == 2'(w);
      prefetch_read[w] = prefetch_valid && prefetch_subband[2:1] == 2'(w);
      memory_busy[w] = array_read[w] || prefetch_read[w];
      window_enable[w] = memory_busy[w] || write_request[w];
      window_write[w] = !memory_busy[w] && write_request[w];
      if (array_read[w]) begin
        window_address[w] = array_address;
      end else if (prefetch_read[w]) begin
        window_address[w] = {prefetch_subband[0], prefetch_address};
      end else begin
        window_address[w] = write_address[w];
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_window
    sram_256x64 u_window_ram (
      .clk         (clk),
      .test_enable (scan_enable),
      .enable      (window_enable[w]),
      .write       (window_write[w]),
      .address     (window_address[w]),
      .write_data  (write_data[w]),
      .read_data   (window_read_data[w])
    );
  end

  // Locate the reference. A word holds 16 taps and is read once per half word.
  always_comb begin
    case (run_reference)
      4'd0:    reference_base = 8'd0;
      4'd1:    reference_base = 8'd32;
      4'd2:    reference_base = 8'd64;
      4'd3:    reference_base = 8'd96;
      4'd4:    reference_base = 8'd128;
      4'd5:    reference_base = 8'd160;
      4'd6:    reference_base = 8'd192;
      4'd7:    reference_base = 8'd208;
      default: reference_base = 8'd224;
    endcase
  end

  // Give the reference memory to register accesses only in cycles without a step
  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      request_q <= 1'b0;
      access_pending_q <= 1'b0;
      access_write_q <= 1'b0;
      access_address_q <= '0;
      access_data_q <= '0;
      access_read_q <= 1'b0;
      access_done_q <= 1'b0;
      reference_done <= 1'b0;
      reference_read_data <= '0;
    end else begin
      request_q <= reference_request;
      if (reference_request && !request_q) begin
        access_pending_q <= 1'b1;
        access_write_q <= reference_write;
        access_address_q <= reference_address;
        access_data_q <= reference_write_data;
      end else if (access_issue) begin
        access_pending_q <= 1'b0;
      end
      access_done_q <= access_issue;
      access_read_q <= access_issue && !access_write_q;
      reference_done <= access_done_q;
      if (access_read_q) begin
        reference_read_data <= reference_ram_read_data;
      end
    end
  end

  assign access_issue = access_pending_q && !run_valid;
  assign reference_enable = run_valid || access_issue;
  assign reference_write_enable = !run_valid && access_issue && access_write_q;
  assign reference_ram_address = run_valid ? reference_base + {3'd0, run_step[5:1]} : access_address_q;

  sram_256x32 u_reference_ram (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (reference_enable),
    .write       (reference_write_enable),
    .address     (reference_ram_address),
    .write_data  (access_data_q),
    .read_data   (reference_ram_read_data)
  );

  // Step tokens through read, sum and accumulate
  always_comb begin
    token_issue.valid = run_valid;
    token_issue.subband = run_subband;
    token_issue.batch = run_first[23:LANE_BITS];
    token_issue.reference_number = run_reference;
    token_issue.first_step = run_first_step;
    token_issue.last_step = run_last_step;
    token_issue.subband_end = run_end;
    token_issue.skip = run_skip;
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      token_read_q <= '0;
      read_half_q <= 1'b0;
      token_sum_q <= '0;
      token_accumulate_q <= '0;
      prefetch_valid_q <= 1'b0;
      prefetch_memory_q <= '0;
      prefetch_word_q <= '0;
    end else begin
      token_read_q <= token_issue;
      read_half_q <= run_step[0];
      token_sum_q <= token_read_q;
      token_accumulate_q.valid <= token_sum_q.valid;
      token_accumulate_q.subband <= token_sum_q.subband;
      token_accumulate_q.batch <= token_sum_q.batch;
      token_accumulate_q.reference_number <= token_sum_q.reference_number;
      token_accumulate_q.last_step <= token_sum_q.last_step;
      token_accumulate_q.subband_end <= token_sum_q.subband_end;
      token_accumulate_q.skip <= token_sum_q.skip;
      prefetch_valid_q <= prefetch_valid;
      prefetch_memory_q <= prefetch_subband[2:1];
      prefetch_word_q <= prefetch_word;
    end
  end

  // Select the half word straight from the memory output. Synthesis buffers the fan-out to the lanes.
  assign taps = read_half_q ? reference_ram_read_data[31:16] : reference_ram_read_data[15:0];

  sample_window #(
    .LANES (LANES)
  ) u_window (
    .clk                (clk),
    .reset              (reset),
    .scan_enable        (scan_enable),
    .stream_valid       (token_read_q.valid),
    .stream_first_step  (token_read_q.first_step),
    .stream_new_subband (token_read_q.reference_number == 4'd0),
    .stream_data        (window_read_data[token_read_q.subband[2:1]]),
    .head_valid         (prefetch_valid_q),
    .head_word          (prefetch_word_q),
    .head_data          (window_read_data[prefetch_memory_q]),
    .window             (window)
  );

  // Count the negated terms of a step once for all lanes, alongside their tap registers
  always_comb begin
    negated_real = '0;
    negated_imag = 5'd8;
    for (int i = 0; i < 8; i++) begin
      negated_real = negated_real + 5'(taps[2*i]) + 5'(taps[2*i+1]);
      negated_imag = negated_imag + 5'(taps[2*i]) - 5'(taps[2*i+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local_q) begin
      negated_real_q <= '0;
      negated_imag_q <= '0;
    end else begin
      negated_real_q <= negated_real;
      negated_imag_q <= negated_imag;
    end
  end

  // Lanes
  assign lane_enable = token_read_q.valid || token_sum_q.valid || token_accumulate_q.valid || drain_active;
  assign drain_real[LANES] = '0;
  assign drain_imag[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sync_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .scan_enable      (scan_enable),
      .clock_enable     (lane_enable),
      .taps             (taps),
      .samples          (window[8*lane +: 64]),
      .negated_real     (negated_real_q),
      .negated_imag     (negated_imag_q),
      .step_first       (token_sum_q.first_step),
      .step_last        (token_sum_q.valid && token_sum_q.last_step),
      .step_short       (token_sum_q.reference_number >= 4'd6),
      .drain_in_real    (drain_real[lane+1]),
      .drain_in_imag    (drain_imag[lane+1]),
      .drain_real       (drain_real[lane]),
      .drain_imag       (drain_imag[lane])
    );
  end

  // Energy of the window of the first lane, by quarter of the reference
  sync_energy u_energy (
    .clk        (clk),
    .reset      (reset),
    .step_valid (token_sum_q.valid),
    .step_first (token_sum_q.first_step),
    .step_short (token_sum_q.reference_number >= 4'd6),
    .samples    (window[63:0]),
    .quarters   (energy_quarters)
  );

  // Threshold compare and reports
  sync_threshold #(
    .LANES (LANES)
  ) u_threshold (
    .clk            (clk),
    .reset          (reset),
    .threshold_lte  (threshold_lte),
    .threshold_nr15 (threshold_nr15),
    .threshold_nr30 (threshold_nr30),
    .drain_load     (token_accumulate_q.valid && token_accumulate_q.last_step),
    .load_subband   (token_accumulate_q.subband),
    .load_batch     (token_accumulate_q.batch),
    .load_reference (token_accumulate_q.reference_number),
    .load_end       (token_accumulate_q.subband_end),
    .load_skip      (token_accumulate_q.skip),
    .drain_real     (drain_real[0]),
    .drain_imag     (drain_imag[0]),
    .load_quarters  (energy_quarters),
    .inject_skip    (inject_skip),
    .inject_subband (inject_subband),
    .inject_batch   (inject_batch),
    .drain_active   (drain_active),
    .mark_valid     (mark_valid),
    .mark_subband   (mark_subband),
    .mark_first     (mark_first),
    .mark_last      (mark_last),
    .judged_valid   (judged_valid),
    .judged_subband (judged_subband),
    .judged_index   (judged_index),
    .skip_valid     (skip_valid),
    .skip_subband   (skip_subband),
    .detect_pulse   (detect_pulse)
  );

  assign array_quiet = !token_read_q.valid && !token_sum_q.valid && !token_accumulate_q.valid && !drain_active;
  assign busy = run_valid || !array_quiet;

endmodule
