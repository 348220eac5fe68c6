  // The router declares a loss of signal after 64 to 67 quiet bits, so 68
  // at its pins is a planted one. A receive clock is taken as stopped after
  // 2 us without an edge, because the router may need 1 us to notice.
  localparam int  LOS_BITS        = 68;
  localparam real CLOCK_STOP_US   = 2.0;
  localparam int  PARTNER_FIGURES = 16;
  localparam int  LANE_FIGURES    = 6;

  string port_counter_name[16] = '{"FRAMES_SENT", "FRAMES_RESENT", "NACKS_SENT", "NACKS_RECEIVED", "CRC_ERRORS",
                                   "SEQUENCE_ERRORS", "RETRY_TIMEOUTS", "PARITY_ERRORS", "PACKETS_IN", "PACKETS_OUT",
                                   "LINK_RESETS", "RESYNCS", "MAP_SWITCHES", "MALFORMED", "SELFTEST_PACKETS",
                                   "SELFTEST_ERRORS"};
  string lane_counter_name[5] = '{"LOS_COUNT", "BURST_COUNT", "SYMBOL_ERRORS", "REINIT_COUNT", "RELOAD_COUNT"};
  string partner_figure[PARTNER_FIGURES] = '{"nacks_sent", "nacks_received", "frames_resent", "retry_timeouts",
                                             "link_resets", "change_rounds", "repeat_rounds", "switches", "lane_left",
                                             "tx_packets", "rx_packets", "frames_sent", "crc_errors", "sequence_errors",
                                             "rx_clock_stops", "corrupted"};
  string partner_lane_figure[LANE_FIGURES] = '{"reinits", "burst_done", "flips_done", "rx_kills", "rx_burst_done",
                                               "rx_flips_done"};

  // port counter offsets
  localparam int C_RESENT = 1, C_NACKS_SENT = 2, C_NACKS_RECEIVED = 3, C_CRC = 4, C_SEQUENCE = 5, C_RETRY = 6,
                 C_PARITY = 7, C_LINK_RESETS = 10, C_RESYNCS = 11, C_SWITCHES = 12, C_MALFORMED = 13,
                 C_SELFTEST_PACKETS = 14, C_SELFTEST_ERRORS = 15;
  // lane counter offsets from LOS_COUNT
  localparam int L_LOS = 0, L_BURST = 1, L_SYMBOLS = 2, L_REINIT = 3, L_RELOAD = 4;
  // partner figures
  localparam int P_NACKS_SENT = 0, P_NACKS_RECEIVED = 1, P_RESENT = 2, P_RETRY = 3, P_LINK_RESETS = 4,
                 P_CHANGE_ROUNDS = 5, P_SWITCHES = 7, P_RX_CLOCK_STOPS = 14,
                 P_CORRUPTED = 15;
  localparam int P_REINITS = 0, P_BURST_SYMBOLS = 1, P_FLIPS = 2, P_RX_KILLS = 3, P_RX_BURST_SYMBOLS = 4, P_RX_FLIPS = 5;

  // trace entries in the order read, every source
  logic [31:0] trace_log[$];
  int          events_clear_index = 0;
  logic [31:0] events_clear_time = 0;

  // what a scenario planted that no pin shows, set after events_begin
  int          planted_reloads[12];
  int          planted_scrubs[12];
  string       events_phantom = "";

  // window state per port
  bit          events_open[3];
  real         events_begin_us[3], events_end_us[3];
  logic [31:0] port_before[3][16];
  logic [31:0] lane_before[3][4][5];
  logic [31:0] status_before[3][4];
  logic [31:0] no_route_before[3], discard_before[3], scrub_before[3];
  logic [31:0] time_before[3];
  int          trace_from[3];
  int          writes_from[3];
  real         partner_before_window[3][PARTNER_FIGURES];
  real         partner_lane_before[3][4][LANE_FIGURES];
  int          los_before[3][4];
  int          stops_before[3], returns_before[3], gaps_before[3];
  int          core_resets_in_window[3];
  int          pin_resets_before[3];

  // figures at the end of a window
  logic [31:0] port_after[3][16];
  logic [31:0] lane_after[3][4][5];
  logic [31:0] status_after[3][4];
  logic [31:0] no_route_after[3], discard_after[3], scrub_after[3];
  logic [31:0] time_after[3];
  logic [31:0] events_after[3];
  real         partner_after_window[3][PARTNER_FIGURES];
  real         partner_lane_after[3][4][LANE_FIGURES];

  // loss of signal and clock stops at the router's receive pins
  int  los_seen[12];
  int  quiet_bits[12];
  real clock_edge_us[3];
  int  clock_stops[3], clock_returns[3], clock_gaps[3];
  bit  clock_stopped[3];
  bit  pin_watch[3];

  for (genvar p = 0; p < 3; p++) begin : g_event_pins
    logic [3:0] last_bits;
    real        gap;

    always @(pad_clock_in[p])
      if (pin_watch[p]) begin
        gap = now_us() - clock_edge_us[p];
        if (gap > 0.1 && gap <= CLOCK_STOP_US) clock_gaps[p]++;
        clock_edge_us[p] = now_us();
        #(UNIT_INTERVAL_PS / 2);
        for (int j = 0; j < 4; j++) begin
          if (pad_data_in[4*p + j] === last_bits[j]) begin
            if (quiet_bits[4*p + j] < 1000) quiet_bits[4*p + j]++;
            if (quiet_bits[4*p + j] == LOS_BITS) los_seen[4*p + j]++;
          end else
            quiet_bits[4*p + j] = 0;
          last_bits[j] = pad_data_in[4*p + j];
        end
      end
  end

  initial forever begin
    bit stopped;
    run_us(0.25);
    for (int p = 0; p < 3; p++)
      if (pin_watch[p]) begin
        stopped = now_us() - clock_edge_us[p] > CLOCK_STOP_US;
        if (stopped && !clock_stopped[p]) clock_stops[p]++;
        if (!stopped && clock_stopped[p]) clock_returns[p]++;
        clock_stopped[p] = stopped;
      end
  end

  // host writes decoded from the SPI pins; a frame cut by the reset pin is dropped
  int          host_write_address[$];
  logic [31:0] host_write_data[$];
  int          spi_bit_count = 0;
  logic [55:0] spi_shift = '0;
  bit          spi_frame_cut = 0;
  int          pin_resets = 0;

  always @(negedge spi_cs_n) begin
    spi_bit_count = 0;
    spi_frame_cut = 0;
  end

  always @(posedge spi_sck)
    if (spi_cs_n === 1'b0) begin
      spi_shift = {spi_shift[54:0], spi_mosi === 1'b1};
      spi_bit_count++;
    end

  always @(posedge spi_cs_n)
    if (!spi_frame_cut && spi_bit_count >= 48 && spi_bit_count <= 56 && !spi_shift[spi_bit_count - 1]) begin
      host_write_address.push_back(int'(spi_shift[spi_bit_count - 2 -: 15]));
      host_write_data.push_back(spi_shift[spi_bit_count - 17 -: 32]);
    end

  always @(negedge reset_n) begin
    spi_frame_cut = 1;
    pin_resets++;
  end

  // a core reset clears the counters, the trace and TIME, so the window starts again at its release
  always @(negedge core_in_reset)
    for (int p = 0; p < 3; p++)
      if (events_open[p]) begin
        core_resets_in_window[p]++;
        partner_snapshot(p, partner_before_window[p], partner_lane_before[p]);
        pins_snapshot(p);
        trace_from[p] = trace_log.size();
        time_before[p] = 0;
        events_clear_index = trace_log.size();
        events_clear_time = 0;
      end

  function automatic void partner_snapshot(int port, output real figures[PARTNER_FIGURES],
                                           output real lanes[4][LANE_FIGURES]);
    foreach (partner_figure[i]) figures[i] = get(port, partner_figure[i]);
    for (int lane = 0; lane < 4; lane++)
      foreach (partner_lane_figure[i]) lanes[lane][i] = get(port, partner_lane_figure[i], lane);
  endfunction

  function automatic void pins_snapshot(int port);
    for (int lane = 0; lane < 4; lane++) los_before[port][lane] = los_seen[4*port + lane];
    stops_before[port] = clock_stops[port];
    returns_before[port] = clock_returns[port];
    gaps_before[port] = clock_gaps[port];
  endfunction

  // the trace holds 1,024 entries, so a drain that reads more never ends
  int trace_unfinished = 0;

  task automatic trace_drain();
    logic [31:0] entry;
    for (int i = 0; i < 1100; i++) begin
      spi_read_checked(15'h500, entry);
      if (!entry[31]) return;
      trace_log.push_back(entry);
    end
    trace_unfinished++;
  endtask

  task automatic read_counters(int port, output logic [31:0] counts[16], output logic [31:0] lanes[4][5],
                               output logic [31:0] lane_status[4], output logic [31:0] no_route,
                               output logic [31:0] discard, output logic [31:0] scrub);
    for (int k = 0; k < 16; k++) spi_read_checked(port_register(port, 'h10 + k), counts[k]);
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 5; k++) spi_read_checked(lane_register(port, lane, 3 + k), lanes[lane][k]);
      spi_read_checked(lane_register(port, lane, 2), lane_status[lane]);
    end
    spi_read_checked(15'(32'h010 + port), no_route);
    spi_read_checked(15'(32'h013 + port), discard);
    spi_read_checked(15'h016, scrub);
  endtask

  task automatic open_window(int port);
    bit others_open = events_open[0] || events_open[1] || events_open[2];
    events_begin_us[port] = now_us();
    writes_from[port] = host_write_address.size();
    pin_resets_before[port] = pin_resets;
    core_resets_in_window[port] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      planted_reloads[4*port + lane] = 0;
      planted_scrubs[4*port + lane] = 0;
    end
    clock_edge_us[port] = now_us();
    clock_stopped[port] = 0;
    for (int lane = 0; lane < 4; lane++) quiet_bits[4*port + lane] = 0;
    pin_watch[port] = 1;
    pins_snapshot(port);
    partner_snapshot(port, partner_before_window[port], partner_lane_before[port]);

    trace_drain();
    trace_from[port] = trace_log.size();
    spi_write(15'h004, 32'hFF);
    events_clear_index = trace_log.size();
    spi_read_checked(15'h502, events_clear_time);
    time_before[port] = events_clear_time;
    read_counters(port, port_before[port], lane_before[port], status_before[port], no_route_before[port],
                  discard_before[port], scrub_before[port]);
    events_open[port] = 1;
    if (others_open) $display("events: port %0d window opened beside another", port);
  endtask

  task automatic events_collect(int port);
    read_counters(port, port_after[port], lane_after[port], status_after[port], no_route_after[port],
                  discard_after[port], scrub_after[port]);
    trace_drain();
    spi_read_checked(15'h004, events_after[port]);
    spi_read_checked(15'h502, time_after[port]);
    partner_snapshot(port, partner_after_window[port], partner_lane_after[port]);
    events_end_us[port] = now_us();
    events_open[port] = 0;
    pin_watch[port] = 0;
  endtask

  // one line per mismatch, collected for the verdict
  string event_misses[$];

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) event_misses.push_back($sformatf("%s %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void expect_true(string what, bit holds);
    if (!holds) event_misses.push_back(what);
  endfunction

  // the EVENTS bit a trace code sets, -1 for none
  function automatic int event_bit(int code);
    case (code)
      'h01: return 0;
      'h05: return 1;
      'h15: return 2;
      'h20, 'h21: return 3;
      'h11: return 5;
      'h30: return 6;
      default: return -1;
    endcase
  endfunction

  // whether an entry's 16-bit TIME stamp lies from start to stop
  function automatic bit entry_in_window(logic [15:0] stamp, logic [31:0] start, logic [31:0] stop);
    logic [15:0] back = stop[15:0] - stamp;
    return 32'(back) <= stop - start;
  endfunction

  function automatic string events_judge(int port, string phantom);
    longint dp[16], dl[4][5], pd[PARTNER_FIGURES], pl[4][LANE_FIGURES];
    longint d_no_route, d_discard, d_scrub;
    int los[4], stops, returns, gaps;
    int lane_resets[4], settings_writes[4], disables[4];
    int port_resets, rx_resets, core_writes;
    int reloads[4];
    int restarts;
    int traced[int];
    int any_code[int];
    bit reset_seen = core_resets_in_window[port] > 0;
    bit exit_cause[4], symbol_cause[4], far_exit[4], lane_cause_any, port_cause, far_symbols;
    int exits_caused = 0;
    int far_stops;
    string summary;

    event_misses.delete();
    expect_equal("trace drains that found no end", trace_unfinished, 0);

    // deltas, from zero after a core reset
    for (int k = 0; k < 16; k++) dp[k] = longint'(port_after[port][k]) - (reset_seen ? 0 : longint'(port_before[port][k]));
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 5; k++)
        dl[lane][k] = longint'(lane_after[port][lane][k]) - (reset_seen ? 0 : longint'(lane_before[port][lane][k]));
    d_no_route = longint'(no_route_after[port]) - (reset_seen ? 0 : longint'(no_route_before[port]));
    d_discard = longint'(discard_after[port]) - (reset_seen ? 0 : longint'(discard_before[port]));
    d_scrub = longint'(scrub_after[port]) - (reset_seen ? 0 : longint'(scrub_before[port]));
    foreach (pd[i]) pd[i] = longint'(partner_after_window[port][i] - partner_before_window[port][i]);
    for (int lane = 0; lane < 4; lane++)
      foreach (pl[lane][i]) pl[lane][i] = longint'(partner_lane_after[port][lane][i] - partner_lane_before[port][lane][i]);

    // planted at the pins
    for (int lane = 0; lane < 4; lane++) los[lane] = los_seen[4*port + lane] - los_before[port][lane];
    stops = clock_stops[port] - stops_before[port];
    returns = clock_returns[port] - returns_before[port];
    gaps = clock_gaps[port] - gaps_before[port];

    // planted by host writes
    foreach (lane_resets[i]) begin
      reloads[i] = planted_reloads[4 * port + i];
      lane_resets[i] = 0;
      settings_writes[i] = 0;
      disables[i] = 0;
    end
    port_resets = 0;
    rx_resets = 0;
    core_writes = 0;
    for (int i = writes_from[port]; i < host_write_address.size(); i++) begin
      int address = host_write_address[i];
      logic [31:0] data = host_write_data[i];
      if (address == 'h002) begin
        core_writes += int'(data[0]);
        port_resets += int'(data[4 + port]);
        rx_resets += int'(data[8 + port]);
      end
      if (address == 'h009)
        for (int lane = 0; lane < 4; lane++) disables[lane] += int'(!data[4*port + lane]);
      for (int lane = 0; lane < 4; lane++) begin
        int n = 4 * port + lane;
        if (address == 'h200 + 'h10 * n && data[1:0] != 0) lane_resets[lane]++;
        if (address == 'h201 + 'h10 * n) settings_writes[lane]++;
      end
      if (address >= 'h110 + 'h40 * port && address <= 'h11F + 'h40 * port ||
          address >= 'h200 + 'h40 * port && address < 'h240 + 'h40 * port && address % 16 >= 3 && address % 16 <= 7)
        event_misses.push_back($sformatf("host write %03h clears a counter of the window", address));
    end

    expect_equal("core resets seen against those planted by the pin and CONTROL bit 0", reset_seen,
                 pin_resets - pin_resets_before[port] + core_writes > 0);

    // a scenario variant that expects an event it did not cause
    case (phantom)
      "los": los[0]++;
      "burst": pl[0][P_BURST_SYMBOLS] += 256;
      "clock": begin
        stops++;
        returns++;
      end
      "reload": reloads[0]++;
      "lane_reset": lane_resets[0]++;
      "port_reset": port_resets++;
      "rx_kill": pl[0][P_RX_KILLS]++;
      default: ;
    endcase

    // entries of this port since the window opened, by code and source
    for (int i = trace_from[port]; i < trace_log.size(); i++) begin
      logic [31:0] entry = trace_log[i];
      int code = int'(entry[30:24]);
      int source = int'(entry[23:16]);
      bit lane_code = code >= 'h01 && code <= 'h06 || code == 'h30;
      bit port_code = code >= 'h10 && code <= 'h16 || code == 'h20 || code == 'h21 || code == 'h31 || code == 'h32;
      if (!lane_code && !port_code || lane_code && source > 11 || port_code && (source < 'h10 || source > 'h12))
        event_misses.push_back($sformatf("trace entry %08h has no such code and source", entry));
      if (!entry_in_window(entry[15:0], reset_seen ? 32'd0 : time_before[port], time_after[port]))
        event_misses.push_back($sformatf("trace entry %08h stamped outside the window (TIME %0d to %0d)", entry,
                                         time_before[port], time_after[port]));
      if (lane_code && source / 4 == port || port_code && source == 'h10 + port) begin
        int key = code * 256 + source;
        traced[key] = traced.exists(key) ? traced[key] + 1 : 1;
      end
    end
    for (int i = events_clear_index; i < trace_log.size(); i++) begin
      int code = int'(trace_log[i][30:24]);
      if (entry_in_window(trace_log[i][15:0], events_clear_time, time_after[port]) &&
          trace_log[i][15:0] != events_clear_time[15:0])
        any_code[code] = 1;
    end

    // causes
    port_cause = stops > 0 || port_resets > 0 || rx_resets > 0 || reset_seen;
    restarts = stops + port_resets + rx_resets + (reset_seen ? 1 : 0);
    lane_cause_any = 0;
    far_symbols = 0;
    far_stops = int'(pd[P_RX_CLOCK_STOPS]);
    for (int lane = 0; lane < 4; lane++) begin
      // A lane that leaves ACTIVE at the partner's receiver sends INIT1, and
      // the router's lane in ACTIVE must then leave too, so such a fault
      // counts as an exit planted on that lane.
      far_exit[lane] = pl[lane][P_RX_KILLS] > 0 || pl[lane][P_RX_BURST_SYMBOLS] >= 256 || far_stops > 0;
      far_symbols |= pl[lane][P_RX_BURST_SYMBOLS] > 0 || pl[lane][P_RX_FLIPS] > 0;
      exit_cause[lane] = los[lane] > 0 || pl[lane][P_BURST_SYMBOLS] >= 256 || lane_resets[lane] > 0 ||
                         settings_writes[lane] > 0 || disables[lane] > 0 || reloads[lane] > 0 ||
                         stops > 0 || rx_resets > 0 || far_exit[lane];
      symbol_cause[lane] = los[lane] > 0 || pl[lane][P_BURST_SYMBOLS] > 0 || pl[lane][P_FLIPS] > 0 ||
                           settings_writes[lane] > 0 || reloads[lane] > 0 || stops > 0 ||
                           rx_resets > 0 || reset_seen;
      if (exit_cause[lane]) exits_caused++;
      lane_cause_any |= symbol_cause[lane] || exit_cause[lane];
    end

    // lanes
    for (int lane = 0; lane < 4; lane++) begin
      int n = 4 * port + lane;
      int left = traced.exists('h0100 + n) ? traced['h0100 + n] : 0;
      int reached = traced.exists('h0200 + n) ? traced['h0200 + n] : 0;
      int active_before = reset_seen ? 0 : int'(status_before[port][lane][3]);
      int active_after = int'(status_after[port][lane][3]);
      string at = $sformatf("lane %0d", n);

      expect_equal({at, " LOS_COUNT"}, dl[lane][L_LOS], los[lane]);
      expect_equal({at, " trace 0x03"}, traced.exists('h0300 + n) ? traced['h0300 + n] : 0, dl[lane][L_LOS]);
      // a corrupted capture setting makes errors of its own, so its bursts are only bounded below
      if (reloads[lane] > 0)
        expect_true($sformatf("%s BURST_COUNT %0d, below the %0d planted", at, dl[lane][L_BURST],
                              pl[lane][P_BURST_SYMBOLS] / 256), dl[lane][L_BURST] >= pl[lane][P_BURST_SYMBOLS] / 256);
      else
        expect_equal({at, " BURST_COUNT"}, dl[lane][L_BURST], pl[lane][P_BURST_SYMBOLS] / 256);
      expect_equal({at, " trace 0x04"}, traced.exists('h0400 + n) ? traced['h0400 + n] : 0, dl[lane][L_BURST]);
      if (symbol_cause[lane])
        expect_true($sformatf("%s SYMBOL_ERRORS %0d, at least %0d planted", at, dl[lane][L_SYMBOLS],
                              pl[lane][P_BURST_SYMBOLS] + pl[lane][P_FLIPS]),
                    dl[lane][L_SYMBOLS] >= pl[lane][P_BURST_SYMBOLS] + pl[lane][P_FLIPS]);
      else
        expect_equal({at, " SYMBOL_ERRORS with nothing planted"}, dl[lane][L_SYMBOLS], 0);
      expect_equal({at, " REINIT_COUNT against the partner's lane exits"}, dl[lane][L_REINIT], pl[lane][P_REINITS]);
      expect_equal({at, " trace 0x01"}, left, dl[lane][L_REINIT]);
      if (exit_cause[lane])
        expect_true($sformatf("%s REINIT_COUNT 0 after a planted exit", at), dl[lane][L_REINIT] > 0);
      else
        expect_equal({at, " REINIT_COUNT with no exit planted"}, dl[lane][L_REINIT], 0);
      expect_equal({at, " trace 0x02 (lane back in ACTIVE)"}, reached, left + active_after - active_before);
      expect_equal({at, " RELOAD_COUNT"}, dl[lane][L_RELOAD], reloads[lane]);
      expect_equal({at, " trace 0x05"}, traced.exists('h0500 + n) ? traced['h0500 + n] : 0, dl[lane][L_RELOAD]);
      if (reloads[lane] > 0)
        expect_true($sformatf("%s trace 0x06 fewer than three per reload", at),
                    (traced.exists('h0600 + n) ? traced['h0600 + n] : 0) >= 3 * reloads[lane]);
      else if (!exit_cause[lane] && !reset_seen)
        expect_equal({at, " trace 0x06 with no exit planted"}, traced.exists('h0600 + n) ? traced['h0600 + n] : 0, 0);
      expect_equal({at, " trace 0x30"}, traced.exists('h3000 + n) ? traced['h3000 + n] : 0, planted_scrubs[n]);
    end

    // port
    begin
      int source = 'h10 + port;
      int disconnects = traced.exists('h1100 + source) ? traced['h1100 + source] : 0;
      int ups = traced.exists('h1000 + source) ? traced['h1000 + source] : 0;
      string at = $sformatf("port %0d", port);

      expect_equal({at, " trace 0x12 against MAP_SWITCHES"}, traced.exists('h1200 + source) ? traced['h1200 + source] : 0,
                   dp[C_SWITCHES]);
      expect_equal({at, " trace 0x13 against RESYNCS"}, traced.exists('h1300 + source) ? traced['h1300 + source] : 0,
                   dp[C_RESYNCS]);
      expect_equal({at, " trace 0x14 against RETRY_TIMEOUTS"}, traced.exists('h1400 + source) ? traced['h1400 + source] : 0,
                   dp[C_RETRY]);
      expect_equal({at, " PARITY_ERRORS"}, dp[C_PARITY], 0);
      expect_equal({at, " trace 0x15"}, traced.exists('h1500 + source) ? traced['h1500 + source] : 0, 0);
      expect_equal({at, " MALFORMED"}, dp[C_MALFORMED], 0);
      expect_equal({at, " trace 0x16"}, traced.exists('h1600 + source) ? traced['h1600 + source] : 0, 0);
      expect_equal({at, " NO_ROUTE_COUNT"}, d_no_route, 0);
      expect_equal({at, " trace 0x20"}, traced.exists('h2000 + source) ? traced['h2000 + source] : 0, 0);
      expect_equal({at, " trace 0x21 against DISCARD_COUNT"}, traced.exists('h2100 + source) ? traced['h2100 + source] : 0,
                   d_discard);
      expect_equal({at, " SELFTEST_PACKETS"}, dp[C_SELFTEST_PACKETS], 0);
      expect_equal({at, " SELFTEST_ERRORS"}, dp[C_SELFTEST_ERRORS], 0);

      expect_equal({at, " trace 0x31 (receive clock lost)"}, traced.exists('h3100 + source) ? traced['h3100 + source] : 0,
                   stops);
      expect_equal({at, " trace 0x32 (receive clock returned)"},
                   traced.exists('h3200 + source) ? traced['h3200 + source] : 0, returns);
      expect_equal({at, " clock stops too short to judge"}, gaps, 0);
      // a stop at the partner's receiver keeps every lane of the router out of ACTIVE for the stop and the
      // partner's 2 us in WAIT, above the port-down timeout for every stop the scenarios plant (5 us or more)
      expect_equal({at, " trace 0x11 (disconnected)"}, disconnects, reset_seen ? 0 : stops + port_resets + far_stops);
      expect_equal({at, " trace 0x10 against LINK_RESETS"}, ups, dp[C_LINK_RESETS]);
      expect_equal({at, " LINK_RESETS against the partner's"}, dp[C_LINK_RESETS], pd[P_LINK_RESETS]);
      expect_true($sformatf("%s LINK_RESETS %0d, fewer than the %0d disconnects", at, dp[C_LINK_RESETS], disconnects),
                  dp[C_LINK_RESETS] >= disconnects);

      if (exits_caused > 0 || port_cause)
        expect_true($sformatf("%s MAP_SWITCHES 0 after a planted lane exit", at), dp[C_SWITCHES] > 0);
      // a switch takes a partner's change round, or the first round after a resynchronisation or a restart
      expect_true($sformatf("%s MAP_SWITCHES %0d above %0d change rounds, %0d resyncs and %0d restarts", at,
                            dp[C_SWITCHES], pd[P_CHANGE_ROUNDS], dp[C_RESYNCS], restarts),
                  dp[C_SWITCHES] <= pd[P_CHANGE_ROUNDS] + dp[C_RESYNCS] + restarts);
      // Symbol errors at the partner's receiver leave the router's receiver
      // alone. The partner's NACKs make the router resend, and a resend hit
      // again while that NACK is outstanding waits for the retry timer.
      // Each frame that the partner corrupts after its CRC is discarded and
      // answered by one NACK, and the frames it sent behind that one, at
      // most a window of 24, are discarded for their number.
      if (!lane_cause_any && !port_cause) begin
        expect_equal({at, " RESYNCS with nothing planted"}, dp[C_RESYNCS], 0);
        expect_equal({at, " CRC_ERRORS against the frames corrupted at the partner"}, dp[C_CRC], pd[P_CORRUPTED]);
        expect_true($sformatf("%s SEQUENCE_ERRORS %0d above 24 for each of %0d frames corrupted", at, dp[C_SEQUENCE],
                              pd[P_CORRUPTED]), dp[C_SEQUENCE] <= 24 * pd[P_CORRUPTED]);
        expect_equal({at, " NACKS_SENT against the frames corrupted at the partner"}, dp[C_NACKS_SENT], pd[P_CORRUPTED]);
        expect_equal({at, " DISCARD_COUNT with nothing planted"}, d_discard, 0);
        if (!far_symbols) begin
          expect_equal({at, " RETRY_TIMEOUTS with nothing planted"}, dp[C_RETRY], 0);
          expect_equal({at, " NACKS_RECEIVED with nothing planted"}, dp[C_NACKS_RECEIVED], 0);
          expect_equal({at, " FRAMES_RESENT with nothing planted"}, dp[C_RESENT], 0);
        end
      end
      expect_true($sformatf("%s NACKS_SENT %0d below the %0d the partner received", at, dp[C_NACKS_SENT],
                            pd[P_NACKS_RECEIVED]), dp[C_NACKS_SENT] >= pd[P_NACKS_RECEIVED]);
      if (exits_caused == 0 && !port_cause)
        expect_equal({at, " NACKS_RECEIVED against the partner's NACKs sent"}, dp[C_NACKS_RECEIVED], pd[P_NACKS_SENT]);
      else
        expect_true($sformatf("%s NACKS_RECEIVED %0d above the %0d the partner sent", at, dp[C_NACKS_RECEIVED],
                              pd[P_NACKS_SENT]), dp[C_NACKS_RECEIVED] <= pd[P_NACKS_SENT]);
      if (dp[C_RESENT] > 0)
        expect_true($sformatf("%s FRAMES_RESENT %0d without a NACK, retry timeout or map switch", at, dp[C_RESENT]),
                    dp[C_NACKS_RECEIVED] + dp[C_RETRY] + pd[P_SWITCHES] > 0);
      if (pd[P_RESENT] > 0)
        expect_true($sformatf("%s partner resent %0d frames with no NACK sent by the router", at, pd[P_RESENT]),
                    dp[C_NACKS_SENT] + pd[P_RETRY] > 0);
    end

    // EVENTS against every entry since it was last cleared
    begin
      logic [7:0] bits = events_after[port][7:0];
      bit any_discard = any_code.exists('h20) || any_code.exists('h21);
      expect_true($sformatf("EVENTS %02h: bit 0 against trace 0x01", bits), !any_code.exists('h01) || bits[0]);
      expect_true($sformatf("EVENTS %02h: bit 1 against trace 0x05", bits), !any_code.exists('h05) || bits[1]);
      expect_true($sformatf("EVENTS %02h: bit 2 against trace 0x15", bits), !any_code.exists('h15) || bits[2]);
      expect_true($sformatf("EVENTS %02h: bit 3 against trace 0x20 and 0x21", bits), !any_discard || bits[3]);
      expect_true($sformatf("EVENTS %02h: bit 5 against trace 0x11", bits), !any_code.exists('h11) || bits[5]);
      expect_true($sformatf("EVENTS %02h: bit 6 against trace 0x30", bits), !any_code.exists('h30) || bits[6]);
      expect_true($sformatf("EVENTS %02h: trace overflow", bits), !bits[4]);
      expect_true($sformatf("EVENTS %02h: self-test error", bits), !bits[7]);
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        bit found = 0;
        for (int i = events_clear_index; i < trace_log.size(); i++)
          if (event_bit(int'(trace_log[i][30:24])) == bit_index) found = 1;
        if (bit_index != 4 && bits[bit_index] && !found)
          event_misses.push_back($sformatf("EVENTS %02h: bit %0d set with no trace entry for it", bits, bit_index));
      end
    end

    summary = $sformatf("port %0d over %0.1f us", port, events_end_us[port] - events_begin_us[port]);
    if (reset_seen) summary = {summary, " (counted from the core reset)"};
    summary = {summary, ": LOS"};
    for (int lane = 0; lane < 4; lane++) summary = {summary, $sformatf(" %0d/%0d", dl[lane][L_LOS], los[lane])};
    summary = {summary, ", bursts"};
    for (int lane = 0; lane < 4; lane++) summary = {summary, $sformatf(" %0d", dl[lane][L_BURST])};
    summary = {summary, ", symbol errors"};
    for (int lane = 0; lane < 4; lane++)
      summary = {summary, $sformatf(" %0d/%0d", dl[lane][L_SYMBOLS], pl[lane][P_BURST_SYMBOLS] + pl[lane][P_FLIPS])};
    summary = {summary, ", exits"};
    for (int lane = 0; lane < 4; lane++) summary = {summary, $sformatf(" %0d/%0d", dl[lane][L_REINIT], pl[lane][P_REINITS])};
    summary = {summary, ", reloads"};
    for (int lane = 0; lane < 4; lane++) summary = {summary, $sformatf(" %0d", dl[lane][L_RELOAD])};
    summary = {summary, $sformatf(", map switches %0d/%0d, resyncs %0d, resent %0d, NACKs %0d/%0d sent %0d/%0d received, CRC %0d/%0d, sequence %0d, retry timeouts %0d, link resets %0d/%0d, discards %0d, clock stops %0d, trace entries %0d, EVENTS %02h",
                                  dp[C_SWITCHES], pd[P_CHANGE_ROUNDS], dp[C_RESYNCS], dp[C_RESENT], dp[C_NACKS_SENT],
                                  pd[P_NACKS_RECEIVED], dp[C_NACKS_RECEIVED], pd[P_NACKS_SENT], dp[C_CRC], pd[P_CORRUPTED], dp[C_SEQUENCE],
                                  dp[C_RETRY], dp[C_LINK_RESETS], pd[P_LINK_RESETS], d_discard, stops,
                                  trace_log.size() - trace_from[port], events_after[port][7:0])};
    return summary;
  endfunction

  task automatic close_window(string name, int port);
    string summary;
    if (!events_open[port]) begin
      verdict({name, "_events"}, 0, $sformatf("no window open on port %0d", port));
      return;
    end
    events_collect(port);
    summary = events_judge(port, events_phantom);
    show_deltas(name, port);
    foreach (event_misses[i]) $display("events %s: %s", name, event_misses[i]);
    verdict({name, "_events"}, event_misses.size() == 0,
            event_misses.size() == 0 ? summary : $sformatf("%0d mismatches, first: %s; %s", event_misses.size(),
                                                             event_misses[0], summary));
  endtask

  // every counter and partner figure of a window, for the log
  function automatic void show_deltas(string name, int port);
    bit reset_seen = core_resets_in_window[port] > 0;
    string text = "";
    for (int k = 0; k < 16; k++)
      text = {text, $sformatf(" %s %0d", port_counter_name[k],
                              longint'(port_after[port][k]) - (reset_seen ? 0 : longint'(port_before[port][k])))};
    $display("events %s: port %0d counters:%s", name, port, text);
    for (int lane = 0; lane < 4; lane++) begin
      text = "";
      for (int k = 0; k < 5; k++)
        text = {text, $sformatf(" %s %0d", lane_counter_name[k],
                                longint'(lane_after[port][lane][k]) - (reset_seen ? 0 : longint'(lane_before[port][lane][k])))};
      foreach (partner_lane_figure[i])
        text = {text, $sformatf(", partner %s %0.0f", partner_lane_figure[i],
                                partner_lane_after[port][lane][i] - partner_lane_before[port][lane][i])};
      $display("events %s: lane %0d:%s", name, 4 * port + lane, text);
    end
    text = "";
    foreach (partner_figure[i])
      text = {text, $sformatf(" %s %0.0f", partner_figure[i], partner_after_window[port][i] - partner_before_window[port][i])};
    $display("events %s: partner %0d:%s", name, port, text);
    text = "";
    for (int i = trace_from[port]; i < trace_log.size(); i++) text = {text, $sformatf(" %08h", trace_log[i])};
    $display("events %s: trace since the window opened:%s", name, text);
  endfunction

  // a closed window judged again against one phantom event, for the negative case
  int    rejudged_misses;
  string rejudged_first;

  task automatic rejudge(string phantom, int port);
    string summary = events_judge(port, phantom);
    rejudged_misses = event_misses.size();
    rejudged_first = rejudged_misses > 0 ? event_misses[0] : summary;
  endtask

  // Every begin and end is served by one process, so that the reading and
  // judging code is elaborated once rather than at each call.
  int    window_kind = 0;
  int    window_port;
  string window_name;

  task automatic window_call(int kind, string name, int port);
    wait (window_kind == 0);
    window_name = name;
    window_port = port;
    window_kind = kind;
    wait (window_kind == 0);
  endtask

  initial forever begin
    wait (window_kind != 0);
    case (window_kind)
      1: open_window(window_port);
      2: close_window(window_name, window_port);
      3: events_collect(window_port);
      default: rejudge(window_name, window_port);
    endcase
    window_kind = 0;
  end

  task automatic events_begin(int port);
    window_call(1, "", port);
  endtask

  task automatic events_end(string name, int port);
    window_call(2, name, port);
  endtask

  // the scenario port of each reset case
  function automatic int reset_case_port(string kind);
    return kind == "reset_rx" ? 1 : kind == "reset_lane" ? 2 : 0;
  endfunction

  initial if ($value$plusargs("events_phantom=%s", events_phantom)) ;

  // Counter reads and clears while the counter increments. The count the
  // bank should hold is kept from its own increment input; a read must
  // return one of the counts held from its request to its answer, and a
  // clear keeps the increment of its own cycle.
  int          race_slot = -1;
  logic [14:0] race_address;
  bit          race_armed = 0;
  bit          race_reading = 0;
  longint      race_count = 0;
  longint      race_values[$];
  int          race_clear_hits = 0;

`ifndef TB_NETLIST
  always @(posedge `TB_CLK_CORE)
    if (race_slot >= 0) begin
      longint increment;
      increment = longint'(`TB_COUNTER_INCREMENT[4*race_slot +: 4]);
      if (race_armed && `TB_REG_REQUEST === 1'b1 && `TB_REG_WRITE === 1'b0 && `TB_REG_ADDRESS == race_address) begin
        race_values.delete();
        race_values.push_back(race_count);
        race_reading = 1;
        race_armed = 0;
      end
      if (`TB_COUNTER_CLEAR === 1'b1 && int'(`TB_COUNTER_CLEAR_INDEX) == race_slot) begin
        race_count = increment;
        if (increment != 0) race_clear_hits++;
      end else
        race_count += increment;
      if (race_reading) begin
        race_values.push_back(race_count);
        if (`TB_REG_DONE === 1'b1) race_reading = 0;
      end
    end

`endif

  // one read, with a burst of symbol errors armed to arrive around its request when burst_at_us is set
  task automatic race_read(logic [14:0] address, real burst_at_us, output bit held, output bit moved,
                           output logic [31:0] value);
    race_address = address;
    race_armed = 1;
    fork
      spi_read_checked(address, value);
      if (burst_at_us > 0) begin
        run_us(burst_at_us);
        partner_set(0, "burst", 1, 200);
      end
    join
    held = 0;
    foreach (race_values[i]) if (race_values[i] == longint'(value)) held = 1;
    moved = race_values.size() > 1 && race_values[0] != race_values[race_values.size() - 1];
  endtask

  // Reads must see the count move in at least three of them, and a
  // clear case armed with bursts must meet an increment in its own cycle at
  // least once; without that neither outcome would have been exercised.
  task automatic race_case(string name, logic [14:0] address, int slot, bit bursts, bit clears, int rounds);
    int bad = 0, moving = 0, hits_before;
    logic [31:0] value, first_bad = 0;
    bit held, moved;
    race_slot = slot;
    race_count = 0;
    spi_write(address, 0);
    hits_before = race_clear_hits;
    for (int round = 0; round < rounds; round++) begin
      if (clears)
        fork
          spi_write(address, 0);
          // The SPI and core clocks come from one oscillator and port 0's
          // partner runs at the nominal rate, so a fixed delay would meet the
          // increments at one phase in every round. The delay moves by
          // 11.1 ns a round to sweep the phases.
          if (bursts) begin
            run_us(8.5 + 0.0111 * round);
            partner_set(0, "burst", 1, 200);
          end
        join
      race_read(address, bursts && !clears ? 2.5 : 0, held, moved, value);
      if (!held) begin
        if (bad == 0) first_bad = value;
        bad++;
      end
      if (moved) moving++;
      // 1,024 good symbols clear the lane's error count, so that no burst is declared
      if (bursts) run_us(25);
    end
    if (clears)
      verdict(name, bad == 0 && (!bursts || race_clear_hits > hits_before),
              $sformatf("%0d clears each followed by a read: %0d reads outside the counts held%s, %0d clears in a cycle with an increment%s, %0d counts moving during the read",
                        rounds, bad, bad ? $sformatf(" (first %0d)", first_bad) : "", race_clear_hits - hits_before,
                        bursts ? string'("") : string'(" (reported only)"), moving));
    else
      verdict(name, bad == 0 && moving >= 3,
              $sformatf("%0d reads: %0d outside the counts held%s, %0d with the count moving between request and answer",
                        rounds, bad, bad ? $sformatf(" (first %0d)", first_bad) : "", moving));
    race_slot = -1;
  endtask

  task automatic counter_race();
    logic [31:0] bursts;
    start_up(3000);
    traffic(1, 0, 64);
    run_us(50);
    race_case("counter_race_read_symbol_errors", lane_register(0, 1, 5), 64 + 5 * 1 + 2, 1, 0, 16);
    race_case("counter_race_clear_symbol_errors", lane_register(0, 1, 5), 64 + 5 * 1 + 2, 1, 1, 24);
    race_case("counter_race_read_packets_in", port_register(0, 'h18), 8, 0, 0, 24);
    race_case("counter_race_clear_packets_in", port_register(0, 'h18), 8, 0, 1, 16);
    lane_counter(0, 1, 4, bursts);
    verdict("counter_race_no_burst", bursts == 0, $sformatf("%0d bursts declared on lane 1 by the error bursts of 200 symbols", bursts));
    drain("counter_race");
  endtask

  // Each event check shown failing: a quiet window judged against events
  // that were never planted, and a lane kill whose LOS strobe is held off
  // on its way into the counters and the trace.
  task automatic neg_events();
    string phantoms[7] = '{"los", "burst", "clock", "reload", "lane_reset", "port_reset", "rx_kill"};
    bit up;
    start_up(3000);
    traffic(1, 0);
    run_us(50);

    events_begin(0);
    run_us(30);
    window_call(3, "", 0);
    window_call(4, "", 0);
    verdict("neg_events_quiet", rejudged_misses == 0, {"quiet window judged as planted: ", rejudged_first});
    foreach (phantoms[i]) begin
      window_call(4, phantoms[i], 0);
      verdict({"neg_events_", phantoms[i]}, rejudged_misses > 0,
              $sformatf("a %s expected but not planted: %0d mismatches, first: %s", phantoms[i], rejudged_misses,
                        rejudged_first));
    end

    events_begin(0);
`ifndef TB_NETLIST
    force `TB_LOS_EVENTS = '0;
`endif
    partner_set(0, "kill", 3, 1);
    run_us(30);
    partner_set(0, "kill", 3, 0);
    wait_up(200, 15, up);
`ifndef TB_NETLIST
    release `TB_LOS_EVENTS;
`endif
    window_call(3, "", 0);
    window_call(4, "", 0);
    verdict("neg_events_los_not_counted", rejudged_misses > 0,
            $sformatf("lane 3 killed with its LOS strobe held off: %0d mismatches, first: %s", rejudged_misses, rejudged_first));
    drain("neg_events");
  endtask

  task automatic events_dispatch(string name, inout bit known);
    if (name == "counter_race") begin
      known = 1;
      counter_race();
    end
    if (name == "neg_events") begin
      known = 1;
      neg_events();
    end
  endtask
