module event_trace #(
  parameter int LANES = 12,
  parameter int PORTS = 3,
  parameter int DEPTH = 1024,
  localparam int LANE_CODES = 7,
  localparam int PORT_CODES = 12,
  localparam int EVENTS = LANE_CODES * LANES + PORT_CODES * PORTS,
  localparam int LEVEL  = $clog2(DEPTH + 1)
) (
  input  logic              clk,
  input  logic              rst,

  // lane events by lane number, port events by port number
  input  logic [LANES-1:0]  lane_left_active,
  input  logic [LANES-1:0]  lane_reached_active,
  input  logic [LANES-1:0]  lane_los,
  input  logic [LANES-1:0]  lane_burst,
  input  logic [LANES-1:0]  lane_reload,
  input  logic [LANES-1:0]  lane_failed,
  input  logic [PORTS-1:0]  port_up,
  input  logic [PORTS-1:0]  port_disconnected,
  input  logic [PORTS-1:0]  port_map_switch,
  input  logic [PORTS-1:0]  port_resync,
  input  logic [PORTS-1:0]  port_retry_timeout,
  input  logic [PORTS-1:0]  port_parity_error,
  input  logic [PORTS-1:0]  port_malformed,
  input  logic [PORTS-1:0]  port_no_route,
  input  logic [PORTS-1:0]  port_discard,
  input  logic [PORTS-1:0]  port_bc_drop,
  input  logic [LANES-1:0]  lane_scrub,
  input  logic [PORTS-1:0]  port_clock_lost,
  input  logic [PORTS-1:0]  port_clock_returned,

  input  logic [15:0]       time_low,

  input  logic              pop,
  output logic [31:0]       head,
  output logic [LEVEL-1:0]  level,
  output logic              overflow
);

  localparam int ADDR = $clog2(DEPTH);

  // event codes in recording order, lane groups then port groups
  localparam logic [7*LANE_CODES-1:0] LANE_CODE = {7'h30, 7'h06, 7'h05, 7'h04, 7'h03, 7'h02, 7'h01};
  localparam logic [7*PORT_CODES-1:0] PORT_CODE = {7'h32, 7'h31, 7'h22, 7'h21, 7'h20, 7'h16,
                                                   7'h15, 7'h14, 7'h13, 7'h12, 7'h11, 7'h10};

  // One vector holds every event source, ordered by code and then by source,
  // so the lowest set bit is the next entry to record.
  logic [EVENTS-1:0] events;

  assign events = {port_clock_returned, port_clock_lost, lane_scrub, port_bc_drop, port_discard,
                   port_no_route,
                   port_malformed, port_parity_error, port_retry_timeout, port_resync,
                   port_map_switch, port_disconnected, port_up, lane_failed, lane_reload,
                   lane_burst, lane_los, lane_reached_active, lane_left_active};

  function automatic logic [14:0] code_and_source(input int index);
    int group;
    int member;
    if (index < 6 * LANES) begin
      group  = index / LANES;
      member = index % LANES;
      return {LANE_CODE[7*group +: 7], 8'(member)};
    end else if (index < 6 * LANES + 10 * PORTS) begin
      group  = (index - 6 * LANES) / PORTS;
      member = (index - 6 * LANES) % PORTS;
      return {PORT_CODE[7*group +: 7], 8'(8'h10 + member)};
    end else if (index < 7 * LANES + 10 * PORTS) begin
      member = index - 6 * LANES - 10 * PORTS;
      return {LANE_CODE[7*6 +: 7], 8'(member)};
    end else begin
      group  = 10 + (index - 7 * LANES - 10 * PORTS) / PORTS;
      member = (index - 7 * LANES - 10 * PORTS) % PORTS;
      return {PORT_CODE[7*group +: 7], 8'(8'h10 + member)};
    end
  endfunction

  // Events that arrive while a batch is recorded gather in the next batch.
  // A batch takes the time of its first event. A repeat of one event while
  // it waits in a batch is merged into that entry.
  logic [EVENTS-1:0] batch;
  logic [EVENTS-1:0] gather;
  logic [15:0]       batch_time;
  logic [15:0]       gather_time;
  logic [EVENTS-1:0] lowest;
  logic [14:0]       lowest_entry;
  logic              batch_empty;

  assign batch_empty = batch == '0;
  assign lowest      = batch & ~(batch - 1'b1);

  always_comb begin
    lowest_entry = '0;
    for (int i = 0; i < EVENTS; i++)
      if (lowest[i])
        lowest_entry = lowest_entry | code_and_source(i);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      batch       <= '0;
      gather      <= '0;
      batch_time  <= '0;
      gather_time <= '0;
    end else if (batch_empty) begin
      batch      <= gather | events;
      gather     <= '0;
      batch_time <= gather != '0 ? gather_time : time_low;
    end else begin
      batch  <= batch & ~lowest;
      gather <= gather | events;
      if (gather == '0)
        gather_time <= time_low;
    end

  // entry write
  logic        entry_valid;
  logic [30:0] entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_valid <= 1'b0;
      entry       <= '0;
    end else begin
      entry_valid <= !batch_empty;
      entry       <= {lowest_entry, batch_time};
    end

  // ring of entries
  logic [ADDR-1:0] write_pointer;
  logic [ADDR-1:0] read_pointer;
  logic            full;
  logic            store;
  logic            remove;
  logic            removed;
  logic [30:0]     ram_rdata;

  assign full   = level == LEVEL'(DEPTH);
  assign store  = entry_valid && !full;
  assign remove = pop && level != '0;

  ram_sdp #(
    .WIDTH (31),
    .DEPTH (DEPTH)
  ) u_ram (
    .wclk  (clk),
    .wen   (store),
    .waddr (write_pointer),
    .wdata (entry),
    .rclk  (clk),
    .ren   (1'b1),
    .raddr (read_pointer),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      overflow      <= 1'b0;
      removed       <= 1'b0;
    end else begin
      if (store)
        write_pointer <= write_pointer + 1'b1;
      if (remove)
        read_pointer <= read_pointer + 1'b1;
      level    <= level + LEVEL'(store) - LEVEL'(remove);
      overflow <= entry_valid && full;
      removed  <= remove;
    end

  // an entry read from an empty trace is zero
  assign head = removed ? {1'b1, ram_rdata} : '0;

endmodule
