#include "traffic.h"

#include <cstdio>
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

long Scoreboard::outstanding() const {
  long count = 0;
  for (const auto& entry : flows) count += long(entry.second.pending.size());
  return count;
}

void Scoreboard::finish(uint64_t now) {
  for (auto& entry : flows) {
    for (auto& pending : entry.second.pending) lost(entry.first, pending.first, pending.second, now, "never arrived");
    entry.second.pending.clear();
  }
}

void Scoreboard::print_summary() const {
  printf("scoreboard: %ld sent, %ld received, %ld lost within reset windows, %ld errors\n", packets_sent,
         packets_received, packets_lost_allowed, errors);
  for (const std::string& message : messages) printf("scoreboard: %s\n", message.c_str());
}

}
