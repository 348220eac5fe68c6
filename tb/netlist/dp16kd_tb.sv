`timescale 1ns / 1ps

// one block at a width, with random writes and reads against a word array
module dp16kd_port #(
  parameter int WIDTH = 36
) (
  input  logic clk,
  output int   errors,
  output int   reads
);

  localparam int DEPTH = 18432 / WIDTH;
  localparam int BYTES = WIDTH / 9;
  localparam int ABITS = $clog2(DEPTH);

  logic [35:0] write_data;
  logic [13:0] ada, adb;
  logic        write_enable;
  logic [17:0] doa, dob;

  // yosys puts the byte enables in the low address bits at 18 and 36 bits;
  // the other low bits are ignored by the block and carry noise here
  logic [ABITS-1:0] write_address, read_address;
  logic [3:0]       enables;
  logic [13:0]      noise;

  always_comb begin
    ada = noise & 14'((1 << (14 - ABITS)) - 1);
    adb = {noise[6:0], noise[13:7]} & 14'((1 << (14 - ABITS)) - 1);
    ada[13 -: ABITS] = write_address;
    adb[13 -: ABITS] = read_address;
    if (WIDTH == 18) ada[1:0] = enables[1:0];
    if (WIDTH == 36) ada[3:0] = enables;
  end

  DP16KD #(
    .DATA_WIDTH_A (WIDTH),
    .DATA_WIDTH_B (WIDTH),
    .RESETMODE    ("ASYNC"),
    .WRITEMODE_A  ("READBEFOREWRITE"),
    .WRITEMODE_B  ("READBEFOREWRITE")
  ) block (
    .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
    .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
    .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
    .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
    .DIA1(write_data[1]), .DIA0(write_data[0]),
    .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]),
    .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]),
    .ADA1(ada[1]), .ADA0(ada[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_enable), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]),
    .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),
    .DIB17(write_data[35]), .DIB16(write_data[34]), .DIB15(write_data[33]), .DIB14(write_data[32]),
    .DIB13(write_data[31]), .DIB12(write_data[30]), .DIB11(write_data[29]), .DIB10(write_data[28]),
    .DIB9(write_data[27]), .DIB8(write_data[26]), .DIB7(write_data[25]), .DIB6(write_data[24]),
    .DIB5(write_data[23]), .DIB4(write_data[22]), .DIB3(write_data[21]), .DIB2(write_data[20]),
    .DIB1(write_data[19]), .DIB0(write_data[18]),
    .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]),
    .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]),
    .ADB1(adb[1]), .ADB0(adb[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
    .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
  );

  // reference: a read sees the contents before the write of the same edge
  logic [WIDTH-1:0] reference [DEPTH];
  logic [WIDTH-1:0] expected;
  logic             check = 1'b0;
  wire  [35:0]      read_word = WIDTH == 36 ? {dob, doa} : {18'h0, dob};

  initial begin
    for (int i = 0; i < DEPTH; i++) reference[i] = '0;
    errors = 0;
    reads = 0;
    write_enable = 1'b0;
    write_address = '0;
    read_address = '0;
    write_data = '0;
    enables = '0;
    noise = '0;
  end

  always @(posedge clk) begin
    if (check) begin
      reads++;
      if (read_word[WIDTH-1:0] !== expected) begin
        errors++;
        if (errors <= 3)
          $display("%0d bits: read %h, expected %h", WIDTH, read_word[WIDTH-1:0], expected);
      end
    end
    expected <= reference[read_address];
    check <= 1'b1;
    if (write_enable)
      for (int b = 0; b < BYTES; b++)
        if (WIDTH == 9 || enables[b]) reference[write_address][9*b +: 9] <= write_data[9*b +: 9];
  end

  // random traffic on a small address range, so that reads meet writes
  always @(negedge clk) begin
    write_enable = $urandom_range(0, 1) == 1;
    write_address = ABITS'($urandom_range(0, 15));
    read_address = ABITS'($urandom_range(0, 15));
    write_data = {$urandom, $urandom};
    enables = 4'($urandom);
    noise = 14'($urandom);
  end

endmodule

module dp16kd_tb;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int errors [3];
  int reads [3];

  dp16kd_port #(.WIDTH(9))  narrow (.clk(clk), .errors(errors[0]), .reads(reads[0]));
  dp16kd_port #(.WIDTH(18)) half (.clk(clk), .errors(errors[1]), .reads(reads[1]));
  dp16kd_port #(.WIDTH(36)) full (.clk(clk), .errors(errors[2]), .reads(reads[2]));

  initial begin
    #100005;
    if (errors[0] + errors[1] + errors[2] == 0 && reads[0] > 9000 && reads[1] > 9000 && reads[2] > 9000)
      $display("PASS dp16kd: %0d, %0d and %0d reads at 9, 18 and 36 bits", reads[0], reads[1], reads[2]);
    else
      $display("FAIL dp16kd: %0d, %0d and %0d errors in %0d, %0d and %0d reads at 9, 18 and 36 bits",
               errors[0], errors[1], errors[2], reads[0], reads[1], reads[2]);
    $finish;
  end

endmodule
