// The synthesized netlist (module router_netlist) under the name router_top,
// with the inner signals that the top-level testbench reads taken from the
// nets that synthesis kept. A signal whose net synthesis removed is held at
// zero, so the testbench checks built on it do not run on the netlist.
module router_top (
  input  logic       osc_clk,
  input  logic       reset_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic [4:0] status,

  input  logic       port0_rx_clk,
  input  logic [3:0] port0_rx_data,
  output logic       port0_tx_clk,
  output logic [3:0] port0_tx_data,
  input  logic       port1_rx_clk,
  input  logic [3:0] port1_rx_data,
  output logic       port1_tx_clk,
  output logic [3:0] port1_tx_data,
  input  logic       port2_rx_clk,
  input  logic [3:0] port2_rx_data,
  output logic       port2_tx_clk,
  output logic [3:0] port2_tx_data
);

  // +netlist_fault=miso inverts the netlist's SPI output, the planted fault
  // that the negative netlist run must fail on
  logic miso_netlist;
  logic miso_fault = 1'b0;

  initial begin
    string fault;
    if ($value$plusargs("netlist_fault=%s", fault)) miso_fault = fault == "miso";
  end

  assign spi_miso = miso_netlist ^ miso_fault;

  router_netlist netlist (
    .osc_clk       (osc_clk),
    .reset_n       (reset_n),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (miso_netlist),
    .status        (status),
    .port0_rx_clk  (port0_rx_clk),
    .port0_rx_data (port0_rx_data),
    .port0_tx_clk  (port0_tx_clk),
    .port0_tx_data (port0_tx_data),
    .port1_rx_clk  (port1_rx_clk),
    .port1_rx_data (port1_rx_data),
    .port1_tx_clk  (port1_tx_clk),
    .port1_tx_data (port1_tx_data),
    .port2_rx_clk  (port2_rx_clk),
    .port2_rx_data (port2_rx_data),
    .port2_tx_clk  (port2_tx_clk),
    .port2_tx_data (port2_tx_data)
  );

  // kept by synthesis
  wire        clk_core         = netlist.clk_core;
  wire        rst_osc          = netlist.rst_osc;
  wire        rst_core         = netlist.rst_core;
  wire [2:0]  rst_rx           = netlist.rst_rx;
  wire        rst_registers    = netlist.rst_registers;
  wire        rst_fabric       = netlist.rst_fabric;
  wire [2:0]  xin_grant        = netlist.xin_grant;
  wire [2:0]  xin_valid        = netlist.xin_valid;
  wire [2:0]  room_valid       = netlist.room_valid;
  wire [2:0]  xbar_room_valid  = netlist.xbar_room_valid;
  wire [11:0] lane_tx_write    = netlist.lane_tx_write;
  wire [383:0] lane_tx_data    = netlist.lane_tx_data;
  wire [47:0] lane_tx_k        = netlist.lane_tx_k;
  wire [11:0] lane_active      = netlist.lane_active;
  wire [2:0]  ev_retry_timeout = netlist.ev_retry_timeout;
  wire [2:0]  ev_resync        = netlist.ev_resync;
  wire [2:0]  port_up          = netlist.port_up;

  // removed by synthesis
  wire        reg_request = 1'b0;
  wire [2:0]  xout_valid  = 3'b000;
  wire [2:0]  xbar_out_valid = 3'b000;
  wire [11:0] lane_reset  = 12'h000;
  wire [2:0]  quiesced    = 3'b000;
  wire [11:0] tx_map      = 12'h000;
  wire [11:0] rx_map      = 12'h000;
  wire [35:0] lane_state  = 36'h0;

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic       rst_port, rst_port_link, ml_rx_switch, up, out_taken;
    logic [7:0] rx_ack_seq;

    if (p == 0) begin : g_kept
      assign rst_port     = netlist.\g_port[0].rst_port ;
      assign rst_port_link = netlist.\g_port[0].rst_port_link ;
      assign ml_rx_switch = netlist.\g_port[0].ml_rx_switch ;
      assign up           = netlist.\g_port[0].link.up ;
      assign rx_ack_seq   = netlist.\g_port[0].link.rx_ack_seq ;
      assign out_taken    = netlist.\g_port[0].link.transmit.out_taken ;
    end else if (p == 1) begin : g_kept
      assign rst_port     = netlist.\g_port[1].rst_port ;
      assign rst_port_link = netlist.\g_port[1].rst_port_link ;
      assign ml_rx_switch = netlist.\g_port[1].ml_rx_switch ;
      assign up           = netlist.\g_port[1].link.up ;
      assign rx_ack_seq   = netlist.\g_port[1].link.rx_ack_seq ;
      assign out_taken    = netlist.\g_port[1].link.transmit.out_taken ;
    end else begin : g_kept
      assign rst_port     = netlist.\g_port[2].rst_port ;
      assign rst_port_link = netlist.\g_port[2].rst_port_link ;
      assign ml_rx_switch = netlist.\g_port[2].ml_rx_switch ;
      assign up           = netlist.\g_port[2].link.up ;
      assign rx_ack_seq   = netlist.\g_port[2].link.rx_ack_seq ;
      assign out_taken    = netlist.\g_port[2].link.transmit.out_taken ;
    end

    link_view link (
      .up         (up),
      .rx_ack_seq (rx_ack_seq),
      .out_taken  (out_taken)
    );
  end

endmodule

module link_view (
  input logic       up,
  input logic [7:0] rx_ack_seq,
  input logic       out_taken
);

  // removed by synthesis
  logic       rx_nack = 1'b0;
  logic       resend_request = 1'b0;
  logic [7:0] expected_seq = 8'h00;

  transmit_view transmit (.out_taken(out_taken));
  receive_view receive ();

endmodule

module transmit_view (
  input logic out_taken
);

  // removed by synthesis
  logic [7:0]  base = 8'h00;
  logic [7:0]  next = 8'h00;
  logic [3:0]  out_kind = 4'h0;
  logic [31:0] out_data = 32'h0;
  logic        out_first = 1'b0;

endmodule

module receive_view;

  // removed by synthesis
  logic word_edf = 1'b0;

endmodule
