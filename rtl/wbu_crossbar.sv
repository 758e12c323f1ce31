// ============================================================================
// wbu_crossbar.sv
// Slice queues to metadata banks, registered outputs
// ============================================================================

import wbu_pkg::*;

module wbu_crossbar (
  input  logic                             clk,
  input  logic                             rst_n,

  // slice queue heads
  input  logic [SLICES-1:0]                head_valid,
  input  logic [SLICES-1:0][1:0]           head_bank,
  input  logic [SLICES-1:0][MD_WIDTH-1:0]  head_data,
  output logic [SLICES-1:0]                pop,

  // bank inputs
  output logic [BANKS-1:0]                 msg_valid,
  output logic [BANKS-1:0][12:0]           msg_tag,
  output logic [BANKS-1:0][7:0]            msg_index,
  output logic [BANKS-1:0][31:0]           msg_mask,
  output logic [BANKS-1:0][63:0]           msg_modes,
  input  logic [BANKS-1:0]                 msg_accept
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [BANKS-1:0][SLICES-1:0] request;
  logic [BANKS-1:0][SLICES-1:0] grant;
  logic [BANKS-1:0][1:0]        grant_slice;
  logic [BANKS-1:0]             grant_any;
  logic [BANKS-1:0][SLICES-1:0] last_grant;
  logic [BANKS-1:0]             load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[b][s] = head_valid[s] && head_bank[s] == 2'(b);
      end
    end
  end

  // Round robin from the slice after the last one granted, written out as
  // one term for each place that slice s can hold in the order.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        grant[b][s] = request[b][s]
                   && (last_grant[b][(s + 3) % 4]
                    || last_grant[b][(s + 2) % 4] && !request[b][(s + 3) % 4]
                    || last_grant[b][(s + 1) % 4] && !request[b][(s + 3) % 4] && !request[b][(s + 2) % 4]
                    || last_grant[b][s] && !request[b][(s + 3) % 4] && !request[b][(s + 2) % 4]
                       && !request[b][(s + 1) % 4]);
      end
      grant_any[b]   = |request[b];
      grant_slice[b] = {grant[b][3] || grant[b][2], grant[b][3] || grant[b][1]};
    end
  end

  // a bank register loads when it is empty or its message is taken
  assign load = ~msg_valid | msg_accept;

  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (load[b]) begin
        pop = pop | grant[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        last_grant[b] <= 4'b1000;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (load[b] && grant_any[b]) begin
          last_grant[b] <= grant[b];
        end
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The registers sit beside the banks, because the crossbar wires cross the
  // top under a thinned M7 and get the whole cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (load[b]) begin
          msg_valid[b] <= grant_any[b];
        end
      end
    end
  end

  // the one-hot grant selects the head directly
  logic [BANKS-1:0][MD_WIDTH-1:0] selected;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      selected[b] = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected[b] = selected[b] | {MD_WIDTH{grant[b][s]}} & head_data[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (load[b] && grant_any[b]) begin
        msg_tag[b]   <= {grant_slice[b], selected[b][20:10]};
        msg_index[b] <= selected[b][9:2];
        msg_mask[b]  <= selected[b][52:21];
        msg_modes[b] <= selected[b][116:53];
      end
    end
  end

endmodule
