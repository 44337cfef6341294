`timescale 1ns/1ps

module trk_lane_latency_tb;
  import trk_pkg::*;

  localparam real CORE_PERIOD = 0.941;
  localparam real CORE_HIGH = 0.470;
  localparam real LANE_PERIOD = 12.218;
  localparam real LAUNCH_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.05;
  localparam int  HISTORY = 65536;

  // CLOCKS AND PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [15:0] lane_data = '0;
  logic        lane_epoch = 1'b0;
  logic        lane_running = 1'b0;
  real         lane_phase = 0.0;
  event        core_drive;
  event        core_sample;

  logic        dsk_ready;
  logic        dsk_epoch;
  logic [5:0]  dsk_level;
  logic        dsk_up;
  logic        popping = 1'b0;
  logic        dsk_pop;
  logic [3:0]  scan_out;
  logic        dump_valid;
  logic [1:0]  dump_beat;
  logic [95:0] dump_data;
  logic [4:0]  dump_channel;
  logic        dump_run;
  logic        dump_invalid;
  logic        dump_system;
  logic        code_req_valid;
  logic [4:0]  code_req_channel;
  logic [7:0]  code_req_block;
  logic        code_req_system;
  logic [5:0]  code_req_prn;
  logic        code_req_run;
  logic        sts_epoch;
  logic        sts_block_done;
  logic [9:0]  sts_block_cycles;
  logic        sts_overrun;

  // The top pops a joined lane in the cycle its status shows a word, through logic alone.
  assign dsk_pop = dsk_ready & popping;

  trk_lane dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane_clk         (lane_clk),
    .lane_rst_n       (lane_rst_n),
    .lane_data        (lane_data),
    .lane_epoch       (lane_epoch),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .dsk_ready        (dsk_ready),
    .dsk_epoch        (dsk_epoch),
    .dsk_level        (dsk_level),
    .dsk_up           (dsk_up),
    .dsk_pop          (dsk_pop),
    .dsk_take         (dsk_pop),
    .dsk_join         (1'b1),
    .dump_valid       (dump_valid),
    .dump_beat        (dump_beat),
    .dump_data        (dump_data),
    .dump_channel     (dump_channel),
    .dump_run         (dump_run),
    .dump_invalid     (dump_invalid),
    .dump_system      (dump_system),
    .dump_credit      (1'b0),
    .upd_valid        (1'b0),
    .upd_kind         (2'd0),
    .upd_channel      (5'd0),
    .upd_word         (3'd0),
    .upd_run          (1'b0),
    .upd_data         (64'd0),
    .code_req_valid   (code_req_valid),
    .code_req_channel (code_req_channel),
    .code_req_block   (code_req_block),
    .code_req_system  (code_req_system),
    .code_req_prn     (code_req_prn),
    .code_req_run     (code_req_run),
    .code_fill_valid  (1'b0),
    .code_fill_channel(5'd0),
    .code_fill_half   (1'b0),
    .code_fill_run    (1'b0),
    .code_fill_data   (16'd0),
    .code_fill_pilot  (16'd0),
    .sts_epoch        (sts_epoch),
    .sts_block_done   (sts_block_done),
    .sts_block_cycles (sts_block_cycles),
    .sts_overrun      (sts_overrun)
  );

  // VERDICT
  int    failures = 0;
  real   limit_ns;
  logic [63:0] random_state = 64'h5DEE_CE66_D1CE_4E5B;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // CLOCKS
  initial begin : core_clock
    forever begin
      #(CORE_PERIOD - CORE_HIGH - SAMPLE_LEAD);
      -> core_sample;
      #(SAMPLE_LEAD);
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      -> core_drive;
    end
  end

  initial begin : lane_clock
    forever begin
      if (!lane_running) begin
        wait (lane_running);
        #(lane_phase);
      end
      lane_clk = 1'b1;
      #(LANE_PERIOD / 2.0);
      lane_clk = 1'b0;
      #(LANE_PERIOD / 2.0);
    end
  end

  // PHY: each word carries its own index, so its buffer write can be traced to its launch edge.
  longint launched = 0;
  real    launch_time [HISTORY];

  always @(posedge lane_clk) begin
    launch_time[launched % HISTORY] = $realtime;
    #(LAUNCH_DELAY);
    lane_data = 16'(launched);
    launched++;
  end

  // SAMPLE BUFFER WRITES
  longint written = 0;
  longint last_index = -1;
  int     next_position = -1;
  real    worst = 0.0;
  real    worst_by_field [4] = '{4{0.0}};
  longint writes_by_field [4] = '{4{0}};
  bit     watching = 1'b0;

  initial begin : write_monitor
    logic [63:0] mask;
    logic [63:0] data;
    logic [5:0]  address;
    int          fields;
    int          field;
    longint      index;
    real         latency;
    forever begin
      @(core_sample);
      if (!watching || dut.u_sample_buffer.write_enable !== 1'b1)
        continue;
      mask = dut.u_sample_buffer.write_mask;
      data = dut.u_sample_buffer.write_data;
      address = dut.u_sample_buffer.write_address;
      fields = 0;
      field = 0;
      for (int f = 0; f < 4; f++) begin
        if (mask[16*f +: 16] == 16'hFFFF) begin
          fields++;
          field = f;
        end else if (mask[16*f +: 16] != 16'h0000) begin
          fail($sformatf("sample buffer write mask %h covers part of a sample", mask));
        end
      end
      if (fields != 1)
        fail($sformatf("sample buffer write of %0d samples at once (mask %h)", fields, mask));

      // The word index is the latest launched one with these low bits.
      index = launched - 1;
      while (index >= 0 && 16'(index) != data[16*field +: 16])
        index--;
      if (index < 0 || launched - index > 64)
        fail($sformatf("sample buffer write of %h, which the PHY did not send lately", data[16*field +: 16]));
      if (last_index >= 0 && index != last_index + 1)
        fail($sformatf("sample buffer got word %0d after word %0d", index, last_index));
      if (next_position >= 0 && (int'(address) * 4 + field) != next_position)
        fail($sformatf("sample written at position %0d, expected %0d", int'(address) * 4 + field, next_position));
      next_position = (int'(address) * 4 + field + 1) % 256;
      last_index = index;

      latency = $realtime + SAMPLE_LEAD - launch_time[index % HISTORY];
      if (latency > worst)
        worst = latency;
      if (latency > worst_by_field[field])
        worst_by_field[field] = latency;
      writes_by_field[field]++;
      written++;
      if (latency > limit_ns)
        fail($sformatf("word %0d took %0.3f ns from its launch edge to its buffer write (position %0d), limit %0.3f ns",
                       index, latency, int'(address) * 4 + field, limit_ns));
    end
  end

  // TRIALS
  initial begin : main
    int seed;
    int trials;
    int words;
    seed = 1;
    trials = 4;
    words = 600;
    limit_ns = 2.0 * LANE_PERIOD + 6.0 * CORE_PERIOD;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);

    for (int trial = 0; trial < trials; trial++) begin
      lane_phase = real'(random32() % 12218) / 1000.0;
      lane_running = 1'b1;

      // The lane side resets synchronously, so its clock must run for a few edges first.
      #(lane_phase + 8.0 * LANE_PERIOD);
      #(real'(random32() % 900) / 1000.0);
      lane_rst_n = 1'b1;
      repeat (10) @(core_drive);
      core_rst_n = 1'b1;
      for (int wait_cycles = 0; wait_cycles < 400 && dsk_up !== 1'b1; wait_cycles++)
        @(core_drive);
      if (dsk_up !== 1'b1)
        fail("dsk_up low 400 cycles after both resets were released");
      popping = 1'b1;
      watching = 1'b1;
      #(LANE_PERIOD * real'(words));
      watching = 1'b0;
      popping = 1'b0;
      if (written < longint'(words) * longint'(trial + 1) - 60 * longint'(trial + 1))
        fail($sformatf("only %0d samples written after %0d trials of %0d words", written, trial + 1, words));

      // Both sides back in reset; the lane returns at a new phase.
      core_rst_n = 1'b0;
      lane_rst_n = 1'b0;
      lane_running = 1'b0;
      last_index = -1;
      next_position = -1;
      repeat (40) @(core_drive);
    end

    for (int f = 0; f < 4; f++)
      if (writes_by_field[f] == 0)
        fail($sformatf("no sample written at word position %0d", f));
    $display("worst latency %0.3f ns (limit %0.3f ns) over %0d samples; by position %0.3f %0.3f %0.3f %0.3f ns",
             worst, limit_ns, written, worst_by_field[0], worst_by_field[1], worst_by_field[2], worst_by_field[3]);
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #(2.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
