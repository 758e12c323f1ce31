// ============================================================================
// wbu_fabric_port.sv
// Fabric port, packet FIFOs and fclk logic
// ============================================================================

import wbu_pkg::*;

module wbu_fabric_port (
  input  logic                  mclk,
  input  logic                  m_rst_n,
  input  logic                  fclk,
  input  logic                  f_rst_n,
  input  logic                  f_port_rst_n,
  input  logic                  f_check_enable,

  // outbound packets, mclk
  input  logic                  out_valid,
  output logic                  out_ready,
  input  logic                  out_beats,
  input  logic [BEAT_WIDTH-1:0] out_beat0,
  input  logic [BEAT_WIDTH-1:0] out_beat1,
  output logic                  out_retire,

  // inbound packets, mclk
  output logic                  in_valid,
  input  logic                  in_ready,
  output logic                  in_beats,
  output logic [BEAT_WIDTH-1:0] in_beat0,
  output logic [BEAT_WIDTH-1:0] in_beat1,

  // link state, mclk
  output logic                  fclk_reset_event,
  input  logic                  m_link_ready,
  output logic                  flush_owed,

  // fabric beats, fclk
  input  logic                  fab_in_valid,
  output logic                  fab_in_ready,
  input  logic [BEAT_WIDTH-1:0] fab_in_data,
  output logic                  fab_out_valid,
  input  logic                  fab_out_ready,
  output logic [BEAT_WIDTH-1:0] fab_out_data
);

  // clearing handshake
  logic                  clear_request;
  logic                  clear_request_next;
  logic                  clear_needed;
  logic                  clear_needed_next;
  logic                  clear_mclk;
  logic                  mclk_run;
  logic                  mclk_run_next;
  logic                  run_start;
  logic                  link_open;
  logic                  fclk_was_reset;
  logic                  reset_event;
  logic                  clear_ack_mclk;
  logic                  fclk_request_mclk;

  logic                  fclk_request;
  logic                  fclk_request_next;
  logic                  clear_ack;
  logic                  clear_ack_next;
  logic                  clear_fclk;
  logic                  fclk_run;
  logic                  fclk_run_next;
  logic                  fclk_go;
  logic                  mclk_pointers_zero;
  logic                  clear_request_fclk;
  logic                  link_open_fclk;

  // outbound FIFO
  logic                  out_push;
  logic                  out_fifo_full;
  logic                  out_fifo_retire;
  logic                  out_fifo_write_zero;
  logic                  out_fifo_valid;
  logic                  out_fifo_beats;
  logic [BEAT_WIDTH-1:0] out_fifo_beat0;
  logic [BEAT_WIDTH-1:0] out_fifo_beat1;

  // outbound sender
  logic                  send_valid;
  logic                  send_more;
  logic                  send_owned;
  logic [BEAT_WIDTH-1:0] send_beat;
  logic [BEAT_WIDTH-1:0] send_next_beat;
  logic                  send_accept;
  logic                  send_last;
  logic                  send_load;
  logic                  send_done;
  logic                  send_freed;

  // inbound assembler
  logic                  fab_in_ready_q;
  logic                  fab_in_ready_next;
  logic                  fab_in_open;
  logic                  in_taken;
  logic                  in_two_beats;
  logic                  in_push;
  logic                  in_slot_free;
  logic                  in_room_next;
  logic                  assembling;
  logic                  assembling_now;
  logic [BEAT_WIDTH-1:0] header;
  logic [3:0]            in_fifo_used_next;
  logic                  in_fifo_read_zero;

  // flush owed to the fabric
  logic                  flush_taken;
  logic                  flush_ignored;
  logic                  flush_owed_fclk;

  // inbound FIFO and output register
  logic                  in_take;
  logic                  in_fifo_valid;
  logic                  in_fifo_beats;
  logic [BEAT_WIDTH-1:0] in_fifo_beat0;
  logic [BEAT_WIDTH-1:0] in_fifo_beat1;
  logic                  in_valid_q;
  logic                  in_beats_q;
  logic [BEAT_WIDTH-1:0] in_beat0_q;
  logic [BEAT_WIDTH-1:0] in_beat1_q;

  // ==========================================================================
  // Clearing handshake, mclk side
  // ==========================================================================

  // Either reset empties both FIFOs through one handshake. The mclk side
  // raises clear_request after its own reset, or when the fclk side reports
  // a reset of its own (fclk_request). The fclk side answers with clear_ack
  // and clears its pointers, the mclk side then clears its pointers and
  // drops the request, and the fclk side drops clear_ack once it sees the
  // mclk pointers at zero. Neither side uses the other side's pointers
  // between the request and the final drop of clear_ack.
  //
  // The request rises only while no acknowledgement is seen and falls only
  // on a valid one, so every round is a full four-phase exchange, also when
  // a reset of either side lands inside it. An acknowledgement is valid only
  // while fclk_request is low.
  //
  // m_rst_n and f_rst_n are registered copies of the synchronized resets,
  // so every register that the other side reads, and every FIFO pointer and
  // write enable, changes only on its own clock edge. Only fab_in_ready and
  // fab_out_valid take the synchronized fclk reset itself (f_port_rst_n).

  wbu_sync #(
    .WIDTH (2)
  ) u_sync_fclk_state (
    .clk (mclk),
    .d   ({clear_ack, fclk_request}),
    .q   ({clear_ack_mclk, fclk_request_mclk})
  );

  assign clear_mclk = clear_request && clear_ack_mclk && !fclk_request_mclk && m_rst_n;

  // In reset the request is also raised while the fclk side asks for a
  // round. With both resets asserted at power-up this gives both handshake
  // registers a value, which a plain reset of either one cannot do safely.
  // In reset the request does not wait a cycle for clear_needed, so that
  // fab_in_ready still falls within a few fclk cycles of mrst_n although
  // m_rst_n is a registered copy.
  assign clear_needed_next  = !m_rst_n
                           || (clear_needed && !clear_mclk)
                           || fclk_request_mclk;
  assign clear_request_next = (clear_request && !clear_mclk)
                           || (!clear_ack_mclk && (clear_needed || !m_rst_n))
                           || (!m_rst_n && fclk_request_mclk);
  assign mclk_run_next      = m_rst_n
                           && !clear_request_next
                           && !clear_ack_mclk
                           && !clear_needed_next;
  assign run_start          = mclk_run_next && !mclk_run;

  always_ff @(posedge mclk) begin
    clear_request <= clear_request_next;
    clear_needed  <= clear_needed_next;
    mclk_run      <= mclk_run_next;
  end

  // link state for the fclk side and the reset event
  always_ff @(posedge mclk) begin
    if (!m_rst_n) begin
      link_open      <= 1'b0;
      fclk_was_reset <= 1'b0;
      reset_event    <= 1'b0;
    end else begin
      link_open      <= mclk_run_next && m_link_ready;
      fclk_was_reset <= (fclk_was_reset && !run_start) || fclk_request_mclk;
      reset_event    <= run_start && fclk_was_reset;
    end
  end

  assign fclk_reset_event = reset_event && m_rst_n;

  // ==========================================================================
  // Clearing handshake, fclk side
  // ==========================================================================

  wbu_sync #(
    .WIDTH (2)
  ) u_sync_mclk_state (
    .clk (fclk),
    .d   ({clear_request, link_open}),
    .q   ({clear_request_fclk, link_open_fclk})
  );

  // The fclk pointers are cleared only together with clear_ack, never by
  // f_rst_n, so that the mclk side never sees them jump while it runs.
  // f_rst_n does not reset clear_ack either. In reset it can only fall, once
  // the request has gone, so a reset here never looks like the end of a
  // round on the mclk side.
  assign clear_fclk         = f_rst_n && clear_request_fclk;
  assign fclk_request_next  = !f_rst_n || (fclk_request && !clear_request_fclk);
  assign clear_ack_next     = (f_rst_n && clear_request_fclk)
                           || (clear_ack && clear_request_fclk)
                           || (f_rst_n && clear_ack && !mclk_pointers_zero);
  assign fclk_run_next      = f_rst_n && !fclk_request_next && !clear_ack_next;

  always_ff @(posedge fclk) begin
    fclk_request <= fclk_request_next;
    clear_ack    <= clear_ack_next;
    fclk_run     <= fclk_run_next;
  end

  // no FIFO access in a cycle that sees a new request
  assign fclk_go = fclk_run && !clear_request_fclk;

  // ==========================================================================
  // Outbound FIFO
  // ==========================================================================

  assign out_ready = mclk_run && !out_fifo_full && m_rst_n;
  assign out_push  = out_valid && out_ready;

  wbu_async_fifo u_out_fifo (
    .wclk            (mclk),
    .w_clear         (clear_mclk),
    .w_write         (out_push),
    .w_push          (out_push),
    .w_beats         (out_beats),
    .w_beat0         (out_beat0),
    .w_beat1         (out_beat1),
    .w_full          (out_fifo_full),
    .w_used_next     (),
    .w_retire_enable (mclk_run),
    .w_retire        (out_fifo_retire),
    .w_read_zero     (),
    .rclk            (fclk),
    .r_clear         (clear_fclk),
    .r_take          (send_load),
    .r_free          (send_freed && f_rst_n),
    .r_valid         (out_fifo_valid),
    .r_beats         (out_fifo_beats),
    .r_beat0         (out_fifo_beat0),
    .r_beat1         (out_fifo_beat1),
    .r_write_zero    (out_fifo_write_zero)
  );

  assign out_retire = out_fifo_retire && m_rst_n;

  // ==========================================================================
  // Outbound sender, fclk
  // ==========================================================================

  // A packet on fab_out_ is sent to its last beat whatever the mclk side
  // does, because the fabric is not reset with it. A FIFO clear only
  // detaches the packet from its slot (send_owned), so that its end frees
  // nothing.
  assign fab_out_valid = send_valid && f_port_rst_n;
  assign fab_out_data  = send_beat;
  assign send_accept   = send_valid && fab_out_ready;
  assign send_last     = send_accept && !send_more;
  assign send_load     = fclk_go && out_fifo_valid && (!send_valid || send_last);

  // The slot is freed a cycle after the last beat, from a register that
  // samples the port's own handshake, and only while the registered reset
  // is still high. A last beat that frst_n kept off the port is then never
  // retired, and the packet is sent again after the reset, while the free
  // pointer still changes on fclk edges alone.
  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      send_freed <= 1'b0;
    end else begin
      send_freed <= fab_out_valid && fab_out_ready && !send_more && send_owned && !clear_fclk;
    end
  end

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      send_valid <= 1'b0;
      send_more  <= 1'b0;
      send_owned <= 1'b0;
    end else begin
      if (send_load) begin
        send_valid <= 1'b1;
        send_more  <= out_fifo_beats;
      end else if (send_accept && send_more) begin
        send_more  <= 1'b0;
      end else if (send_last) begin
        send_valid <= 1'b0;
      end
      if (send_load) begin
        send_owned <= 1'b1;
      end else if (clear_fclk) begin
        send_owned <= 1'b0;
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (send_load) begin
      send_beat      <= out_fifo_beat0;
      send_next_beat <= out_fifo_beat1;
      send_done      <= !out_fifo_beats && out_fifo_beat0[HDR_TYPE_LSB +: 4] == PKT_FLUSH_DONE;
    end else if (send_accept && send_more) begin
      send_beat      <= send_next_beat;
    end
  end

  // ==========================================================================
  // Inbound assembler, fclk
  // ==========================================================================

  // A beat on fab_in_ is registered where it lands, in the header register
  // and in the FIFO slot after the published ones, both of which load every
  // cycle that they are free. Only in_taken follows fab_in_valid, and it
  // samples the port's own handshake. The assembler and the write pointer
  // act on the beat in the next cycle, so that no write enable waits for a
  // port input or for the asynchronous reset.
  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      in_taken <= 1'b0;
    end else begin
      in_taken <= fab_in_valid && fab_in_ready;
    end
  end

  // The beat taken in the last cycle is in the header register, unless it is
  // the second beat of a packet. The assembler is reset by f_rst_n alone. A packet
  // half received when the FIFOs are cleared keeps its header, takes its
  // last beat once the port is ready again and is delivered after the clear.
  // A packet completed in a cycle with no FIFO access is dropped, as the
  // clear would have emptied it from the FIFO.
  assign in_two_beats   = (header[3:0] == PKT_FILL) || (header[3:0] == PKT_CONFIG);
  assign assembling_now = in_taken ? !assembling && in_two_beats : assembling;
  assign in_push        = in_taken && (assembling || !in_two_beats) && fclk_go && f_rst_n && !flush_ignored;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      assembling <= 1'b0;
    end else begin
      assembling <= assembling_now;
    end
  end

  always_ff @(posedge fclk) begin
    if (!assembling_now) begin
      header <= fab_in_data;
    end
  end

  // Ready is a register. A beat is published a cycle after it is taken, so
  // ready rises only while the FIFO has a free slot for the next beat after
  // the one that may be taken in this cycle. The mclk reset reaches it only
  // through link_open and clear_request, both synchronized here, so it
  // changes on fclk edges alone. frst_n drops it at once.
  assign in_slot_free      = in_fifo_used_next < 4'd8;
  assign in_room_next      = 5'(in_fifo_used_next) + 5'(fab_in_open) < 5'd8;
  assign fab_in_ready_next = fclk_run_next && link_open_fclk && in_room_next;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      fab_in_ready_q <= 1'b0;
    end else begin
      fab_in_ready_q <= fab_in_ready_next;
    end
  end

  assign fab_in_open  = fab_in_ready_q && !clear_request_fclk;
  assign fab_in_ready = fab_in_open && f_port_rst_n;

  // a beat taken with no free slot for it
  inbound_room_check: assert property (@(posedge fclk) disable iff (!f_rst_n || !f_check_enable)
    !(fab_in_valid && fab_in_ready && !in_slot_free));

  // ==========================================================================
  // Flush owed, fclk
  // ==========================================================================

  // A flush write is owed a flush done from the cycle after its data beat
  // is taken until a flush done leaves on fab_out_. mrst_n does not reach
  // this bit, because that reset can empty the write from the FIFO, or end
  // its flush, before flush done is sent.
  //
  // A flush write taken while one is owed came before that flush done, so
  // it is dropped here. Every flush write that reaches the flush controller
  // then needs a flush of its own.
  assign flush_taken   = in_taken && assembling && header[HDR_TYPE_LSB +: 4] == PKT_CONFIG
                      && header[HDR_REG_LSB +: 4] == REG_FLUSH;
  assign flush_ignored = flush_taken && flush_owed_fclk;

  always_ff @(posedge fclk) begin
    if (!f_rst_n) begin
      flush_owed_fclk <= 1'b0;
    end else if (flush_taken && !flush_owed_fclk) begin
      flush_owed_fclk <= 1'b1;
    end else if (send_last && send_done) begin
      flush_owed_fclk <= 1'b0;
    end
  end

  wbu_sync u_sync_flush_owed (
    .clk (mclk),
    .d   (flush_owed_fclk),
    .q   (flush_owed)
  );

  // ==========================================================================
  // Inbound FIFO
  // ==========================================================================

  wbu_async_fifo #(
    .PRELOAD (1'b1)
  ) u_in_fifo (
    .wclk            (fclk),
    .w_clear         (clear_fclk),
    .w_write         (in_slot_free),
    .w_push          (in_push),
    .w_beats         (assembling_now),
    .w_beat0         (assembling_now ? header : fab_in_data),
    .w_beat1         (fab_in_data),
    .w_full          (),
    .w_used_next     (in_fifo_used_next),
    .w_retire_enable (1'b0),
    .w_retire        (),
    .w_read_zero     (in_fifo_read_zero),
    .rclk            (mclk),
    .r_clear         (clear_mclk),
    .r_take          (in_take),
    .r_free          (in_take),
    .r_valid         (in_fifo_valid),
    .r_beats         (in_fifo_beats),
    .r_beat0         (in_fifo_beat0),
    .r_beat1         (in_fifo_beat1),
    .r_write_zero    ()
  );

  assign mclk_pointers_zero = out_fifo_write_zero && in_fifo_read_zero;

  // ==========================================================================
  // Inbound output register, mclk
  // ==========================================================================

  // The register is the only mclk load of the FIFO words, and it loads only
  // an entry that the synchronized write pointer shows.
  assign in_take = mclk_run && in_fifo_valid && (!in_valid_q || in_ready);

  always_ff @(posedge mclk) begin
    if (!m_rst_n || clear_mclk) begin
      in_valid_q <= 1'b0;
    end else if (in_take) begin
      in_valid_q <= 1'b1;
    end else if (in_ready) begin
      in_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge mclk) begin
    if (in_take) begin
      in_beats_q <= in_fifo_beats;
      in_beat0_q <= in_fifo_beat0;
      in_beat1_q <= in_fifo_beat1;
    end
  end

  assign in_valid = in_valid_q && m_rst_n;
  assign in_beats = in_beats_q;
  assign in_beat0 = in_beat0_q;
  assign in_beat1 = in_beat1_q;

endmodule
