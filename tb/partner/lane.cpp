#include "lane.h"

namespace partner {

const char* lane_state_name(LaneState state) {
  static const char* const names[] = {"DISABLED", "WAIT", "TRAINING", "STARTED", "CONNECTING", "CONNECTED", "ACTIVE"};
  return names[int(state)];
}

namespace {

int ones6(uint16_t symbol) {
  int count = 0;
  for (int i = 0; i < 6; i++) count += (symbol >> i) & 1;
  return count;
}

bool comma_across(uint16_t previous, uint16_t symbol) {
  uint32_t window = previous | (uint32_t(symbol) << 10);
  for (int offset = 4; offset <= 13; offset++)
    if (offset != 10 && has_comma_at(window, 20, offset)) return true;
  return false;
}

// replace the 6b block by the unused 000011 or 111100, which has the same disparity
// as the original, so that the decoder flags this symbol alone
uint16_t invalid_block(uint16_t symbol, uint16_t previous, bool& ok) {
  int count = ones6(symbol);
  ok = false;
  if (count != 2 && count != 4) return symbol;
  uint16_t replaced = (symbol & ~63u) | (count == 2 ? 0x30 : 0x0F);
  if (comma_across(previous, replaced)) return symbol;
  ok = true;
  return replaced;
}

}

void LaneTx::reset() {
  rd = false;
  previous = 0;
  bits.assign(skew, 0);
  burst_left = 0;
  flips_left = 0;
}

void LaneTx::set_skew(int target) {
  while (skew < target) {
    bits.push_front(0);
    skew++;
  }
  while (skew > target) {
    if (!bits.empty()) bits.pop_front();
    skew--;
  }
}

void LaneTx::push_symbol(uint16_t symbol) {
  for (int i = 0; i < 10; i++) bits.push_back((symbol >> i) & 1);
  previous = symbol;
}

void LaneTx::send_word(const Word& word, Kind kind, bool change_round, bool report_round, bool invalid) {
  bool flip = false;
  if (flips_left > 0) {
    flip = (flip_kind == Corruption::idle && kind == Kind::idle) ||
           (flip_kind == Corruption::data && kind == Kind::data) ||
           (flip_kind == Corruption::change_align && kind == Kind::align && change_round) ||
           (flip_kind == Corruption::report_align && kind == Kind::align && report_round);
  }
  for (int n = 0; n < 4; n++) {
    bool rd_before = rd;
    Encoded encoded = encode(word.byte(n), (word.k >> n) & 1, rd);
    rd = encoded.rd_after;
    uint16_t symbol = encoded.symbol;
    if (invalid && !((word.k >> n) & 1)) {
      // an invalid 6b block, or else one flipped bit that the decoder flags
      bool ok;
      uint16_t replaced = invalid_block(symbol, previous, ok);
      for (int bit = 0; bit < 10 && !ok; bit++) {
        replaced = symbol ^ (1u << bit);
        ok = !comma_across(previous, replaced) && decode(replaced, rd_before).code_error;
      }
      if (ok) {
        symbol = replaced;
        invalid = false;
        burst_done++;
      }
    } else if (burst_left > 0 && !((word.k >> n) & 1)) {
      bool ok;
      symbol = invalid_block(symbol, previous, ok);
      if (ok) {
        burst_left--;
        burst_done++;
      }
    }
    // single bit error in the first four bits of byte 1, avoiding a false comma
    if (flip && n == 1) {
      for (int bit = 0; bit < 4; bit++) {
        uint16_t flipped = symbol ^ (1u << bit);
        if (!comma_across(previous, flipped)) {
          symbol = flipped;
          flips_left--;
          flips_done++;
          break;
        }
      }
    }
    push_symbol(symbol);
  }
}

void LaneTx::send_low() {
  for (int i = 0; i < 40; i++) bits.push_back(0);
  previous = 0;
}

bool LaneTx::next_bit() {
  bool value = false;
  if (!bits.empty()) {
    value = bits.front();
    bits.pop_front();
  }
  return killed ? false : value;
}

void LaneRx::reset() {
  status = LaneRxStatus();
  phase = Phase::hunt;
  shift = 0;
  since_boundary = 0;
  rd = false;
  commas = 0;
  run = 0;
  good_run = 0;
  window = 0;
  window_errors = 0;
  byte_index = 0;
  error_count = 0;
}

void LaneRx::lose_sync() {
  if (phase == Phase::sync) status.sync_losses++;
  phase = Phase::hunt;
  status.in_sync = false;
  commas = 0;
  byte_index = 0;
  window = 0;
  window_errors = 0;
}

void LaneRx::clock_lost() {
  if (!status.los) status.los_events++;
  status.los = true;
  lose_sync();
}

bool LaneRx::bit(bool value, bool active, Word& out) {
  if (value == last_bit) {
    if (run < 1000) run++;
  } else {
    run = 0;
    status.los = false;
  }
  last_bit = value;
  if (run >= 63 && !status.los) {
    status.los = true;
    status.los_events++;
    lose_sync();
  }
  shift = (shift >> 1) | (uint32_t(value) << 9);
  if (status.los) return false;

  if (phase == Phase::hunt) {
    static const uint16_t commas_coded[4] = {encode(K28_5, true, false).symbol, encode(K28_5, true, true).symbol,
                                             encode(K28_1, true, false).symbol, encode(K28_1, true, true).symbol};
    for (int i = 0; i < 4; i++) {
      if (shift == commas_coded[i]) {
        phase = Phase::align;
        commas = 1;
        since_boundary = 0;
        rd = !(i & 1);
        return false;
      }
    }
    return false;
  }

  if (++since_boundary < 10) return false;
  since_boundary = 0;
  return symbol(shift, active, out);
}

// A flip takes one of the first four bits of byte 1 and prefers one that the
// decoder catches in that symbol, so that the word itself is the erroneous one.
uint16_t LaneRx::inject(uint16_t coded) {
  Decoded clean = decode(coded, rd);
  if (clean.code_error || clean.disparity_error) return coded;

  if (faults.burst_left > 0 && !clean.k) {
    bool ok;
    uint16_t replaced = invalid_block(coded, previous, ok);
    if (ok) {
      faults.burst_left--;
      faults.burst_done++;
      return replaced;
    }
  }

  if (byte_index != 1) return coded;
  bool control = assembly.k & 1;
  uint8_t first = assembly.data & 0xFF;
  bool align = control && first == K28_1;
  bool fresh = align && !clean.k && (clean.value >> 4) != last_align_epoch;
  if (align && !clean.k) last_align_epoch = clean.value >> 4;
  if (faults.flips_left <= 0) return coded;
  bool match = (faults.flip_kind == Corruption::idle && control && first == K28_3) ||
               (faults.flip_kind == Corruption::data && !control) ||
               (faults.flip_kind == Corruption::change_align && fresh);
  if (!match) return coded;
  uint16_t chosen = coded;
  for (int bit = 0; bit < 4; bit++) {
    uint16_t flipped = coded ^ (1u << bit);
    if (comma_across(previous, flipped)) continue;
    Decoded result = decode(flipped, rd);
    if (chosen == coded) chosen = flipped;
    if (result.code_error || result.disparity_error) {
      chosen = flipped;
      break;
    }
  }
  if (chosen == coded) return coded;
  faults.flips_left--;
  faults.flips_done++;
  return chosen;
}

bool LaneRx::symbol(uint16_t coded, bool active, Word& out) {
  if (phase == Phase::sync) coded = inject(coded);
  previous = coded;
  Decoded decoded = decode(coded, rd);
  rd = decoded.rd_after;
  bool error = decoded.code_error || decoded.disparity_error;
  bool comma = !error && decoded.k && (decoded.value == K28_5 || decoded.value == K28_1);

  if (phase == Phase::align) {
    if (error) {
      lose_sync();
      return false;
    }
    if (comma && ++commas == 4) {
      phase = Phase::sync;
      status.in_sync = true;
      byte_index = 0;
    } else {
      return false;
    }
  } else {
    if (error) {
      status.symbol_errors++;
      good_run = 0;
      if (++error_count >= 256) {
        status.bursts++;
        error_count = 0;
      }
    } else if (++good_run >= 1024) {
      error_count = 0;
    }
    bool dropped = window >> 63;
    window = (window << 1) | error;
    window_errors += int(error) - int(dropped);
    if (!active && window_errors >= 16) {
      lose_sync();
      return false;
    }
  }

  if (status.init_age < (1 << 20)) status.init_age++;

  bool emitted = false;
  if (comma && byte_index != 0) {
    // word boundary moved: the partial word keeps one slot as an erroneous word
    if (active) {
      for (int n = byte_index; n < 4; n++) {
        assembly.data |= uint32_t(K30_7) << (8 * n);
        assembly.k |= 1 << n;
      }
      assembly.error = true;
      out = assembly;
      emitted = true;
    }
    byte_index = 0;
  }
  if (byte_index == 0) assembly = Word();
  assembly.data |= uint32_t(decoded.value) << (8 * byte_index);
  if (decoded.k) assembly.k |= 1 << byte_index;
  if (error) assembly.error = true;
  if (++byte_index < 4) return emitted;
  byte_index = 0;

  Word word = assembly;
  Kind kind = classify(word);
  if (kind == Kind::init) {
    int n = word.byte(1) & 3;
    if (n != 0) {
      if (n != 3) status.init12_words++;
      status.last_init = n;
      status.init_age = 0;
      status.init_seen |= 1 << n;
      status.valid_word_seen = false;
      return emitted;
    }
    word.error = true;
  }
  if (!word.error) status.valid_word_seen = true;
  if (emitted) return true;
  out = word;
  return true;
}

void LaneInit::reset(bool enabled) {
  state = enabled ? LaneState::wait : LaneState::disabled;
  timer = 0;
  init3_sent = 0;
  failed_attempts = 0;
  reset_request = false;
}

void LaneInit::tick(LaneRxStatus& rx, const LaneInitConfig& config, int lane, bool enabled) {
  (void)lane;
  if (!enabled) {
    if (state == LaneState::active) reinits++;
    state = LaneState::disabled;
    return;
  }
  if (state == LaneState::disabled) {
    state = LaneState::wait;
    timer = 0;
  }
  if (reset_request) {
    left_reason = "lane reset";
    if (state == LaneState::active) {
      reinits++;
      rx.valid_word_seen = false;
    }
    state = LaneState::wait;
    timer = 0;
    reset_request = false;
  }
  // a far end that went silent may come back training, so INIT1 is held again
  if (rx.los && state != LaneState::active) first_active_reached = false;
  bool recent = rx.in_sync && rx.init_age < 64;
  bool hold = config.hold_init1 && !first_active_reached;
  auto fail = [&] {
    failed_attempts++;
    state = LaneState::wait;
    timer = 0;
  };
  switch (state) {
    case LaneState::wait:
      if (++timer >= config.wait_ticks) {
        state = LaneState::started;
        timer = 0;
      }
      break;
    case LaneState::started:
      timer++;
      if (held) {
        timer = 0;
      } else if (recent && rx.last_init >= (hold ? 2 : 1)) {
        state = LaneState::connecting;
        timer = 0;
      } else if (!hold && timer > config.timeout_ticks) {
        fail();
      }
      break;
    case LaneState::connecting:
      timer++;
      if (recent && rx.last_init >= 2) {
        state = LaneState::connected;
        init3_sent = 0;
        timer = 0;
      } else if (timer > config.timeout_ticks) {
        fail();
      }
      break;
    case LaneState::connected:
      timer++;
      if (init3_sent >= 8 && rx.in_sync && ((recent && rx.last_init == 3) || rx.valid_word_seen)) {
        state = LaneState::active;
        rx.init_seen = 0;
        bursts_seen = rx.bursts;
        failed_attempts = 0;
        first_active_reached = true;
      } else if (timer > config.timeout_ticks) {
        fail();
      }
      break;
    case LaneState::active:
      if (rx.los || !rx.in_sync || rx.bursts != bursts_seen || (rx.init_seen & 6)) {
        left_reason = rx.los ? "loss of signal" : !rx.in_sync ? "loss of sync" : rx.bursts != bursts_seen ? "error burst" : "INIT received";
        state = LaneState::wait;
        timer = 0;
        reinits++;
        rx.valid_word_seen = false;
      }
      break;
    default:
      state = LaneState::wait;
      break;
  }
  if (state == LaneState::connected) init3_sent++;
}

Word LaneInit::init_out(int lane) const {
  int n = state == LaneState::connecting ? 2 : state == LaneState::connected ? 3 : 1;
  return init_word(lane, n);
}

}
