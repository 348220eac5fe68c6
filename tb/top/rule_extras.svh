  // Lane init at the default INIT_TIMEOUT against a partner that trains for
  // longer than the specification allows it, 0.55 ms. Lanes 0 and 3 of port 1
  // are held in STARTED sending INIT1 for 0.56 ms, some five init timeouts.
  // The return bounds come from the lane init handshake and a change round,
  // as derived in the testbench reference.
  localparam int  INIT_TIMEOUT_DEFAULT_CYCLES = 7500;
  localparam real INIT_TRAINING_US            = 560;
  localparam real INIT_TRAINING_SPEC_US       = 550;
  localparam real INIT_READS_US               = 150;
  localparam real LANE_RETURN_US              = 1.2;
  localparam real MAP_RETURN_US               = 3.0;
  localparam int  TRAINING_PORT               = 1;

  real lane_left_us[12] = '{default: 1e12};
  real lane_back_us[12] = '{default: -1};
  logic [11:0] lane_active_last = '0;

  always @(posedge `TB_CLK_CORE) begin
    for (int n = 0; n < 12; n++) begin
      if (lane_active_last[n] === 1'b1 && `TB_LANE_ACTIVE[n] !== 1'b1) lane_left_us[n] = now_us();
      if (lane_active_last[n] !== 1'b1 && `TB_LANE_ACTIVE[n] === 1'b1) lane_back_us[n] = now_us();
    end
    lane_active_last = `TB_LANE_ACTIVE;
  end

  function automatic bit maps_whole(int port);
    return get(port, "up") == 1 && get(port, "lanes_active") == 15 && get(port, "rx_map") == 15 &&
           get(port, "tx_map") == 15 && `TB_TX_MAP[4*port +: 4] === 4'hF && `TB_RX_MAP[4*port +: 4] === 4'hF &&
           status[1 + port] === 1'b1;
  endfunction

  task automatic init_training_default();
    int held[2] = '{4 * TRAINING_PORT, 4 * TRAINING_PORT + 3};
    logic [31:0] reloads_before[2], reinits_before[2], reloads[2], reinits[2], lane_status[2], events, timeout;
    int failed_before[2];
    int from;
    real start, reads_end, release_us, maps_us = -1, inits_us[2];
    bit good, inits_long = 1, late = rules_fault("init_late_partner");
    string text;

    start_up(3000, 33);
    traffic(1, 0, 0, 0.5);
    spi_read_checked(15'h007, timeout);

    // protected copies made valid, so that a reload would show
    for (int i = 0; i < 2; i++) begin
      logic [31:0] settings;
      lane_counter(TRAINING_PORT, held[i] % 4, 1, settings);
      spi_write(15'(32'h300 + held[i]), settings);
    end
    for (int i = 0; i < 2; i++) begin
      lane_counter(TRAINING_PORT, held[i] % 4, 7, reloads_before[i]);
      lane_counter(TRAINING_PORT, held[i] % 4, 6, reinits_before[i]);
    end
    trace_skip();
    from = trace_log.size();
    spi_write(15'h004, 32'h1FF);
    for (int i = 0; i < 2; i++) failed_before[i] = attempts_failed[held[i]];

    // Hold, with the register reads placed at its end. They take about 10 us
    // an SPI frame, so they start early enough to finish while INIT1 still
    // arrives.
    for (int i = 0; i < 2; i++) partner_set(TRAINING_PORT, "hold_started", held[i] % 4, 1);
    start = now_us();
    run_us(INIT_TRAINING_US - INIT_READS_US);
    for (int i = 0; i < 2; i++) begin
      lane_counter(TRAINING_PORT, held[i] % 4, 2, lane_status[i]);
      lane_counter(TRAINING_PORT, held[i] % 4, 7, reloads[i]);
    end
    spi_read_checked(15'h004, events);
    trace_drain();
    reads_end = now_us() - start;
    while (now_us() - start < INIT_TRAINING_US) run_us(0.1);

    good = !events[1] && timeout == INIT_TIMEOUT_DEFAULT_CYCLES && reads_end < INIT_TRAINING_US;
    text = "";
    for (int i = 0; i < 2; i++) begin
      int n = held[i];
      bit lane_good = get(TRAINING_PORT, "lane_state", n % 4) == 3 && !lane_status[i][3] && lane_status[i][5:4] == 0 &&
                      (lane_status[i][2:0] == 3 || lane_status[i][2:0] == 4) && reloads[i] == reloads_before[i] &&
                      lane_codes(n, from) == "01" && attempts_failed[n] == failed_before[i];
      good &= lane_good;
      text = {text, $sformatf("lane %0d: partner in %s, LANE_STATUS %02h, RELOAD_COUNT +%0d, trace codes %s, %0d attempts failed; ",
                              n, lane_state_name(get(TRAINING_PORT, "lane_state", n % 4)), lane_status[i][5:0],
                              reloads[i] - reloads_before[i], lane_codes(n, from), attempts_failed[n] - failed_before[i])};
    end
    verdict("init_training_default_held", good,
            $sformatf("%sEVENTS %03h, read %0.1f us into %0.1f us of INIT1 with INIT_TIMEOUT %0d cycles", text, events[8:0],
                      reads_end, now_us() - start, timeout));

    // the partner moves on, the second lane 3 us late under init_late_partner
    partner_set(TRAINING_PORT, "hold_started", held[0] % 4, 0);
    if (!late) partner_set(TRAINING_PORT, "hold_started", held[1] % 4, 0);
    release_us = now_us();
    for (int i = 0; i < 2; i++) begin
      inits_us[i] = release_us - lane_left_us[held[i]];
      if (inits_us[i] < INIT_TRAINING_SPEC_US) inits_long = 0;
    end
    while (now_us() - release_us < 100 && maps_us < 0) begin
      run_us(0.05);
      if (late && now_us() - release_us >= 3) begin
        partner_set(TRAINING_PORT, "hold_started", held[1] % 4, 0);
        late = 0;
      end
      if (maps_whole(0) && maps_whole(1) && maps_whole(2)) maps_us = now_us() - release_us;
    end
    for (int i = 0; i < 2; i++) begin
      lane_counter(TRAINING_PORT, held[i] % 4, 2, lane_status[i]);
      lane_counter(TRAINING_PORT, held[i] % 4, 7, reloads[i]);
      lane_counter(TRAINING_PORT, held[i] % 4, 6, reinits[i]);
    end
    spi_read_checked(15'h004, events);
    trace_drain();
    good = maps_us >= 0 && maps_us <= MAP_RETURN_US && inits_long && !events[1];
    text = "";
    for (int i = 0; i < 2; i++) begin
      int n = held[i];
      real back = lane_back_us[n] - release_us;
      bit lane_good = back >= 0 && back <= LANE_RETURN_US && lane_status[i][3] && lane_status[i][5:4] == 0 &&
                      reloads[i] == reloads_before[i] && reinits[i] - reinits_before[i] == 1 &&
                      lane_codes(n, from) == "01 02" && attempts_failed[n] == failed_before[i];
      good &= lane_good;
      text = {text, $sformatf("lane %0d: INIT1 for %0.1f us since it left ACTIVE, ACTIVE %s, LANE_STATUS %02h, REINIT_COUNT +%0d, RELOAD_COUNT +%0d, trace codes %s, %0d attempts failed; ",
                              n, inits_us[i], back >= 0 ? $sformatf("%0.3f us after the partner went on", back) : "not again",
                              lane_status[i][5:0], reinits[i] - reinits_before[i], reloads[i] - reloads_before[i],
                              lane_codes(n, from), attempts_failed[n] - failed_before[i])};
    end
    verdict("init_training_default_return", good,
            $sformatf("%sEVENTS %03h; every map whole %s; bounds %0.1f us for a lane, %0.1f us for the maps", text,
                      events[8:0], maps_us >= 0 ? $sformatf("%0.2f us after the partner went on", maps_us) : "not within 100 us",
                      LANE_RETURN_US, MAP_RETURN_US));
    drain("init_training_default");
  endtask

  // QoS with one VC of a higher VC_PRIORITY. Port 0 sends 64-byte packets on
  // VC 2 alone at 0.4 Gb/s and port 1 on VCs 0, 1, 3, 4 and 5 at full rate,
  // all to port 2, with no reservation. VC 2 is picked whenever it has a
  // frame, about once a frame at this load, and a pointer moved by those
  // picks would restart the rotation of the others at VC 3 each time. VC 2
  // may fall short of its offered packets by two in a window, one for its
  // latency spread and one for the count at the edges.
  localparam int  PRIORITY_VC          = 2;
  localparam int  PRIORITY_LEVEL       = 1;
  localparam real PRIORITY_GBPS        = 0.4;
  localparam int  PRIORITY_PACKET_BITS = 64 * 8;
  localparam int  PRIORITY_SHORT       = 2;
  localparam int  PACKET_WORDS         = 17;

  task automatic qos_priority();
    real words_before[6], words[6], payload_before, rate, window_us, share_min = 1e12, share_max = 0, total = 0;
    real offered, floor_words;
    int level = rules_fault("qos_unprioritised") ? 0 : PRIORITY_LEVEL;
    string text = "";

    start_up(3000, 33);
    spi_write(port_register(QOS_PORT, 'h01), level << (2 * PRIORITY_VC));
    spi_write(port_register(QOS_PORT, 'h02), 0);
    spi_write(port_register(QOS_PORT, 'h03), 0);
    for (int port = 0; port < 2; port++) begin
      partner_set(port, "vc_mask", 0, port == 0 ? 1 << PRIORITY_VC : 'h3F & ~(1 << PRIORITY_VC));
      partner_set(port, "pattern", 0, 2);
      partner_set(port, "peer", 0, QOS_PORT);
      partner_set(port, "length", 0, 64);
      partner_set(port, "rate_gbps", 0, port == 0 ? PRIORITY_GBPS : rules_fault("qos_half_load") ? 0.6 : 0);
      partner_set(port, "queue_words", 0, 128);
      partner_set(port, "traffic", 0, 1);
    end

    // the five VCs are offered about 1.3 times their share, so their TX VC buffers take a while to fill
    run_us(250);

    window_us = QOS_PERIODS * QOS_PERIOD_CYCLES / 75.0;
    payload_before = get(QOS_PORT, "rx_payload_committed");
    for (int vc = 0; vc < 6; vc++) words_before[vc] = get(QOS_PORT, "rx_words_vc", vc);
    run_us(window_us);
    rate = gbps(get(QOS_PORT, "rx_payload_committed") - payload_before, window_us);
    for (int vc = 0; vc < 6; vc++) begin
      words[vc] = get(QOS_PORT, "rx_words_vc", vc) - words_before[vc];
      total += words[vc];
    end
    for (int vc = 0; vc < 6; vc++) begin
      text = {text, $sformatf("%sVC %0d %0.0f (%0.1f%%)", vc ? string'(", ") : string'(""), vc, words[vc], 100 * words[vc] / total)};
      if (vc == PRIORITY_VC) continue;
      if (words[vc] < share_min) share_min = words[vc];
      if (words[vc] > share_max) share_max = words[vc];
    end
    offered = PRIORITY_GBPS * 1e3 * window_us / PRIORITY_PACKET_BITS;
    floor_words = ($floor(offered) - PRIORITY_SHORT) * PACKET_WORDS;

    verdict("qos_priority_line", rate >= QOS_LINE_GBPS, $sformatf("%0.3f Gb/s out of port %0d over %0.2f us", rate, QOS_PORT, window_us));
    verdict("qos_priority_offered", words[PRIORITY_VC] >= floor_words,
            $sformatf("VC %0d at priority %0d: %0.0f data words against %0.1f packets offered (%0.0f words), at least %0.0f; %s",
                      PRIORITY_VC, level, words[PRIORITY_VC], offered, offered * PACKET_WORDS, floor_words, text));
    verdict("qos_priority_shares", share_max - share_min <= 2 * QOS_FRAME_WORDS,
            $sformatf("the five VCs at priority 0 %0.0f to %0.0f data words, spread %0.0f against %0d; %s", share_min, share_max,
                      share_max - share_min, 2 * QOS_FRAME_WORDS, text));
    spi_write(port_register(QOS_PORT, 'h01), 0);
    drain("qos_priority");
  endtask

  task automatic rule_extras_dispatch(string name, inout bit known);
    case (name)
      "init_training_default": init_training_default();
      "qos_priority":          qos_priority();
      default:                 return;
    endcase
    known = 1;
  endtask
