`timescale 1ps / 1ps

module trk_lane_fifo_tb;
  import trk_pkg::*;

  localparam int CORE_PERIOD = 941;

  // CLOCKS
  int lane_period;
  int lane_phase;
  int pop_percent;
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(lane_phase);
    forever begin
      #(lane_period / 2) lane_clk = 1'b1;
      #(lane_period - lane_period / 2) lane_clk = 1'b0;
    end
  end

  // DEVICE
  logic        core_rst_n;
  logic        lane_rst_n;
  logic        scan_mode = 1'b0;
  logic [15:0] lane_data;
  logic        lane_epoch;
  logic        fifo_up;
  logic [16:0] head_word;
  logic        next_head_epoch;
  logic [5:0]  next_level;
  logic        take;
  logic        dsk_ready;
  logic        dsk_epoch;
  logic [5:0]  dsk_level;
  logic        dsk_up;
  logic        dsk_pop;
  logic        dsk_take;
  logic        dsk_join;
  logic        pop;
  logic        sample_good;
  logic [15:0] sample;
  logic        sample_epoch;

  trk_lane_fifo u_fifo (
    .lane_clk        (lane_clk),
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
    .sample          (sample),
    .sample_epoch    (sample_epoch)
  );

  // LANE SOURCE
  // Words carry a running number; every seventh is marked as an epoch.
  logic [15:0] next_word = 16'd0;
  logic [15:0] accepted [$];
  realtime     accepted_time [65536];

  always @(posedge lane_clk) begin
    if (u_fifo.write) begin
      accepted_time[lane_data] = $realtime;
      accepted.push_back(lane_data);
    end
    lane_data <= #50 next_word;
    lane_epoch <= #50 (next_word % 7) == 0;
    next_word <= next_word + 16'd1;
  end

  // TOP SIDE
  // Pops follow dsk_ready in the same cycle, as the deskew controller does.
  // A take without dsk_ready is thrown in now and then and must be ignored.
  bit hold_pops;
  bit stray_take;
  bit strays_on;

  always @(negedge core_clk) begin
    stray_take = strays_on && ($urandom % 100) < 5;
  end

  assign dsk_pop = dsk_ready && !hold_pops && stray_take == 1'b0 && (($urandom % 100) < pop_percent);
  assign dsk_take = dsk_pop || (stray_take && !dsk_ready);
  assign dsk_join = 1'b1;

  // CHECKS
  // Popped words must follow the accepted ones in order. After a reset the
  // words that the reset emptied out are skipped, and each of them must
  // have been accepted before the reset ended, while the first word kept must
  // have been accepted after the reset began.
  int      errors;
  int      received;
  bit      resync = 1'b1;
  realtime reset_begin;
  realtime reset_end;
  bit      ready_before;
  realtime worst_latency;
  realtime catch_up;                             // a fast lane is still caught up after the reset

  task automatic fail(input string text);
    errors++;
    if (errors < 10) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  always @(posedge core_clk) begin
    if (dsk_ready && ready_before) begin
      fail("dsk_ready high in two cycles in a row");
    end
    if (dsk_ready && !dsk_up) begin
      fail("dsk_ready high while dsk_up is low");
    end
    if (dsk_up && dsk_level > 6'd32) begin
      fail($sformatf("level %0d over 32", dsk_level));
    end
    if (dsk_ready && dsk_epoch != (head_word[15:0] % 7 == 0)) begin
      fail("dsk_epoch does not match the head word");
    end
    ready_before = dsk_ready;

    if (pop && sample_good && $realtime > reset_begin + CORE_PERIOD / 2) begin
      received++;
      if (sample_epoch != (sample % 7 == 0)) begin
        fail($sformatf("word %0d has the wrong epoch flag", sample));
      end
      if (resync) begin
        while (accepted.size() > 0 && accepted[0] != sample) begin
          if (accepted_time[accepted[0]] > reset_end + catch_up) begin
            fail($sformatf("word %0d, accepted after the reset, was lost", accepted[0]));
          end
          void'(accepted.pop_front());
        end
        if (accepted_time[sample] < reset_begin) begin
          fail($sformatf("word %0d from before the reset came out after it", sample));
        end
        resync = 1'b0;
      end
      if (accepted.size() == 0 || accepted[0] != sample) begin
        fail($sformatf("word %0d where %0d was expected", sample, accepted.size() > 0 ? accepted[0] : 16'hx));
      end else begin
        void'(accepted.pop_front());
      end
    end
  end

  // Latency from the capturing lane edge to the sample write edge, for words
  // that find the FIFO empty and the top popping at once.
  always @(posedge core_clk) begin
    realtime latency;
    if (pop && sample_good && pop_percent == 100 && !hold_pops && !strays_on && dsk_level == 6'd1) begin
      latency = $realtime - accepted_time[sample];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
  end

  // SEQUENCE
  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // A word written in the last cycles of a core reset may still cross after it.
  task automatic check_empty(input string when);
    if (dsk_up && dsk_level > (catch_up > 0.0 ? 6'd3 : 6'd1)) begin
      fail($sformatf("FIFO not empty %s: level %0d", when, dsk_level));
    end
  endtask

  initial begin
    int seed;
    int pass_count;
    bit fast;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    // +fast runs the lane near the core clock, which fills the FIFO and
    // moves the Gray pointers across at many more phases.
    fast = $test$plusargs("fast");
    lane_period = fast ? 1500 + int'($urandom % 1500) : 12218 + int'($urandom % 200) - 100;
    lane_phase = int'($urandom % 12218);
    catch_up = fast ? 100.0 * CORE_PERIOD : 0.0;
    pop_percent = 100;
    $display("seed %0d lane period %0d ps phase %0d ps", seed, lane_period, lane_phase);

    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    reset_begin = 0.0;
    reset_end = 1.0e15;
    run_cycles(60);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    reset_end = $realtime;

    // Steady flow with pops as soon as possible
    run_cycles(20000);
    if (!fast && received < 1400) begin
      fail($sformatf("only %0d words received", received));
    end

    // Slow pops, then none: the FIFO fills and drops at 32
    pop_percent = 20;
    run_cycles(5000);
    hold_pops = 1'b1;
    run_cycles(600);
    if (dsk_level != 6'd32) begin
      fail($sformatf("level %0d after holding pops, 32 expected", dsk_level));
    end
    hold_pops = 1'b0;
    strays_on = 1'b1;
    run_cycles(3000);

    // Core reset in mid-traffic
    for (pass_count = 0; pass_count < 3; pass_count++) begin
      run_cycles(int'($urandom % 700) + 50);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      reset_begin = $realtime;
      reset_end = 1.0e15;
      resync = 1'b1;
      run_cycles(int'($urandom % 60) + 40);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      reset_end = $realtime;
      hold_pops = 1'b1;
      run_cycles(4);
      check_empty("after a core reset");
      hold_pops = 1'b0;
      run_cycles(2000);
    end

    // Lane reset in mid-traffic, with pops held so that the FIFO holds words
    for (pass_count = 0; pass_count < 3; pass_count++) begin
      pop_percent = 30;
      run_cycles(int'($urandom % 700) + 100);
      #(int'($urandom % 5000));
      lane_rst_n = 1'b0;
      // Pops go on until the reset has reached the core side, and a pop
      // offered in the last cycle before still writes its word.
      wait (!dsk_up);
      @(posedge core_clk);
      reset_begin = $realtime;
      reset_end = 1.0e15;
      resync = 1'b1;
      run_cycles(120);
      if (dsk_up) begin
        fail("dsk_up high during a lane reset");
      end
      #(int'($urandom % 5000));
      lane_rst_n = 1'b1;
      reset_end = $realtime;
      wait (dsk_up);
      @(posedge core_clk);
      check_empty("after a lane reset");
      pop_percent = 100;
      run_cycles(3000);
    end

    $display("received %0d words, worst latency from capture to pop %0.3f ns", received, worst_latency / 1000.0);
    // Two synchronizer stages, the status register and the pop register,
    // behind a synchronizer phase of up to one cycle and a wait of up to one
    // cycle for the status register's phase
    if (!fast && (worst_latency > 6 * CORE_PERIOD || worst_latency < 3 * CORE_PERIOD)) begin
      fail($sformatf("latency %0.3f ns outside the expected range", worst_latency / 1000.0));
    end
    if (errors == 0) begin
      $display("PASS trk_lane_fifo_tb");
    end else begin
      $error("FAIL trk_lane_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
