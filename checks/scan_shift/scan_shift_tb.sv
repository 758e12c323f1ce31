// ============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 16
);

  localparam int PATTERN    = 96;
  localparam int TOGGLE     = 32;
  localparam int MARKER_GAP = 8;

  // ==========================================================================
  // Shift clock, 100 MHz on both clock inputs
  // ==========================================================================

  logic clock = 1'b0;

  always #5 clock = ~clock;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Functional inputs are left open: with scan_en high every scan
  // flip-flop takes SI, and every clock gate is open.
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  swamphen_wbu dut (
    .mclk     (clock),
    .mrst_n   (1'b1),
    .fclk     (clock),
    .frst_n   (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  wbu_slice dut (
    .mclk     (clock),
    .mrst_n   (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  // Two words a chain: its length, and 1 where it inverts overall
  logic [31:0] table_words [2*CHAINS];
  int          length      [CHAINS];
  logic        inverts     [CHAINS];
  int          longest;

  initial begin
    string path;
    if (!$value$plusargs("table=%s", path))
      $fatal(1, "SCAN_SHIFT no +table=FILE given");
    $readmemh(path, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]  = table_words[2*chain];
      inverts[chain] = table_words[2*chain + 1][0];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // 0011 repeated, with a phase that differs between neighbouring chains,
  // then a single one in zeros at a place of the chain's own
  function automatic int marker_at(int chain);
    return TOGGLE + MARKER_GAP + chain % (PATTERN - TOGGLE - 2*MARKER_GAP);
  endfunction

  function automatic logic stream(int chain, int step);
    if (step < 0 || step >= PATTERN)
      return 1'b0;
    if (step < TOGGLE)
      return 1'(((step + chain) >> 1) & 1);
    return step == marker_at(chain);
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int mismatches [CHAINS];
  int measured   [CHAINS];
  int zeros      [CHAINS];
  int failed_chains = 0;

  initial begin
    logic seen;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      measured[chain]   = -1;
      zeros[chain]      = 0;
    end
    #1;

    // Sampled and driven at the falling edge; shifting is on the rising one.
    for (int step = 0; step < longest + PATTERN + 2; step++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain] ^ inverts[chain];
        if (length[chain] > 0 && step >= length[chain] && step - length[chain] < PATTERN) begin
          expected = stream(chain, step - length[chain]);
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("SCAN_SHIFT chain %0d step %0d: scan_out %b, expected %b",
                       chain, step, scan_out[chain], expected ^ inverts[chain]);
          end
        end
        if (seen === 1'b1 && zeros[chain] >= MARKER_GAP && measured[chain] < 0)
          measured[chain] = step - marker_at(chain);
        zeros[chain] = seen === 1'b0 ? zeros[chain] + 1 : 0;
        scan_in[chain] = stream(chain, step);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || mismatches[chain] > 0 || measured[chain] != length[chain]) begin
        failed_chains++;
        $display("SCAN_SHIFT FAIL chain %0d: length %0d expected, %0d measured, %0d mismatches",
                 chain, length[chain], measured[chain], mismatches[chain]);
      end else begin
        $display("SCAN_SHIFT chain %0d: length %0d, inverting %0d, passed", chain, length[chain],
                 inverts[chain]);
      end
    end
    if (failed_chains > 0) begin
      $error("SCAN_SHIFT %0d of %0d chains failed", failed_chains, CHAINS);
      $display("SCAN_SHIFT FAIL");
    end else begin
      $display("SCAN_SHIFT PASS");
    end
    $finish;
  end

endmodule
