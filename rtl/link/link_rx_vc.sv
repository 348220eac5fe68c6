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
  output logic [35:0] read_data,
  output logic [10:0] read_pointer,

  output logic        event_request,
  output logic        event_parity,
  input  logic        event_grant
);

  localparam logic [5:0] EMPTY  = 6'b000001;
  localparam logic [5:0] FETCH  = 6'b000010;
  localparam logic [5:0] CHECK  = 6'b000100;
  localparam logic [5:0] DROP   = 6'b001000;
  localparam logic [5:0] READY  = 6'b010000;
  localparam logic [5:0] STREAM = 6'b100000;

  logic [5:0]  state;
  logic [10:0] pointer_next;
  logic [9:0]  read_address;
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
    .rdata (read_data)
  );

  // header checks on the registered head word
  logic [15:0] length;
  logic        malformed;
  logic        parity_error;

  assign length       = head_word[23:8];
  assign malformed    = length == 16'd0 || length > 16'd2044;
  assign parity_error = head_word[35:32] != {^head_word[31:24], ^head_word[23:16],
                                             ^head_word[15:8], ^head_word[7:0]};

  assign event_request = state[3];

  // In EMPTY the RAM reads the pointer, so the word read on the edge after
  // the boundary is seen to move is already written. The header leaves from
  // head_word, so in READY the RAM already reads the first payload word and a
  // grant never reaches the read address. While a packet streams, the
  // pointer runs two words ahead of the output and their room counts as free
  // a little early, which is safe because a credit takes far longer than that
  // to come back as a frame.
  assign advance      = start || state == STREAM || (state == DROP && event_grant);
  assign read_address = state == READY || state == STREAM || (state == DROP && event_grant)
                        ? pointer_next[9:0] : read_pointer[9:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= EMPTY;
      event_parity <= 1'b0;
      head_word    <= '0;
      read_pointer <= '0;
      pointer_next <= 11'd1;
    end else begin
      if (advance) begin
        read_pointer <= pointer_next;
        pointer_next <= pointer_next + 11'd1;
      end
      case (state)
        EMPTY:
          if (boundary != read_pointer)
            state <= FETCH;

        FETCH: begin
          head_word <= read_data;
          state     <= CHECK;
        end

        CHECK: begin
          event_parity <= parity_error;
          state        <= malformed ? DROP : READY;
        end

        // a malformed header is dropped alone, one VC at a time
        DROP:
          if (event_grant)
            state <= EMPTY;

        READY:
          if (start)
            state <= STREAM;

        STREAM:
          if (finish)
            state <= EMPTY;

        default:
          state <= EMPTY;
      endcase
    end

  assign head_valid = state[4];

endmodule
