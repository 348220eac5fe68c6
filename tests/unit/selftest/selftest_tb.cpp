#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "selftest_bench.h"

constexpr uint32_t kFirstPayload = 0x0000000E;
constexpr uint32_t kSecondPayload = 0x000000FC;

// the recurrence bit by bit, apart from the model's shift register
struct Recurrence {
  std::vector<uint8_t> bits = std::vector<uint8_t>(31, 1);

  uint32_t word(size_t index) {
    size_t end = 31 + 32 * (index + 1);
    while (bits.size() < end) {
      size_t n = bits.size();
      bits.push_back(bits[n - (broken("recurrence_taps") ? 27 : 28)] ^ bits[n - 31]);
    }
    uint32_t value = 0;
    for (size_t k = end - 32; k < end; k++) value = value << 1 | bits[k];
    return value;
  }
};

static std::string format(const char *text, ...) __attribute__((format(printf, 1, 2)));
static std::string format(const char *text, ...) {
  char buffer[1024];
  va_list args;
  va_start(args, text);
  vsnprintf(buffer, sizeof buffer, text, args);
  va_end(args);
  return buffer;
}

// stimulus is built without the model's breaks

static int real_length(int field) { return field == 0 ? 64 : field > kMaxLength ? kMaxLength : field; }

static uint32_t within_length(int length, int index) {
  int bytes = length - 4 * index;
  if (bytes >= 4) return 0xFFFFFFFF;
  return bytes <= 0 ? 0 : (1u << (8 * bytes)) - 1;
}

struct Partner {
  Prbs31 prbs;
  int tag = 0;

  Partner(Bench &bench, int first_tag) : tag(first_tag) {
    prbs.reference = false;
    do prbs.state = uint32_t(bench.rng()) & 0x7FFFFFFF;
    while (prbs.state == 0);
  }

  std::vector<uint32_t> make(int destination, int length) {
    std::vector<uint32_t> words{make_header(destination, length, tag)};
    tag = (tag + 1) & 0xFF;
    for (int index = 0; index < packet_words(length) - 1; index++)
      words.push_back(prbs.next_word() & within_length(length, index));
    return words;
  }
};

static int pick(Bench &bench, int low, int high) { return low + int(bench.rng() % uint64_t(high - low + 1)); }

// flips one bit of payload word index, inside the length or beyond it
static void corrupt(Bench &bench, std::vector<uint32_t> &words, int index, bool inside) {
  int length = (words[0] >> 8) & 0xFFFF;
  uint32_t mask = within_length(length, index);
  if (!inside) mask = ~mask;
  if (mask == 0) {
    bench.fail("bench", "no byte %s the length in payload word %d", inside ? "inside" : "beyond", index);
    return;
  }
  int bit;
  do bit = int(bench.rng() % 32);
  while (!(mask >> bit & 1));
  words[index + 1] ^= 1u << bit;
}

static void expect_count(Bench &bench, const char *tag, const char *what, int64_t seen, int64_t expected) {
  if (seen != expected) bench.fail(tag, "%s: %lld seen, %lld expected", what, (long long)seen, (long long)expected);
}

static void wait_packets(Bench &bench, size_t count, int limit) {
  bench.run_until([&] { return bench.generated.size() >= count && !bench.generator_busy(); }, limit,
                  format("%zu generated packets", count).c_str());
}

// a header may still follow a turn-off, so idle is judged twice
static void wait_generator_stopped(Bench &bench) {
  bench.run_until([&] { return !bench.generator_busy(); }, 2000, "generator idle");
  bench.step(kControlWindow + 2);
  bench.run_until([&] { return !bench.generator_busy(); }, 2000, "generator idle");
}

static void wait_xin_idle(Bench &bench) {
  bench.run_until([&] { return !bench.xin_busy(); }, 20000, "streams finished");
  bench.step(kEventLatency + 2);
}

// generator

static std::string case_gen_basic(Bench &bench) {
  int64_t on = bench.now;
  bench.set_control(make_control(true, 2, 100, 0x5A, false, 0));
  wait_packets(bench, 6, 3000);
  bench.set_control(make_control(false, 2, 100, 0x5A, false, 0));
  bench.settle();
  if (bench.generated.size() < 6) return "too few packets";
  const GeneratedPacket &first = bench.generated[0];

  // every payload word against the recurrence, run on across the packets
  Recurrence recurrence;
  if (recurrence.word(0) != kFirstPayload || recurrence.word(1) != kSecondPayload)
    bench.fail("model", "the recurrence starts %08x %08x, the specification's first words are %08x %08x",
               recurrence.word(0), recurrence.word(1), kFirstPayload, kSecondPayload);
  size_t index = 0;
  for (const GeneratedPacket &packet : bench.generated) {
    for (size_t k = 1; k < packet.words.size(); k++, index++) {
      uint32_t expected = recurrence.word(index) & within_length(packet.length(), int(k) - 1);
      if (packet.words[k] != expected) {
        bench.fail("payload", "packet with tag %d, payload word %zu (word %zu since the start): expected %08x from "
                              "the recurrence, seen %08x",
                   packet.tag(), k - 1, index, expected, packet.words[k]);
        break;
      }
    }
  }
  return format("%zu packets of 100 bytes on vc 2, header %08x, first payload word %08x, start after %lld cycles",
                bench.generated.size(), first.words[0], first.words.size() > 1 ? first.words[1] : 0,
                (long long)(first.header_cycle - on));
}

static std::string case_gen_lengths(Bench &bench) {
  static const int fields[] = {0, 1, 2, 3, 4, 5, 7, 8, 63, 64, 65, 1000, 2043, 2044, 2045, 2047, 3, 0};
  bench.room_delay_min = 1;
  bench.room_delay_max = 6;
  std::string seen;
  for (size_t i = 0; i < sizeof fields / sizeof fields[0]; i++) {
    int destination = 0x20 + int(i);
    int length = real_length(fields[i]);
    bench.set_control(make_control(true, 4, fields[i], destination, false, 0));
    bool found = bench.run_until(
        [&] {
          return !bench.generated.empty() && (bench.generated.back().words[0] & 0xFF) == uint32_t(destination) &&
                 !bench.generator_busy();
        },
        6000, format("packet with length field %d", fields[i]).c_str());
    if (!found) break;
    int got = bench.generated.back().length();
    if (got != length) bench.fail("header", "length field %d gave length %d, expected %d", fields[i], got, length);
    seen += format("%s%d>%d", i ? " " : "", fields[i], got);
  }
  bench.set_control(make_control(false, 4, 0, 0, false, 0));
  bench.settle();
  return format("%zu packets, field>length %s", bench.generated.size(), seen.c_str());
}

static std::string case_gen_tag_wrap(Bench &bench) {
  bench.room_delay_min = 1;
  bench.room_delay_max = 3;
  bench.set_control(make_control(true, 7, 1, 0xC3, false, 0));
  wait_packets(bench, 300, 6000);
  bench.set_control(make_control(false, 7, 1, 0xC3, false, 0));
  bench.settle();
  if (bench.generated.size() < 300) return "too few packets";
  if (bench.generated[255].tag() != 255 || bench.generated[256].tag() != 0)
    bench.fail("header", "tags of packets 255 and 256 are %d and %d", bench.generated[255].tag(),
               bench.generated[256].tag());
  return format("%zu one-byte packets, tags 255 then %d", bench.generated.size(), bench.generated[256].tag());
}

static std::vector<uint32_t> random_words(Bench &bench, int count) {
  std::vector<uint32_t> words;
  for (int k = 0; k < count; k++) words.push_back(uint32_t(bench.rng()));
  return words;
}

static std::string case_gen_room_exact(Bench &bench) {
  const int vc = 3;
  bench.room_manual[vc] = true;
  bench.set_control(make_control(false, vc, 0, 9, false, 0));

  // 594 words written and 99 returned while the generator is off
  for (int k = 0; k < 5; k++) bench.send_xbar(vc, random_words(bench, 99));
  bench.run_until([&] { return bench.written[vc] == 495; }, 1000, "crossbar fill");
  bench.release_room(vc, 99);
  bench.run_until([&] { return bench.returned[vc] == 99; }, 100, "room return while off");
  bench.send_xbar(vc, random_words(bench, 99));
  bench.run_until([&] { return bench.written[vc] == 594; }, 200, "crossbar refill");
  bench.step(4);

  // exactly 17 words of room
  int64_t on = bench.now;
  bench.set_control(make_control(true, vc, 0, 9, false, 0));
  wait_packets(bench, 1, 300);
  int64_t first_start = bench.generated.empty() ? -1 : bench.generated[0].header_cycle - on;
  bench.step(200);
  expect_count(bench, "room", "packets with the buffer full", int64_t(bench.generated.size()), 1);

  bench.release_room(vc, 16);
  bench.step(200);
  expect_count(bench, "room", "packets with 16 words of room", int64_t(bench.generated.size()), 1);

  int64_t released = bench.now;
  bench.release_room(vc, 1);
  wait_packets(bench, 2, 300);
  int64_t second_start = bench.generated.size() > 1 ? bench.generated[1].header_cycle - released : -1;

  bench.release_all_room(vc);
  bench.room_manual[vc] = false;
  wait_packets(bench, 6, 2000);
  bench.set_control(make_control(false, vc, 0, 9, false, 0));
  bench.settle();
  return format("first packet %lld cycles after the start with exactly 17 words of room, second %lld cycles after "
                "the 17th word was released",
                (long long)first_start, (long long)second_start);
}

static std::string case_gen_room_other(Bench &bench) {
  const int vc = 5;
  bench.room_manual[vc] = true;
  bench.xbar_vcs = 0x07;
  bench.xbar_load = 0.05;
  bench.set_control(make_control(true, vc, 200, 0x77, false, 0));
  bench.step(3000);
  expect_count(bench, "room", "51-word packets into an unreturned buffer", int64_t(bench.generated.size()), 10);
  int64_t before = int64_t(bench.generated.size());

  // room comes back in pieces, and the generator keeps writing into it
  for (int piece = 0; piece < 100 && bench.held[vc] > 0; piece++) {
    bench.release_room(vc, pick(bench, 1, 60));
    bench.step(pick(bench, 10, 80));
  }
  bench.release_all_room(vc);
  bench.room_manual[vc] = false;
  bench.step(500);
  bench.set_control(make_control(false, vc, 200, 0x77, false, 0));
  bench.xbar_load = 0;
  bench.settle();
  return format("%lld packets before room came back, %zu in all, room returned on vcs 0 to 2 meanwhile",
                (long long)before, bench.generated.size());
}

static std::string case_gen_xbar_mix(Bench &bench) {
  const int vc = 6;
  static const double loads[] = {0.01, 0.05, 0.2, 1.0};
  bench.xbar_vcs = uint8_t(~(1u << vc));
  bench.room_delay_min = 1;
  bench.room_delay_max = 40;
  bench.set_control(make_control(true, vc, 65, 0x31, false, 0));
  for (int phase = 0; phase < 10; phase++) {
    bench.xbar_load = loads[phase % 4];
    bench.step(2000);
    // a new length while a packet is well under way
    bench.run_until([&] { return bench.generator_remaining() >= 4; }, 2000, "packet in progress");
    bench.set_control(make_control(true, vc, pick(bench, 0, 2047), pick(bench, 0, 255), false, 0));
  }
  bench.set_control(make_control(false, vc, 65, 0x31, false, 0));
  bench.xbar_load = 0;
  bench.settle();
  if (bench.generated.size() < 20)
    bench.fail("start", "only %zu generator packets in 20,000 cycles", bench.generated.size());
  return format("%zu generator packets, %lld generator words in %lld free slots, longest start wait %lld and stall "
                "%lld free cycles",
                bench.generated.size(), (long long)bench.generator_words, (long long)bench.free_slots,
                (long long)bench.longest_start, (long long)bench.longest_stall);
}

static std::string case_gen_xbar_full(Bench &bench) {
  const int vc = 4;
  bench.xbar_vcs = 0x0F;
  bench.xbar_min_words = 2;
  bench.xbar_max_words = 20;
  bench.room_delay_min = 1;
  bench.room_delay_max = 3;
  bench.set_control(make_control(true, vc, 2044, 0x05, false, 0));
  bench.run_until([&] { return bench.generator_words >= 20; }, 200, "20 generator words");

  // a packet in progress waits for free slots
  bench.xbar_load = 1.0;
  int64_t words_before = bench.generator_words, free_before = bench.free_slots;
  bench.step(3000);
  int64_t words_during = bench.generator_words - words_before;
  int64_t free_during = bench.free_slots - free_before;
  bench.xbar_load = 0;
  bench.set_control(make_control(true, vc, 64, 0x05, false, 0));
  wait_packets(bench, 3, 1000);

  // so does a start
  bench.set_control(make_control(false, vc, 64, 0x05, false, 0));
  wait_generator_stopped(bench);
  bench.xbar_load = 1.0;
  bench.step(50);
  size_t packets = bench.generated.size();
  words_before = bench.generator_words;
  free_before = bench.free_slots;
  bench.set_control(make_control(true, vc, 64, 0x05, false, 0));
  bench.step(1000);
  words_during += bench.generator_words - words_before;
  free_during += bench.free_slots - free_before;
  bench.xbar_load = 0;
  wait_packets(bench, packets + 5, 1000);
  bench.set_control(make_control(false, vc, 64, 0x05, false, 0));
  bench.settle();
  return format("crossbar word in every cycle it had room, once from the 20th word of a 512-word packet for 3,000 "
                "cycles and once from a start for 1,000: %lld generator words in %lld free slots, then %zu packets",
                (long long)words_during, (long long)free_during, bench.generated.size() - packets);
}

static std::string case_gen_off_mid(Bench &bench) {
  const int vc = 1;
  bench.room_delay_min = 1;
  bench.room_delay_max = 8;
  bench.set_control(make_control(true, vc, 2044, 0xE0, false, 0));
  bench.run_until([&] { return !bench.generated.empty() && bench.generated[0].words.size() >= 101; }, 500,
                  "100 payload words");
  bench.set_control(make_control(false, vc, 2044, 0xE0, false, 0));
  wait_generator_stopped(bench);
  bench.step(2000);
  expect_count(bench, "unexpected", "packets after the generator was turned off", int64_t(bench.generated.size()), 1);
  size_t first_words = bench.generated.empty() ? 0 : bench.generated[0].words.size();

  bench.set_control(make_control(true, vc, 8, 0xE1, false, 0));
  wait_packets(bench, 6, 1000);
  bench.set_control(make_control(false, vc, 8, 0xE1, false, 0));
  bench.settle();
  if (bench.generated.size() > 1 && bench.generated[1].tag() != 0)
    bench.fail("header", "tag %d after turning the generator on again", bench.generated[1].tag());
  return format("packet of %zu words completed after the turn-off, none for 2,000 cycles, restart with tag %d",
                first_words, bench.generated.size() > 1 ? bench.generated[1].tag() : -1);
}

static std::string case_gen_off_blocked(Bench &bench) {
  const int vc = 3;
  bench.room_delay_min = 1;
  bench.room_delay_max = 4;
  for (int k = 0; k < 6; k++) bench.send_xbar(k % 3, random_words(bench, 50));
  bench.step(20);
  bench.set_control(make_control(true, vc, 64, 0x3A, false, 0));
  bench.step(180);
  bench.set_control(make_control(false, vc, 64, 0x3A, false, 0));
  bench.run_until([&] { return !bench.xbar_busy(); }, 200, "end of the crossbar words");
  bench.step(1000);
  expect_count(bench, "unexpected", "packets from a generator that never had a free slot while on",
               int64_t(bench.generated.size()), 0);
  bench.settle();
  return format("on for 180 cycles with a crossbar word in every cycle, then off: %zu packets",
                bench.generated.size());
}

static std::string case_gen_off_waiting(Bench &bench) {
  const int vc = 1;
  bench.room_manual[vc] = true;
  bench.set_control(make_control(true, vc, 2045, 0x01, false, 0));
  wait_packets(bench, 1, 1000);
  bench.step(100);
  bench.set_control(make_control(false, vc, 2045, 0x01, false, 0));
  bench.step(10);
  bench.release_all_room(vc);
  bench.room_manual[vc] = false;
  bench.step(2000);
  expect_count(bench, "unexpected", "packets after turning off while waiting for room", int64_t(bench.generated.size()),
               1);
  bench.set_control(make_control(true, vc, 16, 0x02, false, 0));
  wait_packets(bench, 3, 1000);
  bench.set_control(make_control(false, vc, 16, 0x02, false, 0));
  bench.settle();
  return format("%zu packets, the one after the restart with tag %d", bench.generated.size(),
                bench.generated.size() > 1 ? bench.generated[1].tag() : -1);
}

static std::string case_gen_vc_restart(Bench &bench) {
  bench.set_control(make_control(true, 0, 40, 0x10, false, 0));
  wait_packets(bench, 3, 1000);
  bench.set_control(make_control(false, 0, 40, 0x10, false, 0));
  bench.settle();
  bench.step(100);
  size_t before = bench.generated.size();
  bench.set_control(make_control(true, 7, 40, 0x11, false, 0));
  wait_packets(bench, before + 3, 1000);
  bench.set_control(make_control(false, 7, 40, 0x11, false, 0));
  bench.settle();
  for (size_t k = before; k < bench.generated.size(); k++) {
    if (bench.generated[k].vc != 7) bench.fail("vc", "packet %zu on vc %d after the change to vc 7", k, bench.generated[k].vc);
    if (bench.generated[k].tag() != int(k - before))
      bench.fail("header", "packet %zu has tag %d after the restart", k, bench.generated[k].tag());
  }
  return format("%zu packets on vc 0, then %zu on vc 7 from tag 0", before, bench.generated.size() - before);
}

static std::string case_gen_vc_live(Bench &bench) {
  bench.room_delay_min = 1;
  bench.room_delay_max = 10;
  bench.set_control(make_control(true, 2, 300, 0x42, false, 0));
  bench.run_until([&] { return bench.generated.size() == 2 && bench.generator_remaining() > 20; }, 2000,
                  "second packet in progress");
  size_t switched = bench.generated.size();
  bench.set_control(make_control(true, 4, 300, 0x42, false, 0));
  bench.run_until(
      [&] {
        int count = 0;
        for (const GeneratedPacket &packet : bench.generated) count += packet.vc == 4;
        return count >= 3 && !bench.generator_busy();
      },
      3000, "three packets on vc 4");
  bench.set_control(make_control(false, 4, 300, 0x42, false, 0));
  bench.settle();
  std::string vcs;
  for (const GeneratedPacket &packet : bench.generated) vcs += format("%s%d", vcs.empty() ? "" : " ", packet.vc);
  if (bench.generated.size() >= switched + 2 && bench.generated.back().vc != 4)
    bench.fail("vc", "packets still go to vc %d after the change to vc 4", bench.generated.back().vc);
  return format("vc changed during packet %zu with the generator on, vcs by packet: %s, tags run on to %d", switched,
                vcs.c_str(), bench.generated.empty() ? -1 : bench.generated.back().tag());
}

// checker

static void stream_garbage(Bench &bench, int vc, int gap) {
  int length = pick(bench, 1, 300);
  std::vector<uint32_t> words{make_header(pick(bench, 0, 255), length, pick(bench, 0, 255))};
  for (int k = 1; k < packet_words(length); k++) words.push_back(uint32_t(bench.rng()));
  bench.stream(vc, words, gap);
}

static std::string case_chk_basic(Bench &bench) {
  const int vc = 4;
  bench.xbar_vcs = 0xFF;
  bench.xbar_load = 0.3;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 200);
  for (int k = 0; k < 40; k++) {
    int length = k % 13 == 5 ? kMaxLength : pick(bench, 4, 600);
    bench.stream(vc, partner.make(pick(bench, 0, 255), length), pick(bench, 0, 3));
  }
  wait_xin_idle(bench);
  bench.xbar_load = 0;
  bench.settle();
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), 40);
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 0);
  return format("40 packets from tag 200 through 255 to %d, %lld packet and %lld error strobes", (partner.tag + 255) & 255,
                (long long)bench.packets_track.seen(), (long long)bench.errors_track.seen());
}

static std::string case_chk_first(Bench &bench) {
  const int vc = 1;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 77);
  std::vector<uint32_t> first = partner.make(0x12, 64);
  corrupt(bench, first, 2, true);
  bench.stream(vc, first, 0);
  for (int k = 0; k < 5; k++) bench.stream(vc, partner.make(0x12, pick(bench, 4, 200)), pick(bench, 0, 3));
  wait_xin_idle(bench);
  expect_count(bench, "errors", "errors after a first packet with payload word 2 corrupted", bench.errors_track.seen(),
               1);

  // off, traffic on its vc, on again at another point of the sequence
  bench.set_control(make_control(false, 0, 0, 0, false, vc));
  stream_garbage(bench, vc, 4);
  stream_garbage(bench, vc, 0);
  wait_xin_idle(bench);
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner later(bench, 3);
  for (int k = 0; k < 4; k++) bench.stream(vc, later.make(0x13, pick(bench, 4, 200)), pick(bench, 0, 3));
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 1);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), 10);
  return format("first packet tag 77 with a bad third word: %lld error, re-enable at tag 3 without error, %lld packets",
                (long long)bench.errors_track.seen(), (long long)bench.packets_track.seen());
}

static std::string case_chk_corrupt(Bench &bench) {
  const int vc = 0;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 0);
  for (int k = 0; k < 3; k++) bench.stream(vc, partner.make(1, 100), 1);

  std::vector<uint32_t> words = partner.make(1, 100);
  corrupt(bench, words, 7, true);
  bench.stream(vc, words, 0);
  words = partner.make(1, 100);
  corrupt(bench, words, 0, true);
  corrupt(bench, words, 24, true);
  bench.stream(vc, words, 2);
  words = partner.make(1, 7);
  corrupt(bench, words, 1, true);
  bench.stream(vc, words, 0);
  words = partner.make(1, 7);
  corrupt(bench, words, 1, false);
  bench.stream(vc, words, 0);
  words = partner.make(1, 40);
  for (int k = 0; k < 10; k++) corrupt(bench, words, k, true);
  bench.stream(vc, words, 1);
  words = partner.make(1, 40);
  words[0] ^= 0xA5;
  bench.stream(vc, words, 0);
  for (int k = 0; k < 3; k++) bench.stream(vc, partner.make(1, 100), 0);
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 14);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), 12);
  return format("one, two, one in the last word, none beyond the length, ten, none for the destination: %lld errors",
                (long long)bench.errors_track.seen());
}

static std::string case_chk_gap(Bench &bench) {
  const int vc = 7;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 10);
  std::vector<uint32_t> eighteen;
  for (int tag = 10; tag <= 19; tag++) {
    std::vector<uint32_t> words = partner.make(0x40, pick(bench, 4, 120));
    if (tag == 12 || tag == 15 || tag == 16) continue;
    bench.stream(vc, words, pick(bench, 0, 2));
    if (tag == 18) bench.stream(vc, words, 0);
  }
  Partner earlier(bench, 5);
  for (int k = 0; k < 3; k++) bench.stream(vc, earlier.make(0x40, pick(bench, 4, 120)), 1);
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 4);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), 11);
  return format("one missing, two missing, a repeat and a step back: %lld errors, then in sequence",
                (long long)bench.errors_track.seen());
}

static std::string case_chk_short(Bench &bench) {
  const int vc = 2;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 0x40);
  bench.stream(vc, partner.make(2, 64), 0);
  for (int length : {1, 2, 3, 1, 2, 3, 4, 5}) bench.stream(vc, partner.make(2, length), pick(bench, 0, 2));
  std::vector<uint32_t> words = partner.make(2, 3);
  words[1] ^= 0x00010000;
  bench.stream(vc, words, 0);
  words = partner.make(2, 3);
  words[1] ^= 0x80000000;
  bench.stream(vc, words, 0);
  words = partner.make(2, 1);
  words[1] ^= 0x00000100;
  bench.stream(vc, words, 0);
  words = partner.make(2, 2);
  words[1] ^= 0x00000200;
  bench.stream(vc, words, 0);
  bench.stream(vc, partner.make(2, 3), 0);

  // resynchronised by a short packet, then by a long one
  partner.tag += 5;
  bench.stream(vc, partner.make(2, 2), 1);
  partner.tag += 5;
  bench.stream(vc, partner.make(2, 80), 1);
  for (int length : {3, 1, 9}) bench.stream(vc, partner.make(2, length), 0);
  wait_xin_idle(bench);
  bench.step(20);

  // A short first packet after enabling sets the tag only. The next one in
  // order with a whole first word loads the sequence, and bit 31 of that word
  // is neither loaded nor compared.
  bench.set_control(make_control(false, 0, 0, 0, false, vc));
  bench.step(10);
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner fresh(bench, 40);
  bench.stream(vc, fresh.make(3, 2), 0);
  bench.stream(vc, fresh.make(3, 3), 0);
  words = fresh.make(3, 64);
  words[1] ^= 0x80000000;
  bench.stream(vc, words, 0);
  bench.stream(vc, fresh.make(3, 64), 0);
  words = fresh.make(3, 64);
  corrupt(bench, words, 5, true);
  bench.stream(vc, words, 0);
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 5);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), 24);
  return format("1 to 5 byte packets, errors inside the length only, two tag gaps, a short first packet and a late "
                "load: %lld errors, %lld packets",
                (long long)bench.errors_track.seen(), (long long)bench.packets_track.seen());
}

static std::string case_chk_padding(Bench &bench) {
  const int vc = 5;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 0x90);
  bench.stream(vc, partner.make(0, 64), 0);
  int count = 1;
  for (int length : {5, 6, 7, 9, 10, 11, 2043, 1, 2, 3, 13, 14, 15}) {
    std::vector<uint32_t> words = partner.make(0, length);
    words.back() |= ~within_length(length, packet_words(length) - 2) & uint32_t(bench.rng() | 0x80808080u);
    bench.stream(vc, words, pick(bench, 0, 2));
    count++;
  }
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 0);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), count);
  return format("%d packets with nonzero bytes past the length, %lld errors", count,
                (long long)bench.errors_track.seen());
}

static std::string case_chk_ignore(Bench &bench) {
  const int vc = 3;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 0x33);
  Partner other(bench, 0x10);
  int watched = 0;
  for (int k = 0; k < 80; k++) {
    int target = bench.rng() % 2 ? vc : int(bench.rng() % kVcs);
    if (target == vc) {
      bench.stream(vc, partner.make(9, pick(bench, 4, 150)), pick(bench, 0, 2));
      watched++;
    } else if (k % 3 == 0) {
      bench.stream(target, other.make(9, pick(bench, 1, 150)), pick(bench, 0, 2));
    } else {
      stream_garbage(bench, target, pick(bench, 0, 2));
    }
  }
  wait_xin_idle(bench);
  int64_t while_on = bench.packets_track.seen();
  bench.set_control(make_control(false, 0, 0, 0, false, vc));
  for (int k = 0; k < 5; k++) stream_garbage(bench, vc, 0);
  wait_xin_idle(bench);
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner again(bench, 0xF0);
  for (int k = 0; k < 3; k++) bench.stream(vc, again.make(9, pick(bench, 4, 150)), 0);
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "packets", "ev_selftest_packet while on", while_on, watched);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), watched + 3);
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 0);
  return format("%d packets on vc 3 among 80 on all vcs, garbage while off, %lld errors", watched,
                (long long)bench.errors_track.seen());
}

// Every packet is granted with the last word of the one before it, so its
// header follows that word in the next cycle.
static std::string case_chk_back_to_back(Bench &bench) {
  const int vc = 5;
  static const int lengths[] = {1, 2, 3, 4, 5, 7, 8, 9, 63, 64, 65, 100, 2044};
  auto length = [&] { return lengths[bench.rng() % (sizeof lengths / sizeof lengths[0])]; };
  auto other_vc = [&] { return (vc + 1 + int(bench.rng() % (kVcs - 1))) % kVcs; };
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 0xF0);
  Partner other(bench, 0x20);
  int checked = 0, streams = 0;
  auto send = [&](int target, const std::vector<uint32_t> &words) {
    bench.stream(target, words, 0);
    streams++;
    if (target == vc) checked++;
  };

  // the checked vc after itself
  for (int k = 0; k < 24; k++) send(vc, partner.make(0x31, length()));

  // after and before other vcs, one of them carrying the next checked packet
  for (int k = 0; k < 32; k++) {
    int size = length();
    switch (k % 4) {
      case 0:
        stream_garbage(bench, other_vc(), 0);
        streams++;
        send(vc, partner.make(0x31, size));
        break;
      case 1: {
        Partner copy = partner;
        send(other_vc(), copy.make(0x31, size));
        send(vc, partner.make(0x31, size));
        break;
      }
      case 2:
        send(vc, partner.make(0x31, size));
        send(other_vc(), other.make(0x32, length()));
        stream_garbage(bench, other_vc(), 0);
        streams++;
        break;
      default:
        send(vc, partner.make(0x31, size));
        break;
    }
  }

  // planted errors: a last word before another vc, a first payload word
  // after another vc and after the checked vc, a tag gap, and the only word
  // of a one-byte packet
  std::vector<uint32_t> words = partner.make(0x31, 100);
  corrupt(bench, words, 24, true);
  send(vc, words);
  stream_garbage(bench, other_vc(), 0);
  streams++;
  words = partner.make(0x31, 64);
  corrupt(bench, words, 0, true);
  send(vc, words);
  send(vc, partner.make(0x31, 9));
  words = partner.make(0x31, 65);
  corrupt(bench, words, 0, true);
  send(vc, words);
  partner.tag++;
  send(vc, partner.make(0x31, 64));
  words = partner.make(0x31, 1);
  corrupt(bench, words, 0, true);
  send(vc, words);
  for (int k = 0; k < 4; k++) {
    send(vc, partner.make(0x31, length()));
    send(other_vc(), other.make(0x32, length()));
  }
  send(vc, partner.make(0x31, 8));

  wait_xin_idle(bench);
  bench.settle();
  int64_t follows = 0;
  for (auto &row : bench.follow_grants)
    for (int64_t count : row) follows += count;
  expect_count(bench, "b2b", "grants in the cycle of a last word", follows, streams - 1);
  if (!bench.follow_grants[1][1] || !bench.follow_grants[0][1] || !bench.follow_grants[1][0])
    bench.fail("b2b", "checked after checked %lld, checked after other %lld, other after checked %lld",
               (long long)bench.follow_grants[1][1], (long long)bench.follow_grants[0][1],
               (long long)bench.follow_grants[1][0]);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), checked);
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 5);
  return format("%d packets of 1 to 2,044 bytes, %d on vc %d, each granted with the last word before it (%lld checked "
                "after checked, %lld checked after other, %lld other after checked); %lld packet strobes, %lld error "
                "strobes for 5 planted errors",
                streams, checked, vc, (long long)bench.follow_grants[1][1], (long long)bench.follow_grants[0][1],
                (long long)bench.follow_grants[1][0], (long long)bench.packets_track.seen(),
                (long long)bench.errors_track.seen());
}

// generator into checker

static std::string case_loopback(Bench &bench) {
  const int generator_vc = 5, checker_vc = 2;
  bench.xbar_vcs = 0x0B;
  bench.xbar_load = 0.3;
  bench.set_control(make_control(true, generator_vc, 37, 0x66, true, checker_vc));
  size_t looped = 0;
  bool lengthened = false;
  while (looped < 60 && bench.now < 60000) {
    bench.step();
    while (looped < bench.generated.size() && bench.generated[looped].end_cycle >= 0) {
      bench.stream(checker_vc, bench.generated[looped].words, pick(bench, 0, 3));
      looped++;
    }
    if (looped >= 30 && !lengthened && bench.generator_remaining() >= 4) {
      bench.set_control(make_control(true, generator_vc, 0, 0x66, true, checker_vc));
      lengthened = true;
    }
  }
  bench.set_control(make_control(false, generator_vc, 0, 0x66, true, checker_vc));
  bench.xbar_load = 0;
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), int64_t(looped));
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 0);
  return format("%zu generated packets streamed back on vc 2: %lld checked, %lld errors", looped,
                (long long)bench.packets_track.seen(), (long long)bench.errors_track.seen());
}

// reset

static std::string case_reset_gen(Bench &bench) {
  const int vc = 1, checker_vc = 6;
  bench.xbar_vcs = 0x05;
  bench.xbar_load = 0.05;
  bench.set_control(make_control(true, vc, 2044, 0x44, true, checker_vc));
  Partner partner(bench, 0x20);
  bench.stream(checker_vc, partner.make(1, 400), 0);
  bench.run_until([&] { return !bench.generated.empty() && bench.generated[0].words.size() >= 50; }, 2000,
                  "50 generator words");

  // words offered during reset must not be taken
  bench.xbar_load = 0;
  bench.set_reset(true);
  bench.send_xbar(0, random_words(bench, 3));
  bench.step(3);
  bench.set_reset(false);

  // first cycle after reset
  int64_t released = bench.now;
  bench.send_xbar(2, random_words(bench, 2));
  bench.stream(checker_vc, partner.make(1, 40), 0);
  bench.stream(checker_vc, partner.make(1, 40), 0);
  int64_t written_before = bench.written[2];
  bench.step(2);
  expect_count(bench, "passthrough", "crossbar words taken in the first cycles after reset", bench.written[2] - written_before,
               1);
  wait_packets(bench, 2, 1500);
  bench.set_control(make_control(false, vc, 2044, 0x44, true, checker_vc));
  wait_xin_idle(bench);
  bench.settle();
  if (bench.generated.size() > 1) {
    const GeneratedPacket &packet = bench.generated[1];
    if (packet.tag() != 0 || packet.words.size() < 2 || packet.words[1] != kFirstPayload)
      bench.fail("header", "packet after reset has tag %d and first payload word %08x", packet.tag(),
                 packet.words.size() > 1 ? packet.words[1] : 0);
  }
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 0);
  return format("reset after %zu generator words, restart %lld cycles after release with tag %d, checker resynchronised",
                bench.generated.empty() ? 0 : bench.generated[0].words.size(),
                bench.generated.size() > 1 ? (long long)(bench.generated[1].header_cycle - released) : -1LL,
                bench.generated.size() > 1 ? bench.generated[1].tag() : -1);
}

static std::string case_reset_check(Bench &bench) {
  const int vc = 6;
  bench.set_control(make_control(false, 0, 0, 0, true, vc));
  Partner partner(bench, 0x70);
  for (int k = 0; k < 3; k++) bench.stream(vc, partner.make(4, 60), 0);
  std::vector<uint32_t> words = partner.make(4, 400);
  bench.stream(vc, words, 0);
  bench.run_until([&] { return bench.packets_track.seen() == 3; }, 500, "three packets checked");
  bench.step(20);
  int64_t packets_before = bench.packets_track.seen();
  bench.set_reset(true);
  bench.step(2);
  bench.set_reset(false);
  partner.tag = 0x01;
  for (int k = 0; k < 4; k++) bench.stream(vc, partner.make(4, pick(bench, 4, 100)), 0);
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 0);
  expect_count(bench, "packets", "ev_selftest_packet after reset", bench.packets_track.seen() - packets_before, 4);
  return format("reset in the fourth packet, grant in the first cycle after it, %lld errors",
                (long long)bench.errors_track.seen());
}

// everything at once

static std::string case_mix(Bench &bench) {
  const int checker_vc = 2;
  int generator_vc = 6;
  int field = 65, destination = 0x50;
  bool generator_on = true;
  int64_t off_since = 0;
  bench.xbar_vcs = 0x3F;
  auto apply = [&] {
    bench.set_control(make_control(generator_on, generator_vc, field, destination, true, checker_vc));
  };
  apply();
  Partner partner(bench, int(bench.rng() & 255));
  int resets = 0;
  for (int phase = 0; phase < 40; phase++) {
    static const double loads[] = {0, 0.02, 0.05, 0.2, 1.0};
    bench.xbar_load = loads[bench.rng() % 5];
    bench.room_delay_min = pick(bench, 1, 10);
    bench.room_delay_max = bench.room_delay_min + pick(bench, 0, 60);

    // checker traffic with drops and corruption
    for (int k = 0; k < 8; k++) {
      int vc = bench.rng() % 3 == 0 ? int(bench.rng() % kVcs) : checker_vc;
      if (vc != checker_vc) {
        stream_garbage(bench, vc, pick(bench, 0, 3));
        continue;
      }
      // the first payload word of a resynchronising packet is never corrupted, because it loads the sequence
      std::vector<uint32_t> words = partner.make(pick(bench, 0, 255), pick(bench, 8, 300));
      int choice = int(bench.rng() % 10);
      if (choice == 0) continue;
      if (choice == 1) corrupt(bench, words, pick(bench, 1, int(words.size()) - 2), true);
      bench.stream(vc, words, pick(bench, 0, 3));
    }

    switch (bench.rng() % 6) {
      case 0:
        if (generator_on && bench.generator_remaining() >= 4) {
          field = pick(bench, 0, 2047);
          destination = pick(bench, 0, 255);
          apply();
        }
        break;
      case 1:
        if (generator_on && (bench.generator_remaining() >= 4 || !bench.generator_busy())) {
          generator_on = false;
          off_since = bench.now;
          apply();
        }
        break;
      case 2:
        if (!generator_on && !bench.generator_busy() && bench.now - off_since > 20 && bench.occupancy(6) == 0 &&
            bench.occupancy(7) == 0) {
          generator_on = true;
          generator_vc = 6 + int(bench.rng() % 2);
          apply();
        }
        break;
      case 3:
        if (phase > 10 && resets < 2) {
          bench.set_reset(true);
          bench.step(pick(bench, 1, 5));
          bench.set_reset(false);
          resets++;
        }
        break;
      case 4:
        bench.room_manual[generator_vc] = true;
        bench.step(pick(bench, 100, 800));
        bench.release_all_room(generator_vc);
        bench.room_manual[generator_vc] = false;
        break;
      default:
        break;
    }
    bench.step(pick(bench, 500, 1500));
  }
  generator_on = false;
  apply();
  bench.xbar_load = 0;
  wait_xin_idle(bench);
  bench.settle(40000);
  if (bench.generated.size() < 20) bench.fail("start", "only %zu generator packets", bench.generated.size());
  if (bench.packets_track.seen() < 100)
    bench.fail("packets", "only %lld packets checked", (long long)bench.packets_track.seen());
  return format("%lld cycles, %zu generator packets, %lld checked packets, %lld error strobes, %d resets",
                (long long)bench.now, bench.generated.size(), (long long)bench.packets_track.seen(),
                (long long)bench.errors_track.seen(), resets);
}

// checker moved between VCs while on

static std::string case_chk_move(Bench &bench) {
  bench.set_control(make_control(false, 0, 0, 0, true, 1));
  Partner first(bench, 10);
  Partner second(bench, 200);
  int watched = 0;
  for (int k = 0; k < 4; k++, watched++) bench.stream(1, first.make(0x21, pick(bench, 4, 120)), pick(bench, 0, 2));
  wait_xin_idle(bench);

  // to vc 6, with vc 1 still running and unwatched
  bench.set_control(make_control(false, 0, 0, 0, true, 6));
  for (int k = 0; k < 6; k++) {
    if (k % 2) bench.stream(1, first.make(0x21, pick(bench, 4, 120)), 0);
    std::vector<uint32_t> words = second.make(0x22, pick(bench, 40, 120));
    if (k == 3) corrupt(bench, words, 4, true);
    bench.stream(6, words, pick(bench, 0, 2));
    watched++;
  }
  wait_xin_idle(bench);

  // back to vc 1, where the tags ran on meanwhile
  bench.set_control(make_control(false, 0, 0, 0, true, 1));
  for (int k = 0; k < 4; k++, watched++) bench.stream(1, first.make(0x21, pick(bench, 4, 120)), pick(bench, 0, 2));
  wait_xin_idle(bench);
  bench.settle();
  expect_count(bench, "errors", "ev_selftest_error", bench.errors_track.seen(), 1);
  expect_count(bench, "packets", "ev_selftest_packet", bench.packets_track.seen(), watched);
  return format("moved from vc 1 to vc 6 and back while on: %lld packets checked, %lld error for the one bad word",
                (long long)bench.packets_track.seen(), (long long)bench.errors_track.seen());
}

// generator_busy

static std::string case_gen_busy(Bench &bench) {
  const int vc = 2;
  bench.xbar_vcs = 0x31;
  bench.xbar_load = 0.03;
  bench.room_delay_min = 1;
  bench.room_delay_max = 20;

  // turned off in the middle of a long packet, with crossbar words in between
  int longest = broken("short_only") ? 1 : 2044;
  bench.set_control(make_control(true, vc, longest, 0x12, false, 0));
  bench.run_until([&] { return bench.generated.size() == 2 && bench.generator_remaining() > 200; }, 4000,
                  "second long packet under way");
  bench.set_control(make_control(false, vc, longest, 0x12, false, 0));
  wait_generator_stopped(bench);
  bench.run_until([&] { return bench.room_settled(); }, 2000, "room back");
  bench.step(3);
  int64_t busy_before = bench.busy_seen;
  bench.step(500);
  expect_count(bench, "busy", "generator_busy cycles once every word's room was back", bench.busy_seen - busy_before,
               0);

  // on with the room held, so the buffer fills and the next packet waits,
  // then off, and the room comes back in pieces
  bench.room_manual[vc] = true;
  bench.set_control(make_control(true, vc, longest, 0x13, false, 0));
  bench.run_until([&] { return bench.occupancy(vc) > kBufferWords - 4 * longest / 4 - 2; }, 4000, "buffer full");
  bench.step(300);
  bench.set_control(make_control(false, vc, longest, 0x13, false, 0));
  wait_generator_stopped(bench);
  size_t stopped = bench.generated.size();
  int64_t held = bench.held[vc];
  for (int piece = 0; piece < 200 && bench.held[vc] > 0; piece++) {
    bench.release_room(vc, pick(bench, 1, 60));
    bench.step(pick(bench, 5, 40));
  }
  bench.release_all_room(vc);
  bench.room_manual[vc] = false;
  bench.run_until([&] { return bench.room_settled(); }, 2000, "room back");
  bench.step(500);
  expect_count(bench, "unexpected", "packets after the turn-off", int64_t(bench.generated.size()), int64_t(stopped));

  // two-word packets back to back
  bench.xbar_load = 0;
  size_t before = bench.generated.size();
  bench.set_control(make_control(true, vc, 1, 0x14, false, 0));
  wait_packets(bench, before + 40, 2000);
  bench.set_control(make_control(false, vc, 1, 0x14, false, 0));
  wait_generator_stopped(bench);

  // reset in the middle of a packet, with room owed
  bench.xbar_load = 0.03;
  bench.set_control(make_control(true, vc, broken("short_only") ? 1 : 800, 0x15, false, 0));
  bench.run_until([&] { return bench.generator_remaining() > 100; }, 2000, "packet under way");
  bench.set_reset(true);
  bench.step(3);
  bench.set_reset(false);
  bench.run_until([&] { return bench.generator_remaining() > 100; }, 2000, "packet under way after the reset");
  bench.set_control(make_control(false, vc, 800, 0x15, false, 0));
  bench.xbar_load = 0;
  bench.settle();
  if (bench.busy_packet_longest < 500 || bench.busy_room_longest < 250)
    bench.fail("coverage", "generator_busy was required for at most %lld cycles in a row within a packet and %lld "
                           "outside one",
               (long long)bench.busy_packet_longest, (long long)bench.busy_room_longest);
  return format("%zu packets, generator_busy required in %lld cycles (%lld in a row within a packet, %lld outside one "
                "while %lld words of room were held) and seen in %lld",
                bench.generated.size(), (long long)bench.busy_required, (long long)bench.busy_packet_longest,
                (long long)bench.busy_room_longest, (long long)held, (long long)bench.busy_seen);
}

// room towards the crossbar

// Crossbar words written while the generator was off are still in the
// buffer when the generator fills it behind them. Their room comes back
// first but pays off the generator's words, so the crossbar sees its room
// late, and exactly in total.
static std::string case_room_mixed(Bench &bench) {
  const int vc = 5;
  bench.room_manual[vc] = true;
  bench.xbar_vcs = 0x04;
  bench.xbar_load = 0.2;
  bench.send_xbar(vc, random_words(bench, 40));
  bench.send_xbar(vc, random_words(bench, 40));
  bench.run_until([&] { return bench.crossbar_written[vc] == 80; }, 2000, "80 crossbar words on vc 5");
  bench.step(20);

  bench.set_control(make_control(true, vc, 100, 0x21, false, 0));
  if (broken("xbar_on_generator")) bench.send_xbar(vc, random_words(bench, 4));
  wait_packets(bench, 3, 2000);
  bench.set_control(make_control(false, vc, 100, 0x21, false, 0));
  wait_generator_stopped(bench);
  int64_t generator_words = bench.generator_written[vc];
  if (generator_words < 78 || generator_words % 26 != 0)
    bench.fail("bench", "%lld generator words on vc 5, expected whole 26-word packets", (long long)generator_words);

  // returned in three pieces: all kept, part kept, all passed
  std::string seen;
  const int pieces[] = {int(generator_words) - 48, 60, 68};
  const int expected_passes[] = {0, 12, 68};
  for (int k = 0; k < 3; k++) {
    size_t logged = bench.pass_log[vc].size();
    bench.release_room(vc, pieces[k]);
    bench.step(20);
    int passed = 0, strobes = 0;
    for (size_t i = logged; i < bench.pass_log[vc].size(); i++, strobes++) passed += bench.pass_log[vc][i].second;
    if (passed != expected_passes[k] || strobes > 1)
      bench.fail("roompass", "return of %d words: %d passed to the crossbar in %d strobes, expected %d", pieces[k],
                 passed, strobes, expected_passes[k]);
    seen += format("%s%d>%d", k ? " " : "", pieces[k], passed);
  }
  expect_count(bench, "roomsum", "room passed on vc 5", bench.passed[vc], 80);
  bench.step(4);
  expect_count(bench, "busy", "generator_busy with every word's room back", bench.busy_expected, 0);

  // the generator on the VC again, room coming back on its own
  bench.room_manual[vc] = false;
  size_t logged = bench.pass_log[vc].size();
  size_t packets = bench.generated.size();
  bench.set_control(make_control(true, vc, 300, 0x22, false, 0));
  wait_packets(bench, packets + 8, 4000);
  bench.set_control(make_control(false, vc, 300, 0x22, false, 0));
  bench.settle();
  expect_count(bench, "roompass", "strobes to the crossbar for generator room on vc 5",
               int64_t(bench.pass_log[vc].size() - logged), 0);
  return format("80 crossbar words then %lld generator words on vc 5, returned as %s, then %lld generator words kept "
                "whole",
                (long long)generator_words, seen.c_str(), (long long)(bench.generator_written[vc] - generator_words));
}

static std::string case_room_pass(Bench &bench) {
  static const double loads[] = {0.01, 0.05, 0.2, 0.5, 1.0};
  int generator_vc = 0;
  bool generator_on = false;
  int64_t off_since = -1000;
  int starts = 0, holds = 0;
  uint8_t preferred = 0xFF;

  auto run = [&](int cycles) {
    for (int k = 0; k < cycles; k++) {
      // no crossbar word on the generator's VC while it is on or busy, nor on
      // a VC that still holds generator words
      uint8_t excluded = 0;
      if (generator_on || bench.busy_expected || bench.now - off_since <= kControlWindow + 2)
        excluded |= uint8_t(1u << generator_vc);
      if (bench.generator_busy()) excluded |= uint8_t(1u << bench.generator_vc());
      for (int vc = 0; vc < kVcs; vc++)
        if (bench.owed(vc) > 0) excluded |= uint8_t(1u << vc);
      bench.xbar_vcs = uint8_t(preferred & ~excluded);
      if (broken("no_crossbar")) bench.xbar_vcs = 0;

      // held room comes back in pieces
      for (int vc = 0; vc < kVcs; vc++) {
        if (!bench.room_manual[vc] || bench.rng() % 64 != 0) continue;
        bench.release_room(vc, pick(bench, 1, 200));
        if (bench.rng() % 24 == 0) {
          bench.release_all_room(vc);
          bench.room_manual[vc] = false;
        }
      }
      bench.step();
    }
  };

  // The crossbar writes on a VC, often with its room held back, then the
  // generator takes the VC and writes behind those words, and the room comes
  // back in pieces that straddle the two.
  for (int episode = 0; episode < 24; episode++) {
    bench.room_delay_min = pick(bench, 1, 20);
    bench.room_delay_max = bench.room_delay_min + pick(bench, 0, 200);
    int vc;
    do vc = int(bench.rng() % kVcs);
    while (bench.xbar_busy_on(vc));
    if (bench.rng() % 4 != 0) {
      bench.room_manual[vc] = true;
      holds++;
    }
    int other = int(bench.rng() % kVcs);
    if (other != vc && bench.rng() % 3 == 0) {
      bench.room_manual[other] = true;
      holds++;
    }
    int turns = pick(bench, 1, 4);
    for (int turn = 0; turn < turns; turn++) {
      bench.xbar_load = loads[2 + bench.rng() % 3];
      bench.xbar_max_words = pick(bench, 2, 64);
      preferred = bench.rng() % 4 ? uint8_t(1u << vc | 1u << (bench.rng() % kVcs)) : 0xFF;
      run(pick(bench, 300, 1500));

      preferred = 0xFF;
      bench.xbar_load = 0;
      bench.run_until([&] { return !bench.generator_busy() && !bench.xbar_busy_on(vc); }, 20000, "generator idle");
      bench.xbar_max_words = pick(bench, 2, 300);
      bench.xbar_load = loads[bench.rng() % 5];
      generator_vc = vc;
      generator_on = true;
      starts++;
      int field = pick(bench, 0, 2047);
      bench.set_control(make_control(true, vc, field, 0x70 + episode, false, 0));
      run(pick(bench, 200, 1200));
      if (bench.rng() % 2) {
        field = pick(bench, 0, 2047);
        bench.set_control(make_control(true, vc, field, 0x70 + episode, false, 0));
        run(pick(bench, 200, 1200));
      }
      generator_on = false;
      off_since = bench.now;
      bench.set_control(make_control(false, vc, field, 0x70 + episode, false, 0));
      run(pick(bench, 100, 1000));
    }
  }
  bench.xbar_load = 0;
  bench.settle(40000);
  if (bench.split_returns < 10 || bench.mixed_writes < 200 || bench.absorbed_returns < 100 ||
      bench.passed_returns < 100)
    bench.fail("coverage", "%lld returns split, %lld kept whole, %lld passed whole, %lld generator words behind "
                           "crossbar words",
               (long long)bench.split_returns, (long long)bench.absorbed_returns, (long long)bench.passed_returns,
               (long long)bench.mixed_writes);
  int64_t generator = 0, crossbar = 0;
  for (int vc = 0; vc < kVcs; vc++) {
    generator += bench.generator_written[vc];
    crossbar += bench.crossbar_written[vc];
  }
  return format("%lld cycles, %d generator runs, %d holds, %lld generator and %lld crossbar words, returns: %lld "
                "split, %lld kept whole, %lld passed whole, %lld generator words behind crossbar words",
                (long long)bench.now, starts, holds, (long long)generator, (long long)crossbar,
                (long long)bench.split_returns, (long long)bench.absorbed_returns, (long long)bench.passed_returns,
                (long long)bench.mixed_writes);
}

struct Case {
  const char *name;
  std::string (*run)(Bench &);
};

static const Case cases[] = {
    {"gen_basic", case_gen_basic},
    {"gen_lengths", case_gen_lengths},
    {"gen_tag_wrap", case_gen_tag_wrap},
    {"gen_room_exact", case_gen_room_exact},
    {"gen_room_other", case_gen_room_other},
    {"gen_xbar_mix", case_gen_xbar_mix},
    {"gen_xbar_full", case_gen_xbar_full},
    {"gen_off_mid", case_gen_off_mid},
    {"gen_off_waiting", case_gen_off_waiting},
    {"gen_off_blocked", case_gen_off_blocked},
    {"gen_vc_restart", case_gen_vc_restart},
    {"gen_vc_live", case_gen_vc_live},
    {"gen_busy", case_gen_busy},
    {"room_mixed", case_room_mixed},
    {"room_pass", case_room_pass},
    {"chk_basic", case_chk_basic},
    {"chk_first", case_chk_first},
    {"chk_corrupt", case_chk_corrupt},
    {"chk_gap", case_chk_gap},
    {"chk_short", case_chk_short},
    {"chk_padding", case_chk_padding},
    {"chk_ignore", case_chk_ignore},
    {"chk_move", case_chk_move},
    {"chk_back_to_back", case_chk_back_to_back},
    {"loopback", case_loopback},
    {"reset_gen", case_reset_gen},
    {"reset_check", case_reset_check},
    {"mix", case_mix},
};

int main(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--case" && i + 1 < argc) {
      options.name = argv[++i];
    } else if (arg == "--seed" && i + 1 < argc) {
      options.seed = std::strtoull(argv[++i], nullptr, 0);
    } else if (arg == "--break" && i + 1 < argc) {
      broken.names.insert(argv[++i]);
    } else if (arg == "--list") {
      for (const Case &entry : cases) printf("%s\n", entry.name);
      return 0;
    } else if (arg.rfind("+verilator", 0) == 0) {
      continue;
    } else {
      fprintf(stderr, "usage: %s --list | --case NAME [--seed N] [--break MODE]\n", argv[0]);
      return 2;
    }
  }
  for (const Case &entry : cases) {
    if (options.name != entry.name) continue;
    std::string detail;
    int errors;
    {
      Bench bench(options);
      detail = entry.run(bench);
      bench.finish();
      errors = bench.errors();
      if (errors == 0) {
        printf("PASS %s: %s\n", entry.name, detail.c_str());
        return 0;
      }
      printf("FAIL %s: %d errors %s; %s\n", entry.name, errors, bench.summary().c_str(), detail.c_str());
    }
    return 1;
  }
  fprintf(stderr, "unknown case '%s'\n", options.name.c_str());
  return 2;
}
