// Unit testbench of the code fetch: host access, refills from four partitions and start windows.
`timescale 1ps / 1ps

module trk_code_fetch_tb;
  import trk_pkg::*;

  parameter int BURST_GAP = 68;                    // least cycles between refill bursts of a partition
  parameter int REFILLS = 3000;

  localparam int FILL_CREDITS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #470 clk = ~clk;

  // DUT
  logic [LANES-1:0]      request_valid;
  logic [LANES-1:0][LOCAL_BITS-1:0] request_channel;
  logic [LANES-1:0][7:0] request_block;
  logic [LANES-1:0]      request_system;
  logic [LANES-1:0][5:0] request_prn;
  logic [LANES-1:0]      request_run;
  logic [LANES-1:0]      fill_valid;
  logic [LOCAL_BITS-1:0] fill_channel;
  logic                  fill_half;
  logic                  fill_run;
  logic [15:0]           fill_data;
  logic [15:0]           fill_pilot;
  logic [LANES-1:0]      fill_credit;
  logic                  window_valid;
  logic                  window_ready;
  logic                  window_system;
  logic [5:0]            window_prn;
  logic [7:0]            window_block;
  logic                  window_done;
  logic [63:0]           window_data;
  logic                  code_access_valid;
  logic                  code_access_write;
  logic [1:0]            code_access_memory;
  logic [7:0]            code_access_address;
  logic [255:0]          code_access_data;
  logic                  code_access_done;
  logic [255:0]          code_access_read_data;

  trk_code_fetch dut (.*);

  // MEMORY MODEL
  logic [127:0] gps_model [256];
  logic [255:0] data_model [256];
  logic [255:0] pilot_model [256];

  function automatic logic [15:0] model_chips(bit system, bit pilot, logic [5:0] prn, logic [7:0] block);
    if (!system) return pilot ? 16'h0 : gps_model[{prn[4:0], block[5:3]}][16 * block[2:0] +: 16];
    if (pilot) return pilot_model[{prn[3:0], block[7:4]}][16 * block[3:0] +: 16];
    return data_model[{prn[3:0], block[7:4]}][16 * block[3:0] +: 16];
  endfunction

  int errors;
  int cycle;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // HOST
  // Stimulus changes at the falling edge and is read there.
  task automatic host_access(bit write, logic [1:0] memory, logic [7:0] address, logic [255:0] data,
                             output logic [255:0] read_data, output int wait_cycles);
    code_access_valid   = 1'b1;
    code_access_write   = write;
    code_access_memory  = memory;
    code_access_address = address;
    code_access_data    = data;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("host access never done");
        break;
      end
    end while (!code_access_done);
    read_data = code_access_read_data;
    @(negedge clk);
    code_access_valid = 1'b0;
    @(negedge clk);
  endtask

  // REFILL REQUESTS
  // Each partition sends bursts of up to one request an engine, and at least
  // four, on consecutive cycles, as the engines ending a slot do.
  typedef struct packed {
    logic [LOCAL_BITS-1:0] channel;
    logic [7:0] block;
    logic       system;
    logic [5:0] prn;
    logic       run;
  } request_t;

  request_t expected [LANES][$];
  int       requests_sent;
  int       fills_seen;
  bit       traffic_on;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_partition
    initial begin
      request_valid[lane] = 1'b0;
      wait (rst_n);
      forever begin
        @(negedge clk);
        if (traffic_on && requests_sent < REFILLS) begin
          int burst;
          burst = $urandom_range(1, ENGINES > 4 ? ENGINES : 4);
          for (int engine = 0; engine < burst; engine++) begin
            request_t request;
            request.channel = LOCAL_BITS'($urandom);
            request.system  = 1'($urandom);
            request.prn     = request.system ? 6'($urandom_range(0, 15)) : 6'($urandom_range(0, 31));
            request.block   = request.system ? 8'($urandom) : 8'($urandom_range(0, 63));
            request.run     = 1'($urandom);
            request_valid[lane]   = 1'b1;
            request_channel[lane] = request.channel;
            request_block[lane]   = request.block;
            request_system[lane]  = request.system;
            request_prn[lane]     = request.prn;
            request_run[lane]     = request.run;
            expected[lane].push_back(request);
            requests_sent++;
            @(negedge clk);
          end
          request_valid[lane] = 1'b0;
          repeat ($urandom_range(BURST_GAP, 2 * BURST_GAP)) @(negedge clk);
        end
      end
    end
  end

  // FILL BUFFERS OF THE PARTITION PORTS
  // A fill waits a random time, as behind a start burst, before its credit
  // returns.
  int fill_buffer [LANES];

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= '0;
      for (int lane = 0; lane < LANES; lane++) fill_buffer[lane] = 0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        fill_credit[lane] <= 1'b0;
        if (fill_buffer[lane] > 0 && $urandom_range(0, 3) == 0) begin
          fill_buffer[lane]--;
          fill_credit[lane] <= 1'b1;
        end
      end

      if ($countones(fill_valid) > 1) fail("two fills in one cycle");
      for (int lane = 0; lane < LANES; lane++) begin
        if (fill_valid[lane]) begin
          request_t request;
          fills_seen++;
          fill_buffer[lane]++;
          if (fill_buffer[lane] > FILL_CREDITS) fail($sformatf("fill buffer of partition %0d overflows", lane));
          if (expected[lane].size() == 0) begin
            fail($sformatf("fill to partition %0d without a request", lane));
          end else begin
            request = expected[lane].pop_front();
            if (fill_channel != request.channel || fill_half != request.block[0] || fill_run != request.run)
              fail($sformatf("partition %0d fill tag %0d %0d %0d, expected %0d %0d %0d", lane,
                             fill_channel, fill_half, fill_run, request.channel, request.block[0], request.run));
            if (fill_data !== model_chips(request.system, 1'b0, request.prn, request.block))
              fail($sformatf("partition %0d data chips %h of system %0d PRN %0d block %0d, expected %h", lane,
                             fill_data, request.system, request.prn, request.block,
                             model_chips(request.system, 1'b0, request.prn, request.block)));
            if (fill_pilot !== model_chips(request.system, 1'b1, request.prn, request.block))
              fail($sformatf("partition %0d pilot chips %h, expected %h", lane, fill_pilot,
                             model_chips(request.system, 1'b1, request.prn, request.block)));
          end
        end
      end
    end
  end

  // QUEUE AND PRIORITY RULES
  // A request never meets a full queue, and the host is served only in a
  // cycle without an eligible refill. A full queue refuses a push even in a
  // cycle that pops it.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue_check
    always @(posedge clk) begin
      if (rst_n && request_valid[lane] && dut.gen_queue[lane].u_queue.occupied_q[dut.QUEUE_DEPTH - 1])
        fail($sformatf("refill request of partition %0d meets a full queue", lane));
    end
  end

  always @(posedge clk) begin
    if (rst_n && (dut.host_issue || dut.window_issue) && |dut.eligible) fail("host or window access before a refill");
  end

  // WINDOWS
  task automatic check_window(bit system, logic [5:0] prn, logic [7:0] block);
    logic [7:0]  next_block;
    logic [63:0] expected_window;
    int          waited;
    next_block = system ? block + 1'b1 : {2'b00, 6'(block[5:0] + 1'b1)};
    expected_window[16 * block[0] +: 16]      = model_chips(system, 1'b0, prn, block);
    expected_window[32 + 16 * block[0] +: 16] = model_chips(system, 1'b1, prn, block);
    expected_window[16 * next_block[0] +: 16]      = model_chips(system, 1'b0, prn, next_block);
    expected_window[32 + 16 * next_block[0] +: 16] = model_chips(system, 1'b1, prn, next_block);
    window_valid  = 1'b1;
    window_system = system;
    window_prn    = prn;
    window_block  = block;
    while (!window_ready) @(negedge clk);
    @(negedge clk);
    window_valid = 1'b0;
    waited = 0;
    while (!window_done && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (!window_done) fail("window never done");
    else if (window_data !== expected_window)
      fail($sformatf("window of system %0d PRN %0d block %0d is %h, expected %h", system, prn, block,
                     window_data, expected_window));
  endtask

  // SEQUENCE
  initial begin
    logic [255:0] read_data;
    int           wait_cycles;
    int           longest_wait;

    errors = 0;
    cycle = 0;
    requests_sent = 0;
    fills_seen = 0;
    traffic_on = 1'b0;
    window_valid = 1'b0;
    code_access_valid = 1'b0;
    code_access_write = 1'b0;
    code_access_memory = '0;
    code_access_address = '0;
    code_access_data = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // load every word of the three memories
    for (int word = 0; word < 256; word++) begin
      logic [255:0] value;
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      gps_model[word] = value[127:0];
      host_access(1'b1, 2'd0, 8'(word), value, read_data, wait_cycles);
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      data_model[word] = value;
      host_access(1'b1, 2'd1, 8'(word), value, read_data, wait_cycles);
      value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      pilot_model[word] = value;
      host_access(1'b1, 2'd2, 8'(word), value, read_data, wait_cycles);
    end

    // read back some words
    for (int check = 0; check < 64; check++) begin
      int word;
      int memory;
      word = $urandom_range(0, 255);
      memory = $urandom_range(0, 2);
      host_access(1'b0, 2'(memory), 8'(word), '0, read_data, wait_cycles);
      if (memory == 0 && read_data !== {128'b0, gps_model[word]}) fail($sformatf("GPS word %0d reads %h", word, read_data));
      if (memory == 1 && read_data !== data_model[word]) fail($sformatf("E1-B word %0d reads wrong", word));
      if (memory == 2 && read_data !== pilot_model[word]) fail($sformatf("E1-C word %0d reads wrong", word));
    end

    // windows at the code ends
    check_window(1'b0, 6'd5, 8'd63);
    check_window(1'b0, 6'd31, 8'd0);
    check_window(1'b1, 6'd15, 8'd255);
    check_window(1'b1, 6'd0, 8'd100);

    // refills with host reads and windows among them
    traffic_on = 1'b1;
    longest_wait = 0;
    while (requests_sent < REFILLS) begin
      int word;
      int memory;
      repeat ($urandom_range(0, 20)) @(negedge clk);
      if ($urandom_range(0, 1) == 1) begin
        word = $urandom_range(0, 255);
        memory = $urandom_range(0, 2);
        host_access(1'b0, 2'(memory), 8'(word), '0, read_data, wait_cycles);
        if (wait_cycles > longest_wait) longest_wait = wait_cycles;
        if (memory == 0 && read_data !== {128'b0, gps_model[word]}) fail($sformatf("GPS word %0d reads %h under refills", word, read_data));
        if (memory == 1 && read_data !== data_model[word]) fail($sformatf("E1-B word %0d reads wrong under refills", word));
        if (memory == 2 && read_data !== pilot_model[word]) fail($sformatf("E1-C word %0d reads wrong under refills", word));
      end else begin
        bit system;
        system = 1'($urandom);
        check_window(system, system ? 6'($urandom_range(0, 15)) : 6'($urandom_range(0, 31)),
                     system ? 8'($urandom) : 8'($urandom_range(0, 63)));
      end
    end
    repeat (200) @(negedge clk);

    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[lane].size() != 0) fail($sformatf("partition %0d still waits for %0d fills", lane, expected[lane].size()));
    end
    if (fills_seen != requests_sent) fail($sformatf("%0d fills for %0d requests", fills_seen, requests_sent));
    $display("requests %0d  fills %0d  longest host access %0d cycles", requests_sent, fills_seen, longest_wait);
    $display("CODE FETCH %s %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) $error("code fetch testbench failed");
    $finish;
  end

endmodule
