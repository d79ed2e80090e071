#include "traffic.hpp"

#include <cstdio>
#include <set>

namespace tb {
namespace {

// TAIL LOSS
// An idle QP loses the last packet of a message, and later the final
// acknowledgment of another. Only the timeout can recover either.
RegisterTest tail_loss("tail_loss", 3000, [](Bench& b) {
  b.config[0].timeout_us = 60;
  Traffic traffic(b, 61);
  traffic.add(0, 4, 1000);
  traffic.lengths = {4096, 4096};
  traffic.messages_per_qp = 2;
  b.boot([&] { traffic.configure(); });

  bool data_dropped = false, ack_dropped = false;
  b.phys[0]->peer->drop_data = [&](const rtx::DataHeader& h) {
    if (h.psn == 1003 && !h.resend && !data_dropped) return data_dropped = true;
    return false;
  };
  b.phys[0]->peer->drop_ack = [&](const rtx::AckInfo& a) {
    if (!a.keepalive && a.cum == 1008 && !ack_dropped) return ack_dropped = true;
    return false;
  };

  traffic.open();
  b.post(0, 4, 1, 4096);
  traffic.flows[0].posted = 1;
  b.run_until([&] { return b.hosts[0]->ports[0].completed[4] >= 1; }, 400000, "recovery of the lost tail packet");
  b.run_for(80000);
  b.post(0, 4, 2, 4096);
  traffic.flows[0].posted = 2;
  b.run_until([&] { return b.hosts[0]->ports[0].completed[4] >= 2; }, 400000, "recovery of the lost final acknowledgment");

  b.expect(data_dropped && ack_dropped, "the planned losses did not happen");
  b.expect(b.phys[0]->resends_out >= 2, "fewer than two resends");
  b.expect(b.qp_state(0, 4) == 1, "QP left OPEN");
});

// NAK DURING ANOTHER QP'S RECOVERY
// QP 10 loses a burst and resends it. Meanwhile QP 11 loses every other
// new packet, whose NAKs land at different phases of the frames on the
// wire; each first resend must start within 12 us of its NAK.
RegisterTest nak_during_recovery("nak_during_recovery", 4000, [](Bench& b) {
  const int burst = b.plusarg("full") ? 64 : 24;
  Traffic traffic(b, 67);
  traffic.add(0, 10, 0x10000);
  traffic.add(0, 11, 0x20000);
  b.boot([&] { traffic.configure(); });

  int a_resends = 0, b_drops = 0;
  bool last_b_dropped = false;
  b.phys[0]->on_sent = [&](const SentRecord& r) {
    if (r.header.qp == 10 && r.header.resend) a_resends++;
  };
  b.phys[0]->peer->drop_data = [&](const rtx::DataHeader& h) {
    if (h.qp == 10 && !h.resend) return h.psn >= 0x10004 && h.psn < static_cast<uint32_t>(0x10004 + burst);
    if (h.qp == 11 && !h.resend) {
      // never two in a row, so that every loss gets its own NAK
      bool recovering = a_resends > 0 && a_resends < burst;
      last_b_dropped = recovering && !last_b_dropped && b_drops < 4;
      if (last_b_dropped) b_drops++;
      return last_b_dropped;
    }
    return false;
  };

  traffic.open();
  b.post(0, 10, 1, static_cast<uint32_t>(1024 * (burst + 6)));
  b.post(0, 11, 1, 64);
  b.post(0, 11, 2, 300);
  uint16_t next_message = 3;
  const uint32_t sizes[] = {700, 1024, 64, 300};
  b.run_until([&] {
    while (b.post(0, 11, next_message, sizes[next_message % 4])) next_message++;
    return b.hosts[0]->ports[0].completed[10] >= 1 && a_resends >= burst;
  }, 3000000, "end of QP 10's recovery");
  b.run_until([&] { return b.hosts[0]->ports[0].completed[11] >= static_cast<uint64_t>(next_message - 1); }, 500000,
              "completion of QP 11's messages");

  b.expect(b_drops >= 2, "only " + std::to_string(b_drops) + " QP 11 losses fell inside QP 10's recovery");
  b.expect(b.phys[0]->checker->naks_timed() >= static_cast<uint64_t>(b_drops),
           "scoreboard timed " + std::to_string(b.phys[0]->checker->naks_timed()) + " NAKs");
});

// NAKS THAT COLLIDE
// Three QPs in lockstep with short packets lose one packet each at the
// same point, first two of them and then all three, so their NAKs arrive
// within one maximum frame time. The k-th first resend has 12 + (k-1) 8.85 us.
RegisterTest colliding_naks("colliding_naks", 4000, [](Bench& b) {
  Traffic traffic(b, 71);
  for (int q = 0; q < 3; q++) traffic.add(0, 20 + q, 0x500 + 0x1000 * q);
  traffic.lengths = {200};
  traffic.messages_per_qp = 40;
  b.boot([&] { traffic.configure(); });

  std::set<std::pair<int, uint32_t>> planned;
  for (int q = 0; q < 2; q++) planned.insert({20 + q, 0x500 + 0x1000 * q + 8});
  for (int q = 0; q < 3; q++) planned.insert({20 + q, 0x500 + 0x1000 * q + 24});
  int dropped = 0;
  b.phys[0]->peer->drop_data = [&](const rtx::DataHeader& h) {
    if (!h.resend && planned.count({h.qp, h.psn})) {
      dropped++;
      return true;
    }
    return false;
  };

  traffic.open();
  traffic.run(2500000);
  b.expect(dropped == 5, std::to_string(dropped) + " of 5 planned losses happened");
  b.expect(b.phys[0]->checker->naks_timed() >= 5, "scoreboard timed " + std::to_string(b.phys[0]->checker->naks_timed()) + " NAKs");
});

// RESENDS BIT FOR BIT
// Random loss of data and acknowledgments on two ports, messages of every
// length, a QP across the PSN wrap, and the case of a hole at PSN 107
// resent while base is 105 inside a message that started at PSN 100.
RegisterTest resend_bitexact("resend_bitexact", 4000, [](Bench& b) {
  b.config[0].timeout_us = 100;
  b.config[1].timeout_us = 100;
  b.peer_options.data_loss.random = 0.05;
  b.peer_options.ack_loss.random = 0.05;
  b.peer_options.seed = 7;
  Traffic traffic(b, 73);
  traffic.add(0, 30, 0xFFFF80);
  traffic.add(1, 32, 0x7000);
  traffic.min_length = 1;
  traffic.max_length = 5000;
  traffic.messages_per_qp = 12;
  b.boot([&] {
    traffic.configure();
    b.configure_qp(0, 31);
  });

  std::set<uint32_t> planned = {105, 107};
  b.phys[0]->peer->drop_data = [&](const rtx::DataHeader& h) {
    if (h.qp == 31) return !h.resend && planned.erase(h.psn) > 0;
    return false;
  };

  traffic.open();
  b.open_qp(0, 31, 100);
  b.post(0, 31, 1, 10 * 1024);
  traffic.run(3000000);
  b.run_until([&] { return b.hosts[0]->ports[0].completed[31] >= 1; }, 500000, "completion of the message at PSN 100");

  b.expect(planned.empty(), "PSN 105 or 107 was never sent");
  uint64_t resends = b.phys[0]->resends_out + b.phys[1]->resends_out;
  b.expect(resends >= 5, "only " + std::to_string(resends) + " resends to compare");
});

// RECOVERY WITH PACKETS IN FLIGHT
// Scattered losses in a full window, the first resend of one hole lost
// too, so later NAKs arrive while resends are in flight and must not
// resend what is already on its way.
RegisterTest recovery_inflight("recovery_inflight", 5000, [](Bench& b) {
  b.config[2].timeout_us = 150;
  Traffic traffic(b, 79);
  traffic.add(2, 60, 0x8000);
  traffic.add(2, 61, 0x9000);
  traffic.lengths = {30 * 1024, 1000};
  traffic.messages_per_qp = 4;
  b.boot([&] { traffic.configure(); });

  std::set<uint32_t> holes = {0x8003, 0x8009, 0x800A, 0x8011, 0x801C, 0x8030};
  bool resend_lost = false;
  b.phys[2]->peer->drop_data = [&](const rtx::DataHeader& h) {
    if (h.qp != 60) return false;
    if (!h.resend) return holes.count(h.psn) > 0;
    if (h.psn == 0x8009 && !resend_lost) return resend_lost = true;
    return false;
  };
  traffic.open();
  traffic.run(4000000);
  b.expect(resend_lost, "the resend of PSN 0x8009 was never sent");
});

// NAK AGAINST TIMEOUTS
// Eight QPs time out together while a ninth gets a NAK. The NAK queue is
// served first, so its first resend keeps the 12 us deadline.
RegisterTest nak_vs_timeouts("nak_vs_timeouts", 5000, [](Bench& b) {
  b.config[3].timeout_us = 80;
  Traffic traffic(b, 83);
  for (int q = 0; q < 9; q++) traffic.add(3, 70 + q, 0xA000 + 0x100 * q);
  b.boot([&] { traffic.configure(); });

  bool acks_off = true;
  b.phys[3]->peer->drop_ack = [&](const rtx::AckInfo& a) { return acks_off && !a.keepalive && a.qp >= 70 && a.qp < 78; };
  bool nak_loss = false;
  b.phys[3]->peer->drop_data = [&](const rtx::DataHeader& h) {
    if (h.qp == 78 && !h.resend && h.psn == 0xA000 + 0x800 + 40 && !nak_loss) return nak_loss = true;
    return false;
  };
  traffic.open();
  for (int q = 0; q < 8; q++) b.post(3, 70 + q, 1, 1);
  b.post(3, 78, 1, 100 * 1024);
  b.run_for(120000);
  acks_off = false;
  traffic.flows.clear();
  b.run_until([&] {
    const HostPort& p = b.hosts[1]->ports[1];
    for (int q = 70; q < 79; q++)
      if (p.completed[q] < 1) return false;
    return true;
  }, 3000000, "completion after the timeouts");
  b.expect(nak_loss, "the planned loss on QP 78 did not happen");
});

// A MESSAGE LONGER THAN THE WINDOW
// Window 16 and a 96-packet message: acknowledgments are asked for on PSN
// bits 3:0 equal to 15 and on the packet that fills the window, so the QP
// never waits for its timeout.
RegisterTest long_message_window("long_message_window", 5000, [](Bench& b) {
  Traffic traffic(b, 89);
  traffic.add(1, 40, 0x33, 16);
  traffic.lengths = {96 * 1024};
  traffic.messages_per_qp = 1;
  b.boot([&] { traffic.configure(); });
  traffic.open();
  traffic.run(4000000);
  b.expect(b.phys[1]->resends_out == 0, "resends without loss");

  b.reg_write(reg::kStatCtrl, 40u | (1u << 8) | (1u << 31));
  b.run_for(2000);
  b.expect((b.reg_read(reg::kStatTimeouts) & 0xFFFFFF) == 0, "the QP timed out");
  b.expect((b.reg_read(reg::kStatSent) & 0xFFFFFF) == 96, "statistics count other than 96 packets sent");
});

// NAK INSIDE A TIMEOUT ROUND
// QP 1 loses its first five packets and the sixth gets through. Its timer
// runs out while the sixth is on the wire, so the round's first resend
// follows it and the sixth's NAK arrives after that resend. The NAK starts
// no round, but it raises the highest SACKed PSN over four PSNs that were
// never resent, so QP 1 goes into the NAK queue. Its next hole must then be
// the next frame, ahead of QP 2's timeout first resend, and leave within
// 12 us of the NAK. Port 0 gives QP 2 a one-byte packet and port 2 a
// 1,024-byte one, whose resend would push QP 1's past the 12 us.
constexpr uint32_t kRoundQp1Start = 0x0139E5, kRoundQp2Start = 0x021512;

// The sixth packet is posted this long after the first starts, and it goes
// on the wire 10.9 us after its post, 58.9 us after the first. A timer runs
// out 59 to 64 us after its start, so QP 1's expiry falls after the sixth's
// commit and before the next commit, 2 us before the sixth ends. QP 2's
// expiry is due at most 64.4 us after its packet's commit, with one timer
// scan and the engine's queue, and must come before the frame after QP 1's
// timeout first resend is chosen.
constexpr uint64_t kSixthPostNs = 48000;
constexpr uint64_t kLatestExpiryNs = 64350;

struct TimeoutRoundNak {
  int port;
  uint32_t qp2_length;
  std::vector<SentRecord> frames;
  uint64_t first_ns = 0;
  bool sixth_posted = false;
  uint64_t nak_ns = 0;
};

std::string frame_text(const SentRecord& r) {
  char text[96];
  snprintf(text, sizeof text, "%.3f us QP %d 0x%06x%s", r.start_ns / 1000.0, r.header.qp, r.header.psn,
           r.header.resend ? " resend" : "");
  return text;
}

// Returns "" when the frames show the situation and the NAK's resend in
// time, or what went wrong.
std::string check_timeout_round_nak(const TimeoutRoundNak& c, uint64_t* after_nak_ns) {
  const auto& frames = c.frames;
  size_t sixth = frames.size(), resend = frames.size();
  for (size_t i = 0; i < frames.size(); i++) {
    const rtx::DataHeader& h = frames[i].header;
    if (h.qp != 1) continue;
    if (!h.resend && h.psn == rtx::psn_add(kRoundQp1Start, 5) && sixth == frames.size()) sixth = i;
    if (h.resend && h.psn == kRoundQp1Start && resend == frames.size()) resend = i;
  }

  // the situation itself
  if (sixth == frames.size() || resend == frames.size() || resend != sixth + 1)
    return "situation not built, the timeout first resend of 0x0139e5 did not directly follow 0x0139ea";
  if (resend + 2 >= frames.size()) return "the run ended before two frames followed QP 1's timeout first resend";
  if (!c.nak_ns || c.nak_ns <= frames[resend].start_ns)
    return "situation not built, the NAK for 0x0139ea did not arrive after the timeout first resend started";
  const SentRecord& qp2_first = frames[1];
  uint64_t next_choice_ns = frames[resend].start_ns + rtx::last_byte_ns(frames[resend].bytes) - 2000;
  if (qp2_first.header.qp != 2 || qp2_first.start_ns + kLatestExpiryNs > next_choice_ns)
    return "situation not built, QP 2's expiry was not surely due before the frame after QP 1's first resend was chosen";

  // the NAK's first resend
  auto second_hole = [](const SentRecord& r) {
    return r.header.qp == 1 && r.header.resend && r.header.psn == rtx::psn_add(kRoundQp1Start, 1);
  };
  for (size_t i = resend + 1; i < frames.size() && !*after_nak_ns; i++)
    if (second_hole(frames[i])) *after_nak_ns = frames[i].start_ns - c.nak_ns;
  if (!second_hole(frames[resend + 1]))
    return "the frame after QP 1's timeout first resend was " + frame_text(frames[resend + 1]) +
           ", expected QP 1's resend of 0x0139e6 from the NAK queue";
  if (*after_nak_ns > 12000) return "QP 1's 0x0139e6 started beyond 12 us after the NAK";
  return "";
}

RegisterTest nak_in_timeout_round("nak_in_timeout_round", 2000, [](Bench& b) {
  std::array<TimeoutRoundNak, 2> cases{};
  cases[0].port = 0;
  cases[0].qp2_length = 1;
  cases[1].port = 2;
  cases[1].qp2_length = 1024;
  for (auto& c : cases) {
    b.config[c.port].timeout_us = 60;
    b.config[c.port].max_retry = 15;
  }
  b.boot([&] {
    for (auto& c : cases) {
      b.configure_qp(c.port, 1);
      b.configure_qp(c.port, 2);
    }
  });
  b.run_until([&] { return !b.spi.busy(); }, 12000000, "end of QP configuration");

  for (auto& c : cases) {
    PhyPort& phy = *b.phys[c.port];
    phy.peer->drop_data = [&c](const rtx::DataHeader& h) {
      if (h.resend) return false;
      return (h.qp == 1 && rtx::psn_diff(h.psn, kRoundQp1Start) < 5) || (h.qp == 2 && h.psn == kRoundQp2Start);
    };
    phy.on_sent = [&c](const SentRecord& r) {
      if (r.header.qp != 1 && r.header.qp != 2) return;
      c.frames.push_back(r);
      if (r.header.qp == 1 && !r.header.resend && r.header.psn == kRoundQp1Start) c.first_ns = r.start_ns;
    };
    phy.on_received = [&b, &c](const std::vector<uint8_t>& frame) {
      rtx::AckInfo a;
      if (rtx::parse_ack_frame(b.config[c.port], frame, &a) != rtx::AckParse::Ack) return;
      if (!c.nak_ns && a.qp == 1 && a.nak && a.cum == kRoundQp1Start && a.high == rtx::psn_add(kRoundQp1Start, 5))
        c.nak_ns = b.now_ns();
    };
    b.open_qp(c.port, 1, kRoundQp1Start);
    b.open_qp(c.port, 2, kRoundQp2Start);
    b.post(c.port, 1, 1, 1024);
    b.post(c.port, 2, 1, c.qp2_length);
    b.post(c.port, 1, 2, 4096);
  }

  b.run_until([&] {
    bool done = true;
    for (auto& c : cases) {
      if (c.first_ns && !c.sixth_posted && b.now_ns() >= c.first_ns + kSixthPostNs)
        c.sixth_posted = b.post(c.port, 1, 3, 1024);
      const HostPort& p = b.hosts[c.port / 2]->ports[c.port & 1];
      done = done && p.completed[1] >= 3 && p.completed[2] >= 1;
    }
    return done;
  }, 1000000, "completion of QP 1 and QP 2 on ports 0 and 2");

  for (auto& c : cases) {
    b.phys[c.port]->peer->drop_data = nullptr;
    b.phys[c.port]->on_sent = nullptr;
    b.phys[c.port]->on_received = nullptr;
  }

  std::string first_failure;
  for (auto& c : cases) {
    std::string where = "port " + std::to_string(c.port) + ": ";
    std::string order;
    for (auto& r : c.frames) order += (order.empty() ? "" : ", ") + frame_text(r);
    b.note(where + "frames of QPs 1 and 2: " + order);
    char text[64];
    snprintf(text, sizeof text, "%.3f us", c.nak_ns / 1000.0);
    b.note(where + "NAK of QP 1 (cumulative 0x0139e5, highest 0x0139ea) ended at the pins at " + text);
    uint64_t after_nak_ns = 0;
    std::string verdict = check_timeout_round_nak(c, &after_nak_ns);
    if (after_nak_ns) {
      snprintf(text, sizeof text, "%.3f us", after_nak_ns / 1000.0);
      b.note(where + "QP 1's 0x0139e6 started " + text + " after the NAK");
    }
    if (!verdict.empty()) {
      b.note(where + verdict);
      if (first_failure.empty()) first_failure = where + verdict;
    }
  }
  b.expect(first_failure.empty(), first_failure);
});

}  // namespace
}  // namespace tb
