// Scan shift testbench

`include "scan_chains.svh"

module scan_shift_tb;

  localparam int CYCLES = PATTERN_LENGTH + LONGEST_CHAIN;
  localparam int REPORT_EVERY = 1000;

  logic                   clock = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];
  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int first_wrong [CHAIN_COUNT];

  // Hold scan_en high, and shift both clock domains from one tester clock
  `SCAN_DUT u_dut (
    .clk_core (clock),
`ifdef SCAN_PCLK
    .pclk     (clock),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Fill each chain's pattern from its own xorshift generator, so that two
  // crossed chains cannot pass for each other
  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int unsigned state = 32'h9e37_79b9 * (chain + 1);
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[7];
      end
      first_wrong[chain] = -1;
    end
  end

  // Shift, with inputs driven and outputs sampled while the clock is low.
  // Before rising edge n a chain of length L shows the bit that went in
  // before edge n - L, inverted where the chain holds an odd number of
  // inversions (each flop gives QN, and repair may add inverters).
  initial begin
    automatic int failed = 0;
    $display("scan shift: %0d chains, longest %0d flops, pattern of %0d bits, %0d cycles",
             CHAIN_COUNT, LONGEST_CHAIN, PATTERN_LENGTH, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        automatic int position = cycle - CHAIN_LENGTH[chain];
        if (position >= 0 && position < PATTERN_LENGTH) begin
          automatic logic expected = pattern[chain][position] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      if ((cycle + 1) % REPORT_EVERY == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // Report chain by chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (wrong[chain] == 0 && compared[chain] == PATTERN_LENGTH) begin
        $display("PASS chain %0d length %0d: %0d bits", chain, CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        $display("FAIL chain %0d length %0d: %0d of %0d bits wrong, first at cycle %0d",
                 chain, CHAIN_LENGTH[chain], wrong[chain], compared[chain], first_wrong[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
