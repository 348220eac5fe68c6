#include <cstdio>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "link.h"
#include "traffic.h"

using namespace partner;

namespace {

int failures = 0;

void check(bool condition, const std::string& what) {
  printf("%s %s\n", condition ? "PASS" : "FAIL", what.c_str());
  if (!condition) failures++;
}

Route to_peer(int source_port, int source_vc, int) { return Route{true, 1 - source_port, source_vc}; }

// two link layers joined word by word with a fixed delay; a filter may drop or spoil words
struct Wire {
  struct InFlight {
    uint64_t due;
    Word word;
  };
  Scoreboard board;
  Link ends[2];
  std::deque<InFlight> flight[2];
  uint64_t tick = 0;
  int delay = 6;
  std::function<bool(int from, Word& word, Kind kind)> filter;
  std::mt19937 random{11};
  uint32_t sequence[2][8] = {};
  bool traffic = false;

  Wire() {
    board.route = to_peer;
    for (int side = 0; side < 2; side++) {
      ends[side].deliver = [this, side](int vc, std::vector<uint32_t>& packet) { board.received(side, vc, packet, tick); };
      ends[side].on_clear = [this, side] { board.open_window(side, tick); };
      ends[side].on_up = [this, side] { board.close_window(side, tick); };
      ends[side].on_launch = [this, side](int vc, uint64_t tag) { board.launched(side, vc, int(tag >> 32), uint32_t(tag), tick); };
      ends[side].reset();
    }
  }

  void generate(int side) {
    Link& link = ends[side];
    for (int vc = 0; vc < 8; vc++) {
      while (link.tx_queued(vc) < 300) {
        PacketId id{side, vc, 1 - side, Mode::normal, 0, int(64 + random() % 1981)};
        id.sequence = board.next_sequence(side, vc, id.destination);
        link.queue_packet(vc, build_packet(id), id.length, uint64_t(id.destination) << 32 | id.sequence);
        board.sent(id, tick);
      }
    }
  }

  void step() {
    tick++;
    for (int side = 0; side < 2; side++) {
      Link& link = ends[side];
      link.tick(15);
      if (traffic) generate(side);
      for (int slot = 0; slot < 4; slot++) {
        Word word;
        Kind kind;
        if (!link.next_word(word, kind)) continue;
        if (filter && !filter(side, word, kind)) continue;
        flight[side].push_back({tick + delay, word});
      }
      auto& queue = flight[1 - side];
      while (!queue.empty() && queue.front().due <= tick) {
        Word word = queue.front().word;
        queue.pop_front();
        Kind kind = classify(word);
        ends[side].receive(word, kind);
      }
    }
  }

  void run(int ticks) {
    for (int i = 0; i < ticks; i++) step();
  }

  bool both_up() const { return ends[0].up() && ends[1].up(); }

  bool drain() {
    traffic = false;
    for (int i = 0; i < 200000 && board.outstanding(); i++) step();
    board.finish(tick);
    return board.outstanding() == 0 && board.errors == 0;
  }
};

void handshake_cases() {
  {
    Wire wire;
    wire.run(40);
    check(wire.both_up(), "both ends up after a common start");
  }
  {
    Wire wire;
    wire.run(40);
    wire.traffic = true;
    wire.run(2000);
    long clears = wire.ends[1].stats.clears;
    wire.ends[0].reset();
    wire.run(40);
    check(wire.both_up(), "one-sided reset: both ends up again");
    check(wire.ends[1].stats.clears == clears + 1, "one-sided reset: the other end cleared its link state once");
    bool ok = wire.drain();
    check(ok, "one-sided reset: no packet lost outside the window, duplicated or reordered");
    if (!ok) wire.board.print_summary();
  }
  {
    Wire wire;
    wire.run(40);
    int dropped = 0;
    wire.filter = [&](int from, Word&, Kind kind) {
      if (from == 0 && kind == Kind::link_reset && dropped == 0) {
        dropped++;
        return false;
      }
      return true;
    };
    wire.ends[0].reset();
    wire.run(20);
    check(!wire.ends[0].up(), "lost LINK_RESET: the resetting end waits");
    wire.run(80);
    check(wire.both_up(), "lost LINK_RESET: the repeat completes the handshake");
  }
  {
    Wire wire;
    wire.run(40);
    wire.ends[0].reset();
    wire.ends[1].reset();
    wire.run(40);
    check(wire.both_up(), "both ends reset together");
  }
  {
    // a stale frame numbered 0 sent just after a one-sided reset must be ignored
    Wire wire;
    wire.run(40);
    wire.traffic = true;
    wire.run(500);
    long committed = wire.ends[1].stats.frames_committed;
    wire.ends[0].reset();
    PacketId id{0, 0, 1, Mode::stale, 0, 60};
    std::vector<uint32_t> packet = build_packet(id);
    wire.ends[0].injected.push_back(sdf_word(0, 0));
    for (uint32_t value : packet) wire.ends[0].injected.push_back(data_word(value));
    wire.ends[0].injected.push_back(edf_word(crc16_frame(sdf_word(0, 0).data, packet)));
    wire.delay = 1;
    wire.step();
    check(wire.ends[1].stats.frames_committed == committed, "stale frame 0 after a one-sided reset is not committed");
    wire.run(40);
    check(wire.both_up(), "link up after the stale frame");
    bool ok = wire.drain();
    check(ok, "stale frame: scoreboard clean");
    if (!ok) wire.board.print_summary();
  }
  {
    // a stale request with step 0 arriving while up clears the link, and the handshake recovers
    Wire wire;
    wire.run(40);
    wire.ends[1].receive(link_reset_word(false, 0, wire.ends[0].session + 2), Kind::link_reset);
    check(!wire.ends[1].up(), "request with step 0 takes the end down");
    wire.run(40);
    check(wire.ends[1].peer_step == 1 && !wire.ends[1].up(), "end waits for step 1 of a partner that never reset");
    wire.ends[0].reset();
    wire.run(40);
    check(wire.both_up(), "partner reset completes the handshake");
  }
  {
    // every reset and disconnect advances the session, and requests and answers carry it
    Wire wire;
    wire.ends[0].config.session = 2;
    wire.ends[0].session = -1;
    wire.ends[0].reset();
    int first = wire.ends[0].session;
    std::vector<int> numbers[2];
    wire.filter = [&](int from, Word& word, Kind kind) {
      if (kind != Kind::link_reset || bool(word.byte(1) & 2) != bool(from)) return true;
      int number = link_reset_session(word);
      if (numbers[from].empty() || numbers[from].back() != number) numbers[from].push_back(number);
      return true;
    };
    wire.run(40);
    wire.ends[0].reset();
    wire.run(40);
    wire.ends[0].disconnect();
    wire.run(40);
    check(first == 3 && wire.ends[0].session == 1, "session advances at every reset and disconnect, from the configured value");
    check(numbers[0] == std::vector<int>{3, 0, 1}, "requests carry the own session, 3, 0 and then 1");
    check(numbers[1] == std::vector<int>{3, 0, 1}, "answers repeat the session of the request");
    check(wire.both_up(), "up after the last disconnect");
  }
  {
    // answers of an earlier handshake delivered after a one-sided reset must be ignored
    for (int current = 0; current < 2; current++) {
      Wire wire;
      wire.run(40);
      int old = wire.ends[0].session;
      long clears = wire.ends[1].stats.clears;
      wire.filter = [](int from, Word&, Kind) { return from == 1; };
      wire.ends[0].reset();
      int number = current ? wire.ends[0].session : old;
      wire.ends[0].receive(link_reset_word(true, 0, number), Kind::link_reset);
      wire.ends[0].receive(link_reset_word(true, 1, number), Kind::link_reset);
      wire.ends[0].tick(15);
      if (current) {
        // the same answers in the current session are taken, which shows the check below can fail
        check(wire.ends[0].own_step == 2, "answers in the current session complete the own steps");
        continue;
      }
      check(wire.ends[0].own_step == 0 && !wire.ends[0].up() && wire.ends[0].stats.stale_answers == 2,
            "stale answers after a reset are ignored");
      wire.filter = nullptr;
      wire.run(80);
      check(wire.both_up() && wire.ends[1].stats.clears == clears + 1, "handshake after stale answers clears the partner and completes");
    }
  }
}

// go-back-N under dropped and spoiled words: nothing lost, duplicated or reordered
void retry_case(double drop, double spoil, long least, const char* name) {
  Wire wire;
  wire.run(40);
  std::mt19937 random(5);
  long dropped = 0, spoiled = 0;
  wire.filter = [&](int, Word& word, Kind kind) {
    if (kind == Kind::link_reset) return true;
    double roll = std::uniform_real_distribution<double>(0, 1)(random);
    if (roll < drop) {
      dropped++;
      return false;
    }
    if (roll < drop + spoil) {
      spoiled++;
      word.error = true;
    }
    return true;
  };
  wire.traffic = true;
  wire.run(60000);
  wire.filter = nullptr;
  bool ok = wire.drain();
  char text[200];
  snprintf(text, sizeof text, "%s: %ld words dropped, %ld spoiled, %ld resends, %ld timeouts, %ld packets, clean scoreboard",
           name, dropped, spoiled, wire.ends[0].stats.frames_resent + wire.ends[1].stats.frames_resent,
           wire.ends[0].stats.retry_timeouts + wire.ends[1].stats.retry_timeouts, wire.board.packets_received);
  check(ok && wire.board.packets_received > least && wire.board.packets_lost_allowed == 0, text);
  if (!ok) wire.board.print_summary();
}

// repeat NACK: marked only when due for the report alone, ignored once its SDF left after the last resend request
void repeat_nack_cases() {
  Wire wire;
  wire.run(40);
  Link& sender = wire.ends[1];
  Word word;
  Kind kind;
  sender.epoch_reported();
  bool sent = sender.next_word(word, kind);
  check(sent && kind == Kind::nack && word.byte(2) == 3, "NACK due for the report alone carries the repeat mark");
  sender.map_switch();
  sender.epoch_reported();
  sent = sender.next_word(word, kind);
  check(sent && kind == Kind::nack && word.byte(2) == 1, "NACK due for a switch and the report goes out unmarked");

  Link& link = wire.ends[0];
  wire.traffic = true;
  wire.run(200);
  link.map_switch();
  for (int i = 0; i < 100 && !link.selected[link.base]; i++) wire.step();
  int base = link.base;
  long ignored = link.stats.repeat_nacks_ignored;
  int resend = link.resend;
  link.receive(nack_word(base, true), Kind::nack);
  check(link.stats.repeat_nacks_ignored == ignored + 1 && link.resend == resend && !link.abort_due,
        "marked NACK(n) ignored after SDF n left since the last resend request");

  link.receive(nack_word(base, false), Kind::nack);
  check(link.stats.repeat_nacks_ignored == ignored + 1 && link.resend == base,
        "unmarked NACK(n) obeyed after SDF n left since the last resend request");

  for (int i = 0; i < 100 && !link.selected[link.base]; i++) wire.step();
  base = link.base;
  link.map_switch();
  long received = link.stats.nacks_received;
  link.receive(nack_word(base, true), Kind::nack);
  check(link.stats.repeat_nacks_ignored == ignored + 1 && link.stats.nacks_received == received + 1 && link.resend == base,
        "marked NACK(n) obeyed when SDF n left only before the last resend request");

  wire.traffic = false;
  bool ok = wire.drain();
  check(ok && wire.board.packets_lost_allowed == 0, "repeat NACK cases: scoreboard clean after draining");
}


// one frame numbered n on VC 0 with a packet of 4 payload bytes, its CRC-16 good or not
std::vector<Word> small_frame(int sequence, bool good) {
  uint32_t header = 4u << 8, payload = 0x01020304;
  Word sdf = sdf_word(0, sequence);
  uint16_t crc = crc16_frame(sdf.data, {header, payload});
  return {sdf, data_word(header), data_word(payload), edf_word(good ? crc : uint16_t(crc ^ 1))};
}

void feed(Link& link, const std::vector<Word>& words) {
  for (Word word : words) {
    Kind kind = classify(word);
    link.receive(word, kind);
  }
}

// the NACKs among the next words that the end sends
std::vector<Word> nacks_out(Link& link) {
  std::vector<Word> found;
  Word word;
  Kind kind;
  for (int i = 0; i < 16 && link.next_word(word, kind); i++)
    if (kind == Kind::nack) found.push_back(word);
  return found;
}

bool one_nack(const std::vector<Word>& found, int sequence, bool marked) {
  return found.size() == 1 && found[0].byte(1) == (sequence & 255) && found[0].byte(2) == (marked ? 3 : 1);
}

// outstanding NACK: from its request until a later SDF numbered E starts a frame or frame E is committed
void outstanding_nack_cases() {
  Wire wire;
  wire.run(40);
  Link& link = wire.ends[1];
  link.deliver = nullptr;
  nacks_out(link);
  int e = link.expected;

  feed(link, small_frame(e, false));
  check(one_nack(nacks_out(link), e, false), "bad CRC-16 in frame E with none outstanding: NACK(E)");
  feed(link, small_frame(e + 1, true));
  feed(link, small_frame(e + 2, false));
  check(nacks_out(link).empty(), "frame E + 1, then a bad frame E + 2, with a NACK outstanding: no NACK");
  long duplicates = link.stats.duplicates;
  feed(link, small_frame(e - 1, true));
  feed(link, {data_word(0x55)});
  check(nacks_out(link).empty() && link.stats.duplicates == duplicates + 1,
        "duplicate E - 1, then a data word outside a frame, with a NACK outstanding: no NACK");

  auto spoiled = small_frame(e, true);
  spoiled[2].error = true;
  feed(link, spoiled);
  check(one_nack(nacks_out(link), e, false),
        "SDF E ends the outstanding NACK: an erroneous word in frame E gets NACK(E)");

  // SDF E inside frame E makes the NACK, which that SDF does not end
  auto first = small_frame(e, true);
  feed(link, {first[0], first[1]});
  feed(link, {spoiled[0]});
  check(one_nack(nacks_out(link), e, false), "SDF E inside frame E: NACK(E)");
  feed(link, {spoiled[1], spoiled[2], spoiled[3]});
  check(nacks_out(link).empty(), "that SDF does not end its own NACK: an erroneous word in the frame it starts gets none");
  feed(link, small_frame(e, true));
  check(link.expected == ((e + 1) & 255) && nacks_out(link).empty(), "frame E committed after the NACKs");
  e = link.expected;

  link.epoch_reported();
  check(one_nack(nacks_out(link), e, true), "report alone: NACK(E) marked as a repeat");
  feed(link, small_frame(e, false));
  check(one_nack(nacks_out(link), e, false), "marked NACK alone is not outstanding: a bad frame E gets NACK(E)");
  feed(link, small_frame(e, true));
  e = link.expected;
  link.epoch_reported();
  nacks_out(link);
  feed(link, {data_word(0x77)});
  check(one_nack(nacks_out(link), e, false),
        "marked NACK alone is not outstanding: a data word outside a frame gets NACK(E)");
  feed(link, small_frame(e, true));
  e = link.expected;

  feed(link, small_frame(e, false));
  link.epoch_reported();
  check(one_nack(nacks_out(link), e, false), "report while a NACK for a bad frame waits: one unmarked NACK(E)");
  feed(link, small_frame(e + 1, false));
  check(nacks_out(link).empty(), "that merged NACK is outstanding: a bad frame E + 1 gets none");
  feed(link, small_frame(e, true));
  e = link.expected;
  link.epoch_reported();
  feed(link, small_frame(e, false));
  check(one_nack(nacks_out(link), e, false), "bad frame while the repeat waits: one unmarked NACK(E)");
  feed(link, small_frame(e + 1, false));
  check(nacks_out(link).empty(), "that merged NACK is outstanding: a bad frame E + 1 gets none");
  feed(link, small_frame(e, true));
  e = link.expected;

  feed(link, small_frame(e, false));
  nacks_out(link);
  link.epoch_reported();
  check(one_nack(nacks_out(link), e, true), "report with a NACK outstanding: NACK(E) marked as a repeat");
  feed(link, small_frame(e + 1, false));
  check(nacks_out(link).empty(), "a marked NACK ends no outstanding NACK: a bad frame E + 1 gets none");
  feed(link, small_frame(e, true));
  check(link.expected == ((e + 1) & 255) && link.stats.violations == 0, "frame E committed, no violation");
  e = link.expected;

  // the earlier rule, planted in the top-level negative case
  link.nack_until_commit = true;
  feed(link, small_frame(e, false));
  check(one_nack(nacks_out(link), e, false), "held to the earlier rule: a bad frame E gets NACK(E)");
  auto held = small_frame(e, true);
  held[1].error = true;
  feed(link, held);
  check(nacks_out(link).empty(), "held to the earlier rule: SDF E keeps the NACK, an erroneous word in frame E gets none");
  link.nack_until_commit = false;
  feed(link, small_frame(e, true));
  check(link.expected == ((e + 1) & 255), "frame E committed, which ends the NACK");
}

// A resend of the far end's E after a switch, hit in its EDF
void resend_hit_case() {
  Wire wire;
  wire.traffic = true;
  wire.run(300);
  Link& link = wire.ends[0];
  int e = link.base;
  bool ready = link.up() && link.base != link.next;
  link.router_expected(e);
  link.arm_resend_corruption(1);
  link.map_switch();
  bool in_e = false, done = false;
  int hits = 0, hit_kind = -1;
  Word word;
  Kind kind;
  for (int i = 0; i < 400 && !done && link.next_word(word, kind); i++) {
    if (kind == Kind::sdf) in_e = word.byte(2) == e;
    if (word.error) {
      hits++;
      hit_kind = int(kind);
    }
    if (in_e && kind == Kind::edf) done = true;
  }
  check(ready && done && hits == 1 && hit_kind == int(Kind::edf) && link.resends_corrupted == 1 &&
            link.resend_corrupt_sequence == e,
        "resend of E after a switch hit once, in its EDF");
}
}

int main() {
  handshake_cases();
  repeat_nack_cases();
  outstanding_nack_cases();
  resend_hit_case();
  retry_case(0.0005, 0.0005, 1000, "retry");
  retry_case(0.005, 0.005, 100, "heavy retry");
  printf("link: %d failed\n", failures);
  return failures ? 1 : 0;
}
