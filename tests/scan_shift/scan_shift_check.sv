// Shifts a random pattern through every scan chain at once and checks each chain's length.
module scan_shift_check #(
  parameter int    CHAINS = 4,
  parameter string LEVEL = "afd_slice",
  // The kit's scan flip-flop has only a QN output, so every stage inverts.
  parameter bit    STAGE_INVERTS = 1'b1,
  // Cycles shifted beyond the longest chain, all of which must match.
  parameter int    MARGIN = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int   lengths [CHAINS];
  int   seen [CHAINS];
  bit   wrong [CHAINS];
  logic pattern [CHAINS][$];
  logic observed [CHAINS][$];

  // Returns the first delay that explains every observed bit, with either
  // polarity, or -1.
  function automatic int measure(int chain, int cycles);
    for (int delay = 0; delay + MARGIN <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          if (observed[chain][t] !== (pattern[chain][t - delay] ^ logic'(polarity)))
            match = 1'b0;
        end
        if (match)
          return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int chain_count;
    int longest;
    int cycles;
    int total;
    int flops;
    int failures;
    string summary;

    scan_in = '0;
    failures = 0;
    summary = "";

    // CHAIN LENGTHS
    if (!$value$plusargs("scan_chains=%d", chain_count) || chain_count != CHAINS) begin
      $error("the chain list names %0d chains where %s has %0d", chain_count, LEVEL, CHAINS);
      $display("SCAN-SHIFT FAIL %s: chain list does not match the ports", LEVEL);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $display("SCAN-SHIFT FAIL %s: no length for chain %0d", LEVEL, chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + MARGIN;

    // A scan flip-flop left off every chain shows only in the total.
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      total += lengths[chain];
    if (!$value$plusargs("scan_flops=%d", flops) || flops != total) begin
      $error("the chains hold %0d flip-flops, the netlist has %0d scan flip-flops", total, flops);
      $display("SCAN-SHIFT FAIL %s: chains hold %0d of %0d scan flip-flops", LEVEL, total, flops);
      $finish;
    end

    // SHIFT
    // Each falling edge samples scan_out and then drives the next bit, so a
    // bit driven at falling edge t reaches scan_out at falling edge t + length.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        observed[chain].push_back(scan_out[chain]);
        bit_in = logic'($urandom_range(1));
        pattern[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      bit good;
      invert = STAGE_INVERTS && lengths[chain] % 2 == 1;
      good = 1'b1;
      for (int t = lengths[chain]; t < cycles; t++) begin
        if (observed[chain][t] !== (pattern[chain][t - lengths[chain]] ^ invert))
          good = 1'b0;
      end
      wrong[chain] = !good;
      seen[chain] = good ? lengths[chain] : measure(chain, cycles);
      if (good) begin
        summary = {summary, $sformatf(" %0d:%0d", chain, lengths[chain])};
      end else begin
        failures++;
        if (seen[chain] < 0)
          $error("chain %0d: expected length %0d, no delay up to %0d matches", chain, lengths[chain], cycles - MARGIN);
        else if (seen[chain] == lengths[chain])
          $error("chain %0d: length %0d as expected, but the polarity is wrong", chain, lengths[chain]);
        else
          $error("chain %0d: expected length %0d, the pattern arrives after %0d", chain, lengths[chain], seen[chain]);
      end
    end

    // VERDICT
    $display("scan_shift %s: %0d chains, %0d cycles shifted, longest chain %0d", LEVEL, CHAINS, cycles, longest);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS %s: chain:length%s", LEVEL, summary);
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (wrong[chain]) begin
          $display("SCAN-SHIFT FAIL %s: %0d of %0d chains wrong, first chain %0d expected %0d seen %0d",
                   LEVEL, failures, CHAINS, chain, lengths[chain], seen[chain]);
          break;
        end
      end
    end
    $finish;
  end

endmodule
