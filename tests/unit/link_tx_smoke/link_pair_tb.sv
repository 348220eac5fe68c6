module link_pair_tb;
  import router_pkg::*;

  localparam int DELAY       = 24;
  localparam int RUN_CYCLES  = 36000;
  localparam int DRAIN_LIMIT = 40000;
  localparam int CORRUPT_AT  = 3000;
  localparam int LOSE_AT     = 6000;
  localparam int SWITCH_AT   = 9000;
  localparam int REPORT_AT   = 10500;
  localparam int RESET_AT    = 15000;
  localparam int RESET_CYCLES = 40;
  localparam int HOLD_LIMIT   = 300;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  string fault;
  int    errors = 0;
  int    cycle = 0;

  task automatic fail(input string check, input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %s cycle %0d: %s", check, cycle, text);
  endtask

  // two ends
  logic        rst [2];
  logic        up [2];
  logic        tx_valid [2];
  logic        tx_ready [2];
  logic [31:0] tx_data [2];
  logic        tx_control [2];
  logic        rx_valid [2];
  logic [31:0] rx_data [2];
  logic        rx_control [2];
  logic        rx_error [2];
  logic        rx_switch [2];
  logic        tx_reported [2];
  logic [7:0]  head_valid [2];
  logic [255:0] head_header [2];
  logic        xin_grant [2];
  logic [2:0]  xin_grant_vc [2];
  logic        xin_valid [2];
  logic [31:0] xin_data [2];
  logic        xin_last [2];
  logic        xout_valid [2];
  logic [2:0]  xout_vc [2];
  logic [31:0] xout_data [2];
  logic        xout_last [2];
  logic        room_valid [2];
  logic [2:0]  room_vc [2];
  logic [9:0]  room_count [2];
  logic [11:0] events [2];

  for (genvar e = 0; e < 2; e++) begin : ends
    link_layer #(.FIRST_SESSION(2'(2 * e))) dut (
      .clk               (clk),
      .rst               (rst[e]),
      .rst_count         (rst[e]),
      .disconnect        (1'b0),
      .up                (up[e]),
      .ml_tx_valid       (tx_valid[e]),
      .ml_tx_ready       (tx_ready[e]),
      .ml_tx_data        (tx_data[e]),
      .ml_tx_control     (tx_control[e]),
      .ml_rx_valid       (rx_valid[e]),
      .ml_rx_data        (rx_data[e]),
      .ml_rx_control     (rx_control[e]),
      .ml_rx_error       (rx_error[e]),
      .ml_rx_switch      (rx_switch[e]),
      .ml_tx_reported    (tx_reported[e]),
      .head_valid        (head_valid[e]),
      .head_header       (head_header[e]),
      .xin_grant         (xin_grant[e]),
      .xin_grant_vc      (xin_grant_vc[e]),
      .xin_valid         (xin_valid[e]),
      .xin_data          (xin_data[e]),
      .xin_last          (xin_last[e]),
      .xout_valid        (xout_valid[e]),
      .xout_vc           (xout_vc[e]),
      .xout_data         (xout_data[e]),
      .xout_last         (xout_last[e]),
      .room_valid        (room_valid[e]),
      .room_vc           (room_vc[e]),
      .room_count        (room_count[e]),
      .retry_timeout     (16'd2400),
      .vc_priority       (16'h0000),
      .vc_reserved       (64'd0),
      .ev_frame_sent     (events[e][0]),
      .ev_frame_resent   (events[e][1]),
      .ev_nack_sent      (events[e][2]),
      .ev_nack_received  (events[e][3]),
      .ev_crc_error      (events[e][4]),
      .ev_sequence_error (events[e][5]),
      .ev_retry_timeout  (events[e][6]),
      .ev_parity_error   (events[e][7]),
      .ev_packet_in      (events[e][8]),
      .ev_packet_out     (events[e][9]),
      .ev_link_reset     (events[e][10]),
      .ev_malformed      (events[e][11]),
      .bc_enable         (1'b0),
      .bc_out_valid      (1'b0),
      .bc_out_channel    (8'd0),
      .bc_out_data       (64'd0),
      .bc_room_valid     (),
      .bc_room_count     (),
      .bc_in_valid       (),
      .bc_in_channel     (),
      .bc_in_data        (),
      .bc_in_take        (1'b0),
      .bc_last_channel   (),
      .bc_last_data      (),
      .ev_bc_received    (),
      .ev_bc_sent        (),
      .ev_bc_lost        ()
    );
  end

  localparam int FRAME_SENT = 0, FRAME_RESENT = 1, NACK_SENT = 2, CRC_ERROR = 4, RETRY_TIMEOUT = 6,
                 PARITY_ERROR = 7, LINK_RESET_DONE = 10;
  int count [2][12];

  // packets
  function automatic logic [31:0] payload(input int vc, input int serial, input int k);
    logic [31:0] x;
    x = 32'(serial) * 32'h9E3779B1 ^ 32'(k) * 32'h85EBCA77 ^ 32'(vc) * 32'hC2B2AE3D;
    return x ^ (x >> 15);
  endfunction

  typedef struct {
    int  length;
    int  written;
    int  start;
    bit  must_arrive;
    bit  delivered;
  } packet_t;

  packet_t packets [2][8][$];
  int      last_serial [2][8];
  int      words_written [2][8];
  int      at_risk_before = -1;

  // crossbar output model: whole packets, one word per cycle, within the room held per VC
  int          room [2][8];
  bit          busy [2];
  int          source_vc [2];
  int          source_serial [2];
  int          source_word [2];
  int          source_words [2];
  int          source_rr [2];
  bit          sources_on = 1'b1;
  logic [31:0] source_header [2];
  int          reset_released = -1;
  bit          long_packet [2];

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 5)
      return $urandom_range(1, 80);
    if (pick < 8)
      return $urandom_range(81, 600);
    return $urandom_range(601, 2044);
  endfunction

  task automatic source_step(input int e);
    xout_valid[e] = 1'b0;
    xout_last[e]  = 1'b0;
    xout_vc[e]    = '0;
    xout_data[e]  = '0;
    if (rst[e])
      return;
    if (!busy[e]) begin
      int length;
      int vc;
      bit long_one;
      if (!sources_on)
        return;
      if (e == 1 && ((fault == "first_cycle" && cycle == reset_released) ||
                     (fault == "down_idle" && reset_released >= 0 && cycle > reset_released && at_risk_before < 0)))
        return;
      vc     = (source_rr[e] + 1) % 8;
      length = random_length();
      // short packets while end 1 is down, so that many are written before it is up
      if (e == 1 && reset_released >= 0 && at_risk_before < 0 && length > 80)
        length = 1 + (length - 1) % 80;
      // the other VCs go on while the long packet waits for an empty VC 7
      long_one = long_packet[e] && room[e][7] == 512;
      if (long_one) begin
        vc     = 7;
        length = 2044;
      end else if (long_packet[e] && vc == 7)
        vc = 0;
      if (room[e][vc] < 1 + (length + 3) / 4)
        return;
      source_rr[e]     = vc;
      source_vc[e]     = vc;
      source_serial[e] = packets[e][vc].size();
      source_word[e]   = 0;
      source_words[e]  = 1 + (length + 3) / 4;
      source_header[e] = {8'(source_serial[e]), 16'(length), 8'(source_serial[e] >> 8)};
      room[e][vc]     -= source_words[e];
      packets[e][vc].push_back('{length, cycle, words_written[e][vc],
                                 (e == 1 && reset_released >= 0) || (e == 0 && clears != 0), 1'b0});
      busy[e]          = 1'b1;
      long_packet[e]   = long_packet[e] && !long_one;
    end
    xout_valid[e] = 1'b1;
    xout_vc[e]    = 3'(source_vc[e]);
    if (source_word[e] == 0)
      xout_data[e] = source_header[e];
    else begin
      int length;
      length = packets[e][source_vc[e]][source_serial[e]].length;
      xout_data[e] = payload(source_vc[e], source_serial[e], source_word[e]);
      if (source_word[e] == source_words[e] - 1 && length % 4 != 0)
        xout_data[e] &= (32'd1 << (8 * (length % 4))) - 32'd1;
    end
    source_word[e]++;
    words_written[e][source_vc[e]]++;
    if (source_word[e] == source_words[e]) begin
      xout_last[e] = 1'b1;
      busy[e]      = 1'b0;
    end
  endtask

  // crossbar input model: grants head packets and checks them against the source
  bit          sink_active [2];
  int          sink_vc [2];
  int          sink_rr [2];
  logic [31:0] sink_words [2][$];
  bit          broken = 1'b0;

  function automatic bit at_risk(input int e, input int vc, input int serial);
    return packets[e][vc][serial].written < at_risk_before && !packets[e][vc][serial].must_arrive;
  endfunction

  task automatic deliver(input int e, input int vc);
    int source;
    int serial;
    int length;
    logic [31:0] words [$];
    source = 1 - e;
    words  = sink_words[e];
    if (fault == "payload" && !broken && cycle > 5000 && words.size() > 3) begin
      words[2] ^= 32'h0000_0100;
      broken = 1'b1;
    end
    if (fault == "lost" && !broken && cycle > 5000) begin
      broken = 1'b1;
      return;
    end
    length = words[0][23:8];
    serial = {words[0][7:0], words[0][31:24]};
    if (fault == "duplicate" && !broken && cycle > 5000 && last_serial[source][vc] >= 0) begin
      serial = last_serial[source][vc];
      broken = 1'b1;
    end
    if (serial >= packets[source][vc].size() || serial <= last_serial[source][vc] ||
        packets[source][vc][serial].delivered) begin
      fail("order", $sformatf("end %0d VC %0d: packet %0d (header %h) after packet %0d", e, vc, serial,
                              words[0], last_serial[source][vc]));
      return;
    end
    if (fault == "kept" && !broken && source == 0 && packets[0][vc][serial].must_arrive &&
        packets[0][vc][serial].written < at_risk_before) begin
      broken = 1'b1;
      return;
    end
    if (fault == "written_down" && !broken && source == 1 && reset_released >= 0 &&
        packets[1][vc][serial].written > reset_released && packets[1][vc][serial].written < at_risk_before) begin
      broken = 1'b1;
      return;
    end
    for (int s = last_serial[source][vc] + 1; s < serial; s++)
      if (!at_risk(source, vc, s))
        fail("lost", $sformatf("end %0d VC %0d: packet %0d skipped, written at %0d", e, vc, s,
                               packets[source][vc][s].written));
    packets[source][vc][serial].delivered = 1'b1;
    last_serial[source][vc] = serial;
    if (length != packets[source][vc][serial].length || words.size() != 1 + (length + 3) / 4) begin
      fail("payload", $sformatf("end %0d VC %0d packet %0d: %0d words, length %0d", e, vc, serial,
                                words.size(), length));
      return;
    end
    for (int k = 1; k < words.size(); k++) begin
      logic [31:0] want;
      want = payload(vc, serial, k);
      if (k == words.size() - 1 && length % 4 != 0)
        want &= (32'd1 << (8 * (length % 4))) - 32'd1;
      if (words[k] != want) begin
        fail("payload", $sformatf("end %0d VC %0d packet %0d word %0d: %h, sent %h", e, vc, serial, k,
                                  words[k], want));
        break;
      end
    end
  endtask

  task automatic sink_step(input int e);
    xin_grant[e]    = 1'b0;
    xin_grant_vc[e] = '0;
    if (rst[e]) begin
      sink_active[e] = 1'b0;
      return;
    end
    if (xin_valid[e]) begin
      if (!sink_active[e])
        fail("payload", $sformatf("end %0d: xin_valid without a grant", e));
      else begin
        sink_words[e].push_back(xin_data[e]);
        if (xin_last[e]) begin
          deliver(e, sink_vc[e]);
          sink_active[e] = 1'b0;
        end
      end
      return;
    end
    if (sink_active[e] || head_valid[e] == '0 || $urandom_range(0, 9) == 0)
      return;
    for (int i = 1; i <= 8; i++)
      if (head_valid[e][(sink_rr[e] + i) % 8]) begin
        sink_vc[e] = (sink_rr[e] + i) % 8;
        break;
      end
    sink_rr[e]      = sink_vc[e];
    xin_grant[e]    = 1'b1;
    xin_grant_vc[e] = 3'(sink_vc[e]);
    sink_active[e]  = 1'b1;
    sink_words[e]   = {};
  endtask

  // channel, with stalls and one-shot faults
  typedef struct {
    logic [31:0] data;
    bit          control;
    bit          error;
    bit          lane_switch;
    int          due;
  } line_t;

  line_t line [2][$];
  int    stall_left [2];
  int    lose_after [2];
  bit    corrupt_next [2];
  bit    lose_next [2];
  bit    lose_answer [2];

  task automatic channel_send(input int e, input logic [31:0] data, input bit control);
    line_t word;
    word = '{data, control, 1'b0, 1'b0, cycle + DELAY};
    if (lose_next[e]) begin
      lose_next[e] = 1'b0;
      return;
    end
    if (lose_answer[e] && control && data[7:0] == K_LINK_RESET && data[9]) begin
      lose_answer[e] = 1'b0;
      return;
    end
    if (lose_after[e] > 0) begin
      lose_after[e]--;
      if (lose_after[e] == 0)
        line[e].push_back('{32'd0, 1'b0, 1'b0, 1'b1, cycle + DELAY});
      return;
    end
    if (corrupt_next[e] && !control) begin
      corrupt_next[e] = 1'b0;
      word.data[15:8] = K_ERR;
      word.error      = 1'b1;
    end
    line[e].push_back(word);
  endtask

  task automatic channel_ready(input int e);
    if (stall_left[e] > 0) begin
      stall_left[e]--;
      tx_ready[e] = 1'b0;
    end else if ($urandom_range(0, 199) == 0) begin
      stall_left[e] = $urandom_range(1, 24);
      tx_ready[e]   = 1'b0;
    end else
      tx_ready[e] = $urandom_range(0, 9) != 0;
  endtask

  task automatic channel_deliver(input int e);
    int far;
    far = 1 - e;
    rx_valid[far]   = 1'b0;
    rx_switch[far]  = 1'b0;
    rx_data[far]    = '0;
    rx_control[far] = 1'b0;
    rx_error[far]   = 1'b0;
    if (e == 1 && hold_request && request_due())
      return;
    if (line[e].size() != 0 && line[e][0].due <= cycle) begin
      line_t word;
      word = line[e].pop_front();
      rx_valid[far]   = !word.lane_switch;
      rx_switch[far]  = word.lane_switch;
      rx_data[far]    = word.data;
      rx_control[far] = word.control;
      rx_error[far]   = word.error;
      if (!word.lane_switch)
        session_deliver(far, word.data, word.control);
      else if (far == 1 && report_armed)
        report_due = cycle + DELAY;
    end
  endtask

  // Partner's first report of end 0's new epoch, after end 1 lost the first
  // ALIGN of end 0's change round: end 0 switched and sent its NACK while end
  // 1 still discarded every word, and end 1 switches only later. At the
  // report end 0 must send NACK(E) within a few cycles, with one outstanding.
  bit         report_armed = 1'b0;
  int         report_due = -1;
  int         report_cycle = -1;
  logic [7:0] report_expected;
  int         report_nacks = 0;
  int         report_delay;
  logic [7:0] report_number;

  task automatic report_step();
    tx_reported[0] = 1'b0;
    tx_reported[1] = 1'b0;
    if (cycle != report_due)
      return;
    if (!ends[0].dut.receive.nack_outstanding)
      fail("scenario", "no NACK outstanding at end 0 when the partner reports its epoch");
    tx_reported[0]  = fault != "report";
    report_cycle    = cycle;
    report_expected = ends[0].dut.receive.expected;
    report_armed    = 1'b0;
  endtask

  task automatic report_watch(input logic [31:0] data, input bit control);
    if (report_cycle < 0 || !control || data[7:0] != K_ACK || (data[23:16] & 8'hFD) != NACK_MARK)
      return;
    if (report_nacks == 0 && (data[15:8] != report_expected && data[15:8] != ends[0].dut.receive.expected))
      fail("report", $sformatf("NACK of %0d after the report, E was %0d", data[15:8], report_expected));
    if (report_nacks == 0) begin
      report_delay  = cycle - report_cycle;
      report_number = data[15:8];
    end
    report_nacks++;
  endtask

  // Session clear of end 0 while a new frame has a packet header among the
  // words it has yet to issue. The first request of end 1 after its reset is
  // held on the line until end 0's transmitter is in such a frame, and end 0
  // then stalls until the clear reaches its transmitter, because the arrival
  // otherwise falls wherever the frame timing puts it. The hold ends before
  // the repeated request is due, so that the two clears stay apart. Every
  // packet of end 0 with no word read at the clear must arrive, once.
  bit hold_request = 1'b0;
  int hold_since;
  bit hold_transmit = 1'b0;
  int clears = 0;

  function automatic bit request_due();
    return line[1].size() != 0 && line[1][0].due <= cycle && line[1][0].control &&
           line[1][0].data[7:0] == K_LINK_RESET && !line[1][0].data[9];
  endfunction

  function automatic int words_read(input int vc);
    return words_written[0][vc] -
           int'(10'(ends[0].dut.transmit.write_pointer[vc] - ends[0].dut.transmit.read_pointer[vc]));
  endfunction

  function automatic bit packet_starts(input int vc, input int low, input int high);
    for (int s = packets[0][vc].size() - 1; s >= 0 && packets[0][vc][s].start >= low; s--)
      if (packets[0][vc][s].start < high)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic clear_step();
    int vc;
    int read;
    int left;
    bit frame_ready;
    vc          = ends[0].dut.transmit.frame_vc;
    read        = words_read(vc);
    left        = ends[0].dut.transmit.frame_left;
    frame_ready = ends[0].dut.transmit.frame_active && !ends[0].dut.transmit.frame_resend &&
                  !ends[0].dut.transmit.abort && packet_starts(vc, read, read + left) && fault != "clear";
    if (hold_request && request_due()) begin
      if (frame_ready) begin
        hold_request = 1'b0;
        hold_transmit = 1'b1;
      end else if (cycle - hold_since >= HOLD_LIMIT) begin
        fail("scenario", $sformatf("end 0 had no new frame with a packet header unissued within %0d cycles",
                                   HOLD_LIMIT));
        hold_request = 1'b0;
      end
    end
    if (cycle <= RESET_AT || !ends[0].dut.transmit.clearing)
      return;
    clears++;
    if (clears == 2 && ends[0].dut.transmit.skip[7] == '0)
      fail("scenario", "the repeated clear of end 0 found the discard of VC 7 finished");
    if (clears != 1)
      return;
    hold_transmit = 1'b0;
    if (!frame_ready)
      fail("scenario", "end 0 cleared without a new frame whose unissued words hold a packet header");
    else
      $display("clear at cycle %0d: new frame on VC %0d, %0d words issued, %0d left", cycle, vc,
               ends[0].dut.transmit.frame_issued, left);
    for (int v = 0; v < 8; v++) begin
      read = words_read(v);
      for (int s = 0; s < packets[0][v].size(); s++)
        if (packets[0][v][s].start >= read)
          packets[0][v][s].must_arrive = 1'b1;
    end
  endtask

  // Session numbers. The ends start from 0 and 2 and take the next number at
  // every reset, and may finish its handshake only after a step-1 answer of
  // its own number has reached it.
  logic [1:0] session [2] = '{2'd0, 2'd2};
  bit         answered [2] = '{1'b0, 1'b0};

  task automatic session_reset(input int e);
    session[e]  = session[e] + 2'd1;
    answered[e] = 1'b0;
  endtask

  task automatic session_deliver(input int e, input logic [31:0] data, input bit control);
    if (control && data[7:0] == K_LINK_RESET && data[9] && data[8] && data[11:10] == session[e] &&
        !(fault == "stale" && e == 1 && cycle > RESET_AT))
      answered[e] = 1'b1;
  endtask

  // what each transmitter sends: framing, CRC-16 and CRC-8 of every word it emits
  bit          in_frame [2];
  int          frame_words [2];
  logic [15:0] frame_crc [2];

  task automatic monitor(input int e, input logic [31:0] data, input bit control);
    logic [7:0] code;
    code = data[7:0];
    if (!up[e] && !(control && code == K_LINK_RESET)) begin
      fail("session", $sformatf("end %0d sent %h while not up", e, data));
      return;
    end
    if (fault == "session" && e == 0 && cycle >= 20000 && cycle < 20200 && !(control && code == K_LINK_RESET))
      fail("session", $sformatf("end %0d sent %h while not up", e, data));
    if (!control) begin
      if (!in_frame[e])
        fail("framing", $sformatf("end %0d data word %h outside a frame", e, data));
      frame_words[e]++;
      frame_crc[e] = crc16_word(frame_crc[e], data);
      if (frame_words[e] > 64)
        fail("framing", $sformatf("end %0d frame of more than 64 data words", e));
      return;
    end
    if (fault == "code" && e == 1 && cycle > 5000 && !broken) begin
      data[31] ^= 1'b1;
      broken = 1'b1;
    end
    if (!control_crc_ok(data))
      fail("code", $sformatf("end %0d control word %h fails its CRC-8", e, data));
    case (code)
      K_SDF: begin
        if (in_frame[e])
          fail("framing", $sformatf("end %0d SDF inside a frame", e));
        in_frame[e]    = !(fault == "framing" && e == 0 && cycle > 5000 && !broken);
        broken         = broken || (fault == "framing" && e == 0 && cycle > 5000);
        frame_words[e] = 0;
        frame_crc[e]   = crc16_word((fault == "crc" && e == 1 && cycle > 5000) ? 16'h0000 : CRC16_INIT, data);
      end
      K_EDF: begin
        if (!in_frame[e])
          fail("framing", $sformatf("end %0d EDF outside a frame", e));
        else if ({data[15:8], data[23:16]} != frame_crc[e])
          fail("crc", $sformatf("end %0d EDF carries %h, its SDF and data words give %h", e,
                                {data[15:8], data[23:16]}, frame_crc[e]));
        in_frame[e] = 1'b0;
      end
      K_EDF_ABORT: begin
        if (!in_frame[e])
          fail("framing", $sformatf("end %0d EDF_ABORT outside a frame", e));
        in_frame[e] = 1'b0;
      end
      K_LINK_RESET:
        if (!data[9] && data[11:10] != session[e])
          fail("session", $sformatf("end %0d request carries session %0d, expected %0d", e, data[11:10],
                                    session[e]));
      K_ACK, K_FCT: ;
      default: fail("code", $sformatf("end %0d sent control word %h", e, data));
    endcase
  endtask

  // room returned by each end's TX VC buffers
  task automatic room_step(input int e);
    if (room_valid[e] && !rst[e]) begin
      room[e][room_vc[e]] += room_count[e];
      if (room[e][room_vc[e]] > 512)
        fail("room", $sformatf("end %0d VC %0d room %0d, above 512", e, room_vc[e], room[e][room_vc[e]]));
    end
  endtask

  // one cycle: outputs are sampled and inputs set between the clock edges
  task automatic step();
    @(negedge clk);
    clear_step();
    for (int e = 0; e < 2; e++) begin
      if (tx_valid[e] && tx_ready[e]) begin
        if (e == 0 && cycle - report_cycle <= 40)
          report_watch(tx_data[e], tx_control[e]);
        monitor(e, tx_data[e], tx_control[e]);
        channel_send(e, tx_data[e], tx_control[e]);
      end
      if (!up[e])
        in_frame[e] = 1'b0;
      for (int k = 0; k < 12; k++)
        if (events[e][k])
          count[e][k]++;
      if (events[e][LINK_RESET_DONE] && !answered[e])
        fail("session", $sformatf("end %0d finished its handshake without an answer of session %0d", e,
                                  session[e]));
      room_step(e);
      sink_step(e);
      source_step(e);
      channel_ready(e);
    end
    if (hold_transmit)
      tx_ready[0] = 1'b0;
    for (int e = 0; e < 2; e++)
      channel_deliver(e);
    report_step();
    cycle++;
  endtask

  task automatic reset_end(input int e, input int cycles);
    rst[e] = 1'b1;
    busy[e] = 1'b0;
    // withdraw the offers of the last cycle, which the next edge would find in reset
    xout_valid[e] = 1'b0;
    xout_last[e]  = 1'b0;
    xin_grant[e]  = 1'b0;
    for (int v = 0; v < 8; v++) begin
      room[e][v] = 512;
      words_written[e][v] = 0;
    end
    repeat (cycles) step();
    rst[e] = 1'b0;
    session_reset(e);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int e = 0; e < 2; e++) begin
      rst[e] = 1'b1;
      tx_ready[e] = 1'b0;
      rx_valid[e] = 1'b0;
      rx_switch[e] = 1'b0;
      tx_reported[e] = 1'b0;
      rx_data[e] = '0;
      rx_control[e] = 1'b0;
      rx_error[e] = 1'b0;
      xin_grant[e] = 1'b0;
      xin_grant_vc[e] = '0;
      xout_valid[e] = 1'b0;
      xout_vc[e] = '0;
      xout_data[e] = '0;
      xout_last[e] = 1'b0;
      for (int v = 0; v < 8; v++) begin
        room[e][v] = (fault == "room" && e == 0 && v == 3) ? 513 : 512;
        last_serial[e][v] = -1;
        words_written[e][v] = 0;
      end
      for (int k = 0; k < 12; k++)
        count[e][k] = 0;
    end
    repeat (4) @(negedge clk);
    rst[0] = 1'b0;
    rst[1] = 1'b0;
    session_reset(0);
    session_reset(1);

    while (cycle < RUN_CYCLES) begin
      if (cycle == CORRUPT_AT && fault != "scenario")
        corrupt_next[0] = 1'b1;
      if (cycle == LOSE_AT)
        lose_next[1] = 1'b1;
      // a packet of 512 words is still being read at the reset, so the
      // second clear of the other end finds its discard running
      if (cycle == RESET_AT - 3000)
        long_packet[0] = 1'b1;
      if (cycle == SWITCH_AT) begin
        line[0] = {};
        lose_after[0] = 5;
      end
      if (cycle == REPORT_AT) begin
        line[1].push_back('{32'd0, 1'b0, 1'b0, 1'b1, cycle});
        line[0] = {};
        lose_after[0] = 40;
        report_armed = 1'b1;
      end
      if (cycle == RESET_AT) begin
        for (int i = 0; i < 8000 && ends[0].dut.transmit.remaining[7] < 9'd310; i++)
          step();
        if (ends[0].dut.transmit.remaining[7] < 9'd310)
          fail("scenario", "the packet of 512 words on VC 7 was never being read at the reset");
        // Of end 1, only packets written before its reset may be lost, and of
        // end 0 only those with a word read before its clear. End 1 writes from
        // the first cycle after its reset, while its handshake runs. The first
        // answer to end 1 is lost, so that its repeated request clears end 0
        // twice.
        // Both answers of the last handshake are still on the line when the
        // reset ends, and must be ignored for their old session number.
        lose_answer[0] = 1'b1;
        hold_request   = 1'b1;
        hold_since     = cycle;
        reset_end(1, RESET_CYCLES);
        reset_released = cycle;
        line[0].push_front('{link_reset_word(1'b1, 1'b1, session[1] - 2'd1).data, 1'b1, 1'b0, 1'b0, cycle + 3});
        line[0].push_front('{link_reset_word(1'b0, 1'b1, session[1] - 2'd1).data, 1'b1, 1'b0, 1'b0, cycle + 2});
        for (int i = 0; i < 4000 && !(up[0] && up[1]); i++)
          step();
        if (!(up[0] && up[1]))
          fail("scenario", "the link is not up again 4,000 cycles after the reset");
        if (clears == 0)
          fail("scenario", "end 0 was not cleared after the reset of end 1");
        at_risk_before = cycle;
      end
      step();
    end

    // drain
    sources_on = 1'b0;
    for (int i = 0; i < DRAIN_LIMIT; i++) begin
      bit done;
      done = !busy[0] && !busy[1] && !sink_active[0] && !sink_active[1];
      for (int e = 0; e < 2; e++)
        for (int v = 0; v < 8; v++)
          for (int s = 0; s < packets[e][v].size(); s++)
            if (!packets[e][v][s].delivered && !at_risk(e, v, s))
              done = 1'b0;
      if (done)
        break;
      step();
    end
    repeat (2000) step();

    // every packet written after the reset arrives, and every word of room comes back
    for (int e = 0; e < 2; e++)
      for (int v = 0; v < 8; v++) begin
        for (int s = 0; s < packets[e][v].size(); s++)
          if (!packets[e][v][s].delivered && !at_risk(e, v, s))
            fail("lost", $sformatf("end %0d VC %0d packet %0d written at %0d never delivered", e, v, s,
                                   packets[e][v][s].written));
        if (room[e][v] != 512)
          fail("room", $sformatf("end %0d VC %0d ends with room %0d", e, v, room[e][v]));
      end

    // end 1 wrote on every VC while its link was down
    begin
      int down_packets;
      int down_words;
      int down_vcs;
      bit first_cycle;
      down_packets = 0;
      down_words   = 0;
      down_vcs     = 0;
      first_cycle  = 1'b0;
      for (int v = 0; v < 8; v++) begin
        int earlier;
        earlier = down_packets;
        for (int s = 0; s < packets[1][v].size(); s++)
          if (packets[1][v][s].written >= reset_released && packets[1][v][s].written < at_risk_before) begin
            down_packets++;
            down_words += 1 + (packets[1][v][s].length + 3) / 4;
            first_cycle = first_cycle || packets[1][v][s].written == reset_released;
          end
        down_vcs += int'(down_packets != earlier);
      end
      if (!first_cycle)
        fail("scenario", "end 1 wrote no packet in the first cycle after its reset");
      if (down_vcs != 8)
        fail("scenario", $sformatf("end 1 wrote %0d packets on %0d VCs between its reset and the link coming back",
                                   down_packets, down_vcs));
      $display("reset of end 1: down from %0d to %0d, %0d packets of %0d words written on %0d VCs", reset_released,
               at_risk_before, down_packets, down_words, down_vcs);
    end

    // each fault had its effect
    if (count[1][CRC_ERROR] == 0)
      fail("scenario", "the corrupted word counted no CRC error at end 1");
    if (count[0][FRAME_RESENT] == 0 || count[1][FRAME_RESENT] == 0)
      fail("scenario", $sformatf("frames resent %0d and %0d, expected some at both ends",
                                 count[0][FRAME_RESENT], count[1][FRAME_RESENT]));
    if (count[1][NACK_SENT] < 2)
      fail("scenario", $sformatf("end 1 sent %0d NACKs for a corrupted word and a map switch",
                                 count[1][NACK_SENT]));
    // the end that stays up keeps its own step, so only the reset end counts a second handshake
    if (count[0][LINK_RESET_DONE] != 1 || count[1][LINK_RESET_DONE] != 2)
      fail("scenario", $sformatf("handshakes %0d and %0d, expected 1 and 2", count[0][LINK_RESET_DONE],
                                 count[1][LINK_RESET_DONE]));
    if (report_cycle < 0)
      fail("scenario", "end 1 never switched after losing end 0's change round");
    else if (report_nacks == 0)
      fail("report", "end 0 sent no NACK within 40 cycles of the partner's report");
    else
      $display("report at cycle %0d: NACK(%0d) sent %0d cycles later, E was %0d", report_cycle,
               report_number, report_delay, report_expected);
    if (count[0][PARITY_ERROR] != 0 || count[1][PARITY_ERROR] != 0)
      fail("scenario", "parity errors counted without an upset");

    for (int e = 0; e < 2; e++) begin
      int total;
      total = 0;
      for (int v = 0; v < 8; v++)
        total += last_serial[1 - e][v] + 1;
      $display("end %0d: %0d packets received, frames sent %0d, resent %0d, NACKs %0d, CRC errors %0d, timeouts %0d",
               e, total, count[e][FRAME_SENT], count[e][FRAME_RESENT], count[e][NACK_SENT],
               count[e][CRC_ERROR], count[e][RETRY_TIMEOUT]);
    end
    if (errors != 0)
      $fatal(1, "link_pair: FAIL, %0d errors", errors);
    $display("link_pair: PASS, %0d cycles", cycle);
    $finish;
  end

endmodule
