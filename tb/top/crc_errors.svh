  // Words altered at the partner's link transmitter after their CRC was
  // taken, every symbol still a valid code, so that only the router's CRC-16
  // of the frame or CRC-8 of the control word can catch them. The checks are
  // tasks of their own, so that neg_crc_errors runs the same code on frames
  // whose CRC-16 was taken over the altered word.

  string corrupt_key[3] = '{"corrupt_data", "corrupt_edf", "corrupt_inserted"};
  string corrupted_figure[3] = '{"corrupted_data", "corrupted_edf", "corrupted_inserted"};
  string corrupt_kind_name[3] = '{"data", "EDF", "ACK or FCT in a frame"};

  // router counters read by the checks
  localparam int CRC_COUNTERS = 3;
  int crc_counter_offset[CRC_COUNTERS] = '{'h14, 'h12, 'h16};
  localparam int R_CRC = 0, R_NACKS_SENT = 1, R_RETRY = 2;

  // partner figures read by the checks
  localparam int CRC_FIGURES = 8;
  string crc_figure[CRC_FIGURES] = '{"corrupted_data", "corrupted_edf", "corrupted_inserted", "corrupted_resent",
                                     "nacks_received", "frames_resent", "retry_timeouts", "crc_errors"};
  localparam int F_RESENT_CORRUPTED = 3, F_NACKS_RECEIVED = 4, F_RESENT = 5, F_RETRY = 6, F_CRC = 7;

  logic [31:0] crc_counters_before[3][CRC_COUNTERS];
  real         crc_figures_before[3][CRC_FIGURES];
  int          corrupt_planned[3][3];
  logic [7:0]  corrupt_vcs_planned[3];

  task automatic corrupt_start(bit [2:0] ports);
    snapshot();
    for (int port = 0; port < 3; port++) begin
      if (!ports[port]) continue;
      for (int k = 0; k < CRC_COUNTERS; k++) spi_read_checked(port_register(port, crc_counter_offset[k]), crc_counters_before[port][k]);
      foreach (crc_figure[i]) crc_figures_before[port][i] = get(port, crc_figure[i]);
      corrupt_planned[port] = '{0, 0, 0};
      corrupt_vcs_planned[port] = 0;
    end
  endtask

  function automatic real corruptions_pending(bit [2:0] ports);
    real pending = 0;
    for (int port = 0; port < 3; port++)
      if (ports[port]) pending += get(port, "corruptions_pending");
    return pending;
  endfunction

  // One fault of each kind in kinds per round on every port in ports, all
  // ports at once, each on a VC of its own that moves on with the round and
  // kind. A round waits until every corrupted frame has been acknowledged.
  task automatic corrupt_rounds(bit [2:0] ports, bit [2:0] kinds, int rounds);
    for (int round = 0; round < rounds; round++)
      for (int kind = 0; kind < 3; kind++) begin
        real start;
        if (!kinds[kind]) continue;
        for (int port = 0; port < 3; port++)
          if (ports[port]) begin
            int vc = (port + 3 * round + kind) % 8;
            partner_set(port, corrupt_key[kind], vc, 1);
            corrupt_planned[port][kind]++;
            corrupt_vcs_planned[port][vc] = 1'b1;
          end
        start = now_us();
        while (corruptions_pending(ports) > 0 && now_us() - start < 1000) run_us(1);
        $display("corrupt: round %0d, %s, ports %b settled after %0.0f us", round, corrupt_kind_name[kind], ports,
                 now_us() - start);

        // a fault that found no frame is disarmed, so that it cannot land after the counters are read
        for (int port = 0; port < 3; port++)
          if (ports[port])
            for (int vc = 0; vc < 8; vc++) partner_set(port, corrupt_key[kind], vc, 0);
        run_us(2);
      end
  endtask

  task automatic corrupt_judge(string name, bit [2:0] ports);
    logic [31:0] after[CRC_COUNTERS];
    longint counted[CRC_COUNTERS];
    real figures[CRC_FIGURES];
    real injected;
    bit planted_all;
    string text;
    for (int port = 0; port < 3; port++) begin
      string at = $sformatf("%s_p%0d", name, port);
      if (!ports[port]) continue;
      for (int k = 0; k < CRC_COUNTERS; k++) begin
        spi_read_checked(port_register(port, crc_counter_offset[k]), after[k]);
        counted[k] = longint'(after[k]) - longint'(crc_counters_before[port][k]);
      end
      foreach (crc_figure[i]) figures[i] = get(port, crc_figure[i]) - crc_figures_before[port][i];

      injected = 0;
      planted_all = 1;
      text = "";
      for (int kind = 0; kind < 3; kind++) begin
        injected += figures[kind];
        if (figures[kind] != corrupt_planned[port][kind]) planted_all = 0;
        text = {text, $sformatf("%s%0.0f of %0d %s", kind ? ", " : "", figures[kind], corrupt_planned[port][kind],
                                corrupt_kind_name[kind])};
      end
      verdict({at, "_injected"}, planted_all && get(port, "corrupted_vcs") == corrupt_vcs_planned[port],
              $sformatf("words corrupted by partner %0d: %s, on VCs %02h (planned %02h)", port, text,
                        int'(get(port, "corrupted_vcs")), corrupt_vcs_planned[port]));

      verdict({at, "_crc_count"}, injected > 0 && counted[R_CRC] == longint'(injected),
              $sformatf("CRC_ERRORS of port %0d up by %0d, %0.0f words corrupted by the partner", port, counted[R_CRC], injected));

      verdict({at, "_resend"}, injected > 0 && counted[R_NACKS_SENT] == longint'(injected) &&
              figures[F_NACKS_RECEIVED] == counted[R_NACKS_SENT] && figures[F_RESENT_CORRUPTED] == injected &&
              figures[F_RETRY] == 0 && counted[R_RETRY] == 0 && figures[F_CRC] == 0,
              $sformatf("NACKS_SENT up by %0d, %0.0f NACKs received by the partner, %0.0f of the %0.0f corrupted frames resent (%0.0f frames resent in all), retry timeouts %0.0f at the partner and %0d at the router, %0.0f CRC errors at the partner",
                        counted[R_NACKS_SENT], figures[F_NACKS_RECEIVED], figures[F_RESENT_CORRUPTED], injected,
                        figures[F_RESENT], figures[F_RETRY], counted[R_RETRY], figures[F_CRC]));
    end
  endtask

  // traffic after the faults at the rate of the uniform load, on four lanes
  // with no lane exit, link reset or packet loss
  task automatic corrupt_recovered(string name);
    bit up;
    measure(400);
    verdict({name, "_rate"}, rates_above(1.6), {"after the faults: ", rates()});
    wait_up(200, 15, up);
    verdict({name, "_alone"}, up && untouched(0) && untouched(1) && untouched(2) && scoreboard_get("lost_allowed") == 0,
            $sformatf("%s; %0.0f packets lost", reached(), scoreboard_get("lost_allowed")));
  endtask

  task automatic crc_errors();
    start_up(3000);
    traffic(1, 1);
    run_us(50);
    for (int port = 0; port < 3; port++) events_begin(port);
    corrupt_start(3'b111);
    corrupt_rounds(3'b111, 3'b111, 4);
    corrupt_judge("crc_errors", 3'b111);
    corrupt_recovered("crc_errors");
    for (int port = 0; port < 3; port++) events_end($sformatf("crc_errors_p%0d", port), port);
    drain("crc_errors");
  endtask

  // The same checks with the partner's CRC-16 taken over the altered data
  // word, on port 0. The router commits the altered frames, so the CRC
  // count, the NACKs and resends, the event check and the scoreboard must
  // fail, and the run script passes this case only when exactly these do.
  task automatic neg_crc_errors();
    start_up(3000);
    traffic(1, 1);
    run_us(50);
    events_begin(0);
    partner_set(0, "corrupt_recompute", 0, 1);
    corrupt_start(3'b001);
    corrupt_rounds(3'b001, 3'b001, 4);
    corrupt_judge("neg_crc_errors", 3'b001);
    corrupt_recovered("neg_crc_errors");
    events_end("neg_crc_errors_p0", 0);
    drain("neg_crc_errors");
  endtask

  task automatic crc_dispatch(string name, inout bit known);
    case (name)
      "crc_errors":     crc_errors();
      "neg_crc_errors": neg_crc_errors();
      default:          return;
    endcase
    known = 1;
  endtask
