# Whole image with the self-test units meets every clock on all four seeds

`syn/synth.sh` and `syn/pnr.sh` on seeds 1 to 4 side by side, on the RTL of
commit 7819a7f, with the outputs in a side folder (`make synth seeds` runs
the same commands into `build/pnr/`). Flow as in `syn/pnr.sh` (`--placer static --router router2
--tmg-ripup`), no allow-fail or allow-unconstrained option. Each seed wrote its routed netlist and packed its bitstream with ecppack.

Changes against `runs/2026-12-21-pnr-full-5`: a VC waiting for its grant
already reads its first payload word, so the grant no longer reaches the
block RAM read addresses; lane training takes the sync state a cycle late;
the routing table answers the host two cycles after the address, through its
own registered address.

## Resources

41,668 LUT4, 5,823 CCU2C (about 53,310 LUT4), 30,772 FF, 305 LUT RAM,
99 block RAMs. After packing, seed 1:

    Info:         TRELLIS_COMB:   60222/  83640    72%
    Info:           TRELLIS_FF:   30772/  83640    36%
    Info:               DP16KD:      99/    208    47%

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 75 | 75.35 | 76.87 | 76.83 | 75.53 |
| clk_tx | 150 | 159.64 | 167.87 | 156.62 | 161.34 |
| clk_rx[0] | 150 | 166.53 | 155.74 | 167.11 | 160.51 |
| clk_rx[1] | 150 | 162.05 | 156.89 | 169.38 | 170.62 |
| clk_rx[2] | 150 | 165.56 | 150.58 | 162.50 | 154.94 |
| clk_osc | 25 | 144.51 | 151.54 | 160.57 | 141.48 |

Figures in MHz. Every seed meets every clock (`timing: met on every clock`
from `scripts/pnr_report.py`) and packed a bitstream; seed 1 is the
committed seed. Router2 took 241, 248, 265 and 267 s.

Every edge clock is on dedicated routing:

    Info: Promoted 'eclk_tx[0]' to bank 7 ECLK1.
    Info: Promoted 'eclk_tx[0]' to bank 3 ECLK1.
    Info: Promoted 'eclk_tx[1]' to bank 6 ECLK0.
    Info: Promoted 'eclk_rx[0]' to bank 7 ECLK0.
    Info: Promoted 'eclk_rx[2]' to bank 3 ECLK0.
    Info: Promoted 'eclk_rx[1]' to bank 6 ECLK1.

![placement](placement.png)

Seed 1, coloured as before: port 0 red, port 1 green, port 2 blue (lanes
dark, multi-lane layer light, link layer darkest), crossbar orange, register
bus and supervisor purple, the rest (self-test units, clock block) grey.

clk_core keeps the least margin, 0.06 ns on seed 1. Its worst path there
runs from port 0's link session state through the transmit pipeline.

## Crossings

`scripts/crossing_report.py` on seed 1: every crossing is assigned to a row of
the clocking reference and within its bound.

    row                            from, to              nets  worst ns  skew ns  data ns  bound ns  result
    PLL lock                       PLL, clk_osc             1      3.57        -        -         -  pass
    PLL lock                       PLL, clk_core            1      3.89        -        -         -  pass
    receive clock beat             clk_rx[p], clk_core      3      1.27        -        -         -  pass
    lane words, 36 bits            clk_core, clk_tx       576      2.48     1.09        -      6.67  pass
    transmit mode, 3 bits          clk_core, clk_tx        72      2.08        -     1.66      6.67  pass
    INIT3 count reached            clk_tx, clk_core        12      1.91        -        -         -  pass
    lane commands, 11 bits         clk_core, clk_rx[p]    168      2.66        -     2.49      6.67  pass
    training result, 10 bits       clk_rx[p], clk_core    156      2.18        -     1.74     13.33  pass
    symbol error count, 4 bits     clk_rx[p], clk_core     84      2.19        -     1.32     13.33  pass
    loss of signal, error burst    clk_rx[p], clk_core     24      1.37        -        -         -  pass
    in sync, data seen             clk_rx[p], clk_core     24      1.66        -        -         -  pass
    last INIT type, 2 bits         clk_rx[p], clk_core     24      1.62     0.52        -     13.33  pass
    lane active                    clk_core, clk_rx[p]     12      2.56        -        -         -  pass
    receive reset state            clk_rx[p], clk_core     12      2.88        -        -         -  pass
    transmit reset state           clk_tx, clk_core        12      1.78        -        -         -  pass
    transmit gearing reset, STOP   clk_osc, eclk           17      8.31        -        -         -  pass
    deskew write pointer, 10 bits  clk_rx[p], clk_core    120      1.55     0.91        -     13.33  pass
    deskew read pointer, 10 bits   clk_core, clk_rx[p]    120      1.39     0.73        -      6.67  pass
    deskew write side ready        clk_rx[p], clk_core      3      1.13        -        -         -  pass
    SCK, CS_N, MOSI                pins, clk_osc            3      3.34        -        -         -  pass
    core ready                     clk_core, clk_osc        1      1.37        -        -         -  pass
    register request, 48 bits      clk_osc, clk_core       51      2.23        -     2.23     13.33  pass
    register answer, 32 bits       clk_core, clk_osc       35      2.25        -     2.25     40.00  pass
    core reset request             clk_osc, clk_core        2      2.65        -        -         -  pass
    divider and gearing resets     clk_core, eclk          18      2.97        -        -         -  pass
    reset releases                 any, any               324     10.35        -        -         -  pass

## Not checked

Hold time (nextpnr-ecp5 prints only violations and takes global clock arcs
as zero delay), the pin timing, and the crossings of seeds 2 to 4.
