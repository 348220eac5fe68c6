#pragma once
#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "lane.h"
#include "link.h"
#include "multilane.h"
#include "traffic.h"

namespace partner {

struct TrafficConfig {
  bool enabled = false;
  int pattern = 0;  // 0 permutation, 1 uniform, 2 to the peer port, 3 uniform with port 2 on VC 0 only
  int fixed_length = 0;  // 0 for random 64 to 2,044 bytes
  int min_length = 64;
  int max_length = 2044;
  uint8_t vc_mask = 0xFF;
  double rate_gbps = 0;  // 0 saturates
  int imitate_every = 0;
  int queue_words = 700;
};

// What the router wrote into one lane queue in each of its ACTIVE periods, set
// against what this end received on that lane in the matching period.
struct LanePeriod {
  long words = 0;
  std::vector<Word> head;
  bool head_done = false;
};

struct LaneTrace {
  void add_head(LanePeriod& period, const Word& word);

  bool router_active = false;
  LanePeriod router;
  std::deque<LanePeriod> router_closed;
  long late_words = 0;

  bool receiving = false;
  LanePeriod received;
  std::deque<LanePeriod> received_closed;
  bool paired = false;
  long init12_seen = 0;
  int losses_seen = 0;

  long periods_checked = 0;
  long periods_unobserved = 0;
  long failures = 0;
};

// Packets received on one VC are sent back on another, unchanged and in
// order, under this end's own credit and retry rules.
struct Loopback {
  int from = -1;
  int to = 0;
  int plant_word = -1;
  int plant_bit = 0;
  long packets = 0;
  long words = 0;
  uint32_t hash = 2166136261u;
  long planted = 0;
  long planted_packet = -1;
};

// packets of a VC counted and hashed instead of going to the scoreboard
struct Capture {
  bool on = false;
  long packets = 0;
  long words = 0;
  uint32_t hash = 2166136261u;
};

struct Measure {
  uint64_t mark = 0;
  uint64_t rx_switch = 0;
  uint64_t rx_commit = 0;
  uint64_t tx_change = 0;
  uint64_t tx_change_tick = 0;
  uint64_t acked = 0;
  uint64_t lane_left = 0;
};

class Partner {
 public:
  Partner(int port, Scoreboard* scoreboard);

  // one bit time of the transmit side; pins are data in 3:0 and the clock in 4
  int tx_step(uint64_t now, double& delay_ps);
  // false while the receive clock is held stopped, so that the sample does not count as an edge
  bool rx_sample(uint64_t now, int bits);
  void rx_clock_lost(uint64_t now);
  void trace_write(int lane, bool late, uint32_t data, int k);
  void trace_active(int lane, bool active);

  void reset_all();
  void reset_link(bool stale_frame);
  void set(const std::string& key, int index, double value);
  double get(const std::string& key, int index) const;
  void report() const;
  bool healthy(std::string& why) const;

  int port;
  int peer = 1;
  Scoreboard* scoreboard;
  LaneTx lane_tx[4];
  LaneRx lane_rx[4];
  LaneInit lane_init[4];
  LaneInitConfig init_config;
  MultiLaneTx ml_tx;
  MultiLaneRx ml_rx;
  Link link;
  TrafficConfig traffic;
  Loopback loopback;
  Capture capture[8];
  Measure measure;

  bool lane_enabled[4] = {true, true, true, true};
  double ppm_offset = 0;
  double ppm_drift = 0;
  double drift_period_us = 200;
  bool clock_stopped = false;
  bool rx_clock_present = false;
  bool rx_clock_stopped = false;
  bool rx_killed[4] = {false, false, false, false};
  long rx_kills[4] = {0, 0, 0, 0};
  long rx_clock_stops = 0;
  std::deque<bool> rx_delay[4];
  LaneTrace trace[4];
  std::vector<std::string> trace_faults;
  uint64_t stale_answer = 0;
  uint64_t stale_sent = 0;
  // frames numbered E received after a switch whose SDF came while a NACK was
  // outstanding, their EDF or, with data, their first data word taken as erroneous
  bool switched_since_armed = false;
  int rx_corrupt_resend = 0;
  bool rx_corrupt_data = false;
  long rx_resends_corrupted = 0;
  int rx_corrupt_sequence = -1;
  uint64_t rx_corrupt_time = 0;
  // NACK words sent before the hit, so that its answer can be told from a NACK already on its way
  long rx_corrupt_nacks = 0;

  uint64_t now = 0;
  uint64_t ticks = 0;
  int bit_phase = 0;
  bool clock_level = false;
  int lanes_active = 0;
  long lane_left_count = 0;
  long rx_bits = 0;
  long words_received = 0;
  int drop_next = 0;
  int duplicate_next = 0;
  int swap_next = 0;
  long packets_generated = 0;
  int unknown_settings = 0;

  // broadcast messages of this partner, and planted faults of its receiver
  uint32_t bc_serial = 0;
  double bc_every_us = 0;
  uint64_t bc_next_time = 0;
  bool bc_flood = false;
  long bc_words_seen = 0;
  int bc_plant_code = 0;
  int bc_plant_count = 0;
  long bc_planted = 0;
  struct HeldMessage {
    Message message;
    uint64_t arrival;
  };
  std::deque<HeldMessage> bc_held;

 private:
  void tick();
  void generate();
  void deliver(int vc, std::vector<uint32_t>& packet);
  void send_back(std::vector<uint32_t>& packet);
  void bc_queue_new();
  void bc_arrived(const Message& message, uint64_t arrival);
  void trace_status(int lane);
  void trace_received(int lane, const Word& word);
  void trace_compare(int lane);
  void trace_check(int lane, const LanePeriod& written, const LanePeriod& got);
  void trace_flush();
  double tokens = 0;
  int traffic_turn = 0;
  long imitate_count = 0;
  std::mt19937 random;
  std::vector<uint32_t> swapped;
  int swapped_vc = -1;
  std::vector<std::pair<Word, Kind>> to_link;
};

Partner* partner_at(int port);
Scoreboard& global_scoreboard();
// destination d goes to port d / 8, VC d % 8, as the testbench programs the routing table
Route table_route(int source_port, int source_vc, int destination);

}
