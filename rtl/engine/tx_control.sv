// Transmit control of one port: retransmission engine and scheduler.
module tx_control
  import slice_pkg::*;
  import engine_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0                 // every port runs the same logic
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  port_cfg_t   cfg,               // addresses and ports belong to the builder and receiver
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        us_tick,

  input  logic        ack_valid,
  output logic        ack_ready,
  input  ack_t        ack,
  input  logic        link_down,
  input  logic        retention_lost,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  wr_t         wr,
  input  logic        qpcmd_valid,
  output logic        qpcmd_ready,
  input  qpcmd_t      qpcmd,
  output logic        grant_valid,
  input  logic        grant_ready,
  output grant_t      grant,
  output logic        hev_valid,
  input  logic        hev_ready,
  output hostev_t     hev,
  output grant_count_t hev_tag,          // grants decided before the record
  input  logic        side_up,           // the port's side of the host link
  input  logic        stage_free,        // staging credit back, one packet
  input  logic [7:0]  stage_free_words,

  input  logic        new_avail,
  input  logic        next_req,
  output logic        txsel_valid,
  input  logic        txsel_ready,
  output txdesc_t     txsel,
  output logic        rrq_valid,
  input  logic        rrq_ready,
  output logic [SLOT_W-1:0] rrq_slot,

  input  logic        qpa_valid,
  output logic        qpa_ready,
  input  qpa_req_t    qpa,
  output logic        qpa_rvalid,
  output logic [31:0] qpa_rdata,

  output logic        stat_valid,
  output stat_inc_t   stat,
  output logic [10:0] free_blocks,
  output logic [15:0] events
);

  // ENGINE TO SCHEDULER
  logic         frame_valid, frame_ready, frame_ok;
  logic         frame_done;
  frame_req_t   frame_kind;
  qp_t          frame_qp;
  psn_t         frame_psn;
  txdesc_t      frame_desc;
  logic         work_valid, work_ready, work_is_timer;
  qp_t          work_qp;
  logic         vec_write, vec_holes, vec_new_ok, vec_need_block;
  qp_t          vec_qp;
  logic         timer_write, timer_run;
  qp_t          timer_qp;
  logic         debit_valid, fill_valid;
  qp_t          debit_qp, fill_qp;
  logic [LEN_W-1:0] debit_len;
  logic         nakq_push, toq_push;
  qp_t          queue_qp;
  logic         desc_push, desc_space;
  txdesc_t      desc;
  logic         timeout_stat;
  qp_t          timeout_stat_qp;
  logic         engine_ready, free_avail;
  logic [15:0]  engine_events;
  logic         sent_pulse, resent_pulse, drained_pulse;
  qp_t          frame_stat_qp;

  // ENGINE RESULTS TOWARD THE SCHEDULER
  // One register stage, because the engine's last step and the
  // scheduler's decode of a QP do not fit one cycle together.
  logic         vec_write_e, vec_holes_e, vec_new_ok_e, vec_need_block_e;
  logic         timer_write_e, timer_run_e, debit_valid_e, fill_valid_e;
  logic         nakq_push_e, toq_push_e, desc_push_e, frame_done_e, frame_ok_e;
  qp_t          vec_qp_e, timer_qp_e, debit_qp_e, fill_qp_e, queue_qp_e;
  logic [LEN_W-1:0] debit_len_e;
  txdesc_t      desc_e, frame_desc_e;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_done  <= 1'b0;
      vec_write   <= 1'b0;
      timer_write <= 1'b0;
      debit_valid <= 1'b0;
      fill_valid  <= 1'b0;
      nakq_push   <= 1'b0;
      toq_push    <= 1'b0;
      desc_push   <= 1'b0;
    end else begin
      frame_done  <= frame_done_e;
      vec_write   <= vec_write_e;
      timer_write <= timer_write_e;
      debit_valid <= debit_valid_e;
      fill_valid  <= fill_valid_e;
      nakq_push   <= nakq_push_e;
      toq_push    <= toq_push_e;
      desc_push   <= desc_push_e;
    end
  end

  always_ff @(posedge clk) begin
    vec_qp         <= vec_qp_e;
    vec_holes      <= vec_holes_e;
    vec_new_ok     <= vec_new_ok_e;
    vec_need_block <= vec_need_block_e;
    timer_qp       <= timer_qp_e;
    timer_run      <= timer_run_e;
    debit_qp       <= debit_qp_e;
    debit_len      <= debit_len_e;
    fill_qp        <= fill_qp_e;
    queue_qp       <= queue_qp_e;
    desc           <= desc_e;
    frame_ok       <= frame_ok_e;
    frame_desc     <= frame_desc_e;
  end

  // INPUTS FROM DISTANT UNITS
  // The receiver, the host link and the register block sit far from the
  // engine's rows, so each request is held in a register and its ready is
  // a register too. The engine takes one event in about ten cycles, so
  // the stage's two-cycle transfer costs no rate.
  logic       ack_held_valid, ack_held_ready, wr_held_valid, wr_held_ready;
  logic       qpcmd_held_valid, qpcmd_held_ready, qpa_held_valid, qpa_held_ready;
  ack_t       ack_held;
  wr_t        wr_held;
  qpcmd_t     qpcmd_held;
  qpa_req_t   qpa_held;

  hold_stage #(.WIDTH($bits(ack_t))) u_ack_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ack_valid),
    .in_ready  (ack_ready),
    .in_data   (ack),
    .out_valid (ack_held_valid),
    .out_ready (ack_held_ready),
    .out_data  (ack_held)
  );

  hold_stage #(.WIDTH($bits(wr_t))) u_wr_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (wr_valid),
    .in_ready  (wr_ready),
    .in_data   (wr),
    .out_valid (wr_held_valid),
    .out_ready (wr_held_ready),
    .out_data  (wr_held)
  );

  hold_stage #(.WIDTH($bits(qpcmd_t))) u_qpcmd_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (qpcmd_valid),
    .in_ready  (qpcmd_ready),
    .in_data   (qpcmd),
    .out_valid (qpcmd_held_valid),
    .out_ready (qpcmd_held_ready),
    .out_data  (qpcmd_held)
  );

  hold_stage #(.WIDTH($bits(qpa_req_t))) u_qpa_stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (qpa_valid),
    .in_ready  (qpa_ready),
    .in_data   (qpa),
    .out_valid (qpa_held_valid),
    .out_ready (qpa_held_ready),
    .out_data  (qpa_held)
  );

  // STAGING CREDIT
  // Words and descriptors of the port's staging that no decided grant
  // holds. A grant takes its share as it leaves the engine and staging gives
  // it back once the builder has taken the packet. The room flag is
  // registered from the counts after this cycle's changes, so it falls in
  // the cycle after a grant leaves, ahead of the next plan step and of the
  // scheduler's next offer.
  logic         free_held, side_up_held, stage_room, grant_leaves;
  logic [7:0]   free_words_held;
  logic [10:0]  room_words, room_words_next;
  logic [5:0]   room_grants, room_grants_next;
  grant_count_t grant_count;

  assign grant_leaves = grant_valid && grant_ready;

  always_comb begin
    room_words_next  = room_words - (grant_leaves ? 11'(staged_words(grant.len)) : 11'd0)
                                  + (free_held ? 11'(free_words_held) : 11'd0);
    room_grants_next = room_grants - 6'(grant_leaves) + 6'(free_held);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_held    <= 1'b0;
      side_up_held <= 1'b0;
      room_words   <= 11'(STAGE_WORDS);
      room_grants  <= 6'(STAGE_GRANTS);
      stage_room   <= 1'b0;
      grant_count  <= '0;
    end else begin
      free_held    <= stage_free;
      side_up_held <= side_up;
      room_words   <= room_words_next;
      room_grants  <= room_grants_next;
      stage_room   <= side_up_held && room_words_next >= 11'(1 + MAX_PAYLOAD / 8)
                      && room_grants_next != '0;
      if (grant_leaves) grant_count <= grant_count + 1'b1;
    end
  end

  always_ff @(posedge clk) free_words_held <= stage_free_words;

  // A host event leaves with the count of grants decided so far, a grant
  // still in the engine's register included, and the host link holds it
  // until staging has handed that many grants toward the host.
  assign hev_tag = grant_count + grant_count_t'(grant_valid);

  // INDIRECT ACCESS SPLIT
  // Rate and depth live in the scheduler, every other word in the engine.
  logic        qpa_to_scheduler;
  logic        engine_qpa_ready, engine_qpa_rvalid, sched_qpa_ready, sched_qpa_rvalid;
  logic [31:0] engine_qpa_rdata, sched_qpa_rdata;

  assign qpa_to_scheduler = qpa_held.unit == QPA_SCHEDULER && qpa_held.word < 4'd2;
  assign qpa_held_ready = engine_qpa_ready || sched_qpa_ready;
  assign qpa_rvalid = engine_qpa_rvalid || sched_qpa_rvalid;
  assign qpa_rdata  = sched_qpa_rvalid ? sched_qpa_rdata : engine_qpa_rdata;

  retx_engine u_engine (
    .clk             (clk),
    .rst             (rst),
    .max_retry       (cfg.max_retry),
    .ack_valid       (ack_held_valid),
    .ack_ready       (ack_held_ready),
    .ack             (ack_held),
    .link_down       (link_down),
    .retention_lost  (retention_lost),
    .wr_valid        (wr_held_valid),
    .wr_ready        (wr_held_ready),
    .wr              (wr_held),
    .qpcmd_valid     (qpcmd_held_valid),
    .qpcmd_ready     (qpcmd_held_ready),
    .qpcmd           (qpcmd_held),
    .grant_valid     (grant_valid),
    .grant_ready     (grant_ready),
    .grant           (grant),
    .hev_valid       (hev_valid),
    .hev_ready       (hev_ready),
    .hev             (hev),
    .qpa_valid       (qpa_held_valid && !qpa_to_scheduler),
    .qpa_ready       (engine_qpa_ready),
    .qpa             (qpa_held),
    .qpa_rvalid      (engine_qpa_rvalid),
    .qpa_rdata       (engine_qpa_rdata),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .frame_kind      (frame_kind),
    .frame_qp        (frame_qp),
    .frame_psn       (frame_psn),
    .frame_done      (frame_done_e),
    .frame_ok        (frame_ok_e),
    .frame_desc      (frame_desc_e),
    .work_valid      (work_valid),
    .work_ready      (work_ready),
    .work_is_timer   (work_is_timer),
    .work_qp         (work_qp),
    .vec_write       (vec_write_e),
    .vec_qp          (vec_qp_e),
    .vec_holes       (vec_holes_e),
    .vec_new_ok      (vec_new_ok_e),
    .vec_need_block  (vec_need_block_e),
    .timer_write     (timer_write_e),
    .timer_qp        (timer_qp_e),
    .timer_run       (timer_run_e),
    .debit_valid     (debit_valid_e),
    .debit_qp        (debit_qp_e),
    .debit_len       (debit_len_e),
    .fill_valid      (fill_valid_e),
    .fill_qp         (fill_qp_e),
    .nakq_push       (nakq_push_e),
    .toq_push        (toq_push_e),
    .queue_qp        (queue_qp_e),
    .desc_push       (desc_push_e),
    .desc            (desc_e),
    .desc_space      (desc_space),
    .stage_room      (stage_room),
    .timeout_stat    (timeout_stat),
    .timeout_stat_qp (timeout_stat_qp),
    .ready           (engine_ready),
    .free_avail      (free_avail),
    .free_blocks     (free_blocks),
    .events          (engine_events)
  );

  scheduler u_scheduler (
    .clk             (clk),
    .rst             (rst),
    .timeout_us      (cfg.timeout_us),
    .us_tick         (us_tick),
    .link_down       (link_down),
    .engine_ready    (engine_ready),
    .vec_write       (vec_write),
    .vec_qp          (vec_qp),
    .vec_holes       (vec_holes),
    .vec_new_ok      (vec_new_ok),
    .vec_need_block  (vec_need_block),
    .free_avail      (free_avail),
    .timer_write     (timer_write),
    .timer_qp        (timer_qp),
    .timer_run       (timer_run),
    .debit_valid     (debit_valid),
    .debit_qp        (debit_qp),
    .debit_len       (debit_len),
    .fill_valid      (fill_valid),
    .fill_qp         (fill_qp),
    .nakq_push       (nakq_push),
    .toq_push        (toq_push),
    .queue_qp        (queue_qp),
    .desc_push       (desc_push),
    .desc            (desc),
    .desc_space      (desc_space),
    .stage_room      (stage_room),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .frame_kind      (frame_kind),
    .frame_qp        (frame_qp),
    .frame_psn       (frame_psn),
    .frame_done      (frame_done),
    .frame_ok        (frame_ok),
    .frame_desc      (frame_desc),
    .work_valid      (work_valid),
    .work_ready      (work_ready),
    .work_is_timer   (work_is_timer),
    .work_qp         (work_qp),
    .new_avail       (new_avail),
    .next_req        (next_req),
    .txsel_valid     (txsel_valid),
    .txsel_ready     (txsel_ready),
    .txsel           (txsel),
    .rrq_valid       (rrq_valid),
    .rrq_ready       (rrq_ready),
    .rrq_slot        (rrq_slot),
    .qpa_valid       (qpa_held_valid && qpa_to_scheduler),
    .qpa_ready       (sched_qpa_ready),
    .qpa             (qpa_held),
    .qpa_rvalid      (sched_qpa_rvalid),
    .qpa_rdata       (sched_qpa_rdata),
    .sent_pulse      (sent_pulse),
    .resent_pulse    (resent_pulse),
    .drained_pulse   (drained_pulse),
    .frame_stat_qp   (frame_stat_qp)
  );

  // STATISTICS
  // A timeout that meets a frame count in the same cycle waits one cycle,
  // because two frames are at least 16 cycles apart.
  logic timeout_held;
  qp_t  timeout_held_qp;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stat_valid   <= 1'b0;
      timeout_held <= 1'b0;
    end else begin
      stat_valid <= sent_pulse || resent_pulse || timeout_stat || timeout_held;
      if (sent_pulse || resent_pulse) begin
        if (timeout_stat) timeout_held <= 1'b1;
      end else begin
        timeout_held <= timeout_held && timeout_stat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sent_pulse || resent_pulse) begin
      stat <= '{qp: frame_stat_qp, sent: sent_pulse, resent: resent_pulse, timeout: 1'b0};
      if (timeout_stat) timeout_held_qp <= timeout_stat_qp;
    end else if (timeout_stat || timeout_held) begin
      stat <= '{qp: timeout_held ? timeout_held_qp : timeout_stat_qp,
                sent: 1'b0, resent: 1'b0, timeout: 1'b1};
      if (timeout_held && timeout_stat) timeout_held_qp <= timeout_stat_qp;
    end
  end

  // EVENTS
  always_comb begin
    events = engine_events;
    events[EVB_FRAME_SENT]  = sent_pulse;
    events[EVB_RESEND_SENT] = resent_pulse;
    events[EVB_DRAINED]     = drained_pulse;
  end

endmodule
