  // Broadcast scenarios. Every partner message carries its source and serial
  // number, and the scoreboard follows each copy to every port whose
  // broadcast is enabled. Latency runs from the EDF of the message's BC frame
  // leaving the source partner's pins to its BC word at the receiving
  // partner; a host message enters when its BC_SEND write frame ends.
  localparam real BC_BOUND_4_LANES_NS = 2080;
  localparam real BC_BOUND_3_LANES_NS = 2450;
  localparam int  BC_DROPPED_TRACE = 8'h22;

  // host sender, run beside a scenario; nothing else uses the SPI bus while it runs
  bit  bc_host_on;
  bit  bc_host_busy;
  int  bc_host_serial;
  int  bc_host_refusals;
  real bc_host_gap_us;

  task automatic bc_host_send(output bit accepted);
    logic [31:0] value;
    logic [63:0] data;
    real entry_us;
    data = bc_data(3, bc_host_serial, bc_host_serial & 255);
    spi_write(15'h019, data[31:0]);
    spi_write(15'h01A, data[63:32]);
    spi_write(15'h018, 32'(bc_host_serial & 255));
    // the write frame's chip select rose two half periods ago
    entry_us = now_us() - 2 * SCK_HALF_PS / 1e6;
    bc_host_sent(bc_host_serial, bc_host_serial & 255, longint'(entry_us * 1e9));
    spi_read_checked(15'h018, value);
    accepted = !value[30];
    if (accepted) begin
      bc_host_serial++;
    end else begin
      bc_host_refused(bc_host_serial);
      bc_host_refusals++;
    end
  endtask

  task automatic bc_host_loop();
    bit accepted;
    while (bc_host_on) begin
      bc_host_send(accepted);
      if (bc_host_gap_us > 0) run_us(bc_host_gap_us);
    end
    bc_host_busy = 0;
  endtask

  task automatic bc_host_start(real gap_us);
    bc_host_gap_us = gap_us;
    bc_host_on = 1;
    bc_host_busy = 1;
    fork
      bc_host_loop();
    join_none
  endtask

  task automatic bc_host_stop();
    bc_host_on = 0;
    while (bc_host_busy) run_us(1);
  endtask

  // router enables over SPI, partner enables, and the ports the scoreboard expects copies at
  task automatic bc_enable_ports(logic [2:0] router, logic [2:0] partners);
    for (int port = 0; port < 3; port++) begin
      partner_set(port, "bc_enable", 0, partners[port]);
      spi_write(port_register(port, 'h05), 32'(router[port]));
    end
    scoreboard_set("bc_enabled", router);
  endtask

  // one message every period from each partner of the mask, spread evenly over the period
  task automatic bc_sources(real every_us, logic [2:0] mask = 3'b111);
    int sources = mask[0] + mask[1] + mask[2];
    for (int port = 0; port < 3; port++) begin
      if (!mask[port]) continue;
      partner_set(port, "bc_every_us", 0, every_us);
      if (every_us > 0) run_us(every_us / sources);
    end
  endtask

  function automatic real bc_sum(string key, int index = 0);
    real total = 0;
    for (int port = 0; port < 3; port++) total += get(port, key, index);
    return total;
  endfunction

  function automatic real bc_max(string key);
    real worst = 0;
    for (int port = 0; port < 3; port++)
      if (get(port, key) > worst) worst = get(port, key);
    return worst;
  endfunction

  function automatic real bc_errors_seen();
    return bc_sum("bc_duplicates") + bc_sum("bc_out_of_order") + bc_sum("bc_bad_check") + bc_sum("bc_unknown") +
           bc_sum("bc_misdelivered");
  endfunction

  // every queued message sent and every copy arrived, or 50 us without a copy while no partner holds a message
  task automatic bc_settle(real limit_us = 300);
    real start = now_us(), last = -1, still = 0;
    while ((scoreboard_get("bc_outstanding") > 0 || bc_sum("bc_queued") > 0) && now_us() - start < limit_us &&
           !(still >= 50 && bc_sum("bc_queued") == 0)) begin
      still = scoreboard_get("bc_outstanding") == last ? still + 2 : 0;
      last = scoreboard_get("bc_outstanding");
      run_us(2);
    end
  endtask

  function automatic void bc_clear_latency();
    for (int port = 0; port < 3; port++) partner_set(port, "bc_clear_latency", 0, 0);
  endfunction

  function automatic string bc_latency_text();
    string text = "";
    for (int port = 0; port < 3; port++)
      text = {text, $sformatf("%sport %0d %0.0f ns over %0.0f alone (%0.0f ns over all %0.0f)", port ? ", " : "", port,
                              get(port, "bc_latency_alone_max_ns"), get(port, "bc_latency_alone_count"),
                              get(port, "bc_latency_max_ns"), get(port, "bc_latency_count"))};
    return text;
  endfunction

  // Trace entries of code 0x22 by port, read out of the whole trace. The
  // trace also holds the lane events of the start, which are read and left.
  task automatic bc_trace_drops(output int dropped[3], output int entries);
    logic [31:0] level, entry;
    dropped = '{0, 0, 0};
    spi_read_checked(15'h501, level);
    entries = level;
    for (int i = 0; i < level; i++) begin
      spi_read_checked(15'h500, entry);
      if (entry[31] && entry[30:24] == 7'(BC_DROPPED_TRACE) && entry[23:16] >= 8'h10 && entry[23:16] <= 8'h12)
        dropped[entry[23:16] - 8'h10]++;
    end
  endtask

  // The end of a broadcast scenario, once every source has stopped and the
  // data drain has run: BC_DROPPED as expected (a negative figure takes any),
  // no copy missing beyond it or the loss windows, no error of any copy.
  task automatic bc_finish(string name, int expected_dropped[3] = '{0, 0, 0});
    logic [31:0] dropped[3];
    bit as_expected = 1;
    bc_settle();
    scoreboard_finish();
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h22), dropped[port]);
      scoreboard_set($sformatf("bc_dropped%0d", port), dropped[port]);
      if (expected_dropped[port] >= 0 && dropped[port] != expected_dropped[port]) as_expected = 0;
    end
    verdict({name, "_bc_scoreboard"}, scoreboard_get("bc_errors") == 0 && scoreboard_get("bc_lost") == 0 &&
            scoreboard_get("bc_checked") > 0 && as_expected && partner_healthy(0) == 1 && partner_healthy(1) == 1 &&
            partner_healthy(2) == 1,
            $sformatf("%0.0f messages entered (%0.0f from the host, %0d refused), %0.0f copies checked, %0.0f errors, %0.0f copies missing, %0.0f of them lost; BC_DROPPED %0d %0d %0d, expected %0d %0d %0d",
                      scoreboard_get("bc_entered"), scoreboard_get("bc_entered_from3"), bc_host_refusals,
                      scoreboard_get("bc_checked"), scoreboard_get("bc_errors"),
                      scoreboard_get("bc_missing0") + scoreboard_get("bc_missing1") + scoreboard_get("bc_missing2"),
                      scoreboard_get("bc_lost"), dropped[0], dropped[1], dropped[2],
                      expected_dropped[0], expected_dropped[1], expected_dropped[2]));
  endtask

  // One load case with messages from every partner and, if asked, the host:
  // every copy once and in order, the worst latency of the messages that had
  // no other message near them against the fault-free bound, and no packet
  // that entered after a message ahead of it at any output.
  task automatic bc_case(string name, int lanes, real window_us, bit host, real every_us = 20);
    real bound_ns = lanes == 4 ? BC_BOUND_4_LANES_NS : BC_BOUND_3_LANES_NS;
    real errors_before = bc_errors_seen();
    real overtaken_before = bc_sum("bc_overtaken");
    real checked_before = scoreboard_get("bc_checked");
    real outstanding, alone, worst_alone;
    bc_clear_latency();
    bc_sources(every_us);
    if (host) bc_host_start(0);
    run_us(window_us);
    if (host) bc_host_stop();
    bc_sources(0);
    bc_settle();
    outstanding = scoreboard_get("bc_outstanding");
    alone = bc_sum("bc_latency_alone_count");
    worst_alone = bc_max("bc_latency_alone_max_ns");
    verdict({name, "_delivered"}, outstanding == 0 && bc_errors_seen() == errors_before && scoreboard_get("bc_checked") > checked_before,
            $sformatf("%0.0f copies checked, %0.0f outstanding, %0.0f duplicated, reordered or corrupted",
                      scoreboard_get("bc_checked") - checked_before, outstanding, bc_errors_seen() - errors_before));
    verdict({name, "_latency"}, alone > 0 && worst_alone <= bound_ns,
            $sformatf("worst %0.0f ns against %0.0f ns; %s", worst_alone, bound_ns, bc_latency_text()));
    verdict({name, "_overtake"}, bc_sum("bc_overtaken") == overtaken_before && scoreboard_get("bc_checked") > checked_before,
            $sformatf("%0.0f messages behind a packet that entered after them", bc_sum("bc_overtaken") - overtaken_before));
  endtask

  // Full data load on all eight VCs, both patterns, four lanes and then
  // three. The short form keeps 128 words per VC queued at each partner
  // instead of 700, which still fills every frame, so that the drain at its
  // end takes tens of microseconds instead of hundreds.
  task automatic bc_overtake(bit full);
    string name = full ? "bc_overtake" : "bc_smoke";
    real window_us = full ? 600 : 40;
    bit up;
    if (!full)
      for (int port = 0; port < 3; port++) partner_set(port, "queue_words", 0, 128);
    start_up(3000);
    bc_enable_ports(3'b111, 3'b111);
    for (int lanes = 4; lanes >= 3; lanes--) begin
      if (lanes == 3) begin
        traffic(0);
        run_us(10);
        spi_write(15'h009, 32'h777);
        for (int port = 0; port < 3; port++) partner_set(port, "lane_enable", 3, 0);
        wait_up(200, 7, up);
        verdict({name, "_three_lanes"}, up, $sformatf("maps 7 at %0.1f us", now_us()));
      end
      for (int pattern = 0; pattern < 2; pattern++) begin
        traffic(1, pattern, 0);
        run_us(full ? 100 : 20);
        bc_case($sformatf("%s_%s_%0d_lanes", name, pattern_name(pattern), lanes), lanes, window_us, 1, full ? 20 : 12);
      end
    end
    drain(name);
    bc_finish(name);
  endtask

  // Every partner keeps its BC queue full and the host sends back to back.
  // Four BC frames at most go between two data frames, so messages take at
  // most 16 of every 82 words and data keeps 4/5 of the 1.6 Gb/s target.
  task automatic bc_flood();
    localparam int STEPS = 8;
    localparam real STEP_US = 100;
    real floor_gbps = 1.6 * 4 / 5;
    real vc_floor_gbps = floor_gbps / 8 / 2;
    real in_start[3], out_start[3], vc_start[3][8], seen[3][4];
    real vc_low = 1e9, fewest = 1e9, errors_before, window_us = STEPS * STEP_US;
    int stalls = 0;
    string stall_text = "";
    bit rate_ok = 1;
    start_up(3000);
    bc_enable_ports(3'b111, 3'b111);
    traffic(1, 1, 0);
    run_us(100);
    errors_before = bc_errors_seen();
    for (int port = 0; port < 3; port++) partner_set(port, "bc_flood", 0, 1);
    bc_host_start(0);
    run_us(50);

    for (int port = 0; port < 3; port++) begin
      in_start[port] = get(port, "tx_payload_committed");
      out_start[port] = get(port, "rx_payload_committed");
      for (int vc = 0; vc < 8; vc++) vc_start[port][vc] = get(port, "rx_payload_vc", vc);
      for (int source = 0; source < 4; source++) seen[port][source] = get(port, "bc_received_from", source);
    end
    // the distributor moves messages from every source to every other port in every step
    for (int step = 0; step < STEPS; step++) begin
      run_us(STEP_US);
      for (int port = 0; port < 3; port++)
        for (int source = 0; source < 4; source++) begin
          real now_seen;
          if (source == port) continue;
          now_seen = get(port, "bc_received_from", source);
          if (now_seen - seen[port][source] < fewest) fewest = now_seen - seen[port][source];
          if (now_seen == seen[port][source]) begin
            stalls++;
            stall_text = $sformatf("%s port %0d got nothing from source %0d in step %0d;", stall_text, port, source, step);
          end
          seen[port][source] = now_seen;
        end
    end
    for (int port = 0; port < 3; port++) begin
      rate_in[port] = gbps(get(port, "tx_payload_committed") - in_start[port], window_us);
      rate_out[port] = gbps(get(port, "rx_payload_committed") - out_start[port], window_us);
      bound_in[port] = upward(gbps(256, window_us));
      bound_out[port] = bound_in[port];
      for (int vc = 0; vc < 8; vc++)
        if (gbps(get(port, "rx_payload_vc", vc) - vc_start[port][vc], window_us) < vc_low)
          vc_low = gbps(get(port, "rx_payload_vc", vc) - vc_start[port][vc], window_us);
    end
    rate_ok = rates_above(floor_gbps);

    for (int port = 0; port < 3; port++) partner_set(port, "bc_flood", 0, 0);
    bc_host_stop();
    bc_settle(1000);
    verdict("bc_flood_delivered", scoreboard_get("bc_outstanding") == 0 && bc_errors_seen() == errors_before,
            $sformatf("%0.0f messages entered, %0.0f copies checked, %0.0f outstanding, %0.0f duplicated, reordered or corrupted; %0.0f withdrawn BC frames",
                      scoreboard_get("bc_entered"), scoreboard_get("bc_checked"), scoreboard_get("bc_outstanding"),
                      bc_errors_seen() - errors_before, bc_sum("bc_frames_withdrawn")));
    verdict("bc_flood_rate", rate_ok, $sformatf("floor %0.2f Gb/s: %s", floor_gbps, rates()));
    verdict("bc_flood_vcs", vc_low >= vc_floor_gbps,
            $sformatf("slowest VC out of any port %0.3f Gb/s, floor %0.3f Gb/s", vc_low, vc_floor_gbps));
    verdict("bc_flood_progress", stalls == 0 && fewest > 0,
            $sformatf("fewest copies from one source at one port in a %0.0f us step: %0.0f;%s", STEP_US, fewest, stall_text));
    traffic(0);
    drain("bc_flood");
    bc_finish("bc_flood");
  endtask

  // Port 2's partner keeps the rules of version 1.0 and its enable stays
  // clear. Nothing of broadcast may reach its lanes, its data runs at the
  // full rate, and every copy meant for port 2 is dropped and counted there.
  task automatic bc_legacy(bit full);
    real window_us = full ? 400 : 100;
    real errors_before;
    logic [31:0] sent, received;
    int dropped_traced[3], entries;
    int expected[3];
    partner_set(2, "legacy", 0, 1);
    start_up(3000);
    bc_enable_ports(3'b011, 3'b011);
    traffic(1, 0, 0);
    run_us(100);
    errors_before = bc_errors_seen();
    bc_sources(20, 3'b011);
    bc_host_start(0);
    measure(window_us);
    bc_host_stop();
    bc_sources(0, 3'b011);
    bc_settle();
    verdict("bc_legacy_rate", rates_above(1.6), rates());
    spi_read_checked(port_register(2, 'h21), sent);
    spi_read_checked(port_register(2, 'h20), received);
    verdict("bc_legacy_lanes", get(2, "bc_words_seen") == 0 && get(2, "crc_errors") == 0 && get(2, "sequence_errors") == 0 &&
            get(2, "violations") == 0 && sent == 0 && received == 0,
            $sformatf("%0.0f BC words or BC FCTs on port 2's lanes; partner 2: %0.0f CRC errors, %0.0f sequence errors, %0.0f violations; BC_SENT %0d, BC_RECEIVED %0d",
                      get(2, "bc_words_seen"), get(2, "crc_errors"), get(2, "sequence_errors"), get(2, "violations"), sent, received));
    verdict("bc_legacy_delivered", scoreboard_get("bc_outstanding") == 0 && bc_errors_seen() == errors_before &&
            get(0, "bc_received_from", 1) > 0 && get(1, "bc_received_from", 0) > 0 && get(0, "bc_received_from", 3) > 0 &&
            get(1, "bc_received_from", 3) > 0 && get(2, "bc_received") == 0,
            $sformatf("port 0 got %0.0f from port 1 and %0.0f from the host, port 1 got %0.0f from port 0 and %0.0f from the host, port 2 got %0.0f; %0.0f outstanding",
                      get(0, "bc_received_from", 1), get(0, "bc_received_from", 3), get(1, "bc_received_from", 0),
                      get(1, "bc_received_from", 3), get(2, "bc_received"), scoreboard_get("bc_outstanding")));
    bc_trace_drops(dropped_traced, entries);
    verdict("bc_legacy_trace", dropped_traced[0] + dropped_traced[1] + dropped_traced[2] == 0,
            $sformatf("%0d trace entries read, %0d %0d %0d of code 0x22", entries, dropped_traced[0], dropped_traced[1], dropped_traced[2]));
    traffic(0);
    drain("bc_legacy");
    // every message of ports 0 and 1 and of the host has port 2 as a port that is not a target
    expected[0] = 0;
    expected[1] = 0;
    expected[2] = int'(scoreboard_get("bc_entered_from0") + scoreboard_get("bc_entered_from1") + scoreboard_get("bc_entered_from3"));
    bc_finish("bc_legacy", expected);
  endtask

  // BC_LAST of every port after each of its partner's messages, the BC
  // counters against the partners' records, copies for a port whose enable
  // is clear, and copies dropped at the stall time with their trace entries.
  task automatic bc_host();
    logic [31:0] channel, low, high, count[3][3];
    logic [63:0] data;
    int mismatches = 0, dropped_traced[3], entries, expected[3];
    string last_text = "";
    real serial, errors_before, received_before, from_sources, dropped_before, sent_before;
    bit accepted;
    start_up(3000);
    bc_enable_ports(3'b111, 3'b111);
    traffic(1, 1, 0, 0.5);
    run_us(50);
    errors_before = bc_errors_seen();

    for (int round = 0; round < 3; round++) begin
      bc_host_send(accepted);
      for (int port = 0; port < 3; port++) begin
        serial = get(port, "bc_sent");
        partner_set(port, "bc_send", 1, 0);
        run_us(10);
        spi_read_checked(port_register(port, 'h06), channel);
        spi_read_checked(port_register(port, 'h07), low);
        spi_read_checked(port_register(port, 'h08), high);
        spi_read_checked(port_register(port, 'h20), count[port][0]);
        data = bc_data(port, int'(serial), int'(serial) & 255);
        if (channel[7:0] != (int'(serial) & 255) || channel[23:16] != count[port][0][7:0] || {high, low} != data ||
            count[port][0] != serial + 1) begin
          mismatches++;
          last_text = $sformatf(" port %0d: BC_LAST %08h %08h %08h, BC_RECEIVED %0d, expected message %0.0f %016h;",
                                port, channel, high, low, count[port][0], serial, data);
        end
      end
    end
    verdict("bc_host_last", mismatches == 0, $sformatf("%0d of 9 reads differ;%s", mismatches, last_text));

    bc_settle();
    for (int port = 0; port < 3; port++)
      for (int i = 0; i < 3; i++) spi_read_checked(port_register(port, 'h20 + i), count[port][i]);
    mismatches = 0;
    for (int port = 0; port < 3; port++)
      if (count[port][0] != get(port, "bc_sent") || count[port][1] != get(port, "bc_committed") || count[port][2] != 0) mismatches++;
    verdict("bc_host_counters", mismatches == 0 && get(0, "bc_received_from", 3) == bc_host_serial,
            $sformatf("BC_RECEIVED %0d %0d %0d against sent %0.0f %0.0f %0.0f, BC_SENT %0d %0d %0d against committed %0.0f %0.0f %0.0f, BC_DROPPED %0d %0d %0d; %0d host messages, %0.0f at port 0",
                      count[0][0], count[1][0], count[2][0], get(0, "bc_sent"), get(1, "bc_sent"), get(2, "bc_sent"),
                      count[0][1], count[1][1], count[2][1], get(0, "bc_committed"), get(1, "bc_committed"), get(2, "bc_committed"),
                      count[0][2], count[1][2], count[2][2], bc_host_serial, get(0, "bc_received_from", 3)));

    // port 2 disabled: its copies are dropped and counted, not traced, and its partner may still send
    spi_write(port_register(2, 'h05), 32'h0);
    scoreboard_set("bc_enabled", 3);
    received_before = get(2, "bc_received");
    from_sources = scoreboard_get("bc_entered_from0") + scoreboard_get("bc_entered_from1") + scoreboard_get("bc_entered_from3");
    sent_before = get(2, "bc_sent");
    partner_set(0, "bc_send", 2, 0);
    partner_set(1, "bc_send", 2, 0);
    partner_set(2, "bc_send", 1, 0);
    bc_host_send(accepted);
    bc_host_send(accepted);
    bc_settle();
    from_sources = scoreboard_get("bc_entered_from0") + scoreboard_get("bc_entered_from1") + scoreboard_get("bc_entered_from3") - from_sources;
    spi_read_checked(port_register(2, 'h22), count[2][2]);
    dropped_before = count[2][2];
    verdict("bc_host_disabled", count[2][2] == from_sources && from_sources == 6 && get(2, "bc_received") == received_before &&
            get(2, "bc_sent") == sent_before + 1 && scoreboard_get("bc_outstanding") == 0,
            $sformatf("BC_DROPPED of port 2 %0d for %0.0f messages, port 2 received %0.0f, its partner sent %0.0f; %0.0f copies outstanding",
                      count[2][2], from_sources, get(2, "bc_received") - received_before, get(2, "bc_sent") - sent_before,
                      scoreboard_get("bc_outstanding")));

    // port 2 enabled again, its partner withholding BC credit: after the
    // stall time of 10 us the copies that find no room are dropped and traced
    spi_write(port_register(2, 'h05), 32'h1);
    scoreboard_set("bc_enabled", 7);
    spi_write(15'h017, 32'd750);
    run_us(5);
    partner_set(2, "bc_withhold", 0, 1);
    received_before = get(2, "bc_received");
    sent_before = get(0, "bc_sent");
    partner_set(0, "bc_send", 20, 0);
    run_us(60);
    partner_set(2, "bc_withhold", 0, 0);
    bc_settle();
    spi_read_checked(port_register(2, 'h22), count[2][2]);
    bc_trace_drops(dropped_traced, entries);
    verdict("bc_host_stall_trace", dropped_traced[2] == count[2][2] - dropped_before && dropped_traced[0] + dropped_traced[1] == 0 &&
            dropped_traced[2] == 20 - (get(2, "bc_received") - received_before) && dropped_traced[2] > 0 &&
            get(0, "bc_sent") - sent_before == 20,
            $sformatf("port 2 received %0.0f of 20 messages, BC_DROPPED rose by %0.0f, %0d %0d %0d trace entries of code 0x22 among %0d",
                      get(2, "bc_received") - received_before, count[2][2] - dropped_before,
                      dropped_traced[0], dropped_traced[1], dropped_traced[2], entries));
    verdict("bc_host_delivered", bc_errors_seen() == errors_before && scoreboard_get("bc_outstanding") == count[2][2] - dropped_before,
            $sformatf("%0.0f copies checked, %0.0f duplicated, reordered or corrupted, %0.0f outstanding against %0.0f dropped",
                      scoreboard_get("bc_checked"), bc_errors_seen() - errors_before, scoreboard_get("bc_outstanding"),
                      count[2][2] - dropped_before));
    traffic(0);
    drain("bc_host");
    expected[0] = 0;
    expected[1] = 0;
    expected[2] = int'(count[2][2]);
    bc_finish("bc_host", expected);
  endtask

  // The checks of bc_case on planted receiver faults at partner 1, one
  // fault per case: a message dropped, taken twice, taken after the next
  // one of its source, taken 3 us late, or taken after a packet that entered
  // after it. Each case sends single messages 10 us apart, so every message
  // is alone, and only the check named for the fault may fail.
  task automatic neg_broadcast();
    string names[5] = '{"neg_bc_drop", "neg_bc_duplicate", "neg_bc_reorder", "neg_bc_latency", "neg_bc_overtake"};
    real errors_before, overtaken_before, checked_before, outstanding_before, duplicates_before, order_before;
    start_up(3000);
    bc_enable_ports(3'b111, 3'b111);
    traffic(1, 0, 0);
    run_us(100);
    for (int code = 1; code <= 5; code++) begin
      string name = names[code - 1];
      duplicates_before = bc_sum("bc_duplicates");
      order_before = bc_sum("bc_out_of_order");
      errors_before = bc_sum("bc_bad_check") + bc_sum("bc_unknown") + bc_sum("bc_misdelivered");
      overtaken_before = bc_sum("bc_overtaken");
      checked_before = scoreboard_get("bc_checked");
      outstanding_before = scoreboard_get("bc_outstanding");
      bc_clear_latency();
      partner_set(1, "bc_plant", code, 1);
      partner_set(0, "bc_send", 1, 0);
      run_us(10);
      partner_set(2, "bc_send", 1, 0);
      run_us(10);
      // a second message of port 0 would come out of order behind one held back until a later packet
      if (code != 5) partner_set(0, "bc_send", 1, 0);
      run_us(200);
      bc_settle(100);
      verdict({name, "_delivered"}, scoreboard_get("bc_outstanding") == outstanding_before &&
              bc_sum("bc_bad_check") + bc_sum("bc_unknown") + bc_sum("bc_misdelivered") == errors_before &&
              scoreboard_get("bc_checked") > checked_before,
              $sformatf("%0.0f copies checked, %0.0f outstanding, %0.0f planted at partner 1",
                        scoreboard_get("bc_checked") - checked_before, scoreboard_get("bc_outstanding"), get(1, "bc_planted")));
      verdict({name, "_once"}, bc_sum("bc_duplicates") == duplicates_before,
              $sformatf("%0.0f copies taken twice", bc_sum("bc_duplicates") - duplicates_before));
      verdict({name, "_order"}, bc_sum("bc_out_of_order") == order_before,
              $sformatf("%0.0f copies out of order", bc_sum("bc_out_of_order") - order_before));
      verdict({name, "_latency"}, bc_sum("bc_latency_alone_count") > 0 && bc_max("bc_latency_alone_max_ns") <= BC_BOUND_4_LANES_NS,
              $sformatf("worst %0.0f ns; %s", bc_max("bc_latency_alone_max_ns"), bc_latency_text()));
      verdict({name, "_overtake"}, bc_sum("bc_overtaken") == overtaken_before,
              $sformatf("%0.0f messages behind a packet that entered after them", bc_sum("bc_overtaken") - overtaken_before));
    end
    traffic(0);
    drain("neg_broadcast");
    bc_finish("neg_broadcast");
  endtask

  // version 1.0 rate scenarios with one message every 100 us into each port
  task automatic bc_rate(string name);
    bc_background_us = 100;
    case (name)
      "rate64_bc":       rate(64);
      "rate65_bc":       rate(65);
      "rate1024_bc":     rate(1024);
      "standard_bc":     standard();
      "rate64_vc1_bc":   rate(64, 'h01);
      "rate65_vc1_bc":   rate(65, 'h01);
      "rate1024_vc1_bc": rate(1024, 'h01);
      "standard_vc1_bc": standard('h01);
      default: ;
    endcase
    bc_sources(0);
    $display("broadcast %s: %s", name, bc_latency_text());
    bc_finish(name);
  endtask

  task automatic bc_dispatch(string name, inout bit known);
    case (name)
      "bc_smoke":      bc_overtake(0);
      "bc_overtake":   bc_overtake(1);
      "bc_flood":      bc_flood();
      "bc_legacy":     bc_legacy(1);
      "bc_host":       bc_host();
      "neg_broadcast": neg_broadcast();
      "rate64_bc", "rate65_bc", "rate1024_bc", "standard_bc", "rate64_vc1_bc", "rate65_vc1_bc", "rate1024_vc1_bc",
      "standard_vc1_bc": bc_rate(name);
      default:         return;
    endcase
    known = 1;
  endtask
