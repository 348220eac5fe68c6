`timescale 1ns / 1ps

// four-state run: every output is known from the first cycle after reset
module tb_reset;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [2:0]   quiesced;
  logic [5:0]   rt_rdata;
  logic [2:0]   ev_no_route;
  logic [2:0]   ev_discard;
  logic [2:0]   grant;
  logic [8:0]   grant_vc;
  logic [2:0]   out_valid;
  logic [8:0]   out_vc;
  logic [95:0]  out_data;
  logic [2:0]   out_last;

  crossbar dut (
    .clk             (clk),
    .rst             (rst),
    .port_connected  (3'b111),
    .port_lanes_up   (3'b111),
    .quiesce_req     (3'b000),
    .quiesced        (quiesced),
    .rt_write        (1'b0),
    .rt_address      (8'd0),
    .rt_wdata        (6'd0),
    .rt_rdata        (rt_rdata),
    .ev_no_route     (ev_no_route),
    .ev_discard      (ev_discard),
    .in0_head_valid  (8'd0),
    .in0_head_header (256'd0),
    .in0_grant       (grant[0]),
    .in0_grant_vc    (grant_vc[2:0]),
    .in0_valid       (1'b0),
    .in0_data        (32'd0),
    .in0_last        (1'b0),
    .out0_valid      (out_valid[0]),
    .out0_vc         (out_vc[2:0]),
    .out0_data       (out_data[31:0]),
    .out0_last       (out_last[0]),
    .out0_room_valid (1'b0),
    .out0_room_vc    (3'd0),
    .out0_room_count (10'd0),
    .in1_head_valid  (8'd0),
    .in1_head_header (256'd0),
    .in1_grant       (grant[1]),
    .in1_grant_vc    (grant_vc[5:3]),
    .in1_valid       (1'b0),
    .in1_data        (32'd0),
    .in1_last        (1'b0),
    .out1_valid      (out_valid[1]),
    .out1_vc         (out_vc[5:3]),
    .out1_data       (out_data[63:32]),
    .out1_last       (out_last[1]),
    .out1_room_valid (1'b0),
    .out1_room_vc    (3'd0),
    .out1_room_count (10'd0),
    .in2_head_valid  (8'd0),
    .in2_head_header (256'd0),
    .in2_grant       (grant[2]),
    .in2_grant_vc    (grant_vc[8:6]),
    .in2_valid       (1'b0),
    .in2_data        (32'd0),
    .in2_last        (1'b0),
    .out2_valid      (out_valid[2]),
    .out2_vc         (out_vc[8:6]),
    .out2_data       (out_data[95:64]),
    .out2_last       (out_last[2]),
    .out2_room_valid (1'b0),
    .out2_room_vc    (3'd0),
    .out2_room_count (10'd0),
    // broadcast ports tied off
    .bc_enable          (3'd0),
    .bc_stall_time      (16'd0),
    .host_bc_valid      (1'b0),
    .host_bc_channel    (8'd0),
    .host_bc_data       (64'd0),
    .host_bc_take       (),
    .ev_bc_drop         (),
    .ev_bc_drop_trace   (),
    .in0_bc_valid       (1'b0),
    .in0_bc_channel     (8'd0),
    .in0_bc_data        (64'd0),
    .in0_bc_take        (),
    .out0_bc_valid      (),
    .out0_bc_channel    (),
    .out0_bc_data       (),
    .out0_bc_room_valid (1'b0),
    .out0_bc_room_count (4'd0),
    .in1_bc_valid       (1'b0),
    .in1_bc_channel     (8'd0),
    .in1_bc_data        (64'd0),
    .in1_bc_take        (),
    .out1_bc_valid      (),
    .out1_bc_channel    (),
    .out1_bc_data       (),
    .out1_bc_room_valid (1'b0),
    .out1_bc_room_count (4'd0),
    .in2_bc_valid       (1'b0),
    .in2_bc_channel     (8'd0),
    .in2_bc_data        (64'd0),
    .in2_bc_take        (),
    .out2_bc_valid      (),
    .out2_bc_channel    (),
    .out2_bc_data       (),
    .out2_bc_room_valid (1'b0),
    .out2_bc_room_count (4'd0)
  );

  // the data words carry no reset; their valid flags say when they count
  int unknown = 0;

  always @(negedge clk)
    if (!rst && ^{quiesced, rt_rdata, ev_no_route, ev_discard, grant, grant_vc,
                  out_valid, out_vc, out_last} === 1'bx) begin
      unknown++;
      $display("ERROR unknown at %0t: quiesced %b rt_rdata %b grant %b out_valid %b",
               $time, quiesced, rt_rdata, grant, out_valid);
    end

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (40) @(negedge clk);
    if (unknown != 0) begin
      $display("xbar_reset: FAIL, %0d cycles with unknown outputs", unknown);
      $fatal(1);
    end
    $display("xbar_reset: PASS");
    $finish;
  end

endmodule
