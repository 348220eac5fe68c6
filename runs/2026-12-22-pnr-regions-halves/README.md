# Each link layer kept on its bank's half of the die

The netlist of 9700e8e (45,199 LUT4, 6,274 CCU2C, 33,993 FF, 99 block
RAMs), placed and routed on seeds 1 to 4 with the box set `halves` of
`syn/floorplan.py`, which became the default of `syn/pnr.sh` in a8052e2.
These runs were made from the working tree just before that commit, with the
same boxes chosen by an environment variable that the commit renamed; the
release run of a8052e2 repeats them from committed files. No allow-fail or
allow-unconstrained option.

    PNR_OUT=build/explore/fh-sN bash syn/pnr.sh N        (N = 1..4, four side by side)
    python3 scripts/crossing_report.py build/explore/fh-sN
    python3 scripts/hold_report.py build/explore/fh-sN

## Why

`scripts/floorplan_report.py` on seed 1 without regions (the committed seed
of `runs/2026-12-22-pnr-full-8`) put the link layer of port 0 at the bottom
of the die (centre 64,80) and that of port 1 at the top (48,31), each on
the other port's side: port 0's lanes sit at bank 7, upper left (15,26), and
port 1's at bank 6, lower left (15,73). The multi-lane to link connections
averaged 24 to 34 tiles. The tight boxes tried before
(`runs/2026-12-22-pnr-floorplan`) congested the router; a half of the die
for each link layer only stops them from crossing over and leaves the rest
to the placer:

| Box | Tiles (x0, y0 to x1, y1) | Cells | Block RAM cells / sites |
|---|---|---|---|
| port 0 link layer | 0, 0 to 126, 46 | 10,137 | 28 / 104 |
| port 1 link layer | 0, 47 to 126, 93 | 10,291 | 28 / 104 |
| port 2 link layer | 63, 0 to 126, 93 | 10,199 | 28 / 100 |

## Setup timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seeds 1 to 4 without regions |
|---|---|---|---|---|---|---|
| clk_core | 75 | 75.64 | 78.83 | 75.19 | 76.39 | 74.93, 74.79, 77.04, 68.31 |
| clk_tx | 150 | 160.85 | 162.34 | 164.02 | 167.67 | 176.15, 165.45, 165.73, 155.57 |
| clk_rx[0] | 150 | 154.56 | 165.81 | 152.95 | 152.74 | 162.60, 162.07, 158.86, 164.96 |
| clk_rx[1] | 150 | 165.76 | 176.49 | 181.42 | 171.88 | 153.89, 163.43, 163.48, 166.86 |
| clk_rx[2] | 150 | 176.15 | 170.85 | 154.75 | 167.64 | 154.73, 164.77, 171.32, 172.59 |
| osc_clk | 25 | 146.46 | 144.22 | 150.49 | 153.52 | 162.31, 158.35, 143.74, 145.26 |

Every clock meets on every seed (MHz). nextpnr's estimate of clk_core after
placement rose from 58.1 to 66.2 MHz to 64.7 to 73.1 MHz. Rip-up converged
after 55 to 89 router iterations with no overuse on every seed, and the
routed wires fell from about 1.087 million to 1.074 to 1.078 million.

    Info:     iter=61 wires=1075790 overused=0 overuse=0 tmgfail=0 archfail=0       (seed 1)
    timing: met on every clock

The 5% margin on clk_core (78.75 MHz) is reached on seed 2 only.

Worst clk_core path of each seed, all routing-bound:

| Seed | Logic | Routing | Levels | From | To |
|---|---|---|---|---|---|
| 1 | 2.19 | 11.02 | 10 | lane 8 LOS into its lane init | lane 8 init failed count |
| 2 | 2.19 | 10.49 | 10 | the same | the same |
| 3 | 2.02 | 11.28 | 9 | port 0 link receive reset | port 0 link transmit table data |
| 4 | 1.84 | 11.26 | 8 | port 2 link transmit withdraw | port 2 link transmit VC pick |

On seeds 1 and 2 the lane init of lane 8 (port 2, bank 3, lower right) is
spread from x 35 to 101 and the path crosses that span twice.

## Hold and crossings

| Seed | Worst hold, ns | Where clock paths divide | No skew, ns | Crossings |
|---|---|---|---|---|
| 1 | clk_core -0.091 (1 path) | device | 0.317 | pass |
| 2 | clk_core -0.091 (1 path) | device | 0.317 | pass |
| 3 | clk_core -0.094 (2 paths) | device | 0.317 | pass |
| 4 | clk_core -0.094 (2 paths) | device | 0.317 | pass |

Every other clock passes hold on every seed. Each failing path is a direct
flip-flop to flip-flop connection whose two ends lie in different
quadrants, so the assumed device-level skew of 500 ps applies
(`doc/budgets.rst`, Clock tree model):

    clk_core    -0.091 ns  device   g_port[*].link.receive.vc[*].buffer.read_data.Q -> g_port[*].link.receive.vc[*].buffer.parity_error.M    (seed 1)
    clk_core    -0.094 ns  device   registers.vc_reserved.Q -> g_port[*].link.transmit.pick_next_vc.M    (seed 4)

Without regions, seed 3 failed in the same way (-0.098 ns), and
exploratory runs of seeds 1, 2 and 4 with `--timing-allow-fail`, made only
to obtain their routed netlists for these two reports (the routing is the
same as without the option: identical frequencies), gave clk_core -0.091,
+0.034 and -0.091 ns, and on seed 4 also clk_osc -0.098 ns; their crossings
all pass. Without the skew term the least clk_core slack is 0.317 ns on
every seed with regions, and the failing paths hold up to 406 to 409 ps of
skew, so whether the image meets hold rests on the assumed figure.

## Placement of seed 1

Port 0 red, port 1 green, port 2 blue (lanes dark, multi-lane light, link
layer darkest), crossbar orange, register bus and supervisor purple, the rest
grey. Each port now keeps its lanes, multi-lane and link layers in one third
of the die, with the crossbar in the centre.

![placement](placement.png)

`scripts/floorplan_report.py` on this run: link layers centred at (63,14),
(70,80) and (109,30); crossbar (71,41); link to crossbar 9.8 to 11.6 tiles
on average, against 10.2 to 18.6 without regions.

## A further box set that did not place

Because the worst path of seeds 1 and 2 runs through lane 8's init spread
across the middle of the die, a set `halves_init` was tried that adds the
lane init cells of each port (`g_lane[N].phy.init.`, 51 to 133 LUT4, 30 to
68 FF and on lane 2 a carry chain of 18 CCU2C per lane) to its link layer's
half:

    "port0": (0, 0, 126, 46, ["g_port[0].link."] + ["g_lane[%d].phy.init." % n for n in range(0, 4)]),
    "port1": (0, 47, 126, 93, ["g_port[1].link."] + ["g_lane[%d].phy.init." % n for n in range(4, 8)]),
    "port2": (63, 0, 126, 93, ["g_port[2].link."] + ["g_lane[%d].phy.init." % n for n in range(8, 12)]),

On all four seeds the static placer's final strict legalisation of 60,629
cells, which took well under a minute with `halves`, ran for 16 minutes
without an end, and the runs were stopped. Each box has far more logic and
block RAM sites than its cells, so the cause is not a shortage of sites; it
was not traced. The set was not committed.
