#include "traffic.hpp"

#include "../../model/tools/goodput_compare.hpp"
#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace tb {
namespace {

uint64_t number_plusarg(Bench& b, const char* name, uint64_t otherwise) {
  std::string prefix = std::string(name) + "=";
  const char* match = b.context->commandArgsPlusMatch(prefix.c_str());
  if (!match[0]) return otherwise;
  return strtoull(strchr(match, '=') + 1, nullptr, 10);
}

// QP CONFIGURATION
// Every QP of a port gets the same destination MAC, IP and UDP source port,
// and its own QPN. A word that every QP shares is written to QPA_WDATA once
// and then started once per QP, which halves the SPI time of a large setup.
// The boot waits at most 12 ms for its configuration, so only the first 64
// QPs of each port are set up inside it, while the host link trains.
void configure_many(Bench& b, int first, int last) {
  for (int n = 0; n < 4; n++)
    for (int q = first; q < last; q++) {
      rtx::QpTemplate& t = b.templates[n][q];
      t = rtx::default_template(n, q);
      t.dst_mac = {0x02, 0x00, 0x00, 0x00, 0xEE, static_cast<uint8_t>(n)};
      t.dst_ip = 0x0A01EE00u | static_cast<uint32_t>(n);
      t.src_udp = 0xC000;
    }

  auto start = [&](int port, int unit, int qp, int word) {
    b.reg_write_async(reg::kQpaCtrl, static_cast<uint32_t>(qp) | (port << 8) | (unit << 10) | (word << 12) |
                                         (1u << 16) | (1u << 31));
  };
  auto shared = [&](int unit, int word, const std::function<uint32_t(const rtx::QpTemplate&)>& value) {
    for (int n = 0; n < 4; n++) {
      b.reg_write_async(reg::kQpaWdata, value(b.templates[n][first]));
      for (int q = first; q < last; q++) start(n, unit, q, word);
    }
  };

  shared(2, 0, [](const rtx::QpTemplate& t) {
    return static_cast<uint32_t>(t.dst_mac[2]) << 24 | t.dst_mac[3] << 16 | t.dst_mac[4] << 8 | t.dst_mac[5];
  });
  shared(2, 1, [](const rtx::QpTemplate& t) { return static_cast<uint32_t>(t.dst_mac[0]) << 8 | t.dst_mac[1]; });
  shared(2, 2, [](const rtx::QpTemplate& t) { return t.dst_ip; });
  shared(2, 3, [](const rtx::QpTemplate& t) { return static_cast<uint32_t>(t.src_udp); });
  shared(1, 0, [](const rtx::QpTemplate&) { return 0u; });
  shared(1, 1, [](const rtx::QpTemplate&) { return 0u; });
  for (int n = 0; n < 4; n++)
    for (int q = first; q < last; q++) {
      b.qp_write(n, 2, q, 4, b.templates[n][q].dst_qpn);
      if (b.phys[n]->checker) b.phys[n]->checker->set_template(q, b.templates[n][q]);
    }
}

void bring_up(Bench& b, int qps) {
  int early = std::min(qps, 64);
  b.boot([&] { configure_many(b, 0, early); });
  if (qps > early) {
    configure_many(b, early, qps);
    b.run_until([&] { return !b.spi.busy(); }, 200000 * static_cast<uint64_t>(qps), "end of QP configuration");
  }
}

// A slower host than the model's, to see a comparison fail.
void slow_host(Bench& b) {
  uint64_t turnaround_us = number_plusarg(b, "host_turnaround_us", 0);
  if (turnaround_us)
    for (auto& h : b.hosts) h->turnaround_ns = 1000 * turnaround_us;
}

// Keeps every QP's two work-request entries full, looking once a microsecond.
struct Load {
  Load(Bench& bench, int qps, uint32_t length, const std::function<uint32_t(int, int)>& start_psn)
      : b(bench), traffic(bench, 1) {
    for (int n = 0; n < 4; n++)
      for (int q = 0; q < qps; q++) traffic.add(n, q, start_psn(n, q));
    traffic.lengths = {length};
    traffic.messages_per_qp = 60000;
  }
  void pump() {
    if (b.now_ns() < next_ns) return;
    next_ns = b.now_ns() + 1000;
    traffic.pump();
  }
  void stop() {
    for (auto& f : traffic.flows) f.posted = traffic.messages_per_qp;
  }
  Bench& b;
  Traffic traffic;
  uint64_t next_ns = 0;
};

// GOODPUT UNDER LOSS
// Four ports at line rate with many QPs and keyed loss, the payload goodput
// of each port against the model alone on the same traffic and losses.
uint64_t goodput_test(Bench& b, goodput::Case c) {
  c.qps = static_cast<int>(number_plusarg(b, "qps", static_cast<uint64_t>(c.qps)));
  c.loss.seed = number_plusarg(b, "seed", c.loss.seed);
  c.warmup_ns = 1000 * number_plusarg(b, "warmup_us", c.warmup_ns / 1000);
  c.window_ns = 1000 * number_plusarg(b, "window_us", c.window_ns / 1000);
  b.timeout_ns = std::max(b.timeout_ns, 1000000 + 200000 * static_cast<uint64_t>(c.qps) + c.warmup_ns + c.window_ns);
  for (int n = 0; n < 4; n++) b.config[n].timeout_us = c.timeout_us;
  slow_host(b);
  printf("%d QPs per port, %u-byte messages, loss %.3g, ack loss %.3g, burst %d at %.3g, seed %llu, "
         "timeout %u us, %.0f us warm-up, %.0f us measured\n",
         c.qps, c.message_bytes, c.loss.random, c.loss.ack_random, c.loss.burst_length, c.loss.burst_rate,
         (unsigned long long)c.loss.seed, c.timeout_us, c.warmup_ns / 1000.0, c.window_ns / 1000.0);
  fflush(stdout);

  // MODEL ALONE
  std::array<goodput::PortFigures, 4> model;
  std::array<uint64_t, 4> tolerance{};
  for (int n = 0; n < 4; n++) {
    model[n] = goodput::run_model_port(c, n, goodput::bench_timing(c));
    tolerance[n] = goodput::tolerance_packets(c, n, model[n]);
  }

  // RTL
  Load load(b, c.qps, c.message_bytes, [&](int n, int q) { return c.start_psn(n, q); });
  bring_up(b, c.qps);
  // the peers keep their losses alive after this function returns
  std::array<std::shared_ptr<goodput::KeyedLoss>, 4> losses;
  for (int n = 0; n < 4; n++) {
    auto loss = std::make_shared<goodput::KeyedLoss>(c.loss, n);
    b.phys[n]->peer->drop_data = [loss](const rtx::DataHeader& h) { return loss->data(h); };
    b.phys[n]->peer->drop_ack = [loss](const rtx::AckInfo& a) { return loss->ack(a); };
    losses[n] = loss;
  }
  load.traffic.open();
  uint64_t opened_ns = b.now_ns();

  std::array<uint64_t, 4> first{}, frames{}, resends{}, at_from{}, at_to{};
  std::array<int, 4> phase{};
  first.fill(rtx::kNever);
  for (int n = 0; n < 4; n++) {
    b.phys[n]->on_sent = [&, n](const SentRecord& r) {
      if (first[n] == rtx::kNever) first[n] = r.start_ns;
      if (phase[n] == 1) {
        frames[n]++;
        if (r.header.resend) resends[n]++;
      }
    };
  }
  b.run_until([&] {
    load.pump();
    uint64_t now = b.now_ns();
    bool all = true;
    for (int n = 0; n < 4; n++) {
      if (first[n] == rtx::kNever) { all = false; continue; }
      if (phase[n] == 0 && now >= first[n] + c.warmup_ns) {
        at_from[n] = goodput::delivered(c, n, *b.phys[n]->peer);
        phase[n] = 1;
      }
      if (phase[n] == 1 && now >= first[n] + c.warmup_ns + c.window_ns) {
        at_to[n] = goodput::delivered(c, n, *b.phys[n]->peer);
        phase[n] = 2;
      }
      all = all && phase[n] == 2;
    }
    return all;
  }, 50000000, "end of the measured window on every port");
  load.stop();
  for (auto& p : b.phys) p->on_sent = nullptr;
  if (b.failed()) return 0;

  // COMPARISON
  uint64_t bursts = 0;
  printf("QPs opened at %.1f us, first frames at", opened_ns / 1000.0);
  for (int n = 0; n < 4; n++) printf(" %.1f", first[n] / 1000.0);
  printf(" us\n");
  printf("port  rtl_gbps  model_gbps  difference  tolerance  rtl_psns  model_psns  tolerance_psns  rtl_frames  "
         "rtl_resends  model_frames  model_resends  rtl_data_lost  rtl_acks_lost  bursts\n");
  for (int n = 0; n < 4; n++) {
    uint64_t psns = at_to[n] - at_from[n];
    uint64_t apart = psns > model[n].psns ? psns - model[n].psns : model[n].psns - psns;
    double rtl = goodput::gbps(psns, c.window_ns);
    double tolerance_gbps = goodput::gbps(tolerance[n], c.window_ns);
    printf("%4d  %8.4f  %10.4f  %10.4f  %9.4f  %8llu  %10llu  %14llu  %10llu  %11llu  %12llu  %13llu  %13llu  %13llu  "
           "%6llu\n",
           n, rtl, model[n].goodput_gbps, rtl - model[n].goodput_gbps, tolerance_gbps, (unsigned long long)psns,
           (unsigned long long)model[n].psns, (unsigned long long)tolerance[n], (unsigned long long)frames[n],
           (unsigned long long)resends[n], (unsigned long long)model[n].frames, (unsigned long long)model[n].resends,
           (unsigned long long)losses[n]->data_lost, (unsigned long long)losses[n]->acks_lost,
           (unsigned long long)losses[n]->bursts);
    char text[200];
    snprintf(text, sizeof text, "port %d goodput %.4f Gb/s against the model's %.4f, %llu packets apart, tolerance %llu",
             n, rtl, model[n].goodput_gbps, (unsigned long long)apart, (unsigned long long)tolerance[n]);
    b.expect(apart <= tolerance[n], text);
    bursts += losses[n]->bursts;
  }
  fflush(stdout);
  return bursts;
}

goodput::Case random_case() {
  goodput::Case c;
  c.loss.random = 0.01;
  c.loss.ack_random = 0.01;
  return c;
}

goodput::Case burst_case() {
  goodput::Case c;
  c.loss.burst_length = 64;
  c.loss.burst_rate = 0.001;
  return c;
}

// Two QPs per port and a 100 us timeout, so that the SPI setup is short and
// every loss is recovered inside the window.
goodput::Case short_case(goodput::Case c) {
  c.qps = 2;
  c.timeout_us = 100;
  c.warmup_ns = 150000;
  c.window_ns = 500000;
  return c;
}

// 1% RANDOM LOSS
RegisterTest goodput_random("goodput_random", 60000, [](Bench& b) {
  goodput::Case c = random_case();
  c.loss.seed = 1;
  goodput_test(b, c);
});

RegisterTest goodput_random_short("goodput_random_short", 3000, [](Bench& b) {
  goodput::Case c = short_case(random_case());
  c.loss.seed = 1;
  goodput_test(b, c);
});

// 64-PACKET BURSTS
RegisterTest goodput_burst("goodput_burst", 60000, [](Bench& b) {
  goodput::Case c = burst_case();
  c.loss.seed = 1;
  goodput_test(b, c);
});

RegisterTest goodput_burst_short("goodput_burst_short", 3000, [](Bench& b) {
  // seed 13 puts a burst on port 2 inside the window
  goodput::Case c = short_case(burst_case());
  c.loss.seed = 13;
  uint64_t bursts = goodput_test(b, c);
  b.expect(bursts > 0, "no burst fell before the end of the window");
});

// FRAME RATE ACROSS PAYLOAD SIZES
// Four QPs per port of single-size messages and no loss. A frame of payload
// L takes 58 + L + 4 bytes, and 20 more byte times of preamble and gap, so
// the window of W ns must hold W / ((82 + L) 8) frames on every port.
void frame_rate_test(Bench& b, uint32_t payload) {
  const int qps = static_cast<int>(number_plusarg(b, "qps", 4));
  slow_host(b);
  const uint64_t warmup_ns = 100000;
  const uint64_t window_ns = payload >= 1024 ? 600000 : 300000;
  const uint64_t frame_ns = (82 + payload) * rtx::kNsPerByte;
  const uint64_t wanted = window_ns / frame_ns;

  Load load(b, qps, payload, [](int n, int q) { return static_cast<uint32_t>(0x100000 * n + 0x10000 * q); });
  bring_up(b, qps);
  load.traffic.open();

  std::array<uint64_t, 4> first{}, counted{}, busy_ns{}, longest_gap{}, previous_end{};
  first.fill(rtx::kNever);
  for (int n = 0; n < 4; n++) {
    b.phys[n]->on_sent = [&, n](const SentRecord& r) {
      if (first[n] == rtx::kNever) first[n] = r.start_ns;
      uint64_t from = first[n] + warmup_ns;
      if (r.header.resend) b.fail("port " + std::to_string(n) + " resent without loss");
      if (r.start_ns >= from + window_ns) return;
      if (r.start_ns >= from) {
        longest_gap[n] = std::max(longest_gap[n], r.start_ns - std::max(previous_end[n], from));
        counted[n]++;
        busy_ns[n] += (8 + r.bytes + 12) * rtx::kNsPerByte;
      }
      previous_end[n] = r.start_ns + (8 + r.bytes) * rtx::kNsPerByte;
    };
  }
  b.run_until([&] {
    load.pump();
    for (int n = 0; n < 4; n++)
      if (first[n] == rtx::kNever || b.now_ns() < first[n] + warmup_ns + window_ns + frame_ns) return false;
    return true;
  }, 2000000, "end of the measured window on every port");
  load.stop();
  for (auto& p : b.phys) p->on_sent = nullptr;
  if (b.failed()) return;

  printf("%u-byte payload: a frame every %llu ns allows %llu frames in %llu us\n", payload,
         (unsigned long long)frame_ns, (unsigned long long)wanted, (unsigned long long)(window_ns / 1000));
  for (int n = 0; n < 4; n++) {
    double rate = 1e3 * static_cast<double>(counted[n]) / static_cast<double>(window_ns);
    uint64_t end = first[n] + warmup_ns + window_ns;
    if (previous_end[n] < end) longest_gap[n] = std::max(longest_gap[n], end - previous_end[n]);
    printf("port %d: %llu frames, %.1f kframes/s against %.1f, wire busy %.1f%% of the window, longest gap %llu ns\n",
           n, (unsigned long long)counted[n], 1e3 * rate, 1e6 / static_cast<double>(frame_ns),
           100.0 * static_cast<double>(busy_ns[n]) / static_cast<double>(window_ns), (unsigned long long)longest_gap[n]);
    b.expect(counted[n] >= wanted, "port " + std::to_string(n) + " sent " + std::to_string(counted[n]) + " frames of " +
                                       std::to_string(payload) + " bytes in the window, the wire allows " +
                                       std::to_string(wanted));
  }
  fflush(stdout);
}

RegisterTest frame_rate_64("frame_rate_64", 3000, [](Bench& b) { frame_rate_test(b, 64); });
RegisterTest frame_rate_256("frame_rate_256", 3000, [](Bench& b) { frame_rate_test(b, 256); });
RegisterTest frame_rate_1024("frame_rate_1024", 3000, [](Bench& b) { frame_rate_test(b, 1024); });

}  // namespace
}  // namespace tb
