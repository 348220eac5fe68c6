module crossing_case #(
  parameter int SKEW_LUTS = 0,
  parameter bit MERGE     = 0,
  parameter bit STRAY     = 0
) (
  input  logic       clk_core,
  input  logic [1:0] clk_rx,
  input  logic       reset_n,
  output logic       seen,
  output logic       mode_seen,
  output logic       stray
);

  for (genvar p = 0; p < 1; p++) begin : g_port
    case_multilane #(.SKEW_LUTS(SKEW_LUTS), .MERGE(MERGE)) multilane (
      .clk_rx   (clk_rx[p]),
      .clk_core (clk_core),
      .seen     (seen)
    );
  end

  logic rst_core;

  reset_sync core_reset (.clk(clk_core), .rst_in(!reset_n), .rst_out(rst_core));

  for (genvar n = 0; n < 1; n++) begin : g_lane
    case_phy phy (
      .clk_core  (clk_core),
      .clk_rx    (clk_rx[0]),
      .rst_core  (rst_core),
      .mode_seen (mode_seen)
    );
  end

  // crossings that no row lists
  if (STRAY) begin : g_stray
    // a level taken into clk_core without a synchronizer
    logic toggle = 1'b0;
    logic taken;

    always_ff @(posedge clk_rx[1])
      toggle <= !toggle;

    always_ff @(posedge clk_core)
      taken <= toggle;

    // a synchronizer fed from its own clock
    logic local_level;

    sync_bit local_sync (
      .clk (clk_core),
      .rst (1'b0),
      .d   (taken),
      .q   (local_level)
    );

    // a block RAM written in clk_rx[1] and read in clk_core
    logic [8:0]  write_address = '0;
    logic [8:0]  read_address = '0;
    logic [35:0] read_data;

    always_ff @(posedge clk_rx[1])
      write_address <= write_address + 1'b1;

    always_ff @(posedge clk_core)
      read_address <= read_address + 1'b1;

    ram_sdp #(.WIDTH(36), .DEPTH(512)) ram (
      .wclk  (clk_rx[1]),
      .wen   (1'b1),
      .waddr (write_address),
      .wdata ({27'd0, write_address}),
      .rclk  (clk_core),
      .ren   (1'b1),
      .raddr (read_address),
      .rdata (read_data)
    );

    assign stray = local_level ^ (^read_data);
  end else begin : g_quiet
    assign stray = 1'b0;
  end

endmodule

module case_multilane #(
  parameter int SKEW_LUTS = 0,
  parameter bit MERGE     = 0
) (
  input  logic clk_rx,
  input  logic clk_core,
  output logic seen
);

  for (genvar j = 0; j < 1; j++) begin : g_lane
    case_pointer #(.SKEW_LUTS(SKEW_LUTS), .MERGE(MERGE)) deskew (
      .clk_rx   (clk_rx),
      .clk_core (clk_core),
      .seen     (seen)
    );
  end

endmodule

module case_pointer #(
  parameter int SKEW_LUTS = 0,
  parameter bit MERGE     = 0
) (
  input  logic clk_rx,
  input  logic clk_core,
  output logic seen
);

  logic [9:0] write_binary = '0;
  logic [9:0] write_gray = '0;
  logic [9:0] write_gray_sent;
  logic [9:0] write_gray_core;
  logic       bit_zero;
  logic       bit_one;

  always_ff @(posedge clk_rx) begin
    write_binary <= write_binary + 1'b1;
    write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
  end

  // bit 0 detoured through a chain of kept LUTs
  if (SKEW_LUTS > 0) begin : g_detour
    logic [SKEW_LUTS:0] chain;

    assign chain[0] = write_gray[0];

    for (genvar i = 0; i < SKEW_LUTS; i++) begin : g_buffer
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
        .A (chain[i]),
        .B (1'b0),
        .C (1'b0),
        .D (1'b0),
        .Z (chain[i + 1])
      );
    end

    assign bit_zero = chain[SKEW_LUTS];
  end else begin : g_direct
    assign bit_zero = write_gray[0];
  end

  // bit 1 made from two registers
  assign bit_one = MERGE ? write_gray[1] ^ write_binary[0] : write_gray[1];

  assign write_gray_sent = {write_gray[9:2], bit_one, bit_zero};

  sync_bit #(.WIDTH(10)) write_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (write_gray_sent),
    .q   (write_gray_core)
  );

  always_ff @(posedge clk_core)
    seen <= ^write_gray_core;

endmodule

module case_phy (
  input  logic clk_core,
  input  logic clk_rx,
  input  logic rst_core,
  output logic mode_seen
);

  logic [2:0] mode;
  logic       mode_ready;
  logic       mode_valid_rx;
  logic [2:0] mode_rx;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      mode <= '0;
    else if (mode_ready)
      mode <= mode + 1'b1;

  handshake_cdc #(.WIDTH(3)) mode_to_tx (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_valid (1'b1),
    .src_ready (mode_ready),
    .src_data  (mode),
    .dst_clk   (clk_rx),
    .dst_rst   (1'b0),
    .dst_valid (mode_valid_rx),
    .dst_ready (1'b1),
    .dst_data  (mode_rx)
  );

  always_ff @(posedge clk_rx)
    if (mode_valid_rx)
      mode_seen <= ^mode_rx;

endmodule

// the ECP5 LUT, left for synthesis to pass through as a cell
(* blackbox *)
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
