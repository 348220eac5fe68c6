  // Broadcast under faults. Each case measures the worst latency of the
  // messages that a fault reaches against the fault-free bound plus the
  // figure that the specification derives for that fault, and ends with the
  // broadcast scoreboard: every copy once, in order, and every missing copy
  // counted in BC_DROPPED or inside a loss window.
  localparam real BC_CORRUPT_4_LANES_NS = 2920;
  localparam real BC_CORRUPT_3_LANES_NS = 3290;
  localparam real BC_FCT_LOST_NS = 36000;
  localparam real BC_LANE_LOST_4_LANES_NS = 4430;
  localparam real BC_LANE_LOST_3_LANES_NS = 5210;

  // Planted faults of neg_bc_faults. Each one spoils the input of one check.
  localparam int BC_PLANT_NONE = 0;
  localparam int BC_PLANT_NO_REQUESTS = 1;
  localparam int BC_PLANT_EDF_AS_CUT = 2;
  localparam int BC_PLANT_OTHER_MESSAGE = 3;
  localparam int BC_PLANT_NO_FAULT_MARGIN = 4;
  localparam int BC_PLANT_NO_DROP_EXPECTED = 5;
  localparam int BC_PLANT_SWITCH_EDF_CYCLE = 6;
  int bc_fault_plant = BC_PLANT_NONE;

  // Resend requests met by first-time BC frames, by port, kind (0 NACK, 1 map
  // switch, 2 retry timer) and the words of the frame selected when the
  // request was taken: 1 the BC word, 2 and 3 the data words, 4 the EDF. A
  // request before the EDF must end the frame with an EDF_ABORT and send the
  // same message again as a first-time frame; one in the EDF's cycle finds
  // the frame complete.
  localparam int BC_REQUEST_NACK = 0, BC_REQUEST_SWITCH = 1, BC_REQUEST_TIMER = 2;

  bit    bc_withdraw_watch;
  int    bc_request_hits [3][3][5];
  int    bc_withdrawals [3];
  int    bc_same_message [3];
  int    bc_rule_errors [3];
  string bc_rule_first [3];

  function automatic void bc_rule_error(int port, string text);
    if (bc_rule_errors[port] == 0) bc_rule_first[port] = $sformatf("%s at %0.3f us", text, now_us());
    bc_rule_errors[port]++;
  endfunction

  for (genvar p = 0; p < 3; p++) begin : g_bc_withdraw
    int          words = 0;
    bit          abort_due = 0;
    bit          resend_again = 0;
    logic [71:0] message, withdrawn_message;

    always @(posedge `TB_CLK_CORE) begin
      int position, kind;
      bit bc_word, end_edf, end_abort;
      if (!bc_withdraw_watch || `TB_LINK(p).transmit.clearing || !`TB_LINK(p).up) begin
        words = 0;
        abort_due = 0;
        resend_again = 0;
      end else begin
        bc_word = `TB_LINK(p).transmit.advance && `TB_LINK(p).transmit.pick == 4'd5 && `TB_LINK(p).transmit.pick_first &&
                  `TB_LINK(p).transmit.pick_code == 8'hFD;
        end_edf = words > 0 && `TB_LINK(p).transmit.advance && `TB_LINK(p).transmit.pick == 4'd7;
        end_abort = words > 0 && `TB_LINK(p).transmit.advance && `TB_LINK(p).transmit.pick == 4'd8;
        position = words;
        if (bc_word) position = 1;
        else if (words > 0 && `TB_LINK(p).transmit.advance && `TB_LINK(p).transmit.pick == 4'd6 && `TB_LINK(p).transmit.pick_bc)
          position = words + 1;
        else if (end_edf) position = 4;

        // a new first-time frame after a withdrawal carries the withdrawn message
        if (bc_word) begin
          message = `TB_LINK(p).transmit.bc_head;
          if (resend_again) begin
            if (message == withdrawn_message) bc_same_message[p]++;
            else bc_rule_error(p, $sformatf("port %0d: message %018h sent after the withdrawal of %018h", p, message, withdrawn_message));
            resend_again = 0;
          end
        end

        if (`TB_LINK(p).transmit.resend_now && position > 0 && !end_abort) begin
          kind = `TB_LINK(p).transmit.timer_expired ? BC_REQUEST_TIMER :
                 `TB_LINK(p).transmit.resend_request ? BC_REQUEST_SWITCH : BC_REQUEST_NACK;
          bc_request_hits[p][kind][position]++;
          if (position < 4 || bc_fault_plant == BC_PLANT_EDF_AS_CUT) abort_due = 1;
        end

        if (end_edf) begin
          if (abort_due) bc_rule_error(p, $sformatf("port %0d: BC frame completed after a resend request in its words", p));
          abort_due = 0;
          words = 0;
        end else if (end_abort) begin
          if (!abort_due) bc_rule_error(p, $sformatf("port %0d: BC frame withdrawn without a resend request in its words", p));
          bc_withdrawals[p]++;
          withdrawn_message = bc_fault_plant == BC_PLANT_OTHER_MESSAGE ? ~message : message;
          resend_again = 1;
          abort_due = 0;
          words = 0;
        end else
          words = position;
      end
    end
  end

  // Map-switch requests met by first-time BC frames, by the word due when the
  // request was taken: 1 the first data word, 2 the second, 3 the EDF. Bin 4
  // holds requests in the EDF's own cycle and bin 0 those in the BC word's
  // cycle or with the EDF_ABORT already due. A frame with such a request
  // must be withdrawn whole, so the next new frame reuses its sequence
  // number, retry write address and message.
  localparam int BC_SWITCH_DUE_MINIMUM = 10;

  int    bc_switch_due [3][5];
  int    bc_switch_withdrawn [3];
  int    bc_switch_resent [3];
  int    bc_switch_unresolved [3];
  int    bc_switch_errors [3];
  string bc_switch_first [3];

  function automatic void bc_switch_error(int port, string text);
    if (bc_switch_errors[port] == 0) bc_switch_first[port] = $sformatf("%s at %0.3f us", text, now_us());
    bc_switch_errors[port]++;
  endfunction

  for (genvar p = 0; p < 3; p++) begin : g_bc_switch_due
    bit          switch_taken = 0;
    bit          resend_due = 0;
    logic [71:0] frame_message, withdrawn_message;
    logic [7:0]  withdrawn_seq;
    logic [10:0] withdrawn_start;

    always @(posedge `TB_CLK_CORE) begin
      int due;
      bit first_time_bc, bc_word, new_frame, end_edf, end_abort;
      if (!bc_withdraw_watch || `TB_LINK(p).transmit.clearing || !`TB_LINK(p).up) begin
        if (resend_due) bc_switch_unresolved[p]++;
        switch_taken = 0;
        resend_due = 0;
      end else begin
        first_time_bc = `TB_LINK(p).transmit.frame_active && `TB_LINK(p).transmit.frame_bc && !`TB_LINK(p).transmit.frame_resend;
        new_frame = `TB_LINK(p).transmit.advance && `TB_LINK(p).transmit.pick == 4'd5 && `TB_LINK(p).transmit.pick_first;
        bc_word = new_frame && `TB_LINK(p).transmit.pick_code == 8'hFD;
        end_edf = first_time_bc && `TB_LINK(p).transmit.advance && `TB_LINK(p).transmit.pick == 4'd7;
        end_abort = first_time_bc && `TB_LINK(p).transmit.advance && `TB_LINK(p).transmit.pick == 4'd8;

        // first new frame after a withdrawal
        if (new_frame && resend_due) begin
          if (!bc_word || `TB_LINK(p).transmit.pick_byte2 != withdrawn_seq ||
              `TB_LINK(p).transmit.write_address != withdrawn_start || `TB_LINK(p).transmit.bc_head != withdrawn_message)
            bc_switch_error(p, $sformatf("port %0d: withdrawn frame seq %0d at %0d with %018h followed by code %02h seq %0d at %0d with %018h",
                                         p, withdrawn_seq, withdrawn_start, withdrawn_message, `TB_LINK(p).transmit.pick_code,
                                         `TB_LINK(p).transmit.pick_byte2, `TB_LINK(p).transmit.write_address,
                                         `TB_LINK(p).transmit.bc_head));
          else
            bc_switch_resent[p]++;
          resend_due = 0;
        end
        if (bc_word) begin
          frame_message = `TB_LINK(p).transmit.bc_head;
          switch_taken = 0;
        end

        // class of the request by the word due
        if (`TB_LINK(p).transmit.resend_now && `TB_LINK(p).transmit.resend_request && !`TB_LINK(p).transmit.timer_expired &&
            (first_time_bc || bc_word)) begin
          if (end_edf) due = 4;
          else if (bc_word || `TB_LINK(p).transmit.abort) due = 0;
          else due = `TB_LINK(p).transmit.frame_issued + 1;
          if (due > 4) due = 0;
          bc_switch_due[p][due]++;
          if (due == 3 && bc_fault_plant == BC_PLANT_SWITCH_EDF_CYCLE) bc_switch_due[p][4]++;
          if (!end_edf) switch_taken = 1;
        end

        if (end_edf) begin
          if (switch_taken) bc_switch_error(p, $sformatf("port %0d: BC frame seq %0d completed after a map-switch request",
                                                         p, `TB_LINK(p).transmit.frame_seq));
          switch_taken = 0;
        end else if (end_abort && switch_taken) begin
          bc_switch_withdrawn[p]++;
          withdrawn_seq = `TB_LINK(p).transmit.frame_seq;
          withdrawn_start = `TB_LINK(p).transmit.frame_start;
          withdrawn_message = frame_message;
          resend_due = 1;
          switch_taken = 0;
        end else if (end_abort)
          switch_taken = 0;
      end
    end
  end

  function automatic int bc_switch_total(int bin);
    int total = 0;
    for (int port = 0; port < 3; port++) total += bc_switch_due[port][bin];
    return total;
  endfunction

  function automatic bit bc_switch_due_covered();
    for (int bin = 1; bin <= 3; bin++)
      if (bc_switch_total(bin) < BC_SWITCH_DUE_MINIMUM) return 0;
    return 1;
  endfunction

  function automatic int bc_hits(int kind, int position);
    int total = 0;
    for (int port = 0; port < 3; port++) total += bc_request_hits[port][kind][position];
    return total;
  endfunction

  function automatic string bc_hits_text(int kind);
    return $sformatf("requests taken at the BC word %0d, first data word %0d, second data word %0d, EDF %0d",
                     bc_hits(kind, 1), bc_hits(kind, 2), bc_hits(kind, 3), bc_hits(kind, 4));
  endfunction

  function automatic bit bc_kind_covered(int kind);
    for (int position = 1; position <= 4; position++)
      if (bc_hits(kind, position) == 0) return 0;
    return 1;
  endfunction

  function automatic void bc_withdraw_clear();
    for (int port = 0; port < 3; port++) begin
      bc_withdrawals[port] = 0;
      bc_same_message[port] = 0;
      bc_rule_errors[port] = 0;
      bc_rule_first[port] = "none";
      for (int kind = 0; kind < 3; kind++)
        for (int position = 0; position < 5; position++) bc_request_hits[port][kind][position] = 0;
      for (int bin = 0; bin < 5; bin++) bc_switch_due[port][bin] = 0;
      bc_switch_withdrawn[port] = 0;
      bc_switch_resent[port] = 0;
      bc_switch_unresolved[port] = 0;
      bc_switch_errors[port] = 0;
      bc_switch_first[port] = "none";
    end
  endfunction

  // map switches with each word due, none in the EDF's cycle, each frame withdrawn whole and sent again next
  task automatic bc_switch_due_verdict(string name);
    int withdrawn = 0, resent = 0, unresolved = 0, errors = 0;
    string first = "none";
    for (int port = 0; port < 3; port++) begin
      withdrawn += bc_switch_withdrawn[port];
      resent += bc_switch_resent[port];
      unresolved += bc_switch_unresolved[port];
      errors += bc_switch_errors[port];
      if (bc_switch_errors[port] > 0 && first == "none") first = bc_switch_first[port];
    end
    // one format string per call, because Verilator takes a concatenated format for a number
    verdict({name, "_switch_due"}, bc_switch_due_covered() && bc_switch_total(4) == 0 && errors == 0 && withdrawn > 0,
            {$sformatf("map-switch requests with the first data word due %0d, second data word %0d, EDF %0d (at least %0d each), ",
                       bc_switch_total(1), bc_switch_total(2), bc_switch_total(3), BC_SWITCH_DUE_MINIMUM),
             $sformatf("in the EDF's cycle %0d, in the BC word's cycle or with the EDF_ABORT due %0d; %0d frames withdrawn, ",
                       bc_switch_total(4), bc_switch_total(0), withdrawn),
             $sformatf("%0d sent again next with their number, start and message, %0d cut by a session clear or the window's end, ",
                       resent, unresolved),
             $sformatf("%0d errors, first: %s", errors, first)});
  endtask

  // every kind of request on every word, and the withdrawal rule kept
  task automatic bc_withdraw_verdicts(string name, int kinds_mask = 3'b111, bit word_checks = 1);
    string kind_names[3] = '{"nack", "switch", "timer"};
    int withdrawals = 0, same = 0, errors = 0;
    string first = "none";
    for (int kind = 0; kind < 3; kind++)
      if (kinds_mask[kind] && word_checks)
        verdict({name, "_", kind_names[kind]}, bc_kind_covered(kind), bc_hits_text(kind));
    if (kinds_mask[BC_REQUEST_SWITCH]) bc_switch_due_verdict(name);
    for (int port = 0; port < 3; port++) begin
      withdrawals += bc_withdrawals[port];
      same += bc_same_message[port];
      errors += bc_rule_errors[port];
      if (bc_rule_errors[port] > 0 && first == "none") first = bc_rule_first[port];
    end
    verdict({name, "_withdraw"}, errors == 0 && withdrawals > 0,
            $sformatf("%0d BC frames withdrawn, %0d of their messages seen again as the next first-time BC frame, %0d errors, first: %s",
                      withdrawals, same, errors, first));
  endtask

  // router broadcast enabled everywhere, partners too
  task automatic bc_fault_start(real limit_us = 3000);
    start_up(limit_us);
    bc_enable_ports(3'b111, 3'b111);
  endtask

  function automatic void bc_flood_all(bit on);
    for (int port = 0; port < 3; port++) partner_set(port, "bc_flood", 0, on);
  endfunction

  // BR-1: requests of each kind land on the words of first-time BC frames
  // while every partner floods messages, so that every output sends BC
  // frames back to back. Data stops first: under a flood the transmit BC
  // queue holds messages while data frames take their share of the line, so
  // a packet that enters after a queued message can leave before it, which
  // the scoreboard would count as a message overtaken.
  task automatic bc_withdraw_sweep(string name, int kinds_mask = 3'b111, bit word_checks = 1);
    bit up;
    real start;
    bc_withdraw_clear();
    settle({name, "_quiet"});
    if (bc_fault_plant != BC_PLANT_NO_REQUESTS) bc_flood_all(1);
    run_us(20);
    bc_withdraw_watch = 1;

    // NACKs: a data word flipped on the way into a partner, one port after another
    start = now_us();
    if (kinds_mask[BC_REQUEST_NACK] && bc_fault_plant != BC_PLANT_NO_REQUESTS)
      while (!bc_kind_covered(BC_REQUEST_NACK) && now_us() - start < 400) begin
        for (int port = 0; port < 3; port++) partner_set(port, "rx_flip_data", $urandom_range(0, 3), 1);
        run_us(4 + $urandom_range(0, 100) / 100.0);
      end

    // map switches: a lane lost and restored at every partner's transmitter, then at its receiver
    start = now_us();
    if (kinds_mask[BC_REQUEST_SWITCH] && bc_fault_plant != BC_PLANT_NO_REQUESTS)
      for (int round = 0; !(bc_kind_covered(BC_REQUEST_SWITCH) && bc_switch_due_covered()) && now_us() - start < 2000; round++) begin
        for (int port = 0; port < 3; port++) partner_set(port, round % 2 ? "rx_kill" : "kill", (round / 2) % 4, 1);
        run_us(25);
        for (int port = 0; port < 3; port++) partner_set(port, round % 2 ? "rx_kill" : "kill", (round / 2) % 4, 0);
        wait_up(300, 15, up);
        run_us(5);
      end

    // Retry timer: shorter than the round trip. Back to back BC frames are
    // acknowledged too often for it to expire, so a message every
    // microsecond from each partner runs beside data frames instead.
    bc_flood_all(0);
    start = now_us();
    if (kinds_mask[BC_REQUEST_TIMER] && bc_fault_plant != BC_PLANT_NO_REQUESTS) begin
      traffic(1, 0, 0, 0.4);
      bc_sources(1);
      for (int timeout = 37; !bc_kind_covered(BC_REQUEST_TIMER) && now_us() - start < 400; timeout += 7) begin
        spi_write(15'h008, 32'(timeout));
        run_us(20);
        if (timeout > 100) timeout = 30;
      end
      bc_sources(0);
    end
    spi_write(15'h008, 32'd2400);
    run_us(10);

    bc_withdraw_watch = 0;
    bc_settle();
    bc_withdraw_verdicts(name, kinds_mask, word_checks);
  endtask

  // worst latency at the given ports of the messages sent in one window
  function automatic real bc_worst(logic [2:0] ports);
    real worst = 0;
    for (int port = 0; port < 3; port++)
      if (ports[port] && get(port, "bc_latency_max_ns") > worst) worst = get(port, "bc_latency_max_ns");
    return worst;
  endfunction

  function automatic real bc_count(logic [2:0] ports);
    real total = 0;
    for (int port = 0; port < 3; port++)
      if (ports[port]) total += get(port, "bc_latency_count");
    return total;
  endfunction

  // One message from partner 0 with a fault on its way, measured at ports 1
  // and 2: either a word of its own BC frame corrupted (word 0 to 3), or
  // (word 4) a data word of the frame that partner 0 is sending when the
  // message is queued, so that the BC frame follows the corrupted frame.
  task automatic bc_one_fault(string name, int word, real bound_ns);
    string evidence = word < 4 ? "bc_corrupted" : "corrupted_data";
    real evidence_before = get(0, evidence);
    real start, worst;
    bc_settle();
    run_us(10);
    bc_clear_latency();
    if (word < 4)
      partner_set(0, "bc_corrupt", word, 1);
    else begin
      for (int vc = 0; vc < 8; vc++) partner_set(0, "corrupt_data", vc, 1);
      start = now_us();
      while (get(0, evidence) == evidence_before && now_us() - start < 50) run_us(0.01);
      for (int vc = 0; vc < 8; vc++) partner_set(0, "corrupt_data", vc, 0);
    end
    partner_set(0, "bc_send", 1, 0);
    run_us(25);
    bc_settle();
    worst = bc_worst(3'b110);
    verdict(name, bc_count(3'b110) == 2 && worst <= bound_ns && get(0, evidence) > evidence_before,
            $sformatf("worst %0.0f ns against %0.0f ns over %0.0f copies; %0.0f %s at partner 0",
                      worst, bound_ns, bc_count(3'b110), get(0, evidence) - evidence_before, evidence));
  endtask

  // a corrupted frame ahead of the message, and each word of its own BC frame corrupted
  task automatic bc_corrupt_cases(string name, int lanes);
    real bound_ns = lanes == 4 ? BC_BOUND_4_LANES_NS + BC_CORRUPT_4_LANES_NS : BC_BOUND_3_LANES_NS + BC_CORRUPT_3_LANES_NS;
    string words[5] = '{"bc_word", "data1", "data2", "edf", "frame_ahead"};
    if (bc_fault_plant == BC_PLANT_NO_FAULT_MARGIN) bound_ns = lanes == 4 ? BC_BOUND_4_LANES_NS : BC_BOUND_3_LANES_NS;
    for (int word = 0; word < 5; word++)
      bc_one_fault($sformatf("%s_%0d_lanes_%s", name, lanes, words[word]), word, bound_ns);
  endtask

  // The BC FCT that returns the credits of eight messages is lost: port 1's
  // partner withholds its credit while eight messages arrive, then drops the
  // first BC FCT it sends. A ninth message waits for the BC turn of the FCT
  // refresh.
  task automatic bc_fct_case(string name, int lanes);
    real bound_ns = (lanes == 4 ? BC_BOUND_4_LANES_NS : BC_BOUND_3_LANES_NS) + BC_FCT_LOST_NS;
    real dropped_before = get(1, "bc_fcts_dropped");
    real worst;
    if (bc_fault_plant == BC_PLANT_NO_FAULT_MARGIN) bound_ns -= BC_FCT_LOST_NS;
    bc_settle();
    partner_set(1, "bc_withhold", 0, 1);
    partner_set(0, "bc_send", 8, 0);
    run_us(15);
    partner_set(1, "bc_drop_fct", 0, 1);
    partner_set(1, "bc_withhold", 0, 0);
    run_us(3);
    bc_clear_latency();
    partner_set(0, "bc_send", 1, 0);
    run_us(60);
    bc_settle();
    worst = bc_worst(3'b010);
    verdict(name, bc_count(3'b010) == 1 && worst <= bound_ns && get(1, "bc_fcts_dropped") > dropped_before,
            $sformatf("ninth message at port 1 after %0.0f ns against %0.0f ns; %0.0f BC FCT dropped by partner 1, port 2 worst %0.0f ns",
                      worst, bound_ns, get(1, "bc_fcts_dropped") - dropped_before, bc_worst(3'b100)));
  endtask

  // A lane lost on the link into the router (port 0) and on a link out of it
  // (port 1). Partner 0 sends four messages, one every microsecond from the
  // loss, so that the messages meet the loss and its resume.
  task automatic bc_lane_cases(string name, int lanes, logic [1:0] sides_run = 2'b11);
    real bound_ns = lanes == 4 ? BC_BOUND_4_LANES_NS + BC_LANE_LOST_4_LANES_NS : BC_BOUND_3_LANES_NS + BC_LANE_LOST_3_LANES_NS;
    int lane = lanes == 4 ? 3 : 2;
    int map = lanes == 4 ? 15 : 7;
    string sides[2] = '{"into_router", "from_router"};
    string keys[2] = '{"kill", "rx_kill"};
    int ports[2] = '{0, 1};
    logic [2:0] measured[2] = '{3'b110, 3'b010};
    bit up;
    real worst;
    if (bc_fault_plant == BC_PLANT_NO_FAULT_MARGIN) bound_ns = lanes == 4 ? BC_BOUND_4_LANES_NS : BC_BOUND_3_LANES_NS;
    for (int side = 0; side < 2; side++) begin
      if (!sides_run[side]) continue;
      bc_settle();
      run_us(10);
      bc_clear_latency();
      partner_set(ports[side], keys[side], lane, 1);
      for (int k = 0; k < 4; k++) begin
        partner_set(0, "bc_send", 1, 0);
        run_us(1);
      end
      run_us(40);
      bc_settle();
      worst = bc_worst(measured[side]);
      verdict($sformatf("%s_%0d_lanes_%s", name, lanes, sides[side]), worst <= bound_ns && bc_count(measured[side]) > 0,
              $sformatf("worst %0.0f ns against %0.0f ns over %0.0f copies, lane %0d of port %0d lost; partner %0d lanes %0h",
                        worst, bound_ns, bc_count(measured[side]), lane, ports[side], ports[side],
                        int'(get(ports[side], "lanes_active"))));
      partner_set(ports[side], keys[side], lane, 0);
      wait_up(300, map, up);
      if (!up) verdict($sformatf("%s_%0d_lanes_%s_restore", name, lanes, sides[side]), 0,
                       $sformatf("lanes not back to %0h by %0.1f us", map, now_us()));
    end
  endtask

  task automatic bc_three_lanes();
    bit up;
    spi_write(15'h009, 32'h777);
    for (int port = 0; port < 3; port++) partner_set(port, "lane_enable", 3, 0);
    wait_up(300, 7, up);
    verdict("bc_faults_three_lanes", up, $sformatf("maps 7 at %0.1f us", now_us()));
  endtask

  task automatic bc_faults();
    bc_fault_start();
    bc_withdraw_sweep("bc_faults_br1");
    traffic(1, 0);
    run_us(30);
    bc_corrupt_cases("bc_faults_corrupt", 4);
    bc_fct_case("bc_faults_fct_lost_4_lanes", 4);
    bc_lane_cases("bc_faults_lane_lost", 4);
    bc_three_lanes();
    bc_corrupt_cases("bc_faults_corrupt", 3);
    bc_lane_cases("bc_faults_lane_lost", 3);
    run_us(20);
    drain("bc_faults");
    bc_finish("bc_faults", '{-1, -1, -1});
  endtask

  // BR-3. Port 2 loses every lane with its clock running, then partner 1
  // withholds its BC credit. Every partner sends a message every 12 us, so
  // that each message is alone on its way. While port 2 has no lane, ports 0
  // and 1 exchange every message within the fault-free bound, and once its
  // transmit BC queue is full every copy for it is dropped, counted and
  // traced. PORT_DOWN_TIMEOUT is raised to 100 us meanwhile, so that the
  // port stays connected without lanes. Under the withheld credit ports 0
  // and 2 wait at most the stall time once, and after it not at all.
  task automatic bc_stall(string name = "bc_stall", bit start = 1);
    localparam real STALL_NS = 100000;
    logic [31:0] dropped_before[3], dropped_after[3], events;
    int traced[3], entries, lost;
    real worst;
    bit up;
    if (start) bc_fault_start();
    traffic(1, 0);
    run_us(30);
    bc_trace_drops(traced, entries);

    // lanes of port 2 lost, its clock running
    spi_write(15'h006, 32'd7500);
    for (int port = 0; port < 3; port++) spi_read_checked(port_register(port, 'h22), dropped_before[port]);
    bc_sources(12);
    run_us(10);
    bc_clear_latency();
    for (int lane = 0; lane < 4; lane++) partner_set(2, "kill", lane, 1);
    run_us(85);
    bc_sources(0);
    bc_settle(20);
    worst = get(0, "bc_latency_alone_max_ns") > get(1, "bc_latency_alone_max_ns") ? get(0, "bc_latency_alone_max_ns")
                                                                                  : get(1, "bc_latency_alone_max_ns");
    verdict({name, "_lanes_others"}, worst <= BC_BOUND_4_LANES_NS && get(0, "bc_latency_alone_count") > 0 &&
            get(1, "bc_latency_alone_count") > 0,
            $sformatf("ports 0 and 1 worst %0.0f ns against %0.0f ns while port 2 has no lane; %s", worst, BC_BOUND_4_LANES_NS,
                      bc_latency_text()));
    for (int port = 0; port < 3; port++) spi_read_checked(port_register(port, 'h22), dropped_after[port]);
    bc_trace_drops(traced, entries);
    spi_read_checked(15'h004, events);
    lost = bc_fault_plant == BC_PLANT_NO_DROP_EXPECTED ? 0 : 2;
    verdict({name, "_lanes_dropped"}, dropped_after[lost] > dropped_before[lost] && traced[lost] > 0 &&
            traced[lost] <= dropped_after[lost] - dropped_before[lost] && events[8] &&
            dropped_after[(lost + 1) % 3] == dropped_before[(lost + 1) % 3] &&
            dropped_after[(lost + 2) % 3] == dropped_before[(lost + 2) % 3],
            $sformatf("BC_DROPPED rose by %0d %0d %0d, %0d of port 2's traced as 0x22 (%0d %0d on ports 0 and 1), EVENTS %03h",
                      dropped_after[0] - dropped_before[0], dropped_after[1] - dropped_before[1],
                      dropped_after[2] - dropped_before[2], traced[2], traced[0], traced[1], events[8:0]));
    spi_write(15'h004, 32'h100);
    for (int lane = 0; lane < 4; lane++) partner_set(2, "kill", lane, 0);
    spi_write(15'h006, 32'd375);
    wait_up(3000, 15, up);
    verdict({name, "_lanes_rejoin"}, up, $sformatf("port 2 up again at %0.1f us", now_us()));
    run_us(20);

    // partner 1 withholds BC credit: its queue fills, one message waits for the stall time, later ones not at all
    for (int port = 0; port < 3; port++) spi_read_checked(port_register(port, 'h22), dropped_before[port]);
    bc_trace_drops(traced, entries);
    bc_clear_latency();
    partner_set(1, "bc_withhold", 0, 1);
    bc_sources(12);
    run_us(220);
    worst = bc_worst(3'b101);
    verdict({name, "_credit_wait"}, worst <= STALL_NS + BC_BOUND_4_LANES_NS && worst > BC_BOUND_4_LANES_NS,
            $sformatf("ports 0 and 2 worst %0.0f ns against the stall time and the bound, %0.0f ns, while port 1 fills and stalls",
                      worst, STALL_NS + BC_BOUND_4_LANES_NS));
    bc_clear_latency();
    run_us(100);
    worst = get(0, "bc_latency_alone_max_ns") > get(2, "bc_latency_alone_max_ns") ? get(0, "bc_latency_alone_max_ns")
                                                                                  : get(2, "bc_latency_alone_max_ns");
    verdict({name, "_credit_others"}, worst <= BC_BOUND_4_LANES_NS && get(0, "bc_latency_alone_count") > 0 &&
            get(2, "bc_latency_alone_count") > 0,
            $sformatf("ports 0 and 2 worst %0.0f ns against %0.0f ns after the stall time; %s", worst, BC_BOUND_4_LANES_NS,
                      bc_latency_text()));
    bc_sources(0);
    bc_settle(20);
    for (int port = 0; port < 3; port++) spi_read_checked(port_register(port, 'h22), dropped_after[port]);
    bc_trace_drops(traced, entries);
    if (bc_fault_plant == BC_PLANT_NO_DROP_EXPECTED) traced[1] = traced[0];
    verdict({name, "_credit_dropped"}, dropped_after[1] > dropped_before[1] && traced[1] == dropped_after[1] - dropped_before[1] &&
            dropped_after[0] == dropped_before[0] && dropped_after[2] == dropped_before[2],
            $sformatf("BC_DROPPED rose by %0d %0d %0d, %0d 0x22 entries for port 1", dropped_after[0] - dropped_before[0],
                      dropped_after[1] - dropped_before[1], dropped_after[2] - dropped_before[2], traced[1]));
    partner_set(1, "bc_withhold", 0, 0);
    run_us(50);
    drain(name);
    bc_finish(name, '{-1, -1, -1});
  endtask

  // BC transfers into a unit in reset, beside the reset guard of the data path
  always @(posedge `TB_CLK_CORE) begin
    if (|(dut.bc_out_valid & port_in_reset)) guard_hit($sformatf("BC copy into a port in reset (ports %b)", dut.bc_out_valid & port_in_reset));
    if (|(dut.bc_in_take & port_in_reset)) guard_hit($sformatf("BC take from a port in reset (ports %b)", dut.bc_in_take & port_in_reset));
    if (`TB_RST_FABRIC === 1'b1 && |(dut.bc_in_valid | dut.bc_room_valid))
      guard_hit("BC message or room into the crossbar in reset");
    if (`TB_RST_REGISTERS === 1'b1 && dut.host_bc_take === 1'b1) guard_hit("host message taken from the register file in reset");
  end

  // A reset alone in mid-broadcast, with a message from every partner every
  // 3 us. The first cycle after the reset meets a transfer, messages lost by
  // the reset are counted in BC_DROPPED of the port or fall in its loss
  // window, and none is duplicated.
  task automatic bc_reset(string kind);
    logic [31:0] value, dropped_before[3], dropped[3];
    logic [55:0] miso;
    bit up, sending, aligned;
    real released;
    int expected[3] = '{0, 0, 0};
    bc_fault_start();
    traffic(1, 1);
    bc_sources(3);
    run_us(30);
    snapshot();
    for (int port = 0; port < 3; port++) spi_read_checked(port_register(port, 'h22), dropped_before[port]);
    aligned = 0;
    case (kind)
      "bc_reset_pin": begin
        reset_n = 1'b0;
        run_us(1);
        reset_n = 1'b1;
        @(negedge osc_in_reset);
        released = now_us();
        spi_frame(56, {1'b1, 15'h017, 40'd0}, miso);
        verdict("bc_reset_pin_first_frame", read_answer(miso, 32'd7500),
                $sformatf("read of BC_STALL_TIME from %0.3f us, rst_osc released at %0.3f us: status %02h, turnaround %02h, data %08h",
                          released, released, miso[55:48], miso[39:32], miso[31:0]));
        aligned = 1;
      end
      "bc_reset_core": begin
        spi_write(15'h017, 32'd1234);
        write_done = 0;
        fork
          begin
            spi_write(15'h002, 32'h1);
            write_done = 1;
          end
        join_none
        @(posedge core_in_reset);
        @(negedge core_in_reset);
        released = now_us();
        while (!write_done) #(SCK_HALF_PS);
        spi_frame(56, {1'b1, 15'h017, 40'd0}, miso);
        verdict("bc_reset_core_first_frame", read_answer(miso, 32'd7500),
                $sformatf("BC_STALL_TIME read after rst_core released at %0.3f us: status %02h, turnaround %02h, data %08h",
                          released, miso[55:48], miso[39:32], miso[31:0]));
        aligned = 1;
      end
      "bc_reset_rx": begin
        write_done = 0;
        fork
          begin
            spi_write(15'h002, 32'h200);
            write_done = 1;
          end
        join_none
        @(posedge rx_in_reset[1]);
        @(negedge rx_in_reset[1]);
        released = now_us();
        sending = partner_sending(1);
        while (!write_done) #(SCK_HALF_PS);
        verdict("bc_reset_rx_first_cycle", sending,
                $sformatf("rst_rx[1] released at %0.3f us with partner 1 sending frames and messages on four lanes", released));
        expected[1] = -1;
        aligned = 1;
      end
      "bc_reset_port": begin
        write_done = 0;
        fork
          begin
            spi_write(15'h002, 32'h10);
            write_done = 1;
          end
        join_none
        @(posedge port_in_reset[0]);
        @(negedge port_in_reset[0]);
        released = now_us();
        sending = partner_sending(0);
        while (!write_done) #(SCK_HALF_PS);
        verdict("bc_reset_port_first_cycle", sending,
                $sformatf("port reset of port 0 released at %0.3f us with partner 0 sending frames and messages", released));
        expected[0] = -1;
        aligned = 1;
      end
      "bc_reset_lane": begin
        write_done = 0;
        fork
          begin
            spi_write(lane_register(2, 1, 0), 32'h1);
            write_done = 1;
          end
        join_none
        @(posedge lane_reset_strobe[9]);
        @(negedge lane_reset_strobe[9]);
        released = now_us();
        sending = partner_sending(2);
        while (!write_done) #(SCK_HALF_PS);
        verdict("bc_reset_lane_first_cycle", sending,
                $sformatf("lane reset of lane 9 released at %0.3f us with partner 2 sending on four lanes", released));
        aligned = 1;
      end
      default: ;
    endcase
    if (!aligned) verdict({kind, "_aligned"}, 0, "unknown reset");

    // a core reset clears the enables, the routes and the counters
    if (kind == "bc_reset_pin" || kind == "bc_reset_core") begin
      while (status[0] !== 1'b1) run_us(1);
      program_routes();
      wait_up(3000, 15, up);
      bc_enable_ports(3'b111, 3'b111);
      for (int port = 0; port < 3; port++) dropped_before[port] = 0;
      expected = '{-1, -1, -1};
    end
    run_us(20);
    wait_up(3000, 15, up);
    verdict({kind, "_rejoin"}, up, $sformatf("all ports up at %0.1f us", now_us()));
    run_us(30);
    bc_sources(0);
    drain(kind);
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h22), dropped[port]);
      if (expected[port] == 0) expected[port] = dropped_before[port];
    end
    bc_reset_counted(kind, kind == "bc_reset_port" ? 1 : kind == "bc_reset_lane" ? 2 : 0, dropped_before, dropped);
    bc_finish(kind, expected);
  endtask

  // A port reset drops the messages in the port's queues and those for it
  // while it is quiesced, and a lane reset loses none.
  task automatic bc_reset_counted(string kind, int mode, logic [31:0] start[3], logic [31:0] finish[3]);
    verdict({kind, "_counted"}, (mode != 1 || finish[0] > start[0]) &&
            (mode != 2 || (finish[0] == start[0] && finish[1] == start[1] && finish[2] == start[2])),
            $sformatf("BC_DROPPED %0d %0d %0d, before the reset %0d %0d %0d", finish[0], finish[1], finish[2],
                      start[0], start[1], start[2]));
  endtask

  // Every new check of the broadcast fault cases, failing on a bad input.
  // The run script passes this case only when exactly these checks fail.
  task automatic neg_bc_faults();
    logic [31:0] start[3], finish[3];
    bc_fault_start();

    // No request at all, map switches with the EDF due counted in the EDF's
    // cycle as well, every EDF taken as a cut frame, another message
    // expected after a withdrawal. The switch sweep runs before the timer
    // sweeps turn data on, because its check wants a BC frame next after each
    // withdrawal.
    bc_fault_plant = BC_PLANT_NO_REQUESTS;
    bc_withdraw_sweep("neg_bc_br1_idle");
    bc_fault_plant = BC_PLANT_SWITCH_EDF_CYCLE;
    bc_withdraw_sweep("neg_bc_br1_due", 3'b010, 0);
    bc_fault_plant = BC_PLANT_EDF_AS_CUT;
    bc_withdraw_sweep("neg_bc_br1_edf", 3'b100);
    bc_fault_plant = BC_PLANT_OTHER_MESSAGE;
    bc_withdraw_sweep("neg_bc_br1_message", 3'b100);


    // the bounds without the figure of the fault
    bc_fault_plant = BC_PLANT_NO_FAULT_MARGIN;
    traffic(1, 0);
    run_us(30);
    bc_one_fault("neg_bc_corrupt", 4, BC_BOUND_4_LANES_NS);
    bc_fct_case("neg_bc_fct_lost", 4);
    bc_lane_cases("neg_bc_lane_lost", 4, 2'b10);

    // a port reset that never came
    bc_fault_plant = BC_PLANT_NONE;
    for (int port = 0; port < 3; port++) spi_read_checked(port_register(port, 'h22), start[port]);
    bc_sources(3);
    run_us(20);
    bc_sources(0);
    bc_settle();
    for (int port = 0; port < 3; port++) spi_read_checked(port_register(port, 'h22), finish[port]);
    bc_reset_counted("neg_bc_reset_port", 1, start, finish);

    // the drops of the stalled port looked for on another port
    bc_fault_plant = BC_PLANT_NO_DROP_EXPECTED;
    bc_stall("neg_bc_stall", 0);
    bc_fault_plant = BC_PLANT_NONE;
  endtask

  task automatic bc_faults_dispatch(string name, inout bit known);
    case (name)
      "bc_faults":      bc_faults();
      "bc_stall":       bc_stall();
      "bc_reset_pin", "bc_reset_core", "bc_reset_rx", "bc_reset_port", "bc_reset_lane": bc_reset(name);
      "neg_bc_faults":  neg_bc_faults();
      default:          return;
    endcase
    known = 1;
  endtask
