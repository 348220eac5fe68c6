`timescale 1ps / 1fs
`include "dut_paths.svh"

module tb_top;
  import partner_pkg::*;

  localparam real SCK_HALF_PS = 100000.0;
  localparam int  ROUTES = 24;

  logic       osc_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire  [4:0] status;

  logic       port0_rx_clk, port1_rx_clk, port2_rx_clk;
  logic [3:0] port0_rx_data, port1_rx_data, port2_rx_data;
  wire        port0_tx_clk, port1_tx_clk, port2_tx_clk;
  wire  [3:0] port0_tx_data, port1_tx_data, port2_tx_data;

  router_top dut (
    .osc_clk       (osc_clk),
    .reset_n       (reset_n),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .status        (status),
    .port0_rx_clk  (port0_rx_clk),
    .port0_rx_data (port0_rx_data),
    .port0_tx_clk  (port0_tx_clk),
    .port0_tx_data (port0_tx_data),
    .port1_rx_clk  (port1_rx_clk),
    .port1_rx_data (port1_rx_data),
    .port1_tx_clk  (port1_tx_clk),
    .port1_tx_data (port1_tx_data),
    .port2_rx_clk  (port2_rx_clk),
    .port2_rx_data (port2_rx_data),
    .port2_tx_clk  (port2_tx_clk),
    .port2_tx_data (port2_tx_data)
  );

  partner_port #(.PORT(0)) partner0 (.tx_clk(port0_rx_clk), .tx_data(port0_rx_data), .rx_clk(port0_tx_clk), .rx_data(port0_tx_data));
  partner_port #(.PORT(1)) partner1 (.tx_clk(port1_rx_clk), .tx_data(port1_rx_data), .rx_clk(port1_tx_clk), .rx_data(port1_tx_data));
  partner_port #(.PORT(2)) partner2 (.tx_clk(port2_rx_clk), .tx_data(port2_rx_data), .rx_clk(port2_tx_clk), .rx_data(port2_tx_data));

  // oscillator, optionally off nominal
  real osc_ppm = 0;
  always #(20000.0 * (1 + osc_ppm * 1e-6)) osc_clk = ~osc_clk;

  int failures = 0;
  int cases = 0;
  string scenario = "smoke";

  function automatic real get(int port, string key, int index = 0);
    return partner_get(port, key, index);
  endfunction

  task automatic run_us(real us);
    #(us * 1e6);
  endtask

  function automatic real now_us();
    return $realtime / 1e6;
  endfunction

  task automatic verdict(string name, bit pass, string figures);
    cases++;
    if (!pass) failures++;
    $display("%s %s: %s", pass ? "PASS" : "FAIL", name, figures);
  endtask

  // transfers handed to a unit that is held in reset
  int guard_hits = 0;
  string guard_first = "none";

  task automatic guard_hit(string what);
    if (guard_hits == 0) guard_first = $sformatf("%s at %0.3f us", what, now_us());
    guard_hits++;
  endtask

  // internal resets the cases wait on
  wire        osc_in_reset = `TB_RST_OSC;
  wire        core_in_reset = `TB_RST_CORE;
  wire  [2:0] rx_in_reset = {`TB_RST_RX(2), `TB_RST_RX(1), `TB_RST_RX(0)};
  wire  [2:0] port_in_reset = {`TB_PORT_RESET(2), `TB_PORT_RESET(1), `TB_PORT_RESET(0)};
  wire [11:0] lane_reset_strobe = `TB_LANE_RESET(11:0);

  always @(posedge `TB_CLK_CORE) begin
    if (`TB_REG_REQUEST === 1'b1 && `TB_RST_REGISTERS === 1'b1) guard_hit("register access into the register file in reset");
    // the self-test unit sits between the crossbar and the link layer and is reset with the port, so its
    // output register is low in reset and the crossbar's own output is where a word meets the reset
    if (|(`TB_XBAR_OUT_VALID & port_in_reset)) guard_hit($sformatf("crossbar word into a port in reset (ports %b)", `TB_XBAR_OUT_VALID & port_in_reset));
    if (|(`TB_XOUT_VALID & port_in_reset)) guard_hit($sformatf("self-test unit word into a link layer in reset (ports %b)", `TB_XOUT_VALID & port_in_reset));
    if (|(`TB_XIN_GRANT & port_in_reset)) guard_hit($sformatf("crossbar grant to a link layer in reset (ports %b)", `TB_XIN_GRANT & port_in_reset));
    if (`TB_RST_FABRIC === 1'b1 && |(`TB_XIN_VALID | `TB_XBAR_ROOM_VALID | `TB_ROOM_VALID))
      guard_hit("link layer word or room into the crossbar in reset");
  end

  // Ports without an active lane, to which the crossbar may discard packets
  // that find no room. The scoreboard lets packets to such a port be lost,
  // and drain holds those losses against the router's discard count.
  logic [2:0] output_lanes_traced = '0;

  always @(posedge `TB_CLK_CORE)
    for (int port = 0; port < 3; port++) begin
      logic up;
      up = (|`TB_LANE_ACTIVE[4*port +: 4]) === 1'b1;
      if (up != output_lanes_traced[port]) scoreboard_output_lanes(port, int'(up));
      output_lanes_traced[port] = up;
    end

  // Words written into a lane queue after the lane has left ACTIVE. Every
  // write and every change of ACTIVE goes to the partner, which sets what was
  // written in each ACTIVE period against what its receiver got on that lane
  // in the same period, so that a late word that went out is caught where it
  // arrives.
`ifndef TB_LANE_TX_DATA
`define TB_LANE_TX_DATA dut.lane_tx_data
`define TB_LANE_TX_K    dut.lane_tx_k
`endif

  int          lane_writes_inactive = 0;
  logic [11:0] lane_active_traced = '0;
`ifdef TB_PLANT_LANE_TRACE
  int          planted_writes = 0;
`endif

  always @(posedge `TB_CLK_CORE) begin
    if (|(`TB_LANE_TX_WRITE & ~`TB_LANE_ACTIVE)) lane_writes_inactive++;
    for (int n = 0; n < 12; n++) begin
      if (`TB_LANE_ACTIVE[n] !== lane_active_traced[n]) partner_trace_active(n / 4, n % 4, int'(`TB_LANE_ACTIVE[n] === 1'b1));
      if (`TB_LANE_TX_WRITE[n] === 1'b1) begin
        bit late;
        late = `TB_LANE_ACTIVE[n] !== 1'b1;
`ifdef TB_PLANT_LANE_TRACE
        // planted: one write in 64 passed as late, as if it had gone out after ACTIVE fell
        planted_writes++;
        if (planted_writes % 64 == 0) late = 1;
`endif
        partner_trace_write(n / 4, n % 4, int'(late), `TB_LANE_TX_DATA[32*n +: 32], int'(`TB_LANE_TX_K[4*n +: 4]));
      end
    end
    lane_active_traced = `TB_LANE_ACTIVE;
  end

  // open periods are compared too, as far as both sides have got
  task automatic lane_queue_verdict(string name);
    real checked = 0, unobserved = 0, failed = 0, late = 0;
    for (int port = 0; port < 3; port++) begin
      partner_set(port, "trace_flush", 0, 0);
      checked += get(port, "trace_checked");
      unobserved += get(port, "trace_unobserved");
      failed += get(port, "trace_failures");
      late += get(port, "trace_late");
    end
    verdict({name, "_lane_queues"}, failed == 0 && checked > 0,
            $sformatf("%0.0f words written into lane queues outside ACTIVE; %0.0f lane periods compared at the partner, %0.0f failed, %0.0f not seen whole",
                      late, checked, failed, unobserved));
  endtask

  // Lane loss and resume. Each end's resume is timed from the router's own
  // declaration (the lane's ACTIVE flag falling) to the first frame that end
  // commits after its receive map has switched. The events around it are kept
  // for a timeline: the router's from its ports and pads, the partner's polled
  // once a core cycle or taken from its own time stamps.
  localparam real        UNIT_INTERVAL_PS = 1e6 / 600.0;
  localparam real        NONE = 1e9;
  localparam logic [9:0] K28_5_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] K28_5_POSITIVE = 10'b1100000101;
  localparam logic [9:0] K28_1_NEGATIVE = 10'b0011111001;
  localparam logic [9:0] K28_1_POSITIVE = 10'b1100000110;

  wire [2:0]  pad_clock_out = {port2_tx_clk, port1_tx_clk, port0_tx_clk};
  wire [11:0] pad_data_out  = {port2_tx_data, port1_tx_data, port0_tx_data};
  wire [2:0]  pad_clock_in  = {port2_rx_clk, port1_rx_clk, port0_rx_clk};
  wire [11:0] pad_data_in   = {port2_rx_data, port1_rx_data, port0_rx_data};

  int          watch_port = -1;
  int          watch_lane = 0;
  bit          watch_switch_early;
  real         watch_start_us;
  real         declared_us, router_switch_us, router_commit_us;
  bit          change_issued, partner_declared;
  logic [11:0] active_before;
  logic [3:0]  tx_map_before;
  real         event_time[$];
  string       event_text[$];
  int          event_count[string];
  real         partner_before[string];
  string       partner_keys[10] = '{"nacks_sent", "nacks_received", "frames_resent", "retry_timeouts", "crc_errors",
                                    "sequence_errors", "repeat_rounds", "resyncs", "round_errors", "frames_committed"};

  function automatic void note_at(real time_us, string kind, int limit, string text);
    if (!event_count.exists(kind)) event_count[kind] = 0;
    if (event_count[kind] >= limit) return;
    event_count[kind]++;
    event_time.push_back(time_us);
    event_text.push_back(text);
  endfunction

  function automatic void note(string kind, int limit, string text);
    if (watch_port >= 0) note_at(now_us(), kind, limit, text);
  endfunction

  function automatic string partner_event(string key);
    case (key)
      "nacks_sent":       return "partner: NACK sent";
      "nacks_received":   return "partner: NACK received, frame in progress aborted";
      "frames_resent":    return "partner: resent frame starts (SDF)";
      "retry_timeouts":   return "partner: retry timer expired";
      "crc_errors":       return "partner: frame discarded at an erroneous word or a bad CRC";
      "sequence_errors":  return "partner: sequence error";
      "repeat_rounds":    return "partner: change round repeated";
      "resyncs":          return "partner: receiver resynchronises";
      "round_errors":     return "partner: change round discarded";
      default:            return "partner: frame committed";
    endcase
  endfunction

  // With switch_early the router's receive switch counts even before its own
  // declaration, as when the partner's receiver lost the lane and the
  // partner's change round can reach the router first.
  task automatic watch_start(int port, int lane, bit switch_early = 0);
    watch_switch_early = switch_early;
    event_time.delete();
    event_text.delete();
    event_count.delete();
    foreach (partner_keys[i]) partner_before[partner_keys[i]] = get(port, partner_keys[i]);
    declared_us = -1;
    router_switch_us = -1;
    router_commit_us = -1;
    change_issued = 0;
    partner_declared = 0;
    active_before = `TB_LANE_ACTIVE;
    tx_map_before = 4'(`TB_TX_MAP >> (4 * port));
    watch_start_us = now_us();
    watch_lane = lane;
    watch_port = port;
  endtask

  function automatic string figure(real us);
    return us >= NONE ? "none within the watch" : $sformatf("%0.2f us", us);
  endfunction

  // exact figures from the router's declaration; NONE where an event is missing
  function automatic void resume_figures(output real from_router, output real into_router);
    real committed = get(watch_port, "rx_commit_time") / 1e9;
    from_router = declared_us >= 0 && committed > 0 ? committed - declared_us : NONE;
    into_router = declared_us >= 0 && router_commit_us >= 0 ? router_commit_us - declared_us : NONE;
  endfunction

  // the earlier upper bound: the partner's receipt of an ACK, from the kill plus 64 bit times
  function automatic real old_bound(real kill_us);
    real acked = get(watch_port, "acked_time") / 1e9;
    return acked > 0 ? acked - (kill_us + 64 / 600.0) : NONE;
  endfunction

  // partner time stamps join the timeline, which is then printed in time order
  task automatic watch_stop(string name);
    real origin = declared_us >= 0 ? declared_us : watch_start_us;
    string stamps[5] = '{"lane_left_time", "tx_change_time", "rx_switch_time", "rx_commit_time", "acked_time"};
    string what[5] = '{"partner: lane leaves ACTIVE (partner's declaration)", "partner: change round issued",
                       "partner: receive map switches", "partner: first frame committed after its switch",
                       "partner: ACK received for a frame sent after its change round (old bound)"};
    int order[$];
    for (int i = 0; i < 5; i++) begin
      real stamp = get(watch_port, stamps[i]);
      if (stamp > 0) note_at(stamp / 1e9, stamps[i], 1, what[i]);
    end
    watch_port = -1;

    for (int i = 0; i < event_time.size(); i++) begin
      int at = 0;
      while (at < order.size() && event_time[order[at]] <= event_time[i]) at++;
      order.insert(at, i);
    end
    foreach (order[i]) begin
      real offset = event_time[order[i]] - origin;
      $display("timeline %s %s%0.3f us  %s", name, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, event_text[order[i]]);
    end
  endtask

  // declaration, and any other lane of the port leaving or reaching ACTIVE
  always @(`TB_LANE_ACTIVE) begin
    int n;
    if (watch_port >= 0)
      for (int j = 0; j < 4; j++) begin
        n = 4 * watch_port + j;
        if (active_before[n] && !`TB_LANE_ACTIVE[n]) begin
          if (j == watch_lane && declared_us < 0) declared_us = now_us();
          note($sformatf("left%0d", j), 2, $sformatf("router: lane %0d leaves ACTIVE%s", n,
                                                      j == watch_lane ? " (declaration)" : ""));
        end
        if (!active_before[n] && `TB_LANE_ACTIVE[n]) note($sformatf("back%0d", j), 1, $sformatf("router: lane %0d ACTIVE again", n));
      end
    active_before = `TB_LANE_ACTIVE;
  end

  for (genvar p = 0; p < 3; p++) begin : g_watch
    logic [9:0] sent [4];
    logic [9:0] arrived [4];

    always @(posedge `TB_RX_SWITCH(p))
      if (watch_port == p) begin
        note("router_switch", 3, $sformatf("router: receive map switches to %h, its transmitter at base %0d, next %0d",
                                            `TB_RX_MAP[4*p +: 4], `TB_LINK(p).transmit.base, `TB_LINK(p).transmit.next));
        if ((declared_us >= 0 || watch_switch_early) && router_switch_us < 0) router_switch_us = now_us();
      end

    // words leaving the link layer, by their link_tx kinds, and NACKs taken in
    always @(posedge `TB_CLK_CORE)
      if (watch_port == p) begin
        if (`TB_LINK(p).transmit.out_taken) begin
          if (`TB_LINK(p).transmit.out_kind == 4'd2)
            note("router_nack", 3, $sformatf("router: NACK(%0d) leaves the link layer", `TB_LINK(p).transmit.out_data[15:8]));
          if (`TB_LINK(p).transmit.out_kind == 4'd8)
            note("router_abort", 2, "router: EDF_ABORT leaves the link layer");
          if (`TB_LINK(p).transmit.out_kind == 4'd5 && !`TB_LINK(p).transmit.out_first)
            note("router_resend", 3, $sformatf("router: resent frame %0d leaves the link layer (SDF)", `TB_LINK(p).transmit.out_data[23:16]));
        end
        if (`TB_LINK(p).rx_nack && `TB_LINK(p).up)
          note("router_nack_in", 3, $sformatf("router: NACK(%0d) received", `TB_LINK(p).rx_ack_seq));
      end

    always @(`TB_EXPECTED_SEQ(p))
      if (watch_port == p && router_switch_us >= 0 && router_commit_us < 0) begin
        router_commit_us = now_us();
        note("router_commit", 1, $sformatf("router: first frame committed after its switch (expects %0d next)", `TB_EXPECTED_SEQ(p)));
      end

    // K28.5 starts only INIT words and K28.1 only ALIGN words, so whole
    // symbols on the pads mark both without decoding the lane. An ALIGN is
    // taken as the change round's once that round has been issued, although a
    // repeat round issued just before it can still be queued on the lane.
    always @(pad_clock_out[p])
      if (watch_port == p) begin
        #(UNIT_INTERVAL_PS / 2);
        for (int j = 0; j < 4; j++) begin
          sent[j] = {sent[j][8:0], pad_data_out[4*p + j]};
          if ((sent[j] == K28_5_NEGATIVE || sent[j] == K28_5_POSITIVE) && j == watch_lane && declared_us >= 0)
            note("init_out", 1, $sformatf("router pad: lane %0d sends INIT (end of its K28.5)", 4*p + j));
          if ((sent[j] == K28_1_NEGATIVE || sent[j] == K28_1_POSITIVE) && change_issued)
            note($sformatf("align_out%0d", j), 1, $sformatf("router pad: lane %0d sends its change ALIGN (end of its K28.1)", 4*p + j));
        end
      end

    always @(pad_clock_in[p])
      if (watch_port == p) begin
        #(UNIT_INTERVAL_PS / 2);
        for (int j = 0; j < 4; j++) begin
          arrived[j] = {arrived[j][8:0], pad_data_in[4*p + j]};
          if ((arrived[j] == K28_1_NEGATIVE || arrived[j] == K28_1_POSITIVE) && partner_declared)
            note($sformatf("align_in%0d", j), 1, $sformatf("router pad: partner's change ALIGN in on lane %0d (end of its K28.1)", 4*p + j));
        end
      end
  end

  // transmit map and strobes of the watched port, and the partner's counts
  always @(posedge `TB_CLK_CORE)
    if (watch_port >= 0) begin
      int p;
      logic [3:0] tx_map;
      real value;
      p = watch_port;
      tx_map = 4'(`TB_TX_MAP >> (4 * p));
      if (tx_map != tx_map_before && declared_us >= 0) change_issued = 1;
      if (tx_map != tx_map_before) note("tx_map", 3, $sformatf("router: transmit map %h, change round issued", tx_map));
      if (get(p, "lane_state", watch_lane) != 6) partner_declared = 1;
      tx_map_before = tx_map;
      if (`TB_RESYNC[p]) note("router_resync", 2, "router: receiver resynchronises");
      if (`TB_RETRY_TIMEOUT[p]) note("router_retry", 2, "router: retry timer expired");
      foreach (partner_keys[i]) begin
        value = get(p, partner_keys[i]);
        if (value != partner_before[partner_keys[i]]) note(partner_keys[i], 2, partner_event(partner_keys[i]));
        partner_before[partner_keys[i]] = value;
      end
    end

  // spi master: mode 0, msb first, 5 MHz
  task automatic spi_frame(input int bits, input logic [55:0] mosi, output logic [55:0] miso);
    miso = '0;
    spi_cs_n = 1'b0;
    #(SCK_HALF_PS);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = mosi[55 - i];
      #(SCK_HALF_PS);
      spi_sck = 1'b1;
      miso[55 - i] = spi_miso === 1'b1;
      #(SCK_HALF_PS);
      spi_sck = 1'b0;
    end
    #(SCK_HALF_PS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SCK_HALF_PS);
  endtask

  int spi_errors = 0;

  task automatic spi_check(string what, logic [7:0] status_byte, logic [7:0] pad);
    if (status_byte[7:3] != 5'b10100 || pad != 8'h00) begin
      spi_errors++;
      $display("spi: %s answered status %02h %02h", what, status_byte, pad);
    end
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data, output bit ready);
    logic [55:0] miso;
    spi_frame(56, {1'b1, address, 40'd0}, miso);
    spi_check($sformatf("read %03h", address), miso[55:48], miso[47:40]);
    data = miso[31:0];
    ready = miso[39:32] == 8'hA5;
    if (miso[39:32] != 8'hA5 && (miso[39:32] != 8'h5A || miso[31:0] != 0)) begin
      spi_errors++;
      $display("spi: read %03h turnaround %02h data %08h", address, miso[39:32], miso[31:0]);
    end
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [55:0] miso;
    spi_frame(48, {1'b0, address, data, 8'd0}, miso);
    spi_check($sformatf("write %03h", address), miso[55:48], miso[47:40]);
  endtask

  task automatic spi_read_checked(input logic [14:0] address, output logic [31:0] data);
    bit ready;
    spi_read(address, data, ready);
    if (!ready) begin
      spi_errors++;
      $display("spi: read %03h while the core was not ready", address);
    end
  endtask

  function automatic logic [14:0] port_register(int port, int offset);
    return 15'(32'h100 + 32'h40 * port + offset);
  endfunction

  function automatic logic [14:0] lane_register(int port, int lane, int offset);
    return 15'(32'h200 + 32'h10 * (4 * port + lane) + offset);
  endfunction

  function automatic bit all_up(int lanes);
    for (int port = 0; port < 3; port++)
      if (get(port, "up") != 1 || get(port, "lanes_active") != lanes || get(port, "rx_map") != lanes || status[1 + port] !== 1'b1)
        return 0;
    return 1;
  endfunction

  task automatic wait_up(real limit_us, int lanes, output bit up);
    real start = now_us();
    while (!all_up(lanes) && now_us() - start < limit_us) run_us(2);
    up = all_up(lanes);
  endtask

  // destination d goes to port d / 8, VC d % 8
  task automatic program_routes();
    logic [31:0] value;
    for (int d = 0; d < ROUTES; d++) spi_write(15'(32'h400 + d), 32'h20 | ((d / 8) << 3) | (d % 8));
    spi_read_checked(15'h400 + 15'd13, value);
    verdict("route", value == 32'h2D, $sformatf("ROUTE_13 %08h", value));
  endtask

  // one message every bc_background_us into each port once the links are up (rate cases with suffix _bc)
  real bc_background_us = 0;

  // core ready, identity, routing table, then every port up; a preload tap
  // of 0 or more loads every lane's settings so that no lane trains
  task automatic start_up(real limit_us, int preload_tap = -1);
    logic [31:0] value;
    bit up;
    real start;
    int tap;

    reset_n = 1'b0;
    run_us(1);
    reset_n = 1'b1;
    start = now_us();
    while (status[0] !== 1'b1 && now_us() - start < 200) run_us(1);
    verdict("core_ready", status[0] === 1'b1, $sformatf("status[0] high at %0.1f us", now_us()));

    spi_read_checked(15'h000, value);
    verdict("id", value == 32'h534B5231, $sformatf("ID %08h", value));
    spi_read_checked(15'h001, value);
    verdict("version", value == 32'h00000200, $sformatf("VERSION %08h", value));
    spi_write(15'h00B, 32'hA5C3_0F1E);
    spi_read_checked(15'h00B, value);
    verdict("scratch", value == 32'hA5C3_0F1E, $sformatf("SCRATCH %08h", value));

    program_routes();

    tap = preload_tap;
    if ($value$plusargs("preload_tap=%d", tap)) ;
    if (tap >= 0) begin
      spi_write(15'h009, 32'h0);
      for (int n = 0; n < 12; n++) spi_write(15'(32'h201 + 32'h10 * n), 32'(tap));
      spi_write(15'h009, 32'hFFF);
    end

    wait_up(limit_us, 15, up);
    verdict("links_up", up, $sformatf("all ports up at %0.1f us", now_us()));

    if (bc_background_us > 0) begin
      for (int port = 0; port < 3; port++) begin
        spi_write(port_register(port, 'h05), 32'h1);
        partner_set(port, "bc_enable", 0, 1);
      end
      scoreboard_set("bc_enabled", 7);
      for (int port = 0; port < 3; port++) partner_set(port, "bc_every_us", 0, bc_background_us);
    end
  endtask

  task automatic traffic(bit on, int pattern = 0, int length = 0, real rate_gbps = 0);
    for (int port = 0; port < 3; port++) begin
      partner_set(port, "pattern", 0, pattern);
      partner_set(port, "length", 0, length);
      partner_set(port, "rate_gbps", 0, rate_gbps);
      partner_set(port, "traffic", 0, on);
    end
  endtask

  real rate_in[3], rate_out[3], bound_in[3], bound_out[3];

  // Rates count the payload bytes of the data words in frames committed by
  // the receiving link layer: the router's for "in", known to the partner
  // from the router's next expected number, and the partner's for "out". Only
  // the frame that a receiver holds in progress at either end of the window
  // is uncertain, so the bound is the larger of those two frames' payload.
  for (genvar p = 0; p < 3; p++) begin : g_commits
    always @(`TB_EXPECTED_SEQ(p)) partner_set(p, "router_expected", 0, `TB_EXPECTED_SEQ(p));
  end

  function automatic real gbps(real bytes, real window_us);
    return bytes * 8 / window_us / 1e3;
  endfunction

  // bounds are rounded up, so that the printed figure still covers the error
  function automatic real upward(real value);
    return $ceil(value * 1e3) / 1e3;
  endfunction

  task automatic measure(real window_us);
    real in_start[3], out_start[3], in_edge[3], out_edge[3];
    for (int port = 0; port < 3; port++) begin
      in_start[port] = get(port, "tx_payload_committed");
      out_start[port] = get(port, "rx_payload_committed");
      in_edge[port] = get(port, "tx_frame_bound");
      out_edge[port] = get(port, "rx_frame_bound");
    end
    run_us(window_us);
    for (int port = 0; port < 3; port++) begin
      rate_in[port] = gbps(get(port, "tx_payload_committed") - in_start[port], window_us);
      rate_out[port] = gbps(get(port, "rx_payload_committed") - out_start[port], window_us);
      bound_in[port] = upward(gbps(in_edge[port] > get(port, "tx_frame_bound") ? in_edge[port] : get(port, "tx_frame_bound"), window_us));
      bound_out[port] = upward(gbps(out_edge[port] > get(port, "rx_frame_bound") ? out_edge[port] : get(port, "rx_frame_bound"), window_us));
    end
  endtask

  function automatic string rates();
    string text = "in";
    for (int port = 0; port < 3; port++) text = {text, $sformatf("%s %0.3f +- %0.3f", port ? "," : "", rate_in[port], bound_in[port])};
    text = {text, "; out"};
    for (int port = 0; port < 3; port++) text = {text, $sformatf("%s %0.3f +- %0.3f", port ? "," : "", rate_out[port], bound_out[port])};
    return {text, " Gb/s"};
  endfunction

  function automatic bit rates_above(real floor, bit skip_port2 = 0);
    for (int port = 0; port < 3; port++) begin
      if (skip_port2 && port == 2) continue;
      if (rate_in[port] - bound_in[port] < floor || rate_out[port] - bound_out[port] < floor) return 0;
    end
    return 1;
  endfunction

  // done when nothing is outstanding, or when every partner is idle and the count has not moved for 200 us
  function automatic bit partners_idle();
    return get(0, "idle") == 1 && get(1, "idle") == 1 && get(2, "idle") == 1;
  endfunction

  task automatic drain(string name, real limit_us = 3000);
    real start = now_us(), still = 0, last = -1, no_lane_lost = 0;
    logic [31:0] discards;
    bit discards_cover = 1;
    traffic(0);
    while (scoreboard_get("outstanding") > 0 && now_us() - start < limit_us && !(still >= 200 && partners_idle())) begin
      still = scoreboard_get("outstanding") == last ? still + 10 : 0;
      last = scoreboard_get("outstanding");
      run_us(10);
    end
    scoreboard_finish();
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(15'(32'h013 + port), discards);
      no_lane_lost += scoreboard_get($sformatf("lost_no_lane%0d", port));
      if (scoreboard_get($sformatf("lost_no_lane%0d", port)) > discards) discards_cover = 0;
    end
    verdict({name, "_reset_guard"}, guard_hits == 0, $sformatf("%0d transfers into logic in reset, first: %s; %0d lane writes outside ACTIVE",
                                                           guard_hits, guard_first, lane_writes_inactive));
    lane_queue_verdict(name);
    verdict({name, "_scoreboard"}, scoreboard_get("errors") == 0 && scoreboard_get("received") > 0 && discards_cover &&
            partner_healthy(0) == 1 && partner_healthy(1) == 1 && partner_healthy(2) == 1 && spi_errors == 0,
            $sformatf("%0.0f packets received, %0.0f lost within reset windows (%0.0f of them to a port without lanes, %s), %0.0f errors, %0d spi errors",
                      scoreboard_get("received"), scoreboard_get("lost_allowed"), no_lane_lost,
                      discards_cover ? "within DISCARD_COUNT" : "above DISCARD_COUNT", scoreboard_get("errors"), spi_errors));
  endtask

  // Planted faults of neg_lanekill, all on port 0: the router's link receiver
  // blind to EDF words, or its transmitter deaf to its own map switch and to
  // NACKs, for 6 us from the kill, or the declaration watched on a lane that
  // stays up.
  localparam int PLANT_NONE = 0;
  localparam int PLANT_EDF_IGNORED = 1;
  localparam int PLANT_NO_RESEND = 2;
  localparam int PLANT_OTHER_LANE = 3;

  // kill_key "rx_kill" cuts the lane at the partner's receiver instead
  task automatic lane_kill(int port, int lane, int map, string name, int plant = PLANT_NONE, string kill_key = "kill");
    real kill, from_router, into_router;
    bit reduced;
    partner_set(port, "mark", 0, 0);
    kill = now_us();
    watch_start(port, plant == PLANT_OTHER_LANE ? (lane + 2) % 4 : lane, kill_key == "rx_kill");
    if (plant == PLANT_EDF_IGNORED) force `TB_PLANT_EDF = 1'b0;
    if (plant == PLANT_NO_RESEND) begin
      force `TB_PLANT_RESEND_REQUEST = 1'b0;
      force `TB_PLANT_RX_NACK = 1'b0;
    end
    partner_set(port, kill_key, lane, 1);
    run_us(6);
    if (plant == PLANT_EDF_IGNORED) release `TB_PLANT_EDF;
    if (plant == PLANT_NO_RESEND) begin
      release `TB_PLANT_RESEND_REQUEST;
      release `TB_PLANT_RX_NACK;
    end
    run_us(24);

    resume_figures(from_router, into_router);
    reduced = get(port, "lanes_active") == map && get(port, "rx_map") == map && get(port, "tx_map") == map;
    verdict(name, reduced && declared_us >= 0,
            declared_us >= 0 ? $sformatf("map %0h, lane %0d declared failed by the router %0.3f us after the kill", map,
                                         4 * port + watch_lane, declared_us - kill)
                             : $sformatf("map %0h, lane %0d never declared failed by the router", map, 4 * port + watch_lane));
    verdict({name, "_from_router"}, from_router <= 5,
            $sformatf("first good frame committed at the partner %s after the declaration", figure(from_router)));
    verdict({name, "_into_router"}, into_router <= 5,
            $sformatf("first good frame committed in the router %s after the declaration (old bound %s)",
                      figure(into_router), figure(old_bound(kill))));
    watch_stop(name);
  endtask

  task automatic lane_counter(int port, int lane, int offset, output logic [31:0] value);
    spi_read_checked(lane_register(port, lane, offset), value);
  endtask

  // scenarios

  task automatic smoke();
    logic [31:0] value;
    bit up;
    for (int port = 0; port < 3; port++) begin
      partner_set(port, "ppm", 0, port == 0 ? 100 : port == 1 ? -100 : 30);
      partner_set(port, "drift_ppm", 0, port == 2 ? 60 : 0);
      partner_set(port, "drift_period_us", 0, 50);
      partner_set(port, "min_length", 0, 64);
      partner_set(port, "max_length", 0, 256);
    end
    osc_ppm = 50;
    start_up(3000);
    // light load first, so that most frames end early on a packet boundary
    traffic(1, 1, 0, 0.5);
    run_us(30);
    events_begin(1);
    traffic(1, 1);
    run_us(30);
    partner_set(1, "sink_stall", 2, 1);
    partner_set(2, "sink_stall", 5, 1);
    run_us(20);
    partner_set(1, "sink_stall", 2, 0);
    partner_set(2, "sink_stall", 5, 0);
    partner_set(0, "flip_data", 1, 3);
    partner_set(1, "flip_idle", 2, 2);
    partner_set(2, "burst", 0, 40);
    run_us(30);
    spi_write(15'h002, 32'h20);
    run_us(5);
    spi_read_checked(port_register(1, 0), value);
    wait_up(200, 15, up);
    verdict("smoke_port_reset", up, $sformatf("port 1 rejoined by %0.1f us", now_us()));
    run_us(30);
    events_end("smoke", 1);
    drain("smoke");
  endtask

  function automatic string vc_set_name(int pattern);
    if (pattern == 1) return "all_vcs";
    return "vc0";
  endfunction

  function automatic string pattern_name(int pattern);
    if (pattern == 0) return "permutation";
    return "uniform";
  endfunction

  // fixed payloads on four lanes, then on three, with both destination patterns
  // Under the uniform pattern a port's rate varies over a few hundred
  // microseconds with the drawn destinations, so every window is 2,000 us;
  // +rate_window_us gives a shorter one for a quick look.
  function automatic real rate_window();
    real window_us;
    if ($value$plusargs("rate_window_us=%f", window_us)) return window_us;
    return 2000;
  endfunction

  // Packets of the pattern before are still queued at the partners and held
  // in the router when traffic stops, enough for hundreds of microseconds of
  // a three-lane line. They are let out before the next pattern starts, so
  // that each window carries its own pattern only. A short +settle_limit_us
  // leaves packets outstanding and fails the check.
  task automatic settle(string name);
    real start = now_us();
    real limit_us = 2000;
    real left;
    if ($value$plusargs("settle_limit_us=%f", limit_us)) ;
    traffic(0);
    left = scoreboard_get("outstanding");
    while (scoreboard_get("outstanding") > 0 && now_us() - start < limit_us) run_us(5);
    verdict({name, "_start"}, scoreboard_get("outstanding") == 0,
            $sformatf("%0.0f packets outstanding at the stop, %0.0f after %0.1f us", left,
                      scoreboard_get("outstanding"), now_us() - start));
  endtask

  task automatic rate(int length, int vc_mask = 'hff);
    bit up;
    string name = $sformatf("rate%0d", length);
    if (vc_mask != 'hff) name = {name, "_vc1"};
    if (bc_background_us > 0) name = {name, "_bc"};
    for (int port = 0; port < 3; port++) partner_set(port, "vc_mask", 0, vc_mask);
    start_up(3000);
    for (int lanes = 4; lanes >= 3; lanes--) begin
      if (lanes == 3) begin
        traffic(0);
        run_us(50);
        spi_write(15'h009, 32'h777);
        for (int port = 0; port < 3; port++) partner_set(port, "lane_enable", 3, 0);
        wait_up(200, 7, up);
        verdict({name, "_three_lanes"}, up, $sformatf("maps 7 at %0.1f us", now_us()));
      end
      for (int pattern = 0; pattern < 2; pattern++) begin
        settle($sformatf("%s_%s_%0d_lanes", name, pattern_name(pattern), lanes));
        traffic(1, pattern, length);
        run_us(50);
        measure(rate_window());
        verdict($sformatf("%s_%s_%0d_lanes", name, pattern_name(pattern), lanes),
                rates_above(lanes == 4 ? 1.6 : 1.2), rates());
      end
    end
    drain(name);
  endtask

  task automatic standard(int vc_mask = 'hff);
    bit up;
    string name = "standard";
    if (vc_mask != 'hff) name = {name, "_vc1"};
    if (bc_background_us > 0) name = {name, "_bc"};
    for (int port = 0; port < 3; port++) partner_set(port, "vc_mask", 0, vc_mask);
    start_up(3000);
    for (int lanes = 4; lanes >= 3; lanes--) begin
      if (lanes == 3) begin
        traffic(0);
        run_us(50);
        spi_write(15'h009, 32'h777);
        for (int port = 0; port < 3; port++) partner_set(port, "lane_enable", 3, 0);
        wait_up(200, 7, up);
        verdict({name, "_three_lanes"}, up, $sformatf("maps 7 at %0.1f us", now_us()));
      end
      for (int pattern = 0; pattern < 2; pattern++) begin
        settle($sformatf("%s_%s_%0d_lanes", name, pattern_name(pattern), lanes));
        traffic(1, pattern, 0);
        run_us(100);
        measure(rate_window());
        verdict($sformatf("%s_%s_%0d_lanes", name, pattern_name(pattern), lanes),
                rates_above(lanes == 4 ? 1.6 : 1.2), rates());
      end
    end
    drain(name);
  endtask

  task automatic lanekill();
    bit up;
    for (int lane = 0; lane < 4; lane++) partner_set(2, "skew_bits", lane, 53 * lane);
    start_up(3000);
    traffic(1, 0);
    run_us(50);
    events_begin(0);
    events_begin(2);
    // The second round on port 2 kills lane 1 first, so that lanes 0 and 3,
    // 159 bits apart, stay among the survivors of both kills.
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 3; port += 2) begin
        int first;
        string suffix;
        first = round == 1 && port == 2 ? 1 : 3;
        suffix = round == 1 && port == 2 ? "_skew16" : "";
        lane_kill(port, first, 15 & ~(1 << first), $sformatf("lanekill_p%0d_4to3%s", port, suffix));
        lane_kill(port, 2, 11 & ~(1 << first), $sformatf("lanekill_p%0d_3to2%s", port, suffix));
        partner_set(port, "kill", first, 0);
        partner_set(port, "kill", 2, 0);
        wait_up(200, 15, up);
        verdict($sformatf("lanekill_p%0d_restore", port), up, $sformatf("four lanes again at %0.1f us", now_us()));
      end
    end
    events_end("lanekill_p0", 0);
    events_end("lanekill_p2", 2);
    verdict("lanekill_no_loss", scoreboard_get("lost_allowed") == 0, $sformatf("%0.0f packets lost", scoreboard_get("lost_allowed")));
    drain("lanekill");
  endtask

  task automatic burst(int symbols);
    logic [31:0] bursts0, bursts1, errors0, errors1, nacks0, nacks1, timeouts0, timeouts1;
    real partner_timeouts, partner_resent, partner_nacks;
    bit up;
    start_up(3000);
    traffic(1, 0);
    run_us(50);
    events_begin(0);
    lane_counter(0, 1, 4, bursts0);
    lane_counter(0, 1, 5, errors0);
    spi_read_checked(port_register(0, 'h12), nacks0);
    spi_read_checked(port_register(0, 'h16), timeouts0);
    partner_timeouts = get(0, "retry_timeouts");
    partner_resent = get(0, "frames_resent");
    partner_nacks = get(0, "nacks_received");
    partner_set(0, "burst", 1, symbols);
    while (get(0, "burst_left", 1) > 0) run_us(1);
    run_us(40);
    lane_counter(0, 1, 4, bursts1);
    lane_counter(0, 1, 5, errors1);
    wait_up(200, 15, up);
    spi_read_checked(port_register(0, 'h12), nacks1);
    spi_read_checked(port_register(0, 'h16), timeouts1);
    partner_timeouts = get(0, "retry_timeouts") - partner_timeouts;
    partner_resent = get(0, "frames_resent") - partner_resent;
    partner_nacks = get(0, "nacks_received") - partner_nacks;
    events_end($sformatf("burst%0d", symbols), 0);
    verdict($sformatf("burst%0d", symbols), bursts1 - bursts0 == (symbols > 255 ? 1 : 0) && errors1 - errors0 >= symbols &&
            get(0, "lane_left") == (symbols > 255 ? 1 : 0) && up,
            $sformatf("%0d symbol errors counted, %0d bursts declared, %0.0f lane exits seen", errors1 - errors0,
                      bursts1 - bursts0, get(0, "lane_left")));
    // every frame lost in the burst is asked for by a NACK, the repeat at an erroneous word included
    verdict($sformatf("burst%0d_no_retry_timeout", symbols), partner_timeouts == 0 && timeouts1 == timeouts0,
            $sformatf("partner's retry timer expired %0.0f times, %0.0f frames resent on %0.0f NACKs received; router NACKS_SENT up by %0d, RETRY_TIMEOUTS up by %0d",
                      partner_timeouts, partner_resent, partner_nacks, nacks1 - nacks0, timeouts1 - timeouts0));
    verdict($sformatf("burst%0d_no_loss", symbols), scoreboard_get("lost_allowed") == 0, "");
    drain($sformatf("burst%0d", symbols));
  endtask

  task automatic skew16();
    bit up;
    for (int port = 0; port < 3; port++)
      for (int lane = 0; lane < 4; lane++) begin
        partner_set(port, "skew_bits", lane, port == 1 ? 160 - 53 * lane : 53 * lane);
        if (port == 0) partner0.lane_delay_ps[lane] = 120.0 * lane;
      end
    start_up(3000);
    // the rates of the first 250 us after traffic starts lag by up to 0.2 Gb/s
    // with or without skew, so the figure is taken once the buffers are full
    traffic(1, 1);
    run_us(100);
    measure(400);
    verdict("skew16_rate", rates_above(1.6), rates());
    // lanes 0 and 3, 159 bits apart, survive the kill
    events_begin(1);
    lane_kill(1, 2, 11, "skew16_lanekill");
    partner_set(1, "kill", 2, 0);
    wait_up(200, 15, up);
    verdict("skew16_restore", up, "");
    events_end("skew16", 1);
    drain("skew16");
  endtask

  // uniform load, to port 2 on every VC and then on VC 0 alone
  task automatic clockstop();
    bit up;
    real stop_us[2] = '{5.0, 150.0};
    start_up(3000);
    events_begin(2);
    for (int pattern = 1; pattern <= 3; pattern += 2) begin
      traffic(1, pattern);
      run_us(50);
      for (int i = 0; i < 2; i++) begin
        string name = $sformatf("clockstop_%0.0fus_%s", stop_us[i], vc_set_name(pattern));
        partner_set(2, "clock_stop", 0, 1);
        run_us(stop_us[i] < 20 ? stop_us[i] : 20);
        if (stop_us[i] > 20) begin
          measure(stop_us[i] - 20);
          verdict({name, "_others"}, rate_in[0] >= 1.6 && rate_in[1] >= 1.6, {"ports 0 and 1 during the stop: ", rates()});
        end
        verdict({name, "_down"}, status[3] === 1'b0, "port 2 reported down");
        partner_set(2, "clock_stop", 0, 0);
        wait_up(300, 15, up);
        verdict({name, "_rejoin"}, up, $sformatf("port 2 up again at %0.1f us", now_us()));
        run_us(30);
      end
    end
    events_end("clockstop", 2);
    drain("clockstop");
  endtask

  task automatic credit_withhold();
    start_up(3000);
    traffic(1, 0);
    run_us(50);
    events_begin(1);
    partner_set(1, "withhold", 3, 1);
    run_us(100);
    measure(300);
    verdict("credit_withhold", rates_above(1.6), {"VC 3 of port 1 without credit: ", rates()});
    partner_set(1, "withhold", 3, 0);
    run_us(50);
    events_end("credit_withhold", 1);
    drain("credit_withhold");
  endtask

  task automatic imitate();
    logic [31:0] crc[3], resent[3];
    for (int port = 0; port < 3; port++) partner_set(port, "imitate_every", 0, 1);
    start_up(3000);
    events_begin(0);
    traffic(1, 1);
    run_us(300);
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h14), crc[port]);
      spi_read_checked(port_register(port, 'h11), resent[port]);
    end
    verdict("imitate", crc[0] + crc[1] + crc[2] == 0 && resent[0] + resent[1] + resent[2] == 0 &&
            get(0, "crc_errors") + get(1, "crc_errors") + get(2, "crc_errors") == 0,
            $sformatf("router CRC errors %0d %0d %0d, resent %0d %0d %0d", crc[0], crc[1], crc[2], resent[0], resent[1], resent[2]));
    events_end("imitate", 0);
    drain("imitate");
  endtask

  task automatic bit_errors();
    logic [31:0] nacks_before, nacks_after;
    real kill, here, far;
    bit up;
    start_up(3000);
    traffic(1, 0, 0, 0.8);
    run_us(50);
    events_begin(0);
    for (int kind = 0; kind < 2; kind++) begin
      spi_read_checked(port_register(0, 'h12), nacks_before);
      partner_set(0, kind == 0 ? "flip_idle" : "flip_data", 1, 1);
      run_us(40);
      spi_read_checked(port_register(0, 'h12), nacks_after);
      verdict(kind == 0 ? "bit_error_idle" : "bit_error_data", get(0, "flips_done", 1) >= 1 && nacks_after - nacks_before <= 1,
              $sformatf("%0d NACKs sent by the router", nacks_after - nacks_before));
    end
    partner_set(0, "mark", 0, 0);
    kill = now_us();
    watch_start(0, 3);
    partner_set(0, "flip_change_align", 0, 1);
    partner_set(0, "kill", 3, 1);
    run_us(60);
    resume_figures(here, far);
    verdict("bit_error_change_align", get(0, "flips_done", 0) >= 1 && here <= 5 && far <= 5,
            $sformatf("first change ALIGN lost: resume %s from the router and %s into it after the declaration, old bound %s",
                      figure(here), figure(far), figure(old_bound(kill))));
    watch_stop("bit_error_change_align");
    partner_set(0, "kill", 3, 0);
    wait_up(200, 15, up);
    verdict("bit_errors_no_loss", up && scoreboard_get("lost_allowed") == 0, "");
    events_end("bit_errors", 0);
    drain("bit_errors");
  endtask

  // a write frame running beside the wait for a reset
  bit write_done;

  // figures of the partners before a reset, to show which ports it reached
  real link_resets_before[3], lane_exits_before[3];

  task automatic snapshot();
    for (int port = 0; port < 3; port++) begin
      link_resets_before[port] = get(port, "link_resets");
      lane_exits_before[port] = get(port, "lane_left");
    end
  endtask

  function automatic string reached();
    string text = "";
    for (int port = 0; port < 3; port++)
      text = {text, $sformatf("%sport %0d: %0.0f link resets, %0.0f lane exits", port ? "; " : "", port,
                              get(port, "link_resets") - link_resets_before[port], get(port, "lane_left") - lane_exits_before[port])};
    return text;
  endfunction

  function automatic bit untouched(int port, bit lanes_only = 0);
    return get(port, "lane_left") == lane_exits_before[port] &&
           (lanes_only || get(port, "link_resets") == link_resets_before[port]);
  endfunction

  // answer to a read frame: status byte, ready turnaround and the data
  function automatic bit read_answer(logic [55:0] miso, logic [31:0] expected);
    return miso[55:51] == 5'b10100 && miso[39:32] == 8'hA5 && miso[31:0] == expected;
  endfunction

  // a lane reset takes exactly one lane of the port through reinit
  function automatic bit one_reinit(logic [31:0] reinits_before[4], logic [31:0] reinits_after[4], int lane);
    for (int other = 0; other < 4; other++)
      if (reinits_after[other] - reinits_before[other] != (other == lane ? 1 : 0)) return 0;
    return 1;
  endfunction

  // the first good frame at each end of the watched port, from the router's declaration
  function automatic bit resumed(int port, output real here_us, output real far_us);
    resume_figures(here_us, far_us);
    return get(port, "lane_left_time") > 0 && get(port, "rx_switch_time") > 0 && here_us <= 5 && far_us <= 5;
  endfunction

  // the partner still sending frames on all four lanes with its link up
  function automatic bit partner_sending(int port);
    return get(port, "up") == 1 && get(port, "lanes_active") == 15 && get(port, "tx_map") == 15 && get(port, "idle") == 0;
  endfunction

  // The partner restarts its own link and holds a stale frame numbered 0
  // until the router answers its step-0 request, which the router does only
  // after clearing its link state. The frame then goes out ahead of the
  // step-1 request, so it reaches a router that has cleared and is not yet up.
  // A router that took it would advance its expected number, which the
  // partner counts until its own end is up, and deliver the packet, which
  // the scoreboard flags.
  real stale_delivered_before;

  task automatic stale_start(int port);
    stale_delivered_before = scoreboard_get("stale_delivered");
    partner_set(port, "reset_link", 0, 1);
  endtask

  task automatic stale_check(int port, string name);
    real answer = get(port, "stale_answer_time") / 1e9;
    real sent = get(port, "stale_sent_time") / 1e9;
    real commits = get(port, "stale_commits");
    real delivered = scoreboard_get("stale_delivered") - stale_delivered_before;
    verdict({name, "_stale_refused"}, answer > 0 && sent > answer && commits == 0 && delivered == 0,
            $sformatf("router answered the step-0 request at %s, stale frame sent by %s; %0.0f frames committed by the router before the partner was up, %0.0f stale packets delivered",
                      answer > 0 ? $sformatf("%0.3f us", answer) : "never", sent > 0 ? $sformatf("%0.3f us", sent) : "never",
                      commits, delivered));
  endtask

  task automatic stale_probe(int port, string name);
    real start = now_us();
    while (get(port, "lanes_active") == 0 && now_us() - start < 3000) run_us(0.2);
    verdict({name, "_stale_sent"}, get(port, "lanes_active") != 0,
            $sformatf("port %0d partner restarts its link with a stale frame held at %0.2f us", port, now_us()));
    stale_start(port);
    start = now_us();
    while (get(port, "up") != 1 && now_us() - start < 300) run_us(1);
    run_us(20);
    stale_check(port, name);
  endtask

  // a reset alone in mid-traffic, then an access in the first cycle after it ends
  task automatic reset_case(string kind);
    logic [31:0] value, reinits_before[4], reinits_after[4];
    logic [55:0] miso;
    bit up, ready, aligned, sending, in_time;
    real released, here, far;
    start_up(3000);
    // The lane reset is timed as a lane loss, under the load of the lanekill case.
    // Under the uniform load an output can go several microseconds without a
    // whole packet to send, which the resume would count.
    traffic(1, kind == "reset_lane" ? 0 : 1);
    run_us(50);
    snapshot();
    aligned = 0;
    events_begin(reset_case_port(kind));
    case (kind)
      "reset_pin": begin
`ifdef TB_RST_OSC
        // a read of ID whose chip select falls in the first cycle after rst_osc
        reset_n = 1'b0;
        run_us(1);
        reset_n = 1'b1;
        @(negedge osc_in_reset);
        released = now_us();
        spi_frame(56, {1'b1, 15'h000, 40'd0}, miso);
        verdict("reset_pin_first_frame", read_answer(miso, 32'h534B5231),
                $sformatf("frame from %0.3f us, rst_osc released at %0.3f us: status %02h, turnaround %02h, data %08h",
                          released, released, miso[55:48], miso[39:32], miso[31:0]));
        aligned = 1;

        // a second pin reset after the chip select has fallen: the write that
        // follows from the first cycle after it belongs to a cut frame and is dropped
        run_us(20);
        spi_cs_n = 1'b0;
        run_us(0.5);
        reset_n = 1'b0;
        run_us(1);
        reset_n = 1'b1;
        @(negedge osc_in_reset);
        for (int i = 0; i < 48; i++) begin
          spi_mosi = i < 16 ? (16'h000B >> (15 - i)) & 1 : (32'hC0DE_0001 >> (47 - i)) & 1;
          #(SCK_HALF_PS);
          spi_sck = 1'b1;
          #(SCK_HALF_PS);
          spi_sck = 1'b0;
        end
        #(SCK_HALF_PS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2 * SCK_HALF_PS);
        spi_read(15'h00B, value, ready);
        verdict("reset_pin_cut_frame", ready && value == 32'h0, $sformatf("SCRATCH %08h after a write frame cut by rst_osc", value));
`endif
      end
      "reset_core": begin
`ifdef TB_RST_CORE
        spi_write(15'h00B, 32'h5EC0_0C0E);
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
        // the frame starts in the first cycle, but its request reaches the
        // register file only after bit 15, 3.4 us later
        here = now_us();
        spi_frame(56, {1'b1, 15'h00B, 40'd0}, miso);
        verdict("reset_core_first_frame", read_answer(miso, 32'h0),
                $sformatf("frame from %0.3f us, rst_core released at %0.3f us: status %02h, turnaround %02h, SCRATCH %08h",
                          here, released, miso[55:48], miso[39:32], miso[31:0]));
        aligned = 1;
`endif
      end
      "reset_rx": begin
`ifdef TB_RST_RX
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
        verdict("reset_rx_first_cycle", sending,
                $sformatf("rst_rx[1] released at %0.3f us with the partner sending on all four lanes", released));
        aligned = 1;
`endif
      end
      "reset_port": begin
`ifdef TB_PORT_RESET
        for (int round = 0; round < 2; round++) begin
          string name = round ? "reset_port_stale" : "reset_port_alone";
          if (round) snapshot();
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
          // in the second round the partner restarts its link as the port leaves reset
          if (round) stale_start(0);
`ifdef TB_PLANT_STALE_ACCEPTED
          // planted: the router's receiver takes frames before its handshake completes
          if (round) begin
            force `TB_LINK(0).receive.up = 1'b1;
            while (get(0, "stale_sent_time") == 0 && now_us() - released < 100) run_us(0.1);
            run_us(2);
            release `TB_LINK(0).receive.up;
          end
`endif
          while (!write_done) #(SCK_HALF_PS);
          verdict({name, "_first_cycle"}, sending,
                  $sformatf("port reset released at %0.3f us with the partner sending frames on four lanes", released));
          wait_up(300, 15, up);
          verdict({name, "_rejoin"}, up, $sformatf("port 0 up again at %0.1f us", now_us()));
          verdict({name, "_alone"}, untouched(0, 1) && untouched(1) && untouched(2), reached());
          run_us(30);
          if (round) stale_check(0, "reset_port");
        end
        aligned = 1;
`endif
      end
      "reset_lane": begin
`ifdef TB_LANE_RESET
        for (int lane = 0; lane < 4; lane++) lane_counter(2, lane, 6, reinits_before[lane]);
        partner_set(2, "mark", 0, 0);
        watch_start(2, 1);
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
        verdict("reset_lane_first_cycle", sending,
                $sformatf("lane reset of lane 9 released at %0.3f us with the partner sending on all four lanes", released));
        run_us(30);
        in_time = resumed(2, here, far);
        verdict("reset_lane_resume", in_time,
                $sformatf("declared by the router at %0.3f us, left the partner's map at %0.3f us, resume %s from the router and %s into it after the declaration (old bound %s from the reset)",
                          declared_us, get(2, "lane_left_time") / 1e9, figure(here), figure(far),
                          figure(get(2, "acked_time") > 0 ? get(2, "acked_time") / 1e9 - released : NONE)));
        watch_stop("reset_lane");
        wait_up(300, 15, up);
        for (int lane = 0; lane < 4; lane++) lane_counter(2, lane, 6, reinits_after[lane]);
        verdict("reset_lane_reinit", one_reinit(reinits_before, reinits_after, 1),
                $sformatf("REINIT_COUNT of port 2 lanes 0 to 3 rose by %0d %0d %0d %0d", reinits_after[0] - reinits_before[0],
                          reinits_after[1] - reinits_before[1], reinits_after[2] - reinits_before[2], reinits_after[3] - reinits_before[3]));
        verdict("reset_lane_alone", get(2, "lane_left") - lane_exits_before[2] == 1 && untouched(0) && untouched(1) &&
                get(2, "link_resets") == link_resets_before[2] && scoreboard_get("lost_allowed") == 0, reached());
        aligned = 1;
`endif
      end
      default: ;
    endcase
    if (!aligned) verdict({kind, "_aligned"}, 0, "hierarchical name of this reset not defined in dut_paths.svh");

    if (kind == "reset_pin" || kind == "reset_core") begin
      while (status[0] !== 1'b1) run_us(1);
      program_routes();
      for (int port = 0; port < 3; port++) stale_probe(port, $sformatf("%s_p%0d", kind, port));
    end
    if (kind == "reset_rx") begin
      // the partner sees the lanes leave once INIT1 has crossed the link
      run_us(20);
      wait_up(300, 15, up);
      verdict("reset_rx_alone", untouched(0) && untouched(2) && get(1, "lane_left") - lane_exits_before[1] == 4, reached());
    end
    wait_up(3000, 15, up);
    verdict({kind, "_rejoin"}, up, $sformatf("all ports up at %0.1f us", now_us()));
    run_us(50);
    events_end(kind, reset_case_port(kind));
    drain(kind);
  endtask

  // Every check of the reset cases, shown failing on a bad input. The run
  // script passes this case only when each of these checks fails.
  task automatic neg_reset();
    logic [31:0] value, reinits_before[4], reinits_after[4];
    logic [55:0] miso;
    bit ready, up, in_time;
    real here, far;
    start_up(3000);

    // partner with nothing to send
    verdict("neg_first_cycle", partner_sending(1), "partner 1 without traffic taken as sending");

    traffic(1, 1);
    run_us(50);

    // a write that no reset cut
    spi_write(15'h00B, 32'hC0DE_0001);
    spi_read(15'h00B, value, ready);
    verdict("neg_cut_frame", ready && value == 32'h0, $sformatf("SCRATCH %08h after a whole write frame", value));
    spi_frame(56, {1'b1, 15'h00B, 40'd0}, miso);
    verdict("neg_first_frame", read_answer(miso, 32'h0), $sformatf("SCRATCH %08h read without a core reset", miso[31:0]));

    // no lane event at all
    for (int lane = 0; lane < 4; lane++) lane_counter(2, lane, 6, reinits_before[lane]);
    partner_set(2, "mark", 0, 0);
    watch_start(2, 1);
    run_us(10);
    for (int lane = 0; lane < 4; lane++) lane_counter(2, lane, 6, reinits_after[lane]);
    verdict("neg_reinit", one_reinit(reinits_before, reinits_after, 1), "REINIT_COUNT without a lane reset");
    in_time = resumed(2, here, far);
    verdict("neg_resume", in_time, $sformatf("resume %s and %s without a lane event", figure(here), figure(far)));
    watch_stop("neg_resume");

    // ports 0 and 1 reset together, without waiting for the crossbar to drain
    snapshot();
    force `TB_QUIESCED = 3'b111;
    spi_write(15'h002, 32'h30);
    run_us(5);
    release `TB_QUIESCED;
    wait_up(300, 15, up);
    verdict("neg_alone", untouched(0, 1) && untouched(1) && untouched(2), reached());
    run_us(30);
    drain("neg_reset", 600);
  endtask

  // Every check of the lane-kill cases, shown failing on a bad input. The run
  // script passes this case only when each of these checks fails.
  task automatic neg_lanekill();
    string names[3] = '{"neg_lanekill_edf_ignored", "neg_lanekill_no_resend", "neg_lanekill_other_lane"};
    int plants[3] = '{PLANT_EDF_IGNORED, PLANT_NO_RESEND, PLANT_OTHER_LANE};
    bit up;
    start_up(3000);
    // a resend held back waits for a retry timer, shortened at both ends to 8 us so that it falls inside the watch
    spi_write(15'h008, 32'd600);
    partner_set(0, "retry_ticks", 0, 120);
    traffic(1, 0);
    run_us(50);
    for (int i = 0; i < 3; i++) begin
      lane_kill(0, 3, 7, names[i], plants[i]);
      partner_set(0, "kill", 3, 0);
      wait_up(200, 15, up);
      verdict({names[i], "_restore"}, up, $sformatf("four lanes again at %0.1f us", now_us()));
    end
    drain("neg_lanekill");
  endtask

`include "events.svh"

  // The netlist run (TB_NETLIST) has only the smoke scenario, and the other
  // scenario groups look at nets that synthesis does not keep.
`ifndef TB_NETLIST
`include "supervisor.svh"
`include "selftest.svh"
`include "mirror.svh"
`include "coverage.svh"
`include "crc_errors.svh"
`include "tx_phase.svh"
`include "double_faults.svh"
`include "broadcast.svh"
`include "broadcast_faults.svh"
`include "register_rules.svh"
`include "rule_extras.svh"
`else
  task automatic supervisor_dispatch(string name, inout bit known); endtask
  task automatic selftest_dispatch(string name, inout bit known); endtask
  task automatic mirror_dispatch(string name, inout bit known); endtask
  task automatic coverage_dispatch(string name, inout bit known); endtask
  task automatic crc_dispatch(string name, inout bit known); endtask
  task automatic phase_dispatch(string name, inout bit known); endtask
  task automatic double_dispatch(string name, inout bit known); endtask
  task automatic bc_dispatch(string name, inout bit known); endtask
  task automatic bc_faults_dispatch(string name, inout bit known); endtask
  task automatic register_rules_dispatch(string name, inout bit known); endtask
  task automatic rule_extras_dispatch(string name, inout bit known); endtask
`endif

  // Each scenario group runs from an initial block of its own. Verilator
  // inlines every task into the block that calls it, and one block holding
  // every group became a single C++ function of 18 MB that took the compiler
  // about 40 minutes.
  localparam int GROUPS = 12;
  bit dispatch_start;
  bit dispatch_known [GROUPS];
  int dispatch_finished;

  initial begin wait (dispatch_start); events_dispatch(scenario, dispatch_known[0]); dispatch_finished++; end
  initial begin wait (dispatch_start); supervisor_dispatch(scenario, dispatch_known[1]); dispatch_finished++; end
  initial begin wait (dispatch_start); selftest_dispatch(scenario, dispatch_known[2]); dispatch_finished++; end
  initial begin wait (dispatch_start); mirror_dispatch(scenario, dispatch_known[3]); dispatch_finished++; end
  initial begin wait (dispatch_start); coverage_dispatch(scenario, dispatch_known[4]); dispatch_finished++; end
  initial begin wait (dispatch_start); crc_dispatch(scenario, dispatch_known[5]); dispatch_finished++; end
  initial begin wait (dispatch_start); phase_dispatch(scenario, dispatch_known[6]); dispatch_finished++; end
  initial begin wait (dispatch_start); double_dispatch(scenario, dispatch_known[7]); dispatch_finished++; end
  initial begin wait (dispatch_start); bc_dispatch(scenario, dispatch_known[8]); dispatch_finished++; end
  initial begin wait (dispatch_start); bc_faults_dispatch(scenario, dispatch_known[9]); dispatch_finished++; end
  initial begin wait (dispatch_start); register_rules_dispatch(scenario, dispatch_known[10]); dispatch_finished++; end
  initial begin wait (dispatch_start); rule_extras_dispatch(scenario, dispatch_known[11]); dispatch_finished++; end

  initial begin
    int seed;
    bit hold;
    if ($value$plusargs("scenario=%s", scenario)) ;
    if ($value$plusargs("seed=%d", seed))
      for (int port = 0; port < 3; port++) partner_set(port, "seed", 0, seed + port);
    scoreboard_set("out_margin_us", 5);
    // the partner keeps sending INIT1 until the router's lane has trained and answers with INIT2
    hold = !$test$plusargs("no_hold");
    for (int port = 0; port < 3; port++) partner_set(port, "hold_init1", 0, hold);

    case (scenario)
      "smoke": smoke();
      "rate64": rate(64);
      "rate65": rate(65);
      "rate1024": rate(1024);
      "standard": standard();
      "rate64_vc1": rate(64, 'h01);
      "rate65_vc1": rate(65, 'h01);
      "rate1024_vc1": rate(1024, 'h01);
      "standard_vc1": standard('h01);
      "lanekill": lanekill();
      "burst255": burst(255);
      "burst256": burst(256);
      "skew16": skew16();
      "clockstop": clockstop();
      "credit_withhold": credit_withhold();
      "imitate": imitate();
      "bit_errors": bit_errors();
      "reset_pin", "reset_core", "reset_rx", "reset_port", "reset_lane": reset_case(scenario);
      "neg_reset": neg_reset();
      "neg_lanekill": neg_lanekill();
      default: begin
        dispatch_start = 1;
        wait (dispatch_finished == GROUPS);
        if (!dispatch_known.or()) verdict("scenario", 0, {"unknown scenario ", scenario});
      end
    endcase

    for (int port = 0; port < 3; port++) partner_report(port);
    scoreboard_report();
    if (failures != 0 || cases == 0) begin
      $display("FAIL %s: %0d of %0d checks failed at %0.1f us", scenario, failures, cases, now_us());
      $fatal(1, "%s failed", scenario);
    end
    $display("PASS %s: %0d checks at %0.1f us", scenario, cases, now_us());
    $finish;
  end

  // optional view of the lanes and ports for debugging
  initial begin
    real period_us;
    if ($value$plusargs("monitor_us=%f", period_us))
      forever begin
        #(period_us * 1us);
        $display("monitor %0.1f us: lane states %h active %03h tx maps %03h rx maps %03h up %b",
                 now_us(), dut.lane_state, dut.lane_active, dut.tx_map, dut.rx_map, dut.port_up);
      end
  end

  // a hung scenario is a failure
  initial begin
    real limit_us = 20000;
    if ($value$plusargs("limit_us=%f", limit_us)) ;
    run_us(limit_us);
    $display("FAIL %s: time limit of %0.0f us reached", scenario, limit_us);
    $fatal(1, "%s timed out", scenario);
  end

endmodule
