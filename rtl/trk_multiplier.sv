// Two-stage multiplier of a signed 16-bit value by an unsigned 16-bit gain.
module trk_multiplier (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic        [15:0] b,
  output logic signed [31:0] product          // a * b, two cycles after a and b
);

  logic signed [24:0] low_q;                  // a * b[7:0]
  logic signed [24:0] high_q;                 // a * b[15:8]

  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[7:0]});
    high_q <= a * $signed({1'b0, b[15:8]});
    product <= 32'(low_q) + (32'(high_q) <<< 8);
  end

endmodule
