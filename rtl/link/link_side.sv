// One side of the host link: five lanes each way, training, framing and the crossings to the core.
module link_side
  import link_code_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic              arst_n,
  input  logic              core_clk,
  input  logic              core_rst,

  // PINS
  input  logic              rx_clk_pin,
  input  logic [LANES-1:0]  rxd,
  output logic              tx_clk_pin,
  output logic [LANES-1:0]  txd,

  // CORE SIDE, frames from the host as {bad, eop, sop, data}
  output logic              rx_valid,
  output logic [66:0]       rx_word,
  input  logic              rx_take,
  output logic              rx_flushed,

  // CORE SIDE, frames toward the host
  input  logic              record_push,
  input  host_record_t      record,
  output logic              record_ready,
  input  logic              rxf_push,
  input  logic [14:0]       rxf,
  output logic              rxf_ready,
  input  logic              bulk_push,
  input  logic [63:0]       bulk,
  output logic              bulk_ready,

  output logic              up_core,
  output logic [2:0]        events_core     // decode fault, frame fault, training retry
);

  // CLOCKS AND RESETS
  logic eclk, clk, ddr_rst, rst, clock_ok;

  link_clocking u_clocking (
    .rx_clk_pin (rx_clk_pin),
    .arst_n     (arst_n),
    .core_clk   (core_clk),
    .clock_ok   (clock_ok),
    .eclk       (eclk),
    .clk        (clk),
    .ddr_rst    (ddr_rst),
    .rst        (rst)
  );

  // a core reset retrains the side so that the host sees the state loss
  logic restart;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_restart (
    .clk (clk), .rst (rst), .d (core_rst), .q (restart));

  // RECEIVE LANES
  logic [LANES-1:0] sym_valid, sym_error, sym_comma, slipped;
  symbol_t [LANES-1:0] sym;
  logic [LANES-1:0] delay_loadn, delay_move;
  logic             slip_enable;
  logic [LANES-1:0][9:0] code, cut;
  logic [LANES-1:0] cut_valid;
  logic [LANES-1:0] code_valid, code_rd, decoded_valid;
  decoded_t [LANES-1:0]  decoded;

  for (genvar l = 0; l < LANES; l++) begin : g_rx_lane
    link_lane_rx u_lane (
      .eclk            (eclk),
      .clk             (clk),
      .rst             (rst),
      .ddr_rst         (ddr_rst),
      .pin             (rxd[l]),
      .delay_loadn     (delay_loadn[l]),
      .delay_move      (delay_move[l]),
      .delay_direction (1'b0),
      .slip_enable     (slip_enable),
      .cut             (cut[l]),
      .cut_valid       (cut_valid[l]),
      .code            (code[l]),
      .code_valid      (code_valid[l]),
      .code_rd         (code_rd[l]),
      .decoded         (decoded[l]),
      .decoded_valid   (decoded_valid[l]),
      .sym_valid       (sym_valid[l]),
      .sym             (sym[l]),
      .sym_error       (sym_error[l]),
      .sym_comma       (sym_comma[l]),
      .slipped         (slipped[l])
    );
  end

  // SHARED DECODERS
  // Lanes 0 and 1 share a decoder, and so do lanes 2 and 3. A lane takes a
  // symbol at most every second cycle, so when both lanes of a pair have
  // one, the second is decoded in the next cycle and never meets another.
  // The pair's symbol is chosen a cycle early, from the lanes' cuts, and
  // registered, so the choice stays off the decoder's path.
  for (genvar p = 0; p < 2; p++) begin : g_decode_pair
    logic [9:0] pair_code;
    logic       pair_go, pair_second, waiting;
    decoded_t   result;

    always_ff @(posedge clk)
      pair_code <= cut_valid[2*p] ? cut[2*p] : cut_valid[2*p+1] ? cut[2*p+1] : code[2*p+1];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pair_go     <= 1'b0;
        pair_second <= 1'b0;
        waiting     <= 1'b0;
      end else begin
        pair_go     <= cut_valid[2*p] || cut_valid[2*p+1] || waiting;
        pair_second <= !cut_valid[2*p];
        waiting     <= cut_valid[2*p] && cut_valid[2*p+1];
      end

    assign result = decode(pair_code, pair_second ? code_rd[2*p+1] : code_rd[2*p]);

    assign decoded[2*p]         = result;
    assign decoded[2*p+1]       = result;
    assign decoded_valid[2*p]   = pair_go && !pair_second;
    assign decoded_valid[2*p+1] = pair_go && pair_second;
  end

  assign decoded[4]       = decode(code[4], code_rd[4]);
  assign decoded_valid[4] = code_valid[4];

  // lane outputs that this arrangement of decoders has no use for
  logic unused_lane_outputs;
  assign unused_lane_outputs = ^{code[0], code[2], cut[4], cut_valid[4], code_valid[3:0]};

  // DESKEW AND RECEIVE FRAMING
  logic        deskew_enable, deskew_locked, deskew_error;
  logic        col_valid, col_error;
  column_t     col;
  logic        aligned, up, retry;
  logic        out_valid;
  logic [66:0] out_word;
  logic        rx_wr_ready;
  logic        seen_train1, seen_train2, seen_far_up;
  logic        column_fault, frame_fault, frame_good, overflow;

  // SHARED CRC STEP
  // The transmit framer offers its CRC input on low tick and the receive
  // framer on high tick, so one five-byte network serves both.
  logic        tick;
  logic [31:0] rx_crc_state, tx_crc_state, crc_result;
  logic [39:0] rx_crc_data, tx_crc_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) tick <= 1'b0;
    else     tick <= !tick;

  // the network's inputs are registered, so each framer gets its step back
  // a cycle after it offered the input
  logic [31:0] crc_state;
  logic [39:0] crc_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc_state <= '0;
      crc_data  <= '0;
    end else begin
      crc_state <= tick ? rx_crc_state : tx_crc_state;
      crc_data  <= tick ? rx_crc_data : tx_crc_data;
    end

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [71:0] MASK = crc5_mask(5'(i));
    assign crc_result[i] = ^({crc_data, crc_state} & MASK);
  end

  link_deskew u_deskew (
    .clk       (clk),
    .rst       (rst),
    .enable    (deskew_enable),
    .slot      (tick),
    .sym_valid (sym_valid),
    .sym       (sym),
    .sym_error (sym_error),
    .locked    (deskew_locked),
    .error     (deskew_error),
    .col_valid (col_valid),
    .col       (col),
    .col_error (col_error)
  );

  // TRAINING STATE COPIES
  // Each framer gets its own registered copy of the training state, so the
  // decode of the state register does not fan out into both framers.
  logic aligned_rx, aligned_tx, up_tx;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned_rx <= 1'b0;
      aligned_tx <= 1'b0;
      up_tx      <= 1'b0;
    end else begin
      aligned_rx <= aligned;
      aligned_tx <= aligned;
      up_tx      <= up;
    end

  link_rx_frame u_rx_frame (
    .clk          (clk),
    .rst          (rst),
    .enable       (aligned_rx),
    .col_valid    (col_valid),
    .col          (col),
    .col_error    (col_error),
    .crc_state    (rx_crc_state),
    .crc_data     (rx_crc_data),
    .crc_result   (crc_result),
    .out_valid    (out_valid),
    .out_word     (out_word),
    .seen_train1  (seen_train1),
    .seen_train2  (seen_train2),
    .seen_far_up  (seen_far_up),
    .column_fault (column_fault),
    .frame_fault  (frame_fault),
    .frame_good   (frame_good)
  );

  // the core drains far faster than the link fills, so a full FIFO is a fault
  assign overflow = out_valid && !rx_wr_ready;

  link_train u_train (
    .clk           (clk),
    .rst           (rst),
    .restart       (restart),
    .sym_valid     (sym_valid),
    .sym_error     (sym_error),
    .sym_comma     (sym_comma),
    .slipped       (slipped),
    .delay_loadn   (delay_loadn),
    .delay_move    (delay_move),
    .slip_enable   (slip_enable),
    .deskew_enable (deskew_enable),
    .deskew_locked (deskew_locked),
    .deskew_error  (deskew_error),
    .column_fault  (column_fault),
    .frame_fault   (frame_fault || overflow),
    .seen_train1   (seen_train1),
    .seen_train2   (seen_train2),
    .seen_far_up   (seen_far_up),
    .aligned       (aligned),
    .up            (up),
    .retry         (retry)
  );

  // levels and flush pulses that this side has no use for
  logic [9:0] unused_rx_wr_level, unused_rx_rd_level, unused_bulk_wr_level, unused_bulk_rd_level;
  logic [4:0] unused_record_wr_level, unused_record_rd_level, unused_rxf_wr_level, unused_rxf_rd_level;
  logic       unused_rx_wr_flushed, unused_record_wr_flushed, unused_record_rd_flushed;
  logic       unused_rxf_wr_flushed, unused_rxf_rd_flushed, unused_bulk_wr_flushed, unused_bulk_rd_flushed;

  cdc_fifo #(.WIDTH(67), .DEPTH_LOG2(9)) u_rx_fifo (
    .wr_clk     (clk),
    .wr_rst     (rst),
    .wr_en      (out_valid && rx_wr_ready),
    .wr_data    (out_word),
    .wr_ready   (rx_wr_ready),
    .wr_level   (unused_rx_wr_level),
    .wr_flushed (unused_rx_wr_flushed),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_en      (rx_take),
    .rd_data    (rx_word),
    .rd_valid   (rx_valid),
    .rd_level   (unused_rx_rd_level),
    .rd_flushed (rx_flushed)
  );

  // FRAMES TOWARD THE HOST
  logic         record_valid, record_pop;
  host_record_t record_head;
  logic         rxf_valid, rxf_pop;
  logic [14:0]  rxf_head;
  logic         bulk_valid, bulk_pop;
  logic [63:0]  bulk_head;

  cdc_fifo #(.WIDTH($bits(host_record_t)), .DEPTH_LOG2(4)) u_record_fifo (
    .wr_clk     (core_clk),
    .wr_rst     (core_rst),
    .wr_en      (record_push),
    .wr_data    (record),
    .wr_ready   (record_ready),
    .wr_level   (unused_record_wr_level),
    .wr_flushed (unused_record_wr_flushed),
    .rd_clk     (clk),
    .rd_rst     (rst),
    .rd_en      (record_pop),
    .rd_data    (record_head),
    .rd_valid   (record_valid),
    .rd_level   (unused_record_rd_level),
    .rd_flushed (unused_record_rd_flushed)
  );

  cdc_fifo #(.WIDTH(15), .DEPTH_LOG2(4)) u_rxf_fifo (
    .wr_clk     (core_clk),
    .wr_rst     (core_rst),
    .wr_en      (rxf_push),
    .wr_data    (rxf),
    .wr_ready   (rxf_ready),
    .wr_level   (unused_rxf_wr_level),
    .wr_flushed (unused_rxf_wr_flushed),
    .rd_clk     (clk),
    .rd_rst     (rst),
    .rd_en      (rxf_pop),
    .rd_data    (rxf_head),
    .rd_valid   (rxf_valid),
    .rd_level   (unused_rxf_rd_level),
    .rd_flushed (unused_rxf_rd_flushed)
  );

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) u_bulk_fifo (
    .wr_clk     (core_clk),
    .wr_rst     (core_rst),
    .wr_en      (bulk_push),
    .wr_data    (bulk),
    .wr_ready   (bulk_ready),
    .wr_level   (unused_bulk_wr_level),
    .wr_flushed (unused_bulk_wr_flushed),
    .rd_clk     (clk),
    .rd_rst     (rst),
    .rd_en      (bulk_pop),
    .rd_data    (bulk_head),
    .rd_valid   (bulk_valid),
    .rd_level   (unused_bulk_rd_level),
    .rd_flushed (unused_bulk_rd_flushed)
  );

  // COLUMN QUEUE
  // A column is pushed four cycles after it was chosen, so up to two more
  // are on their way when the framer looks at the count. The framer
  // chooses only while three or fewer wait, so with the column being
  // encoded at most seven of the eight entries are held. The entries sit
  // in LUT RAM, which saves a shift network of 45-bit multiplexers.
  column_t    queue [8];
  logic [2:0] queue_count, queue_write, queue_read, read_next, count_after_pop;
  logic       col_push, col_space, load, fill_two, queue_pop;
  column_t    col_next, col_send;
  logic       head_valid;
  logic [3:0] fill;

  assign col_space       = queue_count <= 3'd3;
  assign load            = fill < 4'd4;
  assign fill_two        = fill == 4'd2;
  assign count_after_pop = queue_count - (queue_pop ? 3'd1 : 3'd0);
  assign read_next       = queue_read + (queue_pop ? 3'd1 : 3'd0);

  // SHARED ENCODERS
  // The next column is encoded ahead of its load by three encoders, lanes
  // 0 to 2 in the cycle of a load and lanes 3 and 4 in the cycle after,
  // and it leaves the queue then. Loads are at least two cycles apart, so
  // the codes are always ready. The head of the queue is registered, to
  // keep the LUT RAM's read off the encoders, and holds still during a
  // load. A column pushed into an empty queue reaches the head a cycle
  // late, and an empty head, which only happens after reset, gives an
  // align column.
  localparam logic [10:0] ALIGN_CODE = encode(1'b1, K28_3, 1'b0);
  localparam column_t     ALIGN_COLUMN = {LANES{1'b1, K28_3}};

  logic                  encode_high, from_queue;
  logic [LANES-1:0][9:0] code_next;
  logic [LANES-1:0]      tx_rd;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      col_send   <= ALIGN_COLUMN;
      head_valid <= 1'b0;
    end else if (!load) begin
      col_send   <= (count_after_pop != 0) ? queue[read_next] : ALIGN_COLUMN;
      head_valid <= count_after_pop != 0;
    end

  assign queue_pop = encode_high && from_queue;

  logic [2:0][10:0] encoded;
  symbol_t [2:0]    encode_in;
  logic [2:0]       encode_rd;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      encode_in[e] = col_send[e];
      encode_rd[e] = tx_rd[e];
    end
    if (encode_high)
      for (int e = 0; e < 2; e++) begin
        encode_in[e] = col_send[e+3];
        encode_rd[e] = tx_rd[e+3];
      end
    for (int e = 0; e < 3; e++) encoded[e] = encode(encode_in[e].k, encode_in[e].data, encode_rd[e]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      code_next <= {LANES{ALIGN_CODE[9:0]}};
      tx_rd     <= {LANES{ALIGN_CODE[10]}};
    end else if (encode_high) begin
      for (int l = 3; l < LANES; l++) {tx_rd[l], code_next[l]} <= encoded[l-3];
    end else if (load) begin
      for (int l = 0; l < 3; l++) {tx_rd[l], code_next[l]} <= encoded[l];
    end

  link_tx_frame #(.SIDE(SIDE)) u_tx_frame (
    .clk          (clk),
    .rst          (rst),
    .aligned      (aligned_tx),
    .up           (up_tx),
    .record_valid (record_valid),
    .record       (record_head),
    .record_pop   (record_pop),
    .rxf_valid    (rxf_valid),
    .rxf          (rxf_head),
    .rxf_pop      (rxf_pop),
    .bulk_valid   (bulk_valid),
    .bulk         (bulk_head),
    .bulk_pop     (bulk_pop),
    .col_space    (col_space),
    .tick         (tick),
    .crc_state    (tx_crc_state),
    .crc_data     (tx_crc_data),
    .crc_result   (crc_result),
    .col_push     (col_push),
    .col_out      (col_next)
  );

  always_ff @(posedge clk)
    if (col_push) queue[queue_write] <= col_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read  <= '0;
      fill        <= '0;
      encode_high <= 1'b0;
      from_queue  <= 1'b0;
    end else begin
      fill <= fill + (load ? 4'd10 : 4'd0) - 4'd4;
      encode_high <= load;
      if (load) from_queue <= head_valid;
      if (col_push)  queue_write <= queue_write + 3'd1;
      if (queue_pop) queue_read  <= queue_read + 3'd1;
      queue_count <= queue_count + (col_push ? 3'd1 : 3'd0) - (queue_pop ? 3'd1 : 3'd0);
    end

  // TRANSMIT LANES AND CLOCK
  for (genvar l = 0; l < LANES; l++) begin : g_tx_lane
    link_lane_tx u_lane (
      .eclk     (eclk),
      .clk      (clk),
      .rst      (rst),
      .ddr_rst  (ddr_rst),
      .load     (load),
      .fill_two (fill_two),
      .code     (code_next[l]),
      .pin      (txd[l])
    );
  end

  ODDRX2F u_clock_out (
    .SCLK (clk),
    .ECLK (eclk),
    .RST  (ddr_rst),
    .D3   (1'b1),
    .D2   (1'b0),
    .D1   (1'b1),
    .D0   (1'b0),
    .Q    (tx_clk_pin)
  );

  // STATUS TOWARD THE CORE
  logic       up_seen;
  logic [2:0] toggle, toggle_seen, toggle_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) toggle <= '0;
    else     toggle <= toggle ^ {retry, frame_fault || overflow, column_fault || deskew_error};

  sync_bit #(.STAGES(2)) u_up (.clk (core_clk), .rst (core_rst), .d (up), .q (up_seen));

  for (genvar e = 0; e < 3; e++) begin : g_event
    sync_bit #(.STAGES(2)) u_toggle (
      .clk (core_clk), .rst (core_rst), .d (toggle[e]), .q (toggle_seen[e]));
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) toggle_last <= '0;
    else          toggle_last <= toggle_seen;

  assign events_core = toggle_seen ^ toggle_last;
  assign up_core     = up_seen && clock_ok;

  logic unused_good;
  assign unused_good = frame_good;

endmodule
