# Closure of the broadcast image: why placement stalled, and what routes

Exploratory place-and-route runs of the whole design on the pins of version
1.0 (`constraints/pins.lpf` unchanged), `syn/pnr.sh` with the box set named
in `PNR_REGIONS`, static placer unless stated, rip-up stopped after 300
router iterations as the flow does. No run used an allow-fail or
allow-unconstrained option. None of them is a closure run: each was started
to find a cause, and several were stopped by hand, as noted.

## 1. The stall is the port regions, not the placer

On the netlist of 99ad9d7 (68,994 of 83,640 slice LUTs, 82%), seed 1:

| Box set | Outcome |
|---|---|
| `halves_ffgutter4` (the flow of version 1.0) | still in "Strict legalising 64597 cells" after about 115 minutes, stopped |
| `halves` (port halves, no gutter) | in strict legalisation after 20 minutes, stopped |
| `halves_gutter2` | in strict legalisation after 20 minutes, stopped |
| none | legalised in minutes, routed |

The static placer's global placement does not see regions. Its legaliser
then places each boxed cell by random search around the solver's position,
ripping up unboxed cells, and with 82% of the logic it finds no end. The
analytic placer (`PNR_PLACER=heap`, `halves_ffgutter4`, seeds 1 and 2) stops
with "Unable to find legal placement for cell
'g_port[1].link.transmit.bc_room_valid_..._LUT4_Z_1' of type 'TRELLIS_COMB'
after 10001 attempts": port 1's half of the die, which it shares with port
2's half, has no room left for its link layer.

Smaller boxes were tried on the netlist of eac59a1 (leaves below), seeds 1
to 4 each: `upper2_ffgutter4` (port 2's box cut to rows 0 to 60) stalled in
strict legalisation for 9 minutes and `halves01_ffgutter4` (no box for port
2) for 18 minutes, on all four seeds; both were stopped. Every box set
with a port region stalls; the flip-flop gutter alone (`ffgutter4`)
legalises in minutes.

The one MULT18X18D of the netlist, which synthesis made of the register
file's `3 * port` slot arithmetic, was taken out in 887684a (a shift and an
add). It was not the cause: `halves_ffgutter4` stalled again without it.

## 2. What the gutter alone routes

Netlist of 887684a (NE-8 not yet in), `ffgutter4`:

| Seed | Outcome |
|---|---|
| 3 | routed in 88 iterations; clk_core 74.68 MHz (against 75), clk_tx 151.86, clk_rx 168.29 / 155.52 / 157.28, osc 161.94: clk_core missed |
| 1, 2 | overuse rising in rip-up (seed 2: 270 at iteration 30, 529 at 58, 3,974 at 92); stopped |
| 4 | 300 rip-up iterations with 15 to 48 wires overused, then more than 600 iterations without rip-up at 42 to 69; stopped |

Without any box set (`none`, netlist of 99ad9d7) rip-up also ran its 300
iterations with up to 2,101 wires overused; the reroute without rip-up was
at 36 overused wires after 350 iterations.

The worst clk_core path of seed 3 (13.39 ns, 2.02 ns logic, 11.38 ns
routing):

    clk-to-q  0.40  0.40 Source g_port[1].link.receive.rst_TRELLIS_FF_Q.Q
    routing   4.95  5.34 Net g_port[1].rst_port (75,26) -> (28,79)
    logic     0.18  5.52 Source g_port[1].link.transmit.advance_LUT4_Z.F
    ...       (eight more LUTs in the link transmitter's select:
              pick_bc, withdraw, frame_seq_select, pick_byte2)
    setup     0.00 13.39 ...pick_byte2_..._TRELLIS_FF_Q_1.DI

The port reset is both an asynchronous reset and, through the multi-lane
layer's `link_ready = !rst && ...`, the start of the link transmitter's
select. Its one register sat in the middle of the port's spread of loads,
far from port 1. Since eac59a1 each of a port's units (multi-lane, link,
self-test) has its own reset leaf, released a cycle after the port reset,
so that each copy sits by its unit; the top-level reset scenarios (`reset_pin`
to `reset_lane`, `neg_reset`), `smoke`, `burst255` and `selftest` pass on it.

The placement picture is that of seed 3 (`placement-ffgutter4-seed3.png`).
Without port regions port 1's lanes run down the left edge and port 2's
link layer settles in the lower centre, between the others.

## 3. Open

On the netlist of eac59a1 (the reset leaves and the NACK-again rule),
`ffgutter4` seed 3 ran its 300 rip-up iterations and was routed again
without rip-up: clk_core 64.88 MHz, clk_tx 147.71, clk_rx 151.03 / 144.18 /
155.38, so three clocks missed. Its worst clk_core path runs from port 2's
retry timer to a reset synchroniser of lane 8, 2.02 ns of logic and 13.40 ns
of routing. Seed 2 routed in 123 iterations with clk_core at 74.29 MHz and every
other clock met (clk_tx 150.20, clk_rx 160.90 / 150.47 / 168.98, osc
131.56); its worst clk_core path runs from the register file's accept
register to the event trace's pop, 1.65 ns of logic and 11.81 ns of
routing. Seed 4 (2,232 wires overused at iteration 50) and seeds 1 and 2
with the analytic placer (693 and 2,387 overused at iterations 75 and 37)
were diverging and were stopped, as was the run without any box set after
783 iterations at 22 overused. Seed 1 ran its 300 rip-up iterations and
was routed again without rip-up: clk_core 44.08 MHz, clk_rx[0] 147.45.

| Netlist | Seed | clk_core | Other clocks |
|---|---|---|---|
| 887684a | 3 | 74.68 MHz | met |
| eac59a1 | 2 | 74.29 MHz | met |
| eac59a1 | 3 | 64.88 MHz (routed without rip-up) | clk_tx, clk_rx[1] missed |
| eac59a1 | 1 | 44.08 MHz (routed without rip-up) | clk_rx[0] missed |

Hold and crossings were not checked, since no seed met timing. Closure on the same pins is not
shown. The next steps are to cut the logic at the ports' banks (the image
is 82% full and routes with 1.17 to 1.22 million wires against 1.07 million
for version 1.0), and to give the legaliser boxes it can fill: a box per
link layer sized to its cells rather than half the die.
