// Scan shift testbench that flushes a pattern through every chain of a netlist.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 32768;
  localparam int EXTRA_BITS = 64;
  localparam int FIT_RANGE = 16;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // generated per netlist, ties every other input low
  `include "scan_dut.svh"

  int  chain_length [CHAINS];
  bit  chain_inverted [CHAINS];
  bit  pushed [CHAINS][MAX_CYCLES];
  bit  observed [CHAINS][MAX_CYCLES];
  int  cycles;

  function automatic int count_mismatches(int chain, int latency, bit inverted, int bits);
    int mismatches = 0;
    for (int n = latency; n < latency + bits; n++)
      if (observed[chain][n] != (pushed[chain][n - latency] ^ inverted))
        mismatches++;
    return mismatches;
  endfunction

  // Report the latency and polarity that the output does follow, or a stuck
  // output, so that a broken chain shows how it is broken.
  function automatic string diagnose(int chain);
    int length = chain_length[chain];
    int ones = 0;
    for (int n = length; n < length + length + EXTRA_BITS; n++)
      ones += int'(observed[chain][n]);
    if (ones == 0 || ones == length + EXTRA_BITS)
      return $sformatf("output stuck at %0d", ones == 0 ? 0 : 1);
    for (int latency = length - FIT_RANGE; latency <= length + FIT_RANGE; latency++) begin
      if (latency < 1)
        continue;
      for (int polarity = 0; polarity < 2; polarity++)
        if (count_mismatches(chain, latency, bit'(polarity), length + EXTRA_BITS - FIT_RANGE) == 0)
          return $sformatf("output follows latency %0d %s", latency,
                           polarity != 0 ? "inverted" : "true");
    end
    return $sformatf("no latency within %0d of %0d fits", FIT_RANGE, length);
  endfunction

  initial begin
    bit [31:0] state [CHAINS];
    int inverted;
    int checked;
    int mismatches;
    int total_checked;
    int total_mismatches;
    int failed_chains;

    // EXPECTED CHAINS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted))
        $fatal(1, "SCAN SHIFT FAIL: no expected length or polarity for chain %0d", chain);
      chain_inverted[chain] = bit'(inverted);
      if (chain_length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: chain %0d has length %0d", chain, chain_length[chain]);
      if (2 * chain_length[chain] + EXTRA_BITS + FIT_RANGE > cycles)
        cycles = 2 * chain_length[chain] + EXTRA_BITS + FIT_RANGE;
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN SHIFT FAIL: %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);

    // SHIFT
    // Each cycle samples scan_out before its rising edge and then drives the
    // next pattern bit, so the bit pushed in cycle n leaves in cycle n + length.
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pushed[chain][n] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // CHECK
    total_checked = 0;
    total_mismatches = 0;
    failed_chains = 0;
    $display("chain  length  polarity  checked  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = chain_length[chain] + EXTRA_BITS;
      mismatches = count_mismatches(chain, chain_length[chain], chain_inverted[chain], checked);
      $display("%5d  %6d  %s  %7d  %10d  %s", chain, chain_length[chain],
               chain_inverted[chain] ? "inverted" : "true    ", checked, mismatches,
               mismatches == 0 ? "ok" : {"FAIL, ", diagnose(chain)});
      total_checked += checked;
      total_mismatches += mismatches;
      if (mismatches != 0)
        failed_chains++;
    end

    if (failed_chains == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles, %0d bits checked, no mismatch", CHAINS, cycles,
               total_checked);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d of %0d bits mismatched", failed_chains, CHAINS,
               total_mismatches, total_checked);
    $finish;
  end

endmodule
