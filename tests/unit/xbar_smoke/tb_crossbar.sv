`timescale 1ns / 1ps

module tb_crossbar;

  localparam int ROOM_WORDS = 512;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // dut signals
  logic [2:0]   port_connected;
  logic [2:0]   port_lanes_up;
  logic [2:0]   quiesce_req;
  logic [2:0]   quiesced;
  logic         rt_write;
  logic [7:0]   rt_address;
  logic [5:0]   rt_wdata;
  logic [5:0]   rt_rdata;
  logic [2:0]   ev_no_route;
  logic [2:0]   ev_discard;

  logic [7:0]   head_valid [3];
  logic [255:0] head_header [3];
  logic         grant [3];
  logic [2:0]   grant_vc [3];
  logic         xin_valid [3];
  logic [31:0]  xin_data [3];
  logic         xin_last [3];
  logic         xout_valid [3];
  logic [2:0]   xout_vc [3];
  logic [31:0]  xout_data [3];
  logic         xout_last [3];
  logic         room_valid [3];
  logic [2:0]   room_vc [3];
  logic [9:0]   room_count [3];

  crossbar dut (
    .clk             (clk),
    .rst             (rst),
    .port_connected  (port_connected),
    .port_lanes_up   (port_lanes_up),
    .quiesce_req     (quiesce_req),
    .quiesced        (quiesced),
    .rt_write        (rt_write),
    .rt_address      (rt_address),
    .rt_wdata        (rt_wdata),
    .rt_rdata        (rt_rdata),
    .ev_no_route     (ev_no_route),
    .ev_discard      (ev_discard),
    .in0_head_valid  (head_valid[0]),
    .in0_head_header (head_header[0]),
    .in0_grant       (grant[0]),
    .in0_grant_vc    (grant_vc[0]),
    .in0_valid       (xin_valid[0]),
    .in0_data        (xin_data[0]),
    .in0_last        (xin_last[0]),
    .out0_valid      (xout_valid[0]),
    .out0_vc         (xout_vc[0]),
    .out0_data       (xout_data[0]),
    .out0_last       (xout_last[0]),
    .out0_room_valid (room_valid[0]),
    .out0_room_vc    (room_vc[0]),
    .out0_room_count (room_count[0]),
    .in1_head_valid  (head_valid[1]),
    .in1_head_header (head_header[1]),
    .in1_grant       (grant[1]),
    .in1_grant_vc    (grant_vc[1]),
    .in1_valid       (xin_valid[1]),
    .in1_data        (xin_data[1]),
    .in1_last        (xin_last[1]),
    .out1_valid      (xout_valid[1]),
    .out1_vc         (xout_vc[1]),
    .out1_data       (xout_data[1]),
    .out1_last       (xout_last[1]),
    .out1_room_valid (room_valid[1]),
    .out1_room_vc    (room_vc[1]),
    .out1_room_count (room_count[1]),
    .in2_head_valid  (head_valid[2]),
    .in2_head_header (head_header[2]),
    .in2_grant       (grant[2]),
    .in2_grant_vc    (grant_vc[2]),
    .in2_valid       (xin_valid[2]),
    .in2_data        (xin_data[2]),
    .in2_last        (xin_last[2]),
    .out2_valid      (xout_valid[2]),
    .out2_vc         (xout_vc[2]),
    .out2_data       (xout_data[2]),
    .out2_last       (xout_last[2]),
    .out2_room_valid (room_valid[2]),
    .out2_room_vc    (room_vc[2]),
    .out2_room_count (room_count[2]),
    // broadcast ports tied off
    .bc_enable          (3'd0),
    .bc_stall_time      (16'd0),
    .host_bc_valid      (1'b0),
    .host_bc_channel    (8'd0),
    .host_bc_data       (64'd0),
    .host_bc_take       (),
    .ev_bc_drop         (),
    .ev_bc_drop_trace   (),
    .in0_bc_valid       (1'b0),
    .in0_bc_channel     (8'd0),
    .in0_bc_data        (64'd0),
    .in0_bc_take        (),
    .out0_bc_valid      (),
    .out0_bc_channel    (),
    .out0_bc_data       (),
    .out0_bc_room_valid (1'b0),
    .out0_bc_room_count (4'd0),
    .in1_bc_valid       (1'b0),
    .in1_bc_channel     (8'd0),
    .in1_bc_data        (64'd0),
    .in1_bc_take        (),
    .out1_bc_valid      (),
    .out1_bc_channel    (),
    .out1_bc_data       (),
    .out1_bc_room_valid (1'b0),
    .out1_bc_room_count (4'd0),
    .in2_bc_valid       (1'b0),
    .in2_bc_channel     (8'd0),
    .in2_bc_data        (64'd0),
    .in2_bc_take        (),
    .out2_bc_valid      (),
    .out2_bc_channel    (),
    .out2_bc_data       (),
    .out2_bc_room_valid (1'b0),
    .out2_bc_room_count (4'd0)
  );

  // bookkeeping

  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // every failure names its check, which the mutant runs look for
  int max_errors = 1 << 30;

  function automatic void fail(input string check, input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s at cycle %0d: %s", check, cycle, message);
    if (errors >= max_errors)
      $fatal(1, "xbar_smoke: FAIL, stopped after %0d errors", errors);
  endfunction

  // packet records, by id
  int  meta_source [int];
  int  meta_source_vc [int];
  int  meta_sequence [int];
  int  meta_dest [int];
  int  meta_length [int];
  int  meta_words [int];
  int  meta_port [int];
  int  meta_vc [int];
  int  meta_kind [int];     // 0 deliver, 1 no route, 2 discard, 3 deliver or discard
  bit  meta_received [int];
  int  meta_granted [int];
  int  next_id = 1;

  localparam int DELIVER = 0;
  localparam int NO_ROUTE = 1;
  localparam int DISCARD = 2;
  localparam int EITHER = 3;

  function automatic logic [31:0] payload_word(input int id, input int index);
    logic [31:0] value;
    if (index == 0)
      return 32'(id);
    value = 32'(id) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77;
    return value ^ (value >> 15);
  endfunction

  function automatic logic [31:0] header_word(input int id);
    return {8'(id), 16'(meta_length[id]), 8'(meta_dest[id])};
  endfunction

  // Routing table as programmed, with the entry each one replaced. A write
  // presented in cycle c applies to grants that reach a link layer from
  // cycle c + 4 on.
  logic [5:0] table_copy [256];
  logic [5:0] table_before [256];
  int         table_written [256];

  function automatic logic [5:0] entry_at(input int dest, input int grant_cycle);
    return grant_cycle <= table_written[dest] + 3 ? table_before[dest] : table_copy[dest];
  endfunction

  function automatic int route_port(input int dest);
    if (!table_copy[dest][5] || table_copy[dest][4:3] == 2'd3)
      return -1;
    return int'(table_copy[dest][4:3]);
  endfunction

  // phase settings

  int  pattern = 0;          // 0 uniform, 1 permutation
  int  single_vc = -1;       // only this source VC carries traffic, -1 for all
  int  length_mode = 0;      // 0 standard mix, 1 65 bytes, 2 1 to 2044, 3 short
  int  queue_depth = 3;
  int  generate_limit = 0;   // packets per input in the phase
  int  generated [3];
  int  no_route_share = 0;   // in 1/64
  int  head_delay = 0;       // extra cycles before a VC shows its next head
  bit  early_heads = 1'b0;   // next head shown while the granted packet streams
  bit  late_heads;           // testbench fault: early_heads has no effect
  int  sink_rate [3];        // words consumed per 16 cycles
  bit  sink_batch = 1'b1;
  bit  disconnected_port [3];
  bit  maybe_port [3];       // lanes down: deliver or discard

  // counts
  int  expect_no_route [3];
  int  expect_discard [3];
  int  expect_either [3];
  int  seen_no_route [3];
  int  seen_discard [3];
  int  delivered_either [3];
  int  outstanding = 0;      // generated and not yet received or counted
  longint stream_words [3];

  // link layer input models

  int  rx_queue [3][8][$];
  int  rx_sequence [3][8];
  int  show_from [3][8];
  bit  shown [3][8];
  int  shown_id [3][8];
  bit  streaming [3];
  int  stream_id [3];
  int  stream_vc [3];
  int  stream_index [3];

  function automatic int pick_length();
    case (length_mode)
      1: return 65;
      2: return 1 + $urandom_range(2043);
      3: return 1 + $urandom_range(15);
      default: return 64 + $urandom_range(1980);
    endcase
  endfunction

  function automatic int pick_dest(input int source);
    int port;
    int vc;
    int roll;
    roll = $urandom_range(63);
    if (roll < no_route_share) begin
      // unwritten entries and entries naming port 3
      return 240 + $urandom_range(15);
    end
    if (pattern == 1)
      port = (source + 1) % 3;
    else
      port = (source + 1 + $urandom_range(1)) % 3;
    vc = $urandom_range(7);
    // entry d routes to port d mod 3, vc (d / 3) mod 8
    return 3 * (vc + 8 * $urandom_range(9)) + port;
  endfunction

  // with fault_reorder every packet of a VC has the same destination and
  // length, and the model streams the second packet of a VC before the first
  bit fault_reorder;
  bit fault_set [3][8];
  int fault_dest [3][8];
  int fault_length [3][8];

  // the caller queues the id; a push inside a function is lost in Verilator 5.046
  function automatic int new_packet(input int source, input int vc);
    int id;
    int dest;
    int port;
    id = next_id++;
    dest = pick_dest(source);
    if (fault_reorder) begin
      if (!fault_set[source][vc]) begin
        fault_set[source][vc]    = 1'b1;
        fault_dest[source][vc]   = dest;
        fault_length[source][vc] = pick_length();
      end
      dest = fault_dest[source][vc];
    end
    port = route_port(dest);
    meta_source[id]    = source;
    meta_source_vc[id] = vc;
    meta_sequence[id]  = rx_sequence[source][vc]++;
    meta_dest[id]      = dest;
    meta_length[id]    = fault_reorder ? fault_length[source][vc] : pick_length();
    meta_words[id]     = 1 + (meta_length[id] + 3) / 4;
    meta_port[id]      = port;
    meta_vc[id]        = int'(table_copy[dest][2:0]);
    if (port < 0) begin
      meta_kind[id] = NO_ROUTE;
      expect_no_route[source]++;
    end else if (disconnected_port[port]) begin
      meta_kind[id] = DISCARD;
      expect_discard[port]++;
    end else if (maybe_port[port]) begin
      meta_kind[id] = EITHER;
      expect_either[port]++;
    end else
      meta_kind[id] = DELIVER;
    outstanding++;
    return id;
  endfunction

  // a packet with a chosen destination and length; the caller queues it
  function automatic int directed_packet(input int source, input int vc, input int dest, input int length,
                                         input int kind = DELIVER);
    int id;
    id = next_id++;
    meta_source[id]    = source;
    meta_source_vc[id] = vc;
    meta_sequence[id]  = rx_sequence[source][vc]++;
    meta_dest[id]      = dest;
    meta_length[id]    = length;
    meta_words[id]     = 1 + (length + 3) / 4;
    meta_port[id]      = route_port(dest);
    meta_vc[id]        = int'(table_copy[dest][2:0]);
    meta_kind[id]      = kind;
    if (kind == EITHER)
      expect_either[meta_port[id]]++;
    outstanding++;
    return id;
  endfunction

  for (genvar p = 0; p < 3; p++) begin : g_rx
    always @(posedge clk) begin
      int next;
      next = cycle + 1;

      // grant seen in the cycle that ends now
      if (!rst && grant[p]) begin
        // a grant may come in the cycle of the last word, not before
        if (streaming[p] || (xin_valid[p] && !xin_last[p]))
          fail("contract", $sformatf("input %0d granted during a stream", p));
        else if (!shown[p][grant_vc[p]])
          fail("contract", $sformatf("input %0d granted vc %0d without a head", p, grant_vc[p]));
        else if (rx_queue[p][grant_vc[p]].size() == 0 ||
                 rx_queue[p][grant_vc[p]][0] != shown_id[p][grant_vc[p]])
          fail("contract", $sformatf("input %0d vc %0d head changed before its grant", p, grant_vc[p]));
        else begin
          logic [5:0] entry;
          streaming[p]    = 1'b1;
          stream_vc[p]    = int'(grant_vc[p]);
          stream_index[p] = 0;
          if (fault_reorder && rx_queue[p][grant_vc[p]].size() >= 2) begin
            int first;
            first = rx_queue[p][grant_vc[p]].pop_front();
            stream_id[p] = rx_queue[p][grant_vc[p]].pop_front();
            rx_queue[p][grant_vc[p]].push_front(first);
          end else
            stream_id[p] = rx_queue[p][grant_vc[p]].pop_front();
          meta_granted[stream_id[p]] = cycle;
          // low in the cycle after the grant, then the next head within 6 cycles
          if (early_heads && !late_heads)
            show_from[p][stream_vc[p]] = next + 1 + $urandom_range(4);
          // the route is the one in force at the grant
          entry = entry_at(meta_dest[stream_id[p]], cycle);
          meta_port[stream_id[p]] = int'(entry[4:3]);
          meta_vc[stream_id[p]]   = int'(entry[2:0]);
        end
      end

      // traffic
      for (int v = 0; v < 8; v++)
        if (generated[p] < generate_limit && (single_vc < 0 || single_vc == v) &&
            rx_queue[p][v].size() < queue_depth) begin
          rx_queue[p][v].push_back(new_packet(p, v));
          generated[p]++;
        end

      // stream word for the next cycle
      if (streaming[p]) begin
        int id;
        id = stream_id[p];
        xin_valid[p] <= 1'b1;
        xin_data[p]  <= stream_index[p] == 0 ? header_word(id) : payload_word(id, stream_index[p] - 1);
        xin_last[p]  <= stream_index[p] == meta_words[id] - 1;
        stream_words[p]++;
        if (stream_index[p] == meta_words[id] - 1) begin
          streaming[p] = 1'b0;
          if (!early_heads || late_heads)
            show_from[p][stream_vc[p]] = next + 1 + head_delay;
        end else
          stream_index[p]++;
      end else begin
        xin_valid[p] <= 1'b0;
        xin_data[p]  <= $urandom;
        xin_last[p]  <= 1'($urandom);
      end

      // Heads for the next cycle. A granted VC is low in the cycle after its
      // grant, and shows its next head after its last word or, with
      // early_heads, while its packet still streams.
      for (int v = 0; v < 8; v++) begin
        bit busy;
        busy = streaming[p] && stream_vc[p] == v && !(early_heads && !late_heads);
        if (!busy && next >= show_from[p][v] && rx_queue[p][v].size() != 0) begin
          shown[p][v]    = 1'b1;
          shown_id[p][v] = rx_queue[p][v][0];
          head_valid[p][v]          <= 1'b1;
          head_header[p][32*v +: 32] <= header_word(rx_queue[p][v][0]);
        end else begin
          shown[p][v] = 1'b0;
          head_valid[p][v]          <= 1'b0;
          head_header[p][32*v +: 32] <= $urandom;
        end
      end
    end
  end

  // link layer output models

  int  occupancy [3][8];
  int  peak_occupancy [3];
  int  freed [3][8];
  int  out_in_packet [3];
  int  out_vc [3];
  int  out_index [3];
  int  out_id [3];
  logic [31:0] out_header [3];
  int  last_sequence [int];
  int  sink_turn [3];
  int  return_turn [3];
  longint out_words [3];

  // a return of inject_words on inject_vc, presented by the block that sees
  // cycle equal to inject_cycle
  int  inject_words [3];
  int  inject_vc [3];
  int  inject_cycle [3];

  for (genvar p = 0; p < 3; p++) begin : g_tx
    always @(posedge clk) begin
      if (!rst && xout_valid[p]) begin
        int vc;
        vc = int'(xout_vc[p]);
        out_words[p]++;
        occupancy[p][vc]++;
        if (occupancy[p][vc] > peak_occupancy[p])
          peak_occupancy[p] = occupancy[p][vc];
        if (occupancy[p][vc] > ROOM_WORDS)
          fail("overflow", $sformatf("TX VC buffer %0d.%0d holds %0d words", p, vc, occupancy[p][vc]));
        if (disconnected_port[p])
          fail("disconnected", $sformatf("output %0d is disconnected and got a word", p));

        if (!out_in_packet[p]) begin
          out_in_packet[p] = 1;
          out_vc[p]        = vc;
          out_index[p]     = 0;
          out_header[p]    = xout_data[p];
          if (xout_last[p])
            fail("integrity", $sformatf("output %0d: packet of one word", p));
        end else begin
          if (vc != out_vc[p])
            fail("integrity", $sformatf("output %0d: vc changed inside a packet", p));
          if (out_index[p] == 0) begin
            int id;
            id = int'(xout_data[p]);
            out_id[p] = id;
            if (!meta_source.exists(id))
              fail("integrity", $sformatf("output %0d: unknown packet %0d", p, id));
            else begin
              int flow;
              if (out_header[p] != header_word(id))
                fail("integrity", $sformatf("output %0d: header of packet %0d is %h", p, id, out_header[p]));
              if (meta_kind[id] == NO_ROUTE || meta_kind[id] == DISCARD)
                fail("route", $sformatf("packet %0d should have been dropped", id));
              if (meta_port[id] != p || meta_vc[id] != vc)
                fail("route", $sformatf("packet %0d for %0d.%0d arrived at %0d.%0d",
                                        id, meta_port[id], meta_vc[id], p, vc));
              if (meta_received.exists(id))
                fail("integrity", $sformatf("packet %0d arrived twice", id));
              meta_received[id] = 1'b1;
              flow = ((meta_source[id] * 8 + meta_source_vc[id]) * 3 + p) * 8 + vc;
              if (last_sequence.exists(flow) && last_sequence[flow] >= meta_sequence[id])
                fail("order", $sformatf("packet %0d overtook another of its flow", id));
              last_sequence[flow] = meta_sequence[id];
            end
          end else if (meta_source.exists(out_id[p]) &&
                       xout_data[p] != payload_word(out_id[p], out_index[p]))
            fail("integrity", $sformatf("output %0d: packet %0d word %0d corrupted", p, out_id[p], out_index[p]));
          out_index[p]++;
          if (meta_source.exists(out_id[p])) begin
            bit final_word;
            final_word = out_index[p] == meta_words[out_id[p]] - 1;
            if (final_word != xout_last[p])
              fail("integrity", $sformatf("output %0d: packet %0d last flag at word %0d", p, out_id[p], out_index[p]));
          end
          if (xout_last[p]) begin
            out_in_packet[p] = 0;
            if (meta_source.exists(out_id[p])) begin
              if (meta_kind[out_id[p]] == EITHER)
                delivered_either[p]++;
              outstanding--;
            end
          end
        end
      end

      // consume at the set rate
      if (!rst && $urandom_range(15) < sink_rate[p]) begin
        for (int k = 0; k < 8; k++) begin
          int vc;
          vc = (sink_turn[p] + k) % 8;
          if (occupancy[p][vc] != 0) begin
            occupancy[p][vc]--;
            freed[p][vc]++;
            sink_turn[p] = vc + 1;
            break;
          end
        end
      end

      // return room, one VC a cycle, in batches
      room_valid[p] <= 1'b0;
      room_vc[p]    <= 3'($urandom);
      room_count[p] <= 10'($urandom);
      if (inject_words[p] != 0 && cycle == inject_cycle[p]) begin
        room_valid[p]   <= 1'b1;
        room_vc[p]      <= 3'(inject_vc[p]);
        room_count[p]   <= 10'(inject_words[p]);
        inject_words[p] = 0;
      end else begin
        for (int k = 0; k < 8; k++) begin
          int vc;
          vc = (return_turn[p] + k) % 8;
          if (freed[p][vc] != 0) begin
            int count;
            count = sink_batch ? 1 + $urandom_range(freed[p][vc] - 1) : 1;
            if (count > 1023)
              count = 1023;
            room_valid[p]  <= 1'b1;
            room_vc[p]     <= 3'(vc);
            room_count[p]  <= 10'(count);
            freed[p][vc]  -= count;
            return_turn[p] = vc + 1;
            break;
          end
        end
      end
    end
  end

  // event counts

  always @(posedge clk)
    if (!rst)
      for (int p = 0; p < 3; p++) begin
        if (ev_no_route[p])
          seen_no_route[p]++;
        if (ev_discard[p])
          seen_discard[p]++;
      end

  // trace

  bit trace_on;
  initial trace_on = $test$plusargs("trace");

  always @(posedge clk)
    if (trace_on && !rst)
      for (int p = 0; p < 3; p++) begin
        if (grant[p])
          $display("%0d: grant in%0d vc %0d", cycle, p, grant_vc[p]);
        if (xin_valid[p] && xin_last[p])
          $display("%0d: last in%0d", cycle, p);
        if (xout_valid[p] && xout_last[p])
          $display("%0d: last out%0d vc %0d", cycle, p, xout_vc[p]);
        if (room_valid[p])
          $display("%0d: room out%0d vc %0d count %0d", cycle, p, room_vc[p], room_count[p]);
      end

  // quiesce watch

  bit quiet_watch [3];

  always @(posedge clk)
    for (int p = 0; p < 3; p++)
      if (!rst && quiet_watch[p]) begin
        if (!quiesced[p])
          fail("quiesce", $sformatf("quiesced %0d fell while requested", p));
        if (grant[p])
          fail("quiesce", $sformatf("input %0d granted while quiesced", p));
        if (xout_valid[p])
          fail("quiesce", $sformatf("output %0d got a word while quiesced", p));
        if (streaming[p])
          fail("quiesce", $sformatf("input %0d streams while quiesced", p));
      end

  // phases

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_counts();
    for (int p = 0; p < 3; p++) begin
      expect_no_route[p]  = 0;
      expect_discard[p]   = 0;
      expect_either[p]    = 0;
      seen_no_route[p]    = 0;
      seen_discard[p]     = 0;
      delivered_either[p] = 0;
      generated[p]        = 0;
    end
  endtask

  function automatic int queued();
    int total;
    total = 0;
    for (int p = 0; p < 3; p++) begin
      for (int v = 0; v < 8; v++)
        total += rx_queue[p][v].size();
      total += int'(streaming[p]);
    end
    return total;
  endfunction

  function automatic bit generation_done();
    for (int p = 0; p < 3; p++)
      if (generated[p] < generate_limit)
        return 1'b0;
    return 1'b1;
  endfunction

  // run until every generated packet has left its input and has arrived or
  // been counted; the limit is generous against the slowest sink rate
  task automatic drain(input string name, input int limit);
    int start;
    int dropped;
    start = cycle;
    while ((queued() != 0 || !generation_done()) && cycle - start < limit)
      @(posedge clk);
    wait_cycles(200);
    while (cycle - start < limit) begin
      dropped = 0;
      for (int p = 0; p < 3; p++)
        dropped += seen_no_route[p] + seen_discard[p];
      if (outstanding - dropped == 0)
        break;
      @(posedge clk);
    end
    for (int p = 0; p < 3; p++) begin
      int either_dropped;
      if (seen_no_route[p] != expect_no_route[p])
        fail("no_route", $sformatf("%s: input %0d counted %0d invalid routes, expected %0d",
                                   name, p, seen_no_route[p], expect_no_route[p]));
      either_dropped = expect_either[p] - delivered_either[p];
      if (seen_discard[p] != expect_discard[p] + either_dropped)
        fail("discard", $sformatf("%s: output %0d counted %0d discards, expected %0d",
                                  name, p, seen_discard[p], expect_discard[p] + either_dropped));
    end
    dropped = 0;
    for (int p = 0; p < 3; p++)
      dropped += seen_no_route[p] + seen_discard[p];
    if (queued() != 0 || outstanding - dropped != 0)
      fail("drain", $sformatf("%s: %0d packets queued, %0d not delivered after %0d cycles",
                              name, queued(), outstanding - dropped, cycle - start));
    outstanding -= dropped;
    $display("phase %-12s done at cycle %0d, %0d packets generated", name, cycle, next_id - 1);
  endtask

  // wait until the TX VC buffers of a port are empty and their room returned
  task automatic wait_until_empty(input int port);
    int start;
    start = cycle;
    while (cycle - start < 20000) begin
      int held;
      held = 0;
      for (int v = 0; v < 8; v++)
        held += occupancy[port][v] + freed[port][v];
      if (held == 0)
        break;
      @(posedge clk);
    end
  endtask

  task automatic traffic(input string name, input int packets, input int limit);
    reset_counts();
    generate_limit = packets;
    drain(name, limit);
    generate_limit = 0;
  endtask

  // measure stream words per input over a window of full load
  task automatic measure(input string name, input int window, output real rate [3]);
    longint start_words [3];
    reset_counts();
    generate_limit = 1 << 30;
    wait_cycles(2000);
    for (int p = 0; p < 3; p++)
      start_words[p] = stream_words[p];
    wait_cycles(window);
    for (int p = 0; p < 3; p++)
      rate[p] = real'(stream_words[p] - start_words[p]) / real'(window);
    generate_limit = 0;
    for (int p = 0; p < 3; p++)
      generated[p] = 0;
    drain(name, 200000);
  endtask

  // the host side changes on the falling edge, clear of the rising edge
  task automatic table_write(input int address, input logic [5:0] value);
    @(negedge clk);
    rt_write   = 1'b1;
    rt_address = 8'(address);
    rt_wdata   = value;
    table_before[address]  = table_copy[address];
    table_written[address] = cycle;
    table_copy[address]    = value;
    @(negedge clk);
    rt_write = 1'b0;
  endtask

  // rt_rdata shows the entry two cycles after its address
  task automatic table_check(input string name);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      rt_address = 8'(a);
      @(negedge clk);
      @(negedge clk);
      if (rt_rdata !== table_copy[a])
        fail("table", $sformatf("%s: entry %0d reads %h, expected %h", name, a, rt_rdata, table_copy[a]));
    end
  endtask

  real rate_uniform [3];
  real rate_permutation [3];
  real rate_single [3];
  real rate_single_early [3];
  real threshold;
  int  seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("threshold=%f", threshold))
      threshold = 0.76;
    void'($value$plusargs("max_errors=%d", max_errors));
    fault_reorder = $test$plusargs("fault_reorder");
    late_heads = $test$plusargs("late_heads");

    port_connected = 3'b111;
    port_lanes_up  = 3'b111;
    quiesce_req    = 3'b000;
    rt_write       = 1'b0;
    rt_address     = '0;
    rt_wdata       = '0;
    for (int p = 0; p < 3; p++) begin
      head_valid[p]  = '0;
      head_header[p] = '0;
      xin_valid[p]   = 1'b0;
      xin_data[p]    = '0;
      xin_last[p]    = 1'b0;
      room_valid[p]  = 1'b0;
      room_vc[p]     = '0;
      room_count[p]  = '0;
      sink_rate[p]   = 16;
    end
    for (int a = 0; a < 256; a++)
      table_copy[a] = '0;

    wait_cycles(5);
    rst = 1'b0;

    // routing table: reset contents, then d -> port d mod 3, vc (d / 3) mod 8;
    // 240 to 247 name port 3, 248 to 255 stay unwritten
    table_check("after reset");
    for (int d = 0; d < 240; d++)
      table_write(d, {1'b1, 2'(d % 3), 3'((d / 3) % 8)});
    for (int d = 240; d < 248; d++)
      table_write(d, {1'b1, 2'd3, 3'(d)});
    table_check("written");

    // the answer to the address of a write shows the new entry
    @(negedge clk);
    rt_write   = 1'b1;
    rt_address = 8'd7;
    rt_wdata   = 6'h15;
    @(negedge clk);
    rt_write = 1'b0;
    @(negedge clk);
    if (rt_rdata !== 6'h15)
      fail("table", $sformatf("read after write returned %h", rt_rdata));
    table_write(7, {1'b1, 2'(7 % 3), 3'((7 / 3) % 8)});

    // permutation, lengths 1 to 2044, slow batched sinks
    pattern = 1;
    length_mode = 2;
    for (int p = 0; p < 3; p++)
      sink_rate[p] = 6 + 4 * p;
    traffic("permutation", 400, 400000);

    // uniform, standard mix, sinks at varied rates, next heads shown early
    pattern = 0;
    length_mode = 0;
    early_heads = 1'b1;
    for (int p = 0; p < 3; p++)
      sink_rate[p] = 16 - 3 * p;
    traffic("uniform", 300, 400000);

    // uniform while destinations are moved between outputs and VCs
    reset_counts();
    generate_limit = 300;
    while (!generation_done() || queued() != 0) begin
      int dest;
      wait_cycles(37);
      dest = $urandom_range(239);
      table_write(dest, {1'b1, 2'($urandom_range(2)), 3'($urandom)});
    end
    drain("rewrite", 400000);
    for (int d = 0; d < 240; d++)
      table_write(d, {1'b1, 2'(d % 3), 3'((d / 3) % 8)});
    generate_limit = 0;
    early_heads = 1'b0;

    // uniform, short packets, next heads shown late
    length_mode = 3;
    head_delay = 3;
    sink_batch = 1'b0;
    for (int p = 0; p < 3; p++)
      sink_rate[p] = 14;
    traffic("short", 3000, 400000);
    head_delay = 0;
    sink_batch = 1'b1;

    // throughput at 65 bytes with sinks at full rate
    length_mode = 1;
    for (int p = 0; p < 3; p++)
      sink_rate[p] = 16;
    pattern = 0;
    measure("uniform-65", 20000, rate_uniform);
    pattern = 1;
    measure("perm-65", 20000, rate_permutation);
    single_vc = 5;
    measure("single-vc-65", 20000, rate_single);
    early_heads = 1'b1;
    measure("single-vc-65-early", 20000, rate_single_early);
    early_heads = 1'b0;
    single_vc = -1;
    for (int p = 0; p < 3; p++) begin
      $display("throughput input %0d: uniform %.4f, permutation %.4f, one vc %.4f, one vc with early heads %.4f words/cycle",
               p, rate_uniform[p], rate_permutation[p], rate_single[p], rate_single_early[p]);
      // 18 words and the idle cycle of the input
      if (rate_single_early[p] < 0.9)
        fail("throughput", $sformatf("input %0d carries %.4f words/cycle on one VC with early heads, below 0.90",
                                     p, rate_single_early[p]));
      $display("throughput input %0d: uniform %.2f M words/s at 75 MHz", p, 75.0 * rate_uniform[p]);
      if (rate_uniform[p] < threshold)
        fail("throughput", $sformatf("input %0d carries %.4f words/cycle under the uniform pattern, below %.2f",
                                     p, rate_uniform[p], threshold));
    end

    // output 2 disconnected, and packets without a route
    port_connected = 3'b011;
    disconnected_port[2] = 1'b1;
    wait_cycles(10);
    pattern = 0;
    length_mode = 0;
    no_route_share = 8;
    traffic("disconnect", 300, 400000);
    if (seen_discard[2] == 0 || seen_no_route[0] + seen_no_route[1] + seen_no_route[2] == 0)
      fail("discard", "disconnect phase dropped nothing");
    no_route_share = 0;
    port_connected = 3'b111;
    disconnected_port[2] = 1'b0;
    wait_cycles(10);

    // output 1 without lanes and its sink stopped: packets wait for room, then drop
    port_lanes_up = 3'b101;
    maybe_port[1] = 1'b1;
    sink_rate[1] = 0;
    wait_cycles(10);
    traffic("lanes-down", 300, 400000);
    if (seen_discard[1] == 0 || delivered_either[1] == 0)
      fail("discard", "lanes-down phase did not both deliver and discard");

    // Output 1 still without lanes. Its VC 0 is filled, and a packet for it
    // arrives while input 0 streams a long packet to output 2, so it finds no
    // room. Room comes back before input 0 is free, so it must be delivered.
    sink_rate[1] = 16;
    wait_until_empty(1);
    sink_rate[1] = 0;
    reset_counts();
    begin
      int fill;
      int long;
      int late;
      @(negedge clk);
      fill = directed_packet(2, 0, 1, 2044);
      rx_queue[2][0].push_back(fill);
      while (!meta_received.exists(fill) && cycle < 3000000)
        @(posedge clk);
      @(negedge clk);
      long = directed_packet(0, 1, 2, 2044);
      rx_queue[0][1].push_back(long);
      while (!(streaming[0] && stream_id[0] == long) && cycle < 3000000)
        @(posedge clk);
      wait_cycles(20);
      @(negedge clk);
      late = directed_packet(0, 2, 1, 64);
      rx_queue[0][2].push_back(late);
      wait_cycles(60);
      sink_rate[1] = 16;
      wait_cycles(100);
      sink_rate[1] = 0;
      if (!streaming[0] || stream_id[0] != long)
        fail("bench", "lanes-return: room came back after input 0 was free");
      drain("lanes-return", 20000);
      if (!meta_received.exists(late))
        fail("stale", $sformatf("packet %0d was discarded on a room reading taken before room came back", late));
    end

    // The same, with the room returned d cycles after the head is shown, so
    // that it meets the packet's lookup and room check. Up to d = 3 the
    // return reaches the crossbar before the check decides; later it may
    // lose the race with the drop.
    reset_counts();
    for (int d = 0; d < 8; d++) begin
      int room_left;
      int late;
      room_left = ROOM_WORDS - occupancy[1][0];
      if (room_left > 16) begin
        int fill;
        @(negedge clk);
        fill = directed_packet(2, 0, 1, 4 * (room_left - 1));
        rx_queue[2][0].push_back(fill);
        while (!meta_received.exists(fill) && cycle < 3000000)
          @(posedge clk);
      end
      wait_cycles(20);
      @(negedge clk);
      occupancy[1][0] -= 100;
      inject_words[1] = 100;
      inject_vc[1]    = 0;
      inject_cycle[1] = cycle + d;
      late = directed_packet(0, 2, 1, 64, d <= 3 ? DELIVER : EITHER);
      rx_queue[0][2].push_back(late);
      wait_cycles(100);
      $display("lanes-window: room back %0d cycles after the head, packet %s", d,
               meta_received.exists(late) ? "delivered" : "discarded");
      if (d <= 3 && !meta_received.exists(late))
        fail("stale", $sformatf("packet %0d discarded although room came back %0d cycles after its head", late, d));
    end
    drain("lanes-window", 20000);
    port_lanes_up = 3'b111;
    maybe_port[1] = 1'b0;
    sink_rate[1] = 16;
    wait_cycles(10);

    // two heads of input 0, shown in the same cycle, for outputs 1 and 2:
    // the order of the outputs rotates, so each must win some collisions
    begin
      int wins [3];
      wins = '{0, 0, 0};
      for (int trial = 0; trial < 12; trial++) begin
        int first;
        int second;
        while (queued() != 0 || outstanding != 0)
          @(posedge clk);
        wait_cycles(1 + $urandom_range(20));
        @(negedge clk);
        first  = directed_packet(0, 2, 1 + 3 * $urandom_range(79), 64 + $urandom_range(400));
        second = directed_packet(0, 6, 2 + 3 * $urandom_range(79), 64 + $urandom_range(400));
        rx_queue[0][2].push_back(first);
        rx_queue[0][6].push_back(second);
        while (!(meta_received.exists(first) && meta_received.exists(second)) && cycle < 3000000)
          @(posedge clk);
        if (meta_granted[first] < meta_granted[second])
          wins[1]++;
        else
          wins[2]++;
      end
      $display("collisions on input 0: output 1 won %0d, output 2 won %0d", wins[1], wins[2]);
      if (wins[1] < 3 || wins[2] < 3)
        fail("rotation", $sformatf("output 1 won %0d and output 2 won %0d of 12 collisions", wins[1], wins[2]));
    end

    // quiesce each port under uniform load, next heads shown early
    length_mode = 0;
    early_heads = 1'b1;
    reset_counts();
    generate_limit = 1 << 30;
    wait_cycles(1000);
    for (int p = 0; p < 3; p++) begin
      int start;
      quiesce_req[p] = 1'b1;
      start = cycle;
      while (!quiesced[p] && cycle - start < 2000)
        @(posedge clk);
      if (!quiesced[p])
        fail("quiesce", $sformatf("port %0d not quiesced after %0d cycles", p, cycle - start));
      else
        $display("port %0d quiesced %0d cycles after the request", p, cycle - start);
      @(negedge clk);
      quiet_watch[p] = 1'b1;
      wait_cycles(300);
      // the TX VC buffers empty before the port is released, as after a port reset
      start = cycle;
      while (cycle - start < 20000) begin
        int held;
        held = 0;
        for (int v = 0; v < 8; v++)
          held += occupancy[p][v] + freed[p][v];
        if (held == 0)
          break;
        @(posedge clk);
      end
      quiet_watch[p] = 1'b0;
      quiesce_req[p] = 1'b0;
      wait_cycles(500);
    end
    generate_limit = 0;
    for (int p = 0; p < 3; p++)
      generated[p] = 0;
    drain("quiesce", 400000);

    for (int p = 0; p < 3; p++)
      $display("output %0d: %0d words, fullest TX VC buffer held %0d words", p, out_words[p], peak_occupancy[p]);
    if (errors != 0)
      $fatal(1, "xbar_smoke: FAIL, %0d errors", errors);
    $display("xbar_smoke: PASS");
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit))
      limit = 3000000;
    wait_cycles(limit);
    fail("timeout", $sformatf("simulation passed %0d cycles", limit));
    $fatal(1, "xbar_smoke: FAIL, %0d errors", errors);
  end

endmodule
