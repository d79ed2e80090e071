// One side of the host link: five lanes each way, training, the column crossings and the framers in the core clock.
module link_side
  import link_code_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic              arst_n,
  input  logic              core_clk,
  input  logic              core_rst,        // receive half and status
  input  logic              core_tx_rst,     // frames toward the host
  input  logic              retrain,         // the core reset itself, as data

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

  // CORE SIDE, command queues of the side's two ports
  input  logic [1:0]        command_push,
  input  command_t          command_record,
  output logic [1:0]        command_full,
  output logic              command_busy,
  output logic [1:0]        command_valid,
  output command_t [1:0]    command_head,
  input  logic [1:0]        command_pop,
  output logic [1:0]        command_credit_valid,
  output logic [1:0][7:0]   command_credit_count,
  input  logic [1:0]        command_credit_taken,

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
    .clk (clk), .rst (rst), .d (retrain), .q (restart));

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
  // the half of the decoder that needs no disparity is registered with it.
  for (genvar p = 0; p < 2; p++) begin : g_decode_pair
    front_t     pair_front;
    logic       pair_go, pair_second, waiting;
    decoded_t   result;

    always_ff @(posedge clk)
      pair_front <= decode_front(cut_valid[2*p] ? cut[2*p] : cut_valid[2*p+1] ? cut[2*p+1] : code[2*p+1]);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pair_go <= 1'b0;
        waiting <= 1'b0;
      end else begin
        pair_go <= cut_valid[2*p] || cut_valid[2*p+1] || waiting;
        waiting <= cut_valid[2*p] && cut_valid[2*p+1];
      end

    always_ff @(posedge clk)
      pair_second <= !cut_valid[2*p];

    assign result = decode_back(pair_front, pair_second ? code_rd[2*p+1] : code_rd[2*p]);

    assign decoded[2*p]         = result;
    assign decoded[2*p+1]       = result;
    assign decoded_valid[2*p]   = pair_go && !pair_second;
    assign decoded_valid[2*p+1] = pair_go && pair_second;
  end

  // lane 4 has its own decoder, split the same way
  front_t lane4_front;

  always_ff @(posedge clk)
    if (cut_valid[4]) lane4_front <= decode_front(cut[4]);

  assign decoded[4]       = decode_back(lane4_front, code_rd[4]);
  assign decoded_valid[4] = code_valid[4];

  // lane outputs that this arrangement of decoders has no use for
  logic unused_lane_outputs;
  assign unused_lane_outputs = ^{code[0], code[2], code[4], code_valid[3:0]};

  // DESKEW AND RECEIVE FILTER
  logic       deskew_enable, deskew_locked, deskew_error;
  logic       col_valid, col_error;
  column_t    col;
  logic       aligned, up, retry;
  logic       seen_train1, seen_train2, seen_far_up;
  logic       column_fault, order_fault, overflow, core_fault_seen;
  logic       filter_push;
  col_entry_t filter_entry;
  logic       rx_col_ready;

  // the deskew lets a column leave only in every second cycle
  logic tick;

  always_ff @(posedge clk or posedge rst)
    if (rst) tick <= 1'b0;
    else     tick <= !tick;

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
  // The filter and the transmit mux each get their own registered copy of
  // the training state, so its decode does not fan out into both.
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

  link_rx_filter u_rx_filter (
    .clk          (clk),
    .rst          (rst),
    .enable       (aligned_rx),
    .col_valid    (col_valid),
    .col          (col),
    .col_error    (col_error),
    .push         (filter_push),
    .entry        (filter_entry),
    .seen_train1  (seen_train1),
    .seen_train2  (seen_train2),
    .seen_far_up  (seen_far_up),
    .column_fault (column_fault),
    .order_fault  (order_fault)
  );

  // the core reads every cycle, so a full crossing is a fault
  assign overflow = filter_push && !rx_col_ready;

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
    .frame_fault   (order_fault || overflow || core_fault_seen),
    .seen_train1   (seen_train1),
    .seen_train2   (seen_train2),
    .seen_far_up   (seen_far_up),
    .aligned       (aligned),
    .up            (up),
    .retry         (retry)
  );

  // RECEIVE CROSSING
  logic       rx_col_valid, rx_col_flushed;
  col_entry_t rx_col;
  logic [4:0] unused_rx_wr_level, unused_rx_rd_level;
  logic       unused_rx_wr_flushed;

  cdc_fifo #(.WIDTH($bits(col_entry_t)), .DEPTH_LOG2(4)) u_rx_fifo (
    .wr_clk     (clk),
    .wr_rst     (rst),
    .wr_en      (filter_push),
    .wr_data    (filter_entry),
    .wr_ready   (rx_col_ready),
    .wr_level   (unused_rx_wr_level),
    .wr_flushed (unused_rx_wr_flushed),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_en      (1'b1),
    .rd_data    (rx_col),
    .rd_valid   (rx_col_valid),
    .rd_level   (unused_rx_rd_level),
    .rd_flushed (rx_col_flushed)
  );

  // RECEIVE FRAMER, WORD BUFFER AND COMMAND QUEUES, CORE CLOCK
  logic        word_valid, word_full, core_fault;
  logic [66:0] word;
  logic [8:0]  unused_word_level;

  link_rx_frame u_rx_frame (
    .clk       (core_clk),
    .rst       (core_rst),
    .flush     (rx_col_flushed),
    .col_valid (rx_col_valid),
    .col       (rx_col),
    .out_valid (word_valid),
    .out_word  (word),
    .out_full  (word_full),
    .fault     (core_fault)
  );

  link_rx_buffer u_rx_buffer (
    .clk            (core_clk),
    .rst            (core_rst),
    .clear          (rx_col_flushed),
    .side_up        (up_core),
    .word_write     (word_valid),
    .word_in        (word),
    .word_full      (word_full),
    .word_level     (unused_word_level),
    .word_take      (rx_take),
    .word_out       (rx_word),
    .word_valid     (rx_valid),
    .command_push   (command_push),
    .command_record (command_record),
    .command_full   (command_full),
    .command_busy   (command_busy),
    .command_valid  (command_valid),
    .command_head   (command_head),
    .command_pop    (command_pop),
    .credit_valid   (command_credit_valid),
    .credit_count   (command_credit_count),
    .credit_taken   (command_credit_taken)
  );

  assign rx_flushed = rx_col_flushed;

  // the core's frame faults go down the side like the link's own
  logic core_fault_toggle, core_fault_sync, core_fault_last;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) core_fault_toggle <= 1'b0;
    else          core_fault_toggle <= core_fault_toggle ^ core_fault;

  sync_bit #(.STAGES(2)) u_core_fault (
    .clk (clk), .rst (rst), .d (core_fault_toggle), .q (core_fault_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) core_fault_last <= 1'b0;
    else     core_fault_last <= core_fault_sync;

  assign core_fault_seen = core_fault_sync ^ core_fault_last;

  // FRAMES TOWARD THE HOST, CORE CLOCK
  // While the side is down the framer writes nothing, and the record
  // hold, the length FIFO and the body buffer are emptied. The side is up
  // only after training, which needs both ends of the crossing out of
  // reset, so no ready is high while the logic behind it is in reset.
  logic         tx_open, tx_flushed;
  logic         record_valid, record_pop, record_full;
  host_record_t record_head;
  logic         rxf_valid, rxf_pop, rxf_full;
  logic [14:0]  rxf_head;
  logic [4:0]   rxf_level;
  logic         bulk_valid, bulk_pop, bulk_full;
  logic [63:0]  bulk_head;
  logic [9:0]   unused_bulk_level;

  assign tx_open = up_core && !tx_flushed;

  link_queue #(.WIDTH($bits(host_record_t))) u_record_hold (
    .clk       (core_clk),
    .rst       (core_tx_rst),
    .push      (record_push && tx_open),
    .push_data (record),
    .full      (record_full),
    .out_valid (record_valid),
    .out_data  (record_head),
    .out_ready (record_pop || !tx_open)
  );

  // The length entry is pushed two cycles after the frame was chosen
  // against rxf_ready, so one more entry can be on its way.
  link_fifo #(.WIDTH(15), .DEPTH_LOG2(4)) u_rxf_fifo (
    .clk      (core_clk),
    .rst      (core_tx_rst),
    .clear    (!tx_open),
    .wr_en    (rxf_push),
    .wr_data  (rxf),
    .full     (rxf_full),
    .level    (rxf_level),
    .rd_en    (rxf_pop),
    .rd_data  (rxf_head),
    .rd_valid (rxf_valid)
  );

  link_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) u_bulk_fifo (
    .clk      (core_clk),
    .rst      (core_tx_rst),
    .clear    (!tx_open),
    .wr_en    (bulk_push),
    .wr_data  (bulk),
    .full     (bulk_full),
    .level    (unused_bulk_level),
    .rd_en    (bulk_pop),
    .rd_data  (bulk_head),
    .rd_valid (bulk_valid)
  );

  assign record_ready = tx_open && !record_full;
  assign rxf_ready    = tx_open && rxf_level <= 5'd14;
  assign bulk_ready   = tx_open && !bulk_full;

  logic       col_push, tx_col_ready;
  col_entry_t col_out;
  logic [4:0] tx_wr_level;

  link_tx_frame #(.SIDE(SIDE)) u_tx_frame (
    .clk          (core_clk),
    .rst          (core_tx_rst),
    .side_up      (tx_open),
    .record_valid (record_valid),
    .record       (record_head),
    .record_pop   (record_pop),
    .rxf_valid    (rxf_valid),
    .rxf          (rxf_head),
    .rxf_pop      (rxf_pop),
    .bulk_valid   (bulk_valid),
    .bulk         (bulk_head),
    .bulk_pop     (bulk_pop),
    .queue_level  (tx_wr_level),
    .col_push     (col_push),
    .col_out      (col_out)
  );

  // TRANSMIT CROSSING
  logic       head_valid, head_pop;
  col_entry_t head;
  logic [4:0] queue_count;             // columns waiting, as the link side sees them
  logic       unused_tx_rd_flushed;

  cdc_fifo #(.WIDTH($bits(col_entry_t)), .DEPTH_LOG2(4)) u_tx_fifo (
    .wr_clk     (core_clk),
    .wr_rst     (core_tx_rst),
    .wr_en      (col_push),
    .wr_data    (col_out),
    .wr_ready   (tx_col_ready),
    .wr_level   (tx_wr_level),
    .wr_flushed (tx_flushed),
    .rd_clk     (clk),
    .rd_rst     (rst),
    .rd_en      (head_pop),
    .rd_data    (head),
    .rd_valid   (head_valid),
    .rd_level   (queue_count),
    .rd_flushed (unused_tx_rd_flushed)
  );

  // Neither full flag can be met, the length FIFO's by its ready rule and
  // the crossing's by the writer's own stop. The testbench asserts both.
  logic unused_flags;
  assign unused_flags = rxf_full ^ tx_col_ready ^ (^queue_count);

  // SHARED ENCODERS
  // The next column is encoded ahead of its load by three encoders, lanes
  // 0 to 2 in the cycle of a load and lanes 3 and 4 in the cycle after,
  // and the mux chooses the column after that at the end of that cycle.
  // Loads are at least two cycles apart, so the codes are always ready
  // and col_send holds still while it is encoded.
  localparam logic [10:0] ALIGN_CODE = encode(1'b1, K28_3, 1'b0);

  logic                  load, fill_two, encode_high;
  logic [3:0]            fill;
  column_t               col_send;
  logic [LANES-1:0][9:0] code_next;
  logic [LANES-1:0]      tx_rd;

  assign load     = fill < 4'd4;
  assign fill_two = fill == 4'd2;

  link_tx_mux u_tx_mux (
    .clk        (clk),
    .rst        (rst),
    .aligned    (aligned_tx),
    .up         (up_tx),
    .advance    (encode_high),
    .head_valid (head_valid),
    .head       (head),
    .pop        (head_pop),
    .col_send   (col_send)
  );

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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill        <= '0;
      encode_high <= 1'b0;
    end else begin
      fill        <= fill + (load ? 4'd10 : 4'd0) - 4'd4;
      encode_high <= load;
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
    else     toggle <= toggle ^ {retry, order_fault || overflow, column_fault || deskew_error};

  sync_bit #(.STAGES(2)) u_up (.clk (core_clk), .rst (core_rst), .d (up), .q (up_seen));

  for (genvar e = 0; e < 3; e++) begin : g_event
    sync_bit #(.STAGES(2)) u_toggle (
      .clk (core_clk), .rst (core_rst), .d (toggle[e]), .q (toggle_seen[e]));
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) toggle_last <= '0;
    else          toggle_last <= toggle_seen;

  // the core's own frame faults count without a crossing
  assign events_core = (toggle_seen ^ toggle_last) | {1'b0, core_fault, 1'b0};
  assign up_core     = up_seen && clock_ok;

endmodule
