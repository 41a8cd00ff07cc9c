// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  parameter integer CHAINS = 8;
  localparam integer MAX_LENGTH = 65536;
  localparam integer HISTORY = 2 * MAX_LENGTH + 256;
  localparam integer MAX_ERRORS = 10;
  localparam real CLK_PERIOD = 10.0;
  localparam real REG_CLK_PERIOD = 5.0;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
  reg scan_mode = 1'b1;
  reg scan_enable = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire capture_tlast;
  wire capture_tvalid;
  wire [127:0] capture_tdata;
  wire [2:0] capture_tuser;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire report_tvalid;
  wire [63:0] report_tdata;

  // Hold the functional inputs idle
  radar_detector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_tdata  (128'd0),
    .ingress_tuser  (1'b0),
    .ingress_tvalid (1'b0),
    .report_tdata   (report_tdata),
    .report_tvalid  (report_tvalid),
    .report_tready  (1'b0),
    .capture_tdata  (capture_tdata),
    .capture_tuser  (capture_tuser),
    .capture_tvalid (capture_tvalid),
    .capture_tready (1'b0),
    .capture_tlast  (capture_tlast),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run clk at 100 MHz and reg_clk on its own phase
  // reg_clk keeps running, so that a scan clock mux that let it through would corrupt the shift.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  integer run_left [0:CHAINS-1];
  reg run_bit [0:CHAINS-1];
  reg history [0:CHAINS*HISTORY-1];
  integer errors [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer longest;
  integer pattern_length;
  integer edges;
  integer edge_count;
  integer chain;
  integer value;
  string plusarg;
  integer total_errors;
  integer total_unknowns;
  reg bit_in;
  reg expected;

  // Pick the bit that enters a chain before a given edge
  // Each chain starts with its own phase of 0011, goes on with pseudo-random bits and then with
  // runs of 1 to 64 equal bits. The runs keep the functional logic from toggling at every edge,
  // which sets the simulation time, and their edges still show a chain one flop short or long.
  function next_bit(input integer index, input integer edge_number);
    begin
      lfsr[index] = {lfsr[index][30:0], lfsr[index][31] ^ lfsr[index][21] ^ lfsr[index][1] ^ lfsr[index][0]};
      if (edge_number <= 64) begin
        next_bit = ((edge_number + index) >> 1) & 1;
      end else if (edge_number <= 192) begin
        next_bit = lfsr[index][0];
      end else begin
        if (run_left[index] == 0) begin
          run_bit[index] = ~run_bit[index];
          run_left[index] = 1 + lfsr[index][5:0];
        end
        run_left[index] = run_left[index] - 1;
        next_bit = run_bit[index];
      end
    end
  endfunction

  initial begin
    // Read the chain lengths and inversion counts
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      plusarg = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        $fatal(1, "scan_shift: FAIL no +length%0d", chain);
      end
      length[chain] = value;
      plusarg = $sformatf("inversions%0d=%%d", chain);
      if (!$value$plusargs(plusarg, value)) begin
        $fatal(1, "scan_shift: FAIL no +inversions%0d", chain);
      end
      parity[chain] = value % 2;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: FAIL chain %0d length %0d is out of range", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      run_left[chain] = 0;
      run_bit[chain] = 1'b0;
      errors[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end

    // Flush a pattern longer than the longest chain, then shift it out
    pattern_length = longest + 128;
    edges = pattern_length + longest;
    $display("scan_shift: %0d chains up to %0d flops, %0d bits each, %0d clock edges", CHAINS, longest,
             pattern_length, edges);
    $fflush;

    for (edge_count = 1; edge_count <= edges; edge_count = edge_count + 1) begin
      // Drive scan_in in the low phase
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit_in = (edge_count <= pattern_length) ? next_bit(chain, edge_count) : 1'b0;
        history[chain * HISTORY + edge_count] = bit_in;
        scan_in[chain] = bit_in;
      end

      // Compare scan_out before the edge with the bit that entered length edges earlier
      #(CLK_PERIOD / 2 - 0.5);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (edge_count > length[chain] && edge_count - length[chain] <= pattern_length) begin
          expected = history[chain * HISTORY + edge_count - length[chain]] ^ parity[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknowns[chain] = unknowns[chain] + 1;
          end
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= MAX_ERRORS) begin
              $display("scan_shift: mismatch on scan_out[%0d] before edge %0d, bit %0d: %b, expected %b",
                       chain, edge_count, edge_count - length[chain], scan_out[chain], expected);
            end
          end
        end
      end

      if (edge_count % 500 == 0) begin
        total_errors = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) total_errors = total_errors + errors[chain];
        $display("scan_shift: edge %0d of %0d, %0d mismatches", edge_count, edges, total_errors);
        $fflush;
      end
    end

    // Report each chain
    total_errors = 0;
    total_unknowns = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan_shift: chain %0d, length %0d, inversion parity %0d, %0d bits compared, %0d mismatches, %0d unknown",
               chain, length[chain], parity[chain], compared[chain], errors[chain], unknowns[chain]);
      total_errors = total_errors + errors[chain];
      total_unknowns = total_unknowns + unknowns[chain];
      if (compared[chain] != pattern_length) total_errors = total_errors + 1;
    end
    if (total_errors != 0 || total_unknowns != 0) begin
      $fatal(1, "scan_shift: FAIL %0d mismatches, %0d unknown", total_errors, total_unknowns);
    end
    $display("scan_shift: PASS %0d chains shifted %0d bits each", CHAINS, pattern_length);
    $finish;
  end

endmodule
