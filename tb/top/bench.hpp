#pragma once

#include <rtx/model.hpp>

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

class Vtb_top;
class VerilatedContext;

namespace tb {

constexpr uint64_t kFsPerNs = 1000000;
constexpr uint64_t kFrameLagNs = 10000;

// 8B/10B
struct Symbol {
  uint8_t value = 0;
  bool control = false;
  bool error = false;
};

class LaneEncoder {
 public:
  uint16_t encode(uint8_t value, bool control);
  void reset() { negative_ = true; }
 private:
  bool negative_ = true;
};

class LaneDecoder {
 public:
  Symbol decode(uint16_t code);
  void reset() { known_ = false; }
 private:
  bool known_ = false;
  bool negative_ = true;
};

constexpr uint8_t K28_3 = 0x7C, K28_5 = 0xBC, K27_7 = 0xFB, K29_7 = 0xFD;
constexpr uint8_t D10_2 = 0x4A, D5_2 = 0x45;

// HOST LINK, ONE SIDE
struct LinkFrame {
  uint8_t type = 0;
  int port = 0;
  int qp = 0;
  uint8_t code = 0;
  uint16_t msg = 0;
  uint32_t offset = 0;
  uint32_t argument = 0;
  std::vector<uint8_t> body;
};

std::vector<uint8_t> pack_link_frame(const LinkFrame& frame);

struct HostCompletion { uint64_t t_ns; int qp; uint32_t count; };
struct HostEventRecord { uint64_t t_ns; int port; int qp; uint8_t code; uint32_t argument; };
struct GrantRecord { uint64_t t_ns; int qp; uint16_t msg; uint32_t offset; uint32_t length; };

struct HostPort {
  std::array<int, rtx::kQps> wr_credit{};
  std::array<bool, rtx::kQps> open{};
  std::array<uint64_t, rtx::kQps> completed{};
  std::array<uint64_t, rtx::kQps> posted{};
  std::array<uint32_t, rtx::kQps> start_psn{};
  std::array<uint32_t, rtx::kQps> granted{};
  std::map<std::pair<int, uint16_t>, std::pair<uint32_t, uint32_t>> messages;   // (qp, msg) to (length, next offset)
  std::vector<HostCompletion> completions;
  std::vector<GrantRecord> grants;
  std::vector<std::vector<uint8_t>> received;
  uint64_t rx_credit_returned = 0;
  bool return_rx_credit = true;
  uint32_t initial_rx_credit = 8;
  int command_credit = 0;                    // command places returned and not yet spent
  uint64_t command_credit_frames = 0;
  std::deque<std::vector<uint8_t>> commands; // command frames waiting for credit
};

class HostSide {
 public:
  explicit HostSide(int side) : side_(side) {}

  // BIT LEVEL
  uint64_t next_column();
  void receive_bits(int bits);

  // FRAMES
  void send(const LinkFrame& frame);
  void service(uint64_t now_ns);
  bool up() const { return rx_up_ && tx_state_ == Tx::Up; }
  void drop_queued();
  bool idle() const {
    return queue_.empty() && current_.empty() && pending_payload_.empty() && ports[0].commands.empty() &&
           ports[1].commands.empty();
  }

  // TEST CONTROLS
  double period_ns = 10.0 / 3.0;
  std::array<double, 5> skew_ns{{0.25, 0.25, 0.25, 0.25, 0.25}};
  bool clock_running = true;
  uint64_t turnaround_ns = 5000;
  uint64_t hold_until_ns = 0;              // host sends nothing before then
  int corrupt_next_frame_crc = 0;
  int code_violations = 0;
  bool expect_retrain = false;

  std::array<HostPort, 2> ports;
  std::vector<HostEventRecord> events;
  std::function<void(const LinkFrame&)> on_frame;                  // every good frame from the slice, once taken
  std::function<void(const std::vector<uint8_t>&)> on_frame_out;  // header of each frame whose end column left
  uint64_t frames_in = 0, frames_out = 0, retrains = 0, rx_errors = 0, ups = 0, regrants = 0;
  uint64_t up_since_ns = 0;

 private:
  enum class Tx { Train1, Train2, Up };
  struct Pending { uint64_t due_ns; LinkFrame frame; };

  void lane_symbol(int lane, uint16_t code);
  void column_in(const std::array<Symbol, 5>& column);
  void frame_in(const std::vector<uint8_t>& bytes);
  void lose_alignment(const std::string& why);
  void came_up();
  void side_lost();
  bool start_frame();
  uint16_t encode(int lane, uint8_t value, bool control) { return encoders_[lane].encode(value, control); }

  int side_;
  uint64_t now_ns_ = 0;

  // transmit
  Tx tx_state_ = Tx::Train1;
  uint64_t column_count_ = 0;
  int train2_columns_ = 0;
  bool train_phase_ = false;
  bool in_frame_ = false;
  bool frame_ended_ = false;
  int command_turn_ = 0;
  std::vector<uint8_t> current_header_;
  std::deque<std::vector<uint8_t>> queue_;
  std::deque<uint8_t> current_;
  std::deque<Pending> pending_payload_;
  std::array<LaneEncoder, 5> encoders_;

  // receive
  std::array<uint32_t, 5> shift_{};
  std::array<int, 5> bit_count_{};
  std::array<bool, 5> lane_locked_{};
  std::array<int, 5> phase_{};
  std::array<LaneDecoder, 5> decoders_;
  std::array<std::deque<Symbol>, 5> lanes_;
  bool deskewed_ = false;
  bool rx_up_ = false;
  bool far_train2_ = false;
  bool regranting_ = false;
  int good_columns_ = 0;
  bool rx_in_frame_ = false;
  std::vector<uint8_t> rx_frame_;
};

// PHY AND PEER, ONE PORT
struct WireFrame {
  uint64_t start_ns = 0;
  std::vector<uint8_t> bytes;                // without preamble, with FCS
  int error_at = -1;                         // byte sent with RX_ER
  bool bad_preamble = false;
};

struct SentRecord { uint64_t start_ns; rtx::DataHeader header; size_t bytes; };

class PhyPort {
 public:
  explicit PhyPort(int port) : port_(port) {}

  void tx_byte(int value, bool error);
  void tx_end();
  int rx_start();
  int rx_byte(int index) const;
  void rx_end();
  void service(uint64_t now_ns);
  void inject(const WireFrame& frame) { rx_queue_.push_back(frame); }

  std::unique_ptr<rtx::Receiver> peer;
  std::unique_ptr<rtx::SenderChecker> checker;

  double ppm = 0.0;
  double clock_delay_ns = 2.0;
  bool rx_clock_running = true;
  bool link_status = true;
  bool phy_link = true;
  bool peer_silent = false;                  // peer sends nothing at all
  bool identify_frames = true;               // false when QPs share a template, so a frame names no QP
  uint64_t cable_ns = 50;
  uint64_t keepalive_every_ns = 0;           // keepalives from the bench itself, 0 for none
  uint64_t next_keepalive_ns = 0;

  std::vector<SentRecord> sent;
  uint64_t frames_out = 0, resends_out = 0, frames_in = 0;
  uint64_t tolerate_until_ns = 0;            // a reset may cut frames short until then
  uint64_t cut_frames = 0;
  uint64_t last_frame_end_ns = 0;
  uint64_t last_good_nibble_ns = 0;          // last RXD nibble of the last good frame toward the slice
  std::function<void(const SentRecord&)> on_sent;
  std::function<void(const std::vector<uint8_t>&)> on_received;   // every clean frame, at its last byte

 private:
  void deliver(std::vector<rtx::PeerFrame> frames);

  int port_;
  std::vector<uint8_t> tx_buffer_;
  uint64_t tx_start_ns_ = 0;
  bool tx_error_ = false;
  std::deque<WireFrame> rx_queue_;
  std::vector<int> rx_current_;
  WireFrame rx_frame_;
  bool rx_busy_ = false;
  uint64_t next_poll_ns_ = 0;
};

// SPI MASTER
class Spi {
 public:
  struct Transfer { bool write; uint16_t address; uint32_t data; std::function<void(uint32_t)> done; };
  void queue(const Transfer& transfer) { transfers_.push_back(transfer); }
  bool busy() const { return active_ || !transfers_.empty(); }
  void step(Vtb_top& top, uint64_t now_fs);
  double half_period_ns = 50.0;

 private:
  std::deque<Transfer> transfers_;
  bool active_ = false;
  int bit_ = 0;
  int bits_ = 56;
  bool sck_high_ = false;
  uint64_t next_fs_ = 0;
  uint64_t shift_out_ = 0;
  uint32_t shift_in_ = 0;
};

// BENCH
struct DomainReset { bool asserted = false; uint64_t since_ns = 0; int count = 0; int value = 0; };

class Bench {
 public:
  Bench(int argc, char** argv);
  ~Bench();

  // TIME
  uint64_t now_ns() const;
  uint64_t now_fs() const;
  void run_for(uint64_t ns);
  bool run_until(const std::function<bool()>& done, uint64_t timeout_ns, const std::string& what);

  // RESULT
  void fail(const std::string& message);
  void expect(bool condition, const std::string& message) { if (!condition) fail(message); }
  bool failed() const { return !failure_.empty(); }
  const std::string& failure() const { return failure_; }
  void note(const std::string& message);
  void dump() const;
  bool plusarg(const char* name) const;
  void board_reset(bool asserted);

  // BRING-UP
  void boot(const std::function<void()>& configure = nullptr);
  void configure_port(int port);
  void configure_qp(int port, int qp, uint32_t rate = 0, uint32_t depth = 0);
  void open_qp(int port, int qp, uint32_t start_psn, int window = rtx::kWindowMax);
  bool post(int port, int qp, uint16_t msg, uint32_t length);
  void give_rx_credit(int port, uint32_t frames);
  void reset_qp(int port, int qp);
  uint32_t close_qp(int port, int qp);
  uint32_t psn_after_core_reset(int port, int qp) const;
  bool drain(uint64_t timeout_ns);
  void check_clean();
  void forget_slice_state();

  // QUERIES
  size_t count_events(int port, int qp, uint8_t code) const;
  uint32_t count(int line) { return reg_read(static_cast<uint16_t>(0x1000 + 4 * line)); }
  uint32_t rx_count(int port, int bit) { return count(40 * port + 16 + bit); }
  int qp_state(int port, int qp) { return static_cast<int>(qp_read(port, 0, qp, 0) & 3); }
  void hold_domain_reset(uint32_t bits, uint64_t hold_ns);

  // REGISTERS
  uint32_t reg_read(uint16_t address);
  void reg_write(uint16_t address, uint32_t data);
  void reg_write_async(uint16_t address, uint32_t data);
  uint32_t qp_read(int port, int unit, int qp, int word);
  void qp_write(int port, int unit, int qp, int word, uint32_t data);

  // DPI SIDE
  void domain_reset(int domain, int value);
  void sdram_event(int side, int kind);
  void mdio_access(int phy, int reg, bool write, uint32_t data);

  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtb_top> top;
  std::array<std::unique_ptr<PhyPort>, 4> phys;
  std::array<std::unique_ptr<HostSide>, 2> hosts;
  Spi spi;

  std::array<rtx::PortConfig, 4> config;
  std::array<std::array<rtx::QpTemplate, rtx::kQps>, 4> templates;
  rtx::SenderChecker::Options checker_options;
  rtx::Receiver::Options peer_options;

  double ref_period_ns = 40.0;
  std::array<DomainReset, 8> resets;
  std::array<uint64_t, 2> sdram_ready_ns{};
  std::array<uint64_t, 2> refreshes{};
  std::array<uint64_t, 4> mdio_last_poll_ns{};
  uint64_t mdio_polls = 0;
  uint64_t mdio_writes = 0;
  uint64_t mdio_check_from_ns = 0;
  uint64_t timeout_ns = 0;
  uint64_t ram_fill_seed = 0;                // block RAMs start with arbitrary words, 0 for zeros
  std::mt19937_64 ram_random;
  void fill_block_rams(uint64_t seed) { ram_fill_seed = seed; ram_random.seed(seed); }
  std::string test_name;
  bool verbose = false;

 private:
  void step();
  void service();
  std::string failure_;
  uint64_t failure_ns_ = 0;
  uint64_t next_service_ns_ = 0;
};

extern Bench* bench;

// TESTS
using TestFunction = std::function<void(Bench&)>;
struct TestEntry { std::string name; TestFunction run; uint64_t limit_us; };
std::vector<TestEntry>& test_registry();
struct RegisterTest {
  RegisterTest(const std::string& name, uint64_t limit_us, TestFunction run) {
    test_registry().push_back({name, std::move(run), limit_us});
  }
};

// register map
namespace reg {
constexpr uint16_t kId = 0x0000, kStatus = 0x0004, kIrqStatus = 0x0008, kIrqEnable = 0x000C;
constexpr uint16_t kLed = 0x0010, kMdioCmd = 0x0014, kMdioData = 0x0018, kPhyReset = 0x001C;
constexpr uint16_t kQpaCtrl = 0x0020, kQpaWdata = 0x0024, kQpaRdata = 0x0028;
constexpr uint16_t kDomainReset = 0x002C;
constexpr uint16_t kStatCtrl = 0x0030, kStatSent = 0x0034, kStatResent = 0x0038, kStatTimeouts = 0x003C;
constexpr uint16_t port(int n, uint16_t offset) { return static_cast<uint16_t>(0x0100 + 0x40 * n + offset); }
constexpr uint16_t kPortCtrl = 0x00, kPortMacLo = 0x04, kPortMacHi = 0x08, kPortIp = 0x0C, kPortUdp = 0x10;
constexpr uint16_t kPortQpnHigh = 0x14, kPortTimeout = 0x18, kPortMaxRetry = 0x1C, kPortSilence = 0x20;
constexpr uint16_t kPortStatus = 0x24, kPortCount0 = 0x28;
}  // namespace reg

}  // namespace tb
