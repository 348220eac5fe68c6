#include "traffic.h"

#include <cstdio>
#include <iterator>
#include <tuple>

#include "coding.h"

namespace partner {

namespace {

uint32_t mix(uint32_t value) {
  value ^= value >> 16;
  value *= 0x7FEB352D;
  value ^= value >> 15;
  value *= 0x846CA68B;
  value ^= value >> 16;
  return value;
}

// prbs-31, x^31 + x^28 + 1, 32 bits per step
uint32_t prbs31(uint32_t& state) {
  uint32_t out = 0;
  for (int i = 0; i < 32; i++) {
    uint32_t bit = ((state >> 30) ^ (state >> 27)) & 1;
    state = ((state << 1) | bit) & 0x7FFFFFFF;
    out = (out << 1) | bit;
  }
  return out;
}

const uint8_t imitated[12] = {K28_5, K28_1, K28_3, K28_0, K28_2, K28_6, K28_4, K23_7, K27_7, K29_7, K28_7, K30_7};

}

uint32_t imitation_word(int index, uint32_t random) {
  uint8_t bytes[3] = {imitated[index % 12], uint8_t(random), uint8_t(random >> 8)};
  if (bytes[0] == K28_4) bytes[2] &= 1;
  return bytes[0] | (bytes[1] << 8) | (bytes[2] << 16) | (uint32_t(crc8(bytes, 3)) << 24);
}

std::vector<uint32_t> build_packet(const PacketId& id) {
  int words = (id.length + 3) / 4;
  std::vector<uint32_t> packet;
  packet.reserve(words + 1);
  packet.push_back((id.destination & 0xFF) | ((id.length & 0xFFFF) << 8) | ((id.sequence & 0xFF) << 24));
  uint32_t state = mix(id.source_port * 0x9E3779B9u ^ id.source_vc << 8 ^ id.destination << 16 ^ id.sequence * 0x85EBCA6Bu) & 0x7FFFFFFF;
  if (state == 0) state = 1;
  for (int i = 0; i < words; i++) {
    uint32_t value;
    if (i == 0)
      value = (id.source_port & 0xFF) | ((id.source_vc & 0xFF) << 8) | ((id.destination & 0xFF) << 16) | (uint32_t(id.mode) << 24);
    else if (i == 1)
      value = id.sequence;
    else if (id.mode == Mode::imitate && (i & 1) == 0)
      value = imitation_word(i / 2, prbs31(state));
    else
      value = prbs31(state);
    packet.push_back(value);
  }
  int spare = words * 4 - id.length;
  if (spare > 0) packet.back() &= 0xFFFFFFFFu >> (8 * spare);
  return packet;
}

// FNV-1a over the channel and bytes 3 to 7, folded to 24 bits
uint32_t bc_check(uint8_t channel, uint64_t data) {
  uint32_t hash = (2166136261u ^ channel) * 16777619u;
  for (int k = 3; k < 8; k++) hash = (hash ^ uint8_t(data >> (8 * k))) * 16777619u;
  return (hash ^ (hash >> 24)) & 0xFFFFFF;
}

uint64_t bc_message(int source, uint32_t serial, uint8_t channel) {
  uint64_t data = uint64_t(source & 0xFF) << 56 | uint64_t(serial) << 24;
  return data | bc_check(channel, data);
}

bool FlowKey::operator<(const FlowKey& other) const {
  return std::tie(source_port, source_vc, out_port, out_vc) <
         std::tie(other.source_port, other.source_vc, other.out_port, other.out_vc);
}

std::string FlowKey::text() const {
  char text[64];
  snprintf(text, sizeof text, "%d.%d->%d.%d", source_port, source_vc, out_port, out_vc);
  return text;
}

void Scoreboard::error(const std::string& text) {
  errors++;
  if (messages.size() < 40) messages.push_back(text);
}

FlowKey Scoreboard::key_of(int source_port, int source_vc, int destination) const {
  Route target = route(source_port, source_vc, destination);
  return FlowKey{source_port, source_vc, target.valid ? target.port : -1, target.valid ? target.vc : -1};
}

uint32_t Scoreboard::next_sequence(int source_port, int source_vc, int destination) {
  return flows[key_of(source_port, source_vc, destination)].next_send++;
}

// a pending packet holds its launch time, UINT64_MAX until its first word leaves
void Scoreboard::sent(const PacketId& id, uint64_t) {
  if (id.mode == Mode::stale) return;
  flows[key_of(id.source_port, id.source_vc, id.destination)].pending[id.sequence] = UINT64_MAX;
  packets_sent++;
}

void Scoreboard::launched(int source_port, int source_vc, int destination, uint32_t sequence, uint64_t now) {
  auto& pending = flows[key_of(source_port, source_vc, destination)].pending;
  auto found = pending.find(sequence);
  if (found != pending.end() && found->second == UINT64_MAX) found->second = now;
}

// Only a packet already launched when a window on either of its ports
// closed may be lost. A window of an output without an active lane covers
// only packets to that output, which the router discards when they find no
// room.
Scoreboard::Loss Scoreboard::lossable(const FlowKey& key, uint64_t launch_time, uint64_t now) const {
  bool no_lane = false;
  if (launch_time == UINT64_MAX) return Loss::error;
  for (const LossWindow& window : windows) {
    if (window.opened > now) continue;
    if (window.output_only) {
      if (window.port == key.out_port && launch_time < window.closed) no_lane = true;
    } else if (window.port == -1 || window.port == key.source_port) {
      if (launch_time < window.closed) return Loss::reset;
    } else if (window.port == key.out_port) {
      if (window.closed == UINT64_MAX || launch_time < window.closed + out_margin) return Loss::reset;
    }
  }
  return no_lane ? Loss::no_lane : Loss::error;
}

void Scoreboard::lost(const FlowKey& key, uint32_t sequence, uint64_t launch_time, uint64_t now, const char* how) {
  char text[200];
  Loss loss = lossable(key, launch_time, now);
  if (loss == Loss::error) {
    snprintf(text, sizeof text, "flow %s: packet %u %s", key.text().c_str(), sequence, how);
    error(text);
    return;
  }
  packets_lost_allowed++;
  if (loss == Loss::no_lane && key.out_port >= 0 && key.out_port < 4) packets_lost_no_lane[key.out_port]++;
}

void Scoreboard::open_window(int port, uint64_t now, bool output_only) {
  for (LossWindow& window : windows)
    if (window.port == port && window.output_only == output_only && window.closed == UINT64_MAX) return;
  windows.push_back({port, now, UINT64_MAX, output_only});
}

void Scoreboard::close_window(int port, uint64_t when, bool output_only) {
  for (LossWindow& window : windows)
    if (window.port == port && window.output_only == output_only && window.closed == UINT64_MAX) window.closed = when;
}

void Scoreboard::received(int port, int vc, const std::vector<uint32_t>& packet, uint64_t now) {
  char text[200];
  int length = (packet[0] >> 8) & 0xFFFF;
  if (packet.size() < 3 || length < 8) {
    snprintf(text, sizeof text, "port %d VC %d: packet of %d bytes is not from a generator", port, vc, length);
    error(text);
    return;
  }
  PacketId id;
  id.source_port = packet[1] & 0xFF;
  id.source_vc = (packet[1] >> 8) & 0xFF;
  id.destination = (packet[1] >> 16) & 0xFF;
  id.mode = Mode(packet[1] >> 24);
  id.sequence = packet[2];
  id.length = length;
  if (id.mode == Mode::stale) {
    stale_delivered++;
    snprintf(text, sizeof text, "port %d VC %d: stale frame from port %d delivered", port, vc, id.source_port);
    error(text);
    return;
  }
  if (id.source_port > 3 || id.source_vc > 7 || (id.mode != Mode::normal && id.mode != Mode::imitate)) {
    snprintf(text, sizeof text, "port %d VC %d: corrupted flow word %08x", port, vc, packet[1]);
    error(text);
    return;
  }
  Route target = route(id.source_port, id.source_vc, id.destination);
  FlowKey key{id.source_port, id.source_vc, port, vc};
  if (!target.valid || target.port != port || target.vc != vc) {
    snprintf(text, sizeof text, "flow %s: destination %d misrouted", key.text().c_str(), id.destination);
    error(text);
    return;
  }
  std::vector<uint32_t> reference = build_packet(id);
  if (reference != packet) {
    size_t word = 0;
    while (word < packet.size() && word < reference.size() && packet[word] == reference[word]) word++;
    snprintf(text, sizeof text, "flow %s: packet %u corrupted at word %zu of %zu", key.text().c_str(), id.sequence, word, packet.size());
    error(text);
  }
  Flow& flow = flows[key];
  if (id.sequence < flow.expected) {
    snprintf(text, sizeof text, "flow %s: packet %u arrived after %u (%s)", key.text().c_str(), id.sequence,
             flow.expected - 1, flow.pending.count(id.sequence) || flow.missed.count(id.sequence) ? "reordered" : "duplicated");
    error(text);
    flow.pending.erase(id.sequence);
    return;
  }
  for (uint32_t missing = flow.expected; missing < id.sequence; missing++) {
    auto found = flow.pending.find(missing);
    if (found == flow.pending.end()) continue;
    long errors_before = errors;
    snprintf(text, sizeof text, "lost (next arrived %u)", id.sequence);
    lost(key, missing, found->second, now, text);
    if (errors != errors_before) flow.missed.insert(missing);
    flow.pending.erase(found);
  }
  if (!flow.pending.count(id.sequence)) {
    snprintf(text, sizeof text, "flow %s: packet %u was never sent", key.text().c_str(), id.sequence);
    error(text);
  }
  flow.pending.erase(id.sequence);
  flow.expected = id.sequence + 1;
  packets_received++;
}

uint64_t Scoreboard::launch_time(int port, int vc, const std::vector<uint32_t>& packet) const {
  if (packet.size() < 3) return 0;
  FlowKey key{int(packet[1] & 0xFF), int((packet[1] >> 8) & 0xFF), port, vc};
  auto flow = flows.find(key);
  if (flow == flows.end()) return 0;
  auto found = flow->second.pending.find(packet[2]);
  if (found == flow->second.pending.end() || found->second == UINT64_MAX) return 0;
  return found->second;
}

// A message goes to every port with broadcast enabled but its source.
void Scoreboard::bc_entered(int source, uint32_t serial, uint8_t channel, uint64_t entry) {
  std::vector<BcRecord>& records = bc_records[source & 3];
  if (records.size() <= serial) records.resize(serial + 1);
  BcRecord& record = records[serial];
  if (record.entry) return;
  record.channel = channel;
  record.entry = entry;
  record.targets = bc_enabled & ~(1 << source) & 7;
  bc_entries.insert(entry);
  bc_entered_count++;
  bc_entered_from[source & 3]++;
}

// a host message whose BC_SEND write was refused never entered
void Scoreboard::bc_refused(int source, uint32_t serial) {
  std::vector<BcRecord>& records = bc_records[source & 3];
  if (serial >= records.size() || !records[serial].entry) return;
  auto found = bc_entries.find(records[serial].entry);
  if (found != bc_entries.end()) bc_entries.erase(found);
  records[serial] = BcRecord();
  bc_entered_count--;
  bc_entered_from[source & 3]--;
}

void Scoreboard::bc_error(const std::string& text) {
  bc_errors++;
  if (messages.size() < 60) messages.push_back(text);
}

// Overtaking is judged by the scenario, because the guarantee covers only a
// message that waits for no BC credit and no other message.
void Scoreboard::bc_note(const std::string& text) {
  if (bc_notes.size() < 10) bc_notes.push_back(text);
}

// A message counts as alone when no other message entered from 3 us before
// it to 0.5 us after it, so that none can have queued ahead of it at an output.
void Scoreboard::bc_received(int port, uint8_t channel, uint64_t data, uint64_t arrival) {
  BcPortStats& stats = bc_port[port];
  char text[200];
  stats.received++;
  bc_checked++;
  int source = int(data >> 56);
  uint32_t serial = uint32_t(data >> 24);
  if ((data & 0xFFFFFF) != bc_check(channel, data)) {
    stats.bad_check++;
    snprintf(text, sizeof text, "port %d: message %016llx on channel %d fails its check", port, (unsigned long long)data, channel);
    bc_error(text);
    return;
  }
  if (source > 3 || serial >= bc_records[source].size() || !bc_records[source][serial].entry) {
    stats.unknown++;
    snprintf(text, sizeof text, "port %d: message %u of source %d was never sent", port, serial, source);
    bc_error(text);
    return;
  }
  BcRecord& record = bc_records[source][serial];
  if (record.channel != channel) {
    stats.bad_check++;
    snprintf(text, sizeof text, "port %d: message %u of source %d on channel %d, sent on %d", port, serial, source, channel, record.channel);
    bc_error(text);
    return;
  }
  stats.received_from[source]++;
  if (!((record.targets >> port) & 1)) {
    stats.misdelivered++;
    snprintf(text, sizeof text, "port %d: message %u of source %d is not for this port", port, serial, source);
    bc_error(text);
  }
  if ((record.received >> port) & 1) {
    stats.duplicates++;
    snprintf(text, sizeof text, "port %d: message %u of source %d received again", port, serial, source);
    bc_error(text);
    return;
  }
  record.received |= 1 << port;
  if (long(serial) < stats.last_serial[source]) {
    stats.out_of_order++;
    snprintf(text, sizeof text, "port %d: message %u of source %d after %ld", port, serial, source, stats.last_serial[source]);
    bc_error(text);
  } else {
    stats.last_serial[source] = serial;
  }

  double latency_ns = (double(arrival) - double(record.entry)) * 1e-6;
  stats.latency_count++;
  if (latency_ns > stats.latency_max_ns) stats.latency_max_ns = latency_ns;
  auto first = bc_entries.lower_bound(record.entry > 3000000000ull ? record.entry - 3000000000ull : 0);
  auto last = bc_entries.upper_bound(record.entry + 500000000ull);
  if (std::distance(first, last) == 1) {
    stats.alone_count++;
    if (latency_ns > stats.alone_max_ns) stats.alone_max_ns = latency_ns;
  }

  bool overtaken = stats.packet_entry_max > record.entry;
  if (overtaken) {
    stats.overtaken++;
    snprintf(text, sizeof text, "port %d: message %u of source %d arrived after a packet that entered %.3f us after it", port,
             serial, source, double(stats.packet_entry_max - record.entry) * 1e-9);
    bc_note(text);
  }
  stats.recent.push_back({arrival, record.entry, source, serial, overtaken});
  while (!stats.recent.empty() && stats.recent.front().time + 2000000000000ull < arrival) stats.recent.pop_front();
}

// A packet whose header came in a frame that began before a message arrived
// must have entered the router before that message.
void Scoreboard::bc_packet(int port, uint64_t header_frame_time, uint64_t entry) {
  BcPortStats& stats = bc_port[port];
  if (entry > stats.packet_entry_max) stats.packet_entry_max = entry;
  for (auto it = stats.recent.rbegin(); it != stats.recent.rend() && it->time > header_frame_time; ++it) {
    if (it->overtaken || entry <= it->entry) continue;
    it->overtaken = true;
    stats.overtaken++;
    char text[200];
    snprintf(text, sizeof text, "port %d: a packet that entered %.3f us after message %u of source %d began ahead of it",
             port, double(entry - it->entry) * 1e-9, it->serial, it->source);
    bc_note(text);
  }
}

long Scoreboard::bc_outstanding() const {
  long count = 0;
  for (const auto& records : bc_records)
    for (const BcRecord& record : records)
      if (record.entry) count += __builtin_popcount(record.targets & ~record.received);
  return count;
}

// A copy that never arrived is covered by a loss window of its source or
// its output, as a packet is, or else by the output's BC_DROPPED.
void Scoreboard::bc_finish(uint64_t now) {
  for (auto& stats : bc_port) stats.missing = stats.unexplained = 0;
  for (int source = 0; source < 4; source++)
    for (const BcRecord& record : bc_records[source]) {
      if (!record.entry) continue;
      for (int port = 0; port < 3; port++) {
        if (!(((record.targets & ~record.received) >> port) & 1)) continue;
        bc_port[port].missing++;
        if (lossable(FlowKey{source, 0, port, 0}, record.entry, now) == Loss::error) bc_port[port].unexplained++;
      }
    }
}

long Scoreboard::bc_lost() const {
  long lost = 0;
  for (int port = 0; port < 3; port++)
    if (bc_port[port].unexplained > bc_dropped[port]) lost += bc_port[port].unexplained - bc_dropped[port];
  return lost;
}

long Scoreboard::bc_unreached(int source) const {
  long count = 0;
  for (const BcRecord& record : bc_records[source & 3])
    if (record.entry && record.targets && !(record.targets & record.received)) count++;
  return count;
}

long Scoreboard::bc_missed(int source, int port) const {
  long count = 0;
  for (const BcRecord& record : bc_records[source & 3])
    if (record.entry && (((record.targets & ~record.received) >> port) & 1)) count++;
  return count;
}

long Scoreboard::outstanding() const {
  long count = 0;
  for (const auto& entry : flows) count += long(entry.second.pending.size());
  return count;
}

void Scoreboard::finish(uint64_t now) {
  bc_finish(now);
  for (auto& entry : flows) {
    for (auto& pending : entry.second.pending) lost(entry.first, pending.first, pending.second, now, "never arrived");
    entry.second.pending.clear();
  }
}

void Scoreboard::print_summary() const {
  printf("scoreboard: %ld sent, %ld received, %ld lost within reset windows, %ld errors\n", packets_sent,
         packets_received, packets_lost_allowed, errors);
  if (bc_entered_count)
    printf("scoreboard: broadcast: %ld messages entered, %ld copies checked, %ld errors, copies missing at ports 0 to 2: %ld %ld %ld (%ld %ld %ld outside loss windows)\n",
           bc_entered_count, bc_checked, bc_errors, bc_port[0].missing, bc_port[1].missing, bc_port[2].missing,
           bc_port[0].unexplained, bc_port[1].unexplained, bc_port[2].unexplained);
  for (const std::string& message : messages) printf("scoreboard: %s\n", message.c_str());
  for (const std::string& note : bc_notes) printf("scoreboard: broadcast: %s\n", note.c_str());
}

}
