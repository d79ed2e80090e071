// Lane coding, column symbols and frame CRC of the host link.
package link_code_pkg;

  // CONTROL SYMBOLS
  localparam logic [7:0] K28_5 = 8'hBC;    // idle, comma
  localparam logic [7:0] K28_3 = 8'h7C;    // align
  localparam logic [7:0] K27_7 = 8'hFB;    // start
  localparam logic [7:0] K29_7 = 8'hFD;    // end
  localparam logic [7:0] D10_2 = 8'h4A;    // train 1
  localparam logic [7:0] D5_2  = 8'h45;    // train 2

  localparam int LANES = 5;

  // frame type toward the host that returns command places
  localparam logic [7:0] LT_COMMAND_CREDIT = 8'h86;

  typedef struct packed {
    logic       k;
    logic [7:0] data;
  } symbol_t;

  typedef symbol_t [LANES-1:0] column_t;

  // kind of a frame column as it crosses between the link and the core
  typedef enum logic [1:0] {COL_START, COL_DATA, COL_END, COL_CUT} col_kind_t;

  // {kind, bytes}, byte k from lane k
  typedef struct packed {
    col_kind_t   kind;
    logic [39:0] bytes;
  } col_entry_t;

  // one frame toward the host without a body, as it crosses into the link clock
  typedef struct packed {
    logic [2:0]  kind;       // frame type 0x80 + kind
    logic        port;       // port within the side
    logic [7:0]  qp;
    logic [15:0] msg;
    logic [23:0] field;      // offset of a grant, code of an event
    logic [23:0] arg;
  } host_record_t;

  // a work request or a QP command from the host, as it waits for its engine
  typedef struct packed {
    logic        is_qpcmd;
    logic [47:0] fields;       // wr_t or qpcmd_t
  } command_t;

  // 8B/10B TABLES
  // Codes are written abcdei and fghj with a in the most significant bit,
  // in their RD- form. flip marks codes whose RD+ form is the complement.
  function automatic logic [6:0] code6(input logic [4:0] x);
    case (x)
      5'd0:  return {1'b1, 6'b100111};
      5'd1:  return {1'b1, 6'b011101};
      5'd2:  return {1'b1, 6'b101101};
      5'd3:  return {1'b0, 6'b110001};
      5'd4:  return {1'b1, 6'b110101};
      5'd5:  return {1'b0, 6'b101001};
      5'd6:  return {1'b0, 6'b011001};
      5'd7:  return {1'b1, 6'b111000};
      5'd8:  return {1'b1, 6'b111001};
      5'd9:  return {1'b0, 6'b100101};
      5'd10: return {1'b0, 6'b010101};
      5'd11: return {1'b0, 6'b110100};
      5'd12: return {1'b0, 6'b001101};
      5'd13: return {1'b0, 6'b101100};
      5'd14: return {1'b0, 6'b011100};
      5'd15: return {1'b1, 6'b010111};
      5'd16: return {1'b1, 6'b011011};
      5'd17: return {1'b0, 6'b100011};
      5'd18: return {1'b0, 6'b010011};
      5'd19: return {1'b0, 6'b110010};
      5'd20: return {1'b0, 6'b001011};
      5'd21: return {1'b0, 6'b101010};
      5'd22: return {1'b0, 6'b011010};
      5'd23: return {1'b1, 6'b111010};
      5'd24: return {1'b1, 6'b110011};
      5'd25: return {1'b0, 6'b100110};
      5'd26: return {1'b0, 6'b010110};
      5'd27: return {1'b1, 6'b110110};
      5'd28: return {1'b0, 6'b001110};
      5'd29: return {1'b1, 6'b101110};
      5'd30: return {1'b1, 6'b011110};
      default: return {1'b1, 6'b101011};
    endcase
  endfunction

  function automatic logic [4:0] code4(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return {1'b1, 4'b1011};
      3'd1: return {1'b0, 4'b1001};
      3'd2: return {1'b0, 4'b0101};
      3'd3: return {1'b1, 4'b1100};
      3'd4: return {1'b1, 4'b1101};
      3'd5: return {1'b0, 4'b1010};
      3'd6: return {1'b0, 4'b0110};
      default: return alternate ? {1'b1, 4'b0111} : {1'b1, 4'b1110};
    endcase
  endfunction

  // ENCODER
  // Returns {running disparity after, symbol} with bit a of the symbol in
  // bit 9, which is sent first. A sub-block flips the disparity when it is
  // unbalanced, and K28 is always unbalanced.
  function automatic logic [10:0] encode(input logic k, input logic [7:0] d, input logic rd);
    logic [4:0] x = d[4:0];
    logic [2:0] y = d[7:5];
    logic       k28 = k && x == 5'd28;
    logic [6:0] t6 = k28 ? {1'b1, 6'b001111} : code6(x);
    logic       tilt6 = t6[6] && (x != 5'd7 || k28);
    logic       rd6 = rd ^ tilt6;
    logic       alternate = k || (!rd6 && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                            ( rd6 && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    logic [4:0] t4 = code4(y, alternate);
    logic       tilt4 = y == 3'd0 || y == 3'd4 || y == 3'd7;
    logic [5:0] six;
    logic [3:0] four;

    if (k) begin
      // K codes are the complement of their RD- form at RD+
      six  = rd ? ~t6[5:0] : t6[5:0];
      four = (t4[4] ? ~t4[3:0] : t4[3:0]) ^ {4{rd}};
    end else begin
      six  = (rd && t6[6]) ? ~t6[5:0] : t6[5:0];
      four = (rd6 && t4[4]) ? ~t4[3:0] : t4[3:0];
    end
    return {rd6 ^ tilt4, six, four};
  endfunction

  // DECODER
  // Each sub-block is decoded on its own, with the disparity it needs
  // before it, and the few rules that join them are checked after.
  typedef struct packed {
    logic       k;
    logic [7:0] data;
    logic       error;
    logic       rd;
  } decoded_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] x;
    logic       tilt;      // unbalanced, flips the disparity
    logic       need;      // needs a particular disparity before it
    logic       need_rd;   // the disparity it needs
  } six_t;

  // written out as a table, which maps to fewer LUTs than a search over code6
  function automatic six_t decode6(input logic [5:0] six);
    case (six)
      6'b000101: return '{valid: 1'b1, x: 5'd23, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b000110: return '{valid: 1'b1, x: 5'd8, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b000111: return '{valid: 1'b1, x: 5'd7, tilt: 1'b0, need: 1'b1, need_rd: 1'b1};
      6'b001001: return '{valid: 1'b1, x: 5'd27, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b001010: return '{valid: 1'b1, x: 5'd4, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b001011: return '{valid: 1'b1, x: 5'd20, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b001100: return '{valid: 1'b1, x: 5'd24, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b001101: return '{valid: 1'b1, x: 5'd12, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b001110: return '{valid: 1'b1, x: 5'd28, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b001111: return '{valid: 1'b1, x: 5'd28, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b010001: return '{valid: 1'b1, x: 5'd29, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b010010: return '{valid: 1'b1, x: 5'd2, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b010011: return '{valid: 1'b1, x: 5'd18, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b010100: return '{valid: 1'b1, x: 5'd31, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b010101: return '{valid: 1'b1, x: 5'd10, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b010110: return '{valid: 1'b1, x: 5'd26, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b010111: return '{valid: 1'b1, x: 5'd15, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b011000: return '{valid: 1'b1, x: 5'd0, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b011001: return '{valid: 1'b1, x: 5'd6, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b011010: return '{valid: 1'b1, x: 5'd22, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b011011: return '{valid: 1'b1, x: 5'd16, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b011100: return '{valid: 1'b1, x: 5'd14, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b011101: return '{valid: 1'b1, x: 5'd1, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b011110: return '{valid: 1'b1, x: 5'd30, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b100001: return '{valid: 1'b1, x: 5'd30, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b100010: return '{valid: 1'b1, x: 5'd1, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b100011: return '{valid: 1'b1, x: 5'd17, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b100100: return '{valid: 1'b1, x: 5'd16, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b100101: return '{valid: 1'b1, x: 5'd9, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b100110: return '{valid: 1'b1, x: 5'd25, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b100111: return '{valid: 1'b1, x: 5'd0, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b101000: return '{valid: 1'b1, x: 5'd15, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b101001: return '{valid: 1'b1, x: 5'd5, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b101010: return '{valid: 1'b1, x: 5'd21, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b101011: return '{valid: 1'b1, x: 5'd31, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b101100: return '{valid: 1'b1, x: 5'd13, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b101101: return '{valid: 1'b1, x: 5'd2, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b101110: return '{valid: 1'b1, x: 5'd29, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b110000: return '{valid: 1'b1, x: 5'd28, tilt: 1'b1, need: 1'b1, need_rd: 1'b1};
      6'b110001: return '{valid: 1'b1, x: 5'd3, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b110010: return '{valid: 1'b1, x: 5'd19, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b110011: return '{valid: 1'b1, x: 5'd24, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b110100: return '{valid: 1'b1, x: 5'd11, tilt: 1'b0, need: 1'b0, need_rd: 1'b0};
      6'b110101: return '{valid: 1'b1, x: 5'd4, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b110110: return '{valid: 1'b1, x: 5'd27, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b111000: return '{valid: 1'b1, x: 5'd7, tilt: 1'b0, need: 1'b1, need_rd: 1'b0};
      6'b111001: return '{valid: 1'b1, x: 5'd8, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      6'b111010: return '{valid: 1'b1, x: 5'd23, tilt: 1'b1, need: 1'b1, need_rd: 1'b0};
      default: return '0;
    endcase
  endfunction

  // The decoder is split so that the part that needs only the code can be
  // registered ahead of the disparity, which keeps each half to about
  // three LUT levels.
  typedef struct packed {
    logic       k;
    logic [7:0] data;
    logic       valid;      // both sub-blocks are codes
    logic       tilt6;
    logic       need6;
    logic       need6_rd;
    logic       tilt4;
    logic       rd4;        // disparity after an unbalanced 4-bit sub-block
    logic       need4;
    logic       need4_rd;
    logic       k28;
    logic       primary7;
    logic       alternate7;
    logic       low_x;      // x is 17, 18 or 20, which take A7 after RD-
    logic       high_x;     // x is 11, 13 or 14, which take A7 after RD+
  } front_t;

  function automatic front_t decode_front(input logic [9:0] s);
    front_t     f;
    six_t       h = decode6(s[9:4]);
    logic [3:0] four = s[3:0];
    logic [3:0] ones4 = {3'b0, four[0]} + {3'b0, four[1]} + {3'b0, four[2]} + {3'b0, four[3]};
    logic [3:0] four_k = (s[9:4] == 6'b110000) ? ~four : four;
    logic [2:0] y;

    case (four_k)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase

    f.k28        = s[9:4] == 6'b001111 || s[9:4] == 6'b110000;
    f.primary7   = four == 4'b1110 || four == 4'b0001;
    f.alternate7 = four == 4'b0111 || four == 4'b1000;
    f.k          = f.k28 || (f.alternate7 && (h.x == 5'd23 || h.x == 5'd27 || h.x == 5'd29 || h.x == 5'd30));
    f.data       = {y, h.x};
    f.valid      = h.valid && ones4 >= 4'd1 && ones4 <= 4'd3;
    f.tilt6      = h.tilt;
    f.need6      = h.need;
    f.need6_rd   = h.need_rd;
    f.tilt4      = ones4 != 4'd2;
    f.rd4        = ones4 > 4'd2;
    f.need4      = ones4 != 4'd2 || four == 4'b1100 || four == 4'b0011;
    f.need4_rd   = ones4 < 4'd2 || four == 4'b0011;
    f.low_x      = h.x == 5'd17 || h.x == 5'd18 || h.x == 5'd20;
    f.high_x     = h.x == 5'd11 || h.x == 5'd13 || h.x == 5'd14;
    return f;
  endfunction

  function automatic decoded_t decode_back(input front_t f, input logic rd);
    decoded_t r;
    // a tilted sub-block leaves the disparity opposite to the one it needs
    logic rd6 = f.tilt6 ? !f.need6_rd : rd;
    logic must_alternate = (!rd6 && f.low_x) || (rd6 && f.high_x);

    r.k     = f.k;
    r.data  = f.data;
    // an unbalanced sub-block sets the disparity, so a wrong start heals
    r.rd    = f.tilt4 ? f.rd4 : rd6;
    r.error = !f.valid ||
              (f.need6 && f.need6_rd != rd) || (f.need4 && f.need4_rd != rd6) ||
              (f.k28 && f.primary7) ||
              (!f.k && f.primary7 && must_alternate) ||
              (!f.k && f.alternate7 && !must_alternate);
    return r;
  endfunction

  function automatic decoded_t decode(input logic [9:0] s, input logic rd);
    return decode_back(decode_front(s), rd);
  endfunction

  // comma (abcdeif 0011111 or 1100000) at the symbol boundary
  function automatic logic is_comma(input logic [6:0] abcdeif);
    return (abcdeif == 7'b0011111) || (abcdeif == 7'b1100000);
  endfunction

  // FRAME CRC
  // IEEE 802.3 CRC-32 in its reflected form, first byte of the vector in
  // bits 7:0 and each byte taken from bit 0.
  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_bytes5(input logic [31:0] c, input logic [39:0] d);
    logic [31:0] r = c;
    for (int i = 0; i < 40; i++) begin
      logic feedback = r[0] ^ d[i];
      r = {1'b0, r[31:1]} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return r;
  endfunction

  // One column of the linear map of crc_bytes5, over {data, state}. The
  // column step is built from these masks so that each CRC bit is one
  // reduction XOR, which synthesizes to a balanced tree where the bit-serial
  // loop gave chains ten LUTs deep.
  function automatic logic [71:0] crc5_mask(input logic [4:0] bit_index);
    logic [71:0] m;
    for (int j = 0; j < 72; j++) begin
      logic [31:0] r = crc_bytes5((j < 32) ? 32'(64'd1 << j) : 32'd0,
                                  (j >= 32) ? 40'(64'd1 << (j - 32)) : 40'd0);
      m[j] = r[bit_index];
    end
    return m;
  endfunction

  function automatic logic [31:0] crc_zeros(input logic [31:0] c, input int bytes);
    logic [31:0] r = c;
    for (int i = 0; i < 8 * bytes; i++)
      r = {1'b0, r[31:1]} ^ (r[0] ? CRC_POLY : 32'h0);
    return r;
  endfunction

  // undoes crc_zeros, which is possible because the polynomial has x^0
  function automatic logic [31:0] crc_unzeros(input logic [31:0] c, input int bytes);
    logic [31:0] r = c;
    for (int i = 0; i < 8 * bytes; i++)
      r = r[31] ? {r[30:0] ^ CRC_POLY[30:0], 1'b1} : {r[30:0], 1'b0};
    return r;
  endfunction

endpackage
