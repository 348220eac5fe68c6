#pragma once

#include <algorithm>
#include <cstdint>
#include <set>
#include <string>
#include <vector>

constexpr int kVcs = 8;
constexpr int kBufferWords = 512;
constexpr int kMaxLength = 2044;

// deliberate model faults for the negative runs
struct Breaks {
  std::set<std::string> names;
  bool operator()(const char *name) const { return names.count(name) != 0; }
};

extern Breaks broken;

// PRBS-31, x^31 + x^28 + 1. Bit 0 of the state is the newest bit, so each
// new bit is the XOR of the bits generated 31 and 28 steps before it.
struct Prbs31 {
  uint32_t state = 0x7FFFFFFF;
  bool reference = true;

  void restart() { state = 0x7FFFFFFF; }
  void load(uint32_t word) { state = word & 0x7FFFFFFF; }

  uint32_t next_word() {
    uint32_t word = 0;
    int second_tap = reference && broken("prbs_taps") ? 2 : 27;
    for (int i = 0; i < 32; i++) {
      uint32_t oldest = (state >> 30) & 1;
      uint32_t bit = oldest ^ ((state >> second_tap) & 1);
      state = ((state << 1) | bit) & 0x7FFFFFFF;
      word = (word << 1) | (reference && broken("prbs_shifted") ? oldest : bit);
    }
    return word;
  }
};

struct GeneratorConfig {
  bool on = false;
  int vc = 0;
  int length = 64;
  int destination = 0;
  bool checker_on = false;
  int checker_vc = 0;
};

inline int effective_length(uint32_t field) {
  if (field == 0) return broken("length_zero") ? 0 : 64;
  if (field > uint32_t(kMaxLength)) return broken("length_clip") ? int(field) : kMaxLength;
  return int(field);
}

inline GeneratorConfig decode_control(uint32_t control) {
  GeneratorConfig config;
  config.on = control & 1;
  config.vc = (control >> 1) & 7;
  config.checker_on = (control >> 4) & 1;
  config.checker_vc = (control >> 5) & 7;
  config.length = effective_length((control >> 8) & 0x7FF);
  config.destination = (control >> 20) & 0xFF;
  return config;
}

inline uint32_t make_control(bool generator_on, int vc, int length_field, int destination, bool checker_on,
                             int checker_vc) {
  return uint32_t(generator_on) | uint32_t(vc & 7) << 1 | uint32_t(checker_on) << 4 | uint32_t(checker_vc & 7) << 5 |
         uint32_t(length_field & 0x7FF) << 8 | uint32_t(destination & 0xFF) << 20;
}

inline int packet_words(int length) { return 1 + (length + 3) / 4; }

// payload byte k is byte k mod 4 of word k div 4, byte n in bits 8n+7:8n
inline uint32_t valid_mask(int length, int payload_index) {
  int bytes = length - 4 * payload_index;
  if (bytes >= 4) return 0xFFFFFFFF;
  if (bytes <= 0) return 0;
  uint32_t low = (1u << (8 * bytes)) - 1;
  return broken("pad_high") ? ~(0xFFFFFFFFu >> (8 * bytes)) : low;
}

inline uint32_t make_header(int destination, int length, int tag) {
  return uint32_t(destination & 0xFF) | uint32_t(length & 0xFFFF) << 8 | uint32_t(tag & 0xFF) << 24;
}

// the generator's packet stream: tag and PRBS run on across packets
struct PacketSource {
  Prbs31 prbs;
  int tag = 0;

  void restart() {
    prbs.restart();
    tag = broken("tag_start") ? 1 : 0;
  }

  std::vector<uint32_t> make(int destination, int length) {
    std::vector<uint32_t> words;
    words.push_back(make_header(destination, length, tag));
    tag = (tag + 1) & 0xFF;
    for (int index = 0; index < packet_words(length) - 1; index++)
      words.push_back(prbs.next_word() & valid_mask(length, index));
    return words;
  }
};

// which words of a packet the checker reports: word 0 for a tag out of
// order, word k for payload word k - 1 differing within the length
struct CheckerModel {
  bool synchronised = false;
  bool loaded = false;
  int expected_tag = 0;
  Prbs31 prbs;

  void restart() {
    synchronised = false;
    loaded = false;
  }

  std::vector<int> check(const std::vector<uint32_t> &words) {
    std::vector<int> errors;
    int tag = words[0] >> 24;
    int length = (words[0] >> 8) & 0xFFFF;
    bool resynchronise = !synchronised || tag != expected_tag;
    if (synchronised && tag != expected_tag && !broken("no_tag_error")) errors.push_back(0);
    synchronised = true;
    expected_tag = (tag + 1) & 0xFF;
    if (resynchronise) loaded = false;

    // a packet that sets the tag, or any later one while nothing is loaded,
    // loads from its first payload word if that word is whole
    size_t first = 1;
    if (!loaded && (resynchronise || !broken("no_late_load"))) {
      if (length >= 4 && words.size() > 1) {
        prbs.load(words[1]);
        loaded = true;
        if (broken("load_compared") && (words[1] >> 31) != ((words[1] ^ (words[1] >> 28)) & 1)) errors.push_back(1);
        first = 2;
      }
    }
    if (!loaded) first = words.size();
    for (size_t k = first; k < words.size(); k++) {
      if (broken("skip_last_word") && k + 1 == words.size()) {
        prbs.next_word();
        continue;
      }
      uint32_t mask = broken("compare_padding") ? 0xFFFFFFFF : valid_mask(length, int(k) - 1);
      uint32_t expected = prbs.next_word();
      if ((words[k] ^ expected) & mask) {
        errors.push_back(int(k));
        if (broken("double_error")) errors.push_back(int(k));
      }
    }
    return errors;
  }
};

// Room returned for a VC first pays off the generator's words whose room has
// not come back, and the rest goes on to the crossbar.
struct RoomFilter {
  int owed[kVcs] = {};

  void restart() {
    for (int &words : owed) words = 0;
  }

  // crossbar_outstanding is only used by the pay_last break
  int take(int vc, int count, int64_t crossbar_outstanding) {
    if (broken("pass_all")) return count;
    int paid;
    if (broken("pay_last"))
      paid = std::min(owed[vc], count - int(std::min<int64_t>(count, crossbar_outstanding)));
    else
      paid = std::min(owed[vc], count);
    owed[vc] -= paid;
    return count - paid;
  }
};
