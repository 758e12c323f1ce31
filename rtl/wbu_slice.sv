// ============================================================================
// wbu_slice.sv
// One channel slice of the writeback unit
// ============================================================================

import wbu_pkg::*;

module wbu_slice (
  input  logic                     mclk,
  input  logic                     mrst_n,

  // L2 port
  input  logic                     l2_valid,
  output logic                     l2_ready,
  input  logic [DATA_WIDTH-1:0]    l2_data,
  input  logic [MASK_WIDTH-1:0]    l2_mask,
  input  logic [TAG_WIDTH-1:0]     l2_tag,
  input  logic [ADDR_WIDTH-1:0]    l2_addr,

  // channel write port
  output logic                     ch_wr_valid,
  input  logic                     ch_wr_ready,
  output logic [DATA_WIDTH-1:0]    ch_wr_data,
  output logic [MASK_WIDTH-1:0]    ch_wr_mask,
  output logic [ADDR_WIDTH-1:0]    ch_wr_addr,

  // tag-line read requests
  output logic                     ch_tr_valid,
  input  logic                     ch_tr_ready,
  output logic [ADDR_WIDTH-1:0]    ch_tr_addr,

  // tag-line returns
  input  logic                     ch_tret_valid,
  output logic                     ch_tret_ready,
  input  logic [DATA_WIDTH-1:0]    ch_tret_data,

  // mode link
  output logic                     md_valid,
  output logic [MD_WIDTH-1:0]      md_data,
  input  logic                     md_credit,
  output logic                     md_flushed,

  // configuration
  input  logic                     cfg_enable,
  input  logic [ADDR_WIDTH-1:0]    cfg_tag_base,
  input  logic                     cfg_flush,

  // scan
  input  logic                     scan_en,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  // ==========================================================================
  // Logic reset
  // ==========================================================================

  // The top's reset is synchronized again here, on the ungated clock, so
  // that it reaches only this synchronizer and may take up to a period to
  // cross the top. Its output asserts at once and forces the handshakes
  // low; the logic resets from a registered copy of it, one cycle late,
  // while the handshakes stay low.
  logic slice_rst_n;
  logic rst_n;

  wbu_reset_sync u_reset_sync (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .rst_n_out (slice_rst_n)
  );

  always_ff @(posedge mclk) begin
    rst_n <= slice_rst_n;
  end

  // Checks run only once every stage of the reset path is released. From a
  // random start the registered copy and the synchronizer can hold a high
  // start value at the first clock edge, when nothing has been reset yet.
  logic check_enable;

  assign check_enable = mrst_n & slice_rst_n & rst_n;

  // ==========================================================================
  // Ungated control
  // ==========================================================================

  // These registers run on mclk itself, so that a disabled slice still sees
  // cfg_enable rise and still answers cfg_flush. The slice leaves reset
  // disabled, because the top holds cfg_enable low through its tag walk.
  logic                  enable_q;
  logic [ADDR_WIDTH-1:0] tag_base_q;
  logic                  flush_q;
  logic                  drained_q;
  logic                  flushed_q;
  logic                  gate_enable;
  logic                  slice_idle;
  logic                  flush_done;

  always_ff @(posedge mclk) begin
    if (!slice_rst_n) begin
      enable_q  <= 1'b0;
      flush_q   <= 1'b0;
      drained_q <= 1'b0;
      flushed_q <= 1'b0;
    end else begin
      enable_q  <= cfg_enable;
      flush_q   <= cfg_flush;
      drained_q <= ~enable_q & slice_idle;
      flushed_q <= flush_done | (flush_q & ~gate_enable);
    end
  end

  always_ff @(posedge mclk) begin
    tag_base_q <= cfg_tag_base;
  end

  assign gate_enable = enable_q | ~drained_q | ~slice_rst_n | ~rst_n;
  assign md_flushed  = flushed_q;
  assign scan_out    = '0;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic clk;

  wbu_clock_gate u_clock_gate (
    .clk         (mclk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // ==========================================================================
  // S0: ingress
  // ==========================================================================

  logic                   accept;
  logic                   s0_valid;
  logic [DATA_WIDTH-1:0]  s0_data;
  logic [MASK_WIDTH-1:0]  s0_mask;
  logic [TAG_WIDTH-1:0]   s0_tag;
  logic [ADDR_WIDTH-1:0]  s0_addr;
  logic [ADDR_WIDTH-1:0]  s0_line;
  logic                   s4_valid;

  logic                   mode_credit_ok;
  logic                   queue_release;
  logic                   writeback_reserve;
  logic                   queue_room;
  logic                   update_release;
  logic                   update_taken;
  logic [$clog2(TAG_ENTRIES+1)-1:0] free_entries;
  logic                   writeback_slot_request;
  logic                   ingress_idle;

  wbu_ingress u_ingress (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .port_enable            (slice_rst_n),
    .check_enable           (check_enable),
    .l2_valid               (l2_valid),
    .l2_ready               (l2_ready),
    .l2_data                (l2_data),
    .l2_mask                (l2_mask),
    .l2_tag                 (l2_tag),
    .l2_addr                (l2_addr),
    .enable                 (enable_q),
    .tag_base               (tag_base_q),
    .accept                 (accept),
    .s0_valid               (s0_valid),
    .s0_data                (s0_data),
    .s0_mask                (s0_mask),
    .s0_tag                 (s0_tag),
    .s0_addr                (s0_addr),
    .s0_line                (s0_line),
    .s4_valid               (s4_valid),
    .mode_credit_ok         (mode_credit_ok),
    .queue_release          (queue_release),
    .writeback_reserve      (writeback_reserve),
    .queue_room             (queue_room),
    .update_release         (update_release),
    .update_taken           (update_taken),
    .free_entries           (free_entries),
    .writeback_slot_request (writeback_slot_request),
    .idle                   (ingress_idle)
  );

  // ==========================================================================
  // S1, S2: fit detector
  // ==========================================================================

  logic                   s2_valid;
  logic [DATA_WIDTH-1:0]  s2_data;
  logic [MASK_WIDTH-1:0]  s2_mask;
  logic [TAG_WIDTH-1:0]   s2_tag;
  logic [ADDR_WIDTH-1:0]  s2_addr;
  logic [ADDR_WIDTH-1:0]  s2_line;
  enc_t                   s2_code;
  mode_t                  s2_mode;

  wbu_fit_detect #(
    .SIDE_WIDTH (ADDR_WIDTH)
  ) u_fit_detect (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s0_valid),
    .in_data   (s0_data),
    .in_mask   (s0_mask),
    .in_tag    (s0_tag),
    .in_addr   (s0_addr),
    .in_side   (s0_line),
    .out_valid (s2_valid),
    .out_data  (s2_data),
    .out_mask  (s2_mask),
    .out_tag   (s2_tag),
    .out_addr  (s2_addr),
    .out_side  (s2_line),
    .out_code  (s2_code),
    .out_mode  (s2_mode)
  );

  // ==========================================================================
  // S3: packer
  // ==========================================================================

  logic                   s3_valid;
  logic [DATA_WIDTH-1:0]  s3_data;
  logic [MASK_WIDTH-1:0]  s3_mask;
  logic [ADDR_WIDTH-1:0]  s3_addr;
  logic                   s3_packed;
  logic                   s3_side;

  wbu_packer #(
    .SIDE_WIDTH (1)
  ) u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (s2_valid),
    .in_data    (s2_data),
    .in_mask    (s2_mask),
    .in_tag     (s2_tag),
    .in_addr    (s2_addr),
    .in_side    (1'b0),
    .in_code    (s2_code),
    .out_valid  (s3_valid),
    .out_data   (s3_data),
    .out_mask   (s3_mask),
    .out_addr   (s3_addr),
    .out_packed (s3_packed),
    .out_side   (s3_side)
  );

  // ==========================================================================
  // S4, S5: RS encoder
  // ==========================================================================

  logic                   s5_valid;
  logic [DATA_WIDTH-1:0]  s5_data;
  logic [MASK_WIDTH-1:0]  s5_mask;
  logic [ADDR_WIDTH-1:0]  s5_addr;

  wbu_rs_encode #(
    .SIDE_WIDTH (1)
  ) u_rs_encode (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (check_enable),
    .in_valid     (s3_valid),
    .in_data      (s3_data),
    .in_mask      (s3_mask),
    .in_addr      (s3_addr),
    .in_packed    (s3_packed),
    .in_side      (s3_side),
    .out_valid    (s5_valid),
    .out_data     (s5_data),
    .out_mask     (s5_mask),
    .out_addr     (s5_addr),
    .out_packed   (),
    .out_side     ()
  );

  // ==========================================================================
  // Raw tags at S2
  // ==========================================================================

  // Only granules that the mask writes take a new tag; a raw block that
  // writes no byte leaves the tag engine alone.
  logic [3:0] s2_granules;
  logic       update_valid;

  for (genvar g = 0; g < 4; g++) begin : g_granule
    assign s2_granules[g] = |s2_mask[16*g +: 16];
  end

  assign update_valid   = s2_valid & (s2_code == ENC_RAW) & (|s2_granules);
  assign update_release = s2_valid & ~update_valid;

  // ==========================================================================
  // Tag-region engine
  // ==========================================================================

  logic                   writeback_valid;
  logic [DATA_WIDTH-1:0]  writeback_data;
  logic [ADDR_WIDTH-1:0]  writeback_addr;
  logic                   writeback_accepted;
  logic                   engine_idle;

  wbu_tag_engine u_tag_engine (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .port_enable            (slice_rst_n),
    .check_enable           (check_enable),
    .update_valid           (update_valid),
    .update_line            (s2_line),
    .update_block           (s2_addr[4:0]),
    .update_tags            (s2_tag),
    .update_granules        (s2_granules),
    .update_taken           (update_taken),
    .free_entries           (free_entries),
    .drain                  (~enable_q),
    .queue_room             (queue_room),
    .slot_next              (~s4_valid),
    .writeback_reserve      (writeback_reserve),
    .writeback_slot_request (writeback_slot_request),
    .writeback_valid        (writeback_valid),
    .writeback_data         (writeback_data),
    .writeback_addr         (writeback_addr),
    .writeback_accepted     (writeback_accepted),
    .ch_tr_valid            (ch_tr_valid),
    .ch_tr_ready            (ch_tr_ready),
    .ch_tr_addr             (ch_tr_addr),
    .ch_tret_valid          (ch_tret_valid),
    .ch_tret_ready          (ch_tret_ready),
    .ch_tret_data           (ch_tret_data),
    .idle                   (engine_idle)
  );

  // ==========================================================================
  // Mode coalescer
  // ==========================================================================

  logic coalescer_idle;

  wbu_mode_coalescer u_mode_coalescer (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_enable  (slice_rst_n),
    .check_enable (check_enable),
    .accept       (accept),
    .accept_line  (l2_addr[ADDR_WIDTH-1:5]),
    .enable       (enable_q),
    .flush        (flush_q),
    .credit_ok    (mode_credit_ok),
    .s2_valid     (s2_valid),
    .s2_mode      (s2_mode),
    .s2_addr      (s2_addr),
    .md_valid     (md_valid),
    .md_data      (md_data),
    .md_credit    (md_credit),
    .flush_done   (flush_done),
    .idle         (coalescer_idle)
  );

  // ==========================================================================
  // S6 to S9: write data queue
  // ==========================================================================

  logic queue_idle;

  wbu_write_queue u_write_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .port_enable        (slice_rst_n),
    .check_enable       (check_enable),
    .block_valid        (s5_valid),
    .block_data         (s5_data),
    .block_mask         (s5_mask),
    .block_addr         (s5_addr),
    .writeback_valid    (writeback_valid),
    .writeback_data     (writeback_data),
    .writeback_addr     (writeback_addr),
    .ch_wr_valid        (ch_wr_valid),
    .ch_wr_ready        (ch_wr_ready),
    .ch_wr_data         (ch_wr_data),
    .ch_wr_mask         (ch_wr_mask),
    .ch_wr_addr         (ch_wr_addr),
    .entry_release      (queue_release),
    .writeback_accepted (writeback_accepted),
    .idle               (queue_idle)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  assign slice_idle = ingress_idle & engine_idle & coalescer_idle & queue_idle;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // the write-back slot relies on the encoder's S4 stage
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(writeback_valid && s5_valid));
    end
  end

endmodule
