// Unit testbench of the deskew controller against four modelled lane partitions.
`timescale 1ps / 1ps

module trk_deskew_tb;
  import trk_pkg::*;

  parameter int EPOCH_LENGTH = 1200;               // samples between epochs, 81840 in the design
  parameter int RANDOM_FAULTS = 6;                 // faults in the random run

  localparam longint CORE_PERIOD = 941;
  localparam longint LANE_PERIOD = 12219;
  localparam int     SYNC_CYCLES = 3;              // capture to status register, core cycles
  localparam longint EPOCH_CYCLES = EPOCH_LENGTH * LANE_PERIOD / CORE_PERIOD;

  // DUT
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [LANES-1:0]      dsk_ready;
  logic [LANES-1:0]      dsk_epoch;
  logic [LANES-1:0][5:0] dsk_level;
  logic [LANES-1:0]      dsk_up;
  logic [LANES-1:0]      dsk_pop;
  logic [LANES-1:0]      dsk_take;
  logic [LANES-1:0]      dsk_join;
  logic [LANES-1:0]      lanes_joined;
  logic [LANES-1:0]      lanes_up;
  logic                  alignment_open;
  logic [LANES-1:0]      error_epoch;
  logic [LANES-1:0]      error_overflow;
  logic [LANES-1:0]      error_dropped;

  trk_deskew #(.EPOCH_LENGTH(EPOCH_LENGTH)) dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;

  // LANE MODEL
  // Each lane launches global sample s at phase + (s - S0 - lead) * LANE_PERIOD,
  // so a lane that leads by n words shows every sample n words earlier.
  typedef struct packed {
    longint sample;
    logic   epoch;
  } word_t;

  word_t  fifo [LANES][$];
  longint phase [LANES];
  longint lead [LANES];
  longint launch_index [LANES];
  bit     in_reset [LANES];
  bit     stopped [LANES];
  bit     frozen [LANES];                         // status register stuck low
  bit     absent [LANES];                         // held down for the whole scenario
  longint missing_epoch [LANES];                  // sample whose epoch flag is lost
  longint spurious_epoch [LANES];                 // sample that carries a false flag
  longint start_sample;
  longint cycle;
  bit     status_phase;

  logic [LANES-1:0]      ready_q;
  logic [LANES-1:0]      epoch_q;
  logic [LANES-1:0][5:0] level_q;
  logic [LANES-1:0]      up_q;

  assign dsk_ready = ready_q;
  assign dsk_epoch = epoch_q;
  assign dsk_level = level_q;
  assign dsk_up    = up_q;

  // CHECK STATE
  int     errors;
  bit     last_valid;
  longint last_sample;
  int     pops;
  int     count_epoch [LANES];
  int     count_overflow [LANES];
  int     count_dropped [LANES];
  int     words_lost [LANES];
  int     max_level [LANES];
  longint expect_join [LANES];                    // epoch sample at which the lane must write
  longint zero_epoch [LANES];                     // epoch sample that the first pop after a gap takes unwritten
  bit     join_seen [LANES];
  bit     healthy [LANES];                        // must never leave the joined set once in it
  bit     was_joined [LANES];

  function automatic bit epoch_flag(int lane, longint sample);
    if (sample == missing_epoch[lane]) return 1'b0;
    if (sample == spurious_epoch[lane]) return 1'b1;
    return (sample % EPOCH_LENGTH) == 0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // PARTITIONS, CORE SIDE
  // Status registers follow the partition rules: dsk_ready only on every
  // second cycle counted from the core reset (the same in every partition),
  // level with pops in flight deducted, and takes ignored while down.
  always @(posedge clk) begin
    longint write_sample [LANES];
    bit     wrote [LANES];
    longint common;
    bit     have_common;

    if (!rst_n) begin
      cycle        <= 0;
      status_phase <= 1'b0;
      ready_q      <= '0;
      epoch_q      <= '0;
      level_q      <= '0;
      up_q         <= '0;
      for (int lane = 0; lane < LANES; lane++) fifo[lane].delete();
    end else begin
      cycle <= cycle + 1;

      // interface rules
      for (int lane = 0; lane < LANES; lane++) begin
        if (dsk_pop[lane] != dsk_pop[0]) fail("pops differ between partitions");
        if (dsk_take[lane] && !ready_q[lane]) fail($sformatf("take on lane %0d without ready", lane));
        if (dsk_pop[lane] && dsk_join[lane] && !dsk_take[lane]) fail($sformatf("joined lane %0d popped without take", lane));
        if (dsk_join[lane] && !up_q[lane] && dsk_pop[lane]) fail($sformatf("pop joins lane %0d while down", lane));
      end

      // takes and sample buffer writes
      have_common = 1'b0;
      common = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        wrote[lane] = 1'b0;
        if (dsk_take[lane] && ready_q[lane] && up_q[lane]) begin
          word_t head;
          head = fifo[lane].pop_front();
          if (dsk_pop[lane] && dsk_join[lane] && head.sample == zero_epoch[lane])
            fail($sformatf("lane %0d writes epoch sample %0d, the first pop after no lane was joined", lane, head.sample));
          if (dsk_pop[lane] && dsk_join[lane]) begin
            wrote[lane] = 1'b1;
            write_sample[lane] = head.sample;
          end
        end
      end

      if (dsk_pop[0]) begin
        pops++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (wrote[lane]) begin
            if (!have_common) begin
              common = write_sample[lane];
              have_common = 1'b1;
            end else if (write_sample[lane] != common) begin
              fail($sformatf("lane %0d writes sample %0d beside sample %0d", lane, write_sample[lane], common));
            end
          end
        end
        if (have_common) begin
          if (last_valid && common != last_sample + 1) fail($sformatf("common pop jumps from sample %0d to %0d", last_sample, common));
          last_valid = 1'b1;
          last_sample = common;
          for (int lane = 0; lane < LANES; lane++) begin
            if (wrote[lane] && common == expect_join[lane]) join_seen[lane] = 1'b1;
            if (!wrote[lane] && common == expect_join[lane] && expect_join[lane] >= 0)
              fail($sformatf("lane %0d missing at epoch sample %0d", lane, common));
          end
        end
      end
      if (dsk_join == '0) last_valid = 1'b0;

      // healthy lanes stay joined
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes_joined[lane]) was_joined[lane] = 1'b1;
        if (healthy[lane] && was_joined[lane] && !lanes_joined[lane] && !dsk_join[lane])
          fail($sformatf("healthy lane %0d left the joined set", lane));
      end

      // error pulses
      for (int lane = 0; lane < LANES; lane++) begin
        count_epoch[lane]    += error_epoch[lane];
        count_overflow[lane] += error_overflow[lane];
        count_dropped[lane]  += error_dropped[lane];
      end

      // PHY launches reaching the core side
      for (int lane = 0; lane < LANES; lane++) begin
        while (phase[lane] + (launch_index[lane] + 1) * LANE_PERIOD + SYNC_CYCLES * CORE_PERIOD <= cycle * CORE_PERIOD) begin
          longint sample;
          sample = launch_index[lane] + start_sample + lead[lane];
          if (!in_reset[lane] && !stopped[lane]) begin
            if (fifo[lane].size() < FIFO_DEPTH) fifo[lane].push_back('{sample, epoch_flag(lane, sample)});
            else words_lost[lane]++;
          end
          launch_index[lane]++;
        end
        if (in_reset[lane]) fifo[lane].delete();
      end

      // status registers
      status_phase <= ~status_phase;
      for (int lane = 0; lane < LANES; lane++) begin
        up_q[lane]    <= !in_reset[lane];
        ready_q[lane] <= !in_reset[lane] && !frozen[lane] && !status_phase && fifo[lane].size() > 0;
        epoch_q[lane] <= fifo[lane].size() > 0 ? fifo[lane][0].epoch : 1'b0;
        level_q[lane] <= 6'(fifo[lane].size());
        if (fifo[lane].size() > max_level[lane] && healthy[lane]) max_level[lane] = fifo[lane].size();
      end
    end
  end

  // SCENARIO HELPERS
  int scenario_errors;
  bit verbose = $test$plusargs("verbose");

  task automatic start(input longint leads [LANES], input logic [LANES-1:0] down = '0);
    rst_n = 1'b0;
    start_sample = 3 * EPOCH_LENGTH + $urandom_range(EPOCH_LENGTH / 4, EPOCH_LENGTH / 2);
    for (int lane = 0; lane < LANES; lane++) begin
      phase[lane] = $urandom_range(0, LANE_PERIOD - 1);
      lead[lane] = leads[lane];
      launch_index[lane] = 0;
      in_reset[lane] = down[lane];
      stopped[lane] = 1'b0;
      frozen[lane] = 1'b0;
      absent[lane] = down[lane];
      missing_epoch[lane] = -1;
      spurious_epoch[lane] = -1;
      count_epoch[lane] = 0;
      count_overflow[lane] = 0;
      count_dropped[lane] = 0;
      words_lost[lane] = 0;
      max_level[lane] = 0;
      join_seen[lane] = 1'b0;
      healthy[lane] = !down[lane];
      was_joined[lane] = 1'b0;
      expect_join[lane] = down[lane] ? -1 : ((start_sample + 40) / EPOCH_LENGTH + 1) * EPOCH_LENGTH;
      zero_epoch[lane] = -1;
    end
    last_valid = 1'b0;
    scenario_errors = errors;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  // The sample that lane 0 launches now.
  function automatic longint sample_now();
    return (cycle * CORE_PERIOD - phase[0]) / LANE_PERIOD + start_sample;
  endfunction

  function automatic longint next_epoch_after(longint sample);
    return (sample / EPOCH_LENGTH + 1) * EPOCH_LENGTH;
  endfunction

  task automatic run_samples(longint samples);
    repeat (samples * LANE_PERIOD / CORE_PERIOD) @(posedge clk);
  endtask

  task automatic run_to_mid_epoch();
    longint target;
    target = next_epoch_after(sample_now()) + EPOCH_LENGTH / 2;
    while (sample_now() < target) @(posedge clk);
  endtask

  task automatic expect_result(string name, int lane, int epoch_errors, int overflow_errors, int dropped_errors, bit must_join);
    for (int other = 0; other < LANES; other++) begin
      bit faulty;
      faulty = other == lane;
      if (absent[other]) continue;
      if (!faulty && (count_epoch[other] || count_overflow[other] || count_dropped[other]))
        fail($sformatf("%s: healthy lane %0d flagged epoch %0d overflow %0d dropped %0d", name, other,
                       count_epoch[other], count_overflow[other], count_dropped[other]));
      if (!faulty && words_lost[other]) fail($sformatf("%s: lane %0d lost %0d words", name, other, words_lost[other]));
      if (!faulty && max_level[other] > 28) fail($sformatf("%s: lane %0d reached level %0d", name, other, max_level[other]));
      if (!lanes_joined[other] && (!faulty || must_join)) fail($sformatf("%s: lane %0d not joined at the end", name, other));
      if (!join_seen[other] && (!faulty || must_join))
        fail($sformatf("%s: lane %0d never wrote epoch sample %0d", name, other, expect_join[other]));
    end
    if (lane >= 0) begin
      if ((epoch_errors < 0) ? count_epoch[lane] == 0 : count_epoch[lane] != epoch_errors)
        fail($sformatf("%s: lane %0d epoch errors %0d", name, lane, count_epoch[lane]));
      if ((overflow_errors < 0) ? count_overflow[lane] == 0 : count_overflow[lane] != overflow_errors)
        fail($sformatf("%s: lane %0d overflow errors %0d", name, lane, count_overflow[lane]));
      if ((dropped_errors < 0) ? count_dropped[lane] == 0 : count_dropped[lane] != dropped_errors)
        fail($sformatf("%s: lane %0d dropped errors %0d", name, lane, count_dropped[lane]));
    end
    if (alignment_open) fail($sformatf("%s: alignment still open", name));
    $display("%s %s  pops %0d  max levels %0d %0d %0d %0d", name, errors == scenario_errors ? "pass" : "FAIL",
             pops, max_level[0], max_level[1], max_level[2], max_level[3]);
  endtask

  // SCENARIOS
  task automatic scenario_start(string name, input longint leads [LANES]);
    start(leads);
    run_samples(2 * EPOCH_LENGTH + 200);
    expect_result(name, -1, 0, 0, 0, 1'b1);
  endtask

  // A lane reset in mid-traffic; the PHY comes back with a new offset.
  task automatic scenario_reset(string name, int lane, longint new_lead);
    longint leads [LANES] = '{0, 0, 0, 0};
    start(leads);
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    healthy[lane] = 1'b0;
    in_reset[lane] = 1'b1;
    run_samples(100);
    lead[lane] = new_lead;
    in_reset[lane] = 1'b0;
    expect_join[lane] = next_epoch_after(sample_now() + 20);
    join_seen[lane] = 1'b0;
    run_samples(2 * EPOCH_LENGTH);
    expect_result(name, lane, 0, 0, 0, 1'b1);
  endtask

  // The lane PHY clock stops for two epochs, then runs again.
  task automatic scenario_stop(string name, int lane);
    longint leads [LANES] = '{0, 0, 0, 0};
    start(leads);
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    healthy[lane] = 1'b0;
    stopped[lane] = 1'b1;
    run_samples(2 * EPOCH_LENGTH);
    stopped[lane] = 1'b0;
    expect_join[lane] = next_epoch_after(sample_now() + 20);
    join_seen[lane] = 1'b0;
    run_samples(2 * EPOCH_LENGTH);
    expect_result(name, lane, 0, 0, 1, 1'b1);
  endtask

  task automatic scenario_epoch_flag(string name, int lane, bit spurious);
    longint leads [LANES] = '{0, 0, 0, 0};
    start(leads);
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    healthy[lane] = 1'b0;
    if (spurious) begin
      spurious_epoch[lane] = sample_now() + 100;
      expect_join[lane] = next_epoch_after(spurious_epoch[lane]);
    end else begin
      missing_epoch[lane] = next_epoch_after(sample_now() + 20);
      expect_join[lane] = missing_epoch[lane] + EPOCH_LENGTH;
    end
    join_seen[lane] = 1'b0;
    run_samples(3 * EPOCH_LENGTH);
    expect_result(name, lane, 1, 0, 0, 1'b1);
  endtask

  // One lane held in reset through the opening joins at the next epoch.
  task automatic scenario_late_lane(string name, int lane);
    longint leads [LANES] = '{3, 0, 7, 1};
    start(leads, 4'b1 << lane);
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    in_reset[lane] = 1'b0;
    expect_join[lane] = next_epoch_after(sample_now() + 20);
    run_samples(2 * EPOCH_LENGTH);
    expect_result(name, lane, 0, 0, 0, 1'b1);
  endtask

  // A lane that seeks after a lost epoch flag meets a false one in mid
  // millisecond. It waits as ready until the give-up level, sets its
  // overflow flag and seeks again.
  task automatic scenario_false_ready(string name, int lane);
    longint leads [LANES] = '{0, 0, 0, 0};
    start(leads);
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    healthy[lane] = 1'b0;
    missing_epoch[lane] = next_epoch_after(sample_now() + 20);
    spurious_epoch[lane] = missing_epoch[lane] + EPOCH_LENGTH / 2;
    expect_join[lane] = missing_epoch[lane] + EPOCH_LENGTH;
    join_seen[lane] = 1'b0;
    run_samples(3 * EPOCH_LENGTH);
    expect_result(name, lane, 1, 1, 0, 1'b1);
  endtask

  // A joined lane's epoch flag comes three words late. At the common epoch
  // its head flag is 0, so it is flagged misplaced and seeks, finds the late
  // flag with the count past 0 and waits as ready. At the give-up level it
  // sets its overflow flag, seeks again and joins at the next epoch.
  task automatic scenario_late_flag(string name, int lane);
    longint leads [LANES] = '{0, 0, 0, 0};
    start(leads);
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    healthy[lane] = 1'b0;
    missing_epoch[lane] = next_epoch_after(sample_now() + 20);
    spurious_epoch[lane] = missing_epoch[lane] + 3;
    expect_join[lane] = missing_epoch[lane] + EPOCH_LENGTH;
    join_seen[lane] = 1'b0;
    run_samples(3 * EPOCH_LENGTH);
    expect_result(name, lane, 1, 1, 0, 1'b1);
  endtask

  // At the opening one lane lags the others by more than the alignment
  // waits for. It is ready only with the count past 0, so it gives up with
  // the overflow flag at every epoch and never joins.
  task automatic scenario_lagging_lane(string name, int lane, longint lag);
    longint leads [LANES] = '{0, 0, 0, 0};
    int epochs;
    leads[lane] = -lag;
    start(leads);
    healthy[lane] = 1'b0;
    expect_join[lane] = -1;
    epochs = 3;
    run_samples(epochs * EPOCH_LENGTH);
    expect_result(name, lane, 0, -1, 0, 1'b0);
    if (count_overflow[lane] < epochs - 1)
      fail($sformatf("%s: lane %0d gave up %0d times in %0d epochs", name, lane, count_overflow[lane], epochs));
    if (lanes_joined[lane]) fail($sformatf("%s: lane %0d joined", name, lane));
  endtask

  // A lane that is up but silent at the opening: the others close the
  // alignment when the first ready lane reaches the drop level.
  task automatic scenario_silent_lane(string name, int lane);
    longint leads [LANES] = '{2, 9, 0, 4};
    stopped[lane] = 1'b1;
    start(leads);
    healthy[lane] = 1'b0;
    stopped[lane] = 1'b1;
    expect_join[lane] = -1;
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    stopped[lane] = 1'b0;
    expect_join[lane] = next_epoch_after(sample_now() + 20);
    run_samples(2 * EPOCH_LENGTH);
    expect_result(name, lane, 0, 0, 0, 1'b1);
  endtask

  // A lone joined lane whose status stalls fills its FIFO, which is the one
  // way to reach the overflow level past the drop and hold rules. No lane is
  // joined then, so the first pop after the lane realigns takes its epoch
  // word but writes zeros, and its writes start at the sample after it.
  task automatic scenario_overflow(string name);
    longint leads [LANES] = '{0, 0, 0, 0};
    start(leads, 4'b1110);
    run_samples(EPOCH_LENGTH + 200);
    run_to_mid_epoch();
    healthy[0] = 1'b0;
    frozen[0] = 1'b1;
    run_samples(50);
    frozen[0] = 1'b0;
    zero_epoch[0] = next_epoch_after(sample_now() + 20);
    expect_join[0] = zero_epoch[0] + 1;
    join_seen[0] = 1'b0;
    run_samples(2 * EPOCH_LENGTH);
    expect_result(name, 0, 0, -1, 0, 1'b1);
  endtask

  // Random faults one after another, each given time to heal. A gap of
  // fewer than 24 words, or a false flag that a seeking lane sees within 24
  // words before its epoch, cannot be told from a good stream until the next
  // epoch check, so stops last 40 samples or more and false flags keep 40
  // samples from an epoch. A lone joined lane that stops has no other lane
  // to be dropped against and stalls every pop, so the stop goes only to a
  // lane that has a joined partner.
  task automatic scenario_random(string name);
    longint leads [LANES];
    for (int lane = 0; lane < LANES; lane++) leads[lane] = $urandom_range(0, 16);
    $display("%s: leads %0d %0d %0d %0d", name, leads[0], leads[1], leads[2], leads[3]);
    start(leads);
    run_samples(EPOCH_LENGTH + 200);
    for (int fault = 0; fault < RANDOM_FAULTS; fault++) begin
      int lane;
      int kind;
      lane = $urandom_range(0, LANES - 1);
      kind = $urandom_range(0, 3);
      healthy[lane] = 1'b0;
      run_samples($urandom_range(10, EPOCH_LENGTH));
      if (kind == 1 && (lanes_joined & ~(LANES'(1) << lane)) == '0) kind = 2;
      if (verbose) $display("  cycle %0d sample %0d: fault %0d on lane %0d", cycle, sample_now(), kind, lane);
      case (kind)
        0: begin
          in_reset[lane] = 1'b1;
          run_samples($urandom_range(1, 200));
          lead[lane] = $urandom_range(0, 16);
                in_reset[lane] = 1'b0;
        end
        1: begin
          stopped[lane] = 1'b1;
          run_samples($urandom_range(40, 2 * EPOCH_LENGTH));
          stopped[lane] = 1'b0;
        end
        2: missing_epoch[lane] = next_epoch_after(sample_now() + 20);
        default: spurious_epoch[lane] = next_epoch_after(sample_now() + 40) + $urandom_range(40, EPOCH_LENGTH - 40);
      endcase
    end
    run_samples(3 * EPOCH_LENGTH);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes_joined[lane]) fail($sformatf("%s: lane %0d not joined after the faults", name, lane));
    end
    $display("%s %s  pops %0d", name, errors == scenario_errors ? "pass" : "FAIL", pops);
  endtask

  initial begin
    longint leads [LANES];
    errors = 0;
    pops = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      missing_epoch[lane] = -1;
      spurious_epoch[lane] = -1;
      expect_join[lane] = -1;
      zero_epoch[lane] = -1;
    end

    if (EPOCH_LENGTH == EPOCH_POPS) begin
      leads = '{0, 5, 16, 11};
      scenario_start("full epoch, lanes lead 5 and 16", leads);
      scenario_reset("full epoch, lane 2 lags by 16", 2, -16);
    end else begin
      leads = '{0, 0, 0, 0};
      scenario_start("start aligned", leads);
      leads = '{0, 5, 16, 11};
      scenario_start("start, lanes lead 5 and 16", leads);
      leads = '{16, 11, 0, 16};
      scenario_start("start, lanes lag 5 and 16", leads);
      scenario_reset("reset lane 1, leads by 5", 1, 5);
      scenario_reset("reset lane 2, lags by 5", 2, -5);
      scenario_reset("reset lane 3, leads by 16", 3, 16);
      scenario_reset("reset lane 0, lags by 16", 0, -16);
      scenario_stop("stopped lane 2", 2);
      scenario_stop("stopped lane 0", 0);
      scenario_epoch_flag("missing epoch flag, lane 1", 1, 1'b0);
      scenario_epoch_flag("spurious epoch flag, lane 3", 3, 1'b1);
      scenario_late_lane("lane 3 down at the opening", 3);
      scenario_overflow("lone lane overflows");
      scenario_false_ready("false flag while seeking, lane 2", 2);
      scenario_late_flag("epoch flag three words late, lane 3", 3);
      scenario_lagging_lane("lane 0 lags by 60 at the opening", 0, 60);
      scenario_lagging_lane("lane 2 lags by 45 at the opening", 2, 45);
      scenario_silent_lane("lane 1 silent at the opening", 1);
      scenario_random("random faults");
    end

    $display("DESKEW %s %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) $error("deskew testbench failed");
    $finish;
  end

endmodule
