// Loop side of the top: dump arbiter and loop engine.
module trk_loop
  import trk_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // PARTITION DUMP BUSES
  input  logic [LANES-1:0]                 dump_valid,
  input  logic [LANES-1:0][1:0]            dump_beat,
  input  logic [LANES-1:0][95:0]           dump_data,
  input  logic [LANES-1:0][LOCAL_BITS-1:0] dump_channel,
  input  logic [LANES-1:0]                 dump_run,
  input  logic [LANES-1:0]                 dump_invalid,
  input  logic [LANES-1:0]                 dump_system,
  output logic [LANES-1:0]                 dump_credit,

  // CHANNEL COMMANDS
  input  logic                             cmd_valid,
  output logic                             cmd_ready,
  input  logic [1:0]                       cmd_kind,          // 1 start, 2 stop, 3 secondary
  input  logic [CHANNEL_BITS-1:0]          cmd_channel,
  input  logic                             cmd_system,
  input  logic                             cmd_run,
  input  logic [31:0]                      cmd_carrier_freq,
  input  logic [31:0]                      cmd_code_freq,
  input  logic [4:0]                       cmd_secondary,

  // CONFIGURATION
  input  logic                             loop_open,
  input  logic [15:0]                      fallback_threshold,
  input  logic [7:0]                       gamma,
  input  logic [7:0]                       kappa,
  input  logic [31:0]                      pll_gps,           // {KI, KP}
  input  logic [31:0]                      pll_gal,
  input  logic [31:0]                      dll_gps,
  input  logic [31:0]                      dll_gal,

  // RESULTS
  output logic                             upd_valid,
  output logic [CHANNEL_BITS-1:0]          upd_channel,
  output logic                             upd_run,
  output logic [63:0]                      upd_data,          // {code frequency, carrier frequency}
  output logic                             record_valid,
  output logic [63:0]                      record_a,
  output logic [63:0]                      record_b,
  output logic                             discarded
);

  logic                    arbitrate;
  logic                    take;
  logic                    candidate_valid;
  logic [CHANNEL_BITS-1:0] candidate_channel;
  logic                    candidate_run;
  logic                    candidate_invalid;
  logic                    candidate_system;
  logic [1:0]              vector_select;
  logic [47:0]             vector;

  trk_dump_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .dump_valid        (dump_valid),
    .dump_beat         (dump_beat),
    .dump_data         (dump_data),
    .dump_channel      (dump_channel),
    .dump_run          (dump_run),
    .dump_invalid      (dump_invalid),
    .dump_system       (dump_system),
    .dump_credit       (dump_credit),
    .arbitrate         (arbitrate),
    .take              (take),
    .candidate_valid   (candidate_valid),
    .candidate_channel (candidate_channel),
    .candidate_run     (candidate_run),
    .candidate_invalid (candidate_invalid),
    .candidate_system  (candidate_system),
    .vector_select     (vector_select),
    .vector            (vector)
  );

  trk_loop_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .arbitrate          (arbitrate),
    .take               (take),
    .candidate_valid    (candidate_valid),
    .candidate_channel  (candidate_channel),
    .candidate_run      (candidate_run),
    .candidate_invalid  (candidate_invalid),
    .candidate_system   (candidate_system),
    .vector_select      (vector_select),
    .vector             (vector),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_kind           (cmd_kind),
    .cmd_channel        (cmd_channel),
    .cmd_system         (cmd_system),
    .cmd_run            (cmd_run),
    .cmd_carrier_freq   (cmd_carrier_freq),
    .cmd_code_freq      (cmd_code_freq),
    .cmd_secondary      (cmd_secondary),
    .loop_open          (loop_open),
    .fallback_threshold (fallback_threshold),
    .gamma              (gamma),
    .kappa              (kappa),
    .pll_gps            (pll_gps),
    .pll_gal            (pll_gal),
    .dll_gps            (dll_gps),
    .dll_gal            (dll_gal),
    .upd_valid          (upd_valid),
    .upd_channel        (upd_channel),
    .upd_run            (upd_run),
    .upd_data           (upd_data),
    .record_valid       (record_valid),
    .record_a           (record_a),
    .record_b           (record_b),
    .discarded          (discarded)
  );

endmodule
