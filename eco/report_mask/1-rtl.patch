diff -ru a/rtl/pulse_classifier.sv b/rtl/pulse_classifier.sv
--- a/rtl/pulse_classifier.sv
+++ b/rtl/pulse_classifier.sv
@@ -43,6 +43,8 @@
   output logic        report_valid,
   input  logic        report_ready,
   output logic [63:0] report_data,
+  input  logic [7:0]  report_mask,
+  output logic        report_masked,
   output logic        written_valid,
   output logic [2:0]  written_subband,
   output logic [7:0]  written_address,
@@ -229,6 +231,8 @@
     .report_valid     (report_valid),
     .report_ready     (report_ready),
     .report_data      (report_data),
+    .report_mask      (report_mask),
+    .report_masked    (report_masked),
     .label_valid      (tree_label_valid),
     .label_subband    (tree_label_subband),
     .label_address    (tree_label_address),
diff -ru a/rtl/radar_detector.sv b/rtl/radar_detector.sv
--- a/rtl/radar_detector.sv
+++ b/rtl/radar_detector.sv
@@ -100,6 +100,8 @@
   logic        report_ready;
   logic [63:0] report_data;
   logic        report_sent_pulse;
+  logic [7:0]  report_mask;
+  logic        report_masked;
   logic        written_valid;
   logic [2:0]  written_subband;
   logic [7:0]  written_address;
@@ -333,6 +335,8 @@
     .report_valid          (report_valid),
     .report_ready          (report_ready),
     .report_data           (report_data),
+    .report_mask           (report_mask),
+    .report_masked         (report_masked),
     .written_valid         (written_valid),
     .written_subband       (written_subband),
     .written_address       (written_address),
@@ -351,6 +355,7 @@
     .report_valid  (report_valid),
     .report_ready  (report_ready),
     .report_data   (report_data),
+    .report_masked (report_masked),
     .report_tdata  (report_tdata),
     .report_tvalid (report_tvalid),
     .report_tready (report_tready),
@@ -408,7 +413,7 @@
     .core_address          (core_address),
     .core_write_data       (core_write_data),
     .core_acknowledge      (core_acknowledge),
-    .core_read_data        (core_read_data),
+    .port_read_data        (core_read_data),
     .array_disable         (array_disable),
     .tree_hold             (tree_hold),
     .capture_trigger       (capture_trigger),
@@ -422,6 +427,7 @@
     .threshold_lte         (threshold_lte),
     .threshold_nr15        (threshold_nr15),
     .threshold_nr30        (threshold_nr30),
+    .report_mask           (report_mask),
     .reference_request     (reference_request),
     .reference_write       (reference_write),
     .reference_address     (reference_address),
diff -ru a/rtl/reg_bank.sv b/rtl/reg_bank.sv
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -9,7 +9,7 @@
   input  logic [15:0] core_address,
   input  logic [31:0] core_write_data,
   output logic        core_acknowledge,
-  output logic [31:0] core_read_data,
+  output logic [31:0] port_read_data,
 
   output logic        array_disable,
   output logic        tree_hold,
@@ -24,6 +24,7 @@
   output logic [15:0] threshold_lte,
   output logic [15:0] threshold_nr15,
   output logic [15:0] threshold_nr30,
+  output logic [7:0]  report_mask,
 
   output logic        reference_request,
   output logic        reference_write,
@@ -58,7 +59,10 @@
   input  logic        array_busy
 );
 
+  // The read mux keeps release 1.2's identifier, and the port's read data replaces its
+  // version field (ID reads 0x52534402).
   localparam logic [31:0] IDENTIFIER = 32'h5253_4401;
+  localparam logic [1:0]  VERSION    = 2'b10;
 
   localparam logic [15:0] ADDRESS_ID                  = 16'h0000;
   localparam logic [15:0] ADDRESS_CONTROL             = 16'h0001;
@@ -71,6 +75,7 @@
   localparam logic [15:0] ADDRESS_ARRAY_IDLE_MIN      = 16'h0008;
   localparam logic [15:0] ADDRESS_SYNC_DETECTS        = 16'h0009;
   localparam logic [15:0] ADDRESS_PREFIX_DETECTS      = 16'h000A;
+  localparam logic [15:0] ADDRESS_REPORT_MASK         = 16'h000B;
   localparam logic [15:0] ADDRESS_PULSE_THRESHOLD     = 16'h0018;
   localparam logic [15:0] ADDRESS_PULSE_MIN_LEVEL     = 16'h0019;
   localparam logic [15:0] ADDRESS_PREFIX_THRESHOLD    = 16'h001A;
@@ -111,6 +116,11 @@
   logic        descriptor_hit;
   logic        descriptor_high;
   logic [31:0] register_read_data;
+  logic [31:0] core_read_data;
+  logic        mask_write_address;
+  logic        mask_read_address;
+  logic        id_read_address;
+  logic        mask_write_strobe;
 
   logic [11:0] subband_config [8];
 
@@ -253,6 +263,49 @@
     end
   end
 
+  // Decode the ID and REPORT_MASK accesses as the access is taken
+  // The decodes load with access_address, from the held request, so that spare gates at the
+  // register port can make them.
+  always_ff @(posedge clk) begin
+    if (reset_local_q) begin
+      mask_write_address <= 1'b0;
+      mask_read_address  <= 1'b0;
+      id_read_address    <= 1'b0;
+    end else if (state == IDLE && request_sync) begin
+      mask_write_address <= core_write && core_address == ADDRESS_REPORT_MASK;
+      mask_read_address  <= !core_write && core_address == ADDRESS_REPORT_MASK;
+      id_read_address    <= !core_write && core_address == ADDRESS_ID;
+    end
+  end
+
+  // Write the report mask while the write is acknowledged
+  // The enable is registered at the bank, so that the mask loads from the cycle after the
+  // acknowledge rises, while access_data still holds the write.
+  always_ff @(posedge clk) begin
+    mask_write_strobe <= core_acknowledge && mask_write_address;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_local_q) begin
+      report_mask <= '0;
+    end else if (mask_write_strobe) begin
+      report_mask <= access_data[7:0];
+    end
+  end
+
+  // Give the register port the new registers' bits of the read data
+  // The port samples the read data only after the acknowledge, so the decodes and the mask are
+  // settled by then, and the path into the read data register keeps its timing.
+  always_comb begin
+    port_read_data = core_read_data;
+    if (id_read_address) begin
+      port_read_data[1:0] = VERSION;
+    end
+    if (mask_read_address) begin
+      port_read_data[7:0] = report_mask;
+    end
+  end
+
   // Select register read data
   always_comb begin
     register_read_data = '0;
diff -ru a/rtl/report_port.sv b/rtl/report_port.sv
--- a/rtl/report_port.sv
+++ b/rtl/report_port.sv
@@ -6,6 +6,7 @@
   input  logic        report_valid,
   output logic        report_ready,
   input  logic [63:0] report_data,
+  input  logic        report_masked,
   output logic [63:0] report_tdata,
   output logic        report_tvalid,
   input  logic        report_tready,
@@ -32,7 +33,9 @@
   logic        spare_valid;
 
   assign report_ready = queue_count != 3'd4;
-  assign push = report_valid && report_ready;
+  // Drop the reports of masked sub-bands at the queue's write
+  // The judge still sees report_ready alone, so a masked report waits for room like any other.
+  assign push = report_valid && !report_masked && report_ready;
   assign transfer = queue_count != 3'd0 && !spare_valid;
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/tree_walker.sv b/rtl/tree_walker.sv
--- a/rtl/tree_walker.sv
+++ b/rtl/tree_walker.sv
@@ -24,6 +24,8 @@
   output logic        report_valid,
   input  logic        report_ready,
   output logic [63:0] report_data,
+  input  logic [7:0]  report_mask,
+  output logic        report_masked,
   output logic        label_valid,
   output logic [2:0]  label_subband,
   output logic [7:0]  label_address,
@@ -211,4 +213,21 @@
     end
   end
 
+  // Look up the walk's sub-band in the mask, and keep the bit with the report
+  // The walk's sub-band is stable for the whole walk, so the registered lookup is ready at the
+  // send, and a metal change can make it with spare gates.
+  logic walk_masked;
+
+  always_ff @(posedge clk) begin
+    walk_masked <= report_mask[walk_subband];
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_local_q) begin
+      report_masked <= 1'b0;
+    end else if (send) begin
+      report_masked <= walk_masked;
+    end
+  end
+
 endmodule
