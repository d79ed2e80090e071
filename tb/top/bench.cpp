#include "bench.hpp"

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace tb {

Bench* bench = nullptr;

std::vector<TestEntry>& test_registry() {
  static std::vector<TestEntry> registry;
  return registry;
}

// SPI MASTER
// Mode 0, 56 clocks for a write and 64 for a read, whose eight turnaround
// bits follow the address. Every change of an input is followed by an
// evaluation at the same time.
void Spi::step(Vtb_top& top, uint64_t now_fs) {
  if (now_fs < next_fs_) return;
  uint64_t half = static_cast<uint64_t>(half_period_ns * kFsPerNs);

  if (!active_) {
    if (transfers_.empty()) return;
    const Transfer& t = transfers_.front();
    bits_ = t.write ? 56 : 64;
    shift_out_ = (static_cast<uint64_t>(t.write ? 0x02 : 0x03) << (bits_ - 8)) |
                 (static_cast<uint64_t>(t.address) << (bits_ - 24)) | (t.write ? t.data : 0);
    bit_ = 0;
    shift_in_ = 0;
    top.spi_cs_n = 0;
    top.spi_sck = 0;
    top.spi_mosi = (shift_out_ >> (bits_ - 1)) & 1;
    top.eval();
    active_ = true;
    sck_high_ = false;
    next_fs_ = now_fs + half;
    return;
  }

  if (!sck_high_) {
    top.spi_sck = 1;
    sck_high_ = true;
    if (bit_ >= bits_ - 32) shift_in_ = (shift_in_ << 1) | (top.spi_miso & 1);
    next_fs_ = now_fs + half;
  } else {
    top.spi_sck = 0;
    sck_high_ = false;
    bit_++;
    if (bit_ == bits_) {
      top.spi_cs_n = 1;
      top.spi_mosi = 0;
      active_ = false;
      Transfer done = transfers_.front();
      transfers_.pop_front();
      next_fs_ = now_fs + 3 * half;
      top.eval();
      if (done.done) done.done(shift_in_);
      return;
    }
    top.spi_mosi = (shift_out_ >> (bits_ - 1 - bit_)) & 1;
    next_fs_ = now_fs + half;
  }
  top.eval();
}

// BENCH
Bench::Bench(int argc, char** argv) {
  bench = this;
  context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->fatalOnError(false);
  top = std::make_unique<Vtb_top>(context.get(), "tb_top");
  for (int n = 0; n < 4; n++) {
    phys[n] = std::make_unique<PhyPort>(n);
    config[n] = rtx::default_port_config(n);
    for (int q = 0; q < rtx::kQps; q++) templates[n][q] = rtx::default_template(n, q);
  }
  for (int s = 0; s < 2; s++) hosts[s] = std::make_unique<HostSide>(s);
  top->rst_n = 0;
  top->spi_cs_n = 1;
  top->spi_sck = 0;
  top->spi_mosi = 0;
  top->eval();
  verbose = context->commandArgsPlusMatch("verbose")[0] != 0;

  const char* fill = context->commandArgsPlusMatch("ram_fill=");
  if (fill[0]) fill_block_rams(strtoull(strchr(fill, '=') + 1, nullptr, 10));

  // a looser deadline lets a failing run show how late the resend was
  const char* deadline = context->commandArgsPlusMatch("nak_deadline_us=");
  if (deadline[0]) checker_options.nak_deadline_ns = 1000 * strtoull(strchr(deadline, '=') + 1, nullptr, 10);
}

Bench::~Bench() {
  top->final();
  bench = nullptr;
}

uint64_t Bench::now_fs() const { return context->time(); }
uint64_t Bench::now_ns() const { return context->time() / kFsPerNs; }

void Bench::fail(const std::string& message) {
  if (!failure_.empty()) return;
  failure_ = message;
  failure_ns_ = now_ns();
  char when[64];
  snprintf(when, sizeof when, "%.3f us", failure_ns_ / 1000.0);
  failure_ = message + " (at " + when + ")";
}

void Bench::dump() const {
  for (int s = 0; s < 2; s++) {
    const HostSide& h = *hosts[s];
    printf("side %d: up %d, link frames in %lu out %lu, retrains %lu, events %zu\n", s, h.up() ? 1 : 0,
           (unsigned long)h.frames_in, (unsigned long)h.frames_out, (unsigned long)h.retrains, h.events.size());
    for (auto& e : h.events)
      printf("  event %.3f us port %d QP %d code %d\n", e.t_ns / 1000.0, e.port, e.qp, e.code);
  }
  for (int n = 0; n < 4; n++) {
    const HostPort& p = hosts[n / 2]->ports[n & 1];
    uint64_t posted = 0, completed = 0;
    for (int q = 0; q < rtx::kQps; q++) {
      posted += p.posted[q];
      completed += p.completed[q];
    }
    printf("port %d: frames out %lu (resends %lu), frames in %lu, grants %zu, posted %lu, completed %lu, to host %zu\n", n,
           (unsigned long)phys[n]->frames_out, (unsigned long)phys[n]->resends_out, (unsigned long)phys[n]->frames_in,
           p.grants.size(), (unsigned long)posted, (unsigned long)completed, p.received.size());
  }
}

void Bench::board_reset(bool asserted) {
  top->rst_n = asserted ? 0 : 1;
  top->eval();
}

bool Bench::plusarg(const char* name) const { return context->commandArgsPlusMatch(name)[0] != 0; }

void Bench::note(const std::string& message) {
  printf("%10.3f us  %s\n", now_ns() / 1000.0, message.c_str());
}

void Bench::step() {
  if (!top->eventsPending()) {
    fail("simulation has no pending events");
    return;
  }
  context->time(top->nextTimeSlot());
  top->eval();
  if (context->gotFinish()) fail("simulation called $finish");
  service();
}

void Bench::service() {
  uint64_t fs = now_fs();
  spi.step(*top, fs);
  uint64_t ns = fs / kFsPerNs;
  if (ns < next_service_ns_) return;
  next_service_ns_ = ns + 100;
  for (auto& h : hosts) h->service(ns);
  for (auto& p : phys) p->service(ns);

  // Keepalives that do not pass through the peer model, so that a test
  // holding every acknowledgment still keeps the port's link up.
  for (int n = 0; n < 4; n++) {
    PhyPort& p = *phys[n];
    if (!p.keepalive_every_ns || ns < p.next_keepalive_ns) continue;
    p.next_keepalive_ns = ns + p.keepalive_every_ns;
    WireFrame w;
    w.start_ns = ns;
    w.bytes = rtx::build_keepalive_frame(config[n]);
    p.inject(w);
  }

  if (timeout_ns && ns > timeout_ns) fail("test ran past its time limit");
  if (ns % 1000 < 100) {
    // a frame reaches the scoreboard at its end, so deadlines are checked
    // one maximum frame late
    for (int n = 0; n < 4; n++) {
      if (!phys[n]->checker || ns < kFrameLagNs) continue;
      std::string violation = phys[n]->checker->advance(ns - kFrameLagNs);
      if (!violation.empty()) fail("port " + std::to_string(n) + ": " + violation);
    }
    // MDIO polling interval, outside a core reset
    if (mdio_check_from_ns && ns > mdio_check_from_ns) {
      for (int p = 0; p < 4; p++)
        if (ns - std::max(mdio_last_poll_ns[p], mdio_check_from_ns) > 121000)
          fail("PHY " + std::to_string(p) + " status not polled for 120 us");
    }
  }
}

void Bench::run_for(uint64_t ns) {
  uint64_t end = now_fs() + ns * kFsPerNs;
  while (now_fs() < end && !failed()) step();
}

bool Bench::run_until(const std::function<bool()>& done, uint64_t timeout, const std::string& what) {
  uint64_t end = now_fs() + timeout * kFsPerNs;
  while (!failed()) {
    if (done()) return true;
    if (now_fs() >= end) {
      char text[64];
      snprintf(text, sizeof text, " within %.1f us", timeout / 1000.0);
      fail("no " + what + text);
      return false;
    }
    step();
  }
  return false;
}

// REGISTERS
void Bench::reg_write_async(uint16_t address, uint32_t data) { spi.queue({true, address, data, nullptr}); }

void Bench::reg_write(uint16_t address, uint32_t data) {
  bool done = false;
  spi.queue({true, address, data, [&](uint32_t) { done = true; }});
  run_until([&] { return done; }, 200000, "SPI write");
}

uint32_t Bench::reg_read(uint16_t address) {
  bool done = false;
  uint32_t value = 0;
  spi.queue({false, address, 0, [&](uint32_t v) { done = true; value = v; }});
  run_until([&] { return done; }, 200000, "SPI read");
  return value;
}

void Bench::qp_write(int port, int unit, int qp, int word, uint32_t data) {
  reg_write_async(reg::kQpaWdata, data);
  reg_write_async(reg::kQpaCtrl, static_cast<uint32_t>(qp) | (port << 8) | (unit << 10) | (word << 12) |
                                     (1u << 16) | (1u << 31));
}

uint32_t Bench::qp_read(int port, int unit, int qp, int word) {
  reg_write(reg::kQpaCtrl, static_cast<uint32_t>(qp) | (port << 8) | (unit << 10) | (word << 12) | (1u << 31));
  for (int i = 0; i < 20; i++) {
    if (!(reg_read(reg::kQpaCtrl) & (1u << 31))) return reg_read(reg::kQpaRdata);
  }
  fail("indirect QP read never completed");
  return 0;
}

// BRING-UP
void Bench::configure_port(int port) {
  const rtx::PortConfig& c = config[port];
  const rtx::PortConfig d;
  uint32_t mac_high = (c.mac[0] << 8) | c.mac[1];
  uint32_t mac_low = (static_cast<uint32_t>(c.mac[2]) << 24) | (c.mac[3] << 16) | (c.mac[4] << 8) | c.mac[5];
  reg_write_async(reg::port(port, reg::kPortMacLo), mac_low);
  reg_write_async(reg::port(port, reg::kPortMacHi), mac_high);
  reg_write_async(reg::port(port, reg::kPortIp), c.ip);
  reg_write_async(reg::port(port, reg::kPortQpnHigh), c.qpn_high);
  if (c.udp_port != d.udp_port) reg_write_async(reg::port(port, reg::kPortUdp), c.udp_port);
  if (c.timeout_us != d.timeout_us) reg_write_async(reg::port(port, reg::kPortTimeout), c.timeout_us);
  if (c.max_retry != d.max_retry) reg_write_async(reg::port(port, reg::kPortMaxRetry), c.max_retry);
  if (c.silence_us != d.silence_us) reg_write_async(reg::port(port, reg::kPortSilence), c.silence_us);
  reg_write_async(reg::port(port, reg::kPortCtrl), 1);

  phys[port]->checker = std::make_unique<rtx::SenderChecker>(port, c, checker_options);
  phys[port]->peer = std::make_unique<rtx::Receiver>(c, peer_options);
}

void Bench::configure_qp(int port, int qp, uint32_t rate, uint32_t depth) {
  const rtx::QpTemplate& t = templates[port][qp];
  uint32_t mac_high = (t.dst_mac[0] << 8) | t.dst_mac[1];
  uint32_t mac_low = (static_cast<uint32_t>(t.dst_mac[2]) << 24) | (t.dst_mac[3] << 16) | (t.dst_mac[4] << 8) | t.dst_mac[5];
  qp_write(port, 2, qp, 0, mac_low);
  qp_write(port, 2, qp, 1, mac_high);
  qp_write(port, 2, qp, 2, t.dst_ip);
  qp_write(port, 2, qp, 3, t.src_udp);
  qp_write(port, 2, qp, 4, t.dst_qpn);
  qp_write(port, 1, qp, 0, rate);
  qp_write(port, 1, qp, 1, depth);
  if (phys[port]->checker) phys[port]->checker->set_template(qp, t);
}

void Bench::open_qp(int port, int qp, uint32_t start_psn, int window) {
  HostSide& h = *hosts[port / 2];
  LinkFrame f;
  f.type = 0x02;
  f.port = port;
  f.qp = qp;
  f.code = rtx::kCmdOpen;
  f.offset = start_psn & rtx::kPsnMask;
  f.argument = static_cast<uint32_t>(window) & 0xFF;
  h.send(f);
  HostPort& p = h.ports[port & 1];
  p.open[qp] = true;
  p.wr_credit[qp] = rtx::kWorkRequestsPerQp;
  p.start_psn[qp] = start_psn & rtx::kPsnMask;
  p.granted[qp] = 0;
  if (phys[port]->checker) phys[port]->checker->open_qp(now_ns(), qp, start_psn, window);
  if (phys[port]->peer) phys[port]->peer->open_qp(qp, start_psn, templates[port][qp].dst_qpn);
}

bool Bench::post(int port, int qp, uint16_t msg, uint32_t length) {
  HostSide& h = *hosts[port / 2];
  HostPort& p = h.ports[port & 1];
  if (p.wr_credit[qp] <= 0) return false;
  p.wr_credit[qp]--;
  LinkFrame f;
  f.type = 0x01;
  f.port = port;
  f.qp = qp;
  f.msg = msg;
  f.argument = length;
  h.send(f);
  p.messages[{qp, msg}] = {length, 0};
  p.posted[qp]++;
  if (phys[port]->checker) phys[port]->checker->post_work_request(now_ns(), qp, msg, length);
  return true;
}

void Bench::give_rx_credit(int port, uint32_t frames) {
  LinkFrame credit;
  credit.type = 0x04;
  credit.port = port;
  credit.argument = frames;
  hosts[port / 2]->send(credit);
}

void Bench::reset_qp(int port, int qp) {
  HostSide& h = *hosts[port / 2];
  LinkFrame f;
  f.type = 0x02;
  f.port = port;
  f.qp = qp;
  f.code = rtx::kCmdReset;
  h.send(f);
  HostPort& p = h.ports[port & 1];
  p.open[qp] = false;
  p.wr_credit[qp] = 0;
  if (phys[port]->checker) phys[port]->checker->reset_qp(now_ns(), qp);
}

// RESET answers with QP_CLOSED, whose argument is the next PSN
uint32_t Bench::close_qp(int port, int qp) {
  size_t before = count_events(port, qp, rtx::kEventQpClosed);
  reset_qp(port, qp);
  run_until([&] { return count_events(port, qp, rtx::kEventQpClosed) > before; }, 100000,
            "QP_CLOSED for port " + std::to_string(port) + " QP " + std::to_string(qp));

  // every completion of the old QP comes ahead of QP_CLOSED
  HostPort& p = hosts[port / 2]->ports[port & 1];
  p.posted[qp] = 0;
  p.completed[qp] = 0;
  std::vector<HostCompletion> kept;
  for (auto& c : p.completions)
    if (c.qp != qp) kept.push_back(c);
  p.completions.swap(kept);
  for (auto it = hosts[port / 2]->events.rbegin(); it != hosts[port / 2]->events.rend(); ++it)
    if (it->port == port && it->qp == qp && it->code == rtx::kEventQpClosed) return it->argument;
  return 0;
}

uint32_t Bench::psn_after_core_reset(int port, int qp) const {
  const HostPort& p = hosts[port / 2]->ports[port & 1];
  return (p.start_psn[qp] + p.granted[qp]) & rtx::kPsnMask;
}

// After a board reset the slice knows nothing, so the host side and the
// scoreboards start again too.
void Bench::forget_slice_state() {
  for (int s = 0; s < 2; s++) {
    HostSide& h = *hosts[s];
    h.drop_queued();
    for (auto& p : h.ports) {
      p.wr_credit.fill(0);
      p.open.fill(false);
      p.completed.fill(0);
      p.posted.fill(0);
      p.completions.clear();
      p.messages.clear();
    }
  }
  for (auto& p : phys) {
    p->checker.reset();
    p->peer.reset();
  }
}

size_t Bench::count_events(int port, int qp, uint8_t code) const {
  size_t n = 0;
  for (auto& e : hosts[port / 2]->events)
    if (e.port == port && (qp < 0 || e.qp == qp) && e.code == code) n++;
  return n;
}

void Bench::hold_domain_reset(uint32_t bits, uint64_t hold_ns) {
  reg_write(reg::kDomainReset, bits);
  run_for(hold_ns);
  reg_write(reg::kDomainReset, 0);
}

bool Bench::drain(uint64_t timeout) {
  return run_until(
      [&] {
        for (int n = 0; n < 4; n++) {
          const HostPort& p = hosts[n / 2]->ports[n & 1];
          for (int q = 0; q < rtx::kQps; q++)
            if (p.completed[q] < p.posted[q]) return false;
        }
        return true;
      },
      timeout, "completion of every posted message");
}

void Bench::check_clean() {
  // the scoreboard applies an acknowledgment only once it is older than its
  // latency allowance, and it runs one maximum frame behind
  run_for(checker_options.ack_latency_ns + kFrameLagNs + 2000);
  uint64_t applied_until = now_ns() - kFrameLagNs;
  for (int n = 0; n < 4 && !failed(); n++) {
    if (!phys[n]->checker) continue;
    std::string violation = phys[n]->checker->advance(applied_until);
    if (!violation.empty()) fail("port " + std::to_string(n) + ": " + violation);
  }
  applied_until -= checker_options.ack_latency_ns;
  for (int n = 0; n < 4 && !failed(); n++) {
    const HostPort& p = hosts[n / 2]->ports[n & 1];
    for (int q = 0; q < rtx::kQps; q++) {
      if (p.completed[q] > p.posted[q])
        fail("port " + std::to_string(n) + " QP " + std::to_string(q) + ": more completions than messages");
    }

    // a completion the host got is caused by an acknowledgment that came earlier
    std::array<uint64_t, rtx::kQps> told{};
    for (auto& c : p.completions)
      if (c.t_ns <= applied_until) told[c.qp] += c.count;
    for (int q = 0; q < rtx::kQps; q++) {
      if (phys[n]->checker && phys[n]->checker->completed(q) < told[q])
        fail("port " + std::to_string(n) + " QP " + std::to_string(q) + ": host told of " + std::to_string(told[q]) +
             " completions, the scoreboard saw " + std::to_string(phys[n]->checker->completed(q)));
    }
  }
}

void Bench::boot(const std::function<void()>& configure) {
  top->rst_n = 0;
  run_for(2000);
  top->rst_n = 1;
  run_until([&] { return resets[0].count > 0 && !resets[0].asserted; }, 200000, "core reset release");
  mdio_check_from_ns = now_ns() + 150000;

  uint32_t id = reg_read(reg::kId);
  expect(id == 0x52545831, "ID register reads " + std::to_string(id));
  for (int n = 0; n < 4; n++) configure_port(n);
  if (configure) configure();

  run_until([&] { return hosts[0]->up() && hosts[1]->up(); }, 400000, "host link training");
  if (verbose) note("host link up");
  run_until([&] { return sdram_ready_ns[0] && sdram_ready_ns[1]; }, 400000, "SDRAM initialization");
  if (verbose) note("SDRAM ready");
  for (int n = 0; n < 4; n++) {
    uint32_t credit = hosts[n / 2]->ports[n & 1].initial_rx_credit;
    if (credit) give_rx_credit(n, credit);
  }
  run_until([&] { return !spi.busy(); }, 12000000, "end of configuration");
  if (verbose) note("configuration written");
}

// DPI SIDE
void Bench::domain_reset(int domain, int value) {
  DomainReset& r = resets[static_cast<size_t>(domain)];
  bool asserted = domain == 4 ? value != 3 : value != 0;
  if (asserted && !r.asserted) r.count++;
  r.asserted = asserted;
  r.value = value;
  r.since_ns = now_ns();
  if (verbose) printf("%10.3f us  domain %d reset value %d\n", now_ns() / 1000.0, domain, value);
  if (domain == 0 && asserted) mdio_check_from_ns = 0;
}

void Bench::sdram_event(int side, int kind) {
  if (kind == 0) sdram_ready_ns[static_cast<size_t>(side)] = now_ns();
  else refreshes[static_cast<size_t>(side)]++;
}

void Bench::mdio_access(int phy, int, bool write, uint32_t) {
  if (write) mdio_writes++;
  else {
    mdio_polls++;
    mdio_last_poll_ns[static_cast<size_t>(phy)] = now_ns();
  }
}

}  // namespace tb

using tb::bench;

// DPI EXPORTS
void tb_fail(const char* message) { bench->fail(message); }
double tb_ref_period() { return bench->ref_period_ns; }
long long tb_ram_fill_seed() { return static_cast<long long>(bench->ram_fill_seed); }
int tb_ram_random() { return static_cast<int>(bench->ram_random()); }
void tb_domain_reset(int domain, int value) { bench->domain_reset(domain, value); }

void tb_phy_tx_byte(int port, int value, int error) { bench->phys[port]->tx_byte(value, error != 0); }
void tb_phy_tx_end(int port) { bench->phys[port]->tx_end(); }
int tb_phy_rx_start(int port) { return bench->phys[port]->rx_start(); }
int tb_phy_rx_byte(int port, int index) { return bench->phys[port]->rx_byte(index); }
void tb_phy_rx_end(int port) { bench->phys[port]->rx_end(); }
int tb_phy_rx_control(int port) {
  auto& p = *bench->phys[port];
  return (p.link_status ? 1 : 0) | (p.rx_clock_running ? 2 : 0);
}
double tb_phy_rx_period(int port) { return 8.0 / (1.0 + bench->phys[port]->ppm * 1e-6); }
double tb_phy_rx_clock_delay(int port) { return bench->phys[port]->clock_delay_ns; }
int tb_phy_link(int port) { return bench->phys[port]->phy_link ? 1 : 0; }
void tb_mdio_access(int phy, int address, int write, int data) {
  bench->mdio_access(phy, address, write != 0, static_cast<uint32_t>(data));
}
void tb_sdram_event(int side, int kind) { bench->sdram_event(side, kind); }

long long tb_link_column(int side) { return static_cast<long long>(bench->hosts[side]->next_column()); }
void tb_link_receive(int side, int bits) { bench->hosts[side]->receive_bits(bits); }
double tb_link_period(int side) { return bench->hosts[side]->period_ns; }
double tb_link_skew(int side, int lane) { return bench->hosts[side]->skew_ns[lane]; }
int tb_link_clock_run(int side) { return bench->hosts[side]->clock_running ? 1 : 0; }

// MAIN
int main(int argc, char** argv) {
  std::string name;
  for (int i = 1; i < argc; i++)
    if (strncmp(argv[i], "+test=", 6) == 0) name = argv[i] + 6;

  if (name.empty() || name == "list") {
    for (auto& t : tb::test_registry()) printf("%s\n", t.name.c_str());
    return name.empty() ? 2 : 0;
  }

  const tb::TestEntry* entry = nullptr;
  for (auto& t : tb::test_registry())
    if (t.name == name) entry = &t;
  if (!entry) {
    printf("FAIL %s: no such test\n", name.c_str());
    return 1;
  }

  auto wall_start = std::chrono::steady_clock::now();
  int status;
  {
    tb::Bench b(argc, argv);
    b.test_name = name;
    b.timeout_ns = entry->limit_us * 1000;
    entry->run(b);
    if (!b.failed()) b.check_clean();
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    if (b.failed()) {
      printf("FAIL %s: %s\n", name.c_str(), b.failure().c_str());
      if (b.verbose) b.dump();
      status = 1;
    } else {
      printf("PASS %s (%.1f us simulated, %.0f s)\n", name.c_str(), b.now_ns() / 1000.0, wall);
      status = 0;
    }
#if VM_COVERAGE
    const char* coverage = getenv("TB_COVERAGE_FILE");
    b.context->coveragep()->write(coverage ? coverage : "coverage.dat");
#endif
  }
  return status;
}
