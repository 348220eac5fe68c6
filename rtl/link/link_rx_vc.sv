module link_rx_vc (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [35:0] write_data,
  input  logic [10:0] boundary,

  output logic        head_valid,
  output logic [35:0] head_word,
  input  logic        start,
  input  logic        finish,
  input  logic        finish_next,
  output logic [35:0] read_data,
  output logic [10:0] read_pointer,

  output logic        event_request,
  output logic        event_parity,
  input  logic        event_grant
);

  localparam logic [6:0] EMPTY  = 7'b0000001;
  localparam logic [6:0] FETCH  = 7'b0000010;
  localparam logic [6:0] CHECK  = 7'b0000100;
  localparam logic [6:0] DROP   = 7'b0001000;
  localparam logic [6:0] READY  = 7'b0010000;
  localparam logic [6:0] STREAM = 7'b0100000;
  localparam logic [6:0] AHEAD  = 7'b1000000;

  logic [6:0]  state;
  logic [10:0] pointer_next;
  logic [10:0] pointer_after;
  logic [9:0]  read_address;
  logic [35:0] ram_data;
  logic [10:0] boundary_seen;
  logic        advance;

  // Two 1,024 x 18 blocks. Split by address into two 512 x 36 halves, the
  // pair would have identical nets and the static placer could not pull
  // them apart.
  ram_sdp #(.WIDTH(36), .DEPTH(1024)) buffer (
    .wclk  (clk),
    .wen   (write),
    .waddr (write_address),
    .wdata (write_data),
    .rclk  (clk),
    .ren   (1'b1),
    .raddr (read_address),
    .rdata (ram_data)
  );

  // The RAM is read a cycle early and its word registered beside the block,
  // so read_data carries the same word in the same cycle as an unregistered
  // read would, without the block's clock to output. The boundary is seen a
  // cycle late, which keeps every read of a complete packet at least one
  // edge after its last write, as before.
  always_ff @(posedge clk)
    read_data <= ram_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      boundary_seen <= '0;
    else
      boundary_seen <= boundary;

  assign event_request = state == DROP;

  // The header after the offered one is read ahead, in a cycle in which the
  // RAM has no stream word to read: once before the first offer (AHEAD), and
  // later in the cycle of each stream's last read. At the next grant it
  // becomes the head and is offered while the granted packet still streams,
  // after head_valid has been low for the cycle after the grant.
  logic [10:0] head_pointer;
  logic [10:0] ahead_pointer;
  logic        ahead_read;
  logic        ahead_here;
  logic [35:0] ahead_word;
  logic        ahead_valid;
  logic        loaded;
  logic        offer;
  logic        tail_ahead;

  // Header checks. The length check and the position of the header after
  // the head are registered as the head word loads, for CHECK and the first
  // STREAM cycle, which are the only states that use them.
  logic [15:0] length;
  logic [10:0] incoming_pointer;
  logic        malformed;
  logic        parity_error;
  logic [10:0] ahead_target;

  assign length           = state == FETCH || ahead_here ? read_data[23:8] : ahead_word[23:8];
  assign incoming_pointer = state == FETCH ? read_pointer : ahead_pointer;
  assign parity_error     = head_word[35:32] != {^head_word[31:24], ^head_word[23:16],
                                                 ^head_word[15:8], ^head_word[7:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      malformed    <= 1'b0;
      ahead_target <= '0;
    end else begin
      malformed    <= length == 16'd0 || length > 16'd2044;
      ahead_target <= incoming_pointer + 11'((12'(length[10:0]) + 12'd7) >> 2);
    end

  assign tail_ahead = state == STREAM && finish && offer;
  assign ahead_read = state == AHEAD || tail_ahead;

  // The address is the one that the next cycle reads (see read_data). In
  // EMPTY that is the pointer, so the word FETCH takes was read after the
  // boundary was seen to move. The header leaves from head_word, so READY
  // already reads the first payload word and STREAM the following ones. A
  // grant meets only the last multiplexer before the address. A read in DROP
  // is used only after a drop grant, so it always takes the word after the
  // pointer. While a packet streams, the pointer runs two words ahead of the
  // output and their room counts as free a little early, which is safe
  // because a credit takes far longer than that to come back as a frame.
  logic [9:0]  ahead_pointer_next;
  logic        ahead_read_next;
  logic [9:0]  waiting_address;

  assign advance            = start || state == STREAM || (state == DROP && event_grant);
  assign ahead_pointer_next = state == CHECK || (state == STREAM && loaded) ? ahead_target[9:0]
                                                                            : ahead_pointer[9:0];
  assign ahead_read_next    = (state == CHECK && !malformed) ||
                              (state == STREAM && finish_next && (loaded ? !malformed : offer));
  assign waiting_address    = ahead_read_next ? ahead_pointer_next :
                              state == STREAM && (!finish || offer) ? pointer_after[9:0] :
                              state == STREAM || state == DROP || state == AHEAD || state == READY
                              ? pointer_next[9:0] : read_pointer[9:0];
  assign read_address       = start ? pointer_after[9:0] : waiting_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= EMPTY;
      event_parity  <= 1'b0;
      head_word     <= '0;
      read_pointer  <= '0;
      pointer_next  <= 11'd1;
      pointer_after <= 11'd2;
      head_pointer  <= '0;
      ahead_pointer <= '0;
      ahead_here    <= 1'b0;
      ahead_word    <= '0;
      ahead_valid   <= 1'b0;
      loaded        <= 1'b0;
      offer         <= 1'b0;
    end else begin
      if (advance) begin
        read_pointer  <= pointer_next;
        pointer_next  <= pointer_after;
        pointer_after <= pointer_after + 11'd1;
      end

      // the word read ahead is a header only if its packet is complete
      ahead_here <= ahead_read && boundary_seen != ahead_pointer;
      if (ahead_here && !start) begin
        ahead_word  <= read_data;
        ahead_valid <= 1'b1;
      end

      case (state)
        EMPTY:
          if (boundary_seen != read_pointer)
            state <= FETCH;

        FETCH: begin
          head_word    <= read_data;
          head_pointer <= read_pointer;
          state        <= CHECK;
        end

        CHECK: begin
          event_parity  <= parity_error;
          ahead_pointer <= ahead_target;
          ahead_valid   <= 1'b0;
          state         <= malformed ? DROP : AHEAD;
        end

        AHEAD:
          state <= READY;

        // a malformed header is dropped alone, one VC at a time
        DROP:
          if (event_grant)
            state <= EMPTY;

        READY:
          if (start) begin
            state       <= STREAM;
            loaded      <= ahead_here || ahead_valid;
            ahead_valid <= 1'b0;
            if (ahead_here || ahead_valid) begin
              head_word    <= ahead_here ? read_data : ahead_word;
              head_pointer <= ahead_pointer;
            end
          end

        STREAM: begin
          loaded <= 1'b0;
          if (loaded) begin
            offer         <= !malformed;
            ahead_pointer <= ahead_target;
          end
          if (finish) begin
            offer <= 1'b0;
            state <= offer ? READY : EMPTY;
          end
        end

        default:
          state <= EMPTY;
      endcase
    end

  assign head_valid = state == READY || (state == STREAM && offer);

  // contract checks: the registered next header position, and every word
  // taken equal to what an unregistered read of the previous cycle's
  // address would give
`ifndef SYNTHESIS
  logic [9:0] check_address;

  always @(posedge clk or posedge rst)
    if (!rst && (state == CHECK || (state == STREAM && loaded)) &&
        ahead_target != head_pointer + 11'((12'(head_word[18:8]) + 12'd7) >> 2))
      $error("link_rx_vc: next header position %0d registered for head at %0d", ahead_target,
             head_pointer);

  always_ff @(posedge clk)
    check_address <= ahead_read ? ahead_pointer[9:0] :
                     state == READY || state == STREAM ? pointer_next[9:0] : read_pointer[9:0];

  always @(posedge clk or posedge rst)
    if (!rst && (state == FETCH || state == STREAM || ahead_here) &&
        read_data !== buffer.memory[check_address])
      $error("link_rx_vc: read word %h differs from word %h at %0d", read_data,
             buffer.memory[check_address], check_address);
`endif

endmodule
