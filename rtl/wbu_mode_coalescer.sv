// ============================================================================
// wbu_mode_coalescer.sv
// Open mode line and the mode link to the top
// ============================================================================

import wbu_pkg::*;

module wbu_mode_coalescer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enable,
  input  logic                  check_enable,

  // acceptance
  input  logic                  accept,
  input  logic [LINE_WIDTH-1:0] accept_line,
  input  logic                  enable,
  input  logic                  flush,
  output logic                  credit_ok,

  // S2
  input  logic                  s2_valid,
  input  mode_t                 s2_mode,
  input  logic [ADDR_WIDTH-1:0] s2_addr,

  // mode link
  output logic                  md_valid,
  output logic [MD_WIDTH-1:0]   md_data,
  input  logic                  md_credit,
  output logic                  flush_done,
  output logic                  idle
);

  localparam int BLOCKS     = 32;
  localparam int MODE_BITS  = 2 * BLOCKS;
  localparam int IDLE_LIMIT = 16;

  // ==========================================================================
  // Line view at acceptance
  // ==========================================================================

  // Lines open and close here, in acceptance order, so that a block that
  // opens a line takes its credit at once. The decisions reach S2 through
  // a marker pipeline that keeps step with the detector.
  logic [LINE_WIDTH-1:0] key_q;
  logic                  open_q;
  logic [3:0]            idle_cycles;
  logic                  opens;
  logic                  close_now;

  assign opens     = ~open_q | (accept_line != key_q) | flush;
  assign close_now = ~accept & open_q & (flush | ~enable | (idle_cycles == 4'(IDLE_LIMIT - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      idle_cycles <= '0;
    end else if (accept) begin
      open_q      <= 1'b1;
      idle_cycles <= '0;
    end else if (close_now) begin
      open_q      <= 1'b0;
      idle_cycles <= '0;
    end else if (open_q) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      key_q <= accept_line;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic       credit_return;
  logic [2:0] credits;
  logic [2:0] credits_next;

  assign credits_next = credits - 3'(accept & opens) + 3'(credit_return);

  // A credit stays free for the next block in case it opens a line. Both
  // outcomes of the late key compare are worked out from the registers.
  logic credit_ok_opened;
  logic credit_ok_kept;

  assign credit_ok_kept   = (credits != 3'd0) | credit_return;
  assign credit_ok_opened = (credits > 3'd1) | ((credits == 3'd1) & credit_return);
  assign credit_ok        = (accept & opens) ? credit_ok_opened : credit_ok_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 3'(MD_CREDITS);
    end else begin
      credit_return <= md_credit;
      credits       <= credits_next;
    end
  end

  // ==========================================================================
  // Marker pipeline, S0 to S2
  // ==========================================================================

  // For a block the event bit says that it opens a line, for an empty cycle
  // that the open line closes.
  logic [2:0] event_pipe;
  logic [2:0] flush_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pipe <= '0;
      flush_pipe <= '0;
    end else begin
      event_pipe <= {event_pipe[1:0], accept ? opens : close_now};
      flush_pipe <= {flush_pipe[1:0], flush};
    end
  end

  // ==========================================================================
  // Line at S2
  // ==========================================================================

  // md_data is the line being built. When a block opens a new line, the old
  // one is sent from md_data in the next cycle and the block waits one cycle
  // in the held register.
  logic                  md_valid_q;
  logic                  line_open;
  logic                  held_valid;
  logic [4:0]            held_block;
  mode_t                 held_mode;
  logic [LINE_WIDTH-1:0] held_line;
  logic                  flush_done_q;

  logic [4:0]            s2_block;
  logic [LINE_WIDTH-1:0] s2_line;
  logic                  s2_opens;
  logic                  s2_joins;
  logic                  s2_close;
  logic                  s2_flush;

  assign s2_block = s2_addr[4:0];
  assign s2_line  = s2_addr[ADDR_WIDTH-1:5];
  assign s2_opens = s2_valid & event_pipe[2];
  assign s2_joins = s2_valid & ~event_pipe[2];
  assign s2_close = ~s2_valid & event_pipe[2];
  assign s2_flush = flush_pipe[2];

  // line fields
  logic [MODE_BITS-1:0]  line_modes;
  logic [BLOCKS-1:0]     line_mask;
  logic [LINE_WIDTH-1:0] line_key;

  assign {line_modes, line_mask, line_key} = md_data;

  // the S2 block's own field
  logic [MODE_BITS-1:0]  fresh_modes;
  logic [MODE_BITS-1:0]  fresh_field;
  logic [BLOCKS-1:0]     fresh_mask;

  assign fresh_modes = MODE_BITS'(s2_mode) << (2 * s2_block);
  assign fresh_field = MODE_BITS'(2'b11) << (2 * s2_block);
  assign fresh_mask  = BLOCKS'(1) << s2_block;

  // the line as it stands, with the held block or a joining block merged
  logic [MODE_BITS-1:0]  work_modes;
  logic [BLOCKS-1:0]     work_mask;
  logic [LINE_WIDTH-1:0] work_key;

  // A joining block's mode goes in through a shifted field mask. Yosys
  // reads a part-select at a variable offset on the left as a select at a
  // negative offset, which Verilator then simulates wrongly.
  always_comb begin
    if (held_valid) begin
      work_modes = MODE_BITS'(held_mode) << (2 * held_block);
      work_mask  = BLOCKS'(1) << held_block;
      work_key   = held_line;
    end else begin
      work_modes = line_modes;
      work_mask  = line_mask;
      work_key   = line_key;
    end
    if (s2_joins) begin
      work_modes = (work_modes & ~fresh_field) | fresh_modes;
      work_mask  = work_mask | fresh_mask;
    end
  end

  // sends
  logic send_line;
  logic send_held;
  logic hold_block;
  logic start_line;

  assign send_line  = ~held_valid & line_open & (s2_opens | s2_close);
  assign send_held  = held_valid & (s2_opens | s2_close);
  assign hold_block = s2_opens & (held_valid | line_open);
  assign start_line = s2_opens & ~held_valid & ~line_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_valid_q   <= 1'b0;
      line_open    <= 1'b0;
      held_valid   <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      md_valid_q   <= send_line | send_held;
      line_open    <= s2_valid | (held_valid & ~s2_close) | (line_open & ~s2_close);
      held_valid   <= hold_block;
      flush_done_q <= s2_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_block) begin
      held_block <= s2_block;
      held_mode  <= s2_mode;
      held_line  <= s2_line;
    end
  end

  always_ff @(posedge clk) begin
    if (start_line) begin
      md_data <= {fresh_modes, fresh_mask, s2_line};
    end else if (held_valid | s2_joins) begin
      md_data <= {work_modes, work_mask, work_key};
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign md_valid   = md_valid_q & port_enable;
  assign flush_done = flush_done_q;

  assign idle = ~open_q
              & ~line_open
              & ~held_valid
              & ~md_valid_q
              & ~flush_done_q
              & ~credit_return
              & (credits == 3'(MD_CREDITS))
              & (event_pipe == '0)
              & (flush_pipe == '0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(s2_joins && !line_open && !held_valid));
      assert (!(s2_close && !line_open && !held_valid));
      assert (credits <= 3'(MD_CREDITS));
    end
  end

endmodule
