// Codes, records and helper functions shared by the transmit control units.
package engine_pkg;

  import slice_pkg::*;

  // SEC-DED (72,64)
  // Extended Hamming code. Data bit d sits at Hamming position data_pos(d),
  // the seven check bits follow the data, and bit 71 is overall parity.
  function automatic logic [63:0][6:0] place_data();
    logic [63:0][6:0] pos;
    int d;
    d = 0;
    for (int p = 3; p < 72; p++) begin
      if ((p & (p - 1)) != 0) begin
        pos[d] = 7'(p);
        d++;
      end
    end
    return pos;
  endfunction

  localparam logic [63:0][6:0] DATA_POS = place_data();

  function automatic logic [6:0][63:0] make_masks();
    logic [6:0][63:0] m;
    for (int j = 0; j < 7; j++)
      for (int d = 0; d < 64; d++)
        m[j][d] = DATA_POS[d][j];
    return m;
  endfunction

  localparam logic [6:0][63:0] CHECK_MASK = make_masks();

  // The overall parity of a fresh code word is the parity of the data bits
  // that sit in an odd number of checks, so the encoder takes it from 35
  // data bits rather than from all 71 bits.
  function automatic logic [63:0] make_parity_mask();
    logic [63:0] m;
    for (int d = 0; d < 64; d++) m[d] = !(^DATA_POS[d]);
    return m;
  endfunction

  localparam logic [63:0] PARITY_MASK = make_parity_mask();

  function automatic logic [71:0] ecc_encode(logic [63:0] data);
    logic [6:0] check;
    for (int j = 0; j < 7; j++) check[j] = ^(data & CHECK_MASK[j]);
    return {^(data & PARITY_MASK), check, data};
  endfunction

  // LANE KEY
  // Index x against one 64-bit lane of a 256-bit bitmap, in groups of eight
  // bits. Group g of lane l lies above the group of x, or holds it, and bit
  // j of a group is at or after the low bits of x. Bit j of lane l is at or
  // after x when above[j / 8] || (equal[j / 8] && low[j % 8]).
  typedef struct packed {
    logic [7:0] above;
    logic [7:0] equal;
    logic [7:0] low;
  } lane_key_t;

  function automatic lane_key_t lane_key(logic [7:0] x, logic [1:0] lane);
    lane_key_t key;
    for (int g = 0; g < 8; g++) begin
      key.above[g] = x[7:6] < lane || (x[7:6] == lane && 3'(g) > x[5:3]);
      key.equal[g] = x[7:6] == lane && 3'(g) == x[5:3];
      key.low[g]   = 3'(g) >= x[2:0];
    end
    return key;
  endfunction

  // RANGE KEY
  // A range [start, stop) of bitmap indices, cut to one lane. Each group of
  // eight bits is out, in, the start group or the stop group, and the two
  // partial groups take their bits from a pattern each, so each mask bit is
  // one LUT of four inputs after the registered key. The start pattern also
  // covers a range that starts and stops in one group. A range wraps when
  // its stop is below its start.
  typedef struct packed {
    logic [7:0][1:0] mode;        // 0 out, 1 in, 2 start pattern, 3 stop pattern
    logic [7:0]      start_bits;
    logic [7:0]      stop_bits;
  } range_key_t;

  function automatic range_key_t range_key(logic [7:0] start, logic [7:0] stop, logic wraps,
                                           logic empty, logic [1:0] lane);
    range_key_t key;
    lane_key_t  from_start, from_stop;
    logic       covered;
    from_start = lane_key(start, lane);
    from_stop  = lane_key(stop, lane);
    for (int g = 0; g < 8; g++) begin
      covered     = wraps ? (from_start.above[g] || !(from_stop.above[g] || from_stop.equal[g]))
                          : (from_start.above[g] && !(from_stop.above[g] || from_stop.equal[g]));
      key.mode[g] = empty               ? 2'd0
                  : from_start.equal[g] ? 2'd2
                  : from_stop.equal[g]  ? 2'd3
                  : covered             ? 2'd1 : 2'd0;
    end
    key.stop_bits  = ~from_stop.low;
    key.start_bits = start[7:3] != stop[7:3] ? from_start.low
                   : wraps ? (from_start.low | ~from_stop.low) : (from_start.low & ~from_stop.low);
    return key;
  endfunction

  function automatic logic [63:0] range_bits(range_key_t key);
    logic [63:0] bits;
    for (int j = 0; j < 64; j++)
      case (key.mode[j / 8])
        2'd0:    bits[j] = 1'b0;
        2'd1:    bits[j] = 1'b1;
        2'd2:    bits[j] = key.start_bits[j % 8];
        default: bits[j] = key.stop_bits[j % 8];
      endcase
    return bits;
  endfunction

  // bits of group g (16 PSN indices) in the range [start, stop)
  function automatic logic [15:0] group_range(logic [3:0] g, logic [7:0] start, logic [7:0] stop,
                                              logic empty);
    logic [15:0] from_start, from_stop, bits;
    for (int j = 0; j < 16; j++) begin
      from_start[j] = g > start[7:4] || (g == start[7:4] && 4'(j) >= start[3:0]);
      from_stop[j]  = g > stop[7:4] || (g == stop[7:4] && 4'(j) >= stop[3:0]);
      bits[j] = !empty && (stop < start ? (from_start[j] || !from_stop[j])
                                        : (from_start[j] && !from_stop[j]));
    end
    return bits;
  endfunction

  // lanes of 64 indices that hold an index of [start, stop)
  function automatic logic [3:0] range_lanes(logic [7:0] start, logic [7:0] stop);
    logic [7:0] span;
    logic [1:0] first, last;
    logic [3:0] lanes;
    span  = stop - start;
    first = start[7:6];
    last  = stop[7:6] - 2'(stop[5:0] == '0);
    for (int l = 0; l < 4; l++)
      lanes[l] = first <= last ? (2'(l) >= first && 2'(l) <= last)
                               : (2'(l) >= first || 2'(l) <= last);
    if (first == last && span > 8'd64) lanes = 4'hF;
    if (span == '0) lanes = '0;
    return lanes;
  endfunction

  // groups of 16 indices from group first to group last, round the bitmap
  function automatic logic [15:0] group_span(logic [3:0] first, logic [3:0] last);
    logic [15:0] groups;
    for (int g = 0; g < 16; g++)
      groups[g] = first <= last ? (4'(g) >= first && 4'(g) <= last)
                                : (4'(g) >= first || 4'(g) <= last);
    return groups;
  endfunction

  // PSN ORDER
  function automatic logic psn_before(psn_t a, psn_t b);
    psn_t diff;
    diff = b - a;
    return diff != '0 && !diff[PSN_W-1];
  endfunction

  // QP CONTEXT
  // Word q of the context RAM holds ctx_a_t and word 256 + q holds ctx_b_t.
  // The highest SACKed PSN and the end of a timeout round lie at most 240
  // PSNs after base, so only their low bytes are kept and base gives the
  // rest.
  typedef struct packed {
    logic [12:0] spare;
    logic        timeout_round; // an expiry's round, until base reaches its end
    logic [7:0]  timeout_end;   // low byte of next at that expiry
    logic [7:0]  hsack;         // low byte of the highest SACKed PSN
    logic        holes;         // has-holes bit of the last event
    logic        round_open;
    logic        toq_pending;   // QP stands in the timeout first-resend queue
    logic        nakq_pending;  // QP stands in the NAK first-resend queue
    logic [15:0] group_valid;   // block-map entry valid, by PSN bits 7:4
    logic [3:0]  retry;
    logic [1:0]  state;
    psn_t        gnext;         // grant pointer
    psn_t        next;          // after the last committed new packet
    psn_t        base;
  } ctx_a_t;

  typedef struct packed {
    logic [23:0] wr1_length;
    logic [15:0] wr1_msg;
    logic [23:0] wr0_length;
    logic [15:0] wr0_msg;
    logic [1:0]  wr_count;
    logic [13:0] wr0_packet;    // packets of work request 0 already granted
    logic [7:0]  window;
    psn_t        mark;
  } ctx_b_t;

  // REQUESTS FROM THE SCHEDULER
  typedef enum logic [1:0] {
    FR_RESEND_NAK,
    FR_RESEND_TIMEOUT,
    FR_RESEND_RR,
    FR_COMMIT
  } frame_req_t;


  // EVENT BUS BITS
  localparam int EVB_FRAME_SENT   = 0;
  localparam int EVB_RESEND_SENT  = 1;
  localparam int EVB_ACK          = 2;
  localparam int EVB_NAK          = 3;
  localparam int EVB_DRAINED      = 4;
  localparam int EVB_ACK_DROPPED  = 5;
  localparam int EVB_GRANT        = 6;
  localparam int EVB_TIMEOUT      = 7;
  localparam int EVB_RETRY_ERROR  = 8;
  localparam int EVB_WR_OVERFLOW  = 9;
  localparam int EVB_ROUND_NAK    = 10;
  localparam int EVB_BLOCK_WAIT   = 11;
  localparam int EVB_ECC_FIXED    = 12;
  localparam int EVB_ECC_FATAL    = 13;
  localparam int EVB_COMPLETION   = 14;
  localparam int EVB_SWEEP        = 15;

  // FIRST SET BIT
  // An empty group gives 7. The index is built from OR terms, because a
  // priority chain that ends in a constant maps to a clear on the register
  // behind it.
  function automatic logic [2:0] lowest8(logic [7:0] bits);
    logic [2:0] index;
    index[2] = bits[3:0] == '0;
    index[1] = index[2] ? bits[5:4] == '0 : bits[1:0] == '0;
    index[0] = !bits[{index[2:1], 1'b0}];
    return index;
  endfunction

endpackage
