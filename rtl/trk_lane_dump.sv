// Dump registers of the engines and the dump port to the top.
module trk_lane_dump
  import trk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ENGINES
  input  logic                      step,
  input  logic [ENGINES-1:0]        engine_dump_valid,
  input  logic [ENGINES-1:0][287:0] engine_dump_data,
  input  logic [ENGINES-1:0]        engine_dump_invalid,
  input  logic [ENGINES-1:0][2:0]   slot,
  input  logic [ENGINES-1:0]        slot_keep,
  input  logic [ENGINES-1:0]        slot_run,
  input  logic [ENGINES-1:0]        slot_system,
  output logic [ENGINES-1:0]        dump_full,

  // DUMP PORT
  output logic                      dump_valid,
  output logic [1:0]                dump_beat,
  output logic [95:0]               dump_data,
  output logic [LOCAL_BITS-1:0]     dump_channel,
  output logic                      dump_run,
  output logic                      dump_invalid,
  output logic                      dump_system,
  input  logic                      dump_credit
);

  // DUMP REGISTERS
  // On the ungated clock, loaded on an edge that the engine clock passes.
  // The sequencer stalls an engine at its epoch while its register is full.
  logic [ENGINES-1:0]                 full_q;
  logic [ENGINES-1:0][287:0]          held_data_q;
  logic [ENGINES-1:0][LOCAL_BITS-1:0] held_channel_q;
  logic [ENGINES-1:0]                 held_run_q;
  logic [ENGINES-1:0]                 held_invalid_q;
  logic [ENGINES-1:0]                 held_system_q;
  logic [ENGINES-1:0]                 capture;
  logic [ENGINES-1:0]                 sent;

  assign capture = {ENGINES{step}} & engine_dump_valid & slot_keep & ~full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
    end else begin
      full_q <= (full_q & ~sent) | capture;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_held
    always_ff @(posedge clk) begin
      if (capture[e]) begin
        held_data_q[e] <= engine_dump_data[e];
        held_channel_q[e] <= {ENGINE_BITS'(e), slot[e]};
        held_run_q[e] <= slot_run[e];
        held_invalid_q[e] <= engine_dump_invalid[e];
        held_system_q[e] <= slot_system[e];
      end
    end
  end

  assign dump_full = full_q;

  // CREDIT
  logic       credit_q;
  logic [1:0] credits_q;
  logic       spend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= 2'(DUMP_CREDITS);
    end else begin
      credit_q <= dump_credit;
      credits_q <= credits_q + 2'(credit_q) - 2'(spend);
    end
  end

  // ENGINE CHOICE
  // Round robin, starting after the engine that sent last.
  logic                   busy_q;
  logic [1:0]             beat_q;
  logic [ENGINE_BITS-1:0] engine_q;
  logic [ENGINE_BITS-1:0] last_engine_q;
  logic [ENGINE_BITS-1:0] chosen;
  logic                   any_full;

  logic [(1 << ENGINE_BITS)-1:0] full_padded;

  assign full_padded = (1 << ENGINE_BITS)'(full_q);

  always_comb begin
    logic [ENGINE_BITS:0] candidate;
    chosen = last_engine_q;
    any_full = 1'b0;
    for (int offset = ENGINES; offset >= 1; offset--) begin
      candidate = {1'b0, last_engine_q} + (ENGINE_BITS + 1)'(offset);
      if (candidate >= (ENGINE_BITS + 1)'(ENGINES)) begin
        candidate = candidate - (ENGINE_BITS + 1)'(ENGINES);
      end
      if (full_padded[candidate[ENGINE_BITS-1:0]]) begin
        chosen = candidate[ENGINE_BITS-1:0];
        any_full = 1'b1;
      end
    end
  end

  assign spend = !busy_q && any_full && credits_q != 2'd0;

  // BEATS
  // Three beats on consecutive cycles. The register is free once the last
  // beat has left it.
  logic [ENGINE_BITS-1:0] beat_engine;
  logic [1:0]             beat;
  logic                   beat_valid;

  assign beat_engine = busy_q ? engine_q : chosen;
  assign beat = busy_q ? beat_q : 2'd0;
  assign beat_valid = busy_q || spend;

  for (genvar e = 0; e < ENGINES; e++) begin : g_sent
    assign sent[e] = beat_valid && beat == 2'(DUMP_BEATS - 1) && 32'(beat_engine) == e;
  end

  logic                  valid_q;
  logic [1:0]            beat_out_q;
  logic [95:0]           data_q;
  logic [LOCAL_BITS-1:0] channel_q;
  logic                  run_q;
  logic                  invalid_q;
  logic                  system_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      beat_q <= '0;
      engine_q <= '0;
      last_engine_q <= '0;
      valid_q <= 1'b0;
      beat_out_q <= '0;
    end else begin
      valid_q <= beat_valid;
      beat_out_q <= beat;
      if (spend) begin
        busy_q <= 1'b1;
        beat_q <= 2'd1;
        engine_q <= chosen;
        last_engine_q <= chosen;
      end else if (busy_q) begin
        beat_q <= beat_q + 2'd1;
        busy_q <= beat_q != 2'(DUMP_BEATS - 1);
      end
    end
  end

  logic [287:0]          beat_source;
  logic [95:0]           beat_data;
  logic [LOCAL_BITS-1:0] beat_channel;
  logic                  beat_run;
  logic                  beat_invalid;
  logic                  beat_system;

  always_comb begin
    beat_source = '0;
    beat_channel = '0;
    beat_run = 1'b0;
    beat_invalid = 1'b0;
    beat_system = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (32'(beat_engine) == e) begin
        beat_source = held_data_q[e];
        beat_channel = held_channel_q[e];
        beat_run = held_run_q[e];
        beat_invalid = held_invalid_q[e];
        beat_system = held_system_q[e];
      end
    end
  end

  always_comb begin
    case (beat)
      2'd0:    beat_data = beat_source[95:0];
      2'd1:    beat_data = beat_source[191:96];
      default: beat_data = beat_source[287:192];
    endcase
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      data_q <= beat_data;
      channel_q <= beat_channel;
      run_q <= beat_run;
      invalid_q <= beat_invalid;
      system_q <= beat_system;
    end
  end

  assign dump_valid = valid_q;
  assign dump_beat = beat_out_q;
  assign dump_data = data_q;
  assign dump_channel = channel_q;
  assign dump_run = run_q;
  assign dump_invalid = invalid_q;
  assign dump_system = system_q;

endmodule
