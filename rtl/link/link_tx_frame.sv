// Frames toward the host in the core clock: headers, body bytes and CRC, one column per cycle into the crossing.
module link_tx_frame
  import link_code_pkg::*;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         side_up,

  input  logic         record_valid,
  input  host_record_t record,
  output logic         record_pop,
  input  logic         rxf_valid,
  input  logic [14:0]  rxf,            // {port, body length, CRC lead}
  output logic         rxf_pop,
  input  logic         bulk_valid,
  input  logic [63:0]  bulk,
  output logic         bulk_pop,

  input  logic [4:0]   queue_level,    // crossing, as the write side sees it
  output logic         col_push,
  output col_entry_t   col_out
);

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

  logic [127:0] start_header;
  logic [10:0]  start_length;
  logic [2:0]   start_lead;
  logic         is_grant, is_event;

  // a record frame is 16 bytes, which needs four lead bytes
  always_comb begin
    is_grant = {5'b10000, record.kind} == slice_pkg::LT_GRANT;
    is_event = {5'b10000, record.kind} == slice_pkg::LT_EVENT;
    if (record_valid) begin
      start_header = header({5'b10000, record.kind}, record.port, 11'd0, record.qp,
                            is_event ? record.field[7:0] : 8'h0, record.msg,
                            is_grant ? record.field : 24'h0, record.arg);
      start_length = 11'd0;
      start_lead   = 3'd4;
    end else begin
      start_header = header(slice_pkg::LT_RX_FRAME, rxf[14], rxf[13:3], 8'h0, 8'h0, 16'h0,
                            24'h0, 24'h0);
      start_length = rxf[13:3];
      start_lead   = rxf[2:0];
    end
  end

  // FRAME STATE
  frame_state_t       fstate;
  logic [63:0]        word_a, word_b;      // byte window, word_a first
  logic [2:0]         offset;              // first byte of the column in word_a
  logic [8:0]         body_words;          // body words still to load
  logic [2:0]         lead;                // zero bytes that align the CRC to columns
  logic [31:0]        previous;            // last four bytes of the previous column
  logic signed [12:0] before_crc;          // header and body bytes not yet sent
  logic signed [12:0] crc_left;            // the same plus the lead bytes

  // The crossing's level reaches the writer a cycle late, and up to four
  // columns are on their way, so the writer stops at a level of 12 to
  // keep the crossing from filling.
  logic space;

  always_ff @(posedge clk or posedge rst)
    if (rst) space <= 1'b0;
    else     space <= queue_level <= 5'd12;

  // BYTE SELECTION
  logic [63:0] by_four;
  logic [47:0] by_two;
  logic [39:0] pick, virtual_column;
  logic        shift_words, starved, last_data, all_data;
  logic [4:0][2:0] pick_code;
  logic [3:0]  after;

  localparam logic [2:0] LANE_PAD = 3'd4, LANE_DATA = 3'd7;

  always_comb begin
    by_four = offset[2] ? {word_b[31:0], word_a[63:32]} : word_a;
    by_two  = offset[1] ? by_four[63:16] : by_four[47:0];
    pick    = offset[0] ? by_two[47:8] : by_two[39:0];

    // the CRC runs over the lead zeros and then five bytes per column,
    // the last z of the previous column and the first 5 - z of this one
    case (lead)
      3'd1:    virtual_column = {pick[31:0], previous[31:24]};
      3'd2:    virtual_column = {pick[23:0], previous[31:16]};
      3'd3:    virtual_column = {pick[15:0], previous[31:8]};
      3'd4:    virtual_column = {pick[7:0],  previous[31:0]};
      default: virtual_column = pick;
    endcase

    shift_words = offset >= 3'd3;
    starved     = fstate == F_DATA && shift_words && body_words != 0 && !bulk_valid;
    last_data   = before_crc <= 13'sd1;
    all_data    = before_crc > 13'sd4;

    // lane contents from the bytes still to go before the CRC, which is
    // -3 to 4 whenever a lane holds CRC or pad
    for (int p = 0; p < 5; p++) begin
      after = 4'(p) - before_crc[3:0];
      pick_code[p] = (all_data || after[3]) ? LANE_DATA : after[2] ? LANE_PAD : {1'b0, after[1:0]};
    end
  end

  // CHOICE
  // Control records go first at every frame boundary. A received frame
  // starts only once its length entry is in, and the core writes that
  // entry after the last body word, so the body is always there.
  logic issue, start_record;

  always_comb begin
    issue        = space && side_up && !starved &&
                   (fstate != F_IDLE || record_valid || rxf_valid);
    start_record = record_valid;
    record_pop   = issue && fstate == F_IDLE && start_record;
    rxf_pop      = issue && fstate == F_IDLE && !start_record;
    bulk_pop     = issue && fstate == F_DATA && shift_words && body_words != 0;
  end

  // STAGED COLUMN
  logic            stage_valid, stage_start, stage_step;
  col_kind_t       stage_kind;
  logic [39:0]     stage_bytes, stage_virtual;
  logic [4:0][2:0] stage_code;
  logic [2:0]      stage_lead;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fstate      <= F_IDLE;
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
      stage_step  <= 1'b0;
    end else begin
      stage_valid <= issue;
      stage_start <= issue && fstate == F_IDLE;
      stage_step  <= issue && fstate == F_DATA && crc_left > 13'sd0;

      if (!side_up) fstate <= F_IDLE;

      if (issue)
        case (fstate)
          F_IDLE:  fstate <= F_DATA;
          F_DATA:  if (last_data) fstate <= F_END;
          default: fstate <= F_IDLE;
        endcase
    end

  // The staged column is taken in every cycle and read only with
  // stage_valid, which keeps issue off its enables.
  always_ff @(posedge clk) begin
    stage_kind    <= fstate == F_IDLE ? COL_START : fstate == F_DATA ? COL_DATA : COL_END;
    stage_bytes   <= pick;
    stage_code    <= pick_code;
    stage_virtual <= virtual_column;
  end

  always_ff @(posedge clk)
    if (issue)
      case (fstate)
        F_IDLE: begin
          word_a     <= start_header[63:0];
          word_b     <= start_header[127:64];
          offset     <= '0;
          body_words <= 9'((12'(start_length) + 12'd7) >> 3);
          lead       <= start_lead;
          previous   <= '0;
          before_crc <= 13'sd16 + 13'(start_length);
          crc_left   <= 13'sd16 + 13'(start_length) + 13'(start_lead);
          stage_lead <= start_lead;
        end

        F_DATA: begin
          previous      <= pick[39:8];
          offset        <= offset + 3'd5;
          before_crc    <= before_crc - 13'sd5;
          crc_left      <= crc_left - 13'sd5;
          if (shift_words) begin
            word_a     <= word_b;
            word_b     <= (body_words != 0) ? bulk : 64'h0;
            body_words <= (body_words != 0) ? body_words - 9'd1 : 9'd0;
          end
        end

        default: ;
      endcase

  // CRC AND OUTPUT
  // The CRC register takes the staged column's step while the column
  // moves to the output register, so the output sees the CRC of every
  // byte up to and including its own.
  logic [31:0]     crc, crc_next;
  logic            out_valid;
  col_kind_t       out_kind;
  logic [39:0]     out_bytes;
  logic [4:0][2:0] out_code;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [71:0] MASK = crc5_mask(5'(i));
    assign crc_next[i] = ^({stage_virtual, crc} & MASK);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= stage_valid && side_up;

  always_ff @(posedge clk) begin
    out_kind  <= stage_kind;
    out_bytes <= stage_bytes;
    out_code  <= stage_code;
    if (stage_valid && stage_start)
      case (stage_lead)
        3'd0:    crc <= CRC_INIT;
        3'd1:    crc <= crc_unzeros(CRC_INIT, 1);
        3'd2:    crc <= crc_unzeros(CRC_INIT, 2);
        3'd3:    crc <= crc_unzeros(CRC_INIT, 3);
        default: crc <= crc_unzeros(CRC_INIT, 4);
      endcase
    else if (stage_valid && stage_step)
      crc <= crc_next;
  end

  assign col_push     = out_valid && side_up;
  assign col_out.kind = out_kind;

  always_comb
    for (int p = 0; p < 5; p++)
      case (out_code[p])
        LANE_DATA: col_out.bytes[8*p +: 8] = out_bytes[8*p +: 8];
        LANE_PAD:  col_out.bytes[8*p +: 8] = 8'h0;
        default:   col_out.bytes[8*p +: 8] = ~crc[8*out_code[p][1:0] +: 8];
      endcase

endmodule
