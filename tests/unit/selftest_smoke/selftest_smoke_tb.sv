module selftest_smoke_tb;

  localparam int REFERENCE_WORDS = 1 << 16;
  localparam int STORE_WORDS     = 1 << 16;
  localparam int STORE_PACKETS   = 1 << 12;
  localparam int BUFFER_WORDS    = 512;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] control = '0;
  logic        xin_grant = 1'b0;
  logic [2:0]  xin_grant_vc = '0;
  logic        xin_valid = 1'b0;
  logic [31:0] xin_data = '0;
  logic        xin_last = 1'b0;
  logic        room_valid = 1'b0;
  logic [2:0]  room_vc = '0;
  logic [9:0]  room_count = '0;
  logic        xbar_valid = 1'b0;
  logic [2:0]  xbar_vc = '0;
  logic [31:0] xbar_data = '0;
  logic        xbar_last = 1'b0;
  logic        xout_valid;
  logic [2:0]  xout_vc;
  logic [31:0] xout_data;
  logic        xout_last;
  logic        xbar_room_valid;
  logic [2:0]  xbar_room_vc;
  logic [9:0]  xbar_room_count;
  logic        generator_busy;
  logic        ev_selftest_packet;
  logic        ev_selftest_error;

  selftest_port dut (
    .clk                (clk),
    .rst                (rst),
    .control            (control),
    .xin_grant          (xin_grant),
    .xin_grant_vc       (xin_grant_vc),
    .xin_valid          (xin_valid),
    .xin_data           (xin_data),
    .xin_last           (xin_last),
    .room_valid         (room_valid),
    .room_vc            (room_vc),
    .room_count         (room_count),
    .xbar_room_valid    (xbar_room_valid),
    .xbar_room_vc       (xbar_room_vc),
    .xbar_room_count    (xbar_room_count),
    .xbar_valid         (xbar_valid),
    .xbar_vc            (xbar_vc),
    .xbar_data          (xbar_data),
    .xbar_last          (xbar_last),
    .xout_valid         (xout_valid),
    .xout_vc            (xout_vc),
    .xout_data          (xout_data),
    .xout_last          (xout_last),
    .generator_busy     (generator_busy),
    .ev_selftest_packet (ev_selftest_packet),
    .ev_selftest_error  (ev_selftest_error)
  );

  always #5 clk = ~clk;

  // run state
  string fault = "";
  int    errors = 0;
  int    cycle = 0;
  string check_names [32];
  int    check_errors [32];
  int    checks_named = 0;

  // at most eight lines per check, so a check that fails often hides no other
  function automatic void error(input string check, input string text);
    int index;
    index = 0;
    while (index < checks_named && check_names[index] != check)
      index++;
    if (index == checks_named && checks_named < 32) begin
      check_names[index]  = check;
      check_errors[index] = 0;
      checks_named++;
    end
    if (index == 32 || check_errors[index] < 8)
      $display("ERROR %s (cycle %0d) %s", check, cycle, text);
    if (index < 32)
      check_errors[index]++;
    errors++;
    if (errors == 5000) begin
      $display("selftest_smoke: FAIL, stopped after %0d errors", errors);
      $fatal(1, "selftest_smoke failed");
    end
  endfunction

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [31:0] byte_mask(input int bytes);
    if (bytes >= 4)
      return 32'hFFFF_FFFF;
    else if (bytes == 3)
      return 32'h00FF_FFFF;
    else if (bytes == 2)
      return 32'h0000_FFFF;
    else if (bytes == 1)
      return 32'h0000_00FF;
    return 32'h0;
  endfunction

  function automatic int mapped_length(input int field);
    if (field == 0)
      return 64;
    if (field > 2044)
      return 2044;
    return field;
  endfunction

  // reference sequence: b(n) = b(n-28) xor b(n-31), 31 ones before b(0),
  // word w holds b(32w) in bit 31 down to b(32w+31) in bit 0
  bit          prbs_bits [0:32*REFERENCE_WORDS+30];
  logic [31:0] reference [0:REFERENCE_WORDS-1];

  task automatic build_reference();
    for (int i = 0; i < 31; i++)
      prbs_bits[i] = fault == "reference_seed" ? 1'b0 : 1'b1;
    for (int i = 31; i < 32*REFERENCE_WORDS + 31; i++)
      prbs_bits[i] = prbs_bits[i - 28] ^ prbs_bits[i - 31];
    for (int w = 0; w < REFERENCE_WORDS; w++)
      for (int j = 0; j < 32; j++)
        reference[w][31 - j] = prbs_bits[31 + 32*w + j];
    if (reference[0] !== 32'h0000_000E || reference[1] !== 32'h0000_00FC ||
        reference[2] !== 32'h0000_0E38 || reference[3] !== 32'h0000_FFF0)
      error("reference", $sformatf("first words %08h %08h %08h %08h", reference[0], reference[1],
                                   reference[2], reference[3]));
  endtask

  function automatic logic [31:0] reference_word(input int index);
    if (index >= REFERENCE_WORDS) begin
      error("bench", "reference sequence too short");
      return '0;
    end
    return reference[index];
  endfunction

  // settings as the host wrote them
  logic cfg_generator_on = 1'b0;
  int   cfg_generator_vc = 0;
  int   cfg_length = 0;
  int   cfg_destination = 0;
  logic cfg_checker_on = 1'b0;
  int   cfg_checker_vc = 0;
  int   old_generator_vc = 0;
  int   old_length = 0;
  int   old_destination = 0;

  function automatic logic [31:0] control_word();
    return {4'd0, 8'(cfg_destination), 1'b0, 11'(cfg_length), 3'(cfg_checker_vc), cfg_checker_on,
            3'(cfg_generator_vc), cfg_generator_on};
  endfunction

  // generator monitor
  logic gm_restart = 1'b0;
  logic gm_settle = 1'b0;
  logic gm_after_off = 1'b0;
  int   gm_off_cycle = 0;
  int   gm_tag = 0;
  int   gm_index = 0;
  logic gm_in_packet = 1'b0;
  int   gm_vc = 0;
  int   gm_bytes = 0;
  int   gm_last_word_cycle = 0;
  int   generated_packets = 0;
  int   generated_words = 0;

  task automatic set_generator(input logic on, input int vc, input int length, input int destination);
    if (on && !cfg_generator_on)
      gm_restart = 1'b1;
    if (on)
      gm_after_off = 1'b0;
    if (!on && cfg_generator_on) begin
      gm_after_off = 1'b1;
      gm_off_cycle = cycle;
    end
    if (vc != cfg_generator_vc || length != cfg_length || destination != cfg_destination) begin
      old_generator_vc = cfg_generator_vc;
      old_length       = cfg_length;
      old_destination  = cfg_destination;
      gm_settle        = 1'b1;
    end
    cfg_generator_on = on;
    cfg_generator_vc = vc;
    cfg_length       = length;
    cfg_destination  = destination;
    control          = control_word();
  endtask

  task automatic generator_word(input logic [2:0] vc, input logic [31:0] word, input logic last);
    int   tag;
    int   length;
    int   destination;
    int   expected_length;
    int   offset;
    logic [31:0] expected;
    generated_words++;
    gm_last_word_cycle = cycle;
    if (!gm_in_packet) begin
      tag             = int'(word[31:24]);
      length          = int'(word[23:8]);
      destination     = int'(word[7:0]);
      expected_length = mapped_length(cfg_length);
      offset          = fault == "wrong_destination" ? 1 : 0;
      if (!(length == expected_length && destination == cfg_destination + offset ||
            gm_settle && length == mapped_length(old_length) && destination == old_destination + offset))
        error("header", $sformatf("length %0d destination %02h, expected %0d %02h", length, destination,
                                  expected_length, cfg_destination + offset));
      if (!(int'(vc) == cfg_generator_vc || gm_settle && int'(vc) == old_generator_vc))
        error("packet vc", $sformatf("packet started on vc %0d, generator set to vc %0d", vc, cfg_generator_vc));
      gm_settle = 1'b0;
      // the unit sees the setting one edge later
      if (!cfg_generator_on && !(gm_after_off && cycle <= gm_off_cycle + 2))
        error("off", "packet started after the generator was turned off");
      if (gm_restart) begin
        if (tag != (fault == "tag_offset" ? 1 : 0))
          error("tag", $sformatf("first tag after turn-on %0d", tag));
        gm_index   = 0;
        gm_restart = 1'b0;
      end else if (tag != gm_tag)
        error("tag", $sformatf("tag %0d, expected %0d", tag, gm_tag));
      gm_tag = (tag + 1) % 256;
      if (last)
        error("last", "header marked last");
      gm_in_packet = 1'b1;
      gm_vc        = int'(vc);
      gm_bytes     = length;
      generated_packets++;
    end else begin
      if (int'(vc) != gm_vc)
        error("packet vc", $sformatf("payload word on vc %0d, packet on vc %0d", vc, gm_vc));
      expected = reference_word(gm_index + (fault == "reference_shift" ? 1 : 0)) & byte_mask(gm_bytes);
      if (word !== expected)
        error("payload", $sformatf("word %0d of the sequence %08h, expected %08h", gm_index, word, expected));
      if (last != (gm_bytes <= 4))
        error("last", $sformatf("last flag %0d with %0d bytes left", last, gm_bytes));
      gm_index++;
      gm_bytes = gm_bytes - 4;
      if (gm_bytes <= 0 || last)
        gm_in_packet = 1'b0;
    end
  endtask

  // TX VC buffers of the link layer
  int          occupancy [8];
  int          buffer_head [8];
  logic [31:0] buffer_data [8][BUFFER_WORDS];
  logic        buffer_last [8][BUFFER_WORDS];
  logic        buffer_generated [8][BUFFER_WORDS];
  logic [7:0]  drain_enable = 8'hFF;
  int          drain_percent = 90;
  int          drain_pointer = 0;
  int          freed [8];
  int          room_pending [8];
  logic [7:0]  room_hold = '0;
  int          room_pointer = 0;
  logic        room_fault_armed = 1'b0;

  task automatic buffer_write(input logic [2:0] vc, input logic [31:0] word, input logic last,
                              input logic generated);
    int v;
    v = int'(vc);
    if (occupancy[v] >= BUFFER_WORDS) begin
      error("overflow", $sformatf("TX VC buffer %0d written while full", v));
      return;
    end
    buffer_data[v][(buffer_head[v] + occupancy[v]) % BUFFER_WORDS]      = word;
    buffer_last[v][(buffer_head[v] + occupancy[v]) % BUFFER_WORDS]      = last;
    buffer_generated[v][(buffer_head[v] + occupancy[v]) % BUFFER_WORDS] = generated;
    occupancy[v]++;
  endtask

  // room filter model: generator words whose room has not come back, and
  // the crossbar's own count kept from the room passed on to it
  int          owed_model [8];
  int          xroom [8];
  logic        expected_room_valid = 1'b0;
  int          expected_room_vc = 0;
  int          expected_room_count = 0;
  int          passed_strobes [8];
  int          passed_words [8];
  int          fill_vc = -1;

  // busy bit model: a packet open from its header to its last word, or
  // generator words owed on any VC, both seen one cycle later
  logic        packet_open_model = 1'b0;
  logic        owing_model = 1'b0;
  logic        busy_seen = 1'b0;
  logic        busy_wrong = 1'b0;
  int          busy_rises = 0;
  int          busy_cycles = 0;
  int          busy_fall_cycle = 0;
  int          owing_only_cycles = 0;
  int          open_paid_cycles = 0;
  int          return_cycle [8];

  // crossbar
  int          crossbar_percent = 0;
  int          crossbar_gap_max = 8;
  logic [7:0]  crossbar_mask = '0;
  int          crossbar_min_words = 2;
  int          crossbar_max_words = 64;
  int          directed_count = 0;
  int          directed_vc = 0;
  int          directed_words [4];
  logic        crossbar_active = 1'b0;
  int          crossbar_vc = 0;
  int          crossbar_left = 0;
  int          crossbar_gap = 0;
  int          crossbar_words = 0;
  logic        count_free = 1'b0;
  int          free_slots = 0;
  logic        previous_valid [2];
  logic [2:0]  previous_vc [2];
  logic [31:0] previous_data [2];
  logic        previous_last [2];

  // xin stream, packets in order
  logic [31:0] store_word [0:STORE_WORDS-1];
  int          store_tail = 0;
  int          store_held = 0;
  int          packet_vc [STORE_PACKETS];
  int          packet_first [STORE_PACKETS];
  int          packet_words [STORE_PACKETS];
  int          packet_hand [STORE_PACKETS];
  logic        packet_loop [STORE_PACKETS];
  int          expect_errors [STORE_PACKETS];
  int          expect_counted [STORE_PACKETS];
  int          seen_errors [STORE_PACKETS];
  int          seen_counted [STORE_PACKETS];
  int          packets_pushed = 0;
  int          packets_granted = 0;
  int          packets_done = 0;
  int          store_limit = STORE_WORDS;
  logic [31:0] stage [512];
  int          stage_count = 0;
  logic        xin_pause = 1'b0;
  int          xin_percent = 60;
  logic        streaming = 1'b0;
  logic        start_next = 1'b0;
  int          stream_packet = 0;
  int          stream_index = 0;
  int          delay_packet [2];
  logic        delay_last [2];
  int          counted_total = 0;
  int          error_total = 0;
  int          loop_packets = 0;

  task automatic push_stage(input int vc, input int hand, input logic loop);
    int slot;
    if (packets_pushed - packets_done >= STORE_PACKETS - 8 || store_held + stage_count > store_limit) begin
      error("bench", "xin store full");
      return;
    end
    slot = packets_pushed % STORE_PACKETS;
    packet_vc[slot]    = vc;
    packet_first[slot] = store_tail;
    packet_words[slot] = stage_count;
    packet_hand[slot]  = hand;
    packet_loop[slot]  = loop;
    for (int i = 0; i < stage_count; i++)
      store_word[(store_tail + i) % STORE_WORDS] = stage[i];
    store_tail = (store_tail + stage_count) % STORE_WORDS;
    store_held = store_held + stage_count;
    packets_pushed++;
  endtask

  // loopback of generated packets from the TX VC buffers to the xin stream
  logic        loopback = 1'b0;
  logic [31:0] loop_word [8][512];
  int          loop_count [8];
  int          loop_faults_done = 0;

  task automatic drain_word(input int v);
    if (buffer_generated[v][buffer_head[v]]) begin
      loop_word[v][loop_count[v]] = buffer_data[v][buffer_head[v]];
      loop_count[v]++;
      if (buffer_last[v][buffer_head[v]]) begin
        if (loopback) begin
          for (int k = 0; k < loop_count[v]; k++)
            stage[k] = loop_word[v][k];
          stage_count = loop_count[v];
          push_stage(v, -1, 1'b1);
        end
        loop_count[v] = 0;
      end
    end
    buffer_head[v] = (buffer_head[v] + 1) % BUFFER_WORDS;
    occupancy[v]--;
  endtask

  // noise packets on the xin stream
  int          noise_percent = 0;
  logic [7:0]  noise_mask = '0;

  task automatic build_noise(input int length);
    logic [31:0] header;
    header      = random32();
    stage[0]    = {header[31:24], 16'(length), header[7:0]};
    stage_count = (length + 3) / 4 + 1;
    for (int i = 1; i < stage_count; i++)
      stage[i] = random32();
  endtask

  // directed streams
  int stream_tag [8];
  int stream_at [8];

  task automatic build_stream(input int vc, input int length);
    int words;
    words       = (length + 3) / 4;
    stage[0]    = {8'(stream_tag[vc]), 16'(length), 8'(vc * 16 + 3)};
    stage_count = words + 1;
    for (int i = 0; i < words; i++)
      stage[i + 1] = reference_word(stream_at[vc] + i) & byte_mask(length - 4*i);
    stream_tag[vc] = (stream_tag[vc] + 1) % 256;
    stream_at[vc]  = stream_at[vc] + words;
  endtask

  task automatic skip_stream(input int vc, input int length);
    stream_tag[vc] = (stream_tag[vc] + 1) % 256;
    stream_at[vc]  = stream_at[vc] + (length + 3) / 4;
  endtask

  // send a stream packet with an optional flip of one bit of word k (0 is the header)
  task automatic send(input int vc, input int length, input int hand, input int word = -1, input int bit_index = 0,
                      input int word2 = -1);
    build_stream(vc, length);
    if (word >= 0)
      stage[word][bit_index] = !stage[word][bit_index];
    if (word2 >= 0)
      stage[word2][0] = !stage[word2][0];
    push_stage(vc, fault == "hand_wrong" && hand == 1 ? 0 : hand, 1'b0);
  endtask

  task automatic send_noise(input int count);
    int vc;
    for (int i = 0; i < count; i++) begin
      vc = below(8);
      if (vc == cfg_checker_vc)
        vc = (vc + 1) % 8;
      build_noise(1 + below(300));
      push_stage(vc, -1, 1'b0);
    end
  endtask

  // checker model: the rules of the specification, per packet, with its own
  // bit recurrence over a 63-bit window
  logic        model_tag_known = 1'b0;
  int          model_tag = 0;
  logic        model_prbs_known = 1'b0;
  logic [30:0] model_history = '0;

  task automatic model_restart();
    model_tag_known  = 1'b0;
    model_prbs_known = 1'b0;
  endtask

  task automatic model_next(output logic [31:0] word);
    logic window [0:62];
    for (int k = 0; k < 31; k++)
      window[k] = model_history[30 - k];
    for (int n = 31; n < 63; n++)
      window[n] = window[n - 28] ^ window[n - 31];
    for (int j = 0; j < 32; j++)
      word[31 - j] = window[31 + j];
    model_history = word[30:0];
  endtask

  task automatic predict(input int slot);
    logic [31:0] header;
    logic [31:0] word;
    logic [31:0] expected;
    logic        load;
    int          tag;
    int          length;
    int          count;
    expect_errors[slot]  = 0;
    expect_counted[slot] = 0;
    seen_errors[slot]    = 0;
    seen_counted[slot]   = 0;
    if (!cfg_checker_on || packet_vc[slot] != cfg_checker_vc)
      return;
    expect_counted[slot] = (fault == "count_missing" && packet_loop[slot] && loop_packets == 5) ? 0 : 1;
    header = store_word[packet_first[slot]];
    tag    = int'(header[31:24]);
    length = int'(header[18:8]);
    load   = !model_tag_known || !model_prbs_known;
    if (model_tag_known && tag != model_tag) begin
      count = 1;
      load  = 1'b1;
    end else
      count = 0;
    model_tag_known = 1'b1;
    model_tag       = (tag + 1) % 256;
    for (int i = 1; i < packet_words[slot]; i++) begin
      word = store_word[(packet_first[slot] + i) % STORE_WORDS];
      if (i == 1 && load) begin
        model_prbs_known = length >= 4;
        model_history    = word[30:0];
      end else if (model_prbs_known) begin
        model_next(expected);
        if (((word ^ expected) & byte_mask(length - 4*(i - 1))) != 0)
          count++;
      end
    end
    expect_errors[slot] = count;
  endtask

  task automatic set_checker(input logic on, input int vc);
    if (!on || !cfg_checker_on || vc != cfg_checker_vc)
      model_restart();
    cfg_checker_on = on;
    cfg_checker_vc = vc;
    control        = control_word();
  endtask

  // evaluation of one packet once its last word has been seen by the checker
  task automatic evaluate(input int slot);
    if (seen_errors[slot] != expect_errors[slot])
      error("errors", $sformatf("packet %0d on vc %0d (%0d words): %0d error strobes, expected %0d",
                                packets_done, packet_vc[slot], packet_words[slot], seen_errors[slot],
                                expect_errors[slot]));
    if (seen_counted[slot] != expect_counted[slot])
      error("packets", $sformatf("packet %0d on vc %0d: %0d packet strobes, expected %0d", packets_done,
                                 packet_vc[slot], seen_counted[slot], expect_counted[slot]));
    if (packet_hand[slot] >= 0 && packet_hand[slot] != expect_errors[slot])
      error("model", $sformatf("packet %0d: the model predicts %0d errors, the case %0d", packets_done,
                               expect_errors[slot], packet_hand[slot]));
    counted_total = counted_total + seen_counted[slot];
    error_total   = error_total + seen_errors[slot];
    packets_done++;
  endtask

  // every cycle: observe the outputs of the last edge, then drive the next inputs
  always @(negedge clk) begin
    int   slot;
    int   v;
    int   words;
    int   paid;
    int   tries;
    logic take_grant;

    cycle++;

    // a reduction is unknown exactly when one of its bits is
    if ((^{xout_valid, xout_vc, xout_last, ev_selftest_packet, ev_selftest_error, xbar_room_valid,
           generator_busy}) === 1'bx ||
        xout_valid === 1'b1 && (^xout_data) === 1'bx ||
        xbar_room_valid === 1'b1 && (^{xbar_room_vc, xbar_room_count}) === 1'bx)
      error("unknown", $sformatf("outputs %b %b %b %b %b %b %b", xout_valid, xout_vc, xout_last, ev_selftest_packet,
                                 ev_selftest_error, xbar_room_valid, generator_busy));

    if (rst) begin
      if (xout_valid !== 1'b0 || ev_selftest_packet !== 1'b0 || ev_selftest_error !== 1'b0 ||
          xbar_room_valid !== 1'b0 || generator_busy !== 1'b0)
        error("reset", "output active in reset");
      expected_room_valid = 1'b0;
      busy_seen           = 1'b0;
      busy_wrong          = 1'b0;
      owing_model         = 1'b0;
    end else begin
      // room passed on to the crossbar, one cycle after the return
      if (xbar_room_valid !== expected_room_valid ||
          expected_room_valid && (int'(xbar_room_vc) != expected_room_vc ||
                                  int'(xbar_room_count) != expected_room_count))
        error("passed room", $sformatf("valid %b vc %0d count %0d, expected valid %b vc %0d count %0d",
                                       xbar_room_valid, xbar_room_vc, xbar_room_count, expected_room_valid,
                                       expected_room_vc, expected_room_count));
      if (xbar_room_valid === 1'b0 && xbar_room_count !== 10'd0)
        error("quiet room", $sformatf("count %0d with valid low", xbar_room_count));
      if (xbar_room_valid === 1'b1) begin
        v = int'(xbar_room_vc);
        xroom[v] = xroom[v] + int'(xbar_room_count);
        passed_strobes[v]++;
        passed_words[v] = passed_words[v] + int'(xbar_room_count);
        if (xroom[v] > BUFFER_WORDS)
          error("drift", $sformatf("crossbar room of vc %0d at %0d words", v, xroom[v]));
      end

      // busy bit, one error per run of wrong cycles
      if (generator_busy !== (packet_open_model || owing_model) && !busy_wrong)
        error("busy", $sformatf("generator_busy %b, expected %b (packet open %b, words owed %b)", generator_busy,
                                packet_open_model || owing_model, packet_open_model, owing_model));
      busy_wrong = generator_busy !== (packet_open_model || owing_model);
      if (generator_busy === 1'b1) begin
        busy_cycles++;
        if (!busy_seen)
          busy_rises++;
      end else if (busy_seen)
        busy_fall_cycle = cycle;
      busy_seen = generator_busy === 1'b1;
      if (packet_open_model && !owing_model)
        open_paid_cycles++;
      if (!packet_open_model && owing_model)
        owing_only_cycles++;

      // words into the link layer
      if (fault == "late_compare" ? previous_valid[1] : previous_valid[0]) begin
        if (!(xout_valid === 1'b1 && xout_vc === previous_vc[0] && xout_data === previous_data[0] &&
              xout_last === previous_last[0]))
          error("crossbar", $sformatf("crossbar word vc %0d %08h last %0d came out as valid %0d vc %0d %08h last %0d",
                                      previous_vc[0], previous_data[0], previous_last[0], xout_valid, xout_vc,
                                      xout_data, xout_last));
        else begin
          crossbar_words++;
          buffer_write(xout_vc, xout_data, xout_last, 1'b0);
        end
      end else if (xout_valid === 1'b1) begin
        generator_word(xout_vc, xout_data, xout_last);
        buffer_write(xout_vc, xout_data, xout_last, 1'b1);
        owed_model[int'(xout_vc)]++;
        packet_open_model = !xout_last;
      end

      // words owed after this edge, before the next return pays any off
      owing_model = 1'b0;
      for (int i = 0; i < 8; i++)
        if (owed_model[i] != 0)
          owing_model = 1'b1;

      // checker events, two cycles after the word they belong to
      slot = delay_packet[1];
      if (ev_selftest_error === 1'b1) begin
        if (slot < 0)
          error("stray", "error strobe with no packet word");
        else
          seen_errors[slot]++;
      end
      if (ev_selftest_packet === 1'b1) begin
        if (slot < 0 || !delay_last[1])
          error("packets", "packet strobe away from a last word");
        else
          seen_counted[slot]++;
      end
      if (slot >= 0 && delay_last[1])
        evaluate(slot);
    end

    // drain the TX VC buffers, one word per cycle at most
    for (int i = 0; i < 8; i++)
      freed[i] = 0;
    if (!rst && below(100) < drain_percent) begin
      for (int i = 0; i < 8; i++) begin
        v = (drain_pointer + i) % 8;
        if (drain_enable[v] && occupancy[v] != 0) begin
          drain_word(v);
          freed[v] = 1;
          drain_pointer = (v + 1) % 8;
          break;
        end
      end
    end

    // room returns, one VC per cycle in turn
    room_valid = room_pending[room_pointer] != 0 && !room_hold[room_pointer];
    room_vc    = 3'(room_pointer);
    room_count = 10'(room_pending[room_pointer]);
    if (fault == "no_returns" && room_pointer == cfg_generator_vc)
      room_valid = 1'b0;
    if (room_fault_armed && room_valid && room_pointer == cfg_generator_vc) begin
      if (fault == "extra_room")
        room_count = room_count + 10'd16;
      if (fault == "withheld_room") begin
        room_count = room_count - 10'd1;
        room_valid = room_count != 0;
      end
      room_fault_armed = 1'b0;
    end
    if (!room_valid) begin
      room_vc    = 3'(below(8));
      room_count = 10'(random32());
    end
    for (int i = 0; i < 8; i++)
      room_pending[i] = i == room_pointer && !room_hold[i] ? freed[i] : room_pending[i] + freed[i];

    // the return pays off the generator words first, the rest is expected at the crossbar
    expected_room_valid = 1'b0;
    if (!rst && room_valid) begin
      paid = owed_model[room_pointer] < int'(room_count) ? owed_model[room_pointer] : int'(room_count);
      owed_model[room_pointer] = owed_model[room_pointer] - paid;
      expected_room_valid = int'(room_count) > paid;
      expected_room_vc    = room_pointer;
      expected_room_count = int'(room_count) - paid;
      return_cycle[room_pointer] = cycle;
    end
    room_pointer = (room_pointer + 1) % 8;

    // crossbar words
    previous_valid[1] = previous_valid[0];
    previous_vc[1]    = previous_vc[0];
    previous_data[1]  = previous_data[0];
    previous_last[1]  = previous_last[0];
    if (!crossbar_active && crossbar_gap > 0)
      crossbar_gap--;
    else if (!crossbar_active && !rst) begin
      if (directed_count > 0) begin
        words = directed_words[directed_count - 1];
        if (xroom[directed_vc] >= words) begin
          crossbar_active = 1'b1;
          crossbar_vc     = directed_vc;
          crossbar_left   = words;
          directed_count--;
        end
      end else if (fill_vc >= 0) begin
        if (xroom[fill_vc] > 0) begin
          crossbar_active = 1'b1;
          crossbar_vc     = fill_vc;
          crossbar_left   = xroom[fill_vc] < 64 ? xroom[fill_vc] : 64;
        end
      end else if (crossbar_mask != 0 && below(100) < crossbar_percent) begin
        // a random VC of the mask, or the next one with room for the packet
        v     = below(8);
        words = crossbar_min_words + below(crossbar_max_words - crossbar_min_words + 1);
        tries = 0;
        while (tries < 8 && !(crossbar_mask[v] && xroom[v] >= words)) begin
          v = (v + 1) % 8;
          tries++;
        end
        if (tries < 8) begin
          crossbar_active = 1'b1;
          crossbar_vc     = v;
          crossbar_left   = words;
        end
      end
      if (crossbar_active)
        xroom[crossbar_vc] = xroom[crossbar_vc] - crossbar_left;
    end
    if (crossbar_active) begin
      xbar_valid = 1'b1;
      xbar_vc    = 3'(crossbar_vc);
      xbar_data  = random32();
      xbar_last  = crossbar_left == 1;
      crossbar_left--;
      if (crossbar_left == 0) begin
        crossbar_active = 1'b0;
        crossbar_gap    = below(crossbar_gap_max + 1);
      end
    end else begin
      xbar_valid = 1'b0;
      xbar_vc    = 3'(below(8));
      xbar_data  = random32();
      xbar_last  = below(2) == 1;
    end
    if (count_free && !xbar_valid)
      free_slots++;
    previous_valid[0] = xbar_valid;
    previous_vc[0]    = xbar_vc;
    previous_data[0]  = xbar_data;
    previous_last[0]  = xbar_last;

    // noise on the xin stream
    if (!rst && noise_percent != 0 && packets_pushed - packets_granted < 4 && below(100) < noise_percent) begin
      v = below(8);
      if (noise_mask[v]) begin
        build_noise(1 + below(400));
        push_stage(v, -1, 1'b0);
      end
    end

    // xin stream: grant, then the header in the next cycle and one word per cycle
    delay_packet[1] = delay_packet[0];
    delay_last[1]   = delay_last[0];
    delay_packet[0] = -1;
    delay_last[0]   = 1'b0;
    xin_grant    = 1'b0;
    xin_grant_vc = 3'(below(8));
    xin_valid    = 1'b0;
    xin_data     = random32();
    xin_last     = 1'b0;
    if (start_next) begin
      start_next   = 1'b0;
      streaming    = 1'b1;
      stream_index = 0;
    end
    if (streaming) begin
      slot      = stream_packet % STORE_PACKETS;
      xin_valid = 1'b1;
      xin_data  = store_word[(packet_first[slot] + stream_index) % STORE_WORDS];
      xin_last  = stream_index == packet_words[slot] - 1;
      delay_packet[0] = slot;
      delay_last[0]   = xin_last;
      stream_index++;
      if (xin_last) begin
        streaming  = 1'b0;
        store_held = store_held - packet_words[slot];
      end
    end
    take_grant = !streaming && !rst && !xin_pause && packets_granted < packets_pushed && below(100) < xin_percent;
    if (take_grant) begin
      slot = packets_granted % STORE_PACKETS;
      predict(slot);
      if (packet_loop[slot]) begin
        loop_packets++;
        if (fault == "corrupt_unseen" && loop_packets == 7 && packet_words[slot] > 3)
          store_word[(packet_first[slot] + 2) % STORE_WORDS][9] = !store_word[(packet_first[slot] + 2) % STORE_WORDS][9];
        if (fault == "drop_unseen" && loop_packets == 7 && packets_granted + 1 < packets_pushed) begin
          // the model has taken the packet as delivered
          store_held = store_held - packet_words[slot];
          packets_granted++;
          packets_done++;
          slot = packets_granted % STORE_PACKETS;
          predict(slot);
        end
      end
      xin_grant     = 1'b1;
      xin_grant_vc  = 3'(packet_vc[slot]);
      start_next    = 1'b1;
      stream_packet = packets_granted;
      packets_granted++;
    end
  end

  // helpers of the sequence
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_for(input string what, input int limit);
    int waited;
    logic done;
    waited = 0;
    done   = 1'b0;
    while (!done) begin
      if (what == "xin")
        done = packets_done == packets_pushed && !streaming && !start_next;
      else if (what == "generator")
        done = !gm_in_packet && cycle - gm_last_word_cycle > 100;
      else if (what == "crossbar")
        done = !crossbar_active && directed_count == 0;
      else
        done = 1'b1;
      if (!done) begin
        step(1);
        waited++;
        if (waited > limit) begin
          error("timeout", $sformatf("waiting for %s", what));
          return;
        end
      end
    end
    step(4);
  endtask

  task automatic wait_empty(input int vc);
    int waited;
    waited = 0;
    while (occupancy[vc] != 0 || loop_count[vc] != 0) begin
      step(1);
      waited++;
      if (waited > 20000) begin
        error("timeout", $sformatf("vc %0d does not drain", vc));
        return;
      end
    end
    step(24);
  endtask

  // a buffer fills to exactly the given level and stays there
  task automatic expect_fill(input int vc, input int level);
    int waited;
    waited = 0;
    while (occupancy[vc] < level && waited < 20000) begin
      step(1);
      waited++;
    end
    step(400);
    if (occupancy[vc] != level)
      error("fill", $sformatf("vc %0d holds %0d words, expected %0d", vc, occupancy[vc], level));
  endtask

  // a generated packet is going out and has sent this many more words
  task automatic wait_mid_packet(input int vc, input int words);
    int stamp;
    int waited;
    stamp  = generated_words;
    waited = 0;
    while (!(gm_in_packet && (vc < 0 || gm_vc == vc)) || generated_words < stamp + words) begin
      step(1);
      waited++;
      if (waited > 50000) begin
        error("timeout", "no packet in progress");
        return;
      end
    end
  endtask

  task automatic pause_xin();
    xin_pause = 1'b1;
    while (streaming || start_next)
      step(1);
    step(4);
  endtask

  task automatic checker_setting(input logic on, input int vc);
    pause_xin();
    set_checker(on, vc);
    step(4);
    xin_pause = 1'b0;
  endtask

  // a held buffer frees this many words, and their room is returned in one strobe
  task automatic return_words(input int vc, input int count, input int strobes, input int passed,
                              input string check);
    int waited;
    if (occupancy[vc] < count) begin
      error("bench", $sformatf("vc %0d holds %0d words, %0d to free", vc, occupancy[vc], count));
      return;
    end
    passed_strobes[vc] = 0;
    passed_words[vc]   = 0;
    for (int i = 0; i < count; i++)
      drain_word(vc);
    room_pending[vc] = room_pending[vc] + count;
    room_hold[vc]    = 1'b0;
    waited           = 0;
    while (room_pending[vc] != 0 && waited < 20) begin
      step(1);
      waited++;
    end
    step(3);
    room_hold[vc] = 1'b1;
    if (passed_strobes[vc] != strobes || passed_words[vc] != passed)
      error(check, $sformatf("return of %0d words on vc %0d: %0d strobes passing %0d words, expected %0d passing %0d",
                             count, vc, passed_strobes[vc], passed_words[vc], strobes, passed));
  endtask

  // every buffer empty and every return delivered: the crossbar's count is back at 512
  task automatic expect_room_exact();
    for (int v = 0; v < 8; v++)
      wait_empty(v);
    for (int v = 0; v < 8; v++)
      if (xroom[v] != BUFFER_WORDS)
        error("drift", $sformatf("crossbar room of vc %0d at %0d words with the buffer empty", v, xroom[v]));
  endtask

  task automatic wait_busy_clear(input int limit);
    int waited;
    waited = 0;
    while (generator_busy !== 1'b0) begin
      step(1);
      waited++;
      if (waited > limit) begin
        error("timeout", "busy bit does not clear");
        return;
      end
    end
  endtask

  task automatic wait_occupancy(input int vc, input int level);
    int waited;
    waited = 0;
    while (occupancy[vc] < level) begin
      step(1);
      waited++;
      if (waited > 20000) begin
        error("timeout", $sformatf("vc %0d does not reach %0d words", vc, level));
        return;
      end
    end
  endtask

  // the packet pushed as the given index is streaming at this word
  task automatic wait_xin_word(input int packet, input int word);
    int waited;
    waited = 0;
    while (!(streaming && stream_packet == packet && stream_index >= word)) begin
      step(1);
      waited++;
      if (waited > 50000) begin
        error("timeout", $sformatf("packet %0d not streamed", packet));
        return;
      end
    end
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle > 400000) begin
      error("timeout", "run longer than 400,000 cycles");
      $display("selftest_smoke: FAIL, %0d errors", errors);
      $fatal(1, "selftest_smoke failed");
    end

  // port reset: the link layer restarts empty with the unit, the settings stay
  task automatic port_reset();
    int saved_percent;
    int first;
    rst = 1'b1;
    for (int v = 0; v < 8; v++) begin
      occupancy[v]    = 0;
      buffer_head[v]  = 0;
      room_pending[v] = 0;
      owed_model[v]   = 0;
      xroom[v]        = BUFFER_WORDS;
      loop_count[v]   = 0;
    end
    for (int i = 0; i < 2; i++) begin
      previous_valid[i] = 1'b0;
      delay_packet[i]   = -1;
      delay_last[i]     = 1'b0;
    end
    crossbar_active = 1'b0;
    crossbar_gap    = 0;
    streaming       = 1'b0;
    start_next      = 1'b0;
    packets_done    = packets_pushed;
    packets_granted = packets_pushed;
    store_held      = 0;
    gm_in_packet    = 1'b0;
    gm_settle       = 1'b0;
    gm_restart      = cfg_generator_on;
    packet_open_model = 1'b0;
    owing_model       = 1'b0;
    expected_room_valid = 1'b0;
    model_restart();
    step(3);

    // a packet granted in the first cycle after the reset
    build_stream(cfg_checker_vc, 40);
    first = packets_pushed;
    push_stage(cfg_checker_vc, 0, 1'b0);
    saved_percent = xin_percent;
    xin_percent   = 100;
    rst           = 1'b0;
    step(1);
    if (packets_granted <= first)
      error("bench", "no grant in the first cycle after the reset");
    xin_percent = saved_percent;
  endtask

  int phase_packets;
  int phase_errors;

  task automatic phase(input string name);
    $display("phase %s (cycle %0d, %0d generated packets, %0d checked, %0d error strobes)", name, cycle,
             generated_packets, counted_total, error_total);
  endtask

  initial begin
    int lengths [15];
    int packets_before;
    int held;
    int busy_before;
    int first;
    int waited;
    int open_before;

    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (fault == "tiny_store")
      store_limit = 200;
    if (fault == "no_drain")
      drain_percent = 0;
    for (int v = 0; v < 8; v++) begin
      occupancy[v]    = 0;
      buffer_head[v]  = 0;
      room_pending[v] = 0;
      owed_model[v]   = 0;
      xroom[v]        = BUFFER_WORDS;
      loop_count[v]   = 0;
      stream_tag[v]   = 0;
      stream_at[v]    = 0;
    end
    for (int i = 0; i < 2; i++) begin
      previous_valid[i] = 1'b0;
      delay_packet[i]   = -1;
      delay_last[i]     = 1'b0;
    end
    build_reference();

    rst = 1'b1;
    step(6);
    rst = 1'b0;
    step(2);

    phase("crossbar alone");
    crossbar_mask    = 8'hFF;
    crossbar_percent = 50;
    step(3000);
    if (generated_packets != 0)
      error("off", "generator words while it is off");

    phase("generator with loopback");
    crossbar_mask = ~8'h04;
    noise_mask    = ~8'h04;
    noise_percent = 5;
    loopback      = 1'b1;
    checker_setting(1'b1, 2);
    set_generator(1'b1, 2, 0, 8'h5A);
    step(20000);
    if (generated_packets < 75)
      error("stalled", $sformatf("%0d packets generated in 20,000 cycles", generated_packets));

    phase("lengths");
    lengths = '{1, 2, 3, 4, 5, 7, 8, 63, 65, 100, 2044, 2045, 2047, 1001, 0};
    crossbar_percent = 20;
    for (int i = 0; i < 15; i++) begin
      set_generator(1'b1, 2, lengths[i], 8'h30 + i);
      packets_before = generated_packets;
      step(lengths[i] > 1000 ? 5000 : 1500);
      if (generated_packets == packets_before)
        error("stalled", $sformatf("%0d packets generated with length field %0d", generated_packets - packets_before,
                                   lengths[i]));
      else
        $display("  length field %0d: %0d packets", lengths[i], generated_packets - packets_before);
    end
    crossbar_percent = 50;

    phase("turned off after the packet in progress");
    set_generator(1'b1, 2, 1500, 8'h77);
    wait_mid_packet(-1, 40);
    set_generator(1'b0, 2, 1500, 8'h77);
    crossbar_percent = 10;
    wait_for("generator", 20000);
    if (gm_in_packet)
      error("cut short", "packet in progress not finished after the generator was turned off");
    step(500);
    if (gm_in_packet)
      error("cut short", "packet in progress not finished after the generator was turned off");

    phase("turned off with a header waiting");
    wait_busy_clear(20000);
    drain_percent      = 100;
    crossbar_percent   = 100;
    crossbar_gap_max   = 0;
    crossbar_min_words = 20;
    crossbar_max_words = 40;
    step(50);
    free_slots  = 0;
    count_free  = 1'b1;
    busy_before = busy_cycles;
    set_generator(1'b1, 2, 60, 8'h78);
    step(200);
    set_generator(1'b0, 2, 60, 8'h78);
    step(50);
    count_free = 1'b0;
    if (free_slots != 0)
      error("bench", $sformatf("%0d free slots while the crossbar was meant to fill every cycle", free_slots));
    if (busy_cycles != busy_before)
      error("busy", $sformatf("set for %0d cycles while only a header waited", busy_cycles - busy_before));
    crossbar_percent   = 10;
    crossbar_gap_max   = 8;
    crossbar_min_words = 2;
    crossbar_max_words = 64;
    drain_percent      = fault == "no_drain" ? 0 : 90;
    step(1000);

    phase("fill from empty");
    room_fault_armed = 1'b1;
    set_generator(1'b1, 2, 60, 8'h11);
    wait_mid_packet(2, 20);
    set_generator(1'b0, 2, 60, 8'h11);
    wait_for("generator", 20000);
    wait_empty(2);
    drain_enable[2]  = 1'b0;
    set_generator(1'b1, 2, 60, 8'h11);
    expect_fill(2, 512);
    set_generator(1'b0, 2, 60, 8'h11);
    wait_for("generator", 20000);
    drain_enable[2] = 1'b1;
    wait_empty(2);

    phase("room kept while off, then a new vc");
    crossbar_percent  = 0;
    wait_for("crossbar", 20000);
    wait_empty(4);
    drain_enable[4]   = 1'b0;
    directed_vc       = 4;
    directed_words    = '{33, 32, 32, 0};
    directed_count    = 3;
    wait_for("crossbar", 20000);
    step(20);
    if (occupancy[4] != 97)
      error("bench", $sformatf("vc 4 prefill %0d", occupancy[4]));
    crossbar_mask     = ~8'h14;
    noise_mask        = ~8'h14;
    crossbar_percent  = 40;
    set_generator(1'b1, 4, 60, 8'h44);
    expect_fill(4, 497);
    drain_enable[4]   = 1'b1;
    step(3000);

    phase("vc change in mid-packet");
    set_generator(1'b0, 4, 60, 8'h44);
    wait_for("generator", 20000);
    crossbar_percent = 0;
    wait_for("crossbar", 20000);
    wait_empty(5);
    drain_enable[5]   = 1'b0;
    directed_vc       = 5;
    directed_words    = '{32, 32, 0, 0};
    directed_count    = 2;
    wait_for("crossbar", 20000);
    crossbar_mask     = ~8'h34;
    noise_mask        = ~8'h34;
    crossbar_percent  = 40;
    set_generator(1'b1, 2, 2044, 8'h25);
    wait_mid_packet(2, 30);
    set_generator(1'b1, 5, 2044, 8'h25);
    wait_for("generator", 20000);
    step(1000);
    if (occupancy[5] != 64)
      error("fill", $sformatf("vc 5 holds %0d words while a 512-word packet waits, expected 64", occupancy[5]));
    set_generator(1'b1, 5, 60, 8'h25);
    expect_fill(5, 512);
    checker_setting(1'b1, 5);
    drain_enable[5] = 1'b1;
    step(4000);

    phase("off and on in mid-packet");
    set_generator(1'b1, 5, 1800, 8'h66);
    wait_mid_packet(-1, 20);
    set_generator(1'b0, 5, 1800, 8'h66);
    step(1);
    set_generator(1'b1, 5, 1800, 8'h66);
    step(4000);
    if (gm_restart)
      error("tag", "no packet after the generator was turned on again");

    phase("crossbar at full load");
    crossbar_percent = 100;
    crossbar_gap_max = 0;
    crossbar_min_words = 100;
    crossbar_max_words = 500;
    step(5000);
    crossbar_gap_max = 8;
    crossbar_min_words = 2;
    crossbar_max_words = 64;
    crossbar_percent = 40;
    step(2000);

    phase("port reset in mid-traffic");
    phase_packets = counted_total;
    wait_mid_packet(-1, 10);
    port_reset();
    step(3000);
    if (counted_total == phase_packets)
      error("packets", "no packet checked after the port reset");
    wait_mid_packet(-1, 3);
    port_reset();
    step(3000);

    phase("loopback drained");
    set_generator(1'b0, 5, 1800, 8'h66);
    wait_for("generator", 20000);
    crossbar_percent = 0;
    wait_for("crossbar", 20000);
    for (int v = 0; v < 8; v++)
      wait_empty(v);
    loopback      = 1'b0;
    noise_percent = 0;
    wait_for("xin", 40000);
    if (counted_total < 100)
      error("packets", $sformatf("%0d packets checked of %0d looped back", counted_total, loop_packets));

    phase("room filter: generator words, then crossbar words after the turn-off");
    expect_room_exact();
    crossbar_mask   = ~8'h40;
    drain_enable[6] = 1'b0;
    room_hold[6]    = 1'b1;
    set_generator(1'b1, 6, 60, 8'h61);
    wait_occupancy(6, 150);
    set_generator(1'b0, 6, 60, 8'h61);
    wait_for("generator", 20000);
    held = occupancy[6];
    if (owed_model[6] != held)
      error("bench", $sformatf("%0d generator words held on vc 6, the model owes %0d", held, owed_model[6]));
    directed_vc    = 6;
    directed_words = '{30, 20, 0, 0};
    directed_count = 2;
    wait_for("crossbar", 20000);
    return_words(6, held - 5, 0, 0, "absorbed");
    return_words(6, 25, 1, 20, "split");
    return_words(6, 30, 1, 30, "split");
    room_hold[6] = 1'b0;
    expect_room_exact();

    phase("room filter: crossbar words ahead of generator words");
    room_hold[6]   = 1'b1;
    directed_vc    = 6;
    directed_words = '{24, 0, 0, 0};
    directed_count = 1;
    wait_for("crossbar", 20000);
    set_generator(1'b1, 6, 60, 8'h62);
    wait_occupancy(6, 24 + 64);
    set_generator(1'b0, 6, 60, 8'h62);
    wait_for("generator", 20000);
    held = occupancy[6] - 24;
    return_words(6, 24, 0, 0, "absorbed");
    return_words(6, held, 1, 24, "split");
    room_hold[6] = 1'b0;
    expect_room_exact();

    phase("room filter: a return equal to the generator words outstanding");
    room_hold[6] = 1'b1;
    set_generator(1'b1, 6, 60, 8'h63);
    wait_occupancy(6, 80);
    set_generator(1'b0, 6, 60, 8'h63);
    wait_for("generator", 20000);
    held           = occupancy[6];
    directed_vc    = 6;
    directed_words = '{40, 0, 0, 0};
    directed_count = 1;
    wait_for("crossbar", 20000);
    return_words(6, held, 0, 0, "exact");
    return_words(6, 1, 1, 1, "exact");
    return_words(6, 39, 1, 39, "exact");
    room_hold[6] = 1'b0;
    expect_room_exact();

    phase("room filter: the crossbar fills the buffer from its own count");
    fill_vc = 6;
    waited  = 0;
    while ((xroom[6] != 0 || crossbar_active) && waited < 5000) begin
      step(1);
      waited++;
    end
    fill_vc = -1;
    step(20);
    if (occupancy[6] != BUFFER_WORDS)
      error("fill", $sformatf("crossbar stopped with vc 6 at %0d words and %0d words of room", occupancy[6],
                              xroom[6]));
    drain_enable[6] = 1'b1;
    expect_room_exact();

    phase("busy bit: turned off in mid-packet");
    crossbar_percent = 30;
    set_generator(1'b1, 6, 2044, 8'h64);
    wait_mid_packet(6, 100);
    set_generator(1'b0, 6, 2044, 8'h64);
    step(2);
    if (generator_busy !== 1'b1)
      error("busy", "cleared before the last word of the packet in progress");
    wait_for("generator", 20000);
    crossbar_percent = 0;
    wait_for("crossbar", 20000);
    expect_room_exact();
    if (generator_busy !== 1'b0)
      error("busy", "still set with the room of every generator word returned");

    phase("busy bit: generator words held in the buffer");
    drain_enable[6] = 1'b0;
    room_hold[6]    = 1'b1;
    set_generator(1'b1, 6, 60, 8'h65);
    wait_occupancy(6, 40);
    set_generator(1'b0, 6, 60, 8'h65);
    wait_for("generator", 20000);
    held = occupancy[6];
    step(200);
    if (generator_busy !== 1'b1)
      error("busy held", $sformatf("cleared with %0d generator words held on vc 6", held));
    set_generator(1'b0, 3, 60, 8'h65);
    step(20);
    if (generator_busy !== 1'b1)
      error("busy held", "cleared when the generator moved off the vc that holds its words");
    return_words(6, held - 1, 0, 0, "absorbed");
    if (generator_busy !== 1'b1)
      error("busy held", "cleared with one generator word held on vc 6");
    return_words(6, 1, 0, 0, "absorbed");
    if (generator_busy !== 1'b0 || busy_fall_cycle != return_cycle[6] + 2)
      error("busy lag", $sformatf("busy %b, cleared at cycle %0d for the last return at cycle %0d, expected %0d",
                                  generator_busy, busy_fall_cycle, return_cycle[6], return_cycle[6] + 2));
    room_hold[6]    = 1'b0;
    drain_enable[6] = 1'b1;
    expect_room_exact();

    phase("busy bit: room returned while the packet goes out");
    // crossbar packets on two other VCs leave the generator a few free
    // cycles, so its words come back faster than it writes them
    open_before        = open_paid_cycles;
    crossbar_mask      = 8'h03;
    crossbar_percent   = 100;
    crossbar_min_words = 20;
    crossbar_max_words = 40;
    drain_percent      = 100;
    room_hold[7]       = fault == "held_returns";
    set_generator(1'b1, 7, 2044, 8'h67);
    wait_mid_packet(7, 60);
    set_generator(1'b0, 7, 2044, 8'h67);
    wait_for("generator", 20000);
    if (open_paid_cycles == open_before)
      error("coverage", "no cycle with a generator packet open and every word of it paid off");
    room_hold[7]       = 1'b0;
    crossbar_percent   = 0;
    crossbar_min_words = 2;
    crossbar_max_words = 64;
    drain_percent      = fault == "no_drain" ? 0 : 90;
    wait_for("crossbar", 20000);
    expect_room_exact();
    if (generator_busy !== 1'b0)
      error("busy", "still set with the room of every generator word returned");

    phase("checker: clean stream with noise");
    crossbar_mask    = 8'hFF;
    crossbar_percent = 30;
    phase_errors = error_total;
    stream_tag[3] = 250;
    stream_at[3]  = 3000;
    checker_setting(1'b1, 3);
    send(3, 2, 0);
    lengths = '{4, 1, 3, 5, 6, 7, 8, 9, 64, 65, 2044, 2043, 100, 12, 2};
    for (int i = 0; i < 15; i++) begin
      send_noise(below(3));
      send(3, lengths[i], 0);
    end
    for (int i = 0; i < 25; i++) begin
      send_noise(below(3));
      send(3, 1 + below(2044), 0);
    end
    wait_for("xin", 100000);
    if (error_total != phase_errors)
      error("errors", "error strobes on a clean stream");

    phase("checker: corrupted words");
    phase_errors = error_total;
    send(3, 200, 1, 11, 5);
    send_noise(2);
    send(3, 200, 2, 4, 17, 41);
    send(3, 202, 0, 51, 20);
    send(3, 203, 1, 51, 16);
    send(3, 100, 0, 0, 3);
    send(3, 2044, 1, 511, 31);
    send(3, 4, 1, 1, 0);
    send(3, 40, 0);
    wait_for("xin", 100000);
    if (error_total - phase_errors != 6)
      error("errors", $sformatf("%0d error strobes for six corrupted words", error_total - phase_errors));

    phase("checker: gaps");
    phase_errors = error_total;
    skip_stream(3, 80);
    send(3, 80, 1);
    send(3, 80, 0);
    for (int i = 0; i < 5; i++)
      skip_stream(3, 30 + i);
    send(3, 90, 1);
    begin
      int tag_before;
      int at_before;
      tag_before = stream_tag[3];
      at_before  = stream_at[3];
      send(3, 70, 0);
      stream_tag[3] = tag_before;
      stream_at[3]  = at_before;
      send(3, 70, 1);
    end
    send(3, 70, 0);
    skip_stream(3, 16);
    send(3, 3, 1);
    send(3, 40, 0);
    send(3, 40, 1, 3, 7);
    send(3, 40, 0);
    wait_for("xin", 100000);
    if (error_total - phase_errors != 5)
      error("errors", $sformatf("%0d error strobes for three gaps, a duplicate and a corrupted word",
                                error_total - phase_errors));

    phase("checker: off and on");
    phase_packets = counted_total;
    checker_setting(1'b0, 3);
    for (int i = 0; i < 5; i++)
      send(3, 50, 0, 2, i);
    wait_for("xin", 100000);
    if (counted_total != phase_packets)
      error("packets", "packets counted while the checker is off");
    checker_setting(1'b1, 3);
    for (int i = 0; i < 3; i++)
      skip_stream(3, 10);
    for (int i = 0; i < 10; i++)
      send(3, 1 + below(600), 0);
    wait_for("xin", 100000);

    phase("checker: vc change while on");
    phase_packets = counted_total;
    stream_tag[6] = 17;
    stream_at[6]  = 20000;
    checker_setting(1'b1, 6);
    for (int i = 0; i < 10; i++) begin
      send(6, 1 + below(600), 0);
      send(3, 1 + below(100), 0);
    end
    wait_for("xin", 100000);
    if (counted_total - phase_packets != 10)
      error("packets", $sformatf("%0d packets counted on vc 6, expected 10", counted_total - phase_packets));

    phase("checker: back-to-back streams");
    phase_errors = error_total;
    xin_percent = 100;
    for (int i = 0; i < 30; i++) begin
      send_noise(1);
      if (i == 9 || i == 20)
        send(6, 9 + 8*below(60), 1, 1, i);
      else
        send(6, 1 + below(300), 0);
    end
    wait_for("xin", 100000);
    if (error_total - phase_errors != 2)
      error("errors", $sformatf("%0d error strobes for two corrupted words", error_total - phase_errors));

    phase("checker: turned off and moved in mid-packet");
    phase_packets = counted_total;
    phase_errors  = error_total;
    first         = packets_pushed;
    send(6, 1200, 1, 250, 9);
    wait_xin_word(first, 60);
    set_checker(1'b0, 6);
    wait_for("xin", 100000);
    if (counted_total - phase_packets != 1 || error_total - phase_errors != 1)
      error("packets", $sformatf("%0d packets and %0d error strobes for a packet granted before the turn-off",
                                 counted_total - phase_packets, error_total - phase_errors));
    phase_packets = counted_total;
    phase_errors  = error_total;
    checker_setting(1'b1, 6);
    send(6, 40, 0);
    first = packets_pushed;
    send(6, 600, 1, 100, 3);
    send(6, 50, 0);
    send(3, 100, 0);
    send(3, 30, 0);
    wait_xin_word(first, 30);
    set_checker(1'b1, 3);
    wait_for("xin", 100000);
    if (counted_total - phase_packets != 4 || error_total - phase_errors != 1)
      error("packets", $sformatf("%0d packets and %0d error strobes around a move in mid-packet, expected 4 and 1",
                                 counted_total - phase_packets, error_total - phase_errors));

    phase("end");
    wait_for("xin", 100000);
    if (packets_done != packets_pushed)
      error("packets", $sformatf("%0d packets streamed of %0d", packets_done, packets_pushed));
    crossbar_percent = 0;
    wait_for("crossbar", 20000);
    expect_room_exact();
    $display("%0d cycles, %0d generated packets (%0d words), %0d crossbar words, %0d looped back, %0d checked, %0d error strobes",
             cycle, generated_packets, generated_words, crossbar_words, loop_packets, counted_total, error_total);
    $display("busy for %0d cycles in %0d spans, %0d of them with words owed alone, %0d with a packet open alone",
             busy_cycles, busy_rises, owing_only_cycles, open_paid_cycles);
    if (errors == 0)
      $display("selftest_smoke: PASS");
    else begin
      $display("selftest_smoke: FAIL, %0d errors", errors);
      $fatal(1, "selftest_smoke failed");
    end
    $finish;
  end

endmodule
