module regs_smoke_tb;

  // clocks and resets
  logic clk_osc = 1'b0;
  logic clk_core = 1'b0;
  logic reset_n = 1'b0;
  logic pll_locked = 1'b1;
  logic rst_osc;
  logic rst_core;
  logic core_reset_request;

  always #20ns clk_osc = !clk_osc;
  always #6.667ns clk_core = !clk_core;

  reset_sync u_osc_reset (
    .clk     (clk_osc),
    .rst_in  (!reset_n),
    .rst_out (rst_osc)
  );

  reset_sync u_core_reset (
    .clk     (clk_core),
    .rst_in  (rst_osc || !pll_locked || core_reset_request),
    .rst_out (rst_core)
  );

  // spi pins
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  // register bus, with a direct path for cycle-exact accesses
  logic        core_ready;
  logic        spi_reg_request;
  logic        spi_reg_write;
  logic [14:0] spi_reg_address;
  logic [31:0] spi_reg_wdata;
  logic        direct = 1'b0;
  logic        direct_request = 1'b0;
  logic        direct_write = 1'b0;
  logic [14:0] direct_address = '0;
  logic [31:0] direct_wdata = '0;
  logic        reg_done;
  logic [31:0] reg_rdata;

  spi_slave u_spi (
    .clk_osc            (clk_osc),
    .rst_osc            (rst_osc),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .core_ready         (core_ready),
    .core_reset_request (core_reset_request),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .reg_request        (spi_reg_request),
    .reg_write          (spi_reg_write),
    .reg_address        (spi_reg_address),
    .reg_wdata          (spi_reg_wdata),
    .reg_done           (reg_done && !direct),
    .reg_rdata          (reg_rdata)
  );

  // lane and port stimulus
  logic [11:0]  lane_active = '0;
  logic [35:0]  lane_state = '0;
  logic [11:0]  ev_los = '0;
  logic [11:0]  ev_burst = '0;
  logic [11:0]  ev_symbol_errors = '0;
  logic [47:0]  symbol_errors = '0;
  logic [11:0]  attempt_failed = '0;
  logic [11:0]  trained = '0;
  logic [83:0]  live_tap = '0;
  logic [11:0]  live_polarity = '0;
  logic [11:0]  live_valid = '0;
  logic [2:0]   port_up = '0;
  logic [2:0]   port_connected = '0;
  logic [2:0]   port_clock_present = 3'b111;
  logic [2:0]   ev_packet_in = '0;
  logic [2:0]   ev_packet_out = '0;
  logic [2:0]   ev_parity_error = '0;
  logic [2:0]   ev_no_route = '0;

  // register file outputs
  logic [4:0]   status;
  logic [11:0]  lane_enable;
  logic [11:0]  settings_lock;
  logic [15:0]  port_down_timeout;
  logic [15:0]  init_timeout;
  logic [15:0]  retry_timeout;
  logic [2:0]   port_reset_request;
  logic [2:0]   rx_reset_request;
  logic [4:0]   tx_phase;
  logic [11:0]  host_lane_reset;
  logic [11:0]  train_request;
  logic [11:0]  host_set_strobe;
  logic [83:0]  host_set_tap;
  logic [11:0]  host_set_polarity;
  logic [11:0]  protected_write;
  logic [9:0]   protected_wdata;
  logic [119:0] protected_settings;
  logic [23:0]  lane_attempts;
  logic [11:0]  reload;
  logic [11:0]  scrub_corrected;
  logic [47:0]  vc_priority;
  logic [191:0] vc_reserved;
  logic [95:0]  selftest_control;
  logic [2:0]   selftest_busy = 3'b010;
  logic         rt_write;
  logic [7:0]   rt_address;
  logic [5:0]   rt_wdata;
  logic [5:0]   rt_rdata;

  // supervisor outputs
  logic [11:0]  set_strobe;
  logic [83:0]  set_tap;
  logic [11:0]  set_polarity;
  logic [11:0]  lane_reset;

  // broadcast outputs, not used here
  logic [2:0]  bc_enable_unused;
  logic [15:0] bc_stall_time_unused;
  logic        host_bc_valid_unused;
  logic [7:0]  host_bc_channel_unused;
  logic [63:0] host_bc_data_unused;

  regfile u_regs (
    .clk                (clk_core),
    .rst                (rst_core),
    .reg_request        (direct ? direct_request : spi_reg_request),
    .reg_write          (direct ? direct_write : spi_reg_write),
    .reg_address        (direct ? direct_address : spi_reg_address),
    .reg_wdata          (direct ? direct_wdata : spi_reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .pll_locked         (pll_locked),
    .core_ready         (core_ready),
    .status             (status),
    .lane_enable        (lane_enable),
    .settings_lock      (settings_lock),
    .port_down_timeout  (port_down_timeout),
    .init_timeout       (init_timeout),
    .retry_timeout      (retry_timeout),
    .port_reset_request (port_reset_request),
    .rx_reset_request   (rx_reset_request),
    .tx_phase           (tx_phase),
    .tx_phase_applied   (5'd6),
    .tx_phase_busy      (1'b0),
    .lane_reset         (host_lane_reset),
    .train_request      (train_request),
    .lane_set_strobe    (host_set_strobe),
    .lane_set_tap       (host_set_tap),
    .lane_set_polarity  (host_set_polarity),
    .lane_state         (lane_state),
    .lane_active        (lane_active),
    .lane_live_tap      (live_tap),
    .lane_live_polarity (live_polarity),
    .lane_live_valid    (live_valid),
    .ev_los             (ev_los),
    .ev_burst           (ev_burst),
    .ev_symbol_errors   (ev_symbol_errors),
    .symbol_errors      (symbol_errors),
    .attempt_failed     (attempt_failed),
    .protected_write    (protected_write),
    .protected_wdata    (protected_wdata),
    .protected_settings (protected_settings),
    .lane_attempts      (lane_attempts),
    .reload             (reload),
    .scrub_corrected    (scrub_corrected),
    .port_up            (port_up),
    .port_connected     (port_connected),
    .port_clock_present (port_clock_present),
    .tx_map             (12'h0),
    .rx_map             (12'h0),
    .tx_epoch           (12'h0),
    .rx_epoch           (12'h0),
    .vc_priority        (vc_priority),
    .vc_reserved        (vc_reserved),
    .selftest_control   (selftest_control),
    .ev_frame_sent      (3'b0),
    .ev_frame_resent    (3'b0),
    .ev_nack_sent       (3'b0),
    .ev_nack_received   (3'b0),
    .ev_crc_error       (3'b0),
    .ev_sequence_error  (3'b0),
    .ev_retry_timeout   (3'b0),
    .ev_parity_error    (ev_parity_error),
    .ev_packet_in       (ev_packet_in),
    .ev_packet_out      (ev_packet_out),
    .ev_link_reset      (3'b0),
    .ev_resync          (3'b0),
    .rx_switch          (3'b0),
    .ev_malformed       (3'b0),
    .selftest_busy      (selftest_busy),
    .ev_selftest_packet (3'b0),
    .ev_selftest_error  (3'b0),
    .rt_write           (rt_write),
    .rt_address         (rt_address),
    .rt_wdata           (rt_wdata),
    .rt_rdata           (rt_rdata),
    .ev_no_route        (ev_no_route),
    .ev_discard         (3'b0),
    .bc_enable          (bc_enable_unused),
    .bc_stall_time      (bc_stall_time_unused),
    .host_bc_valid      (host_bc_valid_unused),
    .host_bc_channel    (host_bc_channel_unused),
    .host_bc_data       (host_bc_data_unused),
    .host_bc_take       (1'b0),
    .ev_bc_received     (3'b0),
    .ev_bc_sent         (3'b0),
    .ev_bc_lost         (3'b0),
    .ev_bc_drop         (3'b0),
    .ev_bc_drop_trace   (3'b0),
    .bc_last_channel    (24'd0),
    .bc_last_data       (192'd0)
  );

  supervisor u_sup (
    .clk                (clk_core),
    .rst                (rst_core),
    .attempt_failed     (attempt_failed),
    .lane_active        (lane_active),
    .trained            (trained),
    .live_tap           (live_tap),
    .live_polarity      (live_polarity),
    .set_strobe         (set_strobe),
    .set_tap            (set_tap),
    .set_polarity       (set_polarity),
    .lane_reset         (lane_reset),
    .settings_lock      (settings_lock),
    .protected_write    (protected_write),
    .protected_wdata    (protected_wdata),
    .host_set_strobe    (host_set_strobe),
    .host_set_tap       (host_set_tap),
    .host_set_polarity  (host_set_polarity),
    .host_lane_reset    (host_lane_reset),
    .protected_settings (protected_settings),
    .attempts           (lane_attempts),
    .reload             (reload),
    .scrub_corrected    (scrub_corrected)
  );

  // routing table of the crossbar
  logic [5:0] route [256];

  initial
    for (int d = 0; d < 256; d++)
      route[d] = '0;

  always @(posedge clk_core) begin
    if (rt_write)
      route[rt_address] <= rt_wdata;
    rt_rdata <= route[rt_address];
  end

  // live settings of the lane phys
  always @(posedge clk_core)
    for (int n = 0; n < 12; n++)
      if (set_strobe[n]) begin
        live_tap[7*n +: 7] <= set_tap[7*n +: 7];
        live_polarity[n]   <= set_polarity[n];
        live_valid[n]      <= 1'b1;
      end

  // strobe monitors
  int set_strobes [12];
  int lane_resets [12];
  int requests;
  int reset_width;
  int reset_pulses;

  initial begin
    for (int n = 0; n < 12; n++) begin
      set_strobes[n] = 0;
      lane_resets[n] = 0;
    end
    requests     = 0;
    reset_width  = 0;
    reset_pulses = 0;
  end

  always @(posedge clk_core) begin
    for (int n = 0; n < 12; n++) begin
      if (set_strobe[n])
        set_strobes[n]++;
      if (lane_reset[n])
        lane_resets[n]++;
    end
    if (u_regs.reg_request)
      requests++;
  end

  // round trip of an spi access through the core
  realtime accepted_at = 0;
  realtime longest_answer = 0;

  always @(posedge clk_osc) begin
    if (u_spi.accepted)
      accepted_at = $realtime;
    if (u_spi.answer && u_spi.waiting && $realtime - accepted_at > longest_answer)
      longest_answer = $realtime - accepted_at;
  end

  logic reset_request_last = 1'b0;
  logic ready_last = 1'b0;
  int   accepted_on_ready = 0;

  // an spi access taken in the first clk_osc cycle in which the core is ready
  always @(posedge clk_osc) begin
    if (u_spi.accepted && u_spi.ready && !ready_last)
      accepted_on_ready++;
    ready_last = u_spi.ready;
  end

  always @(posedge clk_osc) begin
    if (core_reset_request)
      reset_width++;
    if (core_reset_request && !reset_request_last)
      reset_pulses++;
    reset_request_last = core_reset_request;
  end

  // checking
  int errors = 0;

  // no unknown control output once the first reset has been applied; the
  // reduction stands in for $isunknown, which Icarus evaluates wrongly in a condition
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core)
      reset_seen <= 1'b1;
    if (reset_seen && !rst_core &&
        (^{reg_done, core_ready, status, lane_enable, settings_lock, port_reset_request,
           rx_reset_request, host_lane_reset, train_request, host_set_strobe, protected_write,
           rt_write, set_strobe, lane_reset, reload, scrub_corrected, spi_reg_request}) === 1'bx) begin
      $display("FAIL unknown control output at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk_osc)
    if (reset_seen && !rst_osc && (^{spi_miso, core_reset_request}) === 1'bx) begin
      $display("FAIL unknown spi output at %0t", $time);
      errors++;
    end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %08h, want %08h", what, got, want);
      errors++;
    end else
      $display("ok   %s: %08h", what, got);
  endtask

  // spi master, mode 0, msb first, 5 MHz
  localparam realtime HALF = 100ns;

  // drops the PLL lock 90 ns after the last SCK rise of a write frame
  event lose_lock_after_write;
  /* verilator lint_off MULTIDRIVEN */
  always @(lose_lock_after_write) begin
    #(2 * HALF + 47 * 2 * HALF + HALF + 90ns);
    pll_locked = 1'b0;
  end
  /* verilator lint_on MULTIDRIVEN */

  logic hold_for_ready = 1'b0;

  task automatic spi_transfer(input int bits, input logic [63:0] out_bits,
                              output logic [63:0] in_bits);
    in_bits  = '0;
    spi_cs_n = 1'b0;
    #(2 * HALF);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = out_bits[bits - 1 - i];
      #HALF;
      // bit 15 waits for the core to leave reset when asked to
      if (i == 15 && hold_for_ready) begin
        wait (core_ready === 1'b1);
        spi_mosi = out_bits[bits - 1 - i];
      end
      in_bits = {in_bits[62:0], spi_miso};
      spi_sck = 1'b1;
      #HALF;
      spi_sck = 1'b0;
    end
    #HALF;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(3 * HALF);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [7:0] status_byte,
                          output logic [7:0] turnaround, output logic [31:0] data);
    logic [63:0] received;
    spi_transfer(56, {8'h00, 1'b1, address, 40'h0}, received);
    status_byte = received[55:48];
    turnaround  = received[39:32];
    data        = received[31:0];
    check($sformatf("read %03h, bits 8 to 15", address), received[47:40], 8'h00);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data,
                           output logic [7:0] status_byte);
    logic [63:0] received;
    spi_transfer(48, {16'h0000, 1'b0, address, data}, received);
    status_byte = received[47:40];
    check($sformatf("write %03h, MISO after the header", address), received[31:0], 32'h0);
  endtask

  task automatic read_expect(input logic [14:0] address, input logic [31:0] want);
    logic [7:0]  status_byte;
    logic [7:0]  turnaround;
    logic [31:0] data;
    spi_read(address, status_byte, turnaround, data);
    check($sformatf("turnaround of %03h", address), turnaround, 8'hA5);
    check($sformatf("register %03h", address), data, want);
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [7:0] status_byte;
    spi_write(address, data, status_byte);
  endtask

  // one access in clk_core, starting in the cycle after the call
  task automatic core_access(input logic write_access, input logic [14:0] address,
                             input logic [31:0] data, output logic [31:0] rdata);
    direct         = 1'b1;
    direct_request = 1'b1;
    direct_write   = write_access;
    direct_address = address;
    direct_wdata   = data;
    @(posedge clk_core);
    #1ns;
    direct_request = 1'b0;
    while (!reg_done) begin
      @(posedge clk_core);
      #1ns;
    end
    rdata  = reg_rdata;
    direct = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1ns;
  endtask

  // register addresses
  localparam logic [14:0] ID             = 15'h000;
  localparam logic [14:0] VERSION        = 15'h001;
  localparam logic [14:0] CONTROL        = 15'h002;
  localparam logic [14:0] EVENTS         = 15'h004;
  localparam logic [14:0] SCRATCH        = 15'h00B;
  localparam logic [14:0] SCRUB_COUNT    = 15'h016;
  localparam logic [14:0] TRACE_DATA     = 15'h500;
  localparam logic [14:0] TRACE_LEVEL    = 15'h501;
  localparam logic [14:0] TIME           = 15'h502;

  function automatic logic [14:0] port_register(input int p, input int offset);
    return 15'(32'h100 + 32'h40 * p + offset);
  endfunction

  function automatic logic [14:0] lane_register(input int n, input int offset);
    return 15'(32'h200 + 32'h10 * n + offset);
  endfunction

  initial begin
    logic [7:0]  status_byte;
    logic [7:0]  turnaround;
    logic [31:0] data;
    logic [31:0] time_before;
    logic [31:0] time_after;
    int          earlier;

    if ($test$plusargs("trace"))
      $dumpfile("regs_smoke.fst");
    if ($test$plusargs("trace"))
      $dumpvars(0, regs_smoke_tb);

    #1us;
    reset_n = 1'b1;
    #2us;

    // identity and scratch
    read_expect(ID, 32'h534B5231);
    read_expect(VERSION, 32'h00000200);
    read_expect(SCRATCH, 32'h0);
    spi_write(SCRATCH, 32'hDEADBEEF, status_byte);
    check("status byte before the write", status_byte, 8'hA1);
    spi_read(SCRATCH, status_byte, turnaround, data);
    check("status byte after the write", status_byte, 8'hA3);
    check("scratch", data, 32'hDEADBEEF);
    read_expect(15'h00C, 32'h0);
    read_expect(15'h7FFF, 32'h0);

    // routing table
    write(15'h442, 32'hFFFF_FFEB);
    write(15'h443, 32'h0000_0011);
    read_expect(15'h442, 32'h0000_002B);
    read_expect(15'h443, 32'h0000_0011);
    check("routing entry in the crossbar", 32'(route[8'h42]), 32'h2B);

    // counter: increments, clear by a write, clear in the cycle of an event
    core_cycles(1);
    for (int i = 0; i < 5; i++) begin
      ev_packet_in[1] = 1'b1;
      core_cycles(1);
      ev_packet_in[1] = 1'b0;
      core_cycles(3);
    end
    read_expect(port_register(1, 8'h18), 32'd5);
    write(port_register(1, 8'h18), 32'h0);
    read_expect(port_register(1, 8'h18), 32'd0);

    ev_packet_out[0] = 1'b1;
    core_cycles(1);
    ev_packet_out[0] = 1'b0;
    core_cycles(2);
    core_access(1'b0, port_register(0, 8'h19), 32'h0, data);
    check("packets out before the clear", data, 32'd1);
    direct         = 1'b1;
    direct_request = 1'b1;
    direct_write   = 1'b1;
    direct_address = port_register(0, 8'h19);
    ev_packet_out[0] = 1'b1;
    core_cycles(1);
    direct_request   = 1'b0;
    ev_packet_out[0] = 1'b0;
    while (!reg_done)
      core_cycles(1);
    direct = 1'b0;
    core_access(1'b0, port_register(0, 8'h19), 32'h0, data);
    check("packets out after a clear with an event in its cycle", data, 32'd1);

    // self-test busy in bit 31 of SELFTEST_CONTROL
    core_access(1'b0, port_register(1, 8'h04), 32'h0, data);
    check("self-test busy of port 1", data[31], 1'b1);
    core_access(1'b0, port_register(2, 8'h04), 32'h0, data);
    check("self-test busy of port 2", data[31], 1'b0);

    // trace: two events in one cycle, then a third
    read_expect(TRACE_LEVEL, 32'd0);
    core_access(1'b0, TIME, 32'h0, time_before);
    ev_burst[2] = 1'b1;
    ev_los[5]   = 1'b1;
    core_cycles(1);
    ev_burst[2] = 1'b0;
    ev_los[5]   = 1'b0;
    core_cycles(200);
    ev_parity_error[2] = 1'b1;
    core_cycles(1);
    ev_parity_error[2] = 1'b0;
    core_cycles(2);
    core_access(1'b0, TIME, 32'h0, time_after);
    read_expect(TRACE_LEVEL, 32'd3);
    spi_read(TRACE_DATA, status_byte, turnaround, data);
    check("trace 1 flag, code and source", data[31:16], 16'h8305);
    if (data[15:0] < time_before[15:0] || data[15:0] > time_after[15:0]) begin
      $display("FAIL trace 1 time %0d outside %0d to %0d", data[15:0], time_before[15:0],
               time_after[15:0]);
      errors++;
    end
    spi_read(TRACE_DATA, status_byte, turnaround, data);
    check("trace 2 flag, code and source", data[31:16], 16'h8402);
    spi_read(TRACE_DATA, status_byte, turnaround, data);
    check("trace 3 flag, code and source", data[31:16], 16'h9512);
    read_expect(TRACE_DATA, 32'h0);
    read_expect(TRACE_LEVEL, 32'd0);
    read_expect(EVENTS, 32'h04);
    write(EVENTS, 32'h04);
    read_expect(EVENTS, 32'h00);
    read_expect(lane_register(5, 3), 32'd1);
    read_expect(lane_register(2, 4), 32'd1);

    // supervisor: three failed attempts reload the protected copy
    write(15'h303, 32'h0000_0345);
    read_expect(15'h303, 32'h0000_0345);
    for (int i = 0; i < 2; i++) begin
      attempt_failed[3] = 1'b1;
      core_cycles(1);
      attempt_failed[3] = 1'b0;
      core_cycles(5);
    end
    read_expect(lane_register(3, 2), 32'h20);
    check("no reload after two failures", 32'(set_strobes[3]), 32'd0);
    attempt_failed[3] = 1'b1;
    core_cycles(1);
    attempt_failed[3] = 1'b0;
    core_cycles(5);
    check("reload strobes", 32'(set_strobes[3]), 32'd1);
    check("lane resets after the reload", 32'(lane_resets[3]), 32'd1);
    read_expect(lane_register(3, 1), 32'h0000_0345);
    read_expect(lane_register(3, 2), 32'h00);
    read_expect(lane_register(3, 7), 32'd1);
    for (int i = 0; i < 3; i++) begin
      spi_read(TRACE_DATA, status_byte, turnaround, data);
      check("trace of a failed attempt", data[31:16], 16'h8603);
    end
    spi_read(TRACE_DATA, status_byte, turnaround, data);
    check("trace of the reload", data[31:16], 16'h8503);
    read_expect(EVENTS, 32'h02);

    // a host write in the cycle of a reload is the one left live
    write(15'h306, 32'h0000_0211);
    for (int i = 0; i < 2; i++) begin
      attempt_failed[6] = 1'b1;
      core_cycles(1);
      attempt_failed[6] = 1'b0;
      core_cycles(5);
    end
    earlier = set_strobes[6];
    direct         = 1'b1;
    direct_request = 1'b1;
    direct_write   = 1'b1;
    direct_address = lane_register(6, 1);
    direct_wdata   = 32'h0000_0122;
    core_cycles(1);
    direct_request = 1'b0;
    while (!host_set_strobe[6])
      core_cycles(1);
    attempt_failed[6] = 1'b1;
    core_cycles(1);
    attempt_failed[6] = 1'b0;
    while (!reg_done)
      core_cycles(1);
    direct = 1'b0;
    core_cycles(5);
    check("one strobe for a reload and a host write together", 32'(set_strobes[6] - earlier), 32'd1);
    read_expect(lane_register(6, 1), 32'h0000_0322);
    read_expect(lane_register(6, 7), 32'd1);
    for (int i = 0; i < 3; i++) begin
      spi_read(TRACE_DATA, status_byte, turnaround, data);
      check("trace of a failed attempt", data[31:16], 16'h8606);
    end
    spi_read(TRACE_DATA, status_byte, turnaround, data);
    check("trace of the reload", data[31:16], 16'h8506);

    // training writes the copy unless locked
    live_tap[7*4 +: 7] = 7'h33;
    live_polarity[4]   = 1'b0;
    trained[4] = 1'b1;
    core_cycles(1);
    trained[4] = 1'b0;
    read_expect(15'h304, 32'h0000_0233);
    write(15'h00A, 32'h0000_0010);
    live_tap[7*4 +: 7] = 7'h44;
    trained[4] = 1'b1;
    core_cycles(1);
    trained[4] = 1'b0;
    read_expect(15'h304, 32'h0000_0233);

    // scrub: one corrupted copy is outvoted and rewritten
    write(15'h307, 32'h0000_0155);
    read_expect(SCRUB_COUNT, 32'd0);
    read_expect(TRACE_LEVEL, 32'd0);
    while (u_sup.scrub_count != 10'd100)
      core_cycles(1);
    u_sup.copy_b[10*7 +: 10] = 10'h0AA;
    core_cycles(2);
    check("corrupted copy", 32'(u_sup.copy_b[10*7 +: 10]), 32'h0AA);
    read_expect(15'h307, 32'h0000_0155);
    core_cycles(1100);
    check("copy b after the scrub", 32'(u_sup.copy_b[10*7 +: 10]), 32'h155);
    read_expect(SCRUB_COUNT, 32'd1);
    spi_read(TRACE_DATA, status_byte, turnaround, data);
    check("trace of the scrub", data[31:16], 16'hB007);
    read_expect(EVENTS, 32'h42);

    // trace overflow: the newest events are dropped
    for (int i = 0; i < 1100; i++) begin
      ev_los[0] = 1'b1;
      core_cycles(1);
      ev_los[0] = 1'b0;
      core_cycles(1);
    end
    core_cycles(5);
    core_access(1'b0, TRACE_LEVEL, 32'h0, data);
    check("trace level when full", data, 32'd1024);
    core_access(1'b0, EVENTS, 32'h0, data);
    check("events after a trace overflow", data, 32'h52);
    core_access(1'b0, TRACE_DATA, 32'h0, data);
    check("oldest entry of a full trace", data[31:16], 16'h8300);
    core_access(1'b0, TRACE_LEVEL, 32'h0, data);
    check("trace level after one read", data, 32'd1023);
    core_access(1'b0, lane_register(0, 3), 32'h0, data);
    check("loss of signal count during the overflow", data, 32'd1100);

    // not ready while the core is held in reset
    pll_locked = 1'b0;
    #2us;
    spi_read(SCRATCH, status_byte, turnaround, data);
    check("status byte in reset", status_byte, 8'hA2);
    check("turnaround in reset", turnaround, 8'h5A);
    check("data in reset", data, 32'h0);
    spi_write(SCRATCH, 32'h12345678, status_byte);
    check("status byte after a refused read", status_byte, 8'hA6);
    spi_read(ID, status_byte, turnaround, data);
    check("status byte after a refused write", status_byte, 8'hA4);

    // an access in the first cycle after the core reset
    fork
      begin
        @(negedge rst_core);
        direct         = 1'b1;
        direct_request = 1'b1;
        direct_write   = 1'b1;
        direct_address = SCRATCH;
        direct_wdata   = 32'h600D600D;
        @(posedge clk_core);
        #1ns;
        direct_request = 1'b0;
        while (!reg_done) begin
          @(posedge clk_core);
          #1ns;
        end
        direct = 1'b0;
      end
      begin
        #1us;
        pll_locked = 1'b1;
      end
    join
    core_access(1'b0, SCRATCH, 32'h0, data);
    check("scratch written in the first cycle after reset", data, 32'h600D600D);

    // a spi read whose request goes out in the first clk_osc cycle of ready
    pll_locked = 1'b0;
    #2us;
    fork
      begin
        hold_for_ready = 1'b1;
        spi_read(ID, status_byte, turnaround, data);
        hold_for_ready = 1'b0;
      end
      begin
        #4us;
        pll_locked = 1'b1;
      end
    join
    check("accesses taken in the first cycle of ready", 32'(accepted_on_ready), 32'd1);
    check("status byte of the first access", status_byte, 8'hA4);
    check("turnaround of the first access", turnaround, 8'hA5);
    check("data of the first access", data, 32'h534B5231);
    read_expect(SCRATCH, 32'h0);

    // core reset from the control register
    write(SCRATCH, 32'hCAFEF00D);
    read_expect(SCRATCH, 32'hCAFEF00D);
    reset_width = 0;
    spi_write(CONTROL, 32'h0000_0001, status_byte);
    #2us;
    check("core reset pulses", 32'(reset_pulses), 32'd1);
    check("core reset width in clk_osc cycles", 32'(reset_width), 32'd16);
    spi_read(SCRATCH, status_byte, turnaround, data);
    check("status byte after the core reset", status_byte, 8'hA3);
    check("scratch after the core reset", data, 32'h0);

    // a write issued just before the core goes into reset is refused
    read_expect(ID, 32'h534B5231);
    -> lose_lock_after_write;
    spi_write(SCRATCH, 32'h0BAD0BAD, status_byte);
    #2us;
    pll_locked = 1'b1;
    #6us;
    spi_read(SCRATCH, status_byte, turnaround, data);
    check("status byte after a write lost to a core reset", status_byte, 8'hA5);
    check("scratch after a write lost to a core reset", data, 32'h0);

    // a frame cut short by rst_osc leaves no access behind
    write(SCRATCH, 32'h11111111);
    earlier = requests;
    fork
      begin
        logic [63:0] received;
        spi_transfer(48, {16'h0000, 1'b0, SCRATCH, 32'h22222222}, received);
      end
      begin
        #5us;
        reset_n = 1'b0;
        #400ns;
        reset_n = 1'b1;
      end
    join
    check("accesses started by the cut frame", 32'(requests - earlier), 32'd0);
    #2us;
    read_expect(SCRATCH, 32'h0);
    read_expect(ID, 32'h534B5231);

    // short frames issue nothing
    earlier = requests;
    begin
      logic [63:0] received;
      spi_transfer(47, {17'h0, 1'b0, SCRATCH, 31'h7FFFFFFF}, received);
      spi_transfer(15, {49'h0, 15'h7FFF}, received);
    end
    check("accesses started by short frames", 32'(requests - earlier), 32'd0);
    read_expect(SCRATCH, 32'h0);

    $display("longest answer %0t", longest_answer);
    if (longest_answer > 1us || longest_answer == 0) begin
      $display("FAIL answer later than 1 us");
      errors++;
    end

    if (errors != 0)
      $fatal(1, "FAIL regs_smoke: %0d errors", errors);
    $display("PASS regs_smoke");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL regs_smoke: time-out");
  end

endmodule
