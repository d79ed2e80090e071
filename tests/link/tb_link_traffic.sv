// Traffic, fault and reset testbench of host_link around the column crossings, against a behavioural host.
`timescale 1ps / 1ps
module tb_link_traffic;
  import slice_pkg::*;
  import link_code_pkg::*;

  localparam int BIT_PS  = 1667;
  localparam int CORE_PS = 11111;

  // DEVICE
  logic             clk = 1'b0, rst = 1'b1, arst_n = 1'b0;
  logic [1:0]       host_clk = '0, slice_clk;
  logic [1:0][4:0]  host_lanes = '0, slice_lanes;
  logic [3:0]       wr_valid, qpcmd_valid, grant_ready, hev_ready, fwd_ready;
  logic [3:0]       wr_ready = '1, qpcmd_ready = '1, grant_valid = '0, hev_valid = '0;
  wr_t [3:0]        wr;
  qpcmd_t [3:0]     qpcmd;
  grant_t [3:0]     grant = '0;
  hostev_t [3:0]    hev = '0;
  grant_count_t [3:0] hev_tag = '0;
  logic [3:0]       stage_free;
  logic [3:0][7:0]  stage_free_words;
  logic [3:0][63:0] fwd_data = '0, new_data;
  logic [3:0][7:0]  fwd_keep = '0, new_keep;
  logic [3:0]       fwd_sop = '0, fwd_eop = '0, fwd_valid = '0;
  logic [3:0]       new_sop, new_eop, new_valid, new_avail;
  logic [3:0]       new_ready = '1, link_down = '0;
  grant_t [3:0]     new_tag;
  logic [3:0][15:0] new_sum;
  logic [1:0]       sublink_up;
  logic [15:0]      link_events;

  host_link dut (
    .clk (clk), .rst (rst), .arst_n (arst_n),
    .l_rx_clk (host_clk[0]), .l_rxd (host_lanes[0]), .l_tx_clk (slice_clk[0]), .l_txd (slice_lanes[0]),
    .r_rx_clk (host_clk[1]), .r_rxd (host_lanes[1]), .r_tx_clk (slice_clk[1]), .r_txd (slice_lanes[1]),
    .wr_valid (wr_valid), .wr_ready (wr_ready), .wr (wr),
    .qpcmd_valid (qpcmd_valid), .qpcmd_ready (qpcmd_ready), .qpcmd (qpcmd),
    .grant_valid (grant_valid), .grant_ready (grant_ready), .grant (grant),
    .hev_valid (hev_valid), .hev_ready (hev_ready), .hev (hev), .hev_tag (hev_tag),
    .stage_free (stage_free), .stage_free_words (stage_free_words),
    .fwd_data (fwd_data), .fwd_keep (fwd_keep), .fwd_sop (fwd_sop), .fwd_eop (fwd_eop),
    .fwd_valid (fwd_valid), .fwd_ready (fwd_ready),
    .new_data (new_data), .new_keep (new_keep), .new_sop (new_sop), .new_eop (new_eop),
    .new_valid (new_valid), .new_ready (new_ready), .new_tag (new_tag), .new_sum (new_sum),
    .new_avail (new_avail), .link_down (link_down),
    .sublink_up (sublink_up), .link_events (link_events)
  );

  always #(CORE_PS / 2) clk = !clk;

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("MISS %s at %0t ps", what, $time);
    end
  endtask

  function automatic logic [31:0] crc32(input byte unsigned b[$], input int n);
    logic [31:0] c = 32'hFFFFFFFF;
    for (int i = 0; i < n; i++)
      for (int j = 0; j < 8; j++) begin
        logic fb = c[0] ^ b[i][j];
        c = (c >> 1) ^ (fb ? 32'hEDB88320 : 32'h0);
      end
    return ~c;
  endfunction

  // HOST TRANSMITTER
  // host_stop holds the host's forwarded clock, which stops both
  // directions of the side. Credit is counted when an RX_CREDIT with a
  // good CRC is sent and cleared when the slice starts sending training.
  byte unsigned tx_bytes [2][$];
  int           tx_lengths [2][$];
  bit           host_aligned [2], host_up [2], host_stop [2];
  int           tx_align_count [2];
  bit           tx_train_data [2];
  byte unsigned tx_frame [2][$];
  int           tx_frame_pos [2];
  bit           tx_in_frame [2], tx_end_due [2];
  bit           corrupt_next [2];
  int           host_credit [4];

  // Every command frame queued spends command credit, whether the host
  // had any or not.
  int command_spent [4];

  task automatic queue_frame(input int s, input byte unsigned hdr[16], input byte unsigned body[$]);
    for (int i = 0; i < 16; i++) tx_bytes[s].push_back(hdr[i]);
    foreach (body[i]) tx_bytes[s].push_back(body[i]);
    tx_lengths[s].push_back(16 + body.size());
    if (hdr[0] == LT_WORK_REQUEST || hdr[0] == LT_QP_COMMAND) command_spent[hdr[1] % 4]++;
  endtask

  function automatic column_t control(input logic [7:0] k);
    column_t c;
    for (int l = 0; l < 5; l++) c[l] = '{k: 1'b1, data: k};
    return c;
  endfunction

  function automatic column_t data_column(input logic [7:0] d[5]);
    column_t c;
    for (int l = 0; l < 5; l++) c[l] = '{k: 1'b0, data: d[l]};
    return c;
  endfunction

  function automatic column_t next_host_column(input int s);
    logic [7:0] d [5];
    if (tx_align_count[s] >= 63) begin
      tx_align_count[s] = 0;
      return control(K28_3);
    end
    tx_align_count[s]++;
    if (!host_up[s]) begin
      tx_in_frame[s] = 1'b0;
      tx_end_due[s] = 1'b0;
      tx_train_data[s] = !tx_train_data[s];
      if (!tx_train_data[s]) return control(K28_5);
      for (int l = 0; l < 5; l++) d[l] = host_aligned[s] ? D5_2 : D10_2;
      return data_column(d);
    end
    if (tx_end_due[s]) begin
      tx_end_due[s] = 1'b0;
      return control(K29_7);
    end
    if (tx_in_frame[s]) begin
      for (int l = 0; l < 5; l++) d[l] = tx_frame[s][tx_frame_pos[s] + l];
      tx_frame_pos[s] += 5;
      if (tx_frame_pos[s] >= tx_frame[s].size()) begin
        tx_in_frame[s] = 1'b0;
        tx_end_due[s]  = 1'b1;
      end
      return data_column(d);
    end
    if (tx_lengths[s].size() != 0) begin
      int n = tx_lengths[s].pop_front();
      logic [31:0] c;
      tx_frame[s].delete();
      for (int i = 0; i < n; i++) tx_frame[s].push_back(tx_bytes[s].pop_front());
      c = crc32(tx_frame[s], n);
      if (corrupt_next[s]) c ^= 32'h1;
      else if (tx_frame[s][0] == LT_RX_CREDIT)
        host_credit[tx_frame[s][1] % 4] += {tx_frame[s][14], tx_frame[s][15]};
      corrupt_next[s] = 1'b0;
      for (int i = 0; i < 4; i++) tx_frame[s].push_back(c[8*i +: 8]);
      while (tx_frame[s].size() % 5 != 0) tx_frame[s].push_back(8'h0);
      tx_frame_pos[s] = 0;
      tx_in_frame[s]  = 1'b1;
      return control(K27_7);
    end
    return control(K28_5);
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_host_tx
    initial begin
      logic [4:0] rd = '0;
      logic [9:0] code [5];
      column_t    c;
      #(BIT_PS * 3 * (s + 1));
      forever begin
        c = next_host_column(s);
        for (int l = 0; l < 5; l++) begin
          {rd[l], code[l]} = encode(c[l].k, c[l].data, rd[l]);
        end
        for (int b = 9; b >= 0; b--) begin
          while (host_stop[s]) #(BIT_PS);
          for (int l = 0; l < 5; l++) host_lanes[s][l] = code[l][b];
          host_clk[s] = !host_clk[s];
          #(BIT_PS);
        end
      end
    end
  end

  // HOST RECEIVER
  // Good frames are kept per side. A data column outside a frame that is
  // not training is stray, which is what a cut frame finished after a
  // retrain would look like.
  byte unsigned rx_bytes [2][$];
  int           rx_lengths [2][$];
  int           rx_good_columns [2];
  bit           rx_in_frame [2];
  byte unsigned rx_frame [2][$];
  int           rx_bad [2], rx_stray [2], credit_violations;
  int           command_credit [4], command_credit_frames [4];
  bit           rx_training [2];
  int           rx_idles [2];
  longint       rx_end_time [2][$];
  longint       rx_start_time [2][$];
  longint       rx_started [2];

  task automatic host_column(input int s, input column_t c);
    bit all_k = 1, no_k = 1, same = 1;
    for (int l = 0; l < 5; l++) begin
      all_k &= c[l].k;
      no_k  &= !c[l].k;
      same  &= c[l].data == c[0].data;
    end
    if (!(all_k || no_k) || (all_k && !same)) begin
      rx_good_columns[s] = 0;
      host_aligned[s] = 1'b0;
      host_up[s] = 1'b0;
      rx_in_frame[s] = 1'b0;
      return;
    end
    if (rx_good_columns[s] < 16) rx_good_columns[s]++;
    else host_aligned[s] = 1'b1;

    if (all_k && c[0].data == K28_3) return;
    // training alternates idle and data columns, so two idles in a row or
    // a start mean the slice is up
    if (all_k && c[0].data == K28_5) rx_idles[s]++;
    else rx_idles[s] = 0;
    if (rx_idles[s] >= 2 || (all_k && c[0].data == K27_7)) rx_training[s] = 1'b0;
    if (rx_in_frame[s]) begin
      if (no_k) begin
        for (int l = 0; l < 5; l++) rx_frame[s].push_back(c[l].data);
      end else begin
        int n = rx_frame[s].size();
        int length = (n >= 4) ? {rx_frame[s][2], rx_frame[s][3]} : 0;
        logic [31:0] crc = crc32(rx_frame[s], 16 + length);
        bit ok = c[0].data == K29_7 && n == ((20 + length + 4) / 5) * 5;
        for (int i = 0; ok && i < 4; i++) ok = rx_frame[s][16 + length + i] == crc[8*i +: 8];
        for (int i = 20 + length; ok && i < n; i++) ok = rx_frame[s][i] == 8'h0;
        rx_in_frame[s] = 1'b0;
        if (ok && rx_frame[s][0] == LT_COMMAND_CREDIT) begin
          // command places returned are counted, not queued with the other frames
          command_credit[rx_frame[s][1] % 4] += {rx_frame[s][13], rx_frame[s][14], rx_frame[s][15]};
          command_credit_frames[rx_frame[s][1] % 4]++;
        end else if (ok) begin
          if (rx_frame[s][0] == LT_RX_FRAME) begin
            int p = rx_frame[s][1] % 4;
            if (host_credit[p] <= 0) begin
              credit_violations++;
              $display("%0t RX_FRAME for port %0d without credit", $time, p);
            end
            else host_credit[p]--;
          end
          for (int i = 0; i < 16 + length; i++) rx_bytes[s].push_back(rx_frame[s][i]);
          rx_lengths[s].push_back(16 + length);
          rx_end_time[s].push_back($time);
          rx_start_time[s].push_back(rx_started[s]);
        end else begin
          rx_bad[s]++;
        end
        if (all_k && c[0].data == K27_7) begin
          rx_in_frame[s] = 1'b1;
          rx_started[s]  = $time;
          rx_frame[s].delete();
        end
      end
      return;
    end
    if (all_k && c[0].data == K27_7) begin
      rx_in_frame[s] = 1'b1;
      rx_started[s]  = $time;
      rx_frame[s].delete();
    end else if (no_k && (c[0].data == D5_2 || c[0].data == D10_2) && same) begin
      if (!rx_training[s]) begin
        host_credit[2*s] = 0;
        host_credit[2*s+1] = 0;
        for (int p = 2 * s; p < 2 * s + 2; p++) begin
          command_credit[p] = 0;
          command_spent[p] = 0;
        end
      end
      rx_training[s] = 1'b1;
      if (c[0].data == D5_2 && host_aligned[s]) host_up[s] = 1'b1;
      if (c[0].data == D10_2) host_up[s] = 1'b0;
    end else if (no_k) begin
      rx_stray[s]++;
    end
  endtask

  for (genvar s = 0; s < 2; s++) begin : g_host_rx
    initial begin
      logic [9:0] shift [5];
      int         count [5];
      bit         locked [5];
      symbol_t    got [5];
      logic       rd [5];
      column_t    c;
      for (int l = 0; l < 5; l++) begin
        shift[l] = '0; count[l] = 0; locked[l] = 0; rd[l] = 0;
      end
      forever begin
        int ready;
        ready = 0;
        @(slice_clk[s]);
        #(BIT_PS / 2);
        for (int l = 0; l < 5; l++) begin
          decoded_t d;
          shift[l] = {shift[l][8:0], slice_lanes[s][l]};
          count[l]++;
          if (!locked[l] && is_comma(shift[l][9:3])) begin
            locked[l] = 1'b1;
            count[l]  = 10;
            rd[l]     = shift[l][9:4] == 6'b110000;
          end
          if (locked[l] && count[l] == 10) begin
            count[l] = 0;
            d = decode(shift[l], rd[l]);
            rd[l] = d.rd;
            got[l] = '{k: d.k, data: d.data};
            if (d.error) locked[l] = 1'b0;
            ready++;
          end
        end
        if (ready == 5) begin
          for (int l = 0; l < 5; l++) c[l] = got[l];
          host_column(s, c);
        end
      end
    end
  end

  // CORE-SIDE CAPTURE
  wr_t    wr_seen [4][$];
  int     credit_seen [2];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      if (wr_valid[p] && wr_ready[p]) wr_seen[p].push_back(wr[p]);
    if (|dut.g_side[0].credit_add) credit_seen[0]++;
    if (|dut.g_side[1].credit_add) credit_seen[1]++;
  end

  // SLOW ENGINE
  // While slow_engine is set, each port takes a QP command at most every
  // 24 core cycles and a work request every 14, as the engine does. A
  // stopped port takes nothing, as during a sweep.
  qpcmd_t qpcmd_seen [4][$];
  bit     slow_engine = 1'b0;
  bit     engine_stopped [4];
  int     engine_wait [4];

  int     word_peak = 0, queue_peak = 0;

  always @(posedge clk) begin
    if (slow_engine && dut.g_side[0].u_side.u_rx_buffer.word_level > word_peak)
      word_peak = dut.g_side[0].u_side.u_rx_buffer.word_level;
    if (slow_engine && dut.g_side[0].u_side.u_rx_buffer.count[0] > queue_peak)
      queue_peak = dut.g_side[0].u_side.u_rx_buffer.count[0];
    for (int p = 0; p < 4; p++) begin
      if (qpcmd_valid[p] && qpcmd_ready[p]) qpcmd_seen[p].push_back(qpcmd[p]);
      if (!slow_engine) begin
        engine_wait[p] = 0;
      end else if (qpcmd_valid[p] && qpcmd_ready[p]) begin
        engine_wait[p] = 23;
      end else if (wr_valid[p] && wr_ready[p]) begin
        engine_wait[p] = 13;
      end else if (engine_wait[p] != 0) begin
        engine_wait[p]--;
      end
      wr_ready[p]    <= engine_wait[p] == 0 && !engine_stopped[p];
      qpcmd_ready[p] <= engine_wait[p] == 0 && !engine_stopped[p];
    end
  end

  byte unsigned staged [4][$];
  grant_t       staged_tag [4][$];
  logic [15:0]  staged_sum [4][$];

  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (new_valid[p] && new_ready[p]) begin
        if (new_sop[p]) begin
          staged_tag[p].push_back(new_tag[p]);
          staged_sum[p].push_back(new_sum[p]);
        end
        for (int i = 0; i < 8; i++)
          if (new_keep[p][i]) staged[p].push_back(new_data[p][8*i +: 8]);
      end

  int event_count [16];
  always @(posedge clk)
    for (int e = 0; e < 16; e++) if (link_events[e]) event_count[e]++;

  // GRANT COUNT, CREDIT AND FRAMER STARTS
  // The bench plays the engine, so it counts the grants of each port that
  // staging took since the core reset, the credit that staging gives back
  // and the cycles in which the right side's framer starts a received frame.
  grant_count_t grants_given [4];
  int           free_pulses [4];
  longint       rx_pop_times [$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst) grants_given[p] <= '0;
      else if (grant_valid[p] && grant_ready[p]) grants_given[p] <= grants_given[p] + 1'b1;
      if (stage_free[p]) free_pulses[p]++;
    end
    if (dut.g_side[1].u_side.rxf_pop) rx_pop_times.push_back($time);
  end


  // CROSSING ASSERTIONS
  // The receive crossing never fills, the length FIFO never meets a push
  // when full, the transmit crossing never refuses the framer and the word
  // buffer never loses a word. Starved counts align columns sent inside a
  // frame because the transmit crossing was empty.
  int rx_crossing_full, rxf_full_push, tx_crossing_refused, words_lost;
  int starved [2];

  for (genvar s = 0; s < 2; s++) begin : g_assert
    always @(posedge dut.g_side[s].u_side.clk) begin
      if (dut.g_side[s].u_side.overflow && !dut.g_side[s].u_side.u_rx_fifo.wr_in_rst &&
          dut.g_side[s].u_side.u_rx_fifo.wr_far_alive) begin
        rx_crossing_full++;
        $display("%0t receive crossing of side %0d full", $time, s);
      end
      if (dut.g_side[s].u_side.u_tx_mux.advance && dut.g_side[s].u_side.u_tx_mux.in_frame &&
          dut.g_side[s].u_side.u_tx_mux.act_align && dut.g_side[s].u_side.up_tx &&
          dut.g_side[s].u_side.u_tx_mux.since_align < 7'd99)
        starved[s]++;
    end

    always @(posedge clk) begin
      if (dut.g_side[s].u_side.u_rxf_fifo.wr_en && dut.g_side[s].u_side.u_rxf_fifo.full) rxf_full_push++;
      if (dut.g_side[s].u_side.col_push && !dut.g_side[s].u_side.tx_col_ready) tx_crossing_refused++;
      if (dut.g_side[s].u_side.u_rx_frame.write_lost) words_lost++;
    end
  end

  // Link cycles from the END of a frame into the receive crossing to the
  // core's fault for it in link_train.
  longint end_pushed_at [2];
  int     fault_latency [2][$];

  for (genvar s = 0; s < 2; s++) begin : g_latency
    always @(posedge dut.g_side[s].u_side.clk) begin
      if (dut.g_side[s].u_side.filter_push && dut.g_side[s].u_side.filter_entry.kind == COL_END)
        end_pushed_at[s] = $time;
      if (dut.g_side[s].u_side.core_fault_seen)
        fault_latency[s].push_back(int'(($time - end_pushed_at[s]) / (4 * BIT_PS)));
    end
  end

  task automatic check_crossings(input string when);
    check(rx_crossing_full == 0, {"receive crossing never full, ", when});
    check(rxf_full_push == 0, {"no length entry pushed into a full FIFO, ", when});
    check(tx_crossing_refused == 0, {"transmit crossing never refuses a column, ", when});
    check(words_lost == 0, {"no received word lost, ", when});
  endtask

  // RX_CREDIT frames with 100-byte bodies for port 1 while filling is set,
  // one whenever the left side's host has nothing else to send
  bit filling = 1'b0;
  int fillers = 0, credit_wait_ns = 0;

  always begin
    #10000;
    if (filling) begin
      if (tx_lengths[0].size() == 0 && !tx_in_frame[0]) begin
        automatic byte unsigned fh [16];
        automatic byte unsigned filler_body [$];
        for (int i = 0; i < 100; i++) filler_body.push_back(8'(i));
        header(fh, LT_RX_CREDIT, 1, 100, 0, 0, 0, 0, 1);
        queue_frame(0, fh, filler_body);
        fillers++;
      end
      if (command_credit[0] - command_spent[0] <= 0) credit_wait_ns += 10;
    end
  end

  // a command frame sent only with command credit
  task automatic send_command(input int port, input byte unsigned h[16]);
    byte unsigned none [$];
    while (command_credit[port] - command_spent[port] <= 0) #10000;
    queue_frame(port / 2, h, none);
  endtask

  // STIMULUS HELPERS
  function automatic void header(output byte unsigned h[16], input byte unsigned frame_type,
                                 input int port, input int length, input int qp, input int code,
                                 input int msg, input int offset, input int arg);
    h[0] = frame_type;        h[1] = 8'(port);
    h[2] = 8'(length >> 8);   h[3] = 8'(length);
    h[4] = 8'(qp);            h[5] = 8'(code);
    h[6] = 8'(msg >> 8);      h[7] = 8'(msg);
    h[8] = 8'(offset >> 16);  h[9] = 8'(offset >> 8);  h[10] = 8'(offset);
    h[11] = 0;
    h[12] = 8'(arg >> 24);    h[13] = 8'(arg >> 16);   h[14] = 8'(arg >> 8); h[15] = 8'(arg);
  endfunction

  function automatic byte unsigned pattern(input int port, input int qp, input int offset, input int i);
    return 8'(port * 37 + qp * 11 + offset / 64 + i * 7 + (i >> 8));
  endfunction

  function automatic logic [15:0] ones_sum(input byte unsigned b[$]);
    logic [31:0] s = 0;
    for (int i = 0; i < b.size(); i += 2)
      s += {b[i], (i + 1 < b.size()) ? b[i+1] : 8'h0};
    s = s[15:0] + s[31:16];
    s = s[15:0] + s[31:16];
    return s[15:0];
  endfunction

  task automatic wait_accept(input int kind, input int port);
    bit taken;
    do begin
      #1;
      case (kind)
        0:       taken = grant_ready[port];
        1:       taken = fwd_ready[port];
        default: taken = hev_ready[port];
      endcase
      @(negedge clk);
    end while (!taken);
  endtask

  task automatic give_grant(input int port, input grant_t g);
    @(negedge clk);
    grant[port] = g;
    grant_valid[port] = 1'b1;
    wait_accept(0, port);
    grant_valid[port] = 1'b0;
  endtask

  // a host event with the grant count of its port, plus ahead more grants
  task automatic give_event(input int port, input hostev_t e, input int ahead = 0);
    @(negedge clk);
    hev[port] = e;
    hev_tag[port] = grants_given[port] + grant_count_t'(ahead);
    hev_valid[port] = 1'b1;
    wait_accept(2, port);
    hev_valid[port] = 1'b0;
  endtask

  task automatic push_body(input int port, input grant_t g, input byte unsigned body[$]);
    byte unsigned h [16];
    header(h, LT_PAYLOAD, port, g.len, g.qp, 0, g.msg, g.offset, 0);
    queue_frame(port / 2, h, body);
  endtask

  task automatic push_payload(input int port, input grant_t g);
    byte unsigned body [$];
    for (int i = 0; i < g.len; i++) body.push_back(pattern(port, g.qp, g.offset, i));
    push_body(port, g, body);
  endtask

  task automatic send_credit(input int port, input int amount);
    byte unsigned h [16];
    byte unsigned none [$];
    header(h, LT_RX_CREDIT, port, 0, 0, 0, 0, 0, amount);
    queue_frame(port / 2, h, none);
  endtask

  // a frame from a port toward the host, one word per cycle or with gaps
  task automatic send_fwd(input int port, input byte unsigned f[$], input int gap, input bit now = 1'b0);
    if (!now) @(negedge clk);
    for (int i = 0; i < f.size(); i += 8) begin
      logic [63:0] w = '0;
      logic [7:0]  k = '0;
      for (int j = 0; j < 8 && i + j < f.size(); j++) begin
        w[8*j +: 8] = f[i+j];
        k[j] = 1'b1;
      end
      fwd_data[port]  = w;
      fwd_keep[port]  = k;
      fwd_sop[port]   = i == 0;
      fwd_eop[port]   = i + 8 >= f.size();
      fwd_valid[port] = 1'b1;
      wait_accept(1, port);
      if (gap != 0) begin
        fwd_valid[port] = 1'b0;
        repeat (gap) @(negedge clk);
      end
    end
    fwd_valid[port] = 1'b0;
  endtask

  function automatic void body_of(output byte unsigned f[$], input int port, input int n, input int tag);
    f.delete();
    for (int i = 0; i < n; i++) f.push_back(8'(tag * 29 + i * 13 + (i >> 7) + port));
  endfunction

  // Frames that reached the host, sorted by type: RX_FRAME bodies and
  // GRANTs per port.
  typedef byte unsigned bytes_t [$];
  bytes_t rx_frames [4][$];
  grant_t grants_seen [4][$];
  int     other_frames [2];

  function automatic bit same_frames(input bytes_t a[$], input bytes_t b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic sort_rx(input int s);
    while (rx_lengths[s].size() != 0) begin
      int n = rx_lengths[s].pop_front();
      bytes_t f;
      void'(rx_end_time[s].pop_front());
      void'(rx_start_time[s].pop_front());
      for (int i = 0; i < n; i++) f.push_back(rx_bytes[s].pop_front());
      if (f[0] == LT_RX_FRAME) begin
        rx_frames[f[1] % 4].push_back(f[16:n-1]);
      end else if (f[0] == LT_GRANT) begin
        grants_seen[f[1] % 4].push_back('{qp: f[4], msg: {f[6], f[7]}, offset: {f[8], f[9], f[10]},
                                          len: 11'({f[14], f[15]})});
      end else begin
        other_frames[s]++;
      end
    end
  endtask

  // Frames that reached the host on one side, in order, with their start
  // and end times.
  typedef struct {
    byte unsigned kind;
    int           port;
    int           qp;
    int           msg;
    int           code;
    int           count;
    longint       start;
    longint       stop;
  } host_frame_t;

  task automatic take_frames(input int s, output host_frame_t list [$]);
    list.delete();
    while (rx_lengths[s].size() != 0) begin
      int n = rx_lengths[s].pop_front();
      bytes_t      b;
      host_frame_t h;
      h.stop  = rx_end_time[s].pop_front();
      h.start = rx_start_time[s].pop_front();
      for (int i = 0; i < n; i++) b.push_back(rx_bytes[s].pop_front());
      h.kind  = b[0];
      h.port  = b[1];
      h.qp    = b[4];
      h.code  = b[5];
      h.msg   = {b[6], b[7]};
      h.count = {b[12], b[13], b[14], b[15]};
      list.push_back(h);
    end
  endtask

  function automatic int find_frame(input host_frame_t list [$], input byte unsigned kind,
                                    input int port, input int key);
    foreach (list[i])
      if (list[i].kind == kind && list[i].port == port
          && (kind == LT_GRANT ? list[i].msg : list[i].count) == key)
        return i;
    return -1;
  endfunction

  task automatic wait_up(input int s, input int timeout_us);
    for (int t = 0; t < timeout_us * 10 && !(sublink_up[s] && host_up[s]); t++) #100000;
  endtask

  task automatic wait_down(input int s, input int timeout_us);
    for (int t = 0; t < timeout_us * 100 && sublink_up[s]; t++) #10000;
  endtask

  task automatic settle(input int s);
    for (int t = 0; t < 2000 && (tx_lengths[s].size() != 0 || tx_in_frame[s]); t++) #100000;
    #20000000;
  endtask

  // SEQUENCE
  initial begin
    byte unsigned body [$];
    byte unsigned f [$];
    bytes_t       expected [4][$];
    int           down_before, retry_before, first_rx [4];

    #200000;
    arst_n = 1'b1;
    #1000000;
    @(negedge clk) rst = 1'b0;

    for (int t = 0; t < 30000 && sublink_up != 2'b11; t++) #100000;
    wait_up(0, 100);
    wait_up(1, 100);
    check(sublink_up == 2'b11 && host_up[0] && host_up[1], "both sides up");
    #2000000;
    for (int p = 0; p < 4; p++)
      check(command_credit[p] == 128 && command_credit_frames[p] == 1,
            $sformatf("one COMMAND_CREDIT of 128 places for port %0d after the side comes up", p));

    // TRAINING PATTERNS INSIDE A BODY
    // Whole columns of D10.2 and of D5.2 inside a PAYLOAD must be taken as
    // body bytes and never as training.
    begin
      automatic grant_t g = '{qp: 8'd3, msg: 16'd1, offset: 24'd0, len: 11'd400};
      down_before  = event_count[2];
      retry_before = event_count[8];
      give_grant(0, g);
      body.delete();
      for (int i = 0; i < 200; i++) body.push_back(D10_2);
      for (int i = 0; i < 200; i++) body.push_back(D5_2);
      push_body(0, g, body);
      #20000000;
      check(staged_tag[0].size() == 1 && staged_tag[0][0] == g && staged[0] == body,
            "PAYLOAD of D10.2 and D5.2 columns staged whole");
      check(sublink_up[0] && event_count[2] == down_before && event_count[8] == retry_before,
            "training columns inside a body leave the side up");
    end

    // FULL RATE BOTH WAYS
    // Seven maximum payloads per port of the left side arrive back to back
    // while port 0 sends 1,514-byte frames and port 1 60-byte frames
    // toward the host at line rate.
    begin
      grant_t g [2][7];
      automatic int     dropped_before = event_count[12];
      automatic int     starved_before = starved[0];
      automatic int     big_ok = 0, small_ok = 0;
      send_credit(0, 65535);
      send_credit(1, 65535);
      settle(0);
      sort_rx(0);
      for (int p = 0; p < 2; p++) begin
        staged[p].delete();
        staged_tag[p].delete();
        rx_frames[p].delete();
        grants_seen[p].delete();
      end
      for (int k = 0; k < 7; k++)
        for (int p = 0; p < 2; p++) begin
          g[p][k] = '{qp: 8'(40 + p), msg: 16'(k), offset: 24'(k * 1024), len: 11'd1024};
          give_grant(p, g[p][k]);
        end
      #10000000;
      fork
        for (int k = 0; k < 7; k++)
          for (int p = 0; p < 2; p++) push_payload(p, g[p][k]);
        for (int n = 0; n < 12; n++) begin
          bytes_t b;
          body_of(b, 0, 1514, n);
          expected[0].push_back(b);
          send_fwd(0, b, 0);
          #10200000;
        end
        for (int n = 0; n < 200; n++) begin
          bytes_t b;
          body_of(b, 1, 60, n);
          expected[1].push_back(b);
          send_fwd(1, b, 0);
          #590000;
        end
      join
      settle(0);
      #20000000;
      sort_rx(0);
      check(rx_frames[0].size() == 12 && rx_frames[1].size() == 200, "every RX_FRAME of the two ports reaches the host");
      for (int n = 0; n < rx_frames[0].size() && n < 12; n++) big_ok += rx_frames[0][n] == expected[0][n];
      for (int n = 0; n < rx_frames[1].size() && n < 200; n++) small_ok += rx_frames[1][n] == expected[1][n];
      check(big_ok == 12 && small_ok == 200, $sformatf("RX_FRAME bodies match, %0d of 12 and %0d of 200", big_ok, small_ok));
      check(event_count[12] == dropped_before, "no received frame dropped at line rate");
      check(grants_seen[0].size() == 7 && grants_seen[1].size() == 7, "fourteen GRANTs reach the host");
      for (int p = 0; p < 2; p++) begin
        automatic byte unsigned want [$];
        for (int k = 0; k < 7; k++)
          for (int i = 0; i < 1024; i++) want.push_back(pattern(p, 40 + p, k * 1024, i));
        check(staged_tag[p].size() == 7 && staged[p] == want,
              $sformatf("seven back-to-back maximum payloads staged on port %0d (%0d packets, %0d bytes)",
                        p, staged_tag[p].size(), staged[p].size()));
      end
      check(starved[0] == starved_before, $sformatf("transmit crossing never empty inside a frame (%0d)", starved[0] - starved_before));
      check_crossings("full rate");
      for (int p = 0; p < 2; p++) expected[p].delete();
    end

    // GRANT BEHIND TWO RECEIVED FRAMES
    // A grant taken one core cycle after the second of two 1,514-byte
    // frames starts in the framer waits for the rest of the first in the
    // crossing and the whole second, 5.44 us in the staging budget, then
    // its own frame and the link latency: 5.94 us to the host at most.
    begin
      bytes_t b;
      longint taken_at, seen_at;
      automatic int     starts = 0;
      send_credit(2, 10);
      settle(1);
      sort_rx(1);
      body_of(b, 2, 1514, 100);
      fork
        begin
          send_fwd(2, b, 0);
          send_fwd(2, b, 0);
        end
        begin
          while (starts < 2) begin
            @(negedge clk);
            if (dut.g_side[1].u_side.rxf_pop) starts++;
          end
          @(negedge clk);
          grant[3] = '{qp: 8'd9, msg: 16'd9, offset: 24'd0, len: 11'd64};
          grant_valid[3] = 1'b1;
          wait_accept(0, 3);
          grant_valid[3] = 1'b0;
          taken_at = $time;
        end
      join
      for (int t = 0; t < 200 && rx_lengths[1].size() < 3; t++) #100000;
      seen_at = 0;
      for (int i = 0; i < rx_lengths[1].size(); i++) begin
        automatic int at = 0;
        for (int j = 0; j < i; j++) at += rx_lengths[1][j];
        if (rx_bytes[1][at] == LT_GRANT) seen_at = rx_end_time[1][i];
      end
      $display("grant behind two received frames reached the host %0d ns after it was taken",
               (seen_at - taken_at) / 1000);
      check(seen_at != 0 && seen_at - taken_at <= 64'd5940000, "grant behind two received frames within 5.94 us");
      sort_rx(1);
      rx_frames[2].delete();
      grants_seen[3].delete();
    end

    // BAD CRC FOLLOWED BY GOOD FRAMES
    // A bad frame is followed by RX_CREDIT and WORK_REQUEST, back to back
    // at three phases of the core clock and then after one to four idle
    // columns. Neither may be taken.
    for (int phase = 0; phase < 7; phase++) begin
      byte unsigned h [16];
      byte unsigned none [$];
      automatic int credits = credit_seen[1], requests = wr_seen[3].size();
      #(phase * 3571 + 1000);
      corrupt_next[1] = 1'b1;
      header(h, LT_RX_CREDIT, 2, 0, 0, 0, 0, 0, 1);
      queue_frame(1, h, none);
      if (phase >= 3) begin
        while (!tx_end_due[1]) #100;
        while (tx_end_due[1]) #100;
        #((phase - 2) * 10 * BIT_PS + 2000);
      end
      header(h, LT_RX_CREDIT, 2, 0, 0, 0, 0, 0, 7);
      queue_frame(1, h, none);
      header(h, LT_WORK_REQUEST, 3, 0, 7, 0, 9, 0, 3000);
      queue_frame(1, h, none);
      wait_down(1, 20);
      check(!sublink_up[1], $sformatf("bad CRC takes the side down, phase %0d", phase));
      if (fault_latency[1].size() != 0) begin
        $display("bad CRC reached link_train %0d link cycles after its END, phase %0d",
                 fault_latency[1][$], phase);
        check(fault_latency[1][$] <= 20, $sformatf("frame fault within 20 link cycles, phase %0d", phase));
      end else begin
        check(0, $sformatf("frame fault seen in the link clock, phase %0d", phase));
      end
      check(credit_seen[1] == credits && wr_seen[3].size() == requests,
            $sformatf("frames behind a bad CRC are not taken, phase %0d", phase));
      wait_up(1, 1000);
      check(sublink_up[1] && host_up[1], $sformatf("side back up, phase %0d", phase));
      tx_lengths[1].delete();
      tx_bytes[1].delete();
    end
    begin
      byte unsigned h [16];
      byte unsigned none [$];
      automatic int requests = wr_seen[3].size();
      header(h, LT_WORK_REQUEST, 3, 0, 7, 0, 9, 0, 3000);
      queue_frame(1, h, none);
      #5000000;
      check(wr_seen[3].size() == requests + 1, "WORK_REQUEST taken after the retrain");
    end

    // SIDE DOWN WITH A FRAME TOWARD THE HOST IN THE CORE OR ON THE LANES
    // A bad CRC comes while a received frame is half written into the
    // body buffer, and again while a frame is on the lanes. The cut frames
    // must never reach the host, later frames must be whole, and no
    // RX_FRAME may reach the host before its credit.
    for (int where = 0; where < 2; where++) begin
      bytes_t b;
      automatic int before_bad = rx_bad[1];
      send_credit(2, 4);
      settle(1);
      sort_rx(1);
      rx_frames[2].delete();
      body_of(b, 2, 1514, 200 + where);
      fork
        send_fwd(2, b, where == 0 ? 10 : 0);
        begin
          if (where == 0) #5000000;
          else while (!rx_in_frame[1]) #1000;
          corrupt_next[1] = 1'b1;
          send_credit(2, 1);
        end
      join
      wait_down(1, 20);
      wait_up(1, 1000);
      check(sublink_up[1] && host_up[1], $sformatf("side back up after the cut, case %0d", where));
      tx_lengths[1].delete();
      tx_bytes[1].delete();
      send_credit(2, 3);
      settle(1);
      for (int n = 0; n < 3; n++) begin
        bytes_t c;
        body_of(c, 2, 100 + 300 * n, 300 + n);
        expected[2].push_back(c);
        send_fwd(2, c, 0);
      end
      settle(1);
      sort_rx(1);
      check(same_frames(rx_frames[2], expected[2]),
            $sformatf("frames after the cut arrive whole, case %0d", where));
      check(rx_stray[1] == 0, $sformatf("cut frame not finished after the retrain, case %0d", where));
      if (where == 1) check(rx_bad[1] == before_bad + 1, "the frame cut on the lanes is seen bad by the host");
      rx_frames[2].delete();
      expected[2].delete();
    end

    // TRAIN 1 WHILE UP AT THE START OF A FRAME TOWARD THE HOST
    begin
      bytes_t b;
      send_credit(1, 4);
      settle(0);
      sort_rx(0);
      rx_frames[1].delete();
      body_of(b, 1, 1514, 400);
      fork
        send_fwd(1, b, 0);
        begin
          while (!rx_in_frame[0]) #1000;
          host_up[0] = 1'b0;
          host_aligned[0] = 1'b0;
          rx_good_columns[0] = 0;
        end
      join
      for (int t = 0; t < 100 && sublink_up[0]; t++) #100000;
      wait_up(0, 1000);
      check(sublink_up[0] && host_up[0], "side back up after train 1");
      send_credit(1, 3);
      settle(0);
      for (int n = 0; n < 3; n++) begin
        bytes_t c;
        body_of(c, 1, 60 + 700 * n, 500 + n);
        expected[1].push_back(c);
        send_fwd(1, c, 0);
      end
      settle(0);
      sort_rx(0);
      check(same_frames(rx_frames[1], expected[1]), "frames after train 1 arrive whole");
      check(rx_stray[0] == 0, "frame cut by train 1 not finished");
      rx_frames[1].delete();
      expected[1].delete();
    end
    check(credit_violations == 0, "no RX_FRAME reaches the host before its credit");

    // LINK CLOCK STOPPED IN MID-FRAME
    // First in a PAYLOAD from the host, then in an RX_FRAME toward the
    // host. The right side goes down alone and trains again, the left side
    // keeps working, and nothing partial or stale is seen at either end.
    for (int where = 0; where < 2; where++) begin
      automatic grant_t g = '{qp: 8'd12, msg: 16'(where), offset: 24'd0, len: 11'd1024};
      bytes_t b;
      automatic int     staged_before = staged_tag[2].size();
      automatic int     bad_before = rx_bad[1];
      staged[2].delete();
      if (where == 0) begin
        give_grant(2, g);
        for (int t = 0; t < 200 && grants_seen[2].size() == 0; t++) begin
          #100000;
          sort_rx(1);
        end
        push_payload(2, g);
        while (!(tx_in_frame[1] && tx_frame_pos[1] > 300)) #1000;
      end else begin
        send_credit(2, 4);
        settle(1);
        sort_rx(1);
        rx_frames[2].delete();
        body_of(b, 2, 1514, 600);
        fork
          send_fwd(2, b, 0);
          while (!rx_in_frame[1]) #1000;
        join_any
        #1000000;
      end
      host_stop[1] = 1'b1;
      #3000000;
      check(!sublink_up[1], $sformatf("stopped clock takes the side down, case %0d", where));
      begin
        bytes_t c;
        body_of(c, 0, 200, 700 + where);
        send_credit(0, 1);
        settle(0);
        sort_rx(0);
        rx_frames[0].delete();
        send_fwd(0, c, 0);
        settle(0);
        sort_rx(0);
        check(sublink_up[0] && rx_frames[0].size() == 1 && rx_frames[0][0] == c,
              $sformatf("other side keeps running, case %0d", where));
      end
      host_stop[1] = 1'b0;
      wait_up(1, 1000);
      check(sublink_up[1] && host_up[1], $sformatf("side trains again after its clock stopped, case %0d", where));
      tx_lengths[1].delete();
      tx_bytes[1].delete();
      if (where == 0) begin
        for (int t = 0; t < 200 && grants_seen[2].size() < 2; t++) begin
          #100000;
          sort_rx(1);
        end
        check(grants_seen[2].size() == 2 && grants_seen[2][1] == g, "open grant sent again after the clock came back");
        check(staged_tag[2].size() == staged_before, "no partial payload staged");
        push_payload(2, g);
        #20000000;
        begin
          automatic byte unsigned want [$];
          for (int i = 0; i < 1024; i++) want.push_back(pattern(2, 12, 0, i));
          check(staged_tag[2].size() == staged_before + 1 && staged[2] == want, "payload sent again is staged whole");
        end
        grants_seen[2].delete();
      end else begin
        settle(1);
        sort_rx(1);
        check(rx_frames[2].size() == 0 && rx_stray[1] == 0, "frame cut by the stopped clock never reaches the host");
        send_credit(2, 1);
        settle(1);
        send_fwd(2, b, 0);
        settle(1);
        sort_rx(1);
        check(rx_frames[2].size() == 1 && rx_frames[2][0] == b, "next frame after the clock came back is whole");
        rx_frames[2].delete();
      end
    end

    // CORE RESET IN MID-TRAFFIC
    // The reset comes while a frame toward the host is being copied. A
    // grant and a frame toward the host are offered in the first core
    // cycle after it ends. Both sides are down then, so the grant must be
    // refused and the frame taken whole and dropped.
    begin
      automatic grant_t g = '{qp: 8'd33, msg: 16'd1, offset: 24'd0, len: 11'd1024};
      automatic int     dropped_before = 0;
      automatic int     frees_before = 0;
      automatic bit     refused = 1'b1;
      bytes_t b, c;
      send_credit(0, 2);
      settle(0);
      sort_rx(0);
      rx_frames[0].delete();
      rx_frames[1].delete();
      body_of(b, 0, 1514, 800);
      body_of(c, 1, 300, 801);
      fork
        send_fwd(0, b, 2);
        begin
          #1000000;
          @(negedge clk) rst = 1'b1;
          repeat (20) @(negedge clk);
          frees_before = free_pulses[1];
          rst = 1'b0;
          dropped_before = event_count[12];
          grant[1] = g;
          grant_valid[1] = 1'b1;
          fork
            send_fwd(1, c, 0, 1'b1);
            for (int t = 0; t < 100; t++) begin
              #1;
              if (grant_ready[1]) refused = 1'b0;
              @(negedge clk);
            end
          join
          grant_valid[1] = 1'b0;
        end
      join
      check(refused, "grant in the first cycle after a core reset is refused");
      check(free_pulses[1] == frees_before, "no staging credit comes back after a core reset");
      check(event_count[12] > dropped_before, "frame offered after a core reset is taken whole and dropped");
      wait_up(0, 1000);
      wait_up(1, 1000);
      check(sublink_up == 2'b11 && host_up[0] && host_up[1], "both sides up again after the core reset");
      tx_lengths[0].delete();
      tx_bytes[0].delete();
      sort_rx(0);
      check(rx_frames[0].size() == 0 && rx_frames[1].size() == 0 && rx_stray[0] == 0,
            "no frame toward the host from before the core reset");
      grants_seen[1].delete();
      staged[1].delete();
      staged_tag[1].delete();
      give_grant(1, g);
      for (int t = 0; t < 200 && grants_seen[1].size() == 0; t++) begin
        #100000;
        sort_rx(0);
      end
      check(grants_seen[1].size() == 1 && grants_seen[1][0] == g, "grant after the core reset reaches the host");
      push_payload(1, g);
      #20000000;
      begin
        automatic byte unsigned want [$];
        for (int i = 0; i < 1024; i++) want.push_back(pattern(1, 33, 0, i));
        check(staged_tag[1].size() == 1 && staged[1] == want, "payload after the core reset staged whole");
      end
    end

    // GRANT AGAINST A RECEIVED FRAME THAT STARTS AROUND IT
    // Port 3's grant reaches the host link at d cycles around the end of a
    // 1,514-byte frame of port 2 into the body buffer, so the framer starts
    // that frame just before or just after the grant. The GRANT must start
    // at the host within 0.5 us of the grant leaving the engine, a cycle
    // before it reaches the host link, plus the received frame only when
    // the framer started it within 6 cycles of that instant.
    begin
      bytes_t b;
      longint worst = 0;
      int     waited = 0, ahead = 0;
      bit     in_bound = 1'b1;
      send_credit(2, 40);
      settle(1);
      sort_rx(1);
      body_of(b, 2, 1514, 300);
      for (int d = -12; d <= 12; d++) begin
        automatic grant_t g = '{qp: 8'd50, msg: 16'(d + 100), offset: 24'd0, len: 11'd8};
        host_frame_t list [$];
        longint      left_at, pop_at, allowed;
        int          gi, ri;
        rx_pop_times.delete();
        fork
          send_fwd(2, b, 0);
          begin
            repeat (190 + d) @(negedge clk);
            give_grant(3, g);
            left_at = $time - CORE_PS;
          end
        join
        for (int t = 0; t < 200 && rx_lengths[1].size() < 2; t++) #100000;
        take_frames(1, list);
        pop_at = rx_pop_times.size() != 0 ? rx_pop_times[0] : 0;
        gi = find_frame(list, LT_GRANT, 3, d + 100);
        ri = -1;
        foreach (list[i]) if (list[i].kind == LT_RX_FRAME) ri = i;
        if (gi < 0 || ri < 0) begin
          in_bound = 1'b0;
          $display("MISS frames missing at d = %0d", d);
        end else begin
          allowed = 500000;
          if (pop_at <= left_at + 6 * CORE_PS) begin
            allowed += list[ri].stop - list[ri].start;
            waited += gi > ri;
          end else begin
            ahead++;
            if (gi > ri) in_bound = 1'b0;
          end
          if (list[gi].start - left_at > allowed) in_bound = 1'b0;
          if (gi < ri && list[gi].start - left_at > worst) worst = list[gi].start - left_at;
          if (list[gi].start - left_at > allowed || (pop_at > left_at + 6 * CORE_PS && gi > ri))
            $display("MISS d = %0d: GRANT %0d ns after it left, framer start %0d ns after",
                     d, (list[gi].start - left_at) / 1000, (pop_at - left_at) / 1000);
        end
        push_payload(3, g);
        #3000000;
      end
      $display("grant around a starting received frame: %0d waited for it, %0d went ahead, worst %0d ns from the engine to the start column",
               waited, ahead, worst / 1000);
      check(in_bound && waited > 0 && ahead > 0, "GRANT within 0.5 us, behind a received frame only when the framer started it first");
      sort_rx(1);
      rx_frames[2].delete();
      grants_seen[3].delete();
    end

    // PAYLOAD_ERROR AROUND A GRANT AND ITS CREDIT
    // A push without a grant arrives on port 3 at times around a grant of
    // port 3 and its WR_CREDIT. The credit follows the GRANT every time,
    // and the order of the PAYLOAD_ERROR against both is free.
    begin
      int  first = 0, later = 0;
      bit  ordered = 1'b1;
      for (int d = 0; d < 16; d++) begin
        automatic grant_t g = '{qp: 8'd51, msg: 16'(d), offset: 24'd0, len: 11'd8};
        host_frame_t list [$];
        int          gi, ci, ei;
        push_payload(3, '{qp: 8'd99, msg: 16'(d), offset: 24'd0, len: 11'd8});
        fork
          begin
            #(d * 100000);
            give_grant(3, g);
          end
          begin
            #(d * 100000);
            give_event(3, '{ltype: LT_WR_CREDIT, qp: 8'd51, code: 8'd0, count: 24'(d + 500)}, 1);
          end
        join
        for (int t = 0; t < 200 && rx_lengths[1].size() < 3; t++) #100000;
        take_frames(1, list);
        gi = find_frame(list, LT_GRANT, 3, d);
        ci = find_frame(list, LT_WR_CREDIT, 3, d + 500);
        ei = -1;
        foreach (list[i]) if (list[i].kind == LT_EVENT && list[i].code == EV_PAYLOAD_ERROR) ei = i;
        if (gi < 0 || ci < 0 || ei < 0 || ci < gi) begin
          ordered = 1'b0;
          $display("MISS d = %0d: GRANT at %0d, WR_CREDIT at %0d, PAYLOAD_ERROR at %0d", d, gi, ci, ei);
        end else begin
          first += ei < gi;
          later += ei > gi;
        end
        push_payload(3, g);
        #3000000;
      end
      $display("PAYLOAD_ERROR ahead of the GRANT %0d times, after it %0d times", first, later);
      check(ordered, "WR_CREDIT after its GRANT around a PAYLOAD_ERROR, which may go either way");
      sort_rx(1);
      grants_seen[3].delete();
    end

    // MURPHI_GRANT_WINDOW
    // The grant-order model's case. Both ports of the right side hold 24
    // open grants when the side goes down. As it comes back, the host
    // pushes port 2's payloads from its old list while both ports' open
    // grants go out again, so port 2's builder frees packets whose grants
    // were not yet sent again, and their credit brings new grants. Every
    // new grant's WR_CREDIT must still follow its GRANT, and no tag may run
    // further ahead of sent than the window check allows.
    begin
      grant_t old [2][24];
      int     fresh = 0, lead = 0, stage_count;
      bit     ordered = 1'b1;
      host_frame_t list [$];
      settle(1);
      sort_rx(1);
      for (int k = 0; k < 24; k++)
        for (int p = 0; p < 2; p++) begin
          old[p][k] = '{qp: 8'(60 + p), msg: 16'(k), offset: 24'd0, len: 11'd8};
          give_grant(2 + p, old[p][k]);
        end
      #8000000;
      sort_rx(1);
      stage_count = staged_tag[2].size();
      corrupt_next[1] = 1'b1;
      send_credit(2, 1);
      wait_down(1, 100);
      wait_up(1, 1000);
      for (int k = 0; k < 24; k++) push_payload(2, old[0][k]);
      fork
        begin
          automatic int frees = free_pulses[2];
          for (int t = 0; t < 400000 && fresh < 24; t++) begin
            @(negedge clk);
            if (free_pulses[2] != frees) begin
              automatic grant_t g = '{qp: 8'd62, msg: 16'(100 + fresh), offset: 24'd0, len: 11'd8};
              frees++;
              fork
                give_event(2, '{ltype: LT_WR_CREDIT, qp: 8'd62, code: 8'd0, count: 24'(100 + fresh)}, 1);
                give_grant(2, g);
              join
              fresh++;
            end
          end
        end
        for (int t = 0; t < 400000 && fresh < 24; t++) begin
          @(posedge clk);
          if (hev_valid[2] && int'(grant_count_t'(hev_tag[2] - dut.g_side[1].grant_sent[0])) > lead
              && int'(grant_count_t'(hev_tag[2] - dut.g_side[1].grant_sent[0])) < 128)
            lead = int'(grant_count_t'(hev_tag[2] - dut.g_side[1].grant_sent[0]));
        end
      join
      #10000000;
      take_frames(1, list);
      for (int k = 0; k < fresh; k++) begin
        automatic int gi = find_frame(list, LT_GRANT, 2, 100 + k);
        automatic int ci = find_frame(list, LT_WR_CREDIT, 2, 100 + k);
        if (gi < 0 || ci < 0 || ci < gi) ordered = 1'b0;
      end
      $display("grant window: %0d new grants, tags up to %0d ahead of sent", fresh, lead);
      check(fresh == 24 && ordered, "each new grant's WR_CREDIT after its GRANT while old payloads commit");
      for (int k = 0; k < 24; k++) push_payload(3, old[1][k]);
      for (int k = 0; k < 24; k++) push_payload(2, '{qp: 8'd62, msg: 16'(100 + k), offset: 24'd0, len: 11'd8});
      settle(1);
      #10000000;
      check(staged_tag[2].size() == stage_count + 48 && staged_tag[3].size() >= 24,
            "every old and new packet of the right side staged once");
      sort_rx(1);
      grants_seen[2].delete();
      grants_seen[3].delete();
    end

    // COMMAND BURST AGAINST A SLOW ENGINE
    // 64 OPENs per port of the left side and then two work requests per
    // QP, back to back. Every record must reach its port in order, with
    // the side up throughout.
    begin
      byte unsigned h [16];
      byte unsigned none [$];
      automatic int down_count = event_count[2], bad_count = event_count[6];
      automatic int requests [2] = '{wr_seen[0].size(), wr_seen[1].size()};
      automatic int commands [2] = '{qpcmd_seen[0].size(), qpcmd_seen[1].size()};
      automatic bit ordered = 1'b1;
      slow_engine = 1'b1;
      for (int p = 0; p < 2; p++)
        for (int q = 0; q < 64; q++) begin
          header(h, LT_QP_COMMAND, p, 0, q, 1, 0, 24'h1000 * q, 240);
          send_command(p, h);
        end
      for (int p = 0; p < 2; p++)
        for (int q = 0; q < 64; q++)
          for (int m = 1; m <= 2; m++) begin
            header(h, LT_WORK_REQUEST, p, 0, q, 0, m, 0, 1000 * m + q);
            send_command(p, h);
          end
      for (int t = 0; t < 2000 && wr_seen[1].size() < requests[1] + 128; t++) #100000;
      slow_engine = 1'b0;
      $display("command burst: word buffer peak %0d words, last work request taken at %0t ps", word_peak, $time);
      for (int p = 0; p < 2; p++) begin
        if (qpcmd_seen[p].size() != commands[p] + 64 || wr_seen[p].size() != requests[p] + 128) ordered = 1'b0;
        for (int i = 0; i < 64 && ordered; i++) begin
          automatic qpcmd_t c = qpcmd_seen[p][commands[p] + i];
          if (c.qp != 8'(i) || c.cmd != 8'd1 || c.start_psn != 24'(24'h1000 * i)) ordered = 1'b0;
        end
        for (int i = 0; i < 128 && ordered; i++) begin
          automatic wr_t w = wr_seen[p][requests[p] + i];
          if (w.qp != 8'(i / 2) || w.msg != 16'(i % 2 + 1) || w.length != 24'(1000 * (i % 2 + 1) + i / 2))
            ordered = 1'b0;
        end
      end
      check(sublink_up[0] && event_count[2] == down_count && event_count[6] == bad_count,
            "left side stays up under a command burst against a slow engine");
      check(ordered, "every OPEN and work request of the burst reaches its port in order");
    end

    // COMMAND CREDIT THROUGH A SWEEP
    // Port 0's host sends 200 work requests, each as soon as it has command
    // credit, while port 0's engine takes nothing for 80 us, as in a sweep.
    // RX_CREDIT frames for port 1 fill the side meanwhile. The host must run
    // out of credit and wait, no frame may be refused, every record and
    // every RX_CREDIT must be taken with the side up, and the places must
    // come back.
    begin
      localparam int REQUESTS = 200;
      automatic int down_count = event_count[2], bad_count = event_count[6];
      automatic int refused_count = event_count[10];
      automatic int requests = wr_seen[0].size(), credits = credit_seen[0];
      automatic bit ordered = 1'b1;
      word_peak = 0;
      queue_peak = 0;
      fillers = 0;
      credit_wait_ns = 0;
      slow_engine = 1'b1;
      engine_stopped[0] = 1'b1;
      filling = 1'b1;
      fork
        #80000000 engine_stopped[0] = 1'b0;
      join_none
      for (int i = 0; i < REQUESTS; i++) begin
        byte unsigned w [16];
        header(w, LT_WORK_REQUEST, 0, 0, i % 256, 0, 16'(i), 0, 100 + i);
        send_command(0, w);
      end
      for (int t = 0; t < 2000 && wr_seen[0].size() < requests + REQUESTS; t++) #100000;
      filling = 1'b0;
      settle(0);
      $display("command credit through a sweep: word buffer peak %0d words, queue peak %0d records, %0d fillers, host out of credit for %0d ns",
               word_peak, queue_peak, fillers, credit_wait_ns);
      if (wr_seen[0].size() != requests + REQUESTS) ordered = 1'b0;
      for (int i = 0; i < REQUESTS && ordered; i++) begin
        automatic wr_t w = wr_seen[0][requests + i];
        if (w.qp != 8'(i % 256) || w.msg != 16'(i) || w.length != 24'(100 + i)) ordered = 1'b0;
      end
      check(sublink_up[0] && event_count[2] == down_count && event_count[6] == bad_count,
            "left side stays up while port 0's host waits for command credit");
      check(event_count[10] == refused_count, "no command refused from a host that keeps its credit");
      check(queue_peak > 112 && queue_peak <= 128 && credit_wait_ns > 0,
            $sformatf("the host fills the queue to %0d of 128, less the places still gathering, and waits", queue_peak));
      check(ordered, "every work request sent with credit reaches port 0 in order");
      check(credit_seen[0] == credits + fillers, "every RX_CREDIT for port 1 taken while port 0 waits");
      check(command_credit[0] - command_spent[0] > 112 && command_credit[0] - command_spent[0] <= 128,
            $sformatf("command places come back, %0d of 128 held by the host",
                      command_credit[0] - command_spent[0]));
    end

    // COMMANDS BEYOND THE QUEUE
    // 200 work requests at once to port 0 without credit, while its engine
    // takes nothing. The head and the queue's 128 places keep the first 129,
    // the other 71 are refused and counted, the side stays up, and the kept
    // ones reach the engine in order once it runs again.
    begin
      localparam int BURST = 200, KEPT = 129;
      byte unsigned h [16];
      byte unsigned none [$];
      automatic int down_count = event_count[2], bad_count = event_count[6];
      automatic int refused_count = event_count[10];
      automatic int requests = wr_seen[0].size();
      automatic bit ordered = 1'b1;
      engine_stopped[0] = 1'b1;
      for (int i = 0; i < BURST; i++) begin
        header(h, LT_WORK_REQUEST, 0, 0, i % 256, 0, 16'(i), 0, 5000 + i);
        queue_frame(0, h, none);
      end
      settle(0);
      check(event_count[10] == refused_count + BURST - KEPT,
            $sformatf("%0d of %0d work requests beyond the queue refused and counted",
                      event_count[10] - refused_count, BURST - KEPT));
      check(sublink_up[0] && event_count[2] == down_count && event_count[6] == bad_count,
            "left side stays up when commands overflow the queue");
      engine_stopped[0] = 1'b0;
      for (int t = 0; t < 200 && wr_seen[0].size() < requests + KEPT; t++) #100000;
      #5000000;
      if (wr_seen[0].size() != requests + KEPT) ordered = 1'b0;
      for (int i = 0; i < KEPT && ordered; i++) begin
        automatic wr_t w = wr_seen[0][requests + i];
        if (w.qp != 8'(i % 256) || w.msg != 16'(i) || w.length != 24'(5000 + i)) ordered = 1'b0;
      end
      check(ordered, "the first 129 work requests of an overflowing burst reach port 0 in order");
      slow_engine = 1'b0;
    end

    check_crossings("end of run");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40000000000;
    $display("MISS time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
