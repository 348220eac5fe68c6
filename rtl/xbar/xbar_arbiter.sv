module xbar_arbiter (
  input  logic         clk,
  input  logic         rst,

  // input registers of the three ports
  input  logic [23:0]  edge_head_valid,
  input  logic [191:0] edge_head_dest,
  input  logic [239:0] edge_head_words,
  input  logic [2:0]   edge_last,
  input  logic [2:0]   edge_last_drop,
  input  logic [2:0]   edge_room_valid,
  input  logic [8:0]   edge_room_vc,
  input  logic [29:0]  edge_room_count,
  input  logic [2:0]   edge_connected,
  input  logic [2:0]   edge_lanes_up,
  input  logic [2:0]   edge_quiesce,

  // last words leaving the output registers
  input  logic [2:0]   done,
  input  logic [5:0]   done_source,

  // grants and stream tags, per input
  output logic [2:0]   grant,
  output logic [8:0]   grant_vc,
  output logic [2:0]   tag_valid,
  output logic [5:0]   tag_port,
  output logic [8:0]   tag_vc,
  output logic [2:0]   tag_drop,

  // host access to the table
  input  logic         rt_write,
  input  logic [7:0]   rt_address,
  input  logic [5:0]   rt_wdata,
  output logic [5:0]   rt_rdata,

  output logic [2:0]   quiesced,
  output logic [2:0]   ev_no_route,
  output logic [2:0]   ev_discard
);

  localparam logic [9:0] ROOM_EMPTY = 10'd512;

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int k = 0; k < 8; k++)
      if (onehot[k])
        index = index | 3'(k);
    return index;
  endfunction

  // middle stage of the output side
  logic [2:0] room_valid_m;
  logic [2:0] room_vc_m [3];
  logic [9:0] room_count_m [3];
  logic [2:0] connected_m;
  logic [2:0] lanes_up_m;
  logic [2:0] quiesce_m;
  logic [2:0] quiesce_last;
  logic [2:0] connected_last;
  logic [2:0] lanes_up_last;
  logic [2:0] port_changed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room_valid_m   <= '0;
      connected_m    <= '0;
      lanes_up_m     <= '0;
      quiesce_m      <= '0;
      quiesce_last   <= '0;
      connected_last <= '0;
      lanes_up_last  <= '0;
      for (int o = 0; o < 3; o++) begin
        room_vc_m[o]    <= '0;
        room_count_m[o] <= '0;
      end
    end else begin
      room_valid_m   <= edge_room_valid;
      connected_m    <= edge_connected;
      lanes_up_m     <= edge_lanes_up;
      quiesce_m      <= edge_quiesce;
      quiesce_last   <= quiesce_m;
      connected_last <= connected_m;
      lanes_up_last  <= lanes_up_m;
      for (int o = 0; o < 3; o++) begin
        room_vc_m[o]    <= edge_room_vc[3*o +: 3];
        room_count_m[o] <= edge_room_count[10*o +: 10];
      end
    end

  assign port_changed = (connected_m ^ connected_last) | (lanes_up_m ^ lanes_up_last);

  // routing table, one read port per input and one for the host
  logic       rt_write_q;
  logic [7:0] rt_address_q;
  logic [5:0] rt_wdata_q;
  logic [31:0] table_address;
  logic [23:0] table_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rt_write_q   <= 1'b0;
      rt_address_q <= '0;
      rt_wdata_q   <= '0;
    end else begin
      rt_write_q   <= rt_write;
      rt_address_q <= rt_address;
      rt_wdata_q   <= rt_wdata;
    end

  route_table #(.READS(4)) table_ram (
    .clk           (clk),
    .rst           (rst),
    .write         (rt_write_q),
    .write_address (rt_address_q),
    .write_data    (rt_wdata_q),
    .read_address  (table_address),
    .read_data     (table_entry)
  );

  // The host reads through the registered address, because the register
  // file sits across the die from the table, so its answer comes two cycles
  // after the address. A write in the cycle of the read returns the new entry.
  assign table_address[31:24] = rt_address_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rt_rdata <= '0;
    else if (rt_write_q)
      rt_rdata <= rt_wdata_q;
    else
      rt_rdata <= table_entry[23:18];

  // room of each TX VC buffer in words
  logic [9:0]   room [3][8];
  logic [239:0] room_flat;
  logic [2:0]   taken;
  logic [8:0]   taken_vc;
  logic [9:0]   taken_words [3];
  logic [2:0]   out_grant_q;
  logic [2:0]   quiet;

  always_comb
    for (int o = 0; o < 3; o++)
      for (int c = 0; c < 8; c++)
        room_flat[10*(8*o + c) +: 10] = room[o][c];

  // each output has at most one return and one take a cycle, so every
  // counter needs a single adder on the change chosen for its VC
  logic [9:0] room_both [3];

  always_comb
    for (int o = 0; o < 3; o++)
      room_both[o] = room_count_m[o] - taken_words[o];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int o = 0; o < 3; o++)
        for (int c = 0; c < 8; c++)
          room[o][c] <= ROOM_EMPTY;
    end else begin
      for (int o = 0; o < 3; o++)
        for (int c = 0; c < 8; c++) begin
          logic returned;
          logic spent;
          logic [9:0] change;
          returned = room_valid_m[o] && room_vc_m[o] == 3'(c);
          spent    = taken[o] && taken_vc[3*o +: 3] == 3'(c);
          change   = returned && spent ? room_both[o] :
                     returned         ? room_count_m[o] :
                     spent            ? -taken_words[o] : 10'd0;
          room[o][c] <= quiet[o] ? ROOM_EMPTY : room[o][c] + change;
        end
    end

  // a quiesced port's room is set back to empty, which counts as a return
  // on every VC
  logic [8:0] return_vc;
  logic [2:0] return_all;

  assign return_vc  = {room_vc_m[2], room_vc_m[1], room_vc_m[0]};
  assign return_all = quiet & ~quiesced;

  // per-input state
  logic [23:0] ready [3];
  logic [7:0]  drop [3];
  logic [2:0]  drop_done;
  logic [2:0]  hold;
  logic [7:0]  grant_onehot [3];
  logic [2:0]  grant_vc_q [3];
  logic [5:0]  detail_route [3];
  logic [9:0]  detail_words [3];

  for (genvar i = 0; i < 3; i++) begin : g_input
    xbar_input input_state (
      .clk                 (clk),
      .rst                 (rst),
      .edge_head_valid     (edge_head_valid[8*i +: 8]),
      .edge_head_dest      (edge_head_dest[64*i +: 64]),
      .edge_head_words     (edge_head_words[80*i +: 80]),
      .edge_last           (edge_last[i]),
      .edge_last_drop      (edge_last_drop[i]),
      .table_address       (table_address[8*i +: 8]),
      .table_entry         (table_entry[6*i +: 6]),
      .table_write         (rt_write_q),
      .room                (room_flat),
      .connected           (connected_m),
      .lanes_up            (lanes_up_m),
      .port_changed        (port_changed),
      .taken               (taken),
      .return_valid        (room_valid_m),
      .return_vc           (return_vc),
      .return_all          (return_all),
      .grant               (grant_onehot[i]),
      .ready               (ready[i]),
      .drop                (drop[i]),
      .drop_done           (drop_done[i]),
      .hold                (hold[i]),
      .detail_vc           (grant_vc_q[i]),
      .detail_route        (detail_route[i]),
      .detail_words        (detail_words[i])
    );
  end

  // An input is busy for the length of its packet but at least three cycles,
  // an output for the length but at least four. The free flags (free in this
  // cycle) and soon flags (free in the next) are registers.
  logic [9:0] in_busy [3];
  logic [9:0] out_busy [3];
  logic [2:0] in_free;
  logic [2:0] in_soon;
  logic [2:0] out_free;
  logic [2:0] out_soon;

  // Pick: each output takes the next ready (input, VC) in its rotation among
  // inputs that are free in the next cycle, and each input picks a packet to
  // drop.
  logic [23:0] request [3];
  logic [23:0] pick_choice_now [3];
  logic [23:0] pick_choice [3];
  logic [23:0] pick_above [3];

  logic [2:0]  sink_now;
  logic [7:0]  sink_choice_now [3];
  logic [2:0]  sink_valid;
  logic [7:0]  sink_choice [3];
  logic [7:0]  sink_above [3];

  always_comb
    for (int o = 0; o < 3; o++)
      for (int i = 0; i < 3; i++)
        request[o][8*i +: 8] = ready[i][8*o +: 8] & {8{in_soon[i] && out_soon[o] && !hold[i]}};

  for (genvar o = 0; o < 3; o++) begin : g_output_pick
    xbar_pick #(.WIDTH(24)) pick (
      .request (request[o]),
      .above   (pick_above[o]),
      .choice  (pick_choice_now[o])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : g_sink_pick
    logic [7:0] sink_request;

    assign sink_request = drop[i] & {8{in_soon[i] && !hold[i]}};
    assign sink_now[i]  = |sink_request;

    xbar_pick #(.WIDTH(8)) pick (
      .request (sink_request),
      .above   (sink_above[i]),
      .choice  (sink_choice_now[i])
    );
  end

  // A pick is resolved in the next cycle against the free flags alone. Its
  // packet cannot lose its ready flag in between, except to a table write or
  // a change of port state, and those cancel every pick of the cycle. A drop
  // for want of room whose flag a return clears in that cycle still goes
  // ahead, on a room reading one cycle older.
  logic [2:0] pick_for [3];
  logic       cancel;

  // The input of each pick is found from the requests by input, beside the
  // pick itself, to keep its carry chain off the path into the resolve.
  logic [2:0] pick_for_now [3];

  always_comb
    for (int o = 0; o < 3; o++) begin
      logic [2:0] any_above;
      logic [2:0] any;
      for (int i = 0; i < 3; i++) begin
        any_above[i] = |(request[o][8*i +: 8] & pick_above[o][8*i +: 8]);
        any[i]       = |request[o][8*i +: 8];
      end
      if (any_above != 3'd0)
        pick_for_now[o] = any_above & ~{any_above[1:0], 1'b0} & ~{any_above[0], 2'b00};
      else
        pick_for_now[o] = any & ~{any[1:0], 1'b0} & ~{any[0], 2'b00};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sink_valid <= '0;
      cancel     <= 1'b0;
      for (int p = 0; p < 3; p++) begin
        pick_choice[p] <= '0;
        pick_for[p]    <= '0;
        sink_choice[p] <= '0;
      end
    end else begin
      sink_valid <= sink_now;
      cancel     <= rt_write_q || |port_changed;
      for (int p = 0; p < 3; p++) begin
        pick_choice[p] <= pick_choice_now[p];
        sink_choice[p] <= sink_choice_now[p];
        pick_for[p]    <= pick_for_now[p];
      end
    end

  // Resolve: an input asked by more than one output serves the first in
  // one rotating order of the outputs, shared by all inputs, which moves past
  // the winner of every such collision. A packet to drop and a delivery take
  // turns at an input. A losing output picks again in the next cycle.
  logic [3:0] want [3];
  logic [2:0] won;
  logic [3:0] winner [3];
  logic [2:0] sink_first;
  logic [2:0] lead;
  logic [2:0] order [3];
  logic [2:0] first_out [3];
  logic [2:0] contested;
  logic [2:0] out_granted;

  // lead is one-hot: the output first in the order
  assign order[0] = lead;
  assign order[1] = {lead[1:0], lead[2]};
  assign order[2] = {lead[0], lead[2:1]};

  always_comb
    for (int i = 0; i < 3; i++) begin
      for (int t = 0; t < 3; t++)
        want[i][t] = pick_for[t][i] && out_free[t] && in_free[i] && !cancel;
      want[i][3] = sink_valid[i] && in_free[i] && !cancel;
      first_out[i] = (want[i][2:0] & order[0]) != 3'd0 ? order[0] :
                     (want[i][2:0] & order[1]) != 3'd0 ? order[1] :
                     want[i][2:0] & order[2];
      contested[i] = (want[i][0] && want[i][1]) || (want[i][0] && want[i][2]) || (want[i][1] && want[i][2]);
      if (want[i][3] && (sink_first[i] || want[i][2:0] == 3'd0))
        winner[i] = 4'b1000;
      else
        winner[i] = {1'b0, first_out[i]};
      won[i] = |want[i];
    end

  always_comb begin
    for (int i = 0; i < 3; i++)
      grant_onehot[i] = ({8{winner[i][0]}} & pick_choice[0][8*i +: 8]) |
                        ({8{winner[i][1]}} & pick_choice[1][8*i +: 8]) |
                        ({8{winner[i][2]}} & pick_choice[2][8*i +: 8]) |
                        ({8{winner[i][3]}} & sink_choice[i]);
    for (int o = 0; o < 3; o++)
      out_granted[o] = winner[0][o] || winner[1][o] || winner[2][o];
  end

  // grant register, the middle stage towards the link layers
  logic [2:0] grant_drop_q;
  logic [1:0] out_source_q [3];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant        <= '0;
      grant_drop_q <= '0;
      out_grant_q  <= '0;
      for (int p = 0; p < 3; p++) begin
        grant_vc_q[p]   <= '0;
        out_source_q[p] <= '0;
        pick_above[p]   <= '1;
        sink_above[p]   <= '1;
        sink_first[p]   <= 1'b0;
      end
      lead <= 3'b001;
    end else begin
      grant       <= won;
      out_grant_q <= out_granted;
      for (int p = 0; p < 3; p++) begin
        grant_drop_q[p] <= winner[p][3];
        grant_vc_q[p]   <= encode8(grant_onehot[p]);
        out_source_q[p] <= winner[2][p] ? 2'd2 : winner[1][p] ? 2'd1 : 2'd0;
        if (out_granted[p])
          pick_above[p] <= ~((pick_choice[p] << 1) - 24'd1);
        if (winner[p][3])
          sink_above[p] <= ~((sink_choice[p] << 1) - 8'd1);
        if (won[p])
          sink_first[p] <= !winner[p][3];
        if (contested[p] && !winner[p][3])
          lead <= {winner[p][1:0], winner[p][2]};
      end
    end

  assign grant_vc = {grant_vc_q[2], grant_vc_q[1], grant_vc_q[0]};

  // The room of an output is taken two cycles after its grant, from lengths
  // registered in between. Its ready flags are cleared then, so the output
  // must not be picked again before the cycle after, which makes four cycles
  // the shortest turn of an output.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken    <= '0;
      taken_vc <= '0;
      for (int o = 0; o < 3; o++)
        taken_words[o] <= '0;
    end else begin
      taken <= out_grant_q;
      for (int o = 0; o < 3; o++) begin
        taken_vc[3*o +: 3] <= detail_route[out_source_q[o]][2:0];
        taken_words[o]     <= detail_words[out_source_q[o]];
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_free  <= '0;
      in_soon  <= '0;
      out_free <= '0;
      out_soon <= '0;
      for (int p = 0; p < 3; p++) begin
        in_busy[p]  <= '0;
        out_busy[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (grant[p])
          in_busy[p] <= detail_words[p] <= 10'd2 ? 10'd0 : detail_words[p] - 10'd2;
        else if (in_busy[p] != 10'd0)
          in_busy[p] <= in_busy[p] - 10'd1;
        if (taken[p])
          out_busy[p] <= taken_words[p] <= 10'd4 ? 10'd1 : taken_words[p] - 10'd3;
        else if (out_busy[p] != 10'd0)
          out_busy[p] <= out_busy[p] - 10'd1;

        in_free[p]  <= !won[p] && !quiesce_m[p] && !grant[p] && in_busy[p] <= 10'd1;
        in_soon[p]  <= !won[p] && !quiesce_m[p] &&
                       (grant[p] ? detail_words[p] <= 10'd3 : in_busy[p] <= 10'd2);
        out_free[p] <= !out_granted[p] && !out_grant_q[p] && !quiesce_m[p] && !taken[p] &&
                       out_busy[p] <= 10'd1;
        out_soon[p] <= !out_granted[p] && !out_grant_q[p] && !quiesce_m[p] &&
                       (taken[p] ? taken_words[p] <= 10'd4 : out_busy[p] <= 10'd2);
      end
    end

  // The tags leave two cycles after the grant, so that a tag reaches the
  // input register of its edge in the cycle of its stream's first word. Two
  // grants of one input can then be as far apart as the first packet is
  // long, and its last word still passes under its own tag.
  logic [2:0] tag_valid_early;
  logic [5:0] tag_port_early;
  logic [8:0] tag_vc_early;
  logic [2:0] tag_drop_early;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_valid_early <= '0;
      tag_port_early  <= '0;
      tag_vc_early    <= '0;
      tag_drop_early  <= '0;
      tag_valid       <= '0;
      tag_port        <= '0;
      tag_vc          <= '0;
      tag_drop        <= '0;
    end else begin
      tag_valid_early <= grant;
      tag_drop_early  <= grant_drop_q;
      for (int i = 0; i < 3; i++) begin
        tag_port_early[2*i +: 2] <= detail_route[i][4:3];
        tag_vc_early[3*i +: 3]   <= detail_route[i][2:0];
      end
      tag_valid <= tag_valid_early;
      tag_port  <= tag_port_early;
      tag_vc    <= tag_vc_early;
      tag_drop  <= tag_drop_early;
    end

  // drop counts; discards of one output from several inputs are queued so
  // that each gets its own strobe
  logic [2:0] no_route_now;
  logic [2:0] discard_now;
  logic [1:0] discard_port [3];
  logic [2:0] discard_backlog [3];
  logic [2:0] discard_arrivals [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      no_route_now[i] = grant[i] && grant_drop_q[i] &&
                        !(detail_route[i][5] && detail_route[i][4:3] != 2'd3);
      discard_now[i]  = grant[i] && grant_drop_q[i] && !no_route_now[i];
      discard_port[i] = detail_route[i][4:3];
    end
    for (int o = 0; o < 3; o++) begin
      discard_arrivals[o] = '0;
      for (int i = 0; i < 3; i++)
        if (discard_now[i] && discard_port[i] == 2'(o))
          discard_arrivals[o] = discard_arrivals[o] + 3'd1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_no_route <= '0;
      ev_discard  <= '0;
      for (int o = 0; o < 3; o++)
        discard_backlog[o] <= '0;
    end else begin
      ev_no_route <= no_route_now;
      for (int o = 0; o < 3; o++) begin
        ev_discard[o]      <= discard_backlog[o] != 3'd0;
        discard_backlog[o] <= discard_backlog[o] + discard_arrivals[o] -
                              (discard_backlog[o] != 3'd0 ? 3'd1 : 3'd0);
      end
    end

  // Transfers in progress, from the grant until the last word has left the
  // output register or has been dropped at the input register.
  logic [2:0] active_in [3];
  logic [2:0] active_out [3];
  logic [1:0] in_done [3];

  always_comb
    for (int i = 0; i < 3; i++) begin
      in_done[i] = 2'(drop_done[i]);
      for (int o = 0; o < 3; o++)
        if (done[o] && done_source[2*o +: 2] == 2'(i))
          in_done[i] = in_done[i] + 2'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int p = 0; p < 3; p++) begin
        active_in[p]  <= '0;
        active_out[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 3; p++) begin
        active_in[p]  <= active_in[p] + 3'(won[p]) - 3'(in_done[p]);
        active_out[p] <= active_out[p] + 3'(out_granted[p]) - 3'(done[p]);
      end
    end

  // the free flags follow the request a cycle late, so the port counts as
  // quiet only once the request has stood for two cycles
  always_comb
    for (int p = 0; p < 3; p++)
      quiet[p] = quiesce_m[p] && quiesce_last[p] && active_in[p] == 3'd0 && active_out[p] == 3'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      quiesced <= '0;
    else
      quiesced <= quiet;

endmodule
