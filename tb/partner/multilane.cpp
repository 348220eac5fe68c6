#include "multilane.h"

namespace partner {

namespace {

int lane_count(int map) { return __builtin_popcount(map & 15); }

int lane_at(int map, int index) {
  for (int lane = 0; lane < 4; lane++)
    if ((map >> lane) & 1)
      if (index-- == 0) return lane;
  return -1;
}

bool is_align(const Word& word) {
  Word copy = word;
  return classify(copy) == Kind::align;
}

}

bool align_fields(const Word& word, int& epoch, int& map, int& lane, int& ack_epoch) {
  if (!is_align(word)) return false;
  epoch = word.byte(1) >> 4;
  map = word.byte(1) & 15;
  lane = (word.byte(2) >> 4) & 3;
  ack_epoch = word.byte(2) & 15;
  return true;
}

void MultiLaneTx::reset() {
  map = 0;
  epoch = 0;
  peer_ack_epoch = -1;
  reported_epoch = -1;
  repeating = false;
  rows_since_round = 0;
}

bool MultiLaneTx::peer_report(int ack_epoch) {
  peer_ack_epoch = ack_epoch;
  if (!repeating || ack_epoch != epoch) return false;
  repeating = false;
  return true;
}

Row MultiLaneTx::row(int active, int ack_epoch, const std::function<bool(Word&, Kind&)>& next_link_word) {
  Row out;
  bool round = false;
  if (active != map) {
    map = active;
    epoch = (epoch + 1) & 15;
    repeating = map != 0;
    round = map != 0;
    out.change_round = round;
    if (round) change_rounds++;
  } else if (map != 0) {
    // a receive switch is reported in a round of its own, 12 rows after the last round at the earliest
    bool report_due = ack_epoch >= 0 && ack_epoch != reported_epoch;
    if (repeating && rows_since_round >= 15) {
      round = true;
      repeat_rounds++;
    } else if (rows_since_round >= 1023) {
      round = true;
    } else if (report_due && rows_since_round >= 11) {
      round = true;
      out.report_round = true;
      report_rounds++;
    }
  }
  out.round = round;
  if (round) {
    rounds++;
    rows_since_round = 0;
    reported_epoch = ack_epoch;
  } else {
    rows_since_round++;
  }
  for (int lane = 0; lane < 4; lane++) {
    if (!((active >> lane) & 1)) continue;
    out.present[lane] = true;
    if ((map >> lane) & 1) {
      if (round) {
        out.words[lane] = align_word(epoch, map, lane, ack_epoch < 0 ? 0 : ack_epoch);
        out.kinds[lane] = Kind::align;
        continue;
      }
      Word word;
      Kind kind;
      if (next_link_word(word, kind)) {
        out.words[lane] = word;
        out.kinds[lane] = kind;
        link_words++;
        continue;
      }
    }
    out.words[lane] = idle_word();
    out.kinds[lane] = Kind::idle;
    idle_words++;
  }
  return out;
}

void MultiLaneRx::reset() {
  for (auto& queue : fifo) queue.clear();
  acks.clear();
  map = 0;
  epoch = -1;
  discarding = true;
  position = 0;
}

void MultiLaneRx::take_ack(const Word& word) {
  int e, m, l, a;
  if (align_fields(word, e, m, l, a)) acks.push_back(a);
}

void MultiLaneRx::push(int lane, const Word& word) {
  fifo[lane].push_back(word);
  if (fifo[lane].size() > deepest) deepest = fifo[lane].size();
}

void MultiLaneRx::lane_inactive(int lane) {
  fifo[lane].clear();
  if (((map >> lane) & 1) && !discarding) resync();
}

void MultiLaneRx::resync() {
  if (!discarding) resyncs++;
  discarding = true;
  position = 0;
}

// while discarding, any complete round realigns the receiver, because a far end that restarted
// its multi-lane layer, or a misaligned row, may never be followed by a new epoch
bool MultiLaneRx::new_align(const Word& word) const {
  int e, m, l, a;
  return align_fields(word, e, m, l, a) && (discarding || e != epoch);
}

bool MultiLaneRx::try_switch(int active) {
  for (int lane = 0; lane < 4; lane++) {
    if (!((active >> lane) & 1) || fifo[lane].empty()) continue;
    int e, m, l, a;
    if (!align_fields(fifo[lane].front(), e, m, l, a) || (e == epoch && !discarding) || m == 0) continue;
    bool complete = true;
    for (int other = 0; other < 4 && complete; other++) {
      if (!((m >> other) & 1)) continue;
      int e2, m2, l2, a2;
      complete = ((active >> other) & 1) && !fifo[other].empty() &&
                 align_fields(fifo[other].front(), e2, m2, l2, a2) && e2 == e && m2 == m;
    }
    if (!complete) continue;
    take_ack(fifo[lane].front());
    for (int other = 0; other < 4; other++)
      if ((m >> other) & 1) fifo[other].pop_front();
    map = m;
    epoch = e;
    discarding = false;
    position = 0;
    switches++;
    return true;
  }
  return false;
}

int MultiLaneRx::process(int active, std::vector<std::pair<Word, Kind>>& to_link) {
  int switched = 0;
  for (;;) {
    // lanes outside the map: drop, holding an ALIGN of a new epoch
    for (int lane = 0; lane < 4; lane++) {
      if (!((active >> lane) & 1) || (((map >> lane) & 1) && !discarding)) continue;
      auto& queue = fifo[lane];
      for (;;) {
        while (!queue.empty() && !new_align(queue.front())) {
          queue.pop_front();
          discarded++;
        }
        // a held ALIGN with this many words behind it belongs to a round that will not complete
        if (queue.size() <= size_t(hold_limit)) break;
        queue.pop_front();
        discarded++;
      }
    }

    if (discarding) {
      if (try_switch(active)) {
        switched++;
        to_link.push_back({Word(), Kind::init});
        continue;
      }
      return switched;
    }

    int count = lane_count(map);
    if (position == 0) {
      bool all = true;
      for (int i = 0; i < count; i++) all = all && !fifo[lane_at(map, i)].empty();
      if (!all) return switched;
      bool current_align = false, fresh_align = false, round_or_error = true;
      Word first_current;
      for (int i = 0; i < count; i++) {
        Word head = fifo[lane_at(map, i)].front();
        int e, m, l, a;
        bool align = align_fields(head, e, m, l, a);
        Kind kind = classify(head);
        if (align && e == epoch && !current_align) first_current = head;
        if (align && e == epoch) current_align = true;
        if (align && e != epoch) fresh_align = true;
        if (!(align && e == epoch) && kind != Kind::error) round_or_error = false;
      }
      if (fresh_align) {
        if (try_switch(active)) {
          switched++;
          to_link.push_back({Word(), Kind::init});
          continue;
        }
        bool wait = true;
        for (int lane = 0; lane < 4; lane++) {
          if (fifo[lane].size() > size_t(hold_limit)) wait = false;
          if (((map >> lane) & 1) && !new_align(fifo[lane].front())) wait = false;
        }
        if (wait) return switched;
        round_errors++;
        resync();
        continue;
      }
      if (current_align) {
        if (round_or_error) {
          take_ack(first_current);
          for (int i = 0; i < count; i++) fifo[lane_at(map, i)].pop_front();
          periodic_rounds++;
          continue;
        }
        resync();
        continue;
      }
    }

    auto& queue = fifo[lane_at(map, position)];
    if (queue.empty()) return switched;
    Word head = queue.front();
    Kind kind = classify(head);
    if (kind == Kind::align) {
      resync();
      continue;
    }
    queue.pop_front();
    position = (position + 1) % count;
    if (kind != Kind::idle) to_link.push_back({head, kind});
  }
}

}
