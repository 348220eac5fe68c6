#include "link.h"

#include <algorithm>

namespace partner {

namespace {

// the SDF of a data frame, or the BC word of a BC frame
Word head_word(const Frame& frame) {
  if (frame.bc) return control_word(K29_7, frame.message.channel, frame.sequence & 255);
  return sdf_word(frame.vc, frame.sequence);
}

}

void Link::violation(const std::string& text) {
  stats.violations++;
  if (faults.size() < 20) faults.push_back(text);
}

void Link::next_session() {
  if (session < 0) session = config.session & 3;
  session = (session + 1) & 3;
}

void Link::reset() {
  next_session();
  own_step = 0;
  peer_step = 0;
  clear_state();
  link_reset_queue.clear();
  send_request();
}

void Link::disconnect() {
  disconnected = true;
  next_session();
  own_step = 0;
  peer_step = 0;
  clear_state();
  send_request();
}

void Link::send_request() {
  request_timer = 0;
  if (own_step == 2 || link_reset_queue.size() > 4) return;
  link_reset_queue.push_back(link_reset_word(false, own_step, session));
}

void Link::clear_state() {
  stats.clears++;
  base = next = resend = 0;
  retry.clear();
  in_frame = false;
  abort_due = false;
  position = 0;
  retry_timer = 0;
  injected.clear();
  for (int vc = 0; vc < 8; vc++) {
    granted[vc] = consumed[vc] = 0;
    if (tx_taken[vc] > 0) {
      int rest = tx_packet_words[vc].front() - tx_taken[vc];
      for (int i = 0; i < rest; i++) tx_words[vc].pop_front();
      tx_packet_words[vc].pop_front();
      tx_packet_bytes[vc].pop_front();
      tx_packet_tags[vc].pop_front();
      tx_taken[vc] = 0;
    }
    rx_granted[vc] = rx_committed[vc] = 0;
    rx_held[vc] -= int(rx_assembly[vc].size());
    rx_assembly[vc].clear();
  }
  nack_due = nack_repeat = ack_due = refresh_due = false;
  for (bool& flag : selected) flag = false;
  fct_dirty = 0;
  bc_granted = bc_consumed = bc_in_a_row = 0;
  rx_bc_granted = rx_bc_advertised = rx_bc_committed = 0;
  bc_fct_dirty = last_fct_bc = false;
  bc_corrupt_word = -1;
  expected = 0;
  nack_outstanding = false;
  rx_in_frame = false;
  rx_skipping = false;
  rx_duplicate = false;
  stale_left = 0;
  corrupt_kind = -1;
  corrupt_outstanding = false;
  grant();
  if (on_clear) on_clear();
}

void Link::tick(int active_lanes) {
  ticks++;
  if (active_lanes == 0) {
    if (++no_lane_ticks == config.port_down_ticks && !disconnected) disconnect();
  } else {
    no_lane_ticks = 0;
  }
  if (own_step < 2 && ++request_timer >= config.link_reset_ticks) send_request();
  bool now_up = up();
  if (now_up && !was_up) {
    stale_watch = false;
    stats.link_resets++;
    disconnected = false;
    if (on_up) on_up();
  }
  was_up = now_up;
  if (now_up) {
    if (base != next) {
      if (++retry_timer >= config.retry_ticks) {
        stats.retry_timeouts++;
        retry_timer = 0;
        resend_from(base);
      }
    } else {
      retry_timer = 0;
    }
    if (++refresh_timer >= config.refresh_ticks) {
      refresh_timer = 0;
      refresh_due = true;
    }
  }
  drain();
  grant();
}

bool Link::can_start_new(int& vc) {
  if (((next - base) & 255) >= config.window) return false;
  for (int i = 0; i < 8; i++) {
    int candidate = (vc_turn + i) & 7;
    int credit = (granted[candidate] - consumed[candidate]) & 255;
    if (!tx_words[candidate].empty() && credit >= 1 && credit <= 128) {
      vc = candidate;
      return true;
    }
  }
  return false;
}

// At most four first-time BC frames go out in a row while a data frame is
// ready to start; a withdrawn frame counts among them.
bool Link::can_start_bc(bool data_ready) const {
  if (!bc_sends() || bc_queue.empty() || ((next - base) & 255) >= config.window) return false;
  int credit = bc_credit();
  if (credit < 1 || credit > 128) return false;
  return !data_ready || bc_in_a_row < 4;
}

// the BC FCT goes first unless the last FCT sent was one
bool Link::pick_fct(Word& word, Kind& kind) {
  bool bc_due = bc_fct_dirty && bc_sends();
  if (!bc_due && !fct_dirty) return false;
  if (bc_due && (!fct_dirty || !last_fct_bc)) {
    bc_fct_dirty = false;
    last_fct_bc = true;
    if (bc_drop_fct > 0) {
      bc_drop_fct--;
      stats.bc_fcts_dropped++;
      return pick_fct(word, kind);
    }
    rx_bc_advertised = rx_bc_granted;
    stats.bc_fcts_sent++;
    word = control_word(K23_7, 8, rx_bc_granted & 255);
  } else {
    int chosen = __builtin_ctz(fct_dirty);
    fct_dirty &= ~(1 << chosen);
    last_fct_bc = false;
    word = fct_word(chosen, rx_granted[chosen]);
  }
  kind = Kind::fct;
  return true;
}

bool Link::next_word(Word& word, Kind& kind) {
  if (!pick_word(word, kind)) return false;
  corrupt(word, kind);
  if (resend_corrupt_frame && kind == Kind::edf) {
    // marked for the lane, which sends it with an invalid symbol
    word.error = true;
    resend_corrupt_frame = false;
    resend_corrupt_armed--;
    resends_corrupted++;
    resend_corrupt_sequence = current.sequence;
  }
  return true;
}

bool Link::pick_word(Word& word, Kind& kind) {
  if (!link_reset_queue.empty()) {
    word = link_reset_queue.front();
    link_reset_queue.pop_front();
    kind = Kind::link_reset;
    return true;
  }
  if (!injected.empty()) {
    word = injected.front();
    injected.pop_front();
    kind = classify(word);
    if (stale_left > 0 && --stale_left == 0 && on_stale) on_stale(true);
    return true;
  }
  if (!up()) return false;
  if (abort_due) {
    abort_due = false;
    stats.aborts_sent++;
    word = edf_abort_word();
    kind = Kind::edf_abort;
    return true;
  }
  if (nack_due) {
    nack_due = false;
    stats.nacks_sent++;
    word = nack_word(expected, nack_repeat);
    nack_repeat = false;
    kind = Kind::nack;
    return true;
  }
  if (refresh_due) {
    refresh_due = false;
    int turn = refresh_vc;
    refresh_vc = refresh_vc >= (bc_sends() ? 8 : 7) ? 0 : refresh_vc + 1;
    if (turn == 8) {
      last_fct_bc = true;
      if (bc_drop_fct > 0) {
        bc_drop_fct--;
        stats.bc_fcts_dropped++;
        return pick_word(word, kind);
      }
      rx_bc_advertised = rx_bc_granted;
      stats.bc_fcts_sent++;
      word = control_word(K23_7, 8, rx_bc_granted & 255);
    } else {
      last_fct_bc = false;
      word = fct_word(turn, rx_granted[turn]);
    }
    kind = Kind::fct;
    return true;
  }

  int vc = 0;
  bool data_ready = can_start_new(vc);
  bool data_pending = in_frame || resend != next || data_ready || can_start_bc(data_ready);
  bool fct_pending = fct_dirty || (bc_fct_dirty && bc_sends());
  if ((ack_due || fct_pending) && (!data_pending || control_budget > 0)) {
    if (data_pending) control_budget--;
    if (ack_due && (!fct_pending || !last_control_ack)) {
      ack_due = false;
      last_control_ack = true;
      word = ack_word(expected);
      kind = Kind::ack;
      return true;
    }
    last_control_ack = false;
    if (pick_fct(word, kind)) return true;
    if (ack_due) {
      ack_due = false;
      last_control_ack = true;
      word = ack_word(expected);
      kind = Kind::ack;
      return true;
    }
    if (data_pending) control_budget++;
    return pick_word(word, kind);
  }

  if (in_frame) {
    if (position < current.words.size()) {
      word = data_word(current.words[position++]);
      kind = Kind::data;
    } else {
      word = edf_word(crc16_frame(head_word(current).data, current.words));
      kind = Kind::edf;
      in_frame = false;
      // a first-time BC frame's message leaves the queue at its EDF
      if (current.bc && current_first) {
        bc_queue.pop_front();
        stats.bc_sent++;
        if (on_bc_sent) on_bc_sent(current.message);
      }
    }
    return true;
  }

  if (resend != next) {
    retry[(resend - base) & 255].sent_tick = ticks;
    current = retry[(resend - base) & 255];
    current_first = false;
    if (corrupt_outstanding && current.sequence == corrupt_sequence) stats.corrupted_resent++;
    resend_corrupt_frame = resend_corrupt_armed > 0 && switched_since_armed && current.sequence == router_expected_seen;
    resend = (resend + 1) & 255;
    stats.frames_resent++;
    selected[current.sequence] = true;
  } else if (can_start_bc(data_ready)) {
    Frame frame;
    frame.bc = true;
    frame.message = bc_queue.front();
    frame.sequence = next;
    frame.sent_tick = ticks;
    frame.words.push_back(uint32_t(frame.message.data));
    frame.words.push_back(uint32_t(frame.message.data >> 32));
    if (retry.empty()) retry_timer = 0;
    selected[next] = true;
    next = (next + 1) & 255;
    selected[next] = false;
    resend = next;
    bc_consumed = (bc_consumed + 1) & 255;
    bc_in_a_row++;
    retry.push_back(frame);
    current = frame;
    current_first = true;
    resend_corrupt_frame = false;
    stats.frames_sent++;
  } else if (data_ready) {
    Frame frame;
    frame.vc = vc;
    frame.sequence = next;
    frame.sent_tick = ticks;
    int count = std::min<int>(config.frame_words, int(tx_words[vc].size()));
    for (int i = 0; i < count; i++) {
      frame.words.push_back(tx_words[vc].front());
      tx_words[vc].pop_front();
      if (tx_taken[vc] == 0 && on_launch) on_launch(vc, tx_packet_tags[vc].front());
      if (tx_taken[vc] > 0) frame.word_payload += std::min(4, tx_packet_bytes[vc].front() - 4 * (tx_taken[vc] - 1));
      if (++tx_taken[vc] == tx_packet_words[vc].front()) {
        frame.payload_bytes += tx_packet_bytes[vc].front();
        frame.packets++;
        tx_packet_words[vc].pop_front();
        tx_packet_bytes[vc].pop_front();
        tx_packet_tags[vc].pop_front();
        tx_taken[vc] = 0;
      }
    }
    if (retry.empty()) retry_timer = 0;
    selected[next] = true;
    next = (next + 1) & 255;
    selected[next] = false;
    resend = next;
    consumed[vc] = (consumed[vc] + 1) & 255;
    vc_turn = (vc + 1) & 7;
    bc_in_a_row = 0;
    retry.push_back(frame);
    current = frame;
    current_first = true;
    resend_corrupt_frame = false;
    stats.frames_sent++;
  } else {
    return false;
  }
  in_frame = true;
  position = 0;
  control_budget = 1;
  choose_corruption();
  word = head_word(current);
  kind = current.bc ? Kind::bc : Kind::sdf;
  return true;
}

// An armed fault takes the next first-time frame on its VC, and only while
// no corrupted frame is unacknowledged, so that the far end judges every
// corrupted frame as the one it expects and counts each once.
void Link::choose_corruption() {
  corrupt_kind = -1;
  bc_corrupt_word = -1;
  if (!current_first || corrupt_outstanding || current.words.empty()) return;
  if (current.bc) {
    for (int index = 0; index < 4; index++)
      if (bc_corrupt_armed[index] > 0) {
        bc_corrupt_word = index;
        break;
      }
    return;
  }
  for (int kind = corrupt_data; kind <= corrupt_inserted; kind++)
    if (corrupt_armed[kind][current.vc] > 0) {
      corrupt_kind = kind;
      break;
    }
  if (corrupt_kind == corrupt_data) corrupt_position = size_t(17 * stats.corrupted[corrupt_data]) % current.words.size();
}

// The word is altered after the frame's CRC-16 or its own CRC-8 was taken
// and before it is coded, so every symbol is still a valid code with the
// right running disparity. With corrupt_recompute the CRC-16 is taken over
// the altered data word, and only its byte 3 is flipped, so that a header
// keeps its length.
void Link::corrupt(Word& word, Kind kind) {
  if (bc_corrupt_word >= 0) {
    bool hit = (bc_corrupt_word == 0 && kind == Kind::bc) || (bc_corrupt_word == 3 && kind == Kind::edf) ||
               (kind == Kind::data && int(position) == bc_corrupt_word);
    if (hit) {
      long done = stats.bc_corrupted;
      if (kind == Kind::data)
        word.data ^= 1u << ((11 * done + 3) % 32);
      else
        word.data ^= 1u << (8 * (1 + done % 3) + (3 * done) % 8);
      bc_corrupt_armed[bc_corrupt_word]--;
      stats.bc_corrupted++;
      corrupt_outstanding = true;
      corrupt_sequence = current.sequence;
      bc_corrupt_word = -1;
    } else if (kind == Kind::edf || kind == Kind::edf_abort) {
      bc_corrupt_word = -1;
    }
    return;
  }
  if (corrupt_kind < 0) return;
  long done = stats.corrupted[corrupt_kind];
  bool hit = false;
  if (corrupt_kind == corrupt_data && kind == Kind::data && position - 1 == corrupt_position) {
    uint32_t mask = corrupt_recompute ? 1u << (24 + done % 8) : 1u << ((11 * done + 3) % 32);
    word.data ^= mask;
    if (corrupt_recompute) current.words[corrupt_position] ^= mask;
    hit = true;
  } else if ((corrupt_kind == corrupt_edf && kind == Kind::edf) ||
             (corrupt_kind == corrupt_inserted && in_frame && (kind == Kind::ack || kind == Kind::fct))) {
    // one bit of byte 1, 2 or 3 in turn, the K character kept
    word.data ^= 1u << (8 * (1 + done % 3) + (3 * done) % 8);
    hit = true;
  }
  if (hit) {
    corrupt_armed[corrupt_kind][current.vc]--;
    stats.corrupted[corrupt_kind]++;
    stats.corrupted_vcs |= 1 << current.vc;
    corrupt_outstanding = true;
    corrupt_sequence = current.sequence;
    corrupt_kind = -1;
  } else if (kind == Kind::edf || kind == Kind::edf_abort) {
    corrupt_kind = -1;
  }
}

int Link::corruptions_pending() const {
  int pending = corrupt_outstanding ? 1 : 0;
  for (const auto& kind : corrupt_armed)
    for (int count : kind) pending += count;
  return pending;
}

// A first-time BC frame is never cut: a resend request before its EDF is
// selected withdraws it whole, and its message stays at the head of the queue.
void Link::withdraw() {
  if (!retry.empty() && retry.back().sequence == current.sequence) retry.pop_back();
  next = current.sequence;
  bc_consumed = (bc_consumed - 1) & 255;
  stats.bc_withdrawn++;
  stats.frames_sent--;
  bc_corrupt_word = -1;
}

void Link::resend_from(int sequence) {
  if (in_frame) {
    if (current.bc && current_first) withdraw();
    abort_due = true;
    in_frame = false;
  }
  resend = sequence;
  for (bool& flag : selected) flag = false;
}

void Link::acknowledge(int sequence, bool negative, bool repeat) {
  int span = (next - base) & 255;
  int offset = (sequence - base) & 255;
  if (offset > span) return;
  // a repeat NACK(n) is taken as an ACK once SDF n has left after the last resend request
  bool ignored = negative && repeat && selected[sequence];
  int resend_offset = (resend - base) & 255;
  if (offset > 0) retry_timer = 0;
  for (int i = 0; i < offset; i++) {
    Frame& frame = retry.front();
    if (corrupt_outstanding && frame.sequence == corrupt_sequence) corrupt_outstanding = false;
    stats.tx_payload_acked += frame.payload_bytes;
    stats.tx_packets_acked += frame.packets;
    if (on_acked) on_acked(frame);
    retry.pop_front();
  }
  base = sequence;
  if (resend_offset < offset) resend = sequence;
  if (ignored) {
    stats.nacks_received++;
    stats.repeat_nacks_ignored++;
  } else if (negative) {
    stats.nacks_received++;
    resend_from(sequence);
  } else {
    stats.acks_received++;
  }
}

void Link::request_nack() {
  if (nack_outstanding) return;
  nack_due = true;
  nack_repeat = false;
  nack_outstanding = true;
}

void Link::receive(const Word& word, Kind kind) {
  if (kind == Kind::link_reset) {
    bool answer = word.byte(1) & 2;
    int step = word.byte(1) & 1;
    int number = link_reset_session(word);
    if (answer && number != session) {
      stats.stale_answers++;
      return;
    }
    if (answer) {
      if (step == 0 && own_step == 0) {
        own_step = 1;
        if (stale_waiting) {
          stale_waiting = false;
          stale_left = int(stale_frame.size());
          injected.assign(stale_frame.begin(), stale_frame.end());
          injected.push_back(link_reset_word(false, own_step, session));
          request_timer = 0;
          stats.stale_frames++;
          stale_watch = true;
          if (on_stale) on_stale(false);
        } else {
          send_request();
        }
      } else if (step == 1 && own_step == 1) {
        own_step = 2;
      }
      return;
    }
    link_reset_queue.push_back(link_reset_word(true, step, number));
    if (step == 0) {
      clear_state();
      peer_step = 1;
    } else {
      peer_step = 2;
    }
    return;
  }
  if (!up()) return;
  // a link layer of version 1.0 reads the BC code as an erroneous word
  if (kind == Kind::bc && legacy) kind = Kind::error;

  switch (kind) {
    case Kind::ack:
    case Kind::nack:
      acknowledge(word.byte(1), kind == Kind::nack, word.byte(2) & 2);
      break;
    case Kind::fct: {
      // a link layer of version 1.0 takes a BC FCT as an FCT of VC 0
      if ((word.byte(1) & 8) && !legacy) {
        int ahead = (word.byte(2) - bc_granted) & 255;
        stats.bc_fcts_received++;
        if (word.byte(1) & 7) violation("BC FCT with bits 2:0 of byte 1 set");
        if (ahead >= 1 && ahead <= 127) bc_granted = word.byte(2);
        break;
      }
      int vc = word.byte(1) & 7;
      int ahead = (word.byte(2) - granted[vc]) & 255;
      stats.fcts_received++;
      if (ahead >= 1 && ahead <= 127) granted[vc] = word.byte(2);
      break;
    }
    case Kind::bc:
    case Kind::sdf: {
      // a NACK sent for this SDF's own framing error stays outstanding
      bool was_outstanding = nack_outstanding;
      bool bc = kind == Kind::bc;
      // SDF inside a frame, a duplicate's included
      if (rx_in_frame || (rx_skipping && rx_duplicate)) {
        stats.sequence_errors++;
        request_nack();
      }
      int sequence = word.byte(2);
      rx_in_frame = false;
      rx_skipping = true;
      rx_duplicate = false;
      if (sequence == expected && bc && rx_bc_committed == rx_bc_advertised) {
        // a BC word numbered E without a BC credit outstanding is a sequence error
        violation("BC frame " + std::to_string(sequence) + " sent without BC credit");
        stats.sequence_errors++;
        request_nack();
      } else if (sequence == expected) {
        // an SDF numbered E ends the outstanding NACK, so that a resend of E
        // that goes wrong is answered at once
        if (was_outstanding && !nack_until_commit) nack_outstanding = false;
        rx_frame_nack_held = was_outstanding;
        rx_in_frame = true;
        rx_skipping = false;
        rx_frame.vc = bc ? 0 : word.byte(1) & 7;
        rx_frame.bc = bc;
        rx_frame.message.channel = word.byte(1);
        rx_frame.sequence = sequence;
        rx_frame.words.clear();
        rx_frame_time = now;
        rx_sdf = word.data;
      } else if (duplicate(sequence)) {
        // answered at its SDF, whatever follows up to its EDF
        stats.duplicates++;
        rx_duplicate = true;
        ack_due = true;
      } else {
        stats.sequence_errors++;
        request_nack();
      }
      break;
    }
    case Kind::data:
      if (rx_in_frame) {
        if (int(rx_frame.words.size()) >= (rx_frame.bc ? 2 : config.frame_words)) {
          if (rx_frame.bc) stats.bc_framing_errors++;
          stats.sequence_errors++;
          rx_in_frame = false;
          rx_skipping = true;
          request_nack();
        } else {
          rx_frame.words.push_back(word.data);
        }
      } else if (!rx_skipping) {
        stats.sequence_errors++;
        request_nack();
      }
      break;
    case Kind::edf:
      if (rx_in_frame) {
        end_frame((word.byte(1) << 8) | word.byte(2));
      } else if (!rx_skipping) {
        stats.sequence_errors++;
        request_nack();
      }
      rx_skipping = false;
      rx_duplicate = false;
      break;
    case Kind::edf_abort:
      stats.aborts_received++;
      rx_in_frame = false;
      rx_skipping = false;
      rx_duplicate = false;
      break;
    case Kind::error:
      if (rx_in_frame) {
        stats.crc_errors++;
        rx_in_frame = false;
        rx_skipping = true;
        request_nack();
      } else if (!rx_skipping) {
        stats.errors_outside_frame++;
      }
      break;
    default:
      break;
  }
}

bool Link::duplicate(int sequence) const {
  int behind = (expected - sequence) & 255;
  return behind >= 1 && behind <= config.window;
}

void Link::end_frame(uint16_t crc_received) {
  rx_in_frame = false;
  // a BC frame without exactly two data words is a framing error
  if (rx_frame.bc && rx_frame.words.size() != 2) {
    stats.bc_framing_errors++;
    stats.sequence_errors++;
    request_nack();
    return;
  }
  bool good = crc16_frame(rx_sdf, rx_frame.words) == crc_received && !rx_frame.words.empty();
  if (!good) {
    stats.crc_errors++;
    request_nack();
    return;
  }
  if (rx_frame.bc)
    commit_bc();
  else
    commit();
}

void Link::commit_bc() {
  if (rx_bc_committed == rx_bc_advertised) violation("BC frame committed beyond the BC credit sent");
  rx_bc_committed = (rx_bc_committed + 1) & 255;
  expected = (expected + 1) & 255;
  ack_due = true;
  nack_outstanding = false;
  stats.frames_committed++;
  stats.bc_committed++;
  if (on_commit) on_commit(rx_frame);
  Message message = rx_frame.message;
  message.data = rx_frame.words[0] | uint64_t(rx_frame.words[1]) << 32;
  if (on_bc_commit) on_bc_commit(message, rx_frame_time);
  grant();
}

void Link::commit() {
  int vc = rx_frame.vc;
  if (rx_committed[vc] >= rx_granted[vc]) violation("frame committed on VC " + std::to_string(vc) + " without credit");
  rx_committed[vc]++;
  expected = (expected + 1) & 255;
  ack_due = true;
  nack_outstanding = false;
  stats.frames_committed++;
  if (on_commit) on_commit(rx_frame);
  stats.rx_words_vc[vc] += long(rx_frame.words.size());
  auto& assembly = rx_assembly[vc];
  for (uint32_t value : rx_frame.words) {
    if (assembly.empty()) {
      int length = (value >> 8) & 0xFFFF;
      if (length == 0 || length > 2044) {
        stats.malformed++;
        continue;
      }
      rx_assembly_time[vc] = rx_frame_time;
    }
    assembly.push_back(value);
    rx_held[vc]++;
    int length = (assembly.front() >> 8) & 0xFFFF;
    int index = int(assembly.size()) - 2;
    if (index >= 0) {
      stats.rx_payload_committed += std::min(4, length - 4 * index);
      stats.rx_payload_vc[vc] += std::min(4, length - 4 * index);
    }
    if (int(assembly.size()) == 1 + (length + 3) / 4) {
      rx_packets[vc].push_back(assembly);
      rx_packet_times[vc].push_back(rx_assembly_time[vc]);
      assembly.clear();
    }
  }
  if (rx_held[vc] > config.rx_capacity)
    violation("RX VC " + std::to_string(vc) + " holds " + std::to_string(rx_held[vc]) + " words");
  drain();
}

void Link::drain() {
  for (int vc = 0; vc < 8; vc++) {
    while (!sink_stalled[vc] && !rx_packets[vc].empty()) {
      std::vector<uint32_t> packet = std::move(rx_packets[vc].front());
      rx_packets[vc].pop_front();
      delivering_time = rx_packet_times[vc].front();
      rx_packet_times[vc].pop_front();
      rx_held[vc] -= int(packet.size());
      stats.rx_packets++;
      stats.rx_payload += (packet[0] >> 8) & 0xFFFF;
      if (deliver) deliver(vc, packet);
    }
  }
}

// Messages committed leave the receive BC queue at once, so a credit is
// granted whenever fewer than 8 are outstanding.
void Link::grant() {
  if (!legacy && !bc_withhold)
    while (((rx_bc_granted - rx_bc_committed) & 255) < 8) {
      rx_bc_granted = (rx_bc_granted + 1) & 255;
      bc_fct_dirty = true;
    }
  for (int vc = 0; vc < 8; vc++) {
    if (withhold[vc]) continue;
    while (rx_held[vc] + 64 * (rx_granted[vc] - rx_committed[vc] + 1) <= config.rx_capacity) {
      rx_granted[vc]++;
      fct_dirty |= 1 << vc;
    }
  }
}

void Link::map_switch() {
  if (!up()) return;
  if (rx_in_frame) {
    rx_in_frame = false;
    rx_skipping = true;
  }
  rx_duplicate = false;
  nack_due = true;
  nack_repeat = false;
  nack_outstanding = true;
  switched_since_armed = true;

  // resend from base as on a NACK(base)
  resend_from(base);
  stats.switch_resends++;
}

void Link::epoch_reported() {
  if (!up()) return;
  // merged into a NACK already due for another reason, it goes out unmarked;
  // the marked NACK alone is never outstanding, since the far end may take it
  // as an ACK, and a merged one is outstanding already
  nack_repeat = !nack_due || nack_repeat;
  nack_due = true;
  stats.epoch_nacks++;
}

const Frame* Link::retry_frame(int sequence) const {
  size_t offset = (sequence - base) & 255;
  if (offset >= retry.size() || retry[offset].sequence != sequence) return nullptr;
  return &retry[offset];
}

// A commit advances the number by one. Any other step is a clear at the far
// end, which commits nothing. Between the far end's answer to a step-0
// request and this end coming up, only the stale frame can be committed.
void Link::router_expected(int sequence) {
  if (((sequence - router_expected_seen) & 255) == 1) {
    if (stale_watch) stats.stale_commits++;
    const Frame* frame = retry_frame(router_expected_seen);
    if (frame) stats.tx_payload_committed += frame->word_payload;
  }
  router_expected_seen = sequence & 255;
}

long Link::router_frame_payload() const {
  const Frame* frame = retry_frame(router_expected_seen);
  return frame ? frame->word_payload : 0;
}

void Link::hold_stale(const std::vector<Word>& words) {
  stale_frame = words;
  stale_waiting = true;
}

void Link::queue_packet(int vc, const std::vector<uint32_t>& packet, int payload_bytes, uint64_t tag) {
  for (uint32_t value : packet) tx_words[vc].push_back(value);
  tx_packet_words[vc].push_back(int(packet.size()));
  tx_packet_bytes[vc].push_back(payload_bytes);
  tx_packet_tags[vc].push_back(tag);
}

}
