// IEEE 802.3 CRC-32 steps in reflected form, first byte in the low bits.
package crc32_pkg;

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 8; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? CRC_POLY : 32'h0);
    return state;
  endfunction

  function automatic logic [31:0] crc32_half(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 32; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? CRC_POLY : 32'h0);
    return state;
  endfunction

  // Each next-state bit is the parity of a fixed set of state and data bits.
  // Written as masks, the step maps to clean XOR trees instead of the mux
  // chains that synthesis builds from the bit loop.
  function automatic logic [31:0][39:0] crc32_byte_masks();
    logic [31:0][39:0] masks;
    logic [31:0]       result;
    for (int i = 0; i < 40; i++) begin
      result = (i < 32) ? crc32_byte(32'd1 << i, 8'd0) : crc32_byte(32'd0, 8'd1 << (i - 32));
      for (int j = 0; j < 32; j++) masks[j][i] = result[j];
    end
    return masks;
  endfunction

  function automatic logic [31:0][63:0] crc32_half_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       result;
    for (int i = 0; i < 64; i++) begin
      result = (i < 32) ? crc32_half(32'd1 << i, 32'd0) : crc32_half(32'd0, 32'd1 << (i - 32));
      for (int j = 0; j < 32; j++) masks[j][i] = result[j];
    end
    return masks;
  endfunction

  // One zero byte of the CRC run backwards. A block padded with zero bytes
  // past the frame end is stepped whole, and these steps then take the
  // padding back out.
  function automatic logic [31:0] crc32_unstep_byte(input logic [31:0] crc);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 8; i++)
      state = {state[30:0], 1'b0} ^ (state[31] ? {CRC_POLY[30:0], 1'b1} : 32'h0);
    return state;
  endfunction

  function automatic logic [31:0][31:0] crc32_unstep_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       result;
    for (int i = 0; i < 32; i++) begin
      result = crc32_unstep_byte(32'd1 << i);
      for (int j = 0; j < 32; j++) masks[j][i] = result[j];
    end
    return masks;
  endfunction

endpackage
