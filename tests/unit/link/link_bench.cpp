#include "link_bench.h"

#include <algorithm>
#include <cctype>
#include <cstdio>

#include "verilated_syms.h"

const char *const kEventNames[kEvents] = {
    "frame_sent",     "frame_resent",  "nack_sent",     "nack_received",
    "crc_error",      "sequence_error", "retry_timeout", "parity_error",
    "packet_in",      "packet_out",    "link_reset",    "malformed"};

// words and codes

uint8_t crc8_3(uint8_t byte0, uint8_t byte1, uint8_t byte2) {
  uint8_t crc = 0xFF;
  for (uint8_t value : {byte0, byte1, byte2}) {
    crc ^= value;
    for (int i = 0; i < 8; i++) crc = (crc & 0x80) ? uint8_t(crc << 1) ^ 0x07 : uint8_t(crc << 1);
  }
  return crc;
}

uint16_t crc16_word(uint16_t crc, uint32_t data) {
  for (int n = 0; n < 4; n++) {
    crc ^= uint16_t((data >> (8 * n)) & 0xFF) << 8;
    for (int i = 0; i < 8; i++) crc = (crc & 0x8000) ? uint16_t(crc << 1) ^ 0x1021 : uint16_t(crc << 1);
  }
  return crc;
}

uint32_t control_word(uint8_t code, uint8_t byte1, uint8_t byte2) {
  return uint32_t(crc8_3(code, byte1, byte2)) << 24 | uint32_t(byte2) << 16 | uint32_t(byte1) << 8 | code;
}

uint32_t link_reset_word(bool answer, int step, int session) {
  return control_word(code_link_reset, uint8_t((session & 3) << 2 | (answer ? 2 : 0) | (step & 1)), 0);
}

static uint8_t byte_of(uint32_t data, int n) { return (data >> (8 * n)) & 0xFF; }

static bool crc8_ok(uint32_t data) {
  return byte_of(data, 3) == crc8_3(byte_of(data, 0), byte_of(data, 1), byte_of(data, 2));
}

bool looks_like_control(uint32_t data) {
  static const uint8_t codes[] = {code_sdf, code_edf, code_abort, code_ack, code_fct, code_link_reset,
                                  code_bc,  code_err, code_idle,  code_align, code_init, code_unused};
  for (uint8_t code : codes)
    if (byte_of(data, 0) == code) return crc8_ok(data);
  return false;
}

static std::string hex(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

// report

void Report::error(int64_t cycle, const std::string &check, const std::string &text) {
  total++;
  int seen = ++per_check[check];
  if (seen <= 12) printf("  error [%s] cycle %lld: %s\n", check.c_str(), (long long)cycle, text.c_str());
  if (seen == 13) printf("  error [%s] further errors of this check not shown\n", check.c_str());
}

int Report::count(const std::string &check) const {
  auto it = per_check.find(check);
  return it == per_check.end() ? 0 : it->second;
}

std::string Report::summary() const {
  std::string text;
  for (auto &item : per_check) text += " " + item.first + ":" + std::to_string(item.second);
  return text;
}

// channel

void Channel::tick(int64_t) {
  if (hold_ready > 0) {
    hold_ready--;
    ready_now = false;
    return;
  }
  if (stall_left > 0) {
    stall_left--;
    ready_now = false;
  } else if (config.stall_chance > 0 && std::uniform_real_distribution<double>(0, 1)(rng) < config.stall_chance) {
    stall_left = int(rng() % std::max(1, config.stall_max));
    ready_now = false;
  } else {
    accumulator += config.rate_num;
    ready_now = accumulator >= config.rate_den;
    if (ready_now) accumulator -= config.rate_den;
  }
  if (ready_now) slots++;
}

void Channel::clear_figures() {
  slots = taken = data_words = frames = lost = corrupted = 0;
  std::fill(std::begin(controls), std::end(controls), 0);
}

void Channel::corrupt(Word &word) {
  int n = int(rng() % 4);
  word.data = (word.data & ~(0xFFu << (8 * n))) | uint32_t(code_err) << (8 * n);
  if (n == 0) word.control = true;
  word.error = true;
  corrupted++;
}

void Channel::enqueue(const Word &word, int64_t cycle) {
  if (lose_after > 0) {
    lost++;
    if (--lose_after == 0) line.push_back({Word{}, cycle + config.delay, true});
    return;
  }
  line.push_back({word, cycle + config.delay, false});
}

void Channel::lane_switch(int64_t cycle, int lose) {
  for (auto &entry : line)
    if (!entry.lane_switch) lost++;
  line.clear();
  lose_after = lose;
  if (lose == 0) line.push_back({Word{}, cycle + config.delay, true});
}

void Channel::push(Word word, int64_t cycle) {
  taken++;
  uint8_t code = byte_of(word.data, 0);
  uint8_t byte1 = byte_of(word.data, 1), byte2 = byte_of(word.data, 2);
  if (word.control) {
    controls[code]++;
    if (code == code_sdf) frames++;
  } else {
    data_words++;
  }
  if (drop_all) {
    lost++;
    return;
  }

  // targeted losses
  if (word.control && code == code_ack && byte2 == 1 && drop_nacks > 0) {
    drop_nacks--;
    lost++;
    return;
  }
  if (word.control && code == code_ack && byte2 == 0 && drop_acks) {
    lost++;
    return;
  }
  if (word.control && code == code_link_reset && (byte1 & 2) && !(byte1 & 1) && drop_answers > 0) {
    drop_answers--;
    lost++;
    return;
  }

  // lose an EDF_ABORT and the SDF after it, as a resynchronisation without a map change would
  if (splice && word.control && (code == code_sdf || code == code_edf || code == code_abort) &&
      !(splice == 1 && code == code_sdf)) {
    if (splice == 1 && code == code_abort) {
      splice = 2;
      lost++;
      return;
    }
    if (splice == 2 && code == code_sdf) {
      splice = 0;
      spliced++;
      lost++;
      return;
    }
    splice = 0;
  }

  // broken channel: change a frame without a trace and patch its EDF
  bool breaking = !break_mode.empty() && broken == 0 && break_after >= 0 && cycle >= break_after;
  if (word.control && code == code_sdf) {
    frame_open = true;
    crc_in = crc_out = crc16_word(0xFFFF, word.data);
  } else if (!word.control && frame_open) {
    crc_in = crc16_word(crc_in, word.data);
    if (breaking && break_mode == "flip") {
      word.data ^= 1u << 9;
      broken++;
    } else if (breaking && break_mode == "silentdrop") {
      broken++;
      lost++;
      return;
    }
    crc_out = crc16_word(crc_out, word.data);
  } else if (word.control && code == code_edf && frame_open) {
    frame_open = false;
    uint16_t carried = uint16_t(byte1) << 8 | byte2;
    if (crc_in != crc_out && carried == crc_in) word.data = control_word(code_edf, crc_out >> 8, crc_out & 0xFF);
  } else if (word.control && code == code_abort) {
    frame_open = false;
  }

  // the word that shows a hit made earlier
  int64_t arrival = cycle + config.delay;
  if ((hit_watch == hit_flip && word.control && (code == code_edf || code == code_abort)) ||
      ((hit_watch == hit_edf || hit_watch == hit_abort) && word.control && code == code_sdf) ||
      (hit_watch == hit_sdf && !word.control)) {
    fault_arrival = hit_watch == hit_flip && code == code_abort ? -1 : arrival;
    hit_watch = hit_none;
  }

  // timed hits
  if (hit == hit_flip && !word.control && frame_open) {
    word.data ^= 1u << 13;
    hit = hit_none;
    hit_watch = hit_flip;
    hit_arrival = arrival;
    fault_arrival = -1;
  } else if (word.control && ((hit == hit_edf && code == code_edf) || (hit == hit_abort && code == code_abort) ||
                               (hit == hit_sdf && code == code_sdf && (hit_number < 0 || byte2 == hit_number)))) {
    hit_watch = hit;
    hit = hit_none;
    hit_arrival = arrival;
    fault_arrival = -1;
    lost++;
    return;
  }

  // random faults
  if (config.loss_chance > 0 && std::uniform_real_distribution<double>(0, 1)(rng) < config.loss_chance) {
    lost++;
    return;
  }
  if (!word.control && corrupt_match_armed && word.data == corrupt_match) {
    corrupt_match_armed = false;
    corrupt(word);
  } else if (!word.control && corrupt_data > 0) {
    corrupt_data--;
    corrupt(word);
    hit_arrival = fault_arrival = arrival;
  } else if (config.corrupt_chance > 0 &&
             std::uniform_real_distribution<double>(0, 1)(rng) < config.corrupt_chance) {
    corrupt(word);
  }
  enqueue(word, cycle);
}

bool Channel::pop(int64_t cycle, Line &out) {
  if (line.empty() || line.front().due > cycle) return false;
  out = line.front();
  line.pop_front();
  return true;
}

// scoreboard

void Scoreboard::add(int vc, uint32_t serial, const std::vector<uint32_t> &words, int64_t cycle,
                     bool must_arrive) {
  Expected &entry = packets[vc][serial];
  entry.words = words;
  entry.written = cycle;
  entry.must_arrive = must_arrive;
  added++;
}

void Scoreboard::mark_at_risk(int64_t before) {
  for (auto &per_vc : packets)
    for (auto &item : per_vc)
      if (item.second.written < before && !item.second.delivered) item.second.at_risk = true;
}

int64_t Scoreboard::outstanding() const {
  int64_t count = 0;
  for (auto &per_vc : packets)
    for (auto &item : per_vc)
      if (!item.second.delivered && (!item.second.at_risk || item.second.must_arrive)) count++;
  return count;
}

void Scoreboard::deliver(int vc, const std::vector<uint32_t> &words, int64_t cycle) {
  if (break_mode == "drop" && !dropped_one && delivered >= 20) {
    dropped_one = true;
    return;
  }
  if (break_mode == "swap" && !swapped_one && delivered >= 20) {
    if (swap_hold.empty()) {
      swap_hold = words;
      swap_vc = vc;
      return;
    }
    if (vc == swap_vc) {
      accept(vc, words, cycle);
      accept(vc, swap_hold, cycle);
      swapped_one = true;
      return;
    }
  }
  accept(vc, words, cycle);
  if (break_mode == "dup" && !doubled_one && delivered >= 20) {
    doubled_one = true;
    accept(vc, words, cycle);
  }
}

void Scoreboard::accept(int vc, const std::vector<uint32_t> &words, int64_t cycle) {
  if (words.size() < 2) {
    report->error(cycle, "payload", name + " VC " + std::to_string(vc) + ": packet of " +
                                        std::to_string(words.size()) + " word");
    return;
  }
  uint32_t id = words[1];
  int packet_vc = id >> 28;
  uint32_t serial = id & 0x0FFFFFFF;
  auto it = packets[vc].find(serial);
  if (packet_vc != vc || it == packets[vc].end()) {
    report->error(cycle, "payload", name + " VC " + std::to_string(vc) + ": unknown packet, header " +
                                        hex(words[0]) + ", first payload word " + hex(id));
    return;
  }
  Expected &entry = it->second;
  std::string label = name + " VC " + std::to_string(vc) + " packet " + std::to_string(serial);
  if (entry.delivered) {
    report->error(cycle, "duplicate", label + " delivered twice");
    return;
  }
  if (int64_t(serial) < last_serial[vc])
    report->error(cycle, "order", label + " delivered after packet " + std::to_string(last_serial[vc]));
  last_serial[vc] = std::max(last_serial[vc], int64_t(serial));
  entry.delivered = true;
  delivered++;
  delivered_words += words.size();
  payload_bytes += (entry.words[0] >> 8) & 0xFFFF;
  delivered_vc[vc]++;
  words_vc[vc] += words.size();

  if (words.size() != entry.words.size()) {
    report->error(cycle, "length", label + ": " + std::to_string(words.size()) + " words, sent " +
                                       std::to_string(entry.words.size()));
    return;
  }
  int differing = 0, at = -1;
  uint32_t difference = 0;
  for (size_t k = 0; k < words.size(); k++)
    if (words[k] != entry.words[k]) {
      if (differing++ == 0) {
        at = int(k);
        difference = words[k] ^ entry.words[k];
      }
    }
  if (differing == 0) return;
  if (differing == 1 && upset_allowance > 0 && __builtin_popcount(difference) == 1) {
    upset_allowance--;
    upset_seen++;
    printf("  note %s word %d arrived with bit %d flipped (retry-buffer upset delivered as read)\n",
           label.c_str(), at, __builtin_ctz(difference));
    return;
  }
  report->error(cycle, "payload", label + ": " + std::to_string(differing) + " words differ, first word " +
                                      std::to_string(at) + " got " + hex(words[at]) + " sent " +
                                      hex(entry.words[at]));
}

void Scoreboard::finish(int64_t cycle) {
  if (!swap_hold.empty() && !swapped_one) accept(swap_vc, swap_hold, cycle);
  for (int vc = 0; vc < kVcs; vc++)
    for (auto &item : packets[vc]) {
      const Expected &entry = item.second;
      if (entry.delivered) continue;
      if (entry.at_risk && !entry.must_arrive) {
        lost_whole++;
        continue;
      }
      report->error(cycle, "lost", name + " VC " + std::to_string(vc) + " packet " +
                                         std::to_string(item.first) + " (written at cycle " +
                                         std::to_string(entry.written) + (entry.must_arrive ? ", offered in the first cycle after a reset" : "") +
                                         ") never delivered");
    }
}

// source

Source::Source() { reset(); }

void Source::reset() {
  for (int vc = 0; vc < kVcs; vc++) room[vc] = kTxRoom + (break_mode == "room" ? 1 : 0);
  busy = false;
}

std::vector<uint32_t> Source::next_packet(int packet_vc, int length) {
  std::vector<uint32_t> packet;
  uint32_t number = serial[packet_vc]++;
  std::vector<uint32_t> given;
  if (!payloads.empty()) {
    given = payloads.front();
    payloads.pop_front();
    length = int(4 * (given.size() + 1));
  }
  uint32_t dest = rng() & 0xFF;
  packet.push_back(dest | uint32_t(length) << 8 | (number & 0xFF) << 24);
  int count = (length + 3) / 4;
  for (int k = 0; k < count; k++) {
    uint32_t word;
    if (k == 0)
      word = uint32_t(packet_vc) << 28 | (number & 0x0FFFFFFF);
    else if (k - 1 < int(given.size()))
      word = given[k - 1];
    else
      word = uint32_t(rng());
    if (k == count - 1 && length % 4) word &= (1u << (8 * (length % 4))) - 1;
    packet.push_back(word);
  }
  return packet;
}

void Source::drive(Port &port, int64_t cycle) {
  *port.xout_valid = 0;
  *port.xout_last = 0;
  *port.xout_vc = 0;
  *port.xout_data = 0;
  if (!busy) {
    if (hold) return;
    bool forced = force_start;
    if (!inject.empty() && !forced) {
      int target = int(inject.front()[0]);
      std::vector<uint32_t> words(inject.front().begin() + 1, inject.front().end());
      if (room[target] >= int(words.size())) {
        inject.pop_front();
        current = words;
        vc = target;
        room[vc] -= int(words.size());
        injected++;
        busy = true;
        index = 0;
      }
    }
    if (!busy && !script.empty() && !forced) {
      int target = script.front().first, length = script.front().second;
      if (room[target] >= (length + 3) / 4 + 1) {
        script.pop_front();
        vc = target;
        current = next_packet(vc, length);
        if (board) board->add(vc, current[1] & 0x0FFFFFFF, current, cycle, false);
        room[vc] -= int(current.size());
        packets++;
        busy = true;
        index = 0;
      }
    }
    if (!busy) {
      if (!config.enabled && !forced) return;
      if (!forced && config.gap_chance > 0 &&
          std::uniform_real_distribution<double>(0, 1)(rng) < config.gap_chance)
        return;
      int chosen = -1;
      for (int i = 1; i <= kVcs; i++) {
        int candidate = (rr + i) % kVcs;
        if (!(config.vcs >> candidate & 1)) continue;
        if (plan[candidate] == 0) {
          int span = config.max_length - config.min_length + 1;
          plan[candidate] = config.min_length + int(rng() % span);
        }
        int length = payloads.empty() ? plan[candidate] : int(4 * (payloads.front().size() + 1));
        if (room[candidate] >= (length + 3) / 4 + 1) {
          chosen = candidate;
          break;
        }
      }
      if (chosen < 0) return;
      rr = chosen;
      vc = chosen;
      bool given = !payloads.empty();
      current = next_packet(vc, plan[vc]);
      if (!given) plan[vc] = 0;
      if (board) board->add(vc, current[1] & 0x0FFFFFFF, current, cycle, forced);
      room[vc] -= int(current.size());
      packets++;
      if (forced) {
        force_start = false;
        first_offer = cycle;
      }
      busy = true;
      index = 0;
    }
  }
  *port.xout_valid = 1;
  *port.xout_vc = vc;
  *port.xout_data = current[index++];
  words++;
  if (index == current.size()) {
    *port.xout_last = 1;
    busy = false;
  }
}

void Source::room_return(int target, int count, int64_t cycle) {
  room[target] += count;
  if (room[target] > kTxRoom)
    report->error(cycle, "room", "VC " + std::to_string(target) + " room " + std::to_string(room[target]) +
                                     " after a return of " + std::to_string(count) +
                                     ", more than the 512 words of the buffer");
}

// sink

void Sink::grant(Port &port, int64_t cycle, int chosen, bool follows) {
  Transfer transfer;
  transfer.vc = chosen;
  transfer.granted = cycle;
  transfer.follows = follows;
  transfer.header = (*port.head_header)[chosen];
  int length = (transfer.header >> 8) & 0xFFFF;
  if (length == 0 || length > (break_mode == "head" ? 1000 : kMaxLength))
    report->error(cycle, "head", "VC " + std::to_string(chosen) + " head header " + hex(transfer.header) +
                                     " has a malformed length");
  transfer.expected = (length + 3) / 4 + 1;
  transfers.push_back(transfer);
  ignored |= 1 << chosen;
  if (excused) {
    excused_until = cycle;
    late_latency = std::max(late_latency, cycle - last_grant[chosen]);
  }
  last_size[chosen] = transfer.expected;
  last_grant[chosen] = cycle;
  bool again = std::find(plan.begin(), plan.end(), chosen) != plan.end();
  lead_due[chosen] = run_open && again && transfer.expected >= 12 ? cycle + transfer.expected - kHeadToGrant : -1;
  if (break_mode == "lead" && lead_due[chosen] >= 0) lead_due[chosen] = cycle + 1;
  excused = false;
  grants++;
  *port.xin_grant = 1;
  *port.xin_grant_vc = chosen;
}

void Sink::drive(Port &port, int64_t cycle) {
  *port.xin_grant = 0;
  *port.xin_grant_vc = 0;
  if (hold || cycle < ready_at) return;
  if (!plan.empty()) {
    drive_plan(port, cycle);
    return;
  }
  if (!transfers.empty()) return;
  uint8_t valid = *port.head_valid & ~withheld & ~ignored;
  if (!valid) return;
  if (gap_chance > 0 && std::uniform_real_distribution<double>(0, 1)(rng) < gap_chance) return;
  int chosen = 0;
  for (int i = 1; i <= kVcs; i++) {
    int candidate = (rr + i) % kVcs;
    if (valid >> candidate & 1) {
      chosen = candidate;
      break;
    }
  }
  rr = chosen;
  grant(port, cycle, chosen, false);
}

// The next grant of a run goes out in the cycle of the last word on xin, as
// the crossbar sends it, and is worked out from the header's length.
void Sink::drive_plan(Port &port, int64_t cycle) {
  int wanted = plan.front();
  bool shown = (*port.head_valid >> wanted & 1) && !(ignored >> wanted & 1);
  if (transfers.empty()) {
    if (!shown) return;
    if (!run_open) {
      run_open = true;
      run_start = cycle + 1;
      std::fill(std::begin(last_size), std::end(last_size), 0);
      std::fill(std::begin(lead_due), std::end(lead_due), -1);
    }
    plan.pop_front();
    grant(port, cycle, wanted, false);
    return;
  }
  if (transfers.size() > 1 || break_mode == "followgap") return;
  const Transfer &before = transfers.back();
  int64_t due = before.granted + before.expected - (break_mode == "followearly" ? 1 : 0);
  if (cycle != due) return;
  // The next head of a VC whose last packet had two words is not held to
  // that packet's stream, because the crossbar holds an input for three
  // cycles at least and never follows such a packet at its last word. A head
  // shown later is counted and its gap excused.
  if (!shown && last_size[wanted] == 2) {
    if (!excused) late_heads++;
    excused = true;
    return;
  }
  if (!shown) {
    report->error(cycle, "follow", "VC " + std::to_string(wanted) + " shows no head in the cycle of the last word of "
                                   "the VC " + std::to_string(before.vc) + " packet granted at cycle " +
                                   std::to_string(before.granted) + ", with " + std::to_string(plan.size()) +
                                   " packets of the run complete at this end");
    return;
  }
  plan.pop_front();
  followed++;
  if (before.expected == 2) followed_short++;
  grant(port, cycle, wanted, true);
}

void Sink::observe(Port &port, int64_t cycle) {
  uint8_t heads = *port.head_valid;
  bool valid = *port.xin_valid;
  bool last = *port.xin_last;

  // head_valid low in the cycle after each grant
  for (const Transfer &transfer : transfers)
    if (cycle == transfer.granted + (break_mode == "headlow" ? 0 : 1)) {
      low_checked++;
      if (heads >> transfer.vc & 1)
        report->error(cycle, "head_low", "VC " + std::to_string(transfer.vc) + " head_valid high in the cycle after "
                                         "its grant at cycle " + std::to_string(transfer.granted));
    }
  ignored &= heads;

  // a next head that the crossbar can still grant with the last word
  for (int vc = 0; vc < kVcs; vc++)
    if (lead_due[vc] == cycle) {
      lead_checked++;
      if (!(heads >> vc & 1) || (ignored >> vc & 1))
        report->error(cycle, "lead", "VC " + std::to_string(vc) + " shows no next head " +
                                         std::to_string(kHeadToGrant) + " cycles before the last word of its packet "
                                         "granted at cycle " + std::to_string(last_grant[vc]) + " (" +
                                         std::to_string(last_size[vc]) + " words)");
    }

  // a run turns one packet of n words in n cycles
  if (run_open && cycle >= run_start) {
    run_cycles++;
    if (valid)
      run_words++;
    else if (excused || cycle <= excused_until)
      excused_cycles++;
    else
      report->error(cycle, "turn", "no word on xin in cycle " + std::to_string(cycle - run_start) +
                                       " of a back-to-back run, " + std::to_string(plan.size()) +
                                       " packets still to grant");
  }

  bool follow_now = transfers.size() == 2 && transfers.back().follows && transfers.back().granted == cycle;
  if (follow_now && !last)
    report->error(cycle, "follow", "grant of VC " + std::to_string(transfers.back().vc) + " met no xin_last, word " +
                                       std::to_string(transfers.front().words.size() + (valid ? 1 : 0)) + " of " +
                                       std::to_string(transfers.front().expected) + " of the VC " +
                                       std::to_string(transfers.front().vc) + " packet on xin");

  int64_t first = transfers.empty() ? 0 : transfers.front().granted + (break_mode == "stream" ? 2 : 1);
  if (transfers.empty() || cycle < first) {
    if (valid) report->error(cycle, "stream", "xin_valid without a granted packet in progress");
  } else if (!valid) {
    Transfer &transfer = transfers.front();
    report->error(cycle, "stream", "no word in cycle " + std::to_string(cycle - transfer.granted) +
                                       " after the grant of VC " + std::to_string(transfer.vc));
    if (cycle - transfer.granted > transfer.expected + 64) transfers.pop_front();
  } else if (break_mode == "followdrop" && transfers.front().follows && transfers.front().words.empty() &&
             board->delivered >= 20) {
    break_mode.clear();
  } else {
    Transfer &transfer = transfers.front();
    uint32_t data = *port.xin_data;
    transfer.words.push_back(data);
    if (transfer.words.size() == 1 && data != transfer.header)
      report->error(cycle, "stream", "first word " + hex(data) + " differs from head_header " + hex(transfer.header));
    if (last) {
      if (int(transfer.words.size()) != transfer.expected)
        report->error(cycle, "stream", "xin_last after " + std::to_string(transfer.words.size()) + " words, header " +
                                           hex(transfer.header) + " gives " + std::to_string(transfer.expected));
      ready_at = cycle + 1;
      if (break_mode == "length" && board->delivered == 20 && transfer.words.size() > 2) transfer.words.pop_back();
      board->deliver(transfer.vc, transfer.words, cycle);
      transfers.pop_front();
    } else if (int(transfer.words.size()) == transfer.expected) {
      report->error(cycle, "stream", "no xin_last on word " + std::to_string(transfer.expected) + " of " +
                                         hex(transfer.header));
    } else if (int(transfer.words.size()) > transfer.expected + 64) {
      transfers.pop_front();
    }
  }

  if (run_open && plan.empty() && transfers.empty()) run_open = false;
}

// transmitter mirror

void TxMonitor::reset() {
  base = next = 0;
  std::fill(std::begin(selected_at), std::end(selected_at), -1);
  resend_at = -1;
  marked_watch = -1;
  std::fill(std::begin(granted), std::end(granted), 0);
  std::fill(std::begin(consumed), std::end(consumed), 0);
  in_frame = false;
  nack_at = -1;
  replaying = armed = false;
  pending_resend = -1;
}

void TxMonitor::sent(const Word &word, int64_t cycle, bool up) {
  sent_words++;
  if (!word.control) {
    data_words++;
    if (looks_like_control(word.data)) imitations++;
    if (!up) return;
    if (!in_frame) {
      report->error(cycle, "framing", name + " data word " + hex(word.data) + " outside a frame");
      return;
    }
    words++;
    crc = crc16_word(crc, word.data);
    if (words == kMaxFrame + 1) report->error(cycle, "framing", name + " frame of more than 64 data words");
    std::vector<uint32_t> &original = first_words[seq];
    if (first_time) {
      original.push_back(word.data ^ (break_mode == "resend" ? 1u : 0u));
    } else if (words <= int(original.size()) && original[words - 1] != word.data) {
      if (upset_allowance > 0 && __builtin_popcount(original[words - 1] ^ word.data) == 1)
        upset_allowance--;
      else
        report->error(cycle, "resend", name + " resent frame " + std::to_string(seq) + " word " +
                                           std::to_string(words) + " is " + hex(word.data) + ", first sent as " +
                                           hex(original[words - 1]));
    }
    return;
  }
  uint8_t code = byte_of(word.data, 0), byte1 = byte_of(word.data, 1), byte2 = byte_of(word.data, 2);
  if (!crc8_ok(word.data) || (break_mode == "code" && code == code_fct))
    report->error(cycle, "code", name + " control word " + hex(word.data) + " has a bad CRC-8");
  switch (code) {
    case code_link_reset: {
      int step = byte1 & 1, number = (byte1 >> 2) & 3;
      bool planted = break_mode == "linksession" && cycle >= 4000;
      if (byte1 & 2) {
        answers++;
        last_answer[step] = word.data;
        if (pending_requests[step][number] > 0 && !planted)
          pending_requests[step][number]--;
        else
          report->error(cycle, "linksession", name + " sent LINK_RESET answer " + hex(word.data) + " (step " +
                                                  std::to_string(step) + ", session " + std::to_string(number) +
                                                  ") that repeats no request received");
        return;
      }
      if (session < 0 || session_events == 0) {
        if (session >= 0 && number != session && !planted)
          report->error(cycle, "linksession", name + " changed its session from " + std::to_string(session) +
                                                  " to " + std::to_string(number) + " without a reset or disconnect");
        session = number;
        session_events = 0;
      } else {
        int expected = (session + session_events) & 3;
        if (number != expected || planted)
          report->error(cycle, "linksession", name + " request " + hex(word.data) + " carries session " +
                                                  std::to_string(number) + ", expected " + std::to_string(expected) +
                                                  " after " + std::to_string(session_events) + " resets or disconnects");
        session = number;
        session_events = 0;
      }
      {
        requests++;
        last_request = cycle;
        if (watch_from >= 0 && cycle >= watch_from) {
          if (first_request < 0) {
            if ((byte1 & 1) || break_mode == "linkreset")
              report->error(cycle, "linkreset", name + " sent LINK_RESET step 1 before step 0 after its reset");
            first_request = cycle;
          } else if (second_request < 0 && !(byte1 & 1)) {
            second_request = cycle;
          }
        }
      }
      return;
    }
    case code_ack:
      if (byte2 & 1)
        nacks_sent++;
      else
        acks_sent++;
      return;
    case code_fct:
      fcts_sent++;
      return;
    default:
      break;
  }
  if (!up) return;
  switch (code) {
    case code_sdf: {
      if (in_frame) report->error(cycle, "framing", name + " SDF inside a frame");
      uint8_t number = byte2;
      int frame_vc = byte1 & 7;
      if (number == next) {
        int limit = break_mode == "window" ? 2 : kWindow;
        if (uint8_t(next - base) >= limit)
          report->error(cycle, "window", name + " new frame " + std::to_string(number) + " with base " +
                                             std::to_string(base) + ", window of 24 exceeded");
        uint8_t credit = granted[frame_vc] - consumed[frame_vc];
        if (credit == 0 || credit > 128)
          report->error(cycle, "credit", name + " new frame " + std::to_string(number) + " on VC " +
                                             std::to_string(frame_vc) + " without credit (granted " +
                                             std::to_string(granted[frame_vc]) + ", consumed " +
                                             std::to_string(consumed[frame_vc]) + ")");
        consumed[frame_vc]++;
        next++;
        selected_at[next] = -1;
        first_frames++;
        first_vc[frame_vc]++;
        first_time = true;
        first_words[number].clear();
        first_complete[number] = false;
        first_vc_of[number] = frame_vc;
        replaying = false;
      } else if (uint8_t(next - number) <= 32) {
        resent_frames++;
        first_time = false;
        if (!replaying) {
          if (armed)
            armed = false;
          else if (pending_resend < 0)
            pending_resend = cycle;
          replaying = true;
        }
        if (first_vc_of[number] != frame_vc)
          report->error(cycle, "resend", name + " resent frame " + std::to_string(number) + " on VC " +
                                             std::to_string(frame_vc) + ", first sent on VC " +
                                             std::to_string(first_vc_of[number]));
      } else {
        report->error(cycle, "sequence", name + " SDF numbered " + std::to_string(number) + " with base " +
                                             std::to_string(base) + " and next " + std::to_string(next));
        first_time = false;
      }
      selected_at[number] = cycle;
      if (number == marked_watch && cycle <= marked_until) {
        // this SDF was selected before the NACK reached the transmitter, so ignoring it is also right
        marked_obeyed--;
        marked_doubtful++;
        marked_watch = -1;
      }
      if (sdf_after >= 0 && cycle > sdf_after) {
        sdf_seen.push_back({cycle, number});
        if (sdf_seen.size() == 2) sdf_after = -2;
      }
      in_frame = true;
      seq = number;
      vc = frame_vc;
      words = 0;
      crc = crc16_word(break_mode == "crc" ? 0xFFFE : 0xFFFF, word.data);
      return;
    }
    case code_edf: {
      if (!in_frame) {
        report->error(cycle, "framing", name + " EDF outside a frame");
        return;
      }
      uint16_t carried = uint16_t(byte1) << 8 | byte2;
      if (words == 0) report->error(cycle, "framing", name + " frame " + std::to_string(seq) + " has no data word");
      if (carried != crc) {
        char text[160];
        snprintf(text, sizeof text, "%s frame %d (%s, %d words): EDF carries 0x%04x, its SDF and data words give 0x%04x",
                 name.c_str(), seq, first_time ? "first sending" : "resend", words, carried, crc);
        report->error(cycle, "crc", text);
      }
      if (first_time)
        first_complete[seq] = true;
      else if (first_complete[seq] && words != int(first_words[seq].size()))
        report->error(cycle, "resend", name + " resent frame " + std::to_string(seq) + " with " +
                                           std::to_string(words) + " words, first sent with " +
                                           std::to_string(first_words[seq].size()));
      if (nack_at >= 0 && sent_words - nack_words > kAbortGrace)
        report->error(cycle, "abort", name + " frame " + std::to_string(seq) + " ended with EDF, " +
                                          std::to_string(sent_words - nack_words) + " words and " +
                                          std::to_string(cycle - nack_at) + " cycles after a NACK");
      in_frame = break_mode == "framing";
      nack_at = -1;
      return;
    }
    case code_abort:
      if (!in_frame) {
        report->error(cycle, "framing", name + " EDF_ABORT outside a frame");
        return;
      }
      if (break_mode == "abort" && nack_at >= 0)
        report->error(cycle, "abort", name + " frame " + std::to_string(seq) + " ended after a NACK");
      aborts++;
      if (words == 0 && first_time) {
        withdrawn++;
        next--;
        consumed[vc]--;
      }
      in_frame = false;
      nack_at = -1;
      return;
    default:
      report->error(cycle, "code", name + " sent control word " + hex(word.data) + ", not a link-layer code");
  }
}

void TxMonitor::session_event() {
  session_events++;
  for (auto &counts : pending_requests) std::fill(std::begin(counts), std::end(counts), 0);
}

void TxMonitor::request_received(const Word &word) {
  if (word.error || !word.control || !crc8_ok(word.data)) return;
  uint8_t byte1 = byte_of(word.data, 1);
  if (byte_of(word.data, 0) == code_link_reset && !(byte1 & 2)) pending_requests[byte1 & 1][(byte1 >> 2) & 3]++;
}

void TxMonitor::received(const Word &word, int64_t cycle, bool up) {
  if (word.error || !word.control || !crc8_ok(word.data)) return;
  uint8_t code = byte_of(word.data, 0), byte1 = byte_of(word.data, 1), byte2 = byte_of(word.data, 2);
  if (!up) return;
  if (code == code_ack) {
    bool nack = byte2 & 1;
    if (nack) nacks_clean++;
    if (uint8_t(byte1 - base) <= uint8_t(next - base)) {
      base = byte1;
      if (nack && (byte2 & 2) && selected_since(byte1)) {
        // a marked NACK(n) is an ACK(n) once SDF n was selected since the last resend request
        nacks_in_range++;
        if (selected_at[byte1] - resend_at > kAbortGrace) {
          marked_ignored++;
        } else {
          marked_doubtful++;
          armed = true;
        }
        return;
      }
      if (nack && (byte2 & 2)) {
        marked_obeyed++;
        marked_watch = byte1;
        marked_until = cycle + kAbortGrace;
      }
      if (nack) {
        nacks_in_range++;
        trigger(cycle);
        if (in_frame) {
          nack_at = cycle;
          nack_words = sent_words;
        }
      }
    }
  } else if (code == code_fct) {
    int target = byte1 & 7;
    if (break_mode == "credit" && fcts_taken >= 8) return;
    if (uint8_t(byte2 - granted[target]) < 128) {
      granted[target] = byte2;
      fcts_taken++;
    }
  }
}

void TxMonitor::trigger(int64_t cycle) {
  std::fill(std::begin(selected_at), std::end(selected_at), -1);
  resend_at = cycle;
  if (break_mode == "sequence") return;
  if (pending_resend >= 0 && cycle - pending_resend <= kAbortGrace)
    pending_resend = -1;
  else
    armed = true;
}

void TxMonitor::tick(int64_t cycle) {
  if (pending_resend >= 0 && cycle > pending_resend + kAbortGrace) {
    report->error(cycle, "sequence", name + " resent a frame at cycle " + std::to_string(pending_resend) +
                                         " without a NACK, retry timeout or map switch");
    pending_resend = -1;
  }
}

// receiver mirror

void RxMonitor::reset() {
  expected = 0;
  outstanding = none;
  in_frame = false;
  permitted_at = required_at = -1;
  report_waiting = false;
  unmarked_at = ended_at = sdf_expected_at = -1;
  waiting_ack.clear();
}

// a fault that the receiver answers with NACK(E) unless one is outstanding; an uncertain one may
// also be taken as no fault
void RxMonitor::fault(int64_t cycle, bool certain) {
  if (break_mode == "nack" || outstanding == held) return;
  if (permitted_at < 0) permitted_at = cycle;
  if (certain && outstanding == none && required_at < 0) {
    required_at = cycle;
    required_slots = 0;
    required_repeat = false;
  }
}

// an erroneous word with a NACK outstanding brings NACK(E) again once the hold-off of the last unmarked
// NACK has run; within a few cycles of its end the monitor cannot tell, so a repeat there is let through
void RxMonitor::erroneous(int64_t cycle) {
  if (break_mode == "nack" || outstanding == none) return;
  int64_t hold = break_mode == "holdoff" ? 0 : break_mode == "holdlong" ? 2 * kNackHold : kNackHold;
  int64_t since = unmarked_at < 0 ? hold + kHoldSlack : cycle - unmarked_at;
  if (since <= hold - kHoldSlack) {
    repeats_held++;
    return;
  }
  if (permitted_at < 0) permitted_at = cycle;
  if (outstanding == held && since >= hold + kHoldSlack && required_at < 0) {
    required_at = cycle;
    required_slots = 0;
    required_repeat = true;
    repeats_required++;
  }
}

void RxMonitor::sdf_expected(int64_t cycle, bool certain) {
  ended_at = cycle;
  if (!certain || cycle == unmarked_at) {
    if (outstanding == held) outstanding = unsure;
  } else {
    outstanding = none;
  }
}

void RxMonitor::switched(int64_t cycle) {
  in_frame = false;
  if (break_mode != "nack") {
    if (permitted_at < 0) permitted_at = cycle;
    if (required_at < 0) {
      required_at = cycle;
      required_slots = 0;
      required_repeat = false;
    }
  }
  switch_at = cycle;
  first_commit_after_switch = -1;
  nack_after_switch = -1;
}

void RxMonitor::reported(int64_t cycle) {
  if (break_mode != "nack") report_waiting = true;
  report_at = cycle;
  nack_after_report = -1;
  expected_at_report = expected;
  nack_after_report_seq = -1;
}

void RxMonitor::received(const Word &word, int64_t cycle) {
  uint8_t code = byte_of(word.data, 0), byte1 = byte_of(word.data, 1), byte2 = byte_of(word.data, 2);
  bool known = code == code_sdf || code == code_edf || code == code_abort || code == code_ack ||
               code == code_fct || code == code_link_reset;
  if (word.error || (word.control && (!crc8_ok(word.data) || !known))) {
    erroneous(cycle);
    if (in_frame && !bad) {
      bad = true;
      crc_possible++;
      if (seq == expected && !duplicate) crc_definite++;
      if (!duplicate) fault(cycle, true);
    }
    return;
  }
  if (!word.control) {
    if (!in_frame) {
      sequence_possible++;
      outside_words++;
      fault(cycle, true);
      return;
    }
    if (bad) return;
    words++;
    crc = crc16_word(crc, word.data);
    if (words > kMaxFrame) {
      bad = true;
      sequence_possible++;
      crc_possible++;
      if (!duplicate) fault(cycle, true);
    }
    return;
  }
  switch (code) {
    case code_sdf: {
      // an SDF inside a good frame is a framing error of its own; inside a discarded frame or a duplicate
      // it may count as one or not, and may end the NACK or not, so neither is required
      bool inside = in_frame;
      bool clear_fault = inside && !bad && !duplicate;
      Outstanding before = outstanding;
      if (inside) {
        sequence_possible++;
        fault(cycle, clear_fault);
      }
      in_frame = true;
      bad = false;
      seq = byte2;
      vc = byte1 & 7;
      words = 0;
      crc = crc16_word(0xFFFF, word.data);
      duplicate = uint8_t(expected - seq) >= 1 && uint8_t(expected - seq) <= kWindow;
      if (seq != expected) sequence_possible++;
      if (duplicate) waiting_ack.push_back(cycle);
      if (seq == expected) {
        sdf_expected_at = cycle;
        if (!inside)
          sdf_expected(cycle, true);
        else if (!(clear_fault && before == none))
          sdf_expected(cycle, false);
      }
      return;
    }
    case code_edf: {
      if (!in_frame) return;
      in_frame = false;
      bool crc_good = (uint16_t(byte1) << 8 | byte2) == crc && words >= 1;
      if (duplicate) {
        duplicates++;
        if (!bad && !crc_good) crc_possible++;
      } else if (bad) {
      } else if (!crc_good) {
        crc_possible++;
        if (seq == expected) crc_definite++;
        fault(cycle, true);
      } else if (seq == expected) {
        if (!(break_mode == "ack" && commits == 0)) expected++;
        ended_at = cycle;
        outstanding = cycle == unmarked_at && outstanding != none ? unsure : none;
        commits++;
        last_commit = cycle;
        if (switch_at >= 0 && first_commit_after_switch < 0) first_commit_after_switch = cycle;
      } else {
        fault(cycle, true);
      }
      return;
    }
    case code_abort:
      in_frame = false;
      return;
    default:
      return;
  }
}

void RxMonitor::sent(const Word &word, int64_t cycle) {
  if (!word.control || byte_of(word.data, 0) != code_ack) return;
  uint8_t number = byte_of(word.data, 1);
  bool nack = byte_of(word.data, 2) & 1;
  bool marked = byte_of(word.data, 2) & 2;
  uint8_t ahead = number - expected;
  if (ahead >= 1 && ahead < 128)
    report->error(cycle, "ack", name + (nack ? " NACK(" : " ACK(") + std::to_string(number) +
                                    ") ahead of the frames committed (E = " + std::to_string(expected) + ")");
  if (!nack) {
    duplicates_acked += waiting_ack.size();
    waiting_ack.clear();
    return;
  }

  if (marked) {
    // a repeat makes nothing outstanding and leaves a fault waiting for its own NACK
    if (!report_waiting)
      report->error(cycle, "dup_nack", name + " NACK(" + std::to_string(number) +
                                           ") marked as a repeat without ml_tx_reported since the last NACK");
    report_waiting = false;
  } else {
    if (permitted_at < 0 && !report_waiting)
      report->error(cycle, "dup_nack",
                    name + " NACK(" + std::to_string(number) +
                        ") without an erroneous word, bad frame, framing error or map switch since the last NACK "
                        "(duplicates seen " + std::to_string(duplicates) +
                        (outstanding == held ? ", a NACK outstanding and no erroneous word after its hold-off"
                                             : "") +
                        ")");
    if (required_at >= 0) {
      required_nacks++;
      worst_nack_slots = std::max(worst_nack_slots, required_slots + 1);
    }
    int64_t reason = permitted_at >= 0 ? permitted_at : report_waiting ? report_at : cycle;
    outstanding = ended_at >= reason ? unsure : held;
    permitted_at = required_at = -1;
    report_waiting = false;
    unmarked_at = cycle;
  }
  nacks.push_back({cycle, number, byte_of(word.data, 2), outstanding});
  if (switch_at >= 0 && nack_after_switch < 0 && cycle >= switch_at) nack_after_switch = cycle;
  if (report_at >= 0 && nack_after_report < 0 && cycle >= report_at) {
    nack_after_report = cycle;
    nack_after_report_seq = number;
    expected_at_nack = expected;
  }
}

void RxMonitor::tick(int64_t cycle, bool line_ready) {
  int64_t window = break_mode == "dupack" ? 0 : kDupAckWindow;
  while (!waiting_ack.empty() && cycle - waiting_ack.front() > window) {
    report->error(cycle, "dup_ack", name + " duplicate frame starting at cycle " +
                                        std::to_string(waiting_ack.front()) + " not answered by an ACK within " +
                                        std::to_string(window) + " cycles");
    waiting_ack.pop_front();
  }

  // a fault with no NACK outstanding, or a map switch, gets its NACK in the first few line slots
  if (required_at >= 0 && cycle > required_at && line_ready) {
    required_slots++;
    int64_t limit = break_mode == "nacklate" ? 0 : kNackSlots;
    if (required_slots >= limit) {
      report->error(cycle, "nack_due",
                    name + " no NACK(" + std::to_string(expected) + ") in the " + std::to_string(limit) +
                        " line slots after the fault at cycle " + std::to_string(required_at) +
                        (required_repeat ? ", an erroneous word after the hold-off with a NACK outstanding"
                                         : " with none outstanding"));
      // the receiver evidently holds a NACK, so later faults are not counted against it again
      required_at = -1;
      outstanding = unsure;
    }
  }
}

// bench

Bench::Bench(uint64_t seed, const std::string &mode) : top(new Vlink_pair), break_mode(mode) {
  bind(0);
  bind(1);
  const char *names[2] = {"A", "B"};
  for (int e = 0; e < 2; e++) {
    channel[e].rng.seed(seed * 16 + 1 + e);
    channel[e].report = &report;
    channel[e].name = std::string(names[e]) + " to " + names[1 - e];
    source[e].rng.seed(seed * 16 + 3 + e);
    source[e].report = &report;
    source[e].board = &board[e];
    source[e].break_mode = mode;
    source[e].reset();
    sink[e].rng.seed(seed * 16 + 5 + e);
    sink[e].report = &report;
    sink[e].board = &board[1 - e];
    sink[e].break_mode = mode;
    board[e].name = std::string(names[e]) + " to " + names[1 - e];
    board[e].report = &report;
    board[e].break_mode = mode;
    tx[e].name = std::string(names[e]) + " transmitter";
    tx[e].report = &report;
    tx[e].break_mode = mode;
    rx[e].name = std::string(names[e]) + " receiver";
    rx[e].report = &report;
    rx[e].break_mode = mode;
    *port[e].retry_timeout = 2400;
    *port[e].vc_priority = 0;
    *port[e].vc_reserved = 0;
  }
  top->clk = 0;
  top->check_word = 0;
  top->eval();
}

Bench::~Bench() {
  top->final();
  delete top;
}

#define BIND(end, prefix)                                                                           \
  do {                                                                                              \
    Port &p = port[end];                                                                            \
    p.rst = &top->prefix##_rst;                                                                     \
    p.disconnect = &top->prefix##_disconnect;                                                       \
    p.up = &top->prefix##_up;                                                                       \
    p.ml_tx_valid = &top->prefix##_ml_tx_valid;                                                     \
    p.ml_tx_ready = &top->prefix##_ml_tx_ready;                                                     \
    p.ml_tx_control = &top->prefix##_ml_tx_control;                                                 \
    p.ml_tx_data = &top->prefix##_ml_tx_data;                                                       \
    p.ml_rx_valid = &top->prefix##_ml_rx_valid;                                                     \
    p.ml_rx_control = &top->prefix##_ml_rx_control;                                                 \
    p.ml_rx_error = &top->prefix##_ml_rx_error;                                                     \
    p.ml_rx_switch = &top->prefix##_ml_rx_switch;                                                   \
    p.ml_tx_reported = &top->prefix##_ml_tx_reported;                                               \
    p.ml_rx_data = &top->prefix##_ml_rx_data;                                                       \
    p.head_valid = &top->prefix##_head_valid;                                                       \
    p.head_header = &top->prefix##_head_header;                                                     \
    p.xin_grant = &top->prefix##_xin_grant;                                                         \
    p.xin_grant_vc = &top->prefix##_xin_grant_vc;                                                   \
    p.xin_valid = &top->prefix##_xin_valid;                                                         \
    p.xin_last = &top->prefix##_xin_last;                                                           \
    p.xin_data = &top->prefix##_xin_data;                                                           \
    p.xout_valid = &top->prefix##_xout_valid;                                                       \
    p.xout_vc = &top->prefix##_xout_vc;                                                             \
    p.xout_last = &top->prefix##_xout_last;                                                         \
    p.xout_data = &top->prefix##_xout_data;                                                         \
    p.room_valid = &top->prefix##_room_valid;                                                       \
    p.room_vc = &top->prefix##_room_vc;                                                             \
    p.room_count = &top->prefix##_room_count;                                                       \
    p.retry_timeout = &top->prefix##_retry_timeout;                                                 \
    p.vc_priority = &top->prefix##_vc_priority;                                                     \
    p.vc_reserved = &top->prefix##_vc_reserved;                                                     \
    p.events[ev_frame_sent] = &top->prefix##_ev_frame_sent;                                         \
    p.events[ev_frame_resent] = &top->prefix##_ev_frame_resent;                                     \
    p.events[ev_nack_sent] = &top->prefix##_ev_nack_sent;                                           \
    p.events[ev_nack_received] = &top->prefix##_ev_nack_received;                                   \
    p.events[ev_crc_error] = &top->prefix##_ev_crc_error;                                           \
    p.events[ev_sequence_error] = &top->prefix##_ev_sequence_error;                                 \
    p.events[ev_retry_timeout] = &top->prefix##_ev_retry_timeout;                                   \
    p.events[ev_parity_error] = &top->prefix##_ev_parity_error;                                     \
    p.events[ev_packet_in] = &top->prefix##_ev_packet_in;                                           \
    p.events[ev_packet_out] = &top->prefix##_ev_packet_out;                                         \
    p.events[ev_link_reset] = &top->prefix##_ev_link_reset;                                         \
    p.events[ev_malformed] = &top->prefix##_ev_malformed;                                           \
  } while (0)

void Bench::bind(int end) {
  if (end == 0)
    BIND(0, a);
  else
    BIND(1, b);
}

bool Bench::self_check() {
  std::mt19937_64 rng(7);
  int wrong = 0;
  for (int i = 0; i < 2000; i++) {
    uint32_t word = uint32_t(rng());
    top->check_word = word;
    top->eval();
    uint8_t mine = crc8_3(byte_of(word, 0), byte_of(word, 1), byte_of(word, 2));
    uint16_t mine16 = crc16_word(0xFFFF, word);
    if (break_mode == "selfcheck" && i == 5) mine ^= 1;
    if (top->check_crc8 != mine || top->check_crc16 != mine16) {
      if (wrong++ < 4)
        report.error(0, "selfcheck", "testbench CRC of " + hex(word) + " differs from router_pkg");
    }
  }
  return wrong == 0;
}

void Bench::set_reset(int end, bool value) {
  if (value && !rst[end]) {
    tx[end].session_event();
    control_since[end] = cycle;
    source[end].reset();
    sink[end].reset();
  }
  if (!value && rst[end]) released[end] = cycle;
  rst[end] = value;
}

void Bench::set_disconnect(int end, bool value) {
  if (value && !disconnect[end]) {
    control_since[end] = cycle;
    tx[end].session_event();
  }
  if (!value && disconnect[end]) released[end] = cycle;
  disconnect[end] = value;
}

void Bench::step() {
  Line arriving[2];
  bool got[2];
  for (int e = 0; e < 2; e++) channel[e].tick(cycle);
  for (int e = 0; e < 2; e++) {
    Port &p = port[e];
    *p.rst = rst[e];
    *p.disconnect = disconnect[e];
    *p.ml_tx_ready = channel[e].ready();
    got[e] = channel[1 - e].pop(cycle, arriving[e]);
    *p.ml_rx_valid = got[e] && !arriving[e].lane_switch;
    *p.ml_rx_switch = got[e] && arriving[e].lane_switch;
    *p.ml_tx_reported = report_pulse[e] && break_mode != "noreport";
    *p.ml_rx_data = got[e] ? arriving[e].word.data : 0;
    *p.ml_rx_control = got[e] && arriving[e].word.control;
    *p.ml_rx_error = got[e] && arriving[e].word.error;
    if (rst[e]) {
      *p.xout_valid = 0;
      *p.xout_last = 0;
      *p.xin_grant = 0;
    } else {
      source[e].drive(p, cycle);
      sink[e].drive(p, cycle);
    }
  }
  top->clk = 0;
  top->eval();

  for (int e = 0; e < 2; e++) {
    Port &p = port[e];
    bool now_up = *p.up;
    bool held = rst[e] || disconnect[e];
    if (break_mode == "up" && cycle >= 8000 && cycle < 8010) held = true;
    if (held && now_up && cycle - control_since[e] > kResetGrace)
      report.error(cycle, "up", std::string(e ? "B" : "A") + " up while in reset or disconnected");
    if (now_up != up_last[e]) {
      if (now_up) {
        up_rise[e] = cycle;
        while (!session_pending[e].empty() && cycle - session_pending[e].front().first <= kUpLag)
          session_pending[e].pop_front();
        // the end may act on words it received in the cycles before its up output rose
        for (auto &item : held_rx[e])
          if (cycle - item.first <= kUpLag) {
            if (item.second.lane_switch) {
              rx[e].switched(item.first);
            } else {
              tx[e].received(item.second.word, item.first, true);
              rx[e].received(item.second.word, item.first);
            }
          }
        held_rx[e].clear();
        if (tx[e].watch_from >= 0 && cycle > tx[e].watch_from && tx[e].first_request < 0)
          report.error(cycle, "linkreset", std::string(e ? "B" : "A") + " up without sending a LINK_RESET request");
      } else {
        up_fell[e] = cycle;
        up_falls[e]++;
      }
    }
    bool session_up = now_up;
    if (break_mode == "session" && cycle >= 8000 && cycle < 8050) session_up = false;
    if (*p.ml_tx_valid && *p.ml_tx_ready) {
      Word word{*p.ml_tx_data, bool(*p.ml_tx_control), false};
      if (getenv("LINK_TRACE") && (word.control || getenv("LINK_TRACE")[0] == '2')) printf("  trace %lld %c sends %s\n", (long long)cycle, e ? 'B' : 'A', hex(word.data).c_str());
      bool link_reset = word.control && byte_of(word.data, 0) == code_link_reset;
      bool grace = up_fell[e] >= 0 && cycle - up_fell[e] <= kUpGrace;
      if (!link_reset && !session_up && !grace)
        session_pending[e].push_back({cycle, std::string(e ? "B" : "A") + " sent " + hex(word.data) +
                                                 (word.control ? " (control)" : " (data)") + " while not up"});
      tx[e].sent(word, cycle, now_up);
      rx[e].sent(word, cycle);
      channel[e].push(word, cycle);
    }
    if (got[e] && getenv("LINK_TRACE") && (arriving[e].lane_switch || arriving[e].word.control || arriving[e].word.error))
      printf("  trace %lld %c receives %s%s\n", (long long)cycle, e ? 'B' : 'A',
             arriving[e].lane_switch ? "switch" : hex(arriving[e].word.data).c_str(), arriving[e].word.error ? " error" : "");
    if (got[e] && !now_up) {
      held_rx[e].push_back({cycle, arriving[e]});
      while (cycle - held_rx[e].front().first > kUpLag) held_rx[e].pop_front();
    }
    if (got[e]) {
      if (arriving[e].lane_switch) {
        if (now_up) rx[e].switched(cycle);
        tx[e].trigger(cycle);
      } else {
        const Word &word = arriving[e].word;
        if (word.control && !word.error && (word.data & 0x00FF00FF) == 0x0000001C) frame_zero_arrival[e] = cycle;
        if (!rst[e]) tx[e].request_received(arriving[e].word);
        tx[e].received(arriving[e].word, cycle, now_up);
        if (now_up) rx[e].received(arriving[e].word, cycle);
      }
    }
    if (report_pulse[e]) {
      if (now_up) rx[e].reported(cycle);
      report_pulse[e] = false;
    }
    if (!rst[e]) sink[e].observe(p, cycle);
    if (*p.room_valid && !rst[e]) source[e].room_return(*p.room_vc, *p.room_count, cycle);
    for (int k = 0; k < kEvents; k++)
      if (*p.events[k]) events[e][k]++;
    if (*p.events[ev_retry_timeout]) tx[e].trigger(cycle);
    tx[e].tick(cycle);
    if (!now_up) {
      tx[e].reset();
      rx[e].reset();
    } else {
      up_cycles[e]++;
    }
    rx[e].tick(cycle, channel[e].ready());
    up_last[e] = now_up;
    while (!session_pending[e].empty() && cycle - session_pending[e].front().first > kUpLag) {
      report.error(session_pending[e].front().first, "session", session_pending[e].front().second);
      session_pending[e].pop_front();
    }
  }
  if (every_cycle) every_cycle();
  top->clk = 1;
  top->eval();
  cycle++;
}

void Bench::run(int64_t cycles) {
  for (int64_t i = 0; i < cycles; i++) step();
}

bool Bench::run_until(const std::function<bool()> &done, int64_t limit) {
  for (int64_t i = 0; i < limit; i++) {
    if (done()) return true;
    step();
  }
  return done();
}

bool Bench::start(int64_t limit) {
  if (!self_check()) return false;
  set_reset(0, true);
  set_reset(1, true);
  run(8);
  for (int e = 0; e < 2; e++) {
    set_reset(e, false);
    tx[e].watch_from = cycle;
    source[e].force_start = true;
  }
  bool ok = run_until([&] { return up(0) && up(1); }, limit);
  if (!ok) report.error(cycle, "up", "link not up within " + std::to_string(limit) + " cycles of the reset");
  return ok;
}

bool Bench::drain(int64_t limit) {
  for (int e = 0; e < 2; e++) {
    source[e].config.enabled = false;
    sink[e].withheld = 0;
    sink[e].hold = false;
  }
  bool ok = run_until(
      [&] {
        return board[0].outstanding() == 0 && board[1].outstanding() == 0 && source[0].idle() &&
               source[1].idle() && source[0].inject.empty() && source[1].inject.empty() && source[0].script.empty() &&
               source[1].script.empty() && sink[0].idle() &&
               sink[1].idle();
      },
      limit);
  run(2000);
  if (!ok)
    printf("  drain: %lld packets outstanding after %lld cycles\n",
           (long long)(board[0].outstanding() + board[1].outstanding()), (long long)limit);
  return ok;
}

std::string Bench::counter_text(int end) const {
  std::string text;
  for (int k = 0; k < kEvents; k++)
    if (events[end][k]) text += std::string(" ") + kEventNames[k] + "=" + std::to_string(events[end][k]);
  return text;
}

void Bench::check_counters(int end, const std::map<int, std::pair<int64_t, int64_t>> &bounds) {
  for (auto &item : bounds) {
    int64_t low = item.second.first, high = item.second.second;
    if (break_mode == "counter" && item.first == ev_frame_sent) low = high = high + 1;
    int64_t value = events[end][item.first];
    if (value < low || value > high)
      report.error(cycle, "counter", std::string(end ? "B" : "A") + " ev_" + kEventNames[item.first] + " = " +
                                         std::to_string(value) + ", expected " + std::to_string(low) +
                                         (high == low ? "" : " to " + std::to_string(high)));
  }
}

void Bench::finish() {
  board[0].finish(cycle);
  board[1].finish(cycle);
  for (int e = 0; e < 2; e++)
    for (int vc = 0; vc < kVcs; vc++)
      if (source[e].room[vc] != kTxRoom)
        report.error(cycle, "room", std::string(e ? "B" : "A") + " VC " + std::to_string(vc) + " ends with room " +
                                        std::to_string(source[e].room[vc]) + " of 512 after the drain");
}

Upset Bench::find_retry_word(int end, uint32_t marker) {
  Upset result;
  std::string prefix = std::string("TOP.link_pair.") + (end ? "b" : "a");
  const VerilatedScopeNameMap *scopes = Verilated::threadContextp()->scopeNameMap();
  if (!scopes) return result;
  struct Lane {
    std::string path;
    const VerilatedVar *var;
    int width;
  };
  std::vector<Lane> bytes;
  for (auto &item : *scopes) {
    std::string scope = item.first;
    if (scope.compare(0, prefix.size(), prefix) != 0) continue;
    VerilatedVarNameMap *vars = item.second->varsp();
    if (!vars) continue;
    for (auto &entry : *vars) {
      const VerilatedVar &var = entry.second;
      std::string path = scope + "." + entry.first;
      std::string lower = path;
      std::transform(lower.begin(), lower.end(), lower.begin(), ::tolower);
      if (lower.find("retry") == std::string::npos) continue;
      if (var.udims() != 1 || var.unpackedRanges()[0].elements() != 2048) continue;
      int width = var.entBits();
      auto read = [&](int index) -> uint64_t {
        switch (var.vltype()) {
          case VLVT_UINT8: return static_cast<CData *>(var.datap())[index];
          case VLVT_UINT16: return static_cast<SData *>(var.datap())[index];
          case VLVT_UINT32: return static_cast<IData *>(var.datap())[index];
          case VLVT_UINT64: return static_cast<QData *>(var.datap())[index];
          default: return 0;
        }
      };
      if (width == 8 || width == 9) {
        bytes.push_back({path, &var, width});
        continue;
      }
      if (width < 32 || width > 64) continue;
      for (int index = 0; index < 2048; index++) {
        uint64_t value = read(index);
        int bit = -1;
        std::string layout;
        if (uint32_t(value) == marker) {
          bit = 3;
          layout = "data in bits 31:0";
        } else {
          uint32_t high = 0, low = 0;
          for (int n = 0; n < 4; n++) {
            high |= uint32_t((value >> (9 * n)) & 0xFF) << (8 * n);
            low |= uint32_t((value >> (9 * n + 1)) & 0xFF) << (8 * n);
          }
          if (high == marker) {
            bit = 3;
            layout = "bytes in bits 9n+7:9n";
          } else if (low == marker) {
            bit = 4;
            layout = "bytes in bits 9n+8:9n+1";
          }
        }
        if (bit < 0) continue;
        uint64_t flipped = value ^ (uint64_t(1) << bit);
        switch (var.vltype()) {
          case VLVT_UINT32: static_cast<IData *>(var.datap())[index] = uint32_t(flipped); break;
          case VLVT_UINT64: static_cast<QData *>(var.datap())[index] = flipped; break;
          default: continue;
        }
        result = {true, path, layout, index, bit};
        return result;
      }
    }
  }
  // four byte-wide memories, one byte lane each
  if (bytes.size() >= 4) {
    auto lane_byte = [](const Lane &lane, int index, int shift) -> uint8_t {
      uint64_t value = lane.var->vltype() == VLVT_UINT8 ? static_cast<CData *>(lane.var->datap())[index]
                                                        : static_cast<SData *>(lane.var->datap())[index];
      return (value >> shift) & 0xFF;
    };
    for (int shift = 0; shift <= 1; shift++)
      for (int index = 0; index < 2048; index++) {
        std::vector<const Lane *> used;
        for (int n = 0; n < 4; n++)
          for (auto &lane : bytes) {
            if (std::find(used.begin(), used.end(), &lane) != used.end()) continue;
            if (lane_byte(lane, index, shift) == byte_of(marker, n)) {
              used.push_back(&lane);
              break;
            }
          }
        if (used.size() != 4) continue;
        const Lane *lane = used[1];
        if (lane->var->vltype() == VLVT_UINT8)
          static_cast<CData *>(lane->var->datap())[index] ^= uint8_t(1u << (3 + shift));
        else
          static_cast<SData *>(lane->var->datap())[index] ^= uint16_t(1u << (3 + shift));
        result = {true, lane->path, "byte lanes", index, 3 + shift};
        return result;
      }
  }
  return result;
}
