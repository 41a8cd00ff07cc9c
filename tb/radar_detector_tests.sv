// Radar detector testbench: tests

  // Fast traffic: with ARRAY_DISABLE set only the prefix correlator bounds the rate
  bit fast = 1'b0;

  task automatic directed_setup(input bit fast_mode, input logic [31:0] subband_config);
    fast = fast_mode;
    configure_subbands(subband_config);
    write_default_tree();
    if (fast) reg_write_word(ADDR_CONTROL, CONTROL_ARRAY_DISABLE);
  endtask

  function automatic int traffic_gap();
    return fast ? 10 : 16;
  endfunction

  // Add a pulse, marked not judged when the array is disabled throughout
  function automatic void pulse(input int subband, input int first, input int width, input int shape = SHAPE_DC,
                                input int amplitude = 4096);
    add_pulse(subband, first, width, shape, amplitude);
    pulses[pulses.size() - 1].not_judged = fast;
  endfunction

  // Counters that every directed test ends with
  task automatic final_checks(input int desc_drops);
    check_reg(ADDR_REPORT_COUNT, reports_received, "REPORT_COUNT");
    check_reg(ADDR_INGRESS_DROPS, 0, "INGRESS_DROPS");
    check_reg(ADDR_SLOT_DROPS, 0, "SLOT_DROPS");
    check_reg(ADDR_DESC_DROPS, desc_drops, "DESC_DROPS");
    if (reports_received != reports_expected_total)
      fail($sformatf("%0d reports received, %0d expected", reports_received, reports_expected_total));

    // Clear one counter, the others hold
    reg_write_word(ADDR_DESC_ADDR, 32'h0);
    check_reg(ADDR_REPORT_COUNT, reports_received, "REPORT_COUNT after a DESC_ADDR write");
    reg_write_word(ADDR_REPORT_COUNT, 32'h0);
    check_reg(ADDR_REPORT_COUNT, 0, "REPORT_COUNT after its clear");
    check_reg(ADDR_DESC_DROPS, desc_drops, "DESC_DROPS after the REPORT_COUNT clear");
    reports_received = 0;
    reports_expected_total = 0;
  endtask

  // Freeze span of a trigger: the last whole word before the request, up to 64 samples after the acknowledge
  int trigger_first [8];
  int trigger_last [8];

  task automatic capture_trigger();
    for (int sb = 0; sb < 8; sb++) trigger_first[sb] = t_count[sb / 4] - 9;
    reg_write_word(ADDR_CAPTURE_TRIGGER, 32'h1);
    for (int sb = 0; sb < 8; sb++) trigger_last[sb] = t_count[sb / 4] + 64;
  endtask

  task automatic expect_trigger_packets(input bit check_data);
    for (int sb = 0; sb < 8; sb++) expect_packet(sb, trigger_first[sb], trigger_last[sb], check_data);
  endtask

  //--------------------------------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] ingress_drops;
    logic [31:0] slot_drops;
    logic [31:0] desc_drops;
    logic [31:0] report_count;
    logic [31:0] idle_min;
    logic [31:0] prefix_detects;
    logic [31:0] sync_detects;
    watchdog_cycles = 600_000;
    if (!case_present("workload")) begin
      fail("tests/cases/workload/meta.hex is missing");
      return;
    end
    load_case("workload");
    run_case();

    // Counters at the end of the run
    reg_read_word(ADDR_INGRESS_DROPS, ingress_drops);
    reg_read_word(ADDR_SLOT_DROPS, slot_drops);
    reg_read_word(ADDR_DESC_DROPS, desc_drops);
    reg_read_word(ADDR_REPORT_COUNT, report_count);
    reg_read_word(ADDR_ARRAY_IDLE_MIN, idle_min);
    prefix_detects = case_meta[9];
    sync_detects = case_meta[8];
    $display("[%0t] window: %0d beats in %0.1f ns from beat %0d", $realtime, window_beats,
             window_last_ns - window_start_ns, window_first);
    $display("[%0t] INGRESS_DROPS %0d SLOT_DROPS %0d DESC_DROPS %0d REPORT_COUNT %0d ARRAY_IDLE_MIN %0d",
             $realtime, ingress_drops, slot_drops, desc_drops, report_count, idle_min);
    $display("[%0t] PREFIX_DETECTS %0d (at least %0d) SYNC_DETECTS %0d", $realtime, prefix_detects,
             case_meta[6], sync_detects);
    $display("FIGURE ingress_beats %0d", window_beats);
    $display("FIGURE dropped_beats %0d", longint'(ingress_drops) + longint'(slot_drops));
    $display("FIGURE array_idle_cycles %0d", idle_min);
    $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE window_end_ns %0d", longint'(window_last_ns));

    if (report_count != case_meta[2])
      fail($sformatf("REPORT_COUNT %0d, expected %0d", report_count, case_meta[2]));
    if (reports_received != int'(case_meta[2]))
      fail($sformatf("%0d reports received, expected %0d", reports_received, case_meta[2]));
    if (packets_received != int'(case_meta[5]))
      fail($sformatf("%0d capture packets received, expected %0d", packets_received, case_meta[5]));
    if (prefix_detects < case_meta[6])
      fail($sformatf("PREFIX_DETECTS %0d, expected at least %0d", prefix_detects, case_meta[6]));
    if (desc_drops != 0) fail($sformatf("DESC_DROPS %0d in the workload", desc_drops));
  endtask

  //--------------------------------------------------------------------------------------------------
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
    string name;
  } register_t;

  task automatic test_registers();
    register_t rw [$];
    register_t entry;
    logic [31:0] patterns [4];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [27:0] nodes [0:63];
    logic [15:0] unlisted [$];
    int n_disable;
    int n_clear;
    int base;
    longint beats_at_request;
    longint beats_at_ack;
    longint beats_at_end;
    logic [63:0] seen [8];
    bit seen_new [8];
    int busy_reads;
    watchdog_cycles = 400_000;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

    // Reset values
    $display("[%0t] reset values", $realtime);
    reg_hold = 8;
    check_reg(ADDR_ID, ID_VALUE, "ID with the request held");
    reg_write_word(ADDR_DESC_ADDR, 32'h5A);
    check_reg(ADDR_DESC_ADDR, 32'h5A, "DESC_ADDR written with the request held");
    reg_hold = 0;
    reg_write_word(ADDR_DESC_ADDR, 32'h0);
    check_reg(ADDR_CAPTURE_TRIGGER, 0, "CAPTURE_TRIGGER");
    check_reg(ADDR_STATUS, 0, "STATUS");
    check_reg(ADDR_INGRESS_DROPS, 0, "INGRESS_DROPS");
    check_reg(ADDR_SLOT_DROPS, 0, "SLOT_DROPS");
    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS");
    check_reg(ADDR_REPORT_COUNT, 0, "REPORT_COUNT");
    check_reg(ADDR_ARRAY_IDLE_MIN, 32'hFFFF_FFFF, "ARRAY_IDLE_MIN");
    check_reg(ADDR_SYNC_DETECTS, 0, "SYNC_DETECTS");
    check_reg(ADDR_PREFIX_DETECTS, 0, "PREFIX_DETECTS");
    rw.push_back('{ADDR_CONTROL, 32'h3, 32'h0, "CONTROL"});
    for (int sb = 0; sb < 8; sb++)
      rw.push_back('{ADDR_SUBBAND_CONFIG + 16'(sb), 32'hFFF, 32'h0, $sformatf("SUBBAND_CONFIG[%0d]", sb)});
    rw.push_back('{ADDR_PULSE_THRESHOLD, 32'hFFFF, 32'h1020, "PULSE_THRESHOLD"});
    rw.push_back('{ADDR_PULSE_MIN_LEVEL, 32'hFF_FFFF, 32'h40, "PULSE_MIN_LEVEL"});
    rw.push_back('{ADDR_PREFIX_THRESHOLD, 32'hFF, 32'hA0, "PREFIX_THRESHOLD"});
    rw.push_back('{ADDR_SYNC_THRESHOLD_LTE, 32'hFFFF, 32'h400, "SYNC_THRESHOLD_LTE"});
    rw.push_back('{ADDR_SYNC_THRESHOLD_NR15, 32'hFFFF, 32'h400, "SYNC_THRESHOLD_NR15"});
    rw.push_back('{ADDR_SYNC_THRESHOLD_NR30, 32'hFFFF, 32'h200, "SYNC_THRESHOLD_NR30"});
    rw.push_back('{ADDR_DESC_ADDR, 32'hFF, 32'h0, "DESC_ADDR"});
    rw.push_back('{ADDR_REPORT_MASK, 32'hFF, 32'h0, "REPORT_MASK"});
    foreach (rw[k]) check_reg(rw[k].address, rw[k].reset, rw[k].name);

    // Read and write every field; bits outside the fields read 0
    $display("[%0t] read and write", $realtime);
    foreach (patterns[p]) begin
      foreach (rw[k]) reg_write_word(rw[k].address, patterns[p] ^ (32'h0101_0101 * k));
      foreach (rw[k]) check_reg(rw[k].address, (patterns[p] ^ (32'h0101_0101 * k)) & rw[k].mask, rw[k].name);
    end
    foreach (rw[k]) reg_write_word(rw[k].address, rw[k].reset);
    foreach (rw[k]) check_reg(rw[k].address, rw[k].reset, rw[k].name);

    // Writes to read-only registers are ignored, counters clear
    $display("[%0t] read-only registers and counters", $realtime);
    reg_write_word(ADDR_ID, 32'h0);
    check_reg(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    check_reg(ADDR_STATUS, 0, "STATUS after a write");
    reg_write_word(ADDR_CAPTURE_TRIGGER, 32'hFFFF_FFFE);
    check_reg(ADDR_STATUS, 0, "STATUS after a trigger write with bit 0 clear");
    for (logic [15:0] a = ADDR_INGRESS_DROPS; a <= ADDR_PREFIX_DETECTS; a++) reg_write_word(a, 32'h1234_5678);
    for (logic [15:0] a = ADDR_INGRESS_DROPS; a <= ADDR_PREFIX_DETECTS; a++)
      check_reg(a, a == ADDR_ARRAY_IDLE_MIN ? 32'hFFFF_FFFF : 32'h0, $sformatf("counter %h after a write", a));
    reg_write_word(ADDR_DESC_ADDR, 8'h10);
    reg_read_word(ADDR_DESC_DATA_LO, old_value);
    reg_write_word(ADDR_DESC_DATA_LO, ~old_value);
    check_reg(ADDR_DESC_DATA_LO, old_value, "DESC_DATA_LO after a write");
    reg_read_word(ADDR_DESC_DATA_HI, old_value);
    reg_write_word(ADDR_DESC_DATA_HI, ~old_value);
    check_reg(ADDR_DESC_DATA_HI, old_value, "DESC_DATA_HI after a write");
    reg_write_word(ADDR_DESC_ADDR, 0);

    // Unlisted addresses read 0 and write nothing
    $display("[%0t] unlisted addresses", $realtime);
    unlisted = '{16'h000C, 16'h000F, 16'h001E, 16'h001F, 16'h0023,
                 16'h0024, 16'h003F, 16'h0040, 16'h0100, 16'h0FFF, 16'h1140, 16'h11FF, 16'h1200,
                 16'h2000, 16'h4000, 16'h8000, 16'hFFFF};
    foreach (unlisted[k]) reg_write_word(unlisted[k], 32'hFFFF_FFFF);
    foreach (unlisted[k]) check_reg(unlisted[k], 0, "unlisted address");
    foreach (rw[k]) check_reg(rw[k].address, rw[k].reset, {rw[k].name, " after unlisted writes"});

    // Capture trigger with no samples: eight packets in sub-band order
    $display("[%0t] capture trigger without samples", $realtime);
    capture_ready_mode = 2;
    capture_trigger();
    expect_trigger_packets(1'b0);
    reg_read_word(ADDR_STATUS, value);
    if (value[7:0] == 8'h00) fail($sformatf("STATUS %h shows no frozen sub-band after the trigger", value));
    wait_packets(5000, "trigger without samples");
    check_reg(ADDR_STATUS, 0, "STATUS after the readout");

    // Traffic with the array running: both correlators see zeros, pulses survive.
    // The memories are checked while the array waits for its first batch.
    $display("[%0t] traffic", $realtime);
    configure_subbands(32'h0FF);
    start_traffic(10);

    // Reference and tree memories
    $display("[%0t] reference and tree memories", $realtime);
    for (int w = 0; w < 256; w++) reg_write_word(ADDR_REFERENCE + 16'(w), mix(9, w));
    for (int w = 0; w < 256; w++) check_reg(ADDR_REFERENCE + 16'(w), mix(9, w), $sformatf("REFERENCE[%0d]", w));
    for (int w = 0; w < 64; w++) reg_write_word(ADDR_TREE + 16'(w), mix(10, w));
    for (int w = 0; w < 64; w++) check_reg(ADDR_TREE + 16'(w), mix(10, w) & 32'h0FFF_FFFF, $sformatf("TREE[%0d]", w));

    // Write after write on the same word keeps the last write
    reg_write_word(ADDR_REFERENCE + 16'd5, 32'hFFFF_FFFF);
    reg_write_word(ADDR_REFERENCE + 16'd5, 32'h0000_0000);
    check_reg(ADDR_REFERENCE + 16'd5, 32'h0000_0000, "REFERENCE[5] after two writes");
    reg_write_word(ADDR_REFERENCE + 16'd5, 32'h0F0F_3C3C);
    reg_write_word(ADDR_REFERENCE + 16'd5, 32'hF0F0_C3C3);
    check_reg(ADDR_REFERENCE + 16'd5, 32'hF0F0_C3C3, "REFERENCE[5] after two writes");
    reg_write_word(ADDR_REFERENCE + 16'd5, mix(9, 5));
    reg_write_word(ADDR_TREE + 16'd7, 32'h0FFF_FFFF);
    reg_write_word(ADDR_TREE + 16'd7, 32'h0000_0001);
    check_reg(ADDR_TREE + 16'd7, 32'h0000_0001, "TREE[7] after two writes");

    // Every walk from here on meets a chain of fifteen nodes, so a walk cut by TREE_HOLD still ends on leaf 15
    foreach (nodes[k]) nodes[k] = tree_leaf(8'hE1, 1'b0);
    for (int k = 0; k < 15; k++) nodes[k] = tree_node(0, 0, k + 1, k + 1);
    nodes[15] = tree_leaf(8'h41, 1'b0);
    write_tree(nodes);
    wait_sample(0, 264);
    capture_trigger();
    expect_trigger_packets(1'b1);
    wait_packets(5000, "trigger with samples");
    if (t_count[0] / 4 > 500) fail("bench timing: the array started before the traffic slowed down");
    synth_gap = 16;
    wait_sample(0, 600);

    // Array busy and reference reads while it runs
    busy_reads = 0;
    for (int k = 0; k < 12; k++) begin
      reg_read_word(ADDR_STATUS, value);
      if (value[17]) busy_reads++;
    end
    if (busy_reads == 0) fail("STATUS never shows the array busy in traffic");
    longest_access_cycles = 0;
    for (int w = 0; w < 256; w += 100)
      check_reg(ADDR_REFERENCE + 16'(w), mix(9, w), $sformatf("REFERENCE[%0d] with the array busy", w));
    $display("[%0t] longest reference read with the array busy: %0d reg_clk cycles", $realtime,
             longest_access_cycles);
    if (longest_access_cycles > 1000) fail("a reference read waited longer than one batch");
    reg_read_word(ADDR_ARRAY_IDLE_MIN, value);
    $display("[%0t] ARRAY_IDLE_MIN %0d at one batch per 4096 cycles", $realtime, value);
    if (value == 0 || value > 256) fail($sformatf("ARRAY_IDLE_MIN %0d, expected 1 to 256", value));

    // ARRAY_DISABLE with a reference rewrite; a pulse in the skipped range is not judged
    $display("[%0t] ARRAY_DISABLE and reference rewrite", $realtime);
    n_disable = t_count[0] / 4;
    reg_write_word(ADDR_CONTROL, CONTROL_ARRAY_DISABLE);
    add_pulse(2, n_disable + 20, 6, SHAPE_DC, 4096);
    pulses[pulses.size() - 1].not_judged = 1'b1;
    commit_pulses();
    for (int w = 0; w < 240; w++) reg_write_word(ADDR_REFERENCE + 16'(w), mix(11, w));
    for (int w = 0; w < 240; w += 13) check_reg(ADDR_REFERENCE + 16'(w), mix(11, w), "REFERENCE after the rewrite");
    reg_read_word(ADDR_STATUS, value);
    if (value[17]) fail("STATUS shows the array busy under ARRAY_DISABLE");
    reg_write_word(ADDR_ARRAY_IDLE_MIN, 0);
    check_reg(ADDR_ARRAY_IDLE_MIN, 32'hFFFF_FFFF, "ARRAY_IDLE_MIN cleared under ARRAY_DISABLE");
    wait_sample(2, n_disable + 110);
    n_clear = t_count[0] / 4;
    reg_write_word(ADDR_CONTROL, 0);
    pulse(2, n_clear + 60, 6);
    commit_pulses();

    // Eight pulses whose walks meet TREE_HOLD and a tree rewrite
    $display("[%0t] TREE_HOLD", $realtime);
    base = n_clear + 80;
    for (int sb = 0; sb < 8; sb++) begin
      pulse(sb, base + 6 * sb, 3);
      pulses[pulses.size() - 1].alt_label = 8'h42;
      pulses[pulses.size() - 1].alt_set = 1;
    end
    commit_pulses();

    // Descriptor reads while the pulses end
    foreach (seen_new[k]) seen_new[k] = 1'b0;
    while (t_count[1] < 4 * closing_sample(base + 6 * 7 + 3) + 40) begin
      for (int k = 0; k < 8; k++) begin
        reg_write_word(ADDR_DESC_ADDR, 32'(k + 2));
        reg_read_word(ADDR_DESC_DATA_LO, value);
        seen[k][31:0] = value;
        reg_read_word(ADDR_DESC_DATA_HI, value);
        seen[k][63:32] = value;
        if (seen[k] == pulses[pulses.size() - 8 + k].descriptor) seen_new[k] = 1'b1;
        else if (seen_new[k]) fail($sformatf("descriptor word %0d changed after its pulse was written", k + 2));
      end
    end
    reg_read_word(ADDR_STATUS, value);
    if (value[16:8] != expected.size())
      fail($sformatf("STATUS shows %0d descriptors queued, expected %0d", value[16:8], expected.size()));

    // Tree reads while walks run, then hold, rewrite and release
    wait_sample(0, judge_sample(base + 3) - 2);
    for (int k = 0; k < 16; k++) check_reg(ADDR_TREE + 16'(k), {4'd0, nodes[k]}, "TREE during walks");
    wait_sample(3, judge_sample(base + 6 * 3 + 3) - 2);
    reg_write_word(ADDR_CONTROL, CONTROL_TREE_HOLD);
    nodes[15] = tree_leaf(8'h42, 1'b0);
    write_tree(nodes);
    for (int k = 0; k < 64; k += 5) check_reg(ADDR_TREE + 16'(k), {4'd0, nodes[k]}, "TREE under TREE_HOLD");
    reg_write_word(ADDR_CONTROL, 0);
    wait_reports(200_000, "registers");

    // Descriptor memory holds every pulse, in the order written
    for (int k = 0; k < pulses.size(); k++) begin
      reg_write_word(ADDR_DESC_ADDR, 32'(k));
      reg_read_word(ADDR_DESC_DATA_LO, value);
      seen[0][31:0] = value;
      reg_read_word(ADDR_DESC_DATA_HI, value);
      seen[0][63:32] = value;
      if (seen[0] != pulses[k].descriptor)
        fail($sformatf("descriptor %0d reads %h, expected %h", k, seen[0], pulses[k].descriptor));
    end

    // Counters, then a counter write in a stream of drops
    check_reg(ADDR_SYNC_DETECTS, 0, "SYNC_DETECTS");
    check_reg(ADDR_PREFIX_DETECTS, 0, "PREFIX_DETECTS");
    final_checks(0);
    reg_write_word(ADDR_REPORT_COUNT, 0);
    check_reg(ADDR_REPORT_COUNT, 0, "REPORT_COUNT after a write");
    reg_read_word(ADDR_ARRAY_IDLE_MIN, value);
    if (value == 0 || value > 256) fail($sformatf("ARRAY_IDLE_MIN %0d after the rewrite, expected 1 to 256", value));

    $display("[%0t] counter write during drops", $realtime);
    stop_traffic();
    wait_cycles(50);
    burst_left = 3000;
    wait_cycles(1000);
    beats_at_request = beats_sent;
    reg_write_word(ADDR_INGRESS_DROPS, 0);
    beats_at_ack = beats_sent;
    while (burst_left > 0) @(negedge clk);
    beats_at_end = beats_sent;
    wait_cycles(100);
    reg_read_word(ADDR_INGRESS_DROPS, value);
    $display("[%0t] INGRESS_DROPS %0d after a clear with %0d beats to go", $realtime, value,
             beats_at_end - beats_at_request);
    if (longint'(value) > beats_at_end - beats_at_request
        || longint'(value) < (beats_at_end - beats_at_ack) * 3 / 4 - 8)
      fail($sformatf("INGRESS_DROPS %0d does not fit a clear between %0d and %0d beats before the end", value,
                     beats_at_end - beats_at_request, beats_at_end - beats_at_ack));
    reg_write_word(ADDR_INGRESS_DROPS, 32'hFFFF_FFFF);
    check_reg(ADDR_INGRESS_DROPS, 0, "INGRESS_DROPS after a write");
  endtask

  //--------------------------------------------------------------------------------------------------
  // Reset over one register access: which edge, and when after the request rises
  task automatic access_under_reset(input bit core, input bit write, input logic [15:0] address,
                                    input logic [31:0] data, input real offset_ns, output bit acked,
                                    output logic [31:0] read_data);
    acked = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (core) begin
      fork
        begin
          #(offset_ns);
          rst_n = 1'b0;
          #(core_reset_minimum_ns);
          rst_n = 1'b1;
          core_reset_state();
        end
        begin
          int cycles;
          cycles = 0;
          while (!reg_ack && cycles < reg_timeout) begin
            @(negedge reg_clk);
            cycles++;
          end
          acked = reg_ack;
          read_data = reg_rdata;
          reg_req = 1'b0;
          while (reg_ack && cycles < 2 * reg_timeout) begin
            @(negedge reg_clk);
            cycles++;
          end
        end
      join
    end else begin
      fork
        begin
          #(offset_ns);
          reg_rst_n = 1'b0;
          #(port_reset_minimum_ns);
          reg_rst_n = 1'b1;
        end
        begin
          while (reg_rst_n) begin
            @(negedge reg_clk);
            if (!reg_rst_n) break;
            if (reg_req && reg_ack) begin
              acked = 1'b1;
              read_data = reg_rdata;
              reg_req = 1'b0;
            end
          end
          reg_req = 1'b0;
        end
      join
      @(negedge reg_clk);
      if (reg_ack) fail("reg_ack high right after the register-port reset");
    end
  endtask

  // Resets of their least lengths from a random time; returns as the last one ends
  task automatic least_resets(input bit core, input bit port);
    real core_delay;
    real port_delay;
    core_delay = 0.001 * $urandom_range(0, 9999);
    port_delay = 0.001 * $urandom_range(0, 9999);
    fork
      if (core) begin
        #(core_delay);
        rst_n = 1'b0;
        #(core_reset_minimum_ns);
        rst_n = 1'b1;
        core_reset_state();
      end
      if (port) begin
        #(port_delay);
        reg_rst_n = 1'b0;
        #(port_reset_minimum_ns);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // Random activity in every unit: traffic, pulses, a capture readout, back-pressure and a
  // configuration write. Reports and packets are taken as they come.
  task automatic random_state(output logic [31:0] level);
    int first;
    free_streams = 1'b1;
    report_ready_mode = $urandom_range(0, 2);
    capture_ready_mode = $urandom_range(0, 2);
    level = 32'h100 + $urandom_range(0, 255);
    reg_write_word(ADDR_PULSE_MIN_LEVEL, level);
    reg_write_word(ADDR_CONTROL, $urandom_range(0, 1));
    start_traffic($urandom_range(10, 20));
    first = t_count[0] / 4 + 20;
    for (int k = 0; k < 6; k++)
      add_pulse($urandom_range(0, 7), first + 16 * k + $urandom_range(0, 8), $urandom_range(1, 8), SHAPE_DC, 4096);
    if ($urandom_range(0, 1)) reg_write_word(ADDR_CAPTURE_TRIGGER, 32'h1);
    wait_cycles($urandom_range(300, 4000));
  endtask

  // Let the streams drain after random activity, then restart the core
  task automatic quiet_streams();
    int idle;
    stop_traffic();
    report_ready_mode = 0;
    capture_ready_mode = 0;
    idle = 0;
    while (idle < 300) begin
      @(negedge clk);
      idle = (capture_tvalid || report_tvalid || packet_beat != 0) ? 0 : idle + 1;
    end
    core_reset(core_reset_cycles());
    free_streams = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] level;
    bit acked;
    int packets_before;
    int aborted_before;
    string name;
    watchdog_cycles = 600_000;
    directed_setup(1'b1, 32'h0FF);
    start_traffic(traffic_gap());

    // Core reset alone in traffic: a pending pulse is lost, beats in reset are not counted
    $display("[%0t] rst_n alone in traffic", $realtime);
    pulse(6, TRAINING + 40, 5);
    commit_pulses();
    reg_write_word(ADDR_PULSE_MIN_LEVEL, 32'h41);
    wait_sample(6, TRAINING + 60);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(core_reset_cycles());
    source = SOURCE_NONE;
    rst_n = 1'b1;
    core_reset_state();
    check_reg(ADDR_PULSE_MIN_LEVEL, 32'h40, "PULSE_MIN_LEVEL after rst_n");
    check_reg(ADDR_SUBBAND_CONFIG + 16'd6, 32'h0, "SUBBAND_CONFIG[6] after rst_n");
    check_reg(ADDR_INGRESS_DROPS, 0, "INGRESS_DROPS after beats in reset");
    check_reg(ADDR_STATUS, 0, "STATUS after rst_n");
    check_reg(ADDR_REPORT_COUNT, 0, "REPORT_COUNT after rst_n");

    // Register-port reset alone in traffic: the core carries on, and its sample counts restarted
    // at the core reset, so the first pulse of sub-band 6 has interval 0 again
    $display("[%0t] reg_rst_n alone in traffic", $realtime);
    directed_setup(1'b1, 32'h0FF);
    start_traffic(traffic_gap());
    pulse(6, TRAINING + 40, 5);
    pulse(3, TRAINING + 50, 5);
    pulse(6, TRAINING + 60, 9);
    commit_pulses();
    wait_sample(3, TRAINING + 30);
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(port_reset_minimum_ns);
    reg_rst_n = 1'b1;
    check_reg(ADDR_SUBBAND_CONFIG + 16'd3, 32'h0FF, "SUBBAND_CONFIG[3] after reg_rst_n");
    check_reg(ADDR_CONTROL, CONTROL_ARRAY_DISABLE, "CONTROL after reg_rst_n");
    wait_reports(100_000, "reg_rst_n in traffic");
    final_checks(0);
    stop_traffic();

    // Least-length resets, alone and together, from random activity; the first access starts in
    // the first reg_clk cycle after the last reset ends
    $display("[%0t] least-length resets from random states", $realtime);
    for (int k = 0; k < 6; k++) begin
      bit core;
      bit port;
      core = k % 3 != 1;
      port = k % 3 != 0;
      name = core && port ? "both resets" : core ? "rst_n" : "reg_rst_n";
      random_state(level);
      least_resets(core, port);
      check_reg(ADDR_PULSE_MIN_LEVEL, core ? 32'h40 : level, {"PULSE_MIN_LEVEL, first access after ", name});
      check_reg(ADDR_ID, ID_VALUE, {"ID after ", name});
      if (core) check_reg(ADDR_CONTROL, 0, {"CONTROL after ", name});
      $display("[%0t] %s from a random state: done", $realtime, name);
      quiet_streams();
    end

    // A request made 30 cycles into a long core reset waits for the release, then takes effect
    $display("[%0t] request inside a core reset", $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        wait_cycles(80);
        rst_n = 1'b1;
        core_reset_state();
      end
      begin
        wait_cycles(30);
        reg_write_word(ADDR_PULSE_MIN_LEVEL, 32'h155);
        if (!rst_n) fail("a write made inside the core reset finished before the release");
      end
    join
    check_reg(ADDR_PULSE_MIN_LEVEL, 32'h155, "PULSE_MIN_LEVEL written inside a core reset");

    // Each reset swept over every cycle of one access, from the request to the fall of reg_ack:
    // the core reset in steps of half a reg_clk cycle, the longer port reset once a cycle, into a
    // read and a write in turn
    $display("[%0t] resets over an access", $realtime);
    for (int step = 0; step < 28; step++) begin
      real offset;
      offset = 2.5 * step + 0.001 * $urandom_range(0, 2499);

      if (step % 4 == 0) begin
        reg_write_word(ADDR_PULSE_THRESHOLD, 32'h2233);
        access_under_reset(1'b0, 1'b0, ADDR_PULSE_THRESHOLD, 0, offset, acked, value);
        if (acked && value != 32'h2233)
          fail($sformatf("read cut by reg_rst_n at %0.1f ns returns %h", offset, value));
        check_reg(ADDR_PULSE_THRESHOLD, 32'h2233, "PULSE_THRESHOLD after reg_rst_n in a read");
      end else if (step % 4 == 2) begin
        reg_write_word(ADDR_PULSE_MIN_LEVEL, 32'h40);
        access_under_reset(1'b0, 1'b1, ADDR_PULSE_MIN_LEVEL, 32'h300 + step, offset, acked, value);
        reg_read_word(ADDR_PULSE_MIN_LEVEL, value);
        if (value != 32'h40 && value != 32'h300 + step)
          fail($sformatf("write cut by reg_rst_n at %0.1f ns leaves %h", offset, value));
      end

      reg_write_word(ADDR_PULSE_THRESHOLD, 32'h2233);
      access_under_reset(1'b1, 1'b0, ADDR_PULSE_THRESHOLD, 0, offset, acked, value);
      if (!acked) fail($sformatf("read with rst_n at %0.1f ns never acknowledged", offset));
      else if (value != 32'h2233 && value != 32'h1020)
        fail($sformatf("read with rst_n at %0.1f ns returns %h, neither the value nor the reset value",
                       offset, value));
      check_reg(ADDR_ID, ID_VALUE, $sformatf("ID after a read with rst_n at %0.1f ns", offset));

      access_under_reset(1'b1, 1'b1, ADDR_PULSE_MIN_LEVEL, 32'h500 + step, offset, acked, value);
      if (!acked) fail($sformatf("write with rst_n at %0.1f ns never acknowledged", offset));
      reg_read_word(ADDR_PULSE_MIN_LEVEL, value);
      if (value != 32'h40 && value != 32'h500 + step)
        fail($sformatf("write with rst_n at %0.1f ns leaves %h", offset, value));
    end

    // Core reset in a readout: the packet stops, the next one is whole
    $display("[%0t] rst_n in a readout", $realtime);
    core_reset(core_reset_cycles());
    directed_setup(1'b1, 32'h0FF);
    start_traffic(traffic_gap());
    wait_sample(0, 270);
    capture_ready_mode = 2;
    capture_trigger();
    expect_trigger_packets(1'b1);
    packets_before = packets_received;
    aborted_before = packets_aborted;
    while (!(packets_received == packets_before + 1 && packet_beat >= 40)) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(core_reset_cycles());
    source = SOURCE_NONE;
    rst_n = 1'b1;
    core_reset_state();
    if (packets_aborted != aborted_before + 1) fail("the capture packet did not stop at the core reset");
    directed_setup(1'b1, 32'h0FF);
    start_traffic(traffic_gap());
    wait_sample(0, 100);
    capture_trigger();
    expect_trigger_packets(1'b1);
    wait_packets(20_000, "after rst_n in a readout");
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  task automatic test_burst();
    logic [31:0] value;
    logic [31:0] drops;
    watchdog_cycles = 300_000;
    if (!case_present("burst")) begin
      fail("tests/cases/burst/meta.hex is missing");
      return;
    end
    load_case("burst");
    run_case();
    check_reg(ADDR_INGRESS_DROPS, 0, "INGRESS_DROPS in the burst case");
    check_reg(ADDR_SLOT_DROPS, 0, "SLOT_DROPS in the burst case");

    // Five beats back to back from an empty buffer, then six and twelve: the buffer overflows
    burst_left = 5;
    wait_cycles(200);
    check_reg(ADDR_INGRESS_DROPS, 0, "INGRESS_DROPS after five beats back to back");
    burst_left = 6;
    wait_cycles(200);
    reg_read_word(ADDR_INGRESS_DROPS, drops);
    $display("[%0t] INGRESS_DROPS %0d after six beats back to back", $realtime, drops);
    if (drops > 1) fail($sformatf("six beats back to back lose %0d", drops));
    burst_left = 12;
    wait_cycles(200);
    reg_read_word(ADDR_INGRESS_DROPS, value);
    $display("[%0t] INGRESS_DROPS %0d after twelve beats back to back", $realtime, value);
    if (value - drops < 4 || value - drops > 7)
      fail($sformatf("twelve beats back to back lose %0d, expected 4 to 7", value - drops));

    // Clear INGRESS_DROPS on its own address only
    reg_write_word(ADDR_DESC_ADDR, 32'h0);
    check_reg(ADDR_INGRESS_DROPS, value, "INGRESS_DROPS after a DESC_ADDR write");
    reg_write_word(ADDR_INGRESS_DROPS, 32'h0);
    check_reg(ADDR_INGRESS_DROPS, 0, "INGRESS_DROPS after its clear");
  endtask

  //--------------------------------------------------------------------------------------------------
  task automatic test_backpressure();
    logic [31:0] value;
    int base;
    int first_ready;
    watchdog_cycles = 300_000;
    directed_setup(1'b0, 32'h0FF);
    start_traffic(16);

    // Report stream held: 34 pulses in every sub-band, the last 16 find the descriptor memory full.
    // Pulses of a sub-band lie 14 samples apart, so that a closing run separates them.
    report_ready_mode = 1;
    base = 100;
    for (int step = 0; step < 34; step++)
      for (int sb = 0; sb < 8; sb++) begin
        pulse(sb, base + 14 * step, 1);
        pulses[pulses.size() - 1].dropped = step >= 32;
      end
    commit_pulses();

    // Capture stream held for 20 us while every sub-band is frozen
    wait_sample(0, 270);
    capture_ready_mode = 1;
    for (int sb = 0; sb < 8; sb++) begin
      trigger_first[sb] = 4 * closing_sample(base + 1) + 3;
      trigger_last[sb] = 4 * closing_sample(base + 1) + 3 + 64;
    end
    reg_write_word(ADDR_CAPTURE_TRIGGER, 32'h1);
    expect_trigger_packets(1'b1);
    wait_cycles(20_000);
    reg_read_word(ADDR_STATUS, value);
    if (value[7:0] != 8'hFF) fail($sformatf("STATUS %h under capture back-pressure, expected FF frozen", value));
    if (!capture_tvalid || capture_beats != 0) fail("capture readout does not wait for capture_tready");
    capture_ready_mode = 2;
    wait_packets(20_000, "capture back-pressure");

    // Descriptor memory full, then the reports drain
    wait_sample(7, closing_sample(base + 14 * 33 + 1) + 10);
    reg_read_word(ADDR_STATUS, value);
    if (value[16:8] != 256) fail($sformatf("STATUS shows %0d descriptors queued, expected 256", value[16:8]));
    check_reg(ADDR_DESC_DROPS, 16, "DESC_DROPS with the descriptor memory full");
    first_ready = base + 1 + PREFIX_JUDGE_DELAY;
    wait_sample(7, first_ready + 60);
    if (reports_received != 0) fail("a report moved while report_tready was low");
    report_ready_mode = 2;
    wait_reports(200_000, "report back-pressure");
    report_ready_mode = 0;
    final_checks(16);
    test_stale();
    stop_traffic();
  endtask

  // Report stream held far past the judge point: the descriptors that wait behind the full
  // report queue are judged stale and counted as dropped
  task automatic test_stale();
    int first;
    int stale_drops;
    logic [31:0] value;
    $display("[%0t] stale descriptors", $realtime);
    reg_write_word(ADDR_DESC_DROPS, 32'h0);
    reg_write_word(ADDR_CONTROL, CONTROL_ARRAY_DISABLE);
    fast = 1'b1;
    synth_gap = traffic_gap();
    report_ready_mode = 1;
    first = t_count[0] / 4 + 20;
    for (int k = 0; k < 12; k++) pulse(0, first + 14 * k, 2);
    commit_pulses();
    foreach (expected[k]) expected[k].any_not_judged = 1'b1;
    wait_sample(0, first + 14 * 11 + 2 + 896 + 40);

    // Release the reports; the queues and the judge hold a few of them, the rest must be stale
    report_ready_mode = 0;
    wait_cycles(3000);
    reg_read_word(ADDR_DESC_DROPS, value);
    stale_drops = int'(value);
    $display("[%0t] %0d reports and %0d stale drops of 12 pulses", $realtime, reports_received, stale_drops);
    if (reports_received < 6 || reports_received > 10 || reports_received + stale_drops != 12)
      fail($sformatf("%0d reports and %0d stale drops of 12 pulses held past the judge point",
                     reports_received, stale_drops));
    expected.delete();
    check_reg(ADDR_REPORT_COUNT, reports_received, "REPORT_COUNT after the stale drops");
  endtask

  //--------------------------------------------------------------------------------------------------
  task automatic test_capture();
    logic [31:0] value;
    logic [27:0] nodes [0:63];
    int pending_end;
    int second_end;
    int sb6_end;
    watchdog_cycles = 350_000;
    if (case_present("capture")) begin
      load_case("capture");
      run_case();
      core_reset(core_reset_cycles());
    end

    // Short pulses keep their capture, longer ones do not
    directed_setup(1'b1, 32'h0FF);
    foreach (nodes[k]) nodes[k] = tree_leaf(8'hE2, 1'b0);
    nodes[0] = tree_node(0, 6, 1, 2);
    nodes[1] = tree_leaf(8'h31, 1'b1);
    nodes[2] = tree_leaf(8'h32, 1'b0);
    write_tree(nodes);
    start_traffic(traffic_gap());

    // Pulses are judged one array batch (32 samples) or more apart, so that the readout order is fixed.
    // A pending freeze released by its label
    pulse(2, TRAINING + 30, 8);
    // Kept pulses, two of them at the sub-band edges
    pulse(5, TRAINING + 290, 4);
    pulse(0, TRAINING + 330, 4, SHAPE_UPPER_EDGE, 6000);
    pulse(7, TRAINING + 370, 4, SHAPE_LOWER_EDGE, 6000);
    // A kept pulse read out under back-pressure, and a pending one at the trigger
    pulse(6, TRAINING + 410, 4);
    pulse(3, TRAINING + 422, 8);
    // A second pending one, in sub-band 2 once its record has refilled after the release at about
    // TRAINING + 732
    pulse(2, TRAINING + 1030, 4);
    commit_pulses();
    foreach (pulses[k])
      if (pulse_keeps(k))
        expect_packet(pulses[k].subband, 4 * closing_sample(pulses[k].last) + 3,
                      4 * closing_sample(pulses[k].last) + 67, 1'b1);
    sb6_end = 4 * closing_sample(TRAINING + 414) + 3;
    pending_end = 4 * closing_sample(TRAINING + 430) + 3;
    second_end = 4 * closing_sample(TRAINING + 1034) + 3;
    void'(packets_expected.pop_back());
    void'(packets_expected.pop_back());

    wait_sample(2, closing_sample(TRAINING + 38) + 2);
    reg_read_word(ADDR_STATUS, value);
    if (!value[2]) fail($sformatf("STATUS %h: sub-band 2 not frozen while its pulse is pending", value));
    wait_sample(2, judge_sample(TRAINING + 38) + 20);
    reg_read_word(ADDR_STATUS, value);
    if (value[2]) fail($sformatf("STATUS %h: sub-band 2 still frozen after a label without keep", value));

    // Sub-bands 5, 0 and 7 kept in label order
    wait_sample(7, judge_sample(TRAINING + 374) + 4);
    wait_packets(10_000, "kept pulses");

    // Trigger while sub-band 6 is read out under back-pressure; sub-band 3 is still pending
    capture_ready_mode = 1;
    while (!capture_tvalid) @(negedge clk);
    if (t_count[0] / 4 + 10 > judge_sample(TRAINING + 430)) fail("bench timing: sub-band 3 is no longer pending at the trigger");
    if (t_count[0] / 4 < closing_sample(TRAINING + 1034) + 2) fail("bench timing: the pulse of sub-band 2 has not closed at the trigger");
    if (t_count[0] / 4 > judge_sample(TRAINING + 294) + 250) fail("bench timing: sub-band 5 has left its hold-off at the trigger");
    if (capture_tuser != 3'd6) fail($sformatf("readout of sub-band %0d, expected 6", capture_tuser));
    expect_packet(6, sb6_end, sb6_end + 64, 1'b1);
    capture_trigger();

    // Sub-bands 0, 5 and 7 were read out less than 1,024 samples ago, so the trigger finds them held off
    for (int sb = 0; sb < 8; sb++)
      if (sb == 2) expect_packet(2, second_end, second_end + 64, 1'b1);
      else if (sb == 3) expect_packet(3, pending_end, pending_end + 64, 1'b1);
      else if (sb == 1 || sb == 4) expect_packet(sb, trigger_first[sb], trigger_last[sb], 1'b1);
    reg_read_word(ADDR_STATUS, value);
    if (value[7:0] != 8'h5E)
      fail($sformatf("STATUS %h after the trigger, expected 5E frozen with 0, 5 and 7 held off", value));
    wait_cycles(2000);
    capture_ready_mode = 2;
    wait_packets(20_000, "trigger during a readout");
    wait_reports(100_000, "capture");
    check_reg(ADDR_STATUS, 0, "STATUS after every readout");
    final_checks(0);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  task automatic test_tone();
    watchdog_cycles = 300_000;
    if (!case_present("tone")) begin
      fail("tests/cases/tone/meta.hex is missing");
      return;
    end
    load_case("tone");
    run_case();

    // Carriers in every sub-band with thresholds inside the metric spread
    if (!case_present("carriers")) begin
      fail("tests/cases/carriers/meta.hex is missing");
      return;
    end
    core_reset(core_reset_cycles());
    load_case("carriers");
    run_case();
  endtask

  //--------------------------------------------------------------------------------------------------
  task automatic test_offcentre();
    watchdog_cycles = 300_000;
    if (!case_present("offcentre")) begin
      fail("tests/cases/offcentre/meta.hex is missing");
      return;
    end
    load_case("offcentre");
    run_case();
  endtask

  //--------------------------------------------------------------------------------------------------
  task automatic test_looptree();
    logic [27:0] nodes [0:63];
    watchdog_cycles = 360_000;
    if (case_present("looptree")) begin
      load_case("looptree");
      run_case();
      core_reset(core_reset_cycles());
    end

    // Fifteen internal nodes reach a leaf, sixteen and a loop give 255
    directed_setup(1'b1, 32'h0FF);
    foreach (nodes[k]) nodes[k] = tree_leaf(8'hE3, 1'b0);
    nodes[0] = tree_node(0, 10, 1, 20);
    for (int k = 1; k < 15; k++) nodes[k] = tree_node(0, 0, k + 1, k + 1);
    nodes[15] = tree_leaf(8'h5A, 1'b0);
    nodes[20] = tree_node(0, 20, 21, 40);
    for (int k = 21; k < 35; k++) nodes[k] = tree_node(0, 0, k + 1, k + 1);
    nodes[35] = tree_leaf(8'h77, 1'b0);
    nodes[40] = tree_node(1, 0, 40, 40);
    write_tree(nodes);
    start_traffic(traffic_gap());
    pulse(1, TRAINING + 40, 5);
    pulse(4, TRAINING + 60, 15);
    pulse(6, TRAINING + 80, 25);
    pulse(1, TRAINING + 120, 5);
    commit_pulses();
    wait_reports(100_000, "looptree");
    final_checks(0);
    stop_traffic();
    test_skip_order();
  endtask

  //--------------------------------------------------------------------------------------------------
  // ARRAY_DISABLE in the middle of the batch at m = 96: the sub-bands that the array had not
  // reached are skipped, so the not-judged bits of pulses ending by m = 128 follow the batch order
  task automatic test_skip_order();
    int order [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
    int skipped_from;
    core_reset(core_reset_cycles());
    write_default_tree();
    configure_subbands(32'h0FF);
    reg_write_word(ADDR_CONTROL, 0);
    fast = 1'b0;
    start_traffic(16);
    for (int sb = 0; sb < 8; sb++) pulse(sb, TRAINING + 36 + 2 * sb, 6);
    commit_pulses();
    foreach (expected[k]) expected[k].any_not_judged = 1'b1;
    foreach (not_judged_seen[k]) not_judged_seen[k] = 1'b0;

    // Disable about 1,200 cycles into the batch, while sub-band 4 is being correlated
    $display("[%0t] ARRAY_DISABLE inside a batch", $realtime);
    wait_sample(0, TRAINING + 32 + 542 + 9);
    reg_write_word(ADDR_CONTROL, CONTROL_ARRAY_DISABLE);
    wait_sample(0, TRAINING + 32 + 542 + 40);
    reg_write_word(ADDR_CONTROL, 0);
    wait_reports(200_000, "ARRAY_DISABLE inside a batch");

    // Check that the skipped sub-bands form the tail of the batch order
    skipped_from = 8;
    for (int k = 7; k >= 0 && not_judged_seen[order[k]]; k--) skipped_from = k;
    for (int k = 0; k < skipped_from; k++)
      if (not_judged_seen[order[k]])
        fail($sformatf("sub-band %0d not judged, but sub-band %0d after it in the batch was judged",
                       order[k], order[skipped_from - 1]));
    $display("[%0t] batch skipped from position %0d of the order", $realtime, skipped_from);

    // Check that the sub-band in progress is not judged. The write lands about 1,200 cycles into
    // the batch, inside the 480 cycles of sub-band 4 at position 2, whose reference in progress
    // completes and whose remaining references are skipped.
    if (skipped_from != 2)
      fail($sformatf("batch skipped from position %0d, expected 2: sub-band 4 was in progress", skipped_from));
    final_checks(0);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // A pulse longer than 1,024 samples is judged over its last 1,024 samples only. Every pulse
  // below has a prefix mark that ends in the slot before, or in the first slot of, its judged span.
  function automatic void marker(input int subband, input int first, input int lag = 128);
    marker_t m;
    m.subband = subband;
    m.first = first;
    m.lag = lag;
    markers.push_back(m);
  endfunction

  // Detections of the markers: the passes of a marker form one group, which detects once
  function automatic int marker_detections();
    return markers.size();
  endfunction

  // Sample at which the detection of a marker is decided
  function automatic int marker_decision(input int first, input int lag);
    return lag == 512 ? first + 679 : first + 253;
  endfunction

  task automatic test_longpulse();
    int marked [7] = '{0, 1, 2, 3, 5, 6, 7};
    logic [31:0] value;
    watchdog_cycles = 300_000;
    $display("[%0t] long pulses with prefix markers", $realtime);
    directed_setup(1'b1, 32'h0FF);

    // Prefix shift 5 on the marked sub-bands hides the background and keeps the markers
    foreach (marked[k]) reg_write_word(ADDR_SUBBAND_CONFIG + 16'(marked[k]), 32'h05F);
    start_traffic(traffic_gap());

    // Width 1,000 from n = 160, judged over slots 10 to 72
    pulse(1, 160, 1000, SHAPE_GATED);
    pulses[pulses.size() - 1].dropped = 1'b1;
    marker(1, 32);
    pulse(2, 160, 1000, SHAPE_GATED);
    marker(2, 16);

    // Width 1,060 from n = 160, judged over slots 12 to 76
    pulse(5, 160, 1060, SHAPE_GATED);
    pulses[pulses.size() - 1].dropped = 1'b1;
    marker(5, 64);
    pulse(6, 160, 1060, SHAPE_GATED);
    marker(6, 48);

    // A mark that ends on the first sample of slot 14, in the last sub-band of its engine
    pulse(7, 224, 100, SHAPE_GATED);
    pulses[pulses.size() - 1].dropped = 1'b1;
    marker(7, 85);

    // Slots 122 and 123, with a mark from slot 124 that arrives before the judge. The marker
    // starts after the pulse has closed, since its envelope would hold the pulse open.
    pulse(3, 1960, 20, SHAPE_GATED);
    marker(3, 1996);

    // End e = 250 and a 15 kHz mark from e + 1, in the pulse's last slot, decided at e + 692. The
    // marker starts just after the closing sample e + 11, for the same reason as above. With the
    // array disabled the batch of e + 31 is skipped once sample e + 542 is in, so only the wait for
    // the prefix report of e + 692 lets the mark drop the pulse.
    pulse(0, 200, 50, SHAPE_GATED);
    pulses[pulses.size() - 1].dropped = 1'b1;
    marker(0, closing_sample(250) + 2, 512);
    commit_pulses();

    // Each marker gives one detection
    wait_reports(250_000, "long pulses");
    reg_read_word(ADDR_PREFIX_DETECTS, value);
    $display("[%0t] %0d reports, PREFIX_DETECTS %0d", $realtime, reports_received, value);
    if (value != marker_detections())
      fail($sformatf("PREFIX_DETECTS %0d, expected %0d from the markers", value, marker_detections()));
    check_reg(ADDR_SYNC_DETECTS, 0, "SYNC_DETECTS");
    final_checks(0);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // One read with a core reset of the least length that starts offset_ns after the given
  // reg_clk edge, counted from the request; edges < 0 leaves the core alone. Returns the edge
  // at which reg_ack rose.
  task automatic timed_read(input logic [15:0] address, input int reset_edge, input real offset_ns,
                            output int ack_edge, output bit acked, output logic [31:0] read_data);
    acked = 1'b0;
    read_data = '0;
    ack_edge = -1;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;
    fork
      if (reset_edge >= 0) begin
        repeat (reset_edge) @(posedge reg_clk);
        #(offset_ns);
        rst_n = 1'b0;
        #(core_reset_minimum_ns);
        rst_n = 1'b1;
        core_reset_state();
      end
      begin
        int edges;
        edges = 0;
        while (!reg_ack && edges < reg_timeout) begin
          @(negedge reg_clk);
          edges++;
        end
        acked = reg_ack;
        ack_edge = edges;
        read_data = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack && edges < 2 * reg_timeout) begin
          @(negedge reg_clk);
          edges++;
        end
      end
    join
  endtask

  // A core reset of the least length right after reg_clk has sampled the acknowledge of a read,
  // with reg_req lowered half a cycle after reg_ack. The answered request must not be served
  // again: the next read returns its own register, and the register keeps its reset value.
  task automatic test_resetlength();
    localparam logic [31:0] VALUE = 32'h0000_2233;
    localparam logic [31:0] RESET_VALUE = 32'h0000_1020;
    int latency;
    int ack_edge;
    int fresh;
    bit acked;
    logic [31:0] value;
    watchdog_cycles = 200_000;
    $display("[%0t] core resets of %0.1f ns over the acknowledge of a read", $realtime, core_reset_minimum_ns);

    // Find the reg_clk edge that raises reg_ack; the first synchronizer stage takes the core's
    // acknowledge two edges before
    reg_write_word(ADDR_PULSE_THRESHOLD, VALUE);
    timed_read(ADDR_PULSE_THRESHOLD, -1, 0.0, latency, acked, value);
    if (!acked || value != VALUE) fail($sformatf("plain read of PULSE_THRESHOLD returns %h", value));
    $display("[%0t] reg_ack rises at edge %0d of a read", $realtime, latency);

    // Sweep the reset start over the edges around the sampling edge
    fresh = 0;
    for (int reset_edge = latency - 3; reset_edge <= latency - 1; reset_edge++) begin
      for (int step = 0; step < 12; step++) begin
        real offset;
        string where;
        offset = 0.2 + 0.4 * step;
        where = $sformatf("rst_n %0.1f ns after edge %0d", offset, reset_edge);
        reg_write_word(ADDR_PULSE_THRESHOLD, VALUE);
        timed_read(ADDR_PULSE_THRESHOLD, reset_edge, offset, ack_edge, acked, value);
        if (!acked) fail({"read with ", where, " never acknowledged"});
        else if (value == RESET_VALUE) fresh++;
        else if (value != VALUE) fail($sformatf("read with %s returns %h", where, value));

        // Read another register at once, then the one that the reset cleared
        check_reg(ADDR_ID, ID_VALUE, {"ID read after a read with ", where});
        check_reg(ADDR_PULSE_THRESHOLD, RESET_VALUE, {"PULSE_THRESHOLD after a read with ", where});
      end
      $display("[%0t] resets after edge %0d done, %0d reads so far served after the reset", $realtime,
               reset_edge, fresh);
    end

    // The same for writes: a write answered before the reset must not take effect after it
    for (int step = 0; step < 12; step++) begin
      real offset;
      offset = 0.2 + 0.4 * step;
      reg_write_word(ADDR_PULSE_MIN_LEVEL, 32'h40);
      timed_write(ADDR_PULSE_MIN_LEVEL, 32'h777, latency - 2, offset, acked);
      if (!acked) fail($sformatf("write with rst_n %0.1f ns after edge %0d never acknowledged", offset, latency - 2));
      check_reg(ADDR_PULSE_MIN_LEVEL, 32'h40,
                $sformatf("PULSE_MIN_LEVEL after a write answered before rst_n, %0.1f ns after edge %0d", offset,
                          latency - 2));
    end
    $display("[%0t] writes answered before the reset done", $realtime);

    // Port resets around the core release, which the held access monitor watches in RTL runs
    test_heldbus();
  endtask

  // One write with a core reset as in timed_read
  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input int reset_edge,
                             input real offset_ns, output bit acked);
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    fork
      begin
        repeat (reset_edge) @(posedge reg_clk);
        #(offset_ns);
        rst_n = 1'b0;
        #(core_reset_minimum_ns);
        rst_n = 1'b1;
        core_reset_state();
      end
      begin
        int edges;
        edges = 0;
        while (!reg_ack && edges < reg_timeout) begin
          @(negedge reg_clk);
          edges++;
        end
        acked = reg_ack;
        reg_req = 1'b0;
        while (reg_ack && edges < 2 * reg_timeout) begin
          @(negedge reg_clk);
          edges++;
        end
      end
    join
  endtask

  //--------------------------------------------------------------------------------------------------
  // Cellular pulses freeze sub-bands 2 and 5, and their release is followed about 10 us later by a
  // radar pulse in sub-band 2 and a capture trigger. Every packet must hold consecutive samples.
  task automatic test_refreeze();
    int release_sample;
    int radar_first;
    logic [31:0] value;
    int cycles;
    watchdog_cycles = 300_000;
    $display("[%0t] refreeze after a release", $realtime);
    directed_setup(1'b1, 32'h0FF);

    // Prefix shift 5 on sub-bands 0, 2 and 5 hides the background and keeps the markers
    reg_write_word(ADDR_SUBBAND_CONFIG + 16'd0, 32'h05F);
    reg_write_word(ADDR_SUBBAND_CONFIG + 16'd2, 32'h05F);
    reg_write_word(ADDR_SUBBAND_CONFIG + 16'd5, 32'h05F);
    start_traffic(traffic_gap());

    // Cellular pulses that close once the records are full, each with a mark inside. Each marker
    // ends at n = 306 inside its pulse, so the pulse closes on the quiet background.
    pulse(0, 300, 8, SHAPE_GATED);
    pulses[pulses.size() - 1].dropped = 1'b1;
    marker(0, 170);
    pulse(2, 300, 8, SHAPE_GATED);
    pulses[pulses.size() - 1].dropped = 1'b1;
    marker(2, 170);
    pulse(5, 300, 8, SHAPE_GATED);
    pulses[pulses.size() - 1].dropped = 1'b1;
    marker(5, 170);
    commit_pulses();
    wait_sample(5, closing_sample(308) + 4);
    reg_read_word(ADDR_STATUS, value);
    if (value[0] != 1'b1 || value[2] != 1'b1 || value[5] != 1'b1)
      fail($sformatf("STATUS %h: sub-bands 0, 2 and 5 not frozen by their pulses", value));

    // Wait for the release by the judge
    wait_sample(5, judge_sample(308) - 10);
    cycles = 0;
    do begin
      reg_read_word(ADDR_STATUS, value);
      cycles++;
    end while ((value[0] || value[2] || value[5]) && cycles < 400);
    if (value[0] || value[2] || value[5]) fail($sformatf("STATUS %h: sub-bands 0, 2 and 5 never released", value));
    release_sample = t_count[0] / 4;
    $display("[%0t] sub-bands 0, 2 and 5 released at n = %0d", $realtime, release_sample);

    // Radar pulse closing about 10 us after the release, then the trigger
    record_check = 1'b1;
    radar_first = release_sample + 60;
    pulse(2, radar_first, 4);
    wait_sample(2, closing_sample(radar_first + 4) + 3);
    reg_write_word(ADDR_CAPTURE_TRIGGER, 32'h1);
    $display("[%0t] trigger at n = %0d, %0d samples after the release", $realtime, t_count[0] / 4,
             t_count[0] / 4 - release_sample);

    // Wait past any hold-off, then for the readouts
    wait_sample(0, release_sample + 300);
    cycles = 0;
    while ((capture_tvalid || packet_beat != 0 || cycles < 2000) && cycles < 100_000) begin
      @(negedge clk);
      cycles = capture_tvalid ? 0 : cycles + 1;
    end
    stop_traffic();

    // Sub-bands 1, 3, 4, 6 and 7 recorded throughout, so the trigger keeps each of them
    // Sub-bands 0, 2 and 5 have written fewer than 128 words since the release, while the
    // others together wrote more, so they stay held off and give no packet.
    for (int sb = 0; sb < 8; sb++) begin
      int expected_packets;
      expected_packets = (sb == 0 || sb == 2 || sb == 5) ? 0 : 1;
      $display("[%0t] sub-band %0d: %0d packets", $realtime, sb, records_seen[sb]);
      if (records_seen[sb] != expected_packets)
        fail($sformatf("sub-band %0d gave %0d packets after the trigger, expected %0d", sb, records_seen[sb],
                       expected_packets));
    end
    record_check = 1'b0;
  endtask

  //--------------------------------------------------------------------------------------------------
  // Descriptor freezes in sub-bands 0, 1 and 7 while the stream holds right after a whole word.
  // No word is in progress, so each record must end with that word, at the closing sample.
  task automatic test_wordend();
    logic [27:0] nodes [0:63];
    logic [31:0] value;
    int word_end;
    watchdog_cycles = 200_000;
    $display("[%0t] descriptor freeze at a word boundary", $realtime);
    directed_setup(1'b1, 32'h0FF);

    // Width below 6 keeps the capture
    foreach (nodes[k]) nodes[k] = tree_leaf(8'hE2, 1'b0);
    nodes[0] = tree_node(0, 6, 1, 2);
    nodes[1] = tree_leaf(8'h31, 1'b1);
    nodes[2] = tree_leaf(8'h32, 1'b0);
    write_tree(nodes);
    start_traffic(traffic_gap());

    // Closing sample 315 ends with ingress sample 1263, the last of word 157
    pulse(0, 300, 4);
    pulse(1, 300, 4);
    pulse(7, 300, 4);
    commit_pulses();
    word_end = 4 * closing_sample(304) + 3;
    if (word_end % 8 != 7) fail("bench timing: the closing sample does not end a word");

    // Hold the stream after that word until the three sub-bands are frozen
    synth_hold_at = word_end + 1;
    while (t_count[0] < synth_hold_at || t_count[1] < synth_hold_at) @(negedge clk);
    wait_cycles(400);
    reg_read_word(ADDR_STATUS, value);
    if (value[0] != 1'b1 || value[1] != 1'b1 || value[7] != 1'b1)
      fail($sformatf("STATUS %h: sub-bands 0, 1 and 7 not frozen while the stream holds", value));
    $display("[%0t] stream held at t = %0d, STATUS %h", $realtime, t_count[0], value);
    synth_hold_at = -1;

    // The write pointers then stand at 158, so each readout starts at an even word
    expect_packet(0, word_end, word_end, 1'b1);
    expect_packet(1, word_end, word_end, 1'b1);
    expect_packet(7, word_end, word_end, 1'b1);
    wait_packets(100_000, "word boundary");
    wait_reports(100_000, "word boundary");
    final_checks(0);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // OFDM bursts near the start threshold in two sub-bands for 90 us and a radar pulse in a third.
  // The bursts must not overflow the descriptor memory, the radar pulse must be reported and no
  // pulse of a burst may be reported. The reports are taken as they come and compared at the end.
  task automatic test_nearfloor();
    logic [31:0] drops;
    logic [7:0] radar_subbands;
    logic [7:0] cellular_subbands;
    int missing;
    int found;
    watchdog_cycles = 400_000;
    if (!case_present("nearfloor")) begin
      fail("tests/cases/nearfloor/meta.hex is missing");
      return;
    end
    load_case("nearfloor");
    radar_subbands = case_meta[10][7:0];
    cellular_subbands = case_meta[11][7:0];
    free_streams = 1'b1;
    reports_taken.delete();
    run_case();
    free_streams = 1'b0;

    // The queue holds every descriptor of the bursts
    reg_read_word(ADDR_DESC_DROPS, drops);
    $display("[%0t] DESC_DROPS %0d, %0d reports, %0d expected", $realtime, drops, reports_taken.size(), case_meta[2]);
    if (drops != 0) fail($sformatf("DESC_DROPS %0d: the bursts overflowed the descriptor memory", drops));

    // Every expected report arrives once, radar reports among them
    missing = 0;
    for (int k = 0; k < int'(case_meta[2]); k++) begin
      found = -1;
      foreach (reports_taken[j]) if (found < 0 && reports_taken[j] == case_reports[k]) found = j;
      if (found >= 0) reports_taken.delete(found);
      else begin
        missing++;
        fail($sformatf("no report %h (%s)%s", case_reports[k], report_fields(case_reports[k]),
                       radar_subbands[case_reports[k][55:53]] ? ", the radar pulse" : ""));
      end
    end

    // No pulse of a burst is reported as radar
    foreach (reports_taken[j])
      if (cellular_subbands[reports_taken[j][55:53]]) begin
        fail($sformatf("%0d reports of the burst sub-bands, first %h (%s)", reports_taken.size(), reports_taken[j],
                       report_fields(reports_taken[j])));
        break;
      end
    if (reports_taken.size() > 0)
      fail($sformatf("%0d reports beyond the expected ones, first %h (%s)", reports_taken.size(), reports_taken[0],
                     report_fields(reports_taken[0])));
  endtask

  //--------------------------------------------------------------------------------------------------
  // Register access on clk edges, for scan mode
  task automatic clk_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int limit_cycles, output bit acked, output logic [31:0] read_data);
    int cycles;
    @(negedge clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles < limit_cycles) begin
      @(negedge clk);
      cycles++;
    end
    acked = reg_ack;
    read_data = reg_rdata;
    if (!acked) return;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles < limit_cycles) begin
      @(negedge clk);
      cycles++;
    end
    if (reg_ack) fail($sformatf("reg_ack stays high after the access to %h on clk", address));
  endtask

  // Stop reg_clk at the given level
  task automatic stop_reg_clock(input bit level);
    while (reg_clk !== level) @(reg_clk);
    reg_clock_running = 1'b0;
  endtask

  // Scan mode at RTL: the clock mux puts the register-port side on clk, and scan_enable opens every
  // clock gate. A netlist with scan chains shows the chains instead of the gates.
  // Shift at most this many times for a step to reach scan_out
  localparam int SHIFT_LIMIT_CYCLES = 5000;

  // Shift until every bit of scan_out has left its value in start, or the limit; each bit's shift
  // count is in step_cycles, and a bit that moves back within the step fails
  task automatic shift_step(input logic [7:0] start, output int step_cycles [8], output logic [7:0] moved);
    moved = '0;
    for (int b = 0; b < 8; b++) step_cycles[b] = -1;
    for (int k = 1; k <= SHIFT_LIMIT_CYCLES && moved != 8'hFF; k++) begin
      @(negedge clk);
      for (int b = 0; b < 8; b++) begin
        if (!moved[b] && scan_out[b] !== start[b]) begin
          moved[b] = 1'b1;
          step_cycles[b] = k;
          if ($isunknown(scan_out[b])) fail($sformatf("scan_out[%0d] is %b after %0d shifts", b, scan_out[b], k));
        end else if (moved[b] && scan_out[b] === start[b]) begin
          fail($sformatf("scan_out[%0d] moves back to %b after its step", b, start[b]));
        end
      end
    end
    // The moved bits hold their new value for 64 shifts more
    for (int k = 0; k < 64; k++) begin
      @(negedge clk);
      for (int b = 0; b < 8; b++)
        if (moved[b] && scan_out[b] === start[b])
          fail($sformatf("scan_out[%0d] moves back to %b after its step", b, start[b]));
    end
  endtask

  task automatic test_scanmode();
    logic [31:0] value;
    logic [7:0] settled;
    logic [7:0] moved;
    logic [7:0] moved_back;
    int ones_cycles [8];
    int zeros_cycles [8];
    bit acked;
    int cycles;
    watchdog_cycles = 200_000;

    // Register port on clk with reg_clk stopped high, where an OR of both clocks would never rise
    $display("[%0t] scan_mode with reg_clk stopped high", $realtime);
    stop_reg_clock(1'b1);
    scan_mode = 1'b1;
    wait_cycles(8);
    clk_access(1'b1, ADDR_PULSE_MIN_LEVEL, 32'h2AA, 200, acked, value);
    if (!acked) fail("scan_mode: a write is not acknowledged on clk with reg_clk stopped high");
    clk_access(1'b0, ADDR_PULSE_MIN_LEVEL, 32'h0, 200, acked, value);
    if (!acked) fail("scan_mode: a read is not acknowledged on clk with reg_clk stopped high");
    else if (value != 32'h2AA) fail($sformatf("scan_mode: PULSE_MIN_LEVEL reads %h on clk, expected 2AA", value));

    // Back in mode func the port follows reg_clk alone, so the request waits for it
    $display("[%0t] func mode with reg_clk stopped", $realtime);
    scan_mode = 1'b0;
    wait_cycles(8);
    clk_access(1'b0, ADDR_ID, 32'h0, 200, acked, value);
    if (acked) fail("func mode: a read is acknowledged while reg_clk is stopped");
    reg_clock_running = 1'b1;
    cycles = 0;
    while (!reg_ack && cycles < 200) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (!reg_ack) fail("func mode: the waiting read is not acknowledged once reg_clk runs");
    else if (reg_rdata != ID_VALUE) fail($sformatf("func mode: ID reads %h after reg_clk restarts", reg_rdata));
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);

    // Scan mode with reg_clk stopped low
    $display("[%0t] scan_mode with reg_clk stopped low", $realtime);
    stop_reg_clock(1'b0);
    scan_mode = 1'b1;
    wait_cycles(8);
    clk_access(1'b0, ADDR_ID, 32'h0, 200, acked, value);
    if (!acked || value != ID_VALUE) fail($sformatf("scan_mode: ID reads %h on clk with reg_clk stopped low", value));
    scan_mode = 1'b0;
    reg_clock_running = 1'b1;
    wait_cycles(8);
    check_reg(ADDR_PULSE_MIN_LEVEL, 32'h2AA, "PULSE_MIN_LEVEL back in mode func");

    // Shift zeros, then ones, then zeros again. Every scan flop may invert its scan data, so each chain
    // settles to its input or to its complement. A chain passes a step from scan_in to scan_out in as
    // many shifts as it has flops, the same number on the way back, and its output moves once a step.
    // A netlist with chains shows the steps; the RTL has no chains and its scan_out never moves.
    $display("[%0t] scan_enable: zeros, ones, then zeros at scan_in", $realtime);
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    scan_shift = 1'b1;
    scan_in = '0;
    repeat (SHIFT_LIMIT_CYCLES) @(negedge clk);
    settled = scan_out;
    if ($isunknown(settled)) fail($sformatf("scan_out %b after %0d shifts of zeros", settled, SHIFT_LIMIT_CYCLES));
    scan_in = '1;
    shift_step(settled, ones_cycles, moved);
    if (moved != 0) begin
      if (moved != 8'hFF) fail($sformatf("scan_out %b after %0d shifts of ones from %b: only some chains pass scan_in",
                                         scan_out, SHIFT_LIMIT_CYCLES, settled));
      scan_in = '0;
      shift_step(settled ^ moved, zeros_cycles, moved_back);
      if (moved_back != moved)
        fail($sformatf("scan_out %b after %0d shifts of zeros: the chains do not flush back to %b",
                       scan_out, SHIFT_LIMIT_CYCLES, settled));
      for (int b = 0; b < 8; b++) begin
        $display("[%0t] scan chain %0d: %0d shifts for ones, %0d for zeros, output %s", $realtime, b,
                 ones_cycles[b], zeros_cycles[b], settled[b] ? "inverted" : "true");
        if (moved[b] && moved_back[b] && ones_cycles[b] != zeros_cycles[b])
          fail($sformatf("scan chain %0d passes ones in %0d shifts and zeros in %0d", b, ones_cycles[b],
                         zeros_cycles[b]));
      end
    end
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    least_resets(1'b1, 1'b1);
    scan_shift = 1'b0;
    ack_after_request_low = 0;
    check_reg(ADDR_PULSE_MIN_LEVEL, 32'h40, "PULSE_MIN_LEVEL after the shift and both resets");
    check_reg(ADDR_ID, ID_VALUE, "ID after the shift and both resets");
    if (moved != 0) return;

    // Without chains scan_enable opens the clock gates. A 60 kHz marker gives one prefix detection,
    // and a second one loses it while every delay-line word and running sum takes a clock each cycle.
    $display("[%0t] no scan chains in this model: the clock gates with scan_enable", $realtime);
    directed_setup(1'b1, 32'h0FF);
    reg_write_word(ADDR_SUBBAND_CONFIG + 16'd1, 32'h05F);
    start_traffic(traffic_gap());
    marker(1, 40);
    wait_sample(1, marker_decision(40, 128) + 20);
    check_reg(ADDR_PREFIX_DETECTS, 1, "PREFIX_DETECTS from a marker in mode func");
    reg_write_word(ADDR_PREFIX_DETECTS, 32'h0);
    marker(1, 400);
    wait_sample(1, 390);
    scan_mode = 1'b1;
    scan_enable = 1'b1;
    wait_sample(1, marker_decision(400, 128) + 20);
    scan_enable = 1'b0;
    scan_mode = 1'b0;
    reg_read_word(ADDR_PREFIX_DETECTS, value);
    $display("[%0t] PREFIX_DETECTS %0d after a marker with scan_enable high", $realtime, value);
    if (value == 1) fail("PREFIX_DETECTS 1 from a marker with scan_enable high, as in mode func: the clock gates ignore it");
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Report mask on a case of the model with sub-bands 2, 3 and 5 masked, under random back-pressure
  // on both streams. The reports are the model's reports of the other sub-bands in order, and the
  // kept pulse of sub-band 3 still gives its capture packet.
  task automatic test_mask();
    logic [31:0] mask;
    watchdog_cycles = 300_000;
    if (!case_present("mask")) begin
      fail("tests/cases/mask/meta.hex is missing");
      return;
    end

    // Keep the mask over reg_rst_n, clear it with rst_n
    $display("[%0t] REPORT_MASK over both resets", $realtime);
    check_reg(ADDR_REPORT_MASK, 0, "REPORT_MASK after the core reset");
    reg_write_word(ADDR_REPORT_MASK, 32'hFFFF_FFA5);
    check_reg(ADDR_REPORT_MASK, 32'hA5, "REPORT_MASK after a write of FFFFFFA5");
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    #(port_reset_minimum_ns);
    reg_rst_n = 1'b1;
    check_reg(ADDR_REPORT_MASK, 32'hA5, "REPORT_MASK after reg_rst_n");
    core_reset(core_reset_cycles());
    wait_cycles(12);
    check_reg(ADDR_REPORT_MASK, 0, "REPORT_MASK after rst_n");

    // Run the case with both streams stalling
    load_case("mask");
    mask = case_meta[10];
    $display("[%0t] REPORT_MASK %h from the case", $realtime, mask);
    report_ready_mode = 2;
    capture_ready_mode = 2;
    run_case();
    report_ready_mode = 0;
    capture_ready_mode = 0;

    // Compare the counters
    check_reg(ADDR_REPORT_MASK, mask, "REPORT_MASK at the end of the case");
    check_reg(ADDR_REPORT_COUNT, reports_received, "REPORT_COUNT with the mask");
    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS with the mask");
    check_reg(ADDR_STATUS, 0, "STATUS after the case");
    $display("[%0t] mask: %0d of %0d reports and %0d of %0d capture packets", $realtime, reports_received,
             case_meta[2], packets_received, case_meta[5]);
    if (reports_received != int'(case_meta[2]))
      fail($sformatf("%0d reports received with the mask, expected %0d", reports_received, case_meta[2]));
    if (packets_received != int'(case_meta[5]))
      fail($sformatf("%0d capture packets received with the mask, expected %0d", packets_received, case_meta[5]));
  endtask

  //--------------------------------------------------------------------------------------------------
  // All eight bits masked while report_tready is low. The six reports in the queue and the skid
  // buffer and the one that the walker formed before the write are sent, and every report formed
  // later is dropped once there is room. Then sub-bands 2, 4 and 7 alone are masked and the stream
  // is held again, so that reports of both kinds meet a full queue. Their intervals reach back to
  // the masked pulses, which the judge must have taken.
  task automatic test_maskfull();
    localparam logic [7:0] PARTIAL = 8'h94;
    logic [31:0] value;
    logic [63:0] wanted [$];
    logic [63:0] sent [$];
    int first_end [8];
    int second_end [6];
    int third_end [16];
    int cycles;
    watchdog_cycles = 200_000;
    $display("[%0t] all eight bits masked with report_tready low", $realtime);
    directed_setup(1'b1, 32'h0FF);
    free_streams = 1'b1;
    reports_taken.delete();
    report_ready_mode = 1;
    start_traffic(traffic_gap());

    // Schedule eight pulses for the port and the judge, six for the full mask and sixteen after it.
    // Every pulse is judged at e + 692, so the eighth pulse ends 22 samples after the seventh and
    // the sixteen 31 after the six, to leave room for the register accesses between their judges.
    for (int sb = 0; sb < 8; sb++) begin
      pulse(sb, TRAINING + 20 + 6 * sb + (sb == 7 ? 16 : 0), 3);
      first_end[sb] = TRAINING + 23 + 6 * sb + (sb == 7 ? 16 : 0);
    end
    for (int sb = 0; sb < 6; sb++) begin
      pulse(sb, TRAINING + 82 + 3 * sb, 1);
      second_end[sb] = TRAINING + 83 + 3 * sb;
    end
    for (int sb = 0; sb < 8; sb++) begin
      pulse(sb, TRAINING + 128 + sb, 1);
      pulse(sb, TRAINING + 142 + sb, 1);
      third_end[sb] = TRAINING + 129 + sb;
      third_end[8 + sb] = TRAINING + 143 + sb;
    end
    commit_pulses();
    foreach (expected[k]) wanted.push_back(expected[k].word);
    expected.delete();
    reports_expected_total = 0;

    // Set the mask with the seventh report formed and waiting
    wait_sample(6, judge_sample(first_end[6]) + 4);
    if (reports_taken.size() != 0) fail("a report moved while report_tready was low");
    reg_write_word(ADDR_REPORT_MASK, 32'hFF);
    if (t_count[1] / 4 >= judge_sample(first_end[7]) - 2)
      fail("bench timing: the eighth pulse was judged before the mask was set");
    $display("[%0t] REPORT_MASK FF at n = %0d", $realtime, t_count[0] / 4);

    // Check that the judge waits behind the full queue
    wait_sample(5, judge_sample(second_end[5]) + 4);
    reg_read_word(ADDR_STATUS, value);
    $display("[%0t] STATUS %h with report_tready low and every bit masked", $realtime, value);
    if (value[16:8] < 22 || value[16:8] > 24)
      fail($sformatf("STATUS shows %0d descriptors queued behind the full queue, expected 22 to 24", value[16:8]));
    if (reports_taken.size() != 0) fail("a report moved while report_tready was low");

    // Let one beat out, so that the seventh report fills the queue and the eighth, masked, meets it
    @(posedge clk);
    report_ready_mode = 0;
    @(posedge clk);
    report_ready_mode = 1;
    wait_cycles(200);
    reg_read_word(ADDR_STATUS, value);
    $display("[%0t] STATUS %h with a masked report at the full queue", $realtime, value);
    if (value[16:8] < 21 || value[16:8] > 23)
      fail($sformatf("STATUS shows %0d descriptors queued with a masked report at the full queue, expected 21 to 23",
                     value[16:8]));
    if (reports_taken.size() != 1) fail($sformatf("%0d reports moved for one cycle of report_tready", reports_taken.size()));

    // Release the stream
    report_ready_mode = 2;
    wait_cycles(600);
    reg_read_word(ADDR_STATUS, value);
    if (value[16:8] != 16)
      fail($sformatf("STATUS shows %0d descriptors queued after the release, expected the last 16", value[16:8]));
    $display("[%0t] %0d reports after the release", $realtime, reports_taken.size());

    // Mask part of the sub-bands and hold the stream before the last sixteen
    reg_write_word(ADDR_REPORT_MASK, 32'(PARTIAL));
    report_ready_mode = 1;
    if (t_count[0] / 4 >= judge_sample(third_end[0]) - 2)
      fail("bench timing: the last pulses were judged before the partial mask was set");
    wait_sample(7, judge_sample(third_end[15]) + 4);

    // Let single beats out, two cycles apart, then about one in 32 cycles. The modes change on the
    // rising edge, so that the monitor takes each one at the falling edge that follows.
    for (int k = 0; k < 7; k++) sent.push_back(wanted[k]);
    for (int k = 14; k < 30; k++) if (!PARTIAL[wanted[k][55:53]]) sent.push_back(wanted[k]);
    for (int k = 0; k < 4; k++) begin
      @(posedge clk);
      report_ready_mode = k % 2;
    end
    cycles = 0;
    while (reports_taken.size() < sent.size() && cycles < 20_000) begin
      @(posedge clk);
      report_ready_mode = $urandom_range(0, 31) == 0 ? 0 : 1;
      cycles++;
    end
    report_ready_mode = 0;
    wait_cycles(600);

    // Compare the reports sent
    $display("[%0t] %0d reports with REPORT_MASK %h", $realtime, reports_taken.size(), PARTIAL);
    if (reports_taken.size() != sent.size())
      fail($sformatf("%0d reports sent, expected the 7 formed before the mask and %0d of the last 16",
                     reports_taken.size(), sent.size() - 7));
    foreach (reports_taken[k]) begin
      if (k >= sent.size()) break;
      if (reports_taken[k] != sent[k])
        fail($sformatf("report %0d is %h (%s), expected %h (%s)", k, reports_taken[k], report_fields(reports_taken[k]),
                       sent[k], report_fields(sent[k])));
    end
    check_reg(ADDR_REPORT_COUNT, reports_taken.size(), "REPORT_COUNT after the masked reports");
    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS after the masked reports");
    check_reg(ADDR_STATUS, 0, "STATUS after the masked reports");
    free_streams = 1'b0;
    reports_received = 0;
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // REPORT_MASK written while reports flow under random back-pressure. A masked report that stands
  // at the pins during the write must still be sent, and no masked report formed after the write
  // may be. Which other reports were formed before the write is left to timing, so the check asks
  // only that a masked sub-band loses its reports from one point on and that at most seven of them,
  // six in the queue and the skid buffer and one at the walker, leave after the write.
  typedef struct {
    logic [63:0] word;
    int ready_sample;
    bit masked;
    bit present;
    int position;
  } flow_report_t;

  task automatic test_maskflow();
    localparam logic [7:0] MASK = 8'h96;
    flow_report_t flow [$];
    flow_report_t entry;
    logic [63:0] held;
    int held_index;
    int ack_sample [2];
    int next;
    int dropped_from;
    int judged_late;
    watchdog_cycles = 200_000;
    $display("[%0t] REPORT_MASK %h written while reports flow", $realtime, MASK);
    directed_setup(1'b1, 32'h0FF);
    free_streams = 1'b1;
    reports_taken.delete();
    report_ready_mode = 2;
    start_traffic(traffic_gap());

    // Schedule six rounds over the sub-bands and one pulse after the mask
    for (int round = 0; round < 6; round++)
      for (int sb = 0; sb < 8; sb++) pulse(sb, TRAINING + 20 + 16 * round + 2 * sb, 2);
    pulse(7, TRAINING + 140, 2);
    commit_pulses();
    foreach (expected[k]) begin
      entry.word = expected[k].word;
      entry.ready_sample = judge_sample(int'(entry.word[20:0]) + int'(entry.word[48:37])) - 2;
      entry.masked = MASK[entry.word[55:53]] && k < expected.size() - 1;
      entry.present = 1'b0;
      entry.position = -1;
      flow.push_back(entry);
    end
    expected.delete();
    reports_expected_total = 0;

    // Hold a masked report at the pins
    while (reports_taken.size() < 12) @(negedge clk);
    held_index = -1;
    while (held_index < 0 && reports_taken.size() < 40) begin
      report_ready_mode = 2;
      while (!(report_tvalid && MASK[report_tdata[55:53]]) && reports_taken.size() < 40) @(negedge clk);
      report_ready_mode = 1;
      wait_cycles(2);
      if (report_tvalid && MASK[report_tdata[55:53]]) begin
        held = report_tdata;
        held_index = reports_taken.size();
      end
    end
    if (held_index < 0) fail("bench timing: no report of a masked sub-band stood at the pins");

    // Write the mask, then let the stream go on
    reg_write_word(ADDR_REPORT_MASK, 32'(MASK));
    for (int g = 0; g < 2; g++) ack_sample[g] = t_count[g] / 4;
    report_ready_mode = 2;
    $display("[%0t] REPORT_MASK %h written at n = %0d with report %0d held at the pins", $realtime, MASK,
             ack_sample[0], held_index);

    // Clear the mask before the last pulse
    wait_sample(7, flow[flow.size() - 2].ready_sample + 6);
    wait_cycles(600);
    reg_write_word(ADDR_REPORT_MASK, 32'h0);
    if (t_count[1] / 4 >= flow[flow.size() - 1].ready_sample)
      fail("bench timing: the last pulse was judged before the mask was cleared");
    wait_sample(7, flow[flow.size() - 1].ready_sample + 6);
    wait_cycles(600);

    // Place the reports in pulse order
    next = 0;
    foreach (reports_taken[k]) begin
      while (next < flow.size() && flow[next].word != reports_taken[k]) next++;
      if (next == flow.size()) begin
        fail($sformatf("report %0d, %h (%s), is out of order or not expected", k, reports_taken[k],
                       report_fields(reports_taken[k])));
        break;
      end
      flow[next].present = 1'b1;
      flow[next].position = k;
      next++;
    end

    // Check the held report, the unmasked ones and where the masked ones stop
    if (held_index >= 0 && (held_index >= reports_taken.size() || reports_taken[held_index] != held))
      fail($sformatf("report %h (%s) stood at the pins during the write and was not the next one sent", held,
                     report_fields(held)));
    dropped_from = flow.size();
    judged_late = 0;
    foreach (flow[k]) begin
      if (!flow[k].masked && !flow[k].present)
        fail($sformatf("no report %h (%s) of an unmasked sub-band", flow[k].word, report_fields(flow[k].word)));
      if (flow[k].masked && !flow[k].present && dropped_from == flow.size()) dropped_from = k;
      if (flow[k].masked && flow[k].present && k > dropped_from)
        fail($sformatf("report %h (%s) sent after an earlier masked report was dropped", flow[k].word,
                       report_fields(flow[k].word)));
      if (flow[k].masked && flow[k].ready_sample > ack_sample[flow[k].word[55]]) begin
        judged_late++;
        if (flow[k].present)
          fail($sformatf("report %h (%s) judged after the mask write was sent", flow[k].word,
                         report_fields(flow[k].word)));
      end
      if (flow[k].masked && flow[k].present && flow[k].position >= held_index + 7)
        fail($sformatf("report %h (%s) of a masked sub-band left as beat %0d after the write, beyond the seven formed",
                       flow[k].word, report_fields(flow[k].word), flow[k].position - held_index + 1));
    end
    if (judged_late == 0) fail("bench timing: no report of a masked sub-band was judged after the write");
    $display("[%0t] %0d reports of %0d, masked ones lost from report %0d, %0d judged after the write", $realtime,
             reports_taken.size(), flow.size(), dropped_from, judged_late);
    check_reg(ADDR_REPORT_COUNT, reports_taken.size(), "REPORT_COUNT after the mask write");
    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS after the mask write");
    check_reg(ADDR_STATUS, 0, "STATUS after the mask write");
    free_streams = 1'b0;
    reports_received = 0;
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Model cases on their own
  task automatic case_only(input string name, input int limit_cycles);
    watchdog_cycles = limit_cycles;
    if (!case_present(name)) begin
      fail({"tests/cases/", name, "/meta.hex is missing"});
      return;
    end
    load_case(name);
    run_case();
    check_reg(ADDR_DESC_DROPS, 0, {name, " DESC_DROPS"});
  endtask

  // Noise floor trained after reset, with the pulse registers at their reset values, and a floor
  // that follows a lasting noise rise of 9.5 dB inside a pulse
  task automatic test_floor();
    case_only("floor", 250_000);
  endtask

  // Tone pulses against windows of sparse quantized noise at a prefix shift of 9
  task automatic test_sparse();
    case_only("sparse", 120_000);
  endtask

  // Clipped tones of 30 and 60 us, and LTE and NR bursts of every numerology that only the
  // prefix correlator drops
  task automatic test_longtone();
    case_only("longtone", 180_000);
  endtask

  // Run a model case with its reports kept, then check the drop counters and REPORT_COUNT
  task automatic case_kept(input string name, input int limit_cycles, output bit loaded);
    watchdog_cycles = limit_cycles;
    loaded = case_present(name);
    if (!loaded) begin
      fail({"tests/cases/", name, "/meta.hex is missing"});
      return;
    end
    load_case(name);
    reports_taken.delete();
    keep_reports = 1'b1;
    run_case();
    keep_reports = 1'b0;
    check_reg(ADDR_DESC_DROPS, 0, {name, " DESC_DROPS"});
    check_reg(ADDR_INGRESS_DROPS, 0, {name, " INGRESS_DROPS"});
    check_reg(ADDR_SLOT_DROPS, 0, {name, " SLOT_DROPS"});
    check_reg(ADDR_REPORT_COUNT, case_meta[2], {name, " REPORT_COUNT"});
  endtask

  // Kept reports of a sub-band that start within two samples of n
  function automatic int reports_near(input int subband, input int n);
    int count;
    int start;
    count = 0;
    foreach (reports_taken[k]) begin
      start = int'(reports_taken[k][20:0]);
      if (reports_taken[k][55:53] == 3'(subband) && start >= n - 2 && start <= n + 2) count++;
    end
    return count;
  endfunction

  // Kept reports of a sub-band that start in [first, last]
  function automatic int reports_within(input int subband, input int first, input int last);
    int count;
    int start;
    count = 0;
    foreach (reports_taken[k]) begin
      start = int'(reports_taken[k][20:0]);
      if (reports_taken[k][55:53] == 3'(subband) && start >= first && start <= last) count++;
    end
    return count;
  endfunction

  function automatic int reports_of(input int subband);
    int count;
    count = 0;
    foreach (reports_taken[k]) if (reports_taken[k][55:53] == 3'(subband)) count++;
    return count;
  endfunction

  // Clipped tones of 30, 60 and 15 us near the centre of every sub-band, with the sync array on,
  // from n = 500, 800 and 1,325 and 25 samples later in each next sub-band. The sign references
  // pass their reset thresholds on such tones, and the energy test must keep every tone from
  // being taken for a primary-sync symbol.
  task automatic test_synctone();
    int tone_first [3] = '{500, 800, 1325};
    int tone_us [3] = '{30, 60, 15};
    int count;
    int n;
    bit loaded;
    case_kept("synctone", 420_000, loaded);
    if (!loaded) return;

    // Check that no tone counts as a sync symbol
    if (case_meta[8] != 0) fail($sformatf("synctone: the case expects %0d sync detections, not 0", case_meta[8]));

    // Check one judged report for every tone
    for (int sb = 0; sb < 8; sb++)
      for (int k = 0; k < 3; k++) begin
        n = tone_first[k] + 25 * sb;
        count = reports_near(sb, n);
        if (count != 1)
          fail($sformatf("synctone: %0d reports of the %0d us tone of sub-band %0d at n = %0d, expected 1",
                         count, tone_us[k], sb, n));
      end
    foreach (reports_taken[k])
      if (reports_taken[k][52]) fail($sformatf("synctone: report %h not judged", reports_taken[k]));
    $display("[%0t] synctone: %0d tone reports of 24", $realtime, reports_taken.size());
    reports_taken.delete();
  endtask

  // Pulse trains at intervals of 512, 1,024, 2,048 and 1,044 ingress samples (128, 256, 512 and 261
  // in n), chirped trains at 256 and 128, two pulses 250 apart, and NR bursts in sub-band 7. The
  // quiet test must keep every train pulse, and the bursts must still be dropped.
  task automatic test_pulsetrain();
    int train_interval [7] = '{128, 256, 512, 261, 256, 128, 250};
    int train_count [7] = '{8, 5, 3, 4, 5, 8, 2};
    int count;
    int n;
    bit loaded;
    case_kept("pulsetrain", 420_000, loaded);
    if (!loaded) return;

    // Check that the bursts are still found
    if (case_meta[9] == 0) fail("pulsetrain: the case holds no prefix detection of the NR bursts");

    // Check one report for every train pulse
    for (int sb = 0; sb < 7; sb++) begin
      for (int k = 0; k < train_count[sb]; k++) begin
        n = 512 + k * train_interval[sb];
        count = reports_near(sb, n);
        if (count != 1)
          fail($sformatf("pulsetrain: %0d reports of pulse %0d of the sub-band %0d train at n = %0d, expected 1",
                         count, k, sb, n));
      end
      count = reports_of(sb);
      if (count != train_count[sb])
        fail($sformatf("pulsetrain: %0d reports of sub-band %0d, expected %0d", count, sb, train_count[sb]));
    end

    // Check that the bursts leave no report
    count = reports_of(7);
    if (count != 0) fail($sformatf("pulsetrain: %0d reports of the burst sub-band 7", count));
    $display("[%0t] pulsetrain: %0d train reports of 35", $realtime, reports_taken.size());
    reports_taken.delete();
  endtask

  // Trains of tones of 150, 300 and 700 ingress samples and of chirps of 150 every 1,024 or 2,048
  // samples, of 60-sample tones every 683, 408 and 341, and of 60-sample tones every 512 in a
  // noise of 300 LSB rms, with NR bursts in sub-band 7. The span test must keep every train pulse
  // that a test of the control lag's window took for a prefix, and the bursts must still be dropped.
  task automatic test_radartrain();
    int train_subband [8] = '{0, 1, 2, 3, 4, 5, 5, 6};
    int train_first [8] = '{2000, 2000, 2000, 2000, 2000, 2000, 4600, 2000};
    int train_interval [8] = '{1024, 1024, 1024, 2048, 683, 408, 341, 512};
    int train_count [8] = '{5, 5, 5, 2, 7, 6, 7, 9};
    int subband_count [8] = '{5, 5, 5, 2, 7, 13, 9, 0};
    int count;
    int n;
    bit loaded;
    case_kept("radartrain", 420_000, loaded);
    if (!loaded) return;

    // Check that the bursts are still found
    if (case_meta[9] == 0) fail("radartrain: the case holds no prefix detection of the NR bursts");

    // Check one report for every train pulse
    for (int train = 0; train < 8; train++)
      for (int k = 0; k < train_count[train]; k++) begin
        n = (train_first[train] + k * train_interval[train]) / 4;
        count = reports_near(train_subband[train], n);
        if (count != 1)
          fail($sformatf("radartrain: %0d reports of pulse %0d of the sub-band %0d train every %0d samples at n = %0d, expected 1",
                         count, k, train_subband[train], train_interval[train], n));
      end
    for (int sb = 0; sb < 8; sb++) begin
      count = reports_of(sb);
      if (count != subband_count[sb])
        fail($sformatf("radartrain: %0d reports of sub-band %0d, expected %0d", count, sb, subband_count[sb]));
    end
    $display("[%0t] radartrain: %0d train reports of 46", $realtime, reports_taken.size());
    reports_taken.delete();
  endtask

  // Tones of 30 and 60 us whose phase steps with the Barker 13 code or a 31-chip code, from
  // n = 500 and 1,050 and 25 samples later in each next sub-band up to 6, with NR bursts in
  // sub-band 7. The group tests must keep every coded pulse, and the bursts must still be dropped.
  task automatic test_codedpulse();
    int pulse_first [2] = '{500, 1050};
    int count;
    int n;
    bit loaded;
    case_kept("codedpulse", 420_000, loaded);
    if (!loaded) return;

    // Check that the bursts are still found
    if (case_meta[9] == 0) fail("codedpulse: the case holds no prefix detection of the NR bursts");

    // Check one report for every coded pulse
    for (int sb = 0; sb < 7; sb++)
      for (int k = 0; k < 2; k++) begin
        n = pulse_first[k] + 25 * sb;
        count = reports_near(sb, n);
        if (count != 1)
          fail($sformatf("codedpulse: %0d reports of the coded pulse of sub-band %0d at n = %0d, expected 1",
                         count, sb, n));
      end

    // Check that the bursts leave no report
    count = reports_of(7);
    if (count != 0) fail($sformatf("codedpulse: %0d reports of the burst sub-band 7", count));
    $display("[%0t] codedpulse: %0d coded pulse reports of 14", $realtime, reports_taken.size());
    reports_taken.delete();
  endtask

  // Chirps of 60 to 120 us near the centre of sub-bands 0 to 6, from n = 500 and 25 samples later
  // in each next sub-band, and a second chirp in sub-band 1 from n = 1,075, with LTE symbols 5 and
  // 6 in sub-band 7. The peak test must keep every chirp from being taken for a primary-sync
  // symbol, and the LTE sync symbol must still be detected.
  task automatic test_slowchirp();
    int count;
    int n;
    bit loaded;
    case_kept("slowchirp", 420_000, loaded);
    if (!loaded) return;

    // Check that the sync symbol is still found
    if (case_meta[8] == 0) fail("slowchirp: the case holds no sync detection of the LTE burst");

    // Check one judged report for every chirp
    for (int sb = 0; sb < 7; sb++) begin
      n = 500 + 25 * sb;
      count = reports_near(sb, n);
      if (count != 1)
        fail($sformatf("slowchirp: %0d reports of the chirp of sub-band %0d at n = %0d, expected 1", count, sb, n));
    end
    count = reports_near(1, 1075);
    if (count != 1) fail($sformatf("slowchirp: %0d reports of the chirp of sub-band 1 at n = 1075, expected 1", count));
    foreach (reports_taken[k])
      if (reports_taken[k][52]) fail($sformatf("slowchirp: report %h not judged", reports_taken[k]));

    // Check that the burst leaves no report
    count = reports_of(7);
    if (count != 0) fail($sformatf("slowchirp: %0d reports of the burst sub-band 7", count));
    $display("[%0t] slowchirp: %0d chirp reports of 8", $realtime, reports_taken.size());
    reports_taken.delete();
  endtask

  // Tones of 30 and 100 us whose phase steps with the 31-chip maximal-length sequence, two in each of
  // sub-bands 0 to 6 from n = 500, the second 125 samples after the first ends, with NR bursts in
  // sub-band 7. A stretch of main lag passes can start less than 2 W before a pulse's end, and the
  // strong control passes before it must keep the pulse.
  task automatic test_codedtail();
    int second_first [7] = '{855, 855, 855, 855, 1393, 1393, 1393};
    int count;
    int n;
    bit loaded;
    case_kept("codedtail", 420_000, loaded);
    if (!loaded) return;

    // Check that the bursts are still found
    if (case_meta[9] == 0) fail("codedtail: the case holds no prefix detection of the NR bursts");

    // Check one report for every coded pulse
    for (int sb = 0; sb < 7; sb++)
      for (int k = 0; k < 2; k++) begin
        n = k == 0 ? 500 : second_first[sb];
        count = reports_near(sb, n);
        if (count != 1)
          fail($sformatf("codedtail: %0d reports of the coded pulse of sub-band %0d at n = %0d, expected 1",
                         count, sb, n));
      end

    // Check that the bursts leave no report
    count = reports_of(7);
    if (count != 0) fail($sformatf("codedtail: %0d reports of the burst sub-band 7", count));
    $display("[%0t] codedtail: %0d coded pulse reports of 14", $realtime, reports_taken.size());
    reports_taken.delete();
  endtask

  // Trains of 2 us tones 11.3 and 12.6 dB over the noise, every 2,048, 1,024 and 683 ingress samples
  // in sub-bands 0 to 5 and every 1,300 in sub-band 6, from n = 500, with NR bursts in sub-band 7.
  // The 15 kHz span test must find the gaps between the pulses, so that every pulse is reported.
  task automatic test_weaktrain();
    int interval [7] = '{2048, 2048, 1024, 1024, 683, 683, 1300};
    int pulses [7] = '{3, 3, 5, 5, 7, 7, 4};
    int count;
    int total;
    int n;
    bit loaded;
    case_kept("weaktrain", 420_000, loaded);
    if (!loaded) return;

    // Check one report for every pulse of every train
    // A pulse this weak can start its envelope a few samples late, so each report is looked for from
    // 2 samples before to 6 after the pulse's first sample.
    total = 0;
    for (int sb = 0; sb < 7; sb++)
      for (int k = 0; k < pulses[sb]; k++) begin
        n = (2000 + interval[sb] * k) / 4;
        count = reports_within(sb, n - 2, n + 6);
        total += count;
        if (count != 1)
          fail($sformatf("weaktrain: %0d reports of pulse %0d of sub-band %0d at n = %0d, expected 1",
                         count, k, sb, n));
      end

    // Check that the bursts leave no report
    count = reports_of(7);
    if (count != 0) fail($sformatf("weaktrain: %0d reports of the burst sub-band 7", count));
    $display("[%0t] weaktrain: %0d train pulse reports of 34", $realtime, total);
    reports_taken.delete();
  endtask

  // Bursts of three NR 60 kHz symbols with QPSK 5.5 to 9.5 MHz off centre and a peak of 3,500, two in
  // every sub-band, at prefix shift 7 in sub-bands 0 to 3 and 8 in 4 to 7. Chance passes of the
  // 9-sample windows inside a burst must not keep its symbols from being detected.
  task automatic test_offburst();
    bit loaded;
    case_kept("offburst", 420_000, loaded);
    if (!loaded) return;
    if (case_meta[9] == 0) fail("offburst: the case holds no prefix detection");

    // Check that every burst is dropped
    if (reports_taken.size() != 0)
      fail($sformatf("offburst: %0d reports of the off-centre bursts, expected 0", reports_taken.size()));
    $display("[%0t] offburst: %0d prefix detections, %0d reports", $realtime, case_meta[9], reports_taken.size());
    reports_taken.delete();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Single LTE and NR sync symbols 1 to 7 dB below the noise, at quantizer shifts of 5 and 6, a
  // prefix shift of 5 and thresholds near their metrics. Both detection counters must match the
  // model's exactly (run_case compares them), which needs every bit of the window energy and the
  // rounding of the prefix samples.
  task automatic test_weakbursts();
    bit loaded;
    case_kept("weakbursts", 200_000, loaded);
    if (!loaded) return;
    if (case_meta[8] == 0) fail("weakbursts: the case holds no sync detection");
    if (case_meta[9] == 0) fail("weakbursts: the case holds no prefix detection");
    if (case_meta[2] != 0) fail($sformatf("weakbursts: the case expects %0d reports, not 0", case_meta[2]));
    reports_taken.delete();
  endtask

  //--------------------------------------------------------------------------------------------------
  // TREE_HOLD set while a walk of a chain of fifteen nodes to leaf A0 runs, then nodes 0 to 40
  // rewritten to a tree whose node 0 leads to leaf 11 at node 40 and whose nodes 1 to 15 are leaves
  // 81 to 8F, and the hold cleared. The chain is written back between the attempts. The ports do
  // not show when a walk starts, so the hold is swept over the judge time of one pulse after
  // another. A label of 81 to 8F or E4 means that a walk mixed the two trees.
  localparam int HOLD_ATTEMPTS = 10;
  localparam int HOLD_SUBBAND = 2;
  localparam int HOLD_FIRST_END = 128;
  localparam int HOLD_SPACING = 32;
  localparam int HOLD_FIRST_CYCLES = 40;
  localparam int HOLD_STEP_CYCLES = 8;

  // Write only the nodes where the two trees differ, so that both rewrites fit between two pulses
  task automatic rewrite_tree_held(input logic [27:0] nodes [0:63]);
    reg_write_word(ADDR_CONTROL, CONTROL_ARRAY_DISABLE | CONTROL_TREE_HOLD);
    for (int k = 0; k <= 40; k++)
      if (k < 16 || k == 40) reg_write_word(ADDR_TREE + 16'(k), {4'd0, nodes[k]});
    reg_write_word(ADDR_CONTROL, CONTROL_ARRAY_DISABLE);
  endtask

  task automatic test_treehold();
    logic [27:0] chain [0:63];
    logic [27:0] root [0:63];
    logic [63:0] wanted [$];
    logic [7:0] label;
    int new_labels;
    int found;
    watchdog_cycles = 120_000;
    $display("[%0t] TREE_HOLD over walks, with a tree rewrite", $realtime);
    directed_setup(1'b1, 32'h0FF);

    // Build both trees
    foreach (chain[k]) chain[k] = tree_leaf(8'hE4, 1'b0);
    for (int k = 0; k < 15; k++) chain[k] = tree_node(0, 0, k + 1, k + 1);
    chain[15] = tree_leaf(8'hA0, 1'b0);
    root = chain;
    root[0] = tree_node(0, 0, 40, 40);
    for (int k = 1; k < 16; k++) root[k] = tree_leaf(8'h80 + k, 1'b0);
    root[40] = tree_leaf(8'h11, 1'b0);
    write_tree(chain);

    // Schedule one pulse for each attempt. Each pulse ends on a batch boundary, so that the
    // prefix correlator, not the skipped batch, sets its judge time.
    free_streams = 1'b1;
    reports_taken.delete();
    start_traffic(traffic_gap());
    for (int j = 0; j < HOLD_ATTEMPTS; j++) pulse(HOLD_SUBBAND, HOLD_FIRST_END - 3 + HOLD_SPACING * j, 3);
    commit_pulses();
    foreach (expected[k]) wanted.push_back(expected[k].word);
    expected.delete();
    reports_expected_total = 0;

    // Hold and rewrite a little later in each attempt, then restore the chain
    for (int j = 0; j < HOLD_ATTEMPTS; j++) begin
      wait_sample(HOLD_SUBBAND, HOLD_FIRST_END + HOLD_SPACING * j + PREFIX_JUDGE_DELAY);
      wait_cycles(HOLD_FIRST_CYCLES + HOLD_STEP_CYCLES * j);
      rewrite_tree_held(root);
      wait_cycles(100);
      rewrite_tree_held(chain);
      if (t_count[HOLD_SUBBAND / 4] / 4 >= HOLD_FIRST_END + HOLD_SPACING * (j + 1) + PREFIX_JUDGE_DELAY)
        fail($sformatf("bench timing: the tree rewrites of attempt %0d ended after the next pulse was ready", j));
    end
    wait_cycles(2000);

    // Check that every label comes from one tree, and every other field is the pulse's own
    new_labels = 0;
    if (reports_taken.size() != HOLD_ATTEMPTS)
      fail($sformatf("%0d reports under TREE_HOLD, expected %0d", reports_taken.size(), HOLD_ATTEMPTS));
    foreach (reports_taken[k]) begin
      label = reports_taken[k][63:56];
      found = -1;
      foreach (wanted[j]) if (found < 0 && reports_taken[k][55:0] == wanted[j][55:0]) found = j;
      if (found < 0)
        fail($sformatf("report %h (%s) under TREE_HOLD matches no pulse", reports_taken[k], report_fields(reports_taken[k])));
      else if (label != 8'hA0 && label != 8'h11)
        fail($sformatf("report %h (%s) of attempt %0d has a label from a mix of two trees", reports_taken[k],
                       report_fields(reports_taken[k]), found));
      else if (label == 8'h11)
        new_labels++;
    end
    $display("[%0t] %0d of %0d walks took the tree written under TREE_HOLD", $realtime, new_labels, reports_taken.size());
    check_reg(ADDR_REPORT_COUNT, reports_taken.size(), "REPORT_COUNT after the tree rewrites");
    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS after the tree rewrites");
    free_streams = 1'b0;
    reports_received = 0;
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Two ARRAY_DISABLE episodes. The first lasts from reset past the batches at m = 0 and 32, the
  // second starts after the batch at m = 64 has run, and skips from the batch at m = 96 on. The
  // reports are held until every pulse is due at the judge, so that the judge takes most pulses
  // inside the second episode.
  // Every pulse ends by n = 96 and reaches back to the first episode, so each report has bit 52.
  task automatic test_episodes();
    int first_clear;
    int second_set;
    watchdog_cycles = 120_000;
    $display("[%0t] bit 52 over two ARRAY_DISABLE episodes", $realtime);
    directed_setup(1'b1, 32'h0FF);
    report_ready_mode = 1;
    start_traffic(traffic_gap());

    // Sixteen pulses, two in each sub-band, all ending by n = 96
    for (int sb = 0; sb < 8; sb++) begin
      pulse(sb, TRAINING + 2 + 2 * sb, 1);
      pulse(sb, TRAINING + 16 + 2 * sb, 1);
    end
    commit_pulses();

    // End the first episode once the batch at m = 0 is skipped, at the traffic rate of the array
    wait_sample(0, 580);
    reg_write_word(ADDR_CONTROL, 0);
    first_clear = t_count[0] / 4;
    fast = 1'b0;
    synth_gap = traffic_gap();

    // Start the second episode inside the batch at m = 96, release the reports once every pulse is
    // due at the judge, and end the episode 60 samples later
    wait_sample(0, 96 + 542 + 12);
    reg_write_word(ADDR_CONTROL, CONTROL_ARRAY_DISABLE);
    second_set = t_count[0] / 4;
    fast = 1'b1;
    synth_gap = traffic_gap();
    if (first_clear > 32 + 542 + 32 || second_set < 64 + 542 + 32)
      fail($sformatf("bench timing: episodes end at n = %0d and start at n = %0d", first_clear, second_set));
    wait_sample(7, 96 + PREFIX_JUDGE_DELAY);
    report_ready_mode = 2;
    $display("[%0t] first episode cleared at n = %0d, second set at n = %0d, reports released at n = %0d",
             $realtime, first_clear, second_set, t_count[0] / 4);
    wait_sample(7, 96 + PREFIX_JUDGE_DELAY + 60);
    reg_write_word(ADDR_CONTROL, 0);
    wait_reports(50_000, "episodes");
    final_checks(0);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // One ARRAY_DISABLE episode from reset past the batches at m = 0 and 32, then the array runs.
  // Pulse A reaches back to m = 29 and is judged after the batch at m = 608, by which time the
  // skipped batches have left the classifier's ring of 16 batches, so only the older skip can set
  // its bit 52. Pulse B of the same sub-band reaches back to m = 109 and must not have bit 52.
  localparam int OLDER_SUBBAND = 0;
  localparam int OLDER_FIRST = 540;
  localparam int OLDER_WIDTH = 40;
  localparam int YOUNGER_FIRST = 620;
  localparam int YOUNGER_WIDTH = 20;

  task automatic test_older();
    int first_clear;
    watchdog_cycles = 200_000;
    $display("[%0t] bit 52 from a skipped batch older than the last 16", $realtime);
    directed_setup(1'b1, 32'h0FF);
    start_traffic(traffic_gap());

    // Schedule both pulses, with bit 52 by their reach rather than by the mode at the start
    pulse(OLDER_SUBBAND, OLDER_FIRST, OLDER_WIDTH);
    pulses[pulses.size() - 1].not_judged = 1'b1;
    pulse(OLDER_SUBBAND, YOUNGER_FIRST, YOUNGER_WIDTH);
    pulses[pulses.size() - 1].not_judged = 1'b0;
    commit_pulses();

    // End the episode once the batch at m = 32 is skipped and before the batch at m = 64 is due
    wait_sample(OLDER_SUBBAND, 580);
    reg_write_word(ADDR_CONTROL, 0);
    first_clear = t_count[OLDER_SUBBAND / 4] / 4;
    fast = 1'b0;
    synth_gap = traffic_gap();
    if (first_clear > 64 + 542)
      fail($sformatf("bench timing: episode ends at n = %0d, after the batch at m = 64 was due", first_clear));
    $display("[%0t] episode cleared at n = %0d, pulses reach back to m = %0d and %0d", $realtime, first_clear,
             OLDER_FIRST - 511, YOUNGER_FIRST - 511);

    // Check the reports, whose bit 52 is compared exactly
    wait_reports(100_000, "older");
    $display("[%0t] %0d reports, last not-judged bit of sub-band %0d is %0d", $realtime, reports_received,
             OLDER_SUBBAND, not_judged_seen[OLDER_SUBBAND]);
    final_checks(0);
    stop_traffic();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Reads of ID and REPORT_MASK that meet a core reset of the least length, which starts 6 to 14
  // cycles of clk after reg_req rises. A read that the core served before the reset returns the
  // value before it, and one served after the reset returns the value after it.
  task automatic read_over_reset(input logic [15:0] address, input int delay_cycles, output bit acked,
                                 output bit served_before, output logic [31:0] read_data);
    real release_ns;
    acked = 1'b0;
    served_before = 1'b0;
    read_data = '0;
    release_ns = 0.0;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;
    fork
      begin
        #(delay_cycles * period_ns);
        rst_n = 1'b0;
        #(core_reset_minimum_ns);
        rst_n = 1'b1;
        release_ns = $realtime;
        core_reset_state();
      end
      begin
        int edges;
        edges = 0;
        while (!reg_ack && edges < reg_timeout) begin
          @(negedge reg_clk);
          edges++;
        end
        acked = reg_ack;
        read_data = reg_rdata;
        served_before = release_ns == 0.0 || $realtime < release_ns + 5 * period_ns;
        reg_req = 1'b0;
        while (reg_ack && edges < 2 * reg_timeout) begin
          @(negedge reg_clk);
          edges++;
        end
      end
    join
  endtask

  task automatic test_readreset();
    localparam logic [31:0] MASK = 32'hA5;
    logic [15:0] address;
    logic [31:0] prior;
    logic [31:0] fresh_value;
    logic [31:0] value;
    bit acked;
    bit served_before;
    int fresh;
    watchdog_cycles = 100_000;
    $display("[%0t] ID and REPORT_MASK reads meeting rst_n", $realtime);
    fresh = 0;
    for (int delay = 6; delay <= 14; delay++) begin
      for (int r = 0; r < 2; r++) begin
        address = r == 0 ? ADDR_ID : ADDR_REPORT_MASK;
        prior = r == 0 ? ID_VALUE : MASK;
        fresh_value = r == 0 ? ID_VALUE : 32'h0;
        reg_write_word(ADDR_REPORT_MASK, MASK);
        read_over_reset(address, delay, acked, served_before, value);
        if (!acked) fail($sformatf("read of %h with rst_n %0d cycles after reg_req never acknowledged", address, delay));
        else if (value !== (served_before ? prior : fresh_value))
          fail($sformatf("read of %h with rst_n %0d cycles after reg_req, served %s the reset, returns %h, expected %h",
                         address, delay, served_before ? "before" : "after", value, served_before ? prior : fresh_value));
        if (!served_before) fresh++;
        check_reg(ADDR_REPORT_MASK, 0, $sformatf("REPORT_MASK after rst_n %0d cycles into a read", delay));
      end
    end
    $display("[%0t] %0d reads over rst_n, %0d of them served after the reset", $realtime, 2 * (14 - 6 + 1), fresh);
    check_reg(ADDR_ID, ID_VALUE, "ID after the reads over rst_n");
  endtask

  //--------------------------------------------------------------------------------------------------
  // A write that waits through a core reset of the least length, with reg_rst_n of the least length
  // falling in steps of a fraction of a clk cycle around the moment when the core takes the
  // request after its reset. The write either takes effect once or not at all, and the register
  // port serves the next access. Runs with the held access monitor also check that the held
  // address, write bit and data stay still while the core sees the request.
  localparam int HELD_STEPS = 8;
  localparam real HELD_FIRST_NS = -14.0;
  localparam real HELD_STEP_NS = 0.6;

  task automatic test_heldbus();
    logic [31:0] value;
    logic [31:0] data;
    int taken;
    watchdog_cycles = 200_000;
    $display("[%0t] reg_rst_n around the core reset release with a write waiting", $realtime);
    taken = 0;
    for (int step = 0; step < HELD_STEPS; step++) begin
      real offset;
      real release_ns;
      bit acked;
      offset = HELD_FIRST_NS + HELD_STEP_NS * step;
      data = 32'h300 + step;
      acked = 1'b0;

      // Raise the request inside the core reset
      @(negedge clk);
      rst_n = 1'b0;
      release_ns = $realtime + core_reset_minimum_ns;
      @(negedge reg_clk);
      reg_write = 1'b1;
      reg_addr = ADDR_PULSE_MIN_LEVEL;
      reg_wdata = data;
      reg_req = 1'b1;

      // Release the core, cut the request with the port reset, and take an acknowledge before it
      fork
        begin
          #(release_ns - $realtime);
          rst_n = 1'b1;
          core_reset_state();
        end
        begin
          #(release_ns + offset - $realtime);
          reg_rst_n = 1'b0;
          #(port_reset_minimum_ns);
          reg_rst_n = 1'b1;
        end
        begin
          while (reg_rst_n) begin
            @(negedge reg_clk);
            if (reg_rst_n && reg_req && reg_ack) begin
              acked = 1'b1;
              reg_req = 1'b0;
            end
          end
          reg_req = 1'b0;
        end
      join
      @(negedge reg_clk);
      if (reg_ack) fail("reg_ack high right after the register-port reset");

      // Check that the write took effect once or not at all
      reg_read_word(ADDR_PULSE_MIN_LEVEL, value);
      if (value == data) taken++;
      else if (value != 32'h40)
        fail($sformatf("write cut by reg_rst_n %0.1f ns from the core release leaves %h", offset, value));
      if (acked && value != data)
        fail($sformatf("write acknowledged before reg_rst_n %0.1f ns from the core release did not take effect", offset));
      check_reg(ADDR_ID, ID_VALUE, $sformatf("ID after reg_rst_n %0.1f ns from the core release", offset));
    end
    $display("[%0t] %0d of %0d writes took effect", $realtime, taken, HELD_STEPS);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Flat pulses at PULSE_MIN_LEVEL and one above it on the quiet background, where the floor trains
  // to 0. A pulse must start only when its envelope exceeds the level, so the pulse at exactly the
  // level leaves the reports and the descriptor queue alone.
  localparam int MIN_LEVEL = 72;

  task automatic read_descriptor(input int index, output logic [63:0] word);
    reg_write_word(ADDR_DESC_ADDR, 32'(index));
    reg_read_word(ADDR_DESC_DATA_LO, word[31:0]);
    reg_read_word(ADDR_DESC_DATA_HI, word[63:32]);
  endtask

  task automatic test_minlevel();
    int above;
    int at_level;
    logic [63:0] head_word;
    logic [63:0] next_word;
    logic [63:0] value;
    watchdog_cycles = 150_000;
    $display("[%0t] flat pulses at PULSE_MIN_LEVEL %0d and one above", $realtime, MIN_LEVEL);
    directed_setup(1'b1, 32'h0FF);
    reg_write_word(ADDR_PULSE_MIN_LEVEL, MIN_LEVEL);
    start_traffic(traffic_gap());

    // Upper 12 bits of (128, 48) give 8^2 + 3^2 = 73, those of (96, 96) give 6^2 + 6^2 = 72
    pulse(5, TRAINING + 16, 8, SHAPE_FLAT, 128);
    pulses[pulses.size() - 1].quadrature = 48;
    above = pulses.size() - 1;
    pulse(2, TRAINING + 136, 8, SHAPE_FLAT, 96);
    at_level = pulses.size() - 1;
    if (envelope(5, pulses[above].first) != MIN_LEVEL + 1 || envelope(2, pulses[at_level].first) != MIN_LEVEL)
      fail($sformatf("bench envelopes %0d and %0d, expected %0d and %0d", envelope(5, pulses[above].first),
                     envelope(2, pulses[at_level].first), MIN_LEVEL + 1, MIN_LEVEL));

    // Commit only the pulse above the level, since the other must start nothing
    pulses[at_level].committed = 1'b1;
    commit_pulses();

    // Take the queue once the first descriptor is in and before the second pulse begins
    wait_sample(5, closing_sample(pulses[above].last) + 8);
    read_descriptor(0, head_word);
    read_descriptor(1, next_word);
    if (t_count[0] >= 4 * pulses[at_level].first)
      fail($sformatf("bench timing: queue read at n = %0d, after the pulse at n = %0d", t_count[0] / 4,
                     pulses[at_level].first));
    if (head_word !== pulses[above].descriptor)
      fail($sformatf("descriptor 0 is %h, expected %h for e = %0d", head_word, pulses[above].descriptor,
                     MIN_LEVEL + 1));
    $display("[%0t] descriptor 0 %h, word 1 %h before the pulse at the level", $realtime, head_word, next_word);

    // Wait past the judge of a pulse that the level should have stopped
    wait_reports(100_000, "pulse above PULSE_MIN_LEVEL");
    wait_sample(2, judge_sample(pulses[at_level].last) + 40);
    wait_cycles(200);
    read_descriptor(1, value);
    if (value !== next_word)
      fail($sformatf("descriptor 1 changed from %h to %h: a pulse with e = PULSE_MIN_LEVEL = %0d started",
                     next_word, value, MIN_LEVEL));
    $display("[%0t] %0d reports, descriptor 1 %h", $realtime, reports_received, value);
    read_descriptor(0, value);
    if (value !== head_word) fail($sformatf("descriptor 0 changed from %h to %h", head_word, value));
    final_checks(0);
    stop_traffic();
  endtask
