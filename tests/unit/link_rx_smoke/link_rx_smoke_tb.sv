`timescale 1ps / 1ps

module link_rx_smoke_tb;
  import router_pkg::*;

  localparam time PERIOD = 13334;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // multi-lane side
  logic        ml_rx_valid   = 1'b0;
  logic [31:0] ml_rx_data    = '0;
  logic        ml_rx_control = 1'b0;
  logic        ml_rx_error   = 1'b0;
  logic        ml_rx_switch  = 1'b0;
  logic        ml_tx_reported = 1'b0;

  // crossbar side
  logic [7:0]   head_valid;
  logic [255:0] head_header;
  logic         xin_grant    = 1'b0;
  logic [2:0]   xin_grant_vc = '0;
  logic         xin_valid;
  logic [31:0]  xin_data;
  logic         xin_last;

  // transmit half
  logic [7:0]  expected_seq;
  logic        ack_due;
  logic        ack_sent = 1'b0;
  logic        nack_request;
  logic        nack_repeat;
  logic        nack_sent = 1'b0;
  logic        resend_request;
  logic [63:0] granted;
  logic [7:0]  fct_due;
  logic        fct_sent    = 1'b0;
  logic [2:0]  fct_sent_vc = '0;
  logic        rx_ack;
  logic        rx_nack;
  logic        rx_nack_repeat;
  logic [7:0]  rx_ack_seq;
  logic        rx_fct;
  logic [2:0]  rx_fct_vc;
  logic [7:0]  rx_fct_count;

  // session
  logic disconnect = 1'b0;
  logic up;
  logic session_clear;
  logic rx_link_reset;
  logic rx_link_reset_step;
  logic rx_link_reset_answer;
  logic [1:0] rx_link_reset_session;
  logic send_request;
  logic request_step;
  logic [1:0] request_session;
  logic send_answer;
  logic answer_step;
  logic [1:0] answer_session;
  logic request_sent = 1'b0;
  logic answer_sent  = 1'b0;

  logic ev_crc_error;
  logic ev_sequence_error;
  logic ev_packet_in;
  logic ev_malformed;
  logic ev_parity_error;
  logic ev_link_reset;

  logic         bc_enable = 1'b0;
  logic [7:0]   bc_granted;
  logic         bc_fct_due;
  logic         bc_fct_sent = 1'b0;
  logic         rx_fct_bc;
  logic         bc_in_valid;
  logic [7:0]   bc_in_channel;
  logic [63:0]  bc_in_data;
  logic         bc_in_take = 1'b0;
  logic [7:0]   bc_last_channel;
  logic [63:0]  bc_last_data;
  logic         ev_bc_received;
  logic [3:0]   bc_lost;

  link_rx dut (.*);

  link_session session (.*);

  // test control
  string fault;
  int    errors = 0;
  int    steps  = 0;

  localparam int STEPS = 57;

  function automatic bit planted(input string name);
    return fault == name;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  task automatic expect_equal(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s: got %0d, expected %0d", what, got, want));
  endtask

  // event counts
  int crc_errors = 0, sequence_errors = 0, packets_in = 0, malformed = 0, parity_errors = 0;
  int nacks = 0, resends = 0, clears = 0, link_resets = 0;

  always @(posedge clk)
    if (!rst) begin
      crc_errors      += int'(ev_crc_error);
      sequence_errors += int'(ev_sequence_error);
      packets_in      += int'(ev_packet_in);
      malformed       += int'(ev_malformed);
      parity_errors   += int'(ev_parity_error);
      nacks           += int'(nack_request);
      resends         += int'(resend_request);
      clears          += int'(session_clear);
      link_resets     += int'(ev_link_reset);
    end

  // each NACK request, its cycle and whether it is marked as a repeat
  longint nack_cycles [$];
  bit     nack_marks [$];

  always @(posedge clk)
    if (!rst && nack_request) begin
      nack_cycles.push_back(cycle_now());
      nack_marks.push_back(nack_repeat);
    end

  // decoded partner words
  int          acks_in = 0, nacks_in = 0, fcts_in = 0;
  logic [7:0]  last_ack_in, last_nack_in, last_fct_count;
  logic [2:0]  last_fct_vc;

  always @(posedge clk)
    if (!rst) begin
      if (rx_ack) begin
        acks_in++;
        last_ack_in = rx_ack_seq;
      end
      if (rx_nack) begin
        nacks_in++;
        last_nack_in = rx_ack_seq;
      end
      if (rx_fct) begin
        fcts_in++;
        last_fct_vc    = rx_fct_vc;
        last_fct_count = rx_fct_count;
      end
    end

  // transmit half: ACK, NACK, FCT and LINK_RESET words go out a cycle after they are due
  int          acks_out = 0, fcts_out = 0, requests_out = 0, answers_out = 0;
  logic [7:0]  last_ack_out;
  logic [7:0]  fct_count_out [8];
  bit          last_request_step, last_answer_step;
  logic [1:0]  last_request_session, last_answer_session;
  bit          hold_requests = 0;
  longint      request_cycle = 0, cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (ack_sent) begin
      acks_out++;
      last_ack_out = expected_seq;
    end
    if (fct_sent) begin
      fcts_out++;
      fct_count_out[fct_sent_vc] = granted[8*fct_sent_vc +: 8];
    end
    if (request_sent) begin
      requests_out++;
      last_request_step    = request_step;
      last_request_session = request_session;
      request_cycle     = cycle;
    end
    if (answer_sent) begin
      answers_out++;
      last_answer_step    = answer_step;
      last_answer_session = answer_session;
    end
    ack_sent     <= ack_due && !ack_sent && !planted("no_ack");
    nack_sent    <= nack_request && !nack_repeat;
    request_sent <= send_request && !request_sent && !hold_requests;
    answer_sent  <= send_answer && !answer_sent;
    fct_sent     <= 1'b0;
    if (!fct_sent && fct_due != '0)
      for (int v = 7; v >= 0; v--)
        if (fct_due[v]) begin
          fct_sent    <= 1'b1;
          fct_sent_vc <= 3'(v);
        end
  end

  // Partner streams per VC. Packets are cut into frames of up to 64 words
  // without regard to their boundaries, as the framer does.
  logic [31:0] stream [8][$];
  logic [31:0] expect_words [8][$];
  int          expect_lengths [8][$];
  int          packet_id = 0;
  int          packets_expected = 0;

  function automatic logic [31:0] payload_word(input int id, input int index);
    return {8'(id), 8'(index), 8'(index * 7 + id), 8'hA5 ^ 8'(index)};
  endfunction

  // a packet of the given length; kept out of the expected list when it is to be dropped
  task automatic add_packet(input int vc, input int length, input bit delivered = 1);
    int words;
    logic [31:0] header;
    words  = 1 + (length + 3) / 4;
    header = {8'(packet_id), 16'(length), 8'(vc * 16 + packet_id % 16)};
    stream[vc].push_back(header);
    if (delivered) begin
      expect_words[vc].push_back(header);
      expect_lengths[vc].push_back(words);
      packets_expected++;
    end
    for (int i = 1; i < words; i++) begin
      logic [31:0] w;
      w = payload_word(packet_id, i);
      if (i == words - 1 && length % 4 != 0)
        w = w & ((32'd1 << (8 * (length % 4))) - 1);
      stream[vc].push_back(w);
      if (delivered)
        expect_words[vc].push_back(w);
    end
    packet_id++;
  endtask

  // a malformed header word, dropped alone by the receiver
  task automatic add_malformed(input int vc, input int length);
    stream[vc].push_back({8'hEE, 16'(length), 8'(vc)});
  endtask

  // driving the multi-lane side, one word per cycle
  task automatic put(input logic [31:0] data, input logic control, input logic error = 1'b0);
    @(negedge clk);
    ml_rx_valid   = 1'b1;
    ml_rx_data    = data;
    ml_rx_control = control;
    ml_rx_error   = error;
    ml_rx_switch  = 1'b0;
  endtask

  task automatic put_control(input word_t w, input logic error = 1'b0);
    put(w.data, 1'b1, error);
  endtask

  // an erroneous word, as the multi-lane layer passes a word with a symbol error
  longint hit_cycle = 0;

  function automatic longint cycle_now();
    return longint'($time / PERIOD);
  endfunction

  task automatic hit(input logic [31:0] data, input logic control);
    put(data ^ 32'h0000_0100, control, 1'b1);
    hit_cycle = cycle_now();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ml_rx_valid  = 1'b0;
      ml_rx_switch = 1'b0;
    end
  endtask

  task automatic map_switch();
    @(negedge clk);
    ml_rx_valid  = 1'b0;
    ml_rx_switch = 1'b1;
  endtask

  // the multi-lane transmitter's strobe at the partner's first report of the new epoch,
  // and the cycles until the NACK request
  int report_delay;

  task automatic partner_reported();
    int n;
    n = nacks;
    @(negedge clk);
    ml_tx_reported = !planted("no_report");
    @(negedge clk);
    ml_tx_reported = 1'b0;
    report_delay = 0;
    while (nacks == n && report_delay < 20) begin
      @(negedge clk);
      report_delay++;
    end
  endtask

  // control words to insert before data word n of the next frame
  int          insert_at [$];
  logic [31:0] insert_word [$];

  task automatic insert(input int at, input word_t w);
    insert_at.push_back(at);
    insert_word.push_back(w.data);
  endtask

  // Frame history, so that frames can be sent again by number
  int          sent_vc [256];
  logic [31:0] sent_words [256][$];
  int          next_seq = 0;

  function automatic int take_frame(input int vc, input int limit = 64);
    int n;
    n = stream[vc].size() < limit ? stream[vc].size() : limit;
    sent_words[next_seq % 256] = {};
    for (int i = 0; i < n; i++)
      sent_words[next_seq % 256].push_back(stream[vc].pop_front());
    sent_vc[next_seq % 256] = vc;
    return next_seq++;
  endfunction

  // send frame seq as it was taken, with the faults asked for
  task automatic send_frame(input int seq, input int error_at = -1, input bit bad_crc = 1'b0,
                            input int abort_at = -1, input int switch_at = -1,
                            input int extra = 0, input bit gaps = 1'b0, input int vc = -1,
                            input int crc_vc = -1, input bit sdf_error = 1'b0);
    logic [15:0] crc;
    int          count;
    word_t       sdf;
    count = sent_words[seq % 256].size();
    sdf   = sdf_word(3'(vc < 0 ? sent_vc[seq % 256] : vc), 8'(seq));
    crc   = crc_vc < 0 ? crc16_word(CRC16_INIT, sdf.data)
                       : crc16_word(CRC16_INIT, sdf_word(3'(crc_vc), 8'(seq)).data);
    if (sdf_error)
      hit(sdf.data, 1'b1);
    else
      put_control(sdf);
    for (int i = 0; i < count + extra; i++) begin
      logic [31:0] w;
      while (insert_at.size() != 0 && insert_at[0] == i) begin
        put(insert_word[0], 1'b1);
        void'(insert_at.pop_front());
        void'(insert_word.pop_front());
      end
      if (i == switch_at) begin
        map_switch();
        idle(1);
        return;
      end
      if (i == abort_at) begin
        put_control(edf_abort_word());
        idle(1);
        return;
      end
      w = i < count ? sent_words[seq % 256][i] : 32'h1234_0000 + 32'(i);
      put(i == error_at ? w ^ 32'h0000_0100 : w, 1'b0, i == error_at);
      crc = crc16_word(crc, w);
      if (gaps && i % 5 == 2)
        idle(1);
    end
    while (insert_at.size() != 0) begin
      put(insert_word[0], 1'b1);
      void'(insert_at.pop_front());
      void'(insert_word.pop_front());
    end
    put_control(edf_word(bad_crc ? crc ^ 16'h0400 : crc));
    idle(1);
  endtask

  // crossbar: grants complete heads of the VCs it may drain and checks each stream
  bit [7:0]    drain = 8'hFF;
  bit          busy = 0;
  int          stream_vc_seen;
  int          stream_length;
  logic [31:0] stream_words [$];
  int          wait_first = 0;
  int          grant_gap = 0;
  int          rotate = 0;
  logic [7:0]  shown_valid = '0;
  logic [31:0] shown_header [8];
  bit          model_fault_done = 0;

  always @(posedge clk)
    if (rst) begin
      xin_grant <= 1'b0;
      busy       = 0;
    end else begin
      // heads stay until granted
      for (int v = 0; v < 8; v++) begin
        if (shown_valid[v] && !(xin_grant && xin_grant_vc == 3'(v))) begin
          if (!head_valid[v])
            fail($sformatf("vc %0d head withdrawn without a grant", v));
          else if (head_header[32*v +: 32] != shown_header[v])
            fail($sformatf("vc %0d head changed before its grant", v));
        end
        if (head_valid[v] && !shown_valid[v] && !drain[v] && planted("stale_header") &&
            !model_fault_done) begin
          head_header_fault(v);
          continue;
        end
        shown_valid[v]  = head_valid[v];
        shown_header[v] = head_header[32*v +: 32];
      end
      if (planted("phantom_head") && !model_fault_done && packets_in == 3 && !head_valid[7]) begin
        shown_valid[7]   = 1'b1;
        model_fault_done = 1;
      end
      if (xin_grant)
        shown_valid[xin_grant_vc] = 1'b0;

      // stream words
      if (busy && wait_first > 0)
        wait_first--;
      else if (busy) begin
        if (!xin_valid)
          fail($sformatf("vc %0d stream stalled after %0d words", stream_vc_seen, stream_words.size()));
        else begin
          stream_words.push_back(xin_data);
          if (xin_last != (stream_words.size() == stream_length))
            fail($sformatf("vc %0d xin_last wrong at word %0d of %0d", stream_vc_seen,
                           stream_words.size(), stream_length));
          if (stream_words.size() == stream_length) begin
            busy = 0;
            if (expect_lengths[stream_vc_seen].size() == 0)
              fail($sformatf("vc %0d packet delivered that was never sent whole", stream_vc_seen));
            else begin
              int length;
              length = expect_lengths[stream_vc_seen].pop_front();
              if (length != stream_length)
                fail($sformatf("vc %0d packet of %0d words, expected %0d", stream_vc_seen,
                               stream_length, length));
              for (int i = 0; i < stream_length && i < length; i++) begin
                logic [31:0] want;
                want = expect_words[stream_vc_seen].pop_front();
                if (stream_words[i] != want)
                  fail($sformatf("vc %0d packet mismatch at word %0d: %h, expected %h",
                                 stream_vc_seen, i, stream_words[i], want));
              end
            end
          end
        end
      end else if (xin_valid)
        fail("xin_valid outside a stream");

      // next grant
      xin_grant <= 1'b0;
      if (!busy) begin
        bit granted_now;
        granted_now = 0;
        if (grant_gap > 0)
          grant_gap--;
        else
          for (int k = 0; k < 8; k++) begin
            int v;
            v = (rotate + k) % 8;
            if (!granted_now && head_valid[v] && drain[v]) begin
              logic [15:0] length;
              length          = head_header[32*v + 8 +: 16];
              xin_grant      <= 1'b1;
              xin_grant_vc   <= 3'(v);
              busy            = 1;
              granted_now     = 1;
              wait_first      = 1;
              stream_vc_seen  = v;
              stream_length   = 1 + (int'(length) + 3) / 4;
              if (planted("long_stream") && !model_fault_done) begin
                stream_length++;
                model_fault_done = 1;
              end
              stream_words    = {};
              rotate          = v + 1;
              grant_gap       = int'(cycle % 3);
              if (planted("forget_grant") && !model_fault_done && packets_in == 2) begin
                busy             = 0;
                grant_gap        = 5;
                model_fault_done = 1;
              end
            end
          end
      end
    end

  // the model takes a wrong copy of a header, once
  task automatic head_header_fault(input int v);
    shown_valid[v]   = 1'b1;
    shown_header[v]  = head_header[32*v +: 32] ^ 32'h0100_0000;
    model_fault_done = 1;
  endtask

  // checks at the end of each step
  int base_crc = 0, base_sequence = 0, base_malformed = 0, base_parity = 0, base_nacks = 0;
  int base_resends = 0;

  task automatic settle(input int cycles = 60);
    idle(cycles);
  endtask

  task automatic check_step(input string name, input int crc, input int sequences, input int nack,
                            input int resend = 0, input int bad_headers = 0, input int parity = 0);
    settle();
    expect_equal({name, ": crc errors"}, crc_errors - base_crc, crc);
    expect_equal({name, ": sequence errors"}, sequence_errors - base_sequence, sequences);
    expect_equal({name, ": nack requests"}, nacks - base_nacks, nack);
    expect_equal({name, ": resend requests"}, resends - base_resends, resend);
    expect_equal({name, ": malformed headers"}, malformed - base_malformed, bad_headers);
    expect_equal({name, ": parity errors"}, parity_errors - base_parity, parity);
    expect_equal({name, ": expected sequence number"}, expected_seq, next_seq % 256);
    base_crc      = crc_errors;
    base_sequence = sequence_errors;
    base_nacks    = nacks;
    base_resends  = resends;
    base_malformed = malformed;
    base_parity   = parity_errors;
    steps++;
    $display("step %0d done: %s", steps, name);
  endtask

  task automatic check_delivered(input string name);
    for (int i = 0; i < 3000; i++) begin
      bit waiting;
      waiting = 0;
      for (int v = 0; v < 8; v++)
        waiting |= drain[v] && expect_lengths[v].size() != 0;
      if (!waiting)
        break;
      idle(1);
    end
    for (int v = 0; v < 8; v++)
      if (drain[v] && expect_lengths[v].size() != 0)
        fail($sformatf("%s: vc %0d still holds %0d expected packets", name, v,
                       expect_lengths[v].size()));
  endtask

  task automatic check_granted(input string name, input int vc, input int value);
    expect_equal($sformatf("%s: granted count of vc %0d", name, vc), granted[8*vc +: 8], value);
  endtask

  // LINK_RESET words from the partner
  task automatic partner_link_reset(input bit step, input bit answer, input logic [1:0] session,
                                    input bit bad = 1'b0);
    word_t w;
    w = link_reset_word(step, answer, session);
    if (bad)
      w.data[31:24] = w.data[31:24] ^ 8'h01;
    put_control(w);
    idle(8);
  endtask

  // backdoor upset of one RAM word of a VC buffer
  task automatic upset(input int vc, input int address, input logic [35:0] flip);
    case (vc)
      6: link_rx_smoke_tb.dut.vc[6].buffer.buffer.memory[address] ^= flip;
      default: fail("upset: vc not wired in the testbench");
    endcase
  endtask

  // NACK again at an erroneous word, after the hold-off of the specification
  localparam int NACK_HOLD = 48;
  localparam int PROMPT    = 6;

  function automatic longint last_nack_cycle();
    return nack_cycles.size() == 0 ? -1 : nack_cycles[nack_cycles.size() - 1];
  endfunction

  // the last request answers the last hit: within a few cycles and unmarked
  task automatic expect_nack_again(input string name);
    longint at;
    at = last_nack_cycle();
    if (at < hit_cycle || at > hit_cycle + PROMPT)
      fail($sformatf("%s: no NACK request within %0d cycles of the erroneous word", name, PROMPT));
    else if (nack_marks[nack_marks.size() - 1])
      fail($sformatf("%s: NACK request marked as a repeat", name));
  endtask

  // from the last NACK request, once any request still in the pipeline has come
  task automatic wait_hold_off();
    longint at;
    idle(PROMPT);
    at = last_nack_cycle();
    while (cycle_now() < at + NACK_HOLD + 10)
      idle(1);
  endtask

  // BC frame: BC word, two data words, EDF over all three
  task automatic send_bc_frame(input int seq, input logic [7:0] channel, input logic [63:0] message,
                               input int error_at = -1);
    word_t       bc;
    logic [15:0] crc;
    bc  = control_word(K_BC, channel, 8'(seq));
    crc = crc16_word(CRC16_INIT, bc.data);
    if (error_at == 0)
      hit(bc.data, 1'b1);
    else
      put_control(bc);
    for (int i = 0; i < 2; i++) begin
      if (error_at == i + 1)
        hit(message[32*i +: 32], 1'b0);
      else
        put(message[32*i +: 32], 1'b0);
      crc = crc16_word(crc, message[32*i +: 32]);
    end
    put_control(edf_word(crc));
    idle(1);
  endtask

  int seq_a, seq_b;
  logic [1:0] own_session;
  int granted_before;
  int ack_count;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    $display("fault: %s", fault);
    for (int v = 0; v < 8; v++)
      fct_count_out[v] = '0;

    // reset and the first request
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);
    expect_equal("session clear after reset", clears, 1);
    expect_equal("request due at once", send_request || requests_out == 1, 1);
    if (planted("hold_request"))
      hold_requests = 1;
    idle(10);
    expect_equal("first request sent", requests_out, 1);
    expect_equal("first request step", last_request_step, 0);
    expect_equal("first request session, one after the initial value", last_request_session, 1);
    idle(320);
    expect_equal("request repeated after 4 us", requests_out, 2);
    hold_requests = 0;
    begin
      longint first;
      first = request_cycle;
      idle(310);
      if (request_cycle - first < 300 || request_cycle - first > 304)
        fail($sformatf("request repeat period of %0d cycles", request_cycle - first));
    end
    expect_equal("credits granted while down", granted[7:0], 16);

    // nothing is taken while down
    add_packet(0, 20);
    seq_a = take_frame(0);
    send_frame(seq_a);
    put_control(ack_word(8'd3));
    put_control(fct_word(3'd1, 8'd9));
    idle(20);
    expect_equal("frame ignored while down", expected_seq, 0);
    expect_equal("ACK ignored while down", acks_in, 0);
    expect_equal("FCT ignored while down", fcts_in, 0);
    expect_equal("no ACK due while down", acks_out, 0);
    partner_reported();
    idle(10);
    expect_equal("no NACK at a report while down", nacks, 0);

    // handshake: stray and stale answers, a corrupted word, then both steps
    own_session = last_request_session;
    partner_link_reset(1'b1, 1'b1, own_session);
    expect_equal("answer 1 ignored in S0", request_step, 0);
    partner_link_reset(1'b0, 1'b1, planted("fresh_stale_answer") ? own_session : own_session - 2'd1);
    expect_equal("stale answer of another session ignored in S0", request_step, 0);
    partner_link_reset(1'b0, 1'b0, 2'd3);
    expect_equal("step 0 request clears", clears, 2);
    expect_equal("step 0 request answered", answers_out, 1);
    expect_equal("answer step", last_answer_step, 0);
    expect_equal("answer repeats the request's session", last_answer_session, 3);
    partner_link_reset(1'b0, 1'b1, own_session, planted("corrupt_answer"));
    expect_equal("own step S1 after answer 0", request_step, 1);
    expect_equal("request step 1 at once", last_request_step, 1);
    expect_equal("request step 1 session", last_request_session, own_session);
    partner_link_reset(1'b1, 1'b0, 2'd3);
    expect_equal("step 1 request answered", last_answer_step, 1);
    expect_equal("up before answer 1", up, 0);
    partner_link_reset(1'b1, 1'b1, own_session + 2'd2);
    expect_equal("stale answer of another session ignored in S1", up, 0);
    partner_link_reset(1'b1, 1'b1, own_session);
    expect_equal("up after the handshake", up, 1);
    expect_equal("handshake event", link_resets, 1);
    idle(60);
    for (int v = 0; v < 8; v++) begin
      check_granted("after the handshake", v, 16);
      expect_equal($sformatf("FCT of vc %0d sent", v), fct_count_out[v], 16);
    end
    expect_equal("no FCT due", fct_due, 0);

    // the frame sent while down is sent again now
    next_seq = 0;
    sent_vc[0] = 0;
    send_frame(0);
    next_seq = 1;
    check_step("first frame", 0, 0, 0);
    expect_equal("ACK of the first frame", last_ack_out, 1);

    // good frames on several VCs, packets across frame boundaries
    add_packet(0, 64);
    add_packet(3, 300);
    add_packet(7, 4);
    add_packet(7, 5);
    add_packet(3, 2044);
    add_packet(0, 1);
    for (int v = 0; v < 8; v++)
      while (stream[v].size() != 0) begin
        seq_a = take_frame(v);
        if (!(planted("skip_frame") && v == 3))
          send_frame(seq_a, -1, 1'b0, -1, -1, 0, v == 3);
      end
    check_step("good frames", 0, 0, 0);
    check_delivered("good frames");
    expect_equal("ACK of the last frame", last_ack_out, next_seq);

    // ACK, NACK and FCT inside a frame
    add_packet(2, 100);
    seq_a = take_frame(2);
    insert(0, ack_word(8'd17));
    insert(5, nack_word(8'd18));
    insert(9, fct_word(3'd6, planted("wrong_fct") ? 8'd99 : 8'd201));
    ack_count = acks_in;
    send_frame(seq_a);
    check_step("control words inside a frame", 0, 0, 0);
    expect_equal("ACK decoded", acks_in - ack_count, 1);
    expect_equal("ACK number", last_ack_in, 17);
    expect_equal("NACK decoded", nacks_in, 1);
    expect_equal("NACK number", last_nack_in, 18);
    expect_equal("FCT decoded", fcts_in, 1);
    expect_equal("FCT vc", last_fct_vc, 6);
    expect_equal("FCT count", last_fct_count, 201);
    check_delivered("control words inside a frame");

    // bad CRC: one NACK, the next frame is dropped, both come again
    add_packet(1, 200);
    seq_a = take_frame(1, 30);
    seq_b = take_frame(1);
    next_seq = seq_a;
    send_frame(seq_a, -1, !planted("good_crc"));
    send_frame(seq_b);
    check_step("bad CRC", 1, 1, 1);
    send_frame(seq_a);
    send_frame(seq_b);
    next_seq = seq_b + 1;
    check_step("resend after bad CRC", 0, 0, 0);
    check_delivered("resend after bad CRC");

    // data spliced onto the SDF of another VC with the same number
    add_packet(4, 60);
    seq_a = take_frame(4);
    next_seq = seq_a;
    send_frame(seq_a, -1, 1'b0, -1, -1, 0, 1'b0, -1, planted("sdf_crc_matches") ? 4 : 1);
    check_step("SDF under the CRC", 1, 0, 1);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("resend after the splice", 0, 0, 0);
    check_delivered("resend after the splice");

    // erroneous word: discarded at once, the rest ignored
    add_packet(4, 120);
    seq_a = take_frame(4);
    next_seq = seq_a;
    send_frame(seq_a, 7);
    check_step("erroneous word", 1, 0, 1);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("resend after erroneous word", 0, 0, 0);
    check_delivered("resend after erroneous word");

    // duplicates answered with ACK, every time, also when erroneous
    ack_count = acks_out;
    send_frame(seq_a);
    idle(10);
    send_frame(seq_a, 3);
    idle(10);
    send_frame(seq_a - 1, -1, 1'b1);
    check_step("duplicates", 0, 0, 0);
    expect_equal("ACKs for three duplicates", acks_out - ack_count, 3);
    expect_equal("duplicate ACK number", last_ack_out, next_seq);

    // sequence gap: one NACK while outstanding
    add_packet(5, 40);
    add_packet(5, 40);
    seq_a = take_frame(5, 11);
    seq_b = take_frame(5);
    next_seq = seq_a;
    send_frame(seq_b);
    send_frame(seq_b);
    check_step("sequence gap", 0, 2, 1);
    send_frame(seq_a);
    send_frame(seq_b);
    next_seq = seq_b + 1;
    check_step("after the gap", 0, 0, 0);
    check_delivered("after the gap");

    // aborted frame: no NACK; then the abort of a frame before its first word
    add_packet(6, 80);
    seq_a = take_frame(6);
    next_seq = seq_a;
    send_frame(seq_a, -1, 1'b0, 10);
    send_frame(seq_a, -1, 1'b0, 0);
    check_step("aborted frame", 0, 0, 0);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("after the abort", 0, 0, 0);
    check_delivered("after the abort");

    // map switch in mid-frame: NACK at once and a resend, even with a NACK outstanding
    add_packet(1, 150);
    seq_a = take_frame(1);
    next_seq = seq_a;
    if (!planted("no_switch"))
      send_frame(seq_a, -1, 1'b0, -1, 12);
    check_step("map switch", 0, 0, 1, 1);
    // SDF E ends the outstanding NACK, so the bad resend is answered at
    // once; the switch then sends its own NACK
    send_frame(seq_a, 2);
    map_switch();
    idle(2);
    check_step("map switch after a bad resend", 1, 0, 2, 1);

    // the partner's first report of the new epoch: NACK at once, with one
    // outstanding, and no resend; the switch NACK stays outstanding, the
    // marked one is never outstanding, and SDF E ends the switch NACK, so a
    // bad frame E after the report is answered with a NACK
    partner_reported();
    if (report_delay > 3)
      fail($sformatf("NACK request %0d cycles after the report", report_delay));
    check_step("report with a NACK outstanding", 0, 0, 1, 0);
    send_frame(seq_a, 2);
    check_step("bad frame after the report", 1, 0, 1);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("after the switch", 0, 0, 0);
    check_delivered("after the switch");

    // a switch in the cycle of SDF E: the switch NACK is requested in that
    // cycle, so the SDF does not end it and a bad frame E gets no second NACK
    add_packet(3, 30);
    seq_a = take_frame(3);
    next_seq = seq_a;
    @(negedge clk);
    ml_rx_valid   = 1'b1;
    ml_rx_data    = sdf_word(3'd3, 8'(seq_a)).data;
    ml_rx_control = 1'b1;
    ml_rx_error   = 1'b0;
    ml_rx_switch  = 1'b1;
    for (int i = 0; i < sent_words[seq_a % 256].size(); i++)
      put(sent_words[seq_a % 256][i] ^ (i == 1 ? 32'h0000_0100 : 32'h0), 1'b0, i == 1);
    put_control(edf_word(16'h0));
    idle(2);
    check_step("switch in the cycle of SDF E, bad frame", 1, 0, 1, 1);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("after the switch with SDF E", 0, 0, 0);
    check_delivered("after the switch with SDF E");

    // a report with nothing outstanding: the marked NACK alone makes no NACK
    // outstanding, so a framing error after it is answered at once
    partner_reported();
    check_step("report with nothing outstanding", 0, 0, 1, 0);
    put(32'hDEAD_BEEF, 1'b0);
    idle(2);
    check_step("data outside a frame after the report", 0, 1, 1);
    add_packet(2, 20);
    seq_a = take_frame(2);
    next_seq = seq_a;
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("after the report", 0, 0, 0);
    check_delivered("after the report");

    // framing errors: data outside a frame, an SDF inside a frame, an empty
    // frame, a frame over 64 words, an EDF outside a frame
    put(32'hDEAD_BEEF, 1'b0);
    put(32'hDEAD_BEEF, 1'b0);
    put_control(edf_word(16'h1234));
    idle(2);
    check_step("data outside a frame", 0, 1, 1);
    add_packet(0, 30);
    seq_a = take_frame(0);
    next_seq = seq_a;
    put_control(sdf_word(3'd0, 8'(seq_a)));
    put(sent_words[seq_a % 256][0], 1'b0);
    put(sent_words[seq_a % 256][1], 1'b0);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    // the first SDF E ended the NACK of the data outside a frame
    check_step("SDF inside a frame after SDF E", 0, 1, 1);
    check_delivered("SDF inside a frame");
    add_packet(0, 252);
    seq_a = take_frame(0);
    next_seq = seq_a;
    send_frame(seq_a, -1, 1'b0, -1, -1, 1);
    check_step("frame of 65 words", 0, 1, 1);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("after the frame of 65 words", 0, 0, 0);
    put_control(sdf_word(3'd0, 8'(next_seq)));
    put_control(edf_word(CRC16_INIT));
    idle(2);
    check_step("empty frame", 0, 1, 1);
    put_control(edf_word(16'h0));
    add_packet(0, 30);
    send_frame(take_frame(0));
    check_step("EDF outside a frame", 0, 1, 0);
    check_delivered("framing errors");

    // malformed headers are dropped alone
    add_malformed(2, 0);
    add_packet(2, 9);
    add_malformed(2, 3000);
    add_malformed(2, 2045);
    add_packet(2, 13);
    while (stream[2].size() != 0)
      send_frame(take_frame(2, 5));
    check_step("malformed headers", 0, 0, 0, 0, planted("no_malformed") ? 2 : 3);
    check_delivered("malformed headers");

    // VC 5 filled to its credit: 16 frames of 64 words, then one without credit
    drain[5] = 1'b0;
    granted_before = granted[8*5 +: 8];
    add_packet(5, 2044);
    add_packet(5, 2044);
    for (int i = 0; i < 16; i++)
      send_frame(take_frame(5));
    check_step("VC filled", 0, 0, 0);
    check_granted("VC filled", 5, granted_before);
    expect_equal("VC filled: head shown", head_valid[5], 1);
    add_packet(5, 20);
    seq_a = take_frame(5);
    next_seq = seq_a;
    if (planted("extra_credit"))
      idle(1);
    else
      send_frame(seq_a);
    check_step("frame without credit", 0, 1, 1);

    // an SDF E without credit starts no frame, so it leaves the NACK
    // outstanding and a framing error after it gets no NACK
    send_frame(seq_a);
    put(32'hDEAD_BEEF, 1'b0);
    idle(2);
    check_step("SDF E without credit, NACK outstanding", 0, 2, 0);
    drain[5] = 1'b1;
    idle(1200);
    check_granted("VC drained", 5, (granted_before + 16) % 256);
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("frame after the drain", 0, 0, 0);
    check_delivered("frame after the drain");

    // Parity: a stored payload word and a stored header are upset. The
    // header after the offered one is read ahead, so the upset header is the
    // third one, which is read only once the second packet streams.
    drain[6] = 1'b0;
    add_packet(6, 28);
    add_packet(6, 8);
    add_packet(6, 8);
    send_frame(take_frame(6));
    idle(10);
    if (!planted("no_upset"))
      upset(6, 21 + 3, 36'h0_0000_0001);
    upset(6, 21 + 11, 36'h0_0100_0000);
    expect_words[6][3] = expect_words[6][3] ^ (planted("no_upset") ? 32'h0 : 32'h1);
    expect_words[6][11] = expect_words[6][11] ^ 32'h0100_0000;
    drain[6] = 1'b1;
    check_step("parity errors", 0, 0, 0, 0, 0, 2);
    check_delivered("parity errors");

    // session clear with a partial packet at the tail of VC 2
    drain[2] = 1'b0;
    granted_before = granted[8*2 +: 8];
    add_packet(2, 12);
    add_packet(2, 100, 1'b0);
    send_frame(take_frame(2, 10));
    idle(20);
    check_granted("partial packet held", 2, granted_before);
    if (!planted("no_clear"))
      partner_link_reset(1'b0, 1'b0, 2'd0);
    expect_equal("clear while up: partner at P0", up, 0);
    expect_equal("partner's new session answered", last_answer_session, 0);
    idle(50);
    check_granted("after the clear", 2, 15);
    check_granted("after the clear, vc 0", 0, 16);
    expect_equal("sequence restarts", expected_seq, 0);
    partner_link_reset(1'b1, 1'b0, 2'd0);
    expect_equal("up again after request 1", up, 1);
    stream[2] = {};
    next_seq = 0;
    add_packet(2, 16);
    drain[2] = 1'b1;
    send_frame(take_frame(2));
    check_step("session clear", 0, 0, 0);
    check_delivered("session clear");

    // disconnection holds the session down
    disconnect = 1'b1;
    idle(5);
    expect_equal("disconnect: down", up, 0);
    expect_equal("disconnect: no request", send_request, 0);
    begin
      int earlier;
      earlier = answers_out;
      partner_link_reset(1'b0, 1'b0, 2'd0);
      expect_equal("disconnect: request ignored", answers_out - earlier, 0);
      earlier = requests_out;
      disconnect = 1'b0;
      idle(5);
      expect_equal("reconnect: request at once", requests_out - earlier, 1);
      expect_equal("reconnect: step 0", last_request_step, 0);
      expect_equal("reconnect: next session", last_request_session, own_session + 2'd1);
    end
    partner_link_reset(1'b0, 1'b1, own_session);
    expect_equal("reconnect: answer of the old session ignored", request_step, 0);
    own_session = own_session + 2'd1;
    partner_link_reset(1'b0, 1'b0, 2'd1);
    partner_link_reset(1'b0, 1'b1, own_session);
    partner_link_reset(1'b1, 1'b0, 2'd1);
    partner_link_reset(1'b1, 1'b1, own_session);
    expect_equal("up after reconnecting", up, 1);
    expect_equal("two handshakes", link_resets, 2);
    next_seq = 0;
    add_packet(3, 44);
    send_frame(take_frame(3));
    if (planted("extra_expect")) begin
      expect_words[3].push_back(32'h0);
      expect_lengths[3].push_back(1);
    end
    check_step("after reconnecting", 0, 0, 0);
    check_delivered("after reconnecting");

    // NACK again: with a NACK outstanding, a hit on the SDF of the resend
    // of E asks for E again at once, without the retry timer
    add_packet(1, 120);
    seq_a = take_frame(1);
    next_seq = seq_a;
    send_frame(seq_a, -1, 1'b1);
    check_step("bad CRC before a resend", 1, 0, 1);
    wait_hold_off();
    send_frame(seq_a, -1, 1'b0, -1, -1, 0, 1'b0, -1, -1, 1'b1);
    check_step("hit on the SDF of the resend", 0, 1, 1);
    expect_nack_again("hit on the SDF of the resend");
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("resend after the hit on its SDF", 0, 0, 0);
    check_delivered("resend after the hit on its SDF");

    // no second NACK within the hold-off of the last unmarked one, one after it
    add_packet(2, 40);
    seq_a = take_frame(2);
    next_seq = seq_a;
    send_frame(seq_a, 3);
    send_frame(seq_a, -1, 1'b0, -1, -1, 0, 1'b0, -1, -1, 1'b1);
    if (hit_cycle - last_nack_cycle() >= NACK_HOLD)
      fail($sformatf("hit within the hold-off came %0d cycles after the NACK",
                     hit_cycle - last_nack_cycle()));
    check_step("hit within the hold-off", 1, 1, 1);
    wait_hold_off();
    send_frame(seq_a, -1, 1'b0, -1, -1, 0, 1'b0, -1, -1, 1'b1);
    check_step("hit after the hold-off", 0, 1, 1);
    expect_nack_again("hit after the hold-off");
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("resend after the hold-off", 0, 0, 0);
    check_delivered("resend after the hold-off");

    // Erroneous words in every cycle: one NACK per hold-off. A repeat is
    // requested 3 cycles after the hold-off of the one before, which counts
    // from the cycle after the selection, one cycle after the request.
    add_packet(2, 20);
    seq_a = take_frame(2);
    next_seq = seq_a;
    send_frame(seq_a, 1);
    begin
      int first, spacing_low, spacing_high, repeats;
      first = nack_cycles.size();
      repeat (3 * NACK_HOLD)
        hit(32'hC0DE_0000 + 32'(cycle_now()), 1'b0);
      repeats = nack_cycles.size() - first;
      spacing_low  = 1 << 30;
      spacing_high = 0;
      for (int i = first; i < nack_cycles.size(); i++) begin
        int spacing;
        spacing = int'(nack_cycles[i] - nack_cycles[i - 1]);
        spacing_low  = spacing < spacing_low ? spacing : spacing_low;
        spacing_high = spacing > spacing_high ? spacing : spacing_high;
      end
      if (repeats < 2)
        fail($sformatf("stream of erroneous words: %0d NACKs again in %0d cycles", repeats, 3 * NACK_HOLD));
      else if (spacing_low != NACK_HOLD + 3 || spacing_high != NACK_HOLD + 3)
        fail($sformatf("stream of erroneous words: NACKs again %0d to %0d cycles apart, hold-off %0d",
                       spacing_low, spacing_high, NACK_HOLD));
      $display("stream of erroneous words: %0d NACKs again, %0d to %0d cycles apart", repeats, spacing_low,
               spacing_high);
      check_step("stream of erroneous words", 1, 0, 1 + repeats);
    end
    wait_hold_off();
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("resend after the stream", 0, 0, 0);
    check_delivered("resend after the stream");

    // No NACK without an erroneous word: the tail of a frame cut by a
    // switch, the partner's EDF_ABORT and a frame after E, all after the
    // hold-off, with the switch NACK outstanding.
    add_packet(3, 400);
    seq_a = take_frame(3);
    seq_b = take_frame(3);
    next_seq = seq_a;
    send_frame(seq_a, -1, 1'b0, -1, 20);
    wait_hold_off();
    for (int i = 20; i < sent_words[seq_a % 256].size(); i++)
      put(sent_words[seq_a % 256][i], 1'b0);
    put_control(edf_word(16'h0));
    put_control(edf_abort_word());
    check_step("tail of a frame cut by a switch", 0, 1, 1, 1);
    send_frame(seq_b);
    put(32'hDEAD_BEEF, 1'b0);
    check_step("frames after E while a NACK is outstanding", 0, 2, 0);
    send_frame(seq_a);
    send_frame(seq_b);
    next_seq = seq_b + 1;
    check_step("resend after the cut frame", 0, 0, 0);
    check_delivered("resend after the cut frame");

    // with nothing outstanding an erroneous word outside a frame is ignored
    hit(32'h0BAD_0000, 1'b0);
    hit(idle_word().data, 1'b1);
    check_step("erroneous words with nothing outstanding", 0, 0, 0);

    // The report in the cycle of an erroneous word with a NACK outstanding:
    // one request, unmarked.
    add_packet(4, 30);
    seq_a = take_frame(4);
    next_seq = seq_a;
    send_frame(seq_a, -1, 1'b1);
    wait_hold_off();
    check_step("bad CRC before the report", 1, 0, 1);
    @(negedge clk);
    ml_rx_valid    = 1'b1;
    ml_rx_data     = 32'h5EED_0100;
    ml_rx_control  = 1'b0;
    ml_rx_error    = 1'b1;
    ml_rx_switch   = 1'b0;
    ml_tx_reported = 1'b1;
    hit_cycle      = cycle_now();
    @(negedge clk);
    ml_rx_valid    = 1'b0;
    ml_tx_reported = 1'b0;
    check_step("report with an erroneous word", 0, 0, 1);
    expect_nack_again("report with an erroneous word");

    // a marked NACK starts no hold-off: an erroneous word just after it asks again, unmarked
    wait_hold_off();
    partner_reported();
    if (!nack_marks[nack_marks.size() - 1])
      fail("report after the hold-off: NACK request not marked");
    hit(32'h5EED_0200, 1'b0);
    check_step("erroneous word after a marked NACK", 0, 0, 2);
    expect_nack_again("erroneous word after a marked NACK");
    send_frame(seq_a);
    next_seq = seq_a + 1;
    check_step("resend after the report", 0, 0, 0);
    check_delivered("resend after the report");

    // BC frames alike: a hit on the BC word of the resend asks again
    bc_enable = 1'b1;
    idle(20);
    seq_a = next_seq;
    send_bc_frame(seq_a, 8'h5A, 64'h0123_4567_89AB_CDEF, 2);
    check_step("BC frame with an erroneous word", 1, 0, 1);
    wait_hold_off();
    send_bc_frame(seq_a, 8'h5A, 64'h0123_4567_89AB_CDEF, 0);
    check_step("hit on the BC word of the resend", 0, 1, 1);
    expect_nack_again("hit on the BC word of the resend");
    send_bc_frame(seq_a, 8'h5A, 64'h0123_4567_89AB_CDEF);
    next_seq = seq_a + 1;
    check_step("BC resend after the hit", 0, 0, 0);
    expect_equal("BC message committed", bc_in_valid, 1);
    expect_equal("BC message channel", bc_in_channel, 8'h5A);
    if (bc_in_data != 64'h0123_4567_89AB_CDEF)
      fail($sformatf("BC message data %h", bc_in_data));
    @(negedge clk);
    bc_in_take = 1'b1;
    @(negedge clk);
    bc_in_take = 1'b0;
    bc_enable  = 1'b0;
    idle(5);

    expect_equal("packets counted", packets_in, packets_expected);
    if (planted("lose_packet"))
      packets_expected++;
    expect_equal("packets delivered", packets_in, packets_expected);

    if (errors == 0 && steps == STEPS) begin
      $display("link_rx_smoke: PASS (%0d steps, %0d packets)", steps, packets_in);
      $finish;
    end else
      $fatal(1, "link_rx_smoke: FAIL (%0d errors, %0d of %0d steps)", errors, steps, STEPS);
  end

  initial begin
    #(PERIOD * 200000);
    $fatal(1, "link_rx_smoke: FAIL (time-out)");
  end

endmodule
