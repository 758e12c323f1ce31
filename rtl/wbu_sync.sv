// ============================================================================
// wbu_sync.sv
// Two-flop level synchronizer, no reset
// ============================================================================

module wbu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  // Each bit is synchronized on its own. A multi-bit input must change one
  // bit at a time (Gray code) or be a set of independent levels.
  always_ff @(posedge clk) begin
    sync_first  <= d;
    sync_second <= sync_first;
  end

  assign q = sync_second;

endmodule
