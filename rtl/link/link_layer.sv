module link_layer #(
  parameter logic [1:0] FIRST_SESSION = 2'b00
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_count,
  input  logic         disconnect,
  output logic         up,

  output logic         ml_tx_valid,
  input  logic         ml_tx_ready,
  output logic [31:0]  ml_tx_data,
  output logic         ml_tx_control,
  input  logic         ml_rx_valid,
  input  logic [31:0]  ml_rx_data,
  input  logic         ml_rx_control,
  input  logic         ml_rx_error,
  input  logic         ml_rx_switch,
  input  logic         ml_tx_reported,

  output logic [7:0]   head_valid,
  output logic [255:0] head_header,
  input  logic         xin_grant,
  input  logic [2:0]   xin_grant_vc,
  output logic         xin_valid,
  output logic [31:0]  xin_data,
  output logic         xin_last,

  input  logic         xout_valid,
  input  logic [2:0]   xout_vc,
  input  logic [31:0]  xout_data,
  input  logic         xout_last,
  output logic         room_valid,
  output logic [2:0]   room_vc,
  output logic [9:0]   room_count,

  input  logic [15:0]  retry_timeout,
  input  logic [15:0]  vc_priority,
  input  logic [63:0]  vc_reserved,

  input  logic         bc_enable,
  input  logic         bc_out_valid,
  input  logic [7:0]   bc_out_channel,
  input  logic [63:0]  bc_out_data,
  output logic         bc_room_valid,
  output logic [3:0]   bc_room_count,
  output logic         bc_in_valid,
  output logic [7:0]   bc_in_channel,
  output logic [63:0]  bc_in_data,
  input  logic         bc_in_take,
  output logic [7:0]   bc_last_channel,
  output logic [63:0]  bc_last_data,

  output logic         ev_frame_sent,
  output logic         ev_frame_resent,
  output logic         ev_nack_sent,
  output logic         ev_nack_received,
  output logic         ev_crc_error,
  output logic         ev_sequence_error,
  output logic         ev_retry_timeout,
  output logic         ev_parity_error,
  output logic         ev_packet_in,
  output logic         ev_packet_out,
  output logic         ev_link_reset,
  output logic         ev_malformed,
  output logic         ev_bc_received,
  output logic         ev_bc_sent,
  output logic         ev_bc_lost
);

  logic        session_clear;
  logic        send_request;
  logic        request_step;
  logic [1:0]  request_session;
  logic        send_answer;
  logic        answer_step;
  logic [1:0]  answer_session;
  logic        request_sent;
  logic        answer_sent;
  logic        rx_link_reset;
  logic        rx_link_reset_step;
  logic        rx_link_reset_answer;
  logic [1:0]  rx_link_reset_session;

  logic [7:0]  expected_seq;
  logic        ack_due;
  logic        ack_sent;
  logic        nack_request;
  logic        nack_repeat;
  logic        nack_sent;
  logic        resend_request;
  logic [63:0] granted;
  logic [7:0]  fct_due;
  logic        fct_sent;
  logic [2:0]  fct_sent_vc;
  logic        rx_ack;
  logic        rx_nack;
  logic        rx_nack_repeat;
  logic [7:0]  rx_ack_seq;
  logic        rx_fct;
  logic [2:0]  rx_fct_vc;
  logic [7:0]  rx_fct_count;
  logic        rx_fct_bc;
  logic [7:0]  bc_granted;
  logic        bc_fct_due;
  logic        bc_fct_sent;
  logic [3:0]  rx_bc_lost;
  logic [3:0]  tx_bc_lost;

  logic        rx_parity_error;
  logic        tx_parity_error;

  // settings from the register file, copied at the port
  logic [15:0] retry_timeout_local;
  logic [15:0] vc_priority_local;
  logic [63:0] vc_reserved_local;
  logic        bc_enable_local;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      retry_timeout_local <= '0;
      vc_priority_local   <= '0;
      vc_reserved_local   <= '0;
      bc_enable_local     <= 1'b0;
    end else begin
      retry_timeout_local <= retry_timeout;
      vc_priority_local   <= vc_priority;
      vc_reserved_local   <= vc_reserved;
      bc_enable_local     <= bc_enable;
    end

  link_session #(.FIRST_SESSION(FIRST_SESSION)) session (
    .clk                   (clk),
    .rst                   (rst),
    .disconnect            (disconnect),
    .rx_link_reset         (rx_link_reset),
    .rx_link_reset_step    (rx_link_reset_step),
    .rx_link_reset_answer  (rx_link_reset_answer),
    .rx_link_reset_session (rx_link_reset_session),
    .up                    (up),
    .session_clear         (session_clear),
    .send_request          (send_request),
    .request_step          (request_step),
    .request_session       (request_session),
    .send_answer           (send_answer),
    .answer_step           (answer_step),
    .answer_session        (answer_session),
    .request_sent          (request_sent),
    .answer_sent           (answer_sent),
    .ev_link_reset         (ev_link_reset)
  );

  link_rx receive (
    .clk                   (clk),
    .rst                   (rst),
    .up                    (up),
    .session_clear         (session_clear),
    .disconnect            (disconnect),
    .bc_enable             (bc_enable_local),
    .ml_rx_valid           (ml_rx_valid),
    .ml_rx_data            (ml_rx_data),
    .ml_rx_control         (ml_rx_control),
    .ml_rx_error           (ml_rx_error),
    .ml_rx_switch          (ml_rx_switch),
    .ml_tx_reported        (ml_tx_reported),
    .head_valid            (head_valid),
    .head_header           (head_header),
    .xin_grant             (xin_grant),
    .xin_grant_vc          (xin_grant_vc),
    .xin_valid             (xin_valid),
    .xin_data              (xin_data),
    .xin_last              (xin_last),
    .expected_seq          (expected_seq),
    .ack_due               (ack_due),
    .ack_sent              (ack_sent),
    .nack_request          (nack_request),
    .nack_repeat           (nack_repeat),
    .nack_sent             (nack_sent),
    .resend_request        (resend_request),
    .granted               (granted),
    .fct_due               (fct_due),
    .fct_sent              (fct_sent),
    .fct_sent_vc           (fct_sent_vc),
    .bc_granted            (bc_granted),
    .bc_fct_due            (bc_fct_due),
    .bc_fct_sent           (bc_fct_sent),
    .rx_ack                (rx_ack),
    .rx_nack               (rx_nack),
    .rx_nack_repeat        (rx_nack_repeat),
    .rx_ack_seq            (rx_ack_seq),
    .rx_fct                (rx_fct),
    .rx_fct_vc             (rx_fct_vc),
    .rx_fct_count          (rx_fct_count),
    .rx_fct_bc             (rx_fct_bc),
    .rx_link_reset         (rx_link_reset),
    .rx_link_reset_step    (rx_link_reset_step),
    .rx_link_reset_answer  (rx_link_reset_answer),
    .rx_link_reset_session (rx_link_reset_session),
    .bc_in_valid           (bc_in_valid),
    .bc_in_channel         (bc_in_channel),
    .bc_in_data            (bc_in_data),
    .bc_in_take            (bc_in_take),
    .bc_last_channel       (bc_last_channel),
    .bc_last_data          (bc_last_data),
    .ev_bc_received        (ev_bc_received),
    .bc_lost               (rx_bc_lost),
    .ev_crc_error          (ev_crc_error),
    .ev_sequence_error     (ev_sequence_error),
    .ev_packet_in          (ev_packet_in),
    .ev_malformed          (ev_malformed),
    .ev_parity_error       (rx_parity_error)
  );

  link_tx transmit (
    .clk                   (clk),
    .rst                   (rst),
    .up                    (up),
    .session_clear         (session_clear),
    .disconnect            (disconnect),
    .bc_enable             (bc_enable_local),
    .ml_tx_valid           (ml_tx_valid),
    .ml_tx_ready           (ml_tx_ready),
    .ml_tx_data            (ml_tx_data),
    .ml_tx_control         (ml_tx_control),
    .xout_valid            (xout_valid),
    .xout_vc               (xout_vc),
    .xout_data             (xout_data),
    .xout_last             (xout_last),
    .room_valid            (room_valid),
    .room_vc               (room_vc),
    .room_count            (room_count),
    .bc_out_valid          (bc_out_valid),
    .bc_out_channel        (bc_out_channel),
    .bc_out_data           (bc_out_data),
    .bc_room_valid         (bc_room_valid),
    .bc_room_count         (bc_room_count),
    .expected_seq          (expected_seq),
    .ack_due               (ack_due),
    .ack_sent              (ack_sent),
    .nack_request          (nack_request),
    .nack_repeat           (nack_repeat),
    .nack_sent             (nack_sent),
    .resend_request        (resend_request),
    .granted               (granted),
    .fct_due               (fct_due),
    .fct_sent              (fct_sent),
    .fct_sent_vc           (fct_sent_vc),
    .bc_granted            (bc_granted),
    .bc_fct_due            (bc_fct_due),
    .bc_fct_sent           (bc_fct_sent),
    .rx_ack                (rx_ack),
    .rx_nack               (rx_nack),
    .rx_nack_repeat        (rx_nack_repeat),
    .rx_ack_seq            (rx_ack_seq),
    .rx_fct                (rx_fct),
    .rx_fct_vc             (rx_fct_vc),
    .rx_fct_count          (rx_fct_count),
    .rx_fct_bc             (rx_fct_bc),
    .send_request          (send_request),
    .request_step          (request_step),
    .request_session       (request_session),
    .send_answer           (send_answer),
    .answer_step           (answer_step),
    .answer_session        (answer_session),
    .request_sent          (request_sent),
    .answer_sent           (answer_sent),
    .retry_timeout         (retry_timeout_local),
    .vc_priority           (vc_priority_local),
    .vc_reserved           (vc_reserved_local),
    .ev_frame_sent         (ev_frame_sent),
    .ev_frame_resent       (ev_frame_resent),
    .ev_nack_sent          (ev_nack_sent),
    .ev_nack_received      (ev_nack_received),
    .ev_retry_timeout      (ev_retry_timeout),
    .ev_packet_out         (ev_packet_out),
    .ev_parity_error       (tx_parity_error),
    .ev_bc_sent            (ev_bc_sent),
    .bc_lost               (tx_bc_lost)
  );

  // Both halves can count a parity error in one cycle, so a second one waits
  // in a small backlog instead of being lost.
  logic [1:0] parity_backlog;
  logic [2:0] parity_total;

  assign parity_total = 3'(parity_backlog) + 3'(rx_parity_error) + 3'(tx_parity_error);

  // The event backlogs take the core reset alone. The port reset follows a
  // disconnection within a few cycles, and the messages that its queues
  // dropped are still being reported one per cycle.
  always_ff @(posedge clk or posedge rst_count)
    if (rst_count) begin
      ev_parity_error <= 1'b0;
      parity_backlog  <= '0;
    end else begin
      ev_parity_error <= parity_total != '0;
      parity_backlog  <= parity_total == '0 ? 2'd0 : parity_total >= 3'd4 ? 2'd3 : 2'(parity_total - 3'd1);
    end

  // messages dropped at a disconnection, reported one per cycle
  logic [4:0] lost_backlog;
  logic [4:0] lost_total;

  assign lost_total = lost_backlog + 5'(rx_bc_lost) + 5'(tx_bc_lost);

  always_ff @(posedge clk or posedge rst_count)
    if (rst_count) begin
      ev_bc_lost   <= 1'b0;
      lost_backlog <= '0;
    end else begin
      ev_bc_lost   <= lost_total != '0;
      lost_backlog <= lost_total == '0 ? 5'd0 : lost_total - 5'd1;
    end

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst_count)
    if (!rst_count && 6'(lost_backlog) + 6'(rx_bc_lost) + 6'(tx_bc_lost) > 6'd31)
      $error("link_layer: lost message backlog overflows");
`endif

endmodule
