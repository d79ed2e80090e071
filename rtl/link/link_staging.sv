// New-payload staging of one port: a payload ring and a ring of grant descriptors.
module link_staging
  import slice_pkg::*;
#(
  parameter int WORDS_LOG2 = $clog2(STAGE_WORDS),
  parameter int GRANTS_LOG2 = $clog2(STAGE_GRANTS)  // covers the grant round trip at minimum frames
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        side_up,
  input  logic        resend,                // side came up, send every open grant again

  // grants from the scheduler
  input  logic        grant_valid,
  output logic        grant_ready,
  input  grant_t      grant,

  // grants toward the host
  output logic        grant_out_valid,
  input  logic        grant_out_ready,
  output grant_t      grant_out,
  output grant_count_t sent,                 // every grant before it was handed over

  // payload from the link
  output logic        open_known,            // open_head is loaded or no grant is open
  output logic        open_valid,
  output grant_t      open_head,
  input  logic        payload_write,
  input  logic [6:0]  payload_index,
  input  logic [63:0] payload_data,
  input  logic        commit,                // payload_data[15:0] holds the sum

  // staged packets toward the frame builder
  output logic [63:0] new_data,
  output logic [7:0]  new_keep,
  output logic        new_sop,
  output logic        new_eop,
  output logic        new_valid,
  input  logic        new_ready,
  output grant_t      new_tag,
  output logic [15:0] new_sum,
  output logic        new_avail,

  // staging credit back to the engine, one packet the builder took
  output logic        free_valid,
  output logic [7:0]  free_words
);

  localparam int A = WORDS_LOG2;
  localparam int G = GRANTS_LOG2;

  typedef logic [A-1:0] address_t;

  // DESCRIPTOR RING
  // One read port serves three heads: the oldest open grant, the next
  // grant toward the host and the tag of the next packet to stream. The
  // ring sits in LUT RAM and a packet's size is worked out again from its
  // length at each head rather than stored.
  typedef enum logic [1:0] {R_NONE, R_OPEN, R_SEND, R_OUT} reader_t;

  // The pointers count grants past the ring size, because the send
  // pointer also orders the host events behind the grants.
  grant_count_t tail, open_ptr, send_ptr, out_ptr;
  logic [G-1:0] desc_rd_addr, desc_rd_addr_q;
  reader_t      reader, reader_last;
  grant_t       desc_rd_data;
  logic [7:0]   desc_size;
  logic     send_cancel, out_valid;
  logic     want_open, want_send, want_out;
  logic     grant_take;

  assign grant_take = grant_valid && grant_ready;
  assign desc_size  = staged_words(desc_rd_data.len);

  // The read address is registered and the read itself is asynchronous,
  // so the choice of a head and the RAM's read are in separate cycles. A
  // head never reads the entry at tail, so a grant written in the same
  // cycle is never read.
  grant_t descriptors [2 ** G];

  always_ff @(posedge clk) begin
    if (grant_take) descriptors[tail[G-1:0]] <= grant;
    desc_rd_addr_q <= desc_rd_addr;
  end

  assign desc_rd_data = descriptors[desc_rd_addr_q];

  always_comb begin
    want_open = !open_valid && open_ptr != tail && reader_last != R_OPEN;
    want_send = side_up && !grant_out_valid && send_ptr != tail && reader_last != R_SEND;
    want_out  = !out_valid && out_ptr != tail && reader_last != R_OUT;

    reader       = R_NONE;
    desc_rd_addr = out_ptr[G-1:0];
    if (want_open) begin
      reader       = R_OPEN;
      desc_rd_addr = open_ptr[G-1:0];
    end else if (want_send) begin
      reader       = R_SEND;
      desc_rd_addr = send_ptr[G-1:0];
    end else if (want_out) begin
      reader = R_OUT;
    end
  end

  // PAYLOAD RING
  logic        ram_wr_en;
  address_t    ram_wr_addr, write_base, rd_ptr, rd_next;
  logic [63:0] ram_rd_data;
  logic        advance;

  assign ram_wr_en   = payload_write || commit;
  // body words go behind the sum word at write_base
  assign ram_wr_addr = commit ? write_base : write_base + address_t'(payload_index) + address_t'(1);
  assign rd_next     = advance ? rd_ptr + address_t'(1) : rd_ptr;

  // the output always holds the word at rd_ptr, so the stream falls through
  ram_sdp #(.WIDTH(64), .DEPTH(2 ** A)) u_payload (
    .wr_clk  (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (payload_data),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (rd_next),
    .rd_data (ram_rd_data)
  );

  // ROOM
  // The engine counts the room and decides a grant only when it fits, so
  // every grant is taken while the side is up.
  assign grant_ready = side_up;

  // STREAM TOWARD THE BUILDER
  typedef enum logic [1:0] {S_IDLE, S_SETTLE, S_SUM, S_DATA} stream_t;

  stream_t    stream;
  logic [7:0] words_left;                // payload words left plus one
  logic       first_beat, last_beat, packet_done;
  logic [A:0] avail_count;
  logic [7:0] open_words, out_words, out_size;

  assign new_valid   = stream == S_DATA;
  assign new_data    = ram_rd_data;
  assign new_sop     = first_beat;
  assign new_eop     = last_beat;
  assign new_keep    = (!last_beat || new_tag.len[2:0] == 3'd0) ? 8'hFF
                     : 8'((9'd1 << new_tag.len[2:0]) - 9'd1);
  assign advance     = (stream == S_SUM) || (new_valid && new_ready);
  assign packet_done = new_valid && new_ready && last_beat;

  // STATE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tail            <= '0;
      open_ptr        <= '0;
      send_ptr        <= '0;
      out_ptr         <= '0;
      sent            <= '0;
      reader_last     <= R_NONE;
      send_cancel     <= 1'b0;
      open_valid      <= 1'b0;
      grant_out_valid <= 1'b0;
      out_valid       <= 1'b0;
      write_base      <= '0;
      rd_ptr          <= '0;
      free_valid      <= 1'b0;
      stream          <= S_IDLE;
      first_beat      <= 1'b0;
      last_beat       <= 1'b0;
      avail_count     <= '0;
    end else begin
      reader_last <= reader;
      send_cancel <= resend;

      // grants in, and the room of a packet back once the builder took it
      if (grant_take) tail <= tail + 1'b1;
      free_valid <= packet_done;

      // open grant, matched by the payload
      if (reader_last == R_OPEN) open_valid <= 1'b1;
      if (commit) begin
        open_valid <= 1'b0;
        open_ptr   <= open_ptr + 1'b1;
        write_base <= write_base + address_t'(open_words);
      end

      // grants toward the host
      if (reader == R_SEND) send_ptr <= send_ptr + 1'b1;
      if (!grant_out_valid && reader_last != R_SEND) sent <= send_ptr;
      if (reader_last == R_SEND && !send_cancel) grant_out_valid <= 1'b1;
      if (grant_out_valid && grant_out_ready) grant_out_valid <= 1'b0;

      // a packet that arrived for a grant not yet sent again needs no grant
      if (commit && send_ptr == open_ptr) send_ptr <= open_ptr + 1'b1;

      if (resend) begin
        send_ptr        <= commit ? open_ptr + 1'b1 : open_ptr;
        grant_out_valid <= 1'b0;
      end

      // tag of the next packet
      if (reader_last == R_OUT) out_valid <= 1'b1;

      // stream, which starts only once the packet is committed and the
      // payload RAM has had a cycle to show its sum word
      case (stream)
        S_IDLE:   if (out_valid && avail_count != 0) stream <= S_SETTLE;
        S_SETTLE: stream <= S_SUM;
        S_SUM: begin
          first_beat <= 1'b1;
          last_beat  <= out_size == 8'd2;
          stream     <= S_DATA;
        end
        default:
          if (new_ready) begin
            first_beat <= 1'b0;
            last_beat  <= words_left == 8'd3;
            if (last_beat) begin
              stream    <= S_IDLE;
              out_valid <= 1'b0;
              out_ptr   <= out_ptr + 1'b1;
            end
          end
      endcase
      if (advance) rd_ptr <= rd_next;

      avail_count <= avail_count + (A + 1)'(commit) - (A + 1)'(new_valid && new_ready && first_beat);
    end
  end

  // HEADS AND STREAM FIELDS
  always_ff @(posedge clk) begin
    if (reader_last == R_OPEN) begin
      open_head  <= desc_rd_data;
      open_words <= desc_size;
    end
    if (reader_last == R_SEND && !send_cancel) grant_out <= desc_rd_data;
    if (reader_last == R_OUT) begin
      new_tag  <= desc_rd_data;
      out_size <= desc_size;
    end

    if (stream == S_SUM) begin
      new_sum    <= ram_rd_data[15:0];
      words_left <= out_size;
      out_words  <= out_size;
    end else if (stream == S_DATA && new_ready) begin
      words_left <= words_left - 8'd1;
    end
  end

  assign open_known = open_valid || open_ptr == tail;
  assign new_avail  = avail_count != 0;
  assign free_words = out_words;

  // OVERFILL CHECK
`ifndef SYNTHESIS
  logic [A:0] used_words;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used_words <= '0;
    end else begin
      used_words <= used_words + (A + 1)'(grant_take ? staged_words(grant.len) : 8'd0)
                               - (A + 1)'(packet_done ? out_words : 8'd0);
      if (grant_take && (used_words + (A + 1)'(staged_words(grant.len)) > (A + 1)'(2 ** A)
                         || tail - out_ptr == grant_count_t'(2 ** G)))
        $error("link_staging: grant overfills staging");
    end
`endif

endmodule
