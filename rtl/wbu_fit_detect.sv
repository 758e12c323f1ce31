// ============================================================================
// wbu_fit_detect.sv
// Compression fit detector, stages S1 and S2
// ============================================================================

import wbu_pkg::*;

module wbu_fit_detect #(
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

  output logic                  out_valid,
  output logic [511:0]          out_data,
  output logic [63:0]           out_mask,
  output logic [15:0]           out_tag,
  output logic [25:0]           out_addr,
  output logic [SIDE_WIDTH-1:0] out_side,
  output enc_t                  out_code,
  output mode_t                 out_mode
);

  // ==========================================================================
  // S1: deltas and range checks
  // ==========================================================================

  // The low and high halves of each difference are subtracted apart to keep
  // the carry chains short. A difference fits when its high half, less the
  // borrow out of the low half, is 0 or -1 to match the low half's sign, and
  // the low half fits the delta width.

  // 8-byte deltas of words 1 to 7
  logic [31:0] word_delta [1:7];
  logic [7:1]  word_fits_1;
  logic [7:1]  word_fits_2;
  logic [7:1]  word_fits_4;
  logic [7:1]  word_low_fits_1;
  logic [7:1]  word_low_fits_2;

  for (genvar k = 1; k < 8; k++) begin : g_word
    logic [32:0] low;
    logic [31:0] high;
    logic        borrow;
    logic        high_zero;
    logic        high_ones;

    assign low    = {1'b0, in_data[64*k +: 32]} - {1'b0, in_data[31:0]};
    assign high   = in_data[64*k + 32 +: 32] - in_data[63:32];
    assign borrow = low[32];

    assign word_delta[k] = low[31:0];

    assign high_zero = borrow ? (high == 32'd1) : (high == 32'd0);
    assign high_ones = borrow ? (high == 32'd0) : (high == '1);

    assign word_low_fits_2[k] = (&low[31:15]) | ~(|low[31:15]);
    assign word_low_fits_1[k] = (&low[31:7])  | ~(|low[31:7]);

    assign word_fits_4[k] = low[31] ? high_ones : high_zero;
    assign word_fits_2[k] = word_fits_4[k] & word_low_fits_2[k];
    assign word_fits_1[k] = word_fits_4[k] & word_low_fits_1[k];
  end

  // 4-byte deltas of lanes 1 to 15
  // An even lane is the low half of a word, so its checks are the word's.
  logic [15:0] lane_delta [1:15];
  logic [15:1] lane_fits_1;
  logic [15:1] lane_fits_2;

  for (genvar j = 1; j < 16; j++) begin : g_lane
    if (j % 2 == 0) begin : g_even
      assign lane_delta[j]  = word_delta[j/2][15:0];
      assign lane_fits_2[j] = word_low_fits_2[j/2];
      assign lane_fits_1[j] = word_low_fits_1[j/2];
    end else begin : g_odd
      logic [16:0] low;
      logic [15:0] high;
      logic        borrow;
      logic        high_zero;
      logic        high_ones;

      assign low    = {1'b0, in_data[32*j +: 16]} - {1'b0, in_data[15:0]};
      assign high   = in_data[32*j + 16 +: 16] - in_data[31:16];
      assign borrow = low[16];

      assign lane_delta[j] = low[15:0];

      assign high_zero = borrow ? (high == 16'd1) : (high == 16'd0);
      assign high_ones = borrow ? (high == 16'd0) : (high == '1);

      assign lane_fits_2[j] = low[15] ? high_ones : high_zero;
      assign lane_fits_1[j] = lane_fits_2[j] & ((&low[15:7]) | ~(|low[15:7]));
    end
  end

  // S1 register
  logic                  valid_s1;
  logic [511:0]          data_s1;
  logic [63:0]           mask_s1;
  logic [15:0]           tag_s1;
  logic [25:0]           addr_s1;
  logic [SIDE_WIDTH-1:0] side_s1;
  logic [31:0]           word_delta_s1 [1:7];
  logic [15:0]           odd_delta_s1  [8];
  logic                  fit_b8d1_s1;
  logic                  fit_b4d1_s1;
  logic                  fit_b8d2_s1;
  logic                  fit_b4d2_s1;
  logic                  fit_b8d4_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_s1     <= in_data;
      mask_s1     <= in_mask;
      tag_s1      <= in_tag;
      addr_s1     <= in_addr;
      side_s1     <= in_side;
      fit_b8d1_s1 <= &word_fits_1;
      fit_b4d1_s1 <= &lane_fits_1;
      fit_b8d2_s1 <= &word_fits_2;
      fit_b4d2_s1 <= &lane_fits_2;
      fit_b8d4_s1 <= &word_fits_4;
    end
  end

  // low delta bits for the packer
  for (genvar k = 1; k < 8; k++) begin : g_word_delta_s1
    always_ff @(posedge clk) begin
      if (in_valid) begin
        word_delta_s1[k] <= word_delta[k];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_odd_delta_s1
    always_ff @(posedge clk) begin
      if (in_valid) begin
        odd_delta_s1[k] <= lane_delta[2*k+1];
      end
    end
  end

  // ==========================================================================
  // S2: encoding choice and lane form
  // ==========================================================================

  // zero and repeat
  // A word whose delta fits one byte and has a zero low byte equals the base.
  logic [7:1] word_equal;
  logic       full_write;
  logic       repeat_block;
  logic       zero_block;

  for (genvar k = 1; k < 8; k++) begin : g_word_equal
    assign word_equal[k] = ~(|word_delta_s1[k][7:0]);
  end

  assign full_write   = &mask_s1;
  assign repeat_block = fit_b8d1_s1 & (&word_equal);
  assign zero_block   = repeat_block & ~(|data_s1[63:0]);

  // smallest payload wins
  enc_t code;

  always_comb begin
    if (!full_write) begin
      code = ENC_RAW;
    end else if (zero_block) begin
      code = ENC_ZERO;
    end else if (repeat_block) begin
      code = ENC_REPEAT;
    end else if (fit_b8d1_s1) begin
      code = ENC_B8D1;
    end else if (fit_b4d1_s1) begin
      code = ENC_B4D1;
    end else if (fit_b8d2_s1) begin
      code = ENC_B8D2;
    end else if (fit_b4d2_s1) begin
      code = ENC_B4D2;
    end else if (fit_b8d4_s1) begin
      code = ENC_B8D4;
    end else begin
      code = ENC_RAW;
    end
  end

  // lane form
  // A packed block carries word k's low 32 bits and odd lane 2k+1's low 16 bits
  // as deltas, in place of the data. Lane 1 holds the upper half of the 8-byte
  // base, so it takes its delta only under a 4-byte base.
  logic         packed_block;
  logic         four_byte_base;
  logic [511:0] lane_data;

  assign packed_block   = code != ENC_RAW;
  assign four_byte_base = (code == ENC_B4D1) || (code == ENC_B4D2);

  always_comb begin
    lane_data = data_s1;
    if (four_byte_base) begin
      lane_data[47:32] = odd_delta_s1[0];
    end
    if (packed_block) begin
      for (int k = 1; k < 8; k++) begin
        lane_data[64*k +: 32]      = word_delta_s1[k];
        lane_data[64*k + 32 +: 16] = odd_delta_s1[k];
      end
    end
  end

  // S2 register
  logic valid_s2;
  enc_t code_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      out_data <= lane_data;
      out_mask <= mask_s1;
      out_tag  <= tag_s1;
      out_addr <= addr_s1;
      out_side <= side_s1;
      code_s2  <= code;
    end
  end

  // outputs
  assign out_valid = valid_s2;
  assign out_code  = code_s2;

  always_comb begin
    case (code_s2)
      ENC_RAW:    out_mode = MODE_RAW;
      ENC_ZERO:   out_mode = MODE_ZERO;
      ENC_REPEAT: out_mode = MODE_REPEAT;
      default:    out_mode = MODE_BASE_DELTA;
    endcase
  end

endmodule
