# Region constraints for the link layers and the crossbar (exploratory)

An attempt at the clk_core margin through placement alone. The design is
that of 9700e8e (synthesis of commit 08ebe4e gives the same netlist: 45,199
LUT4, 6,274 CCU2C, 33,993 FF, 305 LUT RAM, 99 block RAMs). The runs are
exploratory: they were stopped in routing, and no figure below is a closure
figure.

## Why

The worst clk_core paths of `runs/2026-12-22-pnr-full-8` are 80 to 88%
routing, and the placement of seed 3 splits the crossbar and port 0's link
layer across the die (a path of seed 1 crosses it three times). Boxes that
keep each port's multi-lane and link layers near its bank, and the crossbar
between them, should shorten those paths.

## What was run

`syn/floorplan.py` through nextpnr's `--pre-place` (`PNR_FLOORPLAN` in
`syn/pnr.sh`), with boxes in tiles (x0, y0, x1, y1), corners included:

| Box | Tiles | Cells | Block RAMs in box / sites |
|---|---|---|---|
| port 0 link, multi-lane, self-test | 0, 0 to 75, 47 | 14,596 | 32 / 64 |
| port 1 link, multi-lane, self-test | 0, 40 to 58, 93 | 14,893 | 32 / 75 |
| port 2 link, multi-lane, self-test | 62, 44 to 126, 93 | 15,028 | 32 / 78 |
| crossbar | 45, 20 to 105, 70 | 12,655 | 0 / 78 |

Lanes, register file, supervisor and clock block stayed unconstrained.

    PNR_OUT=build/explore/fp-static-sN PNR_FLOORPLAN=syn/floorplan.py bash syn/pnr.sh N      (N = 1..4)
    PNR_OUT=build/explore/fp-heap-sN PNR_FLOORPLAN=syn/floorplan.py PNR_PLACER=heap bash syn/pnr.sh N   (N = 1, 2)

A first port 0 box (0, 0 to 66, 40) held 28 block RAM sites for 32 cells;
the static legaliser then searched without end ("Strict legalising 189
cells"). The script now counts the sites first and stops with "region port0
needs 32 DP16KD sites and has 28" on that box, which was seen once.

## Results

nextpnr's estimate after placement, in MHz, and the router's overused
wires at iteration 9 and at the last iteration before the run was stopped.
The baseline rows are the seeds of the release run of the same netlist
without regions (`make release` on 08ebe4e), which routed to the end.

| Run | clk_core | clk_rx[0] | clk_rx[2] | clk_tx | Overused, iter 9 | Last iteration |
|---|---|---|---|---|---|---|
| no regions, seed 1 | 66.21 | 168.04 | 194.82 | 198.93 | 1,091 | converged (final 74.93) |
| no regions, seed 2 | 61.14 | 189.79 | 197.20 | 165.98 | 1,081 | converged (final 74.79) |
| no regions, seed 3 | 66.16 | 158.45 | 207.34 | 171.26 | 1,204 | converged (final 77.04) |
| no regions, seed 4 | 58.10 | 169.81 | 168.21 | 171.26 | 1,078 | limit (final 68.31) |
| static, seed 1 | 57.50 | 83.66 | 145.07 | 192.05 | 24,763 | iter 13: 29,166 |
| static, seed 2 | 63.90 | 95.45 | 134.21 | 215.10 | 25,253 | iter 14: 31,590 |
| static, seed 3 | 61.61 | 90.11 | 153.35 | 203.71 | 28,112 | iter 13: 32,725 |
| static, seed 4 | 61.38 | 99.45 | 135.34 | 175.35 | 22,895 | iter 15: 28,810 |
| heap, seed 1 | 65.14 | 183.12 | 161.63 | 209.51 | 5,381 | iter 32: 12,928 |
| heap, seed 2 | 63.10 | 168.38 | 133.53 | 203.96 | 4,763 | iter 35: 12,599 |

Without regions the overuse falls by about a quarter per iteration; seeds
1 to 3 were free of it after 57 to 75 iterations and seed 4 kept one
overused wire. With the regions
it rose again after iteration 9 (static) or 13 (heap), the wire count grew
from 1.12 to 1.19 million against 1.08 million, and the failing end points
grew from hundreds to thousands. The runs were stopped about 54 minutes after
they started, with no sign of convergence. Under the static placer
clk_rx[0] fell from 158 to 190 MHz to 84 to 99 MHz in the estimate: port
0's box pulls its multi-lane layer away from the lanes at bank 7.

## Conclusion

The boxes make the image harder to route, not easier: they raise the local
density of the link layers, which already fill about 77% of the logic, and
the crossbar box overlaps all three port boxes. Region constraints are not
used (`doc/floorplan.rst`). The switches stay in `syn/pnr.sh` for later
trials, off by default.

This is the third attempt at the 5% clk_core margin, after the unit margin
changes (`runs/2026-12-22-ooc-margin`) and the register read and trace
entry cut (exploratory, listed in the README). The margin stays a known
issue.

Not done: no floorplan run was routed to the end, so there is no final
frequency, hold or crossing figure and no placement picture for it.
