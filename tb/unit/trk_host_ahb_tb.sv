// Unit test of the AHB-Lite registers, the register bridge and both resets of trk_host.
module trk_host_ahb_tb;
  import trk_pkg::*;

  localparam int CORE_HIGH = 470;            // ps, 941 ps period
  localparam int CORE_LOW = 471;
  localparam int HCLK_HALF = 2000;
  localparam int TIMEOUT_CYCLES = 400;       // hclk cycles for one transfer

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] BRIDGE = 16'h0004;
  localparam logic [15:0] CTRL = 16'h0100;
  localparam logic [15:0] STATUS = 16'h0104;
  localparam logic [15:0] LANE_ERROR = 16'h0108;
  localparam logic [15:0] FALLBACK = 16'h010C;
  localparam logic [15:0] WEIGHTS = 16'h0110;
  localparam logic [15:0] PLL_GPS = 16'h0114;
  localparam logic [15:0] PLL_GAL = 16'h0118;
  localparam logic [15:0] DLL_GPS = 16'h011C;
  localparam logic [15:0] DLL_GAL = 16'h0120;
  localparam logic [15:0] LOST_RECORDS = 16'h0124;
  localparam logic [15:0] DISCARDED_DUMPS = 16'h0128;
  localparam logic [15:0] BLOCK_CYCLES = 16'h012C;
  localparam logic [15:0] BLOCK_COUNT = 16'h0130;
  localparam logic [15:0] CYCLE_COUNT = 16'h0134;
  localparam logic [15:0] EPOCH_TIME = 16'h0140;
  localparam logic [15:0] CODE_SELECT = 16'h0200;
  localparam logic [15:0] CODE_COMMAND = 16'h0204;
  localparam logic [15:0] CODE_DATA = 16'h0220;

  // DUT SIGNALS
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             hclk = 1'b0;
  logic             hresetn = 1'b0;

  logic             ahb_hsel = 1'b0;
  logic [15:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = IDLE;
  logic             ahb_hwrite = 1'b0;
  logic [2:0]       ahb_hsize = WORD;
  logic [31:0]      ahb_hwdata = '0;
  logic             ahb_hready;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;

  logic             nav_in_ready;
  logic             nav_out_valid;
  logic [63:0]      nav_out_data;
  logic             cmd_word_valid;
  logic [63:0]      cmd_word;

  logic             loop_open;
  logic [15:0]      fallback_threshold;
  logic [7:0]       gamma;
  logic [7:0]       kappa;
  logic [31:0]      pll_gps;
  logic [31:0]      pll_gal;
  logic [31:0]      dll_gps;
  logic [31:0]      dll_gal;

  logic [3:0]       lanes_joined = 4'b1011;
  logic [3:0]       lanes_up = 4'b1111;
  logic             alignment_open = 1'b1;
  logic             command_error = 1'b0;
  logic [3:0]       error_epoch = '0;
  logic [3:0]       error_overflow = '0;
  logic [3:0]       error_dropped = '0;
  logic [3:0]       error_overrun = '0;
  logic             discarded = 1'b0;
  logic [3:0]       epoch_write = '0;
  logic [3:0]       block_done = '0;
  logic [3:0][9:0]  block_cycles = '0;

  logic             code_access_valid;
  logic             code_access_write;
  logic [1:0]       code_access_memory;
  logic [7:0]       code_access_address;
  logic [255:0]     code_access_data;
  logic             code_access_done = 1'b0;
  logic [255:0]     code_access_read_data = '0;

  int errors = 0;
  int checks = 0;

  trk_host dut (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .scan_mode             (1'b0),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .nav_in_valid          (1'b0),
    .nav_in_data           (64'd0),
    .nav_in_ready          (nav_in_ready),
    .nav_out_valid         (nav_out_valid),
    .nav_out_data          (nav_out_data),
    .nav_out_ready         (1'b1),
    .cmd_word_valid        (cmd_word_valid),
    .cmd_word              (cmd_word),
    .cmd_word_ready        (1'b1),
    .record_valid          (1'b0),
    .record_a              (64'd0),
    .record_b              (64'd0),
    .loop_open             (loop_open),
    .fallback_threshold    (fallback_threshold),
    .gamma                 (gamma),
    .kappa                 (kappa),
    .pll_gps               (pll_gps),
    .pll_gal               (pll_gal),
    .dll_gps               (dll_gps),
    .dll_gal               (dll_gal),
    .lanes_joined          (lanes_joined),
    .lanes_up              (lanes_up),
    .alignment_open        (alignment_open),
    .command_error         (command_error),
    .error_epoch           (error_epoch),
    .error_overflow        (error_overflow),
    .error_dropped         (error_dropped),
    .error_overrun         (error_overrun),
    .discarded             (discarded),
    .epoch_write           (epoch_write),
    .block_done            (block_done),
    .block_cycles          (block_cycles),
    .code_access_valid     (code_access_valid),
    .code_access_write     (code_access_write),
    .code_access_memory    (code_access_memory),
    .code_access_address   (code_access_address),
    .code_access_data      (code_access_data),
    .code_access_done      (code_access_done),
    .code_access_read_data (code_access_read_data)
  );

  // CLOCKS
  // hclk starts at a random phase against core_clk.
  initial begin
    forever begin
      #CORE_LOW core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  initial begin
    #($urandom_range(0, 3999));
    forever begin
      #HCLK_HALF hclk = ~hclk;
    end
  end

  // BUS
  // HREADY comes from the slave of the data phase. When this slave was not
  // selected in the last address phase, the default slave drives it high.
  logic data_phase_selected = 1'b0;

  assign ahb_hready = data_phase_selected ? ahb_hreadyout : 1'b1;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase_selected <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_selected <= ahb_hsel && ahb_htrans[1];
    end
  end

  // CHECKING
  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $error("%s: read 0x%08h, expected 0x%08h", what, seen, wanted);
    end
  endtask

  task automatic expect_true(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // AHB RESPONSE MONITOR
  // An ERROR response must be exactly one cycle of hresp with hreadyout low,
  // then one with both high.
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout)) begin
        errors++;
        $error("ERROR response without its first cycle");
      end
      if (previous_hresp && !previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        errors++;
        $error("first ERROR cycle not followed by the second");
      end
    end
    previous_hresp <= ahb_hresp;
    previous_hreadyout <= ahb_hreadyout;
  end

  // HREADYOUT stays high while hresetn is low, from the first edge of the reset on.
  logic hresetn_at_edge = 1'b1;

  always @(posedge hclk) begin
    if (!hresetn && !hresetn_at_edge) begin
      checks++;
      if (ahb_hreadyout !== 1'b1) begin
        errors++;
        $error("HREADYOUT %b while hresetn is low", ahb_hreadyout);
      end
    end
    hresetn_at_edge <= hresetn;
  end

  // AHB MASTER
  // Transfers are issued back to back: the address phase of one overlaps the
  // data phase of the one before.
  typedef struct {
    logic [15:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic        error;
    time         finished;
  } transfer_t;

  transfer_t burst[$];

  task automatic drive_address(input int index);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = burst[index].address;
    ahb_hwrite = burst[index].write;
    ahb_hsize = burst[index].size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
  endtask

  // With now set the caller is at a falling edge of hclk and the first
  // address phase starts at once.
  task automatic run_burst(input bit now = 1'b0);
    int address_index;
    int data_index;
    int waited;
    address_index = 0;
    data_index = -1;
    waited = 0;
    if (!now) begin
      @(negedge hclk);
    end
    drive_address(0);
    forever begin
      @(posedge hclk);
      if (ahb_hready) begin
        waited = 0;
        if (data_index >= 0) begin
          burst[data_index].read_data = ahb_hrdata;
          burst[data_index].error = ahb_hresp;
          burst[data_index].finished = $time;
        end
        data_index = (address_index < burst.size()) ? address_index : -1;
        address_index++;
        if (data_index < 0) begin
          break;
        end
        @(negedge hclk);
        if (address_index < burst.size()) begin
          drive_address(address_index);
        end else begin
          drive_idle();
        end
        ahb_hwdata = burst[data_index].write_data;
      end else begin
        waited++;
        if (waited > TIMEOUT_CYCLES) begin
          errors++;
          $error("transfer to 0x%04h never completed", burst[data_index].address);
          $finish;
        end
      end
    end
  endtask

  task automatic add_transfer(input logic [15:0] address, input logic write, input logic [31:0] data,
                              input logic [2:0] size = WORD);
    transfer_t transfer;
    transfer.address = address;
    transfer.write = write;
    transfer.size = size;
    transfer.write_data = data;
    transfer.read_data = 'x;
    transfer.error = 1'bx;
    transfer.finished = 0;
    burst.push_back(transfer);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output logic error);
    burst.delete();
    add_transfer(address, 1'b1, data);
    run_burst();
    error = burst[0].error;
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error,
                          input bit now = 1'b0);
    burst.delete();
    add_transfer(address, 1'b0, '0);
    run_burst(now);
    data = burst[0].read_data;
    error = burst[0].error;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic error;
    ahb_write(address, data, error);
    expect_equal($sformatf("write 0x%04h response", address), {31'd0, error}, 32'd0);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    logic error;
    ahb_read(address, data, error);
    expect_equal($sformatf("read 0x%04h response", address), {31'd0, error}, 32'd0);
    expect_equal($sformatf("read 0x%04h", address), data, wanted);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_read(address, data, error);
    expect_equal($sformatf("read 0x%04h response", address), {31'd0, error}, 32'd0);
  endtask

  // After a core reset the ready bit is first seen low, then high again.
  task automatic wait_core_restart();
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      ahb_read(BRIDGE, data, error);
      polls++;
      if (polls > 100) begin
        errors++;
        $error("BRIDGE.core_ready never fell");
        $finish;
      end
    end while (data[0] !== 1'b0);
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      ahb_read(BRIDGE, data, error);
      polls++;
      if (polls > 100) begin
        errors++;
        $error("BRIDGE.core_ready never set");
        $finish;
      end
    end while (data[0] !== 1'b1);
  endtask

  // CORE SIDE STIMULUS
  int core_cycle = 0;                      // cycles since the core reset ended, 0 in the first
  int fetch_latency = 3;
  int fetch_count = 0;
  logic [255:0] code_model[4][256];
  logic [255:0] fetch_data;
  logic [9:0]   fetch_address;
  int fetch_wait = -1;

  always @(posedge core_clk) begin
    core_cycle <= core_rst_n ? core_cycle + 1 : 0;
  end

  task automatic core_pulse(input int which, input logic [3:0] lanes);
    @(negedge core_clk);
    case (which)
      0: command_error = 1'b1;
      1: error_epoch = lanes;
      2: error_overflow = lanes;
      3: error_dropped = lanes;
      4: error_overrun = lanes;
      5: discarded = 1'b1;
      6: epoch_write = lanes;
      default: block_done = lanes;
    endcase
    @(negedge core_clk);
    command_error = 1'b0;
    error_epoch = '0;
    error_overflow = '0;
    error_dropped = '0;
    error_overrun = '0;
    discarded = 1'b0;
    epoch_write = '0;
    block_done = '0;
  endtask

  // CODE FETCH MODEL
  // Serves one access at a time after fetch_latency cycles and checks that
  // the request stays stable until done.
  always @(posedge core_clk) begin
    code_access_done <= 1'b0;
    if (!core_rst_n) begin
      fetch_wait <= -1;
    end else if (code_access_valid && !code_access_done) begin
      if (fetch_wait < 0) begin
        fetch_wait <= fetch_latency;
        fetch_data <= code_access_data;
        fetch_address <= {code_access_write, code_access_memory, code_access_address[6:0]};
      end else begin
        if (code_access_data !== fetch_data
            || {code_access_write, code_access_memory, code_access_address[6:0]} !== fetch_address) begin
          errors++;
          $error("code access changed while waiting");
        end
        if (fetch_wait == 0) begin
          code_access_done <= 1'b1;
          fetch_count <= fetch_count + 1;
          if (code_access_write) begin
            code_model[code_access_memory][code_access_address] <= code_access_data;
          end else begin
            code_access_read_data <= code_model[code_access_memory][code_access_address];
          end
          fetch_wait <= -1;
        end else begin
          fetch_wait <= fetch_wait - 1;
        end
      end
    end
  end

  // RESET CONTROL
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // TESTS
  task automatic test_reset_values();
    read_expect(ID, 32'h4754_5202);
    read_expect(BRIDGE, 32'd1);
    read_expect(CTRL, 32'd0);
    read_expect(STATUS, {22'd0, 1'b0, alignment_open, lanes_up, lanes_joined});
    read_expect(LANE_ERROR, 32'd0);
    read_expect(FALLBACK, 32'h0000_4000);
    read_expect(WEIGHTS, 32'h0000_8080);
    read_expect(PLL_GPS, 32'd0);
    read_expect(PLL_GAL, 32'd0);
    read_expect(DLL_GPS, 32'd0);
    read_expect(DLL_GAL, 32'd0);
    read_expect(LOST_RECORDS, 32'd0);
    read_expect(DISCARDED_DUMPS, 32'd0);
    read_expect(BLOCK_CYCLES, 32'd0);
    read_expect(BLOCK_COUNT, 32'd0);
    for (int lane = 0; lane < 4; lane++) begin
      read_expect(EPOCH_TIME + 16'(4 * lane), 32'd0);
    end
    read_expect(CODE_SELECT, 32'd0);
    for (int word = 0; word < 8; word++) begin
      read_expect(CODE_DATA + 16'(4 * word), 32'd0);
    end
    expect_equal("fallback_threshold", {16'd0, fallback_threshold}, 32'h4000);
    expect_equal("gamma and kappa", {16'd0, kappa, gamma}, 32'h8080);
    expect_equal("loop_open", {31'd0, loop_open}, 32'd0);
  endtask

  task automatic test_configuration();
    logic [31:0] values[6];
    foreach (values[i]) begin
      values[i] = $urandom();
    end
    write_okay(CTRL, 32'hFFFF_FFFF);
    write_okay(FALLBACK, values[0]);
    write_okay(WEIGHTS, values[1]);
    write_okay(PLL_GPS, values[2]);
    write_okay(PLL_GAL, values[3]);
    write_okay(DLL_GPS, values[4]);
    write_okay(DLL_GAL, values[5]);
    read_expect(CTRL, 32'd1);
    read_expect(FALLBACK, {16'd0, values[0][15:0]});
    read_expect(WEIGHTS, {16'd0, values[1][15:0]});
    read_expect(PLL_GPS, values[2]);
    read_expect(PLL_GAL, values[3]);
    read_expect(DLL_GPS, values[4]);
    read_expect(DLL_GAL, values[5]);
    expect_equal("loop_open output", {31'd0, loop_open}, 32'd1);
    expect_equal("fallback output", {16'd0, fallback_threshold}, {16'd0, values[0][15:0]});
    expect_equal("gamma output", {24'd0, gamma}, {24'd0, values[1][7:0]});
    expect_equal("kappa output", {24'd0, kappa}, {24'd0, values[1][15:8]});
    expect_equal("pll_gps output", pll_gps, values[2]);
    expect_equal("pll_gal output", pll_gal, values[3]);
    expect_equal("dll_gps output", dll_gps, values[4]);
    expect_equal("dll_gal output", dll_gal, values[5]);
    write_okay(CTRL, 32'd0);
    read_expect(CTRL, 32'd0);

    // read-only and unlisted addresses
    write_okay(ID, 32'h1234_5678);
    read_expect(ID, 32'h4754_5202);
    write_okay(16'h0008, 32'hFFFF_FFFF);
    read_expect(16'h0008, 32'd0);
    write_okay(16'h0138, 32'hFFFF_FFFF);
    read_expect(16'h0138, 32'd0);
    write_okay(16'h1100, 32'd1);                  // CTRL plus 0x1000
    read_expect(16'h1100, 32'd0);
    read_expect(CTRL, 32'd0);
    write_okay(16'hFFFC, 32'hFFFF_FFFF);
    read_expect(16'hFFFC, 32'd0);
    write_okay(CODE_COMMAND, 32'd0);
    read_expect(CODE_COMMAND, 32'd0);
  endtask

  task automatic test_size_errors();
    logic [31:0] data;
    logic error;
    burst.delete();
    add_transfer(CTRL, 1'b1, 32'd1, 3'd0);
    add_transfer(CTRL, 1'b1, 32'd1, 3'd1);
    add_transfer(16'h0102, 1'b1, 32'd1);
    add_transfer(ID, 1'b0, '0, 3'd0);
    add_transfer(16'h0001, 1'b0, '0);
    add_transfer(CTRL, 1'b0, '0, 3'd3);
    run_burst();
    foreach (burst[i]) begin
      expect_equal($sformatf("size or alignment error %0d", i), {31'd0, burst[i].error}, 32'd1);
    end
    ahb_read(CTRL, data, error);
    expect_equal("CTRL after refused writes", data, 32'd0);
  endtask

  task automatic test_pipelined();
    write_okay(PLL_GAL, 32'hA5A5_0001);
    burst.delete();
    add_transfer(ID, 1'b0, '0);
    add_transfer(PLL_GAL, 1'b0, '0);
    add_transfer(DLL_GAL, 1'b1, 32'h5A5A_0002);
    add_transfer(BRIDGE, 1'b0, '0);
    add_transfer(DLL_GAL, 1'b0, '0);
    add_transfer(CTRL, 1'b1, 32'd1, 3'd1);
    add_transfer(ID, 1'b0, '0);
    add_transfer(16'h0010, 1'b0, '0);
    add_transfer(DLL_GAL, 1'b0, '0);
    run_burst();
    expect_equal("burst ID", burst[0].read_data, 32'h4754_5202);
    expect_equal("burst PLL_GAL", burst[1].read_data, 32'hA5A5_0001);
    expect_equal("burst BRIDGE", burst[3].read_data, 32'd1);
    expect_equal("burst DLL_GAL", burst[4].read_data, 32'h5A5A_0002);
    expect_equal("burst size error", {31'd0, burst[5].error}, 32'd1);
    expect_equal("burst ID after error", burst[6].read_data, 32'h4754_5202);
    expect_equal("burst unlisted", burst[7].read_data, 32'd0);
    expect_equal("burst DLL_GAL again", burst[8].read_data, 32'h5A5A_0002);
    foreach (burst[i]) begin
      if (i != 5) begin
        expect_equal($sformatf("burst response %0d", i), {31'd0, burst[i].error}, 32'd0);
      end
    end
  endtask

  // A core register read takes 5 to 6 hclk cycles from its address phase.
  task automatic test_latency();
    logic [31:0] data;
    logic error;
    time start;
    int longest;
    longest = 0;
    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(0, 3)) @(posedge core_clk);
      @(negedge hclk);
      start = $time;
      ahb_read(PLL_GPS, data, error, 1'b1);
      if (int'(($time - start) / (2 * HCLK_HALF)) > longest) begin
        longest = int'(($time - start) / (2 * HCLK_HALF));
      end
    end
    expect_true($sformatf("core read in %0d hclk cycles", longest), longest <= 6);
  endtask

  task automatic test_status();
    logic [31:0] expected;
    read_expect(STATUS, {22'd0, 1'b0, alignment_open, lanes_up, lanes_joined});
    lanes_joined = 4'b0110;
    lanes_up = 4'b0111;
    alignment_open = 1'b0;
    read_expect(STATUS, {22'd0, 1'b0, 1'b0, 4'b0111, 4'b0110});
    core_pulse(0, '0);
    read_expect(STATUS, {22'd0, 1'b1, 1'b0, 4'b0111, 4'b0110});
    write_okay(STATUS, 32'hFFFF_FDFF);           // bit 9 clear: no effect
    read_expect(STATUS, {22'd0, 1'b1, 1'b0, 4'b0111, 4'b0110});
    write_okay(STATUS, 32'h0000_0200);
    read_expect(STATUS, {22'd0, 1'b0, 1'b0, 4'b0111, 4'b0110});

    core_pulse(1, 4'b0101);
    core_pulse(2, 4'b1000);
    core_pulse(3, 4'b0010);
    core_pulse(4, 4'b0001);
    core_pulse(1, 4'b0001);
    expected = {16'd0, 4'b0001, 4'b0010, 4'b1000, 4'b0101};
    read_expect(LANE_ERROR, expected);
    write_okay(LANE_ERROR, 32'h0000_0205);
    read_expect(LANE_ERROR, expected & ~32'h0000_0205);
    write_okay(LANE_ERROR, 32'hFFFF_FFFF);
    read_expect(LANE_ERROR, 32'd0);
  endtask

  task automatic test_counters();
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] count;
    int pulse_cycle;

    repeat (5) core_pulse(5, '0);
    read_expect(DISCARDED_DUMPS, 32'd5);
    write_okay(DISCARDED_DUMPS, 32'd0);
    read_expect(DISCARDED_DUMPS, 32'd5);
    write_okay(DISCARDED_DUMPS, 32'd2);
    read_expect(DISCARDED_DUMPS, 32'd3);
    write_okay(DISCARDED_DUMPS, 32'hFFFF_FFFF);
    read_expect(DISCARDED_DUMPS, 32'd0);
    core_pulse(5, '0);
    read_expect(DISCARDED_DUMPS, 32'd1);

    // longest block and block count
    read_value(BLOCK_COUNT, count);
    block_cycles = {10'd12, 10'd300, 10'd544, 10'd500};
    core_pulse(7, 4'b1111);
    read_expect(BLOCK_CYCLES, 32'd544);
    read_expect(BLOCK_COUNT, count + 1);
    block_cycles = {10'd12, 10'd600, 10'd999, 10'd100};
    core_pulse(7, 4'b0100);
    read_expect(BLOCK_CYCLES, 32'd600);
    read_expect(BLOCK_COUNT, count + 1);
    block_cycles = {10'd700, 10'd20, 10'd30, 10'd40};
    core_pulse(7, 4'b0111);
    read_expect(BLOCK_CYCLES, 32'd600);
    read_expect(BLOCK_COUNT, count + 2);
    write_okay(BLOCK_CYCLES, 32'd0);
    read_expect(BLOCK_CYCLES, 32'd600);
    write_okay(BLOCK_CYCLES, 32'd599);
    read_expect(BLOCK_CYCLES, 32'd600);
    write_okay(BLOCK_CYCLES, 32'd600);
    read_expect(BLOCK_CYCLES, 32'd0);
    core_pulse(7, 4'b1000);
    read_expect(BLOCK_CYCLES, 32'd700);
    write_okay(BLOCK_COUNT, 32'd0);
    read_expect(BLOCK_COUNT, count + 2);

    // free-running cycle count
    read_value(CYCLE_COUNT, earlier);
    read_value(CYCLE_COUNT, later);
    expect_true("CYCLE_COUNT advances", (later - earlier) > 4 && (later - earlier) < 200);
    write_okay(CYCLE_COUNT, 32'd0);
    read_value(CYCLE_COUNT, earlier);
    expect_true("CYCLE_COUNT ignores writes", earlier > later);

    // epoch times: the value is CYCLE_COUNT of the cycle of the pulse
    @(negedge core_clk);
    epoch_write = 4'b1111;
    pulse_cycle = core_cycle;
    @(negedge core_clk);
    epoch_write = 4'b0000;
    for (int lane = 0; lane < 4; lane++) begin
      read_expect(EPOCH_TIME + 16'(4 * lane), 32'(pulse_cycle));
    end
    @(negedge core_clk);
    epoch_write = 4'b0100;
    pulse_cycle = core_cycle;
    @(negedge core_clk);
    epoch_write = 4'b0000;
    read_expect(EPOCH_TIME + 16'd8, 32'(pulse_cycle));
    read_value(EPOCH_TIME, earlier);
    expect_true("EPOCH_TIME0 kept", earlier != 32'(pulse_cycle));
  endtask

  task automatic test_code_access();
    logic [255:0] word;
    logic [31:0] value;
    logic error;
    int fetches;
    for (int memory = 0; memory < 3; memory++) begin
      word = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
      write_okay(CODE_SELECT, {16'hFFFF, 8'(64 + memory), 6'h3F, 2'(memory)});
      read_expect(CODE_SELECT, {16'd0, 8'(64 + memory), 6'd0, 2'(memory)});
      for (int i = 0; i < 8; i++) begin
        write_okay(CODE_DATA + 16'(4 * i), word[32 * i +: 32]);
      end
      fetch_latency = memory * 4;
      write_okay(CODE_COMMAND, 32'd1);
      expect_true("code write reached memory", code_model[memory][64 + memory] === word);
      for (int i = 0; i < 8; i++) begin
        write_okay(CODE_DATA + 16'(4 * i), 32'd0);
      end
      write_okay(CODE_COMMAND, 32'd2);
      for (int i = 0; i < 8; i++) begin
        read_expect(CODE_DATA + 16'(4 * i), word[32 * i +: 32]);
      end
    end

    // both bits: the write goes ahead
    code_model[1][8'h10] = '0;
    write_okay(CODE_SELECT, {16'd0, 8'h10, 6'd0, 2'd1});
    write_okay(CODE_COMMAND, 32'd3);
    expect_true("both command bits write", code_model[1][8'h10] === word);

    // memory 3 completes without an access
    fetches = fetch_count;
    write_okay(CODE_SELECT, {16'd0, 8'h10, 6'd0, 2'd3});
    ahb_write(CODE_COMMAND, 32'd2, error);
    expect_equal("memory 3 response", {31'd0, error}, 32'd0);
    expect_equal("memory 3 makes no access", 32'(fetch_count), 32'(fetches));
    read_value(CODE_DATA, value);
    expect_equal("memory 3 keeps the staging word", value, word[31:0]);
  endtask

  // A core reset at a random point of a core access. The access ends with
  // OKAY and the old data only if it completed before the reset reached hclk,
  // else with ERROR, and never hangs.
  task automatic test_core_reset_in_flight(input int rounds);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    time reset_time;
    int okay_count;
    int error_count;
    okay_count = 0;
    error_count = 0;
    for (int round = 0; round < rounds; round++) begin
      value = $urandom() | 32'h1;
      write_okay(PLL_GPS, value);
      fork
        ahb_read(PLL_GPS, data, error);
        begin
          repeat ($urandom_range(0, 30)) @(posedge core_clk);
          reset_time = $time;
          core_reset($urandom_range(1, 20));
        end
      join
      if (error) begin
        error_count++;
      end else begin
        okay_count++;
        expect_equal("read completed before core reset", data, value);
        expect_true("OKAY response long after the core reset", burst[0].finished <= reset_time + 5 * 2 * HCLK_HALF);
      end
      wait_core_restart();
      read_expect(PLL_GPS, 32'd0);
    end
    expect_true("core reset rounds give both outcomes", okay_count > 0 && error_count > 0);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic error;
    int fetches;

    // a code command waiting on the fetch
    fetch_latency = 200;
    write_okay(CODE_SELECT, {16'd0, 8'h22, 6'd0, 2'd0});
    fork
      ahb_write(CODE_COMMAND, 32'd1, error);
      begin
        repeat (40) @(posedge core_clk);
        core_reset(10);
      end
    join
    expect_equal("code command during core reset", {31'd0, error}, 32'd1);
    fetch_latency = 3;
    wait_core_ready();

    // accesses while the core is in reset
    write_okay(CTRL, 32'd1);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (20) @(posedge hclk);
    ahb_read(CTRL, data, error);
    expect_equal("read in core reset", {31'd0, error}, 32'd1);
    ahb_write(CODE_COMMAND, 32'd1, error);
    expect_equal("code write in core reset", {31'd0, error}, 32'd1);
    read_expect(ID, 32'h4754_5202);
    read_expect(BRIDGE, 32'd0);
    expect_equal("nav_in_ready in core reset", {31'd0, nav_in_ready}, 32'd0);

    // an access in the first cycle after the core reset ends
    @(posedge hclk);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    ahb_read(CTRL, data, error);
    expect_equal("read right after core reset", {31'd0, error}, 32'd1);
    wait_core_ready();
    read_expect(CTRL, 32'd0);
    read_expect(FALLBACK, 32'h0000_4000);

    // a one-cycle core reset still reaches hclk
    fork
      ahb_read(CTRL, data, error);
      begin
        repeat (3) @(posedge core_clk);
        core_reset(1);
      end
    join
    expect_equal("read across a one-cycle core reset", {31'd0, error}, 32'd1);
    wait_core_ready();

    // a code write ended with ERROR never reaches the code memories
    fetches = fetch_count;
    write_okay(CODE_SELECT, {16'd0, 8'h44, 6'd0, 2'd0});
    fork
      ahb_write(CODE_COMMAND, 32'd1, error);
      begin
        repeat (3) @(posedge core_clk);
        core_reset(1);
      end
    join
    expect_equal("code write across a one-cycle core reset", {31'd0, error}, 32'd1);
    wait_core_ready();
    write_okay(CODE_SELECT, {16'd0, 8'h44, 6'd0, 2'd0});
    expect_equal("no code access after the aborted write", 32'(fetch_count), 32'(fetches));
  endtask

  // hresetn while a core access is in flight: the access completes on the
  // core side if its request was raised, its response is dropped, and the
  // first access after the reset gets its own data.
  task automatic test_hreset(input int rounds);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [31:0] data;
    logic error;
    logic request_seen;
    int delay;
    for (int round = 0; round < rounds; round++) begin
      old_value = $urandom();
      new_value = ~old_value;
      other_value = $urandom();
      write_okay(DLL_GPS, old_value);
      write_okay(PLL_GAL, other_value);
      delay = $urandom_range(1, 14);
      request_seen = 1'b0;
      fork
        begin
          burst.delete();
          add_transfer(DLL_GPS, 1'b1, new_value);
          add_transfer(PLL_GAL, 1'b0, '0);
          fork
            run_burst();
          join_none
          repeat (delay) @(posedge hclk);
          #1;
          request_seen = dut.u_ahb.request_q;
          @(negedge hclk);
          hresetn = 1'b0;
          disable fork;
        end
      join
      drive_idle();
      repeat ($urandom_range(3, 5)) @(negedge hclk);
      expect_equal("hreadyout in hclk reset", {31'd0, ahb_hreadyout}, 32'd1);

      // the first cycle after hresetn rises
      hresetn = 1'b1;
      ahb_read(PLL_GAL, data, error, 1'b1);
      expect_equal("read right after hresetn", {31'd0, error}, 32'd0);
      expect_equal("read right after hresetn gets its own data", data, other_value);
      read_value(DLL_GPS, data);
      if (request_seen) begin
        expect_equal("write in flight at hresetn completes", data, new_value);
      end else begin
        expect_true("write before hresetn", data == old_value || data == new_value);
      end
    end
  endtask

  // A code read waiting on the fetch when hresetn arrives, then at once a
  // read of another register. An acknowledge of the code read arriving late
  // would end the new read with the wrong data.
  task automatic test_hreset_stale(input int rounds);
    logic [31:0] value;
    logic [31:0] data;
    logic error;
    write_okay(CODE_SELECT, {16'd0, 8'h33, 6'd0, 2'd2});
    for (int round = 0; round < rounds; round++) begin
      value = $urandom();
      write_okay(DLL_GAL, value);
      write_okay(PLL_GPS, ~value);
      read_expect(PLL_GPS, ~value);
      fetch_latency = $urandom_range(2, 40);
      fork
        begin
          burst.delete();
          add_transfer(CODE_COMMAND, 1'b1, 32'd2);
          fork
            run_burst();
          join_none
          wait (dut.u_ahb.request_q === 1'b1);
          repeat ($urandom_range(0, 2)) @(posedge hclk);
          @(negedge hclk);
          hresetn = 1'b0;
          disable fork;
        end
      join
      drive_idle();
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_read(DLL_GAL, data, error, 1'b1);
      expect_equal("read after hresetn response", {31'd0, error}, 32'd0);
      expect_equal("read after hresetn data", data, value);
    end
    fetch_latency = 3;
  endtask

  // FIRST CYCLES AFTER HRESETN
  // hresetn falls, stays low for four edges and rises just after the last of
  // them. The master leaves reset with it, so the first address phase is
  // driven in the next cycle and sampled at the first edge after the release,
  // or one cycle later with late set.
  task automatic release_hresetn(input bit late);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #($urandom_range(100, 1500));
    hresetn = 1'b1;
    if (late) begin
      @(negedge hclk);
    end
  endtask

  task automatic first_write(input bit late, input logic [15:0] address, input logic [31:0] data,
                             output logic error);
    release_hresetn(late);
    ahb_write(address, data, error);
  endtask

  task automatic first_read(input bit late, input logic [15:0] address, output logic [31:0] data,
                            output logic error);
    release_hresetn(late);
    ahb_read(address, data, error);
  endtask

  task automatic test_first_cycles();
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    string which;
    for (int late = 0; late < 2; late++) begin
      which = late ? "second" : "first";

      // a core-side write lands
      value = $urandom();
      write_okay(PLL_GPS, ~value);
      first_write(late, PLL_GPS, value, error);
      expect_equal($sformatf("write of PLL_GPS at the %s edge after hresetn, response", which), {31'd0, error}, 32'd0);
      read_value(PLL_GPS, data);
      expect_equal($sformatf("PLL_GPS after its write at the %s edge after hresetn", which), data, value);

      write_okay(CTRL, 32'd0);
      first_write(late, CTRL, 32'd1, error);
      expect_equal($sformatf("write of CTRL at the %s edge after hresetn, response", which), {31'd0, error}, 32'd0);
      read_value(CTRL, data);
      expect_equal($sformatf("CTRL after its write at the %s edge after hresetn", which), data, 32'd1);
      write_okay(CTRL, 32'd0);

      // reads return the register
      first_read(late, ID, data, error);
      expect_equal($sformatf("read of ID at the %s edge after hresetn, response", which), {31'd0, error}, 32'd0);
      expect_equal($sformatf("read of ID at the %s edge after hresetn", which), data, 32'h4754_5202);
      first_read(late, PLL_GPS, data, error);
      expect_equal($sformatf("read of PLL_GPS at the %s edge after hresetn, response", which), {31'd0, error}, 32'd0);
      expect_equal($sformatf("read of PLL_GPS at the %s edge after hresetn", which), data, value);

      // with the core in reset, a core-side access ends with ERROR
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      first_read(late, PLL_GPS, data, error);
      expect_equal($sformatf("read of PLL_GPS at the %s edge after hresetn, core in reset", which),
                   {31'd0, error}, 32'd1);
      first_write(late, DLL_GPS, value, error);
      expect_equal($sformatf("write of DLL_GPS at the %s edge after hresetn, core in reset", which),
                   {31'd0, error}, 32'd1);
      read_expect(ID, 32'h4754_5202);
      @(posedge core_clk);
      core_rst_n <= 1'b1;
      wait_core_ready();
      read_expect(PLL_GPS, 32'd0);
      read_expect(DLL_GPS, 32'd0);
    end
  endtask

  // hresetn falls between the address phase of a write and its data phase.
  // The master is reset with it and never drives the data, so HWDATA keeps
  // the idle bus value. The address phase was sampled with hresetn low, so
  // nothing may be written.
  task automatic test_reset_meets_address(input int rounds);
    logic [15:0] addresses [2];
    string names [2];
    logic [31:0] kept;
    logic [31:0] data;
    addresses = '{CODE_DATA + 16'd4, PLL_GPS};
    names = '{"CODE_DATA1", "PLL_GPS"};
    for (int round = 0; round < rounds; round++) begin
      foreach (addresses[i]) begin
        kept = round == 0 ? 32'hF6DC_A39C : $urandom();
        write_okay(addresses[i], kept);
        ahb_hwdata = round == 0 ? 32'h0302_2A30 : $urandom();
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = NONSEQ;
        ahb_haddr = addresses[i];
        ahb_hwrite = 1'b1;
        ahb_hsize = WORD;
        #($urandom_range(100, 1900));
        hresetn = 1'b0;
        @(negedge hclk);
        drive_idle();
        repeat (4) @(posedge hclk);
        #($urandom_range(100, 1500));
        hresetn = 1'b1;
        wait_core_ready();
        read_value(addresses[i], data);
        expect_equal($sformatf("%s after a write whose address phase met hresetn", names[i]), data, kept);
      end
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_core_ready();
    expect_true("control outputs known after reset",
                !$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, nav_in_ready, nav_out_valid, cmd_word_valid,
                             code_access_valid, code_access_write, code_access_memory, code_access_address,
                             code_access_data, loop_open, fallback_threshold, gamma, kappa,
                             pll_gps, pll_gal, dll_gps, dll_gal}));

    test_reset_values();
    test_configuration();
    test_size_errors();
    test_pipelined();
    test_status();
    test_counters();
    test_code_access();
    test_core_reset();
    test_core_reset_in_flight(40);
    test_hreset(30);
    test_hreset_stale(30);
    test_first_cycles();
    test_reset_meets_address(6);
    test_configuration();
    test_latency();

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "trk_host_ahb_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "trk_host_ahb_tb: time limit");
  end

endmodule
