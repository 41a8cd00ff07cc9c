// Macro clock monitor

`timescale 1ns / 1ps

module macro_clock_monitor (
  input logic clk,
  input logic ce_in
);

  longint edges = 0;
  longint enabled_edges = 0;
  longint idle_cycles = 0;

  // Check every edge at the clock pin against the enable
  // Sample ce_in on the macro's own clock pin, as the model does, because the gated edge and the
  // flops that drive ce_in change in one time step; the active region still holds the old enable.
  always @(posedge clk) begin
    edges++;
    if (ce_in === 1'b1) enabled_edges++;
    else if (radar_detector_tb.scan_enable !== 1'b1)
      $error("clock edge at %0.3f ns with ce_in %b and scan_enable %b", $realtime, ce_in,
             radar_detector_tb.scan_enable);
  end

  // Count cycles of the core clock that must not reach the macro
  always @(posedge radar_detector_tb.clk)
    if (radar_detector_tb.rst_n && ce_in === 1'b0 && radar_detector_tb.scan_enable === 1'b0) idle_cycles++;

  // Report the counts, and fail a macro that the run never left idle
  final begin
    $display("macro clock monitor: %m: %0d edges, %0d with ce_in, %0d idle cycles", edges, enabled_edges,
             idle_cycles);
    if (idle_cycles == 0) $error("no idle cycle out of reset, so the clock gate went untested");
  end

endmodule

// Attach a monitor to each macro model
bind fakeram_256x64 macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram_256x128 macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram7_64x28 macro_clock_monitor u_clock_monitor (.clk(clk), .ce_in(ce_in));
