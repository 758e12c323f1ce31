// ============================================================================
// reset_crossing_bad.v
// Two-clock FIFO written under an asynchronous reset
// ============================================================================

module reset_crossing_bad (mclk, fclk, mrst_n, push, data, word, busy_n);
  input mclk;
  input fclk;
  input mrst_n;
  input push;
  input [1:0] data;
  output [1:0] word;
  output busy_n;

  wire high;
  wire low;
  wire first_n;
  wire first;
  wire rst_n_n;
  wire rst_n;
  wire write;
  wire write_clock;
  wire [1:0] stored_n;
  wire pointer;
  wire pointer_n;
  wire pointer_next;
  wire seen_first_n;
  wire seen_first;
  wire seen_n;

  TIEHIx1_ASAP7_75t_R tie_high (
    .H(high)
  );
  TIELOx1_ASAP7_75t_R tie_low (
    .L(low)
  );

  // reset synchronizer
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.sync_first  (
    .CLK(mclk),
    .D(high),
    .RESETN(mrst_n),
    .SETN(high),
    .QN(first_n)
  );
  INVx1_ASAP7_75t_R \u_reset_sync.first_buffer  (
    .A(first_n),
    .Y(first)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.sync_second  (
    .CLK(mclk),
    .D(first),
    .RESETN(mrst_n),
    .SETN(high),
    .QN(rst_n_n)
  );
  INVx1_ASAP7_75t_R \u_reset_sync.second_buffer  (
    .A(rst_n_n),
    .Y(rst_n)
  );

  // The write enable takes the synchronized reset through an AND gate,
  // which is the fault that the check must report on both storage bits.
  AND2x2_ASAP7_75t_R \u_fifo.write_enable  (
    .A(push),
    .B(rst_n),
    .Y(write)
  );
  ICGx1_ASAP7_75t_R \u_fifo.write_gate  (
    .CLK(mclk),
    .ENA(write),
    .SE(low),
    .GCLK(write_clock)
  );
  DFFHQNx1_ASAP7_75t_R \u_fifo.storage[0]  (
    .CLK(write_clock),
    .D(data[0]),
    .QN(stored_n[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_fifo.storage[1]  (
    .CLK(write_clock),
    .D(data[1]),
    .QN(stored_n[1])
  );

  // write pointer
  XOR2x1_ASAP7_75t_R \u_fifo.pointer_step  (
    .A(pointer),
    .B(write),
    .Y(pointer_next)
  );
  DFFHQNx1_ASAP7_75t_R \u_fifo.write_pointer  (
    .CLK(mclk),
    .D(pointer_next),
    .QN(pointer_n)
  );
  INVx1_ASAP7_75t_R \u_fifo.pointer_buffer  (
    .A(pointer_n),
    .Y(pointer)
  );

  // read side
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_sync_write.sync_first  (
    .CLK(fclk),
    .D(pointer),
    .QN(seen_first_n)
  );
  INVx1_ASAP7_75t_R \u_fifo.u_sync_write.first_buffer  (
    .A(seen_first_n),
    .Y(seen_first)
  );
  DFFHQNx1_ASAP7_75t_R \u_fifo.u_sync_write.sync_second  (
    .CLK(fclk),
    .D(seen_first),
    .QN(seen_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_fifo.read_word[0]  (
    .CLK(fclk),
    .D(stored_n[0]),
    .QN(word[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_fifo.read_word[1]  (
    .CLK(fclk),
    .D(stored_n[1]),
    .QN(word[1])
  );

  // ordinary synchronous logic of the write clock, which may take the reset
  DFFHQNx1_ASAP7_75t_R \u_control.busy  (
    .CLK(mclk),
    .D(write),
    .QN(busy_n)
  );

endmodule
