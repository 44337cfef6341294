module trk_engine
  import trk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [511:0] context_in,
  input  logic         active_in,
  input  logic         sample_valid,
  input  logic [15:0]  sample,
  input  logic         block_invalid,
  output logic         done,
  output logic [511:0] context_out,
  output logic         refill_valid,
  output logic [7:0]   refill_block,
  output logic         epoch_ahead,
  output logic         dump_valid,
  output logic [287:0] dump_data,
  output logic         dump_invalid
);

  // Stand-in for the channel engine with the same slot timing. Word 2 of the
  // context steers it: bit 13 asks for a refill at the end of the slot,
  // bit 27 dumps at cycle [26:21] + 2 and bit 28 dumps again three cycles
  // later. Word 0 counts runs, word 3 takes a hash of the samples and word 6
  // counts runs on invalid blocks. The slot timing is checked here.

  logic         running_q;
  logic [6:0]   cycle_q;
  logic [511:0] context_q;
  logic         active_q;
  logic [31:0]  hash_q;
  logic         invalid_q;
  logic         done_q;
  logic         refill_q;
  logic         dump_q;
  logic [7:0]   dump_count_q;
  logic [6:0]   first_dump;
  logic         second_dump;

  assign first_dump = 7'(context_q[64*2+21 +: 6]) + 7'd2;
  assign second_dump = context_q[64*2+28];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      cycle_q <= '0;
      done_q <= 1'b0;
      refill_q <= 1'b0;
      dump_q <= 1'b0;
      dump_count_q <= '0;
    end else begin
      done_q <= running_q && cycle_q == 7'd67;
      refill_q <= running_q && cycle_q == 7'd67 && active_q && context_q[64*2+13];
      dump_q <= running_q && active_q && context_q[64*2+27]
        && (cycle_q + 7'd1 == first_dump || (second_dump && cycle_q + 7'd1 == first_dump + 7'd3));
      if (dump_q) begin
        dump_count_q <= dump_count_q + 8'd1;
      end
      if (start) begin
        running_q <= 1'b1;
        cycle_q <= 7'd1;
        context_q <= context_in;
        active_q <= active_in;
        hash_q <= '0;
        invalid_q <= block_invalid;
      end else if (running_q) begin
        cycle_q <= cycle_q + 7'd1;
        if (cycle_q == 7'd67) begin
          running_q <= 1'b0;
        end
        if (cycle_q >= 7'd1 && cycle_q <= 7'd64) begin
          if (sample_valid !== 1'b1) begin
            $error("stub engine: no sample in slot cycle %0d", cycle_q);
          end
          if (block_invalid !== invalid_q) begin
            $error("stub engine: block_invalid changed in slot cycle %0d", cycle_q);
          end
          hash_q <= hash_q * 32'd31 + 32'(sample);
        end else if (sample_valid !== 1'b0) begin
          $error("stub engine: sample_valid in slot cycle %0d", cycle_q);
        end
      end else if (sample_valid !== 1'b0) begin
        $error("stub engine: sample_valid while idle");
      end
    end
  end

  assign done = done_q;
  assign refill_valid = refill_q;
  assign refill_block = context_q[7:0];
  assign epoch_ahead = dump_q;
  assign dump_valid = dump_q;
  assign dump_invalid = invalid_q;
  assign dump_data = {~hash_q, ~context_q[63:0], 32'(dump_count_q), context_q[64*5 +: 64], hash_q, context_q[63:0]};

  always_comb begin
    context_out = context_q;
    if (active_q) begin
      context_out[63:0] = context_q[63:0] + 64'd1;
      context_out[64*3 +: 64] = {32'd0, hash_q};
      context_out[64*6 +: 64] = context_q[64*6 +: 64] + 64'(invalid_q);
      // words 1 and 7 are given back changed, so that a write-back of them shows
      context_out[64*1 +: 64] = ~context_q[64*1 +: 64];
      context_out[64*7 +: 64] = ~context_q[64*7 +: 64];
    end
  end

endmodule
