// Core-side merge of one side's traffic toward the host: grants, then credits and events, then received frames.
module link_core_tx
  import slice_pkg::*;
  import link_code_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             side_up,

  // per port of the side
  input  logic [1:0]       grant_valid,
  output logic [1:0]       grant_ready,
  input  grant_t [1:0]     grant,
  input  grant_count_t [1:0] grant_sent,
  input  logic [1:0]       hev_valid,
  output logic [1:0]       hev_ready,
  input  hostev_t [1:0]    hev,
  input  grant_count_t [1:0] hev_tag,
  input  logic [1:0]       payload_error,
  input  qp_t              payload_error_qp,
  input  logic [1:0]       command_credit_valid,
  input  logic [1:0][7:0]  command_credit_count,
  output logic [1:0]       command_credit_taken,
  input  logic [1:0][63:0] fwd_data,
  input  logic [1:0][7:0]  fwd_keep,
  input  logic [1:0]       fwd_sop,
  input  logic [1:0]       fwd_eop,
  input  logic [1:0]       fwd_valid,
  output logic [1:0]       fwd_ready,
  input  logic [1:0]       link_down,
  input  logic [1:0]       credit_add,
  input  logic [15:0]      credit_amount,

  // toward the link clock
  output logic             record_push,
  output host_record_t     record,
  input  logic             record_ready,
  output logic             rxf_push,
  output logic [14:0]      rxf,              // {port, body length, CRC lead}
  input  logic             rxf_ready,
  output logic             bulk_push,
  output logic [63:0]      bulk,
  input  logic             bulk_ready,

  output logic             frame_dropped,     // pulses
  output logic             event_dropped
);

  // EVENTS FROM THE ENGINES
  // The engines sit on EBR rows far below, so each port's record goes into
  // a one-record hold whose ready is a register. The ready rises only once
  // staging has handed over every grant that the engine decided before the
  // record left it, and the record is tested from the cycle it arrives, so
  // the count never runs far past its tag unseen. While the side is down,
  // records are taken and dropped, and so is one that was readied then and
  // is taken as the side comes back up.
  logic [1:0]    event_valid, event_ready, event_take, event_keep;
  logic [1:0]    reached, verdict, verdict_kept, event_next;
  grant_count_t [1:0] passed;            // how far sent is past the tag
  hostev_t [1:0] event_record;

  always_comb
    for (int p = 0; p < 2; p++) begin
      passed[p]     = grant_sent[p] - hev_tag[p];
      reached[p]    = !passed[p][GRANT_COUNT_W-1];
      verdict[p]    = verdict_kept[p] || reached[p];
      event_take[p] = hev_valid[p] && hev_ready[p];
      event_keep[p] = event_take[p] && side_up && verdict[p];
      event_next[p] = event_valid[p] ? !event_ready[p] : event_keep[p];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_valid  <= '0;
      hev_ready    <= '0;
      verdict_kept <= '0;
    end else begin
      event_valid  <= event_next;
      hev_ready    <= ~event_next & hev_valid & ~event_take & (verdict | {2{!side_up}});
      verdict_kept <= hev_valid & ~event_take & verdict;
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (event_keep[p]) event_record[p] <= hev[p];

`ifndef SYNTHESIS
  // A tag runs at most 64 ahead of sent, the descriptors of the ring twice.
  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (hev_valid[p] && side_up && !verdict[p]
          && hev_tag[p] - grant_sent[p] > grant_count_t'(2 * STAGE_GRANTS))
        $error("link_core_tx: event tag of port %0d outside its window", p);
`endif

  // PAYLOAD ERRORS RAISED HERE
  // One per port waits for the link, and a second one while it waits is
  // only counted.
  logic [1:0]      error_pending;
  qp_t [1:0]       error_qp;

  // RECORD CHOICE
  logic            grant_turn, event_turn;
  logic [1:0]      error_taken;
  logic            record_lost;
  logic            grant_any, event_any, grant_port, error_port, event_port, credit_port;

  always_comb begin
    grant_any   = |grant_valid;
    event_any   = |event_valid;
    grant_port  = grant_valid[grant_turn] ? grant_turn : !grant_turn;
    event_port  = event_valid[event_turn] ? event_turn : !event_turn;
    error_port  = !error_pending[0];
    credit_port = !command_credit_valid[0];

    grant_ready = '0;
    event_ready = '0;
    error_taken = '0;
    command_credit_taken = '0;
    record_push = 1'b0;
    record      = '0;

    if (!side_up) begin
      event_ready = '1;
      error_taken = error_pending;
    end else if (record_ready) begin
      record_push = 1'b1;
      if (grant_any) begin
        grant_ready[grant_port] = 1'b1;
        record.kind  = LT_GRANT[2:0];
        record.port  = grant_port;
        record.qp    = grant[grant_port].qp;
        record.msg   = grant[grant_port].msg;
        record.field = grant[grant_port].offset;
        record.arg   = {13'b0, grant[grant_port].len};
      end else if (|error_pending) begin
        error_taken[error_port] = 1'b1;
        record.kind  = LT_EVENT[2:0];
        record.port  = error_port;
        record.qp    = error_qp[error_port];
        record.field = {16'h0, EV_PAYLOAD_ERROR};
      end else if (|command_credit_valid) begin
        command_credit_taken[credit_port] = 1'b1;
        record.kind  = LT_COMMAND_CREDIT[2:0];
        record.port  = credit_port;
        record.arg   = {16'h0, command_credit_count[credit_port]};
      end else if (event_any) begin
        event_ready[event_port] = 1'b1;
        record.kind  = event_record[event_port].ltype[2:0];
        record.port  = event_port;
        record.qp    = event_record[event_port].qp;
        record.field = {16'h0, event_record[event_port].code};
        record.arg   = event_record[event_port].count;
      end else begin
        record_push = 1'b0;
      end
    end
  end

  assign record_lost = (|(event_valid & event_ready) && !side_up) || |(event_take & ~event_keep) ||
                       (|(error_pending & error_taken) && !side_up) ||
                       |(payload_error & error_pending & ~error_taken);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_turn    <= 1'b0;
      event_turn    <= 1'b0;
      error_pending <= '0;
      event_dropped <= 1'b0;
    end else begin
      if (|(grant_valid & grant_ready)) grant_turn <= !grant_port;
      if (|(event_valid & event_ready)) event_turn <= !event_port;
      for (int p = 0; p < 2; p++) begin
        if (error_taken[p]) error_pending[p] <= 1'b0;
        if (payload_error[p] && (!error_pending[p] || error_taken[p])) error_pending[p] <= 1'b1;
      end
      event_dropped <= record_lost;
    end
  end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (payload_error[p] && (!error_pending[p] || error_taken[p])) error_qp[p] <= payload_error_qp;

  // RECEIVED FRAMES
  typedef enum logic [1:0] {F_IDLE, F_COPY, F_DROP} forward_t;

  forward_t         fstate;
  logic             fport, fturn;
  logic [1:0][15:0] credit;
  logic [8:0]       beats;
  logic [11:0]      length;
  logic             side_was_up;

  logic        pick_valid, pick;
  logic        forward_ok;
  logic [3:0]  keep_bytes;
  logic        last_beat;

  always_comb begin
    pick_valid = |fwd_valid;
    pick       = fwd_valid[fturn] ? fturn : !fturn;
    forward_ok = side_up && !link_down[pick] && credit[pick] != 0 && rxf_ready &&
                 fwd_sop[pick];
    keep_bytes = '0;
    for (int i = 0; i < 8; i++) keep_bytes += {3'b0, fwd_keep[fport][i]};

    fwd_ready = '0;
    bulk_push = 1'b0;
    bulk      = fwd_data[fport];
    last_beat = fwd_eop[fport] || beats == 9'd255;
    case (fstate)
      F_COPY: begin
        fwd_ready[fport] = bulk_ready || !side_up;
        bulk_push        = fwd_valid[fport] && bulk_ready && side_up;
      end
      F_DROP: fwd_ready[fport] = 1'b1;
      default: ;
    endcase
  end

  // a frame longer than the 2,047-byte body is cut there, which the
  // receive path of a gigabit port never delivers
  logic [11:0] length_next;
  logic [10:0] body_length;
  logic        rxf_due;

  assign length_next = length + {8'b0, keep_bytes};
  assign body_length = length > 12'd2047 ? 11'd2047 : length[10:0];

  // zero bytes that put the end of header and body on a column boundary,
  // (5 - (16 + L) mod 5) mod 5, from hexadecimal digits since 16 is 1 mod 5
  function automatic logic [2:0] crc_lead(input logic [10:0] body);
    logic [5:0] digits = 6'(body[3:0]) + 6'(body[7:4]) + 6'(body[10:8]) + 6'd1;
    logic [2:0] lead = '0;
    for (int v = 0; v < 64; v++)
      if (digits == 6'(v)) lead = 3'((5 - v % 5) % 5);
    return lead;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fstate        <= F_IDLE;
      fport         <= 1'b0;
      fturn         <= 1'b0;
      credit        <= '0;
      rxf_push      <= 1'b0;
      rxf_due       <= 1'b0;
      frame_dropped <= 1'b0;
      side_was_up   <= 1'b0;
    end else begin
      frame_dropped <= 1'b0;
      rxf_due       <= 1'b0;
      rxf_push      <= rxf_due;
      side_was_up   <= side_up;

      for (int p = 0; p < 2; p++)
        if (credit_add[p])
          credit[p] <= (17'(credit[p]) + 17'(credit_amount) > 17'hFFFF) ? 16'hFFFF
                       : credit[p] + credit_amount;

      case (fstate)
        F_IDLE:
          if (pick_valid) begin
            fport  <= pick;
            fturn  <= !pick;
            if (forward_ok) begin
              fstate        <= F_COPY;
              credit[pick]  <= credit[pick] - 16'd1;
            end else begin
              fstate        <= F_DROP;
              frame_dropped <= fwd_sop[pick];
            end
          end

        F_COPY:
          if (!side_up) begin
            fstate        <= F_DROP;
            frame_dropped <= 1'b1;
          end else if (bulk_push) begin
            if (last_beat) begin
              rxf_due  <= 1'b1;
              fstate   <= fwd_eop[fport] ? F_IDLE : F_DROP;
            end
          end

        default:
          if (fwd_valid[fport] && fwd_eop[fport]) fstate <= F_IDLE;
      endcase

      // credit does not outlive the side going down
      if (side_was_up && !side_up) credit <= '0;
    end
  end

  // The length entry goes out a cycle after the last word, from the
  // registered length, to keep the byte count off the CRC lead table.
  always_ff @(posedge clk) begin
    if (rxf_due) rxf <= {fport, body_length, crc_lead(body_length)};

    if (fstate == F_IDLE) begin
      beats  <= '0;
      length <= '0;
    end else if (fstate == F_COPY && side_up && bulk_push) begin
      beats  <= beats + 9'd1;
      length <= length_next;
    end
  end

endmodule
