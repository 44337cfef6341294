// Register stage on a partition bus, with reset on the valid and pulse bits only.
module trk_top_stage #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CONTROL_WIDTH-1:0] control_d,
  input  logic [DATA_WIDTH-1:0]    data_d,
  output logic [CONTROL_WIDTH-1:0] control_q,
  output logic [DATA_WIDTH-1:0]    data_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
    end else begin
      control_q <= control_d;
    end
  end

  // Payload bits are read only under their valid bit, so they carry no reset.
  always_ff @(posedge clk) begin
    data_q <= data_d;
  end

endmodule
