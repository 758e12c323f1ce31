// ============================================================================
// wbu_meta_bank.sv
// Mode-metadata bank: open word, miss buffers, walks
// ============================================================================

import wbu_pkg::*;

module wbu_meta_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        check_enable,

  // message from the crossbar register
  input  logic        msg_valid,
  input  logic [12:0] msg_tag,
  input  logic [7:0]  msg_index,
  input  logic [31:0] msg_mask,
  input  logic [63:0] msg_modes,
  output logic        msg_accept,

  // outbound packets: kind 0 fill request, 1 eviction
  output logic        req_valid,
  output logic        req_kind,
  output logic        req_buffer,
  output logic [22:0] req_key,
  output logic [63:0] req_data,
  input  logic        sel_override,
  input  logic        sel_kind,
  input  logic        sel_buffer,
  input  logic        ack_valid,
  input  logic        ack_kind,
  input  logic        ack_buffer,
  input  logic        retire_valid,
  input  logic        retire_kind,
  input  logic        retire_buffer,
  input  logic        link_reset,

  // fills, epoch already checked
  input  logic        fill_valid,
  input  logic        fill_buffer,
  input  logic [22:0] fill_key,
  input  logic [63:0] fill_data,
  output logic        fill_ready,

  // flush
  input  logic        flush_mark,
  input  logic        walk_start,
  output logic        fwait_busy,
  output logic        walk_done,

  output logic        ready
);

  localparam logic KIND_FILL_REQUEST = 1'b0;
  localparam logic KIND_EVICTION     = 1'b1;

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_WAIT,
    LINE_INSTALL
  } line_state_t;

  typedef enum logic [1:0] {
    REQ_NONE,
    REQ_NEED,
    REQ_SENT
  } req_state_t;

  typedef enum logic [1:0] {
    EVICT_NONE,
    EVICT_NEED,
    EVICT_SENT,
    EVICT_CLEAN
  } evict_state_t;

  function automatic logic [63:0] merge_modes(
    input logic [31:0] mask,
    input logic [63:0] new_modes,
    input logic [63:0] old_modes
  );
    for (int j = 0; j < 32; j++) begin
      merge_modes[2*j +: 2] = mask[j] ? new_modes[2*j +: 2] : old_modes[2*j +: 2];
    end
  endfunction

  function automatic logic [31:0] tag_word(
    input logic [12:0] tag,
    input logic        fill_pending,
    input logic        dirty
  );
    tag_word = {16'b0, fill_pending, dirty, 1'b1, tag};
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // reset walk
  logic        init_active;
  logic [7:0]  init_index;

  // open word and write-back register
  logic        ow_valid;
  logic        ow_reading;
  logic [12:0] ow_tag;
  logic [7:0]  ow_index;
  logic [63:0] ow_data;
  logic [31:0] ow_mask;
  logic        wb_valid;
  logic [12:0] wb_tag;
  logic [7:0]  wb_index;
  logic [63:0] wb_data;

  // tag write of a miss, to the open word's tag and index
  logic        tw_valid;
  logic        tw_fill;

  // miss buffers
  line_state_t  line_state  [2];
  req_state_t   req_state   [2];
  evict_state_t evict_state [2];
  logic [1:0]   expect_fill;
  logic [1:0]   detached;
  logic [1:0]   walker_owned;
  logic [1:0]   touched;
  logic [1:0]   fwait;
  logic         evict_older;
  logic [12:0]  mb_tag         [2];
  logic [7:0]   mb_index       [2];
  logic [31:0]  mb_mask        [2];
  logic [63:0]  mb_modes       [2];
  logic [12:0]  mb_victim_tag  [2];
  logic [63:0]  mb_victim_data [2];

  // flush walk
  logic        fw_active;
  logic        fw_reading;
  logic        fw_scanned;
  logic [7:0]  fw_index;

  // macros
  logic        data_ce;
  logic        data_we;
  logic [7:0]  data_addr;
  logic [63:0] data_wdata;
  logic [63:0] data_rdata;
  logic        tag_ce;
  logic        tag_we;
  logic [7:0]  tag_addr;
  logic [31:0] tag_wdata;
  logic [31:0] tag_rdata;

  assign ready = !init_active;

  // ==========================================================================
  // Miss buffer status
  // ==========================================================================

  logic [1:0] busy;
  logic [1:0] line_busy;
  logic [1:0] line_wait;
  logic       free_any;
  logic       free_pick;
  logic       walker_owed;
  logic       walker_had_last;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      line_busy[k] = line_state[k] != LINE_IDLE;
      line_wait[k] = line_state[k] == LINE_WAIT;
      busy[k]      = line_busy[k] || req_state[k] != REQ_NONE || expect_fill[k] || evict_state[k] != EVICT_NONE;
    end
  end

  assign free_any  = !(busy[0] && busy[1]);
  assign free_pick = !busy[0] ? 1'b0 : 1'b1;

  // ==========================================================================
  // Message decode
  // ==========================================================================

  logic       ow_match;
  logic [1:0] mb_index_hit;
  logic [1:0] mb_key_hit;
  logic [1:0] merge_buffer;
  logic       fill_at_index;
  logic       detach_install;

  assign ow_match = ow_valid && msg_tag == ow_tag && msg_index == ow_index;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      mb_index_hit[k] = line_busy[k] && msg_index == mb_index[k];
      mb_key_hit[k]   = mb_index_hit[k] && msg_tag == mb_tag[k];
      merge_buffer[k] = msg_valid && !init_active && mb_key_hit[k] && line_state[k] == LINE_WAIT;
    end
  end

  // A full-mask message at an index whose line waits for its fill with
  // another key detaches that line and has no victim, so it needs no buffer.
  assign detach_install = &msg_mask && |(mb_index_hit & ~mb_key_hit & line_wait & ~detached);

  // A fill about to be installed at the message's index goes first, so that
  // the read sees the installed line as its victim.
  assign fill_at_index = fill_valid && line_state[fill_buffer] == LINE_WAIT && !detached[fill_buffer]
                      && mb_index[fill_buffer] == msg_index;

  // open-word bypass
  logic bypass;
  logic force_out;
  logic msg_read_request;

  assign bypass = msg_valid && !init_active && ow_match;

  // The walker moves the open word out before it reads that index. It waits
  // while a message merges into the word, which keeps it off the merge path.
  assign force_out = fw_active && !fw_reading && ow_valid && !ow_reading && ow_index == fw_index && !wb_valid
                  && !bypass;

  // A read needs an empty write-back register, no read in flight and a free
  // miss buffer, so that the displaced word and the resolving read's buffer
  // are never claimed twice. A key hit never reads: it merges into a waiting
  // buffer, or waits while that buffer installs. Another key's line waiting
  // for its fill does not hold the index, because the read detaches it.
  // No message reads while the walker is owed a buffer.
  assign msg_read_request = msg_valid && !init_active && !ow_match && mb_key_hit == 2'b00 && !fill_at_index
                         && !ow_reading && !fw_reading && !wb_valid && (free_any || detach_install) && !force_out
                         && !walker_owed;

  // ==========================================================================
  // Macro port arbitration
  // ==========================================================================

  logic [1:0] install_request;
  logic [1:0] clean_request;
  logic       install_pick;
  logic       clean_pick;
  logic       fw_read_request;
  logic       grant_tw;
  logic       grant_install;
  logic       grant_clean;
  logic       grant_wb;
  logic       grant_fw;
  logic       grant_msg;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      install_request[k] = line_state[k] == LINE_INSTALL;
      clean_request[k]   = evict_state[k] == EVICT_CLEAN && !touched[k];
    end
  end

  assign install_pick = !install_request[0];
  assign clean_pick   = !clean_request[0];

  // The walker reads without a free buffer, because most lines need none.
  // A dirty line found with every buffer busy is read again later.
  assign fw_read_request = fw_active && !fw_reading && !ow_reading
                        && !(ow_valid && ow_index == fw_index) && !(wb_valid && wb_index == fw_index);

  // reset walk, miss tag, install, clean mark, write-back, then the walker
  // and messages by turns, so that traffic goes on during a flush
  logic port_read_free;
  logic walker_turn;

  assign grant_tw       = !init_active && tw_valid;
  assign grant_install  = !init_active && !tw_valid && |install_request;
  assign grant_clean    = !init_active && !tw_valid && !(|install_request) && |clean_request;
  assign grant_wb       = !init_active && !tw_valid && !(|install_request) && !(|clean_request) && wb_valid;
  assign port_read_free = !init_active && !tw_valid && !(|install_request) && !(|clean_request) && !wb_valid;
  assign grant_fw       = port_read_free && fw_read_request && (walker_turn || !msg_read_request);
  assign grant_msg      = port_read_free && msg_read_request && !(walker_turn && fw_read_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_turn <= 1'b0;
    end else if (grant_fw) begin
      walker_turn <= 1'b0;
    end else if (grant_msg) begin
      walker_turn <= 1'b1;
    end
  end

  assign msg_accept = bypass || |merge_buffer || grant_msg;

  // one-hot selects into the macro inputs
  always_comb begin
    data_ce    = grant_install || grant_wb || grant_fw || grant_msg;
    data_we    = grant_install || grant_wb;
    data_addr  = {8{grant_install}} & mb_index[install_pick]
               | {8{grant_wb}} & wb_index
               | {8{grant_fw}} & fw_index
               | {8{grant_msg}} & msg_index;
    data_wdata = grant_install ? mb_modes[install_pick] : wb_data;
    tag_ce     = init_active || grant_tw || grant_install || grant_clean || grant_wb || grant_fw || grant_msg;
    tag_we     = init_active || grant_tw || grant_install || grant_clean || grant_wb;
    tag_addr   = {8{init_active}} & init_index
               | {8{grant_tw}} & ow_index
               | {8{grant_install}} & mb_index[install_pick]
               | {8{grant_clean}} & mb_index[clean_pick]
               | {8{grant_wb}} & wb_index
               | {8{grant_fw}} & fw_index
               | {8{grant_msg}} & msg_index;
    tag_wdata  = {32{grant_tw}} & tag_word(ow_tag, tw_fill, 1'b1)
               | {32{grant_install}} & tag_word(mb_tag[install_pick], 1'b0, 1'b1)
               | {32{grant_clean}} & tag_word(mb_victim_tag[clean_pick], 1'b0, 1'b0)
               | {32{grant_wb}} & tag_word(wb_tag, 1'b0, 1'b1);
  end

  wbu_sram_256x64 u_data_sram (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  wbu_sram_256x32 u_tag_sram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // ==========================================================================
  // Read resolution
  // ==========================================================================

  logic        stored_valid;
  logic        victim_from_wb;
  logic        hit;
  logic        line_full;
  logic        miss;
  logic        miss_partial;
  logic        victim_dirty;
  logic [12:0] victim_tag;
  logic [63:0] victim_data;
  logic [63:0] pending_modes;
  logic [31:0] pending_mask;
  logic        allocate_message;
  logic        allocate_walker;
  logic        walk_retry;
  logic        allocate;
  logic        allocate_evict;

  // A fill-pending entry belongs to a locked index and is never a victim.
  assign stored_valid   = tag_rdata[META_VALID_BIT] && !tag_rdata[META_FILL_BIT];
  assign victim_from_wb = wb_valid && wb_index == ow_index;
  assign hit            = stored_valid && tag_rdata[12:0] == ow_tag && !victim_from_wb;
  assign line_full      = &ow_mask;
  assign miss           = ow_reading && !hit;
  assign miss_partial   = miss && !line_full;
  assign victim_dirty   = victim_from_wb || stored_valid && tag_rdata[META_DIRTY_BIT];
  assign victim_tag     = victim_from_wb ? wb_tag : tag_rdata[12:0];
  assign victim_data    = victim_from_wb ? wb_data : data_rdata;

  // a message for the resolving word joins it in the same cycle
  assign pending_modes = bypass ? merge_modes(msg_mask, msg_modes, ow_data) : ow_data;
  assign pending_mask  = bypass ? ow_mask | msg_mask : ow_mask;

  assign allocate_message = miss_partial || miss && victim_dirty;
  assign allocate_walker  = fw_reading && stored_valid && tag_rdata[META_DIRTY_BIT] && free_any;
  assign walk_retry       = fw_reading && stored_valid && tag_rdata[META_DIRTY_BIT] && !free_any;
  assign allocate         = allocate_message || allocate_walker;
  assign allocate_evict   = allocate_walker || miss && victim_dirty;

  // A walker refused a buffer is owed the next one that frees, unless it
  // took the last one, so that the walker and the messages take buffers by
  // turns. Turns on the read port alone are not enough, because a freed
  // buffer then always goes to the partial message that waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_owed     <= 1'b0;
      walker_had_last <= 1'b0;
    end else begin
      if (fw_reading) begin
        walker_owed <= walk_retry && (walker_owed || !walker_had_last);
      end
      if (allocate) begin
        walker_had_last <= allocate_walker;
      end
    end
  end

  // ==========================================================================
  // Open word and write-back register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ow_valid   <= 1'b0;
      ow_reading <= 1'b0;
    end else if (grant_msg) begin
      ow_valid   <= 1'b1;
      ow_reading <= 1'b1;
    end else if (force_out) begin
      ow_valid <= 1'b0;
    end else if (ow_reading) begin
      ow_reading <= 1'b0;
      if (miss_partial) begin
        ow_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_msg) begin
      ow_tag   <= msg_tag;
      ow_index <= msg_index;
      ow_data  <= msg_modes;
      ow_mask  <= msg_mask;
    end else if (ow_reading) begin
      ow_data <= hit ? merge_modes(pending_mask, pending_modes, data_rdata) : pending_modes;
      ow_mask <= '1;
    end else if (bypass) begin
      ow_data <= pending_modes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (grant_msg && ow_valid || force_out) begin
      wb_valid <= 1'b1;
    end else if (grant_wb || ow_reading && victim_from_wb) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_msg && ow_valid || force_out) begin
      wb_tag   <= ow_tag;
      wb_index <= ow_index;
      wb_data  <= ow_data;
    end
  end

  // The new tag goes in the cycle after the miss, ahead of any other access.
  // No read is granted before it, so the open word's tag and index stay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
    end else if (miss) begin
      tw_valid <= 1'b1;
    end else if (grant_tw) begin
      tw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss) begin
      tw_fill <= !line_full;
    end
  end

  // ==========================================================================
  // Miss buffers
  // ==========================================================================

  logic [1:0] fill_key_hit;
  logic [1:0] fill_take;
  logic [1:0] detach_here;
  logic [1:0] detach_evict;
  logic [63:0] fill_merged [2];
  logic [1:0] retire_fill;
  logic [1:0] retire_evict;
  logic [1:0] ack_fill;
  logic [1:0] ack_evict;
  logic [1:0] allocate_here;
  logic [1:0] written_here;
  logic       written_walked;

  // Every tag write but the reset walk counts as a change for the walker,
  // compared source by source to keep the port multiplexer off the path.
  function automatic logic written_at(input logic [7:0] index);
    written_at = grant_tw && ow_index == index
              || grant_install && mb_index[install_pick] == index
              || grant_clean && mb_index[clean_pick] == index
              || grant_wb && wb_index == index;
  endfunction

  always_comb begin
    written_walked = written_at(fw_index);
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fill_key_hit[k]  = fill_key[22:10] == mb_tag[k] && fill_key[9:2] == mb_index[k]
                      && fill_key[1:0] == (2'(BANK) ^ fill_key[22:21]);
      fill_take[k]     = fill_valid && fill_ready && fill_buffer == 1'(k) && expect_fill[k] && fill_key_hit[k];
      fill_merged[k]   = merge_modes(mb_mask[k], mb_modes[k], fill_data);
      detach_here[k]   = miss && line_state[k] == LINE_WAIT && !detached[k] && mb_index[k] == ow_index;
      detach_evict[k]  = fill_take[k] && detached[k];
      retire_fill[k]   = retire_valid && retire_buffer == 1'(k) && retire_kind == KIND_FILL_REQUEST;
      retire_evict[k]  = retire_valid && retire_buffer == 1'(k) && retire_kind == KIND_EVICTION;
      ack_fill[k]      = ack_valid && ack_buffer == 1'(k) && ack_kind == KIND_FILL_REQUEST;
      ack_evict[k]     = ack_valid && ack_buffer == 1'(k) && ack_kind == KIND_EVICTION;
      allocate_here[k] = allocate && free_pick == 1'(k);
      written_here[k]  = written_at(mb_index[k]) && !(grant_clean && clean_pick == 1'(k));
    end
  end

  // A message merging into the buffer goes first. A fill waits while a read
  // of its index resolves, which detaches the buffer, and a detached buffer
  // takes its fill only once its victim slot is free for the eviction.
  assign fill_ready = !merge_buffer[fill_buffer]
                   && !(ow_reading && ow_index == mb_index[fill_buffer] && !detached[fill_buffer])
                   && !(detached[fill_buffer] && evict_state[fill_buffer] != EVICT_NONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        line_state[k]  <= LINE_IDLE;
        req_state[k]   <= REQ_NONE;
        evict_state[k] <= EVICT_NONE;
      end
      expect_fill  <= '0;
      detached     <= '0;
      walker_owned <= '0;
      touched      <= '0;
      fwait        <= '0;
      evict_older  <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin

        // line part
        if (allocate_here[k] && allocate_message && miss_partial) begin
          line_state[k] <= LINE_WAIT;
        end else if (fill_take[k] && line_state[k] == LINE_WAIT) begin
          line_state[k] <= detached[k] ? LINE_IDLE : LINE_INSTALL;
        end else if (grant_install && install_pick == 1'(k)) begin
          line_state[k] <= LINE_IDLE;
        end

        // fill request; after a link reset a waiting line asks again
        if (allocate_here[k] && allocate_message && miss_partial) begin
          req_state[k] <= REQ_NEED;
        end else if (ack_fill[k]) begin
          req_state[k] <= REQ_SENT;
        end else if (link_reset && line_state[k] == LINE_WAIT && !fill_take[k]
                     && (req_state[k] == REQ_NONE || retire_fill[k])) begin
          req_state[k] <= REQ_NEED;
        end else if (retire_fill[k]) begin
          req_state[k] <= REQ_NONE;
        end

        // a line still waiting after a link reset asks again and expects anew
        if (ack_fill[k]) begin
          expect_fill[k] <= 1'b1;
        end else if (fill_take[k]) begin
          expect_fill[k] <= 1'b0;
        end

        // A read of another key at the index takes the line out of the
        // array. The buffer keeps waiting, and its fill becomes an eviction.
        if (allocate_here[k] || fill_take[k]) begin
          detached[k] <= 1'b0;
        end else if (detach_here[k]) begin
          detached[k] <= 1'b1;
        end

        // eviction
        if (allocate_here[k] && allocate_evict || detach_evict[k]) begin
          evict_state[k] <= EVICT_NEED;
        end else if (ack_evict[k]) begin
          evict_state[k] <= EVICT_SENT;
        end else if (retire_evict[k]) begin
          evict_state[k] <= walker_owned[k] && !touched[k] && !written_here[k] ? EVICT_CLEAN : EVICT_NONE;
        end else if (evict_state[k] == EVICT_CLEAN && (touched[k] || grant_clean && clean_pick == 1'(k))) begin
          evict_state[k] <= EVICT_NONE;
        end

        if (allocate_here[k]) begin
          walker_owned[k] <= allocate_walker;
          touched[k]      <= written_walked;
        end else if (written_here[k]) begin
          touched[k] <= 1'b1;
        end

        // buffers busy while a flush is marked hold up its walk
        if (allocate_here[k]) begin
          fwait[k] <= flush_mark;
        end else begin
          fwait[k] <= (fwait[k] || flush_mark) && busy[k];
        end
      end

      if (allocate && allocate_evict) begin
        evict_older <= evict_state[!free_pick] == EVICT_NEED ? !free_pick : free_pick;
      end else if (|detach_evict) begin
        evict_older <= evict_state[!detach_evict[1]] == EVICT_NEED ? !detach_evict[1] : detach_evict[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (allocate_here[k]) begin
        mb_index[k]       <= allocate_walker ? fw_index : ow_index;
        mb_victim_tag[k]  <= allocate_walker ? tag_rdata[12:0] : victim_tag;
        mb_victim_data[k] <= allocate_walker ? data_rdata : victim_data;
      end else if (detach_evict[k]) begin
        mb_victim_tag[k]  <= mb_tag[k];
        mb_victim_data[k] <= fill_merged[k];
      end
      if (allocate_here[k] && allocate_message) begin
        mb_tag[k]   <= ow_tag;
        mb_mask[k]  <= pending_mask;
        mb_modes[k] <= pending_modes;
      end else if (merge_buffer[k]) begin
        mb_mask[k]  <= mb_mask[k] | msg_mask;
        mb_modes[k] <= merge_modes(msg_mask, msg_modes, mb_modes[k]);
      end else if (fill_take[k] && line_state[k] == LINE_WAIT) begin
        mb_modes[k] <= fill_merged[k];
      end
    end
  end

  assign fwait_busy = |(fwait & busy);

  // ==========================================================================
  // Outbound requests
  // ==========================================================================

  logic [1:0] evict_need;
  logic [1:0] fill_need;
  logic       own_kind;
  logic       own_buffer;
  logic       pick_kind;
  logic       pick_buffer;
  logic [12:0] pick_tag;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      evict_need[k] = evict_state[k] == EVICT_NEED;
      fill_need[k]  = req_state[k] == REQ_NEED;
    end
  end

  // Evictions go first and in age order, so a later fill request or a newer
  // eviction of the same line can never pass them.
  always_comb begin
    if (|evict_need) begin
      own_kind   = KIND_EVICTION;
      own_buffer = &evict_need ? evict_older : evict_need[1];
    end else begin
      own_kind   = KIND_FILL_REQUEST;
      own_buffer = !fill_need[0];
    end
  end

  assign req_valid  = |evict_need || |fill_need;
  assign req_kind   = own_kind;
  assign req_buffer = own_buffer;

  // the link replays its list through the override
  assign pick_kind   = sel_override ? sel_kind : own_kind;
  assign pick_buffer = sel_override ? sel_buffer : own_buffer;
  assign pick_tag    = pick_kind == KIND_EVICTION ? mb_victim_tag[pick_buffer] : mb_tag[pick_buffer];
  assign req_key     = {pick_tag, mb_index[pick_buffer], 2'(BANK) ^ pick_tag[12:11]};
  assign req_data    = mb_victim_data[pick_buffer];

  // ==========================================================================
  // Reset walk and flush walk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index  <= '0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fw_active  <= 1'b0;
      fw_reading <= 1'b0;
      fw_scanned <= 1'b0;
      fw_index   <= '0;
    end else if (walk_start) begin
      fw_active  <= 1'b1;
      fw_reading <= 1'b0;
      fw_scanned <= 1'b0;
      fw_index   <= '0;
    end else if (grant_fw) begin
      fw_reading <= 1'b1;
    end else if (fw_reading) begin
      fw_reading <= 1'b0;
      if (!walk_retry) begin
        fw_index <= fw_index + 8'd1;
        if (fw_index == 8'hff) begin
          fw_active  <= 1'b0;
          fw_scanned <= 1'b1;
        end
      end
    end
  end

  // every eviction found so far has entered the link, and the walker's own
  // have retired and been marked
  assign walk_done = fw_scanned && evict_need == 2'b00 && (walker_owned & busy) == 2'b00;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // a read resolves with a free buffer for its miss
  allocate_check: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) !(allocate && !free_any));

  // a detached line's eviction never overwrites a victim still owned
  detach_check: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    !(detach_evict[0] && evict_state[0] != EVICT_NONE || detach_evict[1] && evict_state[1] != EVICT_NONE));

  // one line waits for its fill at an index
  detach_index_check: assert property (@(posedge clk) disable iff (!rst_n || !check_enable)
    !(line_state[0] == LINE_WAIT && line_state[1] == LINE_WAIT && !detached[0] && !detached[1]
      && mb_index[0] == mb_index[1]));

  // the displaced word never overwrites one still to be written
  write_back_check: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) !((grant_msg && ow_valid || force_out) && wb_valid));

endmodule
