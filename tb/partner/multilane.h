#pragma once
#include <deque>
#include <functional>
#include <vector>

#include "coding.h"

namespace partner {

struct Row {
  Word words[4];
  Kind kinds[4];
  bool present[4] = {false, false, false, false};
  bool round = false;
  bool change_round = false;
  bool report_round = false;
};

class MultiLaneTx {
 public:
  void reset();
  // one word time on every lane: a round, or link-layer words and IDLE fill
  Row row(int active, int ack_epoch, const std::function<bool(Word&, Kind&)>& next_link_word);
  // an ack epoch from the partner's ALIGN words; true when it first reports the current epoch after a change
  bool peer_report(int ack_epoch);

  int map = 0;
  int epoch = 0;
  int peer_ack_epoch = -1;
  int reported_epoch = -1;
  bool repeating = false;
  int rows_since_round = 0;
  long rounds = 0;
  long change_rounds = 0;
  long repeat_rounds = 0;
  long report_rounds = 0;
  long idle_words = 0;
  long link_words = 0;
};

class MultiLaneRx {
 public:
  void reset();
  void push(int lane, const Word& word);
  void lane_inactive(int lane);
  // drains what the lanes hold; a switch is marked in the output by an INIT kind
  int process(int active, std::vector<std::pair<Word, Kind>>& to_link);

  // ack epochs of the rounds consumed, switch rows included, in the order taken
  std::vector<int> acks;

  std::deque<Word> fifo[4];
  int map = 0;
  int epoch = -1;
  bool discarding = true;
  int position = 0;
  int hold_limit = 8;
  long switches = 0;
  long resyncs = 0;
  long round_errors = 0;
  long periodic_rounds = 0;
  long discarded = 0;
  size_t deepest = 0;

 private:
  bool try_switch(int active);
  void resync();
  void take_ack(const Word& word);
  bool new_align(const Word& word) const;
};

bool align_fields(const Word& word, int& epoch, int& map, int& lane, int& ack_epoch);

}
