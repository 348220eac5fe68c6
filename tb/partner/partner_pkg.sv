`timescale 1ps / 1fs

package partner_pkg;

  import "DPI-C" function int partner_tx_step(input int port, output real delay_ps);
  import "DPI-C" function int partner_rx_sample(input int port, input int bits);
  import "DPI-C" function void partner_rx_clock_lost(input int port);
  import "DPI-C" function void partner_trace_write(input int port, input int lane, input int late, input int data, input int k);
  import "DPI-C" function void partner_trace_active(input int port, input int lane, input int active);
  import "DPI-C" function void partner_set(input int port, input string key, input int index, input real value);
  import "DPI-C" function real partner_get(input int port, input string key, input int index);
  import "DPI-C" function void partner_report(input int port);
  import "DPI-C" function int partner_healthy(input int port);
  import "DPI-C" function void scoreboard_set(input string key, input real value);
  import "DPI-C" function real scoreboard_get(input string key);
  import "DPI-C" function void scoreboard_open_window(input int port);
  import "DPI-C" function void scoreboard_close_window(input int port);
  import "DPI-C" function void scoreboard_output_lanes(input int port, input int up);
  import "DPI-C" function longint bc_data(input int source, input int serial, input int channel);
  import "DPI-C" function void bc_host_sent(input int serial, input int channel, input longint entry_fs);
  import "DPI-C" function void bc_host_refused(input int serial);
  import "DPI-C" function void scoreboard_finish();
  import "DPI-C" function void scoreboard_report();

endpackage
