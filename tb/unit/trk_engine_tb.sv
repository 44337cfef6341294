// Unit testbench of the channel engine, slot by slot against vectors of the reference model.
module trk_engine_tb;
  import trk_pkg::*;

  localparam int RECORD_WORDS = 39;
  localparam int VECTOR_WORDS = 1 << 15;

  // record layout, word offsets
  localparam int HEADER = 0;
  localparam int CONTEXT_IN = 1;
  localparam int SAMPLES = 9;
  localparam int CONTEXT_OUT = 25;
  localparam int EVENTS = 33;
  localparam int DUMP = 34;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [511:0] context_in = '0;
  logic         active_in = 1'b0;
  logic         sample_valid = 1'b0;
  logic [15:0]  sample = '0;
  logic         block_invalid = 1'b0;
  logic         done;
  logic [511:0] context_out;
  logic         refill_valid;
  logic [7:0]   refill_block;
  logic         epoch_ahead;
  logic         dump_valid;
  logic [287:0] dump_data;
  logic         dump_invalid;

  trk_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .context_in    (context_in),
    .active_in     (active_in),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .block_invalid (block_invalid),
    .done          (done),
    .context_out   (context_out),
    .refill_valid  (refill_valid),
    .refill_block  (refill_block),
    .epoch_ahead   (epoch_ahead),
    .dump_valid    (dump_valid),
    .dump_data     (dump_data),
    .dump_invalid  (dump_invalid)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [63:0] vectors [VECTOR_WORDS];
  int          base;
  int          slot_errors;
  int          errors;
  int          passed;
  int          failed;

  // CHECKS
  task automatic check(input string what, input logic [511:0] actual, input logic [511:0] expected);
    if (actual !== expected) begin
      slot_errors++;
      errors++;
      if (errors <= 10) begin
        $display("ERROR: slot %0d: %s is %h, expected %h", (base - 1) / RECORD_WORDS, what, actual, expected);
      end
    end
  endtask

  task automatic check_quiet(input string when);
    check({when, " done"}, 512'(done), '0);
    check({when, " dump_valid"}, 512'(dump_valid), '0);
    check({when, " epoch_ahead"}, 512'(epoch_ahead), '0);
    check({when, " refill_valid"}, 512'(refill_valid), '0);
    check({when, " dump_invalid"}, 512'(dump_invalid), '0);
  endtask

  function automatic logic [511:0] record_context(input int offset);
    logic [511:0] value;
    for (int w = 0; w < 8; w++) begin
      value[64*w +: 64] = vectors[base + offset + w];
    end
    return value;
  endfunction

  // SLOT
  task automatic run_slot();
    logic [63:0]  header;
    logic [63:0]  events;
    logic [319:0] dump_words;
    int           idle;
    int           reset_cycle;
    int           epoch_cycle;
    int           dumps;

    header = vectors[base + HEADER];
    events = vectors[base + EVENTS];
    idle = int'(header[23:16]);
    reset_cycle = int'(header[47:40]);
    epoch_cycle = events[0] ? int'(events[13:8]) + 4 : -1;
    for (int w = 0; w < 5; w++) begin
      dump_words[64*w +: 64] = vectors[base + DUMP + w];
    end
    dumps = 0;

    repeat (idle) begin
      @(negedge clk);
      check_quiet("idle");
    end

    // cycle 0
    start = 1'b1;
    context_in = record_context(CONTEXT_IN);
    active_in = header[32];
    block_invalid = header[33];

    for (int cycle = 1; cycle <= SLOT_CYCLES; cycle++) begin
      @(negedge clk);
      start = 1'b0;
      context_in = 'x;
      active_in = 1'bx;
      sample_valid = cycle <= 64;
      sample = cycle <= 64 ? vectors[base + SAMPLES + (cycle - 1) / 4][16*((cycle - 1) % 4) +: 16] : 'x;

      if (reset_cycle != 0 && cycle >= reset_cycle) begin
        rst_n = !(cycle < reset_cycle + 2);
        sample_valid = 1'b0;
        if (cycle > reset_cycle) begin
          check_quiet("after reset");
        end
        continue;
      end

      check("epoch_ahead", 512'(epoch_ahead), 512'(dump_valid));
      if (dump_valid === 1'b1) begin
        dumps++;
        check("dump cycle", 512'(cycle), 512'(epoch_cycle));
        check("dump_data", 512'(dump_data), 512'(dump_words[287:0]));
        check("dump_invalid", 512'(dump_invalid), 512'(events[1]));
      end else begin
        check("dump_valid", 512'(dump_valid), '0);
      end

      if (cycle < SLOT_CYCLES) begin
        check("done", 512'(done), '0);
        check("refill_valid", 512'(refill_valid), '0);
      end else begin
        check("done", 512'(done), 512'(1'b1));
        check("context_out", context_out, record_context(CONTEXT_OUT));
        check("refill_valid", 512'(refill_valid), 512'(events[16]));
        if (events[16]) begin
          check("refill_block", 512'(refill_block), 512'(events[31:24]));
        end
      end
    end

    sample_valid = 1'b0;
    rst_n = 1'b1;
    if (reset_cycle == 0) begin
      check("dump count", 512'(dumps), 512'(events[0]));
    end
  endtask

  // MAIN
  initial begin
    string path;
    int    records;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/engine/engine_slots.hex";
    end
    $readmemh(path, vectors);
    records = int'(vectors[0]);
    if ($isunknown(vectors[0]) || records == 0 || 1 + records * RECORD_WORDS > VECTOR_WORDS) begin
      $fatal(1, "no slot vectors in %s", path);
    end

    // reset, then every control output must be known and low
    repeat (3) @(negedge clk);
    base = 1;
    slot_errors = 0;
    errors = 0;
    passed = 0;
    failed = 0;
    check_quiet("reset");
    if (slot_errors != 0) begin
      failed++;
    end
    rst_n = 1'b1;

    for (int r = 0; r < records; r++) begin
      base = 1 + r * RECORD_WORDS;
      slot_errors = 0;
      check("record tag", 512'(vectors[base + HEADER][15:0]), 512'(r[15:0]));
      run_slot();
      if (slot_errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("trk_engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine slots failed");
    end
    $finish;
  end

endmodule
