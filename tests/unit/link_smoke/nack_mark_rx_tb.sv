`timescale 1ns / 1ps

module nack_mark_rx_tb;
  import router_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         rst = 1'b1;
  logic         up = 1'b0;
  logic         session_clear = 1'b0;
  logic         ml_rx_valid = 1'b0;
  logic [31:0]  ml_rx_data = '0;
  logic         ml_rx_control = 1'b0;
  logic         ml_rx_error = 1'b0;
  logic         ml_rx_switch = 1'b0;
  logic         ml_tx_reported = 1'b0;
  logic [7:0]   head_valid;
  logic [255:0] head_header;
  logic         xin_grant = 1'b0;
  logic [2:0]   xin_grant_vc = '0;
  logic         xin_valid;
  logic [31:0]  xin_data;
  logic         xin_last;
  logic [7:0]   expected_seq;
  logic         ack_due;
  logic         ack_sent = 1'b0;
  logic         nack_request;
  logic         nack_repeat;
  logic         nack_sent = 1'b0;
  logic         resend_request;
  logic [63:0]  granted;
  logic [7:0]   fct_due;
  logic         fct_sent = 1'b0;
  logic [2:0]   fct_sent_vc = '0;
  logic         rx_ack;
  logic         rx_nack;
  logic         rx_nack_repeat;
  logic [7:0]   rx_ack_seq;
  logic         rx_fct;
  logic [2:0]   rx_fct_vc;
  logic [7:0]   rx_fct_count;
  logic         rx_link_reset;
  logic         rx_link_reset_step;
  logic         rx_link_reset_answer;
  logic [1:0]   rx_link_reset_session;
  logic         ev_crc_error;
  logic         ev_sequence_error;
  logic         ev_packet_in;
  logic         ev_malformed;
  logic         ev_parity_error;

  logic         disconnect = 1'b0;
  logic         bc_enable = 1'b0;
  logic [7:0]   bc_granted;
  logic         bc_fct_due;
  logic         bc_fct_sent = 1'b0;
  logic         rx_fct_bc;
  logic         bc_in_valid;
  logic [7:0]   bc_in_channel;
  logic [63:0]  bc_in_data;
  logic         bc_in_take = 1'b0;
  logic [7:0]   bc_last_channel;
  logic [63:0]  bc_last_data;
  logic         ev_bc_received;
  logic [3:0]   bc_lost;

  link_rx dut (.*);

  string name;
  int    errors = 0;

  task automatic fail(input string check, input string text);
    errors++;
    $display("ERROR %s %s: %s", check, name, text);
  endtask

  // NACK requests and received NACKs, with their marks
  int requests;
  int marked_requests;
  int received;
  int marked_received;

  always @(posedge clk) begin
    if (nack_request) begin
      requests++;
      marked_requests += int'(nack_repeat);
    end
    if (rx_nack) begin
      received++;
      marked_received += int'(rx_nack_repeat);
    end
  end

  task automatic start();
    rst = 1'b1;
    up  = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    up = 1'b1;
    repeat (2) @(negedge clk);
    requests        = 0;
    marked_requests = 0;
    received        = 0;
    marked_received = 0;
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want)
      fail("count", $sformatf("%s: %0d, expected %0d", what, got, want));
  endtask

  task automatic report_alone();
    start();
    ml_tx_reported = 1'b1;
    @(negedge clk);
    ml_tx_reported = 1'b0;
    repeat (6) @(negedge clk);
    expect_count("NACK requests", requests, 1);
    expect_count("marked NACK requests", marked_requests, 1);
  endtask

  task automatic report_with_switch();
    start();
    ml_tx_reported = 1'b1;
    ml_rx_switch   = 1'b1;
    @(negedge clk);
    ml_tx_reported = 1'b0;
    ml_rx_switch   = 1'b0;
    repeat (6) @(negedge clk);
    expect_count("NACK requests", requests, 1);
    expect_count("marked NACK requests", marked_requests, 0);
  endtask

  task automatic receive_nack(input logic [7:0] byte2);
    word_t w;
    w = control_word(K_ACK, 8'd0, byte2);
    ml_rx_valid   = 1'b1;
    ml_rx_control = 1'b1;
    ml_rx_data    = w.data;
    @(negedge clk);
    ml_rx_valid   = 1'b0;
    ml_rx_control = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic mark_received();
    start();
    receive_nack(8'h01);
    expect_count("NACKs received", received, 1);
    expect_count("marked NACKs received", marked_received, 0);
    receive_nack(8'h03);
    expect_count("NACKs received", received, 2);
    expect_count("marked NACKs received", marked_received, 1);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "all";
    if (name == "all" || name == "report_alone")
      report_alone();
    if (name == "all" || name == "report_with_switch")
      report_with_switch();
    if (name == "all" || name == "mark_received")
      mark_received();
    if (errors != 0)
      $fatal(1, "nack_mark_rx: FAIL, %0d errors", errors);
    $display("nack_mark_rx: PASS");
    $finish;
  end

endmodule
