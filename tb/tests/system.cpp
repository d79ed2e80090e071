#include "traffic.hpp"

#include <cstdio>

namespace tb {
namespace {

double payload_rate_gbps(const PhyPort& p, uint64_t from_ns, uint64_t to_ns) {
  uint64_t bytes = 0;
  for (auto& r : p.sent)
    if (r.start_ns >= from_ns && r.start_ns < to_ns && !r.header.resend) bytes += r.header.len;
  return to_ns > from_ns ? 8.0 * static_cast<double>(bytes) / static_cast<double>(to_ns - from_ns) : 0.0;
}

// LINK DOWN
// Port 2's peer goes silent while the PHY still reports link. Within 1 ms
// the port must declare the link down, put its QPs in ERROR and tell the
// host, while the other three ports keep sending.
RegisterTest link_down("link_down", 4000, [](Bench& b) {
  Traffic traffic(b, 97);
  for (int n = 0; n < 4; n++) {
    traffic.add(n, 80, 0x100 * n);
    traffic.add(n, 81, 0x100 * n + 0x50);
  }
  traffic.lengths = {8000, 3000};
  traffic.messages_per_qp = 1000;
  b.boot([&] { traffic.configure(); });
  traffic.open();
  traffic.pump();
  b.run_for(50000);

  PhyPort& dead = *b.phys[2];
  dead.peer_silent = true;
  uint64_t silent_from = b.now_ns();
  uint64_t others[4];
  for (int n = 0; n < 4; n++) others[n] = b.phys[n]->frames_out;

  b.run_until([&] {
    traffic.pump();
    return b.count_events(2, -1, rtx::kEventPortDown) > 0 && b.count_events(2, 80, rtx::kEventQpError) > 0 &&
           b.count_events(2, 81, rtx::kEventQpError) > 0;
  }, 1000000, "PORT_DOWN and QP_ERROR events for port 2 within 1 ms of silence");
  b.note("port 2 down reported " + std::to_string((b.now_ns() - silent_from) / 1000) + " us after its peer went silent");
  dead.checker.reset();

  for (int n : {0, 1, 3})
    b.expect(b.phys[n]->frames_out > others[n] + 50, "port " + std::to_string(n) + " stalled while port 2 went down");
  b.expect(b.qp_state(2, 80) == 2, "port 2 QP 80 not in ERROR");
});

// A BURST OF LOST FRAMES WITHOUT LINK DOWN
// Everything port 1's peer sends is lost for 650 us, keepalives included.
// The link must stay up and the QPs must recover.
RegisterTest keepalive_burst_loss("keepalive_burst_loss", 5000, [](Bench& b) {
  b.config[1].timeout_us = 200;
  Traffic traffic(b, 101);
  traffic.add(1, 90, 0x900);
  traffic.lengths = {6000};
  traffic.messages_per_qp = 40;
  b.boot([&] { traffic.configure(); });

  uint64_t lose_from = 0, lose_to = 0;
  b.phys[1]->peer->drop_ack = [&](const rtx::AckInfo&) {
    uint64_t t = b.now_ns();
    return t >= lose_from && t < lose_to;
  };
  traffic.open();
  traffic.pump();
  b.run_for(40000);
  lose_from = b.now_ns();
  lose_to = lose_from + 650000;
  traffic.run(3000000);
  b.expect(b.count_events(1, -1, rtx::kEventPortDown) == 0, "port 1 declared its link down during a 650 us loss");
});

// ONE SLOW QP
// QP 5 is limited to 1 Mb/s with a 64 KB message, the others of its port
// run at line rate. The port must keep its throughput.
RegisterTest slow_qp("slow_qp", 8000, [](Bench& b) {
  Traffic traffic(b, 103);
  traffic.add(0, 6, 0x600);
  traffic.add(0, 7, 0x700);
  traffic.lengths = {16 * 1024};
  traffic.messages_per_qp = 1000;
  b.boot([&] {
    traffic.configure();
    b.configure_qp(0, 5, 32, 2048);
  });
  b.open_qp(0, 5, 0x500);
  traffic.open();
  b.post(0, 5, 1, 64 * 1024);
  traffic.pump();
  b.run_for(300000);
  uint64_t from = b.now_ns();
  b.run_until([&] {
    traffic.pump();
    return b.now_ns() >= from + 1500000;
  }, 1501000, "end of the measured interval");
  double rate = payload_rate_gbps(*b.phys[0], from, from + 1500000);
  printf("port 0 payload rate %.3f Gb/s with one QP at 1 Mb/s\n", rate);
  b.expect(rate > 0.85, "port 0 payload rate " + std::to_string(rate) + " Gb/s");
});

// WORK REQUESTS OF A SLOW QP
// A rate-limited QP holds both of its work-request entries, and its port
// sibling must still complete at line rate.
RegisterTest wr_slow_qp("wr_slow_qp", 5000, [](Bench& b) {
  Traffic traffic(b, 107);
  traffic.add(1, 51, 0x5100);
  traffic.lengths = {8 * 1024};
  traffic.messages_per_qp = 20;
  b.boot([&] {
    traffic.configure();
    b.configure_qp(1, 50, 256 * 10, 4096);
  });
  b.open_qp(1, 50, 0x5000);
  traffic.open();
  b.post(1, 50, 1, 200 * 1024);
  b.post(1, 50, 2, 200 * 1024);
  uint64_t start = b.now_ns();
  traffic.run(3000000);
  double elapsed_us = (b.now_ns() - start) / 1000.0;
  double needed_us = 20 * 8 * 8.85;
  printf("QP 51 took %.0f us for %.0f us of wire time\n", elapsed_us, needed_us);
  b.expect(elapsed_us < 1.6 * needed_us + 100, "QP 51 was held back by QP 50");
});

// FULL POOL
// Sixty-eight QPs whose acknowledgments are held back fill all 1,008
// blocks of port 3, 15 blocks each at a full window. The pool then holds
// back only packets that need a new block, held payload is never
// overwritten, and every message completes once the acknowledgments flow
// again. The timeout is set long so that no QP retries meanwhile, which
// also means that the peer must be prompted once the hold ends.
RegisterTest full_pool("full_pool", 40000, [](Bench& b) {
  b.config[3].timeout_us = 60000;
  Traffic traffic(b, 109);
  for (int q = 0; q < 68; q++) traffic.add(3, 100 + q, 0x10 * q);
  traffic.lengths = {1};
  traffic.messages_per_qp = 260;
  b.boot([&] { traffic.configure(); });
  PhyPort& phy = *b.phys[3];

  // The peer owes an acknowledgment at almost every moment, so while they
  // are held it sends nothing else. The bench then sends the keepalives,
  // which carry no acknowledgment information.
  bool hold = true;
  phy.peer->drop_ack = [&](const rtx::AckInfo& a) { return hold && !a.keepalive; };
  phy.keepalive_every_ns = 5000;

  // One packet in the first block and one in the thirteenth of every QP
  // are lost, so their resends read slots that stayed held while the pool
  // was full.
  uint64_t lost = 0;
  phy.peer->drop_data = [&](const rtx::DataHeader& h) {
    uint32_t offset = rtx::psn_diff(h.psn, 0x10 * static_cast<uint32_t>(h.qp - 100));
    bool drop = !h.resend && (offset == 3 || offset == 200);
    if (drop) lost++;
    return drop;
  };

  std::array<uint32_t, rtx::kQps> first_sent{};
  phy.on_sent = [&](const SentRecord& r) {
    if (!r.header.resend && r.header.qp >= 0) first_sent[r.header.qp]++;
  };

  // FILL
  traffic.open();
  b.run_until([&] {
    traffic.pump();
    if (b.count_events(3, -1, rtx::kEventPortDown) > 0)
      b.fail("port 3 declared its link down while acknowledgments were held");
    return (b.reg_read(reg::port(3, reg::kPortStatus)) >> 16 & 0x7FF) == 0;
  }, 30000000, "full pool");
  uint64_t full_ns = b.now_ns();
  uint64_t sent = phy.frames_out;
  b.run_until([&] {
    traffic.pump();
    return b.now_ns() > phy.last_frame_end_ns + 50000;
  }, 2000000, "quiet port 3 after the pool filled");
  b.note(std::to_string(phy.frames_out - sent) + " frames in the " + std::to_string((b.now_ns() - full_ns) / 1000) +
         " us after the pool filled, " + std::to_string(lost) + " packets lost");
  b.expect(b.count_events(3, -1, rtx::kEventPortDown) == 0,
           "port 3 declared its link down while acknowledgments were held");

  // Every QP must have stopped at its window or at the end of a block, and
  // the blocks in use must be exactly the pool.
  int groups = 0, at_window = 0;
  for (auto& f : traffic.flows) {
    uint32_t n = first_sent[f.qp];
    groups += static_cast<int>((n + 15) / 16);
    if (n == static_cast<uint32_t>(f.window)) at_window++;
    if (n != static_cast<uint32_t>(f.window) && n % 16 != 0)
      b.fail("QP " + std::to_string(f.qp) + " stopped after " + std::to_string(n) +
             " packets, inside an open block and below its window");
  }
  b.note(std::to_string(at_window) + " of " + std::to_string(traffic.flows.size()) + " QPs stopped at their window");
  b.expect(groups == rtx::kBlocks, std::to_string(groups) + " groups of 16 PSNs sent against a pool of " +
                                       std::to_string(rtx::kBlocks) + " blocks");

  // RELEASE
  // Owed acknowledgments were lost while held and no packet is in flight to
  // ask for new ones, so each QP gets one built from the peer's state.
  hold = false;
  phy.keepalive_every_ns = 0;
  for (auto& f : traffic.flows) {
    const rtx::Receiver::QpView& v = phy.peer->qp(f.qp);
    rtx::AckInfo ack;
    for (uint32_t p = v.cum; p != ((v.cum + 256) & rtx::kPsnMask); p = (p + 1) & rtx::kPsnMask)
      if (v.received[p & 255]) ack.set_bit(p);
    bool nak = !rtx::psn_before(v.high, v.cum);
    WireFrame w;
    w.bytes = rtx::build_ack_frame(b.config[3], f.qp, v.cum, v.high, nak, false, ack.bitmap);
    w.start_ns = b.now_ns();
    phy.inject(w);
  }
  traffic.run(30000000);
  b.note(std::to_string(phy.resends_out) + " resends after " + std::to_string(lost) + " losses");
  b.expect(phy.resends_out >= lost, "fewer resends than lost packets");

  phy.on_sent = nullptr;
  phy.peer->drop_ack = nullptr;
  phy.peer->drop_data = nullptr;
});

// RATE
// All four ports at line rate with 1% random loss, for the payload rate of
// each port.
RegisterTest rate_full("rate_full", 20000, [](Bench& b) {
  b.peer_options.data_loss.random = 0.01;
  b.peer_options.ack_loss.random = 0.01;
  Traffic traffic(b, 113);
  for (int n = 0; n < 4; n++) {
    traffic.add(n, 1, 0x1000 * n);
    traffic.add(n, 2, 0x1000 * n + 0x800);
  }
  traffic.lengths = {64 * 1024};
  traffic.messages_per_qp = 1000;
  b.boot([&] { traffic.configure(); });
  traffic.open();
  traffic.pump();
  b.run_for(500000);
  uint64_t from = b.now_ns();
  uint64_t length = b.plusarg("short") ? 1000000 : 5000000;
  b.run_until([&] {
    traffic.pump();
    return b.now_ns() >= from + length;
  }, length + 1000, "end of the rate run");
  for (int n = 0; n < 4; n++) {
    double rate = payload_rate_gbps(*b.phys[n], from, from + length);
    printf("port %d payload rate %.3f Gb/s\n", n, rate);
    b.expect(rate > 0.85, "port " + std::to_string(n) + " payload rate " + std::to_string(rate) + " Gb/s");
  }
  for (auto& f : traffic.flows) f.posted = traffic.messages_per_qp;
});

}  // namespace
}  // namespace tb
