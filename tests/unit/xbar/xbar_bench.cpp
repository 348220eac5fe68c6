#include "xbar_bench.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>

static uint64_t mix(uint64_t value) {
  value += 0x9E3779B97F4A7C15ull;
  value = (value ^ (value >> 30)) * 0xBF58476D1CE4E5B9ull;
  value = (value ^ (value >> 27)) * 0x94D049BB133111EBull;
  return value ^ (value >> 31);
}

uint32_t Packet::word(int k) const {
  if (k == 0) return header();
  int index = k - 1;
  uint32_t value = index == 0 ? id : uint32_t(mix(uint64_t(id) << 16 | uint64_t(index)));
  int bytes = std::min(4, length - 4 * index);
  if (bytes < 4) value &= (1u << (8 * bytes)) - 1;
  return value;
}

bool Packet::may(Fate fate) const {
  for (const Outcome &outcome : outcomes)
    if (outcome.fate == fate) return true;
  return false;
}

bool Packet::involves(int port) const {
  if (in_port == port) return true;
  for (const Outcome &outcome : outcomes)
    if (outcome.fate != Fate::no_route && outcome.port == port) return true;
  return false;
}

Bench::Bench(uint64_t seed, const std::string &breaking, const std::string &case_name)
    : rng(seed), name(case_name), breaking_(breaking) {
  trace_ = getenv("XBAR_TRACE") != nullptr;
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(2);
  context_->randSeed(int(seed & 0x7FFFFFFF));
  top_ = std::make_unique<Vxbar_wrap>(context_.get());
  in_pins_[0] = {&top_->in0_head_valid, &top_->in0_head_header, &top_->in0_grant, &top_->in0_grant_vc,
                 &top_->in0_valid, &top_->in0_data, &top_->in0_last};
  in_pins_[1] = {&top_->in1_head_valid, &top_->in1_head_header, &top_->in1_grant, &top_->in1_grant_vc,
                 &top_->in1_valid, &top_->in1_data, &top_->in1_last};
  in_pins_[2] = {&top_->in2_head_valid, &top_->in2_head_header, &top_->in2_grant, &top_->in2_grant_vc,
                 &top_->in2_valid, &top_->in2_data, &top_->in2_last};
  out_pins_[0] = {&top_->out0_valid, &top_->out0_vc, &top_->out0_data, &top_->out0_last,
                  &top_->out0_room_valid, &top_->out0_room_vc, &top_->out0_room_count};
  out_pins_[1] = {&top_->out1_valid, &top_->out1_vc, &top_->out1_data, &top_->out1_last,
                  &top_->out1_room_valid, &top_->out1_room_vc, &top_->out1_room_count};
  out_pins_[2] = {&top_->out2_valid, &top_->out2_vc, &top_->out2_data, &top_->out2_last,
                  &top_->out2_room_valid, &top_->out2_room_vc, &top_->out2_room_count};
  packets.emplace_back();
  for (auto &history : route_history_) history.push_back({0, 0});

  // power-up reset, with a rising edge on rst
  top_->clk = 0;
  top_->rst = 0;
  top_->eval();
  set_reset(true);
  step(4);
  set_reset(false);
}

Bench::~Bench() { top_->final(); }

void Bench::fail(const char *check, const char *format, ...) {
  errors_++;
  int &count = error_counts_[check];
  count++;
  if (count > 5) return;
  char text[512];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  printf("  error %s [%s] cycle %lld: %s\n", name.c_str(), check, (long long)now, text);
}

std::string Bench::error_summary() const {
  std::string text;
  for (const auto &entry : error_counts_) {
    if (!text.empty()) text += ", ";
    text += entry.first + " x" + std::to_string(entry.second);
  }
  return text;
}

// levels and table

void Bench::set_reset(bool on) {
  if (on && !level_.rst) flush_all();
  if (!on && level_.rst) reset_release_ = now;
  level_.rst = on;
}

void Bench::set_connected(int port, bool on) {
  level_.connected = uint8_t(on ? level_.connected | 1 << port : level_.connected & ~(1 << port));
}

void Bench::set_lanes_up(int port, bool on) {
  level_.lanes_up = uint8_t(on ? level_.lanes_up | 1 << port : level_.lanes_up & ~(1 << port));
}

void Bench::set_quiesce(int port, bool on) {
  bool was = (level_.quiesce >> port) & 1;
  if (on && !was) quiesce_since_[port] = now;
  if (!on) quiesce_since_[port] = -1;
  level_.quiesce = uint8_t(on ? level_.quiesce | 1 << port : level_.quiesce & ~(1 << port));
}

void Bench::write_route(int dest, uint8_t value) { writes_.push_back({dest, value}); }

// destination 8 (port + 3 k) + vc routes to (port, vc); 192 to 255 are invalid, with junk
// in the other bits
uint8_t Bench::standard_entry(int dest) {
  if (dest < 192) return route((dest / 8) % 3, dest % 8);
  return uint8_t(dest & 0x1F);
}

void Bench::program_standard_routes() {
  for (int dest = 0; dest < 256; dest++) write_route(dest, standard_entry(dest));
  step(260);
}

int Bench::dest_for(int port, int vc) { return 8 * (port + 3 * int(rng() % 8)) + vc; }

int Bench::invalid_dest() { return int(192 + rng() % 64); }

uint8_t Bench::table_value(int dest, int64_t cycle) const {
  const auto &history = route_history_[dest];
  for (auto entry = history.rbegin(); entry != history.rend(); ++entry)
    if (entry->first <= cycle) return entry->second;
  return 0;
}

// traffic

uint32_t Bench::add_packet(int port, int vc, int dest, int length) {
  if (length < 1 || length > kMaxLength) fail("bench", "packet of %d bytes asked for", length);
  Packet packet;
  packet.id = uint32_t(packets.size());
  packet.in_port = port;
  packet.in_vc = vc;
  packet.dest = uint8_t(dest);
  packet.tag = uint8_t(rng());
  packet.length = length;
  packet.created = now;
  packets.push_back(packet);
  InputModel &input = in_[port];
  input.queue[vc].push_back(packet.id);
  input.words[vc] += packet.words();
  return packet.id;
}

void Bench::drain_words(int port, int vc, int words) {
  OutputModel &output = out_[port];
  words = std::min(words, output.occupancy[vc]);
  output.occupancy[vc] -= words;
  output.pending[vc] += words;
}

void Bench::flush_all() {
  for (int port = 0; port < kPorts; port++) {
    InputModel &input = in_[port];
    for (int vc = 0; vc < kVcs; vc++) {
      for (uint32_t id : input.queue[vc]) packets[id].state = State::flushed;
      input.queue[vc].clear();
      input.words[vc] = 0;
      input.head_ready[vc] = 0;
      input.next_length[vc] = 0;
    }
    input.streaming = false;
    input.next = 0;
    input.busy_until = -1;
    OutputModel &output = out_[port];
    for (int vc = 0; vc < kVcs; vc++) {
      output.occupancy[vc] = 0;
      output.pending[vc] = 0;
      returned_[port][vc] = 0;
      kept_low_[port][vc] = 0;
      kept_high_[port][vc] = 0;
      for (auto &slot : return_ring_[port][vc]) slot = 0;
    }
    output.in_packet = false;
  }
  for (uint32_t id : active) packets[id].state = State::flushed;
  active.clear();
  settling_.clear();
  leaving_.clear();
  for (auto &a : flows_)
    for (auto &b : a)
      for (auto &c : b)
        for (auto &queue : c) queue.clear();
  for (auto &history : route_history_) history.push_back({now, 0});
}

// time

void Bench::step(int64_t cycles) {
  for (int64_t i = 0; i < cycles; i++) cycle();
}

bool Bench::run_until(const std::function<bool()> &done, int64_t limit, const char *what) {
  for (int64_t i = 0; i < limit; i++) {
    if (done()) return true;
    cycle();
  }
  if (done()) return true;
  fail("stuck", "%s did not happen within %lld cycles", what, (long long)limit);
  return false;
}

bool Bench::idle() const {
  for (int port = 0; port < kPorts; port++) {
    const InputModel &input = in_[port];
    if (input.streaming || input.next) return false;
    for (int vc = 0; vc < kVcs; vc++)
      if (!input.queue[vc].empty()) return false;
    if (out_[port].in_packet) return false;
  }
  return active.empty() && settling_.empty();
}

bool Bench::settle(int64_t limit) {
  generating = false;
  for (auto &input : in_)
    for (int &length : input.next_length) length = 0;
  bool done = run_until([this] { return idle(); }, limit, "draining every input");
  if (!done) {
    for (int port = 0; port < kPorts; port++)
      for (int vc = 0; vc < kVcs; vc++)
        if (!in_[port].queue[vc].empty()) {
          const Packet &head = packets[in_[port].queue[vc].front()];
          uint8_t value = table_value(head.dest, now);
          fail("stuck", "input %d VC %d holds %zu packets, head %u to destination %d (entry 0x%02x)",
               port, vc, in_[port].queue[vc].size(), head.id, head.dest, value);
        }
  }
  step(kSettle);
  return done;
}

void Bench::finish() {
  int64_t no_route_low[kPorts] = {}, no_route_high[kPorts] = {};
  int64_t discard_low[kPorts] = {}, discard_high[kPorts] = {};
  for (Packet &packet : packets) {
    if (packet.id == 0) continue;
    if (packet.state == State::queued) {
      fail("stuck", "packet %u from input %d VC %d never granted", packet.id, packet.in_port, packet.in_vc);
      continue;
    }
    if (packet.state != State::granted && packet.state != State::discarded) continue;
    std::vector<Outcome> drops;
    for (const Outcome &outcome : packet.outcomes)
      if (outcome.fate != Fate::deliver) drops.push_back(outcome);
    if (drops.empty()) {
      if (!packet.missing)
        fail("lost", "packet %u from input %d VC %d granted at %lld never delivered", packet.id,
             packet.in_port, packet.in_vc, (long long)packet.granted);
      continue;
    }
    for (const Outcome &outcome : drops) {
      int64_t *low = outcome.fate == Fate::no_route ? no_route_low : discard_low;
      int64_t *high = outcome.fate == Fate::no_route ? no_route_high : discard_high;
      if (drops.size() == 1) low[outcome.port]++;
      high[outcome.port]++;
    }
  }
  for (int port = 0; port < kPorts; port++) {
    if (seen_no_route[port] < no_route_low[port] || seen_no_route[port] > no_route_high[port])
      fail("ev_no_route count", "input %d: %lld strobes, expected %lld to %lld", port,
           (long long)seen_no_route[port], (long long)no_route_low[port], (long long)no_route_high[port]);
    if (seen_discard[port] < discard_low[port] || seen_discard[port] > discard_high[port])
      fail("ev_discard count", "output %d: %lld strobes, expected %lld to %lld", port,
           (long long)seen_discard[port], (long long)discard_low[port], (long long)discard_high[port]);
    if (out_[port].in_packet) fail("gap", "output %d ends inside a packet", port);
  }
}

// measurement

void Bench::measure_start() {
  measure_from_ = now;
  for (int port = 0; port < kPorts; port++) {
    mark_in_[port] = in_[port].moved;
    mark_out_[port] = out_[port].moved;
    mark_idle_[port] = in_[port].idle_with_work;
    in_[port].idle_run_max = 0;
  }
}

void Bench::measure_stop() {
  measured_cycles_ = std::max<int64_t>(1, now - measure_from_);
  for (int port = 0; port < kPorts; port++) {
    measured_in_[port] = in_[port].moved - mark_in_[port];
    measured_out_[port] = out_[port].moved - mark_out_[port];
    measured_idle_[port] = in_[port].idle_with_work - mark_idle_[port];
    measured_run_[port] = in_[port].idle_run_max;
  }
}

// reference

const Levels &Bench::levels_at(int64_t cycle) const {
  cycle = std::max(cycle, std::max<int64_t>(0, now - kHistory + 1));
  return level_ring_[cycle % kHistory];
}

int64_t Bench::returned_at(int port, int vc, int64_t cycle) const {
  cycle = std::max(cycle, std::max<int64_t>(0, now - kHistory + 1));
  cycle = std::max(cycle, reset_release_);
  if (cycle > now) cycle = now;
  return return_ring_[port][vc][cycle % kHistory];
}

void Bench::on_grant(Packet &packet) {
  int64_t grant = now;
  packet.state = State::granted;
  packet.granted = grant;
  active.insert(packet.id);

  std::vector<uint8_t> values;
  for (int64_t t = std::max(grant - kRouteWindow, reset_release_); t <= grant + 1; t++) {
    uint8_t value = table_value(packet.dest, t);
    if (std::find(values.begin(), values.end(), value) == values.end()) values.push_back(value);
  }

  int length = packet.words();
  bool short_of_room = false;
  int64_t best_room = 0;
  auto add = [&packet](Outcome outcome) {
    if (std::find(packet.outcomes.begin(), packet.outcomes.end(), outcome) == packet.outcomes.end())
      packet.outcomes.push_back(outcome);
  };
  for (uint8_t value : values) {
    if (!(value & 0x20)) {
      add({Fate::no_route, packet.in_port, 0});
      continue;
    }
    int port = (value >> 3) & 3;
    int vc = value & 7;
    if (port == 3) {
      fail("bench", "entry 0x%02x names port 3", value);
      continue;
    }
    int64_t room_high = kTxDepth - kept_low_[port][vc] + returned_at(port, vc, grant);
    int64_t room_low = kTxDepth - kept_high_[port][vc] + returned_at(port, vc, grant - kReturnWindow);
    bool connected_seen[2] = {false, false};
    bool lanes_seen[2] = {false, false};
    for (int64_t t = grant - kRouteWindow; t <= grant; t++) {
      const Levels &levels = levels_at(t);
      connected_seen[(levels.connected >> port) & 1] = true;
      lanes_seen[(levels.lanes_up >> port) & 1] = true;
    }
    for (int connected = 0; connected < 2; connected++) {
      if (!connected_seen[connected]) continue;
      if (!connected) {
        add({Fate::discard, port, 0});
        continue;
      }
      for (int lanes = 0; lanes < 2; lanes++) {
        if (!lanes_seen[lanes]) continue;
        if (lanes) {
          if (room_high >= length) {
            add({Fate::deliver, port, vc});
          } else {
            short_of_room = true;
            best_room = room_high;
          }
        } else {
          if (room_high >= length) add({Fate::deliver, port, vc});
          if (room_low < length) add({Fate::discard, port, 0});
        }
      }
    }
  }
  if (packet.outcomes.empty()) {
    uint8_t value = values.back();
    int port = (value >> 3) & 3;
    int vc = value & 7;
    if (short_of_room)
      fail("room", "packet %u of %d words granted to output %d VC %d with at most %lld words of room (DR-04)",
           packet.id, length, port, vc, (long long)best_room);
    packet.outcomes.push_back({Fate::deliver, port, vc});
  }

  if (trace_) {
    printf("trace grant %u at %lld head %lld in %d.%d dest %d words %d:", packet.id, (long long)grant,
           (long long)packet.head_since, packet.in_port, packet.in_vc, packet.dest, length);
    for (const Outcome &outcome : packet.outcomes) printf(" %d/%d/%d", int(outcome.fate), outcome.port, outcome.vc);
    for (uint8_t value : values) {
      int port = (value >> 3) & 3, vc = value & 7;
      if (value & 0x20)
        printf(" room %lld..%lld", (long long)(kTxDepth - kept_high_[port][vc] + returned_at(port, vc, grant - kReturnWindow)),
               (long long)(kTxDepth - kept_low_[port][vc] + returned_at(port, vc, grant)));
    }
    printf("\n");
  }
  int deliveries = 0;
  for (const Outcome &outcome : packet.outcomes) {
    if (outcome.fate != Fate::deliver) continue;
    deliveries++;
    kept_high_[outcome.port][outcome.vc] += length;
    flows_[packet.in_port][packet.in_vc][outcome.port][outcome.vc].push_back(packet.id);
  }
  if (deliveries == 1 && packet.outcomes.size() == 1) {
    kept_low_[packet.outcomes[0].port][packet.outcomes[0].vc] += length;
    packet.kept_counted = true;
  }

  for (int port = 0; port < kPorts; port++) {
    if (!packet.involves(port) || quiesce_since_[port] < 0) continue;
    if (grant - quiesce_since_[port] > kQuiesceWindow)
      fail("quiesce", "packet %u from input %d granted %lld cycles after quiesce_req[%d] rose", packet.id,
           packet.in_port, (long long)(grant - quiesce_since_[port]), port);
  }
}

void Bench::keep(Packet &packet, int port, int vc) {
  int length = packet.words();
  if (!packet.kept_counted) {
    kept_low_[port][vc] += length;
    for (const Outcome &outcome : packet.outcomes)
      if (outcome.fate == Fate::deliver && !(outcome.port == port && outcome.vc == vc))
        kept_high_[outcome.port][outcome.vc] -= length;
    packet.kept_counted = true;
  }
  packet.outcomes = {{Fate::deliver, port, vc}};
}

void Bench::resolve_discard(Packet &packet) {
  if (packet.state != State::granted) return;
  std::vector<Outcome> drops;
  for (const Outcome &outcome : packet.outcomes) {
    if (outcome.fate == Fate::deliver)
      kept_high_[outcome.port][outcome.vc] -= packet.words();
    else
      drops.push_back(outcome);
  }
  packet.outcomes = drops;
  packet.state = State::discarded;
  packet.finished = now;
  leaving_.push_back({now, packet.id});
}

void Bench::on_input_done(Packet &packet) {
  packet.input_done = now;
  if (trace_) printf("trace input done %u at %lld\n", packet.id, (long long)now);
  if (packet.state != State::granted) return;
  if (!packet.may(Fate::deliver)) {
    resolve_discard(packet);
    return;
  }
  settling_.push_back({now + kSettle, packet.id});
}

// a packet that has left its input and not reached an output by now never will
void Bench::settle_packet(Packet &packet) {
  if (packet.state != State::granted) return;
  for (int port = 0; port < kPorts; port++)
    if (out_[port].in_packet && out_[port].words.size() > 1 && out_[port].words[1] == packet.id) return;
  if (packet.may(Fate::no_route) || packet.may(Fate::discard)) {
    resolve_discard(packet);
    return;
  }
  if (!packet.missing) {
    packet.missing = true;
    fail("lost", "packet %u from input %d VC %d to output %d VC %d left its input at %lld and never arrived",
         packet.id, packet.in_port, packet.in_vc, packet.outcomes[0].port, packet.outcomes[0].vc,
         (long long)packet.input_done);
  }
  forget(packet);
}

// a lost packet never returns room, so it leaves the room count
void Bench::forget(Packet &packet) {
  for (const Outcome &outcome : packet.outcomes) {
    if (outcome.fate != Fate::deliver) continue;
    kept_high_[outcome.port][outcome.vc] -= packet.words();
    if (packet.kept_counted) kept_low_[outcome.port][outcome.vc] -= packet.words();
  }
  packet.kept_counted = false;
  leaving_.push_back({now, packet.id});
}

// input model

void Bench::drive_input(int port) {
  InputModel &input = in_[port];
  const InPins &pins = in_pins_[port];

  if (generating && generator && !level_.rst) {
    for (int vc = 0; vc < kVcs; vc++) {
      if (input.next_length[vc] == 0) {
        int dest = 0, length = 0;
        if (generator(port, vc, dest, length)) {
          input.next_length[vc] = length;
          input.next_dest[vc] = dest;
        }
      }
      if (input.next_length[vc] == 0) continue;
      int words = (input.next_length[vc] + 3) / 4 + 1;
      if (input.words[vc] + words > rx_limit) continue;
      add_packet(port, vc, input.next_dest[vc], input.next_length[vc]);
      input.next_length[vc] = 0;
    }
  }

  uint8_t heads = 0;
  for (int vc = 0; vc < kVcs; vc++) {
    if (!input.queue[vc].empty() && now >= input.head_ready[vc]) heads |= uint8_t(1 << vc);
  }
  if (broken("starve") && now % 100 < 50) heads = 0;
  if (broken("throttle") && port == 0 && now % 100 < 50) heads = 0;
  for (int vc = 0; vc < kVcs; vc++) {
    uint32_t header = (heads >> vc) & 1 ? packets[input.queue[vc].front()].header() : uint32_t(rng());
    (*pins.head_header)[vc] = header;
  }
  *pins.head_valid = heads;
  input.head_driven = heads;
  if (broken("nohead")) input.head_driven &= 0xFE;

  if (input.streaming) {
    const Packet &packet = packets[input.current];
    bool last = input.index == packet.words() - 1;
    *pins.valid = 1;
    *pins.data = packet.word(input.index);
    *pins.last = last && !(broken("lastdrop") && packet.id == 30);
    if (broken("bubble") && packet.id == 40 && input.index == 5) *pins.valid = 0;
  } else {
    *pins.valid = 0;
    *pins.data = uint32_t(rng());
    *pins.last = 0;
  }
}

void Bench::sample_input(int port) {
  InputModel &input = in_[port];
  const InPins &pins = in_pins_[port];

  if (level_.rst) {
    if (*pins.grant) fail("reset", "grant to input %d during reset", port);
    return;
  }

  bool waiting = input.head_driven != 0;
  if (!input.streaming && !input.next) {
    if (waiting) {
      input.idle_with_work++;
      input.idle_run++;
      input.idle_run_max = std::max(input.idle_run_max, input.idle_run);
    }
  } else {
    input.idle_run = 0;
  }
  if (!waiting) input.idle_run = 0;

  if (*pins.grant) {
    int vc = *pins.grant_vc & 7;
    if (now <= input.busy_until || input.next) {
      fail("grant while busy", "input %d granted VC %d while streaming packet %u (word %d of %d)", port, vc,
           input.current, input.index, packets[input.current].words());
    } else if (!((input.head_driven >> vc) & 1)) {
      fail("grant without head", "input %d granted VC %d whose head_valid is low", port, vc);
    } else {
      uint32_t id = input.queue[vc].front();
      input.queue[vc].pop_front();
      Packet &packet = packets[id];
      input.words[vc] -= packet.words();
      packet.head_since = std::max(packet.created, input.head_ready[vc]);
      input.head_ready[vc] = now + packet.words() + 1;
      input.busy_until = now + packet.words() - 1 + (broken("busylong") ? 3 : 0);
      input.next = id;
      on_grant(packet);
    }
  }

  if (input.streaming) {
    input.moved++;
    if (!(broken("bubble") && input.current == 40 && input.index == 5)) input.index++;
    if (input.index == packets[input.current].words()) {
      input.streaming = false;
      on_input_done(packets[input.current]);
    }
  }
  if (input.next) {
    input.streaming = true;
    input.current = input.next;
    input.index = 0;
    input.next = 0;
  }
}

// output model

void Bench::drive_room(int port) {
  OutputModel &output = out_[port];
  const OutPins &pins = out_pins_[port];
  *pins.room_valid = 0;
  *pins.room_vc = uint8_t(rng() & 7);
  *pins.room_count = uint16_t(rng() & 0x3FF);
  if (level_.rst) return;
  for (int i = 0; i < kVcs; i++) {
    int vc = (output.return_pointer + i) % kVcs;
    int pending = output.pending[vc];
    if (pending == 0) continue;
    if (pending < drain[port].threshold && output.occupancy[vc] > 0 && now - output.last_return[vc] < 256) continue;
    int count = std::min(pending, 1023);
    *pins.room_valid = 1;
    *pins.room_vc = uint8_t(vc);
    *pins.room_count = uint16_t(count);
    output.pending[vc] -= count;
    output.last_return[vc] = now;
    output.return_pointer = (vc + 1) % kVcs;
    returned_[port][vc] += broken("roomlie") ? count / 2 : count;
    break;
  }
}

void Bench::sample_output(int port) {
  OutputModel &output = out_[port];
  const OutPins &pins = out_pins_[port];

  if (level_.rst) {
    if (*pins.valid) fail("reset", "out%d_valid during reset", port);
    output.in_packet = false;
    return;
  }

  if (*pins.valid) {
    int vc = *pins.vc & 7;
    uint32_t data = *pins.data;
    if (!output.in_packet) {
      output.in_packet = true;
      output.vc = vc;
      output.words.clear();
      int length = int((data >> 8) & 0xFFFF);
      output.expected = (length >= 1 && length <= kMaxLength) ? (length + 3) / 4 + 1 : -1;
      if (output.expected < 0) fail("corrupted", "output %d header 0x%08x has length %d", port, data, length);
    } else {
      // the planted flip hits the first word 7 seen once 20 packets are delivered, whatever the timing
      bool flip = broken("vcflip") && !vc_flipped_ && output.words.size() == 7 && deliveries_ >= 20;
      if (flip) vc_flipped_ = true;
      int seen = flip ? vc ^ 1 : vc;
      if (seen != output.vc)
        fail("vc changed", "output %d word %zu on VC %d inside a packet on VC %d", port, output.words.size(), seen,
             output.vc);
    }
    output.words.push_back(data);
    output.moved++;
    if (++output.occupancy[output.vc] > kTxDepth)
      fail("overflow", "TX VC buffer %d of output %d holds %d words", output.vc, port, output.occupancy[output.vc]);
    if (*pins.last) {
      if (int(output.words.size()) != output.expected)
        fail("length", "output %d packet ends after %zu words, header says %d", port, output.words.size(),
             output.expected);
      output.in_packet = false;
      take_packet(port, output.vc, output.words);
    } else if (int(output.words.size()) == output.expected) {
      fail("length", "output %d packet has no last flag on word %d", port, output.expected);
    }
  } else if (output.in_packet) {
    fail("gap", "output %d transfer stopped after %zu of %d words", port, output.words.size(), output.expected);
    output.in_packet = false;
  }
}

void Bench::take_packet(int port, int vc, std::vector<uint32_t> &words) {
  deliveries_++;
  if (broken("drop") && deliveries_ == 50) return;
  if (broken("corrupt") && deliveries_ == 50 && words.size() > 3) words[3] ^= 0x10;
  if (broken("swap") && words.size() > 1 && words[1] < packets.size()) {
    const Packet &packet = packets[words[1]];
    int flow = ((packet.in_port * kVcs + packet.in_vc) * kPorts + port) * kVcs + vc;
    if (deliveries_ >= 50 && !swapped_) {
      held_ = words;
      held_flow_ = flow;
      swapped_ = true;
      return;
    }
    if (!held_.empty() && flow == held_flow_) {
      check_packet(port, vc, words);
      check_packet(port, vc, held_);
      held_.clear();
      return;
    }
  }
  check_packet(port, vc, words);
  if (broken("dup") && deliveries_ == 50) check_packet(port, vc, words);
}

void Bench::check_packet(int port, int vc, const std::vector<uint32_t> &words) {
  if (words.size() < 2) {
    fail("corrupted", "output %d VC %d packet of %zu words", port, vc, words.size());
    return;
  }
  uint32_t id = words[1];
  if (id == 0 || id >= packets.size()) {
    fail("corrupted", "output %d VC %d packet with unknown identifier 0x%08x", port, vc, id);
    return;
  }
  Packet &packet = packets[id];
  switch (packet.state) {
    case State::delivered:
      fail("duplicate", "packet %u delivered again on output %d VC %d", id, port, vc);
      return;
    case State::queued:
      fail("unexpected", "packet %u delivered on output %d before its grant", id, port);
      return;
    case State::flushed:
      fail("unexpected", "packet %u delivered on output %d after a reset flushed it", id, port);
      return;
    case State::discarded:
      fail("discarded packet delivered", "packet %u delivered on output %d VC %d", id, port, vc);
      return;
    case State::granted:
      break;
  }
  Outcome here{Fate::deliver, port, vc};
  if (std::find(packet.outcomes.begin(), packet.outcomes.end(), here) == packet.outcomes.end()) {
    if (!packet.may(Fate::deliver))
      fail("discarded packet delivered", "packet %u from input %d should be discarded, seen on output %d VC %d",
           id, packet.in_port, port, vc);
    else
      fail("misroute", "packet %u to destination %d seen on output %d VC %d, expected output %d VC %d", id,
           packet.dest, port, vc, packet.outcomes[0].port, packet.outcomes[0].vc);
    forget(packet);
    kept_low_[port][vc] += packet.words();
    kept_high_[port][vc] += packet.words();
    packet.state = State::delivered;
    return;
  }
  for (int k = 0; k < packet.words(); k++) {
    if (k >= int(words.size())) break;
    if (words[k] != packet.word(k)) {
      fail("corrupted", "packet %u word %d is 0x%08x, expected 0x%08x", id, k, words[k], packet.word(k));
      break;
    }
  }
  if (int(words.size()) != packet.words())
    fail("corrupted", "packet %u has %zu words, expected %d", id, words.size(), packet.words());

  if (packet.missing) {
    fail("reordered", "packet %u arrived after a later packet of its flow", id);
    kept_high_[port][vc] += packet.words();
  }
  auto &flow = flows_[packet.in_port][packet.in_vc][port][vc];
  while (!flow.empty() && flow.front() != id) {
    Packet &earlier = packets[flow.front()];
    flow.pop_front();
    if (earlier.state != State::granted) continue;
    if (earlier.outcomes.size() > 1) {
      kept_high_[port][vc] -= earlier.words();
      earlier.outcomes.erase(std::find(earlier.outcomes.begin(), earlier.outcomes.end(), here));
      continue;
    }
    if (!earlier.missing) {
      earlier.missing = true;
      fail("lost", "packet %u of flow %d.%d to %d.%d missing when packet %u arrived", earlier.id,
           packet.in_port, packet.in_vc, port, vc, id);
      forget(earlier);
    }
  }
  if (!flow.empty()) flow.pop_front();

  // stale entry after a write: latency of the old route
  const auto &history = route_history_[packet.dest];
  for (size_t i = history.size(); i-- > 1;) {
    if (history[i].first > packet.granted + 1) continue;
    uint8_t used = uint8_t(0x20 | port << 3 | vc);
    if (history[i].second != used && history[i - 1].second == used)
      stale_route_latency = std::max(stale_route_latency, packet.granted - (history[i].first - 1));
    break;
  }

  if (trace_) printf("trace deliver %u at %lld on %d.%d\n", id, (long long)now, port, vc);
  keep(packet, port, vc);
  packet.state = State::delivered;
  packet.out_port = port;
  packet.out_vc = vc;
  packet.finished = now;
  delivered_[packet.in_port][port]++;
  leaving_.push_back({now, id});
}

// one clock cycle: drive, settle, sample, edge

void Bench::cycle() {
  level_ring_[now % kHistory] = level_;

  top_->rst = level_.rst;
  top_->port_connected = broken("connected") ? 7 : level_.connected;
  top_->port_lanes_up = broken("lanes") ? 7 : level_.lanes_up;
  top_->quiesce_req = broken("noquiesce") ? 0 : level_.quiesce;
  if (broken("noreset") && now > 10) top_->rst = 0;

  bool writing = !writes_.empty();
  int address;
  if (writing) {
    Write write = writes_.front();
    writes_.pop_front();
    address = write.dest;
    top_->rt_write = 1;
    top_->rt_wdata = write.value;
    if (!level_.rst) {
      uint8_t value = broken("misroute") && (write.value & 0x20) ? uint8_t(write.value ^ 1) : write.value;
      route_history_[write.dest].push_back({now + 1, value});
    }
    last_write_value_ = write.value;
  } else {
    if (!read_addresses.empty()) {
      address = read_addresses.front();
      read_addresses.pop_front();
    } else {
      address = int(rng() & 0xFF);
    }
    top_->rt_write = 0;
    top_->rt_wdata = uint8_t(rng() & 0x3F);
  }
  top_->rt_address = uint8_t(address);

  for (int port = 0; port < kPorts; port++) drive_input(port);
  for (int port = 0; port < kPorts; port++) drive_room(port);
  for (int port = 0; port < kPorts; port++)
    for (int vc = 0; vc < kVcs; vc++) return_ring_[port][vc][now % kHistory] = returned_[port][vc];

  top_->clk = 0;
  top_->eval();

  // routing table read-back, two cycles after the address
  if (!level_.rst && !last_rst_ && !prior_rst_ && now > reset_release_ + 1) {
    int read = broken("rtread") ? (prior_address_ + 1) & 0xFF : prior_address_;
    uint8_t expected = table_value(read, now - 2);
    uint8_t seen = top_->rt_rdata;
    if (prior_write_ && prior_write_dest_ == prior_address_) {
      if (seen == prior_write_value_ && seen != expected) read_during_write_new++;
      else if (seen == expected && seen != prior_write_value_) read_during_write_old++;
      else if (seen != expected && seen != prior_write_value_) fail("rt_rdata", "entry %d read during its write gave 0x%02x, expected 0x%02x or 0x%02x", read, seen,
                expected, prior_write_value_);
    } else if (seen != expected) {
      fail("rt_rdata", "entry %d read 0x%02x, expected 0x%02x", read, seen, expected);
    }
  }

  for (int port = 0; port < kPorts; port++) sample_input(port);

  uint8_t no_route = top_->ev_no_route;
  uint8_t discard = top_->ev_discard;
  if (level_.rst) {
    if (no_route || discard) fail("reset", "event strobes 0x%x 0x%x during reset", no_route, discard);
  } else {
    for (int port = 0; port < kPorts; port++) {
      if ((no_route >> port) & 1) {
        strobes_no_route_++;
        if (!(broken("nrcount") && strobes_no_route_ % 5 == 0)) seen_no_route[port]++;
      }
      if ((discard >> port) & 1) {
        strobes_discard_++;
        if (!(broken("dcount") && strobes_discard_ % 5 == 0)) seen_discard[port]++;
      }
    }
  }

  // quiesced must mean that nothing moves to or from the port
  for (int port = 0; port < kPorts; port++) {
    if (level_.rst || quiesce_since_[port] < 0 || now - quiesce_since_[port] < 1) continue;
    if (!((top_->quiesced >> port) & 1)) continue;
    for (uint32_t id : active) {
      if (packets[id].involves(port)) {
        fail("quiesce", "quiesced[%d] high while packet %u (input %d) is in transfer", port, id,
             packets[id].in_port);
        break;
      }
    }
  }

  for (int port = 0; port < kPorts; port++) sample_output(port);

  for (size_t i = 0; i < settling_.size();) {
    if (settling_[i].first <= now) {
      settle_packet(packets[settling_[i].second]);
      settling_.erase(settling_.begin() + long(i));
    } else {
      i++;
    }
  }
  int64_t linger = broken("qearly") ? 50 : 0;
  for (size_t i = 0; i < leaving_.size();) {
    if (leaving_[i].first + linger <= now) {
      active.erase(leaving_[i].second);
      leaving_.erase(leaving_.begin() + long(i));
    } else {
      i++;
    }
  }

  // TX VC buffers drain
  if (!level_.rst) {
    for (int port = 0; port < kPorts; port++) {
      OutputModel &output = out_[port];
      output.credit = std::min(output.credit + drain[port].rate, 1.0);
      if (output.credit < 1.0) continue;
      for (int i = 0; i < kVcs; i++) {
        int vc = (output.drain_pointer + i) % kVcs;
        if (output.occupancy[vc] == 0 || ((drain[port].withheld >> vc) & 1)) continue;
        output.occupancy[vc]--;
        output.pending[vc] += broken("room2x") ? 2 : 1;
        output.credit -= 1.0;
        output.drain_pointer = (vc + 1) % kVcs;
        break;
      }
    }
  }

  prior_write_ = last_write_;
  prior_write_dest_ = last_write_dest_;
  prior_write_value_ = prior_last_write_value_;
  prior_last_write_value_ = last_write_value_;
  prior_address_ = last_address_;
  prior_rst_ = last_rst_;
  last_write_ = writing;
  last_write_dest_ = address;
  last_address_ = address;
  last_rst_ = level_.rst;

  top_->clk = 1;
  top_->eval();
  context_->timeInc(1);
  now++;
}
