// Column generation toward the host: training patterns, idle, align and framed records with CRC.
module link_tx_frame
  import link_code_pkg::*;
#(
  parameter bit SIDE         = 1'b0,
  parameter int ALIGN_PERIOD = 100
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         aligned,        // own receiver aligned, send train 2
  input  logic         up,

  input  logic         record_valid,
  input  host_record_t record,
  output logic         record_pop,
  input  logic         rxf_valid,
  input  logic [14:0]  rxf,            // {port, body length, CRC lead}
  output logic         rxf_pop,
  input  logic         bulk_valid,
  input  logic [63:0]  bulk,
  output logic         bulk_pop,

  input  logic         col_space,
  input  logic         tick,           // shared CRC step is ours when low

  output logic [31:0]  crc_state,
  output logic [39:0]  crc_data,
  input  logic [31:0]  crc_result,
  output logic         col_push,
  output column_t      col_out
);

  typedef enum logic [1:0] {C_CONTROL, C_DATA} stage_kind_t;
  typedef enum logic [1:0] {F_IDLE, F_DATA, F_END} frame_state_t;

  // HEADERS
  function automatic logic [127:0] header(input logic [7:0] frame_type, input logic port,
                                          input logic [10:0] length, input logic [7:0] qp,
                                          input logic [7:0] code, input logic [15:0] msg,
                                          input logic [23:0] offset, input logic [23:0] arg);
    logic [7:0] b [16];
    logic [127:0] h;
    b[0]  = frame_type;
    b[1]  = {6'b0, SIDE, port};
    b[2]  = {5'b0, length[10:8]};
    b[3]  = length[7:0];
    b[4]  = qp;
    b[5]  = code;
    b[6]  = msg[15:8];
    b[7]  = msg[7:0];
    b[8]  = offset[23:16];
    b[9]  = offset[15:8];
    b[10] = offset[7:0];
    b[11] = 8'h0;
    b[12] = 8'h0;
    b[13] = arg[23:16];
    b[14] = arg[15:8];
    b[15] = arg[7:0];
    for (int i = 0; i < 16; i++) h[8*i +: 8] = b[i];
    return h;
  endfunction

  logic [127:0] record_header, rxf_header;

  logic is_grant, is_event;

  always_comb begin
    is_grant = {5'b10000, record.kind} == slice_pkg::LT_GRANT;
    is_event = {5'b10000, record.kind} == slice_pkg::LT_EVENT;
    record_header = header({5'b10000, record.kind}, record.port, 11'd0, record.qp,
                           is_event ? record.field[7:0] : 8'h0, record.msg,
                           is_grant ? record.field : 24'h0, record.arg);
    rxf_header = header(slice_pkg::LT_RX_FRAME, rxf[14], rxf[13:3], 8'h0, 8'h0, 16'h0,
                        24'h0, 24'h0);
  end

  // FRAME STATE
  frame_state_t       fstate;
  logic [63:0]        word_a, word_b;      // byte window, word_a first
  logic [2:0]         offset;              // first byte of the column in word_a
  logic [8:0]         body_words;          // body words still to load
  logic [2:0]         lead;                // zero bytes that align the CRC to columns
  logic [31:0]        previous;            // last four bytes of the previous column
  logic [31:0]        crc;
  logic signed [12:0] before_crc;          // header and body bytes not yet sent
  logic [7:0]         since_align;
  logic               train_data;          // next training column is the data one

  stage_kind_t        stage_kind;
  logic [7:0]         stage_symbol;
  logic [39:0]        stage_bytes;
  logic [4:0][2:0]    stage_code;          // per lane: CRC byte 0 to 3, pad, or data
  logic [31:0]        crc_previous;        // previous of the staged column
  logic               crc_step;
  logic               offer, settle, push, crc_load;
  stage_kind_t        out_kind;
  logic [7:0]         out_symbol;
  logic [39:0]        out_bytes;
  logic [4:0][2:0]    out_code;

  localparam logic [2:0] LANE_PAD = 3'd4, LANE_DATA = 3'd7;

  // CRC bytes still to take after this column, which holds the last z
  // lead bytes as well, so the test is before_crc + lead > 5
  logic       crc_after;
  logic [2:0] crc_limit;

  always_comb begin
    crc_limit = 3'd5 - lead;
    crc_after = !before_crc[12] && (before_crc[11:3] != 0 || before_crc[2:0] > crc_limit);
  end

  // COUNT FLAGS
  // Each flag is registered in the cycle in which its count changes, from
  // the count before the change, so the choice reads it from a register.
  logic align_due, body_left, crc_more, last_data, all_data;
  logic act_align, act_start, act_data, act_shift, act_crc;
  logic chosen;                           // high tick after a choice
  logic [10:0] start_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      align_due <= 1'b0;
      body_left <= 1'b0;
      crc_more  <= 1'b0;
      last_data <= 1'b1;
      all_data  <= 1'b0;
    end else begin
      if (chosen) align_due <= !act_align && since_align >= 8'(ALIGN_PERIOD - 2);

      if (act_start) begin
        body_left <= start_length != 0;
        crc_more  <= 1'b1;
        last_data <= 1'b0;
        all_data  <= 1'b1;
      end

      if (act_data) begin
        last_data <= before_crc <= 13'sd6;
        all_data  <= before_crc > 13'sd9;
        if (act_crc)   crc_more  <= crc_after;
        if (act_shift) body_left <= body_words >= 9'd2;
      end
    end

  // lane contents of a data column from the bytes still to go before the
  // CRC, which is -3 to 4 whenever a lane holds CRC or pad
  logic [4:0][2:0] data_code;
  logic [3:0]      after;

  always_comb
    for (int p = 0; p < 5; p++) begin
      after = 4'(p) - before_crc[3:0];
      data_code[p] = (all_data || after[3]) ? LANE_DATA : after[2] ? LANE_PAD : {1'b0, after[1:0]};
    end

  // BYTE SELECTION
  // The byte select is a shifter by four, two and one bytes, which maps to
  // fewer LUTs than an eight-way byte multiplexer.
  logic [63:0]  by_four;
  logic [47:0]  by_two;
  logic [39:0]  raw;
  logic         shift_words, starved;

  always_comb begin
    by_four = offset[2] ? {word_b[31:0], word_a[63:32]} : word_a;
    by_two  = offset[1] ? by_four[63:16] : by_four[47:0];
    raw     = offset[0] ? by_two[47:8] : by_two[39:0];

    shift_words = {1'b0, offset} + 4'd5 >= 4'd8;
    starved     = shift_words && body_left && !bulk_valid;
  end

  // STEP ONE: choose the column
  // The choice is made on low tick from settled state and only a handful
  // of registers take it. The framer's wide registers load on high tick
  // from those, never from the choice logic itself.
  logic go;
  assign go = col_space && !tick;

  logic choose_align, choose_train, choose_start, choose_record, choose_data, choose_end;

  always_comb begin
    choose_align  = align_due || (up && fstate == F_DATA && starved);
    choose_train  = !choose_align && !up;
    choose_start  = !choose_align && up && fstate == F_IDLE && (record_valid || rxf_valid);
    choose_record = record_valid;
    choose_data   = !choose_align && up && fstate == F_DATA;
    choose_end    = !choose_align && up && fstate == F_END;
  end

  // CHOSEN ACTION
  // The action is held in one copy per group of consumers, so no enable
  // drives more than about 40 registers. Synthesis must keep the copies.
  localparam int WORD_GROUPS = 4;          // 16 bits of each window word

  logic                   act_train, act_record, act_end;
  logic                   act_down, act_bulk, act_last;
  logic [WORD_GROUPS-1:0] word_load, word_start, word_record;
  logic [39:0]            pick;
  logic [4:0][2:0]        pick_code;
  logic [63:0]            bulk_held;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      chosen     <= 1'b0;
      act_align  <= 1'b0;
      act_train  <= 1'b0;
      act_start  <= 1'b0;
      act_record <= 1'b0;
      act_data   <= 1'b0;
      act_end    <= 1'b0;
      act_down   <= 1'b0;
      act_shift  <= 1'b0;
      act_bulk   <= 1'b0;
      act_crc    <= 1'b0;
      act_last   <= 1'b0;
    end else begin
      chosen     <= go;
      act_align  <= go && choose_align;
      act_train  <= go && choose_train;
      act_start  <= go && choose_start;
      act_record <= choose_record;
      act_data   <= go && choose_data;
      act_end    <= go && choose_end;
      act_down   <= go && !up;
      act_shift  <= go && choose_data && shift_words;
      act_bulk   <= go && choose_data && shift_words && body_left;
      act_crc    <= go && choose_data && crc_more;
      act_last   <= go && choose_data && last_data;
    end

  for (genvar g = 0; g < WORD_GROUPS; g++) begin : g_word_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        word_load[g]   <= 1'b0;
        word_start[g]  <= 1'b0;
        word_record[g] <= 1'b0;
      end else begin
        word_load[g]   <= go && (choose_start || (choose_data && shift_words));
        word_start[g]  <= choose_start;
        word_record[g] <= choose_record;
      end
  end

  // The payload FIFO's head is taken a cycle early, because its block RAM
  // is slow to its output. It only moves on a pop, which comes a cycle
  // after the choice.
  always_ff @(posedge clk) begin
    pick      <= raw;
    pick_code <= data_code;
    bulk_held <= bulk;
  end

  // STEP TWO: load the framer on high tick
  logic [11:0] start_n;
  logic [2:0]  start_lead;

  // a record frame is 16 bytes, which needs four lead bytes
  always_comb begin
    start_length = act_record ? 11'd0 : rxf[13:3];
    start_n      = 12'd16 + {1'b0, start_length};
    start_lead   = act_record ? 3'd4 : rxf[2:0];
  end

  always_comb begin
    record_pop = (act_start && act_record) || (!up && record_valid);
    rxf_pop    = (act_start && !act_record) || (!up && rxf_valid);
    bulk_pop   = act_bulk || (!up && bulk_valid);
  end

  for (genvar g = 0; g < WORD_GROUPS; g++) begin : g_word
    logic [15:0] header_a, header_b;
    assign header_a = word_record[g] ? record_header[16*g +: 16] : rxf_header[16*g +: 16];
    assign header_b = word_record[g] ? record_header[64 + 16*g +: 16] : rxf_header[64 + 16*g +: 16];

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        word_a[16*g +: 16] <= '0;
        word_b[16*g +: 16] <= '0;
      end else if (word_load[g]) begin
        word_a[16*g +: 16] <= word_start[g] ? header_a : word_b[16*g +: 16];
        word_b[16*g +: 16] <= word_start[g] ? header_b : bulk_held[16*g +: 16];
      end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fstate       <= F_IDLE;
      offset       <= '0;
      body_words   <= '0;
      lead         <= '0;
      previous     <= '0;
      crc          <= CRC_INIT;
      before_crc   <= '0;
      since_align  <= '0;
      train_data   <= 1'b0;
      stage_kind   <= C_CONTROL;
      stage_symbol <= K28_5;
      stage_bytes  <= '0;
      stage_code   <= '0;
      crc_previous <= '0;
      crc_step     <= 1'b0;
    end else begin
      if (crc_load) crc <= crc_result;

      if (chosen) begin
        since_align  <= act_align ? 8'd0 : since_align + 8'd1;
        stage_kind   <= (act_data || (act_train && train_data)) ? C_DATA : C_CONTROL;
        stage_symbol <= act_align ? K28_3 : act_start ? K27_7 : act_end ? K29_7 : K28_5;
        stage_bytes  <= act_train ? {5{aligned ? D5_2 : D10_2}} : pick;
        stage_code   <= act_train ? {5{LANE_DATA}} : pick_code;
        crc_step     <= act_crc;
      end

      if (act_train) train_data <= !train_data;

      if (act_down || act_end) fstate <= F_IDLE;

      // a new frame, only ever after a column without a CRC step
      if (act_start) begin
        fstate     <= F_DATA;
        offset     <= '0;
        body_words <= 9'((start_length + 11'd7) >> 3);
        lead       <= start_lead;
        previous   <= '0;
        before_crc <= 13'(start_n);
        case (start_lead)
          3'd0:    crc <= CRC_INIT;
          3'd1:    crc <= crc_unzeros(CRC_INIT, 1);
          3'd2:    crc <= crc_unzeros(CRC_INIT, 2);
          3'd3:    crc <= crc_unzeros(CRC_INIT, 3);
          default: crc <= crc_unzeros(CRC_INIT, 4);
        endcase
      end

      if (act_data) begin
        before_crc   <= before_crc - 13'sd5;
        previous     <= pick[39:8];
        crc_previous <= previous;
        offset       <= offset + 3'd5;
        if (act_last)  fstate     <= F_END;
        if (act_shift) body_words <= body_left ? body_words - 9'd1 : 9'd0;
      end
    end
  end

  // STEP THREE: offer the CRC input on the next low tick
  logic [39:0] virtual_column;

  always_comb
    case (lead)
      3'd1:    virtual_column = {stage_bytes[31:0], crc_previous[31:24]};
      3'd2:    virtual_column = {stage_bytes[23:0], crc_previous[31:16]};
      3'd3:    virtual_column = {stage_bytes[15:0], crc_previous[31:8]};
      3'd4:    virtual_column = {stage_bytes[7:0],  crc_previous[31:0]};
      default: virtual_column = stage_bytes;
    endcase

  // The shared CRC network takes our input at the end of the low-tick
  // cycle and returns the step in the cycle after, so the CRC register
  // loads then and the column is pushed one cycle later still.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      offer      <= 1'b0;
      settle     <= 1'b0;
      push       <= 1'b0;
      crc_load   <= 1'b0;
      out_kind   <= C_CONTROL;
      out_symbol <= K28_5;
      out_bytes  <= '0;
      out_code   <= '0;
    end else begin
      offer    <= chosen;
      settle   <= offer;
      push     <= settle;
      crc_load <= offer && crc_step;
      if (offer) begin
        out_kind   <= stage_kind;
        out_symbol <= stage_symbol;
        out_bytes  <= stage_bytes;
        out_code   <= stage_code;
      end
    end

  // STEP FOUR: put the CRC after the last body byte and push the column
  logic [39:0] final_bytes;

  always_comb
    for (int p = 0; p < 5; p++)
      case (out_code[p])
        LANE_DATA: final_bytes[8*p +: 8] = out_bytes[8*p +: 8];
        LANE_PAD:  final_bytes[8*p +: 8] = 8'h0;
        default:   final_bytes[8*p +: 8] = ~crc[8*out_code[p][1:0] +: 8];
      endcase

  assign col_push = push;

  always_comb
    for (int l = 0; l < LANES; l++)
      col_out[l] = (out_kind == C_DATA) ? '{k: 1'b0, data: final_bytes[8*l +: 8]}
                                        : '{k: 1'b1, data: out_symbol};

  assign crc_state = crc;
  assign crc_data  = virtual_column;

endmodule
