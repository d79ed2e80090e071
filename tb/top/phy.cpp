#include "bench.hpp"

#include <cstdio>

namespace tb {

namespace {

std::string port_text(int port) { return "port " + std::to_string(port) + ": "; }

}  // namespace

// TRANSMIT SIDE
void PhyPort::tx_byte(int value, bool error) {
  if (tx_buffer_.empty()) {
    tx_start_ns_ = bench->now_ns() - 4;
    tx_error_ = false;
  }
  tx_buffer_.push_back(static_cast<uint8_t>(value));
  tx_error_ = tx_error_ || error;
}

void PhyPort::tx_end() {
  uint64_t now = bench->now_ns();
  std::vector<uint8_t> wire;
  wire.swap(tx_buffer_);
  std::string where = port_text(port_);
  if (now < tolerate_until_ns) {
    // a transmit reset may end a frame early, which the peer sees as a loss
    bool whole = wire.size() > 12;
    if (whole) {
      std::vector<uint8_t> f(wire.begin() + 8, wire.end());
      uint32_t fcs = rtx::crc32(f.data(), f.size() - 4), got = 0;
      for (int i = 0; i < 4; i++) got |= static_cast<uint32_t>(f[f.size() - 4 + i]) << (8 * i);
      whole = fcs == got && !tx_error_;
    }
    if (!whole) {
      cut_frames++;
      last_frame_end_ns = now - 4;
      return;
    }
  }

  bool preamble_ok = wire.size() > 8 && wire[7] == 0xD5;
  for (int i = 0; i < 7 && preamble_ok; i++) preamble_ok = wire[i] == 0x55;
  if (!preamble_ok) {
    bench->fail(where + "frame without a 7-byte preamble and SFD");
    return;
  }
  if (tx_error_) {
    bench->fail(where + "TX_ER asserted inside a frame");
    return;
  }
  std::vector<uint8_t> frame(wire.begin() + 8, wire.end());
  if (frame.size() < rtx::kMinFrameBytes) {
    bench->fail(where + "runt frame of " + std::to_string(frame.size()) + " bytes");
    return;
  }
  uint32_t fcs = rtx::crc32(frame.data(), frame.size() - 4);
  uint32_t sent_fcs = 0;
  for (int i = 0; i < 4; i++) sent_fcs |= static_cast<uint32_t>(frame[frame.size() - 4 + i]) << (8 * i);
  if (fcs != sent_fcs) {
    bench->fail(where + "bad FCS on a sent frame");
    return;
  }
  if (frames_out > 0 && tx_start_ns_ + 1 < last_frame_end_ns + 12 * rtx::kNsPerByte) {
    bench->fail(where + "inter-frame gap of " + std::to_string(tx_start_ns_ - last_frame_end_ns) + " ns");
    return;
  }
  last_frame_end_ns = now - 4;
  frames_out++;
  if (!identify_frames) return;

  rtx::DataHeader header;
  std::string error;
  std::vector<rtx::QpTemplate> templates(bench->templates[port_].begin(), bench->templates[port_].end());
  if (!rtx::parse_data_frame(bench->config[port_], templates, frame, &header, &error)) {
    bench->fail(where + "sent frame does not parse: " + error);
    return;
  }
  if (header.resend) resends_out++;

  // every frame, in or out of order, must be the one its header describes
  if (header.qp >= 0) {
    std::vector<uint8_t> rebuilt =
        rtx::build_data_frame(bench->config[port_], port_, header.qp, bench->templates[port_][header.qp], header);
    if (rebuilt != frame) {
      bench->fail(where + "sent frame of QP " + std::to_string(header.qp) + " PSN " + std::to_string(header.psn) +
                  " differs from the frame its header describes");
      return;
    }
  }
  SentRecord record{tx_start_ns_, header, frame.size()};
  sent.push_back(record);
  if (bench->verbose)
    printf("%10.3f us  port %d sends QP %d PSN %u msg %u offset %u len %u%s%s\n", tx_start_ns_ / 1000.0, port_,
           header.qp, header.psn, header.msg, header.offset, header.len, header.resend ? " resend" : "",
           header.ack_req ? " ack-req" : "");

  if (checker) {
    std::string violation = checker->frame_sent(tx_start_ns_, frame);
    if (!violation.empty()) {
      bench->fail(where + violation);
      return;
    }
  }
  if (on_sent) on_sent(record);
  if (peer && !peer_silent) deliver(peer->on_data_frame(now + cable_ns, frame));
}

// RECEIVE SIDE
void PhyPort::deliver(std::vector<rtx::PeerFrame> frames) {
  for (auto& f : frames) {
    if (f.lost || peer_silent) continue;
    WireFrame w;
    w.start_ns = f.start_ns + cable_ns;
    w.bytes = std::move(f.bytes);
    rx_queue_.push_back(std::move(w));
  }
}

int PhyPort::rx_start() {
  if (rx_busy_ || rx_queue_.empty() || !rx_clock_running) return 0;
  if (rx_queue_.front().start_ns > bench->now_ns()) return 0;
  rx_frame_ = std::move(rx_queue_.front());
  rx_queue_.pop_front();
  rx_current_.clear();
  for (int i = 0; i < 7; i++) rx_current_.push_back(rx_frame_.bad_preamble && i == 6 ? 0x54 : 0x55);
  rx_current_.push_back(0xD5);
  for (size_t i = 0; i < rx_frame_.bytes.size(); i++) {
    int v = rx_frame_.bytes[i] | 0x200;
    if (static_cast<int>(i) == rx_frame_.error_at) v |= 0x100;
    rx_current_.push_back(v);
  }
  for (auto& v : rx_current_) v |= 0x200;
  rx_busy_ = true;
  return static_cast<int>(rx_current_.size());
}

int PhyPort::rx_byte(int index) const {
  if (index < 0 || index >= static_cast<int>(rx_current_.size())) return 0;
  return rx_current_[static_cast<size_t>(index)];
}

void PhyPort::rx_end() {
  rx_busy_ = false;
  frames_in++;
  bool clean = rx_frame_.error_at < 0 && !rx_frame_.bad_preamble;
  // the high nibble of the last byte was driven one half RXC period ago
  const std::vector<uint8_t>& f = rx_frame_.bytes;
  if (clean && f.size() >= rtx::kMinFrameBytes && f.size() <= rtx::kMaxRxFrameBytes) {
    uint32_t fcs = 0;
    for (int i = 0; i < 4; i++) fcs |= static_cast<uint32_t>(f[f.size() - 4 + i]) << (8 * i);
    if (fcs == rtx::crc32(f.data(), f.size() - 4)) last_good_nibble_ns = bench->now_ns() - 4;
  }
  if (clean && checker) {
    std::string violation = checker->ack_received(bench->now_ns(), rx_frame_.bytes);
    if (!violation.empty()) bench->fail(port_text(port_) + violation);
  }
  if (clean && on_received) on_received(rx_frame_.bytes);
}

void PhyPort::service(uint64_t now_ns) {
  if (peer && now_ns >= next_poll_ns_) {
    next_poll_ns_ = now_ns + 200;
    if (now_ns >= peer->next_due()) deliver(peer->poll(now_ns));
  }
  if (!rx_clock_running || peer_silent) {
    while (!rx_queue_.empty() && rx_queue_.front().start_ns <= now_ns) rx_queue_.pop_front();
  }
}

}  // namespace tb
