// One antenna's partition: lane FIFO, sample buffer and the channel engines.
module trk_lane
  import trk_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk,
  input  logic        lane_rst_n,

  // LANE PHY
  input  logic [15:0] lane_data,
  input  logic        lane_epoch,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // DESKEW
  output logic        dsk_ready,
  output logic        dsk_epoch,
  output logic [5:0]  dsk_level,
  output logic        dsk_up,
  input  logic        dsk_pop,
  input  logic        dsk_take,
  input  logic        dsk_join,

  // DUMPS
  output logic        dump_valid,
  output logic [1:0]  dump_beat,
  output logic [95:0] dump_data,
  output logic [4:0]  dump_channel,
  output logic        dump_run,
  output logic        dump_invalid,
  output logic        dump_system,
  input  logic        dump_credit,

  // UPDATES AND COMMANDS
  input  logic        upd_valid,
  input  logic [1:0]  upd_kind,
  input  logic [4:0]  upd_channel,
  input  logic [2:0]  upd_word,
  input  logic        upd_run,
  input  logic [63:0] upd_data,

  // CODE REFILLS
  output logic        code_req_valid,
  output logic [4:0]  code_req_channel,
  output logic [7:0]  code_req_block,
  output logic        code_req_system,
  output logic [5:0]  code_req_prn,
  output logic        code_req_run,
  input  logic        code_fill_valid,
  input  logic [4:0]  code_fill_channel,
  input  logic        code_fill_half,
  input  logic        code_fill_run,
  input  logic [15:0] code_fill_data,
  input  logic [15:0] code_fill_pilot,

  // STATUS
  output logic        sts_epoch,
  output logic        sts_block_done,
  output logic [9:0]  sts_block_cycles,
  output logic        sts_overrun
);

endmodule
