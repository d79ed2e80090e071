// RGMII receiver: frame delimiting, FCS check and 8-to-64 packing in the RXC domain.
module rgmii_rx
  import port_pkg::*;
  import crc32_pkg::*;
(
  input  logic       rxc,
  input  logic       rx_rst,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,

  output logic       word_valid,
  output rx_word_t   word,
  input  logic       word_ready,
  input  logic       flushed,

  output logic       inband_up
);

  // INPUT DELAY
  // The zero-hold setting is meant to match the insertion delay of the RXC
  // global clock. Without it, hold at the IDDRX1F fails for any insertion
  // delay above 0.75 ns.
  logic       ctl_delayed;
  logic [3:0] rxd_delayed;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_delay_ctl (.A(rx_ctl), .Z(ctl_delayed));

  // DDR CAPTURE
  logic       ctl_rise, ctl_fall;
  logic [3:0] nibble_rise, nibble_fall;

  IDDRX1F u_iddr_ctl (.D(ctl_delayed), .SCLK(rxc), .RST(rx_rst), .Q0(ctl_rise), .Q1(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) u_delay_rxd (.A(rxd[i]), .Z(rxd_delayed[i]));
    IDDRX1F u_iddr_rxd (.D(rxd_delayed[i]), .SCLK(rxc), .RST(rx_rst), .Q0(nibble_rise[i]), .Q1(nibble_fall[i]));
  end

  logic       in_dv, in_er;
  logic [7:0] in_byte;

  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) begin
      in_dv <= 1'b0;
      in_er <= 1'b0;
    end else begin
      in_dv <= ctl_rise;
      in_er <= ctl_rise ^ ctl_fall;
    end

  always_ff @(posedge rxc) in_byte <= {nibble_fall, nibble_rise};

  // IN-BAND STATUS
  // Between frames RXD carries link (bit 0) and speed (bits 2:1). Only a
  // positive report of link down or a speed other than 1000 Mb/s counts, so
  // the value stays up through a receive reset.
  // The capture registers hold their reset zeros for three RXC cycles after
  // the release, which would read as link down, so status waits for them.
  logic [2:0] capture_fill;

  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) capture_fill <= '0;
    else        capture_fill <= {capture_fill[1:0], 1'b1};

  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst)
      inband_up <= 1'b1;
    else if (capture_fill[2] && !in_dv && !in_er)
      inband_up <= in_byte[0] && in_byte[2:1] == 2'b10;

  // FRAME DELIMITING
  localparam logic [31:0][39:0] BYTE_MASKS = crc32_byte_masks();

  typedef enum logic [1:0] {IDLE, PREAMBLE, FRAME, DISCARD} state_t;

  state_t      state;
  logic [11:0] byte_count;      // frame bytes with FCS so far, saturating
  logic [31:0] fcs_window;      // last four bytes, oldest in bits 7:0
  logic [31:0] crc;
  logic        line_error;
  logic        dropping;
  logic        abort_pending;

  logic start, byte_in, finish, data_in;
  logic [7:0] data_byte;

  // length marks, set as the count passes each limit
  logic past_window, long_enough, at_max, too_long;

  assign start     = in_dv && in_byte == 8'hD5 && (state == IDLE || state == PREAMBLE);
  assign byte_in   = state == FRAME && in_dv;
  assign finish    = state == FRAME && !in_dv;
  assign data_in   = byte_in && past_window;
  assign data_byte = fcs_window[7:0];

  logic frame_good;

  assign frame_good = !line_error && fcs_window == ~crc && long_enough && !too_long;

  // PACKING
  // A full word is held until the next data byte or the end of the frame,
  // so the last word of every frame carries eop.
  logic [63:0] packed_bytes, held_word;
  logic [2:0]  packed_count;
  logic        held_valid, sop_pending;
  logic        pack_byte, flush_held;

  assign pack_byte  = data_in && !at_max;
  assign flush_held = pack_byte && packed_count == 3'd0 && held_valid;

  // The word goes to the crossing FIFO from a register, which keeps the
  // FIFO's pointer logic off the packing paths. A data word that finds the
  // FIFO full is lost and its frame is closed with an abort marker instead.
  logic     candidate_valid;
  rx_word_t candidate;
  logic     marker_waiting, word_lost, load_data;

  assign marker_waiting = word_valid && word.aborted;
  assign word_lost      = word_valid && !word_ready && !word.aborted;

  // Only the fields that a word's kind needs are set. The sop of a marker,
  // and the end flags and last byte of a word without eop, are never read.
  // Constants left in the fields would become synchronous reset nets on the
  // word register.
  logic finish_word;

  assign finish_word = finish && (held_valid || packed_count != 3'd0);

  always_comb begin
    candidate_valid    = (flush_held || finish_word) ? !dropping : abort_pending && !marker_waiting;
    candidate.sop      = sop_pending;
    candidate.eop      = !flush_held;
    candidate.aborted  = !flush_held && !finish_word;
    candidate.good     = frame_good;
    candidate.too_long = too_long;
    candidate.last_byte = (packed_count - 3'd1) | {3{held_valid}};
    candidate.data      = held_valid ? held_word : packed_bytes;
  end

  assign load_data = candidate_valid && !candidate.aborted && !word_lost;

  // The word register takes the candidate in every cycle except while an
  // abort marker waits, so its enable stays off the candidate logic. Only
  // word_valid follows load_data. A data candidate never meets a waiting
  // marker, because the frame behind a marker is always dropped.
  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) begin
      word_valid <= 1'b0;
    end else begin
      if (!marker_waiting || word_ready) word_valid <= 1'b0;
      if (load_data || (candidate_valid && candidate.aborted)) word_valid <= 1'b1;
      if (flushed) word_valid <= 1'b0;
    end

  always_ff @(posedge rxc)
    if (!marker_waiting) word <= candidate;

  always_ff @(posedge rxc or posedge rx_rst)
    if (rx_rst) begin
      state         <= IDLE;
      abort_pending <= 1'b0;
      dropping      <= 1'b0;
      packed_count  <= '0;
      sop_pending   <= 1'b0;
    end else begin
      case (state)
        IDLE:     if (in_dv) state <= in_byte == 8'h55 ? PREAMBLE : in_byte == 8'hD5 ? FRAME : DISCARD;
        PREAMBLE: if (!in_dv) state <= IDLE;
                  else if (in_byte != 8'h55) state <= in_byte == 8'hD5 ? FRAME : DISCARD;
        FRAME:    if (!in_dv) state <= IDLE;
        DISCARD:  if (!in_dv) state <= IDLE;
        default:  state <= IDLE;
      endcase

      if (start) begin
        dropping     <= abort_pending || marker_waiting || word_lost;
        packed_count <= '0;
        sop_pending  <= 1'b1;
      end
      if (pack_byte) packed_count <= packed_count + 1'b1;
      if (load_data) sop_pending <= 1'b0;

      // lost words and flushes
      if (word_lost)                                 abort_pending <= 1'b1;
      else if (candidate_valid && candidate.aborted) abort_pending <= 1'b0;
      if (flushed)                                   abort_pending <= 1'b0;
      if (word_lost) dropping <= 1'b1;
      if (flushed && state == FRAME) dropping <= 1'b1;
    end

  // The frame fields have no reset. They are set at the SFD, or filled by
  // the frame's own bytes, before anything reads them.
  always_ff @(posedge rxc) begin
    // frame start
    if (start) begin
      byte_count   <= '0;
      past_window  <= 1'b0;
      long_enough  <= 1'b0;
      at_max       <= 1'b0;
      too_long     <= 1'b0;
      crc          <= CRC_INIT;
      line_error   <= 1'b0;
      held_valid   <= 1'b0;
    end

    // bytes of the frame
    if (byte_in) begin
      fcs_window <= {in_byte, fcs_window[31:8]};
      if (byte_count != '1) byte_count <= byte_count + 1'b1;
      if (in_er) line_error <= 1'b1;
      if (byte_count == 12'd3) past_window <= 1'b1;
      if (byte_count == 12'(RX_MIN_BYTES + 3)) long_enough <= 1'b1;
      if (byte_count == 12'(RX_MAX_BYTES + 3)) at_max <= 1'b1;
      if (byte_count == 12'(RX_MAX_BYTES + 4)) too_long <= 1'b1;
    end

    if (data_in)
      for (int j = 0; j < 32; j++) crc[j] <= ^({data_byte, crc} & BYTE_MASKS[j]);

    if (pack_byte) begin
      packed_bytes[8*packed_count +: 8] <= data_byte;
      if (packed_count == 3'd7) begin
        held_word  <= {data_byte, packed_bytes[55:0]};
        held_valid <= 1'b1;
      end else if (packed_count == 3'd0) begin
        held_valid <= 1'b0;
      end
    end
  end

endmodule
