module lane_phy #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        eclk_rx,
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        rx_gear_rst,
  input  logic        eclk_tx,
  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        tx_gear_rst,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        rx_pad,
  output logic        tx_pad,

  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic [3:0]  rx_k,
  input  logic        fifo_overflow,

  input  logic        tx_write,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_k,
  output logic [4:0]  tx_level,

  output logic        active,
  input  logic        enable,
  input  logic        lane_reset,
  input  logic        train_request,
  input  logic [15:0] init_timeout,
  input  logic        set_strobe,
  input  logic [6:0]  set_tap,
  input  logic        set_polarity,
  output logic [6:0]  live_tap,
  output logic        live_polarity,
  output logic        live_valid,
  output logic        trained,
  output logic        attempt_failed,
  output logic [2:0]  state,
  output logic        ev_los,
  output logic        ev_burst,
  output logic        ev_symbol_errors,
  output logic [3:0]  symbol_errors
);

  // reset leaves for the registers kept at this level
  logic rst_rx_local;
  logic rst_tx_local;

  reset_leaf rx_reset (.clk(clk_rx), .rst_in(rst_rx), .rst_out(rst_rx_local));
  reset_leaf tx_reset (.clk(clk_tx), .rst_in(rst_tx), .rst_out(rst_tx_local));

  // the timeout comes from the register file across the die, so each lane
  // keeps its own copy a cycle behind
  logic [15:0] init_timeout_local;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      init_timeout_local <= '0;
    else
      init_timeout_local <= init_timeout;

  // lane init and its view of the receiver, all in clk_core
  logic        rx_in_reset_core;
  logic        tx_in_reset_core;
  logic        in_sync_core;
  logic [1:0]  init_type_sampled;
  logic [1:0]  init_type_last;
  logic [1:0]  init_type_core;
  logic        data_seen_core;
  logic        init3_done_core;
  logic        los_core;
  logic        burst_core;
  logic        result_valid_core;
  logic [9:0]  result_core;
  logic        command_strobe;
  logic [1:0]  command_op;
  logic        command_tag;
  logic [6:0]  command_tap;
  logic        command_polarity;
  logic [2:0]  tx_mode;

  lane_init init (
    .clk              (clk_core),
    .rst              (rst_core),
    .enable           (enable),
    .lane_reset       (lane_reset),
    .train_request    (train_request),
    .init_timeout     (init_timeout_local),
    .set_strobe       (set_strobe),
    .set_tap          (set_tap),
    .set_polarity     (set_polarity),
    .rx_in_reset      (rx_in_reset_core),
    .rx_in_sync       (in_sync_core),
    .rx_init_type     (init_type_core),
    .rx_data_seen     (data_seen_core),
    .rx_los           (los_core),
    .rx_burst         (burst_core),
    .tx_init3_done    (init3_done_core),
    .result_valid     (result_valid_core),
    .result_ok        (result_core[9]),
    .result_tag       (result_core[8]),
    .result_tap       (result_core[7:1]),
    .result_polarity  (result_core[0]),
    .command_strobe   (command_strobe),
    .command_op       (command_op),
    .command_tag      (command_tag),
    .command_tap      (command_tap),
    .command_polarity (command_polarity),
    .tx_mode          (tx_mode),
    .state            (state),
    .active           (active),
    .live_tap         (live_tap),
    .live_polarity    (live_polarity),
    .live_valid       (live_valid),
    .trained          (trained),
    .attempt_failed   (attempt_failed)
  );

  // receive lane
  logic        active_rx;
  logic        command_valid_rx;
  logic [10:0] command_rx;
  logic        result_valid_rx;
  logic        result_ok_rx;
  logic        result_tag_rx;
  logic [6:0]  result_tap_rx;
  logic        result_polarity_rx;
  logic        in_sync_rx;
  logic [1:0]  init_type_rx;
  logic        data_seen_rx;
  logic        los_event_rx;
  logic        burst_event_rx;
  logic        symbol_error_rx;

  lane_rx rx (
    .eclk_rx          (eclk_rx),
    .clk_rx           (clk_rx),
    .rst_rx           (rst_rx),
    .gear_rst         (rx_gear_rst),
    .rx_pad           (rx_pad),
    .active           (active_rx),
    .command_valid    (command_valid_rx),
    .command_op       (command_rx[10:9]),
    .command_tag      (command_rx[8]),
    .command_tap      (command_rx[7:1]),
    .command_polarity (command_rx[0]),
    .result_valid     (result_valid_rx),
    .result_ok        (result_ok_rx),
    .result_tag       (result_tag_rx),
    .result_tap       (result_tap_rx),
    .result_polarity  (result_polarity_rx),
    .in_sync          (in_sync_rx),
    .init_type        (init_type_rx),
    .data_seen        (data_seen_rx),
    .los_event        (los_event_rx),
    .burst_event      (burst_event_rx),
    .symbol_error     (symbol_error_rx),
    .fifo_overflow    (fifo_overflow),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_k             (rx_k)
  );

  // transmit lane
  logic       mode_valid_tx;
  logic [2:0] mode_data_tx;
  logic [2:0] mode_tx;
  logic       init3_done_tx;

  lane_tx #(
    .LANE (LANE)
  ) tx (
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .tx_write   (tx_write),
    .tx_data    (tx_data),
    .tx_k       (tx_k),
    .tx_level   (tx_level),
    .eclk_tx    (eclk_tx),
    .clk_tx     (clk_tx),
    .rst_tx     (rst_tx),
    .gear_rst   (tx_gear_rst),
    .mode       (mode_tx),
    .init3_done (init3_done_tx),
    .tx_pad     (tx_pad)
  );

  // levels into clk_core
  sync_bit #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) reset_to_core (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({rst_rx, rst_tx}),
    .q   ({rx_in_reset_core, tx_in_reset_core})
  );

  sync_bit #(
    .WIDTH (3)
  ) status_to_core (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({in_sync_rx, data_seen_rx, init3_done_tx}),
    .q   ({in_sync_core, data_seen_core, init3_done_core})
  );

  // the two INIT type bits can land a cycle apart, so a value is taken only
  // when two samples agree; the receiver changes it at most once a word
  sync_bit #(
    .WIDTH (2)
  ) init_type_to_core (
    .clk (clk_core),
    .rst (rst_core),
    .d   (init_type_rx),
    .q   (init_type_sampled)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      init_type_last <= '0;
      init_type_core <= '0;
    end else begin
      init_type_last <= init_type_sampled;
      if (init_type_sampled == init_type_last)
        init_type_core <= init_type_sampled;
    end
  end

  // level into clk_rx
  sync_bit active_to_rx (
    .clk (clk_rx),
    .rst (rst_rx_local),
    .d   (active),
    .q   (active_rx)
  );

  // loss of signal and bursts cross as toggles, which keep their value
  // through rst_rx, so a receive reset never looks like an event, and a burst
  // toggle changes at most once in eight clk_rx cycles (four clk_core cycles)
  /* verilator lint_off PROCASSINIT */
  logic       los_toggle   = 1'b0;
  logic       burst_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       burst_pending;
  logic [2:0] burst_holdoff;

  always_ff @(posedge clk_rx)
    if (los_event_rx)
      los_toggle <= !los_toggle;

  always_ff @(posedge clk_rx or posedge rst_rx_local) begin
    if (rst_rx_local) begin
      burst_pending <= 1'b0;
      burst_holdoff <= '0;
    end else if (burst_holdoff != 3'd0) begin
      burst_holdoff <= burst_holdoff - 1'b1;
      burst_pending <= burst_pending || burst_event_rx;
    end else if (burst_pending || burst_event_rx) begin
      burst_pending <= 1'b0;
      burst_holdoff <= 3'd7;
    end
  end

  always_ff @(posedge clk_rx)
    if (burst_holdoff == 3'd0 && (burst_pending || burst_event_rx))
      burst_toggle <= !burst_toggle;

  logic [1:0] toggles_core;
  logic [1:0] toggles_last;
  logic [1:0] toggles_armed;

  sync_bit #(
    .WIDTH (2)
  ) toggles_to_core (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({los_toggle, burst_toggle}),
    .q   (toggles_core)
  );

  // the first samples after rst_core only pick up the toggles' current value
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      toggles_last  <= '0;
      toggles_armed <= '0;
      los_core      <= 1'b0;
      burst_core    <= 1'b0;
    end else begin
      toggles_last  <= toggles_core;
      toggles_armed <= {toggles_armed[0], 1'b1};
      los_core      <= toggles_armed[1] && toggles_core[1] != toggles_last[1];
      burst_core    <= toggles_armed[1] && toggles_core[0] != toggles_last[0];
    end
  end

  assign ev_los   = los_core;
  assign ev_burst = burst_core;

  // commands to the receiver, latest wins; an ABORT goes first after rst_core
  // so that a sweep started before the reset cannot answer a new request
  logic command_pending;
  logic command_ready;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      command_pending <= 1'b1;
    else if (command_strobe)
      command_pending <= 1'b1;
    else if (command_ready)
      command_pending <= 1'b0;
  end

  handshake_cdc #(
    .WIDTH (11)
  ) command_to_rx (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (command_pending),
    .src_ready (command_ready),
    .src_data  ({command_op, command_tag, command_tap, command_polarity}),
    .dst_clk   (clk_rx),
    .dst_rst   (rst_rx_local),
    .dst_valid (command_valid_rx),
    .dst_ready (1'b1),
    .dst_data  (command_rx)
  );

  // training results to clk_core
  logic result_pending;
  logic result_ready;

  always_ff @(posedge clk_rx or posedge rst_rx_local) begin
    if (rst_rx_local)
      result_pending <= 1'b0;
    else if (result_valid_rx)
      result_pending <= 1'b1;
    else if (result_ready)
      result_pending <= 1'b0;
  end

  handshake_cdc #(
    .WIDTH (10)
  ) result_to_core (
    .src_clk   (clk_rx),
    .src_rst   (rst_rx_local),
    .src_valid (result_pending),
    .src_ready (result_ready),
    .src_data  ({result_ok_rx, result_tag_rx, result_tap_rx, result_polarity_rx}),
    .dst_clk   (clk_core),
    .dst_rst   (rst_core),
    .dst_valid (result_valid_core),
    .dst_ready (1'b1),
    .dst_data  (result_core)
  );

  // symbol errors are counted in clk_rx and sent as a count; a round trip
  // takes about eight symbols, so the count never reaches its limit of 15
  logic [3:0] error_count;
  logic       error_ready;
  logic       error_valid_core;
  logic [3:0] error_count_core;

  always_ff @(posedge clk_rx or posedge rst_rx_local) begin
    if (rst_rx_local)
      error_count <= '0;
    else if (error_count != 4'd0 && error_ready)
      error_count <= {3'b000, symbol_error_rx};
    else if (symbol_error_rx && error_count != 4'd15)
      error_count <= error_count + 1'b1;
  end

  handshake_cdc #(
    .WIDTH (4)
  ) errors_to_core (
    .src_clk   (clk_rx),
    .src_rst   (rst_rx_local),
    .src_valid (error_count != 4'd0),
    .src_ready (error_ready),
    .src_data  (error_count),
    .dst_clk   (clk_core),
    .dst_rst   (rst_core),
    .dst_valid (error_valid_core),
    .dst_ready (1'b1),
    .dst_data  (error_count_core)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      ev_symbol_errors <= 1'b0;
      symbol_errors    <= '0;
    end else begin
      ev_symbol_errors <= error_valid_core;
      if (error_valid_core)
        symbol_errors <= error_count_core;
    end
  end

  // transmit override to clk_tx, latest wins and sent again after rst_tx
  logic [2:0] tx_mode_last;
  logic       mode_pending;
  logic       mode_ready;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      tx_mode_last <= '0;
      mode_pending <= 1'b1;
    end else begin
      tx_mode_last <= tx_mode;
      if (tx_mode != tx_mode_last || tx_in_reset_core)
        mode_pending <= 1'b1;
      else if (mode_ready)
        mode_pending <= 1'b0;
    end
  end

  handshake_cdc #(
    .WIDTH (3)
  ) mode_to_tx (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (mode_pending),
    .src_ready (mode_ready),
    .src_data  (tx_mode),
    .dst_clk   (clk_tx),
    .dst_rst   (rst_tx_local),
    .dst_valid (mode_valid_tx),
    .dst_ready (1'b1),
    .dst_data  (mode_data_tx)
  );

  always_ff @(posedge clk_tx or posedge rst_tx_local) begin
    if (rst_tx_local)
      mode_tx <= '0;
    else if (mode_valid_tx)
      mode_tx <= mode_data_tx;
  end

endmodule
