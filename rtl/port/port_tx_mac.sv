// Transmit MAC of one port, from whole frames in the core clock to the RGMII pins.
module port_tx_mac
  import port_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        tx_clk,
  input  logic        tx_clk90,
  input  logic        tx_rst,

  input  logic [63:0] tx_data,
  input  logic [7:0]  tx_keep,
  input  logic        tx_sop,
  input  logic        tx_eop,
  input  logic        tx_valid,
  output logic        tx_ready,
  output logic [8:0]  tx_level,

  output logic        txc,
  output logic        tx_ctl,
  output logic [3:0]  txd,

  output logic [3:0]  events
);

  // HALF-WORD SPLIT
  // Every beat is written as two 32-bit words, so the crossing FIFO fits one
  // block RAM. At 90 MHz that still carries 2.9 Gb/s. Two beats wait in a
  // queue whose ready is registered, which keeps the FIFO's level logic off
  // the builder's pipeline.
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic        drop;
    logic [2:0]  last_byte;
    logic [63:0] data;
  } beat_t;

  logic        fifo_ready, fifo_ready_seen, fifo_flushed;
  logic [9:0]  fifo_level;
  beat_t       queue [2];
  beat_t       head;
  logic [1:0]  queued;
  logic        upper, in_frame, dropping;
  logic        half_last, head_done, accept, write;
  tx_word_t    half;

  function automatic logic [2:0] last_byte_of(input logic [7:0] keep);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 1; i < 8; i++)
      if (keep[i]) index = 3'(i);
    return index;
  endfunction

  assign head      = queue[0];
  assign half_last = upper || (head.eop && head.last_byte < 3'd4);
  assign write     = queued != 2'd0 && !head.drop && fifo_ready;
  assign head_done = queued != 2'd0 && fifo_ready && (half_last || head.drop);
  assign tx_ready  = fifo_ready_seen && queued != 2'd2;
  assign accept    = tx_valid && tx_ready;

  always_comb begin
    half.sop       = head.sop && !upper;
    half.eop       = head.eop && half_last;
    half.last_byte = half.eop ? head.last_byte[1:0] : 2'd3;
    half.data      = upper ? head.data[63:32] : head.data[31:0];
  end

  beat_t incoming;

  assign incoming = '{sop: tx_sop, eop: tx_eop, drop: dropping && !tx_sop,
                      last_byte: tx_eop ? last_byte_of(tx_keep) : 3'd7, data: tx_data};

  // The entries are read only while queued counts them, so only the count
  // and the frame flags are reset.
  always_ff @(posedge clk) begin
    if (head_done) queue[0] <= queue[1];
    if (accept) begin
      if (queued == 2'd0 || (queued == 2'd1 && head_done)) queue[0] <= incoming;
      else                                                queue[1] <= incoming;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queued          <= '0;
      upper           <= 1'b0;
      in_frame        <= 1'b0;
      dropping        <= 1'b0;
      fifo_ready_seen <= 1'b0;
    end else begin
      fifo_ready_seen <= fifo_ready;
      queued          <= queued + 2'(accept) - 2'(head_done);

      if (accept) in_frame <= (in_frame || tx_sop) && !tx_eop;
      if (accept) dropping <= dropping && !tx_sop && !tx_eop;

      if (head_done)  upper <= 1'b0;
      else if (write) upper <= 1'b1;

      // The crossing was cleared, so the rest of the frame in progress is dropped.
      if (fifo_flushed) begin
        queued   <= '0;
        upper    <= 1'b0;
        dropping <= in_frame;
      end
    end

  // WHOLE FRAMES
  // A Gray count of frames whose last word is in the FIFO crosses on one
  // synchronizer per bit, which is safe because it steps at most once per
  // 16 writes.
  logic [2:0] frames_written, frames_written_gray, frames_seen_gray;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_written      <= '0;
      frames_written_gray <= '0;
    end else if (fifo_flushed) begin
      frames_written      <= '0;
      frames_written_gray <= '0;
    end else if (write && half.eop) begin
      frames_written      <= frames_written + 1'b1;
      frames_written_gray <= (frames_written + 1'b1) ^ ((frames_written + 1'b1) >> 1);
    end

  for (genvar i = 0; i < 3; i++) begin : g_frames_sync
    sync_bit #(.STAGES(2)) u_sync (.clk(tx_clk), .rst(tx_rst), .d(frames_written_gray[i]), .q(frames_seen_gray[i]));
  end

  // CROSSING TO TX CLOCK
  tx_word_t   tx_word;
  logic       tx_word_valid, tx_word_take, tx_flushed;
  logic [9:0] tx_word_level;

  cdc_fifo #(.WIDTH($bits(tx_word_t)), .DEPTH_LOG2(9)) u_cdc (
    .wr_clk     (clk),
    .wr_rst     (rst),
    .wr_en      (write),
    .wr_data    (half),
    .wr_ready   (fifo_ready),
    .wr_level   (fifo_level),
    .wr_flushed (fifo_flushed),
    .rd_clk     (tx_clk),
    .rd_rst     (tx_rst),
    .rd_en      (tx_word_take),
    .rd_data    (tx_word),
    .rd_valid   (tx_word_valid),
    .rd_level   (tx_word_level),
    .rd_flushed (tx_flushed)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) tx_level <= '0;
    else     tx_level <= 9'((fifo_level + 10'd1) >> 1) + 9'(queued);

  // TX CLOCK DOMAIN
  logic frame_toggle, underrun_toggle;

  rgmii_tx u_rgmii_tx (
    .tx_clk          (tx_clk),
    .tx_clk90        (tx_clk90),
    .tx_rst          (tx_rst),
    .word            (tx_word),
    .word_valid      (tx_word_valid),
    .word_take       (tx_word_take),
    .word_level      (tx_word_level),
    .frames_gray     (frames_seen_gray),
    .flushed         (tx_flushed),
    .frame_toggle    (frame_toggle),
    .underrun_toggle (underrun_toggle),
    .txc             (txc),
    .tx_ctl          (tx_ctl),
    .txd             (txd)
  );

  // EVENTS
  // Frames are at least 84 byte times apart, so a toggle per event is safe to synchronize.
  logic frame_seen, underrun_seen, frame_last, underrun_last;

  sync_bit #(.STAGES(2)) u_frame_sync    (.clk(clk), .rst(rst), .d(frame_toggle),    .q(frame_seen));
  sync_bit #(.STAGES(2)) u_underrun_sync (.clk(clk), .rst(rst), .d(underrun_toggle), .q(underrun_seen));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_last    <= 1'b0;
      underrun_last <= 1'b0;
      events        <= '0;
    end else begin
      frame_last    <= frame_seen;
      underrun_last <= underrun_seen;
      events        <= '0;
      events[TXE_FRAME]    <= frame_seen != frame_last;
      events[TXE_UNDERRUN] <= underrun_seen != underrun_last;
    end

endmodule
