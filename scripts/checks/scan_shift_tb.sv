`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PATTERN_BITS = 96;
  localparam realtime HALF_PERIOD = 5ns;

  logic scan_clk = 1'b0;

  `include "scan_chains.svh"

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // STIMULUS
  // Every chain gets its own pseudo-random stream, so that two chains that
  // were swapped in the wiring do not pass each other's comparison.
  int unsigned cycles;
  logic stream [CHAINS][];
  logic sampled [CHAINS][];

  initial begin
    int longest;
    int unsigned seed;
    int failures;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      sampled[chain] = new[cycles];
      seed = 32'h9e37_79b9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        stream[chain][cycle] = seed[7];
      end
    end

    // SHIFT
    // A bit is driven before rising edge k, and the output is sampled after
    // edge k: a chain of L flops shows bit k - L + 1 there.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge scan_clk);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
      end
      #(HALF_PERIOD / 2);
    end

    // CHECK
    // The flops start unknown, so the first known output gives the length.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int mismatches;
      int first_mismatch;
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
        if (!$isunknown(sampled[chain][cycle])) begin
          first_known = cycle;
        end
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        int cycle;
        cycle = LENGTH[chain] - 1 + bit_index;
        if (cycle < 0 || sampled[chain][cycle] !== (stream[chain][bit_index] ^ INVERTED[chain])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = bit_index;
          end
        end
      end
      if (first_known == LENGTH[chain] - 1 && mismatches == 0) begin
        $display("PASS scan_chain_%0d length %0d, %s, %0d bits shifted through",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted", PATTERN_BITS);
      end else begin
        failures++;
        $display("FAIL scan_chain_%0d expected length %0d %s, output %s, %0d of %0d bits wrong (first bit %0d)",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted",
                 first_known < 0 ? "never known" : $sformatf("known after %0d shifts", first_known + 1),
                 mismatches, PATTERN_BITS, first_mismatch);
      end
    end
    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: %0d chains, %0d failed, %0d shift cycles", CHAINS, failures, cycles);
    $finish;
  end

endmodule
