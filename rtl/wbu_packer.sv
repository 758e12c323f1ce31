// ============================================================================
// wbu_packer.sv
// Packed block assembly, stage S3
// ============================================================================

import wbu_pkg::*;

module wbu_packer #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [511:0]          in_data,
  input  logic [63:0]           in_mask,
  input  logic [15:0]           in_tag,
  input  logic [25:0]           in_addr,
  input  logic [SIDE_WIDTH-1:0] in_side,
  input  enc_t                  in_code,

  output logic                  out_valid,
  output logic [511:0]          out_data,
  output logic [63:0]           out_mask,
  output logic [25:0]           out_addr,
  output logic                  out_packed,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // ==========================================================================
  // Payloads
  // ==========================================================================

  // The input is in lane form: word k holds its 8-byte delta in its low 32
  // bits, and odd 4-byte lanes hold their delta in their low 16 bits. Delta 0
  // is always zero, so its field keeps the zero fill.
  logic [319:0] payload_repeat;
  logic [319:0] payload_b8d1;
  logic [319:0] payload_b4d1;
  logic [319:0] payload_b8d2;
  logic [319:0] payload_b4d2;
  logic [319:0] payload_b8d4;

  // one word
  always_comb begin
    payload_repeat       = '0;
    payload_repeat[63:0] = in_data[63:0];
  end

  // 8-byte base, 1-byte deltas
  always_comb begin
    payload_b8d1       = '0;
    payload_b8d1[63:0] = in_data[63:0];
    for (int k = 1; k < 8; k++) begin
      payload_b8d1[64 + 8*k +: 8] = in_data[64*k +: 8];
    end
  end

  // 4-byte base, 1-byte deltas
  always_comb begin
    payload_b4d1       = '0;
    payload_b4d1[31:0] = in_data[31:0];
    for (int j = 1; j < 16; j++) begin
      payload_b4d1[32 + 8*j +: 8] = in_data[32*j +: 8];
    end
  end

  // 8-byte base, 2-byte deltas
  always_comb begin
    payload_b8d2       = '0;
    payload_b8d2[63:0] = in_data[63:0];
    for (int k = 1; k < 8; k++) begin
      payload_b8d2[64 + 16*k +: 16] = in_data[64*k +: 16];
    end
  end

  // 4-byte base, 2-byte deltas
  always_comb begin
    payload_b4d2       = '0;
    payload_b4d2[31:0] = in_data[31:0];
    for (int j = 1; j < 16; j++) begin
      payload_b4d2[32 + 16*j +: 16] = in_data[32*j +: 16];
    end
  end

  // 8-byte base, 4-byte deltas
  always_comb begin
    payload_b8d4       = '0;
    payload_b8d4[63:0] = in_data[63:0];
    for (int k = 1; k < 8; k++) begin
      payload_b8d4[64 + 32*k +: 32] = in_data[64*k +: 32];
    end
  end

  // ==========================================================================
  // Block assembly
  // ==========================================================================

  logic [319:0] payload;

  always_comb begin
    case (in_code)
      ENC_REPEAT: payload = payload_repeat;
      ENC_B8D1:   payload = payload_b8d1;
      ENC_B4D1:   payload = payload_b4d1;
      ENC_B8D2:   payload = payload_b8d2;
      ENC_B4D2:   payload = payload_b4d2;
      ENC_B8D4:   payload = payload_b8d4;
      default:    payload = '0;
    endcase
  end

  // header, tags, payload, zero padding and room for the check bytes
  logic         packed_block;
  logic [511:0] packed_data;

  assign packed_block = in_code != ENC_RAW;
  assign packed_data  = {160'b0, payload, in_tag, 8'h00, 5'b00000, in_code};

  // ==========================================================================
  // S3 register
  // ==========================================================================

  // A packed block comes only from a full write, so the mask passes unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data   <= packed_block ? packed_data : in_data;
      out_mask   <= in_mask;
      out_addr   <= in_addr;
      out_packed <= packed_block;
      out_side   <= in_side;
    end
  end

endmodule
