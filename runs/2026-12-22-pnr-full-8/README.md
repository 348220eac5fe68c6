# Whole image after the marked NACK and the unit margin changes

`make seeds` on the design of commit 9700e8e (the marked repeated NACK, the
supervisor's failed state and the out-of-context margin changes of
`runs/2026-12-22-ooc-margin`), flow as in `syn/pnr.sh` with the rip-up limit
of 300 router iterations, no allow-fail or allow-unconstrained option. The
four seeds ran side by side on a machine shared with the top-level scenarios.

## Resources

45,199 LUT4 and 6,274 CCU2C (about 57,750 LUT4), 33,993 FF, 305 LUT RAM
cells and 99 block RAMs, against 43,568, 6,073 and 32,415 at 9ddc534.

    Info:          TRELLIS_FF:   33993/  83640    40%
    Info:        TRELLIS_COMB:   64977/  83640    77%
    Info:        TRELLIS_RAMW:     305/  10455     2%

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 9ddc534 seed 1 |
|---|---|---|---|---|---|---|
| clk_core | 75 | 74.93 (fail) | 74.79 (fail) | 77.04 | 68.31 (fail) | 76.60 |
| clk_tx | 150 | 176.15 | 165.45 | 165.73 | 155.57 | 164.02 |
| clk_rx[0] | 150 | 162.60 | 162.07 | 158.86 | 164.96 | 159.80 |
| clk_rx[1] | 150 | 153.89 | 163.43 | 163.48 | 166.86 | 155.98 |
| clk_rx[2] | 150 | 154.73 | 164.77 | 171.32 | 172.59 | 161.26 |
| osc_clk | 25 | 162.31 | 158.35 | 143.74 | 145.26 | 145.62 |

Figures in MHz. Only seed 3 meets every clock, and it fails hold (below).
The committed seed, 1, misses clk_core by 0.07 MHz. The receive clocks,
which missed on seeds 3 and 4 before the margin changes, now meet on every
seed with at least 3.9 MHz to spare.

The rip-up of seeds 1, 2 and 3 converged after 57, 75 and 74 iterations
with no failing end point in the router's own estimate, yet the final
analysis of seeds 1 and 2 put clk_core just below 75 MHz. Seed 4 was stopped
at the limit with one overused wire left for 200 iterations and 52 to 65
failing end points, and was routed again without rip-up:

    Info:     iter=300 wires=1087220 overused=1 overuse=1 tmgfail=65 archfail=NA
    router: timing-driven rip-up stopped, routed again without it
    ERROR: Max frequency for clock              '$glbnet$clk_core': 68.31 MHz (FAIL at 75.00 MHz)

## Worst clk_core paths

Every one is mostly routing (10.8 to 12.8 ns of 13 to 14.6 ns):

| Seed | From | To | Logic levels |
|---|---|---|---|
| 1 | supervisor reload logic | register file trace pop | 13 |
| 2 | link transmit retry timer compare | ack_sent enable | 8 |
| 3 | link receive word | in_reported | 7 |
| 4 | link receive word, through the transmit pick | receive word parity | 8 |

Seed 1's path crosses the die three times, (50,40) to (35,53) to (51,33).
The placement below shows why such paths are long: the link layer of port 0
(dark red) has cells beside the crossbar on the right as well as on the
left, and the crossbar (orange) is in two pieces.

![placement](placement.png)

Seed 3, coloured as before: port 0 red, port 1 green, port 2 blue (lanes
dark, multi-lane layer light, link layer darkest), crossbar orange, register
bus and supervisor purple, the rest grey.

## Hold and crossings on seed 3

    clock      network     pins crossing  slack ns divides   no skew ns  result
    clk_osc    global       818       47     0.081 quadrant       0.359  pass
    clk_core   global     63757      731    -0.098 device         0.359  FAIL
    clk_tx     global      7578      645     0.204 spine          0.359  pass
    clk_rx[0]  global      7020      148     0.198 spine          0.359  pass
    clk_rx[1]  global      7020      148     0.081 quadrant       0.359  pass
    clk_rx[2]  global      7020      148     0.084 quadrant       0.359  pass

    clk_core    -0.098 ns  device   g_port[*].link.transmit.fct_vc.Q -> g_port[*].link.transmit.pick_code.M
    clk_core    -0.098 ns  device   switch_fabric.switch.mid_data.Q -> switch_fabric.g_port[*].port_edge.xout_data.M

Two register-to-register paths with a direct connection between flip-flops
on either side of a quadrant boundary fail by 0.098 ns under the assumed
500 ps device-level skew (`doc/budgets.rst`, Hold time). Without the skew
term they have 0.40 ns. The same figure failed one path on seed 1 of 7819a7f.
Every crossing of seed 3 is within its bound (`crossings: pass`).

## Not checked

Crossings and hold of seeds 1, 2 and 4, which stopped with a timing error
before them. The bitstream of seed 3 was packed; no other seed packed one.
