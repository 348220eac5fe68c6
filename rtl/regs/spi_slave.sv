module spi_slave (
  input  logic        clk_osc,
  input  logic        rst_osc,

  // pins
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // core state, seen from clk_osc
  input  logic        core_ready,
  output logic        core_reset_request,

  // register bus
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        reg_request,
  output logic        reg_write,
  output logic [14:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0]  TURN_READY     = 8'hA5;
  localparam logic [7:0]  TURN_NOT_READY = 8'h5A;
  localparam logic [14:0] CONTROL        = 15'h002;
  localparam int          RESET_CYCLES   = 16;

  // pin synchronizers
  // The pins are followed through rst_osc, so that a chip select already low
  // when the reset ends marks a cut frame and one falling in the first cycle
  // after it starts a new frame.
  logic sck;
  logic selected_n;
  logic mosi;
  logic ready;

  sync_bit #(
    .WIDTH (3)
  ) u_pins (
    .clk (clk_osc),
    .rst (1'b0),
    .d   ({spi_mosi, spi_cs_n, spi_sck}),
    .q   ({mosi, selected_n, sck})
  );

  sync_bit u_ready (
    .clk (clk_osc),
    .rst (rst_osc),
    .d   (core_ready),
    .q   (ready)
  );

  // A frame starts only on a falling chip select, so a frame cut short by
  // rst_osc is ignored up to its end.
  logic sck_last;
  logic selected_last;
  logic in_frame;
  logic rise;
  logic start;

  assign rise  = sck && !sck_last && in_frame;
  assign start = !selected_n && !selected_last;

  always_ff @(posedge clk_osc or posedge rst_osc)
    if (rst_osc) begin
      sck_last      <= 1'b0;
      selected_last <= 1'b1;
      in_frame      <= 1'b0;
    end else begin
      sck_last      <= sck;
      selected_last <= !selected_n;
      if (selected_n)
        in_frame <= 1'b0;
      else if (start)
        in_frame <= 1'b1;
    end

  // core side
  logic        core_valid;
  logic        core_take;
  logic [47:0] core_word;
  logic        core_busy;
  logic        core_answer;
  logic        core_answer_ready;
  logic [31:0] core_rdata;

  // request to the core, answer from the core
  logic        send;
  logic        send_ready;
  logic        answer;
  logic [31:0] answer_data;

  // frame
  logic [5:0]  bit_index;
  logic [30:0] shift_in;
  logic [31:0] word_in;
  logic        header_read;
  logic [14:0] header_address;
  logic [7:0]  turnaround;
  logic [30:0] shift_out;
  logic        miso;

  // access state
  logic        pending;
  logic [47:0] request_word;
  logic        waiting;
  logic        waiting_write;
  logic        abandoned;
  logic        answered;
  logic [31:0] read_data;
  logic        write_done;
  logic        refused;
  logic [4:0]  reset_count;

  logic [7:0]  status_byte;
  logic        issue_read;
  logic        issue_write;
  logic        control_reset;
  logic        can_issue;
  logic        accepted;

  // An access is taken while the core is ready and no earlier access is
  // outstanding. It goes out as soon as the handshake is free, which can be
  // a few cycles after the core leaves reset.
  assign word_in       = {shift_in, mosi};
  assign status_byte   = {5'b10100, refused, write_done, ready};
  assign can_issue     = ready && !waiting;
  assign issue_read    = rise && bit_index == 6'd15 && word_in[15];
  assign issue_write   = rise && bit_index == 6'd47 && !header_read;
  assign control_reset = header_address == CONTROL && word_in[0];
  assign accepted      = can_issue && (issue_read || (issue_write && !control_reset));
  assign send          = pending && send_ready;

  always_ff @(posedge clk_osc or posedge rst_osc)
    if (rst_osc) begin
      bit_index      <= '0;
      shift_in       <= '0;
      header_read    <= 1'b0;
      header_address <= '0;
      turnaround     <= '0;
      shift_out      <= '0;
      miso           <= 1'b0;
    end else if (selected_n) begin
      bit_index <= '0;
      miso      <= 1'b0;
    end else if (start) begin
      bit_index <= '0;
      miso      <= status_byte[7];
    end else if (rise) begin
      shift_in <= word_in[30:0];
      if (bit_index != 6'd63)
        bit_index <= bit_index + 6'd1;

      if (bit_index == 6'd15) begin
        header_read    <= word_in[15];
        header_address <= word_in[14:0];
        turnaround     <= (word_in[15] && can_issue) ? TURN_READY : TURN_NOT_READY;
      end

      if (bit_index == 6'd23)
        shift_out <= (turnaround == TURN_READY && answered) ? read_data[30:0] : 31'd0;
      else
        shift_out <= {shift_out[29:0], 1'b0};

      // MISO moves to the next bit two or three cycles after a rising edge
      // rather than after the falling edge, which at 5 MHz would come too
      // late for the next rising edge once synchronized.
      if (bit_index < 6'd7)
        miso <= status_byte[6 - bit_index];
      else if (bit_index < 6'd15 || (!header_read && bit_index != 6'd15))
        miso <= 1'b0;
      else if (bit_index == 6'd15)
        miso <= word_in[15] && can_issue;
      else if (bit_index < 6'd23)
        miso <= turnaround[22 - bit_index];
      else if (bit_index == 6'd23)
        miso <= turnaround == TURN_READY && answered && read_data[31];
      else if (bit_index < 6'd55)
        miso <= shift_out[30];
      else
        miso <= 1'b0;
    end

  assign spi_miso = miso;

  // outcome of each access
  always_ff @(posedge clk_osc or posedge rst_osc)
    if (rst_osc) begin
      pending       <= 1'b0;
      request_word  <= '0;
      waiting       <= 1'b0;
      waiting_write <= 1'b0;
      abandoned     <= 1'b0;
      answered      <= 1'b0;
      read_data     <= '0;
      write_done    <= 1'b0;
      refused       <= 1'b0;
      reset_count   <= '0;
    end else begin
      if (reset_count != '0)
        reset_count <= reset_count - 5'd1;

      if (send)
        pending <= 1'b0;

      if (accepted) begin
        pending       <= 1'b1;
        request_word  <= issue_read ? {1'b0, word_in[14:0], 32'd0} :
                                      {1'b1, header_address, word_in};
        waiting       <= 1'b1;
        waiting_write <= issue_write;
        abandoned     <= 1'b0;
        answered      <= 1'b0;
        if (issue_write)
          write_done <= 1'b0;
      end else if (answer && waiting) begin
        waiting  <= 1'b0;
        answered <= 1'b1;
        if (!abandoned) begin
          read_data <= answer_data;
          refused   <= 1'b0;
          if (waiting_write)
            write_done <= 1'b1;
        end
      end else if (waiting && !ready) begin
        // the core went into reset and its side of the handshake is cleared
        pending   <= 1'b0;
        waiting   <= 1'b0;
        refused   <= 1'b1;
        if (waiting_write)
          write_done <= 1'b0;
      end

      if (issue_write && control_reset) begin
        reset_count <= 5'(RESET_CYCLES);
        write_done  <= 1'b1;
        refused     <= 1'b0;
      end else if ((issue_read || issue_write) && !can_issue) begin
        refused <= 1'b1;
        if (issue_write)
          write_done <= 1'b0;
      end

      // read data not back in time for the frame
      if (rise && bit_index == 6'd23 && header_read && turnaround == TURN_READY && !answered) begin
        abandoned <= 1'b1;
        refused   <= 1'b1;
      end
    end

  always_ff @(posedge clk_osc or posedge rst_osc)
    if (rst_osc)
      core_reset_request <= 1'b0;
    else
      core_reset_request <= reset_count != '0;

  handshake_cdc #(
    .WIDTH (48)
  ) u_request (
    .src_clk   (clk_osc),
    .src_rst   (rst_osc),
    .src_valid (send),
    .src_ready (send_ready),
    .src_data  (request_word),
    .dst_clk   (clk_core),
    .dst_rst   (rst_core),
    .dst_valid (core_valid),
    .dst_ready (core_take),
    .dst_data  (core_word)
  );

  handshake_cdc #(
    .WIDTH (32)
  ) u_answer (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (core_answer),
    .src_ready (core_answer_ready),
    .src_data  (core_rdata),
    .dst_clk   (clk_osc),
    .dst_rst   (rst_osc),
    .dst_valid (answer),
    .dst_ready (1'b1),
    .dst_data  (answer_data)
  );

  // core side: one access at a time, answered after reg_done
  assign core_take   = core_valid && !core_busy;
  assign reg_write   = core_word[47];
  assign reg_address = core_word[46:32];
  assign reg_wdata   = core_word[31:0];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      reg_request <= 1'b0;
      core_busy   <= 1'b0;
      core_answer <= 1'b0;
      core_rdata  <= '0;
    end else begin
      reg_request <= core_take;
      if (core_take)
        core_busy <= 1'b1;

      if (reg_done) begin
        core_answer <= 1'b1;
        core_rdata  <= reg_rdata;
      end else if (core_answer && core_answer_ready) begin
        core_answer <= 1'b0;
        core_busy   <= 1'b0;
      end
    end

endmodule
