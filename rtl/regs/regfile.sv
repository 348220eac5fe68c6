module regfile #(
  parameter int CLOCKS_PER_US  = 75,
  parameter int TX_PHASE_RESET = 6
) (
  input  logic          clk,
  input  logic          rst,

  // register bus
  input  logic          reg_request,
  input  logic          reg_write,
  input  logic [14:0]   reg_address,
  input  logic [31:0]   reg_wdata,
  output logic          reg_done,
  output logic [31:0]   reg_rdata,

  // device status
  input  logic          pll_locked,
  output logic          core_ready,
  output logic [4:0]    status,

  // global settings
  output logic [11:0]   lane_enable,
  output logic [11:0]   settings_lock,
  output logic [15:0]   port_down_timeout,
  output logic [15:0]   init_timeout,
  output logic [15:0]   retry_timeout,
  output logic [2:0]    port_reset_request,
  output logic [2:0]    rx_reset_request,
  output logic [4:0]    tx_phase,
  input  logic [4:0]    tx_phase_applied,
  input  logic          tx_phase_busy,

  // lane phys
  output logic [11:0]   lane_reset,
  output logic [11:0]   train_request,
  output logic [11:0]   lane_set_strobe,
  output logic [83:0]   lane_set_tap,
  output logic [11:0]   lane_set_polarity,
  input  logic [35:0]   lane_state,
  input  logic [11:0]   lane_active,
  input  logic [83:0]   lane_live_tap,
  input  logic [11:0]   lane_live_polarity,
  input  logic [11:0]   lane_live_valid,
  input  logic [11:0]   ev_los,
  input  logic [11:0]   ev_burst,
  input  logic [11:0]   ev_symbol_errors,
  input  logic [47:0]   symbol_errors,
  input  logic [11:0]   attempt_failed,

  // supervisor
  output logic [11:0]   protected_write,
  output logic [9:0]    protected_wdata,
  input  logic [119:0]  protected_settings,
  input  logic [23:0]   lane_attempts,
  input  logic [11:0]   reload,
  input  logic [11:0]   scrub_corrected,

  // ports
  input  logic [2:0]    port_up,
  input  logic [2:0]    port_connected,
  input  logic [2:0]    port_clock_present,
  input  logic [11:0]   tx_map,
  input  logic [11:0]   rx_map,
  input  logic [11:0]   tx_epoch,
  input  logic [11:0]   rx_epoch,
  output logic [47:0]   vc_priority,
  output logic [191:0]  vc_reserved,
  output logic [95:0]   selftest_control,

  // port counter strobes
  input  logic [2:0]    ev_frame_sent,
  input  logic [2:0]    ev_frame_resent,
  input  logic [2:0]    ev_nack_sent,
  input  logic [2:0]    ev_nack_received,
  input  logic [2:0]    ev_crc_error,
  input  logic [2:0]    ev_sequence_error,
  input  logic [2:0]    ev_retry_timeout,
  input  logic [2:0]    ev_parity_error,
  input  logic [2:0]    ev_packet_in,
  input  logic [2:0]    ev_packet_out,
  input  logic [2:0]    ev_link_reset,
  input  logic [2:0]    ev_resync,
  input  logic [2:0]    rx_switch,
  input  logic [2:0]    ev_malformed,
  input  logic [2:0]    selftest_busy,
  input  logic [2:0]    ev_selftest_packet,
  input  logic [2:0]    ev_selftest_error,

  // crossbar
  output logic          rt_write,
  output logic [7:0]    rt_address,
  output logic [5:0]    rt_wdata,
  input  logic [5:0]    rt_rdata,
  input  logic [2:0]    ev_no_route,
  input  logic [2:0]    ev_discard,

  // broadcast
  output logic [2:0]    bc_enable,
  output logic [15:0]   bc_stall_time,
  output logic          host_bc_valid,
  output logic [7:0]    host_bc_channel,
  output logic [63:0]   host_bc_data,
  input  logic          host_bc_take,
  input  logic [2:0]    ev_bc_received,
  input  logic [2:0]    ev_bc_sent,
  input  logic [2:0]    ev_bc_lost,
  input  logic [2:0]    ev_bc_drop,
  input  logic [2:0]    ev_bc_drop_trace,
  input  logic [23:0]   bc_last_channel,
  input  logic [191:0]  bc_last_data
);

  localparam logic [31:0] DEVICE_ID      = 32'h534B5231;
  localparam logic [31:0] MAP_VERSION    = 32'h00000200;
  localparam logic [31:0] SELFTEST_MASK  = 32'h0FF7FFFF;

  localparam logic [6:0] REGION_GLOBAL    = 7'h0;
  localparam logic [6:0] REGION_PORT      = 7'h1;
  localparam logic [6:0] REGION_LANE      = 7'h2;
  localparam logic [6:0] REGION_PROTECTED = 7'h3;
  localparam logic [6:0] REGION_ROUTE     = 7'h4;
  localparam logic [6:0] REGION_TRACE     = 7'h5;

  // counter slots in the counter bank
  localparam int SLOT_GLOBAL = 48;
  localparam int SLOT_SCRUB  = 54;
  localparam int SLOT_BC     = 55;
  localparam int SLOT_LANE   = 64;

  function automatic logic [7:0] counter_slot(input logic [14:0] address);
    logic [6:0] region;
    logic [3:0] lane;
    region = address[14:8];
    lane   = address[7:4];
    if (region == REGION_GLOBAL && address[7:4] == 4'h1 && address[3:0] <= 4'h6)
      return {1'b1, 7'(SLOT_GLOBAL + 32'(address[2:0]))};
    else if (region == REGION_PORT && address[7:6] != 2'd3 && address[5:4] == 2'b01)
      return {1'b1, 1'b0, address[7:6], address[3:0]};
    else if (region == REGION_PORT && address[7:6] != 2'd3 && address[5:2] == 4'b1000 &&
             address[1:0] != 2'd3)
      // three slots a port, as a shift and an add: a product maps to a DSP block
      return {1'b1, 7'(SLOT_BC + (32'(address[7:6]) << 1) + 32'(address[7:6]) + 32'(address[1:0]))};
    else if (region == REGION_LANE && lane < 4'd12 && address[3:0] >= 4'd3 && address[3:0] <= 4'd7)
      return {1'b1, 7'(SLOT_LANE + 4 * 32'(lane) + 32'(lane) + 32'(address[3:0]) - 3)};
    else
      return 8'h00;
  endfunction

  // access in progress
  logic        busy;
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [7:0]  slot;
  logic        accept;

  assign accept = reg_request && !busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      access         <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_wdata   <= '0;
      slot           <= '0;
    end else begin
      access <= accept;
      if (accept) begin
        access_write   <= reg_write;
        access_address <= reg_address[7:0];
        access_wdata   <= reg_wdata;
        slot           <= counter_slot(reg_address);
      end
    end

  // routing table, addressed at accept; its answer comes two cycles later
  // rt_address loads only on routing table accesses. With the same enable
  // as access_address, synthesis merged the two registers in spite of a keep
  // attribute, and the register read mux then started at the crossbar.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rt_write   <= 1'b0;
      rt_address <= '0;
      rt_wdata   <= '0;
    end else begin
      rt_write <= accept && reg_write && reg_address[14:8] == REGION_ROUTE;
      if (accept && reg_address[14:8] == REGION_ROUTE) begin
        rt_address <= reg_address[7:0];
        rt_wdata   <= reg_wdata[5:0];
      end
    end

  // decode
  // The region is decoded from the request into registers beside the
  // address, so that no compare on the address lies in front of the registers
  // it reaches across the die.
  logic [4:0]  global_offset;
  logic [1:0]  port;
  logic [5:0]  port_offset;
  logic [3:0]  lane;
  logic [3:0]  lane_offset;
  logic        global_valid;
  logic        port_valid;
  logic        lane_valid;
  logic        protected_valid;
  logic        trace_valid;
  logic        trace_head_valid;
  logic        route_valid;
  logic        do_write;

  assign global_offset = access_address[4:0];
  assign port          = access_address[7:6];
  assign port_offset   = access_address[5:0];
  assign lane          = access_address[7:4];
  assign lane_offset   = access_address[3:0];
  assign do_write      = access && access_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      global_valid     <= 1'b0;
      port_valid       <= 1'b0;
      lane_valid       <= 1'b0;
      protected_valid  <= 1'b0;
      trace_valid      <= 1'b0;
      trace_head_valid <= 1'b0;
      route_valid      <= 1'b0;
    end else if (accept) begin
      global_valid     <= reg_address[14:8] == REGION_GLOBAL && reg_address[7:5] == 3'd0;
      port_valid       <= reg_address[14:8] == REGION_PORT && reg_address[7:6] != 2'd3;
      lane_valid       <= reg_address[14:8] == REGION_LANE && reg_address[7:4] < 4'd12;
      protected_valid  <= reg_address[14:8] == REGION_PROTECTED && reg_address[7:0] < 8'd12;
      trace_valid      <= reg_address[14:8] == REGION_TRACE;
      trace_head_valid <= reg_address[14:8] == REGION_TRACE && reg_address[7:0] == 8'h00;
      route_valid      <= reg_address[14:8] == REGION_ROUTE;
    end

  // a lane the supervisor has left failed retries without being traced
  logic [11:0] lane_given_up;

  always_comb
    for (int n = 0; n < 12; n++)
      lane_given_up[n] = lane_attempts[2*n +: 2] == 2'd3;

  // registered event inputs
  logic [11:0] los_q;
  logic [11:0] burst_q;
  logic [11:0] symbol_q;
  logic [47:0] symbol_count_q;
  logic [11:0] failed_q;
  logic [11:0] reload_q;
  logic [11:0] scrub_q;
  logic [11:0] active_q;
  logic [11:0] active_last;
  logic [2:0]  up_q;
  logic [2:0]  up_last;
  logic [2:0]  connected_q;
  logic [2:0]  connected_last;
  logic [2:0]  clock_q;
  logic [2:0]  clock_last;
  logic [47:0] port_events_q;
  logic [2:0]  no_route_q;
  logic [2:0]  discard_q;
  logic [2:0]  bc_received_q;
  logic [2:0]  bc_sent_q;
  logic [2:0]  bc_lost_q;
  logic [2:0]  bc_drop_q;
  logic [2:0]  bc_drop_trace_q;
  logic [23:0] bc_last_channel_q;
  logic [191:0] bc_last_data_q;
  logic [1:0]  primed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      los_q          <= '0;
      burst_q        <= '0;
      symbol_q       <= '0;
      symbol_count_q <= '0;
      failed_q       <= '0;
      reload_q       <= '0;
      scrub_q        <= '0;
      active_q       <= '0;
      active_last    <= '0;
      up_q           <= '0;
      up_last        <= '0;
      connected_q    <= '0;
      connected_last <= '0;
      clock_q        <= '0;
      clock_last     <= '0;
      port_events_q  <= '0;
      no_route_q     <= '0;
      discard_q      <= '0;
      bc_received_q  <= '0;
      bc_sent_q      <= '0;
      bc_lost_q      <= '0;
      bc_drop_q      <= '0;
      bc_drop_trace_q <= '0;
      bc_last_channel_q <= '0;
      bc_last_data_q <= '0;
      primed         <= '0;
    end else begin
      los_q          <= ev_los;
      burst_q        <= ev_burst;
      symbol_q       <= ev_symbol_errors;
      symbol_count_q <= symbol_errors;
      failed_q       <= attempt_failed & ~lane_given_up;
      reload_q       <= reload;
      scrub_q        <= scrub_corrected;
      active_q       <= lane_active;
      active_last    <= active_q;
      up_q           <= port_up;
      up_last        <= up_q;
      connected_q    <= port_connected;
      connected_last <= connected_q;
      clock_q        <= port_clock_present;
      clock_last     <= clock_q;
      port_events_q  <= {ev_selftest_error, ev_selftest_packet, ev_malformed, rx_switch,
                         ev_resync, ev_link_reset, ev_packet_out, ev_packet_in,
                         ev_parity_error, ev_retry_timeout, ev_sequence_error, ev_crc_error,
                         ev_nack_received, ev_nack_sent, ev_frame_resent, ev_frame_sent};
      no_route_q     <= ev_no_route;
      discard_q      <= ev_discard;
      bc_received_q  <= ev_bc_received;
      bc_sent_q      <= ev_bc_sent;
      bc_lost_q      <= ev_bc_lost;
      bc_drop_q      <= ev_bc_drop;
      bc_drop_trace_q <= ev_bc_drop_trace;
      bc_last_channel_q <= bc_last_channel;
      bc_last_data_q <= bc_last_data;
      primed         <= {primed[0], 1'b1};
    end

  // A receive clock that has not been present since the reset cannot have
  // returned, so its first presence after a core reset is not traced.
  logic [2:0] clock_known;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      clock_known <= '0;
    else
      clock_known <= clock_known | clock_q;

  // level changes, ignored in the first cycle after reset
  logic [11:0] left_active;
  logic [11:0] reached_active;
  logic [2:0]  went_up;
  logic [2:0]  disconnected;
  logic [2:0]  clock_lost;
  logic [2:0]  clock_returned;

  assign left_active    = {12{primed[1]}} & active_last & ~active_q;
  assign reached_active = {12{primed[1]}} & ~active_last & active_q;
  assign went_up        = {3{primed[1]}} & ~up_last & up_q;
  assign disconnected   = {3{primed[1]}} & connected_last & ~connected_q;
  assign clock_lost     = {3{primed[1]}} & clock_last & ~clock_q;
  assign clock_returned = {3{primed[1]}} & ~clock_last & clock_q & clock_known;

  // port strobe k of port p is port_events_q[3*k + p]
  function automatic logic port_event(input logic [47:0] events, input int p, input int k);
    return events[3*k + p];
  endfunction

  // time since reset
  logic [$clog2(CLOCKS_PER_US)-1:0] prescale;
  logic [31:0]                      time_us;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      prescale <= '0;
      time_us  <= '0;
    end else if (prescale == $bits(prescale)'(CLOCKS_PER_US - 1)) begin
      prescale <= '0;
      time_us  <= time_us + 1'b1;
    end else
      prescale <= prescale + 1'b1;

  // counters
  logic [511:0] increment;
  logic         counter_read;
  logic         counter_done;
  logic [31:0]  counter_value;

  always_comb begin
    increment = '0;
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 16; k++)
        increment[4*(16*p + k)] = port_event(port_events_q, p, k);
      increment[4*(SLOT_GLOBAL + p)]     = no_route_q[p];
      increment[4*(SLOT_GLOBAL + 3 + p)] = discard_q[p];
      increment[4*(SLOT_BC + 3*p)]       = bc_received_q[p];
      increment[4*(SLOT_BC + 3*p + 1)]   = bc_sent_q[p];
      increment[4*(SLOT_BC + 3*p + 2) +: 4] = 4'(bc_drop_q[p]) + 4'(bc_lost_q[p]);
    end
    increment[4*SLOT_SCRUB +: 4] = 4'($countones(scrub_q));
    for (int n = 0; n < 12; n++) begin
      increment[4*(SLOT_LANE + 5*n)]          = los_q[n];
      increment[4*(SLOT_LANE + 5*n + 1)]      = burst_q[n];
      increment[4*(SLOT_LANE + 5*n + 2) +: 4] = symbol_q[n] ? symbol_count_q[4*n +: 4] : 4'd0;
      increment[4*(SLOT_LANE + 5*n + 3)]      = left_active[n];
      increment[4*(SLOT_LANE + 5*n + 4)]      = reload_q[n];
    end
  end

  function automatic logic [127:0] wide_slots();
    logic [127:0] set;
    set = '0;
    set[SLOT_SCRUB] = 1'b1;
    for (int p = 0; p < 3; p++)
      set[SLOT_BC + 3*p + 2] = 1'b1;
    for (int n = 0; n < 12; n++)
      set[SLOT_LANE + 5*n + 2] = 1'b1;
    return set;
  endfunction

  assign counter_read = access && !access_write && slot[7];

  counter_bank #(
    .WIDE_SET (wide_slots())
  ) u_counters (
    .clk         (clk),
    .rst         (rst),
    .increment   (increment),
    .clear       (do_write && slot[7]),
    .clear_index (slot[6:0]),
    .read        (counter_read),
    .read_index  (slot[6:0]),
    .read_done   (counter_done),
    .read_value  (counter_value)
  );

  // event trace
  logic        trace_pop;
  logic [31:0] trace_head;
  logic [10:0] trace_level;
  logic        trace_overflow;

  // The pop is registered before it leaves for the trace, whose ring sits
  // away from the access registers, and is answered a cycle later, as a
  // routing table read is.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      trace_pop <= 1'b0;
    else
      trace_pop <= access && !access_write && trace_head_valid;

  event_trace u_trace (
    .clk                 (clk),
    .rst                 (rst),
    .lane_left_active    (left_active),
    .lane_reached_active (reached_active),
    .lane_los            (los_q),
    .lane_burst          (burst_q),
    .lane_reload         (reload_q),
    .lane_failed         (failed_q),
    .port_up             (went_up),
    .port_disconnected   (disconnected),
    .port_map_switch     (port_events_q[3*12 +: 3]),
    .port_resync         (port_events_q[3*11 +: 3]),
    .port_retry_timeout  (port_events_q[3*6 +: 3]),
    .port_parity_error   (port_events_q[3*7 +: 3]),
    .port_malformed      (port_events_q[3*13 +: 3]),
    .port_no_route       (no_route_q),
    .port_discard        (discard_q),
    .port_bc_drop        (bc_drop_trace_q),
    .lane_scrub          (scrub_q),
    .port_clock_lost     (clock_lost),
    .port_clock_returned (clock_returned),
    .time_low            (time_us[15:0]),
    .pop                 (trace_pop),
    .head                (trace_head),
    .level               (trace_level),
    .overflow            (trace_overflow)
  );

  // events
  logic [8:0] events;
  logic [8:0] event_enable;
  logic [8:0] event_set;

  assign event_set = {|bc_drop_q, |port_events_q[3*15 +: 3], |scrub_q, |disconnected, trace_overflow,
                      |no_route_q || |discard_q, |port_events_q[3*7 +: 3], |reload_q,
                      |left_active};

  // broadcast registers
  logic [31:0]  bc_send_low;
  logic [31:0]  bc_send_high;
  logic         bc_send_refused;
  logic [23:0]  bc_received_total;
  logic [191:0] bc_snapshot;

  // registers
  logic [31:0] scratch;
  logic [6:0]  set_tap;
  logic        set_polarity;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      events             <= '0;
      event_enable       <= '0;
      port_down_timeout  <= 16'd375;
      init_timeout       <= 16'd7500;
      retry_timeout      <= 16'd2400;
      lane_enable        <= 12'hFFF;
      settings_lock      <= '0;
      scratch            <= '0;
      tx_phase           <= 5'(TX_PHASE_RESET);
      vc_priority        <= '0;
      vc_reserved        <= '0;
      selftest_control   <= '0;
      port_reset_request <= '0;
      rx_reset_request   <= '0;
      lane_reset         <= '0;
      train_request      <= '0;
      lane_set_strobe    <= '0;
      set_tap            <= '0;
      set_polarity       <= 1'b0;
      protected_write    <= '0;
      protected_wdata    <= '0;
      bc_enable          <= '0;
      bc_stall_time      <= 16'd7500;
      bc_send_low        <= '0;
      bc_send_high       <= '0;
    end else begin
      port_reset_request <= '0;
      rx_reset_request   <= '0;
      lane_reset         <= '0;
      train_request      <= '0;
      lane_set_strobe    <= '0;
      protected_write    <= '0;

      // an event in the cycle of its clear leaves the bit set
      if (do_write && global_valid && global_offset == 5'h04)
        events <= (events & ~access_wdata[8:0]) | event_set;
      else
        events <= events | event_set;

      if (do_write && global_valid)
        case (global_offset)
          5'h02: begin
            port_reset_request <= access_wdata[6:4];
            rx_reset_request   <= access_wdata[10:8];
          end
          5'h05: event_enable      <= access_wdata[8:0];
          5'h06: port_down_timeout <= access_wdata[15:0];
          5'h07: init_timeout      <= access_wdata[15:0];
          5'h08: retry_timeout     <= access_wdata[15:0];
          5'h09: lane_enable       <= access_wdata[11:0];
          5'h0A: settings_lock     <= access_wdata[11:0];
          5'h0B: scratch           <= access_wdata;
          5'h0D: tx_phase          <= access_wdata[4:0];
          5'h17: bc_stall_time     <= access_wdata[15:0];
          5'h19: bc_send_low       <= access_wdata;
          5'h1A: bc_send_high      <= access_wdata;
          default: ;
        endcase

      if (do_write && port_valid)
        case (port_offset)
          6'h01: vc_priority[16*port +: 16]         <= access_wdata[15:0];
          6'h02: vc_reserved[64*port +: 32]         <= access_wdata;
          6'h03: vc_reserved[64*port + 32 +: 32]    <= access_wdata;
          6'h04: selftest_control[32*port +: 32]    <= access_wdata & SELFTEST_MASK;
          6'h05: bc_enable[port]                    <= access_wdata[0];
          default: ;
        endcase

      if (do_write && lane_valid)
        case (lane_offset)
          4'h0: begin
            lane_reset[lane]    <= access_wdata[0];
            train_request[lane] <= access_wdata[1];
          end
          4'h1: begin
            lane_set_strobe[lane] <= 1'b1;
            set_tap               <= access_wdata[6:0];
            set_polarity          <= access_wdata[8];
          end
          default: ;
        endcase

      if (do_write && protected_valid) begin
        protected_write[access_address[3:0]] <= 1'b1;
        protected_wdata <= {access_wdata[9:8], 1'b0, access_wdata[6:0]};
      end
    end

  // broadcast send register and the last message received
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_bc_valid     <= 1'b0;
      host_bc_channel   <= '0;
      host_bc_data      <= '0;
      bc_send_refused   <= 1'b0;
      bc_received_total <= '0;
      bc_snapshot       <= '0;
    end else begin
      if (do_write && global_valid && global_offset == 5'h18) begin
        if (host_bc_valid && !host_bc_take)
          bc_send_refused <= 1'b1;
        else begin
          host_bc_valid   <= 1'b1;
          host_bc_channel <= access_wdata[7:0];
          host_bc_data    <= {bc_send_high, bc_send_low};
          bc_send_refused <= 1'b0;
        end
      end else if (host_bc_take)
        host_bc_valid <= 1'b0;

      for (int p = 0; p < 3; p++)
        if (ev_bc_received[p])
          bc_received_total[8*p +: 8] <= bc_received_total[8*p +: 8] + 8'd1;

      if (access && !access_write && port_valid && port_offset == 6'h06)
        bc_snapshot[64*port +: 64] <= bc_last_data_q[64*port +: 64];
    end

  assign lane_set_tap      = {12{set_tap}};
  assign lane_set_polarity = {12{set_polarity}};

  // status
  logic pll_locked_sync;

  sync_bit u_pll_locked (
    .clk (clk),
    .rst (rst),
    .d   (pll_locked),
    .q   (pll_locked_sync)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      core_ready <= 1'b0;
      status     <= '0;
    end else begin
      core_ready <= pll_locked_sync;
      status     <= {|(events & event_enable), port_up, core_ready};
    end

  // read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (global_valid)
      case (global_offset)
        5'h00: read_word = DEVICE_ID;
        5'h01: read_word = MAP_VERSION;
        5'h03: read_word = {22'd0, port_connected, port_clock_present, port_up, pll_locked_sync};
        5'h04: read_word = {23'd0, events};
        5'h05: read_word = {23'd0, event_enable};
        5'h06: read_word = {16'd0, port_down_timeout};
        5'h07: read_word = {16'd0, init_timeout};
        5'h08: read_word = {16'd0, retry_timeout};
        5'h09: read_word = {20'd0, lane_enable};
        5'h0A: read_word = {20'd0, settings_lock};
        5'h0B: read_word = scratch;
        5'h0D: read_word = {15'd0, tx_phase_busy, 3'd0, tx_phase_applied, 3'd0, tx_phase};
        5'h17: read_word = {16'd0, bc_stall_time};
        5'h18: read_word = {host_bc_valid, bc_send_refused, 22'd0, host_bc_channel};
        5'h19: read_word = bc_send_low;
        5'h1A: read_word = bc_send_high;
        default: ;
      endcase
    else if (port_valid)
      case (port_offset)
        6'h00: read_word = {8'd0, lane_active[4*port +: 4], rx_epoch[4*port +: 4],
                            tx_epoch[4*port +: 4], rx_map[4*port +: 4], tx_map[4*port +: 4],
                            1'b0, port_clock_present[port], port_connected[port],
                            port_up[port]};
        6'h01: read_word = {16'd0, vc_priority[16*port +: 16]};
        6'h02: read_word = vc_reserved[64*port +: 32];
        6'h03: read_word = vc_reserved[64*port + 32 +: 32];
        6'h04: read_word = {selftest_busy[port], selftest_control[32*port +: 31]};
        6'h05: read_word = {31'd0, bc_enable[port]};
        6'h06: read_word = {8'd0, bc_received_total[8*port +: 8], 8'd0, bc_last_channel_q[8*port +: 8]};
        6'h07: read_word = bc_snapshot[64*port +: 32];
        6'h08: read_word = bc_snapshot[64*port + 32 +: 32];
        default: ;
      endcase
    else if (lane_valid)
      case (lane_offset)
        4'h1: read_word = {22'd0, lane_live_valid[lane], lane_live_polarity[lane], 1'b0,
                           lane_live_tap[7*lane +: 7]};
        4'h2: read_word = {26'd0, lane_attempts[2*lane +: 2], lane_active[lane],
                           lane_state[3*lane +: 3]};
        default: ;
      endcase
    else if (protected_valid)
      read_word = {22'd0, protected_settings[10*access_address[3:0] +: 10]};
    else if (trace_valid)
      case (access_address[7:0])
        8'h01: read_word = {21'd0, trace_level};
        8'h02: read_word = time_us;
        default: ;
      endcase
  end

  // answer
  logic        answer_plain;
  logic        route_pending;
  logic        answer_route;
  logic        answer_trace;
  logic        trace_read;
  logic [31:0] answer_word;

  assign trace_read = access && !access_write && trace_head_valid;

  // a routing table read is answered a cycle later than the rest, when the
  // table's registered answer has arrived
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      answer_plain  <= 1'b0;
      route_pending <= 1'b0;
      answer_route  <= 1'b0;
      answer_trace <= 1'b0;
      answer_word  <= '0;
      busy         <= 1'b0;
      reg_done     <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      answer_plain  <= access && !counter_read && !(route_valid && !access_write) && !trace_read;
      route_pending <= access && !access_write && route_valid;
      answer_route  <= route_pending;
      answer_trace <= trace_pop;
      answer_word  <= access_write ? '0 : read_word;

      reg_done <= answer_plain || answer_route || answer_trace || counter_done;
      if (answer_route)
        reg_rdata <= {26'd0, rt_rdata};
      else if (answer_trace)
        reg_rdata <= trace_head;
      else if (counter_done)
        reg_rdata <= counter_value;
      else if (answer_plain)
        reg_rdata <= answer_word;

      if (accept)
        busy <= 1'b1;
      else if (answer_plain || answer_route || answer_trace || counter_done)
        busy <= 1'b0;
    end

endmodule
