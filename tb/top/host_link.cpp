#include "bench.hpp"

#include <cstdio>

namespace tb {

void HostSide::send(const LinkFrame& frame) {
  std::vector<uint8_t> bytes = pack_link_frame(frame);
  if (corrupt_next_frame_crc > 0) {
    bytes[16 + frame.body.size()] ^= 0x01;
    corrupt_next_frame_crc--;
  }
  // WORK_REQUEST and QP_COMMAND frames wait for command credit
  if (frame.type == 0x01 || frame.type == 0x02)
    ports[frame.port & 1].commands.push_back(std::move(bytes));
  else
    queue_.push_back(std::move(bytes));
}

void HostSide::drop_queued() {
  queue_.clear();
  pending_payload_.clear();
  for (auto& p : ports) p.commands.clear();
}

// A command frame goes first when its port holds credit, and the ports
// take turns.
bool HostSide::start_frame() {
  for (int k = 0; k < 2; k++) {
    HostPort& p = ports[command_turn_ ^ k];
    if (p.commands.empty() || p.command_credit <= 0) continue;
    current_.assign(p.commands.front().begin(), p.commands.front().end());
    p.commands.pop_front();
    p.command_credit--;
    command_turn_ ^= k ^ 1;
    return true;
  }
  if (queue_.empty()) return false;
  current_.assign(queue_.front().begin(), queue_.front().end());
  queue_.pop_front();
  return true;
}

// Command credit is zero from the moment a side leaves up until the slice
// returns it.
void HostSide::side_lost() {
  for (auto& p : ports) p.command_credit = 0;
}

// TRANSMIT
uint64_t HostSide::next_column() {
  std::array<uint8_t, 5> value{};
  bool control = true;
  uint8_t k = K28_5;

  bool align_due = column_count_ % 64 == 0;
  column_count_++;

  if (align_due) {
    k = K28_3;
  } else if (tx_state_ != Tx::Up) {
    train_phase_ = !train_phase_;
    if (!train_phase_) {
      control = false;
      value.fill(tx_state_ == Tx::Train1 ? D10_2 : D5_2);
    }
    if (tx_state_ == Tx::Train2) train2_columns_++;
  } else if (in_frame_) {
    if (current_.empty()) {
      k = K29_7;
      in_frame_ = false;
      frames_out++;
      if (on_frame_out) on_frame_out(current_header_);
    } else {
      control = false;
      for (int l = 0; l < 5; l++) {
        value[l] = current_.front();
        current_.pop_front();
      }
    }
  } else if (now_ns_ >= hold_until_ns && start_frame()) {
    k = K27_7;
    current_header_.assign(current_.begin(), current_.begin() + 16);
    in_frame_ = true;
  }

  uint64_t column = 0;
  for (int l = 0; l < 5; l++) {
    uint16_t code = control ? encode(l, k, true) : encode(l, value[l], false);
    if (l == 0 && code_violations > 0 && !align_due) {
      code = 0x3FF;
      code_violations--;
    }
    column |= static_cast<uint64_t>(code) << (10 * l);
  }
  return column;
}

// RECEIVE
void HostSide::receive_bits(int bits) {
  for (int l = 0; l < 5; l++) {
    shift_[l] = ((shift_[l] << 1) | ((bits >> l) & 1)) & 0xFFFFF;
    uint32_t window = shift_[l] & 0x3FF;
    bool comma = (window >> 3) == 0b0011111 || (window >> 3) == 0b1100000;

    if (!lane_locked_[l]) {
      if (comma) {
        lane_locked_[l] = true;
        bit_count_[l] = 0;
        decoders_[l].reset();
        lane_symbol(l, static_cast<uint16_t>(window));
      }
      continue;
    }

    bit_count_[l]++;
    if (bit_count_[l] == 10) {
      bit_count_[l] = 0;
      lane_symbol(l, static_cast<uint16_t>(window));
    } else if (comma) {
      lose_alignment("comma off the symbol boundary on lane " + std::to_string(l));
    }
  }
}

void HostSide::lose_alignment(const std::string& why) {
  if (bench->verbose) bench->note("link side " + std::to_string(side_) + " host receiver: " + why);
  if (rx_up_ && tx_state_ == Tx::Up) {
    if (!expect_retrain) bench->fail("link side " + std::to_string(side_) + ": " + why);
    rx_errors++;
  }
  for (int l = 0; l < 5; l++) {
    lane_locked_[l] = false;
    lanes_[l].clear();
  }
  deskewed_ = false;
  rx_up_ = false;
  good_columns_ = 0;
  rx_in_frame_ = false;
  far_train2_ = false;
  if (tx_state_ == Tx::Up) retrains++;
  side_lost();
  tx_state_ = Tx::Train1;
  train2_columns_ = 0;
  in_frame_ = false;
  current_.clear();
}

void HostSide::lane_symbol(int lane, uint16_t code) {
  Symbol s = decoders_[lane].decode(code);
  if (s.error) {
    lose_alignment("code or disparity error on lane " + std::to_string(lane));
    return;
  }
  lanes_[lane].push_back(s);

  if (!deskewed_) {
    for (int l = 0; l < 5; l++) {
      while (!lanes_[l].empty() && !(lanes_[l].front().control && lanes_[l].front().value == K28_3))
        lanes_[l].pop_front();
    }
    bool all = true;
    for (int l = 0; l < 5; l++) all = all && !lanes_[l].empty();
    if (!all) return;
    deskewed_ = true;
  }

  while (true) {
    for (int l = 0; l < 5; l++)
      if (lanes_[l].empty()) return;
    std::array<Symbol, 5> column;
    for (int l = 0; l < 5; l++) {
      column[l] = lanes_[l].front();
      lanes_[l].pop_front();
    }
    column_in(column);
    if (!deskewed_) return;
  }
}

void HostSide::column_in(const std::array<Symbol, 5>& column) {
  bool all_control = true, any_control = false, same = true;
  for (int l = 0; l < 5; l++) {
    all_control = all_control && column[l].control;
    any_control = any_control || column[l].control;
    same = same && column[l].value == column[0].value && column[l].control == column[0].control;
  }
  if (any_control && !(all_control && same)) {
    lose_alignment("mixed control column");
    return;
  }
  if (!all_control && !same && !rx_in_frame_) {
    lose_alignment("data column outside a frame");
    return;
  }

  good_columns_++;
  if (good_columns_ > 16 && !rx_up_) rx_up_ = true;

  uint8_t v = column[0].value;
  if (all_control) {
    if (v == K28_3 || v == K28_5) {
      if (v == K28_5 && rx_in_frame_) {
        lose_alignment("idle inside a frame");
        return;
      }
    } else if (v == K27_7) {
      if (tx_state_ == Tx::Train2) came_up();
      if (rx_in_frame_) {
        lose_alignment("start column inside a frame");
        return;
      }
      rx_in_frame_ = true;
      rx_frame_.clear();
    } else if (v == K29_7) {
      if (!rx_in_frame_) {
        lose_alignment("end column outside a frame");
        return;
      }
      frame_in(rx_frame_);
      rx_in_frame_ = false;
    } else {
      lose_alignment("unexpected control symbol");
      return;
    }
  } else if (rx_in_frame_) {
    for (int l = 0; l < 5; l++) rx_frame_.push_back(column[l].value);
  } else if (v == D10_2 || v == D5_2) {
    if (v == D5_2) far_train2_ = true;
    if (v == D10_2 && tx_state_ == Tx::Up) {
      if (bench->verbose) bench->note("link side " + std::to_string(side_) + ": far end sends train 1 again");
      retrains++;
      side_lost();
      tx_state_ = Tx::Train2;
      train2_columns_ = 0;
      in_frame_ = false;
      current_.clear();
      far_train2_ = false;
    }
  }

  if (rx_up_ && tx_state_ == Tx::Train1) tx_state_ = Tx::Train2;
  if (tx_state_ == Tx::Train2 && train2_columns_ >= 8 && far_train2_) came_up();
}

// The slice sends every open grant again when a side comes up, and its
// received-frame credit starts from zero, so the host forgets the grants it
// held and gives credit again.
void HostSide::came_up() {
  tx_state_ = Tx::Up;
  up_since_ns = bench->now_ns();
  if (bench->verbose) bench->note("link side " + std::to_string(side_) + ": host transmitter up");
  if (ups++ == 0) return;
  pending_payload_.clear();
  std::deque<std::vector<uint8_t>> kept;
  for (auto& f : queue_)
    if (f[0] != 0x03 && f[0] != 0x04) kept.push_back(f);
  queue_.swap(kept);
  regranting_ = true;
  for (int i = 0; i < 2; i++) {
    if (!ports[i].initial_rx_credit) continue;
    LinkFrame credit;
    credit.type = 0x04;
    credit.port = 2 * side_ + i;
    credit.argument = ports[i].initial_rx_credit;
    send(credit);
  }
}

void HostSide::frame_in(const std::vector<uint8_t>& b) {
  std::string where = "link side " + std::to_string(side_) + ": ";
  if (b.size() < 20) {
    bench->fail(where + "frame of " + std::to_string(b.size()) + " bytes");
    return;
  }
  size_t length = (static_cast<size_t>(b[2]) << 8) | b[3];
  if (16 + length + 4 > b.size() || b.size() - (16 + length + 4) >= 5) {
    bench->fail(where + "frame length field " + std::to_string(length) + " against " + std::to_string(b.size()) + " bytes");
    return;
  }
  uint32_t crc = rtx::crc32(b.data(), 16 + length);
  uint32_t sent = 0;
  for (int i = 0; i < 4; i++) sent |= static_cast<uint32_t>(b[16 + length + i]) << (8 * i);
  if (crc != sent) {
    bench->fail(where + "bad frame CRC");
    return;
  }
  frames_in++;

  LinkFrame f;
  f.type = b[0];
  f.port = b[1] & 3;
  f.qp = b[4];
  f.code = b[5];
  f.msg = static_cast<uint16_t>((b[6] << 8) | b[7]);
  f.offset = (static_cast<uint32_t>(b[8]) << 16) | (b[9] << 8) | b[10];
  f.argument = (static_cast<uint32_t>(b[12]) << 24) | (b[13] << 16) | (b[14] << 8) | b[15];
  f.body.assign(b.begin() + 16, b.begin() + 16 + static_cast<long>(length));

  if ((f.port >> 1) != side_) {
    bench->fail(where + "frame for port " + std::to_string(f.port));
    return;
  }
  HostPort& p = ports[f.port & 1];
  uint64_t now = bench->now_ns();

  switch (f.type) {
    case 0x81: {
      auto it = p.messages.find({f.qp, f.msg});
      char text[160];
      if (it == p.messages.end()) {
        snprintf(text, sizeof text, "grant for port %d QP %d message %u that was never posted", f.port, f.qp, f.msg);
        bench->fail(where + text);
        return;
      }
      uint32_t length_left = it->second.first - f.offset;
      uint32_t expected = length_left < 1024 ? length_left : 1024;
      bool again = regranting_ && f.offset < it->second.second && f.offset % 1024 == 0;
      if (again) regrants++;
      if ((f.offset != it->second.second && !again) || f.argument != expected) {
        snprintf(text, sizeof text, "grant port %d QP %d message %u offset %u length %u, expected offset %u length %u",
                 f.port, f.qp, f.msg, f.offset, f.argument, it->second.second, expected);
        bench->fail(where + text);
        return;
      }
      if (!again) {
        it->second.second += f.argument;
        p.granted[f.qp]++;
      }
      p.grants.push_back({now, f.qp, f.msg, f.offset, f.argument});
      LinkFrame payload;
      payload.type = 0x03;
      payload.port = f.port;
      payload.qp = f.qp;
      payload.msg = f.msg;
      payload.offset = f.offset;
      payload.body.resize(f.argument);
      for (uint32_t i = 0; i < f.argument; i++)
        payload.body[i] = rtx::payload_byte(f.port, f.qp, f.msg, f.offset + i);
      pending_payload_.push_back({now + turnaround_ns, payload});
      break;
    }
    case 0x82:
      p.received.push_back(f.body);
      if (p.return_rx_credit) {
        LinkFrame credit;
        credit.type = 0x04;
        credit.port = f.port;
        credit.argument = 1;
        send(credit);
        p.rx_credit_returned++;
      }
      break;
    case 0x83:
      p.completed[f.qp] += f.argument;
      p.completions.push_back({now, f.qp, f.argument});
      break;
    case 0x84:
      events.push_back({now, f.port, f.qp, f.code, f.argument});
      if (bench->verbose) printf("%10.3f us  event port %d QP %d code %d\n", now / 1000.0, f.port, f.qp, f.code);
      break;
    case 0x85:
      p.wr_credit[f.qp] += static_cast<int>(f.argument);
      if (p.wr_credit[f.qp] > rtx::kWorkRequestsPerQp)
        bench->fail(where + "work-request credit above two for QP " + std::to_string(f.qp));
      break;
    case 0x86:
      p.command_credit += static_cast<int>(f.argument);
      p.command_credit_frames++;
      if (f.argument < 16 || p.command_credit > 128)
        bench->fail(where + "COMMAND_CREDIT of " + std::to_string(f.argument) + " places leaves port " +
                    std::to_string(f.port) + " a credit of " + std::to_string(p.command_credit));
      break;
    default:
      bench->fail(where + "unknown frame type " + std::to_string(f.type));
      return;
  }
  if (on_frame) on_frame(f);
}

void HostSide::service(uint64_t now_ns) {
  now_ns_ = now_ns;
  while (!pending_payload_.empty() && pending_payload_.front().due_ns <= now_ns) {
    queue_.push_back(pack_link_frame(pending_payload_.front().frame));
    pending_payload_.pop_front();
  }
}

}  // namespace tb
