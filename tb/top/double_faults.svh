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
  real   rx_sdf_us[$];
  int    rx_sdf_seq[$];
  bit    rx_sdf_outstanding[$];
  int    rx_sdf_words[$];
  int    rx_sdf_end[$];
  real   commit_us[$];
  int    commit_seq[$];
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
  real   partner_resend_us[$];
  real   partner_nack_us[$];
  real   partner_nack_count[$];
  real   last_answers, last_resends_corrupted, last_timeouts, last_resends, last_nacks;

  // how a frame started by SDF E ended at the router
  localparam int END_OPEN = 0, END_EDF = 1, END_ABORT = 2, END_ERROR = 3, END_SWITCH = 4, END_SDF = 5;

  function automatic string end_name(int code);
    case (code)
      END_EDF:    return "an EDF";
      END_ABORT:  return "an EDF_ABORT";
      END_ERROR:  return "an erroneous word";
      END_SWITCH: return "a switch";
      END_SDF:    return "another SDF";
      default:    return "no end";
    endcase
  endfunction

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
        // every NACK word taken in, stale ones included, so that their order is the partner's
        if (`TB_LINK(p).transmit.running && `TB_LINK(p).transmit.rx_nack) begin
          nack_in_us.push_back(now_us());
          nack_in_seq.push_back(int'(`TB_LINK(p).transmit.rx_ack_seq));
          nack_in_marked.push_back(`TB_LINK(p).transmit.rx_nack_repeat);
          nack_in_taken.push_back(`TB_LINK(p).transmit.acknowledge && `TB_LINK(p).transmit.nack_taken);
        end
        if (`TB_LINK(p).transmit.resend_now) request_us.push_back(now_us());
        if (`TB_RETRY_TIMEOUT[p]) begin
          timeout_us.push_back(now_us());
          timer_from_us.push_back(timer_start_us[p]);
        end

        // receiver steps, with the NACK state as the step found it
        if (`TB_LINK(p).receive.crc_error) begin
          crc_us.push_back(now_us());
          crc_outstanding.push_back(`TB_LINK(p).receive.nack_outstanding);
        end
        if (`TB_LINK(p).receive.up && rx_sdf_end.size() > 0 && rx_sdf_end[rx_sdf_end.size() - 1] == END_OPEN) begin
          int last;
          last = rx_sdf_end.size() - 1;
          if (`TB_LINK(p).receive.word_data) rx_sdf_words[last]++;
          else if (`TB_LINK(p).receive.word_edf) rx_sdf_end[last] = END_EDF;
          else if (`TB_LINK(p).receive.word_abort) rx_sdf_end[last] = END_ABORT;
          else if (`TB_LINK(p).receive.word_error) rx_sdf_end[last] = END_ERROR;
          else if (`TB_LINK(p).receive.word_switch) rx_sdf_end[last] = END_SWITCH;
          else if (`TB_LINK(p).receive.word_sdf) rx_sdf_end[last] = END_SDF;
        end
        if (`TB_LINK(p).receive.up && `TB_LINK(p).receive.word_sdf && `TB_LINK(p).receive.seq_expected &&
            `TB_LINK(p).receive.credit_ok) begin
          rx_sdf_words.push_back(0);
          rx_sdf_end.push_back(END_OPEN);
          rx_sdf_us.push_back(now_us());
          rx_sdf_seq.push_back(int'(`TB_LINK(p).receive.expected));
          rx_sdf_outstanding.push_back(`TB_LINK(p).receive.nack_outstanding);
        end
        if (`TB_LINK(p).receive.commit) begin
          commit_us.push_back(now_us());
          commit_seq.push_back(int'(`TB_LINK(p).receive.expected));
        end

        // the partner's answer round, its resend corrupted, its retry timeouts and its resends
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
        if (get(p, "frames_resent") != last_resends) begin
          last_resends = get(p, "frames_resent");
          partner_resend_us.push_back(now_us());
        end
        if (get(p, "nacks_sent") != last_nacks) begin
          last_nacks = get(p, "nacks_sent");
          partner_nack_us.push_back(now_us());
          partner_nack_count.push_back(last_nacks);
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
    rx_sdf_us.delete();
    rx_sdf_seq.delete();
    rx_sdf_outstanding.delete();
    rx_sdf_words.delete();
    rx_sdf_end.delete();
    commit_us.delete();
    commit_seq.delete();
    partner_resend_us.delete();
    partner_nack_us.delete();
    partner_nack_count.delete();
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
    last_resends = get(port, "frames_resent");
    last_nacks = get(port, "nacks_sent");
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

  // string operands keep a choice between two literals from being padded to the longer one
  function automatic string either(bit condition, string chosen, string other);
    return condition ? chosen : other;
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
            $sformatf("first good frame committed at the partner %s after the declaration (%srequired within 5 us)",
                      figure(here), derived_from == "" ? "" : {"derived ", derived_from, ", "}));
    verdict({name, "_into_router"}, far <= 5,
            $sformatf("first good frame committed in the router %s after the declaration (%srequired within 5 us)",
                      figure(far), derived_into == "" ? "" : {"derived ", derived_into, ", "}));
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

  // retry timeouts at either end from the start of the watch up to a time
  function automatic string timeouts_before(real until_us, output int count);
    int router = 0;
    bit partner;
    real limit = until_us > 0 ? until_us : now_us();
    foreach (timeout_us[i]) if (timeout_us[i] < limit) router++;
    partner = partner_timeout_us > 0 && partner_timeout_us < limit;
    count = router + int'(partner);
    return $sformatf("retry timeouts before it: %0d in the router, %0s at the partner", router,
                     partner ? $sformatf("the first at %s", at(partner_timeout_us)) : "none");
  endfunction

  // NR-8 steps, with the router as the transmitter and the partner as the receiver

  // The router's resend of the partner's E, received by the partner with
  // its EDF or first data word erroneous after the partner's switch. The
  // copy hit is the last SDF of that number to leave the router before the
  // fault. It must be a resend selected after the router's last resend
  // request and the first SDF of that number since the router's change
  // round, and the partner must have committed nothing between its switch
  // and the fault, so that the partner's switch NACK was still outstanding
  // when that SDF arrived.
  task automatic resend_out_corrupted(string name, output int seq, output real corrupt_us, output real sdf_at);
    int copy, earlier = -1;
    real switched = get(0, "rx_switch_time") / 1e9, committed = get(0, "rx_commit_time") / 1e9;
    real request = -1, change_us = -1;
    bit resend = 0;
    seq = int'(get(0, "rx_corrupt_sequence"));
    corrupt_us = delta(0, "rx_resends_corrupted") == 1 ? get(0, "rx_corrupt_time") / 1e9 : -1;
    copy = corrupt_us > 0 ? last_sdf(seq, corrupt_us) : -1;
    sdf_at = copy >= 0 ? sdf_us[copy] : -1;
    foreach (round_us[i]) if (round_change[i] && change_us < 0) change_us = round_us[i];
    if (copy >= 0) begin
      resend = !sdf_first[copy];
      foreach (request_us[i]) if (request_us[i] < sdf_at) request = request_us[i];
      earlier = 0;
      foreach (sdf_us[i]) if (sdf_seq[i] == seq && sdf_us[i] > change_us && sdf_us[i] < sdf_at) earlier++;
    end
    verdict({name, "_corrupted"}, copy >= 0 && resend && request > 0 && change_us > 0 && earlier == 0 && switched > 0 &&
            switched < corrupt_us && (committed == 0 || committed > corrupt_us),
            $sformatf("%0.0f copies of frame %0d hit at the partner, at %s; that copy's SDF left the router at %s as %s, after the router's last resend request at %s, with %0d earlier SDFs of that number since the router's change round at %s; partner switched at %s, first commit after it at %s",
                      delta(0, "rx_resends_corrupted"), seq, at(corrupt_us), at(sdf_at),
                      either(copy < 0, "nothing", either(resend, "a resend", "a first sending")), at(request), earlier, at(change_us),
                      at(switched), at(committed)));
  endtask

  // The partner answers the corrupted copy with an unmarked NACK(E), which
  // the router obeys. A marked NACK(E) after that copy's SDF is only shown.
  // The answer is the partner's first NACK word after the fault. A NACK
  // that left before the fault can reach the router after it, so the answer
  // is found by its place among the partner's NACK words since its change
  // round, which the router takes in order after its own switch.
  task automatic nack_in_after(string name, int seq, real corrupt_us, real sdf_at, output real nack_at);
    int answer = -1, ahead = 0, received = 0, first = -1, marked = -1;
    real change_us = get(0, "tx_change_time") / 1e9;
    real answer_count = get(0, "rx_corrupt_nacks") + 1;
    foreach (partner_nack_count[i]) if (corrupt_us > 0 && answer < 0 && partner_nack_count[i] == answer_count) answer = i;
    for (int i = 0; i < answer; i++) if (partner_nack_us[i] > change_us) ahead++;
    foreach (nack_in_us[i])
      if (answer >= 0 && nack_in_us[i] > double_switch_us) begin
        if (received == ahead) first = i;
        received++;
      end
    foreach (nack_in_us[i])
      if (marked < 0 && sdf_at > 0 && nack_in_us[i] > sdf_at && nack_in_marked[i] && nack_in_seq[i] == seq) marked = i;
    nack_at = first >= 0 ? nack_in_us[first] : -1;
    verdict({name, "_nack"}, first >= 0 && nack_at > corrupt_us && !nack_in_marked[first] && nack_in_seq[first] == seq &&
            nack_in_taken[first],
            $sformatf("%s; %s",
                      first < 0 ? $sformatf("no answer to the fault at %s reached the router", at(corrupt_us))
                                : $sformatf("the partner's answer, %s NACK(%0d) sent at %s behind %0d NACK words since its change round, reached the router at %s, %0.2f us after the fault, and was %s",
                                            either(nack_in_marked[first], "marked", "unmarked"), nack_in_seq[first],
                                            at(partner_nack_us[answer]), ahead, at(nack_at), nack_at - corrupt_us,
                                            either(nack_in_taken[first], "obeyed", "not obeyed")),
                      marked < 0 ? $sformatf("no marked NACK(%0d) after the SDF of the copy hit", seq)
                                 : $sformatf("marked NACK(%0d) at %s, %0.2f us after the SDF of the copy hit, %s", seq,
                                             at(nack_in_us[marked]), nack_in_us[marked] - sdf_at,
                                             either(nack_in_taken[marked], "obeyed", "taken as an ACK"))));
  endtask

  // the router resends frame seq on that NACK, and the partner commits it with no retry timeout at either end
  task automatic resend_out_after(string name, int seq, real nack_at);
    int copy = -1, timeouts;
    real committed = get(0, "rx_commit_time") / 1e9;
    string timers;
    timers = timeouts_before(committed, timeouts);
    foreach (sdf_us[i]) if (copy < 0 && nack_at > 0 && sdf_us[i] > nack_at && sdf_seq[i] == seq) copy = i;
    verdict({name, "_resend"}, copy >= 0 && !sdf_first[copy] && committed > sdf_us[copy] && timeouts == 0,
            $sformatf("router's next SDF of frame %0d left at %s as %s, %0.2f us after the NACK; frame %0d committed at the partner at %s; %s",
                      seq, copy < 0 ? "never" : at(sdf_us[copy]), either(copy < 0, "nothing", either(copy >= 0 && sdf_first[copy], "a first sending", "a resend")),
                      copy < 0 ? 0 : sdf_us[copy] - nack_at, seq, at(committed), timers));
  endtask

  // NR-6 steps, with the router as the receiver and the partner as the transmitter

  // The partner's whole resend of the router's E reaches the router after
  // the router's switch with an invalid symbol in its EDF. With the router
  // declaring first, the SDF of that copy is the first SDF numbered E at the
  // router since its switch and finds the switch NACK outstanding. With the
  // partner declaring first the copy whose SDF finds it is the partner's
  // resend at its own switch, which the switch NACK aborts before its first
  // data word, so the case cannot be built. The copy hit is then the next
  // one, whose SDF finds no NACK outstanding, and the earlier copy must
  // show both. In either direction no other unmarked NACK was sent in
  // between and nothing was committed up to the error.
  task automatic resend_in_corrupted(string name, bit partner_first, output int seq, output real crc_at, output bit outstanding);
    int crc = -1, sdf = -1, first = -1, earlier = 0, nacks_between = 0;
    real sdf_at;
    bit met;
    seq = int'(get(0, "resend_corrupt_sequence"));
    foreach (crc_us[i]) if (crc < 0 && partner_resend_corrupted_us > 0 && crc_us[i] > partner_resend_corrupted_us) crc = i;
    crc_at = crc >= 0 ? crc_us[crc] : -1;
    outstanding = crc >= 0 && crc_outstanding[crc];
    foreach (rx_sdf_us[i]) if (crc >= 0 && rx_sdf_us[i] < crc_at) sdf = i;
    sdf_at = sdf >= 0 ? rx_sdf_us[sdf] : -1;
    earlier = count_between(rx_sdf_us, double_switch_us, sdf_at);
    foreach (rx_sdf_us[i]) if (first < 0 && rx_sdf_us[i] > double_switch_us && rx_sdf_us[i] < sdf_at) first = i;
    foreach (nack_out_us[i])
      if (nack_out_us[i] > double_switch_us && nack_out_us[i] < sdf_at && !nack_out_marked[i]) nacks_between++;
    if (sdf < 0) met = 0;
    else if (partner_first)
      met = earlier == 1 && rx_sdf_outstanding[first] && rx_sdf_words[first] == 0 && rx_sdf_end[first] == END_ABORT &&
            !rx_sdf_outstanding[sdf];
    else
      met = earlier == 0 && rx_sdf_outstanding[sdf];
    verdict({name, "_corrupted"}, delta(0, "resends_corrupted") == 1 && crc >= 0 && sdf >= 0 && rx_sdf_seq[sdf] == seq &&
            double_switch_us > 0 && double_switch_us < partner_resend_corrupted_us && sdf_at > double_switch_us && met &&
            nacks_between == 1 && (router_commit_us < 0 || router_commit_us > crc_at),
            $sformatf("%0.0f resends of frame %0d hit by the partner, the EDF sent at %s after the router's switch at %s; its SDF at the router at %s as frame %0d with %s, %0d earlier SDFs of frame E since the switch (%s) and %0d unmarked NACKs sent in between; router's CRC error at %s, %0.2f us after that SDF; first commit after the switch at %s",
                      delta(0, "resends_corrupted"), seq, at(partner_resend_corrupted_us), at(double_switch_us), at(sdf_at),
                      sdf >= 0 ? rx_sdf_seq[sdf] : -1, either(sdf >= 0 && rx_sdf_outstanding[sdf], "its NACK outstanding", "no NACK outstanding"),
                      earlier, first < 0 ? "the first at never"
                                         : $sformatf("the first at %s with %s, then %0d data words and %s", at(rx_sdf_us[first]),
                                                     either(rx_sdf_outstanding[first], "its NACK outstanding", "no NACK outstanding"),
                                                     rx_sdf_words[first], end_name(rx_sdf_end[first])),
                      nacks_between, at(crc_at), sdf >= 0 ? crc_at - sdf_at : 0, at(router_commit_us)));
  endtask

  // The SDF of the corrupted copy ended the switch NACK, so the router's
  // receiver answers the error with an unmarked NACK(E) at once.
  task automatic nack_out_after(string name, int seq, real crc_at, bit outstanding, output real nack_at);
    int first = -1;
    foreach (nack_out_us[i]) if (first < 0 && crc_at > 0 && nack_out_us[i] > crc_at && !nack_out_marked[i]) first = i;
    nack_at = first >= 0 ? nack_out_us[first] : -1;
    verdict({name, "_nack"}, crc_at > 0 && !outstanding && first >= 0 && nack_out_seq[first] == seq &&
            (partner_timeout_us < 0 || nack_at < partner_timeout_us),
            $sformatf("router's CRC error at %s with %s; first unmarked NACK after it %s",
                      at(crc_at), either(outstanding, "its NACK outstanding", "no NACK outstanding"),
                      first < 0 ? "never" : $sformatf("NACK(%0d) at %s, %0.3f us after the error", nack_out_seq[first], at(nack_at),
                                                      nack_at - crc_at)));
  endtask

  // the partner resends frame seq on that NACK and the router commits it, with no retry timeout at either end
  task automatic resend_in_after(string name, int seq, real nack_at);
    int started = -1, sdf = -1, commit = -1, timeouts;
    string timers;
    foreach (partner_resend_us[i]) if (started < 0 && nack_at > 0 && partner_resend_us[i] > nack_at) started = i;
    foreach (rx_sdf_us[i]) if (sdf < 0 && nack_at > 0 && rx_sdf_us[i] > nack_at && rx_sdf_seq[i] == seq) sdf = i;
    foreach (commit_us[i]) if (commit < 0 && sdf >= 0 && commit_us[i] > rx_sdf_us[sdf]) commit = i;
    timers = timeouts_before(commit >= 0 ? commit_us[commit] : -1, timeouts);
    verdict({name, "_resend"}, started >= 0 && sdf >= 0 && partner_resend_us[started] < rx_sdf_us[sdf] && commit >= 0 &&
            commit_seq[commit] == seq && timeouts == 0,
            $sformatf("partner's first resend after the NACK started at %s; SDF of frame %0d at the router at %s, %0.2f us after the NACK; frame %0d committed in the router at %s; %s",
                      started < 0 ? "never" : at(partner_resend_us[started]), seq, sdf < 0 ? "never" : at(rx_sdf_us[sdf]),
                      sdf < 0 ? 0 : rx_sdf_us[sdf] - nack_at, commit < 0 ? -1 : commit_seq[commit],
                      commit < 0 ? "never" : at(commit_us[commit]), timers));
  endtask

  // NR-6, with the router as the receiver whose switch NACK is outstanding.
  // The partner sends the EDF of its whole resend of the router's E with an
  // invalid symbol. aim "first" hits the next first-time frame on VC 0
  // instead, and "earlier_rule" hits the resend while the router's receiver
  // keeps the NACK outstanding past SDF E and sends no NACK again, as before
  // those two rules. The NACK-again rule alone recovers such a resend.
  task automatic resend_case(string name, string kill_key, string aim);
    int seq;
    real crc_at, nack_at;
    bit outstanding;
    if (aim == "resend" || aim == "earlier_rule") partner_set(0, "corrupt_resend", 0, 1);
    if (aim == "first") partner_set(0, "corrupt_edf", 0, 1);
    if (aim == "earlier_rule") begin
      force `TB_PLANT_SDF_EXPECTED = 1'b0;
      force `TB_PLANT_NACK_AGAIN = 1'b0;
    end
    double_kill(0, kill_key, 60);
    if (aim == "earlier_rule") begin
      release `TB_PLANT_SDF_EXPECTED;
      release `TB_PLANT_NACK_AGAIN;
    end
    partner_set(0, "corrupt_resend", 0, 0);
    partner_set(0, "corrupt_edf", 0, 0);
    resend_in_corrupted(name, kill_key == "rx_kill", seq, crc_at, outstanding);
    nack_out_after(name, seq, crc_at, outstanding, nack_at);
    resend_in_after(name, seq, nack_at);
    double_resume(name, "as a lane kill, 4.34 us", "");
    double_end(name, 0, kill_key);
  endtask

  // NR-8, with the router as the end that resends. The partner takes the EDF
  // of the router's whole resend of its E as erroneous, answers it with an
  // unmarked NACK(E) and the router resends the frame. aim "resend_data"
  // takes the first data word of that copy instead, whole or not, and
  // "earlier_rule_data" does so with the partner's receiver keeping its NACK
  // outstanding past SDF E, as before that rule. aim "data" flips the next
  // data word that the partner receives.
  task automatic marked_case(string name, string kill_key, string aim);
    int seq;
    real corrupt_us, sdf_at, nack_at;
    if (aim == "resend") partner_set(0, "rx_corrupt_resend", 0, 1);
    if (aim == "resend_data" || aim == "earlier_rule_data") partner_set(0, "rx_corrupt_resend_data", 0, 1);
    if (aim == "earlier_rule_data") partner_set(0, "rx_nack_until_commit", 0, 1);
    if (aim == "data") partner_set(0, "rx_flip_data", 1, 1);
    double_kill(0, kill_key, 60);
    partner_set(0, "rx_corrupt_resend", 0, 0);
    partner_set(0, "rx_nack_until_commit", 0, 0);
    partner_set(0, "rx_flip_data", 1, 0);

    resend_out_corrupted(name, seq, corrupt_us, sdf_at);
    nack_in_after(name, seq, corrupt_us, sdf_at, nack_at);
    resend_out_after(name, seq, nack_at);
    double_resume(name, "", "as a lane kill, 4.34 us");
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

  // With the partner declaring first, the receiver switches before the
  // resending end, and that end's resend of E at its own switch is the copy
  // whose SDF ends the receiver's switch NACK. The switch NACK reaches the
  // resending end a few rows later and aborts that copy before its EDF, so
  // the copy after it finds no NACK outstanding. For NR-8 the router's copy
  // carries about 33 data words before the abort, and the partner takes
  // the first as erroneous. Its NACK then restarts the copy that the switch
  // NACK started. For NR-6 the partner's copy carries no data word, because
  // its SDF takes the last slot of a row and the next row is the partner's
  // answer round, so the case does not arise. The EDF of the next copy is
  // hit instead, and the check fails if the earlier copy carried a data
  // word that could have been hit.
  task automatic resend_corrupted();
    double_begin();
    resend_case("resend_corrupted_kill", "kill", "resend");
    resend_case("resend_corrupted_rx_kill", "rx_kill", "resend");
    double_finish("resend_corrupted");
  endtask

  task automatic resend_corrupted_marked();
    double_begin();
    marked_case("resend_corrupted_marked_kill", "kill", "resend");
    marked_case("resend_corrupted_marked_rx_kill", "rx_kill", "resend_data");
    double_finish("resend_corrupted_marked");
  endtask

  // The same checks on bad inputs: the flips disarmed, the resend faults
  // aimed at other frames, the router's or the partner's receiver held to
  // the earlier NACK rule, a lane left cut, and a port reset that loses
  // packets. The run script passes this case only when exactly the listed
  // checks fail.
  task automatic neg_double_faults();
    bit up;
    double_begin();

    // first, so that its kill meets the traffic of resend_corrupted_kill and the copy hit is the first since the switch
    resend_case("neg_resend_rule", "kill", "earlier_rule");
    answer_round_case("neg_answer_round", 0);
    change_aligns_case("neg_change_aligns", "kill", 0, "5.6 us", "5.41 us");
    resend_case("neg_resend", "kill", "first");
    marked_case("neg_marked", "kill", "data");
    resend_case("neg_resend_rule_rx", "rx_kill", "earlier_rule");
    marked_case("neg_marked_rule_rx", "rx_kill", "earlier_rule_data");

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
