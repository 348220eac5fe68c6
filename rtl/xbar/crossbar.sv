module crossbar (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   port_connected,
  input  logic [2:0]   port_lanes_up,
  input  logic [2:0]   quiesce_req,
  output logic [2:0]   quiesced,

  input  logic         rt_write,
  input  logic [7:0]   rt_address,
  input  logic [5:0]   rt_wdata,
  output logic [5:0]   rt_rdata,

  output logic [2:0]   ev_no_route,
  output logic [2:0]   ev_discard,

  input  logic [2:0]   bc_enable,
  input  logic [15:0]  bc_stall_time,
  input  logic         host_bc_valid,
  input  logic [7:0]   host_bc_channel,
  input  logic [63:0]  host_bc_data,
  output logic         host_bc_take,
  output logic [2:0]   ev_bc_drop,
  output logic [2:0]   ev_bc_drop_trace,

  input  logic [7:0]   in0_head_valid,
  input  logic [255:0] in0_head_header,
  output logic         in0_grant,
  output logic [2:0]   in0_grant_vc,
  input  logic         in0_valid,
  input  logic [31:0]  in0_data,
  input  logic         in0_last,
  output logic         out0_valid,
  output logic [2:0]   out0_vc,
  output logic [31:0]  out0_data,
  output logic         out0_last,
  input  logic         out0_room_valid,
  input  logic [2:0]   out0_room_vc,
  input  logic [9:0]   out0_room_count,
  input  logic         in0_bc_valid,
  input  logic [7:0]   in0_bc_channel,
  input  logic [63:0]  in0_bc_data,
  output logic         in0_bc_take,
  output logic         out0_bc_valid,
  output logic [7:0]   out0_bc_channel,
  output logic [63:0]  out0_bc_data,
  input  logic         out0_bc_room_valid,
  input  logic [3:0]   out0_bc_room_count,

  input  logic [7:0]   in1_head_valid,
  input  logic [255:0] in1_head_header,
  output logic         in1_grant,
  output logic [2:0]   in1_grant_vc,
  input  logic         in1_valid,
  input  logic [31:0]  in1_data,
  input  logic         in1_last,
  output logic         out1_valid,
  output logic [2:0]   out1_vc,
  output logic [31:0]  out1_data,
  output logic         out1_last,
  input  logic         out1_room_valid,
  input  logic [2:0]   out1_room_vc,
  input  logic [9:0]   out1_room_count,
  input  logic         in1_bc_valid,
  input  logic [7:0]   in1_bc_channel,
  input  logic [63:0]  in1_bc_data,
  output logic         in1_bc_take,
  output logic         out1_bc_valid,
  output logic [7:0]   out1_bc_channel,
  output logic [63:0]  out1_bc_data,
  input  logic         out1_bc_room_valid,
  input  logic [3:0]   out1_bc_room_count,

  input  logic [7:0]   in2_head_valid,
  input  logic [255:0] in2_head_header,
  output logic         in2_grant,
  output logic [2:0]   in2_grant_vc,
  input  logic         in2_valid,
  input  logic [31:0]  in2_data,
  input  logic         in2_last,
  output logic         out2_valid,
  output logic [2:0]   out2_vc,
  output logic [31:0]  out2_data,
  output logic         out2_last,
  input  logic         out2_room_valid,
  input  logic [2:0]   out2_room_vc,
  input  logic [9:0]   out2_room_count,
  input  logic         in2_bc_valid,
  input  logic [7:0]   in2_bc_channel,
  input  logic [63:0]  in2_bc_data,
  output logic         in2_bc_take,
  output logic         out2_bc_valid,
  output logic [7:0]   out2_bc_channel,
  output logic [63:0]  out2_bc_data,
  input  logic         out2_bc_room_valid,
  input  logic [3:0]   out2_bc_room_count
);

  // Ports 0 and 1 sit on the left of the die and port 2 on the right. Every
  // path between ports passes three registers: the port's own edge stage, the
  // middle (switch, arbiter and broadcast path) and the far port's edge stage.

  // link layer groups, packed by port
  logic [23:0]  head_valid;
  logic [767:0] head_header;
  logic [2:0]   link_grant;
  logic [8:0]   link_grant_vc;
  logic [2:0]   xin_valid;
  logic [95:0]  xin_data;
  logic [2:0]   xin_last;
  logic [2:0]   xout_valid;
  logic [8:0]   xout_vc;
  logic [95:0]  xout_data;
  logic [2:0]   xout_last;
  logic [2:0]   room_valid;
  logic [8:0]   room_vc;
  logic [29:0]  room_count;

  assign head_valid  = {in2_head_valid, in1_head_valid, in0_head_valid};
  assign head_header = {in2_head_header, in1_head_header, in0_head_header};
  assign xin_valid   = {in2_valid, in1_valid, in0_valid};
  assign xin_data    = {in2_data, in1_data, in0_data};
  assign xin_last    = {in2_last, in1_last, in0_last};
  assign room_valid  = {out2_room_valid, out1_room_valid, out0_room_valid};
  assign room_vc     = {out2_room_vc, out1_room_vc, out0_room_vc};
  assign room_count  = {out2_room_count, out1_room_count, out0_room_count};

  assign {in2_grant, in1_grant, in0_grant}          = link_grant;
  assign {in2_grant_vc, in1_grant_vc, in0_grant_vc} = link_grant_vc;
  assign {out2_valid, out1_valid, out0_valid}       = xout_valid;
  assign {out2_vc, out1_vc, out0_vc}                = xout_vc;
  assign {out2_data, out1_data, out0_data}          = xout_data;
  assign {out2_last, out1_last, out0_last}          = xout_last;

  // edge stage outputs
  logic [23:0]  edge_head_valid;
  logic [191:0] edge_head_dest;
  logic [239:0] edge_head_words;
  logic [2:0]   word_valid;
  logic [95:0]  word_data;
  logic [2:0]   word_last;
  logic [5:0]   word_port;
  logic [8:0]   word_vc;
  logic [2:0]   word_drop;
  logic [2:0]   edge_room_valid;
  logic [8:0]   edge_room_vc;
  logic [29:0]  edge_room_count;
  logic [2:0]   edge_connected;
  logic [2:0]   edge_lanes_up;
  logic [2:0]   edge_quiesce;

  // middle stage outputs
  logic [2:0]   core_grant;
  logic [8:0]   core_grant_vc;
  logic [2:0]   tag_valid;
  logic [5:0]   tag_port;
  logic [8:0]   tag_vc;
  logic [2:0]   tag_drop;
  logic [2:0]   mid_valid;
  logic [8:0]   mid_vc;
  logic [95:0]  mid_data;
  logic [2:0]   mid_last;
  logic [2:0]   done;
  logic [5:0]   done_source;

  for (genvar p = 0; p < 3; p++) begin : g_port
    xbar_edge port_edge (
      .clk              (clk),
      .rst              (rst),
      .head_valid       (head_valid[8*p +: 8]),
      .head_header      (head_header[256*p +: 256]),
      .grant            (link_grant[p]),
      .grant_vc         (link_grant_vc[3*p +: 3]),
      .xin_valid        (xin_valid[p]),
      .xin_data         (xin_data[32*p +: 32]),
      .xin_last         (xin_last[p]),
      .xout_valid       (xout_valid[p]),
      .xout_vc          (xout_vc[3*p +: 3]),
      .xout_data        (xout_data[32*p +: 32]),
      .xout_last        (xout_last[p]),
      .room_valid       (room_valid[p]),
      .room_vc          (room_vc[3*p +: 3]),
      .room_count       (room_count[10*p +: 10]),
      .connected        (port_connected[p]),
      .lanes_up         (port_lanes_up[p]),
      .quiesce_req      (quiesce_req[p]),
      .head_valid_q     (edge_head_valid[8*p +: 8]),
      .head_dest_q      (edge_head_dest[64*p +: 64]),
      .head_words_q     (edge_head_words[80*p +: 80]),
      .word_valid_q     (word_valid[p]),
      .word_data_q      (word_data[32*p +: 32]),
      .word_last_q      (word_last[p]),
      .word_port_q      (word_port[2*p +: 2]),
      .word_vc_q        (word_vc[3*p +: 3]),
      .word_drop_q      (word_drop[p]),
      .room_valid_q     (edge_room_valid[p]),
      .room_vc_q        (edge_room_vc[3*p +: 3]),
      .room_count_q     (edge_room_count[10*p +: 10]),
      .connected_q      (edge_connected[p]),
      .lanes_up_q       (edge_lanes_up[p]),
      .quiesce_q        (edge_quiesce[p]),
      .core_grant       (core_grant[p]),
      .core_grant_vc    (core_grant_vc[3*p +: 3]),
      .tag_valid        (tag_valid[p]),
      .tag_port         (tag_port[2*p +: 2]),
      .tag_vc           (tag_vc[3*p +: 3]),
      .tag_drop         (tag_drop[p]),
      .mid_valid        (mid_valid[p]),
      .mid_vc           (mid_vc[3*p +: 3]),
      .mid_data         (mid_data[32*p +: 32]),
      .mid_last         (mid_last[p])
    );
  end

  // broadcast path, beside the data switch
  logic [2:0]   bc_in_valid;
  logic [23:0]  bc_in_channel;
  logic [191:0] bc_in_data;
  logic [2:0]   bc_in_take;
  logic [2:0]   bc_out_valid;
  logic [23:0]  bc_out_channel;
  logic [191:0] bc_out_data;
  logic [2:0]   bc_room_valid;
  logic [11:0]  bc_room_count;

  assign bc_in_valid   = {in2_bc_valid, in1_bc_valid, in0_bc_valid};
  assign bc_in_channel = {in2_bc_channel, in1_bc_channel, in0_bc_channel};
  assign bc_in_data    = {in2_bc_data, in1_bc_data, in0_bc_data};
  assign bc_room_valid = {out2_bc_room_valid, out1_bc_room_valid, out0_bc_room_valid};
  assign bc_room_count = {out2_bc_room_count, out1_bc_room_count, out0_bc_room_count};

  assign {in2_bc_take, in1_bc_take, in0_bc_take}          = bc_in_take;
  assign {out2_bc_valid, out1_bc_valid, out0_bc_valid}    = bc_out_valid;
  assign {out2_bc_channel, out1_bc_channel, out0_bc_channel} = bc_out_channel;
  assign {out2_bc_data, out1_bc_data, out0_bc_data}       = bc_out_data;

  logic [2:0]   bc_phase;
  logic [215:0] bc_message;
  logic [2:0]   bc_edge_room_valid;
  logic [11:0]  bc_edge_room_count;
  logic [2:0]   bc_accepted;
  logic [2:0]   bc_copy_valid;
  logic [71:0]  bc_copy_message;
  logic [2:0]   bc_idle;
  logic [2:0]   data_quiesced;

  for (genvar p = 0; p < 3; p++) begin : g_bc_port
    xbar_bc_edge bc_edge (
      .clk          (clk),
      .rst          (rst),
      .bc_valid     (bc_in_valid[p]),
      .bc_channel   (bc_in_channel[8*p +: 8]),
      .bc_data      (bc_in_data[64*p +: 64]),
      .bc_take      (bc_in_take[p]),
      .quiesce      (edge_quiesce[p]),
      .out_valid    (bc_out_valid[p]),
      .out_channel  (bc_out_channel[8*p +: 8]),
      .out_data     (bc_out_data[64*p +: 64]),
      .room_valid   (bc_room_valid[p]),
      .room_count   (bc_room_count[4*p +: 4]),
      .phase_q      (bc_phase[p]),
      .message_q    (bc_message[72*p +: 72]),
      .room_valid_q (bc_edge_room_valid[p]),
      .room_count_q (bc_edge_room_count[4*p +: 4]),
      .accepted     (bc_accepted[p]),
      .copy_valid   (bc_copy_valid[p]),
      .copy_message (bc_copy_message)
    );
  end

  xbar_broadcast broadcast (
    .clk              (clk),
    .rst              (rst),
    .edge_phase       (bc_phase),
    .edge_message     (bc_message),
    .accepted         (bc_accepted),
    .edge_room_valid  (bc_edge_room_valid),
    .edge_room_count  (bc_edge_room_count),
    .edge_connected   (edge_connected),
    .edge_lanes_up    (edge_lanes_up),
    .edge_quiesce     (edge_quiesce),
    .quiesced         (quiesced),
    .bc_enable        (bc_enable),
    .bc_stall_time    (bc_stall_time),
    .host_bc_valid    (host_bc_valid),
    .host_bc_channel  (host_bc_channel),
    .host_bc_data     (host_bc_data),
    .host_bc_take     (host_bc_take),
    .copy_valid       (bc_copy_valid),
    .copy_message     (bc_copy_message),
    .idle             (bc_idle),
    .ev_bc_drop       (ev_bc_drop),
    .ev_bc_drop_trace (ev_bc_drop_trace)
  );

  // a port is quiesced once its data transfers have ended and no broadcast
  // copy is on its way to it
  assign quiesced = data_quiesced & bc_idle;

  xbar_switch switch (
    .clk         (clk),
    .rst         (rst),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_last   (word_last),
    .word_port   (word_port),
    .word_vc     (word_vc),
    .word_drop   (word_drop),
    .mid_valid   (mid_valid),
    .mid_vc      (mid_vc),
    .mid_data    (mid_data),
    .mid_last    (mid_last),
    .done        (done),
    .done_source (done_source)
  );

  xbar_arbiter arbiter (
    .clk             (clk),
    .rst             (rst),
    .edge_head_valid (edge_head_valid),
    .edge_head_dest  (edge_head_dest),
    .edge_head_words (edge_head_words),
    .edge_last       (word_last),
    .edge_last_drop  (word_drop),
    .edge_room_valid (edge_room_valid),
    .edge_room_vc    (edge_room_vc),
    .edge_room_count (edge_room_count),
    .edge_connected  (edge_connected),
    .edge_lanes_up   (edge_lanes_up),
    .edge_quiesce    (edge_quiesce),
    .done            (done),
    .done_source     (done_source),
    .grant           (core_grant),
    .grant_vc        (core_grant_vc),
    .tag_valid       (tag_valid),
    .tag_port        (tag_port),
    .tag_vc          (tag_vc),
    .tag_drop        (tag_drop),
    .rt_write        (rt_write),
    .rt_address      (rt_address),
    .rt_wdata        (rt_wdata),
    .rt_rdata        (rt_rdata),
    .quiesced        (data_quiesced),
    .ev_no_route     (ev_no_route),
    .ev_discard      (ev_discard)
  );

endmodule
