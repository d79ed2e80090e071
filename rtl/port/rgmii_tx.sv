// RGMII transmitter: preamble, bytes from 32-bit words, inter-frame gap and DDR outputs.
module rgmii_tx
  import port_pkg::*;
(
  input  logic       tx_clk,
  input  logic       tx_clk90,
  input  logic       tx_rst,

  input  tx_word_t   word,
  input  logic       word_valid,
  output logic       word_take,
  input  logic [9:0] word_level,
  input  logic [2:0] frames_gray,      // frames whose last word was written
  input  logic       flushed,

  output logic       frame_toggle,
  output logic       underrun_toggle,

  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);

  localparam int START_WORDS = 31;    // with the current word, 16 64-bit words
  localparam int GAP_BYTES   = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, DISCARD, GAP} state_t;

  state_t     state;
  logic [3:0] count;                  // preamble and gap bytes
  tx_word_t   current;
  logic       current_valid;
  logic [1:0] byte_index;
  logic [7:0] out_byte;
  logic       out_en, out_er;

  // PREFETCH
  // Two words wait ahead of the byte sequencer. The FIFO is read from
  // registered state only, which keeps its pointer logic off the byte paths.
  // The two entries are addressed by pointers rather than shifted, so the
  // byte sequencer's pop reaches only the pointers and the count.
  // Two entries of LUT RAM would take more LUT sites than flip-flops.
  (* ram_style = "registers" *)
  tx_word_t   queue [2];
  logic [1:0] queued;
  logic       queue_in, queue_out;    // entry written next, entry at the head
  logic       pop;

  assign word_take = word_valid && queued != 2'd2;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      queued    <= '0;
      queue_in  <= 1'b0;
      queue_out <= 1'b0;
    end else if (flushed) begin
      queued    <= '0;
      queue_in  <= 1'b0;
      queue_out <= 1'b0;
    end else begin
      queued <= queued + 2'(word_take) - 2'(pop);
      if (pop) queue_out <= !queue_out;
      if (word_take) queue_in <= !queue_in;
    end

  always_ff @(posedge tx_clk)
    if (word_take) queue[queue_in] <= word;

  // WORD REGISTER
  logic word_done, load;

  assign word_done = state == DATA && current_valid &&
                     (byte_index == 2'd3 || (current.eop && byte_index == current.last_byte));
  assign load      = queued != 2'd0 && (!current_valid || word_done || state == DISCARD ||
                                        (state == IDLE && !current.sop));
  assign pop       = load;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)
      current_valid <= 1'b0;
    else if (flushed)
      current_valid <= 1'b0;
    else if (load)
      current_valid <= 1'b1;
    else if (word_done || state == DISCARD || (state == IDLE && current_valid && !current.sop))
      current_valid <= 1'b0;

  always_ff @(posedge tx_clk)
    if (load) current <= queue[queue_out];

  // START
  // A frame starts once its last word or 1 us of wire is in the FIFO. After
  // a flush the frame count is trusted again only when it reads zero.
  // The FIFO level and the threshold are registered before the compare,
  // which keeps the FIFO's pointer subtraction, the queue and the word
  // register out of one cycle. Because the level is then two clocks old, the
  // threshold takes off the queued words and adds the words that may have
  // moved into the word register since, at most one per clock. A frame
  // therefore never starts on the level with fewer than 16 64-bit words,
  // and the threshold asks for at most one 32-bit word more.
  logic       start, enough, whole, count_trusted;
  logic [2:0] frames_written, frames_started;
  logic [9:0] level_seen;
  logic [5:0] enough_words;

  always_comb begin
    frames_written[2] = frames_gray[2];
    frames_written[1] = frames_gray[2] ^ frames_gray[1];
    frames_written[0] = frames_gray[2] ^ frames_gray[1] ^ frames_gray[0];
  end

  assign start = state == IDLE && current_valid && current.sop && (enough || whole);

  always_ff @(posedge tx_clk) begin
    level_seen   <= word_level;
    enough_words <= 6'(START_WORDS + 1) + 6'(pop) - 6'(queued);
  end

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      enough         <= 1'b0;
      whole          <= 1'b0;
      count_trusted  <= 1'b1;
      frames_started <= '0;
    end else begin
      enough       <= level_seen >= 10'(enough_words);
      whole        <= count_trusted && frames_written != frames_started && !start;
      if (start) frames_started <= frames_started + 1'b1;
      if (frames_written == '0) count_trusted <= 1'b1;
      if (flushed) begin
        frames_started <= '0;
        count_trusted  <= 1'b0;
        whole          <= 1'b0;
      end
    end

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      state           <= IDLE;
      count           <= '0;
      byte_index      <= '0;
      out_byte        <= '0;
      out_en          <= 1'b0;
      out_er          <= 1'b0;
      frame_toggle    <= 1'b0;
      underrun_toggle <= 1'b0;
    end else begin
      out_byte <= 8'h00;
      out_en   <= 1'b0;
      out_er   <= 1'b0;

      case (state)
        IDLE: begin
          count <= '0;
          if (start) state <= PREAMBLE;
        end

        PREAMBLE: begin
          out_en   <= 1'b1;
          out_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count    <= count + 1'b1;
          if (count == 4'd7) begin
            state      <= DATA;
            byte_index <= '0;
          end
        end

        DATA: begin
          out_en <= 1'b1;
          if (!current_valid) begin
            // Underrun, so the frame is cut with an error byte and the rest is dropped.
            out_er          <= 1'b1;
            underrun_toggle <= !underrun_toggle;
            state           <= DISCARD;
          end else begin
            out_byte   <= current.data[8*byte_index +: 8];
            byte_index <= word_done ? 2'd0 : byte_index + 1'b1;
            if (word_done && current.eop) begin
              frame_toggle <= !frame_toggle;
              count        <= '0;
              state        <= GAP;
            end
          end
        end

        DISCARD: begin
          count <= '0;
          if (current_valid && current.eop) state <= GAP;
        end

        GAP: begin
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 2)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // The FIFO was cleared under a frame in progress, so it is cut with an error byte.
      if (flushed) begin
        count <= '0;
        if (state == PREAMBLE || state == DATA) begin
          out_en <= 1'b1;
          out_er <= 1'b1;
        end
        if (state != IDLE) state <= GAP;
      end
    end

  // DDR OUTPUTS
  ODDRX1F u_oddr_ctl (.SCLK(tx_clk), .RST(1'b0), .D0(out_en), .D1(out_en ^ out_er), .Q(tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr_txd (.SCLK(tx_clk), .RST(1'b0), .D0(out_byte[i]), .D1(out_byte[i+4]), .Q(txd[i]));
  end

  // TXC leaves from the 90-degree clock, so it is centred on the data as a
  // PHY without its own transmit delay expects.
  ODDRX1F u_oddr_txc (.SCLK(tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

endmodule
