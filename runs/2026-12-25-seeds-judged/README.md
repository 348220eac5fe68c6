# Seeds 1 to 4 of the committed flow, each judged

On ad04aa2 the timing-driven rip-up of seeds 2 and 3 diverged: the overused
wires fell to 48 and 138 by iteration 40 to 75, then rose past 5,000 at one
to two minutes an iteration, and the seeds were stopped by hand after 95
minutes of routing, unjudged (`runs/2026-12-25-repair-layout`). Reaching the
300-iteration limit would have taken hours more.

The flow now stops rip-up when more than 500 wires are overused after router
iteration 40 (`PNR_RIPUP_DIVERGE`, 8ad46e8), and routes the seed again
without rip-up, as it does at the iteration limit. Over seeds 1 to 8 of
ad04aa2, every rip-up that converged or ran its 300 iterations had at most
102 overused wires after iteration 40. Routing without rip-up diverged on
seed 3 too, as on exploratory seed 5 before, so the same bound stops that
route, and the seed fails with no routed image (0f50806). Seeds 1 and 2
peaked at 28 and 130 overused wires after iteration 40 of that route.
`tests/flow/run.sh` has a case for each, and each times out on the script
before it.

## Runs

The netlist is that of ad04aa2 (synthesis unchanged: 47,863 LUT4, 6,655
CCU2C). `make seeds` ran on 8ad46e8, seeds 1 to 4 side by side, beside a
coverage run of seven scenarios and two testbench builds. Seed 3 was stopped
by hand in its route without rip-up, at 4,315 overused wires at iteration
207, once that route was seen to diverge, and ran again alone with
`make seed-3` on 0f50806. Seeds 1, 2 and 4 would take the same course with
the script of 0f50806, since neither of their routes without rip-up passed
500 overused wires. `scripts/crossing_report.py` and `scripts/hold_report.py`
ran by hand on each routed seed, because `make seed-N` stops at a timing
failure.

| Seed | Router | clk_core | clk_tx | clk_rx[0] / [1] / [2] | osc_clk | Hold | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | rip-up ran its 300 iterations (0 to 4 overused wires from iteration 130), routed again without it | 70.58 MHz | 148.06 | 142.57 / 165.70 / 146.33 | 136.84 | pass (clk_core 0.077 ns) | pass |
| 2 | rip-up diverged, 527 overused wires at iteration 122; routed again without it | 62.61 MHz | 174.64 | 157.28 / 159.59 / 130.21 | 130.63 | pass (clk_core 0.081 ns) | pass |
| 3 | rip-up diverged, 515 at iteration 94; the route without it diverged too, 535 at iteration 165 | no routed image | | | | not run | not run |
| 4 | rip-up converged in 126 iterations | 74.49 MHz | 161.42 | 161.42 / 164.07 / 153.30 | 143.60 | pass (clk_core 0.043 ns) | pass |

Targets are 75 MHz for clk_core, 150 MHz for clk_tx and clk_rx, 25 MHz for
osc_clk. Seeds 1 and 4 gave exactly the figures of their runs on ad04aa2,
seed 3's rip-up stopped at iteration 94 in both of its runs here, and seed
2's fits its earlier trace (182 overused wires at iteration 100, 557 at
125), so the runs are repeatable. No seed meets every
clock.

Seed 2's summary:

    clk_core      62.61 MHz against   75.0 MHz  NOT MET
    clk_rx[2]    130.21 MHz against  150.0 MHz  NOT MET
    router: timing-driven rip-up stopped, diverged: 527 overused wires at router iteration 122
    timing: not met: clk_core, clk_rx[2]

Seed 3's log:

    pnr: timing-driven rip-up stopped, diverged: 515 overused wires at router iteration 94
    pnr: routing without rip-up stopped, diverged: 535 overused wires at router iteration 165
    pnr: no routed image

## Worst clk_core paths

Seeds 2 and 4 have the same worst path, in port 2's link receiver: from the
received word through the CRC and sequence checks and the broadcast commit
to the enables of the frame stage. Both run across the die, with 82% and
83% of the delay in routing:

    seed 2  word_TRELLIS_FF_Q_14.Q (93,38) -> ... -> in_reported ... .CE   2.90 ns logic, 13.07 ns routing
    seed 4  word_TRELLIS_FF_Q_13.Q (113,36) -> ... -> frame_channel ... .CE 2.23 ns logic, 11.19 ns routing

Seed 1's runs in port 2's link transmitter, from the frame table index to
the ACK flag's enable (2.19 ns logic, 11.97 ns routing). Seed 2's clk_rx[2]
path runs in lane 8's deskew row (1.12 ns logic, 6.57 ns routing).

## Not shown

- The routes without rip-up of seeds 1, 2 and 4 were not repeated with the
  script of 0f50806; the argument that they would not change is the one
  above.
- Whether the route without rip-up of seed 3 would have converged later
  was not seen. Exploratory seed 5 rose from 44 to 1,513 overused wires in
  the same way and was stopped unfinished.
