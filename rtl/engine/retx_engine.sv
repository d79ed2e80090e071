// Retransmission engine of one port, serving one QP event at a time.
module retx_engine
  import slice_pkg::*;
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   max_retry,

  input  logic         ack_valid,
  output logic         ack_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ack_t         ack,            // ECE is counted by the receiver
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         link_down,
  input  logic         retention_lost,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  wr_t          wr,
  input  logic         qpcmd_valid,
  output logic         qpcmd_ready,
  input  qpcmd_t       qpcmd,
  output logic         grant_valid,
  input  logic         grant_ready,
  output grant_t       grant,
  output logic         hev_valid,
  input  logic         hev_ready,
  output hostev_t      hev,

  input  logic         qpa_valid,
  output logic         qpa_ready,
  input  qpa_req_t     qpa,
  output logic         qpa_rvalid,
  output logic [31:0]  qpa_rdata,

  // resend lookups and commits of staged packets
  input  logic         frame_valid,
  output logic         frame_ready,
  input  frame_req_t   frame_kind,
  input  qp_t          frame_qp,
  input  psn_t         frame_psn,
  output logic         frame_done,
  output logic         frame_ok,
  output txdesc_t      frame_desc,

  // new-packet grants and timer expiries
  input  logic         work_valid,
  output logic         work_ready,
  input  logic         work_is_timer,
  input  qp_t          work_qp,

  output logic         vec_write,
  output qp_t          vec_qp,
  output logic         vec_holes,
  output logic         vec_new_ok,
  output logic         vec_need_block,

  output logic         timer_write,
  output qp_t          timer_qp,
  output logic         timer_run,
  output logic         debit_valid,
  output qp_t          debit_qp,
  output logic [LEN_W-1:0] debit_len,
  output logic         fill_valid,
  output qp_t          fill_qp,
  output logic         nakq_push,
  output logic         toq_push,
  output qp_t          queue_qp,

  output logic         desc_push,
  output txdesc_t      desc,
  input  logic         desc_space,
  input  logic         stage_room,

  output logic         timeout_stat,
  output qp_t          timeout_stat_qp,
  output logic         ready,          // out of its reset sweep
  output logic         free_avail,
  output logic [10:0]  free_blocks,
  output logic [15:0]  events
);

  // EVENT KINDS AND STEPS
  typedef enum logic [3:0] {
    K_ACK, K_RESEND, K_COMMIT, K_GRANT, K_TIMER, K_CMD, K_WR, K_QPA, K_SWEEP
  } kind_t;

  typedef enum logic [4:0] {
    S_INIT, S_IDLE, S_READ_A, S_READ_B, S_CHECK, S_DEC_A, S_DEC_B, S_PLAN1, S_PLAN2,
    S_LANES, S_DRAIN, S_FIND, S_SLOT1, S_SLOT2, S_MARK, S_WALK, S_UPDATE, S_APPLY,
    S_WRITE_A, S_WRITE_B
  } step_t;

  step_t       step;
  logic [10:0] init_count;
  kind_t       kind;
  qp_t         qp;

  assign ready = step != S_INIT;

  // update mirrors step == S_UPDATE in a flip-flop of its own
  step_t step_next;
  logic  update;

  always_ff @(posedge clk or posedge rst)
    if (rst) update <= 1'b0;
    else     update <= step_next == S_UPDATE;

  // CONTEXT AND BITMAP RAM
  // One RAM of 144-bit words, each two SEC-DED lanes. Words 4q to 4q + 3
  // hold lane l of QP q's acknowledged bitmap (bits 71:0) and of its
  // resent bitmap (bits 143:72). Words 1024 + q and 1280 + q hold context
  // A and B.
  localparam int WORDS = 1536;

  logic         ram_rd_en, ram_wr_en;
  logic [10:0]  ram_rd_addr, ram_wr_addr;
  logic [143:0] ram_rd_data, ram_wr_data;

  engine_ram #(.WIDTH(144), .DEPTH(WORDS), .BANK(512)) u_words (
    .clk (clk), .wr_en (ram_wr_en), .wr_addr (ram_wr_addr), .wr_data (ram_wr_data),
    .rd_en (ram_rd_en), .rd_addr (ram_rd_addr), .rd_data (ram_rd_data)
  );

  // STAGED AND DISCARD COUNTS
  // Packets granted and not yet committed, and how many of them are left
  // from before a RESET or an error and must be drained.
  typedef struct packed {
    logic [5:0] staged;
    logic [5:0] discard;
  } counts_t;

  logic    counts_rd_en, counts_wr_en, counts_init;
  qp_t     counts_wr_addr;
  counts_t counts_rd_data, counts, counts_new;

  ram_sdp #(.WIDTH(12), .DEPTH(256)) u_counts (
    .wr_clk (clk), .wr_en (counts_wr_en), .wr_addr (counts_wr_addr),
    .wr_data (counts_init ? '0 : counts_new),
    .rd_clk (clk), .rd_en (counts_rd_en), .rd_addr (qp), .rd_data (counts_rd_data)
  );

  // BLOCK MAP, BLOCK TABLE, FREE LIST
  // The map and the table are written only in UPDATE of a grant and read
  // in other steps, so they need no read-during-write bypass, which would
  // put an address compare between the map's output and the table's
  // address.
  logic        map_rd_en, map_wr_en;
  logic [11:0] map_rd_addr, map_wr_addr;
  logic [9:0]  map_rd_data, map_wr_data;

  engine_ram #(.WIDTH(10), .DEPTH(4096)) u_block_map (
    .clk (clk), .wr_en (map_wr_en), .wr_addr (map_wr_addr), .wr_data (map_wr_data),
    .rd_en (map_rd_en), .rd_addr (map_rd_addr), .rd_data (map_rd_data)
  );

  logic        table_rd_en, table_wr_en;
  logic [9:0]  table_rd_addr, table_wr_addr;
  logic [15:0] table_rd_data, table_wr_data;

  engine_ram #(.WIDTH(16), .DEPTH(1024)) u_block_table (
    .clk (clk), .wr_en (table_wr_en), .wr_addr (table_wr_addr), .wr_data (table_wr_data),
    .rd_en (table_rd_en), .rd_addr (table_rd_addr), .rd_data (table_rd_data)
  );

  logic        free_rd_en, free_wr_en;
  logic [9:0]  free_wr_addr, free_wr_data, free_rd_data;
  logic [9:0]  free_head, free_tail;
  logic [10:0] free_count;

  ram_sdp #(.WIDTH(10), .DEPTH(1024)) u_free_list (
    .wr_clk (clk), .wr_en (free_wr_en), .wr_addr (free_wr_addr), .wr_data (free_wr_data),
    .rd_clk (clk), .rd_en (free_rd_en), .rd_addr (free_head), .rd_data (free_rd_data)
  );

  assign free_avail  = free_count != '0;
  assign free_blocks = free_count;

  // DECODE
  // The RAM word is registered, its syndromes are registered with a copy of
  // the word, and the correction follows. A word read in cycle t is
  // corrected in cycle t + 3. The two decoders serve the context words and
  // every bitmap lane.
  logic [143:0]     word_raw;
  logic [1:0][63:0] word_held;
  logic [1:0][6:0]  syndrome, syndrome_held;
  logic [1:0]       parity, parity_held;
  logic [1:0][63:0] word_lane;
  logic [1:0]       lane_fixed, lane_fatal;

  always_ff @(posedge clk) begin
    word_raw <= ram_rd_data;
    for (int l = 0; l < 2; l++) word_held[l] <= word_raw[72*l +: 64];
    syndrome_held <= syndrome;
    parity_held   <= parity;
  end

  for (genvar l = 0; l < 2; l++) begin : g_decode
    ecc_syndrome72 u_syndrome (
      .code (word_raw[72*l +: 72]), .syndrome (syndrome[l]), .parity (parity[l])
    );
    ecc_correct72 u_correct (
      .data_in (word_held[l]), .syndrome (syndrome_held[l]), .parity (parity_held[l]),
      .data (word_lane[l]), .corrected (lane_fixed[l]), .fatal (lane_fatal[l])
    );
  end

  // EVENT REGISTERS
  ctx_a_t       a;
  ctx_b_t       b;
  logic         fixed_seen, fatal_seen;

  frame_req_t   frame_class;
  psn_t         ack_cum, ack_high;
  logic         ack_nak;
  logic [255:0] ack_bitmap;
  logic [7:0]   cmd_code;
  psn_t         cmd_start;
  logic [7:0]   cmd_window;
  logic [15:0]  wr_msg;
  logic [23:0]  wr_length;
  logic [3:0]   qpa_word;
  logic         qpa_write, qpa_sched, qpa_engine;
  logic [7:0]   qpa_wdata;
  psn_t         req_psn;

  // plan, first step
  logic         at_plan1, at_plan2;
  logic         live_now, cum_after_next_now, fires_now, retry_over_now, opening_now;
  logic         streams_now;
  logic [3:0]   lanes_now;
  logic [15:0]  release_span;  // groups from base to the cumulative PSN
  logic         moved, hsack_moved, later, raises, starts, end_kept, end_later, grant_over;
  logic         live, state_open, fires, retry_over, need_block;
  logic         cum_after_next, cum_after_base, hsack_before_cum, high_after_hsack;
  logic         high_after_cum, high_before_next, cum_before_mark, base_before_mark;
  logic         high_from_base, hsack_before_end, cum_before_end, high_before_end, hsack_wraps;
  logic         high_before_mark, merge_far, cum_before_next, base_before_next;
  logic         base_before_far, base_is_next, base_is_gnext, cum_is_next, cum_is_gnext;
  logic [7:0]   outstanding, outstanding_from_cum;
  logic [23:0]  wr_remaining;
  logic [7:0]   window_written, window_limit;

  // plan, second step
  logic         drop, advance, send_ok, window_open_after;
  logic         window_fits, window_fits_more, window_fits_cum;
  logic [8:0]   window_room, window_room_cum;
  psn_t         new_base;
  logic [7:0]   new_hsack, kept_hsack, hole_end;
  logic         hsack_raised;
  logic [7:0]   merge_stop;
  logic         merge_empty, base_at_next, base_at_gnext;
  logic         round_starts, round_ends, timeout_ends;
  logic         grant_first, grant_last;
  logic [LEN_W-1:0] grant_len;

  // lane results
  logic         has_holes, raised_hole;
  logic         found_preferred, found_any, found_second;
  logic [7:0]   hit_preferred, hit_any;

  // resend and grant
  logic [7:0]   hole_index;
  logic         hole_found;
  psn_t         hole_psn;
  logic [7:0]   mark_end;      // one after the hole index
  logic [9:0]   block;

  // walk
  logic [15:0]  walk_left, walk_freed;
  logic         walk_count;
  logic         walk1_valid, walk2_valid, walk3_valid, walk4_valid;
  logic [3:0]   walk1_group, walk2_group, walk3_group;
  logic [9:0]   walk2_block, walk3_block;
  logic [15:0]  walk3_flags, walk3_released;
  logic         walk3_whole;
  logic [4:0]   walk4_count;
  logic [8:0]   completed;

  // ARBITRATION
  // A sweep step goes first, then NAKs, frame requests, other
  // acknowledgments, commands, indirect access, work requests, and last
  // the background grants and timer expiries.
  logic       down_seen, lost_seen, sweep_pending, sweep_active;
  logic       sweep_down, sweep_lost, event_down, event_lost, up_pending;
  logic [7:0] sweep_qp;
  logic       hev_room, idle;
  logic       take_sweep, take_nak, take_frame, take_ack, take_cmd, take_qpa;
  logic       take_wr, take_work, accept;
  logic       hold_grant, hold_expiry;  // background requests kept out of WRITE_B
  logic [7:0] chosen;          // one-hot, in the order above
  qp_t        accept_qp;
  kind_t      accept_kind;

  // The source is chosen a cycle ahead from the valids alone and taken in
  // the next cycle if it is still valid and the engine is idle or in
  // WRITE_B, so the priority chain stays out of the path from the step to
  // the ready outputs. A source that became valid in the meantime waits
  // for the next choice, which costs a request that finds the engine idle
  // one cycle. The choice has no reset, because every cycle loads it and
  // idle stays low until the reset sweep ends.
  always_ff @(posedge clk) begin
    logic [7:0] asks;
    logic       earlier;
    asks = {work_valid, wr_valid, qpa_valid, qpcmd_valid, ack_valid, frame_valid,
            ack_valid && ack.nak, sweep_active};
    earlier = 1'b0;
    for (int k = 0; k < 8; k++) begin
      chosen[k] <= asks[k] && !earlier;
      earlier = earlier || asks[k];
    end
  end

  always_comb begin
    logic open_now;
    open_now   = idle && hev_room;
    take_sweep = open_now && chosen[0] && sweep_active;
    take_nak   = open_now && chosen[1] && ack_valid;
    take_frame = open_now && chosen[2] && frame_valid;
    take_ack   = open_now && chosen[3] && ack_valid;
    take_cmd   = open_now && chosen[4] && qpcmd_valid;
    take_qpa   = open_now && chosen[5] && qpa_valid;
    take_wr    = open_now && chosen[6] && wr_valid;
    take_work  = open_now && chosen[7] && work_valid && !(work_is_timer ? hold_expiry : hold_grant);
    accept = take_sweep || take_nak || take_frame || take_ack || take_cmd
          || take_qpa || take_wr || take_work;

    // The kind and QP follow the choice. They are loaded in every idle
    // cycle, so the value of the accepting cycle is kept.
    accept_qp   = work_qp;
    accept_kind = work_is_timer ? K_TIMER : K_GRANT;
    case (1'b1)
      chosen[0]: begin accept_qp = sweep_qp; accept_kind = K_SWEEP; end
      chosen[1],
      chosen[3]: begin accept_qp = ack.qp;   accept_kind = K_ACK;   end
      chosen[2]: begin
        accept_qp   = frame_qp;
        accept_kind = frame_kind == FR_COMMIT ? K_COMMIT : K_RESEND;
      end
      chosen[4]: begin accept_qp = qpcmd.qp; accept_kind = K_CMD;   end
      chosen[5]: begin accept_qp = qpa.qp;   accept_kind = K_QPA;   end
      chosen[6]: begin accept_qp = wr.qp;    accept_kind = K_WR;    end
      default: ;
    endcase
  end

  assign ack_ready   = take_nak || take_ack;
  assign frame_ready = take_frame;
  assign qpcmd_ready = take_cmd;
  assign qpa_ready   = take_qpa;
  assign wr_ready    = take_wr;
  assign work_ready  = take_work;

  // LANE STREAM
  // The bitmaps are read, changed and written back one 64-bit lane per
  // cycle, in index order, over the lanes that hold a PSN of [base, next).
  // Both bitmaps are zero outside that range, so the other lanes need no
  // pass, except at OPEN, which clears all four. A lane passes the
  // decoders (P1 to P3), takes its range masks (M), its new bits (C), its
  // hole summaries (F) and the find-first across lanes (G). Its write-back
  // is encoded from C.
  logic       lane_issue, lane_issue_mark, opening, lane_pass, lane_first, ack_dropped;
  logic [1:0] lane_issue_index;
  logic [3:0] lanes_left;
  logic       lanes_more;
  logic [3:1] pipe_valid, pipe_mark;
  logic [3:1][1:0] pipe_lane;
  logic       m_valid, c_valid, f_valid, m_mark, c_mark, f_mark;
  logic [1:0] m_lane, c_lane, f_lane;
  logic       past_m, past_c;

  function automatic logic [1:0] lowest4(logic [3:0] bits);
    return bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : bits[3] ? 2'd3 : 2'd0;
  endfunction

  function automatic logic two_or_more(logic [7:0] bits);
    logic seen, two;
    seen = 1'b0;
    two  = 1'b0;
    for (int i = 0; i < 8; i++) begin
      two  = two || (seen && bits[i]);
      seen = seen || bits[i];
    end
    return two;
  endfunction

  // The first lane is read in PLAN2, whose results its range keys take
  // two cycles later. The lane flags leave out the test of the cumulative
  // PSN against next, which is applied here from its PLAN1 register, to
  // keep the 24-bit difference and its zero test off their inputs.
  assign ack_dropped      = kind == K_ACK && cum_after_next;
  assign lane_issue       = (step == S_PLAN2 && lane_first && !ack_dropped) || step == S_LANES
                         || (step == S_SLOT1 && hole_found);
  assign lane_issue_mark  = step == S_SLOT1;
  assign lane_issue_index = step == S_SLOT1 ? hole_index[7:6] : lowest4(lanes_left);
  assign lanes_more       = (lanes_left & (lanes_left - 4'd1)) != '0;

  // An acknowledgment needs its lanes to have passed C, whose write-back
  // and has-holes bit are registered at the end of it, and the hole
  // search needs them to have passed F.
  assign past_m = pipe_valid == '0 && !m_valid;
  assign past_c = past_m && !c_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pipe_valid <= '0;
      m_valid    <= 1'b0;
      c_valid    <= 1'b0;
      f_valid    <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[2:1], lane_issue};
      m_valid    <= pipe_valid[3];
      c_valid    <= m_valid;
      f_valid    <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe_mark <= {pipe_mark[2:1], lane_issue_mark};
    pipe_lane <= {pipe_lane[2:1], lane_issue_index};
    m_mark    <= pipe_mark[3];
    m_lane    <= pipe_lane[3];
    c_mark    <= m_mark;
    c_lane    <= m_lane;
    f_mark    <= c_mark;
    f_lane    <= c_lane;
  end

  // RANGE KEYS
  // Six PSN points bound the ranges of an event: release [old base, new
  // base), merge [new base, merge stop), holes [new base, hole end) and
  // raised [kept highest SACKed, new highest SACKed). Their keys are
  // registered while the lane is in P2. The mark pass of a resend takes the
  // release range over the hole alone, which sets its resent bit, and uses
  // no other range.
  range_key_t key_release, key_merge, key_hole, key_raised;

  always_ff @(posedge clk) begin
    logic [7:0] release_start, release_stop;
    release_start = pipe_mark[2] ? hole_index : a.base[7:0];
    release_stop  = pipe_mark[2] ? mark_end : new_base[7:0];
    key_release  <= range_key(release_start, release_stop,
                              pipe_mark[2] ? mark_end == 8'd0 : new_base[7:0] < a.base[7:0],
                              !advance && !pipe_mark[2], pipe_lane[2]);
    key_merge    <= range_key(new_base[7:0], merge_stop, merge_stop < new_base[7:0], merge_empty,
                              pipe_lane[2]);
    key_hole     <= range_key(new_base[7:0], hole_end, hole_end < new_base[7:0],
                              hole_end == new_base[7:0], pipe_lane[2]);
    key_raised   <= range_key(kept_hsack, new_hsack, new_hsack < kept_hsack,
                              !hsack_raised, pipe_lane[2]);
  end

  // M: masks and the decoded lane

  logic [63:0] acked_m, resent_m, bitmap_m, release_m, merge_m, hole_m, raised_m;

  always_ff @(posedge clk) begin
    acked_m   <= word_lane[0];
    resent_m  <= word_lane[1];
    bitmap_m  <= ack_bitmap[64*pipe_lane[3] +: 64];
    release_m <= range_bits(key_release);
    merge_m   <= range_bits(key_merge);
    hole_m    <= range_bits(key_hole);
    raised_m  <= range_bits(key_raised);
  end

  // C: new bits
  // An acknowledgment merges and releases, a round start or an expiry
  // clears the resent lane, OPEN clears both, and the mark pass of a
  // resend sets its one bit.
  logic [63:0] acked_c, resent_c, holes_c, raised_c;
  lane_key_t   base_key_c;     // new base against the lane in C
  logic        lane_ack, lane_clear_resent;

  // lane_ack lags kind by a cycle, which no lane sees, because a lane
  // enters M at least ten cycles after its event was taken.
  always_ff @(posedge clk) lane_ack <= kind == K_ACK;

  assign lane_clear_resent = (kind == K_ACK && round_starts) || kind == K_TIMER || opening;

  always_ff @(posedge clk) begin
    logic [63:0] acked_next, resent_next;
    acked_next  = acked_m;
    resent_next = resent_m;
    if (lane_ack) begin
      acked_next  = (acked_m | (bitmap_m & merge_m)) & ~release_m;
      resent_next = resent_m & ~release_m;
    end
    if (lane_clear_resent) resent_next = '0;
    if (opening)           acked_next = '0;
    if (m_mark)            resent_next = resent_m | release_m;

    acked_c  <= acked_next;
    resent_c <= resent_next;
    holes_c  <= ~acked_next & ~resent_next & hole_m;
    raised_c <= raised_m;
    base_key_c <= lane_key(new_base[7:0], m_lane);
  end

  // F: hole summaries per group of eight
  // An empty group gives 7, which no caller reads.

  // A hole at or after base is preferred. Groups of the lane above the
  // group of base are preferred whole, so their lowest hole is the one
  // already found for any hole. Only the group of base is masked, and its
  // bits are gathered from the one group whose key matches.
  logic [7:0]      f_any, f_above, f_two;
  logic [7:0][2:0] f_any_low;
  logic            f_base;
  logic [2:0]      f_base_low;

  always_ff @(posedge clk) begin
    logic [7:0] base_bits;
    for (int g = 0; g < 8; g++) begin
      f_any[g]     <= |holes_c[8*g +: 8];
      f_two[g]     <= two_or_more(holes_c[8*g +: 8]);
      f_any_low[g] <= lowest8(holes_c[8*g +: 8]);
      f_above[g]   <= base_key_c.above[g] && (|holes_c[8*g +: 8]);
    end
    base_bits = '0;
    for (int g = 0; g < 8; g++)
      if (base_key_c.equal[g]) base_bits = holes_c[8*g +: 8];
    base_bits  = base_bits & base_key_c.low;
    f_base     <= |base_bits;
    f_base_low <= lowest8(base_bits);
  end

  // G: first hole across lanes
  // Lanes come in index order, so the first lane with a hole at or after
  // base gives the first hole in PSN order, and otherwise the first lane
  // with any hole gives a hole that wrapped below base. In its lane the
  // group of base comes ahead of the groups above it. A second hole, in
  // the same group, another group or an earlier lane, tells a resend
  // that a hole remains after the one it marks.
  always_ff @(posedge clk) begin
    if (at_plan2) begin
      has_holes       <= 1'b0;
      raised_hole     <= 1'b0;
      found_preferred <= 1'b0;
      found_any       <= 1'b0;
      found_second    <= 1'b0;
    end
    if (c_valid && !c_mark) begin
      has_holes   <= has_holes || (|holes_c);
      raised_hole <= raised_hole || (|(holes_c & raised_c));
    end
    if (f_valid && !f_mark) begin
      if (!found_preferred && (f_base || f_above != '0)) begin
        found_preferred <= 1'b1;
        hit_preferred   <= f_base ? {f_lane, new_base[5:3], f_base_low}
                                  : {f_lane, lowest8(f_above), f_any_low[lowest8(f_above)]};
      end
      if (!found_any && f_any != '0) begin
        found_any <= 1'b1;
        hit_any   <= {f_lane, lowest8(f_any), f_any_low[lowest8(f_any)]};
      end
      if (f_two != '0 || two_or_more(f_any) || (found_any && f_any != '0))
        found_second <= 1'b1;
    end
  end

  // RAM READ PORTS
  // The walk reads the block map and the block table group by group. It
  // uses neither the word RAM nor the lane registers, so an
  // acknowledgment's walk runs beside its lanes, from the cycle after
  // PLAN2 until the event leaves DRAIN.
  logic [3:0] walk_next;
  logic       walk_frees, walk_step, walk_done;

  assign walk_step = step == S_LANES || step == S_DRAIN || step == S_WALK;

  // Its last group may still be in its count stage, whose sum UPDATE reads
  // in the next cycle.
  assign walk_done = walk_left == '0 && !walk1_valid && !walk2_valid && !walk3_valid;

  // The first group left is found as the first nibble and the first bit
  // within it, because a 16-deep priority chain here fed the block-map
  // address through eight LUTs.
  always_comb begin
    logic [3:0]      nibble_any;
    logic [3:0][1:0] nibble_low;
    for (int n = 0; n < 4; n++) begin
      nibble_any[n] = |walk_left[4*n +: 4];
      nibble_low[n] = lowest4(walk_left[4*n +: 4]);
    end
    walk_next = {lowest4(nibble_any), nibble_low[lowest4(nibble_any)]};
    walk_frees = !walk_count || walk3_whole
              || (base_at_gnext && walk3_group == new_base[7:4]);
  end

  always_comb begin
    ram_rd_en    = step == S_READ_A || step == S_READ_B || lane_issue;
    ram_rd_addr  = lane_issue ? {1'b0, qp, lane_issue_index} : {2'b10, step == S_READ_B, qp};
    free_rd_en   = step == S_READ_B;
    counts_rd_en = step == S_READ_A;

    map_rd_en   = 1'b0;
    map_rd_addr = {qp, a.gnext[7:4]};
    if (step == S_PLAN1) map_rd_en = kind == K_GRANT;
    if (step == S_SLOT1) begin
      map_rd_en   = 1'b1;
      map_rd_addr = {qp, hole_index[7:4]};
    end
    if (walk_step && walk_left != '0) begin
      map_rd_en   = 1'b1;
      map_rd_addr = {qp, walk_next};
    end

    table_rd_en   = (step == S_PLAN2 && kind == K_GRANT && !need_block) || walk1_valid;
    table_rd_addr = map_rd_data;
  end

  // HELPERS
  function automatic logic [7:0] clamp_window(logic [7:0] w);
    return (w == 8'd0 || w > 8'(WINDOW_MAX)) ? 8'(WINDOW_MAX) : w;
  endfunction

  // a PSN difference b - a taken as "a before b"
  function automatic logic ahead(psn_t diff);
    return diff != '0 && !diff[PSN_W-1];
  endfunction

  // WINDOW TESTS
  // Base, next and the grant pointer of a live QP lie in that order within
  // 240 PSNs, and an acknowledgment that moves base lands between base and
  // next. Outstanding counts are therefore taken from the low bytes alone.
  // A context word with an uncorrectable error breaks this order, but such
  // an event grants nothing and leaves the QP in ERROR.
  always_comb begin
    window_room      = {1'b0, window_limit} - {1'b0, outstanding};
    window_room_cum  = {1'b0, b.window} - {1'b0, outstanding_from_cum};
    window_fits      = !window_room[8] && window_room[7:0] != '0;
    window_fits_more = !window_room[8] && window_room[7:1] != '0;
    window_fits_cum  = !window_room_cum[8] && window_room_cum[7:0] != '0;
  end

  // SEQUENCE
  logic hev_room_now, up_start;

  // NEXT STEP
  // A reset, a sweep of a live QP and a final expiry free the QP's blocks.
  logic walk_starts;

  assign walk_starts = !fatal_seen
                    && ((kind == K_CMD && cmd_code == QPC_RESET)
                        || (kind == K_SWEEP && a.state != QPS_RESET && a.state != QPS_ERROR)
                        || (kind == K_TIMER && fires && retry_over));

  always_comb begin
    step_next = step;
    case (step)
      S_INIT:    if (init_count == 11'(WORDS - 1)) step_next = S_IDLE;
      S_IDLE:    if (accept) step_next = S_READ_A;
      S_READ_A:  step_next = S_READ_B;
      S_READ_B:  step_next = S_CHECK;
      S_CHECK:   step_next = S_DEC_A;
      S_DEC_A:   step_next = S_DEC_B;
      S_DEC_B:   step_next = S_PLAN1;
      S_PLAN1:   step_next = S_PLAN2;
      S_PLAN2:
        if (lane_pass && !ack_dropped) step_next = lane_first && lanes_more ? S_LANES : S_DRAIN;
        else if (walk_starts)          step_next = S_WALK;
        else                           step_next = S_UPDATE;
      S_LANES:   if (!lanes_more) step_next = S_DRAIN;
      S_DRAIN:
        if (walk_done && (kind == K_RESEND ? past_c : past_m))
          step_next = kind == K_RESEND ? S_FIND : S_UPDATE;
      S_FIND:    step_next = S_SLOT1;
      S_SLOT1:   step_next = S_SLOT2;
      S_SLOT2:   step_next = S_MARK;
      S_MARK:    if (past_m) step_next = S_UPDATE;
      S_WALK:    if (walk_done) step_next = S_UPDATE;
      S_UPDATE:  step_next = S_APPLY;
      S_APPLY:   step_next = S_WRITE_A;
      S_WRITE_A: step_next = S_WRITE_B;
      S_WRITE_B: step_next = accept ? S_READ_A : S_IDLE;
      default:   step_next = S_IDLE;
    endcase
  end

  // idle mirrors step == S_IDLE || step == S_WRITE_B in a flip-flop of its
  // own
  logic idle_next;

  assign idle_next = ((step == S_IDLE || step == S_WRITE_B) && !accept) || step == S_WRITE_A
                  || (step == S_INIT && init_count == 11'(WORDS - 1));

  always_ff @(posedge clk or posedge rst)
    if (rst) idle <= 1'b0;
    else     idle <= idle_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (idle != (step == S_IDLE || step == S_WRITE_B) || update != (step == S_UPDATE)))
      $error("retx_engine: idle or update flags out of step");
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step          <= S_INIT;
      init_count    <= '0;
      down_seen     <= 1'b0;
      lost_seen     <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_down    <= 1'b0;
      sweep_lost    <= 1'b0;
      up_pending    <= 1'b0;
    end else begin
      // a link-down or retention-lost edge queues one sweep of every QP
      down_seen <= link_down;
      lost_seen <= retention_lost;
      if (link_down && !down_seen)      sweep_down <= 1'b1;
      if (retention_lost && !lost_seen) sweep_lost <= 1'b1;
      if ((link_down && !down_seen) || (retention_lost && !lost_seen)) sweep_pending <= 1'b1;
      if (!link_down && down_seen) up_pending <= 1'b1;
      if (up_start) up_pending <= 1'b0;
      if (idle && !accept && sweep_pending && !sweep_active) begin
        sweep_pending <= 1'b0;
        sweep_active  <= 1'b1;
      end
      if (take_sweep) begin
        if (sweep_qp == 8'd255) sweep_active <= 1'b0;
        if (sweep_qp == 8'd0) begin
          sweep_down <= 1'b0;
          sweep_lost <= 1'b0;
        end
      end

      step <= step_next;
      if (step == S_INIT) init_count <= init_count + 1'b1;
    end
  end

  // Lane, sweep QP and walk registers are read only in the steps or while
  // the sweep flag says that they hold a value. The room flag is read only
  // with idle. An acknowledgment walks the held groups that its release
  // range touches.
  always_ff @(posedge clk) begin
    hev_room <= hev_room_now;

    if (idle && !accept && sweep_pending && !sweep_active) sweep_qp <= '0;
    if (take_sweep) sweep_qp <= sweep_qp + 1'b1;

    walk1_valid <= walk_step && walk_left != '0;
    walk2_valid <= walk_step && walk1_valid;
    walk3_valid <= walk_step && walk2_valid;
    walk4_valid <= walk_step && walk3_valid;

    // An acknowledgment with an uncorrectable context word walks nothing,
    // because its base and group flags could free a block twice. Its lanes
    // are decoded beside the walk, so a damaged lane alone does not stop it.
    if (step == S_PLAN2)
      walk_left <= walk_starts ? a.group_valid
                 : (kind == K_ACK && moved && !fatal_seen) ? a.group_valid & release_span : '0;
    else if (walk_step && walk_left != '0)
      walk_left[walk_next] <= 1'b0;

    if (at_plan1)                           lanes_left <= lanes_now;
    else if (lane_issue && !lane_issue_mark) lanes_left[lane_issue_index] <= 1'b0;
  end

  // FREE LIST
  assign free_wr_en   = (step == S_INIT && init_count < 11'(BLOCKS))
                     || (walk_step && walk3_valid && walk_frees);
  assign free_wr_addr = step == S_INIT ? init_count[9:0] : free_tail;
  assign free_wr_data = step == S_INIT ? init_count[9:0] : walk3_block;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_head  <= '0;
      free_tail  <= 10'(BLOCKS);
      free_count <= '0;
    end else begin
      if (step == S_INIT && init_count == 11'(WORDS - 1)) free_count <= 11'(BLOCKS);
      if (walk_step && walk3_valid && walk_frees) begin
        free_tail  <= free_tail + 1'b1;
        free_count <= free_count + 1'b1;
      end
      if (update && kind == K_GRANT && send_ok && need_block) begin
        free_head  <= free_head + 1'b1;
        free_count <= free_count - 1'b1;
      end
    end
  end

  // NEW STATE
  logic         held_reset, held_error;
  ctx_a_t       a_new, a_applied;
  ctx_b_t       b_new, b_applied;
  logic         to_error, to_reset, to_closed, wr_done, wr_taken;
  logic         commit_ok, timer_stop_only, granted, resend_hit, stays_live;
  logic         nak_queues;

  // A NAK queues the QP only when it starts a round or raises the highest
  // SACKed PSN over a hole, so a QP whose own resends draw NAKs cannot
  // hold back another QP's first resend.
  assign nak_queues = kind == K_ACK && !drop && ack_nak && has_holes
                   && (round_starts || raised_hole);

  // SOURCE RECORDS
  // Every source's record is copied while idle, so the acceptance
  // decision only steers the kind and the QP.
  always_ff @(posedge clk) begin
    if (idle) begin
      ack_bitmap  <= ack.bitmap;
      ack_cum     <= ack.cum;
      ack_high    <= ack.high;
      ack_nak     <= ack.nak;
      frame_class <= frame_kind;
      req_psn     <= frame_psn;
      cmd_code    <= qpcmd.cmd;
      cmd_start   <= qpcmd.start_psn;
      cmd_window  <= qpcmd.window;
      qpa_word    <= qpa.word;
      qpa_write   <= qpa.write;
      qpa_sched   <= qpa.unit == QPA_SCHEDULER;
      qpa_engine  <= qpa.unit == QPA_ENGINE;
      qpa_wdata   <= qpa.wdata[7:0];
      wr_msg      <= wr.msg;
      wr_length   <= wr.length;
      event_down  <= sweep_active && sweep_qp == 8'd0 && sweep_down;
      event_lost  <= sweep_active && sweep_qp == 8'd0 && sweep_lost;
      qp          <= accept_qp;
      kind        <= accept_kind;
    end
  end

  // EVENT DATAPATH
  // Each case below is one step, and the walk and the two plan steps follow
  // the case. Every PSN comparison is made in the first plan step, so the
  // second only selects among their results. The plan steps load under
  // flags registered a step ahead.
  psn_t       next_less_cum, cum_less_base;
  logic [7:0] next_less_base, hsack_offset, high_offset, end_offset;

  always_ff @(posedge clk) begin
    at_plan1 <= step == S_DEC_B;
    at_plan2 <= step == S_PLAN1;
  end

  // OPEN is decided from the kind and word A. The flag loads in every
  // cycle, because word A holds the event's own context from PLAN1 until
  // APPLY, which covers every use.
  always_ff @(posedge clk) opening <= opening_now;

  always_comb begin
    next_less_cum   = a.next - ack_cum;
    cum_less_base   = ack_cum - a.base;
    next_less_base  = a.next[7:0] - a.base[7:0];
    hsack_offset    = a.hsack - a.base[7:0];
    high_offset     = ack_high[7:0] - a.base[7:0];
    end_offset      = a.timeout_end - a.base[7:0];

    live_now           = a.state == QPS_OPEN || a.state == QPS_DRAIN;
    cum_after_next_now = next_less_cum[PSN_W-1] && next_less_cum[PSN_W-2:0] != '0;
    fires_now          = kind == K_TIMER && a.next != a.base && live_now;
    retry_over_now     = {1'b0, a.retry} + 5'd1 > {1'b0, max_retry};
    opening_now        = kind == K_CMD && cmd_code == QPC_OPEN && a.state == QPS_RESET;
    lanes_now          = opening_now ? 4'hF : range_lanes(a.base[7:0], a.next[7:0]);

    // the lanes are streamed for an applied acknowledgment, a resend
    // lookup, an expiry that opens a round and an OPEN
    streams_now = (kind == K_ACK && live_now) || kind == K_RESEND
               || (fires_now && !retry_over_now) || opening_now;

    moved       = kind == K_ACK && (a.state == QPS_OPEN || a.state == QPS_DRAIN)
                  && !cum_after_next && cum_after_base;
    hsack_moved = moved && hsack_before_cum;
    later       = hsack_moved ? high_after_cum : high_from_base && high_after_hsack;
    raises      = kind == K_ACK && live && !cum_after_next && later && high_before_next;
    starts      = kind == K_ACK && live && !cum_after_next && ack_nak
                  && (!(a.round_open && (moved ? cum_before_mark : base_before_mark))
                      || !high_before_mark);

    // the hole range ends at the timeout end while that is after the new
    // highest SACKed PSN
    end_kept  = a.timeout_round && !(moved && !cum_before_end) && !starts;
    end_later = raises ? high_before_end : hsack_moved ? cum_before_end : hsack_before_end;

    grant_over = wr_remaining[23:11] != '0 || (wr_remaining[10] && wr_remaining[9:0] != '0);
  end

  always_ff @(posedge clk) begin
    case (step)
      S_CHECK: counts <= counts_rd_data;

      S_DEC_A: begin
        fixed_seen <= |lane_fixed;
        fatal_seen <= |lane_fatal;
      end

      S_DEC_B: begin
        fixed_seen <= fixed_seen || (|lane_fixed);
        fatal_seen <= fatal_seen || (|lane_fatal);
      end

      // Every context and lane word of the lookup has been decoded by
      // FIND. A lookup that saw an uncorrectable one finds no hole, so no
      // frame leaves with the PSN or slot of a damaged word, and the
      // event sends the QP to ERROR.
      S_FIND: begin
        hole_index <= found_preferred ? hit_preferred : hit_any;
        hole_found <= (found_preferred || found_any) && live && !fatal_seen;
        hole_psn   <= {a.base[23:8] + 16'((found_preferred ? hit_preferred : hit_any) < a.base[7:0]),
                       found_preferred ? hit_preferred : hit_any};
      end

      S_SLOT1:
        mark_end <= hole_index + 1'b1;

      S_SLOT2: block <= map_rd_data;

      // a grant's block, from the map read in PLAN1 or the free list
      S_PLAN2: if (kind == K_GRANT) block <= need_block ? free_rd_data : map_rd_data;

      default: ;
    endcase

    // the bitmap lanes of an OPEN are overwritten, so their errors do not count
    if (pipe_valid[3] && !pipe_mark[3] && !opening) begin
      fixed_seen <= fixed_seen || (|lane_fixed);
      fatal_seen <= fatal_seen || (|lane_fatal);
    end

    // WALK
    // The walk's pipeline registers load in every cycle, because each is
    // read only under its own valid flag.
    walk1_group    <= walk_next;
    walk2_group    <= walk1_group;
    walk2_block    <= map_rd_data;
    walk3_group    <= walk2_group;
    walk3_block    <= walk2_block;
    walk3_flags    <= table_rd_data;
    walk3_released <= group_range(walk2_group, a.base[7:0], new_base[7:0], !advance);
    walk3_whole    <= group_range(walk2_group, a.base[7:0], new_base[7:0], !advance) >= 16'h8000;
    walk4_count    <= 5'($countones(walk3_flags & walk3_released));
    if (walk_step) begin
      if (walk3_valid && walk_frees) walk_freed[walk3_group] <= 1'b1;
      if (walk4_valid) completed <= completed + 9'(walk4_count);
    end

    // PLAN1
    // Each difference is taken once and serves every test on its pair.
    if (at_plan1) begin
      live         <= live_now;
      state_open   <= a.state == QPS_OPEN;
      fires        <= fires_now;
      retry_over   <= retry_over_now;
      need_block   <= !a.group_valid[a.gnext[7:4]];
      lane_pass    <= streams_now;
      lane_first   <= streams_now && lanes_now != '0;
      release_span <= group_span(a.base[7:4], 4'((ack_cum[7:0] - 8'd1) >> 4));

      cum_after_next   <= cum_after_next_now;
      cum_before_next  <= ahead(next_less_cum);
      cum_is_next      <= next_less_cum == '0;
      merge_far        <= next_less_cum[23:9] != '0 || (next_less_cum[8] && next_less_cum[7:0] != '0);
      cum_after_base   <= ahead(cum_less_base);
      // base before cum + 256, from cum - base without a second adder
      base_before_far  <= (cum_less_base[23:8] == 16'hFFFF && cum_less_base[7:0] != '0)
                          || (!cum_less_base[23] && cum_less_base[22:8] != 15'h7FFF);
      high_from_base   <= !ahead(a.base - ack_high);
      high_after_cum   <= ahead(ack_high - ack_cum);
      high_before_next <= ahead(a.next - ack_high);
      cum_before_mark  <= ahead(b.mark - ack_cum);
      base_before_mark <= ahead(b.mark - a.base);
      high_before_mark <= ahead(b.mark - ack_high);
      base_before_next <= next_less_base != '0;
      base_is_next     <= a.next == a.base;
      base_is_gnext    <= a.gnext == a.base;
      cum_is_gnext     <= a.gnext == ack_cum;
    end

    // The highest SACKed PSN and the timeout end are compared as offsets
    // from base. So are the cumulative and highest PSNs, whose offsets are
    // read only where the 24-bit tests put them in [base, next].
    if (at_plan1) begin
      hsack_before_cum <= hsack_offset < cum_less_base[7:0];
      high_after_hsack <= high_offset > hsack_offset;
      hsack_before_end <= hsack_offset < end_offset;
      cum_before_end   <= cum_less_base[7:0] < end_offset;
      high_before_end  <= high_offset < end_offset;
      hsack_wraps      <= a.hsack < a.base[7:0];
    end

    if (at_plan1) begin
      outstanding                <= a.gnext[7:0] - a.base[7:0];
      outstanding_from_cum       <= a.gnext[7:0] - ack_cum[7:0];
      wr_remaining               <= {b.wr0_length[23:10] - b.wr0_packet, b.wr0_length[9:0]};
      window_written             <= clamp_window(qpa_wdata);
      window_limit               <= (kind == K_QPA && qpa_write && qpa_engine && qpa_word == 4'd4)
                                    ? clamp_window(qpa_wdata) : b.window;
    end

    // PLAN2
    if (at_plan2) begin
      drop         <= !live || cum_after_next;
      advance      <= moved;
      new_base     <= moved ? ack_cum : a.base;
      new_hsack    <= raises ? ack_high[7:0] : hsack_moved ? ack_cum[7:0] : a.hsack;
      hsack_raised <= raises;
      hole_end     <= end_kept && end_later ? a.timeout_end
                    : raises ? ack_high[7:0] : hsack_moved ? ack_cum[7:0] : a.hsack;
      // an expiry's own pass takes [base, next), the end it writes
      if (fires && !retry_over)
        hole_end <= a.next[7:0];
    end

    if (at_plan2) begin
      kept_hsack    <= hsack_moved ? ack_cum[7:0] : a.hsack[7:0];
      merge_stop    <= merge_far ? ack_cum[7:0] : a.next[7:0];
      merge_empty   <= !live || cum_after_next
                       || (merge_far ? !base_before_far
                                     : !(moved ? cum_before_next : base_before_next));
      base_at_next  <= moved ? cum_is_next : base_is_next;
      base_at_gnext <= moved ? cum_is_gnext : base_is_gnext;
      round_ends    <= a.round_open && !(moved ? cum_before_mark : base_before_mark);
      round_starts  <= starts;
      timeout_ends  <= (moved && !cum_before_end) || starts;

      grant_len   <= grant_over ? 11'd1024 : wr_remaining[10:0];
      grant_first <= b.wr0_packet == '0;
      grant_last  <= !grant_over;
      send_ok     <= kind == K_GRANT && state_open && b.wr_count != '0 && window_fits
                     && (!need_block || free_avail) && !grant_valid && stage_room && desc_space
                     && !link_down && !fatal_seen;

      case (kind)
        K_ACK:   window_open_after <= moved ? window_fits_cum : window_fits;
        K_GRANT: window_open_after <= window_fits_more;
        default: window_open_after <= window_fits;
      endcase

      completed  <= '0;
      walk_count <= kind == K_ACK;
    end

    if (at_plan2) walk_freed <= '0;
  end

  // GRANT WRITES
  always_comb begin
    map_wr_en     = update && kind == K_GRANT && send_ok && need_block;
    map_wr_addr   = {qp, a.gnext[7:4]};
    map_wr_data   = block;
    table_wr_en   = update && kind == K_GRANT && send_ok;
    table_wr_addr = block;
    table_wr_data = (need_block ? 16'd0 : table_rd_data)
                  | (16'(grant_last) << a.gnext[3:0]);
  end

  // STATE UPDATE
  assign granted    = kind == K_GRANT && send_ok;
  assign resend_hit = kind == K_RESEND && hole_found;
  // a commit whose context word is uncorrectable drains its packet
  assign commit_ok  = kind == K_COMMIT && live && counts.discard == '0 && req_psn == a.next
                      && !fatal_seen;
  assign wr_taken   = kind == K_WR && state_open && b.wr_count != 2'd2 && wr_length != '0;

  always_comb begin
    a_new     = a;
    b_new     = b;
    to_error  = 1'b0;
    to_reset  = 1'b0;
    to_closed = 1'b0;
    wr_done   = 1'b0;

    // New base and highest SACKed PSN equal the old ones in every event
    // that does not move them, so they are taken without a kind test.
    a_new.base  = new_base;
    a_new.hsack = new_hsack;

    case (kind)
      K_ACK: if (!drop) begin
        if (advance)      a_new.retry = '0;
        if (round_ends)   a_new.round_open = 1'b0;
        if (timeout_ends) a_new.timeout_round = 1'b0;
        if (round_starts) begin
          a_new.round_open = 1'b1;
          b_new.mark       = a.next;
        end
        if (nak_queues) a_new.nakq_pending = 1'b1;
        if (a.state == QPS_DRAIN && base_at_next && base_at_gnext) begin
          to_reset  = 1'b1;
          to_closed = 1'b1;
        end
      end

      K_RESEND: begin
        if (frame_class == FR_RESEND_NAK)     a_new.nakq_pending = 1'b0;
        if (frame_class == FR_RESEND_TIMEOUT) a_new.toq_pending  = 1'b0;
        if (hole_found) b_new.mark = a.next;
      end

      K_COMMIT:
        if (commit_ok) a_new.next = a.next + 1'b1;

      K_GRANT: if (send_ok) begin
        a_new.gnext = a.gnext + 1'b1;
        a_new.group_valid[a.gnext[7:4]] = 1'b1;
        if (grant_last) begin
          wr_done          = 1'b1;
          b_new.wr0_msg    = b.wr1_msg;
          b_new.wr0_length = b.wr1_length;
          b_new.wr0_packet = '0;
          b_new.wr_count   = b.wr_count - 1'b1;
        end else begin
          b_new.wr0_packet = b.wr0_packet + 1'b1;
        end
      end

      K_TIMER: if (fires) begin
        a_new.retry = a.retry == 4'hF ? 4'hF : a.retry + 1'b1;
        if (retry_over) begin
          to_error = 1'b1;
        end else begin
          a_new.round_open    = 1'b1;
          a_new.timeout_round = 1'b1;
          a_new.timeout_end   = a.next[7:0];
          a_new.toq_pending   = 1'b1;
          b_new.mark          = a.next;
        end
      end

      K_CMD: begin
        if (cmd_code == QPC_CLOSE && state_open) begin
          a_new.state = QPS_DRAIN;
          if (base_is_next && base_is_gnext) begin
            to_reset  = 1'b1;
            to_closed = 1'b1;
          end
        end
        if (cmd_code == QPC_RESET) begin
          to_reset  = 1'b1;
          to_closed = 1'b1;
        end
      end

      K_WR: if (wr_taken) begin
        if (b.wr_count == '0) begin
          b_new.wr0_msg    = wr_msg;
          b_new.wr0_length = wr_length;
          b_new.wr0_packet = '0;
        end else begin
          b_new.wr1_msg    = wr_msg;
          b_new.wr1_length = wr_length;
        end
        b_new.wr_count = b.wr_count + 1'b1;
      end

      K_QPA:
        if (qpa_write && qpa_engine && qpa_word == 4'd4) b_new.window = window_written;

      K_SWEEP:
        if (a.state != QPS_RESET && a.state != QPS_ERROR) to_error = 1'b1;

      default: ;
    endcase

    // OPEN, which only a command in RESET makes
    if (opening) begin
      a_new.state         = QPS_OPEN;
      a_new.base          = cmd_start;
      a_new.retry         = '0;
      a_new.round_open    = 1'b0;
      a_new.timeout_round = 1'b0;
      a_new.group_valid   = '0;
      a_new.next          = cmd_start;
      a_new.gnext         = cmd_start;
      a_new.hsack         = cmd_start[7:0];
      b_new.mark          = cmd_start;
      b_new.window        = clamp_window(cmd_window);
      b_new.wr_count      = '0;
      b_new.wr0_packet    = '0;
    end

    // has-holes bit, kept for the events that do not stream the lanes
    if (kind == K_RESEND)                                    a_new.holes = hole_found && found_second;
    if ((kind == K_ACK && !drop) || (fires && !retry_over)) a_new.holes = has_holes;
    if (opening)                                             a_new.holes = 1'b0;

    // An uncorrectable word leaves the QP in ERROR with its blocks held,
    // because a damaged block list could free a block twice. A RESET still
    // clears it, and those blocks stay lost until the core is reset.
    if (fatal_seen && a.state != QPS_ERROR && !(kind == K_CMD && cmd_code == QPC_RESET))
      to_error = 1'b1;

    timer_stop_only = kind == K_TIMER && !fires;
    stays_live      = !to_reset && !to_error && (a_new.state == QPS_OPEN || a_new.state == QPS_DRAIN);
  end

`ifndef SYNTHESIS
  // resend has-holes bit against the lanes after the mark
  // The mark pass rewrites the entry of its own lane, so at UPDATE the
  // entries say which lanes still hold a hole.
  logic [3:0] lanes_with_holes;

  always_ff @(posedge clk) begin
    if (at_plan2) lanes_with_holes <= '0;
    if (c_valid)  lanes_with_holes[c_lane] <= |holes_c;
    if (!rst && update && kind == K_RESEND && a_new.holes != (hole_found && lanes_with_holes != '0))
      $error("retx_engine: resend lookup of QP %0d writes has-holes %0b, lanes with holes after the mark %b",
             qp, a_new.holes, lanes_with_holes);
  end
`endif

  // The decisions are registered at UPDATE and applied to the context in
  // APPLY, so the decision logic and the 256 bits it steers are not in one
  // cycle.

  always_ff @(posedge clk) begin
    if (update) begin
      held_reset <= to_reset;
      held_error <= to_error;
    end
  end

  always_comb begin
    a_applied = a_new;
    b_applied = b_new;
    a_applied.group_valid = a_new.group_valid & ~walk_freed;
    if (held_reset) begin
      a_applied.state    = QPS_RESET;
      b_applied.wr_count = '0;
    end
    if (held_error) a_applied.state = QPS_ERROR;
    if (held_reset || held_error) a_applied.group_valid = '0;
  end

  // WRITE BACK
  // Lanes are written as they leave C, and the context words in WRITE_A
  // and WRITE_B. Every event that reads a word writes it back, which also
  // scrubs a corrected single-bit error. The word written during INIT is
  // zero, which is a valid code word.
  logic write_init;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_init <= 1'b1;
    else     write_init <= step == S_INIT && init_count != 11'(WORDS - 1);

  always_ff @(posedge clk) begin
    logic [127:0] word;
    word[63:0]   = c_valid ? acked_c  : 64'(a);
    word[127:64] = c_valid ? resent_c : 64'(128'(a) >> 64);
    ram_wr_addr <= c_valid ? {1'b0, qp, c_lane} : {2'b10, step == S_WRITE_B, qp};
    ram_wr_data <= {ecc_encode(word[127:64]), ecc_encode(word[63:0])};
    if (write_init) begin
      ram_wr_addr <= init_count;
      ram_wr_data <= '0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ram_wr_en <= 1'b0;
    else     ram_wr_en <= (step == S_INIT && init_count < 11'(WORDS)) || step == S_WRITE_A
                       || step == S_WRITE_B || c_valid;
  end

  // Word A passes through the word B registers on its way in, and word B
  // moves into the word A registers in WRITE_A, because only those feed the
  // encoders. Each register then has two sources. The loads take flags
  // registered a step ahead, so the selects come straight from flip-flops.
  logic at_dec_a, at_dec_b, at_apply, at_write_a;
  logic [127:0] a_bits, b_bits;

  always_ff @(posedge clk) begin
    at_dec_a   <= step == S_CHECK;
    at_dec_b   <= step == S_DEC_A;
    at_apply   <= update;
    at_write_a <= step == S_APPLY;
  end

  always_ff @(posedge clk) begin
    if (at_dec_a) b_bits <= {word_lane[1], word_lane[0]};
    if (at_dec_b) begin
      a_bits <= b_bits;
      b_bits <= {word_lane[1], word_lane[0]};
    end
    if (at_apply)   a_bits <= a_applied;
    if (at_apply)   b_bits <= b_applied;
    if (at_write_a) a_bits <= b_bits;
  end

  assign a = ctx_a_t'(a_bits);
  assign b = ctx_b_t'(b_bits);

  // staged and discard counts (D3)
  // The block RAM keeps its words through a core reset, so the reset sweep
  // clears the counts of every QP in its first 256 cycles.
  always_ff @(posedge clk or posedge rst)
    if (rst) counts_init <= 1'b1;
    else     counts_init <= step == S_INIT && init_count < 11'(QPS - 1);

  assign counts_wr_en   = step == S_WRITE_A || counts_init;
  assign counts_wr_addr = counts_init ? init_count[7:0] : qp;

  always_ff @(posedge clk) begin
    if (update) begin
      counts_new.staged  <= counts.staged + 6'(granted) - 6'(kind == K_COMMIT && counts.staged != '0);
      counts_new.discard <= counts.discard - 6'(kind == K_COMMIT && counts.discard != '0);
    end
    if (step == S_APPLY && (held_reset || held_error)) counts_new.discard <= counts_new.staged;
  end

  // RESULTS

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_valid <= 1'b0;
    end else begin
      if (grant_valid && grant_ready) grant_valid <= 1'b0;
      if (update && granted)          grant_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (update && granted) grant <= '{qp: qp, msg: b.wr0_msg, offset: {b.wr0_packet, 10'd0},
                                      len: grant_len};

  // OUTPUTS TO THE SCHEDULER
  // The decisions are registered at update and announced in the next cycle
  // from the new context, to keep the state logic off the scheduler's
  // flag inputs.
  logic    announce;
  logic    said_holes, said_window, said_timer_write, said_timer_run, said_granted;
  logic    said_opening, said_nakq, said_toq, said_frame, said_frame_ok, said_timeout;
  txdesc_t said_desc;

  assign announce = step == S_WRITE_A;

  // A granted packet fits the window, so it fills the window exactly when
  // one more would not fit.
  logic grant_ack_req;
  assign grant_ack_req = grant_last || a.gnext[3:0] == 4'hF || !window_open_after;

  always_ff @(posedge clk) begin
    if (update) begin
      said_holes  <= stays_live && !opening
                     && a_new.holes;
      said_window <= window_open_after || opening;

      // the timer restarts on a base advance, a resend, an expiry and the
      // first commit after the QP was idle, and stops when nothing is out
      said_timer_write <= advance || resend_hit || fires || (commit_ok && base_is_next)
                          || timer_stop_only || to_reset || to_error || opening;
      said_timer_run   <= stays_live && !opening && !timer_stop_only && !(advance && base_at_next);

      said_granted  <= granted;
      said_opening  <= opening;
      said_nakq     <= nak_queues && !a.nakq_pending && stays_live;
      said_toq      <= fires && !retry_over && !a.toq_pending;
      said_frame    <= kind == K_RESEND || kind == K_COMMIT;
      said_frame_ok <= kind == K_RESEND ? hole_found : commit_ok;
      said_timeout  <= fires;
    end
  end

  // A grant's debit and a new deadline reach the scheduler one cycle after
  // WRITE_A, so a background request in WRITE_B can still rest on tokens
  // that the grant has spent or on a due bit that is about to clear. Such a
  // request waits for the idle cycle, when the scheduler has withdrawn it.
  always_ff @(posedge clk) begin
    hold_grant  <= step == S_WRITE_A && kind == K_GRANT;
    hold_expiry <= step == S_WRITE_A && said_timer_write;
  end

  // The descriptor is taken in APPLY, from the values that UPDATE saw, so
  // that it has enables of its own.
  txdesc_t grant_desc;

  assign grant_desc = '{resend: 1'b0, qp: qp, psn: a.gnext, msg: b.wr0_msg,
                        offset: {b.wr0_packet, 10'd0}, len: grant_len, first: grant_first,
                        last: grant_last, ack_req: grant_ack_req, slot: {block, a.gnext[3:0]}};

  always_ff @(posedge clk) begin
    if (at_apply) said_desc <= grant_desc;
  end

  always_comb begin
    vec_write      = announce;
    vec_qp         = qp;
    vec_holes      = said_holes;
    vec_new_ok     = a.state == QPS_OPEN && b.wr_count != '0 && said_window;
    vec_need_block = !a.group_valid[a.gnext[7:4]];

    timer_write = announce && said_timer_write;
    timer_qp    = qp;
    timer_run   = said_timer_run;

    debit_valid = announce && said_granted;
    debit_qp    = qp;
    debit_len   = said_desc.len;
    fill_valid  = announce && said_opening;
    fill_qp     = qp;

    nakq_push = announce && said_nakq;
    toq_push  = announce && said_toq;
    queue_qp  = qp;

    desc_push  = announce && said_granted;
    desc       = said_desc;

    frame_done = announce && said_frame;
    frame_ok   = said_frame_ok;
    frame_desc = '{resend: 1'b1, qp: qp, psn: hole_psn, msg: '0, offset: '0, len: '0,
                   first: 1'b0, last: 1'b0, ack_req: 1'b1, slot: {block, hole_psn[3:0]}};

    timeout_stat    = announce && said_timeout;
    timeout_stat_qp = qp;
  end

  // HOST EVENTS
  // An event fills three slots at its update, and they enter the FIFO one
  // per cycle. A new event is taken only while its three slots, and a
  // PORT_UP raised in the same cycle, would fit. Slots and FIFO hold the
  // record in 36 bits: a flag for a COMPLETION or WR_CREDIT record, which
  // the code then tells apart, the three code bits that the engine's own
  // events use, the QP and the count.
  localparam logic [2:0] HK_COMPLETION = 3'd0;
  localparam logic [2:0] HK_WR_CREDIT  = 3'd1;

  typedef struct packed {
    logic        credit;        // COMPLETION or WR_CREDIT
    qp_t         qp;
    logic [2:0]  code;
    logic [23:0] count;
  } hev_entry_t;

  hev_entry_t hev_slot [3];
  hev_entry_t hev_head;
  logic [2:0] hev_slot_valid;
  hev_entry_t hev_fifo [16];
  logic [4:0] hev_rd, hev_wr;
  logic [1:0] hev_push_index;
  logic       hev_push;

  // PORT_UP follows the sweep of the same link drop, and takes slot 0 in an
  // idle cycle.
  assign up_start = up_pending && idle && !sweep_pending
                 && !sweep_active && hev_slot_valid == '0 && hev_room;

  always_comb begin
    hev_push_index = 2'd0;
    if (!hev_slot_valid[0]) hev_push_index = hev_slot_valid[1] ? 2'd1 : 2'd2;
    hev_push     = |hev_slot_valid;
    hev_room_now = 5'(hev_wr - hev_rd) + 5'($countones(hev_slot_valid)) <= 5'd12;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hev_slot_valid <= '0;
      hev_rd         <= '0;
      hev_wr         <= '0;
    end else begin
      if (hev_push) begin
        hev_slot_valid[hev_push_index] <= 1'b0;
        hev_wr <= hev_wr + 1'b1;
      end
      if (hev_valid && hev_ready) hev_rd <= hev_rd + 1'b1;
      if (up_start) hev_slot_valid[0] <= 1'b1;
      if (update) begin
        hev_slot_valid[0] <= (kind == K_ACK && !drop && completed != '0) || event_down;
        hev_slot_valid[1] <= (granted && wr_done) || event_lost;
        hev_slot_valid[2] <= (to_error && a.state != QPS_ERROR) || to_closed
                             || (kind == K_WR && !wr_taken);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_start) hev_slot[0] <= '{credit: 1'b0, qp: '0, code: EV_PORT_UP[2:0], count: 24'd0};
    if (update) begin
      hev_slot[0] <= event_down
                   ? '{credit: 1'b0, qp: '0, code: EV_PORT_DOWN[2:0], count: 24'd0}
                   : '{credit: 1'b1, qp: qp, code: HK_COMPLETION, count: 24'(completed)};
      hev_slot[1] <= event_lost
                   ? '{credit: 1'b0, qp: '0, code: EV_RETENTION_LOST[2:0], count: 24'd0}
                   : '{credit: 1'b1, qp: qp, code: HK_WR_CREDIT, count: 24'd1};
      hev_slot[2] <= '{credit: 1'b0, qp: qp, count: to_closed ? a.next : 24'd0,
                       code: to_closed ? EV_QP_CLOSED[2:0]
                           : (kind == K_WR && !wr_taken) ? EV_WR_OVERFLOW[2:0] : EV_QP_ERROR[2:0]};
    end
    if (hev_push) hev_fifo[hev_wr[3:0]] <= hev_slot[hev_push_index];
  end

  assign hev_valid = hev_wr != hev_rd;
  assign hev_head  = hev_fifo[hev_rd[3:0]];
  assign hev = '{ltype: !hev_head.credit ? LT_EVENT
                     : hev_head.code == HK_COMPLETION ? LT_COMPLETION : LT_WR_CREDIT,
                 qp: hev_head.qp, code: hev_head.credit ? 8'd0 : {5'd0, hev_head.code},
                 count: hev_head.count};

  // INDIRECT READ ANSWER
  always_ff @(posedge clk or posedge rst) begin
    if (rst) qpa_rvalid <= 1'b0;
    else     qpa_rvalid <= update && kind == K_QPA && !qpa_write;
  end

  always_ff @(posedge clk) begin
    if (update && kind == K_QPA) begin
      qpa_rdata <= '0;
      if (qpa_sched) begin
        if (qpa_word == 4'd2) qpa_rdata <= {30'd0, b.wr_count};
      end else if (qpa_engine) begin
        case (qpa_word)
          4'd0: qpa_rdata <= {20'd0, a.retry, 6'd0, a.state};
          4'd1: qpa_rdata <= {8'd0, a.base};
          4'd2: qpa_rdata <= {8'd0, a.next};
          4'd3: qpa_rdata <= {8'd0, a.base[23:8] + 16'(hsack_wraps), a.hsack};
          4'd4: qpa_rdata <= {24'd0, b.window};
          default: ;
        endcase
      end
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= '0;
      if (update) begin
        events[EVB_ACK]         <= kind == K_ACK && !drop;
        events[EVB_NAK]         <= kind == K_ACK && !drop && ack_nak;
        events[EVB_ACK_DROPPED] <= kind == K_ACK && drop;
        events[EVB_GRANT]       <= granted;
        events[EVB_TIMEOUT]     <= fires;
        events[EVB_RETRY_ERROR] <= fires && retry_over;
        events[EVB_WR_OVERFLOW] <= kind == K_WR && !wr_taken;
        events[EVB_ROUND_NAK]   <= kind == K_ACK && round_starts;
        events[EVB_BLOCK_WAIT]  <= kind == K_GRANT && !send_ok && need_block && !free_avail;
        events[EVB_ECC_FIXED]   <= fixed_seen;
        events[EVB_ECC_FATAL]   <= fatal_seen;
        events[EVB_COMPLETION]  <= kind == K_ACK && !drop && completed != '0;
        events[EVB_SWEEP]       <= kind == K_SWEEP && qp == '0;
      end
    end
  end

endmodule
