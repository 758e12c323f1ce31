// ============================================================================
// wbu_config.sv
// Configuration registers and flush controller
// ============================================================================

import wbu_pkg::*;

module wbu_config (
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration writes from the fabric link
  input  logic                  cfg_write_valid,
  input  logic [3:0]            cfg_write_register,
  input  logic [63:0]           cfg_write_data,

  // slice configuration, registered here
  output logic [SLICES-1:0]     cfg_enable,
  output logic [ADDR_WIDTH-1:0] cfg_tag_base,
  output logic                  cfg_flush,
  input  logic [SLICES-1:0]     md_flushed,

  // mode queues and banks
  output logic [SLICES-1:0]     drain_request,
  input  logic [SLICES-1:0]     drain_done,
  input  logic [BANKS-1:0]      bank_ready,
  input  logic [BANKS-1:0]      bank_msg_valid,
  input  logic [BANKS-1:0]      bank_msg_accept,
  output logic                  flush_mark,
  output logic                  walk_start,
  input  logic [BANKS-1:0]      bank_fwait_busy,
  input  logic [BANKS-1:0]      bank_walk_done,

  // flush done packet
  output logic                  done_request,
  input  logic                  done_ack,
  input  logic                  done_retired,
  input  logic                  flush_owed
);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [SLICES-1:0] enables;
  logic              base_written;
  logic              flush_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_tag_base <= '0;
      enables      <= '1;
      base_written <= 1'b0;
    end else if (cfg_write_valid) begin
      if (cfg_write_register == REG_TAG_BASE) begin
        cfg_tag_base <= cfg_write_data[ADDR_WIDTH-1:0];
        base_written <= 1'b1;
      end
      if (cfg_write_register == REG_ENABLES) begin
        enables <= cfg_write_data[SLICES-1:0];
      end
    end
  end

  assign flush_write = cfg_write_valid && cfg_write_register == REG_FLUSH;

  // Slices stay disabled until every bank has walked its tags after reset,
  // which keeps l2_ready low through the walk, and until the fabric has
  // written the tag-region base since mrst_n. The base's reset value is not
  // one that the fabric wrote, so no raw block may be accepted under it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= '0;
    end else begin
      cfg_enable <= enables & {SLICES{&bank_ready && base_written}};
    end
  end

  // ==========================================================================
  // Flush controller
  // ==========================================================================

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_PASS,
    FLUSH_SETTLE,
    FLUSH_WALK,
    FLUSH_SEND,
    FLUSH_RETIRE
  } flush_state_t;

  flush_state_t      flush_state;
  logic              flush_start;
  logic              flush_queued;
  logic              owed_check;
  logic [SLICES-1:0] md_flushed_in;
  logic [SLICES-1:0] flushed_seen;
  logic [BANKS-1:0]  bank_passed;
  logic [SLICES-1:0] slice_drained;

  // the slices' answers, registered at this end of the link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_flushed_in <= '0;
    end else begin
      md_flushed_in <= md_flushed;
    end
  end

  // The answer and the slice's last message arrive together, so the queue
  // marks what it holds right then.
  assign drain_request = md_flushed_in & {SLICES{flush_state == FLUSH_DRAIN}};
  assign slice_drained = flushed_seen & drain_done;

  assign done_request = flush_state == FLUSH_SEND;

  // A flush write that mrst_n emptied from the fabric port, or whose flush
  // it ended, is still owed its flush done. Such a flush runs again once the
  // banks have walked their tags. The modes that it was to save went with
  // the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_check <= 1'b1;
    end else if (&bank_ready) begin
      owed_check <= 1'b0;
    end
  end

  // A flush write that arrives while a flush runs is run after it. The
  // fabric port drops the writes that came before the running flush's flush
  // done, so one arrives here only just after that flush done was sent, as
  // the controller waits for it to retire, or after frst_n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_queued <= 1'b0;
    end else if (flush_state == FLUSH_IDLE) begin
      flush_queued <= 1'b0;
    end else if (flush_write) begin
      flush_queued <= 1'b1;
    end
  end

  assign flush_start = flush_write || flush_queued || owed_check && &bank_ready && flush_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state  <= FLUSH_IDLE;
      cfg_flush    <= 1'b0;
      flush_mark   <= 1'b0;
      walk_start   <= 1'b0;
      flushed_seen <= '0;
      bank_passed  <= '0;
    end else begin
      cfg_flush  <= 1'b0;
      walk_start <= 1'b0;
      case (flush_state)

        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state  <= FLUSH_DRAIN;
            cfg_flush    <= 1'b1;
            flush_mark   <= 1'b1;
            flushed_seen <= '0;
          end
        end

        // open mode lines sent and every message queued before them taken
        FLUSH_DRAIN: begin
          flushed_seen <= flushed_seen | md_flushed_in;
          bank_passed  <= '0;
          if (&slice_drained) begin
            flush_state <= FLUSH_PASS;
          end
        end

        // those messages leave the crossbar registers and resolve, with
        // every miss buffer they touch marked for the wait
        FLUSH_PASS: begin
          bank_passed <= bank_passed | ~bank_msg_valid | bank_msg_accept;
          if (&bank_passed) begin
            flush_state <= FLUSH_SETTLE;
            flush_mark  <= 1'b0;
          end
        end

        // marked miss buffers retired
        FLUSH_SETTLE: begin
          if (bank_fwait_busy == '0) begin
            flush_state <= FLUSH_WALK;
            walk_start  <= 1'b1;
          end
        end

        FLUSH_WALK: begin
          if (!walk_start && &bank_walk_done) begin
            flush_state <= FLUSH_SEND;
          end
        end

        FLUSH_SEND: begin
          if (done_ack) begin
            flush_state <= FLUSH_RETIRE;
          end
        end

        FLUSH_RETIRE: begin
          if (done_retired) begin
            flush_state <= FLUSH_IDLE;
          end
        end

        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

endmodule
