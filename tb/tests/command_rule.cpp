#include "traffic.hpp"

#include <cstdio>

namespace tb {
namespace {

constexpr int kQps = 256;
constexpr int kMessages = 300;
constexpr int kResets = 32;

// A frame for the host of 1,518 bytes with its FCS: a keepalive that fails
// only on its opcode, padded.
WireFrame frame_for_host(const rtx::PortConfig& config, uint64_t start_ns) {
  WireFrame w;
  w.bytes = rtx::build_keepalive_frame(config);
  w.bytes.resize(w.bytes.size() - 4);
  w.bytes[42] = 0x07;
  w.bytes.resize(1514, 0);
  uint32_t fcs = rtx::crc32(w.bytes.data(), w.bytes.size());
  for (int i = 0; i < 4; i++) w.bytes.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
  w.start_ns = start_ns;
  return w;
}

// HOST AT ITS COMMAND CREDIT THROUGH SWEEPS
// Port 0's host sends every command as soon as its command credit allows:
// 256 OPENs, then one-byte messages on QP 0 whenever the QP has a
// work-request entry. Port 1 runs at line rate on the same side and its
// wire brings 1,518-byte frames for the host back to back. Port 0's peer
// then falls silent, and at PORT_DOWN the host posts a work request on
// every other QP, which wait behind the sweep of 256 QPs. Once the link is
// back the host resets 32 QPs, and after a reset of the SDRAM domain it
// resets the other 224 during the retention sweep. No command may be
// refused and the side must stay up. Every message of QP 0 must complete,
// each later work request must draw one WR_OVERFLOW, and each RESET one
// QP_CLOSED.
RegisterTest command_rule("command_rule", 3000, [](Bench& b) {
  b.config[0].silence_us = 20;
  Traffic sibling(b, 53);
  for (int q = 0; q < 4; q++) sibling.add(1, 200 + q, 0x200000 + 0x1000 * q);
  sibling.lengths = {8000};
  sibling.messages_per_qp = 100000;
  b.boot([&] {
    sibling.configure();
    b.configure_qp(0, 0);
  });
  PhyPort& phy = *b.phys[0];
  HostSide& host = *b.hosts[0];
  HostPort& port = host.ports[0];

  uint64_t ups = host.ups;
  std::array<uint32_t, 3> before{};
  for (int k = 0; k < 3; k++) before[k] = b.count(160 + 2 + 4 * k);
  b.expect(port.command_credit == 128 && port.command_credit_frames == 1,
           "port 0's host holds " + std::to_string(port.command_credit) + " command places after start-up");
  sibling.open();

  // port 1's wire: frames for the host back to back, 12.34 us apart
  uint64_t next_ns = 0, next_foreign_ns = b.now_ns();
  bool foreign = true;
  int sent = 0;
  auto load = [&] {
    if (b.now_ns() < next_ns) return false;
    next_ns = b.now_ns() + 100;
    sibling.pump();
    if (foreign && b.now_ns() >= next_foreign_ns) {
      b.phys[1]->inject(frame_for_host(b.config[1], b.now_ns()));
      next_foreign_ns += 12336;
    }
    if (sent < kMessages && port.wr_credit[0] > 0) b.post(0, 0, static_cast<uint16_t>(1 + sent++), 1);
    return true;
  };

  // OPENs, then one-byte messages on QP 0
  for (int q = 0; q < kQps; q++) b.open_qp(0, q, 0x1000 * static_cast<uint32_t>(q));
  uint64_t posting_ns = b.now_ns();
  b.run_until([&] {
    load();
    return port.completed[0] >= static_cast<uint64_t>(kMessages);
  }, 1000000, "completion of every message of QP 0");
  printf("%10.3f us  %d messages of QP 0 completed %.1f us after the OPENs were sent\n", b.now_ns() / 1000.0,
         kMessages, (b.now_ns() - posting_ns) / 1000.0);

  // port 0's link drops, and work requests wait behind the sweep
  uint64_t frames_before = b.phys[1]->frames_out, silent_ns = b.now_ns();
  phy.peer_silent = true;
  b.run_until([&] {
    load();
    return b.count_events(0, -1, rtx::kEventPortDown) > 0;
  }, 200000, "PORT_DOWN for port 0");
  phy.checker.reset();
  uint64_t down_ns = b.now_ns();
  for (int q = 1; q < kQps; q++) b.post(0, q, 1, 1);
  b.run_until([&] {
    load();
    return b.count_events(0, -1, rtx::kEventWrOverflow) >= static_cast<size_t>(kQps - 1);
  }, 400000, "WR_OVERFLOW for every work request behind the sweep");
  printf("%10.3f us  %d work requests behind the sweep answered %.1f us after PORT_DOWN\n", b.now_ns() / 1000.0,
         kQps - 1, (b.now_ns() - down_ns) / 1000.0);
  uint64_t sibling_frames = b.phys[1]->frames_out - frames_before;
  double sibling_share = sibling_frames * 8.85 * 1000.0 / static_cast<double>(b.now_ns() - silent_ns);

  // the link comes back and RESETs are answered
  phy.peer_silent = false;
  b.run_until([&] {
    load();
    return b.count_events(0, -1, rtx::kEventPortUp) > 0;
  }, 200000, "PORT_UP for port 0");
  for (int q = 0; q < kResets; q++) b.reset_qp(0, q);
  b.run_until([&] {
    load();
    return b.count_events(0, -1, rtx::kEventQpClosed) >= static_cast<size_t>(kResets);
  }, 200000, "QP_CLOSED for every RESET");

  // retention lost, and RESETs of the other QPs during its sweep
  foreign = false;
  for (auto& p : b.phys) {
    p->tolerate_until_ns = b.now_ns() + 40000;
    if (p->checker) p->checker.reset();
  }
  b.hold_domain_reset(0x20, 2000);
  for (int q = kResets; q < kQps; q++) b.reset_qp(0, q);
  b.run_until([&] {
    if (b.now_ns() >= next_ns) next_ns = b.now_ns() + 100;
    return b.count_events(0, -1, rtx::kEventQpClosed) >= static_cast<size_t>(kQps);
  }, 400000, "QP_CLOSED for every RESET during the retention sweep");

  // verdicts, after every count is read
  std::array<uint32_t, 3> after{};
  for (int k = 0; k < 3; k++) after[k] = b.count(160 + 2 + 4 * k);
  int overflow_wrong = 0, closed_wrong = 0;
  for (int q = 1; q < kQps; q++)
    if (b.count_events(0, q, rtx::kEventWrOverflow) != 1) overflow_wrong++;
  for (int q = 0; q < kQps; q++)
    if (b.count_events(0, q, rtx::kEventQpClosed) != 1) closed_wrong++;
  printf("left side: went down %u, bad frame or full buffer %u, refused %u; host retrains %llu; "
         "%llu COMMAND_CREDIT frames; port 1 sent %llu frames, %.2f of its rate, while port 0 was down\n",
         after[0] - before[0], after[1] - before[1], after[2] - before[2], (unsigned long long)host.retrains,
         (unsigned long long)port.command_credit_frames, (unsigned long long)sibling_frames, sibling_share);
  b.expect(after[0] == before[0] && host.retrains == 0 && host.ups == ups, "left side went down");
  b.expect(after[1] == before[1], "left side counted a bad frame or a full word buffer");
  b.expect(after[2] == before[2], std::to_string(after[2] - before[2]) + " command frames refused");
  b.expect(overflow_wrong == 0, std::to_string(overflow_wrong) + " QPs without exactly one WR_OVERFLOW");
  b.expect(closed_wrong == 0, std::to_string(closed_wrong) + " QPs without exactly one QP_CLOSED");
  b.expect(sibling_share > 0.8, "port 1 sent only " + std::to_string(sibling_share) +
                                  " of its frame rate while port 0 was down");
});

}  // namespace
}  // namespace tb
