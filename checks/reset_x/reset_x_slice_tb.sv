// ============================================================================
// reset_x_slice_tb.sv
// Four-state reset check of wbu_slice
// ============================================================================

`timescale 1ns/1ps

module reset_x_slice_tb;

  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES    = 100;

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic mclk = 1'b0;

  always #0.476 mclk = ~mclk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          mrst_n;
  logic          l2_valid;
  wire           l2_ready;
  logic [511:0]  l2_data;
  logic [63:0]   l2_mask;
  logic [15:0]   l2_tag;
  logic [25:0]   l2_addr;
  wire           ch_wr_valid;
  logic          ch_wr_ready;
  wire  [511:0]  ch_wr_data;
  wire  [63:0]   ch_wr_mask;
  wire  [25:0]   ch_wr_addr;
  wire           ch_tr_valid;
  logic          ch_tr_ready;
  wire  [25:0]   ch_tr_addr;
  logic          ch_tret_valid;
  wire           ch_tret_ready;
  logic [511:0]  ch_tret_data;
  wire           md_valid;
  wire  [116:0]  md_data;
  logic          md_credit;
  wire           md_flushed;
  logic          cfg_enable;
  logic [25:0]   cfg_tag_base;
  logic          cfg_flush;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  wbu_slice dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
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
    .md_valid      (md_valid),
    .md_data       (md_data),
    .md_credit     (md_credit),
    .md_flushed    (md_flushed),
    .cfg_enable    (cfg_enable),
    .cfg_tag_base  (cfg_tag_base),
    .cfg_flush     (cfg_flush),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // scan_en selects the mode and is held low. The slice's mrst_n comes from
  // the top's synchronizer, so it is released just after an edge, and the
  // handshake inputs become known with it.
  initial begin
`ifdef RESET_X_BAD
    // The deliberate fault leaves the reset unknown while it is asserted.
    mrst_n        = 1'bx;
`else
    mrst_n        = 1'b0;
`endif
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
    md_credit     = 'x;
    cfg_enable    = 'x;
    cfg_tag_base  = 'x;
    cfg_flush     = 'x;
    scan_in       = 'x;

    repeat (RESET_CYCLES) @(posedge mclk);
    #0.05;
    mrst_n        = 1'b1;
    l2_valid      = 1'b0;
    ch_wr_ready   = 1'b1;
    ch_tr_ready   = 1'b1;
    ch_tret_valid = 1'b0;
    md_credit     = 1'b0;
    cfg_enable    = 1'b1;
    cfg_flush     = 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown_samples = 0;
  int unknown_by_name [string];
  bit window          = 1'b0;

  task automatic sample(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      unknown_by_name[name]++;
      if (unknown_samples <= 10)
        $display("RESET_X unknown %s = %0b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Outputs are checked from a few edges after the reset is asserted,
  // through the release and to the end.
  initial begin
    repeat (SETTLE_CYCLES) @(posedge mclk);
    window = 1'b1;
  end

  // scan_out is left out: once the chains are stitched it shows a chain's
  // last flip-flop, which may hold data that no reset clears, and it is read
  // only while shifting.
  always @(negedge mclk) begin
    if (window) begin
      sample("l2_ready", l2_ready);
      sample("ch_wr_valid", ch_wr_valid);
      sample("ch_tr_valid", ch_tr_valid);
      sample("ch_tret_ready", ch_tret_ready);
      sample("md_valid", md_valid);
      sample("md_flushed", md_flushed);
      if (md_valid === 1'b1)
        sample("md_data", md_data);
    end
  end

  // The slice must also be ready for traffic at the end, so that a run that
  // never leaves reset cannot pass.
  initial begin
    wait (mrst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge mclk);
    @(negedge mclk);
    $display("RESET_X end: l2_ready %b", l2_ready);
    if (l2_ready !== 1'b1)
      $error("RESET_X the slice is not ready after %0d cycles", RUN_CYCLES);
    foreach (unknown_by_name[name])
      $display("RESET_X unknown %s in %0d samples", name, unknown_by_name[name]);
    if (unknown_samples > 0)
      $error("RESET_X %0d samples of control outputs were unknown", unknown_samples);
    if (unknown_samples == 0 && l2_ready === 1'b1)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

endmodule
