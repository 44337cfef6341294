// Unit test of the event counters of trk_host_registers: writes that meet an event in the same core cycle.
module trk_host_registers_tb;
  import trk_pkg::*;

  localparam logic [13:0] LOST_RECORDS = 14'h0124 >> 2;
  localparam logic [13:0] DISCARDED_DUMPS = 14'h0128 >> 2;
  localparam logic [13:0] BLOCK_CYCLES = 14'h012C >> 2;
  localparam logic [13:0] CYCLE_COUNT = 14'h0134 >> 2;

  // DUT SIGNALS
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             access_valid = 1'b0;
  logic             access_write = 1'b0;
  logic [13:0]      access_address = '0;
  logic [31:0]      access_write_data = '0;
  logic             access_done;
  logic [31:0]      access_read_data;
  logic             discarded = 1'b0;
  logic             record_lost = 1'b0;
  logic [3:0]       block_done = '0;
  logic [3:0][9:0]  block_cycles = '0;

  int errors = 0;
  int checks = 0;

  trk_host_registers dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data),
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
    .discarded             (discarded),
    .record_lost           (record_lost),
    .epoch_write           (4'd0),
    .block_done            (block_done),
    .block_cycles          (block_cycles),
    .code_access_valid     (),
    .code_access_write     (),
    .code_access_memory    (),
    .code_access_address   (),
    .code_access_data      (),
    .code_access_done      (1'b0),
    .code_access_read_data ('0)
  );

  initial begin
    forever begin
      #5 clk = ~clk;
    end
  end

  function automatic void check(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%s", what);
    end
  endfunction

  // MODEL
  // The counters as the interface states them, cycle by cycle. A run enters
  // the register block's pair one cycle after its block_done, and the pair
  // is what a write meets.
  logic [31:0]      model_lost = '0;
  logic [31:0]      model_discarded = '0;
  logic [1:0][9:0]  model_pair = '0;
  logic [9:0]       model_longest = '0;

  function automatic logic [31:0] counter_next(input logic [31:0] count, input bit write, input logic [31:0] value,
                                               input bit event_now);
    if (write)
      return (count < value ? 32'd0 : count - value) + 32'(event_now);
    return count + 32'(event_now);
  endfunction

  function automatic logic [9:0] larger(input logic [9:0] a, input logic [9:0] b);
    return a > b ? a : b;
  endfunction

  function automatic logic [13:0] name_address(input string name);
    if (name == "LOST_RECORDS")
      return LOST_RECORDS;
    if (name == "DISCARDED_DUMPS")
      return DISCARDED_DUMPS;
    return BLOCK_CYCLES;
  endfunction

  function automatic logic [31:0] model_value(input logic [13:0] address);
    case (address)
      LOST_RECORDS: return model_lost;
      DISCARDED_DUMPS: return model_discarded;
      BLOCK_CYCLES: return {22'd0, model_longest};
      default: return 32'h0;
    endcase
  endfunction

  // CYCLE
  // The inputs are set between falling and rising edges. A cycle moves the
  // model on by the same inputs and checks the data of a read after the edge.
  bit          reading = 1'b0;
  logic [31:0] read_expected;
  string       read_name;

  // Cases met in the random traffic
  int met_lost_floor_event = 0;
  int met_lost_write_event = 0;
  int met_discarded_floor_event = 0;
  int met_discarded_write_event = 0;
  int met_block_clear_run = 0;
  int met_block_kept_run = 0;

  task automatic cycle();
    bit write;
    bit clear;
    logic [1:0][9:0] pair;
    logic [3:0][9:0] finished;
    write = access_valid && access_write;
    reading = access_valid && !access_write;
    read_expected = model_value(access_address);

    if (write && access_address == LOST_RECORDS && record_lost)
      if (model_lost < access_write_data)
        met_lost_floor_event++;
      else
        met_lost_write_event++;
    if (write && access_address == DISCARDED_DUMPS && discarded)
      if (model_discarded < access_write_data)
        met_discarded_floor_event++;
      else
        met_discarded_write_event++;

    model_lost = counter_next(model_lost, write && access_address == LOST_RECORDS, access_write_data, record_lost);
    model_discarded = counter_next(model_discarded, write && access_address == DISCARDED_DUMPS, access_write_data,
                                   discarded);
    clear = write && access_address == BLOCK_CYCLES && {22'd0, model_longest} <= access_write_data;
    if (write && access_address == BLOCK_CYCLES && model_pair != '0)
      if (clear)
        met_block_clear_run++;
      else
        met_block_kept_run++;
    if (clear)
      model_longest = larger(model_pair[0], model_pair[1]);
    else
      model_longest = larger(model_longest, larger(model_pair[0], model_pair[1]));
    for (int partition = 0; partition < 4; partition++)
      finished[partition] = block_done[partition] ? block_cycles[partition] : 10'd0;
    pair[0] = larger(finished[0], finished[1]);
    pair[1] = larger(finished[2], finished[3]);
    model_pair = pair;

    @(posedge clk);
    @(negedge clk);
    if (reading) begin
      check($sformatf("%s read 0x%08h, model 0x%08h", read_name, access_read_data, read_expected),
            access_read_data === read_expected);
      check($sformatf("access done after a read of %s", read_name), access_done === 1'b1);
    end
    access_valid = 1'b0;
    access_write = 1'b0;
    record_lost = 1'b0;
    discarded = 1'b0;
    block_done = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle();
  endtask

  task automatic read_register(input string name);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_address = name_address(name);
    read_name = name;
  endtask

  task automatic write_register(input string name, input logic [31:0] value);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_address = name_address(name);
    access_write_data = value;
  endtask

  // A read in a cycle of its own, checked against the value given and the model.
  task automatic expect_register(input string name, input logic [31:0] expected, input string what);
    read_register(name);
    check($sformatf("%s: model gives 0x%08h for %s, expected 0x%08h", what, model_value(name_address(name)), name,
                    expected), model_value(name_address(name)) === expected);
    cycle();
    check($sformatf("%s: %s read 0x%08h, expected 0x%08h", what, name, access_read_data, expected),
          access_read_data === expected);
  endtask

  task automatic set_event(input string name);
    if (name == "LOST_RECORDS")
      record_lost = 1'b1;
    else
      discarded = 1'b1;
  endtask

  // A count of exactly the value given, from a clear and that many events.
  task automatic set_count(input string name, input int count);
    write_register(name, 32'hFFFF_FFFF);
    cycle();
    for (int i = 0; i < count; i++) begin
      set_event(name);
      cycle();
    end
    expect_register(name, 32'(count), $sformatf("%s set to %0d", name, count));
  endtask

  // A run of the given length in one partition, ending in this cycle.
  task automatic end_run(input int partition, input logic [9:0] length);
    block_done[partition] = 1'b1;
    block_cycles[partition] = length;
  endtask

  task automatic set_longest(input logic [9:0] length);
    write_register("BLOCK_CYCLES", 32'hFFFF_FFFF);
    cycle();
    end_run($urandom_range(0, 3), length);
    idle(3);
    expect_register("BLOCK_CYCLES", {22'd0, length}, $sformatf("BLOCK_CYCLES set to %0d", length));
  endtask

  // COUNTER WRITE AND EVENT IN ONE CYCLE
  // The count is set to 40. Each write meets an event in its own cycle, in
  // the cycle before or after it, or none, and the count that follows is
  // checked against the interface's rule written out for the case.
  task automatic check_counter(input string name);
    string other;
    logic [31:0] values [8];
    logic [31:0] over_zero [4];
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] kept;
    other = name == "LOST_RECORDS" ? "DISCARDED_DUMPS" : "LOST_RECORDS";
    values = '{32'd0, 32'd1, 32'd17, 32'd39, 32'd40, 32'd41, 32'd1000, 32'hFFFF_FFFF};
    foreach (values[i]) begin
      value = values[i];
      kept = value > 40 ? 32'd0 : 32'd40 - value;

      // event in the write's cycle
      set_count(name, 40);
      write_register(name, value);
      set_event(name);
      cycle();
      expected = kept + 32'd1;
      expect_register(name, expected, $sformatf("write of 0x%08h over 40 with an event in its cycle", value));

      // no event
      set_count(name, 40);
      write_register(name, value);
      cycle();
      expect_register(name, kept, $sformatf("write of 0x%08h over 40 alone", value));

      // events in the cycles before and after the write
      set_count(name, 39);
      set_event(name);
      cycle();
      write_register(name, value);
      cycle();
      set_event(name);
      cycle();
      expect_register(name, kept + 32'd1, $sformatf("write of 0x%08h over 40 between two events", value));

      // the other counter's event does not count here
      set_count(name, 40);
      write_register(name, value);
      set_event(other);
      cycle();
      expect_register(name, kept, $sformatf("write of 0x%08h over 40 with an event of %s", value, other));
    end

    // A count of 0 and a write in the cycle of an event
    over_zero = '{32'd0, 32'd1, 32'hFFFF_FFFF, 32'h8000_0000};
    foreach (over_zero[i]) begin
      set_count(name, 0);
      write_register(name, over_zero[i]);
      set_event(name);
      cycle();
      expect_register(name, 32'd1, $sformatf("write of 0x%08h over 0 with an event in its cycle", over_zero[i]));
    end

    // Write-backs back to back, each with an event
    set_count(name, 10);
    for (int i = 0; i < 4; i++) begin
      write_register(name, 32'd3);
      set_event(name);
      cycle();
    end
    expect_register(name, 32'd2, "four writes of 3 over 10, each with an event");
  endtask

  // BLOCK_CYCLES WRITE AND RUN IN ONE CYCLE
  // The longest run is set to 300. A run ends in the write's cycle, the cycle
  // before or after it, or none, and writes on both sides of 300 clear or
  // keep. A run that ends in the write's cycle is the one in the pair when
  // the write lands (its block_done in the cycle before).
  task automatic check_block_cycles();
    logic [31:0] values [8];
    logic [9:0] runs [3];
    logic [31:0] value;
    logic [9:0] run;
    logic [9:0] expected;
    bit cleared;
    values = '{32'd0, 32'd299, 32'd300, 32'd301, 32'h3FF, 32'hFFFF_FFFF, 32'h0000_0400 | 32'd299, 32'h8000_012B};
    runs = '{10'd1, 10'd150, 10'd544};
    foreach (values[i]) begin
      value = values[i];
      cleared = 32'd300 <= value;
      foreach (runs[r]) begin
        run = runs[r];

        // run in the pair at the write
        set_longest(10'd300);
        end_run($urandom_range(0, 3), run);
        cycle();
        write_register("BLOCK_CYCLES", value);
        cycle();
        idle(2);
        expected = cleared ? run : larger(10'd300, run);
        expect_register("BLOCK_CYCLES", {22'd0, expected},
                        $sformatf("write of 0x%08h over 300 with a run of %0d ending in its cycle", value, run));

        // run two cycles before, already in the longest
        set_longest(10'd300);
        end_run($urandom_range(0, 3), run);
        cycle();
        idle(1);
        write_register("BLOCK_CYCLES", value);
        cycle();
        idle(2);
        expected = cleared ? (run > 10'd300 && 32'(run) > value ? run : 10'd0) : larger(10'd300, run);
        expect_register("BLOCK_CYCLES", {22'd0, expected},
                        $sformatf("write of 0x%08h over 300 with a run of %0d ending the cycle before", value, run));

        // run whose block_done is in the write's cycle
        set_longest(10'd300);
        write_register("BLOCK_CYCLES", value);
        end_run($urandom_range(0, 3), run);
        cycle();
        idle(2);
        expected = cleared ? run : larger(10'd300, run);
        expect_register("BLOCK_CYCLES", {22'd0, expected},
                        $sformatf("write of 0x%08h over 300 with a run of %0d ending the cycle after", value, run));
      end

      // no run
      set_longest(10'd300);
      write_register("BLOCK_CYCLES", value);
      cycle();
      idle(2);
      expect_register("BLOCK_CYCLES", cleared ? 32'd0 : 32'd300, $sformatf("write of 0x%08h over 300 alone", value));
    end

    // Runs in two partitions at once, the longer one in either pair
    for (int first = 0; first < 4; first++) begin
      set_longest(10'd300);
      end_run(first, 10'd120);
      end_run((first + 1 + $urandom_range(0, 2)) % 4, 10'd200);
      cycle();
      write_register("BLOCK_CYCLES", 32'd300);
      cycle();
      idle(2);
      expect_register("BLOCK_CYCLES", 32'd200, $sformatf("clearing write with runs of 120 (partition %0d) and 200", first));
    end

    // An empty register and a write of 0 take the run that ends with it
    set_longest(10'd0);
    end_run($urandom_range(0, 3), 10'd77);
    cycle();
    write_register("BLOCK_CYCLES", 32'd0);
    cycle();
    idle(2);
    expect_register("BLOCK_CYCLES", 32'd77, "write of 0 over 0 with a run of 77 ending in its cycle");
  endtask

  // RANDOM TRAFFIC
  // Events in about a third of the cycles, a write in a quarter, a read of a
  // counter in the rest, each read checked against the model. The writes are
  // mostly write-backs of the value last read, some late, some of 0 or of
  // every bit.
  task automatic random_traffic(input int cycles);
    logic [31:0] last_read [3];
    string names [3];
    int pick;
    names = '{"LOST_RECORDS", "DISCARDED_DUMPS", "BLOCK_CYCLES"};
    last_read = '{32'd0, 32'd0, 32'd0};
    for (int n = 0; n < cycles; n++) begin
      record_lost = $urandom_range(0, 99) < 35;
      discarded = $urandom_range(0, 99) < 35;
      for (int partition = 0; partition < 4; partition++)
        if ($urandom_range(0, 99) < 10)
          end_run(partition, 10'($urandom_range(400, 700)));
      pick = $urandom_range(0, 2);
      if ($urandom_range(0, 99) < 25) begin
        case ($urandom_range(0, 9))
          0: write_register(names[pick], 32'h0);
          1: write_register(names[pick], 32'hFFFF_FFFF);
          2: write_register(names[pick], last_read[pick] + 32'($urandom_range(1, 4)));
          3: write_register(names[pick], $urandom());
          default: write_register(names[pick], last_read[pick]);
        endcase
      end else begin
        read_register(names[pick]);
        last_read[pick] = model_value(name_address(names[pick]));
      end
      cycle();
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    expect_register("LOST_RECORDS", 32'h0, "after reset");
    expect_register("DISCARDED_DUMPS", 32'h0, "after reset");
    expect_register("BLOCK_CYCLES", 32'h0, "after reset");

    check_counter("LOST_RECORDS");
    check_counter("DISCARDED_DUMPS");
    check_block_cycles();

    random_traffic(20000);
    $display("random traffic: LOST_RECORDS %0d writes floored and %0d not, DISCARDED_DUMPS %0d and %0d, each with an event in its cycle; BLOCK_CYCLES %0d clears and %0d keeps with a run in the pair",
             met_lost_floor_event, met_lost_write_event, met_discarded_floor_event, met_discarded_write_event,
             met_block_clear_run, met_block_kept_run);
    check("random traffic met every kind of write with an event",
          met_lost_floor_event >= 20 && met_lost_write_event >= 20 && met_discarded_floor_event >= 20
          && met_discarded_write_event >= 20 && met_block_clear_run >= 20 && met_block_kept_run >= 20);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "trk_host_registers_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "trk_host_registers_tb: time limit");
  end

endmodule
