# Whole image meets every clock on seeds 2 and 4

`make synth` and `syn/pnr.sh` on seeds 1 to 4 side by side, on the design of
commit 1b96215 (synthesized from the working tree just before that commit,
with the same RTL). The flow adds `--tmg-ripup` to `--placer static --router
router2`; no allow-fail or allow-unconstrained option. Where every clock was
met, nextpnr wrote the routed netlist and ecppack packed the bitstream.

Changes against the previous run (`runs/2026-12-21-pnr-full-3`): each lane
synchronizes its receive and transmit resets from their asynchronous sources;
the register file decodes the region from the request into registers and
keeps rt_address apart from access_address; lane training registers
tap_busy; the link receiver sends the header from the VC's registered copy;
timing-driven rip-up in router2.

## Resources

39,400 LUT4, 5,410 CCU2C (about 50,220 LUT4), 28,849 FF, 305 LUT RAM,
99 block RAMs (DP16KD). After packing:

    Info:         TRELLIS_COMB:   56786/  83640    67%
    Info:           TRELLIS_FF:   28849/  83640    34%
    Info:               DP16KD:      99/    208    47%

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 74.21 fail | 79.66 | 73.30 fail | 75.54 |
| clk_tx | 150 | 159.95 | 163.75 | 135.61 fail | 158.35 |
| clk_rx[0] | 150 | 163.48 | 163.53 | 154.70 | 152.37 |
| clk_rx[1] | 150 | 169.06 | 167.90 | 163.83 | 170.21 |
| clk_rx[2] | 150 | 162.63 | 157.60 | 166.03 | 165.21 |
| clk_osc | 25 | 144.26 | 152.56 | 158.05 | 150.53 |

Figures in MHz. Seeds 2 and 4 meet every clock and packed a bitstream
(`timing: met on every clock` from `scripts/pnr_report.py`). Router2 took
210 s and 295 s on them, 1,370 s on seed 1, whose routing needed about 470
iterations to clear its congestion, and 3,021 s on seed 3, where the
timing-driven rip-up went on for about 1,500 iterations with two arcs still
failing.

Every edge clock is on dedicated routing, as in the earlier runs:

    Info: Promoted 'eclk_tx[0]' to bank 7 ECLK1.
    Info: Promoted 'eclk_tx[0]' to bank 3 ECLK1.
    Info: Promoted 'eclk_tx[1]' to bank 6 ECLK0.
    Info: Promoted 'eclk_rx[0]' to bank 7 ECLK0.
    Info: Promoted 'eclk_rx[2]' to bank 3 ECLK0.
    Info: Promoted 'eclk_rx[1]' to bank 6 ECLK1.

![placement](placement.png)

The picture is seed 2, coloured as in `runs/2026-12-21-pnr-full-1`: port 0
red, port 1 green, port 2 blue, crossbar orange. Port 0 fills the upper left,
port 1 the lower left and port 2 the lower right; the crossbar spreads from
the upper right into the middle.

## Remaining paths

clk_core on seed 1 misses by 0.14 ns (13.47 ns against 13.33): from the link
receiver's streamed word through its parity check into the arbitration of
malformed-header drops, which moves a VC's RAM read address:

    Info:   clk-to-q  0.40  0.40 Source g_port[0].link.receive.xin_data_TRELLIS_FF_Q_8.Q
    Info:    routing  2.01  2.40 Net xin_data[10] (74,48) -> (74,47)

Fix: the streamed word's parity is checked a cycle later, which takes the
check off that path.

clk_core on seed 3: the register file's INIT_TIMEOUT register to lane 9's
init timer on the far side of the die (3.07 ns on the first net, 13.64 ns in
all). Fix: each lane keeps a registered copy of the timeout, and each link
layer of its retry timeout and VC settings.

clk_tx on seed 3: the single run register of the forwarded clocks to port 2's
clock output across the die:

    Info:   clk-to-q  0.40  0.40 Source tx_clock_run_TRELLIS_FF_Q_1.Q
    Info:    routing  6.88  7.27 Net tx_clock_run[1] (14,29) -> (126,74)

Fix: each forwarded clock has its own run register and reset synchronizer.

## Not checked

Hold time: nextpnr-ecp5 prints only hold violations, with no slack, and
takes global clock arcs as zero delay, so its silence is no proof. The pin
timing. Seeds 1 and 3 wrote no routed netlist, so their crossings were not
timed; seed 4 passed the same crossing check.

## Crossings

`scripts/crossing_report.py build/pnr/seed2` times every clock-domain crossing
of seed 2 from the SDF that nextpnr-ecp5 writes from the routed netlist, and
assigns each to a row of the clocking reference. Every row is within its
bound. Three rows of the reference had to be mended first (the lane
commands row was split in two, and the reset-state synchronizers and the
transmit gearing reset and STOP from clk_osc had no row). Clock tree skew
is not in these figures, because nextpnr gives global clock arcs no delay.

    row                            from, to              nets  worst ns  skew ns  data ns  bound ns  result
    PLL lock                       PLL, clk_osc             1      3.07        -        -         -  pass
    PLL lock                       PLL, clk_core            1      3.06        -        -         -  pass
    receive clock beat             clk_rx[p], clk_core      3      1.20        -        -         -  pass
    lane words, 36 bits            clk_core, clk_tx       576      2.96     1.15        -      6.67  pass
    transmit mode, 3 bits          clk_core, clk_tx        72      1.77        -     1.37      6.67  pass
    INIT3 count reached            clk_tx, clk_core        12      1.57        -        -         -  pass
    lane commands, 11 bits         clk_core, clk_rx[p]    168      2.09        -     2.06      6.67  pass
    training result, 10 bits       clk_rx[p], clk_core    156      2.21        -     1.73     13.33  pass
    symbol error count, 4 bits     clk_rx[p], clk_core     84      2.31        -     1.62     13.33  pass
    loss of signal, error burst    clk_rx[p], clk_core     24      1.79        -        -         -  pass
    in sync, data seen             clk_rx[p], clk_core     24      1.88        -        -         -  pass
    last INIT type, 2 bits         clk_rx[p], clk_core     24      1.62     0.71        -     13.33  pass
    lane active                    clk_core, clk_rx[p]     12      2.42        -        -         -  pass
    receive reset state            clk_rx[p], clk_core     12      2.63        -        -         -  pass
    transmit reset state           clk_tx, clk_core        12      2.14        -        -         -  pass
    transmit gearing reset, STOP   clk_osc, eclk           17      7.49        -        -         -  pass
    deskew write pointer, 10 bits  clk_rx[p], clk_core    120      1.42     0.69        -     13.33  pass
    deskew read pointer, 10 bits   clk_core, clk_rx[p]    120      1.39     0.75        -      6.67  pass
    deskew write side ready        clk_rx[p], clk_core      3      1.40        -        -         -  pass
    SCK, CS_N, MOSI                pins, clk_osc            3      2.86        -        -         -  pass
    core ready                     clk_core, clk_osc        1      1.22        -        -         -  pass
    register request, 48 bits      clk_osc, clk_core       51      1.65        -     1.65     13.33  pass
    register answer, 32 bits       clk_core, clk_osc       35      1.96        -     1.96     40.00  pass
    core reset request             clk_osc, clk_core        2      2.19        -        -         -  pass
    divider and gearing resets     clk_core, eclk          18      3.99        -        -         -  pass
    reset releases                 any, any               320      8.81        -        -         -  pass
