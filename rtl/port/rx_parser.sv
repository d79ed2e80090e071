// Sorts received frames into acknowledgments, keepalives and frames for the host.
module rx_parser
  import slice_pkg::*;
  import port_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [31:0] local_ip,
  input  logic [15:0] local_udp_port,
  input  logic [15:0] qpn_high,

  input  rx_word_t    in_word,
  input  logic        in_valid,
  output logic        in_take,
  input  logic        in_flushed,

  output logic        buf_write,
  output logic [63:0] buf_data,
  output logic        buf_sop,
  output logic        buf_eop,
  output logic [2:0]  buf_last_byte,
  output logic        buf_end,
  output logic        buf_keep,

  output logic        ack_valid,
  input  logic        ack_ready,
  output ack_t        ack,

  output logic        good_frame,
  output logic [15:0] events
);

  // FIELD CAPTURE
  logic         in_frame;
  logic [3:0]   word_index;
  logic         match_ether, match_proto, match_ip_high, match_ip_low, match_port;
  logic         op_ack, op_keepalive, qpn_ok, has_bitmap;
  logic         field_nak, field_ece;
  qp_t          field_qp;
  psn_t         field_cum, field_high;
  logic [255:0] field_bitmap;

  // finish stage, one cycle after the last word
  logic finish_pending, finish_good, finish_overrun, finish_too_long;
  logic finish_blocked;

  logic [7:0] b [8];

  always_comb
    for (int k = 0; k < 8; k++) b[k] = in_word.data[8*k +: 8];

  logic take_data;

  assign in_take   = in_valid && !(finish_pending && ack_valid);
  assign take_data = in_take && !in_word.aborted && (in_word.sop || in_frame);

  assign buf_write     = take_data;
  assign buf_data      = in_word.data;
  assign buf_sop       = in_word.sop;
  assign buf_eop       = in_word.eop;
  assign buf_last_byte = in_word.last_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_frame   <= 1'b0;
      word_index <= '0;
    end else begin
      if (take_data) begin
        in_frame   <= !in_word.eop;
        word_index <= in_word.sop ? 4'd1 : (word_index == 4'hF) ? word_index : word_index + 1'b1;
      end
      if (in_take && in_word.aborted) in_frame <= 1'b0;
      if (in_flushed) in_frame <= 1'b0;
    end

  // The fields and match flags have no reset and are not cleared at the
  // sop. A frame is classified only when its sop was taken, its flags only
  // once word 5 has passed and an acknowledgment only once word 11 has
  // passed, which the word index tells. A clear at the sop would become a
  // synchronous reset net.
  always_ff @(posedge clk)
    if (take_data) begin
      if (!in_word.sop) begin
        case (word_index)
          4'd1: match_ether <= {b[4], b[5]} == ETHERTYPE_IPV4 && b[6][3:0] == 4'd5;
          4'd2: match_proto <= b[7] == 8'd17;
          4'd3: match_ip_high <= {b[6], b[7]} == local_ip[31:16];
          4'd4: begin
            match_ip_low <= {b[0], b[1]} == local_ip[15:0];
            match_port   <= {b[4], b[5]} == local_udp_port;
          end
          4'd5: begin
            op_ack          <= b[2] == OP_ACK;
            op_keepalive    <= b[2] == OP_KEEPALIVE;
            field_nak       <= b[3][FLAG_NAK];
            field_ece       <= b[3][FLAG_ECE];
            qpn_ok          <= {b[4], b[5]} == qpn_high;
            field_qp        <= b[6];
            field_cum[23:16] <= b[7];
          end
          4'd6: begin
            field_cum[15:0] <= {b[0], b[1]};
            field_high      <= {b[2], b[3], b[4]};
          end
          4'd7:  field_bitmap[47:0]    <= in_word.data[63:16];
          4'd8:  field_bitmap[111:48]  <= in_word.data;
          4'd9:  field_bitmap[175:112] <= in_word.data;
          4'd10: field_bitmap[239:176] <= in_word.data;
          4'd11: begin
            field_bitmap[255:240] <= in_word.data[15:0];
            has_bitmap            <= !in_word.eop || in_word.last_byte != 3'd0;
          end
          default: ;
        endcase
      end
    end

  // CLASSIFICATION
  logic ours, is_ack, ack_accepted, is_keepalive, to_host;
  logic finish, flags_seen, bitmap_seen;

  assign flags_seen   = word_index >= 4'd6;
  assign bitmap_seen  = word_index >= 4'd12;
  assign ours         = flags_seen && match_ether && match_proto && match_ip_high && match_ip_low && match_port &&
                        (op_ack || op_keepalive);
  assign is_ack       = finish_good && enable && ours && op_ack;
  assign ack_accepted = is_ack && qpn_ok && has_bitmap && bitmap_seen;
  assign is_keepalive = finish_good && enable && ours && op_keepalive;
  assign to_host      = finish_good && enable && !ours;

  // A second acknowledgment waits while the first is still held. Words stop
  // for a cycle whenever a frame ends with a record still held, so the word
  // path sees only registers.
  assign finish_blocked = finish_pending && ack_accepted && ack_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      finish_pending <= 1'b0;
      finish_good    <= 1'b0;
      finish_overrun <= 1'b0;
      finish_too_long <= 1'b0;
    end else if (!finish_blocked) begin
      finish_pending <= (take_data && in_word.eop) || (in_take && in_word.aborted) || (in_flushed && in_frame);
      finish_good    <= take_data && in_word.eop && in_word.good;
      finish_overrun <= (in_take && in_word.aborted) || (in_flushed && in_frame);
      finish_too_long <= take_data && in_word.eop && in_word.too_long;
    end

  assign finish   = finish_pending && !finish_blocked;
  assign buf_end  = finish;
  assign buf_keep = to_host;

  // ACKNOWLEDGMENT OUTPUT
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ack_valid <= 1'b0;
    end else begin
      if (ack_ready) ack_valid <= 1'b0;
      if (finish && ack_accepted) ack_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (finish && ack_accepted) begin
      ack.qp     <= field_qp;
      ack.cum    <= field_cum;
      ack.high   <= field_high;
      ack.nak    <= field_nak;
      ack.ece    <= field_ece;
      ack.bitmap <= field_bitmap;
    end

  // EVENTS
  always_comb begin
    events = '0;
    if (finish) begin
      events[RXE_GOOD]      = finish_good;
      events[RXE_ERROR]     = !finish_good && !finish_overrun && !finish_too_long;
      events[RXE_TOO_LONG]  = finish_too_long;
      events[RXE_ACK]       = ack_accepted;
      events[RXE_NAK]       = ack_accepted && field_nak;
      events[RXE_ECE]       = ack_accepted && field_ece;
      events[RXE_BAD_ACK]   = is_ack && !ack_accepted;
      events[RXE_KEEPALIVE] = is_keepalive;
      events[RXE_OVERRUN]   = finish_overrun;
    end
  end

  assign good_frame = finish && finish_good;

endmodule
