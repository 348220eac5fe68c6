module supervisor #(
  parameter int LANES        = 12,
  parameter int SCRUB_PERIOD = 1024
) (
  input  logic                clk,
  input  logic                rst,

  // lane phys
  input  logic [LANES-1:0]    attempt_failed,
  input  logic [LANES-1:0]    lane_active,
  input  logic [LANES-1:0]    trained,
  input  logic [7*LANES-1:0]  live_tap,
  input  logic [LANES-1:0]    live_polarity,
  output logic [LANES-1:0]    set_strobe,
  output logic [7*LANES-1:0]  set_tap,
  output logic [LANES-1:0]    set_polarity,
  output logic [LANES-1:0]    lane_reset,

  // register file
  input  logic [LANES-1:0]    settings_lock,
  input  logic [LANES-1:0]    protected_write,
  input  logic [9:0]          protected_wdata,
  input  logic [LANES-1:0]    host_set_strobe,
  input  logic [7*LANES-1:0]  host_set_tap,
  input  logic [LANES-1:0]    host_set_polarity,
  input  logic [LANES-1:0]    host_lane_reset,
  output logic [10*LANES-1:0] protected_settings,
  output logic [2*LANES-1:0]  attempts,
  output logic [LANES-1:0]    reload,
  output logic [LANES-1:0]    scrub_corrected
);

  localparam int         SCRUB_BITS = $clog2(SCRUB_PERIOD);
  localparam logic [9:0] ENTRY_MASK = 10'h37F;

  // the three copies of the protected settings, lane n in [10n +: 10]:
  // 6:0 tap, 8 polarity, 9 valid
  logic [10*LANES-1:0] copy_a;
  logic [10*LANES-1:0] copy_b;
  logic [10*LANES-1:0] copy_c;
  logic [10*LANES-1:0] voted;

  assign voted              = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);
  assign protected_settings = voted;

  // scrub schedule, lane n in cycle n of every period
  logic [SCRUB_BITS-1:0] scrub_count;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      scrub_count <= '0;
    else
      scrub_count <= scrub_count + 1'b1;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [9:0] entry;
    logic [9:0] trained_entry;
    logic       scrub_now;
    logic       mismatch;
    logic       reload_now;

    assign entry         = voted[10*n +: 10];
    assign trained_entry = {1'b1, live_polarity[n], 1'b0, live_tap[7*n +: 7]};
    assign scrub_now     = scrub_count == SCRUB_BITS'(n);
    assign mismatch      = copy_a[10*n +: 10] != entry || copy_b[10*n +: 10] != entry ||
                           copy_c[10*n +: 10] != entry;

    // protected copy, host first, then training, then the scrub
    // The copies are always written alike, so without keep synthesis merges
    // them into one.
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        copy_a[10*n +: 10] <= '0;
        copy_b[10*n +: 10] <= '0;
        copy_c[10*n +: 10] <= '0;
        scrub_corrected[n] <= 1'b0;
      end else begin
        scrub_corrected[n] <= 1'b0;
        if (protected_write[n]) begin
          copy_a[10*n +: 10] <= protected_wdata & ENTRY_MASK;
          copy_b[10*n +: 10] <= protected_wdata & ENTRY_MASK;
          copy_c[10*n +: 10] <= protected_wdata & ENTRY_MASK;
        end else if (trained[n] && !settings_lock[n]) begin
          copy_a[10*n +: 10] <= trained_entry;
          copy_b[10*n +: 10] <= trained_entry;
          copy_c[10*n +: 10] <= trained_entry;
        end else if (scrub_now) begin
          copy_a[10*n +: 10] <= entry;
          copy_b[10*n +: 10] <= entry;
          copy_c[10*n +: 10] <= entry;
          scrub_corrected[n] <= mismatch;
        end
      end

    // failed attempts in a row
    // A reload followed by three more failed attempts without ACTIVE did not
    // help, so the lane is left failed (attempts read 3) instead of being
    // reloaded again. A training or a host write to the lane's settings,
    // protected copy or lane reset releases it and allows a reload again.
    logic reloaded;
    logic give_up;
    logic release_lane;

    assign release_lane = trained[n] || host_set_strobe[n] || protected_write[n] || host_lane_reset[n];
    assign reload_now   = attempt_failed[n] && !lane_active[n] && attempts[2*n +: 2] == 2'd2 && !reloaded;
    assign give_up      = attempt_failed[n] && !lane_active[n] && attempts[2*n +: 2] == 2'd2 && reloaded;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        attempts[2*n +: 2] <= 2'd0;
      else if (lane_active[n] || reload_now)
        attempts[2*n +: 2] <= 2'd0;
      else if (give_up)
        attempts[2*n +: 2] <= 2'd3;
      else if (attempts[2*n +: 2] == 2'd3) begin
        if (release_lane)
          attempts[2*n +: 2] <= 2'd0;
      end else if (attempt_failed[n])
        attempts[2*n +: 2] <= attempts[2*n +: 2] + 2'd1;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        reloaded <= 1'b0;
      else if (lane_active[n] || release_lane)
        reloaded <= 1'b0;
      else if (reload_now)
        reloaded <= 1'b1;

    // live settings to the lane phy
    // A reload and a host write in the same cycle give one strobe with the
    // host value, so the host write is the one left live. A voted copy
    // without its valid bit is never loaded and the lane only restarts.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        set_strobe[n]     <= 1'b0;
        set_tap[7*n +: 7] <= '0;
        set_polarity[n]   <= 1'b0;
        lane_reset[n]     <= 1'b0;
        reload[n]         <= 1'b0;
      end else begin
        set_strobe[n] <= host_set_strobe[n] || (reload_now && entry[9]);
        lane_reset[n] <= host_lane_reset[n] || reload_now;
        reload[n]     <= reload_now && entry[9];
        if (host_set_strobe[n]) begin
          set_tap[7*n +: 7] <= host_set_tap[7*n +: 7];
          set_polarity[n]   <= host_set_polarity[n];
        end else if (reload_now) begin
          set_tap[7*n +: 7] <= entry[6:0];
          set_polarity[n]   <= entry[8];
        end
      end
  end

endmodule
