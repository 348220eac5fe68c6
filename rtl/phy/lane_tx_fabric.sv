module lane_tx_fabric
  import router_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        tx_write,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_k,
  output logic [4:0]  tx_level,

  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  mode,
  output logic        init3_done,
  output logic [3:0]  bits
);

  localparam logic [2:0] MODE_LOW   = 3'd0;
  localparam logic [2:0] MODE_INIT1 = 3'd1;
  localparam logic [2:0] MODE_INIT2 = 3'd2;
  localparam logic [2:0] MODE_INIT3 = 3'd3;
  localparam logic [2:0] MODE_DATA  = 3'd4;

  localparam word_t INIT1 = init_word(2'd1, LANE);
  localparam word_t INIT2 = init_word(2'd2, LANE);
  localparam word_t INIT3 = init_word(2'd3, LANE);

  logic rst_gear;

  reset_leaf gear_reset (.clk(clk), .rst_in(rst), .rst_out(rst_gear));

  // lane queue, clk_core to clk_tx
  logic        write_ready;
  logic [4:0]  write_level;
  logic        fifo_read;
  logic [35:0] fifo_data;
  logic        fifo_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo_lut #(
    .WIDTH         (36),
    .DEPTH         (16),
    .READ_PIPELINE (1),
    .LEVEL_AHEAD   (1)
  ) queue (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_en    (tx_write),
    .wr_data  ({tx_k, tx_data}),
    .wr_full  (),
    .wr_ready (write_ready),
    .wr_level (write_level),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .rd_en    (fifo_read),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty),
    .rd_ready (),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // a queue still in reset reads as full
  assign tx_level = write_ready ? write_level : 5'd16;

  logic [3:0]  phase;
  logic [31:0] word_data;
  logic [3:0]  word_k;
  logic        word_low;
  logic [3:0]  init3_count;
  logic [39:0] staging;
  logic [39:0] shift;

  // outside DATA the queue is drained until CONNECTED; writes only happen while
  // the lane is active, so the drain is over long before the next ACTIVE and
  // never eats the first words of it
  logic head_valid;

  always_comb
    case (mode)
      MODE_DATA:  fifo_read = phase == 4'd0 && head_valid;
      MODE_INIT3: fifo_read = 1'b0;
      default:    fifo_read = 1'b1;
    endcase

  // word select, one word every ten cycles
  always_ff @(posedge clk or posedge rst_gear) begin
    if (rst_gear) begin
      phase       <= '0;
      head_valid  <= 1'b0;
      word_data   <= '0;
      word_k      <= '0;
      word_low    <= 1'b1;
      init3_count <= '0;
      init3_done  <= 1'b0;
    end else begin
      phase <= phase == 4'd9 ? 4'd0 : phase + 1'b1;

      // taken a cycle early to keep the pointer compare off the word path;
      // only this side pops, so a head seen in phase 9 is still there in phase 0
      head_valid <= !fifo_empty;

      if (phase == 4'd0) begin
        word_low <= mode == MODE_LOW;
        case (mode)
          MODE_INIT1: {word_k, word_data} <= INIT1;
          MODE_INIT2: {word_k, word_data} <= INIT2;
          // an empty queue in DATA sends INIT3, which the partner consumes in its PHY
          MODE_DATA:  {word_k, word_data} <= head_valid ? fifo_data : INIT3;
          default:    {word_k, word_data} <= INIT3;
        endcase

        if (mode != MODE_INIT3)
          init3_count <= '0;
        else if (!init3_count[3])
          init3_count <= init3_count + 1'b1;
      end

      init3_done <= init3_count[3];
    end
  end

  // encode one byte per cycle; byte_in holds the bytes in phases 2 to 5 and
  // their symbols are staged at the end of phases 5 to 8, which is the
  // latest that still lets phase 9 load a complete word into the gearbox
  localparam int ENCODE_PIPELINE = 2;

  logic [8:0] byte_in;
  logic       byte_valid;
  logic [ENCODE_PIPELINE:0] coding;
  logic [9:0] coded;

  always_ff @(posedge clk or posedge rst_gear) begin
    if (rst_gear) begin
      byte_in    <= '0;
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= phase >= 4'd1 && phase <= 4'd4 && !word_low;
      case (phase)
        4'd1:    byte_in <= {word_k[0], word_data[7:0]};
        4'd2:    byte_in <= {word_k[1], word_data[15:8]};
        4'd3:    byte_in <= {word_k[2], word_data[23:16]};
        default: byte_in <= {word_k[3], word_data[31:24]};
      endcase
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  enc8b10b_reg #(
    .PIPELINE (ENCODE_PIPELINE)
  ) encoder (
    .clk    (clk),
    .rst    (rst_gear),
    .enable (byte_valid),
    .data   (byte_in[7:0]),
    .k      (byte_in[8]),
    .symbol (coded),
    .rd     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst_gear) begin
    if (rst_gear) begin
      coding  <= '0;
      staging <= '0;
    end else begin
      coding <= {coding[ENCODE_PIPELINE-1:0], byte_valid};
      if (phase == 4'd1)
        staging <= '0;
      else if (coding[ENCODE_PIPELINE])
        staging <= {coded, staging[39:10]};
    end
  end

  // 10 to 4 gearbox, bit a of byte 0 leaves first
  always_ff @(posedge clk or posedge rst_gear) begin
    if (rst_gear)
      shift <= '0;
    else if (phase == 4'd9)
      shift <= staging;
    else
      shift <= {4'b0000, shift[39:4]};
  end

  assign bits = shift[3:0];

endmodule
