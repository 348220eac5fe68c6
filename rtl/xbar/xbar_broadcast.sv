module xbar_broadcast (
  input  logic         clk,
  input  logic         rst,

  // edge registers of the three ports
  input  logic [2:0]   edge_phase,
  input  logic [215:0] edge_message,
  output logic [2:0]   accepted,
  input  logic [2:0]   edge_room_valid,
  input  logic [11:0]  edge_room_count,
  input  logic [2:0]   edge_connected,
  input  logic [2:0]   edge_lanes_up,
  input  logic [2:0]   edge_quiesce,
  input  logic [2:0]   quiesced,

  input  logic [2:0]   bc_enable,
  input  logic [15:0]  bc_stall_time,

  input  logic         host_bc_valid,
  input  logic [7:0]   host_bc_channel,
  input  logic [63:0]  host_bc_data,
  output logic         host_bc_take,

  // copies towards the output edges
  output logic [2:0]   copy_valid,
  output logic [71:0]  copy_message,
  output logic [2:0]   idle,

  output logic [2:0]   ev_bc_drop,
  output logic [2:0]   ev_bc_drop_trace
);

  localparam logic [3:0] ROOM_EMPTY = 4'd8;

  // port state in the middle
  logic [2:0]  connected_m;
  logic [2:0]  lanes_up_m;
  logic [2:0]  quiesce_m;
  logic [2:0]  enable_m;
  logic [15:0] stall_time_m;
  logic [2:0]  room_valid_m;
  logic [3:0]  room_count_m [3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      connected_m  <= '0;
      lanes_up_m   <= '0;
      quiesce_m    <= '0;
      enable_m     <= '0;
      stall_time_m <= '0;
      room_valid_m <= '0;
      for (int o = 0; o < 3; o++)
        room_count_m[o] <= '0;
    end else begin
      connected_m  <= edge_connected;
      lanes_up_m   <= edge_lanes_up;
      quiesce_m    <= edge_quiesce;
      enable_m     <= bc_enable;
      stall_time_m <= bc_stall_time;
      room_valid_m <= edge_room_valid;
      for (int o = 0; o < 3; o++)
        room_count_m[o] <= edge_room_count[4*o +: 4];
    end

  // one message per source, the host last
  logic [3:0]  full;
  logic [3:0]  capture;
  logic [3:0]  released;
  logic [71:0] slot [4];

  always_comb begin
    for (int i = 0; i < 3; i++)
      capture[i] = !full[i] && edge_phase[i] != accepted[i];
    capture[3] = !full[3] && host_bc_valid && !host_bc_take;
  end

  // The host's valid falls, or shows the next message, in the cycle after
  // its take, so the slot skips that cycle.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      full         <= '0;
      accepted     <= '0;
      host_bc_take <= 1'b0;
      for (int s = 0; s < 4; s++)
        slot[s] <= '0;
    end else begin
      full         <= (full & ~released) | capture;
      host_bc_take <= capture[3];
      for (int i = 0; i < 3; i++)
        if (capture[i]) begin
          accepted[i] <= edge_phase[i];
          slot[i]     <= edge_message[72*i +: 72];
        end
      if (capture[3])
        slot[3] <= {host_bc_channel, host_bc_data};
    end

  // round-robin over the sources
  logic [3:0] above;
  logic [3:0] choice;
  logic [3:0] owner;
  logic       owner_valid;
  logic       move;

  xbar_pick #(.WIDTH(4)) pick (
    .request (full),
    .above   (above),
    .choice  (choice)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owner_valid <= 1'b0;
      owner       <= '0;
      above       <= '1;
    end else if (!owner_valid) begin
      owner_valid <= |full;
      owner       <= choice;
    end else if (move) begin
      owner_valid <= 1'b0;
      above       <= ~((owner << 1) - 4'd1);
    end

  assign released = move ? owner : 4'd0;

  // room of each transmit BC queue, in messages
  logic [3:0]  room [3];
  logic [2:0]  room_zero;
  logic [15:0] zero_cycles [3];
  logic [2:0]  stall_reached;
  logic [2:0]  expired;

  always_comb
    for (int o = 0; o < 3; o++) begin
      room_zero[o]     = room[o] == 4'd0;
      stall_reached[o] = zero_cycles[o] >= stall_time_m;
    end

  // A target's copy may be dropped once its room has been zero for more
  // than the stall time. The count stops at the stall time, so that it never
  // wraps.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expired <= '0;
      for (int o = 0; o < 3; o++)
        zero_cycles[o] <= '0;
    end else begin
      for (int o = 0; o < 3; o++) begin
        expired[o] <= room_zero[o] && stall_reached[o];
        if (!room_zero[o])
          zero_cycles[o] <= '0;
        else if (!stall_reached[o])
          zero_cycles[o] <= zero_cycles[o] + 16'd1;
      end
    end

  // transfer of the owner's message
  logic [2:0] target;
  logic [2:0] settled;
  logic [2:0] copy;
  logic [2:0] drop;
  logic [2:0] trace;

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      target[o]  = !owner[o] && connected_m[o] && enable_m[o] && !quiesce_m[o] && !quiesced[o];
      settled[o] = !target[o] || !room_zero[o] || !lanes_up_m[o] || expired[o];
    end
    move = owner_valid && &settled;
    for (int o = 0; o < 3; o++) begin
      copy[o]  = move && target[o] && !room_zero[o];
      trace[o] = move && target[o] && room_zero[o];
      drop[o]  = move && !owner[o] && !copy[o];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int o = 0; o < 3; o++)
        room[o] <= ROOM_EMPTY;
    end else begin
      for (int o = 0; o < 3; o++)
        room[o] <= quiesced[o] ? ROOM_EMPTY :
                   room[o] + (room_valid_m[o] ? room_count_m[o] : 4'd0) - 4'(copy[o]);
    end

  logic [71:0] owner_message;

  always_comb begin
    owner_message = '0;
    for (int s = 0; s < 4; s++)
      owner_message = owner_message | ({72{owner[s]}} & slot[s]);
  end

  // A copy is on its way to port p's link layer from the transfer until it
  // has left the output edge register, and the port counts as quiet only
  // after that.
  logic [2:0] copy_sent;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      copy_valid       <= '0;
      copy_message     <= '0;
      copy_sent        <= '0;
      idle             <= '1;
      ev_bc_drop       <= '0;
      ev_bc_drop_trace <= '0;
    end else begin
      copy_valid       <= copy;
      copy_sent        <= copy_valid;
      idle             <= ~(copy | copy_valid | copy_sent);
      ev_bc_drop       <= drop;
      ev_bc_drop_trace <= trace;
      if (move)
        copy_message <= owner_message;
    end

`ifndef SYNTHESIS
  // contract checks
  always @(posedge clk or posedge rst)
    if (!rst) begin
      if (owner_valid && (owner & full) == 4'd0)
        $error("broadcast: owner %b holds no message", owner);
      for (int o = 0; o < 3; o++) begin
        if (copy[o] && room_zero[o])
          $error("broadcast: copy sent to output %0d without room", o);
        if (copy[o] && (quiesce_m[o] || quiesced[o]))
          $error("broadcast: copy sent to quiesced output %0d", o);
        if (room[o] > ROOM_EMPTY)
          $error("broadcast: room of output %0d is %0d, above 8", o, room[o]);
        if (room_valid_m[o] && (room_count_m[o] == 4'd0 || room_count_m[o] > ROOM_EMPTY))
          $error("broadcast: output %0d returned %0d messages of room", o, room_count_m[o]);
        if (room_valid_m[o] && !quiesced[o] &&
            5'(room[o]) + 5'(room_count_m[o]) - 5'(copy[o]) > 5'(ROOM_EMPTY))
          $error("broadcast: output %0d returned more room than was taken", o);
      end
    end
`endif

endmodule
