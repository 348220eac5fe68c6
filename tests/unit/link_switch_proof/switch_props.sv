// receive half: the resend request of a map switch comes with its NACK request
module switch_rx_props (
  input logic clk,
  input logic rst,
  input logic resend_request,
  input logic nack_request
);
  always @(posedge clk)
    if (!rst)
      rx_nack_with_switch: assert (!resend_request || nack_request);
endmodule

// transmit half: no EDF is selected in the cycle of a map-switch request
module switch_tx_props (
  input logic       clk,
  input logic       rst,
  input logic       running,
  input logic       advance,
  input logic       resend_request,
  input logic [3:0] pick,
  input logic       frame_active,
  input logic       frame_bc,
  input logic       frame_resend,
  input logic [6:0] frame_issued
);
  always @(posedge clk)
    if (!rst) begin
`ifndef BC_ONLY
      tx_no_edf_with_switch: assert (!(running && resend_request && advance && pick == 4'd7));
`endif
      tx_no_bc_edf_with_switch: assert (!(running && resend_request && advance && pick == 4'd7 && frame_bc && !frame_resend));
      tx_switch_at_bc_edf_due: cover (running && resend_request && advance && frame_active && frame_bc && !frame_resend &&
                                      frame_issued == 7'd2);
    end
endmodule

// every trace starts in reset
module switch_reset_props (
  input logic clk,
  input logic rst
);
  logic started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (rst);
endmodule

bind link_rx switch_rx_props rx_props (.*);
bind link_tx switch_tx_props tx_props (.*);
bind link_layer switch_reset_props reset_props (.*);
