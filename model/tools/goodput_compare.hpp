#pragma once

#include "rtx/model.hpp"

#include <algorithm>
#include <array>
#include <map>
#include <utility>
#include <vector>

namespace goodput {

// LOSS KEYED ON THE PACKET
// Every loss is drawn from a hash of the seed and the identity of the frame
// (QP, PSN and how often it was sent), never from a stream of draws, so the
// testbench and the model lose the same packets even where their frame
// orders differ.
struct LossPlan {
  double random = 0.0;                        // each data frame
  double ack_random = 0.0;                    // each frame from the peer
  int burst_length = 0;
  double burst_rate = 0.0;                    // chance that a burst starts at a data frame
  uint64_t seed = 1;
};

inline uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

inline double draw(uint64_t seed, uint64_t stream, uint64_t key, uint64_t count) {
  uint64_t h = mix(seed ^ mix(stream ^ mix(key ^ mix(count))));
  return static_cast<double>(h >> 11) * (1.0 / 9007199254740992.0);
}

class KeyedLoss {
 public:
  KeyedLoss(const LossPlan& plan, int port) : plan_(plan), port_(static_cast<uint64_t>(port)) {}

  bool data(const rtx::DataHeader& header) {
    uint64_t frame = frames_++;
    uint32_t sends = sends_[{header.qp, header.psn}]++;
    bool lost = false;
    if (frame < burst_end_) {
      lost = true;
    } else if (plan_.burst_length > 0 && draw(plan_.seed, port_ << 8 | 1, frame, 0) < plan_.burst_rate) {
      burst_end_ = frame + static_cast<uint64_t>(plan_.burst_length);
      bursts++;
      lost = true;
    } else {
      uint64_t key = static_cast<uint64_t>(header.qp) << 24 | header.psn;
      lost = draw(plan_.seed, port_ << 8 | 2, key, sends) < plan_.random;
    }
    if (lost) data_lost++;
    return lost;
  }

  bool ack(const rtx::AckInfo& info) {
    bool lost;
    if (info.keepalive || info.qp < 0) lost = draw(plan_.seed, port_ << 8 | 3, 0, others_++) < plan_.ack_random;
    else lost = draw(plan_.seed, port_ << 8 | 4, static_cast<uint64_t>(info.qp), acks_[info.qp]++) < plan_.ack_random;
    if (lost) acks_lost++;
    return lost;
  }

  void attach(rtx::Receiver& peer) {
    peer.drop_data = [this](const rtx::DataHeader& h) { return data(h); };
    peer.drop_ack = [this](const rtx::AckInfo& a) { return ack(a); };
  }

  uint64_t data_lost = 0, acks_lost = 0, bursts = 0;

 private:
  LossPlan plan_;
  uint64_t port_;
  uint64_t frames_ = 0, others_ = 0, burst_end_ = 0;
  std::map<std::pair<int, uint32_t>, uint32_t> sends_;
  std::array<uint32_t, rtx::kQps> acks_{};
};

// ONE GOODPUT CASE
// Every QP of every port always holds two messages of full packets.
// Goodput is the payload of the PSNs that the peer's cumulative PSN passed
// over in the measured window, which starts a warm-up after the port's
// first data frame.
struct Case {
  int qps = 64;                               // QPs 0 to qps - 1 on every port
  uint32_t message_bytes = 64 * 1024;
  LossPlan loss;
  uint16_t timeout_us = 500;
  uint64_t warmup_ns = 1000000;
  uint64_t window_ns = 4000000;
  uint64_t cable_ns = 50;
  uint64_t host_turnaround_ns = 5000;

  uint32_t start_psn(int port, int qp) const {
    return (static_cast<uint32_t>(port) << 20 | static_cast<uint32_t>(qp) << 12) & rtx::kPsnMask;
  }
};

inline uint64_t delivered(const Case& c, int port, const rtx::Receiver& peer) {
  uint64_t psns = 0;
  for (int q = 0; q < c.qps; ++q) psns += rtx::psn_diff(peer.qp(q).cum, c.start_psn(port, q));
  return psns;
}

inline double gbps(uint64_t psns, uint64_t window_ns) {
  return 8.0 * rtx::kMaxPayload * static_cast<double>(psns) / static_cast<double>(window_ns);
}

struct PortFigures {
  double goodput_gbps = 0;
  uint64_t psns = 0;                          // delivered in the window
  uint64_t frames = 0, resends = 0, data_lost = 0, acks_lost = 0, bursts = 0;
};

inline rtx::Timing bench_timing(const Case& c) {
  rtx::Timing timing;
  timing.host_turnaround_ns = c.host_turnaround_ns;
  return timing;
}

// The model alone, one port, with the testbench's cable and host.
inline PortFigures run_model_port(const Case& c, int port, const rtx::Timing& timing) {
  rtx::PortConfig cfg = rtx::default_port_config(port);
  cfg.timeout_us = c.timeout_us;
  rtx::LinkOptions options;
  options.delay_ns = c.cable_ns;
  options.timing = timing;
  rtx::PortLink link(port, cfg, options);
  link.keep_log = false;
  KeyedLoss loss(c.loss, port);
  loss.attach(link.receiver());

  uint64_t first = rtx::kNever;
  PortFigures figures;
  link.on_data = [&](const rtx::SentFrame& f) {
    first = std::min(first, f.start_ns);
    figures.frames++;
    if (f.header.resend) figures.resends++;
  };

  rtx::Sender& sender = link.sender();
  std::vector<uint16_t> message(rtx::kQps, 0);
  for (int q = 0; q < c.qps; ++q) link.open(0, q, c.start_psn(port, q));
  auto feed = [&](uint64_t t) {
    for (int q = 0; q < c.qps; ++q)
      while (sender.qp_view(q).work_requests < rtx::kWorkRequestsPerQp)
        if (!sender.post_work_request(t, q, ++message[q], c.message_bytes)) break;
  };

  const uint64_t step = 1000;
  uint64_t t = 0;
  while (first == rtx::kNever) {
    feed(t);
    t += step;
    link.run_until(t);
  }
  uint64_t from = first + c.warmup_ns, to = from + c.window_ns;
  uint64_t at_from = 0;
  uint64_t frames_before = 0, resends_before = 0;
  bool sampled = false;
  while (t < to) {
    feed(t);
    uint64_t next = t + step;
    if (!sampled && next >= from) next = from;
    next = std::min(next, to);
    link.run_until(next);
    t = next;
    if (!sampled && t >= from) {
      at_from = delivered(c, port, link.receiver());
      frames_before = figures.frames;
      resends_before = figures.resends;
      sampled = true;
    }
  }
  figures.psns = delivered(c, port, link.receiver()) - at_from;
  figures.goodput_gbps = gbps(figures.psns, c.window_ns);
  figures.frames -= frames_before;
  figures.resends -= resends_before;
  figures.data_lost = loss.data_lost;
  figures.acks_lost = loss.acks_lost;
  figures.bursts = loss.bursts;
  return figures;
}

// TOLERANCE
// The latencies of the RTL differ from the model's. The model is run again
// with each latency of its Timing halved and doubled, and the widest move of
// a port's delivered PSNs, plus one frame at each edge of the window, is the
// tolerance of that port. It is counted in whole packets, because a
// difference of exactly the tolerance must pass.
inline std::vector<rtx::Timing> timing_spread(const Case& c) {
  std::vector<rtx::Timing> spread;
  rtx::Timing base = bench_timing(c);
  for (double factor : {0.5, 2.0}) {
    rtx::Timing t = base;
    t.commit_lead_ns = static_cast<uint64_t>(t.commit_lead_ns * factor);
    spread.push_back(t);
    t = base;
    t.ack_apply_ns = static_cast<uint64_t>(t.ack_apply_ns * factor);
    t.resend_build_ns = static_cast<uint64_t>(t.resend_build_ns * factor);
    t.new_build_ns = static_cast<uint64_t>(t.new_build_ns * factor);
    spread.push_back(t);
    t = base;
    t.host_turnaround_ns = static_cast<uint64_t>(t.host_turnaround_ns * factor);
    spread.push_back(t);
    t = base;
    t.timer_tick_ns = static_cast<uint64_t>(t.timer_tick_ns * factor);
    spread.push_back(t);
  }
  return spread;
}

constexpr uint64_t kEdgePackets = 2;

inline uint64_t tolerance_packets(const Case& c, int port, const PortFigures& base) {
  uint64_t widest = 0;
  for (auto& timing : timing_spread(c)) {
    uint64_t psns = run_model_port(c, port, timing).psns;
    widest = std::max(widest, psns > base.psns ? psns - base.psns : base.psns - psns);
  }
  return widest + kEdgePackets;
}

}  // namespace goodput
