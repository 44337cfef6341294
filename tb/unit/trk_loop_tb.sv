// Unit testbench of the loop side, driven by steps and expected records from the reference model.
module trk_loop_tb;
  import trk_pkg::*;

  localparam int VECTOR_WORDS = 1 << 16;
  localparam int CREDIT_LATENCY = 6;         // credit pulse to the next first beat, through the top's registers
  localparam int DRAIN_CYCLES = 40;          // an entry leaves the loop engine 30 cycles after its frame
  localparam int TIMEOUT_CYCLES = 20000;

  // step codes
  localparam logic [7:0] STEP_CONFIG = 8'd1;
  localparam logic [7:0] STEP_COMMAND = 8'd2;
  localparam logic [7:0] STEP_DUMP = 8'd3;
  localparam logic [7:0] STEP_EXPECT = 8'd4;
  localparam logic [7:0] STEP_SYNC = 8'd5;
  localparam logic [7:0] STEP_DRAIN = 8'd6;
  localparam logic [7:0] STEP_RESET = 8'd7;
  localparam logic [7:0] STEP_WAIT = 8'd8;
  localparam logic [7:0] STEP_TOGGLE = 8'd9;
  localparam logic [7:0] STEP_EITHER = 8'd10;

  logic                                clk;
  logic                                rst_n = 1'b0;
  logic [LANES-1:0]                    dump_valid = '0;
  logic [LANES-1:0][1:0]               dump_beat = '0;
  logic [LANES-1:0][95:0]              dump_data = '0;
  logic [LANES-1:0][LOCAL_BITS-1:0]    dump_channel = '0;
  logic [LANES-1:0]                    dump_run = '0;
  logic [LANES-1:0]                    dump_invalid = '0;
  logic [LANES-1:0]                    dump_system = '0;
  logic [LANES-1:0]                    dump_credit;
  logic                                cmd_valid = 1'b0;
  logic                                cmd_ready;
  logic [1:0]                          cmd_kind = '0;
  logic [CHANNEL_BITS-1:0]             cmd_channel = '0;
  logic                                cmd_system = 1'b0;
  logic                                cmd_run = 1'b0;
  logic [31:0]                         cmd_carrier_freq = '0;
  logic [31:0]                         cmd_code_freq = '0;
  logic [4:0]                          cmd_secondary = '0;
  logic                                loop_open = 1'b0;
  logic [15:0]                         fallback_threshold = 16'h4000;
  logic [7:0]                          gamma = 8'h80;
  logic [7:0]                          kappa = 8'h80;
  logic [31:0]                         pll_gps = '0;
  logic [31:0]                         pll_gal = '0;
  logic [31:0]                         dll_gps = '0;
  logic [31:0]                         dll_gal = '0;
  logic                                upd_valid;
  logic [CHANNEL_BITS-1:0]             upd_channel;
  logic                                upd_run;
  logic [63:0]                         upd_data;
  logic                                record_valid;
  logic [63:0]                         record_a;
  logic [63:0]                         record_b;
  logic                                discarded;

  trk_loop u_loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .dump_valid         (dump_valid),
    .dump_beat          (dump_beat),
    .dump_data          (dump_data),
    .dump_channel       (dump_channel),
    .dump_run           (dump_run),
    .dump_invalid       (dump_invalid),
    .dump_system        (dump_system),
    .dump_credit        (dump_credit),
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // QUEUES
  typedef struct packed {
    logic [LOCAL_BITS-1:0] channel;
    logic                  run;
    logic                  invalid;
    logic                  system;
    logic [287:0]          data;
  } dump_t;

  typedef struct packed {
    logic [1:0]              kind;
    logic [CHANNEL_BITS-1:0] channel;
    logic                    system;
    logic                    run;
    logic [4:0]              secondary;
    logic [31:0]             carrier;
    logic [31:0]             code;
  } command_t;

  typedef struct packed {
    logic        has_update;
    logic        in_lock;                    // the record must show a channel in lock
    logic [15:0] carrier_limit;
    logic [15:0] code_limit;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] update;
    logic        either;                     // or the second outcome, of the other register value
    logic        has_update2;
    logic [63:0] a2;
    logic [63:0] b2;
    logic [63:0] update2;
  } expect_t;

  dump_t    dump_queue [LANES][$];
  command_t command_queue [$];
  expect_t  expected [1 << CHANNEL_BITS][$];

  logic [63:0] vectors [VECTOR_WORDS];
  int          errors;
  int          passed;
  int          failed;
  int          cycle;
  int          discards;
  int          credits;
  int          first_credit;
  int          last_credit;
  int          lock_records;
  int          lock_misses;
  int          lock_carrier_worst;
  int          lock_code_worst;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endtask

  // PARTITION AND COMMAND DRIVERS
  int       beat [LANES];
  dump_t    sending [LANES];
  logic     credit_available [LANES];
  int       credit_wait [LANES];
  logic     outstanding [LANES];
  logic     command_outstanding;
  logic     command_finishing;

  task automatic clear_drivers();
    for (int p = 0; p < LANES; p++) begin
      dump_queue[p].delete();
      beat[p] = -1;
      credit_available[p] = 1'b1;
      credit_wait[p] = 0;
      outstanding[p] = 1'b0;
    end
    command_queue.delete();
    command_outstanding = 1'b0;
    command_finishing = 1'b0;
    dump_valid = '0;
    cmd_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int p = 0; p < LANES; p++) begin
        if (dump_credit[p] === 1'b1) begin
          if (!outstanding[p]) begin
            fail($sformatf("dump_credit %0d without a dump in the buffer", p));
          end
          outstanding[p] = 1'b0;
          credit_wait[p] = CREDIT_LATENCY;
          credits++;
          if (credits == 1) begin
            first_credit = cycle;
          end
          last_credit = cycle;
        end
        if (credit_wait[p] > 0) begin
          credit_wait[p]--;
          credit_available[p] = (credit_wait[p] == 0);
        end

        if (beat[p] < 0 && credit_available[p] && dump_queue[p].size() > 0) begin
          sending[p] = dump_queue[p].pop_front();
          beat[p] = 0;
          credit_available[p] = 1'b0;
          outstanding[p] = 1'b1;
        end

        if (beat[p] >= 0) begin
          dump_valid[p] = 1'b1;
          dump_beat[p] = 2'(beat[p]);
          dump_data[p] = sending[p].data[96*beat[p] +: 96];
          dump_channel[p] = sending[p].channel;
          dump_run[p] = sending[p].run;
          dump_invalid[p] = sending[p].invalid;
          dump_system[p] = sending[p].system;
          beat[p] = (beat[p] == 2) ? -1 : beat[p] + 1;
        end else begin
          dump_valid[p] = 1'b0;
          dump_beat[p] = 'x;
          dump_data[p] = 'x;
          dump_channel[p] = 'x;
          dump_run[p] = 1'bx;
          dump_invalid[p] = 1'bx;
          dump_system[p] = 1'bx;
        end
      end

      // a word moves at the edge where valid and ready are both high
      if (command_finishing) begin
        cmd_valid = 1'b0;
        command_finishing = 1'b0;
        command_outstanding = 1'b0;
      end
      if (cmd_ready === 1'b1) begin
        if (!cmd_valid) begin
          fail("cmd_ready without a command");
        end
        command_finishing = 1'b1;
      end
      if (!cmd_valid && command_queue.size() > 0) begin
        command_t command;
        command = command_queue.pop_front();
        cmd_valid = 1'b1;
        cmd_kind = command.kind;
        cmd_channel = command.channel;
        cmd_system = command.system;
        cmd_run = command.run;
        cmd_secondary = command.secondary;
        cmd_carrier_freq = command.carrier;
        cmd_code_freq = command.code;
        command_outstanding = 1'b1;
      end
    end
  end

  // REGISTER SWITCHING
  // While a burst runs, one register switches between two values every few cycles.
  int          toggle_register = -1;
  int          toggle_period;
  int          toggle_phase;
  int          toggle_switches;
  logic        toggle_second;
  logic [31:0] toggle_values [2];

  task automatic set_register(input int register, input logic [31:0] value);
    case (register)
      0: pll_gps = value;
      1: pll_gal = value;
      2: dll_gps = value;
      3: dll_gal = value;
      4: {kappa, gamma} = value[15:0];
      5: fallback_threshold = value[15:0];
      default: loop_open = value[0];
    endcase
  endtask

  always @(negedge clk) begin
    if (toggle_register >= 0) begin
      toggle_phase++;
      if (toggle_phase >= toggle_period) begin
        toggle_phase = 0;
        toggle_second = !toggle_second;
        toggle_switches++;
        set_register(toggle_register, toggle_values[toggle_second]);
      end
    end
  end

  // LOCK CHECK
  // Read from the record alone, so that it holds even where the expected record is wrong.
  function automatic int magnitude(input logic [15:0] value);
    return $signed(value) < 0 ? -int'($signed(value)) : int'($signed(value));
  endfunction

  task automatic check_lock(input logic [63:0] record, input logic [15:0] carrier_limit, input logic [15:0] code_limit);
    int carrier;
    int code;
    carrier = magnitude(record[31:16]);
    code = magnitude(record[15:0]);
    lock_records++;
    if (record[53] !== 1'b0 || record[51] !== 1'b1 || record[54] !== 1'b0
        || carrier > int'(carrier_limit) || code > int'(code_limit)) begin
      lock_misses++;
    end
    lock_carrier_worst = carrier > lock_carrier_worst ? carrier : lock_carrier_worst;
    lock_code_worst = code > lock_code_worst ? code : lock_code_worst;
    if (record[53] !== 1'b0 || record[51] !== 1'b1 || record[54] !== 1'b0) begin
      fail($sformatf("channel %0d out of lock: fallback %b, secondary index valid %b, invalid %b",
                     record[63:56], record[53], record[51], record[54]));
    end
    if (carrier > int'(carrier_limit) || code > int'(code_limit)) begin
      fail($sformatf("channel %0d out of lock: carrier error %0d, code error %0d",
                     record[63:56], $signed(record[31:16]), $signed(record[15:0])));
    end
  endtask

  // RESULT CHECKS
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({record_valid, upd_valid, discarded, cmd_ready, dump_credit})) begin
        fail("control output unknown");
      end

      if (record_valid === 1'b1) begin
        expect_t want;
        int      channel;
        channel = int'(record_a[63:56]);
        if (expected[channel].size() == 0) begin
          fail($sformatf("record of channel %0d not expected: %h %h", channel, record_a, record_b));
          failed++;
        end else begin
          int errors_before;
          errors_before = errors;
          want = expected[channel].pop_front();
          if (want.either) begin
            logic first;
            logic second;
            first = record_a === want.a && record_b === want.b && upd_valid === want.has_update
                    && (!want.has_update || upd_data === want.update);
            second = record_a === want.a2 && record_b === want.b2 && upd_valid === want.has_update2
                     && (!want.has_update2 || upd_data === want.update2);
            if (!first && !second) begin
              fail($sformatf("channel %0d record %h %h update %b %h follows neither register value: %h %h or %h %h",
                             channel, record_a, record_b, upd_valid, upd_data, want.a, want.b, want.a2, want.b2));
            end
            want.has_update = upd_valid;
            want.update = upd_data;
          end else if (record_a !== want.a || record_b !== want.b) begin
            fail($sformatf("channel %0d record %h %h, expected %h %h", channel, record_a, record_b, want.a, want.b));
          end
          if (want.in_lock) begin
            check_lock(record_a, want.carrier_limit, want.code_limit);
          end
          if (upd_valid !== want.has_update) begin
            fail($sformatf("channel %0d upd_valid %b, expected %b", channel, upd_valid, want.has_update));
          end else if (want.has_update) begin
            if (upd_data !== want.update || upd_channel !== record_a[63:56] || upd_run !== record_a[52]) begin
              fail($sformatf("channel %0d update %h %h %b, expected %h", channel, upd_channel, upd_data, upd_run, want.update));
            end
          end
          if (errors == errors_before) begin
            passed++;
          end else begin
            failed++;
          end
        end
      end else if (upd_valid === 1'b1) begin
        fail("update without a record");
      end

      if (discarded === 1'b1) begin
        discards++;
      end
    end
  end

  // STEPS
  function automatic logic drivers_idle();
    logic idle;
    idle = command_queue.size() == 0 && !command_outstanding;
    for (int p = 0; p < LANES; p++) begin
      idle &= dump_queue[p].size() == 0 && beat[p] < 0 && !outstanding[p];
    end
    return idle;
  endfunction

  // A partition is drained when its last dump has left the buffer, or with granted set as
  // soon as the loop engine has granted it a frame, so that a command can follow it closely.
  task automatic wait_until_drained(input int driver, input logic granted);
    int waited;
    waited = 0;
    forever begin
      if (driver == LANES) begin
        if (command_queue.size() == 0 && !command_outstanding) break;
      end else if (granted) begin
        if (dump_queue[driver].size() == 0 && beat[driver] < 0
            && u_loop.u_arbiter.granted_q && u_loop.u_arbiter.granted_partition_q == 2'(driver)) break;
      end else begin
        if (dump_queue[driver].size() == 0 && beat[driver] < 0 && !outstanding[driver]) break;
      end
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "driver %0d never drained", driver);
      end
    end
  endtask

  task automatic synchronize(input logic [63:0] step);
    int waited;
    int errors_before;
    waited = 0;
    while (!drivers_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "drivers never went idle");
      end
    end
    repeat (DRAIN_CYCLES) @(negedge clk);

    errors_before = errors;
    for (int c = 0; c < (1 << CHANNEL_BITS); c++) begin
      if (expected[c].size() != 0) begin
        fail($sformatf("%0d records of channel %0d missing", expected[c].size(), c));
        failed += expected[c].size();
        expected[c].delete();
      end
    end
    if (discards != int'(step[15:0])) begin
      fail($sformatf("%0d dumps discarded, expected %0d", discards, step[15:0]));
    end
    if (step[31:16] != 0) begin
      $display("trk_loop_tb: burst of %0d dumps left the buffers in %0d cycles (limit %0d)",
               credits, last_credit - first_credit, step[31:16]);
      if (last_credit - first_credit > int'(step[31:16])) begin
        fail("burst too slow");
      end
    end
    if (toggle_register >= 0) begin
      if (toggle_switches == 0) begin
        fail("the register never switched during the burst");
      end
      set_register(toggle_register, toggle_values[0]);
      toggle_register = -1;
    end
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
    end
    discards = 0;
    credits = 0;
  endtask

  task automatic core_reset(input int delay);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    clear_drivers();
    for (int c = 0; c < (1 << CHANNEL_BITS); c++) begin
      expected[c].delete();
    end
    repeat (3) begin
      @(negedge clk);
      if ({record_valid, upd_valid, discarded, cmd_ready, dump_credit} !== '0) begin
        fail("outputs active in reset");
      end
    end
    rst_n = 1'b1;
    discards = 0;
    credits = 0;
  endtask

  // MAIN
  initial begin
    string path;
    int    steps;
    int    index;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/loop/loop_vectors.hex";
    end
    $readmemh(path, vectors);
    steps = int'(vectors[0]);
    if ($isunknown(vectors[0]) || steps == 0) begin
      $fatal(1, "no loop vectors in %s", path);
    end

    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    discards = 0;
    credits = 0;
    lock_records = 0;
    lock_misses = 0;
    lock_carrier_worst = 0;
    lock_code_worst = 0;
    clear_drivers();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    index = 1;
    for (int s = 0; s < steps; s++) begin
      logic [63:0] step;
      step = vectors[index];
      if (index >= VECTOR_WORDS - 6 || $isunknown(step)) begin
        $fatal(1, "loop vectors end early at step %0d", s);
      end
      unique case (step[63:56])
        STEP_CONFIG: begin
          loop_open = step[0];
          fallback_threshold = step[31:16];
          kappa = step[39:32];
          gamma = step[47:40];
          pll_gps = vectors[index+1][31:0];
          pll_gal = vectors[index+1][63:32];
          dll_gps = vectors[index+2][31:0];
          dll_gal = vectors[index+2][63:32];
          index += 3;
        end
        STEP_COMMAND: begin
          command_t command;
          command.kind = step[1:0];
          command.channel = step[15:8];
          command.system = step[16];
          command.run = step[17];
          command.secondary = step[28:24];
          command.code = vectors[index+1][63:32];
          command.carrier = vectors[index+1][31:0];
          command_queue.push_back(command);
          index += 2;
        end
        STEP_DUMP: begin
          dump_t dump;
          logic [319:0] words;
          for (int w = 0; w < 5; w++) begin
            words[64*w +: 64] = vectors[index+1+w];
          end
          dump.channel = step[8 +: LOCAL_BITS];
          dump.run = step[16];
          dump.invalid = step[17];
          dump.system = step[18];
          dump.data = words[287:0];
          dump_queue[step[1:0]].push_back(dump);
          index += 6;
        end
        STEP_EXPECT: begin
          expect_t want;
          want.has_update = step[0];
          want.in_lock = step[1];
          want.carrier_limit = step[31:16];
          want.code_limit = step[47:32];
          want.a = vectors[index+1];
          want.b = vectors[index+2];
          want.update = vectors[index+3];
          want.either = 1'b0;
          want.has_update2 = 1'b0;
          want.a2 = '0;
          want.b2 = '0;
          want.update2 = '0;
          expected[want.a[63:56]].push_back(want);
          index += 4;
        end
        STEP_EITHER: begin
          expect_t want;
          want.has_update = step[0];
          want.has_update2 = step[1];
          want.in_lock = 1'b0;
          want.carrier_limit = '0;
          want.code_limit = '0;
          want.either = 1'b1;
          want.a = vectors[index+1];
          want.b = vectors[index+2];
          want.update = vectors[index+3];
          want.a2 = vectors[index+4];
          want.b2 = vectors[index+5];
          want.update2 = vectors[index+6];
          if (want.a[63:56] !== want.a2[63:56]) begin
            $fatal(1, "outcomes of two channels at word %0d", index);
          end
          expected[want.a[63:56]].push_back(want);
          index += 7;
        end
        STEP_TOGGLE: begin
          toggle_values[0] = vectors[index+1][31:0];
          toggle_values[1] = vectors[index+2][31:0];
          toggle_period = int'(step[31:16]);
          toggle_phase = 0;
          toggle_second = 1'b0;
          toggle_switches = 0;
          toggle_register = int'(step[3:0]);
          index += 3;
        end
        STEP_SYNC: begin
          synchronize(step);
          index += 1;
        end
        STEP_DRAIN: begin
          wait_until_drained(int'(step[2:0]), step[8]);
          index += 1;
        end
        STEP_RESET: begin
          core_reset(int'(step[15:0]));
          index += 1;
        end
        STEP_WAIT: begin
          repeat (int'(step[15:0])) @(negedge clk);
          index += 1;
        end
        default: begin
          $fatal(1, "unknown step %h at word %0d", step, index);
        end
      endcase
    end

    if (errors != 0 && failed == 0) begin
      failed++;
    end
    if (lock_records != 0) begin
      $display("trk_loop_tb: %0d records checked for lock, %0d out of lock, carrier error within %0d, code error within %0d",
               lock_records, lock_misses, lock_carrier_worst, lock_code_worst);
    end
    $display("trk_loop_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "loop checks failed");
    end
    $finish;
  end

endmodule
