// Bring-up testbench of one port: builder and MAC against an RGMII monitor, receiver against an RGMII driver.

module port_tb;
  import slice_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 0, tx_clk = 0, tx_clk90 = 0, rxc_tb = 0;
  logic core_rst = 1, tx_rst = 1, rx_rst = 1;
  logic us_tick = 0;

  always #5.555 core_clk = !core_clk;
  always #4.0   tx_clk = !tx_clk;
  always @(tx_clk) tx_clk90 <= #2.0 tx_clk;
  always #4.0004 rxc_tb = !rxc_tb;           // 100 ppm slow against tx_clk

  int core_cycles = 0;
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    us_tick     <= (core_cycles % 90) == 89;
  end

  // DEVICE UNDER TEST
  port_cfg_t   cfg;
  logic        phy_link_up = 1, clock_present = 1;
  logic        loopback = 0;
  logic        rxc, rx_ctl;
  logic [3:0]  rxd;
  logic        drv_ctl = 0;
  logic [3:0]  drv_rxd = 0;
  logic        txc, tx_ctl;
  logic [3:0]  txd;

  assign rxc    = loopback ? txc : rxc_tb;
  assign rx_ctl = loopback ? tx_ctl : drv_ctl;
  assign rxd    = loopback ? txd : drv_rxd;

  logic        ack_valid, ack_ready = 1;
  ack_t        ack;
  logic [63:0] fwd_data;
  logic [7:0]  fwd_keep;
  logic        fwd_sop, fwd_eop, fwd_valid, fwd_ready = 1;
  logic        link_down;
  logic [15:0] rx_events;

  logic        qpa_valid = 0, qpa_ready, qpa_rvalid;
  qpa_req_t    qpa = '0;
  logic [31:0] qpa_rdata;
  logic        next_req, txsel_valid = 0, txsel_ready;
  txdesc_t     txsel = '0;
  logic [63:0] new_data = 0;
  logic [7:0]  new_keep = 0;
  logic        new_sop = 0, new_eop = 0, new_valid = 0, new_ready;
  grant_t      new_tag = '0;
  logic [15:0] new_sum = 0;
  logic [63:0] rrd_data = 0;
  logic [7:0]  rrd_keep = 0;
  logic        rrd_sop = 0, rrd_eop = 0, rrd_valid = 0, rrd_ready;
  logic [63:0] rwr_data;
  logic [7:0]  rwr_keep;
  logic        rwr_sop, rwr_eop, rwr_valid, rwr_ready = 1;
  logic [SLOT_W-1:0] rwr_slot;
  logic        rwr_space_ok = 1;
  logic [3:0]  builder_events, mac_events;

  ooc_port_top dut (
    .core_clk (core_clk), .core_rst (core_rst), .tx_clk (tx_clk), .tx_clk90 (tx_clk90),
    .tx_rst (tx_rst), .rx_rst (rx_rst), .cfg (cfg), .us_tick (us_tick),
    .phy_link_up (phy_link_up), .clock_present (clock_present),
    .rgmii_rxc (rxc), .rgmii_rx_ctl (rx_ctl), .rgmii_rxd (rxd),
    .rgmii_txc (txc), .rgmii_tx_ctl (tx_ctl), .rgmii_txd (txd),
    .ack_valid (ack_valid), .ack_ready (ack_ready), .ack (ack),
    .fwd_data (fwd_data), .fwd_keep (fwd_keep), .fwd_sop (fwd_sop), .fwd_eop (fwd_eop),
    .fwd_valid (fwd_valid), .fwd_ready (fwd_ready), .link_down (link_down), .rx_events (rx_events),
    .qpa_valid (qpa_valid), .qpa_ready (qpa_ready), .qpa (qpa), .qpa_rvalid (qpa_rvalid),
    .qpa_rdata (qpa_rdata), .next_req (next_req), .txsel_valid (txsel_valid),
    .txsel_ready (txsel_ready), .txsel (txsel),
    .new_data (new_data), .new_keep (new_keep), .new_sop (new_sop), .new_eop (new_eop),
    .new_valid (new_valid), .new_ready (new_ready), .new_tag (new_tag), .new_sum (new_sum),
    .rrd_data (rrd_data), .rrd_keep (rrd_keep), .rrd_sop (rrd_sop), .rrd_eop (rrd_eop),
    .rrd_valid (rrd_valid), .rrd_ready (rrd_ready),
    .rwr_data (rwr_data), .rwr_keep (rwr_keep), .rwr_sop (rwr_sop), .rwr_eop (rwr_eop),
    .rwr_valid (rwr_valid), .rwr_ready (rwr_ready), .rwr_slot (rwr_slot), .rwr_space_ok (rwr_space_ok),
    .builder_events (builder_events), .mac_events (mac_events)
  );

  // CHECK BOOKKEEPING
  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // REFERENCE ARITHMETIC
  typedef byte unsigned bytes_t [$];

  function automatic logic [31:0] fcs_of(input bytes_t frame);
    logic [31:0] c;
    c = 32'hFFFFFFFF;
    foreach (frame[i]) begin
      c ^= 32'(frame[i]);
      repeat (8) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    end
    return ~c;
  endfunction

  function automatic logic [31:0] ones_sum(input bytes_t data, input int first, input int count);
    logic [31:0] s;
    s = 0;
    for (int i = 0; i < count; i += 2)
      s += {data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
    return s;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] s);
    while (s > 32'hFFFF) s = (s & 32'hFFFF) + (s >> 16);
    return 16'(s);
  endfunction

  function automatic void put16(ref bytes_t f, input logic [15:0] v);
    f.push_back(v[15:8]); f.push_back(v[7:0]);
  endfunction

  function automatic void put24(ref bytes_t f, input logic [23:0] v);
    f.push_back(v[23:16]); f.push_back(v[15:8]); f.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t f, input logic [31:0] v);
    put16(f, v[31:16]); put16(f, v[15:0]);
  endfunction

  function automatic void put48(ref bytes_t f, input logic [47:0] v);
    put16(f, v[47:32]); put32(f, v[31:0]);
  endfunction

  function automatic void append_fcs(ref bytes_t f);
    logic [31:0] c;
    c = fcs_of(f);
    for (int i = 0; i < 4; i++) f.push_back(c[8*i +: 8]);
  endfunction

  // TEMPLATE OF QP 5 AND PORT IDENTITY
  localparam logic [47:0] PEER_MAC  = 48'h02_11_22_33_44_55;
  localparam logic [31:0] PEER_IP   = 32'h0A_00_00_02;
  localparam logic [15:0] PEER_PORT = 16'hC001;
  localparam logic [23:0] PEER_QPN  = 24'h12_34_56;

  function automatic bytes_t data_frame(input txdesc_t d, input bytes_t payload, input bit resend);
    bytes_t f;
    logic [7:0]  flags;
    logic [15:0] ip_sum, udp_sum;
    int          n;
    n = payload.size();

    flags = {4'd0, resend, d.ack_req | resend, d.last, d.first};
    put48(f, PEER_MAC);
    put48(f, cfg.mac);
    put16(f, 16'h0800);
    f.push_back(8'h45); f.push_back(8'h02);
    put16(f, 16'(44 + n)); put16(f, 16'h0000); put16(f, 16'h4000);
    f.push_back(8'd64); f.push_back(8'd17); put16(f, 16'h0000);
    put32(f, cfg.ip); put32(f, PEER_IP);
    put16(f, PEER_PORT); put16(f, cfg.udp_port); put16(f, 16'(24 + n)); put16(f, 16'h0000);
    f.push_back(8'h01); f.push_back(flags);
    put24(f, PEER_QPN); put24(f, d.psn); put16(f, d.msg); put24(f, d.offset); put24(f, 24'h0);
    foreach (payload[i]) f.push_back(payload[i]);

    ip_sum = ~fold(ones_sum(f, 14, 20));
    f[24] = ip_sum[15:8]; f[25] = ip_sum[7:0];
    udp_sum = ~fold(ones_sum(f, 26, 8) + 32'h0011 + 32'(24 + n) + ones_sum(f, 34, 24 + n));
    if (udp_sum == 0) udp_sum = 16'hFFFF;
    f[40] = udp_sum[15:8]; f[41] = udp_sum[7:0];

    while (f.size() < 60) f.push_back(8'h00);
    append_fcs(f);
    return f;
  endfunction

  function automatic bytes_t make_payload(input int n, input int seed);
    bytes_t p;
    for (int i = 0; i < n; i++) p.push_back(8'((seed * 37 + i * 11 + (i >> 8)) & 8'hFF));
    return p;
  endfunction

  // RGMII TRANSMIT MONITOR
  bytes_t wire_frames [$];
  int     wire_errors = 0;
  logic [3:0] low_nibble;
  logic       en_rise;
  bytes_t     wire_current;
  bit         wire_in_frame = 0, wire_had_error = 0;

  always @(posedge txc) begin
    en_rise    <= tx_ctl;
    low_nibble <= txd;
  end

  always @(negedge txc) begin
    if (en_rise) begin
      wire_current.push_back({txd, low_nibble});
      if (tx_ctl != en_rise) wire_had_error = 1;
      wire_in_frame = 1;
    end else if (wire_in_frame) begin
      bit preamble_ok;
      preamble_ok = wire_current.size() > 8;
      for (int i = 0; i < 8 && preamble_ok; i++)
        preamble_ok = wire_current[i] == (i == 7 ? 8'hD5 : 8'h55);
      if (wire_had_error || !preamble_ok) wire_errors++;
      else wire_frames.push_back(wire_current[8:$]);
      wire_current.delete();
      wire_in_frame = 0;
      wire_had_error = 0;
    end
  end

  // RETENTION WRITE CAPTURE
  logic [63:0] rwr_beats [$];
  logic [7:0]  rwr_keeps [$];
  logic [SLOT_W-1:0] rwr_slots [$];

  always @(posedge core_clk)
    if (rwr_valid && rwr_ready) begin
      rwr_beats.push_back(rwr_data);
      rwr_keeps.push_back(rwr_keep);
      if (rwr_sop) rwr_slots.push_back(rwr_slot);
    end

  // EVENT COUNTS
  int rx_count [16];
  int fb_count [4];
  int mac_count [4];

  initial begin
    foreach (rx_count[i]) rx_count[i] = 0;
    foreach (fb_count[i]) fb_count[i] = 0;
    foreach (mac_count[i]) mac_count[i] = 0;
  end

  always @(posedge core_clk) begin
    for (int i = 0; i < 16; i++) if (rx_events[i]) rx_count[i]++;
    for (int i = 0; i < 4; i++) if (builder_events[i]) fb_count[i]++;
    for (int i = 0; i < 4; i++) if (mac_events[i]) mac_count[i]++;
  end

  // HOST-SIDE DRIVERS
  // Inputs change 1 ns after a rising edge and ready is sampled at the falling
  // edge, so a handshake is seen exactly when the design sees it.
  task automatic next_edge();
    @(posedge core_clk);
    #1;
  endtask

  typedef enum {TXSEL, NEW, RRD} handshake_t;

  task automatic wait_ready(input handshake_t which);
    forever begin
      @(negedge core_clk);
      if (which == TXSEL && txsel_ready) break;
      if (which == NEW && new_ready) break;
      if (which == RRD && rrd_ready) break;
    end
    next_edge();
  endtask

  task automatic qpa_access(input logic write, input logic [3:0] word, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    next_edge();
    qpa       = '{unit: QPA_TEMPLATE, qp: 8'd5, word: word, write: write, wdata: wdata};
    qpa_valid = 1;
    forever begin
      @(negedge core_clk);
      if (qpa_ready) break;
    end
    rdata = qpa_rdata;
    next_edge();
    qpa_valid = 0;
  endtask

  task automatic send_new(input txdesc_t d, input bytes_t payload, input bit wrong_tag);
    int beats;
    logic [31:0] sum;
    beats = (payload.size() + 7) / 8;
    sum = ones_sum(payload, 0, payload.size());

    next_edge();
    txsel_valid = 1;
    txsel       = d;
    wait_ready(TXSEL);
    txsel_valid = 0;

    new_tag = '{qp: wrong_tag ? d.qp + 8'd1 : d.qp, msg: d.msg, offset: d.offset, len: d.len};
    new_sum = fold(sum);
    for (int b = 0; b < beats; b++) begin
      logic [63:0] w;
      int k;
      w = '0;
      for (k = 0; k < 8 && 8 * b + k < payload.size(); k++) w[8*k +: 8] = payload[8*b + k];
      new_data  = w;
      new_keep  = 8'hFF >> (8 - k);
      new_sop   = b == 0;
      new_eop   = b == beats - 1;
      new_valid = 1;
      wait_ready(NEW);
    end
    new_valid = 0;
  endtask

  task automatic send_resend(input txdesc_t d, input logic [63:0] slot_beats [$], input int spacing,
                             input int stall_at);
    next_edge();
    txsel_valid = 1;
    txsel       = d;
    wait_ready(TXSEL);
    txsel_valid = 0;

    repeat (40) next_edge();            // retention latency
    foreach (slot_beats[b]) begin
      rrd_data  = slot_beats[b];
      rrd_keep  = 8'hFF;
      rrd_sop   = b == 0;
      rrd_eop   = b == slot_beats.size() - 1;
      rrd_valid = 1;
      wait_ready(RRD);
      if (spacing > 0 || b == stall_at) begin
        rrd_valid = 0;
        repeat (b == stall_at ? 3000 : spacing) next_edge();
      end
    end
    rrd_valid = 0;
  endtask

  task automatic wait_wire(input int count, input int limit_us);
    int waited;
    waited = 0;
    while (wire_frames.size() < count && waited < limit_us * 1000) begin
      #100;
      waited += 100;
    end
  endtask

  // RGMII RECEIVE DRIVER
  logic [3:0] inband = 4'hD;              // link up, 1000 Mb/s, full duplex

  // Each nibble is set 2 ns after the opposite edge, so it is centred on the
  // edge that takes it, as a PHY with its own receive delay sends it.
  bit driving = 0;

  task automatic drive_frame(input bytes_t frame, input int error_at);
    bytes_t symbols;
    repeat (7) symbols.push_back(8'h55);
    symbols.push_back(8'hD5);
    foreach (frame[i]) symbols.push_back(frame[i]);
    driving = 1;
    @(negedge rxc_tb);
    foreach (symbols[i]) begin
      #2 drv_rxd = symbols[i][3:0];
      drv_ctl = 1;
      @(posedge rxc_tb);
      #2 drv_rxd = symbols[i][7:4];
      drv_ctl = !(error_at >= 0 && i == error_at + 8);
      @(negedge rxc_tb);
    end
    #2 drv_ctl = 0;
    drv_rxd = inband;
    driving = 0;
    repeat (12) @(negedge rxc_tb);
  endtask

  always @(negedge rxc_tb) begin
    #2;
    if (!driving) begin
      drv_ctl = 0;
      drv_rxd = inband;
    end
  end

  function automatic bytes_t ack_frame(input logic [15:0] qpn_high, input logic [7:0] qp,
                                       input logic [23:0] cum, input logic [23:0] high,
                                       input logic [7:0] opcode, input logic [7:0] flags,
                                       input logic [255:0] bitmap);
    bytes_t f;
    put48(f, cfg.mac); put48(f, PEER_MAC); put16(f, 16'h0800);
    f.push_back(8'h45); f.push_back(8'h00);
    put16(f, 16'(opcode == 8'h02 ? 76 : 44)); put16(f, 0); put16(f, 16'h4000);
    f.push_back(8'd64); f.push_back(8'd17); put16(f, 0);
    put32(f, PEER_IP); put32(f, cfg.ip);
    put16(f, PEER_PORT); put16(f, cfg.udp_port); put16(f, 16'(opcode == 8'h02 ? 56 : 24)); put16(f, 0);
    f.push_back(opcode); f.push_back(flags);
    if (opcode == 8'h02) begin
      put16(f, qpn_high); f.push_back(qp); put24(f, cum); put24(f, high);
      repeat (5) f.push_back(8'h00);
      for (int i = 0; i < 32; i++) f.push_back(bitmap[8*i +: 8]);
    end
    while (f.size() < 60) f.push_back(8'h00);
    append_fcs(f);
    return f;
  endfunction

  // FORWARDED AND ACKNOWLEDGMENT CAPTURE
  bytes_t fwd_frames [$];
  bytes_t fwd_current;
  ack_t   acks [$];

  always @(posedge core_clk) begin
    if (fwd_valid && fwd_ready) begin
      if (fwd_sop) fwd_current.delete();
      for (int i = 0; i < 8; i++) if (fwd_keep[i]) fwd_current.push_back(fwd_data[8*i +: 8]);
      if (fwd_eop) fwd_frames.push_back(fwd_current);
    end
    if (ack_valid && ack_ready) acks.push_back(ack);
  end

  function automatic bit same(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) begin
      $display("  sizes %0d and %0d", a.size(), b.size());
      return 0;
    end
    foreach (a[i])
      if (a[i] !== b[i]) begin
        $display("  byte %0d is %02x, expected %02x", i, a[i], b[i]);
        return 0;
      end
    return 1;
  endfunction

  // TESTS
  int lengths [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 63, 64, 65, 1000, 1023, 1024};

  initial begin
    logic [31:0] rd;
    bytes_t expected [$];
    bytes_t payloads [$];
    txdesc_t descs [$];

    cfg = '0;
    cfg.enable     = 1;
    cfg.mac        = 48'h02_AA_BB_CC_DD_01;
    cfg.ip         = 32'h0A_00_00_01;
    cfg.udp_port   = 16'hB798;
    cfg.qpn_high   = 16'h00_42;
    cfg.timeout_us = 16'd500;
    cfg.max_retry  = 4'd7;
    cfg.silence_us = 16'd20;

    #100 core_rst = 0;
    #50  tx_rst = 0;
    #30  rx_rst = 0;
    repeat (20) @(posedge core_clk);

    // templates
    qpa_access(1, 4'd0, PEER_MAC[31:0], rd);
    qpa_access(1, 4'd1, 32'(PEER_MAC[47:32]), rd);
    qpa_access(1, 4'd2, PEER_IP, rd);
    qpa_access(1, 4'd3, 32'(PEER_PORT), rd);
    qpa_access(1, 4'd4, 32'(PEER_QPN), rd);
    qpa_access(0, 4'd0, 0, rd); check(rd == PEER_MAC[31:0], "template word 0 reads back");
    qpa_access(0, 4'd1, 0, rd); check(rd == 32'(PEER_MAC[47:32]), "template word 1 reads back");
    qpa_access(0, 4'd2, 0, rd); check(rd == PEER_IP, "template word 2 reads back");
    qpa_access(0, 4'd3, 0, rd); check(rd == 32'(PEER_PORT), "template word 3 reads back");
    qpa_access(0, 4'd4, 0, rd); check(rd == 32'(PEER_QPN), "template word 4 reads back");

    // new packets of every awkward length
    foreach (lengths[i]) begin
      txdesc_t d;
      bytes_t  p;
      d = '0;
      p = make_payload(lengths[i], i);
      d.qp = 8'd5; d.psn = 24'hFFFFF0 + 24'(i); d.msg = 16'(100 + i); d.offset = 24'(1024 * i);
      d.len = 11'(lengths[i]); d.first = i == 0; d.last = i % 3 == 2; d.ack_req = d.last;
      d.slot = SLOT_W'(i);
      descs.push_back(d);
      payloads.push_back(p);
      expected.push_back(data_frame(d, p, 0));
      send_new(d, p, 0);
    end
    wait_wire(lengths.size(), 200);
    repeat (20) @(posedge core_clk);
    check(wire_frames.size() == lengths.size(), $sformatf("%0d new frames on the wire", lengths.size()));
    foreach (expected[i])
      if (i < wire_frames.size())
        check(same(wire_frames[i], expected[i]), $sformatf("new frame of %0d bytes is bit exact", lengths[i]));
    check(fb_count[0] == lengths.size(), "builder counts every new frame");
    check(mac_count[0] == lengths.size(), "MAC counts every frame");

    // retention copies
    begin
      int at;
      at = 0;
      foreach (descs[i]) begin
        slot_hdr_t h;
        h = slot_hdr_t'({rwr_beats[at + 1][$bits(slot_hdr_t)-65:0], rwr_beats[at]});
        check(h.magic == SLOT_MAGIC && h.qp == descs[i].qp && h.psn == descs[i].psn &&
              h.len == descs[i].len && h.msg == descs[i].msg && h.offset == descs[i].offset &&
              h.sum == fold(ones_sum(payloads[i], 0, payloads[i].size())),
              $sformatf("slot header of packet %0d", i));
        check(rwr_slots[i] == descs[i].slot, $sformatf("slot number of packet %0d", i));
        at += 2 + (lengths[i] + 7) / 8;
      end
      check(at == rwr_beats.size(), "retention beats add up");
    end

    // resends rebuilt from the retention copies
    begin
      int at;
      at = 0;
      wire_frames.delete();
      foreach (descs[i]) begin
        logic [63:0] slot_beats [$];
        txdesc_t r;
        int n;
        r = '0;
        n = 2 + (lengths[i] + 7) / 8;
        slot_beats.delete();
        for (int b = 0; b < n; b++) slot_beats.push_back(rwr_beats[at + b]);
        at += n;
        if (i % 4 != 1) continue;
        r.resend = 1; r.qp = descs[i].qp; r.psn = descs[i].psn; r.slot = descs[i].slot;
        send_resend(r, slot_beats, i == 5 ? 3 : 0, -1);
        wait_wire(1, 30);
        check(wire_frames.size() == 1 && same(wire_frames[0], data_frame(descs[i], payloads[i], 1)),
              $sformatf("resend of %0d bytes is bit exact", lengths[i]));
        wire_frames.delete();
      end
      check(fb_count[1] == (lengths.size() + 2) / 4, "builder counts resends");

      // a slot that stalls for 33 us in mid-frame runs the MAC dry
      begin
        logic [63:0] slot_beats [$];
        txdesc_t r;
        int n, first;
        n = 2 + 128;
        first = rwr_beats.size() - n;
        slot_beats.delete();
        for (int b = 0; b < n; b++) slot_beats.push_back(rwr_beats[first + b]);
        r = '0;
        r.resend = 1; r.qp = descs[$].qp; r.psn = descs[$].psn; r.slot = descs[$].slot;
        send_resend(r, slot_beats, 0, 60);
        wait_wire(1, 30);
        check(wire_frames.size() == 0 && wire_errors == 1 && mac_count[1] == 1,
              "underrun ends the frame with TX_ER and is counted");
        wire_frames.delete();
      end
    end

    // a staged packet whose tag does not match is dropped
    begin
      txdesc_t d;
      d = descs[0];
      send_new(d, payloads[0], 1);
      repeat (200) @(posedge core_clk);
      check(wire_frames.size() == 0 && fb_count[2] == 1, "tag mismatch drops the packet and counts it");
      send_new(d, payloads[0], 0);
      wait_wire(1, 30);
      check(wire_frames.size() == 1 && same(wire_frames[0], expected[0]), "next packet after a tag mismatch");
      wire_frames.delete();
    end

    // RECEIVE
    check(link_down, "link down before any frame");
    begin
      logic [255:0] bitmap;
      bitmap = {8{32'hA5C3_0F01}};
      drive_frame(ack_frame(16'h0042, 8'd5, 24'h000100, 24'h000180, 8'h02, 8'h00, bitmap), -1);
      repeat (40) @(posedge core_clk);
      check(!link_down, "link up after a good frame");
      check(acks.size() == 1 && acks[0].qp == 8'd5 && acks[0].cum == 24'h000100 &&
            acks[0].high == 24'h000180 && !acks[0].nak && !acks[0].ece && acks[0].bitmap == bitmap,
            "acknowledgment record");
      drive_frame(ack_frame(16'h0042, 8'd7, 24'h000200, 24'h000280, 8'h02, 8'h30, ~bitmap), -1);
      repeat (40) @(posedge core_clk);
      check(acks.size() == 2 && acks[1].nak && acks[1].ece && acks[1].bitmap == ~bitmap, "NAK with ECE");
      drive_frame(ack_frame(16'h0043, 8'd7, 24'h000200, 24'h000280, 8'h02, 8'h20, bitmap), -1);
      drive_frame(ack_frame(16'h0000, 8'd0, 24'h0, 24'h0, 8'h03, 8'h00, '0), -1);
      drive_frame(ack_frame(16'h0042, 8'd5, 24'h000100, 24'h000180, 8'h02, 8'h00, bitmap), 30);
      repeat (40) @(posedge core_clk);
      check(acks.size() == 2, "no record from a bad QPN, a keepalive or a bad frame");
      check(rx_count[2] == 2 && rx_count[3] == 1 && rx_count[5] == 1, "acknowledgment, NAK and ECE counts");
      check(rx_count[6] == 1, "bad acknowledgment counted");
      check(rx_count[4] == 1, "keepalive counted");
      check(rx_count[1] == 1, "receive error counted");
      check(rx_count[0] == 4, "good frames counted");

      // frames for the host, including one that fails only on opcode
      begin
        bytes_t other;
        bytes_t plain;
        other = ack_frame(16'h0042, 8'd5, 24'h1, 24'h1, 8'h09, 8'h00, '0);
        put48(plain, cfg.mac); put48(plain, PEER_MAC); put16(plain, 16'h88B5);
        for (int i = 0; i < 1500; i++) plain.push_back(8'(i * 3));
        append_fcs(plain);
        drive_frame(other, -1);
        drive_frame(plain, -1);
        repeat (400) @(posedge core_clk);
        check(fwd_frames.size() == 2, "two frames forwarded");
        if (fwd_frames.size() == 2) begin
          check(same(fwd_frames[0], other[0:other.size()-5]), "opcode-only mismatch goes to the host without FCS");
          check(same(fwd_frames[1], plain[0:plain.size()-5]), "long frame forwarded without FCS");
        end
        check(rx_count[7] == 2, "forwarded frames counted");
      end

      // a full buffer drops a frame
      begin
        bytes_t plain;
        put48(plain, cfg.mac); put48(plain, PEER_MAC); put16(plain, 16'h88B5);
        for (int i = 0; i < 1504; i++) plain.push_back(8'(i));
        append_fcs(plain);
        fwd_ready = 0;
        fwd_frames.delete();
        repeat (3) drive_frame(plain, -1);
        repeat (100) @(posedge core_clk);
        check(rx_count[8] == 1, "third long frame dropped on a full buffer");
        fwd_ready = 1;
        repeat (600) @(posedge core_clk);
        check(fwd_frames.size() == 2, "the two frames that fit come out");
      end

      // a frame over 1,522 bytes is counted and dropped
      begin
        bytes_t plain;
        int frames_before;
        frames_before = fwd_frames.size();
        put48(plain, cfg.mac); put48(plain, PEER_MAC); put16(plain, 16'h88B5);
        for (int i = 0; i < 1505; i++) plain.push_back(8'(i));
        append_fcs(plain);
        drive_frame(plain, -1);
        repeat (300) @(posedge core_clk);
        check(rx_count[11] == 1 && fwd_frames.size() == frames_before, "frame of 1,523 bytes dropped and counted");
      end

      // in-band status, then silence
      drive_frame(ack_frame(16'h0000, 8'd0, 24'h0, 24'h0, 8'h03, 8'h00, '0), -1);
      repeat (40) @(posedge core_clk);
      check(!link_down, "link up before the in-band test");
      inband = 4'hC;
      repeat (50) @(posedge core_clk);
      check(link_down, "in-band link down");
      inband = 4'hD;
      drive_frame(ack_frame(16'h0000, 8'd0, 24'h0, 24'h0, 8'h03, 8'h00, '0), -1);
      repeat (40) @(posedge core_clk);
      check(!link_down, "in-band link back up with a keepalive");
      inband = 4'hB;
      drive_frame(ack_frame(16'h0000, 8'd0, 24'h0, 24'h0, 8'h03, 8'h00, '0), -1);
      repeat (50) @(posedge core_clk);
      check(link_down, "in-band speed of 100 Mb/s counts as down");
      inband = 4'hD;
      repeat (50) @(posedge core_clk);
      check(link_down, "link stays down until a good frame");
      drive_frame(ack_frame(16'h0000, 8'd0, 24'h0, 24'h0, 8'h03, 8'h00, '0), -1);
      repeat (40) @(posedge core_clk);
      check(!link_down, "keepalive brings the link back");
      #(cfg.silence_us * 1000 + 2000);
      check(link_down, "silence takes the link down");
      drive_frame(ack_frame(16'h0000, 8'd0, 24'h0, 24'h0, 8'h03, 8'h00, '0), -1);
      repeat (40) @(posedge core_clk);
      phy_link_up = 0;
      repeat (5) @(posedge core_clk);
      check(link_down, "MDIO link down");
      phy_link_up = 1;
    end

    // receive reset in the middle of a frame
    begin
      bytes_t plain;
      int frames_before;
      frames_before = fwd_frames.size();
      put48(plain, cfg.mac); put48(plain, PEER_MAC); put16(plain, 16'h88B5);
      for (int i = 0; i < 400; i++) plain.push_back(8'(i + 1));
      append_fcs(plain);
      fork
        drive_frame(plain, -1);
        begin
          #1500 rx_rst = 1;
          #100  rx_rst = 0;
        end
      join
      drive_frame(plain, -1);
      repeat (200) @(posedge core_clk);
      check(fwd_frames.size() == frames_before + 1 && same(fwd_frames[fwd_frames.size()-1], plain[0:plain.size()-5]),
            "receive reset drops only the frame in progress");
    end

    // transmit reset in the middle of a frame
    begin
      txdesc_t d;
      d = descs[9];
      wire_frames.delete();
      fork
        send_new(d, payloads[9], 0);
        begin
          #3000 tx_rst = 1;
          #200  tx_rst = 0;
        end
      join
      repeat (1500) @(posedge core_clk);
      check(wire_frames.size() <= 1, "frame cut by the transmit reset is not completed");
      wire_frames.delete();
      send_new(descs[10], payloads[10], 0);
      wait_wire(1, 40);
      repeat (200) @(posedge core_clk);
      check(wire_frames.size() == 1 && same(wire_frames[0], expected[10]), "frame after a transmit reset is whole");
    end

    // loopback through the MAC into the receiver
    begin
      int frames_before;
      frames_before = fwd_frames.size();
      loopback = 1;
      repeat (50) @(posedge core_clk);
      send_new(descs[7], payloads[7], 0);
      repeat (2000) @(posedge core_clk);
      check(fwd_frames.size() == frames_before + 1 &&
            same(fwd_frames[fwd_frames.size()-1], expected[7][0:expected[7].size()-5]),
            "looped data frame passes the receive FCS check");
      loopback = 0;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out, builder state %0d, wire frames %0d, wire errors %0d", dut.u_frame_builder.state,
             wire_frames.size(), wire_errors);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
