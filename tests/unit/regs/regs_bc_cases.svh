  // broadcast registers

  localparam logic [14:0] BC_STALL_TIME = 15'h017, BC_SEND = 15'h018, BC_SEND_LOW = 15'h019,
                          BC_SEND_HIGH = 15'h01A;
  localparam int BC_CONTROL = 5, BC_LAST_CHANNEL = 6, BC_LAST_LOW = 7, BC_LAST_HIGH = 8,
                 BC_RECEIVED = 32, BC_SENT = 33, BC_DROPPED = 34;

  task automatic bc_pulse(ref logic [2:0] strobe, input int port);
    next_cycle();
    strobe[port] = 1'b1;
    next_cycle();
    strobe[port] = 1'b0;
  endtask

  // a message received on a port, as its link layer shows it at the commit
  task automatic bc_commit(input int port, input logic [7:0] channel, input logic [63:0] data);
    next_cycle();
    bc_last_channel[8*port +: 8] = channel;
    bc_last_data[64*port +: 64] = data;
    ev_bc_received[port] = 1'b1;
    next_cycle();
    ev_bc_received[port] = 1'b0;
  endtask

  task automatic check_bc_reset(input string when);
    expect_reg(BC_STALL_TIME, 32'd7500, "bc reset value", {"BC_STALL_TIME ", when});
    expect_reg(BC_SEND, 0, "bc reset value", {"BC_SEND ", when});
    expect_reg(BC_SEND_LOW, 0, "bc reset value", {"BC_SEND_LOW ", when});
    expect_reg(BC_SEND_HIGH, 0, "bc reset value", {"BC_SEND_HIGH ", when});
    for (int p = 0; p < 3; p++) begin
      for (int offset = BC_CONTROL; offset <= BC_LAST_HIGH; offset++)
        expect_reg(port_reg(p, offset), 0, "bc reset value", $sformatf("port %0d register %02h %s", p, offset, when));
      for (int offset = BC_RECEIVED; offset <= BC_DROPPED; offset++)
        expect_reg(port_reg(p, offset), 0, "bc reset value", $sformatf("port %0d counter %02h %s", p, offset, when));
    end
    if (bc_enable !== 3'b000) error("bc reset value", $sformatf("bc_enable %03b %s", bc_enable, when));
    if (bc_stall_time !== 16'd7500) error("bc reset value", $sformatf("bc_stall_time %0d %s", bc_stall_time, when));
    if (host_bc_valid !== 1'b0) error("bc reset value", $sformatf("host message waiting %s", when));
  endtask

  task automatic case_bc_reset_values();
    logic [31:0] data;

    check_bc_reset("after power-up");

    // every register away from its reset value
    bc_take_hold = 1'b1;
    write_reg(BC_STALL_TIME, 32'h0000_1234);
    write_reg(BC_SEND_LOW, 32'hA1B2_C3D4);
    write_reg(BC_SEND_HIGH, 32'h0102_0304);
    write_reg(BC_SEND, 32'h0000_0042);
    write_reg(BC_SEND, 32'h0000_0043);
    for (int p = 0; p < 3; p++) begin
      write_reg(port_reg(p, BC_CONTROL), 32'h1);
      bc_commit(p, 8'h60 + 8'(p), {32'h5500_0000 + 32'(p), 32'hAA00_0000 + 32'(p)});
      bc_pulse(ev_bc_sent, p);
      bc_pulse(ev_bc_drop, p);
      read_reg(port_reg(p, BC_LAST_CHANNEL), data);
    end
    cycles(20);
    read_reg(BC_SEND, data);
    if (data !== 32'hC000_0042 || bc_enable !== 3'b111 || bc_stall_time !== 16'h1234)
      error("bc setup", $sformatf("BC_SEND %08h, bc_enable %03b, bc_stall_time %04h before the reset", data, bc_enable,
                                  bc_stall_time));
    for (int p = 0; p < 3; p++) begin
      read_reg(port_reg(p, BC_LAST_LOW), data);
      if (data !== 32'hAA00_0000 + 32'(p)) error("bc setup", $sformatf("BC_LAST_LOW%0d %08h before the reset", p, data));
      read_reg(port_reg(p, BC_DROPPED), data);
      if (data !== 1) error("bc setup", $sformatf("BC_DROPPED%0d %0d before the reset", p, data));
    end

    // the link layers leave reset with nothing received
    bc_last_channel = '0;
    bc_last_data = '0;
    if (!broken("bc_no_reset")) hold_core_reset(1000);
    bc_take_hold = 1'b0;
    check_bc_reset("after rst_core");
    cycles(20);
    if (bc_taken.size() != 0) error("bc reset value", $sformatf("%0d host messages taken after the reset", bc_taken.size()));
  endtask

  task automatic case_bc_access();
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h1234_5678};
    logic [31:0] data;
    int port;

    // BC_STALL_TIME and the message data
    foreach (patterns[i]) begin
      write_reg(BC_STALL_TIME, patterns[i]);
      read_reg(BC_STALL_TIME, data);
      if (data !== (patterns[i] & 32'hFFFF) || bc_stall_time !== patterns[i][15:0])
        error("bc rw", $sformatf("BC_STALL_TIME written %08h reads %08h, output %04h", patterns[i], data, bc_stall_time));
      write_reg(BC_SEND_LOW, patterns[i]);
      write_reg(BC_SEND_HIGH, ~patterns[i]);
      expect_reg(BC_SEND_LOW, patterns[i], "bc rw", "BC_SEND_LOW");
      expect_reg(BC_SEND_HIGH, ~patterns[i], "bc rw", "BC_SEND_HIGH");
    end
    if (bc_taken.size() != 0 || host_bc_valid !== 1'b0)
      error("bc send", "a write of BC_SEND_LOW or BC_SEND_HIGH handed the crossbar a message");
    write_reg(BC_STALL_TIME, 32'd7500);

    // BC_CONTROL of each port alone
    for (int p = 0; p < 3; p++) begin
      port = broken("bc_control_port") ? (p + 1) % 3 : p;
      write_reg(port_reg(port, BC_CONTROL), 32'hFFFF_FFFF);
      expect_reg(port_reg(p, BC_CONTROL), 1, "bc rw", $sformatf("BC_CONTROL%0d after a write of FFFFFFFF", p));
      if (bc_enable !== 3'(1 << p)) error("bc rw", $sformatf("bc_enable %03b with only port %0d enabled", bc_enable, p));
      write_reg(port_reg(port, BC_CONTROL), 32'hFFFF_FFFE);
      expect_reg(port_reg(p, BC_CONTROL), 0, "bc rw", $sformatf("BC_CONTROL%0d after a write of FFFFFFFE", p));
      if (bc_enable !== 3'b000) error("bc rw", $sformatf("bc_enable %03b after port %0d was cleared", bc_enable, p));
    end
    write_reg(port_reg(0, BC_CONTROL), 32'h1);
    write_reg(port_reg(2, BC_CONTROL), 32'h1);
    expect_reg(port_reg(1, BC_CONTROL), 0, "bc rw", "BC_CONTROL1 with ports 0 and 2 enabled");
    if (bc_enable !== 3'b101) error("bc rw", $sformatf("bc_enable %03b, expected 101", bc_enable));

    // the last message registers are read only
    for (int p = 0; p < 3; p++) bc_commit(p, 8'h90 + 8'(p), {32'h7654_3210 ^ 32'(p), 32'hFEDC_BA98 ^ 32'(p)});
    for (int p = 0; p < 3; p++) begin
      read_reg(port_reg(p, BC_LAST_CHANNEL), data);
      for (int offset = BC_LAST_CHANNEL; offset <= BC_LAST_HIGH; offset++)
        write_reg(port_reg(p, offset), 32'h0000_0000);
      expect_reg(port_reg(p, BC_LAST_LOW), 32'hFEDC_BA98 ^ 32'(p), "bc read only", $sformatf("BC_LAST_LOW%0d after writes", p));
      expect_reg(port_reg(p, BC_LAST_HIGH), 32'h7654_3210 ^ 32'(p), "bc read only", $sformatf("BC_LAST_HIGH%0d after writes", p));
      expect_reg(port_reg(p, BC_LAST_CHANNEL), 32'h0001_0090 + 32'(p), "bc read only", $sformatf("BC_LAST_CHANNEL%0d after writes", p));
    end

    // BC_SEND keeps its channel only, bits 31 and 30 are read only
    bc_take_hold = 1'b1;
    write_reg(BC_SEND, 32'h7FFF_FFAB);
    expect_reg(BC_SEND, 32'h8000_00AB, "bc waiting", "BC_SEND after a write of 7FFFFFAB");
    bc_take_hold = 1'b0;
    cycles(20);
    expect_reg(BC_SEND, 32'h0000_00AB, "bc waiting", "BC_SEND after the take");
    if (bc_taken.size() != 1 || bc_taken[0].channel !== 8'hAB)
      error("bc send", $sformatf("%0d messages taken after one write of BC_SEND", bc_taken.size()));
  endtask

  task automatic expect_taken(input int index, input logic [7:0] channel, input logic [63:0] data, input string tag,
                              input string what);
    if (index >= bc_taken.size())
      error(tag, $sformatf("%s: no message taken", what));
    else if (bc_taken[index].channel !== channel || bc_taken[index].data !== data)
      error(tag, $sformatf("%s: channel %02h data %016h taken, expected %02h %016h", what, bc_taken[index].channel,
                           bc_taken[index].data, channel, data));
  endtask

  task automatic case_bc_send();
    logic [31:0] data;
    logic [7:0] channel;
    logic [31:0] low, high;
    logic [71:0] expected[$];
    int refused;

    // one message, data bytes 0 to 3 in BC_SEND_LOW and 4 to 7 in BC_SEND_HIGH
    write_reg(BC_SEND_LOW, 32'h3322_1100);
    if (broken("bc_send_early")) write_reg(BC_SEND, 32'h0000_005C);
    write_reg(BC_SEND_HIGH, 32'h7766_5544);
    if (!broken("bc_send_early")) write_reg(BC_SEND, 32'h0000_005C);
    cycles(20);
    if (bc_taken.size() != 1) error("bc send", $sformatf("%0d messages taken after one write of BC_SEND", bc_taken.size()));
    expect_taken(0, 8'h5C, 64'h7766_5544_3322_1100, "bc send", "first message");
    expect_reg(BC_SEND, 32'h0000_005C, "bc waiting", "BC_SEND after the take");

    // the message keeps the data of its own write
    bc_take_hold = !broken("bc_take_fast");
    write_reg(BC_SEND_LOW, 32'h0BAD_CAFE);
    write_reg(BC_SEND_HIGH, 32'h600D_F00D);
    write_reg(BC_SEND, 32'h0000_0011);
    write_reg(BC_SEND_LOW, 32'h1357_9BDF);
    write_reg(BC_SEND_HIGH, 32'h2468_ACE0);
    if (host_bc_valid && {host_bc_channel, host_bc_data} !== {8'h11, 64'h600D_F00D_0BAD_CAFE})
      error("bc order", $sformatf("the waiting message is %02h %016h after new data was written", host_bc_channel, host_bc_data));
    for (int k = 0; k < 3; k++) begin
      expect_reg(BC_SEND, 32'h8000_0011, "bc waiting", "BC_SEND while the crossbar holds off");
      cycles(500);
    end

    // a write while a message waits is refused
    write_reg(BC_SEND, 32'h0000_0022);
    expect_reg(BC_SEND, 32'hC000_0011, "bc refused", "BC_SEND after a write while a message waits");
    if (host_bc_channel !== 8'h11) error("bc refused", $sformatf("a refused write changed the channel to %02h", host_bc_channel));
    bc_take_hold = 1'b0;
    cycles(20);
    expect_reg(BC_SEND, 32'h4000_0011, "bc refused", "BC_SEND after the take of the waiting message");
    write_reg(BC_SEND, 32'h0000_0033);
    cycles(20);
    expect_reg(BC_SEND, 32'h0000_0033, "bc refused", "BC_SEND after the next accepted write");
    if (bc_taken.size() != 3)
      error("bc refused", $sformatf("%0d messages taken after three accepted writes and one refused", bc_taken.size()));
    expect_taken(1, 8'h11, 64'h600D_F00D_0BAD_CAFE, "bc order", "message written before new data");
    expect_taken(2, 8'h33, 64'h2468_ACE0_1357_9BDF, "bc send", "message after the refused write");

    // a stream of messages, each sent once bit 31 reads 0, with the crossbar taking at random
    bc_taken = {};
    refused = 0;
    for (int k = 0; k < 24; k++) begin
      bc_take_delay = $urandom_range(0, 30);
      low = $urandom();
      high = $urandom();
      channel = 8'($urandom());
      do read_reg(BC_SEND, data); while (data[31]);
      if (data[30]) refused++;
      write_reg(BC_SEND_LOW, low);
      write_reg(BC_SEND_HIGH, high);
      write_reg(BC_SEND, {24'h5A5A5A, channel});
      expected.push_back({channel, high, low});
    end
    do read_reg(BC_SEND, data); while (data[31]);
    bc_take_delay = 3;
    if (refused != 0 || data[30]) error("bc refused", "a write after bit 31 read 0 was refused");
    if (bc_taken.size() != expected.size())
      error("bc send", $sformatf("%0d messages taken after %0d writes", bc_taken.size(), expected.size()));
    foreach (expected[k])
      expect_taken(k, expected[k][71:64], expected[k][63:0], "bc send", $sformatf("message %0d of the stream", k));
  endtask

  task automatic expect_last(input int port, input logic [7:0] channel, input int count, input logic [63:0] data,
                             input string when, input bit read_channel = 1'b1);
    if (read_channel)
      expect_reg(port_reg(port, BC_LAST_CHANNEL), {8'd0, 8'(count), 8'd0, channel}, "bc last",
                 $sformatf("BC_LAST_CHANNEL%0d %s", port, when));
    expect_reg(port_reg(port, BC_LAST_LOW), data[31:0], "bc last", $sformatf("BC_LAST_LOW%0d %s", port, when));
    expect_reg(port_reg(port, BC_LAST_HIGH), data[63:32], "bc last", $sformatf("BC_LAST_HIGH%0d %s", port, when));
  endtask

  task automatic case_bc_last();
    logic [63:0] first[3], second[3];
    logic [31:0] data;

    for (int p = 0; p < 3; p++) begin
      first[p] = {32'h1111_0000 + 32'(p), 32'h2222_0000 + 32'(p)};
      second[p] = {32'h3333_0000 + 32'(p), 32'h4444_0000 + 32'(p)};
      bc_commit(p, 8'hA0 + 8'(p), first[p]);
    end
    cycles(5);

    // nothing is shown before the first read of the channel register
    for (int p = 0; p < 3; p++) expect_last(p, 0, 0, 0, "before a read of BC_LAST_CHANNEL", 1'b0);

    // a read of the channel register takes the data of its message
    for (int p = 0; p < 3; p++) begin
      if (!broken("bc_last_order")) read_reg(port_reg(p, BC_LAST_CHANNEL), data);
      expect_last(p, 0, 0, first[p], "after its first read", 1'b0);
    end

    // a new message changes nothing until the channel register is read again
    bc_commit(1, 8'hB1, second[1]);
    cycles(5);
    expect_last(1, 0, 0, first[1], "after a second message, before a read of BC_LAST_CHANNEL", 1'b0);
    expect_last(1, 8'hB1, 2, second[1], "after a second message");
    expect_last(0, 8'hA0, 1, first[0], "after a message on port 1");
    expect_last(2, 8'hA2, 1, first[2], "after a message on port 1");

    // a read on one port takes no snapshot of another
    bc_commit(0, 8'hB0, second[0]);
    bc_commit(2, 8'hB2, second[2]);
    cycles(5);
    read_reg(port_reg(1, BC_LAST_CHANNEL), data);
    expect_last(0, 0, 0, first[0], "after a read of BC_LAST_CHANNEL1", 1'b0);
    expect_last(2, 0, 0, first[2], "after a read of BC_LAST_CHANNEL1", 1'b0);
    expect_last(0, 8'hB0, 2, second[0], "after its own read");

    // the count of messages received wraps at 256
    for (int k = 0; k < 298; k++) begin
      next_cycle();
      ev_bc_received[2] = 1'b1;
      bc_last_channel[16 +: 8] = 8'(k);
      bc_last_data[128 +: 64] = {32'(k), ~32'(k)};
    end
    next_cycle();
    ev_bc_received[2] = 1'b0;
    cycles(5);
    expect_last(2, 8'(297), 300 % 256, {32'd297, ~32'd297}, "after 300 messages");
    expect_last(1, 8'hB1, 2, second[1], "after 300 messages on port 2");
  endtask

  // a read of BC_LAST_CHANNEL that meets a commit shows one message in all three registers
  task automatic case_bc_last_race();
    logic [31:0] channel_word, low, high;
    logic [7:0] status_byte, turnaround;
    longint read_offset;
    int base;
    bit seen_old = 0, seen_new = 0;
    string line = "";

    aligned = 1;
    base = accesses.size();
    read_reg(port_reg(1, BC_LAST_CHANNEL), channel_word);
    read_offset = accesses[base].clock_edge - frame_start_edge;

    for (int offset = -3; offset <= 6; offset++) begin
      logic [7:0] old_id, new_id;
      old_id = 8'(2 * (offset + 3) + 1);
      new_id = old_id + 8'd1;
      bc_commit(1, old_id, {4{8'h0F, old_id}});
      cycles(3);
      fork
        spi_read(port_reg(1, BC_LAST_CHANNEL), channel_word, status_byte, turnaround);
        begin
          @(frame_started);
          wait_edge(frame_start_edge + read_offset + offset - 1);
          bc_last_channel[8 +: 8] = new_id;
          if (broken("bc_last_split")) next_cycle();
          bc_last_data[64 +: 64] = {4{8'h0F, new_id}};
          ev_bc_received[1] = 1'b1;
          next_cycle();
          ev_bc_received[1] = 1'b0;
        end
      join
      read_reg(port_reg(1, BC_LAST_LOW), low);
      read_reg(port_reg(1, BC_LAST_HIGH), high);
      line = {line, $sformatf(" %0d:%02h", offset, channel_word[7:0])};
      if (channel_word[7:0] == old_id) seen_old = 1;
      if (channel_word[7:0] == new_id) seen_new = 1;
      if ((channel_word[7:0] != old_id && channel_word[7:0] != new_id) ||
          {high, low} !== {4{8'h0F, channel_word[7:0]}})
        error("bc last race", $sformatf("commit %0d cycles from the read: channel %02h, data %08h %08h (messages %02h and %02h)",
                                        offset, channel_word[7:0], high, low, old_id, new_id));
    end
    note($sformatf("BC_LAST_CHANNEL1 by commit offset from the read request:%s", line));
    if (!seen_old || !seen_new) error("calibration", "the commits did not straddle the read of BC_LAST_CHANNEL");
    aligned = 0;
  endtask

  // counter strobes, each held for its count of cycles
  task automatic bc_counters_drive(input int received[3], input int sent[3], input int drop[3], input int lost[3],
                                   input int both[3]);
    for (int c = 0; c < 40; c++) begin
      next_cycle();
      for (int p = 0; p < 3; p++) begin
        ev_bc_received[p] = c < received[p];
        ev_bc_sent[p] = c < sent[p];
        ev_bc_drop[p] = c < drop[p] || c < both[p];
        ev_bc_lost[p] = (c >= 20 && c - 20 < lost[p]) || c < both[p];
      end
    end
    next_cycle();
    ev_bc_received = '0;
    ev_bc_sent = '0;
    ev_bc_drop = '0;
    ev_bc_lost = '0;
    cycles(10);
  endtask

  task automatic case_bc_counters();
    int received[3], sent[3], drop[3], lost[3], both[3];
    int expected;

    for (int p = 0; p < 3; p++) begin
      received[p] = 3 + p;
      sent[p] = 7 + 2 * p;
      drop[p] = 4 + p;
      lost[p] = 2 + p;
      both[p] = 3;
    end
    if (broken("bc_extra_drop")) drop[1]++;
    bc_counters_drive(received, sent, drop, lost, both);
    if (broken("bc_extra_drop")) drop[1]--;

    // a drop and a loss in one cycle count two
    for (int p = 0; p < 3; p++) begin
      expect_reg(port_reg(p, BC_RECEIVED), received[p], "bc count", $sformatf("BC_RECEIVED%0d", p));
      expect_reg(port_reg(p, BC_SENT), sent[p], "bc count", $sformatf("BC_SENT%0d", p));
      expected = (drop[p] > both[p] ? drop[p] : both[p]) + lost[p] + both[p];
      expect_reg(port_reg(p, BC_DROPPED), expected, "bc count", $sformatf("BC_DROPPED%0d", p));
      for (int offset = 16; offset < 32; offset++)
        expect_reg(port_reg(p, offset), 0, "bc count", $sformatf("port %0d counter %02h after broadcast strobes", p, offset));
    end
    expect_reg(DISCARD_COUNT, 0, "bc count", "DISCARD_COUNT0 after broadcast strobes");

    // any write clears its own counter only
    write_reg(port_reg(0, BC_RECEIVED), 32'hFFFF_FFFF);
    write_reg(port_reg(1, BC_SENT), 32'h0);
    if (!broken("bc_skip_clear")) write_reg(port_reg(2, BC_DROPPED), 32'h0000_0022);
    expect_reg(port_reg(0, BC_RECEIVED), 0, "bc clear", "BC_RECEIVED0 after a write");
    expect_reg(port_reg(1, BC_SENT), 0, "bc clear", "BC_SENT1 after a write");
    expect_reg(port_reg(2, BC_DROPPED), 0, "bc clear", "BC_DROPPED2 after a write");
    expect_reg(port_reg(0, BC_SENT), sent[0], "bc clear", "BC_SENT0 after the clear of BC_RECEIVED0");
    expect_reg(port_reg(1, BC_RECEIVED), received[1], "bc clear", "BC_RECEIVED1 after the clear of BC_SENT1");
    expect_reg(port_reg(2, BC_SENT), sent[2], "bc clear", "BC_SENT2 after the clear of BC_DROPPED2");
    expect_reg(port_reg(1, BC_DROPPED), drop[1] + lost[1] + both[1], "bc clear", "BC_DROPPED1 after the clear of BC_DROPPED2");

    // counting goes on after a clear
    bc_pulse(ev_bc_received, 0);
    bc_pulse(ev_bc_lost, 2);
    bc_pulse(ev_bc_drop, 2);
    cycles(10);
    expect_reg(port_reg(0, BC_RECEIVED), 1, "bc count", "BC_RECEIVED0 after a clear and one strobe");
    expect_reg(port_reg(2, BC_DROPPED), 2, "bc count", "BC_DROPPED2 after a clear, a loss and a drop");
  endtask

  // anchored on the request edge for the reason given at the counter race
  task automatic case_bc_counter_clear_race();
    logic [31:0] data;
    logic [7:0] status_byte;
    int base, shift;

    calibrate_write();
    shift = broken("bc_late_increment") ? 1 : 0;
    for (int which = 0; which < 2; which++) begin
      string line = "";
      string name;
      logic [14:0] address;
      int step;
      name = which == 0 ? "BC_DROPPED1" : "BC_RECEIVED2";
      address = which == 0 ? port_reg(1, BC_DROPPED) : port_reg(2, BC_RECEIVED);
      step = which == 0 ? 2 : 1;
      for (int offset = -2; offset <= 2; offset++) begin
        for (int k = 0; k < 3; k++) bc_pulse(ev_bc_received, 2);
        bc_pulse(ev_bc_drop, 1);
        base = accesses.size();
        fork
          spi_write(address, 32'hFFFF_FFFF, status_byte);
          begin
            @(frame_started);
            wait_edge(frame_start_edge + request_offset + offset + shift - 1);
            if (which == 0) begin
              ev_bc_drop[1] = 1'b1;
              ev_bc_lost[1] = 1'b1;
            end else
              ev_bc_received[2] = 1'b1;
            next_cycle();
            ev_bc_drop[1] = 1'b0;
            ev_bc_lost[1] = 1'b0;
            ev_bc_received[2] = 1'b0;
          end
        join
        check_prediction(base, frame_start_edge + request_offset);
        read_reg(address, data);
        line = {line, $sformatf(" %0d:%0d", offset, data)};
        if (data !== (offset < 0 ? 0 : step))
          error("bc clear race", $sformatf("%s: increment %0d cycles from the write request, counter reads %0d, expected %0d",
                                           name, offset, data, offset < 0 ? 0 : step));
      end
      note($sformatf("%s after a clear, by increment offset from the request:%s", name, line));
    end
    aligned = 0;
  endtask

  task automatic case_bc_counter_saturation();
    int dropped_row, received_row;

    for (int k = 0; k < 23; k++) bc_pulse(ev_bc_drop, 2);
    for (int k = 0; k < 31; k++) bc_pulse(ev_bc_received, 0);
    cycles(2000);
    expect_reg(port_reg(2, BC_DROPPED), 23, "bc count", "BC_DROPPED2");
    expect_reg(port_reg(0, BC_RECEIVED), 31, "bc count", "BC_RECEIVED0");
    find_counter_row(23, "BC_DROPPED2", dropped_row);
    find_counter_row(31, "BC_RECEIVED0", received_row);

    // a drop and a loss in one cycle from one below the top
    load_counter(dropped_row, broken("bc_low_load") ? 32'hFFFF_FF00 : 32'hFFFF_FFFE, port_reg(2, BC_DROPPED), "BC_DROPPED2");
    next_cycle();
    ev_bc_drop[2] = 1'b1;
    ev_bc_lost[2] = 1'b1;
    next_cycle();
    ev_bc_drop[2] = 1'b0;
    ev_bc_lost[2] = 1'b0;
    cycles(20);
    expect_reg(port_reg(2, BC_DROPPED), 32'hFFFF_FFFF, "bc saturation", "BC_DROPPED2 after a drop and a loss one below the top");
    for (int k = 0; k < 3; k++) begin
      next_cycle();
      ev_bc_drop[2] = 1'b1;
      ev_bc_lost[2] = 1'b1;
      next_cycle();
      ev_bc_drop[2] = 1'b0;
      ev_bc_lost[2] = 1'b0;
    end
    cycles(20);
    expect_reg(port_reg(2, BC_DROPPED), 32'hFFFF_FFFF, "bc saturation", "BC_DROPPED2 after more drops at the top");

    load_counter(received_row, 32'hFFFF_FFFE, port_reg(0, BC_RECEIVED), "BC_RECEIVED0");
    for (int k = 0; k < 4; k++) bc_pulse(ev_bc_received, 0);
    cycles(20);
    expect_reg(port_reg(0, BC_RECEIVED), 32'hFFFF_FFFF, "bc saturation", "BC_RECEIVED0 after four strobes from two below the top");
    write_reg(port_reg(0, BC_RECEIVED), 0);
    bc_pulse(ev_bc_received, 0);
    cycles(20);
    expect_reg(port_reg(0, BC_RECEIVED), 1, "bc count", "BC_RECEIVED0 after a clear at the top and one strobe");
  endtask

  task automatic expect_bc_events(input logic [8:0] expected, input string when);
    logic [31:0] data;
    read_reg(EVENTS, data);
    if (data !== {23'b0, expected}) error("bc events", $sformatf("EVENTS %08h %s, expected %03h", data, when, expected));
  endtask

  task automatic case_bc_events();
    logic [31:0] items[$];
    logic [31:0] data;

    // a copy dropped after the stall time or without lanes: bit 8, code 0x22 and the count
    next_cycle();
    if (!broken("bc_no_drop")) ev_bc_drop[1] = 1'b1;
    if (!broken("bc_no_trace")) ev_bc_drop_trace[1] = 1'b1;
    next_cycle();
    ev_bc_drop[1] = 1'b0;
    ev_bc_drop_trace[1] = 1'b0;
    cycles(10);
    expect_bc_events(9'h100, "after a copy for port 1 was dropped");
    read_trace(items);
    if (items.size() != 1) error("bc trace", $sformatf("a traced drop left %0d trace entries", items.size()));
    expect_trace(items, 0, 8'h22, 8'h11, "bc trace");
    expect_reg(port_reg(1, BC_DROPPED), 1, "bc count", "BC_DROPPED1 after a traced drop");

    // write 1 to clear
    write_reg(EVENTS, 32'h0000_00FF);
    expect_bc_events(9'h100, "after a write of FF");
    write_reg(EVENTS, 32'h0000_0100);
    expect_bc_events(9'h000, "after W1C of bit 8");

    // a copy for a port that is no target is counted and sets bit 8, but is not traced
    bc_pulse(ev_bc_drop, 0);
    cycles(10);
    expect_bc_events(9'h100, "after a copy for port 0 was dropped untraced");
    read_trace(items);
    if (items.size() != 0) error("bc trace", $sformatf("an untraced drop left %0d trace entries", items.size()));
    expect_reg(port_reg(0, BC_DROPPED), 1, "bc count", "BC_DROPPED0 after an untraced drop");
    write_reg(EVENTS, 32'h0000_0100);

    // messages lost from the queues of a disconnected port are counted, not traced
    bc_pulse(ev_bc_lost, 2);
    cycles(10);
    read_trace(items);
    if (items.size() != 0) error("bc trace", $sformatf("a message lost while disconnected left %0d trace entries", items.size()));
    expect_reg(port_reg(2, BC_DROPPED), 1, "bc count", "BC_DROPPED2 after a loss");
    read_reg(EVENTS, data);
    note($sformatf("EVENTS reads %03h after a message was lost from a disconnected port's queue", data[8:0]));
    write_reg(EVENTS, 32'h0000_01FF);

    // three traced drops in one cycle are recorded in port order
    next_cycle();
    ev_bc_drop = 3'b111;
    ev_bc_drop_trace = 3'b111;
    next_cycle();
    ev_bc_drop = '0;
    ev_bc_drop_trace = '0;
    cycles(10);
    read_trace(items);
    if (items.size() != 3) error("bc trace", $sformatf("three traced drops left %0d trace entries", items.size()));
    for (int p = 0; p < 3; p++) expect_trace(items, p, 8'h22, 8'h10 + p, "bc trace");

    // status[4]
    write_reg(EVENT_ENABLE, 32'h0000_00FF);
    if (status[4] !== 1'b0) error("bc attention", "status[4] high with EVENTS bit 8 set and masked");
    write_reg(EVENT_ENABLE, broken("bc_enable_mask") ? 32'h0000_00FF : 32'h0000_0100);
    if (status[4] !== 1'b1) error("bc attention", "status[4] low with EVENTS bit 8 set and enabled");
    write_reg(EVENTS, 32'h0000_0100);
    if (status[4] !== 1'b0) error("bc attention", "status[4] high after EVENTS bit 8 was cleared");
    write_reg(EVENT_ENABLE, 32'h0);
  endtask
