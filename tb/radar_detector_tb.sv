// Radar detector testbench

`timescale 1ns / 1ps

module radar_detector_tb;

  // Register map
  localparam logic [15:0] ADDR_ID                 = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL            = 16'h0001;
  localparam logic [15:0] ADDR_CAPTURE_TRIGGER    = 16'h0002;
  localparam logic [15:0] ADDR_STATUS             = 16'h0003;
  localparam logic [15:0] ADDR_INGRESS_DROPS      = 16'h0004;
  localparam logic [15:0] ADDR_SLOT_DROPS         = 16'h0005;
  localparam logic [15:0] ADDR_DESC_DROPS         = 16'h0006;
  localparam logic [15:0] ADDR_REPORT_COUNT       = 16'h0007;
  localparam logic [15:0] ADDR_ARRAY_IDLE_MIN     = 16'h0008;
  localparam logic [15:0] ADDR_SYNC_DETECTS       = 16'h0009;
  localparam logic [15:0] ADDR_PREFIX_DETECTS     = 16'h000A;
  localparam logic [15:0] ADDR_REPORT_MASK        = 16'h000B;
  localparam logic [15:0] ADDR_SUBBAND_CONFIG     = 16'h0010;
  localparam logic [15:0] ADDR_PULSE_THRESHOLD    = 16'h0018;
  localparam logic [15:0] ADDR_PULSE_MIN_LEVEL    = 16'h0019;
  localparam logic [15:0] ADDR_PREFIX_THRESHOLD   = 16'h001A;
  localparam logic [15:0] ADDR_SYNC_THRESHOLD_LTE = 16'h001B;
  localparam logic [15:0] ADDR_SYNC_THRESHOLD_NR15 = 16'h001C;
  localparam logic [15:0] ADDR_SYNC_THRESHOLD_NR30 = 16'h001D;
  localparam logic [15:0] ADDR_DESC_ADDR          = 16'h0020;
  localparam logic [15:0] ADDR_DESC_DATA_LO       = 16'h0021;
  localparam logic [15:0] ADDR_DESC_DATA_HI       = 16'h0022;
  localparam logic [15:0] ADDR_REFERENCE          = 16'h1000;
  localparam logic [15:0] ADDR_TREE               = 16'h1100;

  localparam logic [31:0] ID_VALUE = 32'h5253_4402;
  localparam logic [31:0] CONTROL_ARRAY_DISABLE = 32'h1;
  localparam logic [31:0] CONTROL_TREE_HOLD = 32'h2;

  // Bench sizes
  localparam int STREAM_DEPTH = 65536;
  localparam int MAX_REGS = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_REPORTS = 8192;
  localparam int MAX_CAPTURE_WORDS = 8192;
  localparam int MAX_PACKETS = 64;
  localparam int WINDOW_NS = 90000;

  // Ingress sources
  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_SYNTH = 2;

  // Pulse shapes
  localparam int SHAPE_DC = 0;
  localparam int SHAPE_UPPER_EDGE = 1;
  localparam int SHAPE_LOWER_EDGE = 2;
  localparam int SHAPE_GATED = 3;
  localparam int SHAPE_FLAT = 4;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [127:0] ingress_tdata = '0;
  logic ingress_tuser = 1'b0;
  logic ingress_tvalid = 1'b0;
  logic [63:0] report_tdata;
  logic report_tvalid;
  logic report_tready = 1'b1;
  logic [127:0] capture_tdata;
  logic [2:0] capture_tuser;
  logic capture_tvalid;
  logic capture_tready = 1'b1;
  logic capture_tlast;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  radar_detector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_tdata  (ingress_tdata),
    .ingress_tuser  (ingress_tuser),
    .ingress_tvalid (ingress_tvalid),
    .report_tdata   (report_tdata),
    .report_tvalid  (report_tvalid),
    .report_tready  (report_tready),
    .capture_tdata  (capture_tdata),
    .capture_tuser  (capture_tuser),
    .capture_tvalid (capture_tvalid),
    .capture_tready (capture_tready),
    .capture_tlast  (capture_tlast),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real reg_period_ns = 5.0;
  longint watchdog_cycles = 2_000_000;

  // Least reset lengths of the reset table, in cycles of each reset's own clock.
  // +core_reset_minimum_ns and +port_reset_minimum_ns repeat a run at other lengths.
  localparam int CORE_RESET_MINIMUM_CYCLES = 20;
  localparam int PORT_RESET_MINIMUM_CYCLES = 1000;
  real core_reset_minimum_ns;
  real port_reset_minimum_ns;
  int errors = 0;
  int error_limit = 20;

  // Bench time and reset state, updated at every falling clk edge
  longint cycle = 0;
  longint test_start_cycle = 0;
  int core_low_cycles = 0;
  int core_high_cycles = 1000;
  int reg_low_cycles = 0;
  int reg_high_cycles = 1000;
  bit reg_port_known = 1'b0;
  bit ack_before = 1'b0;

  // Time of the last core reset, which is asserted from time 0, and of the last request
  real core_fall_ns = 0.0;
  real request_rise_ns = 0.0;

  always @(negedge rst_n) core_fall_ns = $realtime;
  always @(posedge reg_req) request_rise_ns = $realtime;

  // Request as the register-port side sampled it at the last reg_clk edge
  bit request_at_edge = 1'b0;

  always @(posedge reg_clk) request_at_edge <= reg_req;

  // reg_clk can be stopped at either level
  bit reg_clock_running = 1'b1;

  // Ingress state
  int source = SOURCE_NONE;
  int synth_gap = 16;

  // Synthetic samples per group after which the stream holds, or -1
  int synth_hold_at = -1;
  int burst_left = 0;
  bit burst_running = 1'b0;
  int wait_count = 0;
  int next_group = 0;
  int t_count [2] = '{0, 0};
  longint beats_sent = 0;
  longint beats_ignored = 0;

  // Case data
  string case_dir;
  bit case_loaded = 1'b0;
  logic [31:0] case_meta [0:15];
  logic [47:0] case_regs [0:MAX_REGS-1];
  logic [143:0] case_beats [0:MAX_BEATS-1];
  logic [63:0] case_reports [0:MAX_REPORTS-1];
  logic [135:0] case_capture [0:MAX_CAPTURE_WORDS-1];
  logic [31:0] case_capture_end [0:MAX_PACKETS-1];
  int case_beat = 0;
  int window_first = -1;
  int window_last = -1;
  real window_start_ns = 0.0;
  int window_beats = 0;
  real window_last_ns = 0.0;

  // Capture sample stream of every sub-band, t = 0, 1, 2, ... from the core reset
  logic [15:0] stream [0:8*STREAM_DEPTH-1];
  int stream_length [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // Register shadows
  int capture_shift [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  logic [27:0] tree_shadow [0:63];
  logic [31:0] memory_shadow [0:511];
  bit memory_known [0:511];

  // Expected reports, ordered by the beat that ends their pulse
  typedef struct {
    logic [63:0] word;
    longint key;
    int alt_label;
    int alt_set;
    bit any_not_judged;
  } expect_t;
  expect_t expected [$];
  bit alt_taken [16];
  bit not_judged_seen [8];
  int reports_received = 0;
  int reports_expected_total = 0;
  int reports_total = 0;

  // Expected capture packets
  typedef struct {
    int subband;
    int first_end;
    int last_end;
    bit check_data;
    int case_packet;
  } packet_t;
  packet_t packets_expected [$];
  int packets_received = 0;
  int packets_aborted = 0;
  logic [127:0] packet_words [0:127];
  int packet_beat = 0;
  int packet_subband = 0;

  // Streams taken as they come, or with each capture packet checked only for consecutive samples
  bit free_streams = 1'b0;

  // Reports checked as they come and also kept in reports_taken
  bit keep_reports = 1'b0;

  // While the chains shift, every flop takes scan data and the outputs carry it, so the stream and
  // register-port monitors stand aside from the shift until both resets after it have ended
  bit scan_shift = 1'b0;
  logic [63:0] reports_taken [$];
  bit record_check = 1'b0;
  int records_seen [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  // Stream handshakes and back-pressure
  int report_ready_mode = 0;
  int capture_ready_mode = 0;
  bit report_prev_valid = 1'b0;
  bit report_prev_ready = 1'b0;
  logic [63:0] report_prev_data = '0;
  bit capture_prev_valid = 1'b0;
  bit capture_prev_ready = 1'b0;
  logic [131:0] capture_prev_data = '0;
  int capture_beats = 0;

  // Directed pulses
  typedef struct {
    int subband;
    int first;
    int last;
    int shape;
    int amplitude;
    int quadrature;
    bit not_judged;
    bit dropped;
    bit committed;
    int alt_label;
    int alt_set;
    logic [63:0] report;
    logic [63:0] descriptor;
  } pulse_t;
  pulse_t pulses [$];
  int previous_start [8];
  bit previous_valid [8];

  // Prefix markers: a symbol of lag + W prefix samples from n = first whose last W samples repeat
  // its first W, for the 60 kHz (lag 128) or the 15 kHz (lag 512) numerology. Every sample quantizes
  // to +-2 +-2j at a prefix shift of 5, so each window holds P = 8 W and the span stays even. At the
  // reset PREFIX_THRESHOLD the main lag passes within 3 samples of the full copy (12 for 15 kHz) and
  // in one group, which gives one detection with the mark [first - 3, first + 139] decided at
  // first + 253, or [first - 12, first + 559] decided at first + 679. The signs come from a hash of
  // the offset with MARKER_SEED, for which the reference model finds no pass at the control lag or
  // at the other main lags. The envelope is 8 on every sample of the symbol, so a marker holds open
  // a pulse whose closing run it reaches while the floor is still low.
  typedef struct {
    int subband;
    int first;
    int lag;
  } marker_t;
  marker_t markers [$];

  localparam int MARKER_LEVEL = 64;
  localparam int MARKER_SEED = 71;

  function automatic int marker_width(input int lag);
    return lag == 512 ? 36 : 9;
  endfunction

  // The first 64 samples after a core reset train the noise floor and start no pulse, so
  // directed pulses begin after them
  localparam int TRAINING = 64;

  // Low envelope samples in a row that close a pulse; on the bench's quiet background the
  // closing sample of a pulse that covers [first, last - 1] is last + CLOSING_RUN - 1
  localparam int CLOSING_RUN = 12;

  function automatic int closing_sample(input int last);
    return last + CLOSING_RUN - 1;
  endfunction

  // Register access bookkeeping
  int reg_timeout = 4000;
  int reg_hold = 0;
  int last_access_cycles = 0;
  int longest_access_cycles = 0;
  bit reg_ack_seen_low = 1'b1;
  int ack_after_request_low = 0;

  // Error reporting
  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("[%0t] %s: %0d beats, %0d reports, %0d capture packets, %0d errors",
             $realtime, test_name, beats_sent, reports_total, packets_received, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Clocks and watchdog
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("core_reset_minimum_ns=%f", core_reset_minimum_ns))
      core_reset_minimum_ns = CORE_RESET_MINIMUM_CYCLES * period_ns;
    if (!$value$plusargs("port_reset_minimum_ns=%f", port_reset_minimum_ns))
      port_reset_minimum_ns = PORT_RESET_MINIMUM_CYCLES * reg_period_ns;
    void'($urandom(seed));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.0 + 0.001 * $urandom_range(0, 3999));
        forever #(reg_period_ns / 2.0) if (reg_clock_running) reg_clk = ~reg_clk;
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle - test_start_cycle));
      finish_run();
    end
  end

  // Reset ages, as the bench sees them
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_cycles++;
      reg_high_cycles = 0;
    end else begin
      reg_high_cycles++;
      reg_low_cycles = 0;
    end

    // A request is never acknowledged inside a core reset. An acknowledge that was
    // already in flight can still arrive in the first four cycles of reg_clk, but only
    // for a request that the core could have seen before the reset.
    if (reg_port_known && reg_ack && !ack_before && !rst_n && !scan_shift) begin
      if ($realtime - core_fall_ns > 4.0 * reg_period_ns)
        fail("reg_ack rose during the core reset");
      else if (!request_at_edge || request_rise_ns >= core_fall_ns)
        fail($sformatf("reg_ack rose %0.1f ns into the core reset without a request made before it",
                       $realtime - core_fall_ns));
    end
    ack_before = reg_ack;

    // Register port idle and reset behaviour
    // Check the acknowledge only late in the least reset length, because the
    // reset pipeline depth of the register-port side is not part of the interface.
    // The port powers up in an unknown state, so reg_ack is judged only from this
    // point of the first register-port reset, and a rise only from the edge after it.
    if (!reg_rst_n && reg_low_cycles >= port_reset_cycles() - 1) begin
      if (reg_ack) fail("reg_ack high during the register-port reset");
      reg_port_known = 1'b1;
    end
    if (reg_port_known && !reg_req && reg_ack && !scan_shift) begin
      ack_after_request_low++;
      if (ack_after_request_low > 40) begin
        fail("reg_ack stays high after reg_req fell");
        ack_after_request_low = 0;
      end
    end else begin
      ack_after_request_low = 0;
    end
  end

  // Capture sample of one ingress sample
  function automatic logic [15:0] capture_sample(input logic signed [15:0] i, input logic signed [15:0] q,
                                                  input int shift);
    int ci;
    int cq;
    ci = int'(i) >>> shift;
    cq = int'(q) >>> shift;
    if (ci > 127) ci = 127;
    if (ci < -128) ci = -128;
    if (cq > 127) cq = 127;
    if (cq < -128) cq = -128;
    return {cq[7:0], ci[7:0]};
  endfunction

  // Background sample: 4-bit positive I and Q, so the envelope stays 0
  function automatic logic [31:0] mix(input int subband, input int t);
    logic [31:0] h;
    h = t * 32'h9E37_79B1 + subband * 32'h85EB_CA6B + 32'h1234_5678;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic void synth_sample(input int subband, input int t,
                                       output logic signed [15:0] i, output logic signed [15:0] q);
    logic [31:0] h;
    real phase;
    h = mix(subband, t);
    i = 16'(h[3:0]);
    q = 16'(h[7:4]);
    foreach (pulses[k]) begin
      if (pulses[k].subband == subband && t >= 4 * pulses[k].first && t < 4 * pulses[k].last) begin
        case (pulses[k].shape)
          SHAPE_DC: begin
            i = 16'(pulses[k].amplitude);
            q = 16'(pulses[k].amplitude - 16 * int'(h[3:0]));
          end
          SHAPE_FLAT: begin
            i = 16'(pulses[k].amplitude);
            q = 16'(pulses[k].quadrature);
          end
          // Leave the prefix sample (t = 4n + 3) at the background, so that the
          // prefix correlator sees nothing of the pulse
          SHAPE_GATED: begin
            if (t % 4 != 3) begin
              i = 16'(pulses[k].amplitude);
              q = 16'(pulses[k].amplitude - 16 * int'(h[3:0]));
            end
          end
          default: begin
            phase = 2.0 * 3.141592653589793 * (pulses[k].shape == SHAPE_UPPER_EDGE ? 0.29 : -0.29) * t;
            i = 16'(int'(pulses[k].amplitude * $cos(phase)));
            q = 16'(int'(pulses[k].amplitude * $sin(phase)));
          end
        endcase
      end
    end
    foreach (markers[k]) begin
      int offset;
      logic [31:0] sign;
      offset = t / 4 - markers[k].first;
      if (markers[k].subband == subband && t % 4 == 3 && offset >= 0
          && offset < markers[k].lag + marker_width(markers[k].lag)) begin
        // Repeat the first W samples after the lag
        if (offset >= markers[k].lag) offset -= markers[k].lag;
        sign = mix(MARKER_SEED, offset);
        i = sign[0] ? 16'(-MARKER_LEVEL) : 16'(MARKER_LEVEL);
        q = sign[1] ? 16'(-MARKER_LEVEL) : 16'(MARKER_LEVEL);
      end
    end
  endfunction

  // Envelope of sample n, as the specification defines it
  function automatic longint envelope(input int subband, input int n);
    logic signed [15:0] i;
    logic signed [15:0] q;
    longint sum;
    int a;
    int b;
    sum = 0;
    for (int t = 4 * n; t < 4 * n + 4; t++) begin
      synth_sample(subband, t, i, q);
      a = int'(i) >>> 4;
      b = int'(q) >>> 4;
      sum += a * a + b * b;
    end
    return sum >> 2;
  endfunction

  // Send one beat
  task automatic send_beat(input bit group, input logic [127:0] data, input bit from_synth);
    logic signed [15:0] i;
    logic signed [15:0] q;
    int t;
    bit counted;
    counted = rst_n && core_high_cycles >= 8;
    if (rst_n && core_high_cycles < 8) fail("bench sent a beat while the core reset was releasing");
    t = t_count[group];
    if (from_synth) begin
      for (int k = 0; k < 4; k++) begin
        synth_sample(4 * group + k, t, i, q);
        data[32 * k +: 32] = {q, i};
        if (counted && t < STREAM_DEPTH) begin
          stream[(4 * group + k) * STREAM_DEPTH + t] = capture_sample(i, q, capture_shift[4 * group + k]);
          stream_length[4 * group + k] = t + 1;
        end
      end
    end
    ingress_tdata = data;
    ingress_tuser = group;
    ingress_tvalid = 1'b1;
    beats_sent++;
    if (counted) t_count[group]++;
    else beats_ignored++;
  endtask

  // Clock-domain activity at every falling clk edge: reset ages, stream monitors, ingress
  always @(negedge clk) begin
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      core_low_cycles = 0;
    end

    // Outputs quiet in and right after a core reset
    if ((!rst_n && core_low_cycles >= 6) || (rst_n && core_high_cycles <= 8)) begin
      if (report_tvalid) fail("report_tvalid high during or right after the core reset");
      if (capture_tvalid) fail("capture_tvalid high during or right after the core reset");
    end

    report_monitor();
    capture_monitor();
    ingress_driver();
  end

  // Ready policies: 0 always, 1 held low, 2 random
  function automatic bit ready_value(input int mode);
    case (mode)
      0: return 1'b1;
      1: return 1'b0;
      default: return $urandom_range(0, 3) != 0;
    endcase
  endfunction

  task automatic report_monitor();
    bit stable_span;
    if (scan_shift) begin
      report_tready = 1'b1;
      report_prev_valid = 1'b0;
      return;
    end
    stable_span = rst_n && core_high_cycles >= 2;
    if (stable_span && report_prev_valid && !report_prev_ready) begin
      if (!report_tvalid) fail("report_tvalid fell before its beat moved");
      else if (report_tdata !== report_prev_data)
        fail($sformatf("report_tdata changed while stalled: %h to %h", report_prev_data, report_tdata));
    end
    report_tready = ready_value(report_ready_mode);
    report_prev_valid = report_tvalid && stable_span;
    report_prev_ready = report_tready;
    report_prev_data = report_tdata;
    if (rst_n && report_tvalid && report_tready) receive_report(report_tdata);
  endtask

  task automatic capture_monitor();
    bit stable_span;
    if (scan_shift) begin
      capture_tready = 1'b1;
      capture_prev_valid = 1'b0;
      packet_beat = 0;
      return;
    end
    stable_span = rst_n && core_high_cycles >= 2;
    if (!rst_n && packet_beat != 0) begin
      packets_aborted++;
      packet_beat = 0;
    end
    if (stable_span && capture_prev_valid && !capture_prev_ready) begin
      if (!capture_tvalid) fail("capture_tvalid fell before its beat moved");
      else if ({capture_tlast, capture_tuser, capture_tdata} !== capture_prev_data)
        fail("capture beat changed while stalled");
    end
    capture_tready = ready_value(capture_ready_mode);
    capture_prev_valid = capture_tvalid && stable_span;
    capture_prev_ready = capture_tready;
    capture_prev_data = {capture_tlast, capture_tuser, capture_tdata};
    if (rst_n && capture_tvalid && capture_tready) receive_capture_beat();
  endtask

  task automatic ingress_driver();
    logic [143:0] beat;
    ingress_tvalid = 1'b0;
    wait_count++;

    // A burst starts from an empty buffer: no beat in the last eight cycles
    if (burst_left > 0 && (burst_running || wait_count > 8)) begin
      send_beat(next_group[0], '0, 1'b1);
      next_group ^= 1;
      burst_left--;
      burst_running = burst_left > 0;
      wait_count = 0;
    end else if (source == SOURCE_CASE && case_beat < int'(case_meta[1])) begin
      beat = case_beats[case_beat];
      if (wait_count >= int'(beat[143:129])) begin
        send_beat(beat[128], beat[127:0], 1'b0);
        if (case_beat == window_first) window_start_ns = $realtime;
        if (case_beat >= window_first && case_beat <= window_last
            && $realtime - window_start_ns < real'(WINDOW_NS)) begin
          window_beats++;
          window_last_ns = $realtime;
        end
        case_beat++;
        wait_count = 0;
      end
    end else if (source == SOURCE_SYNTH) begin
      if (wait_count >= synth_gap && !(rst_n && core_high_cycles < 8)
          && !(synth_hold_at >= 0 && t_count[next_group[0]] >= synth_hold_at)) begin
        send_beat(next_group[0], '0, 1'b1);
        next_group ^= 1;
        wait_count = 0;
      end
    end
  endtask

  // Report fields, printed on a mismatch
  function automatic string report_fields(input logic [63:0] word);
    return $sformatf("label %0d sub-band %0d not-judged %0d B %0d width %0d PRI %0d start %0d",
                     word[63:56], word[55:53], word[52], word[51:49] + 1, word[48:37], word[36:21], word[20:0]);
  endfunction

  // Reports whose pulses end on the same beat may leave in any order
  function automatic longint report_key(input logic [63:0] word);
    longint pulse_end;
    pulse_end = (longint'(word[20:0]) + longint'(word[48:37])) & 64'h1F_FFFF;
    return pulse_end * 2 + word[55];
  endfunction

  function automatic bit report_matches(input logic [63:0] word, input expect_t entry);
    if (entry.any_not_judged)
      return {word[63:53], word[51:0]} == {entry.word[63:53], entry.word[51:0]};
    if (entry.alt_label >= 0 && alt_taken[entry.alt_set])
      return word == {entry.alt_label[7:0], entry.word[55:0]};
    if (word == entry.word) return 1'b1;
    if (entry.alt_label >= 0 && word == {entry.alt_label[7:0], entry.word[55:0]}) begin
      alt_taken[entry.alt_set] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic receive_report(input logic [63:0] word);
    int found;
    longint key;
    reports_received++;
    reports_total++;
    if (free_streams || keep_reports) reports_taken.push_back(word);
    if (free_streams) return;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected report %h (%s)", word, report_fields(word)));
      return;
    end
    found = -1;
    for (int k = 0; k < expected.size() && expected[k].key == expected[0].key; k++) begin
      if (report_matches(word, expected[k])) begin
        found = k;
        break;
      end
    end

    // Look further down the queue, so that a report that never came fails once and not every
    // report after it
    if (found < 0) begin
      for (int k = 0; k < expected.size() && found < 0; k++)
        if (expected[k].key > expected[0].key && report_matches(word, expected[k])) found = k;
      if (found > 0) begin
        key = expected[found].key;
        while (expected[0].key < key) begin
          fail($sformatf("report missing before report %0d: expected %h (%s)", reports_received - 1,
                         expected[0].word, report_fields(expected[0].word)));
          expected.delete(0);
          found--;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("report %0d mismatch\n  got      %h (%s)\n  expected %h (%s)", reports_received - 1,
                     word, report_fields(word), expected[0].word, report_fields(expected[0].word)));
      expected.delete(0);
    end else begin
      not_judged_seen[word[55:53]] = word[52];
      expected.delete(found);
    end
  endtask

  function automatic void expect_report(input logic [63:0] word, input longint key, input int alt_label,
                                        input int alt_set);
    expect_t entry;
    int position;
    entry.word = word;
    entry.key = key;
    entry.alt_label = alt_label;
    entry.alt_set = alt_set;
    entry.any_not_judged = 1'b0;
    position = expected.size();
    while (position > 0 && expected[position - 1].key > key) position--;
    expected.insert(position, entry);
    reports_expected_total++;
  endfunction

  // Capture packets
  task automatic receive_capture_beat();
    capture_beats++;
    if (packet_beat == 0) packet_subband = capture_tuser;
    else if (capture_tuser != packet_subband[2:0])
      fail($sformatf("capture_tuser changed from %0d to %0d inside a packet", packet_subband, capture_tuser));
    packet_words[packet_beat] = capture_tdata;
    if (capture_tlast != (packet_beat == 127))
      fail($sformatf("capture_tlast is %0d on beat %0d of a packet", capture_tlast, packet_beat));
    if (capture_tlast || packet_beat == 127) begin
      check_packet();
      packet_beat = 0;
    end else begin
      packet_beat++;
    end
  endtask

  task automatic check_packet();
    packet_t entry;
    int found;
    int t;
    bit match;
    packets_received++;
    if (free_streams) return;
    if (record_check) begin
      check_record();
      return;
    end
    if (packets_expected.size() == 0) begin
      fail($sformatf("unexpected capture packet of sub-band %0d", packet_subband));
      return;
    end
    entry = packets_expected.pop_front();
    if (entry.subband != packet_subband) begin
      fail($sformatf("capture packet of sub-band %0d, expected sub-band %0d", packet_subband, entry.subband));
      return;
    end
    if (!entry.check_data) return;

    // Find the freeze point: 1024 consecutive samples ending in the allowed span
    found = -1;
    for (int last = entry.first_end; last <= entry.last_end && found < 0; last++) begin
      match = 1'b1;
      for (int k = 0; k < 1024 && match; k++) begin
        t = last - 1023 + k;
        if (t < 0) continue;
        if (t >= stream_length[entry.subband]
            || packet_words[k / 8][16 * (k % 8) +: 16] !== stream[entry.subband * STREAM_DEPTH + t])
          match = 1'b0;
      end
      if (match) found = last;
    end
    if (found < 0) begin
      fail($sformatf("capture packet of sub-band %0d matches no span ending in t = %0d to %0d",
                     entry.subband, entry.first_end, entry.last_end));
      for (int w = 0; w < 128; w += 32)
        $display("  word %0d: %h", w, packet_words[w]);
      $display("  last word: %h", packet_words[127]);
    end else begin
      $display("[%0t] capture packet of sub-band %0d ends at t = %0d", $realtime, entry.subband, found);
    end

    // Compare every written word of a case packet with the model
    if (found >= 0 && entry.case_packet >= 0) begin
      for (int w = 0; w < 128; w++) begin
        if (found - 1023 + 8 * w < 0) continue;
        if (packet_words[w] !== case_capture[128 * entry.case_packet + w][127:0]) begin
          fail($sformatf("capture packet %0d word %0d is %h, expected %h", entry.case_packet, w,
                         packet_words[w], case_capture[128 * entry.case_packet + w][127:0]));
          break;
        end
      end
    end
  endtask

  // Check that a packet holds 1,024 consecutive samples of its sub-band, as written
  task automatic check_record();
    int sb;
    int first;
    int t;
    int word_at [128];
    sb = packet_subband;
    records_seen[sb]++;

    // Place every word in the sample stream
    for (int w = 0; w < 128; w++) begin
      word_at[w] = -1;
      for (int start = 0; start + 7 < stream_length[sb] && word_at[w] < 0; start++) begin
        bit match;
        match = 1'b1;
        for (int j = 0; j < 8 && match; j++)
          if (packet_words[w][16 * j +: 16] !== stream[sb * STREAM_DEPTH + start + j]) match = 1'b0;
        if (match) word_at[w] = start;
      end
    end

    // Words follow each other by eight samples
    first = word_at[0];
    for (int w = 0; w < 128; w++) begin
      t = first < 0 ? -1 : first + 8 * w;
      if (word_at[w] < 0 || word_at[w] != t) begin
        fail($sformatf("capture packet of sub-band %0d is not contiguous: word %0d holds t = %0d, after t = %0d in word 0",
                       sb, w, word_at[w], first));
        for (int k = 0; k < 128; k += 16)
          $display("  word %0d at t = %0d", k, word_at[k]);
        return;
      end
    end
    $display("[%0t] capture packet of sub-band %0d holds t = %0d to %0d", $realtime, sb, first, first + 1023);
  endtask

  function automatic void expect_packet(input int subband, input int first_end, input int last_end,
                                        input bit check_data);
    packet_t entry;
    entry.subband = subband;
    entry.first_end = first_end;
    entry.last_end = last_end;
    entry.check_data = check_data;
    entry.case_packet = -1;
    packets_expected.push_back(entry);
  endfunction

  // Register port: four-phase handshake on reg_clk
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge reg_clk);
    if (reg_ack) fail($sformatf("reg_ack high before the request to %h", address));
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > reg_timeout) begin
        fail($sformatf("no acknowledge for the %s of %h", write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;

    // Hold the request past the acknowledge when asked to
    for (int k = 0; k < reg_hold && reg_ack; k++) begin
      @(negedge reg_clk);
      if (!reg_ack) fail($sformatf("reg_ack fell while the request to %h was held", address));
      else if (reg_rdata !== read_data)
        fail($sformatf("reg_rdata of %h changed from %h to %h while reg_ack was high", address, read_data,
                       reg_rdata));
    end
    reg_req = 1'b0;
    last_access_cycles = cycles;
    if (cycles > longest_access_cycles) longest_access_cycles = cycles;
    cycles = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > reg_timeout) begin
        fail($sformatf("reg_ack stays high after the access to %h", address));
        break;
      end
    end
    if (write) shadow_write(address, data);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] expected_value, input string name);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected_value)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected_value));
  endtask

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address >= ADDR_SUBBAND_CONFIG && address < ADDR_SUBBAND_CONFIG + 8)
      capture_shift[address - ADDR_SUBBAND_CONFIG] = int'(data[11:8]);
    if (address >= ADDR_TREE && address < ADDR_TREE + 64)
      tree_shadow[address - ADDR_TREE] = data[27:0];
    if (address >= ADDR_REFERENCE && address < ADDR_TREE + 64) begin
      memory_shadow[address - ADDR_REFERENCE] = data;
      memory_known[address - ADDR_REFERENCE] = 1'b1;
    end
  endfunction

  function automatic void shadow_reset();
    foreach (capture_shift[k]) capture_shift[k] = 0;
  endfunction

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sample(input int subband, input int n);
    while (t_count[subband / 4] < 4 * n + 4) @(negedge clk);
  endtask

  task automatic wait_reports(input int limit_cycles, input string what);
    int count;
    count = 0;
    while (expected.size() > 0 && count < limit_cycles) begin
      @(negedge clk);
      count++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%s: %0d expected reports missing, first %h (%s)", what, expected.size(),
                     expected[0].word, report_fields(expected[0].word)));
      expected.delete();
    end
  endtask

  task automatic wait_packets(input int limit_cycles, input string what);
    int count;
    count = 0;
    while ((packets_expected.size() > 0 || packet_beat != 0) && count < limit_cycles) begin
      @(negedge clk);
      count++;
    end
    if (packets_expected.size() > 0) begin
      fail($sformatf("%s: %0d expected capture packets missing, next of sub-band %0d", what,
                     packets_expected.size(), packets_expected[0].subband));
      packets_expected.delete();
    end
  endtask

  // Resets
  task automatic start_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(core_reset_cycles());
    #(port_reset_minimum_ns);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_state();
    wait_cycles(12);
  endtask

  // Least reset lengths in cycles of each reset's own clock
  function automatic int core_reset_cycles();
    return int'($ceil(core_reset_minimum_ns / period_ns));
  endfunction

  function automatic int port_reset_cycles();
    return int'($ceil(port_reset_minimum_ns / reg_period_ns));
  endfunction

  // Bench state that follows a core reset
  function automatic void core_reset_state();
    t_count[0] = 0;
    t_count[1] = 0;
    next_group = 0;
    wait_count = 0;
    foreach (stream_length[k]) stream_length[k] = 0;
    expected.delete();
    reports_received = 0;
    reports_expected_total = 0;
    packets_expected.delete();
    pulses.delete();
    markers.delete();
    foreach (previous_valid[k]) previous_valid[k] = 1'b0;
    foreach (alt_taken[k]) alt_taken[k] = 1'b0;
    shadow_reset();
  endfunction

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    core_reset_state();
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit case_present(input string name);
    return file_exists({"tests/cases/", name, "/meta.hex"});
  endfunction

  task automatic load_case(input string name);
    string path;
    case_dir = {"tests/cases/", name};
    $display("[%0t] loading %s", $realtime, case_dir);
    foreach (case_meta[k]) case_meta[k] = '0;
    $readmemh({case_dir, "/meta.hex"}, case_meta);
    $readmemh({case_dir, "/regs.hex"}, case_regs);
    $readmemh({case_dir, "/beats.hex"}, case_beats);
    if (case_meta[2] != 0) $readmemh({case_dir, "/reports.hex"}, case_reports);
    if (case_meta[5] != 0) begin
      $readmemh({case_dir, "/capture.hex"}, case_capture);
      $readmemh({case_dir, "/capture_end.hex"}, case_capture_end);
      for (int sb = 0; sb < 8; sb++) begin
        path = $sformatf("%s/capture_stream_%0d.hex", case_dir, sb);
        if (file_exists(path)) begin
          for (int t = 0; t < STREAM_DEPTH; t++) stream[sb * STREAM_DEPTH + t] = 'x;
          $readmemh(path, stream, sb * STREAM_DEPTH);
        end
      end
    end
    if (case_meta[0] > MAX_REGS || case_meta[1] > MAX_BEATS || case_meta[2] > MAX_REPORTS
        || case_meta[5] * 128 > MAX_CAPTURE_WORDS || case_meta[5] > MAX_PACKETS)
      fail($sformatf("%s is larger than the bench holds", case_dir));
    window_first = int'(case_meta[3]);
    window_last = int'(case_meta[4]);
    case_loaded = 1'b1;
    $display("[%0t] %s: %0d register writes, %0d beats, %0d reports, %0d capture packets", $realtime,
             case_dir, case_meta[0], case_meta[1], case_meta[2], case_meta[5]);
  endtask

  // Stream length of a case: the last t of each sub-band that the beats reach
  task automatic case_stream_lengths();
    int beats_of_group [2];
    beats_of_group[0] = 0;
    beats_of_group[1] = 0;
    for (int k = 0; k < int'(case_meta[1]); k++) beats_of_group[case_beats[k][128]]++;
    for (int sb = 0; sb < 8; sb++) stream_length[sb] = beats_of_group[sb / 4];
  endtask

  // Configure, replay every beat, drain and compare a case
  task automatic run_case();
    logic [15:0] address;
    int written;
    logic [63:0] word;
    int packet_count;
    int drain;
    // Skip memory words that already hold the case's value, because neither reset clears them
    written = 0;
    for (int k = 0; k < int'(case_meta[0]); k++) begin
      address = case_regs[k][47:32];
      if (address >= ADDR_REFERENCE && address < ADDR_TREE + 64 && memory_known[address - ADDR_REFERENCE]
          && memory_shadow[address - ADDR_REFERENCE] == case_regs[k][31:0])
        continue;
      reg_write_word(address, case_regs[k][31:0]);
      written++;
    end
    $display("[%0t] configured with %0d of %0d register writes", $realtime, written, case_meta[0]);

    for (int k = 0; k < int'(case_meta[2]) && !free_streams; k++) begin
      word = case_reports[k];
      expect_report(word, report_key(word), -1, 0);
    end
    packet_count = int'(case_meta[5]);
    for (int k = 0; k < packet_count; k++) begin
      expect_packet(int'(case_capture[128 * k][130:128]), int'(case_capture_end[k]),
                    int'(case_capture_end[k]) + 64, 1'b1);
      packets_expected[packets_expected.size() - 1].case_packet = k;
    end
    case_stream_lengths();

    case_beat = 0;
    wait_count = 0;
    window_beats = 0;
    source = SOURCE_CASE;
    while (case_beat < int'(case_meta[1])) begin
      wait_cycles(1000);
      if (case_beat % 2000 < 62)
        $display("[%0t] beat %0d of %0d, %0d reports", $realtime, case_beat, case_meta[1], reports_received);
    end
    source = SOURCE_NONE;

    // Drain until every expected report and packet is in, then 2,000 cycles more for stray ones
    drain = int'(case_meta[7]);
    $display("[%0t] last beat sent, draining up to %0d cycles", $realtime, drain);
    while (drain > 0 && (expected.size() > 0 || packets_expected.size() > 0 || packet_beat != 0)) begin
      @(negedge clk);
      drain--;
    end
    wait_cycles(drain < 2000 ? drain : 2000);

    // Reports taken as they come: wait until the judge has taken every descriptor
    if (free_streams) begin
      logic [31:0] status;
      do begin
        reg_read_word(ADDR_STATUS, status);
        drain -= 50;
      end while (status[16:8] != 0 && drain > 0);
      if (status[16:8] != 0) fail($sformatf("%s: %0d descriptors still queued after the drain", case_dir, status[16:8]));
      wait_cycles(1000);
    end
    wait_reports(20000, case_dir);
    wait_packets(20000, case_dir);
    print_counters();
    check_detections();
  endtask

  task automatic print_counters();
    logic [31:0] value [7];
    for (int k = 0; k < 7; k++) reg_read_word(ADDR_INGRESS_DROPS + 16'(k), value[k]);
    $display("[%0t] INGRESS_DROPS %0d SLOT_DROPS %0d DESC_DROPS %0d REPORT_COUNT %0d ARRAY_IDLE_MIN %0d SYNC_DETECTS %0d PREFIX_DETECTS %0d",
             $realtime, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
  endtask

  // Compare both detection counters with the model's counts
  task automatic check_detections();
    check_reg(ADDR_SYNC_DETECTS, case_meta[8], {case_dir, " SYNC_DETECTS"});
    check_reg(ADDR_PREFIX_DETECTS, case_meta[9], {case_dir, " PREFIX_DETECTS"});

    // Clear each counter on its own address only
    reg_write_word(ADDR_DESC_ADDR, 32'h0);
    check_reg(ADDR_SYNC_DETECTS, case_meta[8], {case_dir, " SYNC_DETECTS after a DESC_ADDR write"});
    check_reg(ADDR_PREFIX_DETECTS, case_meta[9], {case_dir, " PREFIX_DETECTS after a DESC_ADDR write"});
    reg_write_word(ADDR_SYNC_DETECTS, 32'h0);
    check_reg(ADDR_SYNC_DETECTS, 0, {case_dir, " SYNC_DETECTS after its clear"});
    check_reg(ADDR_PREFIX_DETECTS, case_meta[9], {case_dir, " PREFIX_DETECTS after the SYNC_DETECTS clear"});
    reg_write_word(ADDR_PREFIX_DETECTS, 32'h0);
    check_reg(ADDR_PREFIX_DETECTS, 0, {case_dir, " PREFIX_DETECTS after its clear"});
  endtask

  // Sample index at which a pulse ending at n is judged: the prefix correlator needs n + 692,
  // the array the batch that covers n + 31
  localparam int PREFIX_JUDGE_DELAY = 692;

  function automatic int judge_sample(input int n);
    int array_ready;
    array_ready = ((n + 31) / 32) * 32 + 542;
    return (n + PREFIX_JUDGE_DELAY > array_ready ? n + PREFIX_JUDGE_DELAY : array_ready) + 2;
  endfunction

  // Directed pulses
  function automatic void add_pulse(input int subband, input int first, input int width, input int shape,
                                    input int amplitude);
    pulse_t p;
    p.subband = subband;
    p.first = first;
    p.last = first + width;
    p.shape = shape;
    p.amplitude = amplitude;
    p.quadrature = amplitude;
    p.not_judged = 1'b0;
    p.dropped = 1'b0;
    p.committed = 1'b0;
    p.alt_label = -1;
    p.alt_set = 0;
    p.report = '0;
    p.descriptor = '0;
    if (4 * first <= t_count[subband / 4] + 8)
      fail($sformatf("bench scheduled a pulse on sub-band %0d at n = %0d, too late", subband, first));
    pulses.push_back(p);
  endfunction

  // Label of the decision tree in the shadow, as the walker finds it
  function automatic logic [8:0] walk_tree(input int width, input int interval, input int bandwidth,
                                           input int peak_field);
    int node;
    int feature;
    logic [27:0] word;
    node = 0;
    for (int visit = 0; visit < 16; visit++) begin
      word = tree_shadow[node];
      if (word[27]) return word[8:0];
      case (word[26:25])
        2'd0: feature = width;
        2'd1: feature = (interval >> 3) > 8191 ? 8191 : interval >> 3;
        2'd2: feature = bandwidth;
        default: feature = (peak_field >> 3) > 8191 ? 8191 : peak_field >> 3;
      endcase
      node = feature < int'(word[24:12]) ? int'(word[11:6]) : int'(word[5:0]);
    end
    return 9'd255;
  endfunction

  // Compute the reports of new pulses, in start order for each sub-band
  function automatic void commit_pulses();
    int order [$];
    int p;
    int sb;
    int width;
    logic [7:0] mask;
    int bandwidth;
    longint peak;
    longint value;
    int peak_field;
    int interval;
    logic [8:0] leaf;
    foreach (pulses[k]) if (!pulses[k].committed) order.push_back(k);
    order.sort() with (pulses[item].first * 8 + pulses[item].subband);
    foreach (order[j]) begin
      p = order[j];
      sb = pulses[p].subband;
      width = pulses[p].last - pulses[p].first;

      // Coincidence mask and bandwidth
      mask = '0;
      foreach (pulses[k])
        if (pulses[k].first <= pulses[p].last - 1 && pulses[k].last - 1 >= pulses[p].first)
          mask[pulses[k].subband] = 1'b1;
      bandwidth = 1;
      for (int b = sb + 1; b < 8 && mask[b]; b++) bandwidth++;
      for (int b = sb - 1; b >= 0 && mask[b]; b--) bandwidth++;

      // Peak envelope
      peak = 0;
      for (int n = pulses[p].first; n < pulses[p].last; n++) begin
        value = envelope(sb, n);
        if (value > peak) peak = value;
      end
      peak_field = (peak >> 8) > 65535 ? 65535 : int'(peak >> 8);

      interval = previous_valid[sb] ? pulses[p].first - previous_start[sb] : 0;
      if (interval > 65535) interval = 65535;
      leaf = walk_tree(width, interval, bandwidth, peak_field);

      pulses[p].descriptor = {3'(sb), 24'(pulses[p].first), 12'(width), 16'(peak_field), mask, 1'b0};
      pulses[p].report = {leaf[7:0], 3'(sb), pulses[p].not_judged, 3'(bandwidth - 1), 12'(width),
                          16'(interval), 21'(pulses[p].first)};
      pulses[p].committed = 1'b1;
      if (!pulses[p].dropped) begin
        previous_start[sb] = pulses[p].first;
        previous_valid[sb] = 1'b1;
        expect_report(pulses[p].report, longint'(pulses[p].last) * 2 + sb / 4, pulses[p].alt_label,
                      pulses[p].alt_set);
      end
    end
  endfunction

  // Label and capture-keep bit of the last committed pulse
  function automatic bit pulse_keeps(input int index);
    logic [8:0] leaf;
    logic [63:0] r;
    r = pulses[index].report;
    leaf = walk_tree(int'(r[48:37]), int'(r[36:21]), int'(r[51:49]) + 1, int'(pulses[index].descriptor[24:9]));
    return leaf[8];
  endfunction

  // Tree words
  function automatic logic [27:0] tree_leaf(input int label, input bit keep);
    return {1'b1, 18'd0, keep, 8'(label)};
  endfunction

  function automatic logic [27:0] tree_node(input int feature, input int threshold, input int below,
                                            input int above);
    return {1'b0, 2'(feature), 13'(threshold), 6'(below), 6'(above)};
  endfunction

  task automatic write_tree(input logic [27:0] nodes [0:63]);
    for (int k = 0; k < 64; k++) reg_write_word(ADDR_TREE + 16'(k), {4'd0, nodes[k]});
  endtask

  // Labels 0x11 to 0x23 by width, bandwidth, peak and interval; no capture keep
  task automatic write_default_tree();
    logic [27:0] nodes [0:63];
    foreach (nodes[k]) nodes[k] = tree_leaf(8'hE0, 1'b0);
    nodes[0] = tree_node(0, 8, 1, 2);
    nodes[1] = tree_node(2, 2, 3, 4);
    nodes[2] = tree_node(3, 200, 5, 6);
    nodes[3] = tree_leaf(8'h11, 1'b0);
    nodes[4] = tree_leaf(8'h12, 1'b0);
    nodes[5] = tree_leaf(8'h21, 1'b0);
    nodes[6] = tree_node(1, 100, 7, 8);
    nodes[7] = tree_leaf(8'h22, 1'b0);
    nodes[8] = tree_leaf(8'h23, 1'b0);
    write_tree(nodes);
  endtask

  // Sub-band configuration: shifts of 15 hide every bench sample from both correlators
  task automatic configure_subbands(input logic [31:0] value);
    for (int sb = 0; sb < 8; sb++) reg_write_word(ADDR_SUBBAND_CONFIG + 16'(sb), value);
  endtask

  task automatic start_traffic(input int gap);
    synth_gap = gap;
    synth_hold_at = -1;
    wait_count = 0;
    source = SOURCE_SYNTH;
  endtask

  task automatic stop_traffic();
    source = SOURCE_NONE;
    @(negedge clk);
  endtask

  // Test lists
  string test_list [$];

  function automatic void split_tests(input string names, output string list [$]);
    int first;
    list.delete();
    first = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == "+") begin
        list.push_back(names.substr(first, k - 1));
        first = k + 1;
      end
    end
  endfunction

  // Quiet the streams and restart the core between two tests of one run
  task automatic next_test(input string name);
    source = SOURCE_NONE;
    burst_left = 0;
    report_ready_mode = 0;
    capture_ready_mode = 0;
    reg_hold = 0;
    wait_cycles(20);
    $display("[%0t] next test %s", $realtime, name);
    test_start_cycle = cycle;
    core_reset(core_reset_cycles());
    wait_cycles(12);
    packets_received = 0;
    packets_aborted = 0;
    reports_total = 0;
    packet_beat = 0;
    foreach (not_judged_seen[k]) not_judged_seen[k] = 1'b0;
  endtask

  `include "radar_detector_tests.sv"

  // Test selection
  initial begin
    foreach (tree_shadow[k]) tree_shadow[k] = '0;
    foreach (memory_known[k]) memory_known[k] = 1'b0;
    foreach (previous_valid[k]) previous_valid[k] = 1'b0;
    foreach (previous_start[k]) previous_start[k] = 0;
    #0;
    void'($urandom(seed));
    $display("[%0t] test %s, seed %0d, clk period %0.3f ns, least resets %0.1f and %0.1f ns", $realtime, test_name,
             seed, period_ns, core_reset_minimum_ns, port_reset_minimum_ns);
    start_resets();

    // Run each test of a list such as workload+burst, from a core reset
    split_tests(test_name, test_list);
    foreach (test_list[k]) begin
      if (k > 0) next_test(test_list[k]);
      case (test_list[k])
        "workload": test_workload();
        "registers": test_registers();
        "resets": test_resets();
        "burst": test_burst();
        "backpressure": test_backpressure();
        "capture": test_capture();
        "tone": test_tone();
        "offcentre": test_offcentre();
        "looptree": test_looptree();
        "longpulse": test_longpulse();
        "nearfloor": test_nearfloor();
        "refreeze": test_refreeze();
        "wordend": test_wordend();
        "resetlength": test_resetlength();
        "scanmode": test_scanmode();
        "mask": test_mask();
        "maskfull": test_maskfull();
        "maskflow": test_maskflow();
        "floor": test_floor();
        "sparse": test_sparse();
        "longtone": test_longtone();
        "treehold": test_treehold();
        "episodes": test_episodes();
        "older": test_older();
        "readreset": test_readreset();
        "heldbus": test_heldbus();
        "minlevel": test_minlevel();
        "synctone": test_synctone();
        "pulsetrain": test_pulsetrain();
        "radartrain": test_radartrain();
        "codedpulse": test_codedpulse();
        "slowchirp": test_slowchirp();
        "weakbursts": test_weakbursts();
        "codedtail": test_codedtail();
        "weaktrain": test_weaktrain();
        "offburst": test_offburst();
        default: fail($sformatf("unknown test %s", test_list[k]));
      endcase
    end
    finish_run();
  end

endmodule
