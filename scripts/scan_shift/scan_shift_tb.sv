// =============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_parameters.svh"

  localparam real SCAN_PERIOD = 10.0;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Per chain of length L: a walking one over L cycles, then L cycles of
  // alternating bits, L pseudo-random bits and 16 zeros.
  function automatic logic pattern(input int chain, input int cycle);
    int          length;
    logic [31:0] hash;
    length = chain_length(chain);
    hash   = (cycle + 32'd1) * 32'h9E37_79B1 ^ (chain * 32'h85EB_CA6B);
    if (cycle < 0) begin
      pattern = 1'b0;
    end else if (cycle < length) begin
      pattern = (cycle == 0);
    end else if (cycle < 2 * length) begin
      pattern = cycle[0];
    end else if (cycle < 3 * length) begin
      pattern = hash[17];
    end else begin
      pattern = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int longest;
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    // scan_in is set half a period ahead of each rising edge, and scan_out
    // is read after the falling edge, so after cycle k it carries the bit
    // shifted in at cycle k + 1 - L.
    for (int cycle = 0; cycle < 4 * longest + 16; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      #(SCAN_PERIOD / 100);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        source = cycle + 1 - chain_length(chain);
        if (source < 0 || source >= 3 * chain_length(chain) + 16) continue;
        expected = pattern(chain, source) ^ chain_inverts(chain);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d: shift cycle %0d: scan_out %b, expected %b", chain, cycle + 1,
                     scan_out[chain], expected);
          end
          if (first_bad[chain] < 0) first_bad[chain] = cycle + 1;
          mismatches[chain]++;
        end
      end
    end

    // Verdict
    failures = 0;
    $display("%5s  %6s  %8s  %8s  %10s  %s", "chain", "length", "inverts", "compared",
             "mismatches", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bad;
      bad = chain_length(chain) == 0 || mismatches[chain] != 0 || compared[chain] == 0;
      if (bad) failures++;
      $display("%5d  %6d  %8s  %8d  %10d  %s", chain, chain_length(chain),
               chain_inverts(chain) ? "yes" : "no", compared[chain], mismatches[chain],
               bad ? "FAIL" : "PASS");
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains flushed", CHAINS);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1);
  end

endmodule
