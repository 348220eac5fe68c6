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
| `doc/floorplan.rst` | where each unit sits on the routed image, path lengths across the die |
| `doc/budgets.rst` | capture window, skew, SPI and crossing budgets |
| `doc/design_review.rst` | review findings, their fixes and covering tests |
| `doc/review_nack_repeat.rst` | review of the repeated NACK, with its worked cases |
| `doc/testbench.rst` | top-level testbench and partner model, their departures from the specification |
| `doc/coverage.rst` | line coverage of the RTL by the top-level testbench |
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

It runs the pin-plan checker, Verilator lint of the whole design and the
check of the testbench runner, then the unit benches, synthesis of the whole
design with `synth_ecp5` and the testbench build side by side. Packing through
`syn/pnr.sh` with `PNR_PACK_ONLY=1` and its checks follows synthesis, the
short top-level run (`smoke`) follows the build, and the planted-fault check
follows the unit benches. `.ci/run` installs
what it needs and calls `make ci`. The Makefile and `tests/unit/run_all.sh`
call Verilator through `scripts/bin/verilator`, which passes every argument
and the exit code through and deletes the build's precompiled headers when
it ends, so that the hundred-odd bench and planted-fault builds of a CI run
stay within about 4 GB of disk.

Full-size runs are make targets outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | place and route of the whole image on the committed seed, and ecppack |
| `make seeds` | place and route on seeds 1 to 4 side by side, each followed by its crossings and hold |
| `make crossings` | routed bounds of every clock-domain crossing on the committed seed |
| `make hold` | hold slack of every clock on the committed seed, from nextpnr's SDF |
| `make ooc` | each unit placed and routed out of context at 4/3 of its clock |
| `make model` | the Murphi models of the link protocol (76 minutes on a loaded machine, `runs/2026-12-23-nr-rules-model`) |
| `make fourstate` | the whole design in Icarus, four-state, from reset to 40 us |
| `make netlist` | the smoke scenario on the synthesized netlist (about 60 minutes on a shared machine, `runs/2026-12-23-netlist-speed`), after a short run with a planted fault at its SPI output that must fail |
| `make coverage` | line coverage of the RTL by every top-level scenario (about 30 minutes) |
| `make top-all` | every top-level scenario, seven side by side (`TB_JOBS` in `tb/top/run.sh`) |
| `make rates` | the rate scenarios (64, 65 and 1,024 bytes and the standard sizes, eight VCs and one) with 2,000 us windows, and their table |
| `make rate-model` | the cycle model of the crossbar and its buffers with one VC, the design and seven variants (about a minute) |
| `make release` | all of the above from committed files, with its record in `runs/` (`scripts/release.sh`) |

Stages whose inputs' content has not changed are kept in `build/`, which may
be a link to a cache folder.

## Status

Figures name the run and commit that made them. The design on main is that
of e706041, in which an SDF numbered E ends the receiver's outstanding NACK
and a NACK marked as a repeat is never outstanding (specification,
Receiver), so a corrupted resend of frame E is asked for again at once
instead of after the 32 us retry timer. The rule was run in the message
model (`runs/2026-12-23-nr-rules-model`, 54 runs as expected), reviewed
(`doc/review_nack_end.rst`, rows NE-1 to NE-9), and checked in the link
bench (`runs/2026-12-23-link-bench-nack-rule`), the link_rx smoke bench and
the top-level double faults (`runs/2026-12-23-nr-rules-top`). Seeds 1 to 4
ran on it (`runs/2026-12-23-nr-rules-seeds`), and the committed seed is now
2. The release run of 259a0db (`runs/2026-12-24-release-259a0db`) ran every
part on this design, and most figures below are from it; those that name
the release run of 85c69c2 are from the design before it, ff52c63, which
differs only in that rule. The place-and-route
flow is that of 2186123, which keeps each link layer on its bank's half of
the die and every flip-flop off the quadrant boundaries of the primary
clock (`doc/floorplan.rst`). The release script now judges the seeds as the
sign-off does, the committed seed and one other met and all four reported
(`scripts/closure_verdict.py`).

| Requirement | Figure | Run | Result |
|---|---|---|---|
| 1.6 Gb/s per port each way, all ports loaded, four lanes | eight VCs: lowest 1.630 Gb/s (rate65 uniform, bound 0.002); one VC: permutation lowest 1.647, uniform rate64_vc1 1.681, rate65_vc1 1.617, rate1024_vc1 1.548, standard_vc1 1.346 | `make rates`, 2,000 us windows, release run of 85c69c2 | met on eight VCs, on one VC under the permutation and on one VC uniform at 64 and 65 bytes; missed on one VC uniform at 1,024 bytes and the standard sizes (known issue 3) |
| 1.2 Gb/s on three lanes | eight VCs: lowest 1.217 (rate65 uniform); one VC uniform rate65_vc1 1.211, rate1024_vc1 1.056, standard_vc1 1.057 | same | met on eight VCs and on one VC at 64 and 65 bytes; missed on one VC uniform at 1,024 bytes and the standard sizes |
| Resume within 5 us of a lane declared failed, at both ends, no loss, duplication or reordering | one fault: worst 4.36 us (lanekill, two lanes with skew, into the router); two faults on the design of e706041: both change ALIGN words lost 4.03 us, a lost answer round 3.31 us, a corrupted resend of frame E 5.31 us | `make top-all` in the release run of 259a0db (design of e706041) | met for every single fault; missed in one two-fault case, and the case of NR-6 does not arise with the partner declaring first (known issue 4) |
| Every fault case (lane kill, bursts of 255 and 256, skew of 16, stopped clock, bit errors, each reset alone, supervisor reload, self-test), both directions | 42 of 46 scenarios pass, every negative run failing exactly its planted checks; the misses are the two one-VC uniform rate cases and the two corrupted-resend cases | release run of 259a0db | met for every single-fault case |
| clk_core 75 MHz, clk_tx and clk_rx 150 MHz, on the committed seed and one other | design of e706041: every clock met on seeds 2 (committed, clk_core 80.53 MHz) and 3 (75.69); seed 1 misses clk_rx[0] (148.90 MHz), seed 4 misses clk_core (74.60 MHz) | `make seeds`, `runs/2026-12-23-nr-rules-seeds` | met on the committed seed and one other; two of four seeds miss a clock (known issue 15) |
| Hold on every clock | design of e706041: met on seeds 2 and 3 under the assumed clock-tree skew, least slack 0.077 ns (clk_core, seed 2); not run on seeds 1 and 4, whose timing failed | `runs/2026-12-23-nr-rules-seeds` | met under assumed skew figures on the seeds that route |
| Every clock crossing listed, synchronized and bounded | every row within its bound on seeds 2 and 3 | release run of 259a0db | met |
| Line coverage 90% | 97.9% (3,593 of 3,670 lines) over 46 scenarios | `make coverage` in the release run of 259a0db (`doc/coverage.rst`) | met |
| Smoke on the synthesized netlist | smoke passes, 11 checks, 4,372 packets; the planted SPI output fault fails the ID read | `make netlist` in the release run of 259a0db, 6,222 s wall under the release's load | met |
| No unknown control output after reset (four-state) | every check passes, three planted faults caught | `make fourstate` in the release run of 259a0db | met |
| Bitstream packs | seeds 2 and 3 packed | release run of 259a0db | met |
| About 45,600 LUTs and 110 block RAMs | 45,506 LUT4 and 6,437 CCU2C (about 58,380 LUT4), 99 block RAMs | synthesis of e706041 (`runs/2026-12-23-nr-rules-seeds`) | LUTs above the estimate |

Met:
- The pin plan is committed and frozen; its checker passes on it and fails on
  each of eighteen bad plans.
- The Murphi message and pipeline models pass, with every planted fault
  caught (`make model` in the release run of 85c69c2, 1,973 s). The model
  of 78f3f17, with the corrupted resend of frame E and the resend pointer
  rule, gave 50 message and pipeline runs as expected, and the transmit
  pipeline check passed (`runs/2026-12-23-model-resend-pointer`).
- Every unit has its RTL, its own smoke test and an independent bench written
  from the specification. At 9700e8e 17 of the 18 unit suites passed; the
  link pair bench no longer reached a session clear inside a new frame, so
  it missed its planted fault `clear_keeps_words`. It now holds the clear
  until such a frame is in progress and catches all 23 of its planted faults
  (61c644a).
- Each unit meets 4/3 of its clock out of context on both seeds (`make ooc`
  in the release run of 85c69c2): every clk_core unit between 104.2 (link
  layer, seed 1) and 374 MHz against 100, the crossbar 130.07 and 132.45,
  the register file 121.5 and 116.6, the lane receive and transmit halves
  244 to 265 MHz against 200.
- Every top-level scenario passes in the release run of 85c69c2 except the
  rate cases of one VC under the uniform pattern and three two-fault cases
  (table below).
- Hold is computed outside nextpnr from its SDF (`scripts/hold_report.py`),
  with the clock-tree skew figures of `doc/budgets.rst`, which are assumed.
  The check fails on twenty bad inputs in the flow tests. Every clock met
  it on all four seeds of the design of 9700e8e with the flip-flop gutter
  (2186123); on ff52c63 it ran on seeds 2 and 4, the two whose timing is
  met, and passed (least 0.079 ns). Before the gutter clk_core failed by
  0.091 to 0.094 ns on every seed.
- Planted faults: rows 1 to 6, 8, 9, 15 and 16 are caught, the faults in
  `syn/` by the pack step that they change (`syn/pnr.sh` with
  `PNR_PACK_ONLY=1`); rows 5 and 9 were checked again after the script's
  options became one array.
- The transmit phase of clk_tx is set at run time from TX_PHASE (reset value
  6, derived in `doc/budgets.rst` from assumed insertion delays), and every
  external interface has its budget with the assumed figures marked.
- The marked repeated NACK (review rows NR-1 and NR-8 to NR-10) holds every
  resume to 5 us: the lost first ALIGN resumes in 3.37 us from the router
  and 3.72 us into it (`bit_errors`), and 3.69 and 4.08 us in the mirror
  case (`mirror_bit_errors`).
- Words corrupted after their CRC reach the router's CRC checks
  (`crc_errors`, testbench of 430517b, `runs/2026-12-23-crc-errors`). Each
  partner alters 12 words under the uniform load at full rate, 4 data
  words, 4 EDFs and 4 ACK or FCT words inside a frame, over all eight VCs. On every port CRC_ERRORS and
  NACKS_SENT rose by 12, every corrupted frame was resent without a retry
  timeout, no symbol error or trace entry was recorded, no packet was lost,
  and the rates afterwards were 1.81 to 1.82 Gb/s each way. With the CRC-16
  taken over the altered word (`neg_crc_errors`) the router commits the
  frames, and exactly the four planted checks fail.
- The partner model follows the specification where it departed from it
  before, and faults can be injected at its receiver, in the router's
  transmit direction. `doc/testbench.rst` lists what still departs and why.
- `.ci/run` (`make ci`) passed in 794 s on a clean clone of e60f3ff with an
  empty HOME, all 18 unit suites and the ten planted faults included, against
  the aim of 1,200 s. On a clean clone of a8052e2 it passed in 1,360 s on a
  machine that was also running the release run and four place-and-route
  runs. Run on the CI machine, that commit ran out of disk: every Verilator
  build kept two precompiled headers of about 74 MB, and build/ reached
  24 GB. Since 7672468 the headers are deleted when each build ends
  (`scripts/bin/verilator`); on a clean clone of 7672468 `.ci/run` passed in
  1,262 s beside eight place-and-route runs, with build/ at about 4 GB at
  most.
- `.ci/run` passed on clean clones of dd13a46 (1,129 s) and 1ec2467
  (997 s, the crossbar change, the self-test loop and the faster netlist
  build together), each beside other runs.
- `.ci/run` passed on a clean clone of 259a0db (the design of e706041 with
  the new link bench cases) in 2,869 s, beside the release run of that
  commit with the machine loaded 25 to 35 deep on 15 cores; its unit stage
  ended 29 minutes after the start and all 18 suites and the ten planted
  faults passed. Its time on an unloaded machine was not measured.
- `.ci/run` passed on a clean clone of 2f0937d in 1,802 s with the machine
  otherwise idle, above the aim of 1,200 s (1,018 s on 631fede). The cause
  was not measured per stage; the link bench gained seven cases in 5a86963.
- Rates are measured per payload word over 2,000 us windows, with the error
  bound printed beside each figure (0.001 to 0.002 Gb/s).

Top-level scenarios (`make top-all` in the release run of 259a0db, on the
design of e706041, six side by side, 2,000 us rate windows; 42 of 46 pass.
The rates, the single-fault resumes (0.82 to 4.36 us) and the figures of
the rows below that name an earlier run repeated on it):

| Scenario | Result and figures |
|---|---|
| `rate64`, `rate65`, `rate1024`, `standard` | pass; four lanes out 1.630 to 1.813 Gb/s, three lanes 1.217 to 1.358 Gb/s, both patterns |
| `rate64_vc1` | pass; uniform 1.681 (four lanes) and 1.267 (three lanes) |
| `rate65_vc1` | pass; uniform 1.617 (four lanes) and 1.211 (three lanes), was 1.566 and 1.215 with the idle cycle |
| `rate1024_vc1` | fail on uniform: 1.548 (four lanes), 1.056 (three lanes); permutation 1.817 and 1.361 |
| `standard_vc1` | fail on uniform: 1.346 (four lanes), 1.057 (three lanes); permutation 1.790 and 1.349 |
| `lanekill`, `mirror_lanekill` | pass; every resume 2.24 to 4.36 us and 0.82 to 4.15 us |
| `bit_errors`, `mirror_bit_errors` | pass; see above |
| `skew16`, `mirror_skew16`, `burst255`, `burst256`, `mirror_burst255`, `mirror_burst256` | pass |
| `clockstop`, `mirror_clockstop`, `clock_bounce` | pass |
| `reset_pin`, `reset_core`, `reset_rx`, `reset_port`, `reset_lane` | pass; `reset_lane` resumes in 2.65 us from the router and 2.97 us into it; `reset_rx` loses one packet, to a port without lanes, within DISCARD_COUNT |
| `supervisor` | pass, 21 checks: reload after the third failed reinit on a host write and on an upset, resume 2.17 to 2.95 us, the concurrent write and reload, the failed state |
| `selftest` | pass (testbench of 0097444 and 6a7ae98, `runs/2026-12-23-selftest-loop`): generators of all three ports checked; port 2 looped at its pins with one upset word reported; then every port's generator looped by its partner into its own checker, one altered word per port reported in SELFTEST_ERRORS and EVENTS bit 7, checked packets forwarded through the crossbar and matched at the next partner |
| `credit_withhold`, `imitate`, `counter_race`, `register_sweep`, `smoke` | pass |
| `neg_reset`, `neg_lanekill`, `neg_mirror`, `neg_events` | pass: exactly their planted checks fail |
| `crc_errors`, `neg_crc_errors` | pass (testbench of 430517b, again in the release run of 85c69c2): 12 words per port corrupted after their CRC, each counted and resent; the negative run fails exactly its four planted checks |
| `tx_phase` | pass, 80 checks (testbench of b9de3bd; on 56cd517 with the RTL of ff52c63, 424 s wall): TX_PHASE changed eight times under the uniform load, both ways round, across the wrap and over 16 steps; every step as the interface reference gives it at the PLL phase port and in bits 12:8, bit 16 clear 1.67 to 3.59 us after the write, lanes out of reset 1.287 to 1.293 us after it; the setting in force does nothing; a second write and a core reset (pin and CONTROL bit 0) during a change behave as the concurrent-requests table gives; every change relinks every port through LINK_RESET, 381 packets lost within reset windows and none outside them |
| `neg_tx_phase` | pass (testbench of b9de3bd; on 56cd517, 441 s wall): exactly its 17 planted checks fail |
| `change_aligns_lost` | pass (testbench of c409838; on 56cd517 with the RTL of ff52c63, the same figures as on 9700e8e): both first change ALIGN words lost, resume 3.49 to 4.03 us in both kill directions |
| `answer_round_lost` | pass (design of e706041, `runs/2026-12-23-nr-rules-top`): the router hears of its epoch 68.51 us after the lost answer round; resume 2.96 us from the router and 3.31 us into it, was 34.36 us |
| `resend_corrupted` | fail (design of e706041, testbench of `runs/2026-12-24-double-faults-partner-first`): no retry timeout. NR-6 resumes 5.31 us into the router with the router declaring first (34.85 before), the one miss; with the partner declaring first the case does not arise, and the next copy hit is answered at once (4.77 us into the router) (known issue 4) |
| `resend_corrupted_marked` | pass (same run): NR-8 resumes 4.24 us from the router with the router declaring first (34.30 before) and 3.02 us with the partner first, where the partner hits the first data word of the router's first copy of E, aborted before its EDF |
| `neg_double_faults` | pass (same run): exactly its twenty-one planted checks fail, the earlier NACK rule planted in the router in both kill directions and in the partner with the partner declaring first among them |

Release run: `make release` on a clean clone of 259a0db (design of
e706041, `runs/2026-12-24-release-259a0db`, 3.1 hours wall on a machine also
running `.ci/run` at first) passed checks, unit (18 suites), synthesis, four-state,
common faults, planted faults (10 caught), out-of-context runs, seeds 2 and
3 with hold and crossings, the closure part (committed seed 2 and seed 3
met, all four reported), the netlist smoke and coverage (97.9%). It failed
in three parts. The model part failed because `msg_hit_two_vc` ran past
the 300 s limit under the release's load (229.6 s in its own run); since
6957834 it and its SDF-rule twin run without the lost ALIGN word, 41 s
each, and `make model` has not been run whole since. Top-all failed in the
two one-VC uniform rate cases and the two corrupted-resend cases, and rates
in the one-VC uniform cases (known issues 3 and 4). Seeds 1 and 4 missed a
clock (known issue 15), which the sign-off allows. Every other figure
repeated those of the runs before it on the same design. The release of
85c69c2 (`runs/2026-12-23-release-85c69c2`, design of ff52c63) failed in
seeds 1 and 3, top-all and rates for the same rate cases and three
two-fault cases that waited for the retry timer.

Open: see the known issues.

## Known issues

1. The 5% margin on clk_core that the broadcast change needs (78.75 MHz on
   every seed) is not reached on every seed. On the design of e706041
   clk_core reaches 79.29, 80.53, 75.69 and 74.60 MHz on seeds 1 to 4
   (`runs/2026-12-23-nr-rules-seeds`), so the committed seed 2 and seed 1
   have the margin and seed 4 misses 75 MHz itself. On ff52c63 the figures
   were 76.68, 77.56, 75.19 and 80.08 MHz (`runs/2026-12-23-turn`). With
   the flow of 2186123 (half-die
   regions and the flip-flop gutter) clk_core reached 83.76, 76.24, 77.06
   and 77.23 MHz on seeds 1 to 4 on 9700e8e (`runs/2026-12-23-pnr-gutter`).
   The lowest of the current design, 74.60 MHz, is the best figure for
   every seed. Three attempts have been
   made: the unit margin changes (`runs/2026-12-22-ooc-margin`; every unit
   a third faster than its clock out of context, yet 74.93, 74.79, 77.04
   and 68.31 MHz on the whole device without regions), a change that
   registers the register read answer and the event trace entry a cycle
   later (exploratory, not on main: 73.68, 80.22, 81.74 and 75.02 MHz, with
   clk_rx[0] and clk_tx missed on seeds 2 and 4), and region constraints
   (tight boxes per port routed worse, `runs/2026-12-22-pnr-floorplan`;
   half-die boxes for the link layers, then the gutter, are the flow now).
   The worst paths are 80 to 87% routing: on the design of e706041, on
   seeds 2 and 4 port 1's link receive word register into its
   sequence-error event, and on seeds 1 and 3 lane 8's initialisation and
   loss-of-signal state. The logic is about 77% full.
2. Hold is checked against assumed clock-tree skew figures (25 to 500 ps by
   level, `doc/budgets.rst`); no published figure for the ECP5 primary clock
   skew was found. Under them every clock meets hold on all four seeds of the
   flow of 2186123, which keeps flip-flops out of a four-tile gutter around
   the quadrant boundaries; with the half-die regions alone clk_core failed
   on every seed by 0.091 to 0.094 ns, on neighbouring flip-flops across a
   boundary. Without the skew term the least clk_core slack is 0.317 ns, so
   the image holds wherever the skew between two registers is below 317 ps,
   and between quadrants below about 600 ps. The gutter makes a short route
   between quadrants unlikely but does not rule it out; each seed's check
   decides. The transfer inside each ODDRX2F (eclk_tx to clk_tx) is not
   checked.
3. One VC under the uniform pattern misses the rate at 1,024 bytes and
   under the standard load (ff52c63, `runs/2026-12-23-turn`): rate1024_vc1
   1.548 Gb/s on four lanes and 1.056 on three, standard_vc1 1.346 and
   1.057. With one VC each input has one head, and a head for a busy output,
   or for a TX VC buffer without room for all of it, blocks the packets
   behind it. The one-VC rate model (`make rate-model`,
   `runs/2026-12-23-rate-model`, within 9.5% of the testbench) separates two
   limits. The 65-byte case on four lanes was limited by the crossbar's
   slots and is met since the crossbar turns an input in n cycles (1.617,
   was 1.566). The 1,024-byte and standard cases are limited by room in the
   one TX VC buffer. No crossbar change moves them past the target in the
   model; they need more transmit buffer for the one VC than the 4,096
   words a port has for all eight VCs, and the standard load on four lanes
   reaches 1.6 Gb/s in the model only with 4,096 words for the one VC, two
   heads per input and a crossbar twice as fast together. With the buffers
   of the specification these cases stay missed. On eight VCs and under the
   permutation every case is met.
4. The specification's step budget for a lost first ALIGN gives 6.71 us one
   way and 5.41 us the other, so the measured 3.37 to 4.08 us rest on steps
   running shorter than budgeted. The double faults of review rows NR-4,
   NR-5, NR-6 and NR-8 have top-level scenarios. Under the receiver rules
   of e706041 (`runs/2026-12-23-nr-rules-top`) no double-fault case waits
   for a retry timer. Both first change ALIGN words lost (NR-5,
   `change_aligns_lost`) resume in 3.49 to 4.03 us, a lost answer round
   (NR-4, `answer_round_lost`) in 2.96 and 3.31 us (34.36 us before),
   although its report still waits 68.51 us for a periodic round, and the
   router's resend of E hit at the partner (NR-8,
   `resend_corrupted_marked`, router declaring first) in 4.24 us from the
   router (34.30 us before). One miss remains. The partner's resend of E
   hit after the router declared (NR-6, `resend_corrupted`) is asked for
   again 0.067 us after the error, but two whole copies of a 64-word frame
   on three lanes take the resume into the router to 5.31 us (34.85 us
   before), against a derived 7.23 us (`doc/review_nack_end.rst`, NE-3).
   With the partner declaring first, the resending end's copy of E sent at
   its own switch is the one whose SDF ends the receiver's switch NACK, and
   that NACK aborts it before its EDF. For NR-8 the partner hits the first
   of the about 33 data words of the router's copy, and the router obeys
   the answer (3.02 us from the router). For NR-6 the partner's copy
   carries no data word before the abort, so the case does not arise in
   that direction. The next copy, which finds no NACK outstanding, is hit
   instead and answered at once (4.77 us into the router,
   `runs/2026-12-24-double-faults-partner-first`). A hit on the SDF of the
   resend itself still waits for the retry timer, after any fault that made
   a NACK outstanding (NE-8): `burst255` shows one such retry timeout after
   a 255-symbol burst, a single fault that declares no lane. The answer to
   a repeat of a change round proposed for NR-4 is not built. The link
   bench case `reported_resend_hit` (the fault sequence of NR-8) gets
   NACK(E) within 8 cycles of the error and commits frame E within 159
   cycles (2.1 us) without a retry timeout, where the receiver before
   e706041 waited for the retry timer (31.6 to 33.0 us).
5. Closed by f6a2d7d. The link pair bench (link_tx_smoke) now requires every
   packet that the reset end writes after its own reset to arrive once and in
   order, as the specification (Link layer, Link reset) lets only the rest of
   a partly sent packet go and the reset end sends nothing before it is up.
   The reset end writes short packets from the first cycle after its reset
   until the link is back (32 to 39 packets on all eight VCs in seeds 1 to 3),
   and a bad input that drops one of them is caught as lost. Packets that
   the reset end wrote before its reset may still be lost, because the reset
   empties its TX VC buffers and the specification does not say whether
   complete packets survive a link layer reset.
6. Resources exceed the estimates: about 57,750 LUT4 (45,199 LUT4 and 6,274
   CCU2C) against 45,600. The design was neither padded nor cut to the
   estimates. Block RAMs are 99 against 110.
7. Line coverage leaves 77 lines in the release run of 259a0db (97.9%),
   listed with their causes in `doc/coverage.rst`: functions that Verilator
   does not count (45 lines), lane training that goes wrong, SPI accesses
   cut by a core reset, malformed headers, a self-test generator stopped
   inside a packet, and default arms.
8. Rows 7 and 10 to 14 of the planted-fault table, all in `rtl/xbar`, each
   widen a declaration or a replication by one bit that is never read, so
   each passes the crossbar bench and is proven equivalent (Yosys, every
   equivalence cell proven; `scripts/mutant_equiv.sh`, which fails with 30
   unproven cells on a non-equivalent crossbar). They stay listed. The
   off-by-one operator now leaves declarations alone; rows 15 and 16, drawn
   after that change, are caught by the crossbar bench.
9. A frame whose retry-buffer word is upset is delivered with that word
    (parity error counted and traced); the protocol cannot recover the data.
10. The DELAYF tap step, the capture-window figures, the clock insertion
    delays behind the TX_PHASE reset value and the clock-tree skew are
    assumed. Training accepts an 8-tap eye where the budget needs 10.
11. The register file counter bank clears its pending counts synchronously
    while reset is held, and the link layer's session register and two edge
    flags have no reset on purpose; every other reset asserts asynchronously.
12. Trace code 0x06 is recorded for every failed lane init attempt, not only
    for a failed training, because the lane PHY does not tell them apart.
13. SELFTEST_CONTROL bit 31 has no time limit by design, and the host ends a
    wait with a port reset (specification, Self-test). Until 0097444 the
    self-test checkers of ports 0 and 1 saw generator traffic only in their
    unit benches. Since that commit the partner model can loop a VC back
    (780291d), and `selftest` has every port's generator looped through its
    partner into its own checker, under ordinary traffic on VCs 0 to 4, with
    the checked packets forwarded through the crossbar to the next port's
    partner and one altered word reported by each checker. A checker is still
    not run at the top level on a stream with a lost, repeated or reordered
    packet, nor on a stream that another port's generator sent through the
    crossbar.
14. The release run of 259a0db (`runs/2026-12-24-release-259a0db`)
    failed in model (a run past the 300 s limit under load, cut down since),
    top-all and rates (known issues 3 and 4). Version 1.0 is not declared.
15. Two of four seeds miss a clock. On the design of e706041 seed 1
    misses clk_rx[0] (148.90 MHz, inside lane 1's receive fabric, from its
    valid flag through the hunt and training compare) and seed 4 misses
    clk_core (74.60 MHz); seeds 2 and 3 meet every clock, hold and
    crossing, and 2 became the committed seed
    (`runs/2026-12-23-nr-rules-seeds`). On ff52c63 seeds 1 and 3 missed
    clk_rx[2] (126.47 and 141.10 MHz) on the symbol decoder of lane 8,
    which synthesis of that netlist mapped 8 to 9 LUTs deep, against 6
    before. Synthesis maps the
    decoder that deep because abc9 maps the flat design against one depth,
    that of the clk_core logic. Keeping each decoder as a module of its own
    met every receive clock on all four seeds but lost clk_core on seeds 1
    (74.99 MHz) and 2 (50.41 MHz), so it was not adopted
    (`runs/2026-12-23-decoder-hierarchy`).
16. `counter_race` failed once after the crossbar change: its clears never
    met a symbol-error increment in 24 rounds, because the locked clocks put
    every round at one phase. Since 86e9cad the burst moves 11.1 ns a round,
    and the scenario passed on ff52c63.
17. The message model represents a CRC hit at the EDF as a hit on a data
    word, and has no time, so it cannot show what a rule costs in resume
    time. Its transmitter did not move the resend pointer up with next at
    the EDF of a frame sent for the first time, as the specification
    (Transmitter and retry) requires; since b7518d8 it does, and all 50
    model runs kept their outcomes (`runs/2026-12-23-model-resend-pointer`).
