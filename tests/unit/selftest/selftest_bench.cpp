#include "selftest_bench.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>

#include "Vselftest_port.h"
#include "verilated.h"

Breaks broken;

static int capacity() { return broken("room_capacity") ? kBufferWords - 1 : kBufferWords; }

// event windows

void EventTrack::expect(int64_t earliest, int64_t latest) {
  earliest_.insert(std::upper_bound(earliest_.begin() + opened_, earliest_.end(), earliest), earliest);
  latest_.push(latest);
}

int EventTrack::sample(int64_t now, bool strobe) {
  if (strobe) seen_++;
  while (opened_ < earliest_.size() && earliest_[opened_] <= now) opened_++;
  while (!latest_.empty() && latest_.top() < now) {
    latest_.pop();
    closed_++;
  }
  // a reported difference is taken up so that it is reported once
  if (seen_ > base_expected_ + int64_t(opened_)) {
    base_expected_++;
    return 1;
  }
  if (seen_ < base_expected_ + closed_) {
    base_expected_--;
    return -1;
  }
  return 0;
}

void EventTrack::restart() {
  earliest_.clear();
  opened_ = 0;
  latest_ = {};
  closed_ = 0;
  base_expected_ = seen_;
}

// set-up

Bench::Bench(const Options &options) : rng(options.seed) {
  trace_ = getenv("SELFTEST_TRACE") != nullptr;
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(2);
  context_->randSeed(int(options.seed & 0x7FFFFFFF));
  top_ = std::make_unique<Vselftest_port>(context_.get());
  control_history_.push_back({-1000, 0});

  // power-up reset, with a rising edge on rst
  top_->clk = 0;
  top_->rst = 0;
  top_->control = 0;
  top_->eval();
  set_reset(true);
  step(4);
  set_reset(false);
}

Bench::~Bench() { top_->final(); }

void Bench::fail(const char *tag, const char *format, ...) {
  errors_++;
  if (std::find(tags_.begin(), tags_.end(), tag) == tags_.end()) tags_.push_back(tag);
  if (errors_ > 40) return;
  char text[600];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  printf("  error [%s] cycle %lld: %s\n", tag, (long long)now, text);
  if (errors_ == 40) printf("  error [more] further errors are counted and not printed\n");
}

std::string Bench::summary() const {
  std::string text;
  for (const std::string &tag : tags_) text += (text.empty() ? "[" : " [") + tag + "]";
  return text;
}

// stimulus

void Bench::set_control(uint32_t value) {
  GeneratorConfig before = decode_control(control_);
  GeneratorConfig after = decode_control(value);
  control_ = value;
  if (control_history_.back().first == now)
    control_history_.back().second = value;
  else
    control_history_.push_back({now, value});
  if (before.on && !after.on) {
    off_cycle_ = now;
    free_since_off_ = 0;
  }
  if (after.on && !before.on) {
    if (in_packet_) fail("bench", "generator turned on again before its last packet ended");
    restart_due_ = true;
  }
  bool moved = before.checker_on && after.checker_on && after.checker_vc != before.checker_vc;
  if ((after.checker_on && !before.checker_on) || (moved && !broken("move_keeps"))) checker_.restart();
  if (after.checker_on != before.checker_on || after.checker_vc != before.checker_vc)
    checker_quiet_until_ = now + 4;
}

uint32_t Bench::control_at(int64_t cycle) const {
  auto after = std::upper_bound(control_history_.begin(), control_history_.end(), cycle,
                                [](int64_t value, const std::pair<int64_t, uint32_t> &entry) {
                                  return value < entry.first;
                                });
  return after == control_history_.begin() ? 0 : std::prev(after)->second;
}

GeneratorConfig Bench::config_at(int64_t cycle) const { return decode_control(control_at(cycle)); }

void Bench::set_reset(bool value) {
  if (reset_ && !value) reset_end_ = now;
  reset_ = value;
}

void Bench::send_xbar(int vc, const std::vector<uint32_t> &words) {
  for (size_t k = 0; k < words.size(); k++) script_.push_back({true, vc, words[k], k + 1 == words.size()});
}

void Bench::xbar_gap(int cycles) {
  for (int k = 0; k < cycles; k++) script_.push_back({});
}

void Bench::stream(int vc, const std::vector<uint32_t> &words, int gap) { streams_.push_back({vc, words, gap}); }

void Bench::release_room(int vc, int words) {
  words = int(std::min<int64_t>(words, held[vc]));
  held[vc] -= words;
  pending_room_[vc] += words;
}

void Bench::release_all_room(int vc) { release_room(vc, int(held[vc])); }

// running

void Bench::step(int cycles) {
  for (int k = 0; k < cycles; k++) {
    drive();
    top_->clk = 0;
    top_->eval();
    sample();
    top_->clk = 1;
    top_->eval();
    now++;
    if (context_->gotFinish()) {
      fail("finish", "the design called $finish or $stop");
      return;
    }
  }
}

bool Bench::run_until(const std::function<bool()> &done, int limit, const char *what) {
  for (int k = 0; k < limit; k++) {
    if (done()) return true;
    step();
  }
  if (done()) return true;
  fail("timeout", "%s: not reached within %d cycles", what, limit);
  return false;
}

void Bench::settle(int limit) {
  run_until([this] { return !xin_busy() && !xbar_busy() && !in_packet_; }, limit, "quiet bench");
  step(kEventLatency + 4);
}

bool Bench::room_settled() const {
  if (!room_due_.empty() || pass_due_.valid) return false;
  for (int vc = 0; vc < kVcs; vc++)
    if (pending_room_[vc] != 0 || held[vc] != 0) return false;
  return true;
}

// Every case ends here: all room comes back, and the returns must split
// exactly into the generator's words and the crossbar's.
void Bench::finish() {
  xbar_load = 0;
  if (decode_control(control_).on) set_control(control_ & ~1u);
  run_until([this] { return !xin_busy() && !xbar_busy() && !in_packet_; }, 40000, "quiet bench at the end");
  step(kControlWindow + 2);
  run_until([this] { return !in_packet_; }, 2000, "generator idle at the end");
  for (int vc = 0; vc < kVcs; vc++) {
    room_manual[vc] = false;
    release_all_room(vc);
  }
  run_until([this] { return room_settled(); }, 5000, "every word of room returned");
  step(4);

  if (broken("room_twice")) {
    for (int vc = 0; vc < kVcs; vc++)
      if (crossbar_written[vc] > 0) {
        pending_room_[vc]++;
        break;
      }
    run_until([this] { return room_settled(); }, 100, "extra room returned");
    step(4);
  }

  std::string totals;
  for (int vc = 0; vc < kVcs; vc++) {
    int64_t absorbed = returned[vc] - passed[vc];
    if (passed[vc] != crossbar_written[vc])
      fail("roomsum", "vc %d: %lld words of room passed to the crossbar for %lld crossbar words written", vc,
           (long long)passed[vc], (long long)crossbar_written[vc]);
    if (absorbed != generator_written[vc])
      fail("roomsum", "vc %d: %lld of %lld returned words kept back for %lld generator words written", vc,
           (long long)absorbed, (long long)returned[vc], (long long)generator_written[vc]);
    if (returned[vc] != 0)
      totals += " " + std::to_string(vc) + ":" + std::to_string(returned[vc]) + "=" + std::to_string(absorbed) + "+" +
                std::to_string(passed[vc]);
  }
  if (!totals.empty())
    printf("  note room since the last reset, vc:returned=kept+passed%s; %lld split, %lld kept whole, %lld passed "
           "whole\n",
           totals.c_str(), (long long)split_returns, (long long)absorbed_returns, (long long)passed_returns);
  if (zero_passes) printf("  note %lld room strobes towards the crossbar carried a count of 0\n", (long long)zero_passes);
}

XbarWord Bench::next_xbar() {
  XbarWord word;
  if (!script_.empty()) {
    word = script_.front();
    script_.pop_front();
    return word;
  }
  if (reset_) {
    xbar_remaining_ = 0;
    return word;
  }
  if (xbar_remaining_ == 0 && xbar_load > 0 && xbar_vcs != 0 &&
      std::uniform_real_distribution<double>(0, 1)(rng) < xbar_load) {
    int vc;
    do vc = int(rng() % kVcs);
    while (!(xbar_vcs >> vc & 1));
    int words = xbar_min_words + int(rng() % (xbar_max_words - xbar_min_words + 1));
    if (occupancy(vc) + xbar_unwritten_[vc] + words <= kBufferWords && crossbar_credit(vc) >= words) {
      xbar_vc_ = vc;
      xbar_remaining_ = words;
    }
  }
  if (xbar_remaining_ > 0) {
    word.valid = true;
    word.vc = xbar_vc_;
    word.data = uint32_t(rng());
    word.last = --xbar_remaining_ == 0;
  }
  return word;
}

void Bench::drive_xin() {
  top_->xin_grant = 0;
  top_->xin_grant_vc = rng() & 7;
  top_->xin_valid = 0;
  top_->xin_data = uint32_t(rng());
  top_->xin_last = 0;
  if (reset_) {
    streaming_ = false;
    idle_cycles_ = 1000;
    return;
  }

  bool ended = false;
  if (streaming_) {
    top_->xin_valid = 1;
    top_->xin_data = current_.words[position_];
    ended = ++position_ == current_.words.size();
    top_->xin_last = ended;
    if (ended) {
      streaming_ = false;
      idle_cycles_ = 0;
    }
  } else {
    idle_cycles_++;
  }

  if (streaming_ || streams_.empty() || now < checker_quiet_until_) return;
  if (ended && broken("b2b_gap")) return;
  int idle = ended ? 0 : idle_cycles_;
  if (idle < streams_.front().gap) return;

  // grant
  GeneratorConfig config = decode_control(control_);
  if (ended) {
    bool before = config.checker_on && current_.vc == config.checker_vc;
    bool after = config.checker_on && streams_.front().vc == config.checker_vc;
    follow_grants[before][after]++;
  }
  current_ = streams_.front();
  streams_.pop_front();
  streaming_ = true;
  position_ = 0;
  top_->xin_grant = 1;
  top_->xin_grant_vc = current_.vc;
  if (now == reset_end_)
    printf("  note cycle %lld: grant of vc %d in the first cycle after reset\n", (long long)now, current_.vc);

  // late_vc takes the vc of the grant that comes with the packet's last word
  int decided_by = current_.vc;
  if (broken("late_vc") && !streams_.empty() && streams_.front().gap == 0) decided_by = streams_.front().vc;
  bool watched = decided_by == config.checker_vc || broken("all_vcs");
  if (!config.checker_on || !watched) return;
  bool first = !checker_.synchronised;
  std::vector<int> errors = checker_.check(current_.words);
  int64_t words = int64_t(current_.words.size());
  // the packet strobe comes with the last word or after it
  if (broken("packet_at_header"))
    packets_track.expect(now + 1, now + 1 + kEventLatency);
  else if (!(first && broken("skip_first")))
    packets_track.expect(now + words, now + words + kEventLatency);
  for (int k : errors) errors_track.expect(now + 1 + k, now + 1 + k + kEventLatency);
}

void Bench::drive_room() {
  room_strobe_ = false;
  top_->room_valid = 0;
  top_->room_vc = rng() & 7;
  top_->room_count = rng() & 0x3FF;
  if (reset_) {
    // returns offered in reset must be ignored
    top_->room_valid = rng() & 1;
    return;
  }
  while (!room_due_.empty() && room_due_.front().first <= now) {
    std::pop_heap(room_due_.begin(), room_due_.end(), std::greater<>());
    pending_room_[room_due_.back().second]++;
    room_due_.pop_back();
  }
  // one VC per cycle in turn, as the link layer returns room
  int vc = int(now % kVcs);
  if (pending_room_[vc] == 0) return;
  int count = int(std::min<int64_t>(pending_room_[vc], 1023));
  pending_room_[vc] -= count;
  returned[vc] += count;
  room_strobe_ = true;
  room_strobe_vc_ = vc;
  room_strobe_count_ = count;
  top_->room_valid = 1;
  top_->room_vc = vc;
  top_->room_count = count;
}

int Bench::returned_before(int vc) const {
  return int(returned[vc] - (room_strobe_ && room_strobe_vc_ == vc ? room_strobe_count_ : 0));
}

void Bench::drive() {
  top_->rst = reset_;
  top_->control = control_;
  xbar_now_ = next_xbar();
  top_->xbar_valid = xbar_now_.valid;
  top_->xbar_vc = xbar_now_.valid ? xbar_now_.vc : rng() & 7;
  top_->xbar_data = xbar_now_.valid ? xbar_now_.data : uint32_t(rng());
  top_->xbar_last = xbar_now_.valid && xbar_now_.last;
  if (xbar_now_.valid && !reset_) {
    xbar_unwritten_[xbar_now_.vc]++;
    GeneratorConfig config = decode_control(control_);
    if (xbar_now_.vc == config.vc && (config.on || busy_expected))
      fail("bench", "crossbar word on the generator's vc %d while it is on or busy", xbar_now_.vc);
  }
  drive_xin();
  drive_room();
}

// checks

void Bench::check_reset_quiet() {
  if (top_->xout_valid || top_->ev_selftest_packet || top_->ev_selftest_error || top_->xbar_room_valid ||
      top_->generator_busy)
    fail("reset", "output active in or just after reset: xout_valid %d vc %d data %08x, ev_selftest_packet %d, "
                  "ev_selftest_error %d, xbar_room_valid %d, generator_busy %d",
         top_->xout_valid, top_->xout_vc, top_->xout_data, top_->ev_selftest_packet, top_->ev_selftest_error,
         top_->xbar_room_valid, top_->generator_busy);
}

void Bench::clear_for_reset() {
  if (in_packet_ && !generated.empty()) generated.back().end_cycle = -2;
  in_packet_ = false;
  restart_due_ = true;
  expected_.clear();
  waiting_ = 0;
  stalled_ = 0;
  start_reported_ = false;
  stall_reported_ = false;
  last_header_ = now;
  checker_.restart();
  xbar_remaining_ = 0;
  room_due_.clear();
  for (int vc = 0; vc < kVcs; vc++) {
    xbar_unwritten_[vc] = 0;
    pending_room_[vc] = 0;
    held[vc] = 0;
    written[vc] = 0;
    returned[vc] = 0;
    crossbar_written[vc] = 0;
    generator_written[vc] = 0;
    passed[vc] = 0;
    pass_log[vc].clear();
  }
  filter_.restart();
  pass_due_ = {};
  owed_before_ = 0;
  busy_expected = false;
  errors_track.restart();
  packets_track.restart();
}

void Bench::count_write(int vc, bool generator) {
  written[vc]++;
  if (generator) {
    generator_written[vc]++;
    filter_.owed[vc]++;
    if (crossbar_written[vc] > passed[vc]) mixed_writes++;
  } else {
    crossbar_written[vc]++;
  }
  if (!generator && broken("room_short") && !shorted_) {
    // the link layer never returns the room of this one word
    shorted_ = true;
  } else if (room_manual[vc] || broken("hold_room")) {
    held[vc]++;
  } else {
    int delay = room_delay_min + int(rng() % (room_delay_max - room_delay_min + 1));
    room_due_.push_back({now + delay, vc});
    std::push_heap(room_due_.begin(), room_due_.end(), std::greater<>());
  }
  int holding = int(written[vc]) - returned_before(vc);
  if (holding > capacity())
    fail("room", "TX VC buffer %d written beyond its %d words (%d words unreturned)", vc, capacity(), holding);
}

void Bench::generator_word() {
  int vc = top_->xout_vc;
  uint32_t data = top_->xout_data;
  bool last = top_->xout_last;
  generator_words++;

  if (in_packet_) {
    if (broken("off_early") && !decode_control(previous_control_).on)
      fail("unexpected", "generator word %08x after the turn-off", data);
    if (vc != packet_vc_)
      fail("vc", "payload word %zu of the packet with tag %d went to vc %d, expected vc %d", index_,
           generated.back().tag(), vc, packet_vc_);
    if (index_ < expected_.size() && data != expected_[index_])
      fail("payload", "payload word %zu of the packet with tag %d (length %d): expected %08x, seen %08x", index_ - 1,
           generated.back().tag(), generated.back().length(), expected_[index_], data);
    bool last_expected = index_ + 1 == expected_.size();
    if (last != last_expected)
      fail("last", "payload word %zu of %zu: xout_last %d, expected %d", index_ - 1, expected_.size() - 1, last,
           last_expected);
    generated.back().words.push_back(data);
    index_++;
    if (index_ >= expected_.size() || last) {
      in_packet_ = false;
      generated.back().end_cycle = now;
    }
    count_write(vc, true);
    return;
  }

  // header
  int destination = data & 0xFF;
  int length = (data >> 8) & 0xFFFF;
  int tag = data >> 24;
  bool allowed = false;
  for (int64_t cycle = now - kControlWindow; cycle < now; cycle++) allowed = allowed || config_at(cycle).on;
  if (!allowed)
    fail("unexpected", "generator header %08x (tag %d) on vc %d, %lld cycles after the generator was turned off with "
                       "no packet in progress and %lld free slots after the turn-off",
         data, tag, vc, (long long)(now - off_cycle_), (long long)free_since_off_);

  // every setting in force since shortly before the previous header
  std::vector<GeneratorConfig> candidates;
  int64_t from = std::max(last_header_, reset_end_) - kControlWindow;
  for (size_t i = 0; i < control_history_.size(); i++) {
    int64_t end = i + 1 < control_history_.size() ? control_history_[i + 1].first : now;
    if (end <= from || control_history_[i].first >= now) continue;
    GeneratorConfig config = decode_control(control_history_[i].second);
    if (config.on) candidates.push_back(config);
  }
  if (candidates.empty()) candidates.push_back(config_at(now - 1));
  int vc_offset = broken("vc_shift") ? 1 : 0;
  const GeneratorConfig *match = nullptr;
  bool vc_only = false;
  for (const GeneratorConfig &config : candidates) {
    if (config.destination != destination || config.length != length) continue;
    if (((config.vc + vc_offset) & 7) == vc) {
      match = &config;
      break;
    }
    vc_only = true;
  }
  const GeneratorConfig &latest = candidates.back();
  if (!match && vc_only)
    fail("vc", "header %08x went to vc %d, expected vc %d", data, vc, (latest.vc + vc_offset) & 7);
  else if (!match)
    fail("header", "header %08x: expected destination %d and length %d (control %08x), seen destination %d and "
                   "length %d",
         data, latest.destination, latest.length, control_at(now - 1), destination, length);

  int used_length = match ? match->length : (length >= 1 && length <= kMaxLength ? length : latest.length);
  if (restart_due_) {
    source_.restart();
    restart_due_ = false;
  }
  expected_ = source_.make(destination, used_length);
  if (broken("packet_longer")) expected_.push_back(0);
  if (match && data != expected_[0]) {
    fail("header", "header: expected %08x (tag %d), seen %08x (tag %d)", expected_[0], expected_[0] >> 24, data, tag);
    source_.tag = (tag + 1) & 0xFF;
  }
  if (last) fail("last", "header %08x carries xout_last", data);

  int words = packet_words(used_length);
  int holding = int(written[vc]) - returned_before(vc);
  if (holding + words > capacity())
    fail("room", "packet of %d words started on vc %d with %d words unreturned, room %d", words, vc, holding,
         capacity() - holding);

  in_packet_ = true;
  index_ = 1;
  packet_vc_ = vc;
  last_header_ = now;
  generated.push_back({now, -1, vc, {data}});
  count_write(vc, true);
}

void Bench::liveness(bool free_slot, bool generator_wrote) {
  if (free_slot) free_slots++;
  if (free_slot && !generator_wrote) free_since_off_++;
  if (broken("slot_blind")) free_slot = true;

  if (in_packet_) {
    waiting_ = 0;
    start_reported_ = false;
    if (generator_wrote) {
      stalled_ = 0;
    } else if (free_slot) {
      stalled_++;
      longest_stall = std::max<int64_t>(longest_stall, stalled_);
      if (stalled_ > kStallBound && !stall_reported_) {
        fail("stall", "packet with tag %d stopped at payload word %zu for %d free cycles", generated.back().tag(),
             index_ - 1, stalled_);
        stall_reported_ = true;
      }
    }
    return;
  }
  stalled_ = 0;
  stall_reported_ = false;
  if (generator_wrote) {
    waiting_ = 0;
    start_reported_ = false;
    return;
  }

  GeneratorConfig config = decode_control(previous_control_);
  int words = packet_words(config.length);
  int room = kBufferWords - int(written[config.vc]) + returned_before(config.vc) - xbar_unwritten_[config.vc];
  if (broken("room_extra")) room += 17;
  if (!config.on || room < words) {
    waiting_ = 0;
    start_reported_ = false;
    return;
  }
  if (!free_slot) return;
  waiting_++;
  longest_start = std::max<int64_t>(longest_start, waiting_);
  if (waiting_ > kStartBound && !start_reported_) {
    fail("start", "no packet of %d words started on vc %d with %d words of room for %d free cycles", words,
         config.vc, room, waiting_);
    start_reported_ = true;
  }
}

void Bench::sample() {
  if (trace_)
    printf("  trace %lld rst %d ctl %08x xbar %d/%d/%08x/%d xin g%d/%d v%d/%08x/%d room %d/%d/%d -> xout %d/%d/%08x/%d "
           "ev %d%d busy %d room %d/%d/%d\n",
           (long long)now, top_->rst, top_->control, top_->xbar_valid, top_->xbar_vc, top_->xbar_data,
           top_->xbar_last, top_->xin_grant, top_->xin_grant_vc, top_->xin_valid, top_->xin_data, top_->xin_last,
           top_->room_valid, top_->room_vc, top_->room_count, top_->xout_valid, top_->xout_vc, top_->xout_data,
           top_->xout_last, top_->ev_selftest_packet, top_->ev_selftest_error, top_->generator_busy,
           top_->xbar_room_valid, top_->xbar_room_vc, top_->xbar_room_count);

  int difference = errors_track.sample(now, top_->ev_selftest_error);
  if (difference > 0) fail("errors", "ev_selftest_error strobe with no error due (%lld seen)", (long long)errors_track.seen());
  if (difference < 0)
    fail("errors", "ev_selftest_error missing %d cycles after its cause (%lld seen)", kEventLatency,
         (long long)errors_track.seen());
  difference = packets_track.sample(now, top_->ev_selftest_packet);
  if (difference > 0)
    fail("packets", "ev_selftest_packet strobe with no checked packet due (%lld seen)", (long long)packets_track.seen());
  if (difference < 0)
    fail("packets", "ev_selftest_packet missing %d cycles after the packet's last word (%lld seen)", kEventLatency,
         (long long)packets_track.seen());

  bool quiet = reset_ || reset_end_ == now || (broken("reset_long") && now - reset_end_ < 3);
  int idle_count = broken("idle_count") ? 1 : 0;
  if (!top_->xbar_room_valid && top_->xbar_room_count != idle_count)
    fail("roomidle", "xbar_room_count %d while xbar_room_valid is low", top_->xbar_room_count);

  // the pass-through is registered, so this cycle shows the return of the cycle before
  if (!reset_ && !broken("pass_unregistered")) check_room_pass();

  bool was_in_packet = in_packet_;
  if (quiet) {
    check_reset_quiet();
    if (reset_) clear_for_reset();
  } else {
    if (xbar_before_.valid) xbar_unwritten_[xbar_before_.vc]--;
    const XbarWord &expected = broken("xbar_late") ? xbar_before2_ : xbar_before_;
    bool generator_wrote = false;
    size_t packets_before = generated.size();
    if (expected.valid) {
      if (!top_->xout_valid || top_->xout_vc != expected.vc || top_->xout_data != expected.data ||
          top_->xout_last != expected.last)
        fail("passthrough", "crossbar word of the cycle before: expected vc %d data %08x last %d, seen valid %d vc %d "
                            "data %08x last %d",
             expected.vc, expected.data, expected.last, top_->xout_valid, top_->xout_vc, top_->xout_data,
             top_->xout_last);
      if (top_->xout_valid) count_write(top_->xout_vc, false);
    } else if (top_->xout_valid) {
      generator_word();
      generator_wrote = true;
    }
    liveness(!xbar_before_.valid, generator_wrote);
    if (generator_wrote && was_in_packet && !in_packet_) last_end_ = now;
  }

  // A generator word is owed from the cycle it stands in the output register,
  // so a return in that same cycle already pays it.
  if (!reset_) {
    int owed_now = 0;
    for (int vc = 0; vc < kVcs; vc++) owed_now += filter_.owed[vc];
    filter_room();
    if (broken("pass_unregistered")) check_room_pass();
    if (!quiet) check_busy(was_in_packet, broken("busy_prompt") ? owed_now : owed_before_);
    owed_before_ = owed_now;
  }

  xbar_before2_ = xbar_before_;
  xbar_before_ = reset_ ? XbarWord() : xbar_now_;
  previous_control_ = control_;
}

void Bench::filter_room() {
  if (!room_strobe_) return;
  int vc = room_strobe_vc_;
  int pass = filter_.take(vc, room_strobe_count_, crossbar_written[vc] - passed[vc]);
  pass_due_ = {pass > 0, vc, pass, room_strobe_count_};
  if (pass == 0)
    absorbed_returns++;
  else if (pass == room_strobe_count_)
    passed_returns++;
  else
    split_returns++;
}

void Bench::check_room_pass() {
  RoomPass expected = pass_due_;
  pass_due_ = {};
  bool valid = top_->xbar_room_valid;
  int vc = top_->xbar_room_vc;
  int count = top_->xbar_room_count;
  if (valid && count == 0) {
    zero_passes++;
    valid = false;
  }
  bool match = valid == expected.valid && (!valid || (vc == expected.vc && count == expected.count));
  if (!match) {
    if (expected.returned > 0)
      fail("roompass", "return of vc %d count %d in the cycle before: expected xbar_room_valid %d count %d, seen "
                       "valid %d vc %d count %d",
           expected.vc, expected.returned, expected.valid, expected.count, top_->xbar_room_valid, vc, count);
    else
      fail("roompass", "no return in the cycle before: seen xbar_room_valid %d vc %d count %d", top_->xbar_room_valid,
           vc, count);
  }
  if (!valid) return;

  passed[vc] += count;
  pass_log[vc].push_back({now, count});
  int64_t in_before = returned_before(vc);
  if (passed[vc] > crossbar_written[vc])
    fail("roomview", "vc %d: the crossbar has been given %lld words of room for %lld words it wrote", vc,
         (long long)passed[vc], (long long)crossbar_written[vc]);
  if (passed[vc] > in_before)
    fail("roomview", "vc %d: %lld words of room passed on, only %lld returned", vc, (long long)passed[vc],
         (long long)in_before);
  if (in_before - passed[vc] > generator_written[vc])
    fail("roomview", "vc %d: %lld returned words kept back for %lld generator words", vc,
         (long long)(in_before - passed[vc]), (long long)generator_written[vc]);
}

// Busy covers the cycles after a header up to the last word, and every cycle
// after one in which a generator word was still owed its room.
void Bench::check_busy(bool was_in_packet, int owed_before) {
  bool busy = top_->generator_busy;
  bool from_packet = was_in_packet && !broken("busy_gap");
  bool from_room = owed_before > 0 && !broken("busy_packet_only");
  bool required = from_packet || from_room;
  busy_expected = required;
  if (busy) busy_seen++;
  if (from_packet) {
    busy_packet_longest = std::max(busy_packet_longest, ++busy_packet_run_);
  } else {
    busy_packet_run_ = 0;
  }
  if (from_room && !from_packet) {
    busy_room_longest = std::max(busy_room_longest, ++busy_room_run_);
  } else {
    busy_room_run_ = 0;
  }
  if (required) busy_required++;
  if (busy != required) {
    char idle[160];
    snprintf(idle, sizeof idle, "no generator packet in progress, last word at cycle %lld, %d generator words owed "
                                "their room in the cycle before",
             (long long)last_end_, owed_before);
    fail("busy", "generator_busy %d, expected %d (%s)", busy, required,
         was_in_packet ? packet_position().c_str() : idle);
  }
}

std::string Bench::packet_position() const {
  if (generated.empty()) return "no packet";
  char text[120];
  snprintf(text, sizeof text, "packet with tag %d on vc %d, %zu of %zu words written", generated.back().tag(),
           packet_vc_, index_, expected_.size());
  return text;
}
