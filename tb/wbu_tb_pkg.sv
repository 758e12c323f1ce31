// ============================================================================
// wbu_tb_pkg.sv
// Testbench encoder, tag merge and metadata helpers
// ============================================================================

package wbu_tb_pkg;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] MODE_RAW        = 2'd0;
  localparam logic [1:0] MODE_ZERO       = 2'd1;
  localparam logic [1:0] MODE_REPEAT     = 2'd2;
  localparam logic [1:0] MODE_BASE_DELTA = 2'd3;

  localparam logic [3:0] CODE_ZERO   = 4'd0;
  localparam logic [3:0] CODE_REPEAT = 4'd1;
  localparam logic [3:0] CODE_B8D1   = 4'd2;
  localparam logic [3:0] CODE_B4D1   = 4'd3;
  localparam logic [3:0] CODE_B8D2   = 4'd4;
  localparam logic [3:0] CODE_B4D2   = 4'd5;
  localparam logic [3:0] CODE_B8D4   = 4'd6;
  localparam logic [3:0] CODE_RAW    = 4'd7;

  localparam logic [63:0] FULL_MASK = 64'hFFFF_FFFF_FFFF_FFFF;

  // fabric packets
  localparam logic [3:0] PACKET_FILL_REQUEST = 4'd1;
  localparam logic [3:0] PACKET_EVICTION     = 4'd2;
  localparam logic [3:0] PACKET_FLUSH_DONE   = 4'd3;
  localparam logic [3:0] PACKET_FILL         = 4'd1;
  localparam logic [3:0] PACKET_CONFIG       = 4'd2;

  localparam logic [3:0] REGISTER_TAG_BASE = 4'd0;
  localparam logic [3:0] REGISTER_ENABLES  = 4'd1;
  localparam logic [3:0] REGISTER_FLUSH    = 4'd2;

  // RS generator x^4 + G3 x^3 + G2 x^2 + G1 x + G0
  localparam logic [7:0] RS_G3 = 8'h0F;
  localparam logic [7:0] RS_G2 = 8'h36;
  localparam logic [7:0] RS_G1 = 8'h78;
  localparam logic [7:0] RS_G0 = 8'h40;

  // --------------------------------------------------------------------------
  // GF(2^8) and the RS check bytes
  // --------------------------------------------------------------------------

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = shifted[7] ? ({shifted[6:0], 1'b0} ^ 8'h1D) : {shifted[6:0], 1'b0};
    end
    return product;
  endfunction

  // Byte 0 of the message is the highest-degree term; the result holds
  // byte 60 in bits 7:0 and byte 63 in bits 31:24.
  function automatic logic [31:0] rs_check(logic [479:0] message);
    logic [7:0] r0, r1, r2, r3, feedback;
    r0 = 8'd0;
    r1 = 8'd0;
    r2 = 8'd0;
    r3 = 8'd0;
    for (int i = 0; i < 60; i++) begin
      feedback = message[8*i +: 8] ^ r0;
      r0 = r1 ^ gf_mul(feedback, RS_G3);
      r1 = r2 ^ gf_mul(feedback, RS_G2);
      r2 = r3 ^ gf_mul(feedback, RS_G1);
      r3 = gf_mul(feedback, RS_G0);
    end
    return {r3, r2, r1, r0};
  endfunction

  // --------------------------------------------------------------------------
  // Fit detection and packing
  // --------------------------------------------------------------------------

  function automatic int base_bytes_of(logic [3:0] code);
    return (code == CODE_B4D1 || code == CODE_B4D2) ? 4 : 8;
  endfunction

  function automatic int delta_bytes_of(logic [3:0] code);
    case (code)
      CODE_B8D1, CODE_B4D1: return 1;
      CODE_B8D2, CODE_B4D2: return 2;
      default:              return 4;
    endcase
  endfunction

  function automatic logic [1:0] mode_of(logic [3:0] code);
    case (code)
      CODE_ZERO:   return MODE_ZERO;
      CODE_REPEAT: return MODE_REPEAT;
      CODE_RAW:    return MODE_RAW;
      default:     return MODE_BASE_DELTA;
    endcase
  endfunction

  function automatic bit delta_fits(logic [63:0] delta, int delta_bytes);
    logic [63:0] upper;
    int bits;
    bits = 8 * delta_bytes;
    upper = delta >> (bits - 1);
    return (upper == 64'd0) || (upper == ({64{1'b1}} >> (bits - 1)));
  endfunction

  function automatic bit base_delta_payload(input logic [511:0] data, input logic [3:0] code,
                                            output logic [447:0] payload);
    int base_bytes;
    int delta_bytes;
    int place;
    logic [63:0] base;
    logic [63:0] word;
    logic [63:0] delta;
    base_bytes = base_bytes_of(code);
    delta_bytes = delta_bytes_of(code);
    payload = '0;
    base = (base_bytes == 8) ? data[63:0] : {32'd0, data[31:0]};
    for (int b = 0; b < base_bytes; b++)
      payload[8*b +: 8] = base[8*b +: 8];
    place = base_bytes;
    for (int k = 0; k < 64 / base_bytes; k++) begin
      if (base_bytes == 8) begin
        word = data[64*k +: 64];
        delta = word - base;
      end else begin
        word = {32'd0, data[32*k +: 32]};
        delta = word - base;
        delta = {{32{delta[31]}}, delta[31:0]};
      end
      if (!delta_fits(delta, delta_bytes))
        return 1'b0;
      for (int b = 0; b < delta_bytes; b++)
        payload[8*(place + b) +: 8] = delta[8*b +: 8];
      place = place + delta_bytes;
    end
    return 1'b1;
  endfunction

  function automatic void encode_block(input logic [511:0] data, input logic [63:0] mask,
                                       input logic [15:0] tag,
                                       output logic [1:0] mode, output logic [3:0] code,
                                       output logic [511:0] out, output logic [63:0] out_mask);
    logic [447:0] payload;
    logic [447:0] candidate;
    logic [479:0] message;
    logic [31:0] check;
    bit found;
    bit fits;
    bit repeated;
    found = 1'b0;
    code = CODE_RAW;
    payload = '0;
    if (mask == FULL_MASK) begin
      repeated = 1'b1;
      for (int k = 1; k < 8; k++)
        if (data[64*k +: 64] != data[63:0])
          repeated = 1'b0;
      if (data == '0) begin
        code = CODE_ZERO;
        found = 1'b1;
      end else if (repeated) begin
        code = CODE_REPEAT;
        payload[63:0] = data[63:0];
        found = 1'b1;
      end else begin
        // Each encoding is tried in a statement of its own, because Verilator
        // ran the call inside a && even when found was already set.
        for (int c = CODE_B8D1; c <= CODE_B8D4; c++) begin
          if (!found) begin
            fits = base_delta_payload(data, c[3:0], candidate);
            if (fits) begin
              code = c[3:0];
              payload = candidate;
              found = 1'b1;
            end
          end
        end
      end
    end

    if (!found) begin
      mode = MODE_RAW;
      code = CODE_RAW;
      out = data;
      out_mask = mask;
      return;
    end

    message = '0;
    message[7:0] = {4'd0, code};
    message[23:16] = tag[7:0];
    message[31:24] = tag[15:8];
    message[479:32] = payload;
    check = rs_check(message);
    out = {check, message};
    out_mask = FULL_MASK;
    mode = mode_of(code);
  endfunction

  // --------------------------------------------------------------------------
  // Tag lines and metadata
  // --------------------------------------------------------------------------

  function automatic logic [511:0] merge_tags(logic [511:0] line, logic [4:0] block,
                                              logic [63:0] mask, logic [15:0] tag);
    for (int g = 0; g < 4; g++)
      if (|mask[16*g +: 16])
        line[16*block + 4*g +: 4] = tag[4*g +: 4];
    return line;
  endfunction

  function automatic logic [25:0] line_address(logic [25:0] tag_base, logic [25:0] addr);
    return tag_base + {5'd0, addr[25:5]};
  endfunction

  function automatic logic [22:0] metadata_key(int slice, logic [25:0] addr);
    return {slice[1:0], addr[25:5]};
  endfunction

  // --------------------------------------------------------------------------
  // Deterministic hashing for patterns
  // --------------------------------------------------------------------------

  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // contents of a channel block never written, chosen so that a tag line
  // written back without its read shows up
  function automatic logic [511:0] initial_block(int slice, logic [25:0] addr);
    logic [511:0] block;
    for (int k = 0; k < 8; k++)
      block[64*k +: 64] = mix64({32'h5A17_0000 | slice, 6'd0, addr} ^ (64'd1 << (56 + k)));
    return block;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers (xorshift), apart from the simulator's own generator
  // --------------------------------------------------------------------------

  logic [63:0] random_state = 64'h1;

  // Offers changed while ready is low draw from a generator of their own,
  // so that the traffic and the ready patterns stay as they were without.
  logic [63:0] churn_state = 64'h5DEE_CE66_D1CE_4E5B;

  function automatic void seed_random(int seed);
    random_state = mix64(64'(seed) ^ 64'h2545_F491_4F6C_DD1D);
    if (random_state == 64'd0)
      random_state = 64'h1;
    churn_state = mix64(64'(seed) ^ 64'h6A09_E667_F3BC_C909);
    if (churn_state == 64'd0)
      churn_state = 64'h1;
  endfunction

  function automatic logic [63:0] rand64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int rand_range(int low, int high);
    logic [63:0] value;
    value = rand64();
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic logic [511:0] rand512();
    logic [511:0] value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = rand64();
    return value;
  endfunction

  function automatic logic [63:0] churn64();
    churn_state = churn_state ^ (churn_state << 13);
    churn_state = churn_state ^ (churn_state >> 7);
    churn_state = churn_state ^ (churn_state << 17);
    return churn_state;
  endfunction

  function automatic bit churn_chance(int percent);
    return int'(churn64() % 64'd100) < percent;
  endfunction

  function automatic logic [511:0] churn512();
    logic [511:0] value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = churn64();
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Block makers
  // --------------------------------------------------------------------------

  // edge_kind 1 and 2 put one delta on the edges of its width, 3 and 4 just
  // outside them
  function automatic logic [511:0] base_delta_data(logic [3:0] code, int edge_kind);
    logic [511:0] data;
    logic [63:0] base;
    logic [63:0] value;
    longint limit;
    longint delta;
    int base_bytes;
    int count;
    int place;
    data = '0;
    base_bytes = base_bytes_of(code);
    limit = longint'(1) << (8 * delta_bytes_of(code) - 1);
    count = 64 / base_bytes;
    base = rand64();
    place = rand_range(1, count - 1);
    for (int k = 0; k < count; k++) begin
      delta = (k == 0) ? 0 : (longint'(rand64() % 64'(2 * limit)) - limit);
      if (k == place && edge_kind == 1)
        delta = limit - 1;
      if (k == place && edge_kind == 2)
        delta = -limit;
      if (k == place && edge_kind == 3)
        delta = limit;
      if (k == place && edge_kind == 4)
        delta = -limit - 1;
      value = base + 64'(delta);
      if (base_bytes == 8)
        data[64*k +: 64] = value;
      else
        data[32*k +: 32] = value[31:0];
    end
    return data;
  endfunction

  // kind: 0 zero, 1 repeat, 2 to 6 base-delta codes, 7 random, 8 near miss
  function automatic logic [511:0] make_data(int kind);
    logic [511:0] data;
    logic [63:0] word;
    case (kind)
      0: data = '0;
      1: begin
        word = rand64();
        for (int k = 0; k < 8; k++)
          data[64*k +: 64] = word;
      end
      2, 3, 4, 5, 6: data = base_delta_data(kind[3:0], chance(20) ? rand_range(1, 2) : 0);
      8: data = base_delta_data(4'(rand_range(2, 6)), rand_range(3, 4));
      default: data = rand512();
    endcase
    return data;
  endfunction

  // all but one byte, one granule, one byte, one 8-byte word (rarely no
  // byte at all), the first or last byte of a granule, or random bytes
  function automatic logic [63:0] make_partial_mask();
    logic [63:0] mask;
    int kind;
    int place;
    kind = rand_range(0, 7);
    place = rand_range(0, 63);
    case (kind)
      0: mask = FULL_MASK & ~(64'd1 << place);
      1: mask = 64'hFFFF << (16 * (place % 4));
      2: mask = 64'd1 << place;
      3: mask = (place < 6) ? 64'd0 : 64'hFF << (8 * (place % 8));
      4: mask = 64'd1 << ((place & 6'h30) | ((place & 1) ? 6'd15 : 6'd0));
      default: mask = rand64() & ~(64'd1 << place);
    endcase
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Comparisons
  // --------------------------------------------------------------------------

  function automatic logic [511:0] apply_mask(logic [511:0] old, logic [511:0] data,
                                             logic [63:0] mask);
    for (int i = 0; i < 64; i++)
      if (mask[i])
        old[8*i +: 8] = data[8*i +: 8];
    return old;
  endfunction

  function automatic string describe_difference(logic [511:0] data, logic [63:0] mask,
                                                logic [511:0] expected, logic [63:0] expected_mask);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < 64; i++)
      if ((data[8*i +: 8] != expected[8*i +: 8] || mask[i] != expected_mask[i]) && shown < 8) begin
        text = {text, $sformatf(" byte %0d %h/%b expected %h/%b", i, data[8*i +: 8], mask[i],
                                expected[8*i +: 8], expected_mask[i])};
        shown++;
      end
    return text;
  endfunction

  // first field of width bits where two values differ, or -1
  function automatic int first_difference(logic [511:0] actual, logic [511:0] expected,
                                          int width, int start);
    for (int n = start; n < 512 / width; n++)
      if (((actual >> (width * n)) & ~({512{1'b1}} << width))
          != ((expected >> (width * n)) & ~({512{1'b1}} << width)))
        return n;
    return -1;
  endfunction

  function automatic logic [3:0] field(logic [511:0] value, int width, int n);
    return 4'((value >> (width * n)) & ~({512{1'b1}} << width));
  endfunction

endpackage
