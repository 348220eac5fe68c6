module link_tx
  import router_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         up,
  input  logic         session_clear,
  input  logic         disconnect,
  input  logic         bc_enable,

  output logic         ml_tx_valid,
  input  logic         ml_tx_ready,
  output logic [31:0]  ml_tx_data,
  output logic         ml_tx_control,

  input  logic         xout_valid,
  input  logic [2:0]   xout_vc,
  input  logic [31:0]  xout_data,
  input  logic         xout_last,
  output logic         room_valid,
  output logic [2:0]   room_vc,
  output logic [9:0]   room_count,

  input  logic         bc_out_valid,
  input  logic [7:0]   bc_out_channel,
  input  logic [63:0]  bc_out_data,
  output logic         bc_room_valid,
  output logic [3:0]   bc_room_count,

  input  logic [7:0]   expected_seq,
  input  logic         ack_due,
  output logic         ack_sent,
  input  logic         nack_request,
  input  logic         nack_repeat,
  output logic         nack_sent,
  input  logic         resend_request,
  input  logic [63:0]  granted,
  input  logic [7:0]   fct_due,
  output logic         fct_sent,
  output logic [2:0]   fct_sent_vc,
  input  logic [7:0]   bc_granted,
  input  logic         bc_fct_due,
  output logic         bc_fct_sent,

  input  logic         rx_ack,
  input  logic         rx_nack,
  input  logic         rx_nack_repeat,
  input  logic [7:0]   rx_ack_seq,
  input  logic         rx_fct,
  input  logic [2:0]   rx_fct_vc,
  input  logic [7:0]   rx_fct_count,
  input  logic         rx_fct_bc,

  input  logic         send_request,
  input  logic         request_step,
  input  logic [1:0]   request_session,
  input  logic         send_answer,
  input  logic         answer_step,
  input  logic [1:0]   answer_session,
  output logic         request_sent,
  output logic         answer_sent,

  input  logic [15:0]  retry_timeout,
  input  logic [15:0]  vc_priority,
  input  logic [63:0]  vc_reserved,

  output logic         ev_frame_sent,
  output logic         ev_frame_resent,
  output logic         ev_nack_sent,
  output logic         ev_nack_received,
  output logic         ev_retry_timeout,
  output logic         ev_packet_out,
  output logic         ev_parity_error,
  output logic         ev_bc_sent,
  output logic [3:0]   bc_lost
);

  localparam int FRAME_WORDS = 64;
  localparam int MAX_LENGTH  = 2044;
  localparam int REFRESH     = 300;

  localparam logic [7:0] NACK_REPEAT = 8'h02;

  localparam logic [3:0] NONE       = 4'd0;
  localparam logic [3:0] LINK_RESET = 4'd1;
  localparam logic [3:0] NACK       = 4'd2;
  localparam logic [3:0] ACK        = 4'd3;
  localparam logic [3:0] FCT        = 4'd4;
  localparam logic [3:0] SDF        = 4'd5;
  localparam logic [3:0] DATA       = 4'd6;
  localparam logic [3:0] EDF        = 4'd7;
  localparam logic [3:0] ABORT      = 4'd8;

  // The three stages move together, only when the multi-lane layer takes a word.
  logic advance;

  assign advance = ml_tx_ready;

  // The transmit half follows the session a cycle late, from registers of its
  // own, to keep the session's fanout off the pick. Only the offer to the
  // multi-lane layer takes up directly, so that no word leaves while down.
  logic running;
  logic clearing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running  <= 1'b0;
      clearing <= 1'b0;
    end else begin
      running  <= up;
      clearing <= session_clear;
    end

  // link state
  logic [7:0]  base;
  logic [7:0]  next;
  logic [7:0]  replay;
  logic [7:0]  granted_seen [8];
  logic [7:0]  credit [8];
  logic [10:0] write_address;

  logic        frame_active;
  logic        frame_resend;
  logic [7:0]  frame_seq;
  logic [2:0]  frame_vc;
  logic [10:0] frame_start;
  logic [6:0]  frame_issued;
  logic [6:0]  frame_left;
  logic [10:0] frame_address;
  logic        abort;
  logic        control_sent;
  logic        nack_pending;
  logic        nack_pending_repeat;
  logic        prefer_fct;
  logic [7:0]  refresh_pending;
  logic        clear_wait;

  logic        consume;
  logic        withdraw;
  logic        issue;
  logic [2:0]  chosen;
  logic        chosen_valid;
  logic [6:0]  chosen_length;

  // TX VC buffers
  logic [9:0]  write_pointer [8];
  logic [9:0]  read_pointer [8];
  logic [8:0]  skip [8];
  logic [9:0]  drop [8];
  logic [9:0]  freed [8];
  logic [7:0]  written;
  logic [35:0] vc_data [8];

  for (genvar v = 0; v < 8; v++) begin : vc
    assign written[v] = xout_valid && xout_vc == 3'(v);

    ram_sdp #(.WIDTH(36), .DEPTH(512)) buffer (
      .wclk  (clk),
      .wen   (written[v]),
      .waddr (write_pointer[v][8:0]),
      .wdata ({^xout_data[31:24], ^xout_data[23:16], ^xout_data[15:8], ^xout_data[7:0], xout_data}),
      .rclk  (clk),
      .ren   (advance),
      .raddr (read_pointer[v][8:0]),
      .rdata (vc_data[v])
    );
  end

  // Per VC, the words not yet taken by a frame (held) and the distance from
  // there to the last packet end (ends, signed). A frame takes its words at its
  // SDF and gives back the ones it did not issue at an EDF_ABORT, so the counts
  // never wait for the reads and no pointer subtraction reaches the pick.
  logic        restore;
  logic        next_step;
  logic        replay_step;
  logic        restore_at_clear;
  logic        issued;
  logic [2:0]  issued_vc;
  logic [9:0]  held [8];
  logic [10:0] ends [8];
  logic [9:0]  held_next [8];
  logic [10:0] ends_next [8];

  // The counts take a frame's words and give them back one cycle after the
  // pick, from registered copies, to keep SELECT off their adders. A VC is not
  // offered to the pick while its own words are still on the way.
  logic        claimed;
  logic [2:0]  claimed_vc;
  logic [10:0] claimed_adjust;
  logic        returned;
  logic        withdrawn;
  logic [2:0]  returned_vc;
  logic [6:0]  returned_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      claimed         <= 1'b0;
      claimed_vc      <= '0;
      claimed_adjust  <= '0;
      returned        <= 1'b0;
      withdrawn       <= 1'b0;
      returned_vc     <= '0;
      returned_length <= '0;
    end else begin
      claimed         <= consume;
      claimed_vc      <= chosen;
      claimed_adjust  <= -11'(chosen_length);
      returned        <= restore || restore_at_clear;
      withdrawn       <= withdraw;
      returned_vc     <= frame_vc;
      returned_length <= frame_left;
    end

  // A discard waits while its VC takes or gets back words, so that one
  // adjustment at most applies in a cycle.
  logic [10:0] adjust [8];
  logic [10:0] held_sum [8];

  always_comb
    for (int v = 0; v < 8; v++) begin
      drop[v]  = 10'(skip[v] != '0 && held[v] != '0 && !(claimed && claimed_vc == 3'(v)) &&
                     !(returned && returned_vc == 3'(v)));
      freed[v] = 10'(issued && issued_vc == 3'(v)) + drop[v];
      if (claimed && claimed_vc == 3'(v))
        adjust[v] = claimed_adjust;
      else if (returned && returned_vc == 3'(v))
        adjust[v] = 11'(returned_length);
      else
        adjust[v] = -11'(drop[v]);
      // the written word enters as the carry in, so the count takes one adder
      held_sum[v]  = {held[v], 1'b1} + {adjust[v][9:0], written[v]};
      held_next[v] = held_sum[v][10:1];
      ends_next[v] = (written[v] && xout_last) ? 11'(held_next[v]) : ends[v] + adjust[v];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issued    <= 1'b0;
      issued_vc <= '0;
      for (int v = 0; v < 8; v++) begin
        write_pointer[v] <= '0;
        read_pointer[v]  <= '0;
        held[v]          <= '0;
        ends[v]          <= '0;
      end
    end else begin
      issued    <= issue;
      issued_vc <= frame_vc;
      for (int v = 0; v < 8; v++) begin
        if (written[v])
          write_pointer[v] <= write_pointer[v] + 10'd1;
        if ((issue && frame_vc == 3'(v)) || drop[v] != '0)
          read_pointer[v] <= read_pointer[v] + 10'd1;
        held[v] <= held_next[v];
        ends[v] <= ends_next[v];
      end
    end

  // frame table in LUT RAM: vc, sequence number, start, length
  logic [28:0] table_entry [32];
  logic [28:0] replay_entry;
  logic        table_write;
  logic [4:0]  table_index;
  logic [28:0] table_data;

  always_ff @(posedge clk)
    if (table_write)
      table_entry[table_index] <= table_data;

  assign replay_entry = table_entry[replay[4:0]];

  // A BC frame's entry keeps its channel in the VC and length fields, and
  // the flag beside the table tells the two kinds apart.
  logic table_bc [32];
  logic table_bc_data;
  logic replay_bc;

  always_ff @(posedge clk)
    if (table_write)
      table_bc[table_index] <= table_bc_data;

  assign replay_bc = table_bc[replay[4:0]];

  // Credits held per VC, kept as a count beside the granted number that the
  // stale check needs. An accepted FCT adds its credits a cycle later, and a
  // frame's credit is taken and given back with its words.
  logic [7:0] fct_ahead [8];
  logic [7:0] fct_accept;
  logic [7:0] fct_added [8];
  logic [7:0] credit_next [8];

  always_comb
    for (int v = 0; v < 8; v++) begin
      logic [7:0] credit_step;
      fct_ahead[v]  = rx_fct_count - granted_seen[v];
      fct_accept[v] = rx_fct && !rx_fct_bc && running && rx_fct_vc == 3'(v) && fct_ahead[v] != '0 &&
                      !fct_ahead[v][7];
      if (claimed && claimed_vc == 3'(v))
        credit_step = 8'hFF;
      else if (withdrawn && returned_vc == 3'(v))
        credit_step = 8'd1;
      else
        credit_step = 8'd0;
      credit_next[v] = credit[v] + fct_added[v] + credit_step;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int v = 0; v < 8; v++)
        fct_added[v] <= '0;
    else
      for (int v = 0; v < 8; v++)
        fct_added[v] <= (fct_accept[v] && !clearing) ? fct_ahead[v] : 8'd0;

  // New-frame pick in two registered steps: the VCs with data, credit and the
  // best key, then round-robin among them. The pick is two cycles old when it
  // is used. A frame withdrawn in the cycle after its SDF restores what that
  // SDF took, and any other frame ends at least two cycles later.
  logic [7:0]  sent_words [8];
  logic [9:0]  period;
  logic [2:0]  round_robin [8];
  logic [7:0]  eligible;
  logic [2:0]  key [8];
  logic [7:0]  candidate;
  logic [2:0]  candidate_key;
  logic [2:0]  chosen_key;
  logic [6:0]  length_ready [8];

  // keys are compared pairwise to keep the pick shallow
  logic [7:0] has_data;
  logic [7:0] below;
  logic [7:0] outranked;

  always_comb
    for (int v = 0; v < 8; v++) begin
      has_data[v] = held[v][9:6] != '0 || (!ends[v][10] && ends[v] != '0);
      eligible[v] = running && !clearing && !clear_wait && skip[v] == '0 && has_data[v] &&
                    credit[v] != '0 && !credit[v][7] && !(claimed && claimed_vc == 3'(v));
      key[v]      = {vc_priority[2*v +: 2], below[v]};
    end

  always_comb
    for (int v = 0; v < 8; v++) begin
      outranked[v] = 1'b0;
      for (int u = 0; u < 8; u++)
        if (eligible[u] && key[u] > key[v])
          outranked[v] = 1'b1;
    end

  // every candidate holds the best key, so an OR of theirs gives it
  logic [2:0] best_key;

  always_comb begin
    best_key = '0;
    for (int v = 0; v < 8; v++)
      if (eligible[v] && !outranked[v])
        best_key = best_key | key[v];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      candidate     <= '0;
      candidate_key <= '0;
      below         <= '0;
      for (int v = 0; v < 8; v++)
        length_ready[v] <= '0;
    end else begin
      candidate_key <= best_key;
      for (int v = 0; v < 8; v++) begin
        candidate[v]    <= eligible[v] && !outranked[v];
        below[v]        <= sent_words[v] < vc_reserved[8*v +: 8];
        length_ready[v] <= held[v][9:6] != '0 ? 7'(FRAME_WORDS) : ends[v][6:0];
      end
    end

  // Each key has a rotation of its own, moved only by the picks made at that
  // key, so that picks for a priority or a reservation do not restart the
  // turn of the VCs that share a lower key.
  logic [2:0] pick_next_vc;
  logic       pick_next_valid;
  logic [2:0] rotation;

  assign rotation = round_robin[candidate_key];

  always_comb begin
    pick_next_vc    = '0;
    pick_next_valid = 1'b0;
    for (int i = 8; i >= 1; i--)
      if (candidate[3'(rotation + 3'(i))]) begin
        pick_next_vc    = 3'(rotation + 3'(i));
        pick_next_valid = 1'b1;
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      chosen        <= '0;
      chosen_key    <= '0;
      chosen_valid  <= 1'b0;
      chosen_length <= '0;
    end else begin
      chosen        <= pick_next_vc;
      chosen_key    <= candidate_key;
      chosen_valid  <= pick_next_valid && !clearing;
      chosen_length <= length_ready[pick_next_vc];
    end

  // ACK and FCT choice. The FCT is picked a cycle ahead, and a VC whose FCT
  // goes out in that cycle is not offered again until the next pick.
  logic [7:0] fct_wanted;
  logic [2:0] fct_pointer;
  logic [2:0] fct_vc;
  logic [2:0] fct_vc_next;
  logic       fct_ready;
  logic       control_due;
  logic       fct_bc;

  assign fct_wanted  = fct_due | refresh_pending;
  assign control_due = ack_due || fct_ready || fct_bc;

  always_comb begin
    fct_vc_next = fct_vc;
    for (int i = 8; i >= 1; i--)
      if (fct_wanted[3'(fct_pointer + 3'(i))])
        fct_vc_next = 3'(fct_pointer + 3'(i));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fct_vc    <= '0;
      fct_ready <= 1'b0;
    end else begin
      fct_vc    <= fct_vc_next;
      fct_ready <= fct_wanted[fct_vc_next] && !(fct_sent && fct_vc == fct_vc_next) && !clearing;
    end

  // Broadcast. The transmit BC queue sits in LUT RAM and a message leaves it
  // at the EDF of its first-time frame. A disconnection empties it at once
  // and reports every message held, or written meanwhile, as lost.
  logic [71:0] bc_queue [8];
  logic [3:0]  bc_write_pointer;
  logic [3:0]  bc_read_pointer;
  logic [3:0]  bc_held;
  logic [71:0] bc_head;
  logic [31:0] bc_head_word;
  logic        bc_pop;
  logic        bc_consume;
  logic        bc_withdraw;
  logic        pick_bc;
  logic        frame_bc;
  logic        frame_bc_select;

  assign bc_held      = bc_write_pointer - bc_read_pointer;
  assign bc_head      = bc_queue[bc_read_pointer[2:0]];
  assign bc_head_word = frame_issued[0] ? bc_head[63:32] : bc_head[31:0];

  always_ff @(posedge clk)
    if (bc_out_valid && !disconnect)
      bc_queue[bc_write_pointer[2:0]] <= {bc_out_channel, bc_out_data};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bc_write_pointer <= '0;
      bc_read_pointer  <= '0;
      bc_room_valid    <= 1'b0;
      bc_room_count    <= '0;
      bc_lost          <= '0;
      ev_bc_sent       <= 1'b0;
    end else if (disconnect) begin
      bc_read_pointer <= bc_write_pointer;
      bc_room_valid   <= bc_held != '0 || bc_out_valid;
      bc_room_count   <= bc_held + 4'(bc_out_valid);
      bc_lost         <= bc_held + 4'(bc_out_valid);
      ev_bc_sent      <= 1'b0;
    end else begin
      if (bc_out_valid)
        bc_write_pointer <= bc_write_pointer + 4'd1;
      if (bc_pop && bc_held != '0)
        bc_read_pointer <= bc_read_pointer + 4'd1;
      bc_room_valid <= bc_pop && bc_held != '0;
      bc_room_count <= 4'd1;
      bc_lost       <= '0;
      ev_bc_sent    <= bc_pop && bc_held != '0;
    end

  // BC credits held, kept as for a VC
  logic [7:0] bc_credit;
  logic [7:0] bc_granted_seen;
  logic [7:0] bc_fct_ahead;
  logic       bc_fct_accept;
  logic [7:0] bc_fct_added;
  logic       bc_claimed;
  logic       bc_withdrawn;

  assign bc_fct_ahead  = rx_fct_count - bc_granted_seen;
  assign bc_fct_accept = rx_fct && rx_fct_bc && running && bc_fct_ahead != '0 && !bc_fct_ahead[7];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bc_credit       <= '0;
      bc_granted_seen <= '0;
      bc_fct_added    <= '0;
      bc_claimed      <= 1'b0;
      bc_withdrawn    <= 1'b0;
    end else begin
      bc_fct_added <= (bc_fct_accept && !clearing) ? bc_fct_ahead : 8'd0;
      bc_claimed   <= bc_consume;
      bc_withdrawn <= bc_withdraw;
      if (clearing) begin
        bc_credit       <= '0;
        bc_granted_seen <= '0;
      end else begin
        bc_credit <= bc_credit + bc_fct_added - 8'(bc_claimed) + 8'(bc_withdrawn);
        if (bc_fct_accept)
          bc_granted_seen <= rx_fct_count;
      end
    end

  // The start of a first-time BC frame is decided a cycle ahead. The message
  // of a first-time frame in progress no longer counts as waiting, and a
  // credit taken reaches the count long before the frame ends.
  logic       bc_ready;
  logic [2:0] bc_row;
  logic       bc_limit;

  assign bc_limit = bc_row[2];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bc_ready <= 1'b0;
    else
      bc_ready <= bc_enable && running && !clearing && !disconnect && bc_credit != '0 && !bc_credit[7] &&
                  bc_held > 4'(frame_active && frame_bc && !frame_resend);

  // BC FCT, sent before a VC's FCT unless it was the last one sent
  logic bc_fct_yield;
  logic bc_refresh_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fct_bc       <= 1'b0;
      bc_fct_yield <= 1'b0;
    end else begin
      fct_bc <= (bc_fct_due || bc_refresh_pending) && bc_enable && running && !clearing && !bc_fct_sent &&
                !(bc_fct_yield && fct_wanted != '0);
      if (bc_fct_sent)
        bc_fct_yield <= 1'b1;
      else if (fct_sent)
        bc_fct_yield <= 1'b0;
    end

  // SELECT
  logic        window_open;
  logic [7:0]  in_flight;
  logic        new_frame;
  logic        bc_start;
  logic        frames_waiting;
  logic        nack_wanted;
  logic        nack_wanted_repeat;

  // fewer than 24 frames unacknowledged, decoded without a carry chain
  assign window_open    = in_flight[7:5] == '0 && in_flight[4:3] != 2'b11;
  assign new_frame      = chosen_valid && replay == next && window_open;
  assign bc_start       = bc_ready && replay == next && window_open && !(bc_limit && chosen_valid);
  assign frames_waiting = frame_active || replay != next || new_frame || bc_start;
  assign nack_wanted    = nack_pending || nack_request;

  // a NACK keeps the repeat mark only if every request merged into it was a repeat
  assign nack_wanted_repeat = nack_request ? nack_repeat && (!nack_pending || nack_pending_repeat)
                                           : nack_pending_repeat;

  logic [3:0]  pick;
  logic        pick_first;
  logic [2:0]  pick_vc;
  logic [7:0]  pick_code;
  logic [7:0]  pick_byte1;
  logic [7:0]  pick_byte2;
  logic [10:0] pick_address;

  logic        frame_active_select;
  logic        frame_resend_select;
  logic [7:0]  frame_seq_select;
  logic [2:0]  frame_vc_select;
  logic [10:0] frame_start_select;
  logic [6:0]  frame_issued_select;
  logic [6:0]  frame_left_select;
  logic [10:0] frame_address_select;
  logic [7:0]  next_select;
  logic [7:0]  replay_select;
  logic        abort_select;
  logic        control_sent_select;
  logic [10:0] write_address_select;
  logic [10:0] retry_read_address;

  always_comb begin
    pick         = NONE;
    pick_first   = 1'b0;
    pick_vc      = frame_vc;
    pick_code    = K_SDF;
    pick_byte1   = '0;
    pick_byte2   = '0;
    pick_address = frame_address;

    frame_active_select  = frame_active;
    frame_resend_select  = frame_resend;
    frame_seq_select     = frame_seq;
    frame_vc_select      = frame_vc;
    frame_start_select   = frame_start;
    frame_issued_select  = frame_issued;
    frame_left_select    = frame_left;
    frame_address_select = frame_address;
    next_select          = next;
    replay_select        = replay;
    abort_select         = abort;
    control_sent_select  = control_sent;
    write_address_select = write_address;
    consume              = 1'b0;
    withdraw             = 1'b0;
    restore              = 1'b0;
    next_step            = 1'b0;
    replay_step          = 1'b0;
    issue                = 1'b0;
    table_write          = 1'b0;
    table_index          = next[4:0];
    table_data           = {chosen, next, write_address, chosen_length};
    table_bc_data        = 1'b0;
    pick_bc              = 1'b0;
    frame_bc_select      = frame_bc;
    bc_pop               = 1'b0;
    bc_consume           = 1'b0;
    bc_withdraw          = 1'b0;
    bc_fct_sent          = 1'b0;

    ack_sent     = 1'b0;
    fct_sent     = 1'b0;
    fct_sent_vc  = fct_vc;
    request_sent = 1'b0;
    answer_sent  = 1'b0;

    retry_read_address = frame_address;

    if (advance) begin
      // link reset words go first, and alone while the link is down
      if (send_answer) begin
        pick        = LINK_RESET;
        pick_code   = K_LINK_RESET;
        pick_byte1  = {4'd0, answer_session, 1'b1, answer_step};
        answer_sent = 1'b1;
      end else if (send_request) begin
        pick         = LINK_RESET;
        pick_code    = K_LINK_RESET;
        pick_byte1   = {4'd0, request_session, 1'b0, request_step};
        request_sent = 1'b1;
      end else if (running && !clearing) begin
        if (nack_wanted) begin
          pick       = NACK;
          pick_code  = K_ACK;
          pick_byte1 = expected_seq;
          pick_byte2 = nack_wanted_repeat ? NACK_MARK | NACK_REPEAT : NACK_MARK;
        end else if (frame_active && abort && frame_bc) begin
          // a first-time BC frame is withdrawn whole, its message stays queued
          pick         = ABORT;
          pick_code    = K_EDF_ABORT;
          abort_select = 1'b0;
          frame_active_select = 1'b0;
          if (!frame_resend) begin
            write_address_select = frame_start;
            bc_withdraw          = 1'b1;
          end
        end else if (frame_active && abort) begin
          // cut a first-time frame to the words issued, or withdraw it
          pick         = ABORT;
          pick_code    = K_EDF_ABORT;
          abort_select = 1'b0;
          frame_active_select = 1'b0;
          if (!frame_resend) begin
            restore = 1'b1;
            if (frame_issued != '0) begin
              table_write = 1'b1;
              table_index = frame_seq[4:0];
              table_data  = {frame_vc, frame_seq, frame_start, frame_issued};
              next_select = next + 8'd1;
              next_step   = 1'b1;
            end else
              withdraw = 1'b1;
          end
        end else if (control_due && (frame_active ? !control_sent : (!control_sent || !frames_waiting))) begin
          control_sent_select = frame_active || frames_waiting;
          if (ack_due && !(prefer_fct && (fct_ready || fct_bc))) begin
            pick       = ACK;
            pick_code  = K_ACK;
            pick_byte1 = expected_seq;
            ack_sent   = 1'b1;
          end else begin
            pick       = FCT;
            pick_code  = K_FCT;
            pick_byte1 = fct_bc ? 8'h08 : {5'd0, fct_vc};
            pick_byte2 = fct_bc ? bc_granted : granted[8*fct_vc +: 8];
            fct_sent    = !fct_bc;
            bc_fct_sent = fct_bc;
          end
        end else if (frame_active && frame_bc && !frame_issued[1]) begin
          pick                 = DATA;
          pick_first           = !frame_resend;
          pick_bc              = !frame_resend;
          pick_address         = frame_address;
          frame_address_select = frame_address + 11'd1;
          frame_issued_select  = frame_issued + 7'd1;
          if (!frame_resend)
            write_address_select = write_address + 11'd1;
        end else if (frame_active && frame_left != '0) begin
          pick                 = DATA;
          pick_first           = !frame_resend;
          pick_address         = frame_address;
          frame_address_select = frame_address + 11'd1;
          frame_issued_select  = frame_issued + 7'd1;
          frame_left_select    = frame_left - 7'd1;
          if (!frame_resend) begin
            issue                = 1'b1;
            write_address_select = write_address + 11'd1;
          end
        end else if (frame_active) begin
          pick                = EDF;
          pick_code           = K_EDF;
          pick_first          = !frame_resend;
          frame_active_select = 1'b0;
          if (!frame_resend) begin
            bc_pop        = frame_bc;
            next_select   = next + 8'd1;
            next_step     = 1'b1;
            replay_select = next + 8'd1;
            replay_step   = 1'b1;
          end
        end else if (replay != next) begin
          // resend: the table entry is copied, so an ack during the resend cannot disturb it
          pick                 = SDF;
          pick_vc              = replay_entry[28:26];
          pick_code            = replay_bc ? K_BC : K_SDF;
          pick_byte1           = replay_bc ? {replay_entry[28:26], replay_entry[6:2]} : {5'd0, replay_entry[28:26]};
          pick_byte2           = replay;
          frame_active_select  = 1'b1;
          frame_resend_select  = 1'b1;
          frame_seq_select     = replay;
          frame_vc_select      = replay_entry[28:26];
          frame_start_select   = replay_entry[17:7];
          frame_issued_select  = '0;
          frame_left_select    = replay_bc ? 7'd0 : replay_entry[6:0];
          frame_bc_select      = replay_bc;
          frame_address_select = replay_entry[17:7];
          control_sent_select  = 1'b0;
          replay_select        = replay + 8'd1;
          replay_step          = 1'b1;
        end else if (bc_start) begin
          pick                 = SDF;
          pick_first           = 1'b1;
          pick_code            = K_BC;
          pick_byte1           = bc_head[71:64];
          pick_byte2           = next;
          bc_consume           = 1'b1;
          table_write          = 1'b1;
          table_data           = {bc_head[71:69], next, write_address, bc_head[68:64], 2'd0};
          table_bc_data        = 1'b1;
          frame_active_select  = 1'b1;
          frame_resend_select  = 1'b0;
          frame_bc_select      = 1'b1;
          frame_seq_select     = next;
          frame_start_select   = write_address;
          frame_issued_select  = '0;
          frame_left_select    = '0;
          frame_address_select = write_address;
          control_sent_select  = 1'b0;
        end else if (new_frame) begin
          pick                 = SDF;
          pick_first           = 1'b1;
          pick_vc              = chosen;
          pick_byte1           = {5'd0, chosen};
          pick_byte2           = next;
          consume              = 1'b1;
          table_write          = 1'b1;
          frame_active_select  = 1'b1;
          frame_resend_select  = 1'b0;
          frame_seq_select     = next;
          frame_vc_select      = chosen;
          frame_start_select   = write_address;
          frame_issued_select  = '0;
          frame_left_select    = chosen_length;
          frame_address_select = write_address;
          frame_bc_select      = 1'b0;
          control_sent_select  = 1'b0;
        end
      end
    end
  end

  // a session clear drops the frame in progress, and its unissued words stay in the buffer
  assign restore_at_clear = clearing && frame_active && !frame_resend;

  // Acknowledgements and resend requests, applied after the cycle's pick.
  // The pick moves replay_seq by one at most, so both outcomes of the
  // comparison with the acknowledged number are formed beside it.
  logic       acknowledge;
  logic       nack_taken;
  logic       resend_now;
  logic [7:0] in_flight_acknowledged;
  logic       passes_replay;
  logic       passes_replay_step;
  logic       timer_expired;
  logic [7:0] base_next;
  logic [7:0] replay_next;
  logic       abort_next;

  // in_flight equals next - base, so the range check needs one subtraction only
  assign acknowledge        = (rx_ack || rx_nack) && running && 8'(rx_ack_seq - base) <= in_flight;
  assign in_flight_acknowledged = acknowledge ? in_flight - 8'(rx_ack_seq - base) : in_flight;
  assign passes_replay      = 8'(replay - base) < 8'(rx_ack_seq - base);
  assign passes_replay_step = 8'(replay + 8'd1 - base) < 8'(rx_ack_seq - base);

  // Frames whose SDF was selected since the last resend request, by table
  // index. A repeat NACK for one of them is taken as an ACK, because that
  // SDF left after the partner's switch.
  logic [31:0] selected;

  assign nack_taken = rx_nack && !(rx_nack_repeat && selected[rx_ack_seq[4:0]]);
  assign resend_now = (acknowledge && nack_taken) || (running && (timer_expired || resend_request));

  always_comb begin
    base_next   = base;
    replay_next = replay_select;
    abort_next  = abort_select;
    if (acknowledge) begin
      base_next = rx_ack_seq;
      if (replay_step ? passes_replay_step : passes_replay)
        replay_next = rx_ack_seq;
    end
    if (acknowledge && nack_taken) begin
      replay_next = rx_ack_seq;
      abort_next  = abort_select || frame_active_select;
    end else if (running && (timer_expired || resend_request)) begin
      replay_next = base_next;
      abort_next  = abort_select || frame_active_select;
    end
  end

  // The slot of the next new frame is cleared as next advances onto it, so
  // that a NACK(next) never finds the flag of the frame 32 numbers earlier.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      selected <= '0;
    else if (clearing || resend_now)
      selected <= '0;
    else begin
      if (next_step)
        selected[5'(next[4:0] + 5'd1)] <= 1'b0;
      if (pick == SDF)
        selected[frame_seq_select[4:0]] <= 1'b1;
    end

  // retry timer, counting down from the register value
  logic [15:0] timer;

  assign timer_expired = running && in_flight != '0 && timer == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      timer <= '0;
    else if (clearing || in_flight == '0 || (acknowledge && rx_ack_seq != base) || timer_expired)
      timer <= retry_timeout - 16'd1;
    else if (timer != '0)
      timer <= timer - 16'd1;

  // framer registers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      base          <= '0;
      next          <= '0;
      replay        <= '0;
      write_address <= '0;
      frame_active  <= 1'b0;
      frame_resend  <= 1'b0;
      frame_bc      <= 1'b0;
      bc_row        <= '0;
      frame_seq     <= '0;
      frame_vc      <= '0;
      frame_start   <= '0;
      frame_issued  <= '0;
      frame_left    <= '0;
      frame_address <= '0;
      abort         <= 1'b0;
      control_sent  <= 1'b0;
      nack_pending  <= 1'b0;
      nack_pending_repeat <= 1'b0;
      prefer_fct    <= 1'b0;
      fct_pointer   <= '0;
      in_flight     <= '0;
      for (int v = 0; v < 8; v++) begin
        round_robin[v]  <= '0;
        credit[v]       <= '0;
        granted_seen[v] <= '0;
      end
    end else if (clearing) begin
      base          <= '0;
      next          <= '0;
      replay        <= '0;
      write_address <= '0;
      frame_active  <= 1'b0;
      abort         <= 1'b0;
      control_sent  <= 1'b0;
      nack_pending  <= 1'b0;
      nack_pending_repeat <= 1'b0;
      in_flight     <= '0;
      for (int v = 0; v < 8; v++) begin
        credit[v]       <= '0;
        granted_seen[v] <= '0;
      end
    end else begin
      in_flight     <= next_step ? in_flight_acknowledged + 8'd1 : in_flight_acknowledged;
      base          <= base_next;
      next          <= next_select;
      replay        <= replay_next;
      write_address <= write_address_select;
      frame_active  <= frame_active_select;
      frame_resend  <= frame_resend_select;
      frame_bc      <= frame_bc_select;
      if (consume)
        bc_row <= '0;
      else if (bc_consume && !bc_limit)
        bc_row <= bc_row + 3'd1;
      frame_seq     <= frame_seq_select;
      frame_vc      <= frame_vc_select;
      frame_start   <= frame_start_select;
      frame_issued  <= frame_issued_select;
      frame_left    <= frame_left_select;
      frame_address <= frame_address_select;
      abort         <= abort_next;
      control_sent  <= control_sent_select;
      nack_pending  <= nack_wanted && pick != NACK;
      nack_pending_repeat <= nack_wanted_repeat && pick != NACK;
      if (ack_sent || fct_sent)
        prefer_fct <= ack_sent;
      if (fct_sent)
        fct_pointer <= fct_vc;
      if (consume)
        round_robin[chosen_key] <= chosen;
      for (int v = 0; v < 8; v++) begin
        credit[v] <= credit_next[v];
        if (fct_accept[v])
          granted_seen[v] <= rx_fct_count;
      end
    end

  // fct refresh, one VC every 4 us
  logic [8:0] refresh_timer;
  logic [2:0] refresh_vc;
  logic       refresh_bc_turn;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_timer   <= '0;
      refresh_vc      <= '0;
      refresh_pending <= '0;
      refresh_bc_turn <= 1'b0;
      bc_refresh_pending <= 1'b0;
    end else begin
      refresh_timer <= refresh_timer == 9'(REFRESH - 1) ? 9'd0 : refresh_timer + 9'd1;
      for (int v = 0; v < 8; v++)
        if (clearing || !running || (fct_sent && fct_vc == 3'(v)))
          refresh_pending[v] <= 1'b0;
        else if (refresh_timer == 9'(REFRESH - 1) && refresh_vc == 3'(v) && !refresh_bc_turn)
          refresh_pending[v] <= 1'b1;
      // the BC turn follows VC 7 and is skipped while broadcast is disabled
      if (clearing || !running || bc_fct_sent)
        bc_refresh_pending <= 1'b0;
      else if (refresh_timer == 9'(REFRESH - 1) && refresh_bc_turn)
        bc_refresh_pending <= 1'b1;
      if (refresh_timer == 9'(REFRESH - 1)) begin
        refresh_bc_turn <= !refresh_bc_turn && refresh_vc == 3'd7 && bc_enable;
        if (!refresh_bc_turn)
          refresh_vc <= refresh_vc + 3'd1;
      end
    end

  // reserved bandwidth, data words per 1,024 cycles
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      period <= '0;
      for (int v = 0; v < 8; v++)
        sent_words[v] <= '0;
    end else begin
      period <= period + 10'd1;
      for (int v = 0; v < 8; v++)
        if (period == '1)
          sent_words[v] <= '0;
        else if (issued && issued_vc == 3'(v) && sent_words[v] != '1)
          sent_words[v] <= sent_words[v] + 8'd1;
    end

  // READ
  logic [3:0]  read_kind;
  logic        read_first;
  logic [2:0]  read_vc;
  logic [7:0]  read_code;
  logic [7:0]  read_byte1;
  logic [7:0]  read_byte2;
  logic [10:0] read_address;
  logic [7:0]  read_select;
  logic        read_retry;
  logic        read_bc;
  logic [35:0] read_bc_data;
  logic [35:0] retry_data;
  logic [35:0] buffer_word;
  logic [35:0] read_word;
  logic        out_copy;
  logic [10:0] out_address;
  logic [31:0] out_data;
  logic [3:0]  out_parity;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_kind    <= NONE;
      read_first   <= 1'b0;
      read_select  <= '0;
      read_retry   <= 1'b0;
      read_bc      <= 1'b0;
      read_bc_data <= '0;
      read_vc      <= '0;
      read_code    <= '0;
      read_byte1   <= '0;
      read_byte2   <= '0;
      read_address <= '0;
    end else if (advance) begin
      read_kind    <= pick;
      read_first   <= pick_first;
      read_select  <= (pick == DATA && pick_first && !pick_bc) ? 8'(1) << pick_vc : 8'd0;
      read_retry   <= pick == DATA && !pick_first;
      read_bc      <= pick_bc;
      read_bc_data <= pick_bc ? {^bc_head_word[31:24], ^bc_head_word[23:16], ^bc_head_word[15:8],
                                 ^bc_head_word[7:0], bc_head_word} : 36'd0;
      read_vc      <= pick_vc;
      read_code    <= pick_code;
      read_byte1   <= pick_byte1;
      read_byte2   <= pick_byte2;
      read_address <= pick_address;
    end

  // A first-time word is copied into the retry buffer as it leaves OUT,
  // which keeps the TX VC buffer outputs off the retry buffer's write port.
  // A resend reads a word three selects after its first select at the
  // earliest (EDF or EDF_ABORT, resend SDF), one after the copy is written.
  ram_sdp #(.WIDTH(36), .DEPTH(2048)) retry_buffer (
    .wclk  (clk),
    .wen   (out_copy),
    .waddr (out_address),
    .wdata ({out_parity, out_data}),
    .rclk  (clk),
    .ren   (advance),
    .raddr (retry_read_address),
    .rdata (retry_data)
  );

  // Block RAM outputs go straight into OUT through one-hot selects, and every
  // check on them is made there, because the RAM output delay leaves little of
  // the cycle.
  always_comb begin
    buffer_word = '0;
    for (int v = 0; v < 8; v++)
      buffer_word = buffer_word | ({36{read_select[v]}} & vc_data[v]);
  end

  assign read_word = buffer_word | ({36{read_retry}} & retry_data) | read_bc_data;

  // OUT
  logic        out_valid;
  logic [3:0]  out_kind;
  logic        out_first;
  logic        out_bc;
  logic        out_new;
  logic [2:0]  out_vc;
  logic [15:0] crc;
  logic [15:0] crc_seed;
  logic [15:0] crc_next;
  logic        out_taken;

  logic [31:0] edf_data;
  logic [31:0] control_data;

  assign out_taken    = ml_tx_valid && advance;
  assign out_copy     = advance && out_kind == DATA && out_first;
  // The EDF takes its CRC bytes from the crc register on the way out, once
  // the last data word has been added, which keeps the word-wide CRC-16 and
  // the CRC-8 over its result out of one cycle.
  assign edf_data     = {crc8_3(K_EDF, crc[15:8], crc[7:0]), crc[7:0], crc[15:8], K_EDF};
  assign control_data = {crc8_3(read_code, read_byte1, read_byte2), read_byte2, read_byte1, read_code};

  // the SDF word starts the frame's CRC-16, on a resend too
  always_comb begin
    crc_seed = crc;
    if (out_kind == SDF)
      crc_seed = CRC16_INIT;
    crc_next = crc;
    if (out_taken && (out_kind == SDF || out_kind == DATA))
      crc_next = crc16_word(crc_seed, out_data);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      out_kind    <= NONE;
      out_first   <= 1'b0;
      out_bc      <= 1'b0;
      out_new     <= 1'b0;
      out_vc      <= '0;
      out_address <= '0;
      out_data    <= '0;
      out_parity  <= '0;
      crc         <= CRC16_INIT;
    end else begin
      out_new     <= advance && read_kind == DATA;
      if (advance) begin
        crc         <= crc_next;
        out_valid   <= read_kind != NONE;
        out_kind    <= read_kind;
        out_first   <= read_first;
        out_bc      <= read_bc;
        out_vc      <= read_vc;
        out_address <= read_address;
        out_parity  <= read_word[35:32];
        out_data    <= read_word[31:0] | ({32{read_kind == EDF}} & 32'(K_EDF)) |
                       ({32{read_kind != DATA && read_kind != EDF}} & control_data);
      end
    end

  // Words left in the pipeline when the link goes down still move on with
  // the stalls but are not offered, so that packet tracking sees every word
  // read from a TX VC buffer.
  assign ml_tx_valid   = out_valid && (up || out_kind == LINK_RESET);
  assign ml_tx_data    = out_kind == EDF ? edf_data : out_data;
  assign ml_tx_control = out_kind != DATA;

  // packet tracking on the words read from each TX VC buffer, a cycle after they leave OUT
  logic [8:0]  remaining [8];
  logic [8:0]  remaining_after [8];
  logic [7:0]  packet_end;
  logic        packet_last;
  logic        out_tracked;
  logic        out_retired;
  logic        tracked;
  logic        tracked_offered;
  logic [2:0]  tracked_vc;
  logic        header_bad;
  logic [8:0]  header_words;

  assign out_tracked = out_kind == DATA && out_first && !out_bc;
  assign out_retired = out_tracked && advance;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tracked         <= 1'b0;
      tracked_offered <= 1'b0;
      tracked_vc      <= '0;
      header_bad      <= 1'b0;
      header_words    <= '0;
    end else begin
      tracked         <= out_retired;
      tracked_offered <= out_taken && out_tracked;
      tracked_vc      <= out_vc;
      header_bad      <= out_data[23:8] == '0 || out_data[23:8] > 16'(MAX_LENGTH);
      header_words    <= 9'((17'(out_data[23:8]) + 17'd3) >> 2);
    end

  always_comb
    for (int v = 0; v < 8; v++)
      if (remaining[v] == '0) begin
        remaining_after[v] = header_bad ? '0 : header_words;
        packet_end[v]      = header_bad;
      end else begin
        remaining_after[v] = remaining[v] - 9'd1;
        packet_end[v]      = remaining[v] == 9'd1;
      end

  assign packet_last = packet_end[tracked_vc];

  // Session clear. Once no word read before the clear is left in the
  // pipeline, the rest of each packet partly read is discarded, one word per
  // cycle and VC, words not yet written included, so that every VC restarts
  // on a packet boundary. A repeated clear adds to a discard still running.
  logic       pipeline_tracked;
  logic [9:0] room_pending [8];
  logic [2:0] room_pointer;

  assign pipeline_tracked = (read_kind == DATA && read_first) || out_tracked || tracked;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      clear_wait <= 1'b0;
      for (int v = 0; v < 8; v++) begin
        remaining[v]    <= '0;
        skip[v]         <= '0;
        room_pending[v] <= '0;
      end
    end else begin
      clear_wait <= (clearing || clear_wait) && pipeline_tracked;
      for (int v = 0; v < 8; v++) begin
        if ((clearing || clear_wait) && !pipeline_tracked) begin
          skip[v]      <= skip[v] - 9'(drop[v]) + remaining[v];
          remaining[v] <= '0;
        end else begin
          skip[v] <= skip[v] - 9'(drop[v]);
          if (tracked && tracked_vc == 3'(v))
            remaining[v] <= remaining_after[v];
        end
        room_pending[v] <= (room_pointer == 3'(v)) ? freed[v] : room_pending[v] + freed[v];
      end
    end

  // room returned to the crossbar, one VC per cycle in turn
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room_pointer <= '0;
      room_valid   <= 1'b0;
      room_vc      <= '0;
      room_count   <= '0;
    end else begin
      room_pointer <= room_pointer + 3'd1;
      room_valid   <= room_pending[room_pointer] != '0;
      room_vc      <= room_pointer;
      room_count   <= room_pending[room_pointer];
    end

  // an unmarked NACK selected starts the receiver's hold-off
  always_ff @(posedge clk or posedge rst)
    if (rst)
      nack_sent <= 1'b0;
    else
      nack_sent <= pick == NACK && !nack_wanted_repeat;

  // events
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_frame_sent    <= 1'b0;
      ev_frame_resent  <= 1'b0;
      ev_nack_sent     <= 1'b0;
      ev_nack_received <= 1'b0;
      ev_retry_timeout <= 1'b0;
      ev_packet_out    <= 1'b0;
      ev_parity_error  <= 1'b0;
    end else begin
      ev_frame_sent    <= out_taken && out_kind == SDF && out_first;
      ev_frame_resent  <= out_taken && out_kind == SDF && !out_first;
      ev_nack_sent     <= out_taken && out_kind == NACK;
      ev_nack_received <= rx_nack && running;
      ev_retry_timeout <= timer_expired;
      ev_packet_out    <= tracked_offered && packet_last;
      ev_parity_error  <= out_new && out_kind == DATA &&
                          out_parity != {^out_data[31:24], ^out_data[23:16], ^out_data[15:8], ^out_data[7:0]};
    end

  // contract checks
`ifndef SYNTHESIS
  always @(posedge clk or posedge rst)
    if (!rst && advance && pick == SDF && !pick_first && replay_entry[25:18] != replay)
      $error("link_tx: resend of %0d finds table entry of %0d", replay, replay_entry[25:18]);
  always @(posedge clk or posedge rst)
    if (!rst && xout_valid && 10'(write_pointer[xout_vc] - read_pointer[xout_vc]) >= 10'd512)
      $error("link_tx: TX VC buffer %0d written while full", xout_vc);
  always @(posedge clk or posedge rst)
    if (!rst && in_flight != 8'(next - base))
      $error("link_tx: %0d frames counted in flight, next - base is %0d", in_flight, 8'(next - base));
  always @(posedge clk or posedge rst)
    if (!rst && bc_out_valid && !disconnect && bc_held == 4'd8)
      $error("link_tx: transmit BC queue written while full");
  always @(posedge clk or posedge rst)
    if (!rst && advance && pick == EDF && frame_bc && frame_issued != 7'd2)
      $error("link_tx: BC frame ends after %0d data words", frame_issued);
  always @(posedge clk or posedge rst)
    if (!rst && bc_pop && bc_held == '0 && !disconnect)
      $error("link_tx: BC frame ends with the transmit BC queue empty");
`endif

endmodule
