// Scan shift driver and checker

module scan_shifter #(
  parameter string LEVEL = "",
  parameter int CHAINS = 1,
  parameter int LENGTH [CHAINS] = '{1},
  parameter bit INVERT [CHAINS] = '{0}
) (
  input  logic              sclk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Three segments of one chain length each: alternating bits, a walking one, a walking zero.
  // Each bit leaves the chain one length after it enters, so the run takes four lengths.
  localparam int SEGMENTS = 3;
  localparam int WALK_OFFSET = 3;

  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int walk_seen [CHAINS];

  // Return the bit that enters a chain before shift edge t
  function automatic logic pattern(int chain, int t);
    int length = LENGTH[chain];
    if (t < length) begin
      return t % 2;
    end else if (t < 2 * length) begin
      return t == length + WALK_OFFSET + chain;
    end else if (t < 3 * length) begin
      return t != 2 * length + WALK_OFFSET + chain;
    end
    return 1'b0;
  endfunction

  initial begin
    int cycles;
    int failed;
    scan_in = '0;
    longest = 0;
    foreach (LENGTH[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      walk_seen[chain] = -1;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
      $display("%s scan chain %0d: %0d flops, output %s", LEVEL, chain, LENGTH[chain],
               INVERT[chain] ? "inverted" : "true");
    end
    cycles = (SEGMENTS + 1) * longest;

    // Sample the outputs, then drive the next bits, in the low phase of each cycle
    for (int t = 0; t < cycles; t++) begin
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, t);
        scan_in[chain] = pattern(chain, t);
      end
      if (t > 0 && t % longest == 0) begin
        $display("%s scan: %0d of %0d shift cycles, %0d mismatches", LEVEL, t, cycles,
                 mismatches.sum());
      end
    end

    failed = 0;
    foreach (LENGTH[chain]) begin
      if (mismatches[chain] != 0 || compared[chain] != SEGMENTS * LENGTH[chain]) begin
        failed++;
      end
      $display("%s scan chain %0d: %0d bits compared, %0d mismatches, walking one out after %s",
               LEVEL, chain, compared[chain], mismatches[chain],
               walk_seen[chain] < 0 ? "never" : $sformatf("%0d cycles", walk_seen[chain]));
    end
    $display("%s scan: %0d passed, %0d failed", LEVEL, CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "%s scan: chains do not shift", LEVEL);
    end
    $finish;
  end

  // Compare one output bit with the bit that entered one chain length earlier
  task automatic check(int chain, int t);
    int length = LENGTH[chain];
    logic expected;
    logic observed;
    if (t < length || t >= (SEGMENTS + 1) * length) begin
      return;
    end
    expected = pattern(chain, t - length) ^ INVERT[chain];
    observed = scan_out[chain];
    compared[chain]++;

    // Note when the walking one leaves the chain
    if (walk_seen[chain] < 0 && t >= 2 * length && (observed ^ INVERT[chain]) === 1'b1) begin
      walk_seen[chain] = t - (length + WALK_OFFSET + chain);
    end

    if (observed !== expected) begin
      if (mismatches[chain] < 5) begin
        $error("%s scan chain %0d: shift cycle %0d gives %b, expected %b", LEVEL, chain, t,
               observed, expected);
      end
      mismatches[chain]++;
    end
  endtask

endmodule
