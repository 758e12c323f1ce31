// ============================================================================
// wbu_tag_engine.sv
// Tag-line entries, merge and write-back
// ============================================================================

import wbu_pkg::*;

module wbu_tag_engine (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_enable,
  input  logic                              check_enable,

  // raw tags from S2
  input  logic                              update_valid,
  input  logic [ADDR_WIDTH-1:0]             update_line,
  input  logic [4:0]                        update_block,
  input  logic [TAG_WIDTH-1:0]              update_tags,
  input  logic [3:0]                        update_granules,
  output logic                              update_taken,
  output logic [$clog2(TAG_ENTRIES+1)-1:0]  free_entries,

  // slice control
  input  logic                              drain,
  input  logic                              queue_room,
  input  logic                              slot_next,
  output logic                              writeback_reserve,
  output logic                              writeback_slot_request,
  output logic                              writeback_valid,
  output logic [DATA_WIDTH-1:0]             writeback_data,
  output logic [ADDR_WIDTH-1:0]             writeback_addr,
  input  logic                              writeback_accepted,

  // tag-line reads
  output logic                              ch_tr_valid,
  input  logic                              ch_tr_ready,
  output logic [ADDR_WIDTH-1:0]             ch_tr_addr,

  // tag-line returns
  input  logic                              ch_tret_valid,
  output logic                              ch_tret_ready,
  input  logic [DATA_WIDTH-1:0]             ch_tret_data,

  output logic                              idle
);

  localparam int ENTRIES       = TAG_ENTRIES;
  localparam int INDEX_WIDTH   = $clog2(ENTRIES);
  localparam int ORDER_DEPTH   = 2 ** INDEX_WIDTH;
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int FREE_WIDTH    = $clog2(ENTRIES + 1);
  localparam int WORD_WIDTH    = DATA_WIDTH / 2;
  localparam int WORD_NIBBLES  = WORD_WIDTH / 4;
  localparam int GRANULES      = 2 * WORD_NIBBLES;
  localparam int IDLE_LIMIT    = 64;
  localparam int IDLE_WIDTH    = $clog2(IDLE_LIMIT + 1);
  localparam int FIFO_DEPTH    = 4;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_OPEN,
    ENTRY_MERGED,
    ENTRY_CLOSING,
    ENTRY_DRAINING
  } entry_state_t;

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_CAPTURE,
    WB_READY
  } writeback_state_t;

  typedef enum logic [1:0] {
    RETURN_IDLE,
    RETURN_CHECK,
    RETURN_MERGE
  } return_state_t;

  typedef struct packed {
    logic [ADDR_WIDTH-1:0] line;
    logic [4:0]            block;
    logic [TAG_WIDTH-1:0]  tags;
    logic [3:0]            granules;
  } update_t;

  // one-hot to index
  function automatic logic [INDEX_WIDTH-1:0] encode(logic [ENTRIES-1:0] onehot);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        index = index | INDEX_WIDTH'(e);
      end
    end
    return index;
  endfunction

  // lowest set bit
  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] request);
    return request & ~(request - ENTRIES'(1));
  endfunction

  // two macro words for each entry
  function automatic logic [5:0] word_address(logic [INDEX_WIDTH-1:0] entry, logic word);
    return {5'(entry), word};
  endfunction

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  // The granules that no update has written are kept rather than the
  // pending ones: the kit's flip-flops give QN only, and this sense needs no
  // inverter behind each of the 128 bits of an entry.
  entry_state_t             entry_state     [ENTRIES];
  logic [ADDR_WIDTH-1:0]    entry_line      [ENTRIES];
  logic [GRANULES-1:0]      entry_unwritten [ENTRIES];
  logic [IDLE_WIDTH-1:0]    entry_idle      [ENTRIES];
  logic [1:0]               entry_touched   [ENTRIES];
  logic                     entry_awaiting  [ENTRIES];
  logic                     entry_wait      [ENTRIES];
  logic [POINTER_WIDTH-1:0] entry_wait_for  [ENTRIES];

  logic [ENTRIES-1:0] is_free;
  logic [ENTRIES-1:0] is_open;
  logic [ENTRIES-1:0] is_merged;
  logic [ENTRIES-1:0] is_closing;
  logic [ENTRIES-1:0] is_full;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_status
    assign is_free[e]    = entry_state[e] == ENTRY_FREE;
    assign is_open[e]    = entry_state[e] == ENTRY_OPEN;
    assign is_merged[e]  = entry_state[e] == ENTRY_MERGED;
    assign is_closing[e] = entry_state[e] == ENTRY_CLOSING;
    assign is_full[e]    = ~|entry_unwritten[e];
  end

  // Reads at a computed index go through views padded to ORDER_DEPTH
  // entries, so that an index past the last entry reads zero in every tool
  // rather than X or another entry.
  logic [ORDER_DEPTH-1:0] open_view;
  logic [ORDER_DEPTH-1:0] merged_view;
  logic [ORDER_DEPTH-1:0] wait_view;
  logic [1:0]             touched_view   [ORDER_DEPTH];
  logic [GRANULES-1:0]    unwritten_view [ORDER_DEPTH];
  logic [ADDR_WIDTH-1:0]  line_view      [ORDER_DEPTH];

  for (genvar l = 0; l < ORDER_DEPTH; l++) begin : g_view
    if (l < ENTRIES) begin : g_entry
      assign open_view[l]      = is_open[l];
      assign merged_view[l]    = is_merged[l];
      assign wait_view[l]      = entry_wait[l];
      assign touched_view[l]   = entry_touched[l];
      assign unwritten_view[l] = entry_unwritten[l];
      assign line_view[l]      = entry_line[l];
    end else begin : g_pad
      assign open_view[l]      = 1'b0;
      assign merged_view[l]    = 1'b0;
      assign wait_view[l]      = 1'b0;
      assign touched_view[l]   = '0;
      assign unwritten_view[l] = '0;
      assign line_view[l]      = '0;
    end
  end

  // ==========================================================================
  // Tag-update FIFO
  // ==========================================================================

  update_t    fifo [FIFO_DEPTH];
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [2:0] fifo_count;

  update_t    current;
  logic       current_valid;
  logic       current_done;
  logic       current_free;
  logic       take_fifo;
  logic       take_direct;
  logic       fifo_push;
  update_t    update_in;

  assign update_in    = {update_line, update_block, update_tags, update_granules};
  assign current_free = ~current_valid | current_done;
  assign take_fifo    = current_free & (fifo_count != 3'd0);
  assign take_direct  = current_free & (fifo_count == 3'd0) & update_valid;
  assign fifo_push    = update_valid & ~take_direct;
  assign update_taken = take_fifo | take_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head     <= '0;
      fifo_tail     <= '0;
      fifo_count    <= '0;
      current_valid <= 1'b0;
    end else begin
      fifo_head     <= fifo_head + 2'(take_fifo);
      fifo_tail     <= fifo_tail + 2'(fifo_push);
      fifo_count    <= fifo_count + 3'(fifo_push) - 3'(take_fifo);
      current_valid <= update_taken | ~current_free;
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (fifo_push && (fifo_tail == 2'(i))) begin
        fifo[i] <= update_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_fifo) begin
      current <= fifo[fifo_head];
    end else if (take_direct) begin
      current <= update_in;
    end
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [ENTRIES-1:0]     joinable;
  logic [ENTRIES-1:0]     closing_match;
  logic [ENTRIES-1:0]     free_pick;
  logic [ENTRIES-1:0]     target;
  logic [INDEX_WIDTH-1:0] target_index;
  logic                   hit;
  logic                   any_free;
  logic                   current_word;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_lookup
    logic line_match;
    assign line_match       = entry_line[e] == current.line;
    assign joinable[e]      = (is_open[e] | is_merged[e]) & line_match;
    assign closing_match[e] = is_closing[e] & line_match;
  end

  assign hit          = |joinable;
  assign any_free     = |is_free;
  assign free_pick    = lowest(is_free);
  assign target       = hit ? joinable : free_pick;
  assign target_index = encode(target);
  assign current_word = current.block[4];

  // granule bits of the current update
  logic [GRANULES-1:0] update_vector;

  assign update_vector = GRANULES'(current.granules) << (4 * current.block);

  // ==========================================================================
  // Write-combining register
  // ==========================================================================

  logic [WORD_WIDTH-1:0]  combine_data;
  logic                   combine_valid;
  logic                   combine_dirty;
  logic [INDEX_WIDTH-1:0] combine_entry;
  logic                   combine_word;
  logic                   combine_evict;
  logic [ENTRIES-1:0]     combine_onehot;

  assign combine_evict  = combine_valid & combine_dirty;
  assign combine_onehot = combine_valid ? (ENTRIES'(1) << combine_entry) : '0;

  // ==========================================================================
  // Current update
  // ==========================================================================

  // A word not touched since its entry opened holds nothing to keep, so it
  // starts from zero without a macro read.
  logic [ENTRIES-1:0] touched_word;
  logic               order_room;
  logic               return_merging;
  logic               current_ready;
  logic               current_in_combine;
  logic               current_needs_read;
  logic               current_fetched;
  logic               current_use_fetch;
  logic               current_fresh;
  logic               current_evict;
  logic               current_request;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_touched
    assign touched_word[e] = entry_touched[e][current_word];
  end

  assign current_ready      = current_valid & ~return_merging & (hit | (any_free & order_room));
  assign current_in_combine = |(joinable & combine_onehot) & (combine_word == current_word);
  assign current_needs_read = |(joinable & touched_word) & ~current_in_combine;
  assign current_use_fetch  = current_needs_read & current_fetched;
  assign current_fresh      = ~current_in_combine & ~current_needs_read;
  assign current_evict      = (current_use_fetch | current_fresh) & combine_evict;
  assign current_request    = current_ready & ((current_needs_read & ~current_fetched) | current_evict);

  // ==========================================================================
  // Return sequencer state
  // ==========================================================================

  return_state_t          return_state;
  logic [INDEX_WIDTH-1:0] return_entry;
  logic                   return_word;
  logic                   return_fetched;
  logic                   return_ready;
  logic                   return_room;
  logic                   return_staging;
  logic                   return_in_combine;
  logic                   return_needs_read;
  logic                   return_use_fetch;
  logic                   return_fresh;
  logic                   return_evict;
  logic                   return_request;
  logic                   return_hold;

  assign return_merging    = return_state == RETURN_MERGE;
  assign return_hold       = (return_state == RETURN_CHECK) | return_merging;
  assign return_staging    = (return_state == RETURN_CHECK) | (return_merging & ~return_word);
  assign return_in_combine = combine_valid & (combine_entry == return_entry) & (combine_word == return_word);
  assign return_needs_read = touched_view[return_entry][return_word] & ~return_in_combine;
  assign return_use_fetch  = return_needs_read & return_fetched;
  assign return_fresh      = ~return_in_combine & ~return_needs_read;
  assign return_evict      = (return_use_fetch | return_fresh) & combine_evict;
  assign return_request    = return_merging & ((return_needs_read & ~return_fetched) | return_evict);

  // ==========================================================================
  // Write-back sequencer state
  // ==========================================================================

  writeback_state_t       writeback_state;
  logic [INDEX_WIDTH-1:0] writeback_entry;
  logic                   writeback_write;
  logic                   launch;
  logic                   prepare_request;
  logic                   prepare_clean;

  // The staging register holds a captured return's first word until that
  // word is merged, so the closing read of the first word waits for it.
  assign launch          = (writeback_state == WB_READY) & slot_next;
  assign prepare_request = (writeback_state == WB_READ) & ~return_staging;
  assign prepare_clean   = prepare_request & combine_evict & (combine_entry == writeback_entry);

  // ==========================================================================
  // Tag-line macro
  // ==========================================================================

  // One access a cycle. The launch read is tied to the queue's free write
  // slot and goes first; the others retry when they lose.
  logic                  grant_return;
  logic                  grant_prepare;
  logic                  grant_current;
  logic                  macro_ce;
  logic                  macro_we;
  logic [5:0]            macro_addr;
  logic [WORD_WIDTH-1:0] macro_rdata;

  assign grant_return  = ~launch & return_request;
  assign grant_prepare = ~launch & ~return_request & prepare_request;
  assign grant_current = ~launch & ~return_request & ~prepare_request & current_request;

  always_comb begin
    macro_ce   = 1'b1;
    macro_we   = 1'b0;
    macro_addr = word_address(combine_entry, combine_word);
    if (launch) begin
      macro_addr = word_address(writeback_entry, 1'b1);
    end else if (grant_return) begin
      if (return_needs_read && !return_fetched) begin
        macro_addr = word_address(return_entry, return_word);
      end else begin
        macro_we   = 1'b1;
      end
    end else if (grant_prepare) begin
      if (prepare_clean) begin
        macro_we   = 1'b1;
      end else begin
        macro_addr = word_address(writeback_entry, 1'b0);
      end
    end else if (grant_current) begin
      if (current_needs_read && !current_fetched) begin
        macro_addr = word_address(target_index, current_word);
      end else begin
        macro_we   = 1'b1;
      end
    end else begin
      macro_ce   = 1'b0;
    end
  end

  wbu_sram_64x256 u_lines (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (combine_data),
    .rdata (macro_rdata)
  );

  // ==========================================================================
  // Merge into the write-combining register
  // ==========================================================================

  logic                   return_apply;
  logic                   current_apply;
  logic                   combine_apply;
  logic [INDEX_WIDTH-1:0] apply_entry;
  logic                   apply_word;
  logic                   apply_hit;
  logic                   apply_fetch;
  logic [WORD_WIDTH-1:0]  apply_source;
  logic [WORD_NIBBLES-1:0] unwritten_word;
  logic [WORD_WIDTH-1:0]  return_high;
  logic [WORD_WIDTH-1:0]  staging;
  logic [WORD_WIDTH-1:0]  return_word_data;
  logic [WORD_WIDTH-1:0]  combine_next;

  assign return_apply  = return_merging
                       & (return_in_combine | return_use_fetch | return_fresh)
                       & (~return_evict | grant_return);
  assign current_apply = current_ready
                       & (current_in_combine | current_use_fetch | current_fresh)
                       & (~current_evict | grant_current);
  assign current_done  = current_apply;
  assign combine_apply = return_apply | current_apply;

  assign apply_entry  = return_merging ? return_entry : target_index;
  assign apply_word   = return_merging ? return_word : current_word;
  assign apply_hit    = return_merging ? return_in_combine : current_in_combine;
  assign apply_fetch  = return_merging ? return_use_fetch : current_use_fetch;
  assign apply_source = apply_hit ? combine_data : (apply_fetch ? macro_rdata : '0);

  // A return fills every granule that no update has written.
  assign unwritten_word   = unwritten_view[return_entry][WORD_NIBBLES*return_word +: WORD_NIBBLES];
  assign return_word_data = return_word ? return_high : staging;

  always_comb begin
    for (int n = 0; n < WORD_NIBBLES; n++) begin
      if (return_merging) begin
        combine_next[4*n +: 4] = unwritten_word[n] ? return_word_data[4*n +: 4] : apply_source[4*n +: 4];
      end else if ((n / 4 == int'(current.block[3:0])) && current.granules[n % 4]) begin
        combine_next[4*n +: 4] = current.tags[4*(n % 4) +: 4];
      end else begin
        combine_next[4*n +: 4] = apply_source[4*n +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      combine_dirty <= 1'b0;
    end else if (combine_apply) begin
      combine_valid <= 1'b1;
      combine_dirty <= 1'b1;
    end else if (grant_prepare && prepare_clean) begin
      combine_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_apply) begin
      combine_data  <= combine_next;
      combine_entry <= apply_entry;
      combine_word  <= apply_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_fetched <= 1'b0;
      return_fetched  <= 1'b0;
    end else begin
      current_fetched <= grant_current & current_needs_read & ~current_fetched;
      return_fetched  <= grant_return & return_needs_read & ~return_fetched;
    end
  end

  // ==========================================================================
  // Closing
  // ==========================================================================

  logic [POINTER_WIDTH-1:0] close_tail;
  logic [POINTER_WIDTH-1:0] close_written;
  logic [POINTER_WIDTH-1:0] close_accepted;
  logic [POINTER_WIDTH-1:0] close_accepted_next;
  logic [INDEX_WIDTH-1:0]   close_order [ORDER_DEPTH];

  // victim for replacement, the merged entry idle longest
  logic                   victim_valid;
  logic [INDEX_WIDTH-1:0] victim_entry;
  logic                   victim_ok;
  logic                   replace_request;

  // An entry whose return is being merged cannot close.
  logic [ENTRIES-1:0] return_onehot;
  logic [ENTRIES-1:0] close_full;
  logic [ENTRIES-1:0] close_idle;
  logic [ENTRIES-1:0] close_select;
  logic [ENTRIES-1:0] close_onehot;
  logic [INDEX_WIDTH-1:0] close_index;
  logic               close_now;

  assign return_onehot = return_hold ? (ENTRIES'(1) << return_entry) : '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_close
    assign close_full[e] = (is_open[e] | is_merged[e]) & is_full[e] & ~return_onehot[e];
    assign close_idle[e] = is_merged[e] & (drain | (entry_idle[e] == IDLE_WIDTH'(IDLE_LIMIT)));
  end

  // Replacement waits while an earlier write-back is still on its way out.
  assign victim_ok       = victim_valid & merged_view[victim_entry];
  assign replace_request = current_valid
                         & ~hit
                         & ~any_free
                         & ~return_merging
                         & (close_tail == close_accepted);

  always_comb begin
    if (|close_full) begin
      close_select = lowest(close_full);
    end else if (|close_idle) begin
      close_select = lowest(close_idle);
    end else if (replace_request && victim_ok) begin
      close_select = ENTRIES'(1) << victim_entry;
    end else begin
      close_select = '0;
    end
  end

  assign close_now         = queue_room & (|close_select);
  assign close_onehot      = queue_room ? close_select : '0;
  assign close_index       = encode(close_select);
  assign writeback_reserve = close_now;

  assign close_accepted_next = close_accepted + POINTER_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_tail     <= '0;
      close_written  <= '0;
      close_accepted <= '0;
    end else begin
      close_tail     <= close_tail + POINTER_WIDTH'(close_now);
      close_written  <= close_written + POINTER_WIDTH'(writeback_write);
      close_accepted <= writeback_accepted ? close_accepted_next : close_accepted;
    end
  end

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_close_order
    always_ff @(posedge clk) begin
      if (close_now && (close_tail[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i))) begin
        close_order[i] <= close_index;
      end
    end
  end

  logic [INDEX_WIDTH-1:0] accepted_entry;

  assign accepted_entry = close_order[close_accepted[INDEX_WIDTH-1:0]];

  // ==========================================================================
  // Victim search
  // ==========================================================================

  localparam int VICTIM_KEY_WIDTH = IDLE_WIDTH + 1;

  logic [VICTIM_KEY_WIDTH-1:0] tree_key   [2*ORDER_DEPTH];
  logic [INDEX_WIDTH-1:0]      tree_index [2*ORDER_DEPTH];

  for (genvar l = 0; l < ORDER_DEPTH; l++) begin : g_leaf
    if (l < ENTRIES) begin : g_entry
      assign tree_key[ORDER_DEPTH + l] = {is_merged[l], entry_idle[l]};
    end else begin : g_pad
      assign tree_key[ORDER_DEPTH + l] = '0;
    end
    assign tree_index[ORDER_DEPTH + l] = INDEX_WIDTH'(l);
  end

  for (genvar i = 1; i < ORDER_DEPTH; i++) begin : g_node
    logic left_wins;
    assign left_wins     = tree_key[2*i] >= tree_key[2*i+1];
    assign tree_key[i]   = left_wins ? tree_key[2*i] : tree_key[2*i+1];
    assign tree_index[i] = left_wins ? tree_index[2*i] : tree_index[2*i+1];
  end

  assign tree_key[0]   = '0;
  assign tree_index[0] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= tree_key[1][IDLE_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    victim_entry <= tree_index[1];
  end

  // ==========================================================================
  // Write-back sequencer
  // ==========================================================================

  // The line's first word waits in the staging register; the second comes
  // straight from the macro in the cycle that the queue writes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_state <= WB_IDLE;
      writeback_write <= 1'b0;
    end else begin
      writeback_write <= launch;
      case (writeback_state)
        WB_IDLE: begin
          if (close_written != close_tail && !writeback_write) begin
            writeback_state <= WB_READ;
          end
        end
        WB_READ: begin
          if (grant_prepare && !prepare_clean) begin
            writeback_state <= WB_CAPTURE;
          end
        end
        WB_CAPTURE: begin
          writeback_state <= WB_READY;
        end
        WB_READY: begin
          if (launch) begin
            writeback_state <= WB_IDLE;
          end
        end
        default: begin
          writeback_state <= WB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_state == WB_IDLE) begin
      writeback_entry <= close_order[close_written[INDEX_WIDTH-1:0]];
    end
  end

  assign writeback_valid        = writeback_write;
  assign writeback_data         = {macro_rdata, staging};
  assign writeback_addr         = line_view[writeback_entry];
  assign writeback_slot_request = (close_written != close_tail) & ~writeback_write & ~launch;

  // ==========================================================================
  // Read requests and returns
  // ==========================================================================

  // Entries in the order they opened. A read is issued and its return taken
  // in this order. An entry that closes before its read is issued withdraws
  // the read: its slot is marked dead and both pointers step over it.
  logic [INDEX_WIDTH-1:0]   order      [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0]   order_live;
  logic [POINTER_WIDTH-1:0] allocate_pointer;
  logic [POINTER_WIDTH-1:0] issue_pointer;
  logic [POINTER_WIDTH-1:0] return_pointer;
  logic                     allocate_now;
  logic [INDEX_WIDTH-1:0]   issue_entry;
  logic                     issue_pending;
  logic                     issue_skip;
  logic                     issue_now;
  logic [ORDER_DEPTH-1:0]   close_view;
  logic [ENTRIES-1:0]       withdraw_onehot;
  logic                     withdraw_now;
  logic                     return_pending;
  logic                     return_skip;
  logic                     request_valid;
  logic                     return_transfer;

  // A dead slot waits for the return pointer, so a new entry waits while
  // every slot is still held.
  assign order_room      = (allocate_pointer[INDEX_WIDTH-1:0] != return_pointer[INDEX_WIDTH-1:0])
                         | (allocate_pointer[INDEX_WIDTH] == return_pointer[INDEX_WIDTH]);
  assign close_view      = ORDER_DEPTH'(close_onehot);
  assign allocate_now    = current_apply & ~hit;
  assign issue_entry     = order[issue_pointer[INDEX_WIDTH-1:0]];
  assign issue_pending   = issue_pointer != allocate_pointer;
  assign issue_skip      = issue_pending & ~order_live[issue_pointer[INDEX_WIDTH-1:0]];

  // An entry closing in this cycle has not issued its read, so it withdraws
  // the read rather than offer it.
  assign issue_now       = issue_pending
                         & order_live[issue_pointer[INDEX_WIDTH-1:0]]
                         & ~wait_view[issue_entry]
                         & ~close_view[issue_entry]
                         & (~request_valid | ch_tr_ready);
  assign withdraw_now    = |withdraw_onehot;
  assign return_pending  = return_pointer != issue_pointer;
  assign return_skip     = return_pending & ~order_live[return_pointer[INDEX_WIDTH-1:0]];
  assign return_transfer = ch_tret_ready & ch_tret_valid;

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (allocate_now && (allocate_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i))) begin
        order[i] <= target_index;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_live[i] <= 1'b0;
      end else if (allocate_now && (allocate_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i))) begin
        order_live[i] <= 1'b1;
      end else if (withdraw_now && (order[i] == close_index)) begin
        order_live[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      issue_pointer    <= '0;
      return_pointer   <= '0;
      request_valid    <= 1'b0;
    end else begin
      allocate_pointer <= allocate_pointer + POINTER_WIDTH'(allocate_now);
      issue_pointer    <= issue_pointer + POINTER_WIDTH'(issue_now | issue_skip);
      return_pointer   <= return_pointer + POINTER_WIDTH'(return_transfer | return_skip);
      request_valid    <= issue_now | (request_valid & ~ch_tr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      ch_tr_addr <= line_view[issue_entry];
    end
  end

  assign ch_tr_valid = request_valid & port_enable;

  // ch_tret_ready rises while a read is outstanding, before any offer, and
  // the line is taken only in the cycle of the transfer. A return for an
  // OPEN entry needs the staging register for its first word, so its ready
  // waits while a write-back holds that register or is about to. A return
  // for a CLOSING or DRAINING entry is dropped at the transfer and needs no
  // room, so its ready never waits for a write-back.
  logic [INDEX_WIDTH-1:0] return_head;
  logic                   head_open;
  logic                   staging_wanted;
  logic                   return_capture;
  logic                   return_ready_next;

  assign return_head       = order[return_pointer[INDEX_WIDTH-1:0]];
  assign head_open         = open_view[return_head];
  assign staging_wanted    = (writeback_state != WB_IDLE) | (close_written != close_tail);
  assign return_capture    = return_transfer & return_room;
  assign return_ready_next = (return_state == RETURN_IDLE)
                           & ~return_transfer
                           & return_pending
                           & ~return_skip
                           & (~head_open | ~staging_wanted);

  // return sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_state <= RETURN_IDLE;
      return_ready <= 1'b0;
      return_room  <= 1'b0;
    end else begin
      return_ready <= return_ready_next;
      return_room  <= return_ready_next & head_open;
      case (return_state)
        RETURN_IDLE: begin
          if (return_capture) begin
            return_state <= RETURN_CHECK;
          end
        end
        RETURN_CHECK: begin
          if (open_view[return_entry]) begin
            return_state <= RETURN_MERGE;
          end else begin
            return_state <= RETURN_IDLE;
          end
        end
        RETURN_MERGE: begin
          if (return_apply && return_word) begin
            return_state <= RETURN_IDLE;
          end
        end
        default: begin
          return_state <= RETURN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (return_state == RETURN_IDLE) begin
      return_entry <= return_head;
    end
  end

  always_ff @(posedge clk) begin
    if (return_state == RETURN_CHECK) begin
      return_word <= 1'b0;
    end else if (return_apply) begin
      return_word <= 1'b1;
    end
  end

  // The staging register holds either a write-back's first word or a
  // captured return's first word, never both. Nothing but these registers
  // stands behind ch_tret_data, because the port's input delay leaves no
  // time for the merge in the transfer cycle.
  always_ff @(posedge clk) begin
    if (writeback_state == WB_CAPTURE) begin
      staging <= macro_rdata;
    end else if (return_capture) begin
      staging <= ch_tret_data[WORD_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (return_capture) begin
      return_high <= ch_tret_data[DATA_WIDTH-1:WORD_WIDTH];
    end
  end

  assign ch_tret_ready = return_ready & port_enable;

  // ==========================================================================
  // Entry updates
  // ==========================================================================

  logic return_done;

  assign return_done = return_apply & return_word;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate_this;
    logic join_this;
    logic apply_this;
    logic release_this;
    logic returned_this;
    logic issued_this;
    logic wait_reached;

    assign allocate_this = allocate_now & free_pick[e];
    assign join_this     = current_apply & hit & joinable[e];
    assign apply_this    = combine_apply & (apply_entry == INDEX_WIDTH'(e));
    assign release_this  = writeback_accepted & (accepted_entry == INDEX_WIDTH'(e));
    assign returned_this = return_transfer & (return_entry == INDEX_WIDTH'(e));
    assign issued_this   = issue_now & (issue_entry == INDEX_WIDTH'(e));
    assign withdraw_onehot[e] = close_onehot[e] & is_open[e] & ~entry_awaiting[e];
    assign wait_reached  = writeback_accepted & (close_accepted_next == entry_wait_for[e]);

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[e] <= ENTRY_FREE;
      end else if (allocate_this) begin
        entry_state[e] <= ENTRY_OPEN;
      end else if (close_onehot[e]) begin
        entry_state[e] <= ENTRY_CLOSING;
      end else if (return_done && (return_entry == INDEX_WIDTH'(e))) begin
        entry_state[e] <= ENTRY_MERGED;
      end else if (release_this) begin
        entry_state[e] <= (entry_awaiting[e] && !returned_this) ? ENTRY_DRAINING : ENTRY_FREE;
      end else if (returned_this && (entry_state[e] == ENTRY_DRAINING)) begin
        entry_state[e] <= ENTRY_FREE;
      end
    end

    // line, granules not yet written, outstanding read
    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_line[e]      <= current.line;
        entry_unwritten[e] <= ~update_vector;
      end else if (join_this) begin
        entry_unwritten[e] <= entry_unwritten[e] & ~update_vector;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_awaiting[e] <= 1'b0;
      end else if (issued_this) begin
        entry_awaiting[e] <= 1'b1;
      end else if (returned_this) begin
        entry_awaiting[e] <= 1'b0;
      end
    end

    // idle cycles since the last update
    always_ff @(posedge clk) begin
      if (allocate_this || join_this) begin
        entry_idle[e] <= '0;
      end else if ((is_open[e] || is_merged[e]) && (entry_idle[e] != IDLE_WIDTH'(IDLE_LIMIT))) begin
        entry_idle[e] <= entry_idle[e] + IDLE_WIDTH'(1);
      end
    end

    // words holding data
    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_touched[e] <= current_word ? 2'b10 : 2'b01;
      end else if (apply_this) begin
        entry_touched[e][apply_word] <= 1'b1;
      end
    end

    // A line still closing elsewhere holds this entry's read until every
    // write-back queued so far has left on ch_wr_.
    always_ff @(posedge clk) begin
      if (allocate_this) begin
        entry_wait[e]     <= |closing_match && !(writeback_accepted && (close_accepted_next == close_tail));
        entry_wait_for[e] <= close_tail;
      end else if (wait_reached) begin
        entry_wait[e]     <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [FREE_WIDTH-1:0] free_count;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + FREE_WIDTH'(is_free[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '0;
    end else begin
      free_entries <= free_count;
    end
  end

  assign idle = (&is_free)
              & ~current_valid
              & (fifo_count == 3'd0)
              & (writeback_state == WB_IDLE)
              & ~writeback_write
              & (return_state == RETURN_IDLE)
              & ~request_valid
              & (return_pointer == allocate_pointer);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ($onehot0(joinable));
      assert (!(return_transfer && (return_state != RETURN_IDLE)));
      assert (!(return_ready && (return_pointer == issue_pointer)));
      assert (!(return_ready && !order_live[return_pointer[INDEX_WIDTH-1:0]]));
      assert (!(issue_now && !open_view[issue_entry]));
      assert (POINTER_WIDTH'(allocate_pointer - return_pointer) <= POINTER_WIDTH'(ORDER_DEPTH));
      assert (!(return_room && (writeback_state != WB_IDLE)));
      assert (!((writeback_state == WB_CAPTURE) && return_staging));
      assert (!(writeback_accepted && (close_accepted == close_written)));
      assert (fifo_count <= 3'(FIFO_DEPTH));
    end
  end

endmodule
