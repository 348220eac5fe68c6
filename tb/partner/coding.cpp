#include "coding.h"

#include <array>
#include <cstdio>

namespace partner {

namespace {

// 5b/6b and 3b/4b codes for negative running disparity, written abcdei and fghj
const char* const six_minus[32] = {
  "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
  "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
  "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
  "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};

const char* const four_minus[8] = {"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
const char* const four_alternate_minus = "0111";

const char* const k_minus[12][2] = {
  {"001111", "0100"}, {"001111", "1001"}, {"001111", "0101"}, {"001111", "0011"},
  {"001111", "0010"}, {"001111", "1010"}, {"001111", "0110"}, {"001111", "1000"},
  {"111010", "1000"}, {"110110", "1000"}, {"101110", "1000"}, {"011110", "1000"}};
const uint8_t k_values[12] = {K28_0, K28_1, K28_2, K28_3, K28_4, K28_5, K28_6, K28_7,
                              K23_7, K27_7, K29_7, K30_7};

uint16_t bits_of(const char* text, int width) {
  uint16_t value = 0;
  for (int i = 0; i < width; i++)
    if (text[i] == '1') value |= 1u << i;
  return value;
}

int ones(uint16_t value, int width) {
  int count = 0;
  for (int i = 0; i < width; i++) count += (value >> i) & 1;
  return count;
}

uint16_t complement(uint16_t value, int width) { return ~value & ((1u << width) - 1); }

// sub-block running disparity, including the 000111/111000 and 0011/1100 rule
bool rd_sub_block(uint16_t value, int width, bool rd) {
  int count = ones(value, width);
  if (2 * count > width) return true;
  if (2 * count < width) return false;
  if (width == 6) {
    if (value == bits_of("000111", 6)) return true;
    if (value == bits_of("111000", 6)) return false;
  } else {
    if (value == bits_of("0011", 4)) return true;
    if (value == bits_of("1100", 4)) return false;
  }
  return rd;
}

uint16_t six_code(int x, bool rd) {
  uint16_t minus = bits_of(six_minus[x], 6);
  if (!rd) return minus;
  if (ones(minus, 6) != 3 || x == 7) return complement(minus, 6);
  return minus;
}

uint16_t four_code(int x, int y, bool rd) {
  bool alternate = y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) ||
                              (rd && (x == 11 || x == 13 || x == 14)));
  uint16_t minus = bits_of(alternate ? four_alternate_minus : four_minus[y], 4);
  if (!rd) return minus;
  if (ones(minus, 4) != 2 || y == 3) return complement(minus, 4);
  return minus;
}

struct Entry {
  bool valid[2] = {false, false};
  uint8_t value = 0;
  bool k = false;
};

struct Table {
  std::array<Entry, 1024> entries;

  Table() {
    for (int rd = 0; rd < 2; rd++) {
      for (int value = 0; value < 256; value++) add(encode(value, false, rd).symbol, rd, value, false);
      for (int i = 0; i < 12; i++) add(encode(k_values[i], true, rd).symbol, rd, k_values[i], true);
    }
  }

  void add(uint16_t symbol, int rd, uint8_t value, bool k) {
    Entry& entry = entries[symbol];
    if ((entry.valid[0] || entry.valid[1]) && (entry.value != value || entry.k != k)) {
      fprintf(stderr, "8b10b: symbol %03x coded twice\n", symbol);
      abort();
    }
    entry.valid[rd] = true;
    entry.value = value;
    entry.k = k;
  }
};

const Table& table() {
  static Table instance;
  return instance;
}

}

bool is_valid_k(uint8_t value) {
  for (uint8_t k : k_values)
    if (k == value) return true;
  return false;
}

Encoded encode(uint8_t value, bool k, bool rd) {
  uint16_t six, four;
  if (k) {
    int index = -1;
    for (int i = 0; i < 12; i++)
      if (k_values[i] == value) index = i;
    if (index < 0) {
      fprintf(stderr, "8b10b: %02x is not a K character\n", value);
      abort();
    }
    six = bits_of(k_minus[index][0], 6);
    four = bits_of(k_minus[index][1], 4);
    if (rd) {
      six = complement(six, 6);
      four = complement(four, 4);
    }
  } else {
    int x = value & 31, y = value >> 5;
    six = six_code(x, rd);
    four = four_code(x, y, rd_sub_block(six, 6, rd));
  }
  uint16_t symbol = six | (four << 6);
  return {symbol, rd_after_bits(symbol, rd)};
}

bool rd_after_bits(uint16_t symbol, bool rd) {
  bool middle = rd_sub_block(symbol & 63, 6, rd);
  return rd_sub_block(symbol >> 6, 4, middle);
}

Decoded decode(uint16_t symbol, bool rd) {
  const Entry& entry = table().entries[symbol & 1023];
  Decoded result{K30_7, true, false, false, rd_after_bits(symbol, rd)};
  if (entry.valid[rd]) {
    result.value = entry.value;
    result.k = entry.k;
  } else if (entry.valid[!rd]) {
    result.disparity_error = true;
  } else {
    result.code_error = true;
  }
  return result;
}

bool has_comma_at(uint32_t bits, int width, int offset) {
  if (offset + 7 > width) return false;
  uint32_t window = (bits >> offset) & 127;
  return window == 0x7C || window == 0x03;
}

bool is_comma_symbol(uint16_t symbol) { return has_comma_at(symbol, 10, 0); }

uint8_t crc8_update(uint8_t crc, uint8_t byte) {
  for (int i = 7; i >= 0; i--) {
    bool feedback = ((crc >> 7) ^ (byte >> i)) & 1;
    crc <<= 1;
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

uint8_t crc8(const uint8_t* bytes, int count) {
  uint8_t crc = 0xFF;
  for (int i = 0; i < count; i++) crc = crc8_update(crc, bytes[i]);
  return crc;
}

uint16_t crc16_update(uint16_t crc, uint8_t byte) {
  for (int i = 7; i >= 0; i--) {
    bool feedback = ((crc >> 15) ^ (byte >> i)) & 1;
    crc <<= 1;
    if (feedback) crc ^= 0x1021;
  }
  return crc;
}

uint16_t crc16_word(uint16_t crc, uint32_t word) {
  for (int n = 0; n < 4; n++) crc = crc16_update(crc, (word >> (8 * n)) & 0xFF);
  return crc;
}

uint16_t crc16_frame(uint32_t sdf, const std::vector<uint32_t>& words) {
  uint16_t crc = crc16_word(0xFFFF, sdf);
  for (uint32_t value : words) crc = crc16_word(crc, value);
  return crc;
}

Word control_word(uint8_t code, uint8_t byte1, uint8_t byte2) {
  uint8_t bytes[3] = {code, byte1, byte2};
  Word word;
  word.data = code | (byte1 << 8) | (byte2 << 16) | (uint32_t(crc8(bytes, 3)) << 24);
  word.k = 1;
  return word;
}

Word data_word(uint32_t value) {
  Word word;
  word.data = value;
  return word;
}

Word init_word(int lane, int n) { return control_word(K28_5, ((lane & 3) << 6) | (n & 3), 0xB5); }

Word align_word(int epoch, int map, int lane, int ack_epoch) {
  return control_word(K28_1, ((epoch & 15) << 4) | (map & 15), ((lane & 3) << 4) | (ack_epoch & 15));
}

Word idle_word() { return control_word(K28_3, 0, 0); }
Word sdf_word(int vc, int sequence) { return control_word(K28_0, vc & 7, sequence & 255); }
Word edf_word(uint16_t crc) { return control_word(K28_2, crc >> 8, crc & 255); }
Word edf_abort_word() { return control_word(K28_6, 0, 0); }
Word ack_word(int sequence) { return control_word(K28_4, sequence & 255, 0); }
Word nack_word(int sequence, bool repeat) { return control_word(K28_4, sequence & 255, repeat ? 3 : 1); }
Word fct_word(int vc, int count) { return control_word(K23_7, vc & 7, count & 255); }
Word link_reset_word(bool answer, int step, int session) {
  return control_word(K27_7, ((session & 3) << 2) | (answer << 1) | (step & 1), 0);
}

int link_reset_session(const Word& word) { return (word.byte(1) >> 2) & 3; }

Kind classify(Word& word) {
  if (word.error) return Kind::error;
  for (int n = 0; n < 4; n++)
    if ((word.k >> n & 1) && word.byte(n) == K30_7) word.error = true;
  if (word.k & 0xE) word.error = true;
  if (word.error) return Kind::error;
  if (!(word.k & 1)) return Kind::data;
  uint8_t bytes[3] = {word.byte(0), word.byte(1), word.byte(2)};
  if (crc8(bytes, 3) != word.byte(3)) {
    word.error = true;
    return Kind::error;
  }
  switch (word.byte(0)) {
    case K28_5: return Kind::init;
    case K28_1: return Kind::align;
    case K28_3: return Kind::idle;
    case K28_0: return Kind::sdf;
    case K28_2: return Kind::edf;
    case K28_6: return Kind::edf_abort;
    case K28_4: return (word.byte(2) & 1) ? Kind::nack : Kind::ack;
    case K23_7: return Kind::fct;
    case K27_7: return Kind::link_reset;
    case K29_7: return Kind::bc;
  }
  word.error = true;
  return Kind::error;
}

const char* kind_name(Kind kind) {
  static const char* const names[] = {"data", "INIT", "ALIGN", "IDLE", "SDF", "EDF", "EDF_ABORT",
                                      "ACK", "NACK", "FCT", "LINK_RESET", "BC", "error"};
  return names[int(kind)];
}

std::string word_text(const Word& word) {
  char text[48];
  snprintf(text, sizeof text, "%08x/%x%s", word.data, word.k, word.error ? "!" : "");
  return text;
}

}
