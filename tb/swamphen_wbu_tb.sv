// ============================================================================
// swamphen_wbu_tb.sv
// Self-checking top-level testbench of the writeback unit
// ============================================================================

`timescale 1ns/1ps

module swamphen_wbu_tb;

  import wbu_tb_pkg::*;
  import wbu_tb_bench_pkg::*;

  localparam int SCAN_WIDTH = 72;

  // a configuration write applies within 32 mclk cycles of its data beat
  localparam int CONFIG_CYCLES = 33;

  // ready returns within 300 mclk cycles after mrst_n
  localparam int WALK_CYCLES = 300;

  localparam logic [25:0] STREAM_COMPRESSIBLE   = 26'h300_0000;
  localparam logic [25:0] STREAM_INCOMPRESSIBLE = 26'h310_0000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  mclk_period_ns;
  real  mclk_half_ns;
  logic mclk = 1'b0;
  bit   mclk_stopped = 1'b0;
  logic fclk = 1'b0;
  logic mrst_n = 1'b1;
  logic frst_n = 1'b1;
  bit   reset_checks = 1'b0;

  initial begin
    mclk_period_ns = 0.952;
    if (!$value$plusargs("period_ns=%f", mclk_period_ns))
      mclk_period_ns = 0.952;
    mclk_half_ns = mclk_period_ns / 2.0;
    // a stopped mclk rests low
    forever begin
      #(mclk_half_ns);
      if (mclk || !mclk_stopped)
        mclk = ~mclk;
    end
  end

  // fclk runs at 1.0 ns with a phase of its own
  initial begin
    #0.237;
    forever begin
      #0.5;
      fclk = ~fclk;
    end
  end

  always @(posedge mclk)
    bench::mclk_cycle <= bench::mclk_cycle + 1;

  always @(posedge fclk)
    bench::fclk_cycle <= bench::fclk_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0]    l2_valid;
  wire  [3:0]    l2_ready;
  logic [2047:0] l2_data;
  logic [255:0]  l2_mask;
  logic [63:0]   l2_tag;
  logic [103:0]  l2_addr;

  wire  [3:0]    ch_wr_valid;
  logic [3:0]    ch_wr_ready;
  wire  [2047:0] ch_wr_data;
  wire  [255:0]  ch_wr_mask;
  wire  [103:0]  ch_wr_addr;

  wire  [3:0]    ch_tr_valid;
  logic [3:0]    ch_tr_ready;
  wire  [103:0]  ch_tr_addr;

  logic [3:0]    ch_tret_valid;
  wire  [3:0]    ch_tret_ready;
  logic [2047:0] ch_tret_data;

  logic          fab_in_valid;
  wire           fab_in_ready;
  logic [63:0]   fab_in_data;
  wire           fab_out_valid;
  logic          fab_out_ready;
  wire  [63:0]   fab_out_data;

  logic                  scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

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
  // L2 drivers
  // ==========================================================================

  l2_item_t l2_current [SLICES];
  logic     l2_valid_slice [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_l2
    l2_item_t next;
    bit       offer;

    assign l2_valid[s] = l2_valid_slice[s];
    assign l2_data[512*s +: 512] = l2_current[s].data;
    assign l2_mask[64*s +: 64] = l2_current[s].mask;
    assign l2_tag[16*s +: 16] = l2_current[s].tag;
    assign l2_addr[26*s +: 26] = l2_current[s].addr;

    initial begin
      l2_valid_slice[s] = 1'b0;
      l2_current[s] = '0;
    end

    // a block stays offered until it is taken
    always @(posedge mclk) begin
      if (l2_valid_slice[s] && l2_ready[s]) begin
        bench::accept_block(s, l2_current[s], mrst_n);
        l2_valid_slice[s] <= 1'b0;
      end else if (l2_valid_slice[s] && bench::measure_stalls) begin
        bench::stall_cycles[s]++;
      end
      if (!l2_valid_slice[s] || l2_ready[s]) begin
        offer = bench::next_block(s, next);
        if (offer) begin
          l2_current[s] <= next;
          l2_valid_slice[s] <= 1'b1;
        end
      end
    end
  end

  function automatic bit l2_idle();
    logic [3:0] valid;
    for (int s = 0; s < SLICES; s++)
      valid[s] = l2_valid_slice[s];
    return bench::l2_idle(valid);
  endfunction

  // ==========================================================================
  // Channel model
  // ==========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_channel
    initial begin
      ch_wr_ready[s] = 1'b0;
      ch_tr_ready[s] = 1'b0;
      ch_tret_valid[s] = 1'b0;
      ch_tret_data[512*s +: 512] = '0;
    end

    always @(posedge mclk) begin
      if (ch_wr_valid[s] && ch_wr_ready[s])
        bench::check_write(s, ch_wr_addr[26*s +: 26], ch_wr_data[512*s +: 512], ch_wr_mask[64*s +: 64],
                           mrst_n);
      ch_wr_ready[s] <= bench::write_ready_next(s, ch_wr_valid[s] && ch_wr_ready[s], ch_wr_valid[s],
                                                ch_wr_addr[26*s +: 26]);

      if (ch_tr_valid[s] && ch_tr_ready[s])
        bench::tag_read(s, ch_tr_addr[26*s +: 26], mrst_n);
      ch_tr_ready[s] <= chance(bench::read_ready_percent);

      // returns in request order; the channel shares mrst_n
      if (!mrst_n) begin
        bench::tag_returns[s].delete();
        ch_tret_valid[s] <= 1'b0;
      end else begin
        if (ch_tret_valid[s] && ch_tret_ready[s]) begin
          void'(bench::tag_returns[s].pop_front());
          bench::last_channel_activity = bench::mclk_cycle;
        end
        if (bench::tag_return_due(s)) begin
          ch_tret_valid[s] <= 1'b1;
          ch_tret_data[512*s +: 512] <= bench::tag_returns[s][0].data;
        end else begin
          ch_tret_valid[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Fabric model
  // ==========================================================================

  logic [63:0] inbound_next;
  bit          inbound_offer;

  initial begin
    fab_in_valid = 1'b0;
    fab_in_data = '0;
    fab_out_ready = 1'b0;
  end

  always @(posedge fclk) begin
    if (!frst_n) begin
      bench::fabric_reset();
      fab_out_ready <= 1'b0;
      if (reset_checks && fab_out_valid !== 1'b0)
        bench::fail("fab_out_valid high during frst_n");
    end else begin
      if (fab_out_valid && fab_out_ready)
        bench::fabric_receive(fab_out_data);
      fab_out_ready <= !bench::fabric_hold_ready && !bench::stalled_on_eviction
                       && chance(bench::fabric_ready_percent);
      if (bench::measure_inbound)
        bench::count_refused(fab_in_valid, fab_in_ready);
      if (fab_in_valid && fab_in_ready)
        bench::inbound_taken();
      bench::release_fills();
    end
    // a packet waiting through frst_n is offered in the first cycle after it
    inbound_offer = bench::inbound_beat_ready(inbound_next);
    fab_in_valid <= inbound_offer;
    fab_in_data <= inbound_next;
  end

  // ==========================================================================
  // Reset and port checks
  // ==========================================================================

  int   fclk_since_mrst = 0;
  bit   mclk_release_seen = 1'b0;
  bit   fclk_release_seen = 1'b0;
  logic [3:0] l2_valid_at_release = '0;
  bit   fab_in_valid_at_release = 1'b0;

  always @(posedge mclk) begin
    if (!mrst_n && reset_checks) begin
      if (l2_ready !== 4'd0)
        bench::fail($sformatf("l2_ready %b during mrst_n", l2_ready));
      if (ch_wr_valid !== 4'd0 || ch_tr_valid !== 4'd0 || ch_tret_ready !== 4'd0)
        bench::fail("a channel valid or ready is high during mrst_n");
    end else if (mclk_release_seen) begin
      if ($isunknown({l2_ready, ch_wr_valid, ch_tr_valid, ch_tret_ready}))
        bench::fail("unknown ready or valid on an mclk port");
    end
  end

  always @(posedge fclk) begin
    fclk_since_mrst <= mrst_n ? 0 : fclk_since_mrst + 1;
    if (!frst_n && reset_checks && fab_in_ready !== 1'b0)
      bench::fail("fab_in_ready high during frst_n");
    // fab_in_ready sees mrst_n through an fclk synchronizer
    if (!mrst_n && reset_checks && fclk_since_mrst >= 4 && fab_in_ready !== 1'b0)
      bench::fail("fab_in_ready high during mrst_n");
    if (frst_n && fclk_release_seen && $isunknown({fab_in_ready, fab_out_valid}))
      bench::fail("unknown ready or valid on the fabric port");
  end

  // fab_in_ready and fab_out_valid move only on fclk edges, except that
  // frst_n forces them low
  realtime fclk_edge_time = 0.0;

  always @(posedge fclk)
    fclk_edge_time = $realtime;

  always @(fab_in_ready or fab_out_valid)
    if (frst_n && fclk_release_seen && $realtime != fclk_edge_time)
      bench::fail($sformatf("fab_in_ready or fab_out_valid changed between fclk edges (%b %b)",
                            fab_in_ready, fab_out_valid));

  // what is offered at the first edge after each reset ends
  always @(posedge mrst_n) begin
    @(posedge mclk);
    l2_valid_at_release = l2_valid;
    mclk_release_seen = 1'b1;
  end

  always @(posedge frst_n) begin
    @(posedge fclk);
    fab_in_valid_at_release = fab_in_valid;
    fclk_release_seen = 1'b1;
  end

  always @(negedge mrst_n)
    if (mclk_release_seen)
      bench::lose_in_flight();

  // every port is ready again once the banks' walk has ended
  always @(posedge mrst_n) begin
    int waited;
    bit seen_l2;
    bit seen_fabric;
    waited = 0;
    seen_l2 = 1'b0;
    seen_fabric = 1'b0;
    while (mrst_n && !(seen_l2 && seen_fabric) && waited <= WALK_CYCLES) begin
      @(posedge mclk);
      waited++;
      if (l2_ready === 4'hF)
        seen_l2 = 1'b1;
      if (fab_in_ready === 1'b1)
        seen_fabric = 1'b1;
    end
    if (mrst_n && !(seen_l2 && seen_fabric))
      bench::fail($sformatf("l2_ready or fab_in_ready still low %0d cycles after mrst_n", WALK_CYCLES));
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic stop(string message);
    bench::fail(message);
    finish_bench();
  endtask

  task automatic finish_bench();
    if (bench::error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench::error_count);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic wait_mclk(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic wait_fclk(int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  // asserted and released away from the clock edges
  task automatic mclk_reset(int cycles);
    @(posedge mclk);
    #(mclk_period_ns * 0.31);
    mrst_n = 1'b0;
    wait_mclk(cycles);
    #(mclk_period_ns * 0.43);
    mrst_n = 1'b1;
  endtask

  task automatic fclk_reset(int cycles);
    @(posedge fclk);
    #0.27;
    frst_n = 1'b0;
    wait_fclk(cycles);
    #0.61;
    frst_n = 1'b1;
  endtask

  task automatic wait_ready(int timeout);
    int waited;
    waited = 0;
    while (l2_ready !== 4'hF || fab_in_ready !== 1'b1) begin
      @(posedge mclk);
      waited++;
      if (waited == timeout)
        stop($sformatf("ports not ready %0d cycles after reset (l2_ready %b fab_in_ready %b)",
                       timeout, l2_ready, fab_in_ready));
    end
  endtask

  // both resets fall at 0.1 ns, so that asynchronous resets see an edge
  task automatic start_bench();
    #0.1;
    mrst_n = 1'b0;
    frst_n = 1'b0;
    wait_mclk(3);
    reset_checks = 1'b1;
    wait_mclk(9);
    #0.13;
    frst_n = 1'b1;
    #0.58;
    mrst_n = 1'b1;
    wait_ready(2000);
  endtask

  task automatic wait_l2_idle(int timeout);
    int waited;
    waited = 0;
    while (!l2_idle()) begin
      @(posedge mclk);
      waited++;
      if (waited == timeout) begin
        for (int s = 0; s < SLICES; s++)
          if (bench::l2_queue[s].size() != 0 || l2_valid_slice[s])
            bench::fail($sformatf("slice %0d still holds %0d blocks after %0d cycles (l2_ready %b)",
                                  s, bench::l2_queue[s].size() + l2_valid_slice[s], timeout, l2_ready));
        bench::report_fabric();
        bench::report_unwritten();
        finish_bench();
      end
    end
  endtask

  // settled: nothing outstanding, and the channel quiet long enough for idle
  // tag lines to close
  task automatic settle(int timeout);
    int waited;
    wait_l2_idle(timeout);
    waited = 0;
    while (!bench::channel_quiet()) begin
      @(posedge mclk);
      waited++;
      if (waited == timeout) begin
        bench::report_unwritten();
        stop("traffic did not settle");
      end
    end
  endtask

  task automatic wait_inbound(longint target, int timeout);
    int waited;
    waited = 0;
    while (bench::inbound_sent < target) begin
      @(posedge fclk);
      waited++;
      if (waited == timeout)
        stop("a packet was not taken by fab_in_");
    end
  endtask

  task automatic config_write(logic [3:0] register, logic [63:0] value);
    bench::queue_inbound(bench::config_header(register), value, 2);
    wait_inbound(bench::inbound_queued, 20000);
  endtask

  task automatic wait_flush_done(longint count, int timeout);
    int waited;
    waited = 0;
    while (bench::flush_done_count < count) begin
      @(posedge fclk);
      waited++;
      if (waited == timeout)
        stop("flush done never arrived");
    end
  endtask

  task automatic flush(int timeout);
    longint target;
    target = bench::flush_done_count + 1;
    config_write(REGISTER_FLUSH, 64'd1);
    wait_flush_done(target, timeout);
  endtask

  task automatic wait_fabric_idle(int timeout);
    int waited;
    waited = 0;
    while (!bench::fabric_idle()) begin
      @(posedge fclk);
      waited++;
      if (waited == timeout)
        stop("fabric traffic did not drain");
    end
  endtask

  task automatic final_checks(string step);
    settle(60000);
    flush(60000);
    wait_fabric_idle(20000);
    bench::check_metadata_exact(step);
    bench::check_tags(step);
    bench::check_data(step);
    bench::check_partial_flags();
  endtask

  // ==========================================================================
  // Encoder and tag merge against the model's vectors
  // ==========================================================================

  logic [511:0] vectors [0:1023];

  task automatic check_vectors();
    int count;
    int mark;
    logic [1:0] mode;
    logic [3:0] code;
    logic [511:0] out;
    logic [63:0] out_mask;
    logic [511:0] side;
    mark = bench::error_count;

    $readmemh("tests/cases/encode.hex", vectors);
    count = int'(vectors[0][15:0]);
    if (count == 0 || count > 340)
      bench::fail("tests/cases/encode.hex unreadable");
    for (int i = 0; i < count; i++) begin
      side = vectors[2 + 3*i];
      bench::encode(vectors[1 + 3*i], side[63:0], side[79:64], mode, code, out, out_mask);
      if (code != side[83:80] || mode != side[85:84] || out != vectors[3 + 3*i]
          || out_mask != ((code == CODE_RAW) ? side[63:0] : FULL_MASK))
        bench::fail($sformatf("bench encoder differs from the model on vector %0d (code %0d, expected %0d)",
                              i, code, side[83:80]));
    end

    $readmemh("tests/cases/tagline.hex", vectors);
    count = int'(vectors[0][15:0]);
    if (count == 0 || count > 340)
      bench::fail("tests/cases/tagline.hex unreadable");
    for (int i = 0; i < count; i++) begin
      side = vectors[2 + 3*i];
      if (merge_tags(vectors[1 + 3*i], side[84:80], side[63:0], side[79:64]) != vectors[3 + 3*i])
        bench::fail($sformatf("bench tag merge differs from the model on vector %0d", i));
    end
    if (bench::error_count == mark)
      bench::note("bench encoder and tag merge agree with the model's vectors");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // sequential streams on all four slices at once, each from its own offset;
  // returns the stall cycles of the compressible stream and the most cycles
  // that 32 consecutive incompressible blocks took on one slice
  task automatic run_streams(int blocks, int offset, bit judged, output longint stalls, output longint worst);
    longint worst_start;
    int     worst_slice;
    longint span;

    for (int s = 0; s < SLICES; s++) begin
      bench::stall_cycles[s] = 0;
      bench::accept_log[s].delete();
    end
    bench::max_latency = 0;

    // compressible
    for (int s = 0; s < SLICES; s++)
      bench::queue_sequential(s, STREAM_COMPRESSIBLE + 26'(offset * s), blocks, 1'b1);
    bench::measure_stalls = 1'b1;
    bench::measure_latency = 1'b1;
    wait_l2_idle(40 * blocks);
    bench::measure_stalls = 1'b0;
    settle(40 * blocks);
    bench::measure_latency = 1'b0;
    stalls = 0;
    for (int s = 0; s < SLICES; s++)
      stalls += bench::stall_cycles[s];

    // incompressible
    for (int s = 0; s < SLICES; s++)
      bench::queue_sequential(s, STREAM_INCOMPRESSIBLE + 26'(offset * s), blocks, 1'b0);
    bench::log_accepts = 1'b1;
    wait_l2_idle(40 * blocks);
    bench::log_accepts = 1'b0;
    worst = 0;
    worst_start = 0;
    worst_slice = 0;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i + 31 < bench::accept_log[s].size(); i++) begin
        span = bench::accept_log[s][i + 31] - bench::accept_log[s][i] + 1;
        if (span > worst) begin
          worst = span;
          worst_slice = s;
          worst_start = bench::accept_log[s][i];
        end
      end
    bench::note($sformatf("offset %0d: %0d compressible stall cycles, latency %0d", offset, stalls,
                          bench::max_latency));
    bench::note($sformatf("offset %0d: 32 incompressible blocks in %0d cycles at worst (slice %0d from mclk %0d)",
                          offset, worst, worst_slice, worst_start));
    if (!judged)
      return;
    if (stalls != 0)
      bench::fail($sformatf("compressible streams %0d blocks apart stalled %0d cycles", offset, stalls));
    if (bench::max_latency > 12)
      bench::fail($sformatf("a compressible block took %0d cycles to leave its slice", bench::max_latency));
    if (worst > 34)
      bench::fail($sformatf("incompressible streams %0d blocks apart took %0d cycles for 32 blocks",
                            offset, worst));
  endtask

  // sustained streams from line-aligned offsets that put all four slices on
  // one bank: throughput figures and the activity for power
  task automatic run_workload();
    longint stalls;
    longint worst;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_streams(1024, 32, 1'b1, stalls, worst);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE compressible_stall_cycles %0d", stalls);
    $display("FIGURE compressible_latency_cycles %0d", bench::max_latency);
    $display("FIGURE incompressible_cycles_per_32 %0d", worst);
    final_checks("workload");
  endtask

  // the same streams from offsets that start each slice in mid-line; data,
  // tags and metadata are checked here, and the throughput figures are
  // judged against their goals by the sign-off
  task automatic run_unaligned();
    longint stalls;
    longint worst;
    longint all_stalls;
    longint all_worst;
    run_streams(512, 48, 1'b0, stalls, worst);
    all_stalls = stalls;
    all_worst = worst;
    run_streams(512, 40, 1'b0, stalls, worst);
    all_stalls += stalls;
    if (worst > all_worst)
      all_worst = worst;
    $display("FIGURE unaligned_stall_cycles %0d", all_stalls);
    $display("FIGURE unaligned_cycles_per_32 %0d", all_worst);
    final_checks("unaligned");
  endtask

  // mixed traffic with partial writes and backpressure everywhere
  task automatic run_random(int blocks);
    bench::write_ready_percent = rand_range(55, 90);
    bench::read_ready_percent = 70;
    bench::fabric_ready_percent = 65;
    bench::queue_traffic_everywhere(blocks, 0, 20);
    wait_l2_idle(40 * blocks);

    // a flush while the last blocks drain
    bench::queue_traffic_everywhere(blocks / 4, -1, 10);
    flush(40000);
    wait_l2_idle(40 * blocks);
    bench::write_ready_percent = 100;
    bench::read_ready_percent = 100;
    bench::fabric_ready_percent = 100;
    final_checks("random");
  endtask

  // tag-line entries: strides, rewrites, late returns, isolated blocks
  task automatic run_tagline();
    // raw writes at a 2 KiB stride under the longest read latency
    bench::return_latency_min = 200;
    bench::return_latency_max = 200;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 48; i++)
        bench::queue_kind(s, PAGE0 + 26'(32 * i + s), 7);
    settle(20000);
    bench::check_tags("strided");

    // a raw region written twice, back to back
    bench::return_latency_min = 150;
    bench::return_latency_max = 200;
    for (int pass = 0; pass < 2; pass++)
      for (int s = 0; s < SLICES; s++)
        bench::queue_sequential(s, PAGE1, 192, 1'b0);
    settle(20000);
    bench::check_tags("rewritten");

    // isolated raw blocks with a 150-cycle return, full and partial
    bench::return_latency_min = 150;
    bench::return_latency_max = 150;
    for (int s = 0; s < SLICES; s++)
      bench::queue_kind(s, PAGE2 + 26'(64 * s + 7), 7);
    settle(20000);
    for (int s = 0; s < SLICES; s++)
      bench::queue_block(s, PAGE2 + 26'(512 + 64 * s + 30), rand512(), 64'h0000_00FF_FF00_0000,
                         16'(rand64()), 0);
    settle(20000);
    bench::check_tags("isolated");

    // the granule rule: partial raw writes into a few lines
    bench::return_latency_min = 64;
    bench::return_latency_max = 200;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 96; i++)
        bench::queue_block(s, PAGE2 + 26'(2048 + rand_range(0, 127)), rand512(),
                           make_partial_mask(), 16'(rand64()),
                           chance(30) ? 3 : 0);
    final_checks("tagline");
  endtask

  // conflicts and misses on one bank index
  task automatic run_metadata();
    longint mark;
    logic [25:0] x;
    logic [25:0] y;
    logic [25:0] a;
    logic [25:0] b;
    logic [25:0] c;
    logic [25:0] d;

    // slices 0 and 1 alternate partial lines X and Y on bank 0, index 5;
    // a block in another line after each sends it out alone
    x = PAGE0 + 26'(5 << 7);
    y = PAGE1 + 26'((5 << 7) | (1 << 5));
    for (int i = 0; i < 12; i++) begin
      bench::queue_kind(0, x + 26'(i), rand_range(0, 6));
      bench::queue_kind(0, PAGE0 + 26'(2 << 5) + 26'(i), i % 7);
      bench::queue_kind(1, y + 26'(i), rand_range(0, 6));
      bench::queue_kind(1, PAGE1 + 26'(3 << 5) + 26'(i), i % 7);
    end
    wait_l2_idle(20000);

    // full lines on the same index, which install without a fill, while
    // partial lines still wait
    bench::queue_sequential(0, PAGE2 + 26'(5 << 7), 64, 1'b1);
    bench::queue_sequential(1, PAGE1 + 26'((5 << 7) | (1 << 5)) + 26'h1_0000, 64, 1'b1);
    for (int i = 0; i < 12; i++) begin
      bench::queue_kind(0, x + 26'(16 + i), rand_range(0, 6));
      bench::queue_kind(1, y + 26'(16 + i), rand_range(0, 6));
    end
    settle(30000);
    flush(40000);
    bench::check_metadata_exact("conflicts");

    // B, C, A: lines A, B and C of slice 2 share a bank and D does not;
    // A is made the open word, then B and C displace it before A comes back
    a = PAGE0 + 26'(20 << 7);
    b = PAGE0 + 26'(21 << 7);
    c = PAGE0 + 26'(22 << 7);
    d = PAGE0 + 26'((23 << 7) | (1 << 5));
    for (int round = 0; round < 6; round++) begin
      bench::queue_kind(2, a, 0);
      bench::queue_kind(2, b, 1);
      bench::queue_kind(2, c, 2);
      bench::queue_kind(2, d, 3);
      settle(20000);
      bench::queue_kind(2, a + 26'(1 + round), 1 + round % 6);
      bench::queue_kind(2, b + 26'(1 + round), 2);
      bench::queue_kind(2, c + 26'(1 + round), 4);
      bench::queue_kind(2, a + 26'(9 + round), 6 - round % 6);
      bench::queue_kind(2, d + 26'(1 + round), 0);
      bench::queue_kind(3, a + 26'(32 + round), 1);
      bench::queue_kind(3, b + 26'(32 + round), 3);
      bench::queue_kind(3, a + 26'(40 + round), 0);
      bench::queue_kind(3, d + 26'(32 + round), 2);
      settle(20000);
    end

    // a flush against a miss on the same index while fab_out_ready is low:
    // line X is dirty, the walker takes it, X is updated and then replaced
    // by Y before the walker's eviction leaves
    for (int round = 0; round < 4; round++) begin
      x = PAGE0 + 26'(round << 7) + 26'((round % 4) << 5);
      y = PAGE1 + 26'(round << 7) + 26'((round % 4) << 5);
      for (int k = 0; k < 4; k++)
        bench::queue_kind(round, x + 26'(k), 1 + k % 3);
      settle(20000);
      mark = bench::flush_done_count + 1;
      bench::fabric_hold_ready = 1'b1;
      config_write(REGISTER_FLUSH, 64'd1);
      wait_mclk(60 + 40 * round);
      bench::queue_kind(round, x + 26'd9, 3);
      bench::queue_kind(round, y + 26'd2, 2);
      bench::queue_kind(round, PAGE2 + 26'(round << 5), 0);
      wait_mclk(200);
      bench::fabric_hold_ready = 1'b0;
      wait_flush_done(mark, 40000);
      settle(20000);
      flush(40000);
      bench::check_metadata_exact("flush against a miss");
    end

    // a fill meeting a read of its index by another line: X waits for its
    // fill in bank 3 while Y's message reads the same index, with Y sent a
    // cycle later in each round so that the two sweep past each other
    bench::fill_latency_min = 120;
    bench::fill_latency_max = 120;
    for (int round = 0; round < 80; round++) begin
      x = PAGE0 + 26'((100 + round) << 7) + 26'(3 << 5);
      y = PAGE1 + 26'((100 + round) << 7) + 26'(3 << 5);
      bench::queue_kind(0, x + 26'(round % 32), rand_range(0, 6));
      bench::queue_kind(0, PAGE2 + 26'(round << 6), rand_range(0, 6));
      wait_l2_idle(2000);
      wait_mclk(90 + round);
      bench::queue_kind(0, y + 26'(round % 29), rand_range(0, 6));
      bench::queue_kind(0, PAGE2 + 26'((round << 6) + 32), rand_range(0, 6));
      wait_l2_idle(2000);
      wait_mclk(200);
    end
    bench::fill_latency_min = 100;
    bench::fill_latency_max = 300;

    // traffic from every slice packed onto a few indices; nearly every
    // message misses and waits for its index, so this part is slow
    bench::fabric_ready_percent = 60;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 96; i++)
        bench::queue_block(s, ((i % 3 == 0) ? PAGE0 : (i % 3 == 1) ? PAGE1 : PAGE2)
                              + 26'(rand_range(0, 3) << 5) + 26'(rand_range(0, 1) << 7)
                              + 26'(rand_range(0, 31)),
                           make_data(rand_range(0, 6)), FULL_MASK,
                           16'(rand64()), chance(20) ? 2 : 0);
    wait_l2_idle(80000);
    bench::fabric_ready_percent = 100;
    final_checks("metadata");
  endtask

  task automatic wait_pending_fills(int count, string what);
    int waited;
    waited = 0;
    while (bench::pending_fills.size() < count) begin
      @(posedge fclk);
      waited++;
      if (waited == 4000)
        stop($sformatf("%s did not reach the fabric", what));
    end
  endtask

  // lines of the held-fill steps
  localparam logic [25:0] HELD_PAGE = 26'h340_0000;

  // Line K is filled, evicted by line X on its index and missed again while
  // the last packet on fab_in_ is still K's earlier fill, which no buffer
  // waits for. The new fill must bring back K's evicted modes. A partial X
  // holds the first miss buffer, so that K misses on the second one, and a
  // whole X installs with no fill, so that K misses on the first again.
  task automatic refill(int bank, bit second_buffer);
    logic [25:0] k;
    logic [25:0] x;
    longint target;
    int waited;

    k = HELD_PAGE + 26'(((40 + 2 * bank + int'(second_buffer)) << 7) | (bank << 5));
    x = k + 26'h8000;

    // K filled once
    target = bench::fills_sent + 1;
    bench::queue_kind(0, k, 0);
    waited = 0;
    while (bench::fills_sent < target) begin
      @(posedge fclk);
      waited++;
      if (waited == 4000)
        stop("the first fill of line K did not arrive");
    end
    wait_mclk(40);

    // X evicts K
    if (second_buffer) begin
      bench::hold_fills = 1'b1;
      bench::queue_kind(0, x, 1);
      wait_pending_fills(1, "the fill request of line X");
    end else begin
      target = bench::evictions + 1;
      bench::queue_sequential(0, x, 32, 1'b1);
      waited = 0;
      while (bench::evictions < target) begin
        @(posedge fclk);
        waited++;
        if (waited == 4000)
          stop("line K was not evicted");
      end
      wait_mclk(40);
    end

    // K misses again
    bench::queue_kind(0, k + 26'd1, 2);
    wait_pending_fills(second_buffer ? 2 : 1, "the second fill request of line K");
    wait_mclk(40);
    bench::hold_fills = 1'b0;
    wait_fabric_idle(20000);
  endtask

  task automatic run_refills();
    wait_fabric_idle(20000);
    for (int bank = 0; bank < 4; bank++) begin
      refill(bank, 1'b0);
      refill(bank, 1'b1);
    end
    settle(20000);
    flush(40000);
    bench::check_metadata_exact("lines missed again after their fills");
  endtask

  // A sequential stream keeps full rate while one of its messages waits
  // about 50 cycles at its bank. Three partial lines of another slice hold
  // both miss buffers of bank 2 and its input register, and their fills go
  // out 40 cycles after the stream's second line opens, so the stream's
  // first message and the one behind it keep two credits for that long.
  task automatic held_stream(int slice, output longint stalls);
    logic [25:0] page;
    longint first;
    int other;
    int waited;

    page = HELD_PAGE + 26'(slice << 16);
    other = (slice + 1) % SLICES;
    wait_fabric_idle(20000);
    bench::hold_fills = 1'b1;
    for (int i = 0; i < 3; i++)
      bench::queue_kind(other, page + 26'(((52 + i) << 7) | ((2 ^ other) << 5)), 0);
    wait_pending_fills(2, "the fill requests of the holding lines");
    wait_mclk(60);

    first = bench::accepted_count[slice];
    bench::stall_cycles[slice] = 0;
    bench::measure_stalls = 1'b1;
    bench::queue_sequential(slice, page + 26'((56 << 7) | ((2 ^ slice) << 5)), 128, 1'b1);
    waited = 0;
    while (bench::accepted_count[slice] < first + 33) begin
      @(posedge mclk);
      waited++;
      if (waited == 4000)
        stop("the stream's second line did not open");
    end
    wait_mclk(40);
    bench::hold_fills = 1'b0;
    bench::release_all_fills();
    wait_l2_idle(4000);
    bench::measure_stalls = 1'b0;
    stalls = bench::stall_cycles[slice];
    if (stalls != 0)
      bench::fail($sformatf("slice %0d stream stalled %0d cycles while one message waited at its bank",
                            slice, stalls));
  endtask

  task automatic run_held_streams();
    longint stalls;
    longint total;
    total = 0;
    for (int s = 0; s < SLICES; s++) begin
      held_stream(s, stalls);
      total += stalls;
    end
    bench::note($sformatf("streams past a held message: %0d stall cycles", total));
    final_checks("held messages");
  endtask

  // configuration writes and slice enables
  task automatic run_config();
    longint mark;
    // tag base change while compressible traffic runs; raw traffic waits
    bench::queue_traffic_everywhere(120, 0, 10);
    wait_l2_idle(20000);
    bench::queue_traffic_everywhere(200, 1, 0);
    wait_mclk(40);
    bench::tag_base_known = 1'b0;
    config_write(REGISTER_TAG_BASE, 64'h0_8000);
    wait_mclk(CONFIG_CYCLES);
    bench::tag_base = 26'h0_8000;
    bench::tag_base_known = 1'b1;
    bench::queue_traffic_everywhere(160, 2, 10);
    settle(30000);
    bench::check_tags("tag base");

    // an unknown packet type and an unknown register are dropped, and a
    // flush written while a flush runs is ignored
    bench::queue_inbound(64'h0000_0000_0000_0005, 64'd0, 1);
    config_write(4'd7, 64'h0_4000);
    bench::queue_traffic_everywhere(100, 0, 5);
    settle(30000);
    bench::check_tags("unknown register");
    mark = bench::flush_done_count;
    bench::fabric_ready_percent = 10;
    config_write(REGISTER_FLUSH, 64'd1);
    config_write(REGISTER_FLUSH, 64'd1);
    wait_flush_done(mark + 1, 60000);
    bench::fabric_ready_percent = 100;
    wait_fclk(2000);
    if (bench::flush_done_count != mark + 1)
      bench::fail($sformatf("%0d flushes done for one flush and a write during it",
                            bench::flush_done_count - mark));

    // slice 0 disabled and enabled four times, mid-traffic
    bench::return_latency_min = 150;
    bench::return_latency_max = 200;
    for (int round = 0; round < 4; round++) begin
      bench::queue_traffic_everywhere(80, round % 3, 5);
      wait_mclk(30 + 10 * round);
      config_write(REGISTER_ENABLES, 64'hE);
      wait_mclk(CONFIG_CYCLES);
      bench::slice_disabled[0] = 1'b1;
      wait_mclk(400);
      bench::slice_disabled[0] = 1'b0;
      config_write(REGISTER_ENABLES, 64'hF);
      wait_l2_idle(20000);
    end
    settle(30000);
    flush(40000);
    bench::check_metadata_exact("enables");
    bench::check_tags("enables");

    // slice 1 disabled, then mrst_n while it is off, with blocks offered
    bench::queue_traffic_everywhere(60, 0, 5);
    settle(30000);
    flush(40000);
    config_write(REGISTER_ENABLES, 64'hD);
    wait_mclk(CONFIG_CYCLES);
    bench::slice_disabled[1] = 1'b1;
    wait_mclk(400);
    bench::queue_traffic_everywhere(40, 0, 0);
    wait_mclk(20);
    mclk_reset(8);
    config_write(REGISTER_ENABLES, 64'hF);
    wait_ready(3000);
    bench::take_metadata_from_fabric();
    if (l2_valid_at_release !== 4'hF)
      bench::fail($sformatf("no block offered in the first cycle after mrst_n (%b)", l2_valid_at_release));
    bench::queue_traffic_everywhere(80, -1, 5);
    final_checks("config");
  endtask

  // flush under traffic, then mrst_n
  task automatic run_flush();
    longint mark;
    // a flush under traffic; a quiet flush after it must still evict every
    // line that traffic touched during the first
    bench::fabric_ready_percent = 50;
    bench::queue_traffic_everywhere(250, 1, 5);
    wait_mclk(150);
    bench::open_flush_window();
    mark = bench::flush_done_count + 1;
    config_write(REGISTER_FLUSH, 64'd1);
    // the walker's evictions wait while messages keep updating their lines
    wait_fclk(40);
    bench::fabric_hold_ready = 1'b1;
    wait_mclk(300);
    bench::fabric_hold_ready = 1'b0;
    wait_flush_done(mark, 60000);
    wait_fabric_idle(20000);
    bench::check_metadata_allowed("flush under traffic");
    bench::flush_window_open = 1'b0;
    settle(30000);
    bench::fabric_ready_percent = 100;
    flush(60000);
    bench::check_metadata_exact("flush after traffic");

    // flush under traffic, and mrst_n as soon as it is done
    bench::fabric_ready_percent = 60;
    bench::queue_traffic_everywhere(300, 0, 5);
    wait_mclk(200);
    bench::open_flush_window();
    flush(60000);
    mclk_reset(6);
    bench::fabric_ready_percent = 100;
    wait_ready(3000);
    wait_fabric_idle(20000);
    bench::check_metadata_allowed("flush then mrst_n");
    bench::flush_window_open = 1'b0;
    bench::take_metadata_from_fabric();
    if (l2_valid_at_release == 4'h0)
      bench::fail("no block offered in the first cycle after mrst_n");
    final_checks("flush");
  endtask

  // the inbound FIFO filled: fills and configuration writes arrive while
  // mclk stands still, and then drain at one packet every 8 ns
  localparam logic [25:0] FILL_PAGE = PAGE0 + 26'(64 << 7);
  localparam logic [25:0] FILL_BASE = 26'h2_0000;
  localparam int          FILL_BASES = 10;

  task automatic run_inbound_fill();
    logic [25:0] line [SLICES][2];
    longint started;
    longint held;
    longint target;
    int waited;

    // lines X on both miss buffers of every bank reach the fabric, and full
    // lines Y on the same indexes displace them, so that one raw block in
    // each X misses and waits for its fill
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < 2; b++) begin
        line[s][b] = FILL_PAGE + 26'(s << 7) + 26'(b << 5);
        bench::queue_sequential(s, line[s][b], 32, 1'b1);
      end
    settle(20000);
    flush(40000);
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < 2; b++)
        bench::queue_sequential(s, line[s][b] + 26'h8000, 32, 1'b1);
    settle(20000);
    bench::hold_fills = 1'b1;
    for (int s = 0; s < SLICES; s++)
      for (int b = 0; b < 2; b++)
        bench::queue_kind(s, line[s][b] + 26'(5 + 9 * b + s), 7);
    waited = 0;
    while (bench::pending_fills.size() < 2 * SLICES) begin
      @(posedge fclk);
      waited++;
      if (waited == 4000)
        stop("fill requests of the displaced lines did not arrive");
    end
    wait_fclk(50);

    // fills, then tag-region bases, a slice disabled and enabled again, and
    // one-beat packets of unknown types, all offered while mclk stands still
    bench::tag_base_known = 1'b0;
    mclk_stopped = 1'b1;
    wait_fclk(4);
    started = bench::inbound_started();
    bench::inbound_refused_run = 0;
    bench::inbound_refused_longest = 0;
    bench::inbound_refused_cycles = 0;
    bench::measure_inbound = 1'b1;
    bench::release_all_fills();
    for (int i = 1; i <= FILL_BASES; i++)
      bench::queue_inbound(bench::config_header(REGISTER_TAG_BASE), 64'(FILL_BASE + 26'(i << 12)), 2);
    bench::queue_inbound(bench::config_header(REGISTER_ENABLES), 64'hE, 2);
    bench::queue_inbound(bench::config_header(REGISTER_ENABLES), 64'hF, 2);
    for (int i = 0; i < 12; i++)
      bench::queue_inbound(64'(3 + i % 13), 64'd0, 1);
    target = bench::inbound_queued;
    wait_fclk(80);

    // nothing leaves the FIFO without mclk, and the output register was empty
    held = bench::inbound_started() - started;
    bench::note($sformatf("inbound FIFO: %0d packets taken while mclk stood still, %0d still to send",
                          held, target - bench::inbound_sent));
    if (held > 8)
      bench::fail($sformatf("fab_in_ took %0d packets while mclk stood still, with room for 8", held));
    if (fab_in_ready !== 1'b0 || !fab_in_valid)
      bench::fail("fab_in_ready was not low with beats left to send while mclk stood still");

    mclk_half_ns = 4.0;
    mclk_stopped = 1'b0;
    wait_inbound(target, 4000);
    mclk_half_ns = mclk_period_ns / 2.0;
    bench::measure_inbound = 1'b0;
    bench::note($sformatf("inbound FIFO: fab_in_ready low with a beat offered for %0d fclk cycles, %0d at most in a row",
                          bench::inbound_refused_cycles, bench::inbound_refused_longest));
    if (bench::inbound_refused_longest < 20)
      bench::fail("fab_in_ready never stayed low for long with beats offered");

    // the last base and the enables in force show that the writes applied in
    // order and none came back; the fills complete lines X
    wait_mclk(CONFIG_CYCLES);
    bench::tag_base = FILL_BASE + 26'(FILL_BASES << 12);
    bench::tag_base_known = 1'b1;
    bench::hold_fills = 1'b0;
    bench::queue_traffic_everywhere(100, 2, 5);
    final_checks("inbound FIFO filled");
  endtask

  // mrst_n alone
  task automatic run_mreset();
    longint mark;
    longint target;

    // mid-traffic, blocks offered through the reset
    bench::queue_traffic_everywhere(300, 0, 5);
    wait_mclk(rand_range(250, 400));
    mclk_reset(10);
    wait_ready(3000);
    if (l2_valid_at_release !== 4'hF)
      bench::fail($sformatf("no block offered in the first cycle after mrst_n (%b)", l2_valid_at_release));
    wait_fabric_idle(20000);
    bench::take_metadata_from_fabric();
    settle(30000);
    flush(40000);
    bench::check_metadata_exact("mrst_n mid-traffic");

    // mid-packet on fab_in_: a fill header is taken and its data beat waits;
    // a flush behind it shows whether framing held
    bench::inbound_hold_data = 1'b1;
    bench::queue_inbound({30'd0, 23'h12_3456, 4'd0, 1'b0, 2'd1, PACKET_FILL}, 64'h5555, 2);
    while (bench::inbound_beat == 0)
      @(posedge fclk);
    target = bench::flush_done_count + 1;
    bench::queue_inbound(bench::config_header(REGISTER_FLUSH), 64'd0, 2);
    mclk_reset(12);
    bench::inbound_hold_data = 1'b0;
    wait_ready(3000);
    wait_flush_done(target, 40000);
    bench::take_metadata_from_fabric();

    // mrst_n 5 ps before the fclk edge that would take an inbound data beat
    for (int round = 0; round < 3; round++) begin
      bench::queue_inbound({30'd0, 23'h12_3400 | 23'(round), 4'd0, 1'b1, 2'd2, PACKET_FILL}, 64'h0, 2);
      while (bench::inbound_beat == 0)
        @(posedge fclk);
      #(0.995 + 0.002 * round);
      mrst_n = 1'b0;
      wait_mclk(6);
      #(mclk_period_ns * 0.5);
      mrst_n = 1'b1;
      target = bench::flush_done_count + 1;
      bench::queue_inbound(bench::config_header(REGISTER_FLUSH), 64'd0, 2);
      wait_ready(3000);
      wait_flush_done(target, 40000);
    end
    bench::take_metadata_from_fabric();

    // mid-packet on fab_out_: an eviction header is taken and the fabric
    // holds its data beat back across the reset
    bench::queue_traffic_everywhere(120, 1, 0);
    settle(20000);
    bench::stall_after_eviction_header = 1'b1;
    mark = bench::evictions;
    bench::queue_inbound(bench::config_header(REGISTER_FLUSH), 64'd1, 2);
    while (!bench::stalled_on_eviction)
      @(posedge fclk);
    wait_fclk(5);
    bench::queue_traffic_everywhere(30, 0, 0);
    mclk_reset(20);
    wait_fclk(30);
    bench::stall_after_eviction_header = 1'b0;
    bench::stalled_on_eviction = 1'b0;
    wait_ready(3000);
    wait_fabric_idle(20000);
    if (bench::evictions == mark)
      bench::fail("the eviction started before mrst_n was not finished");
    bench::take_metadata_from_fabric();
    if (l2_valid_at_release == 4'h0)
      bench::fail("no block offered in the first cycle after mrst_n");
    bench::queue_traffic_everywhere(120, 0, 5);
    final_checks("mreset");
  endtask

  // frst_n during a flush under traffic, with evictions queued behind a slow
  // fabric
  task automatic reset_during_flush();
    longint target;
    longint mark;
    bench::open_flush_window();
    bench::queue_traffic_everywhere(150, 1, 5);
    target = bench::flush_done_count + 1;
    mark = bench::evictions;
    bench::queue_inbound(bench::config_header(REGISTER_FLUSH), 64'd1, 2);
    while (bench::evictions < mark + 3)
      @(posedge fclk);
    fclk_reset(6);
    wait_flush_done(target, 40000);
    bench::fabric_ready_percent = 100;
    wait_fabric_idle(20000);
    bench::check_metadata_allowed("frst_n during a flush");
    bench::flush_window_open = 1'b0;
  endtask

  // frst_n alone
  task automatic run_freset();
    logic [25:0] x;

    // mid-traffic with misses outstanding; stale fills are still delivered
    bench::fill_latency_min = 200;
    bench::fill_latency_max = 300;
    bench::fabric_ready_percent = 80;
    bench::queue_traffic_everywhere(300, 0, 10);
    wait_mclk(rand_range(200, 300));
    bench::drop_fills_on_reset = 1'b0;
    fork
      fclk_reset(7);
      begin
        wait_fclk(2);
        bench::queue_inbound(bench::config_header(REGISTER_ENABLES), 64'hF, 2);
      end
    join
    wait_fclk(2);
    if (!fab_in_valid_at_release)
      bench::fail("no packet offered in the first fabric cycle after frst_n");
    settle(30000);

    // misses only, their fills lost with the reset; a line on the same index
    // with another key waits behind each miss
    bench::fabric_ready_percent = 100;
    bench::fill_latency_min = 280;
    bench::fill_latency_max = 300;
    x = PAGE0 + 26'(77 << 7);
    for (int s = 0; s < SLICES; s++) begin
      bench::queue_kind(s, x + 26'(s << 5) + 26'd3, 2);
      bench::queue_kind(s, x + 26'(s << 5) + 26'd40, 1);
    end
    while (bench::pending_fills.size() == 0)
      @(posedge fclk);
    wait_fclk(20);
    for (int s = 0; s < SLICES; s++)
      bench::queue_kind(s, PAGE1 + 26'(77 << 7) + 26'(s << 5) + 26'd9, 3);
    bench::drop_fills_on_reset = 1'b1;
    fork
      fclk_reset(5);
      begin
        wait_fclk(2);
        bench::queue_inbound(bench::config_header(REGISTER_ENABLES), 64'hF, 2);
      end
    join
    wait_fclk(2);
    if (!fab_in_valid_at_release)
      bench::fail("no packet offered in the first fabric cycle after frst_n");
    settle(30000);
    flush(40000);
    bench::check_metadata_exact("frst_n with misses");

    // during a flush
    bench::drop_fills_on_reset = 1'b0;
    bench::fill_latency_min = 100;
    bench::fill_latency_max = 300;
    bench::queue_traffic_everywhere(200, 1, 0);
    settle(30000);
    bench::fabric_ready_percent = 15;
    reset_during_flush();
    settle(30000);
    flush(40000);
    bench::check_metadata_exact("after frst_n during a flush");
    bench::queue_traffic_everywhere(100, 0, 5);
    final_checks("freset");
  endtask

  // the partial-write rule: the channel flags an L2 that breaks it
  task automatic run_partial();
    logic [25:0] addr;

    // legal: partial writes to blocks stored raw
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 32; i++) begin
        addr = PAGE0 + 26'(i);
        bench::queue_kind(s, addr, 7);
        bench::queue_block(s, addr, rand512(), make_partial_mask() | 64'd1,
                           16'(rand64()), 0);
      end
    settle(20000);
    if (bench::partial_flags != 0)
      bench::fail("a legal partial write was flagged");

    // breaking it: a partial write to a block stored packed, once after the
    // packed block is written and once right behind it
    addr = PAGE1 + 26'd5;
    bench::queue_block(0, addr, make_data(2), FULL_MASK, 16'h1234, 0);
    settle(20000);
    bench::queue_block(0, addr, rand512(), 64'h0000_0000_0000_00FF, 16'h5678, 0);
    bench::queue_block(1, addr, make_data(1), FULL_MASK, 16'h9ABC, 0);
    bench::queue_block(1, addr, rand512(), 64'hFF00_0000_0000_0000, 16'hDEF0, 0);
    bench::partial_flags_expected = 2;
    settle(20000);
    bench::queue_traffic_everywhere(100, 0, 5);
    final_checks("partial");
  endtask

  // tag-line entries all in use: interleaved lines, rewrites of closing
  // lines behind a slow channel, the idle rule and a full write queue
  localparam logic [25:0] ENTRY_PAGE = 26'h250_0000;

  task automatic wait_tag_reads(longint target [SLICES], int timeout);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (bench::tag_reads[s] < target[s])
          done = 1'b0;
      if (!done) begin
        @(posedge mclk);
        waited++;
        if (waited == timeout)
          stop("tag-line reads were not requested");
      end
    end
  endtask

  task automatic run_entries();
    logic [25:0] line_m;
    logic [25:0] line_l;
    logic [25:0] base;
    logic [25:0] addr;
    longint target [SLICES];
    longint key;
    int holders;
    int count;

    // one raw block for each new line under a slow return: a slice accepts
    // blocks while free entries outnumber those in flight, so every entry
    // ends up waiting for a read
    bench::return_latency_min = 3000;
    bench::return_latency_max = 3000;
    for (int s = 0; s < SLICES; s++) begin
      bench::most_reads_owed[s] = 0;
      for (int n = 0; n < wbu_pkg::TAG_ENTRIES + 4; n++)
        bench::queue_block(s, ENTRY_PAGE + 26'h3_8000 + 26'(s << 12) + 26'(32 * n + n % 32), rand512(),
                           FULL_MASK, 16'(rand64()), 0);
    end
    settle(40000);
    for (int s = 0; s < SLICES; s++)
      if (bench::most_reads_owed[s] != wbu_pkg::TAG_ENTRIES)
        bench::fail($sformatf("slice %0d had at most %0d tag-line reads owed, expected %0d", s,
                              bench::most_reads_owed[s], wbu_pkg::TAG_ENTRIES));

    // sixteen raw lines in turn, more than there are entries, so that every
    // entry is joined and entries close by replacement and by idle time
    bench::return_latency_min = 100;
    bench::return_latency_max = 260;
    for (int round = 0; round < 10; round++)
      for (int n = 0; n < 16; n++)
        for (int s = 0; s < SLICES; s++)
          bench::queue_block(s, ENTRY_PAGE + 26'(s << 12) + 26'(32 * n + rand_range(0, 31)), rand512(),
                             chance(50) ? FULL_MASK : make_partial_mask(), 16'(rand64()),
                             chance(20) ? rand_range(1, 3) : 0);
    settle(40000);
    bench::check_tags("interleaved lines");

    // lines M and L fill and close, and are written again while their
    // write-backs wait behind a slow channel; open lines ahead of them move
    // the new entries through every position
    for (int round = 0; round < 22; round++) begin
      holders = round % 11;
      base = ENTRY_PAGE + 26'h1_0000 + 26'(round * 1024);
      line_m = base + 26'd512;
      line_l = base + 26'd544;
      bench::return_latency_min = 64;
      bench::return_latency_max = (round % 2 == 1) ? 120 : 250;
      for (int s = 0; s < SLICES; s++) begin
        for (int h = 0; h < holders; h++)
          bench::queue_block(s, base + 26'(s << 12) + 26'(32 * h + rand_range(0, 31)), rand512(),
                             make_partial_mask() | 64'd1, 16'(rand64()), 0);
        for (int i = 0; i < 32; i++)
          bench::queue_block(s, line_m + 26'(s << 12) + 26'(i), rand512(), FULL_MASK, 16'(rand64()), 0);
        for (int i = 0; i < 32; i++)
          bench::queue_block(s, line_l + 26'(s << 12) + 26'(i), rand512(), FULL_MASK, 16'(rand64()), 0);
        for (int i = 0; i < 4; i++) begin
          bench::queue_block(s, line_l + 26'(s << 12) + 26'(rand_range(0, 31)), rand512(),
                             make_partial_mask() | 64'h8000, 16'(rand64()), 0);
          bench::queue_block(s, line_m + 26'(s << 12) + 26'(rand_range(0, 31)), rand512(),
                             make_partial_mask() | 64'h1, 16'(rand64()), 0);
        end
      end
      bench::write_ready_percent = 10 + 10 * (round % 3);
      wait_l2_idle(40000);
      wait_mclk(20 * (round % 4));
      bench::write_ready_percent = 100;
      if (round % 4 == 3)
        settle(40000);
    end
    settle(40000);

    // line H fills and closes, and its entry is free again once its return
    // is in; lines M and L close behind it while the channel stalls, and L
    // and M written again take new entries whose reads must wait for the
    // old write-backs
    for (int round = 0; round < 3; round++) begin
      base = ENTRY_PAGE + 26'h2_8000 + 26'(round * 1024);
      bench::return_latency_min = 150;
      bench::return_latency_max = 150;
      for (int s = 0; s < SLICES; s++) begin
        target[s] = bench::writebacks[s] + 1;
        for (int i = 0; i < 96; i++)
          bench::queue_block(s, base + 26'(s << 12) + 26'((i < 32) ? i : 480 + i), rand512(), FULL_MASK,
                             16'(rand64()), 0);
      end
      count = 0;
      for (int s = 0; s < SLICES; s++)
        while (bench::writebacks[s] < target[s] && count < 4000) begin
          @(posedge mclk);
          count++;
        end
      bench::write_ready_percent = 3;
      wait_mclk(220 + 20 * round);
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 4; i++) begin
          bench::queue_block(s, base + 26'(s << 12) + 26'(544 + rand_range(0, 31)), rand512(),
                             make_partial_mask() | 64'h1, 16'(rand64()), 0);
          bench::queue_block(s, base + 26'(s << 12) + 26'(512 + rand_range(0, 31)), rand512(),
                             make_partial_mask() | 64'h8000, 16'(rand64()), 0);
        end
      wait_l2_idle(40000);
      wait_mclk(100);
      bench::write_ready_percent = 100;
      settle(40000);
    end
    bench::check_tags("rewritten while closing");

    // eight lines joined about every 20 cycles close once each, after
    // their last block; open lines ahead of them place them on entries 0
    // to 7 and then 4 to 11
    for (int round = 0; round < 2; round++) begin
      holders = 4 * round;
      base = ENTRY_PAGE + 26'h2_0000 + 26'(round * 1024);

      // whole lines first, so that their metadata is installed and later
      // mode messages need no fill
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 32 * holders + 256; i++)
          bench::queue_block(s, base + 26'(s << 12) + 26'((i < 32 * holders) ? i : 512 - 32 * holders + i),
                             rand512(), FULL_MASK, 16'(rand64()), 0);
      settle(40000);
      bench::line_writebacks.delete();
      bench::return_latency_min = 64;
      bench::return_latency_max = 70;
      for (int s = 0; s < SLICES; s++) begin
        target[s] = bench::tag_reads[s] + holders;
        for (int h = 0; h < holders; h++)
          bench::queue_block(s, base + 26'(s << 12) + 26'(32 * h), rand512(), FULL_MASK, 16'(rand64()), 0);
      end
      wait_tag_reads(target, 4000);
      bench::return_latency_min = 200;
      bench::return_latency_max = 220;
      for (int k = 0; k < 24; k++)
        for (int n = 0; n < 8; n++)
          for (int s = 0; s < SLICES; s++)
            bench::queue_block(s, base + 26'(s << 12) + 26'(512 + 32 * n + rand_range(0, 27)), rand512(),
                               chance(30) ? make_partial_mask() | 64'h8000 : FULL_MASK,
                               16'(rand64()), 1);
      settle(40000);
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < 8; n++) begin
          key = bench::block_key(s, line_address(bench::tag_base, base + 26'(s << 12) + 26'(512 + 32 * n)));
          count = bench::line_writebacks.exists(key) ? bench::line_writebacks[key] : 0;
          if (count != 1)
            bench::fail($sformatf("slice %0d tag line %h written back %0d times, joined every few cycles",
                                  s, 26'(key), count));
        end
    end
    bench::check_tags("idle rule");

    // a full write queue: the channel takes nothing until l2_ready has
    // stayed low, so the queue wraps and fills to its last entry
    bench::return_latency_min = 64;
    bench::return_latency_max = 200;
    bench::write_ready_percent = 0;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 180; i++) begin
        addr = ENTRY_PAGE + 26'h3_0000 + 26'(s << 12) + 26'(i);
        if (i % 64 < 40)
          bench::queue_block(s, addr, rand512(), FULL_MASK, 16'(rand64()), 0);
        else
          bench::queue_kind(s, addr, rand_range(0, 6));
      end
    wait_mclk(400);
    if (l2_ready !== 4'h0)
      bench::fail($sformatf("l2_ready %b with the write queue full", l2_ready));
    bench::write_ready_percent = 100;
    final_checks("entries");
  endtask

  // A line rewritten while it closes takes entry 0 in the very cycle that a
  // write-back is accepted, and its read must still wait for the older
  // write-back. Entry 0 then compares its wait with the acceptance count of
  // its previous line, so line Q holds entry 0 for exactly 32 write-backs;
  // the acceptance is swept over a few cycles to meet the allocation.
  localparam logic [25:0] WRAP_PAGE = ENTRY_PAGE + 26'h3_8000;

  task automatic run_entry_wrap();
    logic [25:0] line_q;
    logic [25:0] line_a;
    logic [25:0] line_l;
    logic [25:0] filler;
    logic [25:0] hold_a;
    longint start;
    longint accepted;
    int waited;

    bench::return_latency_min = 64;
    bench::return_latency_max = 100;
    for (int round = 0; round < 6; round++) begin
      line_q = WRAP_PAGE + 26'(round << 12);
      line_a = line_q + 26'd1024;
      line_l = line_q + 26'd1056;
      settle(40000);
      start = bench::writebacks[0];

      // Q on entry 0, joined after each of 30 full lines
      bench::queue_block(0, line_q, rand512(), FULL_MASK, 16'(rand64()), 0);
      for (int f = 0; f < 30; f++) begin
        filler = line_q + 26'(64 + 32 * f);
        bench::queue_sequential(0, filler, 32, 1'b0);
        bench::queue_block(0, line_q + 26'(f % 4), rand512(), FULL_MASK, 16'(rand64()), 0);
      end
      waited = 0;
      while (bench::writebacks[0] < start + 30) begin
        @(posedge mclk);
        waited++;
        if (waited == 8000)
          stop("filler lines were not written back");
      end

      // lines A and L open while Q holds entry 0, Q closes idle while A
      // fills slowly beside half of L, and A's write-back waits at the
      // channel while the rest of L fills
      hold_a = line_address(bench::tag_base, line_a);
      bench::write_hold[0] = hold_a;
      bench::write_step[0] = 1'b1;
      for (int i = 0; i < 32; i++) begin
        bench::queue_block(0, line_a + 26'(i), rand512(), FULL_MASK, 16'(rand64()), 3);
        bench::queue_kind(0, line_l + 26'(i % 16), 7);
      end
      waited = 0;
      while (!(ch_wr_valid[0] && ch_wr_addr[25:0] == hold_a)) begin
        @(posedge mclk);
        waited++;
        if (waited == 4000)
          stop("the write-back of line A did not reach the channel");
      end
      if (bench::writebacks[0] != start + 31)
        bench::fail($sformatf("bench: %0d write-backs ahead of line A, expected 31",
                              bench::writebacks[0] - start));
      bench::queue_sequential(0, line_l + 26'd16, 16, 1'b0);
      wait_l2_idle(4000);
      wait_mclk(40);

      // L again, with A's write-back taken a few cycles after the block and
      // L's held a while longer
      accepted = bench::accepted_count[0];
      bench::queue_block(0, line_l + 26'(7 + round), rand512(), FULL_MASK, 16'(rand64()), 0);
      while (bench::accepted_count[0] == accepted)
        @(posedge mclk);
      wait_mclk(round);
      bench::write_hold[0] = line_address(bench::tag_base, line_l);
      bench::write_pulse[0] = 1'b1;
      wait_mclk(60);
      bench::write_step[0] = 1'b0;
    end
    settle(40000);
    bench::check_tags("entry 0 at the wrap");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    bench::clear_counts();
    $display("NOTE test %s seed %0d mclk period %0.3f ns", test_name, seed, mclk_period_ns);

    check_vectors();
    start_bench();
    case (test_name)
      "workload":  run_workload();
      "random":    run_random(500);
      "tagline":   run_tagline();
      "metadata": begin
        run_metadata();
        run_refills();
        run_held_streams();
      end
      "config": begin
        run_config();
        run_flush();
        run_inbound_fill();
      end
      "resets": begin
        run_mreset();
        run_freset();
      end
      "partial":   run_partial();
      "unaligned": run_unaligned();
      "entries": begin
        run_entries();
        run_entry_wrap();
      end
      default:        bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::report();
    finish_bench();
  end

  // watchdog, about four times the longest run
  initial begin
    #150000.0;
    stop("watchdog expired");
  end

endmodule
