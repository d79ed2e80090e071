#include "goodput_compare.hpp"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>

using goodput::Case;

int main(int argc, char** argv) {
  Case c;
  std::string loss = "random";
  uint64_t first_seed = 1, last_seed = 8;
  bool spread = true;
  for (int i = 1; i < argc; ++i) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        std::fprintf(stderr, "%s needs a value\n", a.c_str());
        std::exit(2);
      }
      return argv[++i];
    };
    if (a == "--loss") loss = value();
    else if (a == "--qps") c.qps = std::stoi(value());
    else if (a == "--message") c.message_bytes = static_cast<uint32_t>(std::stoul(value()));
    else if (a == "--timeout-us") c.timeout_us = static_cast<uint16_t>(std::stoul(value()));
    else if (a == "--warmup-us") c.warmup_ns = 1000 * std::stoull(value());
    else if (a == "--window-us") c.window_ns = 1000 * std::stoull(value());
    else if (a == "--first-seed") first_seed = std::stoull(value());
    else if (a == "--last-seed") last_seed = std::stoull(value());
    else if (a == "--no-spread") spread = false;
    else {
      std::fprintf(stderr, "unknown option %s\n", a.c_str());
      return 2;
    }
  }
  if (loss == "random") {
    c.loss.random = 0.01;
    c.loss.ack_random = 0.01;
  } else if (loss == "burst") {
    c.loss.burst_length = 64;
    c.loss.burst_rate = 0.001;
  } else if (loss != "none") {
    std::fprintf(stderr, "--loss takes random, burst or none\n");
    return 2;
  }
  if (c.message_bytes % rtx::kMaxPayload != 0 || c.qps < 1 || c.qps > rtx::kQps) {
    std::fprintf(stderr, "messages must be whole packets and QPs 1 to 256\n");
    return 2;
  }

  std::printf("%s loss, %d QPs per port, %u-byte messages, timeout %u us, %.0f us warm-up, %.0f us measured\n",
              loss.c_str(), c.qps, c.message_bytes, c.timeout_us, c.warmup_ns / 1000.0, c.window_ns / 1000.0);
  std::printf("seed  port  goodput_gbps  psns  frames  resends  data_lost  acks_lost  bursts  tolerance_psns  tolerance_gbps\n");
  double sum = 0, squares = 0;
  int count = 0;
  for (uint64_t seed = first_seed; seed <= last_seed; ++seed) {
    c.loss.seed = seed;
    for (int port = 0; port < rtx::kPorts; ++port) {
      goodput::PortFigures f = goodput::run_model_port(c, port, goodput::bench_timing(c));
      uint64_t tolerance = spread ? goodput::tolerance_packets(c, port, f) : goodput::kEdgePackets;
      std::printf("%4llu  %4d  %12.4f  %4llu  %6llu  %7llu  %9llu  %9llu  %6llu  %14llu  %14.4f\n",
                  (unsigned long long)seed, port, f.goodput_gbps, (unsigned long long)f.psns,
                  (unsigned long long)f.frames, (unsigned long long)f.resends, (unsigned long long)f.data_lost,
                  (unsigned long long)f.acks_lost, (unsigned long long)f.bursts, (unsigned long long)tolerance,
                  goodput::gbps(tolerance, c.window_ns));
      std::fflush(stdout);
      sum += f.goodput_gbps;
      squares += f.goodput_gbps * f.goodput_gbps;
      count++;
    }
  }
  double mean = sum / count;
  double deviation = count > 1 ? std::sqrt(std::max(0.0, (squares - count * mean * mean) / (count - 1))) : 0.0;
  std::printf("mean %.4f Gb/s, standard deviation %.4f over %d port runs\n", mean, deviation, count);
  return 0;
}
