  // clk_tx phase port of the PLL, the transmit start sequence and the register bus
`define TB_PLL                dut.clocks.pll
`define TB_PHASE_STEP         dut.clocks.phase_step
`define TB_PHASE_DIRECTION    dut.clocks.phase_direction
`define TB_PHASE_LOAD         dut.clocks.phase_load
`define TB_TX_STOP            dut.clocks.tx_stop
`define TB_TX_HOLD            dut.tx_hold
`define TB_TX_PHASE_APPLIED   dut.tx_phase_applied
`define TB_TX_PHASE_BUSY      dut.tx_phase_busy
`define TB_CLK_TX             dut.clk_tx
`define TB_ECLK_TX            dut.eclk_tx
`define TB_LANE_RST_TX(n)     dut.g_lane[n].lane_rst_tx
`define TB_REG_WDATA          dut.reg_wdata
`define TB_REG_RDATA          dut.reg_rdata
`define TB_REG_BUSY           dut.registers.busy

  localparam int  PHASE_RESET_SETTING = 6;
  localparam real PHASE_BUSY_LIMIT_US = 5.0;
  // The reference gives 1.3 us from bit 16 clearing to the lanes leaving
  // reset, so a release is taken as on time from 1.25 to 1.35 us.
  localparam real PHASE_RELEASE_EARLY_US = 1.25;
  localparam real PHASE_RELEASE_LATE_US  = 1.35;
  localparam real CORE_CYCLE_US = 1.0 / 75;

  // planted faults of neg_tx_phase
  localparam int PHASE_PLANT_NONE      = 0;
  localparam int PHASE_PLANT_BUSY      = 1;
  localparam int PHASE_PLANT_STOP      = 2;
  localparam int PHASE_PLANT_DIRECTION = 3;
  localparam int PHASE_PLANT_NO_LOAD   = 4;

  // what the host has set, and what the PLL was last known to hold
  int phase_in_force = PHASE_RESET_SETTING;
  int phase_target = PHASE_RESET_SETTING;
  int pll_known = PHASE_RESET_SETTING;

  function automatic int pll_setting();
    return ((PHASE_RESET_SETTING + `TB_PLL.shift[1]) % 32 + 32) % 32;
  endfunction

  function automatic int phase_distance(int from, int to);
    return ((to - from) % 32 + 32) % 32;
  endfunction

  function automatic int shorter_steps(int from, int to);
    int distance = phase_distance(from, to);
    return distance <= 16 ? distance : 32 - distance;
  endfunction

  // +1 later, -1 earlier; a half turn may go either way and gives 0
  function automatic int shorter_move(int from, int to);
    int distance = phase_distance(from, to);
    if (distance == 0 || distance == 16) return 0;
    return distance < 16 ? 1 : -1;
  endfunction

  // watch state, cleared for each case
  bit          phase_watch = 0;
  real         phase_write_us[$];
  real         step_us[$];
  int          step_setting[$];
  int          step_move[$];
  bit          step_direction[$];
  real         load_us[$];
  int          stopped_misses;
  string       stopped_first;
  real         busy_low_us;
  bit          busy_high_seen;
  int          stop_rises, stop_falls;
  real         stop_rise_us, stop_fall_us;
  int          lane_releases[12];
  real         lane_release_us[12];
  real         first_release_us;
  int          first_release_setting;
  int          restart_mismatches;
  string       restart_first;
  logic [2:0]  lane_state_seen[12];
  int          lane_exits[12];
  bit          lane_waited[12], lane_back[12];
  real         core_reset_us;
  int          pll_errors_before;
  int          inject_after_step = -1;
  logic [14:0] inject_address;
  int          inject_value;
  real         eclk_edge_us[3];

  // register bus accesses of the testbench, and lanes held in reset
  bit          bus_write[$];
  logic [14:0] bus_address[$];
  int          bus_data[$];
  int          bus_step[$];
  int          bus_target[$];
  event        bus_queued;
  logic [31:0] bus_force_data;
  logic [14:0] bus_force_address;
  int          register_reads, register_misses, register_cut;
  string       register_first;

  wire [11:0] lane_tx_in_reset;
  wire [31:0] oddr_races[15];
  int         races_before;

  function automatic void phase_watch_begin();
    phase_write_us.delete();
    step_us.delete();
    step_setting.delete();
    step_move.delete();
    step_direction.delete();
    load_us.delete();
    stopped_misses = 0;
    stopped_first = "none";
    busy_low_us = -1;
    busy_high_seen = 0;
    stop_rises = 0;
    stop_falls = 0;
    stop_rise_us = -1;
    stop_fall_us = -1;
    for (int n = 0; n < 12; n++) begin
      lane_releases[n] = 0;
      lane_release_us[n] = -1;
      lane_state_seen[n] = `TB_LANE_STATE[3*n +: 3];
      lane_exits[n] = 0;
      lane_waited[n] = 0;
      lane_back[n] = 0;
    end
    first_release_us = -1;
    first_release_setting = -1;
    restart_mismatches = 0;
    restart_first = "none";
    core_reset_us = -1;
    pll_errors_before = `TB_PLL.phase_errors;
    pll_known = pll_setting();
    races_before = oddr_race_total();
    inject_after_step = -1;
    register_reads = 0;
    register_misses = 0;
    register_cut = 0;
    register_first = "none";
    phase_watch = 1;
  endfunction

  // edge clocks of the three banks, and the race reports of the behavioural
  // ODDRX2F of every transmit lane and forwarded clock
  for (genvar p = 0; p < 3; p++) begin : g_phase_eclk
    always @(`TB_ECLK_TX[p]) eclk_edge_us[p] = now_us();
    assign oddr_races[12 + p] = dut.g_tx_clock[p].forward.alignment_errors;
  end

  function automatic int oddr_race_total();
    int total = 0;
    for (int i = 0; i < 15; i++) total += int'(oddr_races[i]);
    return total;
  endfunction

  // Steps and loads must find the transmit side stopped: STOP high, every
  // lane and forwarded clock held in reset, no edge clock edge for 0.5 us.
  function automatic void check_stopped(string what);
    string why = "";
    if (`TB_TX_STOP !== 1'b1) why = "ECLKSYNCB STOP low";
    else if (`TB_TX_HOLD !== 1'b1) why = "tx_hold low";
    else if (lane_tx_in_reset !== 12'hFFF) why = $sformatf("lanes in reset %03h", lane_tx_in_reset);
    for (int p = 0; p < 3; p++)
      if (why == "" && now_us() - eclk_edge_us[p] < 0.5)
        why = $sformatf("eclk_tx[%0d] edge %0.3f us before", p, now_us() - eclk_edge_us[p]);
    if (why == "") return;
    if (stopped_misses == 0) stopped_first = $sformatf("%s at %0.3f us: %s", what, now_us(), why);
    stopped_misses++;
  endfunction

  // steps as the PLL model takes them
  always @(negedge `TB_PHASE_STEP)
    if (phase_watch) begin
      real at;
      bit direction;
      int after, move;
      at = now_us();
      direction = `TB_PHASE_DIRECTION;
      check_stopped("step");
      #1;
      after = pll_setting();
      move = phase_distance(pll_known, after);
      move = move == 0 ? 0 : move == 1 ? 1 : move == 31 ? -1 : 99;
      pll_known = after;
      step_us.push_back(at);
      step_setting.push_back(after);
      step_move.push_back(move);
      step_direction.push_back(direction);

      // every step is followed by a read of TX_PHASE; a write planned for this step goes first
      if (core_in_reset !== 1'b1) begin
        if (inject_after_step == step_us.size()) begin
          bus_queue(1, inject_address, inject_value, -1);
          phase_target = inject_value;
          inject_after_step = -1;
        end
        bus_queue(0, 15'h00D, 0, step_us.size() - 1);
      end
    end

  always @(negedge `TB_PHASE_LOAD)
    if (phase_watch) begin
      load_us.push_back(now_us());
      check_stopped("load");
      #1;
      pll_known = pll_setting();
    end

  always @(`TB_TX_STOP)
    if (phase_watch) begin
      if (`TB_TX_STOP === 1'b1) begin
        stop_rises++;
        stop_rise_us = now_us();
      end
      if (`TB_TX_STOP === 1'b0) begin
        stop_falls++;
        stop_fall_us = now_us();
      end
    end

  always @(posedge core_in_reset)
    if (phase_watch && core_reset_us < 0) core_reset_us = now_us();

  // lanes leaving reset, each with the PLL where the register says it is
  for (genvar n = 0; n < 12; n++) begin : g_phase_lane
    assign lane_tx_in_reset[n] = `TB_LANE_RST_TX(n);
    assign oddr_races[n] = dut.g_lane[n].phy.tx.serializer.alignment_errors;

    always @(negedge `TB_LANE_RST_TX(n))
      if (phase_watch) begin
        lane_releases[n]++;
        lane_release_us[n] = now_us();
        if (first_release_us < 0) begin
          first_release_us = now_us();
          first_release_setting = pll_setting();
        end
        if (pll_setting() != int'(`TB_TX_PHASE_APPLIED)) begin
          if (restart_mismatches == 0)
            restart_first = $sformatf("lane %0d left reset at %0.3f us with the PLL at %0d and bits 12:8 at %0d", n,
                                      now_us(), pll_setting(), `TB_TX_PHASE_APPLIED);
          restart_mismatches++;
        end
      end
  end

  // writes of TX_PHASE reaching the register file, bit 16, lane init states
  always @(posedge `TB_CLK_CORE)
    if (phase_watch) begin
      if (`TB_REG_REQUEST === 1'b1 && `TB_REG_WRITE === 1'b1 && `TB_REG_ADDRESS == 15'h00D && `TB_REG_BUSY !== 1'b1) begin
        phase_write_us.push_back(now_us());
      end
      if (phase_write_us.size() > 0 && now_us() >= phase_write_us[0] + 4 * CORE_CYCLE_US) begin
        if (`TB_TX_PHASE_BUSY === 1'b1) busy_high_seen = 1;
        else if (busy_low_us < 0) busy_low_us = now_us();
      end
      for (int n = 0; n < 12; n++) begin
        logic [2:0] state;
        state = `TB_LANE_STATE[3*n +: 3];
        if (state != lane_state_seen[n]) begin
          if (lane_state_seen[n] == 3'd6) lane_exits[n]++;
          if (lane_exits[n] > 0 && state == 3'd1) lane_waited[n] = 1;
          if (lane_waited[n] && state == 3'd6) lane_back[n] = 1;
          lane_state_seen[n] = state;
        end
      end
    end

  // Accesses put on the register bus as the SPI slave's core side would.
  // The SPI timing lets a host reach the core at most once every 9.6 us,
  // longer than a whole change, so a read between two steps, a second write
  // during a change and a write just before a CONTROL reset can only be
  // made here. They are queued while no SPI access is in flight.
  function automatic void bus_queue(bit write, logic [14:0] address, int data, int step);
    bus_write.push_back(write);
    bus_address.push_back(address);
    bus_data.push_back(data);
    bus_step.push_back(step);
    bus_target.push_back(phase_target);
    -> bus_queued;
  endfunction

  function automatic void register_miss(string text);
    if (register_misses == 0) register_first = text;
    register_misses++;
  endfunction

  initial forever begin
    if (bus_write.size() == 0) begin
      @(bus_queued);
    end else begin
      bit write, answered;
      int step, target;
      logic [31:0] value;
      write = bus_write.pop_front();
      step = bus_step.pop_front();
      target = bus_target.pop_front();
      answered = 0;
      bus_force_address = bus_address.pop_front();
      bus_force_data = 32'(bus_data.pop_front());

      @(negedge `TB_CLK_CORE);
      if (core_in_reset === 1'b1) begin
        if (!write) register_cut++;
      end else if (`TB_REG_REQUEST === 1'b1 || `TB_REG_BUSY === 1'b1) begin
        register_miss($sformatf("register bus busy at %0.3f us", now_us()));
      end else begin
        force `TB_REG_REQUEST = 1'b1;
        if (write) force `TB_REG_WRITE = 1'b1;
        else force `TB_REG_WRITE = 1'b0;
        force `TB_REG_ADDRESS = bus_force_address;
        force `TB_REG_WDATA = bus_force_data;
        for (int cycle = 0; cycle < 4 && `TB_REG_BUSY !== 1'b1; cycle++) @(negedge `TB_CLK_CORE);
        release `TB_REG_REQUEST;
        release `TB_REG_WRITE;
        release `TB_REG_ADDRESS;
        release `TB_REG_WDATA;
        for (int cycle = 0; cycle < 16 && !answered && core_in_reset !== 1'b1; cycle++) begin
          @(posedge `TB_CLK_CORE);
          if (`TB_REG_DONE === 1'b1) begin
            answered = 1;
            value = `TB_REG_RDATA;
          end
        end
        if (!write) begin
          if (!answered && core_in_reset === 1'b1) begin
            register_cut++;
          end else if (!answered) begin
            register_miss($sformatf("read after step %0d not answered", step + 1));
          end else begin
            register_reads++;
            if (value[16] !== 1'b1 || int'(value[12:8]) != step_setting[step] || int'(value[4:0]) != target)
              register_miss($sformatf("TX_PHASE %08h after step %0d, the PLL at %0d, target %0d", value, step + 1,
                                      step_setting[step], target));
          end
        end
      end
    end
  end

  // clk_tx against clk_core: CLKOS2 rises where the phase count starts, so
  // the next CLKOS rise, modulo a clk_tx period, lies the setting in 32nds
  // of that period later
  task automatic clock_setting(output real setting);
    realtime core_edge, first, second, period, offset;
    @(posedge `TB_CLK_CORE);
    core_edge = $realtime;
    @(posedge `TB_CLK_TX);
    first = $realtime;
    @(posedge `TB_CLK_TX);
    second = $realtime;
    period = second - first;
    offset = first - core_edge;
    while (offset > period - 1.0) offset -= period;
    if (offset < 0) offset = 0;
    setting = offset / (period / 32);
  endtask

  function automatic bit setting_near(real measured, int expected);
    real difference = measured - expected;
    if (difference > 16) difference -= 32;
    if (difference < -16) difference += 32;
    return difference < 0.02 && difference > -0.02;
  endfunction

  task automatic phase_verdict(string name, int expected);
    real measured;
    clock_setting(measured);
    verdict({name, "_phase"}, setting_near(measured, expected),
            $sformatf("clk_tx rises %0.3f settings (%0.1f ps) after clk_core, expected %0d; %0d ODDRX2F race reports since the write",
                      measured, measured * 1e6 / 150 / 32, expected, oddr_race_total() - races_before));
  endtask

  // reset value, the PLL at its parameters, clk_tx at setting 6
  task automatic phase_reset_check(string name);
    logic [31:0] value;
    real measured;
    spi_read_checked(15'h00D, value);
    clock_setting(measured);
    verdict(name, value == 32'h0000_0606 && pll_setting() == PHASE_RESET_SETTING && setting_near(measured, PHASE_RESET_SETTING),
            $sformatf("TX_PHASE %08h, PLL model at setting %0d, clk_tx %0.3f settings after clk_core", value, pll_setting(),
                      measured));
  endtask

  function automatic string steps_text(int first, int last);
    string text = "";
    for (int i = first; i < last; i++) text = {text, $sformatf("%s%0d", i == first ? string'("") : string'(" "), step_setting[i])};
    return text == "" ? "none" : text;
  endfunction

  // Steps from first to last must go from one setting to another the
  // shorter way round, each moving the PLL by one in the direction that
  // PHASEDIR gives; exact asks for the whole distance.
  function automatic string segment_fault(int first, int last, int from, int to, bit exact);
    int count = last - first;
    int move = shorter_move(from, to);
    int position = from;
    if (exact && count != shorter_steps(from, to))
      return $sformatf("%0d steps from %0d to %0d, %0d the shorter way", count, from, to, shorter_steps(from, to));
    if (!exact && count > shorter_steps(from, to))
      return $sformatf("%0d steps from %0d towards %0d, more than %0d", count, from, to, shorter_steps(from, to));
    for (int i = first; i < last; i++) begin
      int wanted = move != 0 ? move : step_move[first];
      if (step_move[i] != wanted || wanted == 0)
        return $sformatf("step %0d moved the PLL by %0d, going from %0d to %0d", i + 1, step_move[i], from, to);
      if (step_direction[i] != (step_move[i] < 0))
        return $sformatf("step %0d moved the PLL by %0d with PHASEDIR %0d", i + 1, step_move[i], step_direction[i]);
      position = (position + step_move[i] + 32) % 32;
      if (step_setting[i] != position) return $sformatf("step %0d left the PLL at %0d, not %0d", i + 1, step_setting[i], position);
    end
    return "";
  endfunction

  // One host change of TX_PHASE under traffic, and an optional second write
  // put on the register bus after a number of steps (0: during the stop).
  task automatic phase_change(string name, int target, int second = -1, int second_after = 0, bit second_dropped = 0,
                              int plant = PHASE_PLANT_NONE);
    logic [31:0] value;
    real los_before[12];
    real links_before[3];
    real write_us, start;
    int from = phase_in_force;
    int final_target = second >= 0 ? second : target;
    int split, position, released, late;
    string fault, text;

    for (int n = 0; n < 12; n++) los_before[n] = get(n / 4, "los_events", n % 4);
    for (int port = 0; port < 3; port++) links_before[port] = get(port, "link_resets");
    phase_watch_begin();
    phase_target = target;
    if (second >= 0 && second_after > 0) begin
      inject_address = second_dropped ? 15'h00E : 15'h00D;
      inject_value = second;
      inject_after_step = second_after;
    end
    if (plant == PHASE_PLANT_DIRECTION) force `TB_PHASE_DIRECTION = 1'b0;
    spi_write(15'h00D, 32'(target));

    if (plant == PHASE_PLANT_BUSY) begin
      force `TB_TX_PHASE_BUSY = 1'b0;
      @(negedge `TB_PHASE_STEP);
      release `TB_TX_PHASE_BUSY;
    end
    if (plant == PHASE_PLANT_STOP) begin
      @(negedge `TB_PHASE_STEP);
      force `TB_TX_STOP = 1'b0;
    end
    if (second >= 0 && second_after == 0) begin
      run_us(0.3);
      bus_queue(1, second_dropped ? 15'h00E : 15'h00D, second, -1);
      phase_target = second;
    end

    // bit 16 clear, then every lane out of reset
    start = now_us();
    while (busy_low_us < 0 && now_us() - start < 10) run_us(0.05);
    start = now_us();
    while (lane_tx_in_reset != 12'h000 && now_us() - start < 3) run_us(0.05);
    run_us(0.5);
    if (plant == PHASE_PLANT_DIRECTION) release `TB_PHASE_DIRECTION;
    if (plant == PHASE_PLANT_STOP) begin
      run_us(2);
      release `TB_TX_STOP;
    end
    write_us = phase_write_us.size() > 0 ? phase_write_us[0] : -1;

    // steps: before the second write towards the first target, then towards the second
    split = step_us.size();
    position = from;
    if (phase_write_us.size() > 1) begin
      split = 0;
      while (split < step_us.size() && step_us[split] < phase_write_us[1]) split++;
      position = split > 0 ? step_setting[split - 1] : from;
    end
    fault = "";
    if (write_us < 0) fault = "no write of TX_PHASE reached the register file";
    if (fault == "") fault = segment_fault(0, split, from, target, phase_write_us.size() < 2);
    if (fault == "" && phase_write_us.size() > 1) fault = segment_fault(split, step_us.size(), position, final_target, 1);
    if (fault == "" && phase_write_us.size() != (second >= 0 && !second_dropped ? 2 : 1))
      fault = $sformatf("%0d writes of TX_PHASE seen", phase_write_us.size());
    if (fault == "" && pll_setting() != final_target) fault = $sformatf("PLL left at %0d", pll_setting());
    if (fault == "" && load_us.size() != 0) fault = $sformatf("%0d loads of the PLL", load_us.size());
    if (fault == "" && `TB_PLL.phase_errors != pll_errors_before)
      fault = $sformatf("%0d phase port timing errors reported by the PLL model", `TB_PLL.phase_errors - pll_errors_before);
    verdict({name, "_steps"}, fault == "",
            $sformatf("%0d to %0d%s: %0d steps (settings %s)%s", from, target,
                      second >= 0 ? $sformatf(", then %0d written after %0d steps%s", second, second_after,
                                              phase_write_us.size() > 1 ? string'("") : string'(", not seen")) : "",
                      step_us.size(), steps_text(0, step_us.size()), fault == "" ? string'("") : {"; ", fault}));

    // bits 12:8 after each step, then the whole register over SPI
    spi_read_checked(15'h00D, value);
    verdict({name, "_register"}, register_misses == 0 && register_reads == step_us.size() &&
            value == ((32'(final_target) << 8) | 32'(final_target)),
            $sformatf("%0d reads between steps, %0d wrong (first: %s); TX_PHASE %08h over SPI afterwards", register_reads,
                      register_misses, register_first, value));

    // bit 16 from the write until after the last step, cleared within 5 us
    fault = "";
    if (!busy_high_seen || busy_low_us < 0) fault = "bit 16 never set and cleared";
    else if (step_us.size() > 0 && busy_low_us <= step_us[step_us.size() - 1]) fault = "bit 16 low before the last step";
    else if (stop_rise_us < 0 || busy_low_us <= stop_rise_us) fault = "bit 16 low before the transmit side stopped";
    else if (busy_low_us - write_us > PHASE_BUSY_LIMIT_US) fault = "bit 16 set for longer than 5 us";
    verdict({name, "_busy"}, fault == "",
            $sformatf("bit 16 first read low %0.3f us after the write, last step at %s%s", busy_low_us - write_us,
                      step_us.size() > 0 ? $sformatf("%0.3f us", step_us[step_us.size() - 1] - write_us) : "none",
                      fault == "" ? string'("") : {"; ", fault}));

    // one restart, 1.3 us after bit 16 clears, with the PLL where the register says
    released = 0;
    late = 0;
    for (int n = 0; n < 12; n++) begin
      if (lane_releases[n] == 1) released++;
      if (lane_releases[n] != 1 || lane_release_us[n] - busy_low_us < PHASE_RELEASE_EARLY_US ||
          lane_release_us[n] - busy_low_us > PHASE_RELEASE_LATE_US) late++;
    end
    verdict({name, "_restart"}, stopped_misses == 0 && stop_rises == 1 && stop_falls == 1 && released == 12 && late == 0 &&
            restart_mismatches == 0,
            $sformatf("STOP raised %0d and dropped %0d times; %0d lanes left reset once, first %0.3f us after bit 16 cleared, %0d outside 1.25 to 1.35 us; transmit side running at a step: %s; PLL off the setting in force at a release: %s",
                      stop_rises, stop_falls, released, first_release_us - busy_low_us, late, stopped_first, restart_first));

    lanes_verdict(name, los_before, 300);
    traffic_verdict(name);
    phase_verdict(name, final_target);

    text = "";
    for (int port = 0; port < 3; port++)
      text = {text, $sformatf(" %0.0f", get(port, "link_resets") - links_before[port])};
    $display("phase %s: write at %0.3f us, STOP at +%0.3f, steps +%s to +%s, bit 16 low +%0.3f, lanes out of reset +%0.3f, partner link resets%s, %0.0f packets lost in reset windows so far",
             name, write_us, stop_rise_us - write_us, step_us.size() > 0 ? $sformatf("%0.3f", step_us[0] - write_us) : "-",
             step_us.size() > 0 ? $sformatf("%0.3f", step_us[step_us.size() - 1] - write_us) : "-", busy_low_us - write_us,
             first_release_us - write_us, text, scoreboard_get("lost_allowed"));
    phase_watch = 0;
    phase_in_force = final_target;
  endtask

  // Every partner lane sees a loss of signal, every router lane leaves
  // ACTIVE once and comes back through WAIT, and every port is up again.
  task automatic lanes_verdict(string name, real los_before[12], real limit_us);
    int los_wrong = 0, path_wrong = 0;
    real most_los = 0;
    string first = "none";
    bit up;
    wait_up(limit_us, 15, up);
    for (int n = 0; n < 12; n++) begin
      real los = get(n / 4, "los_events", n % 4) - los_before[n];
      if (los > most_los) most_los = los;
      if (los < 1) begin
        if (los_wrong + path_wrong == 0) first = $sformatf("partner lane %0d saw no loss of signal", n);
        los_wrong++;
      end
      if (lane_exits[n] != 1 || !lane_waited[n] || !lane_back[n]) begin
        if (los_wrong + path_wrong == 0)
          first = $sformatf("lane %0d left ACTIVE %0d times, %s WAIT, %s ACTIVE", n, lane_exits[n],
                            lane_waited[n] ? string'("through") : string'("not through"), lane_back[n] ? string'("back in") : string'("not back in"));
        path_wrong++;
      end
    end
    verdict({name, "_lanes"}, los_wrong == 0 && path_wrong == 0 && up,
            $sformatf("%0d partner lanes without a loss of signal (at most %0.0f on one lane), %0d lanes not back through lane init, first: %s; all ports up %s at %0.1f us",
                      los_wrong, most_los, path_wrong, first, up ? string'("again") : string'("not yet"), now_us()));
  endtask

  // every partner receives packets again and has its own acknowledged
  task automatic traffic_verdict(string name);
    real received[3], acknowledged[3];
    real start = now_us();
    bit moving = 0;
    for (int port = 0; port < 3; port++) begin
      received[port] = get(port, "rx_packets");
      acknowledged[port] = get(port, "tx_packets");
    end
    while (!moving && now_us() - start < 300) begin
      run_us(5);
      moving = 1;
      for (int port = 0; port < 3; port++)
        if (get(port, "rx_packets") - received[port] < 20 || get(port, "tx_packets") - acknowledged[port] < 20) moving = 0;
    end
    verdict({name, "_traffic"}, moving,
            $sformatf("packets received by partners 0 to 2: %0.0f %0.0f %0.0f, acknowledged %0.0f %0.0f %0.0f, over %0.0f us",
                      get(0, "rx_packets") - received[0], get(1, "rx_packets") - received[1], get(2, "rx_packets") - received[2],
                      get(0, "tx_packets") - acknowledged[0], get(1, "tx_packets") - acknowledged[1],
                      get(2, "tx_packets") - acknowledged[2], now_us() - start));
  endtask

  // a write of the setting in force changes nothing
  task automatic phase_same(string name, int setting);
    logic [31:0] value;
    real los_before[12];
    int los_moved = 0, exits = 0;
    for (int n = 0; n < 12; n++) los_before[n] = get(n / 4, "los_events", n % 4);
    phase_watch_begin();
    spi_write(15'h00D, 32'(setting));
    run_us(20);
    for (int n = 0; n < 12; n++) begin
      if (get(n / 4, "los_events", n % 4) != los_before[n]) los_moved++;
      exits += lane_exits[n] + lane_releases[n];
    end
    spi_read_checked(15'h00D, value);
    verdict(name, phase_write_us.size() == 1 && step_us.size() == 0 && load_us.size() == 0 && !busy_high_seen &&
            stop_rises == 0 && exits == 0 && los_moved == 0 && value == ((32'(phase_in_force) << 8) | 32'(setting)),
            $sformatf("%0d written with %0d in force: %0d steps, %0d loads, bit 16 %s, STOP raised %0d times, %0d lane exits and releases, %0d partner lanes lost signal; TX_PHASE %08h",
                      setting, phase_in_force, step_us.size(), load_us.size(), busy_high_seen ? string'("set") : string'("never set"),
                      stop_rises, exits, los_moved, value));
    phase_watch = 0;
  endtask

  // REINIT_COUNT of every lane rises once for each restart
  logic [31:0] reinits_start[12];

  task automatic reinit_snapshot();
    for (int n = 0; n < 12; n++) lane_counter(n / 4, n % 4, 6, reinits_start[n]);
  endtask

  task automatic counters_verdict(string name, int restarts);
    logic [31:0] value;
    int wrong = 0;
    string first = "none";
    for (int n = 0; n < 12; n++) begin
      lane_counter(n / 4, n % 4, 6, value);
      if (value - reinits_start[n] != restarts) begin
        if (wrong == 0) first = $sformatf("lane %0d REINIT_COUNT up by %0d", n, value - reinits_start[n]);
        wrong++;
      end
    end
    verdict(name, wrong == 0, $sformatf("%0d lanes whose REINIT_COUNT did not rise by %0d, first: %s", wrong, restarts, first));
  endtask

  // A core reset during a change, by the reset pin (mid-step, after a number
  // of steps) or by CONTROL bit 0 shortly after a write on the register bus.
  task automatic phase_core_reset(string name, bit by_pin, int target, int steps_before_reset,
                                  int plant = PHASE_PLANT_NONE);
    logic [31:0] value;
    real los_before[12];
    real start, load_after;
    int from = phase_in_force;
    int steps_taken = 0, steps_late = 0;
    string fault;

    for (int n = 0; n < 12; n++) los_before[n] = get(n / 4, "los_events", n % 4);
    phase_watch_begin();
    phase_target = target;
    if (plant == PHASE_PLANT_NO_LOAD) force `TB_PHASE_LOAD = 1'b0;
    if (by_pin) begin
      spi_write(15'h00D, 32'(target));
      start = now_us();
      while (step_us.size() < steps_before_reset && now_us() - start < 5) run_us(0.01);
      @(posedge `TB_PHASE_STEP);
      #(15000);
      reset_n = 1'b0;
      run_us(1);
      reset_n = 1'b1;
    end else begin
      // the CONTROL write acts at its 48th SCK rise, 9.6 us into the frame,
      // which is about 2.1 us after the register bus write below
      fork
        spi_write(15'h002, 32'h1);
        begin
          run_us(7.6);
          bus_queue(1, 15'h00D, target, -1);
        end
      join
    end

    // the transmit side restarts about 3 us after rst_core ends
    start = now_us();
    while ((core_in_reset === 1'b1 || core_reset_us < 0 || first_release_us < 0) && now_us() - start < 20) run_us(0.1);
    run_us(1);
    if (plant == PHASE_PLANT_NO_LOAD) release `TB_PHASE_LOAD;

    for (int i = 0; i < step_us.size(); i++) begin
      if (step_us[i] < core_reset_us) steps_taken++;
      if (step_us[i] > core_reset_us) steps_late++;
    end
    load_after = -1;
    foreach (load_us[i]) if (load_after < 0 && load_us[i] > core_reset_us) load_after = load_us[i];
    fault = "";
    if (core_reset_us < 0) fault = "no core reset";
    else if (steps_taken < 1 || steps_taken >= shorter_steps(from, target)) fault = "the reset did not land inside the steps";
    else if (steps_late != 0) fault = $sformatf("%0d steps after the reset", steps_late);
    else if (load_after < 0) fault = "the PLL was not loaded after the reset";
    else if (first_release_us < 0 || load_after > first_release_us || stop_fall_us < 0 || load_after > stop_fall_us)
      fault = "the transmit side restarted before the load";
    else if (first_release_setting != PHASE_RESET_SETTING)
      fault = $sformatf("the lanes left reset with the PLL at %0d", first_release_setting);
    else if (stopped_misses != 0) fault = {"transmit side running: ", stopped_first};
    else if (restart_mismatches != 0) fault = restart_first;
    verdict(name, fault == "",
            $sformatf("%0d to %0d, core reset by %s at %0.3f us after %0d steps (PHASESTEP %s): %0d steps after it, PLL loaded at %s, lanes out of reset at %0.3f us with the PLL at %0d, %0d phase port errors reported%s",
                      from, target, by_pin ? string'("the reset pin") : string'("CONTROL bit 0"), core_reset_us, steps_taken,
                      steps_taken < step_us.size() ? string'("cut") : string'("low"), steps_late,
                      load_after < 0 ? "never" : $sformatf("%0.3f us", load_after), first_release_us, first_release_setting,
                      `TB_PLL.phase_errors - pll_errors_before, fault == "" ? string'("") : {"; ", fault}));

    while (status[0] !== 1'b1) run_us(1);
    program_routes();
    spi_read_checked(15'h00D, value);
    verdict({name, "_register"}, value == 32'h0000_0606 && register_misses == 0 && register_reads + register_cut == steps_taken,
            $sformatf("TX_PHASE %08h after the reset; %0d reads between the steps before it, %0d cut by it, %0d wrong (first: %s)",
                      value, register_reads, register_cut, register_misses, register_first));
    lanes_verdict(name, los_before, 3000);
    traffic_verdict(name);
    phase_verdict(name, PHASE_RESET_SETTING);
    phase_watch = 0;
    phase_in_force = PHASE_RESET_SETTING;
  endtask

  // The changes go both ways round, across the wrap, over a half turn and
  // over the longest turns either way. Setting 25 lies where the behavioural
  // ODDRX2F of every bank reports a race (8 to 12 and 24 to 28 on one bank or
  // another), and traffic must still pass there, because the partner's
  // capture does not depend on the phase.
  task automatic tx_phase();
    start_up(3000);
    phase_reset_check("tx_phase_reset");
    traffic(1, 1);
    run_us(50);
    reinit_snapshot();
    phase_change("tx_phase_6_30", 30);
    phase_change("tx_phase_30_3", 3);
    phase_change("tx_phase_3_18", 18);
    phase_change("tx_phase_18_3", 3);
    phase_change("tx_phase_3_19", 19);
    phase_same("tx_phase_same", 19);
    phase_change("tx_phase_overlap", 29, 14, 3);
    phase_change("tx_phase_overlap_stop", 21, 14, 0);
    phase_change("tx_phase_14_25", 25);
    counters_verdict("tx_phase_counters", 8);
    phase_core_reset("tx_phase_core_pin", 1, 10, 4);
    phase_core_reset("tx_phase_core_control", 0, 21, 0);
    drain("tx_phase");
  endtask

  // Each check of tx_phase on a bad input. The run script passes this case
  // only when exactly the planted checks fail.
  task automatic neg_tx_phase();
    bit up;
    start_up(3000);
    traffic(1, 1);
    run_us(50);

    // a setting other than the reset value
    phase_change("neg_tx_phase_setup", 5);
    phase_reset_check("neg_tx_phase_reset");

    // a write of another setting judged as one of the setting in force
    phase_same("neg_tx_phase_same", 2);
    wait_up(300, 15, up);
    phase_in_force = 2;

    // bit 16 held low through the stop, then STOP dropped during the steps
    reinit_snapshot();
    phase_change("neg_tx_phase_busy", 14, -1, 0, 0, PHASE_PLANT_BUSY);
    phase_change("neg_tx_phase_stop", 5, -1, 0, 0, PHASE_PLANT_STOP);

    // a lane reset between the restarts
    spi_write(lane_register(2, 1, 0), 32'h1);
    wait_up(300, 15, up);
    counters_verdict("neg_tx_phase_counters", 2);

    // a lane disabled by the host
    spi_write(15'h009, 32'hFEF);
    run_us(20);
    phase_change("neg_tx_phase_lane", 20);
    spi_write(15'h009, 32'hFFF);
    wait_up(300, 15, up);

    // no traffic, and nothing left in flight
    traffic(0);
    begin
      real start = now_us(), still = 0, last = -1;
      while (now_us() - start < 2000 && !(still >= 50 && partners_idle())) begin
        still = scoreboard_get("outstanding") == last ? still + 10 : 0;
        last = scoreboard_get("outstanding");
        run_us(10);
      end
    end
    phase_change("neg_tx_phase_idle", 29);
    traffic(1, 1);
    run_us(50);

    // the second write sent to an unmapped address
    phase_change("neg_tx_phase_overlap", 2, 23, 2, 1);
    phase_in_force = 2;

    // the load held off across a core reset, then PHASEDIR held at later
    phase_core_reset("neg_tx_phase_abandon", 1, 19, 3, PHASE_PLANT_NO_LOAD);
    phase_change("neg_tx_phase_direction", 30, -1, 0, 0, PHASE_PLANT_DIRECTION);
    drain("neg_tx_phase");
  endtask

  task automatic phase_dispatch(string name, inout bit known);
    case (name)
      "tx_phase":     tx_phase();
      "neg_tx_phase": neg_tx_phase();
      default:        return;
    endcase
    known = 1;
  endtask
