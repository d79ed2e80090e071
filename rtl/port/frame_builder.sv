// Frame builder of one port: headers, checksums, FCS and the retention copy.
module frame_builder
  import slice_pkg::*;
  import port_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  port_cfg_t         cfg,        // shared record, the receive and timer fields are not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              qpa_valid,
  output logic              qpa_ready,
  input  qpa_req_t          qpa,
  output logic              qpa_rvalid,
  output logic [31:0]       qpa_rdata,

  output logic              next_req,
  input  logic              txsel_valid,
  output logic              txsel_ready,
  input  txdesc_t           txsel,

  input  logic [63:0]       new_data,
  input  logic [7:0]        new_keep,
  input  logic              new_sop,
  input  logic              new_eop,
  input  logic              new_valid,
  output logic              new_ready,
  input  grant_t            new_tag,
  input  logic [15:0]       new_sum,

  input  logic [63:0]       rrd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        rrd_keep,   // the slot header gives the payload length
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              rrd_sop,
  input  logic              rrd_eop,
  input  logic              rrd_valid,
  output logic              rrd_ready,

  output logic [63:0]       rwr_data,
  output logic [7:0]        rwr_keep,
  output logic              rwr_sop,
  output logic              rwr_eop,
  output logic              rwr_valid,
  input  logic              rwr_ready,
  output logic [SLOT_W-1:0] rwr_slot,
  input  logic              rwr_space_ok,

  output logic [63:0]       tx_data,
  output logic [7:0]        tx_keep,
  output logic              tx_sop,
  output logic              tx_eop,
  output logic              tx_valid,
  input  logic              tx_ready,
  input  logic [8:0]        tx_level,

  output logic [3:0]        events
);

  // About 2 us of the frame on the wire is left when the MAC holds 30 words.
  localparam int NEXT_LEVEL  = 30;
  // A maximum frame of 137 words and the two words of the output stage
  // must fit behind what the MAC still holds.
  localparam int START_LEVEL = 256 - 140;

  // NEW-PAYLOAD INPUT
  // The staging sits at the top of the die and its RAM address follows
  // new_ready, so the stream is registered both ways here. The stage only
  // takes beats once a commit for new payload has reached SOURCE, because
  // the staging counts a packet as started when its first beat is taken,
  // and the engine commits only packets that are not yet started.
  logic [63:0] staged_data;
  logic [7:0]  staged_keep;
  logic        staged_sop, staged_eop, staged_valid, staged_ready;
  grant_t      staged_tag;
  logic [15:0] staged_sum;
  logic        take_enable, in_packet, stage_ready;

  assign new_ready = stage_ready && take_enable;

  skid_buffer #(.WIDTH(64 + 8 + 2 + $bits(grant_t) + 16)) u_new_input (
    .clk       (clk),
    .rst       (rst),
    .clear     (1'b0),
    .in_valid  (new_valid && take_enable),
    .in_ready  (stage_ready),
    .in_data   ({new_data, new_keep, new_sop, new_eop, new_tag, new_sum}),
    .out_valid (staged_valid),
    .out_ready (staged_ready),
    .out_data  ({staged_data, staged_keep, staged_sop, staged_eop, staged_tag, staged_sum})
  );

  typedef enum logic [2:0] {IDLE, TEMPLATE, SOURCE, SUM, EMIT, DROP} state_t;

  state_t state;

  // TEMPLATES
  logic        fetch, fetch_done;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [23:0] dst_qpn;

  header_templates u_templates (
    .clk        (clk),
    .rst        (rst),
    .qpa_valid  (qpa_valid),
    .qpa_ready  (qpa_ready),
    .qpa        (qpa),
    .qpa_rvalid (qpa_rvalid),
    .qpa_rdata  (qpa_rdata),
    .fetch      (fetch),
    .fetch_qp   (txsel.qp),
    .fetch_done (fetch_done),
    .dst_mac    (dst_mac),
    .dst_ip     (dst_ip),
    .src_port   (src_port),
    .dst_qpn    (dst_qpn)
  );

  // RESEND SLOT
  logic        slot_header_valid, slot_release, payload_start;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_hdr_t   slot;                   // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic        slot_payload_valid, slot_payload_ready;
  logic [63:0] slot_payload_data;

  resend_buffer u_resend (
    .clk           (clk),
    .rst           (rst),
    .rrd_data      (rrd_data),
    .rrd_sop       (rrd_sop),
    .rrd_eop       (rrd_eop),
    .rrd_valid     (rrd_valid),
    .rrd_ready     (rrd_ready),
    .header_valid  (slot_header_valid),
    .header        (slot),
    .release_slot  (slot_release),
    .payload_start (payload_start),
    .payload_valid (slot_payload_valid),
    .payload_data  (slot_payload_data),
    .payload_ready (slot_payload_ready)
  );

  // FRAME FIELDS
  // A resend's fields overwrite the descriptor once its slot header is in.
  txdesc_t     desc;
  logic [7:0]  flags;
  logic [47:0] local_mac;
  logic [31:0] local_ip;
  logic [15:0] local_port;

  logic tag_match, slot_match, source_ready;

  assign flags = 8'({desc.resend, desc.ack_req || desc.resend, desc.last, desc.first});

  assign tag_match  = staged_tag.qp == desc.qp && staged_tag.msg == desc.msg &&
                      staged_tag.offset == desc.offset && staged_tag.len == desc.len;
  assign slot_match = slot.magic == SLOT_MAGIC && slot.qp == desc.qp && slot.psn == desc.psn &&
                      slot.len != '0;

  assign source_ready = staged_valid && staged_sop && rwr_space_ok;

  // HEADER
  logic [15:0]  total_length, udp_length;
  logic [15:0]  ip_checksum, udp_checksum;
  logic [7:0]   header_bytes [58];
  logic [463:0] header;

  assign total_length = 16'(desc.len) + 16'd44;
  assign udp_length   = 16'(desc.len) + 16'd24;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header_bytes[i]     = dst_mac[47 - 8*i -: 8];
      header_bytes[6 + i] = local_mac[47 - 8*i -: 8];
    end
    header_bytes[12] = 8'h08;
    header_bytes[13] = 8'h00;
    header_bytes[14] = 8'h45;
    header_bytes[15] = 8'h02;
    header_bytes[16] = total_length[15:8];
    header_bytes[17] = total_length[7:0];
    header_bytes[18] = 8'h00;
    header_bytes[19] = 8'h00;
    header_bytes[20] = 8'h40;
    header_bytes[21] = 8'h00;
    header_bytes[22] = 8'd64;
    header_bytes[23] = 8'd17;
    header_bytes[24] = ip_checksum[15:8];
    header_bytes[25] = ip_checksum[7:0];
    for (int i = 0; i < 4; i++) begin
      header_bytes[26 + i] = local_ip[31 - 8*i -: 8];
      header_bytes[30 + i] = dst_ip[31 - 8*i -: 8];
    end
    header_bytes[34] = src_port[15:8];
    header_bytes[35] = src_port[7:0];
    header_bytes[36] = local_port[15:8];
    header_bytes[37] = local_port[7:0];
    header_bytes[38] = udp_length[15:8];
    header_bytes[39] = udp_length[7:0];
    header_bytes[40] = udp_checksum[15:8];
    header_bytes[41] = udp_checksum[7:0];
    header_bytes[42] = OP_DATA;
    header_bytes[43] = flags;
    for (int i = 0; i < 3; i++) begin
      header_bytes[44 + i] = dst_qpn[23 - 8*i -: 8];
      header_bytes[47 + i] = desc.psn[23 - 8*i -: 8];
      header_bytes[52 + i] = desc.offset[23 - 8*i -: 8];
      header_bytes[55 + i] = 8'h00;
    end
    header_bytes[50] = desc.msg[15:8];
    header_bytes[51] = desc.msg[7:0];

    for (int i = 0; i < 58; i++) header[8*i +: 8] = header_bytes[i];
  end

  // BEATS
  // Beat 7 and later carry payload two bytes further on than it arrives,
  // because the transport header ends at byte 58.
  logic [7:0]  beat_index, last_beat;
  logic [2:0]  last_byte, data_last_byte;
  logic        carry_beat;              // the last beat holds only the payload's tail
  logic [15:0] carry;
  logic [1:0]  slot_beats_sent;

  logic        emit_ready, emit_fire, needs_payload, payload_valid, payload_take, last_fire;
  logic        header_beat, joint_beat;
  logic [63:0] payload_data, beat_data, beat_mask;
  logic        rwr_free, rwr_header_push;

  // Decoded by hand to keep a carry chain off the beat multiplexer.
  assign header_beat   = beat_index[7:3] == '0 && beat_index[2:0] != 3'd7;
  assign joint_beat    = beat_index == 8'd7;
  assign needs_payload = !header_beat && !(carry_beat && beat_index == last_beat);
  assign payload_valid = desc.resend ? slot_payload_valid : staged_valid;
  assign payload_data  = desc.resend ? slot_payload_data : staged_data;
  assign rwr_free      = !rwr_valid || rwr_ready;

  always_comb begin
    if (header_beat)
      beat_data = header[64*beat_index[2:0] +: 64];
    else
      beat_data = {payload_data[47:0], joint_beat ? header[463:448] : carry};

    beat_mask = '1;
    if (beat_index == last_beat)
      for (int i = 0; i < 8; i++) beat_mask[8*i +: 8] = {8{3'(i) <= data_last_byte}};
  end

  // CHECKSUMS
  // The header is swept through the beat multiplexer one 16-bit word per
  // cycle. Each word is taken once its field is known, the slot's fields
  // last, so a resend's sums are done ten cycles after its slot header.
  // Constant words are folded into the start values. The UDP sum takes the
  // total length (word 8) in place of the pseudo-header's length and
  // protocol, and its start value 0xFFFC takes back the difference of 3.
  // Word 28 is always zero and closes both sums with a last fold. Words are
  // summed in the beat's own byte order and the results swapped back.
  localparam logic [16:0] IP_START  = 17'h013C5;   // 0x4502 + 0x4000 + 0x4011, bytes swapped
  localparam logic [16:0] UDP_START = 17'h0FCFF;

  function automatic logic [4:0] next_word(input logic [4:0] word);
    case (word)
      5'd13:   return 5'd14;
      5'd14:   return 5'd18;
      5'd18:   return 5'd24;
      5'd24:   return 5'd17;
      5'd17:   return 5'd15;
      5'd15:   return 5'd16;
      5'd16:   return 5'd22;
      5'd22:   return 5'd23;
      5'd23:   return 5'd8;
      5'd8:    return 5'd19;
      5'd19:   return 5'd20;
      5'd20:   return 5'd21;
      5'd21:   return 5'd25;
      default: return word + 5'd1;   // 25 to 28
    endcase
  endfunction

  logic [1:0]  lane;
  logic [4:0]  word;
  logic [15:0] word_data;
  logic [16:0] ip_sum, udp_sum;
  logic        sweep, summing, ip_word, sums_done;

  assign word      = {beat_index[2:0], lane};
  assign sweep     = (state == TEMPLATE && word != 5'd17) || (state == SOURCE && word != 5'd8) ||
                     (state == SUM && word != 5'd29);
  assign sums_done = state == SUM && word == 5'd29 && !summing;

  // The word is registered ahead of the adders to keep the beat
  // multiplexer and a carry chain out of one cycle.
  always_ff @(posedge clk) begin
    summing   <= sweep;
    ip_word   <= word == 5'd8 || (word >= 5'd13 && word <= 5'd16) || word == 5'd28;
    word_data <= beat_data[16*lane +: 16];
  end

  always_ff @(posedge clk)
    if (state == IDLE) begin
      ip_sum  <= IP_START;
      udp_sum <= UDP_START;
    end else if (summing) begin
      if (ip_word) ip_sum <= 17'(ip_sum[15:0]) + 17'(word_data) + 17'(ip_sum[16]);
      udp_sum <= 17'(udp_sum[15:0]) + 17'(word_data) + 17'(udp_sum[16]);
    end

  // The UDP checksum field holds the payload sum while the sweep runs.
  always_ff @(posedge clk)
    if (state == SOURCE) begin
      udp_checksum <= desc.resend ? slot.sum : staged_sum;
    end else if (sums_done) begin
      ip_checksum  <= ~{ip_sum[7:0], ip_sum[15:8]};
      udp_checksum <= udp_sum[15:0] == 16'hFFFF ? 16'hFFFF : ~{udp_sum[7:0], udp_sum[15:8]};
    end

  // EMISSION
  assign emit_fire = state == EMIT && emit_ready &&
                     (!needs_payload || (payload_valid && (desc.resend || (slot_beats_sent == 2'd2 && rwr_free))));
  assign last_fire = emit_fire && beat_index == last_beat;

  assign payload_take       = emit_fire && needs_payload;
  assign slot_payload_ready = payload_take && desc.resend;
  assign rwr_header_push    = state == EMIT && !desc.resend && slot_beats_sent != 2'd2 && rwr_free;

  always_comb begin
    staged_ready = 1'b0;
    if (state == EMIT)   staged_ready = payload_take && !desc.resend;
    if (state == DROP)   staged_ready = 1'b1;
    if (state == SOURCE) staged_ready = !desc.resend && staged_valid && !staged_sop;
  end

  // FCS AND OUTPUT
  logic [63:0] fcs_data;
  logic [7:0]  fcs_keep;
  logic        fcs_sop, fcs_eop, fcs_valid, fcs_ready;

  fcs_append u_fcs (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (emit_fire),
    .in_ready     (emit_ready),
    .in_data      (beat_data & beat_mask),
    .in_sop       (beat_index == 8'd0),
    .in_eop       (beat_index == last_beat),
    .in_last_byte (last_byte),
    .out_data     (fcs_data),
    .out_keep     (fcs_keep),
    .out_sop      (fcs_sop),
    .out_eop      (fcs_eop),
    .out_valid    (fcs_valid),
    .out_ready    (fcs_ready)
  );

  // The MAC's FIFO sits at the top of the die, so its ready is registered
  // here before it reaches the emission logic.
  skid_buffer #(.WIDTH(64 + 8 + 2)) u_tx_output (
    .clk       (clk),
    .rst       (rst),
    .clear     (1'b0),
    .in_valid  (fcs_valid),
    .in_ready  (fcs_ready),
    .in_data   ({fcs_data, fcs_keep, fcs_sop, fcs_eop}),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_data, tx_keep, tx_sop, tx_eop})
  );

  // RETENTION COPY
  // The staged packet's first beat is still offered while the two header
  // beats go out, so its staged_sum is valid for the slot header.
  slot_hdr_t slot_header;

  assign slot_header = '{sum: staged_sum, rsvd1: '0, first: desc.first, last: desc.last, len: desc.len,
                         offset: desc.offset, msg: desc.msg, psn: desc.psn, qp: desc.qp, magic: SLOT_MAGIC};

  // The flags keep their reset, so their constants stay in the LUTs rather
  // than adding small synchronous reset nets.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rwr_valid <= 1'b0;
      rwr_sop   <= 1'b0;
      rwr_eop   <= 1'b0;
    end else begin
      if (rwr_ready) rwr_valid <= 1'b0;
      if (rwr_header_push) begin
        rwr_valid <= 1'b1;
        rwr_sop   <= slot_beats_sent == 2'd0;
        rwr_eop   <= 1'b0;
      end else if (payload_take && !desc.resend) begin
        rwr_valid <= 1'b1;
        rwr_sop   <= 1'b0;
        rwr_eop   <= staged_eop;
      end
    end

  // The keep of a header beat is ORed in rather than loaded as a constant,
  // which would become a synchronous set net.
  always_ff @(posedge clk)
    if (rwr_header_push || (payload_take && !desc.resend))
      rwr_keep <= staged_keep | {8{rwr_header_push}};

  always_ff @(posedge clk)
    if (rwr_header_push)
      rwr_data <= slot_beats_sent == 2'd0 ? 64'(slot_header) : 64'({14'd0, slot_header} >> 64);
    else if (payload_take && !desc.resend)
      rwr_data <= staged_data;

  assign rwr_slot = desc.slot;

  // CONTROL
  logic [LEN_W-1:0] end_offset;

  assign end_offset = desc.len + 11'd57;

  assign txsel_ready   = state == IDLE;
  assign next_req      = state == IDLE && tx_level <= 9'(NEXT_LEVEL);
  assign fetch         = txsel_valid && txsel_ready;
  assign payload_start = state == SUM;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      beat_index      <= '0;
      lane            <= '0;
      slot_beats_sent <= '0;
      slot_release    <= 1'b0;
      events          <= '0;
    end else begin
      slot_release <= 1'b0;
      events       <= '0;

      case (state)
        IDLE: begin
          beat_index <= 8'd3;
          lane       <= 2'd1;
          if (fetch) state <= TEMPLATE;
        end

        TEMPLATE: begin
          if (sweep) {beat_index[2:0], lane} <= next_word(word);
          if (fetch_done) state <= SOURCE;
        end

        SOURCE: begin
          if (sweep) {beat_index[2:0], lane} <= next_word(word);
          if (desc.resend && slot_header_valid) begin
            if (!slot_match) begin
              events[FBE_SLOT_ERROR] <= 1'b1;
              slot_release           <= 1'b1;
              state                  <= IDLE;
            end else if (tx_level <= 9'(START_LEVEL)) begin
              state <= SUM;
            end
          end else if (!desc.resend && staged_valid && staged_sop) begin
            // a zero-length commit drains a packet staged before its QP's
            // reset, without a frame, a retention write or an error count
            if (desc.len == '0) begin
              state <= DROP;
            end else if (!tag_match) begin
              events[FBE_TAG_ERROR] <= 1'b1;
              state                 <= DROP;
            end else if (source_ready && tx_level <= 9'(START_LEVEL)) begin
              state <= SUM;
            end
          end
        end

        SUM: begin
          if (sweep) {beat_index[2:0], lane} <= next_word(word);
          slot_beats_sent <= '0;
          if (sums_done) begin
            beat_index <= '0;
            state      <= EMIT;
          end
        end

        EMIT: begin
          if (rwr_header_push) slot_beats_sent <= slot_beats_sent + 1'b1;
          if (emit_fire) beat_index <= beat_index + 1'b1;
          if (last_fire) begin
            events[desc.resend ? FBE_RESENT : FBE_SENT] <= 1'b1;
            slot_release <= desc.resend;
            state        <= IDLE;
          end
        end

        DROP: if (staged_valid && staged_eop) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // FRAME FIELDS
  // No reset. The descriptor and the port fields are taken with txsel, and
  // the frame end is set in SUM, before EMIT reads any of them.
  always_ff @(posedge clk)
    case (state)
      IDLE:
        if (fetch) begin
          desc       <= txsel;
          local_mac  <= cfg.mac;
          local_ip   <= cfg.ip;
          local_port <= cfg.udp_port;
        end

      SOURCE:
        if (desc.resend && slot_header_valid) begin
          desc.msg    <= slot.msg;
          desc.offset <= slot.offset;
          desc.len    <= slot.len;
          desc.first  <= slot.first;
          desc.last   <= slot.last;
        end

      SUM: begin
        last_beat      <= 8'(end_offset >> 3);
        data_last_byte <= 3'(end_offset);
        // A one-byte payload is padded to a 60-byte frame, so its last byte
        // is 3 rather than the 2 of end_offset. The OR keeps the constant
        // out of a synchronous set net.
        last_byte      <= 3'(end_offset) | {2'b00, desc.len == 11'd1};
        carry_beat     <= desc.len[2:0] == 3'd7 || desc.len[2:0] == 3'd0;
      end

      EMIT: if (payload_take) carry <= payload_data[63:48];

      default: ;
    endcase

  // A stale tail without its first beat, which SOURCE discards, does not
  // end the packet that the stage was opened for.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take_enable <= 1'b0;
      in_packet   <= 1'b0;
    end else begin
      if (new_valid && new_ready) begin
        if (new_eop)      in_packet <= 1'b0;
        else if (new_sop) in_packet <= 1'b1;
        if (new_eop && (new_sop || in_packet)) take_enable <= 1'b0;
      end
      if (state == TEMPLATE && fetch_done && !desc.resend) take_enable <= 1'b1;
    end

endmodule
