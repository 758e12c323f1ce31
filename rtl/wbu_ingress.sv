// ============================================================================
// wbu_ingress.sv
// Input register and admission of L2 blocks
// ============================================================================

import wbu_pkg::*;

module wbu_ingress (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 port_enable,
  input  logic                                 check_enable,

  // L2 port
  input  logic                                 l2_valid,
  output logic                                 l2_ready,
  input  logic [DATA_WIDTH-1:0]                l2_data,
  input  logic [MASK_WIDTH-1:0]                l2_mask,
  input  logic [TAG_WIDTH-1:0]                 l2_tag,
  input  logic [ADDR_WIDTH-1:0]                l2_addr,

  // configuration
  input  logic                                 enable,
  input  logic [ADDR_WIDTH-1:0]                tag_base,

  // S0 register
  output logic                                 accept,
  output logic                                 s0_valid,
  output logic [DATA_WIDTH-1:0]                s0_data,
  output logic [MASK_WIDTH-1:0]                s0_mask,
  output logic [TAG_WIDTH-1:0]                 s0_tag,
  output logic [ADDR_WIDTH-1:0]                s0_addr,
  output logic [ADDR_WIDTH-1:0]                s0_line,
  output logic                                 s4_valid,

  // admission
  input  logic                                 mode_credit_ok,
  input  logic                                 queue_release,
  input  logic                                 writeback_reserve,
  output logic                                 queue_room,
  input  logic                                 update_release,
  input  logic                                 update_taken,
  input  logic [$clog2(TAG_ENTRIES+1)-1:0]     free_entries,
  input  logic                                 writeback_slot_request,
  output logic                                 idle
);

  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_ENTRIES + 1);
  localparam int UPDATE_FIFO_DEPTH = 4;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  logic ready_q;

  // l2_ready drops with the reset itself, not at the next edge
  assign l2_ready = ready_q & port_enable;
  assign accept   = l2_valid & l2_ready;

  // ==========================================================================
  // S0 register
  // ==========================================================================

  logic [ADDR_WIDTH-1:0] s0_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_data <= l2_data;
      s0_mask <= l2_mask;
      s0_tag  <= l2_tag;
      s0_addr <= l2_addr;
      s0_base <= tag_base;
    end
  end

  // tag-line address with the base seen at acceptance
  assign s0_line = s0_base + ADDR_WIDTH'(s0_addr[ADDR_WIDTH-1:5]);

  // stages S1 to S4 occupied
  logic [4:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], s0_valid};
    end
  end

  assign s4_valid = stage_valid[4];

  // ==========================================================================
  // Write queue room
  // ==========================================================================

  // Every block from acceptance on and every closed tag line holds a queue
  // entry until the queue reads it out. The count and the room are worked
  // out from the registers for both outcomes, and accept only selects
  // between them, because l2_valid arrives late in the cycle.
  logic [QUEUE_COUNT_WIDTH-1:0] queue_reserved;
  logic [QUEUE_COUNT_WIDTH-1:0] queue_base;
  logic [QUEUE_COUNT_WIDTH-1:0] queue_base_accepted;
  logic                         queue_room_idle;
  logic                         queue_room_accepted;

  assign queue_base = queue_reserved
                    + QUEUE_COUNT_WIDTH'(writeback_reserve)
                    - QUEUE_COUNT_WIDTH'(queue_release);

  assign queue_base_accepted = queue_base + QUEUE_COUNT_WIDTH'(1);

  // room for one block and one tag-line write-back in the next cycle
  assign queue_room_idle     = queue_base <= QUEUE_COUNT_WIDTH'(QUEUE_ENTRIES - 2);
  assign queue_room_accepted = queue_base <= QUEUE_COUNT_WIDTH'(QUEUE_ENTRIES - 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_reserved <= '0;
      queue_room     <= 1'b0;
    end else begin
      queue_reserved <= accept ? queue_base_accepted : queue_base;
      queue_room     <= accept ? queue_room_accepted : queue_room_idle;
    end
  end

  // ==========================================================================
  // Tag-update FIFO room
  // ==========================================================================

  // A block holds a FIFO place from acceptance until S2 finds it needs none
  // or the tag engine takes its update.
  logic [2:0] update_reserved;
  logic [2:0] update_base;
  logic [2:0] update_base_accepted;
  logic       update_room_idle;
  logic       update_room_accepted;

  assign update_base          = update_reserved - 3'(update_release) - 3'(update_taken);
  assign update_base_accepted = update_base + 3'd1;
  assign update_room_idle     = update_base < 3'(UPDATE_FIFO_DEPTH);
  assign update_room_accepted = update_base < 3'(UPDATE_FIFO_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_reserved <= '0;
    end else begin
      update_reserved <= accept ? update_base_accepted : update_base;
    end
  end

  // ==========================================================================
  // Tag-line entries
  // ==========================================================================

  // free entries must outnumber the blocks in S0 to S2 of the next cycle
  logic [1:0] early_blocks;
  logic       entry_room_idle;
  logic       entry_room_accepted;

  assign early_blocks        = 2'(s0_valid) + 2'(stage_valid[1]);
  assign entry_room_idle     = free_entries > $bits(free_entries)'(early_blocks);
  assign entry_room_accepted = free_entries > $bits(free_entries)'(early_blocks) + $bits(free_entries)'(1);

  // ==========================================================================
  // Write-back slot
  // ==========================================================================

  // A closed tag line needs one cycle in which S6 writes no block. When an
  // accepted block would leave no empty stage on its way to S4, l2_ready
  // drops for one cycle to make one.
  logic stages_full;
  logic slot_hold;

  assign stages_full = s0_valid
                     & stage_valid[1]
                     & stage_valid[2]
                     & stage_valid[3];

  assign slot_hold = writeback_slot_request & stages_full;

  // ==========================================================================
  // Ready register
  // ==========================================================================

  logic ready_idle;
  logic ready_accepted;
  logic ready_next;

  assign ready_idle = enable
                    & queue_room_idle
                    & update_room_idle
                    & entry_room_idle;

  assign ready_accepted = enable
                        & queue_room_accepted
                        & update_room_accepted
                        & entry_room_accepted
                        & ~slot_hold;

  // The credit check compares the late block address itself, so it joins
  // after the select.
  assign ready_next = (accept ? ready_accepted : ready_idle) & mode_credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign idle = ~ready_q
              & (queue_reserved == '0)
              & (update_reserved == '0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (queue_reserved <= QUEUE_COUNT_WIDTH'(QUEUE_ENTRIES));
      assert (update_reserved <= 3'(UPDATE_FIFO_DEPTH));
    end
  end

endmodule
