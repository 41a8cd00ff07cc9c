--- a/design.json
+++ b/design.json
@@ -81,14 +81,14 @@
       "+test=registers",
       "+test=resets +seed=7",
       "+test=burst+backpressure",
-      "+test=capture",
+      "+test=capture+mask",
       "+test=tone",
       "+test=offcentre",
       "+test=looptree+longpulse",
       "+test=nearfloor",
       "+test=refreeze+wordend",
-      "+test=resetlength",
-      "+test=scanmode"
+      "+test=resetlength+maskfull",
+      "+test=scanmode+maskflow"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/radar_detector_tb.sv
+++ b/tb/radar_detector_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [15:0] ADDR_ARRAY_IDLE_MIN     = 16'h0008;
   localparam logic [15:0] ADDR_SYNC_DETECTS       = 16'h0009;
   localparam logic [15:0] ADDR_PREFIX_DETECTS     = 16'h000A;
+  localparam logic [15:0] ADDR_REPORT_MASK        = 16'h000B;
   localparam logic [15:0] ADDR_SUBBAND_CONFIG     = 16'h0010;
   localparam logic [15:0] ADDR_PULSE_THRESHOLD    = 16'h0018;
   localparam logic [15:0] ADDR_PULSE_MIN_LEVEL    = 16'h0019;
@@ -29,7 +30,7 @@
   localparam logic [15:0] ADDR_REFERENCE          = 16'h1000;
   localparam logic [15:0] ADDR_TREE               = 16'h1100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5253_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5253_4402;
   localparam logic [31:0] CONTROL_ARRAY_DISABLE = 32'h1;
   localparam logic [31:0] CONTROL_TREE_HOLD = 32'h2;
 
@@ -951,13 +952,13 @@
     return 1'b1;
   endfunction
 
-  function automatic bit case_present(input string name);
-    return file_exists({"tests/cases/", name, "/meta.hex"});
+  function automatic bit case_present(input string name, input string root = "tests/cases/");
+    return file_exists({root, name, "/meta.hex"});
   endfunction
 
-  task automatic load_case(input string name);
+  task automatic load_case(input string name, input string root = "tests/cases/");
     string path;
-    case_dir = {"tests/cases/", name};
+    case_dir = {root, name};
     $display("[%0t] loading %s", $realtime, case_dir);
     foreach (case_meta[k]) case_meta[k] = '0;
     $readmemh({case_dir, "/meta.hex"}, case_meta);
@@ -1312,6 +1313,9 @@
         "wordend": test_wordend();
         "resetlength": test_resetlength();
         "scanmode": test_scanmode();
+        "mask": test_mask();
+        "maskfull": test_maskfull();
+        "maskflow": test_maskflow();
         default: fail($sformatf("unknown test %s", test_list[k]));
       endcase
     end
--- a/tb/radar_detector_tests.sv
+++ b/tb/radar_detector_tests.sv
@@ -157,6 +157,7 @@
     rw.push_back('{ADDR_SYNC_THRESHOLD_NR15, 32'hFFFF, 32'h400, "SYNC_THRESHOLD_NR15"});
     rw.push_back('{ADDR_SYNC_THRESHOLD_NR30, 32'hFFFF, 32'h200, "SYNC_THRESHOLD_NR30"});
     rw.push_back('{ADDR_DESC_ADDR, 32'hFF, 32'h0, "DESC_ADDR"});
+    rw.push_back('{ADDR_REPORT_MASK, 32'hFF, 32'h0, "REPORT_MASK"});
     foreach (rw[k]) check_reg(rw[k].address, rw[k].reset, rw[k].name);
 
     // Read and write every field; bits outside the fields read 0
@@ -190,7 +191,7 @@
 
     // Unlisted addresses read 0 and write nothing
     $display("[%0t] unlisted addresses", $realtime);
-    unlisted = '{16'h000B, 16'h000C, 16'h000F, 16'h001E, 16'h001F, 16'h0023,
+    unlisted = '{16'h000C, 16'h000F, 16'h001E, 16'h001F, 16'h0023,
                  16'h0024, 16'h003F, 16'h0040, 16'h0100, 16'h0FFF, 16'h1140, 16'h11FF, 16'h1200,
                  16'h2000, 16'h4000, 16'h8000, 16'hFFFF};
     foreach (unlisted[k]) reg_write_word(unlisted[k], 32'hFFFF_FFFF);
@@ -1499,3 +1500,304 @@
     if (value == 9) fail("PREFIX_DETECTS 9 from a marker with scan_enable high, as in mode func: the clock gates ignore it");
     stop_traffic();
   endtask
+
+  //--------------------------------------------------------------------------------------------------
+  // Report mask on a case of the model with sub-bands 2, 3 and 5 masked, under random back-pressure
+  // on both streams. The reports are the model's reports of the other sub-bands in order, and the
+  // kept pulse of sub-band 3 still gives its capture packet.
+  localparam string ECO_CASES = "build/eco/source/tests/cases/";
+
+  task automatic test_mask();
+    logic [31:0] mask;
+    watchdog_cycles = 300_000;
+    if (!case_present("mask", ECO_CASES)) begin
+      fail({ECO_CASES, "mask/meta.hex is missing"});
+      return;
+    end
+
+    // Keep the mask over reg_rst_n, clear it with rst_n
+    $display("[%0t] REPORT_MASK over both resets", $realtime);
+    check_reg(ADDR_REPORT_MASK, 0, "REPORT_MASK after the core reset");
+    reg_write_word(ADDR_REPORT_MASK, 32'hFFFF_FFA5);
+    check_reg(ADDR_REPORT_MASK, 32'hA5, "REPORT_MASK after a write of FFFFFFA5");
+    repeat (3) @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    #(port_reset_minimum_ns);
+    reg_rst_n = 1'b1;
+    check_reg(ADDR_REPORT_MASK, 32'hA5, "REPORT_MASK after reg_rst_n");
+    core_reset(core_reset_cycles());
+    wait_cycles(12);
+    check_reg(ADDR_REPORT_MASK, 0, "REPORT_MASK after rst_n");
+
+    // Run the case with both streams stalling
+    load_case("mask", ECO_CASES);
+    mask = case_meta[10];
+    $display("[%0t] REPORT_MASK %h from the case", $realtime, mask);
+    report_ready_mode = 2;
+    capture_ready_mode = 2;
+    run_case();
+    report_ready_mode = 0;
+    capture_ready_mode = 0;
+
+    // Compare the counters
+    check_reg(ADDR_REPORT_MASK, mask, "REPORT_MASK at the end of the case");
+    check_reg(ADDR_REPORT_COUNT, reports_received, "REPORT_COUNT with the mask");
+    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS with the mask");
+    check_reg(ADDR_STATUS, 0, "STATUS after the case");
+    $display("[%0t] mask: %0d of %0d reports and %0d of %0d capture packets", $realtime, reports_received,
+             case_meta[2], packets_received, case_meta[5]);
+    if (reports_received != int'(case_meta[2]))
+      fail($sformatf("%0d reports received with the mask, expected %0d", reports_received, case_meta[2]));
+    if (packets_received != int'(case_meta[5]))
+      fail($sformatf("%0d capture packets received with the mask, expected %0d", packets_received, case_meta[5]));
+  endtask
+
+  //--------------------------------------------------------------------------------------------------
+  // All eight bits masked while report_tready is low. The six reports in the queue and the skid
+  // buffer and the one that the walker formed before the write are sent, and every report formed
+  // later is dropped once there is room. Then sub-bands 2, 4 and 7 alone are masked and the stream
+  // is held again, so that reports of both kinds meet a full queue. Their intervals reach back to
+  // the masked pulses, which the judge must have taken.
+  task automatic test_maskfull();
+    localparam logic [7:0] PARTIAL = 8'h94;
+    logic [31:0] value;
+    logic [63:0] wanted [$];
+    logic [63:0] sent [$];
+    int first_end [8];
+    int second_end [6];
+    int third_end [16];
+    int cycles;
+    watchdog_cycles = 200_000;
+    $display("[%0t] all eight bits masked with report_tready low", $realtime);
+    directed_setup(1'b1, 32'h0FF);
+    free_streams = 1'b1;
+    reports_taken.delete();
+    report_ready_mode = 1;
+    start_traffic(traffic_gap());
+
+    // Schedule eight pulses for the port and the judge, six for the full mask and sixteen after it
+    for (int sb = 0; sb < 8; sb++) begin
+      pulse(sb, 20 + 6 * sb, 3);
+      first_end[sb] = 23 + 6 * sb;
+    end
+    for (int sb = 0; sb < 6; sb++) begin
+      pulse(sb, 66 + 3 * sb, 1);
+      second_end[sb] = 67 + 3 * sb;
+    end
+    for (int sb = 0; sb < 8; sb++) begin
+      pulse(sb, 96 + sb, 1);
+      pulse(sb, 110 + sb, 1);
+      third_end[sb] = 97 + sb;
+      third_end[8 + sb] = 111 + sb;
+    end
+    commit_pulses();
+    foreach (expected[k]) wanted.push_back(expected[k].word);
+    expected.delete();
+    reports_expected_total = 0;
+
+    // Set the mask with the seventh report formed and waiting
+    wait_sample(6, judge_sample(first_end[6]) + 4);
+    if (reports_taken.size() != 0) fail("a report moved while report_tready was low");
+    reg_write_word(ADDR_REPORT_MASK, 32'hFF);
+    if (t_count[1] / 4 >= judge_sample(first_end[7]) - 2)
+      fail("bench timing: the eighth pulse was judged before the mask was set");
+    $display("[%0t] REPORT_MASK FF at n = %0d", $realtime, t_count[0] / 4);
+
+    // Check that the judge waits behind the full queue
+    wait_sample(5, judge_sample(second_end[5]) + 4);
+    reg_read_word(ADDR_STATUS, value);
+    $display("[%0t] STATUS %h with report_tready low and every bit masked", $realtime, value);
+    if (value[16:8] < 22 || value[16:8] > 24)
+      fail($sformatf("STATUS shows %0d descriptors queued behind the full queue, expected 22 to 24", value[16:8]));
+    if (reports_taken.size() != 0) fail("a report moved while report_tready was low");
+
+    // Let one beat out, so that the seventh report fills the queue and the eighth, masked, meets it
+    @(posedge clk);
+    report_ready_mode = 0;
+    @(posedge clk);
+    report_ready_mode = 1;
+    wait_cycles(200);
+    reg_read_word(ADDR_STATUS, value);
+    $display("[%0t] STATUS %h with a masked report at the full queue", $realtime, value);
+    if (value[16:8] < 21 || value[16:8] > 23)
+      fail($sformatf("STATUS shows %0d descriptors queued with a masked report at the full queue, expected 21 to 23",
+                     value[16:8]));
+    if (reports_taken.size() != 1) fail($sformatf("%0d reports moved for one cycle of report_tready", reports_taken.size()));
+
+    // Release the stream
+    report_ready_mode = 2;
+    wait_cycles(600);
+    reg_read_word(ADDR_STATUS, value);
+    if (value[16:8] != 16)
+      fail($sformatf("STATUS shows %0d descriptors queued after the release, expected the last 16", value[16:8]));
+    $display("[%0t] %0d reports after the release", $realtime, reports_taken.size());
+
+    // Mask part of the sub-bands and hold the stream before the last sixteen
+    reg_write_word(ADDR_REPORT_MASK, 32'(PARTIAL));
+    report_ready_mode = 1;
+    if (t_count[0] / 4 >= judge_sample(third_end[0]) - 2)
+      fail("bench timing: the last pulses were judged before the partial mask was set");
+    wait_sample(7, judge_sample(third_end[15]) + 4);
+
+    // Let single beats out, two cycles apart, then about one in 32 cycles. The modes change on the
+    // rising edge, so that the monitor takes each one at the falling edge that follows.
+    for (int k = 0; k < 7; k++) sent.push_back(wanted[k]);
+    for (int k = 14; k < 30; k++) if (!PARTIAL[wanted[k][55:53]]) sent.push_back(wanted[k]);
+    for (int k = 0; k < 4; k++) begin
+      @(posedge clk);
+      report_ready_mode = k % 2;
+    end
+    cycles = 0;
+    while (reports_taken.size() < sent.size() && cycles < 20_000) begin
+      @(posedge clk);
+      report_ready_mode = $urandom_range(0, 31) == 0 ? 0 : 1;
+      cycles++;
+    end
+    report_ready_mode = 0;
+    wait_cycles(600);
+
+    // Compare the reports sent
+    $display("[%0t] %0d reports with REPORT_MASK %h", $realtime, reports_taken.size(), PARTIAL);
+    if (reports_taken.size() != sent.size())
+      fail($sformatf("%0d reports sent, expected the 7 formed before the mask and %0d of the last 16",
+                     reports_taken.size(), sent.size() - 7));
+    foreach (reports_taken[k]) begin
+      if (k >= sent.size()) break;
+      if (reports_taken[k] != sent[k])
+        fail($sformatf("report %0d is %h (%s), expected %h (%s)", k, reports_taken[k], report_fields(reports_taken[k]),
+                       sent[k], report_fields(sent[k])));
+    end
+    check_reg(ADDR_REPORT_COUNT, reports_taken.size(), "REPORT_COUNT after the masked reports");
+    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS after the masked reports");
+    check_reg(ADDR_STATUS, 0, "STATUS after the masked reports");
+    free_streams = 1'b0;
+    reports_received = 0;
+    stop_traffic();
+  endtask
+
+  //--------------------------------------------------------------------------------------------------
+  // REPORT_MASK written while reports flow under random back-pressure. A masked report that stands
+  // at the pins during the write must still be sent, and no masked report formed after the write
+  // may be. Which other reports were formed before the write is left to timing, so the check asks
+  // only that a masked sub-band loses its reports from one point on and that at most seven of them,
+  // six in the queue and the skid buffer and one at the walker, leave after the write.
+  typedef struct {
+    logic [63:0] word;
+    int ready_sample;
+    bit masked;
+    bit present;
+    int position;
+  } flow_report_t;
+
+  task automatic test_maskflow();
+    localparam logic [7:0] MASK = 8'h96;
+    flow_report_t flow [$];
+    flow_report_t entry;
+    logic [63:0] held;
+    int held_index;
+    int ack_sample [2];
+    int next;
+    int dropped_from;
+    int judged_late;
+    watchdog_cycles = 200_000;
+    $display("[%0t] REPORT_MASK %h written while reports flow", $realtime, MASK);
+    directed_setup(1'b1, 32'h0FF);
+    free_streams = 1'b1;
+    reports_taken.delete();
+    report_ready_mode = 2;
+    start_traffic(traffic_gap());
+
+    // Schedule six rounds over the sub-bands and one pulse after the mask
+    for (int round = 0; round < 6; round++)
+      for (int sb = 0; sb < 8; sb++) pulse(sb, 20 + 16 * round + 2 * sb, 2);
+    pulse(7, 140, 2);
+    commit_pulses();
+    foreach (expected[k]) begin
+      entry.word = expected[k].word;
+      entry.ready_sample = judge_sample(int'(entry.word[20:0]) + int'(entry.word[48:37])) - 2;
+      entry.masked = MASK[entry.word[55:53]] && k < expected.size() - 1;
+      entry.present = 1'b0;
+      entry.position = -1;
+      flow.push_back(entry);
+    end
+    expected.delete();
+    reports_expected_total = 0;
+
+    // Hold a masked report at the pins
+    while (reports_taken.size() < 12) @(negedge clk);
+    held_index = -1;
+    while (held_index < 0 && reports_taken.size() < 40) begin
+      report_ready_mode = 2;
+      while (!(report_tvalid && MASK[report_tdata[55:53]]) && reports_taken.size() < 40) @(negedge clk);
+      report_ready_mode = 1;
+      wait_cycles(2);
+      if (report_tvalid && MASK[report_tdata[55:53]]) begin
+        held = report_tdata;
+        held_index = reports_taken.size();
+      end
+    end
+    if (held_index < 0) fail("bench timing: no report of a masked sub-band stood at the pins");
+
+    // Write the mask, then let the stream go on
+    reg_write_word(ADDR_REPORT_MASK, 32'(MASK));
+    for (int g = 0; g < 2; g++) ack_sample[g] = t_count[g] / 4;
+    report_ready_mode = 2;
+    $display("[%0t] REPORT_MASK %h written at n = %0d with report %0d held at the pins", $realtime, MASK,
+             ack_sample[0], held_index);
+
+    // Clear the mask before the last pulse
+    wait_sample(7, flow[flow.size() - 2].ready_sample + 6);
+    wait_cycles(600);
+    reg_write_word(ADDR_REPORT_MASK, 32'h0);
+    if (t_count[1] / 4 >= flow[flow.size() - 1].ready_sample)
+      fail("bench timing: the last pulse was judged before the mask was cleared");
+    wait_sample(7, flow[flow.size() - 1].ready_sample + 6);
+    wait_cycles(600);
+
+    // Place the reports in pulse order
+    next = 0;
+    foreach (reports_taken[k]) begin
+      while (next < flow.size() && flow[next].word != reports_taken[k]) next++;
+      if (next == flow.size()) begin
+        fail($sformatf("report %0d, %h (%s), is out of order or not expected", k, reports_taken[k],
+                       report_fields(reports_taken[k])));
+        break;
+      end
+      flow[next].present = 1'b1;
+      flow[next].position = k;
+      next++;
+    end
+
+    // Check the held report, the unmasked ones and where the masked ones stop
+    if (held_index >= 0 && (held_index >= reports_taken.size() || reports_taken[held_index] != held))
+      fail($sformatf("report %h (%s) stood at the pins during the write and was not the next one sent", held,
+                     report_fields(held)));
+    dropped_from = flow.size();
+    judged_late = 0;
+    foreach (flow[k]) begin
+      if (!flow[k].masked && !flow[k].present)
+        fail($sformatf("no report %h (%s) of an unmasked sub-band", flow[k].word, report_fields(flow[k].word)));
+      if (flow[k].masked && !flow[k].present && dropped_from == flow.size()) dropped_from = k;
+      if (flow[k].masked && flow[k].present && k > dropped_from)
+        fail($sformatf("report %h (%s) sent after an earlier masked report was dropped", flow[k].word,
+                       report_fields(flow[k].word)));
+      if (flow[k].masked && flow[k].ready_sample > ack_sample[flow[k].word[55]]) begin
+        judged_late++;
+        if (flow[k].present)
+          fail($sformatf("report %h (%s) judged after the mask write was sent", flow[k].word,
+                         report_fields(flow[k].word)));
+      end
+      if (flow[k].masked && flow[k].present && flow[k].position >= held_index + 7)
+        fail($sformatf("report %h (%s) of a masked sub-band left as beat %0d after the write, beyond the seven formed",
+                       flow[k].word, report_fields(flow[k].word), flow[k].position - held_index + 1));
+    end
+    if (judged_late == 0) fail("bench timing: no report of a masked sub-band was judged after the write");
+    $display("[%0t] %0d reports of %0d, masked ones lost from report %0d, %0d judged after the write", $realtime,
+             reports_taken.size(), flow.size(), dropped_from, judged_late);
+    check_reg(ADDR_REPORT_COUNT, reports_taken.size(), "REPORT_COUNT after the mask write");
+    check_reg(ADDR_DESC_DROPS, 0, "DESC_DROPS after the mask write");
+    check_reg(ADDR_STATUS, 0, "STATUS after the mask write");
+    free_streams = 1'b0;
+    reports_received = 0;
+    stop_traffic();
+  endtask
