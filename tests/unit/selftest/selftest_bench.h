#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "selftest_model.h"

class Vselftest_port;
class VerilatedContext;

// Strobes may come this many cycles after the word that causes them, and the
// generator may leave this many free slots unused before a start or within a
// packet. No latency is fixed for either, so the bounds are the bench's own.
constexpr int kEventLatency = 8;
constexpr int kStartBound = 8;
constexpr int kStallBound = 8;

// a header may follow control that was on in any of the cycles this far back
constexpr int kControlWindow = 4;

struct Options {
  std::string name;
  uint64_t seed = 1;
};

struct XbarWord {
  bool valid = false;
  int vc = 0;
  uint32_t data = 0;
  bool last = false;
};

struct Stream {
  int vc = 0;
  std::vector<uint32_t> words;
  int gap = 0;
};

struct RoomPass {
  bool valid = false;
  int vc = 0;
  int count = 0;
  int returned = 0;
};

struct GeneratedPacket {
  int64_t header_cycle = 0;
  int64_t end_cycle = -1;
  int vc = 0;
  std::vector<uint32_t> words;
  int length() const { return (words[0] >> 8) & 0xFFFF; }
  int tag() const { return words[0] >> 24; }
};

// strobe counts against windows [earliest, latest] of expected events
class EventTrack {
 public:
  void expect(int64_t earliest, int64_t latest);
  // returns 0, or +1 for a strobe too many, -1 for one missing
  int sample(int64_t now, bool strobe);
  void restart();
  int64_t seen() const { return seen_; }

 private:
  std::vector<int64_t> earliest_;
  size_t opened_ = 0;
  std::priority_queue<int64_t, std::vector<int64_t>, std::greater<int64_t>> latest_;
  int64_t closed_ = 0;
  int64_t seen_ = 0;
  int64_t base_expected_ = 0;
};

class Bench {
 public:
  explicit Bench(const Options &options);
  ~Bench();

  std::mt19937_64 rng;
  int64_t now = 0;

  // stimulus
  void set_control(uint32_t value);
  uint32_t control() const { return control_; }
  void set_reset(bool value);
  void send_xbar(int vc, const std::vector<uint32_t> &words);
  void xbar_gap(int cycles);
  double xbar_load = 0;
  uint8_t xbar_vcs = 0;
  int xbar_min_words = 2;
  int xbar_max_words = 40;
  void stream(int vc, const std::vector<uint32_t> &words, int gap);
  int room_delay_min = 2;
  int room_delay_max = 12;
  bool room_manual[kVcs] = {};
  void release_room(int vc, int words);
  void release_all_room(int vc);

  // running
  void step(int cycles = 1);
  bool run_until(const std::function<bool()> &done, int limit, const char *what);
  void settle(int limit = 20000);
  void finish();

  // state seen
  int64_t written[kVcs] = {};
  int64_t returned[kVcs] = {};
  int64_t held[kVcs] = {};
  int occupancy(int vc) const { return int(written[vc] - returned[vc]); }
  std::vector<GeneratedPacket> generated;
  bool generator_busy() const { return in_packet_; }
  int generator_vc() const { return packet_vc_; }
  size_t generator_remaining() const { return in_packet_ ? expected_.size() - index_ : 0; }
  bool room_settled() const;
  bool xin_busy() const { return streaming_ || !streams_.empty(); }
  // grants in the cycle of a last word, by whether the packets before and after are checked
  int64_t follow_grants[2][2] = {};
  bool xbar_busy() const { return !script_.empty() || xbar_remaining_ > 0; }
  bool xbar_busy_on(int vc) const { return xbar_remaining_ > 0 && xbar_vc_ == vc; }
  int owed(int vc) const { return filter_.owed[vc]; }
  // generator words written behind crossbar words whose room is still out
  int64_t mixed_writes = 0;
  int64_t free_slots = 0;
  int64_t generator_words = 0;
  int64_t longest_stall = 0;
  int64_t longest_start = 0;
  EventTrack errors_track;
  EventTrack packets_track;

  // room towards the crossbar, since the last reset
  int64_t crossbar_written[kVcs] = {};
  int64_t generator_written[kVcs] = {};
  int64_t passed[kVcs] = {};
  int64_t crossbar_credit(int vc) const {
    return kBufferWords - crossbar_written[vc] - xbar_unwritten_[vc] + passed[vc];
  }
  std::vector<std::pair<int64_t, int>> pass_log[kVcs];
  int64_t split_returns = 0;
  int64_t absorbed_returns = 0;
  int64_t passed_returns = 0;
  int64_t zero_passes = 0;

  // generator_busy
  bool busy_expected = false;
  int64_t busy_required = 0;
  int64_t busy_seen = 0;
  int64_t busy_packet_longest = 0;
  int64_t busy_room_longest = 0;

  // results
  void fail(const char *tag, const char *format, ...) __attribute__((format(printf, 3, 4)));
  int errors() const { return errors_; }
  std::string summary() const;

 private:
  void drive();
  void sample();
  void check_reset_quiet();
  void generator_word();
  void liveness(bool free_slot, bool generator_wrote);
  void count_write(int vc, bool generator);
  void check_room_pass();
  void filter_room();
  void check_busy(bool was_in_packet, int owed_before);
  std::string packet_position() const;
  void clear_for_reset();
  GeneratorConfig config_at(int64_t cycle) const;
  uint32_t control_at(int64_t cycle) const;
  int returned_before(int vc) const;
  XbarWord next_xbar();
  void drive_xin();
  void drive_room();

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vselftest_port> top_;
  bool trace_ = false;
  int errors_ = 0;
  std::vector<std::string> tags_;

  uint32_t control_ = 0;
  uint32_t previous_control_ = 0;
  std::vector<std::pair<int64_t, uint32_t>> control_history_;
  bool reset_ = false;
  int64_t reset_end_ = -1000;

  // crossbar side
  std::deque<XbarWord> script_;
  int xbar_remaining_ = 0;
  int xbar_vc_ = 0;
  int xbar_unwritten_[kVcs] = {};
  XbarWord xbar_now_, xbar_before_, xbar_before2_;

  // link layer side
  std::deque<Stream> streams_;
  Stream current_;
  bool streaming_ = false;
  size_t position_ = 0;
  int idle_cycles_ = 0;
  int64_t checker_quiet_until_ = 0;
  CheckerModel checker_;
  RoomFilter filter_;
  RoomPass pass_due_;
  int64_t last_end_ = -1000;
  bool shorted_ = false;
  int64_t busy_packet_run_ = 0;
  int64_t busy_room_run_ = 0;
  int owed_before_ = 0;
  bool room_strobe_ = false;
  int room_strobe_vc_ = 0;
  int room_strobe_count_ = 0;
  std::vector<std::pair<int64_t, int>> room_due_;
  int64_t pending_room_[kVcs] = {};

  // generator reference
  PacketSource source_;
  bool restart_due_ = true;
  bool in_packet_ = false;
  std::vector<uint32_t> expected_;
  size_t index_ = 0;
  int packet_vc_ = 0;
  int64_t last_header_ = -1000;
  int64_t off_cycle_ = 0;
  int64_t free_since_off_ = 0;
  int waiting_ = 0;
  int stalled_ = 0;
  bool start_reported_ = false;
  bool stall_reported_ = false;
};
