// ============================================================================
// scan_shift_tb.sv: shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // chains.svh gives CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, traced from the
  // database that the netlist was written from.
  `include "chains.svh"

  localparam real PERIOD_NS    = 10.0;
  localparam int  PATTERN_BITS = 256;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------
  logic              test_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float, so that the shift is seen not to depend on them.
`ifdef SCAN_LEVEL_TOP
  vce_top u_dut (
    .core_clk   (1'b0),
    .csr_clk    (1'b0),
    .test_clk   (test_clk),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  vce_tile u_dut (
    .clk        (test_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Test clock, 100 MHz
  // --------------------------------------------------------------------------
  initial begin
    test_clk = 1'b0;
    forever #(PERIOD_NS / 2) test_clk = ~test_clk;
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // Each chain gets its own pseudo-random stream, so that two crossed chains
  // are told apart.
  function automatic logic stream_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (index * 32'hc2b2ae35);
    state = state ^ (state >> 16);
    state = state * 32'h7feb352d;
    state = state ^ (state >> 15);
    return state[7];
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled on the falling edge. After rising
  // edge k, a chain of length L shows the bit that went in before edge k-L+1.
  int measured   [CHAINS];
  int mismatches [CHAINS];
  int compared   [CHAINS];

  initial begin : shift
    int cycles;
    int failed;
    int bit_index;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain]   = -1;
      mismatches[chain] = 0;
      compared[chain]   = 0;
    end

    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream_bit(chain, 0);

    cycles = longest_chain() + PATTERN_BITS + 16;
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && !$isunknown(scan_out[chain]))
          measured[chain] = edge_count;
        if (edge_count >= CHAIN_LENGTH[chain] && compared[chain] < PATTERN_BITS) begin
          bit_index = edge_count - CHAIN_LENGTH[chain];
          expected  = stream_bit(chain, bit_index) ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected)
            mismatches[chain]++;
          compared[chain]++;
        end
        scan_in[chain] = stream_bit(chain, edge_count);
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0 || compared[chain] != PATTERN_BITS)
        failed++;
      $display("chain %2d  length %5d  expected %5d  inverts %0d  bits %4d  mismatches %4d  %s",
               chain, measured[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain],
               mismatches[chain],
               (measured[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0) ? "pass" : "FAIL");
    end
    $display("scan shift: %0d chains, %0d failed, %0d cycles at %.0f MHz", CHAINS, failed, cycles,
             1000.0 / PERIOD_NS);
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
