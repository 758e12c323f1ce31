// ============================================================================
// wbu_rs_encode.sv
// Reed-Solomon check bytes, stages S4 and S5
// ============================================================================

module wbu_rs_encode #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,

  input  logic                  in_valid,
  input  logic [511:0]          in_data,
  input  logic [63:0]           in_mask,
  input  logic [25:0]           in_addr,
  input  logic                  in_packed,
  input  logic [SIDE_WIDTH-1:0] in_side,

  output logic                  out_valid,
  output logic [511:0]          out_data,
  output logic [63:0]           out_mask,
  output logic [25:0]           out_addr,
  output logic                  out_packed,
  output logic [SIDE_WIDTH-1:0] out_side
);

  // ==========================================================================
  // Check matrix
  // ==========================================================================

  localparam int MESSAGE_BYTES = 60;
  localparam int MESSAGE_BITS  = 8 * MESSAGE_BYTES;
  localparam int CHECK_BITS    = 32;

  // GF(2^8) product, field polynomial 0x11D
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] addend;
    product = 8'h00;
    addend  = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ addend;
      end
      addend = {addend[6:0], 1'b0} ^ (addend[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), x^i at [8i+7:8i]
  // The polynomial is monic, so the x^4 coefficient is not returned.
  function automatic logic [31:0] generator_polynomial();
    logic [7:0] coefficient [5];
    logic [7:0] root;
    coefficient[0] = 8'h01;
    for (int i = 1; i < 5; i++) begin
      coefficient[i] = 8'h00;
    end
    root = 8'h01;
    for (int r = 0; r < 4; r++) begin
      for (int i = 4; i > 0; i--) begin
        coefficient[i] = coefficient[i-1] ^ gf_multiply(coefficient[i], root);
      end
      coefficient[0] = gf_multiply(coefficient[0], root);
      root           = gf_multiply(root, 8'h02);
    end
    return {coefficient[3], coefficient[2], coefficient[1], coefficient[0]};
  endfunction

  // Row j selects the message bits whose XOR gives check bit j. Message byte i
  // has degree 63-i in the codeword, so it adds b_i * (x^(63-i) mod g(x)).
  // Check byte 60 is the coefficient of x^3 and byte 63 that of x^0.
  function automatic logic [CHECK_BITS-1:0][MESSAGE_BITS-1:0] check_rows();
    logic [CHECK_BITS-1:0][MESSAGE_BITS-1:0] rows;
    logic [31:0]                             generator;
    logic [7:0]                              remainder [4];
    logic [7:0]                              top;
    logic [7:0]                              weight;
    logic [7:0]                              contribution;
    int                                      message_byte;
    generator = generator_polynomial();
    for (int j = 0; j < CHECK_BITS; j++) begin
      rows[j] = '0;
    end
    remainder[0] = 8'h01;
    for (int c = 1; c < 4; c++) begin
      remainder[c] = 8'h00;
    end
    for (int degree = 1; degree < 64; degree++) begin
      top          = remainder[3];
      remainder[3] = remainder[2] ^ gf_multiply(top, generator[31:24]);
      remainder[2] = remainder[1] ^ gf_multiply(top, generator[23:16]);
      remainder[1] = remainder[0] ^ gf_multiply(top, generator[15:8]);
      remainder[0] = gf_multiply(top, generator[7:0]);
      if (degree >= 4) begin
        message_byte = 63 - degree;
        for (int b = 0; b < 8; b++) begin
          weight = 8'h01 << b;
          for (int c = 0; c < 4; c++) begin
            contribution = gf_multiply(weight, remainder[3-c]);
            for (int t = 0; t < 8; t++) begin
              rows[8*c + t][8*message_byte + b] = contribution[t];
            end
          end
        end
      end
    end
    return rows;
  endfunction

  localparam logic [CHECK_BITS-1:0][MESSAGE_BITS-1:0] CHECK_ROWS = check_rows();

  // Bits that a packed block can set: the code in byte 0, the tags in bytes 2
  // and 3 and at most 40 payload bytes. The rest of the message is always
  // zero in a packed block and is left out of the trees.
  localparam logic [MESSAGE_BITS-1:0] LIVE_BITS  = {128'b0, {336{1'b1}}, 8'h00, 8'h07};

  // S4 takes bytes 0 to 23, S5 bytes 24 to 43
  localparam logic [MESSAGE_BITS-1:0] FIRST_PART = {{288{1'b0}}, {192{1'b1}}};

  // ==========================================================================
  // S4: first half of the trees
  // ==========================================================================

  logic [CHECK_BITS-1:0] first_check;

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      first_check[j] = ^(in_data[MESSAGE_BITS-1:0] & CHECK_ROWS[j] & LIVE_BITS & FIRST_PART);
    end
  end

  // The partial sum rides in the check byte field, which the packer zeroes.
  logic                  valid_s4;
  logic [511:0]          data_s4;
  logic [63:0]           mask_s4;
  logic [25:0]           addr_s4;
  logic                  packed_s4;
  logic [SIDE_WIDTH-1:0] side_s4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s4 <= 1'b0;
    end else begin
      valid_s4 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_s4[MESSAGE_BITS-1:0] <= in_data[MESSAGE_BITS-1:0];
      data_s4[511:MESSAGE_BITS] <= in_packed ? first_check : in_data[511:MESSAGE_BITS];
      mask_s4                   <= in_mask;
      addr_s4                   <= in_addr;
      packed_s4                 <= in_packed;
      side_s4                   <= in_side;
    end
  end

  // ==========================================================================
  // S5: second half of the trees
  // ==========================================================================

  logic [CHECK_BITS-1:0] second_check;

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      second_check[j] = ^(data_s4[MESSAGE_BITS-1:0] & CHECK_ROWS[j] & LIVE_BITS & ~FIRST_PART);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_s4;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s4) begin
      out_data[MESSAGE_BITS-1:0] <= data_s4[MESSAGE_BITS-1:0];
      out_data[511:MESSAGE_BITS] <= data_s4[511:MESSAGE_BITS] ^ (second_check & {CHECK_BITS{packed_s4}});
      out_mask                   <= mask_s4;
      out_addr                   <= addr_s4;
      out_packed                 <= packed_s4;
      out_side                   <= side_s4;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // the trees assume the packed format's zero fields
  always_ff @(posedge clk) begin
    if (check_enable && in_valid && in_packed) begin
      assert ((in_data[MESSAGE_BITS-1:0] & ~LIVE_BITS) == '0);
      assert (in_data[511:MESSAGE_BITS] == '0);
    end
  end

endmodule
