#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "link_bench.h"

// figures the checks compare against
constexpr double kMinUtilization = 0.99;           // line slots the link layer fills under load
constexpr double kFrameShare = 64.0 / 67.0;        // data words per line word in full frames
constexpr double kRefreshShare = 239.0 / 240.0;    // one FCT refresh in 240 line words (4 us)
constexpr int64_t kResumeBudget = 217;             // steps 5 to 8 of the lane-loss budget, 2.89 us
constexpr int64_t kHandshakeLimit = 3000;

static std::string format(const char *pattern, ...) __attribute__((format(printf, 1, 2)));
static std::string format(const char *pattern, ...) {
  char text[512];
  va_list args;
  va_start(args, pattern);
  vsnprintf(text, sizeof text, pattern, args);
  va_end(args);
  return text;
}

struct Expect {
  bool resets = false;
  bool parity = false;
  int64_t timeouts_min[2] = {0, 0};
  int64_t timeouts_max[2] = {0, 0};
  int64_t handshakes[2] = {1, 1};
  int64_t handshakes_max[2] = {1, 1};
};

static void general_counters(Bench &bench, const Expect &expect) {
  for (int e = 0; e < 2; e++) {
    int far = 1 - e;
    const TxMonitor &tx = bench.tx[e];
    const RxMonitor &rx = bench.rx[e];
    std::map<int, std::pair<int64_t, int64_t>> bounds;
    bounds[ev_frame_sent] = {tx.first_frames - tx.withdrawn, tx.first_frames};
    bounds[ev_frame_resent] = {tx.resent_frames, tx.resent_frames + tx.withdrawn};
    bounds[ev_nack_sent] = {tx.nacks_sent, tx.nacks_sent};
    bounds[ev_nack_received] = {tx.nacks_in_range, tx.nacks_clean};
    bounds[ev_crc_error] = {rx.crc_definite, rx.crc_possible};
    bounds[ev_sequence_error] = {0, rx.sequence_possible};
    bounds[ev_retry_timeout] = {expect.timeouts_min[e], expect.timeouts_max[e]};
    bounds[ev_parity_error] = {expect.parity && e == 0 ? 1 : 0, expect.parity && e == 0 ? 1000 : 0};
    bounds[ev_malformed] = {bench.source[far].injected, bench.source[far].injected};
    int64_t sent = bench.source[e].packets, injected = bench.source[e].injected;
    int64_t received = bench.board[far].delivered, far_injected = bench.source[far].injected;
    if (expect.resets) {
      bounds[ev_packet_out] = {bench.board[e].delivered, sent + injected};
      bounds[ev_packet_in] = {received, bench.source[far].packets + far_injected};
    } else {
      bounds[ev_packet_out] = {sent, sent + injected};
      bounds[ev_packet_in] = {received, received + far_injected};
    }
    bounds[ev_link_reset] = {expect.handshakes[e], expect.handshakes_max[e]};
    bench.check_counters(e, bounds);
  }
}

struct Rate {
  double utilization = 0, data_share = 0, words_per_cycle = 0, mean_frame = 0, overhead = 0;
  int64_t cycles = 0;
};

static Rate measure(const Channel &channel, int64_t cycles) {
  Rate rate;
  rate.cycles = cycles;
  rate.utilization = channel.slots ? double(channel.taken) / channel.slots : 0;
  rate.data_share = channel.taken ? double(channel.data_words) / channel.taken : 0;
  rate.words_per_cycle = double(channel.data_words) / cycles;
  rate.mean_frame = channel.frames ? double(channel.data_words) / channel.frames : 0;
  rate.overhead = channel.frames ? double(channel.taken - channel.data_words) / channel.frames : 0;
  return rate;
}

// the link layer fills every slot and spends at most SDF, EDF and one ACK or FCT per frame, plus the refresh
static void check_rate(Bench &bench, const Channel &channel, const Rate &rate, bool full_frames) {
  double least = bench.break_mode == "rate" ? 1.01 : kMinUtilization;
  if (rate.utilization < least)
    bench.report.error(bench.cycle, "rate", format("%s filled %.4f of the line slots, below %.2f",
                                                   channel.name.c_str(), rate.utilization, least));
  double allowed = 3.0 * channel.frames + double(rate.cycles) / kRepeat + 2;
  if (channel.taken - channel.data_words > allowed)
    bench.report.error(bench.cycle, "rate",
                       format("%s spent %lld non-data words on %lld frames, more than %.0f",
                              channel.name.c_str(), (long long)(channel.taken - channel.data_words),
                              (long long)channel.frames, allowed));
  double share = kFrameShare * kRefreshShare - 0.0005;
  double per_slot = channel.slots ? double(channel.data_words) / channel.slots : 0;
  if (full_frames && per_slot < share)
    bench.report.error(bench.cycle, "rate", format("%s carried %.4f data words per line slot, below %.4f",
                                                   channel.name.c_str(), per_slot, share));
}

static std::string rate_text(const Channel &channel, const Rate &rate) {
  return format("%s %.3f data words/cycle, %.4f of line words (64/67 = %.4f), %.4f of slots used, "
                "frames %.1f words mean, %.2f other words per frame",
                channel.name.c_str(), rate.words_per_cycle, rate.data_share, kFrameShare, rate.utilization,
                rate.mean_frame, rate.overhead);
}

static bool verdict(Bench &bench, const std::string &name, const std::string &figures) {
  bool pass = bench.report.count() == 0;
  printf("%s %s: %s%s\n", pass ? "PASS" : "FAIL", name.c_str(), figures.c_str(),
         pass ? "" : (", errors" + bench.report.summary()).c_str());
  for (int e = 0; e < 2; e++) printf("  counters %s:%s\n", e ? "B" : "A", bench.counter_text(e).c_str());
  return pass;
}

static std::string delivery_text(Bench &bench) {
  return format("packets A to B %lld, B to A %lld, lost whole %lld and %lld", (long long)bench.board[0].delivered,
                (long long)bench.board[1].delivered, (long long)bench.board[0].lost_whole,
                (long long)bench.board[1].lost_whole);
}

// cases

static bool traffic(Bench &bench, const std::string &name, int64_t length, int min_length, int max_length,
                    bool full_frames) {
  for (int e = 0; e < 2; e++) {
    bench.source[e].config.min_length = min_length;
    bench.source[e].config.max_length = max_length;
  }
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  int64_t warm = std::min<int64_t>(5000, length / 4);
  bench.run(warm);
  for (int e = 0; e < 2; e++) bench.channel[e].clear_figures();
  int64_t bytes0 = bench.board[0].payload_bytes;
  bench.run(length - warm);
  Rate rate[2];
  for (int e = 0; e < 2; e++) {
    rate[e] = measure(bench.channel[e], length - warm);
    check_rate(bench, bench.channel[e], rate[e], full_frames);
  }
  double gbps = double(bench.board[0].payload_bytes - bytes0) * 8 * 75e6 / (length - warm) / 1e9;
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%lld cycles, %s; %s; payload A to B %.3f Gb/s at 60 M line words/s; %s",
                        (long long)bench.cycle, rate_text(bench.channel[0], rate[0]).c_str(),
                        rate_text(bench.channel[1], rate[1]).c_str(), gbps, delivery_text(bench).c_str()));
}

static bool faults(Bench &bench, const std::string &name, double corrupt, double loss, double stall) {
  for (int e = 0; e < 2; e++) {
    bench.channel[e].config.stall_chance = stall;
    bench.channel[e].config.stall_max = 24;
    bench.source[e].config.gap_chance = stall > 0 ? 0.02 : 0;
    bench.sink[e].gap_chance = stall > 0 ? 0.05 : 0;
  }
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  for (int e = 0; e < 2; e++) {
    bench.channel[e].config.corrupt_chance = corrupt;
    bench.channel[e].config.loss_chance = loss;
  }
  bench.run(60000);
  for (int e = 0; e < 2; e++) {
    bench.channel[e].config.corrupt_chance = 0;
    bench.channel[e].config.loss_chance = 0;
  }
  int64_t corrupted = bench.channel[0].corrupted + bench.channel[1].corrupted;
  int64_t lost = bench.channel[0].lost + bench.channel[1].lost;
  bench.drain(60000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 1000;
  general_counters(bench, expect);
  int64_t crc = bench.events[0][ev_crc_error] + bench.events[1][ev_crc_error];
  int64_t resent = bench.events[0][ev_frame_resent] + bench.events[1][ev_frame_resent];
  if ((corrupt > 0 || loss > 0) && (resent == 0 || (corrupt > 0 && crc == 0)))
    bench.report.error(bench.cycle, "scenario", "faults injected but no CRC error or resend counted");
  int64_t unsure = 0;
  for (int e = 0; e < 2; e++)
    for (const auto &nack : bench.rx[e].nacks) unsure += nack.after == RxMonitor::unsure;
  return verdict(bench, name,
                 format("%lld cycles, words corrupted %lld, lost %lld; CRC errors %lld, sequence errors %lld, "
                        "frames resent %lld, NACKs %lld (%lld for a fault with none outstanding or an erroneous "
                        "word after the hold-off with one outstanding, at most %lld line slots after it; erroneous "
                        "words with a NACK outstanding %lld after the hold-off and %lld within it; %lld with an SDF "
                        "numbered E or a commit in flight), retry timeouts %lld; %s",
                        (long long)bench.cycle, (long long)corrupted, (long long)lost, (long long)crc,
                        (long long)(bench.events[0][ev_sequence_error] + bench.events[1][ev_sequence_error]),
                        (long long)resent,
                        (long long)(bench.events[0][ev_nack_sent] + bench.events[1][ev_nack_sent]),
                        (long long)(bench.rx[0].required_nacks + bench.rx[1].required_nacks),
                        (long long)std::max(bench.rx[0].worst_nack_slots, bench.rx[1].worst_nack_slots),
                        (long long)(bench.rx[0].repeats_required + bench.rx[1].repeats_required),
                        (long long)(bench.rx[0].repeats_held + bench.rx[1].repeats_held),
                        (long long)unsure,
                        (long long)(bench.events[0][ev_retry_timeout] + bench.events[1][ev_retry_timeout]),
                        delivery_text(bench).c_str()));
}

static bool lost_nack(Bench &bench, const std::string &name) {
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(8000);

  // every word from B lost: A's window fills, its retry timer replays frames B already holds
  int64_t nacks = bench.tx[1].nacks_sent, duplicates = bench.rx[1].duplicates;
  int64_t timeouts = bench.events[0][ev_retry_timeout];
  bench.channel[1].drop_all = bench.break_mode != "scenario";
  bench.run(2400 + 600);
  bench.channel[1].drop_all = false;
  bench.run(3000);
  int64_t phase_duplicates = bench.rx[1].duplicates - duplicates;
  int64_t phase_nacks = bench.tx[1].nacks_sent - nacks;
  int64_t acked = bench.rx[1].duplicates_acked;
  if (phase_duplicates == 0)
    bench.report.error(bench.cycle, "scenario", "no duplicate frame reached B after A's retry timer");
  if (bench.events[0][ev_retry_timeout] == timeouts)
    bench.report.error(bench.cycle, "scenario", "A's retry timer did not expire with its ACKs lost");
  if (phase_nacks)
    bench.report.error(bench.cycle, "dup_nack",
                       format("B sent %lld NACKs while it received only good and duplicate frames",
                              (long long)phase_nacks));

  // one erroneous frame and its NACK lost: the retry timer recovers
  nacks = bench.tx[1].nacks_sent;
  timeouts = bench.events[0][ev_retry_timeout];
  bench.channel[0].corrupt_data = 1;
  bench.channel[1].drop_nacks = 1;
  int64_t injected = bench.cycle;
  bench.run_until([&] { return bench.tx[1].nacks_sent > nacks; }, 2000);
  int64_t nacked = bench.cycle;
  int64_t commits = bench.rx[1].commits;
  bench.run_until([&] { return bench.rx[1].commits > commits; }, 2400 * 3);
  int64_t recovered = bench.cycle;
  bench.run(2000);
  int64_t recovery_nacks = bench.tx[1].nacks_sent - nacks;
  if (recovery_nacks != (bench.break_mode == "nackcount" ? 2 : 1))
    bench.report.error(bench.cycle, "nack_count",
                       format("B sent %lld NACKs for one erroneous frame, expected exactly 1", (long long)recovery_nacks));
  if (bench.events[0][ev_retry_timeout] == timeouts)
    bench.report.error(bench.cycle, "scenario", "A's retry timer did not expire after the lost NACK");
  if (bench.rx[1].commits == commits)
    bench.report.error(bench.cycle, "lost", "B committed no frame after the lost NACK");

  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_min[0] = 2;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 100;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("duplicates at B %lld (ACKed %lld), NACKs from B with duplicates only %lld; "
                        "lost NACK sent %lld cycles after the error, first commit %lld cycles after it "
                        "(%.1f us, retry timeout 2,400 cycles); retry timeouts at A %lld; %s",
                        (long long)phase_duplicates, (long long)acked, (long long)phase_nacks,
                        (long long)(nacked - injected), (long long)(recovered - nacked),
                        (recovered - nacked) / double(kMicro), (long long)bench.events[0][ev_retry_timeout],
                        delivery_text(bench).c_str()));
}

static bool lane_switch(Bench &bench, const std::string &name) {
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(6000);
  int64_t worst = 0, worst_a = 0, total = 0, worst_nack = 0;
  int rounds = 6;
  for (int round = 0; round < rounds; round++) {
    bench.run_until([&] { return bench.tx[0].frame_words() >= 10 + 7 * round; }, 5000);
    int64_t previous = bench.rx[1].switch_at;
    bench.channel[0].lane_switch(bench.cycle, 6);
    for (int e = 0; e < 2; e++) bench.channel[e].config.rate_num = 3;
    bench.run_until([&] { return bench.rx[1].switch_at != previous; }, 500);
    int64_t at = bench.rx[1].switch_at;
    uint8_t base = bench.tx[1].base, next = bench.tx[1].next;
    int64_t a_commits = bench.rx[0].commits;
    bench.tx[1].sdf_after = at;
    bench.tx[1].sdf_seen.clear();
    bench.run_until([&] { return bench.rx[1].nack_after_switch >= 0; }, 500);
    int64_t nack = bench.rx[1].nack_after_switch - at;
    int64_t at_once = bench.break_mode == "nackonce" ? 0 : kNackAtOnce;
    if (bench.rx[1].nack_after_switch < 0 || nack > at_once)
      bench.report.error(bench.cycle, "nack_at_once",
                         format("B's NACK left %lld cycles after the switch, more than %lld", (long long)nack,
                                (long long)kNackAtOnce));
    bench.run_until([&] { return bench.rx[1].first_commit_after_switch >= 0; }, 3000);
    int64_t resume = bench.rx[1].first_commit_after_switch - at;
    int64_t bound = bench.break_mode == "resume" ? 10 : kResumeBudget;
    if (bench.rx[1].first_commit_after_switch < 0 || resume > bound)
      bench.report.error(bench.cycle, "resume",
                         format("first good frame committed at B %lld cycles after the switch, budget %lld",
                                (long long)resume, (long long)bound));
    bench.run_until([&] { return bench.tx[1].sdf_after == -2; }, 3000);
    auto &seen = bench.tx[1].sdf_seen;
    auto resend = [&](size_t k) {
      return k < seen.size() && uint8_t(seen[k].second - base) <= uint8_t(bench.tx[1].base - base);
    };
    bool early = !seen.empty() && seen[0].first <= at + kAbortGrace;
    if (base != next && !resend(0) && !(early && resend(1)))
      bench.report.error(bench.cycle, "resend",
                         format("B's first frame after the switch is %d, not a resend from base %d (next %d)",
                                seen.empty() ? -1 : seen[0].second, base, next));
    bench.run_until([&] { return bench.rx[0].commits > a_commits; }, 3000);
    worst_a = std::max(worst_a, bench.cycle - at);
    worst = std::max(worst, resume);
    worst_nack = std::max(worst_nack, nack);
    total += resume;
    for (int e = 0; e < 2; e++) bench.channel[e].config.rate_num = 4;
    bench.run(3000);
  }
  int64_t frame = int64_t(std::ceil(66 / 0.6));
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 10;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d switches; switch to B's NACK at most %lld cycles; switch to first frame committed at B "
                        "mean %.0f, worst %lld cycles (%.2f us, budget of steps 5 to 8 %.2f us), of which the "
                        "link layer's own share is about %lld cycles beyond 2 x %d cycles of channel and %lld "
                        "of frame; first commit at A worst %lld cycles; %s",
                        rounds, (long long)worst_nack, double(total) / rounds, (long long)worst,
                        worst / double(kMicro), kResumeBudget / double(kMicro),
                        (long long)(worst - 2 * bench.channel[0].config.delay - frame),
                        bench.channel[0].config.delay, (long long)frame, (long long)worst_a,
                        delivery_text(bench).c_str()));
}

static bool withhold(Bench &bench, const std::string &name) {
  const int held = 3;
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(5000);
  bench.sink[1].withheld = 1 << held;
  bench.run(15000);
  bench.channel[0].clear_figures();
  int64_t words[kVcs], frames_held = bench.tx[0].first_vc[held];
  for (int vc = 0; vc < kVcs; vc++) words[vc] = bench.board[0].words_vc[vc];
  const int64_t window = 30000;
  bench.run(window);
  Rate rate = measure(bench.channel[0], window);
  check_rate(bench, bench.channel[0], rate, true);
  int64_t least = -1, most = 0, sum = 0;
  for (int vc = 0; vc < kVcs; vc++) {
    if (vc == held) continue;
    int64_t got = bench.board[0].words_vc[vc] - words[vc];
    least = least < 0 ? got : std::min(least, got);
    most = std::max(most, got);
    sum += got;
  }
  if (least < 0.8 * sum / (kVcs - 1))
    bench.report.error(bench.cycle, "rate", format("a VC other than %d delivered %lld words, below 0.8 of the mean %lld",
                                                   held, (long long)least, (long long)(sum / (kVcs - 1))));
  int64_t held_frames = bench.tx[0].first_vc[held] - frames_held;
  int64_t held_words = bench.board[0].words_vc[held] - words[held];
  bench.sink[1].withheld = 0;
  bench.run(5000);
  bench.drain(30000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("VC %d withheld at B: in %lld cycles %lld new frames and %lld delivered words on it; other "
                        "VCs %lld to %lld words each; %s; %s",
                        held, (long long)window, (long long)held_frames, (long long)held_words, (long long)least,
                        (long long)most, rate_text(bench.channel[0], rate).c_str(), delivery_text(bench).c_str()));
}

static bool one_sided(Bench &bench, const std::string &name, int end, bool by_reset, bool lose_answer) {
  int far = 1 - end;
  const char *label = end ? "B" : "A";
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");

  // wait for the far end to come close to sequence 0
  bench.run_until([&] { return bench.tx[far].first_frames > 200 && bench.tx[far].next == 244; }, 200000);
  if (bench.tx[far].next != 244) bench.report.error(bench.cycle, "scenario", "far end never reached frame 244");
  bench.source[end].hold = true;
  if (by_reset) {
    bench.sink[end].hold = true;
    bench.run_until([&] { return bench.source[end].idle() && bench.sink[end].idle(); }, 2000);
    bench.set_reset(end, true);
  } else {
    // a disconnected port has lost its lanes or its clock, so nothing crosses either way
    bench.set_disconnect(end, true);
    bench.channel[0].drop_all = bench.channel[1].drop_all = true;
  }
  int64_t asserted = bench.cycle;
  if (bench.tx[far].next < 244)
    bench.report.error(bench.cycle, "scenario", "far end passed frame 0 before the reset was applied");
  int64_t far_falls = bench.up_falls[far];
  int64_t in_flight = bench.board[0].registered() + bench.board[1].registered();

  // release so that the far end's frame 0 arrives in the first cycle after it
  bench.run_until([&] { return bench.tx[far].next == 0 && bench.tx[far].first_frames > 240; }, 5000);
  bench.channel[far].drop_all = false;
  bench.run_until([&] { return bench.tx[far].next == 1 && bench.tx[far].first_frames > 240; }, 5000);
  if (bench.tx[far].next != 1) bench.report.error(bench.cycle, "scenario", "far end never sent frame 0");
  int64_t sent_zero = bench.cycle - 1;
  bench.run_until([&] { return bench.cycle >= sent_zero + bench.channel[far].config.delay; }, 1000);
  if (lose_answer) bench.channel[far].drop_answers = 1;
  bench.channel[end].drop_all = false;
  if (by_reset)
    bench.set_reset(end, false);
  else
    bench.set_disconnect(end, false);
  int64_t released = bench.cycle;
  bench.tx[end].watch_from = released;
  bench.tx[end].first_request = bench.tx[end].second_request = -1;
  bench.source[end].hold = false;
  bench.sink[end].hold = false;
  bench.source[end].force_start = true;
  int64_t handshakes = bench.events[end][ev_link_reset];
  bench.run(1);
  int64_t zero_arrival = bench.frame_zero_arrival[end];

  bool ok = bench.run_until([&] { return bench.up(0) && bench.up(1); }, kHandshakeLimit);
  int64_t handshake = bench.cycle - released;
  if (!ok) bench.report.error(bench.cycle, "linkreset", "handshake not complete after the reset");
  if (bench.up_falls[far] == far_falls)
    bench.report.error(bench.cycle, "linkreset", "the far end stayed up, so it never cleared its link state");
  bench.board[0].mark_at_risk(bench.cycle);
  bench.board[1].mark_at_risk(bench.cycle);
  if (bench.tx[end].first_request < 0 || bench.tx[end].first_request > released + 16)
    bench.report.error(bench.cycle, "linkreset", format("%s sent no LINK_RESET within 16 cycles of the release", label));
  int64_t repeat = -1;
  if (lose_answer) {
    repeat = bench.tx[end].second_request - bench.tx[end].first_request;
    int64_t slack = bench.break_mode == "repeat" ? 0 : kRepeatSlack;
    if (bench.tx[end].second_request < 0 || std::llabs(repeat - kRepeat) > slack)
      bench.report.error(bench.cycle, "repeat",
                         format("%s repeated LINK_RESET step 0 after %lld cycles, expected %lld", label,
                                (long long)repeat, (long long)kRepeat));
  }
  bench.run(15000);
  if (bench.events[end][ev_link_reset] == handshakes)
    bench.report.error(bench.cycle, "linkreset", format("%s counted no handshake after its reset", label));
  bench.drain(30000);
  bench.finish();
  Expect expect;
  expect.resets = true;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 100;
  expect.handshakes[end] = 2;
  expect.handshakes_max[end] = 2;
  expect.handshakes_max[far] = 2;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%s %s for %lld cycles, the far end's frame 0 arrived %lld cycles after the release; "
                        "handshake done %lld cycles after the release%s; packet offered in the first cycle after it %s; %lld packets "
                        "written before; %s",
                        label, by_reset ? "in reset" : "disconnected", (long long)(released - asserted),
                        (long long)(zero_arrival - released), (long long)handshake,
                        lose_answer ? format(" (answer lost, step 0 repeated after %lld cycles)", (long long)repeat).c_str() : "",
                        bench.report.count("lost") ? "see errors" : "delivered", (long long)in_flight,
                        delivery_text(bench).c_str()));
}

static bool malformed(Bench &bench, const std::string &name) {
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  const uint32_t lengths[] = {0, 2045, 0xFFFF, 0};
  int planted = 0;
  bench.every_cycle = [&] {
    if (bench.cycle % 1500 == 700 && planted < 20) {
      uint32_t header = 0x5A | lengths[planted % 4] << 8 | 0xC3u << 24;
      bench.source[0].inject.push_back({uint32_t(planted % kVcs), header});
      planted++;
    }
  };
  bench.run(40000);
  bench.every_cycle = nullptr;
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%lld malformed headers written among the packets, %lld counted at B; %s",
                        (long long)bench.source[0].injected, (long long)bench.events[1][ev_malformed],
                        delivery_text(bench).c_str()));
}

static bool imitate(Bench &bench, const std::string &name) {
  const uint8_t codes[] = {code_sdf, code_edf, code_abort, code_ack,  code_fct,  code_link_reset,
                           code_bc,  code_err, code_idle,  code_align, code_init, code_unused};
  const uint8_t seconds[][2] = {{0, 0}, {0, 1}, {1, 0}, {2, 0}, {3, 0}, {5, 0}, {5, 1}, {0x10, 0x7F}};
  int words = 0;
  for (int e = 0; e < 2; e++)
    for (int packet = 0; packet < 48; packet++) {
      std::vector<uint32_t> payload;
      for (int k = 0; k < 24; k++) {
        int pick = packet * 24 + k;
        const uint8_t *pair = seconds[(pick / 12) % 8];
        payload.push_back(control_word(codes[pick % 12], pair[0], uint8_t(pair[1] + (packet & 3))));
      }
      bench.source[e].payloads.push_back(payload);
      words += 24;
    }
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  for (int e = 0; e < 2; e++) bench.channel[e].config.corrupt_chance = 3e-4;
  bench.run(40000);
  for (int e = 0; e < 2; e++) bench.channel[e].config.corrupt_chance = 0;
  bench.drain(30000);
  bench.finish();
  int64_t seen = bench.tx[0].imitations + bench.tx[1].imitations;
  int64_t need = bench.break_mode == "imitate" ? seen + 1 : words;
  if (seen < need)
    bench.report.error(bench.cycle, "imitate", format("%lld imitating data words on the channel, %d written",
                                                      (long long)seen, words));
  for (int e = 0; e < 2; e++)
    if (bench.up_falls[e])
      bench.report.error(bench.cycle, "imitate", format("%s went down %lld times", e ? "B" : "A",
                                                        (long long)bench.up_falls[e]));
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 100;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d payload words imitating all 12 K codes with a valid CRC-8, %lld sent as data words "
                        "(resends included), %lld words corrupted; %s",
                        words, (long long)seen, (long long)(bench.channel[0].corrupted + bench.channel[1].corrupted),
                        delivery_text(bench).c_str()));
}

static int upset(Bench &bench, const std::string &name) {
  bench.source[1].config.enabled = false;
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up") ? 0 : 1;
  bench.run(5000);
  const uint32_t marker = 0xA5C3E17Bu;
  bench.source[0].payloads.push_back({marker, 0x01020304u, 0x05060708u});
  bench.channel[0].corrupt_match = marker;
  bench.channel[0].corrupt_match_armed = true;
  bench.run_until([&] { return !bench.channel[0].corrupt_match_armed; }, 20000);
  if (bench.channel[0].corrupt_match_armed) {
    bench.report.error(bench.cycle, "scenario", "marker word never sent");
    return verdict(bench, name, "") ? 0 : 1;
  }
  bench.run(4);
  Upset found = bench.find_retry_word(0, marker);
  if (!found.found) {
    printf("SKIP %s: no 2,048-entry memory with \"retry\" in its path holds the marker word in A; "
           "the retry-buffer upset and its parity error are not checked\n",
           name.c_str());
    return 0;
  }
  printf("  upset %s[%d] bit %d (%s)\n", found.path.c_str(), found.address, found.bit, found.layout.c_str());
  bench.board[0].upset_allowance = 1;
  bench.tx[0].upset_allowance = 1;
  int64_t resent = bench.events[0][ev_frame_resent];
  bench.run(8000);
  bench.drain(20000);
  bench.finish();
  if (bench.board[0].upset_seen != (bench.break_mode == "upset" ? 2 : 1))
    bench.report.error(bench.cycle, "upset", "the upset word did not arrive once with its bit flipped");
  if (bench.events[0][ev_frame_resent] == resent)
    bench.report.error(bench.cycle, "scenario", "no frame was resent after the NACK");
  Expect expect;
  expect.parity = true;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 10;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("marker word corrupted on the channel, bit %d of its retry-buffer copy flipped; resent "
                        "frames %lld, parity errors at A %lld, upset words delivered as read %lld; %s",
                        found.bit, (long long)(bench.events[0][ev_frame_resent] - resent),
                        (long long)bench.events[0][ev_parity_error], (long long)bench.board[0].upset_seen,
                        delivery_text(bench).c_str()))
             ? 0
             : 1;
}

// a NACK naming the frame in progress, arriving at every slot around its first data words, and a NACK
// naming a frame whose SDF is still offered to a stalled channel
static bool abort_cut(Bench &bench, const std::string &name) {
  bench.source[1].config.enabled = false;
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(3000);
  const int rounds = 24;
  int64_t aborts = bench.tx[0].aborts, withdrawn = bench.tx[0].withdrawn;
  for (int round = 0; round < rounds; round++) {
    int64_t frames = bench.tx[0].first_frames;
    bench.run_until([&] { return bench.tx[0].first_frames > frames; }, 5000);
    uint8_t number = uint8_t(bench.tx[0].next - 1);
    bench.run(round % 8);
    bench.channel[1].forge(control_word(code_ack, number, 1), bench.cycle);
    bench.run(700);
  }
  int offered = 0;
  for (int round = 0; round < rounds; round++) {
    Port &port = bench.port[0];
    bool seen = bench.run_until(
        [&] {
          return *port.ml_tx_valid && !*port.ml_tx_ready && *port.ml_tx_control &&
                 (*port.ml_tx_data & 0xFF) == code_sdf && uint8_t(*port.ml_tx_data >> 16) == bench.tx[0].next;
        },
        5000);
    if (seen) {
      offered++;
      bench.channel[0].hold_ready = 1 + round % 4;
      bench.channel[1].forge(control_word(code_ack, uint8_t(*port.ml_tx_data >> 16), 1), bench.cycle);
    }
    bench.run(700);
  }
  if (offered == 0) bench.report.error(bench.cycle, "scenario", "no SDF was held at a stalled channel");

  // a second NACK of the same frame 1 to 12 cycles after the first, across the abort and the resend SDF
  for (int round = 0; round < rounds; round++) {
    int64_t frames = bench.tx[0].first_frames;
    bench.run_until([&] { return bench.tx[0].first_frames > frames; }, 5000);
    uint8_t number = uint8_t(bench.tx[0].next - 1);
    bench.run(1 + round % 3);
    bench.channel[1].forge(control_word(code_ack, number, 1), bench.cycle);
    bench.run(1 + round / 2);
    bench.channel[1].forge(control_word(code_ack, number, 1), bench.cycle);
    bench.run(700);
  }
  int64_t cut = bench.tx[0].aborts - aborts;
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 10;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d NACKs of the frame in progress, 0 to 7 cycles after its SDF left, %d of a frame "
                        "whose SDF waited at a stalled channel and %d NACK pairs 1 to 12 cycles apart; %lld frames ended with EDF_ABORT, %lld of them "
                        "withdrawn before their first data word; %s",
                        rounds, offered, rounds, (long long)cut, (long long)(bench.tx[0].withdrawn - withdrawn),
                        delivery_text(bench).c_str()));
}

// two short frames back to back on VC 0 and VC 1, both resent after a NACK of the first
static bool back_to_back(Bench &bench, const std::string &name) {
  for (int e = 0; e < 2; e++) bench.source[e].config.enabled = false;
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(500);
  const int rounds = 20;
  int consecutive = 0;
  for (int round = 0; round < rounds; round++) {
    bench.channel[1].drop_acks = true;
    bench.tx[0].sdf_after = bench.cycle;
    bench.tx[0].sdf_seen.clear();
    bench.source[0].script.push_back({round % 2 ? 1 : 0, 4});
    bench.source[0].script.push_back({round % 2 ? 0 : 1, 4});
    bench.run_until([&] { return bench.tx[0].sdf_after == -2; }, 2000);
    bench.run(40);
    auto &seen = bench.tx[0].sdf_seen;
    if (seen.size() == 2 && uint8_t(seen[1].second - seen[0].second) == 1) consecutive++;
    else
      bench.report.error(bench.cycle, "sequence", format("round %d: the two frames are numbered %d and %d", round,
                                                         seen.size() > 0 ? seen[0].second : -1,
                                                         seen.size() > 1 ? seen[1].second : -1));
    if (!seen.empty()) bench.channel[1].forge(control_word(code_ack, seen[0].second, 1), bench.cycle);
    bench.channel[1].drop_acks = false;
    bench.run(600);
  }
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 10;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d pairs of one-word packets on VC 0 and VC 1, %d numbered consecutively, each pair resent "
                        "after a NACK of its first frame; frames resent %lld, duplicates at B %lld; %s",
                        rounds, consecutive, (long long)bench.events[0][ev_frame_resent],
                        (long long)bench.rx[1].duplicates, delivery_text(bench).c_str()));
}

// Runs of packets are held at B until they are complete in its RX VC
// buffers, and then granted back to back: on one VC, alternating between two
// VCs, or over all eight in a random order.
enum Follow { follow_same, follow_other, follow_mixed };

static bool follow(Bench &bench, const std::string &name, Follow kind) {
  static const int lengths[] = {4, 5, 7, 8, 9, 13, 64, 65, 100, 257, 1021, 2044};
  const int budget = 800;
  const int rounds = kind == follow_mixed ? 10 : 16;
  Sink &sink = bench.sink[1];
  std::mt19937_64 &rng = sink.rng;
  for (int e = 0; e < 2; e++) bench.source[e].config.enabled = false;
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.drain(20000);

  int64_t packets = 0, shortest = kMaxLength, longest = 0, same_vc = 0, other_vc = 0;
  int64_t followed = sink.followed, late = sink.late_heads;
  for (int round = 0; round < rounds; round++) {
    std::vector<int> vcs;
    if (kind == follow_same) vcs = {round % kVcs};
    if (kind == follow_other) vcs = {round % kVcs, (round + 3) % kVcs};
    if (kind == follow_mixed)
      for (int vc = 0; vc < kVcs; vc++) vcs.push_back(vc);

    // packets of each VC, a short one and a long one first
    std::vector<std::deque<int>> queued(kVcs);
    for (int vc : vcs) {
      int words = 0;
      for (int k = 0;; k++) {
        int length = k == 0 ? 4 : k == 1 ? 2044 : lengths[rng() % (sizeof lengths / sizeof lengths[0])];
        if (k > 1 && rng() % 3 == 0) length = 4 + int(rng() % 9);
        int size = (length + 3) / 4 + 1;
        if (words + size > budget) break;
        words += size;
        queued[vc].push_back(length);
      }
    }
    if (kind == follow_other) {
      size_t pairs = std::min(queued[vcs[0]].size(), queued[vcs[1]].size());
      queued[vcs[0]].resize(pairs);
      queued[vcs[1]].resize(pairs);
    }

    // written in VC order, granted in the plan's order
    sink.hold = true;
    std::deque<int> plan;
    size_t total = 0;
    for (int vc : vcs) total += queued[vc].size();
    std::vector<size_t> taken(kVcs, 0);
    int previous = -1;
    while (plan.size() < total) {
      int vc;
      if (kind == follow_same)
        vc = vcs[0];
      else if (kind == follow_other)
        vc = previous == vcs[0] ? vcs[1] : vcs[0];
      else
        do vc = vcs[rng() % vcs.size()];
        while (taken[vc] == queued[vc].size());
      int length = queued[vc][taken[vc]++];
      bench.source[0].script.push_back({vc, length});
      plan.push_back(vc);
      if (previous == vc) same_vc++;
      else if (previous >= 0) other_vc++;
      previous = vc;
      shortest = std::min<int64_t>(shortest, length);
      longest = std::max<int64_t>(longest, length);
    }
    packets += int64_t(plan.size());

    // every packet complete at B before the first grant
    bool written = bench.run_until(
        [&] {
          if (!bench.source[0].script.empty() || !bench.source[0].idle() || bench.channel[0].in_flight()) return false;
          for (int vc = 0; vc < kVcs; vc++)
            if (bench.source[0].room[vc] != kTxRoom) return false;
          return true;
        },
        40000);
    bench.run(1000);
    if (!written) {
      std::string rooms;
      for (int vc = 0; vc < kVcs; vc++) rooms += format(" %d", bench.source[0].room[vc]);
      bench.report.error(bench.cycle, "follow",
                         format("round %d: %zu packets not written and TX room%s after 40000 cycles", round,
                                bench.source[0].script.size(), rooms.c_str()));
    }

    sink.plan = plan;
    sink.hold = false;
    bool done = bench.run_until([&] { return sink.plan.empty() && sink.idle(); }, 40000);
    if (!done) {
      bench.report.error(bench.cycle, "follow", format("round %d: %zu packets of the run not granted", round,
                                                       sink.plan.size()));
      sink.plan.clear();
    }
    bench.run(200);
  }

  followed = sink.followed - followed;
  late = sink.late_heads - late;
  if (followed + late + rounds != packets)
    bench.report.error(bench.cycle, "follow", format("%lld of %lld packets granted with the last word before them, "
                                                     "%lld after a late head, %d first of a run",
                                                     (long long)followed, (long long)packets, (long long)late, rounds));
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  if (sink.late_heads)
    printf("  note %lld heads after a two-word packet of their VC came after its last word, at most %lld cycles after "
           "its grant\n",
           (long long)sink.late_heads, (long long)sink.late_latency);
  return verdict(bench, name,
                 format("%d runs of %lld packets of %lld to %lld bytes held at B, %lld of them granted in the cycle "
                        "of the last word before them, %lld of those the last word of a two-word packet (%lld follow "
                        "their own VC, %lld another); xin carried a word in %lld of %lld run cycles; %lld heads after "
                        "a two-word packet of their VC shown after its last word, %lld idle cycles; %lld next heads "
                        "shown ten cycles before a last word; head_valid low after %lld of %lld grants; %s",
                        rounds, (long long)packets, (long long)shortest, (long long)longest,
                        (long long)followed, (long long)sink.followed_short, (long long)same_vc, (long long)other_vc,
                        (long long)sink.run_words, (long long)sink.run_cycles, (long long)sink.late_heads,
                        (long long)sink.excused_cycles, (long long)sink.lead_checked, (long long)sink.low_checked,
                        (long long)sink.grants, delivery_text(bench).c_str()));
}

// answers of the start-up handshake delivered again right after a one-sided reset
static bool stale_answer(Bench &bench, const std::string &name) {
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(8000);
  bench.source[0].hold = bench.sink[0].hold = true;
  bench.run_until([&] { return bench.source[0].idle() && bench.sink[0].idle(); }, 2000);
  bench.set_reset(0, true);
  bench.run(100);
  bench.set_reset(0, false);
  int64_t released = bench.cycle;
  bench.tx[0].watch_from = released;
  bench.tx[0].first_request = bench.tx[0].second_request = -1;
  bench.source[0].hold = bench.sink[0].hold = false;
  bench.source[0].force_start = true;
  // the answers arrive in A's first two cycles, before its own request can leave on a stalled channel
  bench.channel[0].hold_ready = 6;
  uint32_t stale[2] = {bench.tx[1].last_answer[0], bench.tx[1].last_answer[1]};
  int stale_session = (stale[0] >> 10) & 3;
  if (!stale[0] || !stale[1] || ((stale[1] >> 10) & 3) != stale_session)
    bench.report.error(bench.cycle, "scenario", "B sent no answers of one session in the start-up handshake");
  bench.channel[1].forge(stale[1], bench.cycle);
  bench.channel[1].forge(stale[0], bench.cycle);
  int64_t handshakes = bench.events[0][ev_link_reset];
  int64_t far_falls = bench.up_falls[1];
  bool ok = bench.run_until([&] { return bench.up(0) && bench.up(1) && bench.up_falls[1] > far_falls; },
                            kHandshakeLimit);
  int64_t handshake = bench.cycle - released;
  if (bench.up_falls[1] == far_falls)
    bench.report.error(bench.cycle, "linkreset", "B stayed up, so it never cleared its link state");
  if (!ok)
    bench.report.error(bench.cycle, "linkreset",
                       format("handshake not complete %lld cycles after the reset (A up %d, B up %d)",
                              (long long)handshake, bench.up(0), bench.up(1)));
  if (bench.tx[0].session == stale_session)
    bench.report.error(bench.cycle, "scenario", format("A's session %d after its reset is that of the stale answers",
                                                       bench.tx[0].session));
  bench.board[0].mark_at_risk(bench.cycle);
  bench.board[1].mark_at_risk(bench.cycle);
  bench.run(15000);
  bench.drain(30000);
  bench.finish();
  Expect expect;
  expect.resets = true;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 100;
  expect.handshakes[0] = expect.handshakes_max[0] = 2;
  expect.handshakes_max[1] = 2;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("A reset for 100 cycles, stale LINK_RESET answers (step 0, step 1, session %d) delivered in its "
                        "first two cycles while its channel stalls for 6; A's session now %d; %s; A's handshakes %lld; %s",
                        stale_session, bench.tx[0].session,
                        ok ? format("both ends up and B cleared %lld cycles after the release", (long long)handshake).c_str()
                           : "handshake not complete",
                        (long long)(bench.events[0][ev_link_reset] - handshakes),
                        delivery_text(bench).c_str()));
}

// a map switch right after a first-time SDF, with its EDF_ABORT and the next SDF lost on the line
static bool splice(Bench &bench, const std::string &name) {
  for (int e = 0; e < 2; e++) bench.source[e].config.enabled = false;
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(500);
  const int rounds = 40;
  for (int round = 0; round < rounds; round++) {
    bench.source[0].script.push_back({0, 64});
    bench.source[0].script.push_back({1, 4});
    bench.channel[0].splice = 1;
    bench.run(8 + round / 2);
    bench.channel[1].forge_switch(bench.cycle);
    bench.run(800);
    bench.channel[0].splice = 0;
  }
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 100;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d switches at A 8 to 27 cycles after a 17-word packet on VC 0 and a 2-word packet on VC 1 "
                        "are written; "
                        "%lld EDF_ABORT and SDF pairs lost on the line; %lld frames withdrawn at A; %s",
                        rounds, (long long)bench.channel[0].spliced, (long long)bench.tx[0].withdrawn,
                        delivery_text(bench).c_str()));
}

// ml_tx_reported: NACK(E) at once, also with a NACK outstanding

static int64_t strobe_reported(Bench &bench) {
  bench.rx[1].report_at = -1;
  bench.rx[1].nack_after_report = -1;
  bench.rx[1].nack_after_report_seq = -1;
  bench.report_pulse[1] = true;
  return bench.cycle;
}

static bool check_report_nack(Bench &bench, int64_t at, const char *what) {
  const RxMonitor &rx = bench.rx[1];
  if (rx.nack_after_report < at || rx.nack_after_report - at > kNackAtOnce) {
    bench.report.error(bench.cycle, "report_nack",
                       format("%s: no NACK from B within %lld cycles of ml_tx_reported", what,
                              (long long)kNackAtOnce));
    return false;
  }
  // a frame committed between the strobe and the NACK's departure may leave the NACK one E behind
  uint8_t since_strobe = uint8_t(rx.nack_after_report_seq - rx.expected_at_report);
  if (since_strobe > uint8_t(rx.expected_at_nack - rx.expected_at_report))
    bench.report.error(bench.cycle, "report_nack",
                       format("%s: B sent NACK(%d) with E = %d at the strobe and %d at the NACK", what,
                              rx.nack_after_report_seq, rx.expected_at_report, rx.expected_at_nack));
  return true;
}

static bool reported(Bench &bench, const std::string &name) {
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(6000);

  // B's NACK for an erroneous frame is lost, so one stays outstanding until the strobe
  int64_t nacks = bench.tx[1].nacks_sent;
  int64_t timeouts = bench.events[0][ev_retry_timeout];
  bench.channel[0].corrupt_data = 1;
  bench.channel[1].drop_nacks = 1;
  bench.run_until([&] { return bench.tx[1].nacks_sent > nacks; }, 2000);
  bench.run(300);
  if (!bench.rx[1].nack_out() || bench.tx[1].nacks_sent != nacks + 1)
    bench.report.error(bench.cycle, "scenario", "B has no single NACK outstanding before the strobe");
  int64_t commits = bench.rx[1].commits;

  // A's receiver switches before its ALIGN words can report B's epoch, so a resend request comes first
  bench.channel[1].forge_switch(bench.cycle);
  bench.run(80);
  int64_t at = strobe_reported(bench);
  bench.run_until([&] { return bench.rx[1].nack_after_report >= 0; }, 200);
  int64_t outstanding_nack = bench.rx[1].nack_after_report >= 0 ? bench.rx[1].nack_after_report - at : -1;
  check_report_nack(bench, at, "NACK outstanding");
  bench.run_until([&] { return bench.rx[1].commits > commits; }, 2400);
  int64_t resumed = bench.rx[1].commits > commits ? bench.cycle - at : -1;
  if (resumed < 0 || bench.events[0][ev_retry_timeout] != timeouts)
    bench.report.error(bench.cycle, "report_nack",
                       format("B committed its next frame %lld cycles after the strobe, A's retry timer expired %lld "
                              "times", (long long)resumed,
                              (long long)(bench.events[0][ev_retry_timeout] - timeouts)));
  bench.run(2000);

  // strobes under load with none outstanding, at different points of A's frames
  int64_t worst = 0;
  const int strobes = 6;
  for (int round = 0; round < strobes; round++) {
    bench.run_until([&] { return bench.tx[0].frame_words() >= 5 + 9 * round; }, 5000);
    at = strobe_reported(bench);
    bench.run_until([&] { return bench.rx[1].nack_after_report >= 0; }, 200);
    if (check_report_nack(bench, at, "under load"))
      worst = std::max(worst, bench.rx[1].nack_after_report - at);
    bench.run(3000);
  }

  // a map switch at B, then the strobe while A already resends B's E; the resume is a figure, not checked
  const int64_t report_delay = 80;
  int64_t resume[2] = {-1, -1};
  for (int variant = 0; variant < 2; variant++) {
    bench.run_until([&] { return bench.tx[0].frame_words() >= 20; }, 5000);
    int64_t previous = bench.rx[1].switch_at;
    bench.channel[0].lane_switch(bench.cycle, 6);
    for (int e = 0; e < 2; e++) bench.channel[e].config.rate_num = 3;
    bench.run_until([&] { return bench.rx[1].switch_at != previous; }, 500);
    int64_t switched = bench.rx[1].switch_at;
    if (variant) {
      bench.run_until([&] { return bench.cycle >= switched + report_delay; }, 500);
      at = strobe_reported(bench);
      bench.run_until([&] { return bench.rx[1].nack_after_report >= 0; }, 200);
      check_report_nack(bench, at, "after a switch");
    }
    bench.run_until([&] { return bench.rx[1].first_commit_after_switch >= 0; }, 3000);
    resume[variant] = bench.rx[1].first_commit_after_switch - switched;
    for (int e = 0; e < 2; e++) bench.channel[e].config.rate_num = 4;
    bench.run(3000);
  }

  // nothing to resend: every frame acknowledged, so E equals A's next
  bench.drain(20000);
  bench.run(500);
  int64_t resent = bench.tx[0].resent_frames;
  uint8_t next = bench.tx[0].next;
  at = strobe_reported(bench);
  bench.run(500);
  check_report_nack(bench, at, "idle link");
  if (bench.rx[1].nack_after_report_seq != next)
    bench.report.error(bench.cycle, "report_nack",
                       format("idle link: NACK(%d) with A's next at %d", bench.rx[1].nack_after_report_seq, next));
  if (bench.tx[0].resent_frames != resent)
    bench.report.error(bench.cycle, "resend", "idle link: A resent a frame on NACK(next)");

  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 10;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("NACK outstanding: strobe to NACK %lld cycles, to B's next commit %lld cycles, retry "
                        "timeouts at A %lld; under load %d strobes, NACK at most %lld cycles after each; idle "
                        "link: NACK(%d) with A's next %d, frames resent %lld; switch at B to its first commit "
                        "%lld cycles, %lld with the strobe %lld cycles after the switch; %s",
                        (long long)outstanding_nack, (long long)resumed,
                        (long long)(bench.events[0][ev_retry_timeout] - timeouts), strobes, (long long)worst,
                        bench.rx[1].nack_after_report_seq, next, (long long)(bench.tx[0].resent_frames - resent),
                        (long long)resume[0], (long long)resume[1], (long long)report_delay,
                        delivery_text(bench).c_str()));
}

// marked NACK at A's transmitter, forged on B's line

static uint32_t nack_word(uint8_t number, bool marked) { return control_word(code_ack, number, marked ? 3 : 1); }

// wait until A is inside frame n with at least the given words, first sending or resend as asked
static int frame_in_progress(Bench &bench, int words, int first, int number = -1) {
  const TxMonitor &tx = bench.tx[0];
  bool seen = bench.run_until(
      [&] {
        return tx.frame_words() >= words && (first < 0 || tx.frame_first() == bool(first)) &&
               (number < 0 || tx.frame_number() == number);
      },
      6000);
  return seen ? tx.frame_number() : -1;
}

struct Reaction {
  int64_t aborts = 0;
  int first_sdf = -1;
  bool again = false;  // SDF n sent again
};

// long packets from A only, so that most frames have 64 data words
static void long_frames(Bench &bench) {
  bench.source[0].config.min_length = bench.source[0].config.max_length = kMaxLength;
  bench.source[1].config.enabled = false;
}

// long packets from A, so that its frames have 64 data words, and random traffic from B
static void long_frames_at_a(Bench &bench) {
  bench.source[0].config.min_length = bench.source[0].config.max_length = kMaxLength;
}

// what A does in the cycles after a forged NACK
static Reaction forge_and_watch(Bench &bench, uint32_t word, int64_t cycles) {
  TxMonitor &tx = bench.tx[0];
  Reaction reaction;
  int64_t from = bench.cycle;
  uint8_t number = uint8_t(word >> 8);
  int64_t aborts = tx.aborts;
  tx.sdf_seen.clear();
  tx.sdf_after = bench.cycle;
  bench.channel[1].forge(word, bench.cycle);
  bench.run(cycles);
  reaction.aborts = tx.aborts - aborts;
  // an SDF that reaches the line within the abort grace was selected before the NACK took effect
  for (const auto &seen : tx.sdf_seen)
    if (reaction.first_sdf < 0 && (seen.first - from > kAbortGrace + 2 || &seen == &tx.sdf_seen.back()))
      reaction.first_sdf = seen.second;
    else if (reaction.first_sdf < 0 && seen.second == number)
      reaction.first_sdf = seen.second;
  reaction.again = tx.selected_at[number] > from;
  tx.sdf_after = -1;
  return reaction;
}

static void request_at_a(Bench &bench, int kind) {
  if (kind == 0)
    bench.channel[1].forge(nack_word(bench.tx[0].base, false), bench.cycle);
  else
    bench.channel[1].forge_switch(bench.cycle);
}

static const char *const kRequestNames[2] = {"NACK", "map switch"};

static bool marked_ignored(Bench &bench, const std::string &name) {
  long_frames(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(3000);
  int rounds = 0, ignored = 0;
  int64_t marked_before = bench.tx[0].marked_ignored, doubtful_before = bench.tx[0].marked_doubtful;

  // a first-time frame, long after the last resend request
  for (int round = 0; round < 6; round++, rounds++) {
    int number = frame_in_progress(bench, 8 + 7 * round, 1);
    if (number < 0 || bench.cycle - bench.tx[0].resend_at < 200) {
      bench.report.error(bench.cycle, "scenario", format("round %d: no first-time frame in progress", round));
      continue;
    }
    Reaction reaction = forge_and_watch(bench, nack_word(number, true), 400);
    if (reaction.aborts || reaction.again)
      bench.report.error(bench.cycle, "marked",
                         format("marked NACK(%d) in its first sending: %lld EDF_ABORT, SDF %d sent again %d",
                                number, (long long)reaction.aborts, number, reaction.again));
    else
      ignored++;
    bench.run(500);
  }

  // the resend of frame n after a NACK and after a map switch
  for (int kind = 0; kind < 2; kind++)
    for (int round = 0; round < 4; round++, rounds++) {
      int number = frame_in_progress(bench, 40, 1);
      if (kind == 0)
        bench.channel[1].forge(nack_word(uint8_t(number), false), bench.cycle);
      else
        request_at_a(bench, kind);
      number = frame_in_progress(bench, 4 + 8 * round, 0, number);
      if (number < 0) {
        bench.report.error(bench.cycle, "scenario",
                           format("round %d: frame not resent after the %s", round, kRequestNames[kind]));
        continue;
      }
      Reaction reaction = forge_and_watch(bench, nack_word(number, true), 400);
      if (reaction.aborts || reaction.again)
        bench.report.error(bench.cycle, "marked",
                           format("marked NACK(%d) during its resend after a %s: %lld EDF_ABORT, SDF %d sent again %d",
                                  number, kRequestNames[kind], (long long)reaction.aborts, number, reaction.again));
      else
        ignored++;
      bench.run(800);
    }

  // the resend of base after the retry timer, with B's ACKs lost
  {
    int64_t timeouts = bench.events[0][ev_retry_timeout];
    bench.channel[1].drop_acks = true;
    bench.run_until([&] { return bench.events[0][ev_retry_timeout] > timeouts; }, 4000);
    int number = frame_in_progress(bench, 12, 0, bench.tx[0].base);
    rounds++;
    if (number < 0 || bench.events[0][ev_retry_timeout] == timeouts) {
      bench.report.error(bench.cycle, "scenario", "no resend of base after the retry timer");
    } else {
      Reaction reaction = forge_and_watch(bench, nack_word(number, true), 60);
      if (reaction.aborts || reaction.again)
        bench.report.error(bench.cycle, "marked",
                           format("marked NACK(%d) during its resend after the retry timer: %lld EDF_ABORT, "
                                  "SDF %d sent again %d", number, (long long)reaction.aborts, number, reaction.again));
      else
        ignored++;
    }
    bench.channel[1].drop_acks = false;
  }

  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_min[0] = 1;
  expect.timeouts_max[0] = 3;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d marked NACK(n) after SDF n was selected since the last resend request (first "
                        "sending, resend after a NACK, a map switch and the retry timer): %d taken as ACK(n) "
                        "without EDF_ABORT or resend (monitor: %lld ignored, %lld within the abort grace of the "
                        "request); %s",
                        rounds, ignored, (long long)(bench.tx[0].marked_ignored - marked_before),
                        (long long)(bench.tx[0].marked_doubtful - doubtful_before),
                        delivery_text(bench).c_str()));
}

static bool marked_obeyed(Bench &bench, const std::string &name) {
  long_frames(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(3000);
  int rounds = 0, obeyed = 0;
  for (int kind = 0; kind < 2; kind++)
    for (int round = 0; round < 5; round++, rounds++) {
      // B's ACKs lost, so A keeps frames base to base + 3 and more
      bench.channel[1].drop_acks = true;
      bench.run_until([&] { return uint8_t(bench.tx[0].next - bench.tx[0].base) >= 5; }, 4000);
      uint8_t base = bench.tx[0].base;
      request_at_a(bench, kind);
      int number = frame_in_progress(bench, 4 + 10 * round, 0, base);
      if (number < 0 || !bench.tx[0].selected_since(base) || bench.tx[0].selected_since(uint8_t(base + 2))) {
        bench.report.error(bench.cycle, "scenario",
                           format("round %d: A is not resending frame %d after the %s", round, base,
                                  kRequestNames[kind]));
        bench.channel[1].drop_acks = false;
        bench.run(3000);
        continue;
      }
      uint8_t target = base + 2;
      Reaction reaction = forge_and_watch(bench, nack_word(target, true), 120);
      if (reaction.aborts < 1 || reaction.first_sdf != target)
        bench.report.error(bench.cycle, "marked",
                           format("marked NACK(%d) with SDF %d selected only before the %s: %lld EDF_ABORT, next "
                                  "SDF %d",
                                  target, target, kRequestNames[kind], (long long)reaction.aborts,
                                  reaction.first_sdf));
      else
        obeyed++;
      bench.channel[1].drop_acks = false;
      bench.run(3000);
    }
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = 4;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d marked NACK(base + 2) during the resend of base after a NACK or a map switch: %d "
                        "obeyed (EDF_ABORT, then SDF base + 2); %s",
                        rounds, obeyed, delivery_text(bench).c_str()));
}

static bool unmarked_obeyed(Bench &bench, const std::string &name) {
  long_frames(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(3000);
  int rounds = 0, obeyed = 0;
  for (int kind = -1; kind < 2; kind++)
    for (int round = 0; round < 4; round++, rounds++) {
      int number;
      if (kind < 0) {
        number = frame_in_progress(bench, 8 + 12 * round, 1);
      } else {
        number = frame_in_progress(bench, 40, 1);
        if (kind == 0)
          bench.channel[1].forge(nack_word(uint8_t(number), false), bench.cycle);
        else
          request_at_a(bench, kind);
        number = frame_in_progress(bench, 4 + 8 * round, 0, number);
      }
      if (number < 0 || !bench.tx[0].selected_since(number)) {
        bench.report.error(bench.cycle, "scenario", format("round %d: no frame in progress", round));
        continue;
      }
      Reaction reaction = forge_and_watch(bench, nack_word(number, false), 120);
      if (!reaction.again || reaction.first_sdf != number)
        bench.report.error(bench.cycle, "unmarked",
                           format("NACK(%d) without the mark, SDF %d selected since the last request: SDF %d "
                                  "sent again %d, next SDF %d",
                                  number, number, number, reaction.again, reaction.first_sdf));
      else
        obeyed++;
      bench.run(800);
    }
  bench.drain(20000);
  bench.finish();
  Expect expect;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d NACK(n) without the mark while frame n is sent for the first time, resent after a "
                        "NACK or resent after a map switch: %d obeyed (SDF n sent again next); %s",
                        rounds, obeyed, delivery_text(bench).c_str()));
}

// the mark on B's NACKs: the report alone is marked, a NACK for any other reason is not

static std::vector<RxMonitor::SentNack> nacks_since(Bench &bench, int64_t from) {
  std::vector<RxMonitor::SentNack> found;
  for (const auto &nack : bench.rx[1].nacks)
    if (nack.cycle >= from) found.push_back(nack);
  return found;
}

static bool mark_sent(Bench &bench, const std::string &name) {
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  const char *const kinds[6] = {"report alone",
                                "map switch alone",
                                "switch and report in one cycle",
                                "report while the switch NACK waits",
                                "switch while the repeat waits",
                                "report with an error NACK outstanding"};
  const int expect_mark[6] = {1, 0, 0, 0, 0, 1};
  int checked = 0;
  for (int kind = 0; kind < 6; kind++)
    for (int round = 0; round < 3; round++) {
      bench.run_until([&] { return bench.tx[0].frame_words() >= 10 + 15 * round; }, 5000);
      if (kind == 5) {
        int64_t nacks = bench.tx[1].nacks_sent;
        bench.channel[0].corrupt_data = 1;
        bench.run_until([&] { return bench.tx[1].nacks_sent > nacks; }, 2000);
        bench.run(2);
        if (!bench.rx[1].nack_out()) bench.report.error(bench.cycle, "scenario", "no NACK outstanding at B");
      }
      int64_t from = bench.cycle;
      switch (kind) {
        case 0:
        case 5:
          bench.report_pulse[1] = true;
          break;
        case 1:
          bench.channel[0].forge_switch(bench.cycle);
          break;
        case 2:
          bench.channel[0].forge_switch(bench.cycle);
          bench.report_pulse[1] = true;
          break;
        case 3:
          bench.channel[1].hold_ready = 12 + round;
          bench.channel[0].forge_switch(bench.cycle);
          bench.run(3 + round * 3);
          bench.report_pulse[1] = true;
          break;
        case 4:
          bench.channel[1].hold_ready = 12 + round;
          bench.report_pulse[1] = true;
          bench.run(3 + round * 3);
          bench.channel[0].forge_switch(bench.cycle);
          break;
      }
      bench.run(60);
      auto found = nacks_since(bench, from);
      int marked = 0;
      for (const auto &nack : found) marked += (nack.byte2 & 2) ? 1 : 0;
      if (found.size() != 1 || marked != expect_mark[kind])
        bench.report.error(bench.cycle, "mark",
                           format("%s: B sent %zu NACKs in 60 cycles, %d of them marked, expected one %s", kinds[kind],
                                  found.size(), marked, expect_mark[kind] ? "marked" : "unmarked"));
      else
        checked++;
      bench.run(2500);
    }
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[0] = expect.timeouts_max[1] = 10;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("18 strobes and switches at B (report alone, switch alone, both in one cycle, each while "
                        "the other's NACK waits at a stalled channel, report with an error NACK outstanding): %d "
                        "gave exactly one NACK with the expected mark; %s",
                        checked, delivery_text(bench).c_str()));
}

// faults in A's frames at B and B's answer

enum FrameFault { fault_word, fault_crc, fault_edf, fault_sdf, fault_abort };
static const char *const kFaultNames[5] = {"erroneous word", "bad CRC-16", "lost EDF", "lost SDF", "lost EDF_ABORT"};

// on A's line, in the next data word, EDF or SDF that A sends
static void hit(Bench &bench, int kind, int number = -1) {
  Channel &line = bench.channel[0];
  line.hit_arrival = line.fault_arrival = -1;
  line.hit_number = number;
  switch (kind) {
    case fault_word: line.corrupt_data = 1; break;
    case fault_crc: line.hit = Channel::hit_flip; break;
    case fault_edf: line.hit = Channel::hit_edf; break;
    case fault_sdf: line.hit = Channel::hit_sdf; break;
    case fault_abort: line.hit = Channel::hit_abort; break;
  }
}

// B's NACKs after a cycle and up to another
static std::vector<RxMonitor::SentNack> nacks_between(Bench &bench, int64_t from, int64_t to) {
  std::vector<RxMonitor::SentNack> found;
  for (const auto &nack : bench.rx[1].nacks)
    if (nack.cycle > from && nack.cycle <= to) found.push_back(nack);
  return found;
}

struct Answer {
  int64_t fault = -1, nack = -1;
  int expected = -1, count = 0;
  RxMonitor::SentNack first{};
};

// run until the word that shows the hit has reached B
static int64_t shown_at_b(Bench &bench, int64_t limit) {
  const Channel &line = bench.channel[0];
  bench.run_until([&] { return line.fault_arrival >= 0 && bench.cycle > line.fault_arrival; }, limit);
  return line.fault_arrival;
}

// run until the word that shows the hit has reached B and the at-once bound has passed
static Answer answer_hit(Bench &bench, int64_t limit) {
  const Channel &line = bench.channel[0];
  Answer answer;
  if (!bench.run_until([&] { return line.fault_arrival >= 0 && bench.cycle > line.fault_arrival; }, limit))
    return answer;
  answer.fault = line.fault_arrival;
  answer.expected = bench.rx[1].expected;
  bench.run_until([&] { return bench.cycle > answer.fault + kNackAtOnce; }, kNackAtOnce + 2);
  auto found = nacks_between(bench, answer.fault, answer.fault + kNackAtOnce);
  answer.count = int(found.size());
  if (!found.empty()) {
    answer.first = found[0];
    answer.nack = found[0].cycle;
  }
  return answer;
}

// one unmarked NACK(E) within the at-once bound of the word that shows the fault
static bool check_at_once(Bench &bench, const Answer &answer, const std::string &what) {
  if (answer.fault < 0) {
    bench.report.error(bench.cycle, "scenario", what + ": the hit was not made or not shown at B");
    return false;
  }
  int64_t at_once = bench.break_mode == "resendnack" ? 0 : kNackAtOnce;
  bool good = answer.count == 1 && !(answer.first.byte2 & 2) && answer.first.number == answer.expected &&
              answer.nack - answer.fault <= at_once;
  if (!good)
    bench.report.error(bench.cycle, "resend_nack",
                       format("%s: B sent %d NACKs in the %lld cycles after the fault reached it at cycle %lld "
                              "(E = %d), expected one unmarked NACK(%d)%s",
                              what.c_str(), answer.count, (long long)at_once, (long long)answer.fault,
                              answer.expected, answer.expected,
                              answer.count ? format(", first NACK(%d) byte 2 %d after %lld cycles", answer.first.number,
                                                    answer.first.byte2, (long long)(answer.nack - answer.fault))
                                                 .c_str()
                                           : ""));
  return good;
}

// fault at B to frame E committed: NACK at once, the line to A, A's abort, then EDF_ABORT, one ACK or FCT,
// SDF, 64 data words and EDF at the line's rate, and the line back to B
static int64_t recovery_bound(const Bench &bench) {
  const ChannelConfig &line = bench.channel[0].config;
  int64_t words = 1 + 1 + 1 + kMaxFrame + 1;
  return kNackAtOnce + 2 * line.delay + kAbortGrace + (words * line.rate_den + line.rate_num - 1) / line.rate_num;
}

// the SDFs that A sends once B's NACK has reached it
static void watch_resend(Bench &bench, const Answer &answer) {
  if (answer.nack < 0) return;
  bench.tx[0].sdf_seen.clear();
  bench.tx[0].sdf_after = answer.nack + bench.channel[1].config.delay - 1;
}

// an SDF that reaches the line within the abort grace was selected before the NACK took effect
static void check_obeyed(Bench &bench, const Answer &answer, const std::string &what) {
  TxMonitor &tx = bench.tx[0];
  if (answer.nack >= 0) {
    int64_t arrival = answer.nack + bench.channel[1].config.delay;
    uint8_t number = uint8_t(answer.expected);
    auto &seen = tx.sdf_seen;
    bool early = !seen.empty() && seen[0].first <= arrival + kAbortGrace;
    bool obeyed = (!seen.empty() && seen[0].second == number) ||
                  (early && seen.size() > 1 && seen[1].second == number);
    if (!obeyed)
      bench.report.error(bench.cycle, "obey",
                         format("%s: A's first SDF after B's NACK(%d) reached it is %d", what.c_str(), number,
                                seen.empty() ? -1 : seen[0].second));
  }
  tx.sdf_after = -1;
}

// A resends frame E at once on B's NACK, and B commits it without a retry timeout within the bound
static int64_t recover(Bench &bench, const Answer &answer, const std::string &what, bool watched = false) {
  if (answer.fault < 0) return -1;
  uint8_t number = uint8_t(answer.expected);
  int64_t timeouts = bench.events[0][ev_retry_timeout];
  if (!watched) watch_resend(bench, answer);
  bench.run_until([&] { return bench.rx[1].expected != number; }, 2400 + 1200);
  int64_t committed = bench.rx[1].expected != number ? bench.rx[1].last_commit - answer.fault : -1;
  int64_t bound = bench.break_mode == "resendbound" ? 10 : recovery_bound(bench);
  if (bench.events[0][ev_retry_timeout] != timeouts)
    bench.report.error(bench.cycle, "timer", format("%s: A's retry timer expired before frame %d was committed",
                                                    what.c_str(), number));
  if (committed < 0 || committed > bound)
    bench.report.error(bench.cycle, "resend_bound",
                       format("%s: frame %d committed at B %lld cycles after the fault, bound %lld", what.c_str(),
                              number, (long long)committed, (long long)bound));
  check_obeyed(bench, answer, what);
  return committed;
}

// no unmarked NACK from B after the one that made a NACK outstanding, until SDF E reaches B; a marked one
// answers a report and may leave at any time
static void check_held(Bench &bench, int64_t nacked, int64_t until, const std::string &what) {
  int64_t from = bench.break_mode == "heldnack" ? nacked - 1 : nacked;
  auto found = nacks_between(bench, from, until);
  auto marked = [](const RxMonitor::SentNack &nack) { return (nack.byte2 & 2) != 0; };
  found.erase(std::remove_if(found.begin(), found.end(), marked), found.end());
  if (!found.empty())
    bench.report.error(bench.cycle, "held",
                       format("%s: B sent NACK(%d) at cycle %lld with the NACK of cycle %lld outstanding and no SDF "
                              "numbered E before cycle %lld",
                              what.c_str(), found[0].number, (long long)found[0].cycle, (long long)nacked,
                              (long long)until));
}

// B's single NACK for a hit on a first-time frame, taken by the channel or lost on it
static int64_t first_nack(Bench &bench, int kind, bool lose, const std::string &what, int *number) {
  int frame = frame_in_progress(bench, 10, 1);
  bench.channel[1].drop_nacks = lose ? 1 : 0;
  hit(bench, kind);
  Answer answer = answer_hit(bench, 3000);
  *number = answer.expected;
  if (frame < 0 || answer.count != 1 || (answer.first.byte2 & 2) || answer.first.number != answer.expected) {
    bench.report.error(bench.cycle, "scenario",
                       format("%s: no single unmarked NACK from B for the %s in frame %d", what.c_str(),
                              kFaultNames[kind], frame));
    bench.channel[1].drop_nacks = 0;
    return -1;
  }
  return answer.nack;
}

static std::string bound_text(Bench &bench, int64_t worst) {
  return format("at most %lld cycles from the fault to the commit (bound %lld: %lld at once, 2 x %d of line, %lld "
                "abort grace, %lld for 68 words at %d of %d slots)",
                (long long)worst, (long long)recovery_bound(bench), (long long)kNackAtOnce,
                bench.channel[0].config.delay, (long long)kAbortGrace,
                (long long)(recovery_bound(bench) - kNackAtOnce - 2 * bench.channel[0].config.delay - kAbortGrace),
                bench.channel[0].config.rate_num, bench.channel[0].config.rate_den);
}

// the resend of B's E corrupted after A selected it, with B's switch NACK outstanding and the marked NACK taken
// as an ACK: SDF E ended the switch NACK, so the error gets NACK(E) at once
static bool reported_resend_hit(Bench &bench, const std::string &name) {
  long_frames_at_a(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(6000);
  int64_t worst = 0, worst_nack = 0;
  int answered = 0;
  const int rounds = 6;
  for (int round = 0; round < rounds; round++) {
    // the report 20 cycles after the hit, before SDF E reaches B; from round 3 when SDF E has reached it, as
    // when the first ALIGN of the answer round was lost
    bool late = round >= rounds / 2;
    std::string what = format("round %d, report %s SDF E", round, late ? "after" : "before");
    bench.run_until([&] { return bench.tx[0].frame_words() >= 20; }, 5000);
    int64_t previous = bench.rx[1].switch_at;
    bench.channel[0].lane_switch(bench.cycle, 6);
    bench.run_until([&] { return bench.rx[1].switch_at != previous; }, 500);
    int64_t switched = bench.rx[1].switch_at;
    uint8_t expected = bench.rx[1].expected;
    int number = frame_in_progress(bench, late ? 12 : 3, 0, expected);
    hit(bench, fault_word);
    if (late)
      bench.run_until([&] { return bench.rx[1].sdf_expected_at > switched; }, 200);
    else
      bench.run(20);
    int64_t ignored = bench.tx[0].marked_ignored;
    bool outstanding = bench.rx[1].nack_out();
    int64_t at = strobe_reported(bench);
    Answer answer = answer_hit(bench, 200);
    check_report_nack(bench, at, what.c_str());
    int64_t marked = bench.rx[1].nack_after_report;
    bool in_frame = bench.rx[1].sdf_expected_at > switched && bench.rx[1].sdf_expected_at < answer.fault;
    if (number < 0 || outstanding == late || !in_frame || marked < 0 || marked >= answer.fault)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: resend of %d %s, switch NACK outstanding at the strobe %d, SDF %d at B before "
                                "the error %d, marked NACK before it %d",
                                what.c_str(), expected, number < 0 ? "not seen" : "seen", outstanding, expected,
                                in_frame, marked >= 0 && marked < answer.fault));
    if (check_at_once(bench, answer, what)) {
      answered++;
      worst_nack = std::max(worst_nack, answer.nack - answer.fault);
    }
    int64_t committed = recover(bench, answer, what);
    if (bench.tx[0].marked_ignored != ignored + 1)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: marked NACKs taken as ACK at A %lld, expected 1", what.c_str(),
                                (long long)(bench.tx[0].marked_ignored - ignored)));
    worst = std::max(worst, committed);
    bench.run(3000);
  }
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_max[1] = 2;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d resends of B's E hit by an erroneous word after a switch at B, with the report taken as "
                        "an ACK before SDF E reached B in half of them and after it in the others: %d answered by one "
                        "unmarked NACK(E), at most %lld cycles after the error; %s, retry timeouts at A %lld; %s",
                        rounds, answered, (long long)worst_nack, bound_text(bench, worst).c_str(),
                        (long long)bench.events[0][ev_retry_timeout], delivery_text(bench).c_str()));
}

// a NACK outstanding, then the resend of E hit after its SDF
static bool sdf_ends_nack(Bench &bench, const std::string &name) {
  long_frames_at_a(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  int64_t worst = 0, worst_nack = 0;
  int answered = 0, rounds = 0;
  for (int kind = fault_word; kind <= fault_edf; kind++)
    for (int round = 0; round < 2; round++, rounds++) {
      std::string what = format("%s in the resend after %d words", kFaultNames[kind], round ? 30 : 1);
      int number = -1;
      int64_t nacked = first_nack(bench, fault_word, false, what, &number);
      if (nacked < 0) {
        bench.run(3000);
        continue;
      }
      int resend = frame_in_progress(bench, round ? 30 : 1, 0, number);
      if (bench.break_mode == "obey") bench.channel[1].drop_nacks = 1;
      hit(bench, kind);
      Answer answer = answer_hit(bench, 1000);
      bool in_frame = bench.rx[1].sdf_expected_at > nacked && bench.rx[1].sdf_expected_at < answer.fault;
      if (resend < 0 || !in_frame)
        bench.report.error(bench.cycle, "scenario",
                           format("%s: resend of %d %s, its SDF at B between the NACK and the fault %d",
                                  what.c_str(), number, resend < 0 ? "not seen" : "seen", in_frame));
      if (check_at_once(bench, answer, what)) {
        answered++;
        worst_nack = std::max(worst_nack, answer.nack - answer.fault);
      }
      worst = std::max(worst, recover(bench, answer, what));
      bench.run(1500);
    }
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%d resends of B's E hit after their SDF with B's NACK(E) outstanding (erroneous word, bad "
                        "CRC-16, lost EDF; after 1 and 30 words): %d answered by one unmarked NACK(E), at most %lld "
                        "cycles after the word that shows the fault; %s, retry timeouts at A %lld; %s",
                        rounds, answered, (long long)worst_nack, bound_text(bench, worst).c_str(),
                        (long long)bench.events[0][ev_retry_timeout], delivery_text(bench).c_str()));
}

// B's NACK lost, so it stays outstanding while A sends E + 1 onwards: an erroneous word within the hold-off and
// the faults without one get no NACK, and an erroneous word after the hold-off gets NACK(E) again at once, which
// A obeys without its retry timer; in the last round that repeat is lost too, so E waits for the retry timer
static bool ahead_held(Bench &bench, const std::string &name) {
  long_frames_at_a(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  int64_t worst = 0, worst_repeat = 0, earliest = -1, latest = -1;
  int held_hits = 0, repeats = 0;
  const int rounds = 3;
  for (int round = 0; round < rounds; round++) {
    bool lost = round == rounds - 1;
    std::string what = format("round %d%s", round, lost ? ", repeat lost" : "");
    int number = -1;
    int64_t nacked = first_nack(bench, fault_word, true, what, &number);
    if (nacked < 0) {
      bench.run(3000);
      continue;
    }
    int64_t timeouts = bench.events[0][ev_retry_timeout];

    // an erroneous word in frame E within the hold-off
    hit(bench, fault_word);
    int64_t inside = shown_at_b(bench, 200);
    if (inside < 0 || inside - nacked > kNackHold - kHoldSlack)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: erroneous word at B %lld cycles after its NACK(%d) left, not within the "
                                "hold-off", what.c_str(), (long long)(inside - nacked), number));
    else
      held_hits++;
    latest = std::max(latest, inside - nacked);

    // faults without an erroneous word in the first-time frames after E
    int64_t shown[4] = {-1, -1, -1, -1};
    int frames[4] = {-1, -1, -1, -1};
    int last = number;
    for (int kind = fault_crc; kind <= fault_sdf; kind++) {
      bench.run_until([&] { return bench.tx[0].frame_first() && bench.tx[0].frame_number() != last; }, 1000);
      frames[kind] = last = bench.tx[0].frame_number();
      if (kind == fault_sdf) frames[kind] = uint8_t(last + 1);
      hit(bench, kind);
      shown_at_b(bench, 1000);
      shown[kind] = bench.channel[0].fault_arrival;
    }

    // an erroneous word after the hold-off
    bench.run_until([&] { return bench.tx[0].frame_first() && bench.tx[0].frame_number() != last; }, 1000);
    frames[fault_word] = bench.tx[0].frame_number();
    if (lost) bench.channel[1].drop_nacks = 1;
    hit(bench, fault_word);
    Answer answer = answer_hit(bench, 1000);
    for (int kind = fault_crc; kind <= fault_sdf + 1; kind++) {
      int index = kind > fault_sdf ? fault_word : kind;
      int64_t at = kind > fault_sdf ? answer.fault : shown[index];
      uint8_t distance = uint8_t(frames[index] - number);
      bool ahead = frames[index] >= 0 && distance >= 1 && distance <= kWindow;
      if (at < 0 || !ahead || (kind <= fault_sdf && answer.fault >= 0 && at >= answer.fault))
        bench.report.error(bench.cycle, "scenario",
                           format("%s: %s in frame %d not shown at B after frame %d", what.c_str(),
                                  kFaultNames[index], frames[index], number));
      else if (kind <= fault_sdf)
        held_hits++;
    }
    if (answer.fault >= 0 && answer.fault - nacked < kNackHold + kHoldSlack)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: erroneous word after E at B %lld cycles after the NACK left, within the hold-off",
                                what.c_str(), (long long)(answer.fault - nacked)));
    if (answer.fault >= 0) earliest = earliest < 0 ? answer.fault - nacked : std::min(earliest, answer.fault - nacked);
    check_held(bench, nacked, answer.fault, what);
    if (check_at_once(bench, answer, what + ", erroneous word after the hold-off")) {
      repeats++;
      worst_repeat = std::max(worst_repeat, answer.nack - answer.fault);
    }

    if (!lost) {
      worst = std::max(worst, recover(bench, answer, what + ", resend of E after the repeated NACK"));
      bench.run(2000);
      continue;
    }

    // the repeat lost as well: no further NACK, and the retry timer resends E
    if (bench.channel[1].drop_nacks != 0)
      bench.report.error(bench.cycle, "scenario", what + ": the repeated NACK was not lost on the line");
    bench.channel[1].drop_nacks = 0;
    bench.run_until([&] { return bench.events[0][ev_retry_timeout] > timeouts; }, 3000);
    bench.run_until([&] { return bench.rx[1].sdf_expected_at > nacked; }, 1000);
    int64_t ended = bench.rx[1].sdf_expected_at;
    if (bench.events[0][ev_retry_timeout] != timeouts + 1 || ended <= answer.fault)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: A's retry timer expired %lld times, SDF %d at B after the repeat %d",
                                what.c_str(), (long long)(bench.events[0][ev_retry_timeout] - timeouts), number,
                                ended > answer.fault));
    if (answer.nack >= 0) check_held(bench, answer.nack, ended, what + ", after the repeat");
    frame_in_progress(bench, 4, 0, number);
    hit(bench, fault_word);
    Answer again = answer_hit(bench, 1000);
    check_at_once(bench, again, what + ", resend of E after the retry timer");
    worst = std::max(worst, recover(bench, again, what + ", resend of E after the retry timer"));
    bench.run(2000);
  }
  bench.drain(20000);
  bench.finish();
  Expect expect;
  expect.timeouts_min[0] = expect.timeouts_max[0] = 1;
  general_counters(bench, expect);
  return verdict(bench, name,
                 format("%d NACK(E) lost on the line, then %d hits at B with no NACK (an erroneous word in frame E at "
                        "most %lld cycles after the NACK left, and a bad CRC-16, lost EDF and lost SDF in the "
                        "first-time frames after E); an erroneous word at least %lld cycles after the NACK answered "
                        "%d times by one unmarked NACK(E), at most %lld cycles after it, and E resent without the "
                        "retry timer; in the last round that repeat lost too, E resent after the retry timer; %s, "
                        "retry timeouts at A %lld; %s",
                        rounds, held_hits, (long long)latest, (long long)earliest, repeats, (long long)worst_repeat,
                        bound_text(bench, worst).c_str(), (long long)bench.events[0][ev_retry_timeout],
                        delivery_text(bench).c_str()));
}

// B's NACK lost, then an erroneous word at B from 36 to 60 cycles after it left: one that arrives within
// the hold-off gets no NACK, one after it gets NACK(E) again at once; E is then resent on the first repeat
static bool repeat_edge(Bench &bench, const std::string &name) {
  long_frames_at_a(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  int64_t worst = 0, held_last = -1, repeat_first = -1;
  int held = 0, repeated = 0, rounds = 0;
  for (int offset = 36; offset <= 60; offset += 2, rounds++) {
    std::string what = format("erroneous word %d cycles after the NACK", offset);
    int number = -1;
    int64_t nacked = first_nack(bench, fault_word, true, what, &number);
    if (nacked < 0) {
      bench.run(3000);
      continue;
    }
    int64_t send_at = nacked + offset - bench.channel[0].config.delay;
    bench.run_until([&] { return bench.cycle >= send_at; }, 100);
    hit(bench, fault_word);
    Answer answer = answer_hit(bench, 200);
    int64_t since = answer.fault - nacked;
    bool inside = since <= kNackHold - kHoldSlack, outside = since >= kNackHold + kHoldSlack;
    if (answer.fault < 0 || since < offset || since > offset + 2)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: the hit shown at B %lld cycles after the NACK", what.c_str(), (long long)since));
    check_held(bench, nacked, answer.fault, what);
    if (answer.count) {
      repeated++;
      repeat_first = repeat_first < 0 ? since : std::min(repeat_first, since);
    } else {
      held++;
      held_last = std::max(held_last, since);
    }
    if (inside && answer.count)
      bench.report.error(bench.cycle, "held",
                         format("%s: B sent NACK(%d) %lld cycles after the word, within the hold-off", what.c_str(),
                                answer.first.number, (long long)(answer.nack - answer.fault)));
    if (outside) check_at_once(bench, answer, what);

    // a repeat resends E at once; without one, a later erroneous word brings it
    if (!answer.count) {
      bench.run_until([&] { return bench.cycle > nacked + kNackHold + kHoldSlack; }, 100);
      hit(bench, fault_word);
      answer = answer_hit(bench, 200);
      check_at_once(bench, answer, what + ", a later erroneous word");
    }
    worst = std::max(worst, recover(bench, answer, what + ", resend of E"));
    bench.run(1500);
  }
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%d NACK(E) lost, then an erroneous word 36 to 60 cycles after the NACK left "
                        "(hold-off %lld cycles, edge taken as +-%lld): %d held, the latest %lld cycles after the "
                        "NACK, %d answered by NACK(E) again at once, the earliest %lld cycles after it; %s, retry "
                        "timeouts at A %lld; %s",
                        rounds, (long long)kNackHold, (long long)kHoldSlack, held, (long long)held_last, repeated,
                        (long long)repeat_first, bound_text(bench, worst).c_str(),
                        (long long)bench.events[0][ev_retry_timeout], delivery_text(bench).c_str()));
}

// B's NACK lost and its ACKs too, then a switch at A: A resends from its base, B drops the duplicates, and the
// SDF of one is lost so that its words arrive outside a frame; none of it gets a NACK until SDF E
static bool duplicate_held(Bench &bench, const std::string &name) {
  long_frames_at_a(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  int64_t worst = 0, duplicates = 0, outside = 0;
  const int rounds = 2;
  for (int round = 0; round < rounds; round++) {
    std::string what = format("round %d", round);
    // ACKs already on the line still arrive, so A's base is read once they have
    bench.channel[1].drop_acks = true;
    bench.run(2 * bench.channel[1].config.delay);
    bench.run_until([&] { return uint8_t(bench.tx[0].next - bench.tx[0].base) >= 4; }, 2000);
    int number = -1;
    int64_t nacked = first_nack(bench, fault_word, true, what, &number);
    uint8_t base = bench.tx[0].base;
    if (nacked < 0 || uint8_t(number - base) < 3 || uint8_t(number - base) > kWindow) {
      bench.report.error(bench.cycle, "scenario",
                         format("%s: A's base %d is not at least 3 frames behind B's E %d", what.c_str(), base,
                                number));
      bench.channel[1].drop_acks = false;
      bench.run(3000);
      continue;
    }
    int64_t seen = bench.rx[1].duplicates, words = bench.rx[1].outside_words;
    hit(bench, fault_sdf, uint8_t(base + 1));
    bench.channel[1].forge_switch(bench.cycle);
    bench.run_until([&] { return bench.rx[1].sdf_expected_at > nacked; }, 3000);
    int64_t ended = bench.rx[1].sdf_expected_at;
    int64_t shown = bench.channel[0].fault_arrival;
    duplicates += bench.rx[1].duplicates - seen;
    outside += bench.rx[1].outside_words - words;
    if (ended <= nacked || shown < 0 || shown >= ended || bench.rx[1].duplicates - seen < 2 ||
        bench.rx[1].outside_words == words)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: SDF %d at B %d, duplicates %lld, words of %d outside a frame %lld before it",
                                what.c_str(), number, ended > nacked, (long long)(bench.rx[1].duplicates - seen),
                                uint8_t(base + 1), (long long)(bench.rx[1].outside_words - words)));
    check_held(bench, nacked, ended, what);

    frame_in_progress(bench, 4, 0, number);
    hit(bench, fault_word);
    Answer answer = answer_hit(bench, 1000);
    bench.channel[1].drop_acks = false;
    check_at_once(bench, answer, what + ", resend of E after the duplicates");
    worst = std::max(worst, recover(bench, answer, what + ", resend of E after the duplicates"));
    bench.run(2000);
  }
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%d NACK(E) lost with B's ACKs, then a switch at A: %lld duplicates at B and %lld words of a "
                        "duplicate whose SDF was lost, no NACK; the resend of E hit after its SDF and answered at "
                        "once, %s; %s",
                        rounds, (long long)duplicates, (long long)outside, bound_text(bench, worst).c_str(),
                        delivery_text(bench).c_str()));
}

// A obeys a NACK(E) forged on B's line and its EDF_ABORT is lost, so SDF E arrives inside frame E: that
// SDF makes B's NACK(E) and does not end it, so a hit later in the same frame gets no NACK
static bool sdf_inside_held(Bench &bench, const std::string &name) {
  long_frames(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  int64_t worst = 0;
  int answered = 0;
  const int rounds = 4;
  for (int round = 0; round < rounds; round++) {
    std::string what = format("round %d", round);

    // a frame that ends at once, with its EDF already selected, gets no EDF_ABORT; another one is tried
    int number = -1;
    bool quiet = false, aborted = false;
    for (int attempt = 0; attempt < 4 && !aborted; attempt++) {
      number = frame_in_progress(bench, 30 + 8 * round, 1);
      quiet = !bench.rx[1].nack_out() && uint8_t(bench.rx[1].expected) == number;
      int64_t aborts = bench.tx[0].aborts;
      hit(bench, fault_abort);
      bench.channel[1].forge(nack_word(uint8_t(number), false), bench.cycle);
      bench.run(kAbortGrace + 2);
      aborted = bench.tx[0].aborts > aborts;
      if (!aborted) {
        bench.channel[0].hit = Channel::hit_none;
        bench.run(1500);
      }
    }
    Answer answer = answer_hit(bench, 400);
    if (number < 0 || !quiet || !aborted)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: frame %d in progress with B's E %d and no NACK outstanding %d", what.c_str(),
                                number, bench.rx[1].expected, quiet));
    if (!check_at_once(bench, answer, what + ", SDF inside frame E")) {
      bench.run(3000);
      continue;
    }
    answered++;
    watch_resend(bench, answer);

    // the resend that A started before B's NACK reached it, hit after that NACK left
    frame_in_progress(bench, 10, 0, number);
    hit(bench, fault_word);
    shown_at_b(bench, 400);
    int64_t shown = bench.channel[0].fault_arrival;
    bench.run_until([&] { return bench.rx[1].sdf_expected_at > shown; }, 400);
    int64_t ended = bench.rx[1].sdf_expected_at;
    if (shown <= answer.nack || ended <= shown)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: hit in the resend at cycle %lld, not between B's NACK at %lld and the next SDF %d "
                                "at %lld",
                                what.c_str(), (long long)shown, (long long)answer.nack, number, (long long)ended));
    check_held(bench, answer.nack, ended, what);
    check_obeyed(bench, answer, what);

    // the SDF E of that restart ends the NACK
    frame_in_progress(bench, 4, 0, number);
    hit(bench, fault_word);
    Answer again = answer_hit(bench, 1000);
    check_at_once(bench, again, what + ", restart of E");
    worst = std::max(worst, recover(bench, again, what + ", restart of E"));
    bench.run(1500);
  }
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%d NACK(E) forged to A in frame E with its EDF_ABORT lost: %d SDF E inside frame E answered "
                        "by one unmarked NACK(E) at once, then a hit in the resend with no NACK and one in the restart "
                        "after it answered at once; %s, retry timeouts "
                        "at A %lld; %s",
                        rounds, answered, bound_text(bench, worst).c_str(),
                        (long long)bench.events[0][ev_retry_timeout], delivery_text(bench).c_str()));
}

// a marked NACK alone makes nothing outstanding, ends no NACK that is and starts no hold-off
static bool marked_alone(Bench &bench, const std::string &name) {
  long_frames_at_a(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  int64_t worst = 0, worst_nack = 0;
  int answered = 0, rounds = 0;
  for (int kind = fault_word; kind <= fault_sdf; kind++)
    for (int round = 0; round < 2; round++, rounds++) {
      std::string what = format("%s after a marked NACK, round %d", kFaultNames[kind], round);
      // far enough into A's frame that B has committed the one before, so nothing ends a NACK before the hit;
      // a lost SDF needs B between frames, so A's line is held after an EDF until the marked NACK has left
      int frame = frame_in_progress(bench, 30 + 20 * round, 1);
      if (kind == fault_sdf) {
        bench.run_until([&] { return bench.tx[0].frame_words() < 0; }, 200);
        bench.channel[0].hold_ready = 60;
        hit(bench, kind);
        int64_t held = bench.cycle;
        bench.run_until([&] { return bench.rx[1].last_commit > held; }, 100);
      }
      bool quiet = !bench.rx[1].nack_out() && nacks_between(bench, bench.cycle - 1000, bench.cycle).empty();
      int64_t at = strobe_reported(bench);
      bench.run_until([&] { return bench.rx[1].nack_after_report >= 0; }, 200);
      check_report_nack(bench, at, what.c_str());
      int64_t marked = bench.rx[1].nack_after_report;
      auto found = nacks_between(bench, at - 1, bench.cycle);
      if (frame < 0 || !quiet || found.size() != 1 || !(found[0].byte2 & 2))
        bench.report.error(bench.cycle, "scenario",
                           format("%s: no NACK outstanding before the strobe %d, NACKs after it %zu, the first "
                                  "marked %d",
                                  what.c_str(), quiet, found.size(), !found.empty() && (found[0].byte2 & 2)));
      if (kind != fault_sdf) hit(bench, kind);
      Answer answer = answer_hit(bench, 1000);
      int64_t ended = std::max(bench.rx[1].sdf_expected_at, bench.rx[1].last_commit);
      if (answer.fault >= 0 && (answer.fault <= marked || (ended > marked && ended < answer.fault)))
        bench.report.error(bench.cycle, "scenario",
                           format("%s: the fault reached B at cycle %lld, the marked NACK left at %lld and the last "
                                  "SDF numbered E or commit was at %lld",
                                  what.c_str(), (long long)answer.fault, (long long)marked, (long long)ended));
      if (check_at_once(bench, answer, what)) {
        answered++;
        worst_nack = std::max(worst_nack, answer.nack - answer.fault);
      }
      worst = std::max(worst, recover(bench, answer, what));
      bench.run(1500);
    }

  // a NACK lost on the line stays outstanding across the marked NACK, which starts no hold-off: an erroneous
  // word soon after it brings NACK(E) again at once
  int number = -1;
  int64_t nacked = first_nack(bench, fault_word, true, "marked NACK with one outstanding", &number);
  int64_t after_marked = -1, after_nack = -1;
  if (nacked >= 0) {
    bench.run(100);
    int64_t at = strobe_reported(bench);
    bench.run_until([&] { return bench.rx[1].nack_after_report >= 0; }, 200);
    check_report_nack(bench, at, "marked NACK with one outstanding");
    int64_t marked = bench.rx[1].nack_after_report;
    hit(bench, fault_word);
    Answer answer = answer_hit(bench, 1000);
    after_marked = answer.fault - marked;
    after_nack = answer.fault - nacked;
    if (marked < 0 || answer.fault < 0 || after_marked > kNackHold - kHoldSlack ||
        after_nack < kNackHold + kHoldSlack || bench.rx[1].expected != number)
      bench.report.error(bench.cycle, "scenario",
                         format("marked NACK with one outstanding: erroneous word at B %lld cycles after the marked "
                                "NACK and %lld after the lost one, E %d for NACK(%d)",
                                (long long)after_marked, (long long)after_nack, bench.rx[1].expected, number));
    check_held(bench, nacked, answer.fault, "marked NACK with one outstanding");
    check_at_once(bench, answer, "marked NACK with one outstanding, erroneous word after it");
    worst = std::max(worst, recover(bench, answer, "marked NACK with one outstanding, resend of E"));
  }
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%d faults after a marked NACK alone (erroneous word, bad CRC-16, lost EDF, lost SDF): %d "
                        "answered by one unmarked NACK(E), at most %lld cycles after the word that shows the fault; "
                        "%s; a marked NACK with a lost NACK outstanding, then an erroneous word %lld cycles after "
                        "the marked NACK and %lld after the lost one answered by NACK(E) again; retry timeouts at A "
                        "%lld; %s",
                        rounds, answered, (long long)worst_nack, bound_text(bench, worst).c_str(),
                        (long long)after_marked, (long long)after_nack, (long long)bench.events[0][ev_retry_timeout],
                        delivery_text(bench).c_str()));
}

// the report and a fault while the other's NACK waits at a stalled line leave as one unmarked NACK, which is
// outstanding: a hit before SDF E gets no NACK, one after it gets NACK(E) at once
static bool marked_merged(Bench &bench, const std::string &name) {
  long_frames_at_a(bench);
  if (!bench.start(kHandshakeLimit)) return verdict(bench, name, "link not up");
  bench.run(4000);
  int64_t worst = 0;
  int merged = 0, rounds = 0;
  const char *const orders[2] = {"report while the NACK waits", "fault while the repeat waits"};
  for (int order = 0; order < 2; order++)
    for (int round = 0; round < 2; round++, rounds++) {
      std::string what = format("%s, round %d", orders[order], round);
      int frame = frame_in_progress(bench, 10 + 20 * round, 1);
      hit(bench, fault_word);
      bench.run_until([&] { return bench.channel[0].hit_arrival >= 0; }, 200);
      int64_t due = bench.channel[0].hit_arrival;
      int hold = bench.break_mode == "merge" ? 0 : 24;
      int64_t strobe_at = order == 0 ? due + 3 : due - 5;
      bench.run_until([&] { return bench.cycle >= (order == 0 ? due - 3 : due - 6); }, 100);
      bench.channel[1].hold_ready = hold;
      bench.run_until([&] { return bench.cycle >= strobe_at; }, 100);
      int64_t from = std::min(strobe_at, due);
      strobe_reported(bench);
      bench.run_until([&] { return !nacks_between(bench, from - 1, bench.cycle).empty(); }, hold + 60);
      auto found = nacks_between(bench, from - 1, bench.cycle);
      int64_t nacked = found.empty() ? bench.cycle : found[0].cycle;

      // a hit on A's next word reaches B before the resend that the NACK starts
      hit(bench, fault_word);
      bench.run_until([&] { return bench.rx[1].sdf_expected_at > nacked; }, 1000);
      int64_t ended = bench.rx[1].sdf_expected_at;
      int64_t shown = bench.channel[0].fault_arrival;
      uint8_t expected = bench.rx[1].expected;
      if (frame < 0 || due < 0)
        bench.report.error(bench.cycle, "scenario", what + ": no first-time frame hit");
      if (found.empty() || (found[0].byte2 & 2) || found[0].number != expected) {
        bench.report.error(bench.cycle, "merge",
                           format("%s: B's first NACK %d byte 2 %d, expected one unmarked NACK(%d)", what.c_str(),
                                  found.empty() ? -1 : found[0].number, found.empty() ? -1 : found[0].byte2,
                                  expected));
        bench.run(3000);
        continue;
      }
      auto marked = nacks_between(bench, from - 1, ended);
      marked.erase(std::remove_if(marked.begin(), marked.end(),
                                  [](const RxMonitor::SentNack &nack) { return !(nack.byte2 & 2); }),
                   marked.end());
      if (!marked.empty()) {
        bench.report.error(bench.cycle, "merge",
                           format("%s: B sent a marked NACK(%d) at cycle %lld besides the unmarked one of cycle %lld",
                                  what.c_str(), marked[0].number, (long long)marked[0].cycle, (long long)nacked));
      } else {
        merged++;
      }
      if (shown < 0 || shown >= ended || ended <= nacked)
        bench.report.error(bench.cycle, "scenario",
                           format("%s: hit after the NACK shown at B before SDF %d %d", what.c_str(), expected,
                                  shown >= 0 && shown < ended));
      check_held(bench, nacked, ended, what);

      frame_in_progress(bench, 4, 0, expected);
      hit(bench, fault_word);
      Answer answer = answer_hit(bench, 1000);
      check_at_once(bench, answer, what + ", resend of E");
      worst = std::max(worst, recover(bench, answer, what + ", resend of E"));
      bench.run(1500);
    }

  // a repeat after the hold-off of a lost NACK while the report waits at the stalled line
  int repeats_merged = 0;
  for (int round = 0; round < 2; round++) {
    std::string what = format("repeat while the report waits, round %d", round);
    int number = -1;
    int64_t nacked = first_nack(bench, fault_word, true, what, &number);
    if (nacked < 0) {
      bench.run(3000);
      continue;
    }
    int64_t timeouts = bench.events[0][ev_retry_timeout];
    bench.run_until([&] { return bench.cycle >= nacked + 100; }, 200);
    hit(bench, fault_word);
    bench.run_until([&] { return bench.channel[0].hit_arrival >= 0; }, 200);
    int64_t due = bench.channel[0].hit_arrival;
    int hold = bench.break_mode == "merge" ? 0 : 24;
    bench.run_until([&] { return bench.cycle >= due - 6; }, 100);
    bench.channel[1].hold_ready = hold;
    bench.run_until([&] { return bench.cycle >= due - 5; }, 100);
    strobe_reported(bench);
    int64_t from = bench.cycle;
    bench.run_until([&] { return !nacks_between(bench, from - 1, bench.cycle).empty(); }, hold + 60);
    bench.run(kNackAtOnce);
    auto found = nacks_between(bench, from - 1, bench.cycle);
    if (due < 0 || due - nacked < kNackHold + kHoldSlack || bench.channel[0].fault_arrival != due)
      bench.report.error(bench.cycle, "scenario",
                         format("%s: erroneous word at B %lld cycles after the lost NACK", what.c_str(),
                                (long long)(due - nacked)));
    if (found.size() != 1 || (found[0].byte2 & 2) || found[0].number != number)
      bench.report.error(bench.cycle, "merge",
                         format("%s: B sent %zu NACKs after the strobe, the first NACK(%d) byte 2 %d, expected one "
                                "unmarked NACK(%d)",
                                what.c_str(), found.size(), found.empty() ? -1 : found[0].number,
                                found.empty() ? -1 : found[0].byte2, number));
    else
      repeats_merged++;
    check_held(bench, nacked, due, what);
    bench.run_until([&] { return bench.rx[1].expected != number; }, 1000);
    if (bench.rx[1].expected == number || bench.events[0][ev_retry_timeout] != timeouts)
      bench.report.error(bench.cycle, "timer",
                         format("%s: frame %d committed at B %d, retry timeouts at A %lld", what.c_str(), number,
                                bench.rx[1].expected != number,
                                (long long)(bench.events[0][ev_retry_timeout] - timeouts)));
    bench.run(1500);
  }
  bench.drain(20000);
  bench.finish();
  general_counters(bench, Expect{});
  return verdict(bench, name,
                 format("%d reports merged with an erroneous word's NACK at a line stalled for 24 cycles (each order "
                        "twice): %d left as one unmarked NACK(E), a hit before SDF E got no NACK, one after it NACK(E) "
                        "at once, %s; with a lost NACK outstanding, 2 reports met by a repeat after the hold-off: %d "
                        "left as one unmarked NACK(E) and E was committed without the retry timer; %s",
                        rounds, merged, bound_text(bench, worst).c_str(), repeats_merged,
                        delivery_text(bench).c_str()));
}

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  std::string name = "clean", mode;
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--case") && i + 1 < argc) name = argv[++i];
    else if (!strcmp(argv[i], "--seed") && i + 1 < argc) seed = strtoull(argv[++i], nullptr, 0);
    else if (!strcmp(argv[i], "--break") && i + 1 < argc) mode = argv[++i];
  }
  Bench bench(seed, mode);
  if (!mode.empty()) {
    printf("break %s\n", mode.c_str());
    bench.channel[0].break_mode = mode;
    bench.channel[0].break_after = 4000;
  }
  bool pass;
  if (name == "clean") pass = traffic(bench, name, 60000, 64, kMaxLength, false);
  else if (name == "short") pass = traffic(bench, name, 12000, 64, kMaxLength, false);
  else if (name == "fixed65") pass = traffic(bench, name, 40000, 65, 65, true);
  else if (name == "corrupt") pass = faults(bench, name, 3e-4, 0, 0.002);
  else if (name == "loss") pass = faults(bench, name, 0, 1e-4, 0.002);
  else if (name == "stall") pass = faults(bench, name, 0, 0, 0.01);
  else if (name == "storm") pass = faults(bench, name, 2e-3, 5e-4, 0.005);
  else if (name == "lost_nack") pass = lost_nack(bench, name);
  else if (name == "switch") pass = lane_switch(bench, name);
  else if (name == "reported") pass = reported(bench, name);
  else if (name == "reported_resend_hit") pass = reported_resend_hit(bench, name);
  else if (name == "sdf_ends_nack") pass = sdf_ends_nack(bench, name);
  else if (name == "ahead_held") pass = ahead_held(bench, name);
  else if (name == "repeat_edge") pass = repeat_edge(bench, name);
  else if (name == "duplicate_held") pass = duplicate_held(bench, name);
  else if (name == "sdf_inside_held") pass = sdf_inside_held(bench, name);
  else if (name == "marked_alone") pass = marked_alone(bench, name);
  else if (name == "marked_merged") pass = marked_merged(bench, name);
  else if (name == "marked_ignored") pass = marked_ignored(bench, name);
  else if (name == "marked_obeyed") pass = marked_obeyed(bench, name);
  else if (name == "unmarked_obeyed") pass = unmarked_obeyed(bench, name);
  else if (name == "mark_sent") pass = mark_sent(bench, name);
  else if (name == "withhold") pass = withhold(bench, name);
  else if (name == "reset_a") pass = one_sided(bench, name, 0, true, false);
  else if (name == "reset_b") pass = one_sided(bench, name, 1, true, false);
  else if (name == "disconnect_a") pass = one_sided(bench, name, 0, false, false);
  else if (name == "disconnect_b") pass = one_sided(bench, name, 1, false, false);
  else if (name == "lost_answer") pass = one_sided(bench, name, 0, true, true);
  else if (name == "malformed") pass = malformed(bench, name);
  else if (name == "imitate") pass = imitate(bench, name);
  else if (name == "abort_cut") pass = abort_cut(bench, name);
  else if (name == "back_to_back") pass = back_to_back(bench, name);
  else if (name == "splice") pass = splice(bench, name);
  else if (name == "follow_same") pass = follow(bench, name, follow_same);
  else if (name == "follow_other") pass = follow(bench, name, follow_other);
  else if (name == "follow_mixed") pass = follow(bench, name, follow_mixed);
  else if (name == "stale_answer") pass = stale_answer(bench, name);
  else if (name == "upset") return upset(bench, name);
  else {
    printf("FAIL %s: unknown case\n", name.c_str());
    return 2;
  }
  return pass ? 0 : 1;
}
