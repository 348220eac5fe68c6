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

  // clocks and resets
  logic       clk_osc, clk_core, clk_tx;
  logic [2:0] eclk_tx, eclk_rx, clk_rx;
  logic       pll_locked;
  logic       rst_osc, rst_core, tx_gear_rst;
  logic [2:0] rst_rx, rx_gear_rst;
  logic       tx_hold;
  logic [2:0] rx_hold;
  logic [2:0] rx_clock_present, ev_clock_lost, ev_clock_returned;
  logic       core_reset_request;
  logic [2:0] rx_reset_request;
  logic [4:0] tx_phase, tx_phase_applied;
  logic       tx_phase_busy;

  clock_reset clocks (
    .osc_clk(osc_clk),
    .reset_n(reset_n),
    .rx_clk_pin({port2_rx_clk, port1_rx_clk, port0_rx_clk}),
    .core_reset_req(core_reset_request),
    .rx_reset_req(rx_reset_request),
    .tx_phase(tx_phase),
    .clk_osc(clk_osc),
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .eclk_tx(eclk_tx),
    .eclk_rx(eclk_rx),
    .clk_rx(clk_rx),
    .pll_locked(pll_locked),
    .rst_osc(rst_osc),
    .rst_core(rst_core),
    .tx_gear_rst(tx_gear_rst),
    .rst_rx(rst_rx),
    .tx_hold(tx_hold),
    .rx_hold(rx_hold),
    .rx_gear_rst(rx_gear_rst),
    .tx_phase_applied(tx_phase_applied),
    .tx_phase_busy(tx_phase_busy),
    .rx_clock_present(rx_clock_present),
    .ev_clock_lost(ev_clock_lost),
    .ev_clock_returned(ev_clock_returned)
  );

  // pins as vectors
  logic [11:0] rx_pad, tx_pad;
  logic [2:0]  tx_clk_pad;

  assign rx_pad = {port2_rx_data, port1_rx_data, port0_rx_data};
  assign {port2_tx_data, port1_tx_data, port0_tx_data} = tx_pad;
  assign {port2_tx_clk, port1_tx_clk, port0_tx_clk} = tx_clk_pad;

  // register file outputs
  logic [11:0]  lane_enable, settings_lock;
  logic [15:0]  port_down_timeout, init_timeout, retry_timeout;
  logic [2:0]   port_reset_request;
  logic [11:0]  host_lane_reset, train_request;
  logic [11:0]  host_set_strobe, host_set_polarity;
  logic [83:0]  host_set_tap;
  logic [11:0]  protected_write;
  logic [9:0]   protected_wdata;
  logic [47:0]  vc_priority;
  logic [191:0] vc_reserved;
  logic [95:0]  selftest_control;
  logic         rt_write;
  logic [7:0]   rt_address;
  logic [5:0]   rt_wdata, rt_rdata;
  logic         core_ready;

  // lane signals
  logic [11:0]  lane_rx_valid;
  logic [383:0] lane_rx_data;
  logic [47:0]  lane_rx_k;
  logic [11:0]  lane_overflow;
  logic [11:0]  lane_tx_write;
  logic [383:0] lane_tx_data;
  logic [47:0]  lane_tx_k;
  logic [59:0]  lane_tx_level;
  logic [11:0]  lane_active;
  logic [11:0]  lane_reset;
  logic [11:0]  set_strobe, set_polarity;
  logic [83:0]  set_tap;
  logic [83:0]  live_tap;
  logic [11:0]  live_polarity, live_valid, trained, attempt_failed;
  logic [35:0]  lane_state;
  logic [11:0]  ev_los, ev_burst, ev_symbol_errors;
  logic [47:0]  symbol_errors;

  for (genvar n = 0; n < 12; n++) begin : g_lane
    localparam int PORT = n / 4;

    // Each lane synchronizes its own receive and transmit resets from their
    // sources, because no single register reaches the lanes on both sides of
    // the die within a clk_tx cycle.
    logic lane_rst_rx, lane_rst_tx, lane_rst_core;

    reset_sync rx_reset (.clk(clk_rx[PORT]), .rst_in(rx_hold[PORT]), .rst_out(lane_rst_rx));
    reset_sync tx_reset (.clk(clk_tx), .rst_in(tx_hold), .rst_out(lane_rst_tx));
    reset_sync core_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(lane_rst_core));

    lane_phy #(.LANE(2'(n % 4))) phy (
      .eclk_rx(eclk_rx[PORT]),
      .clk_rx(clk_rx[PORT]),
      .rst_rx(lane_rst_rx),
      .rx_gear_rst(rx_gear_rst[PORT]),
      .eclk_tx(eclk_tx[PORT]),
      .clk_tx(clk_tx),
      .rst_tx(lane_rst_tx),
      .tx_gear_rst(tx_gear_rst),
      .clk_core(clk_core),
      .rst_core(lane_rst_core),
      .rx_pad(rx_pad[n]),
      .tx_pad(tx_pad[n]),
      .rx_valid(lane_rx_valid[n]),
      .rx_data(lane_rx_data[32*n +: 32]),
      .rx_k(lane_rx_k[4*n +: 4]),
      .fifo_overflow(lane_overflow[n]),
      .tx_write(lane_tx_write[n]),
      .tx_data(lane_tx_data[32*n +: 32]),
      .tx_k(lane_tx_k[4*n +: 4]),
      .tx_level(lane_tx_level[5*n +: 5]),
      .active(lane_active[n]),
      .enable(lane_enable[n]),
      .lane_reset(lane_reset[n]),
      .train_request(train_request[n]),
      .init_timeout(init_timeout),
      .set_strobe(set_strobe[n]),
      .set_tap(set_tap[7*n +: 7]),
      .set_polarity(set_polarity[n]),
      .live_tap(live_tap[7*n +: 7]),
      .live_polarity(live_polarity[n]),
      .live_valid(live_valid[n]),
      .trained(trained[n]),
      .attempt_failed(attempt_failed[n]),
      .state(lane_state[3*n +: 3]),
      .ev_los(ev_los[n]),
      .ev_burst(ev_burst[n]),
      .ev_symbol_errors(ev_symbol_errors[n]),
      .symbol_errors(symbol_errors[4*n +: 4])
    );
  end

  // forwarded transmit clocks, held low while the transmitters are in reset;
  // each port has its own run register, placed at its output
  for (genvar p = 0; p < 3; p++) begin : g_tx_clock
    logic       forward_rst;
    logic [1:0] tx_clock_run;

    reset_sync forward_reset (.clk(clk_tx), .rst_in(tx_hold), .rst_out(forward_rst));

    always_ff @(posedge clk_tx or posedge forward_rst) begin
      if (forward_rst) tx_clock_run <= 2'b00;
      else             tx_clock_run <= {tx_clock_run[0], 1'b1};
    end

    ODDRX2F forward (
      .SCLK(clk_tx),
      .ECLK(eclk_tx[p]),
      .RST(tx_gear_rst),
      .D0(tx_clock_run[1]),
      .D1(1'b0),
      .D2(tx_clock_run[1]),
      .D3(1'b0),
      .Q(tx_clk_pad[p])
    );
  end

  // ports: multi-lane layer, link layer and port control
  logic [2:0]   port_rst, disconnect, port_up, lanes_up, quiesce_request, quiesced, ev_disconnected;
  logic [11:0]  tx_map, rx_map, tx_epoch, rx_epoch;
  logic [2:0]   ev_resync, ev_round_error, rx_switch_event;
  logic [2:0]   ev_frame_sent, ev_frame_resent, ev_nack_sent, ev_nack_received, ev_crc_error;
  logic [2:0]   ev_sequence_error, ev_retry_timeout, ev_parity_error, ev_packet_in, ev_packet_out;
  logic [2:0]   ev_link_reset, ev_malformed;

  logic [23:0]  head_valid;
  logic [767:0] head_header;
  logic [2:0]   xin_grant, xin_valid, xin_last;
  logic [8:0]   xin_grant_vc;
  logic [95:0]  xin_data;
  logic [2:0]   xout_valid, xout_last;
  logic [8:0]   xout_vc;
  logic [95:0]  xout_data;
  logic [2:0]   room_valid;
  logic [8:0]   room_vc;
  logic [29:0]  room_count;
  logic [2:0]   xbar_out_valid, xbar_out_last;
  logic [8:0]   xbar_out_vc;
  logic [95:0]  xbar_out_data;
  logic [2:0]   xbar_room_valid;
  logic [8:0]   xbar_room_vc;
  logic [29:0]  xbar_room_count;
  logic [2:0]   selftest_busy, ev_selftest_packet, ev_selftest_error;

  // broadcast
  logic [2:0]   bc_enable;
  logic [15:0]  bc_stall_time;
  logic [2:0]   bc_out_valid, bc_room_valid, bc_in_valid, bc_in_take;
  logic [23:0]  bc_out_channel, bc_in_channel, bc_last_channel;
  logic [191:0] bc_out_data, bc_in_data, bc_last_data;
  logic [11:0]  bc_room_count;
  logic [2:0]   ev_bc_received, ev_bc_sent, ev_bc_lost, ev_bc_drop, ev_bc_drop_trace;
  logic         host_bc_valid, host_bc_take;
  logic [7:0]   host_bc_channel;
  logic [63:0]  host_bc_data;

  for (genvar p = 0; p < 3; p++) begin : g_port
    logic        rst_port, rst_port_control, rst_port_rx;
    logic        ml_tx_valid, ml_tx_ready, ml_tx_control;
    logic [31:0] ml_tx_data;
    logic        ml_rx_valid, ml_rx_control, ml_rx_error, ml_rx_switch, ml_tx_reported;
    logic [31:0] ml_rx_data;

    reset_sync port_reset (.clk(clk_core), .rst_in(rst_core || port_rst[p]), .rst_out(rst_port));

    // one leaf a unit, so that each copy sits by its own unit: the port's
    // reset also gates the multi-lane ready into the link transmitter
    logic rst_port_ml, rst_port_link, rst_port_selftest;

    reset_leaf ml_reset (.clk(clk_core), .rst_in(rst_port), .rst_out(rst_port_ml));
    reset_leaf link_reset (.clk(clk_core), .rst_in(rst_port), .rst_out(rst_port_link));
    reset_leaf selftest_reset (.clk(clk_core), .rst_in(rst_port), .rst_out(rst_port_selftest));
    reset_sync control_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_port_control));
    reset_sync receive_reset (.clk(clk_rx[p]), .rst_in(rst_rx[p]), .rst_out(rst_port_rx));

    port_control control (
      .clk(clk_core),
      .rst(rst_port_control),
      .lane_active(lane_active[4*p +: 4]),
      .clock_present(rx_clock_present[p]),
      .port_reset_request(port_reset_request[p]),
      .port_down_timeout(port_down_timeout),
      .quiesced(quiesced[p]),
      .quiesce_request(quiesce_request[p]),
      .port_rst(port_rst[p]),
      .disconnect(disconnect[p]),
      .lanes_up(lanes_up[p]),
      .ev_disconnected(ev_disconnected[p])
    );

    ml_layer multilane (
      .clk_rx(clk_rx[p]),
      .rst_rx(rst_port_rx),
      .clk_core(clk_core),
      .rst_core(rst_port_ml),
      .lane_rx_valid(lane_rx_valid[4*p +: 4]),
      .lane_rx_data(lane_rx_data[128*p +: 128]),
      .lane_rx_k(lane_rx_k[16*p +: 16]),
      .lane_overflow(lane_overflow[4*p +: 4]),
      .lane_active(lane_active[4*p +: 4]),
      .lane_tx_write(lane_tx_write[4*p +: 4]),
      .lane_tx_data(lane_tx_data[128*p +: 128]),
      .lane_tx_k(lane_tx_k[16*p +: 16]),
      .lane_tx_level(lane_tx_level[20*p +: 20]),
      .tx_valid(ml_tx_valid),
      .tx_ready(ml_tx_ready),
      .tx_data(ml_tx_data),
      .tx_control(ml_tx_control),
      .rx_valid(ml_rx_valid),
      .rx_data(ml_rx_data),
      .rx_control(ml_rx_control),
      .rx_error(ml_rx_error),
      .rx_switch(ml_rx_switch),
      .tx_reported(ml_tx_reported),
      .tx_map(tx_map[4*p +: 4]),
      .rx_map(rx_map[4*p +: 4]),
      .tx_epoch(tx_epoch[4*p +: 4]),
      .rx_epoch(rx_epoch[4*p +: 4]),
      .ev_resync(ev_resync[p]),
      .ev_round_error(ev_round_error[p])
    );

    assign rx_switch_event[p] = ml_rx_switch;

    link_layer link (
      .clk(clk_core),
      .rst(rst_port_link),
      .rst_count(rst_port_control),
      .disconnect(disconnect[p]),
      .up(port_up[p]),
      .ml_tx_valid(ml_tx_valid),
      .ml_tx_ready(ml_tx_ready),
      .ml_tx_data(ml_tx_data),
      .ml_tx_control(ml_tx_control),
      .ml_rx_valid(ml_rx_valid),
      .ml_rx_data(ml_rx_data),
      .ml_rx_control(ml_rx_control),
      .ml_rx_error(ml_rx_error),
      .ml_rx_switch(ml_rx_switch),
      .ml_tx_reported(ml_tx_reported),
      .head_valid(head_valid[8*p +: 8]),
      .head_header(head_header[256*p +: 256]),
      .xin_grant(xin_grant[p]),
      .xin_grant_vc(xin_grant_vc[3*p +: 3]),
      .xin_valid(xin_valid[p]),
      .xin_data(xin_data[32*p +: 32]),
      .xin_last(xin_last[p]),
      .xout_valid(xout_valid[p]),
      .xout_vc(xout_vc[3*p +: 3]),
      .xout_data(xout_data[32*p +: 32]),
      .xout_last(xout_last[p]),
      .room_valid(room_valid[p]),
      .room_vc(room_vc[3*p +: 3]),
      .room_count(room_count[10*p +: 10]),
      .retry_timeout(retry_timeout),
      .vc_priority(vc_priority[16*p +: 16]),
      .vc_reserved(vc_reserved[64*p +: 64]),
      .bc_enable(bc_enable[p]),
      .bc_out_valid(bc_out_valid[p]),
      .bc_out_channel(bc_out_channel[8*p +: 8]),
      .bc_out_data(bc_out_data[64*p +: 64]),
      .bc_room_valid(bc_room_valid[p]),
      .bc_room_count(bc_room_count[4*p +: 4]),
      .bc_in_valid(bc_in_valid[p]),
      .bc_in_channel(bc_in_channel[8*p +: 8]),
      .bc_in_data(bc_in_data[64*p +: 64]),
      .bc_in_take(bc_in_take[p]),
      .bc_last_channel(bc_last_channel[8*p +: 8]),
      .bc_last_data(bc_last_data[64*p +: 64]),
      .ev_bc_received(ev_bc_received[p]),
      .ev_bc_sent(ev_bc_sent[p]),
      .ev_bc_lost(ev_bc_lost[p]),
      .ev_frame_sent(ev_frame_sent[p]),
      .ev_frame_resent(ev_frame_resent[p]),
      .ev_nack_sent(ev_nack_sent[p]),
      .ev_nack_received(ev_nack_received[p]),
      .ev_crc_error(ev_crc_error[p]),
      .ev_sequence_error(ev_sequence_error[p]),
      .ev_retry_timeout(ev_retry_timeout[p]),
      .ev_parity_error(ev_parity_error[p]),
      .ev_packet_in(ev_packet_in[p]),
      .ev_packet_out(ev_packet_out[p]),
      .ev_link_reset(ev_link_reset[p]),
      .ev_malformed(ev_malformed[p])
    );

    selftest_port selftest (
      .clk(clk_core),
      .rst(rst_port_selftest),
      .control(selftest_control[32*p +: 32]),
      .xin_grant(xin_grant[p]),
      .xin_grant_vc(xin_grant_vc[3*p +: 3]),
      .xin_valid(xin_valid[p]),
      .xin_data(xin_data[32*p +: 32]),
      .xin_last(xin_last[p]),
      .room_valid(room_valid[p]),
      .room_vc(room_vc[3*p +: 3]),
      .room_count(room_count[10*p +: 10]),
      .xbar_room_valid(xbar_room_valid[p]),
      .xbar_room_vc(xbar_room_vc[3*p +: 3]),
      .xbar_room_count(xbar_room_count[10*p +: 10]),
      .xbar_valid(xbar_out_valid[p]),
      .xbar_vc(xbar_out_vc[3*p +: 3]),
      .xbar_data(xbar_out_data[32*p +: 32]),
      .xbar_last(xbar_out_last[p]),
      .xout_valid(xout_valid[p]),
      .xout_vc(xout_vc[3*p +: 3]),
      .xout_data(xout_data[32*p +: 32]),
      .xout_last(xout_last[p]),
      .generator_busy(selftest_busy[p]),
      .ev_selftest_packet(ev_selftest_packet[p]),
      .ev_selftest_error(ev_selftest_error[p])
    );
  end

  // crossbar
  logic [2:0] ev_no_route, ev_discard;

  logic rst_fabric, rst_supervisor, rst_registers;

  reset_sync fabric_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_fabric));
  reset_sync supervisor_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_supervisor));
  reset_sync registers_reset (.clk(clk_core), .rst_in(rst_core), .rst_out(rst_registers));

  crossbar switch_fabric (
    .clk(clk_core),
    .rst(rst_fabric),
    .port_connected(~disconnect),
    .port_lanes_up(lanes_up),
    .quiesce_req(quiesce_request),
    .quiesced(quiesced),
    .rt_write(rt_write),
    .rt_address(rt_address),
    .rt_wdata(rt_wdata),
    .rt_rdata(rt_rdata),
    .ev_no_route(ev_no_route),
    .ev_discard(ev_discard),
    .bc_enable(bc_enable),
    .bc_stall_time(bc_stall_time),
    .host_bc_valid(host_bc_valid),
    .host_bc_channel(host_bc_channel),
    .host_bc_data(host_bc_data),
    .host_bc_take(host_bc_take),
    .ev_bc_drop(ev_bc_drop),
    .ev_bc_drop_trace(ev_bc_drop_trace),
    .in0_head_valid(head_valid[7:0]),
    .in0_head_header(head_header[255:0]),
    .in0_grant(xin_grant[0]),
    .in0_grant_vc(xin_grant_vc[2:0]),
    .in0_valid(xin_valid[0]),
    .in0_data(xin_data[31:0]),
    .in0_last(xin_last[0]),
    .out0_valid(xbar_out_valid[0]),
    .out0_vc(xbar_out_vc[2:0]),
    .out0_data(xbar_out_data[31:0]),
    .out0_last(xbar_out_last[0]),
    .out0_room_valid(xbar_room_valid[0]),
    .out0_room_vc(xbar_room_vc[2:0]),
    .out0_room_count(xbar_room_count[9:0]),
    .in0_bc_valid(bc_in_valid[0]),
    .in0_bc_channel(bc_in_channel[7:0]),
    .in0_bc_data(bc_in_data[63:0]),
    .in0_bc_take(bc_in_take[0]),
    .out0_bc_valid(bc_out_valid[0]),
    .out0_bc_channel(bc_out_channel[7:0]),
    .out0_bc_data(bc_out_data[63:0]),
    .out0_bc_room_valid(bc_room_valid[0]),
    .out0_bc_room_count(bc_room_count[3:0]),
    .in1_head_valid(head_valid[15:8]),
    .in1_head_header(head_header[511:256]),
    .in1_grant(xin_grant[1]),
    .in1_grant_vc(xin_grant_vc[5:3]),
    .in1_valid(xin_valid[1]),
    .in1_data(xin_data[63:32]),
    .in1_last(xin_last[1]),
    .out1_valid(xbar_out_valid[1]),
    .out1_vc(xbar_out_vc[5:3]),
    .out1_data(xbar_out_data[63:32]),
    .out1_last(xbar_out_last[1]),
    .out1_room_valid(xbar_room_valid[1]),
    .out1_room_vc(xbar_room_vc[5:3]),
    .out1_room_count(xbar_room_count[19:10]),
    .in1_bc_valid(bc_in_valid[1]),
    .in1_bc_channel(bc_in_channel[15:8]),
    .in1_bc_data(bc_in_data[127:64]),
    .in1_bc_take(bc_in_take[1]),
    .out1_bc_valid(bc_out_valid[1]),
    .out1_bc_channel(bc_out_channel[15:8]),
    .out1_bc_data(bc_out_data[127:64]),
    .out1_bc_room_valid(bc_room_valid[1]),
    .out1_bc_room_count(bc_room_count[7:4]),
    .in2_head_valid(head_valid[23:16]),
    .in2_head_header(head_header[767:512]),
    .in2_grant(xin_grant[2]),
    .in2_grant_vc(xin_grant_vc[8:6]),
    .in2_valid(xin_valid[2]),
    .in2_data(xin_data[95:64]),
    .in2_last(xin_last[2]),
    .out2_valid(xbar_out_valid[2]),
    .out2_vc(xbar_out_vc[8:6]),
    .out2_data(xbar_out_data[95:64]),
    .out2_last(xbar_out_last[2]),
    .out2_room_valid(xbar_room_valid[2]),
    .out2_room_vc(xbar_room_vc[8:6]),
    .out2_room_count(xbar_room_count[29:20]),
    .in2_bc_valid(bc_in_valid[2]),
    .in2_bc_channel(bc_in_channel[23:16]),
    .in2_bc_data(bc_in_data[191:128]),
    .in2_bc_take(bc_in_take[2]),
    .out2_bc_valid(bc_out_valid[2]),
    .out2_bc_channel(bc_out_channel[23:16]),
    .out2_bc_data(bc_out_data[191:128]),
    .out2_bc_room_valid(bc_room_valid[2]),
    .out2_bc_room_count(bc_room_count[11:8])
  );

  // lane supervisor
  logic [119:0] protected_settings;
  logic [23:0]  lane_attempts;
  logic [11:0]  reload, scrub_corrected;

  supervisor lane_supervisor (
    .clk(clk_core),
    .rst(rst_supervisor),
    .attempt_failed(attempt_failed),
    .lane_active(lane_active),
    .trained(trained),
    .live_tap(live_tap),
    .live_polarity(live_polarity),
    .set_strobe(set_strobe),
    .set_tap(set_tap),
    .set_polarity(set_polarity),
    .lane_reset(lane_reset),
    .settings_lock(settings_lock),
    .protected_write(protected_write),
    .protected_wdata(protected_wdata),
    .host_set_strobe(host_set_strobe),
    .host_set_tap(host_set_tap),
    .host_set_polarity(host_set_polarity),
    .host_lane_reset(host_lane_reset),
    .protected_settings(protected_settings),
    .attempts(lane_attempts),
    .reload(reload),
    .scrub_corrected(scrub_corrected)
  );

  // host access
  logic        reg_request, reg_write, reg_done;
  logic [14:0] reg_address;
  logic [31:0] reg_wdata, reg_rdata;

  spi_slave host_spi (
    .clk_osc(clk_osc),
    .rst_osc(rst_osc),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .core_ready(core_ready),
    .core_reset_request(core_reset_request),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata)
  );

  regfile registers (
    .clk(clk_core),
    .rst(rst_registers),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .pll_locked(pll_locked),
    .core_ready(core_ready),
    .status(status),
    .lane_enable(lane_enable),
    .settings_lock(settings_lock),
    .port_down_timeout(port_down_timeout),
    .init_timeout(init_timeout),
    .retry_timeout(retry_timeout),
    .port_reset_request(port_reset_request),
    .rx_reset_request(rx_reset_request),
    .tx_phase(tx_phase),
    .tx_phase_applied(tx_phase_applied),
    .tx_phase_busy(tx_phase_busy),
    .lane_reset(host_lane_reset),
    .train_request(train_request),
    .lane_set_strobe(host_set_strobe),
    .lane_set_tap(host_set_tap),
    .lane_set_polarity(host_set_polarity),
    .lane_state(lane_state),
    .lane_active(lane_active),
    .lane_live_tap(live_tap),
    .lane_live_polarity(live_polarity),
    .lane_live_valid(live_valid),
    .ev_los(ev_los),
    .ev_burst(ev_burst),
    .ev_symbol_errors(ev_symbol_errors),
    .symbol_errors(symbol_errors),
    .attempt_failed(attempt_failed),
    .protected_write(protected_write),
    .protected_wdata(protected_wdata),
    .protected_settings(protected_settings),
    .lane_attempts(lane_attempts),
    .reload(reload),
    .scrub_corrected(scrub_corrected),
    .port_up(port_up),
    .port_connected(~disconnect),
    .port_clock_present(rx_clock_present),
    .tx_map(tx_map),
    .rx_map(rx_map),
    .tx_epoch(tx_epoch),
    .rx_epoch(rx_epoch),
    .vc_priority(vc_priority),
    .vc_reserved(vc_reserved),
    .selftest_control(selftest_control),
    .ev_frame_sent(ev_frame_sent),
    .ev_frame_resent(ev_frame_resent),
    .ev_nack_sent(ev_nack_sent),
    .ev_nack_received(ev_nack_received),
    .ev_crc_error(ev_crc_error),
    .ev_sequence_error(ev_sequence_error),
    .ev_retry_timeout(ev_retry_timeout),
    .ev_parity_error(ev_parity_error),
    .ev_packet_in(ev_packet_in),
    .ev_packet_out(ev_packet_out),
    .ev_link_reset(ev_link_reset),
    .ev_resync(ev_resync),
    .rx_switch(rx_switch_event),
    .ev_malformed(ev_malformed),
    .selftest_busy(selftest_busy),
    .ev_selftest_packet(ev_selftest_packet),
    .ev_selftest_error(ev_selftest_error),
    .rt_write(rt_write),
    .rt_address(rt_address),
    .rt_wdata(rt_wdata),
    .rt_rdata(rt_rdata),
    .ev_no_route(ev_no_route),
    .ev_discard(ev_discard),
    .bc_enable(bc_enable),
    .bc_stall_time(bc_stall_time),
    .host_bc_valid(host_bc_valid),
    .host_bc_channel(host_bc_channel),
    .host_bc_data(host_bc_data),
    .host_bc_take(host_bc_take),
    .ev_bc_received(ev_bc_received),
    .ev_bc_sent(ev_bc_sent),
    .ev_bc_lost(ev_bc_lost),
    .ev_bc_drop(ev_bc_drop),
    .ev_bc_drop_trace(ev_bc_drop_trace),
    .bc_last_channel(bc_last_channel),
    .bc_last_data(bc_last_data)
  );

endmodule
