// Sample writer that places each popped sample in the sample buffer and tracks the ring of blocks.
module trk_lane_writer
  import trk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // POPPED SAMPLE
  input  logic                   pop,
  input  logic                   sample_good,
  input  logic [15:0]            sample,
  input  logic                   sample_epoch,

  // SAMPLE BUFFER WRITE PORT
  output logic                   write_enable,
  output logic [5:0]             write_address,
  output logic [63:0]            write_data,
  output logic [63:0]            write_mask,

  // BLOCK RING
  output logic [RING_BLOCKS-1:0] block_pending,   // written in full, not yet run to its end
  output logic [RING_BLOCKS-1:0] block_invalid,
  input  logic                   release_valid,   // the engines have finished a block
  input  logic [1:0]             release_block,

  // STATUS
  output logic                   sts_epoch,
  output logic                   sts_overrun
);

  logic [7:0] position_q;                          // {block, sample}
  logic [1:0] block;
  logic       first_sample;
  logic       last_sample;

  assign block = position_q[7:6];
  assign first_sample = position_q[5:0] == 6'd0;
  assign last_sample = position_q[5:0] == 6'(BLOCK_SAMPLES - 1);

  // BUFFER WRITE
  // Each sample is written alone through the mask, four samples to a word.
  assign write_enable = pop;
  assign write_address = position_q[7:2];
  assign write_data = {4{sample}};
  assign write_mask = 64'hFFFF << {position_q[1:0], 4'd0};

  // RING STATE
  logic [RING_BLOCKS-1:0] pending_q;
  logic [RING_BLOCKS-1:0] invalid_q;
  logic                   epoch_q;
  logic                   overrun_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      pending_q <= '0;
      invalid_q <= '0;
      epoch_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      epoch_q <= pop && sample_good && sample_epoch;
      overrun_q <= pop && first_sample && pending_q[block];
      for (int index = 0; index < RING_BLOCKS; index++) begin
        if (pop && last_sample && block == 2'(index)) begin
          pending_q[index] <= 1'b1;
        end else if (release_valid && release_block == 2'(index)) begin
          pending_q[index] <= 1'b0;
        end
      end
      if (pop) begin
        position_q <= position_q + 8'd1;
        invalid_q[block] <= (!first_sample && invalid_q[block]) || !sample_good;
      end
    end
  end

  assign block_pending = pending_q;
  assign block_invalid = invalid_q;
  assign sts_epoch = epoch_q;
  assign sts_overrun = overrun_q;

endmodule
