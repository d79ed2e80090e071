// Bring-up testbench of host_link against a behavioural host on both sides.
`timescale 1ps / 1ps
module tb_host_link;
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

  // FRAME CRC, one byte at a time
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
  byte unsigned tx_bytes [2][$];
  int           tx_lengths [2][$];
  bit           host_aligned [2], host_up [2];
  int           tx_align_count [2];
  bit           tx_train_data [2];
  byte unsigned tx_frame [2][$];
  int           tx_frame_pos [2];
  bit           tx_in_frame [2], tx_end_due [2];
  bit           corrupt_next [2];

  task automatic queue_frame(input int s, input byte unsigned hdr[16], input byte unsigned body[$]);
    for (int i = 0; i < 16; i++) tx_bytes[s].push_back(hdr[i]);
    foreach (body[i]) tx_bytes[s].push_back(body[i]);
    tx_lengths[s].push_back(16 + body.size());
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
          for (int l = 0; l < 5; l++) host_lanes[s][l] = code[l][b];
          host_clk[s] = !host_clk[s];
          #(BIT_PS);
        end
      end
    end
  end

  // HOST RECEIVER
  byte unsigned rx_bytes [2][$];
  int           rx_lengths [2][$];
  int           rx_good_columns [2];
  bit           rx_in_frame [2];
  byte unsigned rx_frame [2][$];
  int           rx_bad [2];
  int           command_credit [4], command_credit_frames [4];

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
      return;
    end
    if (rx_good_columns[s] < 16) rx_good_columns[s]++;
    else host_aligned[s] = 1'b1;

    if (all_k && c[0].data == K28_3) return;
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
          for (int i = 0; i < 16 + length; i++) rx_bytes[s].push_back(rx_frame[s][i]);
          rx_lengths[s].push_back(16 + length);
        end else begin
          rx_bad[s]++;
        end
      end
      return;
    end
    if (all_k && c[0].data == K27_7) begin
      rx_in_frame[s] = 1'b1;
      rx_frame[s].delete();
    end else if (no_k && c[0].data == D5_2 && host_aligned[s]) begin
      host_up[s] = 1'b1;
    end else if (no_k && c[0].data == D10_2) begin
      host_up[s] = 1'b0;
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
        if ($test$plusargs("trace") && s == 0 && $time > 340000000 && $time < 340100000)
          $display("%0t rx lanes %b locked %b%b%b%b%b count %0d shift %b ready %0d", $time,
                   slice_lanes[0], locked[0], locked[1], locked[2], locked[3], locked[4],
                   count[0], shift[0], ready);
        if (ready == 5) begin
          for (int l = 0; l < 5; l++) c[l] = got[l];
          host_column(s, c);
        end
      end
    end
  end

  // CORE-SIDE CAPTURE
  wr_t    wr_seen [4][$];
  qpcmd_t qpcmd_seen [4][$];

  always @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      if (wr_valid[p] && wr_ready[p]) wr_seen[p].push_back(wr[p]);
      if (qpcmd_valid[p] && qpcmd_ready[p]) qpcmd_seen[p].push_back(qpcmd[p]);
    end

  byte unsigned staged [4][$];
  grant_t       staged_tag [4][$];
  logic [15:0]  staged_sum [4][$];
  int           staged_length [4][$];
  int           staged_count [4];

  always @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (new_valid[p] && new_ready[p]) begin
        if (new_sop[p]) begin
          staged_tag[p].push_back(new_tag[p]);
          staged_sum[p].push_back(new_sum[p]);
          staged_count[p] = 0;
        end
        for (int i = 0; i < 8; i++)
          if (new_keep[p][i]) begin
            staged[p].push_back(new_data[p][8*i +: 8]);
            staged_count[p]++;
          end
        if (new_eop[p]) staged_length[p].push_back(staged_count[p]);
      end

  int event_count [16];
  always @(posedge clk)
    for (int e = 0; e < 16; e++) if (link_events[e]) event_count[e]++;

  // STAGING CREDIT AND GRANT COUNT
  // The bench plays the engine, so it counts the grants of each port that
  // staging took, and each host event it offers carries that count unless
  // a case says otherwise.
  int           free_seen [4][$];
  grant_count_t grants_given [4];

  always @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      if (stage_free[p]) free_seen[p].push_back(int'(stage_free_words[p]));
      if (grant_valid[p] && grant_ready[p]) grants_given[p] <= grants_given[p] + 1'b1;
    end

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

  // Stimulus changes on the falling edge, and ready is looked at just
  // after it, which is what the next rising edge will see.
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

  task automatic push_payload(input int port, input grant_t g, input bit spoil);
    byte unsigned h [16];
    byte unsigned body [$];
    header(h, LT_PAYLOAD, port, g.len, g.qp, 0, g.msg, g.offset, 0);
    if (spoil) h[7] ^= 8'h1;
    for (int i = 0; i < g.len; i++) body.push_back(pattern(port, g.qp, g.offset, i));
    queue_frame(port / 2, h, body);
  endtask

  task automatic wait_rx(input int s, input int frames, input int timeout_us);
    for (int t = 0; t < timeout_us * 10 && rx_lengths[s].size() < frames; t++) #100000;
  endtask

  task automatic pop_rx(input int s, output byte unsigned f[$]);
    int n = rx_lengths[s].pop_front();
    f.delete();
    for (int i = 0; i < n; i++) f.push_back(rx_bytes[s].pop_front());
  endtask

  task automatic send_fwd(input int port, input byte unsigned f[$]);
    @(negedge clk);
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
    end
    fwd_valid[port] = 1'b0;
  endtask

  // TRACE
  // +trace prints each side's training state as it changes
  if (1) begin : g_trace
    logic [3:0] last_state [2];
    logic [1:0] last_seq [2];
    initial begin
      if ($test$plusargs("trace"))
        forever begin
          #100000;
          if (dut.g_side[0].u_side.u_train.state != last_state[0] ||
              dut.g_side[0].u_side.u_clocking.seq != last_seq[0]) begin
            last_state[0] = dut.g_side[0].u_side.u_train.state;
            last_seq[0]   = dut.g_side[0].u_side.u_clocking.seq;
            $display("%0t left seq %0d train %0d tap %0d", $time, last_seq[0], last_state[0],
                     dut.g_side[0].u_side.u_train.tap);
          end
          if ($time % 50000000 == 0)
            $display("%0t host aligned %0d up %0d good columns %0d lanes %b", $time,
                     host_aligned[0], host_up[0], rx_good_columns[0], slice_lanes[0]);
        end
    end
  end

  initial
    if ($test$plusargs("trace")) begin
      #350000000;
      repeat (30) begin
        @(posedge dut.g_side[0].u_side.clk);
        $display("%0t load %b fill %0d count %0d send %h nibble %b pin %b", $time,
                 dut.g_side[0].u_side.load, dut.g_side[0].u_side.fill,
                 dut.g_side[0].u_side.queue_count, dut.g_side[0].u_side.col_send[0],
                 dut.g_side[0].u_side.g_tx_lane[0].u_lane.nibble, slice_lanes[0][0]);
      end
    end

  always @(posedge clk)
    if ($test$plusargs("trace") && (dut.g_side[0].u_side.bulk_pop || dut.g_side[0].u_side.rxf_pop))
      $display("%0t bulk pop %b valid %b head %h rxf pop %b fstate %0d body_words %0d up %b", $time,
               dut.g_side[0].u_side.bulk_pop, dut.g_side[0].u_side.bulk_valid,
               dut.g_side[0].u_side.bulk_head, dut.g_side[0].u_side.rxf_pop,
               dut.g_side[0].u_side.u_tx_frame.fstate, dut.g_side[0].u_side.u_tx_frame.body_words,
               dut.g_side[0].u_side.up);

  always @(posedge dut.g_side[0].u_side.clk)
    if ($test$plusargs("trace") && $time > 100000000 && $time < 100100000 &&
        dut.g_side[0].u_side.g_rx_lane[0].u_lane.raw_valid)
      $display("%0t raw %b rd %b error %b comma %b slip %b", $time,
               dut.g_side[0].u_side.g_rx_lane[0].u_lane.raw,
               dut.g_side[0].u_side.g_rx_lane[0].u_lane.rd,
               dut.g_side[0].u_side.g_rx_lane[0].u_lane.decoded.error,
               dut.g_side[0].u_side.g_rx_lane[0].u_lane.sym_comma,
               dut.g_side[0].u_side.g_rx_lane[0].u_lane.slip);

  always @(posedge clk)
    if ($test$plusargs("trace") && (dut.g_side[0].bulk_push || dut.g_side[0].rxf_push))
      $display("%0t core bulk push %b data %h ready %b rxf push %b %h fstate %0d", $time,
               dut.g_side[0].bulk_push, dut.g_side[0].bulk, dut.g_side[0].bulk_ready,
               dut.g_side[0].rxf_push, dut.g_side[0].rxf, dut.g_side[0].u_core_tx.fstate);

  // SEQUENCE
  initial begin
    byte unsigned h [16];
    byte unsigned none [$];
    byte unsigned f [$];
    byte unsigned expect_bytes [$];
    grant_t g1, g2;
    int lengths [5] = '{60, 61, 62, 63, 1514};

    #200000;
    arst_n = 1'b1;
    #1000000;
    @(negedge clk) rst = 1'b0;

    // training
    for (int t = 0; t < 30000 && sublink_up != 2'b11; t++) #100000;
    check(sublink_up == 2'b11, "both sides up after training");
    for (int t = 0; t < 100 && !(host_up[0] && host_up[1]); t++) #100000;
    check(host_up[0] && host_up[1], "host sees both sides up");
    $display("sides up at %0t ps", $time);
    #2000000;
    for (int p = 0; p < 4; p++)
      check(command_credit[p] == 128 && command_credit_frames[p] == 1,
            $sformatf("one COMMAND_CREDIT of 128 places for port %0d", p));

    // PLANTED FAULTS
    // An eighth maximum grant with the builder held, and a record whose tag
    // runs 100 grants ahead, must each stop the run at their checks.
    if ($test$plusargs("plant_overfill")) begin
      new_ready[0] = 1'b0;
      for (int k = 0; k < 8; k++)
        give_grant(0, '{qp: 8'd50, msg: 16'd1, offset: 24'(k * 1024), len: 11'd1024});
      #1000000;
      $display("MISS planted overfill not caught");
      $finish;
    end
    if ($test$plusargs("plant_tag_window")) begin
      @(negedge clk);
      hev[0] = '{ltype: LT_COMPLETION, qp: 8'd1, code: 8'd0, count: 24'd1};
      hev_tag[0] = grants_given[0] + 8'd100;
      hev_valid[0] = 1'b1;
      #1000000;
      $display("MISS planted tag window not caught");
      $finish;
    end

    // work request and QP command
    header(h, LT_QP_COMMAND, 0, 0, 5, QPC_OPEN, 0, 24'h123456, 64);
    queue_frame(0, h, none);
    header(h, LT_WORK_REQUEST, 3, 0, 7, 0, 9, 0, 3000);
    queue_frame(1, h, none);
    #5000000;
    check(qpcmd_seen[0].size() == 1 && qpcmd_seen[0][0] == qpcmd_t'({8'd5, QPC_OPEN, 24'h123456, 8'd64}),
          "QP_COMMAND reaches port 0");
    check(wr_seen[3].size() == 1 && wr_seen[3][0] == wr_t'({8'd7, 16'd9, 24'd3000}),
          "WORK_REQUEST reaches port 3");

    // grants and payload
    g1 = '{qp: 8'd5, msg: 16'd2, offset: 24'd1024, len: 11'd1024};
    g2 = '{qp: 8'd1, msg: 16'd1, offset: 24'd0, len: 11'd77};
    give_grant(1, g1);
    give_grant(2, g2);
    wait_rx(0, 1, 20);
    wait_rx(1, 1, 20);
    check(rx_lengths[0].size() == 1 && rx_lengths[1].size() == 1, "GRANT frames reach the host");
    if (rx_lengths[0].size() != 0) begin
      pop_rx(0, f);
      check(f[0] == LT_GRANT && f[1] == 1 && f[4] == 5 && {f[6], f[7]} == 2 &&
            {f[8], f[9], f[10]} == 1024 && {f[14], f[15]} == 1024, "GRANT fields, port 1");
    end
    if (rx_lengths[1].size() != 0) begin
      pop_rx(1, f);
      check(f[0] == LT_GRANT && f[1] == 2 && f[4] == 1 && {f[14], f[15]} == 77, "GRANT fields, port 2");
    end
    push_payload(1, g1, 0);
    push_payload(2, g2, 0);
    #20000000;
    check(staged_tag[1].size() == 1 && staged_tag[1][0] == g1, "payload staged on port 1 with its tag");
    check(staged_tag[2].size() == 1 && staged_tag[2][0] == g2, "payload staged on port 2 with its tag");
    expect_bytes.delete();
    for (int i = 0; i < 1024; i++) expect_bytes.push_back(pattern(1, 5, 1024, i));
    check(staged[1] == expect_bytes, "port 1 payload bytes");
    check(staged_sum[1].size() == 1 && staged_sum[1][0] == ones_sum(expect_bytes), "port 1 payload sum");
    expect_bytes.delete();
    for (int i = 0; i < 77; i++) expect_bytes.push_back(pattern(2, 1, 0, i));
    check(staged[2] == expect_bytes, "port 2 payload bytes");
    check(staged_sum[2].size() == 1 && staged_sum[2][0] == ones_sum(expect_bytes), "port 2 payload sum");

    // a push without its grant
    push_payload(0, '{qp: 8'd9, msg: 16'd1, offset: 24'd0, len: 11'd100}, 0);
    wait_rx(0, 1, 30);
    check(rx_lengths[0].size() == 1, "PAYLOAD_ERROR event reaches the host");
    if (rx_lengths[0].size() != 0) begin
      pop_rx(0, f);
      check(f[0] == LT_EVENT && f[1] == 0 && f[4] == 9 && f[5] == EV_PAYLOAD_ERROR,
            "PAYLOAD_ERROR fields");
    end

    // received frames and credit
    header(h, LT_RX_CREDIT, 1, 0, 0, 0, 0, 0, 2);
    queue_frame(0, h, none);
    #5000000;
    expect_bytes.delete();
    for (int i = 0; i < 100; i++) expect_bytes.push_back(8'(i * 3 + 1));
    send_fwd(1, expect_bytes);
    send_fwd(0, expect_bytes);
    wait_rx(0, 1, 30);
    check(rx_lengths[0].size() == 1, "RX_FRAME reaches the host");
    if (rx_lengths[0].size() != 0) begin
      pop_rx(0, f);
      check(f.size() == 116 && f[0] == LT_RX_FRAME && f[1] == 1 && {f[2], f[3]} == 100 &&
            f[16:115] == expect_bytes, "RX_FRAME header and body");
      if (f.size() != 116 || f[16:115] != expect_bytes) $display("got %p", f);
    end
    check(event_count[12] == 1, "frame without credit dropped and counted");

    // every CRC lead, and a full-size frame
    header(h, LT_RX_CREDIT, 1, 0, 0, 0, 0, 0, 5);
    queue_frame(0, h, none);
    #5000000;
    foreach (lengths[n]) begin
      expect_bytes.delete();
      for (int i = 0; i < lengths[n]; i++) expect_bytes.push_back(8'(i * 5 + n));
      send_fwd(1, expect_bytes);
      wait_rx(0, 1, 30);
      if (rx_lengths[0].size() == 0) begin
        check(0, $sformatf("RX_FRAME of %0d bytes reaches the host", lengths[n]));
      end else begin
        pop_rx(0, f);
        check(f.size() == 16 + lengths[n] && {f[2], f[3]} == 16'(lengths[n]) &&
              f[16:16 + lengths[n] - 1] == expect_bytes,
              $sformatf("RX_FRAME of %0d bytes", lengths[n]));
      end
    end

    // host events
    give_event(2, '{ltype: LT_COMPLETION, qp: 8'd3, code: 8'd0, count: 24'h010002});
    wait_rx(1, 1, 30);
    check(rx_lengths[1].size() == 1, "COMPLETION reaches the host");
    if (rx_lengths[1].size() != 0) begin
      pop_rx(1, f);
      check(f[0] == LT_COMPLETION && f[1] == 2 && f[4] == 3 && {f[12], f[13], f[14], f[15]} == 32'h010002,
            "COMPLETION fields");
    end

    // a bad CRC takes the side down, an open grant is sent again after
    give_grant(3, '{qp: 8'd4, msg: 16'd6, offset: 24'd0, len: 11'd512});
    wait_rx(1, 1, 20);
    if (rx_lengths[1].size() != 0) pop_rx(1, f);
    corrupt_next[1] = 1'b1;
    header(h, LT_RX_CREDIT, 2, 0, 0, 0, 0, 0, 1);
    queue_frame(1, h, none);
    for (int t = 0; t < 200 && sublink_up[1]; t++) #100000;
    check(!sublink_up[1] && sublink_up[0], "bad CRC takes only its side down");
    for (int t = 0; t < 30000 && !sublink_up[1]; t++) #100000;
    check(sublink_up[1], "side retrains after the bad CRC");
    wait_rx(1, 1, 50);
    check(rx_lengths[1].size() == 1, "open grant sent again after retraining");
    if (rx_lengths[1].size() != 0) begin
      pop_rx(1, f);
      check(f[0] == LT_GRANT && f[1] == 3 && f[4] == 4 && {f[14], f[15]} == 512, "resent GRANT fields");
    end
    check(rx_bad[0] == 0 && rx_bad[1] == 0, "host saw no bad frame");

    // Seven maximum packets fill a port's staging. Staging gives back 129
    // words and a descriptor for each, only once the builder has taken it.
    begin
      grant_t g [7];
      bit     sizes = 1'b1;
      new_ready[0] = 1'b0;
      free_seen[0].delete();
      for (int k = 0; k < 7; k++) g[k] = '{qp: 8'd20, msg: 16'd3, offset: 24'(k * 1024), len: 11'd1024};
      for (int k = 0; k < 7; k++) give_grant(0, g[k]);
      for (int k = 0; k < 7; k++) push_payload(0, g[k], 0);
      #60000000;
      check(new_avail[0] && staged_tag[0].size() == 0, "seven packets staged and offered");
      check(free_seen[0].size() == 0, "no staging credit back before the builder takes a packet");
      new_ready[0] = 1'b1;
      #20000000;
      expect_bytes.delete();
      for (int k = 0; k < 7; k++)
        for (int i = 0; i < 1024; i++) expect_bytes.push_back(pattern(0, 20, k * 1024, i));
      check(staged_tag[0].size() == 7 && staged_tag[0][0] == g[0] && staged_tag[0][6] == g[6],
            "seven packets leave staging in grant order");
      check(staged[0] == expect_bytes, "bytes of the seven packets");
      foreach (free_seen[0][k]) sizes &= free_seen[0][k] == 129;
      check(free_seen[0].size() == 7 && sizes, "each maximum packet gives back 129 words");
      check(!new_avail[0], "nothing left staged");
    end

    // Thirty-two short grants fill the descriptor ring, which wraps. Each
    // packet gives back its sum word and payload words, and a thirty-third
    // grant goes in once the first has come back.
    begin
      grant_t g [33];
      int     first;
      bit     in_order = 1'b1, sums = 1'b1, sizes = 1'b1;
      first = staged_tag[1].size();
      new_ready[1] = 1'b0;
      free_seen[1].delete();
      for (int k = 0; k < 33; k++)
        g[k] = '{qp: 8'd30, msg: 16'(k), offset: 24'(k * 64), len: 11'(1 + k % 9)};
      for (int k = 0; k < 32; k++) give_grant(1, g[k]);
      for (int k = 0; k < 32; k++) push_payload(1, g[k], 0);
      #20000000;
      check(new_avail[1] && staged_tag[1].size() == first && free_seen[1].size() == 0,
            "thirty-two short packets staged and offered, no credit back");
      new_ready[1] = 1'b1;
      #5000000;
      foreach (free_seen[1][k]) sizes &= free_seen[1][k] == (k % 9 == 8 ? 3 : 2);
      check(free_seen[1].size() == 32 && sizes, "each short packet gives back its sum and payload words");
      give_grant(1, g[32]);
      push_payload(1, g[32], 0);
      #5000000;
      expect_bytes.delete();
      for (int k = 0; k < 33; k++)
        for (int i = 0; i < g[k].len; i++) expect_bytes.push_back(pattern(1, 30, k * 64, i));
      check(staged_tag[1].size() == first + 33, "thirty-three short packets leave staging");
      for (int k = 0; k < 33 && k + first < staged_tag[1].size(); k++) begin
        automatic byte unsigned b [$];
        for (int i = 0; i < g[k].len; i++) b.push_back(pattern(1, 30, k * 64, i));
        in_order &= staged_tag[1][first + k] == g[k];
        sums     &= staged_sum[1][first + k] == ones_sum(b);
      end
      check(in_order, "short packets leave staging in grant order");
      check(sums, "sums of the short packets");
      check(staged[1][$ - (expect_bytes.size() - 1) : $] == expect_bytes, "bytes of the short packets");
      check(!new_avail[1], "nothing left staged on port 1");
    end

    // GRANTS AHEAD OF HOST EVENTS
    // A record that carries the count of a grant offered with it, or up to
    // eight cycles after it, reaches the host after that GRANT.
    begin
      bit in_order = 1'b1;
      for (int k = 0; k <= 8; k++) begin
        grant_t g;
        g = '{qp: 8'd40, msg: 16'(k), offset: 24'd0, len: 11'd8};
        fork
          give_event(2, '{ltype: LT_WR_CREDIT, qp: 8'd40, code: 8'd0, count: 24'(k + 1)}, 1);
          begin
            repeat (k) @(negedge clk);
            give_grant(2, g);
          end
        join
        wait_rx(1, 2, 30);
        if (rx_lengths[1].size() != 2) begin
          in_order = 1'b0;
          $display("MISS %0d frames with the record %0d cycles ahead", rx_lengths[1].size(), k);
        end
        while (rx_lengths[1].size() != 0) begin
          pop_rx(1, f);
          if (f[0] == LT_GRANT && {f[6], f[7]} != k) in_order = 1'b0;
          if (f[0] == LT_WR_CREDIT && rx_lengths[1].size() != 0) in_order = 1'b0;
        end
        push_payload(2, g, 0);
      end
      check(in_order, "WR_CREDIT after its GRANT, the record offered 0 to 8 cycles ahead");
    end

    // A record of port 2 that waits for its grant does not hold back one of
    // port 3.
    begin
      grant_t g;
      g = '{qp: 8'd41, msg: 16'd1, offset: 24'd0, len: 11'd8};
      fork
        give_event(2, '{ltype: LT_EVENT, qp: 8'd41, code: EV_QP_CLOSED, count: 24'd77}, 1);
        begin
          #3000000;
          give_event(3, '{ltype: LT_COMPLETION, qp: 8'd42, code: 8'd0, count: 24'd1});
          wait_rx(1, 1, 30);
          check(rx_lengths[1].size() == 1, "port 3's record passes port 2's waiting one");
          if (rx_lengths[1].size() != 0) begin
            pop_rx(1, f);
            check(f[0] == LT_COMPLETION && f[1] == 3, "the record that passes is port 3's");
          end
          give_grant(2, g);
        end
      join
      wait_rx(1, 2, 30);
      check(rx_lengths[1].size() == 2, "GRANT and QP_CLOSED of port 2 reach the host");
      if (rx_lengths[1].size() == 2) begin
        pop_rx(1, f);
        check(f[0] == LT_GRANT && f[1] == 2, "the GRANT goes first");
        pop_rx(1, f);
        check(f[0] == LT_EVENT && f[5] == EV_QP_CLOSED, "QP_CLOSED after its QP's GRANT");
      end
      push_payload(2, g, 0);
      #5000000;
    end

    // Records readied or held while the side goes down are dropped, and a
    // record offered as it comes back waits for its grant.
    begin
      grant_t g;
      int     dropped;
      g = '{qp: 8'd43, msg: 16'd1, offset: 24'd0, len: 11'd8};
      push_payload(3, '{qp: 8'd4, msg: 16'd6, offset: 24'd0, len: 11'd512}, 0);
      #5000000;
      dropped = event_count[15];
      header(h, LT_RX_CREDIT, 2, 0, 0, 0, 0, 0, 1);
      queue_frame(1, h, none);
      #5000000;
      expect_bytes.delete();
      for (int i = 0; i < 1514; i++) expect_bytes.push_back(8'(i * 7));
      fork
        send_fwd(2, expect_bytes);
        begin
          #3000000;
          give_event(3, '{ltype: LT_COMPLETION, qp: 8'd44, code: 8'd0, count: 24'd2});
          give_event(3, '{ltype: LT_COMPLETION, qp: 8'd44, code: 8'd0, count: 24'd3});
          corrupt_next[1] = 1'b1;
          header(h, LT_RX_CREDIT, 2, 0, 0, 0, 0, 0, 1);
          queue_frame(1, h, none);
        end
      join
      for (int t = 0; t < 200 && sublink_up[1]; t++) #100000;
      check(!sublink_up[1], "side down in the middle of a received frame");
      rx_lengths[1].delete();
      rx_bytes[1].delete();
      for (int t = 0; t < 30000 && !sublink_up[1]; t++) #100000;
      fork
        give_event(3, '{ltype: LT_EVENT, qp: 8'd43, code: EV_QP_CLOSED, count: 24'd9}, 1);
        begin
          #2000000;
          give_grant(3, g);
        end
      join
      wait_rx(1, 2, 50);
      check(event_count[15] > dropped, "records of a side that went down are dropped and counted");
      check(rx_lengths[1].size() == 2, "two frames after the side came back");
      if (rx_lengths[1].size() == 2) begin
        pop_rx(1, f);
        check(f[0] == LT_GRANT && f[1] == 3 && f[4] == 43, "GRANT first after the side came back");
        pop_rx(1, f);
        check(f[0] == LT_EVENT && f[4] == 43, "then the record that waited for it");
      end
      push_payload(3, g, 0);
      #5000000;
    end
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
