#include "traffic.hpp"

#include <cstdio>

namespace tb {
namespace {

// COMMAND BURST
// The host opens all 256 QPs of port 0 and then posts two one-packet work
// requests for each, with no limit on how fast. The interface gives the
// host no flow control for these frames, so the slice must take every one:
// the side stays up, and every work request gets its GRANT and then its
// WR_CREDIT. The paced form sends one command frame every 0.5 us, which is
// also a rate that a flow-control rule of the interface could allow.
//
// The QPs keep the zero templates and rates that the RAMs start with in
// simulation, which saves the SPI setup, so a frame on the wire cannot be
// told to its QP. The port runs without scoreboard or peer, its frames are
// checked only up to their FCS and gap, and the bench sends the
// keepalives. The timeout is long enough that nothing is resent.
constexpr int kBurstPort = 0;

void command_burst(Bench& b, uint64_t spacing_ns) {
  b.config[kBurstPort].timeout_us = 60000;
  b.boot();
  PhyPort& phy = *b.phys[kBurstPort];
  phy.checker.reset();
  phy.peer.reset();
  phy.keepalive_every_ns = 50000;
  phy.identify_frames = false;

  HostSide& host = *b.hosts[kBurstPort / 2];
  HostPort& port = host.ports[kBurstPort & 1];
  uint64_t ups = host.ups;
  int downs = b.resets[4].count;
  std::array<int, rtx::kQps> grants{}, credits{};
  host.on_frame = [&](const LinkFrame& f) {
    if (f.port != kBurstPort) return;
    if (f.type == 0x81) grants[f.qp]++;
    if (f.type == rtx::kLinkWrCredit) credits[f.qp] += static_cast<int>(f.argument);
  };

  // One command at a time, each after the spacing, or all at once.
  std::vector<std::function<void()>> commands;
  for (int q = 0; q < rtx::kQps; q++)
    commands.push_back([&b, q] { b.open_qp(kBurstPort, q, 0x001000 * static_cast<uint32_t>(q)); });
  for (int q = 0; q < rtx::kQps; q++)
    for (uint16_t m = 1; m <= 2; m++) commands.push_back([&b, q, m] { b.post(kBurstPort, q, m, 1); });

  uint64_t start_ns = b.now_ns();
  auto side_down = [&] {
    if (host.ups == ups && host.retrains == 0 && b.resets[4].count == downs) return false;
    char text[120];
    snprintf(text, sizeof text, "link side %d went down %.3f us after the first command", kBurstPort / 2,
             (b.now_ns() - start_ns) / 1000.0);
    b.fail(text);
    return true;
  };
  size_t sent = 0;
  uint64_t next_ns = start_ns;
  auto all_taken = [&] {
    for (int q = 0; q < rtx::kQps; q++)
      if (grants[q] < 2 || credits[q] < 2) return false;
    return true;
  };
  b.run_until([&] {
    if (side_down()) return true;
    while (sent < commands.size() && b.now_ns() >= next_ns) {
      commands[sent++]();
      next_ns += spacing_ns;
    }
    return sent == commands.size() && all_taken();
  }, 3000000, "GRANT and WR_CREDIT for every work request");
  host.on_frame = nullptr;
  if (b.failed()) return;

  b.note("every work request granted and credited " + std::to_string((b.now_ns() - start_ns) / 1000) +
         " us after the first command");
  b.run_for(5000);
  if (side_down()) return;
  b.expect(b.count_events(kBurstPort, -1, rtx::kEventWrOverflow) == 0, "WR_OVERFLOW during the command burst");
  b.expect(b.count_events(kBurstPort, -1, 0x05) == 0, "PAYLOAD_ERROR during the command burst");
  size_t granted = port.grants.size();
  b.expect(granted == 2 * rtx::kQps, std::to_string(granted) + " GRANTs for " + std::to_string(2 * rtx::kQps) +
                                         " one-packet work requests");
}

RegisterTest command_burst_test("command_burst", 3000, [](Bench& b) { command_burst(b, 0); });
RegisterTest command_burst_paced("command_burst_paced", 3000, [](Bench& b) { command_burst(b, 500); });

// ONE-BYTE MESSAGES AT LINE RATE
// All four ports with eight QPs each post a one-byte message whenever a
// WR_CREDIT returns, the host pushes each payload 0.5 us after its GRANT
// and the peer acknowledges by the receiver rules. Every port must send
// back-to-back minimum frames: a 64-byte frame takes 84 byte times with
// preamble and gap, 672 ns, so a window of 200 us holds 297 of them.
//
// Only the destination QPN and the rate of each QP are written, and the
// other template words keep the zeros that the RAM starts with in
// simulation, to keep the SPI setup within the link's training.
constexpr int kRateQps = 8;

RegisterTest frame_rate_one_byte("frame_rate_one_byte", 3000, [](Bench& b) {
  const uint64_t warmup_ns = 100000, window_ns = 200000;
  const uint64_t frame_ns = rtx::wire_ns(rtx::kMinFrameBytes);
  const uint64_t wanted = window_ns / frame_ns;
  b.boot([&] {
    // no rate limit on any QP, then each QP's own QPN
    b.reg_write_async(reg::kQpaWdata, 0);
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < kRateQps; q++)
        b.reg_write_async(reg::kQpaCtrl, static_cast<uint32_t>(q) | n << 8 | 1 << 10 | 1u << 16 | 1u << 31);
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < kRateQps; q++) {
        rtx::QpTemplate t;
        t.dst_qpn = rtx::default_template(n, q).dst_qpn;
        b.templates[n][q] = t;
        b.qp_write(n, 2, q, 4, t.dst_qpn);
        b.phys[n]->checker->set_template(q, t);
      }
  });
  b.run_until([&] { return !b.spi.busy(); }, 12000000, "end of QP configuration");
  for (auto& h : b.hosts) h->turnaround_ns = 500;

  // a new message for every returned credit
  bool posting = true;
  std::array<std::array<uint16_t, kRateQps>, 4> messages{};
  auto post = [&](int n, int q) {
    while (posting && b.post(n, q, static_cast<uint16_t>(messages[n][q] + 1), 1)) messages[n][q]++;
  };
  for (auto& h : b.hosts)
    h->on_frame = [&](const LinkFrame& f) {
      if (f.type == rtx::kLinkWrCredit && f.qp < kRateQps) post(f.port, f.qp);
    };
  for (int n = 0; n < 4; n++)
    for (int q = 0; q < kRateQps; q++) {
      b.open_qp(n, q, 0x100000 * static_cast<uint32_t>(n) + 0x1000 * static_cast<uint32_t>(q));
      post(n, q);
    }

  std::array<uint64_t, 4> first{}, counted{}, longest_gap{}, previous_end{};
  first.fill(rtx::kNever);
  for (int n = 0; n < 4; n++) {
    b.phys[n]->on_sent = [&, n](const SentRecord& r) {
      if (first[n] == rtx::kNever) first[n] = r.start_ns;
      uint64_t from = first[n] + warmup_ns;
      if (r.start_ns >= from && r.start_ns < from + window_ns) {
        longest_gap[n] = std::max(longest_gap[n], r.start_ns - std::max(previous_end[n], from));
        counted[n]++;
      }
      previous_end[n] = r.start_ns + rtx::last_byte_ns(r.bytes);
    };
  }
  b.run_until([&] {
    for (int n = 0; n < 4; n++)
      if (first[n] == rtx::kNever || b.now_ns() < first[n] + warmup_ns + window_ns) return false;
    return true;
  }, 2000000, "end of the measured window on every port");
  posting = false;
  for (auto& p : b.phys) p->on_sent = nullptr;
  for (auto& h : b.hosts) h->on_frame = nullptr;
  if (b.failed()) return;

  std::string short_ports;
  for (int n = 0; n < 4; n++) {
    char text[200];
    snprintf(text, sizeof text, "port %d: %llu one-byte frames in %llu us, %.3f of the %llu the wire allows, longest gap %llu ns",
             n, (unsigned long long)counted[n], (unsigned long long)(window_ns / 1000),
             static_cast<double>(counted[n]) / static_cast<double>(wanted), (unsigned long long)wanted,
             (unsigned long long)longest_gap[n]);
    b.note(text);
    if (counted[n] < wanted) short_ports += (short_ports.empty() ? "" : "; ") + std::string(text);
  }
  b.expect(short_ports.empty(), short_ports);
});

}  // namespace
}  // namespace tb
