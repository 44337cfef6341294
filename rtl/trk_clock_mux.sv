// Test clock multiplexer that replaces a functional clock by the core clock in scan mode.
module trk_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic scan_mode,
  output logic clk
);

  // Library cells, so that case analysis on scan_mode cuts the unused clock.
  // Synthesis builds a written mux as a hazard-free gate whose consensus term
  // passes both clocks to the timer.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (functional_mode),
    .A2 (functional_clk),
    .B1 (scan_mode),
    .B2 (test_clk),
    .Y  (clk)
  );

endmodule
