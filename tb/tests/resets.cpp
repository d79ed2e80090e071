#include "traffic.hpp"

#include "Vtb_top.h"
#if __has_include("Vtb_top___024root.h")
#include "Vtb_top___024root.h"
#endif
#if __has_include("Vtb_top_frame_builder.h")
#include "Vtb_top_frame_builder.h"
#endif
#if __has_include("Vtb_top_port_tx_mac.h")
#include "Vtb_top_port_tx_mac.h"
#endif
#if __has_include("Vtb_top_retention_side.h")
#include "Vtb_top_retention_side.h"
#endif
#if __has_include("Vtb_top_retention_pool.h")
#include "Vtb_top_retention_pool.h"
#endif
#if __has_include("Vtb_top_link_lane_rx.h")
#include "Vtb_top_link_lane_rx.h"
#endif

#include <functional>

namespace tb {
namespace {

// SIGNALS INSIDE THE SLICE
// Verilator names a signal after its place in the hierarchy, and a unit
// that it inlines has no class of its own. Each probe resolves at compile
// time to the signal's address, or to null when the signal is not in this
// build, so a renamed signal fails the tests that need it rather than the
// build of every test.
#define SIGNAL(name, path)                                                       \
  template <typename R>                                                          \
  auto name(R* r, int) -> decltype((void)(path), static_cast<const void*>(nullptr)) { \
    return &(path);                                                              \
  }                                                                              \
  template <typename R>                                                          \
  const void* name(R*, long) { return nullptr; }

#define DUT(name) r->tb_top__DOT__dut__DOT__##name
#define TX_MAC(n) r->__PVT__tb_top__DOT__dut__DOT__g_port__BRA__##n##__KET____DOT__u_port_tx_mac
#define BUILDER(n) r->__PVT__tb_top__DOT__dut__DOT__g_port__BRA__##n##__KET____DOT__u_frame_builder
#define RETENTION(side) r->__PVT__tb_top__DOT__dut__DOT__u_retention_##side
#define LINK_SIDE(name) r->tb_top__DOT__dut__DOT__u_host_link__DOT__g_side__BRA__1__KET____DOT__u_side__DOT__##name
#define RIGHT_LANE(n) r->__PVT__tb_top__DOT__dut__DOT__u_host_link__DOT__g_side__BRA__1__KET____DOT__u_side__DOT__g_rx_lane__BRA__##n##__KET____DOT__u_lane

SIGNAL(core_clk_signal, DUT(core_clk))
SIGNAL(tx_clk_signal, DUT(tx_clk))
SIGNAL(sdram_clk_signal, DUT(sdram_clk))

// The builder's output stage holds {data, keep, sop, eop} in one cell
// output, and the MAC's ready is rebuilt from the two registers it comes
// from, because the port copies of both are not kept up to date.
#define TX_PORT_SIGNALS(n)                                                        \
  SIGNAL(tx_valid_##n, BUILDER(n)->tx_valid)                                      \
  SIGNAL(tx_beat_##n, BUILDER(n)->__Vcellout__u_tx_output__out_data)              \
  SIGNAL(tx_ready_seen_##n, TX_MAC(n)->__PVT__fifo_ready_seen)                    \
  SIGNAL(tx_queued_##n, TX_MAC(n)->__PVT__queued)                                 \
  SIGNAL(tx_word_valid_##n, TX_MAC(n)->__PVT__tx_word_valid)
TX_PORT_SIGNALS(0)
TX_PORT_SIGNALS(1)
TX_PORT_SIGNALS(2)
TX_PORT_SIGNALS(3)

// The SDRAM command is read from the pad registers, and rwr_space_ok from
// the pool that drives it.
#define RETENTION_SIGNALS(side)                                                 \
  SIGNAL(sd_cke_##side, RETENTION(side)->__PVT__u_io__DOT__cke_q)               \
  SIGNAL(sd_cs_n_##side, RETENTION(side)->__PVT__u_io__DOT__cs_n_q)             \
  SIGNAL(sd_ras_n_##side, RETENTION(side)->__PVT__u_io__DOT__ras_n_q)           \
  SIGNAL(sd_cas_n_##side, RETENTION(side)->__PVT__u_io__DOT__cas_n_q)           \
  SIGNAL(sd_we_n_##side, RETENTION(side)->__PVT__u_io__DOT__we_n_q)             \
  SIGNAL(space_ok_0_##side, RETENTION(side)->__PVT__g_pool__BRA__0__KET____DOT__u_pool->__PVT__rwr_space_ok) \
  SIGNAL(space_ok_1_##side, RETENTION(side)->__PVT__g_pool__BRA__1__KET____DOT__u_pool->__PVT__rwr_space_ok)
RETENTION_SIGNALS(l)
RETENTION_SIGNALS(r)

// The right link side's clock is the divider's register and its reset the
// last stage of the reset synchronizer.
SIGNAL(right_link_clk, LINK_SIDE(u_clocking__DOT__u_clkdiv__DOT__divided))
SIGNAL(right_link_rst_chain, LINK_SIDE(u_clocking__DOT__u_link_rst__DOT__chain))
SIGNAL(right_ddr_rst, LINK_SIDE(ddr_rst))
#define LANE_SIGNALS(n)                                         \
  SIGNAL(lane_avail_##n, RIGHT_LANE(n)->__PVT__avail)           \
  SIGNAL(lane_window_##n, RIGHT_LANE(n)->__PVT__window)         \
  SIGNAL(lane_q_##n, RIGHT_LANE(n)->__PVT__u_iddr__DOT__q)
LANE_SIGNALS(0)
LANE_SIGNALS(1)
LANE_SIGNALS(2)
LANE_SIGNALS(3)
LANE_SIGNALS(4)

template <typename T = uint8_t>
T value(const void* signal) { return *static_cast<const T*>(signal); }

// Fails the test when a probe found nothing in this build.
bool present(Bench& b, std::initializer_list<std::pair<const char*, const void*>> signals) {
  for (auto& s : signals)
    if (!s.second) {
      b.fail(std::string("signal ") + s.first + " is not in this build of the testbench");
      return false;
    }
  return true;
}

// Steps until every clock of the list has had its first rising edge. Each
// sample() runs in every time slot before its clock's edge, so it last
// reads what the flops of that edge take.
struct FirstEdge {
  const void* clock;
  std::function<void()> sample;
  uint64_t at_ns = 0;
  bool seen = false;
  uint8_t last = 0;
};

bool first_edges(Bench& b, std::vector<FirstEdge>& edges) {
  for (auto& e : edges) {
    e.last = value(e.clock);
    e.sample();
  }
  return b.run_until([&] {
    bool all = true;
    for (auto& e : edges) {
      if (e.seen) continue;
      uint8_t now = value(e.clock);
      if (!e.last && now) {
        e.seen = true;
        e.at_ns = b.now_ns();
      } else {
        e.sample();
      }
      e.last = now;
      all = all && e.seen;
    }
    return all;
  }, 2000, "first clock edges after the release");
}

// Calls at_edge() at every rising edge of a clock with what sample() read
// just before it, until at_edge() returns true.
bool each_edge(Bench& b, const void* clock, const std::function<void()>& sample,
               const std::function<bool()>& at_edge, uint64_t limit_ns, const std::string& what) {
  uint8_t last = value(clock);
  sample();
  return b.run_until([&] {
    uint8_t now = value(clock);
    bool rose = !last && now;
    last = now;
    if (rose && at_edge()) return true;
    sample();
    return false;
  }, limit_ns, what);
}

std::string ns_text(uint64_t ns) { return std::to_string(ns) + " ns"; }

// Traffic on every port, long enough to be in mid-flight at the reset.
void start_traffic(Bench& b, Traffic& traffic) {
  for (int n = 0; n < 4; n++) traffic.add(n, 16 + n, 0x4000 * n + 9);
  traffic.lengths = {1024, 5000, 300, 2048};
  traffic.messages_per_qp = 6;
  b.boot([&] { traffic.configure(); });
  traffic.open();
  traffic.pump();
  b.run_for(40000);
}

// Runs with every flow's work-request entries kept busy.
void pump_for(Bench& b, Traffic& traffic, uint64_t ns) {
  for (uint64_t t = 0; t < ns && !b.failed(); t += 500) {
    traffic.pump();
    b.run_for(500);
  }
}

uint64_t frames_of(Bench& b, int port) { return b.phys[static_cast<size_t>(port)]->frames_out; }

// RESET OF ONE RECEIVE DOMAIN
// Port 1's receive domain is held in reset, and the first frame after the
// release starts in the first RXC cycle out of reset.
RegisterTest reset_rx("reset_rx", 3000, [](Bench& b) {
  Traffic traffic(b, 41);
  start_traffic(b, traffic);

  uint32_t keepalives_before = b.rx_count(1, 4);
  b.reg_write(reg::kDomainReset, 0x2);
  b.run_for(3000);
  uint64_t others = frames_of(b, 0) + frames_of(b, 2) + frames_of(b, 3);
  b.reg_write(reg::kDomainReset, 0);
  b.run_until([&] { return !b.resets[3].asserted; }, 10000, "receive reset release");

  WireFrame first;
  first.bytes = rtx::build_keepalive_frame(b.config[1]);
  first.start_ns = b.now_ns();
  b.phys[1]->inject(first);
  b.run_for(2000);
  b.expect(frames_of(b, 0) + frames_of(b, 2) + frames_of(b, 3) > others, "other ports stalled during port 1's receive reset");

  traffic.run(2000000);
  b.expect(b.rx_count(1, 4) > keepalives_before, "keepalive in the first cycle after the receive reset was lost");
});

// RESET OF THE TRANSMIT DOMAIN
// Frames cut or flushed by the reset count as losses. The scoreboard cannot
// tell a flushed frame from a skipped PSN, so from the reset on each frame
// is checked alone against the frame its header describes, and every
// message must still complete.
// The builders hold their beat on offer through the reset, so an offer
// stands in the first core cycle after the release. Each offered beat must
// be taken there, or held unchanged until it is taken. Its frame may go out
// whole or be dropped with the cut frame, and the port's next frame must
// then be the next whole frame on its wire.
struct TxProbe { const void *valid, *beat, *ready_seen, *queued, *word_valid; };

template <typename R>
std::array<TxProbe, 4> tx_probes(R* r) {
  return {{{tx_valid_0(r, 0), tx_beat_0(r, 0), tx_ready_seen_0(r, 0), tx_queued_0(r, 0), tx_word_valid_0(r, 0)},
           {tx_valid_1(r, 0), tx_beat_1(r, 0), tx_ready_seen_1(r, 0), tx_queued_1(r, 0), tx_word_valid_1(r, 0)},
           {tx_valid_2(r, 0), tx_beat_2(r, 0), tx_ready_seen_2(r, 0), tx_queued_2(r, 0), tx_word_valid_2(r, 0)},
           {tx_valid_3(r, 0), tx_beat_3(r, 0), tx_ready_seen_3(r, 0), tx_queued_3(r, 0), tx_word_valid_3(r, 0)}}};
}

struct TxBeat { uint8_t valid = 0, ready = 0, sop = 0, eop = 0, keep = 0; uint64_t data = 0; };

// The output stage's 74 bits, eop in bit 0, sop in bit 1, keep in bits 9:2
// and data in bits 73:10.
TxBeat tx_beat(const TxProbe& p) {
  const uint32_t* word = static_cast<const uint32_t*>(p.beat);
  uint64_t low = word[0] | static_cast<uint64_t>(word[1]) << 32;
  uint64_t high = word[2] & 0x3FF;
  TxBeat beat;
  beat.valid = value(p.valid);
  beat.ready = value(p.ready_seen) && value(p.queued) != 2;
  beat.eop = low & 1;
  beat.sop = low >> 1 & 1;
  beat.keep = static_cast<uint8_t>(low >> 2);
  beat.data = low >> 10 | high << 54;
  return beat;
}

// One transmit reset, with the offers of the first core cycle after its
// release followed to the wire.
void transmit_reset(Bench& b, Traffic& traffic, const std::array<TxProbe, 4>& tx, const void* core_clk, const void* tx_clk) {
  for (auto& p : b.phys) {
    p->tolerate_until_ns = b.now_ns() + 30000;
    p->checker.reset();
  }
  b.hold_domain_reset(0x10, 2000);
  b.run_until([&] { return !b.resets[1].asserted; }, 10000, "transmit reset release");
  uint64_t release_ns = b.now_ns();
  std::array<size_t, 4> sent_before{};
  std::array<uint64_t, 4> cut_before{};
  for (int n = 0; n < 4; n++) {
    sent_before[n] = b.phys[n]->sent.size();
    cut_before[n] = b.phys[n]->cut_frames;
  }

  // FIRST CYCLES
  std::array<TxBeat, 4> now{}, first{};
  std::array<uint8_t, 4> stale{};
  auto sample = [&] {
    for (int n = 0; n < 4; n++) now[n] = tx_beat(tx[n]);
  };
  std::vector<FirstEdge> edges{{tx_clk, [&] { for (int n = 0; n < 4; n++) stale[n] = value(tx[n].word_valid); }},
                               {core_clk, [&] { sample(); first = now; }}};
  if (!first_edges(b, edges)) return;
  b.note("transmit reset released at " + ns_text(release_ns) + ", first tx_clk edge after it at +" +
         ns_text(edges[0].at_ns - release_ns) + ", first core edge at +" + ns_text(edges[1].at_ns - release_ns));
  bool offered = false;
  for (int n = 0; n < 4; n++) {
    b.expect(!stale[n], "port " + std::to_string(n) + ": a word from before the transmit reset offered in its first cycle");
    b.note("port " + std::to_string(n) + " in the first core cycle: " +
           (!first[n].valid ? std::string("nothing offered")
                            : std::string(first[n].sop ? "frame start" : "rest of a cut frame") + " offered, " +
                                  (first[n].ready ? "taken" : "held by tx_ready low")));
    offered = offered || first[n].valid;
  }
  b.expect(offered, "no port had a beat on offer in the first core cycle after the transmit reset");

  // OFFERED BEATS
  // The rest of a cut frame is skipped to its end and the port's next
  // frame is collected. An offered frame start is collected at once.
  enum class Follow { None, Skip, Take, Done };
  std::array<Follow, 4> follow{};
  std::array<std::vector<uint8_t>, 4> frames;
  std::array<bool, 4> held{};
  for (int n = 0; n < 4; n++) {
    follow[n] = !first[n].valid ? Follow::None : first[n].sop ? Follow::Take : Follow::Skip;
    held[n] = first[n].valid;
  }
  bool held_changed = false;
  auto at_edge = [&](const std::array<TxBeat, 4>& beats) {
    bool all = true;
    for (int n = 0; n < 4; n++) {
      const TxBeat& beat = beats[n];
      if (held[n]) {
        if (!beat.valid || beat.data != first[n].data || beat.sop != first[n].sop) held_changed = true;
        if (beat.valid && beat.ready) held[n] = false;
      }
      if (beat.valid && beat.ready) {
        if (follow[n] == Follow::Skip) {
          if (beat.eop) follow[n] = Follow::Take;
        } else if (follow[n] == Follow::Take) {
          for (int i = 0; i < 8; i++)
            if (beat.keep >> i & 1) frames[n].push_back(static_cast<uint8_t>(beat.data >> (8 * i)));
          if (beat.eop) follow[n] = Follow::Done;
        }
      }
      all = all && (follow[n] == Follow::None || follow[n] == Follow::Done);
    }
    return all || held_changed;
  };
  int cycles = 0;
  if (!at_edge(first))
    each_edge(b, core_clk, sample, [&] {
      if (++cycles % 100 == 0) traffic.pump();
      return at_edge(now);
    }, 200000, "end of the frames offered in the first cycle");
  b.expect(!held_changed, "a beat held in the first core cycle after the transmit reset changed before it was taken");

  // A cut frame whose beats had not yet crossed can still go out whole, so
  // it may stand ahead of the followed frame, but nothing else may.
  b.run_until([&] {
    for (int n = 0; n < 4; n++)
      if (follow[n] == Follow::Done && b.phys[n]->sent.size() < sent_before[n] + (first[n].sop ? 1 : 2)) return false;
    return true;
  }, 200000, "the followed frames on the wire");
  traffic.pump();
  for (int n = 0; n < 4 && !b.failed(); n++) {
    if (follow[n] != Follow::Done) continue;
    rtx::DataHeader header;
    std::string error;
    std::vector<rtx::QpTemplate> templates(b.templates[n].begin(), b.templates[n].end());
    bool parsed = rtx::parse_data_frame(b.config[n], templates, frames[n], &header, &error);
    b.expect(parsed, "port " + std::to_string(n) + ": the frame taken after the transmit reset does not parse: " + error);
    auto same = [&](const SentRecord& out) {
      return out.bytes == frames[n].size() && out.header.qp == header.qp && out.header.psn == header.psn &&
             out.header.resend == header.resend;
    };
    const auto& sent = b.phys[n]->sent;
    size_t at = same(sent[sent_before[n]]) ? 0 : (!first[n].sop && same(sent[sent_before[n] + 1])) ? 1 : 2;
    b.note("port " + std::to_string(n) + ": " + (first[n].sop ? "offered" : "next") + " frame, QP " +
           std::to_string(header.qp) + " PSN " + std::to_string(header.psn) + ", " + std::to_string(frames[n].size()) +
           " bytes, " + (at == 2 ? "not found" : at == 0 ? "first" : "second, behind the cut frame sent whole,") +
           " on the wire at +" + ns_text(sent[sent_before[n] + (at == 2 ? 0 : at)].start_ns - release_ns));
    b.expect(at != 2, "port " + std::to_string(n) + ": the frame taken after the transmit reset is not the next whole frame on the wire");
  }

  // The cut frame ended on the wire during the reset, so every frame after
  // the release must be whole.
  for (int n = 0; n < 4; n++)
    b.expect(b.phys[n]->cut_frames == cut_before[n],
             "port " + std::to_string(n) + ": a broken frame went out after the transmit reset was released");
}

RegisterTest reset_tx("reset_tx", 4000, [](Bench& b) {
  auto* r = b.top->rootp;
  auto tx = tx_probes(r);
  const void* core_clk = core_clk_signal(r, 0);
  const void* tx_clk = tx_clk_signal(r, 0);
  if (!present(b, {{"core_clk", core_clk}, {"tx_clk", tx_clk}})) return;
  for (auto& p : tx)
    if (!present(b, {{"frame_builder.tx_valid", p.valid}, {"frame_builder output stage", p.beat},
                     {"port_tx_mac.fifo_ready_seen", p.ready_seen}, {"port_tx_mac.queued", p.queued},
                     {"port_tx_mac.tx_word_valid", p.word_valid}}))
      return;

  Traffic traffic(b, 43);
  for (int n = 0; n < 4; n++) traffic.add(n, 16 + n, 0x4000 * n + 9);
  traffic.lengths = {64, 1, 300, 16, 1024, 40};
  traffic.messages_per_qp = 60;
  b.boot([&] { traffic.configure(); });
  traffic.open();
  pump_for(b, traffic, 40000);

  // The probes must follow the live signals: on every port frames start,
  // end and move, and each frame's bytes make a frame that parses.
  std::array<int, 4> starts{}, ends{}, moved{}, parsed{};
  std::array<std::vector<uint8_t>, 4> bytes;
  std::array<TxBeat, 4> beat{};
  int cycles = 0;
  each_edge(b, core_clk, [&] { for (int n = 0; n < 4; n++) beat[n] = tx_beat(tx[n]); },
            [&] {
              for (int n = 0; n < 4; n++) {
                if (!beat[n].valid || !beat[n].ready) continue;
                moved[n]++;
                if (beat[n].sop) {
                  starts[n]++;
                  bytes[n].clear();
                }
                for (int i = 0; i < 8; i++)
                  if (beat[n].keep >> i & 1) bytes[n].push_back(static_cast<uint8_t>(beat[n].data >> (8 * i)));
                if (beat[n].eop) {
                  ends[n]++;
                  rtx::DataHeader header;
                  std::string error;
                  std::vector<rtx::QpTemplate> templates(b.templates[n].begin(), b.templates[n].end());
                  parsed[n] += rtx::parse_data_frame(b.config[n], templates, bytes[n], &header, &error);
                }
              }
              if (++cycles % 100 == 0) traffic.pump();
              return cycles == 3000;
            }, 100000, "3,000 core cycles");
  for (int n = 0; n < 4; n++) {
    b.note("port " + std::to_string(n) + " in 3,000 core cycles: " + std::to_string(moved[n]) + " beats, " +
           std::to_string(starts[n]) + " starts, " + std::to_string(ends[n]) + " ends, " + std::to_string(parsed[n]) +
           " frames that parse");
    b.expect(starts[n] > 0 && ends[n] > 0 && parsed[n] > 0,
             "port " + std::to_string(n) + ": the probes of the transmit stream do not follow the live signals");
  }

  transmit_reset(b, traffic, tx, core_clk, tx_clk);
  traffic.run(2500000);

  uint64_t cut = 0;
  for (auto& p : b.phys) cut += p->cut_frames;
  b.note("frames cut by the transmit reset: " + std::to_string(cut));
});

// RESET OF THE SDRAM DOMAIN
// Retention is lost on all four ports, so every open QP goes to ERROR with
// one RETENTION_LOST event per port. The host then resets and reopens its
// QPs and new messages must complete.
RegisterTest reset_sdram("reset_sdram", 4000, [](Bench& b) {
  auto* r = b.top->rootp;
  struct Side { const void *cke, *cs_n, *ras_n, *cas_n, *we_n, *space_ok[2]; };
  std::array<Side, 2> sides{{{sd_cke_l(r, 0), sd_cs_n_l(r, 0), sd_ras_n_l(r, 0), sd_cas_n_l(r, 0), sd_we_n_l(r, 0),
                              {space_ok_0_l(r, 0), space_ok_1_l(r, 0)}},
                             {sd_cke_r(r, 0), sd_cs_n_r(r, 0), sd_ras_n_r(r, 0), sd_cas_n_r(r, 0), sd_we_n_r(r, 0),
                              {space_ok_0_r(r, 0), space_ok_1_r(r, 0)}}}};
  const void* core_clk = core_clk_signal(r, 0);
  const void* sdram_clk = sdram_clk_signal(r, 0);
  if (!present(b, {{"core_clk", core_clk}, {"sdram_clk", sdram_clk}})) return;
  for (auto& d : sides)
    if (!present(b, {{"sdram_io.cke_q", d.cke}, {"sdram_io.cs_n_q", d.cs_n}, {"sdram_io.ras_n_q", d.ras_n},
                     {"sdram_io.cas_n_q", d.cas_n}, {"sdram_io.we_n_q", d.we_n}, {"retention_pool.rwr_space_ok", d.space_ok[0]},
                     {"retention_pool.rwr_space_ok", d.space_ok[1]}}))
      return;
  auto command = [&](const Side& d) {
    return value(d.cs_n) << 3 | value(d.ras_n) << 2 | value(d.cas_n) << 1 | value(d.we_n);
  };

  Traffic traffic(b, 47);
  start_traffic(b, traffic);

  // The probes must follow the live signals: both sides issue commands and
  // take new slots.
  std::array<int, 2> commands{}, space{};
  int cycles = 0;
  each_edge(b, sdram_clk, [] {}, [&] {
    for (int side = 0; side < 2; side++) {
      commands[side] += (command(sides[side]) & 8) == 0;
      space[side] += value(sides[side].space_ok[0]) + value(sides[side].space_ok[1]);
    }
    return ++cycles == 2000;
  }, 100000, "2,000 SDRAM cycles");
  for (int side = 0; side < 2; side++)
    b.expect(commands[side] > 0 && space[side] > 0, std::string(side ? "right" : "left") +
                                                         " SDRAM: the probes do not follow the live signals");

  for (auto& p : b.phys) p->tolerate_until_ns = b.now_ns() + 30000;
  b.hold_domain_reset(0x20, 2000);

  // FIRST CYCLES
  // In the first SDRAM cycles after the release the pads must carry a NOP
  // or an inhibit, and no pool may offer space for a new slot in the first
  // core cycle, since the SDRAM starts again from power-up.
  b.run_until([&] { return !b.resets[2].asserted; }, 10000, "SDRAM reset release");
  uint64_t release_ns = b.now_ns();
  std::array<std::array<uint8_t, 2>, 2> space_first{};
  std::vector<FirstEdge> edges{{sdram_clk, [] {}},
                               {core_clk, [&] {
                                  for (int side = 0; side < 2; side++)
                                    for (int p = 0; p < 2; p++) space_first[side][p] = value(sides[side].space_ok[p]);
                                }}};
  if (!first_edges(b, edges)) return;
  for (int cycle = 1; cycle <= 3 && !b.failed(); cycle++) {
    if (cycle > 1) {
      std::vector<FirstEdge> next{{sdram_clk, [] {}}};
      if (!first_edges(b, next)) return;
    }
    for (int side = 0; side < 2; side++) {
      int cmd = command(sides[side]);
      std::string name = side ? "right" : "left";
      b.note(name + " SDRAM, cycle " + std::to_string(cycle) + " after the reset released at " + ns_text(release_ns) +
             " (+" + ns_text(b.now_ns() - release_ns) + "): CKE " + std::to_string(value(sides[side].cke)) +
             ", CS# RAS# CAS# WE# " + std::to_string(cmd >> 3 & 1) + std::to_string(cmd >> 2 & 1) +
             std::to_string(cmd >> 1 & 1) + std::to_string(cmd & 1));
      b.expect((cmd & 8) || cmd == 0x7, name + " SDRAM: a command other than NOP in cycle " + std::to_string(cycle) +
                                              " after the SDRAM reset");
    }
  }
  b.note("first core edge after the SDRAM reset at +" + ns_text(edges[1].at_ns - release_ns));
  for (int side = 0; side < 2; side++)
    for (int p = 0; p < 2; p++)
      b.expect(!space_first[side][p], "port " + std::to_string(2 * side + p) +
                                          ": rwr_space_ok high in the first core cycle after the SDRAM reset");
  b.run_until([&] {
    for (int n = 0; n < 4; n++)
      if (!b.count_events(n, 16 + n, rtx::kEventQpError) || !b.count_events(n, -1, 0x06)) return false;
    return true;
  }, 200000, "RETENTION_LOST and QP_ERROR events on every port");
  for (int n = 0; n < 4 && !b.failed(); n++)
    b.expect(b.count_events(n, -1, 0x06) == 1, "port " + std::to_string(n) + " gave more than one RETENTION_LOST event");

  Traffic again(b, 48);
  for (int n = 0; n < 4; n++) {
    uint32_t next = b.close_qp(n, 16 + n);
    again.add(n, 16 + n, (next + 256) & rtx::kPsnMask);
  }
  again.lengths = {2000, 64};
  again.messages_per_qp = 3;
  again.first_message = 50;
  for (int n = 0; n < 4; n++) b.phys[n]->peer = std::make_unique<rtx::Receiver>(b.config[n], b.peer_options);
  again.open();
  again.run(2000000);
});

// RESET OF A HOST LINK SIDE
// The right side loses its forwarded clock and then gets a frame with a
// bad CRC. Each time it must retrain while the left side's ports run on.
RegisterTest reset_link("reset_link", 4000, [](Bench& b) {
  Traffic traffic(b, 53);
  start_traffic(b, traffic);

  auto* r = b.top->rootp;
  const void* link_clk = right_link_clk(r, 0);
  const void* link_rst = right_link_rst_chain(r, 0);
  const void* ddr_rst = right_ddr_rst(r, 0);
  struct Lane { const void *avail, *window, *q; };
  std::array<Lane, 5> lanes{{{lane_avail_0(r, 0), lane_window_0(r, 0), lane_q_0(r, 0)},
                             {lane_avail_1(r, 0), lane_window_1(r, 0), lane_q_1(r, 0)},
                             {lane_avail_2(r, 0), lane_window_2(r, 0), lane_q_2(r, 0)},
                             {lane_avail_3(r, 0), lane_window_3(r, 0), lane_q_3(r, 0)},
                             {lane_avail_4(r, 0), lane_window_4(r, 0), lane_q_4(r, 0)}}};
  if (!present(b, {{"link_clocking.u_clkdiv.divided", link_clk}, {"link_clocking.u_link_rst.chain", link_rst},
                   {"link_side.ddr_rst", ddr_rst}}))
    return;
  for (auto& l : lanes)
    if (!present(b, {{"link_lane_rx.avail", l.avail}, {"link_lane_rx.window", l.window}, {"link_lane_rx.u_iddr.q", l.q}}))
      return;
  auto released = [&] { return (value(link_rst) & 4) == 0; };

  // The probes must follow the live signals: the gearbox of every lane
  // takes bits on the link clock.
  std::array<int, 5> changes{};
  std::array<uint16_t, 5> last{};
  int cycles = 0;
  each_edge(b, link_clk, [] {}, [&] {
    for (int n = 0; n < 5; n++) {
      uint16_t now = value<uint16_t>(lanes[n].window);
      changes[n] += now != last[n];
      last[n] = now;
    }
    return ++cycles == 200;
  }, 100000, "200 link cycles");
  for (int n = 0; n < 5; n++)
    b.expect(changes[n] > 50 && released(), "right link lane " + std::to_string(n) + ": the probes do not follow the live signals");

  HostSide& right = *b.hosts[1];
  right.expect_retrain = true;
  int downs = b.resets[4].count;
  uint64_t left_before = frames_of(b, 0) + frames_of(b, 1);
  right.clock_running = false;
  b.run_until([&] { return b.resets[4].count > downs; }, 20000, "right side going down without its clock");
  b.expect(!released(), "the right link domain is not in reset without its clock");
  b.run_for(2000);
  right.clock_running = true;

  // FIRST CYCLE
  // The host's bits are on every lane in every cycle, so the four bits that
  // each lane's capture register offers in the first link cycle after the
  // release are the access. The gearbox must take them all: it holds no bit
  // before that edge and exactly those four after it.
  b.run_until(released, 20000, "right link reset release");
  uint64_t release_ns = b.now_ns();
  std::array<uint8_t, 5> avail_before{}, q_before{};
  std::vector<FirstEdge> edge{{link_clk, [&] {
    for (int n = 0; n < 5; n++) {
      avail_before[n] = value(lanes[n].avail);
      q_before[n] = value(lanes[n].q);
    }
  }}};
  if (!first_edges(b, edge)) return;
  std::string bits;
  for (int n = 0; n < 5; n++) {
    uint8_t q = q_before[n];
    uint8_t taken = static_cast<uint8_t>((q & 1) << 3 | (q & 2) << 1 | (q & 4) >> 1 | (q & 8) >> 3);
    uint8_t avail = value(lanes[n].avail);
    uint8_t window = value<uint16_t>(lanes[n].window) & 0xF;
    bits += " " + std::to_string(q >> 3 & 1) + std::to_string(q >> 2 & 1) + std::to_string(q >> 1 & 1) + std::to_string(q & 1);
    b.expect(avail_before[n] == 0 && avail == 4 && window == taken,
             "right link lane " + std::to_string(n) + ": the bits of the first link cycle after the reset were not taken whole");
  }
  b.note("right link reset released at " + ns_text(release_ns) + ", first link clock edge after it at +" +
         ns_text(edge[0].at_ns - release_ns) + ", DDR reset " + std::to_string(value(ddr_rst)) +
         ", bits taken by lanes 0 to 4 (q3 to q0):" + bits);
  b.run_until([&] { return right.up() && b.resets[4].value == 3; }, 1000000, "right side retrained");
  b.expect(frames_of(b, 0) + frames_of(b, 1) > left_before, "left ports stalled while the right side was down");

  downs = b.resets[4].count;
  right.corrupt_next_frame_crc = 1;
  LinkFrame credit;
  credit.type = 0x04;
  credit.port = 2;
  credit.argument = 1;
  right.send(credit);
  b.run_until([&] { return b.resets[4].count > downs; }, 20000, "right side going down on a bad frame CRC");
  b.run_until([&] { return right.up() && b.resets[4].value == 3; }, 1000000, "right side retrained after the CRC error");

  // events of the right side's ports may have been lost while it was down
  Traffic again(b, 54);
  for (int n = 2; n < 4; n++) {
    uint32_t next = b.close_qp(n, 16 + n);
    again.add(n, 16 + n, (next + 256) & rtx::kPsnMask);
  }
  again.lengths = {1500, 64};
  again.messages_per_qp = 3;
  again.first_message = 60;
  for (int n = 2; n < 4; n++) b.phys[n]->peer = std::make_unique<rtx::Receiver>(b.config[n], b.peer_options);
  again.open();
  again.run(2000000);
  traffic.flows.erase(traffic.flows.begin() + 2, traffic.flows.end());
  traffic.run(3000000);
});

// BOARD RESET
// Everything starts again. The first SPI access starts in the first core
// cycle after the core reset ends, and the slice must come back to service.
RegisterTest reset_core("reset_core", 5000, [](Bench& b) {
  Traffic traffic(b, 59);
  start_traffic(b, traffic);

  for (auto& h : b.hosts) h->expect_retrain = true;
  for (auto& p : b.phys) p->tolerate_until_ns = b.now_ns() + 50000;
  int releases = b.resets[0].count;
  b.board_reset(true);
  b.run_for(1000);
  b.forget_slice_state();
  b.board_reset(false);
  b.run_until([&] { return b.resets[0].count > releases && !b.resets[0].asserted; }, 200000, "core reset release");

  uint32_t id = b.reg_read(reg::kId);
  b.expect(id == 0x52545831, "ID read in the first cycle after the core reset gave " + std::to_string(id));

  Traffic again(b, 60);
  for (int n = 0; n < 4; n++) again.add(n, 16 + n, (b.psn_after_core_reset(n, 16 + n) + 256) & rtx::kPsnMask);
  again.lengths = {700, 1};
  again.messages_per_qp = 3;
  for (int n = 0; n < 4; n++) b.configure_port(n);
  again.configure();
  b.run_until([&] { return b.hosts[0]->up() && b.hosts[1]->up(); }, 1000000, "host link after the board reset");
  for (int n = 0; n < 4; n++) {
    LinkFrame credit;
    credit.type = 0x04;
    credit.port = n;
    credit.argument = 8;
    b.hosts[n / 2]->send(credit);
  }
  again.open();
  again.run(2500000);
});

}  // namespace
}  // namespace tb
