`timescale 1ps / 1ps

module head_latency_tb;
  import router_pkg::*;

  localparam time PERIOD = 13334;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #(PERIOD / 2) clk = ~clk;

  logic        ml_rx_valid   = 1'b0;
  logic [31:0] ml_rx_data    = '0;
  logic        ml_rx_control = 1'b0;
  logic        ml_rx_error   = 1'b0;
  logic        ml_rx_switch  = 1'b0;
  logic        ml_tx_reported = 1'b0;

  logic [7:0]   head_valid;
  logic [255:0] head_header;
  logic         xin_grant;
  logic [2:0]   xin_grant_vc;
  logic         xin_valid;
  logic [31:0]  xin_data;
  logic         xin_last;

  logic [7:0]  expected_seq;
  logic        ack_due;
  logic        ack_sent = 1'b0;
  logic        nack_request;
  logic        nack_repeat;
  logic        nack_sent = 1'b0;
  logic        resend_request;
  logic [63:0] granted;
  logic [7:0]  fct_due;
  logic        fct_sent    = 1'b0;
  logic [2:0]  fct_sent_vc = '0;
  logic        rx_ack, rx_nack, rx_nack_repeat, rx_fct, rx_fct_bc;
  logic [7:0]  rx_ack_seq, rx_fct_count;
  logic [2:0]  rx_fct_vc;

  logic disconnect = 1'b0;
  logic up, session_clear;
  logic rx_link_reset, rx_link_reset_step, rx_link_reset_answer;
  logic [1:0] rx_link_reset_session;
  logic send_request, request_step, send_answer, answer_step;
  logic [1:0] request_session, answer_session;
  logic request_sent = 1'b0;
  logic answer_sent  = 1'b0;
  logic ev_crc_error, ev_sequence_error, ev_packet_in, ev_malformed, ev_parity_error, ev_link_reset;

  logic         bc_enable = 1'b0;
  logic [7:0]   bc_granted;
  logic         bc_fct_due;
  logic         bc_fct_sent = 1'b0;
  logic         bc_in_valid;
  logic [7:0]   bc_in_channel;
  logic [63:0]  bc_in_data;
  logic         bc_in_take = 1'b0;
  logic [7:0]   bc_last_channel;
  logic [63:0]  bc_last_data;
  logic         ev_bc_received;
  logic [3:0]   bc_lost;

  link_rx dut (.*);
  link_session session (.*);

  // crossbar with the link on input 0
  logic        rt_write = 1'b0;
  logic [7:0]  rt_address = '0;
  logic [5:0]  rt_wdata = '0;
  logic        out_valid [3];
  logic [2:0]  out_vc [3];
  logic [31:0] out_data [3];
  logic        out_last [3];
  logic        room_valid [3];
  logic [2:0]  room_vc [3];
  logic [9:0]  room_count [3];
  logic        hold_room [3];

  crossbar xbar (
    .clk(clk), .rst(rst),
    .port_connected(3'b111), .port_lanes_up(3'b111), .quiesce_req(3'b000), .quiesced(),
    .rt_write(rt_write), .rt_address(rt_address), .rt_wdata(rt_wdata), .rt_rdata(),
    .ev_no_route(), .ev_discard(),
    .bc_enable(3'd0), .bc_stall_time(16'd0), .host_bc_valid(1'b0), .host_bc_channel(8'd0),
    .host_bc_data(64'd0), .host_bc_take(), .ev_bc_drop(), .ev_bc_drop_trace(),
    .in0_head_valid(head_valid), .in0_head_header(head_header), .in0_grant(xin_grant),
    .in0_grant_vc(xin_grant_vc), .in0_valid(xin_valid), .in0_data(xin_data), .in0_last(xin_last),
    .out0_valid(out_valid[0]), .out0_vc(out_vc[0]), .out0_data(out_data[0]), .out0_last(out_last[0]),
    .out0_room_valid(room_valid[0]), .out0_room_vc(room_vc[0]), .out0_room_count(room_count[0]),
    .in0_bc_valid(1'b0), .in0_bc_channel(8'd0), .in0_bc_data(64'd0), .in0_bc_take(),
    .out0_bc_valid(), .out0_bc_channel(), .out0_bc_data(), .out0_bc_room_valid(1'b0),
    .out0_bc_room_count(4'd0),
    .in1_head_valid(8'd0), .in1_head_header(256'd0), .in1_grant(), .in1_grant_vc(),
    .in1_valid(1'b0), .in1_data(32'd0), .in1_last(1'b0),
    .out1_valid(out_valid[1]), .out1_vc(out_vc[1]), .out1_data(out_data[1]), .out1_last(out_last[1]),
    .out1_room_valid(room_valid[1]), .out1_room_vc(room_vc[1]), .out1_room_count(room_count[1]),
    .in1_bc_valid(1'b0), .in1_bc_channel(8'd0), .in1_bc_data(64'd0), .in1_bc_take(),
    .out1_bc_valid(), .out1_bc_channel(), .out1_bc_data(), .out1_bc_room_valid(1'b0),
    .out1_bc_room_count(4'd0),
    .in2_head_valid(8'd0), .in2_head_header(256'd0), .in2_grant(), .in2_grant_vc(),
    .in2_valid(1'b0), .in2_data(32'd0), .in2_last(1'b0),
    .out2_valid(out_valid[2]), .out2_vc(out_vc[2]), .out2_data(out_data[2]), .out2_last(out_last[2]),
    .out2_room_valid(room_valid[2]), .out2_room_vc(room_vc[2]), .out2_room_count(room_count[2]),
    .in2_bc_valid(1'b0), .in2_bc_channel(8'd0), .in2_bc_data(64'd0), .in2_bc_take(),
    .out2_bc_valid(), .out2_bc_channel(), .out2_bc_data(), .out2_bc_room_valid(1'b0),
    .out2_bc_room_count(4'd0)
  );

  int cycle = 0;
  int errors = 0;
  int expected_latency;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string check, input string message);
    errors++;
    $display("ERROR %s: %s", check, message);
  endfunction

  // each output word frees its room at once, unless held
  int held_words [3];

  always @(posedge clk)
    for (int p = 0; p < 3; p++) begin
      room_valid[p] <= 1'b0;
      room_vc[p]    <= 3'd0;
      room_count[p] <= 10'd0;
      if (rst)
        held_words[p] = 0;
      else begin
        if (out_valid[p])
          held_words[p]++;
        if (!hold_room[p] && held_words[p] != 0) begin
          room_valid[p] <= 1'b1;
          room_count[p] <= 10'(held_words[p]);
          held_words[p] = 0;
        end
      end
    end

  // transmit half
  always @(posedge clk) begin
    ack_sent     <= ack_due && !ack_sent;
    nack_sent    <= nack_request && !nack_repeat;
    request_sent <= send_request && !request_sent;
    answer_sent  <= send_answer && !answer_sent;
    fct_sent     <= 1'b0;
    if (!fct_sent && fct_due != '0)
      for (int v = 7; v >= 0; v--)
        if (fct_due[v]) begin
          fct_sent    <= 1'b1;
          fct_sent_vc <= 3'(v);
        end
  end

  // VC 0 events: buffer writes by address, boundary moves, heads shown, grants
  int          write_cycle [int];
  int          boundary_cycle [$];
  int          boundary_value [$];
  int          shown_cycle [$];
  int          grant_cycle [$];
  logic [10:0] boundary_last = '0;
  logic        shown_last = 1'b0;
  int          link_errors = 0;

  always @(posedge clk)
    if (!rst) begin
      if (dut.write_vc[0])
        write_cycle[int'(dut.write_address)] = cycle;
      if (dut.boundary[0] != boundary_last) begin
        boundary_cycle.push_back(cycle);
        boundary_value.push_back(int'(dut.boundary[0]));
      end
      boundary_last = dut.boundary[0];
      if (head_valid[0] && !shown_last)
        shown_cycle.push_back(cycle);
      shown_last = head_valid[0];
      if (dut.start[0])
        grant_cycle.push_back(cycle);
      link_errors += int'(ev_crc_error) + int'(ev_sequence_error) + int'(ev_malformed);
    end

  // partner
  int          next_seq = 0;
  int          address = 0;
  int          packet_end [$];
  int          packet_words [$];
  logic [31:0] pending [$];

  task automatic put(input logic [31:0] data, input logic control);
    @(negedge clk);
    ml_rx_valid   = 1'b1;
    ml_rx_data    = data;
    ml_rx_control = control;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      ml_rx_valid = 1'b0;
    end
  endtask

  task automatic add_packet(input int dest, input int length);
    int words;
    words = 1 + (length + 3) / 4;
    pending.push_back({8'(packet_end.size()), 16'(length), 8'(dest)});
    for (int i = 1; i < words; i++)
      pending.push_back(32'(i) * 32'h0101_0101);
    address += words;
    packet_end.push_back(address - 1);
    packet_words.push_back(words);
  endtask

  // a frame of up to count pending words
  task automatic send_frame(input int count);
    logic [15:0] crc;
    word_t       sdf;
    sdf = sdf_word(3'd0, 8'(next_seq));
    next_seq++;
    crc = crc16_word(CRC16_INIT, sdf.data);
    put(sdf.data, 1'b1);
    for (int i = 0; i < count && pending.size() != 0; i++) begin
      logic [31:0] w;
      w = pending.pop_front();
      put(w, 1'b0);
      crc = crc16_word(crc, w);
    end
    put(edf_word(crc).data, 1'b1);
    idle(1);
  endtask

  task automatic link_reset(input bit step, input bit answer, input logic [1:0] session_number);
    put(link_reset_word(step, answer, session_number).data, 1'b1);
    idle(8);
  endtask

  task automatic table_write(input int entry, input logic [5:0] value);
    @(negedge clk);
    rt_write   = 1'b1;
    rt_address = 8'(entry);
    rt_wdata   = value;
    @(negedge clk);
    rt_write = 1'b0;
  endtask

  function automatic int boundary_at(input int packet);
    foreach (boundary_value[i])
      if (boundary_value[i] > packet_end[packet])
        return boundary_cycle[i];
    return -1;
  endfunction

  function automatic void show(input string name, input int packet);
    $display("%s: packet %0d of %0d words, last word written %0d, boundary %0d, shown %0d, granted %0d",
             name, packet, packet_words[packet], write_cycle[packet_end[packet]],
             boundary_at(packet), shown_cycle[packet], grant_cycle[packet]);
  endfunction

  // last word written to the grant, for a packet that ends its frame on an idle input
  task automatic expect_latency(input string name, input int packet);
    int latency;
    show(name, packet);
    latency = grant_cycle[packet] - write_cycle[packet_end[packet]];
    $display("%s: latency %0d cycles", name, latency);
    if (latency != expected_latency)
      fail("latency", $sformatf("%s: %0d cycles from the last word to the grant, expected %0d",
                                name, latency, expected_latency));
  endtask

  task automatic expect_turn(input string check, input string name, input int packet, input int turn);
    int got;
    show(name, packet);
    got = grant_cycle[packet] - grant_cycle[packet - 1];
    $display("%s: turn %0d cycles", name, got);
    if (got != turn)
      fail(check, $sformatf("%s: grant %0d cycles after the one before, expected %0d", name, got, turn));
  endtask

  logic [1:0] own_session;

  initial begin
    if (!$value$plusargs("head_latency=%d", expected_latency))
      $fatal(1, "head_latency: no +head_latency given");
    for (int p = 0; p < 3; p++)
      hold_room[p] = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // destination 1 to port 1 and 2 to port 2, both on VC 0
    table_write(1, {1'b1, 2'd1, 3'd0});
    table_write(2, {1'b1, 2'd2, 3'd0});

    idle(20);
    own_session = request_session;
    link_reset(1'b0, 1'b0, 2'd3);
    link_reset(1'b0, 1'b1, own_session);
    link_reset(1'b1, 1'b0, 2'd3);
    link_reset(1'b1, 1'b1, own_session);
    if (!up)
      $fatal(1, "head_latency: link not up after the handshake");
    idle(60);

    // one packet into an empty buffer
    add_packet(1, 64);
    send_frame(64);
    idle(100);
    expect_latency("alone", 0);

    // two packets in one frame: the second is read ahead
    add_packet(2, 64);
    add_packet(1, 64);
    send_frame(64);
    idle(100);
    expect_turn("ahead", "same frame", 2, 17);

    // the next packet completes while a long one streams
    add_packet(2, 1024);
    for (int f = 0; f < 5; f++)
      send_frame(64);
    idle(30);
    add_packet(1, 64);
    send_frame(64);
    idle(400);
    expect_latency("long", 3);
    expect_turn("late", "during a stream", 4, 257 + 14);

    // the next packet completes while its head waits for room
    hold_room[1] = 1'b1;
    add_packet(1, 1980);
    for (int f = 0; f < 8; f++)
      send_frame(64);
    idle(600);
    add_packet(1, 64);
    send_frame(64);
    idle(40);
    add_packet(2, 64);
    send_frame(64);
    idle(100);
    hold_room[1] = 1'b0;
    idle(200);
    expect_turn("late", "during a wait for room", 7, 17 + 14);

    if (link_errors != 0)
      fail("link", $sformatf("%0d frame or header errors", link_errors));
    if (grant_cycle.size() != packet_end.size())
      fail("grants", $sformatf("%0d grants for %0d packets", grant_cycle.size(), packet_end.size()));
    if (errors != 0)
      $fatal(1, "head_latency: FAIL, %0d errors", errors);
    $display("head_latency: PASS");
    $finish;
  end

endmodule
