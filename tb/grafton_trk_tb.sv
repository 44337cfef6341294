`timescale 1ns/1ps

module grafton_trk_tb;
  import trk_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_BRIDGE          = 16'h0004;
  localparam logic [15:0] REG_CTRL            = 16'h0100;
  localparam logic [15:0] REG_STATUS          = 16'h0104;
  localparam logic [15:0] REG_LANE_ERROR      = 16'h0108;
  localparam logic [15:0] REG_FALLBACK        = 16'h010C;
  localparam logic [15:0] REG_WEIGHTS         = 16'h0110;
  localparam logic [15:0] REG_PLL_GPS         = 16'h0114;
  localparam logic [15:0] REG_PLL_GAL         = 16'h0118;
  localparam logic [15:0] REG_DLL_GPS         = 16'h011C;
  localparam logic [15:0] REG_DLL_GAL         = 16'h0120;
  localparam logic [15:0] REG_LOST_RECORDS    = 16'h0124;
  localparam logic [15:0] REG_DISCARDED_DUMPS = 16'h0128;
  localparam logic [15:0] REG_BLOCK_CYCLES    = 16'h012C;
  localparam logic [15:0] REG_BLOCK_COUNT     = 16'h0130;
  localparam logic [15:0] REG_CYCLE_COUNT     = 16'h0134;
  localparam logic [15:0] REG_EPOCH_TIME0     = 16'h0140;
  localparam logic [15:0] REG_CODE_SELECT     = 16'h0200;
  localparam logic [15:0] REG_CODE_COMMAND    = 16'h0204;
  localparam logic [15:0] REG_CODE_DATA0      = 16'h0220;
  localparam logic [31:0] ID_VALUE            = 32'h4754_5202;

  // TIMING
  localparam real HCLK_PERIOD  = 4.0;
  localparam real LANE_PERIOD  = 12.218;
  localparam real SAMPLE_LEAD  = 0.05;     // outputs are read this long before a rising edge
  localparam real LAUNCH_DELAY = 1.0;      // PHY output delay after its clock edge
  localparam int  RESET_SETTLE = 8;       // core cycles for a reset to pass the synchronizer and distribution stages

  // STIMULUS SIZES
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int LANE_SPAN = 32768;        // words per lane in the case image
  localparam int COMMAND_SPAN = 4096;
  localparam int RECORD_SPAN = 2048;
  localparam int BLOCK_PERIOD_CYCLES = 830;   // 64 lane periods, 830.9 core cycles
  localparam int DUMP_INTERVAL = 5;
  localparam int STOP_DELAY = 30;             // PHY word to sample buffer, and a write-back, in core cycles
  localparam logic [31:0] NOMINAL_CODE_FREQUENCY = 32'd53687091;   // 1.023 Mchip/s at 81.84 MS/s
  localparam logic [31:0] FAST_CODE_FREQUENCY = 32'd644245094;      // 0.15 chip a sample
  localparam logic [31:0] ZERO_DUMP_ERRORS = 32'h0000_0000;         // both CORDIC angles of a zero vector
  // The code error's pair has |y| <= x, so its angle is within +-8192 up to the CORDIC's rounding, which
  // reaches 8524 for the pair (14, 14).
  localparam int CODE_ERROR_LIMIT = 8524;

  // CLOCKS, RESETS AND PINS

  real  core_period = 0.941;
  real  core_high = 0.470;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  event core_drive;                        // falling edge of core_clk
  event core_sample;                       // just before a rising edge of core_clk

  logic        lane_clk [4] = '{4{1'b0}};
  logic        lane_rst_n [4] = '{4{1'b0}};
  logic [15:0] lane_data [4] = '{4{16'h0000}};
  logic        lane_epoch [4] = '{4{1'b0}};

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        nav_in_valid = 1'b0;
  logic [63:0] nav_in_data = '0;
  logic        nav_in_ready;
  logic        nav_out_valid;
  logic [63:0] nav_out_data;
  logic        nav_out_ready = 1'b0;

  logic [18:0] scan_out;

  // HREADY comes from the slave of the data phase. When this slave was not selected in the last address
  // phase, the bus's default slave drives it high, as on a bus with other slaves.
  logic ahb_data_phase_selected = 1'b0;

  assign ahb_hready = ahb_data_phase_selected ? ahb_hreadyout : 1'b1;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      ahb_data_phase_selected <= 1'b0;
    else if (ahb_hready)
      ahb_data_phase_selected <= ahb_hsel && ahb_htrans[1];
  end

  grafton_trk dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk0     (lane_clk[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane_data0    (lane_data[0]),
    .lane_data1    (lane_data[1]),
    .lane_data2    (lane_data[2]),
    .lane_data3    (lane_data[3]),
    .lane_epoch0   (lane_epoch[0]),
    .lane_epoch1   (lane_epoch[1]),
    .lane_epoch2   (lane_epoch[2]),
    .lane_epoch3   (lane_epoch[3]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .nav_in_valid  (nav_in_valid),
    .nav_in_data   (nav_in_data),
    .nav_in_ready  (nav_in_ready),
    .nav_out_valid (nav_out_valid),
    .nav_out_data  (nav_out_data),
    .nav_out_ready (nav_out_ready),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (19'd0),
    .scan_out      (scan_out)
  );

  // RANDOM NUMBERS AND VERDICT

  // Own generator, so that a seed gives the same stimulus in both simulators.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  int          failures = 0;
  bit          keep_going = 1'b0;
  int          failure_lines = 20;
  string       test_name = "workload";

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void fail(string message);
    if (failures > 0 && !keep_going)
      return;
    failures++;
    if (failures <= failure_lines)
      $display("BENCH FAIL %0.3f ns [%s]: %s", $realtime, test_name, message);
    if (!keep_going)
      $finish;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // CLOCK GENERATORS

  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - core_high - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      -> core_drive;
    end
  end

  initial begin : ahb_clock
    #1.3;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // HREADYOUT is high while hresetn is low, from the first hclk edge of the reset on. One failure a reset.
  logic hresetn_at_edge = 1'b1;
  bit   hreadyout_reset_failed = 1'b0;

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && hresetn_at_edge === 1'b0 && ahb_hreadyout !== 1'b1 && !hreadyout_reset_failed) begin
      hreadyout_reset_failed = 1'b1;
      fail($sformatf("HREADYOUT %b while hresetn is low", ahb_hreadyout));
    end
    if (hresetn === 1'b1)
      hreadyout_reset_failed = 1'b0;
    hresetn_at_edge <= hresetn;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(core_drive);
  endtask

  // AHB inputs change on the falling edge of hclk and outputs are read just before its rising edge.
  task automatic ahb_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic ahb_wait_sample();
    #(HCLK_PERIOD / 2.0 - SAMPLE_LEAD);
  endtask

  // LANE PHYS

  bit          lane_running [4] = '{4{1'b0}};
  real         lane_half [4] = '{4{LANE_PERIOD / 2.0}};
  real         lane_phase [4] = '{4{0.0}};
  longint      phy_index [4] = '{4{64'd0}};            // words launched so far
  longint      phy_epoch_first [4] = '{4{NEVER}};      // word index of the first epoch flag
  longint      phy_drop_index [4] = '{4{NEVER}};       // epoch flag left out here
  longint      phy_spurious_index [4] = '{4{NEVER}};   // epoch flag added here
  longint      phy_spurious_next [4] = '{4{NEVER}};    // and a second one here
  longint      phy_file_origin [4] = '{4{64'd0}};
  logic [31:0] phy_noise [4] = '{32'h1234_5678, 32'h2345_6789, 32'h3456_789A, 32'h4567_89AB};
  bit          phy_file_mode = 1'b0;
  int          case_samples = 0;
  logic [16:0] lane_file [0:4*LANE_SPAN-1];

  function automatic logic [15:0] noise_sample(int lane);
    logic [31:0] state;
    state = phy_noise[lane];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    phy_noise[lane] = state;
    return {{4{state[3]}}, state[3:0], {4{state[11]}}, state[11:8]};
  endfunction

  function automatic void launch_word(int lane);
    longint index;
    longint line;
    logic [16:0] word;
    index = phy_index[lane];
    phy_index[lane] = index + 1;
    if (phy_file_mode) begin
      line = index - phy_file_origin[lane];
      word = '0;
      if (line >= 0 && line < case_samples)
        word = lane_file[lane * LANE_SPAN + int'(line)];
      // The clock stops one edge after the last sample, so that the FIFO still captures it.
      if (line >= case_samples)
        lane_running[lane] = 1'b0;
    end else begin
      word[15:0] = noise_sample(lane);
      word[16] = index >= phy_epoch_first[lane] && (index - phy_epoch_first[lane]) % EPOCH_POPS == 0;
      if (index == phy_drop_index[lane])
        word[16] = 1'b0;
      if (index == phy_spurious_index[lane] || index == phy_spurious_next[lane])
        word[16] = 1'b1;
    end
    lane_epoch[lane] = word[16];
    lane_data[lane] = word[15:0];
  endfunction

  for (genvar k = 0; k < 4; k++) begin : phy
    initial begin
      forever begin
        if (!lane_running[k]) begin
          wait (lane_running[k]);
          #(lane_phase[k]);
        end
        lane_clk[k] = 1'b1;
        #(lane_half[k]);
        lane_clk[k] = 1'b0;
        #(lane_half[k]);
      end
    end

    always @(posedge lane_clk[k]) begin
      #(LAUNCH_DELAY);
      launch_word(k);
    end
  end

  function automatic longint latest_phy_index();
    longint latest;
    latest = 0;
    for (int k = 0; k < 4; k++)
      if (phy_index[k] > latest)
        latest = phy_index[k];
    return latest;
  endfunction

  task automatic start_lane_clock(input int lane);
    lane_phase[lane] = real'(random_range(0, 12217)) / 1000.0;
    lane_running[lane] = 1'b1;
  endtask

  // AHB-LITE MASTER

  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [15:0] address;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  logic [31:0]  ahb_result_data [$];
  bit           ahb_result_error [$];
  bit           ahb_busy = 1'b0;
  bit           ahb_abort = 1'b0;      // the master returns to idle, as under hresetn
  bit           ahb_aborted = 1'b0;
  int           ahb_wait_limit = 400;
  real          hresetn_rise_time = 0.0;

  function automatic void ahb_drive_address(ahb_request_t request, bit active);
    ahb_hsel = active;
    ahb_htrans = active ? 2'b10 : 2'b00;
    ahb_haddr = active ? request.address : 16'h0000;
    ahb_hwrite = active ? request.write : 1'b0;
    ahb_hsize = active ? request.size : 3'd2;
  endfunction

  // Runs ahb_queue as pipelined transfers: the next address phase overlaps the data phase.
  task automatic ahb_execute();
    int next;
    int data_phase;
    int waits;
    bit error_first;
    bit accepted;
    logic ready;
    logic response;
    logic [31:0] read_data;
    next = 0;
    data_phase = -1;
    waits = 0;
    error_first = 1'b0;
    ahb_result_data.delete();
    ahb_result_error.delete();
    ahb_aborted = 1'b0;
    @(negedge hclk);
    ahb_drive_address(ahb_queue.size() > 0 ? ahb_queue[0] : '0, ahb_queue.size() > 0);
    while (next < ahb_queue.size() || data_phase >= 0) begin
      ahb_wait_sample();
      ready = ahb_hready;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      if (hresetn === 1'b1 && $realtime - hresetn_rise_time > 4.0 * HCLK_PERIOD && ($isunknown(ready) || $isunknown(response)))
        fail("AHB HREADY or HRESP unknown after reset");
      if (ahb_abort) begin
        ahb_aborted = 1'b1;
        break;
      end
      if (data_phase >= 0) begin
        if (ready === 1'b1) begin
          if (response === 1'b1 && !error_first)
            fail($sformatf("AHB ERROR to 0x%04h without its first cycle", ahb_queue[data_phase].address));
          if (response !== 1'b1 && error_first)
            fail($sformatf("AHB ERROR to 0x%04h ended as OKAY", ahb_queue[data_phase].address));
          if (response === 1'bx)
            fail("AHB HRESP unknown");
          ahb_result_data.push_back(read_data);
          ahb_result_error.push_back(response === 1'b1);
          data_phase = -1;
          error_first = 1'b0;
          waits = 0;
        end else if (ready === 1'b0) begin
          if (error_first)
            fail($sformatf("AHB ERROR to 0x%04h longer than two cycles", ahb_queue[data_phase].address));
          if (response === 1'b1)
            error_first = 1'b1;
          waits++;
          if (waits > ahb_wait_limit)
            fail($sformatf("AHB transfer to 0x%04h not done after %0d cycles", ahb_queue[data_phase].address, waits));
        end else begin
          fail("AHB HREADY unknown in a data phase");
        end
      end
      accepted = next < ahb_queue.size() && ready === 1'b1;
      if (data_phase < 0 && !accepted) begin
        waits++;
        if (waits > ahb_wait_limit)
          fail($sformatf("AHB address phase to 0x%04h not taken after %0d cycles", ahb_queue[next].address, waits));
      end
      @(negedge hclk);
      if (accepted) begin
        waits = 0;
        data_phase = next;
        ahb_hwdata = ahb_queue[next].data;
        next++;
        ahb_drive_address(next < ahb_queue.size() ? ahb_queue[next] : '0, next < ahb_queue.size());
      end
    end
    if (ahb_aborted) begin
      @(negedge hclk);
      ahb_drive_address('0, 1'b0);
    end
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    ahb_queue.delete();
    ahb_queue.push_back({write, size, address, data});
    ahb_execute();
    read_data = ahb_result_data.size() > 0 ? ahb_result_data[0] : 32'hxxxx_xxxx;
    error = ahb_result_error.size() > 0 ? ahb_result_error[0] : 1'b1;
    ahb_queue.delete();
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, data, 3'd2, unused, error);
    if (error)
      fail($sformatf("AHB write to 0x%04h got ERROR", address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error);
    if (error)
      fail($sformatf("AHB read of 0x%04h got ERROR", address));
    if ($isunknown(data))
      fail($sformatf("AHB read of 0x%04h returned %h", address, data));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, expected, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    ahb_access(write, address, 32'hA5A5_5A5A, size, data, error);
    if (!error)
      fail($sformatf("%s to 0x%04h (size %0d) got OKAY, expected ERROR", what, address, size));
  endtask

  task automatic ahb_run_batch();
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    ahb_execute();
    foreach (ahb_result_error[i])
      if (ahb_result_error[i])
        fail($sformatf("AHB %s of 0x%04h in a batch got ERROR", ahb_queue[i].write ? "write" : "read", ahb_queue[i].address));
    ahb_queue.delete();
    ahb_busy = 1'b0;
  endtask

  // PROCESSOR LINK

  logic [63:0] command_queue [$];
  int          nav_in_gap_percent = 0;
  int          commands_taken = 0;
  bit          nav_out_hold = 1'b0;            // keep nav_out_ready low
  int          nav_out_stall_percent = 0;
  int          words_received = 0;
  longint      last_word_cycle = 0;
  longint      core_cycle = 0;
  bit          have_word_a = 1'b0;
  logic [63:0] word_a;
  int          core_low_cycles = 0;
  int          core_high_cycles = 0;
  int          last_reset_length = 0;

  // One process serves both link directions and the reset rules, to keep the per-cycle cost low.
  initial begin : link_agent
    bit in_taken;
    bit out_held;
    logic [63:0] out_held_data;
    out_held = 1'b0;
    forever begin
      @(core_sample);
      core_cycle++;

      // Reset rules: both directions closed during the core reset and in the cycle after
      if (core_rst_n === 1'b0) begin
        core_low_cycles++;
        core_high_cycles = 0;
      end else begin
        if (core_high_cycles == 0)
          last_reset_length = core_low_cycles;
        core_low_cycles = 0;
        core_high_cycles++;
      end
      if ((core_low_cycles >= RESET_SETTLE
           || (core_high_cycles > 0 && core_high_cycles <= 2 && last_reset_length >= RESET_SETTLE))
          && (nav_in_ready !== 1'b0 || nav_out_valid !== 1'b0))
        fail($sformatf("nav_in_ready %b or nav_out_valid %b during the core reset", nav_in_ready, nav_out_valid));
      if (core_high_cycles > RESET_SETTLE && ($isunknown(nav_in_ready) || $isunknown(nav_out_valid)))
        fail("nav_in_ready or nav_out_valid unknown after the core reset");

      // Commands
      in_taken = nav_in_valid === 1'b1 && nav_in_ready === 1'b1;

      // Records
      if (core_rst_n !== 1'b1) begin
        out_held = 1'b0;
        have_word_a = 1'b0;
      end else begin
        if (out_held && (nav_out_valid !== 1'b1 || nav_out_data !== out_held_data))
          fail("nav_out word withdrawn or changed before it was taken");
        if (nav_out_valid === 1'b1 && $isunknown(nav_out_data))
          fail($sformatf("nav_out_data %h while valid", nav_out_data));
        out_held = nav_out_valid === 1'b1 && !nav_out_ready;
        out_held_data = nav_out_data;
        if (nav_out_valid === 1'b1 && nav_out_ready)
          receive_word(nav_out_data);
      end

      @(core_drive);
      if (in_taken) begin
        void'(command_queue.pop_front());
        commands_taken++;
        nav_in_valid = 1'b0;
      end
      if (!nav_in_valid && command_queue.size() > 0 && !(nav_in_gap_percent > 0 && chance(nav_in_gap_percent))) begin
        nav_in_valid = 1'b1;
        nav_in_data = command_queue[0];
      end
      nav_out_ready = !nav_out_hold && !(nav_out_stall_percent > 0 && chance(nav_out_stall_percent));
    end
  end

  task automatic send_commands(input int limit_cycles = 20000);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || nav_in_valid) && waited < limit_cycles) begin
      @(core_drive);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("%0d command words still waiting on nav_in", command_queue.size()));
  endtask

  // Valid commands only: none of them may set STATUS.command_error.
  task automatic send_valid_commands(input string what);
    logic [31:0] status;
    send_commands();
    core_cycles(60);
    ahb_read(REG_STATUS, status);
    if (status[9] !== 1'b0)
      fail($sformatf("STATUS.command_error set by %s", what));
  endtask

  task automatic wait_records_quiet(input int quiet_cycles, input int limit_cycles);
    longint start;
    start = core_cycle;
    while (core_cycle - (last_word_cycle > start ? last_word_cycle : start) < quiet_cycles && core_cycle - start < limit_cycles)
      @(core_drive);
  endtask

  // CHANNELS

  localparam int CHANNEL_SPAN = LANES * CHANNEL_STRIDE;   // channel numbers, existing or not

  typedef struct packed {
    logic        system;
    logic        boc;
    logic [5:0]  prn;
    logic [7:0]  spacing;
    logic [11:0] chip;
    logic [31:0] code_phase;
    logic [31:0] carrier_phase;
    logic [31:0] code_frequency;
    logic [31:0] carrier_frequency;
  } channel_plan_t;

  channel_plan_t plan [CHANNEL_SPAN];
  bit            channel_started [CHANNEL_SPAN];
  bit            channel_secondary [CHANNEL_SPAN];
  bit            channel_may_be_invalid [CHANNEL_SPAN];
  bit            channel_rejoined [CHANNEL_SPAN];        // one invalid record allowed after its lane rejoined
  real           rejoin_time = 0.0;
  int            channel_records [CHANNEL_SPAN];
  int            channel_last_count [CHANNEL_SPAN];
  int            channel_starts [CHANNEL_SPAN];         // STARTs since the core reset; each one inverts the run flag
  int            lane_records [4] = '{4{0}};
  int            records_total = 0;
  int            records_invalid = 0;
  bit            records_exact_frequencies = 1'b0;   // loop gains zero: word B holds the START frequencies
  bit            records_case_mode = 1'b0;
  bit            records_may_drop = 1'b0;       // a dropped record leaves a gap in its channel's dump counts
  bit            channel_switching [CHANNEL_SPAN];      // restarted: records of the old run may still come
  bit            channel_stopped [CHANNEL_SPAN];
  bit            stops_settled = 1'b0;          // no record of a stopped channel may come now
  bit            invalid_required [4] = '{4{1'b0}};   // the lane is down, so its dumps are invalid
  bit            expect_zero_dump [CHANNEL_SPAN];       // restarted with its epoch on the first sample
  bit            compare_valid_only = 1'b0;     // invalid records are not compared across lanes
  int            invalid_by_channel [CHANNEL_SPAN];
  int            zero_dumps = 0;
  int            invalid_by_engine [4][ENGINES];

  // Identical lanes: a record must equal the one of the same local channel in another lane.
  bit            lanes_identical = 1'b0;
  bit [3:0]      compare_lanes = 4'b1111;
  logic [127:0]  lane_reference [int];
  int            lane_comparisons = 0;

  // Channel c is local channel c mod CHANNEL_STRIDE of partition c / CHANNEL_STRIDE; only locals below
  // LANE_CHANNELS exist.
  function automatic int partition_of(int channel);
    return channel / CHANNEL_STRIDE;
  endfunction

  function automatic int local_of(int channel);
    return channel % CHANNEL_STRIDE;
  endfunction

  function automatic int channel_of(int partition, int local_channel);
    return partition * CHANNEL_STRIDE + local_channel;
  endfunction

  function automatic bit channel_exists(int channel);
    return channel >= 0 && channel < CHANNEL_SPAN && local_of(channel) < LANE_CHANNELS;
  endfunction

  // A command carries channel bits 6 to 0 in [59:53]. An 8-bit channel number puts bit 7 into [24].
  function automatic logic [63:0] channel_bit7(int channel);
    return NUMBER_BITS > 7 ? 64'((channel >> 7) & 1) << 24 : 64'd0;
  endfunction

  function automatic int command_channel(logic [63:0] command);
    return NUMBER_BITS > 7 ? int'({command[24], command[59:53]}) : int'(command[59:53]);
  endfunction

  function automatic int existing_channels();
    return LANES * LANE_CHANNELS;
  endfunction

  function automatic logic [63:0] start_word0(int channel);
    return {4'd1, 7'(channel), plan[channel].system, plan[channel].prn, plan[channel].spacing,
            plan[channel].boc, plan[channel].chip, 25'd0} | channel_bit7(channel);
  endfunction

  function automatic int code_length(int channel);
    return plan[channel].system ? GAL_CHIPS : GPS_CHIPS;
  endfunction

  task automatic queue_start(input int channel);
    command_queue.push_back(start_word0(channel));
    command_queue.push_back({plan[channel].code_frequency, plan[channel].carrier_frequency});
    command_queue.push_back({plan[channel].code_phase, plan[channel].carrier_phase});
    channel_started[channel] = 1'b1;
    channel_starts[channel]++;
    channel_secondary[channel] = 1'b0;
    channel_records[channel] = 0;
    channel_last_count[channel] = 0;
  endtask

  task automatic start_all_channels();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        queue_start(c);
  endtask

  task automatic queue_secondary(input int channel, input int index);
    command_queue.push_back({4'd3, 7'(channel), 5'(index), 48'd0} | channel_bit7(channel));
    channel_secondary[channel] = 1'b1;
  endtask

  function automatic void forget_channels();
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      channel_started[c] = 1'b0;
      channel_secondary[c] = 1'b0;
      channel_may_be_invalid[c] = 1'b0;
      channel_rejoined[c] = 1'b0;
      channel_switching[c] = 1'b0;
      channel_stopped[c] = 1'b0;
      channel_records[c] = 0;
      channel_last_count[c] = 0;
      channel_starts[c] = 0;
    end
  endfunction

  // Sample index of epoch m (m >= 1 counts code wraps) from the channel's first sample, with its START frequency.
  function automatic longint epoch_sample(int channel, longint m);
    longint position;
    longint step;
    position = (longint'(plan[channel].chip) << 32) + longint'(plan[channel].code_phase);
    step = longint'(plan[channel].code_frequency);
    return ((m * longint'(code_length(channel)) << 32) - position + step - 1) / step;
  endfunction

  function automatic int epochs_before(int channel, longint samples);
    int count;
    count = 0;
    if (samples <= 0 || plan[channel].code_frequency == 0)
      return 0;
    if (plan[channel].chip == 0 && plan[channel].code_phase < plan[channel].code_frequency)
      count = 1;
    for (longint m = 1; m < 64; m++) begin
      if (epoch_sample(channel, m) >= samples)
        break;
      count++;
    end
    return count;
  endfunction

  // GPS channels with fast codes; the prompt chips are spread so that every lane dumps every few blocks.
  function automatic void plan_fast_channels();
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      plan[c].system = 1'b0;
      plan[c].boc = 1'b0;
      plan[c].prn = 6'(c % 2);
      plan[c].spacing = 8'(random_range(32, 128));
      plan[c].code_frequency = FAST_CODE_FREQUENCY + 32'(c * 97);
      plan[c].carrier_frequency = random32() & 32'h000F_FFFF;
      plan[c].carrier_phase = random32();
      plan[c].code_phase = random32();
      plan[c].chip = 12'(GPS_CHIPS - 1 - local_of(c) * (GPS_CHIPS / LANE_CHANNELS) - partition_of(c) * 8);
    end
  endfunction

  // CODE MEMORIES

  logic [127:0] code_gps_image [0:255];
  logic [255:0] code_e1b_image [0:255];
  logic [255:0] code_e1c_image [0:255];
  bit           code_needed [3][256];
  int           code_words_loaded = 0;

  function automatic void fill_code_images();
    logic [63:0] state;
    state = 64'hC0DE_0000_0000_0001 ^ random_state;
    for (int w = 0; w < 256; w++) begin
      for (int part = 0; part < 4; part++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        code_e1b_image[w][64*part +: 64] = state;
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        code_e1c_image[w][64*part +: 64] = state;
      end
      code_gps_image[w] = {code_e1b_image[w][127:64] ^ code_e1c_image[w][63:0], code_e1c_image[w][191:128]};
    end
  endfunction

  function automatic void clear_code_needs();
    for (int m = 0; m < 3; m++)
      for (int w = 0; w < 256; w++)
        code_needed[m][w] = 1'b0;
  endfunction

  // Marks the code words that a channel can touch within the given samples, with margin on both sides.
  function automatic void mark_channel_codes(int channel, longint samples);
    longint advance;
    int length;
    int chip;
    length = code_length(channel);
    advance = (samples * longint'(plan[channel].code_frequency) >> 32) + 80;
    if (advance > length)
      advance = length;
    for (longint offset = -48; offset <= advance; offset += 8) begin
      chip = int'((longint'(plan[channel].chip) + offset + 4 * longint'(length)) % longint'(length));
      if (plan[channel].system == 1'b0) begin
        code_needed[0][8 * plan[channel].prn + chip / 128] = 1'b1;
      end else begin
        code_needed[1][16 * plan[channel].prn + chip / 256] = 1'b1;
        code_needed[2][16 * plan[channel].prn + chip / 256] = 1'b1;
      end
    end
  endfunction

  function automatic logic [255:0] code_image(int memory, int address);
    case (memory)
      0: return {128'd0, code_gps_image[address]};
      1: return code_e1b_image[address];
      default: return code_e1c_image[address];
    endcase
  endfunction

  task automatic load_codes();
    int parts;
    logic [255:0] word;
    code_words_loaded = 0;
    for (int m = 0; m < 3; m++) begin
      parts = m == 0 ? 4 : 8;
      for (int w = 0; w < 256; w++) begin
        if (!code_needed[m][w])
          continue;
        word = code_image(m, w);
        for (int i = 0; i < parts; i++)
          ahb_queue.push_back({1'b1, 3'd2, 16'(REG_CODE_DATA0 + 4 * i), word[32*i +: 32]});
        ahb_queue.push_back({1'b1, 3'd2, REG_CODE_SELECT, 32'(w << 8 | m)});
        ahb_queue.push_back({1'b1, 3'd2, REG_CODE_COMMAND, 32'd1});
        code_words_loaded++;
        if (ahb_queue.size() > 200)
          ahb_run_batch();
      end
    end
    ahb_run_batch();
    check_code_readback();
  endtask

  // Reads back one loaded word of each memory through the staging registers.
  task automatic check_code_readback();
    logic [255:0] word;
    logic [31:0] data;
    for (int m = 0; m < 3; m++) begin
      for (int w = 255; w >= 0; w--) begin
        if (!code_needed[m][w])
          continue;
        ahb_write(REG_CODE_SELECT, 32'(w << 8 | m));
        ahb_write(REG_CODE_COMMAND, 32'd2);
        word = code_image(m, w);
        for (int i = 0; i < (m == 0 ? 4 : 8); i++) begin
          ahb_read(16'(REG_CODE_DATA0 + 4 * i), data);
          if (data !== word[32*i +: 32])
            fail($sformatf("code memory %0d word %0d part %0d reads back 0x%08h, written 0x%08h", m, w, i, data, word[32*i +: 32]));
        end
        break;
      end
    end
  endtask

  // RECORDS

  logic [127:0] expected_records [int];
  bit           expected_seen [int];
  int           expected_last_count [CHANNEL_SPAN];
  int           case_tail_records = 0;
  longint       first_record_cycle = 0;
  longint       last_record_cycle = 0;
  longint       shortest_record_gap = NEVER;

  function automatic void receive_word(logic [63:0] word);
    words_received++;
    last_word_cycle = core_cycle;
    if (!have_word_a) begin
      word_a = word;
      have_word_a = 1'b1;
    end else begin
      have_word_a = 1'b0;
      if (records_case_mode)
        compare_case_record(word_a, word);
      else
        check_record(word_a, word);
    end
  endfunction

  function automatic void check_record(logic [63:0] a, logic [63:0] b);
    int channel;
    int count;
    int expected_count;
    channel = int'(a[63:56]);
    count = int'(a[47:32]);
    records_total++;
    if (channel >= CHANNEL_SPAN || !channel_started[channel]) begin
      fail($sformatf("record %h %h for channel %0d, which was not started", a, b, channel));
      return;
    end
    if (channel_stopped[channel] && stops_settled)
      fail($sformatf("record of channel %0d after its STOP", channel));
    if (channel_switching[channel]) begin
      if (a[52] !== 1'(channel_starts[channel] % 2))
        return;
      channel_switching[channel] = 1'b0;
    end
    if (invalid_required[partition_of(channel)]) begin
      if (a[54] !== 1'b1)
        fail($sformatf("record of channel %0d is valid although its lane is down", channel));
      else
        invalid_by_engine[partition_of(channel)][local_of(channel) / SLOTS]++;
    end
    // A restart lands at a different sample in each lane, so only the first run is compared.
    if (lanes_identical && compare_lanes[partition_of(channel)] && channel_starts[channel] == 1 && !(compare_valid_only && a[54]))
      compare_lane_record(channel, a, b);
    if (a[54] === 1'b1)
      invalid_by_channel[channel]++;
    lane_records[partition_of(channel)]++;
    channel_records[channel]++;
    // A dump of no samples is valid with errors 0, so it leaves both loops at the START's frequencies.
    if (expect_zero_dump[channel]) begin
      expect_zero_dump[channel] = 1'b0;
      zero_dumps++;
      if (a[54] !== 1'b0 || a[31:0] !== ZERO_DUMP_ERRORS)
        fail($sformatf("first record of channel %0d after its restart has invalid %b and errors %h, expected a valid one with %h from cleared accumulators",
                       channel, a[54], a[31:0], ZERO_DUMP_ERRORS));
      if (b !== {plan[channel].carrier_frequency, plan[channel].code_frequency})
        fail($sformatf("first record of channel %0d after its restart, of no samples, has word B %h, expected the START's %h",
                       channel, b, {plan[channel].carrier_frequency, plan[channel].code_frequency}));
    end
    if ($signed(a[15:0]) > CODE_ERROR_LIMIT || $signed(a[15:0]) < -CODE_ERROR_LIMIT)
      fail($sformatf("record of channel %0d has code error %0d", channel, $signed(a[15:0])));
    if (a[55] !== plan[channel].system)
      fail($sformatf("record of channel %0d has system %b", channel, a[55]));
    expected_count = (channel_last_count[channel] + 1) % 65536;
    if (count != expected_count && !(records_may_drop && count > expected_count))
      fail($sformatf("record of channel %0d has dump count %0d, expected %0d", channel, count, expected_count));
    channel_last_count[channel] = count;
    if (a[52] !== 1'(channel_starts[channel] % 2))
      fail($sformatf("record of channel %0d has run flag %b after %0d STARTs", channel, a[52], channel_starts[channel]));
    if (a[51] !== channel_secondary[channel])
      fail($sformatf("record of channel %0d has secondary valid %b, expected %b", channel, a[51], channel_secondary[channel]));
    if (plan[channel].system == 1'b0 && a[53])
      fail($sformatf("GPS channel %0d reports the pilot fallback", channel));
    if (a[54]) begin
      records_invalid++;
      if (a[31:0] != 32'd0)
        fail($sformatf("invalid record of channel %0d carries errors %h", channel, a[31:0]));
    end

    // The common epoch falls inside a block, so the first dump after a rejoin still holds samples from before it.
    if (channel_rejoined[channel] && $realtime > rejoin_time + 3.0 * real'(BLOCK_SAMPLES) * LANE_PERIOD)
      channel_rejoined[channel] = 1'b0;
    else if (a[54] && !channel_may_be_invalid[channel] && !channel_rejoined[channel])
      fail($sformatf("record of channel %0d is marked invalid", channel));
    if (records_exact_frequencies && b !== {plan[channel].carrier_frequency, plan[channel].code_frequency})
      fail($sformatf("record of channel %0d has word B %h, expected %h", channel, b,
                     {plan[channel].carrier_frequency, plan[channel].code_frequency}));
  endfunction

  function automatic void compare_lane_record(int channel, logic [63:0] a, logic [63:0] b);
    int key;
    logic [127:0] record;
    key = {a[52], 8'(local_of(channel) % SLOTS), a[47:32]};
    record = {8'd0, a[55:0], b};
    if (!lane_reference.exists(key)) begin
      lane_reference[key] = record;
    end else begin
      lane_comparisons++;
      if (record !== lane_reference[key])
        fail($sformatf("record of channel %0d dump %0d is %h %h, another lane or engine gave %h %h", channel, a[47:32],
                       a, b, lane_reference[key][127:64], lane_reference[key][63:0]));
    end
  endfunction

  function automatic void compare_case_record(logic [63:0] a, logic [63:0] b);
    int channel;
    int count;
    int key;
    channel = int'(a[63:56]);
    count = int'(a[47:32]);
    key = channel * 65536 + count;
    records_total++;
    if (records_total == 1)
      first_record_cycle = core_cycle;
    else if (core_cycle - last_record_cycle < shortest_record_gap)
      shortest_record_gap = core_cycle - last_record_cycle;
    last_record_cycle = core_cycle;
    if (expected_records.exists(key)) begin
      if (expected_seen[key])
        fail($sformatf("record of channel %0d dump %0d arrived twice", channel, count));
      expected_seen[key] = 1'b1;
      if ({a, b} !== expected_records[key])
        fail($sformatf("record of channel %0d dump %0d is %h %h, expected %h %h", channel, count, a, b,
                       expected_records[key][127:64], expected_records[key][63:0]));
    end else if (channel < CHANNEL_SPAN && channel_started[channel] && count == expected_last_count[channel] + 1) begin
      // a dump from the last samples of the files, which the expected list leaves out
      case_tail_records++;
      expected_last_count[channel] = count;
    end else begin
      fail($sformatf("unexpected record %h %h (channel %0d dump %0d)", a, b, channel, count));
    end
  endfunction

  // Every started channel has exactly the records of its epochs in the blocks that ran.
  function automatic void check_record_counts(longint blocks, bit [3:0] lanes);
    int expected;
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      if (!channel_started[c] || !lanes[partition_of(c)])
        continue;
      expected = epochs_before(c, blocks * BLOCK_SAMPLES);
      if (channel_records[c] != expected)
        fail($sformatf("channel %0d gave %0d records in %0d blocks, expected %0d (chip %0d)", c,
                       channel_records[c], blocks, expected, plan[c].chip));
    end
  endfunction

  // COMMON SEQUENCES

  task automatic wait_core_ready(input int limit = 200);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      ahb_read(REG_BRIDGE, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < limit);
    if (data[0] !== 1'b1)
      fail("BRIDGE never showed the core ready");
  endtask

  task automatic power_up();
    for (int k = 0; k < 4; k++)
      start_lane_clock(k);
    ahb_cycles(random_range(3, 6));
    #(real'(random_range(100, 1900)) / 1000.0);
    hresetn = 1'b1;
    hresetn_rise_time = $realtime;
    core_cycles(random_range(10, 30));
    #(real'(random_range(50, 400)) / 1000.0);
    core_rst_n = 1'b1;

    // The lane side resets synchronously, so its clock must run for a few edges first.
    #(LANE_PERIOD * 8.0);
    for (int k = 0; k < 4; k++) begin
      #(real'(random_range(1000, 30000)) / 1000.0);
      lane_rst_n[k] = 1'b1;
    end
    wait_core_ready();
  endtask

  task automatic configure_loop(input bit loop_open, input bit zero_gains);
    ahb_write(REG_CTRL, {31'd0, loop_open});
    if (zero_gains) begin
      ahb_write(REG_PLL_GPS, 32'd0);
      ahb_write(REG_PLL_GAL, 32'd0);
      ahb_write(REG_DLL_GPS, 32'd0);
      ahb_write(REG_DLL_GAL, 32'd0);
    end else begin
      ahb_write(REG_PLL_GPS, {16'(random_range(8, 64)), 16'(random_range(256, 1024))});
      ahb_write(REG_PLL_GAL, {16'(random_range(8, 64)), 16'(random_range(256, 1024))});
      ahb_write(REG_DLL_GPS, {16'(random_range(1, 8)), 16'(random_range(16, 128))});
      ahb_write(REG_DLL_GAL, {16'(random_range(1, 8)), 16'(random_range(16, 128))});
    end
    records_exact_frequencies = zero_gains;
  endtask

  task automatic read_epoch_times(output logic [31:0] times [4]);
    for (int k = 0; k < 4; k++)
      ahb_read(16'(REG_EPOCH_TIME0 + 4 * k), times[k]);
  endtask

  // The epoch samples of the given lanes reach their buffers in one core cycle.
  task automatic check_epoch_times(input bit [3:0] lanes, input logic [31:0] after, output logic [31:0] time_seen);
    logic [31:0] times [4];
    int first;
    read_epoch_times(times);
    first = -1;
    time_seen = 0;
    for (int k = 0; k < 4; k++) begin
      if (!lanes[k])
        continue;
      if (first < 0) begin
        first = k;
        time_seen = times[k];
      end else if (times[k] !== times[first]) begin
        fail($sformatf("EPOCH_TIME%0d = %0d but EPOCH_TIME%0d = %0d", k, times[k], first, times[first]));
      end
    end
    if (first >= 0 && (time_seen == 0 || time_seen <= after))
      fail($sformatf("EPOCH_TIME%0d = %0d shows no new epoch (after %0d)", first, time_seen, after));
  endtask

  task automatic wait_joined(input bit [3:0] lanes, input int limit_polls);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      core_cycles(20);
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[3:0] !== lanes && polls < limit_polls);
    if (status[3:0] !== lanes)
      fail($sformatf("STATUS shows lanes joined %b, expected %b", status[3:0], lanes));
  endtask

  // Puts the next epoch flag of every lane a little ahead, at the given word offsets.
  task automatic schedule_epochs(input int offsets [4]);
    longint base;
    base = latest_phy_index() + 8;
    for (int k = 0; k < 4; k++)
      phy_epoch_first[k] = base + offsets[k];
  endtask

  task automatic align_lanes(input int offsets [4], output logic [31:0] epoch_time);
    int latest;
    latest = 0;
    foreach (offsets[k])
      if (offsets[k] > latest)
        latest = offsets[k];
    schedule_epochs(offsets);
    #(LANE_PERIOD * real'(latest + 12));
    wait_joined(4'b1111, 50);
    check_epoch_times(4'b1111, 0, epoch_time);
  endtask

  function automatic void random_offsets(output int offsets [4], input bit widest);
    int low;
    int high;
    foreach (offsets[k])
      offsets[k] = random_range(0, 16);
    if (widest) begin
      low = random_range(0, 3);
      high = (low + random_range(1, 3)) % 4;
      offsets[low] = 0;
      offsets[high] = 16;
    end
  endfunction

  // Waits until every PHY has sent its epoch word number m and a few words more.
  task automatic wait_common_epoch(input longint m, input int margin);
    longint words;
    longint longest;
    longest = 0;
    for (int k = 0; k < 4; k++) begin
      words = phy_epoch_first[k] + m * EPOCH_POPS - phy_index[k];
      if (words > longest)
        longest = words;
    end
    #(LANE_PERIOD * real'(longest + margin));
  endtask

  task automatic wait_blocks(input real blocks);
    #(blocks * real'(BLOCK_SAMPLES) * LANE_PERIOD);
  endtask

  task automatic stop_lanes();
    for (int k = 0; k < 4; k++)
      lane_running[k] = 1'b0;
  endtask

  task automatic expect_register_zero(input logic [15:0] address, input string name);
    ahb_expect(address, 32'd0, 32'hFFFF_FFFF, name);
  endtask

  function automatic int lane_record_total(bit [3:0] lanes);
    int total;
    total = 0;
    for (int k = 0; k < 4; k++)
      if (lanes[k])
        total += lane_records[k];
    return total;
  endfunction

  // Every lane in the set gives new records within the given blocks.
  task automatic expect_lane_progress(input bit [3:0] lanes, input real blocks, input string when);
    int previous [4];
    for (int k = 0; k < 4; k++)
      previous[k] = lane_records[k];
    wait_blocks(blocks);
    for (int k = 0; k < 4; k++)
      if (lanes[k] && lane_records[k] == previous[k])
        fail($sformatf("no records from lane %0d %s", k, when));
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    int blocks;
    int offsets [4];
    int stretch;
    int order [LANE_CHANNELS];
    int pick;
    int swap;
    longint satellite_epoch [LANE_CHANNELS];
    logic [31:0] satellite_code [LANE_CHANNELS];
    logic [31:0] satellite_carrier [LANE_CHANNELS];
    longint position;
    logic [31:0] epoch_time;
    logic [31:0] data;
    logic [31:0] block_count;
    logic [31:0] block_cycles;
    int dumped;
    int c;

    blocks = 300;
    void'($value$plusargs("blocks=%d", blocks));
    stretch = (blocks - 16) / LANE_CHANNELS;
    if (stretch < 4)
      fail($sformatf("%0d blocks leave no room for an epoch of each of %0d satellites", blocks, LANE_CHANNELS));
    power_up();
    configure_loop(1'b0, 1'b0);

    // Satellites seen by all four antennas, three of every eight Galileo. Each satellite gets its first
    // epoch in a stretch of the run of its own, in random order, so that every channel dumps once and a
    // partition never has two dumps in one block. The antennas see a satellite up to 40 samples apart.
    // The code phase at the epoch sample is random too.
    for (int s = 0; s < LANE_CHANNELS; s++)
      order[s] = s;
    for (int s = LANE_CHANNELS - 1; s > 0; s--) begin
      pick = random_range(0, s);
      swap = order[s];
      order[s] = order[pick];
      order[pick] = swap;
    end
    for (int s = 0; s < LANE_CHANNELS; s++) begin
      satellite_epoch[s] = longint'(4 + order[s] * stretch + random_range(0, stretch - 3)) * BLOCK_SAMPLES
                           + longint'(random_range(0, BLOCK_SAMPLES - 1));
      satellite_code[s] = NOMINAL_CODE_FREQUENCY + 32'(random_range(-170, 170));
      satellite_carrier[s] = 32'(random_range(-262000, 262000));
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < LANE_CHANNELS; s++) begin
        c = channel_of(lane, s);
        plan[c].system = s % 8 >= 5;
        plan[c].boc = plan[c].system;
        plan[c].prn = plan[c].system ? 6'(s % 16) : 6'(s % 32);
        plan[c].spacing = plan[c].system ? 8'd38 : 8'd128;
        plan[c].code_frequency = satellite_code[s];
        position = (longint'(code_length(c)) << 32)
                   - (satellite_epoch[s] + longint'(random_range(0, 40))) * longint'(plan[c].code_frequency)
                   + longint'(random32() % plan[c].code_frequency);
        plan[c].chip = 12'(position >> 32);
        plan[c].code_phase = position[31:0];
        plan[c].carrier_phase = random32();
        plan[c].carrier_frequency = satellite_carrier[s] + 32'(random_range(-50, 50));
      end
    end

    fill_code_images();
    clear_code_needs();
    for (int ch = 0; ch < CHANNEL_SPAN; ch++)
      if (channel_exists(ch))
        mark_channel_codes(ch, longint'(blocks + 4) * BLOCK_SAMPLES);
    load_codes();
    note($sformatf("%0d code words loaded", code_words_loaded));

    start_all_channels();
    for (int ch = 0; ch < CHANNEL_SPAN; ch++)
      if (channel_exists(ch) && plan[ch].system && chance(50))
        queue_secondary(ch, random_range(0, 24));
    nav_in_gap_percent = 10;
    send_valid_commands("the workload's STARTs and SECONDARYs");
    nav_out_stall_percent = 5;

    random_offsets(offsets, 1'b0);
    align_lanes(offsets, epoch_time);
    wait_blocks(real'(blocks));
    ahb_read(REG_STATUS, data);
    if (data[9:0] !== 10'h0FF)
      fail($sformatf("STATUS 0x%08h during the workload, expected all lanes up and joined, no error", data));
    stop_lanes();
    core_cycles(3000);
    wait_records_quiet(1500, 20000);

    ahb_read(REG_BLOCK_COUNT, block_count);
    ahb_read(REG_BLOCK_CYCLES, block_cycles);
    $display("FIGURE block_cycles %0d", block_cycles[9:0]);
    dumped = 0;
    for (int ch = 0; ch < CHANNEL_SPAN; ch++)
      if (channel_exists(ch) && channel_records[ch] > 0)
        dumped++;
    note($sformatf("%0d blocks, %0d records, %0d of %0d channels dumped, block cycles %0d", block_count, records_total,
                   dumped, existing_channels(), block_cycles[9:0]));
    if (block_cycles[9:0] == 0 || block_cycles[9:0] > BLOCK_CYCLES)
      fail($sformatf("BLOCK_CYCLES %0d, expected 1 to %0d", block_cycles[9:0], BLOCK_CYCLES));
    if (block_count < blocks - 2 || block_count > blocks + 2)
      fail($sformatf("BLOCK_COUNT %0d after about %0d blocks", block_count, blocks));
    expect_register_zero(REG_LANE_ERROR, "LANE_ERROR");
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS");
    expect_register_zero(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS");
    check_record_counts(longint'(block_count), 4'b1111);
    for (int ch = 0; ch < CHANNEL_SPAN; ch++)
      if (channel_exists(ch) && channel_records[ch] == 0)
        fail($sformatf("no record of channel %0d in the workload (chip %0d)", ch, plan[ch].chip));
  endtask

  // TEST: ALIGN

  task automatic test_align();
    int offsets [4];
    logic [31:0] epoch_time;
    logic [31:0] block_count;
    int trials;

    trials = 4;
    void'($value$plusargs("trials=%d", trials));
    power_up();
    for (int trial = 0; trial < trials; trial++) begin
      random_offsets(offsets, trial % 2 == 0);
      if (trial == trials - 1)
        foreach (offsets[k])
          offsets[k] = 0;
      note($sformatf("trial %0d, lane clock phases %0.3f %0.3f %0.3f %0.3f ns, epoch offsets %0d %0d %0d %0d words",
                     trial, lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3],
                     offsets[0], offsets[1], offsets[2], offsets[3]));
      align_lanes(offsets, epoch_time);
      note($sformatf("trial %0d, every lane's epoch sample written in core cycle %0d", trial, epoch_time));
      wait_blocks(2.0);
      ahb_read(REG_BLOCK_COUNT, block_count);
      if (block_count == 0)
        fail("no block ran after the alignment");
      expect_register_zero(REG_LANE_ERROR, "LANE_ERROR");

      // Whole restart: the PHYs come back at new phases and word offsets.
      if (trial < trials - 1) begin
        core_rst_n = 1'b0;
        for (int k = 0; k < 4; k++) begin
          lane_rst_n[k] = 1'b0;
          phy_epoch_first[k] = NEVER;
        end
        stop_lanes();
        core_cycles(40);
        for (int k = 0; k < 4; k++)
          start_lane_clock(k);
        core_cycles(random_range(20, 60));
        #(real'(random_range(50, 400)) / 1000.0);
        core_rst_n = 1'b1;
        #(LANE_PERIOD * 8.0);
        for (int k = 0; k < 4; k++) begin
          #(real'(random_range(1000, 20000)) / 1000.0);
          lane_rst_n[k] = 1'b1;
        end
        wait_core_ready();
        check_epoch_reset();
      end
    end
  endtask

  task automatic check_epoch_reset();
    logic [31:0] times [4];
    read_epoch_times(times);
    for (int k = 0; k < 4; k++)
      if (times[k] !== 32'd0)
        fail($sformatf("EPOCH_TIME%0d = %0d after the core reset", k, times[k]));
  endtask

  // TEST: BIT-EXACT CASES

  logic [31:0]  case_counts [0:7];
  logic [63:0]  case_commands [0:COMMAND_SPAN-1];
  logic [31:0]  case_config [0:255];
  logic [63:0]  case_records [0:RECORD_SPAN-1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder;
    string files [10];
    // The cases of another engine count stand in a folder of their own.
    folder = ENGINES == 3 ? "tests/cases/" : $sformatf("tests/cases/engines%0d/", ENGINES);
    void'($value$plusargs("cases=%s", folder));
    folder = {folder, name, "/"};
    files = '{"counts.hex", "commands.hex", "config.hex", "records.hex", "code_gps.hex", "code_e1b.hex",
              "code_e1c.hex", "lane0.hex", "lane1.hex", "lane2.hex"};
    loaded = 1'b0;
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        fail($sformatf("case file %s%s is missing", folder, files[i]));
        return;
      end
    if (!file_exists({folder, "lane3.hex"})) begin
      fail($sformatf("case file %slane3.hex is missing", folder));
      return;
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    case_samples = int'(case_counts[0]);
    if (case_samples <= 0 || case_samples > LANE_SPAN || case_counts[1] > COMMAND_SPAN || case_counts[2] > 128
        || 2 * case_counts[3] > RECORD_SPAN) begin
      fail($sformatf("case %s has sizes beyond the bench: %0d samples, %0d commands, %0d records", name,
                     case_counts[0], case_counts[1], case_counts[3]));
      return;
    end
    $readmemh({folder, "commands.hex"}, case_commands);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "records.hex"}, case_records);
    $readmemh({folder, "code_gps.hex"}, code_gps_image);
    $readmemh({folder, "code_e1b.hex"}, code_e1b_image);
    $readmemh({folder, "code_e1c.hex"}, code_e1c_image);
    for (int k = 0; k < 4; k++)
      $readmemh($sformatf("%slane%0d.hex", folder, k), lane_file, k * LANE_SPAN, k * LANE_SPAN + case_samples - 1);
    loaded = 1'b1;
  endtask

  task automatic test_case(input string name);
    bit loaded;
    int word;
    int channel;
    int key;
    int missing;
    int records_expected;
    logic [63:0] command;
    logic [31:0] epoch_time;
    logic [31:0] data;
    longint origin;
    logic [31:0] latest_epoch;
    int burst_block;
    longint block_line;
    longint burst_launch_cycle;
    logic [31:0] burst_cycles;
    longint burst_last;

    load_case(name, loaded);
    if (!loaded)
      return;
    records_expected = int'(case_counts[3]);
    note($sformatf("case %s: %0d samples a lane, %0d command words, %0d records expected, epochs at %0d %0d %0d %0d",
                   name, case_samples, case_counts[1], records_expected, case_counts[4], case_counts[5],
                   case_counts[6], case_counts[7]));

    // Channels of the case, from its START commands
    forget_channels();
    word = 0;
    while (word < int'(case_counts[1])) begin
      command = case_commands[word];
      if (command[63:60] == 4'd1) begin
        channel = command_channel(command);
        plan[channel].system = command[52];
        plan[channel].prn = command[51:46];
        plan[channel].spacing = command[45:38];
        plan[channel].boc = command[37];
        plan[channel].chip = command[36:25];
        {plan[channel].code_frequency, plan[channel].carrier_frequency} = case_commands[word + 1];
        {plan[channel].code_phase, plan[channel].carrier_phase} = case_commands[word + 2];
        channel_started[channel] = 1'b1;
        word += 3;
      end else begin
        word += 1;
      end
    end
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      expected_last_count[c] = 0;
    end

    // A burst case has the first epoch of every channel in one block.
    burst_block = -1;
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      if (!channel_started[c])
        continue;
      if (burst_block == -1)
        burst_block = int'(epoch_sample(c, 1) / BLOCK_SAMPLES);
      else if (burst_block != int'(epoch_sample(c, 1) / BLOCK_SAMPLES))
        burst_block = -2;
    end
    expected_records.delete();
    expected_seen.delete();
    for (int r = 0; r < records_expected; r++) begin
      channel = int'(case_records[2 * r][63:56]);
      key = channel * 65536 + int'(case_records[2 * r][47:32]);
      if (expected_records.exists(key))
        fail($sformatf("records.hex lists channel %0d dump %0d twice", channel, case_records[2 * r][47:32]));
      expected_records[key] = {case_records[2 * r], case_records[2 * r + 1]};
      expected_seen[key] = 1'b0;
      if (int'(case_records[2 * r][47:32]) > expected_last_count[channel])
        expected_last_count[channel] = int'(case_records[2 * r][47:32]);
    end

    power_up();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_started[c])
        mark_channel_codes(c, longint'(case_samples));
    load_codes();
    for (int i = 0; i < int'(case_counts[2]); i++)
      ahb_write(16'(case_config[2 * i]), case_config[2 * i + 1]);

    records_case_mode = 1'b1;
    nav_in_gap_percent = 20;
    for (int i = 0; i < int'(case_counts[1]); i++)
      command_queue.push_back(case_commands[i]);
    send_valid_commands("the case's commands");

    // The link takes every word of a burst at once, so the records show the dump rate.
    nav_out_stall_percent = burst_block >= 0 ? 0 : 25;

    // Every lane plays its file from line 0 at the same moment.
    origin = latest_phy_index() + 4;
    for (int k = 0; k < 4; k++)
      phy_file_origin[k] = origin;
    phy_file_mode = 1'b1;
    latest_epoch = 0;
    for (int k = 0; k < 4; k++)
      if (case_counts[4 + k] > latest_epoch)
        latest_epoch = case_counts[4 + k];
    #(LANE_PERIOD * real'(latest_epoch + 40));
    wait_joined(4'b1111, 50);
    check_epoch_times(4'b1111, 0, epoch_time);

    // Burst block start, taken at the PHY launch of its last sample in the latest lane
    burst_launch_cycle = 0;
    if (burst_block >= 0) begin
      block_line = longint'(BLOCK_SAMPLES) * longint'(burst_block + 1) - 1;
      for (int k = 0; k < 4; k++)
        if (phy_index[k] > origin + longint'(case_counts[4 + k]) + block_line)
          fail($sformatf("lane %0d sent the last sample of burst block %0d before the alignment ended", k, burst_block));
      for (int k = 0; k < 4; k++)
        wait (phy_index[k] > origin + longint'(case_counts[4 + k]) + block_line);
      burst_launch_cycle = core_cycle;
    end

    wait (!lane_running[0] && !lane_running[1] && !lane_running[2] && !lane_running[3]);
    core_cycles(2000);
    wait_records_quiet(2000, 20000);

    missing = 0;
    foreach (expected_seen[key])
      if (!expected_seen[key]) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("expected record of channel %0d dump %0d never arrived", key / 65536, key % 65536));
      end
    if (missing > 0)
      fail($sformatf("%0d of %0d expected records missing", missing, records_expected));
    note($sformatf("%0d records compared, %0d from the last samples", records_total - case_tail_records, case_tail_records));
    if (records_expected == 0)
      fail("the case expects no records");
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS");
    expect_register_zero(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS");
    expect_register_zero(REG_LANE_ERROR, "LANE_ERROR");

    // Burst figures. Every other block of the case runs without a dump, so BLOCK_CYCLES is the burst block's run.
    if (burst_block >= 0) begin
      ahb_read(REG_BLOCK_CYCLES, burst_cycles);
      burst_last = last_record_cycle - burst_launch_cycle;
      note($sformatf("burst block %0d: %0d dumps, engine run %0d cycles, last record %0d cycles after the block's last sample left the PHYs",
                     burst_block, records_total, burst_cycles[9:0], burst_last));
      note($sformatf("burst records: %0d in %0d cycles, one every %0.2f cycles, at least %0d apart",
                     records_total, last_record_cycle - first_record_cycle,
                     real'(last_record_cycle - first_record_cycle) / real'(records_total - 1), shortest_record_gap));
      if (burst_cycles[9:0] > BLOCK_PERIOD_CYCLES)
        fail($sformatf("burst block ran %0d cycles, longer than the block", burst_cycles[9:0]));
      if (ENGINES >= 4 && burst_cycles[9:0] <= BLOCK_CYCLES)
        fail($sformatf("burst block ran %0d cycles, expected a stall on the dump credit at %0d engines", burst_cycles[9:0], ENGINES));
      // At 5 engines the loop engine needs 800 cycles for the burst, so only the engine run must fit the block.
      if (ENGINES <= 4 && burst_last > BLOCK_PERIOD_CYCLES)
        fail($sformatf("last record of the burst came %0d cycles after its block was sent, more than a block", burst_last));
      if (shortest_record_gap < DUMP_INTERVAL)
        fail($sformatf("records of the burst came %0d cycles apart, the loop engine takes a dump every %0d", shortest_record_gap,
                       DUMP_INTERVAL));
    end
  endtask

  // TEST: CORE RESET

  task automatic test_core_reset();
    int offsets [4];
    logic [31:0] epoch_time;
    logic [31:0] data;
    bit error;
    bit [CHANNEL_SPAN-1:0] restarted;
    int reset_cycles;

    power_up();
    configure_loop(1'b0, 1'b1);
    ahb_write(REG_WEIGHTS, 32'h0000_3355);
    ahb_write(REG_FALLBACK, 32'h0000_1234);
    plan_fast_channels();
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        mark_channel_codes(c, 200 * BLOCK_SAMPLES);
    load_codes();
    start_all_channels();
    nav_in_gap_percent = 20;
    send_valid_commands("a START for every channel");
    nav_out_stall_percent = 10;
    random_offsets(offsets, 1'b0);
    align_lanes(offsets, epoch_time);
    expect_lane_progress(4'b1111, 8.0, "before the core reset");
    check_hresetn_write_back();

    // Reset in mid-traffic: a read is waiting on the bridge when it arrives.
    fork
      begin
        ahb_access(1'b0, REG_WEIGHTS, 32'h0, 3'd2, data, error);
        if (!error)
          fail($sformatf("read waiting on the bridge at the core reset ended OKAY with 0x%08h", data));
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(real'(random_range(200, 3500)) / 1000.0);
        core_rst_n = 1'b0;
      end
    join
    note("core reset asserted");

    // Commands offered during the reset must wait for it.
    restarted = '0;
    for (int c = 0; c < CHANNEL_SPAN; c += 3) begin
      plan[c].chip = 12'(GPS_CHIPS - 1 - random_range(0, 80));
      restarted[c] = channel_exists(c);
    end
    forget_channels();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (restarted[c])
        queue_start(c);
    nav_in_gap_percent = 0;

    ahb_expect_error(1'b0, REG_CTRL, 3'd2, "read during the core reset");
    ahb_expect_error(1'b1, REG_FALLBACK, 3'd2, "write during the core reset");
    ahb_expect_error(1'b1, REG_CODE_COMMAND, 3'd2, "code write during the core reset");
    ahb_expect(REG_BRIDGE, 32'd0, 32'd1, "BRIDGE during the core reset");
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the core reset");
    reset_cycles = random_range(60, 200);
    core_cycles(reset_cycles);

    // Release between edges; a register access in the first hclk cycle after.
    @(core_drive);
    #(real'(random_range(20, 300)) / 1000.0);
    core_rst_n = 1'b1;
    @(posedge hclk);
    ahb_access(1'b0, REG_CTRL, 32'h0, 3'd2, data, error);
    if (!error && data !== 32'd0)
      fail($sformatf("CTRL reads 0x%08h in the first cycle after the core reset", data));
    wait_core_ready();
    ahb_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after the core reset");
    ahb_expect(REG_WEIGHTS, 32'h0000_8080, 32'h0000_FFFF, "WEIGHTS after the core reset");
    ahb_expect(REG_FALLBACK, 32'h0000_4000, 32'h0000_FFFF, "FALLBACK after the core reset");
    ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after the core reset");
    check_core_reset_write_back();
    check_epoch_reset();
    send_valid_commands("STARTs offered across the core reset");
    if (words_received % 2 != 0)
      note("a half record was cut by the core reset");
    records_total = 0;

    // The controller forgets the alignment, so the lanes come back at the next PHY epoch.
    for (int k = 0; k < 4; k++)
      lane_records[k] = 0;
    wait_common_epoch(1, 30);
    wait_joined(4'b1111, 100);
    check_epoch_times(4'b1111, 0, epoch_time);
    expect_lane_progress(4'b1111, 16.0, "after the core reset");

    // AHB resets while the lanes run, then fresh drops under the stale write-back
    check_ahb_resets();
    wait_blocks(2.0);
    check_fresh_count_write_back();
    expect_register_zero(REG_LANE_ERROR, "LANE_ERROR");
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS");
    note($sformatf("%0d records from %0d restarted channels after the reset", records_total, $countones(restarted)));
  endtask

  // TEST: LANE RESET AND LANE FAULTS

  // Moves a lane's epoch flags so that its next one comes the given words after the reference lane's next one.
  // A lane reset or a stopped clock stands for a PHY relock, which may shift the lane against the others.
  function automatic void slip_epoch(int lane, int reference, int words);
    longint reference_next;
    reference_next = phy_epoch_first[reference] + EPOCH_POPS;
    while (reference_next <= phy_index[reference])
      reference_next += EPOCH_POPS;
    phy_epoch_first[lane] = phy_index[lane] + (reference_next - phy_index[reference]) + longint'(words) - EPOCH_POPS;
  endfunction

  function automatic void shuffle_lanes(output int order [4]);
    int pick;
    int swap;
    for (int k = 0; k < 4; k++)
      order[k] = k;
    for (int k = 3; k > 0; k--) begin
      pick = random_range(0, k);
      swap = order[k];
      order[k] = order[pick];
      order[pick] = swap;
    end
  endfunction

  task automatic expect_joined(input bit [3:0] lanes, input string when);
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    if (status[3:0] !== lanes)
      fail($sformatf("lanes joined %b %s, expected %b", status[3:0], when, lanes));
  endtask

  // One millisecond: every rejoin happens at the next common epoch.
  //   stopped: its clock stops while all four are joined; it comes back lagging.
  //   reset:   lane_rst_n while joined; it comes back leading.
  //   spurious: an extra epoch flag; it comes back at its own offset, 5 words ahead.
  //   steady:  the last joined lane; its epoch flag is missing at the common epoch.
  task automatic test_lanes();
    int order [4];
    int offsets [4];
    int stopped;
    int reset;
    int spurious;
    int steady;
    int lead;
    int lag;
    bit [3:0] joined;
    logic [31:0] epoch_time;
    logic [31:0] new_time;
    logic [31:0] times [4];
    logic [31:0] data;
    logic [15:0] errors;

    power_up();
    configure_loop(1'b0, 1'b1);
    plan_fast_channels();
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        mark_channel_codes(c, 1400 * BLOCK_SAMPLES);
    load_codes();
    start_all_channels();
    send_valid_commands("a START for every channel");
    nav_out_stall_percent = 10;

    shuffle_lanes(order);
    stopped = order[0];
    reset = order[1];
    spurious = order[2];
    steady = order[3];
    // The leading lane's FIFO holds its lead plus the hold for the lagging one, so the two share 21 words.
    if (!$value$plusargs("lead=%d", lead))
      lead = random_range(0, 1) ? 16 : 5;
    lag = 21 - lead;
    offsets[steady] = 16;
    offsets[spurious] = 11;
    offsets[stopped] = random_range(0, 16);
    offsets[reset] = random_range(0, 16);
    note($sformatf("clock stop on lane %0d (back %0d words behind), reset of lane %0d (back %0d words ahead), spurious epoch on lane %0d, missing epoch on lane %0d",
                   stopped, lag, reset, lead, spurious, steady));
    align_lanes(offsets, epoch_time);
    expect_lane_progress(4'b1111, 6.0, "before the faults");

    // Stopped PHY clock: dropped once another joined lane holds 24 words
    joined = 4'b1111 & ~(4'b1 << stopped);
    for (int c = 0; c < CHANNEL_SPAN; c++)
      channel_may_be_invalid[c] = partition_of(c) == stopped;
    lane_running[stopped] = 1'b0;
    expect_lane_progress(joined, 8.0, "after a lane clock stopped");
    expect_joined(joined, "after a lane clock stopped");
    errors = 16'(1 << (8 + stopped));
    ahb_expect(REG_LANE_ERROR, 32'(errors), 32'h0000_FFFF, "LANE_ERROR after a clock stop");
    slip_epoch(stopped, steady, lag);
    start_lane_clock(stopped);

    // Lane reset: out of the joined set without a flag
    joined = joined & ~(4'b1 << reset);
    for (int c = 0; c < CHANNEL_SPAN; c++)
      channel_may_be_invalid[c] = channel_may_be_invalid[c] || partition_of(c) == reset;
    #(real'(random_range(0, 12000)) / 1000.0);
    lane_rst_n[reset] = 1'b0;
    #(LANE_PERIOD * real'(random_range(6, 20)));
    slip_epoch(reset, steady, -lead);
    #(real'(random_range(0, 12000)) / 1000.0);
    lane_rst_n[reset] = 1'b1;
    expect_lane_progress(joined, 8.0, "while a lane comes back from reset");
    expect_joined(joined, "after a lane reset");
    ahb_expect(REG_LANE_ERROR, 32'(errors), 32'h0000_FFFF, "LANE_ERROR after a lane reset");

    // Spurious epoch flag
    joined = joined & ~(4'b1 << spurious);
    for (int c = 0; c < CHANNEL_SPAN; c++)
      channel_may_be_invalid[c] = channel_may_be_invalid[c] || partition_of(c) == spurious;
    phy_spurious_index[spurious] = phy_index[spurious] + 20;
    expect_lane_progress(joined, 8.0, "after a spurious epoch flag");
    expect_joined(joined, "after a spurious epoch flag");
    errors = errors | 16'(1 << spurious);
    ahb_expect(REG_LANE_ERROR, 32'(errors), 32'h0000_FFFF, "LANE_ERROR after a spurious epoch flag");

    // Common epoch: the steady lane misses its flag while the other three rejoin.
    phy_drop_index[steady] = phy_epoch_first[steady] + EPOCH_POPS;
    for (int c = 0; c < CHANNEL_SPAN; c++)
      channel_may_be_invalid[c] = 1'b1;
    wait_common_epoch(1, 30);
    joined = 4'b1111 & ~(4'b1 << steady);
    wait_joined(joined, 50);
    check_epoch_times(joined, epoch_time, new_time);
    read_epoch_times(times);
    if (times[steady] !== epoch_time)
      fail($sformatf("EPOCH_TIME%0d = %0d moved although its epoch flag was missing", steady, times[steady]));
    errors = errors | 16'(1 << steady);
    ahb_expect(REG_LANE_ERROR, 32'(errors), 32'h0000_FFFF, "LANE_ERROR after the missing epoch flag");
    rejoin_time = $realtime;
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      channel_rejoined[c] = joined[partition_of(c)];
      channel_may_be_invalid[c] = partition_of(c) == steady;
    end
    expect_lane_progress(joined, 8.0, "after the rejoin");
    ahb_read(REG_BLOCK_COUNT, data);
    note($sformatf("%0d blocks, %0d records, %0d invalid", data, records_total, records_invalid));

    // PHY clocks beyond their rate: blocks come faster than the engines run them.
    ahb_write(REG_LANE_ERROR, 32'h0000_FFFF);
    expect_register_zero(REG_LANE_ERROR, "LANE_ERROR after clearing");
    for (int c = 0; c < CHANNEL_SPAN; c++)
      channel_may_be_invalid[c] = 1'b1;
    for (int k = 0; k < 4; k++)
      lane_half[k] = 3.0;
    #(6.0 * 64.0 * 24.0);
    ahb_read(REG_LANE_ERROR, data);
    if (data[15:12] !== 4'b1111)
      fail($sformatf("LANE_ERROR 0x%04h with blocks faster than the engines, expected every overrun bit", data[15:0]));
  endtask

  // TEST: CHANNELS

  // The channels of slot s run at about 0.75 chip a sample, with their first epoch in block first_block + s.
  // Every engine of every partition gets the same channel in a slot, so their records must agree.
  function automatic void plan_identical_lanes(int first_block);
    longint step;
    longint position;
    int c;
    for (int s = 0; s < LANE_CHANNELS; s++) begin
      step = 64'd3221225472 + longint'((s % SLOTS) * 97);
      position = (longint'(GPS_CHIPS) << 32) - longint'((first_block + s % SLOTS) * BLOCK_SAMPLES + 20) * step;
      for (int lane = 0; lane < 4; lane++) begin
        c = channel_of(lane, s);
        plan[c].system = 1'b0;
        plan[c].boc = 1'b0;
        plan[c].prn = 6'(s % SLOTS % 4);
        plan[c].spacing = 8'(64 + 3 * (s % SLOTS));
        plan[c].chip = 12'(position >> 32);
        plan[c].code_phase = position[31:0];
        plan[c].code_frequency = step[31:0];
        plan[c].carrier_frequency = 32'((s % SLOTS) * 40009);
        plan[c].carrier_phase = 32'(s % SLOTS) << 26;
      end
    end
  endfunction

  function automatic longint current_sample();
    return phy_index[0] - phy_epoch_first[0];
  endfunction

  // Block of the channel's first epoch at or after the given sample, with its START frequency
  function automatic longint next_epoch_block(int channel, longint sample);
    longint m;
    m = 1;
    while (epoch_sample(channel, m) < sample)
      m++;
    return epoch_sample(channel, m) / BLOCK_SAMPLES;
  endfunction

  // No channel of the slots outside the range has an epoch in the block.
  function automatic bit quiet_block(longint block, int first_slot, int last_slot);
    for (int slot = 0; slot < SLOTS; slot++)
      if ((slot < first_slot || slot > last_slot) && next_epoch_block(channel_of(0, slot), block * BLOCK_SAMPLES) == block)
        return 1'b0;
    return 1'b1;
  endfunction

  // The engine whose dump leaves first in each partition and group of slots
  function automatic int leading_engine(int lane, int group);
    return (2 * ENGINES - 1 - lane % ENGINES - group) % ENGINES;
  endfunction

  // A new run of the channel from the next block, with its epoch on the given sample of the run
  task automatic queue_restart_at(input int channel, input longint sample);
    longint position;
    position = (longint'(GPS_CHIPS) << 32) - sample * longint'(plan[channel].code_frequency);
    plan[channel].chip = 12'(position >> 32);
    plan[channel].code_phase = position[31:0];
    queue_start(channel);
    channel_switching[channel] = 1'b1;
  endtask

  task automatic queue_stop(input int channel);
    command_queue.push_back({4'd2, 7'(channel), 53'd0} | channel_bit7(channel));
    channel_stopped[channel] = 1'b1;
  endtask

  // Waits until the write-back of a slot of a block has ended, with margin, when no block stalls.
  task automatic wait_slot_end(input longint block, input int slot);
    for (int k = 0; k < 4; k++)
      wait (phy_index[k] > phy_epoch_first[k] + (block + 1) * BLOCK_SAMPLES - 1);
    core_cycles(STOP_DELAY + (slot + 1) * SLOT_CYCLES);
  endtask

  // Every lane gets the same samples and every engine the same channel in a slot, so the records of a slot
  // must agree across the joined lanes and the engines, from the first dump on. Then one slot's dumps are
  // met by STOPs on their way to the loop engine, a third of the channels stop, a third restart and
  // lane 0 goes down, after which all of its dumps must carry the invalid flag.
  task automatic test_channels();
    int offsets [4];
    logic [31:0] epoch_time;
    logic [31:0] data;
    int previous [CHANNEL_SPAN];
    logic [31:0] discarded;
    logic [31:0] discarded_before;
    int held_records;
    int first_slot;
    int slot;
    int stopped_slot;
    longint block;
    longint dump_block;
    int c;

    for (int k = 1; k < 4; k++)
      phy_noise[k] = phy_noise[0];
    power_up();
    configure_loop(1'b0, 1'b1);
    plan_identical_lanes(3);
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        mark_channel_codes(c, 80 * BLOCK_SAMPLES);
    load_codes();
    start_all_channels();
    send_valid_commands("a START for every channel");
    nav_out_stall_percent = 10;
    lanes_identical = 1'b1;
    foreach (offsets[k])
      offsets[k] = 4;
    align_lanes(offsets, epoch_time);

    // Identical lanes
    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
    wait_blocks(real'(LANE_CHANNELS + 4));
    ahb_expect(REG_BLOCK_CYCLES, BLOCK_CYCLES, 32'h0000_03FF, "BLOCK_CYCLES without stalls");
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c) && channel_records[c] == 0)
        fail($sformatf("no record of channel %0d from the identical lanes", c));
    note($sformatf("%0d records compared across lanes", lane_comparisons));
    if (lane_comparisons < 3 * LANE_CHANNELS)
      fail($sformatf("only %0d records compared across lanes", lane_comparisons));

    // One slot's dumps in flight. The channels of slot u in every partition are started again so that all
    // of them dump at the end of one later block, and those of slot u + 1 are stopped, each between two
    // runs of its slot. The loop engine takes one of these dumps every 5 cycles, so STOPs sent as slot u
    // ends meet some of them on their way and discard them. Slot u + 1 runs nothing, so the held dumps must
    // not stall the engines either.
    first_slot = random_range(2, SLOTS - 4);
    nav_in_gap_percent = 0;
    dump_block = current_sample() / BLOCK_SAMPLES + (ENGINES > 4 ? 16 : 12);
    stopped_slot = 0;
    while (stopped_slot == 0) begin
      for (int k = 0; k < SLOTS - 5; k++) begin
        slot = 2 + (first_slot - 2 + k) % (SLOTS - 5);
        if (stopped_slot == 0 && quiet_block(dump_block, slot - 2, slot))
          stopped_slot = slot;
      end
      if (stopped_slot == 0)
        dump_block++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      block = current_sample() / BLOCK_SAMPLES + 1;
      if (block + 2 > dump_block)
        fail($sformatf("the STARTs for lane %0d came too late for block %0d", lane, dump_block));

      // A command must reach its channel after the slot's run in this block and before its prefetch in the
      // next, so the commands go out in slot order. The leading engine dumps on sample 62 and takes the
      // partition's dump credit, so the dumps of the other engines, on sample 63, are still held when the
      // stopped slot starts. Each engine keeps the context of slot u - 1 in its prefetch buffer for the
      // stopped slot, and that context reaches its epoch on sample 0 of the next block. An engine that ran
      // it in the stopped slot would reach the epoch on its first sample and stall behind its held dump.
      wait_slot_end(block, stopped_slot - 2);
      for (int e = 0; e < ENGINES; e++)
        queue_restart_at(channel_of(lane, e * SLOTS + stopped_slot - 2), (dump_block - block) * BLOCK_SAMPLES);
      for (int e = 0; e < ENGINES; e++)
        queue_restart_at(channel_of(lane, e * SLOTS + stopped_slot - 1),
                         (dump_block - block) * BLOCK_SAMPLES - (e == leading_engine(lane, 0) ? 2 : 1));
      for (int e = 0; e < ENGINES; e++)
        queue_stop(channel_of(lane, e * SLOTS + stopped_slot));
      send_commands();

      // The same three slots later for the leading engine, behind another engine's dump, from the next block
      block++;
      wait_slot_end(block, stopped_slot + 3);
      c = channel_of(lane, leading_engine(lane, 0) * SLOTS + stopped_slot);
      queue_restart_at(c + 1, (dump_block - block) * BLOCK_SAMPLES);
      queue_restart_at(c + 2, (dump_block - block) * BLOCK_SAMPLES - 1);
      queue_restart_at(channel_of(lane, leading_engine(lane, 1) * SLOTS + stopped_slot + 2), (dump_block - block) * BLOCK_SAMPLES - 2);
      queue_stop(c + 3);
      send_commands();
    end
    send_valid_commands($sformatf("STARTs of slots %0d to %0d and STOPs of slots %0d and %0d", stopped_slot - 2,
                                  stopped_slot + 2, stopped_slot, stopped_slot + 3));
    ahb_read(REG_DISCARDED_DUMPS, discarded_before);

    // The STOPs go out in the reverse order of the dumps in each partition, after the leading engine's.
    wait_slot_end(dump_block, stopped_slot - 1);
    for (int k = 1; k <= ENGINES; k++)
      for (int lane = 3; lane >= 0; lane--)
        queue_stop(channel_of(lane, (leading_engine(lane, 0) + ENGINES - k) % ENGINES * SLOTS + stopped_slot - 1));
    send_valid_commands($sformatf("STOPs after the dumps of slot %0d in block %0d", stopped_slot - 1, dump_block));

    // The STOPs landed after the write-back, so each of these dumps either gave its record or was discarded,
    // whatever the pace of the command unit.
    core_cycles(200);
    ahb_read(REG_DISCARDED_DUMPS, discarded);
    discarded -= discarded_before;
    held_records = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int e = 0; e < ENGINES; e++)
        held_records += channel_records[channel_of(lane, e * SLOTS + stopped_slot - 1)];
    note($sformatf("%0d dumps of slot %0d in block %0d: %0d records, %0d discarded by the STOPs", 4 * ENGINES,
                   stopped_slot - 1, dump_block, held_records, discarded));
    if (held_records + int'(discarded) != 4 * ENGINES)
      fail($sformatf("%0d records and %0d discarded of the %0d dumps of slot %0d in block %0d", held_records, discarded,
                     4 * ENGINES, stopped_slot - 1, dump_block));
    if (discarded == 0)
      fail($sformatf("no dump of slot %0d discarded by the STOPs that followed them", stopped_slot - 1));
    // The dump block has ended and the next one, with the first epochs of the new runs, has not.
    for (int k = 0; k < 4; k++)
      wait (phy_index[k] > phy_epoch_first[k] + (dump_block + 2) * BLOCK_SAMPLES - 4);
    ahb_expect(REG_BLOCK_CYCLES, BLOCK_CYCLES, 32'h0000_03FF,
               $sformatf("BLOCK_CYCLES with slots %0d and %0d stopped behind held dumps and a context at its epoch",
                         stopped_slot, stopped_slot + 3));

    // Stops and restarts, the same local channels in every lane
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      if (!channel_exists(c) || channel_stopped[c])
        continue;
      if (local_of(c) % 3 == 0) begin
        command_queue.push_back({4'd2, 7'(c), 53'd0} | channel_bit7(c));
        channel_stopped[c] = 1'b1;
      end else if (local_of(c) % 3 == 1) begin
        plan[c].chip = 12'((int'(plan[c].chip) + 100) % GPS_CHIPS);
        queue_start(c);
        channel_switching[c] = 1'b1;
      end
    end
    send_valid_commands("STOPs and restarts");
    wait_blocks(3.0);
    stops_settled = 1'b1;
    for (int c = 0; c < CHANNEL_SPAN; c++)
      channel_switching[c] = 1'b0;
    for (int c = 0; c < CHANNEL_SPAN; c++)
      previous[c] = channel_records[c];
    ahb_read(REG_DISCARDED_DUMPS, discarded);
    wait_blocks(real'(LANE_CHANNELS));
    ahb_expect(REG_DISCARDED_DUMPS, discarded, 32'hFFFF_FFFF, "DISCARDED_DUMPS once the STOPs and restarts had landed");
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c) && !channel_stopped[c] && channel_records[c] == previous[c])
        fail($sformatf("no record of %s channel %0d after the STOPs", local_of(c) % 3 == 1 ? "restarted" : "running", c));
    // Only a dump in flight when its channel's command landed may be discarded, and a write subtracts.
    ahb_read(REG_DISCARDED_DUMPS, data);
    note($sformatf("%0d dumps discarded around the STOPs and restarts", data));
    if (data > 32'(2 * existing_channels() / 3 + 4 * ENGINES + 4))
      fail($sformatf("DISCARDED_DUMPS %0d after the STOPs and restarts", data));
    check_counter_writes(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS", 1'b0);

    // Lane 0 down: its partition writes zeros and marks every block invalid.
    compare_lanes = 4'b1110;
    for (int c = 0; c < CHANNEL_STRIDE; c++)
      channel_may_be_invalid[c] = 1'b1;
    lane_rst_n[0] = 1'b0;
    wait_blocks(2.0);
    invalid_required[0] = 1'b1;
    wait_blocks(real'(LANE_CHANNELS + 2));
    for (int e = 0; e < ENGINES; e++)
      if (invalid_by_engine[0][e] == 0)
        fail($sformatf("no invalid record from engine %0d of lane 0 while it was down", e));
    ahb_read(REG_STATUS, data);
    if (data[3:0] !== 4'b1110)
      fail($sformatf("STATUS shows lanes joined %b with lane 0 in reset", data[3:0]));
    stop_lanes();
    core_cycles(3000);
    wait_records_quiet(1500, 20000);
    note($sformatf("%0d records, %0d invalid, %0d compared across lanes", records_total, records_invalid, lane_comparisons));
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS");
  endtask

  // TEST: RESTART

  // GPS channels at the nominal code rate, far enough from the code end that none dumps in the run.
  function automatic void plan_quiet_channel(int channel);
    plan[channel].system = 1'b0;
    plan[channel].boc = 1'b0;
    plan[channel].prn = 6'(channel % 32);
    plan[channel].spacing = 8'(random_range(32, 128));
    plan[channel].chip = 12'(random_range(200, 900));
    plan[channel].code_phase = random32();
    plan[channel].code_frequency = NOMINAL_CODE_FREQUENCY + 32'(random_range(-170, 170));
    plan[channel].carrier_frequency = 32'(random_range(-262000, 262000));
    plan[channel].carrier_phase = random32();
  endfunction

  function automatic void plan_quiet_channels();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      plan_quiet_channel(c);
  endfunction

  // Chip 0 with a phase below the code frequency puts the epoch on the channel's first sample, so the
  // first dump of the new run holds the START's cleared accumulators wherever the START lands.
  task automatic queue_restart(input int channel);
    plan[channel].chip = 12'd0;
    plan[channel].code_phase = 32'(random_range(0, 1000));
    plan[channel].carrier_phase = random32();
    queue_start(channel);
    channel_switching[channel] = 1'b1;
    expect_zero_dump[channel] = 1'b1;
  endtask

  task automatic expect_restart_records(input string when);
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (expect_zero_dump[c])
        fail($sformatf("no record of the new run of channel %0d %s", c, when));
  endtask

  // Partition p has its back-to-back dumps in slots 2p and 2p + 1, in block STALL_BLOCK + 8p after the
  // first STARTs. Its channels of those slots are never restarted before then.
  localparam int STALL_BLOCK = 56;

  function automatic int stall_block(int partition);
    return STALL_BLOCK + 8 * partition;
  endfunction

  function automatic bit stall_channel(int channel);
    return channel_exists(channel) && (local_of(channel) % SLOTS) / 2 == partition_of(channel);
  endfunction

  // Nominal code rate, with the epoch on the given sample of the channel's run.
  function automatic void plan_epoch(int channel, longint sample);
    longint step;
    longint position;
    step = longint'(NOMINAL_CODE_FREQUENCY) + longint'(random_range(-170, 170));
    position = (longint'(GPS_CHIPS) << 32) - sample * step + longint'(random_range(0, 1000));
    plan[channel].chip = 12'(position >> 32);
    plan[channel].code_phase = position[31:0];
    plan[channel].code_frequency = step[31:0];
  endfunction

  task automatic wait_block_count(input longint count, input string what);
    logic [31:0] blocks;
    ahb_read(REG_BLOCK_COUNT, blocks);
    for (int poll = 0; longint'(blocks) < count && poll < 400; poll++) begin
      core_cycles(100);
      ahb_read(REG_BLOCK_COUNT, blocks);
    end
    if (longint'(blocks) < count)
      fail($sformatf("BLOCK_COUNT %0d while waiting for %0d %s", blocks, count, what));
  endtask

  // A START that meets the prefetch of its channel delays the slot by two reads of the context at most.
  // The landing time of a START is not specified, so engine 1 of partition 0 sweeps a window of send times
  // around the end of the slot before.
  localparam int PREFETCH_DELAY = 22;
  localparam int PREFETCH_WINDOW = 16;
  localparam int PREFETCH_LEAD = -6;      // core cycles from the block's last PHY word to the window, less the slots

  // Restarts a quiet channel of the given slot so that the START reaches the partition near the end of the
  // slot before, in a block of its own, and returns BLOCK_CYCLES of that block. BLOCK_CYCLES must have
  // been cleared after the last block with a START.
  task automatic land_start(input int channel, input int slot, input int offset, output logic [31:0] cycles);
    longint block;
    longint launched;
    block = (current_sample() + 8) / BLOCK_SAMPLES;
    for (int k = 0; k < 4; k++)
      wait (phy_index[k] > phy_epoch_first[k] + (block + 1) * BLOCK_SAMPLES - 1);
    launched = core_cycle;
    core_cycles(PREFETCH_LEAD + slot * SLOT_CYCLES + offset);
    plan_quiet_channel(channel);
    queue_start(channel);
    channel_switching[channel] = 1'b1;
    send_commands();

    // The read waits for twice the allowed delay, so that a longer block is still seen.
    wait (core_cycle >= launched + STOP_DELAY + BLOCK_CYCLES + 2 * PREFETCH_DELAY);
    ahb_read(REG_BLOCK_CYCLES, cycles);
    ahb_write(REG_BLOCK_CYCLES, cycles);
    note($sformatf("START for channel %0d at offset %0d: BLOCK_CYCLES %0d", channel, offset, cycles[9:0]));
    if (cycles[9:0] > BLOCK_CYCLES + PREFETCH_DELAY)
      fail($sformatf("BLOCK_CYCLES %0d with a START for channel %0d meeting its prefetch, expected at most %0d",
                     cycles[9:0], channel, BLOCK_CYCLES + PREFETCH_DELAY));
  endtask

  // Every channel restarts at the nominal code rate with chip 1022 and a phase that puts chip 0 on sample 63
  // of its first block, with a phase below 200 there. DLL_GPS has KP 0xFFFF and KI 0, so where that dump's
  // code error is positive its update raises the code frequency by more than that phase for the next block.
  // No code step wraps the chip number into sample 0 of that block, so every channel gives one record only
  // until its next code period.
  localparam logic [31:0] LAST_SAMPLE_PHASE = 32'd912680563;   // 2^32 less 63 nominal code steps

  task automatic check_epoch_on_last_sample();
    int repeated;
    ahb_write(REG_PLL_GPS, 32'h0);
    ahb_write(REG_DLL_GPS, 32'h0000_FFFF);
    records_exact_frequencies = 1'b0;
    nav_in_gap_percent = 0;
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c)) begin
        plan[c].system = 1'b0;
        plan[c].boc = 1'b0;
        plan[c].chip = 12'd1022;
        plan[c].code_phase = LAST_SAMPLE_PHASE + 32'(random_range(0, 199));
        plan[c].code_frequency = NOMINAL_CODE_FREQUENCY;
        queue_start(c);
        channel_switching[c] = 1'b1;
      end
    send_valid_commands("STARTs with the epoch on the last sample of the first block");
    wait_blocks(6.0);
    repeated = 0;
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c) && channel_records[c] != 1) begin
        repeated++;
        fail($sformatf("channel %0d gave %0d records after its START with the epoch on the last sample of the first block, expected 1",
                       c, channel_records[c]));
      end
    note($sformatf("epoch on the last sample of the first block: %0d of %0d channels gave other than one record",
                   repeated, existing_channels()));
    configure_loop(1'b0, 1'b0);
  endtask

  // STARTs for running channels land at random points of their slots. Then, in each partition in turn,
  // every engine dumps on the last sample of one slot and on the first sample of the next. That is five
  // cycles apart, and the single dump credit lets one held dump leave in that time, so the other engines
  // must stall and BLOCK_CYCLES must show that partition's block. Then single STARTs land just before
  // their channel's slot, in blocks without dumps, and must not delay it beyond two reads of its context.
  // Last, every channel of each partition restarts at once.
  task automatic test_restart();
    int offsets [4];
    logic [31:0] epoch_time;
    logic [31:0] cycles;
    logic [31:0] first_block;
    logic [11:0] start_chip;
    longint block;
    longint sample;
    int restarts;
    int stalled [4];
    int shortest;
    int longest;
    int slot;
    int peak;
    int delayed;

    power_up();
    configure_loop(1'b0, 1'b0);
    plan_quiet_channels();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (stall_channel(c)) begin
        sample = BLOCK_SAMPLES * longint'(stall_block(partition_of(c))) + (local_of(c) % 2 == 0 ? BLOCK_SAMPLES - 1 : 0);
        plan_epoch(c, sample);
        if (epoch_sample(c, 1) != sample)
          fail($sformatf("channel %0d planned with its epoch at sample %0d, not %0d", c, epoch_sample(c, 1), sample));
      end
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c)) begin
        mark_channel_codes(c, 120 * BLOCK_SAMPLES);
        start_chip = plan[c].chip;
        plan[c].chip = 12'd0;
        mark_channel_codes(c, 120 * BLOCK_SAMPLES);
        plan[c].chip = start_chip;
      end
    load_codes();
    start_all_channels();
    send_valid_commands("a START for every channel");
    ahb_read(REG_BLOCK_COUNT, first_block);
    nav_out_stall_percent = 10;
    random_offsets(offsets, 1'b0);
    align_lanes(offsets, epoch_time);
    wait_blocks(2.0);

    // Restarts of running channels at random times
    restarts = 0;
    for (int round = 0; round < 7; round++) begin
      for (int c = 0; c < CHANNEL_SPAN; c++)
        if (channel_exists(c) && chance(30) && !stall_channel(c)) begin
          queue_restart(c);
          restarts++;
        end
      nav_in_gap_percent = random_range(0, 90);
      send_valid_commands("restarts of running channels");
      wait_blocks(3.0);
      expect_restart_records("after restarts at random times");
    end
    note($sformatf("%0d restarts of running channels, %0d first records checked", restarts, zero_dumps));

    // Each partition in turn has the longest block.
    nav_in_gap_percent = 0;
    for (int p = 0; p < 4; p++) begin
      block = longint'(first_block) + longint'(stall_block(p));
      ahb_read(REG_BLOCK_COUNT, cycles);
      if (longint'(cycles) > block - 2)
        fail($sformatf("BLOCK_COUNT %0d before the dumps of partition %0d planned in block %0d", cycles, p, block));
      wait_block_count(block - 2, $sformatf("before the dumps of partition %0d", p));
      ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
      wait_block_count(block, $sformatf("before the dumps of partition %0d", p));
      ahb_expect(REG_BLOCK_CYCLES, BLOCK_CYCLES, 32'h0000_03FF, "BLOCK_CYCLES with no dumps");
      wait_block_count(block + 2, $sformatf("after the dumps of partition %0d", p));
      ahb_read(REG_BLOCK_CYCLES, cycles);
      note($sformatf("partition %0d dumped back to back in block %0d: BLOCK_CYCLES %0d", p, block, cycles[9:0]));
      if (cycles[9:0] <= BLOCK_CYCLES)
        fail($sformatf("BLOCK_CYCLES %0d after back-to-back dumps in partition %0d, expected a stall", cycles[9:0], p));
      stalled[p] = int'(cycles[9:0]);
      for (int c = 0; c < CHANNEL_SPAN; c++)
        if (stall_channel(c) && partition_of(c) == p && channel_records[c] != 1)
          fail($sformatf("channel %0d gave %0d records by block %0d, expected 1", c, channel_records[c], block + 2));
    end

    // Every partition ran the same dumps against an idle loop engine, so the runs differ only by the phase
    // of the loop engine's frame against the block.
    shortest = stalled[0];
    longest = stalled[0];
    foreach (stalled[p]) begin
      shortest = stalled[p] < shortest ? stalled[p] : shortest;
      longest = stalled[p] > longest ? stalled[p] : longest;
    end
    if (longest - shortest > DUMP_INTERVAL - 1)
      fail($sformatf("stalled blocks of partitions 0 to 3 took %0d %0d %0d %0d cycles, more than a frame apart",
                     stalled[0], stalled[1], stalled[2], stalled[3]));

    // STARTs that meet a prefetch. Engine 1 of partition 0 takes one START a block over a window of
    // landing times, and every other engine then takes two just before the offset that delayed its slot most.
    nav_in_gap_percent = 0;
    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
    longest = 0;
    peak = 0;
    for (int offset = 0; offset < PREFETCH_WINDOW; offset++) begin
      slot = 1 + offset % (SLOTS - 1);
      land_start(channel_of(0, SLOTS + slot), slot, offset, cycles);
      if (int'(cycles[9:0]) > longest) begin
        longest = int'(cycles[9:0]);
        peak = offset;
      end
    end
    note($sformatf("STARTs met the prefetch of engine 1 in partition 0: longest block %0d cycles, at offset %0d",
                   longest, peak));
    if (longest < BLOCK_CYCLES + PREFETCH_DELAY - 4)
      fail($sformatf("no START met the prefetch in the last cycles before its slot: longest block %0d cycles", longest));
    for (int p = 0; p < 4; p++)
      for (int e = 0; e < ENGINES; e++) begin
        if (p == 0 && e == 1)
          continue;
        delayed = 0;
        for (int k = 0; k < 2; k++) begin
          slot = 1 + (p + e + k) % (SLOTS - 1);
          land_start(channel_of(p, SLOTS * e + slot), slot, peak - 1 - 2 * k, cycles);
          delayed += int'(cycles[9:0] > BLOCK_CYCLES);
        end
        if (delayed == 0)
          fail($sformatf("no START met the prefetch of engine %0d in partition %0d", e, p));
      end

    // Every channel of each partition
    ahb_write(REG_BLOCK_CYCLES, 32'hFFFF_FFFF);
    for (int p = 0; p < 4; p++) begin
      for (int slot = 0; slot < SLOTS; slot++)
        for (int e = 0; e < ENGINES; e++)
          queue_restart(channel_of(p, SLOTS * e + slot));
      send_valid_commands($sformatf("restarts of every channel of partition %0d", p));
      wait_blocks(3.0);
      expect_restart_records($sformatf("after the restart of partition %0d", p));
    end
    ahb_read(REG_BLOCK_CYCLES, cycles);
    note($sformatf("every partition restarted whole: BLOCK_CYCLES %0d", cycles[9:0]));
    check_epoch_on_last_sample();
    check_block_cycles_write_back();
    stop_lanes();
    core_cycles(3000);
    wait_records_quiet(1500, 20000);
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS");
    expect_register_zero(REG_LANE_ERROR, "LANE_ERROR");
  endtask

  // TEST: DROPOUT

  // Galileo channels on one satellite's codes at about one chip a sample, so that a dump comes every
  // 64 blocks. The channels of slot s have their first epoch in block 3 + s, in every engine of every
  // partition.
  function automatic void plan_galileo_lanes();
    longint step;
    longint position;
    int c;
    for (int s = 0; s < LANE_CHANNELS; s++) begin
      step = 64'hFF00_0000 + longint'((s % SLOTS) * 101);
      position = (longint'(GAL_CHIPS) << 32) - longint'((3 + s % SLOTS) * BLOCK_SAMPLES + 30) * step;
      for (int lane = 0; lane < 4; lane++) begin
        c = channel_of(lane, s);
        plan[c].system = 1'b1;
        plan[c].boc = 1'b1;
        plan[c].prn = 6'd0;
        plan[c].spacing = 8'(20 + 4 * (s % SLOTS));
        plan[c].chip = 12'(position >> 32);
        plan[c].code_phase = position[31:0];
        plan[c].code_frequency = step[31:0];
        plan[c].carrier_frequency = 32'((s % SLOTS) * 30011);
        plan[c].carrier_phase = 32'(s % SLOTS) << 27;
      end
    end
  endfunction

  // Lane 0 drops out between the first and second dumps of every channel, and lanes 1 to 3 follow a
  // little later, so that all four align again at once. No lane is joined for a while, so every second
  // dump spans that time and is invalid, in every partition, and must still count and advance the
  // secondary index. With FALLBACK at 0 the carrier error is the pilot angle, whose sign follows the
  // index, so the third dumps of every lane must agree.
  task automatic test_dropout();
    int offsets [4];
    int index [SLOTS];
    logic [31:0] epoch_time;
    logic [31:0] data;

    for (int k = 1; k < 4; k++)
      phy_noise[k] = phy_noise[0];
    power_up();
    configure_loop(1'b0, 1'b1);
    ahb_write(REG_FALLBACK, 32'h0);
    foreach (index[s])
      index[s] = random_range(0, 24);
    plan_galileo_lanes();
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        mark_channel_codes(c, 200 * BLOCK_SAMPLES);
    load_codes();
    start_all_channels();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        queue_secondary(c, index[local_of(c) % SLOTS]);
    send_valid_commands("STARTs and SECONDARYs");
    nav_out_stall_percent = 10;
    lanes_identical = 1'b1;
    compare_valid_only = 1'b1;
    foreach (offsets[k])
      offsets[k] = 4;
    align_lanes(offsets, epoch_time);

    // First dumps
    wait_blocks(real'(SLOTS + 24));
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c) && channel_records[c] != 1)
        fail($sformatf("channel %0d gave %0d records before the dropout, expected 1", c, channel_records[c]));

    // Lane 0 out for about two blocks, then the others
    for (int c = 0; c < CHANNEL_SPAN; c++)
      channel_may_be_invalid[c] = 1'b1;
    lane_rst_n[0] = 1'b0;
    #(LANE_PERIOD * 150.0);
    for (int k = 1; k < 4; k++)
      lane_rst_n[k] = 1'b0;
    #(LANE_PERIOD * 20.0);
    for (int k = 0; k < 4; k++)
      lane_rst_n[k] = 1'b1;
    #(LANE_PERIOD * 20.0);
    ahb_read(REG_STATUS, data);
    if (data[3:0] !== 4'b0000)
      fail($sformatf("STATUS shows lanes joined %b with every lane out", data[3:0]));
    align_lanes(offsets, epoch_time);

    // Second and third dumps
    wait_blocks(real'(2 * 64 + 8));
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      if (!channel_exists(c))
        continue;
      if (channel_records[c] != 3)
        fail($sformatf("channel %0d gave %0d records, expected 3", c, channel_records[c]));
      if (invalid_by_channel[c] != 1)
        fail($sformatf("channel %0d gave %0d invalid records across the time with no lane joined, expected 1", c,
                       invalid_by_channel[c]));
    end
    stop_lanes();
    core_cycles(3000);
    wait_records_quiet(1500, 20000);
    note($sformatf("%0d records, %0d invalid, %0d compared across lanes and engines", records_total, records_invalid,
                   lane_comparisons));
    // The first and third records of a slot are compared, each against the first of them to arrive.
    if (lane_comparisons < 2 * (existing_channels() - SLOTS))
      fail($sformatf("only %0d records compared across lanes and engines", lane_comparisons));
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS");
    expect_register_zero(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS");
  endtask

  // TEST: LINK

  task automatic test_link();
    int offsets [4];
    logic [31:0] epoch_time;
    logic [31:0] lost;
    logic [31:0] data;
    int delivered;

    power_up();
    configure_loop(1'b0, 1'b1);
    for (int c = 0; c < CHANNEL_SPAN; c++) begin
      plan[c].system = 1'b0;
      plan[c].boc = 1'b0;
      plan[c].prn = 6'(c % 2);
      plan[c].spacing = 8'd128;
      plan[c].chip = 12'd0;
      plan[c].code_phase = 32'(c);
      plan[c].code_frequency = FAST_CODE_FREQUENCY + 32'(c * 1031);
      plan[c].carrier_frequency = 32'(c * 70001) ^ random32() & 32'h00FF_0000;
      plan[c].carrier_phase = random32();
    end
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        mark_channel_codes(c, 20 * BLOCK_SAMPLES);
    load_codes();

    // Commands with stalls and back-to-back runs
    start_all_channels();
    nav_in_gap_percent = 40;
    send_valid_commands("STARTs with stalls");

    // Every channel dumps in block 0 while the link is held off, so the queue overflows.
    nav_out_hold = 1'b1;
    random_offsets(offsets, 1'b0);
    align_lanes(offsets, epoch_time);
    wait_blocks(4.0);
    if (words_received != 0)
      fail($sformatf("%0d words taken while nav_out_ready was low", words_received));
    nav_out_hold = 1'b0;
    nav_out_stall_percent = 30;
    wait_records_quiet(500, 20000);
    ahb_read(REG_LOST_RECORDS, lost);
    delivered = records_total;
    note($sformatf("%0d records delivered, %0d lost", delivered, lost));
    if (delivered + int'(lost) != existing_channels())
      fail($sformatf("%0d records delivered and %0d lost of %0d dumps", delivered, lost, existing_channels()));
    if (lost == 0)
      fail("the held link lost no records");
    if (delivered < 64)
      fail($sformatf("only %0d records delivered from a 64-record queue", delivered));
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_records[c] > 1)
        fail($sformatf("channel %0d gave %0d records from one dump", c, channel_records[c]));
    if (words_received % 2 != 0)
      fail("a half record came out of the link");
    check_counter_writes(REG_LOST_RECORDS, "LOST_RECORDS", 1'b1);
    count_lost_records();
    count_discarded_dumps();

    // Back-to-back command words that set the command error, then a clean burst of STOPs
    nav_in_gap_percent = 0;
    command_queue.push_back(64'hF000_0000_0000_0000);
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        command_queue.push_back({4'd2, 7'(c), 53'd0} | channel_bit7(c));
    send_commands();
    ahb_read(REG_STATUS, data);
    if (data[9] !== 1'b1)
      fail("an unknown opcode left STATUS.command_error clear");
    stop_lanes();
  endtask

  // TEST: REGISTERS

  task automatic check_read_write(input logic [15:0] address, input logic [31:0] mask, input string name);
    logic [31:0] value;
    value = random32();
    ahb_write(address, value);
    ahb_expect(address, value, mask, name);
    ahb_write(address, ~value);
    ahb_expect(address, ~value, mask, name);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [15:0] unmapped [14];
    logic [31:0] epoch_time;
    int offsets [4];
    longint cycles_before;
    longint cycles_between;
    longint cycles_after;

    // AHB alone first: the core stays in reset.
    for (int k = 0; k < 4; k++)
      start_lane_clock(k);
    ahb_cycles(4);
    #0.7;
    hresetn = 1'b1;
    hresetn_rise_time = $realtime;
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    ahb_expect(REG_BRIDGE, 32'd0, 32'd1, "BRIDGE with the core in reset");
    ahb_expect_error(1'b0, REG_STATUS, 3'd2, "read with the core in reset");
    ahb_expect_error(1'b1, REG_CTRL, 3'd2, "write with the core in reset");
    check_first_cycles(1'b0);

    core_cycles(5);
    #0.2;
    core_rst_n = 1'b1;
    wait_core_ready();

    // Reset values, lanes still in reset
    ahb_expect(REG_CTRL, 32'h0, 32'h0000_0001, "CTRL reset value");
    ahb_expect(REG_STATUS, 32'h0, 32'h0000_03FF, "STATUS reset value");
    ahb_expect(REG_LANE_ERROR, 32'h0, 32'h0000_FFFF, "LANE_ERROR reset value");
    ahb_expect(REG_FALLBACK, 32'h0000_4000, 32'h0000_FFFF, "FALLBACK reset value");
    ahb_expect(REG_WEIGHTS, 32'h0000_8080, 32'h0000_FFFF, "WEIGHTS reset value");
    ahb_expect(REG_PLL_GPS, 32'h0, 32'hFFFF_FFFF, "PLL_GPS reset value");
    ahb_expect(REG_PLL_GAL, 32'h0, 32'hFFFF_FFFF, "PLL_GAL reset value");
    ahb_expect(REG_DLL_GPS, 32'h0, 32'hFFFF_FFFF, "DLL_GPS reset value");
    ahb_expect(REG_DLL_GAL, 32'h0, 32'hFFFF_FFFF, "DLL_GAL reset value");
    ahb_expect(REG_LOST_RECORDS, 32'h0, 32'hFFFF_FFFF, "LOST_RECORDS reset value");
    ahb_expect(REG_DISCARDED_DUMPS, 32'h0, 32'hFFFF_FFFF, "DISCARDED_DUMPS reset value");
    ahb_expect(REG_BLOCK_CYCLES, 32'h0, 32'h0000_03FF, "BLOCK_CYCLES reset value");
    ahb_expect(REG_BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT reset value");
    for (int k = 0; k < 4; k++)
      ahb_expect(16'(REG_EPOCH_TIME0 + 4 * k), 32'h0, 32'hFFFF_FFFF, $sformatf("EPOCH_TIME%0d reset value", k));
    ahb_expect(REG_CODE_SELECT, 32'h0, 32'h0000_FF03, "CODE_SELECT reset value");
    for (int i = 0; i < 8; i++)
      ahb_expect(16'(REG_CODE_DATA0 + 4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("CODE_DATA%0d reset value", i));

    // Free-running cycle count
    cycles_before = core_cycle;
    ahb_read(REG_CYCLE_COUNT, first);
    cycles_between = core_cycle;
    core_cycles(500);
    cycles_after = core_cycle;
    ahb_read(REG_CYCLE_COUNT, second);
    if (second - first < 32'(cycles_after - cycles_between) || second - first > 32'(core_cycle - cycles_before))
      fail($sformatf("CYCLE_COUNT went from %0d to %0d over %0d to %0d cycles", first, second,
                     cycles_after - cycles_between, core_cycle - cycles_before));

    // Read and write
    check_read_write(REG_CTRL, 32'h0000_0001, "CTRL");
    check_read_write(REG_FALLBACK, 32'h0000_FFFF, "FALLBACK");
    check_read_write(REG_WEIGHTS, 32'h0000_FFFF, "WEIGHTS");
    check_read_write(REG_PLL_GPS, 32'hFFFF_FFFF, "PLL_GPS");
    check_read_write(REG_PLL_GAL, 32'hFFFF_FFFF, "PLL_GAL");
    check_read_write(REG_DLL_GPS, 32'hFFFF_FFFF, "DLL_GPS");
    check_read_write(REG_DLL_GAL, 32'hFFFF_FFFF, "DLL_GAL");
    check_read_write(REG_CODE_SELECT, 32'h0000_FF03, "CODE_SELECT");
    for (int i = 0; i < 8; i++)
      check_read_write(16'(REG_CODE_DATA0 + 4 * i), 32'hFFFF_FFFF, $sformatf("CODE_DATA%0d", i));
    configure_loop(1'b0, 1'b1);

    // Pipelined transfers: a write then reads of it back to back
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    ahb_queue.push_back({1'b1, 3'd2, REG_PLL_GAL, 32'h1357_9BDF});
    ahb_queue.push_back({1'b0, 3'd2, REG_PLL_GAL, 32'h0});
    ahb_queue.push_back({1'b1, 3'd2, REG_DLL_GAL, 32'h2468_ACE0});
    ahb_queue.push_back({1'b0, 3'd2, REG_ID, 32'h0});
    ahb_queue.push_back({1'b0, 3'd2, REG_DLL_GAL, 32'h0});
    ahb_execute();
    if (ahb_result_data.size() != 5 || ahb_result_data[1] !== 32'h1357_9BDF || ahb_result_data[3] !== ID_VALUE
        || ahb_result_data[4] !== 32'h2468_ACE0)
      fail($sformatf("pipelined AHB transfers returned %0d words: %h %h %h", ahb_result_data.size(),
                     ahb_result_data[1], ahb_result_data[3], ahb_result_data[4]));
    ahb_queue.delete();
    ahb_busy = 1'b0;

    // Sizes other than a word end with ERROR and write nothing.
    ahb_write(REG_FALLBACK, 32'h0000_2222);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_expect_error(1'b1, REG_FALLBACK, 3'(size), "write of a wrong size");
      ahb_expect_error(1'b0, REG_FALLBACK, 3'(size), "read of a wrong size");
      ahb_expect_error(1'b0, REG_ID, 3'(size), "read of a wrong size");
    end
    ahb_expect(REG_FALLBACK, 32'h0000_2222, 32'h0000_FFFF, "FALLBACK after writes of wrong sizes");

    // Unmapped addresses
    unmapped = '{16'h0008, 16'h00FC, 16'h0138, 16'h013C, 16'h0150, 16'h01FC, 16'h0208, 16'h021C,
                 16'h0240, 16'h0300, 16'h1000, 16'h4104, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped address 0x%04h", unmapped[i]));
    end

    // Command error: sticky, write 1 clears
    command_queue.push_back(64'h0123_4567_89AB_CDEF);
    send_commands();
    core_cycles(50);
    ahb_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS.command_error after an unknown opcode");
    ahb_write(REG_STATUS, 32'h0);
    ahb_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS.command_error after writing 0");
    ahb_write(REG_STATUS, 32'h0000_0200);
    ahb_expect(REG_STATUS, 32'h0, 32'h0000_0200, "STATUS.command_error after writing 1");

    // A START reads its chip window when it is taken, so its codes are written first.
    plan[5] = '0;
    plan[5].prn = 6'd3;
    plan[5].chip = 12'd100;
    plan[5].code_frequency = NOMINAL_CODE_FREQUENCY;
    plan[6] = plan[5];
    plan[6].system = 1'b1;
    plan[6].boc = 1'b1;
    fill_code_images();
    clear_code_needs();
    mark_channel_codes(5, 0);
    mark_channel_codes(6, 0);
    load_codes();
    command_queue.push_back({4'd1, 7'd5, 1'b0, 6'd3, 8'd128, 1'b0, 12'd100, 25'd0});
    command_queue.push_back({NOMINAL_CODE_FREQUENCY, 32'd0});
    command_queue.push_back(64'd0);
    command_queue.push_back({4'd3, 7'd5, 5'd7, 48'd0});
    send_commands();
    core_cycles(50);
    ahb_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS.command_error after SECONDARY to a GPS channel");
    ahb_write(REG_STATUS, 32'h0000_0200);
    command_queue.push_back({4'd1, 7'd6, 1'b1, 6'd3, 8'd38, 1'b1, 12'd100, 25'd0});
    command_queue.push_back({NOMINAL_CODE_FREQUENCY, 32'd0});
    command_queue.push_back(64'd0);
    command_queue.push_back({4'd3, 7'd6, 5'd25, 48'd0});
    send_commands();
    core_cycles(50);
    ahb_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS.command_error after SECONDARY index 25");
    ahb_write(REG_STATUS, 32'h0000_0200);
    if (LANE_CHANNELS < CHANNEL_STRIDE) begin
      command_queue.push_back({4'd2, 7'(channel_of(1, LANE_CHANNELS)), 53'd0});
      send_commands();
      core_cycles(50);
      ahb_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS.command_error after a STOP for a channel that does not exist");
      ahb_write(REG_STATUS, 32'h0000_0200);
      command_queue.push_back({4'd1, 7'(LANE_CHANNELS), 1'b0, 6'd3, 8'd128, 1'b0, 12'd100, 25'd0});
      command_queue.push_back({NOMINAL_CODE_FREQUENCY, 32'd0});
      command_queue.push_back(64'd0);
      send_commands();
      core_cycles(50);
      ahb_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS.command_error after a START for a channel that does not exist");
      ahb_write(REG_STATUS, 32'h0000_0200);
    end
    command_queue.push_back({4'd3, 7'd6, 5'd24, 48'd0});
    command_queue.push_back({4'd2, 7'd5, 53'd0});
    command_queue.push_back({4'd2, 7'd6, 53'd0});
    send_commands();
    core_cycles(50);
    ahb_expect(REG_STATUS, 32'h0, 32'h0000_0200, "STATUS.command_error after good commands");

    // One channel a lane, so that the engines run
    plan_fast_channels();
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c += CHANNEL_STRIDE)
      mark_channel_codes(c, 40 * BLOCK_SAMPLES);
    load_codes();
    for (int c = 0; c < CHANNEL_SPAN; c += CHANNEL_STRIDE) begin
      queue_start(c);
      channel_may_be_invalid[c] = c == channel_of(1, 0) || c == channel_of(2, 0);
    end
    send_valid_commands("four STARTs");

    // Lanes up, then joined, then faults for the W1C bits. Lane 1 gets a false epoch flag, so it seeks, and
    // a second one three words later, at which it waits for the common epoch until it gives up with the
    // overflow flag.
    for (int k = 0; k < 4; k++)
      lane_rst_n[k] = 1'b1;
    core_cycles(100);
    ahb_expect(REG_STATUS, 32'h0000_00F0, 32'h0000_03FF, "STATUS with the lanes up");
    random_offsets(offsets, 1'b1);
    align_lanes(offsets, epoch_time);
    ahb_expect(REG_STATUS, 32'h0000_00FF, 32'h0000_03FF, "STATUS with the lanes joined");
    phy_spurious_index[1] = phy_index[1] + 10;
    phy_spurious_next[1] = phy_index[1] + 13;
    lane_running[2] = 1'b0;
    wait_blocks(2.0);
    ahb_expect(REG_LANE_ERROR, 32'h0000_0422, 32'h0000_FFFF, "LANE_ERROR after three faults");
    ahb_write(REG_LANE_ERROR, 32'h0000_0000);
    ahb_expect(REG_LANE_ERROR, 32'h0000_0422, 32'h0000_FFFF, "LANE_ERROR after writing 0");
    ahb_write(REG_LANE_ERROR, 32'h0000_0002);
    ahb_expect(REG_LANE_ERROR, 32'h0000_0420, 32'h0000_FFFF, "LANE_ERROR after clearing bit 1");
    ahb_write(REG_LANE_ERROR, 32'h0000_0400);
    ahb_expect(REG_LANE_ERROR, 32'h0000_0020, 32'h0000_FFFF, "LANE_ERROR after clearing bit 10");
    ahb_write(REG_LANE_ERROR, 32'h0000_0020);
    ahb_expect(REG_LANE_ERROR, 32'h0000_0000, 32'h0000_FFFF, "LANE_ERROR after clearing bit 5");

    // Counter writes, with the blocks stopped
    stop_lanes();
    core_cycles(1500);
    ahb_read(REG_BLOCK_CYCLES, data);
    if (data[9:0] == 0)
      fail("BLOCK_CYCLES still 0 after blocks ran");
    ahb_read(REG_BLOCK_COUNT, data);
    if (data == 0)
      fail("BLOCK_COUNT still 0 after blocks ran");
    check_block_cycles_writes();
    check_counter_floor(REG_LOST_RECORDS, "LOST_RECORDS");
    check_counter_floor(REG_DISCARDED_DUMPS, "DISCARDED_DUMPS");
  endtask

  // TEST: AHB RESET

  // Drops hresetn while the given access waits; the master goes idle with it.
  task automatic interrupt_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    fork
      begin
        ahb_access(write, address, data, 3'd2, unused, error);
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        @(posedge hclk);
        #(real'(random_range(200, 3500)) / 1000.0);
        hresetn = 1'b0;
        ahb_abort = 1'b1;
      end
    join
    if (!ahb_aborted)
      fail($sformatf("access to 0x%04h finished before hresetn fell", address));
    ahb_cycles(random_range(3, 8));
    ahb_abort = 1'b0;
    #(real'(random_range(200, 1800)) / 1000.0);
    hresetn = 1'b1;
    hresetn_rise_time = $realtime;
    @(posedge hclk);
  endtask

  // hresetn falls, stays low for four hclk edges and rises just after the last of them. The master leaves
  // reset with it and drives its next address phase in the following cycle, so that phase is sampled at the
  // first hclk edge after the release, or at the second with late set.
  task automatic pulse_hresetn(input bit late);
    wait (!ahb_busy);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(real'(random_range(100, 1500)) / 1000.0);
    hresetn = 1'b1;
    hresetn_rise_time = $realtime;
    if (late)
      @(negedge hclk);
  endtask

  // Transfers whose address phase is sampled at the first and at the second edge after hresetn rises. With
  // the core running, writes land and reads return the register. With it in reset, a core-side access ends
  // with ERROR. The registers used feed no GPS channel.
  task automatic check_first_cycles(input bit core_ready);
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    string which;
    for (int late = 0; late < 2; late++) begin
      which = late ? "second" : "first";
      pulse_hresetn(late);
      ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
      if (error || data !== ID_VALUE)
        fail($sformatf("read of ID at the %s hclk edge after hresetn ended %s with 0x%08h", which,
                       error ? "ERROR" : "OKAY", data));
      if (!core_ready) begin
        pulse_hresetn(late);
        ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, data, error);
        if (!error)
          fail($sformatf("read of STATUS at the %s hclk edge after hresetn, core in reset, ended OKAY with 0x%08h",
                         which, data));
        pulse_hresetn(late);
        ahb_access(1'b1, REG_CTRL, 32'h1, 3'd2, data, error);
        if (!error)
          fail($sformatf("write of CTRL at the %s hclk edge after hresetn, core in reset, ended OKAY", which));
        continue;
      end

      value = random32();
      ahb_write(REG_PLL_GAL, ~value);
      pulse_hresetn(late);
      ahb_access(1'b1, REG_PLL_GAL, value, 3'd2, data, error);
      if (error)
        fail($sformatf("write of PLL_GAL at the %s hclk edge after hresetn ended with ERROR", which));
      ahb_expect(REG_PLL_GAL, value, 32'hFFFF_FFFF, $sformatf("PLL_GAL written at the %s hclk edge after hresetn", which));
      pulse_hresetn(late);
      ahb_access(1'b0, REG_PLL_GAL, 32'h0, 3'd2, data, error);
      if (error || data !== value)
        fail($sformatf("read of PLL_GAL at the %s hclk edge after hresetn ended %s with 0x%08h, expected 0x%08h", which,
                       error ? "ERROR" : "OKAY", data, value));

      // The loop stays closed in the run, so CTRL goes back to 0 at once.
      pulse_hresetn(late);
      ahb_access(1'b1, REG_CTRL, 32'h1, 3'd2, data, error);
      if (error)
        fail($sformatf("write of CTRL at the %s hclk edge after hresetn ended with ERROR", which));
      ahb_read(REG_CTRL, data);
      ahb_write(REG_CTRL, 32'h0);
      if (data[0] !== 1'b1)
        fail($sformatf("CTRL reads 0x%08h after a write of 1 at the %s hclk edge after hresetn", data, which));
    end
  endtask

  // hresetn falls between the address phase of a write and its data phase. The master is reset with it and
  // never drives the write data, so HWDATA keeps the idle bus value. The address phase was sampled with
  // hresetn low, so the register keeps its value.
  task automatic check_reset_meets_address();
    logic [15:0] addresses [2];
    string names [2];
    logic [31:0] kept;
    addresses = '{16'(REG_CODE_DATA0 + 4), REG_PLL_GAL};
    names = '{"CODE_DATA1", "PLL_GAL"};
    foreach (addresses[i]) begin
      kept = i == 0 ? 32'hF6DC_A39C : random32();
      ahb_write(addresses[i], kept);
      wait (!ahb_busy);
      ahb_busy = 1'b1;
      ahb_hwdata = i == 0 ? 32'h0302_2A30 : random32();
      @(negedge hclk);
      ahb_drive_address({1'b1, 3'd2, addresses[i], 32'h0}, 1'b1);
      #(real'(random_range(100, 1900)) / 1000.0);
      hresetn = 1'b0;
      @(negedge hclk);
      ahb_drive_address('0, 1'b0);
      repeat (4) @(posedge hclk);
      #(real'(random_range(100, 1500)) / 1000.0);
      hresetn = 1'b1;
      hresetn_rise_time = $realtime;
      ahb_busy = 1'b0;
      wait_core_ready();
      ahb_expect(addresses[i], kept, 32'hFFFF_FFFF, $sformatf("%s after a write whose address phase met hresetn", names[i]));
    end
  endtask

  // Three AHB resets in mid-traffic, each with an access in flight and one in the first cycle after.
  task automatic check_ahb_resets();
    ahb_write(REG_FALLBACK, 32'h0000_2468);
    ahb_write(REG_PLL_GAL, 32'h0102_0304);

    // A core-side write in flight completes on the core side.
    interrupt_access(1'b1, REG_WEIGHTS, 32'h0000_5A3C);
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after hresetn");
    ahb_expect(REG_WEIGHTS, 32'h0000_5A3C, 32'h0000_FFFF, "WEIGHTS written across hresetn");
    ahb_expect(REG_FALLBACK, 32'h0000_2468, 32'h0000_FFFF, "FALLBACK across hresetn");

    // A read in flight: its response is dropped, so the next read gets its own data.
    interrupt_access(1'b0, REG_WEIGHTS, 32'h0);
    ahb_expect(REG_PLL_GAL, 32'h0102_0304, 32'hFFFF_FFFF, "PLL_GAL in the first cycle after hresetn");
    ahb_expect(REG_BRIDGE, 32'd1, 32'd1, "BRIDGE after hresetn");

    // A write in the first cycle after
    interrupt_access(1'b0, REG_CYCLE_COUNT, 32'h0);
    ahb_write(REG_DLL_GAL, 32'hCAFE_0123);
    ahb_expect(REG_DLL_GAL, 32'hCAFE_0123, 32'hFFFF_FFFF, "DLL_GAL written in the first cycle after hresetn");

    check_first_cycles(1'b1);
    check_reset_meets_address();
  endtask

  task automatic test_ahb_reset();
    int offsets [4];
    logic [31:0] epoch_time;
    logic [31:0] data;
    logic [31:0] block_count;

    power_up();
    configure_loop(1'b0, 1'b1);
    plan_fast_channels();
    fill_code_images();
    clear_code_needs();
    for (int c = 0; c < CHANNEL_SPAN; c++)
      if (channel_exists(c))
        mark_channel_codes(c, 100 * BLOCK_SAMPLES);
    load_codes();
    start_all_channels();
    send_valid_commands("a START for every channel");
    nav_out_stall_percent = 10;
    random_offsets(offsets, 1'b0);
    align_lanes(offsets, epoch_time);
    expect_lane_progress(4'b1111, 4.0, "before the AHB reset");

    check_ahb_resets();
    expect_lane_progress(4'b1111, 4.0, "after the AHB resets");
    stop_lanes();
    core_cycles(3000);
    wait_records_quiet(1500, 20000);
    ahb_read(REG_BLOCK_COUNT, block_count);
    check_record_counts(longint'(block_count), 4'b1111);
    expect_register_zero(REG_LOST_RECORDS, "LOST_RECORDS");
    expect_register_zero(REG_LANE_ERROR, "LANE_ERROR");
  endtask

  `include "grafton_trk_counter_tasks.svh"

  // MAIN

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("failure_lines=%d", failure_lines));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    repeat (8)
      void'(random32());
    for (int k = 0; k < 4; k++)
      phy_noise[k] = phy_noise[k] ^ random32();
    forget_channels();
    note($sformatf("seed %0d, %0d engines a partition", seed, ENGINES));

    case (test_name)
      "workload":    test_workload();
      "align":       test_align();
      "mixed":       test_case("mixed");
      "burst":       test_case("burst");
      "core_reset":  test_core_reset();
      "lanes":       test_lanes();
      "link":        test_link();
      "registers":   test_registers();
      "ahb_reset":   test_ahb_reset();
      "channels":    test_channels();
      "restart":     test_restart();
      "dropout":     test_dropout();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (have_word_a)
      fail("a half record is left on the link");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin : watchdog
    real limit_us;
    int blocks;
    blocks = 300;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("blocks=%d", blocks));
    case (test_name)
      "workload":   limit_us = 300.0 + real'(blocks) * 0.8;
      "core_reset": limit_us = 2600.0;
      "lanes":      limit_us = 1400.0;
      default:      limit_us = 600.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: no verdict after %0.0f us of simulated time", limit_us);
    $finish;
  end

endmodule
