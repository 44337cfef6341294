// Deskew controller: aligns the four lanes on the common epoch and issues the common pops.
module trk_deskew
  import trk_pkg::*;
#(
  parameter int EPOCH_LENGTH = EPOCH_POPS          // common pops between two epochs
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // PARTITION STATUS, straight from the partitions' status registers
  input  logic [LANES-1:0]      dsk_ready,
  input  logic [LANES-1:0]      dsk_epoch,
  input  logic [LANES-1:0][5:0] dsk_level,
  input  logic [LANES-1:0]      dsk_up,

  // POPS, straight into the partitions' pop registers
  output logic [LANES-1:0]      dsk_pop,
  output logic [LANES-1:0]      dsk_take,
  output logic [LANES-1:0]      dsk_join,

  // STATUS AND ERRORS
  output logic [LANES-1:0]      lanes_joined,
  output logic [LANES-1:0]      lanes_up,
  output logic                  alignment_open,
  output logic [LANES-1:0]      error_epoch,      // pulses
  output logic [LANES-1:0]      error_overflow,
  output logic [LANES-1:0]      error_dropped
);

  localparam int POSITION_BITS = $clog2(EPOCH_LENGTH);

  typedef enum logic [1:0] {
    LANE_DOWN   = 2'd0,
    LANE_SEEK   = 2'd1,
    LANE_READY  = 2'd2,
    LANE_JOINED = 2'd3
  } lane_state_t;

  lane_state_t [LANES-1:0]  state_q;
  logic [LANES-1:0]         member_q;          // joined, or ready and joining at this epoch
  logic [LANES-1:0]         join_q;            // members whose next pop writes their sample
  logic                     emptied_q;         // the members ran out since the last pop
  logic [LANES-1:0]         seek_q;
  logic                     pop_enable_q;
  logic [POSITION_BITS-1:0] position_q;        // count of the next common pop
  logic                     position_zero_q;
  logic                     position_last_q;

  // COMMON POP
  // This is the only logic between the partitions' status registers and their
  // pop registers, so it is kept to one AND-OR level behind registered masks.
  // A seeking lane also drops an epoch word that has 24 words behind it,
  // because it could not wait for the common epoch without overflowing.
  logic [LANES-1:0] level_high_q;              // level of 24 or more
  logic             pop;

  assign pop = pop_enable_q & (&(dsk_ready | ~member_q));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dsk_pop[lane]  = pop;
      dsk_take[lane] = (pop & member_q[lane]) | (dsk_ready[lane] & seek_q[lane] & (~dsk_epoch[lane] | level_high_q[lane]));
    end
  end

  assign dsk_join = join_q;

  // STATUS OF THE LAST CYCLE
  // The lane states follow one cycle behind the status registers, so that
  // the partitions' status crosses the top into registers alone. That is
  // exact because dsk_ready is never high in two cycles running and is high
  // in the same cycles in every partition: the cycle after a pop, a drop or
  // a new epoch word at a head has no pop.
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] epoch_q;
  logic [LANES-1:0] up_q;
  logic [LANES-1:0] level_full_q;              // level of 32
  logic [LANES-1:0] member_seen_q;             // members in that cycle
  logic [LANES-1:0] taken_q;                   // members that gave a word to a pop

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= '0;
      epoch_q       <= '0;
      up_q          <= '0;
      level_high_q  <= '0;
      level_full_q  <= '0;
      member_seen_q <= '0;
      taken_q       <= '0;
    end else begin
      ready_q       <= dsk_ready;
      epoch_q       <= dsk_epoch;
      up_q          <= dsk_up;
      member_seen_q <= member_q;
      taken_q       <= {LANES{pop}} & member_q;
      for (int lane = 0; lane < LANES; lane++) begin
        level_high_q[lane] <= dsk_level[lane] >= 6'(DROP_LEVEL);
        level_full_q[lane] <= dsk_level[lane] >= 6'(FIFO_DEPTH);
      end
    end
  end

  // OPENING OF THE ALIGNMENT
  logic [LANES-1:0] joined;
  logic [LANES-1:0] ready;
  logic             opening;
  logic             closing;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      joined[lane] = state_q[lane] == LANE_JOINED;
      ready[lane]  = state_q[lane] == LANE_READY;
    end
  end

  assign opening = ~|joined & |ready;
  assign closing = opening & ((&(ready | ~up_q)) | |(ready & level_high_q));

  // DROP RULE
  // A member without a word while another member has one and is at the drop
  // level. Checking the other lane's dsk_ready keeps the off cycles of the
  // one-in-two status pattern from counting as a missing word.
  logic late_member_full;
  assign late_member_full = |(member_seen_q & ready_q & level_high_q);

  // LANE STATES
  // A ready lane that is not a member and reaches the drop level cannot wait
  // for the common epoch. It gives up with the overflow flag and seeks again,
  // which drops its epoch word.
  lane_state_t [LANES-1:0] state_next;
  logic [LANES-1:0]        epoch_mismatch;
  logic [LANES-1:0]        overflow;
  logic [LANES-1:0]        dropped;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      epoch_mismatch[lane] = 1'b0;
      overflow[lane]       = 1'b0;
      dropped[lane]        = 1'b0;
      state_next[lane]     = state_q[lane];

      if (!up_q[lane]) begin
        state_next[lane] = LANE_DOWN;
      end else if (state_q[lane] == LANE_DOWN) begin
        state_next[lane] = LANE_SEEK;
      end else if (level_full_q[lane]) begin
        state_next[lane] = LANE_SEEK;
        overflow[lane]   = 1'b1;
      end else if (taken_q[lane] && (epoch_q[lane] != position_zero_q)) begin
        state_next[lane]     = LANE_SEEK;
        epoch_mismatch[lane] = 1'b1;
      end else if (member_seen_q[lane] && !ready_q[lane] && late_member_full) begin
        state_next[lane] = LANE_SEEK;
        dropped[lane]    = 1'b1;
      end else if (taken_q[lane]) begin
        state_next[lane] = LANE_JOINED;
      end else if (state_q[lane] == LANE_READY && !member_q[lane] && !opening && level_high_q[lane]) begin
        state_next[lane] = LANE_SEEK;
        overflow[lane]   = 1'b1;
      end else if (state_q[lane] == LANE_SEEK && ready_q[lane] && epoch_q[lane] && !level_high_q[lane]) begin
        state_next[lane] = LANE_READY;
      end else if (state_q[lane] == LANE_READY && closing) begin
        state_next[lane] = LANE_JOINED;
      end
    end
  end

  // POSITION IN THE MILLISECOND
  // position_q is the count of a pop of the last cycle until it is stepped.
  // The zero and last flags follow from the step, not from comparing the
  // count, to keep them off the long paths.
  logic                     popped_q;
  logic [POSITION_BITS-1:0] position_next;
  logic                     position_zero_next;
  logic                     position_last_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= pop;
    end
  end

  always_comb begin
    position_next      = position_q;
    position_zero_next = position_zero_q;
    position_last_next = position_last_q;
    if (closing) begin
      position_next      = '0;
      position_zero_next = 1'b1;
      position_last_next = 1'b0;
    end else if (popped_q) begin
      position_next      = position_last_q ? '0 : position_q + 1'b1;
      position_zero_next = position_last_q;
      position_last_next = position_q == POSITION_BITS'(EPOCH_LENGTH - 2);
    end
  end

  // MEMBERS AND HOLD FOR THE NEXT CYCLE
  // A ready lane becomes a member when the next pop is the common epoch. The
  // members hold there while a lane that is up still seeks, until one of
  // them reaches the drop level.
  logic [LANES-1:0] joined_next;
  logic [LANES-1:0] ready_next;
  logic [LANES-1:0] seek_next;
  logic [LANES-1:0] member_next;
  logic             hold_next;
  logic             emptying;
  logic             emptied_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      joined_next[lane] = state_next[lane] == LANE_JOINED;
      ready_next[lane]  = state_next[lane] == LANE_READY;
      seek_next[lane]   = state_next[lane] == LANE_SEEK;
    end
    member_next = joined_next | (ready_next & {LANES{position_zero_next & |joined_next}});
    hold_next = position_zero_next & |seek_next & ~|(member_next & level_high_q);
  end

  // EMPTY JOINED SET
  // While no lane is a member there are no pops, and the block then open in
  // the partitions is finished with samples from after the gap. The first pop
  // after the gap therefore goes out with every dsk_join low. The members
  // still take their words, but every partition writes a zero for that sample
  // and marks its block invalid. dsk_join stays low for one more cycle, which
  // has no pop.
  assign emptying = |member_q & ~|member_next;
  assign emptied_next = emptying | (emptied_q & ~pop);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= {LANES{LANE_DOWN}};
      member_q        <= '0;
      join_q          <= '0;
      emptied_q       <= 1'b0;
      seek_q          <= '0;
      pop_enable_q    <= 1'b0;
      position_q      <= '0;
      position_zero_q <= 1'b1;
      position_last_q <= 1'b0;
    end else begin
      state_q         <= state_next;
      member_q        <= member_next;
      join_q          <= member_next & ~{LANES{emptied_q}};
      emptied_q       <= emptied_next;
      seek_q          <= seek_next;
      pop_enable_q    <= |member_next & ~hold_next;
      position_q      <= position_next;
      position_zero_q <= position_zero_next;
      position_last_q <= position_last_next;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_joined   <= '0;
      lanes_up       <= '0;
      alignment_open <= 1'b0;
      error_epoch    <= '0;
      error_overflow <= '0;
      error_dropped  <= '0;
    end else begin
      lanes_joined   <= joined_next;
      lanes_up       <= up_q;
      alignment_open <= ~|joined_next & |ready_next;
      error_epoch    <= epoch_mismatch;
      error_overflow <= overflow;
      error_dropped  <= dropped;
    end
  end

endmodule
