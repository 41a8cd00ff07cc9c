// Held access monitor

`timescale 1ns / 1ps

module held_access_monitor (
  input logic        clk,
  input logic        request_seen,
  input logic        write,
  input logic [15:0] address,
  input logic [31:0] write_data
);

  logic [48:0] held_q;
  logic        seen_q = 1'b0;

  // Compare the held access at every core clock edge while the bank's synchronizer shows a request.
  // The bank takes the buses on such an edge, so a change there can give it a mix of two accesses.
  always @(posedge clk) begin
    if (radar_detector_tb.scan_shift !== 1'b1 && (request_seen === 1'b1 || seen_q === 1'b1)
        && {write, address, write_data} !== held_q)
      $error("held access changed from %h to %h at %0.3f ns while the core saw the request", held_q,
             {write, address, write_data}, $realtime);
    held_q <= {write, address, write_data};
    seen_q <= request_seen;
  end

endmodule

// Watch the held buses where the bank takes them. A netlist has no reg_bank module, and there
// the bind attaches nothing.
bind reg_bank held_access_monitor u_held_access_monitor (
  .clk          (clk),
  .request_seen (request_sync),
  .write        (core_write),
  .address      (core_address),
  .write_data   (core_write_data)
);
