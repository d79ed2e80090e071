#include "traffic.hpp"

#include "Vtb_top.h"

#include <cstdio>

namespace tb {
namespace {

constexpr uint32_t kFreeBlocksMask = 0x7FF;

uint32_t free_blocks(Bench& b, int port) { return b.reg_read(reg::port(port, reg::kPortStatus)) >> 16 & kFreeBlocksMask; }

// CORE RESET WITH PACKETS STAGED
// Every port grants three packets of QP 1 whose payload the host holds
// back, resets the QP and is then reset as a whole before any payload
// arrives. After the core reset every QP must be in RESET with no block
// held and staging empty, so the first packet of the reopened QP must go
// to the wire like any other. The block RAMs start with arbitrary words,
// as a reset finds them, so nothing that the reset leaves in them may
// decide what the reopened QP sends.
RegisterTest core_reset_staged("core_reset_staged", 3000, [](Bench& b) {
  constexpr int kQp = 1;
  b.fill_block_rams(0x5EED17);
  b.boot([&] {
    for (int n = 0; n < 4; n++) b.configure_qp(n, kQp);
  });

  // GRANTS THAT ARE NEVER SERVED
  for (auto& h : b.hosts) h->turnaround_ns = 1000000000;
  b.run_until([&] { return !b.spi.busy(); }, 12000000, "end of QP configuration");
  for (int n = 0; n < 4; n++) {
    b.open_qp(n, kQp, 0x012000 + 0x100000 * n, 16);
    b.post(n, kQp, 1, 3000);
  }
  auto grants = [&](int n) { return b.hosts[n / 2]->ports[n & 1].grants.size(); };
  b.run_until([&] {
    for (int n = 0; n < 4; n++)
      if (grants(n) < 3) return false;
    return true;
  }, 100000, "three grants of QP 1 on every port");
  for (int n = 0; n < 4 && !b.failed(); n++) b.close_qp(n, kQp);

  // CORE RESET
  for (auto& h : b.hosts) h->expect_retrain = true;
  for (auto& p : b.phys) p->tolerate_until_ns = b.now_ns() + 50000;
  int releases = b.resets[0].count;
  std::array<uint64_t, 2> ups{b.hosts[0]->ups, b.hosts[1]->ups};
  b.board_reset(true);
  b.run_for(2000);
  b.forget_slice_state();
  b.board_reset(false);
  b.run_until([&] { return b.resets[0].count > releases && !b.resets[0].asserted; }, 200000, "core reset release");
  for (int n = 0; n < 4; n++) {
    b.configure_port(n);
    b.configure_qp(n, kQp);
  }
  b.run_until([&] { return b.hosts[0]->ups > ups[0] && b.hosts[1]->ups > ups[1]; }, 1000000,
              "host link trained again after the core reset");
  for (auto& h : b.hosts) {
    h->turnaround_ns = 5000;
    h->expect_retrain = false;
  }
  for (int n = 0; n < 4; n++) b.give_rx_credit(n, b.hosts[n / 2]->ports[n & 1].initial_rx_credit);
  b.run_until([&] { return !b.spi.busy(); }, 1000000, "end of configuration after the core reset");

  // STATE AFTER THE RESET
  std::array<uint32_t, 4> sent_before{}, drained_before{}, start{};
  for (int n = 0; n < 4 && !b.failed(); n++) {
    uint32_t blocks = free_blocks(b, n);
    b.expect(blocks == rtx::kBlocks, "port " + std::to_string(n) + ": " + std::to_string(blocks) +
                                         " free blocks after the core reset, the pool holds " +
                                         std::to_string(rtx::kBlocks));
    b.expect(b.qp_state(n, kQp) == 0, "port " + std::to_string(n) + ": QP 1 not in RESET after the core reset");
    sent_before[n] = b.count(40 * n + 0);
    drained_before[n] = b.count(40 * n + 4);
  }

  // REOPENED QP
  std::array<bool, 4> sent{};
  for (int n = 0; n < 4; n++) {
    start[n] = (b.psn_after_core_reset(n, kQp) + 256) & rtx::kPsnMask;
    b.phys[n]->on_sent = [&, n](const SentRecord& r) {
      if (r.header.qp == kQp && r.header.psn == start[n] && !r.header.resend) sent[n] = true;
    };
    b.open_qp(n, kQp, start[n], 16);
    b.post(n, kQp, 2, 100);
  }

  // The host pushes the payload 5 us after its grant, so on an idle port
  // the frame leaves within a few microseconds. 100 us is far beyond the
  // grant round trip of the staging budget.
  uint64_t deadline = b.now_ns() + 100000;
  b.run_until([&] { return (sent[0] && sent[1] && sent[2] && sent[3]) || b.now_ns() >= deadline; }, 200000,
              "end of the wait for the reopened QPs");
  std::array<uint32_t, 4> sent_count{}, drained{}, next{};
  for (int n = 0; n < 4 && !b.failed(); n++) {
    sent_count[n] = b.count(40 * n + 0) - sent_before[n];
    drained[n] = b.count(40 * n + 4) - drained_before[n];
    next[n] = b.qp_read(n, 0, kQp, 2) & rtx::kPsnMask;
  }
  std::array<std::string, 4> texts;
  for (int n = 0; n < 4 && !b.failed(); n++) {
    char text[240];
    snprintf(text, sizeof text,
             "port %d: the first packet of QP 1 reopened at PSN 0x%06x after the core reset %s, COUNT %d "
             "(new packet sent) went up by %u, COUNT %d (staged packet drained) by %u, engine word 2 reads 0x%06x",
             n, start[n], sent[n] ? "was sent" : "never reached the wire", 40 * n, sent_count[n], 40 * n + 4,
             drained[n], next[n]);
    texts[n] = text;
    b.note(text);
  }
  for (int n = 0; n < 4 && !b.failed(); n++)
    b.expect(sent[n] && drained[n] == 0 && next[n] == ((start[n] + 1) & rtx::kPsnMask), texts[n]);
  for (auto& p : b.phys) p->on_sent = nullptr;

  b.drain(500000);
  for (int n = 0; n < 4 && !b.failed(); n++) {
    uint32_t blocks = free_blocks(b, n);
    b.expect(blocks == rtx::kBlocks, "port " + std::to_string(n) + ": " + std::to_string(blocks) +
                                         " free blocks once the reopened QP has nothing outstanding");
  }
});

// SILENCE LIMIT
// The port's peer stops sending while the PHY still reports link. The link
// must not be declared down before PORT_SILENCE microseconds have passed
// since the last nibble of the last good frame at the RGMII receive pins,
// and must be down 1 us after that. The slice knows a frame is good only
// after its parse and clock crossing, for which the interface note allows
// 0.5 us, so the late limit is taken 1.5 us after the last nibble. The
// port's LED, which shows its link, is the first pin to tell.
RegisterTest silence_limit("silence_limit", 3000, [](Bench& b) {
  PhyPort& phy = *b.phys[0];
  b.boot();
  auto led = [&] { return (b.top->led & 1) != 0; };
  b.run_until(led, 50000, "port 0 LED on after start-up");

  uint32_t trial = 0;
  for (uint32_t silence_us : {30u, 120u}) {
    b.reg_write(reg::port(0, reg::kPortSilence), silence_us);
    for (int round = 0; round < 3 && !b.failed(); round++, trial++) {
      phy.peer_silent = false;
      b.run_until(led, 50000, "port 0 LED on again");

      // A few keepalives at the peer's own spacing, then silence from a
      // different phase of the microsecond each time.
      b.run_for(25000 + 317 * trial);
      phy.peer_silent = true;
      b.run_until([&] { return !led(); }, 1000 * (silence_us + 50), "port 0 LED off after the peer went silent");
      if (b.failed()) return;
      uint64_t off_ns = b.now_ns();
      uint64_t quiet_ns = off_ns - phy.last_good_nibble_ns;
      char text[200];
      snprintf(text, sizeof text, "PORT_SILENCE %u: LED off %.3f us after the last nibble of the last good frame",
               silence_us, quiet_ns / 1000.0);
      b.note(text);
      b.expect(quiet_ns >= 1000 * silence_us, std::string(text) + ", before the silence limit");
      b.expect(quiet_ns <= 1000 * silence_us + 1500, std::string(text) + ", later than the silence limit allows");
    }
  }
  phy.peer_silent = false;
  b.run_until(led, 50000, "port 0 LED on at the end");
});

}  // namespace
}  // namespace tb
