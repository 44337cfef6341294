// Output merge toward one partition: command writes, frequency updates and code fills.
module trk_top_merge
  import trk_pkg::*;
#(
  parameter int UPDATE_DEPTH = 2,
  parameter int FILL_DEPTH = 2                     // equals the code fetch credits
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // FREQUENCY UPDATES from the loop engine
  input  logic                  update_valid,
  input  logic [LOCAL_BITS-1:0] update_channel,
  input  logic                  update_run,
  input  logic [63:0]           update_data,

  // COMMAND WRITES, a start as one burst of nine
  input  logic                  command_valid,
  input  logic                  command_last,
  input  logic [1:0]            command_kind,
  input  logic [LOCAL_BITS-1:0] command_channel,
  input  logic [2:0]            command_word,
  input  logic                  command_run,
  input  logic [63:0]           command_data,
  output logic                  command_ready,

  // CODE FILLS
  input  logic                  fill_valid,
  input  logic [LOCAL_BITS-1:0] fill_channel,
  input  logic                  fill_half,
  input  logic                  fill_run,
  input  logic [15:0]           fill_data,
  input  logic [15:0]           fill_pilot,
  output logic                  fill_credit,

  // PARTITION BUS, ahead of its register stages
  output logic                  upd_valid,
  output logic [1:0]            upd_kind,
  output logic [LOCAL_BITS-1:0] upd_channel,
  output logic [2:0]            upd_word,
  output logic                  upd_run,
  output logic [63:0]           upd_data,
  output logic                  code_fill_valid,
  output logic [LOCAL_BITS-1:0] code_fill_channel,
  output logic                  code_fill_half,
  output logic                  code_fill_run,
  output logic [15:0]           code_fill_data,
  output logic [15:0]           code_fill_pilot
);

  // QUEUES
  // Updates come at most one in five cycles and wait at most for one start
  // burst, so two entries hold them. Fills are limited by credits.
  logic                  update_empty;
  logic                  update_pop;
  logic [LOCAL_BITS-1:0] update_head_channel;
  logic                  update_head_run;
  logic [63:0]           update_head_data;

  trk_top_fifo #(
    .WIDTH (LOCAL_BITS + 65),
    .DEPTH (UPDATE_DEPTH)
  ) u_update_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (update_valid),
    .push_data ({update_channel, update_run, update_data}),
    .pop       (update_pop),
    .head      ({update_head_channel, update_head_run, update_head_data}),
    .empty     (update_empty)
  );

  logic        fill_empty;
  logic        fill_pop;

  trk_top_fifo #(
    .WIDTH (LOCAL_BITS + 34),
    .DEPTH (FILL_DEPTH)
  ) u_fill_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fill_valid),
    .push_data ({fill_channel, fill_half, fill_run, fill_data, fill_pilot}),
    .pop       (fill_pop),
    .head      ({code_fill_channel, code_fill_half, code_fill_run, code_fill_data, code_fill_pilot}),
    .empty     (fill_empty)
  );

  // CHOICE
  // A command burst starts only when both queues are empty and then runs
  // to its last write on consecutive cycles. Updates go before fills.
  logic burst_q;
  logic command_take;

  assign command_ready = burst_q | (update_empty & fill_empty);
  assign command_take  = command_valid & command_ready;
  assign update_pop    = ~command_take & ~update_empty;
  assign fill_pop      = ~command_take & update_empty & ~fill_empty;
  assign fill_credit   = fill_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_q <= 1'b0;
    end else if (command_take) begin
      burst_q <= ~command_last;
    end
  end

  // PARTITION BUS
  assign upd_valid       = command_take | update_pop;
  assign upd_kind        = command_take ? command_kind : UPD_FREQ;
  assign upd_channel     = command_take ? command_channel : update_head_channel;
  assign upd_word        = command_take ? command_word : 3'(CTX_FREQ);
  assign upd_run         = command_take ? command_run : update_head_run;
  assign upd_data        = command_take ? command_data : update_head_data;
  assign code_fill_valid = fill_pop;

endmodule
