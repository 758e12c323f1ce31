// ============================================================================
// wbu_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module wbu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign rst_n_out = sync_second;

endmodule
