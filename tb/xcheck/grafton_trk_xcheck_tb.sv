`timescale 1ps / 1ps

module grafton_trk_xcheck_tb;

  localparam int LANES = 4;
  localparam int CORE_HIGH = 470;
  localparam int CORE_LOW = 471;
  localparam int LANE_PERIOD = 12218;
  localparam int HCLK_PERIOD = 4000;
  localparam int HOLD_CYCLES = 16;           // of the reset's own clock
  localparam int ACT_CYCLES = 8;             // synchronizer and distribution stages, with margin
  localparam int IDLE_CYCLES = 4000;
  localparam int TIME_LIMIT_NS = 100_000;
  localparam int REPORT_LIMIT = 20;
  localparam int FAIL_LIMIT = 1000;                          // unknowns before the run stops
  localparam logic [15:0] REG_CODE_SELECT = 16'h0200;
  localparam logic [15:0] REG_CODE_COMMAND = 16'h0204;
  localparam logic [15:0] REG_CODE_DATA0 = 16'h0220;
  localparam int GPS_WORDS = 8;                              // code words of one PRN
`ifdef TRK_ENGINES
  localparam int COLUMNS = `TRK_ENGINES;                     // engines with a channel started
`else
  localparam int COLUMNS = 3;
`endif
  localparam logic [31:0] CODE_FREQUENCY = 32'd644245094;    // 0.15 chip a sample
  localparam int PROMPT_CHIP = 1020;                         // three chips before the code epoch

  // CLOCKS
  logic             core_clk = 1'b0;
  logic             hclk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;

  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  always #(HCLK_PERIOD / 2) hclk = !hclk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(1000 + 2791 * lane);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = !lane_clk[lane];
    end
  end

  // PINS
  // Data pins are left unknown while their valid or select is low. Lane
  // samples are always valid, so they carry a random pattern.
  logic             core_rst_n = 1'b1;
  logic             hresetn = 1'b1;
  logic [LANES-1:0] lane_rst_n = '1;
  logic [15:0]      lane_data [LANES];
  logic [LANES-1:0] lane_epoch = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_data
    always @(negedge lane_clk[lane]) begin
      lane_data[lane] <= 16'($urandom);
    end
  end

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        nav_in_valid = 1'b0;
  logic [63:0] nav_in_data;
  logic        nav_in_ready;
  logic        nav_out_valid;
  logic [63:0] nav_out_data;
  logic        nav_out_ready = 1'b1;

  // The testbench is the only bus master, so HREADY follows the slave.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PARTITION PORTS
  // Read at the partition boundary, so that the same names hold in the RTL
  // and in a netlist that keeps the partitions as instances.
  logic [LANES-1:0]      dsk_ready;
  logic [LANES-1:0]      dump_valid;
  logic [LANES-1:0]      code_req_valid;
  logic [LANES-1:0]      sts_epoch;
  logic [LANES-1:0]      sts_block_done;
  logic [LANES-1:0]      sts_overrun;
  logic [LANES-1:0][9:0] sts_block_cycles;

  assign dsk_ready        = {dut.u_lane3.dsk_ready, dut.u_lane2.dsk_ready, dut.u_lane1.dsk_ready, dut.u_lane0.dsk_ready};
  assign dump_valid       = {dut.u_lane3.dump_valid, dut.u_lane2.dump_valid, dut.u_lane1.dump_valid, dut.u_lane0.dump_valid};
  assign code_req_valid   = {dut.u_lane3.code_req_valid, dut.u_lane2.code_req_valid, dut.u_lane1.code_req_valid,
                             dut.u_lane0.code_req_valid};
  assign sts_epoch        = {dut.u_lane3.sts_epoch, dut.u_lane2.sts_epoch, dut.u_lane1.sts_epoch, dut.u_lane0.sts_epoch};
  assign sts_block_done   = {dut.u_lane3.sts_block_done, dut.u_lane2.sts_block_done, dut.u_lane1.sts_block_done,
                             dut.u_lane0.sts_block_done};
  assign sts_overrun      = {dut.u_lane3.sts_overrun, dut.u_lane2.sts_overrun, dut.u_lane1.sts_overrun,
                             dut.u_lane0.sts_overrun};
  assign sts_block_cycles = {dut.u_lane3.sts_block_cycles, dut.u_lane2.sts_block_cycles, dut.u_lane1.sts_block_cycles,
                             dut.u_lane0.sts_block_cycles};

  // CHECKS
  // An output is checked on every falling edge of its clock from the moment
  // its reset has acted to the end of the run, through later resets too.
  bit               ahb_acted = 1'b0;
  bit               core_acted = 1'b0;
  bit [LANES-1:0]   lane_acted = '0;
  int               checks = 0;
  int               unknown = 0;

  function automatic void check_known(string name, logic [9:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        $display("%0t ps: %s is unknown (%b)", $time, name, value);
      end
      if (unknown >= FAIL_LIMIT) begin
        $display("xcheck: %0d passed, %0d failed", checks - unknown, unknown);
        $fatal(1, "control outputs unknown after reset");
      end
    end
  endfunction

  always @(negedge hclk) begin
    if (ahb_acted) begin
      check_known("ahb_hreadyout", 10'(ahb_hreadyout));
      check_known("ahb_hresp", 10'(ahb_hresp));
    end
  end

  // A partition's outputs wait for its lane reset too, because its core side
  // reads the lane side of the FIFO through the pointer synchronizers.
  always @(negedge core_clk) begin
    if (core_acted) begin
      check_known("nav_in_ready", 10'(nav_in_ready));
      check_known("nav_out_valid", 10'(nav_out_valid));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_acted && lane_acted[lane]) begin
        check_known($sformatf("u_lane%0d.dsk_ready", lane), 10'(dsk_ready[lane]));
        check_known($sformatf("u_lane%0d.dump_valid", lane), 10'(dump_valid[lane]));
        check_known($sformatf("u_lane%0d.code_req_valid", lane), 10'(code_req_valid[lane]));
        check_known($sformatf("u_lane%0d.sts_epoch", lane), 10'(sts_epoch[lane]));
        check_known($sformatf("u_lane%0d.sts_block_done", lane), 10'(sts_block_done[lane]));
        check_known($sformatf("u_lane%0d.sts_block_cycles", lane), sts_block_cycles[lane]);
        check_known($sformatf("u_lane%0d.sts_overrun", lane), 10'(sts_overrun[lane]));
      end
    end
  end

  // RESETS
  task automatic ahb_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (ACT_CYCLES) @(negedge hclk);
    ahb_acted = 1'b1;
    repeat (HOLD_CYCLES - ACT_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    repeat (ACT_CYCLES) @(negedge hclk);
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (ACT_CYCLES) @(negedge core_clk);
    core_acted = 1'b1;
    repeat (HOLD_CYCLES - ACT_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (ACT_CYCLES) @(negedge core_clk);
  endtask

  // The core side of the lane FIFO sees the lane reset through its own
  // synchronizer, well inside the wait for the lane clock.
  task automatic lane_reset(int lane);
    @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1'b0;
    repeat (ACT_CYCLES) @(negedge lane_clk[lane]);
    lane_acted[lane] = 1'b1;
    repeat (HOLD_CYCLES - ACT_CYCLES) @(negedge lane_clk[lane]);
    lane_rst_n[lane] = 1'b1;
    repeat (ACT_CYCLES) @(negedge lane_clk[lane]);
  endtask

  // TRAFFIC
  // An epoch flag on every lane at about the same time opens the alignment,
  // so that blocks are written and the engines run.
  task automatic align();
    for (int lane = 0; lane < LANES; lane++) begin
      fork
        automatic int flagged = lane;
        begin
          @(negedge lane_clk[flagged]);
          lane_epoch[flagged] = 1'b1;
          @(negedge lane_clk[flagged]);
          lane_epoch[flagged] = 1'b0;
        end
      join_none
    end
    wait fork;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    error = ahb_hresp !== 1'b0;
    @(negedge hclk);
    ahb_hwdata = 'x;
  endtask

  task automatic send_word(logic [63:0] word);
    @(negedge core_clk);
    nav_in_valid = 1'b1;
    nav_in_data = word;
    while (nav_in_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    nav_in_valid = 1'b0;
    nav_in_data = 'x;
  endtask

  // Core-side registers answer with ERROR until the core is ready again
  // after its reset, so a write is repeated until it is taken.
  task automatic register_write(logic [15:0] address, logic [31:0] data);
    bit error;
    int tries = 0;

    do begin
      ahb_write(address, data, error);
      tries++;
    end while (error && tries < 100);
    if (error) begin
      $fatal(1, "write of 0x%04h still refused after %0d tries", address, tries);
    end
  endtask

  // Random codes for the PRNs of the started channels. The code memories have
  // no reset, so they are loaded once.
  task automatic load_codes();
    for (int prn = 0; prn < LANES + COLUMNS - 1; prn++) begin
      for (int word = 0; word < GPS_WORDS; word++) begin
        for (int part = 0; part < 4; part++) begin
          register_write(16'(REG_CODE_DATA0 + 4 * part), $urandom);
        end
        register_write(REG_CODE_SELECT, 32'((prn * GPS_WORDS + word) << 8));
        register_write(REG_CODE_COMMAND, 32'd1);
      end
    end
  endtask

  // One GPS channel on every engine column of every partition, three chips
  // before its code epoch, so that dumps, refills, updates and records
  // follow within the first blocks.
  task automatic start_channels();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        send_word({4'd1, 7'(32 * lane + 8 * column), 1'b0, 6'(lane + column), 8'd128, 1'b0, 12'(PROMPT_CHIP), 25'd0});
        send_word({CODE_FREQUENCY, 32'd0});
        send_word(64'd0);
      end
    end
  endtask

  bit verbose = $test$plusargs("verbose");
  int blocks = 0;
  int dumps = 0;
  int records = 0;

  always @(posedge core_clk) begin
    if (core_acted && sts_block_done[0] === 1'b1) begin
      blocks++;
    end
    if (core_acted) begin
      for (int lane = 0; lane < LANES; lane++) begin
        dumps += int'(dump_valid[lane] === 1'b1);
      end
      records += int'(nav_out_valid === 1'b1);
      if (verbose && nav_out_valid === 1'b1) begin
        $display("%0t ps: record word %h", $time, nav_out_data);
      end
    end
  end

  // A wait for a handshake or a block that never comes ends the run.
  initial begin
    #(longint'(TIME_LIMIT_NS) * 1000);
    $display("xcheck: %0d passed, %0d failed", checks - unknown, unknown + 1);
    $fatal(1, "time limit of %0d ns", TIME_LIMIT_NS);
  end

  // SEQUENCE
  initial begin
    repeat (20) @(negedge core_clk);

    // Known outputs before any reset would mean that the simulator did not
    // start the registers unknown, and the check would prove nothing.
    if (!$isunknown({nav_in_ready, nav_out_valid, dump_valid, code_req_valid, sts_block_done})) begin
      $fatal(1, "control outputs known before any reset: the start state is not unknown");
    end
    $display("xcheck: control outputs unknown before the first reset, as expected");

    // Power-up: every reset asserted together and released one after another
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    repeat (ACT_CYCLES) @(negedge lane_clk[LANES-1]);
    ahb_acted = 1'b1;
    core_acted = 1'b1;
    lane_acted = '1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      repeat (5) @(negedge lane_clk[lane]);
      lane_rst_n[lane] = 1'b1;
    end
    repeat (ACT_CYCLES) @(negedge lane_clk[LANES-1]);
    load_codes();
    start_channels();
    align();
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("xcheck: %0d blocks, %0d dump beats and %0d record words after the power-up resets",
             blocks, dumps, records);

    // Each reset again in mid-traffic, the core reset in the middle of a block
    ahb_reset();
    repeat (200) @(negedge core_clk);
    wait (sts_block_done[0] === 1'b1);
    repeat (300) @(negedge core_clk);
    core_reset();
    start_channels();
    align();
    repeat (IDLE_CYCLES) @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reset(lane);
      repeat (200) @(negedge core_clk);
    end
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("xcheck: %0d blocks, %0d dump beats and %0d record words in all", blocks, dumps, records);

    // Without blocks, dumps and records the engines and the loop never ran,
    // and their state was never seen at the outputs.
    if (blocks < 8 || dumps == 0 || records == 0) begin
      $fatal(1, "too little traffic to judge: %0d blocks, %0d dump beats, %0d record words", blocks, dumps, records);
    end
    $display("xcheck: %0d passed, %0d failed", checks - unknown, unknown);
    if (unknown != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
