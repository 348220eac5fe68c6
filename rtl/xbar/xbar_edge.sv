module xbar_edge (
  input  logic         clk,
  input  logic         rst,

  // link layer, receive side of the port
  input  logic [7:0]   head_valid,
  input  logic [255:0] head_header,
  output logic         grant,
  output logic [2:0]   grant_vc,
  input  logic         xin_valid,
  input  logic [31:0]  xin_data,
  input  logic         xin_last,

  // link layer, transmit side of the port
  output logic         xout_valid,
  output logic [2:0]   xout_vc,
  output logic [31:0]  xout_data,
  output logic         xout_last,
  input  logic         room_valid,
  input  logic [2:0]   room_vc,
  input  logic [9:0]   room_count,

  // port state
  input  logic         connected,
  input  logic         lanes_up,
  input  logic         quiesce_req,

  // towards the middle
  output logic [7:0]   head_valid_q,
  output logic [63:0]  head_dest_q,
  output logic [79:0]  head_words_q,
  output logic         word_valid_q,
  output logic [31:0]  word_data_q,
  output logic         word_last_q,
  output logic [1:0]   word_port_q,
  output logic [2:0]   word_vc_q,
  output logic         word_drop_q,
  output logic         room_valid_q,
  output logic [2:0]   room_vc_q,
  output logic [9:0]   room_count_q,
  output logic         connected_q,
  output logic         lanes_up_q,
  output logic         quiesce_q,

  // from the middle
  input  logic         core_grant,
  input  logic [2:0]   core_grant_vc,
  input  logic         tag_valid,
  input  logic [1:0]   tag_port,
  input  logic [2:0]   tag_vc,
  input  logic         tag_drop,
  input  logic         mid_valid,
  input  logic [2:0]   mid_vc,
  input  logic [31:0]  mid_data,
  input  logic         mid_last
);

  // Packet length in words, the header and the payload rounded up to whole
  // words: (bytes + 7) / 4. Lengths stop at 2,044 bytes, so bits 10:0 of the
  // length field are enough.
  logic [79:0] head_words;

  always_comb
    for (int v = 0; v < 8; v++)
      head_words[10*v +: 10] = 10'((12'(head_header[32*v + 8 +: 11]) + 12'd7) >> 2);

  // head view
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid_q <= '0;
      head_dest_q  <= '0;
      head_words_q <= '0;
    end else begin
      head_valid_q <= head_valid;
      for (int v = 0; v < 8; v++)
        head_dest_q[8*v +: 8] <= head_header[32*v +: 8];
      head_words_q <= head_words;
    end

  // grant towards the link layer
  // The arbiter holds a register with the same input for its tags. The keep
  // stops synthesis from merging the two, which would leave the grant to
  // cross the die from the middle unregistered.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant    <= 1'b0;
      grant_vc <= '0;
    end else begin
      grant    <= core_grant;
      grant_vc <= core_grant_vc;
    end

  // The destination of the stream arrives one cycle after this grant and is
  // held until the next one. The link layer starts a stream the cycle after
  // its grant, so the first word meets the new tag in the input register, and
  // the last word of the stream before, a cycle earlier, the old one.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_port_q      <= '0;
      word_vc_q        <= '0;
      word_drop_q      <= 1'b1;
    end else if (tag_valid) begin
      word_port_q      <= tag_port;
      word_vc_q        <= tag_vc;
      word_drop_q      <= tag_drop;
    end

  // stream input
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid_q <= 1'b0;
      word_last_q  <= 1'b0;
    end else begin
      word_valid_q <= xin_valid;
      word_last_q  <= xin_valid && xin_last;
    end

  always_ff @(posedge clk)
    word_data_q <= xin_data;

  // stream output
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      xout_valid <= 1'b0;
      xout_vc    <= '0;
      xout_last  <= 1'b0;
    end else begin
      xout_valid <= mid_valid;
      xout_vc    <= mid_vc;
      xout_last  <= mid_last;
    end

  always_ff @(posedge clk)
    xout_data <= mid_data;

  // room returns and port state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room_valid_q <= 1'b0;
      room_vc_q    <= '0;
      room_count_q <= '0;
      connected_q  <= 1'b0;
      lanes_up_q   <= 1'b0;
      quiesce_q    <= 1'b0;
    end else begin
      room_valid_q <= room_valid;
      room_vc_q    <= room_vc;
      room_count_q <= room_count;
      connected_q  <= connected;
      lanes_up_q   <= lanes_up;
      quiesce_q    <= quiesce_req;
    end

endmodule
