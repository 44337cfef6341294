// Unit test of the processor link of trk_host: command words in, measurement records out.
module trk_host_link_tb;
  import trk_pkg::*;

  localparam int CORE_HIGH = 470;            // ps, 941 ps period
  localparam int CORE_LOW = 471;
  localparam int HCLK_HALF = 2000;
  localparam int QUEUE_WORDS = 128;

  localparam logic [15:0] LOST_RECORDS = 16'h0124;
  localparam logic [15:0] BRIDGE = 16'h0004;

  // DUT SIGNALS
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             hclk = 1'b0;
  logic             hresetn = 1'b0;

  logic             ahb_hsel = 1'b0;
  logic [15:0]      ahb_haddr = '0;
  logic [1:0]       ahb_htrans = 2'b00;
  logic             ahb_hwrite = 1'b0;
  logic [31:0]      ahb_hwdata = '0;
  logic [31:0]      ahb_hrdata;
  logic             ahb_hreadyout;
  logic             ahb_hresp;

  logic             nav_in_valid = 1'b0;
  logic [63:0]      nav_in_data = '0;
  logic             nav_in_ready;
  logic             nav_out_valid;
  logic [63:0]      nav_out_data;
  logic             nav_out_ready = 1'b0;
  logic             cmd_word_valid;
  logic [63:0]      cmd_word;
  logic             cmd_word_ready = 1'b0;
  logic             record_valid = 1'b0;
  logic [63:0]      record_a = '0;
  logic [63:0]      record_b = '0;

  logic             code_access_valid;
  logic             code_access_write;
  logic [1:0]       code_access_memory;
  logic [7:0]       code_access_address;
  logic [255:0]     code_access_data;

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
    .ahb_hsize             (3'd2),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .nav_in_valid          (nav_in_valid),
    .nav_in_data           (nav_in_data),
    .nav_in_ready          (nav_in_ready),
    .nav_out_valid         (nav_out_valid),
    .nav_out_data          (nav_out_data),
    .nav_out_ready         (nav_out_ready),
    .cmd_word_valid        (cmd_word_valid),
    .cmd_word              (cmd_word),
    .cmd_word_ready        (cmd_word_ready),
    .record_valid          (record_valid),
    .record_a              (record_a),
    .record_b              (record_b),
    .loop_open             (),
    .fallback_threshold    (),
    .gamma                 (),
    .kappa                 (),
    .pll_gps               (),
    .pll_gal               (),
    .dll_gps               (),
    .dll_gal               (),
    .lanes_joined          (4'd0),
    .lanes_up              (4'd0),
    .alignment_open        (1'b0),
    .command_error         (1'b0),
    .error_epoch           (4'd0),
    .error_overflow        (4'd0),
    .error_dropped         (4'd0),
    .error_overrun         (4'd0),
    .discarded             (1'b0),
    .epoch_write           (4'd0),
    .block_done            (4'd0),
    .block_cycles          ('0),
    .code_access_valid     (code_access_valid),
    .code_access_write     (code_access_write),
    .code_access_memory    (code_access_memory),
    .code_access_address   (code_access_address),
    .code_access_data      (code_access_data),
    .code_access_done      (1'b0),
    .code_access_read_data ('0)
  );

  // CLOCKS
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

  function automatic void check(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endfunction

  // TRAFFIC SETTINGS
  int  in_percent = 70;                    // chance of a new command word in a cycle
  int  command_ready_percent = 60;
  int  out_ready_percent = 100;
  int  record_gap_least = 2;               // cycles between records
  int  record_gap_most = 8;
  bit  traffic_on = 1'b0;
  bit  records_on = 1'b0;

  // COMMAND WORDS IN
  // The driver keeps valid and data until the word is taken, also across a
  // core reset.
  int unsigned next_word = 0;
  int unsigned expected_words[$];
  int unsigned words_in = 0;
  int unsigned words_out = 0;

  // A core reset drops every word inside, and one taken at the reset edge.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      expected_words.delete();
    end else if (nav_in_valid && nav_in_ready) begin
      expected_words.push_back(nav_in_data[31:0]);
      words_in++;
    end
    if (nav_in_valid && !nav_in_ready) begin
      // keep the word
    end else if (traffic_on && ($urandom_range(0, 99) < in_percent)) begin
      nav_in_valid <= 1'b1;
      nav_in_data <= {32'hC0DE_0000, next_word};
      next_word++;
    end else begin
      nav_in_valid <= 1'b0;
      nav_in_data <= 'x;
    end
  end

  // COMMAND WORDS OUT
  logic        held_command_valid = 1'b0;
  logic [63:0] held_command;

  always @(posedge core_clk) begin
    if (held_command_valid) begin
      check("cmd_word_valid fell before the word was taken", cmd_word_valid);
      check("cmd_word changed before it was taken", cmd_word === held_command);
    end
    held_command_valid <= cmd_word_valid && !cmd_word_ready && core_rst_n;
    held_command <= cmd_word;
    if (cmd_word_valid && cmd_word_ready && core_rst_n) begin
      words_out++;
      if (expected_words.size() == 0) begin
        errors++;
        $error("command word 0x%016h that was never sent", cmd_word);
      end else begin
        check($sformatf("command word %0d in order", expected_words[0]),
              cmd_word === {32'hC0DE_0000, expected_words[0]});
        void'(expected_words.pop_front());
      end
    end
    cmd_word_ready <= ($urandom_range(0, 99) < command_ready_percent);
  end

  // RECORDS IN
  // Each record is tagged with its number in both words. The queue decision
  // is read from the queue, then held to its rule: a record is dropped only
  // when two words are not free or when the one before came in the cycle
  // before, and every kept record must come out whole and in order.
  int unsigned next_record = 1;
  int unsigned kept_records[$];
  int unsigned records_sent = 0;
  int unsigned records_lost = 0;
  int unsigned words_kept = 0;             // two for each kept record
  int unsigned words_delivered = 0;
  int record_gap = 0;
  bit previous_kept_now = 1'b0;
  bit forced_back_to_back = 1'b0;

  always @(posedge core_clk) begin
    int occupancy;
    previous_kept_now <= 1'b0;
    if (!core_rst_n) begin
      kept_records.delete();
      words_kept = 0;
      records_lost = 0;
    end else if (record_valid) begin
      occupancy = int'(words_kept) - int'(words_delivered);
      records_sent++;
      if (dut.u_queue.accept) begin
        kept_records.push_back(record_a[31:0]);
        words_kept += 2;
        previous_kept_now <= 1'b1;
        check($sformatf("record %0d kept with %0d words inside", record_a[31:0], occupancy),
              occupancy <= QUEUE_WORDS + 2);
      end else begin
        records_lost++;
        check($sformatf("record %0d dropped with %0d words inside", record_a[31:0], occupancy),
              previous_kept_now || occupancy >= QUEUE_WORDS - 2);
      end
    end
    record_valid <= 1'b0;
    record_a <= 'x;
    record_b <= 'x;
    if (records_on) begin
      if (record_gap > 0) begin
        record_gap <= record_gap - 1;
      end else begin
        record_valid <= 1'b1;
        record_a <= {8'hA0, 24'd0, 32'(next_record)};
        record_b <= {8'hB0, 24'd0, 32'(next_record)};
        next_record++;
        if (forced_back_to_back) begin
          record_gap <= 0;
          forced_back_to_back <= 1'b0;
        end else begin
          record_gap <= $urandom_range(record_gap_least, record_gap_most) - 1;
        end
      end
    end
  end

  // RECORDS OUT
  logic        held_out_valid = 1'b0;
  logic [63:0] held_out;
  bit          expect_word_b = 1'b0;
  int unsigned open_record;

  always @(posedge core_clk) begin
    if (held_out_valid) begin
      check("nav_out_valid fell before the word was taken", nav_out_valid);
      check("nav_out_data changed before it was taken", nav_out_data === held_out);
    end
    held_out_valid <= nav_out_valid && !nav_out_ready && core_rst_n;
    held_out <= nav_out_data;
    if (!core_rst_n) begin
      expect_word_b = 1'b0;
      words_delivered = 0;
    end else if (nav_out_valid && nav_out_ready) begin
      words_delivered++;
      if (!expect_word_b) begin
        if (kept_records.size() == 0) begin
          errors++;
          $error("record word 0x%016h that was never kept", nav_out_data);
        end else begin
          open_record = kept_records.pop_front();
          check($sformatf("word A of record %0d", open_record),
                nav_out_data === {8'hA0, 24'd0, 32'(open_record)});
        end
        expect_word_b = 1'b1;
      end else begin
        check($sformatf("word B of record %0d", open_record),
              nav_out_data === {8'hB0, 24'd0, 32'(open_record)});
        expect_word_b = 1'b0;
      end
    end
    nav_out_ready <= ($urandom_range(0, 99) < out_ready_percent);
  end

  // RESET RULES
  // nav_in_ready, nav_out_valid and cmd_word_valid are low from the first
  // edge of a core reset to the end of the first cycle after it.
  logic reset_sampled_q = 1'b1;                // no check before the first edge
  int unsigned first_cycles_checked = 0;

  always @(posedge core_clk) begin
    if (!reset_sampled_q) begin
      check("nav_in_ready low in core reset", !nav_in_ready);
      check("nav_out_valid low in core reset", !nav_out_valid);
      check("cmd_word_valid low in core reset", !cmd_word_valid);
      if (core_rst_n) begin
        first_cycles_checked++;
      end
    end
    reset_sampled_q <= core_rst_n;
  end

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // AHB READ
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    do @(posedge hclk); while (!ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do @(posedge hclk); while (!ahb_hreadyout);
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output logic error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    do @(posedge hclk); while (!ahb_hreadyout);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge hclk); while (!ahb_hreadyout);
    error = ahb_hresp;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    int polls;
    polls = 0;
    do begin
      ahb_read(BRIDGE, data, error);
      polls++;
      if (polls > 200) begin
        $fatal(1, "BRIDGE.core_ready never set");
      end
    end while (data[0] !== 1'b1);
  endtask

  task automatic check_lost_records();
    logic [31:0] data;
    logic error;
    ahb_read(LOST_RECORDS, data, error);
    check("LOST_RECORDS response", !error);
    check($sformatf("LOST_RECORDS %0d, dropped %0d", data, records_lost), data == records_lost);
  endtask

  // Stops new traffic and lets everything inside leave.
  task automatic drain();
    traffic_on = 1'b0;
    records_on = 1'b0;
    command_ready_percent = 100;
    out_ready_percent = 100;
    repeat (300) @(posedge core_clk);
    check($sformatf("%0d command words left inside", expected_words.size()), expected_words.size() == 0);
    check($sformatf("%0d records left inside", kept_records.size()), kept_records.size() == 0);
    check("record left half sent", !expect_word_b);
  endtask

  // MAIN
  initial begin
    int seed;
    logic [31:0] data;
    logic error;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_core_ready();

    // steady streams, then random stalls on both sides
    traffic_on = 1'b1;
    records_on = 1'b1;
    in_percent = 100;
    command_ready_percent = 100;
    record_gap_least = 2;
    record_gap_most = 2;
    repeat (500) @(posedge core_clk);
    check("full rate on nav_in", words_in > 480);
    check("no record lost at full rate", records_lost == 0);
    in_percent = 70;
    command_ready_percent = 60;
    out_ready_percent = 70;
    record_gap_least = 2;
    record_gap_most = 8;
    repeat (3000) @(posedge core_clk);
    check("no record lost while the link keeps up", records_lost == 0);

    // records back to back: the second is dropped
    @(posedge core_clk);
    forced_back_to_back <= 1'b1;
    repeat (50) @(posedge core_clk);
    check($sformatf("back-to-back record dropped, %0d lost", records_lost), records_lost == 1);

    // the link stalls, the queue fills and records are dropped
    out_ready_percent = 0;
    repeat (1200) @(posedge core_clk);
    check("queue full drops records", records_lost > 1);
    out_ready_percent = 50;
    repeat (2000) @(posedge core_clk);
    drain();
    check_lost_records();
    ahb_write(LOST_RECORDS, 32'd5, error);
    records_lost = records_lost > 5 ? records_lost - 5 : 0;
    check_lost_records();
    ahb_write(LOST_RECORDS, 32'hFFFF_FFFF, error);
    records_lost = 0;
    check_lost_records();

    // hresetn alone in mid-traffic leaves the link running
    traffic_on = 1'b1;
    records_on = 1'b1;
    in_percent = 70;
    command_ready_percent = 60;
    out_ready_percent = 60;
    repeat (200) @(posedge core_clk);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    repeat (500) @(posedge core_clk);
    drain();
    check("no record lost across hresetn", records_lost == 0);

    // core reset alone in mid-traffic, several lengths and phases. The
    // command driver and the records keep going through the reset, so a word
    // and a record wait in the first cycle after it.
    for (int round = 0; round < 20; round++) begin
      traffic_on = 1'b1;
      records_on = 1'b1;
      in_percent = 100;
      command_ready_percent = $urandom_range(20, 100);
      out_ready_percent = $urandom_range(0, 100);
      record_gap_least = 2;
      record_gap_most = 3;
      repeat ($urandom_range(20, 400)) @(posedge core_clk);
      core_reset($urandom_range(1, 12));
      repeat ($urandom_range(2, 300)) @(posedge core_clk);
      drain();
      wait_core_ready();
      check_lost_records();
    end
    check("first cycle after each core reset checked", first_cycles_checked >= 20);
    check("records went through", records_sent > 1000);

    $display("%0d command words, %0d records sent", words_out, records_sent);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "trk_host_link_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "trk_host_link_tb: time limit");
  end

endmodule
