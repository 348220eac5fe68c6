  localparam int         SELFTEST_VC = 5;
  localparam int         SELFTEST_WORDS = 17;
  localparam logic [7:0] SELFTEST_UNROUTED = 8'h40;
  localparam int         SELFTEST_PLANT_BIT = 9;
  localparam int         LOOP_VC = 6;
  localparam int         FORWARD_VC = 7;
  localparam int         LOOP_PLANT_WORD = 3;

  string       selftest_faults = "";
  logic [31:0] selftest_control [3] = '{default: '0};
  int          selftest_length_now [3] = '{default: 64};
  int          selftest_length_before [3] = '{default: 64};

  // generator words as they enter each link layer
  bit          generated_restart [3];
  bit          generated_open [3];
  logic [7:0]  generated_tag [3];
  logic [30:0] generated_history [3];
  int          generated_bytes [3];
  int          generated_packets [3];
  int          generated_errors [3];
  string       generated_first_error [3] = '{default: "none"};
  logic [32:0] generated_loop [$];

  // packets of the checked VC as they leave each link layer
  int          arrival_vc [3];
  bit          arrival_open [3];
  bit          arrival_checked [3];
  int          arrival_index [3];
  int          arrival_packets [3];
  int          arrival_mismatches;
  string       arrival_first_mismatch = "none";
  string       arrival_mismatch_places [$];
  real         arrival_mismatch_times [$];
  bit          arrival_single_bit = 1;

  // corrupted words and the checkers' strobes
  int          plants_wanted;
  int          plants_done;
  string       plant_places [$];
  real         plant_times [$];
  bit          silent_plant_done;
  bit          generator_plant_forced;
  bit          generator_plant_done;
  bit          generator_drop_forced;
  bit          generator_drop_done;
  int          strobe_packets [3];
  int          strobe_errors [3];
  real         strobe_error_times [$];
  int          started_before_down = -1;

  // loop phase: each generator's words, then the same words at its own checker
  bit          loop_phase;
  logic [32:0] loop_sent0 [$];
  logic [32:0] loop_sent1 [$];
  logic [32:0] loop_sent2 [$];
  int          loop_packets [3];
  int          loop_words [3];
  logic [31:0] loop_hash [3] = '{default: 32'h811C_9DC5};
  int          loop_mismatches [3];
  string       loop_first_mismatch [3] = '{default: "none"};
  string       loop_mismatch_place [3] = '{default: "none"};
  real         loop_mismatch_time [3];
  bit          loop_single_bit [3] = '{default: 1};
  int          loop_strobe_packets [3];
  int          loop_strobe_errors [3];
  real         loop_error_time [3];

  function automatic bit selftest_fault(string name);
    string list = {",", selftest_faults, ","};
    string item = {",", name, ","};
    for (int i = 0; i + item.len() <= list.len(); i++)
      if (list.substr(i, i + item.len() - 1) == item) return 1;
    return 0;
  endfunction

  // b(n) = b(n-28) xor b(n-31), history[0] holding b(n-1)
  function automatic logic [31:0] selftest_sequence(inout logic [30:0] history);
    logic [31:0] word;
    for (int j = 31; j >= 0; j--) begin
      word[j] = history[27] ^ history[30];
      history = {history[29:0], word[j]};
    end
    return word;
  endfunction

  function automatic string selftest_said(bit value, string yes, string no);
    if (value) return yes;
    return no;
  endfunction

  function automatic logic [31:0] selftest_mask(int bytes);
    return bytes >= 4 ? 32'hFFFF_FFFF : (32'h1 << (8 * bytes)) - 32'h1;
  endfunction

  function automatic int selftest_mapped(int length);
    return length == 0 ? 64 : length > 2044 ? 2044 : length;
  endfunction

  function automatic logic [31:0] selftest_word(bit generating, bit checking, int length, logic [7:0] destination,
                                                int checker_vc = SELFTEST_VC);
    return {4'd0, destination, 1'b0, 11'(length), 3'(checker_vc), checking, 3'(SELFTEST_VC), generating};
  endfunction

  function automatic void generated_error(int port, string text);
    if (generated_errors[port] == 0) generated_first_error[port] = $sformatf("%s at %0.3f us", text, now_us());
    generated_errors[port]++;
  endfunction

  // generator stream against the specification: tag, fields, sequence, zero padding
  function automatic void selftest_generated(int port, logic [31:0] data, bit last);
    logic [31:0] expected;
    logic [30:0] history;
    int length;
    if (port == 2 && !loop_phase) generated_loop.push_back({last, data});
    if (!generated_open[port]) begin
      if (generated_restart[port]) begin
        generated_tag[port] = 8'd0;
        generated_history[port] = '1;
        generated_restart[port] = 0;
      end
      length = data[18:8];
      if (data[31:24] != generated_tag[port] || data[23:19] != 5'd0 || data[7:0] != selftest_control[port][27:20] ||
          (length != selftest_length_now[port] && length != selftest_length_before[port]) || last)
        generated_error(port, $sformatf("header %08h (tag %02h expected, destination %02h, length %0d or %0d)", data,
                                        generated_tag[port], selftest_control[port][27:20], selftest_length_before[port],
                                        selftest_length_now[port]));
      generated_tag[port] = data[31:24] + 8'd1;
      generated_bytes[port] = length;
      generated_open[port] = !last;
      return;
    end
    // through a local, because an array element passed as inout reads back as zero in this simulator
    history = generated_history[port];
    expected = selftest_sequence(history) & selftest_mask(generated_bytes[port]);
    generated_history[port] = history;
    if (data !== expected || last != (generated_bytes[port] <= 4))
      generated_error(port, $sformatf("payload word %08h, last %0d, expected %08h, last %0d", data, last, expected,
                                      generated_bytes[port] <= 4));
    generated_bytes[port] = generated_bytes[port] <= 4 ? 0 : generated_bytes[port] - 4;
    if (last) begin
      generated_open[port] = 0;
      generated_packets[port]++;
    end
  endfunction

  // the looped port's words against the generator's, in order
  function automatic void selftest_arrived(logic [31:0] data, bit last);
    logic [32:0] sent;
    string place;
    if (generated_loop.size() == 0 || generated_loop[0] !== {last, data})
      place = $sformatf("packet %0d word %0d", arrival_packets[2], arrival_index[2]);
    if (generated_loop.size() == 0) begin
      arrival_mismatches++;
      arrival_mismatch_places.push_back(place);
      arrival_mismatch_times.push_back(now_us());
      arrival_single_bit = 0;
      if (arrival_first_mismatch == "none") arrival_first_mismatch = {place, ": word never generated"};
      return;
    end
    sent = generated_loop.pop_front();
    if (sent !== {last, data}) begin
      arrival_mismatches++;
      arrival_mismatch_places.push_back(place);
      arrival_mismatch_times.push_back(now_us());
      if (sent[32] != last || (sent[31:0] ^ data) != 32'h1 << SELFTEST_PLANT_BIT) arrival_single_bit = 0;
      if (arrival_first_mismatch == "none")
        arrival_first_mismatch = $sformatf("%s: %08h arrived, %08h sent", place, data, sent[31:0]);
    end
  endfunction

  // separate queues, because this simulator loses the entries of an array of queues
  function automatic void loop_push(int port, logic [32:0] word);
    case (port)
      0: loop_sent0.push_back(word);
      1: loop_sent1.push_back(word);
      default: loop_sent2.push_back(word);
    endcase
  endfunction

  function automatic int loop_left(int port);
    case (port)
      0: return loop_sent0.size();
      1: return loop_sent1.size();
      default: return loop_sent2.size();
    endcase
  endfunction

  function automatic logic [32:0] loop_pop(int port);
    case (port)
      0: return loop_sent0.pop_front();
      1: return loop_sent1.pop_front();
      default: return loop_sent2.pop_front();
    endcase
  endfunction

  // the partner's hash of the words it captured or sent back
  function automatic logic [31:0] loop_fold(logic [31:0] hash, logic [31:0] word);
    return (hash ^ word) * 32'd16777619;
  endfunction

  function automatic void loop_mismatch(int port, string place, string text);
    if (loop_mismatches[port] == 0) begin
      loop_first_mismatch[port] = text;
      loop_mismatch_place[port] = place;
      loop_mismatch_time[port] = now_us();
    end
    loop_mismatches[port]++;
  endfunction

  // a port's checked words against its generator's, in order
  function automatic void loop_arrived(int port, logic [31:0] data, bit last);
    logic [32:0] sent;
    string place = $sformatf("packet %0d word %0d", loop_packets[port], arrival_index[port]);
    loop_words[port]++;
    loop_hash[port] = loop_fold(loop_hash[port], data);
    if (last) loop_packets[port]++;
    if (loop_left(port) == 0) begin
      loop_single_bit[port] = 0;
      loop_mismatch(port, place, {place, ": word never generated"});
      return;
    end
    sent = loop_pop(port);
    if (sent !== {last, data}) begin
      if (sent[32] != last || (sent[31:0] ^ data) != 32'h1 << SELFTEST_PLANT_BIT) loop_single_bit[port] = 0;
      loop_mismatch(port, place, $sformatf("%s: %08h arrived, %08h sent", place, data, sent[31:0]));
    end
  endfunction

  // The upset is planted in a word of port 2's RX VC 5 buffer while its
  // packet waits, complete, for the grant, so both the link's parity check and
  // the checker must see it. A force on the stream register is not used: the
  // simulator applies it to the next word written there, not the one held.
  function automatic void selftest_upset(int offset, bit recorded);
    logic [9:0] address = 10'(`TB_RX_VC_BUFFER(2, SELFTEST_VC).read_pointer + offset);
    `TB_RX_VC_BUFFER(2, SELFTEST_VC).buffer.memory[address][SELFTEST_PLANT_BIT] =
      !`TB_RX_VC_BUFFER(2, SELFTEST_VC).buffer.memory[address][SELFTEST_PLANT_BIT];
    if (!recorded) return;
    plants_done++;
    plant_places.push_back($sformatf("packet %0d word %0d", arrival_packets[2] + arrival_open[2], offset));
    plant_times.push_back(now_us());
  endfunction

  bit          selftest_running;

  always @(negedge `TB_CLK_CORE) if (selftest_running) begin
    logic [31:0] data;
    bit last, waiting;
    int length;

    if (generator_plant_forced) begin
      release `TB_XOUT_DATA[64 + 4];
      generator_plant_forced = 0;
    end
    if (generator_drop_forced) begin
      release `TB_XOUT_VALID[0];
      generator_drop_forced = 0;
    end

    for (int port = 0; port < 3; port++) begin
      // generator words
      if (`TB_XOUT_VALID[port] && `TB_XOUT_VC[3 * port +: 3] == 3'(SELFTEST_VC)) begin
        data = `TB_XOUT_DATA[32 * port +: 32];
        last = `TB_XOUT_LAST[port];
        selftest_generated(port, data, last);
        if (loop_phase) loop_push(port, {last, data});
        if (port == 2 && selftest_fault("generator_word") && !generator_plant_done && generated_packets[2] == 20 &&
            generated_bytes[2] >= 40) begin
          if (data[4]) force `TB_XOUT_DATA[64 + 4] = 1'b0;
          else force `TB_XOUT_DATA[64 + 4] = 1'b1;
          generator_plant_forced = 1;
          generator_plant_done = 1;
        end
        if (port == 0 && selftest_fault("word_lost") && !generator_drop_done && generated_packets[0] == 10 &&
            generated_bytes[0] >= 40) begin
          force `TB_XOUT_VALID[0] = 1'b0;
          generator_drop_forced = 1;
          generator_drop_done = 1;
        end
      end

      // words towards the crossbar, the VC taken from the grant
      if (`TB_XIN_GRANT[port]) arrival_vc[port] = `TB_XIN_GRANT_VC[3 * port +: 3];
      if (`TB_XIN_VALID[port]) begin
        data = `TB_XIN_DATA[32 * port +: 32];
        last = `TB_XIN_LAST[port];
        if (!arrival_open[port]) begin
          arrival_open[port] = 1;
          arrival_checked[port] = arrival_vc[port] == (loop_phase ? LOOP_VC : SELFTEST_VC);
          arrival_index[port] = 0;
        end
        if (arrival_checked[port]) begin
          if (loop_phase) loop_arrived(port, data, last);
          else if (port == 2) selftest_arrived(data, last);
          arrival_index[port]++;
          if (last) arrival_packets[port]++;
        end
        if (last) arrival_open[port] = 0;
      end

      if (`TB_SELFTEST_PACKET[port]) begin
        strobe_packets[port]++;
        if (loop_phase) loop_strobe_packets[port]++;
      end
      if (`TB_SELFTEST_ERROR[port]) begin
        strobe_errors[port]++;
        if (port == 2 && !loop_phase) strobe_error_times.push_back(now_us());
        if (loop_phase) begin
          loop_strobe_errors[port]++;
          loop_error_time[port] = now_us();
        end
      end
    end

    // upsets in a packet that is complete in the buffer and not yet granted
    waiting = `TB_RX_VC_BUFFER(2, SELFTEST_VC).head_valid && !`TB_XIN_GRANT[2];
    length = `TB_RX_VC_BUFFER(2, SELFTEST_VC).head_word[23:8];
    if (waiting && length >= 28 && arrival_packets[2] > 0) begin
      if (plants_done < plants_wanted) selftest_upset(5, 1);
      else if (selftest_fault("silent_plant") && plants_done > 0 && !silent_plant_done) begin
        selftest_upset(6, 0);
        silent_plant_done = 1;
      end
    end
  end

  // packets started by generator 1 before its port went down
  always @(negedge status[2])
    if (selftest_running && started_before_down == -2) started_before_down = generated_packets[1] + generated_open[1];

  task automatic selftest_set(int port, logic [31:0] value);
    if (port < 2 && selftest_fault("checker_vc0")) value[7:5] = 3'd0;
    if (value[0] && !selftest_control[port][0]) generated_restart[port] = 1;
    if (value[0]) begin
      selftest_length_before[port] = selftest_length_now[port];
      selftest_length_now[port] = selftest_mapped(value[18:8]);
    end
    selftest_control[port] = value;
    spi_write(port_register(port, 'h04), value);
  endtask

  task automatic selftest_busy(int port, output bit busy);
    logic [31:0] value;
    spi_read_checked(port_register(port, 'h04), value);
    busy = value[31];
  endtask

  // bit 31 read until it is clear
  task automatic selftest_wait_idle(int port, real limit_us, output bit idle, output real waited_us);
    real start = now_us();
    idle = 0;
    while (!idle && now_us() - start < limit_us) begin
      selftest_busy(port, idle);
      idle = !idle;
      if (!idle) run_us(5);
    end
    waited_us = now_us() - start;
  endtask

  function automatic bit selftest_ports_up();
    return status[3:1] === 3'b111 && `TB_LANE_ACTIVE === 12'hFFF && get(0, "up") == 1 && get(1, "up") == 1 &&
           get(0, "lanes_active") == 15 && get(1, "lanes_active") == 15;
  endfunction

  task automatic selftest_wait_up(real limit_us, output bit up);
    real start = now_us();
    while (!selftest_ports_up() && now_us() - start < limit_us) run_us(2);
    up = selftest_ports_up();
  endtask

  task automatic selftest_scenario();
    logic [31:0] value, events_before, events_after, no_route, parity, packets[3], errors[3];
    bit up, idle, busy_full, busy_off, busy_later, busy_down, busy_down_off, busy_down_later, busy_reset_full,
        busy_reset_off, busy_after_reset, busy_rejoined, went_down, port_reset_seen, error_in_place;
    real start, waited, held, down_at, rejoined_at;
    logic [30:0] history;
    int sent_before, whole, stalled;
    string reference;

    selftest_running = 1;
    if ($value$plusargs("selftest_fault=%s", selftest_faults)) $display("selftest: planted faults %s", selftest_faults);

    // reference sequence against the first words the specification gives
    history = '1;
    value = selftest_sequence(history);
    reference = $sformatf("%08h", value);
    value = selftest_sequence(history);
    reference = {reference, $sformatf(" %08h", value)};

    // Port 2 is looped back onto itself at its pins, so that its generator's
    // packets reach its own checker through both directions of the link.
    // Partner 2 keeps its lanes disabled and sees nothing of it.
    for (int lane = 0; lane < 4; lane++) partner_set(2, "lane_enable", lane, 0);
    if (!selftest_fault("no_loop")) begin
      force port2_rx_clk = port2_tx_clk;
      force port2_rx_data = port2_tx_data;
    end

    // partners 0 and 1 send to each other on VCs 0 to 4 and hold what arrives on VC 5
    for (int port = 0; port < 2; port++) begin
      partner_set(port, "peer", 0, 1 - port);
      partner_set(port, "vc_mask", 0, 'h1F);
      partner_set(port, "min_length", 0, 64);
      partner_set(port, "max_length", 0, 512);
      partner_set(port, "sink_stall", SELFTEST_VC, 1);
    end
    partner_set(0, "withhold", SELFTEST_VC, 1);

    reset_n = 1'b0;
    run_us(1);
    reset_n = 1'b1;
    start = now_us();
    while (status[0] !== 1'b1 && now_us() - start < 200) run_us(1);
    verdict("core_ready", status[0] === 1'b1, $sformatf("status[0] high at %0.1f us", now_us()));
    program_routes();

    // The looped packets are discarded by the crossbar for their invalid
    // route. Forwarded to a partner, they would reach its scoreboard as
    // corrupted traffic.
    spi_write(15'h400 + 15'(SELFTEST_UNROUTED), 32'h0);
    selftest_wait_up(3000, up);
    verdict("selftest_links_up", up, $sformatf("ports 0 and 1 up with their partners and port 2 on itself at %0.1f us",
                                                now_us()));

    // counters cleared, checkers on, partner traffic, generator 2 on
    for (int port = 0; port < 3; port++) begin
      spi_write(port_register(port, 'h1E), 32'h0);
      spi_write(port_register(port, 'h1F), 32'h0);
    end
    spi_write(15'h012, 32'h0);
    spi_write(port_register(2, 'h17), 32'h0);
    for (int port = 0; port < 2; port++) begin
      partner_set(port, "pattern", 0, 2);
      partner_set(port, "length", 0, 0);
      partner_set(port, "rate_gbps", 0, 0.8);
      partner_set(port, "traffic", 0, 1);
    end
    if (selftest_fault("busy_high")) force `TB_SELFTEST_BUSY = 3'b111;
    if (selftest_fault("busy_low")) force `TB_SELFTEST_BUSY = 3'b000;
    selftest_set(0, selftest_word(0, 1, 0, 8'h41));
    selftest_set(1, selftest_word(0, 1, 0, 8'h42));
    selftest_set(2, selftest_word(1, 1, 0, SELFTEST_UNROUTED));

    // port 0: no credit on VC 5, so the generator fills the TX VC buffer and stops
    selftest_set(0, selftest_word(1, 1, 0, 8'h41));
    start = now_us();
    while (generated_packets[0] < 30 && now_us() - start < 100) run_us(1);
    run_us(20);
    selftest_busy(0, busy_full);
    selftest_set(0, selftest_word(0, 1, 0, 8'h41));
    selftest_busy(0, busy_off);
    run_us(50);
    selftest_busy(0, busy_later);
    held = get(0, "rx_held", SELFTEST_VC);
    verdict("selftest_p0_withheld", generated_packets[0] == 30 && busy_full && busy_off && busy_later && held == 0,
            $sformatf("%0d packets of %0d words written without credit, bit 31 reads %0d %0d %0d (full, off, 50 us later), partner holds %0.0f words",
                      generated_packets[0], SELFTEST_WORDS, busy_full, busy_off, busy_later, held));

    // credit given: the words leave and bit 31 falls
    partner_set(0, "withhold", SELFTEST_VC, 0);
    selftest_wait_idle(0, 300, idle, waited);
    held = get(0, "rx_held", SELFTEST_VC);
    verdict("selftest_p0_released", idle && held == SELFTEST_WORDS * generated_packets[0],
            $sformatf("bit 31 %s %0.1f us after the credit, partner holds %0.0f words, %0d packets sent",
                      selftest_said(idle, "clear", "still set"), waited, held, generated_packets[0]));

    // port 1 taken down while its generator sends
    selftest_set(1, selftest_word(1, 1, 0, 8'h42));
    run_us(3);
    started_before_down = -2;
    partner_set(1, "clock_stop", 0, 1);
    start = now_us();
    while (status[2] !== 1'b0 && now_us() - start < 10) run_us(0.1);
    went_down = status[2] === 1'b0;
    down_at = now_us();
    run_us(20);
    selftest_busy(1, busy_down);
    selftest_set(1, selftest_word(0, 1, 0, 8'h42));
    selftest_busy(1, busy_down_off);
    run_us(50);
    selftest_busy(1, busy_down_later);
    verdict("selftest_p1_down", went_down && status[2] === 1'b0 && busy_down && busy_down_off && busy_down_later,
            $sformatf("port 1 %s %0.1f us after its clock stopped, %0d of %0d packets started before, bit 31 reads %0d %0d %0d (generator on, off, 50 us later)",
                      selftest_said(went_down, "down", "still up"), down_at - start, started_before_down, generated_packets[1],
                      busy_down, busy_down_off, busy_down_later));

    // the clock back: the port rejoins, the words leave and bit 31 falls
    partner_set(1, "clock_stop", 0, 0);
    selftest_wait_up(300, up);
    rejoined_at = now_us();
    selftest_wait_idle(1, 300, idle, waited);
    held = get(1, "rx_held", SELFTEST_VC);
    whole = int'(held) / SELFTEST_WORDS;
    verdict("selftest_p1_rejoin", up && idle && int'(held) % SELFTEST_WORDS == 0 && whole <= generated_packets[1] &&
            whole >= generated_packets[1] - (started_before_down < 0 ? 0 : started_before_down),
            $sformatf("port 1 up again at %0.1f us, bit 31 %s %0.1f us later, partner holds %0.0f words (%0d whole packets of %0d sent, %0d lost from before the disconnection)",
                      rejoined_at, selftest_said(idle, "clear", "still set"), waited, held, whole, generated_packets[1],
                      generated_packets[1] - whole));

    // port 0 again, until the partner's buffer is full, then ended by a port reset
    selftest_set(0, selftest_word(1, 1, 0, 8'h41));
    stalled = 0;
    start = now_us();
    while (stalled < 20 && now_us() - start < 200) begin
      sent_before = generated_packets[0];
      run_us(1);
      stalled = generated_packets[0] == sent_before ? stalled + 1 : 0;
    end
    selftest_busy(0, busy_reset_full);
    selftest_set(0, selftest_word(0, 1, 0, 8'h41));
    selftest_busy(0, busy_reset_off);
    write_done = 0;
    fork
      begin
        spi_write(15'h002, 32'h10);
        write_done = 1;
      end
    join_none
    start = now_us();
    while (port_in_reset[0] !== 1'b1 && now_us() - start < 50) run_us(0.1);
    while (port_in_reset[0] === 1'b1 && now_us() - start < 60) run_us(0.1);
    port_reset_seen = port_in_reset[0] === 1'b0 && now_us() - start < 60;
    while (!write_done) run_us(0.1);
    selftest_busy(0, busy_after_reset);
    selftest_wait_up(300, up);
    selftest_busy(0, busy_rejoined);
    held = get(0, "rx_held", SELFTEST_VC);
    verdict("selftest_p0_port_reset", port_reset_seen && up && busy_reset_full && busy_reset_off && !busy_after_reset &&
            !busy_rejoined && int'(held) % SELFTEST_WORDS == 0,
            $sformatf("%0d packets in all, partner full at %0.0f words; bit 31 reads %0d %0d before the reset (full, off), %0d after it, %0d once port 0 is up again",
                      generated_packets[0], held, busy_reset_full, busy_reset_off, busy_after_reset, busy_rejoined));

    // port 2: other lengths, then the planted word, then off
    selftest_set(2, selftest_word(1, 1, 61, SELFTEST_UNROUTED));
    run_us(10);
    selftest_set(2, selftest_word(1, 1, 3, SELFTEST_UNROUTED));
    run_us(10);
    selftest_set(2, selftest_word(1, 1, 2047, SELFTEST_UNROUTED));
    run_us(20);
    selftest_set(2, selftest_word(1, 1, 0, SELFTEST_UNROUTED));
    run_us(10);
    spi_write(15'h004, 32'hFF);
    spi_read_checked(15'h004, events_before);
    plants_wanted = selftest_fault("no_plant") ? 0 : 1;
    start = now_us();
    while (plants_done < plants_wanted && now_us() - start < 100) run_us(1);
    run_us(20);
    selftest_set(2, selftest_word(0, 1, 0, SELFTEST_UNROUTED));
    selftest_wait_idle(2, 200, idle, waited);
    run_us(10);

    // counts over SPI
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h1E), packets[port]);
      spi_read_checked(port_register(port, 'h1F), errors[port]);
    end
    spi_read_checked(15'h012, no_route);
    spi_read_checked(port_register(2, 'h17), parity);
    spi_read_checked(15'h004, events_after);

    for (int port = 0; port < 3; port++)
      verdict($sformatf("selftest_p%0d_generator", port), reference == "0000000e 000000fc" && generated_errors[port] == 0 &&
              generated_packets[port] > 0 && !generated_open[port],
              $sformatf("%0d packets as specified, %0d departures, first: %s (reference sequence starts %s)",
                        generated_packets[port], generated_errors[port], generated_first_error[port], reference));

    verdict("selftest_p2_arrival", idle && generated_loop.size() == 0 && arrival_packets[2] == generated_packets[2] &&
            plants_done == 1 && arrival_mismatches == plants_done && arrival_mismatch_places == plant_places &&
            arrival_single_bit,
            $sformatf("%0d packets back through the loop of %0d sent, %0d words left over, %0d words differ (first: %s), %0d planted at %p",
                      arrival_packets[2], generated_packets[2], generated_loop.size(), arrival_mismatches,
                      arrival_first_mismatch, plants_done, plant_places));

    // each error strobe a few cycles behind its corrupted word
    error_in_place = strobe_error_times.size() == arrival_mismatch_times.size();
    foreach (arrival_mismatch_times[i])
      if (error_in_place && (strobe_error_times[i] < arrival_mismatch_times[i] ||
                             strobe_error_times[i] > arrival_mismatch_times[i] + 0.1))
        error_in_place = 0;
    verdict("selftest_p2_counts", packets[2] == generated_packets[2] && strobe_packets[2] == generated_packets[2] &&
            plants_done == 1 && errors[2] == plants_done && strobe_errors[2] == plants_done && error_in_place &&
            no_route == generated_packets[2] && parity == plants_done,
            $sformatf("SELFTEST_PACKETS %0d and SELFTEST_ERRORS %0d for %0d packets sent and %0d words upset; strobes %0d and %0d (errors at %p us, corrupted words at %p us); NO_ROUTE_COUNT2 %0d, PARITY_ERRORS %0d",
                      packets[2], errors[2], generated_packets[2], plants_done, strobe_packets[2], strobe_errors[2],
                      strobe_error_times, arrival_mismatch_times, no_route, parity));

    verdict("selftest_p2_events", !events_before[7] && !events_before[2] && events_after[7] && events_after[2],
            $sformatf("EVENTS %08h before the upset, %08h after (bit 7 self-test error, bit 2 parity error)", events_before,
                      events_after));

    verdict("selftest_p01_checkers", packets[0] == 0 && errors[0] == 0 && packets[1] == 0 && errors[1] == 0 &&
            arrival_packets[0] == 0 && arrival_packets[1] == 0 && strobe_packets[0] + strobe_packets[1] == 0 &&
            strobe_errors[0] + strobe_errors[1] == 0,
            $sformatf("VC 5 idle on ports 0 and 1: SELFTEST_PACKETS %0d %0d, SELFTEST_ERRORS %0d %0d, %0d and %0d packets seen",
                      packets[0], packets[1], errors[0], errors[1], arrival_packets[0], arrival_packets[1]));

    selftest_loop();
    drain("selftest");
  endtask

  function automatic logic [7:0] loop_destination(int port);
    return 8'h41 + 8'(port);
  endfunction

  // every loop has come back to its checker and gone on to the next partner
  function automatic bit loops_drained();
    for (int port = 0; port < 3; port++)
      if (loop_left(port) != 0 || get(port, "rx_held", SELFTEST_VC) != 0 || get(port, "tx_queued", LOOP_VC) != 0 ||
          get(port, "looped_packets") != loop_packets[port] ||
          get((port + 1) % 3, "captured_packets", FORWARD_VC) != loop_packets[port])
        return 0;
    return 1;
  endfunction

  // Each partner sends the packets of its port's generator back on VC 6, so
  // that every checker sees its own generator's stream after both directions
  // of its link, with ordinary traffic on VCs 0 to 4 beside it. The crossbar
  // forwards the checked packets round the ring to the next port's partner,
  // which captures them on VC 7.
  task automatic selftest_loop();
    logic [31:0] events_before, events_after, crc_before, crc_after, errors_before[3], errors_after[3], packets[3], errors[3];
    logic [31:0] no_route_before[3], no_route[3], discard_before[3], discard[3];
    int lengths[3] = '{0, 257, 2044};
    int generated_before[3], generator_errors_before[3];
    logic [31:0] level_before, level_after;
    bit up, idle, all_idle, others_still, drained, error_in_place;
    real start, waited, held;
    string plant_place, forward_text;

    // packets that partners 0 and 1 held on VC 5 are let out uncounted
    for (int port = 0; port < 2; port++) begin
      partner_set(port, "capture", SELFTEST_VC, 1);
      partner_set(port, "sink_stall", SELFTEST_VC, 0);
    end
    run_us(2);
    held = get(0, "rx_held", SELFTEST_VC) + get(1, "rx_held", SELFTEST_VC);
    for (int port = 0; port < 2; port++) partner_set(port, "capture", SELFTEST_VC, 0);

    // port 2 off its own pins and onto its partner
    release port2_rx_clk;
    release port2_rx_data;
    for (int lane = 0; lane < 4; lane++) partner_set(2, "lane_enable", lane, 1);
    wait_up(3000, 15, up);
    verdict("selftest_loop_links_up", up && held == 0,
            $sformatf("every port up with its partner at %0.1f us, %0.0f words of the first phase left at partners 0 and 1",
                      now_us(), held));

    for (int port = 0; port < 3; port++) begin
      logic [31:0] route = 32'h20 | 32'(((port + 1) % 3) << 3) | FORWARD_VC;
      if (port == 0 && selftest_fault("loop_wrong_route")) route[2:0] = 3'(LOOP_VC);
      spi_write(15'h400 + 15'(loop_destination(port)), route);
    end
    for (int port = 0; port < 3; port++) begin
      partner_set(port, "loopback", SELFTEST_VC, LOOP_VC);
      partner_set(port, "capture", FORWARD_VC, 1);
      partner_set(port, "vc_mask", 0, 'h1F);
      partner_set(port, "min_length", 0, 64);
      partner_set(port, "max_length", 0, 512);
      partner_set(port, "pattern", 0, 1);
      partner_set(port, "length", 0, 0);
      partner_set(port, "rate_gbps", 0, 0.6);
      partner_set(port, "traffic", 0, 1);
    end
    run_us(20);

    // counters cleared, checkers moved to VC 6, then the generators on
    for (int port = 0; port < 3; port++) begin
      spi_write(port_register(port, 'h1E), 32'h0);
      spi_write(port_register(port, 'h1F), 32'h0);
      spi_read_checked(15'(32'h010 + port), no_route_before[port]);
      spi_read_checked(15'(32'h013 + port), discard_before[port]);
      generated_before[port] = generated_packets[port];
      generator_errors_before[port] = generated_errors[port];
    end
    loop_phase = 1;
    for (int port = 0; port < 3; port++)
      selftest_set(port, selftest_word(0, 1, lengths[port], loop_destination(port), LOOP_VC));
    for (int port = 0; port < 3; port++)
      selftest_set(port, selftest_word(1, 1, lengths[port], loop_destination(port), LOOP_VC));
    if (selftest_fault("loop_length_off")) begin
      selftest_length_before[1] = lengths[1] - 1;
      selftest_length_now[1] = lengths[1] - 1;
    end
    run_us(100);

    // one word altered in each partner's loop, ahead of its CRC, one port at a time
    for (int port = 0; port < 3; port++) begin
      // The unrouted packets of the first phase filled the trace, and reading
      // it empty over SPI takes 12 ms, so an entry added here shows as a
      // higher TRACE_LEVEL or, in a full trace, as EVENTS bit 4 set again.
      spi_read_checked(15'h501, level_before);
      spi_write(15'h004, 32'hFF);
      spi_read_checked(15'h004, events_before);
      for (int other = 0; other < 3; other++) spi_read_checked(port_register(other, 'h1F), errors_before[other]);
      spi_read_checked(port_register(port, 'h14), crc_before);
      if (!selftest_fault("no_loop_plant")) partner_set(port, "loop_plant", LOOP_PLANT_WORD, SELFTEST_PLANT_BIT);
      if (port == 0 && selftest_fault("loop_traced_event")) spi_write(lane_register(0, 1, 0), 32'h1);
      start = now_us();
      while ((get(port, "loop_planted") < 1 || loop_strobe_errors[port] < 1) && now_us() - start < 200) run_us(1);
      run_us(5);
      for (int other = 0; other < 3; other++) spi_read_checked(port_register(other, 'h1F), errors_after[other]);
      spi_read_checked(port_register(port, 'h14), crc_after);
      spi_read_checked(15'h004, events_after);
      spi_read_checked(15'h501, level_after);
      others_still = 1;
      for (int other = 0; other < 3; other++)
        if (other != port && errors_after[other] != errors_before[other]) others_still = 0;
      verdict($sformatf("selftest_loop_p%0d_plant", port),
              get(port, "loop_planted") == 1 && errors_after[port] - errors_before[port] == 1 && others_still && !events_before[7] &&
              events_after[7] && !events_after[4] && level_after == level_before && crc_after == crc_before,
              $sformatf("%0.0f word altered by partner %0d; SELFTEST_ERRORS %0d to %0d (ports %0d %0d %0d after), EVENTS %02h to %02h, TRACE_LEVEL %0d to %0d, CRC_ERRORS %0d to %0d",
                        get(port, "loop_planted"), port, errors_before[port], errors_after[port], errors_after[0], errors_after[1], errors_after[2],
                        events_before[7:0], events_after[7:0], level_before, level_after, crc_before, crc_after));
    end
    run_us(20);

    // generators off, then every loop and forward drained
    for (int port = 0; port < 3; port++)
      selftest_set(port, selftest_word(0, 1, lengths[port], loop_destination(port), LOOP_VC));
    all_idle = 1;
    for (int port = 0; port < 3; port++) begin
      selftest_wait_idle(port, 300, idle, waited);
      all_idle &= idle;
    end
    start = now_us();
    while (!loops_drained() && now_us() - start < 500) run_us(5);
    drained = loops_drained();
    run_us(10);
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h1E), packets[port]);
      spi_read_checked(port_register(port, 'h1F), errors[port]);
      spi_read_checked(15'(32'h010 + port), no_route[port]);
      spi_read_checked(15'(32'h013 + port), discard[port]);
    end
    verdict("selftest_loop_drained", all_idle && drained,
            $sformatf("bit 31 %s on every port, loops %s %0.1f us after the generators stopped",
                      selftest_said(all_idle, "clear", "still set"), selftest_said(drained, "drained", "not drained"),
                      now_us() - start));

    for (int port = 0; port < 3; port++) begin
      int sent = generated_packets[port] - generated_before[port];
      int receiver = (port + 1) % 3;
      plant_place = $sformatf("packet %0.0f word %0d", get(port, "loop_planted_packet"), LOOP_PLANT_WORD);

      verdict($sformatf("selftest_loop_p%0d_generator", port),
              generated_errors[port] == generator_errors_before[port] && sent > 0 && !generated_open[port],
              $sformatf("%0d packets as specified, %0d departures", sent, generated_errors[port] - generator_errors_before[port]));

      verdict($sformatf("selftest_loop_p%0d_arrival", port),
              loop_left(port) == 0 && loop_packets[port] == sent && get(port, "looped_packets") == loop_packets[port] &&
              longint'(get(port, "looped_hash")) == longint'(loop_hash[port]) && get(port, "loop_planted") == 1 &&
              loop_mismatches[port] == 1 && loop_mismatch_place[port] == plant_place && loop_single_bit[port],
              $sformatf("%0d packets back at the checker of %0d sent and %0.0f looped by the partner, %0d words left over, hash %08h against the partner's %08h; %0d words differ (first: %s), planted at %s",
                        loop_packets[port], sent, get(port, "looped_packets"), loop_left(port), loop_hash[port],
                        32'(longint'(get(port, "looped_hash"))), loop_mismatches[port], loop_first_mismatch[port], plant_place));

      error_in_place = loop_strobe_errors[port] == 1 && loop_mismatches[port] == 1 &&
                       loop_error_time[port] >= loop_mismatch_time[port] &&
                       loop_error_time[port] <= loop_mismatch_time[port] + 0.1;
      verdict($sformatf("selftest_loop_p%0d_counts", port),
              packets[port] == loop_packets[port] && loop_strobe_packets[port] == loop_packets[port] && errors[port] == 1 &&
              error_in_place,
              $sformatf("SELFTEST_PACKETS %0d and SELFTEST_ERRORS %0d for %0d packets checked and 1 word planted; strobes %0d and %0d, error at %0.3f us, corrupted word at %0.3f us",
                        packets[port], errors[port], loop_packets[port], loop_strobe_packets[port], loop_strobe_errors[port],
                        loop_error_time[port], loop_mismatch_time[port]));

      forward_text = $sformatf("partner %0d captured %0.0f packets and %0.0f words on VC %0d, hash %08h, of %0d packets and %0d words from checker %0d, hash %08h; NO_ROUTE_COUNT%0d up by %0d, DISCARD_COUNT%0d up by %0d",
                               receiver, get(receiver, "captured_packets", FORWARD_VC), get(receiver, "captured_words", FORWARD_VC),
                               FORWARD_VC, 32'(longint'(get(receiver, "captured_hash", FORWARD_VC))), loop_packets[port],
                               loop_words[port], port, loop_hash[port], port, no_route[port] - no_route_before[port],
                               receiver, discard[receiver] - discard_before[receiver]);
      verdict($sformatf("selftest_loop_p%0d_forwarded", port),
              get(receiver, "captured_packets", FORWARD_VC) == loop_packets[port] &&
              get(receiver, "captured_words", FORWARD_VC) == loop_words[port] &&
              longint'(get(receiver, "captured_hash", FORWARD_VC)) == longint'(loop_hash[port]) &&
              no_route[port] == no_route_before[port] && discard[receiver] == discard_before[receiver], forward_text);
    end
  endtask

  // Packets of the checked VC as they leave each link layer, tags judged by
  // the checker's rule: each packet sets the next expected tag, and a tag
  // other than the one expected is an error.
  bit          order_running;
  bit          order_crossbar;
  int          order_grant_vc [3];
  bit          order_open [3];
  bit          order_checked [3];
  int          order_packets [3];
  bit          order_tag_known [3];
  logic [7:0]  order_next_tag [3];
  int          order_tag_errors [3];
  real         order_tag_error_time [3];
  bit          order_error_pending [3];
  int          order_strobe_packets [3];
  int          order_strobe_errors [3];
  int          order_strobes_placed [3];

  // generator 0's words, destination masked, against what reaches checker 1 through the crossbar
  logic [32:0] crossbar_sent [$];
  int          crossbar_index;
  int          crossbar_words;
  int          crossbar_mismatches;
  string       crossbar_first_mismatch = "none";
  string       crossbar_mismatch_place = "none";
  int          crossbar_packets;

  function automatic void order_header(int port, logic [31:0] data);
    logic [7:0] tag = data[31:24];
    if (order_tag_known[port] && tag != order_next_tag[port]) begin
      order_tag_errors[port]++;
      order_tag_error_time[port] = now_us();
      order_error_pending[port] = 1;
    end
    order_tag_known[port] = 1;
    order_next_tag[port] = tag + 8'd1;
  endfunction

  function automatic void crossbar_arrived(logic [31:0] data, bit last, bit header);
    logic [32:0] sent;
    logic [31:0] mask = header ? 32'hFFFF_FF00 : 32'hFFFF_FFFF;
    string place = $sformatf("packet %0d word %0d", crossbar_packets, crossbar_index);
    crossbar_words++;
    crossbar_index = last ? 0 : crossbar_index + 1;
    if (last) crossbar_packets++;
    if (crossbar_sent.size() == 0) begin
      crossbar_mismatches++;
      if (crossbar_first_mismatch == "none") crossbar_first_mismatch = {place, ": word never generated"};
      return;
    end
    sent = crossbar_sent.pop_front();
    if (sent[32] != last || ((sent[31:0] ^ data) & mask) != 0) begin
      crossbar_mismatches++;
      if (crossbar_first_mismatch == "none") begin
        crossbar_first_mismatch = $sformatf("%s: %08h arrived, %08h sent", place, data, sent[31:0]);
        crossbar_mismatch_place = place;
      end
    end
  endfunction

  always @(negedge `TB_CLK_CORE) if (order_running)
    for (int port = 0; port < 3; port++) begin
      logic [31:0] data;
      bit last;
      if (order_crossbar && port == 0 && `TB_XOUT_VALID[0] && `TB_XOUT_VC[2:0] == 3'(SELFTEST_VC))
        crossbar_sent.push_back({`TB_XOUT_LAST[0], `TB_XOUT_DATA[31:0]});
      if (`TB_XIN_GRANT[port]) order_grant_vc[port] = `TB_XIN_GRANT_VC[3 * port +: 3];
      if (`TB_XIN_VALID[port]) begin
        data = `TB_XIN_DATA[32 * port +: 32];
        last = `TB_XIN_LAST[port];
        if (!order_open[port]) begin
          order_open[port] = 1;
          order_checked[port] = order_grant_vc[port] == LOOP_VC;
          if (order_checked[port]) order_header(port, data);
          if (order_checked[port] && order_crossbar && port == 1) crossbar_arrived(data, last, 1);
        end else if (order_checked[port] && order_crossbar && port == 1)
          crossbar_arrived(data, last, 0);
        if (last) begin
          if (order_checked[port]) order_packets[port]++;
          order_open[port] = 0;
        end
      end
      if (`TB_SELFTEST_PACKET[port]) order_strobe_packets[port]++;
      if (`TB_SELFTEST_ERROR[port]) begin
        order_strobe_errors[port]++;
        if (order_error_pending[port] && now_us() - order_tag_error_time[port] <= 0.1) order_strobes_placed[port]++;
        order_error_pending[port] = 0;
      end
    end

  // One packet of each looped stream lost, then one repeated, then one
  // reordered, each at the partner. A gap and a repeat give one error each;
  // the packet sent late gives three, at the early packet, at itself and at
  // the packet after it.
  task automatic selftest_order_faults();
    string kinds[3] = '{"drop", "duplicate", "swap"};
    string done_keys[3] = '{"loop_dropped", "loop_duplicated", "loop_swapped"};
    string outcomes[3] = '{"lost", "repeated", "sent late"};
    int expected_errors[3] = '{1, 1, 3};
    int lengths[3] = '{0, 257, 2044};
    int model_before[3], strobes_before[3], arrived_at[3];
    logic [31:0] events_before, events_after, level_before, level_after, packets[3], errors[3];
    bit idle, all_idle, fired, drained;
    real start, waited;

    for (int port = 0; port < 3; port++) begin
      spi_write(15'h400 + 15'(loop_destination(port)), 32'h20 | 32'(((port + 1) % 3) << 3) | FORWARD_VC);
      partner_set(port, "loopback", SELFTEST_VC, LOOP_VC);
      partner_set(port, "capture", FORWARD_VC, 1);
      partner_set(port, "vc_mask", 0, 'h1F);
      partner_set(port, "min_length", 0, 64);
      partner_set(port, "max_length", 0, 512);
      partner_set(port, "pattern", 0, 1);
      partner_set(port, "length", 0, 0);
      partner_set(port, "rate_gbps", 0, 0.6);
      partner_set(port, "traffic", 0, 1);
    end
    run_us(20);

    for (int port = 0; port < 3; port++) begin
      spi_write(port_register(port, 'h1E), 32'h0);
      spi_write(port_register(port, 'h1F), 32'h0);
    end
    spi_write(15'h004, 32'hFF);
    spi_read_checked(15'h004, events_before);
    spi_read_checked(15'h501, level_before);
    loop_phase = 1;
    order_running = 1;
    for (int port = 0; port < 3; port++)
      selftest_set(port, selftest_word(0, 1, lengths[port], loop_destination(port), LOOP_VC));
    for (int port = 0; port < 3; port++)
      selftest_set(port, selftest_word(1, 1, lengths[port], loop_destination(port), LOOP_VC));
    run_us(60);

    for (int kind = 0; kind < 3; kind++) begin
      for (int port = 0; port < 3; port++) begin
        model_before[port] = order_tag_errors[port];
        strobes_before[port] = order_strobe_errors[port];
        arrived_at[port] = -1;
        if (!selftest_fault({"no_", kinds[kind]})) partner_set(port, {"loop_", kinds[kind]}, 0, 1);
      end
      start = now_us();
      fired = 0;
      while (!fired && now_us() - start < 400) begin
        run_us(1);
        fired = 1;
        for (int port = 0; port < 3; port++) begin
          if (arrived_at[port] < 0 && get(port, done_keys[kind]) >= 1) arrived_at[port] = order_packets[port];
          if (arrived_at[port] < 0 || order_packets[port] < arrived_at[port] + 4) fired = 0;
        end
      end
      run_us(2);
      for (int port = 0; port < 3; port++)
        verdict($sformatf("selftest_order_p%0d_%s", port, kinds[kind]),
                get(port, done_keys[kind]) == 1 && order_tag_errors[port] - model_before[port] == expected_errors[kind] &&
                order_strobe_errors[port] - strobes_before[port] == expected_errors[kind],
                $sformatf("partner %0d: %0.0f packets %s; %0d tags out of order at the checker's input, %0d error strobes, %0d expected",
                          port, get(port, done_keys[kind]), outcomes[kind],
                          order_tag_errors[port] - model_before[port], order_strobe_errors[port] - strobes_before[port],
                          expected_errors[kind]));
    end

    for (int port = 0; port < 3; port++)
      selftest_set(port, selftest_word(0, 1, lengths[port], loop_destination(port), LOOP_VC));
    all_idle = 1;
    for (int port = 0; port < 3; port++) begin
      selftest_wait_idle(port, 300, idle, waited);
      all_idle &= idle;
    end
    start = now_us();
    drained = 0;
    while (!drained && now_us() - start < 500) begin
      run_us(5);
      drained = 1;
      for (int port = 0; port < 3; port++)
        if (get(port, "rx_held", SELFTEST_VC) != 0 || get(port, "tx_queued", LOOP_VC) != 0 ||
            get(port, "looped_packets") != order_packets[port])
          drained = 0;
    end
    run_us(10);
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h1E), packets[port]);
      spi_read_checked(port_register(port, 'h1F), errors[port]);
    end
    spi_read_checked(15'h004, events_after);
    spi_read_checked(15'h501, level_after);

    for (int port = 0; port < 3; port++) begin
      int sent = generated_packets[port];
      verdict($sformatf("selftest_order_p%0d_counts", port),
              all_idle && drained && generated_errors[port] == 0 && order_packets[port] == sent &&
              packets[port] == order_packets[port] && order_strobe_packets[port] == order_packets[port] &&
              errors[port] == 5 && order_strobe_errors[port] == 5 && order_tag_errors[port] == 5 &&
              order_strobes_placed[port] == 5,
              $sformatf("%0d packets generated (%0d departures), %0d checked at the checker's input, %0.0f looped; SELFTEST_PACKETS %0d, SELFTEST_ERRORS %0d, strobes %0d and %0d, %0d of them within 0.1 us of a tag out of order; generator %s, loops %s",
                        sent, generated_errors[port], order_packets[port], get(port, "looped_packets"), packets[port], errors[port],
                        order_strobe_packets[port], order_strobe_errors[port], order_strobes_placed[port],
                        selftest_said(all_idle, "idle", "still busy"), selftest_said(drained, "drained", "not drained")));
    end
    verdict("selftest_order_events", !events_before[7] && events_after[7] && !events_after[4] && level_after == level_before,
            $sformatf("EVENTS %02h before the faults, %02h after (bit 7 self-test error); TRACE_LEVEL %0d to %0d",
                      events_before[7:0], events_after[7:0], level_before, level_after));
  endtask

  // Generator 0's stream, looped by partner 0, crosses the crossbar to port
  // 1, where partner 1 loops it back with a new destination into checker 1,
  // and goes on to partner 2. Partner 1 alters one word on the way.
  task automatic selftest_crossbar();
    logic [31:0] packets[2], errors[2], crc_before, crc_after;
    int generated_before, packets_before[2], strobe_packets_before[2], strobe_errors_before[2];
    real looped_before, planted;
    bit idle, drained;
    real start, waited;
    string plant_place;

    // checkers restarted, so that the new stream sets their tags
    selftest_set(2, selftest_word(0, 0, 0, loop_destination(2), LOOP_VC));
    for (int port = 0; port < 2; port++) begin
      selftest_set(port, selftest_word(0, 0, 0, loop_destination(port), LOOP_VC));
      spi_write(port_register(port, 'h1E), 32'h0);
      spi_write(port_register(port, 'h1F), 32'h0);
      packets_before[port] = order_packets[port];
      strobe_packets_before[port] = order_strobe_packets[port];
      strobe_errors_before[port] = order_strobe_errors[port];
      order_tag_known[port] = 0;
    end
    partner_set(1, "loopback", FORWARD_VC, LOOP_VC);
    partner_set(1, "loop_destination", 0, loop_destination(1));
    looped_before = get(1, "looped_packets");
    spi_read_checked(port_register(1, 'h14), crc_before);
    generated_before = generated_packets[0];
    crossbar_sent.delete();
    order_crossbar = 1;
    selftest_set(1, selftest_word(0, 1, 0, loop_destination(1), LOOP_VC));
    selftest_set(0, selftest_word(1, 1, 0, loop_destination(0), LOOP_VC));
    run_us(60);
    if (!selftest_fault("no_crossbar_plant")) partner_set(1, "loop_plant", LOOP_PLANT_WORD, SELFTEST_PLANT_BIT);
    start = now_us();
    while (get(1, "loop_planted") < 1 && now_us() - start < 200) run_us(1);
    run_us(40);

    selftest_set(0, selftest_word(0, 1, 0, loop_destination(0), LOOP_VC));
    selftest_wait_idle(0, 300, idle, waited);
    start = now_us();
    drained = 0;
    while (!drained && now_us() - start < 500) begin
      run_us(5);
      drained = crossbar_sent.size() == 0 && loop_left(0) == 0 && get(0, "tx_queued", LOOP_VC) == 0 &&
                get(1, "tx_queued", LOOP_VC) == 0 && get(2, "captured_packets", FORWARD_VC) == loop_packets[1];
    end
    run_us(10);
    for (int port = 0; port < 2; port++) begin
      spi_read_checked(port_register(port, 'h1E), packets[port]);
      spi_read_checked(port_register(port, 'h1F), errors[port]);
    end
    spi_read_checked(port_register(1, 'h14), crc_after);
    planted = get(1, "loop_planted_packet") - looped_before;
    plant_place = $sformatf("packet %0.0f word %0d", planted, LOOP_PLANT_WORD);

    begin
      int sent = generated_packets[0] - generated_before;
      int through = order_packets[1] - packets_before[1];
      verdict("selftest_crossbar_p1_stream",
              idle && drained && sent > 0 && through == sent && crossbar_mismatches == 1 && crossbar_mismatch_place == plant_place &&
              get(1, "loop_planted") == 1 && crc_after == crc_before,
              $sformatf("%0d packets from generator 0, %0d at checker 1 after the crossbar and partner 1, %0d words compared, %0d differ (first: %s), planted at %s; CRC_ERRORS of port 1 %0d to %0d; loops %s",
                        sent, through, crossbar_words, crossbar_mismatches, crossbar_first_mismatch, plant_place, crc_before, crc_after,
                        selftest_said(drained, "drained", "not drained")));
      verdict("selftest_crossbar_p1_counts",
              packets[1] == through && order_strobe_packets[1] - strobe_packets_before[1] == through && errors[1] == 1 &&
              order_strobe_errors[1] - strobe_errors_before[1] == 1,
              $sformatf("SELFTEST_PACKETS %0d and SELFTEST_ERRORS %0d at port 1 for %0d packets of generator 0 and 1 word altered; strobes %0d and %0d",
                        packets[1], errors[1], through, order_strobe_packets[1] - strobe_packets_before[1],
                        order_strobe_errors[1] - strobe_errors_before[1]));
      verdict("selftest_crossbar_p0_counts",
              packets[0] == sent && order_packets[0] - packets_before[0] == sent && errors[0] == 0 &&
              order_strobe_errors[0] == strobe_errors_before[0],
              $sformatf("SELFTEST_PACKETS %0d and SELFTEST_ERRORS %0d at port 0 for its own generator's %0d packets looped by partner 0",
                        packets[0], errors[0], sent));
      verdict("selftest_crossbar_forwarded",
              get(2, "captured_packets", FORWARD_VC) == loop_packets[1] &&
              longint'(get(2, "captured_hash", FORWARD_VC)) == longint'(loop_hash[1]),
              $sformatf("partner 2 captured %0.0f packets on VC %0d in both phases, hash %08h, of %0d that left checker 1, hash %08h",
                        get(2, "captured_packets", FORWARD_VC), FORWARD_VC, 32'(longint'(get(2, "captured_hash", FORWARD_VC))),
                        loop_packets[1], loop_hash[1]));
    end
  endtask

  // The negative case blinds every checker to tags and payload words, so
  // that each check of a reported error must fail.
  task automatic selftest_order(bit blind);
    selftest_running = 1;
    if ($value$plusargs("selftest_fault=%s", selftest_faults)) $display("selftest: planted faults %s", selftest_faults);
    if (blind) begin
      force dut.g_port[0].selftest.tag_error = 1'b0;
      force dut.g_port[1].selftest.tag_error = 1'b0;
      force dut.g_port[2].selftest.tag_error = 1'b0;
      force dut.g_port[0].selftest.word_error = 1'b0;
      force dut.g_port[1].selftest.word_error = 1'b0;
      force dut.g_port[2].selftest.word_error = 1'b0;
    end
    start_up(3000);
    selftest_order_faults();
    selftest_crossbar();
    drain("selftest_order");
  endtask

  task automatic selftest_dispatch(string name, inout bit known);
    if (name == "selftest") begin
      known = 1;
      selftest_scenario();
    end
    if (name == "selftest_order" || name == "neg_selftest_order") begin
      known = 1;
      selftest_order(name == "neg_selftest_order");
    end
  endtask
