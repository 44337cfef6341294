`timescale 1ps / 1ps

module trk_lane_gate_tb;
  import trk_pkg::*;

  localparam int CORE_PERIOD = 941;
  localparam int LANE_PERIOD = 12218;
  localparam int POP_PACE = 13;                   // core cycles a sample, as from a lane
  localparam int RESET_CYCLES = 12;
  localparam logic [31:0] CODE_STEP = 32'h8000_0000;   // half a chip a sample

  // CLOCKS
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(LANE_PERIOD / 2) lane_clk = !lane_clk;

  // DEVICE
  // The lane stays in reset, so every pop writes a zero sample into an
  // invalid block. The engines run their slots on those blocks all the same.
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [15:0] lane_data = '0;
  logic        lane_epoch = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        dsk_ready;
  logic        dsk_epoch;
  logic [5:0]  dsk_level;
  logic        dsk_up;
  logic        dsk_pop = 1'b0;
  logic        dsk_take = 1'b0;
  logic        dsk_join = 1'b0;
  logic        dump_valid;
  logic [1:0]  dump_beat;
  logic [95:0] dump_data;
  logic [LOCAL_BITS-1:0] dump_channel;
  logic        dump_run;
  logic        dump_invalid;
  logic        dump_system;
  logic        dump_credit = 1'b0;
  logic        upd_valid = 1'b0;
  logic [1:0]  upd_kind = '0;
  logic [LOCAL_BITS-1:0] upd_channel = '0;
  logic [2:0]  upd_word = '0;
  logic        upd_run = 1'b0;
  logic [63:0] upd_data = '0;
  logic        code_req_valid;
  logic [LOCAL_BITS-1:0] code_req_channel;
  logic [7:0]  code_req_block;
  logic        code_req_system;
  logic [5:0]  code_req_prn;
  logic        code_req_run;
  logic        code_fill_valid = 1'b0;
  logic [LOCAL_BITS-1:0] code_fill_channel = '0;
  logic        code_fill_half = 1'b0;
  logic        code_fill_run = 1'b0;
  logic [15:0] code_fill_data = '0;
  logic [15:0] code_fill_pilot = '0;
  logic        sts_epoch;
  logic        sts_block_done;
  logic [9:0]  sts_block_cycles;
  logic        sts_overrun;

  trk_lane u_dut (.*);

  // ERRORS
  int errors;
  int checks;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // ENGINE PROBES
  logic [ENGINES-1:0][7:0] engine_state;          // control registers of each engine
  logic [ENGINES-1:0][3:0] engine_outputs;

  for (genvar e = 0; e < ENGINES; e++) begin : g_probe
    assign engine_state[e] = {u_dut.g_engine[e].u_engine.running_q,
                              u_dut.g_engine[e].u_engine.done_q,
                              u_dut.g_engine[e].u_engine.stage1_valid_q,
                              u_dut.g_engine[e].u_engine.stage2_valid_q,
                              u_dut.g_engine[e].u_engine.stage3_valid_q,
                              u_dut.g_engine[e].u_engine.stage3_epoch_q,
                              u_dut.g_engine[e].u_engine.refill_valid_q,
                              u_dut.g_engine[e].u_engine.active_q};
    assign engine_outputs[e] = {u_dut.engine_done[e], u_dut.engine_dump_valid[e],
                                u_dut.epoch_ahead[e], u_dut.refill_valid[e]};
  end

  // ENGINE STATE AFTER A RESET
  // From the end of each core reset to the first slot start, the sequencer
  // is idle and the engine clock is gated off. The engines must have been
  // reset all the same: their control registers known and idle, apart from
  // active_q, which only a start loads.
  bit after_reset = 1'b0;
  int gated_cycles;
  int reset_count;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      after_reset = 1'b1;
    end else if (after_reset) begin
      checks++;
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_state[e][7:1] !== '0 || engine_outputs[e] !== '0) begin
          fail($sformatf("engine %0d not idle after reset %0d: running, done, stage valids, epoch, refill %b, outputs %b",
                         e, reset_count, engine_state[e][7:1], engine_outputs[e]));
        end
      end
      if (u_dut.gate_enable === 1'b0) begin
        gated_cycles++;
      end
      if (u_dut.start_taken === 1'b1) begin
        after_reset = 1'b0;
      end
    end
  end

  // CHANNEL MODEL
  // What the context port must hand to each channel's first slot after the
  // writes: the enable flag, and the eight words as the accepted writes left
  // them. A channel is not checked again once its first slot has started.
  logic [63:0] expected_words [LANE_CHANNELS][8];
  bit          expected_enable [LANE_CHANNELS];
  bit          run_flag [LANE_CHANNELS];
  bit          check_first_slot [LANE_CHANNELS];
  bit          dump_allowed [LANE_CHANNELS];
  int          first_slots;
  int          dumps_seen [LANE_CHANNELS];

  task automatic forget_channels();
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      expected_enable[c] = 1'b0;
      run_flag[c] = 1'b0;
      check_first_slot[c] = 1'b1;
      dump_allowed[c] = 1'b0;
    end
  endtask

  // CONTEXT WRITE BUS
  // One write a cycle, driven after the falling edge.
  typedef struct {
    logic [1:0]  kind;
    int          channel;
    int          word;
    bit          run;
    logic [63:0] data;
    bit          fill;
    bit          half;
  } request_t;

  request_t requests [$];
  int       gated_writes;
  int       open_writes;

  always @(negedge core_clk) begin
    request_t request;
    upd_valid <= 1'b0;
    code_fill_valid <= 1'b0;
    if (requests.size() > 0) begin
      request = requests.pop_front();
      if (request.fill) begin
        code_fill_valid <= 1'b1;
        code_fill_channel <= LOCAL_BITS'(request.channel);
        code_fill_half <= request.half;
        code_fill_run <= request.run;
        code_fill_data <= request.data[15:0];
        code_fill_pilot <= request.data[31:16];
      end else begin
        upd_valid <= 1'b1;
        upd_kind <= request.kind;
        upd_channel <= LOCAL_BITS'(request.channel);
        upd_word <= 3'(request.word);
        upd_run <= request.run;
        upd_data <= request.data;
      end
    end
  end

  // writes land in the context memories and flags while the engines' gate is closed
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && (|u_dut.context_write || u_dut.u_control.control_write)) begin
      if (u_dut.gate_enable === 1'b0) begin
        gated_writes++;
      end else begin
        open_writes++;
      end
    end
  end

  function automatic logic [63:0] context_word(input int channel, input int word, input int chip);
    logic [63:0] value;
    case (word)
      0: value = {CODE_STEP + 32'd1000, $urandom};
      1: value = {CODE_STEP, $urandom};
      2: begin
        value = '0;
        value[CTL_CHIP_LSB +: 12] = 12'(chip);
        value[CTL_PRN_LSB +: 6] = 6'(channel);
        value[CTL_SPACING_LSB +: 8] = 8'd16;
      end
      7: value = {$urandom, $urandom};
      default: value = '0;
    endcase
    return value;
  endfunction

  // A start is eight context writes and a control write with the new run flag.
  task automatic start_channel(input int channel, input bit enable, input int chip, input bit check);
    bit run;
    run = !run_flag[channel];
    for (int word = 0; word < 8; word++) begin
      expected_words[channel][word] = context_word(channel, word, chip);
      requests.push_back('{UPD_CONTEXT, channel, word, 1'b0, expected_words[channel][word], 1'b0, 1'b0});
    end
    requests.push_back('{UPD_CONTROL, channel, 0, run, 64'(enable), 1'b0, 1'b0});
    run_flag[channel] = run;
    expected_enable[channel] = enable;
    dump_allowed[channel] = enable;
    check_first_slot[channel] = check;
  endtask

  task automatic stop_channel(input int channel);
    requests.push_back('{UPD_CONTROL, channel, 0, run_flag[channel], 64'd0, 1'b0, 1'b0});
    expected_enable[channel] = 1'b0;
    dump_allowed[channel] = 1'b0;
  endtask

  // A frequency update or a fill counts only with the channel's run flag.
  task automatic update_frequency(input int channel, input bit same_run);
    logic [63:0] value;
    value = {$urandom, $urandom};
    requests.push_back('{UPD_FREQ, channel, 1, same_run ? run_flag[channel] : !run_flag[channel], value, 1'b0, 1'b0});
    if (same_run) begin
      expected_words[channel][1] = value;
    end
  endtask

  task automatic fill_window(input int channel, input bit same_run, input bit half);
    logic [31:0] value;
    value = $urandom;
    requests.push_back('{2'd0, channel, 7, same_run ? run_flag[channel] : !run_flag[channel], 64'(value), 1'b1, half});
    if (same_run) begin
      expected_words[channel][7][16*half +: 16] = value[15:0];
      expected_words[channel][7][32 + 16*half +: 16] = value[31:16];
    end
  endtask

  // FIRST SLOTS
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && u_dut.start_taken === 1'b1) begin
      for (int e = 0; e < ENGINES; e++) begin
        int channel;
        channel = SLOTS * e + int'(u_dut.u_sequencer.slot_q);
        if (check_first_slot[channel]) begin
          check_first_slot[channel] = 1'b0;
          first_slots++;
          if (u_dut.active_in[e] !== expected_enable[channel]) begin
            fail($sformatf("channel %0d runs with active %b, expected %b", channel, u_dut.active_in[e], expected_enable[channel]));
          end else if (expected_enable[channel]) begin
            for (int word = 0; word < 8; word++) begin
              if (u_dut.context_in[e][64*word +: 64] !== expected_words[channel][word]) begin
                fail($sformatf("channel %0d word %0d is %h, expected %h", channel, word,
                               u_dut.context_in[e][64*word +: 64], expected_words[channel][word]));
              end
            end
          end
        end
      end
    end
  end

  // DUMPS AND CREDITS
  bit hold_credits = 1'b0;
  int credit_wait [$];
  int cycle;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n === 1'b1) begin
      if ($isunknown({dump_valid, code_req_valid, sts_epoch, sts_block_done, sts_overrun})) begin
        fail("a control output is unknown after the reset");
      end
      if (dump_valid === 1'b1 && dump_beat == 2'd0) begin
        if (!dump_allowed[dump_channel] || dump_run !== run_flag[dump_channel]) begin
          fail($sformatf("dump of channel %0d (run %b), which is not running", dump_channel, dump_run));
        end
        dumps_seen[dump_channel]++;
        credit_wait.push_back(cycle + 8);
      end
    end
  end

  always @(negedge core_clk) begin
    dump_credit <= 1'b0;
    if (credit_wait.size() > 0 && credit_wait[0] <= cycle && !hold_credits) begin
      void'(credit_wait.pop_front());
      dump_credit <= 1'b1;
    end
  end

  // POPS
  bit popping = 1'b0;
  int pace;

  always @(negedge core_clk) begin
    pace = (pace + 1) % POP_PACE;
    dsk_pop <= popping && core_rst_n && pace == 0;
  end

  // STEPS
  task automatic core_reset(input string why);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    requests.delete();
    credit_wait.delete();
    forget_channels();
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_count++;
    $display("core reset %0d: %s", reset_count, why);
  endtask

  task automatic wait_writes();
    while (requests.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (6) @(negedge core_clk);
  endtask

  initial begin
    int seed;
    int stalled;
    int epoch_held;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    forget_channels();

    // power-up: every register starts unknown
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_count = 1;
    repeat (300) @(negedge core_clk);

    // writes while gated: starts, a start left disabled, a stop, and
    // updates and fills with the right and the wrong run flag
    for (int channel = 0; channel < LANE_CHANNELS; channel += 3) begin
      start_channel(channel, channel != 6, 1020 - channel % 5, 1'b1);
    end
    stop_channel(9);
    update_frequency(3, 1'b1);
    update_frequency(12, 1'b0);
    fill_window(15, 1'b1, 1'b1);
    fill_window(18, 1'b0, 1'b0);
    fill_window(21, 1'b1, 1'b0);
    wait_writes();
    if (u_dut.gate_enable !== 1'b0 || open_writes != 0) begin
      fail($sformatf("%0d writes landed with the gate open", open_writes));
    end

    // blocks: every written channel runs its first slot with what was written
    popping = 1'b1;
    repeat (8 * 832) @(negedge core_clk);
    for (int channel = 0; channel < LANE_CHANNELS; channel += 3) begin
      if (dump_allowed[channel] && dumps_seen[channel] == 0) begin
        fail($sformatf("channel %0d never dumped", channel));
      end
    end

    // Three channels of engine 0 reach their epochs in one block while the
    // credit is held, so the engines stall at an epoch with the gate closed.
    hold_credits = 1'b1;
    repeat (2 * 832) @(negedge core_clk);
    for (int channel = 0; channel < 3; channel++) begin
      start_channel(channel, 1'b1, 1021, 1'b0);
    end
    stalled = 0;
    for (int wait_cycles = 0; wait_cycles < 20 * 832 && stalled < 100; wait_cycles++) begin
      @(negedge core_clk);
      stalled = (u_dut.u_sequencer.stall && u_dut.gate_enable === 1'b0) ? stalled + 1 : 0;
    end
    epoch_held = |u_dut.epoch_ahead;
    if (stalled < 100 || epoch_held !== 1'b1) begin
      fail("the engines never stalled at an epoch");
    end
    core_reset("engines stalled at an epoch, gate closed");
    hold_credits = 1'b0;

    // no channel runs after the reset, so no dump may leave
    repeat (4 * 832) @(negedge core_clk);
    start_channel(4, 1'b1, 1019, 1'b0);
    start_channel(13, 1'b1, 1020, 1'b0);
    repeat (6 * 832) @(negedge core_clk);

    // a reset in the middle of a slot, with the gate open
    for (int wait_cycles = 0; !(u_dut.u_sequencer.state_q === 2'd1 && u_dut.u_sequencer.cycle_q === 7'd30); wait_cycles++) begin
      if (wait_cycles > 2 * 832) begin
        fail("the engines never ran a slot");
        break;
      end
      @(negedge core_clk);
    end
    core_reset("engines running, gate open");
    repeat (3 * 832) @(negedge core_clk);
    popping = 1'b0;

    $display("%0d cycles checked after %0d resets, %0d of them gated; %0d writes while gated, %0d first slots",
             checks, reset_count, gated_cycles, gated_writes, first_slots);
    if (gated_cycles < 300 || gated_writes < 20 || first_slots < 8) begin
      fail("too little was exercised");
    end
    if (errors == 0) begin
      $display("PASS trk_lane_gate_tb");
    end else begin
      $error("FAIL trk_lane_gate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
