// Unit testbench of the command unit and the four output merges under update and fill traffic.
`timescale 1ps / 1ps

module trk_command_tb;
  import trk_pkg::*;

  parameter int COMMANDS = 2000;

  localparam int FILL_CREDITS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #470 clk = ~clk;

  // COMMAND UNIT
  logic             cmd_word_valid;
  logic [63:0]      cmd_word;
  logic             cmd_word_ready;
  logic             cmd_valid;
  logic             cmd_ready;
  logic [1:0]       cmd_kind;
  logic [7:0]       cmd_channel;
  logic             cmd_system;
  logic             cmd_run;
  logic [31:0]      cmd_carrier_freq;
  logic [31:0]      cmd_code_freq;
  logic [4:0]       cmd_secondary;
  logic             window_valid;
  logic             window_ready;
  logic             window_system;
  logic [5:0]       window_prn;
  logic [7:0]       window_block;
  logic             window_done;
  logic [63:0]      window_data;
  logic             write_valid;
  logic [1:0]       write_lane;
  logic             write_last;
  logic [1:0]       write_kind;
  logic [LOCAL_BITS-1:0] write_channel;
  logic [2:0]       write_word;
  logic             write_run;
  logic [63:0]      write_data;
  logic [LANES-1:0] write_ready;
  logic             command_error;

  trk_command dut (.*);

  // MERGES
  logic             update_valid;
  logic [7:0]       update_channel;
  logic             update_run;
  logic [63:0]      update_data;
  logic [LANES-1:0] fill_valid;
  logic [LOCAL_BITS-1:0] fill_channel;
  logic             fill_half;
  logic             fill_run;
  logic [15:0]      fill_data;
  logic [15:0]      fill_pilot;
  logic [LANES-1:0] fill_credit;

  logic [LANES-1:0]       upd_valid;
  logic [LANES-1:0][1:0]  upd_kind;
  logic [LANES-1:0][LOCAL_BITS-1:0] upd_channel;
  logic [LANES-1:0][2:0]  upd_word;
  logic [LANES-1:0]       upd_run;
  logic [LANES-1:0][63:0] upd_data;
  logic [LANES-1:0]       code_fill_valid;
  logic [LANES-1:0][LOCAL_BITS-1:0] code_fill_channel;
  logic [LANES-1:0]       code_fill_half;
  logic [LANES-1:0]       code_fill_run;
  logic [LANES-1:0][15:0] code_fill_data;
  logic [LANES-1:0][15:0] code_fill_pilot;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_merge
    trk_top_merge u_merge (
      .clk               (clk),
      .rst_n             (rst_n),
      .update_valid      (update_valid && update_channel[NUMBER_BITS-1:LOCAL_BITS] == LANE_BITS'(lane)),
      .update_channel    (update_channel[LOCAL_BITS-1:0]),
      .update_run        (update_run),
      .update_data       (update_data),
      .command_valid     (write_valid && write_lane == 2'(lane)),
      .command_last      (write_last),
      .command_kind      (write_kind),
      .command_channel   (write_channel),
      .command_word      (write_word),
      .command_run       (write_run),
      .command_data      (write_data),
      .command_ready     (write_ready[lane]),
      .fill_valid        (fill_valid[lane]),
      .fill_channel      (fill_channel),
      .fill_half         (fill_half),
      .fill_run          (fill_run),
      .fill_data         (fill_data),
      .fill_pilot        (fill_pilot),
      .fill_credit       (fill_credit[lane]),
      .upd_valid         (upd_valid[lane]),
      .upd_kind          (upd_kind[lane]),
      .upd_channel       (upd_channel[lane]),
      .upd_word          (upd_word[lane]),
      .upd_run           (upd_run[lane]),
      .upd_data          (upd_data[lane]),
      .code_fill_valid   (code_fill_valid[lane]),
      .code_fill_channel (code_fill_channel[lane]),
      .code_fill_half    (code_fill_half[lane]),
      .code_fill_run     (code_fill_run[lane]),
      .code_fill_data    (code_fill_data[lane]),
      .code_fill_pilot   (code_fill_pilot[lane])
    );
  end

  // CHECK STATE
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  channel;
    logic        system;
    logic        run;
    logic [31:0] carrier;
    logic [31:0] code;
    logic [4:0]  secondary;
  } loop_command_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [LOCAL_BITS-1:0] channel;
    logic [2:0]  word;
    logic        run;
    logic [63:0] data;
  } write_t;

  typedef struct packed {
    logic [LOCAL_BITS-1:0] channel;
    logic        half;
    logic        run;
    logic [15:0] data;
    logic [15:0] pilot;
  } fill_t;

  loop_command_t expected_loop [$];
  write_t        expected_write [LANES][$];
  write_t        expected_update [LANES][$];
  fill_t         expected_fill [LANES][$];
  int            expected_errors;
  int            errors_seen;
  int            errors;
  int            cycle;
  int            starts;
  int            stops;
  int            secondaries;
  int            updates_sent;
  int            fills_sent;
  bit            traffic_on;

  localparam int CHANNEL_SPAN = LANES * CHANNEL_STRIDE;

  bit run_flag [CHANNEL_SPAN];
  bit enable_flag [CHANNEL_SPAN];
  bit galileo_flag [CHANNEL_SPAN];

  // Channel c is local channel c mod CHANNEL_STRIDE of partition c / CHANNEL_STRIDE,
  // and only local channels below LANE_CHANNELS exist.
  function automatic bit channel_exists(int channel);
    return (channel % CHANNEL_STRIDE) < LANE_CHANNELS;
  endfunction

  function automatic int any_channel();
    return $urandom_range(0, LANES - 1) * CHANNEL_STRIDE + $urandom_range(0, LANE_CHANNELS - 1);
  endfunction

  // Bits 6 to 0 of a channel go to [59:53] of a command. An 8-bit channel
  // number has bit 7 in [24], which is random below that.
  function automatic logic [63:0] with_channel(logic [63:0] word, int channel);
    word[59:53] = 7'(channel);
    if (NUMBER_BITS > 7) word[24] = 1'(channel >> 7);
    return word;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [63:0] window_of(logic system, logic [5:0] prn, logic [7:0] block);
    return {block, prn, system, 7'h15, block ^ 8'h5a, 32'hc0de0000 | {prn, block}};
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // LOOP ENGINE AND CODE FETCH SIDES
  // cmd_ready and the window come back after random delays.
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= $urandom_range(0, 3) == 0;
      if (cmd_valid && cmd_ready) begin
        loop_command_t seen;
        loop_command_t wanted;
        seen = '{cmd_kind, cmd_channel, cmd_system, cmd_run, cmd_carrier_freq, cmd_code_freq, cmd_secondary};
        if (expected_loop.size() == 0) begin
          fail("loop command without a command");
        end else begin
          wanted = expected_loop.pop_front();
          if (wanted.kind != 2'd3) begin
            seen.secondary = '0;
            wanted.secondary = '0;
          end
          if (wanted.kind != 2'd1) begin
            seen.carrier = '0;
            seen.code = '0;
            wanted.carrier = '0;
            wanted.code = '0;
          end
          if (seen != wanted)
            fail($sformatf("loop command kind %0d channel %0d system %0d run %0d secondary %0d, expected %0d %0d %0d %0d %0d",
                           seen.kind, seen.channel, seen.system, seen.run, seen.secondary,
                           wanted.kind, wanted.channel, wanted.system, wanted.run, wanted.secondary));
        end
      end
    end
  end

  int window_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b1;
      window_done  <= 1'b0;
      window_delay = 0;
    end else begin
      window_done <= 1'b0;
      if (window_valid && window_ready) begin
        window_ready <= 1'b0;
        window_delay = $urandom_range(4, 30);
        window_data <= window_of(window_system, window_prn, window_block);
      end else if (!window_ready) begin
        window_delay--;
        if (window_delay == 0) begin
          window_done  <= 1'b1;
          window_ready <= 1'b1;
        end
      end
    end
  end

  // UPDATES AND FILLS
  // Updates come at least five cycles apart; fills one a cycle at most,
  // within each partition's credits.
  int update_gap;
  int credits [LANES];

  always @(negedge clk) begin
    if (!rst_n) begin
      update_valid = 1'b0;
      update_gap = 0;
      fill_valid = '0;
      for (int lane = 0; lane < LANES; lane++) credits[lane] = FILL_CREDITS;
    end else begin
      update_valid = 1'b0;
      if (update_gap > 0) update_gap--;
      if (traffic_on && update_gap == 0 && $urandom_range(0, 2) == 0) begin
        write_t update;
        update_valid   = 1'b1;
        update_channel = 8'(any_channel());
        update_run     = 1'($urandom);
        update_data    = {$urandom, $urandom};
        update = '{UPD_FREQ, update_channel[LOCAL_BITS-1:0], 3'(CTX_FREQ), update_run, update_data};
        expected_update[update_channel[NUMBER_BITS-1:LOCAL_BITS]].push_back(update);
        updates_sent++;
        update_gap = 5;
      end

      fill_valid = '0;
      if (traffic_on && $urandom_range(0, 1) == 0) begin
        int lane;
        lane = $urandom_range(0, LANES - 1);
        if (credits[lane] > 0) begin
          fill_t fill;
          fill = '{LOCAL_BITS'($urandom), 1'($urandom), 1'($urandom), 16'($urandom), 16'($urandom)};
          fill_valid[lane] = 1'b1;
          {fill_channel, fill_half, fill_run, fill_data, fill_pilot} = fill;
          expected_fill[lane].push_back(fill);
          credits[lane]--;
          fills_sent++;
        end
      end
    end
  end

  // PARTITION BUSES
  int  burst_left [LANES];                      // writes still due in a start burst
  int  next_word [LANES];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        burst_left[lane] = 0;
        next_word[lane] = 0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fill_credit[lane]) credits[lane]++;
        if (credits[lane] > FILL_CREDITS) fail($sformatf("partition %0d credits above %0d", lane, FILL_CREDITS));

        if (upd_valid[lane] && code_fill_valid[lane]) fail($sformatf("update and fill to partition %0d in one cycle", lane));

        if (burst_left[lane] > 0 && !(upd_valid[lane] && upd_kind[lane] != UPD_FREQ))
          fail($sformatf("start burst to partition %0d broken off", lane));

        if (upd_valid[lane]) begin
          write_t seen;
          write_t wanted;
          seen = '{upd_kind[lane], upd_channel[lane], upd_word[lane], upd_run[lane], upd_data[lane]};
          if (upd_kind[lane] == UPD_FREQ) begin
            if (expected_update[lane].size() == 0) fail($sformatf("update to partition %0d without a source", lane));
            else begin
              wanted = expected_update[lane].pop_front();
              if (seen != wanted) fail($sformatf("partition %0d update %h, expected %h", lane, seen, wanted));
            end
          end else begin
            if (expected_write[lane].size() == 0) fail($sformatf("context write to partition %0d without a command", lane));
            else begin
              wanted = expected_write[lane].pop_front();
              if (seen != wanted) fail($sformatf("partition %0d write %h, expected %h", lane, seen, wanted));
            end
            if (seen.kind == UPD_CONTEXT && seen.word == 3'd0) burst_left[lane] = 9;
            if (burst_left[lane] > 0) burst_left[lane]--;
          end
        end

        if (code_fill_valid[lane]) begin
          fill_t seen;
          seen = '{code_fill_channel[lane], code_fill_half[lane], code_fill_run[lane], code_fill_data[lane], code_fill_pilot[lane]};
          if (expected_fill[lane].size() == 0) fail($sformatf("fill to partition %0d without a source", lane));
          else if (seen != expected_fill[lane].pop_front()) fail($sformatf("partition %0d fill out of order or wrong", lane));
        end
      end
      if (command_error) errors_seen++;
    end
  end

  // COMMAND WORDS
  task automatic send_word(logic [63:0] word);
    int stall;
    stall = 0;
    cmd_word_valid = 1'b1;
    cmd_word = word;
    // ready seen between the edges is the one that the next rising edge uses
    while (!cmd_word_ready) begin
      @(negedge clk);
      if (++stall > 5000) begin
        fail("command word not taken for 5000 cycles");
        $display("COMMAND FAIL %0d errors", errors);
        $fatal(1, "command unit stalled");
      end
    end
    @(negedge clk);
    cmd_word_valid = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  task automatic send_start(int channel);
    logic        system;
    logic [5:0]  prn;
    logic [7:0]  spacing;
    logic        boc;
    logic [11:0] chip;
    logic [63:0] frequency;
    logic [63:0] phase;
    logic [63:0] control;
    logic [63:0] window;
    int          lane;
    system    = 1'($urandom);
    prn       = 6'($urandom);
    spacing   = 8'($urandom);
    boc       = 1'($urandom);
    chip      = system ? 12'($urandom_range(0, GAL_CHIPS - 1)) : 12'($urandom_range(0, GPS_CHIPS - 1));
    frequency = {$urandom, $urandom};
    phase     = {$urandom, $urandom};
    control   = {35'b0, spacing, prn, 1'b0, boc, system, chip};
    window    = window_of(system, prn, chip[11:4]);
    lane      = channel / CHANNEL_STRIDE;

    if (!channel_exists(channel)) begin
      expected_errors++;
      send_word(with_channel({4'(CMD_START), 7'(channel), system, prn, spacing, boc, chip, 25'($urandom)}, channel));
      send_word(frequency);
      send_word(phase);
      return;
    end
    run_flag[channel] = !run_flag[channel];
    enable_flag[channel] = 1'b1;
    galileo_flag[channel] = system;
    expected_loop.push_back('{2'd1, 8'(channel), system, run_flag[channel], frequency[31:0], frequency[63:32], 5'd0});
    expected_write[lane].push_back('{UPD_CONTEXT, LOCAL_BITS'(channel), 3'd0, run_flag[channel], phase});
    expected_write[lane].push_back('{UPD_CONTEXT, LOCAL_BITS'(channel), 3'd1, run_flag[channel], frequency});
    expected_write[lane].push_back('{UPD_CONTEXT, LOCAL_BITS'(channel), 3'd2, run_flag[channel], control});
    for (int word = 3; word < 7; word++) expected_write[lane].push_back('{UPD_CONTEXT, LOCAL_BITS'(channel), 3'(word), run_flag[channel], 64'b0});
    expected_write[lane].push_back('{UPD_CONTEXT, LOCAL_BITS'(channel), 3'd7, run_flag[channel], window});
    expected_write[lane].push_back('{UPD_CONTROL, LOCAL_BITS'(channel), 3'd0, run_flag[channel], 64'd1});
    starts++;

    // continuation words are taken whatever their opcode bits
    send_word(with_channel({4'(CMD_START), 7'(channel), system, prn, spacing, boc, chip, 25'($urandom)}, channel));
    send_word(frequency);
    send_word(phase);
  endtask

  task automatic send_stop(int channel);
    int lane;
    lane = channel / CHANNEL_STRIDE;
    if (!channel_exists(channel)) begin
      expected_errors++;
      send_word(with_channel({4'(CMD_STOP), 7'(channel), 53'($urandom)}, channel));
      return;
    end
    enable_flag[channel] = 1'b0;
    expected_loop.push_back('{2'd2, 8'(channel), galileo_flag[channel], run_flag[channel], 32'b0, 32'b0, 5'd0});
    expected_write[lane].push_back('{UPD_CONTROL, LOCAL_BITS'(channel), 3'd0, run_flag[channel], 64'd0});
    stops++;
    send_word(with_channel({4'(CMD_STOP), 7'(channel), 53'($urandom)}, channel));
  endtask

  task automatic send_secondary(int channel, int index);
    if (!channel_exists(channel) || !galileo_flag[channel] || index > 24) begin
      expected_errors++;
    end else if (enable_flag[channel]) begin
      expected_loop.push_back('{2'd3, 8'(channel), 1'b1, run_flag[channel], 32'b0, 32'b0, 5'(index)});
      secondaries++;
    end
    send_word(with_channel({4'(CMD_SECONDARY), 7'(channel), 5'(index), 48'($urandom)}, channel));
  endtask

  task automatic send_unknown();
    logic [3:0] opcode;
    do opcode = 4'($urandom); while (opcode inside {CMD_START, CMD_STOP, CMD_SECONDARY});
    expected_errors++;
    send_word({opcode, 60'({$urandom, $urandom})});
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    cycle = 0;
    expected_errors = 0;
    errors_seen = 0;
    starts = 0;
    stops = 0;
    secondaries = 0;
    updates_sent = 0;
    fills_sent = 0;
    traffic_on = 1'b0;
    cmd_word_valid = 1'b0;
    cmd_word = '0;
    for (int channel = 0; channel < CHANNEL_SPAN; channel++) begin
      run_flag[channel] = 1'b0;
      enable_flag[channel] = 1'b0;
      galileo_flag[channel] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // a secondary before any start is for a channel of no system
    send_secondary(5, 3);
    traffic_on = 1'b1;

    for (int command = 0; command < COMMANDS; command++) begin
      int channel;
      int choice;
      // a few channels, so that they are started, stopped and restarted often
      // and now and then one that does not exist (engine 3 of three, or a local channel in the gap below the stride)
      channel = $urandom_range(0, 3) * CHANNEL_STRIDE + $urandom_range(0, ENGINES > 4 ? ENGINES - 1 : 3) * 8 + $urandom_range(0, 1);
      if ($urandom_range(0, 19) == 0 && LANE_CHANNELS < CHANNEL_STRIDE)
        channel = $urandom_range(0, 3) * CHANNEL_STRIDE + $urandom_range(LANE_CHANNELS, CHANNEL_STRIDE - 1);
      choice = $urandom_range(0, 9);
      if (choice < 4) send_start(channel);
      else if (choice < 6) send_stop(channel);
      else if (choice < 9) send_secondary(channel, $urandom_range(0, 28));
      else send_unknown();
    end

    traffic_on = 1'b0;
    repeat (200) @(negedge clk);

    if (expected_loop.size() != 0) fail($sformatf("%0d loop commands missing", expected_loop.size()));
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected_write[lane].size() != 0) fail($sformatf("%0d writes to partition %0d missing", expected_write[lane].size(), lane));
      if (expected_update[lane].size() != 0) fail($sformatf("%0d updates to partition %0d lost", expected_update[lane].size(), lane));
      if (expected_fill[lane].size() != 0) fail($sformatf("%0d fills to partition %0d lost", expected_fill[lane].size(), lane));
    end
    if (errors_seen != expected_errors) fail($sformatf("%0d command errors, expected %0d", errors_seen, expected_errors));
    $display("starts %0d  stops %0d  secondaries %0d  errors %0d  updates %0d  fills %0d",
             starts, stops, secondaries, errors_seen, updates_sent, fills_sent);
    $display("COMMAND %s %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) $error("command testbench failed");
    $finish;
  end

endmodule
