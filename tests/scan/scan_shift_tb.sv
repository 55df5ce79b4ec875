`timescale 1ns/1ps
`include "scan_config.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PROBES = `SCAN_PROBES;
  localparam int LONGEST = `SCAN_LONGEST;
  localparam int CYCLES = 2 * LONGEST + 16;
  // every probe is compared on this many of the last cycles
  localparam int PROBE_CYCLES = 64;
  localparam real PERIOD_NS = 10.0;
  localparam int REPORTED = 5;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [PROBES-1:0] probe;

  scan_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .probe(probe)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  logic [31:0] chain_word [CHAINS];
  logic [31:0] probe_word [PROBES];
  logic [CHAINS-1:0] shifted [CYCLES];
  int length [CHAINS];
  bit inverted [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int probe_wrong [CHAINS];
  int probe_compared;
  int seed;

  function automatic int probe_chain(int index);
    return probe_word[index][31:24];
  endfunction

  function automatic int probe_position(int index);
    return probe_word[index][23:1];
  endfunction

  // scan outputs after a number of edges
  task automatic check_outputs(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= length[chain]) begin
        logic expected;
        expected = shifted[edges - length[chain]][chain] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < REPORTED)
            $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, edges,
                     scan_out[chain], expected);
          wrong[chain]++;
        end
      end
    end
  endtask

  // every flop's QN after a number of edges, against its place in the traced chain
  task automatic check_probes(int edges);
    for (int index = 0; index < PROBES; index++) begin
      int chain;
      int position;
      logic expected;
      chain = probe_chain(index);
      position = probe_position(index);
      expected = shifted[edges - 1 - position][chain] ^ probe_word[index][0];
      if (probe[index] !== expected) begin
        if (probe_wrong[chain] < REPORTED)
          $display("chain %0d: after %0d edges flop %0d holds %b, expected %b", chain, edges,
                   position, probe[index], expected);
        probe_wrong[chain]++;
      end
    end
    probe_compared++;
  endtask

  initial begin
    int failed;

    $readmemh(`SCAN_CHAIN_FILE, chain_word);
    $readmemh(`SCAN_PROBE_FILE, probe_word);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_word[chain][31:1];
      inverted[chain] = chain_word[chain][0];
      if (length[chain] < 1 || length[chain] > LONGEST)
        $fatal(1, "chain %0d has a length of %0d in the chain file", chain, length[chain]);
    end
    for (int index = 0; index < PROBES; index++)
      if (^probe_word[index] === 1'bx || probe_chain(index) >= CHAINS
          || probe_position(index) >= length[probe_chain(index)])
        $fatal(1, "probe %0d is out of range in the probe file", index);

    // shift with scan_en high, a new bit half a period ahead of each rising edge
    for (int edges = 0; edges < CYCLES; edges++) begin
      @(negedge clk);
      check_outputs(edges);
      if (edges >= CYCLES - PROBE_CYCLES)
        check_probes(edges);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1, 0);
      shifted[edges] = scan_in;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits out with %0d wrong, flops wrong %0d times in %0d cycles",
               chain, length[chain], inverted[chain] ? "inverted" : "not inverted", compared[chain],
               wrong[chain], probe_wrong[chain], probe_compared);
      if (wrong[chain] != 0 || probe_wrong[chain] != 0 || compared[chain] < length[chain])
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
