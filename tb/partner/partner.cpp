#include "partner.h"

#include <cmath>
#include <cstdio>
#include <memory>

namespace partner {

namespace {

const double unit_interval_ps = 1e6 / 600.0;

// a word's 40 bit times, in fs
const uint64_t word_fs = uint64_t(40 * unit_interval_ps * 1e3);

// looped packets are not the scoreboard's
const uint64_t untracked = ~uint64_t(0);

uint32_t fold(uint32_t hash, uint32_t word) { return (hash ^ word) * 16777619u; }

}

Partner::Partner(int port_number, Scoreboard* board) : port(port_number), scoreboard(board), random(1234 + port_number) {
  link.deliver = [this](int vc, std::vector<uint32_t>& packet) { deliver(vc, packet); };
  link.on_clear = [this] { scoreboard->open_window(port, now); };
  link.on_up = [this] { scoreboard->close_window(port, now); };
  link.on_launch = [this](int vc, uint64_t tag) {
    if (tag != untracked) scoreboard->launched(port, vc, int(tag >> 32), uint32_t(tag), now);
  };
  link.on_commit = [this](const Frame&) {
    if (measure.mark && measure.rx_switch && !measure.rx_commit) measure.rx_commit = now;
  };
  link.on_acked = [this](const Frame& frame) {
    if (measure.mark && measure.tx_change && !measure.acked && frame.sent_tick >= measure.tx_change_tick) measure.acked = now;
  };
  link.on_stale = [this](bool sent) { (sent ? stale_sent : stale_answer) = now; };
  // a message enters the router when the EDF of its BC frame has left the pins
  link.on_bc_sent = [this](const Message& message) {
    scoreboard->bc_entered(port, uint32_t(message.data >> 24), message.channel, now + word_fs);
  };
  link.on_bc_commit = [this](const Message& message, uint64_t arrival) { bc_arrived(message, arrival); };
  reset_all();
}

void Partner::reset_all() {
  for (int lane = 0; lane < 4; lane++) {
    lane_tx[lane].reset();
    lane_rx[lane].reset();
    lane_init[lane].reset(lane_enabled[lane]);
    lane_init[lane].first_active_reached = false;
  }
  ml_tx.reset();
  ml_rx.reset();
  link.reset();
  bit_phase = 0;
}

// The stale frame is numbered 0 and carries one packet to the next port. It
// is held until the router answers this end's step-0 request, so that it
// arrives after the router's clear and before the step-1 request.
void Partner::reset_link(bool stale_frame) {
  link.reset();
  stale_answer = stale_sent = 0;
  if (!stale_frame) return;
  PacketId id{port, 0, ((port + 1) % 3) * 8, Mode::stale, 0, 60};
  std::vector<uint32_t> packet = build_packet(id);
  std::vector<Word> words;
  words.push_back(sdf_word(0, 0));
  for (uint32_t value : packet) words.push_back(data_word(value));
  words.push_back(edf_word(crc16_frame(sdf_word(0, 0).data, packet)));
  link.hold_stale(words);
}

int Partner::tx_step(uint64_t time, double& delay_ps) {
  now = time;
  if (bit_phase == 0) tick();
  bit_phase = bit_phase == 39 ? 0 : bit_phase + 1;
  int pins = 0;
  for (int lane = 0; lane < 4; lane++)
    if (lane_tx[lane].next_bit()) pins |= 1 << lane;
  clock_level = !clock_level;
  if (clock_level) pins |= 16;
  if (clock_stopped) pins = 0;
  double ppm = ppm_offset;
  if (ppm_drift != 0) ppm += ppm_drift * std::sin(2 * M_PI * (double(time) * 1e-9) / drift_period_us);
  if (ppm > 100) ppm = 100;
  if (ppm < -100) ppm = -100;
  delay_ps = unit_interval_ps * (1 + ppm * 1e-6);
  return pins;
}

void Partner::tick() {
  ticks++;
  int active = 0;
  for (int lane = 0; lane < 4; lane++) {
    bool before = lane_init[lane].state == LaneState::active;
    lane_init[lane].tick(lane_rx[lane].status, init_config, lane, lane_enabled[lane]);
    bool after = lane_init[lane].state == LaneState::active;
    if (before && !after) {
      ml_rx.lane_inactive(lane);
      lane_left_count++;
      if (measure.mark && !measure.lane_left) measure.lane_left = now;
    }
    if (after) active |= 1 << lane;
  }
  lanes_active = active;
  // the loop holds its packets in the receive buffer, and so withholds credit, while its send queue is full
  if (loopback.from >= 0) link.sink_stalled[loopback.from] = link.tx_queued(loopback.to) >= traffic.queue_words;
  link.now = now;
  if (bc_every_us > 0 && now >= bc_next_time) {
    bc_queue_new();
    bc_next_time = now + uint64_t(bc_every_us * 1e9);
  }
  while (bc_flood && link.bc_queue.size() < 8) bc_queue_new();
  link.tick(active);
  generate();
  Row row = ml_tx.row(active, ml_rx.epoch, [this](Word& word, Kind& kind) { return link.next_word(word, kind); });
  if (row.change_round && measure.mark && !measure.tx_change) {
    measure.tx_change = now;
    measure.tx_change_tick = link.ticks;
  }
  for (int lane = 0; lane < 4; lane++) {
    if (lane_init[lane].state == LaneState::active)
      lane_tx[lane].send_word(row.words[lane], row.kinds[lane], row.change_round, row.report_round, row.words[lane].error);
    else if (lane_init[lane].sending_low())
      lane_tx[lane].send_low();
    else
      lane_tx[lane].send_word(lane_init[lane].init_out(lane), Kind::init, false);
  }
}

bool Partner::rx_sample(uint64_t time, int bits) {
  now = time;
  if (rx_clock_stopped) return false;
  rx_clock_present = true;
  rx_bits++;
  bool any = false;
  for (int lane = 0; lane < 4; lane++) {
    bool value = (bits >> lane) & 1;
    if (!rx_delay[lane].empty()) {
      rx_delay[lane].push_back(value);
      value = rx_delay[lane].front();
      rx_delay[lane].pop_front();
    }
    if (rx_killed[lane]) value = false;
    Word word;
    bool active = lane_init[lane].state == LaneState::active;
    bool got = lane_rx[lane].bit(value, active, word);
    trace_status(lane);
    if (!got) continue;
    words_received++;
    trace_received(lane, word);
    // a BC word or BC FCT on any lane, whether or not the link takes it
    if (!word.error && (word.k & 1) && (word.byte(0) == K29_7 || (word.byte(0) == K23_7 && (word.byte(1) & 8))))
      bc_words_seen++;
    if (active) {
      ml_rx.push(lane, word);
      any = true;
    }
  }
  if (!any) return true;
  to_link.clear();
  ml_rx.process(lanes_active, to_link);
  link.now = now;

  // the router's report of this end's epoch counts once its round is consumed, as in the router
  for (int ack : ml_rx.acks)
    if (ml_tx.peer_report(ack)) link.epoch_reported();
  ml_rx.acks.clear();

  for (auto& item : to_link) {
    if (item.second == Kind::init) {
      if (measure.mark && !measure.rx_switch && now > measure.mark) measure.rx_switch = now;
      switched_since_armed = true;
      link.map_switch();
    } else if (rx_corrupt_resend > 0 && switched_since_armed && link.up() && link.rx_in_frame && link.rx_frame_nack_held &&
               (rx_corrupt_data ? item.second == Kind::data && link.rx_frame.words.empty() : item.second == Kind::edf)) {
      // as a symbol error on that word would be received
      Word erroneous = item.first;
      erroneous.error = true;
      rx_corrupt_resend--;
      rx_resends_corrupted++;
      rx_corrupt_sequence = link.rx_frame.sequence;
      rx_corrupt_time = now;
      rx_corrupt_nacks = link.stats.nacks_sent;
      link.receive(erroneous, Kind::error);
    } else {
      link.receive(item.first, item.second);
    }
  }
  return true;
}

void Partner::rx_clock_lost(uint64_t time) {
  now = time;
  for (int lane = 0; lane < 4; lane++) lane_rx[lane].clock_lost();
  if (rx_clock_present) {
    rx_clock_present = false;
    link.disconnect();
  }
}

void LaneTrace::add_head(LanePeriod& period, const Word& word) {
  if (period.head_done || period.head.size() >= 64) return;
  period.head.push_back(word);
  Word copy = word;
  if (classify(copy) == Kind::align) period.head_done = true;
}

// A loss of signal or sync on this end's receiver breaks the pairing of
// periods, which starts again at the router's next ACTIVE period.
void Partner::trace_status(int lane) {
  LaneTrace& lane_trace = trace[lane];
  const LaneRxStatus& status = lane_rx[lane].status;
  int losses = status.los_events + status.sync_losses;
  if (losses != lane_trace.losses_seen) {
    lane_trace.losses_seen = losses;
    if (lane_trace.paired) lane_trace.periods_unobserved += long(lane_trace.router_closed.size());
    lane_trace.paired = false;
    lane_trace.receiving = false;
    lane_trace.router_closed.clear();
    lane_trace.received_closed.clear();
  }
  if (status.init12_words != lane_trace.init12_seen) {
    lane_trace.init12_seen = status.init12_words;
    if (lane_trace.receiving) {
      lane_trace.receiving = false;
      if (lane_trace.paired) lane_trace.received_closed.push_back(lane_trace.received);
      trace_compare(lane);
    }
  }
}

// an erroneous word between periods may be a damaged INIT word, so it starts none
void Partner::trace_received(int lane, const Word& word) {
  LaneTrace& lane_trace = trace[lane];
  if (!lane_trace.receiving) {
    if (word.error) return;
    lane_trace.receiving = true;
    lane_trace.received = LanePeriod();
  }
  lane_trace.received.words++;
  lane_trace.add_head(lane_trace.received, word);
}

void Partner::trace_active(int lane, bool active) {
  LaneTrace& lane_trace = trace[lane];
  if (active == lane_trace.router_active) return;
  lane_trace.router_active = active;
  if (active) {
    if (!lane_trace.paired && lane_rx[lane].status.in_sync && !lane_trace.receiving) {
      lane_trace.paired = true;
      lane_trace.router_closed.clear();
      lane_trace.received_closed.clear();
    }
    lane_trace.router = LanePeriod();
    return;
  }
  if (!lane_trace.paired) {
    lane_trace.periods_unobserved++;
    return;
  }
  lane_trace.router_closed.push_back(lane_trace.router);
  trace_compare(lane);
}

void Partner::trace_write(int lane, bool late, uint32_t data, int k) {
  LaneTrace& lane_trace = trace[lane];
  if (late || !lane_trace.router_active) {
    lane_trace.late_words++;
    return;
  }
  lane_trace.router.words++;
  Word word;
  word.data = data;
  word.k = uint8_t(k);
  lane_trace.add_head(lane_trace.router, word);
}

// A word that entered the queue after ACTIVE fell and still went out would
// make the period longer than what was written while ACTIVE, or, sent at the
// start of the next period, put itself ahead of that period's first words.
// Erroneous words received match anything, because they keep their slot.
// Periods still open are compared as far as both sides have got, and even
// then no more words can have arrived than were written.
void Partner::trace_compare(int lane) {
  LaneTrace& lane_trace = trace[lane];
  while (!lane_trace.router_closed.empty() && !lane_trace.received_closed.empty()) {
    trace_check(lane, lane_trace.router_closed.front(), lane_trace.received_closed.front());
    lane_trace.router_closed.pop_front();
    lane_trace.received_closed.pop_front();
  }
}

void Partner::trace_flush() {
  for (int lane = 0; lane < 4; lane++) {
    LaneTrace& lane_trace = trace[lane];
    if (lane_trace.paired && lane_trace.router_active && lane_trace.receiving && lane_trace.router_closed.empty() &&
        lane_trace.received_closed.empty())
      trace_check(lane, lane_trace.router, lane_trace.received);
  }
}

void Partner::trace_check(int lane, const LanePeriod& written, const LanePeriod& got) {
  LaneTrace& lane_trace = trace[lane];
  lane_trace.periods_checked++;
  char text[200] = "";
  if (got.words > written.words)
    snprintf(text, sizeof text, "%ld words received in the period, %ld written while ACTIVE", got.words, written.words);
  size_t common = std::min(got.head.size(), written.head.size());
  for (size_t i = 0; i < common && !text[0]; i++) {
    const Word& in = got.head[i];
    const Word& out = written.head[i];
    if (!in.error && (in.data != out.data || in.k != out.k))
      snprintf(text, sizeof text, "word %zu of the period received as %s, written as %s", i, word_text(in).c_str(),
               word_text(out).c_str());
  }
  if (!text[0] && got.head_done && written.head_done && got.head.size() != written.head.size())
    snprintf(text, sizeof text, "first ALIGN received as word %zu of the period, written as word %zu", got.head.size() - 1,
             written.head.size() - 1);
  if (!text[0]) return;
  lane_trace.failures++;
  if (trace_faults.size() < 10) trace_faults.push_back("lane " + std::to_string(lane) + ": " + text);
}

void Partner::generate() {
  if (!traffic.enabled) return;
  if (traffic.rate_gbps > 0) {
    tokens += traffic.rate_gbps * 1e9 / 8 * 40 * unit_interval_ps * 1e-12;
    if (tokens > 4096) tokens = 4096;
  }
  for (int guard = 0; guard < 16; guard++) {
    if (traffic.rate_gbps > 0 && tokens < 0) return;
    int vc = -1;
    for (int i = 0; i < 8 && vc < 0; i++) {
      int candidate = (traffic_turn + i) & 7;
      if (((traffic.vc_mask >> candidate) & 1) && link.tx_queued(candidate) < traffic.queue_words) vc = candidate;
    }
    if (vc < 0) return;
    traffic_turn = (vc + 1) & 7;
    int length = traffic.fixed_length;
    if (length == 0) length = std::uniform_int_distribution<int>(traffic.min_length, traffic.max_length)(random);
    int out;
    if (traffic.pattern == 0) {
      out = (port + 1) % 3;
    } else if (traffic.pattern == 1 || traffic.pattern == 3) {
      out = (port + 1 + std::uniform_int_distribution<int>(0, 1)(random)) % 3;
      // pattern 3 sends to port 2 on VC 0 only
      if (traffic.pattern == 3 && out == 2 && vc != 0) out = port == 0 ? 1 : 0;
    } else {
      out = peer;
    }
    PacketId id;
    id.source_port = port;
    id.source_vc = vc;
    id.destination = out * 8 + vc;
    id.mode = traffic.imitate_every > 0 && ++imitate_count % traffic.imitate_every == 0 ? Mode::imitate : Mode::normal;
    id.sequence = scoreboard->next_sequence(port, vc, id.destination);
    id.length = length;
    link.queue_packet(vc, build_packet(id), length, uint64_t(id.destination) << 32 | id.sequence);
    scoreboard->sent(id, now);
    packets_generated++;
    tokens -= length;
  }
}

void Partner::deliver(int vc, std::vector<uint32_t>& packet) {
  if (vc == loopback.from) {
    send_back(packet);
    return;
  }
  if (capture[vc].on) {
    capture[vc].packets++;
    capture[vc].words += long(packet.size());
    for (uint32_t word : packet) capture[vc].hash = fold(capture[vc].hash, word);
    return;
  }
  uint64_t entry = scoreboard->launch_time(port, vc, packet);
  if (entry) {
    scoreboard->bc_packet(port, link.delivering_time, entry);
    // planted: a held message is taken in only after a packet that entered after it
    if (bc_plant_code == 5 && !bc_held.empty()) {
      const Message& held = bc_held.front().message;
      const auto& records = scoreboard->bc_records[(held.data >> 56) & 3];
      uint32_t serial = uint32_t(held.data >> 24);
      if (serial < records.size() && entry > records[serial].entry) {
        scoreboard->bc_received(port, held.channel, held.data, bc_held.front().arrival);
        bc_held.pop_front();
      }
    }
  }
  if (drop_next > 0) {
    drop_next--;
    return;
  }
  if (duplicate_next > 0) {
    duplicate_next--;
    scoreboard->received(port, vc, packet, now);
  }
  if (swap_next > 0 && swapped_vc < 0) {
    swap_next--;
    swapped = packet;
    swapped_vc = vc;
    return;
  }
  scoreboard->received(port, vc, packet, now);
  if (swapped_vc >= 0 && swapped_vc == vc) {
    scoreboard->received(port, vc, swapped, now);
    swapped_vc = -1;
  }
}

void Partner::bc_queue_new() {
  Message message;
  message.channel = uint8_t(bc_serial);
  message.data = bc_message(port, bc_serial, message.channel);
  bc_serial++;
  link.bc_queue.push_back(message);
}

// Planted faults of the receiver, for the negative case: 1 drops a message,
// 2 takes it twice, 3 takes it after the next message of its source, 4 takes
// it 3 us late and 5 takes it after a packet that entered after it.
void Partner::bc_arrived(const Message& message, uint64_t arrival) {
  int source = int(message.data >> 56);
  if (bc_plant_count > 0) {
    bc_plant_count--;
    bc_planted++;
    if (bc_plant_code == 1) return;
    if (bc_plant_code == 2) scoreboard->bc_received(port, message.channel, message.data, arrival);
    if (bc_plant_code == 3 || bc_plant_code == 5) {
      bc_held.push_back({message, arrival});
      return;
    }
    if (bc_plant_code == 4) arrival += 3000000000ull;
  }
  scoreboard->bc_received(port, message.channel, message.data, arrival);
  if (bc_plant_code == 3 && !bc_held.empty() && int(bc_held.front().message.data >> 56) == source) {
    scoreboard->bc_received(port, bc_held.front().message.channel, bc_held.front().message.data, bc_held.front().arrival);
    bc_held.pop_front();
  }
}

// A planted word is altered before the frame's CRC is taken, so the far
// end's link layer commits it and only a payload check can find it.
void Partner::send_back(std::vector<uint32_t>& packet) {
  if (loopback.plant_word >= 0 && int(packet.size()) > loopback.plant_word) {
    packet[loopback.plant_word] ^= 1u << loopback.plant_bit;
    loopback.planted++;
    loopback.planted_packet = loopback.packets;
    loopback.plant_word = -1;
  }
  if (loopback.destination >= 0) packet[0] = (packet[0] & ~0xFFu) | uint32_t(loopback.destination & 0xFF);
  if (loopback.drop > 0) {
    loopback.drop--;
    loopback.dropped++;
    return;
  }
  if (loopback.swap > 0 && loopback.held.empty()) {
    loopback.swap--;
    loopback.held = packet;
    return;
  }

  auto send = [this](const std::vector<uint32_t>& words) {
    loopback.packets++;
    loopback.words += long(words.size());
    for (uint32_t word : words) loopback.hash = fold(loopback.hash, word);
    link.queue_packet(loopback.to, words, int((words[0] >> 8) & 0xFFFF), untracked);
  };
  send(packet);
  if (loopback.duplicate > 0) {
    loopback.duplicate--;
    loopback.duplicated++;
    send(packet);
  }
  if (!loopback.held.empty()) {
    send(loopback.held);
    loopback.held.clear();
    loopback.swapped++;
  }
}

void Partner::set(const std::string& key, int index, double value) {
  int number = int(value);
  if (key == "ppm") ppm_offset = value;
  else if (key == "drift_ppm") ppm_drift = value;
  else if (key == "drift_period_us") drift_period_us = value;
  else if (key == "skew_bits") lane_tx[index].set_skew(number);
  else if (key == "kill") lane_tx[index].kill(number != 0);
  else if (key == "burst") lane_tx[index].arm_burst(number);
  else if (key == "flip_idle") lane_tx[index].arm_flip(Corruption::idle, number);
  else if (key == "flip_data") lane_tx[index].arm_flip(Corruption::data, number);
  else if (key == "flip_change_align") lane_tx[index].arm_flip(Corruption::change_align, number);
  else if (key == "flip_report_align") lane_tx[index].arm_flip(Corruption::report_align, number);
  else if (key == "corrupt_data") link.arm_corruption(corrupt_data, index, number);
  else if (key == "corrupt_edf") link.arm_corruption(corrupt_edf, index, number);
  else if (key == "corrupt_inserted") link.arm_corruption(corrupt_inserted, index, number);
  else if (key == "corrupt_recompute") link.corrupt_recompute = number != 0;
  else if (key == "corrupt_resend") link.arm_resend_corruption(number);
  else if (key == "clock_stop") clock_stopped = number != 0;
  else if (key == "rx_flip_idle") lane_rx[index].arm_flip(Corruption::idle, number);
  else if (key == "rx_flip_data") lane_rx[index].arm_flip(Corruption::data, number);
  else if (key == "rx_flip_change_align") lane_rx[index].arm_flip(Corruption::change_align, number);
  else if (key == "rx_burst") lane_rx[index].faults.burst_left = number;
  else if (key == "rx_corrupt_resend" || key == "rx_corrupt_resend_data") {
    rx_corrupt_resend = number;
    rx_corrupt_data = key == "rx_corrupt_resend_data";
    switched_since_armed = false;
  }
  else if (key == "rx_nack_until_commit") link.nack_until_commit = number != 0;
  else if (key == "rx_kill") {
    if (number != 0 && !rx_killed[index]) rx_kills[index]++;
    rx_killed[index] = number != 0;
  }
  else if (key == "rx_skew_bits") rx_delay[index].resize(size_t(number), false);
  else if (key == "rx_clock_stop") {
    if (number != 0 && !rx_clock_stopped) rx_clock_stops++;
    rx_clock_stopped = number != 0;
  }
  else if (key == "router_expected") link.router_expected(number);
  else if (key == "trace_flush") trace_flush();
  else if (key == "withhold") link.withhold[index] = number != 0;
  else if (key == "sink_stall") link.sink_stalled[index] = number != 0;
  else if (key == "loopback") {
    if (loopback.from >= 0) link.sink_stalled[loopback.from] = false;
    loopback.from = number < 0 ? -1 : index & 7;
    loopback.to = number & 7;
  }
  else if (key == "loop_plant") {
    loopback.plant_word = index;
    loopback.plant_bit = number & 31;
  }
  else if (key == "loop_drop") loopback.drop = number;
  else if (key == "loop_duplicate") loopback.duplicate = number;
  else if (key == "loop_swap") loopback.swap = number;
  else if (key == "loop_destination") loopback.destination = number;
  else if (key == "capture") capture[index & 7].on = number != 0;
  else if (key == "lane_enable") lane_enabled[index] = number != 0;
  else if (key == "lane_reset") lane_init[index].request_reset();
  else if (key == "hold_started") {
    lane_init[index].held = number != 0;
    if (number != 0) lane_init[index].request_reset();
  }
  else if (key == "hold_init1") init_config.hold_init1 = number != 0;
  else if (key == "init_timeout_ticks") init_config.timeout_ticks = number;
  else if (key == "retry_ticks") link.config.retry_ticks = number;
  else if (key == "port_down_ticks") link.config.port_down_ticks = number;
  else if (key == "reset_link") reset_link(number != 0);
  else if (key == "restart_multilane") ml_tx.reset();
  else if (key == "traffic") traffic.enabled = number != 0;
  else if (key == "pattern") traffic.pattern = number;
  else if (key == "length") traffic.fixed_length = number;
  else if (key == "min_length") traffic.min_length = number;
  else if (key == "max_length") traffic.max_length = number;
  else if (key == "vc_mask") traffic.vc_mask = number;
  else if (key == "rate_gbps") traffic.rate_gbps = value;
  else if (key == "imitate_every") traffic.imitate_every = number;
  else if (key == "queue_words") traffic.queue_words = number;
  else if (key == "peer") peer = number;
  else if (key == "seed") random.seed(number);
  else if (key == "drop") drop_next = number;
  else if (key == "duplicate") duplicate_next = number;
  else if (key == "swap") swap_next = number;
  else if (key == "mark") measure = Measure{now};
  else if (key == "bc_enable") link.bc_enable = number != 0;
  else if (key == "legacy") link.legacy = number != 0;
  else if (key == "bc_send")
    for (int i = 0; i < index; i++) bc_queue_new();
  else if (key == "bc_every_us") {
    bc_every_us = value;
    bc_next_time = now;
  }
  else if (key == "bc_flood") bc_flood = number != 0;
  else if (key == "bc_withhold") link.bc_withhold = number != 0;
  else if (key == "bc_corrupt") link.bc_corrupt_armed[index & 3] = number;
  else if (key == "bc_drop_fct") link.bc_drop_fct = number;
  else if (key == "bc_clear_latency") {
    BcPortStats& bc = scoreboard->bc_port[port];
    bc.latency_count = bc.alone_count = 0;
    bc.latency_max_ns = bc.alone_max_ns = 0;
  }
  else if (key == "bc_plant") {
    bc_plant_code = index;
    bc_plant_count = number;
  }
  else {
    fprintf(stderr, "partner %d: unknown setting %s\n", port, key.c_str());
    unknown_settings++;
  }
}

double Partner::get(const std::string& key, int index) const {
  const LinkStats& stats = link.stats;
  if (key == "up") return link.up();
  if (key == "idle") {
    for (int vc = 0; vc < 8; vc++)
      if (link.tx_queued(vc)) return 0;
    return link.retry.empty() && !link.in_frame && link.bc_queue.empty();
  }
  if (key == "lanes_active") return lanes_active;
  if (key == "lane_state") return int(lane_init[index].state);
  if (key == "tx_map") return ml_tx.map;
  if (key == "rx_map") return ml_rx.discarding ? 0 : ml_rx.map;
  if (key == "tx_payload") return stats.tx_payload_acked;
  if (key == "tx_payload_committed") return stats.tx_payload_committed;
  if (key == "rx_payload_committed") return stats.rx_payload_committed;
  if (key == "tx_frame_bound") return link.router_frame_payload();
  if (key == "rx_frame_bound") return link.rx_frame_bytes();
  if (key == "duplicates") return stats.duplicates;
  if (key == "switch_resends") return stats.switch_resends;
  if (key == "epoch_nacks") return stats.epoch_nacks;
  if (key == "repeat_nacks_ignored") return stats.repeat_nacks_ignored;
  if (key == "report_rounds") return ml_tx.report_rounds;
  if (key == "rounds") return ml_tx.rounds;
  if (key == "resends_corrupted") return link.resends_corrupted;
  if (key == "resend_corrupt_sequence") return link.resend_corrupt_sequence;
  if (key == "rx_resends_corrupted") return rx_resends_corrupted;
  if (key == "rx_corrupt_sequence") return rx_corrupt_sequence;
  if (key == "rx_corrupt_time") return double(rx_corrupt_time);
  if (key == "rx_corrupt_nacks") return rx_corrupt_nacks;
  if (key == "stale_frames") return stats.stale_frames;
  if (key == "stale_commits") return stats.stale_commits;
  if (key == "stale_answer_time") return double(stale_answer);
  if (key == "stale_sent_time") return double(stale_sent);
  if (key == "rx_flips_done") return lane_rx[index].faults.flips_done;
  if (key == "rx_burst_done") return lane_rx[index].faults.burst_done;
  if (key == "rx_burst_left") return lane_rx[index].faults.burst_left;
  if (key == "rx_kills") return rx_kills[index];
  if (key == "rx_clock_stops") return rx_clock_stops;
  if (key == "trace_checked" || key == "trace_unobserved" || key == "trace_failures" || key == "trace_late") {
    long total = 0;
    for (const LaneTrace& lane_trace : trace)
      total += key == "trace_checked" ? lane_trace.periods_checked
               : key == "trace_unobserved" ? lane_trace.periods_unobserved
               : key == "trace_failures" ? lane_trace.failures
                                         : lane_trace.late_words;
    return double(total);
  }
  if (key == "rx_payload") return stats.rx_payload;
  if (key == "rx_payload_vc") return stats.rx_payload_vc[index & 7];
  if (key == "rx_words_vc") return stats.rx_words_vc[index & 7];
  if (key == "rx_packets") return stats.rx_packets;
  if (key == "tx_packets") return stats.tx_packets_acked;
  if (key == "frames_sent") return stats.frames_sent;
  if (key == "frames_resent") return stats.frames_resent;
  if (key == "frames_committed") return stats.frames_committed;
  if (key == "nacks_sent") return stats.nacks_sent;
  if (key == "nacks_received") return stats.nacks_received;
  if (key == "crc_errors") return stats.crc_errors;
  if (key == "corrupted_data") return stats.corrupted[corrupt_data];
  if (key == "corrupted_edf") return stats.corrupted[corrupt_edf];
  if (key == "corrupted_inserted") return stats.corrupted[corrupt_inserted];
  if (key == "corrupted") return stats.corrupted[0] + stats.corrupted[1] + stats.corrupted[2];
  if (key == "corrupted_vcs") return stats.corrupted_vcs;
  if (key == "corrupted_resent") return stats.corrupted_resent;
  if (key == "corruptions_pending") return link.corruptions_pending();
  if (key == "sequence_errors") return stats.sequence_errors;
  if (key == "retry_timeouts") return stats.retry_timeouts;
  if (key == "violations") return stats.violations;
  if (key == "link_resets") return stats.link_resets;
  if (key == "clears") return stats.clears;
  if (key == "stale_answers") return stats.stale_answers;
  if (key == "malformed") return stats.malformed;
  if (key == "switches") return ml_rx.switches;
  if (key == "resyncs") return ml_rx.resyncs;
  if (key == "round_errors") return ml_rx.round_errors;
  if (key == "change_rounds") return ml_tx.change_rounds;
  if (key == "repeat_rounds") return ml_tx.repeat_rounds;
  if (key == "lane_left") return lane_left_count;
  if (key == "bursts") return lane_rx[index].status.bursts;
  if (key == "los_events") return lane_rx[index].status.los_events;
  if (key == "symbol_errors") return lane_rx[index].status.symbol_errors;
  if (key == "burst_done") return lane_tx[index].burst_done;
  if (key == "burst_left") return lane_tx[index].burst_left;
  if (key == "flips_done") return lane_tx[index].flips_done;
  if (key == "reinits") return lane_init[index].reinits;
  if (key == "tx_queued") return link.tx_queued(index);
  if (key == "rx_held") return link.rx_held[index];
  if (key == "deepest") return double(ml_rx.deepest);
  if (key == "packets_generated") return packets_generated;
  if (key == "looped_packets") return loopback.packets;
  if (key == "looped_words") return loopback.words;
  if (key == "looped_hash") return loopback.hash;
  if (key == "loop_planted") return loopback.planted;
  if (key == "loop_planted_packet") return loopback.planted_packet;
  if (key == "loop_dropped") return loopback.dropped;
  if (key == "loop_duplicated") return loopback.duplicated;
  if (key == "loop_swapped") return loopback.swapped;
  if (key == "captured_packets") return capture[index & 7].packets;
  if (key == "captured_words") return capture[index & 7].words;
  if (key == "captured_hash") return capture[index & 7].hash;
  if (key == "mark") return double(measure.mark);
  if (key == "lane_left_time") return double(measure.lane_left);
  if (key == "rx_switch_time") return double(measure.rx_switch);
  if (key == "rx_commit_time") return double(measure.rx_commit);
  if (key == "tx_change_time") return double(measure.tx_change);
  if (key == "acked_time") return double(measure.acked);
  if (key == "unknown_settings") return unknown_settings;
  const BcPortStats& bc = scoreboard->bc_port[port];
  if (key == "bc_sent") return stats.bc_sent;
  if (key == "bc_queued") return double(link.bc_queue.size());
  if (key == "bc_credit") return link.bc_credit();
  if (key == "bc_committed") return stats.bc_committed;
  if (key == "bc_frames_withdrawn") return stats.bc_withdrawn;
  if (key == "bc_fcts_received") return stats.bc_fcts_received;
  if (key == "bc_fcts_sent") return stats.bc_fcts_sent;
  if (key == "bc_fcts_dropped") return stats.bc_fcts_dropped;
  if (key == "bc_corrupted") return stats.bc_corrupted;
  if (key == "bc_framing_errors") return stats.bc_framing_errors;
  if (key == "bc_words_seen") return bc_words_seen;
  if (key == "bc_planted") return bc_planted;
  if (key == "bc_held") return double(bc_held.size());
  if (key == "bc_received") return bc.received;
  if (key == "bc_received_from") return bc.received_from[index & 3];
  if (key == "bc_duplicates") return bc.duplicates;
  if (key == "bc_out_of_order") return bc.out_of_order;
  if (key == "bc_bad_check") return bc.bad_check;
  if (key == "bc_unknown") return bc.unknown;
  if (key == "bc_misdelivered") return bc.misdelivered;
  if (key == "bc_overtaken") return bc.overtaken;
  if (key == "bc_latency_max_ns") return bc.latency_max_ns;
  if (key == "bc_latency_count") return bc.latency_count;
  if (key == "bc_latency_alone_max_ns") return bc.alone_max_ns;
  if (key == "bc_latency_alone_count") return bc.alone_count;
  fprintf(stderr, "partner %d: unknown figure %s\n", port, key.c_str());
  return -1;
}

void Partner::report() const {
  const LinkStats& stats = link.stats;
  printf("partner %d: up %d lanes %x tx map %x rx map %x, frames sent %ld resent %ld committed %ld dup %ld, "
         "nacks %ld/%ld, crc %ld, seq %ld, timeouts %ld, link resets %ld, switches %ld, resyncs %ld, "
         "round errors %ld, lane exits %ld, violations %ld\n",
         port, link.up(), lanes_active, ml_tx.map, ml_rx.map, stats.frames_sent, stats.frames_resent,
         stats.frames_committed, stats.duplicates, stats.nacks_sent, stats.nacks_received, stats.crc_errors,
         stats.sequence_errors, stats.retry_timeouts, stats.link_resets, ml_rx.switches, ml_rx.resyncs,
         ml_rx.round_errors, lane_left_count, stats.violations);
  if (stats.corrupted_vcs)
    printf("partner %d: words corrupted after their CRC: %ld data, %ld EDF, %ld ACK or FCT in a frame, on VCs %02x; "
           "%ld of their frames resent\n",
           port, stats.corrupted[corrupt_data], stats.corrupted[corrupt_edf], stats.corrupted[corrupt_inserted],
           stats.corrupted_vcs, stats.corrupted_resent);
  if (stats.bc_sent || stats.bc_committed || bc_words_seen)
    printf("partner %d: broadcast: %ld messages sent, %ld BC frames withdrawn, %ld committed from the router, %ld BC FCTs "
           "received, %ld sent, %ld BC words or FCTs seen on the lanes, worst latency in %.1f ns\n",
           port, stats.bc_sent, stats.bc_withdrawn, stats.bc_committed, stats.bc_fcts_received, stats.bc_fcts_sent,
           bc_words_seen, scoreboard->bc_port[port].latency_max_ns);
  for (const std::string& fault : link.faults) printf("partner %d: %s\n", port, fault.c_str());
  for (const std::string& fault : trace_faults) printf("partner %d: lane queue trace, %s\n", port, fault.c_str());
}

bool Partner::healthy(std::string& why) const {
  if (link.stats.violations) {
    why = "protocol violations by the far end";
    return false;
  }
  if (unknown_settings) {
    why = "unknown settings";
    return false;
  }
  return true;
}

Partner* partner_at(int port) {
  static std::unique_ptr<Partner> partners[4];
  if (port < 0 || port > 3) return nullptr;
  if (!partners[port]) partners[port].reset(new Partner(port, &global_scoreboard()));
  return partners[port].get();
}

Scoreboard& global_scoreboard() {
  static Scoreboard board;
  if (!board.route) board.route = table_route;
  return board;
}

Route table_route(int, int, int destination) {
  Route route;
  route.valid = destination < 32;
  route.port = destination / 8;
  route.vc = destination % 8;
  return route;
}

}
