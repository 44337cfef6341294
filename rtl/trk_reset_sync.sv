// Reset synchronizer giving a synchronous active-low reset in one clock domain.
module trk_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // No ASAP7 scan flop has an asynchronous clear, so assertion also waits
  // for two edges of clk, which must run during reset.
  always_ff @(posedge clk) begin
    stage1_q <= raw_rst_n;
    stage2_q <= stage1_q;
  end

  // Held released in scan mode so that shift is not disturbed
  assign rst_n = stage2_q | scan_mode;

endmodule
