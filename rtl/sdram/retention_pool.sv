// Core-clock half of one port's retention pool, with its crossings to the SDRAM clock.
module retention_pool
  import slice_pkg::*;
  import sdram_pkg::*;
#(
  parameter int HAZARD_SLOTS = 8
) (
  input  logic              clk,
  input  logic              rst,

  // WRITE STREAM
  input  logic [63:0]       rwr_data,
  input  logic              rwr_sop,
  input  logic              rwr_eop,
  input  logic              rwr_valid,
  output logic              rwr_ready,
  input  logic [SLOT_W-1:0] rwr_slot,
  output logic              rwr_space_ok,
  input  logic              sdram_ready,        // start-up done, synchronized

  // READ REQUESTS
  input  logic              rrq_valid,
  output logic              rrq_ready,
  input  logic [SLOT_W-1:0] rrq_slot,

  // READ STREAM
  output logic [63:0]       rrd_data,
  output logic [7:0]        rrd_keep,
  output logic              rrd_sop,
  output logic              rrd_eop,
  output logic              rrd_valid,
  input  logic              rrd_ready,

  // CORE EVENTS
  output logic              write_started,
  output logic              read_held,
  output logic              read_lost,

  // SDRAM CLOCK SIDE
  input  logic                      sdram_clk,
  input  logic                      sdram_rst,
  input  logic                      write_cmd_pop,
  output write_cmd_t                write_cmd,
  output logic                      write_cmd_valid,
  input  logic                      write_data_pop,
  output logic [63:0]               write_data,
  output logic [WDATA_DEPTH_LOG2:0] write_data_level,
  input  logic                      read_request_pop,
  output read_req_t                 read_request,
  output logic                      read_request_valid,
  input  logic                      read_data_push,
  input  read_beat_t                read_data_beat,
  output logic [RDATA_DEPTH_LOG2:0] read_data_level,
  output logic                      sdram_flushed
);

  localparam int WDATA_LIMIT = 2**WDATA_DEPTH_LOG2 - SLOT_BEATS - 2;
  localparam int WCMD_FULL   = 2**WCMD_DEPTH_LOG2;
  localparam int RREQ_FULL   = 2**RREQ_DEPTH_LOG2;

  // CROSSINGS
  logic                      write_data_push, write_data_ready, write_data_flushed, write_data_valid, write_data_read_flushed;
  logic [WDATA_DEPTH_LOG2:0] write_data_fill;
  logic                      write_cmd_push, write_cmd_ready, write_cmd_flushed, write_cmd_read_flushed;
  logic [WCMD_DEPTH_LOG2:0]  write_cmd_fill, write_cmd_level;
  write_cmd_t                write_cmd_in;
  logic                      read_request_push, read_request_ready, read_request_flushed, read_request_read_flushed;
  logic [RREQ_DEPTH_LOG2:0]  read_request_fill, read_request_level;
  read_req_t                 read_request_in;
  logic                      read_data_pop, read_data_valid, read_data_flushed, read_data_ready, read_data_write_flushed;
  logic [RDATA_DEPTH_LOG2:0] read_data_fill;
  read_beat_t                head;

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(WDATA_DEPTH_LOG2)) u_write_data (
    .wr_clk     (clk),                     .rd_clk     (sdram_clk),
    .wr_rst     (rst),                     .rd_rst     (sdram_rst),
    .wr_en      (write_data_push),         .rd_en      (write_data_pop),
    .wr_data    (rwr_data),                .rd_data    (write_data),
    .wr_ready   (write_data_ready),        .rd_valid   (write_data_valid),
    .wr_level   (write_data_fill),         .rd_level   (write_data_level),
    .wr_flushed (write_data_flushed),      .rd_flushed (write_data_read_flushed)
  );

  cdc_fifo #(.WIDTH($bits(write_cmd_t)), .DEPTH_LOG2(WCMD_DEPTH_LOG2)) u_write_cmd (
    .wr_clk     (clk),                     .rd_clk     (sdram_clk),
    .wr_rst     (rst),                     .rd_rst     (sdram_rst),
    .wr_en      (write_cmd_push),          .rd_en      (write_cmd_pop),
    .wr_data    (write_cmd_in),            .rd_data    (write_cmd),
    .wr_ready   (write_cmd_ready),         .rd_valid   (write_cmd_valid),
    .wr_level   (write_cmd_fill),          .rd_level   (write_cmd_level),
    .wr_flushed (write_cmd_flushed),       .rd_flushed (write_cmd_read_flushed)
  );

  cdc_fifo #(.WIDTH($bits(read_req_t)), .DEPTH_LOG2(RREQ_DEPTH_LOG2)) u_read_request (
    .wr_clk     (clk),                     .rd_clk     (sdram_clk),
    .wr_rst     (rst),                     .rd_rst     (sdram_rst),
    .wr_en      (read_request_push),       .rd_en      (read_request_pop),
    .wr_data    (read_request_in),         .rd_data    (read_request),
    .wr_ready   (read_request_ready),      .rd_valid   (read_request_valid),
    .wr_level   (read_request_fill),       .rd_level   (read_request_level),
    .wr_flushed (read_request_flushed),    .rd_flushed (read_request_read_flushed)
  );

  cdc_fifo #(.WIDTH($bits(read_beat_t)), .DEPTH_LOG2(RDATA_DEPTH_LOG2)) u_read_data (
    .wr_clk     (sdram_clk),               .rd_clk     (clk),
    .wr_rst     (sdram_rst),               .rd_rst     (rst),
    .wr_en      (read_data_push),          .rd_en      (read_data_pop),
    .wr_data    (read_data_beat),          .rd_data    (head),
    .wr_ready   (read_data_ready),         .rd_valid   (read_data_valid),
    .wr_level   (read_data_level),         .rd_level   (read_data_fill),
    .wr_flushed (read_data_write_flushed), .rd_flushed (read_data_flushed)
  );

  assign sdram_flushed = write_data_read_flushed | write_cmd_read_flushed |
                         read_request_read_flushed | read_data_write_flushed;

  // Levels and flags that only the other side, or nobody, needs. The
  // controller reserves room before every read burst, so read_data_ready is
  // low only in reset, when the push is dropped on purpose.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{write_data_valid, write_cmd_level, read_request_level, read_data_ready, read_data_fill};
  /* verilator lint_on UNUSEDSIGNAL */

  logic flush_seen;
  assign flush_seen = write_data_flushed | write_cmd_flushed | read_request_flushed | read_data_flushed;

  // WRITE PATH
  // A packet is stored only when its sop was taken, and beats past one
  // slot are dropped, so a bad stream never spills into the next slot.
  logic              in_packet, dropping;
  logic [7:0]        beat_count;
  logic [SLOT_W-1:0] packet_slot;
  logic              write_accept, packet_start, keep_beat, slot_has_room;

  // The ready outputs are registered with one entry of margin, to keep the
  // FIFO level arithmetic out of the callers' paths. The FIFO still drops a
  // push in the first clock of a reset, and the flush then drops the packet.
  always_ff @(posedge clk or posedge rst)
    if (rst) rwr_ready <= 1'b0;
    else     rwr_ready <= write_data_ready && write_cmd_ready &&
                          write_data_fill < (WDATA_DEPTH_LOG2+1)'(2**WDATA_DEPTH_LOG2 - 1) &&
                          write_cmd_fill < (WCMD_DEPTH_LOG2+1)'(WCMD_FULL - 1);

  assign write_accept    = rwr_valid && rwr_ready;
  assign packet_start    = write_accept && rwr_sop;
  assign keep_beat       = rwr_sop || (in_packet && !dropping);
  assign slot_has_room   = rwr_sop || beat_count < 8'(SLOT_BEATS);
  assign write_data_push = write_accept && keep_beat && slot_has_room;
  assign write_cmd_push  = write_accept && keep_beat && rwr_eop;

  always_comb begin
    write_cmd_in.slot  = rwr_sop ? rwr_slot : packet_slot;
    write_cmd_in.beats = rwr_sop ? 8'd1 : slot_has_room ? beat_count + 8'd1 : beat_count;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_packet <= 1'b0;
      dropping  <= 1'b0;
    end else begin
      if (flush_seen && in_packet) dropping <= 1'b1;

      if (write_accept) begin
        if (rwr_sop) dropping <= 1'b0;
        in_packet <= !rwr_eop;
        if (rwr_eop) dropping <= 1'b0;
      end
    end
  end

  // set with each sop and read only inside its packet
  always_ff @(posedge clk)
    if (write_accept) begin
      if (rwr_sop) begin
        packet_slot <= rwr_slot;
        beat_count  <= 8'd1;
      end else if (slot_has_room) begin
        beat_count <= beat_count + 8'd1;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) rwr_space_ok <= 1'b0;
    else     rwr_space_ok <= sdram_ready && write_data_ready && write_cmd_ready && !dropping &&
                             write_data_fill <= (WDATA_DEPTH_LOG2+1)'(WDATA_LIMIT) &&
                             write_cmd_fill  <= (WCMD_DEPTH_LOG2+1)'(HAZARD_SLOTS - 3);

  assign write_started = packet_start;

  // READ AFTER WRITE
  // The slots of the last HAZARD_SLOTS started writes are kept in a small
  // RAM. Space is refused while more writes than that could still be
  // outstanding, so a write that is not yet done is always found.
  localparam int INDEX_W = $clog2(HAZARD_SLOTS);

  // The next kept slot is the low bits of the count of started writes.
  logic [HAZARD_SLOTS-1:0] recent_valid;
  logic [SLOT_W-1:0]       recent_slot [HAZARD_SLOTS];
  logic [INDEX_W-1:0]      recent_next;
  logic [SEQ_W-1:0]        writes_started;
  logic                    request_accept;

  assign recent_next = writes_started[INDEX_W-1:0];

  always_ff @(posedge clk)
    if (packet_start) recent_slot[recent_next] <= rwr_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      recent_valid   <= '0;
      writes_started <= '0;
    end else if (flush_seen) begin
      recent_valid   <= '0;
      writes_started <= '0;
    end else if (packet_start) begin
      recent_valid[recent_next] <= 1'b1;
      writes_started            <= writes_started + 1'b1;
    end
  end

  // A sop on offer counts as started, since a held beat is always taken.
  logic sop_offered;

  assign sop_offered = rwr_valid && rwr_sop;

  // HAZARD SEARCH
  // An accepted request is compared with one kept slot per clock and
  // pushed with the last compare, so a request crosses eight clocks after
  // it is taken. The search uses the kept slots of its first clock. A slot
  // replaced during the search belongs to a write that is already done,
  // because at most six writes can be outstanding.
  logic                    searching, search_last, search_hit;
  logic [INDEX_W-1:0]      search_index;
  logic [HAZARD_SLOTS-1:0] search_valid;
  read_req_t               search;

  assign request_accept = rrq_valid && rrq_ready;
  assign search_last    = search_index == INDEX_W'(HAZARD_SLOTS - 1);
  assign search_hit     = search_valid[search_index] && recent_slot[search_index] == search.slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      searching <= 1'b0;
    end else if (flush_seen) begin
      searching <= 1'b0;
    end else if (request_accept) begin
      searching <= 1'b1;
    end else if (searching && search_last) begin
      searching <= 1'b0;
    end
  end

  // The request and its index are read only while searching. The index
  // and the hold flag are written as logic rather than loaded with
  // constants, which synthesis would turn into synchronous reset nets.
  always_ff @(posedge clk)
    if (request_accept) begin
      search_valid <= recent_valid;
      search.slot  <= rrq_slot;
      search.hold  <= sop_offered && rwr_slot == rrq_slot;
      search.after <= writes_started + SEQ_W'(sop_offered);
    end else if (searching) begin
      search.hold <= search.hold || search_hit;
    end

  always_ff @(posedge clk)
    if (request_accept || searching) search_index <= {INDEX_W{!request_accept}} & (search_index + 1'b1);

  // A flush ends the search, and the request gets a stand-in frame.
  always_comb begin
    read_request_in      = search;
    read_request_in.hold = search.hold || search_hit;
  end

  assign read_request_push = searching && search_last && !flush_seen;
  assign read_held         = read_request_push && read_request_in.hold;

  // READ STREAM
  typedef enum logic [1:0] {PASS, FINISH, STAND_IN} stream_mode_t;

  stream_mode_t     mode;
  logic [4:0]       frames_open;           // accepted requests whose frame has not ended, at most 19
  logic             in_frame, header_next, stand_in_second, header_bad;
  logic [7:0]       fill_beats;
  logic [2:0]       fill_last_bytes;
  logic             beat_taken, frame_ended;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_hdr_t        header;                // only its length is needed
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst) rrq_ready <= 1'b0;
    else     rrq_ready <= read_request_ready && read_request_fill < (RREQ_DEPTH_LOG2+1)'(RREQ_FULL - 1) &&
                          mode == PASS && !flush_seen && !request_accept && (!searching || search_last);

  // Beats made up after a flush carry whatever the FIFO last held, with the
  // magic (beat 0) and the length field (beat 1) cleared.
  localparam logic [63:0] STAND_IN_CLEAR = 64'h0000_0000_07FF_00FF;

  function automatic logic [7:0] keep_of(input logic [2:0] last_bytes);
    return 8'hFF >> (3'd7 - last_bytes);
  endfunction

  always_comb begin
    read_data_pop = 1'b0;
    case (mode)
      PASS: begin
        rrd_valid     = read_data_valid;
        rrd_data      = head.data;
        rrd_sop       = read_data_valid && !in_frame;
        rrd_eop       = read_data_valid && head.eop;     // the head is unknown until first written
        rrd_keep      = (rrd_eop && !header_next) ? keep_of(fill_last_bytes) : 8'hFF;
        read_data_pop = rrd_ready;
      end
      FINISH: begin
        rrd_valid = 1'b1;
        rrd_data  = head.data & ~STAND_IN_CLEAR;
        rrd_sop   = 1'b0;
        rrd_eop   = header_next || fill_beats <= 8'd1;
        rrd_keep  = (!header_next && fill_beats <= 8'd1) ? keep_of(fill_last_bytes) : 8'hFF;
      end
      default: begin
        rrd_valid = 1'b1;
        rrd_data  = head.data & ~STAND_IN_CLEAR;
        rrd_sop   = !stand_in_second;
        rrd_eop   = stand_in_second;
        rrd_keep  = 8'hFF;
      end
    endcase
  end

  assign beat_taken  = rrd_valid && rrd_ready;
  assign frame_ended = beat_taken && rrd_eop;
  assign header      = slot_hdr_t'({rrd_data[49:0], 64'd0});

  // Every accepted request gets exactly one frame. After a flush the frame
  // in flight is padded out to the length its header gave, and each lost
  // request gets a stand-in of two header beats with magic and length zero.
  // No request is taken outside PASS, so frames_open then counts exactly
  // the frames still to be made up.
  // An eop on the second header beat marks a slot that failed its check.
  assign header_bad = header_next && rrd_eop;

  // The payload counts are set by every second header beat before a
  // payload beat or a padded finish reads them.
  always_ff @(posedge clk)
    if (beat_taken && in_frame) begin
      if (header_next) begin
        fill_beats      <= 8'((header.len + 11'd7) >> 3);
        fill_last_bytes <= 3'(header.len - 11'd1);
      end else begin
        fill_beats <= fill_beats - 8'd1;
      end
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode            <= PASS;
      frames_open     <= '0;
      in_frame        <= 1'b0;
      header_next     <= 1'b0;
      stand_in_second <= 1'b0;
      read_lost       <= 1'b0;
    end else begin
      read_lost   <= frame_ended && (mode != PASS || header_bad);
      if (request_accept != frame_ended) frames_open <= frames_open + (request_accept ? 5'd1 : 5'h1F);

      // frame tracking
      if (beat_taken) begin
        if (!in_frame) begin
          in_frame    <= 1'b1;
          header_next <= 1'b1;
        end else if (header_next) begin
          header_next <= 1'b0;
          in_frame    <= !rrd_eop;
        end else if (rrd_eop) begin
          in_frame <= 1'b0;
        end
      end

      case (mode)
        PASS:
          if (flush_seen) begin
            if (in_frame)                 mode <= FINISH;
            else if (frames_open != '0)   mode <= STAND_IN;
          end
        FINISH:
          if (frame_ended) mode <= (frames_open != 5'd1) ? STAND_IN : PASS;
        default:
          if (beat_taken) begin
            stand_in_second <= !stand_in_second;
            if (stand_in_second && frames_open == 5'd1) mode <= PASS;
          end
      endcase
    end
  end

endmodule
