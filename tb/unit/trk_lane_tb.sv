`timescale 1ps / 1ps

module trk_lane_tb;
  import trk_pkg::*;

  localparam int CORE_PERIOD = 941;
  localparam int LANE_PERIOD = 12218;
  localparam int GUARD = 2;                       // cycles of doubt around a flag change

  // CLOCKS
  int   lane_phase;
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(lane_phase);
    forever begin
      #(LANE_PERIOD / 2) lane_clk = 1'b1;
      #(LANE_PERIOD - LANE_PERIOD / 2) lane_clk = 1'b0;
    end
  end

  // DEVICE
  logic        core_rst_n;
  logic        lane_rst_n;
  logic [15:0] lane_data;
  logic        lane_epoch;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        dsk_ready;
  logic        dsk_epoch;
  logic [5:0]  dsk_level;
  logic        dsk_up;
  logic        dsk_pop;
  logic        dsk_take;
  logic        dsk_join;
  logic        dump_valid;
  logic [1:0]  dump_beat;
  logic [95:0] dump_data;
  logic [LOCAL_BITS-1:0] dump_channel;
  logic        dump_run;
  logic        dump_invalid;
  logic        dump_system;
  logic        dump_credit;
  logic        upd_valid;
  logic [1:0]  upd_kind;
  logic [LOCAL_BITS-1:0] upd_channel;
  logic [2:0]  upd_word;
  logic        upd_run;
  logic [63:0] upd_data;
  logic        code_req_valid;
  logic [LOCAL_BITS-1:0] code_req_channel;
  logic [7:0]  code_req_block;
  logic        code_req_system;
  logic [5:0]  code_req_prn;
  logic        code_req_run;
  logic        code_fill_valid;
  logic [LOCAL_BITS-1:0] code_fill_channel;
  logic        code_fill_half;
  logic        code_fill_run;
  logic [15:0] code_fill_data;
  logic [15:0] code_fill_pilot;
  logic        sts_epoch;
  logic        sts_block_done;
  logic [9:0]  sts_block_cycles;
  logic        sts_overrun;

  trk_lane u_dut (.*);

  // ERRORS
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // LANE SOURCE
  logic [15:0] word_number = 16'd0;
  logic [16:0] accepted [$];

  always @(posedge lane_clk) begin
    if (u_dut.u_fifo.write) begin
      accepted.push_back({lane_epoch, lane_data});
    end
    lane_data <= #50 16'(word_number * 16'd40503 + 16'd7);
    lane_epoch <= #50 (word_number % 16'd200) == 16'd0;
    word_number <= word_number + 16'd1;
  end

  // DESKEW SIDE
  // Joined, the lane is popped whenever it is ready. Unjoined, pops come at
  // the pace of the other lanes and the head words are dropped.
  bit joined = 1'b1;
  int pace;

  always @(negedge core_clk) begin
    pace = (pace + 1) % 13;
  end

  assign dsk_join = joined;
  assign dsk_pop = joined ? dsk_ready : pace == 0;
  assign dsk_take = dsk_ready;

  // CONTEXT WRITE BUS
  // One request a cycle, driven at the falling edge. A request driven after
  // edge E sets the flags at edge E + 2 and reaches the memory at edge E + 3.
  typedef enum int {REQ_FREQ, REQ_CONTEXT, REQ_CONTROL, REQ_FILL} request_kind_t;

  typedef struct {
    request_kind_t kind;
    int            channel;
    int            word;
    bit            run;
    logic [63:0]   data;
    bit            half;
  } request_t;

  typedef struct {
    longint      edge_index;
    logic [63:0] value;
  } timed_value_t;

  request_t     requests [$];
  longint       edge_count;
  bit           run_model_pending [CHANNEL_STRIDE];           // run flag of the last START queued
  bit           control_enable [CHANNEL_STRIDE][$];
  bit           control_run [CHANNEL_STRIDE][$];
  bit           run_model [CHANNEL_STRIDE];
  longint       flag_times [CHANNEL_STRIDE][$];              // context and control writes
  longint       control_times [CHANNEL_STRIDE][$];
  timed_value_t word1_history [CHANNEL_STRIDE][$];
  timed_value_t word7_history [CHANNEL_STRIDE][$];
  logic [63:0]  state [CHANNEL_STRIDE][8];                    // words 0 and 2 to 6 as the memory should hold them
  bit           state_known [CHANNEL_STRIDE];
  logic [63:0]  word7_now [CHANNEL_STRIDE];

  always @(negedge core_clk) begin
    request_t request;
    upd_valid <= 1'b0;
    code_fill_valid <= 1'b0;
    if (requests.size() > 0) begin
      request = requests.pop_front();
      if (request.kind == REQ_FILL) begin
        code_fill_valid <= 1'b1;
        code_fill_channel <= LOCAL_BITS'(request.channel);
        code_fill_half <= request.half;
        code_fill_run <= request.run;
        code_fill_data <= request.data[15:0];
        code_fill_pilot <= request.data[31:16];
        if (request.run == run_model[request.channel]) begin
          if (request.half) begin
            word7_now[request.channel][31:16] = request.data[15:0];
            word7_now[request.channel][63:48] = request.data[31:16];
          end else begin
            word7_now[request.channel][15:0] = request.data[15:0];
            word7_now[request.channel][47:32] = request.data[31:16];
          end
          word7_history[request.channel].push_back('{edge_count + 3, word7_now[request.channel]});
        end
      end else begin
        upd_valid <= 1'b1;
        upd_kind <= request.kind == REQ_FREQ ? UPD_FREQ : request.kind == REQ_CONTEXT ? UPD_CONTEXT : UPD_CONTROL;
        upd_channel <= LOCAL_BITS'(request.channel);
        upd_word <= 3'(request.word);
        upd_run <= request.run;
        upd_data <= request.data;
        case (request.kind)
          REQ_FREQ: begin
            if (request.run == run_model[request.channel]) begin
              word1_history[request.channel].push_back('{edge_count + 3, request.data});
            end
          end
          REQ_CONTEXT: begin
            flag_times[request.channel].push_back(edge_count + 2);
            if (request.word == 0) begin
              state_known[request.channel] = 1'b1;
            end
            if (request.word == 1) begin
              word1_history[request.channel].push_back('{edge_count + 3, request.data});
            end else if (request.word == 7) begin
              word7_now[request.channel] = request.data;
              word7_history[request.channel].push_back('{edge_count + 3, request.data});
            end else begin
              state[request.channel][request.word] = request.data;
            end
          end
          default: begin
            flag_times[request.channel].push_back(edge_count + 2);
            control_times[request.channel].push_back(edge_count + 2);
            control_enable[request.channel].push_back(request.data[0]);
            control_run[request.channel].push_back(request.run);
            run_model[request.channel] = request.run;
          end
        endcase
      end
    end
  end

  task automatic start_channel(input int channel, input bit enable);
    request_t request;
    logic [63:0] words [8];
    words[0] = {32'(channel), 32'($urandom)} & 64'hFFFF_FFFF_FFFF_FF00;
    words[1] = {$urandom, $urandom};
    words[2] = 64'(channel) << CTL_PRN_LSB;
    words[2][CTL_SYSTEM] = $urandom % 2;
    words[2][13] = $urandom % 3 == 0;            // refill at the end of each slot
    words[2][21 +: 6] = 6'($urandom % 62);        // dump cycle
    // Dumps, on no more channels at five engines than at four: with the credit
    // delays below, more dumps than that do not fit into a block and the ring overruns.
    words[2][27] = $urandom % 4 != 0 && (ENGINES < 5 || $urandom % 5 != 0);
    words[2][28] = $urandom % 3 == 0;             // a second dump close behind
    for (int word = 3; word < 7; word++) begin
      words[word] = {$urandom, $urandom};
    end
    words[7] = {$urandom, $urandom};
    for (int word = 0; word < 8; word++) begin
      request = '{REQ_CONTEXT, channel, word, 1'b0, words[word], 1'b0};
      requests.push_back(request);
    end
    request = '{REQ_CONTROL, channel, 0, !run_model_pending[channel], 64'(enable), 1'b0};
    run_model_pending[channel] = !run_model_pending[channel];
    requests.push_back(request);
  endtask

  // SAMPLES AS WRITTEN
  logic [15:0] samples [$];
  bit          sample_good [$];
  longint      epoch_edges [$];
  longint      overrun_edges [$];
  bit          ring_pending [4];
  bit          overrun_phase;

  // RUNS
  typedef struct {
    bit           valid;
    int           channel;
    bit           active;
    bit           active_sure;
    bit           run;
    longint       fetch_edge;
    longint       start_edge;
    logic [511:0] context_in;
    int           block;
  } run_t;

  typedef struct {
    bit           sure;                            // must appear; else it may
    int           channel;
    bit           run;
    bit           invalid;
    bit           system;
    logic [287:0] data;
  } dump_t;

  typedef struct {
    bit   sure;
    int   channel;
    logic [7:0] block;
    bit   system;
    logic [5:0] prn;
    bit   run;
  } refill_t;

  run_t    runs [ENGINES];
  run_t    finished [ENGINES];
  longint  finish_edge [ENGINES];
  longint  fetch_edges [CHANNEL_STRIDE];
  dump_t   expected_dumps [ENGINES][$];
  refill_t expected_refills [$];
  int      start_count;
  int      slot_cycle;
  int      stall_count;
  int      collision_count;
  int      restart_drops;
  int      dumps_seen;
  int      refills_seen;
  int      blocks_done;
  int      runs_checked;

  function automatic bit flag_between(input int channel, input longint first, input longint last);
    for (int index = 0; index < flag_times[channel].size(); index++) begin
      if (flag_times[channel][index] >= first && flag_times[channel][index] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit control_between(input int channel, input longint first, input longint last);
    for (int index = 0; index < control_times[channel].size(); index++) begin
      if (control_times[channel][index] >= first && control_times[channel][index] <= last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A word read by the prefetch may hold any value that the memory held
  // between the start of the prefetch and the start of the slot.
  function automatic bit word_seen(ref timed_value_t history [$], input logic [63:0] value, input longint first, input longint last);
    logic [63:0] current;
    bit          have;
    have = 1'b0;
    foreach (history[index]) begin
      if (history[index].edge_index <= first) begin
        current = history[index].value;
        have = 1'b1;
      end else if (history[index].edge_index <= last && history[index].value === value) begin
        return 1'b1;
      end
    end
    return have && current === value;
  endfunction

  function automatic logic [31:0] block_hash(input int block);
    logic [31:0] hash;
    hash = '0;
    for (int index = 0; index < BLOCK_SAMPLES; index++) begin
      hash = hash * 32'd31 + 32'(samples[BLOCK_SAMPLES * block + index]);
    end
    return hash;
  endfunction

  function automatic bit block_bad(input int block);
    for (int index = 0; index < BLOCK_SAMPLES; index++) begin
      if (!sample_good[BLOCK_SAMPLES * block + index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // PROBES
  logic [ENGINES-1:0]      probe_clear;
  logic [ENGINES-1:0][2:0] probe_slot;
  logic [ENGINES-1:0]      probe_read;
  logic [ENGINES-1:0]      probe_collision;
  logic [ENGINES-1:0]      probe_run;

  for (genvar e = 0; e < ENGINES; e++) begin : g_probe
    assign probe_clear[e] = u_dut.g_engine[e].u_context.restart_clear;
    assign probe_slot[e] = u_dut.g_engine[e].u_context.restart_slot;
    assign probe_read[e] = u_dut.g_engine[e].u_context.memory_read;
    assign probe_collision[e] = u_dut.g_engine[e].u_context.collision;
    assign probe_run[e] = u_dut.g_engine[e].u_context.buffer_run_q;
  end

  // Context memory pins
  logic [ENGINES-1:0]      pin_read;
  logic [ENGINES-1:0][5:0] pin_read_address;
  logic [ENGINES-1:0]      pin_write;
  logic [ENGINES-1:0][5:0] pin_write_address;

  for (genvar e = 0; e < ENGINES; e++) begin : g_pins
    assign pin_read[e] = u_dut.g_engine[e].u_context.u_memory.read_enable;
    assign pin_read_address[e] = u_dut.g_engine[e].u_context.u_memory.read_address;
    assign pin_write[e] = u_dut.g_engine[e].u_context.u_memory.write_enable;
    assign pin_write_address[e] = u_dut.g_engine[e].u_context.u_memory.write_address;
  end

  // A prefetch read that meets a write to its word must be issued again at the next edge, unless
  // the slot ends at that edge and the prefetch starts over.
  bit [ENGINES-1:0]        reread_due;
  logic [ENGINES-1:0][5:0] reread_address;
  int                      rereads = 0;

  always @(posedge core_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (core_rst_n === 1'b1 && reread_due[e] && !(pin_read[e] === 1'b1 && pin_read_address[e] === reread_address[e]))
        fail($sformatf("engine %0d: read of context word %0d met a write and was not repeated", e, reread_address[e]));
      reread_due[e] = pin_read[e] === 1'b1 && pin_write[e] === 1'b1 && pin_read_address[e] === pin_write_address[e]
                      && u_dut.slot_done !== 1'b1 && core_rst_n === 1'b1;
      reread_address[e] = pin_read_address[e];
      if (reread_due[e])
        rereads++;
    end
  end

  // MONITOR
  // Every check reads the values before the edge, as the design does. A run
  // counts as met by a context or control write when the write set the
  // restart flag between the run's prefetch and the edge in question; within
  // GUARD cycles of either end the outcome may go both ways.
  logic [287:0] beat_data;
  int           beat_expected;
  logic [LOCAL_BITS-1:0] beat_channel;
  int           credits_out;
  int           credit_delay [$];
  bit           hold_credits;
  longint       block_first_edge;
  longint       block_run_edge;
  int           block_cycles [$];

  function automatic int outcome(input int channel, input longint fetch_edge, input longint edge_index);
    // 2 kept, 1 either, 0 dropped
    if (!flag_between(channel, fetch_edge - GUARD, edge_index + GUARD)) begin
      return 2;
    end
    if (flag_between(channel, fetch_edge + GUARD, edge_index - 1 - GUARD)) begin
      return 0;
    end
    return 1;
  endfunction

  always @(posedge core_clk) begin
    bit tick;
    edge_count++;
    tick = u_dut.gate_enable === 1'b1 && core_rst_n === 1'b1;

    if (core_rst_n === 1'b1) begin
      // control outputs are known from the end of the reset on
      if ($isunknown({dsk_ready, dsk_epoch, dsk_level, dsk_up, dump_valid, code_req_valid,
                      sts_epoch, sts_block_done, sts_block_cycles, sts_overrun, scan_out})) begin
        fail("a control output is unknown after the reset");
      end

      // status pulses
      if (sts_epoch !== (epoch_edges.size() > 0 && epoch_edges[0] == edge_count)) begin
        fail("sts_epoch does not follow the epoch sample");
      end
      if (epoch_edges.size() > 0 && epoch_edges[0] == edge_count) begin
        void'(epoch_edges.pop_front());
      end
      if (sts_overrun !== (overrun_edges.size() > 0 && overrun_edges[0] == edge_count)) begin
        fail("sts_overrun does not follow the overwritten block");
      end
      if (overrun_edges.size() > 0 && overrun_edges[0] == edge_count) begin
        void'(overrun_edges.pop_front());
        overrun_phase = 1'b1;
      end
      if (sts_block_done) begin
        blocks_done++;
        if (block_cycles.size() == 0) begin
          fail("sts_block_done without a block");
        end else if (sts_block_cycles != 10'(block_cycles.pop_front())) begin
          fail($sformatf("sts_block_cycles %0d", sts_block_cycles));
        end
      end

      // prefetch starts and read collisions
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (probe_clear[engine]) begin
          fetch_edges[SLOTS * engine + int'(probe_slot[engine])] = edge_count;
        end
        if (probe_read[engine] && probe_collision[engine]) begin
          collision_count++;
        end
      end

      if (!tick && u_dut.u_sequencer.state_q != 0) begin
        stall_count++;
      end
      if (u_dut.start && start_count % SLOTS == 0 && block_first_edge == 0) begin
        block_first_edge = edge_count;
      end
    end

    if (tick) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        // end of a slot
        if (u_dut.engine_done[engine] && runs[engine].valid) begin
          run_t run;
          int   kept;
          run = runs[engine];
          kept = outcome(run.channel, run.fetch_edge, edge_count);
          if (run.active && u_dut.refill_valid[engine] && kept != 0) begin
            expected_refills.push_back('{kept == 2, run.channel, run.context_in[7:0],
              run.context_in[64*2 + CTL_SYSTEM], run.context_in[64*2 + CTL_PRN_LSB +: 6], run.run});
          end
          finished[engine] = run;
          finish_edge[engine] = edge_count;
          runs[engine].valid = 1'b0;
        end

        // dumps
        if (u_dut.engine_dump_valid[engine] && runs[engine].valid) begin
          run_t  run;
          dump_t dump;
          int    kept;
          run = runs[engine];
          kept = outcome(run.channel, run.fetch_edge, edge_count);
          dump.sure = kept == 2;
          dump.channel = run.channel;
          dump.run = run.run;
          dump.invalid = u_dut.engine_dump_invalid[engine];
          dump.system = run.context_in[64*2 + CTL_SYSTEM];
          dump.data = u_dut.engine_dump_data[engine];
          if (run.active && kept != 0) begin
            expected_dumps[engine].push_back(dump);
          end
        end
      end

      // slot starts
      if (u_dut.start) begin
        int slot;
        int block;
        slot = start_count % SLOTS;
        block = start_count / SLOTS;
        if (slot == 0) begin
          block_run_edge = block_first_edge;
          block_first_edge = 0;
        end
        slot_cycle = 1;
        if (u_dut.engine_block_invalid !== block_bad(block) && !overrun_phase) begin
          fail($sformatf("block %0d: block_invalid %b", block, u_dut.engine_block_invalid));
        end
        for (int engine = 0; engine < ENGINES; engine++) begin
          run_t run;
          int   channel;
          channel = SLOTS * engine + slot;
          run.valid = 1'b1;
          run.channel = channel;
          run.active = u_dut.active_in[engine];
          run.fetch_edge = fetch_edges[channel];
          run.start_edge = edge_count;
          run.context_in = u_dut.context_in[engine];
          run.block = block;
          run.run = probe_run[engine];
          if (!control_between(channel, run.fetch_edge - GUARD, run.fetch_edge + GUARD)) begin
            if (run.active !== enable_model_at(channel, run.fetch_edge)) begin
              fail($sformatf("channel %0d: active_in %b at block %0d", channel, run.active, block));
            end
            if (run.run !== run_model_at(channel, run.fetch_edge)) begin
              fail($sformatf("channel %0d: run flag %b at block %0d", channel, run.run, block));
            end
          end
          if (run.active && !overrun_phase) begin
            check_context(run);
          end
          runs[engine] = run;
        end
        start_count++;
      end else if (slot_cycle > 0) begin
        if (slot_cycle <= BLOCK_SAMPLES && !overrun_phase) begin
          int index;
          index = BLOCK_SAMPLES * ((start_count - 1) / SLOTS) + slot_cycle - 1;
          if (u_dut.sample !== samples[index]) begin
            fail($sformatf("sample %0d is %h, %h expected", index, u_dut.sample, samples[index]));
          end
        end
        if (slot_cycle == SLOT_CYCLES - 1 && (start_count - 1) % SLOTS == SLOTS - 1) begin
          block_cycles.push_back(int'(edge_count - block_run_edge + 1) > 1023 ? 1023 : int'(edge_count - block_run_edge + 1));
          ring_pending[((start_count - 1) / SLOTS) % 4] = 1'b0;
        end
        slot_cycle = slot_cycle == SLOT_CYCLES - 1 ? 0 : slot_cycle + 1;
      end
    end

    // outcome of finished runs, once any write-back is over
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (finished[engine].valid && edge_count == finish_edge[engine] + 20) begin
        settle_run(finished[engine], finish_edge[engine]);
        finished[engine].valid = 1'b0;
      end
    end

    // popped samples, after the block releases of this edge
    if (core_rst_n === 1'b1) begin
      if (dsk_pop) begin
        logic [16:0] head;
        bit          good;
        int          position;
        good = dsk_join && dsk_take && dsk_ready;
        head = (dsk_take && dsk_ready) ? accepted.pop_front() : '0;
        position = samples.size();
        samples.push_back(good ? head[15:0] : 16'd0);
        sample_good.push_back(good);
        if (good && head[16]) begin
          epoch_edges.push_back(edge_count + 2);
        end
        if (position % BLOCK_SAMPLES == 0 && ring_pending[(position / BLOCK_SAMPLES) % 4]) begin
          overrun_edges.push_back(edge_count + 2);
        end
        if (position % BLOCK_SAMPLES == BLOCK_SAMPLES - 1) begin
          ring_pending[(position / BLOCK_SAMPLES) % 4] = 1'b1;
        end
      end else if (dsk_take && dsk_ready) begin
        void'(accepted.pop_front());
      end
    end

    // dump port
    if (dump_valid === 1'b1) begin
      if (dump_beat != 2'(beat_expected)) begin
        fail($sformatf("dump beat %0d where %0d was expected", dump_beat, beat_expected));
      end
      if (dump_beat == 2'd0) begin
        credits_out++;
        if (credits_out > DUMP_CREDITS) begin
          fail("a dump began without a credit");
        end
        beat_channel = dump_channel;
      end else if (dump_channel != beat_channel) begin
        fail("dump tag changed between beats");
      end
      if (dump_beat <= 2'd2) begin
        beat_data[96 * dump_beat +: 96] = dump_data;
      end
      beat_expected = (beat_expected + 1) % DUMP_BEATS;
      if (dump_beat == 2'd2) begin
        match_dump();
        credit_delay.push_back(int'(edge_count) + 3 + int'($urandom % 30));
      end
    end else if (beat_expected != 0) begin
      fail("dump beats not on consecutive cycles");
      beat_expected = 0;
    end

    // refill port
    if (code_req_valid === 1'b1) begin
      match_refill();
    end
  end

  // credits go back after a delay, unless they are held
  always @(negedge core_clk) begin
    dump_credit <= 1'b0;
    if (credit_delay.size() > 0 && credit_delay[0] <= edge_count && !hold_credits) begin
      void'(credit_delay.pop_front());
      dump_credit <= 1'b1;
      credits_out--;
    end
  end

  function automatic bit enable_model_at(input int channel, input longint edge_index);
    bit value;
    value = 1'b0;
    for (int index = 0; index < control_times[channel].size(); index++) begin
      if (control_times[channel][index] < edge_index) begin
        value = control_enable[channel][index];
      end
    end
    return value;
  endfunction

  function automatic bit run_model_at(input int channel, input longint edge_index);
    bit value;
    value = 1'b0;
    for (int index = 0; index < control_times[channel].size(); index++) begin
      if (control_times[channel][index] < edge_index) begin
        value = control_run[channel][index];
      end
    end
    return value;
  endfunction


  task automatic check_context(input run_t run);
    int channel;
    channel = run.channel;
    runs_checked++;
    if ($isunknown(run.context_in)) begin
      fail($sformatf("channel %0d: unknown context bits at block %0d", channel, run.block));
      return;
    end
    if (!word_seen(word1_history[channel], run.context_in[64*1 +: 64], run.fetch_edge, run.start_edge)) begin
      fail($sformatf("channel %0d: word 1 %h not written before block %0d", channel, run.context_in[64*1 +: 64], run.block));
    end
    if (!word_seen(word7_history[channel], run.context_in[64*7 +: 64], run.fetch_edge, run.start_edge)) begin
      fail($sformatf("channel %0d: word 7 %h not written before block %0d", channel, run.context_in[64*7 +: 64], run.block));
    end
    // The model takes a write when it is driven, three edges before it lands.
    if (state_known[channel] && !flag_between(channel, run.fetch_edge - GUARD, run.start_edge + 3)) begin
      for (int word = 0; word < 7; word++) begin
        if (word != 1 && run.context_in[64*word +: 64] !== state[channel][word]) begin
          fail($sformatf("channel %0d: word %0d is %h, %h expected at block %0d", channel, word,
            run.context_in[64*word +: 64], state[channel][word], run.block));
        end
      end
    end
  endtask

  // The write-back of a run counts only where no context or control write
  // has come since the run's prefetch. Where one surely met the run, the
  // write-back is dropped and the model keeps what the writes left;
  // otherwise the next run teaches it.
  task automatic settle_run(input run_t run, input longint done_edge);
    int channel;
    channel = run.channel;
    if (!run.active) begin
      return;
    end
    if (!flag_between(channel, run.fetch_edge - GUARD, edge_count + 10)) begin
      state[channel][0] = run.context_in[63:0] + 64'd1;
      state[channel][2] = run.context_in[64*2 +: 64];
      state[channel][3] = {32'd0, block_hash(run.block)};
      state[channel][4] = run.context_in[64*4 +: 64];
      state[channel][5] = run.context_in[64*5 +: 64];
      state[channel][6] = run.context_in[64*6 +: 64] + 64'(block_bad(run.block));
    end else if (flag_between(channel, run.fetch_edge + GUARD, done_edge - GUARD)) begin
      restart_drops++;
    end else begin
      state_known[channel] = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    // relearn a state from a run that no write met
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (runs[engine].valid && runs[engine].active && !state_known[runs[engine].channel]
          && runs[engine].start_edge == edge_count && !flag_between(runs[engine].channel, runs[engine].fetch_edge - GUARD, edge_count + 3)) begin
        for (int word = 0; word < 7; word++) begin
          state[runs[engine].channel][word] = runs[engine].context_in[64*word +: 64];
        end
        state_known[runs[engine].channel] = 1'b1;
      end
    end
  end

  task automatic match_dump();
    int    engine;
    dump_t dump;
    engine = int'(beat_channel) / SLOTS;
    forever begin
      if (expected_dumps[engine].size() == 0) begin
        fail($sformatf("dump of channel %0d that no engine gave", beat_channel));
        return;
      end
      dump = expected_dumps[engine].pop_front();
      if (dump.channel == int'(dump_channel) && dump.data === beat_data && dump.run == dump_run
          && dump.invalid == dump_invalid && dump.system == dump_system) begin
        dumps_seen++;
        return;
      end
      if (dump.sure) begin
        fail($sformatf("dump of channel %0d does not match the engine's (channel %0d)", beat_channel, dump.channel));
        return;
      end
    end
  endtask

  task automatic match_refill();
    refill_t refill;
    forever begin
      if (expected_refills.size() == 0) begin
        fail($sformatf("refill request for channel %0d that no engine gave", code_req_channel));
        return;
      end
      refill = expected_refills.pop_front();
      if (refill.channel == int'(code_req_channel) && refill.block == code_req_block && refill.system == code_req_system
          && refill.prn == code_req_prn && refill.run == code_req_run) begin
        refills_seen++;
        return;
      end
      if (refill.sure) begin
        fail($sformatf("refill request for channel %0d block %0d, channel %0d block %0d expected",
          code_req_channel, code_req_block, refill.channel, refill.block));
        return;
      end
    end
  endtask

  // TRAFFIC
  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic random_traffic(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (requests.size() == 0) begin
        request_t request;
        int       channel;
        int       choice;
        channel = int'($urandom % LANE_CHANNELS);
        choice = int'($urandom % 1000);
        if (choice < 60) begin
          request = '{REQ_FREQ, channel, 1, choice < 55 ? run_model_pending[channel] : !run_model_pending[channel],
            {$urandom, $urandom}, 1'b0};
          requests.push_back(request);
        end else if (choice < 110) begin
          request = '{REQ_FILL, channel, 7, choice < 105 ? run_model_pending[channel] : !run_model_pending[channel],
            64'($urandom), 1'($urandom)};
          requests.push_back(request);
        end else if (choice < 113) begin
          start_channel(channel, 1'b1);
        end else if (choice < 114) begin
          request = '{REQ_CONTROL, channel, 0, run_model_pending[channel], 64'd0, 1'b0};
          requests.push_back(request);
        end
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    lane_phase = int'($urandom % LANE_PERIOD);
    $display("seed %0d lane phase %0d ps", seed, lane_phase);

    dump_credit = 1'b0;
    upd_valid = 1'b0;
    code_fill_valid = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    run_cycles(40);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;

    // start every channel, a few of them disabled
    for (int channel = 0; channel < LANE_CHANNELS; channel++) begin
      start_channel(channel, $urandom % 8 != 0);
    end
    random_traffic(40000);

    // an unjoined stretch
    joined = 1'b0;
    random_traffic(3000);
    joined = 1'b1;
    random_traffic(20000);

    // no traffic, so that every run is checked
    run_cycles(4000);

    if (runs_checked < 1000 || dumps_seen < 200 || refills_seen < 50 || collision_count < 1 || rereads < 1 || stall_count < 10
        || blocks_done < 50) begin
      fail($sformatf("too little was exercised: %0d runs, %0d dumps, %0d refills, %0d collisions, %0d repeated reads, %0d stall cycles, %0d blocks",
        runs_checked, dumps_seen, refills_seen, collision_count, rereads, stall_count, blocks_done));
    end

    // credits held back: the engines stall and the ring overruns
    hold_credits = 1'b1;
    run_cycles(20000);
    if (!overrun_phase) begin
      fail("no overrun while the dumps were held");
    end
    hold_credits = 1'b0;
    run_cycles(3000);

    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int index = 0; index < expected_dumps[engine].size(); index++) begin
        if (expected_dumps[engine][index].sure && !overrun_phase) begin
          fail($sformatf("dump of channel %0d never left", expected_dumps[engine][index].channel));
        end
      end
    end

    $display("%0d runs checked, %0d dumps, %0d refills, %0d read collisions, %0d repeated reads, %0d stall cycles, %0d blocks, %0d restarted runs",
      runs_checked, dumps_seen, refills_seen, collision_count, rereads, stall_count, blocks_done, restart_drops);
    if (errors == 0) begin
      $display("PASS trk_lane_tb");
    end else begin
      $error("FAIL trk_lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
