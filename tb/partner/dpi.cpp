#include <cstdio>
#include <string>

#include "partner.h"
#include "svdpi.h"
#include "verilated.h"

using namespace partner;

namespace {

uint64_t now_fs() { return Verilated::threadContextp()->time(); }

Partner* at(int port) {
  Partner* end = partner_at(port);
  if (!end) {
    fprintf(stderr, "partner: no port %d\n", port);
    exit(2);
  }
  return end;
}

}

extern "C" {

int partner_tx_step(int port, double* delay_ps) { return at(port)->tx_step(now_fs(), *delay_ps); }

int partner_rx_sample(int port, int bits) { return at(port)->rx_sample(now_fs(), bits); }

void partner_rx_clock_lost(int port) { at(port)->rx_clock_lost(now_fs()); }

void partner_trace_write(int port, int lane, int late, int data, int k) {
  at(port)->trace_write(lane, late != 0, uint32_t(data), k);
}

void partner_trace_active(int port, int lane, int active) { at(port)->trace_active(lane, active != 0); }

void partner_set(int port, const char* key, int index, double value) {
  at(port)->now = now_fs();
  at(port)->set(key, index, value);
}

double partner_get(int port, const char* key, int index) { return at(port)->get(key, index); }

void partner_report(int port) { at(port)->report(); }

int partner_healthy(int port) {
  std::string why;
  if (at(port)->healthy(why)) return 1;
  printf("partner %d: %s\n", port, why.c_str());
  return 0;
}

void scoreboard_set(const char* key, double value) {
  Scoreboard& board = global_scoreboard();
  std::string name = key;
  if (name == "out_margin_us") {
    board.out_margin = uint64_t(value * 1e9);
  } else if (name == "bc_enabled") {
    board.bc_enabled = uint8_t(value);
  } else if (name.rfind("bc_dropped", 0) == 0 && name.size() == 11 && name[10] >= '0' && name[10] <= '2') {
    board.bc_dropped[name[10] - '0'] = long(value);
  } else {
    fprintf(stderr, "scoreboard: unknown setting %s\n", key);
    board.error(std::string("unknown setting ") + key);
  }
}

double scoreboard_get(const char* key) {
  Scoreboard& board = global_scoreboard();
  std::string name = key;
  if (name == "errors") return board.errors;
  if (name == "sent") return board.packets_sent;
  if (name == "received") return board.packets_received;
  if (name == "lost_allowed") return board.packets_lost_allowed;
  if (name == "outstanding") return board.outstanding();
  if (name == "stale_delivered") return board.stale_delivered;
  if (name == "bc_lost") return board.bc_lost();
  if (name == "bc_checked") return board.bc_checked;
  if (name == "bc_entered") return board.bc_entered_count;
  if (name == "bc_errors") return board.bc_errors;
  if (name == "bc_outstanding") return board.bc_outstanding();
  for (int source = 0; source < 4; source++) {
    if (name == "bc_entered_from" + std::to_string(source)) return board.bc_entered_from[source];
    if (name == "bc_unreached_from" + std::to_string(source)) return board.bc_unreached(source);
    for (int port = 0; port < 3; port++)
      if (name == "bc_missed" + std::to_string(port) + "_from" + std::to_string(source)) return board.bc_missed(source, port);
  }
  for (int port = 0; port < 3; port++) {
    if (name == "bc_missing" + std::to_string(port)) return board.bc_port[port].missing;
    if (name == "bc_unexplained" + std::to_string(port)) return board.bc_port[port].unexplained;
  }
  for (int port = 0; port < 4; port++)
    if (name == "lost_no_lane" + std::to_string(port)) return board.packets_lost_no_lane[port];
  board.error("unknown figure " + name);
  return -1;
}

void scoreboard_open_window(int port) { global_scoreboard().open_window(port, now_fs()); }

void scoreboard_close_window(int port) { global_scoreboard().close_window(port, now_fs()); }

void scoreboard_output_lanes(int port, int up) {
  if (up)
    global_scoreboard().close_window(port, now_fs(), true);
  else
    global_scoreboard().open_window(port, now_fs(), true);
}

// the data of a message for the host to send, and its entry at the end of the BC_SEND write
long long bc_data(int source, int serial, int channel) { return (long long)bc_message(source, uint32_t(serial), uint8_t(channel)); }

void bc_host_sent(int serial, int channel, long long entry_fs) {
  global_scoreboard().bc_entered(3, uint32_t(serial), uint8_t(channel), uint64_t(entry_fs));
}

void bc_host_refused(int serial) { global_scoreboard().bc_refused(3, uint32_t(serial)); }

void scoreboard_finish() { global_scoreboard().finish(now_fs()); }

void scoreboard_report() { global_scoreboard().print_summary(); }

}
