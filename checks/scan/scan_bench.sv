// Scan shift of every chain of a stitched netlist, with the chain lengths from the flow's report.
`timescale 1ns/1ps

module scan_bench;

  // The generated include gives the level's top (SCAN_TOP), CHAINS, LENGTHS
  // and INVERTS, traced from the netlist and held against the flow's report
  `include "scan_lengths.svh"

  localparam int TAIL = 96;        // pattern bits seen at every output

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  always #5 clk = ~clk;

  // Other inputs float. In shift mode every flop takes its scan input, so
  // functional values cannot reach a chain.
  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // LONGEST CHAIN
  int longest;

  initial begin
    longest = 0;
    foreach (LENGTHS[chain])
      if (LENGTHS[chain] > longest)
        longest = LENGTHS[chain];
  end

  // PATTERNS
  // One xorshift sequence a chain, so that a chain that picks up another
  // chain's bits cannot match by chance
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][$];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT AND COMPARE
  // Bit k is applied before edge k and leaves a chain of L stages after edge
  // k + L - 1. Every SDFH stage stores the complement of its scan input, and
  // repair can put inverter pairs on the path, so INVERTS gives the parity.
  // Before the first bit arrives the output still comes from the flops'
  // unknown start state and must read X.
  int errors = 0;
  int early_known [CHAINS];
  int mismatches [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain]       = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      early_known[chain] = 0;
      mismatches[chain]  = 0;
    end
    #1;

    for (int edge_index = 0; edge_index < longest + TAIL; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end

      @(posedge clk);
      #2;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int first;
        logic expected;
        length = LENGTHS[chain];
        first = edge_index - length + 1;
        if (first < 0) begin
          if (!$isunknown(scan_out[chain]))
            early_known[chain]++;
        end else if (edge_index < length + TAIL) begin
          expected = sent[chain][first] ^ INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: bit %0d expected %b at edge %0d, got %b",
                       chain, first, expected, edge_index, scan_out[chain]);
            mismatches[chain]++;
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || early_known[chain] != 0) begin
        $display("FAIL chain %0d length %0d: %0d mismatches, %0d known outputs before the first bit",
                 chain, LENGTHS[chain], mismatches[chain], early_known[chain]);
        errors++;
      end else begin
        $display("PASS chain %0d length %0d", chain, LENGTHS[chain]);
      end
    end

    if (errors != 0)
      $error("%0d of %0d chains failed", errors, CHAINS);
    else
      $display("all %0d chains shift their length", CHAINS);
    $finish;
  end

endmodule
