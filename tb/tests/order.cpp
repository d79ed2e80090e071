#include "traffic.hpp"

#include <cstdio>
#include <map>
#include <set>

namespace tb {
namespace {

std::string us_text(uint64_t ns) {
  char text[32];
  snprintf(text, sizeof text, "%.3f us", ns / 1000.0);
  return text;
}

// GRANTS AHEAD OF STAGING ROOM
// A grant is decided only while staging has room, and its GRANT then waits
// at most for the frame already on the lanes, ahead of the WR_CREDIT,
// COMPLETION and EVENT frames of its own event and of later ones. The host
// sees this in three ways:
//
// * a WR_CREDIT never arrives before the GRANT of the last packet of the
//   message whose entry it frees,
// * no GRANT, WR_CREDIT or COMPLETION of a QP follows the QP_CLOSED that
//   answers its RESET,
// * after a CLOSE no grant is decided, so every later GRANT of the QP
//   reaches the host within the bound below of the CLOSE leaving the host.
//
// Each port runs one case with staging full: A on port 0 (RESET of a QP
// whose grants fill staging), D on port 1 (one-packet messages on an idle
// port), B on port 2 (CLOSE under 10% loss) and C on port 3 (a rate-limited
// QP beside one without a limit). In C the limited QP's messages are one
// packet each, so that every grant of its own carries a WR_CREDIT.

// The CLOSE takes 6 columns (0.10 us) and the link latency both ways is
// 0.40 us. The engine takes a QP command after the event in progress and
// at most one NAK, one frame request and one other acknowledgment, each at
// most 45 cycles in the engine note, about 2 us. A grant decided just
// before then waits for the frame on the lanes (5.44 us, the staging
// budget's first line) and takes 0.10 us itself.
constexpr uint64_t kCloseToLastGrantNs = 100 + 400 + 2000 + 5440 + 100;

constexpr int kQpReset = 13, kQpIdle = 1, kQpClose = 15, kQpLimited = 30, kQpUnlimited = 31;

struct GrantOrder {
  explicit GrantOrder(Bench& bench) : b(bench) {
    for (int s = 0; s < 2; s++) b.hosts[s]->on_frame = [this](const LinkFrame& f) { frame(f); };
  }
  ~GrantOrder() {
    for (auto& h : b.hosts) h->on_frame = nullptr;
  }

  void frame(const LinkFrame& f) {
    uint64_t now = b.now_ns();
    const HostPort& p = b.hosts[f.port / 2]->ports[f.port & 1];
    auto key = std::make_pair(f.port, f.qp);
    std::string where = "port " + std::to_string(f.port) + " QP " + std::to_string(f.qp) + " at " + us_text(now) + ": ";
    auto closed = closed_ns.find(key);
    if (f.type == 0x81 || f.type == rtx::kLinkWrCredit || f.type == rtx::kLinkCompletion) {
      const char* name = f.type == 0x81 ? "GRANT" : f.type == rtx::kLinkWrCredit ? "WR_CREDIT" : "COMPLETION";
      if (closed != closed_ns.end())
        violation(f.port, where + name + " after the QP_CLOSED at " + us_text(closed->second));
    }
    if (f.type == 0x81) {
      auto message = p.messages.find({f.qp, f.msg});
      if (message != p.messages.end() && f.offset + f.argument == message->second.first) {
        fully_granted[key]++;
        auto& early = early_credit_ns[key];
        if (!early.empty()) {
          credit_lead_ns[f.port] = std::max(credit_lead_ns[f.port], now - early.front());
          early.pop_front();
        }
      }
      if (f.port == 2 && f.qp == kQpClose && close_out_ns && now > close_out_ns + kCloseToLastGrantNs)
        violation(f.port, where + "GRANT of offset " + std::to_string(f.offset) + " arrived " +
                              us_text(now - close_out_ns) + " after the CLOSE left the host, later than " +
                              us_text(kCloseToLastGrantNs));
    } else if (f.type == rtx::kLinkWrCredit) {
      credited[key] += f.argument;
      auto& early = early_credit_ns[key];
      while (fully_granted[key] + early.size() < credited[key]) early.push_back(now);
      if (credited[key] > fully_granted[key])
        violation(f.port, where + "WR_CREDIT number " + std::to_string(credited[key]) + " arrived with only " +
                              std::to_string(fully_granted[key]) + " messages granted to their last packet");
    } else if (f.type == rtx::kLinkEvent && f.code == rtx::kEventQpClosed) {
      closed_ns[key] = now;
    }
  }

  void violation(int port, const std::string& text) {
    static const char* const names[4] = {"A", "D", "B", "C"};
    if (!broken[port].empty()) return;
    broken[port] = std::string("case ") + names[port] + ", " + text;
    b.note(broken[port]);
  }

  Bench& b;
  std::map<std::pair<int, int>, uint64_t> fully_granted, credited, closed_ns;
  std::map<std::pair<int, int>, std::deque<uint64_t>> early_credit_ns;
  std::array<uint64_t, 4> credit_lead_ns{};
  std::array<std::string, 4> broken;
  uint64_t close_out_ns = 0;
};

RegisterTest grant_order("grant_order", 3000, [](Bench& b) {
  b.config[2].timeout_us = 100;
  b.boot([&] {
    b.configure_qp(0, kQpReset);
    b.configure_qp(1, kQpIdle);
    b.configure_qp(2, kQpClose);
    b.configure_qp(3, kQpLimited, 2560, 2048);
    b.configure_qp(3, kQpUnlimited);
  });
  b.run_until([&] { return !b.spi.busy(); }, 12000000, "end of QP configuration");
  GrantOrder order(b);
  HostSide& left = *b.hosts[0];
  HostSide& right = *b.hosts[1];
  left.turnaround_ns = 30000;
  right.turnaround_ns = 0;

  // B: every tenth first transmission lost
  b.phys[2]->peer->drop_data = [](const rtx::DataHeader& h) { return h.qp == kQpClose && !h.resend && h.psn % 10 == 4; };
  right.on_frame_out = [&](const std::vector<uint8_t>& header) {
    if (header[0] == 0x02 && (header[1] & 3) == 2 && header[4] == kQpClose && header[5] == rtx::kCmdClose)
      order.close_out_ns = b.now_ns();
  };

  b.open_qp(0, kQpReset, 0x0D0000);
  b.open_qp(1, kQpIdle, 0x010000);
  b.open_qp(2, kQpClose, 0x0F0000);
  b.open_qp(3, kQpLimited, 0x1E0000);
  b.open_qp(3, kQpUnlimited, 0x1F0000);
  b.post(0, kQpReset, 1, 12 * 1024);
  b.post(2, kQpClose, 1, 20 * 1024);
  b.post(2, kQpClose, 2, 3000);

  // D and C post again as credits return
  std::map<std::pair<int, int>, uint16_t> posted;
  auto keep_posting = [&](int port, int qp, uint32_t length, uint16_t messages) {
    uint16_t& m = posted[{port, qp}];
    while (m < messages && b.post(port, qp, static_cast<uint16_t>(m + 1), length)) m++;
  };

  HostPort& port0 = left.ports[0];
  HostPort& port2 = right.ports[0];
  auto grants_of = [](const HostPort& p, int qp) {
    size_t n = 0;
    for (auto& g : p.grants) n += g.qp == qp;
    return n;
  };
  bool reset_sent = false, close_sent = false;
  uint64_t seventh_grant_ns = 0;
  uint64_t end_ns = b.now_ns() + 400000;
  b.run_until([&] {
    keep_posting(1, kQpIdle, 1000, 8);
    keep_posting(3, kQpLimited, 1024, 1000);
    keep_posting(3, kQpUnlimited, 30 * 1024, 1000);
    if (!seventh_grant_ns && grants_of(port0, kQpReset) >= 7) seventh_grant_ns = b.now_ns();
    if (!reset_sent && seventh_grant_ns && b.now_ns() >= seventh_grant_ns + 3000) {
      b.reset_qp(0, kQpReset);
      reset_sent = true;
    }
    if (!close_sent && grants_of(port2, kQpClose) >= 5) {
      LinkFrame close;
      close.type = 0x02;
      close.port = 2;
      close.qp = kQpClose;
      close.code = rtx::kCmdClose;
      right.send(close);
      close_sent = true;
    }
    return b.now_ns() >= end_ns;
  }, 500000, "end of the grant cases");

  b.expect(reset_sent && close_sent, "case A or B never reached its command");
  b.expect(order.closed_ns.count({0, kQpReset}) > 0, "case A: no QP_CLOSED for QP 13");
  b.note("case A: " + std::to_string(grants_of(port0, kQpReset)) + " GRANTs of QP 13, case B: " +
         std::to_string(grants_of(port2, kQpClose)) + " GRANTs of QP 15, case C: " +
         std::to_string(grants_of(b.hosts[1]->ports[1], kQpLimited)) + " GRANTs of QP 30");
  for (int port : {1, 3})
    b.note("port " + std::to_string(port) + ": a WR_CREDIT led the GRANT of its message's last packet by up to " +
           us_text(order.credit_lead_ns[port]));
  std::string after_close;
  for (auto& g : port2.grants)
    if (g.qp == kQpClose && order.close_out_ns && g.t_ns > order.close_out_ns)
      after_close += " " + us_text(g.t_ns - order.close_out_ns);
  b.note("GRANTs of QP 15 after the CLOSE left the host:" + (after_close.empty() ? std::string(" none") : after_close));
  std::string all;
  for (int port : {0, 1, 2, 3})
    if (!order.broken[port].empty()) all += (all.empty() ? "" : "; ") + order.broken[port];
  b.expect(all.empty(), all);
  b.phys[2]->peer->drop_data = nullptr;
  right.on_frame_out = nullptr;
});

// RESENDS AHEAD OF NEW PACKETS
// Three QPs lose every acknowledgment for their first 300 us, so their
// timers run out in turn, and each timeout round resends the QP's
// outstanding packets while new messages keep coming. When the wire needs
// a frame, a resend of a QP with holes goes ahead of a staged new packet,
// except for the one new packet forced after four round-robin resends in a
// row. A round-robin lookup that finds no hole commits nothing, and the
// pick goes on to the next QP with holes.
//
// The bench counts a PSN as a hole only where the sender rules leave no
// doubt, so that any frame order the rules allow passes:
//
// * Its QP's round has begun. A timeout round shows on the wire as the
//   first resend after the expiry, and a resend of a PSN already resent in
//   the round can only be the first of a new one.
// * It was first sent at least 38 us before that first resend, so its
//   commit came before the expiry. The first resend follows the expiry
//   after at most the frame on the wire, one committed frame and the first
//   resends of the two other QPs ahead of it in the timeout queue, 8.85 us
//   each, and its own lookup and build (1.62 us).
// * No acknowledgment that the peer sent before the new packet started
//   covers it, and it was not resent in the round before then.
//
// A first resend neither adds to the run of round-robin resends nor breaks
// it, and a new packet ends the run.
//
// The scoreboard takes a frame at its last byte and an acknowledgment at
// its last byte, so an expiry that falls while a frame of the same QP is on
// the wire gives it a timeout round one PSN short of the slice's. This test
// makes such expiries on purpose, so it runs without the scoreboard, and
// each frame is checked against its own header only.
constexpr uint64_t kExpiryToFirstResendNs = 38000;

struct ResendOrder {
  struct Qp {
    std::map<uint32_t, uint64_t> first_sent_ns;   // PSN to start of its first transmission
    std::set<uint32_t> acked;
    uint32_t cum = 0;
    bool cum_known = false;
    bool round = false;
    uint64_t round_first_ns = 0;
    std::set<uint32_t> resent;
  };

  bool acked(const Qp& q, uint32_t psn) const {
    return (q.cum_known && rtx::psn_before(psn, q.cum)) || q.acked.count(psn) > 0;
  }

  void ack(const rtx::AckInfo& a) {
    Qp& q = qps[a.qp];
    if (!q.cum_known || rtx::psn_before(q.cum, a.cum)) q.cum = a.cum;
    q.cum_known = true;
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t p = rtx::psn_add(a.cum, i);
      if (a.bit(p)) q.acked.insert(p);
    }
  }

  // Returns a PSN that is surely a hole at time t, or -1.
  int64_t sure_hole(const Qp& q, uint64_t t) const {
    if (!q.round || q.round_first_ns >= t) return -1;
    for (auto& [psn, sent_ns] : q.first_sent_ns) {
      if (sent_ns + kExpiryToFirstResendNs > q.round_first_ns) continue;
      if (acked(q, psn) || q.resent.count(psn)) continue;
      return psn;
    }
    return -1;
  }

  std::string frame(const SentRecord& r) {
    const rtx::DataHeader& h = r.header;
    Qp& q = qps[h.qp];
    if (h.resend) {
      if (!q.round || q.resent.count(h.psn)) {
        q.round = true;
        q.round_first_ns = r.start_ns;
        q.resent = {h.psn};
        first_resends++;
      } else {
        q.resent.insert(h.psn);
        run++;
        round_robin++;
      }
      return "";
    }

    q.first_sent_ns.emplace(h.psn, r.start_ns);
    int previous_run = run;
    run = 0;
    if (previous_run >= 4) return "";
    for (auto& [qp, other] : qps) {
      int64_t hole = sure_hole(other, r.start_ns);
      if (hole < 0) continue;
      char text[260];
      snprintf(text, sizeof text,
               "new packet of QP %d PSN 0x%06x at %.3f us after %d round-robin resends in a row, while PSN 0x%06llx "
               "of QP %d, first sent at %.3f us, was a hole of the round whose first resend left at %.3f us",
               h.qp, h.psn, r.start_ns / 1000.0, previous_run, static_cast<unsigned long long>(hole), qp,
               other.first_sent_ns.at(static_cast<uint32_t>(hole)) / 1000.0, other.round_first_ns / 1000.0);
      return text;
    }
    return "";
  }

  std::map<int, Qp> qps;
  int run = 0;
  uint64_t first_resends = 0, round_robin = 0;
};

RegisterTest round_robin_order("round_robin_order", 4000, [](Bench& b) {
  b.config[0].timeout_us = 30;
  b.config[0].max_retry = 15;
  Traffic traffic(b, 127);
  for (int q = 25; q < 28; q++) traffic.add(0, q, 0x191100 + 0x10000 * (q - 25));
  traffic.lengths = {3172, 5120};
  traffic.messages_per_qp = 2;
  b.boot([&] { traffic.configure(); });

  PhyPort& phy = *b.phys[0];
  phy.checker.reset();
  ResendOrder order;
  uint64_t acks_from_ns = 0;
  phy.peer->drop_ack = [&](const rtx::AckInfo& a) {
    if (a.keepalive) return false;
    if (b.now_ns() < acks_from_ns) return true;
    order.ack(a);
    return false;
  };
  std::string broken;
  phy.on_sent = [&](const SentRecord& r) {
    if (r.header.qp < 0) return;
    std::string text = order.frame(r);
    if (!text.empty() && broken.empty()) {
      broken = text;
      b.note(text);
    }
  };

  traffic.open();
  acks_from_ns = b.now_ns() + 300000;
  traffic.run(3000000);
  b.note(std::to_string(order.first_resends) + " first resends and " + std::to_string(order.round_robin) +
         " round-robin resends");
  b.expect(order.first_resends >= 6, "fewer than two timeout rounds per QP");
  b.expect(broken.empty(), broken);
  phy.on_sent = nullptr;
  phy.peer->drop_ack = nullptr;
});

// ROUND-ROBIN PICK FROM THE POINTER
// Every frame of QPs 1 and 2 is lost, while QP 3 keeps the wire busy. QP 2
// commits its first packet about 4.5 us before QP 1, so its timer runs out
// first and its holes are set while QP 1 has none. The timer scan visits
// the two QPs a cycle apart every 2.84 us, so QP 1's expiry follows 2.84 or
// 5.69 us later. QP 2's first resend takes 6.26 us on the wire, so the
// frame after it is chosen after QP 1's expiry, and both timeout first
// resends leave before any round-robin resend. No round-robin resend has
// been sent since the core reset, so the pointer is at QP 0, and the first
// round-robin resend must be QP 1's second PSN and the next QP 2's.
constexpr uint32_t kPickQp1Start = 0x0117D3, kPickQp2Start = 0x021219, kPickQp3Start = 0x03008C;

RegisterTest round_robin_pick("round_robin_pick", 2000, [](Bench& b) {
  b.config[0].timeout_us = 60;
  b.config[0].max_retry = 15;
  b.boot([&] {
    for (int q = 1; q <= 3; q++) b.configure_qp(0, q);
  });
  b.run_until([&] { return !b.spi.busy(); }, 12000000, "end of QP configuration");

  PhyPort& phy = *b.phys[0];
  HostPort& host = b.hosts[0]->ports[0];
  bool losing = true;
  phy.peer->drop_data = [&](const rtx::DataHeader& h) { return losing && (h.qp == 1 || h.qp == 2); };
  std::vector<SentRecord> frames;
  phy.on_sent = [&](const SentRecord& r) { frames.push_back(r); };
  auto find = [&](int qp, uint32_t psn, bool resend) {
    for (size_t i = 0; i < frames.size(); i++)
      if (frames[i].header.qp == qp && frames[i].header.psn == psn && frames[i].header.resend == resend) return i;
    return frames.size();
  };

  // QP 1's first packet is committed 2 us before QP 2's ends
  b.open_qp(0, 1, kPickQp1Start);
  b.open_qp(0, 2, kPickQp2Start);
  b.open_qp(0, 3, kPickQp3Start);
  b.post(0, 2, 1, 700);
  b.run_until([&] { return !host.grants.empty(); }, 100000, "grant of QP 2's first packet");
  b.post(0, 1, 1, 1);
  b.post(0, 1, 2, 1024);
  b.post(0, 2, 2, 1024);

  // QP 3 streams from QP 1's first packet on
  uint16_t qp3_posted = 0;
  bool streaming = false;
  b.run_until([&] {
    if (!streaming && find(1, kPickQp1Start, false) < frames.size()) streaming = true;
    while (streaming && b.post(0, 3, static_cast<uint16_t>(qp3_posted + 1), 1024)) qp3_posted++;
    return find(1, kPickQp1Start + 1, true) < frames.size() && find(2, kPickQp2Start + 1, true) < frames.size();
  }, 400000, "round-robin resends of QP 1 and QP 2");
  losing = false;
  b.run_until([&] { return host.completed[1] >= 2 && host.completed[2] >= 2; }, 400000,
              "recovery of QP 1 and QP 2");
  b.run_until([&] { return host.completed[3] >= qp3_posted; }, 200000, "completion of QP 3's messages");
  phy.peer->drop_data = nullptr;
  phy.on_sent = nullptr;

  size_t qp2_first = find(2, kPickQp2Start, true), qp1_first = find(1, kPickQp1Start, true);
  size_t qp1_pick = find(1, kPickQp1Start + 1, true), qp2_pick = find(2, kPickQp2Start + 1, true);
  std::string order;
  for (size_t i = 0; i < frames.size() && i <= std::max(qp1_pick, qp2_pick); i++) {
    char text[80];
    snprintf(text, sizeof text, "%s%.3f us QP %d 0x%06x%s", order.empty() ? "" : ", ", frames[i].start_ns / 1000.0,
             frames[i].header.qp, frames[i].header.psn, frames[i].header.resend ? " resend" : "");
    order += text;
  }
  b.note("frames: " + order);

  if (b.failed()) return;
  if (!(qp2_first < qp1_first && std::max(qp1_first, qp2_first) < std::min(qp1_pick, qp2_pick))) {
    b.fail("situation not built, the timeout first resends of QP 2 and then QP 1 did not both come before the "
           "round-robin resends");
    return;
  }
  b.expect(qp1_pick < qp2_pick, "the first round-robin resend was QP 2's 0x02121a, expected QP 1's 0x0117d4 "
                                "because QP 1 is the first QP with holes from the pointer at QP 0");
});

}  // namespace
}  // namespace tb
