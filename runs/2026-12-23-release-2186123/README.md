# Release run of commit 2186123

Written by `scripts/release.sh` (`make release`), started 2026-12-23T04:25Z on commit 2186123
with 0 changed tracked files. Each part below ran from committed files;
its log stayed in the build folder.

    part           result   wall
    checks         pass       13 s
    synth          pass      533 s
    top-build      pass      826 s
    unit           pass     1219 s
    model          pass     2263 s
    fourstate      pass       62 s
    common-faults  pass      480 s
    mutants        pass      569 s
    ooc            pass      701 s
    seed-4         pass      935 s
    seed-3         pass      937 s
    seed-2         pass      938 s
    seed-1         pass     1051 s
    top-all        FAIL     2986 s
    coverage       pass     4701 s
    rates          FAIL     1211 s
    netlist        pass    15048 s

Seed 1, place and route

    clk_rx[0]    164.66 MHz against  150.0 MHz  met
    clk_rx[1]    165.78 MHz against  150.0 MHz  met
    clk_rx[2]    174.37 MHz against  150.0 MHz  met
    osc_clk      145.39 MHz against   25.0 MHz  met
    TRELLIS_COMB  64977/  83640
    TRELLIS_FF    33993/  83640
    TRELLIS_RAMW  305/  10455
    DP16KD        99/    208
    ECLKSYNCB     5/     10
    ECLKBRIDGECS  1/      2
    CLKDIVF       3/      4
    timing: met on every clock

Seed 1, hold and crossings

    Longest path of each clock against nextpnr:
      clk_osc    nextpnr   6.878 ns (145.39 MHz)  here   6.878 ns  same
      clk_core   nextpnr  11.939 ns (83.76 MHz)  here  11.939 ns  same
      clk_tx     nextpnr   6.295 ns (158.86 MHz)  here   6.295 ns  same
      clk_rx[0]  nextpnr   6.073 ns (164.66 MHz)  here   6.073 ns  same
      clk_rx[1]  nextpnr   6.032 ns (165.78 MHz)  here   6.032 ns  same
      clk_rx[2]  nextpnr   5.735 ns (174.37 MHz)  here   5.735 ns  same
    
    Checked pins left to other budgets: 12 IOLOGIC.DI
    Checked pins reached from no register: 12 IOLOGIC.SLIP from constant, 3 IOLOGIC.TXDATA1 from constant, 3 IOLOGIC.TXDATA3 from constant, 108 TRELLIS_COMB.WAD2 from constant, 108 TRELLIS_COMB.WAD3 from constant, 191 TRELLIS_COMB.WD from constant, 2 TRELLIS_FF.DI from constant, 316 TRELLIS_FF.M from constant
    
    Slack is the least fast-corner arrival from a register of the same clock (clock-to-out, routing and logic, all minima of the SDF that nextpnr-ecp5 writes) less the hold time of the pin and the assumed skew of the clock tree below the point where the two clock paths divide. nextpnr gives every global clock arc zero delay, so that skew is the whole clock term. "No skew" is the least slack without it. From the Trellis timing database: IDDRX2F outputs at 353 ps after the clock, LUT RAM outputs at 706 ps after the write clock, and the carry arcs of 7628 upper CCU2 halves, which the SDF of a reloaded design times as lower halves. Pins also reached from another clock are counted under crossing, and those paths belong to the crossing report.
    
    hold: pass

Seed 2, place and route

    clk_rx[0]    151.65 MHz against  150.0 MHz  met
    clk_rx[1]    161.52 MHz against  150.0 MHz  met
    clk_rx[2]    158.00 MHz against  150.0 MHz  met
    osc_clk      136.84 MHz against   25.0 MHz  met
    TRELLIS_COMB  64977/  83640
    TRELLIS_FF    33993/  83640
    TRELLIS_RAMW  305/  10455
    DP16KD        99/    208
    ECLKSYNCB     5/     10
    ECLKBRIDGECS  1/      2
    CLKDIVF       3/      4
    timing: met on every clock

Seed 2, hold and crossings

    Longest path of each clock against nextpnr:
      clk_osc    nextpnr   7.308 ns (136.84 MHz)  here   7.308 ns  same
      clk_core   nextpnr  13.116 ns (76.24 MHz)  here  13.117 ns  same
      clk_tx     nextpnr   6.475 ns (154.44 MHz)  here   6.475 ns  same
      clk_rx[0]  nextpnr   6.594 ns (151.65 MHz)  here   6.594 ns  same
      clk_rx[1]  nextpnr   6.191 ns (161.52 MHz)  here   6.191 ns  same
      clk_rx[2]  nextpnr   6.329 ns (158.00 MHz)  here   6.329 ns  same
    
    Checked pins left to other budgets: 12 IOLOGIC.DI
    Checked pins reached from no register: 12 IOLOGIC.SLIP from constant, 3 IOLOGIC.TXDATA1 from constant, 3 IOLOGIC.TXDATA3 from constant, 108 TRELLIS_COMB.WAD2 from constant, 108 TRELLIS_COMB.WAD3 from constant, 191 TRELLIS_COMB.WD from constant, 2 TRELLIS_FF.DI from constant, 316 TRELLIS_FF.M from constant
    
    Slack is the least fast-corner arrival from a register of the same clock (clock-to-out, routing and logic, all minima of the SDF that nextpnr-ecp5 writes) less the hold time of the pin and the assumed skew of the clock tree below the point where the two clock paths divide. nextpnr gives every global clock arc zero delay, so that skew is the whole clock term. "No skew" is the least slack without it. From the Trellis timing database: IDDRX2F outputs at 353 ps after the clock, LUT RAM outputs at 706 ps after the write clock, and the carry arcs of 7628 upper CCU2 halves, which the SDF of a reloaded design times as lower halves. Pins also reached from another clock are counted under crossing, and those paths belong to the crossing report.
    
    hold: pass

Seed 3, place and route

    clk_rx[0]    160.28 MHz against  150.0 MHz  met
    clk_rx[1]    166.86 MHz against  150.0 MHz  met
    clk_rx[2]    158.25 MHz against  150.0 MHz  met
    osc_clk      143.14 MHz against   25.0 MHz  met
    TRELLIS_COMB  64977/  83640
    TRELLIS_FF    33993/  83640
    TRELLIS_RAMW  305/  10455
    DP16KD        99/    208
    ECLKSYNCB     5/     10
    ECLKBRIDGECS  1/      2
    CLKDIVF       3/      4
    timing: met on every clock

Seed 3, hold and crossings

    Longest path of each clock against nextpnr:
      clk_osc    nextpnr   6.986 ns (143.14 MHz)  here   6.986 ns  same
      clk_core   nextpnr  12.977 ns (77.06 MHz)  here  12.977 ns  same
      clk_tx     nextpnr   5.870 ns (170.36 MHz)  here   5.870 ns  same
      clk_rx[0]  nextpnr   6.239 ns (160.28 MHz)  here   6.239 ns  same
      clk_rx[1]  nextpnr   5.993 ns (166.86 MHz)  here   5.993 ns  same
      clk_rx[2]  nextpnr   6.319 ns (158.25 MHz)  here   6.319 ns  same
    
    Checked pins left to other budgets: 12 IOLOGIC.DI
    Checked pins reached from no register: 12 IOLOGIC.SLIP from constant, 3 IOLOGIC.TXDATA1 from constant, 3 IOLOGIC.TXDATA3 from constant, 108 TRELLIS_COMB.WAD2 from constant, 108 TRELLIS_COMB.WAD3 from constant, 191 TRELLIS_COMB.WD from constant, 2 TRELLIS_FF.DI from constant, 316 TRELLIS_FF.M from constant
    
    Slack is the least fast-corner arrival from a register of the same clock (clock-to-out, routing and logic, all minima of the SDF that nextpnr-ecp5 writes) less the hold time of the pin and the assumed skew of the clock tree below the point where the two clock paths divide. nextpnr gives every global clock arc zero delay, so that skew is the whole clock term. "No skew" is the least slack without it. From the Trellis timing database: IDDRX2F outputs at 353 ps after the clock, LUT RAM outputs at 706 ps after the write clock, and the carry arcs of 7628 upper CCU2 halves, which the SDF of a reloaded design times as lower halves. Pins also reached from another clock are counted under crossing, and those paths belong to the crossing report.
    
    hold: pass

Seed 4, place and route

    clk_rx[0]    157.53 MHz against  150.0 MHz  met
    clk_rx[1]    167.79 MHz against  150.0 MHz  met
    clk_rx[2]    151.70 MHz against  150.0 MHz  met
    osc_clk      146.39 MHz against   25.0 MHz  met
    TRELLIS_COMB  64977/  83640
    TRELLIS_FF    33993/  83640
    TRELLIS_RAMW  305/  10455
    DP16KD        99/    208
    ECLKSYNCB     5/     10
    ECLKBRIDGECS  1/      2
    CLKDIVF       3/      4
    timing: met on every clock

Seed 4, hold and crossings

    Longest path of each clock against nextpnr:
      clk_osc    nextpnr   6.831 ns (146.39 MHz)  here   6.831 ns  same
      clk_core   nextpnr  12.948 ns (77.23 MHz)  here  12.948 ns  same
      clk_tx     nextpnr   5.991 ns (166.92 MHz)  here   5.991 ns  same
      clk_rx[0]  nextpnr   6.348 ns (157.53 MHz)  here   6.348 ns  same
      clk_rx[1]  nextpnr   5.960 ns (167.79 MHz)  here   5.960 ns  same
      clk_rx[2]  nextpnr   6.592 ns (151.70 MHz)  here   6.592 ns  same
    
    Checked pins left to other budgets: 12 IOLOGIC.DI
    Checked pins reached from no register: 12 IOLOGIC.SLIP from constant, 3 IOLOGIC.TXDATA1 from constant, 3 IOLOGIC.TXDATA3 from constant, 108 TRELLIS_COMB.WAD2 from constant, 108 TRELLIS_COMB.WAD3 from constant, 191 TRELLIS_COMB.WD from constant, 2 TRELLIS_FF.DI from constant, 316 TRELLIS_FF.M from constant
    
    Slack is the least fast-corner arrival from a register of the same clock (clock-to-out, routing and logic, all minima of the SDF that nextpnr-ecp5 writes) less the hold time of the pin and the assumed skew of the clock tree below the point where the two clock paths divide. nextpnr gives every global clock arc zero delay, so that skew is the whole clock term. "No skew" is the least slack without it. From the Trellis timing database: IDDRX2F outputs at 353 ps after the clock, LUT RAM outputs at 706 ps after the write clock, and the carry arcs of 7628 upper CCU2 halves, which the SDF of a reloaded design times as lower halves. Pins also reached from another clock are counted under crossing, and those paths belong to the crossing report.
    
    hold: pass

Top-level scenarios

    FAIL neg_lanekill_other_lane_from_router: first good frame committed at the partner none within the watch after the declaration
    FAIL neg_lanekill_other_lane_into_router: first good frame committed in the router none within the watch after the declaration (old bound 4.84 us)
    PASS neg_lanekill_other_lane_restore: four lanes again at 794.4 us
    PASS neg_lanekill_reset_guard: 0 transfers into logic in reset, first: none; 0 lane writes outside ACTIVE
    PASS neg_lanekill_lane_queues: 0 words written into lane queues outside ACTIVE; 15 lane periods compared at the partner, 0 failed, 0 not seen whole
    PASS neg_lanekill_scoreboard: 157 packets received, 0 lost within reset windows (0 of them to a port without lanes, within DISCARD_COUNT), 0 errors, 0 spi errors
    FAIL neg_lanekill: 6 of 21 checks failed at 1019.2 us
    == PASS neg_lanekill, negative: neg_lanekill_edf_ignored_from_router neg_lanekill_edf_ignored_into_router neg_lanekill_no_resend_from_router neg_lanekill_other_lane neg_lanekill_other_lane_from_router neg_lanekill_other_lane_into_router failed as planted (125 s wall)
    PASS core_ready: status[0] high at 6.0 us
    PASS id: ID 534b5231
    PASS version: VERSION 00000100
    PASS scratch: SCRATCH a5c30f1e
    PASS route: ROUTE_13 0000002d
    PASS links_up: all ports up at 638.4 us
    FAIL neg_mirror_bit_error: 0 words flipped at the partner, 0 NACKs sent by the partner
    FAIL neg_mirror_change_align: router's first change ALIGN lost at the partner: resume 1.76 us from the router and 10.28 us into it after the declaration, old bound 0.78 us
    FAIL neg_mirror_burst: 255 symbol errors counted at the partner, 0 bursts declared, 0 lane exits at the partner, router lane 1 REINIT_COUNT up by 0
    FAIL neg_mirror_lanekill_other_lane: map 7, lane 1 never declared failed by the router
    FAIL neg_mirror_lanekill_other_lane_from_router: first good frame committed at the partner none within the watch after the declaration
    FAIL neg_mirror_lanekill_other_lane_into_router: first good frame committed in the router none within the watch after the declaration (old bound 0.84 us)
    FAIL neg_mirror_clockstop_down: partner 2's link still up 1 us into the stop, router's port 2 never reported down
    PASS neg_mirror_clockstop_rejoin: port 2 up again at 1006.6 us
    FAIL neg_mirror_clockstop_alone:   port 0: 0 link resets, 0 lane exits; port 1: 0 link resets, 1 lane exits; port 2: 0 link resets, 0 lane exits
    PASS neg_mirror_reset_guard: 0 transfers into logic in reset, first: none; 2 lane writes outside ACTIVE
    PASS neg_mirror_lane_queues: 2 words written into lane queues outside ACTIVE; 13 lane periods compared at the partner, 0 failed, 2 not seen whole
    PASS neg_mirror_scoreboard: 248 packets received, 0 lost within reset windows (0 of them to a port without lanes, within DISCARD_COUNT), 0 errors, 0 spi errors
    FAIL neg_mirror: 8 of 18 checks failed at 1231.4 us
    == PASS neg_mirror, negative: neg_mirror_bit_error neg_mirror_burst neg_mirror_change_align neg_mirror_clockstop_alone neg_mirror_clockstop_down neg_mirror_lanekill_other_lane neg_mirror_lanekill_other_lane_from_router neg_mirror_lanekill_other_lane_into_router failed as planted (154 s wall)
    PASS core_ready: status[0] high at 6.0 us
    PASS id: ID 534b5231
    PASS version: VERSION 00000100
    PASS scratch: SCRATCH a5c30f1e
    PASS route: ROUTE_13 0000002d
    PASS links_up: all ports up at 638.4 us
    PASS neg_events_quiet: quiet window judged as planted: port 0 over 1397.2 us: LOS 0/0 0/0 0/0 0/0, bursts 0 0 0 0, symbol errors 0/0 0/0 0/0 0/0, exits 0/0 0/0 0/0 0/0, reloads 0 0 0 0, map switches 0/0, resyncs 0, resent 0, NACKs 0/0 sent 0/0 received, CRC 0, sequence 0, retry timeouts 0, link resets 0/0, discards 0, clock stops 0, trace entries 0, EVENTS 00
    PASS neg_events_los: a los expected but not planted: 3 mismatches, first: lane 0 LOS_COUNT 0, expected 1
    PASS neg_events_burst: a burst expected but not planted: 4 mismatches, first: lane 0 BURST_COUNT 0, expected 1
    PASS neg_events_clock: a clock expected but not planted: 8 mismatches, first: lane 0 REINIT_COUNT 0 after a planted exit
    PASS neg_events_reload: a reload expected but not planted: 4 mismatches, first: lane 0 REINIT_COUNT 0 after a planted exit
    PASS neg_events_lane_reset: a lane_reset expected but not planted: 2 mismatches, first: lane 0 REINIT_COUNT 0 after a planted exit
    PASS neg_events_port_reset: a port_reset expected but not planted: 2 mismatches, first: port 0 trace 0x11 (disconnected) 0, expected 1
    PASS neg_events_rx_kill: a rx_kill expected but not planted: 2 mismatches, first: lane 0 REINIT_COUNT 0 after a planted exit
    PASS neg_events_los_not_counted: lane 3 killed with its LOS strobe held off: 1 mismatches, first: lane 3 LOS_COUNT 0, expected 1
    PASS neg_events_reset_guard: 0 transfers into logic in reset, first: none; 0 lane writes outside ACTIVE
    PASS neg_events_lane_queues: 0 words written into lane queues outside ACTIVE; 13 lane periods compared at the partner, 0 failed, 0 not seen whole
    PASS neg_events_scoreboard: 1741 packets received, 0 lost within reset windows (0 of them to a port without lanes, within DISCARD_COUNT), 0 errors, 0 spi errors
    PASS neg_events: 18 checks at 3466.0 us
    == PASS neg_events (413 s wall)
    top: 3 scenarios failed
    make[1]: *** [Makefile:63: top-all] Error 1

Full-length rates

    case           pattern      lanes  target  min in min out  bound bound %  result
    rate64         permutation      4   1.600   1.717   1.716  0.002    0.12  PASS
    rate64         uniform          4   1.600   1.717   1.700  0.001    0.06  PASS
    rate64         permutation      3   1.200   1.287   1.286  0.001    0.08  PASS
    rate64         uniform          3   1.200   1.287   1.273  0.001    0.08  PASS
    rate64         wall time 1172 s
    rate65         permutation      4   1.600   1.647   1.647  0.001    0.06  PASS
    rate65         uniform          4   1.600   1.647   1.630  0.001    0.06  PASS
    rate65         permutation      3   1.200   1.234   1.233  0.001    0.08  PASS
    rate65         uniform          3   1.200   1.234   1.217  0.001    0.08  PASS
    rate65         wall time 1136 s
    rate1024       permutation      4   1.600   1.818   1.813  0.002    0.12  PASS
    rate1024       uniform          4   1.600   1.818   1.737  0.002    0.12  PASS
    rate1024       permutation      3   1.200   1.362   1.358  0.002    0.17  PASS
    rate1024       uniform          3   1.200   1.362   1.253  0.002    0.17  PASS
    rate1024       wall time 1211 s
    standard       permutation      4   1.600   1.815   1.806  0.002    0.12  PASS
    standard       uniform          4   1.600   1.815   1.748  0.002    0.12  PASS
    standard       permutation      3   1.200   1.359   1.346  0.002    0.17  PASS
    standard       uniform          3   1.200   1.359   1.311  0.002    0.17  PASS
    standard       wall time 1208 s
    rate64_vc1     permutation      4   1.600   1.717   1.717  0.001    0.06  PASS
    rate64_vc1     uniform          4   1.600   1.636   1.630  0.001    0.06  PASS
    rate64_vc1     permutation      3   1.200   1.286   1.286  0.001    0.08  PASS
    rate64_vc1     uniform          3   1.200   1.278   1.264  0.001    0.08  PASS
    rate64_vc1     wall time 1120 s
    rate65_vc1     permutation      4   1.600   1.647   1.647  0.001    0.06  PASS
    rate65_vc1     uniform          4   1.600   1.569   1.566  0.001    0.06  FAIL
    rate65_vc1     permutation      3   1.200   1.233   1.233  0.001    0.08  PASS
    rate65_vc1     uniform          3   1.200   1.223   1.215  0.001    0.08  PASS
    rate65_vc1     wall time 1101 s
    rate1024_vc1   permutation      4   1.600   1.818   1.817  0.002    0.12  PASS
    rate1024_vc1   uniform          4   1.600   1.545   1.554  0.002    0.12  FAIL
    rate1024_vc1   permutation      3   1.200   1.361   1.361  0.002    0.17  PASS
    rate1024_vc1   uniform          3   1.200   1.102   1.083  0.002    0.17  FAIL
    rate1024_vc1   wall time 1106 s
    standard_vc1   permutation      4   1.600   1.791   1.789  0.002    0.12  PASS
    standard_vc1   uniform          4   1.600   1.405   1.408  0.002    0.12  FAIL
    standard_vc1   permutation      3   1.200   1.349   1.349  0.002    0.17  PASS
    standard_vc1   uniform          3   1.200   1.098   1.040  0.002    0.17  FAIL
    standard_vc1   wall time 1130 s
    rates: not met

Coverage

    no points: rtl/common/enc8b10b.sv (instantiated only for PIPELINE 0, and the lane transmitter sets 2)
    no points: rtl/common/router_pkg.sv (package functions, where Verilator places no coverage point)
    no points: rtl/common/toggle_monitor.sv (not instantiated under router_top, used by its unit bench only)
    no procedural lines: rtl/phy/lane_rx.sv
    no procedural lines: rtl/phy/lane_tx.sv
    no procedural lines: rtl/xbar/crossbar.sv
    no procedural lines: rtl/xbar/xbar_pick.sv
    coverage: PASS total 97.4% (3557 of 3652 lines), threshold 90%

Planted faults

    row 14: listed as equivalent, not run
    row 1: its line occurs 2 times in rtl/regs/spi_slave.sv, the first is planted
    reference: 'PNR_PACK_ONLY=1 PNR_OUT=build/pack bash syn/pnr.sh 1 && python3 scripts/check_flow.py --pack build/pack' passes on an unmutated copy (log /var/cache/sekondi-rtr/release-2186123/build/mutants/reference1.log)
    reference: 'bash tests/pins/run.sh' passed in the unit stage (build/unit/pins.status)
    reference: 'bash tests/unit/link/run.sh' passed in the unit stage (build/unit/link.status)
    reference: 'bash tests/unit/ml_smoke/run.sh && bash tests/unit/ml/run.sh' passed in the unit stage (build/unit/ml_smoke.status, build/unit/ml.status)
    reference: 'bash tests/unit/phy_smoke/run.sh' passed in the unit stage (build/unit/phy_smoke.status)
    reference: 'bash tests/unit/regs_smoke/run.sh' passed in the unit stage (build/unit/regs_smoke.status)
    reference: 'bash tests/unit/xbar/run.sh' passed in the unit stage (build/unit/xbar.status)
    row 1: caught by 'bash tests/unit/regs_smoke/run.sh' (rtl/regs/spi_slave.sv, swap_bit): FAIL: smoke test in verilator, see /var/cache/sekondi-rtr/release-2186123/build/mutants/1/build/regs/smoke/main_verilator.log
    row 2: caught by 'bash tests/unit/ml_smoke/run.sh && bash tests/unit/ml/run.sh' (rtl/ml/ml_transmit.sv, and_to_or): FAIL: normal run (see build/ml/smoke/none.log)
    row 3: caught by 'bash tests/unit/ml_smoke/run.sh && bash tests/unit/ml/run.sh' (rtl/ml/ml_transmit.sv, constant_off_by_one): FAIL: lint (see build/ml/smoke/lint.log)
    row 4: caught by 'bash tests/pins/run.sh' (constraints/pins.lpf, constant_off_by_one): MISS plan does not pass (see /var/cache/sekondi-rtr/release-2186123/build/mutants/4/build/pins/plan.log)
    row 5: caught by 'PNR_PACK_ONLY=1 PNR_OUT=build/pack bash syn/pnr.sh 1 && python3 scripts/check_flow.py --pack build/pack' (syn/pnr.sh, drop_option): Failed to open input file
    row 6: caught by 'bash tests/unit/link/run.sh' (rtl/link/link_session.sv, swap_bit): FAIL clean: 66565 cycles, A to B 0.764 data words/cycle, 0.9547 of line words (64/67 = 0.9552), 1.0000 of slots used, frames 63.3 words mean, 3.00 other words per frame; B to A 0.764 data words/cycle, 0.9549 of line words (64/67 = 0.9552), 1.0000 of slots used, frames 63.6 words mean, 3.00 other words per frame; payload A to B 1.809 Gb/s at 60 M line words/s; packets A to B 182, B to A 195, lost whole 0 and 0, errors up:10
    row 8: caught by 'bash tests/unit/phy_smoke/run.sh' (rtl/phy/lane_phy.sv, or_to_and): FAIL  smoke with lane B 1: exit 1, see /var/cache/sekondi-rtr/release-2186123/build/mutants/8/build/phy/smoke/lane1_none.log
    row 9: caught by 'PNR_PACK_ONLY=1 PNR_OUT=build/pack bash syn/pnr.sh 1 && python3 scripts/check_flow.py --pack build/pack' (syn/pnr.sh, drop_option): ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO (while processing 'g_lane[9].phy.rx.delay').
    row 15: caught by 'bash tests/unit/xbar/run.sh' (rtl/xbar/route_table.sv, eq_to_ne): FAIL uniform: 248466 errors (bench x1, ev_no_route count x3, lost x2801, room x233, rt_rdata x245428); 0 packets over 247561 cycles with varying drain, input words per cycle 0.996 0.996 0.996
    row 16: caught by 'bash tests/unit/xbar/run.sh' (rtl/xbar/route_table.sv, invert_condition): FAIL uniform: 248466 errors (bench x1, ev_no_route count x3, lost x2801, room x233, rt_rdata x245428); 0 packets over 247561 cycles with varying drain, input words per cycle 0.996 0.996 0.996
    mutants: 10 caught, 0 not caught

Four-state run

    PASS fourstate: every check passed, 40.0 us simulated
    == PASS four-state run (40 s wall)
    == PASS fault status_unreset caught, failed [no_unknown_at_osc no_unknown_fine] (15 s wall)
    == PASS fault miso_unreset caught, failed [no_unknown_at_osc no_unknown_fine] (20 s wall)
    == PASS fault gearbox_unreset caught, failed [no_unknown_at_osc no_unknown_fine] (21 s wall)
    fourstate: all checks passed

Netlist run

    PASS smoke_port_reset: port 1 rejoined by 1620.2 us
    PASS smoke_events: port 1 over 1561.8 us: LOS 0/0 0/0 0/0 0/0, bursts 0 0 0 0, symbol errors 0/0 0/0 2/2 0/0, exits 0/0 0/0 0/0 0/0, reloads 0 0 0 0, map switches 1/0, resyncs 0, resent 0, NACKs 0/0 sent 0/0 received, CRC 0, sequence 0, retry timeouts 0, link resets 1/1, discards 1, clock stops 0, trace entries 4, EVENTS 28
    PASS smoke_reset_guard: 0 transfers into logic in reset, first: none; 0 lane writes outside ACTIVE
    PASS smoke_lane_queues: 0 words written into lane queues outside ACTIVE; 12 lane periods compared at the partner, 0 failed, 0 not seen whole
    PASS smoke_scoreboard: 4333 packets received, 18 lost within reset windows (0 of them to a port without lanes, within DISCARD_COUNT), 0 errors, 0 spi errors
    PASS smoke: 11 checks at 2405.0 us
    == PASS smoke (13366 s wall)
    top: all scenarios passed

Message models

    abort_rewinds_read: fail, 5434 states, 43440 rules fired in 0s. (0 s wall): Assertion failed: /var/cache/sekondi-rtr/release-2186123/build/txpipe/abort_rewinds_read.m:414.9-86: committed frame holds words out of order or of another VC
    abort_skips_unread: fail, 1880 states, 12254 rules fired in 0s. (0 s wall): Assertion failed: /var/cache/sekondi-rtr/release-2186123/build/txpipe/abort_skips_unread.m:415.9-79: committed frame loses or repeats words
    free_while_resending: fail, 1487 states, 9154 rules fired in 0s. (0 s wall): Assertion failed: /var/cache/sekondi-rtr/release-2186123/build/txpipe/free_while_resending.m:320.5-321.53: resend reads a word not written for its frame
    length_unlimited: fail, 2525 states, 18338 rules fired in 1s. (1 s wall): Assertion failed: /var/cache/sekondi-rtr/release-2186123/build/txpipe/length_unlimited.m:328.5-68: TX VC buffer read past its words
    withdraw_as_cut: fail, 2180 states, 15406 rules fired in 0s. (0 s wall): Assertion failed: /var/cache/sekondi-rtr/release-2186123/build/txpipe/withdraw_as_cut.m:376.7-71: first-time SDF numbers not consecutive
    retry_short: fail, 2674 states, 19202 rules fired in 0s. (0 s wall): Assertion failed: /var/cache/sekondi-rtr/release-2186123/build/txpipe/retry_short.m:329.5-77: retry buffer overwrites a held word
    window_off_by_one: fail, 4126 states, 33223 rules fired in 0s. (0 s wall): invariant "window never exceeded" failed
    credit_unchecked: fail, 1 states, 4 rules fired in 0s. (0 s wall): invariant "credits never over-consumed" failed
    abort_flag_kept: fail, 18 states, 47 rules fired in 0s. (0 s wall): invariant "abort only inside a frame" failed
    PASS txpipe: all three configurations pass and every planted fault is caught

Out-of-context runs

    Info: Max frequency for clock 'clk': 126.87 MHz (PASS at 100.00 MHz)
    === bash syn/ooc/regs/run.sh 2
    regfile seed 2: COMB 5330, FF 2501, RAMW 0, DP16KD 3; clk 116.6 MHz (target 100.0)
    supervisor seed 2: COMB 982, FF 550, RAMW 0, DP16KD 0; clk 237.9 MHz (target 100.0)
    spi_slave seed 2: COMB 228, FF 412, RAMW 0, DP16KD 0; clk_core 325.4 MHz (target 100.0), clk_osc 197.8 MHz (target 33.0)
    === bash syn/ooc/link_rx/run.sh 2
    Info: 	              DP16KD:      16/    208     7%
    Info: 	          TRELLIS_FF:    2209/  83640     2%
    Info: 	        TRELLIS_COMB:    4076/  83640     4%
    Info: 	        TRELLIS_RAMW:       0/  10455     0%
    Info: Max frequency for clock 'clk': 138.56 MHz (PASS at 100.00 MHz)
    block RAMs: 16, port widths [(18, 18)]
    block RAM check rejects a single 512 x 36 block
    === bash syn/ooc/link/run.sh link_layer 2
    block RAMs: 28 (4 of width 9, 16 of width 18, 8 of width 36)
    Info: 	              DP16KD:      28/    208    13%
    Info: 	          TRELLIS_FF:    3576/  83640     4%
    Info: 	        TRELLIS_COMB:    8359/  83640     9%
    Info: 	        TRELLIS_RAMW:      14/  10455     0%
    Info: Max frequency for clock 'clk': 113.88 MHz (PASS at 100.00 MHz)
    pass: link_layer, seed 2
    === bash syn/ooc/selftest/run.sh 2
    seed 2
    123   CCU2C
    755   LUT4
    452   TRELLIS_FF
    	          TRELLIS_FF:     452/  83640     0%
    	        TRELLIS_COMB:    1107/  83640     1%
    Info: Max frequency for clock 'clk': 125.69 MHz (PASS at 100.00 MHz)
    ooc: 0 runs failed

Result: the release FAILED in: top-all rates.
