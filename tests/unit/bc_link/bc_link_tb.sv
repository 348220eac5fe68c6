`timescale 1ns / 1ps

module bc_link_tb;
  import router_pkg::*;

  localparam int DELAY = 24;
  localparam int ROOM  = 8;
  localparam int LIMIT = 200000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  string name;
  int    errors = 0;
  int    cycle = 0;

  task automatic fail(input string check, input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %s cycle %0d: %s", check, cycle, text);
    if (errors >= 30)
      $fatal(1, "bc_link: FAIL, stopped after %0d errors", errors);
  endtask

  // two ends
  logic        rst [2];
  logic        disconnect [2];
  logic        up [2];
  logic        tx_valid [2];
  logic        tx_ready [2];
  logic [31:0] tx_data [2];
  logic        tx_control [2];
  logic        rx_valid [2];
  logic [31:0] rx_data [2];
  logic        rx_control [2];
  logic        rx_error [2];
  logic        rx_switch [2];
  logic [7:0]  head_valid [2];
  logic [255:0] head_header [2];
  logic        xin_grant [2];
  logic [2:0]  xin_grant_vc [2];
  logic        xin_valid [2];
  logic [31:0] xin_data [2];
  logic        xin_last [2];
  logic        xout_valid [2];
  logic [2:0]  xout_vc [2];
  logic [31:0] xout_data [2];
  logic        xout_last [2];
  logic        room_valid [2];
  logic [2:0]  room_vc [2];
  logic [9:0]  room_count [2];
  logic        bc_enable [2];
  logic        bc_out_valid [2];
  logic [7:0]  bc_out_channel [2];
  logic [63:0] bc_out_data [2];
  logic        bc_room_valid [2];
  logic [3:0]  bc_room_count [2];
  logic        bc_in_valid [2];
  logic [7:0]  bc_in_channel [2];
  logic [63:0] bc_in_data [2];
  logic        bc_in_take [2];
  logic [7:0]  bc_last_channel [2];
  logic [63:0] bc_last_data [2];
  logic [14:0] events [2];

  for (genvar e = 0; e < 2; e++) begin : ends
    link_layer #(.FIRST_SESSION(2'(2 * e))) dut (
      .clk               (clk),
      .rst               (rst[e]),
      .rst_count         (rst[e]),
      .disconnect        (disconnect[e]),
      .up                (up[e]),
      .ml_tx_valid       (tx_valid[e]),
      .ml_tx_ready       (tx_ready[e]),
      .ml_tx_data        (tx_data[e]),
      .ml_tx_control     (tx_control[e]),
      .ml_rx_valid       (rx_valid[e]),
      .ml_rx_data        (rx_data[e]),
      .ml_rx_control     (rx_control[e]),
      .ml_rx_error       (rx_error[e]),
      .ml_rx_switch      (rx_switch[e]),
      .ml_tx_reported    (1'b0),
      .head_valid        (head_valid[e]),
      .head_header       (head_header[e]),
      .xin_grant         (xin_grant[e]),
      .xin_grant_vc      (xin_grant_vc[e]),
      .xin_valid         (xin_valid[e]),
      .xin_data          (xin_data[e]),
      .xin_last          (xin_last[e]),
      .xout_valid        (xout_valid[e]),
      .xout_vc           (xout_vc[e]),
      .xout_data         (xout_data[e]),
      .xout_last         (xout_last[e]),
      .room_valid        (room_valid[e]),
      .room_vc           (room_vc[e]),
      .room_count        (room_count[e]),
      .retry_timeout     (16'd2400),
      .vc_priority       (16'h0000),
      .vc_reserved       (64'd0),
      .bc_enable         (bc_enable[e]),
      .bc_out_valid      (bc_out_valid[e]),
      .bc_out_channel    (bc_out_channel[e]),
      .bc_out_data       (bc_out_data[e]),
      .bc_room_valid     (bc_room_valid[e]),
      .bc_room_count     (bc_room_count[e]),
      .bc_in_valid       (bc_in_valid[e]),
      .bc_in_channel     (bc_in_channel[e]),
      .bc_in_data        (bc_in_data[e]),
      .bc_in_take        (bc_in_take[e]),
      .bc_last_channel   (bc_last_channel[e]),
      .bc_last_data      (bc_last_data[e]),
      .ev_frame_sent     (events[e][0]),
      .ev_frame_resent   (events[e][1]),
      .ev_nack_sent      (events[e][2]),
      .ev_nack_received  (events[e][3]),
      .ev_crc_error      (events[e][4]),
      .ev_sequence_error (events[e][5]),
      .ev_retry_timeout  (events[e][6]),
      .ev_parity_error   (events[e][7]),
      .ev_packet_in      (events[e][8]),
      .ev_packet_out     (events[e][9]),
      .ev_link_reset     (events[e][10]),
      .ev_malformed      (events[e][11]),
      .ev_bc_received    (events[e][12]),
      .ev_bc_sent        (events[e][13]),
      .ev_bc_lost        (events[e][14])
    );
  end

  localparam int BC_RECEIVED = 12, BC_SENT = 13, BC_LOST = 14;
  int count [2][15];

  // messages: sending end in byte 7, serial in bytes 6 to 3, a check value below
  function automatic logic [7:0] channel_of(input int e, input int serial);
    return 8'(serial * 29 + e * 77 + 3);
  endfunction

  function automatic logic [63:0] data_of(input int e, input int serial);
    return {8'(e), 32'(serial), 24'(serial * 32'h9E3779B1 ^ e * 32'h85EBCA77)};
  endfunction

  int  to_send [2];
  int  written [2];
  int  bc_room [2];
  int  received [2];
  int  take_rate [2];
  bit  taking [2];

  task automatic bc_source(input int e);
    bc_out_valid[e]   = 1'b0;
    bc_out_channel[e] = '0;
    bc_out_data[e]    = '0;
    if (rst[e] || written[e] >= to_send[e] || bc_room[e] == 0 || $urandom_range(0, 3) == 0)
      return;
    bc_out_valid[e]   = 1'b1;
    bc_out_channel[e] = channel_of(e, written[e]);
    bc_out_data[e]    = data_of(e, written[e]);
    written[e]++;
    bc_room[e]--;
  endtask

  task automatic bc_sink(input int e);
    int far;
    far = 1 - e;
    if (bc_room_valid[e]) begin
      if (bc_room_count[e] == 0 || bc_room_count[e] > 8)
        fail("room", $sformatf("end %0d returned room of %0d", e, bc_room_count[e]));
      bc_room[e] += bc_room_count[e];
      if (bc_room[e] > ROOM)
        fail("room", $sformatf("end %0d returned room to %0d, above %0d", e, bc_room[e], ROOM));
    end
    // the message is checked when the take is driven, because the link
    // layer removes it at the next rising edge and shows the next one
    bc_in_take[e] = taking[e] && bc_in_valid[e] && $urandom_range(0, 99) < take_rate[e];
    if (bc_in_take[e]) begin
      if (bc_in_data[e] != data_of(far, received[e]) || bc_in_channel[e] != channel_of(far, received[e]))
        fail("order", $sformatf("end %0d got channel %h data %h, expected message %0d of end %0d", e,
                                bc_in_channel[e], bc_in_data[e], received[e], far));
      received[e]++;
      if (received[e] > written[far])
        fail("duplicate", $sformatf("end %0d took %0d messages of %0d written", e, received[e], written[far]));
    end
  endtask

  // data traffic: packets of one to sixteen words on every VC, checked by serial
  int room [2][8];
  bit busy [2];
  int source_vc [2];
  int source_left [2];
  int packets_sent [2][8];
  int packets_received [2][8];
  bit data_on = 1'b1;
  bit streaming [2];
  int stream_vc [2];
  int stream_words [2];

  task automatic data_source(input int e);
    xout_valid[e] = 1'b0;
    xout_last[e]  = 1'b0;
    xout_vc[e]    = '0;
    xout_data[e]  = '0;
    if (rst[e])
      return;
    if (!busy[e]) begin
      int vc;
      int length;
      vc     = $urandom_range(0, 7);
      length = $urandom_range(1, 60);
      if (!data_on || room[e][vc] < 1 + (length + 3) / 4)
        return;
      room[e][vc] -= 1 + (length + 3) / 4;
      source_vc[e]   = vc;
      source_left[e] = 1 + (length + 3) / 4;
      busy[e]        = 1'b1;
      xout_data[e]   = {8'(packets_sent[e][vc]), 16'(length), 8'(packets_sent[e][vc] >> 8)};
      packets_sent[e][vc]++;
    end else
      xout_data[e] = 32'(source_left[e]) ^ 32'hA5A50000;
    xout_valid[e] = 1'b1;
    xout_vc[e]    = 3'(source_vc[e]);
    source_left[e]--;
    xout_last[e]  = source_left[e] == 0;
    busy[e]       = source_left[e] != 0;
  endtask

  task automatic data_sink(input int e);
    int far;
    far = 1 - e;
    if (room_valid[e])
      room[e][room_vc[e]] += room_count[e];
    if (xin_valid[e]) begin
      if (stream_words[e] == 0) begin
        if (xin_data[e][31:24] != 8'(packets_received[e][stream_vc[e]]))
          fail("data", $sformatf("end %0d VC %0d packet %0d has header %h", e, stream_vc[e],
                                 packets_received[e][stream_vc[e]], xin_data[e]));
        packets_received[e][stream_vc[e]]++;
      end
      stream_words[e]++;
      if (xin_last[e]) begin
        streaming[e]    = 1'b0;
        stream_words[e] = 0;
      end
    end
    xin_grant[e]    = 1'b0;
    xin_grant_vc[e] = '0;
    if (!streaming[e] && !xin_grant[e])
      for (int v = 0; v < 8; v++)
        if (!streaming[e] && head_valid[e][v]) begin
          xin_grant[e]    = 1'b1;
          xin_grant_vc[e] = 3'(v);
          streaming[e]    = 1'b1;
          stream_vc[e]    = v;
        end
  endtask

  // the line: words delayed, a word marked erroneous on request
  typedef struct {
    logic [31:0] data;
    bit          control;
    bit          error;
    int          due;
  } line_t;

  line_t line [2][$];
  int    corrupt_position [2];
  int    corrupt_left [2];
  int    frame_position [2];
  bit    in_bc_frame [2];
  int    bc_data_words [2];
  int    bc_frames_seen [2];
  int    bc_fct_seen [2];
  int    bc_aborts_seen [2];

  function automatic bit is_code(input logic [31:0] data, input bit control, input logic [7:0] code);
    return control && data[7:0] == code;
  endfunction

  // BC frames on the line: BC word, two data words, EDF, or ended early by EDF_ABORT
  task automatic monitor(input int e, input logic [31:0] data, input bit control);
    if (is_code(data, control, K_FCT) && data[11])
      bc_fct_seen[e]++;
    if (is_code(data, control, K_BC)) begin
      if (in_bc_frame[e])
        fail("framing", $sformatf("end %0d sent a BC word inside a BC frame", e));
      in_bc_frame[e]   = 1'b1;
      bc_data_words[e] = 0;
      bc_frames_seen[e]++;
    end else if (in_bc_frame[e] && !control)
      bc_data_words[e]++;
    else if (in_bc_frame[e] && is_code(data, control, K_EDF)) begin
      if (bc_data_words[e] != 2)
        fail("framing", $sformatf("end %0d ended a BC frame with EDF after %0d data words", e, bc_data_words[e]));
      in_bc_frame[e] = 1'b0;
    end else if (in_bc_frame[e] && is_code(data, control, K_EDF_ABORT)) begin
      if (bc_data_words[e] > 2)
        fail("framing", $sformatf("end %0d aborted a BC frame after %0d data words", e, bc_data_words[e]));
      in_bc_frame[e] = 1'b0;
      bc_aborts_seen[e]++;
    end else if (in_bc_frame[e] && is_code(data, control, K_SDF))
      fail("framing", $sformatf("end %0d started a data frame inside a BC frame", e));
  endtask

  task automatic channel_send(input int e, input logic [31:0] data, input bit control);
    line_t word;
    bit    frame_word;
    word = '{data, control, 1'b0, cycle + DELAY};
    frame_word = is_code(data, control, K_BC) || (in_bc_frame[e] && (!control || is_code(data, control, K_EDF)));
    if (is_code(data, control, K_BC))
      frame_position[e] = 0;
    if (frame_word && corrupt_left[e] > 0 && frame_position[e] == corrupt_position[e]) begin
      word.error = 1'b1;
      corrupt_left[e]--;
    end
    if (frame_word)
      frame_position[e]++;
    line[e].push_back(word);
  endtask

  task automatic channel_deliver(input int e);
    int far;
    far = 1 - e;
    rx_valid[far]   = 1'b0;
    rx_data[far]    = '0;
    rx_control[far] = 1'b0;
    rx_error[far]   = 1'b0;
    if (line[e].size() != 0 && line[e][0].due <= cycle) begin
      line_t word;
      word = line[e].pop_front();
      rx_valid[far]   = 1'b1;
      rx_data[far]    = word.data;
      rx_control[far] = word.control;
      rx_error[far]   = word.error;
    end
  endtask

  // a map switch at end 0 asks for a resend in a chosen cycle
  int switch_at = -1;

  task automatic step();
    @(negedge clk);
    for (int e = 0; e < 2; e++) begin
      if (tx_valid[e] && tx_ready[e]) begin
        channel_send(e, tx_data[e], tx_control[e]);
        monitor(e, tx_data[e], tx_control[e]);
      end
      for (int k = 0; k < 15; k++)
        if (events[e][k])
          count[e][k]++;
      bc_sink(e);
      bc_source(e);
      data_sink(e);
      data_source(e);
      tx_ready[e] = $urandom_range(0, 9) != 0;
    end
    for (int e = 0; e < 2; e++)
      channel_deliver(e);
    rx_switch[0] = cycle == switch_at;
    rx_switch[1] = 1'b0;
    cycle++;
    if (cycle > LIMIT)
      $fatal(1, "bc_link: FAIL, cycle limit %0d", LIMIT);
  endtask

  task automatic start();
    for (int e = 0; e < 2; e++) begin
      rst[e] = 1'b1;
      disconnect[e] = 1'b0;
      bc_enable[e] = 1'b1;
      bc_room[e] = ROOM;
      to_send[e] = 0;
      written[e] = 0;
      received[e] = 0;
      take_rate[e] = 50;
      taking[e] = 1'b1;
      bc_in_take[e] = 1'b0;
      busy[e] = 1'b0;
      streaming[e] = 1'b0;
      stream_words[e] = 0;
      line[e] = {};
      in_bc_frame[e] = 1'b0;
      corrupt_left[e] = 0;
      for (int v = 0; v < 8; v++) begin
        room[e][v] = 512;
        packets_sent[e][v] = 0;
        packets_received[e][v] = 0;
      end
      for (int k = 0; k < 15; k++)
        count[e][k] = 0;
      bc_frames_seen[e] = 0;
      bc_fct_seen[e] = 0;
      bc_aborts_seen[e] = 0;
    end
    repeat (10) step();
    rst[0] = 1'b0;
    rst[1] = 1'b0;
    for (int i = 0; i < 4000 && !(up[0] && up[1]); i++)
      step();
    if (!(up[0] && up[1]))
      $fatal(1, "bc_link: FAIL, the ends are not up 4000 cycles after reset");
  endtask

  // every message written is taken once, in order, and its room comes back
  task automatic finish_messages(input string check);
    int since;
    since = cycle;
    while ((received[0] < written[1] || received[1] < written[0] || bc_room[0] != ROOM || bc_room[1] != ROOM ||
            written[0] < to_send[0] || written[1] < to_send[1]) && cycle - since < 60000)
      step();
    for (int e = 0; e < 2; e++) begin
      if (received[1 - e] != to_send[e])
        fail(check, $sformatf("end %0d took %0d of the %0d messages of end %0d", 1 - e, received[1 - e], to_send[e], e));
      if (bc_room[e] != ROOM)
        fail("room", $sformatf("end %0d holds room for %0d messages at the end, expected %0d", e, bc_room[e], ROOM));
      if (count[e][BC_SENT] != to_send[e])
        fail("count", $sformatf("end %0d counted %0d first-time BC frames for %0d messages", e, count[e][BC_SENT],
                                to_send[e]));
      if (count[1 - e][BC_RECEIVED] != to_send[e])
        fail("count", $sformatf("end %0d counted %0d BC frames committed for %0d messages", 1 - e,
                                count[1 - e][BC_RECEIVED], to_send[e]));
    end
  endtask

  task automatic finish_data();
    int since;
    bit open;
    data_on = 1'b0;
    since = cycle;
    do begin
      step();
      open = 1'b0;
      for (int e = 0; e < 2; e++)
        for (int v = 0; v < 8; v++)
          open |= packets_received[1 - e][v] != packets_sent[e][v];
    end while (open && cycle - since < 60000);
    for (int e = 0; e < 2; e++)
      for (int v = 0; v < 8; v++)
        if (packets_received[1 - e][v] != packets_sent[e][v])
          fail("data", $sformatf("VC %0d: end %0d got %0d of %0d packets", v, 1 - e, packets_received[1 - e][v],
                                 packets_sent[e][v]));
    data_on = 1'b1;
  endtask

  // messages both ways beside data traffic
  task automatic case_deliver();
    start();
    to_send[0] = 300;
    to_send[1] = 300;
    take_rate[0] = 100;
    take_rate[1] = 20;
    finish_messages("lost");
    finish_data();
    $display("deliver: %0d and %0d BC frames on the line, %0d and %0d BC FCTs", bc_frames_seen[0], bc_frames_seen[1],
             bc_fct_seen[0], bc_fct_seen[1]);
  endtask

  // no BC frame to an end whose enable is clear, and no BC FCT from it
  task automatic case_enable();
    start();
    bc_enable[1] = 1'b0;
    repeat (20) step();
    bc_fct_seen[1] = 0;
    bc_frames_seen[0] = 0;
    to_send[0] = 8;
    repeat (40000) step();
    if (bc_frames_seen[0] != 0)
      fail("credit", $sformatf("end 0 sent %0d BC frames to an end whose enable is clear", bc_frames_seen[0]));
    if (bc_fct_seen[1] != 0)
      fail("credit", $sformatf("end 1 sent %0d BC FCTs with its enable clear", bc_fct_seen[1]));
    if (bc_room[0] != 0)
      fail("credit", $sformatf("end 0 returned room for %0d messages that it could not send", bc_room[0]));
    bc_enable[1] = 1'b1;
    finish_messages("lost");
    finish_data();
  endtask

  // a corrupted word at each position of a BC frame
  task automatic case_corrupt();
    start();
    for (int position = 0; position < 4; position++) begin
      corrupt_position[0] = position;
      corrupt_left[0] = 1;
      to_send[0] += 20;
      finish_messages("lost");
      if (corrupt_left[0] != 0)
        fail("scenario", $sformatf("no BC frame word at position %0d was corrupted", position));
      if (count[0][1] == 0)
        fail("scenario", $sformatf("a corrupted word at position %0d of a BC frame led to no resend", position));
    end
    finish_data();
  endtask

  // BR-1: a resend request in every cycle around a first-time BC frame
  task automatic case_withdraw();
    start();
    for (int offset = -6; offset <= 10; offset++) begin
      int seen;
      int since;
      seen = bc_frames_seen[0];
      since = cycle;
      to_send[0] += 1;
      while (bc_frames_seen[0] == seen && cycle - since < 20000)
        step();
      if (bc_frames_seen[0] == seen) begin
        fail("lost", "end 0 sent no BC frame 20000 cycles after a message was written");
        return;
      end
      switch_at = cycle + offset;
      if (offset < 0)
        switch_at = -1;
      to_send[0] += 6;
      finish_messages("lost");
    end

    // the request timed against the BC word of a frame still to come
    for (int offset = 0; offset < 12; offset++) begin
      to_send[0] += 4;
      switch_at = cycle + 30 + offset;
      finish_messages("lost");
    end
    if (bc_aborts_seen[0] == 0)
      fail("scenario", "no BC frame was withdrawn or aborted by a resend request");
    $display("withdraw: %0d BC frames, %0d ended by EDF_ABORT, %0d resends", bc_frames_seen[0], bc_aborts_seen[0],
             count[0][1]);
    finish_data();
  endtask

  // a disconnection clears both BC queues
  task automatic case_disconnect();
    start();

    // transmit queue held full by an end without credits to give
    bc_enable[1] = 1'b0;
    repeat (20) step();
    to_send[0] = 8;
    repeat (400) step();
    disconnect[0] = 1'b1;
    repeat (400) step();
    if (count[0][BC_LOST] != 8)
      fail("lost", $sformatf("end 0 counted %0d messages lost of the 8 queued at its disconnection", count[0][BC_LOST]));
    if (bc_room[0] != ROOM)
      fail("room", $sformatf("end 0 returned room to %0d after its disconnection", bc_room[0]));
    disconnect[0] = 1'b0;

    // receive queue held full by a crossbar that takes nothing
    start();
    taking[1] = 1'b0;
    to_send[0] = 8;
    repeat (4000) step();
    if (!bc_in_valid[1])
      fail("scenario", "end 1 shows no message before its disconnection");
    disconnect[1] = 1'b1;
    repeat (400) step();
    if (bc_in_valid[1])
      fail("lost", "end 1 still shows a message while disconnected");
    if (count[1][BC_LOST] != 8)
      fail("lost", $sformatf("end 1 counted %0d messages lost of the 8 held at its disconnection", count[1][BC_LOST]));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("case=%s", name))
      name = "deliver";
    for (int e = 0; e < 2; e++) begin
      rx_switch[e] = 1'b0;
      tx_ready[e] = 1'b0;
      rx_valid[e] = 1'b0;
      rx_error[e] = 1'b0;
    end
    case (name)
      "deliver":    case_deliver();
      "enable":     case_enable();
      "corrupt":    case_corrupt();
      "withdraw":   case_withdraw();
      "disconnect": case_disconnect();
      default:      fail("scenario", {"unknown case ", name});
    endcase
    if (errors != 0)
      $fatal(1, "bc_link %s: FAIL, %0d errors", name, errors);
    $display("bc_link %s: PASS, %0d cycles", name, cycle);
    $finish;
  end

endmodule
