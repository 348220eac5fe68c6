module link_rx_top (
  input  logic         clk,
  input  logic         rst,
  input  logic         disconnect,
  output logic         up,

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

  output logic [7:0]   expected_seq,
  output logic         ack_due,
  input  logic         ack_sent,
  output logic         nack_request,
  output logic         nack_repeat,
  input  logic         nack_sent,
  output logic         resend_request,
  output logic [63:0]  granted,
  output logic [7:0]   fct_due,
  input  logic         fct_sent,
  input  logic [2:0]   fct_sent_vc,
  output logic         rx_ack,
  output logic         rx_nack,
  output logic         rx_nack_repeat,
  output logic [7:0]   rx_ack_seq,
  output logic         rx_fct,
  output logic [2:0]   rx_fct_vc,
  output logic [7:0]   rx_fct_count,

  output logic         session_clear,
  output logic         send_request,
  output logic         request_step,
  output logic [1:0]   request_session,
  output logic         send_answer,
  output logic         answer_step,
  output logic [1:0]   answer_session,
  input  logic         request_sent,
  input  logic         answer_sent,

  input  logic         bc_enable,
  output logic [7:0]   bc_granted,
  output logic         bc_fct_due,
  input  logic         bc_fct_sent,
  output logic         rx_fct_bc,
  output logic         bc_in_valid,
  output logic [7:0]   bc_in_channel,
  output logic [63:0]  bc_in_data,
  input  logic         bc_in_take,
  output logic [7:0]   bc_last_channel,
  output logic [63:0]  bc_last_data,
  output logic         ev_bc_received,
  output logic [3:0]   bc_lost,

  output logic         ev_crc_error,
  output logic         ev_sequence_error,
  output logic         ev_packet_in,
  output logic         ev_malformed,
  output logic         ev_parity_error,
  output logic         ev_link_reset
);

  logic rx_link_reset;
  logic rx_link_reset_step;
  logic rx_link_reset_answer;
  logic [1:0] rx_link_reset_session;

  link_rx receive (.*);

  link_session session (.*);

endmodule
