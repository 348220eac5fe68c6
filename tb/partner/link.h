#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "coding.h"

namespace partner {

struct LinkConfig {
  int window = 24;
  int retry_ticks = 480;
  int refresh_ticks = 60;
  int link_reset_ticks = 60;
  int port_down_ticks = 75;
  int rx_capacity = 1024;
  int frame_words = 64;
  int session = 0;
};

// a broadcast message: the channel and data byte k in bits 8k+7 to 8k
struct Message {
  uint8_t channel = 0;
  uint64_t data = 0;
};

struct Frame {
  int vc = 0;
  bool bc = false;
  Message message;
  int sequence = 0;
  std::vector<uint32_t> words;
  long payload_bytes = 0;
  long packets = 0;
  long word_payload = 0;
  uint64_t sent_tick = 0;
};

struct LinkStats {
  long frames_sent = 0;
  long frames_resent = 0;
  long frames_committed = 0;
  long duplicates = 0;
  long nacks_sent = 0;
  long nacks_received = 0;
  long acks_received = 0;
  long crc_errors = 0;
  long sequence_errors = 0;
  long retry_timeouts = 0;
  long aborts_sent = 0;
  long aborts_received = 0;
  long fcts_received = 0;
  long link_resets = 0;
  long stale_answers = 0;
  long clears = 0;
  long malformed = 0;
  long errors_outside_frame = 0;
  long tx_payload_acked = 0;
  long tx_packets_acked = 0;
  long tx_payload_committed = 0;
  long rx_payload = 0;
  long rx_packets = 0;
  long rx_payload_committed = 0;
  long rx_payload_vc[8] = {};
  long rx_words_vc[8] = {};
  long switch_resends = 0;
  long epoch_nacks = 0;
  long repeat_nacks_ignored = 0;
  long stale_frames = 0;
  long stale_commits = 0;
  long violations = 0;
  long corrupted[3] = {0, 0, 0};
  long corrupted_resent = 0;
  uint8_t corrupted_vcs = 0;
  long bc_sent = 0;
  long bc_committed = 0;
  long bc_withdrawn = 0;
  long bc_fcts_received = 0;
  long bc_fcts_sent = 0;
  long bc_fcts_dropped = 0;
  long bc_corrupted = 0;
  long bc_framing_errors = 0;
};

// words altered at this end's transmitter after their CRC was taken
enum ContentFault { corrupt_data = 0, corrupt_edf = 1, corrupt_inserted = 2 };

class Link {
 public:
  using Deliver = std::function<void(int vc, std::vector<uint32_t>& packet)>;

  void reset();
  void disconnect();
  void tick(int active_lanes);
  bool next_word(Word& word, Kind& kind);
  void receive(const Word& word, Kind kind);
  void map_switch();
  void epoch_reported();
  // the far end's next expected number, from the testbench, to count what it committed
  void router_expected(int sequence);
  long router_frame_payload() const;
  long rx_frame_bytes() const { return rx_in_frame ? 4 * long(rx_frame.words.size()) : 0; }
  // a stale frame goes out once the far end answers the next step-0 request, ahead of step 1
  void hold_stale(const std::vector<Word>& words);
  void queue_packet(int vc, const std::vector<uint32_t>& packet, int payload_bytes, uint64_t tag);
  bool up() const { return own_step == 2 && peer_step != 1; }
  bool bc_sends() const { return bc_enable && !legacy; }
  int bc_credit() const { return (bc_granted - bc_consumed) & 255; }
  int tx_queued(int vc) const { return int(tx_words[vc].size()); }
  void violation(const std::string& text);
  void arm_corruption(int kind, int vc, int count) { corrupt_armed[kind][vc & 7] = count; }
  int corruptions_pending() const;
  // the EDF of the next whole resends of the far end's E, sent with an invalid symbol
  void arm_resend_corruption(int count) {
    resend_corrupt_armed = count;
    switched_since_armed = false;
  }

  LinkConfig config;
  LinkStats stats;
  Deliver deliver;
  std::function<void()> on_clear;
  std::function<void(const Frame&)> on_acked;
  std::function<void(const Frame&)> on_commit;
  std::function<void()> on_up;
  std::function<void(int vc, uint64_t tag)> on_launch;
  std::function<void(bool sent)> on_stale;
  // a first-time BC frame at its EDF, and a BC frame committed
  std::function<void(const Message&)> on_bc_sent;
  std::function<void(const Message&, uint64_t arrival)> on_bc_commit;
  std::vector<std::string> faults;

  // time of the word in hand, set by the partner
  uint64_t now = 0;

  // broadcast
  bool bc_enable = false;
  bool legacy = false;
  bool bc_withhold = false;
  std::deque<Message> bc_queue;
  int bc_granted = 0;
  int bc_consumed = 0;
  int bc_in_a_row = 0;
  int rx_bc_granted = 0;
  int rx_bc_advertised = 0;
  int rx_bc_committed = 0;
  bool bc_fct_dirty = false;
  bool last_fct_bc = false;
  int bc_drop_fct = 0;
  int bc_corrupt_armed[4] = {};
  int bc_corrupt_word = -1;
  uint64_t rx_frame_time = 0;
  // time of the frame that carries the first word of each packet assembled or held
  uint64_t rx_assembly_time[8] = {};
  std::deque<uint64_t> rx_packet_times[8];
  uint64_t delivering_time = 0;

  // handshake
  int own_step = 0;
  int peer_step = 0;
  int session = -1;
  bool disconnected = false;

  // transmit
  std::deque<uint32_t> tx_words[8];
  std::deque<int> tx_packet_words[8];
  std::deque<int> tx_packet_bytes[8];
  std::deque<uint64_t> tx_packet_tags[8];
  int tx_taken[8] = {};
  int granted[8] = {};
  int consumed[8] = {};
  std::deque<Frame> retry;
  int base = 0;
  int next = 0;
  int resend = 0;
  bool in_frame = false;
  Frame current;
  size_t position = 0;
  bool abort_due = false;
  // SDF selected since the last resend request, by sequence number
  bool selected[256] = {};
  int retry_timer = 0;
  int vc_turn = 0;
  bool current_first = false;

  // content faults, one frame at a time until that frame is acknowledged
  int corrupt_armed[3][8] = {};
  bool corrupt_recompute = false;
  int corrupt_kind = -1;
  size_t corrupt_position = 0;
  bool corrupt_outstanding = false;
  int corrupt_sequence = 0;
  int resend_corrupt_armed = 0;
  bool switched_since_armed = false;
  bool resend_corrupt_frame = false;
  long resends_corrupted = 0;
  int resend_corrupt_sequence = -1;

  // control words
  std::deque<Word> link_reset_queue;
  int request_timer = 0;
  bool nack_due = false;
  bool nack_repeat = false;
  bool ack_due = false;
  uint8_t fct_dirty = 0;
  int refresh_timer = 0;
  int refresh_vc = 0;
  bool refresh_due = false;
  int control_budget = 1;
  bool last_control_ack = false;
  std::deque<Word> injected;
  std::vector<Word> stale_frame;
  bool stale_waiting = false;
  bool stale_watch = false;
  int stale_left = 0;
  int router_expected_seen = 0;

  // receive
  int expected = 0;
  bool nack_outstanding = false;
  // the earlier rule, in which only a commit ends the outstanding NACK
  bool nack_until_commit = false;
  bool rx_in_frame = false;
  // a NACK was outstanding when the frame in progress began
  bool rx_frame_nack_held = false;
  bool rx_skipping = false;
  bool rx_duplicate = false;
  bool was_up = false;
  Frame rx_frame;
  uint32_t rx_sdf = 0;
  int rx_granted[8] = {};
  int rx_committed[8] = {};
  std::vector<uint32_t> rx_assembly[8];
  std::deque<std::vector<uint32_t>> rx_packets[8];
  int rx_held[8] = {};
  bool withhold[8] = {};
  bool sink_stalled[8] = {};
  int no_lane_ticks = 0;
  uint64_t ticks = 0;

 private:
  bool pick_word(Word& word, Kind& kind);
  void choose_corruption();
  void corrupt(Word& word, Kind kind);
  void clear_state();
  void next_session();
  void send_request();
  void acknowledge(int sequence, bool negative, bool repeat = false);
  void resend_from(int sequence);
  bool can_start_new(int& vc);
  bool can_start_bc(bool data_ready) const;
  bool pick_fct(Word& word, Kind& kind);
  void withdraw();
  void start_frame(const Word& word, bool bc);
  void commit_bc();
  bool duplicate(int sequence) const;
  const Frame* retry_frame(int sequence) const;
  void end_frame(uint16_t crc_received);
  void request_nack();
  void commit();
  void grant();
  void drain();
};

}
