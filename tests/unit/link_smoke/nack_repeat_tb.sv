module nack_repeat_tb;
  import router_pkg::*;

  localparam logic [3:0] NONE  = 4'd0;
  localparam logic [3:0] SDF   = 4'd5;
  localparam logic [3:0] DATA  = 4'd6;
  localparam logic [3:0] EDF   = 4'd7;
  localparam logic [3:0] ABORT = 4'd8;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst;
  logic         up;
  logic         session_clear;
  logic         ml_tx_valid;
  logic         ml_tx_ready;
  logic [31:0]  ml_tx_data;
  logic         ml_tx_control;
  logic         xout_valid;
  logic [2:0]   xout_vc;
  logic [31:0]  xout_data;
  logic         xout_last;
  logic         room_valid;
  logic [2:0]   room_vc;
  logic [9:0]   room_count;
  logic         ack_sent;
  logic         nack_request;
  logic         nack_repeat;
  logic         resend_request;
  logic         fct_sent;
  logic [2:0]   fct_sent_vc;
  logic         rx_ack;
  logic         rx_nack;
  logic         rx_nack_repeat;
  logic [7:0]   rx_ack_seq;
  logic         rx_fct;
  logic [2:0]   rx_fct_vc;
  logic [7:0]   rx_fct_count;
  logic         request_sent;
  logic         answer_sent;
  logic [15:0]  retry_timeout;
  logic         ev_frame_sent;
  logic         ev_frame_resent;
  logic         ev_nack_sent;
  logic         ev_nack_received;
  logic         ev_retry_timeout;
  logic         ev_packet_out;
  logic         ev_parity_error;

  link_tx dut (
    .clk              (clk),
    .rst              (rst),
    .up               (up),
    .session_clear    (session_clear),
    .disconnect       (1'b0),
    .bc_enable        (1'b0),
    .ml_tx_valid      (ml_tx_valid),
    .ml_tx_ready      (ml_tx_ready),
    .ml_tx_data       (ml_tx_data),
    .ml_tx_control    (ml_tx_control),
    .xout_valid       (xout_valid),
    .xout_vc          (xout_vc),
    .xout_data        (xout_data),
    .xout_last        (xout_last),
    .room_valid       (room_valid),
    .room_vc          (room_vc),
    .room_count       (room_count),
    .bc_out_valid     (1'b0),
    .bc_out_channel   (8'd0),
    .bc_out_data      (64'd0),
    .bc_room_valid    (),
    .bc_room_count    (),
    .expected_seq     (8'd0),
    .ack_due          (1'b0),
    .ack_sent         (ack_sent),
    .nack_request     (nack_request),
    .nack_repeat      (nack_repeat),
    .resend_request   (resend_request),
    .granted          (64'd0),
    .fct_due          (8'd0),
    .fct_sent         (fct_sent),
    .fct_sent_vc      (fct_sent_vc),
    .bc_granted       (8'd0),
    .bc_fct_due       (1'b0),
    .bc_fct_sent      (),
    .rx_ack           (rx_ack),
    .rx_nack          (rx_nack),
    .rx_nack_repeat   (rx_nack_repeat),
    .rx_ack_seq       (rx_ack_seq),
    .rx_fct           (rx_fct),
    .rx_fct_vc        (rx_fct_vc),
    .rx_fct_count     (rx_fct_count),
    .rx_fct_bc        (1'b0),
    .send_request     (1'b0),
    .request_step     (1'b0),
    .send_answer      (1'b0),
    .answer_step      (1'b0),
    .request_sent     (request_sent),
    .answer_sent      (answer_sent),
    .retry_timeout    (retry_timeout),
    .vc_priority      (16'd0),
    .vc_reserved      (64'd0),
    .ev_frame_sent    (ev_frame_sent),
    .ev_frame_resent  (ev_frame_resent),
    .ev_nack_sent     (ev_nack_sent),
    .ev_nack_received (ev_nack_received),
    .ev_retry_timeout (ev_retry_timeout),
    .ev_packet_out    (ev_packet_out),
    .ev_parity_error  (ev_parity_error),
    .ev_bc_sent       (),
    .bc_lost          ()
  );

  string name;
  int    errors = 0;
  int    cycle = 0;
  int    timeouts = 0;

  task automatic fail(input string check, input string text);
    errors++;
    $display("ERROR %s %s cycle %0d: %s", check, name, cycle, text);
  endtask

  // the line as the multi-lane layer takes it, fct refreshes left out
  string       seen [$];
  int          seen_cycle [$];
  logic [15:0] crc;

  function automatic string decode(input logic [31:0] data, input logic control);
    string kind;
    kind = data[16] ? "NACK" : "ACK";
    if (data[16] && data[17])
      kind = "NACK*";
    if (!control)
      return $sformatf("D(%h)", data);
    case (data[7:0])
      K_SDF:       return $sformatf("SDF(%0d,%0d)", data[10:8], data[23:16]);
      K_EDF:       return "EDF";
      K_EDF_ABORT: return "ABORT";
      K_ACK:       return $sformatf("%s(%0d)", kind, data[15:8]);
      K_FCT:       return "FCT";
      default:     return $sformatf("?%h", data);
    endcase
  endfunction

  task automatic record();
    string word;
    if (!(ml_tx_valid && ml_tx_ready))
      return;
    word = decode(ml_tx_data, ml_tx_control);
    if (ml_tx_control && !control_crc_ok(ml_tx_data))
      fail("crc", $sformatf("control word %h fails its CRC-8", ml_tx_data));
    if (ml_tx_control && ml_tx_data[7:0] == K_SDF)
      crc = crc16_word(CRC16_INIT, ml_tx_data);
    if (!ml_tx_control)
      crc = crc16_word(crc, ml_tx_data);
    if (ml_tx_control && ml_tx_data[7:0] == K_EDF && {ml_tx_data[15:8], ml_tx_data[23:16]} != crc)
      fail("crc", $sformatf("EDF carries %h, its SDF and data words give %h", {ml_tx_data[15:8], ml_tx_data[23:16]},
                            crc));
    if (word != "FCT") begin
      seen.push_back(word);
      seen_cycle.push_back(cycle);
    end
  endtask

  // writes into the TX VC buffers, one word per cycle
  logic [35:0] writes [$];

  function automatic logic [31:0] header(input int length);
    return {8'h00, 16'(length), 8'h5A};
  endfunction

  function automatic logic [31:0] word(input int vc, input int k);
    return 32'hD000_0000 | 32'(vc) << 16 | 32'(k);
  endfunction

  // a packet of the given payload bytes on a VC
  task automatic packet(input int vc, input int length);
    int count;
    count = (length + 3) / 4;
    writes.push_back({1'b0, 3'(vc), header(length)});
    for (int k = 1; k <= count; k++)
      writes.push_back({k == count, 3'(vc), word(vc, k)});
  endtask

  function automatic string data_of(input int vc, input int k, input int length);
    return k == 0 ? $sformatf("D(%h)", header(length)) : $sformatf("D(%h)", word(vc, k));
  endfunction

  // one cycle: inputs back to idle, the next write, then the line sampled
  bit ready_plan = 1'b1;

  task automatic begin_cycle();
    @(negedge clk);
    cycle++;
    rx_ack         = 1'b0;
    rx_nack        = 1'b0;
    rx_nack_repeat = 1'b0;
    rx_ack_seq     = '0;
    nack_request   = 1'b0;
    nack_repeat    = 1'b0;
    resend_request = 1'b0;
    rx_fct         = 1'b0;
    rx_fct_vc      = '0;
    rx_fct_count   = '0;
    xout_valid     = 1'b0;
    xout_last      = 1'b0;
    xout_vc        = '0;
    xout_data      = '0;
    if (writes.size() != 0) begin
      logic [35:0] next_write;
      next_write = writes.pop_front();
      xout_valid = 1'b1;
      xout_last  = next_write[35];
      xout_vc    = next_write[34:32];
      xout_data  = next_write[31:0];
    end
    ml_tx_ready = ready_plan;
    #1;
    record();
    if (ev_retry_timeout)
      timeouts++;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin_cycle();
  endtask

  task automatic nack(input int seq, input bit repeat_mark = 1'b0);
    rx_nack        = 1'b1;
    rx_nack_repeat = repeat_mark;
    rx_ack_seq     = 8'(seq);
  endtask

  task automatic ack(input int seq);
    rx_ack     = 1'b1;
    rx_ack_seq = 8'(seq);
  endtask

  task automatic credit(input int vc, input int count);
    begin_cycle();
    rx_fct       = 1'b1;
    rx_fct_vc    = 3'(vc);
    rx_fct_count = 8'(count);
  endtask

  // runs cycles until SELECT picks the kind, and stays in that cycle
  task automatic until_pick(input logic [3:0] kind, input string what);
    for (int i = 0; i < 200; i++) begin
      begin_cycle();
      if (dut.pick == kind)
        return;
    end
    fail("line", $sformatf("no %s picked", what));
  endtask

  task automatic expect_pick(input logic [3:0] kind, input string what);
    if (dut.pick != kind)
      fail("line", $sformatf("SELECT picks kind %0d, expected %s", dut.pick, what));
  endtask

  task automatic expect_state(input string what, input int got, input int want);
    if (got != want)
      fail("state", $sformatf("%s is %0d, expected %0d", what, got, want));
  endtask

  // state just after the edge that ends the current cycle
  task automatic settle();
    @(posedge clk);
    #1;
  endtask

  task automatic expect_line(input string want [$]);
    int n;
    n = want.size() > seen.size() ? want.size() : seen.size();
    for (int i = 0; i < n; i++) begin
      string got;
      string wanted;
      got    = i < seen.size() ? seen[i] : "nothing";
      wanted = i < want.size() ? want[i] : "nothing";
      if (got != wanted) begin
        string text;
        text = "";
        for (int k = 0; k < seen.size(); k++)
          text = {text, " ", seen[k]};
        fail("line", $sformatf("word %0d is %s, expected %s; line:%s", i, got, wanted, text));
        return;
      end
    end
  endtask

  task automatic start(input int timeout);
    rst            = 1'b1;
    up             = 1'b0;
    session_clear  = 1'b0;
    ml_tx_ready    = 1'b1;
    ready_plan     = 1'b1;
    retry_timeout  = 16'(timeout);
    writes         = {};
    seen           = {};
    seen_cycle     = {};
    timeouts       = 0;
    crc            = CRC16_INIT;
    begin_cycle();
    begin_cycle();
    rst = 1'b0;
    begin_cycle();
    up = 1'b1;
  endtask

  // first-time frame 0 of 3 data words, then a map switch that resends it from base
  task automatic frame_then_switch();
    start(2400);
    credit(0, 1);
    packet(0, 8);
    until_pick(EDF, "EDF of frame 0");
    begin_cycle();
    resend_request = 1'b1;
    until_pick(SDF, "the resend SDF of frame 0");
    begin_cycle();
    expect_pick(DATA, "the resend's first data word");
  endtask

  task automatic marked_ignored();
    frame_then_switch();
    nack(0, 1'b1);
    settle();
    expect_state("abort pending", dut.abort, 0);
    expect_state("replay_seq", dut.replay, 1);
    run(200);
    expect_line('{"SDF(0,0)", data_of(0, 0, 8), data_of(0, 1, 8), data_of(0, 2, 8), "EDF",
                  "SDF(0,0)", data_of(0, 0, 8), data_of(0, 1, 8), data_of(0, 2, 8), "EDF"});
  endtask

  task automatic unmarked_obeyed();
    frame_then_switch();
    nack(0);
    settle();
    expect_state("abort pending", dut.abort, 1);
    expect_state("replay_seq", dut.replay, 0);
    run(200);
    expect_line('{"SDF(0,0)", data_of(0, 0, 8), data_of(0, 1, 8), data_of(0, 2, 8), "EDF",
                  "SDF(0,0)", data_of(0, 0, 8), "ABORT",
                  "SDF(0,0)", data_of(0, 0, 8), data_of(0, 1, 8), data_of(0, 2, 8), "EDF"});
  endtask

  // frames 0 and 1 sent, then a map switch; NACK(1) comes while frame 0 is resent, before SDF 1 is selected again
  task automatic marked_obeyed();
    start(2400);
    credit(0, 1);
    credit(1, 1);
    packet(0, 4);
    packet(1, 4);
    until_pick(EDF, "EDF of frame 0");
    until_pick(EDF, "EDF of frame 1");
    begin_cycle();
    resend_request = 1'b1;
    until_pick(SDF, "the resend SDF of frame 0");
    begin_cycle();
    expect_pick(DATA, "the resend's first data word");
    nack(1, 1'b1);
    settle();
    expect_state("abort pending", dut.abort, 1);
    expect_state("base", dut.base, 1);
    run(200);
    expect_line('{"SDF(0,0)", data_of(0, 0, 4), data_of(0, 1, 4), "EDF",
                  "SDF(1,1)", data_of(1, 0, 4), data_of(1, 1, 4), "EDF",
                  "SDF(0,0)", data_of(0, 0, 4), "ABORT",
                  "SDF(1,1)", data_of(1, 0, 4), data_of(1, 1, 4), "EDF"});
  endtask

  // the mark goes out only on a NACK that every merged request asked to mark
  task automatic mark_sent();
    start(2400);
    run(5);
    nack_request = 1'b1;
    nack_repeat  = 1'b1;
    run(5);
    ready_plan = 1'b0;
    begin_cycle();
    nack_request = 1'b1;
    begin_cycle();
    nack_request = 1'b1;
    nack_repeat  = 1'b1;
    ready_plan = 1'b1;
    run(5);
    ready_plan = 1'b0;
    begin_cycle();
    nack_request = 1'b1;
    nack_repeat  = 1'b1;
    begin_cycle();
    nack_request = 1'b1;
    ready_plan = 1'b1;
    run(5);
    expect_line('{"NACK*(0)", "NACK(0)", "NACK(0)"});
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "all";
    rst = 1'b1;
    up = 1'b0;
    session_clear = 1'b0;
    nack_request = 1'b0;
    nack_repeat = 1'b0;
    retry_timeout = 16'd2400;
    if (name == "all" || name == "marked_ignored")
      marked_ignored();
    if (name == "all" || name == "marked_obeyed")
      marked_obeyed();
    if (name == "all" || name == "unmarked_obeyed")
      unmarked_obeyed();
    if (name == "all" || name == "mark_sent")
      mark_sent();
    if (errors != 0)
      $fatal(1, "nack_repeat: FAIL, %0d errors", errors);
    $display("nack_repeat: PASS");
    $finish;
  end

endmodule
