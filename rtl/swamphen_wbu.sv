// ============================================================================
// swamphen_wbu.sv
// Writeback unit top: slices, metadata banks, fabric link
// ============================================================================

import wbu_pkg::*;

module swamphen_wbu (
  input  logic                         mclk,
  input  logic                         mrst_n,
  input  logic                         fclk,
  input  logic                         frst_n,

  // L2 slices
  input  logic [SLICES-1:0]            l2_valid,
  output logic [SLICES-1:0]            l2_ready,
  input  logic [SLICES*DATA_WIDTH-1:0] l2_data,
  input  logic [SLICES*MASK_WIDTH-1:0] l2_mask,
  input  logic [SLICES*TAG_WIDTH-1:0]  l2_tag,
  input  logic [SLICES*ADDR_WIDTH-1:0] l2_addr,

  // channel writes
  output logic [SLICES-1:0]            ch_wr_valid,
  input  logic [SLICES-1:0]            ch_wr_ready,
  output logic [SLICES*DATA_WIDTH-1:0] ch_wr_data,
  output logic [SLICES*MASK_WIDTH-1:0] ch_wr_mask,
  output logic [SLICES*ADDR_WIDTH-1:0] ch_wr_addr,

  // tag-line reads and returns
  output logic [SLICES-1:0]            ch_tr_valid,
  input  logic [SLICES-1:0]            ch_tr_ready,
  output logic [SLICES*ADDR_WIDTH-1:0] ch_tr_addr,
  input  logic [SLICES-1:0]            ch_tret_valid,
  output logic [SLICES-1:0]            ch_tret_ready,
  input  logic [SLICES*DATA_WIDTH-1:0] ch_tret_data,

  // fabric port
  input  logic                         fab_in_valid,
  output logic                         fab_in_ready,
  input  logic [BEAT_WIDTH-1:0]        fab_in_data,
  output logic                         fab_out_valid,
  input  logic                         fab_out_ready,
  output logic [BEAT_WIDTH-1:0]        fab_out_data,

  // scan
  input  logic                         scan_en,
  input  logic [SCAN_WIDTH-1:0]        scan_in,
  output logic [SCAN_WIDTH-1:0]        scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic m_rst_n;
  logic f_rst_n;

  wbu_reset_sync u_mclk_reset_sync (
    .clk       (mclk),
    .rst_n_in  (mrst_n),
    .rst_n_out (m_rst_n)
  );

  wbu_reset_sync u_fclk_reset_sync (
    .clk       (fclk),
    .rst_n_in  (frst_n),
    .rst_n_out (f_rst_n)
  );

  // The top's logic resets from registered copies, a cycle after the
  // synchronizers assert, so that no FIFO pointer, FIFO word or handshake
  // register sees an asynchronous assertion through logic. The synchronizer
  // outputs go only to the slices, which register them again, to the
  // fabric port's ready and valid, which they force low at once, and to the
  // synchronizer that carries the fclk reset onto mclk.
  logic m_logic_rst_n;
  logic f_logic_rst_n;

  always_ff @(posedge mclk) begin
    m_logic_rst_n <= m_rst_n;
  end

  always_ff @(posedge fclk) begin
    f_logic_rst_n <= f_rst_n;
  end

  // Checks run only once every stage of the reset path is released, since
  // the registered copies start from any value before the first clock edge.
  logic m_check_enable;
  logic f_check_enable;

  assign m_check_enable = mrst_n & m_rst_n & m_logic_rst_n;
  assign f_check_enable = frst_n & f_rst_n & f_logic_rst_n;

  // The fabric link restarts its epoch only while both domains are in
  // reset, so the mclk side sees the fclk reset as a synchronized level.
  logic fclk_in_reset;

  wbu_sync u_sync_fclk_reset (
    .clk (mclk),
    .d   (!f_rst_n),
    .q   (fclk_in_reset)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The slices' chains pass straight through. The top's own chains are
  // stitched in the layout, which joins bits 64 to 71 to them.
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  assign scan_out = {{TOP_CHAINS{1'b0}}, slice_scan_out};

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [SLICES-1:0]                md_valid;
  logic [SLICES-1:0][MD_WIDTH-1:0]  md_data;
  logic [SLICES-1:0]                md_credit;
  logic [SLICES-1:0]                md_flushed;
  logic [SLICES-1:0]                cfg_enable;
  logic [ADDR_WIDTH-1:0]            cfg_tag_base;
  logic                             cfg_flush;

  wbu_slice u_slice0 (
    .mclk          (mclk),
    .mrst_n        (m_rst_n),
    .l2_valid      (l2_valid[0]),
    .l2_ready      (l2_ready[0]),
    .l2_data       (l2_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .l2_mask       (l2_mask[0*MASK_WIDTH +: MASK_WIDTH]),
    .l2_tag        (l2_tag[0*TAG_WIDTH +: TAG_WIDTH]),
    .l2_addr       (l2_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_wr_valid   (ch_wr_valid[0]),
    .ch_wr_ready   (ch_wr_ready[0]),
    .ch_wr_data    (ch_wr_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .ch_wr_mask    (ch_wr_mask[0*MASK_WIDTH +: MASK_WIDTH]),
    .ch_wr_addr    (ch_wr_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tr_valid   (ch_tr_valid[0]),
    .ch_tr_ready   (ch_tr_ready[0]),
    .ch_tr_addr    (ch_tr_addr[0*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tret_valid (ch_tret_valid[0]),
    .ch_tret_ready (ch_tret_ready[0]),
    .ch_tret_data  (ch_tret_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .md_valid      (md_valid[0]),
    .md_data       (md_data[0]),
    .md_credit     (md_credit[0]),
    .md_flushed    (md_flushed[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_tag_base  (cfg_tag_base),
    .cfg_flush     (cfg_flush),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[0])
  );

  wbu_slice u_slice1 (
    .mclk          (mclk),
    .mrst_n        (m_rst_n),
    .l2_valid      (l2_valid[1]),
    .l2_ready      (l2_ready[1]),
    .l2_data       (l2_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .l2_mask       (l2_mask[1*MASK_WIDTH +: MASK_WIDTH]),
    .l2_tag        (l2_tag[1*TAG_WIDTH +: TAG_WIDTH]),
    .l2_addr       (l2_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_wr_valid   (ch_wr_valid[1]),
    .ch_wr_ready   (ch_wr_ready[1]),
    .ch_wr_data    (ch_wr_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .ch_wr_mask    (ch_wr_mask[1*MASK_WIDTH +: MASK_WIDTH]),
    .ch_wr_addr    (ch_wr_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tr_valid   (ch_tr_valid[1]),
    .ch_tr_ready   (ch_tr_ready[1]),
    .ch_tr_addr    (ch_tr_addr[1*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tret_valid (ch_tret_valid[1]),
    .ch_tret_ready (ch_tret_ready[1]),
    .ch_tret_data  (ch_tret_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .md_valid      (md_valid[1]),
    .md_data       (md_data[1]),
    .md_credit     (md_credit[1]),
    .md_flushed    (md_flushed[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_tag_base  (cfg_tag_base),
    .cfg_flush     (cfg_flush),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[1])
  );

  wbu_slice u_slice2 (
    .mclk          (mclk),
    .mrst_n        (m_rst_n),
    .l2_valid      (l2_valid[2]),
    .l2_ready      (l2_ready[2]),
    .l2_data       (l2_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .l2_mask       (l2_mask[2*MASK_WIDTH +: MASK_WIDTH]),
    .l2_tag        (l2_tag[2*TAG_WIDTH +: TAG_WIDTH]),
    .l2_addr       (l2_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_wr_valid   (ch_wr_valid[2]),
    .ch_wr_ready   (ch_wr_ready[2]),
    .ch_wr_data    (ch_wr_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .ch_wr_mask    (ch_wr_mask[2*MASK_WIDTH +: MASK_WIDTH]),
    .ch_wr_addr    (ch_wr_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tr_valid   (ch_tr_valid[2]),
    .ch_tr_ready   (ch_tr_ready[2]),
    .ch_tr_addr    (ch_tr_addr[2*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tret_valid (ch_tret_valid[2]),
    .ch_tret_ready (ch_tret_ready[2]),
    .ch_tret_data  (ch_tret_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .md_valid      (md_valid[2]),
    .md_data       (md_data[2]),
    .md_credit     (md_credit[2]),
    .md_flushed    (md_flushed[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_tag_base  (cfg_tag_base),
    .cfg_flush     (cfg_flush),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[2])
  );

  wbu_slice u_slice3 (
    .mclk          (mclk),
    .mrst_n        (m_rst_n),
    .l2_valid      (l2_valid[3]),
    .l2_ready      (l2_ready[3]),
    .l2_data       (l2_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .l2_mask       (l2_mask[3*MASK_WIDTH +: MASK_WIDTH]),
    .l2_tag        (l2_tag[3*TAG_WIDTH +: TAG_WIDTH]),
    .l2_addr       (l2_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_wr_valid   (ch_wr_valid[3]),
    .ch_wr_ready   (ch_wr_ready[3]),
    .ch_wr_data    (ch_wr_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .ch_wr_mask    (ch_wr_mask[3*MASK_WIDTH +: MASK_WIDTH]),
    .ch_wr_addr    (ch_wr_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tr_valid   (ch_tr_valid[3]),
    .ch_tr_ready   (ch_tr_ready[3]),
    .ch_tr_addr    (ch_tr_addr[3*ADDR_WIDTH +: ADDR_WIDTH]),
    .ch_tret_valid (ch_tret_valid[3]),
    .ch_tret_ready (ch_tret_ready[3]),
    .ch_tret_data  (ch_tret_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .md_valid      (md_valid[3]),
    .md_data       (md_data[3]),
    .md_credit     (md_credit[3]),
    .md_flushed    (md_flushed[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_tag_base  (cfg_tag_base),
    .cfg_flush     (cfg_flush),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (slice_scan_out[3])
  );

  // ==========================================================================
  // Mode queues
  // ==========================================================================

  logic [SLICES-1:0]               head_valid;
  logic [SLICES-1:0][1:0]          head_bank;
  logic [SLICES-1:0][MD_WIDTH-1:0] head_data;
  logic [SLICES-1:0]               pop;
  logic [SLICES-1:0]               drain_request;
  logic [SLICES-1:0]               drain_done;

  wbu_md_queue #(
    .SLICE (0)
  ) u_md_queue0 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .md_valid      (md_valid[0]),
    .md_data       (md_data[0]),
    .md_credit     (md_credit[0]),
    .head_valid    (head_valid[0]),
    .head_bank     (head_bank[0]),
    .head_data     (head_data[0]),
    .pop           (pop[0]),
    .drain_request (drain_request[0]),
    .drain_done    (drain_done[0])
  );

  wbu_md_queue #(
    .SLICE (1)
  ) u_md_queue1 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .md_valid      (md_valid[1]),
    .md_data       (md_data[1]),
    .md_credit     (md_credit[1]),
    .head_valid    (head_valid[1]),
    .head_bank     (head_bank[1]),
    .head_data     (head_data[1]),
    .pop           (pop[1]),
    .drain_request (drain_request[1]),
    .drain_done    (drain_done[1])
  );

  wbu_md_queue #(
    .SLICE (2)
  ) u_md_queue2 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .md_valid      (md_valid[2]),
    .md_data       (md_data[2]),
    .md_credit     (md_credit[2]),
    .head_valid    (head_valid[2]),
    .head_bank     (head_bank[2]),
    .head_data     (head_data[2]),
    .pop           (pop[2]),
    .drain_request (drain_request[2]),
    .drain_done    (drain_done[2])
  );

  wbu_md_queue #(
    .SLICE (3)
  ) u_md_queue3 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .md_valid      (md_valid[3]),
    .md_data       (md_data[3]),
    .md_credit     (md_credit[3]),
    .head_valid    (head_valid[3]),
    .head_bank     (head_bank[3]),
    .head_data     (head_data[3]),
    .pop           (pop[3]),
    .drain_request (drain_request[3]),
    .drain_done    (drain_done[3])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [BANKS-1:0]       msg_valid;
  logic [BANKS-1:0][12:0] msg_tag;
  logic [BANKS-1:0][7:0]  msg_index;
  logic [BANKS-1:0][31:0] msg_mask;
  logic [BANKS-1:0][63:0] msg_modes;
  logic [BANKS-1:0]       msg_accept;

  wbu_crossbar u_crossbar (
    .clk        (mclk),
    .rst_n      (m_logic_rst_n),
    .head_valid (head_valid),
    .head_bank  (head_bank),
    .head_data  (head_data),
    .pop        (pop),
    .msg_valid  (msg_valid),
    .msg_tag    (msg_tag),
    .msg_index  (msg_index),
    .msg_mask   (msg_mask),
    .msg_modes  (msg_modes),
    .msg_accept (msg_accept)
  );

  // ==========================================================================
  // Metadata banks
  // ==========================================================================

  logic [BANKS-1:0]       bank_req_valid;
  logic [BANKS-1:0]       bank_req_kind;
  logic [BANKS-1:0]       bank_req_buffer;
  logic [BANKS-1:0][22:0] bank_req_key;
  logic [BANKS-1:0][63:0] bank_req_data;
  logic [BANKS-1:0]       sel_override;
  logic                   sel_kind;
  logic                   sel_buffer;
  logic [BANKS-1:0]       ack_valid;
  logic                   ack_kind;
  logic                   ack_buffer;
  logic [BANKS-1:0]       retire_valid;
  logic                   retire_kind;
  logic                   retire_buffer;
  logic                   link_reset;
  logic [BANKS-1:0]       fill_valid;
  logic                   fill_buffer;
  logic [22:0]            fill_key;
  logic [63:0]            fill_data;
  logic [BANKS-1:0]       bank_fill_ready;
  logic                   flush_mark;
  logic                   walk_start;
  logic [BANKS-1:0]       bank_fwait_busy;
  logic [BANKS-1:0]       bank_walk_done;
  logic [BANKS-1:0]       bank_ready;

  wbu_meta_bank #(
    .BANK (0)
  ) u_meta_bank0 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .msg_valid     (msg_valid[0]),
    .msg_tag       (msg_tag[0]),
    .msg_index     (msg_index[0]),
    .msg_mask      (msg_mask[0]),
    .msg_modes     (msg_modes[0]),
    .msg_accept    (msg_accept[0]),
    .req_valid     (bank_req_valid[0]),
    .req_kind      (bank_req_kind[0]),
    .req_buffer    (bank_req_buffer[0]),
    .req_key       (bank_req_key[0]),
    .req_data      (bank_req_data[0]),
    .sel_override  (sel_override[0]),
    .sel_kind      (sel_kind),
    .sel_buffer    (sel_buffer),
    .ack_valid     (ack_valid[0]),
    .ack_kind      (ack_kind),
    .ack_buffer    (ack_buffer),
    .retire_valid  (retire_valid[0]),
    .retire_kind   (retire_kind),
    .retire_buffer (retire_buffer),
    .link_reset    (link_reset),
    .fill_valid    (fill_valid[0]),
    .fill_buffer   (fill_buffer),
    .fill_key      (fill_key),
    .fill_data     (fill_data),
    .fill_ready    (bank_fill_ready[0]),
    .flush_mark    (flush_mark),
    .walk_start    (walk_start),
    .fwait_busy    (bank_fwait_busy[0]),
    .walk_done     (bank_walk_done[0]),
    .ready         (bank_ready[0])
  );

  wbu_meta_bank #(
    .BANK (1)
  ) u_meta_bank1 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .msg_valid     (msg_valid[1]),
    .msg_tag       (msg_tag[1]),
    .msg_index     (msg_index[1]),
    .msg_mask      (msg_mask[1]),
    .msg_modes     (msg_modes[1]),
    .msg_accept    (msg_accept[1]),
    .req_valid     (bank_req_valid[1]),
    .req_kind      (bank_req_kind[1]),
    .req_buffer    (bank_req_buffer[1]),
    .req_key       (bank_req_key[1]),
    .req_data      (bank_req_data[1]),
    .sel_override  (sel_override[1]),
    .sel_kind      (sel_kind),
    .sel_buffer    (sel_buffer),
    .ack_valid     (ack_valid[1]),
    .ack_kind      (ack_kind),
    .ack_buffer    (ack_buffer),
    .retire_valid  (retire_valid[1]),
    .retire_kind   (retire_kind),
    .retire_buffer (retire_buffer),
    .link_reset    (link_reset),
    .fill_valid    (fill_valid[1]),
    .fill_buffer   (fill_buffer),
    .fill_key      (fill_key),
    .fill_data     (fill_data),
    .fill_ready    (bank_fill_ready[1]),
    .flush_mark    (flush_mark),
    .walk_start    (walk_start),
    .fwait_busy    (bank_fwait_busy[1]),
    .walk_done     (bank_walk_done[1]),
    .ready         (bank_ready[1])
  );

  wbu_meta_bank #(
    .BANK (2)
  ) u_meta_bank2 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .msg_valid     (msg_valid[2]),
    .msg_tag       (msg_tag[2]),
    .msg_index     (msg_index[2]),
    .msg_mask      (msg_mask[2]),
    .msg_modes     (msg_modes[2]),
    .msg_accept    (msg_accept[2]),
    .req_valid     (bank_req_valid[2]),
    .req_kind      (bank_req_kind[2]),
    .req_buffer    (bank_req_buffer[2]),
    .req_key       (bank_req_key[2]),
    .req_data      (bank_req_data[2]),
    .sel_override  (sel_override[2]),
    .sel_kind      (sel_kind),
    .sel_buffer    (sel_buffer),
    .ack_valid     (ack_valid[2]),
    .ack_kind      (ack_kind),
    .ack_buffer    (ack_buffer),
    .retire_valid  (retire_valid[2]),
    .retire_kind   (retire_kind),
    .retire_buffer (retire_buffer),
    .link_reset    (link_reset),
    .fill_valid    (fill_valid[2]),
    .fill_buffer   (fill_buffer),
    .fill_key      (fill_key),
    .fill_data     (fill_data),
    .fill_ready    (bank_fill_ready[2]),
    .flush_mark    (flush_mark),
    .walk_start    (walk_start),
    .fwait_busy    (bank_fwait_busy[2]),
    .walk_done     (bank_walk_done[2]),
    .ready         (bank_ready[2])
  );

  wbu_meta_bank #(
    .BANK (3)
  ) u_meta_bank3 (
    .clk           (mclk),
    .rst_n         (m_logic_rst_n),
    .check_enable  (m_check_enable),
    .msg_valid     (msg_valid[3]),
    .msg_tag       (msg_tag[3]),
    .msg_index     (msg_index[3]),
    .msg_mask      (msg_mask[3]),
    .msg_modes     (msg_modes[3]),
    .msg_accept    (msg_accept[3]),
    .req_valid     (bank_req_valid[3]),
    .req_kind      (bank_req_kind[3]),
    .req_buffer    (bank_req_buffer[3]),
    .req_key       (bank_req_key[3]),
    .req_data      (bank_req_data[3]),
    .sel_override  (sel_override[3]),
    .sel_kind      (sel_kind),
    .sel_buffer    (sel_buffer),
    .ack_valid     (ack_valid[3]),
    .ack_kind      (ack_kind),
    .ack_buffer    (ack_buffer),
    .retire_valid  (retire_valid[3]),
    .retire_kind   (retire_kind),
    .retire_buffer (retire_buffer),
    .link_reset    (link_reset),
    .fill_valid    (fill_valid[3]),
    .fill_buffer   (fill_buffer),
    .fill_key      (fill_key),
    .fill_data     (fill_data),
    .fill_ready    (bank_fill_ready[3]),
    .flush_mark    (flush_mark),
    .walk_start    (walk_start),
    .fwait_busy    (bank_fwait_busy[3]),
    .walk_done     (bank_walk_done[3]),
    .ready         (bank_ready[3])
  );

  // ==========================================================================
  // Configuration and flush
  // ==========================================================================

  logic        cfg_write_valid;
  logic [3:0]  cfg_write_register;
  logic [63:0] cfg_write_data;
  logic        done_request;
  logic        done_ack;
  logic        done_retired;
  logic        flush_owed;

  wbu_config u_config (
    .clk                (mclk),
    .rst_n              (m_logic_rst_n),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_register (cfg_write_register),
    .cfg_write_data     (cfg_write_data),
    .cfg_enable         (cfg_enable),
    .cfg_tag_base       (cfg_tag_base),
    .cfg_flush          (cfg_flush),
    .md_flushed         (md_flushed),
    .drain_request      (drain_request),
    .drain_done         (drain_done),
    .bank_ready         (bank_ready),
    .bank_msg_valid     (msg_valid),
    .bank_msg_accept    (msg_accept),
    .flush_mark         (flush_mark),
    .walk_start         (walk_start),
    .bank_fwait_busy    (bank_fwait_busy),
    .bank_walk_done     (bank_walk_done),
    .done_request       (done_request),
    .done_ack           (done_ack),
    .done_retired       (done_retired),
    .flush_owed         (flush_owed)
  );

  // ==========================================================================
  // Fabric link and port
  // ==========================================================================

  logic                  out_valid;
  logic                  out_ready;
  logic                  out_beats;
  logic [BEAT_WIDTH-1:0] out_beat0;
  logic [BEAT_WIDTH-1:0] out_beat1;
  logic                  out_retire;
  logic                  in_valid;
  logic                  in_ready;
  logic                  in_beats;
  logic [BEAT_WIDTH-1:0] in_beat0;
  logic [BEAT_WIDTH-1:0] in_beat1;
  logic                  fclk_reset_event;
  logic                  m_link_ready;

  wbu_fabric_link u_fabric_link (
    .clk                (mclk),
    .rst_n              (m_logic_rst_n),
    .check_enable       (m_check_enable),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_beats          (out_beats),
    .out_beat0          (out_beat0),
    .out_beat1          (out_beat1),
    .out_retire         (out_retire),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_beats           (in_beats),
    .in_beat0           (in_beat0),
    .in_beat1           (in_beat1),
    .fclk_reset_event   (fclk_reset_event),
    .fclk_in_reset      (fclk_in_reset),
    .bank_req_valid     (bank_req_valid),
    .bank_req_kind      (bank_req_kind),
    .bank_req_buffer    (bank_req_buffer),
    .bank_req_key       (bank_req_key),
    .bank_req_data      (bank_req_data),
    .sel_override       (sel_override),
    .sel_kind           (sel_kind),
    .sel_buffer         (sel_buffer),
    .ack_valid          (ack_valid),
    .ack_kind           (ack_kind),
    .ack_buffer         (ack_buffer),
    .retire_valid       (retire_valid),
    .retire_kind        (retire_kind),
    .retire_buffer      (retire_buffer),
    .link_reset         (link_reset),
    .fill_valid         (fill_valid),
    .fill_buffer        (fill_buffer),
    .fill_key           (fill_key),
    .fill_data          (fill_data),
    .bank_fill_ready    (bank_fill_ready),
    .done_request       (done_request),
    .done_ack           (done_ack),
    .done_retired       (done_retired),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_register (cfg_write_register),
    .cfg_write_data     (cfg_write_data)
  );

  // the banks' tag walk must end before the fabric may send
  assign m_link_ready = &bank_ready;

  wbu_fabric_port u_fabric_port (
    .mclk             (mclk),
    .m_rst_n          (m_logic_rst_n),
    .fclk             (fclk),
    .f_rst_n          (f_logic_rst_n),
    .f_port_rst_n     (f_rst_n),
    .f_check_enable   (f_check_enable),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_beats        (out_beats),
    .out_beat0        (out_beat0),
    .out_beat1        (out_beat1),
    .out_retire       (out_retire),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_beats         (in_beats),
    .in_beat0         (in_beat0),
    .in_beat1         (in_beat1),
    .fclk_reset_event (fclk_reset_event),
    .m_link_ready     (m_link_ready),
    .flush_owed       (flush_owed),
    .fab_in_valid     (fab_in_valid),
    .fab_in_ready     (fab_in_ready),
    .fab_in_data      (fab_in_data),
    .fab_out_valid    (fab_out_valid),
    .fab_out_ready    (fab_out_ready),
    .fab_out_data     (fab_out_data)
  );

endmodule
