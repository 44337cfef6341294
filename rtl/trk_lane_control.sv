// Context writes from the top and the enable, run and restart flags of the channels.
module trk_lane_control
  import trk_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // UPDATES AND COMMANDS
  input  logic                     upd_valid,
  input  logic [1:0]               upd_kind,
  input  logic [LOCAL_BITS-1:0]    upd_channel,
  input  logic [2:0]               upd_word,
  input  logic                     upd_run,
  input  logic [63:0]              upd_data,

  // CODE FILLS
  input  logic                     code_fill_valid,
  input  logic [LOCAL_BITS-1:0]    code_fill_channel,
  input  logic                     code_fill_half,
  input  logic                     code_fill_run,
  input  logic [15:0]              code_fill_data,
  input  logic [15:0]              code_fill_pilot,

  // CHANNEL FLAGS
  output logic [LANE_CHANNELS-1:0] enable_flags,
  output logic [LANE_CHANNELS-1:0] run_flags,
  output logic [LANE_CHANNELS-1:0] restart_flags,
  input  logic [ENGINES-1:0]       restart_clear,
  input  logic [ENGINES-1:0][2:0]  restart_slot,

  // CONTEXT WRITE, one a cycle
  output logic [ENGINES-1:0]       write_valid,
  output logic [5:0]               write_address,
  output logic [63:0]              write_data,
  output logic [63:0]              write_mask
);

  // INPUT REGISTERS
  logic                  upd_valid_q;
  logic [1:0]            upd_kind_q;
  logic [LOCAL_BITS-1:0] upd_channel_q;
  logic [2:0]            upd_word_q;
  logic                  upd_run_q;
  logic [63:0]           upd_data_q;
  logic                  fill_valid_q;
  logic [LOCAL_BITS-1:0] fill_channel_q;
  logic                  fill_half_q;
  logic                  fill_run_q;
  logic [15:0]           fill_data_q;
  logic [15:0]           fill_pilot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      upd_valid_q <= upd_valid;
      fill_valid_q <= code_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    upd_kind_q <= upd_kind;
    upd_channel_q <= upd_channel;
    upd_word_q <= upd_word;
    upd_run_q <= upd_run;
    upd_data_q <= upd_data;
    fill_channel_q <= code_fill_channel;
    fill_half_q <= code_fill_half;
    fill_run_q <= code_fill_run;
    fill_data_q <= code_fill_data;
    fill_pilot_q <= code_fill_pilot;
  end

  // FLAG STATE
  logic [LANE_CHANNELS-1:0]  enable_q;
  logic [LANE_CHANNELS-1:0]  run_q;
  logic [LANE_CHANNELS-1:0]  restart_q;
  logic [CHANNEL_STRIDE-1:0] run_by_channel;   // padded to every local channel number

  assign run_by_channel = CHANNEL_STRIDE'(run_q);

  // DECODE
  // The top never sends an update and a fill in one cycle; should both come,
  // the update is taken and the fill is lost.
  logic                   upd_here;
  logic                   fill_here;
  logic                   upd_run_match;
  logic                   fill_run_match;
  logic                   freq_write;
  logic                   context_write;
  logic                   control_write;
  logic                   fill_write;
  logic [ENGINE_BITS-1:0] engine_select;

  assign upd_here = upd_valid_q && 32'(upd_channel_q) < LANE_CHANNELS;
  assign fill_here = fill_valid_q && !upd_valid_q && 32'(fill_channel_q) < LANE_CHANNELS;
  assign upd_run_match = upd_run_q == run_by_channel[upd_channel_q];
  assign fill_run_match = fill_run_q == run_by_channel[fill_channel_q];

  assign freq_write = upd_here && upd_kind_q == UPD_FREQ && upd_run_match;
  assign context_write = upd_here && upd_kind_q == UPD_CONTEXT;
  assign control_write = upd_here && upd_kind_q == UPD_CONTROL;
  assign fill_write = fill_here && fill_run_match;
  assign engine_select = upd_valid_q ? upd_channel_q[LOCAL_BITS-1:SLOT_BITS] : fill_channel_q[LOCAL_BITS-1:SLOT_BITS];

  // FLAGS
  // Any context or control write marks the channel restarted. The mark
  // counts only while the channel is in its engine, from the first read of
  // its prefetch, which clears it, to the end of its write-back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      run_q <= '0;
      restart_q <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (restart_clear[engine]) begin
          restart_q[SLOTS*engine + 32'(restart_slot[engine])] <= 1'b0;
        end
      end
      if (context_write || control_write) begin
        restart_q[upd_channel_q] <= 1'b1;
      end
      if (control_write) begin
        enable_q[upd_channel_q] <= upd_data_q[0];
        run_q[upd_channel_q] <= upd_run_q;
      end
    end
  end

  assign enable_flags = enable_q;
  assign run_flags = run_q;
  assign restart_flags = restart_q;

  // CONTEXT WRITE
  logic [ENGINES-1:0] write_valid_q;
  logic [5:0]         write_address_q;
  logic [63:0]        write_data_q;
  logic [63:0]        write_mask_q;
  logic               memory_write;

  assign memory_write = freq_write || context_write || fill_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        write_valid_q[engine] <= memory_write && 32'(engine_select) == engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      write_address_q <= {fill_channel_q[2:0], 3'(CTX_WINDOW)};
      write_data_q <= {fill_pilot_q, fill_pilot_q, fill_data_q, fill_data_q};
      write_mask_q <= fill_half_q ? 64'hFFFF_0000_FFFF_0000 : 64'h0000_FFFF_0000_FFFF;
    end else begin
      write_address_q <= {upd_channel_q[2:0], upd_kind_q == UPD_FREQ ? 3'(CTX_FREQ) : upd_word_q};
      write_data_q <= upd_data_q;
      write_mask_q <= '1;
    end
  end

  assign write_valid = write_valid_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign write_mask = write_mask_q;

endmodule
