`timescale 1ns/1ps

module tb_broadcast;

  logic clk = 0;
  logic rst = 1;
  always #5 clk = !clk;

  logic [2:0]  connected = 3'b111;
  logic [2:0]  lanes_up = 3'b111;
  logic [2:0]  quiesce_req = 3'b000;
  logic [2:0]  quiesced;
  logic [2:0]  bc_enable = 3'b111;
  logic [15:0] stall_time = 16'd7500;

  logic        host_valid;
  logic [7:0]  host_channel;
  logic [63:0] host_data;
  logic        host_take;
  logic [2:0]  ev_drop;
  logic [2:0]  ev_trace;

  logic        in_valid [3];
  logic [7:0]  in_channel [3];
  logic [63:0] in_data [3];
  logic        in_take [3];
  logic        out_valid [3];
  logic [7:0]  out_channel [3];
  logic [63:0] out_data [3];
  logic        room_valid [3];
  logic [3:0]  room_count [3];

  crossbar dut (
    .clk (clk), .rst (rst),
    .port_connected (connected), .port_lanes_up (lanes_up),
    .quiesce_req (quiesce_req), .quiesced (quiesced),
    .rt_write (1'b0), .rt_address (8'd0), .rt_wdata (6'd0), .rt_rdata (),
    .ev_no_route (), .ev_discard (),
    .bc_enable (bc_enable), .bc_stall_time (stall_time),
    .host_bc_valid (host_valid), .host_bc_channel (host_channel),
    .host_bc_data (host_data), .host_bc_take (host_take),
    .ev_bc_drop (ev_drop), .ev_bc_drop_trace (ev_trace),
    .in0_head_valid (8'd0), .in0_head_header (256'd0), .in0_grant (), .in0_grant_vc (),
    .in0_valid (1'b0), .in0_data (32'd0), .in0_last (1'b0),
    .out0_valid (), .out0_vc (), .out0_data (), .out0_last (),
    .out0_room_valid (1'b0), .out0_room_vc (3'd0), .out0_room_count (10'd0),
    .in1_head_valid (8'd0), .in1_head_header (256'd0), .in1_grant (), .in1_grant_vc (),
    .in1_valid (1'b0), .in1_data (32'd0), .in1_last (1'b0),
    .out1_valid (), .out1_vc (), .out1_data (), .out1_last (),
    .out1_room_valid (1'b0), .out1_room_vc (3'd0), .out1_room_count (10'd0),
    .in2_head_valid (8'd0), .in2_head_header (256'd0), .in2_grant (), .in2_grant_vc (),
    .in2_valid (1'b0), .in2_data (32'd0), .in2_last (1'b0),
    .out2_valid (), .out2_vc (), .out2_data (), .out2_last (),
    .out2_room_valid (1'b0), .out2_room_vc (3'd0), .out2_room_count (10'd0),
    .in0_bc_valid (in_valid[0]), .in0_bc_channel (in_channel[0]), .in0_bc_data (in_data[0]),
    .in0_bc_take (in_take[0]), .out0_bc_valid (out_valid[0]), .out0_bc_channel (out_channel[0]),
    .out0_bc_data (out_data[0]), .out0_bc_room_valid (room_valid[0]), .out0_bc_room_count (room_count[0]),
    .in1_bc_valid (in_valid[1]), .in1_bc_channel (in_channel[1]), .in1_bc_data (in_data[1]),
    .in1_bc_take (in_take[1]), .out1_bc_valid (out_valid[1]), .out1_bc_channel (out_channel[1]),
    .out1_bc_data (out_data[1]), .out1_bc_room_valid (room_valid[1]), .out1_bc_room_count (room_count[1]),
    .in2_bc_valid (in_valid[2]), .in2_bc_channel (in_channel[2]), .in2_bc_data (in_data[2]),
    .in2_bc_take (in_take[2]), .out2_bc_valid (out_valid[2]), .out2_bc_channel (out_channel[2]),
    .out2_bc_data (out_data[2]), .out2_bc_room_valid (room_valid[2]), .out2_bc_room_count (room_count[2])
  );

  int cycle = 0;
  int errors = 0;

  task automatic fail(string check, string text);
    errors++;
    $display("ERROR %s %0d: %s", check, cycle, text);
  endtask

  // sources: 0 to 2 the receive BC queues, 3 the host; a message carries its
  // source in the channel and its sequence number in the data
  int sent [4];
  int offered [4];
  int offer_rate = 30;
  logic [2:0] stopped = 3'b000;
  int latency_start = -1;
  int latency = -1;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      in_valid[p]   = sent[p] < offered[p];
      in_channel[p] = 8'(p);
      in_data[p]    = 64'(sent[p]);
    end
    host_valid   = sent[3] < offered[3];
    host_channel = 8'd3;
    host_data    = 64'(sent[3]);
  end

  // transmit BC queues of the outputs, drained at random
  int held [3];
  int delivered [3];
  int dropped [3];
  int traced [3];
  int last_seq [3][4];
  int owed [3];

  always @(posedge clk) begin
    cycle++;
    for (int p = 0; p < 3; p++) begin
      if (in_take[p] && !in_valid[p])
        fail("take", $sformatf("input %0d taken while empty", p));
      if (in_take[p]) begin
        if (p == 0 && latency_start < 0)
          latency_start = cycle;
        sent[p] <= sent[p] + 1;
      end
    end
    if (host_take)
      sent[3] <= sent[3] + 1;

    for (int p = 0; p < 3; p++) begin
      room_valid[p] <= 1'b0;
      if (out_valid[p]) begin
        int source;
        int seq;
        source = int'(out_channel[p]);
        seq    = int'(out_data[p]);
        if (held[p] >= 8)
          fail("overflow", $sformatf("output %0d got a message with 8 held", p));
        if (source == p)
          fail("echo", $sformatf("output %0d got its own message", p));
        if (source > 3 || seq <= last_seq[p][source])
          fail("order", $sformatf("output %0d source %0d seq %0d after %0d", p, source, seq,
                                  last_seq[p][source]));
        else
          last_seq[p][source] = seq;
        if (latency < 0 && latency_start >= 0 && source == 0)
          latency = cycle - latency_start;
        held[p]++;
        delivered[p]++;
      end
      if (ev_trace[p] && !ev_drop[p])
        fail("trace", $sformatf("output %0d traced without a drop", p));
      if (ev_drop[p])
        dropped[p]++;
      if (ev_trace[p])
        traced[p]++;
      // a quiesced port is reset, which empties its queue without returns
      if (quiesced[p])
        held[p] = 0;
      else if (held[p] > 0 && !stopped[p] && $urandom_range(99) < 40) begin
        int count;
        count = $urandom_range(held[p] > 3 ? 3 : held[p], 1);
        held[p]       -= count;
        room_valid[p] <= 1'b1;
        room_count[p] <= 4'(count);
      end
    end

    for (int s = 0; s < 4; s++)
      if (!rst && offered[s] < 100000 && $urandom_range(99) < offer_rate)
        offered[s] <= offered[s] + 1;
  end

  task automatic settle();
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 200) begin
      @(posedge clk);
      quiet_cycles = (sent[0] == offered[0] && sent[1] == offered[1] && sent[2] == offered[2] &&
                      sent[3] == offered[3]) ? quiet_cycles + 1 : 0;
    end
  endtask

  // every output accounts for every message of the other sources
  task automatic account(string phase);
    for (int p = 0; p < 3; p++) begin
      owed[p] = sent[0] + sent[1] + sent[2] + sent[3] - sent[p];
      if (delivered[p] + dropped[p] != owed[p])
        fail("count", $sformatf("%s: output %0d delivered %0d dropped %0d of %0d", phase, p,
                                delivered[p], dropped[p], owed[p]));
      $display("%s: output %0d delivered %0d dropped %0d traced %0d of %0d", phase, p,
               delivered[p], dropped[p], traced[p], owed[p]);
    end
  endtask

  task automatic run(int cycles);
    offer_rate = 30;
    repeat (cycles) @(posedge clk);
    offer_rate = 0;
    settle();
  endtask

  initial begin
    for (int p = 0; p < 3; p++) begin
      held[p] = 0;
      delivered[p] = 0;
      dropped[p] = 0;
      traced[p] = 0;
      room_valid[p] = 0;
      room_count[p] = 0;
      for (int s = 0; s < 4; s++)
        last_seq[p][s] = -1;
    end
    for (int s = 0; s < 4; s++) begin
      sent[s] = 0;
      offered[s] = 0;
    end
    offer_rate = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // latency on an idle path
    repeat (4) @(posedge clk);
    offered[0] <= 1;
    repeat (40) @(posedge clk);
    $display("latency from take to out_bc_valid: %0d cycles", latency);
    if (latency < 0)
      fail("latency", "no copy arrived");

    // full load, every port enabled, nothing may be dropped
    run(4000);
    account("load");
    for (int p = 0; p < 3; p++)
      if (dropped[p] != 0)
        fail("count", $sformatf("output %0d dropped %0d with room", p, dropped[p]));

    // port 2 disabled: its copies are dropped untraced
    bc_enable <= 3'b011;
    run(2000);
    account("disabled");
    bc_enable <= 3'b111;

    // port 1 stops draining: after the stall time its copies are dropped
    // and traced, and the others keep going
    stall_time <= 16'd50;
    stopped <= 3'b010;
    run(3000);
    account("stalled");
    if (traced[1] == 0)
      fail("stall", "no traced drop on the stalled output");
    stopped <= 3'b000;

    // quiesce port 0 under load: it must report quiesced and get no copy
    offer_rate = 30;
    quiesce_req <= 3'b001;
    begin
      int start;
      start = cycle;
      while (!quiesced[0] && cycle - start < 200)
        @(posedge clk);
      if (!quiesced[0])
        fail("quiesce", "port 0 not quiesced");
      repeat (500) begin
        @(posedge clk);
        if (out_valid[0])
          fail("quiesce", "copy to quiesced port 0");
      end
    end
    quiesce_req <= 3'b000;
    offer_rate = 0;
    settle();
    account("quiesce");

    if (errors == 0)
      $display("xbar_bc_self: PASS");
    else
      $display("xbar_bc_self: FAIL, %0d errors", errors);
    $finish;
  end

  // limit
  initial begin
    #2ms;
    $display("ERROR timeout");
    $finish;
  end

endmodule
