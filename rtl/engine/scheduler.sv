// Scheduler of one port: pick flags, token buckets, timers and the frame commit.
module scheduler
  import slice_pkg::*;
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  timeout_us,
  input  logic         us_tick,
  input  logic         link_down,
  input  logic         engine_ready,

  // updates from the engine
  input  logic         vec_write,
  input  qp_t          vec_qp,
  input  logic         vec_holes,
  input  logic         vec_new_ok,
  input  logic         vec_need_block,
  input  logic         free_avail,
  input  logic         timer_write,
  input  qp_t          timer_qp,
  input  logic         timer_run,
  input  logic         debit_valid,
  input  qp_t          debit_qp,
  input  logic [LEN_W-1:0] debit_len,
  input  logic         fill_valid,
  input  qp_t          fill_qp,
  input  logic         nakq_push,
  input  logic         toq_push,
  input  qp_t          queue_qp,
  input  logic         desc_push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  txdesc_t      desc,           // a staged packet is never a resend
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         desc_space,
  input  logic         stage_room,

  // requests to the engine
  output logic         frame_valid,
  input  logic         frame_ready,
  output frame_req_t   frame_kind,
  output qp_t          frame_qp,
  output psn_t         frame_psn,
  input  logic         frame_done,
  input  logic         frame_ok,
  input  txdesc_t      frame_desc,
  output logic         work_valid,
  input  logic         work_ready,
  output logic         work_is_timer,
  output qp_t          work_qp,

  // frame commit
  input  logic         new_avail,
  input  logic         next_req,
  output logic         txsel_valid,
  input  logic         txsel_ready,
  output txdesc_t      txsel,
  output logic         rrq_valid,
  input  logic         rrq_ready,
  output logic [SLOT_W-1:0] rrq_slot,

  // rate and depth words
  input  logic         qpa_valid,
  output logic         qpa_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qpa_req_t     qpa,            // the unit is decoded by tx_control
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         qpa_rvalid,
  output logic [31:0]  qpa_rdata,

  output logic         sent_pulse,
  output logic         resent_pulse,
  output logic         drained_pulse,
  output qp_t          frame_stat_qp
);

  // TIME
  logic [16:0] now_us;
  logic [8:0]  init_count;
  logic        init_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      now_us     <= '0;
      init_count <= '0;
      init_done  <= 1'b0;
    end else begin
      if (us_tick) now_us <= now_us + 1'b1;
      if (!init_done) begin
        init_count <= init_count + 1'b1;
        if (init_count == 9'd255) init_done <= 1'b1;
      end
    end
  end

  // PICK FLAGS
  // Has holes, new work allowed and needs a block, written by the engine
  // at the end of every event. Cleared while the timers are cleared.
  logic [15:0][2:0] engine_flags;
  logic [3:0]       read_group;

  qp_bits #(.WIDTH(3)) u_engine_flags (
    .clk      (clk),
    .wr_en    (!init_done || vec_write),
    .wr_qp    (init_done ? vec_qp : init_count[7:0]),
    .wr_data  (init_done ? {vec_holes, vec_new_ok, vec_need_block} : 3'd0),
    .rd_group (read_group),
    .rd_data  (engine_flags)
  );

  // TIMERS
  // One deadline per QP, visited one QP per cycle. A visit whose QP was
  // written while the visit was in flight is dropped, because it read the
  // old deadline.
  logic [17:0] timer_rd_data, timer_held;
  logic [7:0]  scan_qp, scan1_qp, scan2_qp;
  logic        scan1_valid, scan1_stale, scan2_valid, scan2_stale;
  logic        timer_wr_en;
  logic [7:0]  timer_wr_addr;
  logic [17:0] timer_wr_data;

  assign timer_wr_en   = !init_done || timer_write;
  assign timer_wr_addr = init_done ? timer_qp : init_count[7:0];
  // The clear at start-up covers the run bit alone, because a deadline is
  // read only while its run bit is set. The deadline is one microsecond
  // past the timeout, because now_us may tick just after the write, and a
  // QP is due only once now_us has reached it.
  assign timer_wr_data = {timer_run && init_done, now_us + {1'b0, timeout_us} + 17'd1};

  always_ff @(posedge clk) timer_held <= timer_rd_data;

  ram_sdp #(.WIDTH(18), .DEPTH(256)) u_timers (
    .wr_clk (clk), .wr_en (timer_wr_en), .wr_addr (timer_wr_addr), .wr_data (timer_wr_data),
    .rd_clk (clk), .rd_en (1'b1), .rd_addr (scan_qp), .rd_data (timer_rd_data)
  );

  // The due flags are written only here: a visit writes its QP's flag, and
  // a timer write from the engine clears it in the next cycle, after any
  // visit that read the old deadline. A visit result waits one cycle in
  // scan3 so that the compare and the write are not in one cycle.
  logic         clear_pending;
  qp_t          clear_qp;
  logic         scan3_valid, scan3_value;
  qp_t          scan3_qp;
  logic         due_write, due_value;
  qp_t          due_qp;
  logic [15:0]  due_bits;

  always_comb begin
    due_write = clear_pending || scan3_valid;
    due_qp    = clear_pending ? clear_qp : scan3_qp;
    due_value = !clear_pending && scan3_value;
  end

  qp_bits #(.WIDTH(1)) u_due (
    .clk      (clk),
    .wr_en    (!init_done || due_write),
    .wr_qp    (init_done ? due_qp : init_count[7:0]),
    .wr_data  (due_value && init_done),
    .rd_group (read_group),
    .rd_data  (due_bits)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_qp       <= '0;
      scan1_valid   <= 1'b0;
      scan2_valid   <= 1'b0;
      scan3_valid   <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      scan_qp     <= scan_qp + 1'b1;
      scan1_valid <= init_done;
      scan2_valid <= scan1_valid;
      scan3_valid <= scan2_valid && !scan2_stale && !(timer_write && timer_qp == scan2_qp);

      if (clear_pending) clear_pending <= 1'b0;
      if (timer_write)   clear_pending <= 1'b1;
    end
  end

  // visit data, read only under the valid flags above
  always_ff @(posedge clk) begin
    scan1_qp    <= scan_qp;
    scan1_stale <= timer_write && timer_qp == scan_qp;
    scan2_qp    <= scan1_qp;
    scan2_stale <= scan1_stale || (timer_write && timer_qp == scan1_qp);
    scan3_qp    <= scan2_qp;
    scan3_value <= timer_held[17] && 17'(now_us - timer_held[16:0]) < 17'h10000;
    if (timer_write) clear_qp <= timer_qp;
  end

  // TOKEN BUCKETS
  // Each word holds rate, depth, tokens and the time of the last refill.
  // One operation runs per six-cycle slot, and the sweep refills one QP
  // in every slot that no debit, fill or register access takes, so a
  // bucket is never left longer than the 255 us its time stamp spans.
  // The words start at zero at power-up and are not cleared at start-up,
  // because a core reset keeps the rates and depths. Tokens and time stamps
  // left from before it are harmless, because a refill clips at the depth
  // and OPEN fills the bucket.
  typedef struct packed {
    logic               spare;
    logic [15:0]        rate;     // 1/256 byte per microsecond, 0 for no limit
    logic [18:0]        depth;    // bytes
    logic signed [27:0] tokens;   // 1/256 byte
    logic [7:0]         stamp;
  } bucket_t;

  typedef enum logic [2:0] {B_SCAN, B_DEBIT, B_FILL, B_READ, B_WRITE} bucket_op_t;

  bucket_t     bucket_rd, bucket_held, bucket_wr;
  logic        bucket_wr_en;
  logic [7:0]  bucket_rd_addr, bucket_wr_addr;
  logic [2:0]  bucket_step;       // six-cycle slot
  bucket_op_t  bucket_op;
  qp_t         bucket_qp, bucket_scan;
  logic        debit_pending, debit_running, fill_pending, qpa_pending;
  logic [15:0]  token_bits;
  qp_t         debit_pending_qp, fill_pending_qp, qpa_qp;
  logic [LEN_W-1:0] debit_pending_len;
  logic [7:0]  elapsed;
  logic [23:0] refill;
  logic signed [29:0] tokens_less, cap_less, headroom;
  logic signed [27:0] refilled;
  logic               token_free;
  logic [18:0] qpa_value;
  logic        qpa_write_op, qpa_word_rate;

  // A slot reads in step 0 and writes in step 5, so the bucket RAM is never
  // read at a word being written. It is built without the read-during-write
  // bypass, which would spread a compare over all 72 bits.
  engine_ram #(.WIDTH(72), .DEPTH(256), .ZERO(1'b1)) u_buckets (
    .clk (clk), .wr_en (bucket_wr_en), .wr_addr (bucket_wr_addr), .wr_data (72'(bucket_wr)),
    .rd_en (init_done && bucket_step == 3'd0), .rd_addr (bucket_rd_addr), .rd_data (bucket_rd)
  );

  logic bucket_hold;

  always_ff @(posedge clk) bucket_hold <= init_done && bucket_step == 3'd0;

  logic [LEN_W-1:0] op_len;
  logic [18:0]      op_value;
  logic             op_word_rate;

  assign qpa_ready = qpa_valid && !qpa_pending && init_done;

  // Tokens are written only at the end of a slot. Grants wait while a
  // debit is queued or running, so a QP is never granted on tokens that
  // its previous grant has not yet paid for.
  qp_bits #(.WIDTH(1)) u_tokens (
    .clk      (clk),
    .wr_en    (!init_done || bucket_step == 3'd5),
    .wr_qp    (init_done ? bucket_qp : init_count[7:0]),
    .wr_data  (!init_done || token_free || !refilled[27]),
    .rd_group (read_group),
    .rd_data  (token_bits)
  );

  always_comb begin
    bucket_rd_addr = bucket_scan;
    if (debit_pending)     bucket_rd_addr = debit_pending_qp;
    else if (fill_pending) bucket_rd_addr = fill_pending_qp;
    else if (qpa_pending)  bucket_rd_addr = qpa_qp;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bucket_step   <= '0;
      bucket_scan   <= '0;
      debit_pending <= 1'b0;
      debit_running <= 1'b0;
      fill_pending  <= 1'b0;
      qpa_pending   <= 1'b0;
      qpa_rvalid    <= 1'b0;
    end else begin
      qpa_rvalid <= 1'b0;

      if (init_done) begin
        bucket_step <= bucket_step == 3'd5 ? 3'd0 : bucket_step + 1'b1;
        if (bucket_step == 3'd0) begin
          if (debit_pending)     debit_pending <= 1'b0;
          else if (fill_pending) fill_pending  <= 1'b0;
          else if (qpa_pending)  qpa_pending   <= 1'b0;
          else                   bucket_scan   <= bucket_scan + 1'b1;
        end
        if (bucket_step == 3'd0) debit_running <= debit_pending;
        if (bucket_step == 3'd5) begin
          qpa_rvalid    <= bucket_op == B_READ;
          debit_running <= 1'b0;
        end
      end

      if (debit_valid) debit_pending <= 1'b1;
      if (fill_valid) fill_pending <= 1'b1;
      if (qpa_ready)  qpa_pending  <= 1'b1;
    end
  end

  // operands are copied when the slot starts, so a new request can wait
  // behind a running one
  always_ff @(posedge clk) begin
    if (init_done && bucket_step == 3'd0) begin
      bucket_op    <= debit_pending ? B_DEBIT : fill_pending ? B_FILL
                    : qpa_pending ? (qpa_write_op ? B_WRITE : B_READ) : B_SCAN;
      bucket_qp    <= bucket_rd_addr;
      op_len       <= debit_pending_len;
      op_value     <= qpa_value;
      op_word_rate <= qpa_word_rate;
    end
    if (debit_valid) begin
      debit_pending_qp  <= debit_qp;
      debit_pending_len <= debit_len;
    end
    if (fill_valid) fill_pending_qp <= fill_qp;
    if (qpa_ready) begin
      qpa_qp        <= qpa.qp;
      qpa_write_op  <= qpa.write;
      qpa_word_rate <= qpa.word == 4'd0;
      qpa_value     <= qpa.wdata[18:0];
    end
  end

  // REFILL
  // tokens = min(tokens + rate * elapsed, depth) - debit. The debit is taken
  // from both terms ahead, and the clip compares the refill with the
  // headroom, so the add and the compare run side by side. A debit is whole
  // bytes, so it is subtracted above the eight fraction bits only.

  always_ff @(posedge clk) begin
    logic [21:0] debit;
    debit = bucket_op == B_DEBIT ? 22'(op_len) : 22'd0;
    if (bucket_hold) bucket_held <= bucket_rd;
    if (bucket_step == 3'd2) begin
      elapsed     <= now_us[7:0] - bucket_held.stamp;
      tokens_less <= {22'($signed(bucket_held.tokens[27:8])) - debit, bucket_held.tokens[7:0]};
      cap_less    <= {22'(bucket_held.depth) - debit, 8'd0};
    end
    if (bucket_step == 3'd3) begin
      refill   <= 24'(bucket_held.rate * elapsed);
      headroom <= cap_less - tokens_less;
    end
    if (bucket_step == 3'd4) begin
      refilled <= 28'($signed({6'd0, refill}) > headroom ? cap_less
                      : tokens_less + 30'($signed({1'b0, refill})));

      // a zero rate, or a fill, leaves the QP free of the token test
      token_free <= bucket_op == B_FILL
                    || ((bucket_op == B_WRITE && op_word_rate) ? op_value[15:0] == '0
                                                               : bucket_held.rate == '0);
    end
  end

  always_comb begin
    bucket_wr        = bucket_held;
    bucket_wr.stamp  = now_us[7:0];
    bucket_wr.tokens = refilled;
    case (bucket_op)
      B_FILL:  bucket_wr.tokens = 28'($signed({1'b0, bucket_held.depth, 8'd0}));
      B_WRITE: if (op_word_rate) bucket_wr.rate  = op_value[15:0];
               else              bucket_wr.depth = op_value;
      default: ;
    endcase
    bucket_wr_en   = init_done && bucket_step == 3'd5 && bucket_op != B_READ;
    bucket_wr_addr = bucket_qp;
  end

  always_ff @(posedge clk)
    if (bucket_step == 3'd5 && bucket_op == B_READ)
      qpa_rdata <= op_word_rate ? {16'd0, bucket_held.rate} : {13'd0, bucket_held.depth};

  // ROUND-ROBIN PICK
  // The classes (resends, grants, expiries) take turns, one group of 16
  // QPs per cycle. A search starts at the QP after the one its class last
  // gave out and visits that QP's group from there, the other 15 groups,
  // and then the rest of the first group. A visit reads the flags in one
  // cycle, finds the first QP in the next and checks it in the third.

  // An empty group gives 15, which is never used.
  function automatic logic [3:0] lowest16(logic [15:0] bits);
    logic upper;
    upper = bits[7:0] == '0;
    return {upper, lowest8(upper ? bits[15:8] : bits[7:0])};
  endfunction

  logic [1:0]      turn;
  logic [2:0][4:0] visit;
  logic [2:0]      pick_gen;
  logic [7:0]      pick_from [3];
  logic [2:0]      cand_valid;
  qp_t             cand_qp [3];
  logic [2:0]      consume, restart, restarted;
  logic            holes_restart, restart_due;

  logic            look_valid, look_gen;
  logic [1:0]      look_class;
  logic [3:0]      look_group;
  logic [4:0]      look_visit;
  logic [15:0]     look_mask, look_bits;
  logic            found_valid, found_gen;
  logic [1:0]      found_class;
  qp_t             found_qp;
  logic [1:0]      clear_held;
  qp_t             clear_held_qp [2];

  // a search is dropped and started again when its class's state changes
  always_comb begin
    restart    = consume;
    restart[0] = restart[0] || holes_restart;
    restart[1] = restart[1] || (debit_running && bucket_step == 3'd5);
  end

  // The group of the next turn is registered a cycle ahead. A class
  // restarted in that cycle has read a stale group, so it skips its turn.
  logic [1:0] next_turn;

  assign next_turn = turn == 2'd2 ? 2'd0 : turn + 1'b1;

  always_ff @(posedge clk) read_group <= pick_from[next_turn][7:4] + visit[next_turn][3:0];

  always_ff @(posedge clk) begin
    logic [15:0] ready_bits, mask;
    for (int k = 0; k < 16; k++) begin
      case (turn)
        2'd0:    ready_bits[k] = engine_flags[k][2];
        2'd1:    ready_bits[k] = engine_flags[k][1] && token_bits[k]
                                 && (!engine_flags[k][0] || free_avail);
        default: ready_bits[k] = due_bits[k];
      endcase
      mask[k] = visit[turn] == 5'd0  ? 4'(k) >= pick_from[turn][3:0]
              : visit[turn] == 5'd16 ? 4'(k) <  pick_from[turn][3:0] : 1'b1;
    end
    look_bits  <= ready_bits;
    look_mask  <= mask;
    look_class <= turn;
    look_group <= read_group;
    look_visit <= visit[turn];
    look_gen   <= pick_gen[turn];

    found_qp    <= {look_group, lowest16(look_bits & look_mask)};
    found_class <= look_class;
    found_gen   <= look_gen;

    clear_held_qp[0] <= clear_qp;
    clear_held_qp[1] <= clear_held_qp[0];
  end

  // An expiry candidate whose deadline was written from the cycle before
  // its flags were read until now is dropped, because its due bit is about
  // to clear.
  logic stale, found_take;

  always_comb begin
    stale = found_class == 2'd2
            && ((timer_write && timer_qp == found_qp)
                || (clear_pending && clear_qp == found_qp)
                || (clear_held[0] && clear_held_qp[0] == found_qp)
                || (clear_held[1] && clear_held_qp[1] == found_qp));
    found_take = found_valid && found_gen == pick_gen[found_class] && !restart[found_class] && !stale;
  end

  // RESEND SEARCH RESTARTS
  // The resend search rests on the has-holes flags it has read: clear
  // before its result and set at the result, or clear in every visit so
  // far while it has none. A write that changes one of those flags restarts
  // it, so a candidate is the first QP with holes from the pointer as the
  // flags stand. A write that leaves a flag as it was, such as a grant to
  // a QP with holes, does not. The write is checked in the cycle after it,
  // when every read sees it, and a found QP still in flight is compared
  // within its group from the looked bits. The restart itself is registered
  // and lands a cycle later, to keep the offset compares out of the take
  // and the choice. No round-robin resend is chosen in the cycle between,
  // and a QP taken then is dropped by the restart.
  logic        written_valid, written_holes;
  qp_t         written_qp;

  always_ff @(posedge clk or posedge rst)
    if (rst) written_valid <= 1'b0;
    else     written_valid <= vec_write && init_done;

  always_ff @(posedge clk) begin
    written_qp    <= vec_qp;
    written_holes <= vec_holes;
  end

  // visit of the search from the pointer that reads a QP
  function automatic logic [4:0] visit_of(qp_t target, qp_t from);
    logic [3:0] groups;
    groups = target[7:4] - from[7:4];
    return (groups == '0 && target[3:0] < from[3:0]) ? 5'd16 : {1'b0, groups};
  endfunction

  logic        result_valid, look_live, look_hit;
  qp_t         result_qp;
  logic [7:0]  written_offset, result_offset;
  logic [3:0]  written_bit;
  logic [15:0] look_found;

  always_comb begin
    result_valid   = cand_valid[0] || (found_valid && found_class == 2'd0 && found_gen == pick_gen[0]);
    result_qp      = cand_valid[0] ? cand_qp[0] : found_qp;
    written_offset = written_qp - pick_from[0];
    result_offset  = result_qp - pick_from[0];

    // group looked at in this cycle, up to its first set flag
    look_live   = look_valid && look_class == 2'd0;
    written_bit = written_qp[3:0];
    look_found  = look_bits & look_mask;
    look_hit    = look_live && written_qp[7:4] == look_group && look_mask[written_bit]
                  && (look_found & ((16'd1 << written_bit) - 1'b1)) == '0
                  && written_holes != look_found[written_bit];

    if (result_valid)
      restart_due = written_holes ? written_offset < result_offset : written_qp == result_qp;
    else
      restart_due = written_holes
                    && visit_of(written_qp, pick_from[0]) < (look_live ? look_visit : visit[0]);
    restart_due = written_valid && (restart_due || look_hit);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) holes_restart <= 1'b0;
    else     holes_restart <= restart_due;

  // RESEND SEARCH COVERED
  // No resend candidate does not mean no QP with holes, because a lookup
  // restarts the search and a flag can be set behind it. A staged packet
  // may therefore go ahead of round-robin resends only after 17 empty
  // visits in a row, which cover every QP once. A write that sets a
  // has-holes flag clears the count in its own cycle and in the next,
  // because the visit that read the flags in the cycle of the write saw
  // the old value.
  logic [4:0] empty_visits;
  logic       holes_written, resends_none;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      empty_visits  <= '0;
      holes_written <= 1'b0;
    end else begin
      holes_written <= vec_write && vec_holes;
      if (restart[0] || holes_written || (vec_write && vec_holes))
        empty_visits <= '0;
      else if (look_valid && look_class == 2'd0 && (look_bits & look_mask) == '0 && !resends_none)
        empty_visits <= empty_visits + 1'b1;
    end
  end

  assign resends_none = empty_visits == 5'd17;

  // The candidate QP is read only under its valid flag, and the restart
  // and clear flags are read only with init_done or found_valid.
  always_ff @(posedge clk) begin
    restarted  <= restart;
    clear_held <= {clear_held[0], clear_pending};
    if (found_take) cand_qp[found_class] <= found_qp;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      turn        <= '0;
      visit       <= '0;
      pick_gen    <= '0;
      pick_from   <= '{default: '0};
      cand_valid  <= '0;
      look_valid  <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      turn        <= turn == 2'd2 ? 2'd0 : turn + 1'b1;
      look_valid  <= init_done && !cand_valid[turn] && !restart[turn] && !restarted[turn];
      found_valid <= look_valid && (look_bits & look_mask) != '0;
      if (init_done && !cand_valid[turn] && !restart[turn] && !restarted[turn])
        visit[turn] <= visit[turn] == 5'd16 ? 5'd0 : visit[turn] + 1'b1;

      if (found_take) cand_valid[found_class] <= 1'b1;

      for (int c = 0; c < 3; c++) begin
        if (restart[c]) begin
          cand_valid[c] <= 1'b0;
          pick_gen[c]   <= !pick_gen[c];
          visit[c]      <= '0;
        end
        if (consume[c]) pick_from[c] <= cand_qp[c] + 1'b1;
      end

      if ((timer_write && cand_qp[2] == timer_qp) || (clear_pending && cand_qp[2] == clear_qp))
        cand_valid[2] <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // expiry against the ticks counted since its deadline was written
  int unsigned ticks_since [256];
  int unsigned timeout_written [256];

  always_ff @(posedge clk) begin
    if (us_tick)
      foreach (ticks_since[q]) ticks_since[q] <= ticks_since[q] + 1;
    if (timer_write) begin
      ticks_since[timer_qp]     <= us_tick ? 1 : 0;
      timeout_written[timer_qp] <= 32'(timeout_us);
    end
    if (!rst && init_done && work_valid && work_ready && work_is_timer
        && ticks_since[work_qp] <= timeout_written[work_qp])
      $error("scheduler: expiry of QP %0d after %0d ticks with a timeout of %0d us",
             work_qp, ticks_since[work_qp], timeout_written[work_qp]);
  end
`endif

  // BACKGROUND WORK
  // Timer expiries go ahead of grants. A grant is offered only while its
  // descriptor and staging have room.
  // The room test is registered, so it lags a cycle. Each of its inputs
  // turns it off at least a cycle before the engine can take the next
  // request, and the engine checks the descriptor space itself.
  logic grant_room;

  // read only with engine_ready, so it needs no reset
  always_ff @(posedge clk)
    grant_room <= desc_space && stage_room && !link_down
                  && !debit_valid && !debit_pending && !debit_running;

  always_comb begin
    work_is_timer = cand_valid[2];
    work_qp       = cand_valid[2] ? cand_qp[2] : cand_qp[1];
    work_valid    = engine_ready && (cand_valid[2] || (cand_valid[1] && grant_room));
  end

  // FIRST-RESEND QUEUES
  // The NAK queue takes words 0 to 255 of the queue RAM and the timeout
  // queue words 256 to 511.
  logic [7:0] nakq_head, nakq_tail, toq_head, toq_tail;
  logic [8:0] nakq_count, toq_count;
  logic       queue_wr_en, queue_read;
  logic [8:0] queue_wr_addr, queue_rd_addr;
  logic [7:0] queue_rd_data;
  logic       queue_pop_nak, queue_pop_timeout;

  always_comb begin
    queue_wr_en   = nakq_push || toq_push;
    queue_wr_addr = nakq_push ? {1'b0, nakq_tail} : {1'b1, toq_tail};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      nakq_head <= '0; nakq_tail <= '0; nakq_count <= '0;
      toq_head  <= '0; toq_tail  <= '0; toq_count  <= '0;
    end else begin
      if (nakq_push) begin
        nakq_tail <= nakq_tail + 1'b1;
      end
      if (toq_push && !nakq_push) begin
        toq_tail <= toq_tail + 1'b1;
      end
      nakq_count <= nakq_count + 9'(nakq_push) - 9'(queue_pop_nak);
      toq_count  <= toq_count + 9'(toq_push && !nakq_push) - 9'(queue_pop_timeout);
      if (queue_pop_nak)     nakq_head <= nakq_head + 1'b1;
      if (queue_pop_timeout) toq_head  <= toq_head + 1'b1;
    end
  end

  // STAGED-PACKET DESCRIPTORS
  // Only the fields that a new packet can vary are stored. The offset is a
  // whole number of payloads and the slot ends in the PSN's low bits. An
  // entry takes five 18-bit words of the queue RAM from word 512, written in
  // the five cycles after its push, while the engine holds the descriptor
  // steady for its next event. The head entry is read back into registers
  // ahead of use.
  typedef struct packed {
    logic [3:0]         pad;
    qp_t                qp;
    psn_t               psn;
    logic [MSG_W-1:0]   msg;
    logic [13:0]        packet;
    logic [LEN_W-1:0]   len;
    logic               first;
    logic               last;
    logic               ack_req;
    logic [BLOCK_W-1:0] block;
  } staged_t;

  staged_t          staged_in;
  /* verilator lint_off UNUSEDSIGNAL */
  staged_t          staged_word;      // the pad is read back and dropped
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]       staged_head, staged_tail, staged_filled;
  logic             staged_pop, head_loaded;
  txdesc_t          staged_first;
  logic             fill_busy, fetch_busy, fetch_starts, fetch_read, fetch_arrive;
  logic [2:0]       fill_word, fetch_word, arrive_word;
  logic [17:0]      staged_wr_data, staged_rd_data;

  assign staged_in = '{pad: '0, qp: desc.qp, psn: desc.psn, msg: desc.msg,
                       packet: desc.offset[23:10], len: desc.len, first: desc.first,
                       last: desc.last, ack_req: desc.ack_req, block: desc.slot[SLOT_W-1:4]};

  always_comb
    case (fill_word)
      3'd0:    staged_wr_data = staged_in[17:0];
      3'd1:    staged_wr_data = staged_in[35:18];
      3'd2:    staged_wr_data = staged_in[53:36];
      3'd3:    staged_wr_data = staged_in[71:54];
      default: staged_wr_data = staged_in[89:72];
    endcase

  // QUEUE RAM
  // The queues and the staged descriptors share one block RAM of 1,024 x 18.
  // Their writes never meet, because a fill takes the five cycles after a
  // grant's push and the engine hands over its next event at least eleven
  // cycles later. A queue head read goes first, and a descriptor fetch
  // waits a cycle for it.
  logic        queue_ram_wr_en, queue_ram_rd_en;
  logic [9:0]  queue_ram_wr_addr, queue_ram_rd_addr;
  logic [17:0] queue_ram_wr_data, queue_ram_rd_data;

  always_comb begin
    queue_ram_wr_en   = queue_wr_en || fill_busy;
    queue_ram_wr_addr = fill_busy ? {2'b10, staged_filled[4:0], fill_word} : {1'b0, queue_wr_addr};
    queue_ram_wr_data = fill_busy ? staged_wr_data : 18'(queue_qp);
    queue_ram_rd_en   = queue_read || fetch_busy;
    queue_ram_rd_addr = queue_read ? {1'b0, queue_rd_addr} : {2'b10, staged_head[4:0], fetch_word};
    fetch_read        = fetch_busy && !queue_read;
    fetch_starts      = !head_loaded && !fetch_busy && !fetch_arrive && staged_head != staged_filled;
    queue_rd_data     = queue_ram_rd_data[7:0];
    staged_rd_data    = queue_ram_rd_data;
  end

  // A queue head is read only while its queue holds an entry, and a push
  // then writes another word, because a QP stands at most once in a queue.
  // The entry being filled is never the head being fetched, because a
  // fetch waits for the head entry to be complete.
  engine_ram #(.WIDTH(18), .DEPTH(1024)) u_queues (
    .clk (clk), .wr_en (queue_ram_wr_en), .wr_addr (queue_ram_wr_addr),
    .wr_data (queue_ram_wr_data), .rd_en (queue_ram_rd_en), .rd_addr (queue_ram_rd_addr),
    .rd_data (queue_ram_rd_data)
  );

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && queue_wr_en && fill_busy)
      $error("scheduler: queue push of QP %0d during a descriptor fill", queue_qp);
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      staged_head   <= '0;
      staged_tail   <= '0;
      staged_filled <= '0;
      fill_busy     <= 1'b0;
      fetch_busy    <= 1'b0;
      fetch_arrive  <= 1'b0;
      head_loaded   <= 1'b0;
    end else begin
      if (desc_push)  staged_tail <= staged_tail + 1'b1;
      if (staged_pop) staged_head <= staged_head + 1'b1;

      // fill
      if (desc_push) fill_busy <= 1'b1;
      if (fill_busy) begin
        if (fill_word == 3'd4) begin
          fill_busy     <= 1'b0;
          staged_filled <= staged_filled + 1'b1;
        end
      end

      // fetch
      if (fetch_starts) fetch_busy <= 1'b1;
      if (fetch_read && fetch_word == 3'd4) fetch_busy <= 1'b0;
      fetch_arrive <= fetch_read;
      if (fetch_arrive && arrive_word == 3'd4) head_loaded <= 1'b1;
      if (staged_pop) head_loaded <= 1'b0;
    end
  end

  // word counters, read only while their fill or fetch runs
  always_ff @(posedge clk) begin
    if (fill_busy)      fill_word <= fill_word + 1'b1;
    else if (desc_push) fill_word <= '0;
    if (fetch_starts)    fetch_word <= '0;
    else if (fetch_read) fetch_word <= fetch_word + 1'b1;
  end

  always_ff @(posedge clk) begin
    arrive_word <= fetch_word;
    if (fetch_arrive)
      case (arrive_word)
        3'd0:    staged_word[17:0]  <= staged_rd_data;
        3'd1:    staged_word[35:18] <= staged_rd_data;
        3'd2:    staged_word[53:36] <= staged_rd_data;
        3'd3:    staged_word[71:54] <= staged_rd_data;
        default: staged_word[89:72] <= staged_rd_data;
      endcase
  end

  assign staged_first = '{resend: 1'b0, qp: staged_word.qp, psn: staged_word.psn,
                          msg: staged_word.msg, offset: {staged_word.packet, 10'd0},
                          len: staged_word.len, first: staged_word.first, last: staged_word.last,
                          ack_req: staged_word.ack_req, slot: {staged_word.block, staged_word.psn[3:0]}};
  assign desc_space   = 6'(staged_tail - staged_head) < 6'd32;

  // FRAME COMMIT
  typedef enum logic [2:0] {F_IDLE, F_QUEUE, F_ASK, F_WAIT, F_OFFER} commit_t;

  commit_t    commit;
  logic [2:0] run;            // round-robin resends in a row
  logic       new_ready, new_hold;
  logic       offer_txsel, offer_rrq;

  // While a staged packet is still being filled or fetched, the choice
  // waits wherever a staged packet could win it, so the interleave rule is
  // kept exactly and only the choice comes a few cycles later.
  assign new_ready = staged_head != staged_tail && new_avail && head_loaded;
  assign new_hold  = staged_head != staged_tail && new_avail && !head_loaded
                     && (run >= 3'd4 || (!cand_valid[0] && resends_none));

  assign queue_read        = commit == F_QUEUE;
  assign queue_rd_addr     = frame_kind == FR_RESEND_TIMEOUT ? {1'b1, toq_head} : {1'b0, nakq_head};
  assign queue_pop_nak     = commit == F_QUEUE && frame_kind == FR_RESEND_NAK;
  assign queue_pop_timeout = commit == F_QUEUE && frame_kind == FR_RESEND_TIMEOUT;
  assign staged_pop        = frame_done && frame_kind == FR_COMMIT;

  // A background request taken by the engine is consumed a cycle later,
  // to keep the engine's arbitration out of the pick logic. The engine is
  // busy for at least 11 cycles after it takes one, so the same candidate
  // cannot be taken twice.
  logic grant_taken, expiry_taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_taken  <= 1'b0;
      expiry_taken <= 1'b0;
    end else begin
      grant_taken  <= work_ready && !work_is_timer;
      expiry_taken <= work_ready && work_is_timer;
    end
  end

  always_comb begin
    consume    = '0;
    consume[0] = commit == F_IDLE && next_req && engine_ready && nakq_count == '0
                 && toq_count == '0 && !new_hold && !(run >= 3'd4 && new_ready)
                 && !written_valid && !holes_restart && cand_valid[0];
    consume[1] = grant_taken;
    consume[2] = expiry_taken;
  end

`ifndef SYNTHESIS
  // round-robin pick against a copy of the has-holes flags
  logic [255:0] holes_copy;

  always_ff @(posedge clk)
    if (!init_done)     holes_copy <= '0;
    else if (vec_write) holes_copy[vec_qp] <= vec_holes;

  always_ff @(posedge clk)
    if (!rst && consume[0]) begin : check_pick
      logic seen;
      qp_t  first;
      seen  = 1'b0;
      first = '0;
      for (int k = 0; k < 256; k++)
        if (!seen && holes_copy[8'(pick_from[0] + 8'(k))]) begin
          seen  = 1'b1;
          first = 8'(pick_from[0] + 8'(k));
        end
      if (!seen || first != cand_qp[0])
        $error("scheduler: round-robin pick of QP %0d from pointer %0d, first QP with holes %0s",
               cand_qp[0], pick_from[0], seen ? $sformatf("%0d", first) : "none");
    end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit      <= F_IDLE;
      run         <= '0;
      frame_valid <= 1'b0;
      offer_txsel <= 1'b0;
      offer_rrq   <= 1'b0;
    end else begin
      if (frame_valid && frame_ready) frame_valid <= 1'b0;

      case (commit)
        F_IDLE:
          if (next_req && engine_ready) begin
            if (nakq_count != '0) begin
              frame_kind <= FR_RESEND_NAK;
              commit     <= F_QUEUE;
            end else if (toq_count != '0) begin
              frame_kind <= FR_RESEND_TIMEOUT;
              commit     <= F_QUEUE;
            end else if (new_hold) begin
              commit <= F_IDLE;
            end else if (run >= 3'd4 && new_ready) begin
              frame_kind  <= FR_COMMIT;
              frame_qp    <= staged_first.qp;
              frame_psn   <= staged_first.psn;
              frame_valid <= 1'b1;
              commit      <= F_WAIT;
            end else if (written_valid || holes_restart) begin
              commit <= F_IDLE;
            end else if (cand_valid[0]) begin
              frame_kind  <= FR_RESEND_RR;
              frame_qp    <= cand_qp[0];
              frame_valid <= 1'b1;
              commit      <= F_WAIT;
            end else if (new_ready && resends_none) begin
              frame_kind  <= FR_COMMIT;
              frame_qp    <= staged_first.qp;
              frame_psn   <= staged_first.psn;
              frame_valid <= 1'b1;
              commit      <= F_WAIT;
            end
          end

        // queue head read takes one cycle
        F_QUEUE: commit <= F_ASK;

        F_ASK: begin
          frame_qp    <= queue_rd_data;
          frame_valid <= 1'b1;
          commit      <= F_WAIT;
        end

        F_WAIT:
          if (frame_done) begin
            if (frame_kind == FR_COMMIT) begin
              offer_txsel <= 1'b1;
              commit      <= F_OFFER;
            end else if (frame_ok) begin
              offer_txsel <= 1'b1;
              offer_rrq   <= 1'b1;
              commit      <= F_OFFER;
              if (frame_kind == FR_RESEND_RR) run <= run == 3'd4 ? 3'd4 : run + 1'b1;
            end else begin
              commit <= F_IDLE;
            end
          end

        F_OFFER: begin
          if (txsel_valid && txsel_ready) begin
            offer_txsel <= 1'b0;
            if (!txsel.resend && txsel.len != '0) run <= '0;
          end
          if (rrq_valid && rrq_ready) offer_rrq <= 1'b0;
          if ((!offer_txsel || txsel_ready) && (!offer_rrq || rrq_ready)) commit <= F_IDLE;
        end

        default: commit <= F_IDLE;
      endcase
    end
  end

  // OFFER
  txdesc_t offer_desc;
  logic    offer_load;

  always_comb begin
    offer_desc = frame_desc;
    if (frame_kind == FR_COMMIT) begin
      offer_desc = staged_first;
      if (!frame_ok) offer_desc.len = '0;
    end
    offer_load = commit == F_WAIT && (frame_kind == FR_COMMIT || frame_ok);
  end

  always_ff @(posedge clk) begin
    if (offer_load && frame_done) txsel <= offer_desc;
    if (offer_load && frame_done && frame_kind != FR_COMMIT) rrq_slot <= frame_desc.slot;
  end

  assign txsel_valid = offer_txsel;
  assign rrq_valid   = offer_rrq;

  // FRAME STATISTICS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sent_pulse    <= 1'b0;
      resent_pulse  <= 1'b0;
      drained_pulse <= 1'b0;
    end else begin
      sent_pulse    <= txsel_valid && txsel_ready && !txsel.resend && txsel.len != '0;
      resent_pulse  <= txsel_valid && txsel_ready && txsel.resend;
      drained_pulse <= txsel_valid && txsel_ready && !txsel.resend && txsel.len == '0;
    end
  end

  always_ff @(posedge clk)
    frame_stat_qp <= txsel.qp;

endmodule
