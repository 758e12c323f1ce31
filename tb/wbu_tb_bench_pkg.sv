// ============================================================================
// wbu_tb_bench_pkg.sv
// Testbench scoreboard, channel and fabric models
// ============================================================================

package wbu_tb_bench_pkg;

  import wbu_tb_pkg::*;

  localparam int SLICES = 4;

  // data lives in the upper half of each channel, tag lines below it
  localparam logic [25:0] PAGE0 = 26'h200_0000;
  localparam logic [25:0] PAGE1 = 26'h200_8000;
  localparam logic [25:0] PAGE2 = 26'h241_0000;

  // Tag-region base that the fabric writes at start-up. The lines of blocks
  // in the upper half land at 0x50_0000 to 0x5F_FFFF, where no run puts data.
  localparam logic [25:0] TAG_BASE = 26'h040_0000;

  // offers changed while ready is low
  localparam int CHURN_NONE     = 0;
  localparam int CHURN_DATA     = 1;
  localparam int CHURN_WITHDRAW = 2;

  // tag-line return offers: the channel model's own, valid held with other
  // bits until ready, valid withdrawn until after ready, valid low until
  // after ready
  localparam int RETURN_MODEL    = 0;
  localparam int RETURN_HELD     = 1;
  localparam int RETURN_WITHHELD = 2;
  localparam int RETURN_LATE     = 3;

  // fclk cycles (3 us) within which the fabric answers a fill request,
  // counted from the first cycle in which fab_out_ offers it
  localparam int FILL_BOUND = 3000;

  typedef struct packed {
    logic [25:0]  addr;
    logic [511:0] data;
    logic [63:0]  mask;
    logic [15:0]  tag;
    logic [15:0]  gap;
  } l2_item_t;

  typedef struct packed {
    logic [25:0]  addr;
    logic [511:0] data;
    logic [63:0]  mask;
    logic [1:0]   mode;
    logic [63:0]  cycle;
  } expect_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  due;
  } tag_return_t;

  typedef struct packed {
    logic [63:0] header;
    logic [63:0] data;
    logic [1:0]  beats;
    logic [63:0] answer_by;
    logic        rewrite;
  } packet_t;

  typedef struct packed {
    logic [63:0] header;
    logic [63:0] data;
    logic [63:0] due;
    logic [63:0] answer_by;
  } fill_t;

  // The bench state lives in static members of one class. Its methods are
  // compiled once, where package or module functions would be expanded at
  // every call site and make the compiled bench far larger.
  class bench;

    // ========================================================================
    // State
    // ========================================================================

    static longint mclk_cycle = 0;
    static longint fclk_cycle = 0;
    static int     error_count = 0;

    // L2 side
    static l2_item_t l2_queue [SLICES][$];
    static longint   accepted_count [SLICES];
    static longint   stall_cycles [SLICES];
    static bit       measure_stalls = 1'b0;
    static bit       log_accepts = 1'b0;
    static longint   accept_log [SLICES][$];
    static bit       slice_disabled [SLICES];

    // expectations
    static expect_t      expect_queue [SLICES][$];
    static logic [511:0] expect_memory [longint];
    static logic [511:0] expect_tags [longint];
    static logic [63:0]  expect_meta [longint];
    static logic [1:0]   queued_mode [longint];
    static logic [25:0]  tag_base = TAG_BASE;
    static bit           tag_base_known = 1'b1;

    // flush under traffic
    static bit          flush_window_open = 1'b0;
    static logic [63:0] meta_floor [longint];
    static logic [3:0]  meta_after [longint];

    // blocks written since the last mrst_n, whose modes the fabric lacks
    static bit written_since_reset [longint];

    // channel side
    static logic [511:0] channel_memory [longint];
    static bit           stored_packed [longint];
    static bit           line_seen [longint];
    static bit           data_seen [longint];
    static tag_return_t  tag_returns [SLICES][$];
    static longint       last_return_due [SLICES];
    static longint       last_channel_activity = 0;
    static int           write_ready_percent = 100;
    static bit           write_step [SLICES];
    static logic [25:0]  write_hold [SLICES];
    static bit           write_pulse [SLICES];
    static int           read_ready_percent = 100;
    static int           return_latency_min = 64;
    static int           return_latency_max = 200;
    static int           fixed_latency = -1;
    static int           return_mode [SLICES];
    static int           offer_cycle [SLICES];
    static int           ready_cycle [SLICES];
    static longint       junk_cycles [SLICES];
    static bit           measure_latency = 1'b0;
    static longint       max_latency = 0;
    static int           partial_flags = 0;
    static int           partial_flags_expected = 0;
    static longint       writebacks [SLICES];
    static int           line_writebacks [longint];
    static longint       blocks_written [SLICES];
    static longint       tag_reads [SLICES];
    static longint       returns_taken [SLICES];
    static int           most_reads_owed [SLICES];

    // reads, read offers and write-backs of each tag line since the last
    // mrst_n
    static int           reads_since_reset [longint];
    static int           offers_since_reset [longint];
    static int           writebacks_since_reset [longint];

    // read offers of one tag line on each slice, watched by a directed case
    static string        watch_case = "";
    static logic [25:0]  watch_line [SLICES];
    static int           watch_offers [SLICES];
    static int           watch_allowed [SLICES];
    static longint       watch_first_offer [SLICES];
    static bit           watch_broken [SLICES];

    // fabric side
    static logic [63:0] fabric_memory [longint];
    static packet_t     inbound_queue [$];
    static fill_t       pending_fills [$];
    static int          inbound_beat = 0;
    static longint      inbound_sent = 0;
    static longint      inbound_queued = 0;
    static bit          inbound_hold_data = 1'b0;
    static bit          outbound_expect_data = 1'b0;
    static logic [22:0] outbound_key = '0;
    static longint      outbound_offered = -1;
    static int          fabric_ready_percent = 100;
    static bit          fabric_hold_ready = 1'b0;
    static bit          stall_after_eviction_header = 1'b0;
    static bit          stalled_on_eviction = 1'b0;
    static int          fill_latency_min = 100;
    static int          fill_latency_max = 300;
    static longint      flush_done_count = 0;
    static int          flush_replies = 0;
    static longint      fill_requests = 0;
    static longint      evictions = 0;
    static int          key_evictions [longint];
    static longint      fills_sent = 0;
    static bit          hold_fills = 1'b0;

    // the fabric's own copy of its registers, written again after mrst_n
    static logic [25:0] fabric_base = TAG_BASE;
    static logic [3:0]  fabric_enables = 4'hF;
    static bit          rewrite_owed = 1'b0;
    static bit          rewrite_enables = 1'b0;
    static bit          hold_config = 1'b0;
    static bit          inbound_emptying = 1'b0;
    static bit          base_written = 1'b0;
    static longint      base_written_mclk = 0;

    // what the models may do to an offer while ready is low
    static int          churn = CHURN_WITHDRAW;

    // inbound beats offered while fab_in_ready is low
    static bit          measure_inbound = 1'b0;
    static int          inbound_refused_run = 0;
    static int          inbound_refused_longest = 0;
    static longint      inbound_refused_cycles = 0;

    // ========================================================================
    // Utilities
    // ========================================================================

    static function longint block_key(int slice, logic [25:0] addr);
      return (longint'(slice) << 26) | longint'(addr);
    endfunction

    static function void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR mclk %0d fclk %0d: %s", mclk_cycle, fclk_cycle, message);
    endfunction

    // the one place the encoder is expanded
    static function void encode(input logic [511:0] data, input logic [63:0] mask,
                                input logic [15:0] tag,
                                output logic [1:0] mode, output logic [3:0] code,
                                output logic [511:0] out, output logic [63:0] out_mask);
      encode_block(data, mask, tag, mode, code, out, out_mask);
    endfunction

    static function void note(string message);
      $display("NOTE mclk %0d fclk %0d: %s", mclk_cycle, fclk_cycle, message);
    endfunction

    static function void clear_counts();
      for (int s = 0; s < SLICES; s++) begin
        return_mode[s] = RETURN_MODEL;
        offer_cycle[s] = 0;
        ready_cycle[s] = 0;
        junk_cycles[s] = 0;
        accepted_count[s] = 0;
        stall_cycles[s] = 0;
        slice_disabled[s] = 1'b0;
        last_return_due[s] = 0;
        writebacks[s] = 0;
        write_step[s] = 1'b0;
        write_pulse[s] = 1'b0;
        blocks_written[s] = 0;
        tag_reads[s] = 0;
        returns_taken[s] = 0;
      end
    endfunction

    // ========================================================================
    // L2 side
    // ========================================================================

    static function void queue_block(int slice, logic [25:0] addr, logic [511:0] data,
                                     logic [63:0] mask, logic [15:0] tag, int gap);
      l2_item_t item;
      logic [1:0] mode;
      logic [3:0] code;
      logic [511:0] out;
      logic [63:0] out_mask;
      item.addr = addr;
      item.data = data;
      item.mask = mask;
      item.tag = tag;
      item.gap = 16'(gap);
      l2_queue[slice].push_back(item);
      encode(data, mask, tag, mode, code, out, out_mask);
      queued_mode[block_key(slice, addr)] = (mode == MODE_RAW) ? 2'd0 : 2'd3;
    endfunction

    // a block of a random kind with a random tag
    static function void queue_kind(int slice, logic [25:0] addr, int kind);
      queue_block(slice, addr, make_data(kind), FULL_MASK, 16'(rand64()), 0);
    endfunction

    // the L2 sends a partial write only to a block stored raw
    static function bit partial_allowed(int slice, logic [25:0] addr);
      longint key;
      key = block_key(slice, addr);
      return !queued_mode.exists(key) || queued_mode[key] == 2'd0;
    endfunction

    // next block to offer, after its gap
    static function bit next_block(int slice, output l2_item_t item);
      item = '0;
      if (l2_queue[slice].size() == 0)
        return 1'b0;
      item = l2_queue[slice].pop_front();
      if (item.gap != 16'd0) begin
        item.gap = item.gap - 16'd1;
        l2_queue[slice].push_front(item);
        item = '0;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    static function void accept_block(int slice, l2_item_t item, logic reset_n);
      expect_t expected;
      logic [1:0] mode;
      logic [3:0] code;
      logic [511:0] out;
      logic [63:0] out_mask;
      logic [511:0] old;
      logic [63:0] line_modes;
      longint key;
      longint line_key;
      longint meta_key;
      longint slot;
      logic [3:0] seen;
      logic [25:0] line;

      if (slice_disabled[slice])
        fail($sformatf("slice %0d accepted a block while disabled", slice));
      if (!reset_n)
        fail($sformatf("slice %0d accepted a block during mrst_n", slice));

      encode(item.data, item.mask, item.tag, mode, code, out, out_mask);
      expected.addr = item.addr;
      expected.data = out;
      expected.mask = out_mask;
      expected.mode = mode;
      expected.cycle = 64'(mclk_cycle);
      expect_queue[slice].push_back(expected);
      accepted_count[slice]++;
      if (log_accepts)
        accept_log[slice].push_back(mclk_cycle);

      // data image
      key = block_key(slice, item.addr);
      if (line_seen.exists(key))
        fail($sformatf("bench: data block %h of slice %0d falls in the tag region", item.addr, slice));
      data_seen[key] = 1'b1;
      old = initial_block(slice, item.addr);
      if (expect_memory.exists(key))
        old = expect_memory[key];
      expect_memory[key] = apply_mask(old, out, out_mask);

      // tag region
      if (mode == MODE_RAW && item.mask != 64'd0) begin
        if (!tag_base_known)
          fail($sformatf("bench: raw block on slice %0d while the tag base changes", slice));
        line = line_address(tag_base, item.addr);
        line_key = block_key(slice, line);
        if (data_seen.exists(line_key))
          fail($sformatf("bench: tag line %h of slice %0d overlaps data", line, slice));
        line_seen[line_key] = 1'b1;
        old = initial_block(slice, line);
        if (expect_tags.exists(line_key))
          old = expect_tags[line_key];
        expect_tags[line_key] = merge_tags(old, item.addr[4:0], item.mask, item.tag);
      end

      // mode metadata
      meta_key = longint'(metadata_key(slice, item.addr));
      line_modes = expect_meta.exists(meta_key) ? expect_meta[meta_key] : 64'd0;
      line_modes[2*item.addr[4:0] +: 2] = mode;
      expect_meta[meta_key] = line_modes;
      slot = meta_key * 32 + longint'(item.addr[4:0]);
      written_since_reset[slot] = 1'b1;
      if (flush_window_open) begin
        seen = meta_after.exists(slot) ? meta_after[slot] : 4'd0;
        seen[mode] = 1'b1;
        meta_after[slot] = seen;
      end
    endfunction

    static function bit l2_idle(logic [3:0] valid);
      for (int s = 0; s < SLICES; s++)
        if (l2_queue[s].size() != 0 || valid[s])
          return 1'b0;
      return 1'b1;
    endfunction

    // mrst_n empties the slices and the banks, so what was in flight is
    // lost. Raw blocks wait for the base that the fabric writes again.
    static function void lose_in_flight();
      for (int s = 0; s < SLICES; s++) begin
        expect_queue[s].delete();
        slice_disabled[s] = 1'b0;
      end
      tag_base = fabric_base;
      written_since_reset.delete();
      foreach (expect_memory[key])
        expect_memory[key] = channel_read(int'(key >> 26), 26'(key));
      foreach (expect_tags[key])
        expect_tags[key] = channel_read(int'(key >> 26), 26'(key));
      foreach (queued_mode[key])
        queued_mode[key] = 2'd3;
    endfunction

    // ========================================================================
    // Channel model
    // ========================================================================

    static function logic [511:0] channel_read(int slice, logic [25:0] addr);
      longint key;
      key = block_key(slice, addr);
      if (channel_memory.exists(key))
        return channel_memory[key];
      return initial_block(slice, addr);
    endfunction

    static function void channel_write(int slice, logic [25:0] addr, logic [511:0] data,
                                       logic [63:0] mask, bit packed_block);
      logic [511:0] old;
      longint key;
      key = block_key(slice, addr);
      old = channel_read(slice, addr);
      if (mask != FULL_MASK && stored_packed.exists(key) && stored_packed[key]) begin
        partial_flags++;
        note($sformatf("slice %0d partial write (mask %h) to block %h stored packed", slice, mask, addr));
      end
      channel_memory[key] = apply_mask(old, data, mask);
      stored_packed[key] = packed_block;
    endfunction

    // a block leaves in acceptance order; a tag-line write-back may come between
    static function void check_write(int slice, logic [25:0] addr, logic [511:0] data,
                                     logic [63:0] mask, logic reset_n);
      expect_t head;
      longint key;
      longint latency;
      key = block_key(slice, addr);
      last_channel_activity = mclk_cycle;
      if (!reset_n)
        fail($sformatf("slice %0d wrote the channel during mrst_n", slice));
      if (expect_queue[slice].size() != 0) begin
        head = expect_queue[slice][0];
        if (head.addr == addr && head.data == data && head.mask == mask) begin
          void'(expect_queue[slice].pop_front());
          blocks_written[slice]++;
          latency = mclk_cycle - longint'(head.cycle);
          if (measure_latency && head.mode != MODE_RAW && latency > max_latency)
            max_latency = latency;
          channel_write(slice, addr, data, mask, head.mode != MODE_RAW);
          return;
        end
      end
      if (line_seen.exists(key) && mask == FULL_MASK) begin
        writebacks[slice]++;
        line_writebacks[key] = line_writebacks.exists(key) ? line_writebacks[key] + 1 : 1;
        writebacks_since_reset[key] = writebacks_of(slice, addr) + 1;
        channel_write(slice, addr, data, mask, 1'b0);
        return;
      end
      if (expect_queue[slice].size() == 0) begin
        fail($sformatf("slice %0d unexpected write to %h with no block outstanding", slice, addr));
      end else if (head.addr != addr) begin
        fail($sformatf("slice %0d write to %h, expected block %h (mode %0d, accepted mclk %0d)",
                       slice, addr, head.addr, head.mode, head.cycle));
      end else begin
        fail($sformatf("slice %0d block %h mode %0d written wrong:%s", slice, addr, head.mode,
                       describe_difference(data, mask, head.data, head.mask)));
        void'(expect_queue[slice].pop_front());
      end
      channel_write(slice, addr, data, mask, 1'b0);
    endfunction

    // reads are answered from memory as it stands when the request is taken
    static function void tag_read(int slice, logic [25:0] addr, logic reset_n);
      tag_return_t entry;
      longint due;
      last_channel_activity = mclk_cycle;
      tag_reads[slice]++;
      if (!reset_n)
        fail($sformatf("slice %0d requested a tag line during mrst_n", slice));
      if (!line_seen.exists(block_key(slice, addr)))
        fail($sformatf("slice %0d read tag line %h that no raw block maps to", slice, addr));
      reads_since_reset[block_key(slice, addr)] = reads_of(slice, addr) + 1;
      due = mclk_cycle + rand_range(return_latency_min, return_latency_max);
      if (fixed_latency >= 0)
        due = mclk_cycle + fixed_latency;
      if (due <= last_return_due[slice])
        due = last_return_due[slice] + 1;
      last_return_due[slice] = due;
      entry.data = channel_read(slice, addr);
      entry.due = 64'(due);
      tag_returns[slice].push_back(entry);
      if (tag_returns[slice].size() > most_reads_owed[slice])
        most_reads_owed[slice] = tag_returns[slice].size();
    endfunction

    static function int reads_of(int slice, logic [25:0] line);
      longint key;
      key = block_key(slice, line);
      return reads_since_reset.exists(key) ? reads_since_reset[key] : 0;
    endfunction

    static function int offers_of(int slice, logic [25:0] line);
      longint key;
      key = block_key(slice, line);
      return offers_since_reset.exists(key) ? offers_since_reset[key] : 0;
    endfunction

    static function int writebacks_of(int slice, logic [25:0] line);
      longint key;
      key = block_key(slice, line);
      return writebacks_since_reset.exists(key) ? writebacks_since_reset[key] : 0;
    endfunction

    // Each earlier read of a line belongs to an earlier entry of it, and
    // that entry's write-back must have been accepted before the line is
    // requested again.
    static function void read_requested(int slice, logic [25:0] line);
      if (reads_of(slice, line) > writebacks_of(slice, line))
        fail($sformatf("slice %0d requested tag line %h after %0d reads of it, with %0d of its write-backs accepted",
                       slice, line, reads_of(slice, line), writebacks_of(slice, line)));
    endfunction

    static function void watch_reads(string what, int slice, logic [25:0] line, int allowed);
      watch_case = what;
      watch_line[slice] = line;
      watch_offers[slice] = 0;
      watch_allowed[slice] = allowed;
      watch_first_offer[slice] = -1;
      watch_broken[slice] = 1'b0;
    endfunction

    // A read offered in this cycle and not held from the one before. Only
    // the first read beyond those allowed is reported.
    static function void read_offered(int slice, logic [25:0] line);
      read_requested(slice, line);
      offers_since_reset[block_key(slice, line)] = offers_of(slice, line) + 1;
      if (watch_case == "" || line != watch_line[slice])
        return;
      watch_offers[slice]++;
      if (watch_offers[slice] == 1)
        watch_first_offer[slice] = mclk_cycle;
      if (watch_offers[slice] == watch_allowed[slice] + 1)
        fail($sformatf("%s: slice %0d offered a read of tag line %h in mclk cycle %0d, read %0d of the line where %0d is allowed",
                       watch_case, slice, line, mclk_cycle, watch_offers[slice], watch_allowed[slice]));
    endfunction

    // A read held by ch_tr_ready stays offered with its line until its
    // transfer. Judged only while a case watches the reads, and reported
    // once for each slice and case, because a broken offer tends to repeat.
    static function void read_kept(int slice, logic valid, logic [25:0] line, logic [25:0] held);
      if (watch_case == "" || watch_broken[slice])
        return;
      if (valid !== 1'b1) begin
        watch_broken[slice] = 1'b1;
        fail($sformatf("%s: slice %0d withdrew its read of tag line %h in mclk cycle %0d before ch_tr_ready took it",
                       watch_case, slice, held, mclk_cycle));
      end else if (line != held) begin
        watch_broken[slice] = 1'b1;
        fail($sformatf("%s: slice %0d changed its held read of tag line %h to %h in mclk cycle %0d",
                       watch_case, slice, held, line, mclk_cycle));
      end
    endfunction

    // Stepped, the channel takes one write every other cycle so that it can
    // see each head before taking it, and keeps a tag-line write to
    // write_hold waiting until a pulse takes it.
    static function bit write_ready_next(int slice, bit transfer, bit valid, logic [25:0] addr);
      if (!write_step[slice])
        return chance(write_ready_percent);
      if (write_pulse[slice]) begin
        write_pulse[slice] = 1'b0;
        return 1'b1;
      end
      return !transfer && valid && addr != write_hold[slice];
    endfunction

    static function bit tag_return_due(int slice);
      return tag_returns[slice].size() != 0 && longint'(tag_returns[slice][0].due) <= mclk_cycle;
    endfunction

    // How the return offered in the next cycle looks while ch_tret_ready is
    // low. The true line is on the bus whenever ready is high, or when
    // show_line is set. The held mode keeps valid high with other bits until
    // the transfer. The withheld mode offers other bits in the first cycle,
    // withdraws valid until three cycles after ready was first seen high
    // (or 20 cycles without it), and then offers the line until the
    // transfer. The late mode does the same without the first cycle.
    static function void return_offer(int slice, bit offered, bit offering, bit first, logic ready,
                                      output bit shown, output bit withheld, output bit show_line,
                                      output logic [511:0] other);
      shown = 1'b1;
      withheld = 1'b0;
      show_line = 1'b0;
      other = offering ? tag_returns[slice][0].data : '0;
      if (offered && ready === 1'b1 && ready_cycle[slice] == 0)
        ready_cycle[slice] = offer_cycle[slice];
      if (!offering)
        return;
      if (first) begin
        offer_cycle[slice] = 1;
        ready_cycle[slice] = 0;
      end else begin
        offer_cycle[slice]++;
      end
      case (return_mode[slice])
        RETURN_HELD: begin
          other = churn512();
        end
        RETURN_WITHHELD, RETURN_LATE: begin
          other = churn512();
          if (offer_cycle[slice] > 1 || return_mode[slice] == RETURN_LATE) begin
            withheld = (ready_cycle[slice] == 0) ? offer_cycle[slice] <= 20
                                                 : offer_cycle[slice] <= ready_cycle[slice] + 3;
            show_line = !withheld;
          end
        end
        default: begin
          if (churn >= CHURN_WITHDRAW)
            shown = churn_chance(60);
          if (churn >= CHURN_DATA && churn_chance(70))
            other = churn512();
        end
      endcase
    endfunction

    // ========================================================================
    // Fabric model
    // ========================================================================

    static function logic [63:0] config_header(logic [3:0] register);
      return {56'd0, register, PACKET_CONFIG};
    endfunction

    static function void queue_inbound(logic [63:0] header, logic [63:0] data, int beats);
      packet_t packet;
      packet.header = header;
      packet.data = data;
      packet.beats = 2'(beats);
      packet.answer_by = '0;
      packet.rewrite = 1'b0;
      if (header == config_header(REGISTER_TAG_BASE))
        fabric_base = data[25:0];
      if (header == config_header(REGISTER_ENABLES))
        fabric_enables = data[3:0];
      inbound_queue.push_back(packet);
      inbound_queued++;
    endfunction

    // The fabric does not see mrst_n. Once fab_in_ready has fallen for it,
    // the fabric writes the tag-region base again, and the enables unless
    // it wants their reset value, ahead of every packet that it has not
    // started. Writes again that are still unsent from an earlier reset are
    // replaced.
    static function void queue_rewrite();
      packet_t kept [$];
      packet_t packet;
      int place;
      foreach (inbound_queue[i])
        if (!inbound_queue[i].rewrite || (i == 0 && inbound_beat != 0))
          kept.push_back(inbound_queue[i]);
        else
          inbound_sent++;
      inbound_queue = kept;
      place = (inbound_beat != 0) ? 1 : 0;
      packet.beats = 2'd2;
      packet.answer_by = '0;
      packet.rewrite = 1'b1;
      if (rewrite_enables || fabric_enables != 4'hF) begin
        packet.header = config_header(REGISTER_ENABLES);
        packet.data = 64'(fabric_enables);
        inbound_queue.insert(place, packet);
        inbound_queued++;
      end
      packet.header = config_header(REGISTER_TAG_BASE);
      packet.data = 64'(fabric_base);
      inbound_queue.insert(place, packet);
      inbound_queued++;
      rewrite_owed = 1'b0;
    endfunction

    // A packet whose data beat fab_in_ takes between the assertion of
    // mrst_n and the fall of fab_in_ready is emptied with the FIFO.
    static function void fabric_cycle(logic reset_n, logic ready);
      if (ready === 1'b0)
        inbound_emptying = 1'b0;
      if (rewrite_owed && !inbound_emptying && reset_n && !hold_config)
        queue_rewrite();
    endfunction

    static function void mclk_reset_asserted();
      rewrite_owed = 1'b1;
      inbound_emptying = 1'b1;
      base_written = 1'b0;
      reads_since_reset.delete();
      offers_since_reset.delete();
      writebacks_since_reset.delete();
    endfunction

    static function void queue_fill(fill_t fill);
      queue_inbound(fill.header, fill.data, 2);
      inbound_queue[$].answer_by = fill.answer_by;
    endfunction

    static function void fabric_receive(logic [63:0] beat);
      logic [3:0] kind;
      logic [22:0] key;
      fill_t fill;
      if (outbound_expect_data) begin
        fabric_memory[longint'(outbound_key)] = beat;
        outbound_expect_data = 1'b0;
        evictions++;
        key_evictions[longint'(outbound_key)] = evictions_of(outbound_key) + 1;
        return;
      end
      kind = beat[3:0];
      key = beat[33:11];
      if (beat[63:34] != 30'd0) begin
        fail($sformatf("fabric: outbound header %h has spare bits set", beat));
        return;
      end
      case (kind)
        PACKET_FILL_REQUEST: begin
          fill_requests++;
          if (beat[5:4] != (key[1:0] ^ key[22:21]))
            fail($sformatf("fabric: fill request %h names bank %0d for key %h", beat, beat[5:4], key));
          if (!expect_meta.exists(longint'(key)))
            fail($sformatf("fabric: fill request for key %h that no block maps to", key));
          fill.header = beat;
          fill.data = fabric_memory.exists(longint'(key)) ? fabric_memory[longint'(key)] : 64'd0;
          fill.due = 64'(fclk_cycle + rand_range(fill_latency_min, fill_latency_max));
          fill.answer_by = 64'(outbound_offered + FILL_BOUND);
          pending_fills.push_back(fill);
        end
        PACKET_EVICTION: begin
          if (!expect_meta.exists(longint'(key)))
            fail($sformatf("fabric: eviction of key %h that no block maps to", key));
          outbound_expect_data = 1'b1;
          outbound_key = key;
          if (stall_after_eviction_header)
            stalled_on_eviction = 1'b1;
        end
        PACKET_FLUSH_DONE: begin
          flush_done_count++;
          note("flush done");
          if (flush_replies > 0) begin
            flush_replies--;
            queue_inbound(config_header(REGISTER_FLUSH), 64'd1, 2);
          end
        end
        default: fail($sformatf("fabric: outbound header %h of unknown type", beat));
      endcase
    endfunction

    // a beat that fab_out_ offers, from the first cycle of its offer
    static function void outbound_cycle(logic valid, logic ready, logic [63:0] beat);
      if (valid !== 1'b1) begin
        outbound_offered = -1;
        return;
      end
      if (outbound_offered < 0)
        outbound_offered = fclk_cycle;
      if (ready === 1'b1) begin
        fabric_receive(beat);
        outbound_offered = -1;
      end
    endfunction

    // The fabric shares frst_n. It drops every fill that it still owes,
    // queued on fab_in_ or not, and starts any other half-sent packet again.
    // Dropped packets count as sent, so that waits on the queue end.
    static function void fabric_reset();
      packet_t kept [$];
      outbound_expect_data = 1'b0;
      outbound_offered = -1;
      inbound_beat = 0;
      stalled_on_eviction = 1'b0;
      pending_fills.delete();
      foreach (inbound_queue[i])
        if (inbound_queue[i].header[3:0] == PACKET_FILL && inbound_queue[i].beats == 2'd2)
          inbound_sent++;
        else
          kept.push_back(inbound_queue[i]);
      inbound_queue = kept;
    endfunction

    static function void inbound_taken(logic reset_n);
      if (inbound_beat == 0 && inbound_queue[0].beats == 2'd2) begin
        inbound_beat = 1;
      end else begin
        if (inbound_queue[0].header[3:0] == PACKET_FILL)
          fills_sent++;
        if (inbound_queue[0].header == config_header(REGISTER_TAG_BASE) && reset_n && !inbound_emptying
            && !base_written) begin
          base_written = 1'b1;
          base_written_mclk = mclk_cycle;
        end
        void'(inbound_queue.pop_front());
        inbound_beat = 0;
        inbound_sent++;
      end
    endfunction

    static function void release_fills();
      if (hold_fills)
        return;
      for (int i = 0; i < pending_fills.size(); i++) begin
        if (longint'(pending_fills[i].due) <= fclk_cycle) begin
          queue_fill(pending_fills[i]);
          pending_fills.delete(i);
          return;
        end
      end
    endfunction

    // every fill owed goes out at once, due or not
    static function void release_all_fills();
      foreach (pending_fills[i])
        queue_fill(pending_fills[i]);
      pending_fills.delete();
    endfunction

    // one fill held by hold_fills goes out on its own
    static function bit release_fill(logic [22:0] key);
      for (int i = 0; i < pending_fills.size(); i++)
        if (pending_fills[i].header[33:11] == key) begin
          queue_fill(pending_fills[i]);
          pending_fills.delete(i);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    static function int fills_owed(logic [22:0] key);
      int count;
      count = 0;
      foreach (pending_fills[i])
        if (pending_fills[i].header[33:11] == key)
          count++;
      return count;
    endfunction

    static function int evictions_of(logic [22:0] key);
      return key_evictions.exists(longint'(key)) ? key_evictions[longint'(key)] : 0;
    endfunction

    // one owed fill goes out at once, while hold_fills keeps the rest
    static function void release_fill_at(int index);
      queue_fill(pending_fills[index]);
      pending_fills.delete(index);
    endfunction

    // packets whose first beat fab_in_ has taken
    static function longint inbound_started();
      return inbound_sent + longint'(inbound_beat != 0);
    endfunction

    static function void count_refused(logic valid, logic ready);
      if (valid && !ready) begin
        inbound_refused_run++;
        inbound_refused_cycles++;
        if (inbound_refused_run > inbound_refused_longest)
          inbound_refused_longest = inbound_refused_run;
      end else begin
        inbound_refused_run = 0;
      end
    endfunction

    static function bit inbound_beat_ready(output logic [63:0] beat);
      beat = '0;
      if (inbound_queue.size() == 0 || (inbound_beat == 1 && inbound_hold_data))
        return 1'b0;
      beat = (inbound_beat == 0) ? inbound_queue[0].header : inbound_queue[0].data;
      inbound_queue[0].answer_by = '0;
      return 1'b1;
    endfunction

    // A fill still owed, or queued and not yet offered on fab_in_, past its
    // bound is reported once.
    static function void check_fill_bound();
      foreach (pending_fills[i])
        if (pending_fills[i].answer_by != '0 && fclk_cycle > longint'(pending_fills[i].answer_by)) begin
          fail($sformatf("bench: the fabric model still owes fill %h more than 3 us after fab_out_ offered its request",
                         pending_fills[i].header));
          pending_fills[i].answer_by = '0;
        end
      foreach (inbound_queue[i])
        if (inbound_queue[i].answer_by != '0 && fclk_cycle > longint'(inbound_queue[i].answer_by)) begin
          fail($sformatf("bench: the fabric model offers fill %h later than 3 us after fab_out_ offered its request",
                         inbound_queue[i].header));
          inbound_queue[i].answer_by = '0;
        end
    endfunction

    static function bit fabric_idle();
      return pending_fills.size() == 0 && inbound_queue.size() == 0 && !outbound_expect_data;
    endfunction

    // ========================================================================
    // Checks
    // ========================================================================

    static function bit channel_quiet();
      for (int s = 0; s < SLICES; s++)
        if (expect_queue[s].size() != 0 || tag_returns[s].size() != 0)
          return 1'b0;
      return mclk_cycle - last_channel_activity > 200;
    endfunction

    static function void report_fabric();
      note($sformatf("fabric: %0d fills waiting, %0d inbound packets queued (beat %0d)",
                     pending_fills.size(), inbound_queue.size(), inbound_beat));
      note($sformatf("fabric: %0d fill requests, %0d fills sent, %0d evictions", fill_requests,
                     fills_sent, evictions));
      foreach (pending_fills[i])
        note($sformatf("fabric: fill %h due fclk %0d", pending_fills[i].header, pending_fills[i].due));
    endfunction

    static function void report_unwritten();
      for (int s = 0; s < SLICES; s++)
        if (expect_queue[s].size() != 0)
          fail($sformatf("slice %0d: %0d accepted blocks never written, first %h", s,
                         expect_queue[s].size(), expect_queue[s][0].addr));
    endfunction

    static function void check_metadata_exact(string step);
      logic [63:0] actual;
      int block;
      int mark;
      mark = error_count;
      foreach (expect_meta[key]) begin
        actual = fabric_memory.exists(key) ? fabric_memory[key] : 64'd0;
        block = first_difference(512'(actual), 512'(expect_meta[key]), 2, 0);
        while (block >= 0) begin
          fail($sformatf("%s: metadata of slice %0d block %h is %0d, expected %0d", step, key >> 21,
                         {key[20:0], 5'(block)}, actual[2*block +: 2], expect_meta[key][2*block +: 2]));
          block = first_difference(512'(actual), 512'(expect_meta[key]), 2, block + 1);
        end
      end
      foreach (fabric_memory[key])
        if (!expect_meta.exists(key) && fabric_memory[key] != 64'd0)
          fail($sformatf("%s: metadata key %h never written holds %h", step, key, fabric_memory[key]));
      if (error_count == mark)
        note($sformatf("%s: metadata of %0d lines matches", step, expect_meta.size()));
    endfunction

    // after a flush that ran under traffic a block holds its last mode from
    // before the flush, or any mode written since
    static function void check_metadata_allowed(string step);
      logic [63:0] actual;
      logic [3:0] allowed;
      longint slot;
      int mark;
      mark = error_count;
      foreach (expect_meta[key]) begin
        actual = fabric_memory.exists(key) ? fabric_memory[key] : 64'd0;
        for (int j = 0; j < 32; j++) begin
          slot = key * 32 + j;
          allowed = 4'd0;
          allowed[meta_floor.exists(key) ? meta_floor[key][2*j +: 2] : 2'd0] = 1'b1;
          if (meta_after.exists(slot))
            allowed = allowed | meta_after[slot];
          if (!allowed[actual[2*j +: 2]])
            fail($sformatf("%s: metadata of slice %0d block %h is %0d, allowed set %b", step,
                           key >> 21, {key[20:0], 5'(j)}, actual[2*j +: 2], allowed));
        end
      end
      if (error_count == mark)
        note($sformatf("%s: metadata of %0d lines within the allowed modes", step, expect_meta.size()));
    endfunction

    static function void open_flush_window();
      meta_floor = expect_meta;
      meta_after.delete();
      flush_window_open = 1'b1;
    endfunction

    // after mrst_n the fabric's copy is all that survives of blocks not
    // written since
    static function void take_metadata_from_fabric();
      logic [63:0] held;
      logic [63:0] line_modes;
      foreach (expect_meta[key]) begin
        held = fabric_memory.exists(key) ? fabric_memory[key] : 64'd0;
        line_modes = expect_meta[key];
        for (int j = 0; j < 32; j++)
          if (!written_since_reset.exists(key * 32 + j))
            line_modes[2*j +: 2] = held[2*j +: 2];
        expect_meta[key] = line_modes;
      end
    endfunction

    static function void check_tags(string step);
      logic [511:0] actual;
      int mark;
      int shown;
      int granule;
      mark = error_count;
      foreach (expect_tags[key]) begin
        actual = channel_read(int'(key >> 26), 26'(key));
        shown = 0;
        granule = first_difference(actual, expect_tags[key], 4, 0);
        while (granule >= 0 && shown < 4) begin
          fail($sformatf("%s: slice %0d tag line %h block %0d granule %0d holds %h, expected %h",
                         step, key >> 26, 26'(key), granule / 4, granule % 4,
                         field(actual, 4, granule), field(expect_tags[key], 4, granule)));
          shown++;
          granule = first_difference(actual, expect_tags[key], 4, granule + 1);
        end
      end
      if (error_count == mark)
        note($sformatf("%s: tags of %0d lines match", step, expect_tags.size()));
    endfunction

    static function void check_data(string step);
      logic [511:0] actual;
      int mark;
      mark = error_count;
      foreach (expect_memory[key]) begin
        actual = channel_read(int'(key >> 26), 26'(key));
        if (actual != expect_memory[key])
          fail($sformatf("%s: slice %0d block %h differs in channel memory", step, key >> 26, 26'(key)));
      end
      if (error_count == mark)
        note($sformatf("%s: data of %0d blocks matches", step, expect_memory.size()));
    endfunction

    static function void check_partial_flags();
      if (partial_flags != partial_flags_expected)
        fail($sformatf("%0d partial writes to packed blocks, expected %0d", partial_flags,
                       partial_flags_expected));
    endfunction

    static function void report();
      for (int s = 0; s < SLICES; s++)
        note($sformatf("slice %0d: %0d blocks accepted, %0d written, %0d tag-line reads, %0d write-backs, %0d cycles of a return offered with other bits",
                       s, accepted_count[s], blocks_written[s], tag_reads[s], writebacks[s], junk_cycles[s]));
      note($sformatf("fabric: %0d fill requests, %0d fills, %0d evictions, %0d flushes done",
                     fill_requests, fills_sent, evictions, flush_done_count));
    endfunction

    // ========================================================================
    // Traffic
    // ========================================================================

    static function logic [25:0] random_address();
      logic [25:0] page;
      case (rand_range(0, 2))
        0: page = PAGE0;
        1: page = PAGE1;
        default: page = PAGE2;
      endcase
      return page + 26'(rand_range(0, 1023));
    endfunction

    // mix: 0 balanced, 1 compressible, 2 mostly raw
    static function void queue_random_traffic(int slice, int count, int mix, int gap_percent);
      logic [25:0] addr;
      logic [511:0] data;
      logic [63:0] mask;
      int run;
      int kind;
      int roll;
      bit allowed;
      while (count > 0) begin
        addr = random_address();
        run = chance(50) ? rand_range(1, 40) : rand_range(1, 3);
        kind = rand_range(0, 8);
        for (int i = 0; i < run && count > 0; i++) begin
          roll = rand_range(0, 99);
          allowed = partial_allowed(slice, addr);
          mask = FULL_MASK;
          if (mix == 1) begin
            data = make_data(chance(80) ? kind % 7 : rand_range(0, 6));
          end else if (mix == 2 && roll < 70) begin
            data = rand512();
            if (roll < 30 && allowed)
              mask = make_partial_mask();
          end else if (roll < 15 && allowed) begin
            data = make_data(rand_range(0, 7));
            mask = make_partial_mask();
          end else begin
            data = make_data(chance(70) ? kind : rand_range(0, 8));
          end
          queue_block(slice, addr, data, mask, 16'(rand64()),
                      chance(gap_percent) ? rand_range(1, 6) : 0);
          addr = addr + 26'd1;
          count--;
        end
      end
    endfunction

    static function void queue_sequential(int slice, logic [25:0] start, int count, bit compressible);
      for (int i = 0; i < count; i++)
        queue_kind(slice, start + 26'(i), compressible ? rand_range(0, 6) : 7);
    endfunction

    // the same on every slice
    static function void queue_traffic_everywhere(int count, int mix, int gap_percent);
      for (int s = 0; s < SLICES; s++)
        queue_random_traffic(s, count, (mix < 0) ? s % 3 : mix, gap_percent);
    endfunction

  endclass

endpackage
