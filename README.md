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
| `make model` | the Murphi models of the link protocol; each run is limited to 300 s of checker time on each of its two threads (6,885 s wall for all 66 runs in the release run of e09e391) |
| `make fourstate` | the whole design in Icarus, four-state, from reset to 40 us |
| `make netlist` | the smoke scenario on the synthesized netlist (about 60 minutes on a shared machine, `runs/2026-12-23-netlist-speed`), after a short run with a planted fault at its SPI output that must fail |
| `make coverage` | line coverage of the RTL by every top-level scenario (10,583 s on ad04aa2 with seven side by side, `COVERAGE_JOBS=7`, beside other runs; five by default) |
| `make top-all` | every top-level scenario, seven side by side (`TB_JOBS` in `tb/top/run.sh`) |
| `make rates` | the rate scenarios (64, 65 and 1,024 bytes and the standard sizes, eight VCs and one) with 2,000 us windows, and their table |
| `make rates-table` | the same table from the logs of `make top-all`, as the release makes it |
| `make rate-model` | the cycle model of the crossbar and its buffers with one VC, the design and seven variants (about three minutes) |
| `make release` | all of the above from committed files, with its record in `runs/` (`scripts/release.sh`) |

Stages whose inputs' content, command and tool versions (Yosys for
synthesis, nextpnr-ecp5 and ecppack for packing and routing) have not
changed are kept in `build/`, which may be a link to a cache folder. The settings that decide a routed image (box
set, region script, placer, rip-up limit and divergence bound) are part of its stage, its summary
records them, and `make seeds`, `make crossings`, `make hold` and the
release refuse an image made with settings other than the committed ones in
`syn/pnr.sh` (`doc/floorplan.rst`, Flow settings). The box sets of version
1.0 and of the exploratory runs (`halves_ffgutter4`, `halves`,
`halves_gutter2`, `boxes`, `upper2_ffgutter4`, `halves01_ffgutter4`) stay
in `syn/floorplan.py` and run at ad04aa2 with `PNR_REGIONS` and an output
folder of their own (`PNR_OUT`); `thirds_ffgutter4` is a patch in
`runs/2026-12-25-repair-layout`.

## Status

### Version 2.0, broadcast (in progress)

Broadcast messages that overtake data frames on every link are specified
(specification, Broadcast; interface reference, broadcast registers), built
in the link layer, the crossbar, the register file and the top level, and
carried end to end at the top level by the partner model's broadcast. The
RTL of the figures below is that of ad04aa2 unless stated: broadcast, the
NACK-again rule (NE-8), training on at least 10 taps, one reset leaf for
each unit of a port, and four repairs: the init timeout stands still while
INIT1 arrives, each pick key of the link transmitter has a round-robin
pointer of its own, unmapped global addresses read zero and ignore writes,
and every message dropped from a port's BC queues at its port reset is
counted (`runs/2026-12-25-rule-scenarios`, `runs/2026-12-25-repair-layout`).
The image does not close yet (known issue 18).

| Requirement | Figure | Result |
|---|---|---|
| Link layer grows by at most a tenth, no block RAM | 8,395 against 7,778 (+7.9%, limit 8,555), 28 block RAMs as before (`make growth` on fe6e27b, `runs/2026-12-25-repair-layout`) | met |
| Crossbar grows by at most a tenth, no block RAM | 7,142 against 6,686 (+6.8%, limit 7,354), no block RAM | met |
| Models gain BC frames, the whole-frame withdrawal and BC credits before the RTL | 15 new runs as expected (`runs/2026-12-24-bc-model`) | met |
| Out of context at 100 MHz | link layer 103.12 and 100.57 MHz (seeds 1 and 2, ad04aa2; 119.10 and 110.89 on 30cf0ac), register file 118.6 MHz (seed 1, ad04aa2), link receive half 128.88 MHz, crossbar 123.27 and 119.26 MHz | met, the link layer by little (known issue 19) |
| Whole design | 47,863 LUT4, 6,655 CCU2C, 36,565 flip-flops, 419 LUT RAMs, 99 block RAMs, no DSP block (ad04aa2) | LUTs above the estimate (known issue 6) |
| Review findings BR-1 to BR-5 at the top level | `bc_faults`, `bc_flood`, `bc_stall`, `bc_legacy`, `bc_overtake` (`runs/2026-12-24-bc-toplevel`, on the RTL of 99ad9d7 and eac59a1; every top-level scenario again on ad04aa2, `runs/2026-12-25-repair-layout`): all pass but the map switch in the cycle of a BC frame's EDF, which the link layer cannot produce (`runs/2026-12-25-br1-switch`, proof `link_switch_proof`); beside it `bc_faults_br1_switch_due` passes: map switches with each data word and the EDF due (53, 31, 38, at least 10 each), none in the EDF's cycle, and each of their 122 frames withdrawn whole and sent again next (RTL of ad04aa2) | one listed miss (known issue 18) |
| Latency under full load | worst 1,949 ns on four lanes (bound 2,080) and 2,283 ns on three (bound 2,450) on eac59a1 and ad04aa2 (2,349 on 99ad9d7); each single fault within its figure | met |
| Rates with one message per 100 us into each port | the six cases that version 1.0 meets are met; `rate1024_vc1_bc` and `standard_vc1_bc` miss as in version 1.0 (ad04aa2) | as version 1.0 (known issue 3) |
| Line coverage of the RTL, at least 90% | 98.0% (4,023 of 4,104 lines) on ad04aa2 over all 74 scenarios of the list of 5ab0a1c, 10,583 s wall seven side by side (`doc/coverage.rst`); the two scenarios added since were not measured | met |
| Top level, netlist, four-state run, pack | on ad04aa2 with the testbench of 5ab0a1c, in the coverage run: 68 of 74 scenarios pass and 6 fail exactly their listed checks; `init_training_default` and `qos_priority`, added later, pass (`runs/2026-12-25-rule-extras`); the smoke test passes on the netlist (3,258 s; again with the testbench of 390c60c, 11 checks and 4,372 packets, 2,982 s after a build of 1,027 s), `make fourstate` and `make pack` pass | met but the listed misses |
| Each reset in mid-broadcast, host send and last message, counters and trace | `bc_reset_<kind>`, `bc_host` pass | met |
| NACK-again rule (NE-8) | `burst255` ends with no retry timeout (29 NACKs, 29 frames resent, against one timeout before); link_rx bench checks the repeat, its 48-cycle hold-off and its planted faults | met; the link pair bench checks it too (known issue 4) |
| Training on the eye the budget needs | 10 taps, 9 fail and 10 pass in the phy bench | met |
| Init timeout stands still while INIT1 arrives (specification, Lane init) | `init_training`: no failed attempt in 184 us of INIT1 at INIT_TIMEOUT 200, every lane ACTIVE 2.0 us after the partner goes on; 73 failed attempts and a reload on 8dcefa0. `init_training_default`: no failed attempt in 560 us of INIT1 at the default of 100 us, lanes ACTIVE 0.85 us (bound 1.2) and maps whole 1.35 us (bound 3.0) after the partner goes on; 6 failed attempts and a reload on 8dcefa0 | met |
| QoS: a pick for a higher priority leaves the rotation of the others alone (specification, QoS) | `qos_priority`: VC 2 at priority 1 gets the 1,088 words offered (floor 1,054), the five VCs at priority 0 704 words each (spread 0, allowed 128); spread 1,853 on 8dcefa0, with VCs 0 and 1 at 0 | met |
| QoS: reservation first, then round-robin (specification, QoS) | `qos_reserved`: the reserved VC 2,440 and 2,304 words (floor 1,211), the five others 448 to 512 words each (spread 64, allowed 128); spread 512 on 8dcefa0 | met |
| Unmapped addresses read zero and ignore writes (interface reference, Register map) | `register_decode`: none of 1,913 unmapped addresses reads nonzero and no mapped register changes; 112 and 117 on 8dcefa0 | met |
| Messages dropped at a port reset are counted (interface reference, Concurrent requests) | `bc_reset_drops`: BC_DROPPED +4 and +8, the copies each port missed; +2 and +2 on 8dcefa0 | met |
| Image checks judge the committed flow's image, crossings with the clock-tree allowance | settings in the stage hash and the summary, images made with other settings refused, 1 ns added to every skew and data figure (`tests/flow/pnr_stage.sh`, `tests/flow/crossings.sh`, which fail on the scripts of 8dcefa0); a diverging rip-up or route is stopped at 500 overused wires after iteration 40, and the tool versions are part of the stage hashes (`tests/flow/run.sh`, `tests/flow/pnr_stage.sh`, whose new cases fail on the scripts before them) | met |
| Image closes again on the same pins | committed flow (flip-flop gutter alone, static placer, rip-up stopped at 300 iterations or once it diverges) on ad04aa2, every seed judged: seed 4 meets every clock but clk_core (74.49 MHz); seed 1 70.58 MHz with clk_tx and two receive clocks missed; seed 2 62.61 MHz with clk_rx[2] missed (130.21 MHz); seed 3 diverged in rip-up and again without it, and has no routed image. Hold and crossings pass on seeds 1, 2 and 4 (`runs/2026-12-25-seeds-judged`, on 8ad46e8 and 0f50806). Every box set with a port region stalls in placement (`runs/2026-12-24-bc-closure`) | not met (known issue 18) |

`.ci/run` passed on a clean clone of 72292a9 in 1,385 s with an empty HOME
on an otherwise idle machine: 23 unit suites (the flow suite with its stage,
allowance and divergence cases, the link-layer proof of the map switch at a
BC frame's EDF, the crossbar's broadcast self-check and the head-latency
bench among them), 20 planted faults caught and rows 22 and 23 as listed
misses, `smoke` and `bc_smoke` at the top level. Later commits change
documents and run records only.

### Version 1.0

Figures name the run and commit that made them. The release run of
e09e391 (`runs/2026-12-24-release-e09e391`, 2.5 hours wall on a clean
clone) made every figure below unless another run is named; the commits
after it change documents only. It passed every part, with the target misses of known issues 3 and 4 run and reported as listed misses, so this commit is version 1.0. The design is that of e706041,
in which an SDF numbered E ends the receiver's outstanding NACK and a NACK
marked as a repeat is never outstanding (specification, Receiver). The
place-and-route flow keeps each link layer on its bank's half of the die
and every flip-flop off the quadrant boundaries of the primary clock
(`doc/floorplan.rst`), and the committed seed is 2.

Target misses are listed by scenario and check in
`tests/known_misses_top.txt`, each with its known issue. `tb/top/run.sh`
still runs them and reports them as misses; a listed scenario that fails
any other check, or passes a listed one, fails the run, and the rate table
does the same for rate rows. The release record names the listed misses.

| Requirement | Figure | Result |
|---|---|---|
| 1.6 Gb/s per port each way, all ports loaded, four lanes | eight VCs: lowest 1.630 (rate65 uniform) Gb/s; one VC: permutation lowest 1.647, uniform rate64_vc1 1.681, rate65_vc1 1.617, rate1024_vc1 1.548, standard_vc1 1.346 (2,000 us windows, bound 0.001 to 0.002) | met on eight VCs, on one VC under the permutation and on one VC uniform at 64 and 65 bytes; missed on one VC uniform at 1,024 bytes and the standard sizes (known issue 3) |
| 1.2 Gb/s on three lanes | eight VCs: lowest 1.217 (rate65 uniform); one VC uniform rate64_vc1 1.267, rate65_vc1 1.211, rate1024_vc1 1.056, standard_vc1 1.057 | met on eight VCs and on one VC at 64 and 65 bytes; missed on one VC uniform at 1,024 bytes and the standard sizes (known issue 3) |
| Resume within 5 us of a lane declared failed, at both ends, no loss, duplication or reordering | one fault: 0.82 to 4.36 us (worst lanekill, two lanes with 16 symbols of skew, into the router); two faults: both change ALIGN words lost 3.49 to 4.03 us, a lost answer round 2.96 and 3.31 us, the router's resend of E hit at the partner 4.24 and 2.97 us with the router declaring first, 3.02 and 2.44 us with the partner first, the partner's resend of E hit 2.37 and 5.31 us with the router declaring first, 2.29 and 4.77 us with the partner first (from and into the router) | met for every single fault and three of the four double faults; missed by the partner's resend of E hit after the router declared, 5.31 us into the router (known issue 4) |
| Every fault case (lane kill, bursts of 255 and 256, skew of 16, stopped clock, bit errors, each reset alone, supervisor reload, self-test), both directions | 43 of 46 scenarios pass and the other three fail exactly their listed checks (the two one-VC uniform rate cases and `resend_corrupted`); every negative run fails exactly its planted checks | met |
| clk_core 75 MHz, clk_tx and clk_rx 150 MHz, on the committed seed and one other | every clock met on seeds 2 (committed, clk_core 80.53 MHz) and 3 (75.69 MHz); seed 1 misses clk_rx[0] (148.90 MHz), seed 4 clk_core (74.60 MHz) | met on the committed seed and one other, all four reported (known issue 15) |
| Hold on every clock | seeds 2 and 3: every clock met under the assumed clock-tree skew, least slack 0.077 ns (clk_core, seed 2) and 0.081 ns (seed 3) | met under assumed skew figures (known issue 2) |
| Every clock crossing listed, synchronized and bounded | every row within its bound on seeds 2 and 3 | met |
| Line coverage 90% | 97.9% (3,593 of 3,670 lines) over 46 scenarios (`doc/coverage.rst`) | met |
| Smoke on the synthesized netlist | 11 checks, 4,372 packets; the planted SPI output fault fails the ID read (5,844 s wall under the release's load) | met |
| No unknown control output after reset (four-state) | every check passes, three planted faults caught | met |
| Bitstream packs | seeds 2 and 3 packed | met |
| About 45,600 LUTs and 110 block RAMs | 45,506 LUT4 and 6,437 CCU2C (about 58,380 LUT4), 99 block RAMs | LUTs above the estimate (known issue 6) |
| 5% margin on clk_core for the broadcast change | seeds 1 and 2 only (79.29 and 80.53 MHz) | missed on seeds 3 and 4 (known issue 1) |

Also run in the release: pins, lint and the runner check; 18 unit suites;
the common faults; planted faults (10 caught, the rest listed in known
issue 8); out-of-context runs (every unit at 4/3 of its clock); the
message and pipeline models (66 runs as expected, the largest 217.9 s of checker time against the limit of 600 s on two threads, and the transmit pipeline check, 6,885 s wall).

`.ci/run` (`make ci`) passed on a clean clone of 41a684b in 1,302 s with an
empty HOME on an otherwise idle machine (known issue 14), and on 795aefc and
47833aa in 1,474 and 1,472 s beside other runs. Since 47833aa CI runs six unit
suites and four planted faults side by side, longest suite first, and the
multi-lane smoke bench stops after a failed normal run (its planted fault
took 561 s before). On 2f0937d it took 1,802 s idle.

Top-level scenarios of the release run, six side by side:

| Scenario | Result and figures |
|---|---|
| `rate64`, `rate65`, `rate1024`, `standard` | pass; four lanes out 1.630 to 1.814 Gb/s, three lanes 1.217 to 1.358 Gb/s, both patterns |
| `rate64_vc1`, `rate65_vc1` | pass; uniform 1.681 and 1.617 (four lanes), 1.267 and 1.211 (three lanes) |
| `rate1024_vc1` | listed miss on uniform: 1.548 (four lanes), 1.056 (three lanes); permutation 1.817 and 1.361 |
| `standard_vc1` | listed miss on uniform: 1.346 (four lanes), 1.057 (three lanes); permutation 1.790 and 1.349 |
| `lanekill`, `mirror_lanekill` | pass; every resume 2.24 to 4.36 us and 0.82 to 4.15 us |
| `bit_errors`, `mirror_bit_errors` | pass; the lost first ALIGN of a change round resumes in 3.37 us from the router and 3.72 us into it, 3.69 and 4.08 us in the mirror case |
| `skew16`, `mirror_skew16`, `burst255`, `burst256`, `mirror_burst255`, `mirror_burst256` | pass |
| `clockstop`, `mirror_clockstop`, `clock_bounce` | pass |
| `reset_pin`, `reset_core`, `reset_rx`, `reset_port`, `reset_lane` | pass; `reset_lane` resumes in 2.65 us from the router and 2.97 us into it; `reset_rx` loses one packet, to a port without lanes, within DISCARD_COUNT |
| `supervisor` | pass, 21 checks: reload after the third failed reinit on a host write and on an upset, the concurrent write and reload, the failed state |
| `selftest` | pass: every port's generator looped through its partner into its own checker under ordinary traffic, one altered word reported per port |
| `crc_errors`, `tx_phase`, `credit_withhold`, `imitate`, `counter_race`, `register_sweep`, `smoke` | pass |
| `neg_reset`, `neg_lanekill`, `neg_mirror`, `neg_events`, `neg_crc_errors`, `neg_tx_phase` | pass: exactly their planted checks fail |
| `change_aligns_lost` | pass: both first change ALIGN words lost, resume 3.49 to 4.03 us in both kill directions |
| `answer_round_lost` | pass: the router hears of its epoch 68.51 us after the lost answer round; resume 2.96 us from the router and 3.31 us into it |
| `resend_corrupted` | listed miss: NR-6 resumes 5.31 us into the router with the router declaring first, asked for again 0.067 us after the error with no retry timeout; with the partner declaring first the case does not arise, and the next copy hit is answered at once (4.77 us into the router) |
| `resend_corrupted_marked` | pass: NR-8 resumes 4.24 us from the router with the router declaring first and 3.02 us with the partner first |
| `neg_double_faults` | pass: exactly its 21 planted checks fail |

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
   under the standard load (release run of e09e391, listed misses):
   rate1024_vc1 1.548 Gb/s on four lanes and 1.056 on three, standard_vc1
   1.346 and 1.057. With one VC each input has one head, and a head for a busy output,
   or for a TX VC buffer without room for all of it, blocks the packets
   behind it. The one-VC rate model (`make rate-model`,
   `runs/2026-12-23-rate-model`, `runs/2026-12-25-rate-model-head`, 3.9%
   below to 9.0% above the testbench) separates two limits. The 65-byte case on four lanes was limited by the crossbar's
   slots and is met since the crossbar turns an input in n cycles (1.617,
   was 1.566). The 1,024-byte and standard cases are limited by room in the
   one TX VC buffer. No crossbar change moves them past the target in the
   model; they need more transmit buffer for the one VC than the 4,096
   words a port has for all eight VCs. With 4,096 words for the one VC the
   model meets all six cases, the standard load by under 1%, within the
   spread between seeds. With the buffers of the specification these cases
   stay missed. On eight VCs and under the
   permutation every case is met.
4. The partner's resend of frame E hit in its EDF after the router
   declared a lane failed (review row NR-6, `resend_corrupted`, router
   declaring first) resumes 5.31 us into the router, against 5 us (release
   run of e09e391, a listed miss). The router asks for the frame again
   0.067 us after the error with no retry timeout (34.85 us before
   e706041), but a frame hit at its EDF has gone out whole, so the resume
   holds a change round, two NACK round trips and two whole copies of a
   64-word frame on three lanes, about 3 us of it the two copies. The
   specification (Lane loss and resume) derives 7.23 us and takes the 5 us
   of the requirement for a lane declared failed with no further fault.
   Only a shorter frame would move it, which costs the rates (three
   data-word overheads in 35 instead of 67 words, against 2% of margin on
   the standard load on three lanes), and that is not tried. With the
   partner declaring first the case does not arise: the copy of E whose
   SDF finds the switch NACK is aborted before any data word, and the next
   copy hit is answered at once, 4.77 us into the router
   (`runs/2026-12-24-double-faults-partner-first`). The other double faults
   resume within 5 us: NR-4 2.96 and 3.31 us, NR-5 3.49 to 4.03 us, NR-8
   2.44 to 4.24 us in both directions. The step budget for a lost first
   ALIGN gives 6.71 and 5.41 us, so the measured 3.37 to 4.08 us rest on
   steps running shorter than budgeted. A hit on the SDF of the next frame
   numbered E while a NACK is outstanding waited for the retry timer
   (NE-8) until 30cf0ac, which sends NACK(E) again at an erroneous word
   while a NACK is outstanding, held off 48 cycles after the last unmarked
   NACK (specification, NACK hold-off; `runs/2026-12-24-ne8-rtl`).
   `burst255` now ends with no retry timeout. The link pair bench
   (`tests/unit/link`) checks the rule since 4ddc3bb: a repeat for an
   erroneous word 52 or more cycles after the last unmarked NACK, none up
   to 44, none for a fault without an erroneous word, and the recovery of
   `ahead_held` without the retry timer unless the repeat is lost too
   (`runs/2026-12-24-link-bench-ne8`). Words 45 to 51 cycles after a NACK
   are not judged, no case aims a hit at the SDF of the resend itself
   there, and no test places an erroneous word between 48 and 56 cycles
   after a NACK against a partner at its fastest, so the hold-off rests on
   its derivation. The answer to a
   repeated change round proposed for NR-4 is not built.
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
6. Resources exceed the estimates: about 58,380 LUT4 (45,506 LUT4 and 6,437
   CCU2C, release run of e09e391) against 45,600, and with broadcast about
   61,173 (47,863 LUT4 and 6,655 CCU2C on ad04aa2), which fills 69,419 of
   the 83,640 slice LUTs (83%) once placed. The design was neither padded nor cut to the
   estimates. Block RAMs are 99 against 110.
7. Line coverage leaves 81 lines on ad04aa2 (98.0%, all 74 scenarios of
   5ab0a1c) and left 77 in the release run of e09e391 (97.9%),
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
   after that change, are caught by the crossbar bench. Of the broadcast
   rows 17 to 28, rows 22 and 23 are listed misses, which `mutate.py` runs
   each time and fails if one is caught: row 22 selects `crc[16:8]` of a
   16-bit register, which Verilator truncates back to the original and the
   synthesis front end refuses, so no bench sees it and no bitstream can
   carry it; row 23 grants BC credit whenever there is room, and `bc_link`
   passes it; the cause in the bench is not found.
9. A frame whose retry-buffer word is upset is delivered with that word
    (parity error counted and traced); the protocol cannot recover the data.
10. The DELAYF tap step, the capture-window figures, the clock insertion
    delays behind the TX_PHASE reset value and the clock-tree skew are
    assumed. Training needs an eye of 10 taps since 30cf0ac, the shortest
    with a positive margin in the budget (it accepted 8 before); the phy
    bench fails 9 taps and passes 10.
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
    partner and one altered word reported by each checker. Since 58889bf
    `selftest_order` has each looped stream lose, repeat and reorder one
    packet at the partner, and each checker reports 1, 1 and 3 tag errors
    (the first packet after a tag out of order sets the expected tag, so a
    swap costs three), and generator 0's stream crosses the crossbar into
    checker 1 with one altered word reported; `neg_selftest_order` blinds
    the checkers and fails its 14 checks.
14. `.ci/run` took 1,385 s on 72292a9 on an otherwise idle machine, above
    the aim of 1,200 s (1,747 s on 4bb8370 beside a coverage run). Before broadcast it passed on a clean clone of 41a684b in 1,302 s with the
    machine otherwise idle, above the aim of 1,200 s (1,802 s on 2f0937d,
    before the unit suites and planted faults ran wider). The unit stage,
    bounded by link_tx_smoke (about 780 s), and the planted faults after it
    make most of the time.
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
18. Broadcast (version 2.0) is carried end to end at the top level, but the
    image does not close again on the same pins. Every box set with a port
    region, the flow of version 1.0 included, stalls in the static placer's
    strict legalisation at 82% of the slice LUTs, and the analytic placer
    finds no room for a boxed link layer, with half-die boxes and with
    boxes that do not overlap (`runs/2026-12-24-bc-closure`,
    `runs/2026-12-25-repair-layout`). The flow therefore keeps only the
    flip-flop gutter. Without port regions the placer puts port 0's link
    layer at the bottom of the die, 58 rows from its multi-lane layer, and
    spreads the others, and the worst paths are 80 to 85% routing. Best
    figures: clk_core 74.68 MHz (seed 3, 887684a), 74.29 MHz (seed 2,
    eac59a1) and 74.49 MHz (seed 4, ad04aa2, the committed flow, every
    other clock, hold and crossings met). Of the other seeds of
    ad04aa2, seed 1 reaches 70.58 MHz and seed 2 62.61 MHz, both routed
    again without rip-up, and seed 3 diverges with and without rip-up and
    has no routed image (`runs/2026-12-25-seeds-judged`). The worst
    clk_core path of seeds 2 and 4 is the same, in port 2's link receiver
    from the received word through the CRC, sequence and broadcast commit
    to the frame stage's enables, 82 to 83% routing; registering that
    commit decision is the next attempt, not made. The attempts so far: half-die and smaller boxes, one reset
    leaf per unit (eac59a1), the event trace pop registered and the gutter
    alone (ad04aa2). The release run of version 2.0 is open. The broadcast
    scenarios pass, `bc_faults` as listed: it never lands a map switch in
    the cycle of a BC frame's EDF. That cycle cannot occur. The receiver
    requests NACK(E) with every switch and the transmitter selects the NACK
    ahead of the EDF, so the frame is withdrawn instead. A proof on the link
    layer (`tests/unit/link_switch_proof`, a unit suite since 5d81a2c) shows it
    (`runs/2026-12-25-br1-switch`). The check keeps its expectation and
    stays listed. `bc_faults_br1_switch_due` beside it classes the switches
    by the word due and passes (53, 31 and 38 with the data words and the
    EDF due, none in the EDF's cycle); its resend part (same sequence,
    write address and message after a withdrawal) was not seen to fail on
    a bad input. The lane-loss case into the router never delays a
    message past the fault-free bound; the lost-FCT figure depends on
    where the refresh stands (2.5 to 29.5 us); corruption on the link out
    of the router, the lost FCT on three lanes and host messages under
    faults are not built; `bc_flood_rate` was never seen to fail. The crossbar's own self-check (`tests/unit/xbar_bc_self`)
    is a unit suite too. `register_sweep` expected the register map
    of version 1.0 until 3b5dcec and failed on every design with broadcast.
19. The link layer alone meets 100 MHz by little since each pick key of the
    transmitter has its own round-robin pointer: 103.12 and 100.57 MHz on
    seeds 1 and 2 out of context (ad04aa2), against 119.10 and 110.89 MHz
    before (30cf0ac). Both worst paths run through the new pick: from the
    registered best key through its pointer into the round-robin pick (seed
    2), and from the transmit ends through the best key's OR into its
    register (seed 1). No seed of the whole image had a link transmitter
    path as its worst (`runs/2026-12-25-repair-layout`).
20. What the rule scenarios of the four repairs leave out
    (`runs/2026-12-25-rule-scenarios`, `runs/2026-12-25-rule-extras`): the
    lane rule is shown in CONNECTING only, at INIT_TIMEOUT 200 and at the
    default with 560 us of INIT1; picks for a higher priority are shown with
    one VC at priority 1 and no reservation only; a message dropped from
    the crossbar's edge register at a port reset is not shown; and the
    scenarios start from preloaded capture taps. The register sweep covers
    every unmapped address below 0x800 on the register bus inside the core
    and six over SPI. The one-VC rate model takes the RTL's 16 cycles
    from a packet's last word to its grant, measured on an idle input by
    `tests/unit/head_latency` (`runs/2026-12-25-rate-model-head`; it had 13
    before, and a fractional room count stopped a 512-word packet for good,
    which had set two figures of its table). It models neither the late
    head (n + 14 after the predecessor's grant) nor a packet's wait for its
    frame's EDF; a trial of the late head, not committed, moved the design's
    lowest figures by -5.9% to +4.5%, left the misses of known issue 3 as
    they are, and put 65 bytes on four lanes at 1.596 Gb/s, under the
    target that the testbench meets there (1.617).
