module link_rx
  import router_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         up,
  input  logic         session_clear,
  input  logic         disconnect,
  input  logic         bc_enable,

  input  logic         ml_rx_valid,
  input  logic [31:0]  ml_rx_data,
  input  logic         ml_rx_control,
  input  logic         ml_rx_error,
  input  logic         ml_rx_switch,
  input  logic         ml_tx_reported,

  output logic [7:0]   head_valid,
  output logic [255:0] head_header,
  input  logic         xin_grant,
  input  logic [2:0]   xin_grant_vc,
  output logic         xin_valid,
  output logic [31:0]  xin_data,
  output logic         xin_last,

  output logic [7:0]   expected_seq,
  output logic         ack_due,
  input  logic         ack_sent,
  output logic         nack_request,
  output logic         nack_repeat,
  input  logic         nack_sent,
  output logic         resend_request,
  output logic [63:0]  granted,
  output logic [7:0]   fct_due,
  input  logic         fct_sent,
  input  logic [2:0]   fct_sent_vc,
  output logic [7:0]   bc_granted,
  output logic         bc_fct_due,
  input  logic         bc_fct_sent,

  output logic         rx_ack,
  output logic         rx_nack,
  output logic         rx_nack_repeat,
  output logic [7:0]   rx_ack_seq,
  output logic         rx_fct,
  output logic [2:0]   rx_fct_vc,
  output logic [7:0]   rx_fct_count,
  output logic         rx_fct_bc,

  output logic         bc_in_valid,
  output logic [7:0]   bc_in_channel,
  output logic [63:0]  bc_in_data,
  input  logic         bc_in_take,
  output logic [7:0]   bc_last_channel,
  output logic [63:0]  bc_last_data,
  output logic         ev_bc_received,
  output logic [3:0]   bc_lost,

  output logic         rx_link_reset,
  output logic         rx_link_reset_step,
  output logic         rx_link_reset_answer,
  output logic [1:0]   rx_link_reset_session,

  output logic         ev_crc_error,
  output logic         ev_sequence_error,
  output logic         ev_packet_in,
  output logic         ev_malformed,
  output logic         ev_parity_error
);

  localparam int WINDOW      = 24;
  localparam int FRAME_WORDS = 64;
  localparam int VC_WORDS    = 1024;
  localparam int MAX_LENGTH  = 2044;

  // input register
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_control;
  logic        in_error;
  logic        in_switch;
  logic        in_reported;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid    <= 1'b0;
      in_data     <= '0;
      in_control  <= 1'b0;
      in_error    <= 1'b0;
      in_switch   <= 1'b0;
      in_reported <= 1'b0;
    end else begin
      in_valid    <= ml_rx_valid;
      in_data     <= ml_rx_data;
      in_control  <= ml_rx_control;
      in_error    <= ml_rx_error;
      in_switch   <= ml_rx_switch;
      in_reported <= ml_tx_reported;
    end

  // Decode. The CRC-16 step is linear, so the word's own part is taken here
  // and the frame stage only adds the part of the running value.
  logic [7:0]  code;
  logic        known_code;
  logic        erroneous;
  logic [15:0] length;

  assign code       = in_data[7:0];
  assign known_code = code == K_SDF || code == K_EDF || code == K_EDF_ABORT || code == K_ACK ||
                      code == K_FCT || code == K_LINK_RESET || code == K_BC;
  // an unknown code or a bad CRC-8 makes a control word erroneous, whatever ml_rx_error says
  assign erroneous  = in_error || (in_control && (!known_code || !control_crc_ok(in_data)));
  assign length     = in_data[23:8];

  logic        word_sdf;
  logic        word_bc;
  logic        word_edf;
  logic        word_abort;
  logic        word_ack;
  logic        word_fct;
  logic        word_link_reset;
  logic        word_data;
  logic        word_error;
  logic        word_switch;
  logic        word_reported;
  logic [31:0] word;
  logic [3:0]  word_parity;
  logic [15:0] word_crc;
  logic        header_bad;
  logic [8:0]  header_payload;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_sdf        <= 1'b0;
      word_bc         <= 1'b0;
      word_edf        <= 1'b0;
      word_abort      <= 1'b0;
      word_ack        <= 1'b0;
      word_fct        <= 1'b0;
      word_link_reset <= 1'b0;
      word_data       <= 1'b0;
      word_error      <= 1'b0;
      word_switch     <= 1'b0;
      word_reported   <= 1'b0;
      word            <= '0;
      word_parity     <= '0;
      word_crc        <= '0;
      header_bad      <= 1'b0;
      header_payload  <= '0;
    end else begin
      word_sdf        <= in_valid && in_control && !erroneous && code == K_SDF;
      word_bc         <= in_valid && in_control && !erroneous && code == K_BC;
      word_edf        <= in_valid && in_control && !erroneous && code == K_EDF;
      word_abort      <= in_valid && in_control && !erroneous && code == K_EDF_ABORT;
      word_ack        <= in_valid && in_control && !erroneous && code == K_ACK;
      word_fct        <= in_valid && in_control && !erroneous && code == K_FCT;
      word_link_reset <= in_valid && in_control && !erroneous && code == K_LINK_RESET;
      word_data       <= in_valid && !in_control && !erroneous;
      word_error      <= in_valid && erroneous;
      word_switch     <= in_switch;
      word_reported   <= in_reported;
      word            <= in_data;
      word_parity     <= {^in_data[31:24], ^in_data[23:16], ^in_data[15:8], ^in_data[7:0]};
      word_crc        <= crc16_word(16'h0000, in_data);
      header_bad      <= length == 16'd0 || length > 16'(MAX_LENGTH);
      header_payload  <= 9'((17'(length) + 17'd3) >> 2);
    end

  // words to the transmit half and the session
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_ack                <= 1'b0;
      rx_nack               <= 1'b0;
      rx_nack_repeat        <= 1'b0;
      rx_ack_seq            <= '0;
      rx_fct                <= 1'b0;
      rx_fct_vc             <= '0;
      rx_fct_count          <= '0;
      rx_fct_bc             <= 1'b0;
      rx_link_reset         <= 1'b0;
      rx_link_reset_step    <= 1'b0;
      rx_link_reset_answer  <= 1'b0;
      rx_link_reset_session <= '0;
    end else begin
      rx_ack                <= up && word_ack && !word[16];
      rx_nack               <= up && word_ack && word[16];
      rx_nack_repeat        <= up && word_ack && word[16] && word[17];
      rx_ack_seq            <= word[15:8];
      rx_fct                <= up && word_fct;
      rx_fct_vc             <= word[10:8];
      rx_fct_count          <= word[23:16];
      rx_fct_bc             <= word[11];
      rx_link_reset         <= word_link_reset;
      rx_link_reset_step    <= word[8];
      rx_link_reset_answer  <= word[9];
      rx_link_reset_session <= word[11:10];
    end

  // link state per VC
  logic [10:0] committed_end [8];
  logic [10:0] boundary [8];
  logic [8:0]  remaining [8];
  logic [7:0]  granted_count [8];
  logic [4:0]  outstanding [8];
  logic [10:0] read_pointer [8];
  logic [3:0]  bc_outstanding;

  // frame state
  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] ACCEPT = 2'd1;
  localparam logic [1:0] SKIP   = 2'd2;

  logic [1:0]  frame_state;
  logic        frame_duplicate;
  logic        frame_bc;
  logic [7:0]  frame_channel;
  logic [2:0]  frame_vc;
  logic [6:0]  frame_count;
  logic [10:0] frame_write;
  logic [10:0] frame_boundary;
  logic [8:0]  frame_remaining;
  logic [15:0] frame_crc;
  logic [7:0]  expected;
  logic        nack_outstanding;

  logic [2:0]  word_vc;
  logic [7:0]  word_seq;
  logic [7:0]  behind;
  logic        seq_expected;
  logic        seq_duplicate;
  logic        credit_ok;

  assign word_vc       = word[10:8];
  assign word_seq      = word[23:16];
  assign behind        = expected - word_seq;
  assign seq_expected  = behind == 8'd0;
  assign seq_duplicate = behind != 8'd0 && behind <= 8'(WINDOW);
  assign credit_ok     = word_bc ? bc_outstanding != '0 : outstanding[word_vc] != '0;

  logic [1:0]  state_now;
  logic [1:0]  next_state;
  logic        next_duplicate;
  logic        next_bc;
  logic [7:0]  next_channel;
  logic        bc_capture;
  logic [2:0]  next_vc;
  logic [6:0]  next_count;
  logic [10:0] next_write;
  logic [10:0] next_boundary;
  logic [8:0]  next_remaining;
  logic [15:0] next_crc;
  logic        store;
  logic        commit;
  logic        duplicate_seen;
  logic        nack_needed;
  logic        crc_error;
  logic [1:0]  sequence_errors;
  logic        sdf_expected;

  // Frames are taken only while up. A map switch acts before a word of the
  // same cycle, so the word meets no frame in progress.
  always_comb begin
    state_now       = (up && !word_switch) ? frame_state : IDLE;
    next_state      = state_now;
    next_duplicate  = frame_duplicate;
    next_bc         = frame_bc;
    next_channel    = frame_channel;
    bc_capture      = 1'b0;
    next_vc         = frame_vc;
    next_count      = frame_count;
    next_write      = frame_write;
    next_boundary   = frame_boundary;
    next_remaining  = frame_remaining;
    next_crc        = frame_crc;
    store           = 1'b0;
    commit          = 1'b0;
    duplicate_seen  = 1'b0;
    nack_needed     = 1'b0;
    crc_error       = 1'b0;
    sequence_errors = 2'd0;
    sdf_expected    = 1'b0;

    if (up) begin
      // sdf: the frame in progress lost its end
      if (word_sdf || word_bc) begin
        if (state_now == ACCEPT || (state_now == SKIP && frame_duplicate)) begin
          sequence_errors = sequence_errors + 2'd1;
          nack_needed     = 1'b1;
        end
        next_state     = SKIP;
        next_duplicate = 1'b0;
        if (seq_expected && credit_ok) begin
          sdf_expected   = 1'b1;
          next_state     = ACCEPT;
          next_vc        = word_vc;
          next_bc        = word_bc;
          next_channel   = word[15:8];
          next_count     = '0;
          next_crc       = crc16_word(CRC16_INIT, 32'd0) ^ word_crc;
          next_write     = committed_end[word_vc];
          next_boundary  = boundary[word_vc];
          next_remaining = remaining[word_vc];
        end else if (seq_duplicate) begin
          next_duplicate = 1'b1;
          duplicate_seen = 1'b1;
        end else begin
          sequence_errors = sequence_errors + 2'd1;
          nack_needed     = 1'b1;
        end
      end

      // data: stored until the frame would pass 64 words
      if (word_data) begin
        if (state_now == IDLE || (state_now == ACCEPT && frame_count == 7'(FRAME_WORDS)) ||
            (state_now == ACCEPT && frame_bc && frame_count == 7'd2)) begin
          sequence_errors = 2'd1;
          nack_needed     = 1'b1;
          next_state      = SKIP;
          next_duplicate  = 1'b0;
        end else if (state_now == ACCEPT) begin
          store      = !frame_bc;
          bc_capture = frame_bc;
          next_count = frame_count + 7'd1;
          next_crc   = crc16_word(frame_crc, 32'd0) ^ word_crc;
          next_write = frame_write + 11'd1;
          if (frame_remaining == '0) begin
            if (header_bad)
              next_boundary = next_write;
            else
              next_remaining = header_payload;
          end else begin
            next_remaining = frame_remaining - 9'd1;
            if (frame_remaining == 9'd1)
              next_boundary = next_write;
          end
        end
      end

      // edf
      if (word_edf) begin
        next_state = IDLE;
        if (state_now == IDLE || (state_now == ACCEPT && frame_count == '0) ||
            (state_now == ACCEPT && frame_bc && frame_count != 7'd2)) begin
          sequence_errors = 2'd1;
          nack_needed     = 1'b1;
        end else if (state_now == ACCEPT) begin
          if (frame_crc == {word[15:8], word[23:16]})
            commit = 1'b1;
          else begin
            crc_error   = 1'b1;
            nack_needed = 1'b1;
          end
        end
      end

      if (word_abort)
        next_state = IDLE;

      // erroneous word: discard at once and skip to the end
      if (word_error && state_now == ACCEPT) begin
        crc_error      = 1'b1;
        nack_needed    = 1'b1;
        next_state     = SKIP;
        next_duplicate = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_state     <= IDLE;
      frame_duplicate <= 1'b0;
      frame_bc        <= 1'b0;
      frame_channel   <= '0;
      frame_vc        <= '0;
      frame_count     <= '0;
      frame_write     <= '0;
      frame_boundary  <= '0;
      frame_remaining <= '0;
      frame_crc       <= CRC16_INIT;
    end else begin
      frame_state     <= session_clear ? IDLE : next_state;
      frame_duplicate <= next_duplicate;
      frame_bc        <= next_bc;
      frame_channel   <= next_channel;
      frame_vc        <= next_vc;
      frame_count     <= next_count;
      frame_write     <= next_write;
      frame_boundary  <= next_boundary;
      frame_remaining <= next_remaining;
      frame_crc       <= next_crc;
    end

  // sequence, acknowledgement and nack state
  // The NACK at a switch and the one at the partner's first report of the
  // new epoch go out even while one is outstanding, because the partner may
  // have discarded the earlier one while it resynchronised.
  // A NACK is outstanding from when it is sent until an SDF numbered E starts
  // a frame or a frame E is committed, so that a resend of E that goes wrong
  // is answered at once. The marked NACK of the report alone is never
  // outstanding, because the partner may take it as an ACK.
  logic [5:0] nack_hold;
  logic       nack_held;
  logic       nack_again;
  logic       nack_now;
  logic       nack_other;

  // An erroneous word while a NACK is outstanding may have been the SDF of the
  // resend that NACK asked for, so NACK(E) is requested again, unmarked. Words
  // that arrive within one round trip of the last unmarked NACK leaving were
  // sent before the partner took it, and get no repeat. The hold-off counts
  // from the cycle after that NACK is selected, 48 cycles against a shortest
  // round trip of 56.
  localparam int NACK_HOLD = 48;

  assign nack_held  = nack_hold != '0 || nack_sent || (nack_request && !nack_repeat);
  assign nack_again = up && word_error && nack_outstanding && !nack_held;

  assign nack_now = up && (word_switch || word_reported || (nack_needed && !nack_outstanding)) || nack_again;

  // the NACK of the report alone is marked as a repeat
  assign nack_other = word_switch || (nack_needed && !nack_outstanding) || nack_again;

  // hold-off from the last unmarked NACK selected
  always_ff @(posedge clk or posedge rst)
    if (rst)
      nack_hold <= '0;
    else if (session_clear)
      nack_hold <= '0;
    else if (nack_sent)
      nack_hold <= 6'(NACK_HOLD);
    else if (nack_hold != '0)
      nack_hold <= nack_hold - 6'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      expected         <= '0;
      nack_outstanding <= 1'b0;
      ack_due          <= 1'b0;
      nack_request     <= 1'b0;
      nack_repeat      <= 1'b0;
      resend_request   <= 1'b0;
    end else begin
      nack_request   <= nack_now && !session_clear;
      nack_repeat    <= up && word_reported && !nack_other && !session_clear;
      resend_request <= up && word_switch && !session_clear;
      if (session_clear) begin
        expected         <= '0;
        nack_outstanding <= 1'b0;
        ack_due          <= 1'b0;
      end else begin
        if (commit)
          expected <= expected + 8'd1;
        if (commit)
          nack_outstanding <= 1'b0;
        else if (up && nack_other)
          nack_outstanding <= 1'b1;
        else if (sdf_expected)
          nack_outstanding <= 1'b0;
        if (commit || duplicate_seen)
          ack_due <= 1'b1;
        else if (ack_sent)
          ack_due <= 1'b0;
      end
    end

  assign expected_seq = expected;

  // Error counts. An SDF that ends a frame in progress and is itself out of
  // sequence makes two errors in one cycle, so the second waits a cycle.
  logic [2:0] sequence_total;
  logic [1:0] sequence_pending;

  assign sequence_total = 3'(sequence_pending) + 3'(sequence_errors);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_crc_error      <= 1'b0;
      ev_sequence_error <= 1'b0;
      sequence_pending  <= '0;
    end else begin
      ev_crc_error      <= crc_error;
      ev_sequence_error <= sequence_total != '0;
      sequence_pending  <= sequence_total == '0 ? 2'd0 :
                           sequence_total >= 3'd4 ? 2'd3 : 2'(sequence_total - 3'd1);
    end

  // buffer writes
  logic [7:0]  write_vc;
  logic [9:0]  write_address;
  logic [35:0] write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_vc      <= '0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_vc      <= store ? 8'(1) << frame_vc : 8'd0;
      write_address <= frame_write[9:0];
      write_data    <= {word_parity, word};
    end

  // Commit and clear. A clear moves the committed end back to the last
  // complete packet, which drops the incomplete one at the tail.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      for (int v = 0; v < 8; v++) begin
        committed_end[v] <= '0;
        boundary[v]      <= '0;
        remaining[v]     <= '0;
      end
    else
      for (int v = 0; v < 8; v++)
        if (session_clear) begin
          committed_end[v] <= boundary[v];
          remaining[v]     <= '0;
        end else if (commit && !frame_bc && frame_vc == 3'(v)) begin
          committed_end[v] <= frame_write;
          boundary[v]      <= frame_boundary;
          remaining[v]     <= frame_remaining;
        end

  // Credits. A VC is granted another while its words held plus 64 per
  // outstanding credit stay within 960, which in units of 64 words is
  // held[10:6] + outstanding + (held[5:0] != 0) <= 15. The check is
  // registered and a VC is granted at most every other cycle, so each check
  // sees the last grant. Commits and reads only lower the load meanwhile.
  logic [7:0]  room_ok;
  logic [7:0]  granted_last;
  logic [7:0]  grant_now;
  logic [7:0]  commit_vc;
  logic [10:0] held [8];
  logic [5:0]  load [8];

  always_comb
    for (int v = 0; v < 8; v++) begin
      held[v]      = committed_end[v] - read_pointer[v];
      load[v]      = 6'(held[v][10:6]) + 6'(outstanding[v]) + 6'(held[v][5:0] != '0);
      grant_now[v] = room_ok[v] && !granted_last[v] && !session_clear;
      commit_vc[v] = commit && !frame_bc && frame_vc == 3'(v);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room_ok      <= '0;
      granted_last <= '0;
      fct_due      <= '0;
      for (int v = 0; v < 8; v++) begin
        granted_count[v] <= '0;
        outstanding[v]   <= '0;
      end
    end else
      for (int v = 0; v < 8; v++) begin
        room_ok[v]      <= load[v] <= 6'(VC_WORDS / FRAME_WORDS - 1);
        granted_last[v] <= grant_now[v];
        if (session_clear) begin
          granted_count[v] <= '0;
          outstanding[v]   <= '0;
        end else begin
          if (grant_now[v])
            granted_count[v] <= granted_count[v] + 8'd1;
          if (grant_now[v] && !commit_vc[v])
            outstanding[v] <= outstanding[v] + 5'd1;
          else if (!grant_now[v] && commit_vc[v])
            outstanding[v] <= outstanding[v] - 5'd1;
        end
        if (session_clear)
          fct_due[v] <= 1'b0;
        else if (grant_now[v])
          fct_due[v] <= 1'b1;
        else if (fct_sent && fct_sent_vc == 3'(v))
          fct_due[v] <= 1'b0;
      end

  always_comb
    for (int v = 0; v < 8; v++)
      granted[8*v +: 8] = granted_count[v];

  // broadcast words of the frame in progress
  logic [31:0] bc_word [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bc_word[0] <= '0;
      bc_word[1] <= '0;
    end else if (bc_capture)
      bc_word[frame_count[0]] <= word;

  // Receive BC queue in LUT RAM. A disconnection empties it and reports
  // every message held as lost.
  logic [71:0] bc_queue [8];
  logic [3:0]  bc_write_pointer;
  logic [3:0]  bc_read_pointer;
  logic [3:0]  bc_held;
  logic        bc_commit;
  logic [71:0] bc_head;

  assign bc_commit   = commit && frame_bc;
  assign bc_held     = bc_write_pointer - bc_read_pointer;
  assign bc_head     = bc_queue[bc_read_pointer[2:0]];
  assign bc_in_valid = bc_held != '0;
  assign bc_in_channel = bc_head[71:64];
  assign bc_in_data    = bc_head[63:0];

  always_ff @(posedge clk)
    if (bc_commit)
      bc_queue[bc_write_pointer[2:0]] <= {frame_channel, bc_word[1], bc_word[0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bc_write_pointer <= '0;
      bc_read_pointer  <= '0;
      bc_lost          <= '0;
      bc_last_channel  <= '0;
      bc_last_data     <= '0;
      ev_bc_received   <= 1'b0;
    end else begin
      ev_bc_received <= bc_commit;
      if (bc_commit) begin
        bc_last_channel <= frame_channel;
        bc_last_data    <= {bc_word[1], bc_word[0]};
      end
      if (disconnect) begin
        bc_read_pointer <= bc_write_pointer;
        bc_lost         <= bc_held - 4'(bc_in_take && bc_in_valid);
      end else begin
        bc_lost <= '0;
        if (bc_commit)
          bc_write_pointer <= bc_write_pointer + 4'd1;
        if (bc_in_take && bc_in_valid)
          bc_read_pointer <= bc_read_pointer + 4'd1;
      end
    end

  // BC credits, granted as for a VC while the messages held plus the credits
  // outstanding stay below the 8 of the queue
  logic       bc_room_ok;
  logic       bc_granted_last;
  logic       bc_grant_now;
  logic [7:0] bc_granted_count;

  assign bc_grant_now = bc_room_ok && !bc_granted_last && !session_clear;
  assign bc_granted   = bc_granted_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bc_room_ok       <= 1'b0;
      bc_granted_last  <= 1'b0;
      bc_granted_count <= '0;
      bc_outstanding   <= '0;
      bc_fct_due       <= 1'b0;
    end else begin
      bc_room_ok      <= bc_enable && 5'(bc_held) + 5'(bc_outstanding) < 5'd8;
      bc_granted_last <= bc_grant_now;
      if (session_clear) begin
        bc_granted_count <= '0;
        bc_outstanding   <= '0;
      end else begin
        if (bc_grant_now)
          bc_granted_count <= bc_granted_count + 8'd1;
        if (bc_grant_now && !bc_commit)
          bc_outstanding <= bc_outstanding + 4'd1;
        else if (!bc_grant_now && bc_commit)
          bc_outstanding <= bc_outstanding - 4'd1;
      end
      if (session_clear)
        bc_fct_due <= 1'b0;
      else if (bc_grant_now)
        bc_fct_due <= 1'b1;
      else if (bc_fct_sent)
        bc_fct_due <= 1'b0;
    end

  // RX VC buffers
  logic [7:0]  start;
  logic [7:0]  finish;
  logic [7:0]  finish_next;
  logic [35:0] head_word [8];
  logic [35:0] read_data [8];
  logic [7:0]  event_request;
  logic [7:0]  event_parity;
  logic [7:0]  event_grant;

  for (genvar v = 0; v < 8; v++) begin : vc
    link_rx_vc buffer (
      .clk           (clk),
      .rst           (rst),
      .write         (write_vc[v]),
      .write_address (write_address),
      .write_data    (write_data),
      .boundary      (boundary[v]),
      .head_valid    (head_valid[v]),
      .head_word     (head_word[v]),
      .start         (start[v]),
      .finish        (finish[v]),
      .finish_next   (finish_next[v]),
      .read_data     (read_data[v]),
      .read_pointer  (read_pointer[v]),
      .event_request (event_request[v]),
      .event_parity  (event_parity[v]),
      .event_grant   (event_grant[v])
    );

    assign head_header[32*v +: 32] = head_word[v][31:0];
  end

  // stream to the crossbar, counting down the payload bytes of the header's length
  logic        accept;
  logic        stream_idle;
  logic [35:0] header_word;
  logic [7:0]  stream_vc;
  logic [10:0] stream_bytes;
  logic        stream_end;
  logic [3:0]  stream_parity;
  logic        stream_parity_error;
  logic [35:0] stream_word;
  logic        stream_end_next;

  assign accept      = xin_grant && stream_idle && head_valid[xin_grant_vc];
  assign finish      = stream_end ? stream_vc : 8'd0;
  assign finish_next = stream_end_next ? stream_vc : 8'd0;
  assign header_word = head_word[xin_grant_vc];

  // start reaches the RAM addresses, so each VC decodes its own grant
  always_comb
    for (int v = 0; v < 8; v++)
      start[v] = xin_grant && stream_idle && xin_grant_vc == 3'(v) && head_valid[v];

  // The length flags of every head are formed before the grant selects one,
  // to keep the length compare off the path from the grant to the RAM
  // addresses.
  logic [7:0]  head_short;
  logic [7:0]  head_middle;
  logic [10:0] start_bytes;

  always_comb begin
    start_bytes = '0;
    for (int v = 0; v < 8; v++) begin
      head_short[v]  = head_word[v][18:8] != '0 && head_word[v][18:8] <= 11'd4;
      head_middle[v] = head_word[v][18:8] > 11'd4 && head_word[v][18:8] <= 11'd8;
      start_bytes    = start_bytes | ({11{start[v]}} & head_word[v][18:8]);
    end
  end

  // The header leaves from the VC's registered copy and the payload from the
  // registered RAM words, so the grant never steers the wide select.
  always_comb begin
    stream_word = '0;
    for (int v = 0; v < 8; v++)
      stream_word = stream_word | ({36{stream_vc[v]}} & read_data[v]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stream_idle     <= 1'b1;
      stream_bytes    <= '0;
      stream_end      <= 1'b0;
      stream_end_next <= 1'b0;
      stream_vc       <= '0;
      stream_parity   <= '0;
      xin_valid       <= 1'b0;
      xin_data        <= '0;
      xin_last        <= 1'b0;
      ev_packet_in    <= 1'b0;
    end else begin
      ev_packet_in  <= stream_end;
      stream_parity <= stream_idle ? header_word[35:32] : stream_word[35:32];
      xin_data      <= stream_idle ? header_word[31:0] : stream_word[31:0];
      // the last two words of a stream are flagged from the byte count a cycle ahead
      if (accept) begin
        stream_end      <= |(start & head_short);
        stream_end_next <= |(start & head_middle);
      end else begin
        stream_end      <= stream_bytes > 11'd4 && stream_bytes <= 11'd8;
        stream_end_next <= stream_bytes > 11'd8 && stream_bytes <= 11'd12;
      end

      if (accept) begin
        stream_idle  <= 1'b0;
        stream_bytes <= start_bytes;
        stream_vc    <= start;
        xin_valid    <= 1'b1;
        xin_last     <= 1'b0;
      end else if (!stream_idle) begin
        stream_idle  <= stream_end;
        stream_bytes <= stream_end ? 11'd0 : stream_bytes - 11'd4;
        xin_valid    <= 1'b1;
        xin_last     <= stream_end;
      end else begin
        xin_valid    <= 1'b0;
        xin_last     <= 1'b0;
      end
    end

  // the stream's parity is checked a cycle after the word leaves, which keeps
  // the check off the path into the drop arbitration and the RAM addresses
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stream_parity_error <= 1'b0;
    else
      stream_parity_error <= xin_valid &&
                             stream_parity != {^xin_data[31:24], ^xin_data[23:16],
                                               ^xin_data[15:8], ^xin_data[7:0]};

  // Malformed headers are dropped one VC at a time so that no count is lost.
  // A parity error of a dropped header waits while the stream reports one.
  logic [7:0] event_first;

  assign event_first = event_request & (~event_request + 8'd1);
  assign event_grant = stream_parity_error ? event_first & ~event_parity : event_first;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_malformed    <= 1'b0;
      ev_parity_error <= 1'b0;
    end else begin
      ev_malformed    <= |event_grant;
      ev_parity_error <= stream_parity_error || |(event_grant & event_parity);
    end

  // contract checks
`ifndef SYNTHESIS
  always @(posedge clk or posedge rst)
    if (!rst && xin_grant && !accept)
      $error("link_rx: grant of vc %0d refused (stream busy or no head)", xin_grant_vc);
  always @(posedge clk or posedge rst)
    if (!rst && stream_end != (stream_bytes != '0 && stream_bytes <= 11'd4))
      $error("link_rx: stream end flag wrong at %0d bytes", stream_bytes);
  always @(posedge clk or posedge rst)
    if (!rst && bc_in_take && !bc_in_valid)
      $error("link_rx: receive BC queue taken while empty");
  always @(posedge clk or posedge rst)
    if (!rst && bc_commit && bc_held == 4'd8 && !disconnect)
      $error("link_rx: BC frame committed into a full receive BC queue");
`endif

endmodule
