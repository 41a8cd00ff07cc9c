// Scan clock select

module scan_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // Build the mux from named cells
  // The constraints disable the unused clock arc of u_select in each mode by name, because case
  // analysis on scan_mode alone leaves both clocks on the register-port flip-flops.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (functional_clk),
    .B2 (functional_mode),
    .Y  (clk_out)
  );

endmodule
