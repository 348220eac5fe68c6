  // Double faults of the lane-loss protocol. Each case cuts lane 3 of port 0
  // under the permutation load and aims a second fault at one step of the
  // recovery. The checks are tasks of their own, so that neg_double_faults
  // runs the same code on bad inputs.

  localparam real ROW_US = 4 * 1e6 / 60e6;

  // router events of the watched port
  int    double_port = -1;
  real   round_us[$];
  bit    round_change[$];
  real   request_us[$];
  real   timeout_us[$];
  real   crc_us[$];
  bit    crc_outstanding[$];
  real   sdf_us[$];
  int    sdf_seq[$];
  bit    sdf_first[$];
  real   nack_in_us[$];
  int    nack_in_seq[$];
  bit    nack_in_marked[$];
  bit    nack_in_taken[$];
  real   timer_start_us[3];
  real   timer_from_us[$];
  real   nack_out_us[$];
  int    nack_out_seq[$];
  bit    nack_out_marked[$];
  real   router_reported_us, double_switch_us;

  // partner figures at those events
  real   partner_at_report[string];
  real   partner_repeats_at_switch;
  real   answer_us, answer_repeats, answer_periodic;
  real   partner_resend_corrupted_us, partner_timeout_us;
  real   last_answers, last_resends_corrupted, last_timeouts;

  string round_keys[4] = '{"rounds", "change_rounds", "repeat_rounds", "report_rounds"};

  function automatic real periodic_rounds(int port);
    return get(port, "rounds") - get(port, "change_rounds") - get(port, "repeat_rounds") - get(port, "report_rounds");
  endfunction

  for (genvar p = 0; p < 3; p++) begin : g_double
    always @(posedge `TB_CLK_CORE)
      if (double_port == p) begin
        if (dut.g_port[p].multilane.transmit.advance && dut.g_port[p].multilane.transmit.row_start &&
            dut.g_port[p].multilane.transmit.slot_align) begin
          round_us.push_back(now_us());
          round_change.push_back(dut.g_port[p].multilane.transmit.change);
        end
        if (`TB_LINK(p).transmit.out_taken && `TB_LINK(p).transmit.out_kind == 4'd5) begin
          sdf_us.push_back(now_us());
          sdf_seq.push_back(int'(`TB_LINK(p).transmit.out_data[23:16]));
          sdf_first.push_back(`TB_LINK(p).transmit.out_first);
        end
        if (`TB_LINK(p).transmit.out_taken && `TB_LINK(p).transmit.out_kind == 4'd2) begin
          nack_out_us.push_back(now_us());
          nack_out_seq.push_back(int'(`TB_LINK(p).transmit.out_data[15:8]));
          nack_out_marked.push_back(`TB_LINK(p).transmit.out_data[17]);
        end
        if (`TB_LINK(p).transmit.acknowledge && `TB_LINK(p).transmit.rx_nack) begin
          nack_in_us.push_back(now_us());
          nack_in_seq.push_back(int'(`TB_LINK(p).transmit.rx_ack_seq));
          nack_in_marked.push_back(`TB_LINK(p).transmit.rx_nack_repeat);
          nack_in_taken.push_back(`TB_LINK(p).transmit.nack_taken);
        end
        if (`TB_LINK(p).transmit.resend_now) request_us.push_back(now_us());
        if (`TB_RETRY_TIMEOUT[p]) begin
          timeout_us.push_back(now_us());
          timer_from_us.push_back(timer_start_us[p]);
        end
        if (`TB_LINK(p).receive.ev_crc_error) begin
          crc_us.push_back(now_us());
          crc_outstanding.push_back(`TB_LINK(p).receive.nack_outstanding);
        end

        // the partner's answer round, its resend corrupted and its marked NACKs taken as an ACK
        if (get(p, "report_rounds") != last_answers) begin
          last_answers = get(p, "report_rounds");
          answer_us = now_us();
          answer_repeats = get(p, "repeat_rounds");
          answer_periodic = periodic_rounds(p);
        end
        if (get(p, "resends_corrupted") != last_resends_corrupted) begin
          last_resends_corrupted = get(p, "resends_corrupted");
          partner_resend_corrupted_us = now_us();
        end
        if (get(p, "retry_timeouts") != last_timeouts) begin
          last_timeouts = get(p, "retry_timeouts");
          if (partner_timeout_us < 0) partner_timeout_us = now_us();
        end
      end

    // the retry timer reloads while nothing is in flight and whenever base advances
    always @(posedge `TB_CLK_CORE)
      if (`TB_LINK(p).transmit.in_flight == 0 ||
          (`TB_LINK(p).transmit.acknowledge && `TB_LINK(p).transmit.rx_ack_seq != `TB_LINK(p).transmit.base))
        timer_start_us[p] = now_us();

    always @(posedge dut.g_port[p].ml_tx_reported)
      if (double_port == p && router_reported_us < 0) begin
        router_reported_us = now_us();
        foreach (round_keys[i]) partner_at_report[round_keys[i]] = get(p, round_keys[i]);
      end

    always @(posedge `TB_RX_SWITCH(p))
      if (double_port == p && double_switch_us < 0) begin
        double_switch_us = now_us();
        partner_repeats_at_switch = get(p, "repeat_rounds");
      end
  end

  task automatic double_start(int port);
    round_us.delete();
    round_change.delete();
    request_us.delete();
    timeout_us.delete();
    crc_us.delete();
    crc_outstanding.delete();
    sdf_us.delete();
    sdf_seq.delete();
    sdf_first.delete();
    nack_in_us.delete();
    nack_in_seq.delete();
    nack_in_marked.delete();
    nack_in_taken.delete();
    timer_from_us.delete();
    nack_out_us.delete();
    nack_out_seq.delete();
    nack_out_marked.delete();
    router_reported_us = -1;
    double_switch_us = -1;
    answer_us = -1;
    partner_resend_corrupted_us = -1;
    partner_timeout_us = -1;
    last_timeouts = get(port, "retry_timeouts");
    last_answers = get(port, "report_rounds");
    last_resends_corrupted = get(port, "resends_corrupted");
    double_port = port;
  endtask

  function automatic int count_between(real times[$], real from_us, real to_us);
    int count = 0;
    foreach (times[i]) if (times[i] > from_us && times[i] < to_us) count++;
    return count;
  endfunction

  function automatic string at(real time_us);
    return time_us < 0 ? "never" : $sformatf("%0.3f us", time_us);
  endfunction

  // partner figures of a case, taken before its kill
  real double_before[string];
  string double_keys[7] = '{"flips_done", "rx_flips_done", "report_rounds", "repeat_rounds", "rx_resends_corrupted",
                            "resends_corrupted", "repeat_nacks_ignored"};

  function automatic real delta(int port, string key);
    return get(port, key) - double_before[key];
  endfunction

  // Lane 3 of the port cut at the partner's transmitter (kill, the router
  // declares first) or at its receiver (rx_kill, the partner declares first),
  // watched for watch_us.
  task automatic double_kill(int port, string kill_key, real watch_us);
    foreach (double_keys[i]) double_before[double_keys[i]] = get(port, double_keys[i]);
    double_before["flips_done"] = get(port, "flips_done", 0);
    double_before["rx_flips_done"] = get(port, "rx_flips_done", 0);
    partner_set(port, "mark", 0, 0);
    watch_start(port, 3, kill_key == "rx_kill");
    double_start(port);
    partner_set(port, kill_key, 3, 1);
    run_us(watch_us);
  endtask

  // resume at both ends against the requirement, beside the review's figure
  task automatic double_resume(string name, string derived_from, string derived_into);
    real here, far;
    resume_figures(here, far);
    verdict({name, "_from_router"}, here <= 5,
            $sformatf("first good frame committed at the partner %s after the declaration (derived %s, required within 5 us)",
                      figure(here), derived_from));
    verdict({name, "_into_router"}, far <= 5,
            $sformatf("first good frame committed in the router %s after the declaration (derived %s, required within 5 us)",
                      figure(far), derived_into));
  endtask

  task automatic double_end(string name, int port, string kill_key);
    bit up;
    double_port = -1;
    watch_stop(name);
    partner_set(port, kill_key, 3, 0);
    wait_up(200, 15, up);
    verdict({name, "_restore"}, up, $sformatf("four lanes again at %0.1f us", now_us()));
  endtask


  // NR-4. The partner declares first, and the router's change round leaves
  // before its receiver has switched to the partner's epoch. The partner's
  // answer round, sent once its receiver switches, is then the first round to
  // report the router's epoch, and the router's own answer round stops the
  // partner's repeats before the next one falls due. Every ALIGN word of
  // that answer round is flipped, so the router must keep repeating its
  // change round and hear of its epoch only in the partner's next periodic
  // round, 1,024 rows after the answer round.
  task automatic answer_round_case(string name, bit arm);
    real flips[3], wait_us, periodic, repeats_after, reports, change_us;
    int repeats_sent;
    bit flipped = 1;
    for (int lane = 0; lane < 3; lane++) begin
      flips[lane] = get(0, "flips_done", lane);
      if (arm) partner_set(0, "flip_report_align", lane, 1);
    end
    double_kill(0, "rx_kill", 90);

    for (int lane = 0; lane < 3; lane++) begin
      partner_set(0, "flip_report_align", lane, 0);
      flips[lane] = get(0, "flips_done", lane) - flips[lane];
      if (flips[lane] != 1) flipped = 0;
    end
    reports = delta(0, "report_rounds");
    verdict({name, "_answer_lost"}, flipped && reports == 1 && answer_us > 0,
            $sformatf("partner's answer round at %s, ALIGN words flipped on lanes 0 to 2: %0.0f %0.0f %0.0f; %0.0f answer rounds sent",
                      at(answer_us), flips[0], flips[1], flips[2], reports));

    change_us = -1;
    foreach (round_us[i]) if (round_change[i] && change_us < 0) change_us = round_us[i];
    repeats_sent = count_between(round_us, answer_us, router_reported_us < 0 ? now_us() : router_reported_us);
    wait_us = router_reported_us - answer_us;
    periodic = router_reported_us > 0 ? partner_at_report["rounds"] - partner_at_report["change_rounds"] -
               partner_at_report["repeat_rounds"] - partner_at_report["report_rounds"] - answer_periodic : 0;
    repeats_after = router_reported_us > 0 ? partner_at_report["repeat_rounds"] - answer_repeats : 0;
    verdict({name, "_periodic_report"}, router_reported_us > 0 && answer_us > 0 && periodic == 1 && repeats_after == 0 &&
            wait_us >= 1000 * ROW_US && repeats_sent > 0,
            $sformatf("router's change round at %s, the partner's first report strobed at %s, %0.2f us (%0.0f rows) after the answer round and %0.2f us after the change round (derived up to 68 us); partner rounds in between: %0.0f periodic, %0.0f repeats; the router repeated its change round %0d times",
                      at(change_us), at(router_reported_us), wait_us, wait_us / ROW_US, router_reported_us - change_us,
                      periodic, repeats_after, repeats_sent));
    double_resume(name, "as a lane kill, 4.34 us", "as a lane kill, 4.34 us");
    double_end(name, 0, "rx_kill");
  endtask

  // NR-5. The first ALIGN word of both change rounds is lost, the router's
  // at the partner's receiver and the partner's on its way to the router,
  // so each end switches only on the other's repeat 16 rows later.
  task automatic change_aligns_case(string name, string kill_key, bit arm, string derived_from, string derived_into);
    real flipped_out, flipped_in, partner_switch, router_change;
    int router_repeats;
    if (arm) begin
      partner_set(0, "flip_change_align", 0, 1);
      partner_set(0, "rx_flip_change_align", 0, 1);
    end
    double_kill(0, kill_key, 60);
    partner_set(0, "flip_change_align", 0, 0);
    partner_set(0, "rx_flip_change_align", 0, 0);

    flipped_out = delta(0, "flips_done");
    flipped_in = delta(0, "rx_flips_done");
    verdict({name, "_flipped"}, flipped_out == 1 && flipped_in == 1,
            $sformatf("first change ALIGN on lane 0 flipped: %0.0f from the partner, %0.0f from the router", flipped_out,
                      flipped_in));

    partner_switch = get(0, "rx_switch_time") / 1e9;
    router_change = -1;
    foreach (round_us[i]) if (round_change[i] && router_change < 0) router_change = round_us[i];
    router_repeats = count_between(round_us, router_change, partner_switch);
    verdict({name, "_repeats"}, double_switch_us > 0 && partner_repeats_at_switch - double_before["repeat_rounds"] >= 1 &&
            partner_switch > 0 && router_change > 0 && router_repeats >= 1,
            $sformatf("router switched at %s after %0.0f partner repeats, partner at %s (%0.2f us after the router's change round) after %0d router repeats",
                      at(double_switch_us), partner_repeats_at_switch - double_before["repeat_rounds"], at(partner_switch),
                      partner_switch - router_change, router_repeats));
    double_resume(name, derived_from, derived_into);
    double_end(name, 0, kill_key);
  endtask

  // the last SDF with that number to leave the router before a time
  function automatic int last_sdf(int seq, real before_us);
    int found = -1;
    foreach (sdf_us[i]) if (sdf_seq[i] == seq && sdf_us[i] < before_us) found = i;
    return found;
  endfunction

  // The router's resend of the partner's E, received by the partner with
  // its EDF erroneous after the partner's switch, while the partner's NACK
  // is outstanding. The copy hit is the last SDF of that number to leave the
  // router before the fault. It must be a resend selected after the router's
  // last resend request, and the partner must have committed nothing between
  // its switch and the fault, so that its NACK outstanding is the switch NACK.
  task automatic resend_out_corrupted(string name, output int seq, output real corrupt_us, output real sdf_at);
    int copy;
    real switched = get(0, "rx_switch_time") / 1e9, committed = get(0, "rx_commit_time") / 1e9;
    real request = -1;
    bit resend = 0;
    seq = int'(get(0, "rx_corrupt_sequence"));
    corrupt_us = delta(0, "rx_resends_corrupted") == 1 ? get(0, "rx_corrupt_time") / 1e9 : -1;
    copy = corrupt_us > 0 ? last_sdf(seq, corrupt_us) : -1;
    sdf_at = copy >= 0 ? sdf_us[copy] : -1;
    if (copy >= 0) begin
      resend = !sdf_first[copy];
      foreach (request_us[i]) if (request_us[i] < sdf_at) request = request_us[i];
    end
    verdict({name, "_corrupted"}, copy >= 0 && resend && request > 0 && switched > 0 && switched < corrupt_us &&
            (committed == 0 || committed > corrupt_us),
            $sformatf("%0.0f copies of frame %0d hit at the partner, at %s; that copy's SDF left the router at %s as %s, after the router's last resend request at %s; partner switched at %s, first commit after it at %s",
                      delta(0, "rx_resends_corrupted"), seq, at(corrupt_us), at(sdf_at),
                      copy < 0 ? "nothing" : resend ? "a resend" : "a first sending", at(request), at(switched),
                      at(committed)));
  endtask

  // The router's retry timer recovers frame seq: it expires after from_us,
  // a full period after it last reloaded, with no NACK obeyed in between,
  // and the partner commits the frame only after that.
  task automatic router_timer(string name, int seq, real from_us, string from_what);
    real timeout = -1, advanced = -1, period = 2400 / 75.0;
    real committed = get(0, "rx_commit_time") / 1e9;
    int obeyed = 0;
    foreach (timeout_us[i])
      if (timeout < 0 && timeout_us[i] > from_us) begin
        timeout = timeout_us[i];
        advanced = timer_from_us[i];
      end
    foreach (nack_in_us[i])
      if (nack_in_us[i] > from_us && (timeout < 0 || nack_in_us[i] < timeout) && nack_in_taken[i]) obeyed++;
    verdict({name, "_retry_timer"}, from_us > 0 && timeout > 0 && obeyed == 0 && committed > timeout &&
            timeout - advanced > period - 0.1 && timeout - advanced < period + 0.1,
            $sformatf("router's retry timer expired at %s, %0.2f us after %s and %0.2f us after it last reloaded (period %0.0f us), with %0d NACKs obeyed in between; frame %0d committed at the partner at %s",
                      at(timeout), timeout - from_us, from_what, timeout - advanced, period, obeyed, seq, at(committed)));
  endtask

  // The partner's whole resend of the router's E reaches the router after
  // the router's switch with an invalid symbol in its EDF, while the
  // router's switch NACK is outstanding. The router counts a CRC error for
  // it and sends no unmarked NACK until the partner's retry timer.
  task automatic resend_in_corrupted(string name, output int seq, output real crc_at);
    int nacks_after = 0, crc = -1;
    seq = int'(get(0, "resend_corrupt_sequence"));
    foreach (crc_us[i]) if (crc < 0 && partner_resend_corrupted_us > 0 && crc_us[i] > partner_resend_corrupted_us) crc = i;
    crc_at = crc >= 0 ? crc_us[crc] : -1;
    foreach (nack_out_us[i])
      if (crc >= 0 && nack_out_us[i] > crc_at && (partner_timeout_us < 0 || nack_out_us[i] < partner_timeout_us) &&
          !nack_out_marked[i])
        nacks_after++;
    verdict({name, "_corrupted"}, delta(0, "resends_corrupted") == 1 && crc >= 0 && crc_outstanding[crc] &&
            double_switch_us > 0 && double_switch_us < partner_resend_corrupted_us &&
            (router_commit_us < 0 || router_commit_us > crc_at) && nacks_after == 0,
            $sformatf("%0.0f resends of frame %0d hit by the partner, the EDF sent at %s after the router's switch at %s; router's CRC error at %s with %s; first commit after the switch at %s, unmarked NACKs sent after the error %0d",
                      delta(0, "resends_corrupted"), seq, at(partner_resend_corrupted_us), at(double_switch_us), at(crc_at),
                      crc >= 0 && crc_outstanding[crc] ? "its NACK outstanding" : "no NACK outstanding",
                      at(router_commit_us), nacks_after));
  endtask

  // the partner's retry timer recovers the frame, and the router commits it only after that
  task automatic partner_timer(string name, int seq, real from_us);
    int marked = 0;
    foreach (nack_out_marked[i]) if (nack_out_marked[i] && nack_out_us[i] > from_us) marked++;
    verdict({name, "_retry_timer"}, from_us > 0 && partner_timeout_us > from_us && router_commit_us > partner_timeout_us,
            $sformatf("partner's retry timer expired at %s, %0.2f us after the router's CRC error (period 32 us); frame %0d committed in the router at %s; %0d marked NACKs sent by the router after the error, %0.0f taken as an ACK by the partner",
                      at(partner_timeout_us), partner_timeout_us - from_us, seq, at(router_commit_us), marked,
                      delta(0, "repeat_nacks_ignored")));
  endtask

  // NR-6, with the router as the receiver whose switch NACK is outstanding.
  // The partner sends the EDF of its whole resend of the router's E with an
  // invalid symbol. aim "first" hits the next first-time frame on VC 0
  // instead, and "none" hits nothing.
  task automatic resend_case(string name, string kill_key, string aim);
    int seq;
    real crc_at;
    if (aim == "resend") partner_set(0, "corrupt_resend", 0, 1);
    if (aim == "first") partner_set(0, "corrupt_edf", 0, 1);
    double_kill(0, kill_key, 60);
    partner_set(0, "corrupt_resend", 0, 0);
    partner_set(0, "corrupt_edf", 0, 0);
    resend_in_corrupted(name, seq, crc_at);
    partner_timer(name, seq, crc_at);
    double_resume(name, "as a lane kill, 4.34 us", "32 us, the retry timer");
    double_end(name, 0, kill_key);
  endtask

  // NR-8, with the router as the end that resends. The partner takes the EDF
  // of the router's whole resend of its E as erroneous. The partner's report
  // then comes as a marked NACK, finds that SDF selected since the router's
  // last resend request and acts as an ACK, and the router's retry timer
  // recovers the frame. aim "data" flips the next data word that the partner
  // receives instead.
  task automatic marked_case(string name, string kill_key, string aim);
    int seq, marked = -1;
    real corrupt_us, sdf_at;
    if (aim == "resend") partner_set(0, "rx_corrupt_resend", 0, 1);
    if (aim == "data") partner_set(0, "rx_flip_data", 1, 1);
    double_kill(0, kill_key, 60);
    partner_set(0, "rx_corrupt_resend", 0, 0);
    partner_set(0, "rx_flip_data", 1, 0);

    resend_out_corrupted(name, seq, corrupt_us, sdf_at);
    foreach (nack_in_us[i]) if (marked < 0 && nack_in_marked[i] && nack_in_seq[i] == seq && nack_in_us[i] > sdf_at) marked = i;
    verdict({name, "_marked_ack"}, sdf_at > 0 && marked >= 0 && !nack_in_taken[marked] &&
            count_between(request_us, sdf_at, nack_in_us[marked]) == 0,
            marked < 0 ? $sformatf("no marked NACK(%0d) reached the router after the SDF of the copy hit at %s", seq, at(sdf_at))
                       : $sformatf("marked NACK(%0d) reached the router at %s, %0.2f us after the SDF of the copy hit, and was %s; resend requests in between %0d",
                                   seq, at(nack_in_us[marked]), nack_in_us[marked] - sdf_at,
                                   nack_in_taken[marked] ? "obeyed" : "taken as an ACK",
                                   count_between(request_us, sdf_at, nack_in_us[marked])));
    router_timer(name, seq, marked >= 0 ? nack_in_us[marked] : -1, "the marked NACK");
    double_resume(name, "33.1 us after the report in the link bench", "as a lane kill, 4.34 us");
    double_end(name, 0, kill_key);
  endtask

  // permutation load, port 0 watched, the kills after 250 us of traffic as in mirror_lanekill
  task automatic double_begin();
    start_up(3000);
    traffic(1, 0);
    run_us(250);
    events_begin(0);
  endtask

  task automatic double_finish(string name);
    events_end(name, 0);
    verdict({name, "_no_loss"}, scoreboard_get("lost_allowed") == 0, $sformatf("%0.0f packets lost", scoreboard_get("lost_allowed")));
    drain(name);
  endtask

  task automatic answer_round_lost();
    double_begin();
    answer_round_case("answer_round_lost", 1);
    double_finish("answer_round_lost");
  endtask

  task automatic change_aligns_lost();
    double_begin();
    change_aligns_case("change_aligns_lost_kill", "kill", 1, "5.6 us", "5.41 us");
    change_aligns_case("change_aligns_lost_rx_kill", "rx_kill", 1, "5.41 us", "5.6 us");
    double_finish("change_aligns_lost");
  endtask

  task automatic resend_corrupted();
    double_begin();
    resend_case("resend_corrupted_kill", "kill", "resend");
    resend_case("resend_corrupted_rx_kill", "rx_kill", "resend");
    double_finish("resend_corrupted");
  endtask

  task automatic resend_corrupted_marked();
    double_begin();
    marked_case("resend_corrupted_marked_kill", "kill", "resend");
    marked_case("resend_corrupted_marked_rx_kill", "rx_kill", "resend");
    double_finish("resend_corrupted_marked");
  endtask

  // The same checks on bad inputs: the flips disarmed, the resend faults
  // aimed at other frames, a lane left cut, and a port reset that loses
  // packets. The run script passes this case only when exactly the listed
  // checks fail.
  task automatic neg_double_faults();
    bit up;
    double_begin();
    answer_round_case("neg_answer_round", 0);
    change_aligns_case("neg_change_aligns", "kill", 0, "5.6 us", "5.41 us");
    resend_case("neg_resend", "kill", "first");
    marked_case("neg_marked", "kill", "data");

    partner_set(0, "kill", 3, 1);
    run_us(10);
    wait_up(50, 15, up);
    verdict("neg_double_restore", up, $sformatf("four lanes at %0.1f us with lane 3 still cut", now_us()));
    partner_set(0, "kill", 3, 0);
    wait_up(200, 15, up);
    spi_write(15'h002, 32'h10);
    run_us(5);
    wait_up(300, 15, up);
    double_finish("neg_double_faults");
  endtask

  task automatic double_dispatch(string name, inout bit known);
    case (name)
      "answer_round_lost":       answer_round_lost();
      "change_aligns_lost":      change_aligns_lost();
      "resend_corrupted":        resend_corrupted();
      "resend_corrupted_marked": resend_corrupted_marked();
      "neg_double_faults":       neg_double_faults();
      default:                   return;
    endcase
    known = 1;
  endtask
