#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vxbar_wrap.h"
#include "verilated.h"

constexpr int kPorts = 3;
constexpr int kVcs = 8;
constexpr int kTxDepth = 512;
constexpr int kRxDepth = 1024;
constexpr int kMaxLength = 2044;

// latencies the specification leaves open, in clk_core cycles
constexpr int64_t kRouteWindow = 4;    // a grant this soon after rt_write may use either entry
constexpr int64_t kQuiesceWindow = 4;  // a grant this soon after quiesce_req rises is tolerated
constexpr int64_t kReturnWindow = 8;   // a room return may take this long to reach the arbiter
constexpr int64_t kSettle = 64;        // last input word to last output word, at most
constexpr int kHistory = 32;

enum class Fate : uint8_t { deliver, no_route, discard };

struct Outcome {
  Fate fate;
  int port;
  int vc;
  bool operator==(const Outcome &other) const {
    return fate == other.fate && port == other.port && vc == other.vc;
  }
};

enum class State : uint8_t { queued, granted, delivered, discarded, flushed };

struct Packet {
  uint32_t id = 0;
  int in_port = 0;
  int in_vc = 0;
  uint8_t dest = 0;
  uint8_t tag = 0;
  int length = 0;
  State state = State::queued;
  int64_t created = -1;
  int64_t head_since = -1;
  int64_t granted = -1;
  int64_t input_done = -1;
  int64_t finished = -1;
  int out_port = -1;
  int out_vc = -1;
  std::vector<Outcome> outcomes;
  bool kept_counted = false;
  bool missing = false;

  int words() const { return (length + 3) / 4 + 1; }
  uint32_t header() const { return dest | uint32_t(length) << 8 | uint32_t(tag) << 24; }
  uint32_t word(int k) const;
  bool may(Fate fate) const;
  bool involves(int port) const;
};

struct DrainConfig {
  double rate = 1.0;      // words per cycle taken from the TX VC buffers of the port
  int threshold = 1;      // words of room gathered before a return
  uint8_t withheld = 0;   // VCs that never drain
};

struct InputModel {
  std::deque<uint32_t> queue[kVcs];
  int words[kVcs] = {};
  int64_t head_ready[kVcs] = {};
  uint8_t head_driven = 0;
  bool streaming = false;
  uint32_t current = 0;
  int index = 0;
  uint32_t next = 0;
  int next_length[kVcs] = {};
  int next_dest[kVcs] = {};
  int64_t busy_until = -1;
  int64_t moved = 0;
  int64_t idle_with_work = 0;
  int64_t idle_run = 0;
  int64_t idle_run_max = 0;
};

struct OutputModel {
  int occupancy[kVcs] = {};
  int pending[kVcs] = {};
  int64_t last_return[kVcs] = {};
  double credit = 0;
  int drain_pointer = 0;
  int return_pointer = 0;
  bool in_packet = false;
  int vc = 0;
  int expected = 0;
  std::vector<uint32_t> words;
  int64_t moved = 0;
};

struct Levels {
  bool rst = false;
  uint8_t connected = 7;
  uint8_t lanes_up = 7;
  uint8_t quiesce = 0;
};

struct InPins {
  CData *head_valid;
  VlWide<8> *head_header;
  CData *grant;
  CData *grant_vc;
  CData *valid;
  IData *data;
  CData *last;
};

struct OutPins {
  CData *valid;
  CData *vc;
  IData *data;
  CData *last;
  CData *room_valid;
  CData *room_vc;
  SData *room_count;
};

class Bench {
 public:
  Bench(uint64_t seed, const std::string &breaking, const std::string &name);
  ~Bench();

  bool broken(const char *mode) const { return breaking_ == mode; }

  // levels and table
  void set_reset(bool on);
  void set_connected(int port, bool on);
  void set_lanes_up(int port, bool on);
  void set_quiesce(int port, bool on);
  void write_route(int dest, uint8_t value);
  void program_standard_routes();
  static uint8_t route(int port, int vc) { return uint8_t(0x20 | port << 3 | vc); }
  static uint8_t standard_entry(int dest);
  int dest_for(int port, int vc);
  int invalid_dest();
  uint8_t table_value(int dest, int64_t cycle) const;

  // traffic
  uint32_t add_packet(int port, int vc, int dest, int length);
  int random_length() { return int(64 + rng() % (kMaxLength - 64 + 1)); }
  std::function<bool(int port, int vc, int &dest, int &length)> generator;
  bool generating = false;
  int rx_limit = kRxDepth;
  DrainConfig drain[kPorts];
  void drain_words(int port, int vc, int words);
  void add_room(int port, int vc, int words) { out_[port].pending[vc] += words; }
  std::deque<int> read_addresses;

  // time
  void step(int64_t cycles = 1);
  bool run_until(const std::function<bool()> &done, int64_t limit, const char *what);
  bool idle() const;
  bool settle(int64_t limit);
  void finish();

  // measurement
  void measure_start();
  void measure_stop();
  double input_rate(int port) const { return double(measured_in_[port]) / double(measured_cycles_); }
  double output_rate(int port) const { return double(measured_out_[port]) / double(measured_cycles_); }
  double idle_share(int port) const { return double(measured_idle_[port]) / double(measured_cycles_); }
  int64_t idle_run_max(int port) const { return measured_run_[port]; }

  // observations
  int64_t seen_no_route[kPorts] = {};
  int64_t seen_discard[kPorts] = {};
  int64_t read_during_write_old = 0;
  int64_t read_during_write_new = 0;
  int64_t stale_route_latency = -1;
  int64_t quiesced_level(int port) const { return (top_->quiesced >> port) & 1; }
  const InputModel &input(int port) const { return in_[port]; }
  const OutputModel &output(int port) const { return out_[port]; }
  int delivered_count(int in_port, int out_port) const { return delivered_[in_port][out_port]; }
  std::set<uint32_t> active;

  // errors
  void fail(const char *check, const char *format, ...) __attribute__((format(printf, 3, 4)));
  int errors() const { return errors_; }
  std::string error_summary() const;

  int64_t now = 0;
  std::mt19937_64 rng;
  std::vector<Packet> packets;
  std::string name;

 private:
  void cycle();
  void drive_input(int port);
  void sample_input(int port);
  void drive_room(int port);
  void sample_output(int port);
  void take_packet(int port, int vc, std::vector<uint32_t> &words);
  void check_packet(int port, int vc, const std::vector<uint32_t> &words);
  void on_grant(Packet &packet);
  void on_input_done(Packet &packet);
  void resolve_discard(Packet &packet);
  void settle_packet(Packet &packet);
  void forget(Packet &packet);
  void keep(Packet &packet, int port, int vc);
  void flush_all();
  int64_t returned_at(int port, int vc, int64_t cycle) const;
  const Levels &levels_at(int64_t cycle) const;

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vxbar_wrap> top_;
  InPins in_pins_[kPorts];
  OutPins out_pins_[kPorts];
  std::string breaking_;
  bool trace_ = false;

  InputModel in_[kPorts];
  OutputModel out_[kPorts];
  Levels level_;
  Levels level_ring_[kHistory];
  int64_t quiesce_since_[kPorts] = {-1, -1, -1};
  int64_t reset_release_ = 0;

  std::vector<std::pair<int64_t, uint8_t>> route_history_[256];
  struct Write { int dest; uint8_t value; };
  std::deque<Write> writes_;
  bool last_write_ = false;
  int last_write_dest_ = 0;
  uint8_t last_write_value_ = 0;
  int last_address_ = 0;
  // the routing table answers two cycles after the address
  bool prior_write_ = false;
  int prior_write_dest_ = 0;
  uint8_t prior_write_value_ = 0;
  uint8_t prior_last_write_value_ = 0;
  int prior_address_ = 0;
  bool prior_rst_ = true;
  bool last_rst_ = true;

  int64_t returned_[kPorts][kVcs] = {};
  int64_t return_ring_[kPorts][kVcs][kHistory] = {};
  int64_t kept_low_[kPorts][kVcs] = {};
  int64_t kept_high_[kPorts][kVcs] = {};
  std::deque<uint32_t> flows_[kPorts][kVcs][kPorts][kVcs];
  std::vector<std::pair<int64_t, uint32_t>> settling_;
  std::vector<std::pair<int64_t, uint32_t>> leaving_;
  int delivered_[kPorts][kPorts] = {};

  int64_t deliveries_ = 0;
  bool vc_flipped_ = false;
  std::vector<uint32_t> held_;
  int held_flow_ = 0;
  bool swapped_ = false;
  int64_t strobes_no_route_ = 0;
  int64_t strobes_discard_ = 0;

  int64_t measure_from_ = -1;
  int64_t measured_cycles_ = 1;
  int64_t measured_in_[kPorts] = {};
  int64_t measured_out_[kPorts] = {};
  int64_t measured_idle_[kPorts] = {};
  int64_t mark_in_[kPorts] = {};
  int64_t mark_out_[kPorts] = {};
  int64_t mark_idle_[kPorts] = {};
  int64_t measured_run_[kPorts] = {};

  int errors_ = 0;
  std::map<std::string, int> error_counts_;
};
