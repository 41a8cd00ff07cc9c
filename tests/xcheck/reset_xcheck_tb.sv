// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES  = 8;
  localparam int RUN_CYCLES        = 3000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic [63:0]  report_tdata;
  logic         report_tvalid;
  logic [127:0] capture_tdata;
  logic [2:0]   capture_tuser;
  logic         capture_tvalid;
  logic         capture_tlast;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  logic core_checking = 1'b0;
  logic reg_checking = 1'b0;
  int   failures = 0;
  int   core_checks = 0;
  int   reg_checks = 0;

  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // Hold every input at a defined value
  radar_detector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_tdata  (128'd0),
    .ingress_tuser  (1'b0),
    .ingress_tvalid (1'b0),
    .report_tdata   (report_tdata),
    .report_tvalid  (report_tvalid),
    .report_tready  (1'b1),
    .capture_tdata  (capture_tdata),
    .capture_tuser  (capture_tuser),
    .capture_tvalid (capture_tvalid),
    .capture_tready (1'b1),
    .capture_tlast  (capture_tlast),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (1'b0),
    .scan_enable    (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Report the first few failures only
  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("reset_xcheck: %0t ps: %s", $time, message);
    end
  endtask

  // Check the core-side control outputs
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(report_tvalid)) fail($sformatf("report_tvalid is %b", report_tvalid));
      if ($isunknown(capture_tvalid)) fail($sformatf("capture_tvalid is %b", capture_tvalid));
      if ($isunknown(capture_tlast)) fail($sformatf("capture_tlast is %b", capture_tlast));
      if ($isunknown(capture_tuser)) fail($sformatf("capture_tuser is %b", capture_tuser));
      if (report_tvalid === 1'b1) fail("report_tvalid high without traffic");
      if (capture_tvalid === 1'b1) fail("capture_tvalid high without a trigger");
    end
  end

  // Check the register-side acknowledge
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_checks++;
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1) fail("reg_ack high without a request");
    end
  end

  // Apply both resets at their minimum length
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("reset_xcheck: both resets asserted from an unknown start");
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
        $display("reset_xcheck: rst_n released after %0d cycles of clk", CORE_RESET_CYCLES);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_checking = 1'b1;
        $display("reset_xcheck: reg_rst_n released after %0d cycles of reg_clk", REG_RESET_CYCLES);
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);

    // Note unknown data outputs without failing
    if ($isunknown(report_tdata)) $display("reset_xcheck: note: report_tdata holds unknown bits");
    if ($isunknown(capture_tdata)) $display("reset_xcheck: note: capture_tdata holds unknown bits");
    if ($isunknown(reg_rdata)) $display("reset_xcheck: note: reg_rdata holds unknown bits");
    if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));

    $display("reset_xcheck: %0d core and %0d register-side checks, %0d failures", core_checks, reg_checks, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
