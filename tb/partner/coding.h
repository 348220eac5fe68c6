#pragma once
#include <cstdint>
#include <string>
#include <vector>

namespace partner {

// byte values of the K characters in use
enum : uint8_t {
  K28_0 = 0x1C, K28_1 = 0x3C, K28_2 = 0x5C, K28_3 = 0x7C, K28_4 = 0x9C,
  K28_5 = 0xBC, K28_6 = 0xDC, K28_7 = 0xFC, K23_7 = 0xF7, K27_7 = 0xFB,
  K29_7 = 0xFD, K30_7 = 0xFE
};

bool is_valid_k(uint8_t value);

// symbol bit 0 is a, the first bit on the line, bit 9 is j
struct Encoded {
  uint16_t symbol;
  bool rd_after;
};

// running disparity: false is negative, true is positive
Encoded encode(uint8_t value, bool k, bool rd);

struct Decoded {
  uint8_t value;
  bool k;
  bool code_error;
  bool disparity_error;
  bool rd_after;
};

Decoded decode(uint16_t symbol, bool rd);
bool rd_after_bits(uint16_t symbol, bool rd);
bool is_comma_symbol(uint16_t symbol);
bool has_comma_at(uint32_t bits, int width, int offset);

uint8_t crc8_update(uint8_t crc, uint8_t byte);
uint8_t crc8(const uint8_t* bytes, int count);
uint16_t crc16_update(uint16_t crc, uint8_t byte);
uint16_t crc16_word(uint16_t crc, uint32_t word);

// frame CRC over the SDF word and then the data words
uint16_t crc16_frame(uint32_t sdf, const std::vector<uint32_t>& words);

struct Word {
  uint32_t data = 0;
  uint8_t k = 0;
  bool error = false;

  uint8_t byte(int n) const { return (data >> (8 * n)) & 0xFF; }
  bool control() const { return k & 1; }
};

enum class Kind {
  data, init, align, idle, sdf, edf, edf_abort, ack, nack, fct, link_reset, bc, error
};

Word control_word(uint8_t code, uint8_t byte1, uint8_t byte2);
Word data_word(uint32_t value);
Word init_word(int lane, int n);
Word align_word(int epoch, int map, int lane, int ack_epoch);
Word idle_word();
Word sdf_word(int vc, int sequence);
Word edf_word(uint16_t crc);
Word edf_abort_word();
Word ack_word(int sequence);
Word nack_word(int sequence, bool repeat = false);
Word fct_word(int vc, int count);
Word link_reset_word(bool answer, int step, int session);
int link_reset_session(const Word& word);

// classify a received word, marking it erroneous where the rules say so
Kind classify(Word& word);
const char* kind_name(Kind kind);
std::string word_text(const Word& word);

}
