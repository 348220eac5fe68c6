  // reset values

  task automatic check_reset_values(input string when);
    reset_entry_t globals[$];
    int destinations[$] = '{0, 1, 7, 128, 254, 255};
    logic [31:0] data;

    globals = '{
      '{ID, 32'h534B5231, "ID"},
      '{VERSION, 32'h00000200, "VERSION"},
      '{CONTROL, 32'h0, "CONTROL"},
      '{STATUS, 32'h00000001, "STATUS"},
      '{EVENTS, 32'h0, "EVENTS"},
      '{EVENT_ENABLE, 32'h0, "EVENT_ENABLE"},
      '{PORT_DOWN_TIMEOUT, 32'd375, "PORT_DOWN_TIMEOUT"},
      '{INIT_TIMEOUT, 32'd7500, "INIT_TIMEOUT"},
      '{RETRY_TIMEOUT, 32'd2400, "RETRY_TIMEOUT"},
      '{LANE_ENABLE, 32'h00000FFF, "LANE_ENABLE"},
      '{SETTINGS_LOCK, 32'h0, "SETTINGS_LOCK"},
      '{SCRATCH, 32'h0, "SCRATCH"},
      '{NO_ROUTE_COUNT, 32'h0, "NO_ROUTE_COUNT0"},
      '{NO_ROUTE_COUNT + 1, 32'h0, "NO_ROUTE_COUNT1"},
      '{NO_ROUTE_COUNT + 2, 32'h0, "NO_ROUTE_COUNT2"},
      '{DISCARD_COUNT, 32'h0, "DISCARD_COUNT0"},
      '{DISCARD_COUNT + 1, 32'h0, "DISCARD_COUNT1"},
      '{DISCARD_COUNT + 2, 32'h0, "DISCARD_COUNT2"},
      '{SCRUB_COUNT, 32'h0, "SCRUB_COUNT"},
      '{TRACE_LEVEL, 32'h0, "TRACE_LEVEL"},
      '{TRACE_DATA, 32'h0, "TRACE_DATA"}
    };
    foreach (globals[i]) expect_reg(globals[i].address, globals[i].value, "reset value", {globals[i].name, " ", when});

    for (int p = 0; p < 3; p++) begin
      for (int offset = 0; offset <= 4; offset++)
        expect_reg(port_reg(p, offset), 0, "reset value", $sformatf("port %0d register %0d %s", p, offset, when));
      for (int offset = 16; offset < 32; offset++)
        expect_reg(port_reg(p, offset), 0, "reset value", $sformatf("port %0d counter %0d %s", p, offset, when));
    end
    for (int n = 0; n < 12; n++) begin
      for (int offset = 0; offset < 8; offset++)
        expect_reg(lane_reg(n, offset), 0, "reset value", $sformatf("lane %0d register %0d %s", n, offset, when));
      expect_reg(protected_reg(n), 0, "reset value", $sformatf("PROTECTED_%0d %s", n, when));
    end
    foreach (destinations[i])
      expect_reg(route_reg(destinations[i]), 0, "reset value", $sformatf("ROUTE_%0d %s", destinations[i], when));

    read_reg(TIME, data);
    if (data > request_us() + 1 || data + 1 < request_us())
      error("reset value", $sformatf("TIME reads %0d us %s, expected about %0d", data, when, request_us()));
  endtask

  task automatic check_reset_pins(input string when);
    if (lane_enable !== 12'hFFF) error("reset value", $sformatf("lane_enable %03h %s", lane_enable, when));
    if (settings_lock !== 12'h000) error("reset value", $sformatf("settings_lock %03h %s", settings_lock, when));
    if (port_down_timeout !== 16'd375) error("reset value", $sformatf("port_down_timeout %0d %s", port_down_timeout, when));
    if (init_timeout !== 16'd7500) error("reset value", $sformatf("init_timeout %0d %s", init_timeout, when));
    if (retry_timeout !== 16'd2400) error("reset value", $sformatf("retry_timeout %0d %s", retry_timeout, when));
    if (vc_priority !== '0 || vc_reserved !== '0 || selftest_control !== '0)
      error("reset value", $sformatf("port settings not zero %s", when));
    if (status !== 5'b00001) error("reset value", $sformatf("status pins %05b %s", status, when));
    if (core_ready !== 1'b1) error("reset value", $sformatf("core_ready low %s", when));
  endtask

  task automatic case_reset_values();
    check_reset_pins("after power-up");
    check_reset_values("after power-up");

    for (logic [14:0] address = EVENT_ENABLE; address <= SCRATCH; address++)
      write_reg(address, 32'h0000_5A5A + 32'(address));
    for (int p = 0; p < 3; p++)
      for (int offset = 1; offset <= 4; offset++) write_reg(port_reg(p, offset), 32'h0102_0304 * (offset + 1));
    write_reg(lane_reg(3, LANE_SETTINGS), 32'h0000_0155);
    write_reg(protected_reg(5), 32'h0000_0377);
    write_reg(route_reg(7), 32'h0000_002B);
    pulse_los(3);
    next_cycle();
    port_event[7][1] = 1'b1;
    ev_no_route[2] = 1'b1;
    next_cycle();
    port_event[7][1] = 1'b0;
    ev_no_route[2] = 1'b0;
    cycles(100);
    expect_reg(SCRATCH, 32'h0000_5A5A + 32'(SCRATCH), "rw", "SCRATCH previous rst_core");

    hold_core_reset(1000);
    check_reset_pins("after rst_core");
    check_reset_values("after rst_core");
  endtask

  // SPI timing: the CS_N lead before the first rising SCK edge that the slave needs, which the interface
  // reference does not give, and how late MISO changes after a falling edge
  task automatic case_spi_timing();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int bad, smallest;
    int full_lead;
    string line = "";

    full_lead = broken("short_lead") ? 40000 : 2 * sck_half;
    smallest = -1;
    for (int lead = 200; lead >= 40; lead -= 10) begin
      cs_lead = lead * 1000;
      bad = 0;
      for (int i = 0; i < 24; i++) begin
        spi_read(ID, data, status_byte, turnaround);
        if (status_byte !== 8'hA1 || turnaround !== 8'hA5 || data !== 32'h534B5231) bad++;
      end
      line = {line, $sformatf(" %0d:%0d", lead, bad)};
      if (bad == 0 && (smallest < 0 || smallest == lead + 10)) smallest = lead;
    end
    note($sformatf("bad reads of 24 by CS_N lead in ns:%s", line));
    note($sformatf("every read good from a CS_N lead of %0d ns up; half an SCK period is %0d ns", smallest, sck_half / 1000));

    cs_lead = full_lead;
    latest_change = 0;
    earliest_after_rise = 1e9;
    for (int i = 0; i < 64; i++) begin
      spi_read(ID, data, status_byte, turnaround);
      if (status_byte !== 8'hA1 || turnaround !== 8'hA5 || data !== 32'h534B5231)
        error("cs setup", $sformatf("read with a CS_N lead of %0d ns: %02h %02h %08h", cs_lead / 1000, status_byte, turnaround, data));
    end
    note($sformatf("MISO changes at most %0.0f ns after a falling SCK edge and at least %0.0f ns after a rising one (SCK half period %0d ns)",
                   latest_change / 1000.0, earliest_after_rise / 1000.0, sck_half / 1000));
    if (latest_change >= sck_half) error("miso timing", "MISO changes after the next rising SCK edge");
  endtask

  // access types

  task automatic check_rw(input logic [14:0] address, input logic [31:0] mask, input string name);
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h1234_5678};
    logic [31:0] data;
    foreach (patterns[i]) begin
      if (!broken("skip_write") || address != SCRATCH || i != 2) write_reg(address, patterns[i]);
      read_reg(address, data);
      if (data !== (patterns[i] & mask))
        error("rw", $sformatf("%s written %08h reads %08h, expected %08h", name, patterns[i], data, patterns[i] & mask));
      case (address)
        LANE_ENABLE: if (lane_enable !== 12'(patterns[i])) error("rw", $sformatf("lane_enable %03h after %08h", lane_enable, patterns[i]));
        SETTINGS_LOCK: if (settings_lock !== 12'(patterns[i])) error("rw", $sformatf("settings_lock %03h after %08h", settings_lock, patterns[i]));
        default: ;
      endcase
    end
  endtask

  // the map gives no width for the timeouts and their outputs are 16 bits wide
  task automatic check_timeout(input logic [14:0] address, input string name);
    logic [31:0] data;
    logic [15:0] pin;
    logic [31:0] values[$] = '{32'h0000_0000, 32'h0000_ABCD, 32'h0000_0001};
    write_reg(address, 32'hFFFF_FFFF);
    read_reg(address, data);
    if (data[15:0] != 16'hFFFF || (data[31:16] != 16'h0000 && data[31:16] != 16'hFFFF))
      error("rw", $sformatf("%s written FFFFFFFF reads %08h", name, data));
    else note($sformatf("%s holds %0d bits", name, data[31:16] == 0 ? 16 : 32));
    foreach (values[i]) begin
      write_reg(address, values[i]);
      read_reg(address, data);
      case (address)
        PORT_DOWN_TIMEOUT: pin = port_down_timeout;
        INIT_TIMEOUT: pin = init_timeout;
        default: pin = retry_timeout;
      endcase
      if (data !== values[i] || pin !== 16'(values[i]))
        error("rw", $sformatf("%s written %08h reads %08h, output %04h", name, values[i], data, pin));
    end
  endtask

  task automatic check_read_only(input logic [14:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [31:0] values[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_AAAA};
    foreach (values[i]) begin
      write_reg(address, values[i]);
      read_reg(address, data);
      if (data !== expected)
        error("read only", $sformatf("%s reads %08h after a write of %08h, expected %08h", name, data, values[i], expected));
    end
  endtask

  task automatic case_access_types();
    logic [31:0] data;
    int base;

    // read only
    check_read_only(ID, 32'h534B5231, "ID");
    check_read_only(VERSION, 32'h00000200, "VERSION");
    check_read_only(STATUS, 32'h00000001, "STATUS");
    check_read_only(port_reg(1, PORT_STATUS), 0, "PORT_STATUS1");
    lane_state[3*7 +: 3] = 3'd4;
    check_read_only(lane_reg(7, LANE_STATUS), 32'h4, "LANE_STATUS7");
    lane_state = '0;
    check_read_only(TRACE_LEVEL, 0, "TRACE_LEVEL");

    pulse_los(9);
    cycles(10);
    write_reg(TRACE_DATA, 32'hFFFF_FFFF);
    write_reg(TRACE_DATA, 32'h0);
    expect_reg(TRACE_LEVEL, 1, "read only", "TRACE_LEVEL after writes to TRACE_DATA");
    read_reg(TRACE_DATA, data);
    if (data[31:16] != 16'h8309) error("read only", $sformatf("TRACE_DATA %08h after writes, expected a loss of signal on lane 9", data));

    cycles(75 * 150);
    write_reg(TIME, 32'h0);
    read_reg(TIME, data);
    if (data + 1 < request_us()) error("read only", $sformatf("TIME reads %0d after a write of zero, expected about %0d", data, request_us()));

    // read and write
    check_rw(EVENT_ENABLE, 32'h0000_01FF, "EVENT_ENABLE");
    check_timeout(PORT_DOWN_TIMEOUT, "PORT_DOWN_TIMEOUT");
    check_timeout(INIT_TIMEOUT, "INIT_TIMEOUT");
    check_timeout(RETRY_TIMEOUT, "RETRY_TIMEOUT");
    check_rw(LANE_ENABLE, 32'h0000_0FFF, "LANE_ENABLE");
    check_rw(SETTINGS_LOCK, 32'h0000_0FFF, "SETTINGS_LOCK");
    check_rw(SCRATCH, 32'hFFFF_FFFF, "SCRATCH");

    // write 1 for a strobe
    base = port_resets.size();
    write_reg(CONTROL, 32'h0000_0070);
    if (port_resets.size() != base + 3 || rx_resets.size() != 0)
      error("ws", $sformatf("CONTROL 070: %0d port reset and %0d receive reset strobes, expected 3 and 0",
                            port_resets.size() - base, rx_resets.size()));
    else if (port_resets[base].clock_edge != port_resets[base + 2].clock_edge)
      error("ws", "CONTROL 070: the three port reset strobes are not in one cycle");
    expect_reg(CONTROL, 0, "ws", "CONTROL after a write");

    base = rx_resets.size();
    write_reg(CONTROL, 32'h0000_0400);
    if (rx_resets.size() != base + 1 || rx_resets[base].index != 2 || port_resets.size() != 3)
      error("ws", "CONTROL 400: expected exactly one receive reset strobe, port 2");

    base = port_resets.size();
    write_reg(CONTROL, 32'h0000_0020);
    if (port_resets.size() != base + 1 || port_resets[base].index != 1)
      error("ws", "CONTROL 020: expected exactly one port reset strobe, port 1");

    write_reg(CONTROL, 32'hFFFF_F88E);
    if (port_resets.size() != base + 1 || rx_resets.size() != 1 || core_request_widths.size() != 0)
      error("ws", "CONTROL bits that are not named gave a strobe");
    expect_reg(CONTROL, 0, "ws", "CONTROL after a write");
    if (core_request_widths.size() != 0) error("ws", "core reset requested without CONTROL bit 0");
  endtask

  task automatic case_unmapped();
    logic [14:0] addresses[$] = '{15'h00C, 15'h00F, 15'h01B, 15'h01F, 15'h0FF, 15'h109, 15'h10F, 15'h123,
                                  15'h13F, 15'h1C0, 15'h1D1, 15'h208, 15'h20F, 15'h2C0, 15'h2C7, 15'h30C,
                                  15'h3FF, 15'h503, 15'h5FF, 15'h600, 15'h080B, 15'h100B, 15'h200B, 15'h400B,
                                  15'h0C05, 15'h7FFF};
    logic [31:0] data;
    int routes, protects, sets, strobes;

    write_reg(SCRATCH, 32'hC0DE_0001);
    write_reg(EVENT_ENABLE, 32'h0000_0011);
    write_reg(LANE_ENABLE, 32'h0000_0ABC);
    write_reg(SETTINGS_LOCK, 32'h0000_0123);
    write_reg(route_reg(5), 32'h0000_0021);
    write_reg(protected_reg(4), 32'h0000_0244);
    if (broken("mapped")) addresses.push_back(SCRATCH);

    foreach (addresses[i]) begin
      read_reg(addresses[i], data);
      if (data !== 0) error("unmapped", $sformatf("unmapped address %04h reads %08h", addresses[i], data));
    end

    routes = route_writes.size();
    protects = protected_writes.size();
    sets = host_sets.size();
    strobes = port_resets.size() + rx_resets.size() + host_resets.size() + train_requests.size();
    foreach (addresses[i]) begin
      if (addresses[i] == SCRATCH) continue;
      write_reg(addresses[i], 32'hFFFF_FFFF);
      read_reg(addresses[i], data);
      if (data !== 0) error("unmapped", $sformatf("unmapped address %04h reads %08h after a write", addresses[i], data));
    end
    if (route_writes.size() != routes || protected_writes.size() != protects || host_sets.size() != sets ||
        port_resets.size() + rx_resets.size() + host_resets.size() + train_requests.size() != strobes ||
        core_request_widths.size() != 0)
      error("unmapped", "a write to an unmapped address gave a strobe");

    expect_reg(SCRATCH, 32'hC0DE_0001, "unmapped", "SCRATCH after unmapped writes");
    expect_reg(EVENT_ENABLE, 32'h0000_0011, "unmapped", "EVENT_ENABLE after unmapped writes");
    expect_reg(LANE_ENABLE, 32'h0000_0ABC, "unmapped", "LANE_ENABLE after unmapped writes");
    expect_reg(SETTINGS_LOCK, 32'h0000_0123, "unmapped", "SETTINGS_LOCK after unmapped writes");
    expect_reg(route_reg(5), 32'h0000_0021, "unmapped", "ROUTE_5 after unmapped writes");
    expect_reg(protected_reg(4), 32'h0000_0244, "unmapped", "PROTECTED_4 after unmapped writes");
    expect_reg(EVENTS, 0, "unmapped", "EVENTS after unmapped writes");
  endtask

  // status and turnaround bytes

  task automatic case_status_bytes();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int base;

    spi_read(ID, data, status_byte, turnaround);
    if (status_byte !== 8'hA1) error("status byte", $sformatf("first frame status %02h, expected A1", status_byte));
    if (turnaround !== 8'hA5) error("turnaround", $sformatf("turnaround %02h, expected A5", turnaround));
    if (data !== 32'h534B5231) error("read data", $sformatf("ID reads %08h", data));

    if (!broken("no_write")) begin
      spi_write(SCRATCH, 32'h8765_4321, status_byte);
      if (status_byte !== 8'hA1) error("status byte", $sformatf("write frame status %02h, expected A1", status_byte));
    end
    spi_read(SCRATCH, data, status_byte, turnaround);
    if (status_byte !== 8'hA3) error("status byte", $sformatf("status after a write %02h, expected A3", status_byte));
    if (turnaround !== 8'hA5 || data !== 32'h8765_4321)
      error("read data", $sformatf("SCRATCH reads %02h %08h", turnaround, data));
    spi_read(ID, data, status_byte, turnaround);
    note($sformatf("status after a read that followed a write: %02h", status_byte));

    // bits after the last one of an access
    base = accesses.size();
    spi_read(SCRATCH, data, status_byte, turnaround, 64);
    if (accesses.size() != base + 1) error("miso after access", $sformatf("a 64-bit read frame gave %0d accesses", accesses.size() - base));
    if (data !== 32'h8765_4321) error("read data", $sformatf("SCRATCH reads %08h in a 64-bit frame", data));
    base = accesses.size();
    spi_write(SCRATCH, 32'h0F0F_1234, status_byte, 64);
    if (accesses.size() != base + 1) error("miso after access", $sformatf("a 64-bit write frame gave %0d accesses", accesses.size() - base));
    expect_reg(SCRATCH, 32'h0F0F_1234, "read data", "SCRATCH after a 64-bit write frame");

    // the four phases of the bus
    base = accesses.size();
    for (int i = 0; i < 4; i++) expect_reg(ID, 32'h534B5231, "read data", "ID");
    if (accesses.size() != base + 4) error("read data", "four read frames did not give four accesses");
    if (done_count != accesses.size()) error("done without request", $sformatf("%0d accesses, %0d reg_done", accesses.size(), done_count));
  endtask

  // core reset and the bus

  task automatic case_core_reset_held();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int base;

    write_reg(SCRATCH, 32'h0000_1234);
    if (!broken("no_hold")) hold_core = 1'b1;
    #2us;
    base = accesses.size();

    spi_read(SCRATCH, data, status_byte, turnaround);
    if (status_byte[7:3] !== 5'b10100 || status_byte[0] !== 1'b0)
      error("not ready", $sformatf("status byte %02h while rst_core is held", status_byte));
    if (turnaround !== 8'h5A) error("not ready", $sformatf("turnaround %02h while rst_core is held, expected 5A", turnaround));
    if (data !== 0) error("not ready", $sformatf("read data %08h while rst_core is held", data));
    note($sformatf("first status byte in reset %02h", status_byte));

    spi_read(ID, data, status_byte, turnaround);
    if (status_byte[2] !== 1'b1 || status_byte[0] !== 1'b0)
      error("not ready", $sformatf("status %02h after a refused read, expected bit 2", status_byte));
    if (turnaround !== 8'h5A || data !== 0) error("not ready", $sformatf("ID read in reset: %02h %08h", turnaround, data));

    spi_write(SCRATCH, 32'h0000_CAFE, status_byte);
    spi_read(ID, data, status_byte, turnaround);
    if (status_byte !== 8'hA4)
      error("dropped write", $sformatf("status %02h after a write in reset, expected A4", status_byte));
    if (accesses.size() != base) error("dropped write", $sformatf("%0d accesses reached the core in reset", accesses.size() - base));

    hold_core = 1'b0;
    wait (!rst_core);
    #5us;
    if (accesses.size() != base) error("dropped write", "an access issued in reset reached the core after the release");

    spi_read(SCRATCH, data, status_byte, turnaround);
    if (status_byte[0] !== 1'b1 || status_byte[7:3] !== 5'b10100) error("status byte", $sformatf("status %02h after the release", status_byte));
    if (turnaround !== 8'hA5 || data !== 0) error("dropped write", $sformatf("SCRATCH %02h %08h after the release, expected A5 0", turnaround, data));
    spi_read(ID, data, status_byte, turnaround);
    if (status_byte[2] !== 1'b0) error("status byte", $sformatf("status %02h after a good read, bit 2 still set", status_byte));
  endtask

  // frames around the release of rst_core, timed from the falling CS_N
  task automatic case_first_cycle();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int base, answered, refused, best_read, best_write, best_offset;
    int start_ns, stop_ns;

    aligned = 1;
    best_read = 1 << 30;
    answered = 0;
    refused = 0;
    start_ns = -1000;
    stop_ns = sck_half * 41 / 1000;
    if (broken("late_release")) start_ns = stop_ns + 20000;
    for (int offset = start_ns; offset <= stop_ns; offset += 20) begin
      hold_core = 1'b1;
      cycles(10);
      base = accesses.size();
      fork
        spi_read(ID, data, status_byte, turnaround);
        begin
          if (offset < 0) begin
            #((1000 + offset) * 1000);
            hold_core = 1'b0;
          end else begin
            @(frame_started);
            #(offset * 1000);
            hold_core = 1'b0;
          end
        end
      join
      if (turnaround == 8'hA5) begin
        answered++;
        if (data !== 32'h534B5231) error("first cycle data", $sformatf("release at %0d ns: ID reads %08h", offset, data));
        if (accesses.size() != base + 1) error("first cycle data", $sformatf("release at %0d ns: %0d accesses", offset, accesses.size() - base));
        else if (accesses[base].clock_edge - release_edge < best_read) begin
          best_read = int'(accesses[base].clock_edge - release_edge);
          best_offset = offset;
        end
      end else if (turnaround == 8'h5A) begin
        refused++;
        if (data !== 0) error("not ready", $sformatf("release at %0d ns: refused read returns %08h", offset, data));
        if (accesses.size() != base) error("not ready", $sformatf("release at %0d ns: refused read reached the core", offset));
      end else error("turnaround", $sformatf("release at %0d ns: turnaround %02h", offset, turnaround));
    end
    if (answered == 0 || refused == 0)
      error("first cycle window", $sformatf("reads: %0d answered and %0d refused, the window missed the release", answered, refused));
    else note($sformatf("read: earliest request reached the core in clk_core cycle %0d after the release (release %0d ns after CS_N fell); %0d answered, %0d refused",
                        best_read, best_offset, answered, refused));

    best_write = 1 << 30;
    answered = 0;
    refused = 0;
    start_ns = sck_half * 85 / 1000;
    stop_ns = sck_half * 101 / 1000;
    if (broken("late_release")) start_ns = stop_ns + 20000;
    for (int offset = start_ns; offset <= stop_ns; offset += 20) begin
      hold_core = 1'b1;
      cycles(10);
      base = accesses.size();
      fork
        spi_write(SCRATCH, 32'h0001_0000 + offset, status_byte);
        begin
          @(frame_started);
          #(offset * 1000);
          hold_core = 1'b0;
        end
      join
      spi_read(SCRATCH, data, status_byte, turnaround);
      if (accesses.size() == base + 2) begin
        answered++;
        if (!accesses[base].write || data !== 32'h0001_0000 + offset)
          error("first cycle data", $sformatf("release at %0d ns: SCRATCH reads %08h after the write landed", offset, data));
        if (accesses[base].clock_edge - release_edge < best_write) begin
          best_write = int'(accesses[base].clock_edge - release_edge);
          best_offset = offset;
        end
      end else if (accesses.size() == base + 1) begin
        refused++;
        if (data !== 0 || status_byte[2] !== 1'b1)
          error("dropped write", $sformatf("release at %0d ns: dropped write, SCRATCH %08h, status %02h", offset, data, status_byte));
      end else error("first cycle data", $sformatf("release at %0d ns: %0d accesses for a write and a read", offset, accesses.size() - base));
    end
    if (answered == 0 || refused == 0)
      error("first cycle window", $sformatf("writes: %0d landed and %0d refused, the window missed the release", answered, refused));
    else note($sformatf("write: earliest request reached the core in clk_core cycle %0d after the release (release %0d ns after CS_N fell); %0d landed, %0d refused",
                        best_write, best_offset, answered, refused));
    aligned = 0;
  endtask

  // rst_core pulses at every bit of a read and a write frame
  task automatic case_core_reset_midframe();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int base;

    for (int bit_index = 0; bit_index < 62; bit_index++) begin
      bit is_read = bit_index < 56;
      int at = is_read ? bit_index : 20 + 4 * (bit_index - 56);
      write_reg(SCRATCH, 32'h00AB_0000 + bit_index);
      base = accesses.size();
      fork
        if (is_read) spi_read(SCRATCH, data, status_byte, turnaround);
        else spi_write(SCRATCH, 32'h00CD_0000 + bit_index, status_byte);
        begin
          wait (spi_bit == at);
          #(sck_half / 3);
          hold_core = 1'b1;
          #300ns;
          hold_core = 1'b0;
        end
      join
      if (is_read && turnaround == 8'hA5 && data !== 32'h00AB_0000 + bit_index && data !== 0)
        error("midframe data", $sformatf("rst_core at bit %0d: read returns %08h", at, data));
      if (is_read && turnaround == 8'h5A && data !== 0)
        error("not ready", $sformatf("rst_core at bit %0d: refused read returns %08h", at, data));
      if (is_read && turnaround != 8'hA5 && turnaround != 8'h5A)
        error("turnaround", $sformatf("rst_core at bit %0d: turnaround %02h", at, turnaround));
      if (broken("hold_forever")) hold_core = 1'b1;
      expect_reg(ID, 32'h534B5231, "recovery", $sformatf("after rst_core at bit %0d of a %s frame,", at, is_read ? "read" : "write"));
      hold_core = 1'b0;
      write_reg(SCRATCH, 32'h00EF_0000 + bit_index);
      expect_reg(SCRATCH, 32'h00EF_0000 + bit_index, "recovery", "SCRATCH");
    end
  endtask

  // frames that end early

  task automatic case_frame_cut();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int base;
    int cuts[$] = '{8, 16, 30, 46, 47};
    int read_cuts[$] = '{4, 15};

    write_reg(SCRATCH, 32'h1111_1111);
    foreach (cuts[i]) begin
      base = accesses.size();
      spi_write(SCRATCH, 32'h2222_0000 + cuts[i], status_byte, broken("full_frame") ? 48 : cuts[i]);
      #2us;
      if (accesses.size() != base) error("cut frame", $sformatf("a write frame of %0d bits reached the core", cuts[i]));
    end
    expect_reg(SCRATCH, 32'h1111_1111, "cut frame", "SCRATCH after cut write frames");

    foreach (read_cuts[i]) begin
      base = accesses.size();
      spi_read(TRACE_LEVEL, data, status_byte, turnaround, read_cuts[i]);
      #2us;
      if (accesses.size() != base) error("cut frame", $sformatf("a read frame of %0d bits reached the core", read_cuts[i]));
    end

    base = accesses.size();
    spi_read(TRACE_LEVEL, data, status_byte, turnaround, 20);
    #2us;
    if (accesses.size() != base + 1 || accesses[base].write || accesses[base].address != TRACE_LEVEL)
      error("read issued", "a read frame cut after 20 bits did not issue its read");

    expect_reg(ID, 32'h534B5231, "cut frame", "ID after cut frames");
    write_reg(SCRATCH, 32'h3333_3333);
    expect_reg(SCRATCH, 32'h3333_3333, "cut frame", "SCRATCH after cut frames");
  endtask

  task automatic case_osc_reset_cut();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int base;
    int write_cuts[$] = '{2, 30, 46};
    int read_cuts[$] = '{8, 14};
    int late_cuts[$] = '{16, 17, 20, 30};

    write_reg(SCRATCH, 32'hAAAA_0001);
    foreach (write_cuts[i]) begin
      base = accesses.size();
      spi_write(SCRATCH, 32'hBBBB_0000 + write_cuts[i], status_byte, 48, broken("no_osc_reset") ? -1 : write_cuts[i]);
      #2us;
      if (accesses.size() != base) error("rst_osc", $sformatf("write frame cut by rst_osc at bit %0d reached the core", write_cuts[i]));
    end
    foreach (read_cuts[i]) begin
      base = accesses.size();
      spi_read(ID, data, status_byte, turnaround, 56, read_cuts[i]);
      #2us;
      if (accesses.size() != base) error("rst_osc", $sformatf("read frame cut by rst_osc at bit %0d reached the core", read_cuts[i]));
    end

    // after the read request has left, the slave must still recover
    foreach (late_cuts[i]) begin
      spi_read(ID, data, status_byte, turnaround, 56, late_cuts[i]);
      #2us;
      expect_reg(ID, 32'h534B5231, "recovery", $sformatf("after rst_osc at bit %0d of a read,", late_cuts[i]));
    end

    expect_reg(SCRATCH, 32'hAAAA_0001, "rst_osc", "SCRATCH after frames cut by rst_osc");
    base = accesses.size();
    write_reg(SCRATCH, 32'hCCCC_0002);
    if (accesses.size() != base + 1) error("rst_osc", "a write after rst_osc did not give exactly one access");
    expect_reg(SCRATCH, 32'hCCCC_0002, "recovery", "SCRATCH after rst_osc");
  endtask

  // CONTROL bit 0

  task automatic case_control_reset();
    logic [31:0] data;
    logic [7:0] status_byte;

    write_reg(SCRATCH, 32'h0BAD_F00D);
    pulse_los(2);
    cycles(20);
    write_reg(CONTROL, broken("control_zero") ? 32'h10 : 32'h1);
    wait (!rst_core);
    #3us;
    if (core_request_widths.size() != 1 || core_request_widths[0] != 16)
      error("control reset", $sformatf("CONTROL bit 0 gave %0d core reset requests, first %0d clk_osc cycles wide",
                                        core_request_widths.size(),
                                        core_request_widths.size() > 0 ? core_request_widths[0] : 0));
    expect_reg(SCRATCH, 0, "control reset", "SCRATCH after the core reset");
    expect_reg(lane_reg(2, LOS_COUNT), 0, "control reset", "LOS_COUNT2 after the core reset");
    expect_reg(TRACE_LEVEL, 0, "control reset", "TRACE_LEVEL after the core reset");

    hold_core = 1'b1;
    #1us;
    spi_write(CONTROL, 32'h1, status_byte);
    #2us;
    hold_core = 1'b0;
    wait (!rst_core);
    #3us;
    if (core_request_widths.size() != 2 || core_request_widths[1] != 16)
      error("control in reset", $sformatf("CONTROL bit 0 written in reset gave %0d requests in all", core_request_widths.size()));

    write_reg(CONTROL, 32'h0000_0770);
    #3us;
    if (core_request_widths.size() != 2) error("control reset", "CONTROL without bit 0 requested a core reset");
    expect_reg(ID, 32'h534B5231, "recovery", "ID after the core resets");
  endtask

  // counters

  task automatic case_counters();
    logic [31:0] data;
    int port_counts[3][16];
    int los[12], burst[12], symbols[12], reinit[12];
    int no_route[3], discard[3];
    int longest;

    for (int p = 0; p < 3; p++) begin
      for (int j = 0; j < 16; j++) port_counts[p][j] = 1 + j + 16 * p;
      no_route[p] = 50 + p;
      discard[p] = 55 + p;
    end
    for (int n = 0; n < 12; n++) begin
      los[n] = 2 + n;
      burst[n] = 20 + n;
      symbols[n] = 0;
      reinit[n] = 1 + n % 4;
    end
    if (broken("extra_strobe")) los[3]++;

    longest = 60;
    for (int c = 0; c < longest; c++) begin
      next_cycle();
      for (int p = 0; p < 3; p++) begin
        for (int j = 0; j < 16; j++) port_event[j][p] = c < port_counts[p][j];
        ev_no_route[p] = c < no_route[p];
        ev_discard[p] = c < discard[p];
      end
      for (int n = 0; n < 12; n++) begin
        ev_los[n] = c < los[n];
        ev_burst[n] = c < burst[n];
        ev_symbol_errors[n] = c < 5 + n;
        symbol_errors[4*n +: 4] = 4'((n + 3 * c) % 15 + 1);
        if (c < 5 + n) symbols[n] += (n + 3 * c) % 15 + 1;
      end
    end
    next_cycle();
    port_event = '0;
    ev_no_route = '0;
    ev_discard = '0;
    ev_los = '0;
    ev_burst = '0;
    ev_symbol_errors = '0;
    symbol_errors = '0;
    if (broken("extra_strobe")) los[3]--;

    for (int n = 0; n < 12; n++)
      for (int k = 0; k < reinit[n]; k++) lane_goes_active(n, 3);

    for (int p = 0; p < 3; p++) begin
      expect_reg(NO_ROUTE_COUNT + p, no_route[p], "count", $sformatf("NO_ROUTE_COUNT%0d", p));
      expect_reg(DISCARD_COUNT + p, discard[p], "count", $sformatf("DISCARD_COUNT%0d", p));
      for (int j = 0; j < 16; j++)
        expect_reg(port_reg(p, 16 + j), port_counts[p][j], "count", $sformatf("port %0d counter %02h", p, 16 + j));
    end
    for (int n = 0; n < 12; n++) begin
      expect_reg(lane_reg(n, LOS_COUNT), los[n], "count", $sformatf("LOS_COUNT lane %0d", n));
      expect_reg(lane_reg(n, BURST_COUNT), burst[n], "count", $sformatf("BURST_COUNT lane %0d", n));
      expect_reg(lane_reg(n, SYMBOL_ERRORS), symbols[n], "count", $sformatf("SYMBOL_ERRORS lane %0d", n));
      expect_reg(lane_reg(n, REINIT_COUNT), reinit[n], "count", $sformatf("REINIT_COUNT lane %0d", n));
      expect_reg(lane_reg(n, RELOAD_COUNT), 0, "count", $sformatf("RELOAD_COUNT lane %0d", n));
    end
    expect_reg(SCRUB_COUNT, 0, "count", "SCRUB_COUNT");

    // any write clears
    for (int p = 0; p < 3; p++) begin
      write_reg(NO_ROUTE_COUNT + p, 32'hFFFF_FFFF);
      write_reg(DISCARD_COUNT + p, 32'h0);
      for (int j = 0; j < 16; j++) write_reg(port_reg(p, 16 + j), 32'h1234_5678 * (j + 1));
    end
    for (int n = 0; n < 12; n++)
      for (int offset = LOS_COUNT; offset <= REINIT_COUNT; offset++)
        write_reg(lane_reg(n, offset), n[0] ? 32'hFFFF_FFFF : 32'h0000_0001);
    for (int p = 0; p < 3; p++) begin
      expect_reg(NO_ROUTE_COUNT + p, 0, "clear", $sformatf("NO_ROUTE_COUNT%0d after a write", p));
      expect_reg(DISCARD_COUNT + p, 0, "clear", $sformatf("DISCARD_COUNT%0d after a write", p));
      for (int j = 0; j < 16; j++)
        expect_reg(port_reg(p, 16 + j), 0, "clear", $sformatf("port %0d counter %02h after a write", p, 16 + j));
    end
    for (int n = 0; n < 12; n++)
      for (int offset = LOS_COUNT; offset <= REINIT_COUNT; offset++)
        expect_reg(lane_reg(n, offset), 0, "clear", $sformatf("lane %0d counter %0d after a write", n, offset));

    // counting goes on after a clear
    pulse_los(6);
    next_cycle();
    port_event[3][2] = 1'b1;
    next_cycle();
    port_event[3][2] = 1'b0;
    cycles(10);
    expect_reg(lane_reg(6, LOS_COUNT), 1, "count", "LOS_COUNT lane 6 after a clear and one strobe");
    expect_reg(port_reg(2, 16 + 3), 1, "count", "NACKS_RECEIVED2 after a clear and one strobe");
  endtask

  // write calibration: the clk_core edge of a request and of its effect, counted from the frame start

  longint request_offset = -1;
  longint commit_offset = -1;

  task automatic calibrate_write();
    int base;
    logic [11:0] target = 12'h5A5;
    longint commit_edge;

    aligned = 1;
    base = accesses.size();
    commit_edge = -1;
    fork
      write_reg(LANE_ENABLE, {20'b0, target});
      begin
        @(frame_started);
        while (lane_enable !== target) next_cycle();
        commit_edge = core_cycle;
      end
    join
    request_offset = accesses[base].clock_edge - frame_start_edge;
    commit_offset = commit_edge - accesses[base].clock_edge;
    note($sformatf("write request at clk_core edge %0d of the frame, LANE_ENABLE taken %0d edges later",
                   request_offset, commit_offset));
    write_reg(LANE_ENABLE, 32'hFFF);
  endtask

  task automatic check_prediction(input int base, input longint predicted);
    if (accesses.size() <= base)
      error("calibration", "the frame gave no access");
    else if (accesses[base].clock_edge != predicted)
      error("calibration", $sformatf("request at edge %0d, predicted %0d; the race was not set up",
                                     accesses[base].clock_edge, predicted));
  endtask

  // which: 0 LOS_COUNT lane 0, 1 NO_ROUTE_COUNT0, 2 FRAMES_SENT1
  task automatic counter_strobe(input int which, input logic value);
    case (which)
      0: ev_los[0] = value;
      1: ev_no_route[0] = value;
      default: port_event[0][1] = value;
    endcase
  endtask

  // no register of the register file can act before the edge that samples reg_request, so a counter that
  // keeps an increment of that very edge and loses one of the edge before proves the same-cycle rule. A
  // design that clears later cannot be told from one that loses the increment, and fails here
  task automatic case_counter_clear_race();
    logic [14:0] addresses[3];
    string names[3] = '{"LOS_COUNT0", "NO_ROUTE_COUNT0", "FRAMES_SENT1"};
    logic [31:0] data;
    logic [7:0] status_byte;
    int base, shift;

    addresses[0] = lane_reg(0, LOS_COUNT);
    addresses[1] = NO_ROUTE_COUNT;
    addresses[2] = port_reg(1, 16);
    calibrate_write();
    shift = broken("late_increment") ? 1 : 0;
    for (int which = 0; which < 3; which++) begin
      string line = "";
      for (int offset = -2; offset <= 2; offset++) begin
        for (int k = 0; k < 3; k++) begin
          next_cycle();
          counter_strobe(which, 1'b1);
          next_cycle();
          counter_strobe(which, 1'b0);
        end
        base = accesses.size();
        fork
          spi_write(addresses[which], 32'hFFFF_FFFF, status_byte);
          begin
            longint target;
            @(frame_started);
            target = frame_start_edge + request_offset + offset + shift;
            wait_edge(target - 1);
            counter_strobe(which, 1'b1);
            next_cycle();
            counter_strobe(which, 1'b0);
          end
        join
        check_prediction(base, frame_start_edge + request_offset);
        read_reg(addresses[which], data);
        line = {line, $sformatf(" %0d:%0d", offset, data)};
        if (data !== (offset < 0 ? 0 : 1))
          error("clear race", $sformatf("%s: increment %0d cycles from the write request, counter reads %0d, expected %0d",
                                        names[which], offset, data, offset < 0 ? 0 : 1));
      end
      note($sformatf("%s after a clear, by increment offset from the request:%s", names[which], line));
    end
    aligned = 0;
  endtask

  // a counter cannot reach the top by strobes in simulated time, so its row of the counter RAM is loaded
  // the row is found by value after a known number of strobes, so that no knowledge of the row order is needed
  task automatic find_counter_row(input int count, input string name, output int row);
    int found = 0;
    row = -1;
    for (int r = 0; r < 128; r++)
      if (registers.u_counters.u_ram.memory[r] == count) begin
        row = r;
        found++;
      end
    if (found != 1) error("saturation setup", $sformatf("%0d counter RAM rows hold %0d for %s", found, count, name));
  endtask

  // an increment still on its way into the row can land after the load, so the load is repeated until it holds
  task automatic load_counter(input int row, input logic [31:0] value, input logic [14:0] address, input string name);
    logic [31:0] data, later;
    if (row < 0) return;
    for (int attempt = 0; attempt < 4; attempt++) begin
      cycles(2000);
      #3000;
      registers.u_counters.u_ram.memory[row] = value;
      cycles(10);
      read_reg(address, data);
      cycles(2000);
      read_reg(address, later);
      if (data === value && later === value) return;
    end
    error("saturation setup", $sformatf("%s reads %08h and %08h after its RAM row was loaded with %08h", name, data, later, value));
  endtask

  task automatic case_counter_saturation();
    logic [31:0] data;
    logic [7:0] status_byte, turnaround;
    int los_row, symbol_row, malformed_row, base;
    bit seen_before = 0, seen_after = 0;
    int answer;
    longint read_offset;
    string line = "";

    for (int k = 0; k < 37; k++) pulse_los(9);
    for (int k = 0; k < 29; k++) begin
      next_cycle();
      port_event[13][2] = 1'b1;
      next_cycle();
      port_event[13][2] = 1'b0;
    end
    next_cycle();
    ev_symbol_errors[4] = 1'b1;
    symbol_errors[16 +: 4] = 4'd13;
    next_cycle();
    ev_symbol_errors[4] = 1'b0;
    symbol_errors = '0;
    cycles(2000);
    expect_reg(lane_reg(9, LOS_COUNT), 37, "count", "LOS_COUNT9");
    expect_reg(port_reg(2, 16 + 13), 29, "count", "MALFORMED2");
    expect_reg(lane_reg(4, SYMBOL_ERRORS), 13, "count", "SYMBOL_ERRORS4");
    find_counter_row(37, "LOS_COUNT9", los_row);
    find_counter_row(29, "MALFORMED2", malformed_row);
    find_counter_row(13, "SYMBOL_ERRORS4", symbol_row);

    // single increments stop at the top
    load_counter(los_row, broken("low_load") ? 32'hFFFF_FF00 : 32'hFFFF_FFFD, lane_reg(9, LOS_COUNT), "LOS_COUNT9");
    pulse_los(9);
    pulse_los(9);
    cycles(20);
    expect_reg(lane_reg(9, LOS_COUNT), 32'hFFFF_FFFF, "saturation", "LOS_COUNT9 two below the top after two strobes");
    for (int k = 0; k < 5; k++) pulse_los(9);
    cycles(20);
    expect_reg(lane_reg(9, LOS_COUNT), 32'hFFFF_FFFF, "saturation", "LOS_COUNT9 after five strobes at the top");
    write_reg(lane_reg(9, LOS_COUNT), 32'hFFFF_FFFF);
    expect_reg(lane_reg(9, LOS_COUNT), 0, "clear", "LOS_COUNT9 cleared at the top");
    pulse_los(9);
    cycles(20);
    expect_reg(lane_reg(9, LOS_COUNT), 1, "count", "LOS_COUNT9 after a clear at the top and one strobe");

    load_counter(malformed_row, 32'hFFFF_FFFE, port_reg(2, 16 + 13), "MALFORMED2");
    for (int k = 0; k < 4; k++) begin
      next_cycle();
      port_event[13][2] = 1'b1;
      next_cycle();
      port_event[13][2] = 1'b0;
    end
    cycles(20);
    expect_reg(port_reg(2, 16 + 13), 32'hFFFF_FFFF, "saturation", "MALFORMED2 after four strobes from two below the top");

    // an increment of more than one may not wrap
    load_counter(symbol_row, 32'hFFFF_FFF0, lane_reg(4, SYMBOL_ERRORS), "SYMBOL_ERRORS4");
    for (int k = 0; k < 2; k++) begin
      next_cycle();
      ev_symbol_errors[4] = 1'b1;
      symbol_errors[16 +: 4] = 4'd15;
      next_cycle();
      ev_symbol_errors[4] = 1'b0;
      symbol_errors = '0;
    end
    cycles(20);
    expect_reg(lane_reg(4, SYMBOL_ERRORS), 32'hFFFF_FFFF, "saturation", "SYMBOL_ERRORS4 after 30 errors from 15 below the top");

    // a read that meets an increment carrying through every byte
    aligned = 1;
    base = accesses.size();
    read_reg(lane_reg(9, LOS_COUNT), data);
    answer = int'(done_edge - accesses[base].clock_edge);
    read_offset = accesses[base].clock_edge - frame_start_edge;
    note($sformatf("counter read answered %0d edges after its request", answer));
    for (int offset = -2; offset <= answer + 2; offset++) begin
      load_counter(los_row, 32'h00FF_FFFF, lane_reg(9, LOS_COUNT), "LOS_COUNT9");
      fork
        spi_read(lane_reg(9, LOS_COUNT), data, status_byte, turnaround);
        begin
          @(frame_started);
          wait_edge(frame_start_edge + read_offset + offset - 1);
          ev_los[9] = 1'b1;
          next_cycle();
          ev_los[9] = 1'b0;
        end
      join
      line = {line, $sformatf(" %0d:%08h", offset, data)};
      if (data === 32'h00FF_FFFF) seen_before = 1;
      if (data === 32'h0100_0000) seen_after = 1;
      if (data !== 32'h00FF_FFFF && data !== 32'h0100_0000)
        error("atomic read", $sformatf("LOS_COUNT9 read %08h with an increment %0d cycles from the request", data, offset));
    end
    note($sformatf("LOS_COUNT9 read across a carry, by increment offset from the request:%s", line));
    if (!seen_before || !seen_after) error("atomic read", "the increments did not straddle the read of the counter");
    aligned = 0;
  endtask

  // EVENTS and EVENT_ENABLE

  task automatic expect_events(input logic [7:0] expected, input string when);
    logic [31:0] data;
    read_reg(EVENTS, data);
    if (data !== {24'b0, expected}) error("events bit", $sformatf("EVENTS %08h %s, expected %02h", data, when, expected));
  endtask

  task automatic case_events();
    logic [7:0] expected;

    // each source
    lane_goes_active(4, 5);
    expect_events(8'h01, "after lane 4 left ACTIVE");
    write_reg(EVENTS, 32'h01);
    expect_events(8'h00, "after W1C");

    next_cycle();
    port_event[7][2] = 1'b1;
    next_cycle();
    port_event[7][2] = 1'b0;
    cycles(5);
    expect_events(8'h04, "after a parity error on port 2");

    next_cycle();
    ev_no_route[1] = 1'b1;
    next_cycle();
    ev_no_route[1] = 1'b0;
    cycles(5);
    expect_events(8'h0C, "after a discard for no route");
    write_reg(EVENTS, 32'h08);
    expect_events(8'h04, "after W1C of bit 3");
    if (!broken("no_event")) begin
      next_cycle();
      ev_discard[0] = 1'b1;
      next_cycle();
      ev_discard[0] = 1'b0;
      cycles(5);
    end
    expect_events(8'h0C, "after a discard at output 0");

    next_cycle();
    port_connected = 3'b111;
    cycles(20);
    expect_events(8'h0C, "after the ports connected");
    port_connected = 3'b101;
    cycles(20);
    expect_events(8'h2C, "after port 1 disconnected");

    next_cycle();
    port_event[15][0] = 1'b1;
    next_cycle();
    port_event[15][0] = 1'b0;
    cycles(5);
    expect_events(8'hAC, "after a self-test error");

    // write 1 to clear, bit by bit
    write_reg(EVENTS, 32'h00);
    expect_events(8'hAC, "after a write of zero");
    write_reg(EVENTS, 32'h20);
    expect_events(8'h8C, "after W1C of bit 5");
    write_reg(EVENTS, 32'hFFFF_FF00);
    expect_events(8'h8C, "after a write of unnamed bits");
    write_reg(EVENTS, 32'hFFFF_FFFF);
    expect_events(8'h00, "after W1C of every bit");
    write_reg(EVENTS, 32'hFF);
    expect_events(8'h00, "after a write to clear bits");

    // status[4]
    next_cycle();
    port_event[7][0] = 1'b1;
    next_cycle();
    port_event[7][0] = 1'b0;
    cycles(10);
    if (status[4] !== 1'b0) error("attention", "status[4] high with EVENT_ENABLE zero");
    write_reg(EVENT_ENABLE, 32'h04);
    if (status[4] !== 1'b1) error("attention", "status[4] low with EVENTS bit 2 set and enabled");
    write_reg(EVENT_ENABLE, 32'hFB);
    if (status[4] !== 1'b0) error("attention", "status[4] high with only EVENTS bit 2 set and bit 2 masked");
    write_reg(EVENT_ENABLE, 32'hFF);
    if (status[4] !== 1'b1) error("attention", "status[4] low with every bit enabled");
    write_reg(EVENTS, 32'h04);
    if (status[4] !== 1'b0) error("attention", "status[4] high after EVENTS was cleared");
    lane_goes_active(0, 3);
    if (status[4] !== 1'b1) error("attention", "status[4] low after an enabled event");
    write_reg(EVENT_ENABLE, 32'h00);
    if (status[4] !== 1'b0) error("attention", "status[4] high after EVENT_ENABLE was cleared");
    expect_events(8'h01, "with EVENT_ENABLE cleared");
  endtask

  // anchored on the request edge for the reason given at the counter race
  task automatic case_events_race();
    logic [31:0] data;
    logic [7:0] status_byte;
    int base, shift;
    string line = "";

    calibrate_write();
    shift = broken("early_event") ? -1 : 0;
    for (int offset = -2; offset <= 2; offset++) begin
      write_reg(EVENTS, 32'hFF);
      next_cycle();
      port_event[7][0] = 1'b1;
      next_cycle();
      port_event[7][0] = 1'b0;
      cycles(5);
      base = accesses.size();
      fork
        spi_write(EVENTS, 32'h04, status_byte);
        begin
          longint target;
          @(frame_started);
          target = frame_start_edge + request_offset + offset + shift;
          wait_edge(target - 1);
          port_event[7][0] = 1'b1;
          ev_discard[1] = offset == 0;
          next_cycle();
          port_event[7][0] = 1'b0;
          ev_discard[1] = 1'b0;
        end
      join
      check_prediction(base, frame_start_edge + request_offset);
      read_reg(EVENTS, data);
      line = {line, $sformatf(" %0d:%02h", offset, data)};
      if (data[2] !== (offset < 0 ? 1'b0 : 1'b1))
        error("w1c race", $sformatf("parity event %0d cycles from the W1C write request, EVENTS %02h, bit 2 expected %0d",
                                    offset, data, offset < 0 ? 0 : 1));
      if (offset == 0 && data[3] !== 1'b1)
        error("w1c race", $sformatf("discard event in the cycle of a W1C of bit 2 was lost, EVENTS %02h", data));
    end
    note($sformatf("EVENTS after W1C of bit 2, by event offset from the request:%s", line));
    aligned = 0;
  endtask

  // routing table

  task automatic case_route_table();
    int destinations[$] = '{0, 1, 2, 85, 128, 170, 254, 255};
    logic [5:0] values[$] = '{6'h3F, 6'h21, 6'h00, 6'h2A, 6'h15, 6'h38, 6'h27, 6'h3F};
    int base;

    foreach (destinations[i]) begin
      base = route_writes.size();
      write_reg(route_reg(destinations[i]), 32'hFFFF_FFC0 | values[i]);
      if (route_writes.size() != base + 1)
        error("route write", $sformatf("ROUTE_%0d write gave %0d rt_write strobes", destinations[i], route_writes.size() - base));
      else if (route_writes[base].index != destinations[i] || route_writes[base].data[5:0] != values[i])
        error("route write", $sformatf("ROUTE_%0d write: rt_address %0d rt_wdata %02h", destinations[i],
                                       route_writes[base].index, route_writes[base].data[5:0]));
    end
    foreach (destinations[i])
      expect_reg(route_reg(destinations[i]), {26'b0, values[i]}, "route readback", $sformatf("ROUTE_%0d", destinations[i]));

    write_reg(route_reg(85), 32'h0000_0011);
    expect_reg(route_reg(85), 32'h0000_0011, "route readback", "ROUTE_85 after a second write");
    expect_reg(route_reg(86), 0, "route readback", "ROUTE_86 never written");
    expect_reg(route_reg(84), 0, "route readback", "ROUTE_84 never written");
    for (int d = 0; d < 256; d++)
      if (route_table[d] !== (d == 85 ? 6'h11 : 0) && !(d inside {0, 1, 2, 128, 170, 254, 255}))
        error("route write", $sformatf("routing table entry %0d holds %02h", d, route_table[d]));
  endtask

  // event trace

  task automatic case_trace();
    logic [31:0] data, time_before, time_after;
    logic [31:0] items[$];
    longint event_edges[3];

    read_reg(TRACE_DATA, data);
    if (data !== 0) error("trace empty", $sformatf("empty trace reads %08h", data));
    expect_reg(TRACE_LEVEL, 0, "trace empty", "TRACE_LEVEL after an empty read");

    // two events in one cycle, taken in the order of their codes
    read_reg(TIME, time_before);
    next_cycle();
    if (broken("trace_swap")) begin
      ev_burst[2] = 1'b1;
      next_cycle();
      ev_burst[2] = 1'b0;
    end
    ev_los[5] = 1'b1;
    ev_burst[2] = 1'b1;
    event_edges[0] = core_cycle + 1;
    next_cycle();
    ev_los[5] = 1'b0;
    ev_burst[2] = 1'b0;
    cycles(10);
    next_cycle();
    port_event[7][0] = 1'b1;
    port_event[6][2] = 1'b1;
    event_edges[1] = core_cycle + 1;
    next_cycle();
    port_event[7][0] = 1'b0;
    port_event[6][2] = 1'b0;
    cycles(10);
    next_cycle();
    ev_discard[0] = 1'b1;
    ev_no_route[2] = 1'b1;
    event_edges[2] = core_cycle + 1;
    next_cycle();
    ev_discard[0] = 1'b0;
    ev_no_route[2] = 1'b0;
    cycles(10);
    read_reg(TIME, time_after);
    expect_reg(TRACE_LEVEL, 6, "trace level", "TRACE_LEVEL after six events");

    read_trace(items);
    if (items.size() != 6) error("trace level", $sformatf("%0d entries read, expected 6", items.size()));
    expect_trace(items, 0, 8'h03, 5, "trace order");
    expect_trace(items, 1, 8'h04, 2, "trace order");
    expect_trace(items, 2, 8'h14, 8'h12, "trace order");
    expect_trace(items, 3, 8'h15, 8'h10, "trace order");
    expect_trace(items, 4, 8'h20, 8'h12, "trace order");
    expect_trace(items, 5, 8'h21, 8'h10, "trace order");
    foreach (items[i]) begin
      logic [15:0] stamp = items[i][15:0];
      longint expected = (event_edges[i / 2] - release_edge) / 75;
      if (stamp < time_before[15:0] || stamp > time_after[15:0])
        error("trace time", $sformatf("entry %0d time %0d outside the TIME reads %0d and %0d", i, stamp,
                                      time_before, time_after));
      if (int'(stamp) > expected + 1 || int'(stamp) + 1 < expected)
        error("trace time", $sformatf("entry %0d time %0d, event at %0d us after rst_core", i, stamp, expected));
    end
    if (items.size() >= 2 && items[0][15:0] != items[1][15:0])
      error("trace time", "two events of one cycle carry different times");
    expect_reg(TRACE_LEVEL, 0, "trace level", "TRACE_LEVEL after reading every entry");
    read_reg(TRACE_DATA, data);
    if (data !== 0) error("trace empty", $sformatf("empty trace reads %08h after use", data));

    // time order ahead of code order, and the oldest entry goes first
    pulse_los(11);
    cycles(3);
    next_cycle();
    port_event[13][1] = 1'b1;
    next_cycle();
    port_event[13][1] = 1'b0;
    cycles(3);
    pulse_los(0);
    cycles(5);
    read_reg(TRACE_DATA, data);
    if (data[31:16] != 16'h830B) error("trace order", $sformatf("first of three entries %08h, expected lane 11 loss of signal", data));
    expect_reg(TRACE_LEVEL, 2, "trace level", "TRACE_LEVEL after one of three was read");
    read_trace(items);
    expect_trace(items, 0, 8'h16, 8'h11, "trace order");
    expect_trace(items, 1, 8'h03, 0, "trace order");

    // more than two events in one cycle
    next_cycle();
    ev_los[7] = 1'b1;
    ev_burst[1] = 1'b1;
    port_event[11][0] = 1'b1;
    ev_no_route[0] = 1'b1;
    next_cycle();
    ev_los[7] = 1'b0;
    ev_burst[1] = 1'b0;
    port_event[11][0] = 1'b0;
    ev_no_route[0] = 1'b0;
    cycles(10);
    read_trace(items);
    if (items.size() != 4) error("trace many", $sformatf("four events in one cycle left %0d entries", items.size()));
    expect_trace(items, 0, 8'h03, 7, "trace many");
    expect_trace(items, 1, 8'h04, 1, "trace many");
    expect_trace(items, 2, 8'h13, 8'h10, "trace many");
    expect_trace(items, 3, 8'h20, 8'h10, "trace many");

    // TIME counts microseconds
    cycles(75 * 200);
    begin
      int base = accesses.size();
      read_reg(TIME, time_before);
      cycles(75 * 300 + 20);
      read_reg(TIME, time_after);
      if (accesses.size() == base + 2) begin
        longint first = (accesses[base].clock_edge - release_edge) / 75;
        longint second = (accesses[base + 1].clock_edge - release_edge) / 75;
        if (time_before > first + 1 || time_before + 1 < first || time_after > second + 1 || time_after + 1 < second)
          error("time", $sformatf("TIME read %0d and %0d, expected about %0d and %0d", time_before, time_after, first, second));
      end
    end
  endtask

  // an entry added around the cycle of a TRACE_DATA read
  task automatic case_trace_read_race();
    logic [31:0] data, first, second;
    logic [7:0] status_byte, turnaround;
    int base;
    longint read_offset;
    string line = "";

    aligned = 1;
    base = accesses.size();
    read_reg(TRACE_LEVEL, data);
    read_offset = accesses[base].clock_edge - frame_start_edge;
    for (int offset = -2; offset <= 2; offset++) begin
      if (broken("event_first")) begin
        next_cycle();
        ev_burst[2] = 1'b1;
        next_cycle();
        ev_burst[2] = 1'b0;
      end
      pulse_los(1);
      cycles(10);
      base = accesses.size();
      fork
        spi_read(TRACE_DATA, first, status_byte, turnaround);
        begin
          longint target;
          @(frame_started);
          target = frame_start_edge + read_offset + offset;
          wait_edge(target - 1);
          ev_burst[2] = 1'b1;
          next_cycle();
          ev_burst[2] = 1'b0;
        end
      join
      check_prediction(base, frame_start_edge + read_offset);
      read_reg(TRACE_LEVEL, data);
      read_reg(TRACE_DATA, second);
      line = {line, $sformatf(" %0d:%0d", offset, data)};
      if (first[31:16] !== 16'h8301 || data !== 1 || second[31:16] !== 16'h8402)
        error("trace read race", $sformatf("event %0d cycles from the read: read %08h, level %0d, then %08h",
                                           offset, first, data, second));
    end
    note($sformatf("TRACE_LEVEL after the read, by event offset:%s", line));
    aligned = 0;
  endtask

  // every event source of the code table on its own
  task automatic expect_one_entry(input int code, input int source, input string what);
    logic [31:0] items[$];
    cycles(10);
    read_trace(items);
    if (items.size() != 1) error("trace code", $sformatf("%s left %0d trace entries", what, items.size()));
    expect_trace(items, 0, code, source, "trace code");
  endtask

  task automatic case_trace_codes();
    logic [31:0] items[$];
    int lane = broken("code_lane") ? 4 : 3;

    next_cycle();
    lane_active[lane] = 1'b1;
    lane_state[9 +: 3] = 3'd6;
    expect_one_entry(8'h02, 3, "lane 3 reaching ACTIVE");
    lane_active[lane] = 1'b0;
    lane_state[9 +: 3] = 3'd1;
    expect_one_entry(8'h01, 3, "lane 3 leaving ACTIVE");
    pulse_los(10);
    expect_one_entry(8'h03, 10, "loss of signal on lane 10");
    next_cycle();
    ev_burst[8] = 1'b1;
    next_cycle();
    ev_burst[8] = 1'b0;
    expect_one_entry(8'h04, 8, "error burst on lane 8");

    lane_state[6*3 +: 3] = 3'd2;
    fail_attempt(6);
    expect_one_entry(8'h06, 6, "failed training on lane 6");
    lane_state[6*3 +: 3] = 3'd3;
    fail_attempt(6);
    cycles(10);
    read_trace(items);
    note($sformatf("a failed attempt in STARTED left %0d trace entries%s", items.size(),
                   items.size() > 0 ? $sformatf(", the first %08h", items[0]) : ""));
    lane_state = '0;

    next_cycle();
    port_up[1] = 1'b1;
    port_event[10][1] = 1'b1;
    next_cycle();
    port_event[10][1] = 1'b0;
    expect_one_entry(8'h10, 8'h11, "port 1 up");
    port_connected[2] = 1'b1;
    cycles(10);
    read_trace(items);
    if (items.size() != 0) error("trace code", $sformatf("port 2 connecting left %0d trace entries", items.size()));
    port_connected[2] = 1'b0;
    expect_one_entry(8'h11, 8'h12, "port 2 disconnected");
    port_up[1] = 1'b0;
    cycles(10);
    read_trace(items);
    note($sformatf("port 1 going down left %0d trace entries", items.size()));

    begin
      int strobes[5] = '{12, 11, 6, 7, 13};
      int codes[5] = '{8'h12, 8'h13, 8'h14, 8'h15, 8'h16};
      string names[5] = '{"receive map switch", "resynchronisation", "retry timeout", "parity error", "malformed header"};
      for (int i = 0; i < 5; i++) begin
        next_cycle();
        port_event[strobes[i]][i % 3] = 1'b1;
        next_cycle();
        port_event[strobes[i]][i % 3] = 1'b0;
        expect_one_entry(codes[i], 8'h10 + i % 3, $sformatf("%s on port %0d", names[i], i % 3));
      end
    end

    next_cycle();
    ev_no_route[1] = 1'b1;
    next_cycle();
    ev_no_route[1] = 1'b0;
    expect_one_entry(8'h20, 8'h11, "no route at input 1");
    next_cycle();
    ev_discard[2] = 1'b1;
    next_cycle();
    ev_discard[2] = 1'b0;
    expect_one_entry(8'h21, 8'h12, "discard at output 2");

    // a clock first present after the reset has not returned
    next_cycle();
    port_clock_present[0] = 1'b1;
    cycles(10);
    read_trace(items);
    if (items.size() != 0)
      error("trace code", $sformatf("port 0 receive clock first present left %0d trace entries", items.size()));
    port_clock_present[0] = 1'b0;
    expect_one_entry(8'h31, 8'h10, "port 0 receive clock lost");
    port_clock_present[0] = 1'b1;
    expect_one_entry(8'h32, 8'h10, "port 0 receive clock returned");

    // strobes that have no trace code
    next_cycle();
    for (int j = 0; j < 16; j++) if (!(j inside {6, 7, 10, 11, 12, 13})) port_event[j] = 3'b111;
    ev_symbol_errors = 12'hFFF;
    symbol_errors = {12{4'd1}};
    next_cycle();
    port_event = '0;
    ev_symbol_errors = '0;
    symbol_errors = '0;
    cycles(10);
    read_trace(items);
    if (items.size() != 0) error("trace code", $sformatf("strobes without a code left %0d trace entries, the first %08h",
                                                         items.size(), items[0]));
  endtask

  // the earliest access through the slave reaches the core many cycles after the release, so the
  // register file's own first cycle is reached by driving the bus wires of the testbench directly
  task automatic bus_access(input bit write, input logic [14:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int latency);
    force reg_write = write;
    force reg_address = address;
    force reg_wdata = wdata;
    force reg_request = 1'b1;
    next_cycle();
    force reg_request = 1'b0;
    latency = 0;
    while (!reg_done && latency < 20) begin
      next_cycle();
      latency++;
    end
    rdata = reg_rdata;
    release reg_write;
    release reg_address;
    release reg_wdata;
    release reg_request;
    if (latency >= 20) latency = -1;
  endtask

  task automatic case_regfile_first_cycle();
    logic [31:0] data;
    int latency;

    for (int round = 0; round < 2; round++) begin
      hold_core = 1'b1;
      cycles(10);
      hold_core = 1'b0;
      next_cycle();
      while (rst_core) next_cycle();
      if (broken("in_reset")) hold_core = 1'b1;
      if (round == 0) bus_access(1'b0, ID, 0, data, latency);
      else bus_access(1'b1, SCRATCH, 32'h5EED_0001, data, latency);
      hold_core = 1'b0;
      if (accesses.size() == 0 || accesses[accesses.size() - 1].clock_edge != release_edge + 1)
        error("calibration", "the forced request was not in the first cycle after the release");
      if (latency < 0) error("regfile first cycle", $sformatf("no reg_done for a %s in the first cycle after rst_core",
                                                              round == 0 ? "read" : "write"));
      else if (round == 0 && data !== 32'h534B5231)
        error("regfile first cycle", $sformatf("ID read in the first cycle after rst_core returns %08h", data));
      cycles(10);
    end
    bus_access(1'b0, SCRATCH, 0, data, latency);
    if (latency < 0 || data !== 32'h5EED_0001)
      error("regfile first cycle", $sformatf("SCRATCH reads %08h after a write in the first cycle after rst_core", data));
    expect_reg(SCRATCH, 32'h5EED_0001, "regfile first cycle", "SCRATCH through the slave afterwards");
  endtask

  task automatic case_trace_overflow();
    logic [31:0] data;
    logic [31:0] items[$];
    int fill;

    fill = broken("overflow_short") ? 1023 : 1024;
    for (int k = 0; k < fill; k++) begin
      next_cycle();
      ev_los[k % 12] = 1'b1;
      next_cycle();
      ev_los = '0;
    end
    cycles(20);
    expect_reg(TRACE_LEVEL, fill, "trace level", "TRACE_LEVEL after 1,024 events");
    expect_events(8'h00, "with the trace full");

    next_cycle();
    ev_burst[7] = 1'b1;
    next_cycle();
    ev_burst[7] = 1'b0;
    cycles(20);
    read_reg(EVENTS, data);
    if (data[4] !== 1'b1) error("overflow", $sformatf("EVENTS %02h after an event into a full trace", data));
    expect_reg(TRACE_LEVEL, 1024, "trace level", "TRACE_LEVEL after an event into a full trace");

    read_trace(items, 1100);
    if (items.size() != 1024) error("overflow", $sformatf("%0d entries read from a full trace", items.size()));
    foreach (items[i]) begin
      if (items[i][31:16] != {1'b1, 7'h03, 8'(i % 12)}) begin
        error("overflow", $sformatf("entry %0d is %08h, expected loss of signal on lane %0d", i, items[i], i % 12));
        break;
      end
      if (i > 0 && items[i][15:0] < items[i - 1][15:0]) begin
        error("trace time", $sformatf("entry %0d time %0d previous entry %0d", i, items[i][15:0], i - 1));
        break;
      end
    end
    expect_reg(TRACE_LEVEL, 0, "trace level", "TRACE_LEVEL after the trace was read out");
    read_reg(EVENTS, data);
    if (data[4] !== 1'b1) error("overflow", "EVENTS bit 4 cleared by reading the trace");
    write_reg(EVENTS, 32'h10);
    expect_events(8'h00, "after W1C of bit 4");
  endtask

  // lane and port registers

  task automatic case_lane_registers();
    logic [31:0] data;
    int lane, base_resets, base_lane_resets, base_trains, base_sets;

    lane = broken("wrong_lane") ? 6 : 5;
    base_resets = host_resets.size();
    base_lane_resets = lane_resets.size();
    write_reg(lane_reg(lane, LANE_CONTROL), 32'h1);
    if (host_resets.size() != base_resets + 1 || host_resets[base_resets].index != 5)
      error("lane control", "LANE_CONTROL5 bit 0 did not give one lane_reset strobe on lane 5");
    if (lane_resets.size() != base_lane_resets + 1 || lane_resets[base_lane_resets].index != 5)
      error("lane control", "the supervisor did not pass the lane reset of lane 5 on");
    base_trains = train_requests.size();
    write_reg(lane_reg(lane, LANE_CONTROL), 32'h2);
    if (train_requests.size() != base_trains + 1 || train_requests[base_trains].index != 5)
      error("lane control", "LANE_CONTROL5 bit 1 did not give one train_request strobe on lane 5");
    if (host_resets.size() != base_resets + 1) error("lane control", "LANE_CONTROL5 bit 1 gave a lane reset");
    write_reg(lane_reg(lane, LANE_CONTROL), 32'hFFFF_FFFC);
    if (host_resets.size() != base_resets + 1 || train_requests.size() != base_trains + 1)
      error("lane control", "LANE_CONTROL bits that are not named gave a strobe");
    expect_reg(lane_reg(5, LANE_CONTROL), 0, "lane control", "LANE_CONTROL5");

    base_sets = host_sets.size();
    write_reg(lane_reg(9, LANE_SETTINGS), 32'hFFFF_FD5B);
    if (host_sets.size() != base_sets + 1 || host_sets[base_sets].lane != 9 || host_sets[base_sets].tap != 7'h5B ||
        host_sets[base_sets].polarity != 1'b1)
      error("lane settings", "LANE_SETTINGS9 write did not give one set strobe with tap 5B and polarity 1");
    if (live_tap[63 +: 7] !== 7'h5B || live_polarity[9] !== 1'b1 || live_valid[9] !== 1'b1)
      error("lane settings", "LANE_SETTINGS9 write did not reach the live settings through the supervisor");
    expect_reg(lane_reg(9, LANE_SETTINGS), 32'h35B, "lane settings", "LANE_SETTINGS9");
    write_reg(lane_reg(9, LANE_SETTINGS), 32'h0000_0012);
    expect_reg(lane_reg(9, LANE_SETTINGS), 32'h212, "lane settings", "LANE_SETTINGS9 after a write without bit 9");

    lane_state[3*10 +: 3] = 3'd5;
    lane_active[10] = 1'b0;
    cycles(5);
    expect_reg(lane_reg(10, LANE_STATUS), 32'h5, "lane status", "LANE_STATUS10");
    lane_state[3*10 +: 3] = 3'd6;
    lane_active[10] = 1'b1;
    cycles(5);
    expect_reg(lane_reg(10, LANE_STATUS), 32'hE, "lane status", "LANE_STATUS10 active");
    lane_active[10] = 1'b0;
    lane_state[3*10 +: 3] = 3'd1;
    fail_attempt(10);
    fail_attempt(10);
    expect_reg(lane_reg(10, LANE_STATUS), 32'h21, "lane status", "LANE_STATUS10 after two failed attempts");
    for (int n = 0; n < 12; n++)
      if (n != 10) expect_reg(lane_reg(n, LANE_STATUS), 0, "lane status", $sformatf("LANE_STATUS%0d", n));
  endtask

  task automatic case_port_registers();
    logic [31:0] expected;
    logic [2:0] up = 3'b101;

    for (int p = 0; p < 3; p++) begin
      write_reg(port_reg(p, VC_PRIORITY), 32'hFFFF_0000 | (32'h1B1B + p));
      write_reg(port_reg(p, VC_RESERVED_LOW), 32'h1122_3344 + p);
      write_reg(port_reg(p, VC_RESERVED_HIGH), 32'h5566_7788 + p);
      write_reg(port_reg(p, SELFTEST_CONTROL), 32'hFFFF_FFFF);
    end
    for (int p = 0; p < 3; p++) begin
      expect_reg(port_reg(p, VC_PRIORITY), 32'h1B1B + p, "port rw", $sformatf("VC_PRIORITY%0d", p));
      expect_reg(port_reg(p, VC_RESERVED_LOW), 32'h1122_3344 + p, "port rw", $sformatf("VC_RESERVED_LOW%0d", p));
      expect_reg(port_reg(p, VC_RESERVED_HIGH), 32'h5566_7788 + p, "port rw", $sformatf("VC_RESERVED_HIGH%0d", p));
      expect_reg(port_reg(p, SELFTEST_CONTROL), 32'h0FF7_FFFF, "port rw", $sformatf("SELFTEST_CONTROL%0d", p));
      if (vc_priority[16*p +: 16] !== 16'h1B1B + p) error("port rw", $sformatf("vc_priority port %0d %04h", p, vc_priority[16*p +: 16]));
      if (vc_reserved[64*p +: 64] !== {32'h5566_7788 + p, 32'h1122_3344 + p})
        error("port rw", $sformatf("vc_reserved port %0d %016h", p, vc_reserved[64*p +: 64]));
      if ((selftest_control[32*p +: 32] & 32'h0FF7_FFFF) !== 32'h0FF7_FFFF)
        error("port rw", $sformatf("selftest_control port %0d %08h", p, selftest_control[32*p +: 32]));
    end
    write_reg(port_reg(1, SELFTEST_CONTROL), 32'h0123_4567);
    expect_reg(port_reg(1, SELFTEST_CONTROL), 32'h0123_4567 & 32'h0FF7_FFFF, "port rw", "SELFTEST_CONTROL1");

    port_up = up;
    port_connected = 3'b110;
    port_clock_present = 3'b011;
    tx_map = 12'hA5C;
    rx_map = 12'h3E7;
    tx_epoch = 12'h19F;
    rx_epoch = 12'hC24;
    lane_active = 12'b1011_0110_1101;
    if (broken("port_swap")) port_up = 3'b011;
    cycles(10);
    expected = 32'd1 | (32'(up) << 1) | (32'b011 << 4) | (32'b110 << 7);
    expect_reg(STATUS, expected, "port status", "STATUS");
    if (status[3:1] !== up || status[0] !== 1'b1) error("port status", $sformatf("status pins %05b", status));
    for (int p = 0; p < 3; p++) begin
      expected = {8'b0, lane_active[4*p +: 4], rx_epoch[4*p +: 4], tx_epoch[4*p +: 4], rx_map[4*p +: 4],
                  tx_map[4*p +: 4], 1'b0, port_clock_present[p], port_connected[p], up[p]};
      expect_reg(port_reg(p, PORT_STATUS), expected, "port status", $sformatf("PORT_STATUS%0d", p));
    end
    lane_active = '0;
  endtask

  // supervisor

  function automatic logic [9:0] settings(input logic [6:0] tap, input logic polarity);
    return {1'b1, polarity, 1'b0, tap};
  endfunction

  task automatic expect_live(input int lane, input logic [9:0] expected, input string tag, input string when);
    if ({live_valid[lane], live_polarity[lane], 1'b0, live_tap[7*lane +: 7]} !== expected)
      error(tag, $sformatf("lane %0d live settings %03h %s, expected %03h", lane,
                           {live_valid[lane], live_polarity[lane], 1'b0, live_tap[7*lane +: 7]}, when, expected));
    expect_reg(lane_reg(lane, LANE_SETTINGS), {22'b0, expected}, tag, $sformatf("LANE_SETTINGS%0d %s", lane, when));
  endtask

  task automatic case_reload();
    logic [31:0] data;
    logic [31:0] items[$];
    int reload_base, set_base, reset_base;
    bit found;

    write_reg(protected_reg(4), settings(7'h33, 1'b1));
    write_reg(protected_reg(5), settings(7'h44, 1'b0));
    expect_reg(protected_reg(4), settings(7'h33, 1'b1), "protected", "PROTECTED_4");
    write_reg(lane_reg(4, LANE_SETTINGS), settings(7'h15, 1'b0));
    write_reg(lane_reg(5, LANE_SETTINGS), settings(7'h16, 1'b0));
    expect_live(4, settings(7'h15, 1'b0), "lane settings", "after a host write");
    write_reg(EVENTS, 32'hFF);
    read_trace(items);
    reload_base = reloads.size();
    set_base = lane_sets.size();
    reset_base = lane_resets.size();

    // two failures, then an attempt that reaches ACTIVE
    fail_attempt(4);
    fail_attempt(4);
    cycles(200);
    if (reloads.size() != reload_base || lane_sets.size() != set_base || lane_resets.size() != reset_base)
      error("reload", "a reload after two failed attempts");
    expect_reg(lane_reg(4, LANE_STATUS), 32'h20, "reload", "LANE_STATUS4 after two failed attempts");
    lane_goes_active(4, 10);
    expect_reg(lane_reg(4, LANE_STATUS), 32'h01, "reload", "LANE_STATUS4 after ACTIVE");

    // failures of another lane do not count
    fail_attempt(4);
    fail_attempt(5);
    fail_attempt(4);
    fail_attempt(5);
    cycles(200);
    if (reloads.size() != reload_base || lane_sets.size() != set_base || lane_resets.size() != reset_base)
      error("reload", "a reload after two failed attempts following ACTIVE");

    corrupt_copy(2, 4, 10'h3FF);
    if (!broken("two_failures")) fail_attempt(4);
    cycles(200);
    if (reloads.size() != reload_base + 1 || reloads[reload_base].index != 4)
      error("reload", $sformatf("%0d reloads after three failed attempts in a row on lane 4", reloads.size() - reload_base));
    if (lane_sets.size() != set_base + 1 || lane_sets[set_base].lane != 4 || lane_sets[set_base].tap != 7'h33 ||
        lane_sets[set_base].polarity != 1'b1)
      error("reload", "the reload did not load the voted copy of lane 4 into the live settings");
    if (lane_resets.size() != reset_base + 1 || lane_resets[reset_base].index != 4)
      error("reload", "the reload did not restart lane init on lane 4");
    expect_live(4, settings(7'h33, 1'b1), "reload", "after the reload");
    expect_live(5, settings(7'h16, 1'b0), "reload", "of the other lane");
    expect_reg(lane_reg(4, RELOAD_COUNT), 1, "reload", "RELOAD_COUNT4");
    expect_reg(lane_reg(5, RELOAD_COUNT), 0, "reload", "RELOAD_COUNT5");
    expect_reg(lane_reg(4, LANE_STATUS), 32'h01, "reload", "LANE_STATUS4 after the reload");
    expect_reg(lane_reg(5, LANE_STATUS), 32'h20, "reload", "LANE_STATUS5");
    read_reg(EVENTS, data);
    if (data[1] !== 1'b1) error("reload", $sformatf("EVENTS %02h after a reload", data));
    read_trace(items);
    found = 0;
    foreach (items[i]) if (items[i][31:16] == 16'h8504) found = 1;
    if (!found) error("reload", "no trace entry 05 for lane 4");

    // the count starts again, and three more failures without ACTIVE leave the lane failed
    fail_attempt(4);
    fail_attempt(4);
    cycles(100);
    if (reloads.size() != reload_base + 1) error("reload", "a reload after two further failed attempts");
    fail_attempt(4);
    cycles(100);
    if (reloads.size() != reload_base + 1) error("reload", "a second reload after three further failed attempts");
    expect_reg(lane_reg(4, RELOAD_COUNT), 1, "reload", "RELOAD_COUNT4 of a lane left failed");
    expect_reg(lane_reg(4, LANE_STATUS), 32'h31, "reload", "LANE_STATUS4 of a lane left failed");
    read_trace(items);
    fail_attempt(4);
    fail_attempt(4);
    fail_attempt(4);
    cycles(100);
    if (reloads.size() != reload_base + 1) error("reload", "a reload of a lane left failed");
    read_trace(items);
    foreach (items[i]) if (items[i][31:16] == 16'h8604) error("reload", "a failed attempt of a lane left failed traced");

    // a host write of its settings releases it
    write_reg(lane_reg(4, LANE_SETTINGS), settings(7'h15, 1'b0));
    expect_reg(lane_reg(4, LANE_STATUS), 32'h01, "reload", "LANE_STATUS4 after the host released it");
    fail_attempt(4);
    fail_attempt(4);
    fail_attempt(4);
    cycles(100);
    if (reloads.size() != reload_base + 2) error("reload", "no reload after the host released the lane");
    expect_reg(lane_reg(4, RELOAD_COUNT), 2, "reload", "RELOAD_COUNT4 after two reloads");
  endtask

  task automatic case_reload_race();
    logic [31:0] data;
    logic [7:0] status_byte;
    int base, reload_base, set_base;
    longint host_offset, reload_latency, failure_edge;
    string line = "";
    localparam int LANE = 8;

    aligned = 1;
    write_reg(protected_reg(LANE), settings(7'h61, 1'b1));

    // host write edge within an aligned frame
    base = host_sets.size();
    write_reg(lane_reg(LANE, LANE_SETTINGS), settings(7'h02, 1'b0));
    host_offset = host_sets[base].clock_edge - frame_start_edge;

    // reload edge after the third failure
    reload_base = reloads.size();
    fail_attempt(LANE);
    fail_attempt(LANE);
    next_cycle();
    attempt_failed[LANE] = 1'b1;
    failure_edge = core_cycle + 1;
    next_cycle();
    attempt_failed[LANE] = 1'b0;
    cycles(100);
    if (reloads.size() != reload_base + 1) begin
      error("reload", "no reload after three failed attempts");
      return;
    end
    reload_latency = reloads[reload_base].clock_edge - failure_edge;
    note($sformatf("host set strobe at edge %0d of a frame, reload %0d edges after the third failure",
                   host_offset, reload_latency));

    for (int offset = -reload_latency - 3; offset <= 3; offset++) begin
      longint reload_edge, host_edge;
      logic [9:0] live;
      string outcome;
      write_reg(lane_reg(LANE, LANE_SETTINGS), settings(7'h03, 1'b0));
      reload_base = reloads.size();
      set_base = lane_sets.size();
      base = host_sets.size();
      fork
        spi_write(lane_reg(LANE, LANE_SETTINGS), settings(broken("host_value") ? 7'h7D : 7'h7E, 1'b0), status_byte);
        begin
          longint third;
          @(frame_started);
          third = frame_start_edge + host_offset - offset - reload_latency;
          wait_edge(third - 41);
          attempt_failed[LANE] = 1'b1;
          next_cycle();
          attempt_failed[LANE] = 1'b0;
          wait_edge(third - 21);
          attempt_failed[LANE] = 1'b1;
          next_cycle();
          attempt_failed[LANE] = 1'b0;
          wait_edge(third - 1);
          attempt_failed[LANE] = 1'b1;
          next_cycle();
          attempt_failed[LANE] = 1'b0;
        end
      join
      cycles(100);
      if (reloads.size() != reload_base + 1 || host_sets.size() != base + 1) begin
        error("reload race", $sformatf("offset %0d: %0d reloads and %0d host writes", offset,
                                       reloads.size() - reload_base, host_sets.size() - base));
        continue;
      end
      reload_edge = reloads[reload_base].clock_edge;
      host_edge = host_sets[base].clock_edge;
      if (host_edge - reload_edge != offset)
        error("calibration", $sformatf("host write %0d edges from the reload, intended %0d", host_edge - reload_edge, offset));
      live = {live_valid[LANE], live_polarity[LANE], 1'b0, live_tap[7*LANE +: 7]};
      outcome = live == settings(7'h7E, 1'b0) ? "host" : live == settings(7'h61, 1'b1) ? "reload" : "other";
      line = {line, $sformatf(" %0d:%s", host_edge - reload_edge, outcome)};
      if (host_edge >= reload_edge && outcome != "host")
        error("reload race", $sformatf("host write %0d cycles after the reload strobe, live settings %03h (%s)",
                                       host_edge - reload_edge, live, outcome));
      if (host_edge < reload_edge - reload_latency && outcome != "reload")
        error("reload race", $sformatf("host write %0d cycles previous the third failure, live settings %03h (%s)",
                                       reload_edge - reload_latency - host_edge, live, outcome));
      if (outcome == "other") error("reload race", $sformatf("live settings %03h are neither value", live));
    end
    note($sformatf("live settings by host write offset from the reload strobe:%s", line));
    expect_live(LANE, settings(7'h7E, 1'b0), "reload race", "after the last trial");
    aligned = 0;
  endtask

  task automatic scrub_upset(input int which, input int lane, input logic [9:0] flip, input logic [9:0] value,
                             output longint fixed_edge);
    longint corrupt_edge;
    corrupt_copy(which, lane, flip);
    if (broken("two_copies")) corrupt_copy((which + 1) % 3, lane, flip);
    corrupt_edge = core_cycle;
    if (copies_agree(lane)) error("scrub", "the upset did not take");
    while (!copies_agree(lane) && core_cycle - corrupt_edge <= 1100) next_cycle();
    fixed_edge = core_cycle;
    if (fixed_edge - corrupt_edge > 1024)
      error("scrub", $sformatf("copy %0d of lane %0d not corrected within 1,024 cycles", which, lane));
    else note($sformatf("copy %0d of lane %0d corrected %0d cycles after the upset", which, lane, fixed_edge - corrupt_edge));
    if (copy_entry(0, lane) !== value)
      error("scrub value", $sformatf("lane %0d copies hold %03h after the scrub, expected %03h", lane, copy_entry(0, lane), value));
  endtask

  task automatic case_scrub();
    logic [31:0] data;
    logic [31:0] items[$];
    int lanes[3] = '{0, 6, 11};
    logic [9:0] values[3];
    longint fixed_edge;
    int scrub_base;

    values[0] = settings(7'h11, 1'b0);
    values[1] = settings(7'h66, 1'b1);
    values[2] = settings(7'h7F, 1'b1);
    foreach (lanes[i]) write_reg(protected_reg(lanes[i]), values[i]);
    write_reg(EVENTS, 32'hFF);
    read_trace(items);
    scrub_base = scrubs.size();

    // the second upset of a lane comes just after the scrub passed it
    foreach (lanes[i]) begin
      scrub_upset(i, lanes[i], 10'h001 << (3 * i), values[i], fixed_edge);
      wait_edge(fixed_edge + 1);
      scrub_upset((i + 1) % 3, lanes[i], 10'h200 >> i, values[i], fixed_edge);
    end
    cycles(20);
    foreach (lanes[i])
      expect_reg(protected_reg(lanes[i]), values[i], "scrub value", $sformatf("PROTECTED_%0d", lanes[i]));

    if (scrubs.size() != scrub_base + 6)
      error("scrub count", $sformatf("%0d scrub_corrected strobes for six upsets", scrubs.size() - scrub_base));
    expect_reg(SCRUB_COUNT, 6, "scrub count", "SCRUB_COUNT");
    read_reg(EVENTS, data);
    if (data[6] !== 1'b1) error("scrub count", $sformatf("EVENTS %02h after scrub corrections", data));
    read_trace(items);
    if (items.size() != 6) error("scrub trace", $sformatf("%0d trace entries for six corrections", items.size()));
    foreach (lanes[i]) begin
      expect_trace(items, 2 * i, 8'h30, lanes[i], "scrub trace");
      expect_trace(items, 2 * i + 1, 8'h30, lanes[i], "scrub trace");
    end

    // an upset read through the vote, before the scrub reaches it
    corrupt_copy(1, 6, 10'h2AA);
    expect_reg(protected_reg(6), values[1], "scrub value", "PROTECTED_6 with one copy upset");
    write_reg(SCRUB_COUNT, 32'h1234);
    expect_reg(SCRUB_COUNT, 0, "scrub count", "SCRUB_COUNT after a write");
  endtask

  // a host write of PROTECTED_n that meets the scrub writing the same entry. An aligned frame starts at a
  // clk_osc edge, so its request lands on every third clk_core edge only. The scrub period of 1,024 cycles
  // is one more than a multiple of three, so stepping four periods a time moves the scrub through all phases
  task automatic case_scrub_host_race();
    logic [7:0] status_byte;
    longint fixed_edge, scrub_edge, write_offset, start, offset;
    int base, hits;
    string line = "";
    localparam int LANE = 2;

    aligned = 1;
    base = protected_writes.size();
    write_reg(protected_reg(LANE), settings(7'h0A, 1'b0));
    write_offset = protected_writes[base].clock_edge - frame_start_edge;
    scrub_upset(0, LANE, 10'h004, settings(7'h0A, 1'b0), fixed_edge);
    scrub_edge = fixed_edge;
    hits = 0;

    for (int attempt = 0; attempt < 9; attempt++) begin
      logic [9:0] host = settings(7'h40 + attempt, 1'b0);
      scrub_edge += 4 * 1024;
      start = scrub_edge - write_offset - 2 + 3 * (attempt / 3 - 1);
      wait_edge(start - 1300);
      write_reg(protected_reg(LANE), settings(7'h0A + attempt, 1'b0));
      corrupt_copy(attempt % 3, LANE, 10'h001);
      wait_edge(start);
      base = protected_writes.size();
      spi_write(protected_reg(LANE), broken("scrub_host_value") ? host ^ 10'h001 : host, status_byte);
      cycles(20);
      if (protected_writes.size() != base + 1) begin
        error("calibration", "no protected_write strobe");
        continue;
      end
      offset = protected_writes[base].clock_edge - scrub_edge;
      line = {line, $sformatf(" %0d:%03h", offset, copy_entry(0, LANE))};
      if (offset == 0) hits++;
      if (!copies_agree(LANE) || copy_entry(0, LANE) !== host)
        error("scrub race", $sformatf("host write %0d cycles from the scrub of the entry: copies %03h %03h %03h, expected %03h",
                                      offset, copy_entry(0, LANE), copy_entry(1, LANE), copy_entry(2, LANE), host));
    end
    note($sformatf("copies after a host write, by its offset from the scrub of the entry:%s", line));
    if (hits == 0) error("calibration", "no host write met the scrub in the same cycle");
    aligned = 0;
  endtask

  task automatic expect_protected(input int lane, input logic [9:0] expected, input string tag, input string when);
    for (int which = 0; which < 3; which++)
      if (copy_entry(which, lane) !== expected)
        error(tag, $sformatf("copy %0d of lane %0d holds %03h %s, expected %03h", which, lane,
                             copy_entry(which, lane), when, expected));
    expect_reg(protected_reg(lane), {22'b0, expected}, tag, $sformatf("PROTECTED_%0d %s", lane, when));
  endtask

  task automatic case_training();
    int writes;

    write_reg(protected_reg(3), settings(7'h11, 1'b0));
    writes = protected_writes.size();
    if (broken("locked")) write_reg(SETTINGS_LOCK, 32'h004);
    train_lane(2, 7'h2A, 1'b1);
    expect_protected(2, settings(7'h2A, 1'b1), "training", "after training");
    expect_live(2, settings(7'h2A, 1'b1), "training", "after training");

    write_reg(SETTINGS_LOCK, 32'h008);
    train_lane(3, 7'h4C, 1'b1);
    expect_protected(3, settings(7'h11, 1'b0), "training lock", "after training with the lock set");
    expect_live(3, settings(7'h4C, 1'b1), "training lock", "after training with the lock set");
    train_lane(2, 7'h05, 1'b0);
    expect_protected(2, settings(7'h05, 1'b0), "training lock", "after training with another lane locked");

    write_reg(SETTINGS_LOCK, 32'hFF7);
    train_lane(3, 7'h4D, 1'b0);
    expect_protected(3, settings(7'h4D, 1'b0), "training lock", "after training with the lock cleared");
    train_lane(0, 7'h01, 1'b1);
    expect_protected(0, 10'h000, "training lock", "after training with the lock set");
    if (protected_writes.size() != writes)
      error("training", "training gave a protected_write strobe on the register file port");
  endtask

  task automatic case_training_race();
    int base, shift;
    longint write_offset;
    string line = "";
    localparam int LANE = 7;

    aligned = 1;
    base = protected_writes.size();
    write_reg(protected_reg(LANE), settings(7'h01, 1'b0));
    write_offset = protected_writes[base].clock_edge - frame_start_edge;
    note($sformatf("protected_write at edge %0d of a frame", write_offset));

    shift = broken("train_late") ? 3 : 0;
    for (int offset = -2; offset <= 2; offset++) begin
      logic [7:0] status_byte;
      logic [9:0] copy;
      base = protected_writes.size();
      fork
        spi_write(protected_reg(LANE), settings(7'h55, 1'b0), status_byte);
        begin
          longint target;
          @(frame_started);
          target = frame_start_edge + write_offset + offset + shift;
          wait_edge(target - 2);
          train_go[LANE] = 1'b1;
          train_tap[7*LANE +: 7] = 7'h2B;
          train_polarity[LANE] = 1'b1;
          next_cycle();
          train_go[LANE] = 1'b0;
        end
      join
      cycles(20);
      if (protected_writes.size() != base + 1 || protected_writes[base].clock_edge != frame_start_edge + write_offset)
        error("calibration", "protected_write not at the predicted clock_edge");
      copy = copy_entry(0, LANE);
      line = {line, $sformatf(" %0d:%03h", offset, copy)};
      if (!copies_agree(LANE)) error("training race", $sformatf("offset %0d: the three copies differ", offset));
      if (offset <= 0 && copy !== settings(7'h55, 1'b0))
        error("training race", $sformatf("trained %0d cycles from the host write, copy %03h, expected the host value %03h",
                                         offset, copy, settings(7'h55, 1'b0)));
    end
    note($sformatf("protected copy by training offset from protected_write:%s", line));
    aligned = 0;
  endtask
