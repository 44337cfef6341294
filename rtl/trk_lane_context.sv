// Context port of one engine, with its context memory and the buffer for prefetch and write-back.
module trk_lane_context
  import trk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SLOT EVENTS
  input  logic         start_taken,
  input  logic         slot_done,

  // ENGINE
  output logic [511:0] context_in,
  output logic         active_in,
  input  logic [511:0] context_out,
  output logic         ready,                // the next slot's context is in the buffer

  // CHANNEL FLAGS OF THIS ENGINE
  input  logic [SLOTS-1:0] enable_flags,
  input  logic [SLOTS-1:0] run_flags,
  input  logic [SLOTS-1:0] restart_flags,
  output logic             restart_clear,    // the prefetch of a channel begins
  output logic [2:0]       restart_slot,

  // CONTEXT WRITES FROM THE TOP
  input  logic         write_valid,
  input  logic [5:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask,

  // RUNNING SLOT
  output logic [2:0]   slot,
  output logic         slot_keep,            // active and not restarted, so its dumps count
  output logic         slot_run,
  output logic         slot_system
);

  typedef enum logic [2:0] {
    PORT_FETCH_START = 3'd0,
    PORT_FETCH       = 3'd1,
    PORT_FETCH_LAST  = 3'd2,
    PORT_READY       = 3'd3,
    PORT_WRITE_BACK  = 3'd4
  } port_state_t;

  port_state_t  state_q;
  logic [511:0] buffer_q;
  logic         buffer_active_q;
  logic         buffer_run_q;
  logic [2:0]   fetch_slot_q;                  // slot whose context the buffer is to hold
  logic [2:0]   word_q;

  // RUNNING AND FINISHED SLOT
  logic [2:0] running_slot_q;
  logic       running_active_q;
  logic       running_run_q;
  logic       running_system_q;
  logic [2:0] back_slot_q;                     // slot whose context is written back
  logic       back_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_slot_q <= '0;
      running_active_q <= 1'b0;
      running_run_q <= 1'b0;
      running_system_q <= 1'b0;
      back_slot_q <= '0;
      back_active_q <= 1'b0;
    end else begin
      if (slot_done) begin
        back_slot_q <= running_slot_q;
        back_active_q <= running_active_q;
      end
      if (start_taken) begin
        running_slot_q <= fetch_slot_q;
        running_active_q <= buffer_active_q;
        running_run_q <= buffer_run_q;
        running_system_q <= buffer_q[64*CTX_CONTROL + CTL_SYSTEM];
      end
    end
  end

  assign slot = running_slot_q;
  assign slot_keep = running_active_q && !restart_flags[running_slot_q];
  assign slot_run = running_run_q;
  assign slot_system = running_system_q;

  // MEMORY
  logic        memory_read;
  logic [5:0]  memory_read_address;
  logic [63:0] memory_read_data;
  logic        memory_write;
  logic [5:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;

  trk_mem_rf64 u_memory (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    (memory_write_mask)
  );

  // WRITE-BACK
  // Words 1 and 7 are never written back, so a frequency update or a fill
  // that meets the write-back is kept. A context write takes the port first.
  logic [2:0]  back_word;
  logic        back_abandon;
  logic        back_write;
  logic [63:0] back_data;

  assign back_word = (word_q == 3'd0) ? 3'(CTX_PHASE) : word_q + 3'd1;
  assign back_abandon = !back_active_q || restart_flags[back_slot_q];
  assign back_write = state_q == PORT_WRITE_BACK && !back_abandon && !write_valid;
  assign back_data = buffer_q[64*back_word +: 64];

  assign memory_write = write_valid || back_write;
  assign memory_write_address = write_valid ? write_address : {back_slot_q, back_word};
  assign memory_write_data = write_valid ? write_data : back_data;
  assign memory_write_mask = write_valid ? write_mask : '1;

  // PREFETCH
  // A read that meets a write to the same word returns nothing and is issued
  // again in the next cycle, so it sees the new word.
  logic       fetch_read;
  logic       collision;
  logic       capture_q;
  logic [2:0] capture_word_q;
  logic       fetch_enabled;

  assign fetch_enabled = enable_flags[fetch_slot_q];
  assign fetch_read = state_q == PORT_FETCH;
  assign collision = memory_write && memory_write_address == memory_read_address;

  assign memory_read = fetch_read;
  assign memory_read_address = {fetch_slot_q, word_q};

  assign restart_clear = state_q == PORT_FETCH_START;
  assign restart_slot = fetch_slot_q;

  // PORT SEQUENCE
  logic [2:0] back_last_word;

  assign back_last_word = 3'(CTX_WINDOW - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= PORT_FETCH_START;
      fetch_slot_q <= '0;
      word_q <= '0;
      capture_q <= 1'b0;
      capture_word_q <= '0;
      buffer_active_q <= 1'b0;
      buffer_run_q <= 1'b0;
    end else begin
      capture_q <= fetch_read && !collision;
      capture_word_q <= word_q;
      if (start_taken) begin
        fetch_slot_q <= fetch_slot_q + 3'd1;
      end

      if (slot_done) begin
        // The finished context replaces the buffer. At a block end without
        // a start the prefetched context is lost and is fetched again.
        capture_q <= 1'b0;
        word_q <= '0;
        state_q <= PORT_WRITE_BACK;
      end else if (start_taken) begin
        state_q <= PORT_FETCH_START;
      end else begin
        case (state_q)
          PORT_FETCH_START: begin
            word_q <= '0;
            buffer_active_q <= fetch_enabled;
            buffer_run_q <= run_flags[fetch_slot_q];
            state_q <= fetch_enabled ? PORT_FETCH : PORT_READY;
          end
          PORT_FETCH: begin
            if (!collision) begin
              word_q <= word_q + 3'd1;
              if (word_q == 3'(SLOTS - 1)) begin
                state_q <= PORT_FETCH_LAST;
              end
            end
          end
          PORT_FETCH_LAST: begin
            state_q <= PORT_READY;
          end
          // A context or control write to the prefetched channel before its
          // slot starts makes the prefetch stale, so it is read again.
          PORT_READY: begin
            if (restart_flags[fetch_slot_q]) begin
              state_q <= PORT_FETCH_START;
            end
          end
          PORT_WRITE_BACK: begin
            if (back_abandon || (back_write && word_q == back_last_word)) begin
              state_q <= PORT_FETCH_START;
            end else if (back_write) begin
              word_q <= word_q + 3'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 8; word++) begin
      if (slot_done) begin
        buffer_q[64*word +: 64] <= context_out[64*word +: 64];
      end else if (capture_q && capture_word_q == 3'(word)) begin
        buffer_q[64*word +: 64] <= memory_read_data;
      end
    end
  end

  assign ready = state_q == PORT_READY && !restart_flags[fetch_slot_q];
  assign context_in = buffer_q;
  assign active_in = buffer_active_q;

endmodule
