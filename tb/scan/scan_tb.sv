`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam int  TRAIL = 64;      // bits checked after the longest chain is full
  localparam real PERIOD = 10.0;

  // TEST PINS
  // Only the test pins are driven. Every functional input, the functional
  // clocks among them, is left open, so that a chain that depends on one
  // hands out X.
  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_LEVEL dut (
    .core_clk  (core_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN REPORT
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int longest;

  task automatic read_report();
    string file;
    string line;
    string domain;
    string inversion;
    int    channel;
    int    chain;
    int    length;
    bit    listed [CHAINS];

    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no chain report given (+chains=FILE)");
    end
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $fatal(1, "cannot read the chain report %s", file);
    end
    while ($fgets(line, channel)) begin
      if ($sscanf(line, "%d %s %d %s", chain, domain, length, inversion) != 4) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || listed[chain] || length < 1 || !(inversion inside {"yes", "no"})) begin
        $fatal(1, "bad row in %s: %s", file, line);
      end
      listed[chain] = 1'b1;
      chain_length[chain] = length;
      chain_inverted[chain] = (inversion == "yes");
    end
    $fclose(channel);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $fatal(1, "chain %0d is missing from %s", chain, file);
      end
    end
  endtask

  // SHIFT
  // A bit that enters a chain before edge n must leave it after edge
  // n + length, inverted where the report says so. Before the first bit can
  // arrive, the output must still be X, since the run starts from X.
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];

  task automatic check_outputs(int edges);
    logic expected;

    foreach (chain_length[chain]) begin
      if (edges < chain_length[chain]) begin
        expected = 1'bx;
      end else begin
        expected = pattern[chain][edges - chain_length[chain]] ^ chain_inverted[chain];
      end
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (wrong[chain] < 5) begin
          $display("scan: chain %0d after edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
        end
        wrong[chain]++;
      end
    end
  endtask

  initial begin
    int cycles;
    int failed;

    read_report();
    longest = 0;
    foreach (chain_length[chain]) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    cycles = longest + TRAIL;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(PERIOD / 2) core_clk = 1'b1;
      #(PERIOD / 2) core_clk = 1'b0;
      check_outputs(edge_index + 1);
    end

    // RESULT
    failed = 0;
    foreach (chain_length[chain]) begin
      $display("scan: chain %0d, %0d registers, inverted %0d: %0d of %0d outputs wrong",
               chain, chain_length[chain], chain_inverted[chain], wrong[chain], checked[chain]);
      failed += (wrong[chain] != 0);
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("%0d of %0d scan chains failed the shift test", failed, CHAINS);
    end
    $finish;
  end

endmodule
