// Core-side parsing of one side's frames from the host: work requests, QP commands, payload and credit.
module link_core_rx
  import slice_pkg::*;
  import link_code_pkg::command_t;
#(
  parameter bit SIDE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             rx_valid,
  input  logic [66:0]      rx_word,          // {bad, eop, sop, data}
  output logic             rx_take,
  input  logic             rx_flushed,

  // per port of the side
  output logic [1:0]       command_push,     // work request or QP command
  output command_t         command_record,
  input  logic [1:0]       command_full,     // such a record is refused
  input  logic             command_busy,     // the last record still waits to be stored
  output logic [1:0]       credit_add,
  output logic [15:0]      credit_amount,

  input  logic [1:0]       open_known,
  input  logic [1:0]       open_valid,
  input  grant_t [1:0]     open_head,
  output logic [1:0]       payload_write,
  output logic [6:0]       payload_index,
  output logic [63:0]      payload_data,
  output logic [1:0]       commit,           // payload_data[15:0] holds the sum

  output logic [1:0]       payload_error,    // pulses
  output qp_t              payload_error_qp,
  output logic             bad_frame
);

  // INPUT BUFFER
  // The crossing FIFO's block RAM is slow to its output, so its head goes
  // into a two-entry buffer first. The buffer takes a word whenever it has
  // room, which keeps the parser's decisions off the FIFO's read address.
  logic        word_valid, word_take;
  logic [66:0] word, spare;
  logic [1:0]  held;
  logic        word_in;

  assign rx_take    = !held[1];
  assign word_in    = rx_take && rx_valid;
  assign word_valid = held != 0;

  always_ff @(posedge clk or posedge rst)
    if (rst)             held <= '0;
    else if (rx_flushed) held <= '0;
    else                 held <= held + 2'(word_in && !word_take) - 2'(word_take && !word_in);

  always_ff @(posedge clk)
    case ({word_in, word_take})
      2'b10: begin
        if (held == 0) word  <= rx_word;
        else           spare <= rx_word;
      end
      2'b01:   word <= spare;
      2'b11:   word <= rx_word;
      default: ;
    endcase

  typedef enum logic [2:0] {P_IDLE, P_HEADER, P_MATCH, P_BODY, P_SUM, P_COMMIT} parse_t;

  parse_t      state;
  logic [63:0] data;
  logic        sop, eop, bad;

  assign {bad, eop, sop, data} = word;

  // HEADER FIELDS
  logic [7:0]  frame_type;
  logic        port;                  // port within the side
  logic        port_ok;
  logic [15:0] length;
  qp_t         qp;
  logic [7:0]  code;
  logic [15:0] msg;
  logic [23:0] offset;
  logic [31:0] arg;
  logic        matched;
  logic [7:0]  body_index;
  logic [31:0] sum;

  logic [23:0] word_offset;
  logic [31:0] word_arg;

  assign word_offset = {data[7:0], data[15:8], data[23:16]};
  assign word_arg    = {data[39:32], data[47:40], data[55:48], data[63:56]};

  logic known_type, length_ok, is_payload;

  always_comb begin
    known_type = frame_type inside {LT_WORK_REQUEST, LT_QP_COMMAND, LT_PAYLOAD, LT_RX_CREDIT};
    is_payload = frame_type == LT_PAYLOAD;
    length_ok  = !is_payload || (length != 0 && length <= 16'(MAX_PAYLOAD));
  end

  // PAYLOAD WORDS AND SUM
  // The sum runs in three registered steps (masked word, pair sums,
  // total) and is folded in a fourth, so a payload commits four cycles
  // after its last word.
  logic [7:0]  body_words, last_index;
  logic        body_word;
  logic [7:0]  keep;
  logic [63:0] masked;
  logic        masked_valid, pair_valid;
  logic [16:0] pair_low, pair_high;
  logic [16:0] fold_once;
  logic [15:0] folded;
  logic [1:0]  sum_wait;

  always_comb begin
    body_word = is_payload && matched && body_index < body_words;
    for (int i = 0; i < 8; i++)
      keep[i] = body_index != last_index || length[2:0] == 3'd0 || 3'(i) < length[2:0];
  end

  assign fold_once = {1'b0, sum[15:0]} + {1'b0, sum[31:16]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      masked_valid <= 1'b0;
      pair_valid   <= 1'b0;
    end else begin
      masked_valid <= state == P_BODY && word_take && !sop && body_word;
      pair_valid   <= masked_valid && !(word_take && sop);
    end

  always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) masked[8*i +: 8] <= keep[i] ? data[8*i +: 8] : 8'h0;
      pair_low     <= {1'b0, masked[7:0], masked[15:8]} + {1'b0, masked[23:16], masked[31:24]};
      pair_high    <= {1'b0, masked[39:32], masked[47:40]} + {1'b0, masked[55:48], masked[63:56]};
      folded       <= fold_once[15:0] + {15'b0, fold_once[16]};
  end

  // TAKING WORDS
  logic blocked;

  always_comb begin
    blocked = 1'b0;
    if (eop && !bad && port_ok)
      blocked = (frame_type == LT_WORK_REQUEST || frame_type == LT_QP_COMMAND) && command_busy;
    case (state)
      P_IDLE, P_HEADER: word_take = word_valid;
      P_BODY:           word_take = word_valid && (sop || !blocked);
      default:          word_take = 1'b0;
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= P_IDLE;
      command_push  <= '0;
      credit_add    <= '0;
      payload_error <= '0;
      bad_frame     <= 1'b0;
    end else begin
      command_push  <= '0;
      credit_add    <= '0;
      payload_error <= '0;
      bad_frame     <= 1'b0;

      if (rx_flushed) begin
        state <= P_IDLE;
      end else if (word_take && sop) begin
        // a start always begins a new frame, whatever came before
        state <= eop ? P_IDLE : P_HEADER;
      end else begin
        case (state)
          P_HEADER:
            if (word_take) begin
              if (eop) begin
                if (!bad) bad_frame <= 1'b1;
                state <= P_IDLE;
              end else if (is_payload && port_ok && length_ok) begin
                state <= P_MATCH;
              end else begin
                state <= P_BODY;
              end
            end

          P_MATCH:
            if (open_known[port]) state <= P_BODY;

          P_BODY:
            if (word_take && eop) begin
              state <= P_IDLE;
              if (!bad) begin
                if (!known_type || !port_ok || !length_ok) begin
                  bad_frame <= 1'b1;
                end else if (frame_type == LT_WORK_REQUEST || frame_type == LT_QP_COMMAND) begin
                  // a full queue means that the host sent without credit
                  if (command_full[port]) bad_frame <= 1'b1;
                  else                    command_push[port] <= 1'b1;
                end else if (frame_type == LT_RX_CREDIT) begin
                  credit_add[port] <= 1'b1;
                end else if (matched) begin
                  state <= P_SUM;
                end else begin
                  payload_error[port] <= 1'b1;
                end
              end
            end

          P_SUM:
            if (sum_wait == 0) state <= P_COMMIT;

          P_COMMIT: state <= P_IDLE;

          default: ;
        endcase
      end
    end
  end

  // FIELDS
  // Each record is taken from the fields in every cycle and is read only
  // with its push, so none of them needs an enable or a reset.
  always_ff @(posedge clk) begin
    if (pair_valid) sum <= sum + {15'b0, pair_low} + {15'b0, pair_high};
    sum_wait <= (state == P_SUM) ? sum_wait - 2'd1 : 2'd2;

    command_record.is_qpcmd <= frame_type == LT_QP_COMMAND;
    if (frame_type == LT_QP_COMMAND)
      command_record.fields <= {qp, code, offset, arg[7:0]};    // qpcmd_t
    else
      command_record.fields <= {qp, msg, arg[23:0]};            // wr_t
    credit_amount    <= (arg[31:16] != 0) ? 16'hFFFF : arg[15:0];
    payload_error_qp <= qp;

    if (!rx_flushed && word_take && sop) begin
      frame_type <= data[7:0];
      port       <= data[8];
      port_ok    <= data[9] == SIDE;
      length     <= {data[23:16], data[31:24]};
      qp         <= data[39:32];
      code       <= data[47:40];
      msg        <= {data[55:48], data[63:56]};
      matched    <= 1'b0;
      body_index <= '0;
      body_words <= 8'(({data[23:16], data[31:24]} + 16'd7) >> 3);
      last_index <= 8'(({data[23:16], data[31:24]} - 16'd1) >> 3);
      sum        <= '0;
    end else if (!rx_flushed) begin
      if (state == P_HEADER && word_take) begin
        offset <= word_offset;
        arg    <= word_arg;
      end
      if (state == P_MATCH && open_known[port])
        matched <= open_valid[port] &&
                   open_head[port].qp == qp &&
                   open_head[port].msg == msg &&
                   open_head[port].offset == offset &&
                   {5'b0, open_head[port].len} == length;
      if (state == P_BODY && word_take) body_index <= body_index + 8'd1;
    end
  end

  always_comb begin
    payload_write = '0;
    commit        = '0;
    payload_write[port] = state == P_BODY && word_take && !sop && body_word;
    commit[port]        = state == P_COMMIT;
    payload_index = body_index[6:0];
    // only the low 16 bits of the sum word are read back
    payload_data  = {data[63:16], (state == P_COMMIT) ? folded : data[15:0]};
  end

endmodule
