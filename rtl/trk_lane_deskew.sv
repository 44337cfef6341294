// Deskew status registers and pop registers of one lane.
module trk_lane_deskew
  import trk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TOP
  output logic        dsk_ready,
  output logic        dsk_epoch,
  output logic [5:0]  dsk_level,
  output logic        dsk_up,
  input  logic        dsk_pop,
  input  logic        dsk_take,
  input  logic        dsk_join,

  // LANE FIFO
  input  logic        fifo_up,
  input  logic [16:0] head_word,
  input  logic        next_head_epoch,
  input  logic [5:0]  next_level,
  output logic        take,

  // SAMPLE WRITE
  output logic        pop,                 // write one sample at this edge
  output logic        sample_good,         // the sample is the joined lane's head word
  output logic [15:0] sample,
  output logic        sample_epoch
);

  // POP REGISTERS
  // The pop inputs go straight into registers, because the top forms them
  // from the status registers in the same cycle.
  logic        pop_q;
  logic        take_q;
  logic        join_q;
  logic        ready_seen_q;                 // dsk_ready was high in the cycle of the pop
  logic [16:0] head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
      take_q <= 1'b0;
      join_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      pop_q <= dsk_pop;
      take_q <= dsk_take;
      join_q <= dsk_join;
      ready_seen_q <= dsk_ready;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= head_word;
  end

  // A take is honoured only for a word that dsk_ready offered.
  assign take = take_q && ready_seen_q;

  // STATUS REGISTERS
  // dsk_ready may rise only in every second cycle, counted from the end of the
  // core reset, because the top may have popped in the cycle after. The phase
  // runs free so that all partitions, released from reset together, offer
  // their words in the same cycles and can be popped together. The epoch flag
  // of an empty FIFO reads 0, since its storage may never have been written.
  logic       phase_q;
  logic       ready_q;
  logic       epoch_q;
  logic [5:0] level_q;
  logic       up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_up) begin
      ready_q <= 1'b0;
      epoch_q <= 1'b0;
      level_q <= '0;
      up_q <= 1'b0;
    end else begin
      ready_q <= phase_q && next_level != '0;
      epoch_q <= next_head_epoch && next_level != '0;
      level_q <= next_level;
      up_q <= 1'b1;
    end
  end

  assign dsk_ready = ready_q;
  assign dsk_epoch = epoch_q;
  assign dsk_level = level_q;
  assign dsk_up = up_q;

  // SAMPLE
  assign pop = pop_q;
  assign sample_good = join_q && take;
  assign sample = sample_good ? head_q[15:0] : '0;
  assign sample_epoch = head_q[16];

endmodule
