module lane_rx_fabric
  import router_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  q,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,

  input  logic        active,
  input  logic        command_valid,
  input  logic [1:0]  command_op,
  input  logic        command_tag,
  input  logic [6:0]  command_tap,
  input  logic        command_polarity,

  output logic        result_valid,
  output logic        result_ok,
  output logic        result_tag,
  output logic [6:0]  result_tap,
  output logic        result_polarity,

  output logic        in_sync,
  output logic [1:0]  init_type,
  output logic        data_seen,
  output logic        los_event,
  output logic        burst_event,
  output logic        symbol_error,
  input  logic        fifo_overflow,

  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic [3:0]  rx_k
);

  localparam logic [1:0] OP_LOAD  = 2'd1;
  localparam logic [1:0] OP_TRAIN = 2'd2;
  localparam logic [1:0] OP_ABORT = 2'd3;

  // reset leaves
  logic rst_front;
  logic rst_align;
  logic rst_train;

  reset_leaf front_reset (.clk(clk), .rst_in(rst), .rst_out(rst_front));
  reset_leaf align_reset (.clk(clk), .rst_in(rst), .rst_out(rst_align));
  reset_leaf train_reset (.clk(clk), .rst_in(rst), .rst_out(rst_train));

  logic       polarity;
  logic       los;
  logic       force_hunt;
  logic       training;

  // input and loss of signal
  logic [3:0] group;
  logic       last_bit;
  logic [4:0] quiet;

  always_ff @(posedge clk or posedge rst_front) begin
    if (rst_front) begin
      group     <= '0;
      last_bit  <= 1'b0;
      quiet     <= '0;
      los       <= 1'b0;
      los_event <= 1'b0;
    end else begin
      group    <= q ^ {4{polarity}};
      last_bit <= group[3];

      if (|(group ^ {group[2:0], last_bit}))
        quiet <= '0;
      else if (!quiet[4])
        quiet <= quiet + 1'b1;

      los       <= quiet[4];
      los_event <= quiet[4] && !los;
    end
  end

  // 4 to 10 gearbox; a slip takes 9 bits once, moving the boundary one bit earlier
  logic [8:0]  window;
  logic [12:0] window_next;
  logic [3:0]  avail;
  logic [3:0]  avail_next;
  logic        slip_request;
  logic        slip_pending;
  logic [9:0]  symbol;
  logic        symbol_valid;

  assign window_next = {group, window};
  assign avail_next  = avail + 4'd4;

  always_ff @(posedge clk or posedge rst_front) begin
    if (rst_front) begin
      window       <= '0;
      avail        <= '0;
      slip_pending <= 1'b0;
      symbol       <= '0;
      symbol_valid <= 1'b0;
    end else begin
      window       <= window_next[12:4];
      symbol_valid <= avail_next >= 4'd10;
      slip_pending <= slip_pending || slip_request;

      if (avail_next >= 4'd10) begin
        case (avail_next)
          4'd10:   symbol <= window_next[3 +: 10];
          4'd11:   symbol <= window_next[2 +: 10];
          4'd12:   symbol <= window_next[1 +: 10];
          default: symbol <= window_next[0 +: 10];
        endcase
        avail        <= avail_next - (slip_pending ? 4'd9 : 4'd10);
        slip_pending <= slip_request;
      end else
        avail <= avail_next;
    end
  end

  // decode, three cycles from symbol to result, with the comma flag delayed
  // to match
  localparam int DECODE_PIPELINE = 2;

  logic [7:0] decoded;
  logic       decoded_k;
  logic       code_err;
  logic       disp_err;
  logic [DECODE_PIPELINE:0] decode_valid;
  logic [DECODE_PIPELINE:0] decode_comma;

  /* verilator lint_off PINCONNECTEMPTY */
  dec8b10b_reg #(
    .PIPELINE (DECODE_PIPELINE)
  ) decoder (
    .clk      (clk),
    .rst      (rst_front),
    .enable   (symbol_valid),
    .symbol   (symbol),
    .data     (decoded),
    .k        (decoded_k),
    .code_err (code_err),
    .disp_err (disp_err),
    .rd       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst_front) begin
    if (rst_front) begin
      decode_valid <= '0;
      decode_comma <= '0;
    end else begin
      decode_valid <= {decode_valid[DECODE_PIPELINE-1:0], symbol_valid};
      decode_comma <= {decode_comma[DECODE_PIPELINE-1:0],
                       symbol[6:0] == 7'b1111100 || symbol[6:0] == 7'b0000011};
    end
  end

  logic       sym_valid;
  logic [7:0] sym_data;
  logic       sym_k;
  logic       sym_code_err;
  logic       sym_comma;
  logic       bad_symbol;
  logic [1:0] position;

  always_ff @(posedge clk or posedge rst_front) begin
    if (rst_front) begin
      sym_valid     <= 1'b0;
      sym_data      <= '0;
      sym_k         <= 1'b0;
      sym_code_err  <= 1'b0;
      sym_comma     <= 1'b0;
      bad_symbol    <= 1'b0;
    end else begin
      sym_valid <= decode_valid[DECODE_PIPELINE];
      if (decode_valid[DECODE_PIPELINE]) begin
        sym_data      <= decoded;
        sym_k         <= decoded_k;
        sym_code_err  <= code_err;
        sym_comma     <= decode_comma[DECODE_PIPELINE];
        // a comma outside byte 0 can only come from a bit error, so it counts
        // as one. position already holds this symbol's byte number, because
        // the last symbol is at least two cycles old.
        bad_symbol    <= code_err || disp_err ||
                         (decode_comma[DECODE_PIPELINE] && position != 2'd0);
      end
    end
  end

  // comma alignment and sync
  localparam logic [1:0] HUNT  = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] SYNC  = 2'd2;

  logic [1:0]  sync_state;
  logic [1:0]  commas;
  logic [2:0]  hunt_count;
  logic [63:0] error_history;
  logic [6:0]  window_errors;
  logic        loss_armed;
  logic        sync_lost;

  assign sync_lost = loss_armed && bad_symbol;

  always_ff @(posedge clk or posedge rst_align) begin
    if (rst_align) begin
      sync_state    <= HUNT;
      position      <= '0;
      commas        <= '0;
      hunt_count    <= '0;
      slip_request  <= 1'b0;
      loss_armed    <= 1'b0;
    end else begin
      slip_request <= 1'b0;

      // symbols are at least two cycles apart, so the compare may lag one cycle
      loss_armed <= sync_state == SYNC && !active && window_errors >= 7'd15;

      if (force_hunt || los) begin
        sync_state <= HUNT;
        hunt_count <= '0;
      end else if (sym_valid) begin
        position <= position + 1'b1;

        case (sync_state)
          HUNT:
            if (sym_comma && !sym_code_err) begin
              sync_state <= CHECK;
              position   <= 2'd1;
              commas     <= 2'd1;
            end else begin
              hunt_count <= hunt_count + 1'b1;
              if (&hunt_count)
                slip_request <= 1'b1;
            end

          CHECK:
            if (bad_symbol) begin
              sync_state <= HUNT;
              hunt_count <= '0;
            end else if (sym_comma) begin
              commas <= commas + 1'b1;
              if (&commas)
                sync_state <= SYNC;
            end

          default: begin
            if (sync_lost) begin
              sync_state <= HUNT;
              hunt_count <= '0;
            end
          end
        endcase
      end
    end
  end

  // The error window counts only in SYNC and is cleared in every other
  // state, so it needs neither the hunt request nor the loss of signal. A
  // count made in the cycle that leaves SYNC is cleared before it is read.
  always_ff @(posedge clk or posedge rst_align) begin
    if (rst_align) begin
      error_history <= '0;
      window_errors <= '0;
    end else if (sync_state != SYNC) begin
      error_history <= '0;
      window_errors <= '0;
    end else if (sym_valid) begin
      error_history <= {error_history[62:0], bad_symbol};
      if (bad_symbol && !error_history[63])
        window_errors <= window_errors + 7'd1;
      else if (!bad_symbol && error_history[63])
        window_errors <= window_errors - 7'd1;
    end
  end

  // word assembly with erroneous symbols replaced by ERR
  localparam logic [7:0] INIT_MARK          = 8'hB5;  // D21.5
  localparam logic [7:0] INIT_MARK_INVERTED = 8'h4A;  // D21.5 on an inverted lane reads D10.2

  logic [31:0] word_data;
  logic [3:0]  word_k;
  logic        word_bad;
  logic [7:0]  crc;
  logic        word_valid;
  logic        word_crc_ok;
  logic        word_sync;
  logic        word_init_code;
  logic        word_mark;
  logic        word_mark_inverted;

  always_ff @(posedge clk or posedge rst_align) begin
    if (rst_align) begin
      word_data          <= '0;
      word_k             <= '0;
      word_bad           <= 1'b0;
      crc                <= CRC8_INIT;
      word_valid         <= 1'b0;
      word_crc_ok        <= 1'b0;
      word_sync          <= 1'b0;
      word_init_code     <= 1'b0;
      word_mark          <= 1'b0;
      word_mark_inverted <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (sym_valid && sync_state != HUNT) begin
        // byte lanes by constant index, which keeps an adder off the select
        for (int n = 0; n < 4; n++)
          if (position == 2'(n)) begin
            word_data[8*n +: 8] <= bad_symbol ? K_ERR : sym_data;
            word_k[n]           <= bad_symbol || sym_k;
          end
        word_bad <= (position != 2'd0 && word_bad) || bad_symbol;
        crc      <= crc8_byte(position == 2'd0 ? CRC8_INIT : crc, sym_data);
        if (position == 2'd0)
          word_init_code <= sym_data == K_INIT;
        if (position == 2'd2) begin
          word_mark          <= sym_data == INIT_MARK;
          word_mark_inverted <= sym_data == INIT_MARK_INVERTED;
        end
        if (position == 2'd3) begin
          word_valid  <= 1'b1;
          word_crc_ok <= crc == sym_data;
          word_sync   <= sync_state == SYNC && !sync_lost;
        end
      end
    end
  end

  // INIT words stay in the PHY, every other word goes to the deskew FIFO
  logic       word_control;
  logic       word_init;
  logic       word_good;
  logic       malformed;
  logic       init_inverted;
  logic [5:0] init_age;

  assign word_control  = word_k == K_FLAGS_CONTROL;
  assign word_init     = word_control && !word_bad && word_crc_ok && word_init_code && word_mark;
  assign word_good     = !word_bad && (word_k == 4'b0000 || word_control && word_crc_ok);
  assign malformed     = word_control && !word_bad && !word_crc_ok && word_init_code;
  assign init_inverted = malformed && word_mark_inverted;

  always_ff @(posedge clk or posedge rst_align) begin
    if (rst_align) begin
      rx_valid  <= 1'b0;
      rx_data   <= '0;
      rx_k      <= '0;
      init_type <= '0;
      init_age  <= '0;
      data_seen <= 1'b0;
      in_sync   <= 1'b0;
    end else begin
      rx_valid <= word_valid && word_sync && !word_init && !training;
      if (word_valid) begin
        rx_data <= word_data;
        rx_k    <= word_k;
      end

      if (sync_state != SYNC) begin
        init_type <= '0;
        init_age  <= '0;
      end else if (word_valid && word_sync && word_init && word_data[9:8] != 2'd0) begin
        init_type <= word_data[9:8];
        init_age  <= '0;
      end else if (sym_valid) begin
        if (&init_age)
          init_type <= '0;
        else
          init_age <= init_age + 1'b1;
      end

      // cleared by every INIT word so that words from before the partner restarted do not count
      if (active || sync_state != SYNC || word_valid && word_init)
        data_seen <= 1'b0;
      else if (word_valid && word_sync && word_good)
        data_seen <= 1'b1;

      in_sync <= sync_state == SYNC && !training;
    end
  end

  // error counter, bursts and reported symbol errors
  logic [7:0] burst_errors;
  logic [9:0] good_run;
  logic       overflow_last;
  logic       counting;

  assign counting = sym_valid && sync_state == SYNC && !training;

  always_ff @(posedge clk or posedge rst_align) begin
    if (rst_align) begin
      burst_errors  <= '0;
      good_run      <= '0;
      overflow_last <= 1'b0;
      burst_event   <= 1'b0;
      symbol_error  <= 1'b0;
    end else begin
      overflow_last <= fifo_overflow;
      burst_event   <= fifo_overflow && !overflow_last;
      symbol_error  <= counting && bad_symbol;

      if (sync_state != SYNC || training) begin
        burst_errors <= '0;
        good_run     <= '0;
      end else if (counting) begin
        if (bad_symbol) begin
          good_run     <= '0;
          burst_errors <= burst_errors + 1'b1;
          if (&burst_errors)
            burst_event <= 1'b1;
        end else begin
          good_run <= good_run + 1'b1;
          if (&good_run)
            burst_errors <= '0;
        end
      end
    end
  end

  // DELAYF stepping: direction is set a cycle ahead of the MOVE pulse
  logic [6:0] tap;
  logic [6:0] tap_target;
  logic       tap_reload;
  logic [1:0] step_phase;
  logic       stepping;
  logic       tap_differs;
  logic       tap_above;
  logic       tap_busy;

  // The compares lag one cycle and tap_busy one more, which the step phases
  // and the settle time of at least 16 cycles cover.
  always_ff @(posedge clk or posedge rst_train) begin
    if (rst_train) begin
      tap_differs <= 1'b0;
      tap_above   <= 1'b0;
      tap_busy    <= 1'b1;
    end else begin
      tap_differs <= tap != tap_target;
      tap_above   <= tap > tap_target;
      tap_busy    <= tap_reload || tap_differs || step_phase != 2'd0;
    end
  end

  always_ff @(posedge clk or posedge rst_train) begin
    if (rst_train) begin
      tap             <= '0;
      step_phase      <= '0;
      stepping        <= 1'b0;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;

      case (step_phase)
        2'd0:
          if (tap_reload) begin
            delay_loadn <= 1'b0;
            tap         <= '0;
            stepping    <= 1'b0;
            step_phase  <= 2'd1;
          end else if (tap_differs) begin
            delay_direction <= tap_above;
            stepping        <= 1'b1;
            step_phase      <= 2'd1;
          end
        2'd1: begin
          delay_loadn <= stepping;
          delay_move  <= stepping;
          step_phase  <= 2'd2;
        end
        2'd2: begin
          if (stepping)
            tap <= tap + (delay_direction ? 7'h7F : 7'h01);
          step_phase <= 2'd3;
        end
        default:
          step_phase <= 2'd0;
      endcase
    end
  end

  // capture training
  localparam logic [2:0] T_IDLE    = 3'd0;
  localparam logic [2:0] T_SETTLE  = 3'd1;
  localparam logic [2:0] T_ALIGN   = 3'd2;
  localparam logic [2:0] T_MEASURE = 3'd3;
  localparam logic [2:0] T_FINISH  = 3'd4;
  localparam logic [2:0] T_LOAD    = 3'd5;
  localparam logic [2:0] T_JUDGE   = 3'd6;
  localparam logic [2:0] T_TALLY   = 3'd7;

  logic [2:0] train_state;
  logic [9:0] train_timer;
  logic [7:0] measured;
  logic       tap_errors;
  logic       tap_symbol_errors;
  logic [4:0] inverted_count;
  logic       flipped;
  logic       tap_good;
  logic       inverted;
  logic       run_empty;
  logic       run_from_zero;
  logic       last_tap;
  logic [6:0] tap_next;

  // error-free runs of taps: the current one, the longest with a failing
  // tap on both sides, and the longest touching tap 0 or tap 127
  logic [6:0] run_start;
  logic [7:0] run_length;
  logic [6:0] bounded_start;
  logic [7:0] bounded_length;
  logic [6:0] edge_start;
  logic [7:0] edge_length;
  logic       bounded_longer;
  logic       edge_longer;
  logic       edge_longer_with_tap;
  logic       use_bounded;
  logic       chosen_ok;
  logic [6:0] bounded_centre;
  logic [6:0] edge_centre;

  assign training = train_state != T_IDLE && train_state != T_LOAD;

  // these only change at the end of a tap, so they are taken from registers.
  // T_TALLY gives the last symbol of a tap a cycle to reach them.
  always_ff @(posedge clk or posedge rst_train) begin
    if (rst_train) begin
      tap_good             <= 1'b0;
      inverted             <= 1'b0;
      run_empty            <= 1'b1;
      run_from_zero        <= 1'b1;
      last_tap             <= 1'b0;
      bounded_longer       <= 1'b0;
      edge_longer          <= 1'b0;
      edge_longer_with_tap <= 1'b0;
      use_bounded          <= 1'b0;
      chosen_ok            <= 1'b0;
      bounded_centre       <= '0;
      edge_centre          <= '0;
      tap_next             <= '0;
    end else begin
      tap_good             <= !tap_errors && sync_state == SYNC;
      // a clean stream whose INIT words read D10.2 in byte 2 is inverted
      inverted             <= !tap_symbol_errors && inverted_count[4] && !flipped &&
                              sync_state == SYNC;
      run_empty            <= run_length == 8'd0;
      run_from_zero        <= run_start == 7'd0;
      last_tap             <= &tap;
      bounded_longer       <= run_length > bounded_length;
      edge_longer          <= run_length > edge_length;
      edge_longer_with_tap <= run_length >= edge_length;
      use_bounded          <= bounded_length >= 8'd10;
      chosen_ok            <= bounded_length >= 8'd10 || edge_length >= 8'd10;
      bounded_centre       <= bounded_start + 7'((bounded_length - 8'd1) >> 1);
      edge_centre          <= edge_start + 7'((edge_length - 8'd1) >> 1);
      tap_next             <= tap + 1'b1;
    end
  end

  // The training takes the sync state a cycle late, because symbols come at
  // least two cycles apart. A forced hunt is remembered for that cycle, so
  // that the sync from before the hunt is never taken for a new one.
  logic synced;
  logic hunt_forced;

  always_ff @(posedge clk or posedge rst_train) begin
    if (rst_train) begin
      synced      <= 1'b0;
      hunt_forced <= 1'b0;
    end else begin
      synced      <= sync_state == SYNC;
      hunt_forced <= force_hunt;
    end
  end

  always_ff @(posedge clk or posedge rst_train) begin
    if (rst_train) begin
      train_state       <= T_IDLE;
      train_timer       <= '0;
      measured          <= '0;
      tap_errors        <= 1'b0;
      tap_symbol_errors <= 1'b0;
      inverted_count    <= '0;
      flipped           <= 1'b0;
      run_start         <= '0;
      run_length        <= '0;
      bounded_start     <= '0;
      bounded_length    <= '0;
      edge_start        <= '0;
      edge_length       <= '0;
      polarity          <= 1'b0;
      tap_target        <= '0;
      tap_reload        <= 1'b1;
      force_hunt        <= 1'b0;
      result_valid      <= 1'b0;
      result_ok         <= 1'b0;
      result_tag        <= 1'b0;
      result_tap        <= '0;
      result_polarity   <= 1'b0;
    end else begin
      tap_reload   <= 1'b0;
      force_hunt   <= 1'b0;
      result_valid <= 1'b0;
      train_timer  <= train_timer + 1'b1;

      case (train_state)
        T_SETTLE:
          if (!tap_busy && train_timer[4]) begin
            force_hunt  <= 1'b1;
            train_timer <= '0;
            train_state <= T_ALIGN;
          end

        T_ALIGN:
          if (synced && !force_hunt && !hunt_forced) begin
            measured          <= '0;
            tap_errors        <= 1'b0;
            tap_symbol_errors <= 1'b0;
            inverted_count    <= '0;
            train_state       <= T_MEASURE;
          end else if (&train_timer) begin
            tap_errors  <= 1'b1;
            measured    <= '1;
            train_state <= T_MEASURE;
          end

        T_MEASURE: begin
          if (sym_valid) begin
            measured <= measured + 1'b1;
            if (bad_symbol || !synced)
              tap_errors <= 1'b1;
            if (bad_symbol)
              tap_symbol_errors <= 1'b1;
            if (&measured)
              train_state <= T_TALLY;
          end
          if (word_valid && malformed)
            tap_errors <= 1'b1;
          if (word_valid && init_inverted && !inverted_count[4])
            inverted_count <= inverted_count + 1'b1;
        end

        T_TALLY:
          train_state <= T_JUDGE;

        T_JUDGE:
          if (inverted) begin
            polarity    <= !polarity;
            flipped     <= 1'b1;
            force_hunt  <= 1'b1;
            train_timer <= '0;
            train_state <= T_ALIGN;
          end else begin
            if (tap_good) begin
              run_length <= run_length + 1'b1;
              if (run_empty)
                run_start <= tap;
              if (last_tap && edge_longer_with_tap) begin
                edge_length <= run_length + 8'd1;
                edge_start  <= run_empty ? tap : run_start;
              end
            end else begin
              run_length <= '0;
              if (!run_empty && run_from_zero && edge_longer) begin
                edge_length <= run_length;
                edge_start  <= run_start;
              end
              if (!run_empty && !run_from_zero && bounded_longer) begin
                bounded_length <= run_length;
                bounded_start  <= run_start;
              end
            end

            flipped     <= 1'b0;
            train_timer <= '0;
            if (last_tap)
              train_state <= T_FINISH;
            else begin
              tap_target  <= tap_next;
              train_state <= T_SETTLE;
            end
          end

        default: ;
      endcase

      // a run touching tap 0 or 127 may be cut short by the end of the delay
      // line, so its centre is used only when no bounded run is long enough
      if (train_state == T_FINISH && train_timer == 10'd1)
        tap_target <= !chosen_ok ? tap : use_bounded ? bounded_centre : edge_centre;
      if (train_state == T_FINISH && train_timer[4] && !tap_busy) begin
        force_hunt      <= 1'b1;
        result_valid    <= 1'b1;
        result_ok       <= chosen_ok;
        result_tap      <= tap;
        result_polarity <= polarity;
        train_state     <= T_IDLE;
      end

      if (train_state == T_LOAD && train_timer[4] && !tap_busy) begin
        force_hunt  <= 1'b1;
        train_state <= T_IDLE;
      end

      // commands replace whatever runs
      if (command_valid)
        case (command_op)
          OP_LOAD: begin
            polarity    <= command_polarity;
            tap_target  <= command_tap;
            tap_reload  <= 1'b1;
            train_timer <= '0;
            train_state <= T_LOAD;
          end
          OP_TRAIN: begin
            polarity       <= 1'b0;
            tap_target     <= '0;
            tap_reload     <= 1'b1;
            train_timer    <= '0;
            result_tag     <= command_tag;
            run_length     <= '0;
            bounded_length <= '0;
            bounded_start  <= '0;
            edge_length    <= '0;
            edge_start     <= '0;
            flipped        <= 1'b0;
            train_state    <= T_SETTLE;
          end
          OP_ABORT:
            if (training)
              train_state <= T_IDLE;
          default: ;
        endcase
    end
  end

endmodule
