`timescale 1ps / 1fs

module tb_fourstate;

  // schedule, in ps
  localparam realtime RESET_START   = 1.0e3;
  localparam realtime RESET_END     = 2.0e6;
  localparam realtime CHECK_START   = 1.0e6;
  localparam realtime RELEASE_LIMIT = 60.0e6;

  localparam realtime OSC_HALF    = 20000.0;
  localparam realtime RX_CLK_HALF = 1666.667;
  localparam realtime BIT_TIME    = 1666.667;
  localparam realtime FINE_STEP   = 833.0;
  localparam realtime SCK_HALF    = 100.0e3;

  localparam logic [31:0] ID_VALUE = 32'h534B5231;

  // run length, +run_us=N to change it
  realtime RUN_END = 40.0e6;

  logic       osc_clk  = 1'b0;
  logic       reset_n;
  logic       spi_sck  = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire  [4:0] status;

  logic [2:0] rx_clk = 3'b000;
  logic [3:0] port0_rx_data = 4'b0000;
  logic [3:0] port1_rx_data = 4'b0000;
  logic [3:0] port2_rx_data = 4'b0000;
  wire        port0_tx_clk, port1_tx_clk, port2_tx_clk;
  wire  [3:0] port0_tx_data, port1_tx_data, port2_tx_data;

  router_top dut (
    .osc_clk       (osc_clk),
    .reset_n       (reset_n),
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .status        (status),
    .port0_rx_clk  (rx_clk[0]),
    .port0_rx_data (port0_rx_data),
    .port0_tx_clk  (port0_tx_clk),
    .port0_tx_data (port0_tx_data),
    .port1_rx_clk  (rx_clk[1]),
    .port1_rx_data (port1_rx_data),
    .port1_tx_clk  (port1_tx_clk),
    .port1_tx_data (port1_tx_data),
    .port2_rx_clk  (rx_clk[2]),
    .port2_rx_data (port2_rx_data),
    .port2_tx_clk  (port2_tx_clk),
    .port2_tx_data (port2_tx_data)
  );

  // oscillator and board reset; reset_n is unknown until 1 ns, before any
  // clock edge, so that no register is set by a clock ahead of its reset
  always #(OSC_HALF) osc_clk = !osc_clk;

  initial begin
    #(RESET_START) reset_n = 1'b0;
    #(RESET_END - RESET_START) reset_n = 1'b1;
  end

  // forwarded receive clocks, each port at its own phase
  for (genvar p = 0; p < 3; p++) begin : g_rx_clock
    initial begin
      #(500.0 * p + 10.0e3);
      forever #(RX_CLK_HALF) rx_clk[p] = !rx_clk[p];
    end
  end

  // receive lanes: port 0 toggles every bit, port 1 every five bits, port 2
  // stays low so that its lanes see a loss of signal
  initial begin
    #(10.0e3 + BIT_TIME / 2.0);
    forever begin
      #(BIT_TIME) port0_rx_data = ~port0_rx_data;
    end
  end

  initial begin
    #(10.0e3 + BIT_TIME / 2.0 + 700.0);
    forever begin
      #(5.0 * BIT_TIME) port1_rx_data = ~port1_rx_data;
    end
  end

  // top-level outputs, in pin order of the interface reference
  localparam int OUTPUTS = 21;

  wire [OUTPUTS-1:0] outputs = {
    port2_tx_data, port2_tx_clk, port1_tx_data, port1_tx_clk, port0_tx_data, port0_tx_clk,
    status, spi_miso
  };

  function automatic string output_name(int i);
    int port;
    int pin;
    if (i == 0) return "spi_miso";
    if (i <= 5) return $sformatf("status[%0d]", i - 1);
    port = (i - 6) / 5;
    pin = (i - 6) % 5;
    if (pin == 0) return $sformatf("port%0d_tx_clk", port);
    return $sformatf("port%0d_tx_data[%0d]", port, pin - 1);
  endfunction

  function automatic real now_us();
    return $realtime / 1.0e6;
  endfunction

  // a time in us, or "never" for a time not yet taken (negative)
  function automatic string time_text(realtime at);
    if (at < 0.0) return "never";
    return $sformatf("%0.3f us", at / 1.0e6);
  endfunction

  int failures = 0;

  task automatic verdict(string name, bit pass, string figures);
    $display("%s %s: %s", pass ? "PASS" : "FAIL", name, figures);
    if (!pass) failures++;
  endtask

  // unknown levels, sampled on every clk_osc edge and, between them, every
  // 0.833 ns, because the osc edges see only one bit slot in four of a lane;
  // before CHECK_START they are only noted
  bit      checking = 1'b0;
  longint  osc_samples = 0;
  longint  fine_samples = 0;
  longint  osc_unknown = 0;
  longint  fine_unknown = 0;
  realtime first_unknown = -1.0;
  realtime last_unknown = -1.0;
  realtime unknown_before = -1.0;
  bit [OUTPUTS-1:0] unknown_seen = '0;

  function automatic string unknown_span();
    if (first_unknown < 0.0) return "";
    return $sformatf(", from %0.3f to %0.3f us", first_unknown / 1.0e6, last_unknown / 1.0e6);
  endfunction

  task automatic sample(input bit at_osc);
    logic [OUTPUTS-1:0] now_value;
    now_value = outputs;
    if (!checking) begin
      if ($isunknown(now_value)) unknown_before = $realtime;
    end else begin
      if (at_osc) osc_samples++;
      else        fine_samples++;
      if ($isunknown(now_value)) begin
        if (at_osc) osc_unknown++;
        else        fine_unknown++;
        if (first_unknown < 0.0) first_unknown = $realtime;
        last_unknown = $realtime;
        for (int i = 0; i < OUTPUTS; i++)
          if ($isunknown(now_value[i]) && !unknown_seen[i]) begin
            unknown_seen[i] = 1'b1;
            $display("%0.3f us: %s is %b", now_us(), output_name(i), now_value[i]);
          end
      end
    end
  endtask

  always @(osc_clk) sample(1'b1);

  initial begin
    #(FINE_STEP / 2.0);
    forever #(FINE_STEP) sample(1'b0);
  end

  initial begin
    #(CHECK_START);
    checking = 1'b1;
  end

  // every transmit pin must change once the transmitters run, so that the
  // check cannot pass on pins that never left reset
  bit [OUTPUTS-1:0]   toggled = '0;
  bit                 transmit_running = 1'b0;
  logic [OUTPUTS-1:0] previous_outputs;

  always @(outputs) begin
    if (transmit_running)
      for (int i = 0; i < OUTPUTS; i++)
        if (outputs[i] !== previous_outputs[i] && !$isunknown(outputs[i]) && !$isunknown(previous_outputs[i]))
          toggled[i] = 1'b1;
    previous_outputs = outputs;
  end

  // reset releases after the board reset
  realtime lock_time = -1.0;
  realtime core_release = -1.0;
  realtime tx_release [12];
  realtime rx_release [3];

  initial begin
    for (int n = 0; n < 12; n++) tx_release[n] = -1.0;
    for (int p = 0; p < 3; p++) rx_release[p] = -1.0;
  end

  always @(dut.pll_locked)
    if (dut.pll_locked === 1'b1 && lock_time < 0.0 && $realtime > RESET_END) lock_time = $realtime;

  always @(dut.rst_core)
    if (dut.rst_core === 1'b0 && core_release < 0.0 && $realtime > RESET_END) core_release = $realtime;

  for (genvar n = 0; n < 12; n++) begin : g_tx_release
    always @(dut.g_lane[n].lane_rst_tx)
      if (dut.g_lane[n].lane_rst_tx === 1'b0 && tx_release[n] < 0.0 && $realtime > RESET_END)
        tx_release[n] = $realtime;
  end

  for (genvar p = 0; p < 3; p++) begin : g_rx_release
    always @(dut.rst_rx[p])
      if (dut.rst_rx[p] === 1'b0 && rx_release[p] < 0.0 && $realtime > RESET_END)
        rx_release[p] = $realtime;
  end

  function automatic bit tx_released();
    for (int n = 0; n < 12; n++) if (tx_release[n] < 0.0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit rx_released();
    for (int p = 0; p < 3; p++) if (rx_release[p] < 0.0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic realtime last_tx_release();
    realtime latest = 0.0;
    for (int n = 0; n < 12; n++) if (tx_release[n] > latest) latest = tx_release[n];
    return latest;
  endfunction

  // spi master, mode 0, msb first, 5 MHz
  task automatic spi_frame(input int bits, input logic [55:0] mosi, output logic [55:0] miso);
    miso = 'x;
    spi_cs_n = 1'b0;
    #(2.0 * SCK_HALF);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = mosi[55 - i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      miso[55 - i] = spi_miso;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCK_HALF);
  endtask

  // main sequence
  initial begin
    logic [55:0] answer;
    int          run_us;

    if ($value$plusargs("run_us=%d", run_us)) RUN_END = 1.0e6 * run_us;
    $display("four-state run: reset_n low from %0.1f to %0.1f us, outputs checked from %0.1f to %0.1f us",
             RESET_START / 1.0e6, RESET_END / 1.0e6, CHECK_START / 1.0e6, RUN_END / 1.0e6);

    // core and transmit resets
    while (!(core_release >= 0.0 && tx_released()) && $realtime < RELEASE_LIMIT) #(100.0e3);
    verdict("core_tx_release", core_release >= 0.0 && tx_released(),
            $sformatf("PLL lock at %s, rst_core released at %s, rst_tx of the last lane at %s",
                      time_text(lock_time), time_text(core_release),
                      time_text(tx_released() ? last_tx_release() : -1.0)));
    if (tx_released()) fork
      begin
        #(1.0e6);
        transmit_running = 1'b1;
      end
    join_none

    // identity over spi once the core is ready
    while (status[0] !== 1'b1 && $realtime < RELEASE_LIMIT) #(100.0e3);
    verdict("core_ready", status[0] === 1'b1, $sformatf("status[0] high at %0.2f us", now_us()));
    if (status[0] === 1'b1) begin
      spi_frame(56, {1'b1, 15'h000, 40'd0}, answer);
      verdict("spi_id", answer[55:51] === 5'b10100 && answer[48] === 1'b1 && answer[47:40] === 8'h00 &&
              answer[39:32] === 8'hA5 && answer[31:0] === ID_VALUE,
              $sformatf("status %02h, pad %02h, turnaround %02h, ID %08h (expected %08h), done at %0.2f us",
                        answer[55:48], answer[47:40], answer[39:32], answer[31:0], ID_VALUE, now_us()));
    end

    // receive resets
    while (!rx_released() && $realtime < RELEASE_LIMIT) #(100.0e3);
    verdict("rx_release", rx_released(),
            $sformatf("rst_rx of ports 0, 1 and 2 released at %s, %s and %s", time_text(rx_release[0]),
                      time_text(rx_release[1]), time_text(rx_release[2])));

    if ($realtime < RUN_END) #(RUN_END - $realtime);
    checking = 1'b0;

    // unknown outputs
    verdict("samples", osc_samples >= longint'((RUN_END - CHECK_START) / OSC_HALF) - 2,
            $sformatf("%0d clk_osc edges and %0d fine samples from %0.1f us; last unknown output before that at %s",
                      osc_samples, fine_samples, CHECK_START / 1.0e6, time_text(unknown_before)));
    verdict("no_unknown_at_osc", osc_unknown == 0,
            $sformatf("%0d of %0d clk_osc samples with an unknown output%s", osc_unknown, osc_samples,
                      unknown_span()));
    verdict("no_unknown_fine", fine_unknown == 0,
            $sformatf("%0d of %0d fine samples with an unknown output%s", fine_unknown, fine_samples,
                      unknown_span()));
    verdict("outputs_toggle", toggled[OUTPUTS-1:6] == '1,
            $sformatf("transmit pins that changed, port 2 data[3] to port 0 clock: %b", toggled[OUTPUTS-1:6]));
    verdict("status_idle", status === 5'b00001,
            $sformatf("status %b at the end, ready and no port up without a partner", status));

    if (failures == 0) $display("PASS fourstate: every check passed, %0.1f us simulated", now_us());
    else               $display("FAIL fourstate: %0d checks failed", failures);
    if (failures != 0) $fatal(1, "four-state checks failed");
    $finish;
  end

endmodule
