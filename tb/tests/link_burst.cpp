#include "traffic.hpp"

#include <cstdio>

namespace tb {
namespace {

constexpr int kBurstQps = 64;

// COMMAND BURST
// The host queues an OPEN for every QP of a side and at once both work
// requests of every QP, port by port, so the frames reach the slice back
// to back. Every side must stay up and every work request must be held.
//
// The QPs keep their zero reset templates to save the SPI setup, so the
// scoreboard and the peers are taken off, the bench sends the keepalives
// and the host holds back every payload, which keeps frames off the wire.
// Each message is longer than staging, so no grant frees an entry. A third
// work request per QP, sent without credit once the burst is taken, must
// then meet two held entries and draw exactly one WR_OVERFLOW.
RegisterTest link_burst("link_burst", 3000, [](Bench& b) {
  Traffic traffic(b, 41);
  for (int n = 0; n < 4; n++)
    for (int q = 0; q < kBurstQps; q++) traffic.add(n, q, 0x040000 * n + 0x1000 * q);
  traffic.lengths = {40000};
  traffic.messages_per_qp = 2;
  b.boot();
  for (int n = 0; n < 4; n++) {
    b.phys[n]->checker.reset();
    b.phys[n]->peer.reset();
    b.phys[n]->keepalive_every_ns = 50000;
    b.templates[n].fill(rtx::QpTemplate{});
  }
  for (auto& h : b.hosts) h->turnaround_ns = 1000000000;

  std::array<uint64_t, 2> ups{};
  for (int s = 0; s < 2; s++) ups[s] = b.hosts[s]->ups;
  traffic.open();
  traffic.pump();
  uint64_t burst_ns = b.now_ns();

  // the first drop is reported as the host sees it
  bool reported = false;
  auto watch = [&] {
    for (int s = 0; s < 2 && !reported; s++) {
      const HostSide& h = *b.hosts[s];
      if (h.retrains == 0 && h.ups == ups[s]) continue;
      reported = true;
      printf("%10.3f us  side %d dropped %.3f us after the burst: host retrains %llu, host receive errors %llu\n",
             b.now_ns() / 1000.0, s, (b.now_ns() - burst_ns) / 1000.0, (unsigned long long)h.retrains,
             (unsigned long long)h.rx_errors);
    }
  };
  uint64_t settled_ns = burst_ns + 150000;
  b.run_until([&] {
    watch();
    return b.now_ns() >= settled_ns;
  }, 160000, "end of the burst");

  // one work request over credit on every QP
  for (int n = 0; n < 4 && !b.failed(); n++)
    for (int q = 0; q < kBurstQps; q++) {
      LinkFrame extra;
      extra.type = 0x01;
      extra.port = n;
      extra.qp = q;
      extra.msg = 3;
      extra.argument = 100;
      b.hosts[n / 2]->send(extra);
    }
  uint64_t next_check_ns = 0, answer_by_ns = b.now_ns() + 150000;
  auto all_answered = [&] {
    watch();
    if (b.now_ns() >= answer_by_ns) return true;
    if (b.now_ns() < next_check_ns) return false;
    next_check_ns = b.now_ns() + 1000;
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < kBurstQps; q++)
        if (b.count_events(n, q, rtx::kEventWrOverflow) == 0) return false;
    return true;
  };
  b.run_until(all_answered, 160000, "WR_OVERFLOW for every QP");

  // every count is read before the first verdict ends the run
  std::array<std::array<uint32_t, 5>, 2> counts{};
  for (int s = 0; s < 2; s++)
    for (int k = 0; k < 5; k++) counts[s][k] = b.count(160 + 2 + 2 * k + s);
  for (int s = 0; s < 2; s++) {
    printf("side %d: slice counts went down %u, decode or deskew %u, bad frame or full buffer %u, training retry %u, "
           "refused %u; host retrains %llu\n",
           s, counts[s][0], counts[s][1], counts[s][2], counts[s][3], counts[s][4],
           (unsigned long long)b.hosts[s]->retrains);
    b.expect(counts[s][0] == 0 && b.hosts[s]->retrains == 0 && b.hosts[s]->ups == ups[s],
             "link side " + std::to_string(s) + " went down under the command burst");
    b.expect(counts[s][2] == 0, "link side " + std::to_string(s) + " counted " + std::to_string(counts[s][2]) +
                                    " bad frames or full buffers");
  }
  for (int n = 0; n < 4; n++) {
    int missing = 0, extra = 0;
    for (int q = 0; q < kBurstQps; q++) {
      size_t overflows = b.count_events(n, q, rtx::kEventWrOverflow);
      missing += overflows == 0;
      extra += overflows > 1;
    }
    b.expect(missing == 0, "port " + std::to_string(n) + ": " + std::to_string(missing) +
                               " QPs took a third work request, so a work request of the burst was lost");
    b.expect(extra == 0, "port " + std::to_string(n) + ": " + std::to_string(extra) + " QPs answered WR_OVERFLOW twice");
  }
});

}  // namespace
}  // namespace tb
