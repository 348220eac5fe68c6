module selftest_port (
  input  logic         clk,
  input  logic         rst,
  // bits 19 and 31:28 of the register are not assigned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  control,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         xin_grant,
  input  logic [2:0]   xin_grant_vc,
  input  logic         xin_valid,
  input  logic [31:0]  xin_data,
  input  logic         xin_last,

  input  logic         room_valid,
  input  logic [2:0]   room_vc,
  input  logic [9:0]   room_count,

  output logic         xbar_room_valid,
  output logic [2:0]   xbar_room_vc,
  output logic [9:0]   xbar_room_count,

  input  logic         xbar_valid,
  input  logic [2:0]   xbar_vc,
  input  logic [31:0]  xbar_data,
  input  logic         xbar_last,

  output logic         xout_valid,
  output logic [2:0]   xout_vc,
  output logic [31:0]  xout_data,
  output logic         xout_last,

  output logic         generator_busy,
  output logic         ev_selftest_packet,
  output logic         ev_selftest_error
);

  localparam logic [10:0] DEFAULT_LENGTH = 11'd64;
  localparam logic [10:0] MAX_LENGTH     = 11'd2044;
  localparam logic [9:0]  ROOM_EMPTY     = 10'd512;

  // PRBS-31, x^31 + x^28 + 1, 32 bits per word. state[0] holds the newest
  // bit, and the first bit generated goes to bit 31.
  function automatic logic [31:0] prbs_next(input logic [30:0] state);
    logic [30:0] shift;
    logic [31:0] word;
    logic        bit_new;
    shift = state;
    for (int j = 0; j < 32; j++) begin
      bit_new       = shift[30] ^ shift[27];
      word[31 - j]  = bit_new;
      shift         = {shift[29:0], bit_new};
    end
    return word;
  endfunction

  localparam logic [31:0] PRBS_FIRST = prbs_next(31'h7FFF_FFFF);

  // bytes within the length, from the payload bytes still to come
  function automatic logic [31:0] byte_mask(input logic [10:0] bytes);
    case (bytes)
      11'd0:   return 32'h0000_0000;
      11'd1:   return 32'h0000_00FF;
      11'd2:   return 32'h0000_FFFF;
      11'd3:   return 32'h00FF_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // settings
  logic        generator_on;
  logic [2:0]  generator_vc;
  logic        checker_on;
  logic [2:0]  checker_vc;
  logic [10:0] packet_length;
  logic [9:0]  packet_words;
  logic [7:0]  destination;
  logic [10:0] length_field;
  logic [10:0] length_mapped;

  assign length_field  = control[18:8];
  assign length_mapped = length_field == '0       ? DEFAULT_LENGTH :
                         length_field > MAX_LENGTH ? MAX_LENGTH : length_field;

  // The settings have no reset and follow the register through a port
  // reset, so a grant in the first cycle after the reset is already checked.
  always_ff @(posedge clk) begin
    generator_on  <= control[0];
    generator_vc  <= control[3:1];
    checker_on    <= control[4];
    checker_vc    <= control[7:5];
    packet_length <= length_mapped;
    packet_words  <= 10'((12'(length_mapped) + 12'd7) >> 2);
    destination   <= control[27:20];
  end

  // generator
  logic        generator_was_on;
  logic        restart;
  logic        sending;
  logic        send_header;
  logic [31:0] send_word;
  logic        send_last;
  logic [2:0]  send_vc;
  logic [10:0] send_bytes;
  logic [7:0]  send_tag;
  logic [31:0] send_prbs;
  logic [9:0]  room [8];
  logic        start;
  logic        take;
  logic        cancel;

  // A packet is in progress once its header has gone out. A turn-off before
  // that drops the packet, so nothing is sent after the turn-off.
  assign start  = !sending && !restart && generator_on && generator_was_on &&
                  room[generator_vc] >= packet_words;
  assign take   = sending && !xbar_valid && (generator_on || !send_header);
  assign cancel = send_header && !generator_on;

  // A turn-on while a packet is still going out is held until that packet
  // ends, so the restart never cuts into it.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      generator_was_on <= 1'b0;
      restart          <= 1'b0;
    end else begin
      generator_was_on <= generator_on;
      if (generator_on && !generator_was_on)
        restart <= 1'b1;
      else if (!sending)
        restart <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sending     <= 1'b0;
      send_header <= 1'b0;
      send_word   <= '0;
      send_last   <= 1'b0;
      send_vc     <= '0;
      send_bytes  <= '0;
      send_tag    <= '0;
      send_prbs   <= PRBS_FIRST;
    end else if (restart && !sending) begin
      send_tag  <= '0;
      send_prbs <= PRBS_FIRST;
    end else if (start) begin
      sending     <= 1'b1;
      send_header <= 1'b1;
      send_word   <= {send_tag, 5'd0, packet_length, destination};
      send_last   <= 1'b0;
      send_vc     <= generator_vc;
      send_bytes  <= packet_length;
    end else if (cancel) begin
      sending     <= 1'b0;
      send_header <= 1'b0;
    end else if (take && send_last) begin
      sending <= 1'b0;
    end else if (take) begin
      if (send_header)
        send_tag <= send_tag + 8'd1;
      send_header <= 1'b0;
      send_word   <= send_prbs & byte_mask(send_bytes);
      send_last   <= send_bytes <= 11'd4;
      send_bytes  <= send_bytes <= 11'd4 ? 11'd0 : send_bytes - 11'd4;
      send_prbs   <= prbs_next(send_prbs[30:0]);
    end

  // words into the link layer
  logic       write_valid;
  logic [2:0] write_vc;
  logic       xout_generated;

  assign write_valid = xbar_valid || take;
  assign write_vc    = xbar_valid ? xbar_vc : send_vc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      xout_valid     <= 1'b0;
      xout_vc        <= '0;
      xout_data      <= '0;
      xout_last      <= 1'b0;
      xout_generated <= 1'b0;
    end else begin
      xout_valid     <= write_valid;
      xout_vc        <= write_vc;
      xout_data      <= xbar_valid ? xbar_data : send_word;
      xout_last      <= xbar_valid ? xbar_last : take && send_last;
      xout_generated <= take;
    end

  // busy from the header's write to the last word's, and while any generator
  // word still holds room in a TX VC buffer
  logic packet_open;
  logic owing;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      packet_open <= 1'b0;
    else if (xout_generated)
      packet_open <= !xout_last;

  assign generator_busy = packet_open || owing;

  // room of every TX VC buffer
  // A word is taken off as it enters the output register, a cycle before the
  // link layer writes it, so the next start already sees it.
  logic       returned_valid;
  logic [2:0] returned_vc;
  logic [9:0] returned_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      returned_valid <= 1'b0;
      returned_vc    <= '0;
      returned_count <= '0;
    end else begin
      returned_valid <= room_valid;
      returned_vc    <= room_vc;
      returned_count <= room_count;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int v = 0; v < 8; v++)
        room[v] <= ROOM_EMPTY;
    end else begin
      for (int v = 0; v < 8; v++)
        room[v] <= room[v] + (returned_valid && returned_vc == 3'(v) ? returned_count : 10'd0)
                           - 10'(write_valid && write_vc == 3'(v));
    end

  // room passed on to the crossbar
  // Generator words are counted as they enter the output register, so their
  // room can never come back before they are counted. A word counted in the
  // cycle of a return for its VC is taken off the return instead, to keep a
  // second carry chain out of the counter loop.
  logic [9:0] owed [8];
  logic [9:0] owed_selected;
  logic       absorbed;
  logic       counted_selected;
  logic [9:0] owed_left;
  logic [9:0] passed_count;

  assign owed_selected    = owed[room_vc];
  assign absorbed         = room_count <= owed_selected;
  assign counted_selected = take && send_vc == room_vc;
  assign owed_left        = owed_selected - (room_count - 10'(counted_selected));
  assign passed_count     = room_count - owed_selected;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int v = 0; v < 8; v++)
        owed[v] <= '0;
    end else begin
      for (int v = 0; v < 8; v++)
        if (room_valid && room_vc == 3'(v))
          owed[v] <= absorbed ? owed_left : 10'(counted_selected);
        else
          owed[v] <= owed[v] + 10'(take && send_vc == 3'(v));
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      owing <= 1'b0;
    else begin
      owing <= 1'b0;
      for (int v = 0; v < 8; v++)
        if (owed[v] != '0)
          owing <= 1'b1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      xbar_room_valid <= 1'b0;
      xbar_room_vc    <= '0;
      xbar_room_count <= '0;
    end else begin
      xbar_room_valid <= room_valid && !absorbed;
      xbar_room_vc    <= room_vc;
      xbar_room_count <= room_valid && !absorbed ? passed_count : 10'd0;
    end

  // checker: watched stream
  logic        grant_seen;
  logic [2:0]  grant_seen_vc;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant_seen    <= 1'b0;
      grant_seen_vc <= '0;
      word_valid    <= 1'b0;
      word_data     <= '0;
      word_last     <= 1'b0;
    end else begin
      grant_seen    <= xin_grant;
      grant_seen_vc <= xin_grant_vc;
      word_valid    <= xin_valid;
      word_data     <= xin_data;
      word_last     <= xin_last;
    end

  // checker
  // A change of the checked VC restarts the checker like a turn-on, because
  // the new VC carries another sequence. The grant decides whether a packet
  // is checked, so a packet already streaming is checked to its end and the
  // restart takes effect at the next header.
  logic        checker_restart;
  logic [2:0]  checker_vc_before;
  logic        header_due;
  logic        header;
  logic        tracking;
  logic        payload;
  logic        tag_known;
  logic [7:0]  expected_tag;
  logic        tag_error;
  logic        prbs_known;
  logic        load;
  logic [31:0] expected_word;
  logic [10:0] check_bytes;
  logic        whole;
  logic        word_error;

  assign checker_restart = !checker_on || checker_vc != checker_vc_before;
  assign header          = header_due && word_valid;
  assign payload         = tracking && word_valid;
  assign tag_error       = tag_known && word_data[31:24] != expected_tag;
  assign whole           = check_bytes >= 11'd4;
  assign word_error      = |((word_data ^ expected_word) & byte_mask(check_bytes));

  always_ff @(posedge clk)
    checker_vc_before <= checker_vc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_due        <= 1'b0;
      tracking          <= 1'b0;
      tag_known         <= 1'b0;
      expected_tag      <= '0;
      prbs_known        <= 1'b0;
      load              <= 1'b0;
      expected_word     <= '0;
      check_bytes       <= '0;
    end else begin
      header_due        <= grant_seen && grant_seen_vc == checker_vc && checker_on;
      if (header) begin
        tracking     <= 1'b1;
        tag_known    <= !checker_restart;
        expected_tag <= word_data[31:24] + 8'd1;
        load         <= !tag_known || tag_error || !prbs_known;
        check_bytes  <= word_data[18:8];
      end else begin
        if (checker_restart)
          tag_known <= 1'b0;
        if (payload) begin
          if (word_last)
            tracking <= 1'b0;
          check_bytes <= whole ? check_bytes - 11'd4 : 11'd0;
          load        <= 1'b0;
          if (load) begin
            prbs_known    <= whole;
            expected_word <= prbs_next(word_data[30:0]);
          end else
            expected_word <= prbs_next(expected_word[30:0]);
        end
      end
    end

  // events
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_selftest_packet <= 1'b0;
      ev_selftest_error  <= 1'b0;
    end else begin
      ev_selftest_packet <= payload && word_last;
      ev_selftest_error  <= (header && tag_error) || (payload && !load && prbs_known && word_error);
    end

endmodule
