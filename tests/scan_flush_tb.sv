// ======================================================================
// scan_flush_tb.sv
// Shift of known patterns through every scan chain
// ======================================================================

module scan_flush_tb;
  import scan_flush_chains::*;

  localparam int PATTERN = 64;

  // ------------------------------------------------------------------
  // Shift clock and level
  // ------------------------------------------------------------------

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush_dut dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------

  // 0011 repeated, then a walking one in 32 zeros. Each of up to 32
  // chains gets its own phase and position, so that two shorted chains
  // differ.
  function automatic logic stream(input int chain, input int index);
    if (index < 32) begin
      return ((index + chain) % 4) >= 2;
    end
    if (index < PATTERN) begin
      return (index - 32) == (chain % 32);
    end
    return 1'b0;
  endfunction

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------------

  // After n rising edges the last flip-flop of a chain of length L holds
  // bit n - L of its stream, inverted once for each inverting stage.
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int total = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int edges = 0; edges <= longest() + PATTERN; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edges - LENGTH[chain];
        if (index >= 0 && index < PATTERN) begin
          expected = stream(chain, index) ^ INVERT[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = index;
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream(chain, edges);
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  inverted %0d  mismatches %2d of %0d%s", chain, LENGTH[chain],
               INVERT[chain], mismatches[chain], PATTERN,
               (first_bad[chain] < 0) ? "" : $sformatf(", first at pattern bit %0d", first_bad[chain]));
      total += mismatches[chain];
    end

    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "scan chains do not shift as reported");
    end
  end

endmodule
