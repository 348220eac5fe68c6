# sekondi-rtr

Production image of a three-port payload link router on an LFE5U-85F-8BG554
(CABGA554, speed grade 8). Each port is a link of four 600 Mb/s LVDS lanes and
a forwarded clock in each direction, 8b/10b coded, with multi-lane striping,
framing, CRC-16, go-back-N retry and eight credit-controlled virtual channels
modelled on SpaceFibre. A host configures and monitors the router over SPI.

| Document | Contents |
|---|---|
| `doc/spec.rst` | specification: formats, protocol, units, resets, rate and resume budgets, unit ports |
| `doc/interface.rst` | top-level ports, SPI protocol, register map, concurrent requests |
| `doc/pins.rst` | frozen pin and bank plan, edge clocks and dividers |
| `doc/clocking.rst` | clock and reset plan, clock-domain crossings |
| `doc/budgets.rst` | capture window, skew, SPI and crossing budgets |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `runs/` | records of the runs that decided something, with report excerpts |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the design: `common`, `phy` (lane PHY), `ml` (multi-lane layer), `link`, `xbar` (crossbar), `regs` (SPI and register file), `sup` (lane supervisor), `selftest`, `top` |
| `sim/primitives/` | behavioural models of EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, DELAYF, IDDRX2F and ODDRX2F for simulation |
| `tb/` | link-partner model (C++ behind DPI) and the top-level testbench |
| `tests/` | unit benches, pin and flow checks, planted-fault table; `tests/cases/` holds the inputs the project wrote |
| `models/` | Murphi models of the link protocol |
| `syn/` | synthesis and place-and-route scripts, out-of-context runs per unit |
| `constraints/` | the frozen pin plan |

## Building and testing

The tools are Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13 and, for `make model`, rumur from Debian.

The test command is:

    make ci

It runs the pin-plan checker, Verilator lint of the whole design, the check
of the testbench runner, then the unit benches, synthesis of the whole design
with `synth_ecp5` and the testbench build side by side, then packing with
nextpnr-ecp5 and the planted-fault check, and last the short top-level run
(`smoke`). `.ci/run` installs what it needs and calls `make ci`.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route of the whole image on the committed seed, and ecppack |
| `make seeds` | place and route on seeds 1 to 4 side by side |
| `make crossings` | routed bounds of every clock-domain crossing on the committed seed |
| `make ooc` | each unit placed and routed out of context at 4/3 of its clock |
| `make model` | the Murphi models of the link protocol (about 30 minutes) |
| `make fourstate` | the whole design in Icarus, four-state, from reset to 40 us |
| `make netlist` | the smoke scenario on the synthesized netlist (about 100 minutes) |
| `make release` | all of the above and every top-level scenario (`tb/top/run.sh all`) |

Stages whose inputs' content has not changed are kept in `build/`, which may
be a link to a cache folder.

## Status

Figures name the run and commit that made them. The design figures below are
from commit 7819a7f unless a line says otherwise.

Met:
- The pin plan is committed and frozen; its checker passes on it and fails on
  each of eighteen bad plans.
- Both Murphi models pass (`runs/model`): 22 runs of the message model and two
  models of the transmit pipeline, with every planted fault caught. Their
  findings are in the specification and the RTL.
- Every unit, the self-test generator and checker included, has its RTL, its
  own smoke test and an independent bench written from the specification; all
  pass in `make ci`.
- The whole image meets every clock on all four seeds and packs a bitstream
  on each (`runs/2026-12-21-pnr-full-6`, 7819a7f, `--placer static --router
  router2 --tmg-ripup`): clk_core 75.35, 76.87, 76.83 and 75.53 MHz against
  75 on seeds 1 (committed) to 4, clk_tx 156.62 to 167.87 and the receive
  clocks 150.58 to 170.62 against 150. Every edge clock is on dedicated
  routing. About 53,310 LUT4 and 99 block RAMs.
- Every clock-domain crossing of the routed image of seed 1 is timed from
  nextpnr's SDF by `scripts/crossing_report.py` and is within the bound of the
  clocking reference (`runs/2026-12-21-pnr-full-6`).
- The four-state run of the whole design in Icarus (`make fourstate`) shows
  no unknown value on any output from 1 us after power-up, through reset
  (released at 2 us), to 40 us, reads the ID register over SPI, and fails on
  each of three planted missing resets.
  It needed two changes to the clock block after 7819a7f (an enumeration
  declared outside the generate loop, the receive clock monitor's counter
  given its power-up value); the synthesized netlist is the same as at
  7819a7f apart from source-line attributes.
- Out of context every unit meets 4/3 of its clock on seeds 1 and 2
  (`runs/2026-12-21-ooc`, commit d784eb3): lane receiver 219.6 and 236.4 MHz
  against 200, link layer 104.0 and 104.8 against 100.
- The top-level testbench drives all three ports from the partner model at the
  pins; the links come up at 638.4 us. All seventeen scenarios pass, and the
  two negative scenarios fail exactly their planted checks (`tb/top/run.sh all`
  on the design of 7819a7f):

  | Scenario | Figures |
  |---|---|
  | `standard`, 4 lanes, permutation | in 1.856, 1.799, 1.811; out 1.790, 1.737, 1.795 Gb/s per port (1.6 needed) |
  | `standard`, 4 lanes, uniform | in 1.831, 1.814, 1.793; out 1.677, 1.719, 1.807 Gb/s |
  | `standard`, 3 lanes, permutation | in 1.330, 1.389, 1.334; out 1.260, 1.318, 1.391 Gb/s (1.2 needed) |
  | `standard`, 3 lanes, uniform | in 1.386, 1.392, 1.389; out 1.295, 1.354, 1.383 Gb/s |
  | `rate64`, 4 lanes | in 1.720, 1.710, 1.720; out 1.700 Gb/s on each port |
  | `rate64`, 3 lanes | in 1.295, 1.280, 1.295; out 1.290, 1.280, 1.290 Gb/s (testbench of 56fb81a) |
  | `rate65`, 4 lanes | in 1.654 and out 1.648 Gb/s on each port (budget 1.647) |
  | `rate65`, 3 lanes | in 1.235 and out 1.238 Gb/s on each port (budget 1.234; testbench of 56fb81a) |
  | `lanekill` | every kill resumes within 5 us at both ends, timed from the router's declaration: 2.76 to 4.17 us, the worst on two lanes with 16 symbols of skew; no packet lost |
  | `skew16` | 16 symbols of skew: in 1.762 to 1.798, out 1.711 to 1.793 Gb/s; a kill resumes in 2.80 and 3.39 us |
  | `burst255`, `burst256` | 255 errors: no burst declared; 256: one burst, one lane exit; no loss |
  | `clockstop` | port 2's clock stopped for 5 and 150 us: only port 2 goes down, and it rejoins |
  | `credit_withhold` | VC 3 of port 1 without credit, the rest at full rate: per port in 1.798 to 1.867, out 1.639 to 1.883 Gb/s |
  | `imitate` | payloads imitating every control word: no CRC error, no resend |
  | `bit_errors` | a flipped IDLE costs no NACK, a flipped data word one NACK |
  | `smoke` | 937 packets, 16 lost inside the port-reset window, no error |
  | `reset_pin`, `reset_core`, `reset_rx`, `reset_port`, `reset_lane` | each reset alone in mid-traffic, with an access in the first cycle after it; only the intended logic is affected and it rejoins |

  Rates are measured over 400 us after 100 us of traffic, over 200 us after
  50 us for `rate64` and `rate65`. Every scenario checks that no packet is
  lost, duplicated or reordered outside a reset window and that no port
  accepts a transfer while the logic behind it is in reset.

Open: see the known issues.

## Known issues

1. The margin on clk_core is small: 75.35 MHz on the committed seed, against
   75 (`runs/2026-12-21-pnr-full-6`). Earlier netlists missed it by up to
   2 MHz on some seeds.
2. Hold time is not checked. nextpnr-ecp5 prints only hold violations, with
   no slack, and takes every global clock arc as zero delay, so its silence is
   no proof.
3. If the first ALIGN word of a change round is lost to a bit error, the
   resume from the router takes 5.13 us (into the router 3.19 us;
   `bit_errors`, 7819a7f). The partner's NACK is dropped while the router
   resynchronises, so the router resends one stale frame. Sending the NACK
   again when the partner first reports the new epoch would bring it to about
   4.3 us; it is not built, at either end.
4. Resources exceed the estimates: about 53,310 LUT4 against 45,600
   (7819a7f). By unit, from the synthesis of 5250ee5, the link layer takes
   about 5,900 per port against 5,000, the lane PHY about 1,250 per lane
   against 900, the crossbar about 6,900 against 6,000 and the register file
   about 5,300 against 2,000; the self-test unit takes about 1,000 per port
   against 1,200 (out of context, d784eb3). The design was neither padded nor
   cut to the estimates. Block RAMs are 99 against 110.
5. Line coverage has not been run. The smoke scenario passes on the
   synthesized netlist of 72a5a50 (`make netlist`, 110 minutes, with the
   project's own DP16KD model, itself checked against three planted faults).
   Inner signals that synthesis removed are held at zero in the netlist view
   (reg_request, xout_valid, lane_reset, quiesced, tx_map, rx_map,
   lane_state and ten inside the link layer), so two of the four reset-guard
   conditions cannot fail there, and the netlist run has no negative case.
6. The self-test units are checked by their unit benches only; no top-level
   scenario turns them on.
7. A frame whose retry-buffer word is upset is delivered with that word
   (parity error counted and traced); the protocol cannot recover the data.
8. All traffic on one VC reaches only about 0.62 words per cycle per crossbar
   input (the standard load on eight VCs reaches 0.87), because a new head is
   granted about 10 cycles after it is shown.
9. The DELAYF tap step, the IDDRX2F window and the capture-window figures in
   `doc/budgets.rst` are assumed. The CLKOS phase trim is not set from routed
   insertion delays, and clock tree skew is not in the crossing figures.
10. The register file counter bank clears its pending counts synchronously
    while reset is held, and the link layer's session register and two edge
    flags have no reset on purpose; every other reset asserts asynchronously.
11. Trace code 0x06 is recorded for every failed lane init attempt, not only
    for a failed training, because the lane PHY does not tell them apart.
12. The partner model departs from the specification in ways that make some
    cases easier than two routers would: it does not resend from its base on
    its own map switch, sends no ALIGN round when its receiver switches, and
    acknowledges duplicates at their EDF. The testbench cannot corrupt the
    router-to-partner direction, so the mirror of issue 3 is not covered.
13. Rate figures are taken from whole packets acknowledged at the partner,
    so a 400 us figure can be off by about 0.12 Gb/s.
14. SELFTEST_CONTROL bit 31 stays set for as long as a link layer holds back
    the room of generator words, for example on a port that is down; the
    host has no timeout for it.
15. The striper takes the lanes' ACTIVE flags a cycle late, so a few words
    (up to 8 seen) enter a lane queue after the lane has left ACTIVE. They are
    drained with the queue; the testbench counts them but checks nothing
    about them.
16. The stale-frame check of `reset_port` cannot show that frames are refused
    until the handshake completes: the partner sends its stale frame right
    behind its LINK_RESET, and the router's clear lands inside that frame.
    The reset guard does not cover the lane-to-deskew, link-to-multi-lane and
    multi-lane-to-lane-queue transfers.
