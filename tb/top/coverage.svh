  int sweep_misses = 0;
  string sweep_first = "none";

  task automatic sweep_expect(string what, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      if (sweep_misses == 0) sweep_first = $sformatf("%s read %08h, expected %08h", what, value, expected);
      sweep_misses++;
    end
  endtask

  task automatic sweep_write_read(logic [14:0] address, logic [31:0] value, logic [31:0] expected);
    logic [31:0] read;
    spi_write(address, value);
    spi_read_checked(address, read);
    sweep_expect($sformatf("%03h after writing %08h", address, value), read, expected);
  endtask

  task automatic wait_lane_state(int lane, logic [2:0] state, real limit_us, output bit reached);
    real start = now_us();
    while (dut.lane_state[3*lane +: 3] != state && now_us() - start < limit_us) run_us(0.1);
    reached = dut.lane_state[3*lane +: 3] == state;
  endtask

  // Every register written where it can be and read back, the trace and a
  // counter clear, under uniform load. One lane of port 1 is sent lane
  // commands while it trains.
  task automatic register_sweep();
    logic [55:0] miso;
    logic [31:0] value, earlier, later, settings;
    bit up, training;
    real frame_end_us;
    int level;

    // a read before the core is ready is refused
    run_us(1);
    reset_n = 1'b1;
    @(negedge osc_in_reset);
    spi_frame(56, {1'b1, 15'h000, 40'd0}, miso);
    frame_end_us = now_us();
    verdict("register_sweep_refused", miso[48] == 1'b0 && miso[39:32] == 8'h5A && miso[31:0] == 32'h0,
            $sformatf("read at power-up: status %02h, turnaround %02h, data %08h", miso[55:48], miso[39:32], miso[31:0]));
    while (status[0] !== 1'b1 && now_us() - frame_end_us < 200) run_us(1);
    spi_frame(56, {1'b1, 15'h00B, 40'd0}, miso);
    verdict("register_sweep_refused_status", miso[50] == 1'b1 && miso[39:32] == 8'hA5,
            $sformatf("next frame: status %02h, turnaround %02h", miso[55:48], miso[39:32]));

    start_up(3000);
    traffic(1, 1);
    run_us(50);

    // global registers
    spi_read_checked(15'h003, value);
    sweep_expect("STATUS", value & 32'h3FF, 32'h3FF);
    sweep_write_read(15'h005, 32'hFFFF_FF81, 32'h181);
    sweep_write_read(15'h006, 32'hABCD_0180, 32'h180);
    sweep_write_read(15'h006, 32'd375, 32'd375);
    sweep_write_read(15'h007, 32'd7600, 32'd7600);
    sweep_write_read(15'h007, 32'd7500, 32'd7500);
    sweep_write_read(15'h008, 32'd2400, 32'd2400);
    sweep_write_read(15'h009, 32'hFFFF_FFFF, 32'hFFF);
    sweep_write_read(15'h00A, 32'h0000_0800, 32'h800);
    sweep_write_read(15'h00A, 32'h0, 32'h0);
    spi_write(15'h00C, 32'hFFFF_FFFF);
    spi_read_checked(15'h00C, value);
    sweep_expect("unmapped 00C", value, 32'h0);

    // events: every bit cleared by its write, enable left at 0
    spi_write(15'h004, 32'hFF);
    spi_read_checked(15'h004, value);
    sweep_expect("EVENTS bit 0 after its clear", value & 32'h01, 32'h0);
    spi_write(15'h005, 32'h0);

    // port registers, with priorities and reservations left set under load
    for (int port = 0; port < 3; port++) begin
      spi_read_checked(port_register(port, 'h00), value);
      sweep_expect($sformatf("PORT_STATUS %0d", port), value & 32'hFF7, 32'hFF7);
      sweep_write_read(port_register(port, 'h01), 32'hFFFF_E4E4, 32'hE4E4);
      sweep_write_read(port_register(port, 'h02), 32'h0404_0404, 32'h0404_0404);
      sweep_write_read(port_register(port, 'h03), 32'h0202_0202, 32'h0202_0202);
      sweep_write_read(port_register(port, 'h04), 32'hFFFF_FFEE, 32'h0FF7_FFEE);
      sweep_write_read(port_register(port, 'h04), 32'h0, 32'h0);
      sweep_write_read(port_register(port, 'h05), 32'hFFFF_FFFF, 32'h1);
      sweep_write_read(port_register(port, 'h05), 32'h0, 32'h0);
      spi_write(port_register(port, 'h09), 32'hFFFF_FFFF);
      spi_read_checked(port_register(port, 'h09), value);
      sweep_expect("unmapped port offset 09", value, 32'h0);
    end
    run_us(100);

    // a counter cleared by a write
    spi_read_checked(port_register(0, 'h10), earlier);
    spi_write(port_register(0, 'h10), 32'h1);
    spi_read_checked(port_register(0, 'h10), later);
    verdict("register_sweep_counter_clear", earlier >= 100 && later < earlier,
            $sformatf("FRAMES_SENT of port 0 %0d before the clear, %0d after", earlier, later));

    // lane status and settings of every lane, each copied into its protected entry
    for (int n = 0; n < 12; n++) begin
      spi_read_checked(15'(32'h202 + 32'h10 * n), value);
      sweep_expect($sformatf("LANE_STATUS %0d", n), value & 32'hF, 32'hE);
      spi_read_checked(15'(32'h201 + 32'h10 * n), settings);
      sweep_expect($sformatf("LANE_SETTINGS %0d valid", n), settings & 32'h200, 32'h200);
      sweep_write_read(15'(32'h300 + n), settings, settings & 32'h37F);
    end
    spi_write(15'h202, 32'h3);
    spi_read_checked(15'h202, value);
    sweep_expect("LANE_STATUS 0 after a write", value & 32'hF, 32'hE);

    // lane 6: the trained settings loaded while it is active, then a retrain,
    // a load while it trains, and a retrain that aborts a training
    spi_read_checked(lane_register(1, 2, 1), settings);
    spi_write(lane_register(1, 2, 1), settings & 32'h17F);
    spi_write(lane_register(1, 2, 0), 32'h2);
    wait_lane_state(6, 3'd2, 100, training);
    verdict("register_sweep_train_request", training, $sformatf("lane 6 TRAINING at %0.1f us", now_us()));
    spi_write(lane_register(1, 2, 1), settings & 32'h17F);
    spi_read_checked(lane_register(1, 2, 1), value);
    sweep_expect("LANE_SETTINGS 6 valid after a load while training", value & 32'h200, 32'h200);
    wait_up(300, 15, up);
    spi_write(lane_register(1, 2, 0), 32'h2);
    wait_lane_state(6, 3'd2, 100, training);
    spi_write(lane_register(1, 2, 0), 32'h2);
    wait_up(3000, 15, up);
    verdict("register_sweep_lane_commands", training && up, $sformatf("all lanes up again at %0.1f us", now_us()));

    // trace and time
    spi_read_checked(15'h501, value);
    level = value;
    for (int i = 0; i < 4 && i < level; i++) spi_read_checked(15'h500, value);
    spi_read_checked(15'h501, later);
    verdict("register_sweep_trace", level >= 4 && later < level,
            $sformatf("TRACE_LEVEL %0d, %0d after four reads", level, later));
    spi_read_checked(15'h502, earlier);
    run_us(20);
    spi_read_checked(15'h502, later);
    spi_read_checked(15'h503, value);
    sweep_expect("unmapped 503", value, 32'h0);
    verdict("register_sweep_time", later - earlier >= 20 && later - earlier <= 40,
            $sformatf("TIME %0d, then %0d", earlier, later));

    verdict("register_sweep_readback", sweep_misses == 0, $sformatf("%0d mismatches, first: %s", sweep_misses, sweep_first));
    for (int port = 0; port < 3; port++) begin
      spi_write(port_register(port, 'h01), 32'h0);
      spi_write(port_register(port, 'h02), 32'h0);
      spi_write(port_register(port, 'h03), 32'h0);
    end
    drain("register_sweep");
  endtask

  // port 2's clock stopped again while its receive side settles after a stop
  task automatic clock_bounce();
    bit up, settling;
    real start, stopped;
    start_up(3000);
    traffic(1, 1);
    run_us(50);
    partner_set(2, "clock_stop", 0, 1);
    run_us(5);
    partner_set(2, "clock_stop", 0, 0);
    start = now_us();
    while (dut.clocks.g_port[2].phase != 3'd6 && now_us() - start < 100) run_us(0.05);
    settling = dut.clocks.g_port[2].phase == 3'd6;
    stopped = now_us();
    partner_set(2, "clock_stop", 0, 1);
    run_us(3);
    verdict("clock_bounce_settling", settling && dut.clocks.g_port[2].phase != 3'd0 && status[3] === 1'b0,
            $sformatf("clock back at %0.2f us, stopped again in SETTLING at %0.2f us, phase %0d 3 us later",
                      start, stopped, dut.clocks.g_port[2].phase));
    partner_set(2, "clock_stop", 0, 0);
    wait_up(300, 15, up);
    verdict("clock_bounce_rejoin", up, $sformatf("port 2 up again at %0.1f us", now_us()));
    run_us(30);
    drain("clock_bounce");
  endtask

  task automatic coverage_dispatch(string name, inout bit known);
    if (name == "register_sweep") begin
      known = 1;
      register_sweep();
    end
    if (name == "clock_bounce") begin
      known = 1;
      clock_bounce();
    end
  endtask
