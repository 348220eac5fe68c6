`timescale 1ns / 1ps

module bc_xbar_tb;

  localparam int HOST = 3;
  localparam int ROOM = 8;
  localparam int PROGRESS_LIMIT = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // port state and host
  logic [2:0]   port_connected;
  logic [2:0]   port_lanes_up;
  logic [2:0]   quiesce_req;
  logic [2:0]   quiesced;
  logic [5:0]   rt_rdata;
  logic [2:0]   ev_no_route;
  logic [2:0]   ev_discard;
  logic [2:0]   bc_enable;
  logic [15:0]  bc_stall_time;
  logic         host_bc_valid;
  logic [7:0]   host_bc_channel;
  logic [63:0]  host_bc_data;
  logic         host_bc_take;
  logic [2:0]   ev_bc_drop;
  logic [2:0]   ev_bc_drop_trace;

  // broadcast groups per port
  logic         in_bc_valid [3];
  logic [7:0]   in_bc_channel [3];
  logic [63:0]  in_bc_data [3];
  logic         in_bc_take [3];
  logic         out_bc_valid [3];
  logic [7:0]   out_bc_channel [3];
  logic [63:0]  out_bc_data [3];
  logic         out_bc_room_valid [3];
  logic [3:0]   out_bc_room_count [3];

  // data path outputs, unused
  logic         grant [3];
  logic [2:0]   grant_vc [3];
  logic         xout_valid [3];
  logic [2:0]   xout_vc [3];
  logic [31:0]  xout_data [3];
  logic         xout_last [3];

  crossbar dut (
    .clk                  (clk),
    .rst                  (rst),
    .port_connected       (port_connected),
    .port_lanes_up        (port_lanes_up),
    .quiesce_req          (quiesce_req),
    .quiesced             (quiesced),
    .rt_write             (1'b0),
    .rt_address           (8'd0),
    .rt_wdata             (6'd0),
    .rt_rdata             (rt_rdata),
    .ev_no_route          (ev_no_route),
    .ev_discard           (ev_discard),
    .bc_enable            (bc_enable),
    .bc_stall_time        (bc_stall_time),
    .host_bc_valid        (host_bc_valid),
    .host_bc_channel      (host_bc_channel),
    .host_bc_data         (host_bc_data),
    .host_bc_take         (host_bc_take),
    .ev_bc_drop           (ev_bc_drop),
    .ev_bc_drop_trace     (ev_bc_drop_trace),
    .in0_head_valid       (8'd0),
    .in0_head_header      (256'd0),
    .in0_grant            (grant[0]),
    .in0_grant_vc         (grant_vc[0]),
    .in0_valid            (1'b0),
    .in0_data             (32'd0),
    .in0_last             (1'b0),
    .out0_valid           (xout_valid[0]),
    .out0_vc              (xout_vc[0]),
    .out0_data            (xout_data[0]),
    .out0_last            (xout_last[0]),
    .out0_room_valid      (1'b0),
    .out0_room_vc         (3'd0),
    .out0_room_count      (10'd0),
    .in0_bc_valid         (in_bc_valid[0]),
    .in0_bc_channel       (in_bc_channel[0]),
    .in0_bc_data          (in_bc_data[0]),
    .in0_bc_take          (in_bc_take[0]),
    .out0_bc_valid        (out_bc_valid[0]),
    .out0_bc_channel      (out_bc_channel[0]),
    .out0_bc_data         (out_bc_data[0]),
    .out0_bc_room_valid   (out_bc_room_valid[0]),
    .out0_bc_room_count   (out_bc_room_count[0]),
    .in1_head_valid       (8'd0),
    .in1_head_header      (256'd0),
    .in1_grant            (grant[1]),
    .in1_grant_vc         (grant_vc[1]),
    .in1_valid            (1'b0),
    .in1_data             (32'd0),
    .in1_last             (1'b0),
    .out1_valid           (xout_valid[1]),
    .out1_vc              (xout_vc[1]),
    .out1_data            (xout_data[1]),
    .out1_last            (xout_last[1]),
    .out1_room_valid      (1'b0),
    .out1_room_vc         (3'd0),
    .out1_room_count      (10'd0),
    .in1_bc_valid         (in_bc_valid[1]),
    .in1_bc_channel       (in_bc_channel[1]),
    .in1_bc_data          (in_bc_data[1]),
    .in1_bc_take          (in_bc_take[1]),
    .out1_bc_valid        (out_bc_valid[1]),
    .out1_bc_channel      (out_bc_channel[1]),
    .out1_bc_data         (out_bc_data[1]),
    .out1_bc_room_valid   (out_bc_room_valid[1]),
    .out1_bc_room_count   (out_bc_room_count[1]),
    .in2_head_valid       (8'd0),
    .in2_head_header      (256'd0),
    .in2_grant            (grant[2]),
    .in2_grant_vc         (grant_vc[2]),
    .in2_valid            (1'b0),
    .in2_data             (32'd0),
    .in2_last             (1'b0),
    .out2_valid           (xout_valid[2]),
    .out2_vc              (xout_vc[2]),
    .out2_data            (xout_data[2]),
    .out2_last            (xout_last[2]),
    .out2_room_valid      (1'b0),
    .out2_room_vc         (3'd0),
    .out2_room_count      (10'd0),
    .in2_bc_valid         (in_bc_valid[2]),
    .in2_bc_channel       (in_bc_channel[2]),
    .in2_bc_data          (in_bc_data[2]),
    .in2_bc_take          (in_bc_take[2]),
    .out2_bc_valid        (out_bc_valid[2]),
    .out2_bc_channel      (out_bc_channel[2]),
    .out2_bc_data         (out_bc_data[2]),
    .out2_bc_room_valid   (out_bc_room_valid[2]),
    .out2_bc_room_count   (out_bc_room_count[2])
  );

  // bookkeeping
  int    cycle = 0;
  int    errors = 0;
  string name;

  function automatic void fail(input string check, input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s at cycle %0d: %s", check, cycle, message);
    if (errors >= 20)
      $fatal(1, "bc_xbar: FAIL, stopped after %0d errors", errors);
  endfunction

  // messages: source in byte 7, serial in bytes 6 to 3, a check value below
  function automatic logic [7:0] channel_of(input int source, input int serial);
    return 8'(serial * 37 + source * 101 + 5);
  endfunction

  function automatic logic [63:0] data_of(input int source, input int serial);
    logic [23:0] check;
    check = 24'(serial * 32'h9E3779B1 ^ source * 32'h85EBCA77);
    return {8'(source), 32'(serial), check};
  endfunction

  // sources: three receive BC queues and the host register
  int queued [4];
  int taken [4];

  task automatic show_sources();
    for (int s = 0; s < 3; s++) begin
      in_bc_valid[s]   = taken[s] < queued[s];
      in_bc_channel[s] = in_bc_valid[s] ? channel_of(s, taken[s]) : 8'd0;
      in_bc_data[s]    = in_bc_valid[s] ? data_of(s, taken[s]) : 64'd0;
    end
    host_bc_valid   = taken[HOST] < queued[HOST];
    host_bc_channel = host_bc_valid ? channel_of(HOST, taken[HOST]) : 8'd0;
    host_bc_data    = host_bc_valid ? data_of(HOST, taken[HOST]) : 64'd0;
  endtask

  task automatic load(input int source, input int count);
    queued[source] += count;
  endtask

  // output link layers: copies held until room goes back after a delay
  int  held [3];
  int  due [3][$];
  int  delay_low [3];
  int  delay_high [3];
  bit  room_stopped [3];
  int  batch [3];
  int  received [3];
  int  received_from [3][4];
  int  next_serial [3][4];
  int  drops [3];
  int  traced [3];
  int  last_copy [3];
  int  last_drop [3];
  int  first_drop [3];
  int  longest_drop_gap [3];
  int  room_empty_since [3];
  int  last_progress;
  int  last_take [4];
  bit  taken_now [4];
  int  served_while_waiting [4][4];

  task automatic take_copy(input int o);
    int source;
    int serial;
    source = out_bc_data[o][63:56];
    serial = out_bc_data[o][55:24];
    if (source > HOST || out_bc_data[o] != data_of(source, serial) || out_bc_channel[o] != channel_of(source, serial)) begin
      fail("integrity", $sformatf("output %0d got channel %h data %h", o, out_bc_channel[o], out_bc_data[o]));
      return;
    end
    if (source == o)
      fail("target", $sformatf("output %0d got its own message %0d back", o, serial));
    if (!port_connected[o] || !bc_enable[o])
      fail("target", $sformatf("output %0d got message %0d of source %0d while disconnected or disabled", o, serial, source));
    if (quiesce_req[o])
      fail("quiesce", $sformatf("output %0d got message %0d of source %0d while being quiesced", o, serial, source));
    if (serial >= taken[source])
      fail("integrity", $sformatf("output %0d got message %0d of source %0d before it was taken", o, serial, source));
    if (serial < next_serial[o][source])
      fail("order", $sformatf("output %0d got message %0d of source %0d again or late, after %0d", o, serial, source,
                              next_serial[o][source] - 1));
    next_serial[o][source] = serial + 1;
    if (held[o] >= ROOM)
      fail("room", $sformatf("output %0d got a copy with %0d held and no room returned", o, held[o]));
    held[o]++;
    if (held[o] == ROOM)
      room_empty_since[o] = cycle;
    received[o]++;
    received_from[o][source]++;
    last_copy[o] = cycle;
    due[o].push_back(cycle + $urandom_range(delay_low[o], delay_high[o]));
  endtask

  task automatic return_room(input int o);
    int count;
    out_bc_room_valid[o] = 1'b0;
    out_bc_room_count[o] = 4'd0;
    if (room_stopped[o])
      return;
    count = 0;
    while (count < batch[o] && due[o].size() != 0 && due[o][0] <= cycle) begin
      void'(due[o].pop_front());
      count++;
    end
    if (count == 0)
      return;
    out_bc_room_valid[o] = 1'b1;
    out_bc_room_count[o] = 4'(count);
    held[o] -= count;
  endtask

  // one cycle: outputs sampled and inputs set between the clock edges
  task automatic step();
    @(negedge clk);
    for (int s = 0; s < 4; s++) begin
      bit take;
      take = s == HOST ? host_bc_take : in_bc_take[s];
      if (take) begin
        if (taken[s] >= queued[s])
          fail("take", $sformatf("source %0d taken with nothing shown", s));
        else
          taken[s]++;
        last_take[s]  = cycle;
        last_progress = cycle;
      end else if (taken[s] >= queued[s])
        last_take[s] = cycle;
      taken_now[s] = take;
    end

    // round robin: a waiting source sees each other source served at most
    // twice, once for the message ahead in the middle and once in turn
    for (int s = 0; s < 4; s++)
      for (int t = 0; t < 4; t++)
        if (taken_now[s] || taken[s] >= queued[s])
          served_while_waiting[s][t] = 0;
        else if (taken_now[t]) begin
          served_while_waiting[s][t]++;
          if (served_while_waiting[s][t] == 3)
            fail("rotation", $sformatf("source %0d waits while source %0d was taken three times", s, t));
        end
    for (int o = 0; o < 3; o++) begin
      if (out_bc_valid[o]) begin
        take_copy(o);
        last_progress = cycle;
      end
      if (ev_bc_drop_trace[o] && !ev_bc_drop[o])
        fail("drop", $sformatf("output %0d traced a drop that it did not count", o));
      if (ev_bc_drop[o]) begin
        drops[o]++;
        if (first_drop[o] < 0)
          first_drop[o] = cycle;
        else if (cycle - last_drop[o] > longest_drop_gap[o])
          longest_drop_gap[o] = cycle - last_drop[o];
        last_drop[o] = cycle;
        last_progress = cycle;
        if (ev_bc_drop_trace[o])
          traced[o]++;
      end
    end
    for (int s = 0; s < 4; s++)
      if (cycle - last_take[s] > PROGRESS_LIMIT + bc_stall_time)
        fail("progress", $sformatf("source %0d shows message %0d and was not taken for %0d cycles", s, taken[s],
                                   cycle - last_take[s]));
    for (int o = 0; o < 3; o++)
      return_room(o);
    show_sources();
    cycle++;
  endtask

  // wait until every source is taken and every copy is out, or fail on a stop
  function automatic bit copies_pending();
    for (int s = 0; s < 4; s++)
      if (taken[s] < queued[s])
        return 1'b1;
    for (int o = 0; o < 3; o++)
      if (received[o] + drops[o] < expected(o))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int expected(input int o);
    int total;
    total = 0;
    for (int s = 0; s < 4; s++)
      if (s != o)
        total += taken[s];
    return total;
  endfunction

  task automatic drain(input string check);
    last_progress = cycle;
    while (copies_pending()) begin
      step();
      if (cycle - last_progress > PROGRESS_LIMIT + bc_stall_time) begin
        for (int s = 0; s < 4; s++)
          if (taken[s] < queued[s]) begin
            fail(check, $sformatf("no copy, drop or take for %0d cycles with messages left (taken %0d %0d %0d %0d of %0d %0d %0d %0d)",
                                  cycle - last_progress, taken[0], taken[1], taken[2], taken[3], queued[0], queued[1],
                                  queued[2], queued[3]));
            $fatal(1, "bc_xbar: FAIL, stopped");
          end
        break;
      end
    end
    repeat (20) step();
  endtask

  // each output has every message of every other source, or a drop for it
  task automatic account(input string name_of_case);
    for (int o = 0; o < 3; o++) begin
      if (received[o] + drops[o] != expected(o))
        fail("lost", $sformatf("%s: output %0d has %0d copies and %0d drops for %0d messages", name_of_case, o,
                               received[o], drops[o], expected(o)));
      $display("%s: output %0d got %0d copies, %0d drops (%0d traced)", name_of_case, o, received[o], drops[o],
               traced[o]);
    end
  endtask

  task automatic expect_all(input int o);
    for (int s = 0; s < 4; s++)
      if (s != o && received_from[o][s] != taken[s])
        fail("lost", $sformatf("output %0d got %0d of the %0d messages of source %0d", o, received_from[o][s], s,
                               taken[s]));
    if (drops[o] != 0)
      fail("drop", $sformatf("output %0d dropped %0d copies with room flowing", o, drops[o]));
  endtask

  task automatic start(input int stall_time);
    rst = 1'b1;
    port_connected = 3'b111;
    port_lanes_up  = 3'b111;
    quiesce_req    = 3'b000;
    bc_enable      = 3'b111;
    bc_stall_time  = 16'(stall_time);
    for (int s = 0; s < 4; s++) begin
      queued[s]    = 0;
      taken[s]     = 0;
      last_take[s] = cycle;
      for (int t = 0; t < 4; t++)
        served_while_waiting[s][t] = 0;
    end
    for (int o = 0; o < 3; o++) begin
      held[o]  = 0;
      due[o]   = {};
      delay_low[o]  = 0;
      delay_high[o] = 4;
      room_stopped[o] = 1'b0;
      batch[o] = 8;
      received[o] = 0;
      drops[o] = 0;
      traced[o] = 0;
      first_drop[o] = -1;
      longest_drop_gap[o] = 0;
      last_drop[o] = -1;
      room_empty_since[o] = -1;
      out_bc_room_valid[o] = 1'b0;
      out_bc_room_count[o] = 4'd0;
      for (int s = 0; s < 4; s++) begin
        received_from[o][s] = 0;
        next_serial[o][s] = 0;
      end
    end
    show_sources();
    repeat (4) step();
    rst = 1'b0;
    repeat (4) step();
  endtask

  // BR-2: every source loaded, from every start of the pointer
  task automatic case_flood();
    for (int first = 0; first < 4; first++) begin
      start(16'hFFFF);
      for (int o = 0; o < 3; o++) begin
        delay_low[o]  = (first + o) % 3 == 0 ? 0 : (first + o) % 3 == 1 ? 3 : 20;
        delay_high[o] = (first + o) % 3 == 0 ? 2 : (first + o) % 3 == 1 ? 30 : 200;
        batch[o]      = 1 + (first + 2 * o) % 8;
      end
      load(first, 1);
      drain("progress");
      for (int s = 0; s < 4; s++)
        load(s, 60);
      drain("progress");
      for (int o = 0; o < 3; o++)
        expect_all(o);
      account($sformatf("flood after source %0d", first));
    end
  endtask

  // BR-3: an output without room is dropped after the stall time, at once without lanes
  task automatic case_stall();
    localparam int STALL = 400;
    int lanes_down_at;
    start(STALL);
    delay_high[0] = 10;
    delay_high[1] = 40;
    room_stopped[2] = 1'b1;
    load(0, 60);
    load(1, 60);
    load(HOST, 60);
    drain("progress");
    expect_all(0);
    expect_all(1);
    if (received[2] != ROOM)
      fail("room", $sformatf("output 2 without room returned got %0d copies, expected %0d", received[2], ROOM));
    if (drops[2] == 0)
      fail("stall", "output 2 without room was never dropped");
    else if (first_drop[2] - room_empty_since[2] < STALL)
      fail("stall", $sformatf("output 2 dropped %0d cycles after its room ran out, before the stall time %0d",
                              first_drop[2] - room_empty_since[2], STALL));
    else if (first_drop[2] - room_empty_since[2] > STALL + 64)
      fail("stall", $sformatf("output 2 dropped %0d cycles after its room ran out, well after the stall time %0d",
                              first_drop[2] - room_empty_since[2], STALL));
    if (traced[2] != drops[2])
      fail("trace", $sformatf("output 2 dropped %0d for the stall time and traced %0d", drops[2], traced[2]));
    if (longest_drop_gap[2] > STALL / 2)
      fail("stall", $sformatf("output 2 waited %0d cycles between drops after its stall time ran out, so the stall time restarts",
                              longest_drop_gap[2]));
    account("stall with lanes up");

    // lanes down: dropped at once
    start(16'hFFFF);
    room_stopped[2] = 1'b1;
    load(HOST, 8);
    drain("progress");
    port_lanes_up[2] = 1'b0;
    lanes_down_at = cycle;
    load(0, 20);
    load(1, 20);
    drain("progress");
    expect_all(0);
    expect_all(1);
    if (drops[2] != 40)
      fail("stall", $sformatf("output 2 with no lane dropped %0d of 40 copies", drops[2]));
    if (first_drop[2] >= 0 && first_drop[2] - lanes_down_at > 64)
      fail("stall", $sformatf("output 2 with no lane dropped its first copy %0d cycles later", first_drop[2] - lanes_down_at));
    if (traced[2] != drops[2])
      fail("trace", $sformatf("output 2 with no lane dropped %0d and traced %0d", drops[2], traced[2]));
    account("stall with lanes down");
  endtask

  // outputs that are not targets
  task automatic case_not_target();
    start(16'hFFFF);
    port_connected[1] = 1'b0;
    bc_enable[2] = 1'b0;
    repeat (4) step();
    load(0, 40);
    load(1, 30);
    load(2, 30);
    load(HOST, 40);
    drain("progress");
    expect_all(0);
    if (received[1] != 0 || received[2] != 0)
      fail("target", $sformatf("outputs 1 and 2 got %0d and %0d copies", received[1], received[2]));
    for (int o = 1; o < 3; o++)
      if (traced[o] != 0)
        fail("trace", $sformatf("output %0d traced %0d drops that are not for a stall or a lane", o, traced[o]));
    account("not a target");
  endtask

  // room: never a ninth copy without room, and room in odd amounts
  task automatic case_room();
    int most;
    start(16'hFFFF);
    for (int o = 0; o < 3; o++)
      room_stopped[o] = 1'b1;
    load(0, 30);
    load(1, 30);
    load(2, 30);
    load(HOST, 30);
    repeat (2000) step();
    most = 0;
    for (int o = 0; o < 3; o++)
      most = received[o] > most ? received[o] : most;
    if (most != ROOM)
      fail("room", $sformatf("transfers stopped with at most %0d copies held by an output, room for %0d", most, ROOM));
    for (int o = 0; o < 3; o++) begin
      room_stopped[o] = 1'b0;
      batch[o] = o == 0 ? 1 : o == 1 ? 3 : 5;
      delay_low[o] = 10;
      delay_high[o] = 50;
    end
    drain("progress");
    for (int o = 0; o < 3; o++)
      expect_all(o);
    account("room");
  endtask

  // quiesce of a port
  task automatic case_quiesce();
    int asked;
    int received_before;
    int drops_before;
    start(16'hFFFF);
    delay_low[1] = 100;
    delay_high[1] = 300;
    load(0, 10);
    load(HOST, 10);
    drain("progress");
    quiesce_req[1] = 1'b1;
    asked = cycle;
    while (!quiesced[1] && cycle - asked < 500)
      step();
    if (!quiesced[1])
      fail("quiesce", "port 1 not quiesced 500 cycles after the request");

    // the port reset clears the link layer, and the crossbar sets its room back to 8
    held[1] = 0;
    due[1] = {};
    received_before = received[1];
    drops_before = drops[1];
    load(0, 20);
    load(2, 20);
    load(HOST, 20);
    drain("progress");
    if (received[1] != received_before)
      fail("quiesce", $sformatf("port 1 got %0d copies while quiesced", received[1] - received_before));
    if (drops[1] - drops_before != 60)
      fail("drop", $sformatf("port 1 counted %0d drops of 60 while quiesced", drops[1] - drops_before));
    if (traced[1] != 0)
      fail("trace", $sformatf("port 1 traced %0d drops while quiesced", traced[1]));
    if (!quiesced[1])
      fail("quiesce", "port 1 left quiesced with its request held");

    quiesce_req[1] = 1'b0;
    repeat (10) step();
    room_stopped[1] = 1'b1;
    load(0, 12);
    repeat (1000) step();
    if (received[1] - received_before != ROOM)
      fail("room", $sformatf("port 1 got %0d copies after the quiesce with room for %0d", received[1] - received_before,
                             ROOM));
    room_stopped[1] = 1'b0;
    drain("progress");
    for (int o = 0; o < 3; o++)
      if (o != 1)
        expect_all(o);
    if (received_from[1][0] != 22)
      fail("lost", $sformatf("port 1 got %0d of the 12 messages after the quiesce", received_from[1][0] - 10));
    account("quiesce");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", name))
      name = "flood";
    for (int o = 0; o < 3; o++) begin
      out_bc_room_valid[o] = 1'b0;
      out_bc_room_count[o] = 4'd0;
    end
    case (name)
      "flood":      case_flood();
      "stall":      case_stall();
      "not_target": case_not_target();
      "room":       case_room();
      "quiesce":    case_quiesce();
      default:      fail("scenario", {"unknown case ", name});
    endcase
    if (errors != 0)
      $fatal(1, "bc_xbar %s: FAIL, %0d errors", name, errors);
    $display("bc_xbar %s: PASS, %0d cycles", name, cycle);
    $finish;
  end

  // a hang fails
  initial begin
    #50ms;
    $fatal(1, "bc_xbar: FAIL, time limit");
  end

endmodule
