module regs_tb;

  string case_name = "";
  string break_mode = "";
  int errors = 0;
  int seed = 1;

  task automatic error(input string tag, input string message);
    errors++;
    $display("  error [%s] %s", tag, message);
  endtask

  task automatic note(input string message);
    $display("  note %s", message);
  endtask

  function automatic bit broken(input string mode);
    return break_mode == mode;
  endfunction

  // clocks

  logic clk_osc = 1'b0;
  logic clk_core = 1'b0;
  int core_offset = 3100;

  initial forever #20000 clk_osc = ~clk_osc;

  // clk_core is locked to clk_osc at three times its rate, as the pll makes it
  initial begin
    void'($value$plusargs("core_offset=%d", core_offset));
    #(core_offset);
    forever begin
      clk_core = 1'b1; #6667; clk_core = 1'b0; #6666;
      clk_core = 1'b1; #6667; clk_core = 1'b0; #6667;
      clk_core = 1'b1; #6666; clk_core = 1'b0; #6667;
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // resets

  logic board_reset = 1'b1;
  logic osc_reset_pulse = 1'b0;
  logic hold_core = 1'b0;
  logic pll_locked = 1'b1;
  logic core_reset_request;
  logic [1:0] osc_sync = 2'b11;
  logic [1:0] core_sync = 2'b11;
  logic rst_osc, rst_core;

  wire osc_reset_in = board_reset | osc_reset_pulse;
  wire core_reset_in = board_reset | hold_core | core_reset_request | ~pll_locked;

  always @(posedge clk_osc or posedge osc_reset_in)
    if (osc_reset_in) osc_sync <= 2'b11;
    else osc_sync <= {osc_sync[0], 1'b0};

  always @(posedge clk_core or posedge core_reset_in)
    if (core_reset_in) core_sync <= 2'b11;
    else core_sync <= {core_sync[0], 1'b0};

  assign rst_osc = osc_sync[1];
  assign rst_core = core_sync[1];

  // pins and register bus

  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic        reg_request, reg_write, reg_done;
  logic [14:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;
  logic        core_ready;
  logic [4:0]  status;

  // inputs from the rest of the core

  logic [35:0]  lane_state = '0;
  logic [11:0]  lane_active = '0;
  logic [11:0]  ev_los = '0, ev_burst = '0, ev_symbol_errors = '0;
  logic [47:0]  symbol_errors = '0;
  logic [11:0]  attempt_failed = '0;
  logic [2:0]   port_up = '0, port_connected = '0, port_clock_present = '0;
  logic [11:0]  tx_map = '0, rx_map = '0, tx_epoch = '0, rx_epoch = '0;
  logic [15:0][2:0] port_event = '0;
  logic [2:0]   ev_no_route = '0, ev_discard = '0;
  logic [2:0]   ev_bc_received = '0, ev_bc_sent = '0, ev_bc_lost = '0, ev_bc_drop = '0, ev_bc_drop_trace = '0;
  logic [23:0]  bc_last_channel = '0;
  logic [191:0] bc_last_data = '0;
  logic         host_bc_take = 1'b0;

  // register file outputs

  logic [11:0]  lane_enable, settings_lock;
  logic [15:0]  port_down_timeout, init_timeout, retry_timeout;
  logic [2:0]   port_reset_request, rx_reset_request;
  logic [11:0]  host_lane_reset, train_request, host_set_strobe, host_set_polarity;
  logic [83:0]  host_set_tap;
  logic [11:0]  protected_write;
  logic [9:0]   protected_wdata;
  logic [47:0]  vc_priority;
  logic [191:0] vc_reserved;
  logic [95:0]  selftest_control;
  logic         rt_write;
  logic [7:0]   rt_address;
  logic [5:0]   rt_wdata;
  logic [5:0]   rt_rdata;
  logic [2:0]   bc_enable;
  logic [15:0]  bc_stall_time;
  logic         host_bc_valid;
  logic [7:0]   host_bc_channel;
  logic [63:0]  host_bc_data;

  // supervisor outputs

  logic [11:0]  set_strobe, set_polarity, lane_reset, reload, scrub_corrected;
  logic [83:0]  set_tap;
  logic [119:0] protected_settings;
  logic [23:0]  lane_attempts;

  // lane phy model state
  logic [83:0]  live_tap = '0;
  logic [11:0]  live_polarity = '0, live_valid = '0, trained = '0;
  logic [11:0]  train_go = '0;
  logic [83:0]  train_tap = '0;
  logic [11:0]  train_polarity = '0;

  spi_slave host_spi (
    .clk_osc(clk_osc),
    .rst_osc(rst_osc),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_ready(core_ready),
    .core_reset_request(core_reset_request),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata)
  );

  regfile registers (
    .clk(clk_core),
    .rst(rst_core),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .pll_locked(pll_locked),
    .core_ready(core_ready),
    .status(status),
    .lane_enable(lane_enable),
    .settings_lock(settings_lock),
    .port_down_timeout(port_down_timeout),
    .init_timeout(init_timeout),
    .retry_timeout(retry_timeout),
    .port_reset_request(port_reset_request),
    .rx_reset_request(rx_reset_request),
    .lane_reset(host_lane_reset),
    .train_request(train_request),
    .lane_set_strobe(host_set_strobe),
    .lane_set_tap(host_set_tap),
    .lane_set_polarity(host_set_polarity),
    .lane_state(lane_state),
    .lane_active(lane_active),
    .lane_live_tap(live_tap),
    .lane_live_polarity(live_polarity),
    .lane_live_valid(live_valid),
    .ev_los(ev_los),
    .ev_burst(ev_burst),
    .ev_symbol_errors(ev_symbol_errors),
    .symbol_errors(symbol_errors),
    .attempt_failed(attempt_failed),
    .protected_write(protected_write),
    .protected_wdata(protected_wdata),
    .protected_settings(protected_settings),
    .lane_attempts(lane_attempts),
    .reload(reload),
    .scrub_corrected(scrub_corrected),
    .port_up(port_up),
    .port_connected(port_connected),
    .port_clock_present(port_clock_present),
    .tx_map(tx_map),
    .rx_map(rx_map),
    .tx_epoch(tx_epoch),
    .rx_epoch(rx_epoch),
    .vc_priority(vc_priority),
    .vc_reserved(vc_reserved),
    .selftest_control(selftest_control),
    .ev_frame_sent(port_event[0]),
    .ev_frame_resent(port_event[1]),
    .ev_nack_sent(port_event[2]),
    .ev_nack_received(port_event[3]),
    .ev_crc_error(port_event[4]),
    .ev_sequence_error(port_event[5]),
    .ev_retry_timeout(port_event[6]),
    .ev_parity_error(port_event[7]),
    .ev_packet_in(port_event[8]),
    .ev_packet_out(port_event[9]),
    .ev_link_reset(port_event[10]),
    .ev_resync(port_event[11]),
    .rx_switch(port_event[12]),
    .ev_malformed(port_event[13]),
    .selftest_busy(3'b000),
    .ev_selftest_packet(port_event[14]),
    .ev_selftest_error(port_event[15]),
    .rt_write(rt_write),
    .rt_address(rt_address),
    .rt_wdata(rt_wdata),
    .rt_rdata(rt_rdata),
    .ev_no_route(ev_no_route),
    .ev_discard(ev_discard),
    .bc_enable(bc_enable),
    .bc_stall_time(bc_stall_time),
    .host_bc_valid(host_bc_valid),
    .host_bc_channel(host_bc_channel),
    .host_bc_data(host_bc_data),
    .host_bc_take(host_bc_take),
    .ev_bc_received(ev_bc_received),
    .ev_bc_sent(ev_bc_sent),
    .ev_bc_lost(ev_bc_lost),
    .ev_bc_drop(ev_bc_drop),
    .ev_bc_drop_trace(ev_bc_drop_trace),
    .bc_last_channel(bc_last_channel),
    .bc_last_data(bc_last_data)
  );

  supervisor lane_supervisor (
    .clk(clk_core),
    .rst(rst_core),
    .attempt_failed(attempt_failed),
    .lane_active(lane_active),
    .trained(trained),
    .live_tap(live_tap),
    .live_polarity(live_polarity),
    .set_strobe(set_strobe),
    .set_tap(set_tap),
    .set_polarity(set_polarity),
    .lane_reset(lane_reset),
    .settings_lock(settings_lock),
    .protected_write(protected_write),
    .protected_wdata(protected_wdata),
    .host_set_strobe(host_set_strobe),
    .host_set_tap(host_set_tap),
    .host_set_polarity(host_set_polarity),
    .host_lane_reset(host_lane_reset),
    .protected_settings(protected_settings),
    .attempts(lane_attempts),
    .reload(reload),
    .scrub_corrected(scrub_corrected)
  );

  // lane phy model: a set strobe or a finished training loads the live settings
  always @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      live_tap <= '0;
      live_polarity <= '0;
      live_valid <= '0;
      trained <= '0;
    end else begin
      trained <= train_go;
      for (int n = 0; n < 12; n++)
        if (set_strobe[n]) begin
          live_tap[7*n +: 7] <= set_tap[7*n +: 7];
          live_polarity[n] <= set_polarity[n];
          live_valid[n] <= 1'b1;
        end else if (train_go[n]) begin
          live_tap[7*n +: 7] <= train_tap[7*n +: 7];
          live_polarity[n] <= train_polarity[n];
          live_valid[n] <= 1'b1;
        end
    end

  // routing table model of the crossbar
  logic [5:0] route_table [256];

  always @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      for (int d = 0; d < 256; d++) route_table[d] <= '0;
      rt_rdata <= '0;
    end else begin
      if (rt_write) route_table[rt_address] <= broken("route_flip") ? rt_wdata ^ 6'h04 : rt_wdata;
      rt_rdata <= route_table[rt_address];
    end

  // crossbar model of the host message: one take per message, a set number of cycles after it shows
  typedef struct {
    longint clock_edge;
    logic [7:0] channel;
    logic [63:0] data;
  } bc_message_t;

  bc_message_t bc_taken[$];
  bit          bc_take_hold = 1'b0;
  int          bc_take_delay = 3;
  int          bc_take_wait = 0;
  logic        bc_valid_before = 1'b0, bc_take_before = 1'b0;
  logic [71:0] bc_message_before = '0;

  always @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      host_bc_take <= 1'b0;
      bc_take_wait = 0;
      bc_valid_before = 1'b0;
      bc_take_before = 1'b0;
    end else begin
      // a waiting message may not change before it is taken
      if (bc_valid_before && !bc_take_before && host_bc_valid && {host_bc_channel, host_bc_data} !== bc_message_before)
        error("bc order", $sformatf("the waiting message changed from %018h to %018h before its take",
                                    bc_message_before, {host_bc_channel, host_bc_data}));
      if (bc_valid_before && !bc_take_before && !host_bc_valid)
        error("bc order", "the waiting message was withdrawn without a take");
      bc_valid_before = host_bc_valid;
      bc_take_before = host_bc_take;
      bc_message_before = {host_bc_channel, host_bc_data};

      if (host_bc_valid && !host_bc_take && !bc_take_hold && bc_take_wait >= bc_take_delay) begin
        host_bc_take <= 1'b1;
        bc_taken.push_back('{core_cycle + 1, host_bc_channel, host_bc_data});
        bc_take_wait = 0;
      end else begin
        host_bc_take <= 1'b0;
        if (host_bc_valid && !host_bc_take) bc_take_wait++;
        else bc_take_wait = 0;
      end
    end

  // bus and strobe monitor

  typedef struct {
    longint clock_edge;
    bit write;
    logic [14:0] address;
    logic [31:0] wdata;
  } access_t;

  typedef struct {
    longint clock_edge;
    int lane;
    logic [6:0] tap;
    logic polarity;
  } setting_t;

  typedef struct {
    longint clock_edge;
    int index;
    logic [9:0] data;
  } pulse_t;

  access_t  accesses[$];
  setting_t host_sets[$], lane_sets[$];
  pulse_t   lane_resets[$], host_resets[$], train_requests[$], reloads[$], scrubs[$];
  pulse_t   port_resets[$], rx_resets[$], protected_writes[$], route_writes[$];
  longint   release_edge = 0;
  longint   request_edge = 0;
  longint   done_edge = 0;
  bit       outstanding = 0;
  bit       request_before = 0;
  bit       rst_core_before = 1;
  int       done_count = 0;

  task automatic log_pulses(ref pulse_t queue[$], input logic [11:0] value, input int width, input longint clock_edge,
                            input logic [9:0] data = '0);
    for (int i = 0; i < width; i++)
      if (value[i]) queue.push_back('{clock_edge, i, data});
  endtask

  logic [11:0] reset_before = '0, train_before = '0, hset_before = '0, reload_before = '0, scrub_before = '0;
  logic [11:0] sset_before = '0, hreset_before = '0, pwrite_before = '0;
  logic [2:0]  port_before = '0, rx_before = '0;
  bit          rt_before = 0;

  task automatic check_width(input logic [11:0] now, input logic [11:0] previous, input string name);
    if ((now & previous) != 0)
      error("strobe width", $sformatf("%s high for more than one cycle (%03h)", name, now & previous));
  endtask

  always @(posedge clk_core) begin
    longint clock_edge;
    clock_edge = core_cycle + 1;

    if (rst_core_before && !rst_core) release_edge = clock_edge - 1;
    rst_core_before = rst_core;

    if (rst_core) outstanding = 0;

    if (reg_request) begin
      if (rst_core) error("request in reset", $sformatf("reg_request at edge %0d while rst_core is asserted", clock_edge));
      if (outstanding) error("request overlap", $sformatf("reg_request at edge %0d previous reg_done", clock_edge));
      if (request_before) error("strobe width", "reg_request high for more than one cycle");
      accesses.push_back('{clock_edge, reg_write, reg_address, reg_wdata});
      outstanding = 1;
      request_edge = clock_edge;
    end
    if (reg_done && !rst_core) begin
      done_edge = clock_edge;
      if (!outstanding) error("done without request", $sformatf("reg_done at edge %0d", clock_edge));
      outstanding = 0;
      done_count++;
    end
    if (outstanding && clock_edge - request_edge > 75) begin
      error("done late", $sformatf("no reg_done within 1 us of the request at edge %0d", request_edge));
      outstanding = 0;
    end
    request_before = reg_request;

    if (!rst_core) begin
      check_width(host_lane_reset, hreset_before, "lane_reset (register file)");
      check_width(train_request, train_before, "train_request");
      check_width(host_set_strobe, hset_before, "lane_set_strobe");
      check_width(reload, reload_before, "reload");
      check_width(scrub_corrected, scrub_before, "scrub_corrected");
      check_width(lane_reset, reset_before, "lane_reset (supervisor)");
      check_width(protected_write, pwrite_before, "protected_write");
      check_width({9'b0, port_reset_request}, {9'b0, port_before}, "port_reset_request");
      check_width({9'b0, rx_reset_request}, {9'b0, rx_before}, "rx_reset_request");
      check_width({11'b0, rt_write}, {11'b0, rt_before}, "rt_write");
      for (int n = 0; n < 12; n++) begin
        if (host_set_strobe[n]) host_sets.push_back('{clock_edge, n, host_set_tap[7*n +: 7], host_set_polarity[n]});
        if (set_strobe[n]) lane_sets.push_back('{clock_edge, n, set_tap[7*n +: 7], set_polarity[n]});
      end
      log_pulses(lane_resets, lane_reset, 12, clock_edge);
      log_pulses(host_resets, host_lane_reset, 12, clock_edge);
      log_pulses(train_requests, train_request, 12, clock_edge);
      log_pulses(reloads, reload, 12, clock_edge);
      log_pulses(scrubs, scrub_corrected, 12, clock_edge);
      log_pulses(protected_writes, protected_write, 12, clock_edge, protected_wdata);
      log_pulses(port_resets, {9'b0, port_reset_request}, 3, clock_edge);
      log_pulses(rx_resets, {9'b0, rx_reset_request}, 3, clock_edge);
      if (rt_write) route_writes.push_back('{clock_edge, int'(rt_address), {4'b0, rt_wdata}});
    end
    hreset_before = host_lane_reset;
    train_before = train_request;
    hset_before = host_set_strobe;
    reload_before = reload;
    scrub_before = scrub_corrected;
    reset_before = lane_reset;
    pwrite_before = protected_write;
    port_before = port_reset_request;
    rx_before = rx_reset_request;
    rt_before = rt_write;
  end

  // width of core_reset_request in clk_osc cycles
  int core_request_run = 0;
  int core_request_widths[$];

  always @(posedge clk_osc)
    if (!rst_osc) begin
      if (core_reset_request) core_request_run++;
      else if (core_request_run > 0) begin
        core_request_widths.push_back(core_request_run);
        core_request_run = 0;
      end
    end

  // MISO timing against the SCK edges
  realtime last_fall = 0, last_rise = 0;
  realtime latest_change = 0, earliest_after_rise = 1e9;

  always @(negedge spi_sck) last_fall = $realtime;
  always @(posedge spi_sck) last_rise = $realtime;
  always @(spi_miso)
    if (!spi_cs_n && spi_bit >= 0) begin
      if (!spi_sck && $realtime - last_fall > latest_change) latest_change = $realtime - last_fall;
      if (spi_sck && $realtime - last_rise < earliest_after_rise) earliest_after_rise = $realtime - last_rise;
    end

  // core side helpers

  task automatic next_cycle();
    @(posedge clk_core);
    #1;
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // a signal set after this is sampled at the edge after `clock_edge`
  task automatic wait_edge(input longint clock_edge);
    while (core_cycle < clock_edge) next_cycle();
  endtask

  task automatic hold_core_reset(input int nanoseconds);
    hold_core = 1'b1;
    #(nanoseconds * 1000);
    hold_core = 1'b0;
    wait (!rst_core);
    cycles(4);
  endtask

  // spi master

  int sck_half = 100000;
  int cs_lead = 0;
  bit aligned = 0;
  int frame_gap = 1000000;
  int spi_bit = -1;
  longint frame_start_edge = 0;
  event frame_started;

  // the master runs as one process that callers hand a frame to, which keeps the generated code small
  logic [63:0] frame_mosi, frame_miso;
  int frame_bits, frame_osc_reset;
  bit frame_busy = 0;

  initial forever begin
    wait (frame_busy);
    frame_miso = '0;
    @(posedge clk_osc);
    if (aligned) #5000;
    else #($urandom_range(1000, 39000));
    frame_start_edge = core_cycle;
    ->frame_started;
    spi_cs_n = 1'b0;
    spi_mosi = frame_mosi[0];
    #(cs_lead);
    for (int i = 0; i < frame_bits; i++) begin
      spi_bit = i;
      if (i == frame_osc_reset)
        fork
          begin
            osc_reset_pulse = 1'b1;
            #150000;
            osc_reset_pulse = 1'b0;
          end
        join_none
      spi_sck = 1'b1;
      frame_miso[i] = spi_miso;
      #(sck_half);
      spi_sck = 1'b0;
      spi_mosi = (i + 1 < frame_bits) ? frame_mosi[i + 1] : 1'b0;
      #(sck_half);
    end
    spi_cs_n = 1'b1;
    spi_bit = -1;
    #(frame_gap);
    frame_busy = 0;
  end

  task automatic spi_frame(input logic [63:0] mosi, input int bits, output logic [63:0] miso,
                           input int osc_reset_at = -1);
    frame_mosi = mosi;
    frame_bits = bits;
    frame_osc_reset = osc_reset_at;
    frame_busy = 1;
    wait (!frame_busy);
    miso = frame_miso;
  endtask

  // fields go out most significant bit first, or reversed for the broken master
  function automatic logic [63:0] put_field(input logic [63:0] bits, input int first, input int width,
                                           input logic [31:0] value);
    for (int k = 0; k < width; k++)
      bits[first + k] = broken("lsb_first") ? value[k] : value[width - 1 - k];
    return bits;
  endfunction

  function automatic logic [31:0] get_field(input logic [63:0] bits, input int first, input int width);
    logic [31:0] value = '0;
    for (int k = 0; k < width; k++)
      if (broken("lsb_first")) value[k] = bits[first + k];
      else value[width - 1 - k] = bits[first + k];
    return value;
  endfunction

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data, output logic [7:0] status_byte,
                          output logic [7:0] turnaround, input int bits = 56, input int osc_reset_at = -1);
    logic [63:0] mosi, miso;
    mosi = put_field('0, 0, 16, {16'b0, 1'b1, address});
    spi_frame(mosi, bits, miso, osc_reset_at);
    status_byte = get_field(miso, 0, 8);
    turnaround = get_field(miso, 16, 8);
    data = get_field(miso, 24, 32);
    if (get_field(miso, 8, 8) != 0) error("status byte", $sformatf("MISO bits 8 to 15 are %02h, not zero", get_field(miso, 8, 8)));
    for (int i = 56; i < bits; i++)
      if (miso[i]) error("miso after access", $sformatf("MISO high at bit %0d of a read frame", i));
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data, output logic [7:0] status_byte,
                           input int bits = 48, input int osc_reset_at = -1);
    logic [63:0] mosi, miso;
    mosi = put_field('0, 0, 16, {16'b0, 1'b0, address});
    mosi = put_field(mosi, 16, 32, data);
    spi_frame(mosi, bits, miso, osc_reset_at);
    status_byte = get_field(miso, 0, 8);
    for (int i = 8; i < bits; i++)
      if (miso[i]) error("miso zero", $sformatf("MISO high at bit %0d of a write frame", i));
  endtask

  function automatic bit status_ok(input logic [7:0] value, input bit ready);
    return value[7:5] == 3'b101 && value[4:3] == 2'b00 && value[0] == ready;
  endfunction

  task automatic read_reg(input logic [14:0] address, output logic [31:0] data);
    logic [7:0] status_byte, turnaround;
    spi_read(address, data, status_byte, turnaround);
    if (!status_ok(status_byte, 1'b1))
      error("status byte", $sformatf("read %03h: status byte %02h", address, status_byte));
    if (turnaround != 8'hA5)
      error("turnaround", $sformatf("read %03h: turnaround byte %02h, not A5", address, turnaround));
  endtask

  task automatic write_reg(input logic [14:0] address, input logic [31:0] data);
    logic [7:0] status_byte;
    spi_write(address, data, status_byte);
    if (!status_ok(status_byte, 1'b1))
      error("status byte", $sformatf("write %03h: status byte %02h", address, status_byte));
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected, input string tag,
                            input string name = "");
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      error(tag, $sformatf("%s %03h reads %08h, expected %08h", name, address, data, expected));
  endtask

  // microseconds from the release of rst_core to the last request
  function automatic logic [31:0] request_us();
    return 32'((accesses[accesses.size() - 1].clock_edge - release_edge) / 75);
  endfunction

  // register map

  localparam logic [14:0] ID = 15'h000, VERSION = 15'h001, CONTROL = 15'h002, STATUS = 15'h003,
                          EVENTS = 15'h004, EVENT_ENABLE = 15'h005, PORT_DOWN_TIMEOUT = 15'h006,
                          INIT_TIMEOUT = 15'h007, RETRY_TIMEOUT = 15'h008, LANE_ENABLE = 15'h009,
                          SETTINGS_LOCK = 15'h00A, SCRATCH = 15'h00B, NO_ROUTE_COUNT = 15'h010,
                          DISCARD_COUNT = 15'h013, SCRUB_COUNT = 15'h016,
                          TRACE_DATA = 15'h500, TRACE_LEVEL = 15'h501, TIME = 15'h502;

  function automatic logic [14:0] port_reg(input int port, input int offset);
    return 15'(32'h100 + 32'h40 * port + offset);
  endfunction

  function automatic logic [14:0] lane_reg(input int lane, input int offset);
    return 15'(32'h200 + 32'h10 * lane + offset);
  endfunction

  function automatic logic [14:0] protected_reg(input int lane);
    return 15'(32'h300 + lane);
  endfunction

  function automatic logic [14:0] route_reg(input int destination);
    return 15'(32'h400 + destination);
  endfunction

  localparam int LANE_CONTROL = 0, LANE_SETTINGS = 1, LANE_STATUS = 2, LOS_COUNT = 3, BURST_COUNT = 4,
                 SYMBOL_ERRORS = 5, REINIT_COUNT = 6, RELOAD_COUNT = 7;
  localparam int PORT_STATUS = 0, VC_PRIORITY = 1, VC_RESERVED_LOW = 2, VC_RESERVED_HIGH = 3,
                 SELFTEST_CONTROL = 4;

  typedef struct {
    logic [14:0] address;
    logic [31:0] value;
    string name;
  } reset_entry_t;

  function automatic logic [31:0] entry(input int code, input int source, input logic [15:0] stamp);
    return {1'b1, 7'(code), 8'(source), stamp};
  endfunction

  // trace reading

  task automatic read_trace(output logic [31:0] items[$], input int limit = 2000);
    logic [31:0] data;
    items = {};
    for (int i = 0; i < limit; i++) begin
      read_reg(TRACE_DATA, data);
      if (data == 0) return;
      items.push_back(data);
    end
  endtask

  task automatic expect_trace(input logic [31:0] items[$], input int index, input int code, input int source,
                              input string tag);
    if (index >= items.size()) begin
      error(tag, $sformatf("trace entry %0d missing (expected code %02h source %02h)", index, code, source));
      return;
    end
    if (items[index][31] !== 1'b1 || items[index][30:24] != 7'(code) || items[index][23:16] != 8'(source))
      error(tag, $sformatf("trace entry %0d is %08h, expected code %02h source %02h", index, items[index],
                           code, source));
  endtask

  // core-side event pulses

  task automatic pulse_los(input int lane);
    next_cycle();
    ev_los[lane] = 1'b1;
    next_cycle();
    ev_los[lane] = 1'b0;
  endtask

  task automatic fail_attempt(input int lane);
    next_cycle();
    attempt_failed[lane] = 1'b1;
    next_cycle();
    attempt_failed[lane] = 1'b0;
    cycles(8);
  endtask

  task automatic lane_goes_active(input int lane, input int length);
    next_cycle();
    lane_active[lane] = 1'b1;
    lane_state[3*lane +: 3] = 3'd6;
    cycles(length);
    lane_active[lane] = 1'b0;
    lane_state[3*lane +: 3] = 3'd1;
    cycles(8);
  endtask

  task automatic train_lane(input int lane, input logic [6:0] tap, input logic polarity);
    next_cycle();
    train_go[lane] = 1'b1;
    train_tap[7*lane +: 7] = tap;
    train_polarity[lane] = polarity;
    next_cycle();
    train_go[lane] = 1'b0;
    cycles(8);
  endtask

  // copies of the protected settings

  logic [119:0] corrupt_value;

  function automatic logic [9:0] copy_entry(input int which, input int lane);
    case (which)
      0: return lane_supervisor.copy_a[10*lane +: 10];
      1: return lane_supervisor.copy_b[10*lane +: 10];
      default: return lane_supervisor.copy_c[10*lane +: 10];
    endcase
  endfunction

  function automatic bit copies_agree(input int lane);
    return copy_entry(0, lane) == copy_entry(1, lane) && copy_entry(1, lane) == copy_entry(2, lane);
  endfunction

  task automatic corrupt_copy(input int which, input int lane, input logic [9:0] flip);
    #3000;
    case (which)
      0: begin
        corrupt_value = lane_supervisor.copy_a;
        corrupt_value[10*lane +: 10] ^= flip;
        force lane_supervisor.copy_a = corrupt_value;
        #1 release lane_supervisor.copy_a;
      end
      1: begin
        corrupt_value = lane_supervisor.copy_b;
        corrupt_value[10*lane +: 10] ^= flip;
        force lane_supervisor.copy_b = corrupt_value;
        #1 release lane_supervisor.copy_b;
      end
      default: begin
        corrupt_value = lane_supervisor.copy_c;
        corrupt_value[10*lane +: 10] ^= flip;
        force lane_supervisor.copy_c = corrupt_value;
        #1 release lane_supervisor.copy_c;
      end
    endcase
  endtask

  `include "regs_cases.svh"
  `include "regs_bc_cases.svh"

  // one process per case keeps each generated routine small enough to compile quickly
  bit case_running = 0;

  initial begin
    wait (case_running);
    if (case_name == "reset_values") begin
      case_reset_values();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "spi_timing") begin
      case_spi_timing();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "access_types") begin
      case_access_types();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "unmapped") begin
      case_unmapped();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "status_bytes") begin
      case_status_bytes();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "core_reset_held") begin
      case_core_reset_held();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "first_cycle") begin
      case_first_cycle();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "core_reset_midframe") begin
      case_core_reset_midframe();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "frame_cut") begin
      case_frame_cut();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "osc_reset_cut") begin
      case_osc_reset_cut();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "control_reset") begin
      case_control_reset();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "regfile_first_cycle") begin
      case_regfile_first_cycle();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "counters") begin
      case_counters();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "counter_saturation") begin
      case_counter_saturation();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "counter_clear_race") begin
      case_counter_clear_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "events") begin
      case_events();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "events_race") begin
      case_events_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "route_table") begin
      case_route_table();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "trace") begin
      case_trace();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "trace_codes") begin
      case_trace_codes();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "trace_read_race") begin
      case_trace_read_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "trace_overflow") begin
      case_trace_overflow();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "lane_registers") begin
      case_lane_registers();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "port_registers") begin
      case_port_registers();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "reload") begin
      case_reload();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "reload_race") begin
      case_reload_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "scrub") begin
      case_scrub();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "scrub_host_race") begin
      case_scrub_host_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "training") begin
      case_training();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "training_race") begin
      case_training_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_reset_values") begin
      case_bc_reset_values();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_access") begin
      case_bc_access();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_send") begin
      case_bc_send();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_last") begin
      case_bc_last();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_last_race") begin
      case_bc_last_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_counters") begin
      case_bc_counters();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_counter_clear_race") begin
      case_bc_counter_clear_race();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_counter_saturation") begin
      case_bc_counter_saturation();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (case_name == "bc_events") begin
      case_bc_events();
      case_running = 0;
    end
  end

  initial begin
    wait (case_running);
    if (!(case_name inside {"reset_values", "spi_timing", "access_types", "unmapped", "status_bytes", "core_reset_held",
                            "first_cycle", "core_reset_midframe", "frame_cut", "osc_reset_cut", "control_reset", "regfile_first_cycle",
                            "counters", "counter_saturation", "counter_clear_race", "events", "events_race", "route_table",
                            "trace", "trace_codes", "trace_read_race", "trace_overflow", "lane_registers", "port_registers",
                            "reload", "reload_race", "scrub", "scrub_host_race", "training", "training_race",
                            "bc_reset_values", "bc_access", "bc_send", "bc_last", "bc_last_race", "bc_counters", "bc_counter_clear_race", "bc_counter_saturation", "bc_events"})) begin
      error("case", $sformatf("unknown case '%s'", case_name));
      case_running = 0;
    end
  end

  // start-up and case selection

  initial begin
    int sck_ns = 200;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("break=%s", break_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sck_ns=%d", sck_ns));
    void'($urandom(seed));
    sck_half = sck_ns * 500;
    cs_lead = 2 * sck_half;
    if ($value$plusargs("cs_lead_ns=%d", cs_lead)) cs_lead *= 1000;

    #200000;
    board_reset = 1'b0;
    wait (!rst_osc && !rst_core);
    cycles(20);
    core_request_widths = {};

    case_running = 1;
    wait (!case_running);

    if (errors == 0) $display("PASS %s (sck %0d ns)", case_name, sck_ns);
    else $display("FAIL %s (sck %0d ns): %0d errors", case_name, sck_ns, errors);
    if (errors != 0) $fatal(1);
    $finish;
  end

  // the longest case simulates about 13 ms
  initial begin
    #200ms;
    error("time-out", "case did not finish within 200 ms of simulated time");
    $display("FAIL %s: time-out", case_name);
    $fatal(1);
  end

endmodule
