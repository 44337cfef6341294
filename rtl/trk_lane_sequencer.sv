// Block sequencer that runs the engines through eight slots a block and feeds them the samples.
module trk_lane_sequencer
  import trk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // BLOCK RING
  input  logic [RING_BLOCKS-1:0] block_pending,
  input  logic [RING_BLOCKS-1:0] block_invalid,
  output logic                   release_valid,
  output logic [1:0]             release_block,

  // SAMPLE BUFFER READ PORT
  output logic                   read_enable,
  output logic [5:0]             read_address,
  input  logic [63:0]            read_data,

  // ENGINE CLOCK
  input  logic [ENGINES-1:0]     epoch_ahead,
  input  logic [ENGINES-1:0]     dump_full,
  input  logic [ENGINES-1:0]     context_ready,   // next slot's context prefetched
  output logic                   gate_enable,
  output logic                   step,            // the engine clock passes this edge

  // ENGINE INPUTS
  output logic                   start,
  output logic                   sample_valid,
  output logic [15:0]            sample,
  output logic                   engine_block_invalid,

  // SLOT EVENTS
  output logic                   start_taken,     // the engines take start at this edge
  output logic                   slot_done,       // the engines show done and move on at this edge

  // STATUS
  output logic                   sts_block_done,
  output logic [9:0]             sts_block_cycles
);

  localparam logic [6:0] LAST_CYCLE = 7'(SLOT_CYCLES - 1);
  localparam logic [6:0] LAST_SAMPLE_CYCLE = 7'(BLOCK_SAMPLES - 1);

  typedef enum logic [1:0] {
    SEQ_IDLE = 2'd0,
    SEQ_RUN  = 2'd1,
    SEQ_TAIL = 2'd2                                // the last slot's done cycle with no block behind it
  } sequencer_state_t;

  sequencer_state_t state_q;
  logic [2:0]       slot_q;
  logic [6:0]       cycle_q;                       // engine cycle within the slot
  logic [1:0]       block_q;                       // block running, or next to run
  logic             primed_q;                      // word 0 of the next slot's block is on the read port
  logic             done_pending_q;                // the engines show done
  logic [9:0]       block_cycles_q;

  // ENGINE CLOCK
  // The gate is closed between blocks, while an engine reaches a code epoch
  // with its dump register still full, and while a start waits for its
  // context. It is open in reset so that the synchronous reset reaches the engines.
  logic running;
  logic starting;
  logic stall;

  assign running = state_q != SEQ_IDLE;
  assign starting = state_q == SEQ_RUN && cycle_q == 7'd0;
  assign stall = |(epoch_ahead & dump_full) || (starting && !(&context_ready && primed_q));
  assign step = running && !stall;
  assign gate_enable = step || !rst_n;

  assign start = starting;
  assign start_taken = step && starting;
  assign slot_done = step && done_pending_q;

  // BLOCK ORDER
  logic [1:0] next_block;
  logic       last_edge;
  logic       next_block_ready;

  assign next_block = block_q + 2'd1;
  assign last_edge = step && state_q == SEQ_RUN && slot_q == 3'(SLOTS - 1) && cycle_q == LAST_CYCLE;
  assign next_block_ready = block_pending[next_block] && primed_q;

  // SAMPLE BUFFER READS
  // Word 0 of a slot's block is read ahead once the slot before has taken
  // its last sample, and the slot reads word j + 1 while it takes the fourth
  // sample of word j.
  logic [1:0] prime_block;
  logic       prime;
  logic       slot_read;

  assign prime_block = (state_q == SEQ_RUN && slot_q == 3'(SLOTS - 1)) ? next_block : block_q;
  assign prime = (state_q != SEQ_RUN || cycle_q > LAST_SAMPLE_CYCLE) && !primed_q && block_pending[prime_block];
  assign slot_read = step && state_q == SEQ_RUN && cycle_q[1:0] == 2'd3 && cycle_q < LAST_SAMPLE_CYCLE - 7'd3;

  assign read_enable = prime || slot_read;
  assign read_address = prime ? {prime_block, 4'd0} : {block_q, cycle_q[5:2] + 4'd1};

  // SEQUENCE
  logic       block_done_q;
  logic [9:0] block_done_cycles_q;
  logic [9:0] block_cycles_next;

  assign block_cycles_next = (&block_cycles_q) ? block_cycles_q : block_cycles_q + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SEQ_IDLE;
      slot_q <= '0;
      cycle_q <= '0;
      block_q <= '0;
      primed_q <= 1'b0;
      done_pending_q <= 1'b0;
      block_cycles_q <= '0;
      block_done_q <= 1'b0;
      block_done_cycles_q <= '0;
    end else begin
      block_done_q <= last_edge;
      if (prime) begin
        primed_q <= 1'b1;
      end else if (start_taken) begin
        primed_q <= 1'b0;
      end
      if (state_q == SEQ_RUN) begin
        block_cycles_q <= block_cycles_next;
      end
      if (last_edge) begin
        block_done_cycles_q <= block_cycles_next;
        block_cycles_q <= '0;
      end

      case (state_q)
        SEQ_IDLE: begin
          if (block_pending[block_q] && primed_q) begin
            state_q <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (step) begin
            if (starting) begin
              done_pending_q <= 1'b0;
            end
            if (cycle_q == LAST_CYCLE) begin
              done_pending_q <= 1'b1;
              cycle_q <= '0;
              slot_q <= slot_q + 3'd1;
              if (slot_q == 3'(SLOTS - 1)) begin
                block_q <= next_block;
                state_q <= next_block_ready ? SEQ_RUN : SEQ_TAIL;
              end
            end else begin
              cycle_q <= cycle_q + 7'd1;
            end
          end
        end
        default: begin
          if (step) begin
            done_pending_q <= 1'b0;
            state_q <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  assign release_valid = last_edge;
  assign release_block = block_q;
  assign sts_block_done = block_done_q;
  assign sts_block_cycles = block_done_cycles_q;

  // ENGINE SAMPLES
  // These change only on edges that the gate passes, so a stalled engine
  // keeps seeing the same inputs.
  logic        sample_valid_q;
  logic [15:0] sample_q;
  logic        block_invalid_q;
  logic        entering_block;

  assign entering_block = (state_q == SEQ_IDLE && block_pending[block_q] && primed_q) || (last_edge && next_block_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      block_invalid_q <= 1'b0;
    end else begin
      if (step) begin
        sample_valid_q <= state_q == SEQ_RUN && cycle_q <= LAST_SAMPLE_CYCLE;
      end
      if (entering_block) begin
        block_invalid_q <= block_invalid[last_edge ? next_block : block_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && state_q == SEQ_RUN && cycle_q <= LAST_SAMPLE_CYCLE) begin
      sample_q <= read_data[{cycle_q[1:0], 4'd0} +: 16];
    end
  end

  assign sample_valid = sample_valid_q;
  assign sample = sample_q;
  assign engine_block_invalid = block_invalid_q;

endmodule
