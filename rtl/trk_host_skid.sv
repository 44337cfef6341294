// Two-entry skid buffer with a registered ready and a registered output word.
module trk_host_skid import trk_pkg::*; #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             in_ready_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;

  logic accept;
  logic out_free;
  logic skid_valid_next;

  assign accept = in_valid && in_ready_q;
  assign out_free = !out_valid_q || out_ready;

  // The skid entry fills only while the output word is stalled, and empties
  // into the output register as soon as that word leaves.
  always_comb begin
    skid_valid_next = skid_valid_q;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // CONTROL
  // in_ready stays low in the first cycle after reset, so no word is taken
  // before the downstream logic has left reset as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      in_ready_q <= !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (out_free) begin
        out_valid_q <= skid_valid_q || accept;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
    if (!skid_valid_q) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
