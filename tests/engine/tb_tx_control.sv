// Bring-up testbench of tx_control with a small lossy receiver.
`timescale 1ns / 1ps

module tb_tx_control;
  import slice_pkg::*;

  // CLOCK, RESET, MICROSECOND TICK
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic us_tick = 1'b0;
  int   cycle = 0;

  always #5.555 clk = !clk;

  always @(posedge clk) begin
    cycle   <= cycle + 1;
    us_tick <= (cycle % 90) == 89;
  end

  // DUT
  port_cfg_t cfg;
  logic      ack_valid, ack_ready;
  ack_t      ack;
  logic      link_down = 1'b0, retention_lost = 1'b0;
  logic      wr_valid = 1'b0, wr_ready;
  wr_t       wr;
  logic      qpcmd_valid = 1'b0, qpcmd_ready;
  qpcmd_t    qpcmd;
  logic      grant_valid, grant_ready;
  grant_t    grant;
  logic      hev_valid, hev_ready;
  hostev_t   hev;
  grant_count_t hev_tag;
  logic      side_up = 1'b1;
  logic      stage_free = 1'b0;
  logic [7:0] stage_free_words = '0;
  logic      new_avail, next_req;
  logic      txsel_valid, txsel_ready;
  txdesc_t   txsel;
  logic      rrq_valid, rrq_ready;
  logic [SLOT_W-1:0] rrq_slot;
  logic      qpa_valid = 1'b0, qpa_ready, qpa_rvalid;
  qpa_req_t  qpa;
  logic [31:0] qpa_rdata;
  logic      stat_valid;
  stat_inc_t stat;
  logic [10:0] free_blocks;
  logic [15:0] events;

  tx_control #(.PORT(0)) dut (.*);

  initial begin
    cfg = '0;
    cfg.enable     = 1'b1;
    cfg.timeout_us = 16'd40;
    cfg.max_retry  = 4'd3;
  end

  // CHECKS
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  // EVENT BUS
  int ecc_fixed = 0, ecc_fatal = 0;

  always @(posedge clk) begin
    if (events[12]) ecc_fixed++;
    if (events[13]) ecc_fatal++;
  end

  // FIRST-RESEND QUEUE PUSHES
  int nak_pushes [256];
  int rounds_by_nak = 0;

  always @(posedge clk) begin
    if (dut.nakq_push) nak_pushes[dut.queue_qp]++;
    if (events[10]) rounds_by_nak++;
  end

  // RESEND REQUESTS BY QP
  int resend_requests [256];

  always @(posedge clk)
    if (dut.frame_valid && dut.frame_ready && dut.frame_kind != engine_pkg::FR_COMMIT)
      resend_requests[dut.frame_qp]++;

  // EXPIRIES BY QP
  int expiries [256];
  int expiry_cycle [256];

  always @(posedge clk)
    if (stat_valid && stat.timeout) begin
      expiries[stat.qp]++;
      expiry_cycle[stat.qp] = cycle;
    end

  // ROUND-ROBIN LOOKUPS
  // The pointer follows every round-robin request, hit or miss, and is
  // back at QP 0 after a core reset. While a case watches, each request
  // must name the first QP from the pointer that the case counts as having
  // holes, and no lookup may miss.
  int rr_pointer = 0;
  int rr_misses = 0;
  bit rr_watch = 1'b0;
  int rr_holes [256];

  always @(posedge clk) begin
    if (rst) begin
      rr_pointer = 0;
    end else if (dut.frame_valid && dut.frame_ready && dut.frame_kind == engine_pkg::FR_RESEND_RR) begin
      if (rr_watch) begin
        int first_with_holes;
        first_with_holes = -1;
        for (int k = 0; k < 256 && first_with_holes < 0; k++)
          if (rr_holes[(rr_pointer + k) % 256] > 0) first_with_holes = (rr_pointer + k) % 256;
        if (int'(dut.frame_qp) != first_with_holes)
          fail($sformatf("round-robin pick of QP %0d from pointer %0d, %0s", dut.frame_qp, rr_pointer,
                         first_with_holes < 0 ? "no QP has holes"
                                              : $sformatf("first QP with holes %0d", first_with_holes)));
      end
      rr_pointer = (int'(dut.frame_qp) + 1) % 256;
    end

    if (dut.frame_done && dut.frame_kind == engine_pkg::FR_RESEND_RR && !dut.frame_ok) begin
      rr_misses++;
      if (rr_watch) fail($sformatf("round-robin lookup of QP %0d found no hole", dut.frame_qp));
    end

    if (rr_watch && txsel_valid && txsel_ready && txsel.resend) rr_holes[txsel.qp]--;
  end

  // EVENT CYCLES
  // Every event holds the engine from READ_A to WRITE_B for the cycles
  // that the engine note gives, from the lanes it streams and the groups
  // it walks. An acknowledgment that leaves base walks no group.
  int  event_cycles, event_lanes, event_groups;
  bit  event_running = 1'b0, event_waited;
  int  longest [string];

  always @(posedge clk) begin
    if (dut.u_engine.step == dut.u_engine.S_READ_A) begin
      event_running = 1'b1;
      event_cycles  = 0;
      event_lanes   = 0;
      event_groups  = 0;
      event_waited  = 1'b0;
    end
    if (event_running) begin
      event_cycles++;
      if (dut.u_engine.lane_issue && !dut.u_engine.lane_issue_mark) event_lanes++;
      if (dut.u_engine.walk_step && dut.u_engine.walk_left != '0) event_groups++;
      if (dut.u_engine.step == dut.u_engine.S_DRAIN || dut.u_engine.step == dut.u_engine.S_WALK)
        event_waited = 1'b1;
      if (dut.u_engine.step == dut.u_engine.S_WRITE_B) begin
        int    expected;
        string name;
        name = dut.u_engine.kind.name();
        if (dut.u_engine.kind == dut.u_engine.K_RESEND)
          expected = dut.u_engine.hole_found ? 23 + event_lanes : event_lanes == 0 ? 16 : 20 + event_lanes;
        else if (event_lanes != 0 || event_groups != 0)
          expected = 15 + (event_lanes > event_groups ? event_lanes : event_groups);
        else
          expected = event_waited ? 12 : 11;
        if (event_cycles != expected)
          fail($sformatf("%s event of QP %0d took %0d cycles with %0d lanes and %0d groups, expected %0d",
                         name, dut.u_engine.qp, event_cycles, event_lanes, event_groups, expected));
        if (dut.u_engine.kind == dut.u_engine.K_ACK && !dut.u_engine.advance && event_groups != 0)
          fail($sformatf("acknowledgment of QP %0d walked %0d groups without moving base",
                         dut.u_engine.qp, event_groups));
        if (!longest.exists(name) || longest[name] < event_cycles) longest[name] = event_cycles;
        event_running = 1'b0;
      end
    end
  end

  // GRANTS AND DEBITS
  // No grant is taken while a debit is on its way to the token bucket.
  always @(posedge clk)
    if (dut.work_valid && dut.work_ready && !dut.work_is_timer
        && (dut.u_scheduler.debit_valid || dut.u_scheduler.debit_pending || dut.u_scheduler.debit_running))
      fail($sformatf("grant of QP %0d taken while a debit is pending", dut.work_qp));

  // HOST SIDE
  // Every grant is staged a little later, in grant order. A QP marked for
  // it posts a one-byte message again a credit round trip after each
  // WR_CREDIT.
  bit   repost [256];
  int   repost_delay = 504;
  int   wr_due [$], wr_qp [$];
  int staged = 0;
  int granted_count = 0;
  int completions [256];
  int credits [256];
  int qp_errors [256];
  int port_down_events = 0;
  int port_up_events = 0;
  int closed [256];
  int closed_psn [256];
  int overflows [256];

  assign hev_ready   = 1'b1;
  assign new_avail   = staged > 0;

  always @(posedge clk) begin
    if (grant_valid && grant_ready) begin
      granted_count++;
      fork
        begin
          repeat (40) @(posedge clk);
          staged++;
        end
      join_none
    end
    if (hev_valid && hev_ready) begin
      case (hev.ltype)
        LT_COMPLETION: completions[hev.qp] += int'(hev.count);
        LT_WR_CREDIT: begin
          credits[hev.qp] += int'(hev.count);
          if (repost[hev.qp]) begin
            wr_due.push_back(cycle + repost_delay);
            wr_qp.push_back(int'(hev.qp));
          end
        end
        LT_EVENT: begin
          if (hev.code == EV_QP_ERROR) qp_errors[hev.qp]++;
          if (hev.code == EV_PORT_DOWN) port_down_events++;
          if (hev.code == EV_PORT_UP)   port_up_events++;
          if (hev.code == EV_QP_CLOSED) begin
            closed[hev.qp]++;
            closed_psn[hev.qp] = int'(hev.count);
          end
          if (hev.code == EV_WR_OVERFLOW) overflows[hev.qp]++;
        end
        default: fail("unknown host event");
      endcase
    end
  end

  // STAGING CREDIT AND GRANT ORDER
  // Staging gives back the words of each packet that the builder takes, in
  // grant order. The bench keeps its own count of the room and fails a
  // grant that does not fit or that leaves long after the side went down.
  // Host events are released as the host link releases them, once as many
  // grants have left as their tag says, and a WR_CREDIT must then follow
  // the grant of its message's last packet. The grant stage stalls now and
  // then, so records can leave the engine ahead of their grant.
  int   staged_sizes [$];
  int   free_queue [$];
  int   room_words = STAGE_WORDS, room_grants = STAGE_GRANTS;
  int   least_words = STAGE_WORDS, least_grants = STAGE_GRANTS;
  int   side_down_for = 0;
  int   message_length [256][int];
  int   messages_granted [256], credits_released [256];
  grant_count_t grants_out = '0;
  grant_count_t record_tag [$];
  hostev_t      record_held [$];

  function automatic bit released(grant_count_t tag);
    grant_count_t passed;
    passed = grants_out - tag;
    return !passed[GRANT_COUNT_W-1];
  endfunction


  always @(posedge clk) begin
    side_down_for <= side_up ? 0 : side_down_for + 1;
    if (grant_valid && grant_ready) begin
      int words;
      words = int'(staged_words(grant.len));
      if (room_words < 1 + MAX_PAYLOAD / 8 || room_grants < 1)
        fail($sformatf("grant of %0d bytes with %0d words and %0d descriptors of room",
                       grant.len, room_words, room_grants));
      if (side_down_for > 24) fail("grant while the side is down");
      room_words  -= words;
      room_grants -= 1;
      if (room_words < least_words) least_words = room_words;
      if (room_grants < least_grants) least_grants = room_grants;
      staged_sizes.push_back(words);
      grants_out <= grants_out + 1'b1;
      if (message_length[grant.qp].exists(grant.msg)
          && int'(grant.offset) + int'(grant.len) == message_length[grant.qp][grant.msg])
        messages_granted[grant.qp]++;
    end
    if (hev_valid && hev_ready) begin
      record_tag.push_back(hev_tag);
      record_held.push_back(hev);
    end
    while (record_held.size() > 0 && released(record_tag[0])) begin
      hostev_t r;
      r = record_held.pop_front();
      void'(record_tag.pop_front());
      if (r.ltype == LT_WR_CREDIT) begin
        credits_released[r.qp] += int'(r.count);
        if (credits_released[r.qp] > messages_granted[r.qp])
          fail($sformatf("WR_CREDIT of QP %0d released ahead of its last grant", r.qp));
      end
    end
  end

  // one packet back per cycle at most, the cycle after the builder took it
  always @(negedge clk) begin
    stage_free       = 1'b0;
    stage_free_words = '0;
    if (free_queue.size() > 0) begin
      stage_free       = 1'b1;
      stage_free_words = 8'(free_queue[0]);
    end
  end

  always @(posedge clk)
    if (stage_free) begin
      void'(free_queue.pop_front());
      room_words  += int'(stage_free_words);
      room_grants += 1;
    end

  task automatic builder_took();
    if (staged_sizes.size() == 0) fail("builder took a packet that was never granted");
    else free_queue.push_back(staged_sizes.pop_front());
  endtask

  // BUILDER AND RETENTION
  // Every committed frame holds the wire for a while before the next one.
  int   wire_busy = 0;
  bit   sent [256][int];
  int   slot_of [256][int];
  int   resends [256][int];
  int   resend_count = 0, new_count = 0, drained_count = 0;
  bit   drop_once [256][int];
  bit   got [256][int];
  int   high_of [256];
  int   start_of [256];

  bit   hold_wire = 1'b0;
  bit   quiet [256];

  // The window-full flag may go either way when base moves between grant
  // and wire, so ACK_REQ is checked exactly only on a QP whose base moves
  // by acknowledgments that the test hands it while its window is full.
  bit   check_flags [256];
  int   model_base [256];
  int   window_of [256];
  int   plain_fills = 0;
  int   resend_log [256][$];
  int   frame_order [$];         // QP, resend flag and PSN of every frame
  int   frame_gap = 60;

  // In the minimum-frame case one committed frame may wait behind the one
  // on the wire, as in the builder and the MAC.
  bit   overlap = 1'b0;
  bit   frame_waiting = 1'b0;
  int   frames_started = 0, staged_gaps = 0;

  assign next_req = (overlap ? !frame_waiting : wire_busy == 0) && !hold_wire;

  // The peer of a merged QP keeps one owed acknowledgment per QP and
  // builds it when its wire takes it.
  bit   merged [256];
  bit   owed [256];
  int   owed_fifo [$];

  // HANDSHAKE STALLS
  // The builder takes a frame and the retention side its slot read on
  // readies of their own, so each is held low now and then, apart from the
  // other, and a resend's two offers can be taken in different cycles. The
  // grant stage stalls the same way.
  logic [15:0] stall_bits = 16'hACE1;

  always @(posedge clk)
    stall_bits <= {stall_bits[14:0], stall_bits[15] ^ stall_bits[13] ^ stall_bits[12] ^ stall_bits[10]};

  assign txsel_ready = stall_bits[1:0] != 2'b00;
  assign rrq_ready   = stall_bits[5:4] != 2'b00;
  assign grant_ready = stall_bits[9:8] != 2'b00;

  int slot_reads [$];
  int resend_slots [$];

  // each slot read pairs with one resend frame, in order
  always @(posedge clk) begin
    if (rrq_valid && rrq_ready) begin
      if (resend_slots.size() > 0) begin
        if (resend_slots.pop_front() != int'(rrq_slot)) fail("slot read differs from frame slot");
      end else begin
        slot_reads.push_back(int'(rrq_slot));
      end
    end
    if (txsel_valid && txsel_ready && txsel.resend) begin
      if (slot_reads.size() > 0) begin
        if (slot_reads.pop_front() != int'(txsel.slot)) fail("slot read differs from frame slot");
      end else begin
        resend_slots.push_back(int'(txsel.slot));
      end
    end
    if (slot_reads.size() > 1 || resend_slots.size() > 1)
      fail("a slot read and its resend frame stand more than one offer apart");
  end

  // ACKNOWLEDGMENTS
  ack_t ack_queue [$];
  int   ack_due [$];

  function automatic ack_t make_ack(int q);
    ack_t a;
    int   cum;
    cum = start_of[q];
    while (got[q].exists(cum)) cum++;
    a = '0;
    a.qp     = 8'(q);
    a.cum    = 24'(cum);
    a.high   = 24'(high_of[q]);
    for (int p = cum; p < cum + 256; p++)
      if (got[q].exists(p)) a.bitmap[p % 256] = 1'b1;
    for (int p = cum; p <= high_of[q]; p++)
      if (!got[q].exists(p)) a.nak = 1'b1;
    return a;
  endfunction

  always @(posedge clk) begin
    bit started;
    started = 1'b0;
    if (wire_busy > 0) begin
      wire_busy <= wire_busy - 1;
    end else if (frame_waiting) begin
      frame_waiting = 1'b0;
      started = 1'b1;
      wire_busy <= frame_gap - 1 + frames_started % 2;
      frames_started++;
    end
    if (txsel_valid && txsel_ready) begin
      int q, p;
      q = int'(txsel.qp);
      p = int'(txsel.psn);
      if (p < start_of[q] - (1 << 23)) p += 1 << 24;
      if (!txsel.resend && txsel.len == '0) begin
        drained_count++;
        staged--;
        builder_took();
      end else begin
        if (overlap) frame_waiting = 1'b1;
        else         wire_busy <= frame_gap;
        frame_order.push_back((q << 25) | (int'(txsel.resend) << 24) | int'(txsel.psn));
        if (txsel.resend) begin
          resend_count++;
          if (!sent[q].exists(p)) fail($sformatf("resend of unsent PSN %0d", p));
          else if (slot_of[q][p] != int'(txsel.slot)) fail($sformatf("resend slot moved for PSN %0d", p));
          if (!txsel.ack_req) fail("resend without ACK_REQ");
          if (!resends[q].exists(p)) resends[q][p] = 0;
          resends[q][p]++;
          resend_log[q].push_back(int'(txsel.psn));
        end else begin
          new_count++;
          staged--;
          builder_took();
          if (sent[q].exists(p)) fail($sformatf("PSN %0d sent twice as new", p));
          sent[q][p]    = 1'b1;
          slot_of[q][p] = int'(txsel.slot);
          if (check_flags[q]) begin
            bit fills, wanted;
            fills  = ((int'(txsel.psn) + 1 - model_base[q]) & 'hFFFFFF) == window_of[q];
            wanted = txsel.last || txsel.psn[3:0] == 4'hF || fills;
            if (txsel.ack_req != wanted)
              fail($sformatf("QP %0d PSN %h ACK_REQ %b, base %h window %0d last %b",
                             q, txsel.psn, txsel.ack_req, 24'(model_base[q]), window_of[q], txsel.last));
            if (fills && !txsel.last && txsel.psn[3:0] != 4'hF) plain_fills++;
          end
        end
        if (drop_once[q].exists(p) && drop_once[q][p]) begin
          drop_once[q][p] = 1'b0;
        end else begin
          got[q][p] = 1'b1;
          if (p > high_of[q]) high_of[q] = p;
          if (txsel.ack_req && !quiet[q] && merged[q]) begin
            if (!owed[q]) owed_fifo.push_back(q);
            owed[q] = 1'b1;
          end else if (txsel.ack_req && !quiet[q]) begin
            ack_queue.push_back(make_ack(q));
            ack_due.push_back(cycle + 200);
          end
        end
      end
    end
    if (overlap && wire_busy == 0 && !started && staged > 0) staged_gaps++;
  end

  // The taken acknowledgment leaves the queue at the next falling edge, so
  // that the inputs never change in the same step as the clock edge that
  // samples them.
  logic ack_taken = 1'b0;
  int   acks_taken [256];
  int   ack_cycle [256];

  always @(posedge clk) begin
    ack_taken <= ack_valid && ack_ready;
    if (ack_valid && ack_ready) begin
      acks_taken[ack.qp]++;
      ack_cycle[ack.qp] = cycle;
    end
  end

  always @(negedge clk) begin
    if (ack_taken) begin
      void'(ack_queue.pop_front());
      void'(ack_due.pop_front());
    end
  end

  always_comb begin
    ack_valid = ack_queue.size() > 0 && ack_due[0] <= cycle;
    ack = ack_queue.size() > 0 ? ack_queue[0] : '0;
  end

  // DRIVERS
  // Requests are raised and their ready sampled mid-cycle, away from the
  // clock edge.
  task automatic command(int q, logic [7:0] code, int start, int window);
    @(negedge clk);
    qpcmd_valid = 1'b1;
    qpcmd       = '{qp: 8'(q), cmd: code, start_psn: 24'(start), window: 8'(window)};
    #1;
    while (!qpcmd_ready) begin @(negedge clk); #1; end
    @(posedge clk); #1;
    qpcmd_valid = 1'b0;
    if (code == QPC_OPEN) begin
      start_of[q] = start;
      high_of[q]  = start - 1;
      sent[q].delete();
      slot_of[q].delete();
      resends[q].delete();
      got[q].delete();
    end
  endtask

  task automatic post(int q, int msg, int length);
    message_length[q][msg] = length;
    @(negedge clk);
    wr_valid = 1'b1;
    wr       = '{qp: 8'(q), msg: 16'(msg), length: 24'(length)};
    #1;
    while (!wr_ready) begin @(negedge clk); #1; end
    @(posedge clk); #1;
    wr_valid = 1'b0;
  endtask

  task automatic access(int unit, int q, int word, logic write, logic [31:0] data,
                        output logic [31:0] value);
    @(negedge clk);
    qpa_valid = 1'b1;
    qpa       = '{unit: 2'(unit), qp: 8'(q), word: 4'(word), write: write, wdata: data};
    #1;
    while (!qpa_ready) begin @(negedge clk); #1; end
    @(posedge clk); #1;
    qpa_valid = 1'b0;
    value = '0;
    if (!write) begin
      do @(negedge clk); while (!qpa_rvalid);
      value = qpa_rdata;
    end
  endtask

  task automatic read_word(int unit, int q, int word, output logic [31:0] value);
    access(unit, q, word, 1'b0, '0, value);
  endtask

  task automatic write_word(int unit, int q, int word, logic [31:0] value);
    logic [31:0] unused;
    access(unit, q, word, 1'b1, value, unused);
  endtask

  task automatic inject(int q, int cum, int high, logic nak, int missing [$]);
    ack_t a;
    a = '0;
    a.qp   = 8'(q);
    a.cum  = 24'(cum);
    a.high = 24'(high);
    a.nak  = nak;
    for (int p = cum + 1; p <= high; p++) a.bitmap[p % 256] = 1'b1;
    foreach (missing[i]) a.bitmap[missing[i] % 256] = 1'b0;
    ack_queue.push_back(a);
    ack_due.push_back(cycle);
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sent(int q, int count, string name);
    int since;
    since = cycle;
    while (sent[q].num() < count && cycle - since < 40000) settle(10);
    if (sent[q].num() != count) fail($sformatf("%s: %0d of %0d packets sent", name, sent[q].num(), count));
  endtask

  task automatic wait_resends(int q, int count);
    int since;
    since = cycle;
    while (resend_log[q].size() < count && cycle - since < 5000) settle(10);
  endtask

  function automatic string psn_list(int list [$]);
    string text;
    text = "";
    foreach (list[i])
      if (i < 12) text = {text, $sformatf(" %h", 24'(list[i]))};
    if (list.size() > 12) text = {text, $sformatf(" and %0d more", list.size() - 12)};
    return text;
  endfunction

  function automatic string frame_list(int list [$]);
    string text;
    text = "";
    foreach (list[i]) text = {text, $sformatf(" %0d%s%h", list[i] >> 25, list[i][24] ? ":R" : ":N", 24'(list[i]))};
    return text;
  endfunction

  task automatic check_log(int q, int expected [$], string name);
    bit same;
    same = resend_log[q].size() == expected.size();
    foreach (expected[i])
      if (same && resend_log[q][i] != (expected[i] & 'hFFFFFF)) same = 1'b0;
    if (!same) fail($sformatf("%s: resent%s, expected%s", name, psn_list(resend_log[q]), psn_list(expected)));
  endtask

  // One message on a quiet QP. Each step waits for the window to fill,
  // checks that it holds, and acknowledges the given number of packets.
  task automatic window_fill(int q, int start, int window, int steps [$]);
    string name;
    int    total, out_count, fills_before;
    name = $sformatf("window_fill QP %0d", q);
    total = window;
    foreach (steps[i]) total += steps[i];
    fills_before = plain_fills;

    quiet[q]       = 1'b1;
    check_flags[q] = 1'b1;
    model_base[q]  = start;
    window_of[q]   = window;
    command(q, QPC_OPEN, start, window);
    post(q, 1, total * 1024);

    out_count = window;
    foreach (steps[i]) begin
      wait_sent(q, out_count, name);
      settle(300);
      if (sent[q].num() != out_count) fail($sformatf("%s: %0d packets out with window %0d", name, sent[q].num(), window));
      model_base[q] += steps[i];
      inject(q, model_base[q], model_base[q] - 1, 1'b0, '{});
      out_count += steps[i];
    end
    wait_sent(q, total, name);
    settle(300);
    inject(q, start + total, start + total - 1, 1'b0, '{});
    settle(500);
    check_flags[q] = 1'b0;
    if (completions[q] != 1) fail($sformatf("%s: %0d completions", name, completions[q]));
    if (plain_fills == fills_before) fail($sformatf("%s: no packet filled the window on its own", name));
  endtask

  // A quiet QP sends count packets and gets one NAK that leaves exactly the
  // given holes, the first of them as its cumulative PSN. The holes go out
  // once each in PSN order, a repeated NAK resends nothing, and a NAK over
  // packets sent after the round's resends opens a round that resends them
  // all again.
  task automatic holes_by_nak(int q, int start, int window, int count, int holes [$]);
    string name;
    int    last, missing [$], twice [$];
    name = $sformatf("holes_by_nak QP %0d", q);
    last = start + count - 1;
    missing = holes[1:$];
    twice = {holes, holes};

    quiet[q] = 1'b1;
    command(q, QPC_OPEN, start, window);
    post(q, 1, count * 1024);
    wait_sent(q, count, name);
    settle(300);
    resend_log[q].delete();

    inject(q, holes[0], last, 1'b1, missing);
    wait_resends(q, holes.size());
    settle(1500);
    check_log(q, holes, {name, ", first round"});

    inject(q, holes[0], last, 1'b1, missing);
    settle(1500);
    check_log(q, holes, {name, ", repeated NAK"});

    post(q, 2, 2 * 1024);
    wait_sent(q, count + 2, name);
    inject(q, holes[0], last + 2, 1'b1, missing);
    wait_resends(q, 2 * holes.size());
    settle(1500);
    check_log(q, twice, {name, ", second round"});

    inject(q, last + 3, last + 2, 1'b0, '{});
    settle(500);
    if (completions[q] != 2) fail($sformatf("%s: %0d completions", name, completions[q]));
  endtask

  // Engine word 3 is the highest SACKed PSN, which an expiry leaves as it is.
  task automatic check_word3(int q, int expected, string name);
    logic [31:0] value;
    read_word(0, q, 3, value);
    if (value != 32'(expected & 'hFFFFFF))
      fail($sformatf("%s: word 3 %h, expected %h", name, value[23:0], 24'(expected)));
  endtask

  // A plain acknowledgment that leaves holes has them resent once each
  // before any expiry. Every expiry then opens a round that resends them
  // once more, in PSN order. With every PSN in holes no acknowledgment is
  // given, and only the expiries resend.
  task automatic holes_by_timer(int q, int start, int count, int holes [$]);
    string name;
    int    last, since, high, missing [$], early [$], once [$], twice [$];
    name = $sformatf("holes_by_timer QP %0d", q);
    last = start + count - 1;
    high = holes.size() < count ? last : start;
    missing = holes[1:$];
    if (holes.size() < count) early = holes;
    once = {early, holes};
    twice = {once, holes};

    quiet[q] = 1'b1;
    command(q, QPC_OPEN, start, 64);
    post(q, 1, count * 1024);
    wait_sent(q, count, name);
    resend_log[q].delete();
    expiries[q] = 0;
    if (holes.size() < count) inject(q, holes[0], last, 1'b0, missing);
    settle(300);
    check_word3(q, high, {name, ", before the first expiry"});

    since = cycle;
    while (expiries[q] < 1 && cycle - since < 10000) settle(1);
    if (expiries[q] != 1) fail($sformatf("%s: %0d expiries", name, expiries[q]));
    check_log(q, early, {name, ", before the first expiry"});
    wait_resends(q, once.size());
    settle(1000);
    check_log(q, once, {name, ", first expiry"});
    check_word3(q, high, {name, ", first expiry"});

    while (expiries[q] < 2 && cycle - since < 20000) settle(1);
    if (expiries[q] != 2) fail($sformatf("%s: %0d expiries", name, expiries[q]));
    check_log(q, once, {name, ", before the second expiry"});
    wait_resends(q, twice.size());
    settle(1000);
    check_log(q, twice, {name, ", second expiry"});
    check_word3(q, high, {name, ", second expiry"});

    inject(q, last + 1, last, 1'b0, '{});
    settle(500);
    check_word3(q, last + 1, {name, ", all acknowledged"});
    if (completions[q] != 1) fail($sformatf("%s: %0d completions", name, completions[q]));
  endtask

  // A QP with holes at start + 2, 4 and 6 and, with a miss, its
  // neighbour with one hole at start + 2 queue their NAKs while the wire is
  // held. The neighbour is already the round-robin candidate when the NAK
  // queue takes its only hole, so its has-holes flag clears and the search
  // drops it and starts again from the pointer. Every hole must go out
  // ahead of the new packets staged for a third QP, also when the frames
  // on the wire are short.
  task automatic rr_order(int q, int fresh, bit with_miss, int gap, string name);
    int expected [$], neighbour;
    neighbour = q + 1;
    for (int k = q; k <= fresh; k++) begin
      quiet[k] = 1'b1;
      command(k, QPC_OPEN, 16 * k, 64);
    end
    post(q, 1, 8 * 1024);
    if (with_miss) post(neighbour, 1, 8 * 1024);
    wait_sent(q, 8, name);
    if (with_miss) wait_sent(neighbour, 8, name);
    settle(300);
    hold_wire = 1'b1;
    settle(100);
    if (with_miss) begin
      inject(neighbour, 16 * neighbour + 2, 16 * neighbour + 7, 1'b1, '{});
      settle(300);
      if (!dut.u_scheduler.cand_valid[0] || dut.u_scheduler.cand_qp[0] != 8'(neighbour))
        fail($sformatf("%s: QP %0d is not the round-robin candidate", name, neighbour));
      expected.push_back((neighbour << 25) | (1 << 24) | (16 * neighbour + 2));
    end
    inject(q, 16 * q + 2, 16 * q + 7, 1'b1, '{16 * q + 4, 16 * q + 6});
    for (int k = 2; k < 7; k += 2) expected.push_back((q << 25) | (1 << 24) | (16 * q + k));
    for (int k = 0; k < 3; k++) expected.push_back((fresh << 25) | (16 * fresh + k));
    post(fresh, 1, 3 * 1024);
    settle(400);
    frame_order.delete();
    frame_gap = gap;
    hold_wire = 1'b0;
    wait_sent(fresh, 3, name);
    settle(300);
    frame_gap = 60;
    if (frame_order != expected) begin
      string text;
      text = "";
      foreach (frame_order[i]) text = {text, $sformatf(" %0d%s%h", frame_order[i] >> 25,
                                       frame_order[i][24] ? ":R" : ":N", 24'(frame_order[i]))};
      fail($sformatf("%s: frames%s", name, text));
    end
    inject(q, 16 * q + 8, 16 * q + 7, 1'b0, '{});
    if (with_miss) inject(neighbour, 16 * neighbour + 8, 16 * neighbour + 7, 1'b0, '{});
    inject(fresh, 16 * fresh + 3, 16 * fresh + 2, 1'b0, '{});
    settle(500);
    for (int k = q; k <= fresh; k++)
      if ((with_miss || k != neighbour) && completions[k] != 1)
        fail($sformatf("%s: QP %0d has %0d completions", name, k, completions[k]));
  endtask

  // Four quiet QPs from first send one, three, one and three packets, get
  // no acknowledgment and all expire while the wire is held. The timeout
  // queue resends the first PSN of each, which takes the last hole of the
  // first and third QPs. The other two then share the round-robin resends
  // from the pointer, and no lookup may miss. No acknowledgment or other
  // event comes meanwhile, so no pick races an event.
  task automatic rr_no_stale_pick(int first, string name);
    int counts [4] = '{1, 3, 1, 3};
    int by_expiry [$], expected [$], holes [256];
    int pointer, since, misses_before;

    for (int k = 0; k < 4; k++) begin
      quiet[first + k] = 1'b1;
      command(first + k, QPC_OPEN, 16 * (first + k), 64);
    end
    for (int k = 0; k < 4; k++) post(first + k, 1, counts[k] * 1024);
    for (int k = 0; k < 4; k++) wait_sent(first + k, counts[k], name);

    // all four rounds open before the first resend
    hold_wire = 1'b1;
    for (int k = 0; k < 4; k++) begin
      expiries[first + k] = 0;
      resend_log[first + k].delete();
    end
    since = cycle;
    for (int k = 0; k < 4; k++)
      while (expiries[first + k] == 0 && cycle - since < 90 * (cfg.timeout_us + 10)) settle(1);
    settle(300);
    for (int k = 0; k < 4; k++)
      if (expiries[first + k] != 1)
        fail($sformatf("%s: QP %0d has %0d expiries", name, first + k, expiries[first + k]));

    // expected frames
    for (int k = 0; k < 4; k++) by_expiry.push_back(first + k);
    by_expiry.sort() with (expiry_cycle[item]);
    foreach (by_expiry[i]) expected.push_back((by_expiry[i] << 25) | (1 << 24) | (16 * by_expiry[i]));
    foreach (holes[q]) holes[q] = 0;
    for (int k = 0; k < 4; k++) holes[first + k] = counts[k] - 1;
    pointer = rr_pointer;
    for (int n = 0; n < 4; n++) begin
      int q;
      q = pointer;
      while (holes[q] == 0) q = (q + 1) % 256;
      expected.push_back((q << 25) | (1 << 24) | (16 * q + counts[q - first] - holes[q]));
      holes[q]--;
      pointer = (q + 1) % 256;
    end

    // resends
    foreach (rr_holes[q]) rr_holes[q] = 0;
    for (int k = 0; k < 4; k++) rr_holes[first + k] = counts[k];
    misses_before = rr_misses;
    frame_order.delete();
    rr_watch  = 1'b1;
    hold_wire = 1'b0;
    for (int k = 0; k < 4; k++) wait_resends(first + k, counts[k]);
    settle(1000);
    rr_watch = 1'b0;
    if (frame_order != expected)
      fail($sformatf("%s: frames%s, expected%s", name, frame_list(frame_order), frame_list(expected)));
    $display("%s: %0d round-robin lookups missed", name, rr_misses - misses_before);

    for (int k = 0; k < 4; k++) begin
      int next;
      next = 16 * (first + k) + counts[k];
      inject(first + k, next, next - 1, 1'b0, '{});
    end
    settle(500);
    for (int k = 0; k < 4; k++)
      if (completions[first + k] != 1)
        fail($sformatf("%s: QP %0d has %0d completions", name, first + k, completions[first + k]));
  endtask

  // One-byte one-packet messages on count QPs, each posted again a credit
  // round trip after its WR_CREDIT. Frames take 60 and 61 cycles in turn
  // (84 byte times), and the peer acknowledges by the receiver rules, one
  // acknowledgment per 82 cycles (114 byte times) at most. Over 100 us the
  // port must send at least 1.47 frames per microsecond, and the wire
  // must never be idle while a packet is staged.
  bit running_min = 1'b0;

  task automatic min_frames(int first, int count, int round_trip, string name);
    int msg [256];
    int frames_before, gaps_before, since;
    repost_delay = round_trip;
    for (int q = first; q < first + count; q++) begin
      command(q, QPC_OPEN, 16 * q, 240);
      merged[q] = 1'b1;
      repost[q] = 1'b1;
      msg[q] = 0;
      for (int k = 0; k < 2; k++) begin
        wr_due.push_back(cycle);
        wr_qp.push_back(q);
      end
    end
    overlap = 1'b1;
    running_min = 1'b1;
    fork
      // host
      while (running_min || wr_due.size() > 0) begin
        if (wr_due.size() > 0 && wr_due[0] <= cycle) begin
          int q;
          q = wr_qp.pop_front();
          void'(wr_due.pop_front());
          post(q, msg[q], 1);
          msg[q]++;
        end else begin
          settle(1);
        end
      end
      // peer
      while (running_min || owed_fifo.size() > 0) begin
        if (owed_fifo.size() > 0) begin
          int q;
          q = owed_fifo.pop_front();
          owed[q] = 1'b0;
          ack_queue.push_back(make_ack(q));
          ack_due.push_back(cycle + 91);
          settle(82);
        end else begin
          settle(1);
        end
      end
    join_none
    settle(90 * 30);
    frames_before = frames_started;
    gaps_before = staged_gaps;
    settle(90 * 100);
    if (frames_started - frames_before < 147)
      fail($sformatf("%s: %0d frames in 100 us", name, frames_started - frames_before));
    if (staged_gaps != gaps_before)
      fail($sformatf("%s: wire idle for %0d cycles with a packet staged", name, staged_gaps - gaps_before));
    $display("%s: %0d frames in 100 us, %0d idle cycles with a packet staged", name,
             frames_started - frames_before, staged_gaps - gaps_before);

    for (int q = first; q < first + count; q++) repost[q] = 1'b0;
    running_min = 1'b0;
    since = cycle;
    for (int q = first; q < first + count; q++)
      while (completions[q] < msg[q] && cycle - since < 20000) settle(10);
    settle(200);
    for (int q = first; q < first + count; q++) begin
      if (completions[q] != msg[q])
        fail($sformatf("%s: QP %0d has %0d completions of %0d", name, q, completions[q], msg[q]));
      merged[q] = 1'b0;
    end
    overlap = 1'b0;
  endtask

  // A QP is opened, given one message and reset once that many of its
  // packets are granted.
  task automatic reset_after_grants(int q, int start, int window, int length, int grants);
    int earlier;
    command(q, QPC_OPEN, start, window);
    post(q, 1, length);
    earlier = granted_count;
    while (granted_count < earlier + grants) settle(1);
    command(q, QPC_RESET, 0, 0);
  endtask

  // One message on each of several quiet QPs with window 2, so that one PSN
  // stays out after each acknowledgment. In every round each QP gets an
  // acknowledgment that moves base by one and restarts its deadline, the
  // first at a chosen phase of the microsecond tick and the others a few
  // cycles apart, and each expiry that follows must come no earlier than
  // timeout_us after the cycle in which the engine took the QP's
  // acknowledgment. The QPs are spread over the timer scan, so that some
  // deadline is visited soon after it falls due. The expiries' resends end
  // before the next round.
  task automatic timer_phases(int qps [$], int phases, string name);
    int base [$], taken [$], acks [$];
    int least, early, since;
    least = 1 << 30;
    early = 0;
    foreach (qps[i]) begin
      quiet[qps[i]] = 1'b1;
      base.push_back(16 * qps[i]);
      command(qps[i], QPC_OPEN, base[i], 2);
      post(qps[i], 1, (phases + 2) * 1024);
    end
    foreach (qps[i]) wait_sent(qps[i], 2, name);

    for (int phase = 0; phase < phases; phase++) begin
      while (cycle % 90 != phase) settle(1);
      acks.delete();
      foreach (qps[i]) begin
        expiries[qps[i]] = 0;
        acks.push_back(acks_taken[qps[i]]);
        base[i]++;
        inject(qps[i], base[i], base[i] - 1, 1'b0, '{});
      end
      taken.delete();
      foreach (qps[i]) begin
        while (acks_taken[qps[i]] == acks[i]) settle(1);
        taken.push_back(ack_cycle[qps[i]]);
      end

      since = cycle;
      foreach (qps[i]) begin
        int q;
        q = qps[i];
        while (expiries[q] == 0 && cycle - since < 90 * (cfg.timeout_us + 10)) settle(1);
        if (expiries[q] == 0) begin
          fail($sformatf("%s: no expiry of QP %0d within %0d us of its acknowledgment", name, q,
                         cfg.timeout_us + 10));
          continue;
        end
        if (expiry_cycle[q] - taken[i] < least) least = expiry_cycle[q] - taken[i];
        if (expiry_cycle[q] - taken[i] < 90 * cfg.timeout_us) begin
          early++;
          if (early <= 3)
            fail($sformatf("%s: QP %0d expired %0d cycles after its acknowledgment at tick phase %0d, less than %0d us",
                           name, q, expiry_cycle[q] - taken[i], taken[i] % 90, cfg.timeout_us));
        end
      end
      settle(1500);
    end

    $display("%s: %0d of %0d expiries early, the earliest %0d cycles after its acknowledgment", name, early,
             phases * qps.size(), least);
    foreach (qps[i]) inject(qps[i], 16 * qps[i] + phases + 2, 16 * qps[i] + phases + 1, 1'b0, '{});
    settle(1000);
    foreach (qps[i])
      if (completions[qps[i]] != 1) fail($sformatf("%s: QP %0d has %0d completions", name, qps[i], completions[qps[i]]));
  endtask

  // A NAK whose cumulative and highest PSNs both lie before base merges
  // nothing and leaves base and the highest SACKed PSN where they are. The
  // QP is neither queued nor resent, and stays OPEN.
  task automatic stale_nak(int q, int cum, int high, int base, string name);
    logic [31:0] value;
    int          pushes, requests;
    pushes   = nak_pushes[q];
    requests = resend_requests[q];
    resend_log[q].delete();

    inject(q, cum, high, 1'b1, '{});
    settle(3000);

    read_word(0, q, 0, value);
    if (value[1:0] != QPS_OPEN) fail($sformatf("%s: state %0d", name, value[1:0]));
    read_word(0, q, 1, value);
    if (value != 32'(base & 'hFFFFFF)) fail($sformatf("%s: base %h, expected %h", name, value[23:0], 24'(base)));
    check_word3(q, base, name);
    if (nak_pushes[q] != pushes) fail($sformatf("%s: %0d NAK queue pushes", name, nak_pushes[q] - pushes));
    if (resend_requests[q] != requests)
      fail($sformatf("%s: %0d resend requests", name, resend_requests[q] - requests));
    check_log(q, '{}, name);
  endtask

  // A quiet QP has base 16 past its start with eight PSNs still out and no
  // round open, and gets a NAK reordered behind that acknowledgment. It is
  // then reset and opened again 256 PSNs after its old next PSN, and gets
  // a NAK of its old life and one just before the new start.
  task automatic stale_nak_below_base(int q, int start, string name);
    int base, old_next, since, closed_before;
    quiet[q] = 1'b1;
    command(q, QPC_OPEN, start, 64);
    post(q, 1, 24 * 1024);
    wait_sent(q, 24, name);
    settle(300);
    base = start + 16;
    inject(q, base, base - 1, 1'b0, '{});
    settle(300);
    check_word3(q, base, {name, ", before the NAK"});
    stale_nak(q, base - 8, base - 4, base, {name, ", reordered NAK"});

    // next life
    closed_before = closed[q];
    command(q, QPC_RESET, 0, 0);
    since = cycle;
    while (closed[q] == closed_before && cycle - since < 2000) settle(1);
    old_next = start + 24;
    if (closed[q] != closed_before + 1 || closed_psn[q] != (old_next & 'hFFFFFF))
      fail($sformatf("%s: %0d closed events, next PSN %h", name, closed[q] - closed_before, closed_psn[q]));

    start = old_next + 256;
    command(q, QPC_OPEN, start, 64);
    post(q, 2, 8 * 1024);
    wait_sent(q, 8, name);
    settle(300);
    check_word3(q, start, {name, ", new life"});
    stale_nak(q, old_next - 16, old_next - 6, start, {name, ", NAK of the old life"});
    stale_nak(q, start - 8, start - 4, start, {name, ", NAK just before the new start"});

    inject(q, start + 8, start + 7, 1'b0, '{});
    settle(500);
    if (completions[q] != 1) fail($sformatf("%s: %0d completions", name, completions[q]));
  endtask

  // UNCORRECTABLE WORDS IN LOOKUPS AND COMMITS
  // Every event that saw an uncorrectable word is logged by kind, lookup
  // class and QP at its update, and every answer to a frame request by
  // QP, so a case can tell which event read the planted error.
  string fatal_log [$];
  string wire_log [$];
  int    lookup_hits [256], lookup_misses [256], commits_answered [256];

  always @(posedge clk) begin
    if (txsel_valid && txsel_ready && (txsel.resend || txsel.len != '0))
      wire_log.push_back($sformatf("%0d:%s%h", txsel.qp, txsel.resend ? "R" : "N", txsel.psn));
    if (dut.u_engine.update && dut.u_engine.fatal_seen) begin
      string text;
      text = dut.u_engine.kind.name();
      if (dut.u_engine.kind == dut.u_engine.K_RESEND)
        text = {text, " ", dut.u_engine.frame_class.name()};
      fatal_log.push_back($sformatf("%s of QP %0d", text, dut.u_engine.qp));
    end
    if (dut.frame_done) begin
      if (dut.frame_kind == engine_pkg::FR_COMMIT) commits_answered[dut.frame_qp]++;
      else if (dut.frame_ok)                       lookup_hits[dut.frame_qp]++;
      else                                         lookup_misses[dut.frame_qp]++;
    end
  end

  // The word RAM keeps 512 words per bank, so a word address gives the
  // bank and its index. Lane l of QP q is word 4q + l, context A of QP q
  // word 1024 + q and context B word 1280 + q.
  task automatic flip_bit(int address, int position);
    int index;
    index = address % 512;
    case (address / 512)
      0: dut.u_engine.u_words.g_banked.g_bank[0].mem[index][position]
           = !dut.u_engine.u_words.g_banked.g_bank[0].mem[index][position];
      1: dut.u_engine.u_words.g_banked.g_bank[1].mem[index][position]
           = !dut.u_engine.u_words.g_banked.g_bank[1].mem[index][position];
      default: dut.u_engine.u_words.g_banked.g_bank[2].mem[index][position]
                 = !dut.u_engine.u_words.g_banked.g_bank[2].mem[index][position];
    endcase
  endtask

  // Two flipped bits in the low code of one word. In context A they are
  // base bit 20 and a check bit, which leaves every low byte and the state
  // as they were. In context B they are a mark bit and a bit of the
  // granted packet count. In a lane they are the acknowledged bit of the
  // given bitmap index and a check bit.
  localparam int WORD_A = 0, WORD_B = 1, WORD_LANE = 2;

  task automatic plant_fatal(int q, int word, int index);
    @(negedge clk);
    case (word)
      WORD_A: begin
        flip_bit(1024 + q, 20);
        flip_bit(1024 + q, 64);
      end
      WORD_B: begin
        flip_bit(1280 + q, 3);
        flip_bit(1280 + q, 40);
      end
      default: begin
        flip_bit(4 * q + index / 64, index % 64);
        flip_bit(4 * q + index / 64, 67);
      end
    endcase
  endtask

  function automatic string word_name(int word);
    return word == WORD_A ? "context A" : word == WORD_B ? "context B" : "bitmap lane";
  endfunction

  // Checks common to both cases. The planted word must be read by exactly
  // one event, the expected one, and the QP must end in ERROR with one
  // QP_ERROR. Another QP's packets, staged behind the damaged event, must
  // be the only frames on the wire afterwards.
  task automatic check_fatal(int q, int other, string expected, int fatal_before, int log_before,
                             string name);
    string frames [$];
    logic [31:0] value;
    string seen;
    seen = "";
    for (int i = log_before; i < fatal_log.size(); i++) begin
      if (i > log_before) seen = {seen, ", "};
      seen = {seen, fatal_log[i]};
    end
    if (fatal_log.size() != log_before + 1 || fatal_log[log_before] != expected)
      fail($sformatf("%s: uncorrectable word seen by %0s, expected by the %s",
                     name, seen == "" ? "no event" : seen, expected));
    if (ecc_fatal != fatal_before + 1)
      fail($sformatf("%s: %0d uncorrectable-word pulses", name, ecc_fatal - fatal_before));
    if (qp_errors[q] != 1) fail($sformatf("%s: %0d QP errors on QP %0d", name, qp_errors[q], q));
    read_word(0, q, 0, value);
    settle(2);
    if (value[1:0] != QPS_ERROR) fail($sformatf("%s: QP %0d in state %0d", name, q, value[1:0]));

    for (int k = 0; k < 3; k++) frames.push_back($sformatf("%0d:N%h", other, 24'(16 * other + k)));
    if (wire_log != frames) begin
      string text, wanted;
      text   = "";
      wanted = "";
      foreach (wire_log[i]) text = {text, " ", wire_log[i]};
      foreach (frames[i]) wanted = {wanted, " ", frames[i]};
      fail($sformatf("%s: frames%s, expected%s", name, text, wanted));
    end
    if (completions[other] != 1)
      fail($sformatf("%s: QP %0d has %0d completions", name, other, completions[other]));
  endtask

  // The wire is held once the quiet QP has sent, and another QP stages
  // three packets behind it.
  task automatic hold_and_stage(int q, int other, string name);
    int since, earlier;
    hold_wire = 1'b1;
    if (expiries[q] != 0) fail($sformatf("%s: QP %0d expired before the wire was held", name, q));
    settle(100);

    command(other, QPC_OPEN, 16 * other, 64);
    earlier = granted_count;
    post(other, 1, 3 * 1024);
    since = cycle;
    while (granted_count < earlier + 3 && cycle - since < 3000) settle(1);
    if (granted_count != earlier + 3) fail($sformatf("%s: %0d packets of QP %0d granted", name, granted_count - earlier, other));
  endtask

  // A quiet QP with eight packets out has a hole at start + 2, found by a
  // NAK first resend, a timeout first resend (which finds start) or a
  // round-robin resend after a plain acknowledgment. The wire is held
  // while the lookup is set up and another QP stages three packets. Two
  // bits of the given word are then flipped, and the lookup that the held
  // wire let through must find no hole, send nothing and leave the QP in
  // ERROR, with the other QP's packets next on the wire.
  task automatic fatal_lookup(int q, int other, engine_pkg::frame_req_t lookup, int word, string name);
    int start, hole, since, fatal_before, log_before, requests_before;
    start = 16 * q;
    hole  = lookup == engine_pkg::FR_RESEND_TIMEOUT ? start : start + 2;
    name  = $sformatf("%s (%s lookup, %s)", name, lookup.name(), word_name(word));
    cfg.timeout_us = lookup == engine_pkg::FR_RESEND_TIMEOUT ? 16'd40 : 16'd2000;
    fatal_before   = ecc_fatal;
    log_before     = fatal_log.size();

    quiet[q] = 1'b1;
    command(q, QPC_OPEN, start, 64);
    post(q, 1, 8 * 1024);
    wait_sent(q, 8, name);
    hold_and_stage(q, other, name);

    // lookup set-up
    since = cycle;
    case (lookup)
      engine_pkg::FR_RESEND_NAK: begin
        inject(q, start + 2, start + 7, 1'b1, '{start + 4});
        while (nak_pushes[q] == 0 && cycle - since < 2000) settle(1);
        if (nak_pushes[q] != 1) fail($sformatf("%s: %0d NAK queue pushes", name, nak_pushes[q]));
      end
      engine_pkg::FR_RESEND_TIMEOUT: begin
        while (expiries[q] == 0 && cycle - since < 90 * 50) settle(1);
        if (expiries[q] != 1) fail($sformatf("%s: %0d expiries", name, expiries[q]));
      end
      default: begin
        inject(q, start + 2, start + 7, 1'b0, '{start + 4});
        while (!(dut.u_scheduler.cand_valid[0] && dut.u_scheduler.cand_qp[0] == 8'(q)) && cycle - since < 2000)
          settle(1);
      end
    endcase
    settle(50);
    if (dut.u_scheduler.nakq_count != 9'(lookup == engine_pkg::FR_RESEND_NAK)
        || dut.u_scheduler.toq_count != 9'(lookup == engine_pkg::FR_RESEND_TIMEOUT))
      fail($sformatf("%s: %0d NAK and %0d timeout queue entries", name, dut.u_scheduler.nakq_count,
                     dut.u_scheduler.toq_count));
    if (lookup == engine_pkg::FR_RESEND_RR
        && !(dut.u_scheduler.cand_valid[0] && dut.u_scheduler.cand_qp[0] == 8'(q)))
      fail($sformatf("%s: QP %0d is not the round-robin candidate", name, q));

    // damaged word, then the lookup
    requests_before = resend_requests[q];
    plant_fatal(q, word, hole % 256);
    resend_log[q].delete();
    wire_log.delete();
    hold_wire = 1'b0;
    wait_sent(other, 3, name);
    settle(1000);

    check_fatal(q, other, $sformatf("K_RESEND %s of QP %0d", lookup.name(), q), fatal_before, log_before, name);
    if (resend_requests[q] != requests_before + 1)
      fail($sformatf("%s: %0d lookups of QP %0d", name, resend_requests[q] - requests_before, q));
    if (lookup_hits[q] != 0 || lookup_misses[q] != 1)
      fail($sformatf("%s: lookups of QP %0d answered with %0d hits and %0d misses", name, q,
                     lookup_hits[q], lookup_misses[q]));
    if (resend_log[q].size() != 0)
      fail($sformatf("%s: QP %0d resent%s after an uncorrectable word", name, q, psn_list(resend_log[q])));
  endtask

  // A quiet QP has two packets staged behind a held wire and another QP
  // three. The first commit of the QP reads a context word with two
  // flipped bits, so both its packets must be drained and the other QP's
  // packets sent.
  task automatic fatal_commit(int q, int other, int word, string name);
    int since, earlier, drained_before, fatal_before, log_before;
    name = $sformatf("%s (%s)", name, word_name(word));
    cfg.timeout_us = 16'd2000;
    fatal_before   = ecc_fatal;
    log_before     = fatal_log.size();
    hold_wire = 1'b1;
    settle(100);

    quiet[q] = 1'b1;
    command(q, QPC_OPEN, 16 * q, 64);
    command(other, QPC_OPEN, 16 * other, 64);
    earlier = granted_count;
    post(q, 1, 2 * 1024);
    since = cycle;
    while (granted_count < earlier + 2 && cycle - since < 3000) settle(1);
    post(other, 1, 3 * 1024);
    while (granted_count < earlier + 5 && cycle - since < 3000) settle(1);
    if (granted_count != earlier + 5) fail($sformatf("%s: %0d packets granted", name, granted_count - earlier));
    settle(200);

    drained_before = drained_count;
    plant_fatal(q, word, 0);
    wire_log.delete();
    hold_wire = 1'b0;
    wait_sent(other, 3, name);
    settle(1000);

    check_fatal(q, other, $sformatf("K_COMMIT of QP %0d", q), fatal_before, log_before, name);
    if (sent[q].num() != 0) fail($sformatf("%s: %0d packets of QP %0d on the wire", name, sent[q].num(), q));
    if (drained_count != drained_before + 2 || commits_answered[q] != 2)
      fail($sformatf("%s: %0d drained, %0d commits of QP %0d answered", name, drained_count - drained_before,
                     commits_answered[q], q));
    if (staged != 0) fail($sformatf("%s: %0d packets left in staging", name, staged));
  endtask

  // A quiet QP sends messages of 16, 16 and 4 packets from the head of a
  // group, the third posted once the first has left its work-request
  // entry, and another QP stages three packets behind the held wire. Two
  // bits of the given word are then flipped, and a plain acknowledgment of
  // the first 32 PSNs, which releases two whole groups and both their
  // messages, is the only event to read them. With a damaged context word
  // it must free no block and report no completion. A damaged lane alone
  // is decoded beside the walk, so that acknowledgment frees and completes
  // what an undamaged one would. The QP ends in ERROR either way and keeps
  // the blocks it still holds.
  task automatic fatal_ack(int q, int other, int word, string name);
    int start, since, fatal_before, log_before, free_before, acks_before, freed, messages;
    int freed_seen;
    name = $sformatf("%s (%s)", name, word_name(word));
    cfg.timeout_us = 16'd2000;
    fatal_before   = ecc_fatal;
    log_before     = fatal_log.size();
    freed          = word == WORD_LANE ? 2 : 0;
    messages       = word == WORD_LANE ? 2 : 0;

    // The start has PSN bit 20 set, so the base of a damaged context A,
    // which has that bit flipped, still lies before the cumulative PSN and
    // the acknowledgment moves base as an undamaged one would.
    start = 'h100000 + 16 * q;
    quiet[q] = 1'b1;
    command(q, QPC_OPEN, start, 64);
    post(q, 1, 16 * 1024);
    post(q, 2, 16 * 1024);
    since = cycle;
    while (credits[q] == 0 && cycle - since < 3000) settle(1);
    post(q, 3, 4 * 1024);
    wait_sent(q, 36, name);
    hold_and_stage(q, other, name);
    settle(200);

    // damaged word, then the acknowledgment
    free_before = int'(free_blocks);
    acks_before = acks_taken[q];
    plant_fatal(q, word, (start + 33) % 256);
    wire_log.delete();
    inject(q, start + 32, start + 31, 1'b0, '{});
    since = cycle;
    while (acks_taken[q] == acks_before && cycle - since < 2000) settle(1);
    settle(100);
    if (acks_taken[q] != acks_before + 1)
      fail($sformatf("%s: %0d acknowledgments of QP %0d taken", name, acks_taken[q] - acks_before, q));
    freed_seen = int'(free_blocks) - free_before;
    if (freed_seen != freed)
      fail($sformatf("%s: %0d blocks freed by the acknowledgment, expected %0d", name, freed_seen, freed));
    if (completions[q] != messages)
      fail($sformatf("%s: QP %0d has %0d completions, expected %0d", name, q, completions[q], messages));

    // the other QP's block comes back with its own acknowledgment
    hold_wire = 1'b0;
    wait_sent(other, 3, name);
    settle(1000);
    check_fatal(q, other, $sformatf("K_ACK of QP %0d", q), fatal_before, log_before, name);
    if (completions[q] != messages)
      fail($sformatf("%s: QP %0d has %0d completions at the end, expected %0d", name, q, completions[q], messages));
    if (int'(free_blocks) != free_before + freed + 1)
      fail($sformatf("%s: %0d free blocks, expected %0d", name, free_blocks, free_before + freed + 1));
    $display("%s: %0d blocks freed by the acknowledgment, %0d completions", name, freed_seen, completions[q]);
  endtask

  // TESTS
  logic [31:0] word;
  int          start_cycle;

  initial begin
    if ($test$plusargs("trace")) $dumpfile("tb.vcd");

    // PLANTED READ-DURING-WRITE
    // One read of the word that the reset sweep is writing must stop the
    // run at the RAM check.
    if ($test$plusargs("plant_collision")) begin
      settle(5);
      rst <= 1'b0;
      settle(100);
      @(negedge clk);
      force dut.u_engine.ram_rd_en   = 1'b1;
      force dut.u_engine.ram_rd_addr = dut.u_engine.ram_wr_addr;
      @(negedge clk);
      release dut.u_engine.ram_rd_en;
      release dut.u_engine.ram_rd_addr;
      settle(10);
      $display("FAIL planted read-during-write not caught");
      $finish;
    end

    for (int q = 0; q < 256; q++) begin
      completions[q] = 0; credits[q] = 0; qp_errors[q] = 0; high_of[q] = -1; start_of[q] = 0;
      closed[q] = 0; closed_psn[q] = 0; overflows[q] = 0; nak_pushes[q] = 0; quiet[q] = 1'b0;
      check_flags[q] = 1'b0; model_base[q] = 0; window_of[q] = 0; expiries[q] = 0;
      acks_taken[q] = 0;
    end
    // A block RAM can hold anything after configuration, and the reset
    // sweep must clear whatever the engine reads before writing.
    for (int q = 0; q < 256; q++) dut.u_engine.u_counts.mem[q] = 12'($urandom);
    settle(5);
    rst <= 1'b0;
    settle(1700);
    if (free_blocks != 11'd1008) fail($sformatf("free blocks %0d after reset", free_blocks));

    // SMOKE
    // Five packets, the third lost once and recovered by a NAK.
    command(3, QPC_OPEN, 100, 16);
    drop_once[3][102] = 1'b1;
    post(3, 7, 5000);
    settle(3000);
    if (new_count != 5) fail($sformatf("smoke: %0d new frames", new_count));
    if (!resends[3].exists(102)) fail("smoke: PSN 102 not resent");
    if (completions[3] != 1) fail($sformatf("smoke: %0d completions", completions[3]));
    if (credits[3] != 1) fail($sformatf("smoke: %0d credits", credits[3]));
    read_word(0, 3, 1, word);
    if (word != 32'd105) fail($sformatf("smoke: base %0d", word));
    read_word(0, 3, 2, word);
    if (word != 32'd105) fail($sformatf("smoke: next %0d", word));
    if (free_blocks != 11'd1008) fail($sformatf("smoke: free blocks %0d", free_blocks));
    $display("smoke done: new %0d resent %0d", new_count, resend_count);

    // TAIL LOSS
    // The last packet is lost, so only the timer can recover it.
    drop_once[3][107] = 1'b1;
    post(3, 8, 3000);
    settle(12000);
    if (!resends[3].exists(107)) fail("tail_loss: PSN 107 not resent");
    if (completions[3] != 2) fail($sformatf("tail_loss: %0d completions", completions[3]));
    read_word(0, 3, 0, word);
    if (word[1:0] != QPS_OPEN) fail($sformatf("tail_loss: state %0d", word[1:0]));
    $display("tail_loss done: resent %0d", resend_count);

    // PSN WRAP
    // The window crosses a multiple of 256 and of 2^24, and the lost PSNs
    // sit on both sides of the bitmap's wrap.
    command(5, QPC_OPEN, 24'hFFFFFA, 32);
    drop_once[5]['hFFFFFE] = 1'b1;
    drop_once[5]['h1000002] = 1'b1;
    post(5, 1, 20000);
    settle(20000);
    if (completions[5] != 1) fail($sformatf("wrap: %0d completions", completions[5]));
    $display("wrap done: resent %0d", resend_count);

    // WINDOW AND SEVERAL QPS
    for (int q = 10; q < 14; q++) command(q, QPC_OPEN, 1000 * q, 4);
    for (int q = 10; q < 14; q++) begin
      post(q, 1, 10000);
      post(q, 2, 700);
    end
    drop_once[11][11003] = 1'b1;
    drop_once[12][12005] = 1'b1;
    settle(40000);
    for (int q = 10; q < 14; q++)
      if (completions[q] != 2) fail($sformatf("window: QP %0d has %0d completions", q, completions[q]));
    $display("window done: new %0d resent %0d", new_count, resend_count);

    // RATE LIMIT
    // 4 bytes per microsecond with a 2 KB bucket: eight 1 KB packets need
    // about 1.5 ms after the first two.
    write_word(1, 20, 0, 32'd1024);
    write_word(1, 20, 1, 32'd2048);
    read_word(1, 20, 0, word);
    if (word != 32'd1024) fail($sformatf("rate: read back %0d", word));
    command(20, QPC_OPEN, 5, 240);
    start_cycle = cycle;
    post(20, 1, 8192);
    while (completions[20] == 0 && cycle - start_cycle < 200000) settle(100);
    if (completions[20] != 1) fail($sformatf("rate: %0d completions", completions[20]));
    if (cycle - start_cycle < 110000 || cycle - start_cycle > 140000)
      fail($sformatf("rate: message took %0d cycles", cycle - start_cycle));
    $display("rate done: %0d cycles", cycle - start_cycle);

    // CLOSE
    // The QP drains its message and closes with its next PSN.
    command(40, QPC_OPEN, 7000, 16);
    post(40, 1, 3000);
    settle(300);
    command(40, QPC_CLOSE, 0, 0);
    settle(4000);
    if (completions[40] != 1) fail($sformatf("close: %0d completions", completions[40]));
    if (closed[40] != 1 || closed_psn[40] != 7003)
      fail($sformatf("close: %0d closed events, next PSN %0d", closed[40], closed_psn[40]));
    read_word(0, 40, 0, word);
    if (word[1:0] != QPS_RESET) fail($sformatf("close: state %0d", word[1:0]));
    $display("close done");

    // WORK-REQUEST OVERFLOW
    command(41, QPC_OPEN, 0, 2);
    post(41, 1, 50000);
    post(41, 2, 50000);
    post(41, 3, 50000);
    settle(200);
    if (overflows[41] != 1) fail($sformatf("wr_overflow: %0d overflow events", overflows[41]));
    read_word(1, 41, 2, word);
    if (word != 32'd2) fail($sformatf("wr_overflow: %0d entries in use", word));

    // RESET WITH STAGED PACKETS
    // Packets granted before the reset are drained, its blocks come back,
    // and the reset is answered with the next PSN.
    command(41, QPC_RESET, 0, 0);
    reset_after_grants(42, 0, 64, 60000, 6);
    settle(3000);
    if (closed[41] != 1) fail($sformatf("reset: %0d closed events", closed[41]));
    if (closed[42] != 1) fail($sformatf("reset: %0d closed events on QP 42", closed[42]));
    if (drained_count == 0) fail("reset: nothing drained");
    if (free_blocks != 11'd1008) fail($sformatf("reset: free blocks %0d", free_blocks));
    if (staged != 0) fail($sformatf("reset: %0d packets left in staging", staged));
    $display("reset done: drained %0d", drained_count);

    // NAK QUEUE RULE
    // QP 60 acknowledges nothing on its own, and the test hands it NAKs.
    // The wire is held between steps, so a hole stays unmarked while a NAK
    // is taken. Only the NAK that starts the round and the one that raises
    // the highest SACKed PSN over the unmarked PSN 10 may queue the QP.
    quiet[60] = 1'b1;
    command(60, QPC_OPEN, 0, 64);
    post(60, 1, 20 * 1024);
    while (sent[60].num() < 20) settle(10);
    start_cycle = rounds_by_nak;
    hold_wire = 1'b1;
    settle(100);
    inject(60, 2, 9, 1'b1, '{5});
    settle(300);
    if (nak_pushes[60] != 1) fail($sformatf("nak_rule: %0d pushes after the first NAK", nak_pushes[60]));
    hold_wire = 1'b0;
    while (!resends[60].exists(2)) settle(1);
    hold_wire = 1'b1;
    inject(60, 2, 9, 1'b1, '{5});
    settle(300);
    if (nak_pushes[60] != 1) fail($sformatf("nak_rule: %0d pushes after a repeated NAK", nak_pushes[60]));
    inject(60, 2, 14, 1'b1, '{5, 10});
    settle(300);
    if (nak_pushes[60] != 2) fail($sformatf("nak_rule: %0d pushes after a raising NAK", nak_pushes[60]));
    hold_wire = 1'b0;
    while (!resends[60].exists(5)) settle(1);
    hold_wire = 1'b1;
    inject(60, 2, 16, 1'b1, '{5, 10});
    settle(300);
    if (nak_pushes[60] != 2) fail($sformatf("nak_rule: %0d pushes after a NAK over received PSNs", nak_pushes[60]));
    if (rounds_by_nak != start_cycle + 1) fail($sformatf("nak_rule: %0d rounds", rounds_by_nak - start_cycle));
    hold_wire = 1'b0;
    while (!resends[60].exists(10)) settle(1);
    inject(60, 20, 19, 1'b0, '{});
    settle(500);
    if (completions[60] != 1) fail($sformatf("nak_rule: %0d completions", completions[60]));
    $display("nak_rule done: pushes %0d", nak_pushes[60]);

    // QP_CLOSED WITH THE NEXT PSN
    // A RESET and a drained CLOSE report the full 24-bit next PSN, here
    // above 2^16 and across the PSN wrap.
    command(43, QPC_OPEN, 24'hABCDE0, 16);
    post(43, 1, 3 * 1024);
    while (sent[43].num() < 3) settle(10);
    settle(500);
    command(43, QPC_RESET, 0, 0);
    settle(100);
    if (closed[43] != 1 || closed_psn[43] != 24'hABCDE3)
      fail($sformatf("closed: %0d events, next PSN %h after RESET", closed[43], closed_psn[43]));
    // The CLOSE comes once the first packet is out, so the QP drains
    // the packets already granted, through the timer when the last of them
    // carries no ACK_REQ.
    command(44, QPC_OPEN, 24'hFFFFFF, 16);
    post(44, 1, 3 * 1024);
    while (sent[44].num() < 1) settle(1);
    command(44, QPC_CLOSE, 0, 0);
    settle(12000);
    if (closed[44] != 1 || closed_psn[44] != (24'hFFFFFF + sent[44].num()) % (1 << 24))
      fail($sformatf("closed: %0d events, next PSN %h after CLOSE", closed[44], closed_psn[44]));
    $display("closed: CLOSE after %0d packets, next PSN %h", sent[44].num(), closed_psn[44]);
    $display("closed done");

    // REOPENED TWICE WITH PACKETS STAGED
    // Three packets are granted and staged while the wire is held. RESET,
    // OPEN, RESET, OPEN at the same start PSN must still drain exactly
    // those three, and the new life sends its own packets from PSN 100.
    hold_wire = 1'b1;
    command(45, QPC_OPEN, 100, 16);
    post(45, 1, 3 * 1024);
    start_cycle = drained_count;
    settle(400);
    command(45, QPC_RESET, 0, 0);
    command(45, QPC_OPEN, 100, 16);
    command(45, QPC_RESET, 0, 0);
    command(45, QPC_OPEN, 100, 16);
    post(45, 2, 2 * 1024);
    settle(400);
    hold_wire = 1'b0;
    settle(3000);
    if (drained_count != start_cycle + 3) fail($sformatf("reopen: %0d drained", drained_count - start_cycle));
    if (sent[45].num() != 2 || !sent[45].exists(100) || !sent[45].exists(101))
      fail($sformatf("reopen: %0d new packets in the new life", sent[45].num()));
    if (completions[45] != 1) fail($sformatf("reopen: %0d completions", completions[45]));
    if (staged != 0) fail($sformatf("reopen: %0d packets left in staging", staged));
    $display("reopen done");

    // SEC-DED
    // One flipped bit in QP 3's context is corrected and scrubbed. So is
    // one in the resent bitmap's lane 1, which the next packet, PSN 108,
    // brings into [base, next). One in lane 2 stays until the window
    // reaches index 128, and is then corrected once. Two flipped bits send
    // QP 13 to ERROR.
    dut.u_engine.u_words.g_banked.g_bank[2].mem[3][5] = !dut.u_engine.u_words.g_banked.g_bank[2].mem[3][5];
    read_word(0, 3, 1, word);
    if (word != 32'd108) fail($sformatf("ecc: base %0d after one flipped bit", word));
    read_word(0, 3, 1, word);
    if (ecc_fixed != 1) fail($sformatf("ecc: %0d corrections", ecc_fixed));
    dut.u_engine.u_words.g_banked.g_bank[0].mem[4 * 3 + 1][100] = !dut.u_engine.u_words.g_banked.g_bank[0].mem[4 * 3 + 1][100];
    dut.u_engine.u_words.g_banked.g_bank[0].mem[4 * 3 + 2][100] = !dut.u_engine.u_words.g_banked.g_bank[0].mem[4 * 3 + 2][100];
    post(3, 9, 1000);
    settle(1500);
    if (ecc_fixed != 2) fail($sformatf("ecc: %0d corrections after a flipped bitmap bit", ecc_fixed));
    post(3, 10, 21 * 1024);
    start_cycle = cycle;
    while (completions[3] < 4 && cycle - start_cycle < 20000) settle(10);
    settle(300);
    if (ecc_fixed != 3) fail($sformatf("ecc: %0d corrections once the window reached lane 2", ecc_fixed));
    read_word(0, 3, 1, word);
    if (word != 32'd130 || completions[3] != 4) fail($sformatf("ecc: base %0d, %0d completions", word, completions[3]));
    dut.u_engine.u_words.g_banked.g_bank[2].mem[13][7] = !dut.u_engine.u_words.g_banked.g_bank[2].mem[13][7];
    dut.u_engine.u_words.g_banked.g_bank[2].mem[13][30] = !dut.u_engine.u_words.g_banked.g_bank[2].mem[13][30];
    read_word(0, 13, 0, word);
    settle(20);
    if (ecc_fatal != 1) fail($sformatf("ecc: %0d uncorrectable words", ecc_fatal));
    if (qp_errors[13] != 1) fail($sformatf("ecc: %0d QP errors on QP 13", qp_errors[13]));
    read_word(0, 13, 0, word);
    if (word[1:0] != QPS_ERROR) fail($sformatf("ecc: state %0d", word[1:0]));
    $display("ecc done");

    // WINDOW FILL
    // The timer is pushed far out, so only the acknowledgments given here
    // move base. Windows of 1 to 240, with the grant pointer passing a
    // multiple of 256 and the PSN passing 2^24.
    cfg.timeout_us = 16'd2000;
    window_fill(70, 24'hFFFFFD, 1, '{1, 1, 1, 1, 1});
    window_fill(71, 250, 5, '{1, 4, 2, 5, 3});
    window_fill(72, 24'hFFFFF6, 17, '{16, 1, 17, 9});
    window_fill(73, 24'hFFFF40, 100, '{37, 100, 63});
    window_fill(74, 1000, 240, '{239, 1, 120});
    if (free_blocks != 11'd1008) fail($sformatf("window_fill: free blocks %0d", free_blocks));
    $display("window_fill done: %0d packets filled the window alone", plain_fills);

    // HOLES AT BITMAP INDEX 255 AND 0
    holes_by_nak(80, 24'hFFFFF0, 64, 32, '{'hFFFFFF, 'h1000000});
    holes_by_nak(81, 'h114, 240, 238, '{'h114, 'h150, 'h1FF, 'h200});
    holes_by_nak(82, 24'hFFFFF0, 240, 238, '{'hFFFFF0, 'hFFFFFF, 'h1000000, 'h10000C0});
    cfg.timeout_us = 16'd40;
    holes_by_timer(83, 24'hFFFFF8, 16, '{'hFFFFFF, 'h1000000});
    holes_by_timer(84, 'h2F8, 16, '{'h2FF, 'h300});
    holes_by_timer(85, 24'hFFFFFC, 6, '{'hFFFFFC, 'hFFFFFD, 'hFFFFFE, 'hFFFFFF, 'h1000000, 'h1000001});
    if (free_blocks != 11'd1008) fail($sformatf("holes: free blocks %0d", free_blocks));
    $display("holes done: resent %0d", resend_count);

    // ROUND-ROBIN ORDER
    rr_order(90, 92, 1'b1, 60, "rr_miss");
    rr_order(93, 95, 1'b0, 10, "rr_hit");
    $display("rr_order done");

    // ROUND-ROBIN PICK AFTER A LAST HOLE
    rr_no_stale_pick(176, "rr_no_stale_pick");
    $display("rr_no_stale_pick done");

    // GRANTS IN TURN
    // Two QPs with long messages and the wire held are granted in turn, so
    // each grant's candidate is ready while the grant before it ends.
    hold_wire = 1'b1;
    for (int q = 140; q < 142; q++) begin
      command(q, QPC_OPEN, 16 * q, 240);
      post(q, 1, 12 * 1024);
    end
    settle(600);
    hold_wire = 1'b0;
    for (int q = 140; q < 142; q++) wait_sent(q, 12, "grants_in_turn");
    settle(300);
    for (int q = 140; q < 142; q++)
      if (completions[q] != 1) fail($sformatf("grants_in_turn: QP %0d has %0d completions", q, completions[q]));
    $display("grants_in_turn done");

    // NAK BEHIND A LONG WALK
    // QP 150 has 240 packets out over 16 groups, and an acknowledgment of
    // all of them frees every group. A NAK of QP 151 comes right behind it,
    // and its first resend must reach txsel within the engine note's bound
    // of 94 cycles for the worst path.
    cfg.timeout_us = 16'd2000;
    quiet[150] = 1'b1;
    quiet[151] = 1'b1;
    command(150, QPC_OPEN, 2408, 240);
    command(151, QPC_OPEN, 2416, 16);
    post(150, 1, 240 * 1024);
    post(151, 1, 4 * 1024);
    wait_sent(150, 240, "nak_latency");
    wait_sent(151, 4, "nak_latency");
    settle(300);
    inject(150, 2408 + 240, 2408 + 239, 1'b0, '{});
    inject(151, 2416, 2419, 1'b1, '{});
    while (!(ack_valid && ack_ready && ack.qp == 8'd151)) settle(1);
    start_cycle = cycle;
    while (!(txsel_valid && txsel.resend && txsel.qp == 8'd151) && cycle - start_cycle < 500) begin
      @(posedge clk);
      #1;
    end
    $display("nak_latency: %0d cycles from the NAK to its first resend on txsel", cycle - start_cycle);
    if (cycle - start_cycle > 94) fail($sformatf("nak_latency: %0d cycles", cycle - start_cycle));
    inject(151, 2420, 2419, 1'b0, '{});
    settle(300);
    for (int q = 150; q < 152; q++)
      if (completions[q] != 1) fail($sformatf("nak_latency: QP %0d has %0d completions", q, completions[q]));
    cfg.timeout_us = 16'd40;

    // EXPIRY BEHIND AN ACKNOWLEDGMENT
    // QP 110's deadline passes while acknowledgments of QP 111, which is
    // in RESET, keep the engine busy, so its expiry waits as a candidate.
    // An acknowledgment that moves its base comes last and restarts the
    // deadline, so the expiry must not fire after it.
    quiet[110] = 1'b1;
    command(110, QPC_OPEN, 1760, 64);
    post(110, 1, 2 * 1024);
    wait_sent(110, 2, "expiry_behind_ack");
    expiries[110] = 0;
    settle(90 * 30);
    start_cycle = cycle;
    while (!(dut.u_scheduler.cand_valid[2] && dut.u_scheduler.cand_qp[2] == 8'd110)
           && cycle - start_cycle < 90 * 30) begin
      if (ack_queue.size() < 2) inject(111, 0, 0, 1'b0, '{});
      settle(1);
    end
    if (cycle - start_cycle >= 90 * 30) fail("expiry_behind_ack: no expiry candidate");
    if (expiries[110] != 0) fail("expiry_behind_ack: expiry taken before the acknowledgment");
    inject(110, 1761, 1760, 1'b0, '{});
    settle(300);
    if (expiries[110] != 0) fail($sformatf("expiry_behind_ack: %0d expiries", expiries[110]));
    read_word(0, 110, 0, word);
    if (word[11:8] != 4'd0) fail($sformatf("expiry_behind_ack: retry count %0d", word[11:8]));
    inject(110, 1762, 1761, 1'b0, '{});
    settle(300);
    if (completions[110] != 1) fail($sformatf("expiry_behind_ack: %0d completions", completions[110]));
    $display("expiry_behind_ack done");

    // DEADLINE AT EVERY TICK PHASE
    cfg.timeout_us = 16'd30;
    timer_phases('{2, 28, 50, 98, 145, 160, 185, 240}, 90, "timer_phases");

    // STALE NAK BEHIND BASE
    // The timer is pushed far out, so that only a queued NAK or a
    // round-robin pick can resend. Base crosses 2^24 in the first life.
    cfg.timeout_us = 16'd2000;
    stale_nak_below_base(230, 24'hFFFFF0, "stale_nak_below_base");
    $display("stale_nak_below_base done");
    cfg.timeout_us = 16'd40;

    // MINIMUM FRAMES
    // Eight QPs with a 5.6 us credit round trip, and five, the fewest that
    // the specification gives for line rate with one-byte messages.
    min_frames(120, 8, 504, "min_frames_8");
    min_frames(130, 5, 504, "min_frames_5");

    // STAGING ROOM
    // With the builder held, a QP of long messages is granted the seven
    // maximum packets that fit and no more, seventeen QPs of one-packet
    // messages the 32 descriptors and no more, and nothing is granted while
    // the side is down.
    hold_wire = 1'b1;
    settle(500);
    command(170, QPC_OPEN, 0, 240);
    start_cycle = granted_count;
    post(170, 1, 20 * 1024);
    settle(3000);
    if (granted_count - start_cycle != 7)
      fail($sformatf("staging: %0d maximum packets granted with the builder held", granted_count - start_cycle));
    hold_wire = 1'b0;
    start_cycle = cycle;
    while (completions[170] == 0 && cycle - start_cycle < 40000) settle(100);
    if (completions[170] != 1) fail($sformatf("staging: %0d completions on QP 170", completions[170]));
    hold_wire = 1'b1;
    settle(500);
    for (int q = 200; q < 217; q++) command(q, QPC_OPEN, 0, 240);
    start_cycle = granted_count;
    for (int q = 200; q < 217; q++) begin
      post(q, 1, 64);
      post(q, 2, 64);
    end
    settle(3000);
    if (granted_count - start_cycle != 32)
      fail($sformatf("staging: %0d short packets granted with the builder held", granted_count - start_cycle));
    side_up = 1'b0;
    hold_wire = 1'b0;
    settle(3000);
    if (granted_count - start_cycle != 32)
      fail($sformatf("staging: %0d short packets granted with the side down", granted_count - start_cycle));
    side_up = 1'b1;
    settle(6000);
    for (int q = 200; q < 217; q++)
      if (completions[q] != 2) fail($sformatf("staging: QP %0d has %0d completions", q, completions[q]));
    if (room_words != STAGE_WORDS || room_grants != STAGE_GRANTS)
      fail($sformatf("staging: %0d words and %0d descriptors of room at rest", room_words, room_grants));
    $display("staging done: least room %0d words, %0d descriptors", least_words, least_grants);

    // LINK DOWN
    command(30, QPC_OPEN, 0, 8);
    post(30, 1, 100000);
    settle(3000);
    link_down <= 1'b1;
    settle(30000);
    if (qp_errors[30] != 1) fail($sformatf("link_down: %0d QP errors on QP 30", qp_errors[30]));
    if (port_down_events != 1) fail($sformatf("link_down: %0d port-down events", port_down_events));
    read_word(0, 30, 0, word);
    if (word[1:0] != QPS_ERROR) fail($sformatf("link_down: state %0d", word[1:0]));
    settle(2000);
    if (free_blocks != 11'd1008) fail($sformatf("link_down: free blocks %0d", free_blocks));
    link_down <= 1'b0;
    settle(100);
    if (port_up_events != 1) fail($sformatf("link_down: %0d port-up events", port_up_events));
    command(30, QPC_RESET, 0, 0);
    settle(100);
    read_word(0, 30, 0, word);
    if (word[1:0] != QPS_RESET) fail($sformatf("reset: state %0d", word[1:0]));
    $display("link_down done: drained %0d", drained_count);

    // CORE RESET WITH PACKETS STAGED
    // QP 1 is reset with three packets staged, and the core is reset
    // before they are pushed. Staging is then empty, and the QP's next
    // life must send its first packet rather than drain it. The scheduler
    // words of QP 7 stay as they were.
    write_word(1, 7, 0, 32'd12800);
    write_word(1, 7, 1, 32'd4096);
    hold_wire = 1'b1;
    reset_after_grants(1, 300, 16, 3000, 3);
    settle(100);
    if (closed[1] != 1) fail($sformatf("core_reset: %0d closed events", closed[1]));
    rst <= 1'b1;
    settle(20);
    staged = 0;
    // the staging model empties with the core, as staging does
    staged_sizes.delete();
    free_queue.delete();
    room_words  = STAGE_WORDS;
    room_grants = STAGE_GRANTS;
    hold_wire = 1'b0;
    ack_queue.delete();
    ack_due.delete();
    start_cycle = drained_count;
    rst <= 1'b0;
    settle(1700);
    if (free_blocks != 11'd1008) fail($sformatf("core_reset: free blocks %0d after reset", free_blocks));
    read_word(0, 3, 0, word);
    if (word[1:0] != QPS_RESET) fail($sformatf("core_reset: QP 3 in state %0d", word[1:0]));
    read_word(1, 7, 0, word);
    if (word != 32'd12800) fail($sformatf("core_reset: rate %0d", word));
    read_word(1, 7, 1, word);
    if (word != 32'd4096) fail($sformatf("core_reset: depth %0d", word));
    command(1, QPC_OPEN, 5000, 16);
    post(1, 2, 100);
    settle(3000);
    if (drained_count != start_cycle) fail($sformatf("core_reset: %0d drained", drained_count - start_cycle));
    if (sent[1].num() != 1 || !sent[1].exists(5000)) fail($sformatf("core_reset: %0d packets sent", sent[1].num()));
    if (completions[1] != 1) fail($sformatf("core_reset: %0d completions", completions[1]));
    read_word(0, 1, 2, word);
    if (word != 32'd5001) fail($sformatf("core_reset: next %0d", word));
    $display("core_reset done");

    // UNCORRECTABLE WORD IN A LOOKUP OR A COMMIT
    // Each damaged QP keeps its one block, so the pool ends that many short.
    fatal_lookup(100, 101, engine_pkg::FR_RESEND_NAK, WORD_A, "fatal_lookup");
    fatal_lookup(102, 103, engine_pkg::FR_RESEND_NAK, WORD_B, "fatal_lookup");
    fatal_lookup(104, 105, engine_pkg::FR_RESEND_NAK, WORD_LANE, "fatal_lookup");
    fatal_lookup(106, 107, engine_pkg::FR_RESEND_TIMEOUT, WORD_A, "fatal_lookup");
    fatal_lookup(108, 109, engine_pkg::FR_RESEND_TIMEOUT, WORD_B, "fatal_lookup");
    fatal_lookup(252, 253, engine_pkg::FR_RESEND_TIMEOUT, WORD_LANE, "fatal_lookup");
    fatal_lookup(114, 115, engine_pkg::FR_RESEND_RR, WORD_A, "fatal_lookup");
    fatal_lookup(116, 117, engine_pkg::FR_RESEND_RR, WORD_B, "fatal_lookup");
    fatal_lookup(250, 251, engine_pkg::FR_RESEND_RR, WORD_LANE, "fatal_lookup");
    fatal_commit(118, 119, WORD_A, "fatal_commit");
    fatal_commit(152, 153, WORD_B, "fatal_commit");
    if (free_blocks != 11'd1008 - 11'd11)
      fail($sformatf("fatal: %0d free blocks with eleven QPs in ERROR", free_blocks));
    cfg.timeout_us = 16'd40;
    $display("fatal done");

    // UNCORRECTABLE WORD IN AN ACKNOWLEDGMENT
    fatal_ack(154, 155, WORD_A, "fatal_ack");
    fatal_ack(156, 157, WORD_B, "fatal_ack");
    fatal_ack(158, 159, WORD_LANE, "fatal_ack");
    cfg.timeout_us = 16'd40;
    $display("fatal_ack done");

    foreach (longest[name]) $display("longest %s event: %0d cycles", name, longest[name]);
    $display("round-robin lookups that missed: %0d", rr_misses);
    if (slot_reads.size() != 0) fail("slot read without its resend frame");
    if (resend_slots.size() != 0) fail("resend frame without its slot read");
    if (errors == 0) $display("PASS");
    else             $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    if ($test$plusargs("debug")) begin
      forever begin
        @(negedge clk);
        if (grant_valid && grant_ready) $display("%0d grant qp %0d msg %0d off %0d len %0d", cycle, grant.qp, grant.msg, grant.offset, grant.len);
        if (txsel_valid && txsel_ready) $display("%0d txsel %p", cycle, txsel);
        if (ack_valid && ack_ready) $display("%0d ack qp %0d cum %0d high %0d nak %b", cycle, ack.qp, ack.cum, ack.high, ack.nak);
        if (dut.frame_valid && dut.frame_ready) $display("%0d frame req %0d qp %0d", cycle, dut.frame_kind, dut.frame_qp);
        if (dut.frame_done) $display("%0d frame done ok %b", cycle, dut.frame_ok);
        if (dut.work_valid && dut.work_ready) $display("%0d work timer %b qp %0d", cycle, dut.work_is_timer, dut.work_qp);
        if (hev_valid) $display("%0d hev %p", cycle, hev);
        if (qpa_valid) $display("%0d qpa %p ready %b step %0d", cycle, qpa, qpa_ready, dut.u_engine.step);
        if (qpa_rvalid) $display("%0d qpa rdata %0d", cycle, qpa_rdata);
        if (dut.u_scheduler.bucket_wr_en && dut.u_scheduler.bucket_op != 0) $display("%0d bucket write op %0d qp %0d %p", cycle, dut.u_scheduler.bucket_op, dut.u_scheduler.bucket_qp, dut.u_scheduler.bucket_wr);
      end
    end
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
