// ============================================================================
// wbu_write_queue.sv
// Write data queue, stages S6 to S9
// ============================================================================

import wbu_pkg::*;

module wbu_write_queue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_enable,
  input  logic                  check_enable,

  // block from S5
  input  logic                  block_valid,
  input  logic [DATA_WIDTH-1:0] block_data,
  input  logic [MASK_WIDTH-1:0] block_mask,
  input  logic [ADDR_WIDTH-1:0] block_addr,

  // tag-line write-back
  input  logic                  writeback_valid,
  input  logic [DATA_WIDTH-1:0] writeback_data,
  input  logic [ADDR_WIDTH-1:0] writeback_addr,

  // channel write port
  output logic                  ch_wr_valid,
  input  logic                  ch_wr_ready,
  output logic [DATA_WIDTH-1:0] ch_wr_data,
  output logic [MASK_WIDTH-1:0] ch_wr_mask,
  output logic [ADDR_WIDTH-1:0] ch_wr_addr,

  // status
  output logic                  entry_release,
  output logic                  writeback_accepted,
  output logic                  idle
);

  localparam int DEPTH         = QUEUE_ENTRIES;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int WORD_WIDTH    = DATA_WIDTH / 2;
  localparam int SIDE_WIDTH    = ADDR_WIDTH + 1;
  localparam int HELD_LIMIT    = 3;

  // ==========================================================================
  // S6: write
  // ==========================================================================

  logic                     write_enable;
  logic [DATA_WIDTH-1:0]    write_data;
  logic [MASK_WIDTH-1:0]    write_mask;
  logic [SIDE_WIDTH-1:0]    write_side;
  logic [POINTER_WIDTH-1:0] write_pointer;

  assign write_enable = block_valid | writeback_valid;
  assign write_data   = writeback_valid ? writeback_data : block_data;
  assign write_mask   = writeback_valid ? {MASK_WIDTH{1'b1}} : block_mask;
  assign write_side   = writeback_valid ? {1'b1, writeback_addr} : {1'b0, block_addr};

  // ==========================================================================
  // S7: read issue
  // ==========================================================================

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   stored;
  logic                     read_pending;
  logic [1:0]               held;
  logic                     read_space;
  logic                     bank_clash;
  logic                     read_go;

  // Every read is sure of a place: the output register and the buffer hold
  // three blocks, counting the one in flight from the macros.
  assign read_space = (3'(read_pending) + 3'(held)) < 3'(HELD_LIMIT);
  assign bank_clash = write_enable & (write_pointer[0] == read_pointer[0]);
  assign read_go    = (stored != '0) & read_space & ~bank_clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(write_enable);
      read_pointer  <= read_pointer + POINTER_WIDTH'(read_go);
      stored        <= stored + (POINTER_WIDTH+1)'(write_enable) - (POINTER_WIDTH+1)'(read_go);
    end
  end

  assign entry_release = read_go;

  // ==========================================================================
  // Data and mask macros
  // ==========================================================================

  logic [DATA_WIDTH-1:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                     bank_write;
    logic                     bank_read;
    logic [POINTER_WIDTH-2:0] bank_addr;

    assign bank_write = write_enable & (write_pointer[0] == 1'(b));
    assign bank_read  = read_go & (read_pointer[0] == 1'(b));
    assign bank_addr  = bank_write ? write_pointer[POINTER_WIDTH-1:1] : read_pointer[POINTER_WIDTH-1:1];

    wbu_sram_64x256 u_low (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (write_data[WORD_WIDTH-1:0]),
      .rdata (bank_rdata[b][WORD_WIDTH-1:0])
    );

    wbu_sram_64x256 u_high (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (write_data[DATA_WIDTH-1:WORD_WIDTH]),
      .rdata (bank_rdata[b][DATA_WIDTH-1:WORD_WIDTH])
    );
  end

  logic [MASK_WIDTH-1:0] mask_rdata;

  wbu_sram_128x64_2p u_mask (
    .wclk  (clk),
    .wen   (write_enable),
    .waddr (write_pointer),
    .wdata (write_mask),
    .rclk  (clk),
    .ren   (read_go),
    .raddr (read_pointer),
    .rdata (mask_rdata)
  );

  // ==========================================================================
  // Sideband registers
  // ==========================================================================

  logic [SIDE_WIDTH-1:0] side [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_side
    always_ff @(posedge clk) begin
      if (write_enable && (write_pointer == POINTER_WIDTH'(k))) begin
        side[k] <= write_side;
      end
    end
  end

  // ==========================================================================
  // S8: read data
  // ==========================================================================

  logic                     read_bank;
  logic [POINTER_WIDTH-1:0] read_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_entry <= read_pointer;
    end
  end

  assign read_bank = read_entry[0];

  logic [DATA_WIDTH-1:0] incoming_data;
  logic [MASK_WIDTH-1:0] incoming_mask;
  logic [SIDE_WIDTH-1:0] incoming_side;

  assign incoming_data = bank_rdata[read_bank];
  assign incoming_mask = mask_rdata;
  assign incoming_side = side[read_entry];

  // ==========================================================================
  // Output buffer and ch_wr_ register
  // ==========================================================================

  logic [DATA_WIDTH-1:0] buffer_data [2];
  logic [MASK_WIDTH-1:0] buffer_mask [2];
  logic [SIDE_WIDTH-1:0] buffer_side [2];
  logic                  buffer_head;
  logic [1:0]            buffer_count;

  logic                  out_valid;
  logic [SIDE_WIDTH-1:0] out_side;

  logic                  out_free;
  logic                  from_buffer;
  logic                  from_macro;
  logic                  buffer_push;
  logic                  push_slot;

  assign out_free    = ~out_valid | ch_wr_ready;
  assign from_buffer = out_free & (buffer_count != 2'd0);
  assign from_macro  = out_free & (buffer_count == 2'd0) & read_pending;
  assign buffer_push = read_pending & ~from_macro;
  assign push_slot   = buffer_head ^ buffer_count[0];

  assign held = 2'(out_valid) + buffer_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head  <= 1'b0;
      buffer_count <= '0;
      out_valid    <= 1'b0;
    end else begin
      buffer_head  <= buffer_head ^ from_buffer;
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(from_buffer);
      out_valid    <= ~out_free | from_buffer | from_macro;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (buffer_push && (push_slot == 1'(i))) begin
        buffer_data[i] <= incoming_data;
        buffer_mask[i] <= incoming_mask;
        buffer_side[i] <= incoming_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) begin
      ch_wr_data <= buffer_data[buffer_head];
      ch_wr_mask <= buffer_mask[buffer_head];
      out_side   <= buffer_side[buffer_head];
    end else if (from_macro) begin
      ch_wr_data <= incoming_data;
      ch_wr_mask <= incoming_mask;
      out_side   <= incoming_side;
    end
  end

  assign ch_wr_valid        = out_valid & port_enable;
  assign ch_wr_addr         = out_side[ADDR_WIDTH-1:0];
  assign writeback_accepted = out_valid & ch_wr_ready & out_side[ADDR_WIDTH];

  assign idle = (stored == '0)
              & ~read_pending
              & (buffer_count == 2'd0)
              & ~out_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(block_valid && writeback_valid));
      assert (!(write_enable && (stored == (POINTER_WIDTH+1)'(DEPTH))));
      assert (!(buffer_push && (buffer_count == 2'd2) && !from_buffer));
    end
  end

endmodule
