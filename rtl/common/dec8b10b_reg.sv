module dec8b10b_reg
  import code8b10b_pkg::*;
#(
  parameter int PIPELINE = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic [9:0] symbol,
  output logic [7:0] data,
  output logic       k,
  output logic       code_err,
  output logic       disp_err,
  output logic       rd
);

  if (PIPELINE == 0) begin : direct

    logic [7:0] data_next;
    logic       k_next;
    logic       code_err_next;
    logic       disp_err_next;
    logic       rd_next;

    dec8b10b decoder (
      .symbol   (symbol),
      .rd_in    (rd),
      .data     (data_next),
      .k        (k_next),
      .code_err (code_err_next),
      .disp_err (disp_err_next),
      .rd_out   (rd_next)
    );

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        data     <= '0;
        k        <= 1'b0;
        code_err <= 1'b0;
        disp_err <= 1'b0;
        rd       <= 1'b0;
      end else if (enable) begin
        data     <= data_next;
        k        <= k_next;
        code_err <= code_err_next;
        disp_err <= disp_err_next;
        rd       <= rd_next;
      end
    end

  end else begin : pipelined

    // the symbol is decoded for both starting disparities before the running
    // disparity picks one. PIPELINE 2 registers the sub-block lookups before
    // they are joined. The outputs follow enable by PIPELINE + 1 cycles.
    logic [5:0]   six;
    logic [3:0]   four;
    six_code_t    head;
    four_code_t   tail;
    logic         joined_valid;
    symbol_code_t code;
    logic         code_valid;
    logic         expected;
    logic         other;

    // sub-blocks as printed in the code tables
    assign six  = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
    assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

    if (PIPELINE == 1) begin : lookup

      assign head         = six_lookup(six);
      assign tail         = four_lookup(four);
      assign joined_valid = enable;

    end else begin : lookup

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          head         <= '0;
          tail         <= '0;
          joined_valid <= 1'b0;
        end else begin
          joined_valid <= enable;
          head         <= six_lookup(six);
          tail         <= four_lookup(four);
        end
      end

    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        code       <= '0;
        code_valid <= 1'b0;
      end else begin
        code_valid <= joined_valid;
        code       <= symbol_code(head, tail);
      end
    end

    assign expected = rd ? code.valid_plus : code.valid_minus;
    assign other    = rd ? code.valid_minus : code.valid_plus;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        data     <= '0;
        k        <= 1'b0;
        code_err <= 1'b0;
        disp_err <= 1'b0;
        rd       <= '0;
      end else if (code_valid) begin
        data     <= code.data;
        k        <= code.k;
        code_err <= !expected && !other;
        disp_err <= !expected && other;
        rd       <= code.rd_set ? code.rd_value : rd;
      end
    end

  end

endmodule
