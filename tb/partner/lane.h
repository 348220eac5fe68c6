#pragma once
#include <cstdint>
#include <deque>
#include <vector>

#include "coding.h"

namespace partner {

enum class LaneState { disabled = 0, wait = 1, training = 2, started = 3, connecting = 4, connected = 5, active = 6 };
const char* lane_state_name(LaneState state);

enum class Corruption { none, idle, data, change_align, report_align };

class LaneTx {
 public:
  void reset();
  // invalid puts one invalid symbol into the word, as a burst of one
  void send_word(const Word& word, Kind kind, bool change_round, bool report_round = false, bool invalid = false);
  void send_low();
  bool next_bit();
  void set_skew(int bits);
  void kill(bool dead) { killed = dead; }
  void arm_burst(int symbols) { burst_left = symbols; }
  void arm_flip(Corruption kind, int count) { flip_kind = kind; flips_left = count; }

  bool killed = false;
  int burst_left = 0;
  int burst_done = 0;
  int flips_left = 0;
  int flips_done = 0;
  Corruption flip_kind = Corruption::none;

 private:
  void push_symbol(uint16_t symbol);

  bool rd = false;
  int skew = 0;
  uint16_t previous = 0;
  std::deque<uint8_t> bits;
};

struct LaneRxStatus {
  bool los = true;
  bool in_sync = false;
  int last_init = 0;
  int init_age = 1 << 20;
  uint8_t init_seen = 0;
  bool valid_word_seen = false;
  int bursts = 0;
  int los_events = 0;
  long symbol_errors = 0;
  int sync_losses = 0;
  long init12_words = 0;
};

// faults injected into decoded symbols, as if the line had carried them
struct RxFaults {
  Corruption flip_kind = Corruption::none;
  int flips_left = 0;
  int flips_done = 0;
  int burst_left = 0;
  int burst_done = 0;
};

class LaneRx {
 public:
  void reset();
  // returns true when a word for the deskew fifo is ready in out
  bool bit(bool value, bool active, Word& out);
  void clock_lost();
  void arm_flip(Corruption kind, int count) {
    faults.flip_kind = kind;
    faults.flips_left = count;
  }

  LaneRxStatus status;
  RxFaults faults;
  int error_count = 0;

 private:
  bool symbol(uint16_t symbol, bool active, Word& out);
  uint16_t inject(uint16_t symbol);
  void lose_sync();

  enum class Phase { hunt, align, sync } phase = Phase::hunt;
  uint32_t shift = 0;
  int bit_count = 0;
  int since_boundary = 0;
  bool rd = false;
  int commas = 0;
  int run = 0;
  bool last_bit = false;
  int good_run = 0;
  uint64_t window = 0;
  int window_errors = 0;
  int byte_index = 0;
  Word assembly;
  uint16_t previous = 0;
  int last_align_epoch = -1;
};

struct LaneInitConfig {
  int wait_ticks = 30;
  int timeout_ticks = 1500;
  bool hold_init1 = false;
};

class LaneInit {
 public:
  void reset(bool enabled);
  void tick(LaneRxStatus& rx, const LaneInitConfig& config, int lane, bool enabled);
  bool sending_low() const { return state == LaneState::disabled; }
  Word init_out(int lane) const;
  void request_reset() { reset_request = true; }

  LaneState state = LaneState::disabled;
  int timer = 0;
  int init3_sent = 0;
  int failed_attempts = 0;
  int reinits = 0;
  bool reset_request = false;
  bool first_active_reached = false;
  // stays in STARTED sending INIT1, as a lane that trains does
  bool held = false;
  int bursts_seen = 0;
  const char* left_reason = "";
};

}
