module async_fifo_lut #(
  parameter int WIDTH         = 36,
  parameter int DEPTH         = 16,
  parameter int READ_PIPELINE = 0,
  parameter bit LEVEL_AHEAD   = 0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic                  wr_ready,
  output logic [ADDRESS_BITS:0] wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic                  rd_ready,
  output logic [ADDRESS_BITS:0] rd_level
);

  // either reset clears both sides; each side is released in its own clock
  // and reports ready only once it has seen the other side out of reset too
  logic reset_either;
  logic wr_reset;
  logic rd_reset;
  logic rd_alive_in_wr;
  logic wr_alive_in_rd;

  assign reset_either = wr_rst | rd_rst;

  reset_sync wr_reset_sync (
    .clk     (wr_clk),
    .rst_in  (reset_either),
    .rst_out (wr_reset)
  );

  reset_sync rd_reset_sync (
    .clk     (rd_clk),
    .rst_in  (reset_either),
    .rst_out (rd_reset)
  );

  sync_bit rd_alive_sync (
    .clk (wr_clk),
    .rst (wr_reset),
    .d   (!rd_reset),
    .q   (rd_alive_in_wr)
  );

  sync_bit wr_alive_sync (
    .clk (rd_clk),
    .rst (rd_reset),
    .d   (!wr_reset),
    .q   (wr_alive_in_rd)
  );

  assign wr_ready = rd_alive_in_wr;
  assign rd_ready = wr_alive_in_rd;

  // storage, read without a clock
  logic [WIDTH-1:0] memory [DEPTH];

  // pointers
  logic [ADDRESS_BITS:0] wr_binary;
  logic [ADDRESS_BITS:0] wr_gray;
  logic [ADDRESS_BITS:0] rd_gray_in_wr;
  logic [ADDRESS_BITS:0] rd_binary_in_wr;
  logic                  wr_push;
  logic [ADDRESS_BITS:0] rd_binary;
  logic [ADDRESS_BITS:0] rd_gray;
  logic [ADDRESS_BITS:0] wr_gray_in_rd;
  logic [ADDRESS_BITS:0] wr_binary_in_rd;
  logic                  rd_pop;

  // write side
  assign wr_push = wr_en && wr_ready && !wr_level[ADDRESS_BITS];

  gray_counter #(
    .WIDTH (ADDRESS_BITS + 1)
  ) wr_pointer (
    .clk    (wr_clk),
    .rst    (wr_reset),
    .enable (wr_push),
    .binary (wr_binary),
    .gray   (wr_gray)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      memory[wr_binary[ADDRESS_BITS-1:0]] <= wr_data;
  end

  sync_bit #(
    .WIDTH (ADDRESS_BITS + 1)
  ) rd_pointer_sync (
    .clk (wr_clk),
    .rst (wr_reset),
    .d   (rd_gray),
    .q   (rd_gray_in_wr)
  );

  gray_to_binary #(
    .WIDTH (ADDRESS_BITS + 1)
  ) rd_pointer_decode (
    .gray   (rd_gray_in_wr),
    .binary (rd_binary_in_wr)
  );

  // LEVEL_AHEAD registers the level from the pointer after this cycle's push,
  // so that a write counts as soon as it would without the register and only
  // the read side is seen a cycle later, which can only overstate the level
  if (LEVEL_AHEAD) begin : level_registered
    always_ff @(posedge wr_clk or posedge wr_reset)
      if (wr_reset)
        wr_level <= '0;
      else
        wr_level <= wr_binary + (ADDRESS_BITS + 1)'(wr_push) - rd_binary_in_wr;
  end else begin : level_direct
    assign wr_level = wr_binary - rd_binary_in_wr;
  end

  assign wr_full  = wr_level[ADDRESS_BITS] || !wr_ready;

  // read side
  sync_bit #(
    .WIDTH (ADDRESS_BITS + 1)
  ) wr_pointer_sync (
    .clk (rd_clk),
    .rst (rd_reset),
    .d   (wr_gray),
    .q   (wr_gray_in_rd)
  );

  gray_to_binary #(
    .WIDTH (ADDRESS_BITS + 1)
  ) wr_pointer_decode (
    .gray   (wr_gray_in_rd),
    .binary (wr_binary_in_rd)
  );

  if (READ_PIPELINE == 0) begin : read_direct

    assign rd_pop = rd_en && rd_ready && rd_level != '0;

    gray_counter #(
      .WIDTH (ADDRESS_BITS + 1)
    ) rd_pointer (
      .clk    (rd_clk),
      .rst    (rd_reset),
      .enable (rd_pop),
      .binary (rd_binary),
      .gray   (rd_gray)
    );

    assign rd_empty = rd_level == '0 || !rd_ready;

  end else begin : read_registered

    // empty is registered against the pointer after this cycle's pop, and the
    // next pointer is held ready in both codes. The write pointer it is
    // compared with may be a cycle old, which can only hold empty longer.
    logic [ADDRESS_BITS:0] rd_binary_ahead;
    logic [ADDRESS_BITS:0] rd_gray_ahead;
    logic [ADDRESS_BITS:0] rd_binary_after;
    logic                  empty_now;
    logic                  empty_after_pop;
    logic                  empty;

    assign rd_pop          = rd_en && rd_ready && !empty;
    assign rd_binary_after = rd_binary_ahead + 1'b1;
    assign empty_now       = rd_gray == wr_gray_in_rd;
    assign empty_after_pop = rd_gray_ahead == wr_gray_in_rd;

    always_ff @(posedge rd_clk or posedge rd_reset) begin
      if (rd_reset) begin
        rd_binary       <= '0;
        rd_gray         <= '0;
        rd_binary_ahead <= (ADDRESS_BITS + 1)'(1);
        rd_gray_ahead   <= (ADDRESS_BITS + 1)'(1);
        empty           <= 1'b1;
      end else begin
        empty <= rd_pop ? empty_after_pop : empty_now;
        if (rd_pop) begin
          rd_binary       <= rd_binary_ahead;
          rd_gray         <= rd_gray_ahead;
          rd_binary_ahead <= rd_binary_after;
          rd_gray_ahead   <= rd_binary_after ^ (rd_binary_after >> 1);
        end
      end
    end

    assign rd_empty = empty || !rd_ready;

  end

  assign rd_level = wr_binary_in_rd - rd_binary;
  assign rd_data  = memory[rd_binary[ADDRESS_BITS-1:0]];

endmodule
