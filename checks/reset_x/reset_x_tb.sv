// ============================================================================
// reset_x_tb.sv
// Four-state reset check of swamphen_wbu
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int SLICES     = 4;
  localparam int SCAN_WIDTH = 72;

  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES    = 400;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic mclk = 1'b0;
  logic fclk = 1'b0;

  always #0.476 mclk = ~mclk;

  initial begin
    #0.237;
    forever #0.5 fclk = ~fclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                     mrst_n;
  logic                     frst_n;
  logic [SLICES-1:0]        l2_valid;
  wire  [SLICES-1:0]        l2_ready;
  logic [SLICES*512-1:0]    l2_data;
  logic [SLICES*64-1:0]     l2_mask;
  logic [SLICES*16-1:0]     l2_tag;
  logic [SLICES*26-1:0]     l2_addr;
  wire  [SLICES-1:0]        ch_wr_valid;
  logic [SLICES-1:0]        ch_wr_ready;
  wire  [SLICES*512-1:0]    ch_wr_data;
  wire  [SLICES*64-1:0]     ch_wr_mask;
  wire  [SLICES*26-1:0]     ch_wr_addr;
  wire  [SLICES-1:0]        ch_tr_valid;
  logic [SLICES-1:0]        ch_tr_ready;
  wire  [SLICES*26-1:0]     ch_tr_addr;
  logic [SLICES-1:0]        ch_tret_valid;
  wire  [SLICES-1:0]        ch_tret_ready;
  logic [SLICES*512-1:0]    ch_tret_data;
  logic                     fab_in_valid;
  wire                      fab_in_ready;
  logic [63:0]              fab_in_data;
  wire                      fab_out_valid;
  logic                     fab_out_ready;
  wire  [63:0]              fab_out_data;
  logic                     scan_en;
  logic [SCAN_WIDTH-1:0]    scan_in;
  wire  [SCAN_WIDTH-1:0]    scan_out;

  swamphen_wbu dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .l2_data       (l2_data),
    .l2_mask       (l2_mask),
    .l2_tag        (l2_tag),
    .l2_addr       (l2_addr),
    .ch_wr_valid   (ch_wr_valid),
    .ch_wr_ready   (ch_wr_ready),
    .ch_wr_data    (ch_wr_data),
    .ch_wr_mask    (ch_wr_mask),
    .ch_wr_addr    (ch_wr_addr),
    .ch_tr_valid   (ch_tr_valid),
    .ch_tr_ready   (ch_tr_ready),
    .ch_tr_addr    (ch_tr_addr),
    .ch_tret_valid (ch_tret_valid),
    .ch_tret_ready (ch_tret_ready),
    .ch_tret_data  (ch_tret_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_in_data   (fab_in_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .fab_out_data  (fab_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // scan_en selects the mode, so it is held low here as the functional
  // constraints hold it by case analysis.
  initial begin
    mrst_n        = 1'b0;
    frst_n        = 1'b0;
    scan_en       = 1'b0;
    l2_valid      = 'x;
    l2_data       = 'x;
    l2_mask       = 'x;
    l2_tag        = 'x;
    l2_addr       = 'x;
    ch_wr_ready   = 'x;
    ch_tr_ready   = 'x;
    ch_tret_valid = 'x;
    ch_tret_data  = 'x;
    fab_in_valid  = 'x;
    fab_in_data   = 'x;
    fab_out_ready = 'x;
    scan_in       = 'x;
  end

`ifdef RESET_X_BAD
  // In the deliberate fault slice 1 sees an unknown reset while the unit is
  // held in reset and a high one from the release on, so its registers never
  // take their reset values.
  initial begin
    force dut.u_slice1.mrst_n = 1'bx;
    wait (mrst_n === 1'b1);
    force dut.u_slice1.mrst_n = 1'b1;
  end
`endif

  // Both resets are released between clock edges, as an outside reset can
  // be. Handshake inputs become known at the release, and data inputs stay
  // unknown throughout.
  initial begin
    repeat (RESET_CYCLES) @(posedge mclk);
    #0.3;
    mrst_n        = 1'b1;
    l2_valid      = '0;
    ch_wr_ready   = '1;
    ch_tr_ready   = '1;
    ch_tret_valid = '0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fclk);
    #0.2;
    frst_n        = 1'b1;
    fab_in_valid  = 1'b0;
    fab_out_ready = 1'b1;
  end

  // No slice is enabled before the fabric's first base write after mrst_n
  // (Interface, section 9.4), so the fabric writes the base once
  // fab_in_ready is high. fab_in_ready changes on fclk edges only, so its
  // value at a falling edge decides the transfer at the next rising one.
  initial begin
    wait (mrst_n === 1'b1 && frst_n === 1'b1);
    @(negedge fclk);
    while (fab_in_ready !== 1'b1)
      @(negedge fclk);
    fab_in_valid = 1'b1;
    fab_in_data  = 64'h2;
    @(negedge fclk);
    fab_in_data  = 64'h200_0000;
    while (fab_in_ready !== 1'b1)
      @(negedge fclk);
    @(negedge fclk);
    fab_in_valid = 1'b0;
    fab_in_data  = 'x;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown_samples = 0;
  int unknown_by_name [string];
  bit mclk_window     = 1'b0;
  bit fclk_window     = 1'b0;

  task automatic sample(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      unknown_by_name[name]++;
      if (unknown_samples <= 10)
        $display("RESET_X unknown %s = %0b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Outputs are checked from a few edges after the resets are asserted,
  // through the release and to the end.
  initial begin
    repeat (SETTLE_CYCLES) @(posedge mclk);
    mclk_window = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge fclk);
    fclk_window = 1'b1;
  end

  // scan_out is left out: once the chains are stitched it shows a chain's
  // last flip-flop, which may hold data that no reset clears, and it is read
  // only while shifting.
  always @(negedge mclk) begin
    if (mclk_window) begin
      sample("l2_ready", l2_ready);
      sample("ch_wr_valid", ch_wr_valid);
      sample("ch_tr_valid", ch_tr_valid);
      sample("ch_tret_ready", ch_tret_ready);
    end
  end

  // Outbound data comes from the crossing FIFO's words, which no reset
  // clears, so it is held to be known only while it is valid.
  always @(negedge fclk) begin
    if (fclk_window) begin
      sample("fab_in_ready", fab_in_ready);
      sample("fab_out_valid", fab_out_valid);
      if (fab_out_valid === 1'b1)
        sample("fab_out_data", fab_out_data);
    end
  end

  // A run that never leaves reset would pass the checks above with every
  // handshake low, so the unit must also be ready for traffic at the end.
  initial begin
    wait (mrst_n === 1'b1 && frst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge mclk);
    @(negedge mclk);
    $display("RESET_X end: l2_ready %b fab_in_ready %b", l2_ready, fab_in_ready);
    if (l2_ready !== '1 || fab_in_ready !== 1'b1)
      $error("RESET_X the unit is not ready after %0d cycles", RUN_CYCLES);
    foreach (unknown_by_name[name])
      $display("RESET_X unknown %s in %0d samples", name, unknown_by_name[name]);
    if (unknown_samples > 0)
      $error("RESET_X %0d samples of control outputs were unknown", unknown_samples);
    if (unknown_samples == 0 && l2_ready === '1 && fab_in_ready === 1'b1)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
