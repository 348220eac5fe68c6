  // supervised lane: port 0, lane 1
  localparam int  SUPERVISED_PORT    = 0;
  localparam int  SUPERVISED_LANE    = 1;
  localparam int  SUPERVISED         = 4 * SUPERVISED_PORT + SUPERVISED_LANE;
  localparam int  STATE_STARTED      = 3;
  localparam int  INIT_TIMEOUT_SHORT = 1500;
  localparam real CORE_PERIOD_US     = 1.0 / 75;

  // lane events inside the router, used for timing and for the same-cycle case only
  int  failures_seen = 0;
  int  reloads_seen = 0;
  int  failures_at_reload = 0;
  int  host_strobes = 0;
  real started_us = -1, failed_us = -1, host_strobe_us = -1;
  bit  same_cycle = 0;
  logic [2:0] state_last = '0;

  always @(posedge `TB_CLK_CORE) begin
    logic [2:0] state;
    state = `TB_LANE_STATE[3*SUPERVISED +: 3];
    if (state == STATE_STARTED && state_last != STATE_STARTED) started_us = now_us();
    state_last = state;
    if (`TB_ATTEMPT_FAILED[SUPERVISED] === 1'b1) begin
      failures_seen++;
      failed_us = now_us();
    end
    if (`TB_HOST_SET_STROBE[SUPERVISED] === 1'b1) begin
      host_strobes++;
      host_strobe_us = now_us();
    end
    if (`TB_RELOAD_NOW(SUPERVISED) === 1'b1) begin
      reloads_seen++;
      failures_at_reload = failures_seen;
      if (`TB_HOST_SET_STROBE[SUPERVISED] === 1'b1) same_cycle = 1;
    end
  end

  function automatic logic [14:0] settings_register();
    return lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 1);
  endfunction

  // trace codes of one lane from a position in the trace log
  function automatic string lane_codes(int lane, int from);
    string text = "";
    for (int i = from; i < trace_log.size(); i++)
      if (int'(trace_log[i][23:16]) == lane && trace_log[i][30:24] <= 7'h06)
        text = text == "" ? $sformatf("%02h", trace_log[i][30:24]) : $sformatf("%s %02h", text, trace_log[i][30:24]);
    return text;
  endfunction

  function automatic bit lane_active_now(int lane);
    return `TB_LANE_ACTIVE[lane] === 1'b1;
  endfunction

  // One corruption of the live capture setting that reinit alone cannot
  // undo: the lane must fail three attempts, be reloaded from the protected
  // copy and return, and the other lanes must resume within 5 us.
  task automatic corrupt_live(string name, bit upset, logic [31:0] good);
    logic [31:0] settings, lane_status, reloads_before, reloads_after;
    real from_router, into_router, start;
    int failures_before = failures_seen, reloads_before_seen = reloads_seen;
    logic [6:0] bad_tap = good[6:0] >= 7'd64 ? good[6:0] - 7'd32 : good[6:0] + 7'd32;
    bit left, back;

    spi_read_checked(lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 7), reloads_before);
    partner_set(SUPERVISED_PORT, "mark", 0, 0);
    watch_start(SUPERVISED_PORT, SUPERVISED_LANE);
    if (upset) begin
      // the receiver's own tap register, one clk_rx cycle; the lane init copy keeps the good value
      force `TB_LIVE_TAP(SUPERVISED) = bad_tap;
      @(posedge dut.clk_rx[SUPERVISED_PORT]);
      release `TB_LIVE_TAP(SUPERVISED);
    end else
      spi_write(settings_register(), good ^ 32'h100);

    start = now_us();
    left = 0;
    back = 0;
    while (now_us() - start < 1200 && !back) begin
      run_us(1);
      if (!lane_active_now(SUPERVISED)) left = 1;
      back = left && lane_active_now(SUPERVISED) && reloads_seen > reloads_before_seen;
    end
    resume_figures(from_router, into_router);
    run_us(20);
    spi_read_checked(settings_register(), settings);
    spi_read_checked(lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 2), lane_status);
    spi_read_checked(lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 7), reloads_after);

    verdict(name, left && back && reloads_seen - reloads_before_seen == 1 && failures_at_reload - failures_before == 3 &&
            reloads_after - reloads_before == 1 && settings == good && lane_status[3] && lane_status[5:4] == 0,
            $sformatf("%s: lane %0d left ACTIVE %0.1f us after it, %0d failed attempts before the reload, back in ACTIVE at %0.1f us; RELOAD_COUNT +%0d, LANE_SETTINGS %03h (protected %03h), LANE_STATUS %02h",
                      upset ? $sformatf("live tap upset from %0d to %0d", good[6:0], bad_tap) : "host wrote the inverted polarity",
                      SUPERVISED, declared_us >= 0 ? declared_us - start : -1.0, failures_at_reload - failures_before,
                      now_us() - 20, reloads_after - reloads_before, settings, good, lane_status));
    verdict({name, "_resume"}, from_router <= 5 && into_router <= 5,
            $sformatf("first good frame %s at the partner and %s in the router after the declaration",
                      figure(from_router), figure(into_router)));
    watch_stop(name);
  endtask

  // A host write of the capture setting in the cycle of the reload. The
  // write is timed from the second attempt and from the latency of the write
  // that broke the lane. Writes land on the 25 MHz grid of the SPI slave, so
  // the third attempt is lengthened by 0, 1 or 2 clk_core cycles in turn
  // until one lands in the reload's cycle.
  task automatic same_cycle_write(logic [31:0] good, output int trials, output bit hit, output logic [31:0] settings);
    logic [31:0] host_value = {good[31:7], good[6:0] < 7'd127 ? good[6:0] + 7'd1 : good[6:0] - 7'd1};
    real latency, attempt_us, target, written;
    int strobes_before;
    hit = 0;
    trials = 0;
    settings = 0;
    while (!hit && trials < 12) begin
      int reloads_before = reloads_seen;
      int stretch = trials % 3;
      real deadline = now_us() + 1000;
      trials++;
      same_cycle = 0;
      spi_write(15'h007, INIT_TIMEOUT_SHORT);

      // the write reaches the lane as its frame ends, sometimes just after
      strobes_before = host_strobes;
      written = now_us();
      spi_write(settings_register(), good ^ 32'h100);
      while (host_strobes == strobes_before && now_us() < deadline) run_us(0.01);
      latency = host_strobe_us - written;

      // second attempt: its length from STARTED to the failure
      while (`TB_ATTEMPTS[2*SUPERVISED +: 2] != 2'd1 && now_us() < deadline) run_us(0.1);
      while (`TB_ATTEMPTS[2*SUPERVISED +: 2] != 2'd2 && now_us() < deadline) run_us(0.1);
      attempt_us = failed_us - started_us;

      // third attempt, stretched; the write lands where its failure will
      while (started_us < failed_us && now_us() < deadline) run_us(0.05);
      if (stretch > 0) spi_write(15'h007, INIT_TIMEOUT_SHORT + stretch);
      target = started_us + attempt_us + stretch * CORE_PERIOD_US - latency;
      if (target > now_us()) #((target - now_us()) * 1e6);
      spi_write(settings_register(), host_value);

      while (reloads_seen == reloads_before && now_us() < deadline) run_us(1);
      run_us(60);
      spi_read_checked(settings_register(), settings);
      hit = same_cycle;
      $display("supervisor: same-cycle trial %0d, third attempt %0d cycles longer: %s, LANE_SETTINGS %03h", trials, stretch,
               hit ? "host write in the reload's cycle" : $sformatf("host write %0.0f cycles after the third failure",
                                                                     (host_strobe_us - failed_us) / CORE_PERIOD_US),
               settings);
      if (now_us() >= deadline) break;
    end
    hit = hit && settings == host_value;
    if (!same_cycle) settings = 0;
  endtask

  task automatic supervisor();
    logic [31:0] good, protected_value, settings, lane_status, reloads_before, reloads_after;
    int trials, trial_reloads, reloads_before_seen;
    bit hit, up;
    real start;
    string codes;
    int from;

    start_up(3000);
    traffic(1, 0);
    run_us(50);
    spi_read_checked(settings_register(), good);
    spi_read_checked(15'(32'h300 + SUPERVISED), protected_value);
    verdict("supervisor_trained", good[9] && good == protected_value,
            $sformatf("lane %0d LANE_SETTINGS %03h, PROTECTED_%0d %03h", SUPERVISED, good, SUPERVISED, protected_value));

    // wrong value from the host, then an upset of the live tap
    events_begin(SUPERVISED_PORT);
    from = trace_from[SUPERVISED_PORT];
    planted_reloads[SUPERVISED] = 2;
    corrupt_live("supervisor_host_write", 0, good);
    corrupt_live("supervisor_upset", 1, good);
    events_end("supervisor_reload", SUPERVISED_PORT);
    codes = lane_codes(SUPERVISED, from);
    // the upset leaves ACTIVE through a loss of sync or an error burst
    verdict("supervisor_trace", codes == "01 06 06 06 05 02 01 06 06 06 05 02" ||
            codes == "01 06 06 06 05 02 04 01 06 06 06 05 02",
            $sformatf("lane %0d trace codes in order: %s", SUPERVISED, codes));

    // a host write in the reload's cycle, then a protected copy that is bad too
    events_begin(SUPERVISED_PORT);
    trial_reloads = reloads_seen;
    same_cycle_write(good, trials, hit, settings);
    trial_reloads = reloads_seen - trial_reloads;
    verdict("supervisor_same_cycle", hit,
            $sformatf("host write of LANE_SETTINGS in the reload's cycle after %0d trials: LANE_SETTINGS %03h, host wrote %03h, protected %03h",
                      trials, settings, {good[31:7], good[6:0] < 7'd127 ? good[6:0] + 7'd1 : good[6:0] - 7'd1}, good));
    spi_write(15'h007, 32'd7500);
    spi_write(settings_register(), good);
    wait_up(300, 15, up);

    // protected copy bad as well: one reload, then the failed state, watched for four more reload periods
    spi_read_checked(lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 7), reloads_before);
    reloads_before_seen = reloads_seen;
    trace_drain();
    from = trace_log.size();
    spi_write(15'(32'h300 + SUPERVISED), good ^ 32'h100);
    spi_write(settings_register(), good ^ 32'h100);
    start = now_us();
    run_us(1900);
    trace_drain();
    codes = lane_codes(SUPERVISED, from);
    spi_read_checked(lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 7), reloads_after);
    spi_read_checked(lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 2), lane_status);
    spi_read_checked(settings_register(), settings);
    verdict("supervisor_failed_state", reloads_after - reloads_before == 1 && reloads_seen - reloads_before_seen == 1 &&
            lane_status[5:4] == 2'd3 && !lane_status[3] && codes == "01 06 06 06 05 06 06 06" && settings == (good ^ 32'h100) &&
            get(SUPERVISED_PORT, "up") == 1 && get(SUPERVISED_PORT, "lanes_active") == (15 & ~(1 << SUPERVISED_LANE)),
            $sformatf("protected copy %03h bad too, over %0.0f us: RELOAD_COUNT +%0d, LANE_STATUS %02h, LANE_SETTINGS %03h, lane %0d trace codes %s; partner lanes %0.0f",
                      good ^ 32'h100, now_us() - start, reloads_after - reloads_before, lane_status, settings, SUPERVISED, codes,
                      get(SUPERVISED_PORT, "lanes_active")));
    // the trials' reloads are taken as seen inside the router, the failed case's from its plan
    planted_reloads[SUPERVISED] = trial_reloads + 1;

    // released by the host
    spi_write(15'(32'h300 + SUPERVISED), good);
    spi_write(settings_register(), good);
    wait_up(300, 15, up);
    spi_read_checked(lane_register(SUPERVISED_PORT, SUPERVISED_LANE, 2), lane_status);
    verdict("supervisor_released", up && lane_status[3] && lane_status[5:4] == 0,
            $sformatf("lane %0d back in ACTIVE at %0.1f us after the host wrote PROTECTED_%0d and LANE_SETTINGS, LANE_STATUS %02h",
                      SUPERVISED, now_us(), SUPERVISED, lane_status));
    events_end("supervisor_failed", SUPERVISED_PORT);
    verdict("supervisor_no_loss", scoreboard_get("lost_allowed") == 0, $sformatf("%0.0f packets lost", scoreboard_get("lost_allowed")));
    drain("supervisor");
  endtask

  task automatic supervisor_dispatch(string name, inout bit known);
    if (name == "supervisor") begin
      known = 1;
      supervisor();
    end
  endtask
