// Scan shift driver

module menard_scan_driver #(
  parameter int CHAINS = 4,
  parameter int MAX_CYCLES = 65536,
  parameter int MARGIN = 256
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int length [CHAINS];
  int cycles;
  int seed;
  int failed;

  // Count the bits that differ from the input delayed by a given number of cycles
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] != sent[chain][cycle - delay]) count++;
    end
    return count;
  endfunction

  initial begin
    int longest;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN error: no +length%0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN error: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("SCAN shifting %0d cycles through %0d chains, seed %0d", cycles, CHAINS, seed);

    // Shift random bits in and record what comes out
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 999) $display("SCAN shifted %0d of %0d cycles", cycle + 1, cycles);
    end

    // Judge each chain at its traced length, else find the delay it has
    // A pattern that also matches one cycle early or late proves nothing, so
    // that counts as a failure too.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      errors = mismatches(chain, length[chain]);
      if (errors == 0 && (mismatches(chain, length[chain] - 1) == 0 || mismatches(chain, length[chain] + 1) == 0)) begin
        failed++;
        $display("SCAN chain %0d FAIL: the pattern also matches one cycle off %0d, so it cannot tell the length", chain, length[chain]);
      end else if (errors == 0) begin
        $display("SCAN chain %0d ok: %0d bits came out intact after %0d cycles, its length",
                 chain, cycles - length[chain], length[chain]);
      end else begin
        found = -1;
        for (int delay = 0; delay <= cycles - MARGIN; delay++) begin
          if (mismatches(chain, delay) == 0) begin
            found = delay;
            break;
          end
        end
        failed++;
        if (found >= 0)
          $display("SCAN chain %0d FAIL: %0d of %0d bits differ after %0d cycles; the pattern comes out after %0d",
                   chain, errors, cycles - length[chain], length[chain], found);
        else
          $display("SCAN chain %0d FAIL: %0d of %0d bits differ after %0d cycles, and no delay brings the pattern out intact",
                   chain, errors, cycles - length[chain], length[chain]);
      end
    end
    $display("SCAN done, %0d chains failed", failed);
    $finish;
  end

endmodule
