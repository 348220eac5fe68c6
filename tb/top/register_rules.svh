`ifndef TB_REG_WDATA
`define TB_REG_WDATA dut.reg_wdata
`define TB_REG_RDATA dut.reg_rdata
`define TB_REG_BUSY  dut.registers.busy
`endif

  // A bad input named by +rules_fault makes checks fail, to show that they
  // can: qos_half_load and qos_unreserved (qos_reserved),
  // decode_mapped_sample (register_decode), init_late_partner
  // (init_training_default), qos_half_load and qos_unprioritised
  // (qos_priority).
  function automatic bit rules_fault(string name);
    string fault;
    return $value$plusargs("rules_fault=%s", fault) && fault == name;
  endfunction

  // register bus at the register file's request port
  logic [14:0] bus_address_forced;
  logic [31:0] bus_data_forced;
  int          bus_unanswered = 0;

  // One access as the SPI slave makes it, about 4 clk_core cycles against
  // 10 us for an SPI frame. Only used while no SPI frame is in progress.
  task automatic bus_access(bit write, logic [14:0] address, logic [31:0] data, output logic [31:0] value);
    bit answered = 0;
    value = 0;
    bus_address_forced = address;
    bus_data_forced = data;
    @(negedge `TB_CLK_CORE);
    force `TB_REG_REQUEST = 1'b1;
    if (write) force `TB_REG_WRITE = 1'b1;
    else force `TB_REG_WRITE = 1'b0;
    force `TB_REG_ADDRESS = bus_address_forced;
    force `TB_REG_WDATA = bus_data_forced;
    for (int cycle = 0; cycle < 4 && `TB_REG_BUSY !== 1'b1; cycle++) @(negedge `TB_CLK_CORE);
    release `TB_REG_REQUEST;
    release `TB_REG_WRITE;
    release `TB_REG_ADDRESS;
    release `TB_REG_WDATA;
    for (int cycle = 0; cycle < 32 && !answered; cycle++) begin
      @(posedge `TB_CLK_CORE);
      if (`TB_REG_DONE === 1'b1) begin
        answered = 1;
        value = `TB_REG_RDATA;
      end
    end
    if (!answered) bus_unanswered++;
  endtask

  // the trace emptied on the register bus, so that a window's entries alone are read over SPI
  task automatic trace_skip();
    logic [31:0] entry;
    for (int i = 0; i < 1100; i++) begin
      bus_access(0, 15'h500, 0, entry);
      if (!entry[31]) return;
    end
    trace_unfinished++;
  endtask

  // Lane init against a partner lane that trains. The partner's lane leaves
  // ACTIVE and stays in STARTED sending INIT1, the router's lane follows it
  // to CONNECTING, and no attempt may fail however long INIT1 lasts. Two
  // lanes on two ports are held at once.
  localparam int INIT_TIMEOUT_SHORT_CYCLES = 200;
  localparam int INIT_HOLD_US = 45;

  int attempts_failed[12];

  always @(posedge `TB_CLK_CORE)
    for (int n = 0; n < 12; n++)
      if (`TB_ATTEMPT_FAILED[n] === 1'b1) attempts_failed[n]++;

  task automatic init_training();
    int held[2] = '{6, 8};
    logic [31:0] reloads_before[2], reinits_before[2], reloads[2], reinits[2], lane_status[2], events;
    int failed_before[2];
    int from;
    real start, held_us, back_us;
    bit up, good;
    string text;

    start_up(3000, 33);
    traffic(1, 0, 0, 0.5);

    // The preload leaves the protected copies invalid, and an invalid copy is
    // never loaded or counted. The held lanes get theirs from their live
    // settings, so that three failed attempts would show as a reload.
    for (int i = 0; i < 2; i++) begin
      logic [31:0] settings;
      lane_counter(held[i] / 4, held[i] % 4, 1, settings);
      spi_write(15'(32'h300 + held[i]), settings);
    end
    for (int i = 0; i < 2; i++) begin
      lane_counter(held[i] / 4, held[i] % 4, 7, reloads_before[i]);
      lane_counter(held[i] / 4, held[i] % 4, 6, reinits_before[i]);
    end
    spi_write(15'h007, INIT_TIMEOUT_SHORT_CYCLES);
    trace_skip();
    from = trace_log.size();
    spi_write(15'h004, 32'h1FF);
    for (int i = 0; i < 2; i++) failed_before[i] = attempts_failed[held[i]];

    // held in STARTED; the reads below run while INIT1 still arrives
    for (int i = 0; i < 2; i++) partner_set(held[i] / 4, "hold_started", held[i] % 4, 1);
    start = now_us();
    run_us(INIT_HOLD_US);
    for (int i = 0; i < 2; i++) begin
      lane_counter(held[i] / 4, held[i] % 4, 2, lane_status[i]);
      lane_counter(held[i] / 4, held[i] % 4, 7, reloads[i]);
    end
    spi_read_checked(15'h004, events);
    trace_drain();
    good = !events[1];
    text = "";
    for (int i = 0; i < 2; i++) begin
      int n = held[i];
      bit lane_good = get(n / 4, "lane_state", n % 4) == 3 && !lane_status[i][3] && lane_status[i][5:4] == 0 &&
                      (lane_status[i][2:0] == 3 || lane_status[i][2:0] == 4) && reloads[i] == reloads_before[i] &&
                      lane_codes(n, from) == "01" && attempts_failed[n] == failed_before[i];
      good &= lane_good;
      text = {text, $sformatf("lane %0d: partner in %s, LANE_STATUS %02h, RELOAD_COUNT +%0d, trace codes %s, %0d attempts failed; ",
                              n, lane_state_name(get(n / 4, "lane_state", n % 4)), lane_status[i][5:0],
                              reloads[i] - reloads_before[i], lane_codes(n, from), attempts_failed[n] - failed_before[i])};
    end
    held_us = now_us() - start;
    verdict("init_training_held", good,
            $sformatf("%sEVENTS %03h after %0.1f us of INIT1 with INIT_TIMEOUT %0d cycles", text, events[8:0], held_us,
                      INIT_TIMEOUT_SHORT_CYCLES));

    // the partner moves on
    for (int i = 0; i < 2; i++) partner_set(held[i] / 4, "hold_started", held[i] % 4, 0);
    start = now_us();
    wait_up(100, 15, up);
    back_us = now_us() - start;
    for (int i = 0; i < 2; i++) begin
      lane_counter(held[i] / 4, held[i] % 4, 2, lane_status[i]);
      lane_counter(held[i] / 4, held[i] % 4, 7, reloads[i]);
      lane_counter(held[i] / 4, held[i] % 4, 6, reinits[i]);
    end
    spi_read_checked(15'h004, events);
    trace_drain();
    good = up && !events[1];
    text = "";
    for (int i = 0; i < 2; i++) begin
      int n = held[i];
      bit lane_good = lane_status[i][3] && lane_status[i][5:4] == 0 && reloads[i] == reloads_before[i] &&
                      reinits[i] - reinits_before[i] == 1 && lane_codes(n, from) == "01 02" &&
                      attempts_failed[n] == failed_before[i];
      good &= lane_good;
      text = {text, $sformatf("lane %0d: LANE_STATUS %02h, REINIT_COUNT +%0d, RELOAD_COUNT +%0d, trace codes %s, %0d attempts failed; ",
                              n, lane_status[i][5:0], reinits[i] - reinits_before[i], reloads[i] - reloads_before[i],
                              lane_codes(n, from), attempts_failed[n] - failed_before[i])};
    end
    verdict("init_training_return", good,
            $sformatf("%sEVENTS %03h; all lanes ACTIVE %s", text, events[8:0],
                      up ? $sformatf("%0.1f us after the partner moved on", back_us) : "not within 100 us"));
    spi_write(15'h007, 32'd7500);
    drain("init_training");
  endtask

  function automatic string lane_state_name(real state);
    case (int'(state))
      0: return "DISABLED";
      1: return "WAIT";
      2: return "TRAINING";
      3: return "STARTED";
      4: return "CONNECTING";
      5: return "CONNECTED";
      default: return "ACTIVE";
    endcase
  endfunction

  // QoS at one output fed twice over. Ports 0 and 1 send 64-byte packets to
  // port 2, port 0 on VCs 0 to 2 and port 1 on VCs 3 to 5, each output VC
  // from an input VC of its own. Every frame of a backlogged VC carries 64
  // data words, and the round robin gives the VCs of one key the same
  // number of frames to within one, so the five VCs without a reservation
  // may differ by two frames at most.
  localparam int  QOS_PORT           = 2;
  localparam int  QOS_RESERVED_WORDS = 255;
  localparam int  QOS_PERIOD_CYCLES  = 1024;
  localparam int  QOS_PERIODS        = 6;
  localparam int  QOS_FRAME_WORDS    = 64;
  localparam real QOS_LINE_GBPS      = 1.6;

  task automatic qos_case(string name, int reserved_vc, real settle_us);
    real words_before[6], words[6], payload_before, rate, window_us, share_min = 1e12, share_max = 0, total = 0, floor_words;
    int reserved = rules_fault("qos_unreserved") ? 0 : QOS_RESERVED_WORDS;
    string text = "";
    spi_write(port_register(QOS_PORT, 'h02), reserved_vc < 4 ? reserved << (8 * reserved_vc) : 0);
    spi_write(port_register(QOS_PORT, 'h03), reserved_vc >= 4 ? reserved << (8 * (reserved_vc - 4)) : 0);
    run_us(settle_us);

    // whole periods of clk_core at 75 MHz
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
      if (vc == reserved_vc) continue;
      if (words[vc] < share_min) share_min = words[vc];
      if (words[vc] > share_max) share_max = words[vc];
    end
    // a whole period may fall either side of the window, and the last frame may be committed after it
    floor_words = QOS_RESERVED_WORDS * (QOS_PERIODS - 1) - QOS_FRAME_WORDS;

    verdict({name, "_line"}, rate >= QOS_LINE_GBPS, $sformatf("%0.3f Gb/s out of port %0d over %0.2f us", rate, QOS_PORT, window_us));
    verdict({name, "_reserved"}, words[reserved_vc] >= floor_words,
            $sformatf("VC %0d %0.0f data words over %0d periods against at least %0.0f; %s", reserved_vc, words[reserved_vc],
                      QOS_PERIODS, floor_words, text));
    verdict({name, "_shares"}, share_max - share_min <= 2 * QOS_FRAME_WORDS,
            $sformatf("the other five VCs %0.0f to %0.0f data words, spread %0.0f against %0d; %s", share_min, share_max,
                      share_max - share_min, 2 * QOS_FRAME_WORDS, text));
  endtask

  task automatic qos_reserved();
    start_up(3000, 33);
    spi_write(port_register(QOS_PORT, 'h01), 0);
    for (int port = 0; port < 2; port++) begin
      partner_set(port, "vc_mask", 0, port == 0 ? 'h07 : 'h38);
      partner_set(port, "pattern", 0, 2);
      partner_set(port, "peer", 0, QOS_PORT);
      partner_set(port, "length", 0, 64);
      partner_set(port, "rate_gbps", 0, rules_fault("qos_half_load") ? 0.6 : 0);
      partner_set(port, "queue_words", 0, 128);
      partner_set(port, "traffic", 0, 1);
    end

    // the first settling fills the TX VC buffers of the five VCs, after which the reserved one gets room at once
    qos_case("qos_reserved_vc3", 3, 120);
    qos_case("qos_reserved_vc1", 1, 40);
    spi_write(port_register(QOS_PORT, 'h02), 0);
    drain("qos_reserved");
  endtask

  // Register decode. An unmapped address reads zero and ignores writes. The
  // aliases of SCRATCH and one unmapped address of each region are written
  // over SPI. The sweep then writes every unmapped address below 0x800, and
  // the images above it of the registers that hold settings, on the register bus,
  // once with 0xAAAAAAAA and once with 0x55555555, and reads each back after
  // the first write. Every mapped register but TRACE_DATA and TIME is read
  // before and after each pass, so that any bit reached by a write shows.
  localparam logic [31:0] DECODE_PATTERN = 32'h5A3C_96E1;

  function automatic bit register_mapped(int address);
    int offset;
    if (address <= 'h01A) return !(address == 'h00C || address == 'h00E || address == 'h00F);
    if (address >= 'h100 && address < 'h1C0) begin
      offset = (address - 'h100) % 'h40;
      return offset <= 'h08 || (offset >= 'h10 && offset <= 'h22);
    end
    if (address >= 'h200 && address < 'h2C0) return address % 'h10 <= 7;
    if (address >= 'h300 && address < 'h30C) return 1;
    return address >= 'h400 && address <= 'h502;
  endfunction

  // registers whose images above 0x800 are written: the globals, the port
  // settings, LANE_SETTINGS, the protected copy, two routes and the trace
  function automatic bit imaged(int address);
    int offset = (address - 'h100) % 'h40;
    if (address <= 'h01A || address == 'h400 || address >= 'h4FF && address <= 'h502) return register_mapped(address);
    if (address >= 'h100 && address < 'h1C0) return offset >= 'h01 && offset <= 'h05;
    if (address >= 'h200 && address < 'h2C0) return address % 'h10 == 1;
    return address >= 'h300 && address < 'h30C;
  endfunction

  logic [31:0] decode_image[int];
  int          decode_changed = 0;
  string       decode_first_change = "none";

  task automatic decode_compare(string after, bit take);
    logic [31:0] value;
    for (int address = 0; address < 'h600; address++)
      if (register_mapped(address) && address != 'h500 && address != 'h502) begin
        bus_access(0, 15'(address), 0, value);
        if (take) decode_image[address] = value;
        else if (value != decode_image[address]) begin
          if (decode_changed == 0)
            decode_first_change = $sformatf("%03h read %08h, %08h before, after %s", address, value, decode_image[address], after);
          decode_changed++;
        end
      end
  endtask

  task automatic register_decode();
    int samples[6] = '{'h109, 'h1A3, 'h1CB, 'h2CB, 'h50B, 'h400B};
    int highs[5] = '{'h0800, 'h1000, 'h2000, 'h4000, 'h7800};
    int sweep[$];
    logic [31:0] value, scratch, phase, status_word;
    int nonzero = 0, bus_nonzero = 0;
    string first = "none", bus_first = "none", sampled = "";
    real lanes_left[3], link_resets[3];
    bit healthy;

    if (rules_fault("decode_mapped_sample")) samples[0] = 'h101;
    start_up(3000, 33);
    for (int port = 0; port < 3; port++) begin
      lanes_left[port] = get(port, "lane_left");
      link_resets[port] = get(port, "link_resets");
    end

    // SCRATCH and its images at 0x20 steps
    spi_write(15'h00B, DECODE_PATTERN);
    for (int k = 1; k < 8; k++) spi_write(15'('h00B + 'h20 * k), ~DECODE_PATTERN);
    spi_read_checked(15'h00B, scratch);
    for (int k = 1; k < 8; k++) begin
      spi_read_checked(15'('h00B + 'h20 * k), value);
      if (value != 0) begin
        if (nonzero == 0) first = $sformatf("%03h reads %08h", 'h00B + 'h20 * k, value);
        nonzero++;
      end
    end
    verdict("register_decode_scratch", scratch == DECODE_PATTERN && nonzero == 0,
            $sformatf("SCRATCH %08h after %08h there and %08h at 02B to 0EB; %0d of those read nonzero, first: %s",
                      scratch, DECODE_PATTERN, ~DECODE_PATTERN, nonzero, first));

    // one unmapped address of each other region
    nonzero = 0;
    first = "none";
    spi_write(15'h00B, DECODE_PATTERN);
    foreach (samples[i]) spi_write(15'(samples[i]), ~DECODE_PATTERN);
    foreach (samples[i]) begin
      sampled = {sampled, $sformatf("%s%03h", i ? string'(", ") : string'(""), samples[i])};
      spi_read_checked(15'(samples[i]), value);
      if (value != 0) begin
        if (nonzero == 0) first = $sformatf("%04h reads %08h", samples[i], value);
        nonzero++;
      end
    end
    spi_read_checked(15'h00B, scratch);
    spi_read_checked(15'h00D, phase);
    verdict("register_decode_regions", scratch == DECODE_PATTERN && phase == 32'h0000_0606 && nonzero == 0,
            $sformatf("after %08h at %s: SCRATCH %08h, TX_PHASE %08h; %0d of those read nonzero, first: %s",
                      ~DECODE_PATTERN, sampled, scratch, phase, nonzero, first));

    // every unmapped address below 0x800 and the images above it
    for (int address = 0; address < 'h800; address++)
      if (!register_mapped(address)) sweep.push_back(address);
    foreach (highs[i])
      for (int address = 0; address < 'h503; address++)
        if (imaged(address)) sweep.push_back(highs[i] | address);
    decode_compare("", 1);
    foreach (sweep[i]) begin
      bus_access(1, 15'(sweep[i]), 32'hAAAA_AAAA, value);
      bus_access(0, 15'(sweep[i]), 0, value);
      if (value != 0) begin
        if (bus_nonzero == 0) bus_first = $sformatf("%04h reads %08h", sweep[i], value);
        bus_nonzero++;
      end
    end
    decode_compare("the writes of AAAAAAAA", 0);
    foreach (sweep[i]) bus_access(1, 15'(sweep[i]), 32'h5555_5555, value);
    decode_compare("the writes of 55555555", 0);
    verdict("register_decode_unmapped_zero", bus_nonzero == 0 && bus_unanswered == 0,
            $sformatf("%0d unmapped addresses written and read on the register bus: %0d read nonzero, first: %s; %0d accesses unanswered",
                      sweep.size(), bus_nonzero, bus_first, bus_unanswered));
    verdict("register_decode_mapped_kept", decode_changed == 0 && bus_unanswered == 0,
            $sformatf("%0d mapped registers read before and after each pass: %0d reads changed, first: %s",
                      decode_image.size(), decode_changed, decode_first_change));

    // nothing restarted
    run_us(5);
    spi_read_checked(15'h003, status_word);
    spi_read_checked(15'h00B, scratch);
    healthy = partner_healthy(0) == 1 && partner_healthy(1) == 1 && partner_healthy(2) == 1;
    for (int port = 0; port < 3; port++)
      if (get(port, "lane_left") != lanes_left[port] || get(port, "link_resets") != link_resets[port]) healthy = 0;
    verdict("register_decode_links", healthy && all_up(15) && status_word[9:0] == 10'h3FF && scratch == DECODE_PATTERN &&
            spi_errors == 0 && guard_hits == 0,
            $sformatf("STATUS %03h, SCRATCH %08h; lane exits at the partners %0.0f %0.0f %0.0f, link resets %0.0f %0.0f %0.0f; %0d spi errors, %0d transfers into logic in reset",
                      status_word[9:0], scratch, get(0, "lane_left") - lanes_left[0], get(1, "lane_left") - lanes_left[1],
                      get(2, "lane_left") - lanes_left[2], get(0, "link_resets") - link_resets[0],
                      get(1, "link_resets") - link_resets[1], get(2, "link_resets") - link_resets[2], spi_errors, guard_hits));
  endtask

  // Broadcast messages dropped at a port reset. Every port's BC_DROPPED is
  // set against the scoreboard: the source counts its messages that reached
  // no target, dropped from its receive BC queue, and each other port the
  // copies it missed of messages that reached a target.
  logic [31:0] drops_before[3];
  real         unreached_before, missed_before[3];

  task automatic bc_drop_begin(int source);
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h22), drops_before[port]);
      missed_before[port] = scoreboard_get($sformatf("bc_missed%0d_from%0d", port, source));
    end
    unreached_before = scoreboard_get($sformatf("bc_unreached_from%0d", source));
  endtask

  task automatic bc_drop_end(string name, int source, string setup, bit set_up_right);
    logic [31:0] drops[3];
    real unreached, expected[3];
    bit as_expected = 1;
    unreached = scoreboard_get($sformatf("bc_unreached_from%0d", source)) - unreached_before;
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h22), drops[port]);
      expected[port] = port == source ? unreached
                                      : scoreboard_get($sformatf("bc_missed%0d_from%0d", port, source)) - missed_before[port] - unreached;
      if (real'(drops[port] - drops_before[port]) != expected[port]) as_expected = 0;
    end
    verdict(name, as_expected && set_up_right,
            $sformatf("%s; BC_DROPPED rose by %0d %0d %0d, expected %0.0f %0.0f %0.0f from the copies missed", setup,
                      drops[0] - drops_before[0], drops[1] - drops_before[1], drops[2] - drops_before[2],
                      expected[0], expected[1], expected[2]));
  endtask

  task automatic bc_reset_drops();
    real stuck, queued, credit;
    bit up;
    start_up(3000, 33);
    bc_enable_ports(3'b111, 3'b111);
    traffic(1, 1, 0, 0.3);
    // no copy is dropped for the stall time while the cases last
    spi_write(15'h017, 32'd60000);
    run_us(10);

    // transmit BC queue: partner 2 holds its credit, partner 0 sends 12, port 2 is reset
    bc_drop_begin(0);
    partner_set(2, "bc_withhold", 0, 1);
    run_us(2);
    for (int i = 0; i < 12; i++) begin
      partner_set(0, "bc_send", 1, 0);
      run_us(0.5);
    end
    run_us(5);
    stuck = scoreboard_get("bc_missed2_from0") - missed_before[2];
    spi_write(15'h002, 32'h40);
    wait_up(300, 15, up);
    run_us(10);
    bc_drop_end("bc_reset_drops_transmit", 0,
                $sformatf("%0.0f of 12 messages of partner 0 not yet at partner 2 at its port reset, port 2 %s",
                          stuck, up ? string'("up again") : string'("not up again within 300 us")), stuck > 0 && up);

    // Receive BC queue: partner 2, reset without credit, leaves port 2's
    // queue full and the crossbar waiting on it, so the messages of partner
    // 1 pile up in port 1's receive BC queue and partner 1 runs out of
    // credit; port 1 is then reset, and partner 2 takes messages again.
    bc_drop_begin(1);
    for (int i = 0; i < 24; i++) begin
      partner_set(1, "bc_send", 1, 0);
      run_us(0.5);
    end
    run_us(5);
    queued = get(1, "bc_queued");
    credit = get(1, "bc_credit");
    spi_write(15'h002, 32'h20);
    wait_up(300, 15, up);
    partner_set(2, "bc_withhold", 0, 0);
    bc_settle(200);
    bc_drop_end("bc_reset_drops_receive", 1,
                $sformatf("partner 1 held %0.0f messages with %0.0f BC credit at the port reset of port 1, %0.0f of its messages reached no port, port 1 %s",
                          queued, credit, scoreboard_get("bc_unreached_from1") - unreached_before,
                          up ? string'("up again") : string'("not up again within 300 us")),
                queued > 0 && credit == 0 && scoreboard_get("bc_unreached_from1") > unreached_before && up);

    spi_write(15'h017, 32'd7500);
    drain("bc_reset_drops");
    bc_finish("bc_reset_drops", '{-1, -1, -1});
  endtask

  task automatic register_rules_dispatch(string name, inout bit known);
    case (name)
      "init_training":    init_training();
      "qos_reserved":     qos_reserved();
      "register_decode":  register_decode();
      "bc_reset_drops":   bc_reset_drops();
      default:            return;
    endcase
    known = 1;
  endtask
