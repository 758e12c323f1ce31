// ============================================================================
// wbu_md_queue.sv
// Mode message queue of one slice
// ============================================================================

import wbu_pkg::*;

module wbu_md_queue #(
  parameter int SLICE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_enable,

  // mode link from the slice
  input  logic                md_valid,
  input  logic [MD_WIDTH-1:0] md_data,
  output logic                md_credit,

  // head towards the crossbar
  output logic                head_valid,
  output logic [1:0]          head_bank,
  output logic [MD_WIDTH-1:0] head_data,
  input  logic                pop,

  // flush drain: messages queued up to a request
  input  logic                drain_request,
  output logic                drain_done
);

  localparam int DEPTH = MD_CREDITS;

  // ==========================================================================
  // Link input register
  // ==========================================================================

  // The link is registered at both ends, so that the slice's output register
  // reaches only this register across the top.
  logic                link_valid;
  logic [MD_WIDTH-1:0] link_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= md_valid;
    end
  end

  // The data register loads every cycle, so that md_valid, which crosses
  // up to 450 um from the farthest slice, reaches one flip-flop and not
  // the enables of all of them. Only a word with link_valid is used.
  always_ff @(posedge clk) begin
    link_data <= md_data;
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [MD_WIDTH-1:0] entry [DEPTH];
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [1:0]          read_pointer_next;
  logic [2:0]          count;
  logic [2:0]          count_next;
  logic                full;

  assign full = count == 3'(DEPTH);

  // The free slot under the write pointer samples the link every cycle, so
  // only the pointer and count depend on link_valid.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!full && write_pointer == 2'(i)) begin
        entry[i] <= link_data;
      end
    end
  end

  // Pointers and count. The pop comes late from the banks through the
  // crossbar, so it selects between values formed ahead of it. These values
  // are kept as nets, because synthesis otherwise folds the pop into the
  // logic that forms them, and the pop then passes several gates.
  (* keep *)
  logic [2:0] count_kept;
  (* keep *)
  logic [2:0] count_popped;

  assign count_kept   = count + 3'(link_valid);
  assign count_popped = count_kept - 3'd1;
  assign count_next   = pop ? count_popped : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (link_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer_next;
      count        <= count_next;
    end
  end

  // ==========================================================================
  // Head and credit return
  // ==========================================================================

  // The head's bank comes from a register of its own, so that the crossbar
  // arbitrates without waiting for the 117-bit head multiplexer. The low
  // line bits of every slot are held in head order (line_low[j] for slot
  // read_pointer + j), and the place under the write pointer takes the link
  // word, as the storage does. The pop then only shifts them by one place,
  // between candidates kept as nets like those of the count.
  logic [DEPTH-1:0][1:0] line_low;
  logic [1:0]            next_slot;

  (* keep *)
  logic [DEPTH-1:0][1:0] low_kept;

  assign next_slot         = read_pointer + 2'd1;
  assign read_pointer_next = pop ? next_slot : read_pointer;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      low_kept[j] = !full && count[1:0] == 2'(j) ? link_data[1:0] : line_low[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      line_low[j] <= pop ? low_kept[(j + 1) % DEPTH] : low_kept[j];
    end
  end

  assign head_valid = count != 3'd0;
  assign head_data  = entry[read_pointer];
  assign head_bank  = line_low[0] ^ 2'(SLICE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_credit <= 1'b0;
    end else begin
      md_credit <= pop;
    end
  end

  // ==========================================================================
  // Flush drain
  // ==========================================================================

  // Messages leave in order, so counting down the ones queued at the request
  // tells when the last of them has been taken.
  logic [2:0] drain_count;

  (* keep *)
  logic [2:0] drain_kept;
  (* keep *)
  logic [2:0] drain_popped;

  assign drain_kept   = drain_request ? count_kept : drain_count;
  assign drain_popped = drain_request ? count_popped : drain_count - 3'(drain_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else begin
      drain_count <= pop ? drain_popped : drain_kept;
    end
  end

  assign drain_done = drain_count == 3'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // a message with no credit, or a pop from an empty queue
  overflow_check: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) !(link_valid && full));

  underflow_check: assert property (@(posedge clk) disable iff (!rst_n || !check_enable) !(pop && !head_valid));

endmodule
