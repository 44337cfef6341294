module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0] raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0] waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer    word;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Both ports run on one clock in this design. A read of the word that the
  // write port writes at the same edge is a design fault and returns x.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
