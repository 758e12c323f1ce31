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

  // fab_in_ready returns within 300 mclk cycles after mrst_n
  localparam int WALK_CYCLES = 300;

  localparam logic [25:0] STREAM_COMPRESSIBLE   = 26'h300_0000;
  localparam logic [25:0] STREAM_INCOMPRESSIBLE = 26'h310_0000;

  // tag-region base of the directed return and reset cases
  localparam logic [25:0] UPPER_BASE = 26'h200_0000;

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

  wire  [3:0]    ch_tret_valid;
  wire  [3:0]    ch_tret_ready;
  wire  [2047:0] ch_tret_data;

  wire           fab_in_valid;
  wire           fab_in_ready;
  wire  [63:0]   fab_in_data;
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

  // l2_valid_slice is the L2's own offer, which it keeps until the block is
  // taken. While l2_ready is low the port may show the offer withdrawn, or
  // other bits (l2_shown, l2_other).
  l2_item_t l2_current [SLICES];
  logic     l2_valid_slice [SLICES];
  l2_item_t l2_other [SLICES];
  logic     l2_shown [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_l2
    l2_item_t next;
    l2_item_t upcoming;
    bit       offer;
    bit       transfer;

    assign l2_valid[s] = l2_valid_slice[s] & (l2_ready[s] | l2_shown[s]);
    assign l2_data[512*s +: 512] = l2_ready[s] ? l2_current[s].data : l2_other[s].data;
    assign l2_mask[64*s +: 64] = l2_ready[s] ? l2_current[s].mask : l2_other[s].mask;
    assign l2_tag[16*s +: 16] = l2_ready[s] ? l2_current[s].tag : l2_other[s].tag;
    assign l2_addr[26*s +: 26] = l2_ready[s] ? l2_current[s].addr : l2_other[s].addr;

    initial begin
      l2_valid_slice[s] = 1'b0;
      l2_current[s] = '0;
      l2_other[s] = '0;
      l2_shown[s] = 1'b1;
    end

    // a block stays offered until it is taken
    always @(posedge mclk) begin
      transfer = l2_valid[s] && l2_ready[s];
      if (transfer) begin
        bench::accept_block(s, l2_current[s], mrst_n);
        l2_valid_slice[s] <= 1'b0;
      end else if (l2_valid_slice[s] && bench::measure_stalls) begin
        bench::stall_cycles[s]++;
      end
      upcoming = l2_current[s];
      if (!l2_valid_slice[s] || transfer) begin
        offer = bench::next_block(s, next);
        if (offer) begin
          l2_current[s] <= next;
          l2_valid_slice[s] <= 1'b1;
          upcoming = next;
        end
      end

      // what the port shows in the next cycle if l2_ready is low
      l2_shown[s] <= bench::churn < CHURN_WITHDRAW || churn_chance(60);
      if (bench::churn >= CHURN_DATA && churn_chance(70)) begin
        upcoming.data = churn512();
        upcoming.mask = churn64();
        upcoming.tag = 16'(churn64());
        upcoming.addr = 26'(churn64());
      end
      l2_other[s] <= upcoming;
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

  // A due return is offered (tret_offer) with its line (tret_line). While
  // ch_tret_ready is low the port may show it withdrawn or with other bits
  // (tret_shown, tret_other), and tret_withheld and tret_show_line serve the
  // directed return modes.
  logic         tret_offer [SLICES];
  logic [511:0] tret_line [SLICES];
  logic         tret_shown [SLICES];
  logic         tret_withheld [SLICES];
  logic         tret_show_line [SLICES];
  logic [511:0] tret_other [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_channel
    bit           return_transfer;
    bit           return_due;
    bit           shown;
    bit           withheld;
    bit           show_line;
    logic [511:0] other;
    bit           read_held = 1'b0;
    logic [25:0]  read_held_line = '0;

    assign ch_tret_valid[s] = tret_offer[s] & ~tret_withheld[s] & (ch_tret_ready[s] | tret_shown[s]);
    assign ch_tret_data[512*s +: 512] = (ch_tret_ready[s] | tret_show_line[s]) ? tret_line[s] : tret_other[s];

    initial begin
      ch_wr_ready[s] = 1'b0;
      ch_tr_ready[s] = 1'b0;
      tret_offer[s] = 1'b0;
      tret_line[s] = '0;
      tret_shown[s] = 1'b1;
      tret_withheld[s] = 1'b0;
      tret_show_line[s] = 1'b0;
      tret_other[s] = '0;
    end

    always @(posedge mclk) begin
      // a read is judged in the first cycle of its request, against the
      // write-backs accepted at earlier edges
      if (read_held) begin
        if (mrst_n)
          bench::read_kept(s, ch_tr_valid[s], ch_tr_addr[26*s +: 26], read_held_line);
      end else if (ch_tr_valid[s]) begin
        bench::read_offered(s, ch_tr_addr[26*s +: 26]);
      end
      read_held = ch_tr_valid[s] && !ch_tr_ready[s];
      read_held_line = ch_tr_addr[26*s +: 26];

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
        tret_offer[s] <= 1'b0;
      end else begin
        return_transfer = ch_tret_valid[s] && ch_tret_ready[s];
        if (return_transfer) begin
          void'(bench::tag_returns[s].pop_front());
          bench::returns_taken[s]++;
          bench::last_channel_activity = bench::mclk_cycle;
        end else if (ch_tret_valid[s] && !ch_tret_ready[s] && ch_tret_data[512*s +: 512] != tret_line[s]) begin
          bench::junk_cycles[s]++;
        end
        return_due = bench::tag_return_due(s);
        bench::return_offer(s, tret_offer[s], return_due, return_transfer || !tret_offer[s], ch_tret_ready[s],
                            shown, withheld, show_line, other);
        tret_offer[s] <= return_due;
        if (return_due)
          tret_line[s] <= bench::tag_returns[s][0].data;
        tret_shown[s] <= shown;
        tret_withheld[s] <= withheld;
        tret_show_line[s] <= show_line;
        tret_other[s] <= other;
      end
    end
  end

  // ==========================================================================
  // Fabric model
  // ==========================================================================

  // fabric_offer and fabric_beat are the fabric's own offer on fab_in_;
  // while fab_in_ready is low the port may show it withdrawn or with other
  // bits
  logic [63:0] inbound_next;
  bit          inbound_offer;
  logic        fabric_offer = 1'b0;
  logic [63:0] fabric_beat = '0;
  logic        fabric_shown = 1'b1;
  logic [63:0] fabric_other = '0;

  assign fab_in_valid = fabric_offer & (fab_in_ready | fabric_shown);
  assign fab_in_data = fab_in_ready ? fabric_beat : fabric_other;

  initial
    fab_out_ready = 1'b0;

  always @(posedge fclk) begin
    if (!frst_n) begin
      bench::fabric_reset();
      fab_out_ready <= 1'b0;
      if (reset_checks && fab_out_valid !== 1'b0)
        bench::fail("fab_out_valid high during frst_n");
    end else begin
      bench::outbound_cycle(fab_out_valid, fab_out_ready, fab_out_data);
      fab_out_ready <= !bench::fabric_hold_ready && !bench::stalled_on_eviction
                       && chance(bench::fabric_ready_percent);
      if (bench::measure_inbound)
        bench::count_refused(fabric_offer, fab_in_ready);
      if (fab_in_valid && fab_in_ready)
        bench::inbound_taken(mrst_n);
      bench::release_fills();
      bench::check_fill_bound();
    end
    bench::fabric_cycle(mrst_n, fab_in_ready);

    // a packet waiting through frst_n is offered in the first cycle after it
    inbound_offer = bench::inbound_beat_ready(inbound_next);
    fabric_offer <= inbound_offer;
    fabric_beat <= inbound_next;
    fabric_shown <= bench::churn < CHURN_WITHDRAW || churn_chance(60);
    fabric_other <= (bench::churn >= CHURN_DATA && churn_chance(70)) ? churn64() : inbound_next;
  end

  // ==========================================================================
  // Reset and port checks
  // ==========================================================================

  int   fclk_since_mrst = 0;
  bit   mclk_release_seen = 1'b0;
  bit   fclk_release_seen = 1'b0;
  bit   early_ready_reported = 1'b0;

  // the first cycle in which each port's ready is high after a reset
  logic   l2_valid_at_ready [SLICES];
  bit     l2_first_seen [SLICES];
  longint l2_ready_mclk [SLICES];
  logic   fab_in_valid_at_ready = 1'b0;
  bit     fab_first_seen = 1'b0;
  logic   fab_in_valid_at_mready = 1'b0;
  logic   [63:0] fab_in_data_at_mready = '0;
  bit     fab_mready_seen = 1'b0;

  function automatic void check_mclk_ports_low(string when);
    if (l2_ready !== 4'd0)
      bench::fail($sformatf("l2_ready %b %s", l2_ready, when));
    if (ch_wr_valid !== 4'd0 || ch_tr_valid !== 4'd0 || ch_tret_ready !== 4'd0)
      bench::fail($sformatf("a channel valid or ready is high %s", when));
  endfunction

  // mrst_n can fall on an mclk edge, before its asynchronous path has
  // reached the ports, so they are judged 1 ps after each edge and 1 ps
  // after each fall
  always @(posedge mclk) begin
    #0.001;
    if (!mrst_n && reset_checks) begin
      check_mclk_ports_low("during mrst_n");
    end else begin
      if (mclk_release_seen && $isunknown({l2_ready, ch_wr_valid, ch_tr_valid, ch_tret_ready}))
        bench::fail("unknown ready or valid on an mclk port");
      if (reset_checks && !bench::base_written && l2_ready !== 4'd0 && !early_ready_reported) begin
        bench::fail($sformatf("l2_ready %b before the fabric wrote the tag-region base since mrst_n",
                              l2_ready));
        early_ready_reported = 1'b1;
      end
    end
  end

  always @(negedge mrst_n) begin
    #0.001;
    if (!mrst_n && reset_checks)
      check_mclk_ports_low("just after mrst_n fell");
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

  always @(posedge mrst_n) begin
    @(posedge mclk);
    mclk_release_seen = 1'b1;
  end

  always @(posedge frst_n) begin
    @(posedge fclk);
    fclk_release_seen = 1'b1;
  end

  // the first-cycle records are cleared as each reset starts, so that no
  // check reads one from an earlier reset
  always @(negedge mrst_n) begin
    bench::mclk_reset_asserted();
    early_ready_reported = 1'b0;
    fab_mready_seen = 1'b0;
    for (int s = 0; s < SLICES; s++)
      l2_first_seen[s] = 1'b0;
    if (mclk_release_seen)
      bench::lose_in_flight();
  end

  always @(negedge frst_n)
    fab_first_seen = 1'b0;

  // what the L2 and the fabric offer in the first cycle in which the
  // port's ready is high after each reset
  for (genvar s = 0; s < SLICES; s++) begin : g_first
    initial begin
      l2_valid_at_ready[s] = 1'b0;
      l2_first_seen[s] = 1'b0;
      l2_ready_mclk[s] = 0;
    end

    always @(posedge mrst_n) begin
      l2_first_seen[s] = 1'b0;
      while (mrst_n && !l2_first_seen[s]) begin
        @(posedge mclk);
        if (mrst_n && l2_ready[s] === 1'b1) begin
          l2_valid_at_ready[s] = l2_valid[s];
          l2_ready_mclk[s] = bench::mclk_cycle;
          l2_first_seen[s] = 1'b1;
        end
      end
    end
  end

  always @(posedge frst_n) begin
    fab_first_seen = 1'b0;
    while (frst_n && !fab_first_seen) begin
      @(posedge fclk);
      if (frst_n && fab_in_ready === 1'b1) begin
        fab_in_valid_at_ready = fab_in_valid;
        fab_first_seen = 1'b1;
      end
    end
  end

  // fab_in_ready can fall for a short mrst_n only after it has ended
  always @(posedge mrst_n) begin
    bit fallen;
    fallen = 1'b0;
    fab_mready_seen = 1'b0;
    while (mrst_n && !fab_mready_seen) begin
      @(posedge fclk);
      if (fab_in_ready === 1'b0)
        fallen = 1'b1;
      if (mrst_n && frst_n && fallen && fab_in_ready === 1'b1) begin
        fab_in_valid_at_mready = fab_in_valid;
        fab_in_data_at_mready = fab_in_data;
        fab_mready_seen = 1'b1;
      end
    end
  end

  // Every port is ready again once the banks' walk has ended, l2_ready of
  // an enabled slice only after the fabric's base write, and within 32
  // cycles of its data beat. A run that holds the fabric's writes back
  // judges the rise itself.
  always @(posedge mrst_n) begin
    int waited;
    bit seen_fabric;
    bit late;
    logic [3:0] seen_l2;
    waited = 0;
    seen_fabric = 1'b0;
    while (mrst_n && !seen_fabric && waited <= WALK_CYCLES) begin
      @(posedge mclk);
      waited++;
      if (fab_in_ready === 1'b1)
        seen_fabric = 1'b1;
    end
    if (mrst_n && !seen_fabric)
      bench::fail($sformatf("fab_in_ready still low %0d cycles after mrst_n", WALK_CYCLES));
    seen_l2 = ~bench::fabric_enables;
    late = 1'b0;
    while (mrst_n && seen_fabric && !bench::hold_config && seen_l2 != 4'hF && !late) begin
      @(posedge mclk);
      if (bench::base_written && bench::mclk_cycle - bench::base_written_mclk >= CONFIG_CYCLES)
        late = 1'b1;
      else if (bench::base_written)
        seen_l2 = seen_l2 | l2_ready;
    end
    if (mrst_n && late && seen_l2 != 4'hF)
      bench::fail($sformatf("l2_ready %b, not yet high %0d cycles after the data beat of the tag-region base write",
                            l2_ready, CONFIG_CYCLES));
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
  task automatic power_up();
    bench::tag_base = bench::fabric_base;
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
  endtask

  task automatic start_bench();
    power_up();
    wait_ready(2000);
  endtask

  function automatic bit l2_first_seen_all();
    for (int s = 0; s < SLICES; s++)
      if (bench::fabric_enables[s] && !l2_first_seen[s])
        return 1'b0;
    return 1'b1;
  endfunction

  // An access in the first cycle in which l2_ready is high after mrst_n:
  // a block offered by every enabled slice, or by at least one.
  task automatic check_first_access(bit every);
    int waited;
    int offered;
    int enabled;
    wait_mclk(1);
    waited = 0;
    while (!l2_first_seen_all()) begin
      @(posedge mclk);
      waited++;
      if (waited == 3000)
        stop("l2_ready did not rise after mrst_n");
    end
    offered = 0;
    enabled = 0;
    for (int s = 0; s < SLICES; s++)
      if (bench::fabric_enables[s]) begin
        enabled++;
        if (l2_valid_at_ready[s])
          offered++;
      end
    if (every ? offered != enabled : offered == 0)
      bench::fail($sformatf("%0d of %0d slices offered a block in the first cycle in which l2_ready was high after mrst_n",
                            offered, enabled));
  endtask

  // the same on fab_in_ after frst_n
  task automatic check_fabric_first();
    int waited;
    wait_fclk(1);
    waited = 0;
    while (!fab_first_seen) begin
      @(posedge fclk);
      waited++;
      if (waited == 3000)
        stop("fab_in_ready did not rise after frst_n");
    end
    if (!fab_in_valid_at_ready)
      bench::fail("no packet offered in the first fabric cycle in which fab_in_ready was high after frst_n");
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

    // The fabric wants every slice back, so after the reset it writes the
    // base alone and slice 1 resumes on the enables' reset value.
    bench::fabric_enables = 4'hF;
    mclk_reset(8);
    wait_ready(3000);
    bench::take_metadata_from_fabric();
    check_first_access(1'b1);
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
    check_first_access(1'b0);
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
    if (fab_in_ready !== 1'b0 || !fabric_offer)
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
    check_first_access(1'b1);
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
    check_first_access(1'b0);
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

    // mid-traffic with misses outstanding, whose fills the fabric drops
    bench::fill_latency_min = 200;
    bench::fill_latency_max = 300;
    bench::fabric_ready_percent = 80;
    bench::queue_traffic_everywhere(300, 0, 10);
    wait_mclk(rand_range(200, 300));
    fork
      fclk_reset(7);
      begin
        wait_fclk(2);
        bench::queue_inbound(bench::config_header(REGISTER_ENABLES), 64'hF, 2);
      end
    join
    check_fabric_first();
    settle(30000);

    // misses only, and a line on the same index with another key behind
    // each miss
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
    fork
      fclk_reset(5);
      begin
        wait_fclk(2);
        bench::queue_inbound(bench::config_header(REGISTER_ENABLES), 64'hF, 2);
      end
    join
    check_fabric_first();
    settle(30000);
    flush(40000);
    bench::check_metadata_exact("frst_n with misses");

    // during a flush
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

  // Line X is written whole and closes behind line Y while the channel takes
  // no write, and one granule of X is written again. The new entry's read
  // must wait for X's own write-back, which leaves about 30 blocks after
  // Y's, or it returns the line without the first pass's tags. Lines opened
  // between them move the new entry across entries 2 to TAG_ENTRIES - 1 on
  // every slice. Y and X go first and whole, because the partial mode
  // messages of the other lines wait for fills and hold l2_ready low, and a
  // pause of 64 cycles would close X early.
  localparam logic [25:0] REOPEN_PAGE   = ENTRY_PAGE + 26'h4_0000;
  localparam int          REOPEN_ROUNDS = wbu_pkg::TAG_ENTRIES - 2;

  task automatic run_reopened_line();
    logic [25:0] base;
    logic [25:0] line_x [SLICES];
    logic [25:0] line_y [SLICES];
    longint target [SLICES];
    int position;
    int waited;

    bench::return_latency_min = 64;
    bench::return_latency_max = 100;
    bench::read_ready_percent = 100;
    for (int round = 0; round < REOPEN_ROUNDS; round++) begin
      settle(40000);
      bench::write_ready_percent = 0;
      wait_mclk(2);

      // Y and X whole, one block on each of the other lines, then X again
      for (int s = 0; s < SLICES; s++) begin
        position = 2 + (round + s) % REOPEN_ROUNDS;
        base = REOPEN_PAGE + 26'(round << 14) + 26'(s << 12);
        line_y[s] = line_address(bench::tag_base, base + 26'd1024);
        line_x[s] = line_address(bench::tag_base, base + 26'd1056);
        target[s] = bench::accepted_count[s] + position + 63;
        for (int i = 0; i < 64; i++)
          bench::queue_block(s, base + 26'(1024 + i), rand512(), FULL_MASK, 16'(rand64()), 0);
        for (int h = 0; h < position - 2; h++)
          bench::queue_block(s, base + 26'(32 * h + rand_range(0, 31)), rand512(), FULL_MASK,
                             16'(rand64()), 0);
        bench::queue_block(s, base + 26'(1056 + rand_range(0, 31)), rand512(),
                           64'hFFFF << (16 * rand_range(0, 3)), 16'(rand64()), 20);
      end
      waited = 0;
      for (int s = 0; s < SLICES; s++)
        while (bench::accepted_count[s] < target[s]) begin
          @(posedge mclk);
          waited++;
          if (waited == 4000)
            stop($sformatf("slice %0d did not take the blocks of a reopened line", s));
        end
      wait_mclk(40);
      for (int s = 0; s < SLICES; s++)
        if (bench::reads_of(s, line_x[s]) != 1 || bench::writebacks_of(s, line_x[s]) != 0
            || bench::writebacks_of(s, line_y[s]) != 0)
          bench::fail($sformatf("bench: slice %0d line %h read %0d times and lines X and Y written back %0d and %0d times before the channel took a write",
                                s, line_x[s], bench::reads_of(s, line_x[s]), bench::writebacks_of(s, line_x[s]),
                                bench::writebacks_of(s, line_y[s])));

      // the queue drains in order, Y's write-back first
      bench::write_ready_percent = 100;
      settle(40000);
      for (int s = 0; s < SLICES; s++)
        if (bench::reads_of(s, line_x[s]) != 2 || bench::writebacks_of(s, line_x[s]) != 2)
          bench::fail($sformatf("bench: slice %0d line %h read %0d times and written back %0d times, expected twice each",
                                s, line_x[s], bench::reads_of(s, line_x[s]), bench::writebacks_of(s, line_x[s])));
    end
    bench::check_tags("line reopened behind a queued write-back");
  endtask

  // An entry that closes before its read is offered withdraws the read, on
  // every slice at once. Returns come back ten cycles after their reads.
  // Case a: line X is written whole twice while the channel takes no write,
  // so the second entry's read waits for the first write-back and the entry
  // closes first; only the first entry's read may be offered. Case b: line
  // X is written whole while its read waits behind line Y's, which
  // ch_tr_ready holds, so no read of X may be offered and Y's stays. Case c:
  // line X is written whole while its own read, offered at the first block,
  // is held by ch_tr_ready, so the entry closes under an offer that must
  // stay unchanged until it is taken.
  localparam logic [25:0] WITHDRAW_PAGE = ENTRY_PAGE + 26'h8_0000;

  function automatic void withdrawn_result(string what, logic [25:0] line [SLICES],
                                           int writebacks [SLICES], int expected);
    int count;
    for (int s = 0; s < SLICES; s++) begin
      if (bench::watch_offers[s] < bench::watch_allowed[s])
        bench::fail($sformatf("%s: slice %0d offered %0d reads of tag line %h, expected %0d", what, s,
                              bench::watch_offers[s], line[s], bench::watch_allowed[s]));
      count = bench::writebacks_of(s, line[s]) - writebacks[s];
      if (count != expected)
        bench::fail($sformatf("%s: slice %0d tag line %h written back %0d times, expected %0d", what, s,
                              line[s], count, expected));
    end
    bench::watch_case = "";
  endfunction

  task automatic run_withdrawn_reads();
    logic [25:0] base;
    logic [25:0] line_x [SLICES];
    logic [25:0] line_y [SLICES];
    int writebacks_x [SLICES];
    int writebacks_y [SLICES];
    int reads_y [SLICES];
    int reads_x [SLICES];
    longint last_accept;
    int waited;
    bit offered;
    bit owed;
    string what;

    bench::return_latency_min = 10;
    bench::return_latency_max = 10;

    // case a: two whole passes of X, the second closing while its read
    // waits for the first write-back
    what = "withdrawn read, case a";
    settle(40000);
    bench::read_ready_percent = 100;
    bench::write_ready_percent = 0;
    wait_mclk(2);
    for (int s = 0; s < SLICES; s++) begin
      base = WITHDRAW_PAGE + 26'(s << 12);
      line_x[s] = line_address(bench::tag_base, base);
      writebacks_x[s] = bench::writebacks_of(s, line_x[s]);
      bench::watch_reads(what, s, line_x[s], 1);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 32; i++)
          bench::queue_block(s, WITHDRAW_PAGE + 26'(s << 12) + 26'(i), rand512(), FULL_MASK, 16'(rand64()), 0);
      wait_l2_idle(4000);
      wait_mclk(200);
    end
    for (int s = 0; s < SLICES; s++)
      if (bench::watch_offers[s] != 1 || bench::writebacks_of(s, line_x[s]) != writebacks_x[s])
        bench::fail($sformatf("%s: bench: slice %0d offered %0d reads of tag line %h and wrote it back %0d times before ch_wr_ready rose, expected one read and no write-back",
                              what, s, bench::watch_offers[s], line_x[s],
                              bench::writebacks_of(s, line_x[s]) - writebacks_x[s]));
    bench::write_ready_percent = 100;
    settle(40000);
    withdrawn_result(what, line_x, writebacks_x, 2);
    bench::check_tags(what);

    // case b: one block of Y, whose read ch_tr_ready holds, then X whole
    what = "withdrawn read, case b";
    bench::read_ready_percent = 0;
    bench::write_ready_percent = 0;
    wait_mclk(2);
    for (int s = 0; s < SLICES; s++) begin
      base = WITHDRAW_PAGE + 26'h1_0000 + 26'(s << 12);
      line_x[s] = line_address(bench::tag_base, base);
      line_y[s] = line_address(bench::tag_base, base + 26'h800);
      writebacks_x[s] = bench::writebacks_of(s, line_x[s]);
      writebacks_y[s] = bench::writebacks_of(s, line_y[s]);
      reads_y[s] = bench::reads_of(s, line_y[s]);
      bench::watch_reads(what, s, line_x[s], 0);
      bench::queue_block(s, base + 26'h800 + 26'(rand_range(0, 31)), rand512(), FULL_MASK, 16'(rand64()), 0);
    end
    waited = 0;
    offered = 1'b0;
    while (!offered) begin
      @(posedge mclk);
      offered = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (!(ch_tr_valid[s] && ch_tr_addr[26*s +: 26] == line_y[s]))
          offered = 1'b0;
      waited++;
      if (waited == 200)
        stop($sformatf("%s: the read of line Y was not offered on every slice (ch_tr_valid %b)", what,
                       ch_tr_valid));
    end
    wait_mclk(20);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 32; i++)
        bench::queue_block(s, WITHDRAW_PAGE + 26'h1_0000 + 26'(s << 12) + 26'(i), rand512(), FULL_MASK,
                           16'(rand64()), 0);
    wait_l2_idle(4000);
    wait_mclk(200);
    bench::read_ready_percent = 100;
    wait_mclk(100);
    bench::write_ready_percent = 100;
    settle(40000);
    for (int s = 0; s < SLICES; s++)
      if (bench::reads_of(s, line_y[s]) != reads_y[s] + 1
          || bench::writebacks_of(s, line_y[s]) != writebacks_y[s] + 1)
        bench::fail($sformatf("%s: slice %0d line Y (tag line %h) read %0d times and written back %0d times, expected once each",
                              what, s, line_y[s], bench::reads_of(s, line_y[s]) - reads_y[s],
                              bench::writebacks_of(s, line_y[s]) - writebacks_y[s]));
    withdrawn_result(what, line_x, writebacks_x, 1);
    bench::check_tags(what);

    // case c: X whole under its own held read
    what = "withdrawn read, case c";
    bench::read_ready_percent = 0;
    bench::write_ready_percent = 0;
    wait_mclk(2);
    bench::log_accepts = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      base = WITHDRAW_PAGE + 26'h2_0000 + 26'(s << 12);
      line_x[s] = line_address(bench::tag_base, base);
      writebacks_x[s] = bench::writebacks_of(s, line_x[s]);
      reads_x[s] = bench::reads_of(s, line_x[s]);
      bench::watch_reads(what, s, line_x[s], 1);
      bench::accept_log[s].delete();
      for (int i = 0; i < 32; i++)
        bench::queue_block(s, base + 26'(i), rand512(), FULL_MASK, 16'(rand64()), 0);
    end
    wait_l2_idle(4000);
    bench::log_accepts = 1'b0;
    wait_mclk(200);

    // The read must have been offered before the last block was accepted,
    // and so before the entry could close, and still be held.
    for (int s = 0; s < SLICES; s++) begin
      last_accept = (bench::accept_log[s].size() == 32) ? bench::accept_log[s][31] : -1;
      if (bench::watch_offers[s] != 1 || bench::watch_first_offer[s] >= last_accept
          || bench::reads_of(s, line_x[s]) != reads_x[s] || bench::writebacks_of(s, line_x[s]) != writebacks_x[s])
        bench::fail($sformatf("%s: bench: slice %0d offered %0d reads of tag line %h (first in mclk cycle %0d, last block accepted in %0d), %0d taken and %0d written back before ch_tr_ready rose, expected one offered before the last block and none taken",
                              what, s, bench::watch_offers[s], line_x[s], bench::watch_first_offer[s], last_accept,
                              bench::reads_of(s, line_x[s]) - reads_x[s],
                              bench::writebacks_of(s, line_x[s]) - writebacks_x[s]));
    end

    bench::read_ready_percent = 100;
    wait_mclk(100);
    for (int s = 0; s < SLICES; s++)
      if (bench::reads_of(s, line_x[s]) != reads_x[s] + 1)
        bench::fail($sformatf("%s: slice %0d tag line %h taken %0d times on ch_tr_ in the 100 cycles after ch_tr_ready rose, expected once",
                              what, s, line_x[s], bench::reads_of(s, line_x[s]) - reads_x[s]));

    // the return of the held read is taken, and dropped
    bench::write_ready_percent = 100;
    waited = 0;
    owed = 1'b1;
    while (owed) begin
      owed = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (bench::tag_returns[s].size() != 0)
          owed = 1'b1;
      if (owed) begin
        @(posedge mclk);
        waited++;
        if (waited == 2000) begin
          for (int s = 0; s < SLICES; s++)
            if (bench::tag_returns[s].size() != 0)
              bench::fail($sformatf("%s: slice %0d did not take the return of its read of tag line %h within %0d cycles",
                                    what, s, line_x[s], waited));
          owed = 1'b0;
        end
      end
    end
    settle(40000);
    withdrawn_result(what, line_x, writebacks_x, 1);
    bench::check_tags(what);

    bench::return_latency_min = 64;
    bench::return_latency_max = 200;
  endtask

  // Every place of the opening list held. Line A's read is taken and its
  // return held back, line B's read is offered and held by ch_tr_ready, and
  // lines C to P are written whole behind it, so each of them withdraws its
  // read and keeps its place until the return pointer passes it. Lines Q
  // and R then wait for an entry with more raw blocks than the update FIFO
  // holds: Q may open only once A's return is taken, and R only once B's.
  localparam logic [25:0] LIST_PAGE   = ENTRY_PAGE + 26'hC_0000;
  localparam int          LIST_PLACES = 16;
  localparam int          LIST_LINES  = LIST_PLACES + 2;
  localparam int          LINE_Q      = LIST_PLACES;
  localparam int          LINE_R      = LIST_PLACES + 1;

  function automatic logic [25:0] list_block(int slice, int line, int block);
    return LIST_PAGE + 26'(slice << 12) + 26'(32 * line + block);
  endfunction

  task automatic run_full_list();
    logic [25:0] line [SLICES][LIST_LINES];
    int reads [SLICES][LIST_LINES];
    int offers [SLICES][LIST_LINES];
    int writebacks [SLICES][LIST_LINES];
    longint target [SLICES];
    longint returns [SLICES];
    int expected;
    bit done;
    bit [1:0] reported [SLICES];
    int taken;
    int waited;
    string what;

    what = "full opening list";
    settle(40000);
    bench::read_ready_percent = 100;
    bench::write_ready_percent = 100;

    // whole lines A, Q and R first, so that their mode lines are installed
    // and the single blocks later need no fill
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < LIST_LINES; n++)
        if (n == 0 || n >= LINE_Q)
          for (int i = 0; i < 32; i++)
            bench::queue_block(s, list_block(s, n, i), rand512(), FULL_MASK, 16'(rand64()), 0);
    settle(40000);

    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < LIST_LINES; n++) begin
        line[s][n] = line_address(bench::tag_base, list_block(s, n, 0));
        reads[s][n] = bench::reads_of(s, line[s][n]);
        offers[s][n] = bench::offers_of(s, line[s][n]);
        writebacks[s][n] = bench::writebacks_of(s, line[s][n]);
      end

    // A: one block, whose read is taken and whose return is held back
    bench::return_latency_min = 3000;
    bench::return_latency_max = 3000;
    for (int s = 0; s < SLICES; s++) begin
      target[s] = bench::tag_reads[s] + 1;
      returns[s] = bench::returns_taken[s];
      bench::queue_block(s, list_block(s, 0, rand_range(0, 31)), rand512(), make_partial_mask() | 64'd1,
                         16'(rand64()), 0);
    end
    wait_tag_reads(target, 400);
    bench::read_ready_percent = 0;
    wait_mclk(4);

    // B to P whole, then Q and R one block at a time
    for (int s = 0; s < SLICES; s++) begin
      bench::watch_reads(what, s, line[s][1], 1);
      for (int n = 1; n < LIST_PLACES; n++)
        for (int i = 0; i < 32; i++)
          bench::queue_block(s, list_block(s, n, i), rand512(), FULL_MASK, 16'(rand64()), 0);
      for (int k = 0; k < 6; k++)
        bench::queue_block(s, list_block(s, (k % 3 == 0 || k == 4) ? LINE_Q : LINE_R, rand_range(0, 31)),
                           rand512(), make_partial_mask() | 64'h8000, 16'(rand64()), 0);
    end
    done = 1'b0;
    waited = 0;
    while (!done) begin
      @(posedge mclk);
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        for (int n = 1; n < LIST_PLACES; n++)
          if (bench::writebacks_of(s, line[s][n]) == writebacks[s][n])
            done = 1'b0;
      waited++;
      if (waited == 4000)
        stop($sformatf("%s: lines B to P were not written back", what));
    end
    wait_mclk(100);

    // all places held: B's read stays offered, and Q and R leave no room
    // for another block
    for (int s = 0; s < SLICES; s++) begin
      if (bench::returns_taken[s] != returns[s] || bench::tag_returns[s].size() != 1)
        bench::fail($sformatf("%s: bench: slice %0d took %0d returns with %0d owed before ch_tr_ready rose, expected none taken and one owed",
                              what, s, bench::returns_taken[s] - returns[s], bench::tag_returns[s].size()));
      if (bench::watch_offers[s] != 1 || bench::reads_of(s, line[s][1]) != reads[s][1])
        bench::fail($sformatf("%s: bench: slice %0d offered %0d reads of line B (tag line %h) and %0d were taken while ch_tr_ready was low, expected one offered",
                              what, s, bench::watch_offers[s], line[s][1], bench::reads_of(s, line[s][1]) - reads[s][1]));
    end
    for (int s = 0; s < SLICES; s++)
      reported[s] = 2'b00;
    for (int c = 0; c < 50; c++) begin
      for (int s = 0; s < SLICES; s++)
        if (!reported[s][0] && (l2_ready[s] !== 1'b0 || !l2_valid_slice[s])) begin
          reported[s][0] = 1'b1;
          bench::fail($sformatf("%s: slice %0d l2_ready %b with %0d blocks offered, expected low while every place is held and the update FIFO is full",
                                what, s, l2_ready[s], bench::l2_queue[s].size() + l2_valid_slice[s]));
        end
      @(posedge mclk);
    end

    // A's return is taken first, then B's; Q's read may follow the first,
    // and R's only the second
    bench::return_latency_min = 10;
    bench::return_latency_max = 10;
    bench::read_ready_percent = 100;
    for (int s = 0; s < SLICES; s++)
      reported[s] = 2'b00;
    done = 1'b0;
    waited = 0;
    while (!done) begin
      @(posedge mclk);
      done = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        taken = int'(bench::returns_taken[s] - returns[s]);
        for (int k = 0; k < 2; k++)
          if (!reported[s][k] && bench::offers_of(s, line[s][LINE_Q + k]) != offers[s][LINE_Q + k]) begin
            reported[s][k] = 1'b1;
            if (taken <= k)
              bench::fail($sformatf("%s: slice %0d offered a read of line %s (tag line %h) in mclk cycle %0d with %0d returns taken, expected after %0d",
                                    what, s, (k == 0) ? "Q" : "R", line[s][LINE_Q + k], bench::mclk_cycle, taken,
                                    k + 1));
          end
        if (!reported[s][1])
          done = 1'b0;
      end
      waited++;
      if (waited == 6000)
        stop($sformatf("%s: the read of line R was not offered", what));
    end
    settle(40000);

    // each line read once but C to P, and written back once
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < LIST_LINES; n++) begin
        expected = (n >= 2 && n < LIST_PLACES) ? 0 : 1;
        if (bench::reads_of(s, line[s][n]) - reads[s][n] != expected
            || bench::offers_of(s, line[s][n]) - offers[s][n] != expected
            || bench::writebacks_of(s, line[s][n]) - writebacks[s][n] != 1)
          bench::fail($sformatf("%s: slice %0d tag line %h (line %0d) offered %0d times, read %0d times and written back %0d times, expected %0d, %0d and 1",
                                what, s, line[s][n], n, bench::offers_of(s, line[s][n]) - offers[s][n],
                                bench::reads_of(s, line[s][n]) - reads[s][n],
                                bench::writebacks_of(s, line[s][n]) - writebacks[s][n], expected, expected));
      end
    bench::watch_case = "";
    bench::check_tags(what);

    bench::return_latency_min = 64;
    bench::return_latency_max = 200;
  endtask

  // A close by replacement. One block on each of TAG_ENTRIES - 1 lines is
  // merged within a few cycles, and lines X and Y follow at once, so X
  // takes the last free entry and Y finds none. The merged entry idle
  // longest (line 0) closes for Y long before its 64 idle cycles. Line 0
  // written again then needs an entry as well, and its read must wait for
  // the replacement's write-back.
  localparam logic [25:0] REPLACE_PAGE  = ENTRY_PAGE + 26'hD_0000;
  localparam int          REPLACE_LINES = wbu_pkg::TAG_ENTRIES + 1;

  function automatic logic [25:0] replace_block(int slice, int line, int block);
    return REPLACE_PAGE + 26'(slice << 12) + 26'(32 * line + block);
  endfunction

  task automatic run_replacement();
    logic [25:0] line [SLICES][REPLACE_LINES];
    int reads [SLICES][REPLACE_LINES];
    int writebacks [SLICES][REPLACE_LINES];
    int closed [SLICES][REPLACE_LINES];
    int order [SLICES][$];
    int expected;
    bit done;
    int waited;
    string what;

    what = "close by replacement";
    settle(40000);
    bench::read_ready_percent = 100;
    bench::write_ready_percent = 100;

    // whole lines first, so that the mode messages of single blocks need
    // no fill
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < REPLACE_LINES; n++)
        for (int i = 0; i < 32; i++)
          bench::queue_block(s, replace_block(s, n, i), rand512(), FULL_MASK, 16'(rand64()), 0);
    settle(40000);

    for (int s = 0; s < SLICES; s++) begin
      order[s].delete();
      for (int n = 0; n < REPLACE_LINES; n++) begin
        line[s][n] = line_address(bench::tag_base, replace_block(s, n, 0));
        reads[s][n] = bench::reads_of(s, line[s][n]);
        writebacks[s][n] = bench::writebacks_of(s, line[s][n]);
        closed[s][n] = 0;
      end
    end

    // lines 0 to TAG_ENTRIES - 2 as holders, X and Y, then line 0 again
    bench::return_latency_min = 10;
    bench::return_latency_max = 10;
    bench::log_accepts = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      bench::accept_log[s].delete();
      for (int n = 0; n < REPLACE_LINES; n++)
        bench::queue_block(s, replace_block(s, n, rand_range(0, 31)), rand512(), make_partial_mask() | 64'd1,
                           16'(rand64()), 0);
      bench::queue_block(s, replace_block(s, 0, rand_range(0, 31)), rand512(), make_partial_mask() | 64'h8000,
                         16'(rand64()), 0);
    end

    // first write-backs of the lines, in the order the channel takes them
    done = 1'b0;
    waited = 0;
    while (!done) begin
      @(posedge mclk);
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < REPLACE_LINES; n++) begin
          if (closed[s][n] == 0 && bench::writebacks_of(s, line[s][n]) != writebacks[s][n]) begin
            closed[s][n] = 1;
            order[s].push_back(n);
            if (n == 0)
              bench::note($sformatf("%s: slice %0d line 0 written back %0d cycles after its block was accepted",
                                    what, s, bench::mclk_cycle - bench::accept_log[s][0]));
          end
          if (closed[s][n] == 0)
            done = 1'b0;
        end
      waited++;
      if (waited == 4000)
        stop($sformatf("%s: the lines were not written back", what));
    end
    bench::log_accepts = 1'b0;
    settle(40000);

    // the holders close idle longest first, line 0 at Y's need and the
    // rest by replacement or idle time
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < wbu_pkg::TAG_ENTRIES - 1; k++)
        if (order[s][k] != k) begin
          bench::fail($sformatf("%s: slice %0d wrote its tag lines back in the order %p, expected the holders 0 to %0d first and in turn",
                                what, s, order[s], wbu_pkg::TAG_ENTRIES - 2));
          break;
        end

    // line 0 read and written back twice, every other line once
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n < REPLACE_LINES; n++) begin
        expected = (n == 0) ? 2 : 1;
        if (bench::reads_of(s, line[s][n]) - reads[s][n] != expected
            || bench::writebacks_of(s, line[s][n]) - writebacks[s][n] != expected)
          bench::fail($sformatf("%s: slice %0d tag line %h (line %0d) read %0d times and written back %0d times, expected %0d each",
                                what, s, line[s][n], n, bench::reads_of(s, line[s][n]) - reads[s][n],
                                bench::writebacks_of(s, line[s][n]) - writebacks[s][n], expected));
      end
    bench::check_tags(what);

    bench::return_latency_min = 64;
    bench::return_latency_max = 200;
  endtask

  // A flush under partial misses to bank 0 from every slice, each message
  // one block of a line never seen before, so that both miss buffers stay
  // busy. A dirty line at index 0 waits for the walker.
  localparam logic [25:0] TRAFFIC_PAGE    = 26'h380_0000;
  localparam int          TRAFFIC_INDEXES = 32;
  localparam int          TRAFFIC_CYCLES  = 24000;
  localparam int          BASELINE_CYCLES = 4000;

  // With turns on the read port, the walker gets a buffer within one fill
  // round trip (about 130 cycles) of being refused. The 33 indexes that the
  // traffic leaves dirty, the 16 messages queued ahead of the flush and the
  // walk of 1,024 indexes then take about 8,000 cycles, and the bound is
  // twice that.
  localparam int          FLUSH_BOUND     = 16000;

  bit     traffic_running = 1'b0;
  int     traffic_tags [SLICES][TRAFFIC_INDEXES];
  longint intake_gap_longest = 0;
  longint refused_longest [SLICES];
  longint request_gap_longest = 0;

  task automatic partial_source();
    int index;
    logic [25:0] addr;
    while (traffic_running) begin
      for (int s = 0; s < SLICES; s++)
        while (bench::l2_queue[s].size() < 2) begin
          index = rand_range(1, TRAFFIC_INDEXES);
          addr = TRAFFIC_PAGE + 26'((traffic_tags[s][index - 1] & 255) << 15) + 26'(index << 7)
                 + 26'(s << 5) + 26'(rand_range(0, 31));
          traffic_tags[s][index - 1]++;
          bench::queue_kind(s, addr, rand_range(0, 6));
        end
      @(posedge mclk);
    end
  endtask

  // longest runs without an accepted block, with a slice refused, and
  // without a fill request
  task automatic watch_traffic();
    longint accepted;
    longint last_accepted;
    longint last_requests;
    longint intake_gap;
    longint request_gap;
    longint refused [SLICES];
    last_accepted = 0;
    last_requests = bench::fill_requests;
    intake_gap = 0;
    request_gap = 0;
    for (int s = 0; s < SLICES; s++)
      refused[s] = 0;
    while (traffic_running) begin
      @(posedge mclk);
      accepted = 0;
      for (int s = 0; s < SLICES; s++) begin
        accepted += bench::accepted_count[s];
        refused[s] = (l2_valid_slice[s] && !l2_ready[s]) ? refused[s] + 1 : 0;
        if (refused[s] > refused_longest[s])
          refused_longest[s] = refused[s];
      end
      intake_gap = (accepted == last_accepted) ? intake_gap + 1 : 0;
      last_accepted = accepted;
      if (intake_gap > intake_gap_longest)
        intake_gap_longest = intake_gap;
      request_gap = (bench::fill_requests == last_requests) ? request_gap + 1 : 0;
      last_requests = bench::fill_requests;
      if (request_gap > request_gap_longest)
        request_gap_longest = request_gap;
    end
  endtask

  function automatic void clear_traffic_runs();
    intake_gap_longest = 0;
    request_gap_longest = 0;
    for (int s = 0; s < SLICES; s++)
      refused_longest[s] = 0;
  endfunction

  function automatic longint longest_refused();
    longint longest;
    longest = 0;
    for (int s = 0; s < SLICES; s++)
      if (refused_longest[s] > longest)
        longest = refused_longest[s];
    return longest;
  endfunction

  // what flush done promises, the dirty line at index 0 included
  function automatic void check_flushed(string step, longint key_zero);
    bench::check_metadata_allowed(step);
    if (!bench::fabric_memory.exists(key_zero))
      bench::fail("flush done came before the dirty line at index 0 of bank 0 reached the fabric");
    else if (bench::fabric_memory[key_zero] != bench::meta_floor[key_zero])
      bench::fail($sformatf("the dirty line at index 0 of bank 0 reached the fabric as %h, expected %h",
                            bench::fabric_memory[key_zero], bench::meta_floor[key_zero]));
  endfunction

  task automatic run_flush_traffic();
    logic [25:0] line_zero;
    longint key_zero;
    longint mark;
    longint flush_start;
    longint done_at;
    longint evicted_at;
    longint stopped_at;
    longint base_intake;
    longint base_refused;
    longint base_fills;
    longint flush_intake;
    longint flush_refused;
    longint flush_request;
    longint flush_fills;
    longint flush_evictions;
    int waited;

    bench::fill_latency_min = 100;
    bench::fill_latency_max = 100;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < TRAFFIC_INDEXES; i++)
        traffic_tags[s][i] = 0;

    // whole line at index 0, written back dirty when a block of the line
    // at index 0x14 moves it out of the open word
    line_zero = TRAFFIC_PAGE;
    key_zero = longint'(metadata_key(0, line_zero));
    bench::queue_sequential(0, line_zero, 32, 1'b1);
    bench::queue_kind(0, TRAFFIC_PAGE + 26'(8'h14 << 7) + 26'd3, 2);
    settle(20000);
    wait_fabric_idle(20000);
    if (bench::fabric_memory.exists(key_zero))
      stop("bench: the line at index 0 of bank 0 reached the fabric before the flush");

    // traffic without a flush
    traffic_running = 1'b1;
    fork
      partial_source();
      watch_traffic();
    join_none
    wait_mclk(1000);
    clear_traffic_runs();
    base_fills = bench::fill_requests;
    wait_mclk(BASELINE_CYCLES);
    base_fills = bench::fill_requests - base_fills;
    base_intake = intake_gap_longest;
    base_refused = longest_refused();
    bench::note($sformatf("without a flush: %0d fill requests in %0d cycles, at most %0d cycles without an accepted block, %0d with a slice refused, %0d without a fill request",
                          base_fills, BASELINE_CYCLES, base_intake, base_refused, request_gap_longest));

    // flush under the traffic
    bench::open_flush_window();
    clear_traffic_runs();
    mark = bench::flush_done_count + 1;
    flush_fills = bench::fill_requests;
    flush_evictions = bench::evictions;
    config_write(REGISTER_FLUSH, 64'd1);
    flush_start = bench::mclk_cycle;
    done_at = -1;
    evicted_at = -1;
    waited = 0;
    while (waited < TRAFFIC_CYCLES && (done_at < 0 || bench::mclk_cycle < done_at + 2000)) begin
      @(posedge mclk);
      waited++;
      if (evicted_at < 0 && bench::fabric_memory.exists(key_zero))
        evicted_at = bench::mclk_cycle;
      if (done_at < 0 && bench::flush_done_count >= mark) begin
        done_at = bench::mclk_cycle;
        check_flushed("flush under partial traffic", key_zero);
      end
      if (done_at < 0 || done_at == bench::mclk_cycle) begin
        flush_intake = intake_gap_longest;
        flush_refused = longest_refused();
        flush_request = request_gap_longest;
      end
    end
    traffic_running = 1'b0;
    stopped_at = bench::mclk_cycle;
    bench::note($sformatf("%s: %0d fill requests and %0d evictions, at most %0d cycles without an accepted block, %0d with a slice refused, %0d without a fill request",
                          (done_at < 0) ? "traffic during the flush" : "flush window",
                          bench::fill_requests - flush_fills, bench::evictions - flush_evictions,
                          flush_intake, flush_refused, flush_request));
    if (evicted_at >= 0)
      bench::note($sformatf("the line at index 0 reached the fabric %0d cycles after the flush write",
                            evicted_at - flush_start));

    // a message waits at most one walker eviction longer than without a flush
    if (flush_intake > 2 * base_intake)
      bench::fail($sformatf("the flush stopped partial traffic to bank 0: no block accepted for %0d cycles, against %0d without a flush",
                            flush_intake, base_intake));
    if (flush_refused > 2 * base_refused)
      bench::fail($sformatf("the flush held l2_ready low for %0d cycles on a slice, against %0d without a flush",
                            flush_refused, base_refused));

    // flush done within its bound while traffic lasts
    if (done_at < 0) begin
      bench::fail($sformatf("a flush under sustained partial traffic to bank 0 did not end in %0d cycles of traffic",
                            TRAFFIC_CYCLES));
      waited = 0;
      while (bench::flush_done_count < mark) begin
        @(posedge mclk);
        waited++;
        if (waited == 20000)
          stop("the flush did not end after the traffic stopped");
      end
      bench::note($sformatf("flush done %0d cycles after the traffic stopped", bench::mclk_cycle - stopped_at));
      check_flushed("flush after partial traffic", key_zero);
    end else begin
      bench::note($sformatf("flush done %0d cycles after its write", done_at - flush_start));
      if (done_at - flush_start > FLUSH_BOUND)
        bench::fail($sformatf("a flush under sustained partial traffic to bank 0 took %0d cycles, more than %0d",
                              done_at - flush_start, FLUSH_BOUND));
    end
    bench::flush_window_open = 1'b0;

    wait_l2_idle(20000);
    final_checks("flush traffic");
  endtask

  // ==========================================================================
  // Detached lines
  // ==========================================================================

  // Lines of bank 0 on slice 0: A, B and C share index 0x12, E and F share
  // index 0x14, and X is at index 0x12 of bank 1. Each part of the run has
  // a tag page of its own, so that no earlier part left a line of its keys
  // in the bank.
  localparam logic [25:0] DETACH_LINE_A = 26'h0_0900;
  localparam logic [25:0] DETACH_LINE_B = 26'h0_8900;
  localparam logic [25:0] DETACH_LINE_C = 26'h1_0900;
  localparam logic [25:0] DETACH_LINE_D = 26'h0_0980;
  localparam logic [25:0] DETACH_LINE_E = 26'h0_0A00;
  localparam logic [25:0] DETACH_LINE_F = 26'h0_8A00;
  localparam logic [25:0] DETACH_LINE_X = 26'h0_0920;

  // releases of the racing fill, in half mclk periods after B's last block
  localparam int RACE_FIRST = 20;
  localparam int RACE_STEPS = 24;

  function automatic logic [25:0] detach_page(int part);
    return 26'(part) << 19;
  endfunction

  function automatic logic [22:0] detach_key(logic [25:0] addr);
    return metadata_key(0, addr);
  endfunction

  // one block, which the idle timeout sends as a partial message
  task automatic detach_send_block(logic [25:0] addr);
    bench::queue_kind(0, addr, rand_range(0, 6));
    wait_l2_idle(4000);
    wait_mclk(40);
  endtask

  task automatic detach_send_line(logic [25:0] line);
    bench::queue_sequential(0, line, 32, 1'b1);
    wait_l2_idle(4000);
    wait_mclk(40);
  endtask

  task automatic detach_wait_request(logic [25:0] line, int count, string message);
    int waited;
    waited = 0;
    while (bench::fills_owed(detach_key(line)) < count) begin
      @(posedge mclk);
      waited++;
      if (waited == 2000) begin
        bench::fail($sformatf("%s (no fill request for line %h)", message, line));
        return;
      end
    end
  endtask

  task automatic detach_wait_flush_done(longint target, int timeout, string message);
    int waited;
    waited = 0;
    while (bench::flush_done_count < target) begin
      @(posedge fclk);
      waited++;
      if (waited == timeout) begin
        bench::report_fabric();
        stop(message);
      end
    end
  endtask

  task automatic detach_flush(string what);
    longint target;
    target = bench::flush_done_count + 1;
    config_write(REGISTER_FLUSH, 64'd1);
    detach_wait_flush_done(target, 20000, $sformatf("%s: flush done never arrived", what));
    wait_fabric_idle(20000);
  endtask

  function automatic void detach_check_line(logic [25:0] line, string message);
    longint key;
    logic [63:0] actual;
    logic [63:0] expected;
    key = longint'(detach_key(line));
    actual = bench::fabric_memory.exists(key) ? bench::fabric_memory[key] : 64'd0;
    expected = bench::expect_meta.exists(key) ? bench::expect_meta[key] : 64'd0;
    if (actual != expected)
      bench::fail($sformatf("%s: the fabric holds line %h as %h, expected %h", message, line, actual,
                            expected));
  endfunction

  function automatic void detach_result(string what, int mark);
    if (bench::error_count == mark)
      bench::note($sformatf("%s: passed", what));
    else
      bench::note($sformatf("%s: %0d errors", what, bench::error_count - mark));
  endfunction

  // A waits for its fill when a flush is written, and B, sent after the
  // slices drained, detaches it. Flush done must follow A's eviction, and
  // must not wait for B's fill.
  task automatic run_detached_flush();
    string what;
    logic [25:0] line_a;
    logic [25:0] line_b;
    longint target;
    int mark;
    int waited;

    what = "flush at the index of a detached line";
    mark = bench::error_count;
    line_a = detach_page(1) + DETACH_LINE_A;
    line_b = detach_page(1) + DETACH_LINE_B;
    bench::hold_fills = 1'b1;
    detach_send_block(line_a + 26'd3);
    detach_wait_request(line_a, 1, what);

    // flush, then B
    target = bench::flush_done_count + 1;
    config_write(REGISTER_FLUSH, 64'd1);
    wait_mclk(CONFIG_CYCLES + 20);
    detach_send_block(line_b + 26'd5);
    detach_wait_request(line_b, 1, what);

    // longer than a walk of every index takes
    wait_mclk(1200);
    if (bench::flush_done_count >= target)
      bench::fail("flush done was sent while a detached line written before the flush still waited for its fill");

    // A's fill alone
    void'(bench::release_fill(detach_key(line_a)));
    waited = 0;
    while (bench::flush_done_count < target && waited < 4000) begin
      @(posedge fclk);
      waited++;
    end
    if (bench::flush_done_count < target)
      bench::fail("a flush waited for the fill of a line missed after the flush started");
    else
      detach_check_line(line_a, "flush done reached the fabric ahead of a detached line's modes");

    bench::hold_fills = 1'b0;
    wait_mclk(400);
    detach_flush(what);
    detach_check_line(line_a, what);
    detach_check_line(line_b, what);
    detach_result(what, mark);
  endtask

  // The fill of detached A is sent as an eviction and leaves B, which took
  // the index, as it was. In the first part B has been written back dirty,
  // and in the second the walker's clean mark of B waits while the fill
  // arrives.
  task automatic run_detached_fill_over();
    string what;
    logic [25:0] line_a;
    logic [25:0] line_b;
    logic [25:0] line_d;
    logic [25:0] line_x;
    longint target;
    longint evicted;
    int mark;

    what = "fill for a detached line whose index holds another line";
    mark = bench::error_count;

    // B dirty in the arrays
    line_a = detach_page(2) + DETACH_LINE_A;
    line_b = detach_page(2) + DETACH_LINE_B;
    line_d = detach_page(2) + DETACH_LINE_D;
    bench::hold_fills = 1'b1;
    detach_send_block(line_a + 26'd1);
    detach_wait_request(line_a, 1, what);
    detach_send_line(line_b);
    detach_send_line(line_d);
    evicted = bench::evictions_of(detach_key(line_a));
    void'(bench::release_fill(detach_key(line_a)));
    wait_mclk(300);
    if (bench::evictions_of(detach_key(line_a)) != evicted + 1)
      bench::fail($sformatf("the fill of a detached line gave %0d evictions of it, expected 1",
                            bench::evictions_of(detach_key(line_a)) - evicted));
    detach_check_line(line_a, "the eviction of a detached line lost its modes or its fill's");
    detach_send_block(line_b + 26'd7);
    wait_mclk(100);
    if (bench::fills_owed(detach_key(line_b)) != 0)
      bench::fail("a fill for a detached line disturbed the dirty line at its index, which then missed");
    bench::hold_fills = 1'b0;
    wait_mclk(400);
    detach_flush(what);
    detach_check_line(line_a, what);
    detach_check_line(line_b, what);
    detach_check_line(line_d, what);

    // B marked clean. X in bank 1 holds the flush before its walk, so that
    // A and B arrive after the flush point and ahead of the walker.
    line_a = detach_page(3) + DETACH_LINE_A;
    line_b = detach_page(3) + DETACH_LINE_B;
    line_x = detach_page(3) + DETACH_LINE_X;
    bench::hold_fills = 1'b1;
    detach_send_block(line_x + 26'd2);
    detach_wait_request(line_x, 1, what);
    target = bench::flush_done_count + 1;
    config_write(REGISTER_FLUSH, 64'd1);
    wait_mclk(CONFIG_CYCLES + 20);
    detach_send_block(line_a + 26'd4);
    detach_wait_request(line_a, 1, what);
    detach_send_line(line_b);

    // the walker's eviction of B cannot retire while A's fill arrives
    bench::fabric_hold_ready = 1'b1;
    void'(bench::release_fill(detach_key(line_x)));
    wait_mclk(1000);
    void'(bench::release_fill(detach_key(line_a)));
    wait_mclk(200);
    bench::fabric_hold_ready = 1'b0;
    detach_wait_flush_done(target, 20000, $sformatf("%s: flush done never arrived", what));
    bench::hold_fills = 1'b0;
    wait_fabric_idle(20000);
    detach_check_line(line_a, what);
    detach_check_line(line_b, what);
    detach_check_line(line_x, what);
    evicted = bench::evictions;
    detach_flush(what);
    if (bench::evictions != evicted)
      bench::fail($sformatf("a detached line's fill cancelled the walker's clean mark at its index (%0d evictions in a flush with nothing written)",
                            bench::evictions - evicted));
    detach_result(what, mark);
  endtask

  // A and E wait in both miss buffers of bank 0, detached by whole lines B
  // and F. Partial C then waits for a buffer, and goes ahead once either
  // fill has been sent as an eviction.
  task automatic run_detached_two_lines();
    string what;
    logic [25:0] page;
    logic [25:0] line_a;
    logic [25:0] line_b;
    logic [25:0] line_c;
    logic [25:0] line_e;
    logic [25:0] line_f;
    int mark;

    what = "two detached lines in one bank and a third partial message";
    mark = bench::error_count;
    for (int round = 0; round < 2; round++) begin
      page = detach_page(4 + round);
      line_a = page + DETACH_LINE_A;
      line_b = page + DETACH_LINE_B;
      line_c = page + DETACH_LINE_C;
      line_e = page + DETACH_LINE_E;
      line_f = page + DETACH_LINE_F;
      bench::hold_fills = 1'b1;
      detach_send_block(line_a);
      detach_wait_request(line_a, 1, what);
      detach_send_line(line_b);
      detach_send_block(line_e + 26'd1);
      detach_wait_request(line_e, 1, what);
      detach_send_line(line_f);
      detach_send_block(line_c + 26'd2);
      wait_mclk(300);
      if (bench::fills_owed(detach_key(line_c)) != 0)
        bench::fail("a partial message took a miss buffer while both buffers of its bank held detached lines");

      // either fill frees its buffer
      void'(bench::release_fill(detach_key((round == 0) ? line_a : line_e)));
      detach_wait_request(line_c, 1, "a partial message still waited after a detached line's fill freed its buffer");
      bench::hold_fills = 1'b0;
      wait_mclk(400);
      detach_flush(what);
      detach_check_line(line_a, what);
      detach_check_line(line_b, what);
      detach_check_line(line_c, what);
      detach_check_line(line_e, what);
      detach_check_line(line_f, what);
    end
    detach_result(what, mark);
  endtask

  // A message for detached A merges into its buffer. Once A's fill is
  // taken, a later message for A misses, and its fill request (first round)
  // or its eviction (second round) must follow the detached buffer's
  // eviction, which is held at fab_out_ meanwhile.
  task automatic run_detached_own_key();
    string what;
    logic [25:0] page;
    logic [25:0] line_a;
    logic [25:0] line_b;
    logic [25:0] line_c;
    logic [63:0] refill;
    longint sent;
    int mark;
    int waited;

    what = "message for a detached line's own key";
    mark = bench::error_count;
    for (int round = 0; round < 2; round++) begin
      page = detach_page(6 + round);
      line_a = page + DETACH_LINE_A;
      line_b = page + DETACH_LINE_B;
      line_c = page + DETACH_LINE_C;

      // the fabric holds A, and C holds the index clean
      bench::hold_fills = 1'b0;
      detach_send_line(line_a);
      detach_send_line(line_c);
      detach_flush(what);

      bench::hold_fills = 1'b1;
      detach_send_block(line_a);
      detach_wait_request(line_a, 1, what);
      detach_send_line(line_b);
      detach_send_block(line_a + 26'd1);
      if (bench::fills_owed(detach_key(line_a)) != 1)
        bench::fail("a message for a detached line's key missed instead of merging into its buffer");

      // A's fill taken while E_A is held
      bench::fabric_hold_ready = 1'b1;
      sent = bench::fills_sent;
      void'(bench::release_fill(detach_key(line_a)));
      waited = 0;
      while (bench::fills_sent == sent && waited < 2000) begin
        @(posedge mclk);
        waited++;
      end
      wait_mclk(20);
      if (round == 0)
        detach_send_block(line_a + 26'd2);
      else
        detach_send_line(line_a);
      wait_mclk(100);
      bench::fabric_hold_ready = 1'b0;

      if (round == 0) begin
        detach_wait_request(line_a, 1, "a message for a line whose detached buffer had taken its fill did not miss");
        refill = 64'd0;
        foreach (bench::pending_fills[i])
          if (bench::pending_fills[i].header[33:11] == detach_key(line_a))
            refill = bench::pending_fills[i].data;
        if (refill[3:0] != bench::expect_meta[longint'(detach_key(line_a))][3:0])
          bench::fail("a fill request for a line reached the fabric ahead of its detached buffer's eviction");
      end
      bench::hold_fills = 1'b0;
      wait_mclk(400);
      detach_flush(what);
      detach_check_line(line_a, what);
      detach_check_line(line_b, what);
      detach_check_line(line_c, what);
    end
    detach_result(what, mark);
  endtask

  // A waits for its fill, and whole line B reads its index; A's fill is
  // released in steps of half an mclk period so that it reaches the bank
  // in each cycle around that read. A must reach the fabric exactly once and
  // B must keep the index.
  task automatic run_detached_fill_race();
    string what;
    string step_what;
    logic [25:0] line_a;
    logic [25:0] line_b;
    longint accepted;
    int evicted;
    int mark;

    what = "fill taken in the cycle of a detaching read";
    mark = bench::error_count;
    for (int step = 0; step < RACE_STEPS; step++) begin
      step_what = $sformatf("%s, fill released %0d half cycles after the whole line", what,
                            RACE_FIRST + step);
      line_a = detach_page(16 + step) + DETACH_LINE_A;
      line_b = detach_page(16 + step) + DETACH_LINE_B;
      bench::hold_fills = 1'b1;
      detach_send_block(line_a + 26'(step % 32));
      detach_wait_request(line_a, 1, step_what);
      evicted = bench::evictions_of(detach_key(line_a));

      accepted = bench::accepted_count[0] + 32;
      bench::queue_sequential(0, line_b, 32, 1'b1);
      while (bench::accepted_count[0] < accepted)
        @(posedge mclk);
      #(mclk_half_ns * (RACE_FIRST + step));
      void'(bench::release_fill(detach_key(line_a)));
      wait_mclk(300);
      bench::hold_fills = 1'b0;
      detach_flush(step_what);
      detach_check_line(line_a, step_what);
      detach_check_line(line_b, step_what);
      if (bench::evictions_of(detach_key(line_a)) != evicted + 1)
        bench::fail($sformatf("%s: line A reached the fabric %0d times, expected once", step_what,
                              bench::evictions_of(detach_key(line_a)) - evicted));
    end
    detach_result(what, mark);
  endtask

  // Whole line A is the open word when partial B misses at its index and
  // takes A as its victim from the write-back register. A's later message
  // must miss, since A left the index, and B's fill must not be lost.
  task automatic run_register_victim();
    string what;
    logic [25:0] line_a;
    logic [25:0] line_b;
    int mark;

    what = "victim taken from the write-back register";
    mark = bench::error_count;
    line_a = detach_page(48) + DETACH_LINE_A;
    line_b = detach_page(48) + DETACH_LINE_B;
    bench::hold_fills = 1'b1;
    bench::queue_sequential(0, line_a, 32, 1'b1);
    bench::queue_kind(0, line_b + 26'd6, rand_range(0, 6));
    wait_l2_idle(4000);
    wait_mclk(40);
    detach_wait_request(line_b, 1, what);
    detach_send_block(line_a + 26'd3);
    wait_mclk(100);
    bench::hold_fills = 1'b0;
    wait_mclk(400);
    detach_flush(what);
    detach_check_line(line_a, what);
    detach_check_line(line_b, what);
    detach_result(what, mark);
  endtask

  // Partial E and A hold both miss buffers and whole B detaches A. Whole C
  // then reads the index with no buffer free, while the buffer of detached
  // A still names that index. B, its victim, must reach the fabric.
  task automatic run_detached_full_exemption();
    string what;
    logic [25:0] line_a;
    logic [25:0] line_b;
    logic [25:0] line_c;
    logic [25:0] line_e;
    int mark;

    what = "whole line at a detached line's index with no buffer free";
    mark = bench::error_count;
    line_a = detach_page(49) + DETACH_LINE_A;
    line_b = detach_page(49) + DETACH_LINE_B;
    line_c = detach_page(49) + DETACH_LINE_C;
    line_e = detach_page(49) + DETACH_LINE_E;
    bench::hold_fills = 1'b1;
    detach_send_block(line_e + 26'd1);
    detach_wait_request(line_e, 1, what);
    detach_send_block(line_a + 26'd2);
    detach_wait_request(line_a, 1, what);
    detach_send_line(line_b);
    detach_send_line(line_c);
    wait_mclk(500);

    void'(bench::release_fill(detach_key(line_e)));
    wait_mclk(200);
    void'(bench::release_fill(detach_key(line_a)));
    bench::hold_fills = 1'b0;
    wait_mclk(400);
    detach_flush(what);
    detach_check_line(line_a, what);
    detach_check_line(line_b, what);
    detach_check_line(line_c, what);
    detach_check_line(line_e, what);
    detach_result(what, mark);
  endtask

  task automatic run_detached();
    run_detached_flush();
    run_detached_fill_over();
    run_detached_two_lines();
    run_detached_own_key();
    run_detached_fill_race();
    run_register_victim();
    run_detached_full_exemption();
    final_checks("detached lines");
  endtask

  // ==========================================================================
  // Link resets against waiting and detached lines
  // ==========================================================================

  // Lines LA, LB and LC of slice 0 share bank 0 and index 0x12. Each step
  // takes its own tags, so that no step meets the lines of another.
  localparam logic [25:0] LINK_PAGE = 26'h380_0000;

  function automatic logic [25:0] link_line(int step, int line);
    return LINK_PAGE + 26'(step << 18) + 26'(line << 15) + 26'h900;
  endfunction

  function automatic logic [22:0] link_key(logic [25:0] addr);
    return metadata_key(0, addr);
  endfunction

  function automatic int owed_fills(logic [25:0] addr);
    int count;
    count = 0;
    foreach (bench::pending_fills[i])
      if (bench::pending_fills[i].header[33:11] == link_key(addr))
        count++;
    return count;
  endfunction

  // position of the oldest or the newest fill owed for a line, or -1
  function automatic int owed_fill(logic [25:0] addr, bit newest);
    int found;
    found = -1;
    foreach (bench::pending_fills[i])
      if (bench::pending_fills[i].header[33:11] == link_key(addr) && (newest || found < 0))
        found = i;
    return found;
  endfunction

  function automatic logic [63:0] fabric_line(logic [25:0] addr);
    longint key;
    key = longint'(link_key(addr));
    return bench::fabric_memory.exists(key) ? bench::fabric_memory[key] : 64'd0;
  endfunction

  function automatic logic [63:0] expected_line(logic [25:0] addr);
    longint key;
    key = longint'(link_key(addr));
    return bench::expect_meta.exists(key) ? bench::expect_meta[key] : 64'd0;
  endfunction

  // a fill request for the line beyond those already owed
  task automatic wait_request(string what, logic [25:0] addr, int owed, output logic [63:0] header);
    int waited;
    waited = 0;
    while (owed_fills(addr) <= owed && waited < 4000) begin
      @(posedge fclk);
      waited++;
    end
    header = 64'd0;
    if (owed_fills(addr) > owed)
      header = bench::pending_fills[owed_fill(addr, 1'b1)].header;
    else
      bench::fail($sformatf("%s: no fill request for line %h reached the fabric", what, addr));
  endtask

  task automatic release_owed(logic [25:0] addr, bit newest, output logic [63:0] data);
    int position;
    data = 64'd0;
    position = owed_fill(addr, newest);
    if (position < 0)
      return;
    data = bench::pending_fills[position].data;
    bench::release_fill_at(position);
    wait_inbound(bench::inbound_queued, 4000);
  endtask

  task automatic wait_line(string what, logic [25:0] addr, int timeout);
    int waited;
    waited = 0;
    while (fabric_line(addr) != expected_line(addr) && waited < timeout) begin
      @(posedge fclk);
      waited++;
    end
    if (fabric_line(addr) != expected_line(addr))
      bench::fail($sformatf("%s: line %h did not reach the fabric (it holds %h, expected %h)", what, addr,
                            fabric_line(addr), expected_line(addr)));
  endtask

  // A wrong line is reported once and then taken as found, so that later
  // steps judge only their own lines.
  task automatic check_line(string what, logic [25:0] addr);
    if (fabric_line(addr) != expected_line(addr)) begin
      bench::fail($sformatf("%s: line %h holds modes %h in the fabric, expected %h", what, addr,
                            fabric_line(addr), expected_line(addr)));
      bench::expect_meta[longint'(link_key(addr))] = fabric_line(addr);
    end
  endtask

  // a flush whose flush done may never come, without ending the run
  task automatic link_flush(string what, int timeout, output bit done);
    longint target;
    int waited;
    target = bench::flush_done_count + 1;
    config_write(REGISTER_FLUSH, 64'd1);
    waited = 0;
    while (bench::flush_done_count < target && waited < timeout) begin
      @(posedge fclk);
      waited++;
    end
    done = bench::flush_done_count >= target;
    if (!done)
      bench::fail($sformatf("%s: flush done did not arrive within %0d fclk cycles", what, timeout));
  endtask

  // frst_n alone while a detached line waits for a fill whose request has
  // retired: the fabric drops the fill it owes, the buffer asks again in the
  // next epoch, a fill of the old epoch is dropped and the line leaves as an
  // eviction
  task automatic link_detached_freset();
    string what;
    logic [25:0] la;
    logic [25:0] lb;
    logic [25:0] lc;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] earlier;
    logic [63:0] data;
    bit done;

    what = "frst_n alone while a detached line waits for its fill";
    la = link_line(0, 0);
    lb = link_line(0, 1);
    lc = link_line(0, 2);

    // whole LA reaches the fabric when whole LC displaces it
    bench::queue_sequential(0, la, 32, 1'b1);
    bench::queue_sequential(0, lc, 32, 1'b1);
    wait_l2_idle(4000);
    wait_line(what, la, 4000);

    // LA misses on block 3 and waits, and whole LB detaches it
    bench::hold_fills = 1'b1;
    bench::queue_kind(0, la + 26'd3, 2);
    wait_request(what, la, 0, first);
    wait_mclk(60);
    bench::queue_sequential(0, lb, 32, 1'b1);
    wait_l2_idle(4000);
    wait_mclk(100);

    // frst_n alone while the fill is owed
    earlier = fabric_line(la);
    fclk_reset(10);
    wait_request(what, la, 0, second);
    bench::note($sformatf("%s: fill request %h, and %h after the reset", what, first, second));
    if (second[10:7] != first[10:7] + 4'd1 || second[6:4] != first[6:4])
      bench::fail($sformatf("%s: the buffer asked again with %h after %h, expected the next epoch",
                            what, second, first));

    // A fill of the old epoch is sent anyway, with the line inverted to show
    // it if it were used, and then the new one.
    bench::queue_inbound(first, ~earlier, 2);
    wait_inbound(bench::inbound_queued, 4000);
    wait_mclk(200);
    if (fabric_line(la) != earlier)
      bench::fail($sformatf("%s: the fill of the epoch before the reset completed the line (%h)",
                            what, fabric_line(la)));
    release_owed(la, 1'b1, data);
    wait_line({what, ", once its new fill arrived"}, la, 4000);
    bench::hold_fills = 1'b0;

    link_flush(what, 10000, done);
    check_line(what, la);
    check_line(what, lb);
    check_line(what, lc);
  endtask

  // mrst_n alone, once or in pulses back to back, while line LA waits for
  // its fill, detached or not. After the resets LA is installed whole,
  // evicted by a partial LB and missed again, so that the new miss can wait
  // in the old fill's buffer while the fabric's copy of LA differs from the
  // old fill's. The pulses do not wait for ready, so that they and the new
  // miss fall within the fabric's bound on the old fill, and the epoch
  // steps only at the first, since no fill request is sent between them.
  task automatic link_stale_fill(string what, int step, int resets, bit detach);
    logic [25:0] la;
    logic [25:0] lb;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] header;
    logic [63:0] old_data;
    logic [63:0] data;
    logic [63:0] used;
    logic [63:0] expected;
    bit done;

    la = link_line(step, 0);
    lb = link_line(step, 1);

    // LA on block 0 waits for its fill
    bench::hold_fills = 1'b1;
    bench::queue_kind(0, la, 1);
    wait_request(what, la, 0, first);
    wait_mclk(60);
    if (detach) begin
      bench::queue_sequential(0, lb, 32, 1'b1);
      wait_l2_idle(4000);
      wait_mclk(100);
    end

    if (resets == 1) begin
      mclk_reset(16);
    end else begin
      for (int i = 0; i < resets; i++) begin
        mclk_reset(3 + i % 4);
        wait_mclk(4 + i % 5);
      end
    end
    wait_ready(3000);
    bench::take_metadata_from_fabric();

    // whole LA, evicted by LB on block 7, whose fill is answered
    bench::queue_sequential(0, la, 32, 1'b1);
    wait_l2_idle(4000);
    wait_mclk(40);
    bench::queue_kind(0, lb + 26'd7, 3);
    wait_request(what, lb, owed_fills(lb), header);
    wait_mclk(40);
    release_owed(lb, 1'b1, data);
    wait_line(what, la, 4000);
    wait_mclk(200);

    // LA misses again on block 1
    bench::queue_kind(0, la + 26'd1, 2);
    wait_request(what, la, 1, second);
    bench::note($sformatf("%s: fill request %h before the resets, %h after", what, first, second));
    if (second[6:4] != first[6:4])
      bench::fail($sformatf("bench: %s: the new miss of line %h waits in another buffer (%h after %h)",
                            what, la, second, first));
    if (second[10:7] != first[10:7] + 4'd1)
      bench::fail($sformatf("%s: the miss after the %s asked with %h after %h, expected the next epoch",
                            what, (resets == 1) ? "reset" : "resets", second, first));
    wait_mclk(60);

    // the old fill first, then the new one
    release_owed(la, 1'b0, old_data);
    wait_mclk(300);
    release_owed(la, 1'b1, data);
    wait_mclk(300);
    bench::hold_fills = 1'b0;

    expected = expected_line(la);
    used = old_data;
    used[3:2] = expected[3:2];
    link_flush(what, 10000, done);
    if (fabric_line(la) == used && used != expected_line(la))
      bench::fail($sformatf("%s: the fill requested before the %s completed the miss made after %s",
                            what, (resets == 1) ? "reset" : "resets", (resets == 1) ? "it" : "them"));
    check_line(what, la);
    check_line(what, lb);
  endtask

  // mrst_n alone while a flush waits for a detached line
  task automatic link_flush_mreset();
    string what;
    logic [25:0] la;
    logic [25:0] lb;
    logic [63:0] first;
    logic [63:0] data;
    longint mark;

    what = "mrst_n alone while a flush waits for a detached line";
    la = link_line(3, 0);
    lb = link_line(3, 1);

    // LA waits, detached by whole LB, and a flush waits for it
    bench::hold_fills = 1'b1;
    bench::queue_kind(0, la, 4);
    wait_request(what, la, 0, first);
    wait_mclk(60);
    bench::queue_sequential(0, lb, 32, 1'b1);
    wait_l2_idle(4000);
    wait_mclk(100);
    mark = bench::flush_done_count;
    config_write(REGISTER_FLUSH, 64'd1);
    wait_mclk(400);
    if (bench::flush_done_count != mark)
      bench::fail($sformatf("%s: flush done was sent while the detached buffer waited for its fill", what));

    // mrst_n for 16 cycles, and then LA's old fill
    mclk_reset(16);
    wait_ready(3000);
    release_owed(la, 1'b0, data);
    bench::hold_fills = 1'b0;
    wait_mclk(2000);
    bench::note($sformatf("%s: %0d flush done packets by 2000 cycles after l2_ready rose", what,
                          bench::flush_done_count - mark));
    if (bench::flush_done_count != mark + 1)
      bench::fail($sformatf("%s: %0d flush done packets by 2000 cycles after l2_ready rose, expected one",
                            what, bench::flush_done_count - mark));
    wait_fabric_idle(20000);
    bench::take_metadata_from_fabric();
  endtask

  // A configuration write whose header fab_in_ takes on the fclk edge just
  // before mrst_n asserts. Its data beat is offered for the edge after, or
  // held back so that it meets the edge that many cycles later. Until
  // fab_in_ready has seen the reset, that edge still takes it.
  task automatic write_at_mreset(logic [3:0] register, logic [63:0] value, int delay,
                                 output bit taken_in_reset);
    longint sent;
    wait_fabric_idle(20000);
    @(posedge fclk);
    sent = bench::inbound_sent;
    #0.1;
    bench::inbound_hold_data = delay > 0;
    bench::queue_inbound(bench::config_header(register), value, 2);
    fork
      begin
        #(1.0 + delay);
        bench::inbound_hold_data = 1'b0;
      end
      begin
        #2.895;
        if (bench::inbound_beat != 1)
          bench::fail("bench: the configuration write's header was not taken just before mrst_n");
        mrst_n = 1'b0;
      end
    join
    wait_fclk(8);
    taken_in_reset = bench::inbound_sent > sent;
    wait_mclk(8);
    #(mclk_period_ns * 0.43);
    mrst_n = 1'b1;
  endtask

  function automatic string write_timing(string kind, int delay, bit taken_in_reset);
    if (taken_in_reset)
      return $sformatf("a %s whose data beat fab_in_ took on fclk edge %0d of mrst_n", kind, delay + 1);
    return $sformatf("a %s whose data beat, offered from fclk edge %0d of mrst_n, waited for the reset to end",
                     kind, delay + 1);
  endfunction

  task automatic link_writes_at_mreset();
    string what;
    logic [25:0] base;
    logic [25:0] expected;
    logic [25:0] probe;
    logic [25:0] read_addr;
    longint mark;
    longint key;
    int waited;
    bit taken;
    bit seen;

    // flush writes: each must end with one flush done
    for (int delay = 0; delay < 5; delay++) begin
      mark = bench::flush_done_count;
      write_at_mreset(REGISTER_FLUSH, 64'd1, delay, taken);
      what = write_timing("flush write", delay, taken);
      wait_ready(3000);
      wait_inbound(bench::inbound_queued, 4000);
      waited = 0;
      while (bench::flush_done_count == mark && waited < 2500) begin
        @(posedge fclk);
        waited++;
      end
      wait_fclk(500);
      bench::note($sformatf("%s: %0d flush done packets", what, bench::flush_done_count - mark));
      if (bench::flush_done_count != mark + 1)
        bench::fail($sformatf("%s: %0d flush done packets, expected one", what, bench::flush_done_count - mark));
      wait_fabric_idle(20000);
      bench::take_metadata_from_fabric();
    end

    // Tag-region base writes. One whose data beat fab_in_ takes during
    // mrst_n is emptied from the port with the FIFO, and one whose data
    // beat waits for fab_in_ready is completed after the reset. The fabric
    // writes the base again once fab_in_ready rises and l2_ready waits for
    // a base write, so either way the raw block after the reset uses the
    // new base and never the reset value of 0.
    for (int delay = 0; delay < 5; delay++) begin
      base = 26'(delay + 1) << 14;
      probe = LINK_PAGE + 26'(5 << 18) + 26'(delay << 5);
      write_at_mreset(REGISTER_TAG_BASE, 64'(base), delay, taken);
      expected = base;
      what = {write_timing("tag-region base write", delay, taken),
              taken ? " (emptied by the reset and written again by the fabric)"
                    : " (completed after the reset)"};
      wait_ready(3000);
      wait_inbound(bench::inbound_queued, 4000);
      wait_mclk(CONFIG_CYCLES);
      bench::tag_base = expected;

      // A raw block shows the base in its tag-line read. The lines under
      // both bases are marked as tag lines, so that the other outcome is
      // reported here alone.
      bench::line_seen[bench::block_key(0, line_address(26'd0, probe))] = 1'b1;
      bench::line_seen[bench::block_key(0, line_address(base, probe))] = 1'b1;
      bench::queue_kind(0, probe, 7);
      seen = 1'b0;
      read_addr = '0;
      waited = 0;
      while (!seen && waited < 2000) begin
        @(posedge mclk);
        waited++;
        if (ch_tr_valid[0] && ch_tr_ready[0]) begin
          seen = 1'b1;
          read_addr = ch_tr_addr[25:0];
        end
      end
      bench::note($sformatf("%s: tag line read at %h", what, read_addr));
      if (!seen)
        bench::fail($sformatf("%s: the raw block after it read no tag line", what));
      else if (read_addr != line_address(expected, probe))
        bench::fail($sformatf("%s: the raw block after it read tag line %h, expected %h under base %h",
                              what, read_addr, line_address(expected, probe), expected));
      settle(20000);
      key = bench::block_key(0, line_address(expected, probe));
      if (read_addr != line_address(expected, probe))
        bench::expect_tags[key] = bench::channel_read(0, line_address(expected, probe));
      bench::take_metadata_from_fabric();
    end
  endtask

  // Each round writes flush and holds fab_out_ready low while partial lines
  // at indexes that the walker has passed queue their fill requests ahead of
  // the flush done. The fabric then takes the pile with mclk slowed, so that
  // the flush done retires behind the others while the flush write that the
  // fabric sends on taking it reaches the unit. The second flush evicts the
  // lines, which leaves the banks clean for the next round. Rounds vary the
  // size of the pile and the slow period.
  localparam logic [25:0] REPLY_PAGE   = LINK_PAGE + 26'(8 << 18);
  localparam int          FLUSH_ROUNDS = 12;

  task automatic link_flush_replies();
    string what;
    longint mark;
    real slow_ns;
    int pile;
    int waited;

    wait_fabric_idle(20000);
    flush(20000);
    for (int round = 0; round < FLUSH_ROUNDS; round++) begin
      pile = 1 + round % 8;
      slow_ns = mclk_period_ns * (1.0 + 0.75 * real'(round % 5));
      what = $sformatf("flush written on a flush done behind %0d fill requests, mclk at %0.2f ns",
                       pile, slow_ns);
      wait_fabric_idle(20000);
      mark = bench::flush_done_count;
      bench::flush_replies = 1;
      config_write(REGISTER_FLUSH, 64'd1);

      // fill requests wait at fab_out_, and the flush done joins them
      wait_mclk(150);
      bench::fabric_hold_ready = 1'b1;
      for (int n = 0; n < pile; n++)
        bench::queue_kind(0, REPLY_PAGE + 26'(round << 15) + 26'((n / 4) << 7) + 26'((n % 4) << 5)
                             + 26'(rand_range(0, 31)), rand_range(0, 6));
      wait_mclk(700);
      if (bench::flush_done_count != mark)
        bench::fail($sformatf("bench: %s: flush done left ahead of the held fill requests", what));

      // the pile taken with mclk slowed
      mclk_half_ns = slow_ns / 2.0;
      wait_mclk(2);
      bench::fabric_hold_ready = 1'b0;
      wait_mclk(30);
      mclk_half_ns = mclk_period_ns / 2.0;

      waited = 0;
      while (bench::flush_done_count < mark + 2 && waited < 6000) begin
        @(posedge fclk);
        waited++;
      end
      wait_fabric_idle(20000);
      wait_fclk(300);
      if (bench::flush_done_count != mark + 2)
        bench::fail($sformatf("%s: %0d flush done packets for the two flush writes", what,
                              bench::flush_done_count - mark));
    end
    bench::flush_replies = 0;
  endtask

  // frst_n alone while fab_out_ready is low and the outbound path is full,
  // so that LA's fill request is made before the reset and sent after it
  task automatic link_unsent_request();
    string what;
    logic [25:0] la;
    logic [25:0] lb;
    logic [25:0] dirty_lines [6];
    logic [25:0] new_lines [6];
    logic [63:0] header;
    logic [3:0] epoch;
    longint evictions;
    longint requests;
    int waited;
    bit done;

    what = "frst_n alone while a fill request waits to be sent";
    la = link_line(6, 0);
    lb = link_line(6, 1);
    for (int b = 1; b < 4; b++)
      for (int i = 0; i < 2; i++) begin
        dirty_lines[2 * (b - 1) + i] = LINK_PAGE + 26'(6 << 18) + 26'((48 + i) << 7) + 26'(b << 5);
        new_lines[2 * (b - 1) + i] = dirty_lines[2 * (b - 1) + i] + 26'h8000;
      end

    // dirty lines on two indexes of banks 1 to 3
    for (int n = 0; n < 6; n++)
      bench::queue_kind(0, dirty_lines[n] + 26'(n), n % 7);
    wait_request(what, dirty_lines[5], 0, header);
    epoch = header[10:7];
    wait_fabric_idle(20000);
    wait_mclk(100);

    // their evictions and the fill requests of the lines that displace
    // them fill the outbound path while the fabric takes nothing
    bench::fabric_hold_ready = 1'b1;
    for (int n = 0; n < 6; n++)
      bench::queue_kind(0, new_lines[n] + 26'(9 + n), (n + 3) % 7);
    wait_l2_idle(4000);
    wait_mclk(300);

    // LA's request is made behind them, and whole LB detaches LA
    bench::hold_fills = 1'b1;
    bench::queue_kind(0, la + 26'd5, 3);
    wait_l2_idle(4000);
    wait_mclk(100);
    bench::queue_sequential(0, lb, 32, 1'b1);
    wait_l2_idle(4000);
    wait_mclk(100);

    // frst_n for 10 cycles, and then the fabric takes packets again
    evictions = bench::evictions;
    requests = bench::fill_requests;
    fclk_reset(10);
    bench::fabric_hold_ready = 1'b0;
    waited = 0;
    while (bench::pending_fills.size() < 7 && waited < 4000) begin
      @(posedge fclk);
      waited++;
    end
    wait_fclk(200);
    bench::note($sformatf("%s: %0d evictions and %0d fill requests after the reset, epoch %0d before it",
                          what, bench::evictions - evictions, bench::fill_requests - requests, epoch));

    // the fabric took nothing before the reset, and the outbound FIFO holds eight
    if (bench::evictions - evictions + bench::fill_requests - requests <= 9)
      bench::fail($sformatf("bench: %s: too few packets waited for the request to wait outside the FIFO", what));
    if (owed_fills(la) == 0)
      bench::fail($sformatf("%s: line %h asked for no fill after the reset", what, la));
    foreach (bench::pending_fills[i])
      if (bench::pending_fills[i].header[10:7] != epoch + 4'd1)
        bench::fail($sformatf("%s: fill request %h left after the reset with epoch %0d, expected %0d", what,
                              bench::pending_fills[i].header, bench::pending_fills[i].header[10:7],
                              epoch + 4'd1));

    // the fabric answers every request
    bench::hold_fills = 1'b0;
    bench::release_all_fills();
    wait_line({what, ", once the fabric answered"}, la, 4000);
    link_flush(what, 10000, done);
    if (!done) begin
      bench::note("mrst_n frees the banks' waiting buffers");
      mclk_reset(16);
      wait_ready(3000);
      wait_fabric_idle(20000);
      bench::take_metadata_from_fabric();
    end
    check_line(what, la);
    check_line(what, lb);
    for (int n = 0; n < 6; n++) begin
      check_line(what, dirty_lines[n]);
      check_line(what, new_lines[n]);
    end
  endtask

  task automatic run_link_resets();
    link_detached_freset();
    link_stale_fill("mrst_n alone while a detached line waits for its fill", 1, 1, 1'b1);
    link_stale_fill("a fill owed through 16 back-to-back pulses of mrst_n alone", 2, 16, 1'b0);
    link_flush_mreset();
    link_writes_at_mreset();
    link_flush_replies();
    link_unsent_request();
    final_checks("link resets");
  endtask

  // ==========================================================================
  // Tag-line returns
  // ==========================================================================

  // block of the directed cases, whose tag line is 0x200_0091 under
  // UPPER_BASE
  localparam logic [25:0] RETURN_BLOCK = 26'h000_1234;

  // One raw block on slice 0 whose return is offered ten cycles after its
  // read is taken, in the given mode. The write-back must hold the line of
  // the transfer cycle with the block's tags merged in.
  task automatic return_case(string what, int mode, logic [15:0] tag);
    logic [25:0] line;
    longint key;
    longint reads;
    longint junk;
    int writebacks;
    int mark;

    mark = bench::error_count;
    line = line_address(bench::tag_base, RETURN_BLOCK);
    key = bench::block_key(0, line);
    reads = bench::tag_reads[0];
    writebacks = bench::line_writebacks.exists(key) ? bench::line_writebacks[key] : 0;
    junk = bench::junk_cycles[0];
    bench::return_mode[0] = mode;
    bench::queue_block(0, RETURN_BLOCK, rand512(), FULL_MASK, tag, 0);
    settle(4000);
    bench::return_mode[0] = RETURN_MODEL;

    if (bench::tag_reads[0] != reads + 1)
      bench::fail($sformatf("%s: %0d tag-line reads for one raw block", what, bench::tag_reads[0] - reads));
    if (!bench::line_writebacks.exists(key) || bench::line_writebacks[key] != writebacks + 1)
      bench::fail($sformatf("%s: tag line %h was not written back once", what, line));
    bench::check_tags(what);
    bench::note($sformatf("%s: ch_tret_ready first high in cycle %0d of the offer, other bits offered in %0d cycles, transfer in cycle %0d",
                          what, bench::ready_cycle[0], bench::junk_cycles[0] - junk, bench::offer_cycle[0]));
    // a wrong line is reported once, so that the next case judges only its own
    if (bench::error_count == mark)
      bench::note($sformatf("%s: passed", what));
    else
      bench::expect_tags[key] = bench::channel_read(0, line);
  endtask

  task automatic run_tag_return();
    config_write(REGISTER_TAG_BASE, 64'(UPPER_BASE));
    wait_mclk(CONFIG_CYCLES);
    bench::tag_base = UPPER_BASE;

    bench::return_latency_min = 10;
    bench::return_latency_max = 10;
    return_case("return held with other bits until ready", RETURN_HELD, 16'h3C5A);
    return_case("return withdrawn until after ready", RETURN_WITHHELD, 16'hA5C3);
    return_case("return offered only after ready", RETURN_LATE, 16'h0F96);

    // the same with the channel model's churn on every slice
    bench::return_latency_min = 10;
    bench::return_latency_max = 120;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 24; i++)
        bench::queue_block(s, PAGE2 + 26'(64 * i + s), rand512(),
                           chance(50) ? FULL_MASK : make_partial_mask() | 64'd1, 16'(rand64()),
                           chance(30) ? rand_range(1, 40) : 0);
    final_checks("tag-line returns");
  endtask

  // ==========================================================================
  // Configuration across mrst_n
  // ==========================================================================

  localparam int CONFIG_ROUNDS = 7;

  logic [25:0] stream_next [SLICES];

  task automatic queue_streams(int count);
    for (int s = 0; s < SLICES; s++) begin
      bench::queue_sequential(s, stream_next[s], count, 1'b0);
      stream_next[s] = stream_next[s] + 26'(count);
    end
  endtask

  // l2_ready of every slice rises within 32 cycles of the data beat of the
  // fabric's first base write after mrst_n, and the L2's block is taken in
  // that cycle
  task automatic check_enable_rise(string what);
    longint cycles;
    int waited;
    wait_mclk(1);
    waited = 0;
    while (!bench::base_written || !l2_first_seen_all()) begin
      @(posedge mclk);
      waited++;
      if (waited == 3000)
        stop($sformatf("%s: l2_ready did not rise within 3000 cycles (tag-region base written: %0d)", what,
                       bench::base_written));
    end
    for (int s = 0; s < SLICES; s++) begin
      cycles = l2_ready_mclk[s] - bench::base_written_mclk + 1;
      if (cycles < 1)
        bench::fail($sformatf("%s: slice %0d l2_ready rose %0d cycles before the data beat of the base write",
                              what, s, 1 - cycles));
      else if (cycles > CONFIG_CYCLES)
        bench::fail($sformatf("%s: slice %0d l2_ready rose %0d cycles after the data beat of the base write",
                              what, s, cycles));
      if (!l2_valid_at_ready[s])
        bench::fail($sformatf("%s: slice %0d offered no block in the first cycle in which l2_ready was high",
                              what, s));
    end
    bench::note($sformatf("%s: l2_ready high %0d, %0d, %0d and %0d cycles after the base write's data beat",
                          what, l2_ready_mclk[0] - bench::base_written_mclk + 1,
                          l2_ready_mclk[1] - bench::base_written_mclk + 1,
                          l2_ready_mclk[2] - bench::base_written_mclk + 1,
                          l2_ready_mclk[3] - bench::base_written_mclk + 1));
  endtask

  task automatic run_config_reset();
    int waited;
    int cycles;
    longint accepted;

    // power-up: both resets end and the fabric writes nothing for a while,
    // while every slice offers a sequential raw stream
    for (int s = 0; s < SLICES; s++)
      stream_next[s] = STREAM_INCOMPRESSIBLE;
    bench::hold_config = 1'b1;
    power_up();
    queue_streams(400);
    waited = 0;
    while (fab_in_ready !== 1'b1) begin
      @(posedge mclk);
      waited++;
      if (waited == 2 * WALK_CYCLES)
        stop("fab_in_ready did not rise after power-up");
    end
    wait_mclk(600);
    accepted = 0;
    for (int s = 0; s < SLICES; s++)
      accepted += bench::accepted_count[s];
    if (accepted != 0)
      bench::fail($sformatf("%0d blocks accepted after power-up before the fabric wrote the tag-region base",
                            accepted));
    bench::hold_config = 1'b0;
    check_enable_rise("power-up, base written 600 cycles after fab_in_ready rose");

    // mrst_n alone for 2 to 8 cycles in mid-stream; the fabric writes the
    // base and the enables again in the first cycle in which fab_in_ready
    // is high
    bench::rewrite_enables = 1'b1;
    for (int round = 0; round < CONFIG_ROUNDS; round++) begin
      cycles = 2 + round;
      queue_streams(300);
      wait_mclk(rand_range(60, 240));
      mclk_reset(cycles);
      check_enable_rise($sformatf("mrst_n for %0d cycles", cycles));
      if (!fab_mready_seen || !fab_in_valid_at_mready
          || fab_in_data_at_mready != bench::config_header(REGISTER_TAG_BASE))
        bench::fail($sformatf("mrst_n for %0d cycles: the base write's header was not offered in the first cycle in which fab_in_ready was high",
                              cycles));
      bench::take_metadata_from_fabric();
    end
    bench::rewrite_enables = 1'b0;
    final_checks("configuration across mrst_n");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  int    seed;
  int    latency;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    bench::clear_counts();
    $display("NOTE test %s seed %0d mclk period %0.3f ns", test_name, seed, mclk_period_ns);

    // +tret_latency=L offers every tag-line return from the Lth mclk edge
    // after the edge that took its read, with nothing changed while ready
    // is low, for latency sweeps of the workload
    if ($value$plusargs("tret_latency=%d", latency)) begin
      bench::fixed_latency = latency;
      bench::churn = CHURN_NONE;
      bench::note($sformatf("tag-line returns offered %0d cycles after their reads", latency));
    end

    // runs that measure figures keep every offer's valid, so that no
    // transfer moves
    if ((test_name == "workload" || test_name == "unaligned") && bench::churn > CHURN_DATA)
      bench::churn = CHURN_DATA;

    // the runs that start with the power-up case
    if (test_name == "resets" || test_name == "config_reset")
      bench::fabric_base = UPPER_BASE;

    check_vectors();
    if (test_name != "resets" && test_name != "config_reset")
      start_bench();
    case (test_name)
      "workload":  run_workload();
      "random":    run_random(500);
      "tagline": begin
        run_tagline();
        run_tag_return();
      end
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
        run_config_reset();
        run_mreset();
        run_freset();
      end
      "partial":   run_partial();
      "unaligned": run_unaligned();
      "entries": begin
        run_entries();
        run_entry_wrap();
        run_reopened_line();
        run_withdrawn_reads();
        run_full_list();
        run_replacement();
      end
      "detached":  run_detached();
      "link_resets": run_link_resets();
      "flush_traffic": run_flush_traffic();
      "tag_return":    run_tag_return();
      "config_reset":  run_config_reset();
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
