# Flip-flops kept off the quadrant boundaries: hold met on all four seeds

The netlist of 9700e8e (45,199 LUT4, 6,274 CCU2C, 33,993 FF, 99 block
RAMs), placed and routed on seeds 1 to 4 with two gutter sets of
`syn/floorplan.py`, eight runs side by side. The set `halves_ffgutter4`
became the default in 2186123. The runs were made from an export of
7672468 with the region script of 2186123, whose set names the commit
changed (`halves_ffgutter` and `halves_gutter` then); the placement code is
the same. The release run of 2186123 repeats the four default seeds from
committed files and got the same figures (`runs/2026-12-23-release-2186123`).
No allow-fail or allow-unconstrained option.

    PNR_REGIONS=<set> PNR_OUT=build/pnr/seedN bash syn/pnr.sh N      (N = 1..4)
    python3 scripts/crossing_report.py build/pnr/seedN
    python3 scripts/hold_report.py build/pnr/seedN

## Why

With the half-die regions (`runs/2026-12-22-pnr-regions-halves`) clk_core
failed hold on every seed, by 0.091 to 0.094 ns, on six paths in all. Each
was a direct flip-flop to flip-flop connection (into the M pin, no LUT)
between two tiles on either side of a boundary between quadrants of the
primary clock, where the two clock trees divide at the centre of the die and
500 ps of skew is assumed (`doc/budgets.rst`, Clock tree model). On seed 1,
for example, `g_port[0].link.receive.vc[7].buffer.read_data[9]` sat at
X67/Y20 (quadrant UL) and its load at X68/Y20 (UR), one span-2 wire apart.
Four of the six paths were inside one link layer, which the half-die boxes
lay across a boundary; two ran between units (self-test to crossbar,
register file to link transmit). The Trellis database puts the boundaries
between columns 67 and 68 and between rows 46 and 47.

## Sets

| Set | Cells kept out | Columns | Rows | Cells given a region |
|---|---|---|---|---|
| `halves_gutter2` | TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW | 67, 68 | 46, 47 | 68,732 outside the link layers, and the link layers |
| `halves_ffgutter4` | TRELLIS_FF | 66 to 69 | 45 to 48 | 24,070 flip-flops outside the link layers, and the link layers |

Each link layer keeps its half-die box, less the gutter; every other cell
of the listed types gets a region of the whole die less the gutter. With
the wider gutter, flip-flops on either side of a boundary are at least five
tiles apart.

    floorplan: region fabric holds 24070 cells on 78064 bels, gutter columns (66, 67, 68, 69) rows (45, 46, 47, 48) for TRELLIS_FF

## Setup timing, MHz

| Clock | Target | ffgutter4 seeds 1 to 4 | gutter2 seeds 1 to 4 | halves, before |
|---|---|---|---|---|
| clk_core | 75 | 83.76, 76.24, 77.06, 77.23 | 77.04, 75.39, 76.80, 78.38 | 75.64, 78.83, 75.19, 76.39 |
| clk_tx | 150 | 158.86, 154.44, 170.36, 166.92 | 168.10, 151.88, 159.18, 174.98 | 160.85, 162.34, 164.02, 167.67 |
| clk_rx[0] | 150 | 164.66, 151.65, 160.28, 157.53 | 163.67, 164.20, 168.46, 167.17 | 154.56, 165.81, 152.95, 152.74 |
| clk_rx[1] | 150 | 165.78, 161.52, 166.86, 167.79 | 166.11, 166.06, 163.59, 170.79 | 165.76, 176.49, 181.42, 171.88 |
| clk_rx[2] | 150 | 174.37, 158.00, 158.25, 151.70 | 173.22, 160.72, 166.20, 172.24 | 176.15, 170.85, 154.75, 167.64 |
| osc_clk | 25 | 145.39, 136.84, 143.14, 146.39 | 142.07, 123.32, 157.65, 155.81 | 146.46, 144.22, 150.49, 153.52 |

Every clock meets on every seed of both sets. Rip-up converged with no
overuse after 40 to 73 router iterations (ffgutter4) and 56 to 104
(gutter2); routed wires 1.075 to 1.081 million and 1.079 to 1.083 million.
Wall time 878 to 938 s per seed (ffgutter4) and 919 to 1,088 s (gutter2),
eight at once beside a CI run.

    Info:     iter=53 wires=1074829 overused=0 overuse=0 tmgfail=0 archfail=0       (ffgutter4, seed 1)
    timing: met on every clock

The 5% margin on clk_core (78.75 MHz) is reached on seed 1 of ffgutter4
only. Its worst clk_core paths are 80 to 85% routing:

| Seed | Logic ns | Routing ns | From | To |
|---|---|---|---|---|
| 1 | 2.38 | 9.56 | supervisor reload state | register file trace read |
| 2 | 2.02 | 11.10 | port 0 link transmit replay | its read pointer enable, 40 tiles away |
| 3 | 2.02 | 10.96 | port 0 link receive reset (5.56 ns of one net) | port 0 link transmit table data |
| 4 | 2.02 | 10.93 | port 0 link transmit replay | its read pointer enable, 25 tiles away |

## Hold and crossings

Worst hold slack of each clock, ns, and where its clock paths divide:

| Set, seed | clk_core | clk_tx | clk_rx[0..2] | clk_osc | Crossings |
|---|---|---|---|---|---|
| ffgutter4, 1 | 0.077 quadrant | 0.202 | 0.206, 0.081, 0.079 | 0.209 | pass |
| ffgutter4, 2 | 0.087 quadrant | 0.206 | 0.206, 0.198, 0.087 | 0.247 | pass |
| ffgutter4, 3 | 0.077 quadrant | 0.079 | 0.210, 0.081, 0.077 | 0.296 | pass |
| ffgutter4, 4 | 0.079 quadrant | 0.283 | 0.207, 0.081, 0.198 | 0.264 | pass |
| gutter2, 1 | 0.077 quadrant | 0.084 | 0.081, 0.079, 0.081 | 0.206 | pass |
| gutter2, 2 | 0.071 device | 0.077 | 0.081, 0.081, 0.081 | 0.301 | pass |
| gutter2, 3 | 0.081 quadrant | 0.206 | 0.081, 0.209, 0.081 | 0.135 | pass |
| gutter2, 4 | 0.071 device | 0.202 | 0.077, 0.084, 0.081 | 0.250 | pass |

`hold: pass` on all eight. With ffgutter4 the least clk_core slack of a
path between quadrants is 0.102 to 0.123 ns, with 0.602 to 0.623 ns without
the skew term (0.406 to 0.409 ns before), for example on seed 2:

      divides   skew ps    pins  slack ns no skew ns
      quadrant      325   16759     0.087      0.412  g_port[*].link.receive.boundary.Q -> g_port[*].link.receive.vc[*].buffer.buffer.raddr.M
      device        500   14427     0.106      0.606  g_port[*].link.receive.frame_boundary.Q -> g_port[*].link.receive.boundary.M

The worst clk_core paths are now between the spines of one quadrant, under
the assumed 325 ps. The skew figures are still assumed (known issue 2 of the
README), and the gutter does not prove a lower bound on the routing between
two flip-flops; the hold check of each routed seed decides.

## Seeds 5 to 8 of the default set

Four more seeds of the committed flow, from an export of 2186123 (the
default set, no variable), to see whether the hold result holds beyond the
four seeds that chose it:

| Seed | clk_core | clk_tx | clk_rx[0..2] | Worst hold, ns | Between quadrants, ns | Crossings |
|---|---|---|---|---|---|---|
| 5 | 81.62 | 169.89 | 157.98, 172.68, 162.89 | 0.079 | 0.186 | pass |
| 6 | 78.35 | **149.19** | 160.67, 168.41, 162.39 | 0.101 | 0.102 | pass |
| 7 | 77.98 | 166.36 | 170.42, 165.26, 168.35 | 0.077 | 0.118 | pass |
| 8 | 77.50 | 184.13 | 169.09, 157.85, 169.92 | 0.059 | 0.102 | pass |

Hold passes on all four, and no path between quadrants comes within
0.10 ns. Seed 6 misses clk_tx by 0.03 ns (6.70 ns against 6.67): a path of
seven LUT levels in lane 8's transmit encoder, 1.65 ns logic and 5.05 ns
routing inside tiles 121 to 124, 67 to 72, at the right edge beside bank 3,
away from the gutter. With seeds 1 to 4, every clock meets on 7 of the 8
seeds, and clk_core reaches 78.75 MHz on seeds 1 and 5.

    timing: not met: clk_tx        (seed 6)

## Decision

`halves_ffgutter4` became the default: it meets setup, hold and crossings
on all four seeds, with the best lowest clk_core (76.24 MHz) of any flow so
far, and it constrains flip-flops only. `halves_gutter2` also holds but
leaves clk_core at 75.39 MHz on seed 2.

Seed 1 with `halves_ffgutter4`: port 0 red, port 1 green, port 2 blue (lanes
mid, multi-lane light, link layer darkest), crossbar orange, register bus
and supervisor purple, the rest grey. `scripts/floorplan_report.py` on it:
link layers centred at (64,14), (63,83) and (108,24), crossbar (81,49),
link to crossbar 11.3 to 14.8 tiles on average.

![placement](placement.png)
