// ============================================================================
// wbu_fabric_link.sv
// Fabric packets on mclk: owners, replay, inbound parse
// ============================================================================

import wbu_pkg::*;

module wbu_fabric_link (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        check_enable,

  // fabric port, mclk side
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic                        out_beats,
  output logic [BEAT_WIDTH-1:0]       out_beat0,
  output logic [BEAT_WIDTH-1:0]       out_beat1,
  input  logic                        out_retire,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic                        in_beats,
  input  logic [BEAT_WIDTH-1:0]       in_beat0,
  input  logic [BEAT_WIDTH-1:0]       in_beat1,
  input  logic                        fclk_reset_event,
  input  logic                        fclk_in_reset,

  // bank requests: kind 0 fill request, 1 eviction
  input  logic [BANKS-1:0]            bank_req_valid,
  input  logic [BANKS-1:0]            bank_req_kind,
  input  logic [BANKS-1:0]            bank_req_buffer,
  input  logic [BANKS-1:0][22:0]      bank_req_key,
  input  logic [BANKS-1:0][63:0]      bank_req_data,
  output logic [BANKS-1:0]            sel_override,
  output logic                        sel_kind,
  output logic                        sel_buffer,
  output logic [BANKS-1:0]            ack_valid,
  output logic                        ack_kind,
  output logic                        ack_buffer,
  output logic [BANKS-1:0]            retire_valid,
  output logic                        retire_kind,
  output logic                        retire_buffer,
  output logic                        link_reset,

  // fills
  output logic [BANKS-1:0]            fill_valid,
  output logic                        fill_buffer,
  output logic [22:0]                 fill_key,
  output logic [63:0]                 fill_data,
  input  logic [BANKS-1:0]            bank_fill_ready,

  // flush done
  input  logic                        done_request,
  output logic                        done_ack,
  output logic                        done_retired,

  // configuration writes
  output logic                        cfg_write_valid,
  output logic [3:0]                  cfg_write_register,
  output logic [63:0]                 cfg_write_data
);

  localparam int LIST_DEPTH = 8;

  typedef enum logic [1:0] {
    OWNER_FILL_REQUEST = 2'd0,
    OWNER_EVICTION     = 2'd1,
    OWNER_FLUSH_DONE   = 2'd2
  } owner_kind_t;

  // ==========================================================================
  // Owner list and epoch
  // ==========================================================================

  // One entry for each packet in the output register or the outbound FIFO,
  // in push order.
  owner_kind_t owner_kind   [LIST_DEPTH];
  logic [1:0]  owner_bank   [LIST_DEPTH];
  logic        owner_buffer [LIST_DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [2:0]  replay_pointer;
  logic [3:0]  replay_left;
  owner_kind_t replay_kind;
  logic [1:0]  replay_bank;
  logic        replay_buffer;
  logic [EPOCH_WIDTH-1:0] epoch;
  logic        replaying;

  assign replaying = replay_left != 4'd0;

  // ==========================================================================
  // Outbound selection
  // ==========================================================================

  // sources 0 to 3 are the banks, 4 is flush done
  localparam int SOURCES = BANKS + 1;

  logic [SOURCES-1:0] source_valid;
  logic [2:0]         last_source;
  logic [2:0]         pick_source;
  logic               pick_any;

  assign source_valid = {done_request, bank_req_valid};

  // round robin from the source after the last one sent
  always_comb begin
    pick_source = '0;
    pick_any    = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      if (!pick_any && source_valid[s] && 3'(s) > last_source) begin
        pick_source = 3'(s);
        pick_any    = 1'b1;
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (!pick_any && source_valid[s]) begin
        pick_source = 3'(s);
        pick_any    = 1'b1;
      end
    end
  end

  // a replay resends the list from its head before anything new
  owner_kind_t push_kind;
  logic [1:0]  push_bank;
  logic        push_buffer;
  logic        packet_valid;
  logic        push;
  logic        load;
  logic        append;
  logic [22:0] push_key;
  logic [63:0] push_data;

  always_comb begin
    if (replaying) begin
      push_kind   = replay_kind;
      push_bank   = replay_bank;
      push_buffer = replay_buffer;
    end else if (pick_source == 3'(BANKS)) begin
      push_kind   = OWNER_FLUSH_DONE;
      push_bank   = '0;
      push_buffer = 1'b0;
    end else begin
      push_kind   = bank_req_kind[pick_source[1:0]] ? OWNER_EVICTION : OWNER_FILL_REQUEST;
      push_bank   = pick_source[1:0];
      push_buffer = bank_req_buffer[pick_source[1:0]];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sel_override[b] = replaying && replay_kind != OWNER_FLUSH_DONE && replay_bank == 2'(b);
    end
  end

  assign sel_kind   = replay_kind == OWNER_EVICTION;
  assign sel_buffer = replay_buffer;

  assign push_key  = bank_req_key[push_bank];
  assign push_data = bank_req_data[push_bank];

  // A packet enters the list when it is loaded into the output register,
  // which an fclk reset empties. Nothing is loaded in the cycle of that
  // reset, so every entry of the list at that edge is resent.
  assign push   = out_valid && out_ready;
  assign load   = (!packet_valid || push) && !fclk_reset_event
               && (replaying || pick_any && count != 4'(LIST_DEPTH));
  assign append = load && !replaying;

  // ==========================================================================
  // Packet build and output register
  // ==========================================================================

  logic                  packet_beats;
  logic [BEAT_WIDTH-1:0] packet_beat0;
  logic [BEAT_WIDTH-1:0] packet_beat1;

  always_comb begin
    packet_beat0 = '0;
    packet_beat1 = '0;
    packet_beats = 1'b0;
    case (push_kind)
      OWNER_FILL_REQUEST: begin
        packet_beat0[HDR_TYPE_LSB +: 4]            = PKT_FILL_REQ;
        packet_beat0[HDR_BANK_LSB +: 2]            = push_bank;
        packet_beat0[HDR_BUFFER_BIT]               = push_buffer;
        packet_beat0[HDR_EPOCH_LSB +: EPOCH_WIDTH] = epoch;
        packet_beat0[HDR_KEY_LSB +: KEY_WIDTH]     = push_key;
      end
      OWNER_EVICTION: begin
        packet_beat0[HDR_TYPE_LSB +: 4]        = PKT_EVICT;
        packet_beat0[HDR_KEY_LSB +: KEY_WIDTH] = push_key;
        packet_beat1                           = push_data;
        packet_beats                           = 1'b1;
      end
      default: begin
        packet_beat0[HDR_TYPE_LSB +: 4] = PKT_FLUSH_DONE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fclk_reset_event) begin
      packet_valid <= 1'b0;
    end else if (load) begin
      packet_valid <= 1'b1;
    end else if (push) begin
      packet_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_beats <= packet_beats;
      out_beat0 <= packet_beat0;
      out_beat1 <= packet_beat1;
    end
  end

  // the port may take a packet in the cycle of the event, which would then
  // be sent twice
  assign out_valid = rst_n && packet_valid && !fclk_reset_event;

  // owners learn of their load, and of their retirement in push order
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ack_valid[b]    = load && push_kind != OWNER_FLUSH_DONE && push_bank == 2'(b);
      retire_valid[b] = out_retire && owner_kind[head] != OWNER_FLUSH_DONE && owner_bank[head] == 2'(b);
    end
  end

  assign ack_kind      = push_kind == OWNER_EVICTION;
  assign ack_buffer    = push_buffer;
  assign retire_kind   = owner_kind[head] == OWNER_EVICTION;
  assign retire_buffer = owner_buffer[head];
  assign done_ack      = append && push_kind == OWNER_FLUSH_DONE;
  assign done_retired  = out_retire && owner_kind[head] == OWNER_FLUSH_DONE;
  assign link_reset    = fclk_reset_event;

  // ==========================================================================
  // List update
  // ==========================================================================

  logic [2:0] head_next;
  logic [3:0] count_next;
  logic [2:0] replay_next;

  assign head_next  = out_retire ? head + 3'd1 : head;
  assign count_next = count + 4'(append) - 4'(out_retire);

  always_ff @(posedge clk) begin
    if (append) begin
      owner_kind[tail]   <= push_kind;
      owner_bank[tail]   <= push_bank;
      owner_buffer[tail] <= push_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head           <= '0;
      tail           <= '0;
      count          <= '0;
      replay_pointer <= '0;
      replay_left    <= '0;
      last_source    <= 3'(SOURCES - 1);
    end else begin
      head  <= head_next;
      count <= count_next;
      if (append) begin
        tail        <= tail + 3'd1;
        last_source <= pick_source;
      end
      if (fclk_reset_event) begin
        replay_pointer <= head_next;
        replay_left    <= count_next;
      end else if (load && replaying) begin
        replay_pointer <= replay_pointer + 3'd1;
        replay_left    <= replay_left - 4'd1;
      end
    end
  end

  // Epoch. A fill requested before a reset of either domain alone must not
  // match a later miss, so the epoch steps at each such reset and is kept
  // through mrst_n. It restarts at zero only while both domains are in
  // reset, as at power-up, when the fabric owes no fill.
  //
  // mrst_n alone steps it only once a fill request has been loaded in the
  // current epoch. A train of mrst_n pulses would otherwise wrap it in about
  // 64 cycles while an old fill is still owed. Each step now takes a tag
  // walk and a miss, which the fabric's bound on fill latency covers.
  logic rst_n_q;
  logic epoch_used;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && fclk_in_reset) begin
      epoch      <= '0;
      epoch_used <= 1'b0;
    end else if (!rst_n && rst_n_q && epoch_used || fclk_reset_event) begin
      epoch      <= epoch + 1'b1;
      epoch_used <= 1'b0;
    end else if (rst_n && load && push_kind == OWNER_FILL_REQUEST) begin
      epoch_used <= 1'b1;
    end
  end

  // the owner under the replay pointer, held in a register of its own
  assign replay_next = fclk_reset_event ? head_next : replay_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (fclk_reset_event || load && replaying) begin
      replay_kind   <= owner_kind[replay_next];
      replay_bank   <= owner_bank[replay_next];
      replay_buffer <= owner_buffer[replay_next];
    end
  end

  // ==========================================================================
  // Inbound packets
  // ==========================================================================

  logic [3:0]  in_type;
  logic [1:0]  in_bank;
  logic        fill_live;

  assign in_type   = in_beat0[HDR_TYPE_LSB +: 4];
  assign in_bank   = in_beat0[HDR_BANK_LSB +: 2];
  assign fill_live = in_type == PKT_FILL && in_beats && in_beat0[HDR_EPOCH_LSB +: EPOCH_WIDTH] == epoch;

  assign fill_buffer = in_beat0[HDR_BUFFER_BIT];
  assign fill_key    = in_beat0[HDR_KEY_LSB +: KEY_WIDTH];
  assign fill_data   = in_beat1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_valid[b] = in_valid && fill_live && in_bank == 2'(b);
    end
  end

  // A fill of another epoch, an unknown type or a short packet is dropped.
  assign in_ready = rst_n && (!fill_live || bank_fill_ready[in_bank]);

  assign cfg_write_valid    = in_valid && in_type == PKT_CONFIG && in_beats;
  assign cfg_write_register = in_beat0[HDR_REG_LSB +: 4];
  assign cfg_write_data     = in_beat1;

  // ==========================================================================
  // Checks
  // ==========================================================================

  retire_check: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) !(out_retire && count == 4'd0));

endmodule
