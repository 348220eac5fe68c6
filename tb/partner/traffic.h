#pragma once
#include <cstdint>
#include <functional>
#include <map>
#include <deque>
#include <set>
#include <string>
#include <vector>

namespace partner {

enum class Mode : uint8_t { normal = 0x50, imitate = 0x51, stale = 0x5F };

struct Route {
  bool valid = false;
  int port = 0;
  int vc = 0;
};

struct PacketId {
  int source_port;
  int source_vc;
  int destination;
  Mode mode;
  uint32_t sequence;
  int length;
};

// header word, then payload; the payload names its flow and carries a PRBS
std::vector<uint32_t> build_packet(const PacketId& id);

// Broadcast message of a source (0 to 2 a partner, 3 the host): byte 7 the
// source, bytes 6 to 3 the serial number, bytes 2 to 0 a check value over the
// channel and bytes 7 to 3.
uint32_t bc_check(uint8_t channel, uint64_t data);
uint64_t bc_message(int source, uint32_t serial, uint8_t channel);

struct BcRecord {
  uint8_t channel = 0;
  uint64_t entry = 0;
  uint8_t targets = 0;
  uint8_t received = 0;
};

// what one output received
struct BcPortStats {
  long received = 0;
  long received_from[4] = {0, 0, 0, 0};
  long duplicates = 0;
  long out_of_order = 0;
  long bad_check = 0;
  long unknown = 0;
  long misdelivered = 0;
  long overtaken = 0;
  long latency_count = 0;
  double latency_max_ns = 0;
  long alone_count = 0;
  double alone_max_ns = 0;
  long last_serial[4] = {-1, -1, -1, -1};
  // the latest entry of a packet delivered here, and the messages of the last 2 ms
  uint64_t packet_entry_max = 0;
  struct Arrival {
    uint64_t time;
    uint64_t entry;
    int source;
    uint32_t serial;
    bool overtaken;
  };
  std::deque<Arrival> recent;
  long missing = 0;
  long unexplained = 0;
};
uint32_t imitation_word(int index, uint32_t random);

struct FlowKey {
  int source_port, source_vc, out_port, out_vc;
  bool operator<(const FlowKey& other) const;
  std::string text() const;
};

struct LossWindow {
  int port;
  uint64_t opened;
  uint64_t closed;
  bool output_only;
};

class Scoreboard {
 public:
  std::function<Route(int source_port, int source_vc, int destination)> route;

  // returns the sequence number for the next packet of that flow
  uint32_t next_sequence(int source_port, int source_vc, int destination);
  void sent(const PacketId& id, uint64_t now);
  // the first word of the packet left its partner
  void launched(int source_port, int source_vc, int destination, uint32_t sequence, uint64_t now);
  void received(int port, int vc, const std::vector<uint32_t>& packet, uint64_t now);
  void open_window(int port, uint64_t now, bool output_only = false);
  void close_window(int port, uint64_t when, bool output_only = false);
  // every packet still outstanding is lost unless a window allows it
  void finish(uint64_t now);
  void error(const std::string& text);
  long outstanding() const;
  // entry time of a delivered packet: the launch of its first word, 0 if unknown
  uint64_t launch_time(int port, int vc, const std::vector<uint32_t>& packet) const;

  // broadcast: a message entered the router, arrived at an output, and a packet arrived
  void bc_entered(int source, uint32_t serial, uint8_t channel, uint64_t entry);
  void bc_received(int port, uint8_t channel, uint64_t data, uint64_t arrival);
  void bc_packet(int port, uint64_t header_frame_time, uint64_t entry);
  void bc_finish(uint64_t now);
  void bc_error(const std::string& text);
  void bc_note(const std::string& text);
  void bc_refused(int source, uint32_t serial);
  long bc_entered_from[4] = {0, 0, 0, 0};
  long bc_lost() const;
  // messages of a source that reached none of their targets, and those that missed one port
  long bc_unreached(int source) const;
  long bc_missed(int source, int port) const;
  long bc_outstanding() const;
  uint8_t bc_enabled = 0;
  long bc_dropped[4] = {0, 0, 0, 0};
  long bc_checked = 0;
  long bc_entered_count = 0;
  long bc_errors = 0;
  BcPortStats bc_port[4];
  std::vector<BcRecord> bc_records[4];
  std::multiset<uint64_t> bc_entries;
  std::vector<std::string> bc_notes;
  void print_summary() const;

  // a router discards packets for an output until its own end is up, a little after the partner's
  uint64_t out_margin = 0;
  long packets_sent = 0;
  long packets_received = 0;
  long packets_lost_allowed = 0;
  // lost while the router's output had no active lane, for the discard count to cover
  long packets_lost_no_lane[4] = {0, 0, 0, 0};
  long stale_delivered = 0;
  long errors = 0;
  std::vector<std::string> messages;
  std::vector<LossWindow> windows;

 private:
  struct Flow {
    uint32_t next_send = 0;
    uint32_t expected = 0;
    std::map<uint32_t, uint64_t> pending;
    std::set<uint32_t> missed;
  };
  enum class Loss { error, reset, no_lane };
  Loss lossable(const FlowKey& key, uint64_t launch_time, uint64_t now) const;
  void lost(const FlowKey& key, uint32_t sequence, uint64_t launch_time, uint64_t now, const char* how);
  FlowKey key_of(int source_port, int source_vc, int destination) const;
  std::map<FlowKey, Flow> flows;
};

}
