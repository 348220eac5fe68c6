`timescale 1ns / 1ps

// capture training of one receive lane against eye maps given tap by tap,
// on every partner lane number and both line polarities
module rx_train_tb;
  import router_pkg::*;
  import code8b10b_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #3.333 clk = !clk;

  int failures = 0;

  task automatic check(input bit condition, input string label, input string detail);
    if (!condition) begin
      failures++;
      $display("%t FAIL %s: %s", $realtime, label, detail);
    end
  endtask

  // receiver
  logic [3:0]  q = '0;
  logic        delay_loadn;
  logic        delay_move;
  logic        delay_direction;
  logic        command_valid = 1'b0;
  logic [1:0]  command_op = '0;
  logic        command_tag = 1'b0;
  logic        result_valid;
  logic        result_ok;
  logic        result_tag;
  logic [6:0]  result_tap;
  logic        result_polarity;
  logic        in_sync;
  logic [1:0]  init_type;
  logic        data_seen;
  logic        los_event;
  logic        burst_event;
  logic        symbol_error;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic [3:0]  rx_k;

  lane_rx_fabric dut (
    .clk              (clk),
    .rst              (rst),
    .q                (q),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .active           (1'b0),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_tag      (command_tag),
    .command_tap      (7'd0),
    .command_polarity (1'b0),
    .result_valid     (result_valid),
    .result_ok        (result_ok),
    .result_tag       (result_tag),
    .result_tap       (result_tap),
    .result_polarity  (result_polarity),
    .in_sync          (in_sync),
    .init_type        (init_type),
    .data_seen        (data_seen),
    .los_event        (los_event),
    .burst_event      (burst_event),
    .symbol_error     (symbol_error),
    .fifo_overflow    (1'b0),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .rx_k             (rx_k)
  );

  // delay line: the tap as the DELAYF steps it
  int tap = 0;

  always @(negedge delay_loadn)
    tap = 0;

  always @(posedge delay_move)
    if (delay_loadn) begin
      if (!delay_direction && tap < 127)
        tap++;
      else if (delay_direction && tap > 0)
        tap--;
    end

  // eye map of the scenario: a noisy tap flips bits, a dead tap sees no signal
  bit       noisy [128];
  bit       dead  [128];
  bit       inverted_line = 1'b0;
  word_t    word_sent;

  // partner stream, one word repeated
  function automatic logic [10:0] encode(input logic [7:0] value, input logic k, input logic rd);
    head_form_t head;
    logic [4:0] tail;
    head = head_form(value[4:0], k);
    tail = tail_form(value[7:5], head.k28, rd ? head.alternate_plus : head.alternate_minus,
                     rd ? head.rd6_plus : head.rd6_minus);
    return {pack_symbol(rd ? head.six_plus : head.six_minus, tail[4:1]), tail[0]};
  endfunction

  bit   line_bits [$];
  int   byte_index = 0;
  logic line_rd    = 1'b0;

  always @(posedge clk) begin
    logic [3:0] group;
    while (line_bits.size() < 4) begin
      logic [10:0] coded;
      coded = encode(word_sent.data[8*byte_index +: 8], word_sent.k[byte_index], line_rd);
      line_rd = coded[0];
      for (int i = 0; i < 10; i++)
        line_bits.push_back(coded[1 + i]);
      byte_index = (byte_index + 1) % 4;
    end
    for (int i = 0; i < 4; i++) begin
      group[i] = line_bits.pop_front();
      if (noisy[tap] && ($urandom % 16) == 0)
        group[i] = !group[i];
    end
    q <= dead[tap] ? 4'b0000 : group ^ {4{inverted_line}};
  end

  // expected choice, from the eye map alone
  localparam int MIN_EYE = 10;

  function automatic int expected_tap(output bit ok);
    int starts [$];
    int ends [$];
    int best;
    int best_length;
    int start;
    start = -1;
    for (int t = 0; t <= 128; t++) begin
      bit good;
      good = t < 128 && !noisy[t] && !dead[t];
      if (good && start < 0)
        start = t;
      if (!good && start >= 0) begin
        starts.push_back(start);
        ends.push_back(t - 1);
        start = -1;
      end
    end

    // bounded runs first, then runs touching either end of the delay line
    for (int pass = 0; pass < 2; pass++) begin
      best        = -1;
      best_length = 0;
      foreach (starts[r]) begin
        bit bounded;
        bounded = starts[r] > 0 && ends[r] < 127;
        if (bounded == (pass == 0) && ends[r] - starts[r] + 1 > best_length) begin
          best        = r;
          best_length = ends[r] - starts[r] + 1;
        end
      end
      if (best_length >= MIN_EYE) begin
        ok = 1'b1;
        return starts[best] + (best_length - 1) / 2;
      end
    end
    ok = 1'b0;
    return 0;
  endfunction

  task automatic command(input logic [1:0] op);
    @(posedge clk);
    command_valid <= 1'b1;
    command_op    <= op;
    command_tag   <= !command_tag;
    @(posedge clk);
    command_valid <= 1'b0;
  endtask

  // one training run on an eye map given as noisy and dead tap ranges
  task automatic train(input string name, input logic [1:0] lane, input bit inverted,
                       input int noisy_ranges [$], input int dead_ranges [$]);
    bit      ok;
    int      centre;
    realtime limit;

    foreach (noisy[t]) begin
      noisy[t] = 1'b0;
      dead[t]  = 1'b0;
    end
    for (int r = 0; r + 1 < noisy_ranges.size(); r += 2)
      for (int t = noisy_ranges[r]; t <= noisy_ranges[r + 1]; t++)
        noisy[t] = 1'b1;
    for (int r = 0; r + 1 < dead_ranges.size(); r += 2)
      for (int t = dead_ranges[r]; t <= dead_ranges[r + 1]; t++)
        dead[t] = 1'b1;
    inverted_line = inverted;
    word_sent     = init_word(2'd1, lane);
    centre        = expected_tap(ok);

    command(2'd2);
    limit = $realtime + 5ms;
    while (!result_valid && $realtime < limit)
      @(posedge clk);
    if (!result_valid) begin
      check(1'b0, "training", $sformatf("%s: no result", name));
      return;
    end
    $display("%t %s: lane %0d inverted %0d gave ok %0d tap %0d polarity %0d, expected ok %0d tap %0d",
             $realtime, name, lane, inverted, result_ok, result_tap, result_polarity, ok, centre);
    check(result_ok == ok, "training", $sformatf("%s: result %0d, expected %0d", name, result_ok,
                                                 ok));
    if (ok) begin
      check(int'(result_tap) == centre, "centre",
            $sformatf("%s: tap %0d, expected %0d", name, result_tap, centre));
      check(result_polarity == inverted, "polarity",
            $sformatf("%s: polarity %0d on a line inverted %0d", name, result_polarity,
                      inverted));
    end
  endtask

  // after training: INIT words need D21.5 in byte 2, other K28.5 words pass on
  int    passed_on = 0;
  word_t last_passed;

  always @(posedge clk)
    if (rx_valid) begin
      passed_on++;
      last_passed = {rx_k, rx_data};
    end

  task automatic init_detection();
    word_t old_form;
    old_form = control_word(K_INIT, 8'h81, 8'h00);

    repeat (400) @(posedge clk);
    check(in_sync, "init", "not in sync after training");

    word_sent = init_word(2'd2, 2'd2);
    passed_on = 0;
    repeat (400) @(posedge clk);
    check(init_type == 2'd2 && passed_on == 0, "init",
          $sformatf("INIT2 words: type %0d, %0d words passed on", init_type, passed_on));

    word_sent = old_form;
    passed_on = 0;
    repeat (1000) @(posedge clk);
    check(init_type == 2'd0 && passed_on > 0 && last_passed == old_form, "init",
          $sformatf("K28.5 words without D21.5: type %0d, %0d words passed on, last %09x",
                    init_type, passed_on, last_passed));
  endtask

  initial begin
    int no_ranges [$];
    word_sent = init_word(2'd1, 2'd0);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (100) @(posedge clk);

    no_ranges = {};

    // the shorter bounded run wins over a longer run cut by tap 0 or 127
    train("bounded first", 2'd2, 1'b1, '{10, 14, 40, 44}, no_ranges);
    train("longest bounded", 2'd1, 1'b1, '{5, 9, 100, 104}, '{40, 44});
    train("first of equal runs", 2'd0, 1'b1, '{10, 12, 30, 32, 50, 52}, no_ranges);

    // no bounded run of 10 taps: the longest run at either end
    train("edges only", 2'd3, 1'b1, '{60, 66}, no_ranges);
    train("short bounded", 2'd3, 1'b0, '{50, 52, 57, 60}, no_ranges);
    train("clean line", 2'd2, 1'b0, no_ranges, no_ranges);

    // nothing long enough
    train("no eye", 2'd1, 1'b0, '{5, 59, 65, 127}, no_ranges);

    // eye boundary: 9 error-free taps fail, 10 pass, and a bounded run of 9
    // gives way to a longer run at tap 0
    train("eye of 9 taps", 2'd0, 1'b0, '{0, 59, 69, 127}, no_ranges);
    train("eye of 10 taps", 2'd1, 1'b1, '{0, 59, 70, 127}, no_ranges);
    train("eye of 9 taps beside 12 at tap 0", 2'd2, 1'b0, '{12, 59, 69, 127}, no_ranges);

    // settings from a clean training, then words after it
    train("before words", 2'd2, 1'b0, '{0, 30, 94, 127}, no_ranges);
    init_detection();

    if (failures == 0)
      $display("PASS rx training");
    else
      $fatal(1, "rx training: %0d failures", failures);
    $finish;
  end

endmodule
