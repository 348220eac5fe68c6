#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vlink_pair.h"
#include "verilated.h"

constexpr int kVcs = 8;
constexpr int kTxRoom = 512;
constexpr int kWindow = 24;
constexpr int kMaxFrame = 64;
constexpr int kMaxLength = 2044;
constexpr int kCreditsPerVc = 16;
constexpr int64_t kMicro = 75;
constexpr int64_t kRepeat = 4 * kMicro;

// latencies the specification leaves open, in clk_core cycles
constexpr int64_t kUpGrace = 2;         // words already offered when up falls
constexpr int64_t kUpLag = 8;           // handshake complete to up asserted
constexpr int64_t kResetGrace = 2;      // rst or disconnect to up low
constexpr int64_t kNackAtOnce = 8;      // map switch to its NACK taken by the channel
constexpr int64_t kNackSlots = 8;       // fault with no NACK outstanding to its NACK, in ready line slots
constexpr int64_t kNackHold = 48;       // NACK hold-off after an unmarked NACK is selected
constexpr int64_t kHoldSlack = 4;       // the monitor's taps against the receiver's decode stage
constexpr int64_t kAbortGrace = 6;      // NACK received to the frame in progress ending, in words or cycles
constexpr int64_t kDupAckWindow = 300;  // duplicate frame to the next ACK
constexpr int64_t kRepeatSlack = 15;    // tolerance on the 4 us LINK_RESET repeat

// the crossbar grants a head ten cycles after it is shown
constexpr int64_t kHeadToGrant = 10;

enum Code : uint8_t {
  code_sdf = 0x1C,
  code_edf = 0x5C,
  code_abort = 0xDC,
  code_ack = 0x9C,
  code_fct = 0xF7,
  code_link_reset = 0xFB,
  code_bc = 0xFD,
  code_err = 0xFE,
  code_idle = 0x7C,
  code_align = 0x3C,
  code_init = 0xBC,
  code_unused = 0xFC,
};

uint8_t crc8_3(uint8_t byte0, uint8_t byte1, uint8_t byte2);
uint16_t crc16_word(uint16_t crc, uint32_t data);
uint32_t control_word(uint8_t code, uint8_t byte1, uint8_t byte2);
uint32_t link_reset_word(bool answer, int step, int session);
bool looks_like_control(uint32_t data);

enum Event {
  ev_frame_sent,
  ev_frame_resent,
  ev_nack_sent,
  ev_nack_received,
  ev_crc_error,
  ev_sequence_error,
  ev_retry_timeout,
  ev_parity_error,
  ev_packet_in,
  ev_packet_out,
  ev_link_reset,
  ev_malformed,
  kEvents
};
extern const char *const kEventNames[kEvents];

struct Word {
  uint32_t data = 0;
  bool control = false;
  bool error = false;
};

class Report {
 public:
  void error(int64_t cycle, const std::string &check, const std::string &text);
  int count() const { return total; }
  int count(const std::string &check) const;
  std::string summary() const;

 private:
  int total = 0;
  std::map<std::string, int> per_check;
};

// pointers into the model for one end
struct Port {
  CData *rst, *disconnect, *up;
  CData *ml_tx_valid, *ml_tx_ready, *ml_tx_control;
  IData *ml_tx_data;
  CData *ml_rx_valid, *ml_rx_control, *ml_rx_error, *ml_rx_switch;
  CData *ml_tx_reported;
  IData *ml_rx_data;
  CData *head_valid;
  VlWide<8> *head_header;
  CData *xin_grant, *xin_grant_vc, *xin_valid, *xin_last;
  IData *xin_data;
  CData *xout_valid, *xout_vc, *xout_last;
  IData *xout_data;
  CData *room_valid, *room_vc;
  SData *room_count;
  SData *retry_timeout, *vc_priority;
  QData *vc_reserved;
  CData *events[kEvents];
};

struct Line {
  Word word;
  int64_t due = 0;
  bool lane_switch = false;
};

struct ChannelConfig {
  int delay = 30;
  int rate_num = 4;  // ready slots per rate_den cycles
  int rate_den = 5;
  double stall_chance = 0;
  int stall_max = 0;
  double corrupt_chance = 0;
  double loss_chance = 0;
};

class Channel {
 public:
  ChannelConfig config;
  std::mt19937_64 rng;
  std::string name;
  Report *report = nullptr;

  // one-shot faults, armed by the cases
  int drop_nacks = 0;
  int drop_answers = 0;
  int corrupt_data = 0;
  uint32_t corrupt_match = 0;
  bool corrupt_match_armed = false;
  bool drop_all = false;
  int hold_ready = 0;
  int splice = 0;  // 1: drop the next EDF_ABORT if it ends the frame, 2: then drop the next SDF
  int64_t spliced = 0;
  bool drop_acks = false;

  // one-shot hit on the next word of its kind: a bit flipped in a data word without an error flag
  // (a bad CRC-16), a lost EDF or EDF_ABORT, or the lost SDF numbered hit_number (any if -1); corrupt_data
  // is timed too
  enum Hit { hit_none, hit_flip, hit_edf, hit_abort, hit_sdf };
  Hit hit = hit_none;
  int hit_number = -1;
  int64_t hit_arrival = -1;    // when the word hit reaches the far end, or would have
  int64_t fault_arrival = -1;  // when the first word that shows the fault reaches it
  int64_t break_after = -1;
  std::string break_mode;

  // figures
  int64_t slots = 0, taken = 0, data_words = 0, frames = 0, lost = 0, corrupted = 0;
  int64_t controls[256] = {};
  int64_t broken = 0;

  bool ready() const { return ready_now; }
  void tick(int64_t cycle);
  void push(Word word, int64_t cycle);
  bool pop(int64_t cycle, Line &out);
  void lane_switch(int64_t cycle, int lose_after);
  void forge(uint32_t data, int64_t cycle) { line.push_front({Word{data, true, false}, cycle, false}); }
  void forge_switch(int64_t cycle) { line.push_front({Word{}, cycle, true}); }
  void clear_figures();
  size_t in_flight() const { return line.size(); }

 private:
  std::deque<Line> line;
  bool ready_now = false;
  int accumulator = 0;
  int stall_left = 0;
  int lose_after = 0;
  bool switch_pending = false;
  bool frame_open = false;
  uint16_t crc_in = 0, crc_out = 0;
  Hit hit_watch = hit_none;

  void corrupt(Word &word);
  void enqueue(const Word &word, int64_t cycle);
};

struct Expected {
  std::vector<uint32_t> words;
  int64_t written = 0;
  bool at_risk = false;
  bool must_arrive = false;
  bool delivered = false;
};

class Scoreboard {
 public:
  std::string name;
  Report *report = nullptr;
  std::string break_mode;
  int upset_allowance = 0;

  int64_t delivered = 0, delivered_words = 0, payload_bytes = 0, lost_whole = 0, upset_seen = 0;
  int64_t delivered_vc[kVcs] = {};
  int64_t words_vc[kVcs] = {};

  void add(int vc, uint32_t serial, const std::vector<uint32_t> &words, int64_t cycle, bool must_arrive);
  void deliver(int vc, const std::vector<uint32_t> &words, int64_t cycle);
  void mark_at_risk(int64_t before);
  int64_t outstanding() const;
  int64_t registered() const { return added; }
  void finish(int64_t cycle);

 private:
  std::map<uint32_t, Expected> packets[kVcs];
  int64_t last_serial[kVcs] = {-1, -1, -1, -1, -1, -1, -1, -1};
  int64_t added = 0;
  bool dropped_one = false, swapped_one = false, doubled_one = false;
  std::vector<uint32_t> swap_hold;
  int swap_vc = -1;
  void accept(int vc, const std::vector<uint32_t> &words, int64_t cycle);
};

struct SourceConfig {
  bool enabled = true;
  uint8_t vcs = 0xFF;
  int min_length = 64;
  int max_length = kMaxLength;
  double gap_chance = 0;
};

// crossbar output model: whole packets into xout, within the room it holds per VC
class Source {
 public:
  SourceConfig config;
  std::mt19937_64 rng;
  Report *report = nullptr;
  Scoreboard *board = nullptr;
  std::string break_mode;
  bool hold = false;
  bool force_start = false;
  std::deque<std::vector<uint32_t>> inject;  // VC, then the words of one transfer outside the scoreboard
  std::deque<std::vector<uint32_t>> payloads;  // payload words for the next packets
  std::deque<std::pair<int, int>> script;      // VC and length of packets written ahead of the random ones

  int room[kVcs];
  int64_t packets = 0, words = 0, injected = 0;
  int64_t first_offer = -1;

  Source();
  void reset();
  bool idle() const { return !busy; }
  void drive(Port &port, int64_t cycle);
  void room_return(int vc, int count, int64_t cycle);

 private:
  bool busy = false;
  int vc = 0;
  size_t index = 0;
  std::vector<uint32_t> current;
  uint32_t serial[kVcs] = {};
  int plan[kVcs] = {};
  int rr = 0;
  std::vector<uint32_t> next_packet(int vc, int length);
};

// crossbar input model: grants head packets and checks the stream
struct Transfer {
  int vc = 0;
  int64_t granted = 0;
  int expected = 0;
  uint32_t header = 0;
  bool follows = false;  // granted in the cycle of the last word before it
  std::vector<uint32_t> words;
};

class Sink {
 public:
  Report *report = nullptr;
  Scoreboard *board = nullptr;
  std::string break_mode;
  std::mt19937_64 rng;
  uint8_t withheld = 0;
  bool hold = false;
  double gap_chance = 0;

  // back-to-back run: the VCs to grant in order, each in the cycle of the last word before it
  std::deque<int> plan;
  int64_t followed = 0, followed_short = 0, run_words = 0, run_cycles = 0;
  int64_t grants = 0, low_checked = 0, lead_checked = 0, late_heads = 0, late_latency = 0, excused_cycles = 0;

  void reset() {
    transfers.clear();
    ignored = 0;
    run_open = false;
  }
  bool idle() const { return transfers.empty() && !run_open; }
  void drive(Port &port, int64_t cycle);
  void observe(Port &port, int64_t cycle);

 private:
  std::deque<Transfer> transfers;  // the stream on xin, then one granted with its last word
  uint8_t ignored = 0;             // granted VCs whose head_valid has not yet been seen low
  int64_t ready_at = 0;
  int rr = 0;
  bool run_open = false;
  bool excused = false;
  int64_t run_start = 0, excused_until = -1;
  int last_size[kVcs] = {};
  int64_t last_grant[kVcs] = {};
  int64_t lead_due[kVcs] = {-1, -1, -1, -1, -1, -1, -1, -1};
  void grant(Port &port, int64_t cycle, int vc, bool follows);
  void drive_plan(Port &port, int64_t cycle);
};

// mirror of one end's transmitter, from the words it sends and the ACK, NACK and FCT it receives
class TxMonitor {
 public:
  TxMonitor() { reset(); }
  std::string name;
  Report *report = nullptr;
  std::string break_mode;

  uint8_t base = 0, next = 0;
  uint8_t granted[kVcs] = {}, consumed[kVcs] = {};
  int64_t first_frames = 0, resent_frames = 0, withdrawn = 0, aborts = 0;
  int64_t nacks_sent = 0, acks_sent = 0, fcts_sent = 0, requests = 0, answers = 0;
  int64_t nacks_in_range = 0, nacks_clean = 0;
  int64_t imitations = 0, data_words = 0;
  int64_t first_vc[kVcs] = {};
  int64_t last_request = -1, first_request = -1, second_request = -1;
  int64_t sdf_after = -1;  // the first two SDFs sent after this cycle are kept
  std::vector<std::pair<int64_t, uint8_t>> sdf_seen;
  int64_t watch_from = -1;
  int fcts_taken = 0;

  // marked NACKs, judged against the SDFs sent since the last resend request
  int64_t marked_ignored = 0, marked_obeyed = 0, marked_doubtful = 0;
  int64_t resend_at = -1;
  int64_t selected_at[256];
  bool selected_since(uint8_t number) const { return selected_at[number] >= 0; }

  // LINK_RESET sessions, kept across resets
  int session = -1;
  int session_events = 0;
  int64_t stale_session_requests = 0;
  uint32_t last_answer[2] = {};
  int pending_requests[2][4] = {};
  void session_event();
  void request_received(const Word &word);

  void reset();
  void sent(const Word &word, int64_t cycle, bool up);
  void received(const Word &word, int64_t cycle, bool up);
  int frame_words() const { return in_frame ? words : -1; }
  int frame_number() const { return in_frame ? seq : -1; }
  bool frame_first() const { return in_frame && first_time; }
  void trigger(int64_t cycle);
  void tick(int64_t cycle);
  int upset_allowance = 0;

 private:
  bool in_frame = false, first_time = false;
  uint8_t seq = 0;
  int vc = 0, words = 0;
  uint16_t crc = 0;
  int64_t nack_at = -1, nack_words = 0, sent_words = 0;
  bool replaying = false, armed = false;
  int64_t pending_resend = -1;
  int marked_watch = -1;
  int64_t marked_until = -1;
  std::vector<uint32_t> first_words[256];
  bool first_complete[256] = {};
  int first_vc_of[256] = {};
};

// mirror of one end's receiver, from the words it receives and the ACK and NACK it sends
class RxMonitor {
 public:
  std::string name;
  Report *report = nullptr;
  std::string break_mode;

  // a NACK is held from its departure until a later SDF numbered E or a commit of E; where the ports
  // cannot order the receiver's own request against an SDF numbered E, the mirror is unsure
  enum Outstanding { none, held, unsure };
  Outstanding outstanding = none;
  bool nack_out() const { return outstanding != none; }

  uint8_t expected = 0;
  int64_t commits = 0, duplicates = 0, crc_definite = 0, crc_possible = 0, sequence_possible = 0;
  int64_t outside_words = 0;
  int64_t last_commit = -1;
  int64_t switch_at = -1, first_commit_after_switch = -1, nack_after_switch = -1;
  int64_t duplicates_acked = 0;
  int64_t report_at = -1, nack_after_report = -1;
  int nack_after_report_seq = -1, expected_at_nack = -1, expected_at_report = -1;
  int64_t sdf_expected_at = -1;  // last SDF numbered E that started a frame
  int64_t ended_at = -1;         // last SDF numbered E or commit that may have ended a NACK
  int64_t required_nacks = 0, worst_nack_slots = 0;
  int64_t repeats_required = 0, repeats_held = 0;
  struct SentNack {
    int64_t cycle;
    uint8_t number, byte2;
    Outstanding after;
  };
  std::vector<SentNack> nacks;

  void reset();
  void received(const Word &word, int64_t cycle);
  void switched(int64_t cycle);
  void reported(int64_t cycle);
  void sent(const Word &word, int64_t cycle);
  void tick(int64_t cycle, bool line_ready);

 private:
  bool in_frame = false, bad = false, duplicate = false;
  uint8_t seq = 0;
  int vc = 0, words = 0;
  uint16_t crc = 0;
  int64_t permitted_at = -1;  // first reason for a NACK since the last unmarked one
  int64_t required_at = -1;   // first fault with no NACK outstanding, a map switch or a repeat due
  int64_t required_slots = 0;
  bool required_repeat = false;
  bool report_waiting = false;
  int64_t unmarked_at = -1;
  std::deque<int64_t> waiting_ack;
  void fault(int64_t cycle, bool certain);
  void erroneous(int64_t cycle);
  void sdf_expected(int64_t cycle, bool certain);
};

struct Upset {
  bool found = false;
  std::string path;
  std::string layout;
  int address = -1;
  int bit = -1;
};

class Bench {
 public:
  Bench(uint64_t seed, const std::string &break_mode);
  ~Bench();

  Vlink_pair *top;
  Report report;
  std::string break_mode;
  int64_t cycle = 0;
  Port port[2];
  Channel channel[2];  // channel[i] carries end i's words to the other end
  Source source[2];
  Sink sink[2];
  Scoreboard board[2];  // board[i] holds packets from end i's source
  TxMonitor tx[2];
  RxMonitor rx[2];
  bool report_pulse[2] = {};  // one-cycle ml_tx_reported, set by a case
  int64_t events[2][kEvents] = {};
  bool rst[2] = {}, disconnect[2] = {};
  int64_t released[2] = {-1, -1};
  int64_t up_rise[2] = {-1, -1};
  int64_t up_cycles[2] = {};
  int64_t up_falls[2] = {};
  int64_t frame_zero_arrival[2] = {-1, -1};
  std::function<void()> every_cycle;

  void step();
  void run(int64_t cycles);
  bool run_until(const std::function<bool()> &done, int64_t limit);
  bool drain(int64_t limit);
  bool start(int64_t limit);
  void set_reset(int end, bool value);
  void set_disconnect(int end, bool value);
  bool up(int end) const { return *port[end].up; }
  void finish();
  std::string counter_text(int end) const;
  void check_counters(int end, const std::map<int, std::pair<int64_t, int64_t>> &bounds);
  void check_general_counters();
  bool self_check();
  Upset find_retry_word(int end, uint32_t marker);

 private:
  bool up_last[2] = {};
  int64_t up_fell[2] = {-1, -1};
  int64_t control_since[2] = {-1, -1};
  std::deque<std::pair<int64_t, std::string>> session_pending[2];
  std::deque<std::pair<int64_t, Line>> held_rx[2];
  void bind(int end);
};
