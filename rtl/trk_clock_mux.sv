// Test clock multiplexer that replaces a functional clock by the core clock in scan mode.
module trk_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic scan_mode,
  output logic clk
);

  // scan_mode is static in both modes, so no glitch-free switch is needed
  assign clk = scan_mode ? test_clk : functional_clk;

endmodule
