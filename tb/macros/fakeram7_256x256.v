module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:255];
  integer     word;

  // The whole word is written, and the read data are unknown after a write.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {256{1'bx}};
        end
      end
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
