module lane_init (
  input  logic        clk,
  input  logic        rst,

  input  logic        enable,
  input  logic        lane_reset,
  input  logic        train_request,
  input  logic [15:0] init_timeout,
  input  logic        set_strobe,
  input  logic [6:0]  set_tap,
  input  logic        set_polarity,

  input  logic        rx_in_reset,
  input  logic        rx_in_sync,
  input  logic [1:0]  rx_init_type,
  input  logic        rx_data_seen,
  input  logic        rx_los,
  input  logic        rx_burst,
  input  logic        tx_init3_done,

  input  logic        result_valid,
  input  logic        result_ok,
  input  logic        result_tag,
  input  logic [6:0]  result_tap,
  input  logic        result_polarity,

  output logic        command_strobe,
  output logic [1:0]  command_op,
  output logic        command_tag,
  output logic [6:0]  command_tap,
  output logic        command_polarity,

  output logic [2:0]  tx_mode,
  output logic [2:0]  state,
  output logic        active,
  output logic [6:0]  live_tap,
  output logic        live_polarity,
  output logic        live_valid,
  output logic        trained,
  output logic        attempt_failed
);

  localparam logic [2:0] DISABLED   = 3'd0;
  localparam logic [2:0] WAIT       = 3'd1;
  localparam logic [2:0] TRAINING   = 3'd2;
  localparam logic [2:0] STARTED    = 3'd3;
  localparam logic [2:0] CONNECTING = 3'd4;
  localparam logic [2:0] CONNECTED  = 3'd5;
  localparam logic [2:0] ACTIVE     = 3'd6;

  localparam logic [1:0] OP_LOAD  = 2'd1;
  localparam logic [1:0] OP_TRAIN = 2'd2;
  localparam logic [1:0] OP_ABORT = 2'd3;

  localparam logic [2:0] MODE_LOW   = 3'd0;
  localparam logic [2:0] MODE_INIT1 = 3'd1;
  localparam logic [2:0] MODE_INIT2 = 3'd2;
  localparam logic [2:0] MODE_INIT3 = 3'd3;
  localparam logic [2:0] MODE_DATA  = 3'd4;

  // 2 us at 75 MHz
  localparam int WAIT_CYCLES = 150;

  // the receive side bounds a sweep at about 2.9 ms, so a training that has
  // not answered by 3.5 ms lost its request to a receive reset or a stopped
  // clock and counts as a failed attempt
  localparam int TIMER_BITS = 18;

  logic [TIMER_BITS-1:0] timer;
  logic                  wait_done;
  logic                  timer_full;
  logic                  timed_out;
  logic [2:0]            next_state;
  logic                  restart_timer;
  logic                  failed;
  logic                  take_result;
  logic                  rx_in_reset_last;
  logic                  rx_restarted;
  logic                  timer_held;

  assign take_result  = result_valid && state == TRAINING && result_tag == command_tag &&
                        !set_strobe;
  assign rx_restarted = rx_in_reset_last && !rx_in_reset;

  // the init timeout stands still while INIT1 arrives, because the partner
  // may still be training
  assign timer_held = (state == STARTED || state == CONNECTING || state == CONNECTED) &&
                      rx_in_sync && rx_init_type == 2'd1;

  // next state
  always_comb begin
    next_state = state;
    failed     = 1'b0;

    case (state)
      DISABLED:
        if (enable)
          next_state = WAIT;

      WAIT:
        if (wait_done)
          next_state = live_valid ? STARTED : TRAINING;

      TRAINING:
        if (set_strobe)
          next_state = STARTED;
        else if (take_result) begin
          next_state = result_ok ? STARTED : WAIT;
          failed     = !result_ok;
        end else if (timer_full) begin
          next_state = WAIT;
          failed     = 1'b1;
        end

      STARTED, CONNECTING, CONNECTED: begin
        if (timed_out && !timer_held) begin
          next_state = WAIT;
          failed     = 1'b1;
        end
        if (state == STARTED && rx_in_sync && rx_init_type != 2'd0)
          next_state = CONNECTING;
        if (state == CONNECTING && rx_init_type[1])
          next_state = CONNECTED;
        if (state == CONNECTED && tx_init3_done && (rx_init_type == 2'd3 || rx_data_seen))
          next_state = ACTIVE;
        if (next_state != WAIT)
          failed = 1'b0;
      end

      ACTIVE:
        if (rx_los || rx_burst || !rx_in_sync || rx_init_type == 2'd1 ||
            rx_init_type == 2'd2)
          next_state = WAIT;

      default:
        next_state = DISABLED;
    endcase

    if (state != DISABLED && (lane_reset || train_request)) begin
      next_state = WAIT;
      failed     = 1'b0;
    end
    if (!enable) begin
      next_state = DISABLED;
      failed     = 1'b0;
    end
  end

  // one timer runs through STARTED, CONNECTING and CONNECTED
  assign restart_timer = next_state != state &&
                         !(state == STARTED && next_state == CONNECTING) &&
                         !(state == CONNECTING && next_state == CONNECTED) ||
                         state == WAIT && (lane_reset || train_request);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= DISABLED;
      timer          <= '0;
      active         <= 1'b0;
      attempt_failed <= 1'b0;
    end else begin
      state          <= next_state;
      timer          <= restart_timer ? '0 : (&timer || timer_held ? timer : timer + 1'b1);
      active         <= next_state == ACTIVE;
      attempt_failed <= failed;
    end
  end

  // Timer compares are made on the next count and registered, so that the
  // compare, the next state and the restart are not one path. The timeout
  // compare sees init_timeout a cycle late, which shifts a timeout only in
  // the cycle after a write of the register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wait_done  <= 1'b0;
      timer_full <= 1'b0;
      timed_out  <= 1'b0;
    end else begin
      wait_done  <= !restart_timer && timer == TIMER_BITS'(WAIT_CYCLES - 2);
      timer_full <= !restart_timer && &timer[TIMER_BITS-1:1];
      timed_out  <= restart_timer ? init_timeout == '0 :
                    timer_held    ? 1'b0 :
                                    (TIMER_BITS+1)'(timer) + 1'b1 >= (TIMER_BITS+1)'(init_timeout);
    end
  end

  // transmit override
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      tx_mode <= MODE_LOW;
    else
      case (next_state)
        DISABLED:   tx_mode <= MODE_LOW;
        CONNECTING: tx_mode <= MODE_INIT2;
        CONNECTED:  tx_mode <= MODE_INIT3;
        ACTIVE:     tx_mode <= MODE_DATA;
        default:    tx_mode <= MODE_INIT1;
      endcase
  end

  // live settings and commands to the receiver
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live_tap         <= '0;
      live_polarity    <= 1'b0;
      live_valid       <= 1'b0;
      trained          <= 1'b0;
      rx_in_reset_last <= 1'b0;
      command_strobe   <= 1'b0;
      command_op       <= OP_ABORT;
      command_tag      <= 1'b0;
      command_tap      <= '0;
      command_polarity <= 1'b0;
    end else begin
      trained          <= 1'b0;
      command_strobe   <= 1'b0;
      rx_in_reset_last <= rx_in_reset;

      if (take_result && result_ok) begin
        live_tap      <= result_tap;
        live_polarity <= result_polarity;
        live_valid    <= 1'b1;
        trained       <= 1'b1;
      end

      if (state == TRAINING && next_state != TRAINING && !take_result && !set_strobe) begin
        command_strobe <= 1'b1;
        command_op     <= OP_ABORT;
      end else if (state != TRAINING && next_state == TRAINING) begin
        command_strobe <= 1'b1;
        command_op     <= OP_TRAIN;
        command_tag    <= !command_tag;
      end else if (rx_restarted && state == TRAINING) begin
        command_strobe <= 1'b1;
        command_op     <= OP_TRAIN;
      end else if (rx_restarted && live_valid) begin
        command_strobe   <= 1'b1;
        command_op       <= OP_LOAD;
        command_tap      <= live_tap;
        command_polarity <= live_polarity;
      end

      // a host or supervisor load is applied after a training result of the same cycle
      if (set_strobe) begin
        live_tap         <= set_tap;
        live_polarity    <= set_polarity;
        live_valid       <= 1'b1;
        trained          <= 1'b0;
        command_strobe   <= 1'b1;
        command_op       <= OP_LOAD;
        command_tap      <= set_tap;
        command_polarity <= set_polarity;
      end

      // a retrain request discards the settings, whatever else happens in the cycle
      if (train_request) begin
        live_valid <= 1'b0;
        trained    <= 1'b0;
        if (state == TRAINING) begin
          command_strobe <= 1'b1;
          command_op     <= OP_ABORT;
        end
      end
    end
  end

endmodule
