// ============================================================================
// wbu_async_fifo.sv
// Eight-entry asynchronous FIFO of fabric packets
// ============================================================================

import wbu_pkg::*;

module wbu_async_fifo #(
  parameter bit PRELOAD = 1'b0
) (
  // write side
  input  logic                  wclk,
  input  logic                  w_clear,
  input  logic                  w_write,
  input  logic                  w_push,
  input  logic                  w_beats,
  input  logic [BEAT_WIDTH-1:0] w_beat0,
  input  logic [BEAT_WIDTH-1:0] w_beat1,
  output logic                  w_full,
  output logic [3:0]            w_used_next,
  input  logic                  w_retire_enable,
  output logic                  w_retire,
  output logic                  w_read_zero,

  // read side
  input  logic                  rclk,
  input  logic                  r_clear,
  input  logic                  r_take,
  input  logic                  r_free,
  output logic                  r_valid,
  output logic                  r_beats,
  output logic [BEAT_WIDTH-1:0] r_beat0,
  output logic [BEAT_WIDTH-1:0] r_beat1,
  output logic                  r_write_zero
);

  localparam int DEPTH         = 8;
  localparam int INDEX_WIDTH   = 3;
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int ENTRY_WIDTH   = 2 * BEAT_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(
    input logic [POINTER_WIDTH-1:0] gray
  );
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic is_full(
    input logic [POINTER_WIDTH-1:0] write_pointer,
    input logic [POINTER_WIDTH-1:0] read_pointer
  );
    return (write_pointer[INDEX_WIDTH] != read_pointer[INDEX_WIDTH])
        && (write_pointer[INDEX_WIDTH-1:0] == read_pointer[INDEX_WIDTH-1:0]);
  endfunction

  logic [ENTRY_WIDTH-1:0]   storage [DEPTH];

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] retire_binary;
  logic [POINTER_WIDTH-1:0] free_gray_write_side;
  logic [POINTER_WIDTH-1:0] free_binary_write_side;

  logic [POINTER_WIDTH-1:0] take_binary;
  logic [POINTER_WIDTH-1:0] free_binary;
  logic [POINTER_WIDTH-1:0] free_binary_next;
  logic [POINTER_WIDTH-1:0] free_gray;
  logic [POINTER_WIDTH-1:0] write_gray_read_side;
  logic [POINTER_WIDTH-1:0] write_binary_read_side;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // The pointers have no reset. Each side empties the FIFO with its own
  // clear, which is safe only while the other side ignores the pointers and
  // stays stopped until it sees them at zero (w_read_zero, r_write_zero).
  // The owner of the FIFO orders the two clears.
  //
  // Every control input must come from registers of its own clock, with no
  // asynchronous reset in its logic. Such a reset could reach the pointer
  // and word registers on different sides of an edge, and publish a slot
  // whose store did not happen.

  // w_write stores an entry and w_push publishes it. With PRELOAD the entry
  // goes to the slot after those published in the same cycle, and a later
  // w_push publishes it, so the store can come a cycle ahead of the decision.
  logic [INDEX_WIDTH-1:0] write_slot;

  assign write_slot = PRELOAD ? write_binary_next[INDEX_WIDTH-1:0] : write_binary[INDEX_WIDTH-1:0];

  always_ff @(posedge wclk) begin
    if (w_write) begin
      storage[write_slot] <= {w_beats, w_beat1, w_beat0};
    end
  end

  always_comb begin
    write_binary_next = write_binary;
    if (w_clear) begin
      write_binary_next = '0;
    end else if (w_push) begin
      write_binary_next = write_binary + 1'b1;
    end
  end

  always_ff @(posedge wclk) begin
    write_binary <= write_binary_next;
    write_gray   <= write_binary_next ^ (write_binary_next >> 1);
  end

  // read pointer as seen here
  wbu_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_free_gray (
    .clk (wclk),
    .d   (free_gray),
    .q   (free_gray_write_side)
  );

  assign free_binary_write_side = gray_to_binary(free_gray_write_side);

  // entries held after this cycle, as far as this side has seen them freed
  assign w_full      = is_full(write_binary, free_binary_write_side);
  assign w_used_next = write_binary_next - free_binary_write_side;
  assign w_read_zero = (free_gray_write_side == '0);

  // one retire pulse for each slot that has come back
  assign w_retire = w_retire_enable && (retire_binary != free_binary_write_side);

  always_ff @(posedge wclk) begin
    if (w_clear) begin
      retire_binary <= '0;
    end else if (w_retire) begin
      retire_binary <= retire_binary + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  // The take pointer selects the entry on r_beat0 and r_beat1. The free
  // pointer is the one sent to the write side, so an entry copied into a
  // holding register keeps its slot until r_free.

  // write pointer as seen here
  wbu_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_write_gray (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_read_side)
  );

  assign write_binary_read_side = gray_to_binary(write_gray_read_side);
  assign r_valid                = (take_binary != write_binary_read_side);
  assign r_write_zero           = (write_gray_read_side == '0);

  // Entries are read on the read clock without a register. A holding
  // register that loads them must be enabled only under r_valid.
  assign {r_beats, r_beat1, r_beat0} = storage[take_binary[INDEX_WIDTH-1:0]];

  always_ff @(posedge rclk) begin
    if (r_clear) begin
      take_binary <= '0;
    end else if (r_take) begin
      take_binary <= take_binary + 1'b1;
    end
  end

  always_comb begin
    free_binary_next = free_binary;
    if (r_clear) begin
      free_binary_next = '0;
    end else if (r_free) begin
      free_binary_next = free_binary + 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    free_binary <= free_binary_next;
    free_gray   <= free_binary_next ^ (free_binary_next >> 1);
  end

endmodule
