// One antenna's partition: lane FIFO, sample buffer and the channel engines.
module trk_lane
  import trk_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  lane_clk,
  input  logic                  lane_rst_n,

  // LANE PHY
  input  logic [15:0]           lane_data,
  input  logic                  lane_epoch,

  // SCAN
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // DESKEW
  output logic                  dsk_ready,
  output logic                  dsk_epoch,
  output logic [5:0]            dsk_level,
  output logic                  dsk_up,
  input  logic                  dsk_pop,
  input  logic                  dsk_take,
  input  logic                  dsk_join,

  // DUMPS
  output logic                  dump_valid,
  output logic [1:0]            dump_beat,
  output logic [95:0]           dump_data,
  output logic [LOCAL_BITS-1:0] dump_channel,
  output logic                  dump_run,
  output logic                  dump_invalid,
  output logic                  dump_system,
  input  logic                  dump_credit,

  // UPDATES AND COMMANDS
  input  logic                  upd_valid,
  input  logic [1:0]            upd_kind,
  input  logic [LOCAL_BITS-1:0] upd_channel,
  input  logic [2:0]            upd_word,
  input  logic                  upd_run,
  input  logic [63:0]           upd_data,

  // CODE REFILLS
  output logic                  code_req_valid,
  output logic [LOCAL_BITS-1:0] code_req_channel,
  output logic [7:0]            code_req_block,
  output logic                  code_req_system,
  output logic [5:0]            code_req_prn,
  output logic                  code_req_run,
  input  logic                  code_fill_valid,
  input  logic [LOCAL_BITS-1:0] code_fill_channel,
  input  logic                  code_fill_half,
  input  logic                  code_fill_run,
  input  logic [15:0]           code_fill_data,
  input  logic [15:0]           code_fill_pilot,

  // STATUS
  output logic                  sts_epoch,
  output logic                  sts_block_done,
  output logic [9:0]            sts_block_cycles,
  output logic                  sts_overrun
);

  // SIZE
  if (ENGINES < 3 || ENGINES > 5) begin : g_engines_checked
    $error("ENGINES is %0d; 3 to 5 are supported", ENGINES);
  end

  // LANE CLOCK
  logic lane_clock;

  trk_clock_mux u_lane_clock_mux (
    .functional_clk (lane_clk),
    .test_clk       (core_clk),
    .scan_mode      (scan_mode),
    .clk            (lane_clock)
  );

  // LANE FIFO
  logic        fifo_up;
  logic [16:0] head_word;
  logic        next_head_epoch;
  logic [5:0]  next_level;
  logic        take;

  trk_lane_fifo u_fifo (
    .lane_clk        (lane_clock),
    .lane_rst_n      (lane_rst_n),
    .lane_data       (lane_data),
    .lane_epoch      (lane_epoch),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .take            (take),
    .up              (fifo_up),
    .head_word       (head_word),
    .next_head_epoch (next_head_epoch),
    .next_level      (next_level)
  );

  // DESKEW
  logic        pop;
  logic        sample_good;
  logic [15:0] popped_sample;
  logic        popped_epoch;

  trk_lane_deskew u_deskew (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .dsk_ready       (dsk_ready),
    .dsk_epoch       (dsk_epoch),
    .dsk_level       (dsk_level),
    .dsk_up          (dsk_up),
    .dsk_pop         (dsk_pop),
    .dsk_take        (dsk_take),
    .dsk_join        (dsk_join),
    .fifo_up         (fifo_up),
    .head_word       (head_word),
    .next_head_epoch (next_head_epoch),
    .next_level      (next_level),
    .take            (take),
    .pop             (pop),
    .sample_good     (sample_good),
    .sample          (popped_sample),
    .sample_epoch    (popped_epoch)
  );

  // SAMPLE WRITER
  logic                   buffer_write;
  logic [5:0]             buffer_write_address;
  logic [63:0]            buffer_write_data;
  logic [63:0]            buffer_write_mask;
  logic [RING_BLOCKS-1:0] block_pending;
  logic [RING_BLOCKS-1:0] block_invalid;
  logic                   release_valid;
  logic [1:0]             release_block;

  trk_lane_writer u_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pop           (pop),
    .sample_good   (sample_good),
    .sample        (popped_sample),
    .sample_epoch  (popped_epoch),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .write_mask    (buffer_write_mask),
    .block_pending (block_pending),
    .block_invalid (block_invalid),
    .release_valid (release_valid),
    .release_block (release_block),
    .sts_epoch     (sts_epoch),
    .sts_overrun   (sts_overrun)
  );

  // SAMPLE BUFFER
  logic        buffer_read;
  logic [5:0]  buffer_read_address;
  logic [63:0] buffer_read_data;

  trk_mem_rf64 u_sample_buffer (
    .clk           (core_clk),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .write_mask    (buffer_write_mask)
  );

  // SEQUENCER
  logic [ENGINES-1:0] epoch_ahead;
  logic [ENGINES-1:0] dump_full;
  logic [ENGINES-1:0] context_ready;
  logic               gate_enable;
  logic               step;
  logic               start;
  logic               sample_valid;
  logic [15:0]        sample;
  logic               engine_block_invalid;
  logic               start_taken;
  logic               slot_done;

  trk_lane_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .block_pending        (block_pending),
    .block_invalid        (block_invalid),
    .release_valid        (release_valid),
    .release_block        (release_block),
    .read_enable          (buffer_read),
    .read_address         (buffer_read_address),
    .read_data            (buffer_read_data),
    .epoch_ahead          (epoch_ahead),
    .dump_full            (dump_full),
    .context_ready        (context_ready),
    .gate_enable          (gate_enable),
    .step                 (step),
    .start                (start),
    .sample_valid         (sample_valid),
    .sample               (sample),
    .engine_block_invalid (engine_block_invalid),
    .start_taken          (start_taken),
    .slot_done            (slot_done),
    .sts_block_done       (sts_block_done),
    .sts_block_cycles     (sts_block_cycles)
  );

  // ENGINE CLOCK
  logic engine_clk;

  trk_clock_gate u_engine_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (engine_clk)
  );

  // CHANNEL CONTROL
  logic [LANE_CHANNELS-1:0] enable_flags;
  logic [LANE_CHANNELS-1:0] run_flags;
  logic [LANE_CHANNELS-1:0] restart_flags;
  logic [ENGINES-1:0]       restart_clear;
  logic [ENGINES-1:0][2:0]  restart_slot;
  logic [ENGINES-1:0]       context_write;
  logic [5:0]               context_write_address;
  logic [63:0]              context_write_data;
  logic [63:0]              context_write_mask;

  trk_lane_control u_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .upd_valid         (upd_valid),
    .upd_kind          (upd_kind),
    .upd_channel       (upd_channel),
    .upd_word          (upd_word),
    .upd_run           (upd_run),
    .upd_data          (upd_data),
    .code_fill_valid   (code_fill_valid),
    .code_fill_channel (code_fill_channel),
    .code_fill_half    (code_fill_half),
    .code_fill_run     (code_fill_run),
    .code_fill_data    (code_fill_data),
    .code_fill_pilot   (code_fill_pilot),
    .enable_flags      (enable_flags),
    .run_flags         (run_flags),
    .restart_flags     (restart_flags),
    .restart_clear     (restart_clear),
    .restart_slot      (restart_slot),
    .write_valid       (context_write),
    .write_address     (context_write_address),
    .write_data        (context_write_data),
    .write_mask        (context_write_mask)
  );

  // ENGINES AND CONTEXT PORTS
  logic [ENGINES-1:0][511:0] context_in;
  logic [ENGINES-1:0]        active_in;
  logic [ENGINES-1:0][511:0] context_out;
  logic [ENGINES-1:0]        engine_done;
  logic [ENGINES-1:0]        refill_valid;
  logic [ENGINES-1:0][7:0]   refill_block;
  logic [ENGINES-1:0]        engine_dump_valid;
  logic [ENGINES-1:0][287:0] engine_dump_data;
  logic [ENGINES-1:0]        engine_dump_invalid;
  logic [ENGINES-1:0][2:0]   slot;
  logic [ENGINES-1:0]        slot_keep;
  logic [ENGINES-1:0]        slot_run;
  logic [ENGINES-1:0]        slot_system;
  logic [ENGINES-1:0]        context_system;
  logic [ENGINES-1:0][5:0]   context_prn;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    trk_lane_context u_context (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .start_taken   (start_taken),
      .slot_done     (slot_done),
      .context_in    (context_in[e]),
      .active_in     (active_in[e]),
      .context_out   (context_out[e]),
      .ready         (context_ready[e]),
      .enable_flags  (enable_flags[SLOTS*e +: SLOTS]),
      .run_flags     (run_flags[SLOTS*e +: SLOTS]),
      .restart_flags (restart_flags[SLOTS*e +: SLOTS]),
      .restart_clear (restart_clear[e]),
      .restart_slot  (restart_slot[e]),
      .write_valid   (context_write[e]),
      .write_address (context_write_address),
      .write_data    (context_write_data),
      .write_mask    (context_write_mask),
      .slot          (slot[e]),
      .slot_keep     (slot_keep[e]),
      .slot_run      (slot_run[e]),
      .slot_system   (slot_system[e])
    );

    trk_engine u_engine (
      .clk           (engine_clk),
      .rst_n         (core_rst_n),
      .start         (start),
      .context_in    (context_in[e]),
      .active_in     (active_in[e]),
      .sample_valid  (sample_valid),
      .sample        (sample),
      .block_invalid (engine_block_invalid),
      .done          (engine_done[e]),
      .context_out   (context_out[e]),
      .refill_valid  (refill_valid[e]),
      .refill_block  (refill_block[e]),
      .epoch_ahead   (epoch_ahead[e]),
      .dump_valid    (engine_dump_valid[e]),
      .dump_data     (engine_dump_data[e]),
      .dump_invalid  (engine_dump_invalid[e])
    );

    assign context_system[e] = context_out[e][64*CTX_CONTROL + CTL_SYSTEM];
    assign context_prn[e] = context_out[e][64*CTX_CONTROL + CTL_PRN_LSB +: 6];
  end

  // DUMPS
  trk_lane_dump u_dump (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .step                (step),
    .engine_dump_valid   (engine_dump_valid),
    .engine_dump_data    (engine_dump_data),
    .engine_dump_invalid (engine_dump_invalid),
    .slot                (slot),
    .slot_keep           (slot_keep),
    .slot_run            (slot_run),
    .slot_system         (slot_system),
    .dump_full           (dump_full),
    .dump_valid          (dump_valid),
    .dump_beat           (dump_beat),
    .dump_data           (dump_data),
    .dump_channel        (dump_channel),
    .dump_run            (dump_run),
    .dump_invalid        (dump_invalid),
    .dump_system         (dump_system),
    .dump_credit         (dump_credit)
  );

  // REFILLS
  trk_lane_refill u_refill (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .slot_done        (slot_done),
    .refill_valid     (refill_valid),
    .refill_block     (refill_block),
    .context_system   (context_system),
    .context_prn      (context_prn),
    .slot             (slot),
    .slot_keep        (slot_keep),
    .slot_run         (slot_run),
    .code_req_valid   (code_req_valid),
    .code_req_channel (code_req_channel),
    .code_req_block   (code_req_block),
    .code_req_system  (code_req_system),
    .code_req_prn     (code_req_prn),
    .code_req_run     (code_req_run)
  );

  // SCAN
  // The flow stitches the chains after synthesis, so the outputs are tied here.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in, engine_done};

endmodule
